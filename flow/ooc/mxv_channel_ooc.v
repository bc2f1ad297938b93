module mxv_channel_ooc (
    input  wire         clk_engine,
    input  wire         clk_sdram,
    input  wire         rst_engine_in,
    input  wire         rst_sdram_in,
    input  wire         fifo_arst_in,
    input  wire         job_valid_in,
    output reg          job_ready_out,
    input  wire [24:0] job_base_in,
    input  wire [15:0] job_rows_in,
    input  wire [8:0] job_blocks_in,
    input  wire [10:0] job_tiles_in,
    input  wire [31:0] job_pack_tag_in,
    input  wire [31:0] job_result_tag_in,
    input  wire         job_buffer_in,
    input  wire         job_last_use_in,
    input  wire [24:0] job_desc_addr_in,
    input  wire         job_top1_in,
    input  wire [1:0] job_entry_in,
    output reg          job_done_out,
    output reg          job_done_buffer_out,
    output reg          job_done_last_out,
    output reg          idle_out,
    output reg          err_valid_out,
    output reg  [7:0] err_code_out,
    output reg  [15:0] err_tile_out,
    output reg  [24:0] err_desc_addr_out,
    input  wire         abort_in,
    output reg          abort_done_out,
    output reg          stall_result_out,
    output reg          stall_engine_out,
    output reg          sdram_ready_out,
    input  wire         act_wr_en_in,
    input  wire         act_wr_buf_in,
    input  wire         act_wr_scale_in,
    input  wire [12:0] act_wr_addr_in,
    input  wire [31:0] act_wr_data_in,
    input  wire         aux_valid_in,
    output reg          aux_ready_out,
    input  wire [63:0] aux_cmd_in,
    output reg          aux_ret_valid_out,
    input  wire         aux_ret_ready_in,
    output reg  [32:0] aux_ret_data_out,
    output reg          res_valid_out,
    input  wire         res_ready_in,
    output reg  [31:0] res_data_out,
    output reg          res_last_out,
    output reg  [15:0] res_len_out,
    output reg          res_top1_out,
    input  wire         reinit_in,
    output reg  [3:0] cycle_cat_out,
    output reg          sdram_idle_out,
    input  wire         train_hold_in,
    input  wire         train_ok_in,
    input  wire         train_request_in,
    input  wire [1:0] train_step_in,
    output reg          train_init_done_out,
    output reg          train_done_out,
    output reg          train_pass_out,
    output reg          sd_clk_out,
    output reg          sd_cke_out,
    output reg          sd_ras_n_out,
    output reg          sd_cas_n_out,
    output reg          sd_we_n_out,
    output reg  [1:0] sd_ba_out,
    output reg  [12:0] sd_a_out,
    output reg  [3:0] sd_dqm_out
);

    // inputs on clk_engine
    reg  rst_engine;
    reg  job_valid;
    reg  [24:0] job_base;
    reg  [15:0] job_rows;
    reg  [8:0] job_blocks;
    reg  [10:0] job_tiles;
    reg  [31:0] job_pack_tag;
    reg  [31:0] job_result_tag;
    reg  job_buffer;
    reg  job_last_use;
    reg  [24:0] job_desc_addr;
    reg  job_top1;
    reg  [1:0] job_entry;
    reg  abort;
    reg  act_wr_en;
    reg  act_wr_buf;
    reg  act_wr_scale;
    reg  [12:0] act_wr_addr;
    reg  [31:0] act_wr_data;
    reg  aux_valid;
    reg  [63:0] aux_cmd;
    reg  aux_ret_ready;
    reg  res_ready;

    always @(posedge clk_engine) begin
        rst_engine <= rst_engine_in;
        job_valid <= job_valid_in;
        job_base <= job_base_in;
        job_rows <= job_rows_in;
        job_blocks <= job_blocks_in;
        job_tiles <= job_tiles_in;
        job_pack_tag <= job_pack_tag_in;
        job_result_tag <= job_result_tag_in;
        job_buffer <= job_buffer_in;
        job_last_use <= job_last_use_in;
        job_desc_addr <= job_desc_addr_in;
        job_top1 <= job_top1_in;
        job_entry <= job_entry_in;
        abort <= abort_in;
        act_wr_en <= act_wr_en_in;
        act_wr_buf <= act_wr_buf_in;
        act_wr_scale <= act_wr_scale_in;
        act_wr_addr <= act_wr_addr_in;
        act_wr_data <= act_wr_data_in;
        aux_valid <= aux_valid_in;
        aux_cmd <= aux_cmd_in;
        aux_ret_ready <= aux_ret_ready_in;
        res_ready <= res_ready_in;
    end

    // inputs on clk_sdram
    reg  rst_sdram;
    reg  fifo_arst;
    reg  reinit;
    reg  train_hold;
    reg  train_ok;
    reg  train_request;
    reg  [1:0] train_step;

    always @(posedge clk_sdram) begin
        rst_sdram <= rst_sdram_in;
        fifo_arst <= fifo_arst_in;
        reinit <= reinit_in;
        train_hold <= train_hold_in;
        train_ok <= train_ok_in;
        train_request <= train_request_in;
        train_step <= train_step_in;
    end

    wire job_ready;
    wire job_done;
    wire job_done_buffer;
    wire job_done_last;
    wire idle;
    wire err_valid;
    wire [7:0] err_code;
    wire [15:0] err_tile;
    wire [24:0] err_desc_addr;
    wire abort_done;
    wire stall_result;
    wire stall_engine;
    wire sdram_ready;
    wire aux_ready;
    wire aux_ret_valid;
    wire [32:0] aux_ret_data;
    wire res_valid;
    wire [31:0] res_data;
    wire res_last;
    wire [15:0] res_len;
    wire res_top1;
    wire [3:0] cycle_cat;
    wire sdram_idle;
    wire train_init_done;
    wire train_done;
    wire train_pass;
    wire sd_clk;
    wire sd_cke;
    wire sd_ras_n;
    wire sd_cas_n;
    wire sd_we_n;
    wire [1:0] sd_ba;
    wire [12:0] sd_a;
    wire [3:0] sd_dqm;

    mxv_channel #(.CHANNEL(0)) channel (
        .clk_engine(clk_engine),
        .arst_engine(rst_engine),
        .clk_sdram(clk_sdram),
        .rst_sdram(rst_sdram),
        .clk_capture(clk_sdram),
        .fifo_arst(fifo_arst),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_base(job_base),
        .job_rows(job_rows),
        .job_blocks(job_blocks),
        .job_tiles(job_tiles),
        .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag),
        .job_buffer(job_buffer),
        .job_last_use(job_last_use),
        .job_desc_addr(job_desc_addr),
        .job_top1(job_top1),
        .job_entry(job_entry),
        .job_done(job_done),
        .job_done_buffer(job_done_buffer),
        .job_done_last(job_done_last),
        .idle(idle),
        .err_valid(err_valid),
        .err_code(err_code),
        .err_tile(err_tile),
        .err_desc_addr(err_desc_addr),
        .abort(abort),
        .abort_done(abort_done),
        .stall_result(stall_result),
        .stall_engine(stall_engine),
        .sdram_ready(sdram_ready),
        .act_wr_en(act_wr_en),
        .act_wr_buf(act_wr_buf),
        .act_wr_scale(act_wr_scale),
        .act_wr_addr(act_wr_addr),
        .act_wr_data(act_wr_data),
        .aux_valid(aux_valid),
        .aux_ready(aux_ready),
        .aux_cmd(aux_cmd),
        .aux_ret_valid(aux_ret_valid),
        .aux_ret_ready(aux_ret_ready),
        .aux_ret_data(aux_ret_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .res_last(res_last),
        .res_len(res_len),
        .res_top1(res_top1),
        .reinit(reinit),
        .cycle_cat(cycle_cat),
        .sdram_idle(sdram_idle),
        .train_hold(train_hold),
        .train_ok(train_ok),
        .train_request(train_request),
        .train_step(train_step),
        .train_init_done(train_init_done),
        .train_done(train_done),
        .train_pass(train_pass),
        .sd_clk(sd_clk),
        .sd_cke(sd_cke),
        .sd_ras_n(sd_ras_n),
        .sd_cas_n(sd_cas_n),
        .sd_we_n(sd_we_n),
        .sd_ba(sd_ba),
        .sd_a(sd_a),
        .sd_dqm(sd_dqm),
        .sd_dq()
    );

    // outputs on clk_engine
    always @(posedge clk_engine) begin
        job_ready_out <= job_ready;
        job_done_out <= job_done;
        job_done_buffer_out <= job_done_buffer;
        job_done_last_out <= job_done_last;
        idle_out <= idle;
        err_valid_out <= err_valid;
        err_code_out <= err_code;
        err_tile_out <= err_tile;
        err_desc_addr_out <= err_desc_addr;
        abort_done_out <= abort_done;
        stall_result_out <= stall_result;
        stall_engine_out <= stall_engine;
        sdram_ready_out <= sdram_ready;
        aux_ready_out <= aux_ready;
        aux_ret_valid_out <= aux_ret_valid;
        aux_ret_data_out <= aux_ret_data;
        res_valid_out <= res_valid;
        res_data_out <= res_data;
        res_last_out <= res_last;
        res_len_out <= res_len;
        res_top1_out <= res_top1;
    end

    // outputs on clk_sdram
    always @(posedge clk_sdram) begin
        cycle_cat_out <= cycle_cat;
        sdram_idle_out <= sdram_idle;
        train_init_done_out <= train_init_done;
        train_done_out <= train_done;
        train_pass_out <= train_pass;
        sd_clk_out <= sd_clk;
        sd_cke_out <= sd_cke;
        sd_ras_n_out <= sd_ras_n;
        sd_cas_n_out <= sd_cas_n;
        sd_we_n_out <= sd_we_n;
        sd_ba_out <= sd_ba;
        sd_a_out <= sd_a;
        sd_dqm_out <= sd_dqm;
    end

endmodule
