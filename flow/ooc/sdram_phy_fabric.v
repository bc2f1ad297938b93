// fabric registers in place of the i/o logic, which an out-of-context block cannot use
module sdram_phy (
    input  wire        clk,
    input  wire        clk_capture,

    input  wire        phy_cke,
    input  wire        phy_ras_n,
    input  wire        phy_cas_n,
    input  wire        phy_we_n,
    input  wire [1:0]  phy_ba,
    input  wire [12:0] phy_a,
    input  wire [3:0]  phy_dqm,
    input  wire [31:0] phy_dq_out,
    input  wire        phy_dq_oe,
    output reg  [31:0] phy_dq_in,

    output wire        sd_clk,
    output reg         sd_cke,
    output reg         sd_ras_n,
    output reg         sd_cas_n,
    output reg         sd_we_n,
    output reg  [1:0]  sd_ba,
    output reg  [12:0] sd_a,
    output reg  [3:0]  sd_dqm,
    inout  wire [31:0] sd_dq
);

    assign sd_clk = 1'b0;

    always @(posedge clk) begin
        sd_cke   <= phy_cke;
        sd_ras_n <= phy_ras_n;
        sd_cas_n <= phy_cas_n;
        sd_we_n  <= phy_we_n;
        sd_ba    <= phy_ba;
        sd_a     <= phy_a;
        sd_dqm   <= phy_dqm;
    end

    // read data looped back from the write register, so the receive path is kept
    reg [31:0] dq_out_q;
    reg        dq_oe_q;

    always @(posedge clk) begin
        dq_out_q  <= phy_dq_out;
        dq_oe_q   <= phy_dq_oe;
        phy_dq_in <= dq_oe_q ? dq_out_q : ~{dq_out_q[15:0], dq_out_q[31:16]};
    end

    wire unused_pins = &{1'b0, clk_capture, sd_dq};

endmodule
