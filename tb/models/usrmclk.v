`timescale 1ns / 1ps

module USRMCLK (
    input USRMCLKI,
    input USRMCLKTS
);

    import tb_control::*;

    // the pin is the configuration clock, which has no port of the top level, so the flash model
    // takes it from the package. A tristated pin reads low.
    always @(USRMCLKI or USRMCLKTS)
        flash_clock = USRMCLKTS === 1'b0 ? USRMCLKI : 1'b0;

endmodule
