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

The image has been laid out again after five defects of release 2.1 were
mended: the bridge trainer now leaves a sweep that ended without a window
on the host's next preamble or repeat, a reinitialise keeps the aux command
that the SDRAM controller holds and the descriptor fetcher's counts, host
events wait until their `ERROR` frame is queued, a `SESSION_ACK` waits for
every frame that the sequencer owes the old session, and each side of an
async FIFO takes only its own domain's reset. The SDRAM controller's aux
take and the bridge's receive room flag were then rebuilt to keep their
timing margins, and the image was laid out once more. The release run is
that of a831885 (`runs/release-2.1.2.md`). The commits after it change
documents, run records and the testbench's PLL model only. That model now
counts its allowance for a step after a loss of lock in oscillator edges
(dcf115a, `runs/pll-model-oscillator-stop.md`).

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
up need no preamble. If a sweep ends without a window, the rest of the
preamble goes on to the parser and the `SESSION` frame is answered at the
built phase; a word other than the sync word after 41 us of silence, such
as the first word of the host's repeated preamble, starts a new sweep until
the card has read a sync word.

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
`runs/release-2.1.2.md` is the release run at a831885,
`runs/release-2.1.1.md` the one at f5158d3 and `runs/release-2.1.md` the one
at 9a5d4bf.

| Item | Status | Figure | Source |
|---|---|---|---|
| Pin plan, 56 pins per channel, each channel on one side | met, unchanged since release 1.0 | 286 of 365 I/O, check passes, fails on 7 bad plans; `git diff f3322c3 a831885 -- constraints/mxv_top.lpf` empty | `runs/release-2.1.2.md`, a831885 |
| Bridge phase trained at every link-up | met in simulation | nominal board, both ends of every assumed range, `clk_usb` insertion 2.4 ns (built phase fails to open a session, trained one passes), no window, no preamble, narrow windows at the built phase, a sweep ended by time-outs after a retrain and a stray request, a late preamble and a late lock drop on boards whose built phase cannot read, resets and lock losses in and after the sweep: every `train_*` case and sweep variant passes | `make test` at a831885 |
| SDRAM capture phase trained at power-up | met in simulation | DQ round trip 1.0 ns longer (built phase reads wrong words, trained one passes), no window, final check failing, resets and PLL A lock loss at several sweep points; controller offset equal to the PLL model's phase in every case | `make sim`, `make unit`, 9a5d4bf |
| Allowed offset ranges and trained windows | met on the assumed figures | ranges -7 to +13 steps (`clk_usb`) and -6 to +13 (`clk_capture`) derived and matching the clock block; every window at least 3 steps at every assumed corner (narrowest: `clk_usb` 3 steps with every range whole); the two boards outside the figures fail at the built phase and train to -4 and -5 | `runs/io-budget.md`, `runs/release-2.1.md`, 9a5d4bf |
| Batch released only when every channel that read it has finished | met | six release cases bit-exact in score and top-1 mode (four failed on release 2.0); Murphi list 3 decided, 3,244,284 states | `runs/murphi-host-link.md`, `make sim` at 9a5d4bf |
| Host link Murphi model | met on a lightly loaded host, every list under the gathered release | list 0 in three runs (largest 6,868,284 states, 196 s), list 1 2,249,596 states, the three list 2 runs and list 3 decided, no error, liveness holds; the old release rule and the broken merges fail | `runs/murphi-host-link.md` |
| SDRAM pipeline Murphi model | met | three configurations decided with the aux command kept across a reinitialise, largest 1,349,759 states; the old drop fails on `aux command lost` | `runs/murphi-sdram.md`, 3044a66 |
| Top-level cases, bit-exact | met | every top-level case, variant and boot case passes in Verilator, and every negative run fails as intended (256 runs); of the 12 cases added for the five mends, 11 and a variant failed on a519bf4 (`train_window_late`, the variant's base, passed there) | `make test` on a clean clone of a831885 (`runs/release-2.1.2.md`) |
| PLL model step rules | met in simulation | an unlocked step is accepted up to 8 `clk_osc` edges after a loss of lock; of the PLL model bench's three cases across an oscillator stop, two failed on the time-based model of 33029ae and all pass now; a restore cut by a second oscillator stop failed at the top level on 33029ae and passes now (probe not committed) | `runs/pll-model-oscillator-stop.md`, dcf115a |
| 8,192-square matrix at 70% of peak, after training | met | `FIFO_FULL` 0, counters sum; read cycles 98.1% of the cycles that are neither start-up nor without work (the testbench window, opened by the training reads, shows 92.9%) | `runs/release-2.1.2.md`, a831885 |
| Top-1 full-length cases at 70%, after training | met | 8,192-square, 32,000 x 2,048 and N = 65,535 in top-1 mode bit-exact, `FIFO_FULL` 0 | `runs/release-2.1.2.md`, a831885 |
| SDRAM, bridge and flash pins change only at clock edges through a reset | met in simulation | 16 reset phases each (48 runs), no mixed command, no pin change between edges, the case after each reset passes | `runs/release-2.1.2.md` (`make phase-sweep`), a831885 |
| Flash update and golden fallback | met in simulation | the release 2.0 cases, and the boot paths of a flash error during the slot write, a host and a boot command in one cycle and a bus reset during the wait and the pulse in the unit bench | `make sim`, `make unit` at 9a5d4bf |
| Synthesis of the whole design | met | 41,684 LUT4 + 6,354 CCU2C (54,392 LUT equivalents), 50,124 FF, 150 DP16KD, 0 MULT18X18D | `runs/release-2.1.2.md`, a831885 |
| clk_sdram at 125 MHz, routed | met | 147.71, 143.60, 143.80, 161.71 MHz (seeds 1 to 4); update image 155.28 MHz | `runs/release-2.1.2.md`, a831885 |
| clk_engine at 90 MHz, routed | met | 106.56, 106.41, 113.28, 107.76 MHz; update image 116.37 MHz | `runs/release-2.1.2.md`, a831885 |
| clk_usb at 100 MHz, clk_bus at 50 MHz, routed | met | clk_usb 117.56, 120.22, 117.59, 122.61 MHz (update 106.61); clk_bus 102.20, 97.58, 99.41, 99.33 MHz (update 98.33) | `runs/release-2.1.2.md`, a831885 |
| Hold, routed | met | no violation in nextpnr's post-route hold analysis on any seed or on the update image | `runs/release-2.1.2.md`, a831885 |
| Every crossing listed and bounded | met | netlist: 3,173 paths into 1,717 endpoints, each matched to a table row, 0 faults; 214 asynchronously cleared flops, none cleared by another domain's reset (555 faulting flops on a519bf4); routed: 754 endpoints bounded | `runs/release-2.1.2.md`, a831885 |
| Engine units in their quadrants | met | every product array, accumulator, top-1 unit, unpacker and activation bank 99.8% or more inside its channel's quadrant on seed 1 | `runs/release-2.1.2.md`, a831885 |
| Golden, update and flash images | met | golden 1,630,431 bytes, update 1,633,049 bytes (both compressed, seed 1), 16 MiB flash image | `runs/release-2.1.2.md`, a831885 |
| Line coverage 90% | met | 99.2% (3,989 of 4,023 lines) over every case, variant and boot stage (192 runs), every uncovered line named | `runs/release-2.1.2.md`, a831885 |
| Gate-level smoke test | met | smoke case on the synthesized netlist in Verilator, both trainings included, 15 passed, 122.6 s | `runs/release-2.1.2.md`, a831885 |
| Four-state run, no unknown control output after reset | met | smoke in Icarus four-state: 17 passed, 639.4 s | `runs/release-2.1.2.md`, a831885 |
| Out-of-context units | met on seeds 1 to 3 | the channel's SDRAM side 190.48, 206.91 and 191.72 MHz against 167 and its engine side 121.88, 138.26 and 130.79 against 120, the SDRAM controller 220.56 to 223.86 against 167 (61c4e41, the channel's sources of a831885); the bridge 152.07 to 161.32 against 133 (a831885); the sequencer 120.74 to 127.91 against 120 (f5158d3); seeds 4 to 6 of the channel in known issue 17 | `runs/ooc-units.md`, `runs/sdram-aux-take.md` |
| Planted faults over every unit | met but one | whole table at f5158d3: 39 of 42 active rows caught; rows 49 and 54 then shown equivalent and rows 55 and 56 drawn in their place, both caught; row 30's line gone with the controller change, row 57 drawn in its place and caught with the controller's rows 42 and 48 at e383059; row 53 survives (known issue 28); 5 of 5 CI rows caught | `runs/planted-faults.md`, f5158d3, e383059 |
| Continuous integration (`.ci/run`) | met | passes on a clean clone of a831885 with an empty HOME in 15 min 34 s, beside the end of the release run, on cade764 (documents only after a831885) in 10 min 22 s on an idle machine, and on 3a0ec1c (the PLL model change) in 7 min 45 s (256 runs as intended, 323 pytest, 5 of 5 CI planted faults) | `runs/release-2.1.2.md`, `runs/pll-model-oscillator-stop.md`, a831885, cade764, 3a0ec1c |

## Known issues

1. **Logic above the estimate.** 54,392 LUT equivalents (a831885; 54,670 at
   f5158d3) against the 44,000 of the requirements' unit table (51,279 in release 2.0). The
   top-1 units add about 3,800 flip-flops and 2,900 LUT4 over the four
   channels, the result merge's entry table about 850 LUT4, and release
   2.1's trainers, phase controllers, gathered release counts and pin
   registers about 2,480 LUT equivalents. The per-side FIFO resets add
   about 700 (`runs/fifo-side-resets.md`).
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
   and relies on the names yosys writes (one flop is matched by its source
   file). Its reset path rule traces asynchronous clears only, so a
   synchronous reset from another domain counts as no clear, and its source
   rows (`constraints/reset_paths.tsv`) also match names that yosys writes.
   The hold parse has never met a real violation on this device and is
   shown failing only on edited logs.
7. **Tests on the RTL only.** The reset checks, forced domain resets, phase
   sweeps, training hooks, phase controller checks and boot cases read
   internal names or lower parameters, so only the smoke case runs on the
   netlist. Resets longer than 20 us are not tested. Each channel
   synchronizes its own engine reset, and on the device the synchronizers can
   release one cycle apart. `+engine_reset_skew` holds one channel's release
   a cycle late (smoke and a mid-traffic engine reset, channels 0 and 3, all
   passing); a release a cycle early and a skew of the top level's own
   copies are not tested.
8. **Run times.** The gate-level smoke test spends most of its time in
   Verilator's compile of the netlist (about 20 minutes at f5158d3 on a
   quiet machine, two hours on a loaded one), and the four-state run about
   14 minutes in Icarus, so both are release targets. Registers that are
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
17. **Clock margins.** Synthesis maps the flattened design for its slowest
    path, in the engine, and then folds cones with slack into longer chains
    to save LUTs, so a change anywhere can put another cone or placement on
    a clock's limit. The controller's aux take, training compare, burst end
    compares and cycle category are built from kept nets, which bounds the
    fold only in part: ABC9 maps through a kept net where that saves LUTs,
    and the deepest SDRAM-side cones of the channel are still six LUT levels
    (`runs/sdram-aux-take.md`). Out of context the channel's SDRAM side now
    meets 167 MHz on all six seeds run (187.27 MHz at the least), but its
    engine side, whose logic did not change, reached 103.81 MHz on seed 4
    and 121.88 on seed 1 (136.76 at c79b4d6), limited by the engine reset
    flop placed beside the SDRAM side and routed 2.4 to 3.1 ns into the
    flush of the accumulator and the top-1 unit. A copy of the reset's last
    stage per engine unit lifted the engine side to 126.66 MHz at the least
    but put the SDRAM side at 185.87 and 182.92 MHz on seeds 1 and 3, below
    the figures of 66a445b, and was not committed. On the whole device every
    clock is met on every seed; clk_engine's seed 2 fell from 115.61 MHz at
    f5158d3 to 106.41 with the same engine logic. The bridge's strobe
    decisions now take the registered room flag, so the receive FIFO's free
    count and its route are off them, but their deepest cones are still
    eight LUTs, from the transmit replay pointers to `usb_oe_n`'s register,
    and seven to `usb_rd_n`'s and `usb_wr_n`'s (a831885,
    `runs/release-2.1.2.md`).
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
    The host link model was not run again after the host event handshake and
    the `SESSION` wait for owed frames (f5158d3); it already takes a halt and
    the queueing of its `ERROR` frame as one step.
19. **Batch-release cases depend on the arbitration.** The cases that show
    the early release on release 2.0 need a read-back to slow channel 3, so a
    change of the SDRAM controller's arbitration could hide the fault on old
    RTL while the new RTL still passes. They are written by the runner into
    the build tree, because their SDRAM images exceed a committed case.
20. **CI time.** `.ci/run` took 41 min 10 s at 3ff8ccc on an idle machine,
    20 min 25 s at accfd36 (beside two nextpnr runs), 12 min 40 s at
    8f5fabb on an idle machine, 10 min 51 s at 5a35074 beside a
    planted-fault run, 15 min 34 s at a831885 beside the end of a
    release run and 10 min 22 s at cade764 on an idle machine, after the simulations were put in one pool,
    built at `-O2` and run below the priority of synthesis. Synthesis takes
    about 10 minutes of one thread on an idle machine (595 s at 8f5fabb) and
    up to 14 under load, and ends with the crossing check and packing about
    10 minutes into the run, so CI now follows the simulations and every
    added case lengthens it. The planted-fault copies stop at their first
    failing case, which is not always the same one between runs.
21. **Stream FIFO free count.** The stream FIFO now shows a write in its free
    count one edge late, and the controller holds back one entry of credit
    for it. The FIFO's own testbench runs only the same-edge count, so the
    late count is checked through the controller benches (a per-cycle
    comparison with the old credit rule) and the top-level cases. The `keep`
    on the free counts applies to every FIFO built from the same pointer
    module.
22. **Lines that no case reaches.** `usb_fifo_if.v` lines 156 and 157 (a
    read strobe refused in `S_OE` for want of room) were not reached by any
    run, `clock_stop_strobes` included, and were not shown unreachable. The
    other uncovered lines at a831885 are `default` arms, a display function,
    the heartbeat, two boot paths of the unit bench, a phase controller
    path of its unit bench and the inlined CRC function
    (`runs/release-2.1.2.md`).
23. **A reset of one side of an async FIFO.** The FIFO side in the
    other domain learns of the reset at its second or third own edge, and the
    words that it takes in those edges are dropped with the rest, as the
    design chapter's Resets section states. Its ordering argument assumes
    that bits launched at one edge arrive within one period of each other,
    which the routed crossing check's one-period bound on synchronizer inputs
    gives on the committed seed only. A side whose clock has stopped holds
    the other side closed until the clock returns. No Murphi model covers
    the handshake, and the FIFO unit benches reset each side alone at 16
    phases, with runts and double resets, in zero-delay simulation.
24. **Host events and sessions wait for the host.** A host event now waits
    until the sequencer can log it and queue its `ERROR` frame, so with the
    event queue full and a host that does not read, the parser stops until
    the transmit timeout, and a real receive timeout comes that much later. A
    `SESSION_ACK` also waits until the host has taken every `NOTIFY` and
    `ERROR` frame that the sequencer owes the old session; if the host never
    reads, the transmit timeout drops it and the host repeats `SESSION` after
    10 ms. A fault that starts a new abort after the sequencer has stopped
    with an empty queue sends its frame under the new session number, as the
    sequencer chapter states.
25. **Bridge sweeps after one without a window.** Until the card has read a
    sync word, any pause of 41 us or more inside a preamble starts a new
    sweep, which at a narrow window can take the `SESSION` frame again. The
    host's repeat recovers unless such pauses recur. A preamble that begins
    less than 41 us after a sweep ended by time-outs, at a built phase that
    cannot read, is lost, and only the 10 ms repeat trains. A corrupted first
    word equal to the sync word turns the rule off until the next sweep.
26. **Limits of the cases added for the mends.** `session_meets_halt_window`
    sweeps the delays at which the `SESSION` frame met the halt with the
    timing of a519bf4, and nothing shows that the present RTL still meets the
    halt in progress there. The `host_events` unit testbench shows it (19
    hits over 240 cycles), with ideal channels. Nothing checks that
    `bad_frame_burst_stalled` fills the event queue on the present RTL. The
    reinitialise fetch cases also accept a `CHANNEL_RESET` halt, which the
    interface does not give for such a list. `reinit_after_load` failed on 2
    of 4 channels at a519bf4 with its seed, and
    `train_preamble_late_unreadable` depends on the step at which its
    preamble arrives, so a timing change could hide either fault. The SDRAM
    pipeline Murphi model has one-burst aux commands, so resuming a
    multi-burst command after a reinitialise is checked by the controller
    unit bench only.
27. **An unexplained bridge answer.** While the bridge cases were written, a
    board with `clk_usb` inserted 4.65 ns late (bridge tCO 0.5 to 4.0 ns,
    window at offsets 10 and up) read the first `REG_READ` after its
    `SESSION_ACK` and never answered it (RTL of a519bf4). The board is far
    outside the assumed figures and may break the card's output timing to
    the bridge. The cause was not found, and the case's board was moved to
    one inside the figures.
28. **A planted fault that survives.** Row 53 of `tests/mutants.tsv`
    (`dst_toggle_last` reset to 1 in `pulse_sync`) passes every case. The
    destination pulse is then high during the destination reset and in the
    first cycle after it, so an SDRAM reinitialise request or a counter
    snapshot can fire once at a reset release, and no case looks for either
    (`runs/planted-faults.md`).
29. **Oscillator stops inside a phase restore.** No committed case stops
    `clk_osc` while a phase controller restores its offset. A probe kept
    outside the repository (`train_sdram_outside` with a second 4.84 us stop
    inside the restore, board trained to offset -4) passes on dcf115a, and
    the PLL model bench tests the model's rule on its own. A board trained to a
    positive offset and a stop inside a `clk_usb` restore were not run
    (`runs/pll-model-oscillator-stop.md`).
