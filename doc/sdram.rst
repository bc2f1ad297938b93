SDRAM controller
================

Each channel has one ``sdram_ctrl`` and one ``sdram_phy`` on ``clk_sdram``
(125 MHz, 8 ns). The channel memory is two 512-Mbit x16 SDR parts side by
side, which form one 32-bit word with 4 banks, 8,192 rows and 1,024 columns.
CS# is tied low on the board, so the controller sends NOP wherever a
controller with a chip select would deselect. The FIFO-side ports are listed
in the units chapter under "SDRAM controller". This chapter gives the
behaviour behind them, the I/O and the timing budgets.

Part figures
------------

No part is named by the project. The figures below are generic values for a
166 MHz grade 512-Mbit SDR part at CAS latency 3. Every one is assumed and
must be checked against the datasheet of the part that is fitted. A figure in
nanoseconds is rounded up to whole 8 ns cycles.

==================  ==================  ======  =========================================
Figure              Assumed value       Cycles  Parameter of ``sdram_ctrl``
==================  ==================  ======  =========================================
tRCD                18 ns               3       ``T_RCD``
tRP                 18 ns               3       ``T_RP``
tRAS (min)          42 ns               6       ``T_RAS``
tRC                 60 ns               8       ``T_RC``
tRRD                12 ns               2       ``T_RRD``
tRFC                66 ns               9       ``T_RFC``
tWR                 12 ns               2       ``T_WR``
tMRD                2 tCK               2       ``T_MRD``
CAS latency         3 tCK               3       ``CAS_LATENCY``
tAC (CL3)           5.4 ns max
tOH                 2.5 ns min
tIS, tIH            1.5 ns, 0.8 ns
tHZ (CL3)           5.4 ns max
tREF                64 ms, 8,192 rows
Power-up wait       100 us              12,500  ``INIT_WAIT``
==================  ==================  ======  =========================================

Because ACTIVE to PRECHARGE is at least tRAS and PRECHARGE to ACTIVE at least
tRP, two ACTIVE commands to one bank are at least 9 cycles (72 ns) apart. A
part with a tRC of up to 72 ns is therefore served without changing
``T_RC``.

Mode register
~~~~~~~~~~~~~

The mode register is loaded with ``0x233`` on BA = 0: burst length 8,
sequential, CAS latency 3, write burst mode single location (A9 = 1). A READ
returns eight words, and a WRITE writes one word.

Address map
-----------

A word address ``w[24:0]`` maps to column ``w[9:0]``, bank ``w[11:10]`` and
row ``w[24:12]``. A sequential stream therefore changes bank every 1,024
words (4 KiB), and returns to a bank with the next row after 4,096 words.
Every READ is issued on an 8-word boundary (column bits 2..0 zero), so a
burst never wraps and never crosses a row.

Ports to the I/O
----------------

The command outputs are registered in ``sdram_ctrl`` and registered again in
the I/O logic of ``sdram_phy``.

===============  =====  ===  ================================================
Signal           Width  Dir  Meaning
===============  =====  ===  ================================================
``phy_cke``      1      out  clock enable, low in reset and one edge after it
``phy_ras_n``    1      out  command
``phy_cas_n``    1      out  command
``phy_we_n``     1      out  command
``phy_ba``       2      out  bank, zero with commands that use no bank
``phy_a``        13     out  row, column, A10 for PRECHARGE ALL, mode word
``phy_dqm``      4      out  high until initialisation is done, then low
``phy_dq_out``   32     out  write data, valid with a WRITE command
``phy_dq_oe``    1      out  drive DQ, high with a WRITE command only
``phy_dq_in``    32     in   DQ as captured by the input registers
===============  =====  ===  ================================================

``sdram_phy`` also has ``clk``, ``clk_capture`` and the pins ``sd_clk``,
``sd_cke``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``, ``sd_ba``, ``sd_a``,
``sd_dqm`` and ``sd_dq``, which the channel connects to ``sdC_*``.

Command pipeline
----------------

A command passes four stages, each one cycle long. Cycle ``i`` is the issue
cycle, at whose end the command registers (``phy_*``) take the command.

======  ==============  ===================================================
Cycle   Stage           Work
======  ==============  ===================================================
i - 3   snapshot        flag registers copy the bank table, the timers, the
                        row compares, the credit and the last-burst compares
i - 2   S1              one action per requester from the snapshot flags,
                        and the head request
i - 1   S2              priority between the actions and the kill checks,
                        into the plan registers
i       issue           the plan registers drive the command registers, the
                        bank table, the timers and the requester state
======  ==============  ===================================================

The issue cycle reads only the plan registers and does no gating. The
snapshot flags are plain registered compares of the state, with no bypass for
a command issued in the same cycle. Every command is therefore followed by at
least three NOPs, so that the state seen by S1 is still the state at issue,
apart from timers that count down. Two follow-up commands are the exception
and may come three cycles after their predecessor: the READ or WRITE of the
requester whose ACTIVE opened the row (tRCD of 3 cycles), and the AUTO
REFRESH after a PRECHARGE ALL (tRP of 3 cycles). S1 takes that one command
from dedicated flags (``follow_*``) instead of the snapshot. A follow-up is
only allowed when ``T_RCD`` or ``T_RP`` is at most 3.

The spacing rule costs no bandwidth while streaming. A READ takes the data
bus for 8 cycles, and the look-ahead PRECHARGE or ACTIVE fits in the slot
four cycles after a READ. Aux writes run at one word every four cycles.

Timers
~~~~~~

The bank table holds per bank an open flag, the open row and three
down-counters (next ACTIVE, next PRECHARGE, next READ or WRITE). Global
counters hold tRRD, READ to READ (8 cycles, so a burst is never cut), READ to
WRITE (12 cycles) and tMRD. A counter allows its command when it is zero, and
a command loads it with the larger of its remainder and the new wait. The
snapshot flag of a counter is set when the counter is at most 3, which is
the value that reaches zero by the issue cycle.

A WRITE may follow a READ burst only once the part has stopped driving DQ,
which is CL + BL + 1 = 12 cycles after the READ. A READ may follow a WRITE
at the spacing. A PRECHARGE follows a READ after at least 8 cycles, so it
never cuts the burst.

Snapshot flags
~~~~~~~~~~~~~~

======================  ==================================================
Register                Set when, in the snapshot cycle
======================  ==================================================
``stream_read_ok[b]``   bank ``b`` is open on the stream's row and its
                        READ counter is at most 3
``stream_pre_ok[b]``    bank ``b`` is open on another row and its
                        PRECHARGE counter is at most 3
``aux_column_ok[b]``    as ``stream_read_ok`` for the aux command's row
``aux_pre_ok[b]``       as ``stream_pre_ok`` for the aux command's row
``look_pre_ok[b]``      as ``stream_pre_ok`` for the look-ahead row
``act_ok[b]``           bank ``b`` is closed, and its ACTIVE counter and
                        the tRRD counter are at most 3
``ccd_ok``, ``rtw_ok``  READ to READ and READ to WRITE counters at most 3
``all_pre_ok``          every PRECHARGE counter at most 3
``all_act_ok``          every ACTIVE counter at most 3
``stream_credit_q``     ``sfifo_free`` (registered) is at least the stream
                        reservation plus 8
``aux_credit_q``        ``aret_free`` (registered) is at least the aux
                        reservation plus 16
``stream_at_last_q``    the stream address is its last burst
``aux_at_last_q``       the aux address is its last burst
======================  ==================================================

Actions and priority
~~~~~~~~~~~~~~~~~~~~

S1 forms the action of each requester:

1. maintenance, while initialisation runs or a refresh is pending:
   PRECHARGE ALL, AUTO REFRESH or LOAD MODE REGISTER as described below;
2. the stream, if it holds credit and no abort is seen: its READ if its row
   is open and tRCD and tCCD have passed, otherwise PRECHARGE of its bank if
   another row is open there and tRAS, read-to-precharge and tWR have passed,
   otherwise ACTIVE if tRP, tRC and tRRD have passed;
3. the aux command, in the same way, with a WRITE waiting for the READ to
   WRITE counter instead of tCCD;
4. the look-ahead, PRECHARGE or ACTIVE of the bank of the stream's next
   4 KiB chunk.

The head request is the stream or the aux command. Each takes part only
while it has FIFO credit (aux writes need none). When both take part they
alternate: after a stream READ the aux command has the turn, after an aux
READ or WRITE the stream has it. A request without credit leaves the turn to
the other one, so an aux read waiting for ``aret_free`` never holds up the
stream, and the reverse.

S2 plans the maintenance action if there is one. Otherwise it plans the
head's action, and the look-ahead's action if the head has none and the
look-ahead bank differs from the head's bank. The look-ahead's bank and row are
registered in S1 with its action, because the look-ahead registers move on
in the cycles after a chunk crossing. A plan is killed in S2 if a
command was issued in any of the three cycles before the issue cycle
(except a follow-up) or if ``reinit`` is seen. Head and look-ahead plans
also need the gate registers, which are set one cycle before S2: the
controller runs, no refresh is pending or falls due, and the requester is
held and not stopped. A stream or aux command taken in the cycle before S2
was idle in the snapshot, so it has no plan in S2.

Registered inputs
~~~~~~~~~~~~~~~~~

Every input from outside the controller is registered before any decision
uses it, so the placement of its source does not reach the command path.

===================  ==============================================================
Input                Registered copy and its use
===================  ==============================================================
``abort_req``        ``abort_q``: stream eligibility in S1, stream gate of S2,
                     stream and stream command dropped, ``abort_ack``
``peer_reset``       ``peer_reset_q``: as ``abort_q``, and host aux command dropped,
                     FIFO pops held, ``sfifo_wr`` and ``aret_wr`` held low
``reinit``           ``reinit_q``: S1 cleared, every plan killed, mode sequence
                     restarted, stream dropped, aux command kept. Ignored while
                     ``train_hold`` is high, and also set by the training's
                     reinitialise step
``train_hold``       ``train_hold_q``: stream and host aux commands held,
                     ``reinit`` ignored, ``ready`` low, ``REFRESH`` cycles
``train_ok``         ``train_ok_q``: ``ready`` allowed
``train_request``    ``train_request_q``: a training step is asked for
``train_step``       ``train_step_q``: which step
``sfifo_free``       ``sfifo_free_q``: stream credit
``aret_free``        ``aret_free_q``: aux credit
``scmd_empty/data``  stream command hold
``acmd_empty/data``  aux command hold
===================  ==============================================================

Each command FIFO is read into a one-entry hold. ``scmd_rd`` and ``acmd_rd``
are high while the hold is empty and no peer reset is seen, never in reset
or in the first cycle after it, and the FIFO ignores a read while it is
empty. One cycle after a command enters the hold
its derived fields (end address, zero count, known operation) are registered,
and only then can it be taken.

Initialisation
--------------

After reset, CKE rises as given under "Resets at the pins" and NOP is sent with DQM high for
``INIT_WAIT`` cycles (100 us). Then the controller sends PRECHARGE ALL, waits
tRP, sends AUTO REFRESH twice, tRFC apart, waits tRFC and loads the mode
register. ``ready`` rises two cycles after the mode register command, once
the read capture training has ended in ``TRAINED``, and DQM goes low one
cycle before the mode register command. ``reinit`` reruns the same sequence from
PRECHARGE ALL without the 100 us wait, because the supply and clock are already stable
and a 100 us pause would miss 13 refreshes. PRECHARGE ALL waits for the open
banks' tRAS, read-to-precharge and tWR, and for tRFC when the pulse comes
right after an AUTO REFRESH. ``ready`` is low from the
``reinit`` pulse until the mode register is loaded again.

Warm start
~~~~~~~~~~

A reset of the SDRAM clock domain alone (loss of PLL A lock, the reset pin,
a stopped oscillator) leaves the parts powered with their contents and
possibly with rows open. The controller keeps a flag (``initialised``)
without reset, which is 0 from configuration and is set when the mode
register command of the first initialisation is issued. After a reset with
the flag set, the power-up wait is ``T_RFC`` cycles instead of ``INIT_WAIT``,
and the sequence from PRECHARGE ALL follows as for ``reinit``. While the
reset lasts CKE is low, so the parts are in power-down and hold their open
rows (see "Resets at the pins").

The short wait is needed because the controller's bank timers are cleared by
the reset, while the last command before it can still be in its tRFC, tRAS or
tWR window at the part. That command reaches the pins on the third edge after
the assertion at the latest, while ``rst`` is high for at least three edges
(the depth of the reset synchronizer). PRECHARGE ALL follows the end of the
reset by 12 cycles in the warm-reset case of ``tb_sdram_ctrl_cases``, so it
comes at least 12 cycles after any earlier command, against 9 for tRFC. The
first AUTO REFRESH follows 12 cycles later.

The controller cannot send commands while its clock is stopped, so the
refresh interval across the reset itself is not held. Because every bank is
closed at each periodic refresh, a row is open for at most 7.77 us before the
reset, so tRAS(max) of 120 us is kept for a reset of up to about 112 us.
8,192 refreshes take 62.9 ms, so every row stays inside its 64 ms window for a
reset of up to about 1 ms.

Read capture training
---------------------

The forwarded clock ``sd_clk`` comes from ``clk_capture``, and PLL A can move
that output in fine steps of 1/8 of its 750 MHz VCO period (0.167 ns) while
``clk_sdram`` stays where it is. A later ``clk_capture`` delays the part's
clock and with it every read word at the capture register, which is clocked
by ``clk_sdram``. At power-up the card finds the phase at which every
channel reads correctly and keeps it, so a board whose read round trip
differs from the budget's figures is still read inside its window. The
phase controller on ``clk_osc`` moves the PLL and keeps the offset, the
trained flag and the trained offset (design chapter, section "Clocks").
``sdram_train`` on ``clk_sdram`` runs the sequence, and each ``sdram_ctrl``
carries out its steps.

Training area and pattern
~~~~~~~~~~~~~~~~~~~~~~~~~

The top 64 words of every channel, word addresses 0x1FFFFC0 to 0x1FFFFFF,
hold the training pattern. The interface chapter refuses them to ``LOAD``,
``READBACK``, ``MATVEC`` and the descriptor fetch. Word ``i`` holds
``32'h1 << (i/2)`` for even ``i`` and its complement for odd ``i``, so every
DQ bit toggles between consecutive words and no two words are equal. A read
step passes when all 64 words come back equal to the pattern.

Sequence
~~~~~~~~

Training runs only when the phase controller's trained flag is clear, which
is the case after configuration and after a reset that ended an unfinished
or failed training. Offsets are in fine steps from the built phase, positive
later.

==  =====================================================================
#   Step
==  =====================================================================
1   Every channel runs its normal initialisation at the present offset.
2   Every channel writes the pattern.
3   For each offset from -6 to +13 in turn, ``clk_capture`` is moved there
    and every channel reads the pattern. Channel ``c`` records the result
    in bit (offset + 6) of its pass map.
4   The common map is the AND of the four maps. The chosen offset is the
    centre of its widest run of consecutive passing offsets, the earlier of
    the two middle offsets for an even width and the earlier run when two
    are widest.
5   If that run is narrower than 3 offsets, ``clk_capture`` returns to
    offset 0 and the status is ``NO_WINDOW``.
6   Otherwise ``clk_capture`` moves to the chosen offset and every channel
    runs the initialisation again (PRECHARGE ALL, two AUTO REFRESH, mode
    register, without the power-up wait).
7   Every channel reads the pattern once more. If all pass, the move is
    repeated with the commit flag, which sets the trained flag and the
    trained offset, and the status is ``TRAINED``. If any fails,
    ``clk_capture`` returns to offset 0 and the status is ``FINAL_CHECK``.
==  =====================================================================

``sdram_train`` and the phase controller use a four-phase level handshake
(``capture_request`` with its offset and commit flag, ``capture_acknowledge``).
``sdram_train`` reads ``capture_acknowledge`` and ``capture_trained``
through a two-stage synchronizer whose reset value is high. After its reset it
waits for the synchronized acknowledge to be low, which also finishes a
request cut by the reset, and only then reads the trained flag. With the flag
set it goes straight to ``TRAINED`` and the channels warm start at the
trained offset, which the phase controller restored before the domain left
reset. A reset of the domain (the reset pin, a loss of PLL A lock, a forced
domain reset) before the commit therefore restarts the whole sequence from
the offset the phase controller holds. A reset or a reinitialise after the
commit never sweeps again, so the phase never leaves the trained offset
while the channels hold weights.

Each step is a level handshake between ``sdram_train`` and the four
controllers (``train_request`` with ``train_step``, answered by
``train_done`` and ``train_pass``). The handshake signals are registered
twice on the way into each channel and once on the way out, and again at
``sdram_train``, because the coordinator sits far from the quadrants. The
controller runs the pattern writes and reads through its aux requester, as
64 single-word WRITEs and one 64-word read whose words go to a comparator
instead of the aux return FIFO. The read needs no return credit. A training
operation is neither stopped nor dropped by ``peer_reset``, so a reset of
the engine domain during training cannot hold the engine in reset behind a
busy channel. The reinitialise step enters the mode sequence as a
``reinit`` pulse does.

Hold and ready
~~~~~~~~~~~~~~

``sdram_train`` drives ``hold`` and ``ok`` to every controller. ``hold`` is
high from reset until training ends or the trained flag is found set. While
it is high the controller takes no stream or host aux command and ignores
``reinit``, and its cycles count as ``REFRESH`` like the rest of the
initialisation. ``ready`` is the old
condition (running, tMRD passed, no ``reinit``) and ``ok``, so
``SDRAM_STATUS``, the sequencer's start and the engine wait for the
training. After a failed training ``hold`` falls and ``ok`` stays low. The
channels then accept commands again, so nothing queued during the training
is left stuck in a FIFO. The host dispatcher refuses ``LOAD`` and
``READBACK`` with ``NOT_TRAINED`` until the phase controller's trained flag
is set, during the power-up training as well as after a failed one, and no
``MATVEC`` can start.
``init_done`` is the old ``ready`` without ``ok`` and tells ``sdram_train``
that the initialisation has finished.

==================  =====  ===  ===================================================
``sdram_ctrl``      Width  Dir  Meaning
==================  =====  ===  ===================================================
``train_hold``      1      in   training not finished, commands and ``reinit`` held
``train_ok``        1      in   training ended in ``TRAINED``, ``ready`` allowed
``train_request``   1      in   step requested, level
``train_step``      2      in   1 write the pattern, 2 read and compare,
                                3 initialise again
``train_done``      1      out  step finished, low again after the request falls
``train_pass``      1      out  all 64 words equal in the last read step
``init_done``       1      out  initialised and running, whatever the training
==================  =====  ===  ===================================================

Status
~~~~~~

==================================  =====  ====================================================
Signal (top level, ``clk_sdram``)   Width  Content
==================================  =====  ====================================================
``sdram_train_state``               3      0 ``NOT_TRAINED`` (in reset), 1 ``TRAINING``,
                                           2 ``TRAINED``, 3 ``NO_WINDOW``, 4 ``FINAL_CHECK``
``sdram_train_run``                 5      width of the widest run of the common map
``sdram_pass_map0`` to ``3``        20     channel's pass map of the latest sweep, bit n for
                                           offset n - 6
``sdram_train_failed``              1      state is ``NO_WINDOW`` or ``FINAL_CHECK``
==================================  =====  ====================================================

The pass maps and the run are cleared only by configuration and at the start
of a sweep, so a reset after a training leaves them readable. The register
block presents them with the phase controller's offset and trained offset in
``SDRAM_TRAIN`` (0x1008) and ``SDRAM_PASS`` (0x100C to 0x100F).

Allowed range
~~~~~~~~~~~~~

The offset moves ``sd_clk`` against the command and write data, which are
not trained. With the budget's margins at the built phase (below), offset
``o`` gives a command setup margin of 1.047 + 0.167 o and a command hold
margin of 2.301 - 0.167 o ns, and the turnaround margin of 4.740 ns loses
0.167 ns per step later. Both command margins stay positive from -6 to +13,
which is the range of the phase controller and of the sweep. The read
capture margins move the other way, 0.577 - 0.167 o for setup and
1.921 + 0.167 o for hold, so at the budget's corners the reads pass from
-6 to +3. ``tools/io_budget.py`` derives the range and the window at every
corner.

Refresh
-------

A counter that runs from reset sets a refresh pending every
``REFRESH_INTERVAL`` = 960 cycles (7.68 us). While a refresh is pending, no
new ACTIVE, READ or WRITE is planned. Once every bank may be precharged the
controller sends PRECHARGE ALL (skipped if all banks are closed), then AUTO
REFRESH after tRP, which clears the pending flag. The longest delay from the
pending flag to AUTO REFRESH is 11 cycles: a READ issued in the same edge
holds PRECHARGE ALL for 8 cycles, and tRP adds 3. Two refreshes are
therefore at most 960 + 11 = 971 cycles (7.77 us) apart in streaming. A
reinitialise that cancels the AUTO REFRESH planned after PRECHARGE ALL
delays it further, to at most 974 cycles (7.79 us) by a count through the
pipeline that no run has reached. Both are inside the 7.8125 us of 64 ms /
8,192 rows on every single interval, not only on average. No refresh is postponed. The refreshes inside initialisation do
not clear a pending flag, so the first periodic refresh may follow them
closely.

Streams
-------

A stream command (``scmd_data``) gives the first word address (even) and the
word count (even). It is taken when no stream is held, and a count of zero is
dropped. The controller reads the 8-word aligned bursts that cover the range
and writes only the words inside it to the stream FIFO, two at a time: the
word at the even address in bits 31..0 and the next word in bits 63..32. The
first and the last burst can carry words outside the range, and those are
discarded.

Credit rule
~~~~~~~~~~~

The controller counts the entries it has reserved, 4 per READ issued, and
releases one per pair slot in the edge after the one in which the FIFO takes
the pair (or would take it, for a discarded pair). ``sfifo_free`` is formed
from the registered write pointer, so it shows a write one edge after the
FIFO takes it, and its registered copy two edges after. For the one cycle
in which a pair is released but not yet counted, ``stream_unseen`` holds one
more entry back. A stream READ is planned only if the snapshot found the
registered ``sfifo_free`` at least the reserved count plus 8, plus 1 while
``stream_unseen`` is set. This is, in every cycle, the rule on a free count
that shows a write in its own edge, so the commands are those of that rule,
and the write accept reaches no carry chain. No command is issued between
the snapshot and the issue cycle, so the reservation it saw is exact and the
extra burst is a margin only. A read by the engine reaches ``sfifo_free``
only after the pointer synchronizer, so the rule is conservative and the
FIFO never overflows. Aux reads reserve 8 words each and need ``aret_free``
of at least the reserved count plus 16.

Bank interleave
~~~~~~~~~~~~~~~

While a stream reads chunk ``k`` (1,024 words in one bank), the look-ahead
precharges the bank of chunk ``k + 1`` if another row is open there and
activates its row, using command slots between the READs. The look-ahead
registers follow the stream address with one cycle of delay, and S1 uses a
second copy one cycle later, which goes with the snapshot compare of the
look-ahead row. For a few cycles after the last burst of a chunk they still
name the chunk the stream has just entered, whose row is already open or is
the row the stream needs, so they cannot close a row in use. When the stream crosses into chunk ``k + 1``
its row is open and the READs continue back to back.

Aux commands
------------

``WRITE`` writes one word with one WRITE command and DQM low. ``READ_HOST``
and ``READ_DESC`` read the covering aligned bursts like a stream and return
the words inside the range, one per ``aret_wr``, with bit 32 set for
``READ_DESC``. The next aux command is taken in the edge that retires the
current one. Writes therefore run at one word every fourth cycle on an open
row (31 million words a second per channel, 125 million for the card, above
the 100 million of the host bridge). Aux operations with another code, and reads with a count of zero, are
taken and dropped. An abort does not stop aux commands (a load in progress
goes on). ``peer_reset`` drops the aux command held and takes no new one.
A WRITE already planned when ``peer_reset`` is seen is still issued. A
reinitialise keeps the aux command (see Abort, engine reset and
reinitialise).

Read latency
------------

Edge 0 is the edge at which the controller's command register takes a READ.

=============================================  ================
Event                                          Edge
=============================================  ================
command at the pins (I/O register)             1
SDRAM samples it (forwarded clock)             1 + 4.0 ns
word ``w`` in the DQ input registers           5 + w
``aret_wr`` with word ``w``                    6 + w
``sfifo_wr`` with words ``2p`` and ``2p + 1``  7 + 2p
=============================================  ================

``sfifo_wr`` and ``aret_wr`` are high for one cycle each, and the FIFO takes
the word at the next edge. A WRITE takes its data from the same command
register edge, and the part samples both at edge 1 + 4.0 ns.

Abort, engine reset and reinitialise
------------------------------------

The three inputs act through their registered copies. S1 stops planning
for a stopped requester one cycle after the input is seen at the port, and
the gates of S2 one cycle later, so a READ or WRITE can still be issued up
to two cycles after the input rose.

While ``abort_q`` is high the controller plans no stream command, drops the
stream it holds and the stream command in its hold, and pops and drops every
stream command offered. Bursts already issued land in the stream FIFO.
``abort_ack`` rises two cycles after the last reserved stream entry is
released, that is after the last issued burst has landed, once the stream
and the hold are empty and no stream READ is in the plan registers. It falls
two cycles after ``abort_req``. The engine writes new stream commands only
after it has seen ``abort_ack`` fall, so none of them meets the stale
``abort_q``.

``peer_reset`` acts as an abort and in addition drops the aux command and
the aux hold. It pops neither command FIFO, because the FIFOs drop the
commands written before the engine reset themselves, and a command written
right after that reset ends must be served. While ``peer_reset_q`` is high,
``sfifo_wr`` and ``aret_wr`` stay low. The FIFOs' sdram sides learn of the
engine reset through their own synchronizers, at about the time
``peer_reset_q`` rises. Stream and return words written before that are
dropped by the FIFOs' engine sides, and the command FIFOs stop offering and
drop their entries.
Bursts in flight still release their credit, and ``idle`` rises once they
have.

``reinit`` drops the stream and reruns initialisation as above. The aux
command that the controller has taken is kept with its next burst address.
Its bursts already issued land normally, and once the mode register is
loaded again it goes on from the next burst. Every word of a ``WRITE``,
``READ_HOST`` or ``READ_DESC`` is therefore written or returned exactly once
and in order. Commands in the FIFOs and in the holds stay queued and are
served after it. Only ``peer_reset`` and a reset of the controller drop a
taken aux command.

``idle`` is high when no stream or aux command is held, both holds are
empty, no READ is in the plan registers and no READ burst is in flight. It
does not depend on initialisation. The clock block releases the engine reset
on ``idle`` of every channel, so it must never rise while a burst can still
land.

Cycle categories
----------------

``cycle_cat`` is registered, one cycle behind the state it describes. Every
cycle is given exactly one category by the first rule that matches:

==  ==============  =======================================================
n   Category        Rule, checked in this order
==  ==============  =======================================================
2   ``REFRESH``     training holds the channel and the controller runs
0   ``READ_DATA``   the receive stage holds a stream word inside the range
4   ``STARTUP``     the receive stage holds a discarded stream word
5   ``DESC_FETCH``  the receive stage holds a ``READ_DESC`` word
1   ``LOAD``        the receive stage holds a ``READ_HOST`` word inside the
                    range, or a WRITE is issued
2   ``REFRESH``     initialisation or reinitialisation is running, a
                    refresh is pending, or a refresh was sent and no READ or
                    WRITE has followed it yet while work is held
5   ``DESC_FETCH``  a ``READ_DESC`` command is held
6   ``FIFO_FULL``   a stream is held, no abort, and it lacks stream credit
3   ``ROW_CHANGE``  a stream is held, no abort, and its row is not open
4   ``STARTUP``     a stream is held or stream words are still in flight
7   ``NO_WORK``     otherwise
==  ==============  =======================================================

A discarded ``READ_HOST`` word and the cycles an aux read or write waits are
not ``LOAD``, and fall to the later rules. A ``READ_DATA`` cycle is exactly
one stream word, so ``READ_DATA`` over all cycles is the stream efficiency.
The credit and open-row rules read the scheduler's registered view (the
snapshot credit flag and the open-row flag of S1), which is one to two
cycles behind the state.

I/O
---

Every output, output enable and input register sits in the I/O logic of its
pin, on ``clk_sdram``: OFS1P3DX for CKE, BA, A and DQ out, OFS1P3BX for
RAS#, CAS#, WE#, DQM and the DQ output enable (which is the BB tristate
input, so it is preset to tristate), IFS1P3DX for DQ in. None of them has a
reset input in use (CD and PD are tied low). Their preset or clear at
configuration and the initial values of the controller's command registers
make the part see NOP with CKE low from configuration on. One DQ pin's three
registers share one clock, as the ECP5 I/O logic requires. The packed design
was checked: nextpnr-ecp5 places all 56 channel pins with an IOLOGIC each,
and each DQ IOLOGIC is in ``IREG_OREG`` mode with the input, output and
tristate registers on ``CLK``. After the reset inputs were tied low, the
pack (``nextpnr-ecp5 --pack-only``) still gives all 224 channel pins of the
card an IOLOGIC. The output register of CKE, RAS#, CAS#, WE# and DQM is an
``OUTREG`` flip-flop on ``clk_sdram`` with its LSR on ground and GSR
enabled, with ``REGSET`` RESET for CKE and SET for the others.

The SDRAM clock leaves through an ODDRX1F with D0 = 1 and D1 = 0, clocked by
``clk_capture`` and nothing else. ``clk_capture`` is ``clk_sdram`` delayed by
180 degrees (4.0 ns, 24 steps of 1/8 of the 750 MHz VCO period). No fabric
path crosses between the two clocks.

Resets at the pins
~~~~~~~~~~~~~~~~~~

Every pin to the part changes only at a rising edge of ``clk_sdram``, also
when a reset starts or ends, and ``sd_clk`` runs through every reset. The
reset reaches the pins through the controller's command registers, which
hand NOP, CKE low and DQM high to the I/O registers. The plan and command
registers take the reset from one register (``command_reset``) that copies
``rst`` at every edge. ``rst`` is asserted asynchronously, so registers that
sampled it on their own at the edge after the assertion could each take a
different decision and split a command. With the single copy, every bit of
a command sees one decision, and a plan formed in that cycle from a
half-reset state is cleared at the next edge before it can reach the pins.

Counted from the assertion of ``rst``, the pins show NOP with CKE low and
DQM high from the third or fourth rising edge of ``clk_sdram``. Before that
the part can receive one command that was planned from the state before the
assertion (every command is followed by at least three NOPs), and it keeps
the part's timing like any other command. While the reset lasts the part is
in power-down with its rows open and its contents kept, or in clock suspend
if a READ burst was running, which the PRECHARGE ALL of the warm start ends
at the latest. The SDRAM model treats both as power-down. DQ is not driven
by the FPGA. ``command_reset`` falls one edge
after ``rst``, so CKE rises at the pins on the third edge at which ``rst``
is low, and the warm start follows.

=================================  ==========================================  ===========================================
Event                              Entry, as the part sees it                  Exit
=================================  ==========================================  ===========================================
configuration                      NOP, CKE low and DQM high from the I/O      initialisation with the 100 us wait
                                   registers' preset and clear
reset pin, or a reset of the       NOP, CKE low and DQM high from the third    CKE high, then the warm start
SDRAM domain alone                 or fourth edge after the assertion
PLL A lock lost, clock running     as for the reset pin                        ``rst`` falls three edges after the lock
                                                                               returns and the phase controller has
                                                                               restored the offset, then as for the
                                                                               reset pin
PLL A clock stopped                the pins keep the last command and CKE      the pending command, then NOP with CKE low,
                                   high, and the part sees no edge             on the first edges of the returning clock,
                                                                               then as for the lock lost
reinitialise (``SDRAM_CTRL``)      no reset, CKE stays high and commands       PRECHARGE ALL, two AUTO REFRESH and the
                                   continue at the edges                       mode register, without a wait
=================================  ==========================================  ===========================================

``sd_clk`` is neither held nor gated in reset. Once the pins show NOP with
CKE low, the part ignores every input but CKE, and the registers that drive
CKE have a constant input while ``rst`` is high, so a drifting or irregular
PLL A clock cannot change what the part sees. A gate would be one more
register on ``clk_capture``, fed from ``clk_sdram`` and clocked by the same
PLL, which gives no protection when that PLL fails and adds the only fabric
path between the two clocks. Stopping ``sd_clk`` straight from the
asynchronous reset would cut one of its high phases short at an arbitrary
time, which is the kind of change the rule above removes. On the way out the
part needs a stable clock before CKE rises, which the running clock gives,
because ``rst`` falls only three edges after PLL A has locked again.

When PLL A stops its outputs before those edges have come, the part sees no
edge until the clock returns. It then takes the pending command, which still
keeps every minimum interval because the stop only lengthened them, and NOP
with CKE low from the next edge. This is the case of
``reset_traffic_oscillator``, because the PLL model ends its outputs within
40 ns of the last oscillator edge and drops the lock about 160 ns after it.
That the first edges of a returning PLL are clean enough for the part is
ASSUMED and cannot be simulated.

The SDRAM model reports every edge at which CKE, a command, address or DQM
pin changed inside tIS before it or tIH after it, as a mixed command with
its old and new value. The case ``reset_phase`` preloads a 128 x 512 pack
into all four channels and runs one ``MATVEC``. Its variants
``reset_phase_00`` to ``reset_phase_15`` force a reset of the SDRAM domain
in the stream of that ``MATVEC``, n x 0.5 ns after a rising edge of
``clk_sdram`` for variant n, and then run the case again, so the second
``MATVEC`` reads the weights that were in SDRAM before the reset and must
match the model. CI runs variants 0, 6, 9 and 12, and ``make full`` runs all
16 (``top reset_phase_sweep``). The negative test ``+negative_reset=8`` on
variant 6 presets the command pins of channel 1 and clears its CKE at the
assertion, as the earlier asynchronous preset of the I/O registers did, and
must be reported as a mixed command.

The sweep was run on both RTL states with the same model and testbench, as
given in the run record of the SDRAM and flash pins through a reset
assertion:

=================================================  ==============================  ====================
RTL                                                Phases with a mixed command     ``MATVEC`` after it
=================================================  ==============================  ====================
I/O registers preset and cleared by ``rst``        5 of 16 (2.5 to 4.5 ns), on     matches in all 16
                                                   all four channels
I/O registers without reset, ``command_reset``     0 of 16                         matches in all 16
=================================================  ==============================  ====================

The simulation has no pin delays. ``sd_clk`` rises 4.0 ns after
``clk_sdram`` there, and the window is 2.3 ns of the 8 ns period. Note that
the CPHASE and FPHASE values of ``clk_rst`` (5 and 0 for CLKOS, against 2 and
0 for CLKOP) give three VCO periods in the PLL model, 4.0 ns, and not the
4.667 ns that the timing budget below assumes. Which of the two the device
gives is not settled by these runs. A split of one command between
registers at the assertion edge cannot happen in a zero-delay simulation, so
``command_reset`` rests on the reasoning above and not on a test.

Timing budget
-------------

The budget counts from an edge of ``clk_sdram`` at the I/O logic. Both PLL A
outputs reach the I/O logic through the primary clock network, so their
insertion delays cancel apart from the skew between two primary clocks. The
routed design places every channel pin in its I/O logic: ``sd_clk`` on an
ODDRX1F clocked by ``clk_capture``, the command pins on OREG and every DQ pin
on IREG, OREG and TSREG, all on ``clk_sdram``. No SDRAM path therefore runs
through the fabric, and the cell delays come from the speed 8 timing
database. ``make budget`` recomputes the figures and margins below with
``tools/io_budget.py`` and fails on a negative margin or a missing figure.
They are from routed seed 1 of the advanced bridge clock (on 942e6d5), in the
run record of the interface budgets, and equal those of the release-1.0 seed.

==============================================  ===============  ==============================================
Figure                                          Value (ns)       Source
==============================================  ===============  ==============================================
phase of ``clk_capture`` after ``clk_sdram``    4.000            routed design, PLL A ``CLKOS_CPHASE`` 5 against
                                                                 ``CLKOP_CPHASE`` 2, 24 steps of 0.167 ns
OREG clock to output                            1.018            database ``IOLOGIC:MODE=OREG`` CLK to IOLDO
ODDRX1F clock to output                         0.739 to 0.743   database ``IOLOGIC:MODE=ODDRX1F`` CLK to IOLDO
TSREG clock to enable                           0.763            database ``IOLOGIC:MODE=TSREG`` CLK to IOLTO
output buffer                                   1.819 to 2.193   database ``PIO:IOTYPE=LVCMOS33`` PADDO to PAD
output buffer enable                            2.113 to 2.542   database ``PIO:IOTYPE=LVCMOS33`` PADDT to PAD
input buffer                                    0.921 to 0.970   database ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI
IREG setup, hold at DI                          0.317, 0.258     database ``IOLOGIC:MODE=IREG`` DI
skew of the two clocks at one channel           0.3              assumed, primary clock skew
PLL A output phase error                        0.3              assumed, PLL static phase error and jitter
board flight, each way                          0.4 to 0.6       assumed
flight mismatch of clock and command lines      0.2              assumed
==============================================  ===============  ==============================================

A command pin thus reaches its pad 2.837 to 3.211 ns after its edge and
``sd_clk`` 2.558 to 2.936 ns after the ``clk_capture`` edge. The database has
one LVCMOS33 entry without drive strength or slew rate, so the 8 mA and 12 mA
pins get the same delay. nextpnr carries no delay on the global clock nets and
the database has no class for the clock network, which is why the clock skew
stays assumed. The part figures are the assumed ones of the part table above.
The two clock figures are taken together as a skew of 0.6 ns against every
margin.

Command and write data at the SDRAM. A command or write word leaves at an
edge of ``clk_sdram`` and the part samples it at the rising edge of
``sd_clk`` 4.0 ns later.

* setup = 4.000 + 2.558 - 3.211 - 0.2 - 0.6 - 1.5 (tIS) = 1.047 ns
* hold = 8 - 4.000 + 2.837 - 2.936 - 0.2 - 0.6 - 0.8 (tIH) = 2.301 ns

Read data at the capture register. The part's clock edge ``k`` reaches the
part at 8k + 4.0 + 2.558 to 2.936 + flight. The word it presents is valid at
the FPGA pad from tAC after edge ``k - 1`` until tOH after edge ``k``, plus
the flight back, and passes the input buffer to the IREG. It is captured at
``clk_sdram`` edge ``k + 1``.

* setup = 16 - 4.000 - 2.936 - 1.2 (flights) - 5.4 (tAC) - 0.970 - 0.317 - 0.6 = 0.577 ns
* hold = 4.000 + 2.558 + 0.8 (flights) + 2.5 (tOH) + 0.921 - 8 - 0.258 - 0.6 = 1.921 ns

The read window is the narrow one, and every margin must be positive. The
window's width does not depend on the phase, which only places the capture
edge in it. One fine step of ``CLKOS_FPHASE`` (0.167 ns) earlier adds
0.167 ns to the read setup, command hold and turnaround margins and takes it
from the read hold and command setup margins. At the clock block's 180
degrees every margin is positive and the read setup margin (0.577 ns) is the
worst, so the phase is kept. Balancing the read window alone, four steps
earlier (150 degrees, ``CLKOS_CPHASE`` 4 and ``CLKOS_FPHASE`` 4), would give
1.244 and 1.254 ns but cut the command setup margin to 0.380 ns, below the
worst margin at 180 degrees. The best phase for the worst of the five margins
is one step earlier (172.5 degrees), with read setup at 0.744 ns and command
setup at 0.880 ns.

Bus turnaround. Counted from the edge at which a READ enters the command
register, the part's last data edge comes 11 cycles plus 4.0 ns later, and
the part releases DQ within tHZ = 5.4 ns of it, by 88 + 4.0 + 2.936 + 1.2 +
5.4 = 101.536 ns at the FPGA pad at the latest. A WRITE 12 cycles after the
READ turns the DQ enable on from the TSREG at edge 13 and drives the pad from
104 + 0.763 + 2.113 = 106.876 ns, which leaves 4.740 ns after the skew.

=============================================  ===========
Check                                          Margin (ns)
=============================================  ===========
command and write data setup at the part       1.047
command and write data hold at the part        2.301
read capture setup                             0.577
read capture hold                              1.921
bus turnaround, read to write                  4.740
=============================================  ===========

Zero-delay simulation
~~~~~~~~~~~~~~~~~~~~~

The testbench has no pin delays, so the SDRAM model places each read word
where the capture register would take it. Its clock is ``sd_clk`` as the
card drives it, which is ``clk_capture`` at the PLL output. The word of the
model's edge ``k`` is driven from ``valid_from`` after edge ``k - 1`` until
``valid_until`` after edge ``k``, and a corrupted word (every bit of the
arriving word inverted, or of the last word at the end of a burst) is
driven in between. Inverting the arriving word still fails the pattern
check on the hold side, because only half of the pattern words are the
complement of their successor. The model drives the inverted word in both
simulators, so a capture outside the window is always a wrong word and
never an unknown one.

* ``valid_from`` = 2.936 (ODDRX1F and output buffer, slow) + 2 x flight +
  extra + tAC + 0.970 (input buffer) + 0.317 (IREG setup) + 0.6 (skew)
* ``valid_until`` = 2.558 (fast) + 2 x flight + extra + tOH + 0.921 -
  0.258 (IREG hold) - 0.6 (skew)

The cell delays are the database figures of the budget below, and the skew
is the budget's assumed clock skew and PLL phase error. The part's tAC is
``+sdram_tac_ns`` (5.4 ns) and its tOH ``+sdram_toh_ns`` (2.7 ns, where the
budget takes 2.5 ns). The board gives ``+sdram_flight_ns`` (0.5 ns each way)
and ``+sdram_extra_ns`` (0 ns), an extra DQ round trip beyond the assumed
one. ``+sdram_window_zero`` corrupts every read word. The release 2.0
lumped round trip (``BOARD_DELAY``, ``+sdram_board_ns``) is still
accepted, and its difference from 2.5 ns adds to the extra round trip.

On the nominal board a word is captured correctly from 3.223 ns to
6.321 ns after its edge at the model. ``clk_sdram`` samples it
4.0 - 0.167 o ns after that edge, so offsets -6 to +4 pass, and the
training chooses -1. With ``+sdram_extra_ns=1.0`` the window starts at
4.223 ns, offsets -6 to -2 pass and the training chooses -4. At the built
phase that board misses the window by 0.223 ns, which the budget's worst
corner makes -0.423 ns.

The tIS and tIH check of the command pins stays as it was, and the write
data goes to the part at the ``clk_sdram`` edge, ``phase`` before the
part's edge.

Training results
~~~~~~~~~~~~~~~~

``tb_sdram_ctrl_cases`` runs one controller with ``sdram_train``, every
channel input taken from that controller, and a phase controller stand-in
that moves the capture clock one step every 16 cycles. ``tb_sdram_train``
runs the coordinator alone on 3,000 sets of four pass maps and compares the
state, the run and the committed offset with the rule of step 4. Run in
Icarus:

==================================================  =====  ========  ====  =======
Case                                                State  Map       Run   Offset
==================================================  =====  ========  ====  =======
nominal board                                       2      0x007FF   11    -1
``extra`` 1.0 ns                                    2      0x0001F   5     -4
reset in mid-sweep at +9, ``extra`` 1.0 ns          2      0x0001F   5     -4
``window_zero``                                     3      0x00000   0     0
board changed after the sweep (final check fails)   4      0x007FF   11    0
reset after the failure, ``reinit`` in mid-sweep    2      0x007FF   11    -1
reset while acknowledged, held 2,000 cycles         2      0x007FF   11    -1
==================================================  =====  ========  ====  =======

Each trained case then streams 2,048 words and reads 64 words back without
error. The reset in mid-sweep moves 51 steps after the reset (+9 to -6,
the sweep and back to -4) and ``ready`` stays low until the commit. A reset
and a reinitialise with the trained flag set move no step and write no
word, and the pass map survives the reset. After ``NO_WINDOW`` an aux WRITE
still reaches the part. When the acknowledge outlasts a short reset, no
request rises before it falls. With the synchronizer's reset value at 0
instead, the trained flag read in the first cycles after a reset is the
reset value, every warm reset sweeps again, and 11 cases fail.

The ``smoke`` case was run in Verilator with the training state read from
the design by a probe module outside the repository:

=========================================  ==========================================  ========
Run                                        Training                                    Result
=========================================  ==========================================  ========
nominal board                              ``TRAINED`` at -1, maps 0x007FF, run 11     passes
``+sdram_extra_ns=1.0``                    ``TRAINED`` at -4, maps 0x0001F, run 5      passes
trained flag forced, nominal board         skipped, offset 0                           passes
trained flag forced, ``extra`` 1.0 ns      skipped, offset 0                           fails
``+sdram_window_zero``                     not read, channels never ready              fails
=========================================  ==========================================  ========

With the training skipped on the longer round trip every read word is
corrupted, the descriptor fetch halts and 9 of 17 checks fail. With no
window the ``MATVEC`` never starts, so no result frame arrives and none is
wrong. The nominal, the 1.0 ns and the no-window runs were repeated through
``tools/run_sim.py`` without the probe after the last RTL change, with the
same outcome. The four-state ``smoke`` run in Icarus passed with the
training, one change earlier (before ``sdram_train_failed`` became a
register). Training
ended about 45 us after the first initialisation (147.9 us into the run
against 102.6 us).

Expected efficiency
-------------------

A long stream loses cycles only to refresh, to start-up and to the odd
look-ahead command that lands just before a READ.

* Refresh: the last READ before the refresh is at edge 0, PRECHARGE ALL at
  8, AUTO REFRESH at 11, ACTIVE at 20, the next READ at 23 or 24 instead of 8.
  That is 16 cycles in 960, 1.7 %.
* Start-up: the command hold, the pipeline, ACTIVE, tRCD and the READ latency
  cost about 16 cycles per stream, a few hundred cycles in an 8,192-square
  quarter (2,228,484 words).
* Row changes: hidden. A look-ahead command normally takes the slot four
  cycles after a READ. One that becomes ready five to seven cycles after a
  READ delays the next READ by up to three cycles, at most twice per
  1,024-word chunk (0.6 % at worst).

The expected efficiency is (960 - 16) / 960 = 98.3 % less the row changes,
against 95 % planned and the 70 % bar.

=======================================  ===========  ==========  ==========
Run                                      Stream       Cycles      Efficiency
                                         words
=======================================  ===========  ==========  ==========
unit testbench, refresh under streaming  20,000       20,403      98.0 %
full-length case, channel 1 (counters)   2,228,484    2,280,364   97.7 %
=======================================  ===========  ==========  ==========

The full-length figure counts the READ_DATA, REFRESH, ROW_CHANGE, STARTUP
and FIFO_FULL cycles of the channel. FIFO_FULL stayed at zero.

Model check
-----------

``model/murphi/sdram_pipe.m`` models the four-stage command pipeline cycle
by cycle: the snapshot flags, the S1 actions and head choice, the S2 gates,
kills and follow-ups, the plan registers and the issue, together with the
bank table and timers, refresh, the look-ahead registers, the turn, the
command holds, the credit counters with their delayed release, the receive
pipeline, ``abort_ack`` and ``idle``. A device model with its own clocks
checks every command. Each rule is one clock edge, and the environment
changes at most one input (a FIFO command, a FIFO read, the refresh tick,
``abort_req``, ``peer_reset`` or ``reinit``) before it.

The model has 2 banks, 2 rows and 2 bursts per row, so a chunk is two bursts
and a stream of two or three bursts crosses into the other bank. The stream
FIFO holds two bursts and the aux return FIFO two bursts of words. Timers
that the command spacing already covers keep the RTL values, and the others
are long enough that their snapshot flags must wait:

=================================  ======  ======================================
Figure                             Cycles  Note
=================================  ======  ======================================
spacing                            4       3 for the two follow-ups
tRCD, tRP                          3, 2    both follow-ups apply
tRAS, tRC                          5, 7
tRFC                               5
tRRD, tWR, tMRD                    2
burst, CAS latency (run 0)         5, 1    READ to READ and READ to PRECHARGE
                                           are the burst, longer than the
                                           spacing
burst, CAS latency (runs 1 and 2)  1, 3    READ to WRITE is burst + CL + 1 = 5
=================================  ======  ======================================

A full environment (streams, aux commands, refresh, abort, peer reset and
reinit together) gives several million states, and its liveness proof does
not end within five minutes. The model is therefore run three times, with
``RUN`` set by the make target:

===  ===================  ==========================================================
Run  Target               Environment
===  ===================  ==========================================================
0    ``sdram_pipe``       streams of 1 or 3 bursts from the last burst of bank 0 or
                          bank 1, refresh, ``abort_req``, ``peer_reset``, ``reinit``
1    ``sdram_pipe_aux``   one stream of 2 bursts from the last burst of bank 0, aux
                          READ and WRITE of bank 1 row 1
2    ``sdram_pipe_peer``  aux READ and WRITE of bank 1 row 1, refresh,
                          ``peer_reset``, ``reinit``, no stream
===  ===================  ==========================================================

The cut still exercises every collision of the controller. In run 1 the
stream's second burst and the look-ahead need bank 1 on row 0 while the aux
command needs row 1 of the same bank, for reads and writes, with either FIFO
full or draining. Run 0 puts the refresh against streams and the look-ahead,
and run 2 against aux reads and writes. Abort is in run 0. Peer reset is in
run 0 for its stream part and the FIFO write gate, and in run 2 for the aux
drop and the command holds. Reinit is in runs 0 and 2, also inside tRFC,
and in run 2 it meets a held aux command.

The states, times and results of each run are kept in the run record of the
SDRAM model check and timing.

The model checks:

* every command against the device state and the device's own clocks,
  including that no command falls inside tRFC;
* that every READ and WRITE reaches the row its requester needs;
* that stream bursts are issued in order with none skipped, and a stream
  ends on its last burst;
* that two bursts never share the data bus, and neither FIFO overflows;
* that the reserved credit covers every burst and word in flight;
* that ``abort_ack`` is never high while a stream burst is planned or in
  flight, and ``idle`` never while a READ is;
* that an aux command leaves the controller only by its READ or WRITE or by
  a peer reset;
* that the controller's bank table matches the device;
* that AUTO REFRESH follows the refresh tick within the derived bound
  (PRECHARGE ALL after the longest of tRAS, read-to-precharge and the
  spacing, then the follow-up);
* as a liveness property, that from every state a state with no command
  held or queued and no abort is reachable.

Left out of the model: two inputs changing at one edge, the partial first
and last bursts, the data values, aux reads of more than one burst (so the
resumption of a read at its next burst after a reinit is checked only by
directed test case 9), more
than one aux address, the 100 us power-up wait, a reset of the controller
and its warm start, ``ready`` and ``cycle_cat``. The model does not check that nothing is written to a FIFO
while the engine is in reset, because the gate is the registered copy of
``peer_reset`` by design.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

* S2 takes the look-ahead bank and row from ``look_bank_d`` and
  ``look_row_d`` of its own cycle, while S1 checked the copy of the cycle
  before. A stream READ issued four cycles before the look-ahead command may
  cross into the next chunk in between, and the command then goes to the bank
  of the chunk after (counterexample in runs 0 and 1: ACTIVE to an open
  bank). The bank and row are now registered in S1 and carried to the plan,
  in the RTL and in the model, and all three runs end with no error.
* PRECHARGE ALL in the initialisation waits for the ACTIVE counters too, so a
  reinit that lands inside tRFC does not send a command within tRFC (planted
  fault: command within tRFC).
* Credit is released one edge after the FIFO takes the word, because the
  registered free count sees the write one edge late. The model keeps that
  same-edge count. The RTL's stream FIFO counts the write one edge later
  still, and ``stream_unseen`` makes its credit equal to the model's in every
  cycle. The credit check also keeps a margin of one burst, which the spacing no longer needs. Either of
  the two covers the late free count on its own, so a planted fault in only
  one of them is not caught. With both removed the credit no longer covers
  the bursts in flight.
* A stream READ, or an aux command under peer reset, planned before the
  registered stop reached the S2 gate is still issued, up to two cycles after
  the input rose. It reserves its credit, and ``abort_ack`` waits for it.
* The spacing of four cycles and the snapshot timer flags at 3 belong
  together. A spacing of three cycles, or a flag at 4, sends a command
  inside tRFC (planted faults).
* A follow-up READ or WRITE is allowed only after the same requester's
  ACTIVE. After any ACTIVE it reaches a closed bank (planted fault).
* The look-ahead never plans a command on the head request's bank.
* A reinit keeps the aux command. With the command dropped on a reinit
  (``REINIT_KEEPS_AUX`` cleared, make target ``sdram_pipe_reinit_drop``)
  run 2 fails on the lost command.

Directed test cases
~~~~~~~~~~~~~~~~~~~

Each case comes from a counterexample or a decision above.

==  ========================================================================
#   Case
==  ========================================================================
1   Stream FIFO with 8 free entries and 1 burst in flight, drained slowly: no
    ``sfifo_wr`` while full, and no READ issued while the free count minus
    the reserved count is below 8.
2   Abort raised in the edge after a READ is issued: ``abort_ack`` rises only
    after that burst's fourth ``sfifo_wr``, and no stream word follows it.
3   Refresh falling due in the cycle after a READ: PRECHARGE ALL no earlier
    than 8 cycles after the READ, AUTO REFRESH within 11 cycles of the due
    point, and no refresh gap above 971 cycles in a long stream.
4   Aux WRITE offered in the cycle after a stream READ: the WRITE is issued no
    earlier than 12 cycles after the READ.
5   Stream crossing a chunk while an aux read waits on the next chunk's bank
    with another row: both complete, and every ACTIVE and PRECHARGE keeps tRAS,
    tRP, tRC and tRRD.
6   ACTIVE to a bank followed by a READ to it: at least tRCD = 3 cycles apart
    at the pins.
7   Bank 2 left open, bank 1 closed, stream FIFO with 8 to 11 free entries
    and not drained, then a stream of 16 words from word 0x3F8 (the last
    burst of bank 0): after the READ of 0x3F8 the next ACTIVE goes to bank 1,
    and no ACTIVE reaches bank 2.
8   ``reinit`` in the cycle after an AUTO REFRESH: PRECHARGE ALL no earlier
    than tRFC = 9 cycles after the AUTO REFRESH.
9   ``reinit`` at eight points of a run of 40 aux WRITEs, and at twelve
    points of a 250-word ``READ_HOST`` from an unaligned address with a
    16-word read queued behind it: exactly 40 WRITE commands and every word
    in the SDRAM, and exactly 266 return words, each correct and in order.
==  ========================================================================

Out-of-context timing
---------------------

``make ooc`` synthesizes the controller and the whole channel alone with
``synth_ecp5 -nowidelut``, each in a wrapper of ``flow/ooc`` that registers
every port, and places and routes them out of context on four seeds side by
side (``nextpnr-ecp5 --out-of-context --placer static``). The SDRAM clock is
constrained at 167 MHz (125 MHz plus a third) and the engine clock at
120 MHz. Out of context the channel's I/O registers are replaced by fabric
registers. The target counts as met when at least three of the four seeds
reach it, and the make target fails if a log lacks its routed figure.

=================================================  ======  ======  ======  ======
RTL state (SDRAM clock Fmax in MHz per seed)       1       2       3       4
=================================================  ======  ======  ======  ======
controller, row compare in the plan cycle          120.0   118.2   127.2
controller, registered row-match and issue flags   149.6   151.2   147.7
controller, four-stage pipeline                    237.6   224.0   219.8   230.3
channel, four-stage pipeline                       187.2   167.6   179.1   183.8
controller with the training steps                 216.0   210.1
=================================================  ======  ======  ======  ======

The first two rows come from wrappers that were not kept. The last two come
from the ``make ooc`` run in the run record of out-of-context timing, in
which the channel's engine clock reached 153.0, 141.7, 143.4 and 146.3 MHz.
Both units meet the target on every seed. The channel's worst SDRAM-clock
path runs from the stream FIFO's synchronized read pointer through the Gray
decode into its registered full flag.

The training row comes from the controller alone on seeds 1 and 2, with the
synthesis and nextpnr commands of ``flow/ooc/run_ooc.sh`` and a copy of the
controller's wrapper that also registers the training ports, which the
committed wrapper does not have yet. Its worst path is the existing one from
``reinit_q`` through the S2 gates into ``plan_any_q``. The channel with the
training ports was not run out of context.
