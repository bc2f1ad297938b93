Test cases
==========

A test case is a host script for the bridge model and the card frames that
the model expects in answer. Both are written together by
``model/gen_cases.py``, which plays the script into the behavioural card
model (``model/card.py``) and records what it sends. The top-level
testbench reads the files with ``$readmemh`` and needs nothing else from
Python.

Every committed case lives in ``tests/cases/<name>/`` and stays below about
200 KB. Cases regenerate with

.. code-block:: text

   python3 -m model.gen_cases                 # every case into tests/cases/
   python3 -m model.gen_cases --only smoke    # one case
   python3 -m model.gen_cases --full build/model/full

The last form writes the full-length case (an 8,192 x 8,192 matrix and four
vectors, about 80 MB) into a build folder. It is never committed.
``--rows`` and ``--columns`` shrink it. The full-length top-1 cases are
written the same way by ``python3 -m model.cases_top1 NAME FOLDER``.
``tests/test_model_card.py`` fails when a committed case differs from what
the generator writes now.

Files
-----

==================================  ===================================================
File                                Content
==================================  ===================================================
``host.mem``                        host script, one 36-bit value per line
``expect.mem``                      expected card frames, 32-bit values
``sdram0.mem`` .. ``sdram3.mem``    optional backdoor contents of each channel's SDRAM
``uart.mem``                        optional error log lines expected on ``uart_tx``
``case.txt``                        one line saying what the case shows
==================================  ===================================================

Every ``.mem`` file starts with a comment line saying that it is generated.
``expect.mem`` also has a comment before each record that names the frame.
``$readmemh`` skips both kinds of comment.

Host script
-----------

Each line of ``host.mem`` holds nine hex digits. Bits 35..32 are the
operation and bits 31..0 its argument. The script starts once the bridge
reset ``usb_rst_n`` has been released, and operations run in file order.

==  ======================  ===================================================================
Op  Name                    Action
==  ======================  ===================================================================
0   send                    send the argument to the card as the next bridge word
1   idle                    send nothing for N bridge clock cycles
2   wait for frames         wait until the card has sent N frames in total since the start
3   stop bridge clock       stop ``usb_clk`` for N ns
4   drop PLL lock           drop the lock of PLL N for 2 us (1 = PLL A, sdram and bus domains,
                            2 = PLL B, engine, 3 = PLL C, bridge)
5   host stall              stop reading the card's frames for N bridge cycles
6   bridge clock period     set the ``usb_clk`` period to N ps
7   board reset             pulse ``rst_n`` low for N ns
8   forced reset            the testbench forces a reset for ``+force_ns`` (2 us by default):
                            1 = sdram domain alone, 2 = bus domain alone once the engine holds a
                            read of ``BUS_ID``, 3 = oscillator stopped
9   stop while reading      once the card has read N more words, stop ``usb_clk`` at the next
                            falling edge with ``usb_rd_n`` and ``usb_oe_n`` low
10  stop while writing      once the card has written N more words, stop ``usb_clk`` at the next
                            falling edge with ``usb_wr_n`` low
15  end                     end of script, see completion below
==  ======================  ===================================================================

Operations 1, 3, 5, 6, 9 and 10 are not waits for the card. The host goes on
with the next line once the stated time has passed or the setting is made.

Operations 9 and 10 arm the stop, and the script goes on meanwhile. The
clock stays stopped for 100 us (``+strobe_stop_ns``), past the link
timeout, so the card calls the link lost. The bridge loses its receive
buffer with its clock, the host drops the rest of the frame that it was
sending and hunts for the next ``SESSION_ACK``, and by the time the clock
returns it has written the first 64 words of its next preamble into the
bridge (``+strobe_queued``). The bridge model fails the case if a
``SESSION`` frame is due while a stop is still armed.

Expected frames
---------------

``expect.mem`` is a sequence of records. A record is a flag word followed by
one whole card frame: the sync word, the type word with its length, and the
payload. The value ``0xFFFFFFFF`` in place of a flag word ends the file.

===  ================  ==================================================================
Bit  Flag              Meaning
===  ================  ==================================================================
0    optional          the frame may be missing, and if it arrives it must match
1    channel-ordered   a ``RESULT`` frame, matched only against the records of its channel
2    header only       compare the two header words and the first payload word only
3    top-1 ordered     a ``TOP1`` frame, matched only against the other ``TOP1`` records
4    training masked   a ``SESSION_ACK`` whose training offsets are left out of the compare
5    answer-free       a ``REG_DATA``, ``READ_DATA`` or ``BATCH_ACK`` answer to a frame sent
                       while a list runs, whose place among the list's frames is free
6    halt alternative  an optional ``ERROR`` record that can end a list early, see below
7    after a match     may match only once the record before it in the file has matched
8    after a pass      may match only once the record before it in the file was passed over
===  ================  ==================================================================

The other flag bits are zero.

Frames are matched as they arrive.

* A ``RESULT`` frame belongs to the channel in word 1 of its payload. It is
  compared with the first unmatched channel-ordered record of that channel.
* A ``TOP1`` frame is compared with the first unmatched top-1 ordered
  record.
* A ``REG_DATA``, ``READ_DATA`` or ``BATCH_ACK`` frame is compared with the
  first unmatched answer-free record once every mandatory record ahead of
  that record, other than channel-ordered and top-1 ordered ones, has been
  matched. The dispatcher answers the host's frames in their order, so the
  next answer belongs to that record.
* Any other frame is compared with the first unmatched record that is
  neither channel-ordered, top-1 ordered nor answer-free.
* If the compared record does not match and is optional, it is passed over
  and the next record of the same kind is tried. A frame that meets a
  mandatory record it does not match, or no record at all, fails the case,
  with one exception. If the first open halt-alternative record of the same
  kind further on matches the frame, that record is taken and the open
  records of that kind before it are passed over.
* When a ``NOTIFY`` or ``ERROR`` frame is matched, every mandatory
  channel-ordered or top-1 ordered record before it in the file must
  already have been matched.
* A record with flag 7 or 8 whose record before it is in the other state
  is treated as a mismatch, and the bridge model prints a line when it
  passes one over that the frame would otherwise have matched.

So records without flag bits 1, 3 and 5 keep their file order among
themselves, results of one channel keep their tile order, ``TOP1``
frames keep the order of their ``MATVEC`` descriptors, and answer-free
records keep their order among themselves. An answer-free record does not
hold up a ``NOTIFY`` or ``ERROR`` frame, and ``BUFFER_FREE`` and ``NOTIFY``
keep their file order whatever answers arrive between them. Frames of different
channels interleave freely, and so do ``TOP1`` frames with ``RESULT`` and
``BUFFER_FREE`` frames. Optional records never hold up the order, which means an
optional result may arrive after a later ``ERROR`` frame.

Flags 7 and 8 let a case accept either of two outcomes and fail any mix of
them. Three optional records A, B and C in a row, with flag 8 on B and flag 7
on C, accept A alone or B followed by C.

The generator gives every ``MATVEC`` of a case its own result tag, except
for the repeated list in ``jump_loop`` whose activations differ, so a result
frame can never match the wrong record.

Completion
----------

After operation 15 the testbench waits until every mandatory record has been
matched and then finishes with a pass. A wait of operation 2 or 15 that is not
met within its time limit fails the case. The limit is the testbench's own,
and 2 ms of card time covers every committed case. A frame that arrives once
every record has been matched or passed over is unexpected and fails the
case.

Error log lines
---------------

``tb/models/uart_monitor.v`` receives ``uart_tx`` at 115,200 baud, 8N1, and
samples every bit at 0.2, 0.5 and 0.8 of its width, so a bit that is short
or long by more than about 3% over a character is a framing error. A line is
the text before CR and LF. It must read ``E cc aaaaaaa h tttt dd`` in
upper-case hexadecimal, as the host chapter gives it. A character cut by ``rst_n`` or by a PLL lock drop is
discarded with its line.

``uart.mem`` holds one 64-bit value per expected line, in the order of the
error log records of the card model:

=======  ==========================================================
Bits     Field
=======  ==========================================================
63..56   status code
55..40   tile index, ``FFFF`` when none
36       the descriptor address is not fixed by the model
35..32   channel, 7 when none
24..0    descriptor address, ``1FFFFFF`` when none
=======  ==========================================================

A value of all ones ends the list.
With ``uart.mem`` present, every line must match the next record, with a
dropped count of zero, and every record must have arrived when the case
ends. A case that checks the log places a 2.5 ms idle (operation 1) after each
record, which is longer than one 2.08 ms line, so no record waits behind
another. ``uart_log_burst`` is the exception, since it checks the queue.
Without ``uart.mem`` the lines are only printed.

SDRAM preload
-------------

``sdramC.mem`` holds the words of channel ``C`` that the testbench writes
into its SDRAM model before the script starts. An ``@`` line sets the word
address in hex, and each following value is stored at the next address.
Leading zeros are omitted to keep the files small. A case never reads an
address that neither this file nor a ``LOAD`` frame has written.

Model rules behind the expectations
-----------------------------------

The card model follows the interface chapter. Where that chapter leaves a
value or an order open, the generator either marks the frame or keeps the
case away from it, as listed here.

* The list does not advance between a start and the next operation 2 or
  15. Frames sent by the host in that time are answered first, so a case
  that reads registers during a list makes the list long enough to outlast
  them (``reg_read_running`` runs eight passes over a matrix).
* A register whose value depends on timing is read header only. This covers
  the wait and lost-cycle counters, ``SEQ_STATUS`` while a list
  runs, and the error registers before the list has settled.
* An event ``ERROR`` frame (``BAD_FRAME``, ``BATCH_BUSY``, ``FRAME_CUT``) is
  compared in full, with the address and tile words all ones and channel 7.
  A ``NOT_TRAINED`` frame carries the refused frame's channel instead, and
  its log record, read in ``ERR_WHERE``, the same channel with tile
  ``0xFFFF``.
* ``SESSION_ACK`` carries the ``ID`` value as the design identifier.
* A ``PACK_HEADER`` halt reports tile ``0xFFFFFFFF``, and its ``HALT_WHERE``
  is ``0xFFFF0000`` plus the channel.
* ``BUFFER_FREE`` of a ``MATVEC`` is sent before the ``NOTIFY`` of a later
  fence.
* When a tile fault halts the list at stream position ``P`` (in words since
  the list start or the last fence, counted per channel), a result tile that
  ended more than ``64 + P/8`` words earlier is mandatory, one within that
  margin is optional, and later ones are not expected. Results in flight at a
  descriptor halt are all optional.
* Operation 2 is only placed where every earlier expected frame is
  mandatory, so the count it waits for is fixed.
* A value that the model leaves open but the interface chapter fixes is
  filled in by the generator from that chapter. This covers reset values
  (zero unless the chapter gives one), ``SDRAM_STATUS`` of ``0xF``,
  ``0xDEADBEEF`` for write-only and unmapped addresses at and above
  ``0x1000`` and in the holes of the counter, flash and boot windows, and
  ``BUF_SEQ`` while one buffer has never been filled. The flash and boot
  status and record registers and the page buffer depend on the flash part,
  so only their headers are compared. ``VERSION`` is ``0x80010002`` in the
  default build, which is the golden image, and ``0x00010002`` in the
  update build of the boot cases.
* A lost link is made by a bridge clock stop (operation 3) while the host is
  stalled from the last wait. The host keeps the first 1,024 words that the
  card sent after the stall began, and the card drops everything after them.
  A frame cut by that boundary must be a ``RESULT`` frame, and neither it nor
  any later frame of the old session is expected. A list whose remaining
  frames fit in the 512-word transmit FIFO ends before the loss. One that
  waits at a descriptor halts there with ``LINK_LOST``, and one whose frames
  overflow the FIFO by two result frames or more halts at a descriptor that is
  not known, so its ``HALT_ADDR`` and ``ERR_ADDR`` are read header only.
  ``LINK_STATUS`` is read header only after a clock stop, because PLL C loses
  its lock as well and either cause may be recorded.

A top-1 job follows the same stream positions. Its ``TOP1`` frame is placed
at the position where the last channel of its mask finished, or at the
position of the ``TOP1`` frame before it if that is later, and is mandatory,
optional or not expected under the margin rule above. A job that a halt
reaches in any channel of its mask sends no ``TOP1`` frame. The model gives
a job its merge entry at issue and lets a fifth top-1 ``MATVEC`` in flight
start no earlier than the ``TOP1`` frame four jobs back.
The cases that hold a list at a descriptor on purpose (``top1_abort``,
``top1_link_lost``, ``top1_bus_reset``) run the model list to its end and
then mark every frame of that list optional, remove the frames that cannot
reach the host and set the list position by hand, as each case's comments
say.

After operation 3, 4 or 7 the bridge model hunts for frame starts by the sync
word until the ``SESSION_ACK`` of the session it opened last. A frame cut by
the next sync word is dropped, a whole frame is compared only if it matches
its record, and any other whole frame is dropped. The case fails if the host
is still hunting at its end.

The model refuses, with an exception, any script whose outcome it cannot
fix: a batch or ``ACTWAIT`` for a buffer whose last use may still be running,
two tile faults within the margin of each other, a host abort while the list
position is unknown, a gap inside a frame near the receive timeout, a
transmit timeout whose preceding frames do not fill the testbench host's
1,024-word buffer exactly, and a read of SDRAM that was never written. It
models the receive timeout, the transmit timeout and a ``SESSION`` frame
during a running list. Between lists, once every expected frame has arrived,
it also models a lost link by a bridge clock stop, an engine reset by a PLL B
lock drop and a reinitialise of SDRAM. The engine reset gives the engine
registers and the error log their reset values and keeps SDRAM and the bus
registers, and the reinitialise changes nothing that the host can read. In
any other place the model does not follow a stopped bridge clock, a reset, a
PLL lock loss or an SDRAM reinitialise, so the runner's disturbance variants
(operations 3, 4, 7 and 8 in mid-traffic, then the whole script again)
compare only the second pass, with ``SESSION_ACK`` checked up to its
identifier.

Committed cases
---------------

=============================  ========  =============================================================
Case                           Size, KB  Shows
=============================  ========  =============================================================
``smoke``                      10        session, ``ID`` read, a 64 x 64 pack loaded into all four
                                         channels, one batch, ``MATVEC``, ``NOTIFY`` and ``END``
``several_tiles``              16        N = 100, K = 64: seven tiles, a last tile of 4 rows,
                                         a read-back and a host stall while results wait
``k32``                        6         K = 32, N = 48 with mask ``0x7``, drifting bridge clock
``k8192``                      177       K = 8,192, N = 8 in channel 0, pack preloaded by backdoor
``buffer_reuse``               22        two ``MATVEC`` on one batch with last use, a second buffer,
                                         a refill after ``BUFFER_FREE``
``batch_busy``                 8         a batch for a full buffer is rejected and changes nothing
``crc_restart``                96        CRC halt with both buffers loaded, reload of the tile and a
                                         new list on resent batches
``pack_tag_mismatch``          26        a foreign quarter in channel 2 halts with ``PACK_HEADER``
``bad_opcode``                 6         ``BAD_OPCODE`` after a ``MATVEC`` and a ``NOTIFY``
``reserved_set``               6         ``RESERVED_SET`` on a ``FENCE``
``bad_range``                  6         ``BAD_RANGE`` on a ``MATVEC`` with K = 8,224
``fetch_overrun``              6         a list without ``END`` reaches ``LIST_LIMIT``
``bad_act_ref``                6         a ``MATVEC`` names batch 9 while buffer 0 holds batch 1
``jump_loop``                  14        ``JUMP`` back to the start, two rounds, then a host abort
``reg_read_running``           47        register reads and a write during a list of eight ``MATVEC``
``discard``                    1         frames before the first session, of an old session, of
                                         unknown type and malformed
``numerics_edge``              16        NaN scales, block and adder overflow, infinities of both
                                         signs, subnormal ties, -0 block values, cancellation and
                                         the largest block sums
``tx_timeout_session``         80        the transmit timeout aborts a list while the host does not
                                         read, then a new session runs a second list
``frame_cut_restart``          20        a ``LOAD`` cut after 20 of 48 words gives ``FRAME_CUT``,
                                         only those 20 words are written, then a new session
``restart_mid_batch``          16        a host restarts inside a ``BATCH`` and stays silent past
                                         ``FRAME_TIMEOUT``, then opens a session
``restart_mid_batch_early``    16        the same restart without the silence: the new frames are
                                         read as the rest of the old batch
``actwait_partial_fence``      56        ``ACTWAIT`` after a ``FENCE`` on one channel waits while
                                         the other channels still release the buffer
``halt_during_batch``          36        a CRC halt while a ``BATCH`` arrives drops that batch
                                         without ``BATCH_ACK``
``session_burst``              16        three ``SESSION`` frames back to back, answered in order
``session_during_list``        68        a ``SESSION`` halts a running list with ``SESSION_ABORT``
``session_payload``            16        a ``SESSION`` with a payload is discarded as ``BAD_FRAME``
``regs_reset``                 10        the reset value of every register, write-only and unmapped
                                         addresses, address bits 31..16 ignored
``regs_halt_reset``            1         ``HALT_ADDR``, ``HALT_WHERE``, ``ERR_ADDR`` and ``ERR_WHERE``
                                         read zero before any halt
``regs_access``                13        both polarities in every read-write register, writes to
                                         read-only and unmapped addresses and their low-bit aliases
                                         ignored, event and halt records, a snapshot, a start that
                                         keeps the halt record
``regs_running``               99        every kind of register access during a list of sixteen
                                         ``MATVEC``, a start ignored, a snapshot in mid-stream
``regs_cut_result``            15        the link is lost while the host holds 58 of the 69 words of
                                         a ``RESULT`` frame, the host finds the ``SESSION_ACK`` by its
                                         sync word and a new list runs on the kept weights
``regs_uart_log``              5         one log line for each kind of halt and for a host event
``reset_traffic``              112       32 reads of ``BUS_ID``, a 128 x 512 pack in all four
                                         channels, one ``MATVEC`` and a read-back, the traffic of
                                         the reset variants
``reset_weights``              116       two packs and their lists loaded once, then a ``MATVEC`` on
                                         a fresh batch after a transmit timeout, a lost link, an
                                         engine reset and a reinitialise, with read-backs
``top1_order``                 64        eight top-1 jobs at K = 128 in which vector ``v`` reads
                                         only block column ``v``: ties in a tile, ties across
                                         channels arriving in either order, zeros, infinities,
                                         NaN rows, every row at -inf, padding rows with scale 255
                                         and infinite values, N = 1, 16, 17, 33, 48 and 49
``top1_rows``                  13        ``VERSION``, then top-1 jobs with N = 1 to 16, 17, 31, 32,
                                         33, 47, 48, 49, 63 and 64 on one 64-row pack at K = 32,
                                         whose padding rows would win vector 0, then all 64 scores
``top1_stream``                48        eight top-1 jobs of 1,024 rows at K = 32 back to back,
                                         ``FIFO_FULL``, ``RESULT_WAIT`` and ``ENGINE_WAIT`` zero and
                                         the counters summing on every channel
``top1_mixed``                 27        score and top-1 ``MATVEC`` interleaved with two ``FENCE``
                                         masks and two ``NOTIFY``
``top1_entries``               92        seven top-1 jobs, five of them on channel 0 alone, while a
                                         read-back holds channel 3 and the stalled host holds every
                                         ``TOP1`` frame, so issue waits for a merge entry
``top1_crc_halt``              72        CRC halt on channel 0's last tile after channels 1 to 3
                                         have handed over, then a new session whose top-1 jobs
                                         reuse merge entries 0 to 3
``top1_abort``                 94        host abort while score results hold the transmitter and a
                                         top-1 job waits behind them, then a new session
``top1_link_lost``             56        link lost after a top-1 job's last tile while a
                                         ``READ_DATA`` holds the transmitter, then a new session
``top1_bus_reset``             96        bus domain reset alone (operation 8) during twelve top-1
                                         jobs, the list still reaches ``END``, then a second list
``top1_traffic``               103       four top-1 jobs at K = 1,024 with 32 reads of ``BUS_ID``,
                                         the traffic of the top-1 reset variants
``top1_reserved``              6         a top-1 ``MATVEC`` runs, then reserved bit 7 of word 0
                                         halts with ``RESERVED_SET``
``review_wait_booking``        86        a score ``MATVEC`` of 1,024 rows at K = 32, then a top-1
                                         ``MATVEC`` of the same rows, whose tiles wait behind score
                                         frames: ``ENGINE_WAIT`` must stay 0
``review_wait_score_only``      129      the same list with a score ``MATVEC`` second, the control
                                         of the case above
``counters_idle``              4         a counter snapshot of four idle channels: ``READ_DATA``,
                                         ``LOAD``, ``ROW_CHANGE``, ``STARTUP``, ``DESC_FETCH`` and
                                         ``FIFO_FULL`` read zero
``boot_not_ready``             1         ``BOOT_STATUS`` bit 7 clear while the testbench holds
                                         channel 1 not ready (``+not_ready=1``)
``top1_fence_mask``            92        four top-1 jobs hold every merge entry behind a stalled
                                         host, then a score ``MATVEC``, ``FENCE 0x2`` and a bad
                                         opcode: the first ``TOP1`` frame leaves before the halt
``uart_log_burst``             2         three host events within one log line time, so two records
                                         wait in the queue and the lines must keep record order
``split_header``               3         frames that pause right after their type word or between
                                         their collected words, and a bad ``LOAD`` paused the same way
``bad_payload``                6         ``BAD_FRAME`` from the payload checks of ``LOAD``,
                                         ``READBACK`` and ``BATCH``, nothing written
``readback_backpressure``      39        a 2,000-word read-back while the host does not read, so the
                                         transmit FIFO fills inside the ``READ_DATA`` body
``second_abort``               86        a host abort while a list of ``NOTIFY`` waits behind a
                                         stalled host, and a second abort while the first waits to
                                         log its ``ERROR`` frame
``bad_range_size``             6         ``BAD_RANGE`` from the size check of a ``MATVEC`` at
                                         ``0x1FFFF00``
``actwait_other_batch``        6         ``BAD_ACT_REF`` from an ``ACTWAIT`` for another batch
``channel1_crc``               28        a CRC halt in channel 1 alone
``reinit_during_list``         78        a reinitialise of channel 2 while a list runs gives
                                         ``CHANNEL_RESET``, then a list on the kept weights
``reinit_after_load``          152       a 2,000-word ``LOAD`` to each channel in turn, a
                                         reinitialise of that channel right behind it and a
                                         read-back 3 us later
``reinit_during_fetch``        16        channel 0 reinitialised 400 ns after the first of 120
                                         ``NOTIFY`` frames, then a second list
``reinit_during_fetch_late``   16        the same with the reinitialise 3 us after the first
                                         ``NOTIFY`` frame
``bad_frame_burst``            12        bursts of 8, 13, 21, 27 and 32 bare frames of unknown type
                                         back to back, one ``BAD_FRAME`` each and ``ERR_COUNT``
                                         after every burst
``bad_frame_burst_stalled``    39        32 such frames while the stalled host holds the transmit
                                         path nearly full, so the event FIFO fills
``session_meets_halt``         36        ``SESSION`` 8 swept from 0.3 to 2.7 us in 60 ns steps after
                                         the start of a list that halts with ``BAD_OPCODE`` at
                                         ``0xB020`` after four ``NOTIFY``
``session_meets_halt_window``  53        the same, swept twice from 0.50 to 0.80 us in 10 ns steps
=============================  ========  =============================================================

The top-1 cases are written by ``model/cases_top1.py``, which registers them
with the generator. Each builder of ``top1_order``, ``top1_rows`` and
``top1_crc_halt`` also checks that the model gives the rows it was built
for. The accumulator never produces -0 (see the numerics chapter), so a -0
against +0 comparison is reached only by the model's own tests. In
``top1_order`` a block value of -0 in row 2 meets exact zeros in rows 7 and
25, and row 2 must win the tie at +0.

Each case keeps under about 0.3 ms of card time after the bridge reset. The
longest are ``k8192``, whose batch and stream take about 85 us and 140 us,
and ``crc_restart``. ``regs_uart_log`` is the exception: its six log lines
and the idles between them take about 16 ms, so the runner gives it a 20 ms
watchdog.
``uart_log_burst`` takes about 8 ms, most of it its three log lines, which
the testbench's default watchdog of 10 ms covers.
``reset_weights`` takes about 1.7 ms, most of it in the idles that let the
link come up and the channels initialise again after its events, and
``top1_bus_reset`` about 1.3 ms, most of it the 1 ms for which
``usb_rst_n`` holds the host back after the bus reset. The host stalls and
idles of ``top1_abort``, ``top1_entries`` and ``top1_link_lost`` bring them
to about 0.4 ms.
``second_abort`` takes about 0.45 ms, because its host stays stalled until
the list has filled every buffer on the way to the host, and
``reinit_during_list`` about 0.35 ms for the loads to be written before its
start and for channel 2 to initialise again.
``reinit_after_load`` takes about 0.5 ms for its four loads and read-backs.
``bad_frame_burst_stalled`` takes about 0.33 ms, most of it its host stall,
and ``session_meets_halt_window`` about 0.31 ms for its 62 steps.

The cases from ``split_header`` on are written by ``model/cases_errors.py``.
Two of them meet events that the card model does not follow, so the
generator fills in their frames. In ``second_abort`` the number of ``NOTIFY``
frames sent before the abort follows the depths of the bridge, the transmit
FIFO and the event FIFO. The first 300 are mandatory, the other 340 optional,
and the ``ERROR`` frame and ``HALT_ADDR`` are compared header only. In
``reinit_during_list`` every ``RESULT`` frame of the halted list is optional,
and the ``ERROR`` frame and ``HALT_ADDR`` are compared header only, because the
job at the head of channel 2's queue when the reinitialise lands is not fixed.

The reinitialise cases are written by ``model/cases_reinit.py``. The card
model does not follow an ``SDRAM_CTRL`` write, so the generator sends it
past the model and takes the outcome from the interface chapter. A
reinitialise keeps the SDRAM contents, a register write after a ``LOAD`` is
processed after the last word of that load has been accepted, and a channel
performs its writes and read-backs in order. In ``reinit_after_load`` every
word of each read-back must therefore equal the load. The last 64 words of
each range are first loaded with other values, so that a write that never
lands reads back changed rather than unwritten.

In ``reinit_during_fetch`` and ``reinit_during_fetch_late`` the start is
sent past the model as well, and the reinitialise follows the first
``NOTIFY`` frame (operation 2) after an idle of 40 or 300 bridge cycles. The
list holds 120 ``NOTIFY`` descriptors with the values ``0x10000`` to
``0x10077`` and an ``END`` at ``0x1000`` in channel 0, and no job, so no
channel has work for ``CHANNEL_RESET`` to halt. The interface chapter says
that such a list goes on, and the cases also accept a ``CHANNEL_RESET``
halt, the outcome of a reinitialise for a channel with work. The 120 ``NOTIFY`` records are mandatory and are followed by a
``CHANNEL_RESET`` record with flags 0, 2 and 6. Every ``NOTIFY`` once and in
order followed by the normal end passes, and so does a prefix of them in
order followed by a ``CHANNEL_RESET`` halt. Any other code, a skipped value
and a repeated one fail. After 20 us the host reads ``SDRAM_STATUS``, which
must be ``0xF``, and starts a second list at ``0x1800``, one ``NOTIFY`` of
``0xC4EC0001`` and an ``END``. Its ``NOTIFY`` shows that the first list has
ended, because a start is ignored while a list runs.

The cases from ``bad_frame_burst`` on are written by
``model/cases_host_events.py``. A burst is sent with no gap between its
frames while the host reads, and every frame must give its own ``ERROR``
frame in order. In ``bad_frame_burst_stalled`` the host stops reading for
30,000 bridge cycles, far short of the transmit timeout, and 371 ``REG_DATA``
answers leave room for about eight ``ERROR`` frames in the host's buffer and
the transmit FIFO, so the rest of the burst waits in the card.

Each step of ``session_meets_halt`` opens session 7 again, idles for 4 us so
that the parser has answered everything before the start, writes
``SEQ_CTRL`` = 1 and sends ``SESSION`` 8 after the step's delay, counted in
bridge cycles from the last word of the start. The model does not follow
the race between the halt and the abort, so the generator writes the
records. The four ``NOTIFY`` frames of session 7 are optional. Then follow
an optional ``SESSION_ACK`` of session 8 with status ``0xA03`` (halted,
``SESSION_ABORT``), the ``ERROR`` frame ``01 0000B020 7 FFFFFFFF`` of session
7 with flag 8 and a ``SESSION_ACK`` with status ``0x103`` (halted,
``BAD_OPCODE``) with flag 7, and a mandatory ``ERR_COUNT`` read that has
risen by one. So a step passes if the halt's ``ERROR`` frame leaves under
session 7 ahead of a ``SESSION_ACK`` that reports it, or if the abort came
first and neither the ``ERROR`` frame nor its status is seen. The
``SESSION_ACK`` of the reopened session 7 carries the status of the step
before and is compared header only. ``session_meets_halt_window`` covers
the delays at which the ``SESSION`` frame meets the halt while the
sequencer takes it, 0.54 to 0.73 us with the timing of a519bf4. Nothing in
the case shows that a delay of the present RTL still meets that window,
which the ``host_events`` unit testbench checks instead.

Reset tests
-----------

Each domain is reset alone in mid-traffic by a variant of ``reset_traffic``.
The bus domain and the sdram domain have no board source that resets them
alone, because the reset pin and PLL A reset both together, so the
testbench forces them (operation 8). It sets the reset synchronizers of the
domain as the asynchronous reset would, and for the sdram domain also the
sdram reset request of the channel FIFOs and the engine hold, then releases
them to leave reset on their own clocks. The force uses hierarchical names, so these variants
run on the RTL only.

===================  ================================  ========================  ================================
Domain               Source                            Variant                   Access in the first cycle after
===================  ================================  ========================  ================================
bus                  forced under a held ``BUS_ID``    reset_traffic_bus         the held register read, answered
                     read                                                        with ``BUS_ID``
sdram (with engine)  forced, mid-stream                reset_traffic_sdram       a ``WRITE`` to channel 1, taken
                                                                                 and written to SDRAM
engine               PLL B lock, mid-stream            reset_traffic_engine      a ``WRITE`` to channel 1, taken
                                                                                 and written to SDRAM
usb                  PLL C lock, mid-load              reset_traffic_link        the ``SESSION`` frame waiting in
                                                                                 the bridge, answered
usb                  bridge clock stopped 100 us,      reset_traffic_clock_stop  the ``SESSION`` frame waiting in
                     mid-stream                                                  the bridge, answered
sdram, bus, engine   oscillator stopped 20 us, so      reset_traffic_oscillator  a ``WRITE`` to channel 1, and
                     PLL A loses lock and stops                                  ``usb_rst_n`` low while the bus
                     ``clk_bus``                                                 clock is stopped
===================  ================================  ========================  ================================

A PLL A lock drop with running clocks and a board reset are the smoke
variants of the verification chapter.

The same resets meet a top-1 job in the variants of ``top1_traffic``, each
after 20 frames (3 for the bus), while the first of its four top-1 jobs
streams: ``top1_traffic_board_reset``, ``top1_traffic_bus``,
``top1_traffic_sdram``, ``top1_traffic_engine`` and ``top1_traffic_link``.
The whole list then runs again and must match, so no merge entry or
handover of the first pass can reach the second.

The ``WRITE`` goes to word ``0x1FFFF00 + n`` of channel 1 with the data
``0xC0DE0000 + n``, where ``n`` counts the resets of the channel's controller
or FIFOs since power-up. It is forced onto the channel's aux command port
from the first engine cycle after that reset ends until the port takes it,
and must be taken within 400 us. At the end of the case the SDRAM model must
hold every word that was taken. The ``SESSION`` frame of the bridge variants
is queued by the host as soon as the card's receive side is in reset, after
the bridge has dropped any unsent rest of a cut frame.

``reset_phase`` preloads a 128 x 512 pack into every channel by the
SDRAM backdoor and streams it. Its variants ``reset_phase_00`` to
``reset_phase_15`` force the SDRAM domain's reset ``n`` x 0.5 ns after a
``clk_sdram`` edge in mid-stream, so the assertion meets every phase of the
8 ns period. The SDRAM model reports any edge at which a pin changed inside
tIS or tIH as a mixed command, and the ``MATVEC`` after the reset must match
the model on the kept weights. CI runs phases 0, 6, 9 and 12 and
``make full`` runs all 16 (``top reset_phase_sweep``). The variant
``smoke_flash_bus_reset`` resets the bus domain 5 ns into a high phase of
the flash clock during the boot read, and the testbench checks that the
flash clock pin changes only at a ``clk_bus`` rising edge.

``reset_weights`` checks that the weights survive the other disturbances. It
loads two packs and two lists once and then, after a transmit timeout, a lost
link, an engine reset and a reinitialise of all four channels, sends only a
batch and a start. Each ``MATVEC`` must match the model, and read-backs of
both packs and of a list follow the events.

Training cases
--------------

The training cases are written by ``model/cases_training.py`` and run with
the board figures of the verification chapter, which
``tools/run_sim.py`` gives each case in ``CASE_PLUSARGS``. The generator
refuses to write a case whose plusargs there differ from the board it
computed the expectations for. Every case opens its first session through
the bridge model's host procedure, so the preamble goes ahead of the
``SESSION`` frame unless the case says otherwise.

The training word of ``SESSION_ACK`` and the registers ``USB_TRAIN``,
``USB_PASS``, ``SDRAM_TRAIN`` and ``SDRAM_PASS`` are computed from the
board. An offset within 0.1 ns of a window edge may pass or fail in
simulation, so each such frame is written as a choice: one optional record
for every outcome that those offsets allow, in a row. The frame must match
one of them, since a frame that matches none meets the next mandatory
record and fails the case. Operation 2 is only placed where every earlier
record is mandatory, so a case with a choice idles 20,000 bridge cycles
(200 us) where other cases wait for frames.

===============================  ========  ========================================  ==============================================
Case                             Size, KB  Board                                     Shows
===============================  ========  ========================================  ==============================================
``train_nominal``                13        nominal                                   both trainings, the training word and
                                                                                     registers, the smoke traffic, and ``LOAD``
                                                                                     and ``READBACK`` refused with ``BAD_FRAME``
                                                                                     once they reach ``0x1FFFFC0``
``train_board_early``            3         tree 0.5, flights 0.2 and 0.4             training word, registers, a load and
                                                                                     read-back on every channel
``train_board_late``             4         tree 2.0, flights 0.5 and 0.6             the same
``train_bridge_fast``            3         tCO 1.0 to 3.0                            the same
``train_bridge_slow``            3         tCO 5.0 to 7.0                            the same
``train_bridge_whole``           3         tCO 1.0 to 7.0                            the same
``train_usb_outside``            12        tree 3.2, tCO 1.0 to 3.0                  built phase failing in ``USB_PASS``, the
                                                                                     trained card reads back a pack and its
                                                                                     ``MATVEC`` matches
``train_sdram_outside``          12        DQ round trip +1.0                        built phase failing in ``SDRAM_PASS``,
                                                                                     read-back and ``MATVEC`` match
``train_sdram_outside_built``    2         DQ round trip +1.0, capture trainer       every read-back word inverted
                                           bypassed
``train_sdram_no_window``        2         ``sdram_window_zero``                     ``NO_WINDOW``, empty maps, ``SDRAM_STATUS``
                                                                                     zero, ``NOT_TRAINED`` for a ``LOAD`` and a
                                                                                     ``READBACK``, a start ignored
``train_sdram_final_check``      2         nominal, window closed after the          ``FINAL_CHECK`` at offset 0 with the sweep's
                                           reinitialisation (``+sdram_final_fail``)  run and maps, ``SDRAM_STATUS`` zero,
                                                                                     ``NOT_TRAINED`` for a ``LOAD`` and a
                                                                                     ``READBACK``
``train_no_preamble``            3         nominal, ``+host_preamble=0``             the card answers at the built phase with
                                                                                     ``NO_WINDOW`` and offset 0
``train_preamble_mid_sweep``     4         nominal, four words that are not a        steps before the preamble failed on the
                                           preamble, then the preamble about five    time-out, the centre of the later ones
                                           steps later                               (run 13 to 18), a load and read-back on
                                                                                     every channel
``train_sweep_early``            94        tree 3.2, tCO 1.0 to 3.0, DQ +1.0         board reset, PLL C, PLL A and PLL B lock
                                                                                     losses in bridge sweeps, then a session,
                                                                                     read-back and ``MATVEC``
``train_sweep_late``             94        the same                                  the same at other points of the sweeps
``train_after_reset``            28        the same                                  board reset, SDRAM domain reset and bus
                                                                                     domain reset after training
``train_after_lock``             28        the same                                  PLL A, PLL C and PLL B lock losses after
                                                                                     training
``train_link_lost``              17        tree 3.2, tCO 1.0 to 3.0                  lost link, new session with a new bridge
                                                                                     sweep, top-1 and score ``MATVEC``
``train_tx_timeout``             66        the same                                  transmit timeout, a new bridge sweep before
                                                                                     the next ``SESSION``, read-back and
                                                                                     ``MATVEC``
===============================  ========  ========================================  ==============================================

The cases off the assumed figures show the built phase failing by its bit
in the pass map, which the sweep records with every word of that step read
wrong, and ``train_sdram_outside_built`` shows it as wrong data. That case
needs ``+sdram_train_bypass=1``, which keeps the capture trainer at
``NOT_TRAINED`` with the channels ready at offset 0, and fails while the
testbench lacks it, because the card then trains and reads back the right
words.

The sweep cases cut bridge sweeps by sending part of a preamble (300, 1,500,
2,700 or 3,900 words) and then a board reset, or a lock drop of PLL C, A or
B. The bridge holds up to 1,024 words that the card has not read yet, so a
count places the event at a step only roughly. A sweep that a reset has cut
starts again at the next link-up, and one that ended without a window
starts again on the host's repeated preamble. The case then opens a session through
the host procedure, and both trained offsets must be in its training word.

The after-training cases load a 64 x 64 pack and run a ``MATVEC`` first.
After each event the host opens a new session, reads the training state, reads
back part of the pack, restores ``LIST_BASE`` and ``LIST_LIMIT`` where the
engine was reset and runs the list again on a new batch. The board fails at
both built phases, so a phase left at its built value shows as a missing
``SESSION_ACK`` or as wrong read-back data. The SDRAM domain reset holds the engine as
well, so the model treats it as an engine reset. The bus domain reset comes
last, under a read of ``BUS_ID`` whose answer is optional, because the usb
domain is in reset when it is sent.

``train_tx_timeout`` opens its first session without a choice of frames, so
that it can wait for frames and stall the host after a wait, and lets the
transmit timeout fire as ``reset_weights`` does. The second session must
carry the trained bridge offset again.

The capture sweep runs once and has ended about 0.15 ms after configuration,
before the host script starts, so no operation of a script can reach it.
The testbench disturbs it instead (``+sweep_reset`` and ``+sweep_offset``,
see the verification chapter), and seven variants of
``train_sdram_outside`` place a board reset, an SDRAM domain reset, a bus
domain reset or a PLL A lock drop at steps 0 to 19. Each must end with the
case's own expectations, which are those of an undisturbed sweep, because a
sweep that restarts from the controller's offset chooses the same window.
Two variants of ``train_usb_outside`` cut its bridge sweep in the same way,
with a bus domain reset at step 5 and a PLL C lock drop at step 3, and the
session of the host's repeated preamble must carry the same training word.
``smoke_sdram_extra`` runs the smoke case on the board of
``train_sdram_outside``, where only a trained capture phase reads correctly.

Every top-level case on the RTL ends with both phase controllers idle and
their offsets equal to the PLL models' phases. The cases see a phase only
through the data that it samples, so this check also catches a phase one
step away from the controller's offset but still inside the window.

The built phases are shown failing by negative runs, because the bridge
model fails a run in which no ``SESSION_ACK`` comes:

======================================  ================================  =====================================
Run                                     Plusargs                          Expected failure
======================================  ================================  =====================================
``train_usb_outside``                   ``+bridge_train_bypass=1``        no ``SESSION_ACK`` for the
                                                                          ``SESSION`` frame
``train_nominal``                       ``+bridge_window_zero``           no ``SESSION_ACK`` for the
                                                                          ``SESSION`` frame
``train_nominal``                       ``+usb_tree_ns=2.0``              a training word or register outside
                                                                          the predicted outcomes
``train_sdram_outside_built``           ``+sdram_train_bypass=0``         read-back words differ
``smoke``                               ``+sdram_extra_ns=1.0``,          read-back and result words differ
                                        ``+sdram_train_bypass``
``train_sdram_outside_sdram_09``        ``+negative_reset=10``            phase controller check
``train_sdram_outside``                 ``+sweep_reset=2``,               sweep event point never reached
                                        ``+sweep_offset=25``
======================================  ================================  =====================================

Bridge sweeps without a window
------------------------------

``model/cases_retrain.py`` writes the cases below on boards whose bridge
window lies away from the assumed figures. Every offset of these boards is
at least 0.1 ns from a window edge, so each training word has one outcome.
Each case opens its sessions through the bridge model's host procedure,
whose repeat delay is 1 ms in place of the 10 ms of the interface chapter.
The rule below asks the card for no more than 41 us of silence ahead of a
repeat, so the shorter delay changes no outcome.

The cases check the rule of the interface chapter (Bridge training) for
leaving a sweep that ended without a window: the next preamble and
``SESSION``, or their repeat, must open a session. On a board whose window
is narrower than 3 offsets the session opens at the built phase with
``NO_WINDOW`` and offset 0, as it does for a host without the preamble.
Otherwise the bridge is trained at the window's centre.

====================================  ========  ========================================  ==============================================
Case                                  Size, KB  Board                                     Shows
====================================  ========  ========================================  ==============================================
``train_narrow_window``               3         tree 2.1925, tCO 0.5 to 9.46, data valid  ``NO_WINDOW`` at offset 0 in ``SESSION_ACK``
                                                at offsets 0 and 1                        and ``USB_TRAIN``, a pass map within offsets
                                                                                          0 and 1, an ``ID`` read, a load and
                                                                                          read-back on every channel
``train_narrow_window_early``         2         tree 2.4, tCO 0.5 to 9.46, data valid     the same within offsets -1 and 0
                                                at offsets -1 and 0
``train_tx_timeout_unreadable``       42        tree 0.61, tCO 1.0 to 8.71, window 4 to   trained at 7, a transmit timeout, one
                                                11, built phase fails                     ``REG_READ`` of ``SEQ_STATUS`` that starts a
                                                                                          sweep, preamble and ``SESSION`` 2 after
                                                                                          0.95 ms, trained at 7 again, registers, an
                                                                                          ``ID`` read and a read-back
``train_window_late``                 3         tree 0.15, tCO 5.0 to 9.5, window 10 to   trained at 11, registers, a load and
                                                13, built phase fails                     read-back on every channel
``train_preamble_late_unreadable``    3         tree 0.61, tCO 1.0 to 8.71, window 4 to   four words that are not a preamble, the
                                                11, built phase fails                     preamble about 18 steps later, trained at 7,
                                                                                          registers, a load and read-back on every
                                                                                          channel
====================================  ========  ========================================  ==============================================

In the narrow-window cases the first sweep reads about 19 x 272 + 2 x 81
preamble words and ends without a window. The rest of the same preamble
reads correctly at the built phase. The pass map read from ``USB_PASS`` may
hold any part of the two passing offsets, because a later sweep may have
seen fewer preamble words than the first.

``train_tx_timeout_unreadable`` writes ``TX_TIMEOUT`` 1,500 and stalls the
host behind two ``READ_DATA`` frames of 1,020 and 1,980 words. The first
fills the host buffer exactly, and the second holds the transmit side full
until the timeout. The card model drains only the frames of a running list,
so the case takes the second frame out of the expectations itself. The
host resumes reading after 100 us and, since it cannot see the timeout,
sends a ``REG_READ``. Its three words start the sweep after the timeout,
which then fails every step on the 41 us time-out. The preamble and
``SESSION`` 2 follow 0.95 ms after the request.

In ``train_preamble_late_unreadable`` the host idles 18.5 step time-outs
(75,776 bridge cycles) after the four words. The preamble then comes while
the sweep is at offset 10 or 11, so the sweep sees at most 2 passing
offsets and ends without a window, and the rest of the preamble finds the
card at a built phase that cannot read it. The ``SESSION`` frame is lost,
and the host's repeat, which comes after more than 41 us of silence,
starts a new sweep that trains at 7. An arrival two steps earlier would
leave a run of 3 and a training at offset 10, which would fail the case.

The variant ``train_window_late_lock_20`` runs ``train_window_late`` with
PLL C losing lock while the first sweep reads at its last step (offset 13,
``+sweep_bridge=1``, ``+sweep_reset=5``, ``+sweep_offset=20``). By then the
sweep has read about 17 x 272 + 3 x 81 = 4,867 preamble words, so about
3,300 remain for the sweep after the relock, which needs 4,867 to reach
three passing offsets. That sweep ends without a window, and the case's own
expectations must be met through the host's repeated preamble.

Host-side cases
---------------

``model/cases_host.py`` writes the cases below. The first two run on the
board of ``train_sdram_no_window``, so every ``LOAD`` and ``READBACK`` is
refused with ``NOT_TRAINED``. Their expectations follow the interface
chapter: the ``ERROR`` frame names the refused frame's channel, and the
record that ``ERR_WHERE`` shows is that of the frame, so it holds the same
channel with tile ``0xFFFF``.

==========================  ========  ===============================================================
Case                        Size, KB  Shows
==========================  ========  ===============================================================
``not_trained_where``       2         a ``LOAD`` on channel 2 and then a ``READBACK`` on channel 1
                                      refused, with ``ERR_COUNT``, ``ERR_CODE``, ``ERR_ADDR`` and
                                      ``ERR_WHERE`` read after each
``not_trained_stalled``     38        a stalled host, 371 ``REG_DATA`` and 12 ``NOT_TRAINED``
                                      frames of channel 3 that fill the host buffer and the
                                      transmit path, then refusals on channels 2 and 1 whose
                                      ``ERROR`` frames wait in the card, and ``ERR_WHERE`` after
``clock_stop_strobes``      72        ``usb_clk`` stopped while the card writes a 2,048-word
                                      ``READ_DATA`` and again while it reads a 2,048-word ``LOAD``,
                                      each followed by a new session, then a read-back of the pack
                                      loaded before both stops and a ``MATVEC`` on it
``train_step_timeout``      5         40 words that are not a preamble, so the first bridge step
                                      fails on the time-out after its settle words, then the
                                      preamble about five steps later, the training word and
                                      registers, a load and read-back on every channel
``session_training_cut``    11        PLL C loses lock while the card reads the training registers
                                      for the first ``SESSION_ACK`` (``+session_read_cut=1``), the
                                      host repeats preamble and ``SESSION``, then an ``ID`` read, a
                                      pack load and a ``MATVEC``
``free_behind_readback``    64        a last-use ``MATVEC`` and a ``NOTIFY`` fence while the host
                                      sends 24 ``READBACK`` frames of 128 words back to back, so the
                                      release completes while a ``READ_DATA`` is under way
``free_after_readback``     107       the same list with one 4,096-word ``READBACK`` right after the
                                      start, whose ``READ_DATA`` holds the results back
==========================  ========  ===============================================================

The two ``free_`` cases check that ``BUFFER_FREE`` leaves before the
``NOTIFY`` of a later fence, as the interface chapter gives it, when the
dispatcher has answers of its own on the way. Their ``READ_DATA`` records
are answer-free. A ``RESULT`` frame holds the merge until its last word, and
the release completes only once every result frame of the buffer's jobs has
left, so a release meets an answer under way only where a ``READBACK`` is
answered while the list's last ``RESULT`` frame is sent. In
``free_behind_readback`` the read-backs run from the start to past the end
of the list, so one of them is in that place, and the runner gives the case
``+free_reach=1``, which fails it unless a release found the dispatcher's
answer flag set. In ``free_after_readback`` the long ``READ_DATA`` leaves
first and holds every result, so the release comes after it. That case
passes, and with ``+reorder_free`` (the ``BUFFER_FREE`` record and the
``NOTIFY`` after it swapped) it must fail, which shows that answer-free
records leave that order checked. With ``+free_reach=1`` it must fail as
well, which shows the reach check failing.

In ``not_trained_stalled`` the register answers take 1,484 words and the
channel 3 refusals 72 more, against the 1,533 that the host buffer, the
transmit FIFO and the merge's three free entries hold. The transmit side
therefore closes during the channel 3 refusals whatever the exact depth of
the path, and the few frames after that point wait in the event FIFO of
``desc_seq`` (8 entries) or in the merge, so none is dropped.

``clock_stop_strobes`` takes its expectation from the host chapter. When
``usb_clk`` returns, the card's strobes keep the values of the last
``clk_usb`` edge until ``clk_usb`` runs again, so the bridge can hand the
last data word to the host once more and give preamble words to a card that
does not capture them. The host's sync hunt drops the first, and the
preamble absorbs the second, so each new session must open and every later
frame must match the model. The ``READ_DATA`` frame that the first stop
cuts is optional, and the words of the cut ``LOAD`` that reached SDRAM are
never read. The runner gives the case ``+strobe_reach=1``, which fails it
unless the stop while writing moved at least one word by a stale
``usb_wr_n`` and the stop while reading one by a stale ``usb_rd_n``. In the
Verilator run each stop moved two.

``train_step_timeout`` is ``train_preamble_mid_sweep`` with 40 words in
place of 4. The first step takes 16 of them as settle words and reads the
other 24 without finding a chain, so it ends on the time-out of the chain
check rather than on that of the settle, and the steps that follow time out
until the preamble comes. The choice of training words is that of
``train_preamble_mid_sweep``.

In ``session_training_cut`` the interface chapter leaves open whether the
cut ``SESSION`` frame is answered, because frames are dropped while the usb
domain is in reset. The case expects one ``SESSION_ACK``, which the host's
repeated frame gets whatever happened to the first, and the bridge model
fails the case on a second one. The testbench fails it unless a register
bus answer of the training read found the cut pending, and the negative
entry ``smoke`` with ``+session_read_cut=2`` (a second ``SESSION`` frame
that smoke does not send) shows that check failing.

Boot cases
----------

A boot case follows the card through one or more loads of the device. Each
load is a stage, and each stage is a separate simulation of the image that
the device would load, with the flash contents that the stage before left.
When the image pulses ``prog_n`` in a stage that expects it, the testbench
stops at the rising edge, where the device would start to configure, and
writes the flash contents for the next stage. The runner builds the
testbench twice, with ``GOLDEN`` at 1 and at 0, and runs the stages of a case
in order. ``python3 tools/run_sim.py top boot`` runs every boot case, and
``top all`` runs them after the other cases.

A boot case folder holds these files, all written by ``model/gen_cases.py``:

=================================  =========================================================
File                               Content
=================================  =========================================================
``stages.txt``                     one line per stage: folder, image (``golden`` or
                                   ``update``), ``reload`` or ``stay``, and plusargs
``flash.mem``                      flash contents before the first stage
``<stage>/host.mem``               host script of the stage
``<stage>/expect.mem``             expected card frames of the stage
``<stage>/flash_expect.mem``       bytes that the flash must hold when the stage ends
``case.txt``                       one line saying what the case shows
=================================  =========================================================

The flash files hold one byte per line with ``@`` lines for byte addresses,
which ``$readmemh`` also accepts. The status register is kept at address
``0x1000000``. ``flash_expect.mem`` lists every byte that the model expects
to be programmed, the first 32 bytes of the record page and the status
register. A stage passes when every expected frame has arrived, the flash
holds the expected bytes, the flash model saw no protocol error, and
``prog_n`` pulsed for ``PROG_PULSE`` bus cycles (within half a cycle) if and
only if the stage ends in a reload. A stage that fails stops its case.

An image never sees the device fail to load the update. Where a case needs
that fallback, the stage after a golden reload is another golden stage, and
the testbench stands in for the device. The golden image is never loaded
from a bitstream, and no bitstream is checked.

Simulation settings
~~~~~~~~~~~~~~~~~~~

The boot builds lower three parameters of the top level so that every
stage stays within a few milliseconds of card time. The flash model
shortens its busy times in the same way.

===================================  ===============  ================================
Setting                              Boot builds      Design or part
===================================  ===============  ================================
``BUSY_TIMEOUT`` (bus cycles)        20,000           200,000,000
``PROG_PULSE`` (bus cycles)          100              1,000
``CONFIRM_TIMEOUT`` (bus cycles)     100,000          3,000,000,000
Page program                         20 us            3 ms (ASSUMED)
Sector erase                         50 us            2 s (ASSUMED)
Status register write                10 us            15 ms (ASSUMED)
===================================  ===============  ================================

The host script has no poll, so the generator idles after each flash
command for 1.3 times its length on the SPI bus and the busy time, and then
reads ``FLASH_STATUS``. A command that is still running shows busy there
and fails the case. ``CONFIRM_TIMEOUT`` must exceed the 1 ms bridge reset
and the start of the session, because the host can only confirm once the
link is up.

Flash model
~~~~~~~~~~~

``tb/models/spi_flash_model.v`` is a generic 128-Mbit part in SPI mode 0
with the commands, status bits and block protection of the flash and boot
chapter. Programming only clears bits, a page program wraps inside its page,
a read continues at address 0 after the last byte, and an erased byte reads
0xFF. A write command takes effect when chip select rises after a whole
byte, and a command cut inside a byte is ignored. For BP2-0 values that the
chapter does not list, the model assumes the usual fractions of the array
(64 KiB << (BP + 1) with SEC 0, and 4 KiB << (BP - 1) up to 32 KiB with
SEC 1).

The model prints an ``ERROR`` line and counts a violation for a command
other than ``RDSR`` while busy, a write command without ``WREN``, an
unknown opcode, a wrong number of address or data bytes, a clock that is
high when chip select falls, chip select setup, hold or deselect time
shorter than the part figures, ``flash_mosi`` changing inside its setup or
hold time, a ``READ`` clock above 33 MHz, and ``flash_hold_n`` low. An erase
or program that the protection bits refuse is ignored and counted
separately, and a stage states how many it expects (``+flash_protected``).
Its unit testbench, ``tb/unit/tb_spi_flash_model.v``, checks the commands,
the page wrap, the protection rows of the chapter and one SEC 1 row, both
planted faults, and the load, dump and compare of contents. It also commits
each violation above once and checks that the model reports it. The model's
checks for an unknown value on ``flash_mosi`` or ``flash_cs_n`` are not shown
failing.

Planted faults are set by plusargs of the model:

==================================  ===============================================
Plusarg                             Fault
==================================  ===============================================
``+flash_stuck_address=A``          the bits of ``+flash_stuck_mask=M`` at byte ``A``
                                    stay 1
``+flash_hang=N``                   the Nth program, erase or status write never
                                    ends, and with 0 the part is busy from power-up
==================================  ===============================================

Expectations
~~~~~~~~~~~~

The card model does not know the flash and boot windows, so the generator
takes every value read from them from the flash and boot chapter.
``BOOT_WAIT`` depends on timing and is compared header only, except where
the chapter fixes it at 0. ``BOOT_SLOTS`` is read only where the chapter
fixes every field, because the slot of this boot is not defined for a
golden image that did not jump. The status field of ``FLASH_STATUS`` is
read only after the host has sent its own ``RDSR`` and while the status
register does not change, so that it holds the same value whether or not
the controller's internal polls update it.

Committed boot cases
~~~~~~~~~~~~~~~~~~~~

==============================  ======  ===================================================
Case                            Stages  Shows
==============================  ======  ===================================================
``boot_first_golden``           1       golden image without a record: ``NO_RECORD``, the
                                        confirm key ignored, a restart reads the record again
``boot_install``                2       install from the golden image (``WRSR``, erase,
                                        program, read back, record), restart and jump, then
                                        the host confirms in the update and no timeout follows
``boot_confirm_timeout``        3       the update is not confirmed, reloads after
                                        ``CONFIRM_TIMEOUT``, and the golden image records the
                                        next attempt and jumps again
``boot_attempt_limit``          4       attempts that fail to load (testbench fallback) and
                                        end in a host reload with an erase held behind
                                        ``boot_hold``, then ``LIMIT`` with attempt failed set,
                                        also after a restart
``boot_erase_while_waiting``    2       the host erases the record while the update waits, the
                                        confirmation still writes its slot, and the golden
                                        image then finds no record
``boot_bad_magic``              2       a record with a wrong magic: ``NO_RECORD`` in the
                                        golden image, ``NO_ATTEMPT`` and no timeout in an update
                                        loaded through JTAG
``boot_write_failed``           1       a stuck bit in slot 0: ``WRITE_FAILED`` and no jump,
                                        also after a restart
``boot_confirm_write_failed``   1       a stuck bit 1 in slot 0: each confirmation gives
                                        ``WRITE_FAILED`` with the wait kept, then a host reload
``boot_flash_timeout``          2       a part that stays busy: ``FLASH_ERROR`` in both images,
                                        ``TIMEOUT`` on a host erase, and the update still reloads
``boot_protect``                1       ``PROTECTED``, ``UNPROTECT``, ``BAD_COMMAND`` and
                                        ``BAD_LENGTH`` refusals, ``FAST_READ`` across a page,
                                        and writes that BP 110 and 111 let through
                                        ``flash_ctrl`` but the part ignores
``top1_version``                2       ``VERSION`` reads ``0x80010002`` in the golden build and
                                        ``0x00010002`` in the update build, and each runs a
                                        top-1 ``MATVEC``
``boot_golden_stays``           1       ``NOT_VERIFIED`` on a record with flags bit 0 set,
                                        then, after the host writes a record with all 240
                                        slots used and the last three unconfirmed,
                                        ``RECORD_FULL`` with attempt failed set
==============================  ======  ===================================================

Boot control unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests that meet in one bus cycle cannot be placed from the host, because a
register write reaches the bus domain through the bridge and a clock
crossing. ``tb/unit/tb_boot_ctrl.v`` therefore drives the register ports of
``boot_ctrl`` and ``flash_ctrl`` directly, on the flash model, and places each
request in a chosen cycle. It uses ``CONFIRM_TIMEOUT`` 3,000, ``PROG_PULSE``
100 and ``BUSY_TIMEOUT`` 4,000, and the device never reloads, so a held
command can be seen to start after the pulse. The runner builds it as
``boot_ctrl_update`` (``GOLDEN`` 0) and ``boot_ctrl_golden`` (``GOLDEN`` 1).
The deciding cycle and the expected outcomes are those of the concurrent
requests table of the flash and boot chapter.

======================================================== ===========================================
Request                                                   Expected
======================================================== ===========================================
Confirm key one cycle before, in and one cycle after the  ``CONFIRMED`` with no pulse and slot 0 at
last counted cycle of the wait                            0xFC for the first two, ``TIMEOUT`` with one
                                                          pulse for the third. ``BOOT_WAIT`` as the
                                                          flash and boot chapter gives it
Reload request at the same three cycles                   ``RELOAD`` for the first two, ``TIMEOUT`` for
                                                          the third, one pulse each
Host ``READ`` two cycles and one cycle before, in and     the first two run before the pulse, the others
one cycle after the last counted cycle                    are held and end with done after it
Host ``READ`` in the first and the last pulse cycle       held, then ends with done after the pulse
Part busy during the record read, confirm key in the      ``FLASH_ERROR`` while waiting, no slot, the key
last counted cycle                                        ignored and the wait ends with ``TIMEOUT``
Part busy during the record read, reload request          ``RELOAD`` after 1,001 counted cycles
Golden: host ``READ`` in the cycle before the deciding    the first runs before the pulse, the second is
cycle and in the deciding cycle                           held, both end with done and the decision is
                                                          ``JUMP``
Golden: host ``READ`` in the first and last pulse cycle   held, then ends with done after the pulse
======================================================== ===========================================

Every scenario also checks that ``flash_cs_n`` stays high while ``prog_n`` is
low, the pulse length, and that the flash model saw no violation.

Seven entries of the runner's negative list show these checks failing on a
bad input: a changed expected byte in the flash model's unit testbench, a
changed expected decision in the boot control unit testbench, and in the
boot cases a changed expected frame word, a changed expected flash byte, a
stage told to expect no reload, a wrong ``prog_n`` pulse length and a wrong
count of protected writes.

Not covered
~~~~~~~~~~~

A key and the timeout in one cycle, and a host command against
``boot_hold``, are met only in the unit testbench. No test places a host
command and a ``boot_ctrl`` command in the same cycle, or resets the bus
domain during the wait or the pulse. The boot cases and the unit testbench
run on the RTL only, because the gate-level netlist has no parameters to
lower.
