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
    // lacks. its outputs are therefore delayed by the late end of the bridge budget's clock arrival
    // (3.27 ns), taken modulo the output period so that a stopped reference stops them as before.
    real    clock_tree = 0.0;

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
        if (identity == 3) begin
            clock_tree = 3.27;
            given = $value$plusargs("pll_c_tree_ns=%f", clock_tree);
        end
        if (DPHASE_SOURCE == "ENABLED") begin
            $error("%m: dynamic phase shift is not modelled");
            model_errors = model_errors + 1;
        end
    end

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

    // lock follows a stable reference after the lock time, and drops at once
    always begin : lock_watch
        #((input_period > 0.0) ? input_period : 10.0);
        if (held || (identity != 0 && pll_drop[identity]) || last_edge < 0.0 ||
            $realtime - last_edge > 4.0 * input_period || stable_since < 0.0) begin
            LOCK = 1'b0;
            stable_since = $realtime;
        end else if ($realtime - stable_since >= lock_time) begin
            LOCK = 1'b1;
        end
        if (identity != 0)
            pll_locked[identity] = LOCK;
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
                    step(1, tick, CLKOS_DIV, CLKOS_CPHASE - CLKOP_CPHASE, CLKOS_FPHASE - CLKOP_FPHASE, vco);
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
        end
    endtask

endmodule
