# Line coverage of release 1.0

The release run was `make -j10 full` on a clean clone of f3322c3. Its
coverage step, `python3 tools/run_sim.py top all --sim verilator --coverage`,
builds the top-level testbench with Verilator 5.046 and `--coverage-line`,
runs every case and merges the `coverage.dat` of each run with
`verilator_coverage --write-info`. The merge holds 66 runs: the 35 top-level
cases, 12 disturbance variants of three of them, and the 19 stages of the 10
boot cases on the golden and update builds. Every run passed. A line counts
as covered when any run executed it, and only files under `rtl/` are counted.

Line coverage is 97.2% (2,985 of 3,070 lines), above the 90% bar. The
results are in `build/tb/verilator/top_rtl_coverage/` (`coverage.info` and
`coverage.txt`). From `coverage.txt`:

```
  94.2%     147 /    156  rtl/boot/boot_ctrl.v
   0.0%       0 /     17  rtl/engine/crc32c_64.v
  92.2%     341 /    370  rtl/engine/desc_seq.v
  95.8%     408 /    426  rtl/host/host_dispatch.v
  97.2%    2985 /   3070  all of rtl/
```

| Run | Commit | Lines covered | Coverage |
|---|---|---|---|
| Last recorded run (`make coverage`) | a3a7636 | 2,615 of 2,945 | 88.8% |
| Release run (`make -j10 full`) | f3322c3 | 2,985 of 3,070 | 97.2% |

## Per unit

`sdram_phy.v` instantiates only I/O primitives, so Verilator gives it no line
points and it does not appear in `coverage.info`.

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| `rtl/boot/boot_ctrl.v` | 147 | 156 | 94.2% |
| `rtl/boot/flash_ctrl.v` | 178 | 180 | 98.9% |
| `rtl/boot/flash_spi.v` | 50 | 50 | 100.0% |
| `rtl/common/async_fifo.v` | 41 | 41 | 100.0% |
| `rtl/common/async_fifo_bram.v` | 62 | 62 | 100.0% |
| `rtl/common/pipe_stage.v` | 14 | 14 | 100.0% |
| `rtl/common/pulse_sync.v` | 9 | 9 | 100.0% |
| `rtl/common/reset_sync.v` | 5 | 5 | 100.0% |
| `rtl/common/sync_bits.v` | 7 | 7 | 100.0% |
| `rtl/engine/act_bank.v` | 25 | 25 | 100.0% |
| `rtl/engine/crc32c_64.v` | 0 | 17 | 0.0% |
| `rtl/engine/desc_seq.v` | 341 | 370 | 92.2% |
| `rtl/engine/fp_accum.v` | 161 | 161 | 100.0% |
| `rtl/engine/fp_add.v` | 96 | 96 | 100.0% |
| `rtl/engine/fp_convert.v` | 47 | 47 | 100.0% |
| `rtl/engine/fp_leading_zeros.v` | 8 | 8 | 100.0% |
| `rtl/engine/mac_array.v` | 92 | 92 | 100.0% |
| `rtl/engine/seq_event_fifo.v` | 14 | 14 | 100.0% |
| `rtl/engine/seq_fetch.v` | 43 | 43 | 100.0% |
| `rtl/engine/weight_unpack.v` | 234 | 238 | 98.3% |
| `rtl/host/host_dispatch.v` | 408 | 426 | 95.8% |
| `rtl/host/host_if.v` | 3 | 3 | 100.0% |
| `rtl/host/link_monitor.v` | 47 | 47 | 100.0% |
| `rtl/host/perf_counters.v` | 25 | 25 | 100.0% |
| `rtl/host/reg_bus.v` | 93 | 93 | 100.0% |
| `rtl/host/result_merge.v` | 116 | 116 | 100.0% |
| `rtl/host/status_leds.v` | 11 | 13 | 84.6% |
| `rtl/host/uart_log.v` | 89 | 91 | 97.8% |
| `rtl/host/usb_fifo_if.v` | 102 | 102 | 100.0% |
| `rtl/mxv_channel.v` | 21 | 21 | 100.0% |
| `rtl/mxv_top.v` | 9 | 9 | 100.0% |
| `rtl/sdram/sdram_ctrl.v` | 478 | 480 | 99.6% |
| `rtl/sdram/sdram_phy.v` | 0 | 0 | no line points |
| `rtl/top/aux_arbiter.v` | 2 | 2 | 100.0% |
| `rtl/top/clk_rst.v` | 7 | 7 | 100.0% |
| all of `rtl/` | 2,985 | 3,070 | 97.2% |

## Uncovered lines

Line numbers are those of f3322c3. Where a short case would reach a line, the
reason names it.

| Unit | Lines | Reason |
|---|---|---|
| `crc32c_64.v` | 8-15, 20-28 | The functions `step64` and `input_mask` are called only for the localparam `MASK`, so they are evaluated at elaboration and never run. The XOR network built from them has no line point of its own and checks every tile, including the `CRC_MISMATCH` halts of crc_restart and halt_during_batch. |
| `desc_seq.v` | 331 | `error_channel` for `err_valid` of `??10`, an error in channel 1 while channel 0 has none. Every planted channel fault is in channel 0 (crc_restart, halt_during_batch, regs_uart_log) or channel 2 (pack_tag_mismatch). pack_tag_mismatch with the foreign quarter in channel 1 would reach it. |
| `desc_seq.v` | 540-544, 551-559 | A second abort source (`err_valid`, a link loss, `session_abort` or the abort bit of `SEQ_CTRL`) that arrives in `ST_CLEAR` or `ST_LOG` is held in `queued` and starts a new abort from `ST_STOPPED`. Both states last only a few cycles after `abort` falls, and no case places a source there. |
| `desc_seq.v` | 582, 590-591, 610-611, 624-625, 635 | `halt_outside` in `ST_DECODE`, `ST_CHECK`, `ST_SIZE`, `ST_ACT` and `ST_ISSUE`. These states last one cycle, at most 12 for `ST_SIZE` and until every channel takes its job for `ST_ISSUE`. In every run an outside source found the sequencer in `ST_STOPPED`, `ST_LOAD` or `ST_WAIT`, where the same task is covered. |
| `desc_seq.v` | 612-613 | `BAD_RANGE` from the size check, when channel 0's quarter would end past 0x1FFFFFF (`size_sum[25]`). bad_range provokes `BAD_RANGE` only through the field checks (K = 8,224). A `MATVEC` with base 0x1FFFF00, N = 64 and K = 256 would reach it. |
| `desc_seq.v` | 648-649 | `BAD_ACT_REF` from `ACTWAIT`, when the named buffer is full with another sequence number. bad_act_ref provokes the code only through `MATVEC` (line 627). An `ACTWAIT` for batch 9 while buffer 0 holds batch 1 would reach it. |
| `desc_seq.v` | 698-699 | Default arm of the state case. `state` has 4 bits and 11 states are defined. |
| `host_dispatch.v` | 304-306 | Second entry of the read-back word buffer. It fills only when a channel returns a word while the first entry waits, which needs `ans_ready` low (transmit FIFO full) during a `READ_DATA` body. Every read-back made under a host stall (actwait_partial_fence, tx_timeout_session, reset_weights) has 1,020 words and fits the bridge's 1,024-word buffer. A read-back of about 2,000 words under a host stall would reach it. |
| `host_dispatch.v` | 509 | `check_delay` is raised to 2 when the last collected word comes four or more cycles after the type word, so that the registered payload checks settle. In every case the first payload words follow the type word back to back, and the pauses of several_tiles and halt_during_batch fall at words 40 and 20 of a `BATCH`. A frame paused right after its type word would reach it. |
| `host_dispatch.v` | 522-525, 530-533, 536-539 | `BAD_FRAME` from the payload checks: a `LOAD` with reserved bits set or an end past 0x1FFFFFF (`load_ok`), a `READBACK` with reserved bits set, a count of 0 or above 65,532, or an end past 0x1FFFFFF (`read_ok`), and a `BATCH` whose length is not 1 + 33 K/32 or whose word 0 has bits 31 to 9 set (`batch_length_ok`, `header_ok`). discard gives `BAD_FRAME` only for faults seen in the type word. One frame of each kind added to discard would reach them. |
| `host_dispatch.v` | 694-695 | Default arm of the parser state case. `state` has 5 bits and 20 states are defined. |
| `boot_ctrl.v` | 209-210 | Golden decision `NOT_VERIFIED`, a record with the magic and flags bit 0 set. No boot case writes such a record. A golden stage on that flash would reach it. |
| `boot_ctrl.v` | 211-212 | Golden decision `RECORD_FULL`, a verified record with bit 0 cleared in all 240 slots. No boot case writes such a record. A golden stage on that flash would reach it. |
| `boot_ctrl.v` | 253-254 | `FLASH_ERROR` on the slot program, when its busy poll times out. boot_flash_timeout hangs operation 0, so the record read fails first. A golden stage on a flash with a verified record and `+flash_hang=1` (the attempt program) would reach it. |
| `boot_ctrl.v` | 273-275 | `FLASH_ERROR` on the read-back of the slot. The poll before that read follows the program's own poll, which has just seen the part idle, so the part must turn busy in between. Only a host flash command taken between the two boot commands and then hung can do that, and no case does. |
| `weight_unpack.v` | 362-365 | `CHANNEL_RESET`, raised when `sdram_ready` is low while the job queue holds a job. A reset of the SDRAM domain also holds the engine in reset (`engine_hold` in `clk_rst.v`) and empties the queue, so only a reinitialise through `SDRAM_CTRL` can do it. reset_weights reinitialises the channels only between lists. A reinitialise written while a list of `MATVEC` runs, as in reg_read_running, would reach it. |
| `flash_ctrl.v` | 409-410 | Default arm of the `step` case. `step` has 3 bits and 5 steps are defined. |
| `status_leds.v` | 36-37 | Heartbeat toggle after `HEARTBEAT_HALF` (16,666,667 bus cycles, 333 ms). The testbench keeps the default and the longest run ends at 16 ms. |
| `uart_log.v` | 43-44 | Count of records dropped while the 16-entry queue is full. A line of 24 characters at 115,200 baud takes about 2.1 ms, and no case logs records fast enough to fill the queue. About twenty malformed frames in a row within one session would reach it. |
| `sdram_ctrl.v` | 966-967 | `FIFO_FULL` cycle category, a stream with words left and no stream FIFO credit (`stream_credit_q` low). In every case the engine kept enough room in the stream FIFO, the cases that stall the host included. The unit testbench `tb_sdram_ctrl.v` checks `FIFO_FULL` cycles under a slow drain, but unit runs are not part of this merge. |

## Not checked

Only line coverage was measured, and the unit testbenches and the gate-level
smoke test do not contribute to it. The following uncovered lines sit on
paths that real traffic or a real flash can take, and have no test yet:

- `host_dispatch.v` 509, the guard for frames whose first payload words arrive late
- `host_dispatch.v` 522-539, the payload checks of `LOAD`, `READBACK` and `BATCH`
- `host_dispatch.v` 304-306, the read-back buffer under transmit back-pressure
- `desc_seq.v` 540-559, an abort source held while the previous abort closes
- `desc_seq.v` 612-613 and 648-649, `BAD_RANGE` by size and `BAD_ACT_REF` from `ACTWAIT`
- `weight_unpack.v` 362-365, `CHANNEL_RESET`
- `boot_ctrl.v` 209-212, the golden decisions `NOT_VERIFIED` and `RECORD_FULL`
- `boot_ctrl.v` 253-254, `FLASH_ERROR` on the slot program

`FIFO_FULL` (`sdram_ctrl.v` 966-967) is checked only by the unit testbench.
The other uncovered lines are functions evaluated at elaboration, default
arms that no state value reaches, a heartbeat longer than any run, a task
already covered in other states, the drop count of the error log, a lone
channel 1 fault (`desc_seq.v` 331), and a flash error on the slot read-back
that needs a hung host command (`boot_ctrl.v` 273-275).
