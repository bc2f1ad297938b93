module sdram_ctrl #(
    parameter INIT_WAIT        = 12500,
    parameter REFRESH_INTERVAL = 960,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RC             = 8,
    parameter T_RRD            = 2,
    parameter T_RFC            = 9,
    parameter T_WR             = 2,
    parameter T_MRD            = 2,
    parameter CAS_LATENCY      = 3,
    parameter [12:0] MODE_WORD = 13'h233
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        scmd_empty,
    output wire        scmd_rd,
    input  wire [56:0] scmd_data,
    output wire        sfifo_wr,
    output reg  [63:0] sfifo_data,
    input  wire [9:0]  sfifo_free,

    input  wire        acmd_empty,
    output wire        acmd_rd,
    input  wire [63:0] acmd_data,
    output wire        aret_wr,
    output reg  [32:0] aret_data,
    input  wire [5:0]  aret_free,

    input  wire        abort_req,
    output reg         abort_ack,
    input  wire        peer_reset,
    input  wire        reinit,
    output reg         ready,
    output reg         init_done,
    output reg         idle,
    output reg  [3:0]  cycle_cat,

    input  wire        train_hold,
    input  wire        train_ok,
    input  wire        train_request,
    input  wire [1:0]  train_step,
    output reg         train_done,
    output reg         train_pass,

    // the i/o registers take these once before reset reaches them, so they start at a NOP with CKE low
    /* verilator lint_off PROCASSINIT */
    output reg         phy_cke   = 1'b0,
    output reg         phy_ras_n = 1'b1,
    output reg         phy_cas_n = 1'b1,
    output reg         phy_we_n  = 1'b1,
    output reg  [1:0]  phy_ba    = 2'd0,
    output reg  [12:0] phy_a     = 13'd0,
    output reg  [3:0]  phy_dqm   = 4'hF,
    output reg  [31:0] phy_dq_out,
    output reg         phy_dq_oe = 1'b0,
    /* verilator lint_on PROCASSINIT */
    input  wire [31:0] phy_dq_in
);

    localparam BURST     = 8;
    localparam T_CCD     = BURST;
    localparam T_RTP     = BURST;
    localparam T_RTW     = BURST + CAS_LATENCY + 1;
    localparam RX_DELAY  = CAS_LATENCY + 2;

    localparam [3:0] RCD_WAIT = T_RCD - 1;
    localparam [3:0] RP_WAIT  = T_RP - 1;
    localparam [3:0] RAS_WAIT = T_RAS - 1;
    localparam [3:0] RC_WAIT  = T_RC - 1;
    localparam [3:0] RRD_WAIT = T_RRD - 1;
    localparam [3:0] RFC_WAIT = T_RFC - 1;
    localparam [3:0] WR_WAIT  = T_WR - 1;
    localparam [3:0] MRD_WAIT = T_MRD - 1;
    localparam [3:0] CCD_WAIT = T_CCD - 1;
    localparam [3:0] RTP_WAIT = T_RTP - 1;
    localparam [3:0] RTW_WAIT = T_RTW - 1;

    // a timer read in the snapshot of cycle i-3 must reach zero by the issue cycle i
    localparam [3:0] SNAP_AHEAD = 4'd3;

    localparam MODE_POWER_UP = 3'd0;
    localparam MODE_CLOSE    = 3'd1;
    localparam MODE_REFRESH1 = 3'd2;
    localparam MODE_REFRESH2 = 3'd3;
    localparam MODE_LOAD     = 3'd4;
    localparam MODE_RUN      = 3'd5;

    localparam OP_WRITE     = 4'd1;
    localparam OP_READ_HOST = 4'd2;
    localparam OP_READ_DESC = 4'd3;
    localparam OP_READ_TRAIN = 4'd15;

    localparam CAT_READ_DATA  = 4'd0;
    localparam CAT_LOAD       = 4'd1;
    localparam CAT_REFRESH    = 4'd2;
    localparam CAT_ROW_CHANGE = 4'd3;
    localparam CAT_STARTUP    = 4'd4;
    localparam CAT_DESC_FETCH = 4'd5;
    localparam CAT_FIFO_FULL  = 4'd6;
    localparam CAT_NO_WORK    = 4'd7;

    localparam KIND_STREAM = 2'd0;
    localparam KIND_HOST   = 2'd1;
    localparam KIND_DESC   = 2'd2;
    localparam KIND_TRAIN  = 2'd3;

    localparam STEP_WRITE = 2'd1;
    localparam STEP_READ  = 2'd2;
    localparam STEP_INIT  = 2'd3;

    // training area, the top 64 words
    localparam [24:0] TRAIN_BASE = 25'h1FF_FFC0;

    integer bank;
    integer stage;

    // registered inputs
    reg       abort_q;
    reg       peer_reset_q;
    reg       reinit_q;
    reg [9:0] sfifo_free_q;
    reg [5:0] aret_free_q;
    reg       train_hold_q;
    reg       train_ok_q;
    reg       train_request_q;
    reg [1:0] train_step_q;
    reg       train_restart;

    // a reinitialise from the bus is ignored while training holds the channel, and a training step
    // asks for the same sequence
    always @(posedge clk)
        if (rst) begin
            abort_q         <= 1'b0;
            peer_reset_q    <= 1'b0;
            reinit_q        <= 1'b0;
            sfifo_free_q    <= 10'd0;
            aret_free_q     <= 6'd0;
            train_hold_q    <= 1'b1;
            train_ok_q      <= 1'b0;
            train_request_q <= 1'b0;
            train_step_q    <= 2'd0;
        end else begin
            abort_q         <= abort_req;
            peer_reset_q    <= peer_reset;
            reinit_q        <= (reinit && !train_hold_q) || train_restart;
            sfifo_free_q    <= sfifo_free;
            aret_free_q     <= aret_free;
            train_hold_q    <= train_hold;
            train_ok_q      <= train_ok;
            train_request_q <= train_request;
            train_step_q    <= train_step;
        end

    wire stop_q = abort_q || peer_reset_q;

    // mode, refresh interval
    reg [2:0]  mode;
    reg [13:0] init_count;
    reg        running;
    reg [9:0]  refresh_count;
    reg        refresh_pending;
    reg        refresh_busy;

    // bank table
    reg [3:0]  bank_open;
    reg [12:0] bank_row [0:3];
    reg [3:0]  act_wait [0:3];
    reg [3:0]  pre_wait [0:3];
    reg [3:0]  col_wait [0:3];
    reg [3:0]  rrd_wait;
    reg [3:0]  ccd_wait;
    reg [3:0]  rtw_wait;
    reg [3:0]  mrd_wait;

    // stream
    reg        stream_active;
    reg        stream_first;
    reg [21:0] stream_burst;
    reg [21:0] stream_last;
    reg [1:0]  stream_first_pair;
    reg [1:0]  stream_last_pair;
    reg [4:0]  stream_reserved;

    wire [1:0]  stream_bank   = stream_burst[8:7];
    wire [12:0] stream_row    = stream_burst[21:9];
    wire [9:0]  stream_column = {stream_burst[6:0], 3'b000};

    // aux
    reg        aux_active;
    reg        aux_first;
    reg [3:0]  aux_op;
    reg        aux_desc;
    reg        aux_write;
    reg [24:0] aux_addr;
    reg [21:0] aux_last;
    reg [2:0]  aux_last_word;
    reg [31:0] aux_data;
    reg [5:0]  aux_reserved;

    wire [1:0]  aux_bank   = aux_addr[11:10];
    wire [12:0] aux_row    = aux_addr[24:12];
    wire [9:0]  aux_column = aux_write ? aux_addr[9:0] : {aux_addr[9:3], 3'b000};

    reg turn_aux;

    // plan registers, the command of the issue cycle
    reg        plan_read_q;
    reg        plan_write_q;
    reg        plan_act_q;
    reg        plan_pre_q;
    reg        plan_pre_all_q;
    reg        plan_refresh_q;
    reg        plan_mode_q;
    reg        plan_any_q;
    reg [1:0]  plan_bank_q;
    reg [12:0] plan_row_q;
    reg [9:0]  plan_column_q;
    reg        plan_stream_read_q;
    reg        plan_aux_column_q;
    reg        plan_aux_done_q;
    reg        plan_stream_act_q;
    reg        plan_aux_act_q;

    wire issue_stream = plan_stream_read_q;
    wire issue_aux    = plan_aux_column_q;
    wire aux_retire   = plan_aux_done_q;
    wire stream_done;

    // stream command hold
    reg        scmd_hold_valid;
    reg        scmd_hold_ready;
    reg [24:0] scmd_hold_base;
    reg [31:0] scmd_hold_count;
    reg        scmd_hold_nonzero;
    reg [24:0] scmd_hold_end;

    // no pop in reset or in the cycle after it
    reg fifo_read_enable;

    always @(posedge clk)
        fifo_read_enable <= !rst;

    // an abort pops and drops every command offered. the engine side's own reset clears the fifo, so a peer
    // reset pops nothing, to avoid dropping a command written just after that reset ends.
    assign scmd_rd = fifo_read_enable && !scmd_hold_valid && !peer_reset_q;

    wire scmd_take  = scmd_hold_ready && !stream_active && running && !stop_q && !reinit_q && !train_hold_q;
    wire stream_start = scmd_take && scmd_hold_nonzero;

    always @(posedge clk)
        if (rst) begin
            scmd_hold_valid <= 1'b0;
            scmd_hold_ready <= 1'b0;
        end else if (stop_q) begin
            scmd_hold_valid <= 1'b0;
            scmd_hold_ready <= 1'b0;
        end else if (!scmd_hold_valid) begin
            scmd_hold_valid <= fifo_read_enable && !scmd_empty;
            scmd_hold_ready <= 1'b0;
        end else if (scmd_take) begin
            scmd_hold_valid <= 1'b0;
            scmd_hold_ready <= 1'b0;
        end else begin
            scmd_hold_ready <= 1'b1;
        end

    always @(posedge clk) begin
        if (!scmd_hold_valid) begin
            scmd_hold_base  <= scmd_data[24:0];
            scmd_hold_count <= scmd_data[56:25];
        end
        scmd_hold_nonzero <= (scmd_hold_count != 32'd0);
        scmd_hold_end     <= scmd_hold_base + scmd_hold_count[24:0] - 25'd1;
    end

    // aux command hold
    reg        acmd_hold_valid;
    reg        acmd_hold_ready;
    reg [63:0] acmd_hold;
    reg        acmd_hold_known;
    reg [24:0] acmd_hold_end;

    wire [3:0]  acmd_op   = acmd_hold[63:60];
    wire [24:0] acmd_addr = acmd_hold[56:32];

    assign acmd_rd = fifo_read_enable && !acmd_hold_valid && !peer_reset_q;

    // training step state
    reg        train_busy;
    reg [1:0]  train_task;
    reg [6:0]  train_issued;
    reg [6:0]  train_checked;
    reg        train_fail;
    reg        train_left_run;
    reg [31:0] train_data;
    reg        train_data_odd;
    reg [31:0] train_expect;
    reg        train_expect_odd;

    // training operations use the aux requester. They wait for no engine-side fifo, so an engine reset
    // neither stops nor drops them, to avoid holding the engine in reset behind a busy channel.
    reg        aux_training;
    (* keep *) wire train_want;

    // The take is built from kept terms of at most four inputs, because synthesis otherwise folds it into a
    // chain as long as the slowest engine path to save LUTs. The source and the values loaded do not wait
    // for aux_free, which only enables the load.
    (* keep *) wire aux_free  = running && !reinit_q && (!aux_active || aux_retire);
    (* keep *) wire host_want = acmd_hold_ready && !peer_reset_q && !train_hold_q;
    (* keep *) wire aux_open  = !peer_reset_q || aux_training;
    (* keep *) wire aux_load  = aux_free && (host_want || (train_want && aux_open));

    wire host_take  = host_want && aux_free;
    wire train_take = train_want && !host_want && aux_free;

    always @(posedge clk)
        if (rst) begin
            acmd_hold_valid <= 1'b0;
            acmd_hold_ready <= 1'b0;
        end else if (peer_reset_q) begin
            acmd_hold_valid <= 1'b0;
            acmd_hold_ready <= 1'b0;
        end else if (!acmd_hold_valid) begin
            acmd_hold_valid <= fifo_read_enable && !acmd_empty;
            acmd_hold_ready <= 1'b0;
        end else if (host_take) begin
            acmd_hold_valid <= 1'b0;
            acmd_hold_ready <= 1'b0;
        end else begin
            acmd_hold_ready <= 1'b1;
        end

    always @(posedge clk) begin
        if (!acmd_hold_valid)
            acmd_hold <= acmd_data;
        acmd_hold_known <= (acmd_op == OP_WRITE) ||
                           ((acmd_op == OP_READ_HOST || acmd_op == OP_READ_DESC) && acmd_hold[31:0] != 32'd0);
        acmd_hold_end   <= acmd_addr + {9'd0, acmd_hold[15:0]} - 25'd1;
    end

    wire unused_bits = &{1'b0, acmd_hold[59:57], scmd_hold_end[0], scmd_hold_count[31:25]};

    // snapshot of the state, every cycle and without bypass
    function early(input [3:0] value);
        early = (value <= SNAP_AHEAD);
    endfunction

    reg  [12:0] look_row;
    reg  [1:0]  look_bank;
    reg         look_more;
    reg  [12:0] look_row_d;
    reg  [1:0]  look_bank_d;
    reg         look_more_d;

    wire [3:0] stream_read_ok;
    wire [3:0] stream_pre_ok;
    wire [3:0] stream_hit_snap;
    wire [3:0] aux_column_ok;
    wire [3:0] aux_pre_ok;
    wire [3:0] look_pre_ok;
    wire [3:0] act_ok;
    reg       ccd_ok;
    reg       rtw_ok;
    reg       all_pre_ok;
    reg       all_act_ok;
    reg       stream_active_q;
    reg       aux_active_q;
    reg       stream_credit_q;
    reg       stream_unseen;
    reg       aux_credit_q;
    reg       stream_at_last_q;
    reg       aux_at_last_q;

    // burst address compares as kept pairs and groups, so that synthesis builds each as a tree
    function [10:0] burst_pairs(input [21:0] first, input [21:0] second);
        integer pair;
        for (pair = 0; pair < 11; pair = pair + 1)
            burst_pairs[pair] = (first[2 * pair +: 2] == second[2 * pair +: 2]);
    endfunction

    (* keep *) wire [10:0] stream_last_pairs  = burst_pairs(stream_burst, stream_last);
    (* keep *) wire [10:0] aux_last_pairs     = burst_pairs(aux_addr[24:3], aux_last);
    (* keep *) wire [2:0]  stream_last_groups = {&stream_last_pairs[10:8], &stream_last_pairs[7:4], &stream_last_pairs[3:0]};
    (* keep *) wire [2:0]  aux_last_groups    = {&aux_last_pairs[10:8], &aux_last_pairs[7:4], &aux_last_pairs[3:0]};

    always @(posedge clk)
        if (rst) begin
            ccd_ok           <= 1'b0;
            rtw_ok           <= 1'b0;
            all_pre_ok       <= 1'b0;
            all_act_ok       <= 1'b0;
            stream_active_q  <= 1'b0;
            aux_active_q     <= 1'b0;
            stream_credit_q  <= 1'b0;
            aux_credit_q     <= 1'b0;
            stream_at_last_q <= 1'b0;
            aux_at_last_q    <= 1'b0;
        end else begin
            ccd_ok     <= early(ccd_wait);
            rtw_ok     <= early(rtw_wait);
            all_pre_ok <= early(pre_wait[0]) && early(pre_wait[1]) && early(pre_wait[2]) && early(pre_wait[3]);
            all_act_ok <= early(act_wait[0]) && early(act_wait[1]) && early(act_wait[2]) && early(act_wait[3]);

            stream_active_q  <= stream_active;
            aux_active_q     <= aux_active;
            stream_credit_q  <= (sfifo_free_q >= {5'd0, stream_reserved} + (stream_unseen ? 10'd9 : 10'd8));
            aux_credit_q     <= ({1'b0, aret_free_q} >= {1'b0, aux_reserved} + 7'd16) || aux_training;
            stream_at_last_q <= &stream_last_groups;
            aux_at_last_q    <= &aux_last_groups;
        end

    // row compares in pairs of bits, kept as nets so that synthesis builds each equality as a tree
    function [6:0] pairs_equal(input [12:0] first, input [12:0] second);
        integer pair;
        for (pair = 0; pair < 7; pair = pair + 1)
            pairs_equal[pair] = ({first[2 * pair + 1 - (pair / 6)], first[2 * pair]} ==
                                 {second[2 * pair + 1 - (pair / 6)], second[2 * pair]});
    endfunction

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : snapshot
            (* keep *) wire [6:0] stream_pairs = pairs_equal(bank_row[slot], stream_row);
            (* keep *) wire [6:0] aux_pairs    = pairs_equal(bank_row[slot], aux_row);
            (* keep *) wire [6:0] look_pairs   = pairs_equal(bank_row[slot], look_row);

            wire open      = bank_open[slot];
            wire stream_eq = &stream_pairs;
            wire aux_eq    = &aux_pairs;
            wire look_eq   = &look_pairs;

            reg stream_read_flag;
            reg stream_pre_flag;
            reg stream_hit_flag;
            reg aux_column_flag;
            reg aux_pre_flag;
            reg look_pre_flag;
            reg act_flag;

            always @(posedge clk)
                if (rst) begin
                    stream_read_flag <= 1'b0;
                    stream_pre_flag  <= 1'b0;
                    stream_hit_flag  <= 1'b0;
                    aux_column_flag  <= 1'b0;
                    aux_pre_flag     <= 1'b0;
                    look_pre_flag    <= 1'b0;
                    act_flag         <= 1'b0;
                end else begin
                    stream_read_flag <= open && stream_eq && early(col_wait[slot]);
                    stream_pre_flag  <= open && !stream_eq && early(pre_wait[slot]);
                    stream_hit_flag  <= open && stream_eq;
                    aux_column_flag  <= open && aux_eq && early(col_wait[slot]);
                    aux_pre_flag     <= open && !aux_eq && early(pre_wait[slot]);
                    look_pre_flag    <= open && !look_eq && early(pre_wait[slot]);
                    act_flag         <= !open && early(act_wait[slot]) && early(rrd_wait);
                end

            assign stream_read_ok[slot]  = stream_read_flag;
            assign stream_pre_ok[slot]   = stream_pre_flag;
            assign stream_hit_snap[slot] = stream_hit_flag;
            assign aux_column_ok[slot]   = aux_column_flag;
            assign aux_pre_ok[slot]      = aux_pre_flag;
            assign look_pre_ok[slot]     = look_pre_flag;
            assign act_ok[slot]          = act_flag;
        end
    endgenerate

    // next chunk of the stream, one cycle behind the stream address, and a second copy that goes with
    // look_pre_ok. Right after a chunk crossing they still name the chunk the stream has entered.
    wire [14:0] look_chunk = stream_burst[21:7] + 15'd1;

    always @(posedge clk)
        if (rst) begin
            look_more   <= 1'b0;
            look_bank   <= 2'd0;
            look_row    <= 13'd0;
            look_more_d <= 1'b0;
            look_bank_d <= 2'd0;
            look_row_d  <= 13'd0;
        end else begin
            look_more   <= stream_active && (stream_burst[21:7] != stream_last[21:7]);
            look_bank   <= look_chunk[1:0];
            look_row    <= look_chunk[14:2];
            look_more_d <= look_more;
            look_bank_d <= look_bank;
            look_row_d  <= look_row;
        end

    // A READ or WRITE may follow its own requester's ACTIVE, and AUTO REFRESH a PRECHARGE ALL, after three
    // cycles instead of four. The snapshot misses that one command, so S1 takes it from these flags.
    localparam FOLLOW_ACT = (T_RCD <= 3);
    localparam FOLLOW_PRE = (T_RP <= 3);

    reg follow_stream_1;
    reg follow_aux_1;
    reg follow_stream_2;
    reg follow_aux_2;
    reg pre_all_1;
    reg follow_refresh_2;

    always @(posedge clk)
        if (rst) begin
            follow_stream_1  <= 1'b0;
            follow_aux_1     <= 1'b0;
            follow_stream_2  <= 1'b0;
            follow_aux_2     <= 1'b0;
            pre_all_1        <= 1'b0;
            follow_refresh_2 <= 1'b0;
        end else begin
            follow_stream_1  <= FOLLOW_ACT && plan_stream_act_q;
            follow_aux_1     <= FOLLOW_ACT && plan_aux_act_q;
            follow_stream_2  <= follow_stream_1;
            follow_aux_2     <= follow_aux_1;
            pre_all_1        <= plan_pre_all_q;
            follow_refresh_2 <= FOLLOW_PRE && pre_all_1;
        end

    // S1, one action per requester
    wire stream_ok   = stream_active_q && stream_credit_q && !stop_q;
    wire aux_ok      = aux_active_q && (aux_write || aux_credit_q);
    wire head_stream = stream_ok && (!turn_aux || !aux_ok);
    wire head_aux    = aux_ok && !head_stream;
    wire look_ok     = stream_active_q && !stop_q && look_more_d;
    wire maintenance = (mode != MODE_RUN) || refresh_pending;

    reg s1_head_stream;
    reg s1_head_aux;
    reg s1_stream_read;
    reg s1_stream_pre;
    reg s1_stream_act;
    reg s1_stream_hit;
    reg s1_aux_read;
    reg s1_aux_write;
    reg s1_aux_pre;
    reg s1_aux_act;
    reg s1_look_pre;
    reg s1_look_act;
    reg s1_look_clear;
    reg [1:0]  s1_look_bank;
    reg [12:0] s1_look_row;
    reg s1_maintenance;
    reg s1_pre_all;
    reg s1_refresh;
    reg s1_mode;

    always @(posedge clk)
        if (rst || reinit_q) begin
            s1_head_stream <= 1'b0;
            s1_head_aux    <= 1'b0;
            s1_stream_read <= 1'b0;
            s1_stream_pre  <= 1'b0;
            s1_stream_act  <= 1'b0;
            s1_stream_hit  <= 1'b0;
            s1_aux_read    <= 1'b0;
            s1_aux_write   <= 1'b0;
            s1_aux_pre     <= 1'b0;
            s1_aux_act     <= 1'b0;
            s1_look_pre    <= 1'b0;
            s1_look_act    <= 1'b0;
            s1_look_clear  <= 1'b0;
            s1_look_bank   <= 2'd0;
            s1_look_row    <= 13'd0;
            s1_maintenance <= 1'b1;
            s1_pre_all     <= 1'b0;
            s1_refresh     <= 1'b0;
            s1_mode        <= 1'b0;
        end else begin
            s1_head_stream <= head_stream;
            s1_head_aux    <= head_aux;

            s1_stream_read <= stream_ok && ccd_ok && (stream_read_ok[stream_bank] || follow_stream_1);
            s1_stream_pre  <= stream_ok && stream_pre_ok[stream_bank] && !follow_stream_1;
            s1_stream_act  <= stream_ok && act_ok[stream_bank] && !follow_stream_1;
            s1_stream_hit  <= stream_hit_snap[stream_bank];

            s1_aux_read  <= aux_ok && !aux_write && ccd_ok && (aux_column_ok[aux_bank] || follow_aux_1);
            s1_aux_write <= aux_ok && aux_write && rtw_ok && (aux_column_ok[aux_bank] || follow_aux_1);
            s1_aux_pre   <= aux_ok && aux_pre_ok[aux_bank] && !follow_aux_1;
            s1_aux_act   <= aux_ok && act_ok[aux_bank] && !follow_aux_1;

            s1_look_pre   <= look_ok && look_pre_ok[look_bank_d];
            s1_look_act   <= look_ok && act_ok[look_bank_d];
            s1_look_clear <= !(head_stream && look_bank_d == stream_bank) && !(head_aux && look_bank_d == aux_bank);
            s1_look_bank  <= look_bank_d;
            s1_look_row   <= look_row_d;

            s1_maintenance <= maintenance;
            // a reinitialise can land inside tRFC, so PRECHARGE ALL in CLOSE waits for the ACTIVE counters too
            s1_pre_all <= ((mode == MODE_CLOSE && all_act_ok) || (mode == MODE_RUN && bank_open != 4'd0)) && all_pre_ok;
            s1_refresh <= (mode == MODE_REFRESH1 || mode == MODE_REFRESH2 || (mode == MODE_RUN && bank_open == 4'd0)) &&
                          all_act_ok;
            s1_mode    <= (mode == MODE_LOAD) && all_act_ok;
        end

    // S2, select and kill
    reg  issued_1;
    reg  issued_2;
    // requester checks of S2, registered a cycle early from the same conditions. A stream or aux command
    // that starts in the cycle before S2 was idle in the snapshot, so it has no plan to kill.
    reg  stream_gate;
    reg  aux_gate;

    always @(posedge clk)
        if (rst) begin
            stream_gate <= 1'b0;
            aux_gate    <= 1'b0;
        end else begin
            stream_gate <= running && !reinit_q && !refresh_pending && refresh_count != 0 &&
                           stream_active && !stop_q;
            aux_gate    <= running && !reinit_q && !refresh_pending && refresh_count != 0 &&
                           aux_active && (!peer_reset_q || aux_training);
        end

    wire settled = !plan_any_q && !issued_1 && !reinit_q;
    wire quiet   = settled && !issued_2;

    wire head_stream_any = s1_head_stream && (s1_stream_read || s1_stream_pre || s1_stream_act);
    wire head_aux_any    = s1_head_aux && (s1_aux_read || s1_aux_write || s1_aux_pre || s1_aux_act);
    wire head_none       = !head_stream_any && !head_aux_any;
    wire head_act        = (s1_head_stream && s1_stream_act) || (s1_head_aux && s1_aux_act);

    wire use_maintenance = s1_maintenance && settled && (!issued_2 || (follow_refresh_2 && s1_refresh));
    wire use_stream = stream_gate && !s1_maintenance && head_stream_any && settled &&
                      (!issued_2 || (follow_stream_2 && s1_stream_read));
    wire use_aux    = aux_gate && !s1_maintenance && head_aux_any && settled &&
                      (!issued_2 || (follow_aux_2 && (s1_aux_read || s1_aux_write)));
    wire use_look   = stream_gate && !s1_maintenance && quiet && head_none && s1_look_clear;

    // the plan and command registers take the reset through one register, because rst is asserted
    // asynchronously and bits that sampled it apart near an edge would split a command. A plan formed in
    // that cycle from a half-reset state is cleared by the next edge before it can reach the pins.
    /* verilator lint_off PROCASSINIT */
    reg command_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk)
        command_reset <= rst;

    wire next_read     = (use_stream && s1_stream_read) || (use_aux && s1_aux_read);
    wire next_write    = use_aux && s1_aux_write;
    wire next_act      = (use_stream && s1_stream_act) || (use_aux && s1_aux_act) || (use_look && s1_look_act);
    wire next_pre      = (use_stream && s1_stream_pre) || (use_aux && s1_aux_pre) || (use_look && s1_look_pre);
    wire next_pre_all  = use_maintenance && s1_pre_all;
    wire next_refresh  = use_maintenance && s1_refresh;
    wire next_mode     = use_maintenance && s1_mode;

    always @(posedge clk)
        if (command_reset) begin
            plan_read_q        <= 1'b0;
            plan_write_q       <= 1'b0;
            plan_act_q         <= 1'b0;
            plan_pre_q         <= 1'b0;
            plan_pre_all_q     <= 1'b0;
            plan_refresh_q     <= 1'b0;
            plan_mode_q        <= 1'b0;
            plan_any_q         <= 1'b0;
            plan_stream_read_q <= 1'b0;
            plan_aux_column_q  <= 1'b0;
            plan_aux_done_q    <= 1'b0;
            plan_stream_act_q  <= 1'b0;
            plan_aux_act_q     <= 1'b0;
            plan_bank_q        <= 2'd0;
            plan_row_q         <= 13'd0;
            plan_column_q      <= 10'd0;
            issued_1           <= 1'b0;
            issued_2           <= 1'b0;
        end else begin
            plan_read_q        <= next_read;
            plan_write_q       <= next_write;
            plan_act_q         <= next_act;
            plan_pre_q         <= next_pre;
            plan_pre_all_q     <= next_pre_all;
            plan_refresh_q     <= next_refresh;
            plan_mode_q        <= next_mode;
            plan_any_q         <= use_stream || use_aux || (use_look && (s1_look_pre || s1_look_act)) ||
                                  (use_maintenance && (s1_pre_all || s1_refresh || s1_mode));
            plan_stream_read_q <= use_stream && s1_stream_read;
            plan_aux_column_q  <= use_aux && (s1_aux_read || s1_aux_write);
            plan_aux_done_q    <= use_aux && (s1_aux_write || (s1_aux_read && aux_at_last_q));
            plan_stream_act_q  <= use_stream && s1_stream_act;
            plan_aux_act_q     <= use_aux && s1_aux_act;
            plan_bank_q        <= !head_none ? (s1_head_stream ? stream_bank : aux_bank) : s1_look_bank;
            plan_row_q         <= head_act ? (s1_head_stream ? stream_row : aux_row) : s1_look_row;
            plan_column_q      <= s1_head_stream ? stream_column : aux_column;
            issued_1           <= plan_any_q;
            issued_2           <= issued_1;
        end

    // read tag pipeline, one entry per cycle from command to first captured word
    reg        rx_valid [0:RX_DELAY-1];
    reg [1:0]  rx_kind  [0:RX_DELAY-1];
    reg [2:0]  rx_first [0:RX_DELAY-1];
    reg [2:0]  rx_last  [0:RX_DELAY-1];

    reg [1:0] issue_kind;
    reg [2:0] issue_first;
    reg [2:0] issue_last;
    always @* begin
        if (issue_stream) begin
            issue_kind  = KIND_STREAM;
            issue_first = stream_first ? {stream_first_pair, 1'b0} : 3'd0;
            issue_last  = stream_at_last_q ? {stream_last_pair, 1'b1} : 3'd7;
        end else begin
            issue_kind  = aux_desc ? KIND_DESC : (aux_op == OP_READ_TRAIN) ? KIND_TRAIN : KIND_HOST;
            issue_first = aux_first ? aux_addr[2:0] : 3'd0;
            issue_last  = aux_at_last_q ? aux_last_word : 3'd7;
        end
    end

    always @(posedge clk) begin
        rx_valid[0] <= plan_read_q && !rst;
        rx_kind[0]  <= issue_kind;
        rx_first[0] <= issue_first;
        rx_last[0]  <= issue_last;
        for (stage = 1; stage < RX_DELAY; stage = stage + 1) begin
            rx_valid[stage] <= rx_valid[stage-1] && !rst;
            rx_kind[stage]  <= rx_kind[stage-1];
            rx_first[stage] <= rx_first[stage-1];
            rx_last[stage]  <= rx_last[stage-1];
        end
    end

    // receive
    reg        rcv_active;
    reg [2:0]  rcv_word;
    reg [1:0]  rcv_kind;
    reg [2:0]  rcv_first;
    reg [2:0]  rcv_last;
    reg [31:0] rcv_low;
    reg        stream_write;
    reg        aux_write_back;
    reg        stream_slot;
    reg        aux_slot;
    reg        train_word;
    reg        stream_release;
    reg        stream_written;
    reg        aux_release;
    reg        rcv_keep;

    // rcv_keep is registered, so that its compares stay off the cycle category. A burst starts at word 0,
    // a reset returns the word to 0, and while the word counts up the flag takes the compare of the next word.
    (* keep *) wire rcv_count   = rcv_active && rcv_word != 3'd7;
    (* keep *) wire rcv_keep_up = (rcv_word + 3'd1 >= rcv_first) && (rcv_word + 3'd1 <= rcv_last);

    always @(posedge clk) begin
        if (rst) begin
            rcv_active <= 1'b0;
            rcv_word   <= 3'd0;
        end else if (rx_valid[RX_DELAY-1]) begin
            rcv_active <= 1'b1;
            rcv_word   <= 3'd0;
        end else if (rcv_word == 3'd7) begin
            rcv_active <= 1'b0;
        end else if (rcv_active) begin
            rcv_word <= rcv_word + 3'd1;
        end
        if (rx_valid[RX_DELAY-1]) begin
            rcv_kind  <= rx_kind[RX_DELAY-1];
            rcv_first <= rx_first[RX_DELAY-1];
            rcv_last  <= rx_last[RX_DELAY-1];
        end

        if (rx_valid[RX_DELAY-1])
            rcv_keep <= (rx_first[RX_DELAY-1] == 3'd0);
        else if (rst)
            rcv_keep <= (rcv_first == 3'd0);
        else if (rcv_count)
            rcv_keep <= rcv_keep_up;
    end

    always @(posedge clk) begin
        if (!rcv_word[0])
            rcv_low <= phy_dq_in;
        sfifo_data <= {phy_dq_in, rcv_low};
        aret_data  <= {rcv_kind == KIND_DESC, phy_dq_in};
    end

    // credit comes back one edge after the fifo takes the word. the stream fifo's free count shows the word
    // an edge after that, so stream_unseen holds one entry of credit back for that edge
    always @(posedge clk)
        if (rst) begin
            stream_write   <= 1'b0;
            aux_write_back <= 1'b0;
            stream_slot    <= 1'b0;
            aux_slot       <= 1'b0;
            train_word     <= 1'b0;
            stream_release <= 1'b0;
            stream_written <= 1'b0;
            stream_unseen  <= 1'b0;
            aux_release    <= 1'b0;
        end else begin
            stream_slot    <= rcv_active && rcv_kind == KIND_STREAM && rcv_word[0];
            stream_write   <= rcv_active && rcv_kind == KIND_STREAM && rcv_word[0] && rcv_keep;
            aux_slot       <= rcv_active && rcv_kind != KIND_STREAM;
            aux_write_back <= rcv_active && (rcv_kind == KIND_HOST || rcv_kind == KIND_DESC) && rcv_keep;
            train_word     <= rcv_active && rcv_kind == KIND_TRAIN && rcv_keep;
            stream_release <= stream_slot;
            stream_written <= sfifo_wr;
            stream_unseen  <= stream_written;
            aux_release    <= aux_slot;
        end

    // nothing is offered to fifos whose engine side is in reset
    assign sfifo_wr = stream_write && !peer_reset_q;
    assign aret_wr  = aux_write_back && !peer_reset_q;

    // bank table and timers
    wire [3:0] plan_bank_select = 4'd1 << plan_bank_q;
    wire [3:0] issued_active    = plan_bank_select & {4{plan_act_q}};
    wire [3:0] issued_read      = plan_bank_select & {4{plan_read_q}};
    wire [3:0] issued_write     = plan_bank_select & {4{plan_write_q}};
    wire [3:0] issued_precharge = plan_bank_select & {4{plan_pre_q}};

    function [3:0] count_down(input [3:0] value);
        count_down = (value != 0) ? value - 4'd1 : 4'd0;
    endfunction

    function [3:0] at_least(input [3:0] value, input [3:0] wait_cycles);
        at_least = (count_down(value) > wait_cycles) ? count_down(value) : wait_cycles;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            bank_open <= 4'd0;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                bank_row[bank] <= 13'd0;
                act_wait[bank] <= 4'd0;
                pre_wait[bank] <= 4'd0;
                col_wait[bank] <= 4'd0;
            end
            rrd_wait <= 4'd0;
            ccd_wait <= 4'd0;
            rtw_wait <= 4'd0;
            mrd_wait <= 4'd0;
        end else begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (issued_active[bank]) begin
                    bank_open[bank] <= 1'b1;
                    bank_row[bank]  <= plan_row_q;
                end else if (issued_precharge[bank] || plan_pre_all_q)
                    bank_open[bank] <= 1'b0;

                if (issued_active[bank])
                    act_wait[bank] <= at_least(act_wait[bank], RC_WAIT);
                else if (issued_precharge[bank] || plan_pre_all_q)
                    act_wait[bank] <= at_least(act_wait[bank], RP_WAIT);
                else if (plan_refresh_q)
                    act_wait[bank] <= at_least(act_wait[bank], RFC_WAIT);
                else
                    act_wait[bank] <= count_down(act_wait[bank]);

                if (issued_active[bank])
                    pre_wait[bank] <= at_least(pre_wait[bank], RAS_WAIT);
                else if (issued_read[bank])
                    pre_wait[bank] <= at_least(pre_wait[bank], RTP_WAIT);
                else if (issued_write[bank])
                    pre_wait[bank] <= at_least(pre_wait[bank], WR_WAIT);
                else
                    pre_wait[bank] <= count_down(pre_wait[bank]);

                if (issued_active[bank])
                    col_wait[bank] <= at_least(col_wait[bank], RCD_WAIT);
                else
                    col_wait[bank] <= count_down(col_wait[bank]);
            end

            rrd_wait <= plan_act_q ? at_least(rrd_wait, RRD_WAIT) : count_down(rrd_wait);
            ccd_wait <= plan_read_q ? at_least(ccd_wait, CCD_WAIT) : count_down(ccd_wait);
            rtw_wait <= plan_read_q ? at_least(rtw_wait, RTW_WAIT) : count_down(rtw_wait);
            mrd_wait <= plan_mode_q ? at_least(mrd_wait, MRD_WAIT) : count_down(mrd_wait);
        end
    end

    // the parts keep power and contents through a reset of this domain alone, so after the first
    // initialisation a reset skips the 100 us wait. This flag has no reset and is 0 from configuration.
    /* verilator lint_off PROCASSINIT */
    reg initialised = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk)
        if (!rst && mode == MODE_LOAD && plan_mode_q)
            initialised <= 1'b1;

    // a warm start still waits tRFC, because an AUTO REFRESH can reach the part just before the reset
    localparam [13:0] WARM_WAIT = T_RFC;

    // mode sequence and refresh interval
    wire all_act_ready = (act_wait[0] == 0) && (act_wait[1] == 0) && (act_wait[2] == 0) && (act_wait[3] == 0);

    always @(posedge clk) begin
        if (rst) begin
            mode            <= MODE_POWER_UP;
            running         <= 1'b0;
            init_count      <= initialised ? WARM_WAIT : INIT_WAIT[13:0];
            refresh_count   <= REFRESH_INTERVAL[9:0] - 10'd1;
            refresh_pending <= 1'b0;
            refresh_busy    <= 1'b0;
        end else begin
            if (running && plan_refresh_q)
                refresh_busy <= 1'b1;
            else if (!running || plan_read_q || plan_write_q || (all_act_ready && !stream_active && !aux_active))
                refresh_busy <= 1'b0;

            if (refresh_count == 0) begin
                refresh_count   <= REFRESH_INTERVAL[9:0] - 10'd1;
                refresh_pending <= 1'b1;
            end else begin
                refresh_count <= refresh_count - 10'd1;
                if (running && plan_refresh_q)
                    refresh_pending <= 1'b0;
            end

            running <= (mode != MODE_POWER_UP) && !reinit_q &&
                       (mode == MODE_RUN || (mode == MODE_LOAD && plan_mode_q));

            if (mode == MODE_POWER_UP) begin
                if (init_count != 0)
                    init_count <= init_count - 14'd1;
                else
                    mode <= MODE_CLOSE;
            end else if (reinit_q) begin
                mode <= MODE_CLOSE;
            end else begin
                case (mode)
                    MODE_CLOSE:    if (plan_pre_all_q) mode <= MODE_REFRESH1;
                    MODE_REFRESH1: if (plan_refresh_q) mode <= MODE_REFRESH2;
                    MODE_REFRESH2: if (plan_refresh_q) mode <= MODE_LOAD;
                    MODE_LOAD:     if (plan_mode_q)    mode <= MODE_RUN;
                    default: ;
                endcase
            end
        end
    end

    // stream and aux state
    assign stream_done = issue_stream && stream_at_last_q;

    wire        train_write    = (train_task == STEP_WRITE);
    wire        load_active    = host_want ? acmd_hold_known : 1'b1;
    wire [3:0]  load_op        = host_want ? acmd_op : train_write ? OP_WRITE : OP_READ_TRAIN;
    wire        load_write     = host_want ? (acmd_op == OP_WRITE) : train_write;
    wire [24:0] load_addr      = host_want ? acmd_addr :
                                 train_write ? TRAIN_BASE + {19'd0, train_issued[5:0]} : TRAIN_BASE;
    wire [21:0] load_last      = host_want ? acmd_hold_end[24:3] : 22'h3F_FFFF;
    wire [2:0]  load_last_word = host_want ? acmd_hold_end[2:0] : 3'd7;
    wire [31:0] load_data      = host_want ? acmd_hold[31:0] : train_data;

    always @(posedge clk) begin
        if (rst) begin
            stream_active     <= 1'b0;
            stream_first      <= 1'b0;
            stream_burst      <= 22'd0;
            stream_last       <= 22'd0;
            stream_first_pair <= 2'd0;
            stream_last_pair  <= 2'd0;
            stream_reserved   <= 5'd0;
            aux_active        <= 1'b0;
            aux_first         <= 1'b0;
            aux_op            <= 4'd0;
            aux_desc          <= 1'b0;
            aux_write         <= 1'b0;
            aux_addr          <= 25'd0;
            aux_last          <= 22'd0;
            aux_last_word     <= 3'd0;
            aux_reserved      <= 6'd0;
            aux_training      <= 1'b0;
            turn_aux          <= 1'b0;
        end else begin
            stream_reserved <= stream_reserved + (issue_stream ? 5'd4 : 5'd0) - {4'd0, stream_release};
            aux_reserved    <= aux_reserved + ((issue_aux && !aux_write) ? 6'd8 : 6'd0) - {5'd0, aux_release};

            if (issue_stream)
                turn_aux <= 1'b1;
            else if (issue_aux)
                turn_aux <= 1'b0;


            if (issue_stream) begin
                stream_burst <= stream_burst + 22'd1;
                stream_first <= 1'b0;
            end
            if (stop_q || reinit_q || stream_done)
                stream_active <= 1'b0;
            else if (stream_start) begin
                stream_active     <= 1'b1;
                stream_first      <= 1'b1;
                stream_burst      <= scmd_hold_base[24:3];
                stream_last       <= scmd_hold_end[24:3];
                stream_first_pair <= scmd_hold_base[2:1];
                stream_last_pair  <= scmd_hold_end[2:1];
            end

            if (issue_aux) begin
                aux_addr  <= {aux_addr[24:3] + 22'd1, 3'b000};
                aux_first <= 1'b0;
            end
            // a reinitialise keeps the aux command, which goes on at its next burst once the mode register
            // is loaded again. Bursts issued before it land normally, so no word is lost or returned twice.
            if (aux_load) begin
                aux_active    <= load_active;
                aux_training  <= !host_want;
                aux_first     <= 1'b1;
                aux_op        <= load_op;
                aux_desc      <= (load_op == OP_READ_DESC);
                aux_write     <= load_write;
                aux_addr      <= load_addr;
                aux_last      <= load_last;
                aux_last_word <= load_last_word;
                aux_data      <= load_data;
            end else if (!aux_open || aux_retire)
                aux_active <= 1'b0;
        end
    end

    // command registers, handed to the i/o registers in sdram_phy
    always @(posedge clk) begin
        if (command_reset) begin
            phy_cke   <= 1'b0;
            phy_ras_n <= 1'b1;
            phy_cas_n <= 1'b1;
            phy_we_n  <= 1'b1;
            phy_ba    <= 2'd0;
            phy_a     <= 13'd0;
            phy_dqm   <= 4'hF;
            phy_dq_oe <= 1'b0;
        end else begin
            phy_cke   <= 1'b1;
            phy_ras_n <= !(plan_act_q || plan_pre_q || plan_pre_all_q || plan_refresh_q || plan_mode_q);
            phy_cas_n <= !(plan_read_q || plan_write_q || plan_refresh_q || plan_mode_q);
            phy_we_n  <= !(plan_write_q || plan_pre_q || plan_pre_all_q || plan_mode_q);
            phy_ba    <= (plan_act_q || plan_read_q || plan_write_q || plan_pre_q) ? plan_bank_q : 2'd0;
            if (plan_act_q)
                phy_a <= plan_row_q;
            else if (plan_read_q || plan_write_q)
                phy_a <= {3'b000, plan_column_q};
            else if (plan_pre_all_q)
                phy_a <= 13'h0400;
            else if (plan_mode_q)
                phy_a <= MODE_WORD;
            else
                phy_a <= 13'd0;
            if (running)
                phy_dqm <= 4'h0;
            phy_dq_oe <= plan_write_q;
        end
        phy_dq_out <= aux_data;
    end

    // training steps, one at a time on a level handshake with the coordinator
    assign train_want = train_busy && (train_task == STEP_WRITE || train_task == STEP_READ) && !train_issued[6];

    wire train_finished = (train_task == STEP_WRITE && train_issued[6] && !aux_active) ||
                          (train_task == STEP_READ && train_checked[6]) ||
                          (train_task == STEP_INIT && train_left_run && init_done);

    // pattern word i is 1 << i/2 for even i and its complement for odd i
    function [31:0] next_pattern(input [31:0] word, input odd);
        next_pattern = odd ? {~word[30:0], 1'b0} : ~word;
    endfunction

    // The compare is a kept tree of pairs and groups, and is written as equalities, so that an unknown
    // word fails in a four-state simulation.
    function [15:0] word_pairs(input [31:0] first, input [31:0] second);
        integer pair;
        for (pair = 0; pair < 16; pair = pair + 1)
            word_pairs[pair] = (first[2 * pair +: 2] == second[2 * pair +: 2]);
    endfunction

    (* keep *) wire [15:0] train_pairs  = word_pairs(aret_data[31:0], train_expect);
    (* keep *) wire [3:0]  train_groups = {&train_pairs[15:12], &train_pairs[11:8], &train_pairs[7:4], &train_pairs[3:0]};
    (* keep *) wire        train_equal  = &train_groups;
    (* keep *) wire        train_start  = !train_busy && !train_done && train_request_q && train_step_q != 2'd0;

    always @(posedge clk)
        if (rst) begin
            train_busy       <= 1'b0;
            train_task       <= 2'd0;
            train_done       <= 1'b0;
            train_pass       <= 1'b0;
            train_restart    <= 1'b0;
            train_issued     <= 7'd0;
            train_checked    <= 7'd0;
            train_fail       <= 1'b0;
            train_left_run   <= 1'b0;
            train_data       <= 32'd1;
            train_data_odd   <= 1'b0;
            train_expect     <= 32'd1;
            train_expect_odd <= 1'b0;
        end else begin
            train_restart <= 1'b0;

            if (train_start) begin
                train_busy       <= 1'b1;
                train_task       <= train_step_q;
                train_restart    <= (train_step_q == STEP_INIT);
                train_issued     <= 7'd0;
                train_checked    <= 7'd0;
                train_fail       <= 1'b0;
                train_left_run   <= 1'b0;
                train_data       <= 32'd1;
                train_data_odd   <= 1'b0;
                train_expect     <= 32'd1;
                train_expect_odd <= 1'b0;
            end else if (train_busy && train_finished) begin
                train_busy <= 1'b0;
                train_done <= 1'b1;
                train_pass <= !train_fail;
            end else if (train_done && !train_request_q) begin
                train_done <= 1'b0;
            end

            if (train_busy && mode != MODE_RUN)
                train_left_run <= 1'b1;

            if (train_take) begin
                train_issued   <= (train_task == STEP_WRITE) ? train_issued + 7'd1 : 7'd64;
                train_data     <= next_pattern(train_data, train_data_odd);
                train_data_odd <= !train_data_odd;
            end

            if (train_word) begin
                train_checked    <= train_checked + 7'd1;
                train_expect     <= next_pattern(train_expect, train_expect_odd);
                train_expect_odd <= !train_expect_odd;
                if (train_equal)
                    train_fail <= train_fail;
                else
                    train_fail <= 1'b1;
            end
        end

    // status
    always @(posedge clk) begin
        if (rst) begin
            abort_ack <= 1'b0;
            idle      <= 1'b0;
            ready     <= 1'b0;
            init_done <= 1'b0;
        end else begin
            init_done <= running && mrd_wait == 0 && !reinit_q;
            ready     <= running && mrd_wait == 0 && !reinit_q && train_ok_q && !train_hold_q;
            abort_ack <= abort_q && !stream_active && stream_reserved == 0 && !plan_stream_read_q &&
                         !scmd_hold_valid;
            idle      <= !stream_active && !aux_active && stream_reserved == 0 && aux_reserved == 0 &&
                         !plan_read_q && !scmd_hold_valid && !acmd_hold_valid;
        end
    end

    // Cycle category, one per cycle, first match wins. The receive and the other categories are chosen
    // apart from kept terms, so that synthesis builds a short select instead of one long priority chain.
    (* keep *) wire cat_hold    = train_hold_q && running;
    (* keep *) wire cat_stream  = rcv_active && rcv_kind == KIND_STREAM;
    (* keep *) wire cat_desc    = rcv_active && rcv_kind == KIND_DESC;
    (* keep *) wire cat_load    = (rcv_active && rcv_keep) || plan_write_q;
    (* keep *) wire cat_busy    = cat_hold || cat_stream || cat_desc || cat_load;
    (* keep *) wire cat_refresh = !running || refresh_pending || refresh_busy;
    (* keep *) wire cat_moving  = stream_active && !stop_q;
    (* keep *) wire cat_pending = stream_active || stream_reserved != 0;

    reg [3:0] busy_cat;
    reg [3:0] other_cat;

    always @* begin
        if (cat_hold)
            busy_cat = CAT_REFRESH;
        else if (cat_stream)
            busy_cat = rcv_keep ? CAT_READ_DATA : CAT_STARTUP;
        else if (cat_desc)
            busy_cat = CAT_DESC_FETCH;
        else
            busy_cat = CAT_LOAD;

        if (cat_refresh)
            other_cat = CAT_REFRESH;
        else if (aux_active && aux_desc)
            other_cat = CAT_DESC_FETCH;
        else if (cat_moving && !stream_credit_q)
            other_cat = CAT_FIFO_FULL;
        else if (cat_moving && !s1_stream_hit)
            other_cat = CAT_ROW_CHANGE;
        else if (cat_pending)
            other_cat = CAT_STARTUP;
        else
            other_cat = CAT_NO_WORK;
    end

    always @(posedge clk)
        if (rst)
            cycle_cat <= CAT_NO_WORK;
        else
            cycle_cat <= cat_busy ? busy_cat : other_cat;

endmodule
