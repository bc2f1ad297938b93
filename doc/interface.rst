Interface
=========

This manual gives what is seen at the card's ports, in host frames, in SDRAM
and in the registers. It is the reference for the testbenches and the model.
Words are 32 bits. Multi-byte fields are little-endian, and byte ``n`` of a
word is bits ``8n+7..8n``. Where a 64-bit value is made of two words, the word
that comes first in the stream is bits 31..0.

Top-level ports
---------------

All pins are LVCMOS33. Pin numbers and banks are in the pin plan.

==================  =====  =========  ====================================================
Port                Dir    Clock      Function
==================  =====  =========  ====================================================
``clk_osc``         in     25 MHz     oscillator, reference of PLL A
``rst_n``           in     async      board reset, low active
``sdC_clk``         out    125 MHz    SDRAM clock of channel C, forwarded through ODDRX1F
``sdC_cke``         out    sdram      clock enable
``sdC_ras_n``       out    sdram      command
``sdC_cas_n``       out    sdram      command
``sdC_we_n``        out    sdram      command
``sdC_ba[1:0]``     out    sdram      bank address
``sdC_a[12:0]``     out    sdram      row and column address, A10 selects all banks
``sdC_dqm[3:0]``    out    sdram      byte masks, ``dqm[n]`` covers ``dq[8n+7:8n]``
``sdC_dq[31:0]``    inout  sdram      data, bits 15..0 on the first part, 31..16 on the second
``usb_clk``         in     100 MHz    bridge clock
``usb_data[31:0]``  inout  usb        bridge data
``usb_be[3:0]``     inout  usb        byte enables, driven all ones by the card
``usb_rxf_n``       in     usb        low while the bridge holds data for the card
``usb_txe_n``       in     usb        low while the bridge can take data from the card
``usb_rd_n``        out    usb        read strobe
``usb_wr_n``        out    usb        write strobe
``usb_oe_n``        out    usb        low to let the bridge drive ``usb_data``
``usb_siwu_n``      out    usb        send-immediate, held high
``usb_rst_n``       out    bus        bridge reset, see Resets
``flash_cs_n``      out    bus        SPI flash chip select
``flash_mosi``      out    bus        SPI data to the flash
``flash_miso``      in     bus        SPI data from the flash
``flash_wp_n``      out    bus        held high
``flash_hold_n``    out    bus        held high
``prog_n``          out    bus        open drain to the device's PROGRAMN, low starts a reload
``led[7:0]``        out    bus        status, see below
``uart_tx``         out    bus        error log transmitter, 115,200 baud, 8N1
``uart_rx``         in     bus        not used, reserved
==================  =====  =========  ====================================================

The SPI flash clock leaves through the USRMCLK primitive and has no port.
The SDRAM chip selects are tied low on the board.

============  ===============================================
LED           Meaning
============  ===============================================
``led[0]``    all PLLs locked
``led[1]``    SDRAM initialised on all channels
``led[2]``    a session is open
``led[3]``    a descriptor list is running
``led[4]``    the sequencer is halted with an error
``led[5]``    link lost
``led[6]``    this image is the golden image
``led[7]``    heartbeat, 1.5 Hz
============  ===============================================

The LEDs are driven on ``clk_bus`` and hold their state while PLL A has
stopped it.

Host frames
-----------

Every frame, in either direction, is a two-word header and a payload.

======  ============  ==================================================
Word    Bits          Field
======  ============  ==================================================
0       31..0         sync, ``0x5AA5C33C``
1       31..24        frame type
1       23..16        session number
1       15..0         payload length in words, 0 to 65,535
======  ============  ==================================================

Frames to the card:

======  ================  =========================================================  ===========
Type    Name              Payload                                                    Answer
======  ================  =========================================================  ===========
0x01    ``SESSION``       none                                                       ``SESSION_ACK``
0x02    ``REG_WRITE``     address, data                                              none
0x03    ``REG_READ``      address                                                    ``REG_DATA``
0x04    ``LOAD``          channel, word address, data words                          none
0x05    ``READBACK``      channel, word address, word count                          ``READ_DATA``
0x06    ``BATCH``         batch header, column words, scale words                    ``BATCH_ACK``
======  ================  =========================================================  ===========

Frames from the card:

======  ================  =========================================================
Type    Name              Payload
======  ================  =========================================================
0x81    ``SESSION_ACK``   design identifier, status word of ``SEQ_STATUS``, training word
0x82    ``REG_DATA``      address, data
0x83    ``READ_DATA``     channel, word address, data words
0x84    ``RESULT``        result tag, channel, tile index, result words
0x85    ``NOTIFY``        value of the NOTIFY descriptor
0x86    ``ERROR``         status code, descriptor address, channel, tile index
0x87    ``BATCH_ACK``     batch header of the accepted batch
0x88    ``BUFFER_FREE``   buffer number, batch sequence number
0x89    ``TOP1``          result tag, then row index and value for vectors 0 to 3
======  ================  =========================================================

The card parses frames in arrival order and answers in the same order.
Requests to the card are processed one at a time, so a register read placed
after a ``LOAD`` frame returns after the last word of that load has been
accepted by the channel's command path. A channel performs its writes and
read-backs in order, and a controller writes every accepted load word and
returns every word of an accepted read-back, also across a
reinitialisation.

Receive rules
~~~~~~~~~~~~~

The receiver hunts for the sync word and then reads the type word. After
every link-up it first trains the bridge input phase (see Training) and
discards every word that it reads while it trains.

1. Before the first ``SESSION`` frame after power-up every frame except
   ``SESSION`` is discarded.
2. A frame whose session number differs from the open session is discarded,
   payload included, by its length. So is a frame of an unknown type, which
   also sends an ``ERROR`` frame with code ``BAD_FRAME``.
3. A frame whose payload does not meet its type's rules below is discarded
   whole, before anything is written, and an ``ERROR`` frame with code
   ``BAD_FRAME`` is sent.
4. If the receive FIFO stays empty for ``FRAME_TIMEOUT`` engine cycles while
   a frame is only partly received, the rest of the frame is abandoned, an
   ``ERROR`` frame with code ``FRAME_CUT`` is sent and the receiver hunts for
   a sync word again. Words of a cut ``LOAD`` that were already received have
   been written. A cut ``BATCH`` leaves its buffer empty. The timeout does not
   count while the receiver holds an error that the card cannot yet queue
   (see below), and it starts again from zero when the error is taken.
5. A ``SESSION`` frame is accepted in any state and with any session number.
   It aborts the work in flight as described under the lost link, opens the
   session with the frame's number, and is answered by ``SESSION_ACK``. A
   ``SESSION`` frame with a payload is discarded as ``BAD_FRAME``. The abort empties both buffers and keeps the
   state and code of ``SEQ_STATUS``, which the answer carries.

While no session is open, no frame leaves the card and no host error is
reported, so frames of an unknown type are discarded silently before the
first session, after a lost link and in an old session. Every frame from the card carries the number of the
session that is open when its header is sent, and ``SESSION_ACK`` carries the ``ID`` value as its design
identifier. A frame of the old session that waits behind a stalled host can
leave after the ``SESSION`` frame has been sent. It still carries the old
number, because the new session opens only after it, and it always leaves
before the ``SESSION_ACK``.

Every error that the receiver reports in an open session is logged once and
sends exactly one ``ERROR`` frame, so ``ERR_COUNT`` rises by one for each of
these frames. The card reads no further word until the error and its frame
have both been queued. The frame queue shared by ``NOTIFY`` and ``ERROR``
frames holds eight frames, so a host that stops reading stalls the receiver
after at most nine errors, and the receive FIFO and then the bridge fill
behind it. The stall lasts until the host reads again, the link is lost or
the transmit back-pressure timeout (``TX_TIMEOUT``) acts. After a lost link or
that timeout the waiting frames are dropped, the held error is logged and its
frame dropped too, and the receiver goes on as described under the lost link.

A host that restarts must stay silent for longer than ``FRAME_TIMEOUT``
before its first ``SESSION`` frame, because the card may be inside a frame
of the old session and would otherwise read the new frames as its payload.
It keeps reading the card's frames meanwhile, since the timeout counts only
while the receive FIFO is empty. The default timeout is 131,072 engine
cycles (1.46 ms).

The ``SESSION_ACK`` is queued after the abort has completed, and frames
after the ``SESSION`` frame are parsed after it, so every frame of the old
session leaves before the ``SESSION_ACK``. The abort is complete only when
the sequencer has also handed over every ``NOTIFY`` and ``ERROR`` frame that
it owes the old session. These include the ``ERROR`` frame of a halt that was
still being taken when the ``SESSION`` frame arrived. That frame leaves under
the old number, and the ``SESSION_ACK`` reports the halt in ``SEQ_STATUS``. A
host numbers its sessions in sequence and reads every pending ``SESSION_ACK``
before it reuses a number.
Before the ``SESSION_ACK`` of its own number it discards the card's frames,
finding frame starts by the sync word rather than by lengths, because a
frame cut by a lost link can be followed directly by the next frame.

A lost link closes the session, and only ``SESSION`` frames are accepted
until the next one. After a transmit back-pressure timeout the receiver goes
on reading and discards every frame except ``SESSION``, and the card sends no
frame until the next ``SESSION``. An abort while a ``BATCH`` is being received
cancels it: the rest of its payload is discarded and no ``BATCH_ACK`` is
sent. After an ``ERROR`` frame with a halt code the host opens a new session
before it sends another ``BATCH``, because a batch already in flight could
otherwise be stored after the halt emptied the buffers.

Payload rules
~~~~~~~~~~~~~

``LOAD``: word 0 holds the channel in bits 1..0, the other bits zero. Word 1
is the first SDRAM word address, bits 24..0, the other bits zero. The data
words follow and are written to consecutive addresses. The length is at
least 3 and the last address is at most ``0x1FFFFBF``, below the training
area.

``READBACK``: channel and address as for ``LOAD``, then a count of 1 to
65,532 words that does not pass ``0x1FFFFBF``. ``READ_DATA`` repeats the
channel and address and carries the words.

``REG_WRITE`` and ``REG_READ``: the register address in bits 15..0 of word 0.
A write to a read-only or unmapped address is ignored, and a read of an
unmapped address returns ``0xDEADBEEF``.

``BATCH``: word 0 is the batch header.

==========  ======================================
Bits        Field
==========  ======================================
7..0        batch sequence number
8           activation buffer, 0 or 1
31..9       zero
==========  ======================================

It is followed by ``K`` column words and then ``K/32`` scale words. Byte
``v`` of column word ``k`` is ``x[v][k]`` as int8. Byte ``v`` of scale word
``b`` is the E8M0 scale of vector ``v`` for columns ``32b`` to ``32b+31``.
The length is ``1 + 33K/32`` with ``K`` from 32 to 8,192 in steps of 32.

A batch is written only into an empty buffer. If its buffer is not empty the
batch is discarded whole and an ``ERROR`` frame with code ``BATCH_BUSY`` is
sent. A batch that is accepted is answered by ``BATCH_ACK`` once its last
word is stored.

Activation buffers
~~~~~~~~~~~~~~~~~~

Each of the two buffers is empty, filling or full. A ``BATCH`` frame moves an
empty buffer to filling, and its last word to full, which records the
sequence number and ``K``. Every ``MATVEC`` issued against a full buffer adds
the channels of its mask to the buffer's gathered mask. A ``MATVEC`` that
names the buffer with its last-use bit set starts the release, which
completes when every channel of the gathered mask has finished every job it
was given on that buffer. The buffer then becomes empty and the card sends
``BUFFER_FREE``. It leaves before the ``NOTIFY`` of any later fence. The
last-use bit can therefore be set on any one of the ``MATVEC`` descriptors
that share a batch, whatever their masks, as long as it is the last of them
in list order. Every halt and abort empties both buffers without a
``BUFFER_FREE`` frame. A host that keeps two batches in flight sends the
next batch for a buffer after that buffer's ``BUFFER_FREE``.

Result frames
~~~~~~~~~~~~~

``RESULT`` carries one tile: word 0 is the result tag of the ``MATVEC``,
word 1 the channel, word 2 the tile index ``t``, and then, for each row
``r`` from 0 and each vector ``v`` from 0 to 3, the FP32 value
``y[v][16t+r]``. Rows at or beyond the descriptor's row count are padding
and are not sent, so the payload is ``3 + 4R`` words with ``R`` the number
of real rows of the tile.

A tile's frame leaves only after its CRC has matched. Tiles of one channel
leave in tile order. Frames of different channels interleave in an order
that is free, and a host sorts results by tile index. A ``NOTIFY`` frame
leaves after every result frame of the jobs queued before it. Frames of
later jobs can leave before it.

Top-1 frames
~~~~~~~~~~~~

A ``MATVEC`` with its top-1 bit set returns, instead of its ``RESULT``
frames, one ``TOP1`` frame of nine words. Word 0 is the result tag, and for
each vector ``v`` from 0 to 3 word ``1 + 2v`` holds the row index in bits
15..0 (bits 31..16 zero) and word ``2 + 2v`` the FP32 value ``y[v][i]`` of
that row. The row is the one whose value is greatest in the order below,
over rows 0 to ``N - 1``. Padding rows never take part, whatever their
weights and scales.

The order on FP32 values is that of ``numpy.argmax`` on float32:

* -0 and +0 are equal;
* infinities are ordinary values, so -inf is below every other value and a
  row of -inf can be the result;
* a NaN (the accumulator only writes ``0x7FC00000``) is greater than every
  number, and two NaNs are equal;
* among equal values the lower row index is taken.

This order is total on (value, index), so the result does not depend on the
order in which tiles or channels finish. The value word is the
accumulator's value as it would appear in a ``RESULT`` frame, so -0 stays
-0 when it is the result.

``TOP1`` frames leave in the order of their ``MATVEC`` descriptors. Their
order against ``RESULT`` frames of other jobs, against ``BUFFER_FREE`` and
against ``ERROR`` frames of later events is free. A ``TOP1`` frame leaves
only after every channel of the job's mask has finished its tiles with
matching CRCs. Up to four top-1 jobs can be in flight, from the issue of
their ``MATVEC`` until their ``TOP1`` frame has been handed to the
transmitter. A fifth top-1 ``MATVEC`` waits at issue, without an error,
until the oldest frame has gone.

A halt, an abort or a lost link drops every top-1 job in flight. A
``TOP1`` frame that has started leaves whole, and no ``TOP1`` frame leaves
for a job that had not finished in every channel of its mask. While the
usb domain is in reset, or the link is lost, a finished ``TOP1`` frame is
dropped at the transmitter and counts as sent, so a list never waits for a
frame that cannot leave. When the bridge clock stops, the usb domain reset
and the lost-link abort arrive within a few cycles of each other and their
order is free. A finished ``TOP1`` frame waiting at that moment is either
counted as sent, and the halt then names a later descriptor, or its job is
dropped, and the halt names the descriptor that waited for it. Either way the
frame does not reach the host, which reruns the job.
The same holds for every frame of the card, so a host that waits for a
``NOTIFY``, ``REG_DATA`` or ``ERROR`` frame across a reset of the usb or bus
domain needs its own time-out, after which it opens a new session.

A ``MATVEC`` with the top-1 bit set is accepted only by an image whose
``VERSION`` has the top-1 bit (bit 16). Release 1.0 images, including a
golden image of that release, halt such a descriptor with
``RESERVED_SET``, so a host checks the bit after ``SESSION_ACK`` and uses
score mode where it is clear.

``ERROR`` carries the status code in bits 7..0 of word 0, the descriptor's
SDRAM word address, the channel and the tile index. A field that does not
apply is all ones in the address and tile words and 7 in the channel word:
an event code has no descriptor, and a ``PACK_HEADER`` halt has no tile. The
address of a ``HOST_ABORT`` or ``LINK_LOST`` halt is that of the descriptor
being executed or waited on. Every halt sends an ``ERROR`` frame except
``SESSION_ABORT``, which is answered by ``SESSION_ACK``, and ``LINK_LOST``,
whose frame could not reach the host. Both are logged.

Training
--------

The card sets two clock phases itself, with nothing stored in flash. The
bridge input phase (``clk_usb`` from PLL C) is trained at every link-up
against a preamble that the host sends. The SDRAM capture phase
(``clk_capture`` from PLL A, which clocks only the forwarded SDRAM clocks) is
trained once after configuration against a pattern in the training area. A
phase moves in fine steps of 1/8 of its PLL's VCO period, and its offset is
counted in steps from the phase built into the image, positive later.

===============  ===  ========  ==========  ==================================
Phase            PLL  Step, ns  Offsets     Trained
===============  ===  ========  ==========  ==================================
``clk_usb``      C    0.208     -7 to +13   at every link-up
``clk_capture``  A    0.167     -6 to +13   once, after configuration
===============  ===  ========  ==========  ==================================

A sweep visits every offset of the range in increasing order and records
in a pass map whether the data was read correctly there. The card then
takes the centre of the widest run of consecutive passing offsets. For an
even width it takes the earlier of the two middle offsets, and of two runs
of the same width the earlier run. A widest run of fewer than 3 offsets is
no window, and the phase returns to the built one (offset 0).

The present offset, a trained flag and the trained offset of each phase
are cleared only by configuration, so no reset can leave the card and its
PLL disagreeing about the phase. After a PLL loses lock its phase is taken
as unknown. When lock returns, the card resets that PLL to its built phase,
sets the offset to 0 and, if the trained flag is set, steps back to the
trained offset before any domain on that PLL leaves reset.

Bridge training
~~~~~~~~~~~~~~~

A link-up is the usb domain leaving reset (at power-up, at the end of a
lost state and after a bus domain reset) and a transmit back-pressure
timeout. The card then sweeps ``clk_usb`` before it hunts for the sync word,
and every word that it reads during the sweep is discarded.

The preamble is 8,192 words followed by the ``SESSION`` frame. Word ``j``
is ``P(j) = base(j)`` for even ``j`` and ``P(j) = ~base(j - 1)`` for odd
``j``, where

==========  ==========================
Bits        ``base(j)``
==========  ==========================
31..29      ``101``
28..16      ``j[12:0]``
15..13      ``010``
12..0       ``~j[12:0]``
==========  ==========================

Every data bit toggles from one word to the next, no word equals the sync
word, and each word gives the next one: ``base(j)`` is followed by
``~base(j)``, and ``~base(j)`` by ``base(j + 2)``. The word after the last
one is ``P(0)``, so a repeated preamble continues the chain.

At each offset the card discards 16 words after the move and then reads
until 64 consecutive words each equal the successor of the word before. A
word equal to ``P(0)`` also continues the chain. The offset passes when it
sees those 64 words and fails after 256 words without them, or after
4,096 ``clk_usb`` cycles (41 us) without a word. With words arriving a sweep
takes at most 21 steps of about 6 us.

The time-out counts only once a word has arrived since the link-up, so the
first step waits for the host. At power-up and after a bus domain reset the
usb domain leaves reset about 1 ms before ``usb_rst_n`` releases the bridge,
and a sweep that timed out in that time would end without a window before
the preamble came.

With a window the card moves to the chosen offset, sets the trained flag
and the trained offset, and hunts for the sync word. Without one it hunts at
the built phase. Until it has read a sync word there, either of two events
starts a new sweep:

* a word other than the sync word that arrives after 4,096 or more
  ``clk_usb`` cycles without a word, counted from the end of the sweep
* 64 consecutive preamble words read at the built phase, but only if no
  offset of the ended sweep passed

The word that starts the sweep is discarded, and the step time-out of the
new sweep runs at once. A host that repeats the preamble after 10 ms
without ``SESSION_ACK`` therefore gets a new sweep whether or not the built
phase reads the bridge. The chain event is limited to an empty pass map
because after a narrow window (1 or 2 passing offsets) the words that
follow are the rest of the preamble just swept. They are hunted through,
and the ``SESSION`` frame behind them is answered at the built phase. Once a
sync word has been read, neither event starts a sweep, so a frame that
pauses or a preamble sent into an open session leaves the phase alone.

Host procedure
~~~~~~~~~~~~~~

A host that has no ``SESSION_ACK`` for the link sends the preamble and then
``SESSION``. If no ``SESSION_ACK`` has come 10 ms after the ``SESSION``
frame, it sends both again. It has no ``SESSION_ACK`` for the link after
power-up, after ``usb_rst_n`` was low, after a lost link and after a
transmit back-pressure timeout. Sessions opened while the link stays up need
no preamble. The capture training ends about 0.15 ms after configuration,
before ``usb_rst_n`` releases the bridge, so the first ``SESSION_ACK`` after
power-up carries the final capture state.

A host without the preamble, such as a release 2.0 host, gets no answer to
a ``SESSION`` frame whose words fall into a sweep. Its first ``SESSION``
frame after a link-up starts the sweep, which then times out at every
offset (about 0.9 ms) and ends without a window. The repeated ``SESSION``
frame is answered at the built phase, with bridge state ``NO_WINDOW`` and
offset 0 in the training word. On a board where the built phase does not
read the bridge correctly, no session opens without the preamble.

Capture training
~~~~~~~~~~~~~~~~

The capture training runs while PLL A's trained flag is clear, which is
after configuration and after a reset that came before a training had
finished. Its steps are:

1. Every channel runs its initialisation at the present offset and writes
   the pattern into its training area. Word ``i`` at ``0x1FFFFC0 + i`` is
   ``1 << (i/2)`` for even ``i`` and ``~(1 << (i/2))`` for odd ``i``.
2. For each offset from -6 to +13, ``clk_capture`` moves there and every
   channel reads the 64 words back. A channel sets the offset's bit in its
   pass map when all 64 are equal to the pattern. The common map is the AND
   of the four.
3. With a window, the phase moves to the chosen offset, every channel runs
   its initialisation again and reads the pattern once more. If every
   channel reads it correctly, the trained flag and the trained offset are
   set and the state is ``TRAINED``. Otherwise the phase returns to 0 and the
   state is ``FINAL_CHECK``.
4. Without a window the phase returns to 0 and the state is ``NO_WINDOW``.

A reset before the trained flag is set (``rst_n``, an SDRAM domain reset, or
PLL A losing lock) restarts the training from the card's present offset.
Once the flag is set, no reset, reinitialise (``SDRAM_CTRL``) or PLL A
relock trains again. PLL A returns to the trained offset with the SDRAM pins
at NOP and CKE low, and the channels warm start as before.

A channel is ready only in state ``TRAINED``, and ``SDRAM_STATUS`` follows
that. While any channel is not ready a start is ignored. Until the
capture phase has been trained once since configuration, which includes
the power-up training itself and a training that ended in ``NO_WINDOW`` or
``FINAL_CHECK``, a ``LOAD`` or ``READBACK`` frame is discarded whole and
answered by an ``ERROR`` frame with code ``NOT_TRAINED``, the frame's
channel, and the descriptor address and tile all ones. Register access works in every state.

Training state
~~~~~~~~~~~~~~

``USB_TRAIN`` (``0x1006``) and ``SDRAM_TRAIN`` (``0x1008``) have one layout.
The pass map of the latest sweep is in ``USB_PASS`` and ``SDRAM_PASS``.

==========  ==================================================
Bits        Field
==========  ==================================================
7..0        present offset, two's complement steps
10..8       state
20..16      widest run of the latest sweep, in offsets
23          trained flag
31..24      trained offset, two's complement steps
==========  ==================================================

=====  ===============  ==============================================================
State  Name             Meaning
=====  ===============  ==============================================================
0      ``NOT_TRAINED``  no sweep has run since configuration (capture) or since the
                        usb domain left reset (bridge)
1      ``TRAINING``     a sweep or the final check is running
2      ``TRAINED``      the phase is at the chosen offset
3      ``NO_WINDOW``    the widest run was narrower than 3 offsets, phase at offset 0
4      ``FINAL_CHECK``  capture only: the pattern failed at the chosen offset, phase
                        at offset 0
=====  ===============  ==============================================================

``SESSION_ACK`` carries a third payload word, the training word, read when
the ``SESSION`` frame is answered. Its other bits are zero.

==========  ==================================================
Bits        Field
==========  ==================================================
7..0        bridge offset, two's complement steps
10..8       bridge state
23..16      capture offset, two's complement steps
26..24      capture state
==========  ==================================================

SDRAM contents
--------------

Each channel has 2^25 words of SDRAM. Sequential word addresses map to
column bits 9..0, bank bits 11..10 and row bits 24..12. The top 64 words of
every channel (``0x1FFFFC0`` to ``0x1FFFFFF``) are the training area, which
the capture training writes at power-up. A host never reads or writes them.

Weight pack
~~~~~~~~~~~

A matrix of ``N`` rows and ``K`` columns is cut into tiles of 16 rows.
Tile ``t`` holds rows ``16t`` to ``16t+15`` and lives in channel ``t mod 4``.
The last tile is padded with zero weights to 16 rows. Channel ``c`` holds
``T_c = ceil((ceil(N/16) - c) / 4)`` tiles, which may be zero. At the
``MATVEC`` base address each channel of the mask holds its quarter.

Quarter header, four words:

======  =======================================
Word    Content
======  =======================================
0       magic ``0x3450584D``
1       pack tag
2       ``K``
3       ``T_c``, tiles in this channel
======  =======================================

The tiles of the channel follow in increasing ``t``. Each tile holds, for
each block column ``b`` from 0 to ``K/32 - 1``:

* four scale words, where byte ``r mod 4`` of scale word ``r div 4`` is the
  E8M0 weight scale of row ``16t+r`` for columns ``32b`` to ``32b+31``;
* 32 column pairs, one for each column ``k`` of the block, a 64-bit value in
  two words in which bits ``4l+3..4l`` are the E2M1 weight of row ``16t+l``.

A tile ends with a two-word trailer: its CRC and its tile index ``t``. A tile
is ``68K/32 + 2`` words, so every header, block column and tile starts on an
even word address, which is also a 64-bit stream FIFO entry. The base
address of a ``MATVEC`` must be even.

The CRC is CRC-32C (polynomial ``0x1EDC6F41``, reflected, final inversion)
over the bytes of the tile's words from its first scale word to its last
column word, each word in byte order 0 to 3. The register starts at
``~(pack_tag XOR t)`` instead of all ones. With tag and ``t`` zero this is the
standard CRC-32C, whose check value for the ASCII string ``123456789`` is
``0xE3069283``.

Descriptors
~~~~~~~~~~~

Descriptors are eight words at consecutive addresses of channel 0, from
``LIST_BASE``. Bits 31..24 of word 0 are the opcode. Every field not listed is
reserved and must be zero.

==========  ===========  =======================================================
Opcode      Name         Fields
==========  ===========  =======================================================
0x01        ``MATVEC``   word 0: mask 3..0, buffer 4, last use 5, top-1 6, sequence 15..8.
                         word 1: base address 24..0, even.
                         word 2: ``N`` 15..0, 1 to 65,535.
                         word 3: ``K`` 13..0, 32 to 8,192 in steps of 32.
                         word 4: pack tag. word 5: result tag.
0x02        ``FENCE``    word 0: mask 3..0, not zero
0x03        ``ACTWAIT``  word 0: buffer 4, sequence 15..8
0x04        ``NOTIFY``   word 1: value
0x05        ``JUMP``     word 1: target address 24..0, a multiple of 8
0x06        ``END``      none
==========  ===========  =======================================================

The mask of a ``MATVEC`` must be exactly the set of channels with ``T_c``
above zero, which is ``0xF`` once ``N`` exceeds 48. The last address of the
quarter, ``base + 4 + T_c (68K/32 + 2) - 1``, must not pass ``0x1FFFFBF``,
because the top 64 words of every channel are the training area.

Operation:

* ``MATVEC`` checks its fields and its activation reference, then queues
  one job to each channel of its mask and goes on. A channel runs its jobs in
  order. The buffer must be full with the named sequence number and with the
  same ``K``, or the list halts with ``BAD_ACT_REF``.
* ``FENCE`` waits until every channel of its mask has finished all its
  queued jobs and handed its last result frame to the transmitter, and
  until the ``TOP1`` frame of every earlier top-1 job whose mask meets its
  own has been handed over or dropped.
* ``ACTWAIT`` waits until the named buffer is full with the named sequence
  number. A buffer is in use from the issue of a ``MATVEC`` that names it
  with the last-use bit until its release is complete, that is until every
  channel of its gathered mask has finished. ``ACTWAIT`` waits
  while the buffer is in use, and halts with ``BAD_ACT_REF`` only if the
  buffer is full with another sequence number and not in use. A ``MATVEC``
  that names a buffer in use halts with ``BAD_ACT_REF``.
* ``NOTIFY`` waits as a ``FENCE`` on all channels, then sends a ``NOTIFY``
  frame and goes on, so it follows every ``RESULT`` and ``TOP1`` frame of
  the jobs before it.
* ``JUMP`` continues at the target, which must satisfy
  ``LIST_BASE <= target < LIST_LIMIT``.
* ``END`` waits as a ``FENCE`` on all channels, then stops the list with
  status done.

A descriptor at or beyond ``LIST_LIMIT``, or in the training area
(``0x1FFFFC0`` and up), halts the list with ``FETCH_OVERRUN`` when execution
reaches it. Prefetching past the limit is
harmless.

A descriptor's checks run in a fixed order, and the first that fails gives
the code: opcode, reserved fields, ranges (a ``MATVEC`` mask that does not
match the tiles is a range fault), then the activation reference. In a
stream, the header is checked first, then each tile's CRC before its tile
index.

Status codes
------------

A halt code stops the list, aborts every channel and is logged. An event code
only sends an ``ERROR`` frame and is logged.

======  ==================  =====  ================================================
Code    Name                Kind   Cause
======  ==================  =====  ================================================
0x00    ``NONE``                   no error
0x01    ``BAD_OPCODE``      halt   unknown opcode
0x02    ``RESERVED_SET``    halt   a reserved field is not zero
0x03    ``BAD_RANGE``       halt   a field is outside its legal range
0x04    ``PACK_HEADER``     halt   magic, tag, ``K`` or ``T_c`` of a quarter header
                                   does not match the descriptor
0x05    ``CRC_MISMATCH``    halt   a tile's CRC does not match
0x06    ``TILE_INDEX``      halt   a trailer's tile index is not the expected one
0x07    ``BAD_ACT_REF``     halt   the named buffer holds another batch or ``K``
0x08    ``FETCH_OVERRUN``   halt   fetch at or beyond ``LIST_LIMIT``
0x09    ``LINK_LOST``       halt   the link was lost
0x0A    ``SESSION_ABORT``   halt   a ``SESSION`` frame arrived
0x0B    ``HOST_ABORT``      halt   the host wrote the abort bit
0x0C    ``CHANNEL_RESET``   halt   a channel's SDRAM was reinitialised
0x10    ``BAD_FRAME``       event  a frame was malformed or of an unknown type
0x11    ``FRAME_CUT``       event  a frame was abandoned by the receive timeout
0x12    ``BATCH_BUSY``      event  a batch named a buffer that is not empty
0x13    ``NOT_TRAINED``     event  a ``LOAD`` or ``READBACK`` named a channel whose capture
                                   training failed
======  ==================  =====  ================================================

Registers
---------

Register addresses are in words. Addresses below ``0x1000`` are in the
engine clock domain and are served at once. Addresses from ``0x1000`` are on
the register bus at 50 MHz. Bits 31..16 of an address word are ignored, and
``REG_DATA`` returns the address in bits 15..0 with the other bits zero. A
write-only register reads as ``0xDEADBEEF``, and every register not given a
reset value resets to zero. A start clears the state and code of ``SEQ_STATUS``, while
``HALT_ADDR``, ``HALT_WHERE`` and the error log keep the last halt, and
``HALT_ADDR`` and ``ERR_ADDR`` read all ones when no descriptor was involved.
These four registers reset to the values of a record without a descriptor
(``HALT_ADDR`` and ``ERR_ADDR`` ``0xFFFFFFFF``, ``HALT_WHERE`` and ``ERR_WHERE``
``0xFFFF0007``), because zero is a valid descriptor address.
A start is ignored while a list runs or while any channel is not
ready (its bit of ``SDRAM_STATUS`` is clear).

=========  ==================  ====  =================================================
Address    Name                Type  Content
=========  ==================  ====  =================================================
0x0000     ``ID``              RO    ``0x4D585634``
0x0001     ``VERSION``         RO    release 15..0 (2), top-1 capability 16, bit 31 set in
                                     the golden image
0x0004     ``SEQ_CTRL``        WO    bit 0 starts the list at ``LIST_BASE``, bit 1 aborts
0x0005     ``SEQ_STATUS``      RO    state 1..0 (0 idle, 1 running, 2 done, 3 halted),
                                     code 15..8, channels busy 19..16, buffer 0 state
                                     21..20, buffer 1 state 23..22 (0 empty, 1 filling,
                                     2 full)
0x0006     ``LIST_BASE``       RW    first descriptor address, bits 24..3 kept and the others
                                     read zero, reset value 0
0x0007     ``LIST_LIMIT``      RW    end of the descriptor region, exclusive, bits 25..0 kept
                                     and the others read zero, reset value ``0x2000000``
0x0008     ``HALT_ADDR``       RO    address of the descriptor that halted
0x0009     ``HALT_WHERE``      RO    channel 2..0, tile index 31..16
0x000A     ``BUF_SEQ``         RO    buffer 0: sequence 7..0, ``K/32`` modulo 256 15..8,
                                     buffer 1: sequence 23..16, ``K/32`` modulo 256
                                     31..24 (0 stands for 256)
0x000B     ``FRAME_TIMEOUT``   RW    receive timeout in engine cycles, 32 bits, reset value
                                     131,072
0x000C     ``TX_TIMEOUT``      RW    transmit back-pressure timeout in engine cycles,
                                     32 bits, reset value 2^24 (186 ms)
0x0010+c   ``RESULT_WAIT``     RO    channel ``c``: engine cycles in which its stream
                                     FIFO was full while results of a score job waited
                                     for the host
0x0014+c   ``ENGINE_WAIT``     RO    channel ``c``: engine cycles in which its stream
                                     FIFO was full for any other reason
0x0020     ``ERR_COUNT``       RO    number of log records written since reset
0x0021     ``ERR_CODE``        RO    code of the newest record
0x0022     ``ERR_ADDR``        RO    its descriptor address
0x0023     ``ERR_WHERE``       RO    its channel and tile as ``HALT_WHERE``
0x1000     ``BUS_ID``          RO    ``0x42555331``
0x1001     ``SCRATCH``         RW    no function
0x1002     ``LINK_STATUS``     RO    lost 0, causes of the latest lost state, one bit each
                                     (1 clock stopped, 2 PLL C unlocked, 3 transmit timeout),
                                     session open 4, count of lost states 31..16
0x1003     ``LINK_TIMEOUT``    RW    bridge clock timeout in bus cycles, 32 bits, reset value
                                     1,000
0x1004     ``SDRAM_CTRL``      RW    bits 3..0 reinitialise channels, self-clearing, ignored
                                     while the capture training runs
0x1005     ``SDRAM_STATUS``    RO    bit ``c`` set when channel ``c`` is initialised and the
                                     capture training state is ``TRAINED``
0x1006     ``USB_TRAIN``       RO    bridge training, see Training
0x1007     ``USB_PASS``        RO    bridge pass map of the latest sweep, bit ``n`` for
                                     offset ``n - 7``, bits 20..0
0x1008     ``SDRAM_TRAIN``     RO    capture training, see Training
0x100C+c   ``SDRAM_PASS``      RO    channel ``c``: pass map of the latest sweep, bit ``n``
                                     for offset ``n - 6``, bits 19..0
0x1010     ``SNAP``            WO    any write takes a counter snapshot
0x1100     ``COUNTERS``        RO    channel ``c`` category ``n`` at ``0x1100 + 16c + n``
0x1200     ``FLASH_*``         RW    flash controller, see the flash and boot chapter
0x1300     ``BOOT_*``          RW    boot control and update confirmation, see the flash
                                     and boot chapter
=========  ==================  ====  =================================================

Counter categories, each a 32-bit count of SDRAM cycles since reset or the
last reinitialisation, taken at the last snapshot:

====  =====================  ==========================================================
n     Name                   A cycle counts here when
====  =====================  ==========================================================
0     ``READ_DATA``          the data bus carries a weight stream word
1     ``LOAD``               the data bus carries a load write or read-back word
2     ``REFRESH``            a refresh or its precharge is in progress
3     ``ROW_CHANGE``         the stream waits for a precharge or activation
4     ``STARTUP``            the stream waits for CAS latency or its first command
5     ``DESC_FETCH``         the data bus carries a descriptor word, or waits for one
6     ``FIFO_FULL``          the stream has words left but no stream FIFO credit
7     ``NO_WORK``            nothing else applies
8     ``CYCLES``             every cycle
====  =====================  ==========================================================

Categories 0 to 7 sum to category 8 in every snapshot.

Concurrent requests
-------------------

=====================================================  ===========================================
Requests that meet                                      Outcome
=====================================================  ===========================================
``BATCH`` for a buffer that is filling or full          rejected with ``BATCH_BUSY``, nothing written
Register access while a list runs                       served in frame order, the list goes on
``LOAD`` to a region that a ``MATVEC`` streams          order free per word. A mixed tile fails its
                                                        CRC unless old and new words agree
``READBACK`` while a list runs                          served between stream bursts, the list goes on
Result back-pressure                                    the channel's result buffer fills, its
                                                        unpacker stops, its stream FIFO fills, and
                                                        the controller stops reading
Two channels finish a tile together                     both frames are sent whole, order free
``FENCE`` on a channel that was aborted                 an abort ends the list, so no fence waits
Fifth top-1 ``MATVEC`` while four are in flight         the sequencer waits at it until the oldest
                                                        ``TOP1`` frame has gone
``TOP1`` and ``RESULT`` frames of different jobs        order free between the two kinds, ``TOP1``
                                                        frames in job order among themselves
Abort while a channel hands over its top-1 pair         the handover is discarded whole, the job
                                                        sends no ``TOP1`` frame
``SEQ_CTRL`` start while a list runs                    ignored
Abort while a load is written                           the load goes on, it is host traffic
``SESSION`` frame during a ``LOAD`` frame               read as load data, see the receive timeout
Preamble that starts while a bridge sweep runs          the offsets already visited have failed on
                                                        the step time-out and the later ones use
                                                        the preamble. A window among them is kept.
                                                        Without one, the rest of the preamble
                                                        starts a new sweep if no offset passed and
                                                        the built phase reads it. Otherwise the
                                                        rest is hunted through at the built phase,
                                                        and the host's repeat starts a new sweep
                                                        unless its ``SESSION`` frame was answered
Pause of 41 us or more in a preamble after a bridge     the word after the pause starts a new sweep
sweep without a window
``SESSION`` frame while a bridge sweep runs             discarded as a training word, the host's
                                                        repeat is answered
``SESSION`` frame while a session is open               answered at the present phase without a
                                                        sweep, the training word from the latest
                                                        training
Preamble while a session is open                        no sync word in it, so the receiver hunts
                                                        through it, no sweep
Reset of the usb domain during a bridge sweep           the sweep stops, and a move already asked
                                                        for completes. The next link-up sweeps
                                                        again from offset -7
``SDRAM_CTRL`` write while the capture training runs    ignored, the training's own initialisation
                                                        goes on
``SDRAM_CTRL`` write for channel 0 while a list runs    with no job queued on channel 0 the list
                                                        goes on. Its descriptor fetches wait until
                                                        the channel is initialised again, and
                                                        every descriptor runs once and in order.
                                                        A job queued on the channel halts the
                                                        list with ``CHANNEL_RESET``
Reset before the capture training has set its flag      the training starts again from the present
                                                        offset once the SDRAM domain leaves reset
PLL A or PLL C loses lock during a sweep                the PLL is reset to its built phase when it
                                                        locks again and, if its trained flag is set,
                                                        stepped back to the trained offset. Then
                                                        the training goes on as for a reset
Reset or loss of lock after training                    the trained offset is restored before the
                                                        domains on that PLL leave reset, and only
                                                        the bridge trains again
=====================================================  ===========================================

Resets
------

The card has four reset domains (sdram, bus, engine and usb). The design
chapter lists their sources. What the host sees of each is given here.

===========================  ==============================================================
Reset                        Seen at the ports
===========================  ==============================================================
``rst_n`` low                every domain is reset and every SDRAM channel initialised again.
                             ``usb_rst_n`` is pulsed as below, so the bridge loses the words
                             it holds. The session is closed. SDRAM keeps its contents for a
                             reset of up to about 1 ms (SDRAM chapter, Warm start)
PLL A lock lost              as for ``rst_n``, and ``clk_capture`` returns to the trained
                             offset, see Training
PLL B lock lost              the engine domain is reset. The list stops without an ``ERROR``
                             frame, both buffers are emptied, the session is closed and the
                             engine registers (``0x0000`` to ``0x0FFF``) and the error log
                             return to their reset values. SDRAM and the bus registers keep
                             their values
PLL C lock lost              a lost link, see the host chapter. The session is closed and the
                             usb domain is held in reset until the link is up again, after
                             which the bridge trains
bridge clock stopped         as for PLL C. PLL C can lose lock before ``LINK_TIMEOUT`` has
                             passed, so ``LINK_STATUS`` may give either cause or both
===========================  ==============================================================

``usb_rst_n`` is low from configuration and whenever the bus domain is in
reset, also while PLL A has stopped ``clk_bus``. It goes low as soon as the
bus domain reset is asserted and rises 50,000 bus cycles (1 ms) after the bus
domain leaves reset. It changes at no other time.

No port takes a transfer while the logic behind it is in reset. The register
bus and the aux command path are internal, and the testbench checks them by
name. The rules apply at a rising edge of the port's clock when its reset
was already asserted at the falling edge before the previous rising edge. A
transfer at the edge that meets the asynchronous assertion may still
complete and is lost with the rest of its frame.

=====================  ==========================  ======================================================
Port                   Logic behind it             While that logic is in reset
=====================  ==========================  ======================================================
bridge receive         usb domain, receive FIFO    no edge with ``usb_rd_n``, ``usb_oe_n`` and
                                                   ``usb_rxf_n`` all low
bridge transmit        usb domain                  no edge with ``usb_wr_n`` and ``usb_txe_n`` both low
register bus           bus domain                  ``bus_ack`` stays low
aux command path       controller, channel FIFOs   the command FIFO reports full
=====================  ==========================  ======================================================

A request that is waiting when its logic leaves reset, including one made
in the first cycle after the reset ends, is served normally:

* Words that the bridge holds while the usb domain is in reset stay in the
  bridge and are read from the first cycles after the reset ends. After a lost
  link only a ``SESSION`` frame is accepted, and a ``SESSION`` frame that
  waits in the bridge is answered by ``SESSION_ACK``.
* A register request that the engine holds over a bus domain reset is taken
  again after the reset and answered with the register's value after reset.
  A write held over the reset can therefore take effect twice.
* An aux command offered when a controller or its channel FIFOs leave reset
  is accepted once the FIFO has left reset on both sides. The controller
  carries it out after its initialisation.

A reset of the bus domain alone has no board source. It also restarts the
link monitor, which holds the usb domain in reset until the bridge clock has
given 1,024 clean toggles, and pulses ``usb_rst_n``. The session stays open,
but the bridge trains when the usb domain leaves reset and discards the
words it reads meanwhile, so the host follows its procedure for a link
without ``SESSION_ACK``.
