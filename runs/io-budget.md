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
