module top1_unit_ooc (
    input  wire        clk,
    input  wire        rst_in,
    input  wire        abort_in,
    input  wire        scan_valid_in,
    input  wire [4:0]  scan_step_in,
    input  wire [31:0] scan_lower_in,
    input  wire [31:0] scan_upper_in,
    input  wire [15:0] scan_tile_in,
    input  wire [4:0]  scan_rows_in,
    input  wire [1:0]  scan_entry_in,
    input  wire        scan_job_last_in,
    output reg         res_valid_out,
    input  wire        res_ready_in,
    output reg  [31:0] res_data_out,
    output reg         res_last_out,
    output reg         frame_open_out,
    output reg         handover_sent_out
);

    // inputs
    reg        rst;
    reg        abort;
    reg        scan_valid;
    reg [4:0]  scan_step;
    reg [31:0] scan_lower;
    reg [31:0] scan_upper;
    reg [15:0] scan_tile;
    reg [4:0]  scan_rows;
    reg [1:0]  scan_entry;
    reg        scan_job_last;
    reg        res_ready;

    always @(posedge clk) begin
        rst <= rst_in;
        abort <= abort_in;
        scan_valid <= scan_valid_in;
        scan_step <= scan_step_in;
        scan_lower <= scan_lower_in;
        scan_upper <= scan_upper_in;
        scan_tile <= scan_tile_in;
        scan_rows <= scan_rows_in;
        scan_entry <= scan_entry_in;
        scan_job_last <= scan_job_last_in;
        res_ready <= res_ready_in;
    end

    wire        res_valid;
    wire [31:0] res_data;
    wire        res_last;
    wire        frame_open;
    wire        handover_sent;

    top1_unit top1 (
        .clk(clk), .rst(rst), .abort(abort),
        .scan_valid(scan_valid), .scan_step(scan_step), .scan_lower(scan_lower), .scan_upper(scan_upper),
        .scan_tile(scan_tile), .scan_rows(scan_rows), .scan_entry(scan_entry), .scan_job_last(scan_job_last),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_last(res_last),
        .frame_open(frame_open), .handover_sent(handover_sent)
    );

    // outputs
    always @(posedge clk) begin
        res_valid_out <= res_valid;
        res_data_out <= res_data;
        res_last_out <= res_last;
        frame_open_out <= frame_open;
        handover_sent_out <= handover_sent;
    end

endmodule
