/* verilator lint_off PROCASSINIT */
module phase_ctrl #(
    parameter integer OFFSET_MIN = -6,
    parameter integer OFFSET_MAX = 13
) (
    input  wire       clk,
    input  wire       lock,

    input  wire       request,
    input  wire [7:0] request_offset,
    input  wire       request_commit,
    output reg        acknowledge = 1'b0,

    output reg  [7:0] offset = 8'd0,
    output reg        trained = 1'b0,
    output reg  [7:0] trained_offset = 8'd0,
    output reg        restored = 1'b0,

    output reg        pll_reset = 1'b0,
    output reg        phase_step = 1'b1,
    output reg        phase_direction = 1'b0
);

    localparam [2:0] WAIT_LOCK = 3'd0;
    localparam [2:0] IDLE      = 3'd1;
    localparam [2:0] MOVE      = 3'd2;
    localparam [2:0] SETUP     = 3'd3;
    localparam [2:0] PULSE     = 3'd4;
    localparam [2:0] HOLD      = 3'd5;
    localparam [2:0] LOST      = 3'd6;
    localparam [2:0] RESET     = 3'd7;

    localparam [3:0] STEP_CYCLES  = 4'd3;
    localparam [3:0] RESET_CYCLES = 4'd15;

    localparam signed [7:0] LOWEST  = OFFSET_MIN[7:0];
    localparam signed [7:0] HIGHEST = OFFSET_MAX[7:0];

    // inputs from other domains
    wire lock_sync;
    wire request_sync;

    sync_bits lock_synchronizer (.clk(clk), .rst(1'b0), .in(lock), .out(lock_sync));
    sync_bits request_synchronizer (.clk(clk), .rst(1'b0), .in(request), .out(request_sync));

    // requested offset, clamped to the allowed range
    wire signed [7:0] wanted = request_offset;
    wire signed [7:0] clamped = (wanted < LOWEST) ? LOWEST : (wanted > HIGHEST) ? HIGHEST : wanted;

    // the ref domain has no reset. Every register here, the offset and trained state included, takes its
    // value from configuration alone, so that no logic reset can leave the controller and its pll apart.
    reg [2:0]         state = WAIT_LOCK;
    reg [3:0]         count = 4'd0;
    reg signed [7:0]  target = 8'sd0;
    reg               serving = 1'b0;
    reg               commit = 1'b0;
    reg               lock_dropped = 1'b1;
    reg               lost = 1'b0;

    wire signed [7:0] position = offset;
    wire              active = state == IDLE || state == MOVE || state == SETUP || state == HOLD;

    always @(posedge clk) begin
        if (!request_sync)
            acknowledge <= 1'b0;

        case (state)
            // lock is taken after 4 cycles high, which also covers the synchronizer's first cycles
            WAIT_LOCK: begin
                count <= lock_sync ? count + 4'd1 : 4'd0;
                if (!lock_sync)
                    lock_dropped <= 1'b1;

                // a lock that was seen and lost again leaves the phase unknown, so the pll is reset once more
                if (!lock_sync && count != 4'd0)
                    state <= LOST;
                if (lock_sync && lock_dropped && count == STEP_CYCLES) begin
                    lock_dropped <= 1'b0;
                    serving <= 1'b0;
                    target <= trained ? trained_offset : 8'sd0;
                    state <= MOVE;
                end
            end

            IDLE: begin
                restored <= 1'b1;
                if (request_sync && !acknowledge) begin
                    target <= clamped;
                    commit <= request_commit;
                    serving <= 1'b1;
                    state <= MOVE;
                end
            end

            MOVE: begin
                count <= STEP_CYCLES;
                if (target == position) begin
                    if (serving) begin
                        acknowledge <= request_sync;
                        if (commit) begin
                            trained <= 1'b1;
                            trained_offset <= offset;
                        end
                    end
                    serving <= 1'b0;
                    state <= IDLE;
                end else begin
                    phase_direction <= target < position;
                    state <= SETUP;
                end
            end

            SETUP: begin
                count <= count - 4'd1;
                if (count == 4'd0) begin
                    count <= STEP_CYCLES;
                    phase_step <= 1'b0;
                    state <= PULSE;
                end
            end

            // a pulse once begun always runs its full width, because a short one is an illegal step
            PULSE: begin
                count <= count - 4'd1;
                if (count == 4'd0) begin
                    count <= STEP_CYCLES;
                    phase_step <= 1'b1;
                    offset <= phase_direction ? offset - 8'd1 : offset + 8'd1;
                    state <= lost || !lock_sync ? LOST : HOLD;
                end
            end

            HOLD: begin
                count <= count - 4'd1;
                if (count == 4'd0)
                    state <= MOVE;
            end

            LOST: begin
                if (lock_sync) begin
                    count <= RESET_CYCLES;
                    pll_reset <= 1'b1;
                    offset <= 8'd0;
                    state <= RESET;
                end
            end

            default: begin
                count <= count - 4'd1;
                lock_dropped <= lock_dropped || !lock_sync;
                if (count == 4'd0) begin
                    count <= 4'd0;
                    pll_reset <= 1'b0;
                    state <= WAIT_LOCK;
                end
            end
        endcase

        // loss of lock, never counted while the pll is in its own reset or before it locks again
        if (active && !lock_sync) begin
            restored <= 1'b0;
            acknowledge <= 1'b0;
            serving <= 1'b0;
            state <= LOST;
        end
        if (state == PULSE && !lock_sync) begin
            restored <= 1'b0;
            acknowledge <= 1'b0;
            lost <= 1'b1;
        end
        if (state == LOST || state == RESET || state == WAIT_LOCK)
            lost <= 1'b0;
    end

endmodule
/* verilator lint_on PROCASSINIT */
