# MXFP4 matrix-vector engine

An MXFP4 matrix-vector engine for an LFE5U-85F (speed grade 8, CABGA756). Four
SDR SDRAM channels stream weights into four product arrays with FP32
accumulators. A descriptor sequencer runs lists from SDRAM, and a 32-bit USB 3
FIFO bridge carries the host's frames. The clocks are 125 MHz (SDRAM), 90 MHz
(engine), 50 MHz (register bus) and 100 MHz (bridge). The flash holds a golden
image and an update, and an update that the host does not confirm falls back
to the golden one.

This is release 1.0. Every clock meets timing on all four routed seeds, and
both bitstreams and the flash image are built. The open points are listed
under known issues below.

The reference manual is in `doc/`: the design (`design.rst`), what the host
sees (`interface.rst`), the units and their internal interfaces
(`units.rst`), numerics, pin plan, SDRAM, channel, accumulator, sequencer,
host side, flash and boot, verification, test cases and the design review
table (`design_review.rst`). `runs/` keeps the record of every run that
decided something.

## Test command

`.ci/run` installs what it uses and runs

    make test

which lints the RTL with Verilator, runs the model's and the flow tools'
unit tests with pytest, checks the pin plan against the Trellis database,
runs the unit testbenches in Icarus and the checkers' negative tests, runs
every top-level case and reset variant and the boot cases in Verilator
against the model's expected frames, synthesizes the whole design with
yosys, packs it with nextpnr-ecp5 on the real pins, and checks that every
planted fault in `tests/mutants.tsv` is caught.

Outside CI, `make model` runs the Murphi models (apt package rumur),
`make ooc` places and routes the SDRAM controller and a channel out of
context, and `make -j10 full` makes the release runs: the full-length
Verilator case, place and route on four seeds with the timing, hold and
crossing checks, line coverage, the gate-level smoke test, the four-state
run, and the golden, update and flash images. `build/` may be a link to a
cache folder, and every result is rebuilt from committed files.

## Status

Figures name the run record or command and the commit they come from.

| Item | Status | Figure | Source |
|---|---|---|---|
| Pin plan, 56 pins per channel, each channel on one side | met | 286 of 365 I/O, check passes, fails on 7 bad plans | `make pins`, 440b75d |
| Bit-exact model | met | adder against numpy float32 on 210,000 pairs, CRC against its check value | `make pytest`, CI |
| Host link Murphi model | met | 15,333,948 states, 229 s, no error (list 0); 2,288,044 states, 28 s (list 1) | `runs/murphi-host-link.md`, 9f4806f |
| SDRAM pipeline Murphi model | met | three configurations decided, safety and liveness, largest 1,349,759 states in 109 s, each under five minutes | `runs/murphi-sdram.md`, released controller |
| Top-level cases, bit-exact | met | 35 cases, 12 reset and clock variants and 10 boot cases (19 stages) pass in Verilator | `runs/release-1.0.md`, f3322c3 |
| 8,192-square matrix at 70% of peak | met | 18.24 ms per channel against 25.5 ms, 97.7% of peak over the stream, counters sum to the cycle count | `runs/release-1.0.md`, f3322c3 |
| Engine never makes a channel wait | met in that run | FIFO_FULL 0 cycles on every channel | `runs/release-1.0.md`, f3322c3 |
| Each reset alone, first-cycle access, weights kept | met | bus, SDRAM, engine, bridge and oscillator resets in mid-traffic, MATVEC on kept weights after four disturbances | `runs/release-1.0.md`, f3322c3 |
| Flash update and golden fallback | met in simulation | install, host confirm, time-out reload, attempt limit, bad magic, failed write, flash time-out, protected sectors | `runs/release-1.0.md`, f3322c3 |
| Synthesis of the whole design | met | 34,790 LUT4 + 5,606 CCU2C (46,002 LUT equivalents), 43,541 FF, 150 DP16KD, 0 MULT18X18D | `runs/pnr-fifth.md`, f3322c3 |
| clk_sdram at 125 MHz, routed | met | 137.87, 146.16, 146.78, 139.53 MHz (seeds 1 to 4) | `runs/pnr-fifth.md`, f3322c3 |
| clk_engine at 90 MHz, routed | met | 112.80 to 121.80 MHz on four seeds | `runs/pnr-fifth.md`, f3322c3 |
| clk_usb at 100 MHz, clk_bus at 50 MHz, routed | met | 121.98 to 123.95 MHz, 101.38 to 105.33 MHz on four seeds | `runs/pnr-fifth.md`, f3322c3 |
| Hold, routed | met | no violation in nextpnr's post-route hold analysis on any seed | `runs/pnr-fifth.md`, f3322c3 |
| Every crossing listed and bounded in the routed delays | met | 907 endpoints matched and bounded, worst path of every clock pair inside one period of the faster clock | `runs/pnr-fifth.md`, f3322c3 and e9f5dad |
| Arrays beside their channels | met | each product array 100% inside its channel's quadrant on seed 1 | `runs/pnr-fifth.md`, f3322c3 |
| Golden, update and flash images | met | golden 1,497,837 bytes, update 1,501,530 bytes (both compressed, seed 1), 16 MiB flash image | `runs/release-1.0.md`, f3322c3 |
| Line coverage 90% | met | 97.2% (2,985 of 3,070 lines), every uncovered line named | `runs/coverage-1.0.md`, f3322c3 |
| Gate-level smoke test | met | smoke case on the synthesized netlist in Verilator, 14 passed | `runs/release-1.0.md`, f3322c3 |
| Four-state run, no unknown control output after reset | met | smoke in Icarus four-state: 16 passed, 0 failed, 586 s | `runs/release-1.0.md`, f3322c3 |
| Continuous integration (`.ci/run`) | met | passes on a clean clone with an empty HOME in 20 min 48 s, apt and pip steps included | 80798f4 |
| Planted faults | met | 4 active rows caught; 1 dropped (did not build), 1 equivalent | `make mutants`, CI |
| Out-of-context SDRAM controller and channel at 167 MHz | met | controller 219.8 to 237.6 MHz, channel SDRAM side 167.6 to 187.2 MHz on four seeds | `runs/ooc-units.md` |

## Known issues

1. **Logic above the estimate.** 46,002 LUT equivalents against the
   44,000 of the requirements' unit table, after the accumulator's copy of
   the block sums was removed (48,449 before).
2. **Requirement figures that disagree.** The unit table's RAM column sums
   to 156 DP16KD and its total line says 152; 156, three quarters of the
   device's 208, is kept, and the design uses 150. A channel would need 57
   pins with CS#; CS# is tied low on the board to keep 56.
3. **Interface timing figures are assumed.** SDRAM part figures, ECP5 I/O
   figures, the bridge's timing and the flash part are marked as assumed in
   the SDRAM, host and flash chapters. The read capture margins are 0.53 ns
   setup and 0.57 ns hold on those figures.
4. **The device's multi-boot fallback is assumed.** A bitstream that fails
   to load is taken to fall back to address 0 (ECP5 and ECP5-5G sysCONFIG
   Usage Guide, multi-boot section). The testbench stands in for the device
   by ending one simulation at the `prog_n` pulse and starting the next
   image with the flash contents carried over.
5. **Boot limits.** Every start of the update through the golden image uses
   an attempt slot and needs its own confirmation, so a host that takes
   longer than the 60 s `CONFIRM_TIMEOUT` to start three times leaves the
   golden image in charge until the record is rewritten. A bus reset during
   the wait restarts its count. The same-cycle races (confirm against
   time-out, a host command held during the pulse) and a record read error
   in the update were checked only in unit-level runs that are not
   committed.
6. **Crossings through logic** are bounded as the worst path of their clock
   pair, not matched to a table row by name, because the check reads
   nextpnr's per-net timings. The hold parse has never met a real
   violation on this device and is shown failing only on edited logs.
7. **Uncovered lines worth a test** (`runs/coverage-1.0.md`): a frame
   header split after its type word, `BAD_FRAME` from a load, read-back or
   batch payload, the second read-back buffer entry under back pressure, an
   abort arriving while another closes, `BAD_RANGE` from the size check,
   `BAD_ACT_REF` raised by `ACTWAIT`, `CHANNEL_RESET` from a reinitialise
   during a list, and the golden decisions `NOT_VERIFIED` and
   `RECORD_FULL`.
8. **Tests on the RTL only.** The reset checks, forced domain resets and
   boot cases read internal names or lower parameters, so only the smoke
   case runs on the netlist. Resets longer than 20 us are not tested.
9. **Run times.** The gate-level smoke test spends about 40 minutes in
   Verilator's compile of the netlist, and the four-state run about 10
   minutes in Icarus, so both are release targets. Registers that are
   reloaded every cycle without a reset hold a random value for one cycle
   after power-up; no run with random initial values showed an effect.
10. **The UART log** reports records dropped after its last line only with
    the next record, and a reset of one clock domain alone can lose the
    record being handed over.
11. **The block-sum hold has one cycle of margin.** A change that shortens
    the block column format or the product array's latency breaks it; the
    simulation checks in `fp_accum` stop the run if it does.
12. **The floorplan names block RAM cells as yosys writes them**, so a
    change of a unit's RAM count or naming stops nextpnr until the plan in
    `flow/floorplan.py` is updated. The upper channels' accumulators keep
    only about 60% of their cells in their quadrant.
13. **Planted-fault draw.** Flash and boot control now have tests but are
    not yet in the draw of `tools/mutate.py`. An early local check reported
    row 3 caught while the clean-clone check found it survives; it is an
    equivalent fault (a reset value that is never read).
14. **Asynchronous clear of the SDRAM command pins.** `sdram_phy` clears CKE
    and presets RAS#, CAS# and WE# with the asynchronous assertion of the
    SDRAM domain's reset, so a reset near a clock edge could change those
    pins inside the part's setup and hold window (RAS# rising while CAS#
    and WE# are low would read as a WRITE). Found by reading the RTL, not
    shown in a run. A synchronous clear would avoid it.
15. **SDRAM outages.** Refresh stops while the SDRAM domain is held in
    reset, so the weights are kept only for a reset of up to about 1 ms
    (tRAS maximum holds up to about 112 us), as the SDRAM chapter derives.
    Resets longer than 20 us are not tested.
16. **Two FIFOs repeat their pointer logic.** `async_fifo.v` and
    `async_fifo_bram.v` carry the same Gray decode, free count and reset
    handling, and the timing rework changed both in the same way. A shared
    write-pointer module would serve both; it was not made after the release
    run because it would change the routed netlist.
17. **The running top-1 result** that follows this release is not started.
