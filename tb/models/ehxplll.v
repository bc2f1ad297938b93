`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP = 1'b0,
    output reg CLKOS = 1'b0,
    output reg CLKOS2 = 1'b0,
    output reg CLKOS3 = 1'b0,
    output reg LOCK = 1'b0,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    import tb_control::*;

    localparam FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    // vco periods between two phase detector edges
    localparam TICKS = CLKFB_DIV * FEEDBACK_DIV;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    // identity for lock drops, from the instance name (pll_a, pll_b, pll_c)
    integer identity = 0;
    integer given;
    real    lock_time = 2000.0;

    // pll c sets clk_usb ahead of its feedback to make up for a clock tree that a zero-delay testbench
    // lacks, so its outputs are delayed by the board's clock arrival, taken modulo the output period so
    // that a stopped reference stops them as before.
    real    clock_tree = 0.0;
    real    bridge_flight = 0.35;
    real    usb_tree = 1.25;

    // dynamic phase of CLKOS in fine steps from the built phase, positive is later
    integer phase_steps = 0;
    bit     phase_known = 1'b1;
    integer applied_steps = 0;
    integer loss_steps = 3;
    real    osc_period = 40.0;

    initial begin : find_identity
        string name;
        string part;
        integer i;
        name = $sformatf("%m");
        for (i = 0; i + 5 <= name.len(); i = i + 1) begin
            part = name.substr(i, i + 4);
            if (part == "pll_a" || part == "PLL_A") identity = 1;
            if (part == "pll_b" || part == "PLL_B") identity = 2;
            if (part == "pll_c" || part == "PLL_C") identity = 3;
        end
        if (identity != 0)
            pll_count[identity] = pll_count[identity] + 1;
        given = $value$plusargs("pll_lock_ns=%f", lock_time);
        given = $value$plusargs("pll_loss_steps=%d", loss_steps);
        given = $value$plusargs("osc_period_ns=%f", osc_period);
        if (identity == 3) begin
            // bridge clock flight, input buffer (0.921 to 0.970 ns in the timing database, 0.95 taken) and
            // the clk_usb tree, 2.55 ns on the nominal board
            given = $value$plusargs("bridge_flight_ns=%f", bridge_flight);
            given = $value$plusargs("usb_tree_ns=%f", usb_tree);
            clock_tree = bridge_flight + 0.95 + usb_tree;
            given = $value$plusargs("pll_c_tree_ns=%f", clock_tree);
        end
    end

    function integer phase_offset;
        phase_offset = phase_steps;
    endfunction

    // reference edges, every CLKI_DIV-th one is a phase detector edge
    real    last_edge = -1.0;
    real    input_period = 0.0;
    real    stable_since = -1.0;
    real    pfd_time = -1.0;
    real    pfd_period = 0.0;
    integer input_count = 0;
    integer pfd_count = 0;
    reg     range_checked = 1'b0;

    wire held = (RST === 1'b1) || (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED");

    always @(posedge CLKI) begin
        if (last_edge >= 0.0) begin
            if (input_period > 0.0 && ($realtime - last_edge > 1.01 * input_period ||
                                       $realtime - last_edge < 0.99 * input_period))
                stable_since = $realtime;
            input_period = $realtime - last_edge;
        end else begin
            stable_since = $realtime;
        end
        last_edge = $realtime;

        if (input_count % CLKI_DIV == 0) begin
            if (pfd_time >= 0.0)
                pfd_period = $realtime - pfd_time;
            pfd_time = $realtime;
            if (pfd_period > 0.0 && !held) begin
                if (!range_checked)
                    check_ranges;
                fork
                    generate_outputs(pfd_count, pfd_period / TICKS);
                join_none
            end
            pfd_count = pfd_count + 1;
        end
        input_count = input_count + 1;
    end

    // lock follows a stable reference after the lock time, and drops at once. A loss is marked by the
    // oscillator edge count, -1 when none is pending.
    longint loss_edge = -1;

    always begin : lock_watch
        #((input_period > 0.0) ? input_period : 10.0);
        if (held || (identity != 0 && pll_drop[identity]) || last_edge < 0.0 ||
            $realtime - last_edge > 4.0 * input_period || stable_since < 0.0) begin
            if (LOCK && RST !== 1'b1)
                lose_phase;
            LOCK = 1'b0;
            stable_since = $realtime;
        end else if ($realtime - stable_since >= lock_time) begin
            LOCK = 1'b1;
        end
        if (identity != 0)
            pll_locked[identity] = LOCK;
    end

    // the phase after a loss of lock is not known to the design, so the model moves it
    task lose_phase;
        begin
            loss_edge = osc_edges;
            if (DPHASE_SOURCE == "ENABLED") begin
                phase_steps = phase_steps + loss_steps;
                phase_known = 1'b0;
            end
        end
    endtask

    // RST returns CLKOS to its built phase
    always @(RST)
        if (RST === 1'b1) begin
            if (PLLRST_ENA != "ENABLED") begin
                $error("%m: RST asserted with PLLRST_ENA disabled");
                model_errors = model_errors + 1;
            end
            loss_edge = -1;
            phase_steps = 0;
            phase_known = 1'b1;
        end

    // dynamic phase steps. A step while unlocked is accepted up to 8 oscillator edges after a loss of lock,
    // because a controller sees the loss only through its synchronizer and finishes a pulse it has begun.
    // The allowance is counted in edges and not in time, since a stopped oscillator adds time but no
    // controller cycles.
    real    step_fall = -1.0e9;
    real    step_rise = -1.0e9;
    real    select_change = -1.0e9;
    reg     step_low = 1'b0;

    function automatic bit too_soon(input real since, input real periods);
        too_soon = $realtime - since < periods * osc_period * 0.995;
    endfunction

    task automatic phase_error(input string message);
        begin
            $error("%m: %0s", message);
            model_errors = model_errors + 1;
        end
    endtask

    always @(PHASESEL0 or PHASESEL1 or PHASEDIR)
        if (DPHASE_SOURCE == "ENABLED") begin
            if (step_low)
                phase_error("PHASESEL or PHASEDIR changed during a PHASESTEP pulse");
            else if (too_soon(step_rise, 4.0))
                phase_error("PHASESEL or PHASEDIR changed within 4 oscillator periods after a step");
            select_change = $realtime;
        end

    always @(negedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED" && PHASESTEP === 1'b0) begin
            if (too_soon(select_change, 4.0))
                phase_error("PHASESEL or PHASEDIR changed within 4 oscillator periods before a step");
            if (too_soon(step_rise, 8.0))
                phase_error("PHASESTEP pulses less than 8 oscillator periods apart");
            step_fall = $realtime;
            step_low = 1'b1;
        end

    always @(posedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED" && PHASESTEP === 1'b1 && step_low) begin
            step_low = 1'b0;
            step_rise = $realtime;
            if (too_soon(step_fall, 4.0))
                phase_error($sformatf("PHASESTEP pulse of %0.1f ns, shorter than 4 oscillator periods",
                                      $realtime - step_fall));
            if (PHASESEL1 !== 1'b0 || PHASESEL0 !== 1'b0)
                phase_error("step with PHASESEL other than CLKOS, which the model does not move");
            if (PHASELOADREG !== 1'b0)
                phase_error("step with PHASELOADREG not held low");
            if (osc_edges == 0)
                phase_error("step with no oscillator edge counted in tb_control::osc_edges");
            if (RST === 1'b1)
                phase_error("step while RST is high");
            else if (!LOCK && loss_edge < 0)
                phase_error("step while the PLL is unlocked and no loss of lock is pending");
            else if (!LOCK && osc_edges - loss_edge > 8)
                phase_error($sformatf("step while the PLL is unlocked, %0d oscillator edges after the loss",
                                      osc_edges - loss_edge));
            phase_steps = PHASEDIR ? phase_steps - 1 : phase_steps + 1;
        end

    task check_ranges;
        real pfd;
        real vco;
        begin
            range_checked = 1'b1;
            pfd = 1000.0 / pfd_period;
            vco = 1000.0 * TICKS / pfd_period;
            if (pfd < 3.125 || pfd > 400.0 || vco < 400.0 || vco > 800.0) begin
                $error("%m: PFD %0.3f MHz or VCO %0.3f MHz outside the ECP5 range", pfd, vco);
                model_errors = model_errors + 1;
            end
        end
    endtask

    // one phase detector interval of every output, phase in vco periods relative to CLKOP
    task automatic generate_outputs(input integer interval, input real vco);
        integer tick;
        integer first;
        real    start;
        real    elapsed;
        begin
            first = interval * TICKS;
            start = $realtime;
            elapsed = 0.0;
            for (tick = first; tick < first + TICKS; tick = tick + 1) begin
                if ((tick - first) * vco > elapsed) begin
                    #((tick - first) * vco - elapsed);
                    elapsed = (tick - first) * vco;
                end
                if (CLKOP_ENABLE == "ENABLED")
                    step(0, tick, CLKOP_DIV, 0, 0, vco);
                if (CLKOS_ENABLE == "ENABLED")
                    step(1, tick, CLKOS_DIV, CLKOS_CPHASE - CLKOP_CPHASE,
                         CLKOS_FPHASE - CLKOP_FPHASE + applied_steps, vco);
                if (CLKOS2_ENABLE == "ENABLED")
                    step(2, tick, CLKOS2_DIV, CLKOS2_CPHASE - CLKOP_CPHASE, CLKOS2_FPHASE - CLKOP_FPHASE, vco);
                if (CLKOS3_ENABLE == "ENABLED")
                    step(3, tick, CLKOS3_DIV, CLKOS3_CPHASE - CLKOP_CPHASE, CLKOS3_FPHASE - CLKOP_FPHASE, vco);
            end
        end
    endtask

    task automatic step(input integer output_index, input integer tick, input integer divider,
              input integer coarse, input integer fine, input real vco);
        integer position;
        integer ticks_fine;
        integer tree_ticks;
        real    delay;
        reg     level;
        reg     change;
        begin
            // a negative fine phase borrows one coarse step
            tree_ticks = $rtoi(clock_tree / vco);
            ticks_fine = fine;
            position = tick - coarse - tree_ticks;
            while (ticks_fine < 0) begin
                ticks_fine = ticks_fine + 8;
                position = position + 1;
            end
            delay = ticks_fine * vco / 8.0 + clock_tree - tree_ticks * vco;
            while (delay >= vco) begin
                delay = delay - vco;
                position = position - 1;
            end
            position = ((position % divider) + divider) % divider;
            change = position == 0 || position == divider / 2;
            level = position == 0;
            if (change)
                case (output_index)
                    0: CLKOP <= #(delay) level;
                    1: CLKOS <= #(delay) level;
                    2: CLKOS2 <= #(delay) level;
                    default: CLKOS3 <= #(delay) level;
                endcase

            // a new CLKOS phase starts at a rising edge, so a step lengthens or shortens one period
            if (output_index == 1 && level && DPHASE_SOURCE == "ENABLED")
                applied_steps = phase_steps;
        end
    endtask

endmodule
