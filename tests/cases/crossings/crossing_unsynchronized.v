module crossing_unsynchronized (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire [3:0] value,
    output reg  [3:0] result
);

    reg [3:0] source;

    always @(posedge clk_a)
        source <= value;

    always @(posedge clk_b)
        result <= source + result;

endmodule
