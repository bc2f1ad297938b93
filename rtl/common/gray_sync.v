module gray_sync #(
    parameter WIDTH = 5
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] gray,
    output wire [WIDTH-1:0] gray_sync,
    output wire [WIDTH-1:0] bin_next,
    output reg  [WIDTH-1:0] bin
);

    // no reset, because the pointers it follows never move backwards
    sync_bits #(.WIDTH(WIDTH)) pointer_sync (.clk(clk), .rst(1'b0), .in(gray), .out(gray_sync));

    // each bit is its own reduction, so the decode is a tree and not a chain through the bits
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : decode
            assign bin_next[i] = ^gray_sync[WIDTH-1:i];
        end
    endgenerate

    initial bin = 0;

    always @(posedge clk)
        bin <= bin_next;

endmodule
