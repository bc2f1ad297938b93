module usb_bridge_ooc (
    input  wire        clk,
    input  wire        rst_in,
    input  wire        clock_lost_in,
    input  wire [31:0] pin_data_in,
    output wire [31:0] pin_data_out,
    output wire        pin_data_oe,
    input  wire        pin_rxf_n,
    input  wire        pin_txe_n,
    output wire        pin_rd_n,
    output wire        pin_wr_n,
    output wire        pin_oe_n,
    output reg         rx_valid_out,
    output reg  [31:0] rx_data_out,
    input  wire [9:0]  rx_free_in,
    output reg         tx_rd_en_out,
    input  wire [31:0] tx_rd_data_in,
    input  wire        tx_rd_empty_in,
    input  wire        drain_req_in,
    output reg         drain_ack_out,
    input  wire        retrain_in,
    output reg         request_out,
    output reg  [7:0]  request_offset_out,
    output reg         request_commit_out,
    input  wire        acknowledge_in,
    input  wire [7:0]  phase_offset_in,
    input  wire        phase_trained_in,
    input  wire [7:0]  phase_trained_offset_in,
    output reg  [52:0] status_out
);

    // inputs
    reg        rst;
    reg        clock_lost;
    reg [9:0]  rx_free;
    reg [31:0] tx_rd_data;
    reg        tx_rd_empty;
    reg        retrain;
    reg        acknowledge;
    reg [7:0]  phase_offset;
    reg        phase_trained;
    reg [7:0]  phase_trained_offset;

    always @(posedge clk) begin
        rst <= rst_in;
        clock_lost <= clock_lost_in;
        rx_free <= rx_free_in;
        tx_rd_data <= tx_rd_data_in;
        tx_rd_empty <= tx_rd_empty_in;
        retrain <= retrain_in;
        acknowledge <= acknowledge_in;
        phase_offset <= phase_offset_in;
        phase_trained <= phase_trained_in;
        phase_trained_offset <= phase_trained_offset_in;
    end

    wire        bridge_valid;
    wire [31:0] bridge_data;
    wire        rx_valid;
    wire [31:0] rx_data;
    wire        tx_rd_en;
    wire        drain_ack;

    // the pins keep their own registers inside usb_fifo_if
    usb_fifo_if bridge (
        .clk(clk), .rst(rst), .clock_lost(clock_lost),
        .pin_data_in(pin_data_in), .pin_data_out(pin_data_out), .pin_data_oe(pin_data_oe),
        .pin_rxf_n(pin_rxf_n), .pin_txe_n(pin_txe_n), .pin_rd_n(pin_rd_n), .pin_wr_n(pin_wr_n),
        .pin_oe_n(pin_oe_n),
        .rx_wr_en(bridge_valid), .rx_wr_data(bridge_data), .rx_wr_free(rx_free),
        .tx_rd_en(tx_rd_en), .tx_rd_data(tx_rd_data), .tx_rd_empty(tx_rd_empty),
        .drain_req(drain_req_in), .drain_ack(drain_ack)
    );

    wire        request;
    wire [7:0]  request_offset;
    wire        request_commit;
    wire [2:0]  state;
    wire [4:0]  widest_run;
    wire [20:0] pass_map;
    wire [7:0]  offset;
    wire        trained;
    wire [7:0]  trained_offset;

    usb_train trainer (
        .clk(clk), .rst(rst),
        .in_valid(bridge_valid), .in_data(bridge_data), .out_valid(rx_valid), .out_data(rx_data),
        .retrain(retrain),
        .request(request), .request_offset(request_offset), .request_commit(request_commit),
        .acknowledge(acknowledge), .phase_offset(phase_offset), .phase_trained(phase_trained),
        .phase_trained_offset(phase_trained_offset),
        .state(state), .widest_run(widest_run), .pass_map(pass_map), .offset(offset), .trained(trained),
        .trained_offset(trained_offset)
    );

    // outputs
    always @(posedge clk) begin
        rx_valid_out <= rx_valid;
        rx_data_out <= rx_data;
        tx_rd_en_out <= tx_rd_en;
        drain_ack_out <= drain_ack;
        request_out <= request;
        request_offset_out <= request_offset;
        request_commit_out <= request_commit;
        status_out <= {pass_map, trained_offset, trained, widest_run, state, offset};
    end

endmodule
