/* verilator lint_off PROCASSINIT */
module sdram_train #(
    parameter signed [7:0] OFFSET_LOW  = -8'sd6,
    parameter signed [7:0] OFFSET_HIGH = 8'sd13,
    parameter MIN_RUN = 3
) (
    input  wire        clk,
    input  wire        rst,

    output reg         request,
    output reg  [7:0]  request_offset = 8'd0,
    output reg         request_commit = 1'b0,
    input  wire        acknowledge,
    input  wire        trained,

    input  wire [3:0]  init_done,
    output reg         step_request,
    output reg  [1:0]  step,
    input  wire [3:0]  step_done,
    input  wire [3:0]  step_pass,
    output reg         hold,
    output reg         ok,

    output reg  [2:0]  state,
    output reg  [4:0]  run,
    output reg  [19:0] pass_map0,
    output reg  [19:0] pass_map1,
    output reg  [19:0] pass_map2,
    output reg  [19:0] pass_map3,
    output reg         failed
);

    localparam signed [7:0] POSITIONS = OFFSET_HIGH - OFFSET_LOW + 8'sd1;
    localparam [4:0] LAST = POSITIONS[4:0] - 5'd1;

    localparam [2:0] NOT_TRAINED = 3'd0;
    localparam [2:0] TRAINING    = 3'd1;
    localparam [2:0] TRAINED     = 3'd2;
    localparam [2:0] NO_WINDOW   = 3'd3;
    localparam [2:0] FINAL_CHECK = 3'd4;

    localparam [1:0] STEP_WRITE = 2'd1;
    localparam [1:0] STEP_READ  = 2'd2;
    localparam [1:0] STEP_INIT  = 2'd3;

    localparam [3:0] SETTLE      = 4'd0;
    localparam [3:0] DECIDE      = 4'd1;
    localparam [3:0] WAIT_INIT   = 4'd2;
    localparam [3:0] WRITE       = 4'd3;
    localparam [3:0] SWEEP_READ  = 4'd4;
    localparam [3:0] SCAN        = 4'd5;
    localparam [3:0] CHOOSE      = 4'd6;
    localparam [3:0] REINIT      = 4'd7;
    localparam [3:0] CHECK       = 4'd8;
    localparam [3:0] COMMIT      = 4'd9;
    localparam [3:0] MOVE        = 4'd10;
    localparam [3:0] MOVE_CLEAR  = 4'd11;
    localparam [3:0] STEP        = 4'd12;
    localparam [3:0] STEP_CLEAR  = 4'd13;
    localparam [3:0] FINISH      = 4'd14;
    localparam [3:0] IDLE        = 4'd15;

    // the acknowledge synchronizer starts high, so a trainer reset during a request waits for the
    // controller to drop it, and trained is read only once both bits have passed the synchronizer
    wire acknowledge_sync;
    wire trained_sync;

    sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) phase_sync (
        .clk(clk), .rst(rst), .in({acknowledge, trained}), .out({acknowledge_sync, trained_sync}));

    // channel status, registered once more at this end
    reg [3:0] init_done_q;
    reg [3:0] step_done_q;
    reg [3:0] step_pass_q;

    always @(posedge clk)
        if (rst) begin
            init_done_q <= 4'd0;
            step_done_q <= 4'd0;
            step_pass_q <= 4'd0;
        end else begin
            init_done_q <= init_done;
            step_done_q <= step_done;
            step_pass_q <= step_pass;
        end

    // pass maps and the widest run describe the latest sweep, so only configuration clears them
    /* verilator lint_off PROCASSINIT */
    initial begin
        run       = 5'd0;
        pass_map0 = 20'd0;
        pass_map1 = 20'd0;
        pass_map2 = 20'd0;
        pass_map3 = 20'd0;
    end
    /* verilator lint_on PROCASSINIT */

    reg [3:0]  phase;
    reg [3:0]  resume;
    reg [4:0]  index;
    reg [4:0]  length;
    reg [4:0]  start;
    reg [4:0]  best_start;
    reg [4:0]  best_length;
    reg [2:0]  verdict;

    // the scan reads one fixed bit of a shifted copy of the common map, and SCAN and CHOOSE take two
    // cycles, the first registering the compare or the centre, so that no path of this one-off search
    // is long
    localparam [4:0] FIRST = 5'd20 - POSITIONS[4:0];

    reg [19:0]        common;
    reg               staged;
    reg               common_bit;
    reg               longer;
    reg               narrow;
    reg signed [7:0]  centre_offset;

    wire [4:0]        centre       = best_start + ((best_length - 5'd1) >> 1);
    wire signed [7:0] index_offset = OFFSET_LOW + $signed({3'd0, index});

    always @(posedge clk)
        if (rst) begin
            // offset and commit stay as they are, because the phase controller may still be sampling them
            request        <= 1'b0;
            step_request   <= 1'b0;
            step           <= 2'd0;
            hold           <= 1'b1;
            ok             <= 1'b0;
            state          <= NOT_TRAINED;
            failed         <= 1'b0;
            phase          <= SETTLE;
            resume         <= SETTLE;
            index          <= 5'd0;
            length         <= 5'd0;
            start          <= 5'd0;
            best_start     <= 5'd0;
            best_length    <= 5'd0;
            verdict        <= NOT_TRAINED;
            staged         <= 1'b0;
        end else begin
            case (phase)
                // a request left by an earlier reset is finished first
                SETTLE:
                    if (!acknowledge_sync)
                        phase <= DECIDE;

                // with the phase trained the channels only warm start
                DECIDE:
                    if (trained_sync) begin
                        hold  <= 1'b0;
                        ok    <= 1'b1;
                        state <= TRAINED;
                        phase <= IDLE;
                    end else begin
                        state <= TRAINING;
                        phase <= WAIT_INIT;
                    end

                WAIT_INIT:
                    if (&init_done_q) begin
                        step   <= STEP_WRITE;
                        resume <= WRITE;
                        phase  <= STEP;
                    end

                // pattern written, sweep from the earliest offset
                WRITE: begin
                    pass_map0      <= 20'd0;
                    pass_map1      <= 20'd0;
                    pass_map2      <= 20'd0;
                    pass_map3      <= 20'd0;
                    run            <= 5'd0;
                    index          <= 5'd0;
                    request_offset <= OFFSET_LOW;
                    request_commit <= 1'b0;
                    step           <= STEP_READ;
                    resume         <= SWEEP_READ;
                    phase          <= MOVE;
                end

                SWEEP_READ: begin
                    pass_map0[index] <= step_pass_q[0];
                    pass_map1[index] <= step_pass_q[1];
                    pass_map2[index] <= step_pass_q[2];
                    pass_map3[index] <= step_pass_q[3];
                    common           <= {&step_pass_q, common[19:1]};
                    if (index == LAST) begin
                        index       <= 5'd0;
                        length      <= 5'd0;
                        best_length <= 5'd0;
                        phase       <= SCAN;
                    end else begin
                        index          <= index + 5'd1;
                        request_offset <= index_offset + 8'sd1;
                        phase          <= MOVE;
                    end
                end

                // widest run of the common map, the earlier one on a tie
                SCAN:
                    if (!staged) begin
                        common_bit <= common[FIRST];
                        longer     <= length >= best_length;
                        common     <= common >> 1;
                        staged     <= 1'b1;
                    end else begin
                        if (common_bit) begin
                            length <= length + 5'd1;
                            if (length == 5'd0)
                                start <= index;
                            if (longer) begin
                                best_length <= length + 5'd1;
                                best_start  <= (length == 5'd0) ? index : start;
                            end
                        end else begin
                            length <= 5'd0;
                        end
                        if (index == LAST)
                            phase <= CHOOSE;
                        else
                            index <= index + 5'd1;
                        staged <= 1'b0;
                    end

                CHOOSE:
                    if (!staged) begin
                        centre_offset <= OFFSET_LOW + $signed({3'd0, centre});
                        narrow        <= best_length < MIN_RUN;
                        staged        <= 1'b1;
                    end else begin
                        run <= best_length;
                        if (narrow) begin
                            verdict        <= NO_WINDOW;
                            request_offset <= 8'd0;
                            resume         <= FINISH;
                        end else begin
                            request_offset <= centre_offset;
                            step           <= STEP_INIT;
                            resume         <= REINIT;
                        end
                        phase  <= MOVE;
                        staged <= 1'b0;
                    end

                // the whole initialisation again at the chosen phase, then the final check
                REINIT: begin
                    step   <= STEP_READ;
                    resume <= CHECK;
                    phase  <= STEP;
                end

                CHECK:
                    if (&step_pass_q) begin
                        request_commit <= 1'b1;
                        resume         <= COMMIT;
                        phase          <= MOVE;
                    end else begin
                        verdict        <= FINAL_CHECK;
                        request_offset <= 8'd0;
                        resume         <= FINISH;
                        phase          <= MOVE;
                    end

                COMMIT: begin
                    request_commit <= 1'b0;
                    hold           <= 1'b0;
                    ok             <= 1'b1;
                    state          <= TRAINED;
                    phase          <= IDLE;
                end

                FINISH: begin
                    hold   <= 1'b0;
                    state  <= verdict;
                    failed <= 1'b1;
                    phase  <= IDLE;
                end

                // four-phase move of clk_capture, then the step or state named by resume
                MOVE:
                    if (!request && !acknowledge_sync)
                        request <= 1'b1;
                    else if (request && acknowledge_sync) begin
                        request <= 1'b0;
                        phase   <= MOVE_CLEAR;
                    end

                MOVE_CLEAR:
                    if (!acknowledge_sync)
                        phase <= (resume == SWEEP_READ || resume == REINIT) ? STEP : resume;

                // four-phase step on every channel
                STEP:
                    if (!step_request && step_done_q == 4'd0)
                        step_request <= 1'b1;
                    else if (step_request && &step_done_q) begin
                        step_request <= 1'b0;
                        phase        <= STEP_CLEAR;
                    end

                STEP_CLEAR:
                    if (step_done_q == 4'd0)
                        phase <= resume;

                default: ;
            endcase
        end

endmodule
/* verilator lint_on PROCASSINIT */
