Host side
=========

The host side connects the 32-bit USB 3 FIFO bridge to the engine and to the
register bus. Words from the bridge pass the bridge trainer, which sets the
phase of ``clk_usb`` at every link-up, and cross from ``clk_usb`` into the engine
domain through the receive FIFO, where ``host_dispatch`` parses them into
register accesses, SDRAM loads and read-backs, and activation batches.
``result_merge`` builds every card frame and writes it into the transmit FIFO,
which ``usb_fifo_if`` empties onto the bridge. The bus-side blocks run on
``clk_bus``: ``reg_bus`` serves the registers from ``0x1000``,
``link_monitor`` watches the bridge clock, ``perf_counters`` keeps the lost-cycle
counters, and ``status_leds`` and ``uart_log`` drive the LEDs and the error log
line. Frame formats, receive rules and the register map are those of the
Interface manual. This chapter gives the structure, the choices made where that
manual leaves them open, and the figures needed to verify the blocks.

Structure
---------

==================  ==============  ==========================================================
Module              Clock           Contents
==================  ==============  ==========================================================
``host_if``         usb, engine     wrapper: bridge pins, both FIFOs, dispatcher, merge
``usb_fifo_if``     usb             I/O registers, bus direction, receive margin, replay buffer
``usb_train``       usb             phase sweep of ``clk_usb`` on the preamble, status
``host_dispatch``   engine          frame parser, sessions, engine-local registers, buffer states
``result_merge``    engine          card frames, round robin, top-1 table, transmit timeout, drain request
``reg_bus``         bus             bus-side registers, training status, counter reads, flash and
                                    boot windows
``link_monitor``    bus             bridge clock activity, PLL C lock, lost state, ``usb_rst_n``
``perf_counters``   sdram, bus      36 counters, shadow copy, snapshot handshake
``status_leds``     bus             ``led[7:0]`` and the heartbeat
``uart_log``        engine, bus     error records as text lines on ``uart_tx``
==================  ==============  ==========================================================

Both FIFOs are ``async_fifo_bram`` with 512 entries of 32 bits, one DP16KD each.
The receive FIFO is written by ``usb_train`` and read by ``host_dispatch``. The
transmit FIFO is written by ``result_merge`` and read by ``usb_fifo_if``. The usb
side of each takes ``fifo_arst`` and the engine side ``arst_engine``. A reset of
either domain empties both FIFOs through the handshake of the Design chapter's
Asynchronous FIFOs section, and the engine side sees a usb reset only at an
engine edge.

host_if ports
~~~~~~~~~~~~~

Buses of the four channels are packed with channel ``c`` in the ``c``-th slice
(``aux_ret_data[32c+31:32c]``, ``res_len[16c+15:16c]``). Signals are in the engine
domain unless the table says otherwise.

==============================  =====  ======  =============================================================
Port                            Dir    Width   Function
==============================  =====  ======  =============================================================
``clk_usb``                     in     1       bridge clock, PLL C CLKOS 2.292 ns ahead of its feedback
``rst_usb``                     in     1       usb domain reset, held while the link is lost
``clk_engine``                  in     1       engine clock
``arst_engine``                 in     1       engine reset request, asynchronous, for the FIFOs' engine sides
``rst_engine``                  in     1       engine domain reset
``fifo_arst``                   in     1       usb reset request (``arst_usb``), asynchronous, for the FIFOs'
                                               usb sides
``usb_data``                    inout  32      bridge data
``usb_be``                      inout  4       driven ``4'hF`` while the card writes
``usb_rxf_n``                   in     1       usb domain
``usb_txe_n``                   in     1       usb domain
``usb_rd_n``                    out    1       usb domain
``usb_wr_n``                    out    1       usb domain
``usb_oe_n``                    out    1       usb domain
``usb_siwu_n``                  out    1       held high
``aux_valid``                   out    4       one aux entry for channel ``c`` on bit ``c``
``aux_ready``                   in     4
``aux_cmd``                     out    64      shared by the four channels, ``WRITE`` or ``READ_HOST``
``aux_ret_valid``               in     4       read-back words of ``READ_HOST`` only
``aux_ret_ready``               out    4
``aux_ret_data``                in     128
``act_wr_en``                   out    1       activation write, see Units and internal interfaces
``act_wr_buf``                  out    1
``act_wr_scale``                out    1
``act_wr_addr``                 out    13
``act_wr_data``                 out    32
``buf_state``                   out    4       two bits per buffer: 0 empty, 1 filling, 2 full
``buf_seq``                     out    16      eight bits per buffer
``buf_blocks``                  out    18      ``K/32`` per buffer, nine bits each
``buf_release``                 in     2       one-cycle pulse per buffer from ``desc_seq``
``free_waiting``                out    1       a ``BUFFER_FREE`` is queued and not yet handed to ``result_merge``
``abort``                       in     1       level from ``desc_seq``
``sreg_en``                     out    1       one-cycle strobe to ``desc_seq``
``sreg_we``                     out    1
``sreg_addr``                   out    8       low bits of the register address
``sreg_wdata``                  out    32
``sreg_rdata``                  in     32      valid the cycle after ``sreg_en``
``session_abort``               out    1       one-cycle pulse for a ``SESSION`` frame
``session_open``                out    1       level, a session is open
``host_err_valid``              out    1       held with code and channel until ``host_err_ready``
``host_err_ready``              in     1       from ``desc_seq``, the event is logged and its frame queued
``host_err_code``               out    8       ``BAD_FRAME``, ``FRAME_CUT``, ``BATCH_BUSY`` or ``NOT_TRAINED``
``host_err_channel``            out    3       with ``host_err_code``, the frame's channel for ``NOT_TRAINED``,
                                               7 otherwise
``frames_owed``                 in     1       level from ``desc_seq``, it still owes the open session a frame
``res_valid``                   in     4       result streams
``res_ready``                   out    4
``res_data``                    in     128
``res_last``                    in     4
``res_len``                     in     64
``res_top1``                    in     4       the word belongs to a top-1 handover
``top1_alloc``                  in     1       one-cycle pulse from ``desc_seq``, an entry is allocated
``top1_alloc_entry``            in     2       with ``top1_alloc``
``top1_alloc_mask``             in     4       with ``top1_alloc``
``top1_alloc_tag``              in     32      with ``top1_alloc``
``top1_free``                   out    1       one-cycle pulse to ``desc_seq``, the head entry is free
``evt_valid``                   in     1       event frames from ``desc_seq``
``evt_ready``                   out    1       one-cycle, the whole event is taken
``evt_type``                    in     8       ``0x85`` or ``0x86``
``evt_len``                     in     3       payload words, 1 to 4
``evt_data0..3``                in     32      payload words in order
``link_lost``                   in     1       bus domain level from ``link_monitor``
``link_abort``                  out    1       link lost or transmit timeout, engine domain level
``tx_lost``                     out    1       transmit timeout lost state, to ``link_monitor``
``bus_req``                     out    1       register bus request, held until ``bus_ack``
``bus_we``                      out    1       stable while ``bus_req`` is high
``bus_addr``                    out    16      stable while ``bus_req`` is high
``bus_wdata``                   out    32      stable while ``bus_req`` is high
``bus_ack``                     in     1       bus domain level, synchronized inside
``bus_rdata``                   in     32      stable while ``bus_ack`` is high
``usb_phase_request``           out    1       usb domain, to PLL C's phase controller
``usb_phase_request_offset``    out    8       usb domain, signed fine steps, stable while requested
``usb_phase_request_commit``    out    1       usb domain, set for the final move of a sweep with a window
``usb_phase_acknowledge``       in     1       ``ref`` domain, synchronized inside
``usb_phase_offset``            in     8       ``ref`` domain, taken while the acknowledge is high
``usb_phase_trained``           in     1       ``ref`` domain, taken while the acknowledge is high
``usb_phase_trained_offset``    in     8       ``ref`` domain, taken while the acknowledge is high
``usb_train_status``            out    32      usb domain, the layout of ``USB_TRAIN``
``usb_pass_map``                out    21      usb domain, the layout of ``USB_PASS``
``sdram_trained``               in     1       ``ref`` domain level, the capture phase controller's trained flag,
                                               synchronized inside
==============================  =====  ======  =============================================================

``host_if`` has the parameter ``IMAGE_VERSION``, the value of ``VERSION``. It is
formed in ``mxv_top`` from the parameter ``RELEASE`` (``31'h0001_0002``: release 2
in bits 15..0 and the top-1 capability in bit 16) with bit 31 set by the golden
image build.

Bridge interface
----------------

The bridge is used in its synchronous 245 mode. Every input is sampled in the
I/O register of its pin and every output leaves from one (``syn_useioff``), so
the card sees ``usb_rxf_n`` and ``usb_txe_n`` one cycle late and the bridge sees
the strobes one cycle after they are decided. A word is counted as transferred
only by what was on the pins at an edge. A read took place at an edge where
``usb_rd_n`` and ``usb_rxf_n`` were both low, and a write where ``usb_wr_n`` and
``usb_txe_n`` were both low. The output registers drive only their pads, so the
fabric keeps an inverted copy of each strobe to know what the pins carried.

Reading starts with ``usb_oe_n`` low for one cycle before the first ``usb_rd_n``
low. The room in the receive FIFO is checked again in that cycle, and if it
has gone ``usb_oe_n`` rises without a read. ``usb_rd_n`` then stays low while
the bridge has data and the receive FIFO had more than 9 free entries in the
cycle before. The FIFO is written three cycles after the edge at which the
decision is taken, its free count lags one more cycle and the room flag is
registered from the count, so at most five words can arrive that the flag
does not yet show. The 10 entries that the flag asks for cover them twice.
The flag is registered to keep the free count, which is placed beside the
FIFO's block RAM, off the strobe decisions. Reading ends with ``usb_rd_n``
and ``usb_oe_n`` high together, followed by one idle cycle.

Writing keeps the last words in a four-entry replay buffer. A word on the bus is
known to be taken only one cycle after the bridge sampled it, so up to two
words are unconfirmed at any time. When a word is seen refused, the send pointer
returns to the oldest unconfirmed word and the words are sent again in order
once ``usb_txe_n`` is low. This relies on ``usb_txe_n`` staying high for at least
two edges once it rises, which is an assumed bridge property. A single-cycle
high pulse could let the word after a refused one through and would reorder
the stream.

The bus enable is one fabric register for all 36 pins. It is set one cycle
before the first ``usb_wr_n`` low and cleared two cycles before ``usb_oe_n`` can
fall, so its path to the pads is a two-cycle path. After ``usb_oe_n`` rises the
card waits two cycles (20 ns) before it drives.

Both directions share the bus. The card reads while the bridge has data and the
receive FIFO has room, and writes otherwise. When both directions are waiting,
a burst ends after 256 cycles and the other direction is served next, so
neither starves. A change of direction leaves three idle cycles on the bus.

Transmit back-pressure is handled in ``result_merge``. While ``drain_req`` is
high, ``usb_fifo_if`` stops writing, empties the transmit FIFO and its replay
buffer without sending them, and then raises ``drain_ack``. The receive side
keeps running.

``usb_siwu_n`` is held high. ``usb_rst_n`` comes from ``link_monitor`` and is low
for 50,000 bus cycles (1 ms) after the bus domain leaves reset.

Pins through a reset
~~~~~~~~~~~~~~~~~~~~

The strobes, the bus enable and the data change only at rising edges of
``clk_usb``, also when ``rst_usb`` is asserted between edges. ``rd_n_q``,
``wr_n_q``, ``oe_n_q``, ``pin_data_oe`` and the fabric copies of the strobes have
no reset of their own. They take it from one register, ``pins_reset``, which
samples ``rst_usb`` on the falling edge of ``clk_usb``. A reset asserted before a
falling edge therefore sets every pin idle at the next rising edge, and one
asserted after it at the rising edge after that. The state machine behind the
pins takes ``rst_usb`` directly, but the pins are decided from its registered
state, so a reset that reaches its registers at different edges cannot split
the pins. The data register has never had a reset and loads every cycle. The
pins are idle from the second rising edge after the assertion, which is the
limit of the reset rule of the interface manual.

A loss of lock of PLL C sets ``pins_reset`` at once (``clock_lost``, the
inverted ``lock_c``). ``clk_usb`` may have stopped with its reference, and when
it comes back its first edge can be a rising one, which would otherwise meet
a ``pins_reset`` that has not yet seen the reset. The set changes no pin by
itself, and while the PLL is out of lock its edges are not relied on. The
path from ``pins_reset`` to the pin registers is half a cycle (5 ns).

While ``usb_clk`` is stopped the bridge takes no word, whatever the card's pins
show. PLL C loses lock when its reference stops, and the usb domain is then
held in reset until the link is up again. In the PLL model ``clk_usb`` stops
within one reference period of ``usb_clk``, so the pins keep the values of the
last edge, which can be ``usb_wr_n`` or ``usb_rd_n`` low, and go idle at the
first rising edges of ``clk_usb`` once the reference returns. The card
guarantees only that the pins change at edges of ``clk_usb`` and are idle from
the second edge of ``clk_usb`` after the usb domain reset is asserted. A real
PLL C may free-run for a while without its reference. The card then goes on
sampling the stale ``usb_txe_n`` and ``usb_rxf_n`` until the loss of lock resets
the domain, and it can count words as written that the stopped bridge never
took. Those words belong to the session that the lost link ends, and the host
finds its next frame by the sync word after it has sent a new ``SESSION``
frame, so no stale word reaches a later session.

When ``usb_clk`` starts again, the bridge sees the pins as the last edge of
``clk_usb`` left them until ``clk_usb`` runs and ``pins_reset`` idles them at its
first rising edge. A stale ``usb_wr_n`` low can hand the bridge the last data
word again, and a stale ``usb_rd_n`` low can take words that the card never
captures. The first belongs to the ended session and is dropped by the host's
sync hunt. The second can only be preamble or ``SESSION`` words sent after the
link was lost, which the host repeats until ``SESSION_ACK`` comes.

``usb_rst_n`` is cleared asynchronously on purpose, for the reason in the
design chapter, and drives the bridge's reset input, which is not sampled by
a clock.

Timing budget
~~~~~~~~~~~~~

The budget is for 100 MHz (10.0 ns), the constraint of ``clk_usb``. In the
routed design every bridge input is captured in the IREG and every strobe and
data output leaves from the OREG of its pin's I/O logic, all on ``clk_usb``.
The bus enable is one fabric register and reaches each of the 36 pads through
an inverter in the fabric. ``make budget`` recomputes the figures and margins
below with ``tools/io_budget.py``. They are from routed seed 1 of the advanced
bridge clock (on 942e6d5), in the run record of the interface budgets.

PLL C aligns its feedback input with ``usb_clk``. The feedback is CLKOP,
taken through the fabric ahead of the global buffer, so the clock tree
between the PLL and the I/O logic is not compensated. ``clk_usb`` is CLKOS
instead, set 37 fine steps (7.708 ns) after CLKOP with ``CLKOS_CPHASE`` 6 and
``CLKOS_FPHASE`` 5 against ``CLKOP_CPHASE`` 2, which is 11 steps (2.292 ns)
ahead of the feedback. A fine step is 1/8 of the 600 MHz VCO period
(0.208 ns). ``clk_usb`` reaches the I/O registers after ``usb_clk`` reaches
its pad by the input buffer, the tree insertion less the feedback route and
the PLL's phase error, less the advance. nextpnr carries no delay on the
global clock nets and the database has no class for the clock network, so
the insertion is assumed.

=================================================  ===============  ==============================================
Figure                                             Value (ns)       Source
=================================================  ===============  ==============================================
bridge clock to output                             1.0 to 7.0       assumed
bridge input setup, hold                           2.0, 0.5         assumed
board flight, each way                             0.2 to 0.5       assumed
input buffer                                       0.921 to 0.970   database ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI
IREG setup, hold at DI                             0.317, 0.258     database ``IOLOGIC:MODE=IREG`` DI
OREG clock to pad                                  2.837 to 3.211   database ``IOLOGIC:MODE=OREG`` CLK to IOLDO and
                                                                    ``PIO:IOTYPE=LVCMOS33`` PADDO to PAD
enable register clock to output                    0.395            database ``SLOGICB`` CLK to Q0
enable routes, register to inverter to pad         3.057            routed report, worst ``clk_usb`` output path
                                                                    (``usb_data[21]``)
inverter                                           0.180            database ``SLOGICB`` A0 to F0
output buffer enable                               2.542            database ``PIO:IOTYPE=LVCMOS33`` PADDT to PAD
clock tree insertion less the feedback route       0.5 to 2.0       assumed
PLL C phase error                                  0.3              assumed
``clk_usb`` phase against the feedback             -2.292           routed design, PLL C CLKOS 37 steps after CLKOP
``clk_usb`` at the I/O logic after ``usb_clk``     -1.171 to 0.978  input buffer, insertion, phase and phase error
=================================================  ===============  ==============================================

The enable reaches the pads 6.174 ns after its edge at the latest.

==============================  =====================================================  ===========
Check                           Arithmetic                                             Margin (ns)
==============================  =====================================================  ===========
Bridge to card, setup           10.0 + 0.2 - 1.171 - (7.0 + 0.5 + 0.970 + 0.317)       0.242
Bridge to card, hold            (1.0 + 0.2 + 0.921) - (0.5 + 0.978 + 0.258)            0.385
Card to bridge, setup           10.0 - (0.5 + 0.978 + 3.211 + 0.5 + 2.0)               2.811
Card to bridge, hold            (0.2 - 1.171 + 2.837 + 0.2) - 0.5                      1.566
Bus enable, two cycles          20.0 - (0.5 + 0.978 + 6.174 + 0.5 + 2.0)               9.848
==============================  =====================================================  ===========

The bridge input window is 0.627 ns wide (the setup and hold margins of an
unshifted clock, 2.534 and -1.907 ns, added), and the advance only places the
capture edge in it. Each fine step ahead moves 0.208 ns from the input setup
margin to the input hold margin, and from the card to bridge hold margin to
the card to bridge setup and bus enable margins. The window is balanced at 2.22 ns (10.7 steps). Ten
steps would leave the hold margin at 0.176 ns, eleven leave the setup margin
at 0.242 ns, so the clock block uses eleven.

Two other fixes were weighed on the same figures. Feedback from the global
``clk_usb`` net would compensate the insertion and leave the input hold
margin at 0.093 ns. An input delay of 2.22 ns on every bridge input would
balance the input margins at 0.313 ns, leave the card to bridge setup margin
at 0.519 ns and need a delay cell on each of the 34 inputs. The database has no class for that delay, so it would
be an assumed figure, and any spread of it comes off both input margins
(above 0.071 ns the advance is better, above 0.313 ns a margin is negative).

The bridge must also stop driving ``usb_data`` within 20 ns of ``usb_oe_n``
rising, which is assumed.

The phase of ``clk_usb`` is movable and set by training (see Bridge training).
The budget above is that of the built phase, offset 0.

Bridge training
---------------

``usb_train`` sits between the receive output of ``usb_fifo_if`` and the receive
FIFO, in the usb domain. At every link-up it moves ``clk_usb`` across its
allowed range through PLL C's phase controller, checks at each offset whether
the words of the host's training preamble arrive intact, and settles on the
centre of the widest passing run. Only then are words passed on to the
receive FIFO, where the dispatcher hunts for the ``SESSION`` frame. Every word
read during training is discarded.

Preamble and check
~~~~~~~~~~~~~~~~~~

The preamble has 8,192 words. Word ``j`` is ``base(j) = {3'b101, j[12:0],
3'b010, ~j[12:0]}`` for even ``j`` and ``~base(j-1)`` for odd ``j``, so every data bit
toggles between consecutive words and no word equals the sync word. The
successor of a word follows from the word itself: ``base(j)`` is followed by
``~base(j)``, and ``~base(j)`` by ``base(j+2)``. A word is recognised as a
``base`` word by its bits 31..29 (``101``) and 15..13 (``010``).

At each offset the trainer discards 16 words after the move, then reads until
64 consecutive words have each equalled the successor of the word before.
``base(0)`` also continues a chain, since it starts a new repetition. The
offset passes when such a chain is seen. It fails when 256 words have been read
without one, or when 4,096 cycles of ``clk_usb`` pass without a word.

The time-out counts only once a word has arrived since the link-up
(``word_seen``), so the first offset waits for the host however late it starts.
At power-up and after a bus domain reset the usb domain leaves reset about
1 ms before ``usb_rst_n`` releases the bridge, and a sweep that timed out in
that time would end without a window before the preamble came. Any word sets
``word_seen``, not only a recognised preamble word, because at a failing
offset the preamble arrives corrupted. A release 2.0 host therefore starts the
sweep with its first ``SESSION`` frame. ``word_seen`` is cleared by a reset of the
usb domain and at a retrain after a transmit timeout.

Sweep and choice
~~~~~~~~~~~~~~~~

The offsets run from -7 to +13 in order, and offset ``n`` sets bit ``n + 7`` of
the pass map. The widest run of consecutive passing offsets is then found, the
earlier run on a tie. With a run of 3 or more the trainer moves to its centre
(the earlier of the two middle offsets for an even width) with
``usb_phase_request_commit`` set, and the state becomes ``TRAINED``. Otherwise it
moves to offset 0, the built phase, without the commit, and the state becomes
``NO_WINDOW``. In both cases normal operation follows.

A move is a four-phase handshake with the phase controller in the ``ref``
domain. The trainer raises ``usb_phase_request`` with the offset stable, waits
for the synchronized ``usb_phase_acknowledge``, takes the controller's offset,
trained flag and trained offset, drops the request and waits for the
acknowledge to fall. If the offset taken differs from the one requested, the
move is made again. This covers a move that was still running in the
controller when a reset of the usb domain cut the request, since the
controller's acknowledge does not say which request it answers. After a reset
the trainer leaves the handshake idle for 64 cycles before it makes its first
request.

Each offset takes the move (one fine step, about 0.7 us in the controller),
16 settling words and at least 65 words of the chain, so about 1.5 us with the
bridge streaming. Once words have started, a sweep in which no further word
arrives takes 21 time-outs of 41 us.

Triggers
~~~~~~~~

A sweep starts when the usb domain leaves reset (power-up, the end of a lost
state, a reset of the bus domain or of the usb domain alone) and at the rising
edge of the synchronized ``tx_lost``, after a transmit timeout. A timeout that
arrives during a sweep does not restart it.

In normal operation after a ``NO_WINDOW`` sweep the trainer also starts a new
sweep on its own, by the two events given in the interface chapter (section
Bridge training). ``wait_cycles`` counts the cycles without a word from the
end of the sweep and stops at 4,096 (``quiet``). ``late_word`` is a word other
than the sync word at ``quiet``, and ``late_chain`` the 64th word of a preamble
chain while ``pass_map`` is empty. ``sync_seen`` is set by the first sync word
and cleared at the end of every sweep, and while it is set neither event
counts. The word that starts the sweep is not written to the receive FIFO,
and ``word_seen`` stays set, so the first step times out if no further word
comes. The words of a chain before its 64th have already gone on to the
dispatcher, which drops them while it hunts for the sync word. A ``TRAINED``
card ignores a preamble.

The silence event covers every way in which a sweep can end without a window
while the built phase cannot read the bridge: a stray word after a transmit
timeout, a preamble that began after the sweep had timed out, and a lock loss
of PLL C late in a sweep. The host's repeat, 10 ms later, is then preceded by
enough silence. The chain event is kept for a built phase that reads, where a
preamble can follow the end of a sweep without a pause.

Status
~~~~~~

=====  ===============  =================================================
State  Name             Meaning
=====  ===============  =================================================
0      ``NOT_TRAINED``  the usb domain is in reset
1      ``TRAINING``     a sweep is running
2      ``TRAINED``      at the centre of the widest run, committed
3      ``NO_WINDOW``    no run of 3 offsets, at offset 0
=====  ===============  =================================================

``usb_train_status`` carries the controller's offset (bits 7..0), the state
(10..8), the width of the widest run (20..16), the trained flag (23) and the
trained offset (31..24), and ``usb_pass_map`` the pass map of the latest sweep.
Both reach ``USB_TRAIN`` and ``USB_PASS`` through a snapshot in ``reg_bus``, and
the offset and state leave in the third word of ``SESSION_ACK``. The pass map
and the widest run keep their values through a reset until the next sweep
starts. The controller's values are those taken at the last acknowledge.

Requests that meet
~~~~~~~~~~~~~~~~~~

=================================================  ================================================
Meeting                                            Outcome
=================================================  ================================================
Preamble that starts while a sweep runs            The offsets already visited have failed on the
                                                   time-out, or, if no word had arrived, the first
                                                   offset is still waiting. The later offsets see
                                                   the preamble. A window among them is kept.
                                                   Without one, the rest of the preamble starts a
                                                   new sweep if ``pass_map`` is empty and the
                                                   built phase reads it, and otherwise goes to the
                                                   dispatcher
``SESSION`` frame while a sweep runs               discarded as a training word, the repeat of
                                                   preamble and ``SESSION`` is answered
``SESSION`` frame while a session is open          answered at the present phase without a sweep,
                                                   with the training word of the latest sweep
Preamble while a session is open or ``TRAINED``    no sync word in it, so the dispatcher hunts
                                                   through it, no sweep
Transmit timeout during a sweep                    ignored, the sweep goes on
Reset of the usb domain during a sweep             the sweep stops. A move already asked for
                                                   completes in the controller and is checked
                                                   against the offset after 64 cycles. The next
                                                   link-up sweeps again from offset -7
PLL C loses lock during a sweep                    as for a reset, and the controller steps back
                                                   to the trained offset before the domain leaves
                                                   reset if one was set
=================================================  ================================================

Host procedure
~~~~~~~~~~~~~~

A host that has no ``SESSION_ACK`` for the link sends the preamble and then its
``SESSION`` frame, and sends both again after 10 ms without ``SESSION_ACK``. It
has no ``SESSION_ACK`` at start, after a lost link or a stopped bridge clock,
after a reset of the bridge (``usb_rst_n`` low), and after a transmit timeout. A
sweep reads about 21 x 150 words, well within one preamble. A host that sends
no preamble connects at the built phase with state ``NO_WINDOW`` once its
repeated ``SESSION`` frame arrives after the sweep, about 0.9 ms after the
link-up.

Bridge model
~~~~~~~~~~~~

The testbench's bridge model takes the board figures below as plusargs. The
PLL model applies ``usb_tree_ns`` to ``clk_usb``, and the bridge model presents
each word to the card as the card's input register would capture it. A word
launched at a bridge edge is corrupt (all bits inverted, X in the four-state
run) from ``tco_min + flight + 0.921 - 0.258`` to ``tco_max + flight + 0.970 +
0.317`` ns after that edge, and valid otherwise. The figures 0.921 and 0.970 ns
are the input buffer and 0.317 and 0.258 ns the IREG setup and hold from the
timing database. ``usb_rxf_n`` and ``usb_txe_n`` are seen at their old value
in that interval when they change. ``bridge_window_zero`` corrupts the data of
every word and leaves the flags valid. ``bridge_tco_ns`` is the instant at which
the model's own outputs change, and defaults to the middle of the range if
3.0 ns lies outside it.

==========================  ======================  ============  ======================================
Plusarg                     Default                 Range         Meaning
==========================  ======================  ============  ======================================
``usb_tree_ns``             1.25                    0.5 to 2.0    ``clk_usb`` tree insertion
``bridge_tco_min_ns``       2.5                     1.0 to 7.0    earliest bridge clock to output
``bridge_tco_max_ns``       4.5                     1.0 to 7.0    latest bridge clock to output
``bridge_flight_ns``        0.35                    0.2 to 0.5    trace flight each way
``bridge_window_zero``      off                                   every word corrupt
``host_preamble``           1                                     0 for a release 2.0 host
``session_retry_ns``        1,000,000                             repeat of preamble and ``SESSION``
``expect_bridge_state``     2, 3 without preamble                 bridge state in ``SESSION_ACK``
``expect_sdram_state``      2                                     SDRAM state in ``SESSION_ACK``
``usb_reset_phase_ns``      0                                     operation 9, after a ``clk_usb`` edge
==========================  ======================  ============  ======================================

The model sees the card's outputs 3.0 ns (the OREG clock to pad of the
budget) plus the flight after they change, so a card edge just ahead of the
bridge edge still lands a cycle later, as on the board. It reports any change
of ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` or the card-driven ``usb_data`` that
is not at a rising edge of the card's ``clk_usb`` as a protocol error.

The model of the card cannot know the board, so its ``SESSION_ACK`` records
carry the nominal training word (both states ``TRAINED``, offsets 0) and flag 4
in the record's flag word. The bridge model compares such a third word with
bits 23..16 and 7..0 masked, so the states and the zero bits must match and
the offsets are only printed. A record without the flag, as written by the
training cases from the board figures, is compared in full. The states are
also checked against ``expect_bridge_state`` and ``expect_sdram_state``.

The host of the model follows the procedure above with a 1 ms repeat. It
counts a stopped clock, a lost link, a low ``usb_rst_n``, every disturbance and
a transmit side full for longer than the ``TX_TIMEOUT`` it last wrote as the
end of the link. Operation 9 resets the usb domain alone, ``usb_reset_phase_ns``
after a rising edge of ``clk_usb`` and while the card reads a burst of 512
preamble words, and then runs the case again.

Frame dispatcher
----------------

``host_dispatch`` reads the receive FIFO one word per engine cycle and handles
one frame at a time. A frame is answered before the next one is parsed.

==================  =========================================================
State               Action
==================  =========================================================
``HUNT``            drop words until the sync word
``TYPE``            take the type word and apply the session and type filters
``SKIP``            drop the rest of a discarded frame by its length
``COLLECT``         take the first one to three payload words
``CHECK``           check the payload rules of the Interface manual
``REG``             route a register access
``SREG``            access ``desc_seq`` and take its data a cycle later
``BUS_START``       wait for ``bus_ack`` low, then raise ``bus_req``
``BUS_WAIT``        wait for ``bus_ack``, then drop ``bus_req``
``LOAD``            one aux ``WRITE`` entry per data word
``READ_CMD``        one aux ``READ_HOST`` entry for the whole count
``READ_DATA``       send ``READ_DATA`` with the returned words
``BATCH``           write column and scale words to the activation banks
``ANSWER``          send ``SESSION_ACK``, ``REG_DATA`` or ``BATCH_ACK``
``TRAIN_START``     wait for ``bus_ack`` low, then read ``USB_TRAIN`` or ``SDRAM_TRAIN``
``TRAIN_WAIT``      take the training word
``SESSION``         pulse ``session_abort``
``ABORT_RISE``      wait for ``abort`` high
``ABORT_FALL``      wait for ``abort`` and ``frames_owed`` low, then read ``SEQ_STATUS``
``STATUS``          open the session and answer ``SESSION_ACK``
==================  =========================================================

The filters in ``TYPE`` apply in this order:

1. A ``SESSION`` frame of length 0 is accepted in any state. One of any other
   length is discarded as ``BAD_FRAME``.
2. While no session is open, which includes every lost state, any other frame
   is discarded without an error.
3. A frame of another session number is discarded without an error.
4. A frame of an unknown type, or whose length is wrong for its type, is
   discarded as ``BAD_FRAME``. The lengths are 2 for ``REG_WRITE``, 1 for
   ``REG_READ``, at least 3 for ``LOAD``, 3 for ``READBACK`` and ``1 + 33K/32``
   for ``BATCH``.

The remaining payload rules are checked in ``CHECK`` before any entry is
issued or any activation word is written. A ``BATCH`` that passes them but
names a buffer that is not empty is discarded as ``BATCH_BUSY``. ``K/32`` is
the length less one divided by 33, formed as ``(length - 1) x 993 / 2^15`` and
then confirmed by multiplying back, so no divider is needed. A ``LOAD`` or
``READBACK`` whose last address passes ``0x1FFFFBF`` is a range fault
(``BAD_FRAME``), because the top 64 words of each channel hold the SDRAM
training pattern. One that passes every payload check before
the capture phase has been trained once since configuration (the phase
controller's ``trained`` flag, synchronized to ``clk_engine``) is discarded whole
as ``NOT_TRAINED`` (0x13), with the frame's channel in ``host_err_channel``. A
command taken while the power-up training still runs would otherwise be held in
the controller and, after a training that finds no window, run at the built
phase.

Errors go to ``desc_seq`` only while a session is open. ``host_err_valid``
rises in the cycle after the parser has decided on the error and is held, with
``host_err_code`` and ``host_err_channel``, until ``desc_seq`` raises
``host_err_ready``. ``desc_seq`` then writes the log record and queues the
``ERROR`` frame in the same cycle, both with that channel (7 for every code
other than ``NOT_TRAINED``). The parser reads no word of the receive FIFO from
that decision until the cycle after ``host_err_ready``, so at most one error is
ever outstanding. ``host_err_ready`` is low while the sequencer's frame queue
is full, so a host that does not read stops the parser. The transmit timeout
of the merge ends such a stall, as the Interface manual states in section
Receive rules.

A receive timeout runs while a frame is partly received, from the sync word
to the last payload word. If the receive FIFO stays empty for ``FRAME_TIMEOUT``
engine cycles, ``FRAME_CUT`` is reported and the parser returns to ``HUNT``.
The count is held at zero while an error waits for ``host_err_ready``, because
the parser and not the host is then the cause of the silence. Entries of a cut
``LOAD`` already issued stay issued, and a cut ``BATCH`` leaves its buffer
empty.

Register routing
~~~~~~~~~~~~~~~~

=========================  ===================  ================================================
Address                    Served by            Note
=========================  ===================  ================================================
0x0000, 0x0001             ``host_dispatch``    ``ID``, ``VERSION``
0x000A                     ``host_dispatch``    ``BUF_SEQ``, layout below
0x000B                     ``host_dispatch``    ``FRAME_TIMEOUT``, reset value 131,072
0x000C                     ``host_dispatch``    ``TX_TIMEOUT``, reset value 16,777,216
0x0004 to 0x0009           ``desc_seq``         ``sreg`` port
0x0010 to 0x0017           ``desc_seq``         ``sreg`` port
0x0020 to 0x0023           ``desc_seq``         ``sreg`` port
0x1000 to 0xFFFF           ``reg_bus``          bus request, answered before the next frame
any other                  ``host_dispatch``    reads ``0xDEADBEEF``, writes ignored
=========================  ===================  ================================================

``BUF_SEQ`` holds, for buffer 0, the sequence number in bits 7..0 and ``K/32``
modulo 256 in bits 15..8, and the same for buffer 1 in bits 23..16 and 31..24.
A value of 0 in a ``K/32`` field stands for 256.

``REG_DATA`` carries the address in bits 15..0 of its first word and the data in
its second.

Loads, read-back and batches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``LOAD`` issues one ``WRITE`` entry per data word, to consecutive addresses,
through a two-entry buffer that decouples ``aux_ready`` from the parser. The
frame is finished when its last entry has been handed to that buffer.

A ``READBACK`` issues one ``READ_HOST`` entry with the whole count and then sends
a ``READ_DATA`` frame of length ``count + 2``, which repeats the channel and
address words and carries the returned words in order. Returned words pass a
two-entry buffer. Every returned word of the count is taken, also when the
frame is dropped by a lost link, so no word is left in the return path.

A ``BATCH`` moves its buffer from empty to filling in ``CHECK``. Column word
``k`` is written with ``act_wr_scale`` 0 and ``act_wr_addr`` ``k``, then scale word
``b`` with ``act_wr_scale`` 1 and ``act_wr_addr`` ``b``. ``act_wr_en`` is high for
exactly the ``33K/32`` payload words. With the last word the buffer becomes full,
its sequence number and ``K/32`` are recorded and ``BATCH_ACK`` is sent. A
``BATCH`` waits in ``CHECK`` while ``abort`` is high.

``abort`` high empties both buffers and clears any ``BUFFER_FREE`` not yet sent.
A batch that is being received when ``abort`` rises is read to its end without
further writes and without ``BATCH_ACK``. ``buf_release`` for a full buffer empties
it and sends ``BUFFER_FREE`` with the buffer number and the sequence number.
``BUFFER_FREE`` frames go out between the parser's own answers, and
``free_waiting`` holds the sequencer's next ``NOTIFY`` until they have.

Sessions
~~~~~~~~

A ``SESSION`` frame first reads ``USB_TRAIN`` and ``SDRAM_TRAIN`` through the
register bus. The parser then pulses ``session_start``, which ends a transmit
timeout lost state, and ``session_abort``, and waits until ``abort`` has been seen
high and then low again with ``frames_owed`` low. Only then does it read
``SEQ_STATUS`` through the ``sreg`` port, open the session with the frame's number
and send ``SESSION_ACK``. ``frames_owed`` covers the ``ERROR`` frame of a halt
that the sequencer is still closing and every ``NOTIFY`` and ``ERROR`` frame in
its queue. The merge stamps a frame with the session number when it grants it,
so each of these frames leaves under the old number and before the
``SESSION_ACK``. Its third word holds
the bridge offset (bits 7..0) and state (10..8) from ``USB_TRAIN`` and the
capture offset (23..16) and SDRAM training state (26..24) from ``SDRAM_TRAIN``.
The reads come before the abort so that the session opens as soon after the
abort as it did with a two-word ``SESSION_ACK``. A link loss during the reads
lets them finish and starts no abort. The old session
stays open during the abort, so frames already under way leave whole and under
the old number. ``desc_seq`` must raise ``abort`` for at least one cycle after
every ``session_abort``, or the parser waits for ever.

Result merge
------------

``result_merge`` has seven sources: the four result streams, the ``desc_seq``
events, the dispatcher's answers (``SESSION_ACK``, ``REG_DATA``, ``READ_DATA``,
``BATCH_ACK`` and ``BUFFER_FREE``) and the head entry of the top-1 table. A grant
is given round robin among all seven, in that order, and covers one whole frame.
The merge writes the sync word, then the type, the open session number and the
length, then the payload. A result frame takes its length from ``res_len`` and
ends at ``res_last``. ``res_ready`` and ``ans_ready`` do not depend on the
matching valid, so they can be high while nothing is offered. An event frame takes
``evt_len`` words from ``evt_data0`` onwards and acknowledges them all with one
``evt_ready`` pulse.

The transmit FIFO write is registered, and the merge writes only while the FIFO
shows at least three free entries. A frame once started is sent whole unless the
merge starts dropping. It drops while no session is open, while ``link_lost`` is
high, while the synchronized ``rst_usb`` is high and in the transmit timeout lost state. Then
every transmit source is taken and its words are discarded, while handover words
still go to the top-1 table. A source whose frame was cut keeps its remaining
words, and these are taken and discarded before that source is granted again, so
they never reach the host as a frame of their own.

If the transmit FIFO stays full for ``TX_TIMEOUT`` engine cycles while a frame
waits, ``tx_lost`` rises. ``link_abort`` follows, the session closes, and
``drain_req`` asks the usb side to empty the transmit FIFO. The receive side goes
on, and every frame except ``SESSION`` is discarded. The next ``SESSION`` frame
clears ``tx_lost``. ``drain_req`` then falls once ``drain_ack`` has been seen, and
no frame is written until ``drain_ack`` has fallen too, so no word of a new frame
is drained.

Top-1 table
~~~~~~~~~~~

A top-1 job reaches the merge as one handover per channel of its mask, a
nine-word payload on the channel's result stream with ``res_top1`` high on
every word (Units and internal interfaces, section Top-1 fields). A stream
word with ``res_top1`` high is never offered to the transmitter. ``res_ready`` of a channel
follows the table side while its word has ``res_top1`` high and the transmitter
side otherwise.

The table has four entries. ``top1_alloc`` writes the mask and the result tag
of an entry, marks it allocated and clears its set of channels handed over.
Each entry holds, for every vector, the best value so far with its row index.

=====================  ===============================================================
Field per entry        Content
=====================  ===============================================================
allocated              set by ``top1_alloc``, cleared when the entry is freed
mask                   channels of the job
tag                    result tag, word 0 of the ``TOP1`` frame
handed                 channels whose handover has ended, one bit each
value, index           best pair of each vector, four of each
=====================  ===============================================================

Handovers are taken one at a time, the next channel chosen round robin, and a
handover is read at one word per cycle once it has begun. This side does not
depend on the transmitter and goes on while the output drops, so a reset of
the usb domain alone never keeps a handover out of the table. Each (index,
value) pair passes a three-stage pipeline: the word is registered, then the
value's order key is formed and the entry's pair for that vector is read, then
the two are compared and the better one is written. A pair of an entry with no
channel handed over yet is written without a compare. The channel is marked as
handed over with the last pair.

The order key gives a NaN (exponent all ones, mantissa not zero) the key
``0xFFFFFFFF``, maps -0 to the key of +0, inverts a negative value and sets
bit 31 of a positive one. A pair wins when the 48-bit word of its key and its
inverted index is greater than that of the stored pair, which gives the lower
row on equal keys. The stored value is the accumulator's word unchanged, so a
-0 stays -0.

While ``abort`` is high the table is cleared: every entry becomes free and the
head pointer returns to 0. A handover that is open when ``abort`` rises, or
begins while it is high, is read to its last word and dropped, whatever the
level of ``abort`` by then, because its last words can still be in the pipe
stages after the channel has shown ``abort_done``. Its pairs write nothing and
it marks no channel. Pairs already in the pipeline when ``abort`` is high are
dropped as well.

The head entry requests the transmitter once its handed set equals its mask.
The ``TOP1`` frame has type ``0x89`` and length 9, and its payload is the tag and
then index and value for vectors 0 to 3. The entry is copied into a frame
register when the grant is given, and the frame is sent from that copy, so a
frame that has started leaves whole even if an abort clears its entry. When the
last word has been written to the transmit FIFO, ``top1_free`` pulses, the
entry is freed and the head pointer advances. Frames therefore leave in
allocation order, which is job order.

While the output drops, a complete head entry is dropped whole, ``top1_free``
pulses and the head advances, at up to one entry per cycle. A ``TOP1`` frame
cut by the start of dropping counts as dropped. ``top1_free`` never pulses
while ``abort`` is high, nor for a frame that was being sent when ``abort``
rose, because ``desc_seq`` has already cleared that entry.

The head entry's request to the transmitter is registered, so the table
logic stays out of the round-robin path. ``result_merge`` alone, synthesized
with ``synth_ecp5 -nowidelut`` in a wrapper that registers every port and
placed and routed out of context at 120 MHz (nextpnr-ecp5 ``--placer static``,
wrapper kept outside the repository), reached 138.5, 132.4, 143.1 and
141.3 MHz on seeds 1 to 4. It uses 1,336 LUT4, 67 CCU2C, about 810
flip-flops and 60 distributed RAM blocks, which hold the best pairs and are
read by the compare and the frame copy. The first-release merge, synthesized
the same way, used 485 LUT4 and 37 CCU2C and reached 167.5 MHz on seed 1.

Register bus
------------

``reg_bus`` answers one request at a time with a four-phase handshake. The
dispatcher raises ``bus_req`` with address, data and direction stable. ``reg_bus``
synchronizes ``bus_req``, takes the stable fields, serves the access, and raises
``bus_ack`` with ``bus_rdata`` stable. The dispatcher synchronizes ``bus_ack``,
takes the data and drops ``bus_req``, and ``reg_bus`` then drops ``bus_ack``. A new
request waits until ``bus_ack`` is seen low.

=========  ==================  =========================================================
Address    Name                As built
=========  ==================  =========================================================
0x1000     ``BUS_ID``          ``0x42555331``
0x1001     ``SCRATCH``         32 bits, reset value 0
0x1002     ``LINK_STATUS``     bit 0 lost, bit 1 clock stopped, bit 2 PLL C unlocked,
                               bit 3 transmit timeout, bit 4 session open,
                               bits 31..16 lost count
0x1003     ``LINK_TIMEOUT``    reset value 1,000
0x1004     ``SDRAM_CTRL``      a write pulses ``sdram_reinit`` for every set bit 3..0,
                               reads as 0
0x1005     ``SDRAM_STATUS``    ``sdram_ready`` synchronized, bits 3..0, each cleared unless the
                               SDRAM training state is ``TRAINED``
0x1006     ``USB_TRAIN``       ``usb_train_status`` through its snapshot
0x1007     ``USB_PASS``        ``usb_pass_map`` through its snapshot, bits 20..0
0x1008     ``SDRAM_TRAIN``     capture offset 7..0, SDRAM state 10..8, widest run 20..16,
                               trained flag 23, trained offset 31..24
0x100C     ``SDRAM_PASS``      ``0x100C + c``, channel ``c``'s pass map, bits 19..0
0x1010     ``SNAP``            a write is answered after the snapshot has been copied,
                               reads as ``0xDEADBEEF``
0x1100     ``COUNTERS``        ``0x1100 + 16c + n`` for ``c`` 0 to 3 and ``n`` 0 to 8,
                               other addresses of the window read ``0xDEADBEEF``
0x1200     flash window        ``0x1200`` to ``0x12FF`` to the flash port group
0x1300     boot window         ``0x1300`` to ``0x13FF`` to the boot port group
=========  ==================  =========================================================

The training registers cross through snapshots. A snapshot's source side
holds a copy and toggles a flag when the status has changed and the bus side
has returned the flag of the copy before, and the bus side takes the copy
after it sees the synchronized flag change. Neither side has a reset, so a
reset of the usb, sdram or bus domain can neither tear a copy nor clear the
registers. The usb status comes from ``usb_train``, and the SDRAM state, widest
run and pass maps from the SDRAM trainer in the sdram domain. The capture
offset, trained flag and trained offset come from PLL A's controller in the
``ref`` domain and are taken only while the SDRAM state is ``TRAINED``,
``NO_WINDOW`` or ``FINAL_CHECK`` and both ``capture_request`` and
``capture_acknowledge`` read low, because the controller then moves only in a
relock, which holds the bus domain in reset. They read 0 until the first such
cycle.

The lost bit of ``LINK_STATUS`` is high during either lost state. Bits 3..1 hold
the causes of the most recent lost state and stay until the next one begins.
The lost count increments once for every lost state of any cause.

The flash and boot windows each have a port group for the controllers that
connect there. ``reg_bus`` holds ``flash_req`` (or ``boot_req``) high with the
direction, the low eight address bits and the write data stable, and the
controller answers with a one-cycle ``flash_ack`` (``boot_ack``) while the request
is high, with the read data valid in that cycle. If no acknowledge comes within
1,024 bus cycles, the request is withdrawn, a read returns ``0xDEADBEEF`` and a
write is lost. The same bound applies to the snapshot acknowledge.

===================================  =====  ======  ====================================
Port                                 Dir    Width   Function
===================================  =====  ======  ====================================
``clk``, ``rst``                     in     1       bus clock and its reset
``bus_req``, ``bus_we``              in     1       from ``host_if``
``bus_addr``                         in     16
``bus_wdata``                        in     32
``bus_ack``                          out    1
``bus_rdata``                        out    32
``link_lost``                        in     1       ``lost`` of ``link_monitor``
``link_cause``                       in     3       ``cause`` of ``link_monitor``
``link_lost_count``                  in     16      ``lost_count`` of ``link_monitor``
``session_open``                     in     1       engine level, synchronized inside
``link_timeout``                     out    32      to ``link_monitor``
``clk_sdram``, ``rst_sdram``         in     1
``sdram_reinit``                     out    4       ``clk_sdram`` pulses
``sdram_ready``                      in     4       sdram levels, synchronized inside
``clk_usb``                          in     1       source clock of the usb snapshot
``usb_train_status``                 in     32      usb domain
``usb_pass_map``                     in     21      usb domain
``sdram_train_state``                in     3       sdram domain
``sdram_train_run``                  in     5       sdram domain
``sdram_pass_map0..3``               in     20      sdram domain
``capture_request``,                 in     1       handshake of PLL A's controller,
``capture_acknowledge``                             synchronized inside
``capture_offset``                   in     8       ``ref`` domain
``capture_trained``                  in     1       ``ref`` domain
``capture_trained_offset``           in     8       ``ref`` domain
``snap_req``                         out    1       bus pulse to ``perf_counters``
``snap_done``                        in     1       bus pulse from ``perf_counters``
``counter_channel``                  out    2
``counter_category``                 out    4
``counter_data``                     in     32
``flash_req``, ``flash_we``          out    1
``flash_addr``                       out    8
``flash_wdata``                      out    32
``flash_ack``                        in     1
``flash_rdata``                      in     32
``boot_req``, ``boot_we``            out    1
``boot_addr``                        out    8
``boot_wdata``                       out    32
``boot_ack``                         in     1
``boot_rdata``                       in     32
===================================  =====  ======  ====================================

Link monitor and the lost link
------------------------------

A three-bit divider on ``clk_usb`` has no reset and starts at zero from
configuration, so it keeps running while the usb domain is held in reset. Its
top bit changes every four bridge cycles and is synchronized into the bus
domain. The bridge clock is declared stopped after ``LINK_TIMEOUT`` bus cycles
without a change (1,000 cycles, 20 us, by default). A clean toggle is a change
seen within 16 bus cycles of the previous one while PLL C is locked, and a run
of 1,024 clean toggles (about 82 us) brings the link up.

The monitor starts down, with ``usb_hold`` high and ``link_lost`` low, so nothing
is aborted at power-up. After the first run of clean toggles the link is up.
From then on a stopped clock or a PLL C unlock enters the lost state.

==================  ==========================================  ================================
Cause               Effect                                      End
==================  ==========================================  ================================
Clock stopped       ``usb_hold`` and ``link_lost`` high. The    1,024 clean toggles with PLL C
                    usb domain is held in reset and             locked
                    both FIFOs drop their words. The
                    dispatcher ends the frame in progress,
                    the merge drops, the session closes and
                    ``desc_seq`` aborts.
PLL C unlocked      as for a stopped clock                      as for a stopped clock
Transmit timeout    ``tx_lost`` and ``link_abort`` high. The    the next ``SESSION`` frame
                    transmit FIFO is drained, the receive
                    side runs, the session closes and
                    ``desc_seq`` aborts.
``SESSION`` frame   ``session_abort``, see Sessions             ``SESSION_ACK`` after the abort
Receive timeout     ``FRAME_CUT``, back to ``HUNT``             immediately
==================  ==========================================  ================================

After a stopped clock or an unlock the session stays closed, so the host has
to send a ``SESSION`` frame before anything else is accepted. A reset of the
usb domain on its own (``rst_usb`` high without ``link_lost``) ends the frame in
progress in both directions in the same way but leaves the session open. The
bridge is trained again after every one of them, so the host sends the
preamble before its next ``SESSION`` frame. When the link is
lost in a frame, the dispatcher stops reading at once. States that hold a
handshake finish it first (a bus access, an aux entry), and a read-back still
takes all its returned words. ``link_abort`` is the engine-domain OR of the
synchronized ``link_lost`` and ``tx_lost``.

========================  =====  ======  ==========================================
Port of ``link_monitor``  Dir    Width   Function
========================  =====  ======  ==========================================
``clk``, ``rst``          in     1       bus clock and its power-up reset
``clk_usb``               in     1       bridge clock, for the divider only
``pllc_lock``             in     1       asynchronous, synchronized inside
``tx_lost``               in     1       engine level, synchronized inside
``link_timeout``          in     32      from ``reg_bus``
``usb_hold``              out    1       to ``clk_rst``: hold the usb domain in reset
``link_lost``             out    1       clock stopped or unlocked, to ``host_if``
``lost``                  out    1       either lost state, for ``LINK_STATUS`` and ``led[5]``
``cause``                 out    3       bit 0 stopped, bit 1 unlocked, bit 2 timeout
``lost_count``            out    16
``usb_rst_n``             out    1       bridge reset pin
========================  =====  ======  ==========================================

Counter snapshot
----------------

``perf_counters`` registers ``cycle_cat`` and ``counting`` of each channel and
counts on ``clk_sdram``. Counter ``n`` of channel ``c`` counts the cycles with
category ``n`` while ``counting`` is high, and ``CYCLES`` counts every such
cycle. A category code above 7 is counted as ``NO_WORK``, so categories 0 to 7
always sum to ``CYCLES``. A ``sdram_reinit`` pulse clears the nine counters of its
channel.

A write to ``SNAP`` sends a pulse through a toggle synchronizer to ``clk_sdram``.
There all 36 counters are copied into shadow registers in one cycle, and a
second toggle synchronizer returns ``snap_done``. ``reg_bus`` answers the write
only then, so a read that follows it in frame order sees the new copy. The bus
reads the shadow directly. It changes only in the cycle of a snapshot, so the
path from the shadow to the bus register is bounded by the routed delay alone
and not by a synchronizer.

==============================  =====  ======  ==========================================
Port of ``perf_counters``       Dir    Width   Function
==============================  =====  ======  ==========================================
``clk_sdram``, ``rst_sdram``    in     1
``cycle_cat``                   in     16      four bits per channel
``counting``                    in     4       ``sdram_ready`` per channel
``reinit``                      in     4       ``clk_sdram`` pulses from ``reg_bus``
``clk_bus``, ``rst_bus``        in     1
``snap_req``                    in     1       bus pulse
``snap_done``                   out    1       bus pulse
``read_channel``                in     2
``read_category``               in     4       0 to 8
``read_data``                   out    32      shadow value, 0 above category 8
==============================  =====  ======  ==========================================

Status LEDs and error log
-------------------------

``status_leds`` synchronizes its inputs to ``clk_bus`` and drives ``led[7:0]`` as
the Interface manual lists them, high for lit. ``led[1]`` is the AND of the four
``sdram_ready`` levels and ``led[5]`` is ``lost`` of ``link_monitor``. The heartbeat
toggles every 16,666,667 bus cycles (1.5 Hz). ``golden`` is a static input.

``uart_log`` prints one line on ``uart_tx`` for every record of the error log,
that is each time ``ERR_COUNT`` is incremented. Every halt is printed,
``LINK_LOST``, ``SESSION_ABORT`` and ``HOST_ABORT`` included, and so is every
host event, whether or not an ``ERROR`` frame is sent for it and whether or
not the host reads that frame. An abort that finds no list running writes no
record and prints nothing. Lines leave in the order of the records.

``desc_seq`` raises ``log_valid`` for one engine cycle after it has written
the record registers, and ``log_code``, ``log_addr``, ``log_channel`` and
``log_tile`` then hold the record. ``uart_log`` writes it into a queue of 16
records in distributed RAM. The head of the queue is copied into a register
that is handed to the bus domain with a four-phase handshake, and the bus
side holds the line being sent, so 18 records can wait in all. A record that
finds the queue full is dropped and counted, and the count (saturating at
255) is carried by the next record that enters the queue.

The transmitter runs at 115,200 baud, 8N1, least significant bit first, with
a divisor of 434 from the 50 MHz bus clock (115,207 baud). ``uart_tx`` idles
high. A line takes 240 bit times (2.08 ms), and while the log is idle the
start bit of a line begins within 10 us of ``log_valid``.

Each line has 24 characters, with the fields in upper-case hexadecimal and
one space between them:

``E cc aaaaaaa h tttt dd`` followed by CR and LF

==========  ===========  =================================================
Characters  Field        Content
==========  ===========  =================================================
0           ``E``        start of a record
2 to 3      ``cc``       status code, as ``ERR_CODE``
5 to 11     ``aaaaaaa``  descriptor address, bits 24..0 of ``ERR_ADDR``,
                         ``1FFFFFF`` when none
13          ``h``        channel 0 to 3, ``7`` when none
15 to 18    ``tttt``     tile index, ``FFFF`` when none
20 to 21    ``dd``       records dropped just before this one, ``00``
                         when none
22 to 23                 CR, LF
==========  ===========  =================================================

The fields of a line equal ``ERR_CODE``, ``ERR_ADDR`` and ``ERR_WHERE`` as
they read right after its record is written. The status codes are those of
the interface manual (section "Status codes").

==========  ==================  =====  ==================================  =========  ======
Code        Name                Kind   Address                             Channel    Tile
==========  ==================  =====  ==================================  =========  ======
01 to 03    ``BAD_OPCODE``,     halt   the descriptor                      7          FFFF
            ``RESERVED_SET``,
            ``BAD_RANGE``
04          ``PACK_HEADER``     halt   the job's descriptor                channel    FFFF
05, 06      ``CRC_MISMATCH``,   halt   the job's descriptor                channel    tile
            ``TILE_INDEX``
07, 08      ``BAD_ACT_REF``,    halt   the descriptor                      7          FFFF
            ``FETCH_OVERRUN``
09 to 0B    ``LINK_LOST``,      halt   the descriptor being run            7          FFFF
            ``SESSION_ABORT``,
            ``HOST_ABORT``
0C          ``CHANNEL_RESET``   halt   the oldest queued job's descriptor  channel    FFFF
10 to 12    ``BAD_FRAME``,      event  ``1FFFFFF``                         7          FFFF
            ``FRAME_CUT``,
            ``BATCH_BUSY``
13          ``NOT_TRAINED``     event  ``1FFFFFF``                         the        FFFF
                                                                           frame's
                                                                           channel
==========  ==================  =====  ==================================  =========  ======

An engine reset alone empties the queue and clears the drop count. A record
that is being handed to the bus domain at that moment is either printed whole
or lost. A bus reset alone drives ``uart_tx`` high at once and cuts the line
in progress, whose record is lost. The record being handed over is printed or
lost, and every later record is printed whole.

======================  =====  ======  ==========================================
Port                    Dir    Width   Function
======================  =====  ======  ==========================================
``plls_locked``         in     1       ``status_leds``, any domain
``sdram_ready``         in     4       ``status_leds``, sdram domain
``session_open``        in     1       ``status_leds``, engine domain
``seq_running``         in     1       ``status_leds``, engine domain
``seq_halted``          in     1       ``status_leds``, engine domain
``link_lost``           in     1       ``status_leds``, ``lost`` of ``link_monitor``
``golden``              in     1       ``status_leds``, constant
``led``                 out    8       ``status_leds``
``clk_engine``          in     1       ``uart_log``
``rst_engine``          in     1       ``uart_log``
``log_valid``           in     1       ``uart_log``, one-cycle pulse per record
``log_code``            in     8       ``uart_log``
``log_desc_addr``       in     25      ``uart_log``
``log_channel``         in     3       ``uart_log``
``log_tile``            in     16      ``uart_log``
``uart_tx``             out    1       ``uart_log``, bus domain
======================  =====  ======  ==========================================

Clock crossings
---------------

==============================  ====================  ===========================================
Signal                          From, to              Method
==============================  ====================  ===========================================
receive words                   usb, engine           ``async_fifo_bram``, Gray pointers
transmit words                  engine, usb           ``async_fifo_bram``, Gray pointers
``drain_req``                   engine, usb           two-flop synchronizer, level
``drain_ack``                   usb, engine           two-flop synchronizer, level
``link_lost``                   bus, engine           two-flop synchronizer, level
``tx_lost``                     engine, bus           two-flop synchronizer, level
``bus_req``, ``bus_ack``        engine, bus           two-flop synchronizers, four-phase
request fields                  engine, bus           held stable from request to acknowledge
``bus_rdata``                   bus, engine           held stable while ``bus_ack`` is high
``session_open``                engine, bus           two-flop synchronizer
``sdram_ready``                 sdram, bus            two-flop synchronizer
``sdram_reinit``                bus, sdram            toggle synchronizer per channel
``snap_req``, ``snap_done``     bus, sdram, bus       toggle synchronizers
counter shadow                  sdram, bus            stable between snapshots
bridge clock activity           usb, bus              divider bit, two-flop synchronizer
``pllc_lock``                   asynchronous, bus     two-flop synchronizer
error record                    engine, bus           four-phase, record held stable
LED inputs                      any, bus              two-flop synchronizers
==============================  ====================  ===========================================

The fields held stable are sampled at least two destination cycles after they
settle, so their routed delay must stay below one period of the destination
clock. The crossing report checks this bound.

Limitations
-----------

A ``LOAD`` counts as done when its last entry has been accepted by the aux
command path, not when the word is in SDRAM. A register read after a ``LOAD``
is therefore ordered after the entries, not after the writes.

A ``READBACK`` waits for every word of its count. A controller returns
every word of an accepted ``READ_HOST``, also across a reinitialisation, and
only a reset of the engine domain, which resets the dispatcher too, drops
one.

The replay buffer depends on the assumed minimum ``usb_txe_n`` high time of two
cycles.
