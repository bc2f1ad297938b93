    localparam STREAM_ENTRIES = 512;
    localparam RETURN_WORDS = 32;
    localparam LOG_WORDS = 1 << 16;

    // clocks, the capture clock shifted by +capture_shift_ns and by the phase offset in steps of 1/8 of
    // the 750 MHz VCO period
    localparam real PHASE_STEP = 8.0 / 48.0;

    reg     clk = 1'b0;
    reg     clk_capture = 1'b0;
    reg     rst = 1'b1;
    real    capture_shift = 4.0;
    integer capture_steps = 0;
    integer given;

    always #4.0 clk = !clk;

    initial
        given = $value$plusargs("capture_shift_ns=%f", capture_shift);

    always @(posedge clk)
        fork
            begin
                #(capture_shift + capture_steps * PHASE_STEP);
                clk_capture = 1'b1;
                #4.0;
                clk_capture = 1'b0;
            end
        join_none

    // phase controller: one step every 16 cycles towards the requested offset, clamped to the allowed
    // range, and the acknowledge dropped acknowledge_delay cycles after the request. The trained flag
    // starts set, so a bench trains only after it clears the flag and resets.
    reg        capture_request;
    reg  [7:0] capture_request_offset;
    reg        capture_request_commit;
    reg        capture_acknowledge = 1'b0;
    reg        capture_trained = 1'b1;
    integer    capture_trained_offset = 0;
    integer    capture_target;
    integer    phase_moves = 0;
    integer    phase_commits = 0;
    integer    acknowledge_delay = 0;
    integer    acknowledge_wait = 0;

    always @(posedge clk) begin
        repeat (15) @(posedge clk);
        if (capture_request === 1'b1 && !capture_acknowledge) begin
            capture_target = $signed(capture_request_offset);
            if (capture_target < -6)
                capture_target = -6;
            if (capture_target > 13)
                capture_target = 13;
            if (capture_steps < capture_target) begin
                capture_steps = capture_steps + 1;
                phase_moves = phase_moves + 1;
            end else if (capture_steps > capture_target) begin
                capture_steps = capture_steps - 1;
                phase_moves = phase_moves + 1;
            end else begin
                if (capture_request_commit) begin
                    capture_trained = 1'b1;
                    capture_trained_offset = capture_target;
                    phase_commits = phase_commits + 1;
                end
                capture_acknowledge = 1'b1;
            end
        end else if (capture_request !== 1'b1 && capture_acknowledge) begin
            if (acknowledge_wait < acknowledge_delay) begin
                acknowledge_wait = acknowledge_wait + 16;
            end else begin
                capture_acknowledge = 1'b0;
                acknowledge_wait = 0;
            end
        end
    end

    // offset and commit held while a request or its acknowledge is up. +plant_request_reset clears them at
    // a trainer reset, as the first training did, to show the check failing
    reg  [7:0] held_offset = 8'd0;
    reg        held_commit = 1'b0;
    reg        held_up = 1'b0;
    integer    held_changes = 0;

    always @(negedge clk) begin
        if (held_up && (capture_request_offset !== held_offset || capture_request_commit !== held_commit)) begin
            held_changes = held_changes + 1;
            $display("ERROR request offset or commit changed under a request at %0t", $time);
        end
        held_up = capture_request === 1'b1 || capture_acknowledge;
        held_offset = capture_request_offset;
        held_commit = capture_request_commit;
    end

    always @(posedge rst)
        if ($test$plusargs("plant_request_reset")) begin
            trainer.request_offset = 8'd0;
            trainer.request_commit = 1'b0;
        end

    // a request may rise only after the acknowledge of the one before has fallen
    reg     request_before = 1'b0;
    integer handshake_errors = 0;

    always @(posedge clk) begin
        if (capture_request === 1'b1 && !request_before && capture_acknowledge)
            handshake_errors = handshake_errors + 1;
        request_before = (capture_request === 1'b1);
    end

    // stream command fifo, first-word fall-through
    reg  [56:0] scmd_queue [0:15];
    integer     scmd_head = 0;
    integer     scmd_count = 0;
    wire        scmd_empty = scmd_count == 0;
    wire [56:0] scmd_data = scmd_queue[scmd_head];
    wire        scmd_rd;

    // stream fifo, its level kept by the testbench. sfifo_free leaves out the write of its own edge, as
    // the channel's stream fifo does, and sfifo_free_same_edge counts it
    wire        sfifo_wr;
    wire [63:0] sfifo_data;
    reg  [9:0]  sfifo_free = STREAM_ENTRIES;
    reg  [9:0]  sfifo_free_same_edge = STREAM_ENTRIES;
    integer     sfifo_count = 0;
    integer     drain_percent = 100;

    // the stream credit must be exactly that of the rule on a free count that shows a write in its own
    // edge, so the late count changes no command. +plant_unseen drops the held entry to show the check failing
    reg [9:0] same_edge_free = 10'd0;
    reg     same_edge_credit = 1'b0;
    integer credit_mismatches = 0;

    always @(posedge clk) begin
        same_edge_free   <= rst ? 10'd0 : sfifo_free_same_edge;
        same_edge_credit <= rst ? 1'b0 : same_edge_free >= {5'd0, controller.stream_reserved} + 10'd8;
    end

    always @(negedge clk)
        if (!rst && controller.stream_credit_q !== same_edge_credit) begin
            credit_mismatches = credit_mismatches + 1;
            if (credit_mismatches <= 5)
                $display("ERROR %0t: stream credit %b differs from the same-edge rule", $time,
                         controller.stream_credit_q);
        end

    // +plant_credit grants stream credit always, to show the overflow checks failing
    initial begin
        if ($test$plusargs("plant_unseen"))
            force controller.stream_unseen = 1'b0;
        if ($test$plusargs("plant_credit"))
            force controller.stream_credit_q = 1'b1;
    end

    // aux command and return fifos
    reg  [63:0] acmd_queue [0:255];
    integer     acmd_head = 0;
    integer     acmd_count = 0;
    wire        acmd_empty = acmd_count == 0;
    wire [63:0] acmd_data = acmd_queue[acmd_head];
    wire        acmd_rd;
    wire        aret_wr;
    wire [32:0] aret_data;
    reg  [5:0]  aret_free = RETURN_WORDS;
    integer     aret_count = 0;

    reg         abort_req = 1'b0;
    wire        abort_ack;
    reg         peer_reset = 1'b0;
    reg         reinit = 1'b0;
    wire        ready;
    wire        init_done;
    wire        idle;
    wire [3:0]  cycle_cat;

    // training coordinator, every channel input taken from the one controller
    wire        train_hold, train_ok, train_request, train_done, train_pass, train_failed;
    wire [1:0]  train_step;
    wire [2:0]  train_state;
    wire [4:0]  train_run;
    wire [19:0] pass_map0, pass_map1, pass_map2, pass_map3;

    sdram_train trainer (
        .clk(clk), .rst(rst),
        .request(capture_request), .request_offset(capture_request_offset),
        .request_commit(capture_request_commit), .acknowledge(capture_acknowledge),
        .trained(capture_trained),
        .init_done({4{init_done}}), .step_request(train_request), .step(train_step),
        .step_done({4{train_done}}), .step_pass({4{train_pass}}), .hold(train_hold), .ok(train_ok),
        .state(train_state), .run(train_run), .pass_map0(pass_map0), .pass_map1(pass_map1),
        .pass_map2(pass_map2), .pass_map3(pass_map3), .failed(train_failed));

    // controller, i/o and one channel of SDRAM
    wire        phy_cke, phy_ras_n, phy_cas_n, phy_we_n;
    wire [1:0]  phy_ba;
    wire [12:0] phy_a;
    wire [3:0]  phy_dqm;
    wire [31:0] phy_dq_out;
    wire        phy_dq_oe;
    wire [31:0] phy_dq_in;
    wire        sd_clk, sd_cke, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [3:0]  sd_dqm;
    wire [31:0] sd_dq;

    sdram_ctrl controller (
        .clk(clk), .rst(rst),
        .scmd_empty(scmd_empty), .scmd_rd(scmd_rd), .scmd_data(scmd_data),
        .sfifo_wr(sfifo_wr), .sfifo_data(sfifo_data), .sfifo_free(sfifo_free),
        .acmd_empty(acmd_empty), .acmd_rd(acmd_rd), .acmd_data(acmd_data),
        .aret_wr(aret_wr), .aret_data(aret_data), .aret_free(aret_free),
        .abort_req(abort_req), .abort_ack(abort_ack), .peer_reset(peer_reset), .reinit(reinit),
        .ready(ready), .init_done(init_done), .idle(idle), .cycle_cat(cycle_cat),
        .train_hold(train_hold), .train_ok(train_ok), .train_request(train_request), .train_step(train_step),
        .train_done(train_done), .train_pass(train_pass),
        .phy_cke(phy_cke), .phy_ras_n(phy_ras_n), .phy_cas_n(phy_cas_n), .phy_we_n(phy_we_n),
        .phy_ba(phy_ba), .phy_a(phy_a), .phy_dqm(phy_dqm),
        .phy_dq_out(phy_dq_out), .phy_dq_oe(phy_dq_oe), .phy_dq_in(phy_dq_in));

    sdram_phy phy (
        .clk(clk), .clk_capture(clk_capture),
        .phy_cke(phy_cke), .phy_ras_n(phy_ras_n), .phy_cas_n(phy_cas_n), .phy_we_n(phy_we_n),
        .phy_ba(phy_ba), .phy_a(phy_a), .phy_dqm(phy_dqm),
        .phy_dq_out(phy_dq_out), .phy_dq_oe(phy_dq_oe), .phy_dq_in(phy_dq_in),
        .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_ras_n(sd_ras_n), .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n),
        .sd_ba(sd_ba), .sd_a(sd_a), .sd_dqm(sd_dqm), .sd_dq(sd_dq));

    sdram_model #(.CHANNEL(0), .MEM_BITS(`ifdef VERILATOR 25 `else 18 `endif)) sdram (
        .clk(sd_clk), .cke(sd_cke), .ras_n(sd_ras_n), .cas_n(sd_cas_n), .we_n(sd_we_n),
        .ba(sd_ba), .a(sd_a), .dqm(sd_dqm), .dq(sd_dq));

    // contents of the preloaded regions, one word per address
    function [31:0] pattern(input [24:0] address);
        pattern = {address[15:0] ^ 16'hA5C3, address[15:0]} ^ {7'h0, address};
    endfunction

    // aux return words as the controller wrote them
    reg  [32:0] return_log [0:LOG_WORDS-1];
    integer     returns = 0;

    // the stream expected by the checks, each bench queues its command through its own stream task
    reg  [24:0] stream_address = 0;
    integer     stream_words = 0;
    integer     stream_expected = 0;
    reg         stream_open = 1'b0;

    task open_stream(input [24:0] address, input integer words);
        begin
            stream_address = address;
            stream_words = 0;
            stream_expected = words;
            stream_open = 1'b1;
            stream(address, words);
        end
    endtask
