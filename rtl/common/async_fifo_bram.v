module async_fifo_bram #(
    parameter WIDTH = 64,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             arst,

    input  wire             wr_clk,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output reg  [DEPTH_LOG2:0] wr_free,

    input  wire             rd_clk,
    input  wire             rd_en,
    output reg  [WIDTH-1:0] rd_data,
    output wire             rd_empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    function [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] value);
        integer i;
        // each bit is its own reduction, so the decode is a tree and not a chain through the bits
        for (i = 0; i <= DEPTH_LOG2; i = i + 1)
            from_gray[i] = ^(value >> i);
    endfunction

    wire wr_rst;
    wire rd_rst;
    reset_sync wr_reset (.clk(wr_clk), .arst(arst), .rst(wr_rst));
    reset_sync rd_reset (.clk(rd_clk), .arst(arst), .rst(rd_rst));

    // the write side stays full until the read side has left reset too
    reg rd_alive;
    (* async_reg = "true" *) reg [1:0] rd_alive_sync;

    always @(posedge rd_clk or posedge arst)
        if (arst)
            rd_alive <= 1'b0;
        else
            rd_alive <= !rd_rst;

    always @(posedge wr_clk or posedge arst)
        if (arst)
            rd_alive_sync <= 2'b00;
        else
            rd_alive_sync <= {rd_alive_sync[0], rd_alive};

    wire wr_blocked = wr_rst || !rd_alive_sync[1];

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [DEPTH_LOG2:0] rd_gray;
    reg  [DEPTH_LOG2:0] wr_gray;

    // write side
    reg  [DEPTH_LOG2:0] wr_bin;
    wire [DEPTH_LOG2:0] rd_gray_sync;
    reg  [DEPTH_LOG2:0] rd_bin_sync;
    wire [DEPTH_LOG2:0] wr_used = wr_bin - rd_bin_sync;
    wire                wr_accept = wr_en && !wr_full;

    // both free counts are formed before the write is known, to keep the carry chains off the write enable
    wire [DEPTH_LOG2:0] wr_free_now  = DEPTH - wr_used;
    wire [DEPTH_LOG2:0] wr_free_less = DEPTH - 1 - wr_used;

    // the full flag is registered from the next pointers, because the write enable reaches the block ram
    // through its byte enables
    reg                 wr_full_q;
    wire [DEPTH_LOG2:0] wr_bin_next      = wr_accept ? wr_bin + 1'b1 : wr_bin;
    wire [DEPTH_LOG2:0] rd_bin_sync_next = from_gray(rd_gray_sync);

    assign wr_full = wr_blocked || wr_full_q;

    always @(posedge wr_clk)
        if (wr_accept)
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge arst)
        if (arst) begin
            wr_bin  <= 0;
            wr_gray <= 0;
            wr_free <= 0;
            wr_full_q <= 1'b0;
            rd_bin_sync <= 0;
        end else begin
            rd_bin_sync <= rd_bin_sync_next;
            wr_full_q   <= ((wr_bin_next ^ rd_bin_sync_next) == DEPTH);
            if (wr_accept) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= to_gray(wr_bin + 1'b1);
            end
            wr_free <= wr_blocked ? {(DEPTH_LOG2 + 1){1'b0}} : wr_accept ? wr_free_less : wr_free_now;
        end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
        .clk(wr_clk), .rst(wr_rst), .in(rd_gray), .out(rd_gray_sync));

    // read side, two output stages behind the synchronous ram read
    reg  [DEPTH_LOG2:0] rd_bin;
    wire [DEPTH_LOG2:0] wr_gray_sync;
    reg  [DEPTH_LOG2:0] wr_bin_sync;
    wire                ram_has = !rd_rst && (wr_bin_sync != rd_bin);

    reg  [WIDTH-1:0] ram_q;
    reg              ram_q_valid;
    reg              out_valid;
    wire             out_take  = rd_en && out_valid;
    wire             ram_take  = ram_q_valid && (!out_valid || out_take);
    wire             ram_fetch = ram_has && (!ram_q_valid || ram_take);

    assign rd_empty = !out_valid;

    always @(posedge rd_clk)
        if (ram_fetch)
            ram_q <= storage[rd_bin[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk)
        if (ram_take)
            rd_data <= ram_q;

    always @(posedge rd_clk or posedge arst)
        if (arst) begin
            rd_bin      <= 0;
            rd_gray     <= 0;
            wr_bin_sync <= 0;
            ram_q_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else if (rd_rst) begin
            wr_bin_sync <= 0;
            ram_q_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            wr_bin_sync <= from_gray(wr_gray_sync);
            if (ram_fetch) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= to_gray(rd_bin + 1'b1);
            end
            if (ram_fetch)
                ram_q_valid <= 1'b1;
            else if (ram_take)
                ram_q_valid <= 1'b0;
            if (ram_take)
                out_valid <= 1'b1;
            else if (out_take)
                out_valid <= 1'b0;
        end

    sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
        .clk(rd_clk), .rst(rd_rst), .in(wr_gray), .out(wr_gray_sync));

endmodule
