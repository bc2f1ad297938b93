module link_monitor #(
    parameter CLEAN_TOGGLES = 1024,
    parameter TOGGLE_GAP    = 16,
    parameter RESET_CYCLES  = 50000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        clk_usb,
    input  wire        pllc_lock,
    input  wire        tx_lost,
    input  wire [31:0] link_timeout,

    output wire        usb_hold,
    output wire        link_lost,
    output wire        lost,
    output reg  [2:0]  cause,
    output reg  [15:0] lost_count,
    output reg         usb_rst_n
);

    localparam CAUSE_STOPPED  = 3'b001;
    localparam CAUSE_UNLOCKED = 3'b010;
    localparam CAUSE_TIMEOUT  = 3'b100;

    // the divider has no reset, so it keeps running while the usb domain is held in reset and the
    // monitor sees the clock come back. its top bit changes every four bridge cycles, slow enough
    // for the bus clock to sample.
    reg [2:0] usb_divider;

    initial usb_divider = 3'd0;

    always @(posedge clk_usb)
        usb_divider <= usb_divider + 1'b1;

    wire toggle;
    wire locked;
    wire timeout_lost;

    sync_bits toggle_sync  (.clk(clk), .rst(rst), .in(usb_divider[2]), .out(toggle));
    sync_bits lock_sync    (.clk(clk), .rst(rst), .in(pllc_lock),      .out(locked));
    sync_bits timeout_sync (.clk(clk), .rst(rst), .in(tx_lost),        .out(timeout_lost));

    reg  toggle_last;
    wire edge_seen = toggle != toggle_last;

    always @(posedge clk)
        toggle_last <= rst ? 1'b0 : toggle;

    // activity
    reg [31:0] quiet_cycles;
    reg [10:0] clean_count;
    wire       clean_done = clean_count == CLEAN_TOGGLES;

    always @(posedge clk)
        if (rst) begin
            quiet_cycles <= 32'd0;
            clean_count  <= 11'd0;
        end else begin
            if (edge_seen)
                quiet_cycles <= 32'd0;
            else if (quiet_cycles != 32'hFFFFFFFF)
                quiet_cycles <= quiet_cycles + 1'b1;

            if (!locked || quiet_cycles >= TOGGLE_GAP)
                clean_count <= 11'd0;
            else if (edge_seen && !clean_done)
                clean_count <= clean_count + 1'b1;
        end

    // link state
    localparam L_DOWN = 2'd0;
    localparam L_UP   = 2'd1;
    localparam L_LOST = 2'd2;

    reg  [1:0] state;
    reg        timeout_last;
    wire       stopped = quiet_cycles >= link_timeout;

    always @(posedge clk)
        if (rst) begin
            state        <= L_DOWN;
            cause        <= 3'd0;
            lost_count   <= 16'd0;
            timeout_last <= 1'b0;
        end else begin
            timeout_last <= timeout_lost;

            case (state)
                L_UP:
                    if (stopped || !locked) begin
                        cause      <= (stopped ? CAUSE_STOPPED : 3'd0) | (!locked ? CAUSE_UNLOCKED : 3'd0);
                        lost_count <= lost_count + 1'b1;
                        state      <= L_LOST;
                    end else if (timeout_lost && !timeout_last) begin
                        cause      <= CAUSE_TIMEOUT;
                        lost_count <= lost_count + 1'b1;
                    end

                default:
                    if (clean_done && locked)
                        state <= L_UP;
            endcase
        end

    assign usb_hold  = state != L_UP;
    assign link_lost = state == L_LOST;
    assign lost      = link_lost || timeout_lost;

    // bridge reset after power-up
    reg [15:0] reset_count;

    // the bridge stays in reset from configuration until clk_bus runs and rst is seen. a bus domain
    // reset pulls it low at once, because PLL A may have stopped clk_bus when it lost lock.
    initial usb_rst_n = 1'b0;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk or posedge rst)
        if (rst) begin
            reset_count <= 16'd0;
            usb_rst_n   <= 1'b0;
        end else if (reset_count != RESET_CYCLES - 1) begin
            reset_count <= reset_count + 1'b1;
        end else begin
            usb_rst_n <= 1'b1;
        end
    /* verilator lint_on SYNCASYNCNET */

endmodule
