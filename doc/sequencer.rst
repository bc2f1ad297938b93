Descriptor sequencer
====================

``desc_seq`` runs descriptor lists from channel 0's SDRAM in the engine
clock domain. It fetches descriptors ahead through channel 0's aux command
port, checks each one, queues ``MATVEC`` jobs to the channels, waits on
fences, halts and aborts the channels on any error, and keeps the error log.
It also serves the sequencer registers, sends ``NOTIFY`` and ``ERROR``
frames through ``result_merge``, and allocates the ``result_merge`` entry of
every top-1 ``MATVEC``. The descriptor formats, status codes and
register fields are those of the interface chapter (Interface, sections
Descriptors, Status codes and Registers). This chapter gives what that
chapter leaves to the unit and the decisions behind it.

The RTL is in ``rtl/engine/desc_seq.v`` with ``seq_fetch.v`` (prefetch) and
``seq_event_fifo.v`` (frame queue). It closes out of context at 120 MHz for
the 90 MHz engine clock and uses no multiplier.

Ports
-----

Vectors of four carry channel ``c`` in bit ``c``, or in field ``c`` of a
wider bus (``err_code[8c+7:8c]``, ``err_tile[16c+15:16c]``,
``err_desc_addr[25c+24:25c]``, ``job_tiles[11c+10:11c]``). The job and
channel signals are those of the job interface (Units and internal
interfaces, section Job interface).

===============================  ======  ====  =========================================================
Signal                           Width   Dir   Function
===============================  ======  ====  =========================================================
``clk``, ``rst``                 1       in    engine clock, synchronous reset
``job_valid``                    4       out   one job offered to each channel of the mask
``job_ready``                    4       in
``job_tiles``                    44      out   ``T_c`` of each channel
other ``job_*`` fields                   out   as in the job interface, shared by the four channels
``job_top1``                     1       out   the job is a top-1 job, word 0 bit 6 of its ``MATVEC``
``job_entry``                    2       out   merge entry of a top-1 job, stable while ``job_valid``
``job_done``                     4       in    with ``job_done_buffer``. ``job_done_last`` is not used
``idle``                         4       in
``err_valid``                    4       in    with ``err_code``, ``err_tile`` and ``err_desc_addr``
``abort``                        1       out   level to all channels and to ``host_dispatch``
``abort_done``                   4       in
``stall_result``                 4       in    counted in ``RESULT_WAIT``
``stall_engine``                 4       in    counted in ``ENGINE_WAIT``
``sdram_ready``                  4       in
``aux_cmd_data``                 64      out   ``READ_DESC`` entries to channel 0, with valid and ready
``aux_ret_data``                 32      in    returned words tagged for the sequencer, ready held high
``buf_state``                    4       in    2 bits per buffer, 0 empty, 1 filling, 2 full
``buf_seq``                      16      in    sequence number per buffer
``buf_blocks``                   18      in    ``K/32`` per buffer
``buf_release``                  2       out   one-cycle pulse, frees a buffer when its release completes
``free_waiting``                 1       in    a ``BUFFER_FREE`` is queued in ``host_dispatch`` and not yet sent
``sreg_en``, ``sreg_we``         1       in    register strobe, one cycle
``sreg_addr``                    8       in    low address bits, 0x04 to 0x09 and 0x10 to 0x23
``sreg_wdata``                   32      in
``sreg_rdata``                   32      out   valid in the cycle after ``sreg_en``
``session_abort``                1       in    pulse from ``host_dispatch`` for a ``SESSION`` frame
``link_abort``                   1       in    level, link lost, synchronized to the engine clock
``host_err_valid``               1       in    an error of ``host_dispatch``, held until ``host_err_ready``
``host_err_ready``               1       out   the error is taken: logged and its frame queued in this cycle
``host_err_code``                8       in    ``BAD_FRAME``, ``FRAME_CUT``, ``BATCH_BUSY`` or ``NOT_TRAINED``
``host_err_channel``             3       in    with ``host_err_code``, the refused frame's channel
                                               for ``NOT_TRAINED``, 7 otherwise
``frames_owed``                  1       out   registered, a frame of the open session is not yet handed to
                                               ``result_merge``
``evt_valid``                    1       out   a frame for ``result_merge``, held until ``evt_ready``
``evt_type``                     8       out   0x85 ``NOTIFY`` or 0x86 ``ERROR``
``evt_len``                      3       out   payload words, 1 or 4
``evt_data0`` to ``evt_data3``   32      out   payload
``top1_alloc``                   1       out   one-cycle pulse, a top-1 ``MATVEC`` is issued
``top1_alloc_entry``             2       out   entry number, valid with ``top1_alloc``
``top1_alloc_mask``              4       out   channel mask of the job, valid with ``top1_alloc``
``top1_alloc_tag``               32      out   result tag of the job, valid with ``top1_alloc``
``top1_free``                    1       in    one-cycle pulse from ``result_merge``, the oldest entry is free
``running``, ``halted``          1       out   ``SEQ_STATUS`` state 1 and 3, for the LEDs
===============================  ======  ====  =========================================================

States
------

=============  ============================================================================
State          Action
=============  ============================================================================
``STOPPED``    no list runs. ``SEQ_STATUS`` shows idle, done or halted
``LOAD``       takes the eight words of the next descriptor from the prefetch queue
``DECODE``     registers the opcode, reserved field and range checks
``CHECK``      halts on a failed check, otherwise branches on the opcode
``SIZE``       computes the last address of channel 0's quarter by shift and add
``ACT``        checks the activation reference of a ``MATVEC``
``ENTRY``      a top-1 ``MATVEC`` that passed its checks waits for a free merge entry
``ISSUE``      offers the job to every channel of the mask until each has taken it
``WAIT``       ``ACTWAIT``, ``FENCE``, ``NOTIFY`` and ``END``
``ABORT``      ``abort`` asserted until every channel shows ``abort_done``
``CLEAR``      ``abort`` released, waits until every ``abort_done`` has fallen
``LOG``        writes the log record and queues the ``ERROR`` frame, then ``STOPPED``
=============  ============================================================================

A write of 1 to bit 0 of ``SEQ_CTRL`` starts the list at ``LIST_BASE`` from
``STOPPED`` if every channel shows ``sdram_ready``. It is ignored while a
list runs or an abort is in progress, and while a channel is not
initialised. A start clears the code field of ``SEQ_STATUS``.

A descriptor takes about ten cycles from its first word to its action, and
a ``MATVEC`` adds one cycle per bit of channel 0's ``T_c``. This is far
below the stream time of any job, so the sequencer never holds a channel up.

Prefetch and epochs
-------------------

The fetcher asks for one descriptor (eight words, ``READ_DESC`` with count 8)
at a time from ``LIST_BASE`` on, as long as the words in the 32-word
prefetch queue and the words still owed by channel 0 leave room for another
eight. It holds four descriptors. It never asks for an address at or beyond
its limit, which is ``LIST_LIMIT`` or ``0x1FFFFC0``, whichever is lower, so
that no descriptor is read from the training area. When the decoder needs a
descriptor at such an address and nothing more is owed, the list halts with
``FETCH_OVERRUN`` and the address of that descriptor. ``LIST_LIMIT`` reads
back as written, and a ``JUMP`` is still checked against it, so a ``JUMP``
into the training area halts with ``FETCH_OVERRUN`` at its target.

``JUMP``, ``END``, every abort and every start begin a new epoch. The queue
is emptied, and every word still owed at that moment belongs to the old
epoch. Because channel 0 returns words in order, the fetcher counts them
(the stale count) and drops exactly that many before it stores any word of
the new epoch. A count cannot wrap or alias, unlike an epoch number carried
with each request.

A reinitialise of channel 0 delays its ``READ_DESC`` commands but drops
none, and their words return in order. While ``sdram_ready[0]`` is low the
fetcher therefore asks for no new descriptor, keeps both counts and stores or
drops every returned word by the counts as usual. A list with no job on
channel 0 goes on with the descriptors it holds and then waits for the
channel. Only the engine domain reset clears the counts.

Checks
------

Each descriptor is checked in this order, and the first failure halts the
list with the descriptor's address:

1. The opcode (``BAD_OPCODE``).
2. Reserved fields, including words 6 and 7 of every descriptor and every
   word an opcode does not use (``RESERVED_SET``). In ``MATVEC`` word 0 these
   are bit 7 and bits 23..16. Bit 6 is the top-1 bit, which a first-release
   image still checks as reserved.
3. Ranges (``BAD_RANGE``). For ``MATVEC`` these are an odd base, ``N`` of
   zero, ``K`` not a multiple of 32 or outside 32 to 8,192, a mask that is
   not exactly the channels with ``T_c`` above zero, and a quarter whose
   last address ``base + 4 + T_0 (68K/32 + 2) - 1`` passes ``0x1FFFFBF``,
   the word below the training area.
   For ``FENCE`` it is a zero mask, and for ``JUMP`` a target that is not a
   multiple of 8 or lies outside ``LIST_BASE`` to ``LIST_LIMIT - 1``.
4. For ``MATVEC``, the activation reference (``BAD_ACT_REF``).

Only channel 0's quarter is checked against the training area, since
``T_0`` is the largest ``T_c``. The sequencer computes ``T_c`` as
``tiles / 4`` rounded down, plus one when ``tiles mod 4`` exceeds ``c``.

A ``MATVEC`` passes the activation check when the named buffer is full
with the named sequence number and with ``K/32`` blocks, and its release
has not started. A buffer counts as in use from the moment a last-use
``MATVEC`` naming it is issued until ``host_dispatch`` shows it no longer
full after the release.

Jobs, release and fences
------------------------

A ``MATVEC`` offers one job to every channel of its mask at once, and each
channel takes it when it can. The next descriptor is decoded once every
channel has taken its job. The sequencer counts the jobs each channel has
taken and not yet reported done.

Each buffer keeps, for every channel, a count of the jobs issued against
it and not yet reported done. The count is raised when the job is offered,
not when the channel takes it, so a fast channel cannot free the buffer
before a slow one has its job, and each ``job_done`` lowers the count of its
``job_done_buffer``. The channels whose count is above zero form the
buffer's gathered mask. A ``MATVEC`` with the last-use bit arms the release
of its buffer, and the release completes in the first cycle in which the
gathered mask is empty. ``buf_release`` then pulses and ``host_dispatch``
empties the buffer and sends ``BUFFER_FREE``. The counts are three bits
wide, enough for the four jobs a channel queues and the one on offer, and an
abort clears them.

Release 2.0 counted only the channels of the last-use job's mask. A batch
read by a job on ``0xF`` and then by a last-use job on ``0x1`` was freed when
channel 0 finished, and the next ``BATCH`` overwrote activations that
channels 1 to 3 were still reading, with wrong scores and no error. The
cases ``release_last_use_narrow`` and ``release_outside_mask`` (each also in
top-1 mode) showed it on that RTL, and ``release_last_use_wide`` is the
ordering that was already safe.

A channel is quiet when it shows ``idle`` and has no job counted. The job
count covers the cycles between a job handshake and the fall of ``idle``.

==============  ================================================================================
Descriptor      Waits until
==============  ================================================================================
``FENCE``       every channel of its mask is quiet and no merge entry in flight has a mask that
                meets it
``NOTIFY``      as a ``FENCE`` on ``0xF``, and no buffer release is pending, then the frame is
                queued
``END``         as a ``FENCE`` on ``0xF``, then the list stops with status done
``ACTWAIT``     the named buffer is full with the named sequence number and its release has not
                started or has completed
==============  ================================================================================

``ACTWAIT`` halts with ``BAD_ACT_REF`` when the buffer is full with another
sequence number and its release has not started. While the release of the
old batch is under way, ``ACTWAIT`` waits for it. ``host_dispatch``
queues ``BUFFER_FREE`` in the cycle in which the buffer state leaves full, and
sends it only between its own answers, so a ``NOTIFY`` waits until
``free_waiting`` is low, which shows that every queued ``BUFFER_FREE`` has
been handed to ``result_merge``. ``result_merge`` must send the ``NOTIFY``
after every result payload it took before it.

Top-1 entries
-------------

A top-1 job returns one ``TOP1`` frame, which ``result_merge`` builds from
the handovers of the job's channels in one of four table entries. The
sequencer owns the allocation. Entries are taken and returned in job order,
so it keeps a busy bit and the channel mask of each entry, an allocate
pointer and a free pointer, all cleared by reset and by ``abort``.

When a top-1 ``MATVEC`` has passed all its checks, it takes the entry at the
allocate pointer. ``top1_alloc`` pulses with the entry, mask and result tag
in the first cycle of ``ISSUE``, which is the earliest cycle in which a
channel can take the job, and ``job_entry`` holds the entry number while the
job is offered. If the entry at the allocate pointer is still busy, all four
are in flight and the descriptor waits in ``ENTRY`` without an error until
``top1_free`` returns the oldest one. The wait comes after the activation
check, so its outcome does not depend on how long the entry takes to free.
A score ``MATVEC`` never waits for an entry.

``top1_free`` clears the busy bit at the free pointer and advances it. A
``FENCE`` waits while the mask of any busy entry meets its own, and
``NOTIFY`` and ``END`` wait as a ``FENCE`` on ``0xF``. Because
``result_merge`` frees an entry only when its ``TOP1`` frame has been
written to the transmit FIFO whole or dropped at the output, a ``NOTIFY``
leaves after the ``TOP1`` frames of the jobs before it.

A bridge clock that stops takes PLL C out of lock, and the usb domain reset
that follows can reach ``result_merge`` before ``link_abort`` reaches the
sequencer. A finished ``TOP1`` frame held at the output is then dropped and
counts as sent, as the interface chapter states for a usb domain reset, so a
``NOTIFY`` behind it passes and the ``LINK_LOST`` halt names the descriptor
that the list waits on after it. In ``top1_link_lost`` that is the ``END``.

An abort clears every busy bit and returns both pointers to 0, and
``result_merge`` clears its table and head pointer while ``abort`` is high,
so the first top-1 job after an abort takes entry 0 on both sides.

Abort sequence
--------------

Every halt takes the same path.

1. The cause is recorded with its descriptor address, channel and tile.
2. ``abort`` is asserted. Job offers are withdrawn, the fetcher starts a new
   epoch, job and release counts and the top-1 entries are cleared, and
   ``host_dispatch`` empties both buffers without ``BUFFER_FREE``.
3. ``abort`` stays high until all four ``abort_done`` are high, then falls,
   and ``SEQ_STATUS`` shows halted with the code.
4. The sequencer waits until all four ``abort_done`` have fallen, so that a
   later abort never sees the level of this one. A channel that holds
   ``abort_done`` high while idle is let through after 16 cycles, which
   covers the synchronizers both ways.
5. The record is logged and the ``ERROR`` frame is queued if one is due.

Halt sources are a failed check, ``FETCH_OVERRUN``, a channel's
``err_valid`` (lowest channel first), the abort bit of ``SEQ_CTRL``
(``HOST_ABORT``), ``session_abort`` (``SESSION_ABORT``) and the rising edge
of ``link_abort`` (``LINK_LOST``). External sources are registered once
before they act. A source that arrives while ``abort`` is high is covered by
that abort and is not logged again. One that arrives in steps 4 or 5 is
held and starts a new abort as soon as the first has finished, so
``host_dispatch`` always sees ``abort`` rise and fall after its
``session_abort``. A source in ``STOPPED`` is ignored, so a ``SESSION``
frame, an abort bit or a lost link on an idle card leaves ``SEQ_STATUS`` as
it was and writes no log record.

No ``ERROR`` frame is sent for ``SESSION_ABORT``, whose answer is the
``SESSION_ACK``, nor for ``LINK_LOST`` while ``link_abort`` is still high.
Step 5 waits for room in the frame queue when a frame is due.

``frames_owed`` tells ``host_dispatch`` when the frames of the open session
have all been handed to ``result_merge``. It is the registered OR of these
conditions: steps 2 to 5 are in progress, a source is held for a new abort, a
frame is pushed into the queue, or the queue holds a frame. The dispatcher
switches to a new session only when ``abort`` and ``frames_owed`` are both low.
The register adds a cycle, and the push term bridges the cycle in which a
frame is written but the queue does not yet show it, so the two signals are
never low together while a frame of the old session is still to come. A
source that arrives after ``STOPPED`` has been reached with an empty queue
starts an abort that the new session sees.

Abort sweeps
~~~~~~~~~~~~

Five cases place an outside event in every cycle of a ``MATVEC``'s decode,
check and issue, and in every word of a top-1 handover. Four of them repeat
one short list with the event placed by a host delay that grows in steps of
one bridge cycle (10 ns against the 11.1 ns engine cycle), and the window is
swept two to four times because the two clocks drift from one step to the
next. After every step the host opens a new session and runs a top-1 list
that must match the model.

=========================  ======================================================================
Case                       Event and window
=========================  ======================================================================
``abort_sweep_host``       ``HOST_ABORT`` while a top-1 ``MATVEC`` that a ``FENCE`` releases is
                           decoded and issued
``abort_sweep_link``       ``LINK_LOST`` (PLL C loses lock) in the same window
``abort_sweep_crc``        ``CRC_MISMATCH`` of an earlier job, with the batch that releases an
                           ``ACTWAIT`` swept so that the next ``MATVEC`` meets the error
``abort_sweep_handover``   ``HOST_ABORT`` across channel 0's nine-word handover of a top-1 job,
                           while a second job holds the list at its ``NOTIFY``
``abort_entry_wait``       each of the three events while a fifth top-1 ``MATVEC`` waits in
                           ``ENTRY`` behind a long job
=========================  ======================================================================

With ``+sweep_report`` the simulation counts, in ``desc_seq``, the events that
met a ``MATVEC`` by state and by cycle in that state, and in ``result_merge``
the rises of ``abort`` by the number of handover words already taken. The
count of cycles stops at 7. ``run_sim.py`` adds the plusarg for these cases
and fails a case in which a listed point has a count of zero: the six cycles
below for the first three cases, the nine handover words for
``abort_sweep_handover`` and ``ENTRY`` cycle 7 for each event of
``abort_entry_wait``. The counts of the run in Verilator:

==============  ============  ============  ===========
State, cycle    Host abort    Lost link     CRC error
==============  ============  ============  ===========
DECODE 0        4             3             2
CHECK 0         5             1             3
SIZE 0          3             2             1
SIZE 1          5             3             3
ACT 0           3             1             1
ISSUE 0         2             3             2
ISSUE 1                                     5
==============  ============  ============  ===========

``ISSUE`` lasts a second cycle only when channel 0 takes its job a cycle
late, which happens in the CRC sweep alone. In ``abort_sweep_handover`` the
abort rose 1, 4, 4, 3, 2, 2, 4, 4 and 3 times with 0 to 8 words taken, and
100 times with no handover open. A change in the fetch or descriptor timing
can move a window, and the check then fails instead of passing a sweep that
no longer reaches it.

Error log and frames
--------------------

Every halt and every host event writes one record.

=================  ============================================================================
Field              Value
=================  ============================================================================
``ERR_COUNT``      records since reset, incremented by one per record
``ERR_CODE``       status code
``ERR_ADDR``       descriptor address. A channel error gives the job's ``err_desc_addr``. A
                   host event, or a halt with no list running, gives ``0xFFFFFFFF``
``ERR_WHERE``      channel in bits 2..0 and tile in bits 31..16, 7 and ``0xFFFF`` when none. A
                   host event gives ``host_err_channel`` and tile ``0xFFFF``
=================  ============================================================================

``HALT_ADDR`` and ``HALT_WHERE`` hold the same values for the last halt.
``ERROR`` payload words are the code, ``ERR_ADDR``, the channel (7 when
none) and the tile (``0xFFFFFFFF`` when none). ``NOTIFY`` carries word 1 of
its descriptor.

The frame queue holds eight frames. A host event is offered on
``host_err_valid`` and held there until ``host_err_ready``, which is high only
when the queue has room and neither a halt record nor a ``NOTIFY`` is written
in the same cycle. The record and the ``ERROR`` frame of an event are
therefore always written together. A full queue holds the event, and with it
the receive parser, until ``result_merge`` takes a frame. Two channel errors
in one cycle log only the lower channel.

``RESULT_WAIT`` and ``ENGINE_WAIT`` count the cycles of ``stall_result``
and ``stall_engine`` of each channel since reset and wrap at 2^32.
Addresses 0x18 to 0x1F read ``0xDEADBEEF``. ``LIST_BASE`` resets to zero and
``LIST_LIMIT`` to ``0x2000000``.

Timing and size
---------------

The unit is synthesized with ``synth_ecp5 -nowidelut`` and placed and routed
out of context for the LFE5U-85F, speed grade 8, CABGA756 at 120 MHz, which
leaves a third of margin over the 90 MHz engine clock. The table gives the
first-release unit and the unit with the top-1 entries. The second run used
nextpnr-ecp5 ``--placer static`` with a wrapper that registers every port, kept
outside the repository, so it cannot be repeated from a checkout.

====  ==================  =======================
Seed  First release, MHz  With top-1 entries, MHz
====  ==================  =======================
1     136.8               134.6
2     128.9               123.8
3     138.6               121.3
4     134.6               120.3
====  ==================  =======================

Every seed meets 120 MHz, but seed 4 of the second run by only 0.3 MHz. Its
worst path is the first-release path from the descriptor through the opcode
check and the ``NOTIFY`` and halt decisions into the frame queue's write data,
6.7 ns of its 8.3 ns in routing.

The first-release unit used 2,413 LUT4 and carry cells, 1,192 flip-flops and
49 distributed RAM blocks (the prefetch queue and the frame queue), and no
block RAM or multiplier. With the top-1 entries it uses 1,515 LUT4, 286
CCU2C, about 1,200 flip-flops and the same 49 distributed RAM blocks, against
1,429 LUT4 and 283 CCU2C for the first-release RTL synthesized the same way.
The slowest paths run from the release counts, the descriptor and
``LIST_LIMIT`` through the ``NOTIFY`` and halt decisions into the frame
queue and the halt record. The out-of-context
run constrains no I/O, so the paths to the other units are checked only in
the routed top level.

Host link model
---------------

``model/murphi/host_link.m`` checks the message protocol between the host,
the bridge, ``host_dispatch``, ``desc_seq`` and the channels with rumur. It
runs outside CI:

.. code-block:: text

   rumur model/murphi/host_link.m --output host_link.c
   cc -O2 -mcx16 -std=c11 -o host_link host_link.c -lpthread
   ./host_link

Scope
~~~~~

Frames are messages. A ``BATCH`` is a header and a payload message, so the
receiver can be left inside a frame. The bridge FIFOs hold three frames to
the card and two from it. Two channels each queue two jobs, two buffers hold
batches, and two descriptors can be in the prefetch path. Session numbers
run modulo 2. A batch carries a data token that the host changes with every
batch it sends for a buffer, and every result carries the token it read.

The host opens a session, sends batches when it knows a buffer is empty,
starts the list, and after ``NOTIFY`` reads ``SEQ_STATUS`` until it shows
done. It may give up and open a new session once the card has taken its
frames and it has nothing to read, and it may restart in the middle of a
``BATCH`` frame, after which it stays silent until the card is at a frame
boundary. The bridge clock can stop (both FIFOs are lost and the session
closes) and the transmit back-pressure timeout can fire whenever the TX FIFO
is full. Any tile can fail its CRC.

Two lists are checked. List 0 is ``ACTWAIT`` 0, ``MATVEC`` 0 (both
channels), ``ACTWAIT`` 1, ``MATVEC`` 1 (channel 0), ``NOTIFY``, ``END``. List
1 reuses buffer 0: ``ACTWAIT`` 0, ``MATVEC`` 0 (both channels), ``FENCE``
(channel 0), ``ACTWAIT`` 0 for the next batch, ``MATVEC`` (channel 1),
``NOTIFY``, ``END``. Every ``MATVEC`` has its last-use bit set. List 3 shares
one batch between masks: ``ACTWAIT`` 0, ``MATVEC`` (both channels),
``MATVEC`` (channel 0) with the last-use bit, ``ACTWAIT`` 0 for the next
batch, ``MATVEC`` (both channels) with the last-use bit, ``NOTIFY``,
``END``. The constant ``GATHERED_RELEASE`` selects the release rule, 1 for
the gathered mask and 0 for the mask of the last-use job alone.

Properties
~~~~~~~~~~

======================  ========================================================================
Property                Check
======================  ========================================================================
ownership               a batch is never written into a buffer that a queued ``MATVEC`` will read,
                        a job never reads a buffer that does not hold its batch, and no job or
                        release survives an abort
data                    a result the host accepts carries the token of the batch it sent for that
                        buffer in this session and passed its CRC
order                   results of a channel arrive in list order, ``NOTIFY`` after every result
                        before it, ``SESSION_ACK`` answers the host's latest ``SESSION``, and no
                        frame is read as the payload of another
fetch                   every dropped descriptor word is stale and every kept one is current
liveness                from every state a session can be opened and the list run to ``END``
======================  ========================================================================

A frame or code that the receiving state does not expect is an error.

Results
~~~~~~~

==========================  ===========  ========  ===============================================
Run                         States       Time, s   Result
==========================  ===========  ========  ===============================================
list 0                      15,333,948   229       no error, liveness holds
list 1                      2,288,044    39        no error, liveness holds
list 1, earlier ACTWAIT     192,862      1         counterexample 1
host does not wait          616          0         counterexample 2
no SESSION nonce            406          0         counterexample 3
list 3                      3,244,284    128       no error, liveness holds
list 3, last-use mask only  49,500       0         counterexample 4
list 1, gathered release    2,249,596    95        no error, liveness holds
==========================  ===========  ========  ===============================================

Times are for 15 threads (list 0, 253 s on 8) and 3 to 6 threads (the
others). The last three rows ran with 4 threads. With the gathered release
list 1 keeps no release count, so it has fewer states than before. List 0
and list 2 were not run again with the gathered release. The
model leaves out ``LOAD``, ``READBACK``, register writes other than the
start, ``JUMP``, ``HOST_ABORT``, SDRAM reinitialise, resets of single
domains, more than one tile per job and word-level framing (a sync word
found inside a payload).

Decisions
~~~~~~~~~

These rules were needed for the properties to hold, and the RTL follows
them.

* ``ACTWAIT`` and ``MATVEC`` treat a buffer as in use until its last-use
  release is complete (counterexample 1).
* A release waits for every channel that any ``MATVEC`` issued against the
  buffer since its fill was given, not only for the channels of the last-use
  job (counterexample 4). With the last-use mask alone, channel 0 finishes
  both jobs of list 3 while channel 1 still holds the first one, and the
  invariant ``a queued MATVEC finds its batch in place`` fails.
* ``host_dispatch`` keeps the old session number until the abort of a
  ``SESSION`` frame has completed and ``frames_owed`` is low, then switches
  and queues ``SESSION_ACK``, and takes the next frame only after that.
  Every frame of the old session then leaves before the ``SESSION_ACK``.
* An abort while a ``BATCH`` is being received cancels it. The rest of the
  payload is read and dropped and no ``BATCH_ACK`` is sent, because the
  abort has already emptied the buffer.
* After a transmit back-pressure timeout the receiver goes on reading, so a
  frame in progress ends by its length, and frames other than ``SESSION``
  are discarded. Card frames are dropped until the next ``SESSION``.
* A stopped bridge clock closes the session. As after power-up, only a
  ``SESSION`` frame is accepted afterwards.
* After an ``ERROR`` frame with a halt code, the host opens a new session
  before it sends another ``BATCH``. A batch sent before the host saw the
  ``ERROR`` can otherwise be stored after the halt emptied the buffers and
  be taken by the next list under the same sequence number.

Test cases from the counterexamples
-----------------------------------

Each case uses the host script operations of the test case chapter.

``actwait_partial_fence``
   Load a pack with ``N`` = 128 and ``K`` = 64 into all four channels. List:
   ``ACTWAIT`` buffer 0 batch 1, ``MATVEC`` mask ``0xF`` buffer 0 batch 1
   with last use, ``FENCE`` mask ``0x1``, ``ACTWAIT`` buffer 0 batch 2,
   ``MATVEC`` mask ``0xF`` buffer 0 batch 2 with last use, ``NOTIFY``,
   ``END``. Send batch 1 for buffer 0, start the list, stall the host for
   long enough that channels 1 to 3 still hold results when channel 0 is
   quiet (operation 5, about 20 us), then wait for ``BUFFER_FREE`` and send
   batch 2 for buffer 0. Expected: the results of both ``MATVEC`` with their
   own tags, ``BUFFER_FREE`` twice, ``NOTIFY`` and no ``ERROR``. A card that
   checks ``ACTWAIT`` against the old batch halts with ``BAD_ACT_REF`` at
   the second ``ACTWAIT``.

``restart_mid_batch``
   Open session 1, then send the header and the first 10 words of a
   ``BATCH`` for buffer 0 with ``K`` = 64. Stay idle for 2 ms (operation 1),
   then send ``SESSION`` with number 2 and a ``BATCH`` for buffer 0.
   Expected: ``ERROR`` ``FRAME_CUT`` under session 1, ``SESSION_ACK`` under
   session 2, and ``BATCH_ACK`` under session 2. In the variant with no idle
   time the ``SESSION`` frame and the start of the new ``BATCH`` are read as
   the rest of the old batch. That batch is answered by ``BATCH_ACK`` under
   session 1, and no ``SESSION_ACK`` follows. The variant is kept as a
   negative case because it shows why the restart rule exists.

``session_burst``
   Open session 1 and wait for its ``SESSION_ACK``. Send ``SESSION`` 2,
   ``SESSION`` 1 and ``SESSION`` 2 back to back without reading, then a
   ``REG_READ`` of ``SEQ_STATUS`` under session 2. Expected: three
   ``SESSION_ACK`` frames with numbers 2, 1 and 2 in that order, then the
   ``REG_DATA``. A host that takes the first ``SESSION_ACK`` 2 as its answer
   would read frames of the wrong session. The case checks the card side,
   and the host rule is in the interface findings below.

``release_last_use_narrow``, ``release_outside_mask``, ``release_last_use_wide``
   Counterexample 4 on the card, each in score mode and, with the suffix
   ``_top1``, in top-1 mode. One batch at ``K`` = 1,024 is read by
   ``MATVEC`` descriptors on ``0xF``, ``0x3`` and ``0x1`` with the last use
   on ``0x1``, by ``0xF`` and ``0x3`` with the last use on ``0x3``, and by
   ``0x1``, ``0x3`` and ``0xF`` with the last use on ``0xF``. A
   ``READBACK`` of channel 3 right after the start takes part of its SDRAM
   time, so channel 3 falls behind on the job on ``0xF``. The host waits for
   every frame that precedes ``BUFFER_FREE`` when the release is right, then
   sends the next batch for buffer 0, which an ``ACTWAIT`` and a ``MATVEC``
   on ``0xF`` read. On release 2.0 the first two orderings return a wrong
   result word from channel 3 in both modes, and the third passes.

``training_matvec_range``
   A ``MATVEC`` whose channel 0 quarter ends at ``0x1FFFFBF`` runs and
   matches the model. The same ``MATVEC`` two words higher, whose quarter
   ends at ``0x1FFFFC1``, halts with ``BAD_RANGE``.

``training_fetch_limit``
   With ``LIST_LIMIT`` at ``0x2000000``, a list without ``END`` that fills
   ``0x1FFFF80`` to ``0x1FFFFBF`` halts with ``FETCH_OVERRUN`` at
   ``0x1FFFFC0``, and ``LIST_LIMIT`` still reads ``0x2000000``. In a new
   session a ``JUMP`` to ``0x1FFFFC0`` halts the same way.

``halt_during_batch``
   Start a list whose first ``MATVEC`` fails its CRC, and send a ``BATCH``
   for buffer 1 so that its payload is still arriving when the halt
   completes. Expected: ``ERROR`` ``CRC_MISMATCH``, no ``BATCH_ACK`` for
   that batch, and ``SEQ_STATUS`` showing buffer 1 empty.

Interface findings
------------------

The model and the RTL needed rules that the interface chapter does not
state. Until the chapter is changed, these are the sequencer's reading.

* Receive rule 5: the ``SESSION_ACK`` is queued after the abort completes
  and the sequencer owes no frame, and frames after the ``SESSION`` frame are
  parsed after it.
* ``SESSION_ACK`` cannot be matched to its ``SESSION`` when a host reissues
  a recently used session number. A one-word payload in ``SESSION``,
  returned in ``SESSION_ACK``, would fix this. Until then a host must read
  every pending ``SESSION_ACK`` before it sends a new ``SESSION``.
* Restart silence: the ``FRAME_TIMEOUT`` counter runs only while the
  receive FIFO is empty. A restarted host must keep reading the card's
  frames while it waits, or the card may still be blocked answering old
  frames when the silence ends.
* The lost link: the chapter does not say that a lost link closes the
  session, nor what the card does after a transmit back-pressure timeout.
* An ``ERROR`` frame of a host event has no descriptor address. The
  sequencer sends ``0xFFFFFFFF``, channel 7 (the refused frame's channel
  for ``NOT_TRAINED``) and tile ``0xFFFFFFFF``.
* The reset values of ``LIST_BASE`` and ``LIST_LIMIT``, the ``JUMP`` bound
  (the sequencer takes ``LIST_LIMIT`` as exclusive), and ``SEQ_STATUS``
  after a ``SESSION`` on an idle card are not given.
* Units and internal interfaces, section Job interface, does not say whether
  ``abort_done`` falls when ``abort`` falls or stays high while a channel is
  idle. The sequencer accepts both.
