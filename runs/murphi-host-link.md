# Host link model, rumur runs

The model `model/murphi/host_link.m` covers the host, both bridge FIFOs, frame dispatch with sessions, the sequencer with a short list, two channels and two activation buffers, and the aborts (error halt, stopped bridge clock, transmit back-pressure timeout, `SESSION` during a session, receive timeout after a host restart). The scope, properties and decisions are in the sequencer chapter, section Host link model. rumur v2025.02.02 was used on a 15-core host.

```
rumur --threads 15 model/murphi/host_link.m --output host_link.c
cc -O2 -mcx16 -std=c11 -o host_link host_link.c -lpthread
./host_link
```

A variant is the same file with one constant changed by sed before rumur runs, for example `sed 's/^  LIST: 0;/  LIST: 1;/'`.

| Run | Constants changed | States | Rules fired | Time, s | Result |
|---|---|---|---|---|---|
| list 0 | none | 15,333,948 | 72,051,839 | 229 | no error, liveness holds |
| list 1 | `LIST: 1` | 2,288,044 | 9,781,623 | 28 | no error, liveness holds |
| earlier ACTWAIT rule | `LIST: 1`, `ACTWAIT_WAITS_FOR_RELEASE: 0` | 188,618 | 637,860 | 1 | `unexpected error code` |
| host does not wait | `HOST_WAITS_AFTER_RESTART: 0` | 616 | 1,318 | 0 | `a frame was read as payload of another` |
| no nonce | `SESSION_NONCE: 0`, `HOST_TIMEOUT_DRAINS: 0` | 406 | 853 | 0 | `an old SESSION_ACK opened the session` |

The first complete run of list 0 took 509 s and 29.6 million states on 15 threads. That is past the five-minute limit, so the host's restart between frames was removed (a restart inside a batch frame and giving up cover it) and the host may give up only when it has nothing left to read. The run then took 229 s on 15 threads and 253 s on 8. The other rows used 3 to 6 threads.

## Findings

With the earlier reading of `ACTWAIT`, list 1 halts with `BAD_ACT_REF` although the host did nothing wrong. Channel 0 finishes the first `MATVEC` and passes the partial `FENCE`, and the second `ACTWAIT` then finds buffer 0 still full with the old batch because channel 1 has not finished. The fix is that a buffer stays in use until its last-use release completes, and `ACTWAIT` waits for it. The trace ends with:

```
sequencer executes a descriptor: aborting:true  abort_cause:BAD_ACT_REF
sequencer completes the abort: tx[0].kind:TX_ERROR  tx[0].code:BAD_ACT_REF
```

A host that sends `SESSION` right after restarting inside a `BATCH` frame has its `SESSION` read as batch payload. This is the restart rule of the interface chapter, and the model keeps it as a host obligation.

A host that gives up while an answer to an earlier `SESSION` may still be in flight, and then reuses that session number, takes the old `SESSION_ACK` as its own. The model's host only gives up with nothing left to read. A nonce echoed by `SESSION_ACK` is proposed in the sequencer chapter.

Early runs also failed on modelling errors: the transmit path read an undefined session number after a stopped clock, a cut batch left its buffer filling, and shifted FIFO slots copied undefined values. These were fixed in the model and did not change the design.

## Top-1 join

List 2 adds the join of the second release: `ACTWAIT` 0, three top-1 `MATVEC` on masks 0x1, 0x3 and 0x1 sharing one batch, `FENCE` 0x2, `NOTIFY`, `END`. The sequencer allocates one of two merge entries at issue and waits while both are in flight, and the job and both handover words carry the entry. A channel hands over a head word with the entry and a last word with the pair, through a one-word stage per channel. The merge takes one handover at a time from either channel, independent of the transmitter, and sends the head entry as `TOP1` once every channel of its mask has handed over. The pair is abstracted to its job and batch token, and an entry keeps the set of channels it has joined, since the argmax join does not depend on arrival order. Abort clears the allocation and the table and discards the open handover. A reset of the usb domain alone loses the transmit FIFO and drops every card frame while it lasts, with the session kept open. The scope and the rules that the model needed are in the verification chapter, section Protocol models.

Two entries are the smallest count at which requests collide. Entries are allocated and freed in order and handled alike, so the cases are a full table (the third job waits at issue), a complete entry held behind a partial head, and an entry reused by a later job while pairs of the earlier one may still be in flight. Three jobs on two entries reach all three, and one entry reaches only the first. Four entries only lengthen the same sequences.

The model's liveness is rumur's: from every state a state with the property is reachable. A host that gives up, a stopped clock or the transmit timeout ends any hung list with an abort, so the list-end property is only meaningful without them. Run `top1` therefore has no link faults (`LINK_FAULTS: 0`) and checks that a running list always ends or halts, with the usb domain reset on. Runs `top1 faults` and `top1 timeout` add the link faults, without the usb domain reset, and check that a list can always be run to its end. Cover properties show that each case is reached: a top-1 `MATVEC` waiting for an entry, a complete entry behind a partial one, the fence passing with a 0x1 frame in flight, a `TOP1` frame open when abort rises, a handover discarded after the abort has ended, handovers taken and `TOP1` frames dropped during the usb domain reset, and a list run to its end. A run in which a cover property is never hit fails.

```
make -C model/murphi THREADS=3 host_link_top1 host_link_top1_faults host_link_top1_timeout
make -C model/murphi THREADS=3 host_link_open_handover host_link_drop_handovers host_link_void_free host_link_deep_pipe
```

| Run | Constants changed | States | Rules fired | Time, s | Result |
|---|---|---|---|---|---|
| top1 | `LIST: 2`, `LINK_FAULTS: 0` | 415,892 | 1,646,878 | 4 | no error, a running list ends or halts |
| top1 faults | `LIST: 2`, `LINK_FAULTS: 1`, `USB_RESET: 0` | 4,779,100 | 21,257,023 | 97 | no error, liveness holds |
| top1 timeout | `LIST: 2`, `LINK_FAULTS: 2`, `USB_RESET: 0` | 8,444,092 | 37,851,063 | 195 | no error, liveness holds |
| open handover | top1 with `OPEN_HANDOVER_DISCARDED: 0` | 3,509 | 10,408 | 0 | `a handover entered a free entry` |
| drop handovers | top1 with `HANDOVERS_WHILE_DROPPING: 0` | 485,204 | 1,947,838 | 6 | `a running list ends or halts` violated |
| free after abort | top1 with `ABORT_VOIDS_TOP1_FREE: 0` | 5,157 | 16,463 | 1 | `top1_free with no entry in flight` |
| deep pipe | top1 with `PIPE_DEPTH: 2` | 8,608 | 29,972 | 0 | `a handover entered a free entry` |
| list 1 | `LIST: 1` | 2,288,044 | 9,781,623 | 43 | no error, liveness holds |
| list 0, safety | liveness turned into a cover | 15,333,948 | 72,051,839 | 109 | no error |

All rows used 3 threads. The counterexample runs stop at the first error, so their state counts vary a little between runs. The extension leaves lists 0 and 1 unchanged, with the same states and rules fired as before. List 0 with its liveness proof ran past five minutes on 3 threads (stopped at 285 s with 9.1 of 15.3 million liveness constraints left), so its decided figure is still the 229 s run on 15 threads above. A first version of list 2, with every link fault and the usb domain reset together, was stopped at 300 s with 33.8 million states explored and no safety error, and was cut into the three configurations.

### Counterexamples

Clearing the table on the abort's rising edge without discarding the open handover (`OPEN_HANDOVER_DISCARDED: 0`) fails on a handover cut by an abort. Channel 1 starts its handover of the 0x3 job and the merge takes the head word. Channel 0 fails its CRC and the abort rises and clears the table. Channel 1 finishes the frame it has started, and its last word lands in the cleared entry:

```
Rule "tile fails its CRC", c: 0 fired.
Rule "channel starts a handover", c: 1 fired.
Rule "merge takes a handover word", c: 1 fired.
Rule "sequencer starts an abort" fired.
Rule "channel ends a handover", c: 1 fired.
Rule "merge takes a handover word", c: 1 fired.
Assertion failed: a handover entered a free entry
```

A merge that discards handovers while its output drops (`HANDOVERS_WHILE_DROPPING: 0`) loses channel 0's handover of the first job, whose head word the merge takes during a usb domain reset. That entry never completes, the later `TOP1` frames wait behind it, and `FENCE`, `NOTIFY` and `END` wait for them, so the list runs forever without an abort.

A `TOP1` frame that is open when abort rises still leaves whole. If it frees its entry at its end (`ABORT_VOIDS_TOP1_FREE: 0`), the free arrives after the abort has emptied the allocation:

```
Rule "merge starts a TOP1 frame" fired.
Rule "sequencer starts an abort" fired.
Rule "merge ends a TOP1 frame" fired.
Assertion failed: top1_free with no entry in flight
```

With a stage that holds a whole handover (`PIPE_DEPTH: 2`), channel 1 puts both words of its handover into the stage, the abort completes with channel 1 idle, and the merge takes the head only after the abort has fallen. The handover is then not open at the rise and did not start while abort was high, so it is taken as a new one and its last word lands in a cleared entry. The discard rule is therefore sound only while the stages between a channel's frame-open flag and the merge hold fewer words than a handover.

A last-use bit on the third `MATVEC` (mask 0x1) empties the buffer when channel 0 finishes, while channel 1 may still have to compute the 0x3 job. The invariant `a queued MATVEC finds its batch in place` fails (34,566 states, with `DescLastUse` edited by hand). The release counts only the channels of the last-use job's mask, so list 2 carries no last-use bit.

### Decisions

The model needed these rules, which the interface chapter does not state:

* A started `TOP1` frame takes its words from a copy of the head entry (or the clear spares the entry being sent), because the table is cleared while abort is high and the frame still leaves whole.
* A `TOP1` frame that was open when abort rose frees no entry when it ends.
* A channel closes a handover it has started before it reports its abort done, and the merge takes handover words while abort is high, so the channel can finish.
* The stages from the point where a channel's open-frame flag is taken for `abort_done` to the merge hold fewer words than a handover (the result stage holds two against nine).
* A last-use bit releases a buffer for the channels of its own job only, so a host that shares a batch between jobs on different masks sets it on a job whose mask covers every channel that reads the batch, or on none.
* A usb domain reset can drop `NOTIFY`, `REG_DATA` and `ERROR` as well as `TOP1`, so the list ends but a host waiting for a frame needs its own time-out.

## Not checked

The model leaves out `LOAD`, `READBACK`, register access other than start and status, `JUMP`, `HOST_ABORT`, SDRAM reinitialise, resets of single domains other than the usb domain of list 2, more than one tile per job, and framing at word level. It uses three frames of RX FIFO, two of TX FIFO and session numbers modulo 2, so hazards that need deeper FIFOs or more sessions in flight are not covered. The nonce is a ghost counter modulo 4, which is enough only because the host gives up with nothing to read.

List 2 leaves out score jobs mixed with top-1 jobs (the order between `RESULT` and `TOP1` frames and a score frame held behind an earlier handover), the value order itself, which the bit-exact model fixes, the last-use release and a second batch. A handover is two words instead of nine, the stage holds one word instead of two, there are two entries instead of four and two channels instead of four, and the merge picks handovers in any order, which includes round robin. The usb domain reset is checked only without link faults, and its receive side is taken to fall between frames, so the bridge keeps the host's words and nothing is cut. The host does not restart inside a batch frame in list 2.

List 0 does not combine the host's restart inside a batch frame with the transmit timeout. Lists 1 and 3 keep that pair, with one buffer in use.

## Batch release across masks

Release 2.0 frees a batch when the channels of the last-use job's mask have finished. List 3 shares one batch between a `MATVEC` on both channels and a later last-use `MATVEC` on channel 0, then refills the buffer for a third `MATVEC` on both channels. The constant `GATHERED_RELEASE` selects the release rule, and 0 is the rule of the release 2.0 sequencer. With it, channel 0 finishes both of its jobs, the buffer is freed, and the host's next batch is written while channel 1 still holds the first job:

```
make -C model/murphi BUILD=$PWD/build/murphi THREADS=4 host_link_release_last_mask
```

```
Rule "channel computes a tile", c: 0 fired.
Rule "channel sends a result", c: 0 fired.
Rule "channel computes a tile", c: 0 fired.
Rule "channel sends a result", c: 0 fired.
invariant "a queued MATVEC finds its batch in place" failed
```

| Run | Constants changed | States | Rules fired | Time, s | Result |
|---|---|---|---|---|---|
| release, last-use mask | `LIST: 3` | 49,500 | 145,787 | 0 | `a queued MATVEC finds its batch in place` |

The fix is a gathered mask. Each buffer records the channels of every `MATVEC` issued against it since its fill, and a release armed by the last-use job completes only when none of those channels still holds a job on that buffer. The model's `BufferRead` is that condition (`GATHERED_RELEASE: 1`, now the default), and `desc_seq` keeps a three-bit count of such jobs per buffer and channel.

```
make -C model/murphi BUILD=$PWD/build/murphi THREADS=4 host_link_release host_link_release_last_mask
```

| Run | Constants changed | States | Rules fired | Time, s | Result |
|---|---|---|---|---|---|
| release | `LIST: 3` | 3,244,284 | 14,423,239 | 128 | no error, liveness holds |
| release, last-use mask | `LIST: 3`, `GATHERED_RELEASE: 0` | 49,500 | 145,787 | 0 | `a queued MATVEC finds its batch in place` |
| list 1 | `LIST: 1` | 2,249,596 | 9,645,759 | 95 | no error, liveness holds |

List 1 has 2,249,596 states instead of 2,288,044, because the gathered rule keeps no release count. List 0 and the list 2 runs were not repeated with the gathered rule. All three rows used 4 threads, and the state count at which a counterexample is found differs from run to run. Two cover properties show that list 3 reaches the case: the last-use job on channel 0 has ended while channel 1 still holds the first job (hit 121,632 times), and the refilled buffer is read by the second `MATVEC` on both channels (48,336 times).

On the card the same fault gives a wrong result word. The cases `release_last_use_narrow`, `release_outside_mask` and `release_last_use_wide`, each also in top-1 mode (suffix `_top1`), were run in Verilator on the release 2.0 sequencer:

```
release_last_use_narrow       ERROR record 18 (RESULT) mismatch in word 5: expected 4a31874a received 49c0ee48
release_last_use_narrow_top1  ERROR record 3 (TOP1) mismatch in word 3: expected 000000b4 received 000000bb
release_outside_mask          ERROR record 18 (RESULT) mismatch in word 5: expected c8bde879 received c99f9425
release_outside_mask_top1     ERROR record 3 (TOP1) mismatch in word 7: expected 00000053 received 000000b4
```

| Case | Masks, last use last | Release 2.0 sequencer | Gathered mask |
|---|---|---|---|
| `release_last_use_narrow` | 0xF, 0x3, 0x1 | 45 passed, 2 failed | 47 passed |
| `release_last_use_narrow_top1` | 0xF, 0x3, 0x1 | 14 passed, 2 failed | 16 passed |
| `release_outside_mask` | 0xF, 0x3 | 44 passed, 2 failed | 46 passed |
| `release_outside_mask_top1` | 0xF, 0x3 | 13 passed, 2 failed | 15 passed |
| `release_last_use_wide` | 0x1, 0x3, 0xF | 47 passed | 47 passed |
| `release_last_use_wide_top1` | 0x1, 0x3, 0xF | 16 passed | 16 passed |

The second failure of each failing case is the `NOTIFY` counted behind the wrong record. The two `release_last_use_wide` cases put the last use on the widest mask, the ordering that was already safe. Each case depends on a read-back slowing channel 3 enough, so a change in the SDRAM controller's arbitration can hide the overwrite on the old sequencer. The requested pair of masks 0x3 and 0xC cannot be built, because a `MATVEC` mask must be exactly the channels with tiles and so always contains channel 0. `release_outside_mask` stands in for it, with channels 2 and 3 outside the last-use mask.

With the gathered mask the 12 other top-1 cases that are not boot cases were run as well. All pass except `top1_link_lost`, which fails on the halt address as it did before the change.

## List 0 in three runs

Under the gathered release, list 0 with all four link faults no longer decides within five minutes. On 15 threads its 14,880,684 states were explored in about 55 s with no error, and rumur's liveness proof, which runs on one thread after the search, took the rest. Run without the time-out it ended with no error after 487 s and 70,327,695 rules fired. Before the gathered release the same list had 15,333,948 states and took 229 s. A list ends in very few states (the list-end cover below is hit 464 times in 166,542 states), so almost every state is left to the proof, whose time grows with the states and with the number of passes it needs.

List 0 and the list 2 runs were repeated under the gathered rule on 15 threads. The list 2 runs kept their state counts, and the four counterexamples stop at the first error, so their counts differ from the earlier ones:

| Run | States | Time, s | Result |
|---|---|---|---|
| list 0 | 14,880,684 | 487 | no error, liveness holds, past the time-out |
| top1 | 415,892 | 13 | no error, a running list ends or halts |
| top1 faults | 4,779,100 | 245 | no error, liveness holds |
| top1 timeout | 8,444,092 | 248 (282 with the build) | no error, liveness holds |
| open handover | 1,149 | | `a handover entered a free entry` |
| drop handovers | 485,204 | | `a running list ends or halts` violated |
| free after abort | 3,387 | | `top1_free with no entry in flight` |
| deep pipe | 6,717 | | `a handover entered a free entry` |

Trial cuts of list 0 on 3 threads, at a load average of 5 to 9, showed where the states are. The host's restart inside a batch frame together with the transmit timeout, with the bridge clock never stopping, had passed 12.4 million states after 139 s and was stopped. Every other pair fits:

| Link faults kept, besides the host giving up | States | Time, s |
|---|---|---|
| bridge clock stops | 1,818,412 | 50 |
| transmit timeout | 4,619,374 | 128 |
| bridge clock stops, transmit timeout | 6,868,284 | 234 |
| bridge clock stops, restart inside a batch frame | 2,441,548 | 77 |
| transmit timeout, restart inside a batch frame | over 12.4 million | stopped at 139 |

List 0 is therefore run three times. The constants `CLOCK_STOPS` and `TX_TIMEOUT` take one fault each out of `LINK_FAULTS`. Both are 1 by default, so lists 1 to 3 are unchanged (list 1 still has 2,249,596 states and 9,645,759 rules fired). The run without link faults checks for the first time that a running list on both buffers ends or halts, which the link faults made trivial before.

```
make -C model/murphi BUILD=$PWD/build/murphi host_link host_link_faults host_link_restart
make -C model/murphi BUILD=$PWD/build/murphi host_link_no_wait host_link_no_nonce host_link_list1 host_link_release_last_mask
```

| Run | Constants changed | Link faults | States | Rules fired | Time, s | Result |
|---|---|---|---|---|---|---|
| `host_link` | `LINK_FAULTS: 0` | none | 166,542 | 514,630 | 1 | no error, a running list ends or halts |
| `host_link_faults` | `LINK_FAULTS: 2` | host gives up, bridge clock stops, transmit timeout | 6,868,284 | 28,938,319 | 196 | no error, liveness holds |
| `host_link_restart` | `TX_TIMEOUT: 0` | host gives up, bridge clock stops, restart inside a batch frame | 2,441,548 | 10,297,807 | 58 | no error, liveness holds |
| `host_link_no_wait` | restart with `HOST_WAITS_AFTER_RESTART: 0` | as restart | 657 | 1,372 | 0 | `a frame was read as payload of another` |
| `host_link_no_nonce` | faults with `SESSION_NONCE: 0`, `HOST_TIMEOUT_DRAINS: 0` | as faults | 471 | 985 | 0 | `an old SESSION_ACK opened the session` |
| `host_link_release_last_mask` | `LIST: 3`, `GATHERED_RELEASE: 0` | all four | 44,570 | 128,324 | 1 | `a queued MATVEC finds its batch in place` |

All rows used 15 threads, with a one-minute load average of about 5 on the 15-core host. The times are rumur's own, and the 300 s time-out of each make target covers the verifier alone. Of the 196 s of `host_link_faults`, the search took 20 s and the liveness proof the rest. These three decided rows were run before the list 0 cover properties were added, which change no state count. With the covers the runs were repeated only under the load given below, and `host_link` then took 6 s.

The margin holds only on a lightly loaded host. Repeated while other jobs held the one-minute load average between 24 and 38, `host_link_faults` ended with no error after 877 s (search 256 s, proof the rest, run with a 900 s time-out), and `host_link_restart` took 143 s at a load of 23. At such a load `host_link_faults` fails its make target on the time-out. A verifier built with `--pack-state off` explored about a fifth more states in the same time under that load (4.49 against 3.67 million after about 300 s on 3 threads), but both were stopped before the proof and the option was not adopted.

Cover properties show that each run reaches the faults it keeps. In `host_link_restart` a batch frame is left open by the host's restart in 146,688 states and the bridge clock stops in a running list in 182,336. A list on both buffers ends in 464 states of `host_link`. In `host_link_faults` the bridge clock stops in a running list in 318,496 states, the transmit timeout fires in one in 2,452,848, and a list ends in 13,680.

The two variants show that the cut runs still find errors. With `HOST_WAITS_AFTER_RESTART: 0` the host restarts inside a batch frame and opens a session at once, and its `SESSION` is taken as the cut frame's payload:

```
Rule "host restarts inside a batch frame" fired.
Rule "host opens a session" fired.
Rule "dispatcher takes a frame" fired.
Rule "dispatcher takes a frame" fired.
Assertion failed: a frame was read as payload of another
```

With neither the nonce nor the drained give-up, a host that gives up twice takes the `SESSION_ACK` of its first session as the answer to its third, since session numbers are taken modulo 2.

The runs leave out the host's restart inside a batch frame together with the transmit timeout while both buffers are in use. Lists 1 and 3 keep that pair with one buffer. Every other pair of link faults is checked on list 0, and the stopped clock and the transmit timeout also together in list 2.
