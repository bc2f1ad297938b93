Scale and FP32 accumulator
==========================

``fp_accum`` takes each block column from ``mac_array``, converts its 64 block
sums to FP32 with their weight and activation scales, and adds them into 64
accumulators with two pipelined FP32 adders. After the last block column of a
tile the sums are also written to one of four result slots. Once its tile has
passed its check, a slot is offered on the result stream, or for a top-1 job
read out to ``top1_unit`` (see the channel chapter). Conversion and
addition follow the numerics chapter exactly (``block_value`` and ``fp_add`` of
the model), and the RTL is compared with the model bit for bit.

The unit is made of four modules.

======================  ==============================================================
Module                  Contents
======================  ==============================================================
``fp_accum``            block column select, issue, control pipeline, accumulators,
                        result slots, result stream, top-1 scan
``fp_convert``          block sum and two scales to FP32, 6 stages
``fp_add``              binary32 addition, 8 stages
``fp_leading_zeros``    leading-zero count of a 31-bit value, used by both
======================  ==============================================================

Ports
-----

The block interface and result stream signals keep the names and meanings of
the units chapter (sections "Block interface" and "Result stream"). The unit
adds the following.

=================  =====  ==========================================================
Port               Width  Meaning
=================  =====  ==========================================================
``CHANNEL``        param  channel number, sent as word 1 of every payload
``clk``            1      ``clk_engine``
``rst``            1      synchronous reset, acts as ``abort``
``abort``          1      level, drops every tile, slot and word in flight
``tile_top1``      1      the tile belongs to a top-1 job, with ``tile_start``
``tile_entry``     2      merge entry of that job, with ``tile_start``
``tile_job_last``  1      the tile is the last of its job in this channel, with
                          ``tile_start``
``scan_valid``     1      a top-1 scan word pair is offered, no handshake
``scan_step``      5      step ``s`` of the scan, 0 to 31
``scan_lower``     32     row ``s / 4``, vector ``s mod 4``
``scan_upper``     32     row ``8 + s / 4``, vector ``s mod 4``
``scan_tile``      16     tile index of the slot being scanned
``scan_rows``      5      real rows ``R`` of that tile
``scan_entry``     2      merge entry of its job
``scan_job_last``  1      the tile is the last of its job
``handover_sent``  1      pulse, the owed handover has left on the channel's result
                          port
``busy``           1      a block column is being issued or is in the pipeline, or a
                          slot is reserved
``holding``        1      a finished tile that passed its check waits for
                          ``result_merge`` or is being taken by it or scanned
=================  =====  ==========================================================

``blk_first`` and ``blk_last`` are sampled only in the cycle of ``blk_valid``.
``blk_sum``, ``blk_wscale`` and ``blk_xscale`` are read in place during the
32 cycles that follow it and must not change until cycle 33 (see "Block sum
hold" below). ``tile_index``, ``tile_rows``, ``result_tag``, ``tile_top1``,
``tile_entry`` and ``tile_job_last`` are sampled only with an accepted
``tile_start``, so a tile keeps its own while the next job's tiles start.
The ``scan_*`` outputs change only with ``scan_valid``.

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
block column into its own DP16KD, at address ``32 p + s`` for slot ``p``
from 0 to 3, so 128 of the 512 words are used. The lower memory holds rows 0
to 7 and the upper memory rows 8 to 15. Both memories are always read at the
same address.

Result slots
------------

The four slots are used in turn. Four two-bit pointers follow the tiles
through them: ``tile_start`` reserves the next slot, ``blk_last`` moves the
accumulation to the next slot, ``tile_check`` applies to the next slot
waiting for its check, and the output pointer names the slot that leaves
next. Tiles therefore leave in tile order, whatever their mode.

===============  ==========================================================
Slot state       Set by
===============  ==========================================================
reserved         ``tile_start`` with ``tile_ready`` high, which also records
                 the tile's index, rows, result tag, top-1 flag, entry and
                 last-tile flag
finished         the write of step 31 of the tile's last block column
checked          ``tile_check``, which also records ``tile_ok``
===============  ==========================================================

``tile_ready`` is high while the next slot to reserve is free and neither
``rst`` nor ``abort`` is high. It is low while all four slots are reserved.

A slot that is reserved, finished and checked with ``tile_ok`` high leaves by
one of two routes. A score slot is offered on the result stream. A top-1 slot
is scanned out to ``top1_unit`` (see "Top-1 scan"). A slot whose check failed
is dropped once it is finished, not at the check, because the last block
column's writes may still be in the pipeline. This holds for both modes.
``tile_check`` may come before or after the last ``blk_valid``. A score slot
is freed in the cycle in which its last word is taken, a top-1 slot in the
cycle in which its last scan address is issued, and ``tile_ready`` rises in
the next cycle.

A top-1 job hands over its result after its last tile. From the scan of that
tile until ``handover_sent``, the unit owes a handover. While it does, no
score slot starts on the result stream and no other last tile of a top-1
job is scanned. Other top-1 tiles are scanned meanwhile. Score frames of a
later job therefore never leave ahead of the handover of an earlier one, and
``top1_unit`` never holds more than one handover.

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

Top-1 scan
----------

A top-1 slot is read with both result memories in parallel, one address per
cycle for 32 cycles, and nothing waits on the reader. The memory outputs are
registered once more, as for the result stream, so ``scan_valid`` follows
the address by two cycles.

==========  ==================================  ==================================
Step ``s``  ``scan_lower``                      ``scan_upper``
==========  ==================================  ==================================
0 to 31     row ``s / 4``, vector ``s mod 4``   row ``8 + s / 4``, vector ``s mod 4``
==========  ==================================  ==================================

All 16 rows are scanned, padding rows too. ``scan_rows`` tells the reader
which rows are real. Between two scans the output pointer moves on and the
next slot is tested, so back-to-back top-1 slots leave every 33 cycles.

Slot lifetime
~~~~~~~~~~~~~

The slot budget of the top-1 mode is set by ``K = 32``, where a tile is one
block column. The engine can take a tile every 37 cycles, and at the
controller's peak SDRAM rate a tile arrives every 50. Counted from the
cycle in which ``weight_unpack`` takes the tile's first entry, with the
stream FIFO never empty:

=====  ==============================================================
Cycle  Event
=====  ==============================================================
1      ``tile_start``, the slot is reserved
36     ``tile_check``
40     ``blk_valid`` of the tile's block column
88     step 31 written, the slot is finished
90     first scan address issued
121    last scan address issued, the slot is freed
122    ``tile_ready`` high
123    ``weight_unpack`` sees ``tile_ready`` and can take the first entry of
       a tile for this slot
=====  ==============================================================

A slot is therefore reserved from cycle 1 to cycle 121 and can be taken
again from cycle 123. With four slots it is next needed by the fourth tile
after this one, whose first entry comes at cycle 148 at one tile every 37
cycles (25 cycles to spare) and at cycle 200 at one tile every 50. Three
slots would leave a tile waiting at the engine's rate (cycle 111), and two
at either rate. The scan itself needs 33 of every 37 cycles. A score tile
at ``K = 32`` needs 67 words on the result stream, so in score mode the
result stream limits the rate, not the slots. These numbers follow from the
schedules of this chapter and the channel chapter.

Abort and reset
---------------

``abort`` and ``rst`` clear the pipeline's valid bits, the issue counter, all
slot states and pointers, the scan, the owed handover, the stream and its
queue at the next clock edge. While either is high ``tile_ready``,
``res_valid`` and ``scan_valid`` are low. An abort that finds a payload open
on the result stream waits until its last word has been taken (``frame_open``
low), so no fragment is sent. The accumulator contents are left as they are
because the next tile starts with a first block column.

Resources and timing
--------------------

The unit was synthesized alone with ``synth_ecp5 -nowidelut`` (yosys 0.69)
and placed and routed out of context (``nextpnr-ecp5 --out-of-context
--placer static``, nextpnr 0.11.1) for the LFE5U-85F-8BG756 with its clock
constrained to 120 MHz, a third above ``clk_engine``. A wrapper registered
every port, so every path ran from flip-flop to flip-flop. The counts below
are for the unit without the wrapper. The first column is the unit with two
result slots as first released, and the second the unit with four slots and
the top-1 scan (yosys 0.69 on commit 061a50d with the top-1 change not yet
committed).

=======================  =========  ===========================
Cell                     Two slots  Four slots and top-1 scan
=======================  =========  ===========================
``LUT4``                 2,838      3,012
``CCU2C``                272        275
``TRELLIS_FF``           2,352      2,572
``TRELLIS_DPR16X4``      32         32
``DP16KD``               2          2
``MULT18X18D``           0          0
=======================  =========  ===========================

The same synthesis of the two-slot unit gives 2,839 LUT4, so the four slots
cost 173 LUT4 and 220 flip-flops, mostly the slot fields held
in flip-flops with their four-way read multiplexers and the scan's tile
fields registered along with the memory reads. The slots still fit in the
same two DP16KD.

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
wrapper of the two-slot run is not committed, so these figures cannot be
rerun from a checkout.

The four-slot unit was run in the same way together with ``top1_unit``
(wrapper ``flow/ooc/accum_top1_ooc.v``, ``OOC_UNITS=accum_top1
flow/ooc/run_ooc.sh``) on seeds 1 to 3.

===========  ==============================  ==================================
Seed         Fmax at a 120 MHz constraint    Worst path
===========  ==============================  ==================================
1            153.2 MHz                       adder leading-zero count, 6.5 ns
2            142.6 MHz                       top-1 compare to best enable, 7.0 ns
3            149.7 MHz                       top-1 compare to best enable, 6.7 ns
===========  ==============================  ==================================

Seed 4 was not run, and nextpnr again printed no hold analysis.

Before the unit testbench existed, ``fp_convert`` and ``fp_add`` were each
compared with the model on 200,000 random and edge operand sets, and the
whole unit on runs of 300 random tiles with back-pressure, failed checks and
aborts. No result differed from the model.
