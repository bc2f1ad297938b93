# Out-of-context timing of the units

Each unit was synthesized alone (yosys synth_ecp5 -nowidelut) inside a
wrapper that registers its ports, and placed and routed with nextpnr-ecp5
0.11.1 --85k --package CABGA756 --speed 8 --out-of-context, against a clock
about a third above its operating clock. The wrappers of the SDRAM
controller and of the channel are in `flow/ooc`, and `make ooc` reruns their
rows on seeds 1 to 4. The other units' wrappers were kept in the build tree
only, so their rows cannot be rerun from a checkout.

| Unit | Target | Fmax by seed (MHz) | LUT4 | FF | DP16KD | Result |
|---|---|---|---|---|---|---|
| fp_accum | 120 | 156.6, 159.2, 155.7, 161.9 | 3,175 (+272 CCU2C) | 3,567 | 2 | met |
| mac_array | 120 | 222 to 235 | 3,750 | 4,089 | 0 | met |
| weight_unpack | 120 | 163 to 170 | 1,489 | 1,134 | 0 | met |
| act_bank | 120 | 195 to 197 | 2 | 112 | 33 | met |
| mxv_channel, engine clock | 120 | 121 to 146 | 11,322 | 9,905 | 37 | met |
| mxv_channel, sdram clock | 167 | 125 to 131 | | | | missed |
| sdram_ctrl, first version | 167 | 120.0, 118.2, 127.2 | 922 (+82 CCU2C) | 871 | 0 | missed |
| sdram_ctrl, registered flags | 167 | 149.6, 151.2, 147.7 | 1,160 (+96 CCU2C) | 890 | 0 | missed, 18% above 125 |
| sdram_ctrl, four-stage pipeline | 167 | 237.6, 224.0, 219.8, 230.3 | 825 (+82 CCU2C) | 1,163 | 0 | met |
| mxv_channel, sdram clock, four-stage pipeline | 167 | 187.2, 167.6, 179.1, 183.8 | 7,122 (+1,063 CCU2C) | 9,425 | 37 | met |
| mxv_channel, engine clock, same run | 120 | 153.0, 141.7, 143.4, 146.3 | | | | met |
| desc_seq | 120 | 136.8, 128.9, 138.6, 134.6 | 2,413 cells | 1,192 | 0 | met |
| host_if, usb clock | 133 | 151.4, 150.6, 145.4, 157.1 | 1,773 (+267 CCU2C) | 1,395 | 2 | met with registered FIFO pointers |
| host_if, engine clock | 120 | 144.3, 135.2, 125.5, 133.8 | | | | met with registered FIFO pointers |
| reg_bus | 67 | 180.3, 183.8, 187.5, 197.3 | 266 | | 0 | met |
| flash_ctrl | 67 | 130.0 | 675 | 282 | 0 | met |
| boot_ctrl | 67 | 202.2 (golden), 207.7 (update) | 404 | 243 | 0 | met |

The async FIFO with block RAM first reached only 111 to 118 MHz on its write
side, because the Gray decode, the used count, the full flag and the free
count sat in one cycle. Registering the decoded pointers on each side fixed
it (host_if rows above). The SDRAM controller's scheduler was then the one
unit that missed its out-of-context target, by 16 to 19 MHz, with 7 or 8
LUT levels in its plan cycle. The four-stage pipeline below closes it.
nextpnr printed no hold analysis in any of these runs.

## Four-stage controller pipeline

`make ooc BUILD=build/sdram`, nextpnr-ecp5 0.11.1 with `--placer static`,
seeds 1 to 4 side by side. The controller's issue cycle had checked
`abort_req`, `peer_reset` and `reinit` live and fed the bank-timer and
row-match updates through six to seven LUT levels. The controller now
registers every input, plans from a registered snapshot of its state two
cycles ahead, and issues from the plan registers alone. Every command is
followed by three NOPs, except a READ or WRITE after its own ACTIVE and an
AUTO REFRESH after PRECHARGE ALL, which follow after three cycles.

The first channel runs then missed on paths outside the command logic.

```
first run   clk_sdram 153.1 to 161.7 MHz  stream FIFO wr_bin -> used count -> full -> wr_accept -> wr_free (two carry chains)
second run  clk_sdram 164.5 MHz (seed 4)  read pointer Gray decode, a chain of 7 LUTs into rd_bin_sync
third run   clk_sdram 166.3 MHz (seed 2)  S2 kill terms (peer_reset_q, stream history) -> plan_any_q, 8 LUT levels
fourth run  clk_sdram 185.9 MHz (seed 4)  stream FIFO wr_bin -> full compare -> wr_accept -> DP16KD address, 5.38 ns
fifth run   clk_sdram 162.7 MHz (seed 4)  the same path, 6.15 ns, of which 4.47 ns routing to storage.0.0.ADA3
sixth run   clk_sdram 167.6 MHz (seed 2)  read pointer Gray decode (rebuilt as a chain by synthesis) -> next full flag, 5.97 ns
```

The write side of both asynchronous FIFOs now compares the pointers bit by
bit for the full flag, forms both free counts before the write is known,
and decodes each Gray pointer bit as its own reduction. The controller's row
compares are kept as two-bit groups, and the requester checks of S2 are
registered one cycle early. Every change keeps the function, and the FIFO
and controller unit testbenches pass.

| Run | Change before the run | sdram_ctrl (MHz) | channel, sdram clock (MHz) | channel, engine clock (MHz) |
|---|---|---|---|---|
| first | four-stage pipeline, no follow-ups | 198.7, 212.6, 211.2, 211.6 | 153.1, 161.7, 155.8, 145.2 | 153.5, 156.5, 144.0, 154.2 |
| second | follow-ups, FIFO full flag and free counts | 210.4, 210.2, 209.4, 210.2 | 170.3, 167.7, 174.2, 164.5 | 150.8, 154.5, 139.0, 149.1 |
| third | Gray decode, grouped row compares | 213.0, 199.9, 218.2, 208.7 | 182.7, 166.3, 176.8, 172.0 | 152.7, 153.0, 154.7, 153.8 |
| fourth | S2 checks registered early, PRECHARGE ALL waits for tRFC | 233.3, 235.5, 227.7, 234.3 | 192.3, 192.0, 199.0, 185.9 | 135.3, 145.2, 137.2, 145.5 |
| fifth | look-ahead bank and row registered in S1, no FIFO pop in reset | 237.6, 224.0, 219.8, 230.3 | 166.3, 187.8, 188.8, 162.7 | 144.8, 139.2, 133.1, 148.7 |
| sixth | block RAM FIFO's full flag registered from the next pointers | 237.6, 224.0, 219.8, 230.3 | 187.2, 167.6, 179.1, 183.8 | 153.0, 141.7, 143.4, 146.3 |

The fifth run is on the final RTL, after two faults found by directed
testbench cases were fixed (a look-ahead ACTIVE could take the bank of the
chunk after the one it checked, and the command FIFOs were popped in
reset). Its channel missed the three-of-four rule on the SDRAM clock,
because the stream FIFO's write enable reaches the block RAM through the
byte-enable address bits. In the sixth run the full flag of the block RAM
FIFO is a register loaded from the next write pointer and the next
synchronized read pointer, which is the same function one cycle earlier,
and every seed meets 167 MHz. Seed 2 is left with 0.04 ns. The engine clock's
worst paths are in the weight unpacker's CRC and job queue, which this work
did not touch. nextpnr printed no hold analysis for these runs. A full-chip
`make pnr-seeds` of the same working tree, which also held other changes in
progress, met every clock on all four seeds, clk_sdram at 149.12, 161.84,
153.94 and 156.27 MHz. That run has no record of its own, and its crossing
check was not run.


## Running top-1 on the channel side

The working tree was commit 061a50d with the channel side of the running
top-1 added and not yet committed: four result slots in `fp_accum`, the top-1
scan, `top1_unit`, the top-1 job fields in `weight_unpack` and the result port
switch in `mxv_channel`. `flow/ooc` gained a wrapper for `top1_unit` alone and
one for `fp_accum` with `top1_unit` (`accum_top1`), and `run_ooc.sh` takes
the units to run from `OOC_UNITS`. Each unit was run on its own with seeds 1
to 3 side by side, for example `OOC_UNITS=accum_top1 flow/ooc/run_ooc.sh
build/ooc 1 2 3`, with yosys 0.69 and nextpnr-ecp5 0.11.1 `--placer static`.
Cell counts are those of yosys for the wrapper, whose port registers are
included.

| Unit | Target | Fmax by seed 1, 2, 3 (MHz) | LUT4 | FF | DP16KD | Result |
|---|---|---|---|---|---|---|
| top1_unit | 120 | 150.24, 155.52, 149.16 | 586 (+116 CCU2C) | 890 | 0 | met |
| accum_top1 (fp_accum and top1_unit) | 120 | 153.16, 142.55, 149.66 | 3,558 (+391 CCU2C) | 4,713 | 2 | met |
| mxv_channel, engine clock | 120 | 143.37, 133.58, 135.03 | 7,837 (+1,182 CCU2C) | 10,387 | 37 | met |
| mxv_channel, sdram clock | 167 | 165.84, 167.45, 165.70 | | | | missed (1 of 3) |

```
top1_unit  seed 3  candidate_index -> vector compare -> best_value[1] enable, 6.70 ns, 5.05 ns of it routing
accum_top1 seed 1  add_lower total -> leading-zero count, 6.53 ns
accum_top1 seed 2  best_key[2] -> 48-bit compare -> best_key[2] enable, 7.01 ns, 5.54 ns of it routing
channel    seed 3  clk_engine  unpack head_finished -> job_space, 7.41 ns
channel    seed 1  clk_sdram   controller peer_reset_q -> stream_write, 6.03 ns
```

Both new wrappers meet 120 MHz on every seed, by 19% at worst. Inside the
channel the top-1 compare is the worst engine path on seeds 1 and 2. It is
the compare of a vector's candidate with its best, whose result enables the
80 flip-flops of that best. The compare is given one cycle
although a vector's best is written at most every fourth cycle, so the
stage can be split if the full image needs it.

Against the sixth run above on the same seeds, the channel lost 8 to 10 MHz
on the engine clock and fell below 167 MHz on the SDRAM clock on seeds 1 and
3.

| Seed | clk_engine before (MHz) | clk_engine after (MHz) | clk_sdram before (MHz) | clk_sdram after (MHz) |
|---|---|---|---|---|
| 1 | 153.0 | 143.37 | 187.2 | 165.84 |
| 2 | 141.7 | 133.58 | 167.6 | 167.45 |
| 3 | 143.4 | 135.03 | 179.1 | 165.70 |

No SDRAM-side RTL changed. The SDRAM paths that miss are the controller's
stream write and the stream FIFO's write pointer, as in the earlier runs,
and the larger engine side changes their placement. That miss is open and
was not worked on. Seed 4 was not run, nextpnr printed no hold analysis, and
the full image was not placed and routed with the change.

## Sequencer and result merge with the top-1 join

`desc_seq` and `result_merge` were placed and routed alone at 120 MHz on
seeds 1 to 4, each inside a wrapper that registers every port, on commit
061a50d with the sequencer and merge side of the running top-1 added and
not yet committed; that change landed unaltered in 9fdcf0d. The wrappers
were not committed, so this run cannot be repeated from the repository.

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release-1.0 RTL, same wrapper |
|---|---|---|---|---|---|
| `result_merge` | 138.5 | 132.4 | 143.1 | 141.3 | 167.5 (seed 1) |
| `desc_seq` | 134.6 | 123.8 | 121.3 | 120.3 | 127.3 and 135.0 (seeds 2 and 3) |

`desc_seq` meets 120 MHz on seed 4 by 0.3 MHz. Its worst path is release-1.0
logic, from the descriptor words through the opcode check and the `NOTIFY`
and halt decisions into the frame queue. The whole image meets 90 MHz on
every seed (`release-2.0.md`).

## Bridge front end with training, and the phase controller

`usb_fifo_if` and `usb_train` were placed and routed together inside
`flow/ooc/usb_bridge_ooc.v`, which registers every port that is not a
bridge pin, against 133.33 MHz (a 7.5 ns period, a third above the 100 MHz
of `clk_usb`). `phase_ctrl` was run in its existing wrapper against 33.3 MHz.
Both were run with `OOC_UNITS=<unit> flow/ooc/run_ooc.sh build/ooc 1 2 3`,
seeds 1 to 3 side by side, yosys 0.69 and nextpnr-ecp5 0.11.1 `--placer
static`. Out of context there is no I/O logic, so `run_ooc.sh` removes
`syn_useioff` and the pin registers are placed in the fabric. The first
attempt stopped in packing on that attribute.

The first routed run missed on every seed. The worst path began at the
trainer's copy of the previous preamble word, formed its successor through
the 13-bit index adder and the base-or-complement select, compared it with
the incoming word and enabled a pass map bit when the chain was complete.

```
seed 1  trainer.previous[18] -> successor adder -> 32-bit compare -> chain full -> pass_map CE, 8.79 ns
```

The trainer now forms the successor as each word arrives and keeps it in a
register (`expected`), so the next word is checked with a compare alone. The
function is unchanged, and the bridge model's unit testbench passes
(29 checks). The worst paths are then in the choice of the window
(`best_length` to `target`, 6.54 ns) and the receive data into the compare
(6.18 ns on seed 2).

| Unit | Run | Fmax by seed 1, 2, 3 (MHz) | LUT4 | FF | Result |
|---|---|---|---|---|---|
| usb_bridge | successor formed from the previous word | 113.82, 125.96, 116.13 | | | missed (0 of 3) |
| usb_bridge | successor registered as the word arrives | 153.12, 161.89, 152.70 | 360 (+73 CCU2C) | 480 | met |
| phase_ctrl | as built | 196.23, 201.33, 211.37 | 86 (+20 CCU2C) | 77 | met |

Seed 4 was not run, nextpnr printed no hold analysis, and the whole image
was not placed and routed with these changes.

## Release 2.1 units on three seeds

`flow/ooc/run_ooc.sh` ran the units that release 2.1 changed on seeds 1 to 3
side by side, the small units on 3e83835 and `sdram_ctrl`
and `mxv_channel` again on abd303f, whose wrappers drive the new training
ports (the first run of those two left the ports undriven, so yosys removed
the training logic, and its figures are not used). The sequencer wrapper is
now committed (`flow/ooc/desc_seq_ooc.v`), and `top1_unit` and `accum_top1`
read the shared `order_key.v`.

| Unit | Clock | Target (MHz) | Fmax by seed 1, 2, 3 (MHz) | LUT4 | CCU2C | FF | DP16KD | Result |
|---|---|---|---|---|---|---|---|---|
| desc_seq | clk | 120 | 140.98, 138.81, 129.10 | 1,524 | 306 | 2,132 | 0 | met |
| top1_unit | clk | 120 | 148.57, 164.39, 160.95 | 572 | 116 | 890 | 0 | met |
| accum_top1 | clk | 120 | 147.93, 138.06, 152.28 | 3,570 | 391 | 4,713 | 2 | met |
| phase_ctrl | clk | 33.3 | 192.64, 209.60, 213.77 | 90 | 19 | 77 | 0 | met |
| usb_bridge | clk | 133.33 | 153.12, 161.89, 152.70 | 360 | 73 | 480 | 0 | met |
| sdram_ctrl | clk | 167 | 218.63, 226.71, 229.31 | 1,064 | 90 | 1,269 | 0 | met |
| mxv_channel | clk_engine | 120 | 132.59, 134.23, 141.94 | 8,131 | 1,184 | 10,508 | 37 | met |
| mxv_channel | clk_sdram | 167 | 148.50, 160.82, 156.99 | | | | | missed (0 of 3) |

The channel's SDRAM side had 165.7 to 167.5 MHz in release 2.0 and now
misses its out-of-context target on every seed. The worst path of seed 1
(6.7 ns) runs from the controller's `stream_write` through the stream
FIFO's accept and its next binary pointer back into the controller's free
count, seven LUT levels with 3.8 ns of routing. It is the path of release
2.0, now placed around the larger controller with its training steps. The
whole image has to take back the missing margin; the release run reports
whether it does. Seed 4 was not run and nextpnr printed no hold analysis.

## Channel SDRAM side after the stream FIFO changes

`runs/sdram-margin.md` has the runs. With the stream FIFO's full flag
compared on both pointer outcomes and on Gray codes, and its free count one
edge late with the controller holding one entry of credit for that edge,
the channel's SDRAM side reached 189.50, 166.28 and 183.49 MHz on seeds 1
to 3 (373c162), against 148.50, 160.82 and 156.99 before. Seed 2 still
misses 167 MHz by 0.72 MHz,
limited by the controller's aux take, and no stream FIFO path is among the
worst.

## After the per-side FIFO resets and the mends of f5158d3

`OOC_UNITS="sdram_ctrl mxv_channel desc_seq usb_bridge" make ooc SEEDS="1 2 3"`
on the clean clone of the release run (f5158d3). The channel wrapper now
registers the FIFO's SDRAM-side reset on `clk_sdram`. `phase_ctrl`,
`top1_unit` and `accum_top1` were not run, because nothing in them changed.

```
unit         clock       target  seed   1  seed   2  seed   3  result
sdram_ctrl   clk            167    185.01    202.55    217.77  met (3 of 3)
mxv_channel  clk_sdram      167    176.37    163.96    180.86  missed (2 of 3)
mxv_channel  clk_engine     120    136.76    129.12    138.56  met (3 of 3)
desc_seq     clk            120    120.74    127.91    123.78  met (3 of 3)
usb_bridge   clk            133    150.92    149.84    148.41  met (3 of 3)
FAIL mxv_channel clk_sdram: 2 of 3 seeds reach 167.0 MHz
```

Seed 2 of the channel misses by 3.04 MHz on the controller's aux take, as
before (6.10 ns, 1.65 ns logic and 4.44 ns routing):

```
Source channel.controller.running_TRELLIS_FF_Q.Q
Sink   channel.controller.plan_aux_done_q_LUT4_A.B
Sink   channel.controller.acmd_hold_ready_LUT4_C.D
Sink   channel.controller.train_task_LUT4_B.D
...
Sink   channel.controller.aux_addr_TRELLIS_FF_Q.DI
```

No FIFO path is among the worst. `desc_seq` keeps 0.74 MHz above its
target on seed 1 with the new `host_err_ready` and `frames_owed` ports.

## After the aux take was rebuilt from kept terms (61c4e41)

`OOC_UNITS="mxv_channel sdram_ctrl" make ooc SEEDS="1 2 3 4 5 6"` on
c79b4d6 and on 61c4e41, whose `sdram_ctrl` builds the aux take, the
training compare, the burst end compares and the cycle category from kept
nets of a few inputs (`runs/sdram-aux-take.md`). The other units did not
change and were not run.

```
c79b4d6
unit         clock       target  seed   1  seed   2  seed   3  seed   4  seed   5  seed   6  result
mxv_channel  clk_sdram      167    176.37    163.96    180.86    181.98    171.20    180.31  met (5 of 6)
mxv_channel  clk_engine     120    136.76    129.12    138.56    142.15    132.17    140.43  met (6 of 6)
sdram_ctrl   clk            167    185.01    202.55    217.77    224.01    217.86    205.85  met (6 of 6)

61c4e41
unit         clock       target  seed   1  seed   2  seed   3  seed   4  seed   5  seed   6  result
mxv_channel  clk_sdram      167    190.48    206.91    191.72    207.25    193.46    187.27  met (6 of 6)
mxv_channel  clk_engine     120    121.88    138.26    130.79    103.81    134.57    137.29  met (5 of 6)
sdram_ctrl   clk            167    222.62    220.56    223.86    225.02    228.41    217.82  met (6 of 6)
```

The channel's SDRAM side now meets 167 MHz on every seed and is above the
figures of 66a445b (189.50, 166.28 and 183.49 MHz on seeds 1 to 3). Its
engine side, whose logic did not change, misses 120 MHz on seed 4, and
seed 1 fell from 136.76 to 121.88 MHz. On both seeds the worst engine path
starts at the engine reset flop, placed beside the SDRAM side and routed
2.4 and 3.1 ns into the flush of the accumulator and the top-1 unit. The
wrapper's cells were 8,316 LUT4, 1,198 CCU2C and 10,627 FF at c79b4d6 and
8,272, 1,198 and 10,629 at 61c4e41. nextpnr printed no hold analysis.

The channel's sources are the same at a831885, whose bridge registers its
receive room flag (`runs/release-2.1.2.md`).
`OOC_UNITS="usb_bridge" make ooc SEEDS="1 2 3"` on a831885:

```
unit         clock       target  seed   1  seed   2  seed   3  result
usb_bridge   clk            133    154.92    152.07    161.32  met (3 of 3)
```

`top1_unit`, `accum_top1`, `desc_seq` and `phase_ctrl` did not change and
were not run.
