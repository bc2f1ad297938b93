`timescale 1ns / 1ps

`ifndef SDRAM_MEM_BITS
`define SDRAM_MEM_BITS 25
`endif

module tb_top #(
    parameter GOLDEN = 1,
    parameter BUSY_TIMEOUT = 200000000,
    parameter PROG_PULSE = 1000,
    parameter [31:0] CONFIRM_TIMEOUT = 32'd3000000000
);

    import tb_control::*;

    // oscillator, 25 MHz with an optional offset in ppm
    real osc_ppm = 0.0;
    real osc_half = 20.0;
    reg  clk_osc = 1'b0;
    integer given;

    initial begin
        given = $value$plusargs("osc_ppm=%f", osc_ppm);
        osc_half = 20.0 * (1.0 + osc_ppm * 1.0e-6);
    end

    // held low while the testbench stops the oscillator
    reg osc_stopped = 1'b0;
    reg sdram_forced = 1'b0;

    always #(osc_half) clk_osc = osc_stopped ? 1'b0 : !clk_osc;
    always @(posedge clk_osc) osc_edges = osc_edges + 1;

    // board reset, released after power-up and pulsed by the host script
    reg  power_on_n = 1'b0;
    reg  sweep_board_reset = 1'b0;
    wire board_rst_n;
    wire rst_n = power_on_n && board_rst_n && !sweep_board_reset;

    initial #500 power_on_n = 1'b1;

    // device
    wire        sd0_clk, sd0_cke, sd0_ras_n, sd0_cas_n, sd0_we_n;
    wire [1:0]  sd0_ba;
    wire [12:0] sd0_a;
    wire [3:0]  sd0_dqm;
    wire [31:0] sd0_dq;
    wire        sd1_clk, sd1_cke, sd1_ras_n, sd1_cas_n, sd1_we_n;
    wire [1:0]  sd1_ba;
    wire [12:0] sd1_a;
    wire [3:0]  sd1_dqm;
    wire [31:0] sd1_dq;
    wire        sd2_clk, sd2_cke, sd2_ras_n, sd2_cas_n, sd2_we_n;
    wire [1:0]  sd2_ba;
    wire [12:0] sd2_a;
    wire [3:0]  sd2_dqm;
    wire [31:0] sd2_dq;
    wire        sd3_clk, sd3_cke, sd3_ras_n, sd3_cas_n, sd3_we_n;
    wire [1:0]  sd3_ba;
    wire [12:0] sd3_a;
    wire [3:0]  sd3_dqm;
    wire [31:0] sd3_dq;

    wire        usb_clk;
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    wire        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_rst_n;
    wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
    wire        prog_n;
    wire [7:0]  led;
    wire        uart_tx;

`ifdef NETLIST
    mxv_top dut (
`else
    mxv_top #(.GOLDEN(GOLDEN), .BUSY_TIMEOUT(BUSY_TIMEOUT), .PROG_PULSE(PROG_PULSE),
              .CONFIRM_TIMEOUT(CONFIRM_TIMEOUT)) dut (
`endif
        .clk_osc(clk_osc),
        .rst_n(rst_n),

        .sd0_clk(sd0_clk), .sd0_cke(sd0_cke), .sd0_ras_n(sd0_ras_n), .sd0_cas_n(sd0_cas_n),
        .sd0_we_n(sd0_we_n), .sd0_ba(sd0_ba), .sd0_a(sd0_a), .sd0_dqm(sd0_dqm), .sd0_dq(sd0_dq),
        .sd1_clk(sd1_clk), .sd1_cke(sd1_cke), .sd1_ras_n(sd1_ras_n), .sd1_cas_n(sd1_cas_n),
        .sd1_we_n(sd1_we_n), .sd1_ba(sd1_ba), .sd1_a(sd1_a), .sd1_dqm(sd1_dqm), .sd1_dq(sd1_dq),
        .sd2_clk(sd2_clk), .sd2_cke(sd2_cke), .sd2_ras_n(sd2_ras_n), .sd2_cas_n(sd2_cas_n),
        .sd2_we_n(sd2_we_n), .sd2_ba(sd2_ba), .sd2_a(sd2_a), .sd2_dqm(sd2_dqm), .sd2_dq(sd2_dq),
        .sd3_clk(sd3_clk), .sd3_cke(sd3_cke), .sd3_ras_n(sd3_ras_n), .sd3_cas_n(sd3_cas_n),
        .sd3_we_n(sd3_we_n), .sd3_ba(sd3_ba), .sd3_a(sd3_a), .sd3_dqm(sd3_dqm), .sd3_dq(sd3_dq),

        .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n), .usb_rst_n(usb_rst_n),

        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),

        .prog_n(prog_n), .led(led), .uart_tx(uart_tx), .uart_rx(1'b1)
    );

    // models
    sdram_model #(.CHANNEL(0), .MEM_BITS(`SDRAM_MEM_BITS)) sdram0 (
        .clk(sd0_clk), .cke(sd0_cke), .ras_n(sd0_ras_n), .cas_n(sd0_cas_n), .we_n(sd0_we_n),
        .ba(sd0_ba), .a(sd0_a), .dqm(sd0_dqm), .dq(sd0_dq));

    sdram_model #(.CHANNEL(1), .MEM_BITS(`SDRAM_MEM_BITS)) sdram1 (
        .clk(sd1_clk), .cke(sd1_cke), .ras_n(sd1_ras_n), .cas_n(sd1_cas_n), .we_n(sd1_we_n),
        .ba(sd1_ba), .a(sd1_a), .dqm(sd1_dqm), .dq(sd1_dq));

    sdram_model #(.CHANNEL(2), .MEM_BITS(`SDRAM_MEM_BITS)) sdram2 (
        .clk(sd2_clk), .cke(sd2_cke), .ras_n(sd2_ras_n), .cas_n(sd2_cas_n), .we_n(sd2_we_n),
        .ba(sd2_ba), .a(sd2_a), .dqm(sd2_dqm), .dq(sd2_dq));

    sdram_model #(.CHANNEL(3), .MEM_BITS(`SDRAM_MEM_BITS)) sdram3 (
        .clk(sd3_clk), .cke(sd3_cke), .ras_n(sd3_ras_n), .cas_n(sd3_cas_n), .we_n(sd3_we_n),
        .ba(sd3_ba), .a(sd3_a), .dqm(sd3_dqm), .dq(sd3_dq));

    // a reset of the sdram domain (reset pin, PLL A lock, forced, oscillator stop) stops the
    // controllers, so the refresh gap counts again from their next initialisation
    wire sdram_domain_reset = !rst_n || pll_drop[1] || sdram_forced || osc_stopped;

    always @(posedge sdram_domain_reset) begin
        sdram0.refresh_check_paused = 1'b1;
        sdram1.refresh_check_paused = 1'b1;
        sdram2.refresh_check_paused = 1'b1;
        sdram3.refresh_check_paused = 1'b1;
    end

`ifndef NETLIST
    // forced domain resets and the reset checks, by hierarchical name, so not in the gate-level run
    integer reset_errors = 0;
    integer first_accesses = 0;
    integer negative_reset = 0;

    task reset_error(input [8*96-1:0] text);
        begin
            reset_errors = reset_errors + 1;
            if (reset_errors <= 10)
                $display("ERROR reset check at %0t: %0s", $time, text);
        end
    endtask

    initial given = $value$plusargs("force_ns=%f", force_ns);

    // +force_phase_ns places a forced sdram reset that far after a rising edge of clk_sdram
    real force_phase = -1.0;

    initial given = $value$plusargs("force_phase_ns=%f", force_phase);

    always @(dut.rst_usb or dut.host_fifo_arst)
        usb_side_reset = dut.rst_usb !== 1'b0 || dut.host_fifo_arst !== 1'b0;

    // the sdram domain alone: its synchronizers, the channel fifos and the engine hold, as arst_sdram
    // would set them, while the bus domain runs on
    task force_sdram_reset;
        begin
            if (force_phase >= 0.0) begin
                @(posedge dut.clk_sdram);
                #(force_phase);
                $display("sdram domain reset forced %0.3f ns after a clk_sdram edge at %0t, streams %b", force_phase,
                         $time, {dut.channel3.controller.stream_active, dut.channel2.controller.stream_active,
                                 dut.channel1.controller.stream_active, dut.channel0.controller.stream_active});
            end
            sdram_forced = 1'b1;
            force dut.clocks.sdram_reset.stages = 3'b111;
            force dut.channel_resets[0].sdram_reset.stages = 3'b111;
            force dut.channel_resets[1].sdram_reset.stages = 3'b111;
            force dut.channel_resets[2].sdram_reset.stages = 3'b111;
            force dut.channel_resets[3].sdram_reset.stages = 3'b111;
            force dut.channel_fifo_arst = 1'b1;
            force dut.clocks.engine_hold = 1'b1;
            #(force_ns);
            release dut.clocks.sdram_reset.stages;
            release dut.channel_resets[0].sdram_reset.stages;
            release dut.channel_resets[1].sdram_reset.stages;
            release dut.channel_resets[2].sdram_reset.stages;
            release dut.channel_resets[3].sdram_reset.stages;
            release dut.channel_fifo_arst;
            release dut.clocks.engine_hold;
            sdram_forced = 1'b0;
        end
    endtask

    // the bus domain alone, while the engine holds a read of BUS_ID, so that the request is there in
    // the first bus cycle after the reset
    reg bus_first_armed = 1'b0;
    integer bus_resets = 0;
    integer bus_first_served = 0;

    task force_bus_reset;
        real started;
        begin
            started = $realtime;
            while (!(dut.bus_req === 1'b1 && dut.bus_we === 1'b0 && dut.bus_addr === 16'h1000) &&
                   $realtime - started < 100000.0)
                #10;
            if (dut.bus_req !== 1'b1) begin
                reset_error("no read of BUS_ID came within 100 us to force the bus reset under");
            end else begin
                force dut.clocks.bus_reset.stages = 3'b111;
                #(force_ns);
                bus_first_armed = 1'b1;
                bus_resets = bus_resets + 1;
                release dut.clocks.bus_reset.stages;
            end
        end
    endtask

    // oscillator stop: every PLL A output stops, so the bus clock is not there to clock usb_rst_n
    task stop_oscillator;
        real stopped_at;
        real released_at;
        begin
            osc_stopped = 1'b1;
            stopped_at = $realtime;
            wait (dut.lock_a !== 1'b1);
            #1000;
            if (usb_rst_n !== 1'b0)
                reset_error("usb_rst_n is not low 1 us after PLL A lost lock with the bus clock stopped");
            if ($realtime - stopped_at < force_ns)
                #(force_ns - ($realtime - stopped_at));
            if (usb_rst_n !== 1'b0)
                reset_error("usb_rst_n is not low at the end of the oscillator stop");
            osc_stopped = 1'b0;

            wait (dut.rst_bus === 1'b0);
            released_at = $realtime;
            fork : bridge_release
                wait (usb_rst_n === 1'b1);
                #2000000;
            join_any
            disable bridge_release;
            if (usb_rst_n !== 1'b1)
                reset_error("usb_rst_n still low 2 ms after the bus domain left reset");
            else if ($realtime - released_at < 999000.0 || $realtime - released_at > 1001000.0)
                reset_error("usb_rst_n did not rise 50,000 bus cycles after the bus domain left reset");
            else
                $display("usb_rst_n rose %0.0f ns after the bus domain left reset", $realtime - released_at);
        end
    endtask

    always begin
        wait (force_busy);
        case (force_kind)
            1: force_sdram_reset;
            2: force_bus_reset;
            3: stop_oscillator;
            default: reset_error("unknown forced reset");
        endcase
        force_busy = 1'b0;
    end

    // a port takes no transfer at a rising edge if its reset was high at the falling edge before the
    // previous rising edge, since synchronous resets act one edge after the asynchronous assertion.
    // the samples start low, so the outputs are not judged before the first edge has reset them.
    reg usb_reset_late = 1'b0, usb_reset_early = 1'b0, usb_reset_now = 1'b1;
    reg rx_reset_late = 1'b0, rx_reset_early = 1'b0;
    reg usb_first_armed = 1'b0;
    reg usb_first_done = 1'b0;
    integer first_access = 0;

    initial given = $value$plusargs("first_access=%d", first_access);

    always @(negedge usb_clk) begin
        usb_reset_early = usb_reset_late;
        usb_reset_late = dut.rst_usb !== 1'b0;
        rx_reset_early = rx_reset_late;
        rx_reset_late = usb_side_reset;
    end

    always @(posedge usb_clk) begin
        if (rx_reset_early && usb_rd_n !== 1'b1 && usb_oe_n !== 1'b1 && usb_rxf_n === 1'b0)
            reset_error("bridge word read while the usb domain or the receive fifo was in reset");
        if (usb_reset_early && usb_wr_n !== 1'b1 && usb_txe_n === 1'b0)
            reset_error("bridge word written while the usb domain was in reset");

        // the bridge holds the host's next frame when the usb domain leaves reset after a disturbance
        if (first_access && bridge.disturbed && !usb_first_done && usb_reset_now && dut.rst_usb === 1'b0)
            usb_first_armed = 1'b1;
        if (usb_first_armed) begin
            usb_first_armed = 1'b0;
            usb_first_done = 1'b1;
            if (usb_rxf_n === 1'b0) begin
                first_accesses = first_accesses + 1;
                $display("bridge word waiting in the first bridge cycle after the usb reset, at %0t", $time);
            end else begin
                reset_error("no bridge word waiting in the first bridge cycle after the usb reset");
            end
        end
        usb_reset_now = dut.rst_usb !== 1'b0;
    end

    // register bus
    reg bus_reset_late = 1'b0, bus_reset_early = 1'b0, bus_reset_now = 1'b1;
    reg bus_first_waiting = 1'b0;

    always @(negedge dut.clk_bus) begin
        bus_reset_early = bus_reset_late;
        bus_reset_late = dut.rst_bus !== 1'b0;
    end

    always @(posedge dut.clk_bus) begin
        if (bus_reset_early && dut.bus_ack !== 1'b0)
            reset_error("register acknowledge while the bus domain was in reset");

        if (bus_first_armed && bus_reset_now && dut.rst_bus === 1'b0) begin
            bus_first_armed = 1'b0;
            if (dut.bus_req === 1'b1)
                bus_first_waiting = 1'b1;
            else
                reset_error("no register request in the first bus cycle after the bus reset");
        end
        if (bus_first_waiting && dut.bus_ack === 1'b1) begin
            bus_first_waiting = 1'b0;
            if (dut.bus_rdata === (32'h4255_5331 ^ (negative_reset == 5))) begin
                first_accesses = first_accesses + 1;
                bus_first_served = bus_first_served + 1;
                $display("register read in the first bus cycle after the bus reset served with BUS_ID, at %0t", $time);
            end else begin
                reset_error("register read in the first bus cycle after the bus reset not served with BUS_ID");
                $display("      read %h", dut.bus_rdata);
            end
        end
        bus_reset_now = dut.rst_bus !== 1'b0;
    end

    // aux command port of each channel, blocked while its controller or its fifos are in reset
    // each fifo side takes its own domain's reset request, fifo_arst the sdram side and arst_engine the engine side
    wire [3:0] command_reset = {
        dut.channel3.rst_sdram !== 1'b0 || dut.channel3.fifo_arst !== 1'b0 || dut.channel3.arst_engine !== 1'b0,
        dut.channel2.rst_sdram !== 1'b0 || dut.channel2.fifo_arst !== 1'b0 || dut.channel2.arst_engine !== 1'b0,
        dut.channel1.rst_sdram !== 1'b0 || dut.channel1.fifo_arst !== 1'b0 || dut.channel1.arst_engine !== 1'b0,
        dut.channel0.rst_sdram !== 1'b0 || dut.channel0.fifo_arst !== 1'b0 || dut.channel0.arst_engine !== 1'b0};
    wire [3:0] command_taken = {
        dut.channel3.aux_valid !== 1'b0 && dut.channel3.aux_ready !== 1'b0,
        dut.channel2.aux_valid !== 1'b0 && dut.channel2.aux_ready !== 1'b0,
        dut.channel1.aux_valid !== 1'b0 && dut.channel1.aux_ready !== 1'b0,
        dut.channel0.aux_valid !== 1'b0 && dut.channel0.aux_ready !== 1'b0};
    reg [3:0] command_reset_late = 4'h0, command_reset_early = 4'h0;

    always @(negedge dut.clk_engine) begin
        command_reset_early = command_reset_late;
        command_reset_late = command_reset;
    end

    always @(posedge dut.clk_engine)
        if (|(command_reset_early & command_taken))
            reset_error("aux command taken while its controller or fifos were in reset");

    // the flash clock pin changes only at a rising edge of the bus clock, also when the bus domain reset
    // is asserted between edges. +flash_bus_reset=n forces that reset +flash_reset_delay_ns after the nth
    // rising edge of the flash clock, and +negative_reset=9 tristates the pin at the same moment, as a
    // tristate taken straight from rst_bus did.
    real    bus_edge = -1.0;
    integer flash_bus_reset = 0;
    real    flash_reset_delay = 5.0;

    initial begin
        given = $value$plusargs("flash_bus_reset=%d", flash_bus_reset);
        given = $value$plusargs("flash_reset_delay_ns=%f", flash_reset_delay);
    end

    always @(posedge dut.clk_bus)
        bus_edge = $realtime;

    always @(flash_clock)
        if (bus_edge >= 0.0 && $realtime != bus_edge)
            reset_error("flash clock pin changed between two bus clock edges");

    initial begin
        #1;
        if (flash_bus_reset || negative_reset == 9) begin
            repeat (flash_bus_reset > 1 ? flash_bus_reset : 1)
                @(posedge flash_clock);
            #(flash_reset_delay);
            $display("bus domain reset forced %0.2f ns after rising edge %0d of the flash clock, at %0t",
                     flash_reset_delay, flash_bus_reset, $time);
            force dut.clocks.bus_reset.stages = 3'b111;
            if (negative_reset == 9)
                force dut.flash.clock_tristate = 2'b11;
            #200;
            release dut.clocks.bus_reset.stages;
            release dut.flash.clock_tristate;
        end
    end

    // +not_ready=1 holds channel 1's initialised flag low in the engine domain, so image_ready must
    // read clear in BOOT_STATUS while the other channels and the plls are up
    integer not_ready = 0;

    initial begin
        given = $value$plusargs("not_ready=%d", not_ready);
        if (not_ready) begin
            $display("channel 1 held not ready in the engine domain");
            force dut.channel1.ready_sync.stable = 1'b0;
        end
    end

    // with +first_command, a WRITE to channel 1 waits at the command port from the first engine
    // cycle after each reset of the channel's controller or fifos, until it is taken
    localparam [24:0] COMMAND_BASE = 25'h1FFFF00;

    integer    first_command = 0;
    integer    commands_offered = 0;
    integer    commands_taken = 0;
    reg        command_blocked = 1'b1;
    reg        command_offered = 1'b0;
    reg        command_accepted = 1'b0;
    reg [63:0] command_word = 64'h0;
    reg [31:0] command_done = 32'h0;
    real       command_since;

    initial given = $value$plusargs("first_command=%d", first_command);

    always @(posedge dut.clk_engine) begin
        command_accepted = command_offered && command_taken[1];
        if (command_offered && !command_accepted && $realtime - command_since > 400000.0) begin
            reset_error("aux command after the reset not taken within 400 us");
            command_offered = 1'b0;
            release dut.channel1.aux_valid;
            release dut.channel1.aux_cmd;
        end
    end

    always @(negedge dut.clk_engine) begin
        if (command_accepted) begin
            command_accepted = 1'b0;
            command_offered = 1'b0;
            commands_taken = commands_taken + 1;
            command_done[(commands_offered - 1) % 32] = 1'b1;
            release dut.channel1.aux_valid;
            release dut.channel1.aux_cmd;
        end
        if (first_command && command_blocked && !command_reset[1] && !command_offered) begin
            command_word = {4'h1, 3'b000, COMMAND_BASE + commands_offered[24:0], 32'hC0DE_0000 + commands_offered};
            force dut.channel1.aux_cmd = command_word;
            force dut.channel1.aux_valid = 1'b1;
            command_offered = 1'b1;
            command_since = $realtime;
            commands_offered = commands_offered + 1;
        end
        command_blocked = command_reset[1];
    end

    // training bypasses, which leave a phase at its built value so that a case can show it failing.
    // the capture trainer is held in its idle step from configuration with the channels released, so
    // its state reads NOT_TRAINED. the bridge trainer passes every word on as after a sweep.
    integer sdram_train_bypass = 0;
    integer bridge_train_bypass = 0;

    initial begin
        if ($test$plusargs("sdram_train_bypass")) begin
            sdram_train_bypass = 1;
            given = $value$plusargs("sdram_train_bypass=%d", sdram_train_bypass);
        end
        if ($test$plusargs("bridge_train_bypass")) begin
            bridge_train_bypass = 1;
            given = $value$plusargs("bridge_train_bypass=%d", bridge_train_bypass);
        end
        if (sdram_train_bypass) begin
            $display("capture training bypassed, clk_capture stays at its built phase");
            force dut.sdram_training.phase = 4'd15;
            force dut.sdram_training.hold = 1'b0;
            force dut.sdram_training.ok = 1'b1;
            force dut.host.sdram_trained = 1'b1;
        end
        if (bridge_train_bypass) begin
            $display("bridge training bypassed, clk_usb stays at its built phase");
            force dut.host.trainer.step = 4'd11;
        end
    end

    // +sdram_final_fail=1 closes the window of every SDRAM model once the channels have initialised again
    // at the chosen offset, so that only the final check of the capture training fails
    integer sdram_final_fail = 0;

    initial begin
        given = $value$plusargs("sdram_final_fail=%d", sdram_final_fail);
        if (sdram_final_fail) begin
            wait (dut.sdram_training.phase == 4'd7);
            $display("SDRAM window closed before the final check, at %0t", $time);
            sdram0.window_zero = 1'b1;
            sdram1.window_zero = 1'b1;
            sdram2.window_zero = 1'b1;
            sdram3.window_zero = 1'b1;
        end
    end

    // phase controllers against the PLL models, judged while each controller is idle
    function phase_agrees(input integer controller);
        if (controller == 1)
            phase_agrees = $signed(dut.clocks.capture_phase.offset) == dut.clocks.pll_a.phase_steps &&
                           dut.clocks.pll_a.phase_known;
        else
            phase_agrees = $signed(dut.clocks.usb_phase.offset) == dut.clocks.pll_c.phase_steps &&
                           dut.clocks.pll_c.phase_known;
    endfunction

    function controller_idle(input integer controller);
        if (controller == 1)
            controller_idle = dut.clocks.capture_phase.state == 3'd1 && dut.lock_a === 1'b1;
        else
            controller_idle = dut.clocks.usb_phase.state == 3'd1 && dut.lock_c === 1'b1;
    endfunction

    integer phase_checks = 0;

    task check_phase(input integer controller, input [8*40-1:0] when);
        real started;
        begin
            started = $realtime;
            while (!controller_idle(controller) && $realtime - started < 1000000.0)
                #40;
            phase_checks = phase_checks + 1;
            if (!controller_idle(controller)) begin
                reset_error("a phase controller was not idle within 1 ms");
                $display("      %0s controller %0d", when, controller);
            end else if (!phase_agrees(controller)) begin
                reset_error("a phase controller's offset differs from its PLL's phase");
                if (controller == 1)
                    $display("      %0s capture offset %0d, PLL A phase %0d, known %b", when,
                             $signed(dut.clocks.capture_phase.offset), dut.clocks.pll_a.phase_steps,
                             dut.clocks.pll_a.phase_known);
                else
                    $display("      %0s bridge offset %0d, PLL C phase %0d, known %b", when,
                             $signed(dut.clocks.usb_phase.offset), dut.clocks.pll_c.phase_steps,
                             dut.clocks.pll_c.phase_known);
            end
        end
    endtask

    // +sweep_reset disturbs the first capture sweep once, at sweep step +sweep_offset (offset -6 + k):
    // 1 board reset, 2 sdram domain reset, 3 bus domain reset, 4 PLL A loss of lock, 5 PLL C loss of
    // lock. The event comes while the channels read at that step, or with +sweep_in_move=1 during the
    // first PHASESTEP pulse of the move to it. +sweep_bridge=1 places it in the first bridge sweep that
    // reads preamble words at step k (offset -7 + k) instead. +negative_reset=10 clears the offset of
    // the swept phase's controller at the event, as a controller with a logic reset would.
    integer sweep_reset = 0;
    integer sweep_offset = 0;
    integer sweep_in_move = 0;
    integer sweep_bridge = 0;
    reg     sweep_event_done = 1'b0;

    wire sweep_reading = dut.sdram_training.state == 3'd1 && dut.sdram_training.phase == 4'd12 &&
                         dut.sdram_training.resume == 4'd4;
    wire sweep_moving = dut.sdram_training.state == 3'd1 && dut.sdram_training.phase == 4'd10 &&
                        dut.sdram_training.resume == 4'd4 && dut.clocks.capture_phase.state == 3'd4;
    wire bridge_reading = dut.host.trainer.step == 4'd6 && dut.host.trainer.words != 9'd0;

    initial begin
        given = $value$plusargs("sweep_reset=%d", sweep_reset);
        given = $value$plusargs("sweep_offset=%d", sweep_offset);
        given = $value$plusargs("sweep_in_move=%d", sweep_in_move);
        given = $value$plusargs("sweep_bridge=%d", sweep_bridge);
        if (sweep_reset != 0) begin
            if (sweep_bridge)
                wait (bridge_reading && $signed(dut.host.trainer.target) == sweep_offset - 7);
            else
                wait ((sweep_in_move ? sweep_moving : sweep_reading) && dut.sdram_training.index == sweep_offset);
            $display("sweep event %0d at %0s sweep step %0d, capture offset %0d, PLL A phase %0d, bridge offset %0d, PLL C phase %0d, at %0t",
                     sweep_reset, sweep_bridge ? "bridge" : "capture", sweep_offset,
                     $signed(dut.clocks.capture_phase.offset), dut.clocks.pll_a.phase_steps,
                     $signed(dut.clocks.usb_phase.offset), dut.clocks.pll_c.phase_steps, $time);
            sweep_event_done = 1'b1;
            if (negative_reset == 10 && sweep_bridge)
                dut.clocks.usb_phase.offset = 8'd0;
            else if (negative_reset == 10)
                dut.clocks.capture_phase.offset = 8'd0;
            case (sweep_reset)
                1: begin
                    sweep_board_reset = 1'b1;
                    #1000;
                    sweep_board_reset = 1'b0;
                end
                2: force_sdram_reset;
                3: begin
                    force dut.clocks.bus_reset.stages = 3'b111;
                    #(force_ns);
                    release dut.clocks.bus_reset.stages;
                end
                4: begin
                    pll_drop[1] = 1'b1;
                    #2000;
                    pll_drop[1] = 1'b0;
                end
                5: begin
                    pll_drop[3] = 1'b1;
                    #2000;
                    pll_drop[3] = 1'b0;
                end
                default: reset_error("unknown sweep event");
            endcase
            #1000;
            check_phase(sweep_bridge ? 3 : 1, "after the sweep event");
            $display("capture offset %0d, PLL A phase %0d, bridge offset %0d, PLL C phase %0d after the sweep event, at %0t",
                     $signed(dut.clocks.capture_phase.offset), dut.clocks.pll_a.phase_steps,
                     $signed(dut.clocks.usb_phase.offset), dut.clocks.pll_c.phase_steps, $time);
        end
    end

    // +engine_reset_skew=C releases channel C's own engine reset one clk_engine cycle after the top
    // level's synchronizers at every release, as two synchronizers can on the device. The force starts
    // in the last cycle that the synchronizer holds the reset, so the net never glitches.
    // +negative_reset=11 forces a cycle too early, which leaves the release unskewed.
    integer engine_reset_skew = -1;
    integer skew_forces = 0;
    integer skewed_releases = 0;
    reg     skew_seen = 1'b0;

    function [2:0] channel_engine_stages(input integer channel);
        case (channel)
            0: channel_engine_stages = dut.channel0.engine_reset.stages;
            1: channel_engine_stages = dut.channel1.engine_reset.stages;
            2: channel_engine_stages = dut.channel2.engine_reset.stages;
            default: channel_engine_stages = dut.channel3.engine_reset.stages;
        endcase
    endfunction

    function channel_engine_reset(input integer channel);
        case (channel)
            0: channel_engine_reset = dut.channel0.rst_engine;
            1: channel_engine_reset = dut.channel1.rst_engine;
            2: channel_engine_reset = dut.channel2.rst_engine;
            default: channel_engine_reset = dut.channel3.rst_engine;
        endcase
    endfunction

    task hold_engine_reset(input integer channel, input held);
        if (held)
            case (channel)
                0: force dut.channel0.rst_engine = 1'b1;
                1: force dut.channel1.rst_engine = 1'b1;
                2: force dut.channel2.rst_engine = 1'b1;
                default: force dut.channel3.rst_engine = 1'b1;
            endcase
        else
            case (channel)
                0: release dut.channel0.rst_engine;
                1: release dut.channel1.rst_engine;
                2: release dut.channel2.rst_engine;
                default: release dut.channel3.rst_engine;
            endcase
    endtask

    initial begin
        if ($value$plusargs("engine_reset_skew=%d", engine_reset_skew)) begin
            if (engine_reset_skew < 0 || engine_reset_skew > 3) begin
                reset_error("+engine_reset_skew names no channel of the design");
                $display("      +engine_reset_skew=%0d", engine_reset_skew);
            end else begin
                $display("engine reset of channel %0d released one clk_engine cycle late", engine_reset_skew);
            end
        end
    end

    // the synchronizer holds 3'b100 in the cycle before its release edge
    always @(negedge dut.clk_engine)
        if (engine_reset_skew >= 0 && engine_reset_skew <= 3 &&
            channel_engine_stages(engine_reset_skew) == (negative_reset == 11 ? 3'b110 : 3'b100)) begin
            hold_engine_reset(engine_reset_skew, 1'b1);
            skew_forces = skew_forces + 1;
            repeat (negative_reset == 11 ? 1 : 2)
                @(negedge dut.clk_engine);
            hold_engine_reset(engine_reset_skew, 1'b0);
        end

    // reach: a cycle in which the channel is still in reset while the sequencer has left it
    always @(negedge dut.clk_engine)
        if (engine_reset_skew >= 0 && engine_reset_skew <= 3) begin
            if (channel_engine_reset(engine_reset_skew) === 1'b1 && dut.rst_engine_seq === 1'b0) begin
                if (!skew_seen) begin
                    skewed_releases = skewed_releases + 1;
                    $display("channel %0d engine reset released after the sequencer's, at %0t", engine_reset_skew,
                             $time);
                end
                skew_seen = 1'b1;
            end else begin
                skew_seen = 1'b0;
            end
        end

    // +session_read_cut=N drops the lock of PLL C when the dispatcher waits for the register bus in the
    // training read of the Nth SESSION frame, so that the usb domain reset cuts the read. The run fails
    // unless a bus answer then found the cut pending.
    integer session_read_cut = 0;
    integer session_reads = 0;
    integer session_reads_cut = 0;
    reg     session_reading = 1'b0;

    initial given = $value$plusargs("session_read_cut=%d", session_read_cut);

    always @(posedge dut.clk_engine) begin
        if (dut.host.dispatch.state == 5'd20 && !session_reading && dut.host.dispatch.bus_addr == 16'h1006)
            session_reads = session_reads + 1;
        session_reading = dut.host.dispatch.state == 5'd20 || dut.host.dispatch.state == 5'd21;
        if (dut.host.dispatch.state == 5'd21 && dut.host.dispatch.bus_ack === 1'b1 &&
            dut.host.dispatch.stop_read === 1'b1) begin
            session_reads_cut = session_reads_cut + 1;
            $display("training read of SESSION frame %0d stopped by a cut at %0t", session_reads, $time);
        end
    end

    initial begin
        if (session_read_cut > 0) begin
            wait (session_reads == session_read_cut && dut.host.dispatch.state == 5'd21);
            $display("PLL C lock dropped in the training read of SESSION frame %0d at %0t", session_reads, $time);
            pll_drop[3] = 1'b1;
            #2000;
            pll_drop[3] = 1'b0;
        end
    end

    // +free_reach=1 fails the case unless a buffer release found the dispatcher with an answer of its own
    // under way, which BUFFER_FREE then has to wait for
    integer free_reach = 0;
    integer releases_behind_answer = 0;

    initial given = $value$plusargs("free_reach=%d", free_reach);

    always @(negedge dut.clk_engine)
        if (dut.host.dispatch.main_answer === 1'b1 &&
            ((dut.host.dispatch.buf_release[0] === 1'b1 && dut.host.dispatch.buf_state[1:0] == 2'd2) ||
             (dut.host.dispatch.buf_release[1] === 1'b1 && dut.host.dispatch.buf_state[3:2] == 2'd2))) begin
            releases_behind_answer = releases_behind_answer + 1;
            $display("buffer release met an answer under way at %0t", $time);
        end

    // negative tests, each plants one fault that a check above must report
    initial begin
        given = $value$plusargs("negative_reset=%d", negative_reset);
        case (negative_reset)
            1: begin
                wait (bridge.disturbed && !bridge.discarding && usb_rxf_n === 1'b0 && dut.rst_usb === 1'b1);
                @(negedge usb_clk);
                force dut.host.bridge.rd_n_q = 1'b0;
                force dut.host.bridge.oe_n_q = 1'b0;
                repeat (4) @(negedge usb_clk);
                release dut.host.bridge.rd_n_q;
                release dut.host.bridge.oe_n_q;
            end
            2: begin
                wait (dut.rst_bus === 1'b1);
                force dut.registers.bus_ack = 1'b1;
                wait (dut.rst_bus === 1'b0);
                release dut.registers.bus_ack;
            end
            3: begin
                wait (dut.channel1.fifo_arst === 1'b1);
                force dut.channel1.aux_valid = 1'b1;
                force dut.channel1.aux_ready = 1'b1;
                #1000;
                release dut.channel1.aux_valid;
                release dut.channel1.aux_ready;
            end
            7: begin
                wait (osc_stopped);
                force dut.link.usb_rst_n = 1'b1;
                wait (!osc_stopped);
                release dut.link.usb_rst_n;
            end
            // the command pins of channel 1 preset and cke cleared at the assertion, as an asynchronous
            // reset of the i/o registers would do
            8: begin
                wait (dut.channel1.rst_sdram === 1'b0);
                @(posedge dut.channel1.rst_sdram);
                force sd1_cke = 1'b0;
                force sd1_ras_n = 1'b1;
                force sd1_cas_n = 1'b1;
                force sd1_we_n = 1'b1;
                force sd1_dqm = 4'hF;
                @(negedge dut.channel1.rst_sdram);
                release sd1_cke;
                release sd1_ras_n;
                release sd1_cas_n;
                release sd1_we_n;
                release sd1_dqm;
            end
            default: ;
        endcase
    end

    task check_resets(inout integer passed, inout integer failed);
        integer index;
        begin
            if (first_command) begin
                for (index = 0; index < commands_offered && index < 32; index = index + 1)
                    if (command_done[index] &&
                        sdram1.mem_read(COMMAND_BASE + index) !== ((32'hC0DE_0000 + index) ^ (negative_reset == 6))) begin
                        reset_error("a WRITE taken after a reset did not reach the SDRAM");
                        $display("      word %h holds %h", COMMAND_BASE + index, sdram1.mem_read(COMMAND_BASE + index));
                    end
                if (commands_taken < 2)
                    reset_error("fewer than two first-cycle commands were taken");
                $display("first-cycle commands: %0d offered, %0d taken", commands_offered, commands_taken);
            end
            if (first_access && bridge.disturbed && first_accesses == 0)
                reset_error("no first-cycle access was made after the disturbance");
            if (bus_first_served != bus_resets)
                reset_error("a register request pending over a bus reset was not served");
            if (sweep_reset != 0 && !sweep_event_done)
                reset_error("the sweep event point was never reached");
            if (session_read_cut > 0 && session_reads_cut == 0)
                reset_error("the training read of a SESSION frame was never cut");
            if (free_reach) begin
                $display("buffer releases that met an answer under way: %0d", releases_behind_answer);
                if (releases_behind_answer == 0)
                    reset_error("no buffer release met a dispatcher answer under way");
            end
            if (engine_reset_skew >= 0 && engine_reset_skew <= 3) begin
                $display("engine reset skew on channel %0d: %0d releases held, %0d seen after the sequencer's",
                         engine_reset_skew, skew_forces, skewed_releases);
                if (skewed_releases == 0)
                    reset_error("no engine reset release of the skewed channel came after the sequencer's");
            end
            check_phase(1, "at the end");
            check_phase(3, "at the end");
            if (reset_errors == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("ERROR %0d reset check failures", reset_errors);
            end
        end
    endtask
`endif

    bridge_model bridge (
        .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be),
        .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
        .usb_rst_n(usb_rst_n), .board_rst_n(board_rst_n), .done());

    // spi flash, whose contents a case may load, compare and dump for the next simulated reload
    pullup (flash_miso);

    // icarus does not carry a package variable through a port connection, so it is copied here
    reg flash_sck = 1'b0;

    always @(flash_clock)
        flash_sck = flash_clock;

`ifdef NETLIST
    wire flash_bus_clock = 1'b0;
`else
    wire flash_bus_clock = dut.clk_bus;
`endif

    spi_flash_model flash (
        .cs_n(flash_cs_n), .sck(flash_sck), .si(flash_mosi), .wp_n(flash_wp_n), .hold_n(flash_hold_n),
        .so(flash_miso), .bus_clk(flash_bus_clock));

    string  flash_load = "";
    string  flash_dump = "";
    string  flash_expect = "";
    integer reload_expected = 0;
    integer protected_expected = 0;
    integer prog_pulses = 0;
    integer prog_errors = 0;
    integer pulse_cycles = PROG_PULSE;
    real    prog_fall = 0.0;

    initial begin
        given = $value$plusargs("flash_load=%s", flash_load);
        given = $value$plusargs("flash_dump=%s", flash_dump);
        given = $value$plusargs("flash_expect=%s", flash_expect);
        given = $value$plusargs("reload=%d", reload_expected);
        given = $value$plusargs("flash_protected=%d", protected_expected);
        given = $value$plusargs("prog_pulse_cycles=%d", pulse_cycles);
        #1;
        if (flash_load != "")
            flash.load(flash_load);
    end

    // a prog_n pulse ends the run when the case expects the device to reload
    always @(negedge prog_n)
        if (rst_n === 1'b1)
            prog_fall = $realtime;

    always @(posedge prog_n)
        if (rst_n === 1'b1 && prog_fall > 0.0) begin
            prog_pulses = prog_pulses + 1;
            $display("prog_n low for %0.0f ns at %0.0f ns", $realtime - prog_fall, prog_fall);
            // half a bus cycle either way, plus 0.1% for an oscillator offset
            if ($realtime - prog_fall < pulse_cycles * 19.98 - 10.0 || $realtime - prog_fall > pulse_cycles * 20.02 + 10.0) begin
                prog_errors = prog_errors + 1;
                $display("ERROR prog_n pulse is not %0d bus cycles long", pulse_cycles);
            end
            if (reload_expected) begin
                finish_reload;
            end else begin
                prog_errors = prog_errors + 1;
                $display("ERROR prog_n pulsed in a run that expects no reload");
            end
        end

    task check_flash(inout integer passed, inout integer failed);
        integer mismatches;
        begin
            if (flash.violations != 0)
                failed = failed + 1;
            if (prog_errors != 0)
                failed = failed + 1;
            if (flash.protected_ignored == protected_expected) begin
                if (protected_expected != 0)
                    passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("ERROR the flash ignored %0d protected writes, %0d expected", flash.protected_ignored,
                         protected_expected);
            end
            if (flash_expect != "") begin
                flash.read_file(flash_expect, 1'b1, mismatches);
                if (mismatches == 0) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    $display("ERROR %0d flash bytes differ from %0s", mismatches, flash_expect);
                end
            end
            $display("flash: %0d programs, %0d erases, %0d status writes, %0d protected writes ignored, %0d commands cut",
                     flash.programs, flash.erases, flash.status_writes, flash.protected_ignored, flash.cut_commands);
            if (flash_dump != "")
                flash.dump(flash_dump);
        end
    endtask

    // the run stops where the device would start to configure, so the sdram is judged only on its
    // timing checks and the bridge on the frames it has matched so far
    task finish_reload;
        integer passed;
        integer failed;
        begin
            passed = bridge.passed;
            failed = bridge.failed;
            if (prog_errors == 0)
                passed = passed + 1;
            if (bridge.mandatory_open(0)) begin
                failed = failed + 1;
                $display("ERROR the device reloaded with expected frames still missing");
            end
            if (bridge.protocol_errors != 0)
                failed = failed + 1;
            check_sdram(0, 1'b1, sdram0.violations, passed, failed);
            check_sdram(1, 1'b1, sdram1.violations, passed, failed);
            check_sdram(2, 1'b1, sdram2.violations, passed, failed);
            check_sdram(3, 1'b1, sdram3.violations, passed, failed);
            check_flash(passed, failed);
            if (model_errors != 0) begin
                failed = failed + 1;
                $display("ERROR %0d errors in the PLL models", model_errors);
            end
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "top-level case failed");
            $finish;
        end
    endtask

    uart_monitor uart (.rx(uart_tx), .quiet(!rst_n || pll_drop != 3'b000));

    // four-state check of the control outputs, armed 2 us after reset and every PLL lock
    wire [31:0] controls = {
        sd0_clk, sd0_cke, sd0_ras_n, sd0_cas_n, sd0_we_n,
        sd1_clk, sd1_cke, sd1_ras_n, sd1_cas_n, sd1_we_n,
        sd2_clk, sd2_cke, sd2_ras_n, sd2_cas_n, sd2_we_n,
        sd3_clk, sd3_cke, sd3_ras_n, sd3_cas_n, sd3_we_n,
        usb_rd_n, usb_wr_n, usb_oe_n, usb_rst_n, flash_cs_n, prog_n, 6'b0};

    reg     x_armed = 1'b0;
    integer x_events = 0;
    real    x_settle = 2000.0;

    always begin
        wait (rst_n === 1'b1 && pll_locked == 3'b111);
        #(x_settle);
        if (rst_n === 1'b1)
            x_armed = 1'b1;
        wait (rst_n !== 1'b1);
        x_armed = 1'b0;
    end

    always @(controls or x_armed)
        if (x_armed && ^controls === 1'bx) begin
            x_events = x_events + 1;
            if (x_events <= 5)
                $display("ERROR control output X or Z at %0t: %b", $time, controls[31:6]);
        end

    // watchdog
    real watchdog = 10000000.0;

    initial begin
        given = $value$plusargs("watchdog_ns=%f", watchdog);
        #(watchdog);
        $display("ERROR watchdog expired after %0.0f ns, usb_rst_n %b, script at line %0d, %0d words sent, %0d frames received",
                 watchdog, usb_rst_n, bridge.line, bridge.words_sent, bridge.frames_received);
        finish_run(1);
    end

    // result
    initial begin
        wait (bridge.done === 1'b1 && !reload_expected);
        finish_run(0);
    end

    task check_sdram(input integer channel, input initialised, input integer violations,
                     inout integer passed, inout integer failed);
        begin
            if (initialised && violations == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (!initialised)
                    $display("ERROR sdram %0d was never initialised", channel);
            end
        end
    endtask

    // stream rate, checked only when the case asks for it
    real rate_min = -1.0;

    initial given = $value$plusargs("rate_min=%f", rate_min);

    task check_rate(input integer channel, input real efficiency,
                    inout integer passed, inout integer failed);
        begin
            $display("sdram %0d: read data on %0.1f%% of the cycles from the first to the last read word",
                     channel, efficiency);
            if (rate_min >= 0.0) begin
                if (efficiency >= rate_min) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    $display("ERROR sdram %0d streams at %0.1f%%, below %0.1f%%", channel, efficiency, rate_min);
                end
            end
        end
    endtask

    task finish_run(input integer timed_out);
        integer passed;
        integer failed;
        begin
            uart.finish;
            passed = bridge.passed + uart.passed;
            failed = bridge.failed + uart.failed + timed_out;

            sdram0.report;
            sdram1.report;
            sdram2.report;
            sdram3.report;
            check_sdram(0, sdram0.initialised, sdram0.violations, passed, failed);
            check_sdram(1, sdram1.initialised, sdram1.violations, passed, failed);
            check_sdram(2, sdram2.initialised, sdram2.violations, passed, failed);
            check_sdram(3, sdram3.initialised, sdram3.violations, passed, failed);

`ifdef VERILATOR
            $display("NOT RUN four-state check of the control outputs, a two-state simulator has no X");
`else
            if (!x_armed && x_events == 0) begin
                failed = failed + 1;
                $display("ERROR the four-state check never armed: reset or PLL lock did not complete");
            end else if (x_events == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("ERROR %0d changes of the control outputs to X or Z after reset", x_events);
            end
`endif

            check_rate(0, sdram0.read_efficiency(0), passed, failed);
            check_rate(1, sdram1.read_efficiency(0), passed, failed);
            check_rate(2, sdram2.read_efficiency(0), passed, failed);
            check_rate(3, sdram3.read_efficiency(0), passed, failed);

`ifndef NETLIST
            check_resets(passed, failed);
`endif

            if (model_errors != 0) begin
                failed = failed + 1;
                $display("ERROR %0d errors in the PLL models", model_errors);
            end

            check_flash(passed, failed);

            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "top-level case failed");
            $finish;
        end
    endtask

endmodule
