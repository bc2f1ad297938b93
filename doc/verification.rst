Verification
============

The design is verified by one top-level testbench, which runs the real
``mxv_top`` against behavioural models of the board, and by unit testbenches
for the blocks whose behaviour is easiest to reach from their own ports. All
testbenches are written from the interface, units, numerics and test case
chapters and never look inside the RTL, except for the reset checks of the
top level. Each prints one line
``N passed, N failed`` and ends with ``$fatal`` when a check failed, so the
simulator exits non-zero. The same sources run in Icarus
(``iverilog -g2012``) and in Verilator (``--binary --timing``).

Top-level testbench
-------------------

``tb/tb_top.v`` instantiates ``mxv_top`` with four SDRAM models, the bridge
model and a 25 MHz oscillator. The PLLs inside the design are replaced by the
behavioural ``EHXPLLL`` in ``tb/models``. A case folder is named with
``+case=``. The bridge model plays its ``host.mem``, the SDRAM models load
their ``sdramC.mem`` if present, and received frames are matched against
``expect.mem`` by the rules of the test case chapter.

============================  ===============================================================
Check                         Rule
============================  ===============================================================
card frames                   every mandatory record of ``expect.mem`` matched in its order,
                              no unexpected frame, nothing left over 2 us after completion
SDRAM                         each channel initialised, no command timing violation
control outputs               no X or Z on the SDRAM command pins and clocks, ``cke``,
                              ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_rst_n``,
                              ``flash_cs_n`` or ``prog_n`` once ``rst_n`` is high, every PLL
                              has locked and 2 us have passed (Icarus only)
counter snapshots             a case that reads all nine counters of a channel must see
                              categories 0 to 7 sum to ``CYCLES``
bridge protocol               no read strobe without ``usb_oe_n``, no write with ``usb_oe_n``
                              low, no X in written data, ``usb_be`` all ones
PLL models                    PFD and VCO inside the ECP5 range, dynamic phase steps within
                              the usage guide's pulse rules
training word                 the bridge and capture states in the third word of every
                              ``SESSION_ACK``, ``+expect_bridge_state`` (2, or 3 without the
                              preamble) and ``+expect_sdram_state`` (2)
stream rate                   with ``+rate_min=P``, each channel carries read data in at
                              least P% of the cycles from its first to its last read word
watchdog                      the run ends within ``+watchdog_ns`` (10 ms by default)
============================  ===============================================================

Each matched record, each clean SDRAM channel, the four-state check and each
counter snapshot counts as one pass. A wait of operation 2 or 15 that is not
met within 2 ms of simulated time (``+wait_limit_ns``) fails the case.

A reset in mid-traffic reuses a committed case. After ``+disturb_at_frames``
frames the bridge model stops the script and runs the disturbance: a board
reset, the lock drop of one PLL or a stopped bridge clock. It then stays silent
for 2 ms so that the card's receive timeout has passed, discards every word
received meanwhile and plays the whole script again against all records. The
second pass must match the case as if nothing had happened. A reset of the
SDRAM domain (reset pin or PLL A lock) lets the SDRAM models take CKE low as
power-down, with open rows and contents kept, and the refresh gap counts again
from the edge that exits it. The runner
names these variants, and ``top all`` runs them after the committed cases.
With ``+first_access=1`` the host does not wait the 2 ms. It queues the
first frame of the second pass while the card's receive side is still in
reset, so that frame waits in the bridge in the first cycle after the reset
ends. Operation 8 forces the resets that have no board source, as described
in the test case chapter.

=========================  =============  ===============================================
Variant                    Case           Disturbance
=========================  =============  ===============================================
smoke_board_reset          smoke          ``rst_n`` low for 1 us after 2 frames, mid-load
smoke_sdram_reset          smoke          PLL A lock dropped after 2 frames
smoke_engine_reset         smoke          PLL B lock dropped after 2 frames
smoke_link_reset           smoke          PLL C lock dropped after 2 frames
smoke_clock_stop           smoke          bridge clock stopped for 100 us after 4 frames,
                                          mid-matrix
several_tiles_board_reset  several_tiles  ``rst_n`` low for 1 us after 3 frames
reset_traffic_bus          reset_traffic  bus domain forced into reset for 2 us under a
                                          held read of ``BUS_ID``, after 3 frames
reset_traffic_sdram        reset_traffic  sdram domain forced into reset for 2 us after
                                          35 frames, mid-stream, first-cycle ``WRITE``
reset_traffic_engine       reset_traffic  PLL B lock dropped after 35 frames, mid-stream,
                                          first-cycle ``WRITE``
reset_traffic_link         reset_traffic  PLL C lock dropped after 33 frames, mid-load,
                                          ``SESSION`` waiting in the bridge
reset_traffic_clock_stop   reset_traffic  bridge clock stopped for 100 us after 35 frames,
                                          ``SESSION`` waiting in the bridge
reset_traffic_oscillator   reset_traffic  oscillator stopped for 20 us after 35 frames,
                                          first-cycle ``WRITE``
top1_traffic_board_reset   top1_traffic   ``rst_n`` low for 1 us after 20 frames, in the
                                          first top-1 job
top1_traffic_bus           top1_traffic   bus domain forced into reset under a held read
                                          of ``BUS_ID``, after 3 frames
top1_traffic_sdram         top1_traffic   sdram domain forced into reset after 20 frames,
                                          first-cycle ``WRITE``
top1_traffic_engine        top1_traffic   PLL B lock dropped after 20 frames, first-cycle
                                          ``WRITE``
top1_traffic_link          top1_traffic   PLL C lock dropped after 20 frames, ``SESSION``
                                          waiting in the bridge
smoke_sdram_extra          smoke          none, on a board whose DQ round trip is 1.0 ns
                                          longer than assumed (``+sdram_extra_ns=1.0``)
=========================  =============  ===============================================

Four variants release one channel's engine reset a cycle after the top
level's synchronizers (``+engine_reset_skew``), which the channel chapter
argues the channel tolerates. The smoke variants skew only the power-up
release, and the ``reset_traffic`` variants also the release after the PLL B
lock drop of ``reset_traffic_engine``.

===========================  =============  =============================================
Variant                      Case           Skew
===========================  =============  =============================================
smoke_engine_skew_0          smoke          channel 0 at power-up
smoke_engine_skew_3          smoke          channel 3 at power-up
reset_traffic_engine_skew_0  reset_traffic  channel 0 at power-up and after PLL B lock
                                            dropped after 35 frames, first-cycle ``WRITE``
reset_traffic_engine_skew_3  reset_traffic  the same on channel 3
===========================  =============  =============================================

The sweep variants disturb the capture sweep of ``train_sdram_outside``
once, on its own board (``+sdram_extra_ns=1``), and then run the case
unchanged, because the script starts only after the sweep has ended. Step
``k`` of the sweep is offset ``k - 6``.

============================  ==========================================================
Variant                       Disturbance in the capture sweep
============================  ==========================================================
train_sdram_outside_board_03  ``rst_n`` low for 1 us while the channels read at step 3
train_sdram_outside_board_15  ``rst_n`` low for 1 us at step 15
train_sdram_outside_sdram_09  SDRAM domain forced into reset for 2 us at step 9
train_sdram_outside_sdram_19  SDRAM domain forced into reset for 2 us at step 19, the last
train_sdram_outside_bus_06    bus domain forced into reset for 2 us at step 6
train_sdram_outside_lock_00   PLL A lock dropped for 2 us during the first ``PHASESTEP``
                              pulse of the move to step 0
train_sdram_outside_lock_12   PLL A lock dropped for 2 us at step 12
============================  ==========================================================

Two variants of ``train_usb_outside`` cut its first bridge sweep that reads
preamble words, at step ``k`` (offset ``k - 7``), on the case's own board.
The card must sweep again at the next link-up and open the session of the
host's repeated preamble.

============================  ==========================================================
Variant                       Disturbance in the bridge sweep
============================  ==========================================================
train_usb_outside_bus_05      bus domain forced into reset for 2 us at step 5, which
                              pulses ``usb_rst_n``
train_usb_outside_lock_03     PLL C lock dropped for 2 us at step 3
============================  ==========================================================

Placed at step 14, the PLL C lock drop left the next sweep too short a rest
of the preamble (see Open findings). The card chose offset -4, inside the
predicted window, but ``USB_PASS`` differed from the case's prediction, so
the drop is placed at step 3.

The reset checks run in every top-level case on the RTL and count as one
pass. A port is in reset at a rising edge of its clock when its reset was
high at the falling edge before the previous rising edge, because the
synchronous resets act one edge after the asynchronous assertion. X or Z
counts as asserted for a reset and as active for a strobe.

=========================  ====================================================================
Check                      Rule
=========================  ====================================================================
bridge receive             no edge with ``usb_rd_n``, ``usb_oe_n`` and ``usb_rxf_n`` low while
                           ``rst_usb`` or the usb reset request of the host FIFOs is high
bridge transmit            no edge with ``usb_wr_n`` and ``usb_txe_n`` low while ``rst_usb``
                           is in reset
register bus               ``bus_ack`` low while ``rst_bus`` is in reset
aux command                no entry taken by a channel's command FIFO while its controller
                           reset or ``fifo_arst`` (the sdram reset request of its FIFOs) is
                           high, from the second falling engine edge after it rose
first bridge word          with ``+first_access``, ``usb_rxf_n`` low at the first bridge edge
                           after ``rst_usb`` falls following the disturbance
first register access      after a forced bus reset, ``bus_req`` high at the first bus edge
                           out of reset and the next ``bus_ack`` carrying ``0x42555331``
first aux command          with ``+first_command``, every forced ``WRITE`` taken within 400 us
                           and found in the SDRAM model at the end, at least two taken
``usb_rst_n``              after an oscillator stop, low 1 us after PLL A loses lock, still
                           low when the oscillator restarts, and high between 999 us and
                           1,001 us after ``rst_bus`` falls
phase controllers          at the end of the run, and 1 us after a sweep event ends, each
                           controller idle with its PLL locked within 1 ms, and its offset
                           equal to the PLL model's ``phase_steps`` with ``phase_known`` set
sweep event                with ``+sweep_reset``, the event point reached before the end
engine reset skew          with ``+engine_reset_skew``, at least one falling edge of
                           ``clk_engine`` with the channel's ``rst_engine`` high and the
                           sequencer's ``rst_engine_seq`` low
training read cut          with ``+session_read_cut``, a register bus answer in the training
                           read of a ``SESSION`` frame that finds a link cut pending
=========================  ====================================================================

========================  ================================================================
Plusarg                   Effect
========================  ================================================================
``+case=DIR/``            case folder, with the trailing slash
``+osc_ppm=F``            oscillator offset in ppm
``+watchdog_ns=F``        run limit
``+wait_limit_ns=F``      limit of each wait of operations 2 and 15
``+rate_min=P``           stream rate bar in percent
``+corrupt_expect=N``     flips bit 0 of word ``N`` of ``expect.mem`` (negative test)
``+disturb_op=N``         operation 3, 4, 7 or 8 run once in the first pass, see above
``+disturb_arg=N``        its argument, ns for operations 3 and 7, the PLL for operation 4,
                          the kind of forced reset for operation 8
``+force_ns=F``           length of a forced reset or oscillator stop, 2 us by default
``+force_phase_ns=F``     places a forced sdram reset F ns after a rising edge of
                          ``clk_sdram``
``+flash_bus_reset=1``    forces a bus domain reset 5 ns into the first high phase of the
                          flash clock
``+first_access=N``       1 queues the second pass during the reset, 2 queues it 100 cycles
                          late (negative test)
``+first_command=1``      forces a ``WRITE`` into channel 1 after each reset of its controller
                          or FIFOs
``+negative_reset=N``     plants a fault for a reset check (negative tests)
``+session_read_cut=N``   drops the lock of PLL C for 2 us when the dispatcher waits for
                          the register bus in the training read of the Nth ``SESSION``
                          frame, and fails the run unless a bus answer found the cut
                          pending
``+engine_reset_skew=C``  holds ``rst_engine`` of channel ``C`` (0 to 3) high one
                          ``clk_engine`` cycle longer at every release, from the last
                          cycle in which its synchronizer holds it; any other value fails
                          the run
``+disturb_at_frames=N``  frames received before the disturbance
``+disturb_quiet_ns=F``   silence after the disturbance, 2 ms by default
``+pll_lock_ns=F``        PLL lock time, 2 us by default
``+sdram_...``            SDRAM model figures, see below
``+bridge_tco_ns=F``      bridge output delay
``+bridge_tx_release=N``  words that must leave a full transmit buffer before
                          ``usb_txe_n`` falls again
``+bridge_trace``         prints every word that crosses the bridge pins
``+usb_period_ps=N``      bridge clock period at the start
``+strobe_stop_ns=F``     length of the clock stops of operations 9 and 10, 100 us
``+strobe_queued=N``      preamble words waiting in the bridge when the clock returns
                          after such a stop, 64
``+strobe_reach=1``       fails the run unless each direction stopped by operation 9 or
                          10 moved a word by a stale strobe after the clock returned
``+free_reach=1``         fails the run unless a buffer release reached the dispatcher
                          while its answer flag (``main_answer``) was set
``+reorder_free``         swaps the first ``BUFFER_FREE`` record with the ``NOTIFY``
                          record after it (negative test)
========================  ================================================================

The training plusargs of the testbench are these. The board figures are
in the table under Board figures.

=============================  ===========================================================
Plusarg                        Effect
=============================  ===========================================================
``+sdram_train_bypass=1``      holds the capture trainer in its idle step from
                               configuration with the channels released, so
                               ``clk_capture`` stays at offset 0 and ``SDRAM_TRAIN`` reads
                               ``NOT_TRAINED``
``+bridge_train_bypass=1``     holds the bridge trainer in normal operation, so every word
                               goes to the receive FIFO at offset 0 of ``clk_usb``
``+sweep_reset=N``             disturbs the first capture sweep once: 1 ``rst_n`` low for
                               1 us, 2 SDRAM domain forced into reset for ``+force_ns``,
                               3 bus domain forced into reset for ``+force_ns``, 4 PLL A
                               lock dropped for 2 us, 5 PLL C lock dropped for 2 us
``+sweep_offset=K``            sweep step of the event (offset ``K - 6``), reached while
                               the channels read the pattern there
``+sweep_in_move=1``           places the event in the first ``PHASESTEP`` pulse of the
                               move to step ``K`` instead
``+sweep_bridge=1``            places the event in the first bridge sweep that reads
                               preamble words at step ``K`` (offset ``K - 7``)
``+host_preamble=0``           a host without the preamble
``+session_retry_ns=F``        wait before the host repeats preamble and ``SESSION``, 1 ms
``+expect_bridge_state=N``     bridge state expected in the training word
``+expect_sdram_state=N``      capture state expected in the training word
=============================  ===========================================================

``+negative_reset=10`` clears the swept phase controller's offset at the
sweep event while its PLL keeps its phase, as a logic reset of the controller would,
and the phase controller check must report it.

Models
------

SDRAM
~~~~~

``tb/models/sdram_model.v`` is one channel, the two x16 parts seen as one
32-bit part with 4 banks, 8,192 rows and 1,024 columns. A word address maps to
the part exactly as in the interface chapter (column 9..0, bank 11..10, row
24..12). With ``MEM_BITS`` of 25 the model holds all 2^25 words directly, which
Verilator uses. Icarus is built with ``MEM_BITS`` of 18, a hashed store of up
to 229,376 distinct words per channel, and a case that writes more fails with
a model error instead of aliasing.

The model samples commands at the rising edge of its own ``sdC_clk`` with CS#
low. It drives read data ``CL`` edges after READ in the mode register's burst
order, applies DQM with a latency of two edges on reads and zero on writes,
and stores one word per WRITE. Read data reaches the card's capture register
as the board figures below give it, and a word captured outside its valid
window is the inverted word in both simulators, so it fails the data compare.

Every violation is reported with ``$error`` and counted by class.

======================  =====================================================================
Class                   Violation
======================  =====================================================================
tRCD                    READ or WRITE sooner than tRCD after ACTIVE of its bank
tRP                     ACTIVE, AUTO REFRESH or LOAD MODE REGISTER sooner than tRP after
                        PRECHARGE of the bank
tRAS                    PRECHARGE sooner than tRAS after ACTIVE, or a row open past
                        tRAS maximum
tRC                     ACTIVE sooner than tRC after ACTIVE of the same bank
tRRD                    ACTIVE sooner than tRRD after ACTIVE of any bank
tRFC                    any command sooner than tRFC after AUTO REFRESH
tWR                     PRECHARGE sooner than tWR after WRITE
tMRD                    any command sooner than 2 clocks after LOAD MODE REGISTER
refresh                 a gap between AUTO REFRESH commands above the maximum (reported
                        when it passes, not at the next refresh), or one of the 8,192 rows
                        not refreshed within 64 ms
initialisation          a command before 100 us of stable clock with CKE high, a first
                        command other than PRECHARGE ALL, ACTIVE, READ or WRITE before two
                        AUTO REFRESH commands and the mode register
bank state              ACTIVE to an open bank, READ or WRITE to a closed bank, AUTO
                        REFRESH or LOAD MODE REGISTER with a bank open
mode register           other than sequential BL8, CL3 and single-location writes, or
                        reserved bits set
unknown                 X or Z on CKE, RAS#, CAS#, WE#, on the address with a command,
                        on DQM, or in an unmasked byte of write data
setup and hold          a command, address or DQM change inside tIS before or tIH after
                        the clock edge
contention              WRITE while the part drives read data, or the controller driving
                        DQ against it (Icarus)
CKE                     CKE low after initialisation other than in a reset of the SDRAM
                        domain, since power-down is not used
clock                   clock period below tCK minimum
======================  =====================================================================

A READ ends the burst in flight ``CL`` edges later, a WRITE at once, and a
PRECHARGE or BURST TERMINATE cuts the data of its bank after ``CL - 1`` edges.
The model counts commands, words read and written, masked bytes and cut
bursts, and prints them at the end of a run.

The timing figures below are the model's defaults. They are the assumed
figures of a 512-Mbit x16 SDR part of the 133 MHz class at CL3, and the
SDRAM chapter's own figures take precedence where they differ. Each can be
changed by plusarg (``+sdram_trcd_ns``, ``+sdram_trp_ns``, ``+sdram_tras_ns``,
``+sdram_trc_ns``, ``+sdram_trrd_ns``, ``+sdram_trfc_ns``, ``+sdram_twr_ns``,
``+sdram_tac_ns``, ``+sdram_toh_ns``, ``+sdram_tis_ns``, ``+sdram_tih_ns``,
``+sdram_tinit_ns``, ``+sdram_ref_gap_ns``, ``+sdram_board_ns``).
``+sdram_trcd_extra=N`` adds N clock periods to tRCD, and ``+sdram_trace``
prints every WRITE with its data.

=========  ===========  ====================================================
Figure     Default      Note
=========  ===========  ====================================================
tCK min    7.5 ns
tRCD       20 ns
tRP        20 ns
tRAS       44 ns        maximum 120 us
tRC        66 ns
tRRD       15 ns
tRFC       66 ns
tWR        15 ns
tMRD       2 clocks
tAC        5.4 ns       CL3, data valid after the clock edge
tOH        2.7 ns       CL3, data held after the next edge
tIS, tIH   1.5, 0.8 ns  at the model's pins, without board delay
power-up   100 us
refresh    7,812.5 ns   largest gap between AUTO REFRESH commands
=========  ===========  ====================================================

``+sdram_board_ns`` (parameter ``BOARD_DELAY``, 2.5 ns) is the lumped read
round trip of release 2.0, and a value other than 2.5 ns adds its
difference to the board figures. The model sees the forwarded clock and the
commands with zero delay, so its setup and hold check shows the phase of the
forwarded clock against the command outputs, not a board budget.

Bridge
~~~~~~

``tb/models/bridge_model.v`` drives ``usb_clk`` and plays the host script. The
timing below is assumed for the 245-style synchronous FIFO mode of the bridge.

====================================  =========================================================
Item                                  Assumed behaviour
====================================  =========================================================
clock                                 100 MHz from the bridge, changed by operation 6 and
                                      stopped low by operation 3
bridge outputs                        ``usb_rxf_n``, ``usb_txe_n`` and read data take their new
                                      value ``+bridge_tco_ns`` after the rising edge, and the
                                      card's registers see them as the board figures below give
card outputs                          seen by the bridge 3 ns plus the flight after they change,
                                      no setup or hold check
read                                  a word moves to the card at each rising edge where
                                      ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low
read data                             driven while ``usb_oe_n`` is low, ``usb_be`` all ones
write                                 a word moves to the bridge at each rising edge where
                                      ``usb_wr_n`` and ``usb_txe_n`` are both low. A word
                                      offered while ``usb_txe_n`` is high is not taken
receive buffer                        1,024 words, the host adds at most one word a cycle
transmit buffer                       1,024 words, the host takes one word a cycle unless
                                      stalled by operation 5. ``usb_txe_n`` rises when the
                                      buffer is full and falls once 512 words have left
                                      (``+bridge_tx_release``), so it is never high for a
                                      single edge. A release of 1 gives the shortest high
                                      time
reset                                 both buffers are empty and both flags high while
                                      ``usb_rst_n`` is low
====================================  =========================================================

The host chapter counts a read at an edge where ``usb_rd_n`` and ``usb_rxf_n``
are low. The model also requires ``usb_oe_n`` low and reports a read strobe
without it.

The script starts, and ``expect.mem`` is read, once ``usb_rst_n`` is high.
Operation 0 takes one bridge cycle a word. Operation 4 raises the lock drop of
its PLL for 2 us and the script goes on at once. Operation 7 holds ``rst_n``
low for its time and then waits for ``usb_rst_n`` to rise again. Received
words are parsed into frames by sync word and length. A word outside a frame
is an error.

Board figures
~~~~~~~~~~~~~

The RTL runs without pads, flights or clock trees, so the models add them.
The bridge and SDRAM models corrupt every word that an input register of
the card samples while the word changes, and give the valid word
otherwise. A corrupted word has every bit inverted, or is X in the bridge
model's four-state run. The plusargs set the board, and
their defaults are the nominal board.

==============================================  =====================================  =======  ================
Plusarg                                         Meaning, ns                            Default  Assumed range
==============================================  =====================================  =======  ================
``usb_tree_ns``                                 ``clk_usb`` tree from PLL C to the     1.25     0.5 to 2.0
                                                bridge I/O registers
``bridge_tco_min_ns``, ``bridge_tco_max_ns``    bridge clock to output, data unknown   2.5,     1.0 to 7.0
                                                between the two                        4.5
``bridge_tco_ns``                               instant at which the model's word      3.0
                                                changes, between the two above
``bridge_flight_ns``                            bridge trace flight each way           0.35     0.2 to 0.5
``sdram_flight_ns``                             SDRAM trace flight each way            0.5      0.4 to 0.6
``sdram_extra_ns``                              DQ round trip beyond the assumed one   0        0
``sdram_tac_ns``, ``sdram_toh_ns``              the part's access and hold times       5.4,
                                                                                       2.7
==============================================  =====================================  =======  ================

``bridge_window_zero`` and ``sdram_window_zero`` corrupt every word at every
phase. The card's own figures are those of the interface budgets, from the
Trellis speed 8 timing database: input buffer 0.921 to 0.970 ns, input
register setup 0.317 ns and hold 0.258 ns, and for the forwarded SDRAM clock
``ODDRX1F`` 0.739 to 0.743 ns and the output buffer 1.819 to 2.193 ns.

The PLL C model delays its outputs by ``bridge_flight_ns`` + 0.95 ns (input
buffer) + ``usb_tree_ns``, modulo the period. ``clk_usb`` is built 37 fine
steps after the feedback, which is 2.292 ns ahead of ``usb_clk``, so at
offset ``n`` the card's bridge registers sample at

  t = -2.292 + flight + 0.95 + tree + 0.208 n (modulo 10 ns)

after the bridge's clock edge. The bridge model corrupts the data of each
word, and a changing ``usb_rxf_n`` or ``usb_txe_n``, for a register that
samples from ``tco_min + flight + 0.921 - 0.258`` to
``tco_max + flight + 0.970 + 0.317`` after the edge. The flight adds to both
sides, so the bridge window depends on the tree and the bridge's clock to
output alone. The built phase fails once ``usb_tree_ns`` exceeds
``bridge_tco_min_ns + 2.005``.

The SDRAM model places the read word of a part clock edge ``E`` (the
``clk_capture`` edge in the simulation) at the capture register, which
``clk_sdram`` clocks. It is valid from
``E + 2.936 + 2 flight + extra + tAC + 0.970 + 0.317 + 0.6`` to
``E + 8 + 2.558 + 2 flight + extra + tOH + 0.921 - 0.258 - 0.6``. The 0.6 ns
is the ``clk_sdram`` to ``clk_capture`` skew and the PLL phase error of the
SDRAM budget. The capture edge is ``16 - 4.0 - 0.167 n`` ns after ``E``, so the
setup margin at offset ``n`` on the nominal board is ``0.777 - 0.167 n`` ns
and the built phase fails once ``sdram_extra_ns`` exceeds 0.777 ns.

The bridge model has one flight for clock and data and no PLL phase error,
so its built phase tolerates about 0.6 ns more tree insertion than the
bridge budget. The design review's board with a 2.4 ns tree passes at the
built phase here. The cases outside the assumed figures therefore use a
3.2 ns tree with the bridge's clock to output at 1.0 to 3.0 ns, which fails
at the built phase by 0.195 ns, and the review's 1.0 ns DQ round trip, which
fails by 0.223 ns.

``model/cases_training.py`` computes the same windows, and
``python3 -m model.cases_training`` prints them for the boards of the
training cases. An offset whose margin is within 0.1 ns of zero may go
either way in simulation, so a case accepts each outcome of the sweep that
those offsets allow.

=========================  ==============  ========  =============  ==============  =======  =============
Board                      Bridge passes   Near      Chosen, run    Capture passes  Near     Chosen, run
=========================  ==============  ========  =============  ==============  =======  =============
nominal                    -7 to +13                 +3, 21         -6 to +4        +5       -1, 11 or 12
tree 0.5, flights 0.2      -7 to +13                 +3, 21         -6 to +5        +6       -1 or 0,
and 0.4                                                                                      12 or 13
tree 2.0, flights 0.5      -7 to +12       +12       +2, 19 or 20   -6 to +3        +3, +4   -2 or -1,
and 0.6                                                                                      9 to 11
tCO 1.0 to 3.0             -7 to +8        +8        0, 15 or 16    -6 to +4        +5       -1, 11 or 12
tCO 5.0 to 7.0             -7 to +13                 +3, 21         -6 to +4        +5       -1, 11 or 12
tCO 1.0 to 7.0             -7 to +8        +8        0, 15 or 16    -6 to +4        +5       -1, 11 or 12
tree 3.2, tCO 1.0 to 3.0   -7 to -1,       -1, +12   -5 or -4,      -6 to +4        +5       -1, 11 or 12
                           +12, +13                  6 or 7
DQ round trip +1.0         -7 to +13                 +3, 21         -6 to -2        -1       -4, 5 or 6
=========================  ==============  ========  =============  ==============  =======  =============

Near lists the offsets whose margin is within 0.1 ns of zero.

The bridge model also plays the host procedure of the interface chapter.
Whenever it has no ``SESSION_ACK`` for the link, it sends the 8,192-word
preamble ahead of a ``SESSION`` frame of the script, and sends both again
after ``+session_retry_ns`` (1 ms, shortened from the interface's 10 ms so
that a case stays short). ``+host_preamble=0`` gives a release 2.0 host that
repeats the ``SESSION`` frame alone. No ``SESSION_ACK`` within the wait limit
fails the case.

PLL and other primitives
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/models/ehxplll.v`` has the ports and parameters of ``EHXPLLL``. Each
phase detector edge (every ``CLKI_DIV``-th reference edge) starts one
interval of ``CLKFB_DIV`` times the feedback divider VCO periods, so CLKOP
stays on the reference edges while the reference drifts. An output's phase
is ``(CPHASE - CLKOP_CPHASE) + (FPHASE - CLKOP_FPHASE) / 8`` VCO periods after
CLKOP. ``LOCK`` rises after ``+pll_lock_ns`` of a reference whose period
changes by less than 1%, and falls at once when ``RST`` is high, when the
reference stops for four periods or when the testbench drops it. The outputs
keep running through a lock drop and stop with the reference. The ``ENCLK``
inputs are not modelled.

A ``PHASESTEP`` low pulse moves ``CLKOS`` by one fine step (1/8 of the VCO
period) at its rising edge, later with ``PHASEDIR`` low. The new phase starts
at a rising edge of ``CLKOS``, so one period is a step longer or shorter.
``RST`` returns the phase to the built one. When the PLL loses lock the model
moves the phase by ``+pll_loss_steps`` (3 by default), so a card that does
not reset the PLL on relock keeps a wrong phase. A pulse shorter than 4
oscillator periods, ``PHASESEL`` or ``PHASEDIR`` changing within 4 periods of
a step, pulses closer than 8 periods, a step while ``RST`` is high and a
step while unlocked more than 8 oscillator edges after a loss of lock are
model errors. The allowance after a loss is counted in rising edges of the
oscillator that clocks the phase controllers (``clk_osc`` at the top level)
and not in time, because a stopped oscillator adds time but no controller
cycles. Each testbench counts those edges in ``osc_edges`` of the
``tb_control`` package, and a step with no edge counted is a model error.
The present offset in steps is the model's ``phase_steps``.

A lock drop (operation 4) finds its PLL by instance name: the instance whose
hierarchical name contains ``pll_a``, ``pll_b`` or ``pll_c``. Exactly one
instance of each must exist, or the operation fails.

``tb/models/oddrx1f.v`` models ``ODDRX1F``: ``D0`` leaves in the high phase
after the rising edge that took it and ``D1`` in the low phase that follows.

``tb/models/dp16kd.v`` models ``DP16KD``, because the yosys library declares
it without behaviour. It holds 1,024 rows of 18 bits and supports port widths
of 1, 2, 4, 9 and 18 with the byte enables on the low address bits, the
36-bit pseudo dual-port mode that yosys maps (port A writes, port B reads,
``DIA``/``DOA`` the low half), the three write modes, ``OUTREG``, chip select
decode and both reset modes. The 36-bit mode places entry ``a`` in rows
``2a`` and ``2a+1``, which matters only for a non-zero ``INITVAL``. A 36-bit
port with a narrower partner is refused with a model error.

``tb/models/trellis_io.v`` replaces the yosys ``TRELLIS_IO``, whose test of
its ``T`` input against z Verilator refuses. An unconnected ``T`` still
enables the output. ``tb/models/tbuf.v`` models the ``$_TBUF_`` cell that
yosys leaves in a netlist for an inferred tristate on a top-level inout.

The other ECP5 cells come from the yosys simulation library at run time
(``cells_sim.v`` with ``cells_ff.vh`` and ``cells_io.vh`` in the yosys data
directory). The runner writes a copy of ``cells_sim.v`` without the cells that
``tb/models`` replaces into the build folder. A design that instantiates a
cell which has no behaviour in either, other than ``USRMCLK``, ``GSR``,
``PUR`` and ``SGSR``, is refused by the runner.

Unit testbenches
----------------

=====================  =========================================================================
Testbench              Checks
=====================  =========================================================================
``async_fifo``         both FIFOs of ``rtl/common`` across unrelated clocks (2 to 10 ns half
``async_fifo_bram``    periods) with random enables: order, no loss or duplication, exact
                       capacity, ``wr_full`` and ``rd_empty`` never wrong, ``wr_free`` never
                       above the free space, reset in mid traffic with a write in the first
                       cycle after it, full while the read side is held in reset, empty while
                       the write side is held in reset. Each side is then reset alone 16
                       times in traffic, at 16 phases of the other clock with pulses from
                       0.3 ns to 9 periods, the last four twice in quick succession against a
                       clock five times slower: every word read is one written, in order, no word
                       written before the FIFO reopens is read after it, and every word
                       written after it is read
``fp_accum``           33 tiles from ``tb/unit/fp_accum_vectors.py``, which calls the model's
                       ``block_value`` and ``accumulate``: subnormal results and ties, block
                       and adder overflow, infinities of both signs, NaN scales, negative
                       zero, cancellation, the largest block sums, tiles of 1 and 4 rows, one
                       block column, a failed tile check, an abort mid-tile and 24 random
                       tiles. Block columns 34 to 37 cycles apart, ``tile_check`` before or
                       after the last column, random ``res_ready``
``dp16kd``             the ``DP16KD`` model: ``INITVAL``, 18-bit byte enables, write-through,
                       read-before-write with ``OUTREG``, 9-bit writes read as 18-bit rows
``fp_accum_gate``      the ``fp_accum`` test on a ``synth_ecp5`` netlist of ``rtl/engine/fp_*.v``
                       with ``CHANNEL`` 2, which also runs the ``DP16KD`` and
                       ``TRELLIS_DPR16X4`` models
``sdram_ctrl``         ``sdram_ctrl`` with ``sdram_phy`` and one SDRAM model, the FIFOs played by
                       the testbench in the SDRAM clock domain: initialisation, a 4,000-word stream
                       across banks against a slow stream FIFO (READ_DATA equal to the words,
                       FIFO_FULL seen), 96 loads and a read-back across the load region (LOAD equal
                       to the words), a 64-word descriptor read with bit 32 set, a 20,000-word stream
                       with at least 15 refreshes, a stream up to ``0x1FFFFFF``, an abort after
                       1,000 words with no word after ``abort_ack`` and a clean restart, an engine
                       reset mid-stream with no word 16 cycles after it, a reinitialise with the
                       contents kept, and the categories summing to the cycle count. The capture
                       clock is shifted by 4 ns (``+capture_shift_ns``), the clock block's setting
``sdram_model``        every violation class of the SDRAM model on a bad sequence, a legal
                       initialisation and legal traffic without one, CAS latency 3, DQM on
                       reads and writes, preload
``bridge_model``       the frame matching rules against a scripted card: per-channel order,
                       an absent optional record, a passed-over optional record, header-only
                       compare, NOTIFY after the results before it, the counter sum, host
                       stall, clock stop and period change. The bridge trainer on its own:
                       the window choice, a stale move, the waits and time-outs, the retrain,
                       and which words start a new sweep after a sweep without a window
``ehxplll``            output frequencies of the three PLL settings, the cascaded PLL, the
                       capture phase, tracking of a drifting reference, lock drop and relock,
                       loss of the reference, dynamic steps and the illegal ones, and unlocked
                       steps after an oscillator stop that land 6, 8 (legal) and 13 (a model
                       error) oscillator edges after the loss of lock
``host_events``        ``host_dispatch``, ``desc_seq`` and ``result_merge`` connected as in
                       ``host_if``, with an ideal channel 0 and idle channels: 27 frames of
                       unknown type back to back give 27 ``BAD_FRAME`` frames and ``ERR_COUNT``
                       27, a host stalled past ``FRAME_TIMEOUT`` holds the event and the parser
                       without ``FRAME_CUT`` and then receives all 19 frames, and a ``SESSION``
                       frame placed in each of 240 cycles across a list of four ``NOTIFY`` and
                       a bad opcode is answered after every ``NOTIFY`` and ``ERROR`` frame of
                       the old session. The sweep must meet the halt in progress.
                       ``+plant_ready`` and ``+plant_owed`` remove the handshake and the wait
                       for ``frames_owed`` and must fail
``seq_fetch``          the descriptor fetcher against a channel 0 that keeps its ``READ_DESC``
                       commands across a reinitialise: 200 reinitialises at random points with
                       the prefetch queue full or draining, and 100 starts and stops while
                       channel 0 is reinitialised. Every word taken is the next word of the
                       list, and the list goes on after each reinitialise
=====================  =========================================================================

Running
-------

.. code-block:: text

   tools/run_sim.py unit NAME|all --sim icarus|verilator
   tools/run_sim.py top CASE|all --sim icarus|verilator [--netlist FILE] [--coverage]
   tools/run_sim.py top CASE,CASE,... --sim verilator [--first-failure]
   tools/run_sim.py top smoke --sim icarus --fourstate
   tools/run_sim.py negative --sim verilator
   tools/run_sim.py all
   tools/run_sim.py list

The runner compiles every ``.v`` under ``rtl/`` for the top level (a unit
takes its modules from ``rtl/`` by file name), adds the models and the yosys
cell library and builds into ``build/tb/<sim>/``. It fails on a missing tool
or file, a compile error, a time-out, a run without its result line, a
non-zero exit or a failed check. A run that passes must also print no line
starting with ``ERROR``, ``%Error``, ``FATAL`` or ``%Fatal``, so an assertion
inside the RTL fails it. The ``sdram_model`` test is exempt, because its
violations are the point of it. ``--plusarg`` passes a plusarg,
``--expect-fail REGEX`` inverts the verdict for a single negative run, and
``--timeout`` sets the limit per simulation (3,600 s by default). Two runs
of the same build folder wait for each other, because they would overwrite
each other's binary and logs.

``all`` is the simulation part of ``make test`` in one pool: the unit tests
while the three top-level builds (RTL, golden and update images) compile,
then every top-level and boot case, variant and negative test, the longest
first from a table of rough run times in the runner. At most ``SIM_JOBS``
simulations run at once (one per core but one by default), counted by lock
files in ``build/sim_slots`` that every run of the checkout shares, and
``SIM_SLOTS`` points a planted-fault copy at the slots of the checkout it
was copied from. A list of cases runs side by side, and ``--first-failure``
starts no further case once one has failed, which is how the planted-fault
check runs a copy. The top-level testbench is built with ``-O2`` (the smoke
case runs in about three quarters of the time of Verilator's default
``-Os``); the netlist keeps ``-Os``.

``--netlist`` compiles a ``synth_ecp5`` netlist written by yosys instead of
``rtl/`` for the gate-level smoke test. ``--coverage`` builds Verilator with
``--coverage-line``, merges the runs with ``verilator_coverage`` and fails
below 90% of the lines of ``rtl/``. The table per file is written to
``build/tb/verilator/top_rtl_coverage/coverage.txt``. ``--fourstate`` is the
Icarus run whose control output check is the release's reset check.

``top full_8192`` runs the full-length case from ``build/model/full``,
written by the model's generator with ``--full`` if it is missing, in
Verilator with a 70% rate bar and a 200 ms watchdog. ``top full_top1_8192``,
``top full_top1_vocab`` and ``top full_top1_65535`` do the same for the
top-1 cases below, each written into ``build/model/<name>``. ``make rate``
runs all four.

Negative tests
--------------

Every checker is shown failing on a bad input. ``tools/run_sim.py negative``
runs them all and passes only if each one fails with its own message.

=========================  ==========================  ====================================================
Test                       Bad input                   Message that must appear
=========================  ==========================  ====================================================
async_fifo                 ``+corrupt_expect=100``     read word differs
async_fifo_bram            ``+corrupt_expect=700``     read word differs
async_fifo                 ``+plant_reopen=1``         word from before the reset read after the fifo
                                                       reopened
sdram_model                ``+negative``               expected violation not reported
bridge_model               ``+corrupt_expect=3``       mismatch in word
bridge_model               ``+drop_frame``             mismatch in word
bridge_model               ``+reorder_notify``         NOTIFY or ERROR frame ahead
bridge_model               ``+bad_counters``           counters sum to
bridge_model               ``+halt_skip``              (NOTIFY) mismatch in word 2
bridge_model               ``+halt_code``              (NOTIFY) mismatch in word 1
ehxplll                    ``+negative``               FAIL cascaded PLL B
dp16kd                     ``+negative``               FAIL INITVAL
fp_accum                   ``+corrupt_expect=3``       result word differs
sdram_ctrl                 ``+sdram_trcd_extra=1``     tRCD
sdram_ctrl                 ``+corrupt_expect=17``      stream word differs
sdram_ctrl                 ``+sdram_board_ns=0``       stream word differs
host_events                ``+plant_ready``            FAIL 27 back-to-back unknown frames
host_events                ``+plant_owed``             FAIL no NOTIFY or ERROR frame after, or FAIL every
                                                       NOTIFY and ERROR
seq_fetch                  ``+drop_held``              descriptor word differs
top smoke                  ``+corrupt_expect=3``       mismatch in word
top top1_order             ``+corrupt_expect=17``      mismatch in word
top top1_mixed             ``+reorder_top1``           mismatch in word
top free_after_readback    ``+reorder_free``           (BUFFER_FREE) or (NOTIFY) mismatch in word
=========================  ==========================  ====================================================

``+corrupt_expect=17`` changes the row index of vector 0 in the first
``TOP1`` record of ``top1_order``. ``+reorder_top1`` swaps the first two
``TOP1`` records, which the top-1 order check must report. ``+drop_held``
makes the channel 0 of the ``seq_fetch`` testbench drop the command it holds
at a reinitialise.

The ``sdram_model`` test itself consists of bad inputs: each of its
scenarios breaks one rule and must raise exactly that class.

The reset checks are shown failing by planted faults (``+negative_reset``)
and a late host (``+first_access=2``) in the runs below.

========================  ==============================================  ================================================
Run                       Bad input                                       Message that must appear
========================  ==============================================  ================================================
reset_traffic             ``bus_ack`` forced high in the power-up reset   register acknowledge while the bus domain was in
                                                                          reset
reset_traffic             channel 1 command port forced valid and ready   aux command taken while its controller or fifos
                          in the power-up reset                           were in reset
reset_traffic_link        read strobes forced low in the usb reset        bridge word read while the usb domain
reset_traffic_link        second pass queued 100 cycles after the reset   no bridge word waiting in the first bridge cycle
reset_traffic_bus         ``BUS_ID`` expected with bit 0 flipped          not served with BUS_ID
reset_traffic_sdram       written word expected with bit 0 flipped        did not reach the SDRAM
reset_traffic_oscillator  ``usb_rst_n`` forced high during the stop       usb_rst_n is not low 1 us after PLL A lost lock
reset_phase_06            channel 1 command pins preset and CKE cleared   sdram 1 at ..., mixed command
                          at the assertion of its reset
smoke_flash_bus_reset     flash clock tristated at the assertion of the   flash clock pin changed between two bus clock
                          bus reset                                       edges
smoke                     ``+engine_reset_skew=0`` with the hold placed   no engine reset release of the skewed channel
                          a cycle early (``+negative_reset=11``)          came after the sequencer's
smoke                     ``+engine_reset_skew=4``                        engine_reset_skew names no channel
clock_stop_strobes        no preamble words waiting when the clock        no word moved by a stale read strobe
                          returns (``+strobe_queued=0``)
smoke                     ``+session_read_cut=2``, a cut placed in a      training read of a SESSION frame was never cut
                          second ``SESSION`` frame that the case lacks
free_after_readback       ``+free_reach=1`` on a case whose release       no buffer release met a dispatcher answer
                          comes after its one answer
========================  ==============================================  ================================================

Protocol models
---------------

``make model`` runs the Murphi models with rumur and fails on a time-out, an
error or a liveness property left unproved. List 2 of the host link model
checks the top-1 join across channels: three top-1 jobs on masks ``0x1``,
``0x3`` and ``0x1`` with two merge entries, a ``FENCE`` on ``0x2``, an abort
at any point and a reset of the usb domain alone. A handover is a head word
with the entry and a last word with the pair, which is abstracted to its job
and batch, and each channel reaches the merge through a one-word stage.
Two entries are the smallest count at which the table fills, a complete entry
waits behind a partial head and an entry is reused while pairs of its earlier
job may still be in flight.

Rumur's liveness asks only that a good state stays reachable, and a host that
gives up or a lost link always reaches one by aborting the list. The run
without link faults therefore checks that a running list ends or halts, and
the runs with them check that a list can be run to its end.

==========================  =========================================  =========  =======  ===========================
Run                         Configuration                              States     Time, s  Result
==========================  =========================================  =========  =======  ===========================
``host_link_top1``          list 2, usb domain reset, no link faults   415,892    4        no error, lists end or halt
``host_link_top1_faults``   list 2, host gives up, bridge clock stops  4,779,100  97       no error, liveness holds
``host_link_top1_timeout``  list 2, also the transmit timeout          8,444,092  195      no error, liveness holds
==========================  =========================================  =========  =======  ===========================

Times are for 3 threads. Four variants must fail with their own message:
the table cleared at the abort's rising edge with the open handover taken on
(``a handover entered a free entry``), handovers discarded while the output
drops (the list never ends), a ``TOP1`` frame open at the abort that frees
its entry at its end (``top1_free with no entry in flight``), and a stage
that holds a whole handover (``a handover entered a free entry``).
``runs/murphi-host-link.md`` has the traces.

The model needed these rules, which the interface chapter does not state:

* A started ``TOP1`` frame is sent from a copy of the head entry, because
  the table is cleared while abort is high and the frame still leaves whole.
  A frame that was open when abort rose frees no entry when it ends.
* A channel closes a handover it has started before it reports its abort
  done, and fewer words than a handover can be held between that point and
  the merge (two in the result stage against nine).
* A last-use bit releases a buffer for the channels of its own job only, so
  jobs on different masks that share a batch carry it on a job whose mask
  covers all of them, or on none.
* A reset of the usb domain alone can also drop ``NOTIFY``, ``REG_DATA`` and
  ``ERROR``. The list still ends, and a host that waits for one of them needs
  its own time-out.

List 2 leaves out score jobs mixed with top-1 jobs, the value order, the
last-use release, more than one tile per job, nine-word handovers, four
entries and four channels. The usb domain reset is checked only without link
faults, and its receive side is taken to fall between frames.

List 0 runs two batches in the two buffers. With every link fault at once
its liveness proof runs past five minutes, so it is checked in three runs,
each within the time-out of 300 s:

=======================  =============================================  =========  =======  ===========================
Run                      Configuration                                  States     Time, s  Result
=======================  =============================================  =========  =======  ===========================
``host_link``            list 0, no link faults                         166,542    1        no error, lists end or halt
``host_link_faults``     list 0, host gives up, bridge clock stops,     6,868,284  196      no error, liveness holds
                         transmit timeout
``host_link_restart``    list 0, host gives up and restarts inside a    2,441,548  58       no error, liveness holds
                         batch frame, bridge clock stops
=======================  =============================================  =========  =======  ===========================

Times are for 15 threads, and the single-threaded liveness proof takes most
of them. List 0 leaves out the host's restart inside a batch frame together
with the transmit timeout, which lists 1 and 3 keep with one buffer in use.
Two variants of the cut list must fail: a host that opens a session right
after restarting inside a batch frame (``a frame was read as payload of
another``) and a ``SESSION_ACK`` without its nonce (``an old SESSION_ACK
opened the session``).

Planted faults
--------------

``tools/mutate.py`` plants one fault per row of ``tests/mutants.tsv`` in a
copy of the working tree and runs the row's detector on the copy. An RTL
row runs the top-level and boot cases in Verilator, smoke first and the
rest by name, then the reset variants, and stops at the first case that
fails. A case that fails on the unchanged design would count every row as
caught, so any such case is listed in ``KNOWN_FAILING`` in
``tools/run_sim.py`` and left out. The list is empty. A constraints row runs ``tools/check_pins.py``. A row counts as
caught only when a case fails or the pin check reports a fault. A missing
tool or file, a crash or a time-out decides nothing, so the check fails, as
it does for a fault that survives.

=================  ====================================================
Operator           Change to the line
=================  ====================================================
negate_condition   ``if (c)`` becomes ``if (!(c))``
equal_to_unequal   the first ``==`` becomes ``!=``
and_to_or          the first ``&&`` becomes ``||``
constant_plus_one  the first sized decimal constant is raised by one
bit_flip           the first ``1'b0`` or ``1'b1`` is inverted
lpf_move_pin       a ``LOCATE`` site moves to the next pin number
lpf_io_type        ``LVCMOS33`` becomes ``LVCMOS25``
lpf_drop_line      a ``LOCATE`` line is removed
=================  ====================================================

``tools/mutate.py draw --seed N --per-unit K`` appends K rows for each of
the 15 units in ``UNITS`` (the constraints file is one of them), taken with
a fixed seed from lines that occur once in their file and have no row yet.
``--units`` limits a draw to the named units, which is how a row shown
equivalent is replaced. Rows are only ever appended. A row whose mutant
does not build or whose line has gone is marked dropped, and a row that no
input can tell apart from the design is marked equivalent with the reason.
Both stay in the table and are not run. Rows of scope ``ci`` run in
``make mutants`` in CI and are chosen among rows that an early case
catches, to keep CI short. ``make mutants-full`` runs every active row,
four copies at a time.

The draw of seed 2026 and its replacements (seeds 2027 to 2029) were run on
86191e1, as recorded with every row's outcome in ``runs/planted-faults.md``.
31 of the 34 active rows were caught by the cases of that run. The three
survivors that are not equivalent each got a case that catches them:
``counters_idle`` (row 30), ``boot_not_ready`` (row 12, with the testbench
holding channel 1 not ready) and ``top1_fence_mask`` (row 32), so all 34
are caught.

Routed timing
-------------

``tools/timing_summary.py`` reads the ``report.json`` and the log of each
routed run. Setup is met when every clock's achieved frequency is at least
its constraint. Hold is taken from nextpnr's own post-route analysis, which
checks the earliest data arrival against the capture flop's hold time and
the routed clock skew. nextpnr lists hold violations under
``N Hold/min time violations`` only when there are some, so a log without
such a line passes only if it also contains, after ``Routing complete``, the
critical path reports, the ``Max frequency`` lines and the slack histogram
that are printed with that list. A missing section fails the run, and so
does any line containing ``Hold/min time violation``. The pytest cases in
``tests/test_flow_tools.py`` show both failures on edited logs.

Running top-1
-------------

The second release's top-1 mode is checked at three levels. The model's
order is compared with ``numpy.argmax`` on float32 in
``tests/test_model_top1.py``, over 400 random arrays with NaN, both zeros,
both infinities, the largest finite values and repeated rows, and a top-1
job is compared with the argmax of the scores of the same matrix. The same
file reduces random arrays tile by tile in random tile and channel orders
and must get the same pair every time. It also shows that a tie rule that
takes the higher row, within a tile or across channels, no longer writes
the committed ``top1_order`` case.

The committed top-1 cases and their variants run in CI with the other
cases. The full-length top-1 runs belong to ``make rate``:

=====================  ========================  =========================================================
Case                   Size                      Checks
=====================  ========================  =========================================================
``full_top1_8192``     8,192 x 8,192             70% of peak on every channel, ``FIFO_FULL``,
                                                 ``RESULT_WAIT`` and ``ENGINE_WAIT`` zero, counters
                                                 summing, a tie on vector 0 between channels 2 and 0
``full_top1_vocab``    32,000 x 2,048            the same, a tie on vector 0 between channels 3 and 1
``full_top1_65535``    65,535 x 32               ``FIFO_FULL`` zero at K = 32 over 4,096 tiles, the
                                                 greatest row at index 65,534, a padding row with
                                                 scale 255, ties between rows 3 and 40,000
=====================  ========================  =========================================================

On the first release's RTL every top-1 case stops at its first top-1
``MATVEC`` with ``RESERVED_SET``, as that release must. That run showed only
that the testbench reads and matches the new records, including the bus
reset of ``top1_bus_reset`` served in its first bus cycle.

The 65,535-row case is not committed, because its pack of 286,720 words is
well beyond the size of a committed case. Top-1 jobs with high row indices
are therefore checked only in ``make rate``.

Test plan
---------

Status is the result of the last run that included the test, named in each
row. The release run is ``make -j10 full`` on a clean clone of 9a5d4bf,
with its routed crossing, budget and image steps at 1aab9e5
(``runs/release-2.1.md``). It does not run the unit testbenches, whose
status comes from CI on a clean clone (``runs/verification-runs.md``).

=============================  ===================================================  =========================  ==============================================
Test                           Shows                                                Covers                     Status
=============================  ===================================================  =========================  ==============================================
unit async_fifo                crossing FIFO order, capacity, reset behaviour       crossings, resets          passes (CI)
unit async_fifo_bram           the same for the block RAM FIFO                      crossings, resets          passes (CI)
unit fp_accum                  bit-exact accumulation against the model             numerics                   passes (CI)
unit fp_accum_gate             the same on the synthesized netlist                  gate-level flow            passes (CI)
unit dp16kd                    block RAM model modes                                gate-level flow            passes (CI)
unit sdram_model               every SDRAM check fires on its bad input             SDRAM budget               passes (CI)
unit bridge_model              the frame matching rules                             test case format           passes (CI)
unit ehxplll                   PLL frequencies, phase, lock, step rules             clock plan, review 9       passes (CI)
unit sdram_ctrl                init, stream, loads, refresh, abort, reinit,         SDRAM budget, review 3, 7  passes (CI)
                               categories
unit sdram_ctrl_cases          the directed cases of the SDRAM chapter              SDRAM chapter, review 19   passes (CI)
unit sdram_train               widest run, tie and centre rule on 3,000 pass maps   SDRAM training             passes in Icarus, not yet in a CI run
unit seq_fetch                 descriptor counts across a reinitialise of channel   sequencer prefetch         passes in Icarus, not yet in a CI run
                               0, no word skipped or taken twice
unit spi_flash_model           flash model commands, page wrap, protection,         fallback image             passes (CI)
                               planted faults
unit boot_ctrl_update          same-cycle boot races in the update image            boot races                 passes (CI)
unit boot_ctrl_golden          the golden decisions and races in the golden image   boot races                 passes (CI)
unit host_events               one ERROR frame per host event, frames owed before   receive rules, sessions    passes in Icarus, not yet in a CI run
                               SESSION_ACK
top smoke                      session, ID read, load, batch, MATVEC, NOTIFY, END   top level                  passes (release run)
top several_tiles              seven tiles, short last tile, read-back, host stall  review 2                   passes (release run)
top k32                        K = 32, mask 0x7, drifting bridge clock              drifting clocks            passes (release run)
top k8192                      K = 8,192, backdoor preload                          sizes                      passes (release run)
top buffer_reuse               last use, second buffer, refill after BUFFER_FREE    review 12                  passes (release run)
top batch_busy                 BATCH_BUSY leaves the buffer unchanged               review 12                  passes (release run)
top crc_restart                CRC halt mid-stream and restart on resent batches    review 3, 6                passes (release run)
top pack_tag_mismatch          PACK_HEADER halt                                     stale weight packs         passes (release run)
top bad_opcode                 BAD_OPCODE halt                                      descriptor checks          passes (release run)
top reserved_set               RESERVED_SET halt                                    descriptor checks          passes (release run)
top bad_range                  BAD_RANGE halt                                       descriptor checks          passes (release run)
top fetch_overrun              FETCH_OVERRUN halt                                   descriptor checks          passes (release run)
top bad_act_ref                BAD_ACT_REF halt                                     review 6                   passes (release run)
top jump_loop                  JUMP to the start, host abort                        review 3                   passes (release run)
top actwait_partial_fence      ACTWAIT after a one-channel FENCE                    review 12                  passes (release run)
top halt_during_batch          CRC halt while a BATCH arrives                       review 6                   passes (release run)
top reg_read_running           register access during a list                        concurrent requests        passes (release run)
top discard                    frames before a session, old session, malformed      review 5                   passes (release run)
top session_burst              three SESSION frames back to back                    concurrent requests        passes (release run)
top session_during_list        SESSION_ABORT of a running list                      review 15                  passes (release run)
top session_payload            SESSION with a payload discarded                     host frames                passes (release run)
top frame_cut_restart          LOAD cut by FRAME_CUT, then a new session            review 5                   passes (release run)
top restart_mid_batch_early    restart inside a BATCH without the silence           review 13                  passes (release run)
top numerics_edge              NaN, overflow, infinities, subnormals, -0            numerics                   passes (release run)
top regs_reset                 reset value of every register                        register map               passes (release run)
top regs_halt_reset            halt and error records before any halt               review 29                  passes (release run)
top regs_access                read-write, read-only and unmapped registers         register map               passes (release run)
top regs_running               every kind of register access during a list          concurrent requests        passes (release run)
top regs_uart_log              one log line for each kind of halt and event         review 31                  passes (release run)
top smoke_board_reset          board reset mid-load, then the case again            resets                     passes (release run)
top smoke_sdram_reset          PLL A lock loss mid-load, then the case again        review 7, resets           passes (release run)
top smoke_engine_reset         PLL B lock loss mid-load, then the case again        review 7, resets           passes (release run)
top smoke_link_reset           PLL C lock loss mid-load, then the case again        review 5, resets           passes (release run)
top smoke_clock_stop           bridge clock stopped mid-matrix, then the case       review 4                   passes (release run)
                               again
top several_tiles_board_reset  board reset in a longer case                         resets                     passes (release run)
top reset_traffic              traffic of the reset variants, undisturbed           resets                     passes (release run)
top reset_traffic_bus          bus domain alone, first-cycle register read          resets                     passes (release run)
top reset_traffic_sdram        sdram domain alone mid-stream, first-cycle           review 7, resets           passes (release run)
                               ``WRITE``
top reset_traffic_engine       PLL B lock loss mid-stream, first-cycle ``WRITE``    review 7, resets           passes (release run)
top reset_traffic_link         PLL C lock loss mid-load, ``SESSION`` waiting in     review 5, resets           passes (release run)
                               the bridge
top reset_traffic_clock_stop   bridge clock stopped mid-stream, ``SESSION``         review 4, resets           passes (release run)
                               waiting in the bridge
top reset_traffic_oscillator   PLL A lock loss with ``clk_bus`` stopped,            resets                     passes (release run), no SDRAM model violation
                               ``usb_rst_n``, first-cycle ``WRITE``
top reset_weights              MATVEC on the kept weights after a transmit          review 7, resets           passes (release run)
                               timeout, a lost link, an engine reset and a
                               reinitialise, with read-backs
lost link cases                link cut in a batch and in a result frame, TX        review 5, 11, 13           passes (release run) as restart_mid_batch,
                               timeout, silent host restart                                                    batch_cut_same_session, regs_cut_result and
                                                                                                               tx_timeout_session
top boot_first_golden          golden image without a record                        fallback image             passes (release run)
top boot_install               install, restart, jump and confirm                   fallback image             passes (release run)
top boot_confirm_timeout       reload of an unconfirmed update                      review 25                  passes (release run)
top boot_attempt_limit         failed attempts up to ``LIMIT``                      review 25, 27              passes (release run)
top boot_erase_while_waiting   record erased while the update waits                 fallback image             passes (release run)
top boot_bad_magic             record with a wrong magic, update through JTAG       fallback image             passes (release run)
top boot_write_failed          stuck bit in the golden image's slot                 fallback image             passes (release run)
top boot_confirm_write_failed  stuck bit in the update's confirmation               review 26                  passes (release run)
top boot_flash_timeout         flash busy from power-up                             fallback image             passes (release run)
top boot_protect               protection refusals and ``FAST_READ``                review 28                  passes (release run)
top full_8192                  8,192-square matrix at 70% or better                 rate                       passes (release run), 565 checks, 98.3% on
                                                                                                               every channel, 304 s
top top1_order                 the top-1 order on ties, zeros, infinities, NaN      top-1 order                passes (release run)
                               and padding
top top1_rows                  every padding of the last tile, masks 0x1 to 0xF     top-1 order                passes (release run)
top top1_stream                K = 32 back to back, ``FIFO_FULL`` zero              top-1 slot budget          passes (release run)
top top1_mixed                 top-1 and score jobs with fences and NOTIFY          top-1 frame order          passes (release run)
top top1_entries               more top-1 jobs than merge entries, lagging channel  top-1 merge entries        passes (release run)
top top1_crc_halt              CRC halt after other channels handed over, new       top-1 abort                passes (release run)
                               session on the same entries
top top1_abort                 host abort with a top-1 job behind held results      top-1 abort                passes in Verilator with the ERROR frame under the old session, not yet in a CI run
top top1_link_lost             lost link between the last tile and the TOP1 frame   top-1 abort, lost link     passes (release run)
top top1_bus_reset             bus domain reset during a top-1 list, END reached    top-1 bus reset            passes (release run)
top top1_traffic and variants  each domain reset during a top-1 job, then the list  top-1 abort, resets        passes (release run)
                               again
top top1_reserved              reserved bit 7 of a MATVEC                           descriptor checks          passes (release run)
top top1_version               ``VERSION`` in the golden and update builds          top-1 capability           passes (release run)
top regs_reset, regs_running   ``VERSION`` now compared in full                     top-1 capability           passes (release run)
top split_header and the       a frame paused after its type word, payload          coverage record            passes (release run)
other error-path cases         ``BAD_FRAME``, read-back back-pressure, a second
                               abort, the size check, an ``ACTWAIT`` fault, a
                               channel 1 error, ``CHANNEL_RESET`` during a list
top boot_golden_stays          ``NOT_VERIFIED`` and ``RECORD_FULL``                 fallback image             passes (release run)
top review_wait_booking        slot wait behind score frames booked as result       counters                   passes (release run)
                               wait
top reset_phase sweep          SDRAM reset at 16 phases, no mixed command           SDRAM pins in reset        passes (release run)
top smoke_flash_bus_reset      flash clock changes only at bus clock edges          flash pins in reset        passes (release run)
top train_nominal              both trainings on the nominal board, training word,  training, review 17        passes (training run)
                               registers, smoke traffic, training area refused
top train_board_early and      each end of the tree, flight and bridge clock to     training                   passes (training run)
four more range cases          output ranges                                                                   passes (training run)
top train_usb_outside          trained bridge on a board that fails at the built    review 16                  passes (training run)
                               phase
top train_sdram_outside        trained capture on a board that fails at the built   review 20                  passes (training run)
                               phase
top train_sdram_outside_built  built capture phase reading wrong words              review 20                  passes (training run)
top train_sdram_outside_*      board, SDRAM, bus reset and PLL A lock drop in the   review 18, 19              passes (training run)
                               capture sweep, phase controllers against the PLLs
top smoke_sdram_extra          smoke traffic on the DQ round trip +1.0 board        review 20                  passes (training run)
top train_sdram_no_window      ``NO_WINDOW``, ``NOT_TRAINED``, start ignored        training                   passes (training run)
top train_sdram_final_check    ``FINAL_CHECK``, ``NOT_TRAINED``                     training                   passes (training run)
top train_no_preamble          release 2.0 host at the built phase                  training                   passes (training run)
top train_preamble_mid_sweep   preamble starting five steps into a bridge sweep     training                   passes (training run)
top train_usb_outside_bus_05,  bus reset and PLL C lock drop in a bridge sweep      review 18                  passes (training run)
train_usb_outside_lock_03                                                                                      passes (training run)
top train_sweep_early,         resets and lock losses during bridge sweeps          review 18                  passes (training run)
train_sweep_late                                                                                               passes (training run)
top train_after_reset,         resets and lock losses after training, kept weights  review 18, 19              passes (training run)
train_after_lock                                                                                               passes (training run)
top train_link_lost            lost link and new bridge sweep, top-1 and score      review 4, 16               passes (training run)
top train_tx_timeout           transmit timeout and new bridge sweep                training                   passes (training run)
top free_behind_readback       ``BUFFER_FREE`` ahead of a later ``NOTIFY`` while    interface order            fails (frame-order run), ``NOTIFY`` first
                               a ``READ_DATA`` is under way
top free_after_readback        the same list, released after a long ``READ_DATA``   interface order            passes (frame-order run)
top reinit_after_load          a reinitialise right behind a 2,000-word ``LOAD``    interface order, resets    passes (CI); on a519bf4 one word unwritten on
                               to each channel, read back 3 us later                                           channels 2 and 3
top reinit_during_fetch,       a reinitialise of channel 0 under a list of 120      interface order, resets    passes (CI); on a519bf4 ``RESERVED_SET`` at a
reinit_during_fetch_late       ``NOTIFY``, early and late                                                      good descriptor, a skipped ``NOTIFY``
top bad_frame_burst,           8 to 32 frames of unknown type back to back, one     interface receive rules    passes (CI); on a519bf4 ERROR frames lost
bad_frame_burst_stalled        ``BAD_FRAME`` each, also with the host stalled
top session_meets_halt,        ``SESSION`` swept across a ``BAD_OPCODE`` halt, its  interface receive rules    passes (CI); on a519bf4
session_meets_halt_window      ``ERROR`` frame ahead of ``SESSION_ACK``                                        ``SESSION_ACK`` first at 0.54 to 0.73 us
crossings-netlist              every crossing path matched to a table row           crossings                  passes (release run),
                                                                                                               4,702 paths, 0 faults
budget                         interface margins from the timing database           interface budgets          passes (release run)
top counters_idle,             idle counter categories, image ready gating, a       planted faults             passes (CI)
boot_not_ready,                partial FENCE against four top-1 entries
top1_fence_mask
top full_top1_8192             8,192-square matrix in top-1 mode at 70% or better   rate, top-1 slot budget    passes (release run)
top full_top1_vocab            32,000 x 2,048 in top-1 mode at 70% or better        rate, top-1 slot budget    passes (release run)
top full_top1_65535            65,535 rows at K = 32, ``FIFO_FULL`` zero            top-1 slot budget          passes (release run)
gate smoke                     smoke case on the ``synth_ecp5`` netlist             release                    passes (release run), 15 checks
four-state smoke               no unknown control output after reset                release                    passes in Icarus (release run), 17 checks,
                                                                                                               1,273 s
coverage                       90% of the RTL's lines over all cases                release                    99.1% (3,897 of 3,934 lines) over every case,
                                                                                                               variant and boot stage (release run)
=============================  ===================================================  =========================  ==============================================

Open findings
-------------

The training run is every ``train_*`` case, ``smoke_sdram_extra`` and the
nine sweep variants in Verilator at 867ed4e, and all 29 pass.

The first run of the training cases, on the bridge receiver as it was
before, failed 9 of 26. The bridge training ended its power-up sweep before
the host could send a word, because the usb domain leaves reset about 1 ms
before ``usb_rst_n`` releases the bridge and every step timed out. The card
then hunted at the built phase, where a preamble starts a new sweep only if
the built phase reads correctly, so on a board outside the assumed figures
no session opened (``no SESSION_ACK for the SESSION frame``). The
``ERROR`` frame of ``NOT_TRAINED`` also carried channel 7. The receiver now
counts the step time-out only after a word has arrived since the link-up
and gives the frame its channel, and the negative runs of the built bridge
phase now fail where their cases pass.

A PLL C lock drop does not pulse ``usb_rst_n``, so the sweep after it reads
whatever the bridge still holds of the preamble. If that rest runs out, the
later steps fail on the time-out and the sweep can end without a window.
The host's repeated preamble then starts a new sweep after the silence that
precedes it. ``train_window_late_lock_20`` drops the lock at the last step
on a board whose built phase cannot read, and ``train_tx_timeout_unreadable``
ends a sweep on time-outs after a retrain and one stray request. Both open
their session through the host's repeat.

The host-side cases of ``model/cases_host.py`` and the engine reset skew
variants were first run in Verilator on 3ff8ccc with the cases added.
``not_trained_where`` (16 passed, 2 failed) and ``not_trained_stalled`` (391
passed, 5 failed) failed there. ``desc_seq`` logged every host event with
channel 7, so ``ERR_WHERE`` read ``0xFFFF0007`` after a ``NOT_TRAINED``, and
``host_if`` wrote the channel of the latest ``NOT_TRAINED`` into every
``NOT_TRAINED`` frame on its way to the merge, so the three channel 3 frames
and the channel 2 frame that waited behind the full transmit path left with
channel 1. The channel now travels with the event into the sequencer's log
and event FIFO (3ee6786), and both cases pass (18 passed and 396 passed,
none failed). ``clock_stop_strobes``, ``train_step_timeout``,
``session_training_cut`` and the four skew variants passed, and
``python3 tools/run_sim.py negative all`` failed all 56 entries as intended.

The frame-order cases of ``model/cases_host.py`` were first run in Verilator
on a9ec40a with the cases added. ``free_behind_readback`` failed there (36
passed, 2 failed). The release of buffer 0 met a ``READ_DATA`` under way
once, and the ``NOTIFY`` of the fence left ahead of ``BUFFER_FREE``.

.. code-block:: text

   buffer release met an answer under way at 1190299000
   ERROR record 30 (BUFFER_FREE) mismatch in word 1 at 1191885000: expected 88010002 received 85010001

``desc_seq`` lets the ``NOTIFY`` into its event FIFO once the buffer has
left full, but ``host_dispatch`` holds ``BUFFER_FREE`` until its own answer
has ended, and the merge's round robin then takes the event source ahead of
the answer source. The ``NOTIFY`` now also waits for ``free_waiting`` to
fall (9104866), and ``free_behind_readback`` passes (38 passed, 0 failed).
``free_after_readback`` passes (15 passed, 0 failed), and
both of its negative runs fail with their messages. ``smoke``,
``buffer_reuse``, ``reg_read_running``, ``regs_running``, ``several_tiles``,
``top1_mixed``, ``top1_link_lost``, ``readback_backpressure`` and
``clock_stop_strobes`` pass with the answer-free rule in the bridge model,
and so does the bridge model's unit testbench.
``python3 tools/run_sim.py negative`` failed all 58 entries as intended.
The cases were not run in Icarus, where the testbench compiles but a run of
``free_behind_readback`` did not end within 25 minutes.

Coverage runs of single cases show ``train_step_timeout`` reaching line 208
of ``usb_train.v`` (the time-out of the chain check) and
``session_training_cut`` reaching lines 712 and 713 of ``host_dispatch.v``.
The ``S_OE`` arm of ``usb_fifo_if.v`` that finds no receive room (lines 156
and 157 at a831885), the receive FIFO filling in the cycle that ``usb_oe_n``
falls, is not reached by any new case:
``clock_stop_strobes`` entered ``S_OE`` 265 times and ``not_trained_stalled``
(on the RTL copy that carries the channel) 87 times, always with room.

Runs 0 and 1 of ``make model`` end on ACTIVE to an open bank until the RTL
takes the look-ahead bank and row from S1, as the SDRAM chapter records.
Directed case 7, which was written to show the fault in simulation, passes
in CI, so the fault has not been seen on the RTL.

Line coverage is 98.7% over the release run, above the bar, and
``runs/coverage-2.0.md`` gives the reason for every uncovered line. The
cases of ``model/cases_errors.py`` reach the lines that release 1.0 left
uncovered. Still not reached: a flash error while the attempt slot or the
confirmation is programmed, a handover cut by an abort in the result merge
(an abort sweep over every phase of a handover passed but is not
committed), and channel errors or aborts that land in the sequencer's short
decode and issue states.

The ``FIFO_FULL`` category is reached only by the ``sdram_ctrl`` unit
testbench, which is not part of the coverage merge.

The reset checks and the forced resets of the bus and sdram domains use
hierarchical names, and the boot builds lower parameters that the netlist
does not have. The netlist therefore runs the smoke case alone.

The warm start does not hold the refresh interval across the reset itself.
By the figures of the SDRAM chapter, tRAS maximum is kept for a reset of up
to about 112 us and every row is refreshed within 64 ms for a reset of up to
about 1 ms. The longest reset of the SDRAM domain in the variants is the
20 us oscillator stop, so longer resets are not tested.

The same-cycle boot races (a confirm or reload key in the last cycle of the
wait, a host command during the ``prog_n`` pulse) run in the boot control
unit testbench, because a register write reaches the bus clock through a
crossing. Not tested: a host command and a ``boot_ctrl`` command in the same
cycle, and a bus reset during the confirm wait or the pulse.

The power-up wait and every reinitialise count as ``REFRESH``, as the SDRAM
chapter gives it. The category table of the interface chapter does not
mention initialisation.

A top-level case in Icarus spends most of its time in the 1 ms for which
``usb_rst_n`` holds the script back, and the four-state smoke case took
861 s in the release run. The other cases and the gate-level smoke test
therefore run in Verilator alone, which has no unknown values.
