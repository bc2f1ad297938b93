# SDRAM and flash pins through a reset assertion

## SDRAM command pins

The I/O registers of RAS#, CAS#, WE# and DQM were preset, and the one of
CKE cleared, by the asynchronous assertion of `rst_sdram` while `sd_clk`
kept running. A reset that arrives close to a forwarded clock edge then
changes pins inside the part's tIS or tIH window, and the part can take a
mix of the old and the new command (an AUTO REFRESH whose RAS# rises first
is seen as a READ). The I/O registers now have no reset. NOP, CKE low and DQM
high reach them from the controller's command registers, which take the reset
from one register of `rst` at edges of `clk_sdram`.

The SDRAM model was given a check that reports any edge whose pins changed
inside tIS before it or tIH after it. Both trees below ran with that model
and the same testbench, through `tools/run_sim.py` with Verilator 5.046. The
variants `reset_phase_00` to `reset_phase_15` force a reset of the SDRAM
domain in mid-stream, n x 0.5 ns after a rising edge of `clk_sdram`, and then
run their `MATVEC` again on the preloaded weights.

| RTL | Phases with a mixed command | Edge taken | `MATVEC` after the reset |
|---|---|---|---|
| 061a50d, asynchronous preset and clear in the I/O registers | 5 of 16: n = 5 to 9 (2.5 to 4.5 ns), on all four channels | NOP and CKE low, CKE and DQM changed | matches in all 16 |
| I/O registers without reset, `command_reset` in the controller | 0 of 16 | | matches in all 16 |

    sdram 1 at 1020488000: mixed command, pins changed inside the setup or hold window
          inside tIS: NOP (1111) and CKE low (0111), changed pins 10000000000000000001111

The first tree's failures come from CKE and DQM, because the force lands in
a NOP cycle of every channel. In the simulation `sd_clk` rises 4.0 ns after
`clk_sdram`, so the window covers 2.3 ns of the 8 ns period, and 5 of the 16
phases fall in it. A run per variant took 24 to 36 s with three in
parallel.

Not shown by any run: a split of one command between registers that sample
the asynchronous reset apart, which a zero-delay simulation cannot produce,
and the quality of the first clock edges of a PLL A that returns after a
stop.

The unit case added to `tb_sdram_ctrl_cases` asserts `rst` 0.5 to 7.5 ns
after an edge in mid-stream and counts the edges until CKE is low at the
pins. On the earlier RTL all eight phases fail it (CKE low after 1 edge
instead of 3), and the phases 3.5 ns and 4.5 ns also give a mixed command.
On the new RTL `unit sdram_ctrl_cases` gives 64 passed, 0 failed.

## Flash clock

`USRMCLKTS` was driven by `rst_bus`, so the flash clock pin was tristated,
and read low by the testbench, at the moment the bus domain reset was
asserted. The variant `smoke_flash_bus_reset` forces that reset 5 ns into
the first high phase of the flash clock during the boot read, and the
testbench now reports any change of the flash clock away from a rising edge
of `clk_bus`.

| RTL | `smoke_flash_bus_reset` |
|---|---|
| 061a50d, `USRMCLKTS` from `rst_bus` | 14 passed, 1 failed: flash clock pin changed between two bus clock edges, at 2245000 ps |
| `USRMCLKTS` from `rst_bus` through two registers | 15 passed, 0 failed |
