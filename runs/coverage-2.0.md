# Line coverage of release 2.0

The release run was `make -j10 full` on a clean clone of c4a9c54. Its
coverage step, `python3 tools/run_sim.py top all --sim verilator --coverage`,
builds the top-level testbench with Verilator 5.046 and `--coverage-line`,
runs every case and merges the `coverage.dat` of each run with
`verilator_coverage --write-info`. The merge holds 101 runs: 79 top-level
cases and variants, and the 22 stages of the 12 boot cases on the golden and
update builds. Every run passed. A line counts as covered when any run
executed it, and only files under `rtl/` are counted.

Line coverage is 98.7% (3,290 of 3,334 lines), above the 90% bar. The new
top-1 unit is covered in full (84 of 84 lines). From `coverage.txt`:

```
  96.8%     151 /    156  rtl/boot/boot_ctrl.v
   0.0%       0 /     17  rtl/engine/crc32c_64.v
  97.3%     392 /    403  rtl/engine/desc_seq.v
 100.0%     198 /    198  rtl/engine/fp_accum.v
 100.0%      84 /     84  rtl/engine/top1_unit.v
 100.0%     244 /    244  rtl/engine/weight_unpack.v
  98.7%     229 /    232  rtl/host/result_merge.v
  98.7%    3290 /   3334  all of rtl/
```

| Run | Commit | Lines covered | Coverage |
|---|---|---|---|
| Release 1.0 (`make -j10 full`) | f3322c3 | 2,985 of 3,070 | 97.2% |
| Release 2.0 (`make -j10 full`) | c4a9c54 | 3,290 of 3,334 | 98.7% |

## Lines not covered

`crc32c_64.v` holds one function that Verilator inlines into its callers, so
its 17 lines count as never executed, as in release 1.0. `sdram_phy.v`
instantiates only I/O primitives and has no line points.

| Lines | Cause |
|---|---|
| `boot_ctrl.v` 253-254, 273-275 | a flash command error while the attempt slot or the confirmation is programmed; the boot cases fail only the record and confirmation writes |
| `flash_ctrl.v` 418-419, `desc_seq.v` 762-763, `host_dispatch.v` 694-695 | default branches of full state cases, unreachable |
| `desc_seq.v` 635-691 (five `halt_outside` calls) | a channel error, link loss or host abort that arrives during the few cycles the sequencer spends in its decode, check and issue states; the cases meet these events while it waits or fetches |
| `result_merge.v` 346 | a handover cut by an abort; no committed case lands an abort inside a handover's nine words (an abort sweep over every phase of a handover passed but is not committed, see the known issues) |
| `result_merge.v` 362-363 | the order key of -0, which the accumulator never writes |
| `status_leds.v` 36-37 | the heartbeat toggle after 2^25 bus cycles (0.67 s) |
| `uart_log.v` 43-44 | a log drop count above one while the UART is busy |
