# MXFP4 matrix-vector engine

An MXFP4 matrix-vector engine for an LFE5U-85F (speed grade 8, CABGA756). Four
SDR SDRAM channels stream weights into four product arrays with FP32
accumulators. A descriptor sequencer runs lists from SDRAM, and a 32-bit USB 3
FIFO bridge carries the host's frames. The clocks are 125 MHz (SDRAM), 90 MHz
(engine), 50 MHz (register bus) and 100 MHz (bridge). The flash holds a golden
image and an update, and an update that the host does not confirm falls back
to the golden one. A `MATVEC` can return its running top-1 per vector (row
index and value) instead of its scores.

This is release 2.1. The card now finds its own bridge input phase at
every link-up and its SDRAM read capture phase at power-up, so a board
outside the assumed clock-tree and round-trip figures needs no rebuild. It
also releases a batch only when every channel that read it has finished,
keeps the bridge and flash pins at clock edges through a reset, and places
each channel's engine units in its quadrant by hierarchy. The image is
closed again on the pins of release 1.0. The open points are listed under
known issues below.

The whole release run is that of 9a5d4bf. The commits after it send
`BUFFER_FREE` ahead of a later `NOTIFY` also when the dispatcher is
answering the host, give a host event its channel in the error log, take
the stream FIFO's full flag and free count off the SDRAM controller's
critical loop, shorten the training coordinator's scan paths, and run CI's
simulations in one pool. They were checked in CI, in the unit and top-level
cases named below and on seed 1 of both images (`runs/sdram-margin.md`),
not in a second whole release run.

The reference manual is in `doc/`: the design (`design.rst`), what the host
sees (`interface.rst`), the units and their internal interfaces
(`units.rst`), numerics, pin plan, SDRAM, channel, accumulator, sequencer,
host side, flash and boot, verification, test cases and the design review
table (`design_review.rst`). `runs/` keeps the record of every run that
decided something.

## Test command

`.ci/run` installs what it uses and runs

    make -j6 test

which lints the RTL with Verilator, runs the model's and the flow tools'
unit tests with pytest, checks the pin plan against the Trellis database,
runs the unit testbenches in Icarus and the checkers' negative tests, runs
every top-level case and variant and the boot cases in Verilator against the
model's expected frames, synthesizes the whole design with yosys, checks
every clock crossing of the netlist against the crossing table, packs it
with nextpnr-ecp5 on the real pins, and checks that the CI rows of the
planted faults in `tests/mutants.tsv` are caught. Every simulation runs in
one pool (`make sims`, `tools/run_sim.py all`), the longest first, with one
slot per core but one; the planted-fault copies take their slots from the
same pool.

Outside CI, `make model` runs the Murphi models (apt package rumur),
`make ooc` places and routes units out of context, and `make -j10 full`
makes the release runs: the full-length Verilator cases, the SDRAM, flash
and usb reset phase sweeps, place and route on four seeds with the timing, hold and routed
crossing checks, the interface budgets, line coverage, the gate-level smoke
test, the four-state run, the golden, update and flash images, and every
planted fault. `build/` may be a link to a cache folder, and every result is
rebuilt from committed files.

## Using top-1 from the host

A `MATVEC` descriptor with bit 6 of word 0 set returns one `TOP1` frame
(type `0x89`, nine words) instead of its `RESULT` frames: the result tag,
then for vectors 0 to 3 the row index (bits 15..0) and the FP32 value of the
greatest row. Values are ordered as `numpy.argmax` orders float32: -0 equals
+0, the accumulator's NaN is above every number, and a tie goes to the lower
row. Padding rows of the last tile never take part.

Read `VERSION` after `SESSION_ACK`. Bit 16 is set on images that have top-1
(release 2 and later); on an image without it, such as a golden image of
release 1.0, a top-1 descriptor halts with `RESERVED_SET` and empties both
activation buffers, so the host falls back to score mode there.

`TOP1` frames leave in descriptor order, interleaved freely with `RESULT`
frames of score jobs, and a `NOTIFY` follows every `TOP1` frame of the jobs
before it. Up to four top-1 jobs are in flight; a fifth waits at issue. A
halt, an abort or a lost link drops every top-1 job that has not finished in
all channels of its mask, so after an `ERROR` frame the host reruns each
top-1 job whose `TOP1` frame it has not received. The full rules are in the
interface chapter (`doc/interface.rst`, "Top-1 frames").

## Link-up and training

After power-up, after `usb_rst_n` was low, after a lost link and after a
transmit back-pressure timeout, the host has no `SESSION_ACK` for the link.
It then sends the training preamble (8,192 words, given in the interface
chapter, "Bridge training") followed by its `SESSION` frame, and if no
`SESSION_ACK` has come 10 ms after the frame it sends both again. The card
sweeps `clk_usb` against the preamble before it parses any frame and keeps
the centre of the widest passing run. Sessions opened while the link stays
up need no preamble.

`SESSION_ACK` now has three payload words. The third is the training word:
the bridge offset, its state, the capture offset and its state. `USB_TRAIN`,
`USB_PASS`, `SDRAM_TRAIN` and `SDRAM_PASS` (`0x1006` to `0x100F`) hold the
states and pass maps. The SDRAM capture is trained about 0.15 ms after
configuration, before the bridge is released. If it finds no window,
`LOAD` and `READBACK` are refused with `NOT_TRAINED` and no list starts.
The top 64 words of every channel (`0x1FFFFC0` and up) hold the training
pattern, so `LOAD` and `READBACK` end at `0x1FFFFBF`, a `MATVEC` reaching the
area halts with `BAD_RANGE` and the descriptor fetch stops below it.

A release 2.0 host that sends no preamble still connects: its first
`SESSION` starts a sweep that times out (about 0.9 ms), and its repeated
`SESSION` is answered at the built phase with bridge state `NO_WINDOW`.

A batch may now be read by jobs on any masks, and the last-use bit may sit
on any of them. The buffer is freed when every channel that any `MATVEC`
on it used has finished.

## Status

Figures name the run record or command and the commit they come from.
`runs/release-2.1.md` is the release run at 9a5d4bf.

| Item | Status | Figure | Source |
|---|---|---|---|
| Pin plan, 56 pins per channel, each channel on one side | met, unchanged since release 1.0 | 286 of 365 I/O, check passes, fails on 7 bad plans; `git diff f3322c3 9a5d4bf -- constraints/mxv_top.lpf` empty | `runs/release-2.1.md`, 9a5d4bf |
| Bridge phase trained at every link-up | met in simulation, except the dead ends after a sweep without a window (known issue 19) | nominal board, both ends of every assumed range, `clk_usb` insertion 2.4 ns (built phase fails to open a session, trained one passes), no window, no preamble, resets and lock losses in and after the sweep: 29 training cases and variants pass | `make sim`, 9a5d4bf release run coverage step |
| SDRAM capture phase trained at power-up | met in simulation | DQ round trip 1.0 ns longer (built phase reads wrong words, trained one passes), no window, final check failing, resets and PLL A lock loss at several sweep points; controller offset equal to the PLL model's phase in every case | `make sim`, `make unit`, 9a5d4bf |
| Allowed offset ranges and trained windows | met on the assumed figures | ranges -7 to +13 steps (`clk_usb`) and -6 to +13 (`clk_capture`) derived and matching the clock block; every window at least 3 steps at every assumed corner (narrowest: `clk_usb` 3 steps with every range whole); the two boards outside the figures fail at the built phase and train to -4 and -5 | `runs/io-budget.md`, `runs/release-2.1.md`, 9a5d4bf |
| Batch released only when every channel that read it has finished | met | six release cases bit-exact in score and top-1 mode (four failed on release 2.0); Murphi list 3 decided, 3,244,284 states | `runs/murphi-host-link.md`, `make sim` at 9a5d4bf |
| Host link Murphi model | met on a lightly loaded host, every list under the gathered release | list 0 in three runs (largest 6,868,284 states, 196 s), list 1 2,249,596 states, the three list 2 runs and list 3 decided, no error, liveness holds; the old release rule and the broken merges fail | `runs/murphi-host-link.md` |
| SDRAM pipeline Murphi model | met, unchanged | three configurations decided, largest 1,349,759 states in 109 s | `runs/murphi-sdram.md` |
| Top-level cases, bit-exact | met | every top-level case, variant and boot case passes in Verilator, and every negative run fails as intended (234 runs in CI) | `make sims` in `.ci/run` at accfd36; the release run at 9a5d4bf |
| 8,192-square matrix at 70% of peak, after training | met | `FIFO_FULL` 0, counters sum; read cycles 98.1% of the cycles that are neither start-up nor without work (the testbench window, now opened by the training reads, shows 92.9%) | `runs/release-2.1.md`, 9a5d4bf |
| Top-1 full-length cases at 70%, after training | met | 8,192-square, 32,000 x 2,048 and N = 65,535 in top-1 mode bit-exact, `FIFO_FULL` 0 | `runs/release-2.1.md`, 9a5d4bf |
| SDRAM, bridge and flash pins change only at clock edges through a reset | met in simulation | 16 reset phases each, no mixed command, no pin change between edges, the case after each reset passes | `runs/release-2.1.md` (`make phase-sweep`), 9a5d4bf |
| Flash update and golden fallback | met in simulation | the release 2.0 cases, and the boot paths of a flash error during the slot write, a host and a boot command in one cycle and a bus reset during the wait and the pulse in the unit bench | `make sim`, `make unit` at 9a5d4bf |
| Synthesis of the whole design | met | 41,168 LUT4 + 6,294 CCU2C (53,756 LUT equivalents), 49,409 FF, 150 DP16KD, 0 MULT18X18D | `runs/release-2.1.md`, 9a5d4bf |
| clk_sdram at 125 MHz, routed | met | 137.51, 136.76, 135.54, 140.90 MHz (seeds 1 to 4); update image 125.16 MHz | `runs/release-2.1.md`, 9a5d4bf |
| clk_engine at 90 MHz, routed | met | 110.22, 106.43, 97.76, 93.32 MHz; no reset route among the worst engine paths | `runs/release-2.1.md`, 9a5d4bf |
| clk_usb at 100 MHz, clk_bus at 50 MHz, routed | met | 104.62 to 116.55 MHz, 99.16 to 103.66 MHz | `runs/release-2.1.md`, 9a5d4bf |
| Hold, routed | met | no violation in nextpnr's post-route hold analysis on any seed | `runs/release-2.1.md`, 9a5d4bf |
| Every crossing listed and bounded | met by the checks as they stand, but the reset row's reason is false and a one-domain reset reaches the other side of a FIFO between its edges (known issue 26) | netlist: 4,702 paths into 2,415 endpoints, each matched to a table row, 0 faults; routed: 637 endpoints bounded (check and table corrected in 1aab9e5, run on the routed design of 9a5d4bf) | `runs/release-2.1.md`, 9a5d4bf |
| Engine units in their quadrants | met | every product array, accumulator, top-1 unit, unpacker and activation bank 99.2% or more inside its channel's quadrant on seed 1 | `runs/release-2.1.md`, 9a5d4bf |
| Golden, update and flash images | met | golden 1,624,789 bytes, update 1,616,621 bytes (both compressed, seed 1), 16 MiB flash image | `runs/release-2.1.md`, 9a5d4bf |
| Line coverage 90% | met | 99.1% (3,897 of 3,934 lines) over 155 runs, every uncovered line named | `runs/release-2.1.md`, 9a5d4bf |
| Gate-level smoke test | met | smoke case on the synthesized netlist in Verilator, both trainings included, 15 passed, 422.3 s after a compile of about two hours on the loaded machine | `runs/release-2.1.md`, 9a5d4bf |
| Four-state run, no unknown control output after reset | met | smoke in Icarus four-state: 17 passed, 1,273.5 s | `runs/release-2.1.md`, 9a5d4bf |
| Out-of-context units | met but one | every changed unit meets a third above its clock on three seeds except the channel's SDRAM side, now 189.50, 166.28 and 183.49 MHz against 167 (148.50 to 160.82 before) | `runs/ooc-units.md`, `runs/sdram-margin.md`, 373c162 |
| Planted faults over every unit | met, in two runs | 39 active rows caught in the release run at 9a5d4bf; rows 46 (by the new case `uart_log_burst`), 49 and the new row 52 caught later; row 43 shown equivalent; 5 of 5 CI rows caught | `runs/planted-faults.md`, `runs/release-2.1.md` |
| Seed 1 of both images after the release run | golden met, update missed | golden: clk_sdram 127.02, clk_engine 109.82, clk_usb 108.30, clk_bus 99.27 MHz, no hold violation, crossings and budget pass, 53,932 LUT equivalents; update: clk_sdram 124.13 MHz against 125 (a channel FIFO reset request routed across the die), every other clock and hold met | `runs/sdram-margin.md`, 9104866 |
| Continuous integration (`.ci/run`) | met | passes on a clean clone with an empty HOME in 12 min 40 s on an idle machine (41 min 10 s at 3ff8ccc; 20 min 25 s at accfd36 beside two place-and-route runs) | `runs/verification-runs.md`, 8f5fabb |

## Known issues

1. **Logic above the estimate.** 53,756 LUT equivalents (9a5d4bf; 53,932 at
   9104866) against the
   44,000 of the requirements' unit table (51,279 in release 2.0). The
   top-1 units add about 3,800 flip-flops and 2,900 LUT4 over the four
   channels, the result merge's entry table about 850 LUT4, and release
   2.1's trainers, phase controllers, gathered release counts and pin
   registers about 2,480 LUT equivalents.
2. **Requirement figures that disagree.** The unit table's RAM column sums
   to 156 DP16KD and its total line says 152; 156, three quarters of the
   device's 208, is kept, and the design uses 150. A channel would need 57
   pins with CS#; CS# is tied low on the board to keep 56.
3. **Interface figures still assumed.** The ECP5 figures of the budgets come
   from the speed-8 timing database and the routed seed (`tools/io_budget.py`).
   The SDRAM, bridge and flash parts, board flight, the PLL phase error and
   the clock-tree insertion of `clk_usb` and `clk_capture` are assumed and
   marked in `constraints/io_budget.tsv`. Training now sets both phases on the
   card, so those figures decide only the allowed offset ranges (-7 to +13 for
   `clk_usb`, -6 to +13 for `clk_capture`) and the windows reported at each
   corner. Only the committed seed is budgeted.
4. **The device's multi-boot fallback is assumed.** A bitstream that fails
   to load is taken to fall back to address 0 (ECP5 and ECP5-5G sysCONFIG
   Usage Guide, multi-boot section). The testbench stands in for the device
   by ending one simulation at the `prog_n` pulse and starting the next
   image with the flash contents carried over.
5. **Boot limits.** Every start of the update through the golden image uses
   an attempt slot and needs its own confirmation, so a host that takes
   longer than the 60 s `CONFIRM_TIMEOUT` to start three times leaves the
   golden image in charge until the record is rewritten. A bus reset during
   the golden image's `prog_n` pulse costs an attempt slot, as the flash and
   boot chapter specifies. The same-cycle races, a flash error while the slot
   or the confirmation is programmed and a bus reset during the wait or the
   pulse are tested in the boot control unit bench, whose lines are not
   merged into the coverage figure.
6. **Limits of the crossing checks.** The structural check
   (`make crossings-netlist`) matches every flop-to-flop path between
   clocks to a table row by name and rejects logic before a synchronizer
   without a written reason. It does not match pin inputs or PLL lock
   outputs, does not prove that a multi-bit synchronizer carries Gray code,
   relies on the names yosys writes (one flop is matched by its source
   file), and accepts the paths through logic into asynchronous resets
   because every flop on them is also held by its own domain's synchronized
   reset. The hold parse has never met a real violation on this device and
   is shown failing only on edited logs.
7. **Tests on the RTL only.** The reset checks, forced domain resets, phase
   sweeps, training hooks, phase controller checks and boot cases read
   internal names or lower parameters, so only the smoke case runs on the
   netlist. Resets longer than 20 us are not tested. Each channel
   synchronizes its own engine reset, and on the device the synchronizers can
   release one cycle apart. `+engine_reset_skew` holds one channel's release
   a cycle late (smoke and a mid-traffic engine reset, channels 0 and 3, all
   passing); a release a cycle early and a skew of the top level's own
   copies are not tested.
8. **Run times.** The gate-level smoke test spends about 40 minutes in
   Verilator's compile of the netlist, and the four-state run about 11
   minutes in Icarus, so both are release targets. Registers that are
   reloaded every cycle without a reset hold a random value for one cycle
   after power-up; no run with random initial values showed an effect.
9. **The UART log** reports records dropped after its last line only with
   the next record, and a reset of one clock domain alone can lose the
   record being handed over.
10. **The block-sum hold has one cycle of margin.** A change that shortens
    the block column format or the product array's latency breaks it; the
    simulation checks in `fp_accum` stop the run if it does.
11. **Placement by hierarchy rests on yosys's names.** The floorplan binds
    each channel's units by instance path, so cells that yosys names after
    another unit's nets follow that name; three packed pairs that mix
    channels are left unplaced by design, and up to 27 unpacker LUTs sit at
    the quadrant split. The share check of `make pnr` also applies to seeds
    other than the committed one.
12. **Pins at a reset edge.** The SDRAM, bridge and flash pins change only at
    clock edges through a reset. If PLL A stops its clock before the three
    edges that bring NOP and CKE low, the part gets the one pending command on
    the first edges of the returning clock, which are assumed clean. When
    `usb_clk` returns after a stop, a stale `usb_wr_n` or `usb_rd_n` can reach
    the bridge at its first edges. `clock_stop_strobes` stops the clock while
    the card reads and while it writes (each stop moved two words by a stale
    strobe) and the session opens again bit-exact; the bridge model drops its
    receive buffer at the stop, so a bridge that keeps the cut frame's words
    is not tested.
13. **SDRAM outages.** Refresh stops while the SDRAM domain is held in
    reset, so the weights are kept only for a reset of up to about 1 ms
    (tRAS maximum holds up to about 112 us), as the SDRAM chapter derives.
    After PLL A loses lock the controller waits for lock, resets the PLL,
    waits for lock again and steps back to the trained offset; neither the
    PLL lock time nor its minimum reset width comes from a cited figure (the
    data sheet was not read here), so whether the weights outlast a loss of
    lock is not known. A `MATVEC` on weights lost this way halts with
    `CRC_MISMATCH`, but a `READBACK` returns the words as read.
14. **Training margins not derived.** The minimum run of 3 steps leaves one
    step (0.167 ns for the capture, 0.208 ns for the bridge) to a failing
    offset on each side at the conditions of the training, and the capture
    trains only at power-up. No drift figure over temperature and supply
    bounds that. The preamble check accepts any capture that sees each word
    follow the one before, so a capture one whole bridge cycle late would
    pass; the allowed `clk_usb` range spans 4.2 ns, less than a cycle, on the
    assumed figures.
15. **Frames lost in a bridge or bus reset.** Every frame, `NOTIFY`,
    `REG_DATA` and `ERROR` included, is dropped while the usb domain is in
    reset, so a host needs its own time-out for them.
16. **Top-1 tests.** The accumulator never produces -0, so -0 against +0 is
    compared only in the model's tests. In `top1_abort` the `TOP1` frame is
    optional, `top1_bus_reset` shows that the list does not hang by its
    `DONE` status, and `top1_link_lost` accepts either halt address, because
    the usb domain reset and the lost-link abort of a stopped bridge clock
    meet in an order the interface leaves free.
17. **Clock margins.** In `make ooc` the channel's SDRAM side reached
    148.50, 160.82 and 156.99 MHz on seeds 1 to 3 against 167 MHz at
    abd303f. Two attempts took the stream FIFO's full flag and free count off
    the controller's loop; the second reached 189.50, 166.28 and 183.49 MHz
    (373c162), so seed 2 still misses by 0.72 MHz, limited by the
    controller's aux take (`aux_free`, host and training take, address
    select), which was not changed (`runs/sdram-margin.md`). The training
    coordinator's scan no longer limits the update image (125.16 MHz at
    9a5d4bf, 137.53 MHz at 751733c, seed 1); on the golden image of 751733c
    seed 1 fell to 128.37 MHz through the training status snapshot's wide
    compare, which is now registered at its source. At 9104866 the golden
    image meets every clock and hold on seed 1 (clk_sdram 127.02 MHz), and
    the update image misses clk_sdram on seed 1 at 124.13 MHz, by 0.87 MHz.
    Both are limited by the channel FIFO reset request routed across the
    die, which the routed crossing check bounds by its reset row; a copy
    registered in each channel's quadrant was not tried. Seeds 2 to 4 were
    not run at 9104866 (`runs/sdram-margin.md`).
18. **Murphi runs.** Under the gathered release, list 0 with every link
    fault ran 487 s (no error, liveness holds), past the five-minute limit,
    so it is checked in three runs (166,542, 6,868,284 and 2,441,548 states,
    the largest 196 s on 15 threads at a load of about 5); they leave out
    the host's restart inside a batch frame together with the transmit
    timeout while both buffers are in use. At a load of 24 to 38 the largest
    took 877 s and fails its make target. The list 2 runs decided again
    (`runs/murphi-host-link.md`). The SDRAM pipeline model still has the
    stream FIFO's same-edge free count; the controller benches' per-cycle
    credit check ties it to the late count of the RTL.
19. **Bridge sweeps that end without a window.** The only way from
    `NO_WINDOW` back into a sweep is a 64-word preamble chain read at the
    built phase. On a board whose built phase reads but whose window is
    narrower than 3 offsets, the rest of a swept preamble starts a second
    sweep, which takes the `SESSION` frame as a training word, so the host
    procedure never gets a `SESSION_ACK`. On a board whose built phase
    cannot read, a sweep that ends by time-outs (a transmit-timeout retrain
    followed by one stray request, or a PLL C lock drop late in a sweep)
    leaves no way back until `usb_rst_n` is pulsed. No committed case covers
    either, and the mend is open.
20. **Batch-release cases depend on the arbitration.** The cases that show
    the early release on release 2.0 need a read-back to slow channel 3, so a
    change of the SDRAM controller's arbitration could hide the fault on old
    RTL while the new RTL still passes. They are written by the runner into
    the build tree, because their SDRAM images exceed a committed case.
21. **CI time.** `.ci/run` took 41 min 10 s at 3ff8ccc on an idle machine,
    20 min 25 s at accfd36 (beside two nextpnr runs) and 12 min 40 s at
    8f5fabb on an idle machine, after the simulations were put in one pool,
    built at `-O2` and run below the priority of synthesis. Synthesis takes
    about 10 minutes of one thread on an idle machine (595 s at 8f5fabb) and
    up to 14 under load, and ends with the crossing check and packing about
    10 minutes into the run, so CI now follows the simulations and every
    added case lengthens it. The planted-fault copies stop at their first
    failing case, which is not always the same one between runs.
22. **Stream FIFO free count.** The stream FIFO now shows a write in its free
    count one edge late, and the controller holds back one entry of credit
    for it. The FIFO's own testbench runs only the same-edge count, so the
    late count is checked through the controller benches (a per-cycle
    comparison with the old credit rule) and the top-level cases. The `keep`
    on the free counts applies to every FIFO built from the same pointer
    module.
23. **Host events and frame order.** `host_dispatch` raises a host event
    without a handshake. An event that finds the sequencer's event FIFO full
    is logged without an `ERROR` frame, and a second event within a few
    cycles replaces the first, so frames of unknown type sent back to back
    are all counted in `ERR_COUNT` while fewer `BAD_FRAME` frames leave. A
    `SESSION` frame that arrives while a halt is being taken can be answered
    before the halt's `ERROR` frame, which then leaves under the new session
    number, because the dispatcher switches as soon as `abort` falls and the
    sequencer queues the frame later. `free_behind_readback` shows
    `BUFFER_FREE` ahead of a later `NOTIFY` with a `READ_DATA` under way at
    the release (one release meets the window); the same window with a
    `REG_DATA` or `BATCH_ACK` answer is not driven, and the case's reach
    check reads dispatcher signals by name. No committed case shows the lost
    frames or the reordered `SESSION_ACK`, and the mend is open.
24. **Lines that no case reaches.** `usb_fifo_if.v` lines 147 and 148 (a
    read strobe refused in `S_OE` for want of room) were not reached by any
    run, `clock_stop_strobes` included, and were not shown unreachable.
    `train_step_timeout` and `session_training_cut` now reach `usb_train.v`
    line 199 and `host_dispatch.v` lines 712 and 713; coverage was not
    measured again at the later commits.
25. **A reinitialise drops the held aux command.** `sdram_ctrl` clears
    `aux_active` on a reinitialise, so a `WRITE`, `READ_DESC` or `READ_HOST`
    that the controller has taken and not finished is dropped while the
    commands behind it are served. An `SDRAM_CTRL` write placed after a
    `LOAD` can leave one word of that load unwritten, and `seq_fetch` clears
    its owed and stale counts while channel 0 is not ready, so a list whose
    fetch is cut can skip a descriptor or halt with a fault code at a good
    one. No committed case shows it, and the mend is open.
26. **One domain's reset clears the other side of a FIFO.** The host FIFOs
    are reset on both sides by `arst_engine || arst_usb`, and the channel
    FIFOs by `arst_engine || arst_sdram`. A usb-only reset therefore clears
    the receive FIFO's `out_valid` at any point of the engine period, while
    the dispatcher registers that take its output see the usb reset only
    through a synchronizer several cycles later, so a mixed `WRITE` entry can
    reach a channel. The same holds for the transmit FIFO's usb side and the
    channel FIFOs' far sides. The crossing table's reason for the reset row
    ("every flop on the reset is also held by its own domain's synchronized
    reset") is false for these registers, and the structural crossing check
    does not follow paths from asynchronously cleared registers into
    registers of the same clock that the reset does not clear. The mend and
    that check are open.
