`timescale 1ns / 1ps

module tb_phase_ctrl_relock;

    import tb_control::*;

    reg osc = 1'b0;
    reg trainer_clk = 1'b0;

    always #20.0 osc = !osc;
    always @(posedge osc) osc_edges = osc_edges + 1;
    always #6.1 trainer_clk = !trainer_clk;

    reg        request = 1'b0;
    reg  [7:0] request_offset = 8'd0;
    reg        request_commit = 1'b0;
    wire       acknowledge;
    wire [7:0] offset;
    wire       trained;
    wire [7:0] trained_offset;
    wire       restored;
    wire       pll_reset;
    wire       phase_step;
    wire       phase_direction;
    wire       lock;

    phase_ctrl #(.OFFSET_MIN(-6), .OFFSET_MAX(13)) capture_phase (
        .clk(osc), .lock(lock),
        .request(request), .request_offset(request_offset), .request_commit(request_commit),
        .acknowledge(acknowledge), .offset(offset), .trained(trained),
        .trained_offset(trained_offset), .restored(restored),
        .pll_reset(pll_reset), .phase_step(phase_step), .phase_direction(phase_direction));

    wire sdram_clk, capture_clk;

    EHXPLLL #(
        .PLLRST_ENA("ENABLED"), .DPHASE_SOURCE("ENABLED"),
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) pll_a (
        .CLKI(osc), .CLKOP(sdram_clk), .CLKOS(capture_clk), .LOCK(lock), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(phase_direction),
        .PHASESTEP(phase_step), .PHASELOADREG(1'b0));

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

    function integer signed_offset(input integer dummy);
        signed_offset = $signed(offset);
    endfunction

    task wait_restored;
        integer cycles;
        begin
            cycles = 0;
            while (!restored && cycles < 20000) begin
                @(posedge osc);
                cycles = cycles + 1;
            end
        end
    endtask

    reg [1:0] ack_meta = 2'b00;

    always @(posedge trainer_clk)
        ack_meta <= {ack_meta[0], acknowledge};

    task move(input integer value, input commit);
        integer cycles;
        begin
            @(posedge trainer_clk);
            request_offset <= value[7:0];
            request_commit <= commit;
            request <= 1'b1;
            cycles = 0;
            while (!ack_meta[1] && cycles < 40000) begin
                @(posedge trainer_clk);
                cycles = cycles + 1;
            end
            request <= 1'b0;
            request_commit <= 1'b0;
            while (ack_meta[1] && cycles < 80000) begin
                @(posedge trainer_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    // controller state codes
    localparam [2:0] WAIT_LOCK = 3'd0;

    integer resets = 0;

    always @(posedge pll_reset)
        resets = resets + 1;

    task expect_phase(input integer value, input [8*70-1:0] name);
        check(restored && signed_offset(0) == value && pll_a.phase_steps == value && pll_a.phase_known, name);
    endtask

    integer earlier_resets;

    initial begin
        wait_restored;
        move(5, 1'b1);
        expect_phase(5, "trained at +5");

        // loss of lock and the controller's own reset, as in the main bench
        pll_drop[1] = 1'b1;
        #1000;
        pll_drop[1] = 1'b0;
        wait (pll_reset);
        wait (!pll_reset);
        earlier_resets = resets;

        // the pll locks again, and loses lock once more while the controller counts its lock cycles
        wait (lock);
        #50;
        check(capture_phase.state == WAIT_LOCK, "controller still in WAIT_LOCK 50 ns after the relock");
        pll_drop[1] = 1'b1;
        #60;
        pll_drop[1] = 1'b0;
        check(!pll_a.phase_known, "the model took the second loss as a loss of phase");

        wait_restored;
        repeat (20) @(posedge osc);
        check(resets > earlier_resets, "a loss of lock in WAIT_LOCK resets the PLL again");
        $display("controller offset %0d, PLL phase %0d (known %0d), trained offset %0d",
                 signed_offset(0), pll_a.phase_steps, pll_a.phase_known, $signed(trained_offset));
        expect_phase(5, "capture back at the trained +5 after a loss inside WAIT_LOCK");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "phase controller relock test failed");
        $finish;
    end

    initial begin
        #1_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
