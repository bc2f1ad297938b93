`timescale 1ns / 1ps

package tb_control;

    // lock drop requests by pll, 1 is pll a, 2 pll b, 3 pll c
    bit [3:1] pll_drop = 3'b000;
    int       pll_count [1:3] = '{0, 0, 0};
    bit [3:1] pll_locked = 3'b000;

    // rising edges of the phase controllers' oscillator, counted by the testbench
    longint   osc_edges = 0;

    // errors found by models that the testbench cannot reach by name
    int       model_errors = 0;

    // resets forced by the testbench: 1 the sdram domain alone, 2 the bus domain alone at the next
    // register request, 3 the oscillator stopped
    int       force_kind = 0;
    real      force_ns = 2000.0;
    bit       force_busy = 1'b0;

    // usb domain or receive fifo in reset, mirrored for the bridge model
    bit       usb_side_reset = 1'b0;

    // configuration clock pin, driven by the USRMCLK model
    logic     flash_clock = 1'b0;

endpackage
