# SDRAM clock margin

Two clk_sdram paths were short of margin at 3ff8ccc. The update image met
125 MHz by 0.16 MHz, limited by the SDRAM training coordinator, and the
channel's SDRAM side out of context reached 148.50, 160.82 and 156.99 MHz on
seeds 1 to 3 against its 167 MHz target. Every run below used yosys 0.69 and
nextpnr-ecp5 0.11.1 on a machine loaded far above its 15 cores by other
simulations, so wall times are not figures of the flow. The commits are
named by their place on main; the runs before the section on 9104866 were
made on the same changes applied to 3ff8ccc, before the other changes of
that period were merged.

## Training coordinator

The update image's worst path (7.99 ns, seed 1, `runs/release-2.1.md`) ran
in `sdram_train` from the sweep index through the 20:1 select of the common
pass map and the compare `length + 1 > best_length` into the enable of the
widest run. The scan runs once at power-up and needs no speed.

The sweep now shifts the AND of the four pass bits of each offset into a
register of its own, and the scan reads one fixed bit of that register
while shifting it. SCAN takes two cycles per offset, the first registering
the bit and the compare (`length >= best_length`, the same test), and CHOOSE
takes two, the first registering the centre offset and the narrow-window
test. A training is 21 `clk_sdram` cycles longer (168 ns in about 0.15 ms).
The phase encodings are unchanged, so the testbench hooks that read them
still work.

The new unit testbench `tb_sdram_train` drives the coordinator alone with
3,000 sets of four pass maps (fixed edge cases, random maps, and shared runs
with per-channel losses, giving 906 ties for the widest run and 990 maps
without a window) and compares the end state, the run and the committed
offset with the rule: widest run, the earlier on a tie, centre at start +
(length - 1) / 2. The coordinator of 3ff8ccc and the new one both pass all
12,001 checks, and a reference that takes the later run on a tie fails
(negative entry in `tools/run_sim.py`).

| Run at 751733c | Result |
|---|---|
| `unit sdram_ctrl_cases` (Icarus) | 73 passed, with its checks of the trained offsets |
| `top train_nominal`, `smoke`, `train_sdram_outside`, `train_sdram_no_window`, `train_sdram_final_check`, `train_sdram_outside_built` (Verilator) | 29, 16, 23, 19, 18, 11 passed |
| the seven `train_sdram_outside_*` sweep reset variants (Verilator) | 23 passed each |

At 373c162, the last commit of the RTL, `python3 tools/run_sim.py unit all
--sim icarus` passed all 16 units, and `smoke`, `train_nominal`,
`train_sdram_outside` and `train_sdram_no_window` passed in Verilator (16,
29, 23 and 19 checks). At 317035a (the first attempt) `k32`, `k8192`,
`several_tiles`, `reset_traffic`, `abort_sweep_crc`,
`readback_backpressure`, `top1_stream` and `crc_restart` passed as well.

## Stream FIFO write side

Seed 1 of the channel at 3ff8ccc (rerun here, 148.50 MHz as recorded)
reports this path:

```
clk-to-q  0.40  0.40 Source channel.controller.stream_write_TRELLIS_FF_Q.Q
logic     0.18  1.43 Source channel.controller.stream_write_LUT4_C.F
logic     0.18  2.45 Source channel.stream_fifo.write_pointer.wr_accept_LUT4_Z.F
logic     0.18  3.18 Source channel.stream_fifo.write_pointer.registered.wr_bin_next_LUT4_Z.F
  ... four more LUTs ...
setup     0.00  6.73 Source channel.controller.stream_write_LUT4_C_B_TRELLIS_FF_Q.DI
1.84 ns logic, 4.90 ns routing
```

The end point carries a name that yosys derived from the controller's
`stream_write` LUT, but it is the FIFO's registered full flag (`full_q`),
which feeds that LUT's B input. The full flag was loaded from
`(wr_bin_next ^ rd_bin_sync_next) == DEPTH`, so the write accept selected
the next pointer and the 10-bit compare followed it. The free count had the
same shape with a one-LUT select.

First attempt (96cff6b):

* The full flag compares both outcomes before the write is known (the
  pointer as it is and one step on), and the accept only selects between
  the two results. Both compares are `keep` nets so that synthesis cannot
  share one compare behind a pointer select.
* The stream FIFO's free count (`LATE_FREE`) is formed from the registered
  pointers alone, so it shows a write one edge later, and the accept
  reaches no carry chain. The controller keeps one more entry of credit for
  the one cycle in which a released pair is not yet counted
  (`stream_unseen`, set two edges after `sfifo_wr`). Its credit then equals,
  in every cycle, that of the old rule on a free count that shows a write in
  its own edge, so no command on the pins moves.

The controller testbenches now model the late count, and a check in the
shared harness compares `stream_credit_q` in every cycle with the credit of
the old rule computed beside it. Forcing `stream_unseen` low makes that
check fail (`+plant_unseen`), and granting credit always makes the overflow
check fail with 3,584 overflows (`+plant_credit`). Both are negative entries.
With `stream_unseen` forced low the stream still stops with 4 entries free,
because the one-burst margin of the credit rule covers the late count alone,
so the overflow check by itself could not show the fault.

The first attempt met 167 MHz on seeds 1 and 3 and lost 3 MHz on seed 2.
Seed 1's new worst path ran from the synchronized read pointer through its
Gray decode into the compare, eight LUTs (5.85 ns). Seeds 2 and 3 are now
limited by the controller's aux take, which is outside the stream path:

```
seed 1  5.85 ns  rd_pointer_sync stable -> rd_bin_sync_next[9] -> full_after_hold (8 LUTs) -> full_q
seed 2  6.34 ns  plan_aux_done_q -> aux_free -> host_take / train_take -> aux_addr, 7 LUTs, 4.69 ns routing
seed 3  5.70 ns  reinit_q -> aux_free -> host_take -> aux_data enable, 5 LUTs, 4.41 ns routing
```

Second attempt (373c162): the full flag is compared on Gray codes. Full is
the write Gray code equal to the synchronized read Gray code with its two
top bits inverted, so the decode leaves the compare. The Gray code of the
next write pointer is kept in a register (`wr_gray_step`) beside `wr_gray`.
`async_fifo` and `async_fifo_bram` pass their unit testbenches (11 each),
which fill the FIFO to its exact capacity and check the full flag.

| Seed | 3ff8ccc (MHz) | First attempt, 96cff6b (MHz) | Second attempt, 373c162 (MHz) |
|---|---|---|---|
| 1 | 148.50 | 171.03 | 189.50 |
| 2 | 160.82 | 157.70 | 166.28 |
| 3 | 156.99 | 175.38 | 183.49 |

The second attempt met 167 MHz on seeds 1 and 3 and missed on seed 2 by
0.72 MHz (`ooc_summary.py`: `missed (2 of 3)`, as for the first attempt).
Its worst path on every seed is now the aux take, with no stream FIFO path
among the worst:

```
seed 1  5.28 ns  running -> plan_aux_done_q LUT -> aux_training LUTs -> aux_addr[18], 6 LUTs, 3.80 ns routing
seed 2  6.01 ns  running -> plan_aux_done_q LUT -> acmd_hold_ready LUT -> aux_training LUTs -> aux_addr, 7 LUTs, 4.36 ns routing
seed 3  5.45 ns  plan_aux_done_q -> acmd_hold_ready LUT -> aux_training LUTs -> aux_addr[10], 6 LUTs, 3.97 ns routing
```

The LUTs carry yosys's names, and in the RTL the chain is `aux_free`,
`host_take` and `train_take` into the address select.

`aux_free` (the controller running, no reinitialise, and the aux requester
idle or retiring in this cycle) gates the host take, the host take gates
the training take, and the two takes and the burst increment select the
25-bit address and the 32-bit data. That selection was widened by the
training steps of release 2.1 and was not changed here, so the channel's
SDRAM side is still open against 167 MHz.

clk_engine, same runs: 132.59 at 3ff8ccc on seed 1, 140.10, 137.76 and
139.22 MHz with the first attempt, and 126.10, 129.85 and 126.60 MHz with
the second, whose engine side did not change (its worst engine path
is the engine reset into the accumulator's flush). The wrapper's cell counts
were 8,131 LUT4, 1,184 CCU2C and 10,508 FF at 3ff8ccc, 8,111, 1,193 and
10,509 with the first attempt and 8,131, 1,198 and 10,519 with the second. The
figures of seeds 2 and 3 at 3ff8ccc are those of `runs/ooc-units.md`
(abd303f); the channel's sources and wrappers are the same at 3ff8ccc, and
seed 1 rerun here gave exactly its recorded 148.50 MHz, so those two seeds
were stopped to free their cores. nextpnr printed no hold analysis.

## Update image

The update image (`GOLDEN=0`) of 751733c, which has the trainer change and
not the stream FIFO changes, was synthesized and placed and routed on seed
1 with the Makefile's `pnr` recipe (`make update` does the same).
`tools/timing_summary.py` reports every clock met and no hold violation,
and the share check passed (lowest share 99.4%).

| Clock | Target (MHz) | 9a5d4bf, update image seed 1 (MHz) | 751733c, update image seed 1 (MHz) |
|---|---|---|---|
| clk_sdram | 125 | 125.16 | 137.53 |
| clk_engine | 90 | 105.02 | 108.54 |
| clk_usb | 100 | 106.95 | 108.01 |
| clk_bus | 50 | 100.18 | 96.87 |

No trainer path is among the worst clk_sdram paths now. The worst one
(7.27 ns) is in channel 0's controller, from a return data register through
the training check into the enable of `train_fail`, the path that limited
seeds 3 and 4 of the golden image in the release run:

```
clk-to-q  0.40  0.40 Source channel0.controller.aret_data_TRELLIS_FF_Q_22.Q
logic     0.18  2.62 Source channel0.controller.train_request_q_LUT4_D_Z_..._LUT4_Z.F
  ... five more LUTs ...
logic     0.18  6.98 Source channel0.controller.train_fail_TRELLIS_FF_Q_CE_LUT4_Z.F
setup     0.00  7.27 Source channel0.controller.train_fail_TRELLIS_FF_Q.CE
1.65 ns logic, 5.62 ns routing
```

The golden image of 751733c was placed and routed on seed 1 beside it. It
met every clock with no hold violation (lowest share 99.5%), but clk_sdram
fell from 137.51 MHz (9a5d4bf, `runs/release-2.1.md`) to 128.37 MHz:

| Clock | 9a5d4bf, golden seed 1 (MHz) | 751733c, golden seed 1 (MHz) |
|---|---|---|
| clk_sdram | 137.51 | 128.37 |
| clk_engine | 110.22 | 115.10 |
| clk_usb | 112.16 | 107.03 |
| clk_bus | 103.66 | 101.73 |

Its worst clk_sdram path (7.79 ns, 5.95 ns of it routing) runs from the
trainer's `pass_map0` through the 88-bit change compare of the register
bus's SDRAM status snapshot (`status_snapshot` in `reg_bus.v`,
`src_value != held`, eight LUTs) into the enable of `held`. That logic and
the pass maps are as they were, so the loss is placement. The snapshot has
no timing need, and registering its compare would remove the path, but
`reg_bus.v` was outside this work.

```
clk-to-q  0.40  0.40 Source sdram_training.pass_map0_TRELLIS_FF_Q_16.Q
logic     0.18  1.47 Source registers.sdram_status.seen_sync.stable_LUT4_B_D_LUT4_Z_..._LUT4_Z.F
  ... six more LUTs ...
logic     0.18  6.60 Source registers.sdram_status.seen_sync.stable_LUT4_B.F
setup     0.00  7.79 Source registers.sdram_status.held_TRELLIS_FF_Q_79.CE
1.84 ns logic, 5.95 ns routing
```

## Both images at 9104866

The golden image's worst path at 751733c ran from the trainer's pass maps
into the 88-bit compare of the training status snapshot. `status_snapshot`
now registers the status at its source and compares it with the held copy
a cycle later (e1dcbc2). 9104866 has that change, the stream FIFO changes,
the `NOTIFY` fix and the host event channel. `make -j4 pnr update crossings
crossings-netlist budget SEED=1` on a clean clone of 9104866, with other
simulations on the machine:

| Clock | Target | Golden, seed 1 (MHz) | Update, seed 1 (MHz) |
|---|---|---|---|
| clk_sdram | 125 | 127.02 | 124.13, missed |
| clk_engine | 90 | 109.82 | 116.20 |
| clk_usb | 100 | 108.30 | 104.14 |
| clk_bus | 50 | 99.27 | 102.63 |

`tools/timing_summary.py`: every clock met and no violation in nextpnr's
post-route hold analysis on the golden image. Synthesis gave 41,214 LUT4
and 6,359 CCU2C (53,932 LUT equivalents), 49,637 FF and 150 DP16KD. The
netlist crossing check matched 4,810 paths into 2,469 endpoints with 0
faults, the routed check bounded 3,033 endpoints, the interface budget
passed both checks (ranges inside the derived ones, every trained window at
least 3 steps), and every unit was 99.2% or more inside its quadrant
(`sdram-margin-9104866-seed1.png`).

The golden image's worst clk_sdram path is now the asynchronous assertion
of a channel FIFO reset, routed 4.73 ns across the die into channel 1's
stream FIFO, the kind of path that limited seed 1 in the release run and
that the routed crossing check bounds by its reset row:

```
clk-to-q  0.40  clocks.usb_phase.restored_LUT4_C_Z_TRELLIS_FF_Q
logic     0.18  channel0.aux_command_fifo.arst_LUT4_Z
routing   4.73  -> channel1.stream_fifo.write_pointer.wr_free_now_CCU2C_S0_B0_TRELLIS_FF_Q
setup     0.29
```

The update image misses clk_sdram by 0.87 MHz on seed 1 (8.06 ns against
8.00), so `make update` stopped at its exit code and the update's share
check, bitstream and flash image were not made. Its worst path is of the
same kind, the channel FIFO reset request through two LUTs and routed
4.57 ns from the top centre into channel 3's stream FIFO:

```
clk-to-q  0.40  0.40  clocks.usb_phase.restored_LUT4_D_Z_TRELLIS_FF_Q
routing   0.86  1.25  -> channel0.aux_command_fifo.arst_LUT4_Z_D_LUT4_Z
logic     0.18  1.43
routing   1.59  3.02  -> channel0.aux_command_fifo.arst_LUT4_Z
logic     0.18  3.20
routing   4.57  7.77  -> channel3.stream_fifo.write_pointer.wr_gray_TRELLIS_FF_Q_1
setup     0.29  8.06
```

The routed crossing check bounds such paths by their reset row, on the
ground that every flop behind the request is also held by its own domain's
synchronized reset, which is released at least two edges later (the write
pointer's flops, for example, keep their reset values while `wr_rst` is
high). nextpnr still times the path as a clk_sdram path, and the image's
figure is below 125 MHz. A
copy of the request registered in each channel's quadrant (asserted at
once, released on a clk_sdram edge) would make the route local; it was not
tried.

## Not run

* Seeds 2 to 4 of either image were not run at 9104866, and `make
  pnr-seeds` was not run. The routed crossing check and the budget were
  run on the golden image only.
* The third limit of the channel, the aux take in `sdram_ctrl`, was not
  worked on, so the channel's SDRAM side still misses 167 MHz on seed 2.
* `tb_async_fifo` runs the FIFOs with the same-edge free count only, so the
  late count is checked through the controller testbenches' model and the
  top-level cases, not against the FIFO alone.
* The Murphi model of the SDRAM pipeline keeps the same-edge free count and
  was not rerun; the credit check of the controller testbenches ties the two.
* Seed 4 was not run for any OOC attempt.
