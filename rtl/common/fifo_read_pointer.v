module fifo_read_pointer #(
    parameter DEPTH_LOG2 = 4
) (
    input  wire                arst,
    input  wire                rd_clk,
    output wire                rd_rst,
    output reg                 rd_alive,
    input  wire                rd_advance,
    output wire                rd_has_data,
    output wire [DEPTH_LOG2:0] rd_avail,
    output reg  [DEPTH_LOG2:0] rd_bin,
    output reg  [DEPTH_LOG2:0] rd_gray,

    input  wire [DEPTH_LOG2:0] wr_gray
);

    reset_sync rd_reset (.clk(rd_clk), .arst(arst), .rst(rd_rst));

    always @(posedge rd_clk or posedge arst)
        if (arst)
            rd_alive <= 1'b0;
        else
            rd_alive <= !rd_rst;

    // write pointer
    wire [DEPTH_LOG2:0] wr_bin_sync;

    gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
        .clk(rd_clk), .arst(arst), .rst(rd_rst), .gray(wr_gray), .gray_sync(), .bin_next(), .bin(wr_bin_sync));

    assign rd_has_data = !rd_rst && (wr_bin_sync != rd_bin);
    assign rd_avail    = wr_bin_sync - rd_bin;

    wire [DEPTH_LOG2:0] rd_bin_step = rd_bin + 1'b1;

    always @(posedge rd_clk or posedge arst)
        if (arst) begin
            rd_bin  <= 0;
            rd_gray <= 0;
        end else if (rd_advance) begin
            rd_bin  <= rd_bin_step;
            rd_gray <= rd_bin_step ^ (rd_bin_step >> 1);
        end

endmodule
