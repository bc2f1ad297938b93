Design review
=============

The plan was reviewed against the requirements before design work, and
later findings that changed the architecture were added. Each row is a
case worked through on concrete figures, with the fix the design carries
and the test or run that shows it. The status of each case run is the one
in the README's status table.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 25 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - With CS# a channel is 57 pins and two channels need 114 of a long side's 112, so one channel spills onto another edge
     - high
     - CS# tied low on the board, NOP instead of deselect, 56 pins per channel
     - ``make pins`` and the pin tests with seven bad plans
     - passes
   * - 2
     - A one-word CRC trailer makes tiles of odd length, so every second tile straddles 64-bit FIFO entries and lanes 8 to 15 take lanes 0 to 7 while the CRC still matches
     - high
     - two-word trailer (CRC, tile index), tiles of ``68K/32 + 2`` words, all entry-aligned
     - case ``several_tiles`` (N = 100, K = 64, several tiles per channel)
     - passes
   * - 3
     - An abort flushes the stream FIFO while bursts are in flight, so stale words are read as the next matrix's header. The prefetch FIFO does the same at a JUMP
     - medium
     - abort completes after every controller acknowledges its last burst, then the flush. Prefetch words of an old epoch are dropped
     - cases ``crc_restart`` and ``jump_loop``
     - passes
   * - 4
     - The link monitor's toggle flop is in the bridge domain, which is held in reset while the link is lost, so it never sees the clock return
     - high
     - toggle flop reset at power-up only, lost state ends after clean toggles with PLL C locked
     - variant ``smoke_clock_stop`` (100 us stop mid-matrix, then the whole script again)
     - passes
   * - 5
     - A lost link flushes FIFOs mid-frame, so the rest of a cut frame is parsed as a new frame and a cut load turns later frames into SDRAM data
     - high
     - sync, type, length and session in every frame, frame-boundary recovery, fragments and old-session frames discarded
     - cases ``frame_cut_restart``, ``restart_mid_batch``, ``tx_timeout_session``, variant ``smoke_link_reset``
     - passes
   * - 6
     - A halt leaves a received batch in the other buffer, and the restarted list takes it, so results of the wrong batch leave with matching CRCs
     - high
     - a halt empties both buffers, batches carry a sequence number that ACTWAIT and MATVEC name
     - cases ``crc_restart``, ``bad_act_ref``, ``halt_during_batch``
     - passes
   * - 7
     - A reset of the engine domain alone resets the command FIFOs while a controller still owes load words, so the next frame is written to SDRAM
     - high
     - a domain reset is an abort on its neighbours, level handshakes with idle reset values, engine released only after every controller is idle
     - variants ``smoke_engine_reset``, ``smoke_sdram_reset``, ``smoke_board_reset``, the ``reset_traffic_*`` variants with a forced write in the first cycle, and ``reset_weights``, which reruns a MATVEC on the weights loaded before each disturbance
     - passes
   * - 8
     - The I/O logic clocks a pin's input, output and enable registers from one clock, so capture on a shifted clock and write data on ``clk_sdram`` cannot share a pin
     - high
     - every SDRAM I/O register on ``clk_sdram``, the read window met by the phase of the forwarded clock
     - SDRAM budget in the SDRAM chapter (assumed part figures), 224 of 224 IOLOGIC sites used in the routed runs
     - budget written, not measured
   * - 9
     - B3 and B29 are PLL inputs, not global clock inputs, and PLL B has no dedicated input left
     - medium
     - bridge clock through PLL C, PLL B fed from PLL A's CLKOS3
     - bridge budget in the host chapter, routed runs with all three PLLs placed and ``clk_usb`` met
     - passes
   * - 10
     - The floorplan took shared RAMs from a row the lower channels fill and treated row halves as equal
     - medium
     - quadrant plan in the design chapter: each channel's block RAMs fixed to its rows, the shared ones in the middle of rows 46 and 70, and regions for the arrays and accumulators slightly wider than their quadrant
     - placement picture of the routed runs
     - passes for the arrays, see the run record
   * - 11
     - After a transmit timeout the bridge domain was held in reset, so the SESSION frame that ends the lost state could never arrive
     - high
     - bridge domain held in reset only while its clock is stopped or PLL C unlocked, receiver keeps running after a transmit timeout
     - case ``tx_timeout_session``
     - passes
   * - 12
     - Several MATVECs share a batch, so nothing says when a buffer is free, and a new batch overwrites one still being read
     - high
     - last-use bit, ``BUFFER_FREE``, ``BATCH_BUSY`` for a buffer that is not empty
     - cases ``buffer_reuse``, ``batch_busy``, ``actwait_partial_fence``
     - passes
   * - 13
     - A host restarting mid-frame has its SESSION frame read as load payload
     - high
     - receive timeout with ``FRAME_CUT``, host silent for longer than the timeout
     - cases ``frame_cut_restart``, ``restart_mid_batch``, ``restart_mid_batch_early``
     - passes
   * - 14
     - ACTWAIT on a buffer still awaiting its last-use release halted a correct list with ``BAD_ACT_REF`` (host link model)
     - high
     - a buffer is in use until its release completes, ACTWAIT waits for it
     - case ``actwait_partial_fence``, host link model list 1
     - passes
   * - 15
     - A channel cut a result payload on abort, so the merge took the next job's first frame as the rest of the cut one
     - high
     - a started payload is finished before ``abort_done``
     - cases ``tx_timeout_session``, ``session_during_list``
     - passes
   * - 16
     - SESSION_ACK reported the status read just before the sequencer recorded its halt
     - medium
     - halted status set before abort falls
     - case ``session_during_list``
     - passes
   * - 17
     - Synthesis merged the four channels' identical synchronizer flops, and one engine reset net spanned the die
     - high
     - kept synchronizer flops, one reset synchronizer per unit, registered paths between the top centre and each channel
     - second routed run
     - see the run record
   * - 18
     - The controller's issue cycle checked abort, peer reset and reinitialise live through six to seven LUT levels, so clk_sdram reached at best 110.44 MHz routed
     - high
     - inputs registered, the scheduler plans from a snapshot two stages ahead of the issue cycle, three NOPs after every command
     - ``make ooc`` and the routed runs
     - see the run record
   * - 19
     - After the rework the look-ahead took its bank and row in S2, a cycle after S1 had checked them. A stream starting on the last burst of a chunk with the FIFO short of credit sent ACTIVE to the bank two chunks ahead, which was open
     - high
     - S1 registers the look-ahead bank and row with its action
     - SDRAM pipeline model runs 0 and 1, ``sdram_ctrl_cases`` stream from the last burst of a chunk
     - passes
   * - 20
     - A reinitialise in the cycle after AUTO REFRESH sent PRECHARGE ALL inside tRFC
     - high
     - PRECHARGE ALL of a reinitialise waits for the ACTIVE counters
     - SDRAM pipeline model runs 0 and 2, ``sdram_ctrl_cases`` reinitialise inside tRFC
     - passes
   * - 21
     - The command FIFOs were popped while the controller was in reset, so commands queued then were lost
     - low
     - pops held in reset and in the cycle after
     - ``sdram_ctrl_cases`` commands queued during reset
     - passes
   * - 22
     - After a PLL A lock loss the controller ran its 100 us power-up wait again with rows open and no refresh, about 116 us of open row after a 20 us oscillator stop
     - medium
     - a flag without reset marks a finished initialisation, and a warm start begins at PRECHARGE ALL
     - variant ``reset_traffic_oscillator``, ``sdram_ctrl_cases`` warm reset
     - passes
   * - 23
     - With PLL A unlocked and clk_bus stopped, ``usb_rst_n`` stayed high until the clock came back
     - medium
     - cleared at once by the bus reset
     - variant ``reset_traffic_oscillator``, negative reset test 7
     - passes
   * - 24
     - The interface chapter had no rule for a port while its logic is in reset or for the access in the first cycle after, and said a bus reset answers a held read with 0xDEADBEEF while the RTL serves it
     - low
     - rules written into the interface chapter, the held read is served
     - ``reset_traffic_*`` variants with first-cycle accesses
     - passes
   * - 25
     - An update confirmed its own boot when its PLLs locked, so an update with a broken bridge or engine started at every power-up and only JTAG recovered it
     - high
     - the host confirms with a ``BOOT_CTRL`` key in an open session, and an unconfirmed update reloads through ``prog_n`` after ``CONFIRM_TIMEOUT`` so that the attempt limit falls back to golden
     - cases ``boot_confirm_timeout``, ``boot_attempt_limit``
     - passes
   * - 26
     - A failed confirm write ended the update's sequence with no retry, and a record read error left the update running unconfirmed
     - medium
     - the wait resumes after either, and the time-out still applies
     - case ``boot_confirm_write_failed``. The read error has no top-level case
     - partly tested
   * - 27
     - A host flash command written in the cycle of the idle check could be cut by the ``prog_n`` pulse
     - low
     - ``boot_hold`` stops new commands and the pulse waits for a running one
     - no top-level case
     - not tested at the top level
   * - 28
     - ``WRSR 0x74`` (SEC 1, TB 1, BP 101) read as accepted by the chapter's rule but protects only 32 KiB
     - low
     - the chapter now requires SEC 0 in both forms, as the RTL already did
     - case ``boot_protect`` expects ``UNPROTECT``
     - passes
   * - 29
     - ``HALT_ADDR``, ``HALT_WHERE``, ``ERR_ADDR`` and ``ERR_WHERE`` reset to their no-descriptor values while the chapter's general rule said zero
     - low
     - the chapter gives these reset values, since zero is a valid descriptor address
     - case ``regs_halt_reset`` (failed against the earlier wording)
     - passes
   * - 30
     - A host that parses card frames by length reads the rest of a cut result frame as new frames
     - medium
     - the testbench host hunts for the sync word after a lost link and drops fragments and old-session frames
     - case ``regs_cut_result``, negative ``+no_hunt``
     - passes
   * - 31
     - The UART log printed only halts that send an ERROR frame, so SESSION_ABORT and LINK_LOST never reached it
     - medium
     - the log is fed from the record write through a queue with a drop count
     - case ``regs_uart_log``
     - passes
   * - 32
     - Removing the accumulator's copy of the block sums relies on each column's sums staying unchanged for 33 cycles; a column 32 cycles after the last would be read stale
     - high if the framing changes
     - the 34-entry column framing, with simulation checks on the spacing and on any change during the read
     - ``fp_accum`` unit test with poisoned tiles and the ``+poison_at=32`` plant
     - passes
   * - 33
     - The hold rule of the project (routed delay at least 0 ns) could never fail
     - medium
     - hold is taken from nextpnr's post-route analysis and the report sections that prove it ran
     - ``tests/test_flow_tools.py`` hold tests
     - passes
   * - 34
     - PLL C takes its feedback from CLKOP ahead of the global buffer, so ``clk_usb`` reaches the bridge input registers up to 3.27 ns after ``usb_clk`` reaches its pad and the bridge to card hold margin is -1.907 ns
     - high
     - ``clk_usb`` from CLKOS 37 fine steps after CLKOP (2.292 ns ahead), feedback kept on CLKOP, so the input window is centred on the tree insertion (setup 0.242 ns, hold 0.385 ns)
     - ``make budget``, ``tests/test_io_budget.py`` advanced and unadvanced clock cases
     - passes
   * - 35
     - A reset of the SDRAM domain asserted about 3 ns after a ``clk_sdram`` edge presets RAS#, CAS#, WE# and DQM and clears CKE in the I/O registers inside the part's tIS window of the next ``sd_clk`` edge, so an AUTO REFRESH whose RAS# rises first is taken as a READ
     - high
     - I/O registers without reset, NOP with CKE low and DQM high from the controller's command registers, which take the reset from one register of ``rst`` at ``clk_sdram`` edges, and ``sd_clk`` running through the reset
     - variants ``reset_phase_00`` to ``reset_phase_15`` with the SDRAM model's mixed-command check (5 of 16 phases fail on the asynchronous clear), negative ``+negative_reset=8``
     - passes
   * - 36
     - Top-1 MATVEC at K = 32 with two result slots: a slot is written about cycle 88 of its tile and read over 32 cycles, so it frees every 61 cycles against a tile every 50 at the SDRAM rate, the stream FIFO fills and the wait is booked as a host wait
     - high
     - four result slots, both result memories read in parallel for a top-1 slot, a slot wait in a top-1 tile booked as an engine wait
     - case ``top1_stream`` (eight K = 32 jobs, ``FIFO_FULL``, ``RESULT_WAIT`` and ``ENGINE_WAIT`` zero), full-length ``full_top1_vocab`` and ``full_top1_8192``
     - passes
   * - 37
     - Top-1 job A on mask 0xF, then five top-1 jobs on mask 0x1 while channel 3 lags on A: the merge must hold six entries, and matching by result tag fails because a host may reuse a tag
     - high
     - the sequencer allocates a merge entry at issue and waits while four are in flight, the job and its handover carry the entry number, the entry is freed when its TOP1 frame is taken
     - case ``top1_entries``, host link Murphi model list 2
     - passes
   * - 38
     - A CRC halt in one channel a cycle after another channel starts its handover: with the table cleared on the abort's rising edge the rest of the handover lands in a cleared entry and the next list's first top-1 job sends an old index
     - high
     - a handover open at the abort, or starting during it, is discarded to its last word, and the table is cleared while the abort is high
     - case ``top1_crc_halt``, Murphi model broken variant (clear on the rising edge) fails with a handover entering a free entry
     - passes
   * - 39
     - A bus-domain reset during a top-1 list holds the bridge domain in reset for about 82 us; a merge that drops handovers then never completes the entry, and the list hangs at its NOTIFY
     - high
     - handovers are always taken into the table, only a finished TOP1 frame is dropped at the output, and a dropped frame counts as sent
     - cases ``top1_bus_reset`` and ``top1_traffic_bus``, Murphi model broken variant (handovers dropped) fails its liveness check
     - passes
   * - 40
     - A failed update boots a golden image of the first release, where every top-1 MATVEC halts on its reserved bit
     - medium
     - ``VERSION`` bit 16 tells the host whether the image has top-1, and the host uses score mode where it is clear
     - boot case ``top1_version`` (golden and update builds), case ``top1_reserved``
     - passes
   * - 41
     - The sequencer's running and halted outputs are decodes of one state register and reach the bus-domain LED synchronizer through a LUT, so a change from running to done can be sampled as halted
     - low
     - the three status bits are registered on ``clk_engine`` before the synchronizer
     - ``make crossings-netlist`` (structural crossing check, 0 faults after the fix, 4 before)
     - passes
   * - 42
     - ``USRMCLKTS`` followed ``rst_bus`` directly, so a bus reset during a flash read cut the flash clock's high phase short between two edges
     - medium
     - the tristate is taken through two registers, so the pin floats at an edge with the clock low
     - variant ``smoke_flash_bus_reset``, negative ``+negative_reset=9``
     - passes
   * - 43
     - A frame of the old session that waits behind a stalled host leaves after the ``SESSION`` frame carrying the new session number, which the interface did not say
     - low
     - the dispatcher opens the new session only when the sequencer owes no frame (``frames_owed``), and the merge stamps the number when it grants a frame, so such a frame leaves under the old number before the ``SESSION_ACK``
     - case ``top1_abort``
     - passes
   * - 44
     - One batch read by a MATVEC on mask 0x3 and then by a last-use MATVEC on mask 0x1: the buffer is released when channel 0 finishes while channel 1 may still read it, so a new batch can be written under it
     - medium
     - release 2.0 left it to the host. Closed by row 51
     - see row 51
     - fixed
   * - 45
     - A score MATVEC of 1,024 rows at K = 32 followed by a top-1 MATVEC of the same rows: the top-1 tiles wait for slots that hold score frames for the host, and the wait was booked by the mode of the waiting tile, so ``ENGINE_WAIT`` read 433, 368, 297 and 228 cycles on channels 0 to 3 instead of 0
     - medium
     - a slot wait is a result wait while the output slot holds score results for the host (``score_held`` from ``fp_accum``), whatever the mode of the waiting tile
     - cases ``review_wait_booking`` (failed before the fix) and ``review_wait_score_only``
     - passes
   * - 46
     - A board whose ``clk_usb`` insertion is 2.4 ns, 0.4 ns above the assumed figure, has an input hold margin of -0.015 ns at the built phase, so no host word is read correctly and no session can open
     - high
     - the card trains ``clk_usb`` at every link-up against a preamble that the host repeats until ``SESSION_ACK``, before it parses any frame
     - case ``train_usb_outside``, and the negative ``train_usb_outside +bridge_train_bypass=1`` that shows the built phase failing
     - passes
   * - 47
     - Settings kept in the boot record sector are erased for about 64 s while an update is installed, so a power loss there leaves a board like row 46 unreachable
     - high
     - nothing is stored in flash. The SDRAM trains at every power-up and the bridge at every link-up
     - cases ``train_nominal``, ``train_usb_outside`` and ``train_sdram_outside``, each with both trainings at power-up and the boot record read after them
     - passes
   * - 48
     - A reset while ``clk_usb`` is held off its built phase clears the controller's offset while the PLL keeps the phase, so the card can no longer be reached
     - high
     - offsets, trained flags and trained offsets are held in registers that only configuration clears. A PLL whose phase is unknown after a loss of lock is reset on relock together with its offset
     - cases ``train_after_reset`` and ``train_after_lock``, bridge sweep variants ``train_usb_outside_bus_05`` and ``train_usb_outside_lock_03``, unit benches ``phase_ctrl`` and ``ehxplll``; every top-level case compares each controller's offset with the PLL model's phase
     - passes
   * - 49
     - A reset in mid-sweep at 9 steps later warm starts the SDRAM with the phase forgotten, so ``READBACK`` returns wrong words with no error and every ``MATVEC`` halts with ``CRC_MISMATCH``
     - high
     - a trained flag without reset, set only after the final pattern check. A reset before it restarts the training from the known offset
     - cases ``train_sweep_early`` and ``train_sweep_late``, the ``train_sdram_outside`` sweep variants, and the reset cases of unit bench ``sdram_ctrl_cases``
     - passes
   * - 50
     - A DQ round trip 1.0 ns longer than assumed trains to 4 steps earlier, and a settings word read from the boot record later would put the capture phase back where reads fail
     - high
     - the capture phase comes from training alone
     - case ``train_sdram_outside``, and ``train_sdram_outside_built`` with the built phase shown failing
     - passes
   * - 51
     - A batch read by ``MATVEC`` jobs on masks 0x1 and 0xF with the last-use bit on the first is released when channel 0 finishes, and the next ``BATCH`` overwrites activations that channels 1 to 3 still read
     - high
     - each buffer counts, per channel, the jobs issued against it and not yet done, and a last-use job frees it only when every count is zero
     - cases ``release_last_use_narrow``, ``release_outside_mask`` (each also in top-1 mode, failing on release 2.0), ``release_last_use_wide``; Murphi list 3 with the old rule fails and with the gathered mask decides
     - passes
   * - 52
     - The bridge strobes, output enable and data could split at the first edge after an assertion of the usb domain reset, giving the bridge one undriven word or losing one
     - medium
     - the pins take the reset from one register on ``clk_usb``, so they change only at clock edges through a reset
     - variants ``usb_reset_phase_00`` to ``_15`` (four in CI, all in ``make phase-sweep``) with the bridge model's pin-change check; negative ``+plant_async_pins``
     - passes
   * - 53
     - The flash clock could rise with MOSI already cleared, and select and clock split, at the first bus edge after an assertion of the bus reset
     - medium
     - the sequencer, shifter and clock tristate take the reset from one register, and the clock drops before the select rises
     - variants ``flash_reset_phase_00`` to ``_15`` (four in CI) with the flash model's edge check; negative ``boot_ctrl_golden +negative_split``
     - passes
   * - 54
     - The slowest release 2.0 seed (97.66 MHz) was limited by channel 3's engine reset routed 4.12 ns across the die to the accumulator's flush logic
     - medium
     - each channel synchronizes its own engine reset in its quadrant, and a release one cycle apart from the sequencer changes nothing (channel chapter)
     - the worst paths of every seed in the release 2.1 run
     - passes
   * - 55
     - PLL A loses lock again within the four lock-counting cycles after the controller's own reset, and the controller restores the trained offset on a PLL whose phase is unknown (controller at +5, PLL at +8)
     - medium
     - a loss of lock after a counted lock resets the PLL again
     - unit bench ``phase_ctrl_relock`` (failed before the fix)
     - passes
   * - 56
     - ``MATVEC`` quarters, descriptor fetches, ``LOAD`` and ``READBACK`` could reach the training area (a ``MATVEC`` at base 0x1FFFF78, N = 16, K = 32 ends at 0x1FFFFC1)
     - medium
     - ``LOAD`` and ``READBACK`` end at 0x1FFFFBF, a ``MATVEC`` reaching 0x1FFFFC0 halts with ``BAD_RANGE``, and the fetch stops below it
     - cases ``training_matvec_range``, ``training_fetch_limit``, ``train_nominal``
     - passes
   * - 57
     - A ``READBACK`` queued while the power-up training still runs is held, and after a training that finds no window it runs at the built phase and returns wrong words with no error
     - medium
     - ``LOAD`` and ``READBACK`` are refused with ``NOT_TRAINED`` until the capture phase has been trained once since configuration
     - case ``train_sdram_no_window``
     - passes
   * - 58
     - A trainer reset during a commit request cleared the offset and commit while the phase controller could still sample them, so a mixed offset could be marked trained
     - low
     - a trainer reset leaves offset and commit as they are
     - unit bench ``sdram_ctrl_cases``, check of both held under a request; negative ``+plant_request_reset``
     - passes
   * - 59
     - The minimum run of 3 steps accepts a window with one step (0.167 ns) to a failing offset on each side, measured at power-up conditions only, and no figure bounds the drift after training
     - medium
     - none. The drift figures are not known here
     - listed in the known issues
     - listed
   * - 60
     - After a loss of lock of PLL A the SDRAM is not refreshed for two lock times, the PLL reset and the steps back, and neither the lock time nor the minimum reset width comes from a cited figure
     - medium
     - none. A ``MATVEC`` on weights lost this way halts with ``CRC_MISMATCH``
     - listed in the known issues
     - listed
   * - 61
     - The preamble check accepts any capture that sees each word follow the one before, so a capture one whole cycle late would pass
     - low
     - none. The allowed range of ``clk_usb`` spans 4.2 ns, less than the cycle, on the assumed figures
     - listed in the known issues
     - listed
   * - 62
     - A host event was logged without a channel, so ``ERR_WHERE`` showed channel 7 after a ``NOT_TRAINED`` and two ``NOT_TRAINED`` frames queued behind a stalled bridge both carried the later channel
     - low
     - the sequencer takes ``host_err_channel`` with the event and writes it into the frame and the log record
     - cases ``not_trained_where`` and ``not_trained_stalled``, both failing before the fix
     - passes
   * - 63
     - A ``BUFFER_FREE`` queued while the dispatcher streamed one of its own answers waited behind it, and the ``NOTIFY`` of the next fence, which only waited for the buffer to leave full, could leave first
     - medium
     - ``NOTIFY`` also waits until the dispatcher has handed every queued ``BUFFER_FREE`` to the result merge (``free_waiting``)
     - case ``free_behind_readback``, failing before the fix, with a reach check that a release met an answer under way
     - passes
   * - 64
     - Frames of unknown type sent back to back are all counted in ``ERR_COUNT`` while fewer ``BAD_FRAME`` frames leave, because a host event that found the eight-frame queue full was logged without its frame and a second event within a few cycles replaced the first
     - medium
     - ``host_err_valid`` is held until ``host_err_ready``, which ``desc_seq`` raises only when it can write the record and queue the frame in the same cycle, and the parser reads no word meanwhile
     - unit ``host_events`` with its planted fault ``+plant_ready``, cases ``bad_frame_burst`` and ``bad_frame_burst_stalled``, failing before the fix
     - passes
   * - 65
     - A ``SESSION`` frame that arrives while a ``BAD_OPCODE`` halt is still being taken is answered by a ``SESSION_ACK`` that reports the halt, and the halt's ``ERROR`` frame follows it under the new number, because the sequencer queues that frame after ``abort`` has fallen
     - medium
     - the dispatcher waits for ``frames_owed`` low as well as ``abort`` low before it reads ``SEQ_STATUS`` and switches
     - unit ``host_events`` (a ``SESSION`` frame swept over 240 cycles, with a reach check) with its planted fault ``+plant_owed``, cases ``session_meets_halt`` and ``session_meets_halt_window``, failing before the fix
     - passes
   * - 66
     - After a bridge sweep without a window, the only way back into a sweep was a 64-word preamble chain at the built phase. It fired on the rest of a swept preamble when the window was narrower than 3 offsets, and took the ``SESSION`` frame as a training word, and it never fired where the built phase cannot read, after a sweep ended by time-outs
     - high
     - a word other than the sync word after 4,096 idle ``clk_usb`` cycles starts a new sweep, and a chain does so only after a sweep in which no offset passed, both until the first sync word
     - cases ``train_narrow_window``, ``train_narrow_window_early``, ``train_tx_timeout_unreadable``, ``train_preamble_late_unreadable`` and variant ``train_window_late_lock_20``, failing before the fix; unit ``bridge_model``
     - passes
   * - 67
     - A reinitialise dropped the aux command that the SDRAM controller held, so a load word could stay unwritten, and the descriptor fetcher cleared its owed and stale counts while channel 0 was not ready, so a list could skip a descriptor or halt with a fault code at a good one
     - high
     - the controller keeps the held command across the reinitialise and finishes it, and the fetcher keeps its counts and takes or drops returned words whatever ``channel_ready`` is
     - cases ``reinit_after_load``, ``reinit_during_fetch`` and ``reinit_during_fetch_late``, failing before the fix; units ``sdram_ctrl_cases`` and ``seq_fetch``; Murphi ``sdram_pipe_reinit_drop`` fails on the old rule
     - passes
   * - 68
     - Both sides of every async FIFO were cleared by the OR of both domains' reset requests, so a reset of one domain cleared registers of the other between that domain's edges, while logic there that reads them was not cleared
     - high
     - each FIFO side takes only its own domain's request, pointers have no reset and move only forwards, and a one-side reset reaches the other side through a synchronized handshake
     - ``make crossings-netlist`` reset path rule (555 faulting flops on the netlist of a519bf4, 0 after); units ``async_fifo`` and ``async_fifo_bram`` with one-side resets at 16 phases
     - passes

The review also recomputed, and found sound, the bytes per weight, the
array's margin over the SDRAM rate, the stream FIFO's read rate, the 34-cycle
block column against 32 adder cycles, 33 RAMs per activation bank and 156 in
all, the 17-bit block sum, both PLL divider settings, the result traffic limit
at ``K`` of 256 and the streaming efficiency of about 95%.
