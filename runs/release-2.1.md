# Release 2.1 run

`make -j10 full` on a clean clone of 9a5d4bf, with an empty `HOME`, ran the
full-length cases, the reset phase sweeps, place and route of the golden
image on seeds 1 to 4 and of the update image on seed 1, line coverage, the
four-state run, the gate-level smoke test and the whole planted-fault table.
It stopped at the routed crossing check, which listed the new phase
controller crossings as unlisted and the asynchronous reset from the phase
controller to the channel FIFOs as a clock-pair path over one period. The
table and the check were corrected in 1aab9e5, which changes only
`tools/crossings.py`, `constraints/crossings.tsv` and a test, and in the same
tree at 1aab9e5 `make pnr-seeds crossings crossings-netlist budget images`
then passed on the routed results of 9a5d4bf. Place and route took about
115 minutes of wall time, because the CI run of the same commit, the
planted-fault copies and the simulations shared the machine.

## Pins and constraints

`constraints/mxv_top.lpf` is unchanged since release 1.0:
`git diff f3322c3 9a5d4bf -- constraints/mxv_top.lpf` is empty, and
`tools/check_pins.py` reports `286 port bits placed, no faults`.

## Clocks

Every clock and hold met on all four seeds (`summary: committed seed met, 3
of 3 other seeds met`, no violation in the post-route hold analysis of any
seed).

| Clock | Target | Release 2.0 (c4a9c54), seeds 1-4 | Release 2.1 (9a5d4bf), seeds 1-4 |
|---|---|---|---|
| clk_sdram | 125 MHz | 139.47, 152.88, 141.76, 149.77 | 137.51, 136.76, 135.54, 140.90 |
| clk_engine | 90 MHz | 107.11, 110.71, 97.66, 114.22 | 110.22, 106.43, 97.76, 93.32 |
| clk_usb | 100 MHz | 125.42, 139.92, 124.01, 132.66 | 112.16, 104.62, 116.55, 116.55 |
| clk_bus | 50 MHz | 96.29, 97.76, 100.32, 98.46 | 103.66, 99.31, 99.16, 100.87 |

The update image (`GOLDEN=0`, seed 1) met as well: clk_sdram 125.16,
clk_engine 105.02, clk_usb 106.95, clk_bus 100.18 MHz. Its clk_sdram path
(7.99 ns) runs in the SDRAM training coordinator from the sweep index to the
enable of the widest run, at the top centre, so the update image has
0.16 MHz to spare.

clk_usb is now set by a half-cycle path: the bridge pin registers take the
reset from a register on the other edge of `clk_usb`, so the output enable
and read strobe reach the I/O registers in half a period (4.46 ns of 5 ns on
seed 1).

## Worst paths

The slowest release 2.0 seed was limited by channel 3's engine reset routed
4.12 ns across the die to the accumulator's flush logic (seed 3, 10.24 ns).
Each channel now synchronizes its engine reset in its quadrant, and no engine
path of any seed is a reset route:

```
seed 1  clk_engine  9.07 ns, 7.24 routing  sequencer.desc -> sequencer.fence_clear
seed 2  clk_engine  9.40 ns, 7.92 routing  host.merge.lost_any -> channel 1 result stage enable
seed 3  clk_engine 10.23 ns, 8.57 routing  channel 0 result stage valid -> host.merge.evt_index enable
seed 4  clk_engine 10.72 ns, 8.88 routing  channel 1 result stage valid -> host.merge.allocated
seed 1  clk_sdram   7.27 ns, 6.41 routing  clocks.usb_phase.restored -> channel_fifo_arst -> channel 1 stream FIFO reset
seed 2  clk_sdram   7.31 ns, 6.02 routing  channel0.controller.plan_aux_done_q -> aux_data enable
seed 3  clk_sdram   7.38 ns, 5.90 routing  channel3.controller.aret_data -> train_fail enable
seed 4  clk_sdram   7.10 ns, 5.62 routing  channel3.controller.aret_data -> train_fail enable
```

The engine's worst paths now run between the channels' result pipe stages
and the result merge at the top centre, which the floorplan leaves free. On
seed 1 the worst clk_sdram path is still a cross-die reset route: the
asynchronous assertion of the channel FIFO reset from the phase controller's
restored flag (4.40 ns of routing on `channel_fifo_arst`). It only asserts
the reset, which the domain's own synchronizer releases, and the routed
crossing check bounds it by its reset row (16 ns).

## Utilisation

| Resource | Release 2.0 (c4a9c54) | Release 2.1 (9a5d4bf) |
|---|---|---|
| LUT4 | 39,097 | 41,168 |
| CCU2C | 6,091 | 6,294 |
| LUT equivalents (LUT4 + 2 CCU2C) | 51,279 | 53,756 |
| TRELLIS_FF | 48,141 | 49,409 |
| distributed RAM (TRELLIS_DPR16X4) | 682 | 682 |
| DP16KD | 150 | 150 |
| MULT18X18D | 0 | 0 |
| EHXPLLL | 3 | 3 |

The routed design uses 61,018 of 83,640 logic cells and 48,864 flip-flops.

## Crossings and budgets

The routed check on seed 1 matched and bounded 637 crossing endpoints, and
the worst path of every clock pair is inside one period of the faster clock,
or inside its reset row's bound where it ends at an asynchronous reset. The
netlist check found 4,702 crossing paths into 2,415 endpoints, each matched
to a table row, with 0 faults.

`make budget` on seed 1 derived the allowed offset ranges and found the
clock block's ranges inside them:

```
clk_capture    0.167  -6 .. +13    -6 .. +13    command and write data setup at the part -0.120 ns at -7, command and write data hold at the part -0.032 ns at +14
clk_usb        0.208  -7 .. +13    -7 .. +13    card to bridge hold -0.100 ns at -8, card to bridge setup -0.106 ns at +14
```

The trained windows in steps, from the pass map of each board (`#` passes):

| Clock | Board | Pass map | Widest run | Steps | Centre | Built phase |
|---|---|---|---|---|---|---|
| clk_capture | assumed ranges whole | `##########..........` | -6 .. +3 | 10 | -2 | passes |
| clk_capture | SDRAM flight 0.4 ns | `############........` | -6 .. +5 | 12 | -1 | passes |
| clk_capture | SDRAM flight 0.6 ns | `##########..........` | -6 .. +3 | 10 | -2 | passes |
| clk_capture | outside, DQ round trip 1.0 ns longer | `####................` | -6 .. -3 | 4 | -5 | fails |
| clk_usb | assumed ranges whole | `......###............` | -1 .. +1 | 3 | 0 | passes |
| clk_usb | insertion 0.5 ns | `......###########....` | -1 .. +9 | 11 | +4 | passes |
| clk_usb | insertion 2.0 ns | `#########............` | -7 .. +1 | 9 | -3 | passes |
| clk_usb | bridge flight 0.2 ns | `.....######..........` | -2 .. +3 | 6 | 0 | passes |
| clk_usb | bridge flight 0.5 ns | `.....######..........` | -2 .. +3 | 6 | 0 | passes |
| clk_usb | bridge clock to output 1.0 ns | `#########............` | -7 .. +1 | 9 | -3 | passes |
| clk_usb | bridge clock to output 7.0 ns | `......###############` | -1 .. +13 | 15 | +6 | passes |
| clk_usb | outside, insertion 2.4 ns | `#######..............` | -7 .. -1 | 7 | -4 | fails |

Every window is at least 3 steps at every assumed corner, and every margin
that the offsets do not train is positive; the smallest stay the bridge
input setup and hold at the built phase (0.242 and 0.385 ns) and the SDRAM
read capture setup (0.577 ns), which training now moves.

## Placement

`release-2.1-seed1.png` shows seed 1. `tools/placement_png.py --shares
--target 95` on seed 1's routed design (run by hand in the release tree,
because `make full` runs the share check of `make pnr` only for the update
image):

| Channel | Product array | Accumulator | Top-1 unit | Unpacker | Activation bank |
|---|---|---|---|---|---|
| 0 (upper left) | 100.0% | 100.0% | 100.0% | 99.2% | 100.0% |
| 1 (lower left) | 100.0% | 100.0% | 100.0% | 99.9% | 100.0% |
| 2 (upper right) | 100.0% | 100.0% | 100.0% | 99.9% | 99.3% |
| 3 (lower right) | 100.0% | 100.0% | 100.0% | 99.3% | 100.0% |

Release 2.0 had the top-1 units of channels 0 and 2 at 0.2% and 2.4% and
channel 0's accumulator at 69.5%. The update image's share check in `make
pnr` passed, its lowest share 99.6%.

## Simulation

| Run | Result |
|---|---|
| `full_8192`, score mode, after both trainings | 566 passed, 512.6 s, `FIFO_FULL` 0, counters sum |
| `full_top1_8192`, top-1 mode | 63 passed, 499.2 s, `FIFO_FULL` 0 |
| `full_top1_vocab`, 32,000 x 2,048 top-1 | 63 passed, 692.0 s, `FIFO_FULL` 0 |
| `full_top1_65535`, N = 65,535 at K = 32 | 59 passed, 48.6 s, `FIFO_FULL` 0 |
| reset phase sweeps (SDRAM, flash and usb reset, 16 phases each) | every phase passed |
| coverage (`runs/coverage-2.1.md`) | 99.1%, 3,897 of 3,934 lines, 155 runs |
| four-state smoke (Icarus) | 17 passed, 1,273.5 s |
| gate-level smoke (Verilator, netlist) | 15 passed, 422.3 s after a compile of about two hours |
| planted faults, whole table (`--scope all`) | 39 of 42 active rows decided, every one caught; rows 43, 46 and 49 still running when this record was written |

The testbench now prints 92.9% of the cycles carrying read data in
`full_8192` (98.3% in release 2.0), because its window opens at the first
read word, which is now the capture training's pattern read at power-up,
about 1 ms before the weight stream while the bridge waits for `usb_rst_n`
and trains. From the counters of channel 0, the read cycles are 98.1% of
the cycles that are neither start-up nor without work
(2,228,484 of 2,414,729 - 13,950 - 128,505), and the streaming time per
quarter is unchanged. The bar of 70% holds either way.

## Images

| Image | Size | Boot address |
|---|---|---|
| golden, seed 1 | 1,624,789 bytes (compressed) | `--bootaddr 0x400000` |
| update, seed 1 | 1,616,621 bytes (compressed) | `--bootaddr 0` |
| flash image | 16,777,216 bytes, boot record version `0x00010002`, 240 free slots | |

## Before the release run

The trial place and route of the hierarchy floorplan (`runs/pnr-hierarchy.md`,
seeds 1 and 3 at d3ca27b) met every clock and hold. The CI run of 9a5d4bf on
a clean clone with an empty `HOME` passed in 59 minutes, started at the
lowest priority while the release run held the machine.

## Not checked or failed

The routed crossing check failed at 9a5d4bf as described above and passed at
1aab9e5 on the same routed design. Three rows of the planted-fault table (43,
46 and 49) had not been decided when the run was recorded, so their catch
rate is open. The six other rows of the new draw were caught. Seeds 2 to 4 were not budgeted or
crossing-checked. The gate-level run covers only the smoke case. The share
check of the golden image was run by hand.
