module async_fifo_bram #(
    parameter WIDTH = 64,
    parameter DEPTH_LOG2 = 9,
    parameter LATE_FREE = 0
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
    output reg  [WIDTH-1:0] rd_data,
    output wire             rd_empty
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

    // write side, the full flag registered because the write enable reaches the block ram through its byte enables
    wire wr_accept;

    fifo_write_pointer #(.DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_FULL(1), .LATE_FREE(LATE_FREE)) write_pointer (
        .wr_arst(wr_arst), .wr_clk(wr_clk), .wr_en(wr_en), .wr_accept(wr_accept), .wr_full(wr_full),
        .wr_free(wr_free), .wr_bin(wr_bin), .wr_gray(wr_gray),
        .wr_open(wr_open), .wr_epoch(wr_epoch), .wr_echo(wr_echo),
        .rd_alive(rd_alive), .rd_epoch(rd_epoch), .rd_echo(rd_echo), .rd_gray(rd_gray));

    always @(posedge wr_clk)
        if (wr_accept)
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    // read side, two output stages behind the synchronous ram read
    wire rd_run;
    wire ram_has;

    reg  [WIDTH-1:0] ram_q;
    reg              ram_q_valid;
    reg              out_valid;
    wire             out_take  = rd_en && out_valid;
    wire             ram_take  = ram_q_valid && (!out_valid || out_take);
    wire             ram_fetch = ram_has && (!ram_q_valid || ram_take);

    fifo_read_pointer #(.DEPTH_LOG2(DEPTH_LOG2)) read_pointer (
        .rd_arst(rd_arst), .rd_clk(rd_clk), .rd_run(rd_run), .rd_advance(ram_fetch),
        .rd_has_data(ram_has), .rd_avail(), .rd_bin(rd_bin), .rd_gray(rd_gray),
        .rd_alive(rd_alive), .rd_epoch(rd_epoch), .rd_echo(rd_echo),
        .wr_open(wr_open), .wr_epoch(wr_epoch), .wr_echo(wr_echo), .wr_gray(wr_gray));

    assign rd_empty = !out_valid;

    always @(posedge rd_clk)
        if (ram_fetch)
            ram_q <= storage[rd_bin[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk)
        if (ram_take)
            rd_data <= ram_q;

    // words already fetched are dropped with the rest when the side stops running
    initial begin
        ram_q_valid = 1'b0;
        out_valid   = 1'b0;
    end

    always @(posedge rd_clk)
        if (!rd_run) begin
            ram_q_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            if (ram_fetch)
                ram_q_valid <= 1'b1;
            else if (ram_take)
                ram_q_valid <= 1'b0;
            if (ram_take)
                out_valid <= 1'b1;
            else if (out_take)
                out_valid <= 1'b0;
        end

endmodule
