module fifo_write_pointer #(
    parameter DEPTH_LOG2 = 4,
    parameter REGISTERED_FULL = 0,
    parameter LATE_FREE = 0
) (
    input  wire                wr_arst,
    input  wire                wr_clk,
    input  wire                wr_en,
    output wire                wr_accept,
    output wire                wr_full,
    output reg  [DEPTH_LOG2:0] wr_free,
    output reg  [DEPTH_LOG2:0] wr_bin,
    output reg  [DEPTH_LOG2:0] wr_gray,

    output reg                 wr_open,
    output reg                 wr_epoch,
    output reg                 wr_echo,
    input  wire                rd_alive,
    input  wire                rd_epoch,
    input  wire                rd_echo,
    input  wire [DEPTH_LOG2:0] rd_gray
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    wire wr_rst;
    reg  wr_rst_last;

    reset_sync wr_reset (.clk(wr_clk), .arst(wr_arst), .rst(wr_rst));

    initial wr_rst_last = 1'b1;

    always @(posedge wr_clk)
        wr_rst_last <= wr_rst;

    // read side state
    (* async_reg = "true" *) reg [1:0] rd_alive_sync;
    wire                               rd_epoch_sync;
    wire                               rd_echo_sync;

    initial rd_alive_sync = 2'b00;

    always @(posedge wr_clk)
        rd_alive_sync <= {rd_alive_sync[0], rd_alive};

    sync_bits #(.WIDTH(2)) handshake_sync (
        .clk(wr_clk), .rst(1'b0), .in({rd_epoch, rd_echo}), .out({rd_epoch_sync, rd_echo_sync}));

    // handshake
    // the epoch toggles once after each reset of this side, and the read side echoes it after it has
    // dropped every word written before. a toggle waits for the echo of the one before, so that two
    // quick resets cannot toggle it back to a value the read side has already echoed. the read epoch
    // is echoed only while the side is closed and sees the read side dead, so the last write crosses
    // ahead of the echo
    reg  flip_pending;
    wire echoed = (rd_echo_sync == wr_epoch);

    initial begin
        flip_pending = 1'b1;
        wr_epoch     = 1'b0;
        wr_echo      = 1'b0;
    end

    always @(posedge wr_clk) begin
        if (wr_rst)
            flip_pending <= 1'b1;
        else if (!wr_rst_last && flip_pending && echoed) begin
            flip_pending <= 1'b0;
            wr_epoch     <= !wr_epoch;
        end
        if (!wr_open && !rd_alive_sync[1])
            wr_echo <= rd_epoch_sync;
    end

    wire open_next = !wr_rst && !wr_rst_last && !flip_pending && rd_alive_sync[1] && echoed &&
                     rd_epoch_sync == wr_echo;

    // cleared at once by this side's reset, so that the read side sees it with the write clock stopped
    initial wr_open = 1'b0;

    always @(posedge wr_clk or posedge wr_arst)
        if (wr_arst)
            wr_open <= 1'b0;
        else
            wr_open <= open_next;

    wire wr_blocked = !wr_open || !rd_alive_sync[1];

    // read pointer
    wire [DEPTH_LOG2:0] rd_gray_sync;
    wire [DEPTH_LOG2:0] rd_bin_sync;
    wire [DEPTH_LOG2:0] rd_bin_sync_next;

    gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) rd_pointer_sync (
        .clk(wr_clk), .gray(rd_gray), .gray_sync(rd_gray_sync), .bin_next(rd_bin_sync_next), .bin(rd_bin_sync));

    // own gray pointer decoded, to restore the binary copy in reset
    wire [DEPTH_LOG2:0] wr_gray_bin;

    genvar i;
    generate
        for (i = 0; i <= DEPTH_LOG2; i = i + 1) begin : decode
            assign wr_gray_bin[i] = ^wr_gray[DEPTH_LOG2:i];
        end
    endgenerate

    // full flag
    wire                pointers_full;
    wire [DEPTH_LOG2:0] wr_bin_step = wr_bin + 1'b1;

    assign wr_full   = wr_blocked || pointers_full;
    assign wr_accept = wr_en && !wr_full;

    generate
        if (REGISTERED_FULL) begin : registered
            // flag from the next pointers, both outcomes compared before the write is known. the compares
            // are made on gray codes, where full is the synchronized read pointer with its two top bits
            // inverted, so that the decode of that pointer stays out of them. keep stops synthesis from
            // sharing one compare behind a pointer mux, which puts the accept in front
            localparam [DEPTH_LOG2:0] WRAP = DEPTH | (DEPTH >> 1);

            reg                 full_q;
            reg [DEPTH_LOG2:0]  wr_gray_step;
            wire [DEPTH_LOG2:0] wr_bin_skip = wr_bin + {{(DEPTH_LOG2 - 1){1'b0}}, 2'd2};

            (* keep *) wire full_after_write = (wr_gray_step == (rd_gray_sync ^ WRAP));
            (* keep *) wire full_after_hold  = (wr_gray == (rd_gray_sync ^ WRAP));

            initial begin
                full_q       = 1'b0;
                wr_gray_step = 1;
            end

            always @(posedge wr_clk) begin
                full_q <= wr_accept ? full_after_write : full_after_hold;
                if (wr_rst)
                    wr_gray_step <= wr_bin_step ^ (wr_bin_step >> 1);
                else if (wr_accept)
                    wr_gray_step <= wr_bin_skip ^ (wr_bin_skip >> 1);
            end

            assign pointers_full = full_q;
        end else begin : direct
            // compare bit by bit to keep the carry chain off the write enable
            assign pointers_full = ((wr_bin ^ rd_bin_sync) == DEPTH);
        end
    endgenerate

    // both free counts are formed before the write is known, to keep the carry chains off the write enable.
    // with LATE_FREE the count leaves the write out and shows it one edge later, and the writer must hold
    // credit for that edge
    (* keep *) wire [DEPTH_LOG2:0] wr_free_now  = DEPTH - (wr_bin - rd_bin_sync);
    (* keep *) wire [DEPTH_LOG2:0] wr_free_less = DEPTH - 1 - (wr_bin - rd_bin_sync);
    wire                           count_write  = wr_accept && !LATE_FREE;

    // the pointers have no reset and never move backwards. the own reset asserts between edges and can
    // cut the accept short, which leaves the gray pointer on its old or new value, because the two differ
    // in one bit, but can tear the binary copy. the binary copy is therefore reloaded from the gray
    // pointer for as long as the reset lasts
    initial begin
        wr_bin  = 0;
        wr_gray = 0;
        wr_free = 0;
    end

    always @(posedge wr_clk) begin
        if (wr_rst)
            wr_bin <= wr_gray_bin;
        else if (wr_accept) begin
            wr_bin  <= wr_bin_step;
            wr_gray <= wr_bin_step ^ (wr_bin_step >> 1);
        end
        wr_free <= wr_blocked ? {(DEPTH_LOG2 + 1){1'b0}} : count_write ? wr_free_less : wr_free_now;
    end

endmodule
