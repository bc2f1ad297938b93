# PLL model allowance after a loss of lock across an oscillator stop

## Cause

The PLL model accepted a step while `LOCK` is low only within 8 oscillator
periods of time after the loss of lock. The phase controllers run on
`clk_osc`, and a controller that is in the middle of a restore when the
oscillator stops sees the loss only after its synchronizer has had edges
again. Its next pulse therefore starts in the first edges after the
oscillator returns and runs to its full width, as the design chapter
(Phase controller, Loss of lock) asks. That step lands a few edges after the
loss but microseconds after it in time, and the model reported
`step while the PLL is unlocked` and stopped the run.

## Fix

The testbenches count the rising edges of the oscillator that clocks the
phase controllers in `osc_edges` of the `tb_control` package (`clk_osc` in
`tb_top`, `osc` in the phase controller benches, `dynamic_osc` in the PLL
model bench). The model marks a loss of lock with that count and accepts an
unlocked step up to 8 edges after it. Every PLL with dynamic phase (A and C)
uses the same count, because both controllers run on `clk_osc`. A step with
no edge counted is a model error, so a bench that does not count cannot pass
the check. The lower bounds on pulse width, spacing and `PHASEDIR` setup and
hold stay in time, since a stop only loosens them.

## Runs

The unit bench `ehxplll` was given three cases. Each makes a legal step,
stops `dynamic_osc` 7 edges after its rise for 2 us (LOCK falls 4 periods
later), and then drives a full 4-edge pulse that falls on edge 2, 4 or 9
after the return, so the step lands 6, 8 or 13 edges after the loss and
about 2.0 to 2.3 us after it in time. `tools/run_sim.py unit ehxplll`, with
Icarus 13.0 and Verilator 5.046:

| Model | Step 6 edges after the loss | Step 8 edges after | Step 13 edges after | Result |
|---|---|---|---|---|
| 33029ae, allowance in time | FAIL (model error) | FAIL (model error) | PASS (one model error) | 31 passed, 2 failed |
| dcf115a, allowance in oscillator edges | PASS | PASS | PASS (one model error) | 33 passed, 0 failed |

    ERROR: tb/models/ehxplll.v:224: tb_ehxplll.dynamic.phase_error: step while the PLL is unlocked, 13 oscillator edges after the loss

The top-level fault was reproduced on a scratch clone with a testbench block
that was not committed. The case `train_sdram_outside` (capture trained to
offset -4) ran with an oscillator stop of 20 us after frame 3
(`+disturb_op=8 +disturb_arg=3 +force_ns=20000 +disturb_at_frames=3`), and
the block stopped `clk_osc` once more for 4.84 us, 7 edges after the third
of the four restore pulses had risen.

The block, added to `tb/tb_top.v` after the oscillator on a clone of 33029ae
and of dcf115a and run with `+probe_restore_stop`:

    initial if ($test$plusargs("probe_restore_stop")) begin
        wait (osc_stopped);
        wait (!osc_stopped);
        $display("probe: first stop ended at %0t, capture offset %0d", $realtime, $signed(dut.clocks.capture_offset));
        wait (dut.clocks.capture_pll_reset === 1'b1);
        wait (dut.clocks.capture_pll_reset === 1'b0);
        $display("probe: pll reset ended at %0t, trained offset %0d", $realtime, $signed(dut.clocks.capture_trained_offset));
        repeat ((($signed(dut.clocks.capture_trained_offset) < 0) ? -$signed(dut.clocks.capture_trained_offset) : $signed(dut.clocks.capture_trained_offset)) - 1)
            @(posedge dut.clocks.capture_step);
        $display("probe: last but one restore pulse rose at %0t, offset %0d", $realtime, $signed(dut.clocks.capture_offset));
        repeat (7) @(posedge clk_osc);
        osc_stopped = 1'b1;
        $display("probe: oscillator stopped at %0t", $realtime);
        #4840;
        osc_stopped = 1'b0;
        $display("probe: oscillator restarted at %0t", $realtime);
    end

| Model | Result of the Verilator run |
|---|---|
| 33029ae | 31 passed, 1 failed: `step while the PLL is unlocked` at 1,142,460 ns, 200 ns after the oscillator returned |
| dcf115a | 31 passed, 0 failed. The step lands, the controller resets PLL A and restores offset -4, and the next `SESSION_ACK` carries the same training word (`02fc0203`, capture offset -4, SDRAM state 2) as before the stops |

With the model counting edges and `tb_phase_ctrl.v` left without the counter,
`unit phase_ctrl` fails with `step with no oscillator edge counted in
tb_control::osc_edges` (36 passed, 1 failed).

On the tree of dcf115a, `make -j6 test` passed in 7 min 45 s (256 runs
passed or failed as intended, 323 pytest, 5 of 5 CI planted faults), and so
did the gate-level smoke run (`make gate`, 15 passed, 96.6 s of simulation)
and the four-state run (`make fourstate`, 17 passed, 361.2 s), both of which
load the model through `tb_top`.

`.ci/run` on a clean clone of 3a0ec1c with an empty HOME passed in 7 min
45 s with the same counts.

Not run for this change: the layout and sign-off runs (no RTL, constraint or
flow file changed), the phase sweeps and the full-length cases. No committed
top-level case stops the oscillator during a restore. The probe used a board
trained to a negative offset, and a board trained to a positive one was not
run with it.
