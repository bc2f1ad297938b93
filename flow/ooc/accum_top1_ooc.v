module accum_top1_ooc (
    input  wire          clk,
    input  wire          rst_in,
    input  wire          abort_in,
    input  wire          blk_valid_in,
    input  wire [1087:0] blk_sum_in,
    input  wire [127:0]  blk_wscale_in,
    input  wire [31:0]   blk_xscale_in,
    input  wire          blk_first_in,
    input  wire          blk_last_in,
    input  wire          tile_start_in,
    input  wire [15:0]   tile_index_in,
    input  wire [4:0]    tile_rows_in,
    input  wire          tile_check_in,
    input  wire          tile_ok_in,
    output reg           tile_ready_out,
    input  wire [31:0]   result_tag_in,
    input  wire          tile_top1_in,
    input  wire [1:0]    tile_entry_in,
    input  wire          tile_job_last_in,
    output reg           res_valid_out,
    input  wire          res_ready_in,
    output reg  [31:0]   res_data_out,
    output reg           res_last_out,
    output reg  [15:0]   res_len_out,
    output reg           busy_out,
    output reg           holding_out,
    output reg           frame_open_out,
    output reg           handover_valid_out,
    input  wire          handover_ready_in,
    output reg  [31:0]   handover_data_out,
    output reg           handover_last_out,
    output reg           handover_open_out
);

    // inputs
    reg          rst;
    reg          abort;
    reg          blk_valid;
    reg [1087:0] blk_sum;
    reg [127:0]  blk_wscale;
    reg [31:0]   blk_xscale;
    reg          blk_first;
    reg          blk_last;
    reg          tile_start;
    reg [15:0]   tile_index;
    reg [4:0]    tile_rows;
    reg          tile_check;
    reg          tile_ok;
    reg [31:0]   result_tag;
    reg          tile_top1;
    reg [1:0]    tile_entry;
    reg          tile_job_last;
    reg          res_ready;
    reg          handover_ready;

    always @(posedge clk) begin
        rst <= rst_in;
        abort <= abort_in;
        blk_valid <= blk_valid_in;
        blk_sum <= blk_sum_in;
        blk_wscale <= blk_wscale_in;
        blk_xscale <= blk_xscale_in;
        blk_first <= blk_first_in;
        blk_last <= blk_last_in;
        tile_start <= tile_start_in;
        tile_index <= tile_index_in;
        tile_rows <= tile_rows_in;
        tile_check <= tile_check_in;
        tile_ok <= tile_ok_in;
        result_tag <= result_tag_in;
        tile_top1 <= tile_top1_in;
        tile_entry <= tile_entry_in;
        tile_job_last <= tile_job_last_in;
        res_ready <= res_ready_in;
        handover_ready <= handover_ready_in;
    end

    wire        tile_ready;
    wire        res_valid;
    wire [31:0] res_data;
    wire        res_last;
    wire [15:0] res_len;
    wire        busy;
    wire        holding;
    wire        frame_open;

    wire        scan_valid;
    wire [4:0]  scan_step;
    wire [31:0] scan_lower;
    wire [31:0] scan_upper;
    wire [15:0] scan_tile;
    wire [4:0]  scan_rows;
    wire [1:0]  scan_entry;
    wire        scan_job_last;
    wire        handover_sent;

    wire        handover_valid;
    wire [31:0] handover_data;
    wire        handover_last;
    wire        handover_open;

    fp_accum #(.CHANNEL(0)) accumulator (
        .clk(clk), .rst(rst), .abort(abort),
        .blk_valid(blk_valid), .blk_sum(blk_sum), .blk_wscale(blk_wscale), .blk_xscale(blk_xscale),
        .blk_first(blk_first), .blk_last(blk_last),
        .tile_start(tile_start), .tile_index(tile_index), .tile_rows(tile_rows),
        .tile_check(tile_check), .tile_ok(tile_ok), .tile_ready(tile_ready), .result_tag(result_tag),
        .tile_top1(tile_top1), .tile_entry(tile_entry), .tile_job_last(tile_job_last),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_last(res_last),
        .res_len(res_len),
        .scan_valid(scan_valid), .scan_step(scan_step), .scan_lower(scan_lower), .scan_upper(scan_upper),
        .scan_tile(scan_tile), .scan_rows(scan_rows), .scan_entry(scan_entry), .scan_job_last(scan_job_last),
        .handover_sent(handover_sent),
        .busy(busy), .holding(holding), .frame_open(frame_open)
    );

    top1_unit top1 (
        .clk(clk), .rst(rst), .abort(abort),
        .scan_valid(scan_valid), .scan_step(scan_step), .scan_lower(scan_lower), .scan_upper(scan_upper),
        .scan_tile(scan_tile), .scan_rows(scan_rows), .scan_entry(scan_entry), .scan_job_last(scan_job_last),
        .res_valid(handover_valid), .res_ready(handover_ready), .res_data(handover_data),
        .res_last(handover_last), .frame_open(handover_open), .handover_sent(handover_sent)
    );

    // outputs
    always @(posedge clk) begin
        tile_ready_out <= tile_ready;
        res_valid_out <= res_valid;
        res_data_out <= res_data;
        res_last_out <= res_last;
        res_len_out <= res_len;
        busy_out <= busy;
        holding_out <= holding;
        frame_open_out <= frame_open;
        handover_valid_out <= handover_valid;
        handover_data_out <= handover_data;
        handover_last_out <= handover_last;
        handover_open_out <= handover_open;
    end

endmodule
