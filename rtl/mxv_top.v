module mxv_top #(
    parameter GOLDEN = 1,
    parameter [30:0] RELEASE = 31'h0001_0002,
    parameter BUSY_TIMEOUT = 200000000,
    parameter PROG_PULSE = 1000,
    parameter [31:0] CONFIRM_TIMEOUT = 32'd3000000000
) (
    input  wire        clk_osc,
    input  wire        rst_n,

    output wire        sd0_clk,
    output wire        sd0_cke,
    output wire        sd0_ras_n,
    output wire        sd0_cas_n,
    output wire        sd0_we_n,
    output wire [1:0]  sd0_ba,
    output wire [12:0] sd0_a,
    output wire [3:0]  sd0_dqm,
    inout  wire [31:0] sd0_dq,

    output wire        sd1_clk,
    output wire        sd1_cke,
    output wire        sd1_ras_n,
    output wire        sd1_cas_n,
    output wire        sd1_we_n,
    output wire [1:0]  sd1_ba,
    output wire [12:0] sd1_a,
    output wire [3:0]  sd1_dqm,
    inout  wire [31:0] sd1_dq,

    output wire        sd2_clk,
    output wire        sd2_cke,
    output wire        sd2_ras_n,
    output wire        sd2_cas_n,
    output wire        sd2_we_n,
    output wire [1:0]  sd2_ba,
    output wire [12:0] sd2_a,
    output wire [3:0]  sd2_dqm,
    inout  wire [31:0] sd2_dq,

    output wire        sd3_clk,
    output wire        sd3_cke,
    output wire        sd3_ras_n,
    output wire        sd3_cas_n,
    output wire        sd3_we_n,
    output wire [1:0]  sd3_ba,
    output wire [12:0] sd3_a,
    output wire [3:0]  sd3_dqm,
    inout  wire [31:0] sd3_dq,

    input  wire        usb_clk,
    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_rxf_n,
    input  wire        usb_txe_n,
    output wire        usb_rd_n,
    output wire        usb_wr_n,
    output wire        usb_oe_n,
    output wire        usb_siwu_n,
    output wire        usb_rst_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n,

    output wire        prog_n,
    output wire [7:0]  led,
    output wire        uart_tx,
    input  wire        uart_rx
);

    // clocks and resets
    wire clk_sdram, clk_capture, clk_bus, clk_engine, clk_usb;
    wire lock_a, lock_b, lock_c;
    wire arst_sdram, arst_engine, arst_usb;
    wire rst_sdram, rst_bus, rst_usb;
    wire usb_hold;
    wire [3:0] sdram_idle;
    reg  sdram_all_idle;

    always @(posedge clk_sdram)
        sdram_all_idle <= &sdram_idle;

    // phase controller handshakes, ref domain
    wire       capture_request;
    wire [7:0] capture_request_offset;
    wire       capture_request_commit;
    wire       capture_acknowledge;
    wire [7:0] capture_offset;
    wire       capture_trained;
    wire [7:0] capture_trained_offset;

    wire       usb_phase_request;
    wire [7:0] usb_phase_request_offset;
    wire       usb_phase_request_commit;
    wire       usb_phase_acknowledge;
    wire [7:0] usb_phase_offset;
    wire       usb_phase_trained;
    wire [7:0] usb_phase_trained_offset;


    clk_rst clocks (
        .clk_osc(clk_osc), .usb_clk(usb_clk), .rst_n(rst_n),
        .usb_hold(usb_hold), .sdram_all_idle(sdram_all_idle),
        .capture_request(capture_request), .capture_request_offset(capture_request_offset),
        .capture_request_commit(capture_request_commit), .capture_acknowledge(capture_acknowledge),
        .capture_offset(capture_offset), .capture_trained(capture_trained),
        .capture_trained_offset(capture_trained_offset),
        .usb_phase_request(usb_phase_request), .usb_phase_request_offset(usb_phase_request_offset),
        .usb_phase_request_commit(usb_phase_request_commit), .usb_phase_acknowledge(usb_phase_acknowledge),
        .usb_phase_offset(usb_phase_offset), .usb_phase_trained(usb_phase_trained),
        .usb_phase_trained_offset(usb_phase_trained_offset),
        .clk_sdram(clk_sdram), .clk_capture(clk_capture), .clk_bus(clk_bus),
        .clk_engine(clk_engine), .clk_usb(clk_usb),
        .lock_a(lock_a), .lock_b(lock_b), .lock_c(lock_c),
        .arst_sdram(arst_sdram), .arst_engine(arst_engine), .arst_usb(arst_usb),
        .rst_sdram(rst_sdram), .rst_bus(rst_bus), .rst_usb(rst_usb)
    );

    // fifo sides off the engine clock, each on its own domain's request
    wire channel_fifo_arst = arst_sdram;
    wire host_fifo_arst    = arst_usb;

    // each unit gets its own reset synchronizers, so no reset net crosses the die
    wire [3:0] rst_engine_channel;
    wire [3:0] rst_sdram_channel;
    wire       rst_engine_seq;
    wire       rst_engine_host;

    genvar u;
    generate
        for (u = 0; u < 4; u = u + 1) begin : channel_resets
            reset_sync engine_reset (.clk(clk_engine), .arst(arst_engine), .rst(rst_engine_channel[u]));
            reset_sync sdram_reset (.clk(clk_sdram), .arst(arst_sdram), .rst(rst_sdram_channel[u]));
        end
    endgenerate

    reset_sync seq_reset (.clk(clk_engine), .arst(arst_engine), .rst(rst_engine_seq));
    reset_sync host_reset (.clk(clk_engine), .arst(arst_engine), .rst(rst_engine_host));

    // job and answer buses
    wire [3:0]   job_valid, job_ready;
    wire [24:0]  job_base;
    wire [15:0]  job_rows;
    wire [8:0]   job_blocks;
    wire [43:0]  job_tiles;
    wire [31:0]  job_pack_tag, job_result_tag;
    wire         job_buffer, job_last_use;
    wire [24:0]  job_desc_addr;
    wire         job_top1;
    wire [1:0]   job_entry;
    wire [3:0]   job_done, job_done_buffer, job_done_last, channel_idle;
    wire [3:0]   err_valid;
    wire [31:0]  err_code;
    wire [63:0]  err_tile;
    wire [99:0]  err_desc_addr;
    wire         abort;
    wire [3:0]   abort_done, stall_result, stall_engine, sdram_ready;

    // activation write bus
    wire         act_wr_en, act_wr_buf, act_wr_scale;
    wire [12:0]  act_wr_addr;
    wire [31:0]  act_wr_data;

    // aux paths
    wire [3:0]   host_aux_valid, host_aux_ready;
    wire [63:0]  host_aux_cmd;
    wire [3:0]   host_ret_valid, host_ret_ready;
    wire [127:0] host_ret_data;
    wire [3:0]   channel_aux_valid, channel_aux_ready;
    wire [255:0] channel_aux_cmd;
    wire [3:0]   channel_ret_valid, channel_ret_ready;
    wire [131:0] channel_ret_data;
    wire         seq_aux_valid, seq_aux_ready;
    wire [63:0]  seq_aux_cmd;
    wire         seq_ret_valid, seq_ret_ready;
    wire [31:0]  channel0_ret_word;

    // result streams
    wire [3:0]   res_valid, res_ready, res_last, res_top1;
    wire [127:0] res_data;
    wire [63:0]  res_len;

    wire [3:0]   sdram_reinit;
    wire [15:0]  cycle_cat;

    // read capture training, clk_sdram domain
    wire         train_hold, train_ok, train_request;
    wire [1:0]   train_step;
    wire [3:0]   train_init_done, train_done, train_pass;
    wire [2:0]   sdram_train_state;
    wire [4:0]   sdram_train_run;
    wire [19:0]  sdram_pass_map0, sdram_pass_map1, sdram_pass_map2, sdram_pass_map3;

    sdram_train sdram_training (
        .clk(clk_sdram), .rst(rst_sdram),
        .request(capture_request), .request_offset(capture_request_offset),
        .request_commit(capture_request_commit), .acknowledge(capture_acknowledge),
        .trained(capture_trained),
        .init_done(train_init_done), .step_request(train_request), .step(train_step),
        .step_done(train_done), .step_pass(train_pass), .hold(train_hold), .ok(train_ok),
        .state(sdram_train_state), .run(sdram_train_run),
        .pass_map0(sdram_pass_map0), .pass_map1(sdram_pass_map1), .pass_map2(sdram_pass_map2),
        .pass_map3(sdram_pass_map3), .failed()
    );

    // channel 0 shares its aux path with the descriptor fetch
    aux_arbiter channel0_aux (
        .seq_valid(seq_aux_valid), .seq_ready(seq_aux_ready), .seq_cmd(seq_aux_cmd),
        .host_valid(host_aux_valid[0]), .host_ready(host_aux_ready[0]), .host_cmd(host_aux_cmd),
        .channel_valid(channel_aux_valid[0]), .channel_ready(channel_aux_ready[0]),
        .channel_cmd(channel_aux_cmd[63:0]),
        .channel_ret_valid(channel_ret_valid[0]), .channel_ret_ready(channel_ret_ready[0]),
        .channel_ret_data(channel_ret_data[32:0]),
        .seq_ret_valid(seq_ret_valid), .seq_ret_ready(seq_ret_ready),
        .host_ret_valid(host_ret_valid[0]), .host_ret_ready(host_ret_ready[0]),
        .ret_data(channel0_ret_word)
    );

    assign host_ret_data[31:0] = channel0_ret_word;

    genvar c;
    generate
        for (c = 1; c < 4; c = c + 1) begin : aux_direct
            assign channel_aux_valid[c]   = host_aux_valid[c];
            assign host_aux_ready[c]      = channel_aux_ready[c];
            assign channel_aux_cmd[64*c+:64] = host_aux_cmd;
            assign host_ret_valid[c]      = channel_ret_valid[c];
            assign channel_ret_ready[c]   = host_ret_ready[c];
            assign host_ret_data[32*c+:32] = channel_ret_data[33*c+:32];
        end
    endgenerate

    // registered paths between the top centre and each channel's quadrant
    wire [3:0]   near_aux_valid, near_aux_ready, near_ret_valid, near_ret_ready;
    wire [255:0] near_aux_cmd;
    wire [131:0] near_ret_data;
    wire [3:0]   near_res_valid, near_res_ready;
    wire [199:0] near_res;
    wire [199:0] far_res;
    reg  [3:0]   act_near_en;
    reg  [191:0] act_near;
    reg          act_far_en;
    reg  [47:0]  act_far;

    always @(posedge clk_engine) begin
        act_far_en <= act_wr_en;
        act_far    <= {act_wr_buf, act_wr_scale, 1'b0, act_wr_addr, act_wr_data};
    end

    generate
        for (u = 0; u < 4; u = u + 1) begin : channel_paths
            // kept apart per channel, so the registers sit beside their own banks
            (* keep *)
            always @(posedge clk_engine) begin
                act_near_en[u]      <= act_far_en;
                act_near[48*u+:48]  <= act_far;
            end

            pipe_stage #(.WIDTH(64)) aux_stage (
                .clk(clk_engine), .rst(rst_engine_channel[u]),
                .in_valid(channel_aux_valid[u]), .in_ready(channel_aux_ready[u]), .in_data(channel_aux_cmd[64*u+:64]),
                .out_valid(near_aux_valid[u]), .out_ready(near_aux_ready[u]), .out_data(near_aux_cmd[64*u+:64]));

            pipe_stage #(.WIDTH(33)) return_stage (
                .clk(clk_engine), .rst(rst_engine_channel[u]),
                .in_valid(near_ret_valid[u]), .in_ready(near_ret_ready[u]), .in_data(near_ret_data[33*u+:33]),
                .out_valid(channel_ret_valid[u]), .out_ready(channel_ret_ready[u]), .out_data(channel_ret_data[33*u+:33]));

            pipe_stage #(.WIDTH(50)) result_stage (
                .clk(clk_engine), .rst(rst_engine_channel[u]),
                .in_valid(near_res_valid[u]), .in_ready(near_res_ready[u]), .in_data(near_res[50*u+:50]),
                .out_valid(res_valid[u]), .out_ready(res_ready[u]), .out_data(far_res[50*u+:50]));

            assign res_data[32*u+:32] = far_res[50*u+:32];
            assign res_len[16*u+:16]  = far_res[50*u+32+:16];
            assign res_last[u]        = far_res[50*u+48];
            assign res_top1[u]        = far_res[50*u+49];
        end
    endgenerate

    // channels

    mxv_channel #(.CHANNEL(0)) channel0 (
        .clk_engine(clk_engine), .arst_engine(arst_engine),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram_channel[0]),
        .clk_capture(clk_capture), .fifo_arst(channel_fifo_arst),

        .job_valid(job_valid[0]), .job_ready(job_ready[0]),
        .job_base(job_base), .job_rows(job_rows), .job_blocks(job_blocks),
        .job_tiles(job_tiles[11*0+:11]), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer),
        .job_last_use(job_last_use), .job_desc_addr(job_desc_addr),
        .job_top1(job_top1), .job_entry(job_entry),
        .job_done(job_done[0]), .job_done_buffer(job_done_buffer[0]),
        .job_done_last(job_done_last[0]), .idle(channel_idle[0]),
        .err_valid(err_valid[0]), .err_code(err_code[8*0+:8]),
        .err_tile(err_tile[16*0+:16]), .err_desc_addr(err_desc_addr[25*0+:25]),
        .abort(abort), .abort_done(abort_done[0]),
        .stall_result(stall_result[0]), .stall_engine(stall_engine[0]),
        .sdram_ready(sdram_ready[0]),

        .act_wr_en(act_near_en[0]), .act_wr_buf(act_near[48*0+47]), .act_wr_scale(act_near[48*0+46]),
        .act_wr_addr(act_near[48*0+32+:13]), .act_wr_data(act_near[48*0+:32]),

        .aux_valid(near_aux_valid[0]), .aux_ready(near_aux_ready[0]),
        .aux_cmd(near_aux_cmd[64*0+:64]),
        .aux_ret_valid(near_ret_valid[0]), .aux_ret_ready(near_ret_ready[0]),
        .aux_ret_data(near_ret_data[33*0+:33]),

        .res_valid(near_res_valid[0]), .res_ready(near_res_ready[0]),
        .res_data(near_res[50*0+:32]), .res_last(near_res[50*0+48]), .res_len(near_res[50*0+32+:16]),
        .res_top1(near_res[50*0+49]),

        .reinit(sdram_reinit[0]), .cycle_cat(cycle_cat[4*0+:4]), .sdram_idle(sdram_idle[0]),
        .train_hold(train_hold), .train_ok(train_ok), .train_request(train_request), .train_step(train_step),
        .train_init_done(train_init_done[0]), .train_done(train_done[0]), .train_pass(train_pass[0]),

        .sd_clk(sd0_clk), .sd_cke(sd0_cke), .sd_ras_n(sd0_ras_n), .sd_cas_n(sd0_cas_n),
        .sd_we_n(sd0_we_n), .sd_ba(sd0_ba), .sd_a(sd0_a), .sd_dqm(sd0_dqm), .sd_dq(sd0_dq)
    );

    mxv_channel #(.CHANNEL(1)) channel1 (
        .clk_engine(clk_engine), .arst_engine(arst_engine),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram_channel[1]),
        .clk_capture(clk_capture), .fifo_arst(channel_fifo_arst),

        .job_valid(job_valid[1]), .job_ready(job_ready[1]),
        .job_base(job_base), .job_rows(job_rows), .job_blocks(job_blocks),
        .job_tiles(job_tiles[11*1+:11]), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer),
        .job_last_use(job_last_use), .job_desc_addr(job_desc_addr),
        .job_top1(job_top1), .job_entry(job_entry),
        .job_done(job_done[1]), .job_done_buffer(job_done_buffer[1]),
        .job_done_last(job_done_last[1]), .idle(channel_idle[1]),
        .err_valid(err_valid[1]), .err_code(err_code[8*1+:8]),
        .err_tile(err_tile[16*1+:16]), .err_desc_addr(err_desc_addr[25*1+:25]),
        .abort(abort), .abort_done(abort_done[1]),
        .stall_result(stall_result[1]), .stall_engine(stall_engine[1]),
        .sdram_ready(sdram_ready[1]),

        .act_wr_en(act_near_en[1]), .act_wr_buf(act_near[48*1+47]), .act_wr_scale(act_near[48*1+46]),
        .act_wr_addr(act_near[48*1+32+:13]), .act_wr_data(act_near[48*1+:32]),

        .aux_valid(near_aux_valid[1]), .aux_ready(near_aux_ready[1]),
        .aux_cmd(near_aux_cmd[64*1+:64]),
        .aux_ret_valid(near_ret_valid[1]), .aux_ret_ready(near_ret_ready[1]),
        .aux_ret_data(near_ret_data[33*1+:33]),

        .res_valid(near_res_valid[1]), .res_ready(near_res_ready[1]),
        .res_data(near_res[50*1+:32]), .res_last(near_res[50*1+48]), .res_len(near_res[50*1+32+:16]),
        .res_top1(near_res[50*1+49]),

        .reinit(sdram_reinit[1]), .cycle_cat(cycle_cat[4*1+:4]), .sdram_idle(sdram_idle[1]),
        .train_hold(train_hold), .train_ok(train_ok), .train_request(train_request), .train_step(train_step),
        .train_init_done(train_init_done[1]), .train_done(train_done[1]), .train_pass(train_pass[1]),

        .sd_clk(sd1_clk), .sd_cke(sd1_cke), .sd_ras_n(sd1_ras_n), .sd_cas_n(sd1_cas_n),
        .sd_we_n(sd1_we_n), .sd_ba(sd1_ba), .sd_a(sd1_a), .sd_dqm(sd1_dqm), .sd_dq(sd1_dq)
    );

    mxv_channel #(.CHANNEL(2)) channel2 (
        .clk_engine(clk_engine), .arst_engine(arst_engine),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram_channel[2]),
        .clk_capture(clk_capture), .fifo_arst(channel_fifo_arst),

        .job_valid(job_valid[2]), .job_ready(job_ready[2]),
        .job_base(job_base), .job_rows(job_rows), .job_blocks(job_blocks),
        .job_tiles(job_tiles[11*2+:11]), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer),
        .job_last_use(job_last_use), .job_desc_addr(job_desc_addr),
        .job_top1(job_top1), .job_entry(job_entry),
        .job_done(job_done[2]), .job_done_buffer(job_done_buffer[2]),
        .job_done_last(job_done_last[2]), .idle(channel_idle[2]),
        .err_valid(err_valid[2]), .err_code(err_code[8*2+:8]),
        .err_tile(err_tile[16*2+:16]), .err_desc_addr(err_desc_addr[25*2+:25]),
        .abort(abort), .abort_done(abort_done[2]),
        .stall_result(stall_result[2]), .stall_engine(stall_engine[2]),
        .sdram_ready(sdram_ready[2]),

        .act_wr_en(act_near_en[2]), .act_wr_buf(act_near[48*2+47]), .act_wr_scale(act_near[48*2+46]),
        .act_wr_addr(act_near[48*2+32+:13]), .act_wr_data(act_near[48*2+:32]),

        .aux_valid(near_aux_valid[2]), .aux_ready(near_aux_ready[2]),
        .aux_cmd(near_aux_cmd[64*2+:64]),
        .aux_ret_valid(near_ret_valid[2]), .aux_ret_ready(near_ret_ready[2]),
        .aux_ret_data(near_ret_data[33*2+:33]),

        .res_valid(near_res_valid[2]), .res_ready(near_res_ready[2]),
        .res_data(near_res[50*2+:32]), .res_last(near_res[50*2+48]), .res_len(near_res[50*2+32+:16]),
        .res_top1(near_res[50*2+49]),

        .reinit(sdram_reinit[2]), .cycle_cat(cycle_cat[4*2+:4]), .sdram_idle(sdram_idle[2]),
        .train_hold(train_hold), .train_ok(train_ok), .train_request(train_request), .train_step(train_step),
        .train_init_done(train_init_done[2]), .train_done(train_done[2]), .train_pass(train_pass[2]),

        .sd_clk(sd2_clk), .sd_cke(sd2_cke), .sd_ras_n(sd2_ras_n), .sd_cas_n(sd2_cas_n),
        .sd_we_n(sd2_we_n), .sd_ba(sd2_ba), .sd_a(sd2_a), .sd_dqm(sd2_dqm), .sd_dq(sd2_dq)
    );

    mxv_channel #(.CHANNEL(3)) channel3 (
        .clk_engine(clk_engine), .arst_engine(arst_engine),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram_channel[3]),
        .clk_capture(clk_capture), .fifo_arst(channel_fifo_arst),

        .job_valid(job_valid[3]), .job_ready(job_ready[3]),
        .job_base(job_base), .job_rows(job_rows), .job_blocks(job_blocks),
        .job_tiles(job_tiles[11*3+:11]), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer),
        .job_last_use(job_last_use), .job_desc_addr(job_desc_addr),
        .job_top1(job_top1), .job_entry(job_entry),
        .job_done(job_done[3]), .job_done_buffer(job_done_buffer[3]),
        .job_done_last(job_done_last[3]), .idle(channel_idle[3]),
        .err_valid(err_valid[3]), .err_code(err_code[8*3+:8]),
        .err_tile(err_tile[16*3+:16]), .err_desc_addr(err_desc_addr[25*3+:25]),
        .abort(abort), .abort_done(abort_done[3]),
        .stall_result(stall_result[3]), .stall_engine(stall_engine[3]),
        .sdram_ready(sdram_ready[3]),

        .act_wr_en(act_near_en[3]), .act_wr_buf(act_near[48*3+47]), .act_wr_scale(act_near[48*3+46]),
        .act_wr_addr(act_near[48*3+32+:13]), .act_wr_data(act_near[48*3+:32]),

        .aux_valid(near_aux_valid[3]), .aux_ready(near_aux_ready[3]),
        .aux_cmd(near_aux_cmd[64*3+:64]),
        .aux_ret_valid(near_ret_valid[3]), .aux_ret_ready(near_ret_ready[3]),
        .aux_ret_data(near_ret_data[33*3+:33]),

        .res_valid(near_res_valid[3]), .res_ready(near_res_ready[3]),
        .res_data(near_res[50*3+:32]), .res_last(near_res[50*3+48]), .res_len(near_res[50*3+32+:16]),
        .res_top1(near_res[50*3+49]),

        .reinit(sdram_reinit[3]), .cycle_cat(cycle_cat[4*3+:4]), .sdram_idle(sdram_idle[3]),
        .train_hold(train_hold), .train_ok(train_ok), .train_request(train_request), .train_step(train_step),
        .train_init_done(train_init_done[3]), .train_done(train_done[3]), .train_pass(train_pass[3]),

        .sd_clk(sd3_clk), .sd_cke(sd3_cke), .sd_ras_n(sd3_ras_n), .sd_cas_n(sd3_cas_n),
        .sd_we_n(sd3_we_n), .sd_ba(sd3_ba), .sd_a(sd3_a), .sd_dqm(sd3_dqm), .sd_dq(sd3_dq)
    );

    // sequencer
    wire [3:0]  buf_state;
    wire [15:0] buf_seq;
    wire [17:0] buf_blocks;
    wire [1:0]  buf_release;
    wire        sreg_en, sreg_we;
    wire [7:0]  sreg_addr;
    wire [31:0] sreg_wdata, sreg_rdata;
    wire        session_abort, session_open, host_err_valid, host_err_ready;
    wire        frames_owed;
    wire [7:0]  host_err_code;
    wire [2:0]  host_err_channel;
    wire        free_waiting;
    wire        link_abort, tx_lost, link_lost;
    wire        evt_valid, evt_ready;
    wire [7:0]  evt_type;
    wire [2:0]  evt_len;
    wire [31:0] evt_data0, evt_data1, evt_data2, evt_data3;
    wire        seq_running, seq_halted;
    wire        log_valid;
    wire [7:0]  log_code;
    wire [31:0] log_addr;
    wire [2:0]  log_channel;
    wire [15:0] log_tile;
    wire        top1_alloc, top1_free;
    wire [1:0]  top1_alloc_entry;
    wire [3:0]  top1_alloc_mask;
    wire [31:0] top1_alloc_tag;

    desc_seq sequencer (
        .clk(clk_engine), .rst(rst_engine_seq),
        .job_valid(job_valid), .job_ready(job_ready), .job_base(job_base), .job_rows(job_rows),
        .job_blocks(job_blocks), .job_tiles(job_tiles), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer), .job_last_use(job_last_use),
        .job_desc_addr(job_desc_addr), .job_top1(job_top1), .job_entry(job_entry),
        .job_done(job_done), .job_done_buffer(job_done_buffer),
        .job_done_last(job_done_last), .idle(channel_idle), .err_valid(err_valid),
        .err_code(err_code), .err_tile(err_tile), .err_desc_addr(err_desc_addr),
        .abort_done(abort_done), .stall_result(stall_result), .stall_engine(stall_engine),
        .sdram_ready(sdram_ready), .abort(abort),
        .aux_cmd_valid(seq_aux_valid), .aux_cmd_ready(seq_aux_ready), .aux_cmd_data(seq_aux_cmd),
        .aux_ret_valid(seq_ret_valid), .aux_ret_ready(seq_ret_ready), .aux_ret_data(channel0_ret_word),
        .buf_state(buf_state), .buf_seq(buf_seq), .buf_blocks(buf_blocks), .buf_release(buf_release),
        .free_waiting(free_waiting),
        .sreg_en(sreg_en), .sreg_we(sreg_we), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
        .sreg_rdata(sreg_rdata),
        .session_abort(session_abort), .link_abort(link_abort),
        .host_err_valid(host_err_valid), .host_err_ready(host_err_ready), .host_err_code(host_err_code),
        .host_err_channel(host_err_channel), .frames_owed(frames_owed),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_type(evt_type), .evt_len(evt_len),
        .evt_data0(evt_data0), .evt_data1(evt_data1), .evt_data2(evt_data2), .evt_data3(evt_data3),
        .log_valid(log_valid), .log_code(log_code), .log_addr(log_addr), .log_channel(log_channel),
        .log_tile(log_tile),
        .top1_alloc(top1_alloc), .top1_alloc_entry(top1_alloc_entry), .top1_alloc_mask(top1_alloc_mask),
        .top1_alloc_tag(top1_alloc_tag), .top1_free(top1_free),
        .running(seq_running), .halted(seq_halted)
    );

    // host side
    wire        bus_req, bus_we, bus_ack;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire [31:0] usb_train_status;
    wire [20:0] usb_pass_map;

    host_if #(.IMAGE_VERSION({GOLDEN[0], RELEASE})) host (
        .clk_usb(clk_usb), .rst_usb(rst_usb), .usb_clock_lost(!lock_c), .clk_engine(clk_engine),
        .arst_engine(arst_engine), .rst_engine(rst_engine_host),
        .fifo_arst(host_fifo_arst),
        .usb_data(usb_data), .usb_be(usb_be), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
        .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
        .aux_valid(host_aux_valid), .aux_ready(host_aux_ready), .aux_cmd(host_aux_cmd),
        .aux_ret_valid(host_ret_valid), .aux_ret_ready(host_ret_ready), .aux_ret_data(host_ret_data),
        .act_wr_en(act_wr_en), .act_wr_buf(act_wr_buf), .act_wr_scale(act_wr_scale),
        .act_wr_addr(act_wr_addr), .act_wr_data(act_wr_data),
        .buf_state(buf_state), .buf_seq(buf_seq), .buf_blocks(buf_blocks), .buf_release(buf_release),
        .free_waiting(free_waiting),
        .abort(abort),
        .sreg_en(sreg_en), .sreg_we(sreg_we), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
        .sreg_rdata(sreg_rdata),
        .session_abort(session_abort), .session_open(session_open),
        .host_err_valid(host_err_valid), .host_err_ready(host_err_ready), .host_err_code(host_err_code),
        .host_err_channel(host_err_channel), .frames_owed(frames_owed),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_last(res_last),
        .res_len(res_len), .res_top1(res_top1),
        .top1_alloc(top1_alloc), .top1_alloc_entry(top1_alloc_entry), .top1_alloc_mask(top1_alloc_mask),
        .top1_alloc_tag(top1_alloc_tag), .top1_free(top1_free),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_type(evt_type), .evt_len(evt_len),
        .evt_data0(evt_data0), .evt_data1(evt_data1), .evt_data2(evt_data2), .evt_data3(evt_data3),
        .link_lost(link_lost), .link_abort(link_abort), .tx_lost(tx_lost),
        .usb_phase_request(usb_phase_request), .usb_phase_request_offset(usb_phase_request_offset),
        .usb_phase_request_commit(usb_phase_request_commit), .usb_phase_acknowledge(usb_phase_acknowledge),
        .usb_phase_offset(usb_phase_offset), .usb_phase_trained(usb_phase_trained),
        .usb_phase_trained_offset(usb_phase_trained_offset),
        .usb_train_status(usb_train_status), .usb_pass_map(usb_pass_map),
        .sdram_trained(capture_trained),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata)
    );

    // register bus and its blocks
    wire        link_state_lost;
    wire [2:0]  link_cause;
    wire [15:0] link_lost_count;
    wire [31:0] link_timeout;
    wire        snap_req, snap_done;
    wire [1:0]  counter_channel;
    wire [3:0]  counter_category;
    wire [31:0] counter_data;
    wire        flash_req, flash_we, flash_ack;
    wire [7:0]  flash_addr;
    wire [31:0] flash_wdata, flash_rdata;
    wire        boot_req, boot_we, boot_ack;
    wire [7:0]  boot_addr;
    wire [31:0] boot_wdata, boot_rdata;

    reg_bus registers (
        .clk(clk_bus), .rst(rst_bus),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(bus_rdata),
        .link_lost(link_state_lost), .link_cause(link_cause), .link_lost_count(link_lost_count),
        .session_open(session_open), .link_timeout(link_timeout),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram), .sdram_reinit(sdram_reinit),
        .sdram_ready(sdram_ready),
        .clk_usb(clk_usb), .usb_train_status(usb_train_status), .usb_pass_map(usb_pass_map),
        .sdram_train_state(sdram_train_state), .sdram_train_run(sdram_train_run),
        .sdram_pass_map0(sdram_pass_map0), .sdram_pass_map1(sdram_pass_map1),
        .sdram_pass_map2(sdram_pass_map2), .sdram_pass_map3(sdram_pass_map3),
        .capture_request(capture_request), .capture_acknowledge(capture_acknowledge),
        .capture_offset(capture_offset), .capture_trained(capture_trained),
        .capture_trained_offset(capture_trained_offset),
        .snap_req(snap_req), .snap_done(snap_done), .counter_channel(counter_channel),
        .counter_category(counter_category), .counter_data(counter_data),
        .flash_req(flash_req), .flash_we(flash_we), .flash_addr(flash_addr), .flash_wdata(flash_wdata),
        .flash_ack(flash_ack), .flash_rdata(flash_rdata),
        .boot_req(boot_req), .boot_we(boot_we), .boot_addr(boot_addr), .boot_wdata(boot_wdata),
        .boot_ack(boot_ack), .boot_rdata(boot_rdata)
    );

    link_monitor link (
        .clk(clk_bus), .rst(rst_bus), .clk_usb(clk_usb), .pllc_lock(lock_c), .tx_lost(tx_lost),
        .link_timeout(link_timeout), .usb_hold(usb_hold), .link_lost(link_lost),
        .lost(link_state_lost), .cause(link_cause), .lost_count(link_lost_count),
        .usb_rst_n(usb_rst_n)
    );

    perf_counters counters (
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram), .cycle_cat(cycle_cat), .counting(4'hF),
        .reinit(sdram_reinit), .clk_bus(clk_bus), .rst_bus(rst_bus), .snap_req(snap_req),
        .snap_done(snap_done), .read_channel(counter_channel), .read_category(counter_category),
        .read_data(counter_data)
    );

    // flash and boot
    wire        boot_cmd_start, boot_cmd_write, boot_cmd_rx_valid, boot_cmd_done, boot_cmd_error;
    wire [23:0] boot_cmd_addr;
    wire [8:0]  boot_cmd_len;
    wire [7:0]  boot_cmd_data, boot_cmd_rx_data;
    wire        boot_hold, flash_idle, spi_clk, golden;
    wire [3:0]  sdram_ready_bus;
    wire        locks_bus;

    wire        lock_c_bus;

    sync_bits #(.WIDTH(6)) ready_to_bus (
        .clk(clk_bus), .rst(rst_bus), .in({lock_c, lock_b, sdram_ready}),
        .out({lock_c_bus, locks_bus, sdram_ready_bus}));

    flash_ctrl #(.BUSY_TIMEOUT(BUSY_TIMEOUT)) flash (
        .clk_bus(clk_bus), .rst_bus(rst_bus),
        .req(flash_req), .we(flash_we), .addr(flash_addr), .wdata(flash_wdata),
        .ack(flash_ack), .rdata(flash_rdata),
        .boot_cmd_start(boot_cmd_start), .boot_cmd_write(boot_cmd_write), .boot_cmd_addr(boot_cmd_addr),
        .boot_cmd_len(boot_cmd_len), .boot_cmd_data(boot_cmd_data),
        .boot_cmd_rx_valid(boot_cmd_rx_valid), .boot_cmd_rx_data(boot_cmd_rx_data),
        .boot_cmd_done(boot_cmd_done), .boot_cmd_error(boot_cmd_error), .boot_hold(boot_hold),
        .flash_idle(flash_idle),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n), .spi_clk(spi_clk)
    );

    boot_ctrl #(.GOLDEN(GOLDEN), .PROG_PULSE(PROG_PULSE), .CONFIRM_TIMEOUT(CONFIRM_TIMEOUT)) boot (
        .clk_bus(clk_bus), .rst_bus(rst_bus),
        .req(boot_req), .we(boot_we), .addr(boot_addr), .wdata(boot_wdata),
        .ack(boot_ack), .rdata(boot_rdata),
        .boot_cmd_start(boot_cmd_start), .boot_cmd_write(boot_cmd_write), .boot_cmd_addr(boot_cmd_addr),
        .boot_cmd_len(boot_cmd_len), .boot_cmd_data(boot_cmd_data),
        .boot_cmd_rx_valid(boot_cmd_rx_valid), .boot_cmd_rx_data(boot_cmd_rx_data),
        .boot_cmd_done(boot_cmd_done), .boot_cmd_error(boot_cmd_error), .boot_hold(boot_hold),
        .flash_idle(flash_idle),
        .image_ready(locks_bus && &sdram_ready_bus), .prog_n(prog_n), .golden(golden)
    );

    // status
    // running and halted are decodes of one state register, so they are registered before the
    // synchronizer, to avoid a passing decode being sampled as halted
    reg  [2:0] engine_status;
    wire [2:0] engine_status_bus;

    always @(posedge clk_engine)
        if (rst_engine_host)
            engine_status <= 3'd0;
        else
            engine_status <= {session_open, seq_running, seq_halted};

    sync_bits #(.WIDTH(3)) engine_status_sync (
        .clk(clk_bus), .rst(rst_bus), .in(engine_status), .out(engine_status_bus));

    status_leds leds (
        .clk(clk_bus), .rst(rst_bus), .plls_locked(locks_bus && lock_c_bus), .sdram_ready(sdram_ready_bus),
        .session_open(engine_status_bus[2]), .seq_running(engine_status_bus[1]),
        .seq_halted(engine_status_bus[0]), .link_lost(link_state_lost), .golden(golden), .led(led)
    );

    uart_log log (
        .clk_engine(clk_engine), .rst_engine(rst_engine_host),
        .log_valid(log_valid), .log_code(log_code), .log_desc_addr(log_addr[24:0]),
        .log_channel(log_channel), .log_tile(log_tile),
        .clk_bus(clk_bus), .rst_bus(rst_bus), .uart_tx(uart_tx)
    );

endmodule
