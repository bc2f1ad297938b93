module gray_sync #(
    parameter WIDTH = 5
) (
    input  wire             clk,
    input  wire             arst,
    input  wire             rst,
    input  wire [WIDTH-1:0] gray,
    output wire [WIDTH-1:0] gray_sync,
    output wire [WIDTH-1:0] bin_next,
    output reg  [WIDTH-1:0] bin
);

    sync_bits #(.WIDTH(WIDTH)) pointer_sync (.clk(clk), .rst(rst), .in(gray), .out(gray_sync));

    // each bit is its own reduction, so the decode is a tree and not a chain through the bits
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : decode
            assign bin_next[i] = ^gray_sync[WIDTH-1:i];
        end
    endgenerate

    always @(posedge clk or posedge arst)
        if (arst)
            bin <= 0;
        else if (rst)
            bin <= 0;
        else
            bin <= bin_next;

endmodule
