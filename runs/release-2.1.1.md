# Release 2.1 mends, layout run

Five defects of the release 2.1 RTL (a519bf4) were mended together and the
image was laid out once for all of them. The release run is on a clean
clone of f5158d3 with an empty `HOME`: synthesis, the structural crossing
check, the four-state run, place and route of the golden image on seeds 1
to 4 and of the update image on seed 1, the routed crossing check, the
interface budgets, the golden, update and flash images, the gate-level
smoke test, line coverage, the full-length cases and the reset phase
sweeps, started as separate make targets at 19:18 UTC. The commits after
f5158d3 change documents, records and the planted-fault table only. The
whole planted-fault table ran as well (`runs/planted-faults.md`): 39 of 42
active rows caught, two survivors then shown equivalent and replaced by
rows that were caught, and row 53 a real survivor.

## Cause and fix

Bridge training. After a sweep without a window the only way back into a
sweep was a 64-word preamble chain read at the built phase. On a board with
a window narrower than 3 offsets the rest of the swept preamble started a
second sweep, which took the `SESSION` frame as a training word, and on a
board whose built phase cannot read, a sweep ended by time-outs (a retrain
and one stray request, a late PLL C lock drop) left no way back until
`usb_rst_n` was pulsed. `usb_train` now starts a new sweep on a word other
than the sync word after 4,096 idle `clk_usb` cycles, and on a chain only
after a sweep in which no offset passed, both until the first sync word.

Reinitialise. `sdram_ctrl` cleared `aux_active` on a reinitialise and
dropped the `WRITE`, `READ_DESC` or `READ_HOST` that it held, while the
commands queued behind it were served, and `seq_fetch` cleared its owed
and stale counts while channel 0 was not ready. The controller now keeps
the held command and resumes it at its next burst once the part is
initialised again, and the fetcher keeps its counts.

Host events. `host_dispatch` raised a host event without a handshake, and
`desc_seq` kept one pending event and queued its `ERROR` frame only when
the event FIFO had room. The event is now held until `host_err_ready`,
which the sequencer raises only when it can write the record and queue the
frame in the same cycle, and the parser reads no word meanwhile.

`SESSION` against a halt. The dispatcher switched the session when `abort`
fell, while the sequencer queued the halt's `ERROR` frame two states later.
It now also waits for the sequencer's registered `frames_owed` to fall.

FIFO resets. Both sides of every async FIFO were cleared by
`arst_engine || arst_usb` or `arst_engine || arst_sdram`, so one domain's
reset cleared registers of the other domain between its edges. Each side
now takes only its own domain's request, the pointers have no reset and
move only forwards, and a reset reaches the other side through a
synchronized handshake (reference manual, Design, Asynchronous FIFOs).
The structural crossing check now follows every asynchronous clear to its
sources and fails a flop cleared by another clock's reset that reaches an
uncleared register of its own clock.

## Cases before and after

The cases were written from the defects' descriptions on a519bf4 and run
there in Verilator with the cases added, then on the mended tree.

| Case | a519bf4 | f5158d3 |
|---|---|---|
| `train_narrow_window`, `train_narrow_window_early` | fail, no `SESSION_ACK` after two attempts | pass |
| `train_tx_timeout_unreadable` | fails, `SESSION` 2 never answered | passes |
| `train_preamble_late_unreadable` | fails, no `SESSION_ACK` | passes |
| `train_window_late_lock_20` (variant) | fails, no `SESSION_ACK` | passes |
| `reinit_after_load` | fails, load word 1,988 unwritten on channels 2 and 3 | passes |
| `reinit_during_fetch` | fails, `RESERVED_SET` at the good descriptor `0x1050` | passes |
| `reinit_during_fetch_late` | fails, `NOTIFY` `0x10020` skipped | passes |
| `bad_frame_burst` | fails, 16 `ERROR` frames for 21 frames, 19 for 27, 21 for 32 | passes |
| `bad_frame_burst_stalled` | fails, `ERROR` records 389 on missing | passes |
| `session_meets_halt`, `session_meets_halt_window` | fail, `SESSION_ACK` then `ERROR` under session 8 at 0.54 to 0.73 us | pass |
| `top1_abort` | passed, expecting the halt's `ERROR` frame under the new session | expectation corrected to the old session, passes |

`top1_abort` had written the faulty order into its expectations (the
generator moved the halt's frame to session 2); the interface chapter's
receive rule puts every frame of the old session ahead of the
`SESSION_ACK`, so the patch was removed.

Structural crossing check (`make crossings-netlist`, reset path rule):

```
a519bf4  1057 flops with an asynchronous clear, 987 of them cleared by a foreign source, 22901 registers reached in their own clock, 0 paths excused, 14697 paths unexcused from 555 flops
a519bf4  4810 crossing paths into 2469 endpoints, 555 faults
f5158d3  214 flops with an asynchronous clear, 0 of them cleared by a foreign source, 0 registers reached in their own clock, 0 paths excused, 0 paths unexcused from 0 flops
f5158d3  3173 crossing paths into 1717 endpoints, 0 faults, 4.5 s
```

Among the faults of a519bf4 is the receive FIFO's read-side flag
(`async_fifo_bram.v:66`), cleared by the usb reset, reaching the
dispatcher's `cmd_*`, `spare_*` and `word1` registers.

`make test` on the mended tree (f5158d3 with the document commits after
it): every simulation passed or failed as intended (256 runs), 323 pytest
cases, synthesis, crossing check, pack and 5 of 5 planted faults caught.

## Pins and constraints

`git diff f3322c3 f5158d3 -- constraints/mxv_top.lpf` is empty, and
`tools/check_pins.py` reports `286 port bits placed, no faults`.

## Clocks

Every clock and hold met on all four seeds and on the update image
(`summary: committed seed met, 3 of 3 other seeds met`, no violation in the
post-route hold analysis). Place and route of the four seeds and the update
image took about 20 minutes side by side on an otherwise quiet machine.

| Clock | Target | 9a5d4bf, seeds 1-4 | f5158d3, seeds 1-4 | f5158d3 update, seed 1 |
|---|---|---|---|---|
| clk_sdram | 125 MHz | 137.51, 136.76, 135.54, 140.90 | 135.91, 141.76, 144.89, 147.69 | 149.57 |
| clk_engine | 90 MHz | 110.22, 106.43, 97.76, 93.32 | 107.42, 115.61, 112.41, 113.03 | 114.64 |
| clk_usb | 100 MHz | 112.16, 104.62, 116.55, 116.55 | 109.63, 111.14, 112.69, 103.41 | 107.04 |
| clk_bus | 50 MHz | 103.66, 99.31, 99.16, 100.87 | 101.18, 100.44, 101.34, 95.52 | 92.58 |

The update image had missed clk_sdram at 124.13 MHz on seed 1 at 9104866,
on the channel FIFO reset request routed across the die. That request now
clears only SDRAM-side flops, and no reset route is among the worst paths
of any seed:

```
seed 1  clk_sdram   channel0.controller.aret_data -> channel0.controller.train_request_q  (1.84 ns logic, 5.52 ns routing)
seed 3  clk_sdram   channel0.controller.rcv_word -> channel0.controller.aux_write_back  (1.84 ns logic, 5.07 ns routing)
seed 1  clk_engine  channel_paths[3].result_stage.main_data -> main_valid  (1.65 ns logic, 7.65 ns routing)
seed 3  clk_engine  channel1.unpack.queue_tail -> channel1.unpack.job_space  (1.65 ns logic, 7.24 ns routing)
```

Seed 1 placement (`release-2.1.1-seed1.png`): every engine unit of each
channel is 99.3% or more inside its quadrant.

## Crossings, budgets and images

```
3173 crossing paths into 1717 endpoints, 0 faults, 4.5 s          (make crossings-netlist)
asynchronous reset requests      reset endpoints    33  worst   5.47 ns  bound 2.00 periods
synchronizer first stage         sync  endpoints   383  worst   2.71 ns  bound 1.00 periods
fifo read side alive             sync  endpoints    18  worst   1.54 ns  bound 1.00 periods
736 crossing endpoints checked                                      (make crossings, seed 1)
PASS: the offset ranges of rtl/top/clk_rst.v lie inside the derived ranges
PASS: every trained window is at least 3 steps at every assumed corner
PASS: every margin is positive                                      (make budget)
golden      0x000000  1,640,616 bytes
update      0x400000  1,639,850 bytes
build/flash.bin: 16,777,216 bytes                                   (make images)
```

## Synthesis

| Figure | 9a5d4bf | f5158d3 |
|---|---|---|
| LUT4 | 41,168 | 41,950 |
| CCU2C | 6,294 | 6,360 |
| LUT equivalents | 53,756 | 54,670 |
| TRELLIS_FF | 49,409 | 50,115 |
| DP16KD | 150 | 150 |

## Simulation runs

```
top smoke (verilator, netlist): 15 passed, 0 failed, exit 0, 100.4 s      (make gate)
top smoke (icarus, rtl_fourstate): 17 passed, 0 failed, exit 0, 849.9 s   (make fourstate)
top reset_phase_00 .. _15, flash_reset_phase_00 .. _15, usb_reset_phase_00 .. _15 (verilator, rtl): 48 of 48 pass   (make phase-sweep)
```

## Coverage

`make coverage` ran every top-level case, variant and boot stage in
Verilator with line coverage (158 runs, all passing): 99.2% of the RTL's
lines (3,972 of 4,006; 99.1%, 3,897 of 3,934 at 9a5d4bf). `usb_train.v`,
the FIFO pointer modules, `seq_fetch.v` and `sdram_ctrl.v` are at 100%.

| Lines not reached | Why |
|---|---|
| `crc32c_64.v` 8-28 | one function that Verilator inlines into its callers, so its own lines never count |
| `flash_ctrl.v` 430-431, `desc_seq.v` 788-789, `host_dispatch.v` 762-763 | the `default` arm of a state machine whose states are all decoded |
| `desc_seq.v` 915 | the name of `SESSION_ABORT` in a simulation-only display function |
| `boot_ctrl.v` 256-257, 276-278 | a flash command error while the attempt slot or the confirmation is programmed, driven by the boot control unit bench, whose lines are not merged |
| `status_leds.v` 36-37 | the heartbeat toggle after 2^25 bus cycles |
| `usb_fifo_if.v` 147-148 | the receive FIFO filling in the cycle that `oe_n` falls, not reached and not shown unreachable |
| `phase_ctrl.v` 76 | a loss of lock while the lock cycles are counted, driven by the unit bench `phase_ctrl_relock` |

`host_dispatch.v`'s training register read cut by a pending frame (lines
712-713 at 9a5d4bf) is now reached.

## Full-length cases

| Case (`make rate`, Verilator) | Result |
|---|---|
| `full_8192`, score mode, after both trainings | 566 passed, 229.2 s, `FIFO_FULL` 0, counters sum |
| `full_top1_8192`, top-1 mode | 63 passed, 198.2 s, `FIFO_FULL` 0 |
| `full_top1_vocab`, 32,000 x 2,048 top-1 | 63 passed, 189.1 s, `FIFO_FULL` 0 |
| `full_top1_65535`, N = 65,535 at K = 32 | 59 passed, 16.3 s, `FIFO_FULL` 0 |

From the counters of channel 0 in `full_8192`, the read cycles are 98.1% of
the cycles that are neither start-up nor without work
(2,228,484 of 2,414,734 - 13,950 - 128,490), as at 9a5d4bf, and the
testbench's window shows 92.9%.
