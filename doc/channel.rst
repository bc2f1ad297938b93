Channel
=======

A channel (``mxv_channel``, parameter ``CHANNEL``) streams its quarter of a
matrix from its own SDRAM and turns it into result frames. The SDRAM
controller and its I/O run on ``clk_sdram``. The weight unpacker, the
activation bank, the product array and the accumulator run on
``clk_engine``. Four asynchronous FIFOs and five level synchronizers join
the two domains.

The stream flows in one direction. ``weight_unpack`` takes a job, writes one
stream command for the whole quarter and reads the stream FIFO one 64-bit
entry per cycle. It checks the quarter header, feeds each column entry to
``mac_array`` together with the four activation bytes of that column from
``act_bank``, and checks each tile's trailer. ``mac_array`` forms the 64
exact block sums of every block column and hands them to ``fp_accum``, which
returns each tile as a result frame once its trailer has been checked. In a
top-1 job ``fp_accum`` scans each checked tile into ``top1_unit`` instead,
which keeps the running best row of each vector and sends one handover frame
at the end of the job.

Ports
-----

The job interface, the activation write port and the result stream carry
the names and meanings of the units chapter. The ports below are specific
to the channel.

=================  =====  ===========  ==============================================================
Port               Dir    Clock        Function
=================  =====  ===========  ==============================================================
``clk_engine``     in                  engine clock, 90 MHz
``arst_engine``    in     async        engine reset request, synchronized inside the channel
``clk_sdram``      in                  SDRAM clock, 125 MHz
``rst_sdram``      in     sdram        synchronous reset of the controller
``clk_capture``    in                  shifted SDRAM clock, drives the forwarded clock only
``fifo_arst``      in     async        sdram reset request (``arst_sdram``) for the FIFOs' sdram sides
``job_top1``       in     engine       job field: the job returns its top-1 instead of its scores
``job_entry``      in     engine       job field, 2 bits: result merge entry of a top-1 job
``res_top1``       out    engine       result stream: high on every word of a handover frame
``aux_valid``      in     engine       an aux command is offered
``aux_ready``      out    engine       the aux command FIFO takes it
``aux_cmd``        in     engine       64-bit aux command, encoded as in the units chapter
``aux_ret_valid``  out    engine       a read word is offered
``aux_ret_ready``  in     engine       the word is taken
``aux_ret_data``   out    engine       33-bit return word, bit 32 set for ``READ_DESC``
``sdram_ready``    out    engine       controller ``ready``, synchronized
``reinit``         in     sdram        one-cycle pulse, reinitialise the SDRAM
``cycle_cat``      out    sdram        cycle category of the controller, for the counters
``sdram_idle``     out    sdram        controller ``idle``, for the reset ordering
``sd_*``           pins   sdram        SDRAM clock, command, address, mask and data pins
=================  =====  ===========  ==============================================================

Crossings
---------

=================  ===================  =====  =======  ======  ======  ===========
FIFO               Module               Width  Entries  Write   Read    Storage
=================  ===================  =====  =======  ======  ======  ===========
stream command     ``async_fifo``       57     4        engine  sdram   LUT RAM
weight stream      ``async_fifo_bram``  64     512      sdram   engine  2 DP16KD
aux command        ``async_fifo``       64     16       engine  sdram   LUT RAM
aux return         ``async_fifo``       33     32       sdram   engine  LUT RAM
=================  ===================  =====  =======  ======  ======  ===========

The weight stream FIFO holds two more entries in its output registers than
``sfifo_free`` shows, so the credit rule of the controller stays safe.

Each level below crosses through a two-flop ``sync_bits`` whose reset value
is 0, which means idle.

=====================  ======  ======  =====================================================
Signal                 From    To      Use
=====================  ======  ======  =====================================================
``abort_req``          engine  sdram   stop the stream and drop its commands
``rst_engine``         engine  sdram   ``peer_reset`` of the controller
``abort_ack``          sdram   engine  the last burst issued has landed
``ready``              sdram   engine  ``sdram_ready``
``cycle_cat == 6``     sdram   engine  the stream has words left but no FIFO credit
=====================  ======  ======  =====================================================

The fifo-full category is registered on ``clk_sdram`` before it crosses, so
the synchronizer never samples a decode glitch.

Weight unpacker
---------------

Job queue
~~~~~~~~~

The unpacker holds four jobs. A job stays in the queue from its handshake
until ``job_done``, and three pointers walk the queue in order: the command
pointer, the parse pointer and the head. ``job_ready`` is a register set
from the queue count of the next cycle, so no combinational path runs from
``job_valid`` back to the sequencer. It is low during reset, during an abort,
while ``abort_ack`` is still high after an abort, and after an error.

For each job the unpacker writes one stream command with the base address in
bits 24..0 and the word count in bits 56..25:

    words = 4 + T_c (68 K/32 + 2)

The product is formed by an 11-step shift and add, so a command is written
at most 13 cycles after the job reaches the command pointer. Commands of
queued jobs are written ahead, and the controller streams the quarters back
to back.

Each queue entry also holds ``job_top1`` and ``job_entry``. The head job is
done when as many frames have left on the channel's result port
(``res_valid``, ``res_ready`` and ``res_last`` in one cycle) as it owes: one
per tile for a score job, and its one handover frame for a top-1 job.
``job_done`` then pulses with the job's buffer and last-use bit, and the head
moves on. The count is correct only because frames leave in job order,
which ``fp_accum`` ensures by holding back later frames while a handover is
owed. ``idle`` is high while the queue is empty.

Schedule
~~~~~~~~

The unpacker takes at most one entry per cycle. Within a tile it takes one
entry in every cycle in which the FIFO has one. A header entry holds the
next take for one cycle and a trailer for two, until its check is complete,
so no entry is taken after a failed check.

==============  ============  ===============================================
Part            Entries       Engine cycles with the FIFO never empty
==============  ============  ===============================================
Block column    34            34: two scale entries, then 32 column entries
Tile            34 K/32 + 1   34 K/32 + 3, the trailer holds for two cycles
Quarter header  2             4, and one more to load the job when the
                              unpacker was idle
==============  ============  ===============================================

At ``K = 32`` a tile takes 37 cycles for 35 entries, which is 681 MB/s at
90 MHz against the 500 MB/s peak of the controller. Longer tiles come
closer to 720 MB/s.

The first entry of a tile is taken only while ``tile_ready`` was high in the
previous cycle, and ``tile_start`` pulses in the next cycle with
``tile_index`` and ``tile_rows``. Sampling ``tile_ready`` a cycle late keeps
``fp_accum`` out of the take decision and is safe because tiles start at
least 37 cycles apart.
``tile_start`` is masked by ``abort`` and ``rst_engine`` because
``fp_accum`` lowers ``tile_ready`` in the first cycle of either.
``tile_rows`` is ``min(16, N - 16t)``, and the tile index starts at
``CHANNEL`` and steps by 4. ``tile_top1`` and ``tile_entry`` are the running
job's fields, and ``tile_job_last`` marks the job's last tile in the
channel.

Latency
~~~~~~~

Cycle numbers count from the cycle in which an entry is taken.

=====  =========================================================================
Cycle  Event
=====  =========================================================================
0      entry taken, bank addresses and header or index comparison registered
1      first stage: CRC update, weight scale capture, CRC comparison of a trailer
2      trailer result registered, ``tile_check`` and ``tile_ok``
3      column weights and activation bytes at the inputs of ``mac_array``
7      ``blk_valid`` after the last column of a block column
=====  =========================================================================

An error stops the take one cycle after it is found, and ``err_valid``
pulses two cycles after it is found.

Checks
~~~~~~

Header word 0 and 1 must equal the magic ``0x3450584D`` and the job's pack
tag, and words 2 and 3 must equal ``K`` and ``T_c``. A mismatch gives
``PACK_HEADER`` with tile ``0xFFFF``.

The CRC register is seeded with ``~(pack_tag XOR t)`` before the first entry
of each tile, so the seed is not in the update loop. ``crc32c_64`` folds a
whole entry into the register in one cycle, bits 7..0 first. Each output bit
is the parity of a fixed set of the 96 inputs, computed when the design is
elaborated. The trailer matches when its first word equals the inverted
register and its second word equals ``t``. The CRC is checked before the
index: a wrong CRC gives ``CRC_MISMATCH`` whatever the index, and a right CRC
with a wrong index gives ``TILE_INDEX``. Both carry the tile index and the
descriptor address of the job.

``CHANNEL_RESET`` is given whenever ``sdram_ready`` is low while the queue
holds a job. This includes a job accepted during a reinitialisation. It
carries tile ``0xFFFF`` and the descriptor address of the oldest queued job.

After an error the unpacker takes no more entries, reports no further error
and keeps its queue until ``abort``.

Stall causes
~~~~~~~~~~~~

``stall_result`` and ``stall_engine`` split the cycles in which the controller
reports the fifo-full category, as seen through its synchronizer.
``stall_result`` is high when the unpacker waits at the first entry of a
tile for ``tile_ready`` while the output slot of ``fp_accum`` holds score
results that wait for the host (``score_held``), and for 16 cycles after
that wait ends. ``stall_engine`` is high in every other such cycle, so a wait
behind top-1 slots that are being scanned is an engine stall, while a top-1
tile that waits behind score frames is a result wait. The hold is needed
because the controller resumes only once the free count covers a burst and
the bursts in flight, and the category then crosses back through a
synchronizer. Without it a few cycles of every result wait were counted as
engine stalls. Both outputs trail the category by three or four engine
cycles.

Activation bank
---------------

Both buffers share 32 DP16KD in 16,384 x 1 organisation, one for each bit of
a column word, with the buffer as address bit 13. Every read returns the
whole column word from one address, so no read multiplexer is needed. The
scales of both buffers take one DP16KD as 512 x 32, at address
``{buffer, block}``. That is 33 DP16KD in all.

==================  ==========================  =====================================
RAM                 Address                     Data
==================  ==========================  =====================================
column bit ``i``    ``{buffer, k}``, 14 bits    bit ``i`` of the column word of ``k``
scales              ``{buffer, b}``, 9 bits     byte ``v``, scale of vector ``v``
==================  ==========================  =====================================

Writes are registered once, so a word is stored one cycle after its
``act_wr_en``. A read returns its data two cycles after the address is
presented: the address is captured in the DP16KD, and its output is
registered once in the fabric. The unpacker presents the column address in
the cycle after the take and delays the weights by two more registers. The
RAMs carry no read-during-write logic, because a batch is written only into
an empty buffer and a job reads only a full one.

Product array
-------------

A lane forms each product from ``x`` and ``3x``, shifted by 0 to 3. The
magnitude code of an E2M1 weight selects the operand as follows.

==========  ==========  =======  =====
Magnitude   Half units  Operand  Shift
==========  ==========  =======  =====
0           0           zero
1           1           ``x``    0
2           2           ``x``    1
3           3           ``3x``   0
4           4           ``x``    2
5           6           ``3x``   1
6           8           ``x``    3
7           12          ``3x``   2
==========  ==========  =======  =====

A negative weight inverts the 12-bit product and adds the missing 1 as the
carry into the block sum adder. A negative zero adds nothing.

=========  ========================================  ==============================================
Stage      Registers                                 Work
=========  ========================================  ==============================================
input      column entry, ``x[3..0]``, valid, last    capture at the edge of the array
operand    ``x`` and ``3x`` once per vector and      ``3x = x + 2x``, E2M1 decode
           group of 4 lanes, decoded weight once
           per lane and vector, lane controls
product    64 x 12-bit product and carry             operand select, shift, inversion
sum        64 x 17-bit block sums, ``blk_sum``,      ``sum + product + carry``, and at the last
           ``blk_valid`` and the block metadata      column ``blk_sum`` takes the result while the
                                                     block sum restarts at zero
=========  ========================================  ==============================================

The copies keep every operand and control net below a fan-out of about 16.
``blk_valid`` follows the last column's inputs by four cycles, and
``blk_sum`` holds until the next block column ends, at least 34 cycles later.
The weight and activation scales and the first and last flags are taken with
the last column and leave with ``blk_valid``. ``clear`` (the channel's abort)
zeroes the valid bits at once and the block sums one cycle later, so a block
cut by an abort leaves nothing behind.

Top-1 unit
----------

``top1_unit`` keeps, for each of the four vectors, the best (value, row
index) pair of the running job over the tiles of this channel. A pair
``(a, i)`` beats ``(b, j)`` when ``key(a) > key(b)``, or when the keys are
equal and ``i < j``. The key is an unsigned 32-bit number:

=======================================  ==================
Value ``x``                              ``key(x)``
=======================================  ==================
NaN (exponent all ones, mantissa not 0)  ``0xFFFFFFFF``
-0 (``0x80000000``)                      ``0x80000000``
other negative values                    ``~x``
positive values and +0                   ``x | 0x80000000``
=======================================  ==================

This is a total order on the pairs, so the result does not depend on the
order in which rows are compared. The row index is ``16 t + r`` for row
``r`` of tile ``t``, and rows at or beyond ``scan_rows`` never take part. The
value is kept as the accumulator wrote it, so a -0 that wins stays -0.

Each scan step brings rows ``r`` and ``8 + r`` of one vector. The unit
compares them in one stage and the better one against that vector's best in
the next, with one comparator per vector. A vector's best is written at
most every fourth cycle, but the compare and its write fit in one cycle.

=====  ===============  ==================================================
Stage  Registers        Work
=====  ===============  ==================================================
1      key              both keys, row validity against ``scan_rows``,
                        the job's end (step 31 of its last tile)
2      candidate        the better of rows ``r`` and ``8 + r``, the lower
                        row on equal keys
3      best             48-bit compare of key and inverted index with the
                        vector's best, write of the new best. After the
                        job's last compare the four bests are marked empty
4      handover         copy of the four bests, one cycle after the job's
                        last compare
=====  ===============  ==================================================

The copy needs no bypass. A new job's first compare can come in the same
cycle at the earliest, so its write lands at the same edge as the copy and
the copy still takes the old best.

The handover is then offered on the channel's result port as a nine-word
frame with ``res_top1`` high and ``res_len`` 9. Its first word is offered
four cycles after the last scan word.

=========  =====================================
Word       Content
=========  =====================================
0          ``job_entry`` in bits 1..0, zero above
1 + 2v     row index of vector ``v`` in bits 15..0
2 + 2v     value of vector ``v``
=========  =====================================

The next job's tiles are compared while the handover waits, since the copy
has freed the bests. A second handover cannot be formed before the first
has left, because ``fp_accum`` does not scan another job's last tile while a
handover is owed.

The channel's result port is switched between ``fp_accum`` and
``top1_unit`` at frame boundaries. While no frame is open, a waiting handover
is chosen, and the choice is held until the frame's last word. Because
``fp_accum`` holds its frames back while a handover is owed, the two sources
never wait at the same time.

``abort`` and ``rst_engine`` clear the comparators and the bests at once. A
handover that has not started is dropped. A handover whose first word has
been taken is finished, and the channel's ``abort_done`` waits for its last
word, as for a result frame.

Abort
-----

``abort`` is registered once at the channel boundary, and every engine unit
of the channel sees the registered copy.

1. The unpacker empties its queue, resets its parse state and pipelines and
   raises ``abort_req``. ``mac_array``, ``fp_accum`` and ``top1_unit`` drop
   their work, except a frame already open on the result port.
2. From its first cycle the abort discards every entry of the stream FIFO.
3. The controller raises ``abort_ack`` once its last burst has landed.
4. After ``abort_ack`` is seen, the stream FIFO must read empty for 8
   consecutive cycles. ``abort_done`` then rises and stays high while
   ``abort`` is high.
5. When ``abort`` falls, ``abort_req`` and ``abort_done`` fall. ``job_ready``
   stays low until ``abort_ack`` has fallen, so no stream command reaches a
   controller that still drops commands.

The 8 quiet cycles are needed because the write pointer crosses through its
own synchronizer and may arrive a cycle after ``abort_ack``, and the FIFO
holds two more entries in its output registers. ``abort_done`` is
registered at the channel boundary, held low while a result frame or a
handover is open, and masked by both the raw and the registered ``abort``.
It therefore falls one cycle after ``abort`` falls, and a new abort never
sees the done of the previous one. The aux FIFOs are not touched, because
loads and read-back are host traffic.

Engine reset
------------

The channel synchronizes ``arst_engine`` in its own ``reset_sync``
(``engine_reset``), and every engine unit of the channel and the
``peer_reset`` synchronizer take its output ``rst_engine``. The floorplan
holds this synchronizer in the channel's quadrant with the units it resets,
so that the reset net, which reaches logic inputs as well as flip-flop
resets, never crosses the die. The pipe stages between the top centre and
the channel keep the top level's ``rst_engine_channel`` copies.

The assertion is asynchronous, so the channel enters reset with the rest of
the engine domain, also with ``clk_engine`` stopped. The release passes
through three flip-flops on ``clk_engine``, like that of every other engine
synchronizer. In simulation they all release on the same edge. On the
device, where ``arst_engine`` falls at any point of the engine clock period,
two synchronizers can release one cycle apart. The channel tolerates that
cycle in either direction.

* Channel released a cycle later than its neighbours (sequencer, host and
  pipe stages). Every engine input of the channel comes from a register of
  a neighbour (``job_valid`` and the job fields, ``abort``, ``act_near``,
  the aux stage) or from the channel's own FIFOs, whose engine sides
  ``arst_engine`` resets. A neighbour's register changes first at the edge after its
  release, which is the channel's first edge out of reset, so the channel
  samples every value it takes. Meanwhile the channel's outputs hold their
  reset values (``job_ready`` is forced low, ``idle`` high, every done,
  error and valid low).
* Channel released a cycle earlier. The channel's inputs still hold their
  reset values for one edge, which it takes as an idle cycle, and its
  outputs change first at the edge at which the neighbours leave reset, so
  they sample every value.

The same argument covered the separate per-channel, sequencer and host
synchronizers before the channel had its own.

Implementation
--------------

Each module was synthesized with ``synth_ecp5 -nowidelut`` and placed and
routed out of context by nextpnr-ecp5 for the LFE5U-85F, speed grade 8, in
the CABGA756 package, with the engine clock constrained to 120 MHz. Four
placer seeds were run for each module. LUT counts are the TRELLIS_COMB cells
reported by nextpnr, which count a CCU2C as two.

=================  ===========  =====  =====  ======  =====================================
Module             Fmax (MHz)   LUT    FF     DP16KD  Worst path
=================  ===========  =====  =====  ======  =====================================
``mac_array``      222 to 235   3,750  4,089  0       lane control to block sum reset
``weight_unpack``  163 to 170   1,489  1,134  0       CRC register through its update
``act_bank``       195 to 197   2      112    33      DP16KD output to its fabric register
``top1_unit``      149 to 156   848    890    0       vector compare to its best's enable
=================  ===========  =====  =====  ======  =====================================

The unpacker's job queue takes 41 TRELLIS_DPR16X4 of distributed RAM, and 42
with the top-1 fields. ``top1_unit`` was run on seeds 1 to 3 only (150.2,
155.5 and 149.2 MHz), with its wrapper's 129 port registers in the
flip-flop count. It was synthesized from commit 061a50d with the top-1
change not yet committed, and the other rows are from the first release.

The whole channel was run in the same way on seeds 1 to 6 with ``clk_sdram``
constrained to 167 MHz (``make ooc`` at 61c4e41, ``runs/ooc-units.md``). The
I/O registers of ``sdram_phy`` cannot be packed out of context, so the phy
was replaced for this run by plain registers with the same ports.
``sdram_ctrl`` and ``fp_accum`` are the real modules.

=========================  ======================  ======  ======  ======
Clock                      Fmax over six seeds     LUT     FF      DP16KD
=========================  ======================  ======  ======  ======
``clk_engine``, 120 MHz    103.81 to 138.26 MHz    12,020  10,629  37
``clk_sdram``, 167 MHz     187.27 to 207.25 MHz
=========================  ======================  ======  ======  ======

The worst engine paths lie in the top-1 unit, from the candidate's index
through the vector compare into the best entry's enable. On seeds 1 and 4
the engine reset is worst instead. Its flop is placed beside the SDRAM side
and routed across the die into the flush of the accumulator and the top-1
unit, which leaves seed 4 at 103.81 MHz, below 120 MHz. The worst SDRAM
paths, five LUT levels, lie in ``sdram_ctrl`` (the bank row compare into the
stream's read flag, and the reinitialise into the S2 plan) and in the read
side of the stream command FIFO. The 37 DP16KD are 33 in the activation
bank, 2 in the weight stream FIFO and 2 in ``fp_accum``.
