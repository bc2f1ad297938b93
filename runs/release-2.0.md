# Release 2.0 run

`make -j10 full` on a clean clone of c4a9c54, with an empty `HOME`, ended
with exit status 0 after 56 min of wall time (3,360 s), while other
simulations shared the machine. It made the full-length cases, the SDRAM
reset phase sweep, place and route on seeds 1 to 4 with the timing, hold,
routed crossing and netlist crossing checks, the interface budgets, line
coverage, the gate-level smoke test, the four-state run, the golden, update
and flash images, and the planted-fault check of the rows committed at that
commit. Later commits change only tests, tools, documents and records.

## Pins and constraints

`constraints/mxv_top.lpf` is unchanged since release 1.0:
`git diff f3322c3 c4a9c54 -- constraints/mxv_top.lpf` is empty, and
`tools/check_pins.py` reports `286 port bits placed, no faults`.

## Clocks

nextpnr-ecp5 with `--placer static` and the block RAM and region floorplan.
Every clock and hold met on all four seeds (`summary: committed seed met, 3
of 3 other seeds met`, no violation in the post-route hold analysis of any
seed).

| Clock | Target | Release 1.0 (f3322c3), seeds 1-4 | Release 2.0 (c4a9c54), seeds 1-4 |
|---|---|---|---|
| clk_sdram | 125 MHz | 137.87, 146.16, 146.78, 139.53 | 139.47, 152.88, 141.76, 149.77 |
| clk_engine | 90 MHz | 121.80, 116.20, 112.80, 116.05 | 107.11, 110.71, 97.66, 114.22 |
| clk_usb | 100 MHz | 122.96, 123.95, 121.98, 122.67 | 125.42, 139.92, 124.01, 132.66 |
| clk_bus | 50 MHz | 105.33, 102.54, 104.76, 101.38 | 96.29, 97.76, 100.32, 98.46 |

The engine clock lost about 7 MHz on average with the top-1 logic. The
slowest seed's path (seed 3, 10.24 ns) is a routing one: channel 3's engine
reset runs 4.12 ns across the die to the accumulator's flush logic and on to
its slot flags, with 8.77 ns of the path in routing. The update image
(`GOLDEN=0`, seed 1) met as well: clk_sdram 141.48, clk_engine 114.25,
clk_usb 143.49, clk_bus 101.06 MHz.

## Utilisation

| Resource | Release 1.0 (f3322c3) | Release 2.0 (c4a9c54) |
|---|---|---|
| LUT4 | 34,790 | 39,097 |
| CCU2C | 5,606 | 6,091 |
| LUT equivalents (LUT4 + 2 CCU2C) | 46,002 | 51,279 |
| TRELLIS_FF | 43,541 | 48,141 |
| distributed RAM (TRELLIS_DPR16X4) | 618 | 682 |
| DP16KD | 150 | 150 |
| MULT18X18D | 0 | 0 |

The routed design uses 58,345 of 83,640 logic cells and 47,596 flip-flops
(the packer merges some).

## Crossings and budgets

The routed check matched and bounded 907 crossing endpoints, and the worst
path of every clock pair sits inside one period of the faster clock (seed 1:
clk_sdram to clk_engine 7.04 ns against 8 ns). The netlist check found 3,459
crossing paths into 1,748 endpoints, each matched to a table row, with 0
faults. `make budget` on seed 1 printed every margin positive; the smallest
are the bridge input setup and hold (0.242 ns and 0.385 ns) and the SDRAM
read capture setup (0.577 ns), on the figures marked as assumed in
`constraints/io_budget.tsv`.

## Placement

`release-2.0-seed1.png` shows seed 1, each channel in its own colour and the
block RAM sites framed. `tools/placement_png.py --shares` counts each unit's cells
inside its channel's clock quadrant:

| Channel | Product array | Accumulator | Top-1 unit |
|---|---|---|---|
| 0 (upper left) | 100.0% | 69.5% | 0.2% |
| 1 (lower left) | 100.0% | 99.6% | 51.0% |
| 2 (upper right) | 100.0% | 94.4% | 2.4% |
| 3 (lower right) | 100.0% | 92.4% | 100.0% |

The top-1 units are not constrained and the placer puts the upper two near
the die centre, between their accumulators and the result merge.

## Simulation

| Run | Result |
|---|---|
| `full_8192`, score mode | 565 checks passed, 303.7 s, read data on 98.3% of the cycles from first to last read word, `FIFO_FULL` 0 on every channel |
| `full_top1_8192`, top-1 mode | 62 passed, 239.8 s, 98.3%, `FIFO_FULL` 0 |
| `full_top1_vocab`, 32,000 x 2,048 top-1 | 62 passed, 267.3 s, 98.3%, `FIFO_FULL` 0 |
| `full_top1_65535`, N = 65,535 at K = 32 | 58 passed, 19.6 s, `FIFO_FULL` 0 |
| SDRAM reset phase sweep, 16 phases | every phase passed, no mixed command, the `MATVEC` after each reset matched |
| coverage (`runs/coverage-2.0.md`) | 98.7%, 3,290 of 3,334 lines, 101 runs |
| gate-level smoke (Verilator, netlist) | 14 passed, 101.5 s after the compile |
| four-state smoke (Icarus) | 16 passed, 861.3 s |
| planted faults (rows at c4a9c54) | 4 of 4 active rows caught |

In each full-length case the counters sum to the cycle count on every
channel, and the index and value of each `TOP1` frame match the model. The
32,000-row projection reads 2,177,004 weight words per channel in 2,342,389
SDRAM cycles.

## Images

| Image | Size | Boot address |
|---|---|---|
| golden, seed 1 | 1,589,790 bytes (compressed) | `--bootaddr 0x400000` |
| update, seed 1 | 1,585,048 bytes (compressed) | `--bootaddr 0` |
| flash image | 16,777,216 bytes, boot record version `0x00010002`, 240 free slots | |

## Before the release run

A trial of `make -j4 pnr-seeds` at 86191e1 (the top-1 RTL before the
wait-booking fix and the review cases) met every clock and hold on four
seeds, so the release run was started without changes to the flow:

| Clock | Seeds 1-4 at 86191e1 (MHz) |
|---|---|
| clk_sdram | 137.16, 143.08, 147.17, 144.30 |
| clk_engine | 107.32, 98.49, 105.43, 110.51 |
| clk_usb | 123.20, 115.47, 122.01, 123.08 |
| clk_bus | 101.71, 98.68, 101.14, 100.79 |

On the same commit, `make rate` passed all four full-length cases and the
four-state smoke run passed (16 checks, 683.9 s). `make budget` and
`make crossings` on the trial's seed 1 passed. The gate-level run of that
commit was stopped before it ended, because the release run repeats it.

## Not checked or failed

Nothing failed. The planted-fault step ran only the rows committed at
c4a9c54 (four active); the draw over every unit was run separately and is
recorded in `runs/planted-faults.md`. Seeds 2 to 4 were not budgeted, and
the gate-level run covers only the smoke case.
