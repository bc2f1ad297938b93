# SDRAM command pipeline: model check and out-of-context timing

## Model

`model/murphi/sdram_pipe.m` models the controller's command pipeline cycle by
cycle: bank table and timers, refresh, look-ahead activation of the stream's
next bank, the stream/aux turn, FIFO credit with a lagging free count, the
receive pipeline, abort and reinit, all against a device model with its own
clocks. Size: 2 banks, 2 rows, 2 bursts per row, 2-word bursts, CAS latency 1.
Commands used:

    rumur --output build/sdram/sdram_pipe.c model/murphi/sdram_pipe.m
    cc -O2 -mcx16 -o build/sdram/sdram_pipe build/sdram/sdram_pipe.c -lpthread
    build/sdram/sdram_pipe

The first version, with every stream and aux option, ran past 10 minutes
(about 500 million states) and was cut down to stream starts on odd bursts of
rows 0 and 1, lengths 1 and 3, one aux address, and a switch per part of the
environment (`WITH_AUX`, `WITH_ABORT`, `WITH_REINIT`). Liveness proving, not
the search, dominates the time.

| Model version | Environment | States | Time | Result |
|---|---|---|---|---|
| issue in the decision cycle | aux, abort | 16,546,590 | 264 s | no error |
| issue in the decision cycle | aux, abort, reinit | 34,343,070 | 644 s | no error |
| plan and issue stages (RTL after the timing rework), tRCD 2 | aux, abort | about 55 million | stopped after 900 s in the liveness proof | no safety error |
| plan and issue stages, tRCD 3 (default) | abort, reinit | 212,595 | 3 s | no error |
| plan and issue stages, tRCD 3 | aux | about 12.7 million | search 38 s, liveness proof not finished at the time of writing | no safety error |

The design as modelled produced no counterexample. Each check was then shown
to fail on a planted fault in a copy of the default model (WITH_AUX set for
the turnaround fault):

| Planted fault | Caught by | States to the error |
|---|---|---|
| credit released when the write is registered, one edge early | ack only after the last burst landed | 4,178 |
| credit ignores bursts in flight | stream credit covers every burst in flight | 3,194 |
| no NOP after a command (plan used while stale) | device: tRP before REFRESH | 27 |
| refresh precharges without waiting for the open banks | device: tRAS | 729 |
| tRCD timer one cycle short | device: tRCD before READ | 387 |
| READ to WRITE turnaround one cycle short | device: WRITE drives the bus under read data | 25,998 |
| look-ahead may act on the head's bank | not caught, equivalent with these timers | full run |

With tRCD at 2 cycles the tRCD fault was not caught, because the NOP after
every command already keeps ACTIVE and READ two cycles apart. The model now
uses tRCD = 3, the RTL value.

Decisions taken from the model are in the SDRAM chapter under "Model check",
with the directed test cases built from these traces.

## Out-of-context timing

`sdram_ctrl` in a wrapper that registers every FIFO-side and pin-side signal,
`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167`.

| RTL state | Fmax (MHz) | Worst path |
|---|---|---|
| single-cycle decision | 62.1 | `stream_reserved` credit compare, head select, bank row compare, command, bank table update |
| plan register and issue stage | 95.1 to 100.8 | credit compare into the plan |
| credit registered, requesters compared in parallel | 125.5 | stream address into look-ahead, plan |
| look-ahead registers (seeds 1, 2, 3) | 120.0, 118.2, 127.2 | `bank_row` compare, head action, plan source register |

```
Info: Max frequency for clock 'clk': 119.99 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'clk': 118.19 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'clk': 127.15 MHz (FAIL at 167.00 MHz)
```

The 167 MHz target is not met, and two of three seeds are below 125 MHz. The
remaining path is about ten LUT levels from the bank table's row registers
through the row compare, the per-requester action and the head select into
the plan registers. The next step is to register the row-match and timer
flags of each requester a cycle ahead, which needs two NOPs after each
command (or match flags computed from the next address), and to rerun the
model with that rule.

Use: 1,132 LUT4 and 871 flip-flops for the controller alone. The I/O
registers were checked separately in a pinned pack of `sdram_phy` on the
channel 0 pins: 56 IOLOGIC for 56 pins, DQ in `IREG_OREG` mode with input,
output and tristate registers on one clock.

## Timing rework: registered flags

The first full-chip routed run (seed 1) reached 83.2 MHz on `clk_sdram`.
Its worst path (12.0 ns, 2.4 ns logic and 9.7 ns routing) ran inside one
controller from `stream_active` and `last_nop` through the issue decision,
`aux_credit` and `issue_last` into the `aux_reserved` adder. Out of context
the same controller reached 118 to 127 MHz, limited by the row compare in the
plan cycle (seed 1 below).

```
Info:   clk-to-q  0.40  0.40 Source controller.bank_row[0]_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  8.33 Source controller.plan_from_q_TRELLIS_FF_Q.DI
Info: 2.19 ns logic, 6.14 ns routing
```

The fix keeps every command in the cycle in which it was sent before and
moves logic out of the two critical cycles instead:

* per-bank row-match registers for the stream, the aux command and the
  look-ahead, computed from the next state, replace the row compare in the
  plan cycle;
* the issue conditions of the stream and the aux command, and the
  last-burst and end-of-row flags, are registered with the plan, so the issue
  cycle checks only `abort_req`, `peer_reset` and `reinit` live;
* `running` and `aux_write` are registers instead of decodes;
* the bank table is updated from per-bank issue signals instead of a case on
  the decoded command.

The last change gave most of the gain. Each step was placed and routed out
of context at 167 MHz on seeds 1, 2 and 3:

| RTL state | Fmax (MHz) |
|---|---|
| row compare in the plan cycle (before) | 120.0, 118.2, 127.2 |
| row-match and last-burst registers | 109.4, 120.3, 117.2 |
| plus issue flags registered with the plan, `running` a register | 130.5, 125.1, 128.2 |
| plus last-burst compare one cycle after a command is taken | 126.8, 110.8, 122.5 |
| plus ACTIVE decoded per bank in the plan cycle (not kept) | 112.4, 111.4, 117.0 |
| instead ACTIVE taken from the issue decision | 121.8, 133.0, 133.3 |
| plus issue conditions registered under a NOP assumption | 124.6, 135.5, 139.7 |
| plus `aux_write` a register | 137.3, 136.3, 130.9 |
| plus per-bank bank table update (committed) | 149.6, 151.2, 147.7 |
| plus row and bank chosen ahead of the priority logic (not kept) | 137.8, 139.4, 136.6 |
| plus timer ready flags registered (not kept) | 150.6, 133.3, 148.2 |
| plus timers updated from the plan under one issue test (not kept) | 151.9, 149.1, 152.5 |
| the same with four unused wires removed (not kept) | 149.5, 143.5, 145.7 |
| the same with the open flags also updated from the plan (not kept) | 143.8, 147.6, 139.4 |
| timer ready flags and timer update from the plan together (not kept) | 142.2, 136.7, 155.7 |

```
ERROR: Max frequency for clock 'clk': 149.59 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clk': 151.24 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'clk': 147.73 MHz (FAIL at 167.00 MHz)
Info: 1.84 ns logic, 4.85 ns routing
```

The 167 MHz target is still missed, by 16 to 19 MHz. The remaining paths are
7 or 8 LUT levels in the plan cycle (credit flags and timers, head select,
look-ahead fallback, `plan_row_q`). Going further needs the per-requester
actions registered a cycle ahead, which changes the command timing and so
needs the model rerun with that rule. The seed-to-seed spread of these runs
is about 10 %, and a change that leaves the logic alone can move a seed by
4 to 5 %. A rewrite of the committed state that only renamed the ACTIVE decode in
the row-match update gave 149.0, 148.8 and 141.5 MHz, and removing four
unused wires from the timer-update variant cost up to 6 MHz. The later
variants above were therefore not kept, because none of them raised the
worst seed beyond that noise in a form fit to commit.

Use in the out-of-context wrapper (yosys): 922 LUT4, 82 CCU2C and 871
flip-flops before, 1,160 LUT4, 96 CCU2C and 890 flip-flops after.

### Checks

The change is meant to be cycle-exact, so the model, which describes the
cycle behaviour and not the logic, is unchanged. It was rerun as it stands.
The default configuration gave the same result as before (212,595 states, no
error, 3 s). In the aux configuration (`WITH_AUX` set, `WITH_ABORT` and
`WITH_REINIT` cleared) the search covered about 12.7 million states in 39 s
with no error, and the liveness proof again did not finish in the time
available.

Equivalence with the previous RTL was checked by simulation, not proved. A
testbench in the build tree, not committed, runs the old and the new
controller side by side under Icarus on random traffic (streams and aux
commands on a few colliding rows and banks, row and address wrap, random
FIFO levels, abort, engine reset, reinitialise and reset) and compares every
output port in every cycle, with the power-up wait cut to 20 cycles. On the
committed RTL, two seeds of 300,000 cycles (about 37,000 commands each) and
three of 600,000 cycles (about 73,500 each) showed no mismatch, as did the
intermediate steps from the second one on, with two to four seeds each. The
first step was only run with a stimulus that hardly issued a command. The
same testbench failed on two planted faults: a stream end-of-row test one bit
short, in a copy of an intermediate step (8,203 mismatching cycles in
200,000), and PRECHARGE ALL not closing the bank table, in a copy of the
committed RTL (196,117 in 200,000).

The unit testbench passes (11 of 11), `make lint` is clean, and the
top-level smoke case passes under Verilator. The 20,000-word stream of the
unit testbench takes the same 20,000 `READ_DATA` cycles in the same total,
98.3 %.

Not run: a full-chip place and route with the new controller, a gate-level
simulation of it, and a formal equivalence proof.

## Aux configuration cut for its liveness proof

The aux configuration (aux commands and refresh, no abort and no reinit)
finished its search but not its liveness proof. rumur proves a liveness
property after the search, on one thread, by expanding every state whose
property is still open again and again until a pass learns nothing. Almost
nothing was proved during the search, because the states in which every
request has been served lie near the start of the breadth-first tree:

```
	 thread 1: 12690000 states explored in 32s, with 3010951 rules fired and 1 states in the queue.
trying to prove remaining liveness constraints...
	 12673382 constraints remaining
```

The first pass alone took 215 s. The machine was shared with place and
route and simulation jobs (load average 40 to 70 on 15 cores) throughout
this record, so the times below are loaded times.

The cut keeps the aux read and write, the refresh and the stream FIFO, and
takes only streams that start on the last burst of bank 0 (1 or 3 bursts).
That stream still crosses into bank 1, where the aux address (bank 1, row 1)
collides with the stream's and the look-ahead's row 0. The stream from bank
1, which crosses into row 1 of bank 0, remains in the default run. Cuts
tried:

| Aux configuration | States | Time | Result |
|---|---|---|---|
| before: streams from burst 1 or 3, 1 or 3 bursts | 12,693,675 | search 33 s, proof stopped after its first pass of 215 s | no safety error |
| streams from burst 1, 3 bursts | 1,558,836 | 76 s with liveness | no error |
| the same with 1-word bursts | 654,516 | 37 s with liveness | no error |
| streams from burst 1, 1 or 3 bursts (kept) | 3,028,977 | search 28 s, 130 s in all | no error |

The make target now fails on a time-out (exit status 124 of `timeout`), on
any other non-zero status, and when the log lacks "No error found". rumur
counts a liveness property that is still open at the end of the proof as an
error, so an undecided proof fails either way. With `SDRAM_TIMEOUT=20`:

```
sdram_pipe_aux: no result within 20 s
make: *** [Makefile:42: sdram_pipe_aux] Error 1
```

## Registered-issue pipeline

The controller was reworked so that the issue cycle reads only its own
flops: a snapshot stage, S1 (one action per requester), S2 (priority, kills
and gates) and the issue, with a command spacing of four cycles and two
follow-ups at three cycles. The model was rewritten for this pipeline and
checked against `rtl/sdram/sdram_ctrl.v` at blob
f8dd63ebce38db33387e8c86fa2a931c939d0e3c (`git hash-object`). Where the
RTL and the written pipeline description differed, the model follows the
RTL: PRECHARGE ALL in the initialisation also waits for the ACTIVE counters,
the command holds pop nothing under peer reset, and the S2 gates are
registered a cycle early instead of checking a started requester.

Other changes to the model:

* Each rule is now one clock edge, and the environment changes at most one
  input before it. The rules between two edges had stored every partial
  combination of inputs as a state of its own.
* The device model rejects any command inside tRFC, not only ACTIVE,
  REFRESH and MODE REGISTER SET.
* tRAS, tRFC and the bursts are longer than the spacing (5 cycles each, CAS
  latency 1) in run 0 and READ to WRITE is 5 cycles in runs 1 and 2, so
  that the snapshot timer flags are exercised.
* The aux configuration was split in two to keep each liveness proof short
  (runs 1 and 2 below). A run with aux commands, a stream, refresh and peer
  reset had 4.9 million states after 116 s of search. With refresh held to
  the cycles in which an aux command is held, aux commands and one stream
  still gave 1.2 million states, and its proof ran past 220 s. Aux commands,
  peer reset and a one-burst stream, with refresh held the same way and no
  reinit, gave 1.14 million states and 122 s in all.

| Run | Environment | States | Time | Result |
|---|---|---|---|---|
| 0 `sdram_pipe` | streams, refresh, abort, peer reset, reinit | 50,090 to 82,952 | 1 s | ACTIVE to an open bank |
| 1 `sdram_pipe_aux` | one stream, aux READ and WRITE | 16,109 to 32,877 | 0 s | ACTIVE to an open bank |
| 2 `sdram_pipe_peer` | aux READ and WRITE, refresh, peer reset, reinit | 39,803 | 2 s | no error |
| 0, look-ahead address from S1 | as run 0 | 1,349,759 | search 13 s, 101 s in all | no error |
| 1, look-ahead address from S1 | as run 1 | 213,210 | search 2 s, 55 s in all | no error |
| 2, look-ahead address from S1 | as run 2 | 39,803 | 2 s | no error |

### Counterexample

```
	Assertion failed: sdram_pipe.m:282.5-51: ACTIVE to an open bank
```

S1 decides a look-ahead command from `look_bank_d` and the snapshot flags of
that bank, and S2 writes `plan_bank_q` and `plan_row_q` from `look_bank_d`
and `look_row_d` one cycle later. These registers are two cycles behind the
stream address, and a stream READ four cycles before the issue is allowed by
the spacing. In the trace a stream starts on burst 3 (the last burst of bank
1, row 0) with 3 bursts. ACTIVE of bank 1 is issued at cycle r - 3 and the
READ of burst 3 at r. The stream now stands on burst 4 (bank 0, row 1) and
has no credit, so the head has no action. S1 at r + 2 plans the look-ahead
ACTIVE for bank 0, and S2 at r + 3 takes bank 1 and row 1 from the chunk
after, so ACTIVE reaches bank 1 at r + 4 while row 0 is open. In the RTL the
same happens with a stream that starts on the last burst of a 4 KiB chunk,
and the ACTIVE then goes to the bank two chunks ahead, which may be open.
The same trace appears in run 1.

With the look-ahead address registered in S1 and used by S2, all three runs
pass. The number of states searched before the error differs from run to
run because the search is spread over 15 threads. The RTL then took the
bank and row in S1 as well (`s1_look_bank`, `s1_look_row`), and directed
test case 7 of the SDRAM chapter (`sdram_ctrl_cases`, stream from the last
burst of a chunk) passes on it.

### Planted faults

Each fault was planted in a copy of the model with the look-ahead fix, one
at a time:

| Planted fault | Run | Caught by | States to the error |
|---|---|---|---|
| command spacing of three cycles (`issued_2` never set) | 0 | command within tRFC | 825 |
| snapshot timer flags at 4 instead of 3 | 0 | command within tRFC | 1,330 |
| PRECHARGE ALL in the initialisation ignores the ACTIVE counters | 0 | command within tRFC | 5,486 |
| follow-up READ after any ACTIVE, not only the stream's own | 0 | READ to a closed bank | 446,886 |
| `abort_ack` ignores a stream READ in the plan register | 0 | ack only after the last burst landed | 24,589 |
| aux WRITE ignores `rtw_ok` | 1 | WRITE drives the bus under read data | 1,134 |
| stream credit never released | 0 | liveness property violated | 870,090 (118 s) |
| credit margin removed and release in the landing edge | 0 | stream credit covers every burst in flight | 1,506,079 |
| credit margin removed (reserved + 1) | 0 | not caught | 3,132,267 (266 s) |
| release in the landing edge, one edge early | 0 | not caught | 2,579,935 (228 s) |

The last two are not caught because each covers the same one-cycle lag of
`sfifo_free_q` on its own. The spacing makes the reservation seen in the
snapshot exact at issue, so the margin of one burst is spare. Removing both
overflows the credit. The liveness fault was also run through the make
target in a copy of the model directory:

```
	liveness property "every request served and abort released" violated:
	1 error(s) found.
	870090 states, 4711398 rules fired in 129s.
make: *** [Makefile:32: sdram_pipe] Error 1
```

Not checked: a FIFO written while the engine side is in reset (the gate is
the registered `peer_reset_q` by design, so a write can still come in the
first cycle of a peer reset), `ready`, `cycle_cat`, aux reads of several
bursts, and two inputs changing at one edge. The model was not rerun on any
RTL after the blob named above.

## Model on the released controller

The model now carries the look-ahead address from S1 to S2, as the RTL does
at blob 41142c613a67e2d83faeef602fa88a0735fa4ee0 (`git hash-object rtl/sdram/sdram_ctrl.v`, the
controller of release 1.0 with its warm start). The warm start needs no
change to the model, which has no controller reset and starts after the
power-up wait. `make model`, 7 min 13 s in all:

| Run | States | Time | Result |
|---|---|---|---|
| 0 `sdram_pipe` | 1,349,759 | 109 s | no error |
| 1 `sdram_pipe_aux` | 213,210 | 41 s | no error |
| 2 `sdram_pipe_peer` | 39,803 | 2 s | no error |
| host link, list 0 | 15,333,948 | 216 s | no error |
| host link, list 1 | 2,288,044 | 29 s | no error |

Every safety and liveness property was decided in each run.

## Reinit keeps the aux command

A reinit cleared `aux_active`, so the WRITE, READ_HOST or READ_DESC that the
controller had taken and not finished was lost, while the commands queued
behind it were served once the initialisation ended. The model did the same
(`drop_aux()` on `reinit_q`) and had no check that would notice, because its
liveness property is met as well by a dropped command as by a served one.

The controller and the model now keep the aux command across a reinit. Only
a peer reset drops it. The model counts every aux command offered until its
READ or WRITE or a peer reset, and the invariant "aux command lost" compares
that count with the FIFO entry, the hold and `aux_active`. The make target
`sdram_pipe_reinit_drop` builds run 2 with `REINIT_KEEPS_AUX` cleared, which
restores the drop, and must fail on that invariant. Its trace takes an aux
WRITE in `M_RUN`, fires the reinit while the WRITE is held, and ends with
`aux_active` false and the command still counted:

```
Rule "reinit" fired.
aux_active:true
Rule "clock" fired.
mode:M_CLOSE
aux_active:false
	invariant "aux command lost" failed
	780 states, 2014 rules fired in 0s.
```

Each target was run alone with `THREADS=4`:

| Run | Before (released controller) | After |
|---|---|---|
| 0 `sdram_pipe` | 1,349,759 states, no error | 1,349,759 states, 110 s, no error |
| 1 `sdram_pipe_aux` | 213,210 states, no error | 213,210 states, 45 s, no error |
| 2 `sdram_pipe_peer` | 39,803 states, no error | 53,058 states, 4 s, no error |
| 2 with the drop, `sdram_pipe_reinit_drop` | not a target | fails on "aux command lost" after 780 states, as it must |

Runs 0 and 1 have no aux command under a reinit, so their state counts are
unchanged. Run 2 grows because a held command now lives through the mode
sequence.

The model still has only one-burst aux commands, so the resumption of a
longer read at its next burst is checked by directed case 9 in
`sdram_ctrl_cases` (Icarus, 93 passed, 0 failed). On the controller before
the change the same bench gave 75 passed and 18 failed, with one WRITE
missing at six of the eight WRITE offsets and the 250-word read cut short at
every read offset. The host link models and the full `make model` were not
run again.
