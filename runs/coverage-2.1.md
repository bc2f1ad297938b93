# Line coverage of release 2.1

The coverage step of the release run (`make -j10 full` on a clean clone of
9a5d4bf) is `python3 tools/run_sim.py top all --sim verilator --coverage`. It
builds the top-level testbench with `--coverage-line`, runs every case and
variant and merges the `coverage.dat` of each run with `verilator_coverage
--write-info`. The merge holds 155 runs: 133 top-level cases and variants
(the training cases, their sweep variants and the four CI points of each
reset phase sweep among them) and the 22 stages of the 12 boot cases. Every
run passed. Only files under `rtl/` are counted, and the unit testbenches
are not merged.

Line coverage is 99.1% (3,897 of 3,934 lines), above the 90% bar. From
`coverage.txt`:

```
  96.8%     152 /    157  rtl/boot/boot_ctrl.v
  98.9%     184 /    186  rtl/boot/flash_ctrl.v
   0.0%       0 /     17  rtl/engine/crc32c_64.v
  99.3%     442 /    445  rtl/engine/desc_seq.v
  99.1%     461 /    465  rtl/host/host_dispatch.v
  84.6%      11 /     13  rtl/host/status_leds.v
  98.0%      99 /    101  rtl/host/usb_fifo_if.v
  99.3%     143 /    144  rtl/host/usb_train.v
  98.9%      91 /     92  rtl/top/phase_ctrl.v
 100.0%     147 /    147  rtl/sdram/sdram_train.v
  99.1%    3897 /   3934  all of rtl/
```

| Run | Commit | Lines covered | Coverage |
|---|---|---|---|
| Release 1.0 (`make -j10 full`) | f3322c3 | 2,985 of 3,070 | 97.2% |
| Release 2.0 (`make -j10 full`) | c4a9c54 | 3,290 of 3,334 | 98.7% |
| Release 2.1 (`make -j10 full`) | 9a5d4bf | 3,897 of 3,934 | 99.1% |

`crc32c_64.v` holds one function that Verilator inlines into its callers, so
its lines are counted there. The uncovered lines:

| Lines | What no top-level case reaches |
|---|---|
| `boot_ctrl.v` 256-257, 276-278 | a flash command error while the attempt slot or the confirmation is programmed; the boot control unit bench drives both, but its lines are not merged |
| `flash_ctrl.v` 430-431, `desc_seq.v` 778-779, `host_dispatch.v` 754-755 | the `default` arm of a state machine whose states are all decoded |
| `desc_seq.v` 913 | the name of `SESSION_ABORT` in a simulation-only display function |
| `host_dispatch.v` 712-713 | a training register read for `SESSION_ACK` that a pending frame cut stops while the bus answers |
| `status_leds.v` 36-37 | the heartbeat toggle after 2^25 bus cycles (0.67 s) |
| `usb_fifo_if.v` 147-148 | the receive FIFO filling in the cycle that `oe_n` falls; `smoke_engine_reset` failed before the bridge rechecked the room there and passes now, but the merged run does not show the branch taken |
| `usb_train.v` 199 | a bridge step that ends on its time-out; no merged run ends a step that way, although the interface chapter describes it for a host without the preamble |
| `phase_ctrl.v` 76 | a loss of lock while the lock cycles are counted; the unit bench `phase_ctrl_relock` drives it |
