# Release 1.0 run

`make -j10 full` on a fresh clone of commit f3322c3 with an empty build
folder, started at 21:59 UTC with other jobs on the machine. The target runs
the full-length case, place and route on seeds 1 to 4 with the timing and
hold summary, the crossing check, line coverage over every top-level case,
the gate-level smoke test, the four-state run and the golden, update and
flash images. Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus Verilog 13.0.

| Step | Result | Record |
|---|---|---|
| Full-length 8,192-square case | 565 checks passed, 98.3% read data on every channel, FIFO_FULL 0 | below |
| Place and route, four seeds | every clock and hold met on all four seeds | `pnr-fifth.md` |
| Crossings, seed 1 | 907 endpoints matched and bounded | `pnr-fifth.md` |
| Coverage, 66 runs | every run passed, 97.2% of the RTL's lines | `coverage-1.0.md` |
| Gate-level smoke (Verilator) | 14 passed, 0 failed, 107 s of simulation | below |
| Four-state smoke (Icarus) | 16 passed, 0 failed, 586 s | below |
| Golden, update and flash images | built, update image met every clock on seed 1 | below |

## Full-length case

The model wrote the case into the build tree, and the testbench ran it in
228 s of wall time. Every result frame matched the model, and every SDRAM
command met the model's timing checks.

| Channel | READ_DATA | LOAD | REFRESH | ROW_CHANGE | STARTUP | DESC_FETCH | FIFO_FULL | NO_WORK | CYCLES |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 2,228,484 | 24 | 37,917 | 6 | 13,955 | 95 | 0 | 123,333 | 2,403,814 |
| 1 | 2,228,484 | 0 | 37,919 | 154 | 13,807 | 0 | 0 | 123,450 | 2,403,814 |
| 2 | 2,228,484 | 0 | 37,919 | 154 | 13,807 | 0 | 0 | 123,450 | 2,403,814 |
| 3 | 2,228,484 | 0 | 37,919 | 154 | 13,807 | 0 | 0 | 123,450 | 2,403,814 |

The stream of channel 1 took 2,280,364 cycles (read, refresh, row change,
start-up and FIFO-full), 18.24 ms at 125 MHz against the bar of 25.5 ms,
which is 97.7% of peak. Against `full-length-8192.md` the reworked
controller spends about 2,000 more cycles in start-up, because each stream
command passes four pipeline stages, and about 2,000 fewer in refresh.

## Four-state and gate-level runs

`make fourstate` ran the smoke case in Icarus with every register starting
at X. It passed (16 checks) and no control output went to X or Z after
reset and PLL lock. `make gate` ran the smoke case on the synthesized
netlist in Verilator and passed (14 checks). Verilator's compile of the
netlist took about 35 minutes and the simulation 107 s. The whole target
ended with exit status 0 after 44 min 35 s of wall time.

## Images

```
golden      0x000000  1,497,837 bytes
update      0x400000  1,501,530 bytes
boot record 0x800000  version 0x00000001, length 1,501,530, 240 free slots
build/flash.bin: 16,777,216 bytes
```

The golden image was packed with `--bootaddr 0x400000` from seed 1 of the
four-seed run, and the update (synthesized with GOLDEN 0) was routed on
seed 1 by the same run and packed with `--bootaddr 0`. Update timing:
clk_sdram 146.33 MHz, clk_engine 116.99 MHz, clk_usb 116.96 MHz, clk_bus
98.03 MHz. Nothing built is committed.

## Not in this run

The unit testbenches, the negative tests and the planted-fault check belong
to `make test` and ran in CI, not here. The Murphi models (`make model`) and
the out-of-context runs (`make ooc`) are separate targets, recorded in
`murphi-sdram.md` and `ooc-units.md`. Later commits changed the test and
check tools and the documents, not the RTL or the constraints.
