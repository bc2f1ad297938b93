module clk_rst #(
    parameter CAPTURE_CPHASE = 5,
    parameter CAPTURE_FPHASE = 0,
    parameter USB_CPHASE = 6,
    parameter USB_FPHASE = 5,
    parameter CAPTURE_OFFSET_MIN = -6,
    parameter CAPTURE_OFFSET_MAX = 13,
    parameter USB_OFFSET_MIN = -7,
    parameter USB_OFFSET_MAX = 13
) (
    input  wire clk_osc,
    input  wire usb_clk,
    input  wire rst_n,

    input  wire       capture_request,
    input  wire [7:0] capture_request_offset,
    input  wire       capture_request_commit,
    output wire       capture_acknowledge,
    output wire [7:0] capture_offset,
    output wire       capture_trained,
    output wire [7:0] capture_trained_offset,

    input  wire       usb_phase_request,
    input  wire [7:0] usb_phase_request_offset,
    input  wire       usb_phase_request_commit,
    output wire       usb_phase_acknowledge,
    output wire [7:0] usb_phase_offset,
    output wire       usb_phase_trained,
    output wire [7:0] usb_phase_trained_offset,

    input  wire usb_hold,
    input  wire sdram_all_idle,

    output wire clk_sdram,
    output wire clk_capture,
    output wire clk_bus,
    output wire clk_engine,
    output wire clk_usb,

    output wire lock_a,
    output wire lock_b,
    output wire lock_c,

    output wire arst_sdram,
    output wire arst_engine,
    output wire arst_usb,
    output wire rst_sdram,
    output wire rst_bus,
    output wire rst_usb
);

    wire reference_b;

    // phase controllers, on the oscillator because neither may stop with its own pll
    wire capture_pll_reset, capture_step, capture_direction, capture_restored;
    wire usb_pll_reset, usb_step, usb_direction, usb_restored;

    phase_ctrl #(.OFFSET_MIN(CAPTURE_OFFSET_MIN), .OFFSET_MAX(CAPTURE_OFFSET_MAX)) capture_phase (
        .clk(clk_osc), .lock(lock_a),
        .request(capture_request), .request_offset(capture_request_offset),
        .request_commit(capture_request_commit), .acknowledge(capture_acknowledge),
        .offset(capture_offset), .trained(capture_trained), .trained_offset(capture_trained_offset),
        .restored(capture_restored),
        .pll_reset(capture_pll_reset), .phase_step(capture_step), .phase_direction(capture_direction)
    );

    phase_ctrl #(.OFFSET_MIN(USB_OFFSET_MIN), .OFFSET_MAX(USB_OFFSET_MAX)) usb_phase (
        .clk(clk_osc), .lock(lock_c),
        .request(usb_phase_request), .request_offset(usb_phase_request_offset),
        .request_commit(usb_phase_request_commit), .acknowledge(usb_phase_acknowledge),
        .offset(usb_phase_offset), .trained(usb_phase_trained), .trained_offset(usb_phase_trained_offset),
        .restored(usb_restored),
        .pll_reset(usb_pll_reset), .phase_step(usb_step), .phase_direction(usb_direction)
    );

    // pll a: vco 750 MHz, fine step 167 ps on clkos
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "50" *)
    (* FREQUENCY_PIN_CLKOS3 = "25" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("ENABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(CAPTURE_CPHASE),
        .CLKOS_FPHASE(CAPTURE_FPHASE),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(15),
        .CLKOS2_CPHASE(2),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(30),
        .CLKOS3_CPHASE(2),
        .CLKOS3_FPHASE(0)
    ) pll_a (
        .RST(capture_pll_reset),
        .STDBY(1'b0),
        .CLKI(clk_osc),
        .CLKOP(clk_sdram),
        .CLKOS(clk_capture),
        .CLKOS2(clk_bus),
        .CLKOS3(reference_b),
        .CLKFB(clk_sdram),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(capture_direction),
        .PHASESTEP(capture_step),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(lock_a),
        .INTLOCK(),
        .REFCLK()
    );

    // pll b: cascaded from pll a, vco 720 MHz, pfd 5 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0)
    ) pll_b (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(reference_b),
        .CLKOP(clk_engine),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .CLKFB(clk_engine),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(lock_b),
        .INTLOCK(),
        .REFCLK()
    );

    wire feedback_c;

    // pll c: vco 600 MHz, fine step 208 ps
    // clk_usb comes from clkos 37 fine steps after clkop, so 2.292 ns ahead of the feedback. the feedback
    // leaves clkop ahead of the global buffer and does not see the clock tree, and the advance centres the
    // bridge input window on the tree insertion instead.
    (* FREQUENCY_PIN_CLKI = "100" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("ENABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(USB_CPHASE),
        .CLKOS_FPHASE(USB_FPHASE)
    ) pll_c (
        .RST(usb_pll_reset),
        .STDBY(1'b0),
        .CLKI(usb_clk),
        .CLKOP(feedback_c),
        .CLKOS(clk_usb),
        .CLKOS2(),
        .CLKOS3(),
        .CLKFB(feedback_c),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(usb_direction),
        .PHASESTEP(usb_step),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(lock_c),
        .INTLOCK(),
        .REFCLK()
    );

    // reset requests
    wire board_reset = !rst_n;

    // a relocked pll is first reset and stepped back to its trained phase, and the domains on its clock wait
    assign arst_sdram = board_reset || !lock_a || !capture_restored;
    reset_sync sdram_reset (.clk(clk_sdram), .arst(arst_sdram), .rst(rst_sdram));
    reset_sync bus_reset (.clk(clk_bus), .arst(arst_sdram), .rst(rst_bus));

    // engine reset is held until every controller has dropped its work, so no burst lands in a fifo that has just left reset
    wire engine_request = board_reset || !lock_a || !lock_b;
    wire engine_request_sdram;
    reg  engine_hold;

    sync_bits #(.RESET_VALUE(1)) engine_request_sync (
        .clk(clk_sdram), .rst(rst_sdram), .in(engine_request), .out(engine_request_sdram));

    always @(posedge clk_sdram or posedge arst_sdram)
        if (arst_sdram)
            engine_hold <= 1'b1;
        else if (engine_request_sdram)
            engine_hold <= 1'b1;
        else if (sdram_all_idle)
            engine_hold <= 1'b0;

    assign arst_engine = engine_request || engine_hold;

    assign arst_usb = board_reset || !lock_c || !usb_restored || usb_hold;
    reset_sync usb_reset (.clk(clk_usb), .arst(arst_usb), .rst(rst_usb));

endmodule
