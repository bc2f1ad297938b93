module desc_seq (
    input  wire         clk,
    input  wire         rst,

    output reg  [3:0]   job_valid,
    input  wire [3:0]   job_ready,
    output wire [24:0]  job_base,
    output wire [15:0]  job_rows,
    output wire [8:0]   job_blocks,
    output wire [43:0]  job_tiles,
    output wire [31:0]  job_pack_tag,
    output wire [31:0]  job_result_tag,
    output wire         job_buffer,
    output wire         job_last_use,
    output wire [24:0]  job_desc_addr,
    output wire         job_top1,
    output wire [1:0]   job_entry,

    input  wire [3:0]   job_done,
    input  wire [3:0]   job_done_buffer,
    input  wire [3:0]   job_done_last,
    input  wire [3:0]   idle,
    input  wire [3:0]   err_valid,
    input  wire [31:0]  err_code,
    input  wire [63:0]  err_tile,
    input  wire [99:0]  err_desc_addr,
    input  wire [3:0]   abort_done,
    input  wire [3:0]   stall_result,
    input  wire [3:0]   stall_engine,
    input  wire [3:0]   sdram_ready,
    /* verilator lint_off SYMRSVDWORD */
    output reg          abort,
    /* verilator lint_on SYMRSVDWORD */

    output wire         aux_cmd_valid,
    input  wire         aux_cmd_ready,
    output wire [63:0]  aux_cmd_data,
    input  wire         aux_ret_valid,
    output wire         aux_ret_ready,
    input  wire [31:0]  aux_ret_data,

    input  wire [3:0]   buf_state,
    input  wire [15:0]  buf_seq,
    input  wire [17:0]  buf_blocks,
    output reg  [1:0]   buf_release,
    input  wire         free_waiting,

    input  wire         sreg_en,
    input  wire         sreg_we,
    input  wire [7:0]   sreg_addr,
    input  wire [31:0]  sreg_wdata,
    output reg  [31:0]  sreg_rdata,

    input  wire         session_abort,
    input  wire         link_abort,
    input  wire         host_err_valid,
    output wire         host_err_ready,
    input  wire [7:0]   host_err_code,
    input  wire [2:0]   host_err_channel,
    output reg          frames_owed,

    output wire         evt_valid,
    input  wire         evt_ready,
    output wire [7:0]   evt_type,
    output wire [2:0]   evt_len,
    output wire [31:0]  evt_data0,
    output wire [31:0]  evt_data1,
    output wire [31:0]  evt_data2,
    output wire [31:0]  evt_data3,

    output reg          log_valid,
    output reg  [7:0]   log_code,
    output reg  [31:0]  log_addr,
    output reg  [2:0]   log_channel,
    output reg  [15:0]  log_tile,

    output reg          top1_alloc,
    output reg  [1:0]   top1_alloc_entry,
    output reg  [3:0]   top1_alloc_mask,
    output reg  [31:0]  top1_alloc_tag,
    input  wire         top1_free,

    output wire         running,
    output wire         halted
);

    // opcodes
    localparam [7:0] OP_MATVEC  = 8'h01;
    localparam [7:0] OP_FENCE   = 8'h02;
    localparam [7:0] OP_ACTWAIT = 8'h03;
    localparam [7:0] OP_NOTIFY  = 8'h04;
    localparam [7:0] OP_JUMP    = 8'h05;
    localparam [7:0] OP_END     = 8'h06;

    // status codes
    localparam [7:0] NONE          = 8'h00;
    localparam [7:0] BAD_OPCODE    = 8'h01;
    localparam [7:0] RESERVED_SET  = 8'h02;
    localparam [7:0] BAD_RANGE     = 8'h03;
    localparam [7:0] BAD_ACT_REF   = 8'h07;
    localparam [7:0] FETCH_OVERRUN = 8'h08;
    localparam [7:0] LINK_LOST     = 8'h09;
    localparam [7:0] SESSION_ABORT = 8'h0A;
    localparam [7:0] HOST_ABORT    = 8'h0B;

    localparam [7:0] TYPE_NOTIFY = 8'h85;
    localparam [7:0] TYPE_ERROR  = 8'h86;

    // SEQ_STATUS states
    localparam [1:0] STATUS_IDLE    = 2'd0;
    localparam [1:0] STATUS_RUNNING = 2'd1;
    localparam [1:0] STATUS_DONE    = 2'd2;
    localparam [1:0] STATUS_HALTED  = 2'd3;

    localparam [1:0] BUFFER_FULL = 2'd2;

    // the top 64 words of every channel hold the read capture training pattern
    localparam [25:0] TRAINING_BASE = 26'h1FFFFC0;

    localparam [3:0] ST_STOPPED = 4'd0;
    localparam [3:0] ST_LOAD    = 4'd1;
    localparam [3:0] ST_DECODE  = 4'd2;
    localparam [3:0] ST_CHECK   = 4'd3;
    localparam [3:0] ST_SIZE    = 4'd4;
    localparam [3:0] ST_ACT     = 4'd5;
    localparam [3:0] ST_ISSUE   = 4'd6;
    localparam [3:0] ST_WAIT    = 4'd7;
    localparam [3:0] ST_ABORT   = 4'd8;
    localparam [3:0] ST_CLEAR   = 4'd9;
    localparam [3:0] ST_LOG     = 4'd10;
    localparam [3:0] ST_ENTRY   = 4'd11;

    localparam [31:0] NO_ADDR  = 32'hFFFF_FFFF;
    localparam [2:0]  NO_CHANNEL = 3'd7;
    localparam [15:0] NO_TILE  = 16'hFFFF;

    reg [3:0]  state;
    reg [3:0]  clear_dwell;
    reg [1:0]  status;
    reg [7:0]  status_code;

    reg [24:0] list_base;
    reg [25:0] list_limit;
    reg [25:0] fetch_limit;
    reg [31:0] halt_addr;
    reg [2:0]  halt_channel;
    reg [15:0] halt_tile;

    // descriptor being executed
    reg [255:0] desc;
    reg [2:0]   word_index;
    reg [24:0]  desc_addr;

    wire [31:0] word0 = desc[31:0];
    wire [31:0] word1 = desc[63:32];
    wire [31:0] word2 = desc[95:64];
    wire [31:0] word3 = desc[127:96];
    wire [31:0] word4 = desc[159:128];
    wire [31:0] word5 = desc[191:160];
    wire [31:0] word6 = desc[223:192];
    wire [31:0] word7 = desc[255:224];

    wire [7:0]  opcode   = word0[31:24];
    wire [3:0]  mask     = word0[3:0];
    wire        buffer   = word0[4];
    wire        last_use = word0[5];
    wire        top1     = word0[6];
    wire [7:0]  batch_seq = word0[15:8];
    wire [24:0] base     = word1[24:0];
    wire [15:0] rows     = word2[15:0];
    wire [13:0] columns  = word3[13:0];
    wire [24:0] target   = word1[24:0];

    // fetch
    reg         fetch_restart;
    reg         fetch_stop;
    wire        word_valid;
    wire [31:0] word_data;
    wire        word_take = state == ST_LOAD && word_valid;
    wire        fetch_overrun;

    seq_fetch fetch (
        .clk           (clk),
        .rst           (rst),
        .restart       (fetch_restart),
        .restart_addr  (desc_addr),
        .stop          (fetch_stop),
        .enable        (!abort),
        .list_limit    (fetch_limit),
        .channel_ready (sdram_ready[0]),
        .aux_cmd_valid (aux_cmd_valid),
        .aux_cmd_ready (aux_cmd_ready),
        .aux_cmd_data  (aux_cmd_data),
        .aux_ret_valid (aux_ret_valid),
        .aux_ret_ready (aux_ret_ready),
        .aux_ret_data  (aux_ret_data),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_take     (word_take),
        .overrun       (fetch_overrun)
    );

    // field checks
    wire [12:0] tiles  = {1'b0, rows[15:4]} + {12'd0, rows[3:0] != 4'd0};
    wire [8:0]  blocks = columns[13:5];

    function [10:0] tiles_of(input [12:0] total, input [1:0] channel);
        tiles_of = total[12:2] + {10'd0, total[1:0] > channel};
    endfunction

    reg reserved_bad;
    reg range_bad;
    reg opcode_bad;

    always @(*) begin
        reserved_bad = 1'b0;
        range_bad    = 1'b0;
        opcode_bad   = 1'b0;
        case (opcode)
            OP_MATVEC: begin
                reserved_bad = |word0[23:16] || word0[7] || |word1[31:25] || |word2[31:16]
                            || |word3[31:14] || |word6 || |word7;
                range_bad = base[0] || rows == 16'd0 || columns[4:0] != 5'd0 || columns == 14'd0
                         || columns > 14'd8192;
            end
            OP_FENCE: begin
                reserved_bad = |word0[23:4] || |word1 || |word2 || |word3 || |word4 || |word5
                            || |word6 || |word7;
                range_bad = mask == 4'd0;
            end
            OP_ACTWAIT:
                reserved_bad = |word0[23:16] || |word0[7:5] || |word0[3:0] || |word1 || |word2
                            || |word3 || |word4 || |word5 || |word6 || |word7;
            OP_NOTIFY:
                reserved_bad = |word0[23:0] || |word2 || |word3 || |word4 || |word5 || |word6
                            || |word7;
            OP_JUMP: begin
                reserved_bad = |word0[23:0] || |word1[31:25] || |word2 || |word3 || |word4
                            || |word5 || |word6 || |word7;
                range_bad = target[2:0] != 3'd0 || target < list_base
                         || {1'b0, target} >= list_limit;
            end
            OP_END:
                reserved_bad = |word0[23:0] || |word1 || |word2 || |word3 || |word4 || |word5
                            || |word6 || |word7;
            default:
                opcode_bad = 1'b1;
        endcase
    end

    reg        opcode_fault;
    reg        reserved_fault;
    reg        range_fault;
    reg [12:0] tiles_total;
    reg [43:0] tiles_channel;

    wire [3:0] mask_expected = {tiles_total > 13'd3, tiles_total > 13'd2, tiles_total > 13'd1,
                                tiles_total > 13'd0};
    wire       mask_fault = opcode == OP_MATVEC && mask != mask_expected;

    always @(posedge clk) begin
        opcode_fault   <= opcode_bad;
        reserved_fault <= reserved_bad;
        range_fault    <= range_bad;
        tiles_total    <= tiles;
        tiles_channel  <= {tiles_of(tiles, 2'd3), tiles_of(tiles, 2'd2), tiles_of(tiles, 2'd1),
                           tiles_of(tiles, 2'd0)};
    end

    // quarter end by shift and add, since the unit has no multiplier
    reg [10:0] size_multiplier;
    reg [25:0] size_step;
    reg [25:0] size_sum;
    wire [25:0] tile_words = {11'd0, blocks, 6'd0} + {15'd0, blocks, 2'd0} + 26'd2;

    // activation reference, registered
    wire [1:0] named_state  = buffer ? buf_state[3:2]   : buf_state[1:0];
    wire [7:0] named_seq    = buffer ? buf_seq[15:8]    : buf_seq[7:0];
    wire [8:0] named_blocks = buffer ? buf_blocks[17:9] : buf_blocks[8:0];

    reg  [1:0] release_armed;
    reg  [1:0] release_wait;
    wire       named_release = release_armed[buffer] || release_wait[buffer] || buf_release[buffer];

    reg act_ready;
    reg act_other;
    reg act_blocks;

    always @(posedge clk) begin
        act_ready  <= named_state == BUFFER_FULL && named_seq == batch_seq && !named_release;
        act_other  <= named_state == BUFFER_FULL && named_seq != batch_seq && !named_release;
        act_blocks <= named_blocks == blocks;
    end

    // channel bookkeeping and wait counters
    wire [3:0]   channel_quiet;
    wire [3:0]   channel_busy;
    wire [127:0] result_wait;
    wire [127:0] engine_wait;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : per_channel
            reg [3:0]  outstanding;
            reg [31:0] result_count;
            reg [31:0] engine_count;

            always @(posedge clk)
                if (rst || abort)
                    outstanding <= 4'd0;
                else
                    outstanding <= outstanding + {3'd0, job_valid[c] && job_ready[c]}
                                 - {3'd0, job_done[c]};

            always @(posedge clk)
                if (rst) begin
                    result_count <= 32'd0;
                    engine_count <= 32'd0;
                end else begin
                    result_count <= result_count + {31'd0, stall_result[c]};
                    engine_count <= engine_count + {31'd0, stall_engine[c]};
                end

            assign channel_quiet[c] = idle[c] && outstanding == 4'd0;
            assign channel_busy[c]  = !channel_quiet[c];
            assign result_wait[32*c +: 32] = result_count;
            assign engine_wait[32*c +: 32] = engine_count;
        end
    endgenerate

    // top-1 merge entries, allocated and freed in order
    reg  [3:0]  entry_busy;
    reg  [15:0] entry_mask;
    reg  [1:0]  alloc_pointer;
    reg  [1:0]  free_pointer;
    wire        entries_full = entry_busy[alloc_pointer];
    wire        entry_wait   = top1 && entries_full;

    reg fence_clear;
    wire [3:0] wait_mask = opcode == OP_FENCE ? mask : 4'hF;
    wire [3:0] entry_meets = {|(entry_mask[15:12] & wait_mask), |(entry_mask[11:8] & wait_mask),
                              |(entry_mask[7:4] & wait_mask), |(entry_mask[3:0] & wait_mask)};

    always @(posedge clk)
        fence_clear <= (channel_quiet & wait_mask) == wait_mask && (entry_busy & entry_meets) == 4'd0;

    // abort sources, registered once
    reg        link_abort_seen;
    wire       link_abort_rise = link_abort && !link_abort_seen;
    wire       host_abort = sreg_en && sreg_we && sreg_addr == 8'h04 && sreg_wdata[1];
    wire       host_start = sreg_en && sreg_we && sreg_addr == 8'h04 && sreg_wdata[0];

    reg  [1:0] error_channel;
    always @(*)
        casez (err_valid)
            4'b???1: error_channel = 2'd0;
            4'b??10: error_channel = 2'd1;
            4'b?100: error_channel = 2'd2;
            default: error_channel = 2'd3;
        endcase

    wire stopping     = state == ST_ABORT || state == ST_CLEAR || state == ST_LOG;
    wire running_list = state != ST_STOPPED && !stopping;

    reg        outside;
    reg [7:0]  outside_code;
    reg [31:0] outside_addr;
    reg [2:0]  outside_channel;
    reg [15:0] outside_tile;

    always @(posedge clk)
        if (rst) begin
            outside         <= 1'b0;
            outside_code    <= NONE;
            outside_addr    <= NO_ADDR;
            outside_channel <= NO_CHANNEL;
            outside_tile    <= NO_TILE;
            link_abort_seen <= 1'b0;
        end else begin
            link_abort_seen <= link_abort;
            outside         <= |err_valid || link_abort_rise || session_abort || host_abort;
            outside_addr    <= running_list ? {7'd0, desc_addr} : NO_ADDR;
            outside_channel <= NO_CHANNEL;
            outside_tile    <= NO_TILE;
            if (link_abort_rise)
                outside_code <= LINK_LOST;
            else if (session_abort)
                outside_code <= SESSION_ABORT;
            else if (host_abort)
                outside_code <= HOST_ABORT;
            else begin
                outside_code    <= err_code[8*error_channel +: 8];
                outside_addr    <= {7'd0, err_desc_addr[25*error_channel +: 25]};
                outside_channel <= {1'b0, error_channel};
                outside_tile    <= err_tile[16*error_channel +: 16];
            end
        end

    // record of the abort in progress, and of one that arrived while it was closing
    reg [7:0]  halt_code;
    reg        halt_counts;
    reg [31:0] halt_record_addr;
    reg [2:0]  halt_record_channel;
    reg [15:0] halt_record_tile;
    reg        queued;
    reg [7:0]  queued_code;
    reg [31:0] queued_addr;
    reg [2:0]  queued_channel;
    reg [15:0] queued_tile;

    // event fifo
    reg          event_push;
    reg  [128:0] event_entry;
    wire         event_full;
    wire [128:0] event_head;

    seq_event_fifo events (
        .clk       (clk),
        .rst       (rst),
        .push      (event_push),
        .push_data (event_entry),
        .full      (event_full),
        .pop       (evt_valid && evt_ready),
        .head      (event_head),
        .valid     (evt_valid)
    );

    assign evt_type  = event_head[128] ? TYPE_ERROR : TYPE_NOTIFY;
    assign evt_len   = event_head[128] ? 3'd4 : 3'd1;
    assign evt_data0 = event_head[31:0];
    assign evt_data1 = event_head[63:32];
    assign evt_data2 = event_head[95:64];
    assign evt_data3 = event_head[127:96];

    // error log
    reg [31:0] err_count;

    wire halt_needs_frame = halt_code != SESSION_ABORT && !(halt_code == LINK_LOST && link_abort);
    wire log_halt = state == ST_LOG && halt_counts && (!halt_needs_frame || !event_full);
    // NOTIFY also waits until the dispatcher has handed over every BUFFER_FREE, which it sends only between
    // its own answers, so BUFFER_FREE goes first
    wire releases_settled = release_armed == 2'b00 && release_wait == 2'b00 && buf_release == 2'b00
                         && !free_waiting;
    wire notify_push = state == ST_WAIT && opcode == OP_NOTIFY && fence_clear && releases_settled
                    && !event_full && !outside;

    // a host event is taken only when its record and its frame can both be written in this cycle
    assign host_err_ready = !rst && !event_full && !log_halt && !notify_push;
    wire   log_host_event = host_err_valid && host_err_ready;

    always @(*) begin
        event_push  = 1'b0;
        event_entry = {1'b0, 96'd0, word1};
        if (log_halt) begin
            event_push  = halt_needs_frame;
            event_entry = {1'b1, halt_record_tile == NO_TILE ? NO_ADDR : {16'd0, halt_record_tile},
                           29'd0, halt_record_channel, halt_record_addr, 24'd0, halt_code};
        end else if (notify_push) begin
            event_push = 1'b1;
        end else if (log_host_event) begin
            event_push  = 1'b1;
            event_entry = {1'b1, NO_ADDR, 29'd0, host_err_channel, NO_ADDR, 24'd0, host_err_code};
        end
    end

    // frames that the open session is still owed: the halt in progress, one held behind it, and every
    // frame pushed and not yet sent. host_dispatch waits for this before it switches sessions.
    always @(posedge clk)
        frames_owed <= rst || stopping || queued || event_push || evt_valid;

    wire matvec_start = !outside && !entry_wait
                     && ((state == ST_ACT && act_ready && act_blocks) || state == ST_ENTRY);

    // jobs issued against each buffer since its fill and not yet finished, per channel. the channels
    // with a count form the gathered mask that a last-use release waits for.
    wire [3:0] reading0;
    wire [3:0] reading1;

    generate
        for (c = 0; c < 4; c = c + 1) begin : per_buffer_channel
            reg [2:0] jobs0;
            reg [2:0] jobs1;

            always @(posedge clk)
                if (rst || abort) begin
                    jobs0 <= 3'd0;
                    jobs1 <= 3'd0;
                end else begin
                    jobs0 <= jobs0 + {2'd0, matvec_start && mask[c] && !buffer}
                           - {2'd0, job_done[c] && !job_done_buffer[c]};
                    jobs1 <= jobs1 + {2'd0, matvec_start && mask[c] && buffer}
                           - {2'd0, job_done[c] && job_done_buffer[c]};
                end

            assign reading0[c] = jobs0 != 3'd0;
            assign reading1[c] = jobs1 != 3'd0;
        end
    endgenerate

    // a last-use MATVEC arms the release, and a released buffer stays pending until host_dispatch
    // shows it no longer full
    wire [1:0] buffer_quiet = {reading1 == 4'd0, reading0 == 4'd0};
    wire [1:0] arm = matvec_start && last_use ? {buffer, !buffer} : 2'b00;

    always @(posedge clk)
        if (rst || abort) begin
            release_armed <= 2'b00;
            release_wait  <= 2'b00;
            buf_release   <= 2'b00;
        end else begin
            release_wait[0] <= (release_wait[0] || buf_release[0]) && buf_state[1:0] == BUFFER_FULL;
            release_wait[1] <= (release_wait[1] || buf_release[1]) && buf_state[3:2] == BUFFER_FULL;
            buf_release     <= release_armed & buffer_quiet;
            release_armed   <= (release_armed & ~buffer_quiet) | arm;
        end

    // entry allocation at issue
    always @(posedge clk)
        if (rst || abort) begin
            entry_busy    <= 4'd0;
            alloc_pointer <= 2'd0;
            free_pointer  <= 2'd0;
            top1_alloc    <= 1'b0;
        end else begin
            top1_alloc <= matvec_start && top1;
            if (matvec_start && top1) begin
                entry_busy[alloc_pointer] <= 1'b1;
                alloc_pointer             <= alloc_pointer + 2'd1;
            end
            if (top1_free) begin
                entry_busy[free_pointer] <= 1'b0;
                free_pointer             <= free_pointer + 2'd1;
            end
        end

    always @(posedge clk)
        if (rst) begin
            entry_mask       <= 16'd0;
            top1_alloc_entry <= 2'd0;
            top1_alloc_mask  <= 4'd0;
            top1_alloc_tag   <= 32'd0;
        end else if (matvec_start && top1) begin
            entry_mask[4*alloc_pointer +: 4] <= mask;
            top1_alloc_entry <= alloc_pointer;
            top1_alloc_mask  <= mask;
            top1_alloc_tag   <= word5;
        end

    // sequencer
    task halt_on(input [7:0] code);
        begin
            state               <= ST_ABORT;
            abort               <= 1'b1;
            job_valid           <= 4'd0;
            halt_code           <= code;
            halt_counts         <= 1'b1;
            halt_record_addr    <= {7'd0, desc_addr};
            halt_record_channel <= NO_CHANNEL;
            halt_record_tile    <= NO_TILE;
        end
    endtask

    task halt_outside;
        begin
            state               <= ST_ABORT;
            abort               <= 1'b1;
            job_valid           <= 4'd0;
            halt_code           <= outside_code;
            // an abort that finds no list running only clears, it is neither logged nor shown
            halt_counts         <= state != ST_STOPPED || outside_channel != NO_CHANNEL;
            halt_record_addr    <= outside_addr;
            halt_record_channel <= outside_channel;
            halt_record_tile    <= outside_tile;
        end
    endtask

    task next_descriptor;
        begin
            state      <= ST_LOAD;
            desc_addr  <= desc_addr + 25'd8;
            word_index <= 3'd0;
        end
    endtask

    always @(posedge clk)
        if (rst) begin
            state               <= ST_STOPPED;
            status              <= STATUS_IDLE;
            status_code         <= NONE;
            abort               <= 1'b0;
            job_valid           <= 4'd0;
            word_index          <= 3'd0;
            desc                <= 256'd0;
            desc_addr           <= 25'd0;
            fetch_restart       <= 1'b0;
            fetch_stop          <= 1'b0;
            clear_dwell         <= 4'd0;
            size_multiplier     <= 11'd0;
            size_step           <= 26'd0;
            size_sum            <= 26'd0;
            halt_code           <= NONE;
            halt_counts         <= 1'b0;
            halt_record_addr    <= NO_ADDR;
            halt_record_channel <= NO_CHANNEL;
            halt_record_tile    <= NO_TILE;
            halt_addr           <= NO_ADDR;
            halt_channel        <= NO_CHANNEL;
            halt_tile           <= NO_TILE;
            queued              <= 1'b0;
            queued_code         <= NONE;
            queued_addr         <= NO_ADDR;
            queued_channel      <= NO_CHANNEL;
            queued_tile         <= NO_TILE;
        end else begin
            fetch_restart <= 1'b0;
            fetch_stop    <= 1'b0;

            // a source during the abort is covered by it, one while it closes starts another
            if (outside && (state == ST_CLEAR || state == ST_LOG) && !queued) begin
                queued         <= 1'b1;
                queued_code    <= outside_code;
                queued_addr    <= outside_addr;
                queued_channel <= outside_channel;
                queued_tile    <= outside_tile;
            end

            case (state)
                ST_STOPPED:
                    if (outside)
                        halt_outside;
                    else if (queued) begin
                        state               <= ST_ABORT;
                        abort               <= 1'b1;
                        queued              <= 1'b0;
                        halt_code           <= queued_code;
                        halt_counts         <= queued_channel != NO_CHANNEL;
                        halt_record_addr    <= queued_addr;
                        halt_record_channel <= queued_channel;
                        halt_record_tile    <= queued_tile;
                    end else if (host_start && &sdram_ready) begin
                        state         <= ST_LOAD;
                        status        <= STATUS_RUNNING;
                        status_code   <= NONE;
                        desc_addr     <= list_base;
                        word_index    <= 3'd0;
                        fetch_restart <= 1'b1;
                    end

                ST_LOAD:
                    if (outside)
                        halt_outside;
                    else if (word_valid) begin
                        desc       <= {word_data, desc[255:32]};
                        word_index <= word_index + 3'd1;
                        if (word_index == 3'd7)
                            state <= ST_DECODE;
                    end else if (fetch_overrun && word_index == 3'd0)
                        halt_on(FETCH_OVERRUN);

                ST_DECODE:
                    if (outside)
                        halt_outside;
                    else
                        state <= ST_CHECK;

                ST_CHECK: begin
                    size_multiplier <= tiles_channel[10:0];
                    size_step       <= tile_words;
                    size_sum        <= {1'b0, base} + 26'd3;
                    if (outside)
                        halt_outside;
                    else if (opcode_fault)
                        halt_on(BAD_OPCODE);
                    else if (reserved_fault)
                        halt_on(RESERVED_SET);
                    else if (range_fault || mask_fault)
                        halt_on(BAD_RANGE);
                    else if (opcode == OP_MATVEC)
                        state <= ST_SIZE;
                    else if (opcode == OP_JUMP) begin
                        state         <= ST_LOAD;
                        desc_addr     <= target;
                        word_index    <= 3'd0;
                        fetch_restart <= 1'b1;
                    end else
                        state <= ST_WAIT;
                end

                ST_SIZE:
                    if (outside)
                        halt_outside;
                    else if (size_sum >= TRAINING_BASE)
                        halt_on(BAD_RANGE);
                    else if (size_multiplier == 11'd0)
                        state <= ST_ACT;
                    else begin
                        if (size_multiplier[0])
                            size_sum <= size_sum + size_step;
                        size_multiplier <= size_multiplier >> 1;
                        size_step       <= {size_step[24:0], 1'b0};
                    end

                // a top-1 MATVEC that passed its checks waits here while every entry is in flight
                ST_ACT:
                    if (outside)
                        halt_outside;
                    else if (!act_ready || !act_blocks)
                        halt_on(BAD_ACT_REF);
                    else if (entry_wait)
                        state <= ST_ENTRY;
                    else begin
                        state     <= ST_ISSUE;
                        job_valid <= mask;
                    end

                ST_ENTRY:
                    if (outside)
                        halt_outside;
                    else if (!entry_wait) begin
                        state     <= ST_ISSUE;
                        job_valid <= mask;
                    end

                ST_ISSUE:
                    if (outside)
                        halt_outside;
                    else begin
                        job_valid <= job_valid & ~job_ready;
                        if ((job_valid & ~job_ready) == 4'd0)
                            next_descriptor;
                    end

                ST_WAIT:
                    if (outside)
                        halt_outside;
                    else
                        case (opcode)
                            OP_ACTWAIT:
                                if (act_other)
                                    halt_on(BAD_ACT_REF);
                                else if (act_ready)
                                    next_descriptor;
                            OP_NOTIFY:
                                if (notify_push)
                                    next_descriptor;
                            OP_END:
                                if (fence_clear) begin
                                    state      <= ST_STOPPED;
                                    status     <= STATUS_DONE;
                                    fetch_stop <= 1'b1;
                                end
                            default:
                                if (fence_clear)
                                    next_descriptor;
                        endcase

                // abort until every channel has drained, then let the handshake close
                ST_ABORT: begin
                    fetch_stop <= 1'b1;
                    if (&abort_done) begin
                        abort       <= 1'b0;
                        state       <= ST_CLEAR;
                        clear_dwell <= 4'd0;
                        if (halt_counts) begin
                            status      <= STATUS_HALTED;
                            status_code <= halt_code;
                        end
                    end
                end

                // a channel that holds abort_done while idle is let through after the dwell
                ST_CLEAR: begin
                    clear_dwell <= clear_dwell + {3'd0, clear_dwell != 4'd15};
                    if (abort_done == 4'd0 || (clear_dwell == 4'd15 && &idle))
                        state <= ST_LOG;
                end

                ST_LOG:
                    if (!halt_counts)
                        state <= ST_STOPPED;
                    else if (log_halt) begin
                        state        <= ST_STOPPED;
                        halt_addr    <= halt_record_addr;
                        halt_channel <= halt_record_channel;
                        halt_tile    <= halt_record_tile;
                    end

                default:
                    state <= ST_STOPPED;
            endcase
        end

    // error log and host events
    always @(posedge clk)
        if (rst) begin
            err_count          <= 32'd0;
            log_valid          <= 1'b0;
            log_code           <= NONE;
            log_addr           <= NO_ADDR;
            log_channel        <= NO_CHANNEL;
            log_tile           <= NO_TILE;
        end else begin
            log_valid <= log_halt || log_host_event;
            if (log_halt) begin
                err_count   <= err_count + 32'd1;
                log_code    <= halt_code;
                log_addr    <= halt_record_addr;
                log_channel <= halt_record_channel;
                log_tile    <= halt_record_tile;
            end else if (log_host_event) begin
                err_count   <= err_count + 32'd1;
                log_code    <= host_err_code;
                log_addr    <= NO_ADDR;
                log_channel <= host_err_channel;
                log_tile    <= NO_TILE;
            end
        end

    // registers
    always @(posedge clk)
        if (rst) begin
            list_base  <= 25'd0;
            list_limit <= 26'h2000000;
        end else if (sreg_en && sreg_we) begin
            if (sreg_addr == 8'h06)
                list_base <= {sreg_wdata[24:3], 3'd0};
            if (sreg_addr == 8'h07)
                list_limit <= sreg_wdata[25:0];
        end

    // the fetch stops below the training area whatever LIST_LIMIT holds
    always @(posedge clk)
        fetch_limit <= list_limit < TRAINING_BASE ? list_limit : TRAINING_BASE;

    wire [31:0] seq_status = {8'd0, buf_state, channel_busy, status_code, 6'd0, status};

    always @(posedge clk)
        if (rst)
            sreg_rdata <= 32'd0;
        else if (sreg_en)
            case (sreg_addr)
                8'h05:   sreg_rdata <= seq_status;
                8'h06:   sreg_rdata <= {7'd0, list_base};
                8'h07:   sreg_rdata <= {6'd0, list_limit};
                8'h08:   sreg_rdata <= halt_addr;
                8'h09:   sreg_rdata <= {halt_tile, 13'd0, halt_channel};
                8'h10:   sreg_rdata <= result_wait[31:0];
                8'h11:   sreg_rdata <= result_wait[63:32];
                8'h12:   sreg_rdata <= result_wait[95:64];
                8'h13:   sreg_rdata <= result_wait[127:96];
                8'h14:   sreg_rdata <= engine_wait[31:0];
                8'h15:   sreg_rdata <= engine_wait[63:32];
                8'h16:   sreg_rdata <= engine_wait[95:64];
                8'h17:   sreg_rdata <= engine_wait[127:96];
                8'h20:   sreg_rdata <= err_count;
                8'h21:   sreg_rdata <= {24'd0, log_code};
                8'h22:   sreg_rdata <= log_addr;
                8'h23:   sreg_rdata <= {log_tile, 13'd0, log_channel};
                default: sreg_rdata <= 32'hDEAD_BEEF;
            endcase

    // job fields
    assign job_base       = base;
    assign job_rows       = rows;
    assign job_blocks     = blocks;
    assign job_tiles      = tiles_channel;
    assign job_pack_tag   = word4;
    assign job_result_tag = word5;
    assign job_buffer     = buffer;
    assign job_last_use   = last_use;
    assign job_desc_addr  = desc_addr;
    assign job_top1       = top1;
    assign job_entry      = top1_alloc_entry;

    assign running = status == STATUS_RUNNING;
    assign halted  = status == STATUS_HALTED;

    wire unused_inputs = &{1'b0, sreg_wdata[31:26], job_done_last};

`ifndef SYNTHESIS
    // +sweep_report lists the outside events that met a MATVEC, by state and cycle in that state
    localparam SWEEP_CYCLES = 8;

    reg [3:0] sweep_state;
    reg [2:0] sweep_dwell;
    integer   sweep_met [0:3][0:15][0:SWEEP_CYCLES-1];
    integer   kind;
    integer   step;
    integer   cycle;

    wire [2:0] sweep_cycle = state == sweep_state ? sweep_dwell : 3'd0;
    wire       sweep_window = state == ST_DECODE || state == ST_CHECK || state == ST_SIZE || state == ST_ACT
                           || state == ST_ENTRY || state == ST_ISSUE;
    wire [1:0] sweep_kind = outside_code == LINK_LOST ? 2'd1 : outside_code == HOST_ABORT ? 2'd2
                          : outside_code == SESSION_ABORT ? 2'd3 : 2'd0;

    initial
        for (kind = 0; kind < 4; kind = kind + 1)
            for (step = 0; step < 16; step = step + 1)
                for (cycle = 0; cycle < SWEEP_CYCLES; cycle = cycle + 1)
                    sweep_met[kind][step][cycle] = 0;

    always @(posedge clk) begin
        sweep_state <= state;
        sweep_dwell <= sweep_cycle + {2'd0, sweep_cycle != 3'd7};
        if (!rst && outside && sweep_window && opcode == OP_MATVEC)
            sweep_met[sweep_kind][state][sweep_cycle] <= sweep_met[sweep_kind][state][sweep_cycle] + 1;
    end

    function [8*13-1:0] kind_name(input integer number);
        case (number)
            0:       kind_name = "channel error";
            1:       kind_name = "LINK_LOST";
            2:       kind_name = "HOST_ABORT";
            default: kind_name = "SESSION_ABORT";
        endcase
    endfunction

    function [8*6-1:0] state_name(input [3:0] number);
        case (number)
            ST_DECODE: state_name = "DECODE";
            ST_CHECK:  state_name = "CHECK";
            ST_SIZE:   state_name = "SIZE";
            ST_ACT:    state_name = "ACT";
            ST_ENTRY:  state_name = "ENTRY";
            default:   state_name = "ISSUE";
        endcase
    endfunction

    final
        if ($test$plusargs("sweep_report"))
            for (kind = 0; kind < 4; kind = kind + 1)
                for (step = 0; step < 16; step = step + 1)
                    for (cycle = 0; cycle < SWEEP_CYCLES; cycle = cycle + 1)
                        if (sweep_met[kind][step][cycle] != 0)
                            $display("sweep: %0s met MATVEC %0s cycle %0d, %0d times", kind_name(kind),
                                     state_name(step[3:0]), cycle, sweep_met[kind][step][cycle]);
`endif

endmodule
