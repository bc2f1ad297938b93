Scale and FP32 accumulator
==========================

``fp_accum`` takes each block column from ``mac_array``, converts its 64 block
sums to FP32 with their weight and activation scales, and adds them into 64
accumulators with two pipelined FP32 adders. After the last block column of a
tile the sums are also written to one of two result slots. A slot is offered
on the result stream once its tile has passed its check. Conversion and
addition follow the numerics chapter exactly (``block_value`` and ``fp_add`` of
the model), and the RTL is compared with the model bit for bit.

The unit is made of four modules.

======================  ==============================================================
Module                  Contents
======================  ==============================================================
``fp_accum``            block column select, issue, control pipeline, accumulators,
                        result slots, result stream
``fp_convert``          block sum and two scales to FP32, 6 stages
``fp_add``              binary32 addition, 8 stages
``fp_leading_zeros``    leading-zero count of a 31-bit value, used by both
======================  ==============================================================

Ports
-----

The block interface and result stream signals keep the names and meanings of
the units chapter (sections "Block interface" and "Result stream"). The unit
adds the following.

===============  =====  ============================================================
Port             Width  Meaning
===============  =====  ============================================================
``CHANNEL``      param  channel number, sent as word 1 of every payload
``clk``          1      ``clk_engine``
``rst``          1      synchronous reset, acts as ``abort``
``abort``        1      level, drops every tile, slot and word in flight
``busy``         1      a block column is being issued or is in the pipeline, or a
                        slot is reserved
``holding``      1      a finished tile that passed its check waits for
                        ``result_merge`` or is being taken by it
===============  =====  ============================================================

``blk_first`` and ``blk_last`` are sampled only in the cycle of ``blk_valid``.
``blk_sum``, ``blk_wscale`` and ``blk_xscale`` are read in place during the
32 cycles that follow it and must not change until cycle 33 (see "Block sum
hold" below). ``tile_index``, ``tile_rows`` and ``result_tag`` are sampled
only with an accepted ``tile_start``, so a tile keeps its result tag while
the next job's tiles start.

Block column pipeline
---------------------

A block column is issued in 32 steps. In step ``s`` the lower adder takes
accumulator ``i = s`` and the upper adder takes ``i = 32 + s``, where
``i = 4l + v`` for lane ``l`` and vector ``v``. The lower adder therefore
serves lanes 0 to 7 and the upper adder lanes 8 to 15, each in the order
lane, then vector. The sums are taken straight from ``mac_array``'s
``blk_sum`` through a one-hot AND-OR select whose 32 select bits shift one
place per step, so the unit keeps no copy of the block column. The weight
scale is selected by ``s / 4`` and the activation scale by ``s mod 4``.

Cycle 0 is the cycle in which ``blk_valid`` is high. Each row gives the cycle
at whose end the stage's registers are loaded.

=============  ==================  ==================================================
Cycle          Stage               Work
=============  ==================  ==================================================
0              capture             ``blk_first``, ``blk_last`` and the result slot
1 + s          issue               sums ``s`` and ``32 + s`` and their scales
2 + s          convert 1           scale sum, sign and magnitude, NaN scale
3 + s          convert 2           leading zeros of the magnitude
4 + s          convert 3           normalise, biased exponent
5 + s          convert 4           overflow, normal range, subnormal shift
6 + s          convert 5           subnormal shift with guard and sticky
7 + s          convert 6           round to nearest even, pack, special values
8 + s          read                ``acc[s]`` and ``acc[32+s]``, or +0 for ``blk_first``
9 + s          add 1               unpack, magnitude compare
10 + s         add 2               swap, exponent difference
11 + s         add 3               align by 0, 8, 16 or 24 places with sticky
12 + s         add 4               align by 0 to 7 places with sticky
13 + s         add 5               add or subtract
14 + s         add 6               leading zeros, limited to keep the exponent >= 1
15 + s         add 7               normalise
16 + s         add 8               round to nearest even, pack, special values
17 + s         write               accumulator, and result slot for ``blk_last``
=============  ==================  ==================================================

A new ``blk_valid`` is accepted from cycle 33, the first cycle after step 31
is issued. The interface delivers one every 34 cycles or more.

The first block column of a tile adds its value to +0 instead of the stored
accumulator, as the model does. The accumulators are therefore never cleared.

Accumulator hazard
~~~~~~~~~~~~~~~~~~

An accumulator is read at the end of cycle ``8 + s`` and written at the end of
cycle ``17 + s``, so an add is in flight for 9 cycles. The following block
column reads the same accumulator at the end of cycle ``41 + s`` at the
earliest, which leaves 23 cycles to spare (24 at the interface's 34-cycle
spacing). A read can never meet an add in flight, and the adders have no
bypass. The adder could be 23 stages deeper before one would be needed.

Block sum hold
~~~~~~~~~~~~~~

The select of step 31 is registered at the end of cycle 32, so ``blk_sum``,
``blk_wscale`` and ``blk_xscale`` must keep their values from cycle 0 to
cycle 32. This holds for the following reasons.

1. ``mac_array`` loads these outputs only at the edge that ends a block
   column's last column in its sum stage, and ``blk_valid`` rises at that
   same edge unless ``rst`` or ``clear`` is high. Outside a reset or an
   abort, the outputs therefore change only together with ``blk_valid``.
2. ``blk_valid`` follows the column marked ``column_last`` by a fixed four
   cycles. ``weight_unpack`` takes at most one stream entry per cycle, and
   between two such columns it takes the next block column's two scale
   entries and 32 column entries. The next ``blk_valid`` is therefore at
   cycle 34 or later, one cycle more than needed. Between tiles the
   trailer and its two-cycle hold add three more, so at the smallest ``K``
   (32, one block column per tile) the spacing is 37 cycles.
3. An empty stream FIFO and a tile waiting for ``tile_ready`` (back pressure
   from the result path) only delay the next take. The issue itself never
   waits, because ``res_ready`` acts only on the result stream, so the 32
   steps always fall in cycles 1 to 32.
4. ``clear`` of ``mac_array`` and ``abort`` of ``fp_accum`` are copies of
   the channel's abort registered in the same cycle. A clear in the cycle
   in which a block column ends loads the outputs without a ``blk_valid``.
   With no payload open, ``fp_accum`` flushes in that cycle and drops the
   column. With a payload open, the column in progress continues on the
   new values, but ``abort`` stays high until the channel shows
   ``abort_done``, which needs ``frame_open`` low. ``fp_accum`` is
   therefore flushed before the abort ends, its slots are freed, and the
   next tile starts its accumulators from +0. The flags and the slot of the
   column are captured at ``blk_valid``, so its control does not change
   under the abort.
5. ``rst_engine`` resets both units in the same cycle, and ``fp_accum``
   flushes at once.

Checks in simulation stop the run when an accumulator is read while its add
is still in flight, when ``blk_valid`` comes while a column is still being
issued, and when ``blk_sum`` or a scale changes during the 32 steps of a
column that no abort or reset has followed. Two more stop it on
``tile_start`` while ``tile_ready`` is low and on ``tile_check`` with no
tile waiting for its check. They are excluded from synthesis.

Accumulators and result memory
------------------------------

Each adder has 32 accumulators of 32 bits in distributed RAM (16
``TRELLIS_DPR16X4`` per adder). Each adder writes its results for the last
block column into its own DP16KD, at address ``32 p + s`` for slot ``p``. The
lower memory holds rows 0 to 7 and the upper memory rows 8 to 15.

Result slots
------------

The two slots are used in turn. Four pointers follow the tiles through them:
``tile_start`` reserves the next slot, ``blk_last`` moves the accumulation to
the next slot, ``tile_check`` applies to the next slot waiting for its check,
and the output pointer names the slot that leaves next. Tiles therefore leave
in tile order.

===============  ==========================================================
Slot state       Set by
===============  ==========================================================
reserved         ``tile_start`` with ``tile_ready`` high
finished         the write of step 31 of the tile's last block column
checked          ``tile_check``, which also records ``tile_ok``
===============  ==========================================================

``tile_ready`` is high while the next slot to reserve is free and neither
``rst`` nor ``abort`` is high. It is low while both slots are reserved.

A slot that is reserved, finished and checked with ``tile_ok`` high is
offered on the result stream. A slot whose check failed is dropped once it is
finished, not at the check, because the last block column's writes may still
be in the pipeline. ``tile_check`` may come before or after the last
``blk_valid``. A slot is freed in the cycle in which its last word is taken,
and ``tile_ready`` rises in the next cycle.

Result stream
-------------

=============  ==================================================
Word           Content
=============  ==================================================
0              ``result_tag`` sampled at ``tile_start``
1              ``CHANNEL``
2              ``tile_index`` in bits 15..0, zero above
3 + 4r + v     ``acc[r][v]``, for r = 0 to R - 1 and v = 0 to 3
=============  ==================================================

``res_len`` is ``3 + 4R`` from the first word to the last. Words are read from
the DP16KD, registered once more because the memory's clock to output is
about half a cycle, and pass through a four-word queue, so the stream runs at
one word per cycle while ``res_ready`` stays high.

================================================  ========================
Event                                             Cycles
================================================  ========================
last ``blk_valid`` to first ``res_valid``,        53
check already in
``tile_check`` after the tile finished,           5
to first ``res_valid``
last word of a payload to first word of the next  4 idle cycles between
                                                  them
================================================  ========================

Abort and reset
---------------

``abort`` and ``rst`` clear the pipeline's valid bits, the issue counter, all
slot states and pointers, the stream and its queue at the next clock edge.
While either is high ``tile_ready`` and ``res_valid`` are low. A payload cut
by ``abort`` is not completed, and ``result_merge`` must discard it. The
accumulator contents are left as they are because the next tile starts with
a first block column.

Resources and timing
--------------------

The unit was synthesized alone with ``synth_ecp5 -nowidelut`` (yosys 0.69)
and placed and routed out of context (``nextpnr-ecp5 --out-of-context
--placer static``, nextpnr 0.11.1) for the LFE5U-85F-8BG756 with its clock
constrained to 120 MHz, a third above ``clk_engine``. A wrapper registered
every port, so every path ran from flip-flop to flip-flop. The counts below
are for the unit without the wrapper.

=======================  =======
Cell                     Count
=======================  =======
``LUT4``                 2,838
``CCU2C``                272
``TRELLIS_FF``           2,352
``TRELLIS_DPR16X4``      32
``DP16KD``               2
``MULT18X18D``           0
=======================  =======

Each adder takes about 530 LUTs and 84 carry cells, and each converter about
245 LUTs and 47 carry cells. Reading the block column in place saved 335
LUT4 and 1,216 flip-flops against the earlier shift register copy (3,173
LUT4 and 3,568 flip-flops in the same synthesis). A binary 32-to-1
multiplexer indexed by the step in place of the one-hot select took about
4,800 LUT4 more. The requirements estimate 11,200 LUTs for the four units,
2,800 each. nextpnr counts 3,727 ``TRELLIS_COMB`` for one unit, which
includes both halves of every carry cell and the distributed RAM.

===========  ==============================
Seed         Fmax at a 120 MHz constraint
===========  ==============================
1            155.7 MHz
2            160.6 MHz
3            150.0 MHz
4            153.4 MHz
===========  ==============================

On every seed the worst path is the adder's leading-zero count in stage 6,
6.2 to 6.7 ns. Every seed passes 120 MHz, and the worst is 67% above
``clk_engine``. nextpnr reports no hold analysis for this run, and the
unit's timing inside the full image is not part of these figures. The
wrapper is not committed, so these figures cannot be rerun from a checkout.

Before the unit testbench existed, ``fp_convert`` and ``fp_add`` were each
compared with the model on 200,000 random and edge operand sets, and the
whole unit on runs of 300 random tiles with back-pressure, failed checks and
aborts. No result differed from the model.
