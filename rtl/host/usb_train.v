module usb_train #(
    parameter signed [7:0] OFFSET_FIRST = -8'sd7,
    parameter signed [7:0] OFFSET_LAST  = 8'sd13,
    parameter SETTLE_WORDS  = 16,
    parameter CHAIN_WORDS   = 64,
    parameter WORD_LIMIT    = 256,
    parameter STEP_TIMEOUT  = 4096,
    parameter MIN_RUN       = 3,
    parameter RESET_WAIT    = 64
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg  [31:0] out_data,

    input  wire        retrain,

    output reg         request,
    output reg  [7:0]  request_offset,
    output reg         request_commit,
    input  wire        acknowledge,
    input  wire [7:0]  phase_offset,
    input  wire        phase_trained,
    input  wire [7:0]  phase_trained_offset,

    output reg  [2:0]  state,
    output reg  [4:0]  widest_run,
    output reg  [20:0] pass_map,
    output reg  [7:0]  offset,
    output reg         trained,
    output reg  [7:0]  trained_offset
);

    localparam NOT_TRAINED = 3'd0;
    localparam TRAINING    = 3'd1;
    localparam TRAINED     = 3'd2;
    localparam NO_WINDOW   = 3'd3;

    localparam [31:0] FIRST_WORD = {3'b101, 13'd0, 3'b010, 13'h1FFF};
    localparam [31:0] SYNC_WORD  = 32'h5AA5C33C;
    localparam [7:0] POSITIONS  = OFFSET_LAST - OFFSET_FIRST + 8'sd1;
    localparam [4:0] LAST_INDEX = POSITIONS[4:0] - 5'd1;

    localparam S_WAIT   = 4'd0;
    localparam S_IDLE   = 4'd1;
    localparam S_ASK    = 4'd2;
    localparam S_CHECK  = 4'd3;
    localparam S_RETURN = 4'd4;
    localparam S_SETTLE = 4'd5;
    localparam S_WORDS  = 4'd6;
    localparam S_RECORD = 4'd7;
    localparam S_SCAN   = 4'd8;
    localparam S_CHOOSE = 4'd9;
    localparam S_FINAL  = 4'd10;
    localparam S_PASS   = 4'd11;

    // controller handshake
    wire acknowledge_usb;

    sync_bits acknowledge_sync (.clk(clk), .rst(rst), .in(acknowledge), .out(acknowledge_usb));

    // retrain after a transmit timeout, on the rising edge only
    reg  retrain_last;
    wire retrain_start = retrain && !retrain_last;

    always @(posedge clk)
        retrain_last <= !rst && retrain;

    // successor of a preamble word: base(j) is followed by its complement, and ~base(j) by base(j + 2).
    // it is formed as each word arrives, so the check of the next word is a compare alone.
    wire        word_base  = in_data[31:29] == 3'b101 && in_data[15:13] == 3'b010;
    wire [12:0] next_index = ~in_data[28:16] + 13'd2;
    wire [31:0] successor  = word_base ? ~in_data : {3'b101, next_index, 3'b010, ~next_index};
    reg  [31:0] expected;
    wire        chained    = in_data == expected || in_data == FIRST_WORD;

    reg  [3:0]  step;
    reg  [3:0]  after_move;
    reg  signed [7:0] target;
    reg         final_commit;
    reg  [12:0] wait_cycles;
    reg         word_seen;
    reg         sync_seen;
    reg  [8:0]  words;
    reg  [6:0]  chain;
    reg         have_previous;
    reg  [4:0]  scan_index;
    reg  [4:0]  run_length;
    reg  [4:0]  best_start;
    reg  [4:0]  best_length;

    wire [7:0]  target_index = target - OFFSET_FIRST;
    wire [4:0]  map_index    = target_index[4:0];
    wire [4:0]  centre    = best_start + ((best_length - 5'd1) >> 1);

    // new sweep after one without a window
    wire        quiet      = wait_cycles == STEP_TIMEOUT;
    wire        late_word  = quiet && in_data != SYNC_WORD;
    wire        late_chain = pass_map == 21'd0 && have_previous && chained && chain == CHAIN_WORDS - 1;
    wire        resweep    = state == NO_WINDOW && !sync_seen && in_valid && (late_word || late_chain);

    always @(posedge clk)
        if (rst) begin
            step           <= S_WAIT;
            after_move     <= S_SETTLE;
            target         <= 8'sd0;
            final_commit   <= 1'b0;
            wait_cycles    <= 13'd0;
            word_seen      <= 1'b0;
            sync_seen      <= 1'b0;
            words          <= 9'd0;
            chain          <= 7'd0;
            have_previous  <= 1'b0;
            expected       <= 32'd0;
            scan_index     <= 5'd0;
            run_length     <= 5'd0;
            best_start     <= 5'd0;
            best_length    <= 5'd0;
            request        <= 1'b0;
            request_offset <= 8'd0;
            request_commit <= 1'b0;
            out_valid      <= 1'b0;
            out_data       <= 32'd0;
            state          <= NOT_TRAINED;
        end else begin
            out_valid <= 1'b0;
            out_data  <= in_data;

            // the step time-out runs only once the host has sent a word since the link-up, because
            // the bridge is released about 1 ms after this domain and the host may start later still
            if (in_valid)
                word_seen <= 1'b1;

            case (step)
                // a move requested before the reset may still be running in the controller, so the
                // handshake is left alone for a while and every move is checked against the offset
                S_WAIT: begin
                    state       <= TRAINING;
                    wait_cycles <= wait_cycles + 1'b1;
                    if (wait_cycles == RESET_WAIT - 1)
                        step <= S_IDLE;
                end

                S_IDLE:
                    if (!acknowledge_usb) begin
                        state        <= TRAINING;
                        pass_map     <= 21'd0;
                        widest_run   <= 5'd0;
                        target       <= OFFSET_FIRST;
                        final_commit <= 1'b0;
                        after_move   <= S_SETTLE;
                        step         <= S_ASK;
                    end

                // move
                S_ASK: begin
                    request        <= 1'b1;
                    request_offset <= target;
                    request_commit <= final_commit;
                    if (request && acknowledge_usb)
                        step <= S_CHECK;
                end

                S_CHECK: begin
                    request <= 1'b0;
                    step    <= S_RETURN;
                end

                S_RETURN:
                    if (!acknowledge_usb) begin
                        wait_cycles   <= 13'd0;
                        words         <= 9'd0;
                        chain         <= 7'd0;
                        have_previous <= 1'b0;
                        step          <= (offset == target) ? after_move : S_ASK;
                    end

                // one step of the sweep
                S_SETTLE: begin
                    wait_cycles <= in_valid ? 13'd0 : wait_cycles + {12'd0, word_seen};
                    if (in_valid)
                        words <= words + 1'b1;
                    if (in_valid && words == SETTLE_WORDS - 1) begin
                        words <= 9'd0;
                        step  <= S_WORDS;
                    end else if (wait_cycles == STEP_TIMEOUT - 1) begin
                        step <= S_RECORD;
                    end
                end

                S_WORDS: begin
                    wait_cycles <= in_valid ? 13'd0 : wait_cycles + {12'd0, word_seen};
                    if (in_valid) begin
                        expected      <= successor;
                        have_previous <= 1'b1;
                        words         <= words + 1'b1;
                        chain         <= (have_previous && chained) ? chain + 1'b1 : 7'd0;
                        if (have_previous && chained && chain == CHAIN_WORDS - 1) begin
                            pass_map[map_index] <= 1'b1;
                            step                <= S_RECORD;
                        end else if (words == WORD_LIMIT - 1) begin
                            step <= S_RECORD;
                        end
                    end else if (wait_cycles == STEP_TIMEOUT - 1) begin
                        step <= S_RECORD;
                    end
                end

                S_RECORD:
                    if (target == OFFSET_LAST) begin
                        scan_index  <= 5'd0;
                        run_length  <= 5'd0;
                        best_start  <= 5'd0;
                        best_length <= 5'd0;
                        step        <= S_SCAN;
                    end else begin
                        target <= target + 8'sd1;
                        step   <= S_ASK;
                    end

                // widest run of passing offsets, the earlier one on a tie
                S_SCAN: begin
                    if (pass_map[scan_index]) begin
                        run_length <= run_length + 1'b1;
                        if (run_length + 1'b1 > best_length) begin
                            best_length <= run_length + 1'b1;
                            best_start  <= scan_index - run_length;
                        end
                    end else begin
                        run_length <= 5'd0;
                    end
                    scan_index <= scan_index + 1'b1;
                    if (scan_index == LAST_INDEX)
                        step <= S_CHOOSE;
                end

                S_CHOOSE: begin
                    widest_run <= best_length;
                    after_move <= S_FINAL;
                    step       <= S_ASK;
                    if (best_length >= MIN_RUN) begin
                        target       <= $signed({3'd0, centre}) + OFFSET_FIRST;
                        final_commit <= 1'b1;
                    end else begin
                        target       <= 8'sd0;
                        final_commit <= 1'b0;
                    end
                end

                S_FINAL: begin
                    state          <= final_commit ? TRAINED : NO_WINDOW;
                    request_commit <= 1'b0;
                    chain          <= 7'd0;
                    have_previous  <= 1'b0;
                    sync_seen      <= 1'b0;
                    step           <= S_PASS;
                end

                // normal operation, every word goes on to the receive fifo. a chain after a narrow window
                // is the rest of the preamble just swept and must not sweep, or the session frame behind it
                // is taken as a training word.
                default: begin
                    out_valid   <= in_valid;
                    wait_cycles <= in_valid ? 13'd0 : wait_cycles + {12'd0, !quiet};
                    if (in_valid) begin
                        expected      <= successor;
                        have_previous <= 1'b1;
                        chain         <= (have_previous && chained && chain != CHAIN_WORDS - 1) ? chain + 1'b1 : 7'd0;
                    end
                    if (in_valid && in_data == SYNC_WORD)
                        sync_seen <= 1'b1;
                    if (retrain_start)
                        word_seen <= 1'b0;
                    if (retrain_start || resweep) begin
                        out_valid <= 1'b0;
                        step      <= S_IDLE;
                    end
                end
            endcase
        end

    // the controller moves only on a request, so its registers are stable while the acknowledge is high
    initial begin
        offset         = 8'd0;
        trained        = 1'b0;
        trained_offset = 8'd0;
        pass_map       = 21'd0;
        widest_run     = 5'd0;
    end

    always @(posedge clk)
        if (request && acknowledge_usb) begin
            offset         <= phase_offset;
            trained        <= phase_trained;
            trained_offset <= phase_trained_offset;
        end

endmodule
