`timescale 1ns / 1ps

module tb_phase_ctrl;

    import tb_control::*;

    reg osc = 1'b0;
    reg bridge = 1'b0;
    reg trainer_clk = 1'b0;

    always #20.0 osc = !osc;
    always @(posedge osc) osc_edges = osc_edges + 1;
    always #5.0 bridge = !bridge;
    always #6.1 trainer_clk = !trainer_clk;

    // a planted fault turns the direction round between controller and pll
    reg wrong_direction = 1'b0;

    // controller and pll of each clock, 0 capture (pll a), 1 usb (pll c)
    reg        request [0:1];
    reg  [7:0] request_offset [0:1];
    reg        request_commit [0:1];
    wire       acknowledge [0:1];
    wire [7:0] offset [0:1];
    wire       trained [0:1];
    wire [7:0] trained_offset [0:1];
    wire       restored [0:1];
    wire       pll_reset [0:1];
    wire       phase_step [0:1];
    wire       phase_direction [0:1];
    wire       lock [0:1];

    initial begin
        request[0] = 1'b0;
        request[1] = 1'b0;
        request_offset[0] = 8'd0;
        request_offset[1] = 8'd0;
        request_commit[0] = 1'b0;
        request_commit[1] = 1'b0;
    end

    phase_ctrl #(.OFFSET_MIN(-6), .OFFSET_MAX(13)) capture_phase (
        .clk(osc), .lock(lock[0]),
        .request(request[0]), .request_offset(request_offset[0]), .request_commit(request_commit[0]),
        .acknowledge(acknowledge[0]), .offset(offset[0]), .trained(trained[0]),
        .trained_offset(trained_offset[0]), .restored(restored[0]),
        .pll_reset(pll_reset[0]), .phase_step(phase_step[0]), .phase_direction(phase_direction[0]));

    phase_ctrl #(.OFFSET_MIN(-7), .OFFSET_MAX(13)) usb_phase (
        .clk(osc), .lock(lock[1]),
        .request(request[1]), .request_offset(request_offset[1]), .request_commit(request_commit[1]),
        .acknowledge(acknowledge[1]), .offset(offset[1]), .trained(trained[1]),
        .trained_offset(trained_offset[1]), .restored(restored[1]),
        .pll_reset(pll_reset[1]), .phase_step(phase_step[1]), .phase_direction(phase_direction[1]));

    wire sdram_clk, capture_clk, usb_feedback, usb_clk;

    EHXPLLL #(
        .PLLRST_ENA("ENABLED"), .DPHASE_SOURCE("ENABLED"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) pll_a (
        .CLKI(osc), .CLKOP(sdram_clk), .CLKOS(capture_clk), .LOCK(lock[0]), .RST(pll_reset[0]), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(phase_direction[0] ^ wrong_direction),
        .PHASESTEP(phase_step[0]), .PHASELOADREG(1'b0));

    EHXPLLL #(
        .PLLRST_ENA("ENABLED"), .DPHASE_SOURCE("ENABLED"),
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(5)
    ) pll_c (
        .CLKI(bridge), .CLKOP(usb_feedback), .CLKOS(usb_clk), .LOCK(lock[1]), .RST(pll_reset[1]), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(phase_direction[1]),
        .PHASESTEP(phase_step[1]), .PHASELOADREG(1'b0));

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*80-1:0] name);
        if (condition) begin
            passed = passed + 1;
            $display("PASS %0s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %0s", name);
        end
    endtask

    function integer model_phase(input integer which);
        model_phase = which == 0 ? pll_a.phase_steps : pll_c.phase_steps;
    endfunction

    function bit model_known(input integer which);
        model_known = which == 0 ? pll_a.phase_known : pll_c.phase_known;
    endfunction

    function integer signed_offset(input integer which);
        signed_offset = $signed(offset[which]);
    endfunction

    // controller offset against the pll phase, whenever the controller holds the pll's phase as known
    integer mismatches [0:1];
    integer resets [0:1];
    reg     shown [0:1];

    initial begin
        mismatches[0] = 0;
        mismatches[1] = 0;
        resets[0] = 0;
        resets[1] = 0;
        shown[0] = 1'b0;
        shown[1] = 1'b0;
    end

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : watch
            always @(negedge osc)
                if (restored[g] && lock[g] && (!model_known(g) || signed_offset(g) != model_phase(g))) begin
                    mismatches[g] = mismatches[g] + 1;
                    if (!shown[g])
                        $display("ERROR controller %0d offset %0d differs from the PLL phase %0d (known %0d) at %0t",
                                 g, signed_offset(g), model_phase(g), model_known(g), $time);
                    shown[g] = 1'b1;
                end

            always @(posedge pll_reset[g])
                resets[g] = resets[g] + 1;
        end
    endgenerate

    task expect_phase(input integer which, input integer value, input [8*60-1:0] name);
        check(restored[which] && signed_offset(which) == value && model_phase(which) == value && model_known(which)
              && mismatches[which] == 0, name);
    endtask

    // trainer side, 4-phase handshake with acknowledge taken through two flops
    reg [1:0] ack_meta [0:1];

    always @(posedge trainer_clk) begin
        ack_meta[0] <= {ack_meta[0][0], acknowledge[0]};
        ack_meta[1] <= {ack_meta[1][0], acknowledge[1]};
    end

    task automatic move(input integer which, input integer value, input commit, output bit answered);
        integer cycles;
        begin
            @(posedge trainer_clk);
            request_offset[which] <= value[7:0];
            request_commit[which] <= commit;
            request[which] <= 1'b1;
            cycles = 0;
            while (!ack_meta[which][1] && cycles < 40000) begin
                @(posedge trainer_clk);
                cycles = cycles + 1;
            end
            answered = ack_meta[which][1];
            request[which] <= 1'b0;
            request_commit[which] <= 1'b0;
            while (ack_meta[which][1] && cycles < 80000) begin
                @(posedge trainer_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    task automatic wait_restored(input integer which);
        integer cycles;
        begin
            cycles = 0;
            while (!restored[which] && cycles < 20000) begin
                @(posedge osc);
                cycles = cycles + 1;
            end
        end
    endtask

    // reset pulse width in oscillator cycles
    real reset_rise = 0.0;
    real reset_width = 0.0;

    always @(posedge pll_reset[0]) reset_rise = $realtime;
    always @(negedge pll_reset[0]) reset_width = ($realtime - reset_rise) / 40.0;

    bit     answered;
    integer earlier_resets;
    integer i;

    initial begin
        if ($test$plusargs("wrong_direction")) begin
            wrong_direction = 1'b1;
            $display("negative test: PHASEDIR inverted between controller and PLL A");
        end

        // first lock at configuration, no reset needed
        wait_restored(0);
        wait_restored(1);
        check(resets[0] == 0 && resets[1] == 0, "first lock without a PLL reset");
        expect_phase(0, 0, "capture at its built phase after configuration");
        expect_phase(1, 0, "usb at its built phase after configuration");
        check(!trained[0] && !trained[1], "untrained after configuration");

        // across the range both ways
        move(0, 13, 1'b0, answered);
        check(answered, "acknowledge for +13");
        expect_phase(0, 13, "capture at +13");
        move(0, -6, 1'b0, answered);
        expect_phase(0, -6, "capture down to -6");
        for (i = -5; i <= 2; i = i + 1)
            move(0, i, 1'b0, answered);
        expect_phase(0, 2, "capture up one step at a time");
        move(1, -7, 1'b0, answered);
        expect_phase(1, -7, "usb at -7");
        move(1, 13, 1'b0, answered);
        expect_phase(1, 13, "usb at +13");

        // clamp
        move(0, 40, 1'b0, answered);
        expect_phase(0, 13, "+40 clamped to +13");
        move(0, -128, 1'b0, answered);
        expect_phase(0, -6, "-128 clamped to -6");
        move(1, -9, 1'b0, answered);
        expect_phase(1, -7, "usb -9 clamped to -7");
        check(!trained[0] && !trained[1], "no commit, still untrained");

        // commit
        move(0, 5, 1'b1, answered);
        expect_phase(0, 5, "capture at +5");
        check(trained[0] && $signed(trained_offset[0]) == 5, "commit sets trained at +5");
        move(0, 9, 1'b0, answered);
        check(trained[0] && $signed(trained_offset[0]) == 5, "a move without commit keeps the trained offset");

        // trainer reset mid-request: the request drops while the move runs, and a new one follows
        @(posedge trainer_clk);
        request_offset[0] <= 8'd0;
        request[0] <= 1'b1;
        repeat (4) @(posedge phase_step[0]);
        request[0] <= 1'b0;
        wait (capture_phase.state == 3'd1);
        repeat (20) @(posedge osc);
        check(!acknowledge[0] && mismatches[0] == 0, "withdrawn request leaves acknowledge low");
        move(0, -2, 1'b0, answered);
        check(answered, "new request after a trainer reset is answered");
        expect_phase(0, -2, "capture at -2 after the trainer reset");

        // loss of lock, restored to the trained offset
        earlier_resets = resets[0];
        pll_drop[1] = 1'b1;
        #1000;
        check(!restored[0], "restored falls at a loss of lock");
        pll_drop[1] = 1'b0;
        wait (pll_reset[0]);
        check(signed_offset(0) == 0, "offset cleared with the PLL reset");
        wait_restored(0);
        check(reset_width > 15.5 && reset_width < 16.5, "PLL reset held 16 oscillator cycles");
        check(resets[0] == earlier_resets + 1, "one PLL reset per loss, its own reset not counted");
        expect_phase(0, 5, "capture back at the trained +5 after a loss of lock");
        repeat (200) @(posedge osc);
        check(resets[0] == earlier_resets + 1 && restored[0], "no further reset after the restore");

        // loss of lock in the middle of a move
        earlier_resets = resets[0];
        @(posedge trainer_clk);
        request_offset[0] <= 8'hFB;
        request[0] <= 1'b1;
        repeat (3) @(posedge phase_step[0]);
        #100;
        pll_drop[1] = 1'b1;
        #500;
        pll_drop[1] = 1'b0;
        wait (!restored[0]);
        wait_restored(0);
        check(resets[0] == earlier_resets + 1, "loss during a move resets the PLL once");
        move(0, -5, 1'b0, answered);
        check(answered, "the interrupted request completes after the restore");
        expect_phase(0, -5, "capture at -5 after the interrupted move");

        // loss of lock on an untrained pll, restored to the built phase
        move(1, 7, 1'b0, answered);
        expect_phase(1, 7, "usb at +7");
        earlier_resets = resets[1];
        pll_drop[3] = 1'b1;
        #300;
        pll_drop[3] = 1'b0;
        wait (!restored[1]);
        wait_restored(1);
        check(resets[1] == earlier_resets + 1, "usb PLL reset once");
        expect_phase(1, 0, "untrained usb back at its built phase");
        check(!trained[1], "usb still untrained");

        // a stopped bridge clock is a loss of lock too
        earlier_resets = resets[1];
        force bridge = 1'b0;
        #2000;
        release bridge;
        wait_restored(1);
        check(resets[1] == earlier_resets + 1, "stopped bridge clock resets PLL C once");
        expect_phase(1, 0, "usb at its built phase after the bridge clock returns");

        check(model_errors == 0, "no PLL model errors");
        check(mismatches[0] == 0 && mismatches[1] == 0, "offset matched the PLL phase throughout");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "phase controller test failed");
        $finish;
    end

    initial begin
        #2_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
