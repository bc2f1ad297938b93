`timescale 1ns / 1ps

module tb_host_events;

    localparam [31:0] SYNC = 32'h5AA5_C33C;

    localparam [7:0] T_SESSION   = 8'h01;
    localparam [7:0] T_REG_WRITE = 8'h02;
    localparam [7:0] T_REG_READ  = 8'h03;

    localparam [7:0] A_SESSION_ACK = 8'h81;
    localparam [7:0] A_REG_DATA    = 8'h82;
    localparam [7:0] A_NOTIFY      = 8'h85;
    localparam [7:0] A_ERROR       = 8'h86;

    localparam [7:0] BAD_OPCODE = 8'h01;
    localparam [7:0] BAD_FRAME  = 8'h10;
    localparam [7:0] FRAME_CUT  = 8'h11;

    localparam [24:0] LIST_BASE = 25'h00B000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5.555 clk = !clk;

    // +plant_ready lets the dispatcher drop its event at once, +plant_owed hides the frames owed
    reg plant_ready = 1'b0;
    reg plant_owed  = 1'b0;

    // receive fifo, first word shown
    reg  [31:0] rx_words [0:4095];
    integer     rx_write = 0;
    integer     rx_read  = 0;
    wire        rx_rd_en;
    wire        rx_rd_empty = rx_read == rx_write;
    wire [31:0] rx_rd_data  = rx_words[rx_read % 4096];

    always @(posedge clk)
        if (rx_rd_en)
            rx_read <= rx_read + 1;

    // register bus, answered a cycle after the request
    wire        bus_req;
    wire        bus_we;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack = 1'b0;

    always @(posedge clk)
        bus_ack <= bus_req;

    // dispatcher
    wire [3:0]   aux_valid;
    wire [63:0]  aux_cmd;
    wire [3:0]   aux_ret_ready;
    wire         act_wr_en;
    wire         act_wr_buf;
    wire         act_wr_scale;
    wire [12:0]  act_wr_addr;
    wire [31:0]  act_wr_data;
    wire [3:0]   buf_state;
    wire [15:0]  buf_seq;
    wire [17:0]  buf_blocks;
    wire [1:0]   buf_release;
    wire         free_waiting;
    wire         abort;
    wire         sreg_en;
    wire         sreg_we;
    wire [7:0]   sreg_addr;
    wire [31:0]  sreg_wdata;
    wire [31:0]  sreg_rdata;
    wire         ans_valid;
    wire         ans_ready;
    wire [7:0]   ans_type;
    wire [15:0]  ans_len;
    wire [31:0]  ans_data;
    wire         ans_last;
    wire         tx_lost;
    wire         session_open;
    wire [7:0]   session;
    wire         session_start;
    wire         session_abort;
    wire [31:0]  tx_timeout;
    wire         host_err_valid;
    wire         host_err_ready;
    wire [7:0]   host_err_code;
    wire [2:0]   host_err_channel;
    wire         frames_owed;

    host_dispatch dispatch (
        .clk(clk), .rst(rst),
        .rx_rd_en(rx_rd_en), .rx_rd_data(rx_rd_data), .rx_rd_empty(rx_rd_empty),
        .aux_valid(aux_valid), .aux_ready(4'hF), .aux_cmd(aux_cmd),
        .aux_ret_valid(4'h0), .aux_ret_ready(aux_ret_ready), .aux_ret_data(128'd0),
        .act_wr_en(act_wr_en), .act_wr_buf(act_wr_buf), .act_wr_scale(act_wr_scale),
        .act_wr_addr(act_wr_addr), .act_wr_data(act_wr_data),
        .buf_state(buf_state), .buf_seq(buf_seq), .buf_blocks(buf_blocks), .buf_release(buf_release),
        .free_waiting(free_waiting), .abort(abort),
        .sreg_en(sreg_en), .sreg_we(sreg_we), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
        .sreg_rdata(sreg_rdata),
        .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
        .bus_ack(bus_ack), .bus_rdata(32'd0),
        .ans_valid(ans_valid), .ans_ready(ans_ready), .ans_type(ans_type), .ans_len(ans_len),
        .ans_data(ans_data), .ans_last(ans_last),
        .link_lost(1'b0), .usb_reset(1'b0), .tx_lost(tx_lost),
        .session_open(session_open), .session(session), .session_start(session_start),
        .session_abort(session_abort), .tx_timeout(tx_timeout),
        .host_err_valid(host_err_valid), .host_err_ready(host_err_ready || plant_ready),
        .host_err_code(host_err_code), .host_err_channel(host_err_channel),
        .frames_owed(frames_owed && !plant_owed),
        .sdram_untrained(1'b0)
    );

    // channel 0 returns descriptor words from a small list memory
    reg  [31:0] list_words [0:63];
    wire        seq_aux_valid;
    reg         seq_aux_ready = 1'b1;
    wire [63:0] seq_aux_cmd;
    wire        seq_ret_ready;
    reg         seq_ret_valid = 1'b0;
    reg  [31:0] seq_ret_data  = 32'd0;
    reg  [24:0] fetch_addr;
    integer     fetch_left = 0;

    always @(posedge clk)
        if (rst) begin
            seq_aux_ready <= 1'b1;
            seq_ret_valid <= 1'b0;
            fetch_left    <= 0;
        end else if (fetch_left != 0) begin
            seq_ret_valid <= 1'b1;
            seq_ret_data  <= fetch_addr >= LIST_BASE && fetch_addr < LIST_BASE + 64
                             ? list_words[fetch_addr - LIST_BASE] : 32'd0;
            fetch_addr    <= fetch_addr + 1'b1;
            fetch_left    <= fetch_left - 1;
        end else begin
            seq_ret_valid <= 1'b0;
            if (seq_aux_valid && seq_aux_ready) begin
                fetch_addr    <= seq_aux_cmd[56:32];
                fetch_left    <= seq_aux_cmd[5:0];
                seq_aux_ready <= 1'b0;
            end else begin
                seq_aux_ready <= 1'b1;
            end
        end

    // channels take every job and are idle, abort_done follows abort eight cycles late
    reg  [7:0] abort_delay = 8'd0;
    wire [3:0] abort_done  = {4{abort_delay[7]}};

    always @(posedge clk)
        abort_delay <= {abort_delay[6:0], abort};

    // a SESSION frame whose abort meets the halt in progress
    localparam [3:0] ST_ABORT = 4'd8;
    localparam [3:0] ST_LOG   = 4'd10;

    integer window_met = 0;

    always @(posedge clk)
        if (session_abort && sequencer.state >= ST_ABORT && sequencer.state <= ST_LOG
                && sequencer.halt_code == 8'h01)
            window_met <= window_met + 1;

    wire [3:0]   job_valid;
    wire [24:0]  job_base;
    wire [15:0]  job_rows;
    wire [8:0]   job_blocks;
    wire [43:0]  job_tiles;
    wire [31:0]  job_pack_tag;
    wire [31:0]  job_result_tag;
    wire         job_buffer;
    wire         job_last_use;
    wire [24:0]  job_desc_addr;
    wire         job_top1;
    wire [1:0]   job_entry;
    wire         evt_valid;
    wire         evt_ready;
    wire [7:0]   evt_type;
    wire [2:0]   evt_len;
    wire [31:0]  evt_data0;
    wire [31:0]  evt_data1;
    wire [31:0]  evt_data2;
    wire [31:0]  evt_data3;
    wire         log_valid;
    wire [7:0]   log_code;
    wire [31:0]  log_addr;
    wire [2:0]   log_channel;
    wire [15:0]  log_tile;
    wire         top1_alloc;
    wire [1:0]   top1_alloc_entry;
    wire [3:0]   top1_alloc_mask;
    wire [31:0]  top1_alloc_tag;
    wire         top1_free;
    wire         running;
    wire         halted;

    desc_seq sequencer (
        .clk(clk), .rst(rst),
        .job_valid(job_valid), .job_ready(4'hF), .job_base(job_base), .job_rows(job_rows),
        .job_blocks(job_blocks), .job_tiles(job_tiles), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer), .job_last_use(job_last_use),
        .job_desc_addr(job_desc_addr), .job_top1(job_top1), .job_entry(job_entry),
        .job_done(4'h0), .job_done_buffer(4'h0), .job_done_last(4'h0), .idle(4'hF),
        .err_valid(4'h0), .err_code(32'd0), .err_tile(64'd0), .err_desc_addr(100'd0),
        .abort_done(abort_done), .stall_result(4'h0), .stall_engine(4'h0), .sdram_ready(4'hF),
        .abort(abort),
        .aux_cmd_valid(seq_aux_valid), .aux_cmd_ready(seq_aux_ready), .aux_cmd_data(seq_aux_cmd),
        .aux_ret_valid(seq_ret_valid), .aux_ret_ready(seq_ret_ready), .aux_ret_data(seq_ret_data),
        .buf_state(buf_state), .buf_seq(buf_seq), .buf_blocks(buf_blocks), .buf_release(buf_release),
        .free_waiting(free_waiting),
        .sreg_en(sreg_en), .sreg_we(sreg_we), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata),
        .sreg_rdata(sreg_rdata),
        .session_abort(session_abort), .link_abort(1'b0),
        .host_err_valid(host_err_valid), .host_err_ready(host_err_ready), .host_err_code(host_err_code),
        .host_err_channel(host_err_channel), .frames_owed(frames_owed),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_type(evt_type), .evt_len(evt_len),
        .evt_data0(evt_data0), .evt_data1(evt_data1), .evt_data2(evt_data2), .evt_data3(evt_data3),
        .log_valid(log_valid), .log_code(log_code), .log_addr(log_addr), .log_channel(log_channel),
        .log_tile(log_tile),
        .top1_alloc(top1_alloc), .top1_alloc_entry(top1_alloc_entry), .top1_alloc_mask(top1_alloc_mask),
        .top1_alloc_tag(top1_alloc_tag), .top1_free(top1_free),
        .running(running), .halted(halted)
    );

    // merge into a transmit fifo that the host empties while reading is set
    reg         reading = 1'b1;
    wire        tx_wr_en;
    wire [31:0] tx_wr_data;
    wire        drain_req;
    wire [3:0]  res_ready;

    result_merge merge (
        .clk(clk), .rst(rst),
        .session_open(session_open), .session(session), .session_start(session_start),
        .link_lost(1'b0), .usb_reset(1'b0), .tx_timeout(tx_timeout), .tx_lost(tx_lost),
        .res_valid(4'h0), .res_ready(res_ready), .res_data(128'd0), .res_last(4'h0), .res_len(64'd0),
        .res_top1(4'h0),
        .abort(abort),
        .top1_alloc(top1_alloc), .top1_alloc_entry(top1_alloc_entry), .top1_alloc_mask(top1_alloc_mask),
        .top1_alloc_tag(top1_alloc_tag), .top1_free(top1_free),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_type(evt_type), .evt_len(evt_len),
        .evt_data0(evt_data0), .evt_data1(evt_data1), .evt_data2(evt_data2), .evt_data3(evt_data3),
        .ans_valid(ans_valid), .ans_ready(ans_ready), .ans_type(ans_type), .ans_len(ans_len),
        .ans_data(ans_data), .ans_last(ans_last),
        .tx_wr_en(tx_wr_en), .tx_wr_data(tx_wr_data), .tx_wr_free(reading ? 10'd512 : 10'd0),
        .drain_req(drain_req), .drain_ack(1'b0)
    );

    // card frames as the host reads them
    localparam W_SYNC = 0;
    localparam W_HEAD = 1;
    localparam W_BODY = 2;

    reg  [7:0]  frame_type    [0:4095];
    reg  [7:0]  frame_session [0:4095];
    reg  [31:0] frame_word0   [0:4095];
    reg  [31:0] frame_word1   [0:4095];
    integer     frames = 0;
    integer     word_kind = W_SYNC;
    integer     body_left = 0;
    integer     body_index = 0;
    integer     word_errors = 0;

    always @(posedge clk)
        if (tx_wr_en)
            case (word_kind)
                W_SYNC:
                    if (tx_wr_data == SYNC)
                        word_kind <= W_HEAD;
                    else
                        word_errors <= word_errors + 1;
                W_HEAD: begin
                    frame_type[frames]    <= tx_wr_data[31:24];
                    frame_session[frames] <= tx_wr_data[23:16];
                    frame_word0[frames]   <= 32'd0;
                    frame_word1[frames]   <= 32'd0;
                    frames                <= frames + 1;
                    body_left             <= tx_wr_data[15:0];
                    body_index            <= 0;
                    word_kind             <= tx_wr_data[15:0] == 16'd0 ? W_SYNC : W_BODY;
                end
                default: begin
                    if (body_index == 0)
                        frame_word0[frames - 1] <= tx_wr_data;
                    if (body_index == 1)
                        frame_word1[frames - 1] <= tx_wr_data;
                    body_index <= body_index + 1;
                    body_left  <= body_left - 1;
                    if (body_left == 1)
                        word_kind <= W_SYNC;
                end
            endcase

    // host side
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*96-1:0] name);
        if (condition) begin
            passed = passed + 1;
            $display("PASS %0s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %0s", name);
        end
    endtask

    task send(input [31:0] word);
        begin
            rx_words[rx_write % 4096] = word;
            rx_write = rx_write + 1;
        end
    endtask

    task header(input [7:0] kind, input [7:0] number, input [15:0] length);
        begin
            send(SYNC);
            send({kind, number, length});
        end
    endtask

    task reg_write(input [7:0] number, input [15:0] address, input [31:0] value);
        begin
            header(T_REG_WRITE, number, 16'd2);
            send({16'd0, address});
            send(value);
        end
    endtask

    task cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // index of the first frame of a kind and session from a given frame on, or -1 after the wait
    function integer find(input integer from, input [7:0] kind, input [7:0] number);
        integer index;
        begin
            find = -1;
            for (index = frames - 1; index >= from; index = index - 1)
                if (frame_type[index] == kind && frame_session[index] == number)
                    find = index;
        end
    endfunction

    task wait_frame(input integer from, input [7:0] kind, input [7:0] number, input integer limit,
                    output integer index);
        integer waited;
        begin
            index  = -1;
            waited = 0;
            while (index < 0 && waited < limit) begin
                @(posedge clk);
                index  = find(from, kind, number);
                waited = waited + 1;
            end
        end
    endtask

    task open_session(input [7:0] number, output integer index);
        integer from;
        begin
            from = frames;
            header(T_SESSION, number, 16'd0);
            wait_frame(from, A_SESSION_ACK, number, 2000, index);
        end
    endtask

    task read_register(input [7:0] number, input [15:0] address, output [31:0] value);
        integer from;
        integer index;
        begin
            from = frames;
            header(T_REG_READ, number, 16'd1);
            send({16'd0, address});
            wait_frame(from, A_REG_DATA, number, 5000, index);
            cycles(4);
            value = index < 0 ? 32'hFFFF_FFFF : frame_word1[index];
        end
    endtask

    function integer count_errors(input integer from, input integer upto, input [7:0] code, input [7:0] number);
        integer index;
        begin
            count_errors = 0;
            for (index = from; index < upto; index = index + 1)
                if (frame_type[index] == A_ERROR && frame_session[index] == number && frame_word0[index] == code)
                    count_errors = count_errors + 1;
        end
    endfunction

    // four NOTIFY descriptors and one with opcode 0xED
    integer slot;

    initial begin
        for (slot = 0; slot < 64; slot = slot + 1)
            list_words[slot] = 32'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            list_words[8 * slot]     = 32'h0400_0000;
            list_words[8 * slot + 1] = 32'h0000_00A0 + slot;
        end
        list_words[32] = 32'hED00_0000;
    end

    integer     index;
    integer     from;
    integer     start;
    integer     ack;
    integer     delay;
    integer     halted_first;
    integer     aborted_first;
    integer     late_frames;
    integer     wrong_session;
    integer     missing_halt;
    integer     notifies;
    integer     records;
    reg  [31:0] value;
    reg  [31:0] status;
    integer     frame;

    initial begin
        if ($test$plusargs("plant_ready"))
            plant_ready = 1'b1;
        if ($test$plusargs("plant_owed"))
            plant_owed = 1'b1;

        cycles(20);
        rst = 1'b0;
        cycles(20);

        // unknown types back to back while the host reads
        open_session(8'd1, ack);
        check(ack >= 0, "session 1 opens");
        from = frames;
        for (slot = 0; slot < 27; slot = slot + 1)
            header(8'h40 + slot[7:0], 8'd1, 16'd0);
        cycles(3000);
        check(count_errors(from, frames, BAD_FRAME, 8'd1) == 27, "27 back-to-back unknown frames give 27 BAD_FRAME frames");
        read_register(8'd1, 16'h0020, value);
        check(value == 32'd27, "ERR_COUNT is 27 after them");
        records = value;

        // the same with the host stalled until well past the receive timeout. the frame whose event
        // finds the queue full has one payload word, which arrives while the event waits.
        reg_write(8'd1, 16'h000B, 32'd100);
        cycles(50);
        from = frames;
        reading = 1'b0;
        for (slot = 0; slot < 8; slot = slot + 1)
            header(8'h50 + slot[7:0], 8'd1, 16'd0);
        header(8'h60, 8'd1, 16'd1);
        cycles(400);
        check(host_err_valid === 1'b1 && rx_read == rx_write, "a full event queue holds the event and the parser");
        cycles(1000);
        send(32'h0000_0000);
        for (slot = 0; slot < 10; slot = slot + 1)
            header(8'h70 + slot[7:0], 8'd1, 16'd0);
        cycles(1000);
        check(rx_read < rx_write, "no word is read while the event waits");
        reading = 1'b1;
        cycles(3000);
        check(count_errors(from, frames, BAD_FRAME, 8'd1) == 19, "19 BAD_FRAME frames after the stall");
        check(count_errors(from, frames, FRAME_CUT, 8'd1) == 0, "the wait for the queue is not a receive timeout");
        read_register(8'd1, 16'h0020, value);
        check(value == records + 19, "ERR_COUNT counts the 19 frames");
        records = value;
        reg_write(8'd1, 16'h000B, 32'd131072);

        // a SESSION frame swept across the halt of a list that ends in a bad opcode
        halted_first  = 0;
        aborted_first = 0;
        late_frames   = 0;
        wrong_session = 0;
        missing_halt  = 0;
        for (delay = 0; delay < 240; delay = delay + 1) begin
            open_session(8'd7, ack);
            if (ack < 0)
                late_frames = late_frames + 1;
            from = frames;
            reg_write(8'd7, 16'h0006, {7'd0, LIST_BASE});
            reg_write(8'd7, 16'h0004, 32'd1);
            start = rx_write;
            wait (rx_read == start);
            cycles(delay);
            header(T_SESSION, 8'd8, 16'd0);
            wait_frame(from, A_SESSION_ACK, 8'd8, 5000, ack);
            cycles(200);
            if (ack < 0) begin
                late_frames = late_frames + 1;
            end else begin
                status = frame_word1[ack];
                if (status[15:8] == BAD_OPCODE && status[1:0] == 2'd3)
                    halted_first = halted_first + 1;
                else
                    aborted_first = aborted_first + 1;
                notifies = 0;
                for (frame = from; frame < frames; frame = frame + 1) begin
                    if (frame_type[frame] == A_NOTIFY || frame_type[frame] == A_ERROR) begin
                        if (frame > ack)
                            late_frames = late_frames + 1;
                        if (frame_session[frame] != 8'd7)
                            wrong_session = wrong_session + 1;
                    end
                    if (frame_type[frame] == A_NOTIFY)
                        notifies = notifies + 1;
                end
                if (status[15:8] == BAD_OPCODE
                        && !(count_errors(from, ack, BAD_OPCODE, 8'd7) == 1 && notifies == 4))
                    missing_halt = missing_halt + 1;
            end
        end
        $display("sweep: %0d halts before the SESSION_ACK, %0d sessions that aborted the list",
                 halted_first, aborted_first);
        $display("sweep: the SESSION abort met the halt in progress %0d times", window_met);
        check(halted_first > 0 && aborted_first > 0, "the sweep meets both outcomes");
        check(window_met > 0, "a SESSION abort meets the halt in progress");
        check(late_frames == 0, "no NOTIFY or ERROR frame after the SESSION_ACK");
        check(wrong_session == 0, "every NOTIFY and ERROR frame carries the old session");
        check(missing_halt == 0, "a SESSION_ACK showing BAD_OPCODE follows its ERROR frame and the four NOTIFY");

        check(word_errors == 0, "every card frame is whole");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "host event test failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
