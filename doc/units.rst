Units and internal interfaces
=============================

The top level ``mxv_top`` holds the clock and reset block, four channels, the
descriptor sequencer, the host side and the register bus. A channel
(``mxv_channel``) holds the SDRAM controller and its I/O, the stream and
command FIFOs, the weight unpacker, the activation bank, the product array
and the accumulator. Every reset below is synchronous, active high and
already synchronized to the named clock, unless it is called asynchronous.

==================  ==============  ===============================================================
Module              Clock           Contents
==================  ==============  ===============================================================
``clk_rst``         all             PLLs A, B and C, per-domain reset synchronizers, reset ordering
``mxv_channel``     engine, sdram   one channel, parameter ``CHANNEL``
``sdram_ctrl``      sdram           initialisation, refresh, stream reads, aux reads and writes,
                                    cycle category
``sdram_phy``       sdram           I/O registers, tristate, forwarded clock
``weight_unpack``   engine          job control, stream parse, header check, CRC, column feed
``act_bank``        engine          two activation buffers and their scales
``mac_array``       engine          16 lanes x 4 vectors of products and block sums
``fp_accum``        engine          block value conversion, FP32 adders, four result slots, result
                                    stream, top-1 scan
``top1_unit``       engine          running top-1 per vector of a top-1 job, handover frame
``desc_seq``        engine          descriptor fetch, decode and checks, job issue, fences, halts,
                                    sequencer registers, error log, top-1 entry allocation
``host_dispatch``   engine          frame parse, sessions, register access, loads, read-back, batches,
                                    buffer states
``result_merge``    engine          card frames into the transmit FIFO, top-1 table
``usb_fifo_if``     usb             bridge pins, receive and transmit FIFO near sides
``reg_bus``         bus             register bus master and bus-side registers
``link_monitor``    bus             bridge clock activity, PLL C lock, lost state
``perf_counters``   sdram, bus      cycle categories and snapshot
``flash_ctrl``      bus             SPI flash access through USRMCLK
``boot_ctrl``       bus             boot record, multi-boot jump through ``prog_n``
==================  ==============  ===============================================================

Job interface
-------------

``desc_seq`` queues a job to a channel with a valid and ready handshake. The
fields are stable while ``job_valid`` is high.

===================  =====  =====================================================
Signal               Width  Meaning
===================  =====  =====================================================
``job_valid``        1      a job is offered
``job_ready``        1      the channel takes it (the channel queues at least 2)
``job_base``         25     quarter header address, even
``job_rows``         16     ``N`` of the matrix
``job_blocks``       9      ``K/32``, 1 to 256
``job_tiles``        11     ``T_c``, 1 to 1,024
``job_pack_tag``     32     pack tag
``job_result_tag``   32     result tag
``job_buffer``       1      activation buffer
``job_last_use``     1      last-use bit
``job_desc_addr``    25     descriptor address, for the error log
===================  =====  =====================================================

The channel answers with:

===================  =====  =====================================================
Signal               Width  Meaning
===================  =====  =====================================================
``job_done``         1      pulse, the oldest job has handed its last result word
                            to ``result_merge``
``job_done_buffer``  1      that job's buffer, valid with ``job_done``
``job_done_last``    1      that job's last-use bit, valid with ``job_done``
``idle``             1      no job queued or running and no result waiting
``err_valid``        1      pulse, the channel found an error and stopped
``err_code``         8      ``PACK_HEADER``, ``CRC_MISMATCH``, ``TILE_INDEX`` or
                            ``CHANNEL_RESET``
``err_tile``         16     tile index of the error, or ``0xFFFF``
``err_desc_addr``    25     descriptor address of the failing job
``abort``            1      input, level: stop, drop every job and result
``abort_done``       1      level: every burst issued before ``abort`` has landed,
                            the stream FIFO is empty and the channel is idle
``stall_result``     1      stream FIFO full while a finished tile waits for
                            ``result_merge``
``stall_engine``     1      stream FIFO full for any other reason
``sdram_ready``      1      the controller is initialised (synchronized)
===================  =====  =====================================================

``abort`` stays high until every channel shows ``abort_done``, and
``abort_done`` falls after ``abort`` falls. A channel that shows ``err_valid``
stays stopped until ``abort``. ``job_done`` may pulse on several channels in
the same cycle. ``result_merge`` keeps no words of its own beyond the frame
it is sending, so a word taken from a channel reaches the transmit FIFO
before any later event, and a ``FENCE`` that has seen ``idle`` orders its
``NOTIFY`` after those results. A reinitialise of channel 0 returns every
descriptor word it still owes, so the sequencer keeps its count of them
while ``sdram_ready`` of channel 0 is low.

Activation write
----------------

``host_dispatch`` writes a batch into all four banks at once.

==================  =====  ====================================================
Signal              Width  Meaning
==================  =====  ====================================================
``act_wr_en``       1      write this cycle
``act_wr_buf``      1      buffer
``act_wr_scale``    1      0: column word ``x[3..0][k]``, 1: scale word of block ``b``
``act_wr_addr``     13     ``k``, or ``b`` in bits 7..0
``act_wr_data``     32     byte ``v`` belongs to vector ``v``
==================  =====  ====================================================

Buffer states live in ``host_dispatch``. ``desc_seq`` reads them
(``buf_state[2x2]``, ``buf_seq[2x8]``, ``buf_blocks[2x9]``) and frees a buffer
with a one-cycle ``buf_release[1:0]``. ``abort`` from ``desc_seq`` empties both.

Aux commands
------------

Loads, read-back and descriptor fetch share one command path to each
controller, a 64-bit entry offered with valid and ready.

=======  ===================  ====================  ===========================
[63:60]  Operation            [56:32]               [31:0]
=======  ===================  ====================  ===========================
1        ``WRITE``            word address          data word
2        ``READ_HOST``        first word address    count, 1 to 65,532
3        ``READ_DESC``        first word address    count, 1 to 64
=======  ===================  ====================  ===========================

Read words come back in order through a 33-bit return path, bit 32 set for
``READ_DESC``. Only channel 0 receives ``READ_DESC``. In channel 0 a fixed
arbiter gives ``desc_seq`` priority between entries.

A controller performs every entry it has accepted exactly once and in
order, also across a reinitialise, which only delays the entries. Only a
reset of the engine domain or of the SDRAM domain drops accepted entries.

Result stream
-------------

Each channel offers whole result frame payloads to ``result_merge``.

===============  =====  ===================================================
Signal           Width  Meaning
===============  =====  ===================================================
``res_valid``    1      a payload word is offered
``res_ready``    1      ``result_merge`` takes it
``res_data``     32     result tag, channel, tile index, then ``4R`` FP32 words
``res_last``     1      last word of the payload
``res_len``      16     payload length ``3 + 4R``, stable from the first word
===============  =====  ===================================================

``result_merge`` sends a payload whole once it has started it, and picks the
next channel round robin. A channel finishes a payload whose first word has
left even when ``abort`` arrives, and shows ``abort_done`` only after its last
word, so no fragment reaches the host. Each stream, the aux paths and the
activation write bus pass through registers at both ends of their run across
the die (a two-entry pipe stage, or two register stages for the write bus).

Top-1 fields
------------

A top-1 job adds two shared fields to the job interface and one bit to each
result stream, and ``desc_seq`` and ``result_merge`` share the merge entries.
The result pipe stage in ``mxv_top`` is 50 bits wide
(``{res_top1, res_last, res_len, res_data}``).

======================  =====  =====================  ==========================================
Signal                  Width  From, to               Meaning
======================  =====  =====================  ==========================================
``job_top1``            1      sequencer, channels    the job is a top-1 job, stable with the job
``job_entry``           2      sequencer, channels    its merge entry, stable with the job
``res_top1``            1      channel, merge         the word belongs to a handover
``top1_alloc``          1      sequencer, merge       pulse, an entry is allocated, at or before
                                                      the cycle a channel takes the job
``top1_alloc_entry``    2      sequencer, merge       with ``top1_alloc``
``top1_alloc_mask``     4      sequencer, merge       with ``top1_alloc``
``top1_alloc_tag``      32     sequencer, merge       with ``top1_alloc``
``top1_free``           1      merge, sequencer       pulse, the head entry's ``TOP1`` frame was
                                                      written whole or dropped at the output
======================  =====  =====================  ==========================================

A handover is a nine-word payload on the result stream: the entry number in
bits 1..0 of word 0, then row index (bits 15..0) and value for vectors 0 to 3,
with ``res_last`` on word 8. Entries are allocated and freed in order, four
at most in flight. ``abort`` clears the allocation in ``desc_seq`` and the
table in ``result_merge``, and both leave it with every entry free and their
pointers at 0.

Block interface
---------------

Inside a channel, ``mac_array`` hands each finished block column to
``fp_accum``, and ``weight_unpack`` frames the tiles.

==================  =====  =================================================================
Signal              Width  Meaning
==================  =====  =================================================================
``blk_valid``       1      pulse, one block column's 64 sums
``blk_sum``         1,088  sum of lane ``l``, vector ``v`` at bits ``17i+16..17i``, ``i = 4l+v``
``blk_wscale``      128    byte ``l`` is the weight scale of lane ``l``
``blk_xscale``      32     byte ``v`` is the activation scale of vector ``v``
``blk_first``       1      block column 0 of the tile
``blk_last``        1      last block column of the tile
``tile_start``      1      pulse from ``weight_unpack`` when a tile's first entry is taken
``tile_index``      16     with ``tile_start``
``tile_rows``       5      real rows ``R``, 1 to 16, with ``tile_start``
``tile_check``      1      pulse when the tile's trailer has been checked
``tile_ok``         1      CRC and tile index matched, with ``tile_check``
``tile_ready``      1      from ``fp_accum``: a result slot is free for a new tile
``result_tag``      32     of the running job, stable while its tiles run
``tile_top1``       1      the running job is a top-1 job, stable while its tiles run
``tile_entry``      2      merge entry of the running job, stable while its tiles run
``tile_job_last``   1      with ``tile_start``: the tile is the job's last in this channel
==================  =====  =================================================================

``weight_unpack`` starts a tile only while ``tile_ready`` is high. Block
columns arrive at least 34 engine cycles apart, and ``fp_accum`` consumes
one in at most 33, so ``blk_valid`` needs no handshake. ``mac_array`` keeps
``blk_sum``, ``blk_wscale`` and ``blk_xscale`` until its next ``blk_valid``,
and ``fp_accum`` reads them in place for 32 cycles after each
``blk_valid``. ``tile_check`` may come
before or after the last ``blk_valid`` of its tile. A tile's result frame is
offered, or a top-1 tile scanned into ``top1_unit``, only after both, and a
tile whose check failed is dropped.

SDRAM controller
----------------

``sdram_ctrl`` sees the FIFOs of its channel.

====================  =====  ============================================================
Signal                Width  Meaning
====================  =====  ============================================================
``scmd_empty``        1      stream command FIFO, first-word fall-through
``scmd_rd``           1
``scmd_data``         57     word count 56..25 (even), first word address 24..0
``sfifo_wr``          1      stream FIFO write, one 64-bit entry of two words
``sfifo_data``        64     first word in bits 31..0
``sfifo_free``        10     free entries, may lag the reads
``acmd_empty``        1      aux command FIFO, first-word fall-through
``acmd_rd``           1
``acmd_data``         64     aux command
``aret_wr``           1      aux return FIFO write
``aret_data``         33     aux return word
``aret_free``         6      free entries of the aux return FIFO
``abort_req``         1      level, synchronized: stop the stream, drop its commands
``abort_ack``         1      level: the last burst issued has landed in the stream FIFO
``peer_reset``        1      the engine domain is in reset, synchronized: act as abort
``reinit``            1      pulse: precharge, rerun initialisation, drop the stream
``ready``             1      initialised and not reinitialising
``idle``              1      no command in progress and no burst in flight
``cycle_cat``         4      category of this cycle, 0 to 7
====================  =====  ============================================================

A READ burst is issued only when ``sfifo_free`` covers it and every burst
still in flight. A stream command names the whole quarter, header included.
