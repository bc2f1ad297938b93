module sync_pair (
    input  wire clk,
    input  wire in,
    output wire out
);

    (* async_reg = "true" *) reg meta;
    (* async_reg = "true" *) reg stable;

    always @(posedge clk) begin
        meta   <= in;
        stable <= meta;
    end

    assign out = stable;

endmodule
