module phase_ctrl_ooc (
    input  wire       clk,
    input  wire       lock_in,
    input  wire       request_in,
    input  wire [7:0] request_offset_in,
    input  wire       request_commit_in,
    output reg        acknowledge_out,
    output reg  [7:0] offset_out,
    output reg        trained_out,
    output reg  [7:0] trained_offset_out,
    output reg        restored_out,
    output reg        pll_reset_out,
    output reg        phase_step_out,
    output reg        phase_direction_out
);

    // inputs
    reg       request;
    reg [7:0] request_offset;
    reg       request_commit;

    always @(posedge clk) begin
        request <= request_in;
        request_offset <= request_offset_in;
        request_commit <= request_commit_in;
    end

    wire       acknowledge;
    wire [7:0] offset;
    wire       trained;
    wire [7:0] trained_offset;
    wire       restored;
    wire       pll_reset;
    wire       phase_step;
    wire       phase_direction;

    phase_ctrl #(.OFFSET_MIN(-7), .OFFSET_MAX(13)) controller (
        .clk(clk), .lock(lock_in),
        .request(request), .request_offset(request_offset), .request_commit(request_commit),
        .acknowledge(acknowledge), .offset(offset), .trained(trained), .trained_offset(trained_offset),
        .restored(restored), .pll_reset(pll_reset), .phase_step(phase_step), .phase_direction(phase_direction)
    );

    // outputs
    always @(posedge clk) begin
        acknowledge_out <= acknowledge;
        offset_out <= offset;
        trained_out <= trained;
        trained_offset_out <= trained_offset;
        restored_out <= restored;
        pll_reset_out <= pll_reset;
        phase_step_out <= phase_step;
        phase_direction_out <= phase_direction;
    end

endmodule
