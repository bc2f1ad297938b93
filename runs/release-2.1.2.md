# Release 2.1.2, layout run

The SDRAM controller's aux take was rebuilt so that the channel's SDRAM side
keeps its out-of-context margin (`runs/sdram-aux-take.md`), and the image
was laid out again. The first layout of the new controller (6c0566a) missed
clk_usb and, on one seed, clk_sdram. The bridge's receive room flag was then
registered (a831885), and the release run is on a clean clone of a831885
with an empty `HOME`: synthesis, the structural crossing check, the
four-state run, place and route of the golden image on seeds 1 to 4 and of
the update image on seed 1, the routed crossing check, the interface
budgets, the golden, update and flash images, the gate-level smoke test,
line coverage, the full-length cases and the reset phase sweeps, started as
separate make targets side by side at 03:39 UTC (`SIM_JOBS=8`) and ended
at 04:22 UTC. The whole planted-fault table (`make mutants-full`) was not
run; the controller's rows were run on the changed file
(`runs/sdram-aux-take.md`). The commits after a831885 change documents and
records only.

## Layout of 6c0566a

The same targets on a clean clone of e383059 (6c0566a differs only in the
reset path table, which the netlist check reads):

| Clock | Target | seeds 1 to 4 (MHz) | update, seed 1 (MHz) |
|---|---|---|---|
| clk_sdram | 125 | 145.96, 117.40, 157.33, 154.92 | 152.81 |
| clk_engine | 90 | 107.20, 115.61, 113.55, 111.46 | 100.00 |
| clk_usb | 100 | 92.62, 113.64, 87.83, 105.64 | 95.78 |
| clk_bus | 50 | 102.45, 101.78, 100.77, 99.80 | 102.34 |

`summary: committed seed MISSED, 1 of 3 other seeds met`. The clk_usb miss
on seeds 1 and 3 and the update image is one path: from the receive FIFO's
free count, placed beside its block RAM in the shared row, through the room
compare and the bridge's strobe decisions (nine LUTs) to the `usb_oe_n` and
`usb_wr_n` pin registers, with 3.3 ns of routing from the FIFO to the
bridge and 2.0 ns to the pins:

```
seed 1  10.80 ns  host.rx_fifo.write_pointer.wr_free (93,49) -> host.bridge.rx_room LUTs (95,49)
                  -> 3.30 ns -> state decisions (78,2) ... oe_n_q input (81,2) -> 2.04 ns -> usb_oe_n IOL
```

At f5158d3 the same nine-LUT cone met 100 MHz because the free count was
placed at (75,19), near the bridge. Seed 2's clk_sdram miss was
`init_count`'s zero test, folded into five LUTs and placed apart (8.52 ns).
The first run of the netlist crossing check on this netlist failed too: its
engine hold row asked for a flop name ending in `_TRELLIS_FF_Q`, and yosys
now names that flop after its clock enable, so the row matched nothing and
every engine clear was reported. The row now takes any mapped flop of
`clk_rst.v` (6c0566a), and the netlists of f5158d3 and e383059 pass.

## Fix

Kept nets on the bridge's room, wants and next strobes were tried first.
The netlist kept the nets but the cone from the free count to the pin
registers was still nine LUTs, because ABC9 maps through kept nets, and the
layout met every clock only because the free count happened to be placed
beside the bridge; that change was not committed. `usb_fifo_if` now
registers the room flag from `rx_wr_free > RX_MARGIN + 1`. The FIFO takes at
most one word a cycle, so the flag is never set in a cycle where the free
count is 8 or less, and five words in flight against 10 free entries keep
the host chapter's margin argument. In the netlist of a831885 the free
count no longer reaches the strobe decisions. A count of LUT levels over
yosys's JSON (a short script, not kept) still gives eight from the
subtraction of the transmit replay pointers to `oe_n_q` and seven to
`rd_n_q` and `wr_n_q`, the registers in the pins' I/O cells, so the bridge
keeps its cone and loses only the route from the FIFO. `make test` on a clean clone of a831885
passed (below), and
`make ooc` of the bridge gave 154.92, 152.07 and 161.32 MHz on seeds 1 to 3
against 133 (150.92, 149.84 and 148.41 at f5158d3).

## Pins and constraints

`git diff f3322c3 a831885 -- constraints/mxv_top.lpf` is empty, and
`tools/check_pins.py` reports `286 port bits placed, no faults`.

## Clocks

Every clock and hold met on all four seeds and on the update image
(`summary: committed seed met, 3 of 3 other seeds met`, no violation in the
post-route hold analysis).

| Clock | Target | f5158d3, seeds 1-4 | a831885, seeds 1-4 | f5158d3 update | a831885 update |
|---|---|---|---|---|---|
| clk_sdram | 125 MHz | 135.91, 141.76, 144.89, 147.69 | 147.71, 143.60, 143.80, 161.71 | 149.57 | 155.28 |
| clk_engine | 90 MHz | 107.42, 115.61, 112.41, 113.03 | 106.56, 106.41, 113.28, 107.76 | 114.64 | 116.37 |
| clk_usb | 100 MHz | 109.63, 111.14, 112.69, 103.41 | 117.56, 120.22, 117.59, 122.61 | 107.04 | 106.61 |
| clk_bus | 50 MHz | 101.18, 100.44, 101.34, 95.52 | 102.20, 97.58, 99.41, 99.33 | 92.58 | 98.33 |

The engine logic did not change; its worst paths on seeds 1 and 3 end in
the result merge's source select, with 7.0 to 7.6 ns of routing, and seed 2
lost 9.2 MHz to f5158d3. The bridge's worst path is now the pin reset,
sampled on the falling edge, into `usb_oe_n` (half a period):

```
seed 1  clk_sdram   channel3.controller.peer_reset_q -> stream_first  (1.48 ns logic, 5.30 ns routing)
seed 3  clk_sdram   channel1.controller.aret_data -> train_fail enable  (1.12 ns logic, 5.84 ns routing)
seed 1  clk_engine  sequencer.event_full -> host.merge.source enable  (1.84 ns logic, 7.55 ns routing)
seed 1  clk_usb     pins_reset (negedge) -> usb_oe_n IOL  (0.86 ns logic, 3.40 ns routing)
```

Seed 1 placement (`release-2.1.2-seed1.png`): every engine unit of each
channel is 99.8% or more inside its quadrant.

## Crossings, budgets and images

```
3173 crossing paths into 1717 endpoints, 0 faults, 5.1 s          (make crossings-netlist)
214 flops with an asynchronous clear, 0 of them cleared by a foreign source
asynchronous reset requests      reset endpoints    33  worst   6.92 ns  bound 2.00 periods
synchronizer first stage         sync  endpoints   383  worst   2.86 ns  bound 1.00 periods
fifo read side alive             sync  endpoints    18  worst   1.37 ns  bound 1.00 periods
754 crossing endpoints checked                                      (make crossings, seed 1)
PASS: the offset ranges of rtl/top/clk_rst.v lie inside the derived ranges
PASS: every trained window is at least 3 steps at every assumed corner
PASS: every margin is positive                                      (make budget)
golden      0x000000  1,630,431 bytes
update      0x400000  1,633,049 bytes
build/flash.bin: 16,777,216 bytes                                   (make images)
```

`make pack` on the same netlist: 286 of 365 TRELLIS_IO, 150 of 208
DP16KD, 3 of 4 EHXPLLL, 224 of 224 IOLOGIC and 37 of 141 SIOLOGIC.

## Synthesis

| Figure | f5158d3 | a831885 |
|---|---|---|
| LUT4 | 41,950 | 41,684 |
| CCU2C | 6,360 | 6,354 |
| LUT equivalents | 54,670 | 54,392 |
| TRELLIS_FF | 50,115 | 50,124 |
| DP16KD | 150 | 150 |

## Simulation runs

```
top smoke (verilator, netlist): 15 passed, 0 failed, exit 0, 122.6 s      (make gate)
top smoke (icarus, rtl_fourstate): 17 passed, 0 failed, exit 0, 639.4 s   (make fourstate)
top reset_phase_00 .. _15, flash_reset_phase_00 .. _15, usb_reset_phase_00 .. _15 (verilator, rtl): 48 of 48 pass   (make phase-sweep)
```

## Coverage

`make coverage` ran every top-level case, variant and boot stage in
Verilator with line coverage (192 runs in its log, 180 cases and variants
and 12 boot cases with their stages, all passing): 99.2% of the RTL's
lines (3,989 of 4,023; 3,972 of 4,006 at f5158d3). `sdram_ctrl.v`,
`usb_train.v`, the FIFO pointer modules and `seq_fetch.v` are at 100%. The
lines not reached are those of f5158d3, with the bridge's moved by the room
register:

| Lines not reached | Why |
|---|---|
| `crc32c_64.v` 8-15, 20-28 | one function that Verilator inlines into its callers, so its own lines never count |
| `flash_ctrl.v` 430-431, `desc_seq.v` 788-789, `host_dispatch.v` 762-763 | the `default` arm of a state machine whose states are all decoded |
| `desc_seq.v` 915 | the name of `SESSION_ABORT` in a simulation-only display function |
| `boot_ctrl.v` 256-257, 276-278 | a flash command error while the attempt slot or the confirmation is programmed, driven by the boot control unit bench, whose lines are not merged |
| `status_leds.v` 36-37 | the heartbeat toggle after 2^25 bus cycles |
| `usb_fifo_if.v` 156-157 | the receive FIFO filling in the cycle that `oe_n` falls, not reached and not shown unreachable |
| `phase_ctrl.v` 76 | a loss of lock while the lock cycles are counted, driven by the unit bench `phase_ctrl_relock` |

## Full-length cases

| Case (`make rate`, Verilator) | Result |
|---|---|
| `full_8192`, score mode, after both trainings | 566 passed, 272.9 s, `FIFO_FULL` 0, counters sum |
| `full_top1_8192`, top-1 mode | 63 passed, 254.9 s, `FIFO_FULL` 0 |
| `full_top1_vocab`, 32,000 x 2,048 top-1 | 63 passed, 230.9 s, `FIFO_FULL` 0 |
| `full_top1_65535`, N = 65,535 at K = 32 | 59 passed, 15.9 s, `FIFO_FULL` 0 |

From the counters of channel 0 in `full_8192`, the read cycles are 98.1% of
the cycles that are neither start-up nor without work
(2,228,484 of 2,414,734 - 13,950 - 128,490), as at f5158d3, and the
testbench's window shows 92.9%:

```
channel 0 counters: read 2228484 load 24 refresh 43688 row 6 startup 13950 descriptor 92 fifo_full 0 no_work 128490 cycles 2414734
sdram 0: read data on 92.9% of the cycles from the first to the last read word
```

## Continuous integration

`.ci/run` on a clean clone of a831885 with an empty `HOME` and
`SIM_JOBS=6`, from 04:19 to 04:35 UTC (15 min 34 s), beside the last
full-length case and packing of the release run: exit 0, 323 pytest tests
passed, every one of the 256 simulation runs passed or failed as intended,
packing passed, and 5 of 5 CI planted-fault rows were caught.

The same `.ci/run` on a clean clone of cade764, whose changes after a831885
are documents and records only, with an empty `HOME` and `SIM_JOBS=10` on an
otherwise idle machine: exit 0 in 10 min 22 s, all 256 simulation runs as
intended and 5 of 5 CI planted-fault rows caught.
