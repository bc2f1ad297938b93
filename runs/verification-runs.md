# Simulation runs outside the per-case logs

Each run used the committed RTL of the commit named, through
`tools/run_sim.py`. The logs stayed in the build tree.

| Run | Commit | Command | Result |
|---|---|---|---|
| Random initial values, before the fix | 0f88e24 | `top smoke --sim verilator` with `+verilator+rand+reset+2`, 12 seeds | 5 seeds failed; seed 7 gave 4 passed, 13 failed, no frame from the card |
| Four-state smoke, before the fix | d161279 tree | `top smoke --sim icarus --fourstate` | 1 passed, 16 failed, no frame; SDRAM command pins unknown at 72 ns |
| Random initial values, after the fix | a3a7636 | smoke on 13 seeds, every case and variant on seeds 1, 99 and 12345 | all passed (93 of 93 runs) |
| Four-state smoke, after the fix | a3a7636 | `make fourstate` | 15 passed, 0 failed, 10 frames, 706 s |
| Line coverage | a3a7636 | `make coverage` | 88.8% (2,615 of 2,945 lines), below the 90% bar; boot control 33.6%, flash 52.8%, register bus 53.8% |
| Gate-level smoke | 5256314 netlist | `make gate` with the fourth run's synthesis | 14 passed, 0 failed |
| CI on a clean clone, empty HOME | 947fb80 | `bash .ci/run` | passed; 27 cases and 6 variants, 14 negative tests, synthesis, packing, 4 planted faults caught |

Two causes were found by the random-initial-value runs. `usb_rst_n` could
start high before the bus clock ran, so the bridge model started its script
and lost the first words of the session frame when the reset came. Every
reset synchronizer was unknown until its first clock edge, although its
asynchronous reset was already asserted at power-up. Both now start at the
values the device gives them.

Planted faults: an early local check reported row 3 caught, and the
clean-clone check found that it survives; it is an equivalent fault (a reset
value that is never read), and why the early check failed was not found. Row
6 survived the first subset of six cases and every committed case, because
each case that cut a frame opened a new session afterwards; the case
`batch_cut_same_session` was added and catches it.

## Clean-clone CI before release 1.0

`make test` and `.ci/run` on fresh clones, in the order they were run:

| Commit | Command | Result | Cause and fix |
|---|---|---|---|
| aab8348 | `make test` | failed at `unit` | the bridge model's unit test still hunted for a SESSION_ACK after a 500 ns clock stop; the testbench host now treats only a stop longer than the link timeout as a lost link (850761f) |
| 850761f | `make -k test` | failed `unit sdram_ctrl_cases` (warm reset) and `top reset_traffic_oscillator` | the SDRAM warm-start fault of review row 22, fixed in f3322c3 |
| c4cb9d7 | `.ci/run`, empty HOME | failed at `negative` | two negative tests in threads of one process wrote the filtered primitive library through one temporary name; the name now carries the thread (80798f4) |
| 80798f4 | `.ci/run`, empty HOME | passed in 20 min 48 s, apt and pip included | |

## Clean-clone CI for release 2.0

`.ci/run` with an empty `HOME` on fresh clones:

| Commit | Command | Result | Cause and fix |
|---|---|---|---|
| 67e236c | `.ci/run` (`make test`) | passed in 37 min 34 s | the new top-1, error-path, phase and planted-fault cases run one step after another, and the six planted faults one copy at a time (17 min); CI now runs the steps side by side (`make -j4 test`) and the planted faults four copies at a time (247f0e6) |
| 247f0e6 | `.ci/run` (`make -j4 test`), empty HOME | passed in 17 min 42 s, apt and pip included | |

## Clean-clone CI for release 2.1

`.ci/run` with an empty `HOME` on a fresh clone:

| Commit | Command | Result | Cause and fix |
|---|---|---|---|
| abd303f | `make -j6 test` in the working tree | failed `top train_sdram_outside_built` (7 passed, 8 failed) | the dispatcher now refuses `LOAD` and `READBACK` until the first training, so the capture bypass of the testbench also holds the dispatcher's trained input (9a5d4bf); every other step passed |
| 9a5d4bf | `.ci/run` (`make -j4 test`), empty HOME | passed in 59 min, apt and pip included, at the lowest priority while the release run's place and route held the machine (pytest alone took 39 min there, about 2 min on an idle machine) | |

## CI time after release 2.1

`.ci/run` with an empty `HOME` on fresh clones of the commit named. The
machine has 15 cores; "beside" names what else ran on it.

| Commit | Beside | Wall time | CPU time | Result |
|---|---|---|---|---|
| 3ff8ccc | nothing | 41 min 10 s | 18,385 s user, 756% | passed |
| 8da64a9 | other simulations, load up to 93 | 45 min 7 s | 20,285 s user, 776% | passed, make at nice 19 |
| a9ec40a | the same, load 25 to 35 | 44 min 5 s | | passed |
| dd48f0d | two nextpnr runs | 29 min 20 s | 20,224 s user, 1,244% | passed |
| accfd36 | two nextpnr runs | 20 min 25 s | 14,370 s user, 1,196% | passed, 234 simulation runs |
| 8f5fabb | nothing | 12 min 40 s | 10,306 s user | passed, 234 simulation runs, 5 of 5 planted faults caught |
| 5a35074 | the release's planted-fault run at nice 12 | 10 min 51 s | | passed, 256 simulation runs, 5 of 5 planted faults caught |

At 3ff8ccc the machine was mostly idle. `make -j4 test` ran the unit tests
one after another, the negative tests and the top-level cases as two runs
that waited for each other on the top-level build folder, the boot cases
after every top-level case, at most eight simulations at once, and each
planted-fault copy ran its cases one after another until one failed (row 6
reached its case, `batch_cut_same_session`, after about 20 others). The
longest case, `regs_uart_log`, took 541 s and started half-way through.
Verilator built the testbench at its default `-Os`.

The changes, in order:

* 8da64a9: every simulation of `make test` in one pool (`make sims`), the
  unit tests while the three top-level builds compile, the longest first,
  one slot per core but one, `-O2` for the RTL testbench (the smoke case
  ran 27.3 s against 38.4 s at `-Os`, both alone), planted-fault copies
  running their cases side by side in the shared slots and stopping at the
  first failure.
* 74e9cba: the simulations and the planted-fault copies at nice 10. At
  8da64a9 under load, synthesis took 2,669 s of wall time for 953 s of CPU.
* dd48f0d: no new session per simulation. With a session each, the kernel's
  per-session share left synthesis at about 20% of a core beside fourteen
  simulations at nice 10, whatever the nice values. Afterwards synthesis,
  the netlist crossing check and packing ended about 16 minutes after the
  start (yosys: 825 s).
* a71de37: the planted-fault copies share four slots, and a copy whose
  top-level case fails builds no boot images. At dd48f0d each of the three
  simulation rows built all three testbenches.
* accfd36: a simulation waiting for a slot polls every 0.25 s. At dd48f0d
  the runner's polling took up to 60% of a core.

At dd48f0d the simulations took about 8,700 s for the first 120 of 234
runs, the longest first. Synthesis (single thread, about 14 minutes there,
595 s at 8f5fabb on the idle machine) sets a floor with the crossing check
and packing. accfd36 used
5,850 s less CPU than dd48f0d, most of it the boot image builds of the
planted-fault copies and the runner's polling. The run of 8f5fabb, after the runner's boot cases moved into its common
pool, was the only one on an otherwise idle machine after 3ff8ccc.
