module fifo_read_pointer #(
    parameter DEPTH_LOG2 = 4
) (
    input  wire                rd_arst,
    input  wire                rd_clk,
    output reg                 rd_run,
    input  wire                rd_advance,
    output wire                rd_has_data,
    output wire [DEPTH_LOG2:0] rd_avail,
    output reg  [DEPTH_LOG2:0] rd_bin,
    output reg  [DEPTH_LOG2:0] rd_gray,

    output reg                 rd_alive,
    output reg                 rd_epoch,
    output reg                 rd_echo,
    input  wire                wr_open,
    input  wire                wr_epoch,
    input  wire                wr_echo,
    input  wire [DEPTH_LOG2:0] wr_gray
);

    wire rd_rst;
    reg  rd_rst_last;

    reset_sync rd_reset (.clk(rd_clk), .arst(rd_arst), .rst(rd_rst));

    initial rd_rst_last = 1'b1;

    always @(posedge rd_clk)
        rd_rst_last <= rd_rst;

    // write side state
    // epoch and echo are used two cycles after they cross, by when a pointer that left the write side
    // at the same edge has crossed and been decoded
    wire       wr_open_sync;
    wire       wr_epoch_sync;
    wire       wr_echo_sync;
    reg  [1:0] wr_epoch_late;
    reg  [1:0] wr_echo_late;

    sync_bits #(.WIDTH(3)) handshake_sync (
        .clk(rd_clk), .rst(1'b0), .in({wr_open, wr_epoch, wr_echo}),
        .out({wr_open_sync, wr_epoch_sync, wr_echo_sync}));

    initial begin
        wr_epoch_late = 2'b00;
        wr_echo_late  = 2'b00;
    end

    always @(posedge rd_clk) begin
        wr_epoch_late <= {wr_epoch_late[0], wr_epoch_sync};
        wr_echo_late  <= {wr_echo_late[0], wr_echo_sync};
    end

    // write pointer
    wire [DEPTH_LOG2:0] wr_bin_sync;

    gray_sync #(.WIDTH(DEPTH_LOG2 + 1)) wr_pointer_sync (
        .clk(rd_clk), .gray(wr_gray), .gray_sync(), .bin_next(), .bin(wr_bin_sync));

    wire caught_up = (wr_bin_sync == rd_bin);

    assign rd_has_data = rd_run && wr_open_sync && !caught_up;
    assign rd_avail    = wr_bin_sync - rd_bin;

    // handshake
    // after its own reset the side toggles its epoch, once the one before has been echoed, and stays
    // dead until the write side has echoed the new epoch, which it does only once closed. after a
    // write side reset the side echoes the new write epoch. in both
    // cases the read pointer then jumps to the settled write pointer, dropping every word in between,
    // while the write side is closed and ignores the read pointer. the side runs while it is alive and
    // the write side is open
    reg  flip_pending;
    wire echoed        = (wr_echo_late[1] == rd_epoch);
    wire own_settled   = !rd_alive && !rd_rst_last && !flip_pending && echoed;
    wire write_settled = wr_epoch_late[1] != rd_echo;
    wire alive_next    = !rd_rst && (rd_alive || (own_settled && caught_up));
    reg  jump;

    initial begin
        rd_alive     = 1'b0;
        rd_run       = 1'b0;
        flip_pending = 1'b1;
        rd_epoch     = 1'b0;
        rd_echo      = 1'b0;
        jump         = 1'b0;
    end

    // cleared at once by this side's reset, so that the write side closes with the read clock stopped
    always @(posedge rd_clk or posedge rd_arst)
        if (rd_arst)
            rd_alive <= 1'b0;
        else
            rd_alive <= alive_next;

    always @(posedge rd_clk) begin
        rd_run <= alive_next && wr_open_sync;
        jump   <= !rd_rst && (own_settled || write_settled) && !caught_up;
        if (rd_rst)
            flip_pending <= 1'b1;
        else if (!rd_rst_last && flip_pending && echoed) begin
            flip_pending <= 1'b0;
            rd_epoch     <= !rd_epoch;
        end
        if (!rd_rst && write_settled && caught_up && !jump)
            rd_echo <= wr_epoch_late[1];
    end

    // pointer
    // no reset. the own reset asserts between edges and can cut a read short, which leaves the gray
    // pointer on its old or new value, because the two differ in one bit, but can tear the binary copy,
    // so the binary copy is reloaded from the gray pointer while the reset lasts. a jump is taken only
    // from the registered jump, which changes at edges alone, and never together with a read
    wire [DEPTH_LOG2:0] rd_gray_bin;

    genvar i;
    generate
        for (i = 0; i <= DEPTH_LOG2; i = i + 1) begin : decode
            assign rd_gray_bin[i] = ^rd_gray[DEPTH_LOG2:i];
        end
    endgenerate

    wire [DEPTH_LOG2:0] rd_bin_step = rd_bin + 1'b1;

    initial begin
        rd_bin  = 0;
        rd_gray = 0;
    end

    always @(posedge rd_clk)
        if (jump) begin
            rd_bin  <= wr_bin_sync;
            rd_gray <= wr_bin_sync ^ (wr_bin_sync >> 1);
        end else if (rd_rst)
            rd_bin <= rd_gray_bin;
        else if (rd_advance) begin
            rd_bin  <= rd_bin_step;
            rd_gray <= rd_bin_step ^ (rd_bin_step >> 1);
        end

endmodule
