module reset_foreign (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       arst_a,
    input  wire       arst_b,
    input  wire       take,
    input  wire [3:0] value,
    output reg  [3:0] result,
    output reg        seen_b,
    output wire       seen_a
);

    // both domains' requests clear the flag, as on the two sides of a shared fifo
    wire arst = arst_a || arst_b;
    reg  valid;

    always @(posedge clk_a or posedge arst)
        if (arst)
            valid <= 1'b0;
        else
            valid <= take;

    always @(posedge clk_a)
        if (valid)
            result <= value;

    always @(posedge clk_b or posedge arst_b)
        if (arst_b)
            seen_b <= 1'b0;
        else
            seen_b <= take;

    sync_pair seen_sync (.clk(clk_a), .in(seen_b), .out(seen_a));

endmodule
