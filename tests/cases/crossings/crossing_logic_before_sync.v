module crossing_logic_before_sync (
    input  wire [1:0] value,
    input  wire       clk_a,
    input  wire       clk_b,
    output wire       both
);

    reg [1:0] state;

    always @(posedge clk_a)
        state <= value;

    // a decode of two flops can pulse while both change
    sync_pair both_sync (.clk(clk_b), .in(state == 2'b11), .out(both));

endmodule
