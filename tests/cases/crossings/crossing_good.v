module crossing_good (
    input  wire       clk_in,
    input  wire       clk_b,
    input  wire       start,
    input  wire [7:0] value,
    input  wire       invert,
    output reg  [7:0] result,
    output wire       seen
);

    // clk_a from a pll, clk_b from a pin
    wire clk_a;

    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6)) pll (
        .CLKI(clk_in), .CLKFB(clk_a), .CLKOP(clk_a), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

    // word held in clk_a while its request toggle crosses
    reg [7:0] held_word;
    reg       request;

    always @(posedge clk_a)
        if (start) begin
            held_word <= value;
            request   <= !request;
        end

    wire request_b;
    reg  request_last;
    reg  invert_b;

    sync_pair request_sync (.clk(clk_b), .in(request), .out(request_b));

    always @(posedge clk_b) begin
        request_last <= request_b;
        invert_b     <= invert;
        if (request_b != request_last)
            result <= invert_b ? ~held_word : held_word;
    end

    assign seen = request_last;

endmodule
