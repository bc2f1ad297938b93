module usb_fifo_if #(
    parameter RX_MARGIN = 8,
    parameter BURST_LIMIT = 256
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        clock_lost,

    input  wire [31:0] pin_data_in,
    output wire [31:0] pin_data_out,
    output reg         pin_data_oe,
    input  wire        pin_rxf_n,
    input  wire        pin_txe_n,
    output wire        pin_rd_n,
    output wire        pin_wr_n,
    output wire        pin_oe_n,

    output reg         rx_wr_en,
    output reg  [31:0] rx_wr_data,
    input  wire [9:0]  rx_wr_free,

    output wire        tx_rd_en,
    input  wire [31:0] tx_rd_data,
    input  wire        tx_rd_empty,

    input  wire        drain_req,
    output reg         drain_ack
);

    // i/o registers, kept in the pin's iologic
    (* syn_useioff = 1 *) reg [31:0] data_in_q;
    (* syn_useioff = 1 *) reg        rxf_n_q;
    (* syn_useioff = 1 *) reg        txe_n_q;
    (* syn_useioff = 1 *) reg [31:0] data_out_q;
    (* syn_useioff = 1 *) reg        rd_n_q;
    (* syn_useioff = 1 *) reg        wr_n_q;
    (* syn_useioff = 1 *) reg        oe_n_q;

    assign pin_data_out = data_out_q;
    assign pin_rd_n     = rd_n_q;
    assign pin_wr_n     = wr_n_q;
    assign pin_oe_n     = oe_n_q;

    always @(posedge clk) begin
        data_in_q <= pin_data_in;
        rxf_n_q   <= pin_rxf_n;
        txe_n_q   <= pin_txe_n;
    end

    // the iologic registers drive only their pads, so the fabric keeps its own copy of each strobe,
    // inverted to stop synthesis from merging the two.
    reg rd_active;
    reg wr_active;
    reg oe_active;
    reg rd_n_pin;
    reg wr_n_pin;

    always @(posedge clk) begin
        rd_n_pin <= !rd_active;
        wr_n_pin <= !wr_active;
    end

    wire drain;
    sync_bits drain_sync (.clk(clk), .rst(rst), .in(drain_req), .out(drain));

    // receive path
    // The room is registered, to keep the receive fifo's free count, which sits by its block ram, off the
    // strobe decisions. It asks for one entry more than the margin, because the fifo takes at most one word
    // a cycle, so the margin is still free in the cycle that the flag is used.
    wire rx_taken = !rd_n_pin && !rxf_n_q;
    reg  rx_room;

    always @(posedge clk)
        if (rst)
            rx_room <= 1'b0;
        else
            rx_room <= rx_wr_free > RX_MARGIN + 1;

    always @(posedge clk)
        if (rst) begin
            rx_wr_en   <= 1'b0;
            rx_wr_data <= 32'd0;
        end else begin
            rx_wr_en   <= rx_taken;
            rx_wr_data <= data_in_q;
        end

    // transmit replay buffer
    // a word on the bus is known taken only one cycle after the bridge sampled it, so the last two
    // words stay here until confirmed and are sent again after a refusal.
    reg [31:0] replay [0:3];
    reg [2:0]  fill_ptr;
    reg [2:0]  send_ptr;
    reg [2:0]  commit_ptr;

    wire tx_accepted = !wr_n_pin && !txe_n_q;
    wire tx_refused  = !wr_n_pin && txe_n_q;
    wire replay_room = (fill_ptr - commit_ptr) != 3'd4;
    wire tx_have     = fill_ptr != send_ptr;
    wire tx_settled  = !wr_active && wr_n_pin;

    assign tx_rd_en = !tx_rd_empty && (drain || replay_room);

    // bus direction
    localparam S_IDLE      = 3'd0;
    localparam S_OE        = 3'd1;
    localparam S_READ      = 3'd2;
    localparam S_READ_END  = 3'd3;
    localparam S_WRITE     = 3'd4;
    localparam S_WRITE_END = 3'd5;

    reg [2:0] state;
    reg [8:0] burst;
    reg       last_read;

    wire rx_want   = !rxf_n_q && rx_room;
    wire tx_want   = !drain && !txe_n_q && tx_have;
    wire tx_send   = (state == S_WRITE) && !txe_n_q && tx_have && !drain;
    wire burst_end = burst >= BURST_LIMIT - 1;

    wire read_stop  = rxf_n_q || !rx_room || (tx_want && burst_end);
    wire write_stop = drain || (rx_want && (burst_end || !tx_want));

    // the bus enable is one fabric register for all 36 pins. it turns on a cycle before the first
    // write strobe and off two cycles before oe_n falls, so its path to the pads has two cycles.
    reg [2:0]  state_next;
    reg        rd_n_next;
    reg        wr_n_next;
    reg        oe_n_next;
    reg        drive_next;
    reg        last_read_next;

    always @(*) begin
        state_next     = state;
        rd_n_next      = !rd_active;
        wr_n_next      = 1'b1;
        oe_n_next      = !oe_active;
        drive_next     = pin_data_oe;
        last_read_next = last_read;

        case (state)
            S_IDLE:
                if (rx_want && !(tx_want && last_read)) begin
                    oe_n_next      = 1'b0;
                    last_read_next = 1'b1;
                    state_next     = S_OE;
                end else if (tx_want) begin
                    drive_next     = 1'b1;
                    last_read_next = 1'b0;
                    state_next     = S_WRITE;
                end

            // the receive fifo may have filled while oe_n fell
            S_OE:
                if (!rx_room) begin
                    oe_n_next  = 1'b1;
                    state_next = S_READ_END;
                end else begin
                    rd_n_next  = 1'b0;
                    state_next = S_READ;
                end

            S_READ:
                if (read_stop) begin
                    rd_n_next  = 1'b1;
                    oe_n_next  = 1'b1;
                    state_next = S_READ_END;
                end

            S_READ_END:
                state_next = S_IDLE;

            S_WRITE:
                if (write_stop) begin
                    drive_next = 1'b0;
                    state_next = S_WRITE_END;
                end else begin
                    wr_n_next = !tx_send;
                end

            default:
                state_next = S_IDLE;
        endcase
    end

    always @(posedge clk)
        if (rst) begin
            state     <= S_IDLE;
            burst     <= 9'd0;
            last_read <= 1'b0;
        end else begin
            state     <= state_next;
            burst     <= (state == S_IDLE) ? 9'd0 : burst_end ? burst : burst + 1'b1;
            last_read <= last_read_next;
        end

    // pins through a reset
    // rst asserts between edges, so the strobe and enable registers have no reset of their own and
    // take it from pins_reset. that one register samples rst on the falling edge, so every pin goes
    // idle together at the next rising edge, no later than the rest of the domain. PLL C out of lock
    // sets it at once, because clk_usb may have stopped and come back with a rising edge first.
    /* verilator lint_off PROCASSINIT */
    reg pins_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(negedge clk or posedge clock_lost)
        if (clock_lost)
            pins_reset <= 1'b1;
        else
            pins_reset <= rst;

    always @(posedge clk) begin
        rd_n_q      <= pins_reset || rd_n_next;
        wr_n_q      <= pins_reset || wr_n_next;
        oe_n_q      <= pins_reset || oe_n_next;
        pin_data_oe <= !pins_reset && drive_next;
        rd_active   <= !(pins_reset || rd_n_next);
        wr_active   <= !(pins_reset || wr_n_next);
        oe_active   <= !(pins_reset || oe_n_next);
    end

    // the data register loads every cycle with no enable, so it can share the pin's iologic with
    // the input register.
    always @(posedge clk)
        data_out_q <= replay[send_ptr[1:0]];

    always @(posedge clk)
        if (tx_rd_en && !drain)
            replay[fill_ptr[1:0]] <= tx_rd_data;

    always @(posedge clk)
        if (rst) begin
            fill_ptr   <= 3'd0;
            send_ptr   <= 3'd0;
            commit_ptr <= 3'd0;
            drain_ack  <= 1'b0;
        end else begin
            if (tx_rd_en && !drain)
                fill_ptr <= fill_ptr + 1'b1;

            if (tx_refused)
                send_ptr <= commit_ptr;
            else if (tx_send && !write_stop)
                send_ptr <= send_ptr + 1'b1;

            if (tx_accepted)
                commit_ptr <= commit_ptr + 1'b1;

            if (drain && state != S_WRITE && tx_settled) begin
                fill_ptr   <= 3'd0;
                send_ptr   <= 3'd0;
                commit_ptr <= 3'd0;
            end

            drain_ack <= drain && tx_rd_empty && state != S_WRITE && tx_settled
                         && fill_ptr == 3'd0 && commit_ptr == 3'd0;
        end

endmodule
