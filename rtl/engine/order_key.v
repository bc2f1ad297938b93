module order_key (
    input  wire [31:0] value,
    output wire [31:0] key
);

    // a NaN is above every number and -0 equals +0, the rest is sign and magnitude made unsigned
    wire nan      = &value[30:23] && |value[22:0];
    wire negative = value[31] && |value[30:0];

    assign key = nan ? 32'hFFFF_FFFF : negative ? ~value : {1'b1, value[30:0]};

endmodule
