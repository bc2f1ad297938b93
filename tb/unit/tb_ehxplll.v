`timescale 1ns / 1ps

module tb_ehxplll;

    import tb_control::*;

    reg osc = 1'b0;
    reg bridge = 1'b0;
    real osc_half = 20.0;
    real bridge_half = 5.0;

    always #(osc_half) osc = !osc;
    always #(bridge_half) bridge = !bridge;

    wire sdram_clk, capture_clk, bus_clk, reference, lock_a;
    wire engine_clk, lock_b;
    wire usb_clk, lock_c;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(15), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(30), .CLKOS3_CPHASE(2), .CLKOS3_FPHASE(0)
    ) pll_a (
        .CLKI(osc), .CLKOP(sdram_clk), .CLKOS(capture_clk), .CLKOS2(bus_clk), .CLKOS3(reference),
        .LOCK(lock_a), .RST(1'b0), .STDBY(1'b0));

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
    ) pll_b (
        .CLKI(reference), .CLKOP(engine_clk), .LOCK(lock_b), .RST(1'b0), .STDBY(1'b0));

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
    ) pll_c (
        .CLKI(bridge), .CLKOP(usb_clk), .LOCK(lock_c), .RST(1'b0), .STDBY(1'b0));

    // a pll with dynamic phase on CLKOS, built 3 vco periods (4 ns) after CLKOP, on its own oscillator
    reg  dynamic_osc = 1'b0;
    reg  dynamic_stopped = 1'b0;
    reg  dynamic_reset = 1'b0;
    reg  dynamic_direction = 1'b0;
    reg  dynamic_select = 1'b0;
    reg  dynamic_step = 1'b1;
    wire dynamic_op, dynamic_os, dynamic_lock;

    always #20.0 dynamic_osc = dynamic_stopped ? 1'b0 : !dynamic_osc;
    always @(posedge dynamic_osc) osc_edges = osc_edges + 1;

    EHXPLLL #(
        .PLLRST_ENA("ENABLED"), .DPHASE_SOURCE("ENABLED"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) dynamic (
        .CLKI(dynamic_osc), .CLKOP(dynamic_op), .CLKOS(dynamic_os), .LOCK(dynamic_lock),
        .RST(dynamic_reset), .STDBY(1'b0), .PHASESEL0(dynamic_select), .PHASESEL1(1'b0),
        .PHASEDIR(dynamic_direction), .PHASESTEP(dynamic_step), .PHASELOADREG(1'b0));

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        if (condition) begin
            passed = passed + 1;
            $display("PASS %0s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %0s", name);
        end
    endtask

    // period of a clock over 100 rising edges, and the delay of its edge after a reference edge
    task measure(output real period, input integer which);
        real first;
        begin
            case (which)
                0: begin @(posedge sdram_clk); first = $realtime; repeat (100) @(posedge sdram_clk); end
                1: begin @(posedge bus_clk); first = $realtime; repeat (100) @(posedge bus_clk); end
                2: begin @(posedge engine_clk); first = $realtime; repeat (100) @(posedge engine_clk); end
                default: begin @(posedge usb_clk); first = $realtime; repeat (100) @(posedge usb_clk); end
            endcase
            period = ($realtime - first) / 100.0;
        end
    endtask

    // one step with its setup, pulse width and hold in oscillator periods
    task step_pll(input direction, input integer setup, input integer width, input integer hold);
        begin
            @(posedge dynamic_osc);
            dynamic_direction <= direction;
            repeat (setup) @(posedge dynamic_osc);
            dynamic_step <= 1'b0;
            repeat (width) @(posedge dynamic_osc);
            dynamic_step <= 1'b1;
            repeat (hold) @(posedge dynamic_osc);
        end
    endtask

    // a legal step, the oscillator stopped 7 edges after its rise, then a full pulse that falls on the
    // given edge after the oscillator returns
    task step_across_stop(input integer fall_edge);
        begin
            step_pll(dynamic_direction, 4, 4, 7);
            dynamic_stopped = 1'b1;
            #2000;
            dynamic_stopped = 1'b0;
            step_pll(dynamic_direction, fall_edge - 1, 4, 1);
        end
    endtask

    reg lock_at_step = 1'b0;

    always @(posedge dynamic_step)
        lock_at_step = dynamic_lock;

    task measure_phase(output real delay);
        real rise;
        begin
            @(posedge dynamic_op);
            rise = $realtime;
            @(posedge dynamic_os);
            delay = $realtime - rise;
        end
    endtask

    // CLKOS periods and edges while the phase moves
    real    os_last = -1.0;
    real    os_shortest = 1.0e9;
    real    os_longest = 0.0;
    integer os_edges = 0;
    integer op_edges = 0;

    always @(posedge dynamic_os) begin
        if (os_last >= 0.0 && dynamic_lock) begin
            if ($realtime - os_last < os_shortest) os_shortest = $realtime - os_last;
            if ($realtime - os_last > os_longest) os_longest = $realtime - os_last;
        end
        os_last = $realtime;
        os_edges = os_edges + 1;
    end

    always @(posedge dynamic_op)
        op_edges = op_edges + 1;

    real period;
    real rise_op;
    real delay;
    real fine = 4.0 / 3.0 / 8.0;
    integer errors_before;
    integer edges_before;
    integer k;
    real offset;
    real expected_engine = 1000.0 / 90.0;
    real tolerance = 0.01;
    integer corrupt = 0;

    function bit near(input real value, input real expected);
        near = value > expected - tolerance && value < expected + tolerance;
    endfunction

    initial begin
        if ($test$plusargs("negative")) begin
            expected_engine = 1000.0 / 91.0;
            $display("negative test: the engine clock is expected at 91 MHz");
        end

        wait (lock_a && lock_b && lock_c);
        check(pll_count[1] == 1 && pll_count[2] == 1 && pll_count[3] == 1, "identity from instance name");

        measure(period, 0);
        check(period > 8.0 - tolerance && period < 8.0 + tolerance, "CLKOP 125 MHz");
        measure(period, 1);
        check(period > 20.0 - tolerance && period < 20.0 + tolerance, "CLKOS2 50 MHz");
        measure(period, 2);
        check(period > expected_engine - tolerance && period < expected_engine + tolerance, "cascaded PLL B 90 MHz");
        measure(period, 3);
        check(period > 10.0 - tolerance && period < 10.0 + tolerance, "PLL C 100 MHz");

        // capture phase, CPHASE one and FPHASE four eighths of a 1.333 ns vco period after CLKOP
        @(posedge sdram_clk);
        rise_op = $realtime;
        @(posedge capture_clk);
        offset = $realtime - rise_op;
        check(offset > 2.0 - tolerance && offset < 2.0 + tolerance, "CLKOS phase 1.5 vco periods");

        // CLKOP edges stay on the reference edges while the oscillator drifts 200 ppm
        osc_half = 20.0 * (1.0 + 200e-6);
        repeat (20) @(posedge osc);
        @(posedge osc);
        rise_op = $realtime;
        @(posedge sdram_clk);
        check($realtime - rise_op < 0.01 && lock_a, "CLKOP tracks a drifting reference");

        // lock drop and return
        pll_drop[2] = 1'b1;
        #100;
        check(!lock_b && lock_a && lock_c, "lock drop of PLL B alone");
        pll_drop[2] = 1'b0;
        #3000;
        check(lock_b, "PLL B relocks");

        // pll c outputs follow the bridge clock by its flight, input buffer and tree, 0.35 + 0.95 + 1.25 ns
        @(posedge bridge);
        rise_op = $realtime;
        @(posedge usb_clk);
        check(near($realtime - rise_op, 2.55), "PLL C delayed by the board clock arrival");

        // a stopped reference drops lock and stops the outputs
        bridge_half = 1.0e6;
        #200;
        check(!lock_c, "PLL C unlocks when its reference stops");

        // dynamic phase, one fine step each way
        wait (dynamic_lock);
        measure_phase(delay);
        check(near(delay, 4.0) && dynamic.phase_offset() == 0, "dynamic CLKOS at its built phase");
        os_shortest = 1.0e9;
        os_longest = 0.0;
        step_pll(1'b0, 4, 4, 4);
        measure_phase(delay);
        check(near(delay, 4.0 + fine) && dynamic.phase_offset() == 1, "PHASEDIR 0 delays CLKOS one fine step");
        check(near(os_longest, 8.0 + fine) && near(os_shortest, 8.0), "a delay step lengthens one period");
        os_shortest = 1.0e9;
        os_longest = 0.0;
        step_pll(1'b1, 4, 4, 4);
        step_pll(1'b1, 4, 4, 4);
        measure_phase(delay);
        check(near(delay, 4.0 - fine) && dynamic.phase_offset() == -1, "PHASEDIR 1 advances CLKOS");
        check(near(os_shortest, 8.0 - fine) && near(os_longest, 8.0), "an advance step shortens one period");

        // across a coarse boundary and back, no CLKOS edge lost or doubled
        edges_before = os_edges - op_edges;
        for (k = 0; k < 14; k = k + 1)
            step_pll(1'b0, 4, 4, 4);
        measure_phase(delay);
        check(near(delay, 4.0 + 13.0 * fine) && dynamic.phase_offset() == 13, "13 fine steps late");
        for (k = 0; k < 19; k = k + 1)
            step_pll(1'b1, 4, 4, 4);
        measure_phase(delay);
        check(near(delay, 4.0 - 6.0 * fine) && dynamic.phase_offset() == -6, "6 fine steps early");
        check(os_edges - op_edges == edges_before, "CLKOS keeps every edge through 33 steps");
        check(model_errors == 0, "legal steps raise no model error");

        // RST returns the built phase and drops lock
        dynamic_reset = 1'b1;
        #640;
        check(!dynamic_lock && dynamic.phase_offset() == 0 && dynamic.phase_known, "RST drops lock and clears the phase");
        dynamic_reset = 1'b0;
        wait (dynamic_lock);
        measure_phase(delay);
        check(near(delay, 4.0), "built phase after RST");

        // illegal steps, each one a model error
        errors_before = model_errors;
        step_pll(1'b0, 4, 2, 8);
        check(model_errors == errors_before + 1, "pulse of 2 oscillator periods is an error");
        errors_before = model_errors;
        step_pll(1'b1, 2, 4, 8);
        check(model_errors == errors_before + 1, "PHASEDIR change 2 periods before a step is an error");
        errors_before = model_errors;
        step_pll(1'b1, 4, 4, 0);
        @(posedge dynamic_osc);
        dynamic_direction <= 1'b0;
        repeat (8) @(posedge dynamic_osc);
        check(model_errors == errors_before + 1, "PHASEDIR change 1 period after a step is an error");
        errors_before = model_errors;
        dynamic_select = 1'b1;
        repeat (8) @(posedge dynamic_osc);
        step_pll(1'b0, 4, 4, 8);
        dynamic_select = 1'b0;
        repeat (8) @(posedge dynamic_osc);
        check(model_errors == errors_before + 1, "step with PHASESEL other than CLKOS is an error");
        errors_before = model_errors;
        dynamic_reset = 1'b1;
        step_pll(1'b0, 4, 4, 4);
        dynamic_reset = 1'b0;
        check(model_errors == errors_before + 1, "step while RST is high is an error");
        errors_before = model_errors;
        step_pll(1'b0, 4, 4, 4);
        check(!dynamic_lock && model_errors == errors_before + 1, "step before the PLL relocks is an error");
        wait (dynamic_lock);

        // loss of lock leaves a phase the design cannot know
        k = dynamic.phase_offset();
        dynamic_stopped = 1'b1;
        #400;
        check(!dynamic_lock && !dynamic.phase_known && dynamic.phase_offset() == k + 3, "loss of lock moves the phase");
        dynamic_stopped = 1'b0;
        wait (dynamic_lock);
        measure_phase(delay);
        check(near(delay, 4.0 + (k + 3) * fine), "CLKOS runs at the moved phase after relock");

        // unlocked steps across an oscillator stop
        errors_before = model_errors;
        step_across_stop(2);
        check(!lock_at_step && model_errors == errors_before, "step 6 edges after a loss across a stop is legal");
        wait (dynamic_lock);
        errors_before = model_errors;
        step_across_stop(4);
        check(!lock_at_step && model_errors == errors_before, "step 8 edges after a loss across a stop is legal");
        wait (dynamic_lock);
        errors_before = model_errors;
        step_across_stop(9);
        check(!lock_at_step && model_errors == errors_before + 1, "step 13 edges after a loss is an error");
        wait (dynamic_lock);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "pll model test failed");
        $finish;
    end

    initial begin
        #1_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
