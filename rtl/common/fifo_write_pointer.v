module fifo_write_pointer #(
    parameter DEPTH_LOG2 = 4,
    parameter REGISTERED_FULL = 0,
    parameter LATE_FREE = 0
) (
    input  wire                arst,
    input  wire                wr_clk,
    input  wire                wr_en,
    output wire                wr_accept,
    output wire                wr_full,
    output reg  [DEPTH_LOG2:0] wr_free,
    output reg  [DEPTH_LOG2:0] wr_bin,
    output reg  [DEPTH_LOG2:0] wr_gray,

    input  wire                rd_alive,
    input  wire [DEPTH_LOG2:0] rd_gray
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    wire wr_rst;
    reset_sync wr_reset (.clk(wr_clk), .arst(arst), .rst(wr_rst));

    // the write side stays full until the read side has left reset too
    (* async_reg = "true" *) reg [1:0] rd_alive_sync;

    always @(posedge wr_clk or posedge arst)
        if (arst)
            rd_alive_sync <= 2'b00;
        else
            rd_alive_sync <= {rd_alive_sync[0], rd_alive};

    wire wr_blocked = wr_rst || !rd_alive_sync[1];

    // read pointer
    wire [DEPTH_LOG2:0] rd_gray_sync;
    wire [DEPTH_LOG2:0] rd_bin_sync;
    wire [DEPTH_LOG2:0] rd_bin_sync_next;

    gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
        .clk(wr_clk), .arst(arst), .rst(wr_rst), .gray(rd_gray), .gray_sync(rd_gray_sync),
        .bin_next(rd_bin_sync_next), .bin(rd_bin_sync));

    // full flag
    wire                pointers_full;
    wire [DEPTH_LOG2:0] wr_bin_step = wr_bin + 1'b1;

    assign wr_full   = wr_blocked || pointers_full;
    assign wr_accept = wr_en && !wr_full;

    generate
        if (REGISTERED_FULL) begin : registered
            // flag from the next pointers, both outcomes compared before the write is known. the compares
            // are made on gray codes, where full is the synchronized read pointer with its two top bits
            // inverted, so that the decode of that pointer stays out of them. keep stops synthesis from
            // sharing one compare behind a pointer mux, which puts the accept in front
            localparam [DEPTH_LOG2:0] WRAP = DEPTH | (DEPTH >> 1);

            reg                 full_q;
            reg [DEPTH_LOG2:0]  wr_gray_step;
            wire [DEPTH_LOG2:0] wr_bin_skip = wr_bin + {{(DEPTH_LOG2 - 1){1'b0}}, 2'd2};

            (* keep *) wire full_after_write = (wr_gray_step == (rd_gray_sync ^ WRAP));
            (* keep *) wire full_after_hold  = (wr_gray == (rd_gray_sync ^ WRAP));

            always @(posedge wr_clk or posedge arst)
                if (arst) begin
                    full_q       <= 1'b0;
                    wr_gray_step <= 1;
                end else begin
                    full_q <= wr_accept ? full_after_write : full_after_hold;
                    if (wr_accept)
                        wr_gray_step <= wr_bin_skip ^ (wr_bin_skip >> 1);
                end

            assign pointers_full = full_q;
        end else begin : direct
            // compare bit by bit to keep the carry chain off the write enable
            assign pointers_full = ((wr_bin ^ rd_bin_sync) == DEPTH);
        end
    endgenerate

    // both free counts are formed before the write is known, to keep the carry chains off the write enable.
    // with LATE_FREE the count leaves the write out and shows it one edge later, and the writer must hold
    // credit for that edge
    (* keep *) wire [DEPTH_LOG2:0] wr_free_now  = DEPTH - (wr_bin - rd_bin_sync);
    (* keep *) wire [DEPTH_LOG2:0] wr_free_less = DEPTH - 1 - (wr_bin - rd_bin_sync);
    wire                           count_write  = wr_accept && !LATE_FREE;

    always @(posedge wr_clk or posedge arst)
        if (arst) begin
            wr_bin  <= 0;
            wr_gray <= 0;
            wr_free <= 0;
        end else begin
            if (wr_accept) begin
                wr_bin  <= wr_bin_step;
                wr_gray <= wr_bin_step ^ (wr_bin_step >> 1);
            end
            wr_free <= wr_blocked ? {(DEPTH_LOG2 + 1){1'b0}} : count_write ? wr_free_less : wr_free_now;
        end

endmodule
