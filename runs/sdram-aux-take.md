# SDRAM controller aux take

The five mends of release 2.1.1 left the controller's aux take unchanged,
but the channel's SDRAM side, out of context, became slower on every seed
and missed 167 MHz on seed 2 by 3.04 MHz. This record covers the repair in
`sdram_ctrl` (61c4e41) and its out-of-context runs. The channel's sources
did not change after 61c4e41. The layout of the whole image that followed,
and the bridge change that it needed, are in `runs/release-2.1.2.md`.

## Cause

`OOC_UNITS="mxv_channel sdram_ctrl" make ooc SEEDS="1 2 3 4 5 6"` on
c79b4d6 gave again the figures of the release run on seeds 1 to 3. The
worst path of seed 2 is the aux take, seven LUTs from `running` into the
aux address:

```
clk-to-q 0.40 0.40 Source channel.controller.running_TRELLIS_FF_Q.Q
Sink channel.controller.plan_aux_done_q_LUT4_A.B
Sink channel.controller.acmd_hold_ready_LUT4_C.D
Sink channel.controller.train_task_LUT4_B.D
Sink channel.controller.aux_training_LUT4_D_Z_LUT4_C_D_LUT4_Z.D
...
Sink channel.controller.aux_addr_TRELLIS_FF_Q.DI
setup 0.00 6.10 Source channel.controller.aux_addr_TRELLIS_FF_Q.DI
1.65 ns logic, 4.44 ns routing
```

The controller synthesized alone keeps such cones short, and reaches 185
to 224 MHz. In the channel, ABC9 maps the flattened netlist for its slowest
path, which is in the engine (the top-1 unit's compare, eleven LUT levels),
and then folds any cone with slack into a deeper chain to save LUTs. A count
of LUT levels over the channel's synthesized netlist (a short script over
yosys's JSON, not kept in the repository) gives seven for the aux take,
the cycle category eight (starting from the receive word compare) and the
training compare six. Which of these cones is folded, and how far, changes
with any change of the design, so each release placed a different one on
the limit.

## Fix

The cones are restructured so that less of them is left to the fold, and
their terms are kept nets. ABC9 still maps through a kept net where that
saves LUTs (the bridge's strobe decisions stayed at nine LUTs with kept
terms, `runs/release-2.1.2.md`), so the kept nets bound the fold only in
part, and the depths below are measured, not guaranteed:

- The values that the take loads are selected by `host_want` from
  registers alone. `aux_free`, `host_want`, `train_want` and `aux_open` are
  kept nets of at most four inputs, and `aux_load`, which only enables the
  load, is one LUT of them.
- `rcv_keep` is a register. It is loaded at the start of a burst and at a
  reset, and while the word counts up it takes the compare of the next word.
  The cycle category is a select between a receive half and an idle half,
  each built from kept terms. `aux_desc` holds `aux_op == OP_READ_DESC`.
- The training word compare and the two burst end compares are kept trees
  of bit pairs and groups, like the row compares.

The controller's behaviour at its ports is unchanged. yosys proves every
output and every register of the same name equal to those of c79b4d6:

```
git show c79b4d6:rtl/sdram/sdram_ctrl.v | sed 's/^module sdram_ctrl/module sdram_ctrl_old/' > old.v
git show 61c4e41:rtl/sdram/sdram_ctrl.v | sed 's/^module sdram_ctrl/module sdram_ctrl_new/' > new.v
yosys -q -p 'read_verilog old.v; read_verilog new.v; proc; opt_clean; memory -nomap; flatten;
             rename sdram_ctrl_old gold; rename sdram_ctrl_new gate; async2sync;
             equiv_make gold gate equiv; hierarchy -top equiv;
             equiv_simple -seq 5; equiv_induct -seq 5; tee -o status.txt equiv_status -assert'

Found 1294 $equiv cells in equiv:
  Of those cells 1294 are proven and 0 are unproven.
  Equivalence successfully proven!
```

The same run fails on two planted changes of `new.v`: `aux_desc` loaded
from `OP_READ_HOST` (5 unproven, `issue_kind` among them), and `rcv_keep`
counting on `rcv_active` instead of `rcv_count` (1 unproven, `rcv_keep`).
Because the ports behave as before, the SDRAM pipeline Murphi model was not
run again. The controller's unit benches pass in Icarus: `sdram_ctrl` 11,
`sdram_train` 12,001, `sdram_ctrl_cases` 93 and `seq_fetch` 4 checks.

## Results

`OOC_UNITS="mxv_channel sdram_ctrl" make ooc SEEDS="1 2 3 4 5 6"`, the same
tools for both:

| Unit, clock (target) | c79b4d6, seeds 1 to 6 (MHz) | 61c4e41, seeds 1 to 6 (MHz) |
|---|---|---|
| mxv_channel, clk_sdram (167) | 176.37, 163.96, 180.86, 181.98, 171.20, 180.31 | 190.48, 206.91, 191.72, 207.25, 193.46, 187.27 |
| mxv_channel, clk_engine (120) | 136.76, 129.12, 138.56, 142.15, 132.17, 140.43 | 121.88, 138.26, 130.79, 103.81, 134.57, 137.29 |
| sdram_ctrl alone, clk (167) | 185.01, 202.55, 217.77, 224.01, 217.86, 205.85 | 222.62, 220.56, 223.86, 225.02, 228.41, 217.82 |

Before the mends (66a445b) the channel's SDRAM side had 189.50, 166.28 and
183.49 MHz on seeds 1 to 3, so every seed is now above that figure and
above 167 MHz. The deepest cones on the SDRAM side of the channel's netlist
are six LUT levels (the S2 plan, the bank timers, the stream start, the
cycle category and the stream FIFO's pointer decode), and the aux take is
five at most. The worst paths are no longer in the take:

```
seed 1  5.25 ns  bank_row[0] -> stream_pairs -> stream_hit_flag -> stream_read_flag, 5 LUTs
seed 2  4.83 ns  reinit_q -> issued_1 -> aux_gate -> next_write -> plan_aux_done_q, 5 LUTs
seed 3  5.21 ns  stream command FIFO wr_pointer_sync.bin -> rd_run -> scmd_hold_valid -> rd_gray enable, 5 LUTs
```

The channel's engine side, whose logic did not change, moved with the new
placement: 121.88 MHz on seed 1 (136.76 before) and 103.81 MHz on seed 4,
which misses 120. Both are limited by the engine reset (`rst_engine`), whose
flop is placed beside the SDRAM side and routed 2.4 and 3.1 ns across the
die into the accumulator's and the top-1 unit's flush:

```
seed 4  9.63 ns  rst_engine (42,52) -> top1.flush (91,33) -> handover_pending -> res_last (51,36)
                 -> frame_sent -> frames_sent enable, 6 LUTs, 8.16 ns routing
```

Seed 1 was routed again with `--write` for the picture
(`runs/sdram-aux-take-seed1.png`); it gave the same 190.48 and 121.88 MHz.

## Attempts

A first attempt selected the load values from registers and left the rest
as it was. In the channel's netlist ABC9 folded the take back to seven
levels, and the channel's SDRAM side reached 163.88, 174.19 and 182.32 MHz
on seeds 1 to 3, limited on seed 1 by the cycle category (eight LUTs from
`rcv_word`) and on seed 3 by the training fail flag. A second attempt
registered the training compare against the next expected word and kept
`aux_load` as one net of twelve inputs. The next-word select went in front
of the 32-bit compare (eight LUTs) and `aux_load` was folded into five, so
every seed got slower (151.13 to 158.63 MHz on seeds 1 to 6). Neither was
committed.

On top of a831885, the engine reset's last stage was then built once per
engine unit (the unpacker, the activation bank, the product array, the
accumulator and the top-1 unit, each copy loaded from the same second stage
and kept, so that all copies are equal in every cycle), to take the reset
flop's placement off the engine side's worst path. Out of context on seeds
1 to 6 the engine side reached 136.00, 146.86, 127.94, 127.21, 126.66 and
136.22 MHz, every seed above 120, but the SDRAM side fell to 185.87,
171.14, 182.92, 181.39, 197.32 and 175.44 MHz, below the figures of
66a445b on seeds 1 and 3, with the same five-LUT cones placed further
apart (the aux take into `aux_data`'s enable on seed 1, 5.38 ns, 4.09 ns of
it routing). It was not committed, and the testbench's engine reset skew,
which forces the channel's one reset net, would have needed every copy
forced.

## Planted faults

Row 30 of `tests/mutants.tsv` negated the load condition of the cycle
category, whose line is gone, so it was dropped and row 57 (seed 2125,
`s1_mode` built with `||`) was drawn for the `sdram` unit and committed
before it ran. A table of rows 4, 14, 42, 48 and 57 at scope ci on e383059:

```
mutant 57 and_to_or in rtl/sdram/sdram_ctrl.v: caught, top smoke
5 of 5 active rows caught (100.0%), scope ci; table: 0 equivalent, 0 dropped
```

The equivalence arguments of rows 29, 39 and 41 name lines that did not
change. The whole table was not run again.
