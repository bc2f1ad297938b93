# Planted faults over every unit

`tools/mutate.py` now draws the same number of lines from each of its 15
units, so the planted-fault table reaches every part of the design and the
pin plan. The draw with seed 2026 added two rows for each unit (rows 7 to
36) to the six rows already in `tests/mutants.tsv`, and the table as drawn
was kept before any row was run. Rows shown equivalent were replaced by
draws for their own unit with seeds 2027, 2028 and 2029 (rows 37 to 42).
Every row ran on the RTL of 86191e1 in Verilator 5.046, each in its own copy
of the working tree.

```
python3 tools/mutate.py draw --seed 2026 --per-unit 2
SIM_JOBS=2 python3 tools/mutate.py check --scope all --jobs 4
python3 tools/mutate.py draw --seed 2027 --per-unit 1 --units flash_boot link_monitor sdram
python3 tools/mutate.py draw --seed 2028 --per-unit 1 --units flash_boot sdram
python3 tools/mutate.py draw --seed 2029 --per-unit 1 --units sdram
```

A surviving row runs every case, 30 to 45 minutes on the shared machine,
so the whole-draw check was stopped once rows 2 to 21, 23 to 25 and 27
were decided. The other rows ran through the same command on tables of selected rows
(`--table`), three to four copies at a time, on eight cores in all.

Rows 1 to 6 were in the table before this draw, and rows 1 and 3 were not
run again. "Caught by" is the first case that failed.

| Row | Seed | Unit | File | Operator | Outcome | Caught by |
|---|---|---|---|---|---|---|
| 1 | before | registers_log | `uart_log.v` | constant_plus_one | dropped (does not build) | not run |
| 2 | before | sequencer | `desc_seq.v` | constant_plus_one | caught | smoke |
| 3 | before | registers_log | `reg_bus.v` | bit_flip | equivalent | not run |
| 4 | before | constraints | `mxv_top.lpf` | lpf_io_type | caught | check_pins |
| 5 | before | sequencer | `desc_seq.v` | constant_plus_one | caught | crc_restart |
| 6 | before | dispatcher | `host_dispatch.v` | equal_to_unequal | caught | batch_cut_same_session |
| 7 | 2026 | accumulator | `fp_accum.v` | negate_condition | caught | smoke |
| 8 | 2026 | accumulator | `fp_accum.v` | bit_flip | caught | smoke |
| 9 | 2026 | act_bank | `act_bank.v` | and_to_or | caught | k8192 |
| 10 | 2026 | act_bank | `act_bank.v` | negate_condition | caught | smoke |
| 11 | 2026 | clocks_top | `mxv_channel.v` | negate_condition | caught | top1_abort |
| 12 | 2026 | clocks_top | `mxv_top.v` | and_to_or | survived, then caught | boot_not_ready (new case) |
| 13 | 2026 | constraints | `mxv_top.lpf` | lpf_move_pin | caught | check_pins |
| 14 | 2026 | constraints | `mxv_top.lpf` | lpf_move_pin | caught | check_pins |
| 15 | 2026 | crossing_cells | `gray_sync.v` | negate_condition | caught | smoke |
| 16 | 2026 | crossing_cells | `fifo_read_pointer.v` | negate_condition | caught | smoke |
| 17 | 2026 | dispatcher | `host_dispatch.v` | equal_to_unequal | caught | smoke |
| 18 | 2026 | dispatcher | `host_dispatch.v` | negate_condition | caught | smoke |
| 19 | 2026 | flash_boot | `flash_spi.v` | bit_flip | survived, equivalent |  |
| 20 | 2026 | flash_boot | `flash_ctrl.v` | bit_flip | caught | boot_attempt_limit |
| 21 | 2026 | link_monitor | `link_monitor.v` | bit_flip | caught | smoke |
| 22 | 2026 | link_monitor | `link_monitor.v` | constant_plus_one | survived, equivalent |  |
| 23 | 2026 | product_array | `mac_array.v` | bit_flip | caught | reinit_during_list |
| 24 | 2026 | product_array | `mac_array.v` | constant_plus_one | caught | smoke |
| 25 | 2026 | registers_log | `reg_bus.v` | constant_plus_one | caught | smoke |
| 26 | 2026 | registers_log | `uart_log.v` | equal_to_unequal | caught | regs_uart_log |
| 27 | 2026 | result_merge | `result_merge.v` | constant_plus_one | caught | smoke |
| 28 | 2026 | result_merge | `result_merge.v` | equal_to_unequal | caught | top1_abort |
| 29 | 2026 | sdram | `sdram_ctrl.v` | constant_plus_one | survived, equivalent |  |
| 30 | 2026 | sdram | `sdram_ctrl.v` | negate_condition | survived, then caught | counters_idle (new case) |
| 31 | 2026 | sequencer | `desc_seq.v` | constant_plus_one | caught | actwait_other_batch |
| 32 | 2026 | sequencer | `desc_seq.v` | and_to_or | survived, then caught | top1_fence_mask (new case) |
| 33 | 2026 | top1 | `top1_unit.v` | and_to_or | caught | top1_abort |
| 34 | 2026 | top1 | `top1_unit.v` | negate_condition | caught | top1_abort |
| 35 | 2026 | unpack_crc | `weight_unpack.v` | constant_plus_one | caught | smoke |
| 36 | 2026 | unpack_crc | `weight_unpack.v` | equal_to_unequal | caught | smoke |
| 37 | 2027 | flash_boot | `boot_ctrl.v` | bit_flip | survived, equivalent |  |
| 38 | 2027 | link_monitor | `link_monitor.v` | bit_flip | caught | smoke |
| 39 | 2027 | sdram | `sdram_ctrl.v` | constant_plus_one | survived, equivalent |  |
| 40 | 2028 | flash_boot | `flash_ctrl.v` | and_to_or | caught | smoke |
| 41 | 2028 | sdram | `sdram_ctrl.v` | constant_plus_one | survived, equivalent |  |
| 42 | 2029 | sdram | `sdram_ctrl.v` | negate_condition | caught | smoke |

| Rows | Active | Caught | Survived | Equivalent | Dropped |
|---|---|---|---|---|---|
| all (1 to 42) | 34 | 34 | 0 | 7 | 1 |
| this draw and its replacements (7 to 42) | 30 | 30 | 0 | 6 | 0 |

Against the cases of the draw's run, 31 of the 34 active rows were caught
(91.2%). The three survivors that are not equivalent each got a case that
catches them (`counters_idle`, `boot_not_ready`, `top1_fence_mask`), so all
34 are caught now. Every unit has at least one caught row. Equivalent and
dropped rows are not counted as active.

## Survivors

Rows 12, 19, 22, 29, 30, 32, 37, 39 and 41 passed every case. Six of
them are equivalent, and the other three are now caught by new cases.

Row 30 (`sdram_ctrl.v`, the `LOAD` branch of the cycle category negated)
put every cycle that matched no earlier category into `LOAD`. The
categories still summed to `CYCLES`, and that sum was the only counter
check. The new case `counters_idle` (`model/cases_mutants.py`) takes a
snapshot of four idle channels after a session and requires `READ_DATA`,
`LOAD`, `ROW_CHANGE`, `STARTUP`, `DESC_FETCH` and `FIFO_FULL` to read
zero, as the interface chapter defines them. It passes on the RTL (46
passed, 0 failed, 15.1 s) and catches row 30.

    channel 0 counters: read 0 load 0 refresh 14254 row 0 startup 0 descriptor 0 fifo_full 0 no_work 135793 cycles 150047

Rows 19, 22, 29, 37, 39 and 41 are equivalent, with the reason in the
status column, and each was replaced by a draw for its unit. Four of them
change a reset or initial value that is overwritten before it is read
(rows 19, 37, 39 and 41), row 22 moves one state code to an unused value,
and row 29 changes `sd_a[0]` in the first SDRAM cycle after configuration
only, while CKE is low and the command is a NOP. The SDRAM unit needed
three replacement draws and the flash unit two, because most of their
candidate lines are reset assignments.

Row 12 (`mxv_top.v`, `image_ready` built with `||` instead of `&&`)
differs only while PLL B is locked and a channel's SDRAM is not ready, or
the reverse. No host access in the testbench falls in such a window. The
bridge leaves reset 1 ms after configuration, and the SDRAM has been ready
since 102 us. A reinitialisation keeps `ready` low for about 30 SDRAM
cycles, and a forced SDRAM reset or a PLL lock drop stops the host script
or drops the link. The fault is not equivalent, because a confirm key
written during a reinitialisation would be taken. A testbench hook that
holds one channel's `ready` low while the host reads bit 7 of
`BOOT_STATUS` catches it: the testbench plusarg `+not_ready=1` forces
channel 1's engine-side ready flag low, and the case `boot_not_ready`
expects `BOOT_STATUS` to read `0x201` (bit 7 clear). Without the force the
case fails (negative test `boot_not_ready +not_ready=0`), and with row 12
applied it fails too.

Row 32 (`desc_seq.v`, the top-1 entry allocation taken on `matvec_start
|| top1`) writes the entry's channel mask and the allocation registers on
every `MATVEC` start and whenever the top-1 bit is set. The allocation
registers are read only with `top1_alloc`, which is unchanged, and a free
entry's mask is written again when it is allocated. Only with all four
entries busy does the allocation pointer name a busy entry. A fifth top-1
`MATVEC` waiting there changes nothing, because no `FENCE` is evaluated
while it waits, but a non-top-1 `MATVEC` replaces that entry's mask, so a `FENCE` whose
mask meets only the old mask stops waiting for that job's `TOP1` frame. No
case issues a non-top-1 `MATVEC` while four top-1 jobs are in flight and
then fences part of the channels. The card model settles every queued job
at any `FENCE`, whatever its mask, so the case `top1_fence_mask` marks the
frames that the partial fence does not wait for as optional. Four top-1
jobs hold every entry behind a stalled host, a score `MATVEC` on channel 0
follows, then `FENCE 0x2` and a bad opcode. The first job's `TOP1` frame
must leave before the halt. With row 32 applied the fence passes at once,
the halt drops that frame, and the case fails with `record 3 (TOP1) never
arrived`.

## Changes to the check

Four faults of `tools/mutate.py` itself were found and fixed before or
during the run, each with a case in `tests/test_mutate.py`.

- Any failing detector command counted as a catch. A copy without one of
  its case files, a missing tool or a crash would have "caught" every
  mutant. A row is now caught only by a line `FAIL top ...` from the
  simulation runner or `FAULT ...` from the pin check, and anything else is
  an error.
- The copy took only committed files, while the case list was read from the
  working tree. A new, uncommitted case folder was therefore missing in
  every copy and caught every mutant through the missing file. The copy now
  takes the working tree as `git ls-files --cached --others
  --exclude-standard` lists it.
- The case list left out the reset variants that `make sim` runs (domain
  resets and clock stops in mid-traffic). They now follow the cases, so a
  fault that only a reset in mid-traffic shows is still caught.
- A line that two operators match could be drawn twice in one unit. A
  repeated line is now replaced by another draw, which left the draw of seed
  2026 unchanged. `--units` was added for the replacement draws.

## CI subset

Rows 2, 4, 5, 6, 7 and 14 have scope `ci` and run in `make mutants`.
Rows 2 and 7 are caught by smoke, row 5 by `crc_restart` (the 14th case),
row 6 by `batch_cut_same_session` (the 10th) and rows 4 and 14 by the pin
check, so CI gains one more Verilator build and smoke run for row 7. The
set was not timed in CI in this run. The other 28 active rows have scope
`full` and run in `make mutants-full`.

## Not run or not decided

- Row 12 was shown caught by the check itself on a table of rows 4, 12
  and 14 (`3 of 3 active rows caught`, row 12 by `top boot_not_ready`).
  Row 32 was shown caught by running `top1_fence_mask` on the mutant
  (`record 3 (TOP1) never arrived`), not by a second run of the whole
  check.
- Rows 2 to 36, except 26, ran before the reset variants joined the
  detector, and most of them before `counters_idle` existed. Rows caught
  then are caught by the same case now. For the rows that passed every case (12, 19, 22, 29 and
  32), the variants and `counters_idle` were run afterwards on the same
  mutants through the check's own row function, and every one passed. Row
  22 ran its first 60 cases in the stopped whole-draw check and the rest
  in that way.
- The `ci` set was not timed as a whole.
- The gate-level, four-state and full-length runs are not part of any
  detector, so a fault that only they would show is not counted.

## Release 2.1 draw

`python3 tools/mutate.py draw --seed 2121 --per-unit 1 --scope full` over the
units that release 2.1 changed (training, SDRAM, sequencer, dispatcher,
result merge, top-1 with the shared order key, flash and boot, clocks and
top, registers and log) added rows 43 to 51. Row 2 was dropped because the
release count it changed became the gathered job counts of `desc_seq`. The
`training` unit now names `phase_ctrl.v`, `sdram_train.v` and `usb_train.v`.

The release run at 9a5d4bf checked the whole table (`--scope all`, four
copies). When the run was recorded, 39 of its 42 active rows were decided and
every one was caught, among them rows 44 (`host_dispatch.v`), 45
(`flash_ctrl.v`), 47 (`result_merge.v`), 48 (`sdram_ctrl.v`), 50
(`top1_unit.v`) and 51 (`phase_ctrl.v`) of the new draw. Rows 43
(`mxv_channel.v`), 46 (`uart_log.v`) and 49 (`desc_seq.v`) were still running
and are not decided; a row that survives every case takes longest, so each
may be a survivor.

## Rows 43, 46 and 49 decided

Each row ran through the check on a table of its own, holding the row and
the two pin rows 4 and 14 with scope `ci`, because the check needs three
active rows and one in the constraints. The tables were built from
`tests/mutants.tsv` at 3ff8ccc and run side by side, each as

```
SIM_JOBS=3 python3 tools/mutate.py check --table <rows 4, 14 and the row> --scope ci --jobs 2
```

| Row | File | Outcome | Decided by |
|---|---|---|---|
| 43 | `mxv_channel.v` | equivalent | the reason below; no case failed on it |
| 46 | `uart_log.v` | survived, then caught | `uart_log_burst` (new case) |
| 49 | `desc_seq.v` | caught | `batch_cut_same_session` (15th case of the check) |
| 52 | `mxv_channel.v` | caught | `smoke`, check at 3d05056 (run on that change over 3ff8ccc) |

Row 49 (`release_wait[1]` kept while the buffer is not full) is not
equivalent. `buf_release` pulses only for a full buffer, so the mutated
term is false in the one cycle that could set `release_wait[1]`, and the
flag stays clear. NOTIFY is then pushed one cycle earlier, in the cycle in
which `host_dispatch` queues `BUFFER_FREE`. The event FIFO shows it valid
in the same cycle as `free_active` rises, and after a `RESULT` frame the
round robin of `result_merge` reaches the event source (4) before the
answer source (5), so NOTIFY leaves first. `several_tiles` run on the same
mutant shows it:

    ERROR record 10 (BUFFER_FREE) mismatch in word 1 at 1137685000: expected 88010002 received 85010001

The same reading shows how narrow the order is in the RTL. If
`host_dispatch` is sending one of its own answers (`BATCH_ACK`,
`REG_DATA`, `READ_DATA`) when a release comes, `free_active` waits until
that answer ends, and in the cycle after it `ans_valid` is low while a
NOTIFY pushed meanwhile is valid, so NOTIFY would leave ahead of
`BUFFER_FREE`. The card model keeps host frames away from a running list,
so no case places an answer there, and this was not simulated.

Row 46 (`record` loaded on `!request || !copied && !queue_empty`) reloads
`record` from the queue head whenever the queue is not empty and `copied`
is low, also while `request` is high. A record that waits in `record` while
the previous line is sent (2.08 ms) is overwritten by a later record, so it
is lost and the later one is sent twice. Only cases with `uart.mem` check
the lines, and the only one, `regs_uart_log`, idles 2.5 ms after every
record, so its queue never holds two. The check at 3ff8ccc passed the first
14 cases (`smoke` to `batch_busy`) and was then stopped. The new case
`uart_log_burst` (`model/cases_mutants21.py`) sends a malformed `REG_READ`,
a `BATCH` for the full buffer 0 and a second malformed `REG_READ` back to
back, so three records (`BAD_FRAME`, `BATCH_BUSY`, `BAD_FRAME`) meet in the
queue. It passes on the RTL at 5920a32, run on that change over 3ff8ccc (14 passed, 0 failed, 8 ms of card
time). Run with `tools/run_sim.py top uart_log_burst --sim verilator` in the
check's copy of row 46, it fails:

    ERROR uart at 5265389000: log line 2 is code 10 address 1ffffff channel 7 tile ffff dropped 0, expected code 12 address 1ffffff channel 7 tile ffff

Row 43 (`credit_stall` reset to 1) is equivalent, and its status gives the
reason. `credit_stall` holds the reset value only while the channel's
`rst_sdram` is high. That reset comes only from `arst_sdram`, which also
sets `engine_hold` in `clk_rst` asynchronously, or from the testbench's
forced sdram reset, which forces `engine_hold` in the same step. The
channel's `rst_engine` follows `arst_engine` at once, so
`credit_stall_sync` is held in reset. At the first `clk_sdram` edge after
`rst_sdram` falls, `credit_stall` is reloaded from `cycle_cat`.
`engine_request_sync` leaves reset at that same edge still showing 1, so
`engine_hold` can clear two edges later at the earliest, and
`rst_engine` then takes three more `clk_engine` edges to fall. The reset
value therefore never reaches a flop that is out of reset. The cases that
reset the sdram domain were run directly on the mutant first, and every one
passed: `reset_traffic_sdram`, `reset_traffic_oscillator`,
`smoke_sdram_reset`, `smoke_board_reset`, `top1_traffic_sdram`,
`reset_phase_00`, `reset_phase_06`, `reset_phase_09`,
`train_sdram_outside_sdram_09` and `train_sdram_outside_lock_00`. The check
then passed its first 48 cases (`smoke` to `regs_running`) while the
cases from the end of its order were run directly, and both were then
stopped. In all, 96 of the check's 145 cases and `uart_log_burst` passed
on the mutant and none failed. The 49 cases from `regs_uart_log` to
`train_sweep_late` in the check's order were not run on it. Row 52 (seed
2122, `frame_sent` built with `||`) was drawn for the unit `clocks_top` and
committed before it ran:

```
python3 tools/mutate.py draw --seed 2122 --units clocks_top --per-unit 1 --scope full
```

Row 46 was then taken through the check at 9104866, after the check began
to run a copy's cases side by side and stop at the first failure. A table
of rows 4, 14 and 46 (all with scope ci) gave:

```
python3 tools/mutate.py check --table <rows 4, 14, 46> --scope ci --jobs 3
mutant 46 and_to_or in rtl/host/uart_log.v: caught, top uart_log_burst
3 of 3 active rows caught (100.0%), scope ci; table: 0 equivalent, 0 dropped
```

Row 43 was not run on every case, as listed above.

## Whole table at f5158d3

`make mutants-full` on the clean clone of the layout run (f5158d3), at
nice 12 beside the other release targets, the planted-fault copies four
at a time:

```
mutant 49 equal_to_unequal in rtl/engine/desc_seq.v: survived, every detector command passed
mutant 53 bit_flip in rtl/common/pulse_sync.v: survived, every detector command passed
mutant 54 bit_flip in rtl/common/fifo_write_pointer.v: survived, every detector command passed
39 of 42 active rows caught (92.9%), scope all; table: 8 equivalent, 4 dropped
```

Row 49 was caught at 3ff8ccc through the order of `NOTIFY` and
`BUFFER_FREE`. NOTIFY now also waits for `free_waiting`, and
`release_wait[1]` is high only in the cycle after `buf_release`, when the
dispatcher already shows the buffer empty (so `act_ready` and `act_other`
are false) and `free_waiting` is high, so the row is now equivalent. Row 54
(`initial wr_open = 1'b1`) is equivalent, because `wr_open` is cleared
asynchronously by its side's reset request, which is held from
configuration until the PLL locks. Rows 55 (seed 2123, sequencer) and 56
(seed 2124, crossing cells) were drawn in their place and committed before
they ran. A table of rows 4, 14, 55 and 56 at scope ci, on the tree of
f5158d3 with the two draws:

```
python3 tools/mutate.py check --table <rows 4, 14, 55, 56> --scope ci --jobs 4
mutant 55 negate_condition in rtl/engine/desc_seq.v: caught, top abort_entry_wait
mutant 56 and_to_or in rtl/common/async_fifo.v: caught, top abort_sweep_crc
4 of 4 active rows caught (100.0%), scope ci; table: 0 equivalent, 0 dropped
```

Row 53 (`dst_toggle_last` reset to 1 in `pulse_sync`) is a real survivor.
The destination pulse is high while the destination is in reset and in the
first cycle after it, so an SDRAM reinitialise request (`reg_bus`) or a
counter snapshot (`perf_counters`) can fire once at a reset release. No
case looks for either, and none was written here.

| Rows | Outcome |
|---|---|
| 42 active after the two replacements | 41 caught, row 53 survived |
| 10 equivalent | 8 before, rows 49 and 54 now |

## Controller aux take (e383059)

The cycle category of `sdram_ctrl` is now chosen from kept terms, so the
line of row 30 (its load condition, negated) is gone and the row is
dropped. Row 57 (seed 2125, `s1_mode` built with `||`) was drawn for the
`sdram` unit in its place and committed before it ran:

```
python3 tools/mutate.py draw --seed 2125 --units sdram --per-unit 1 --scope full
python3 tools/mutate.py check --table <rows 4, 14, 42, 48, 57 at scope ci> --scope ci --jobs 3
mutant 42 negate_condition in rtl/sdram/sdram_ctrl.v: caught, top abort_sweep_crc
mutant 48 bit_flip in rtl/sdram/sdram_ctrl.v: caught, top smoke
mutant 57 and_to_or in rtl/sdram/sdram_ctrl.v: caught, top smoke
5 of 5 active rows caught (100.0%), scope ci; table: 0 equivalent, 0 dropped
```

Rows 42 and 48 are the other active rows of the controller, run again on
the changed file. The rest of the table was not run again.

| Rows | Outcome |
|---|---|
| 42 active after row 30 was dropped and row 57 drawn | 41 caught at f5158d3 or e383059, row 53 survived |
