module async_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_arst,
    input  wire             wr_clk,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [DEPTH_LOG2:0] wr_free,

    input  wire             rd_arst,
    input  wire             rd_clk,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty,
    output reg  [DEPTH_LOG2:0] rd_count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    wire [DEPTH_LOG2:0] wr_bin;
    wire [DEPTH_LOG2:0] wr_gray;
    wire [DEPTH_LOG2:0] rd_bin;
    wire [DEPTH_LOG2:0] rd_gray;

    // handshake between the sides
    wire wr_open;
    wire wr_epoch;
    wire wr_echo;
    wire rd_alive;
    wire rd_epoch;
    wire rd_echo;

    // write side
    wire wr_accept;

    fifo_write_pointer #(.DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_FULL(0)) write_pointer (
        .wr_arst(wr_arst), .wr_clk(wr_clk), .wr_en(wr_en), .wr_accept(wr_accept), .wr_full(wr_full),
        .wr_free(wr_free), .wr_bin(wr_bin), .wr_gray(wr_gray),
        .wr_open(wr_open), .wr_epoch(wr_epoch), .wr_echo(wr_echo),
        .rd_alive(rd_alive), .rd_epoch(rd_epoch), .rd_echo(rd_echo), .rd_gray(rd_gray));

    always @(posedge wr_clk)
        if (wr_accept)
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    // read side
    wire                rd_run;
    wire                rd_has_data;
    wire [DEPTH_LOG2:0] rd_avail;
    wire                rd_accept = rd_en && !rd_empty;

    fifo_read_pointer #(.DEPTH_LOG2(DEPTH_LOG2)) read_pointer (
        .rd_arst(rd_arst), .rd_clk(rd_clk), .rd_run(rd_run), .rd_advance(rd_accept),
        .rd_has_data(rd_has_data), .rd_avail(rd_avail), .rd_bin(rd_bin), .rd_gray(rd_gray),
        .rd_alive(rd_alive), .rd_epoch(rd_epoch), .rd_echo(rd_echo),
        .wr_open(wr_open), .wr_epoch(wr_epoch), .wr_echo(wr_echo), .wr_gray(wr_gray));

    assign rd_empty = !rd_has_data;
    assign rd_data  = storage[rd_bin[DEPTH_LOG2-1:0]];

    initial rd_count = 0;

    always @(posedge rd_clk)
        rd_count <= rd_run ? rd_avail - rd_accept : {(DEPTH_LOG2 + 1){1'b0}};

endmodule
