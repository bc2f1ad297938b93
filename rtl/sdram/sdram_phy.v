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
    output wire [31:0] phy_dq_in,

    output wire        sd_clk,
    output wire        sd_cke,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    output wire [3:0]  sd_dqm,
    inout  wire [31:0] sd_dq
);

    // clk_capture runs behind clk by the phase of the read budget and drives nothing else
    ODDRX1F clock_out (.SCLK(clk_capture), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));

    // command and address registers, preset or cleared only at configuration, so the part sees NOP with
    // CKE low from then on. They take no reset, because rst is asserted between edges while sd_clk runs.
    // The controller's command registers take the reset state instead, so every pin changes at an edge.
    OFS1P3DX cke_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(phy_cke), .Q(sd_cke));
    OFS1P3BX ras_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(phy_ras_n), .Q(sd_ras_n));
    OFS1P3BX cas_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(phy_cas_n), .Q(sd_cas_n));
    OFS1P3BX we_reg  (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(phy_we_n), .Q(sd_we_n));

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : bank_bits
            OFS1P3DX ba_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(phy_ba[i]), .Q(sd_ba[i]));
        end

        for (i = 0; i < 13; i = i + 1) begin : address_bits
            OFS1P3DX a_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(phy_a[i]), .Q(sd_a[i]));
        end

        for (i = 0; i < 4; i = i + 1) begin : mask_bits
            OFS1P3BX dqm_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(phy_dqm[i]), .Q(sd_dqm[i]));
        end

        // data, enable and capture of one pin all on clk, which is what one pin's i/o logic allows
        for (i = 0; i < 32; i = i + 1) begin : data_bits
            wire out_q;
            wire tristate_q;
            wire pad_in;

            OFS1P3DX out_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(phy_dq_out[i]), .Q(out_q));
            OFS1P3BX tristate_reg (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(!phy_dq_oe), .Q(tristate_q));
            BB pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(sd_dq[i]));
            IFS1P3DX in_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(pad_in), .Q(phy_dq_in[i]));
        end
    endgenerate

endmodule
