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

The reference manual is in `doc/`: the design (`design.rst`), what the host
sees (`interface.rst`), the units and their internal interfaces
(`units.rst`), numerics, pin plan, SDRAM, channel, accumulator, sequencer,
host side, flash and boot, verification, test cases and the design review
table (`design_review.rst`). `runs/` keeps the record of every run that
decided something.

## Test command

`.ci/run` installs what it uses and runs

    make -j4 test

which lints the RTL with Verilator, runs the model's and the flow tools'
unit tests with pytest, checks the pin plan against the Trellis database,
runs the unit testbenches in Icarus and the checkers' negative tests, runs
every top-level case and variant and the boot cases in Verilator against the
model's expected frames, synthesizes the whole design with yosys, checks
every clock crossing of the netlist against the crossing table, packs it
with nextpnr-ecp5 on the real pins, and checks that the CI rows of the
planted faults in `tests/mutants.tsv` are caught. The simulations of all
steps share the `SIM_JOBS` slots, so the steps run side by side.

Outside CI, `make model` runs the Murphi models (apt package rumur),
`make ooc` places and routes units out of context, and `make -j10 full`
makes the release runs: the full-length Verilator cases, the SDRAM reset
phase sweep, place and route on four seeds with the timing, hold and routed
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
`runs/release-2.0.md` is the release run at c4a9c54.

| Item | Status | Figure | Source |
|---|---|---|---|
| Pin plan, 56 pins per channel, each channel on one side | met, unchanged since release 1.0 | 286 of 365 I/O, check passes, fails on 7 bad plans; `git diff f3322c3 c4a9c54 -- constraints/mxv_top.lpf` empty | `runs/release-2.0.md`, c4a9c54 |
| Bit-exact model with top-1 | met | adder against numpy float32 on 210,000 pairs, top-1 against `numpy.argmax` on 400 arrays and over random tile and channel orders | `make pytest`, CI at 247f0e6 |
| Host link Murphi model | met | lists 0 and 1 as in release 1.0; list 2 (top-1 join) decided in three configurations, largest 8,444,092 states in 195 s; four broken variants fail | `runs/murphi-host-link.md`, model as landed in ed8acc0 |
| SDRAM pipeline Murphi model | met, SDRAM side unchanged | three configurations decided, largest 1,349,759 states in 109 s | `runs/murphi-sdram.md` |
| Top-level cases, bit-exact | met | every top-level case, variant and boot case passes in Verilator, among them 11 top-1 cases, 5 top-1 reset variants, the top-1 boot case, the two wait-booking cases and the planted-fault cases | `make sim` in CI at 247f0e6; every case of c4a9c54 also in the release run's coverage step |
| Top-1 and score MATVECs in one list | met | `top1_mixed`, `top1_entries`, `top1_stream`, `top1_fence_mask` | `make sim` in CI at 247f0e6 |
| 8,192-square matrix at 70% of peak | met | 98.3% of the cycles carry read data, `FIFO_FULL` 0, counters sum | `runs/release-2.0.md`, c4a9c54 |
| Vocabulary projection 32,000 x 2,048 in top-1 mode at 70% | met | 98.3%, `FIFO_FULL` 0, index and value match the model | `runs/release-2.0.md`, c4a9c54 |
| 8,192-square and N = 65,535 in top-1 mode | met | 98.3%, `FIFO_FULL` 0 on every channel | `runs/release-2.0.md`, c4a9c54 |
| Each reset alone, first-cycle access, weights kept | met | bus, SDRAM, engine, bridge and oscillator resets in mid-traffic, and each during a top-1 job | `make sim` in CI at 247f0e6 |
| SDRAM pins change only at clock edges through a reset | met | 16 reset phases, no mixed command, the `MATVEC` after each matches | `runs/reset-pins.md`, `runs/release-2.0.md` |
| Flash update and golden fallback | met in simulation | install, host confirm, time-out reload, attempt limit, bad magic, failed write, flash time-out, protected sectors, `NOT_VERIFIED`, `RECORD_FULL`; races in the boot control unit bench | `make sim` and `make unit` in CI at 247f0e6 |
| Synthesis of the whole design | met | 39,097 LUT4 + 6,091 CCU2C (51,279 LUT equivalents), 48,141 FF, 150 DP16KD, 0 MULT18X18D | `runs/release-2.0.md`, c4a9c54 |
| clk_sdram at 125 MHz, routed | met | 139.47, 152.88, 141.76, 149.77 MHz (seeds 1 to 4) | `runs/release-2.0.md`, c4a9c54 |
| clk_engine at 90 MHz, routed | met | 107.11, 110.71, 97.66, 114.22 MHz | `runs/release-2.0.md`, c4a9c54 |
| clk_usb at 100 MHz, clk_bus at 50 MHz, routed | met | 124.01 to 139.92 MHz, 96.29 to 100.32 MHz | `runs/release-2.0.md`, c4a9c54 |
| Hold, routed | met | no violation in nextpnr's post-route hold analysis on any seed | `runs/release-2.0.md`, c4a9c54 |
| Every crossing listed and bounded | met | netlist: 3,459 paths into 1,748 endpoints, each matched to a table row, 0 faults; routed: 907 endpoints bounded, worst path of every clock pair inside one period of the faster clock | `runs/release-2.0.md`, `runs/crossings-structure.md`, c4a9c54 |
| Interface budgets from the timing database | met | every margin positive, smallest 0.242 ns (bridge input setup) | `runs/io-budget.md`, `runs/release-2.0.md`, c4a9c54 |
| Arrays beside their channels | met | each product array 100% inside its channel's quadrant on seed 1 | `runs/release-2.0.md`, c4a9c54 |
| Golden, update and flash images | met | golden 1,589,790 bytes, update 1,585,048 bytes (both compressed, seed 1), 16 MiB flash image | `runs/release-2.0.md`, c4a9c54 |
| Line coverage 90% | met | 98.7% (3,290 of 3,334 lines), top-1 unit 100%, every uncovered line named | `runs/coverage-2.0.md`, c4a9c54 |
| Gate-level smoke test | met | smoke case on the synthesized netlist in Verilator, 14 passed | `runs/release-2.0.md`, c4a9c54 |
| Four-state run, no unknown control output after reset | met | smoke in Icarus four-state: 16 passed, 861 s | `runs/release-2.0.md`, c4a9c54 |
| Out-of-context top-1 unit at 120 MHz | met | 150.24, 155.52, 149.16 MHz (seeds 1 to 3); with the accumulator 142.55 to 153.16 MHz | `runs/ooc-units.md`, RTL as landed in 0005145 (the accumulator's wait-booking output changed after, not rerun) |
| Continuous integration (`.ci/run`) | met | passes on a clean clone with an empty HOME in 17 min 42 s, apt and pip steps included | `runs/verification-runs.md`, 247f0e6 |
| Planted faults over every unit | met | 34 of 34 active rows caught: a draw of two rows for each of 15 units (seed 2026, equivalent rows replaced by seeds 2027 to 2029), 7 equivalent, 1 dropped; 6 rows run in CI | `runs/planted-faults.md`, 86191e1 and the cases added after it |

## Known issues

1. **Logic above the estimate.** 51,279 LUT equivalents (c4a9c54) against the 44,000
   of the requirements' unit table (46,002 in release 1.0). The top-1 units
   add about 3,800 flip-flops and 2,900 LUT4 over the four channels, and the
   result merge's entry table about 850 LUT4.
2. **Requirement figures that disagree.** The unit table's RAM column sums
   to 156 DP16KD and its total line says 152; 156, three quarters of the
   device's 208, is kept, and the design uses 150. A channel would need 57
   pins with CS#; CS# is tied low on the board to keep 56.
3. **Interface figures still assumed.** The ECP5 figures of the three
   budgets now come from the speed-8 timing database and the routed seed
   (`tools/io_budget.py`, `runs/io-budget.md`). Assumed and marked in
   `constraints/io_budget.tsv` are the SDRAM, bridge and flash parts, board
   flight, the PLL phase error, the `clk_usb` and `clk_capture` clock-tree
   insertion (nextpnr gives global nets zero delay and the database has no
   clock-network class) and the USRMCLK path. The bridge input window is
   only 0.627 ns wide on these figures; with `clk_usb` advanced 2.29 ns it
   leaves 0.242 ns setup and 0.385 ns hold, so the bridge margins rest on
   the assumed 0.5 to 2.0 ns tree insertion. Only the committed seed is
   budgeted.
4. **The device's multi-boot fallback is assumed.** A bitstream that fails
   to load is taken to fall back to address 0 (ECP5 and ECP5-5G sysCONFIG
   Usage Guide, multi-boot section). The testbench stands in for the device
   by ending one simulation at the `prog_n` pulse and starting the next
   image with the flash contents carried over.
5. **Boot limits.** Every start of the update through the golden image uses
   an attempt slot and needs its own confirmation, so a host that takes
   longer than the 60 s `CONFIRM_TIMEOUT` to start three times leaves the
   golden image in charge until the record is rewritten. A bus reset during
   the wait restarts its count. The same-cycle races are specified and
   tested in the boot control unit bench only, because a register write
   reaches the bus clock through a crossing. Not tested: a host command and
   a boot control command in the same cycle, a bus reset during the wait or
   the pulse, and a flash error while the slot is programmed.
6. **Limits of the crossing checks.** The structural check
   (`make crossings-netlist`) matches every flop-to-flop path between
   clocks to a table row by name and rejects logic before a synchronizer
   without a written reason. It does not match pin inputs or PLL lock
   outputs, does not prove that a multi-bit synchronizer carries Gray code,
   relies on the names yosys writes (one flop is matched by its source
   file), and accepts the 871 paths through logic into asynchronous resets
   because every flop on them is also held by its own domain's synchronized
   reset. The hold parse has never met a real violation on this device and
   is shown failing only on edited logs.
7. **Tests on the RTL only.** The reset checks, forced domain resets, phase
   sweep and boot cases read internal names or lower parameters, so only
   the smoke case runs on the netlist. Resets longer than 20 us are not
   tested.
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
11. **The floorplan names block RAM cells as yosys writes them**, so a
    change of a unit's RAM count or naming stops nextpnr until the plan in
    `flow/floorplan.py` is updated. The upper channels' accumulators keep
    only part of their cells in their quadrant.
12. **Pins at a reset edge.** The SDRAM pins now change only at clock edges
    (`runs/reset-pins.md`). If PLL A stops its clock before the three edges
    that bring NOP and CKE low, the part gets the one pending command on the
    first edges of the returning clock, which are assumed clean. Listed from
    reading, not fixed, because a zero-delay simulation cannot show them:
    the bridge strobes and output enable (`usb_fifo_if.v`) can split at the
    first edge after an assertion of the usb reset, which could take one
    undriven word or lose one, and `flash_spi.v` can raise the flash clock
    with MOSI already cleared. If `clk_usb` runs while `usb_clk` is stopped,
    a stale `usb_wr_n` low could reach the bridge at restart.
13. **SDRAM outages.** Refresh stops while the SDRAM domain is held in
    reset, so the weights are kept only for a reset of up to about 1 ms
    (tRAS maximum holds up to about 112 us), as the SDRAM chapter derives.
14. **Last use across masks.** A batch is released when the channels of the
    last-use job's mask finish, so a list that reads one batch from jobs of
    different masks must put the last-use bit on a job whose mask covers
    them all, or a `FENCE` before it (interface chapter, activation
    buffers). The RTL does not check this, and no committed test shows the
    failure; a by-hand variant of the host link model does.
15. **Frames lost in a bridge or bus reset.** Every frame, `NOTIFY`,
    `REG_DATA` and `ERROR` included, is dropped while the usb domain is in
    reset, so a host needs its own time-out for them.
16. **Top-1 tests.** The accumulator never produces -0, so -0 against +0 is
    compared only in the model's tests. N = 65,535 runs only in `make full`
    (`full_top1_65535`), because its pack exceeds a committed case. In
    `top1_abort` the `TOP1` frame is optional, and `top1_bus_reset` shows
    that the list does not hang by its `DONE` status.
17. **Out-of-context margins.** In `make ooc` the channel's SDRAM side
    reached 165.7, 167.5 and 165.8 MHz on seeds 1 to 3 against 167 MHz
    after the top-1 change, and `desc_seq` alone met 120 MHz on its fourth
    seed by 0.3 MHz (wrappers not committed). The whole image meets 125 and
    90 MHz on every seed.
18. **Murphi run times.** The host link model's list 0 liveness proof needs
    the 15-thread run (229 s); on 3 threads it does not finish in five
    minutes.
19. **Planted-fault runs.** The whole draw ran at 86191e1 outside the
    release run, which checked only the rows committed at c4a9c54. Three
    survivors got new cases (`counters_idle`, `boot_not_ready`,
    `top1_fence_mask`); row 32 was shown caught by running its case on the
    mutant. `boot_not_ready` needs the testbench to hold channel 1 not
    ready, because the host cannot reach the boot registers in the short
    windows where a channel is not ready.
20. **Cut handover not reached by a committed case.** The result merge's
    discard of a handover cut by an abort (review row 38) is shown by the
    Murphi model and by an abort sweep over every phase of a handover that
    passed but was not committed; no committed case lands an abort inside a
    handover (`runs/coverage-2.0.md`).
