module sync_bits #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] stable;

    initial begin
        meta   = RESET_VALUE;
        stable = RESET_VALUE;
    end

    (* keep *)
    always @(posedge clk)
        if (rst) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= in;
            stable <= meta;
        end

    assign out = stable;

endmodule
