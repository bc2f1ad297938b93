module sdram_ctrl_ooc (
    input  wire        clk,
    input  wire        rst_in,

    input  wire        scmd_empty_in,
    output reg         scmd_rd_out,
    input  wire [56:0] scmd_data_in,
    output reg         sfifo_wr_out,
    output reg  [63:0] sfifo_data_out,
    input  wire [9:0]  sfifo_free_in,

    input  wire        acmd_empty_in,
    output reg         acmd_rd_out,
    input  wire [63:0] acmd_data_in,
    output reg         aret_wr_out,
    output reg  [32:0] aret_data_out,
    input  wire [5:0]  aret_free_in,

    input  wire        abort_req_in,
    output reg         abort_ack_out,
    input  wire        peer_reset_in,
    input  wire        reinit_in,
    output reg         ready_out,
    output reg         init_done_out,
    output reg         idle_out,
    output reg  [3:0]  cycle_cat_out,

    input  wire        train_hold_in,
    input  wire        train_ok_in,
    input  wire        train_request_in,
    input  wire [1:0]  train_step_in,
    output reg         train_done_out,
    output reg         train_pass_out,

    output reg  [55:0] phy_out,
    input  wire [31:0] phy_dq_in_in
);

    // input registers
    reg        rst;
    reg        scmd_empty;
    reg [56:0] scmd_data;
    reg [9:0]  sfifo_free;
    reg        acmd_empty;
    reg [63:0] acmd_data;
    reg [5:0]  aret_free;
    reg        abort_req;
    reg        peer_reset;
    reg        reinit;
    reg        train_hold;
    reg        train_ok;
    reg        train_request;
    reg [1:0]  train_step;
    reg [31:0] phy_dq_in;

    always @(posedge clk) begin
        rst        <= rst_in;
        scmd_empty <= scmd_empty_in;
        scmd_data  <= scmd_data_in;
        sfifo_free <= sfifo_free_in;
        acmd_empty <= acmd_empty_in;
        acmd_data  <= acmd_data_in;
        aret_free  <= aret_free_in;
        abort_req  <= abort_req_in;
        peer_reset <= peer_reset_in;
        reinit     <= reinit_in;
        train_hold    <= train_hold_in;
        train_ok      <= train_ok_in;
        train_request <= train_request_in;
        train_step    <= train_step_in;
        phy_dq_in  <= phy_dq_in_in;
    end

    wire        scmd_rd;
    wire        sfifo_wr;
    wire [63:0] sfifo_data;
    wire        acmd_rd;
    wire        aret_wr;
    wire [32:0] aret_data;
    wire        abort_ack;
    wire        ready;
    wire        init_done;
    wire        idle;
    wire [3:0]  cycle_cat;
    wire        train_done;
    wire        train_pass;
    wire        phy_cke, phy_ras_n, phy_cas_n, phy_we_n, phy_dq_oe;
    wire [1:0]  phy_ba;
    wire [12:0] phy_a;
    wire [3:0]  phy_dqm;
    wire [31:0] phy_dq_out;

    sdram_ctrl controller (
        .clk(clk), .rst(rst),
        .scmd_empty(scmd_empty), .scmd_rd(scmd_rd), .scmd_data(scmd_data),
        .sfifo_wr(sfifo_wr), .sfifo_data(sfifo_data), .sfifo_free(sfifo_free),
        .acmd_empty(acmd_empty), .acmd_rd(acmd_rd), .acmd_data(acmd_data),
        .aret_wr(aret_wr), .aret_data(aret_data), .aret_free(aret_free),
        .abort_req(abort_req), .abort_ack(abort_ack), .peer_reset(peer_reset), .reinit(reinit),
        .ready(ready), .init_done(init_done), .idle(idle), .cycle_cat(cycle_cat),
        .train_hold(train_hold), .train_ok(train_ok), .train_request(train_request), .train_step(train_step),
        .train_done(train_done), .train_pass(train_pass),
        .phy_cke(phy_cke), .phy_ras_n(phy_ras_n), .phy_cas_n(phy_cas_n), .phy_we_n(phy_we_n),
        .phy_ba(phy_ba), .phy_a(phy_a), .phy_dqm(phy_dqm),
        .phy_dq_out(phy_dq_out), .phy_dq_oe(phy_dq_oe), .phy_dq_in(phy_dq_in));

    // output registers
    always @(posedge clk) begin
        scmd_rd_out    <= scmd_rd;
        sfifo_wr_out   <= sfifo_wr;
        sfifo_data_out <= sfifo_data;
        acmd_rd_out    <= acmd_rd;
        aret_wr_out    <= aret_wr;
        aret_data_out  <= aret_data;
        abort_ack_out  <= abort_ack;
        ready_out      <= ready;
        init_done_out  <= init_done;
        idle_out       <= idle;
        cycle_cat_out  <= cycle_cat;
        train_done_out <= train_done;
        train_pass_out <= train_pass;
        phy_out        <= {phy_cke, phy_ras_n, phy_cas_n, phy_we_n, phy_ba, phy_a, phy_dqm, phy_dq_oe,
                           phy_dq_out};
    end

endmodule
