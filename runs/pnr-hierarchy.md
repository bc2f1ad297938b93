# Placement by hierarchy, seeds 1 and 3

Commit d3ca27b: every engine unit of a channel held in its clock quadrant by
instance name (`flow/floorplan_regions.py`), each channel with its own
engine reset synchronizer, and the release 2.0 RTL with the SDRAM training,
phase controllers and flash changes that came after it. `make pnr SEED=1`
and `make pnr SEED=3` ran side by side, nextpnr-ecp5 0.11.1 with
`--placer static` and no allow-fail option, on a machine whose load average
stayed between 17 and 23. Synthesis gave 40,060 LUT4, 6,181 CCU2C (52,422 LUT
equivalents), 48,802 flip-flops and 150 DP16KD.

The pre-place script bound the 150 block RAMs as before and printed:

```
floorplan: 19295 cells of channel0 held in its quadrant
floorplan: 19193 cells of channel1 held in its quadrant
floorplan: 19151 cells of channel2 held in its quadrant
floorplan: 19115 cells of channel3 held in its quadrant
floorplan: cluster of 2 cells names two channels, left free: channel1.job_valid_TRELLIS_FF_Q, channel3.unpack.job_space_LUT4_C_Z_LUT4_D_Z_LUT4_Z_2
floorplan: cluster of 2 cells names two channels, left free: channel0.job_valid_TRELLIS_FF_Q, channel3.unpack.job_space_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1
floorplan: cluster of 2 cells names two channels, left free: channel2.job_valid_TRELLIS_FF_Q, channel3.unpack.job_space_LUT4_C_Z_LUT4_D_Z_LUT4_Z
```

The three free clusters are the sequencer's `job_valid` flip-flops, which
yosys named after the channel ports they drive, packed with next-state LUTs
that it named after a channel 3 net.

Unlike the whole-channel regions of the second run, these regions did not
stall the static placer. It reached 10% overlap after about 440 iterations,
strictly legalised 67,740 cells, and the annealing refinement took a further
25 minutes on seed 1.

## Clocks

Both seeds met every clock and hold (`result all clocks met`, no violation
in nextpnr's post-route hold analysis), and `make pnr` passed its share check
on both.

| Clock | Target | Release 2.0 (c4a9c54), seed 1 | Release 2.0, seed 3 | This run, seed 1 | This run, seed 3 |
|---|---|---|---|---|---|
| clk_sdram | 125 MHz | 139.47 | 141.76 | 129.22 | 141.28 |
| clk_engine | 90 MHz | 107.11 | 97.66 | 100.91 | 102.54 |
| clk_usb | 100 MHz | 125.42 | 124.01 | 129.70 | 125.61 |
| clk_bus | 50 MHz | 96.29 | 100.32 | 110.71 | 103.33 |

A run took about 82 minutes of wall time on seed 1 and 93 on seed 3.

## Worst paths

Release 2.0 recorded the worst engine path of seed 3 only: channel 3's
engine reset ran 4.12 ns across the die to the accumulator's flush logic
(10.24 ns in all, 8.77 ns routing). In this run the engine reset of each
channel starts from its own synchronizer inside the quadrant (channel 1's
flip-flop at (61,51)), and no reset net is the worst path of any clock on
seed 1. The only reset route among the reported paths is the crossing of
`channel1.rst_engine` into the controller's `peer_reset` synchronizer
(2.73 ns, the worst engine to SDRAM crossing).

```
seed 1
clk_engine 9.91 ns: host.dispatch.session_open (76,48) -> host.merge.lost_any, take (53,35)
           -> 2.68 ns -> channel_paths[3].result_stage skid enable (93,50), 1.84 ns logic, 8.07 ns routing
clk_sdram  7.74 ns: channel0.controller.rcv_word -> aux_write_back -> cycle_cat, 2.02 ns logic, 5.72 ns routing
clk_usb    7.71 ns: host.bridge.rxf_n_q carry chain, 2.01 ns logic, 5.70 ns routing
clk_bus    9.03 ns: registers.address, 2.34 ns logic, 6.70 ns routing
seed 3
clk_engine 9.75 ns: sequencer.event_full -> sequencer.events.storage write data, 1.84 ns logic, 7.92 ns routing
clk_sdram  7.08 ns: sdram_training.pass_map1 -> best_length enable, 2.02 ns logic, 5.06 ns routing
clk_usb    7.96 ns: host.bridge.drain_sync.stable -> its next register, 1.29 ns logic, 6.67 ns routing
clk_bus    9.68 ns: registers.address -> registers.bus_rdata, 2.30 ns logic, 7.38 ns routing
```

On seed 3 the engine reset is not among the worst paths either.

The engine path runs from the session state in the host logic at the top
centre through the result merge's take decision to the pipe stage of
channel 3's result stream. It is top-level logic that the floorplan leaves
free, and it meets with 1.2 ns to spare. clk_sdram lost about 10 MHz
against release 2.0 on seed 1 and stays inside the controller of channel
0, which the floorplan also leaves free beside its pins. Its slack is
0.26 ns, the smallest of the run. On seed 3 the worst clk_sdram path is in
the training coordinator at the top centre.

## Placement

`make pnr` printed each unit's share inside its channel's clock quadrant
(`tools/placement_png.py --shares --target 95`). Seed 1:

| Channel | Product array | Accumulator | Top-1 unit | Unpacker | Activation bank |
|---|---|---|---|---|---|
| 0 (upper left) | 100.0% | 100.0% | 100.0% | 99.3% | 100.0% |
| 1 (lower left) | 100.0% | 100.0% | 100.0% | 99.9% | 100.0% |
| 2 (upper right) | 100.0% | 100.0% | 100.0% | 99.9% | 100.0% |
| 3 (lower right) | 100.0% | 100.0% | 100.0% | 99.8% | 100.0% |

Seed 3 gave the same table except the unpackers, at 99.3%, 99.9%, 100.0%
and 99.8%. Release 2.0 on seed 1 had the accumulators at 69.5% to 99.6% and the top-1
units at 0.2% to 100%. The 30 unpacker cells outside their quadrants are
all LUTs that yosys named after an unpacker output (`job_done_last`,
`err_valid`, `job_space`) and that lie at the quadrant split next to the
sequencer. Three are the LUTs of the free clusters in the floorplan log. The
other 27 (19 of them in channel 0) were given a region, so the region seems
not to hold a LUT that nextpnr packs with a flip-flop that has none. This
was not confirmed. `pnr-hierarchy-seed1.png`
shows seed 1 (channel 0 red, 1 green, 2 blue, 3 orange, sequencer purple,
host cyan, block RAMs framed, quadrant split dotted).

The routed design uses 59,596 of 83,640 logic cells and 48,257 flip-flops.
`tools/timing_summary.py` printed the worst routed path of every clock
pair, the largest 7.07 ns on seed 1 (`clk_osc` into `clk_engine` and
`clk_sdram`) and 6.83 ns on seed 3.

## Simulation of the engine reset and abort

The top-level cases that reset the engine or abort ran in Verilator on
d888a3a, before it was merged onto main. In simulation the channel's synchronizer releases on the same edge
as the top level's, so the results should equal those of main.

| Case | Result |
|---|---|
| `smoke` | 15 passed |
| `smoke_engine_reset` | 16 passed, 1 failed (bridge word read while the USB domain or receive FIFO was in reset, at 1,005,165,000 ps) |
| `reset_traffic_engine` | 86 passed |
| `top1_traffic_engine` | 66 passed |
| `top1_abort` | 45 passed |
| `second_abort` | 536 passed |
| `tx_timeout_session` | 34 passed |
| `top1_link_lost` | failed, record 6 (`REG_DATA`) word 3 expected `00100008`, received `00100010` |
| `smoke_clock_stop` | 19 passed |
| `reset_traffic_clock_stop` | 86 passed |
| `reset_traffic`, `top1_traffic` | 51 and 46 passed |
| `reset_traffic +negative_reset=3` | failed as intended (aux command taken while its controller or FIFOs were in reset) |

`smoke_engine_reset` and `top1_link_lost` fail on d228a56 as well, with the
same message at the same time, so neither failure comes from this change.

## Not run

Seeds 2 and 4, the routed crossing check with `tools/crossings.py`, the
interface budgets and the images on this floorplan. The sequencer was not
placed and routed out of context.
