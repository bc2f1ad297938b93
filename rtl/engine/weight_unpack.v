module weight_unpack #(
    parameter CHANNEL = 0
) (
    input  wire         clk,
    input  wire         rst,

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
    output reg          job_done,
    output reg          job_done_buffer,
    output reg          job_done_last,
    output wire         idle,
    output reg          err_valid,
    output reg  [7:0]   err_code,
    output reg  [15:0]  err_tile,
    output reg  [24:0]  err_desc_addr,
    // name fixed by the job interface
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */
    output reg          abort_done,
    output reg          stall_result,
    output reg          stall_engine,
    input  wire         sdram_ready,

    output reg          abort_req,
    input  wire         abort_ack,
    input  wire         credit_stall,

    output wire         scmd_wr,
    output reg  [56:0]  scmd_wdata,
    input  wire         scmd_full,

    output wire         sfifo_rd,
    input  wire [63:0]  sfifo_rdata,
    input  wire         sfifo_empty,

    output reg          act_buf,
    output reg  [12:0]  act_column,
    output reg  [7:0]   act_block,
    input  wire [31:0]  act_scale,

    output reg          column_valid,
    output reg  [63:0]  column_weights,
    output reg          column_last,
    output reg          column_tile_first,
    output reg          column_tile_last,
    output reg  [127:0] column_wscale,
    output reg  [31:0]  column_xscale,

    output wire         tile_start,
    output wire [15:0]  tile_index,
    output reg  [4:0]   tile_rows,
    output wire         tile_check,
    output wire         tile_ok,
    input  wire         tile_ready,
    output reg  [31:0]  result_tag,
    output reg          tile_top1,
    output reg  [1:0]   tile_entry,
    output reg          tile_job_last,
    input  wire         frame_sent,
    input  wire         score_held
);

    localparam [31:0] MAGIC = 32'h3450584D;

    localparam [7:0] PACK_HEADER   = 8'h04;
    localparam [7:0] CRC_MISMATCH  = 8'h05;
    localparam [7:0] TILE_INDEX    = 8'h06;
    localparam [7:0] CHANNEL_RESET = 8'h0C;

    localparam [15:0] FIRST_TILE = CHANNEL;
    localparam [16:0] FIRST_ROW  = 16 * CHANNEL;

    // the write pointer crosses apart from abort_ack, so the drain waits for 8 empty cycles
    localparam [3:0] DRAIN_QUIET = 4'd8;

    // job queue
    reg [24:0] queue_base      [0:3];
    reg [15:0] queue_rows      [0:3];
    reg [8:0]  queue_blocks    [0:3];
    reg [10:0] queue_tiles     [0:3];
    reg [31:0] queue_pack_tag  [0:3];
    reg [31:0] queue_result_tag[0:3];
    reg        queue_buffer    [0:3];
    reg        queue_last_use  [0:3];
    reg [24:0] queue_desc_addr [0:3];
    reg        queue_top1      [0:3];
    reg [1:0]  queue_entry     [0:3];

    wire       head_finished;
    reg  [2:0] queue_head;
    reg  [2:0] queue_parse;
    reg  [2:0] queue_command;
    reg  [2:0] queue_tail;
    wire [2:0] queue_count = queue_tail - queue_head;

    wire       stopped;

    // ready from the next queue count
    reg        job_space;
    wire       job_take    = job_valid && job_ready;
    wire [2:0] count_next  = queue_count + {2'd0, job_take} - {2'd0, head_finished};

    assign job_ready = job_space && !rst;
    assign idle      = (queue_count == 3'd0);

    always @(posedge clk)
        if (rst || abort)
            job_space <= 1'b0;
        else
            job_space <= !abort_ack && !stopped && (count_next != 3'd4);

    always @(posedge clk)
        if (job_take) begin
            queue_base[queue_tail[1:0]]       <= job_base;
            queue_rows[queue_tail[1:0]]       <= job_rows;
            queue_blocks[queue_tail[1:0]]     <= job_blocks;
            queue_tiles[queue_tail[1:0]]      <= job_tiles;
            queue_pack_tag[queue_tail[1:0]]   <= job_pack_tag;
            queue_result_tag[queue_tail[1:0]] <= job_result_tag;
            queue_buffer[queue_tail[1:0]]     <= job_buffer;
            queue_last_use[queue_tail[1:0]]   <= job_last_use;
            queue_desc_addr[queue_tail[1:0]]  <= job_desc_addr;
            queue_top1[queue_tail[1:0]]       <= job_top1;
            queue_entry[queue_tail[1:0]]      <= job_entry;
        end

    // stream command per job
    localparam C_IDLE     = 2'd0;
    localparam C_MULTIPLY = 2'd1;
    localparam C_PUSH     = 2'd2;

    reg [1:0]  command_state;
    reg [10:0] command_multiplier;
    reg [24:0] command_multiplicand;
    reg [24:0] command_product;

    wire [8:0]  command_blocks     = queue_blocks[queue_command[1:0]];
    wire [24:0] command_block_size = {11'd0, command_blocks, 5'd0} + {15'd0, command_blocks, 1'b0} + 25'd1;

    assign scmd_wr = (command_state == C_PUSH) && !scmd_full;

    always @(posedge clk)
        if (rst || abort) begin
            command_state <= C_IDLE;
            queue_command <= 3'd0;
        end else
            case (command_state)
                C_IDLE:
                    if (queue_command != queue_tail && !abort_ack) begin
                        command_multiplier   <= queue_tiles[queue_command[1:0]];
                        command_multiplicand <= command_block_size;
                        command_product      <= 25'd0;
                        command_state        <= C_MULTIPLY;
                    end
                C_MULTIPLY:
                    if (command_multiplier == 11'd0) begin
                        scmd_wdata    <= {{6'd0, command_product, 1'b0} + 32'd4, queue_base[queue_command[1:0]]};
                        command_state <= C_PUSH;
                    end else begin
                        if (command_multiplier[0])
                            command_product <= command_product + command_multiplicand;
                        command_multiplicand <= command_multiplicand << 1;
                        command_multiplier   <= command_multiplier >> 1;
                    end
                default:
                    if (!scmd_full) begin
                        queue_command <= queue_command + 3'd1;
                        command_state <= C_IDLE;
                    end
            endcase

    // parse state
    localparam S_IDLE    = 4'd0;
    localparam S_HEADER0 = 4'd1;
    localparam S_HEADER1 = 4'd2;
    localparam S_TILE    = 4'd3;
    localparam S_SCALE0  = 4'd4;
    localparam S_SCALE1  = 4'd5;
    localparam S_COLUMN  = 4'd6;
    localparam S_TRAILER = 4'd7;
    localparam S_STOPPED = 4'd8;

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    assign stopped = (state == S_STOPPED);

    // registered decodes for the take
    reg         takes_entry;
    reg         tile_gate;
    reg         column_end;
    reg         block_end;

    reg  [7:0]  block;
    reg  [4:0]  column;
    reg  [10:0] tiles_left;

    reg  [8:0]  work_blocks;
    reg  [7:0]  work_last_block;
    reg  [10:0] work_tiles;
    reg  [31:0] work_pack_tag;
    reg  [24:0] work_desc_addr;
    reg  [15:0] tile_number;
    reg  [16:0] rows_left;

    assign tile_index = tile_number;

    // mask the pulse with abort and reset, because fp_accum drops tile_ready in their first cycle
    reg tile_started;

    assign tile_start = tile_started && !abort && !rst;

    // first stage
    reg        p1_valid;
    reg [3:0]  p1_kind;
    reg [63:0] p1_data;
    reg        p1_check;
    reg        p1_column_last;
    reg        p1_block_first;
    reg        p1_block_last;
    reg        p1_job_last;
    reg        p1_match;

    // trailer check stage
    reg        p2_trailer;
    reg        p2_crc_ok;
    reg        p2_index_ok;
    reg [15:0] p2_tile;
    reg [24:0] p2_desc_addr;

    // tile_ready is sampled a cycle late, which is safe because tiles start at least 37 cycles apart
    reg tile_ready_seen;

    always @(posedge clk)
        tile_ready_seen <= tile_ready;

    // a header holds the next take for one cycle and a trailer for two, until its check is done.
    // abort needs no term here, since it clears every register that take steers.
    wire take     = !sfifo_empty && !p1_check && !p2_trailer && takes_entry && (!tile_gate || tile_ready_seen);
    wire last_tile = (tiles_left == 11'd0);
    wire job_load = (state == S_IDLE) && (queue_parse != queue_tail) && !abort_ack;
    wire waiting_tile = tile_gate && !tile_ready_seen;

    assign sfifo_rd = abort ? !sfifo_empty : take;

    // crc update
    wire [31:0] crc_state_next;
    reg  [31:0] crc_state;

    crc32c_64 crc_unit (
        .crc_in (crc_state),
        .data   (p1_data),
        .crc_out(crc_state_next)
    );

    // header and index compare
    wire entry_match = (state == S_HEADER0) ? (sfifo_rdata == {work_pack_tag, MAGIC})
                     : (state == S_HEADER1) ? (sfifo_rdata == {21'd0, work_tiles, 18'd0, work_blocks, 5'd0})
                     : (sfifo_rdata[63:32] == {16'd0, tile_number});

    wire p1_folds = p1_valid && (p1_kind == S_SCALE0 || p1_kind == S_SCALE1 || p1_kind == S_COLUMN);

    always @(posedge clk)
        if (rst || abort)
            p2_trailer <= 1'b0;
        else
            p2_trailer <= p1_valid && (p1_kind == S_TRAILER);

    always @(posedge clk)
        if (p1_valid && p1_kind == S_TRAILER) begin
            p2_crc_ok    <= (~crc_state == p1_data[31:0]);
            p2_index_ok  <= p1_match;
            p2_tile      <= tile_number;
            p2_desc_addr <= work_desc_addr;
        end

    wire header_error  = p1_valid && (p1_kind == S_HEADER0 || p1_kind == S_HEADER1) && !p1_match;
    wire trailer_error = p2_trailer && !(p2_crc_ok && p2_index_ok);
    wire reset_error   = !sdram_ready && (queue_count != 3'd0);
    wire any_error     = (header_error || trailer_error || reset_error) && !stopped;

    always @(*) begin
        state_next = state;
        case (state)
            S_IDLE:    if (job_load) state_next = S_HEADER0;
            S_HEADER0: if (take) state_next = S_HEADER1;
            S_HEADER1: if (take) state_next = S_TILE;
            S_TILE:    if (take) state_next = S_SCALE1;
            S_SCALE0:  if (take) state_next = S_SCALE1;
            S_SCALE1:  if (take) state_next = S_COLUMN;
            S_COLUMN:  if (take && column_end) state_next = block_end ? S_TRAILER : S_SCALE0;
            S_TRAILER: if (take) state_next = last_tile ? S_IDLE : S_TILE;
            default:   state_next = S_STOPPED;
        endcase
        if (any_error)
            state_next = S_STOPPED;
    end

    always @(posedge clk)
        if (rst || abort) begin
            state       <= S_IDLE;
            takes_entry <= 1'b0;
            tile_gate   <= 1'b0;
            queue_parse <= 3'd0;
        end else begin
            state       <= state_next;
            takes_entry <= (state_next != S_IDLE) && (state_next != S_STOPPED);
            tile_gate   <= (state_next == S_TILE);
            if (state == S_TRAILER && take && last_tile)
                queue_parse <= queue_parse + 3'd1;
        end

    // position within the tile
    always @(posedge clk)
        if (take && (state == S_HEADER1 || state == S_TRAILER)) begin
            block      <= 8'd0;
            block_end  <= (work_last_block == 8'd0);
            column     <= 5'd0;
            column_end <= 1'b0;
        end else if (take && state == S_COLUMN) begin
            column     <= column + 5'd1;
            column_end <= (column == 5'd30);
            if (column_end) begin
                block     <= block + 8'd1;
                block_end <= (block + 8'd1 == work_last_block);
            end
        end

    // error report, a cycle after the stop
    reg        error_seen;
    reg        error_header;
    reg        error_trailer;
    reg [24:0] head_desc_addr;

    always @(posedge clk) begin
        error_header   <= header_error;
        error_trailer  <= trailer_error;
        head_desc_addr <= queue_desc_addr[queue_head[1:0]];
    end

    always @(posedge clk)
        if (rst || abort) begin
            error_seen <= 1'b0;
            err_valid  <= 1'b0;
        end else begin
            error_seen <= any_error;
            err_valid  <= error_seen;
        end

    always @(posedge clk)
        if (error_seen) begin
            if (error_header) begin
                err_code      <= PACK_HEADER;
                err_tile      <= 16'hFFFF;
                err_desc_addr <= work_desc_addr;
            end else if (error_trailer) begin
                err_code      <= p2_crc_ok ? TILE_INDEX : CRC_MISMATCH;
                err_tile      <= p2_tile;
                err_desc_addr <= p2_desc_addr;
            end else begin
                err_code      <= CHANNEL_RESET;
                err_tile      <= 16'hFFFF;
                err_desc_addr <= head_desc_addr;
            end
        end

    // tile start
    always @(posedge clk)
        if (rst || abort)
            tile_started <= 1'b0;
        else
            tile_started <= take && tile_gate;

    always @(posedge clk)
        if (take && tile_gate) begin
            tile_rows     <= (!rows_left[16] && rows_left[15:4] != 12'd0) ? 5'd16 : rows_left[4:0];
            tile_job_last <= last_tile;
        end

    // running job
    always @(posedge clk)
        if (job_load) begin
            work_blocks     <= queue_blocks[queue_parse[1:0]];
            work_last_block <= queue_blocks[queue_parse[1:0]][7:0] - 8'd1;
            work_tiles      <= queue_tiles[queue_parse[1:0]];
            work_pack_tag   <= queue_pack_tag[queue_parse[1:0]];
            work_desc_addr  <= queue_desc_addr[queue_parse[1:0]];
            result_tag      <= queue_result_tag[queue_parse[1:0]];
            tile_top1       <= queue_top1[queue_parse[1:0]];
            tile_entry      <= queue_entry[queue_parse[1:0]];
            act_buf         <= queue_buffer[queue_parse[1:0]];
        end

    // tile index and rows
    always @(posedge clk)
        if (job_load) begin
            tile_number <= FIRST_TILE;
            rows_left   <= {1'b0, queue_rows[queue_parse[1:0]]} - FIRST_ROW;
            tiles_left  <= queue_tiles[queue_parse[1:0]] - 11'd1;
        end else if (p1_valid && p1_kind == S_TRAILER && !p1_job_last) begin
            tile_number <= tile_number + 16'd4;
            rows_left   <= rows_left - 17'd64;
            tiles_left  <= tiles_left - 11'd1;
        end

    // first stage and bank addresses
    always @(posedge clk)
        if (rst || abort) begin
            p1_valid <= 1'b0;
            p1_check <= 1'b0;
        end else begin
            p1_valid <= take;
            p1_check <= take && (state == S_HEADER0 || state == S_HEADER1 || state == S_TRAILER);
        end

    always @(posedge clk)
        if (take) begin
            p1_kind        <= tile_gate ? S_SCALE0 : state;
            p1_data        <= sfifo_rdata;
            p1_column_last <= column_end;
            p1_block_first <= (block == 8'd0);
            p1_block_last  <= block_end;
            p1_job_last    <= last_tile;
            p1_match       <= entry_match;
            act_column     <= {block, column};
            if (tile_gate || state == S_SCALE0)
                act_block <= block;
        end

    // seed the crc ahead of each tile to keep the seed mux out of the update loop
    always @(posedge clk)
        if (job_load)
            crc_state <= ~(queue_pack_tag[queue_parse[1:0]] ^ {16'd0, FIRST_TILE});
        else if (p1_valid && p1_kind == S_TRAILER)
            crc_state <= ~(work_pack_tag ^ {16'd0, tile_number + 16'd4});
        else if (p1_folds)
            crc_state <= crc_state_next;

    assign tile_check = p2_trailer && !stopped;
    assign tile_ok    = p2_crc_ok && p2_index_ok;

    // block scales
    reg [63:0] wscale_low;
    reg [63:0] wscale_high;
    reg [31:0] xscale;
    reg [1:0]  scale_wait;

    always @(posedge clk)
        if (rst || abort)
            scale_wait <= 2'd0;
        else
            scale_wait <= {scale_wait[0], p1_valid && (p1_kind == S_SCALE0)};

    always @(posedge clk) begin
        if (p1_valid && p1_kind == S_SCALE0)
            wscale_low <= p1_data;
        if (p1_valid && p1_kind == S_SCALE1)
            wscale_high <= p1_data;
        if (scale_wait[1])
            xscale <= act_scale;
        if (p1_valid && p1_kind == S_COLUMN && p1_column_last) begin
            column_wscale     <= {wscale_high, wscale_low};
            column_xscale     <= xscale;
            column_tile_first <= p1_block_first;
            column_tile_last  <= p1_block_last;
        end
    end

    // weights delayed to match the bank
    reg        d1_valid;
    reg        d1_last;
    reg [63:0] d1_weights;

    always @(posedge clk)
        if (rst || abort) begin
            d1_valid     <= 1'b0;
            column_valid <= 1'b0;
        end else begin
            d1_valid     <= p1_valid && (p1_kind == S_COLUMN);
            column_valid <= d1_valid;
        end

    always @(posedge clk) begin
        d1_weights     <= p1_data;
        d1_last        <= p1_column_last;
        column_weights <= d1_weights;
        column_last    <= d1_last;
    end

    // job completion, a top-1 job has its handover as its one frame
    reg  [10:0] frames_sent;
    wire [10:0] frames_owed = queue_top1[queue_head[1:0]] ? 11'd1 : queue_tiles[queue_head[1:0]];

    assign head_finished = (queue_count != 3'd0) && (frames_sent == frames_owed);

    always @(posedge clk)
        if (rst || abort) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            frames_sent <= 11'd0;
            job_done    <= 1'b0;
        end else begin
            job_done <= head_finished;
            if (job_take)
                queue_tail <= queue_tail + 3'd1;
            if (head_finished) begin
                job_done_buffer <= queue_buffer[queue_head[1:0]];
                job_done_last   <= queue_last_use[queue_head[1:0]];
                queue_head      <= queue_head + 3'd1;
                frames_sent     <= {10'd0, frame_sent};
            end else if (frame_sent)
                frames_sent <= frames_sent + 11'd1;
        end

    // abort handshake and drain
    reg [3:0] quiet_cycles;

    always @(posedge clk)
        if (rst) begin
            abort_req    <= 1'b0;
            abort_done   <= 1'b0;
            quiet_cycles <= 4'd0;
        end else begin
            abort_req <= abort;
            if (!abort || !abort_ack || !sfifo_empty)
                quiet_cycles <= 4'd0;
            else if (quiet_cycles != DRAIN_QUIET)
                quiet_cycles <= quiet_cycles + 4'd1;
            abort_done <= abort && abort_ack && (quiet_cycles == DRAIN_QUIET);
        end

    // stall causes
    // the controller needs a burst's worth of credit before it reads again, and the category crosses back
    // through a synchronizer, so a result wait is held for 16 cycles after it ends. a slot wait counts as
    // a result wait while score results hold the output slot, whatever the mode of the waiting tile.
    reg  [3:0] result_hold;
    wire       result_wait = waiting_tile && score_held;

    always @(posedge clk)
        if (rst) begin
            result_hold  <= 4'd0;
            stall_result <= 1'b0;
            stall_engine <= 1'b0;
        end else begin
            if (result_wait)
                result_hold <= 4'd15;
            else if (result_hold != 4'd0)
                result_hold <= result_hold - 4'd1;
            stall_result <= credit_stall && (result_wait || result_hold != 4'd0);
            stall_engine <= credit_stall && !(result_wait || result_hold != 4'd0);
        end

endmodule
