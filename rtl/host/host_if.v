module host_if #(
    parameter [31:0] IMAGE_VERSION = 32'h0000_0001
) (
    input  wire         clk_usb,
    input  wire         rst_usb,
    input  wire         usb_clock_lost,
    input  wire         clk_engine,
    input  wire         arst_engine,
    input  wire         rst_engine,
    input  wire         fifo_arst,

    inout  wire [31:0]  usb_data,
    inout  wire [3:0]   usb_be,
    input  wire         usb_rxf_n,
    input  wire         usb_txe_n,
    output wire         usb_rd_n,
    output wire         usb_wr_n,
    output wire         usb_oe_n,
    output wire         usb_siwu_n,

    output wire [3:0]   aux_valid,
    input  wire [3:0]   aux_ready,
    output wire [63:0]  aux_cmd,
    input  wire [3:0]   aux_ret_valid,
    output wire [3:0]   aux_ret_ready,
    input  wire [127:0] aux_ret_data,

    output wire         act_wr_en,
    output wire         act_wr_buf,
    output wire         act_wr_scale,
    output wire [12:0]  act_wr_addr,
    output wire [31:0]  act_wr_data,

    output wire [3:0]   buf_state,
    output wire [15:0]  buf_seq,
    output wire [17:0]  buf_blocks,
    input  wire [1:0]   buf_release,
    output wire         free_waiting,
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */

    output wire         sreg_en,
    output wire         sreg_we,
    output wire [7:0]   sreg_addr,
    output wire [31:0]  sreg_wdata,
    input  wire [31:0]  sreg_rdata,

    output wire         session_abort,
    output wire         session_open,
    output wire         host_err_valid,
    input  wire         host_err_ready,
    output wire [7:0]   host_err_code,
    output wire [2:0]   host_err_channel,
    input  wire         frames_owed,

    input  wire [3:0]   res_valid,
    output wire [3:0]   res_ready,
    input  wire [127:0] res_data,
    input  wire [3:0]   res_last,
    input  wire [63:0]  res_len,
    input  wire [3:0]   res_top1,

    input  wire         top1_alloc,
    input  wire [1:0]   top1_alloc_entry,
    input  wire [3:0]   top1_alloc_mask,
    input  wire [31:0]  top1_alloc_tag,
    output wire         top1_free,

    input  wire         evt_valid,
    output wire         evt_ready,
    input  wire [7:0]   evt_type,
    input  wire [2:0]   evt_len,
    input  wire [31:0]  evt_data0,
    input  wire [31:0]  evt_data1,
    input  wire [31:0]  evt_data2,
    input  wire [31:0]  evt_data3,

    input  wire         link_lost,
    output wire         link_abort,
    output wire         tx_lost,

    output wire         usb_phase_request,
    output wire [7:0]   usb_phase_request_offset,
    output wire         usb_phase_request_commit,
    input  wire         usb_phase_acknowledge,
    input  wire [7:0]   usb_phase_offset,
    input  wire         usb_phase_trained,
    input  wire [7:0]   usb_phase_trained_offset,
    output wire [31:0]  usb_train_status,
    output wire [20:0]  usb_pass_map,
    input  wire         sdram_trained,

    output wire         bus_req,
    output wire         bus_we,
    output wire [15:0]  bus_addr,
    output wire [31:0]  bus_wdata,
    input  wire         bus_ack,
    input  wire [31:0]  bus_rdata
);

    // pins
    wire [31:0] pin_data_out;
    wire        pin_data_oe;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : data_pin
            assign usb_data[bit_index] = pin_data_oe ? pin_data_out[bit_index] : 1'bz;
        end
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : be_pin
            assign usb_be[bit_index] = pin_data_oe ? 1'b1 : 1'bz;
        end
    endgenerate

    assign usb_siwu_n = 1'b1;

    // bridge side
    wire        bridge_rx_valid;
    wire [31:0] bridge_rx_data;
    wire        rx_wr_en;
    wire [31:0] rx_wr_data;
    wire [9:0]  rx_wr_free;
    wire        tx_rd_en;
    wire [31:0] tx_rd_data;
    wire        tx_rd_empty;
    wire        drain_req;
    wire        drain_ack;

    usb_fifo_if bridge (
        .clk          (clk_usb),
        .rst          (rst_usb),
        .clock_lost   (usb_clock_lost),
        .pin_data_in  (usb_data),
        .pin_data_out (pin_data_out),
        .pin_data_oe  (pin_data_oe),
        .pin_rxf_n    (usb_rxf_n),
        .pin_txe_n    (usb_txe_n),
        .pin_rd_n     (usb_rd_n),
        .pin_wr_n     (usb_wr_n),
        .pin_oe_n     (usb_oe_n),
        .rx_wr_en     (bridge_rx_valid),
        .rx_wr_data   (bridge_rx_data),
        .rx_wr_free   (rx_wr_free),
        .tx_rd_en     (tx_rd_en),
        .tx_rd_data   (tx_rd_data),
        .tx_rd_empty  (tx_rd_empty),
        .drain_req    (drain_req),
        .drain_ack    (drain_ack)
    );

    // training, between the bridge and the receive fifo
    wire       tx_lost_usb;
    wire [2:0] train_state;
    wire [4:0] train_run;
    wire [7:0] train_offset;
    wire       train_trained;
    wire [7:0] train_trained_offset;

    sync_bits tx_lost_sync (.clk(clk_usb), .rst(rst_usb), .in(tx_lost), .out(tx_lost_usb));

    usb_train trainer (
        .clk                  (clk_usb),
        .rst                  (rst_usb),
        .in_valid             (bridge_rx_valid),
        .in_data              (bridge_rx_data),
        .out_valid            (rx_wr_en),
        .out_data             (rx_wr_data),
        .retrain              (tx_lost_usb),
        .request              (usb_phase_request),
        .request_offset       (usb_phase_request_offset),
        .request_commit       (usb_phase_request_commit),
        .acknowledge          (usb_phase_acknowledge),
        .phase_offset         (usb_phase_offset),
        .phase_trained        (usb_phase_trained),
        .phase_trained_offset (usb_phase_trained_offset),
        .state                (train_state),
        .widest_run           (train_run),
        .pass_map             (usb_pass_map),
        .offset               (train_offset),
        .trained              (train_trained),
        .trained_offset       (train_trained_offset)
    );

    assign usb_train_status = {train_trained_offset, train_trained, 2'd0, train_run, 5'd0, train_state, train_offset};

    // fifos
    wire        rx_rd_en;
    wire [31:0] rx_rd_data;
    wire        rx_rd_empty;
    wire        tx_wr_en;
    wire [31:0] tx_wr_data;
    wire [9:0]  tx_wr_free;

    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo_bram #(.WIDTH(32), .DEPTH_LOG2(9)) rx_fifo (
        .wr_arst  (fifo_arst),
        .wr_clk   (clk_usb),
        .wr_en    (rx_wr_en),
        .wr_data  (rx_wr_data),
        .wr_full  (),
        .wr_free  (rx_wr_free),
        .rd_arst  (arst_engine),
        .rd_clk   (clk_engine),
        .rd_en    (rx_rd_en),
        .rd_data  (rx_rd_data),
        .rd_empty (rx_rd_empty)
    );

    async_fifo_bram #(.WIDTH(32), .DEPTH_LOG2(9)) tx_fifo (
        .wr_arst  (arst_engine),
        .wr_clk   (clk_engine),
        .wr_en    (tx_wr_en),
        .wr_data  (tx_wr_data),
        .wr_full  (),
        .wr_free  (tx_wr_free),
        .rd_arst  (fifo_arst),
        .rd_clk   (clk_usb),
        .rd_en    (tx_rd_en),
        .rd_data  (tx_rd_data),
        .rd_empty (tx_rd_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // engine side
    wire link_lost_engine;
    wire usb_reset_engine;
    wire bus_ack_engine;

    wire trained_engine;

    sync_bits link_sync (.clk(clk_engine), .rst(rst_engine), .in(link_lost), .out(link_lost_engine));
    sync_bits trained_sync (.clk(clk_engine), .rst(rst_engine), .in(sdram_trained), .out(trained_engine));
    sync_bits ack_sync  (.clk(clk_engine), .rst(rst_engine), .in(bus_ack),   .out(bus_ack_engine));

    sync_bits usb_reset_sync (.clk(clk_engine), .rst(rst_engine), .in(rst_usb), .out(usb_reset_engine));

    assign link_abort = link_lost_engine || tx_lost;

    wire        ans_valid;
    wire        ans_ready;
    wire [7:0]  ans_type;
    wire [15:0] ans_len;
    wire [31:0] ans_data;
    wire        ans_last;
    wire [7:0]  session;
    wire        session_start;
    wire [31:0] tx_timeout;

    host_dispatch #(.IMAGE_VERSION(IMAGE_VERSION)) dispatch (
        .clk            (clk_engine),
        .rst            (rst_engine),
        .rx_rd_en       (rx_rd_en),
        .rx_rd_data     (rx_rd_data),
        .rx_rd_empty    (rx_rd_empty),
        .aux_valid      (aux_valid),
        .aux_ready      (aux_ready),
        .aux_cmd        (aux_cmd),
        .aux_ret_valid  (aux_ret_valid),
        .aux_ret_ready  (aux_ret_ready),
        .aux_ret_data   (aux_ret_data),
        .act_wr_en      (act_wr_en),
        .act_wr_buf     (act_wr_buf),
        .act_wr_scale   (act_wr_scale),
        .act_wr_addr    (act_wr_addr),
        .act_wr_data    (act_wr_data),
        .buf_state      (buf_state),
        .buf_seq        (buf_seq),
        .buf_blocks     (buf_blocks),
        .buf_release    (buf_release),
        .free_waiting   (free_waiting),
        .abort          (abort),
        .sreg_en        (sreg_en),
        .sreg_we        (sreg_we),
        .sreg_addr      (sreg_addr),
        .sreg_wdata     (sreg_wdata),
        .sreg_rdata     (sreg_rdata),
        .bus_req        (bus_req),
        .bus_we         (bus_we),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_ack        (bus_ack_engine),
        .bus_rdata      (bus_rdata),
        .ans_valid      (ans_valid),
        .ans_ready      (ans_ready),
        .ans_type       (ans_type),
        .ans_len        (ans_len),
        .ans_data       (ans_data),
        .ans_last       (ans_last),
        .link_lost      (link_lost_engine),
        .usb_reset      (usb_reset_engine),
        .tx_lost        (tx_lost),
        .session_open   (session_open),
        .session        (session),
        .session_start  (session_start),
        .session_abort  (session_abort),
        .tx_timeout     (tx_timeout),
        .host_err_valid (host_err_valid),
        .host_err_ready (host_err_ready),
        .host_err_code  (host_err_code),
        .host_err_channel (host_err_channel),
        .frames_owed    (frames_owed),
        .sdram_untrained    (!trained_engine)
    );

    result_merge merge (
        .clk              (clk_engine),
        .rst              (rst_engine),
        .session_open     (session_open),
        .session          (session),
        .session_start    (session_start),
        .link_lost        (link_lost_engine),
        .usb_reset        (usb_reset_engine),
        .tx_timeout       (tx_timeout),
        .tx_lost          (tx_lost),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .res_last         (res_last),
        .res_len          (res_len),
        .res_top1         (res_top1),
        .abort            (abort),
        .top1_alloc       (top1_alloc),
        .top1_alloc_entry (top1_alloc_entry),
        .top1_alloc_mask  (top1_alloc_mask),
        .top1_alloc_tag   (top1_alloc_tag),
        .top1_free        (top1_free),
        .evt_valid        (evt_valid),
        .evt_ready        (evt_ready),
        .evt_type         (evt_type),
        .evt_len          (evt_len),
        .evt_data0        (evt_data0),
        .evt_data1        (evt_data1),
        .evt_data2        (evt_data2),
        .evt_data3        (evt_data3),
        .ans_valid        (ans_valid),
        .ans_ready        (ans_ready),
        .ans_type         (ans_type),
        .ans_len          (ans_len),
        .ans_data         (ans_data),
        .ans_last         (ans_last),
        .tx_wr_en         (tx_wr_en),
        .tx_wr_data       (tx_wr_data),
        .tx_wr_free       (tx_wr_free),
        .drain_req        (drain_req),
        .drain_ack        (drain_ack)
    );

endmodule
