module mxv_channel #(
    parameter CHANNEL = 0
) (
    input  wire         clk_engine,
    input  wire         arst_engine,
    input  wire         clk_sdram,
    input  wire         rst_sdram,
    input  wire         clk_capture,
    input  wire         fifo_arst,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire [24:0]  job_base,
    input  wire [15:0]  job_rows,
    input  wire [8:0]   job_blocks,
    input  wire [10:0]  job_tiles,
    input  wire [31:0]  job_pack_tag,
    input  wire [31:0]  job_result_tag,
    input  wire         job_buffer,
    input  wire         job_last_use,
    input  wire [24:0]  job_desc_addr,
    input  wire         job_top1,
    input  wire [1:0]   job_entry,
    output wire         job_done,
    output wire         job_done_buffer,
    output wire         job_done_last,
    output wire         idle,
    output wire         err_valid,
    output wire [7:0]   err_code,
    output wire [15:0]  err_tile,
    output wire [24:0]  err_desc_addr,
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */
    output reg          abort_done,
    output wire         stall_result,
    output wire         stall_engine,
    output wire         sdram_ready,

    input  wire         act_wr_en,
    input  wire         act_wr_buf,
    input  wire         act_wr_scale,
    input  wire [12:0]  act_wr_addr,
    input  wire [31:0]  act_wr_data,

    input  wire         aux_valid,
    output wire         aux_ready,
    input  wire [63:0]  aux_cmd,
    output wire         aux_ret_valid,
    input  wire         aux_ret_ready,
    output wire [32:0]  aux_ret_data,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [31:0]  res_data,
    output wire         res_last,
    output wire [15:0]  res_len,
    output wire         res_top1,

    input  wire         reinit,
    output wire [3:0]   cycle_cat,
    output wire         sdram_idle,

    input  wire         train_hold,
    input  wire         train_ok,
    input  wire         train_request,
    input  wire [1:0]   train_step,
    output reg          train_init_done,
    output reg          train_done,
    output reg          train_pass,

    output wire         sd_clk,
    output wire         sd_cke,
    output wire         sd_ras_n,
    output wire         sd_cas_n,
    output wire         sd_we_n,
    output wire [1:0]   sd_ba,
    output wire [12:0]  sd_a,
    output wire [3:0]   sd_dqm,
    inout  wire [31:0]  sd_dq
);

    // The channel synchronizes its own engine reset, so that the floorplan holds the synchronizer in
    // the quadrant and no reset net with logic behind it crosses the die.
    wire rst_engine;

    reset_sync engine_reset (.clk(clk_engine), .arst(arst_engine), .rst(rst_engine));

    // stream commands, engine to sdram
    wire        scmd_wr;
    wire [56:0] scmd_wdata;
    wire        scmd_full;
    wire        scmd_empty;
    wire        scmd_rd;
    wire [56:0] scmd_data;

    wire [2:0]  unused_scmd_free;
    wire [2:0]  unused_scmd_count;

    async_fifo #(.WIDTH(57), .DEPTH_LOG2(2)) stream_command_fifo (
        .wr_arst (arst_engine),
        .wr_clk  (clk_engine),
        .wr_en   (scmd_wr),
        .wr_data (scmd_wdata),
        .wr_full (scmd_full),
        .wr_free (unused_scmd_free),
        .rd_arst (fifo_arst),
        .rd_clk  (clk_sdram),
        .rd_en   (scmd_rd),
        .rd_data (scmd_data),
        .rd_empty(scmd_empty),
        .rd_count(unused_scmd_count)
    );

    // weight stream, sdram to engine
    wire        sfifo_wr;
    wire [63:0] sfifo_data;
    wire [9:0]  sfifo_free;
    wire        sfifo_rd;
    wire [63:0] sfifo_rdata;
    wire        sfifo_empty;
    wire        unused_sfifo_full;

    async_fifo_bram #(.WIDTH(64), .DEPTH_LOG2(9), .LATE_FREE(1)) stream_fifo (
        .wr_arst (fifo_arst),
        .wr_clk  (clk_sdram),
        .wr_en   (sfifo_wr),
        .wr_data (sfifo_data),
        .wr_full (unused_sfifo_full),
        .wr_free (sfifo_free),
        .rd_arst (arst_engine),
        .rd_clk  (clk_engine),
        .rd_en   (sfifo_rd),
        .rd_data (sfifo_rdata),
        .rd_empty(sfifo_empty)
    );

    // aux commands and their return words
    wire        aux_full;
    wire        acmd_empty;
    wire        acmd_rd;
    wire [63:0] acmd_data;
    wire [4:0]  unused_acmd_free;
    wire [4:0]  unused_acmd_count;

    assign aux_ready = !aux_full;

    async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) aux_command_fifo (
        .wr_arst (arst_engine),
        .wr_clk  (clk_engine),
        .wr_en   (aux_valid),
        .wr_data (aux_cmd),
        .wr_full (aux_full),
        .wr_free (unused_acmd_free),
        .rd_arst (fifo_arst),
        .rd_clk  (clk_sdram),
        .rd_en   (acmd_rd),
        .rd_data (acmd_data),
        .rd_empty(acmd_empty),
        .rd_count(unused_acmd_count)
    );

    wire        aret_wr;
    wire [32:0] aret_data;
    wire [5:0]  aret_free;
    wire        aret_empty;
    wire        unused_aret_full;
    wire [5:0]  unused_aret_count;

    assign aux_ret_valid = !aret_empty;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(5)) aux_return_fifo (
        .wr_arst (fifo_arst),
        .wr_clk  (clk_sdram),
        .wr_en   (aret_wr),
        .wr_data (aret_data),
        .wr_full (unused_aret_full),
        .wr_free (aret_free),
        .rd_arst (arst_engine),
        .rd_clk  (clk_engine),
        .rd_en   (aux_ret_ready),
        .rd_data (aux_ret_data),
        .rd_empty(aret_empty),
        .rd_count(unused_aret_count)
    );

    // handshakes across the crossing
    wire abort_req;
    wire abort_req_sdram;
    wire abort_ack;
    wire abort_ack_engine;
    wire peer_reset;
    wire ready;
    reg  credit_stall;
    wire credit_stall_engine;

    sync_bits abort_req_sync (
        .clk(clk_sdram), .rst(rst_sdram), .in(abort_req), .out(abort_req_sdram));

    sync_bits peer_reset_sync (
        .clk(clk_sdram), .rst(rst_sdram), .in(rst_engine), .out(peer_reset));

    sync_bits abort_ack_sync (
        .clk(clk_engine), .rst(rst_engine), .in(abort_ack), .out(abort_ack_engine));

    sync_bits ready_sync (
        .clk(clk_engine), .rst(rst_engine), .in(ready), .out(sdram_ready));

    // register the category before it crosses, to avoid sampling a decode glitch
    always @(posedge clk_sdram)
        if (rst_sdram)
            credit_stall <= 1'b0;
        else
            credit_stall <= (cycle_cat == 4'd6);

    sync_bits credit_stall_sync (
        .clk(clk_engine), .rst(rst_engine), .in(credit_stall), .out(credit_stall_engine));

    // sdram controller and its i/o
    wire        phy_cke;
    wire        phy_ras_n;
    wire        phy_cas_n;
    wire        phy_we_n;
    wire [1:0]  phy_ba;
    wire [12:0] phy_a;
    wire [3:0]  phy_dqm;
    wire [31:0] phy_dq_out;
    wire        phy_dq_oe;
    wire [31:0] phy_dq_in;

    // the reinitialise pulse comes from the register bus at the top centre, so it is
    // registered three times on its way to the controller, one copy per channel
    reg [2:0] reinit_near;

    (* keep *)
    always @(posedge clk_sdram)
        if (rst_sdram)
            reinit_near <= 3'b000;
        else
            reinit_near <= {reinit_near[1:0], reinit};

    // training handshake with the coordinator at the top centre, registered twice on the way in and
    // once on the way out
    reg [1:0] hold_near;
    reg [1:0] ok_near;
    reg [1:0] request_near;
    reg [3:0] step_near;
    wire      init_done;
    wire      step_done;
    wire      step_pass;

    (* keep *)
    always @(posedge clk_sdram)
        if (rst_sdram) begin
            hold_near       <= 2'b11;
            ok_near         <= 2'b00;
            request_near    <= 2'b00;
            step_near       <= 4'd0;
            train_init_done <= 1'b0;
            train_done      <= 1'b0;
            train_pass      <= 1'b0;
        end else begin
            hold_near       <= {hold_near[0], train_hold};
            ok_near         <= {ok_near[0], train_ok};
            request_near    <= {request_near[0], train_request};
            step_near       <= {step_near[1:0], train_step};
            train_init_done <= init_done;
            train_done      <= step_done;
            train_pass      <= step_pass;
        end

    sdram_ctrl controller (
        .clk        (clk_sdram),
        .rst        (rst_sdram),
        .scmd_empty (scmd_empty),
        .scmd_rd    (scmd_rd),
        .scmd_data  (scmd_data),
        .sfifo_wr   (sfifo_wr),
        .sfifo_data (sfifo_data),
        .sfifo_free (sfifo_free),
        .acmd_empty (acmd_empty),
        .acmd_rd    (acmd_rd),
        .acmd_data  (acmd_data),
        .aret_wr    (aret_wr),
        .aret_data  (aret_data),
        .aret_free  (aret_free),
        .abort_req  (abort_req_sdram),
        .abort_ack  (abort_ack),
        .peer_reset (peer_reset),
        .reinit     (reinit_near[2]),
        .ready      (ready),
        .init_done  (init_done),
        .idle       (sdram_idle),
        .cycle_cat  (cycle_cat),
        .train_hold   (hold_near[1]),
        .train_ok     (ok_near[1]),
        .train_request(request_near[1]),
        .train_step   (step_near[3:2]),
        .train_done   (step_done),
        .train_pass   (step_pass),
        .phy_cke    (phy_cke),
        .phy_ras_n  (phy_ras_n),
        .phy_cas_n  (phy_cas_n),
        .phy_we_n   (phy_we_n),
        .phy_ba     (phy_ba),
        .phy_a      (phy_a),
        .phy_dqm    (phy_dqm),
        .phy_dq_out (phy_dq_out),
        .phy_dq_oe  (phy_dq_oe),
        .phy_dq_in  (phy_dq_in)
    );

    sdram_phy phy (
        .clk        (clk_sdram),
        .clk_capture(clk_capture),
        .phy_cke    (phy_cke),
        .phy_ras_n  (phy_ras_n),
        .phy_cas_n  (phy_cas_n),
        .phy_we_n   (phy_we_n),
        .phy_ba     (phy_ba),
        .phy_a      (phy_a),
        .phy_dqm    (phy_dqm),
        .phy_dq_out (phy_dq_out),
        .phy_dq_oe  (phy_dq_oe),
        .phy_dq_in  (phy_dq_in),
        .sd_clk     (sd_clk),
        .sd_cke     (sd_cke),
        .sd_ras_n   (sd_ras_n),
        .sd_cas_n   (sd_cas_n),
        .sd_we_n    (sd_we_n),
        .sd_ba      (sd_ba),
        .sd_a       (sd_a),
        .sd_dqm     (sd_dqm),
        .sd_dq      (sd_dq)
    );

    // abort crosses the die and is registered here, one copy per unit. abort_done is masked by the
    // raw and the registered abort to hide a stale done from the next abort.
    reg  abort_unpack;
    reg  abort_array;
    reg  abort_accum;
    reg  abort_top1;
    wire accum_frame_open;
    wire top1_frame_open;
    wire unpack_abort_done;

    always @(posedge clk_engine)
        if (rst_engine)
            abort_done <= 1'b0;
        else
            abort_done <= unpack_abort_done && abort_unpack && abort && !accum_frame_open && !top1_frame_open;

    (* keep *)
    always @(posedge clk_engine)
        if (rst_engine) begin
            abort_unpack <= 1'b0;
            abort_array  <= 1'b0;
            abort_accum  <= 1'b0;
            abort_top1   <= 1'b0;
        end else begin
            abort_unpack <= abort;
            abort_array  <= abort;
            abort_accum  <= abort;
            abort_top1   <= abort;
        end

    // engine datapath
    wire          act_buf;
    wire [12:0]   act_column;
    wire [7:0]    act_block;
    wire [31:0]   act_x;
    wire [31:0]   act_scale;

    wire          column_valid;
    wire [63:0]   column_weights;
    wire          column_last;
    wire          column_tile_first;
    wire          column_tile_last;
    wire [127:0]  column_wscale;
    wire [31:0]   column_xscale;

    wire          blk_valid;
    wire [1087:0] blk_sum;
    wire [127:0]  blk_wscale;
    wire [31:0]   blk_xscale;
    wire          blk_first;
    wire          blk_last;

    wire          tile_start;
    wire [15:0]   tile_index;
    wire [4:0]    tile_rows;
    wire          tile_check;
    wire          tile_ok;
    wire          tile_ready;
    wire [31:0]   result_tag;
    wire          tile_top1;
    wire [1:0]    tile_entry;
    wire          tile_job_last;

    wire          scan_valid;
    wire [4:0]    scan_step;
    wire [31:0]   scan_lower;
    wire [31:0]   scan_upper;
    wire [15:0]   scan_tile;
    wire [4:0]    scan_rows;
    wire [1:0]    scan_entry;
    wire          scan_job_last;
    wire          handover_sent;

    wire          accum_valid;
    wire          accum_ready;
    wire [31:0]   accum_data;
    wire          accum_last;
    wire [15:0]   accum_len;
    wire          handover_valid;
    wire          handover_ready;
    wire [31:0]   handover_data;
    wire          handover_last;

    wire frame_sent = res_valid && res_ready && res_last;
    wire unused_accum_busy;
    wire score_held;

    weight_unpack #(.CHANNEL(CHANNEL)) unpack (
        .clk              (clk_engine),
        .rst              (rst_engine),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_base         (job_base),
        .job_rows         (job_rows),
        .job_blocks       (job_blocks),
        .job_tiles        (job_tiles),
        .job_pack_tag     (job_pack_tag),
        .job_result_tag   (job_result_tag),
        .job_buffer       (job_buffer),
        .job_last_use     (job_last_use),
        .job_desc_addr    (job_desc_addr),
        .job_top1         (job_top1),
        .job_entry        (job_entry),
        .job_done         (job_done),
        .job_done_buffer  (job_done_buffer),
        .job_done_last    (job_done_last),
        .idle             (idle),
        .err_valid        (err_valid),
        .err_code         (err_code),
        .err_tile         (err_tile),
        .err_desc_addr    (err_desc_addr),
        .abort            (abort_unpack),
        .abort_done       (unpack_abort_done),
        .stall_result     (stall_result),
        .stall_engine     (stall_engine),
        .sdram_ready      (sdram_ready),
        .abort_req        (abort_req),
        .abort_ack        (abort_ack_engine),
        .credit_stall     (credit_stall_engine),
        .scmd_wr          (scmd_wr),
        .scmd_wdata       (scmd_wdata),
        .scmd_full        (scmd_full),
        .sfifo_rd         (sfifo_rd),
        .sfifo_rdata      (sfifo_rdata),
        .sfifo_empty      (sfifo_empty),
        .act_buf          (act_buf),
        .act_column       (act_column),
        .act_block        (act_block),
        .act_scale        (act_scale),
        .column_valid     (column_valid),
        .column_weights   (column_weights),
        .column_last      (column_last),
        .column_tile_first(column_tile_first),
        .column_tile_last (column_tile_last),
        .column_wscale    (column_wscale),
        .column_xscale    (column_xscale),
        .tile_start       (tile_start),
        .tile_index       (tile_index),
        .tile_rows        (tile_rows),
        .tile_check       (tile_check),
        .tile_ok          (tile_ok),
        .tile_ready       (tile_ready),
        .result_tag       (result_tag),
        .tile_top1        (tile_top1),
        .tile_entry       (tile_entry),
        .tile_job_last    (tile_job_last),
        .frame_sent       (frame_sent),
        .score_held       (score_held)
    );

    act_bank bank (
        .clk         (clk_engine),
        .rst         (rst_engine),
        .act_wr_en   (act_wr_en),
        .act_wr_buf  (act_wr_buf),
        .act_wr_scale(act_wr_scale),
        .act_wr_addr (act_wr_addr),
        .act_wr_data (act_wr_data),
        .column_buf  (act_buf),
        .column_addr (act_column),
        .column_data (act_x),
        .scale_buf   (act_buf),
        .scale_block (act_block),
        .scale_data  (act_scale)
    );

    mac_array array (
        .clk              (clk_engine),
        .rst              (rst_engine),
        .clear            (abort_array),
        .column_valid     (column_valid),
        .column_weights   (column_weights),
        .column_x         (act_x),
        .column_last      (column_last),
        .column_tile_first(column_tile_first),
        .column_tile_last (column_tile_last),
        .column_wscale    (column_wscale),
        .column_xscale    (column_xscale),
        .blk_valid        (blk_valid),
        .blk_sum          (blk_sum),
        .blk_wscale       (blk_wscale),
        .blk_xscale       (blk_xscale),
        .blk_first        (blk_first),
        .blk_last         (blk_last)
    );

    fp_accum #(.CHANNEL(CHANNEL)) accumulator (
        .clk        (clk_engine),
        .rst        (rst_engine),
        .abort      (abort_accum),
        .blk_valid  (blk_valid),
        .blk_sum    (blk_sum),
        .blk_wscale (blk_wscale),
        .blk_xscale (blk_xscale),
        .blk_first  (blk_first),
        .blk_last   (blk_last),
        .tile_start (tile_start),
        .tile_index (tile_index),
        .tile_rows  (tile_rows),
        .tile_check (tile_check),
        .tile_ok    (tile_ok),
        .tile_ready (tile_ready),
        .result_tag   (result_tag),
        .tile_top1    (tile_top1),
        .tile_entry   (tile_entry),
        .tile_job_last(tile_job_last),
        .res_valid    (accum_valid),
        .res_ready    (accum_ready),
        .res_data     (accum_data),
        .res_last     (accum_last),
        .res_len      (accum_len),
        .scan_valid   (scan_valid),
        .scan_step    (scan_step),
        .scan_lower   (scan_lower),
        .scan_upper   (scan_upper),
        .scan_tile    (scan_tile),
        .scan_rows    (scan_rows),
        .scan_entry   (scan_entry),
        .scan_job_last(scan_job_last),
        .handover_sent(handover_sent),
        .busy         (unused_accum_busy),
        .holding      (score_held),
        .frame_open   (accum_frame_open)
    );

    top1_unit top1 (
        .clk          (clk_engine),
        .rst          (rst_engine),
        .abort        (abort_top1),
        .scan_valid   (scan_valid),
        .scan_step    (scan_step),
        .scan_lower   (scan_lower),
        .scan_upper   (scan_upper),
        .scan_tile    (scan_tile),
        .scan_rows    (scan_rows),
        .scan_entry   (scan_entry),
        .scan_job_last(scan_job_last),
        .res_valid    (handover_valid),
        .res_ready    (handover_ready),
        .res_data     (handover_data),
        .res_last     (handover_last),
        .frame_open   (top1_frame_open),
        .handover_sent(handover_sent)
    );

    // result port, switched between whole frames. fp_accum holds back every later frame while a
    // handover is owed, so the two sources never compete, and the handover wins a tie regardless.
    reg  port_open;
    reg  port_top1;
    wire select_top1 = port_open ? port_top1 : handover_valid;

    always @(posedge clk_engine)
        if (rst_engine) begin
            port_open <= 1'b0;
            port_top1 <= 1'b0;
        end else if (res_valid && res_ready) begin
            port_open <= !res_last;
            port_top1 <= select_top1;
        end

    assign res_valid      = select_top1 ? handover_valid : accum_valid;
    assign res_data       = select_top1 ? handover_data : accum_data;
    assign res_last       = select_top1 ? handover_last : accum_last;
    assign res_len        = select_top1 ? 16'd9 : accum_len;
    assign res_top1       = select_top1;
    assign accum_ready    = res_ready && !select_top1;
    assign handover_ready = res_ready && select_top1;

endmodule
