# Interface budgets from the timing database

`tools/io_budget.py` run on the release-1.0 routed seed 1 (commit f3322c3,
`routed.json` and `report.json` of the run in `pnr-fifth.md`) against the
Trellis speed 8 timing database installed with nextpnr-ecp5 0.11.1
(`ECP5/timing/speed_8/cells.json`) and the assumed figures of
`constraints/io_budget.tsv`. No place and route was run for this record. The
command was `make -o build/pnr/seed1/mxv_top.config budget` with the seed's
files linked into the build folder.
It ends with `FAIL: 1 negative margin`, the bridge to card hold.

## Cause and fix

The three budgets had marked every ECP5 figure as assumed. The script now
reads the I/O logic and pad delays from the database, checks in the routed
design that each SDRAM and bridge pin uses the I/O register the budget
assumes (224 SDRAM pins, 34 bridge inputs, 35 bridge outputs), takes the PLL A
phase from the routed PLL parameters and the fabric routes of the bridge
enable and the flash pins from the routed report. A missing database cell,
report section, net or assumed figure stops it with `FAIL`, and so does a pin
whose register sits in the fabric.

Two results differ from the chapters as they stood. The clock block sets
`clk_capture` 180 degrees (4.0 ns) after `clk_sdram`, while the SDRAM
chapter's budget used 210 degrees (4.667 ns). At 4.667 ns the database
figures would leave the read setup margin at -0.09 ns. At the 4.0 ns that is
built, both read margins are positive and the setup margin (0.577 ns) is
above the 0.53 ns of the old budget, so the phase was not changed. The second
is the bridge clock. PLL C takes its feedback from CLKOP through the fabric,
ahead of the global buffer (routed net `clk_usb`: `JCLKOP_PLL` to `JF0`,
`V02S0201`, `V00B0000`, `JCLK0`, `CLKFB`), so the clock tree is not deskewed.
The late clock at the bridge's I/O registers makes the bridge to card hold
negative for any tree insertion above 0.09 ns. No fix was made here.

```
routed design: SDRAM: 4 clock pins on ODDRX1F from clk_capture, 92 command pins on OREG and 128 DQ pins on IREG, OREG and TSREG from clk_sdram
routed design: bridge: 34 inputs on IREG, 35 outputs on OREG from clk_usb, 36 enables through the fabric
bridge     bridge to card hold                             -1.907  1.00 + 0.20 + 0.921 - 0.50 - 3.270 - 0.258  NEGATIVE
FAIL: 1 negative margin
```

| Interface | Check | Before (assumed ECP5 figures), ns | Now, ns |
|---|---|---|---|
| SDRAM | command and write data setup | 2.37 | 1.047 |
| SDRAM | command and write data hold | 1.73 | 2.301 |
| SDRAM | read capture setup | 0.53 | 0.577 |
| SDRAM | read capture hold | 0.57 | 1.921 |
| SDRAM | bus turnaround, read to write | 2.7 | 4.740 |
| bridge | bridge to card setup | 1.2 | 2.534 |
| bridge | bridge to card hold | 0.7 | -1.907 |
| bridge | card to bridge setup | 1.7 | 0.519 |
| bridge | card to bridge hold | 1.7 | 3.858 |
| bridge | bus enable, two cycles | 8.2 | 7.566 |
| flash | read data setup | 10 | 13.273 |
| flash | read data hold | not budgeted | 51.515 |
| flash | write data setup | not budgeted | 36.640 |
| flash | write data hold | not budgeted | 28.922 |
| flash | chip select setup | not budgeted | 34.190 |
| flash | chip select hold | not budgeted | 48.372 |

## Failing inputs

`tests/test_io_budget.py` builds a small routed design, report and database
and edits one input per case. Each of these exits 1: a database without
`IOLOGIC:MODE=ODDRX1F`, tAC raised from 5.4 to 6.4 ns (read capture setup
-0.423 ns), a figure file without tV, a report without the `flash_cs_n` net,
an SDRAM address pin driven from the fabric, and PLL C fed back ahead of the
clock tree (bridge to card hold negative). The unedited input passes. All 7
cases pass under pytest.

## Not checked

Neither the database nor the routed report holds the clock network. nextpnr
gives the global nets no delay, and the database has no class for them, so
the skew between `clk_sdram` and `clk_capture` (0.3 ns), the `clk_usb` tree
insertion (0.5 to 2.0 ns) and the PLL phase error (0.3 ns) stay assumed, as
does the `USRMCLK` path to the clock pin (1.8 to 7.0 ns). The database has
one LVCMOS33 entry without drive strength or slew rate, so the 8 mA and 12 mA
SDRAM pins share one output delay. Fabric route delays are nextpnr's model of
the interconnect database. The part, board and flight figures are generic and
assumed. The other three seeds were not budgeted.

# Bridge clock advanced in PLL C

Routed seed 1 of an uncommitted change on top of 942e6d5, built in a clean
build folder with `make pnr SEED=1` (synthesis, then nextpnr-ecp5 0.11.1 with
`--placer static` and `flow/floorplan_regions.py`, no allow-fail or
allow-unconstrained option), then `make budget` and `make crossings` on that
seed. Synthesis gave 34,663 LUT4 and 5,606 CCU2C (45,875 LUT equivalents),
150 DP16KD and 0 MULT18X18D. The other three seeds were not run.

## Cause and fix

PLL C still takes its feedback from CLKOP through the fabric ahead of the
global buffer (routed net `clocks.feedback_c`: `JCLKOP_PLL` to `JF0`,
`V02S0001`, `V00B0000`, `JCLK0`, `JCLKFB3`, `CLKFB`), so the clock tree stays
uncompensated. `clk_usb` now comes from CLKOS, 37 fine steps of 0.208 ns
after CLKOP (`CLKOS_CPHASE` 6, `CLKOS_FPHASE` 5 against `CLKOP_CPHASE` 2),
which is 2.292 ns ahead of the feedback. The clock then reaches the bridge
I/O registers 1.171 ns before to 0.978 ns after `usb_clk` at its pad instead
of 1.121 to 3.270 ns after it. `tools/io_budget.py` takes that phase from the
routed PLL C parameters as it does for PLL A, counts the nearer edge, and
fails if a phase parameter is missing.

Each fine step ahead moves 0.208 ns from the input setup margin to the input
hold margin and from the card to bridge hold margin to the card to bridge
setup and bus enable margins. The input window is 2.534 - 1.907 = 0.627 ns
wide and is balanced at 2.22 ns (10.7 steps). Ten steps give 0.451 and
0.176 ns, eleven give 0.242 and 0.385 ns, so eleven were taken. The three
candidates on the script's figures, in ns:

| Option | Bridge to card setup | Bridge to card hold | Card to bridge setup | Card to bridge hold | Bus enable | Worst |
|---|---|---|---|---|---|---|
| release 1.0, `clk_usb` on CLKOP | 2.534 | -1.907 | 0.519 | 3.858 | 7.566 | -1.907 |
| CLKOS 11 steps ahead, feedback on CLKOP (taken) | 0.242 | 0.385 | 2.811 | 1.566 | 9.858 | 0.242 |
| feedback from the global `clk_usb` net | 2.034 | 0.093 | 2.519 | 3.358 | 9.566 | 0.093 |
| input delay of 2.22 ns on the 34 inputs | 0.313 | 0.313 | 0.519 | 3.858 | 7.566 | 0.313 less the delay spread |

The input delay looks best on paper, but the timing database has no class for
the input delay cell, so its value would be assumed and its spread comes off
both input margins. Above 0.071 ns of spread it is worse than the advance,
above 0.313 ns a margin is negative. It also leaves the card to bridge setup
margin at 0.519 ns. The global feedback was not tried in nextpnr. The advance
rests only on the PLL's own phase steps, whose error is already counted.

The SDRAM capture phase stays at 180 degrees. The SDRAM chapter asks only
that every margin be positive, and both read margins are (0.577 and
1.921 ns). Balancing the read window at 150 degrees (1.244 and 1.254 ns)
would cut the command setup margin from 1.047 to 0.380 ns, below today's
worst. One step earlier (172.5 degrees) would raise the SDRAM worst margin
from 0.577 to 0.744 ns and was not made.

```
clk_usb phase against the feedback                     -2.292   -2.292  routed design, clocks.pll_c CLKOS 37 steps of 208.3 ps after CLKOP
clk_usb at the I/O logic after usb_clk at the pad      -1.171    0.978  input buffer, insertion, phase and phase error
bridge     bridge to card setup                             0.242  10.0 + 0.20 - 1.171 - 7.00 - 0.50 - 0.970 - 0.317
bridge     bridge to card hold                              0.385  1.00 + 0.20 + 0.921 - 0.50 - 0.978 - 0.258
bridge     card to bridge setup                             2.811  10.0 - 0.50 - 0.978 - 3.211 - 0.50 - tSU
bridge     card to bridge hold                              1.566  0.20 - 1.171 + 2.837 + 0.20 - tH
bridge     bus enable, two cycles                           9.848  20.0 - 0.50 - 0.978 - 6.174 - 0.50 - tSU
PASS: every margin is positive
```

| Interface | Check | Release-1.0 seed 1, ns | Advanced clock seed 1, ns |
|---|---|---|---|
| SDRAM | command and write data setup | 1.047 | 1.047 |
| SDRAM | command and write data hold | 2.301 | 2.301 |
| SDRAM | read capture setup | 0.577 | 0.577 |
| SDRAM | read capture hold | 1.921 | 1.921 |
| SDRAM | bus turnaround, read to write | 4.740 | 4.740 |
| bridge | bridge to card setup | 2.534 | 0.242 |
| bridge | bridge to card hold | -1.907 | 0.385 |
| bridge | card to bridge setup | 0.519 | 2.811 |
| bridge | card to bridge hold | 3.858 | 1.566 |
| bridge | bus enable, two cycles | 7.566 | 9.848 |
| flash | read data setup | 13.273 | 12.498 |
| flash | read data hold | 51.515 | 52.290 |
| flash | write data setup | 36.640 | 37.540 |
| flash | write data hold | 28.922 | 28.022 |
| flash | chip select setup | 34.190 | 34.807 |
| flash | chip select hold | 48.372 | 47.755 |

The enable route of this seed is 3.057 ns (`usb_data[21]`), and the flash
margins move with the routes of this placement.

## Timing and simulation

`tools/timing_summary.py` on the seed:

```
setup clk_bus                        102.91 MHz  target   50.00  met
setup clk_engine                     125.09 MHz  target   90.00  met
setup clk_sdram                      131.49 MHz  target  125.00  met
setup clk_usb                        108.01 MHz  target  100.00  met
hold  no violation in nextpnr's post-route analysis  met
```

`make crossings` checked 901 crossing endpoints on the seed and passed. A
pack-only run of the clock block alone accepted the PLL C settings, and the
routed design keeps them (`CLKOS_CPHASE` 6, `CLKOS_FPHASE` 5).

In Verilator the top-level cases `smoke` (15 passed), `reset_traffic_link`
(84 passed) and `smoke_clock_stop` (19 passed) pass, and the PLL model's unit
test passes in Icarus. With the PLL model left unchanged, `smoke` failed (12
checks, no frame returned), because the zero-delay testbench then sees the
card's strobes a cycle early. The model now delays the outputs of PLL C by
3.27 ns, the late end of the budget's clock arrival. A first version that
added the delay without wrapping it into the output period gave `clk_usb` one
edge after `usb_clk` stopped, and `smoke_clock_stop` failed with "bridge word
written while the usb domain was in reset". The wrapped delay passes.

`tests/test_io_budget.py` has three new cases: the advanced clock passes with
0.242 and 0.385 ns, the same design with CLKOS on CLKOP's phase fails on the
bridge to card hold, and a PLL C without `CLKOS_FPHASE` fails. All 10 cases
pass.

## Not checked

The other three seeds, the gate-level smoke test and the rest of the
top-level cases were not run on this change. The clock tree insertion and
the PLL phase error stay assumed as above.

## Release 2.1: allowed ranges and trained windows

`tools/io_budget.py` now also derives the range of each trained offset in
which every budget that the offset does not train holds at every assumed
corner, checks the ranges of the clock block's phase controllers against it,
and prints the pass map of each trained interface for every assumed corner
and for one board outside the figures per interface. On seed 1 of the
release 2.1 run (9a5d4bf) the ranges are -7 to +13 steps for `clk_usb`
(limited by the card to bridge hold at -8 and setup at +14) and -6 to +13
for `clk_capture` (command and write data setup at -7, hold at +14), equal
to the clock block's. The windows are in `runs/release-2.1.md`.

Because the read capture is now trained, a tAC of 6.4 ns is a board that the
training recovers, so the failing case of `tests/test_io_budget.py` raises
tAC to 7.4 ns, where no offset of the allowed range passes. A clock block
whose range exceeds the derived one, a corner whose window is narrower than
3 steps, and a clock block without a phase controller or without its range
parameters each fail in the same test file.
