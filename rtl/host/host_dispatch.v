module host_dispatch #(
    parameter [31:0] IMAGE_VERSION = 32'h0000_0001
) (
    input  wire         clk,
    input  wire         rst,

    output wire         rx_rd_en,
    input  wire [31:0]  rx_rd_data,
    input  wire         rx_rd_empty,

    output wire [3:0]   aux_valid,
    input  wire [3:0]   aux_ready,
    output wire [63:0]  aux_cmd,

    input  wire [3:0]   aux_ret_valid,
    output wire [3:0]   aux_ret_ready,
    input  wire [127:0] aux_ret_data,

    output reg          act_wr_en,
    output reg          act_wr_buf,
    output reg          act_wr_scale,
    output reg  [12:0]  act_wr_addr,
    output reg  [31:0]  act_wr_data,

    output wire [3:0]   buf_state,
    output wire [15:0]  buf_seq,
    output wire [17:0]  buf_blocks,
    input  wire [1:0]   buf_release,
    output wire         free_waiting,
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */

    output reg          sreg_en,
    output reg          sreg_we,
    output reg  [7:0]   sreg_addr,
    output reg  [31:0]  sreg_wdata,
    input  wire [31:0]  sreg_rdata,

    output reg          bus_req,
    output reg          bus_we,
    output reg  [15:0]  bus_addr,
    output reg  [31:0]  bus_wdata,
    input  wire         bus_ack,
    input  wire [31:0]  bus_rdata,

    output wire         ans_valid,
    input  wire         ans_ready,
    output wire [7:0]   ans_type,
    output wire [15:0]  ans_len,
    output wire [31:0]  ans_data,
    output wire         ans_last,

    input  wire         link_lost,
    input  wire         usb_reset,
    input  wire         tx_lost,
    output reg          session_open,
    output reg  [7:0]   session,
    output reg          session_start,
    output reg          session_abort,
    output reg  [31:0]  tx_timeout,

    output reg          host_err_valid,
    input  wire         host_err_ready,
    output reg  [7:0]   host_err_code,
    output reg  [2:0]   host_err_channel,
    input  wire         frames_owed,

    input  wire         sdram_untrained
);

    localparam SYNC_WORD   = 32'h5AA5C33C;
    localparam DESIGN_ID   = 32'h4D585634;
    localparam UNMAPPED    = 32'hDEADBEEF;
    // the top 64 words of each channel hold the training pattern
    localparam LAST_WORD   = 26'h1FFFFBF;

    localparam T_SESSION   = 8'h01;
    localparam T_REG_WRITE = 8'h02;
    localparam T_REG_READ  = 8'h03;
    localparam T_LOAD      = 8'h04;
    localparam T_READBACK  = 8'h05;
    localparam T_BATCH     = 8'h06;

    localparam A_SESSION_ACK = 8'h81;
    localparam A_REG_DATA    = 8'h82;
    localparam A_READ_DATA   = 8'h83;
    localparam A_BATCH_ACK   = 8'h87;
    localparam A_BUFFER_FREE = 8'h88;

    localparam E_BAD_FRAME  = 8'h10;
    localparam E_FRAME_CUT  = 8'h11;
    localparam E_BATCH_BUSY = 8'h12;
    localparam E_NOT_TRAINED = 8'h13;
    localparam NO_CHANNEL   = 3'd7;

    localparam USB_TRAIN   = 16'h1006;
    localparam SDRAM_TRAIN = 16'h1008;

    localparam OP_WRITE     = 4'd1;
    localparam OP_READ_HOST = 4'd2;

    localparam B_EMPTY   = 2'd0;
    localparam B_FILLING = 2'd1;
    localparam B_FULL    = 2'd2;

    localparam S_HUNT        = 5'd0;
    localparam S_TYPE        = 5'd1;
    localparam S_SKIP        = 5'd2;
    localparam S_COLLECT     = 5'd3;
    localparam S_CHECK       = 5'd4;
    localparam S_REG         = 5'd5;
    localparam S_SREG        = 5'd6;
    localparam S_SREG_TAKE   = 5'd7;
    localparam S_BUS_START   = 5'd8;
    localparam S_BUS_WAIT    = 5'd9;
    localparam S_LOAD        = 5'd10;
    localparam S_READ_CMD    = 5'd11;
    localparam S_READ_DATA   = 5'd12;
    localparam S_BATCH       = 5'd13;
    localparam S_ANSWER      = 5'd14;
    localparam S_SESSION     = 5'd15;
    localparam S_ABORT_RISE  = 5'd16;
    localparam S_ABORT_FALL  = 5'd17;
    localparam S_STATUS      = 5'd18;
    localparam S_STATUS_TAKE = 5'd19;
    localparam S_TRAIN_START = 5'd20;
    localparam S_TRAIN_WAIT  = 5'd21;

    (* fsm_encoding = "one-hot" *) reg [4:0] state;
    reg  [7:0]  frame_type;
    reg  [7:0]  frame_session;
    reg  [15:0] frame_len;
    reg  [15:0] remaining;
    reg         remaining_zero;
    reg  [1:0]  collect_index;
    reg  [1:0]  collect_count;
    reg  [31:0] word0;
    reg  [31:0] word1;
    reg  [31:0] word2;
    reg  [31:0] frame_timeout;
    reg  [31:0] quiet_cycles;
    reg         quiet_expired;
    reg         cut_pending;

    wire [15:0] reg_address = word0[15:0];
    wire [1:0]  channel     = word0[1:0];

    // a lost link or a usb domain reset empties the receive fifo, so the frame in progress is cut
    reg  link_lost_last;
    reg  usb_reset_last;
    wire link_cut = (link_lost && !link_lost_last) || (usb_reset && !usb_reset_last);

    always @(posedge clk) begin
        link_lost_last <= !rst && link_lost;
        usb_reset_last <= !rst && usb_reset;
    end

    // aux commands, two entries so that aux_ready never reaches the parser
    reg         cmd_valid;
    reg  [1:0]  cmd_channel;
    reg  [63:0] cmd_data;
    reg         spare_valid;
    reg  [1:0]  spare_channel;
    reg  [63:0] spare_data;
    reg         push;
    reg  [1:0]  push_channel;
    reg  [63:0] push_data;
    wire        cmd_free  = !spare_valid;
    wire        cmd_leave = cmd_valid && aux_ready[cmd_channel];

    assign aux_valid = {4{cmd_valid}} & (4'b0001 << cmd_channel);
    assign aux_cmd   = cmd_data;

    always @(posedge clk)
        if (rst) begin
            cmd_valid     <= 1'b0;
            cmd_channel   <= 2'd0;
            cmd_data      <= 64'd0;
            spare_valid   <= 1'b0;
            spare_channel <= 2'd0;
            spare_data    <= 64'd0;
        end else if (!cmd_valid || cmd_leave) begin
            cmd_valid <= spare_valid || push;
            if (spare_valid) begin
                cmd_channel <= spare_channel;
                cmd_data    <= spare_data;
            end else if (push) begin
                cmd_channel <= push_channel;
                cmd_data    <= push_data;
            end
            spare_valid <= spare_valid && push;
            if (push) begin
                spare_channel <= push_channel;
                spare_data    <= push_data;
            end
        end else if (push) begin
            spare_valid   <= 1'b1;
            spare_channel <= push_channel;
            spare_data    <= push_data;
        end

    // activation buffers
    reg  [1:0] buffer_state [0:1];
    reg  [7:0] buffer_seq   [0:1];
    reg  [8:0] buffer_blocks[0:1];
    reg        batch_buffer;
    reg        batch_dropped;
    reg        batch_scale;
    reg  [12:0] batch_addr;
    reg  [8:0] batch_blocks;
    wire [7:0] last_block = batch_blocks[7:0] - 8'd1;

    assign buf_state  = {buffer_state[1], buffer_state[0]};
    assign buf_seq    = {buffer_seq[1], buffer_seq[0]};
    assign buf_blocks = {buffer_blocks[1], buffer_blocks[0]};

    // batch length 1 + 33 K/32, the quotient by 33 taken as x * 993 >> 15 and then proved exact
    reg  [15:0] batch_words;
    reg  [10:0] batch_estimate;
    reg  [8:0]  batch_quotient;
    reg         batch_length_ok;
    reg  [2:0]  check_delay;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] batch_product = {batch_words, 10'd0} - {5'd0, batch_words, 5'd0} + {10'd0, batch_words};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        batch_words     <= frame_len - 1'b1;
        batch_estimate  <= batch_product[25:15];
        batch_quotient  <= batch_estimate[8:0];
        batch_length_ok <= batch_estimate >= 11'd1 && batch_estimate <= 11'd256
                           && {batch_estimate, 5'd0} + {5'd0, batch_estimate} == batch_words;
    end

    // payload checks and register decode, registered because the parser decides on them a
    // few cycles after the words have been collected
    wire [25:0] load_end = {1'b0, word1[24:0]} + {10'd0, frame_len} - 26'd3;
    wire [25:0] read_end = {1'b0, word1[24:0]} + {10'd0, word2[15:0]} - 26'd1;
    wire        place_ok = word0[31:2] == 30'd0 && word1[31:25] == 7'd0;
    wire        target   = word0[8];

    reg        load_ok;
    reg        read_ok;
    reg        header_ok;
    reg        target_busy;
    reg        local_reg;
    reg        seq_reg;
    reg        bus_reg;
    reg [31:0] local_rdata;

    always @(posedge clk) begin
        load_ok     <= place_ok && load_end <= LAST_WORD;
        read_ok     <= place_ok && word2[31:16] == 16'd0 && word2[15:0] != 16'd0
                       && word2[15:0] <= 16'd65532 && read_end <= LAST_WORD;
        header_ok   <= word0[31:9] == 23'd0;
        target_busy <= buffer_state[target] != B_EMPTY;

        local_reg <= reg_address == 16'h0000 || reg_address == 16'h0001
                     || (reg_address >= 16'h000A && reg_address <= 16'h000C);
        seq_reg   <= (reg_address >= 16'h0004 && reg_address <= 16'h0009)
                     || (reg_address >= 16'h0010 && reg_address <= 16'h0017)
                     || (reg_address >= 16'h0020 && reg_address <= 16'h0023);
        bus_reg   <= reg_address >= 16'h1000;

        case (reg_address[3:0])
            4'h0:    local_rdata <= DESIGN_ID;
            4'h1:    local_rdata <= IMAGE_VERSION;
            4'hA:    local_rdata <= {buffer_blocks[1][7:0], buffer_seq[1], buffer_blocks[0][7:0], buffer_seq[0]};
            4'hB:    local_rdata <= frame_timeout;
            4'hC:    local_rdata <= tx_timeout;
            default: local_rdata <= UNMAPPED;
        endcase
    end

    // answers
    reg  [7:0]  answer_type;
    reg  [15:0] answer_len;
    reg  [31:0] answer_word0;
    reg  [31:0] answer_word1;
    reg  [31:0] answer_word2;
    reg  [15:0] answer_index;
    reg         answer_second;
    reg         answer_third;
    reg  [31:0] session_training;
    reg         answer_final;

    reg  [1:0]  free_pending;

    assign free_waiting = free_pending != 2'b00;
    reg         free_active;
    reg         free_buffer;
    reg  [7:0]  free_seq    [0:1];
    reg         free_index;

    reg         main_answer;
    reg         read_body;

    // read-back words pass a two-entry buffer, so the merge handshake and the channel's return
    // handshake stay apart
    reg         ret_valid;
    reg  [31:0] ret_word;
    reg         ret_spare_valid;
    reg  [31:0] ret_spare_word;

    wire [31:0] ret_in     = aux_ret_data[32 * word0[1:0] +: 32];
    wire        ret_accept = read_body && !ret_spare_valid && aux_ret_valid[word0[1:0]];
    wire        ret_take   = read_body && !free_active && ans_ready && ret_valid;

    always @(posedge clk)
        if (rst) begin
            ret_valid       <= 1'b0;
            ret_word        <= 32'd0;
            ret_spare_valid <= 1'b0;
            ret_spare_word  <= 32'd0;
        end else if (!ret_valid || ret_take) begin
            ret_valid <= ret_spare_valid || ret_accept;
            ret_word  <= ret_spare_valid ? ret_spare_word : ret_in;
            ret_spare_valid <= ret_spare_valid && ret_accept;
            if (ret_accept)
                ret_spare_word <= ret_in;
        end else if (ret_accept) begin
            ret_spare_valid <= 1'b1;
            ret_spare_word  <= ret_in;
        end

    assign ans_valid = free_active || (main_answer && !free_active && (!read_body || ret_valid));
    assign ans_type  = free_active ? A_BUFFER_FREE : answer_type;
    assign ans_len   = free_active ? 16'd2 : answer_len;
    assign ans_data  = free_active ? (free_index ? {24'd0, free_seq[free_buffer]} : {31'd0, free_buffer})
                     : read_body ? ret_word
                     : answer_third ? answer_word2
                     : answer_second ? answer_word1 : answer_word0;
    assign ans_last  = free_active ? free_index : answer_final;

    wire answer_take = ans_valid && ans_ready && !free_active;

    assign aux_ret_ready = (read_body && !ret_spare_valid) ? (4'b0001 << word0[1:0]) : 4'b0000;

    // receive fifo
    wire want_word = (state == S_HUNT) || (state == S_TYPE) || (state == S_COLLECT)
                  || (state == S_SKIP && !remaining_zero)
                  || (state == S_LOAD && !remaining_zero && cmd_free)
                  || (state == S_BATCH && !remaining_zero);
    wire partial   = (state == S_TYPE) || (state == S_COLLECT)
                  || ((state == S_SKIP || state == S_LOAD || state == S_BATCH) && !remaining_zero);
    // no word is read while a host event waits for the sequencer, and that wait is not host silence
    reg  report;
    wire event_wait = report || host_err_valid;
    wire stop_read  = cut_pending;
    wire pop        = want_word && !rx_rd_empty && !stop_read && !event_wait;
    wire timed_out  = partial && rx_rd_empty && quiet_expired && !event_wait;
    wire [31:0] word = rx_rd_data;

    assign rx_rd_en = pop;

    always @(posedge clk)
        if (rst || !partial || pop || event_wait) begin
            quiet_cycles  <= 32'd0;
            quiet_expired <= 1'b0;
        end else begin
            quiet_cycles  <= quiet_cycles + 1'b1;
            quiet_expired <= quiet_cycles >= frame_timeout;
        end

    always @(*) begin
        push         = 1'b0;
        push_channel = channel;
        push_data    = {OP_WRITE, 3'd0, word1[24:0], word};
        if (state == S_LOAD && pop)
            push = 1'b1;
        if (state == S_READ_CMD && cmd_free) begin
            push      = 1'b1;
            push_data = {OP_READ_HOST, 3'd0, word1[24:0], 16'd0, word2[15:0]};
        end
    end

    // every answer starts here
    task start_answer(input [7:0] kind, input [15:0] length, input [31:0] first, input [31:0] second,
                      input [31:0] third);
        begin
            answer_type   <= kind;
            answer_len    <= length;
            answer_word0  <= first;
            answer_word1  <= second;
            answer_word2  <= third;
            answer_index  <= 16'd0;
            answer_second <= 1'b0;
            answer_third  <= 1'b0;
            answer_final  <= length == 16'd1;
            main_answer   <= 1'b1;
            read_body     <= 1'b0;
        end
    endtask

    // frame parser
    reg [7:0] report_code;
    reg [2:0] report_channel;

    always @(posedge clk)
        if (rst) begin
            state          <= S_HUNT;
            frame_type     <= 8'd0;
            frame_session  <= 8'd0;
            frame_len      <= 16'd0;
            remaining      <= 16'd0;
            remaining_zero <= 1'b1;
            collect_index  <= 2'd0;
            collect_count  <= 2'd0;
            word0          <= 32'd0;
            word1          <= 32'd0;
            word2          <= 32'd0;
            frame_timeout  <= 32'd131072;
            tx_timeout     <= 32'd16777216;
            cut_pending    <= 1'b0;
            session_open   <= 1'b0;
            session        <= 8'd0;
            session_start  <= 1'b0;
            session_abort  <= 1'b0;
            sreg_en        <= 1'b0;
            sreg_we        <= 1'b0;
            sreg_addr      <= 8'd0;
            sreg_wdata     <= 32'd0;
            bus_req        <= 1'b0;
            bus_we         <= 1'b0;
            bus_addr       <= 16'd0;
            bus_wdata      <= 32'd0;
            answer_type    <= 8'd0;
            answer_len     <= 16'd0;
            answer_word0   <= 32'd0;
            answer_word1   <= 32'd0;
            answer_index   <= 16'd0;
            answer_second  <= 1'b0;
            answer_final   <= 1'b0;
            main_answer    <= 1'b0;
            read_body      <= 1'b0;
            batch_buffer   <= 1'b0;
            batch_dropped  <= 1'b0;
            batch_scale    <= 1'b0;
            batch_addr     <= 13'd0;
            batch_blocks   <= 9'd0;
            check_delay    <= 3'd0;
            report         <= 1'b0;
            report_code    <= 8'd0;
            report_channel <= NO_CHANNEL;
            answer_word2   <= 32'd0;
            answer_third   <= 1'b0;
            session_training <= 32'd0;
        end else begin
            session_start <= 1'b0;
            session_abort <= 1'b0;
            sreg_en       <= 1'b0;
            report        <= 1'b0;
            report_channel <= NO_CHANNEL;

            if (link_cut)
                cut_pending <= 1'b1;

            if (link_lost || tx_lost)
                session_open <= 1'b0;

            if (pop && state != S_HUNT && state != S_TYPE) begin
                remaining      <= remaining - 1'b1;
                remaining_zero <= remaining == 16'd1;
            end

            if (check_delay != 3'd0)
                check_delay <= check_delay - 1'b1;

            case (state)
                S_HUNT: begin
                    cut_pending <= 1'b0;
                    if (pop && word == SYNC_WORD)
                        state <= S_TYPE;
                end

                S_TYPE:
                    if (pop) begin
                        frame_type     <= word[31:24];
                        frame_session  <= word[23:16];
                        frame_len      <= word[15:0];
                        remaining      <= word[15:0];
                        remaining_zero <= word[15:0] == 16'd0;
                        collect_index  <= 2'd0;
                        check_delay    <= 3'd4;
                        if (word[31:24] == T_SESSION) begin
                            if (word[15:0] == 16'd0) begin
                                bus_we   <= 1'b0;
                                bus_addr <= USB_TRAIN;
                                state    <= S_TRAIN_START;
                            end else begin
                                report      <= session_open;
                                report_code <= E_BAD_FRAME;
                                state       <= S_SKIP;
                            end
                        end else if (!session_open || word[23:16] != session) begin
                            state <= (word[15:0] == 16'd0) ? S_HUNT : S_SKIP;
                        end else begin
                            state <= S_COLLECT;
                            case (word[31:24])
                                T_REG_WRITE: collect_count <= 2'd2;
                                T_REG_READ:  collect_count <= 2'd1;
                                T_LOAD:      collect_count <= 2'd2;
                                T_READBACK:  collect_count <= 2'd3;
                                default:     collect_count <= 2'd1;
                            endcase
                            case (word[31:24])
                                T_REG_WRITE: if (word[15:0] != 16'd2) state <= S_SKIP;
                                T_REG_READ:  if (word[15:0] != 16'd1) state <= S_SKIP;
                                T_LOAD:      if (word[15:0] <  16'd3) state <= S_SKIP;
                                T_READBACK:  if (word[15:0] != 16'd3) state <= S_SKIP;
                                T_BATCH:     if (word[15:0] < 16'd34) state <= S_SKIP;
                                default:     state <= S_SKIP;
                            endcase
                            case (word[31:24])
                                T_REG_WRITE: report <= word[15:0] != 16'd2;
                                T_REG_READ:  report <= word[15:0] != 16'd1;
                                T_LOAD:      report <= word[15:0] <  16'd3;
                                T_READBACK:  report <= word[15:0] != 16'd3;
                                T_BATCH:     report <= word[15:0] < 16'd34;
                                default:     report <= 1'b1;
                            endcase
                            report_code <= E_BAD_FRAME;
                        end
                    end

                S_SKIP:
                    if (remaining_zero)
                        state <= S_HUNT;

                S_COLLECT:
                    if (pop) begin
                        case (collect_index)
                            2'd0:    word0 <= word;
                            2'd1:    word1 <= word;
                            default: word2 <= word;
                        endcase
                        collect_index <= collect_index + 1'b1;
                        if (collect_index + 1'b1 == collect_count) begin
                            if (check_delay < 3'd2)
                                check_delay <= 3'd2;
                            state <= S_CHECK;
                        end
                    end

                S_CHECK:
                    if (check_delay == 3'd0)
                        case (frame_type)
                            T_REG_WRITE, T_REG_READ:
                                state <= S_REG;
                            T_LOAD:
                                if (load_ok && sdram_untrained) begin
                                    report         <= 1'b1;
                                    report_code    <= E_NOT_TRAINED;
                                    report_channel <= {1'b0, channel};
                                    state          <= S_SKIP;
                                end else if (load_ok) begin
                                    state <= S_LOAD;
                                end else begin
                                    report      <= 1'b1;
                                    report_code <= E_BAD_FRAME;
                                    state       <= S_SKIP;
                                end
                            T_READBACK:
                                if (read_ok && sdram_untrained) begin
                                    report         <= 1'b1;
                                    report_code    <= E_NOT_TRAINED;
                                    report_channel <= {1'b0, channel};
                                    state          <= S_SKIP;
                                end else if (read_ok) begin
                                    state <= S_READ_CMD;
                                end else begin
                                    report      <= 1'b1;
                                    report_code <= E_BAD_FRAME;
                                    state       <= S_SKIP;
                                end
                            default:
                                if (!batch_length_ok || !header_ok) begin
                                    report      <= 1'b1;
                                    report_code <= E_BAD_FRAME;
                                    state       <= S_SKIP;
                                end else if (target_busy) begin
                                    report      <= 1'b1;
                                    report_code <= E_BATCH_BUSY;
                                    state       <= S_SKIP;
                                end else if (!abort) begin
                                    batch_buffer  <= target;
                                    batch_dropped <= 1'b0;
                                    batch_scale   <= 1'b0;
                                    batch_addr    <= 13'd0;
                                    batch_blocks  <= batch_quotient;
                                    state         <= S_BATCH;
                                end
                        endcase

                S_REG:
                    if (bus_reg) begin
                        bus_we    <= frame_type == T_REG_WRITE;
                        bus_addr  <= reg_address;
                        bus_wdata <= word1;
                        state     <= S_BUS_START;
                    end else if (seq_reg) begin
                        sreg_en    <= 1'b1;
                        sreg_we    <= frame_type == T_REG_WRITE;
                        sreg_addr  <= reg_address[7:0];
                        sreg_wdata <= word1;
                        state      <= S_SREG;
                    end else if (frame_type == T_REG_WRITE) begin
                        if (reg_address == 16'h000B)
                            frame_timeout <= word1;
                        if (reg_address == 16'h000C)
                            tx_timeout <= word1;
                        state <= S_HUNT;
                    end else begin
                        start_answer(A_REG_DATA, 16'd2, {16'd0, reg_address}, local_reg ? local_rdata : UNMAPPED, 32'd0);
                        state <= S_ANSWER;
                    end

                S_SREG:
                    state <= S_SREG_TAKE;

                S_SREG_TAKE:
                    if (sreg_we) begin
                        state <= S_HUNT;
                    end else begin
                        start_answer(A_REG_DATA, 16'd2, {16'd0, reg_address}, sreg_rdata, 32'd0);
                        state <= S_ANSWER;
                    end

                // the request stays up until the bus has answered, even after a link loss, so the
                // bus side never sees a request change under it.
                S_BUS_START:
                    if (!bus_ack) begin
                        bus_req <= 1'b1;
                        state   <= S_BUS_WAIT;
                    end

                S_BUS_WAIT:
                    if (bus_ack) begin
                        bus_req <= 1'b0;
                        if (bus_we) begin
                            state <= S_HUNT;
                        end else begin
                            start_answer(A_REG_DATA, 16'd2, {16'd0, bus_addr}, bus_rdata, 32'd0);
                            state <= S_ANSWER;
                        end
                    end

                S_LOAD: begin
                    if (pop)
                        word1 <= word1 + 1'b1;
                    if (remaining_zero)
                        state <= S_HUNT;
                end

                S_READ_CMD:
                    if (cmd_free) begin
                        start_answer(A_READ_DATA, word2[15:0] + 16'd2, word0, word1, 32'd0);
                        state <= S_READ_DATA;
                    end

                S_READ_DATA:
                    if (answer_take) begin
                        answer_index  <= answer_index + 1'b1;
                        answer_second <= 1'b1;
                        answer_final  <= answer_index + 16'd2 == answer_len;
                        read_body     <= answer_second;
                        if (ans_last) begin
                            main_answer <= 1'b0;
                            state       <= S_HUNT;
                        end
                    end

                S_BATCH: begin
                    if (pop) begin
                        if (!batch_scale && batch_addr == {last_block, 5'd31}) begin
                            batch_scale <= 1'b1;
                            batch_addr  <= 13'd0;
                        end else begin
                            batch_addr <= batch_addr + 1'b1;
                        end
                    end
                    if (abort)
                        batch_dropped <= 1'b1;
                    if (remaining_zero) begin
                        if (batch_dropped || abort) begin
                            state <= S_HUNT;
                        end else begin
                            start_answer(A_BATCH_ACK, 16'd1, word0, 32'd0, 32'd0);
                            state <= S_ANSWER;
                        end
                    end
                end

                S_ANSWER:
                    if (answer_take) begin
                        answer_index  <= answer_index + 1'b1;
                        answer_second <= 1'b1;
                        answer_third  <= answer_second;
                        answer_final  <= answer_index + 16'd2 == answer_len;
                        if (ans_last) begin
                            main_answer <= 1'b0;
                            state       <= S_HUNT;
                        end
                    end

                // the training words are read from the register bus ahead of the abort, so the
                // session opens as soon after the abort as before
                S_TRAIN_START:
                    if (!bus_ack) begin
                        bus_req <= 1'b1;
                        state   <= S_TRAIN_WAIT;
                    end

                S_TRAIN_WAIT:
                    if (bus_ack) begin
                        bus_req <= 1'b0;
                        if (stop_read) begin
                            state <= S_HUNT;
                        end else if (bus_addr == USB_TRAIN) begin
                            session_training[15:0] <= {5'd0, bus_rdata[10:0]};
                            bus_addr               <= SDRAM_TRAIN;
                            state                  <= S_TRAIN_START;
                        end else begin
                            session_training[31:16] <= {5'd0, bus_rdata[10:0]};
                            state                   <= S_SESSION;
                        end
                    end

                // the new session opens only after the sequencer has raised and dropped its abort,
                // so nothing of the aborted work can follow the acknowledge.
                S_SESSION: begin
                    session_start <= 1'b1;
                    session_abort <= 1'b1;
                    state         <= S_ABORT_RISE;
                end

                S_ABORT_RISE:
                    if (abort)
                        state <= S_ABORT_FALL;

                // the sequencer may still owe the old session a halt's ERROR frame or queued events
                S_ABORT_FALL:
                    if (!abort && !frames_owed) begin
                        sreg_en   <= 1'b1;
                        sreg_we   <= 1'b0;
                        sreg_addr <= 8'h05;
                        state     <= S_STATUS;
                    end

                S_STATUS:
                    state <= S_STATUS_TAKE;

                S_STATUS_TAKE: begin
                    session      <= frame_session;
                    session_open <= 1'b1;
                    start_answer(A_SESSION_ACK, 16'd3, DESIGN_ID, sreg_rdata, session_training);
                    state <= S_ANSWER;
                end

                default:
                    state <= S_HUNT;
            endcase

            // receive timeout
            if (timed_out) begin
                report      <= session_open;
                report_code <= E_FRAME_CUT;
                state       <= S_HUNT;
            end

            // a link loss ends the frame in progress at once. the states that hold a handshake
            // finish it first, and a read-back still takes every returned word.
            if (stop_read && (partial || state == S_HUNT || state == S_CHECK
                              || state == S_SESSION || state == S_ABORT_RISE || state == S_ABORT_FALL
                              || state == S_STATUS || state == S_STATUS_TAKE))
                state <= S_HUNT;
        end

    // buffer states
    integer index;

    always @(posedge clk)
        if (rst) begin
            for (index = 0; index < 2; index = index + 1) begin
                buffer_state[index]  <= B_EMPTY;
                buffer_seq[index]    <= 8'd0;
                buffer_blocks[index] <= 9'd0;
                free_seq[index]      <= 8'd0;
            end
            free_pending <= 2'b00;
        end else begin
            for (index = 0; index < 2; index = index + 1)
                if (buf_release[index] && buffer_state[index] == B_FULL) begin
                    buffer_state[index] <= B_EMPTY;
                    free_pending[index] <= 1'b1;
                    free_seq[index]     <= buffer_seq[index];
                end

            if (state == S_CHECK && frame_type == T_BATCH && check_delay == 3'd0 && batch_length_ok && header_ok
                    && !target_busy && !abort)
                buffer_state[target] <= B_FILLING;

            if (state == S_BATCH && remaining_zero && !batch_dropped && !abort) begin
                buffer_state[batch_buffer]  <= B_FULL;
                buffer_seq[batch_buffer]    <= word0[7:0];
                buffer_blocks[batch_buffer] <= batch_blocks;
            end

            if (state == S_BATCH && (timed_out || (stop_read && partial)))
                buffer_state[batch_buffer] <= B_EMPTY;

            if (free_active && ans_ready && free_index)
                free_pending[free_buffer] <= 1'b0;

            if (abort) begin
                buffer_state[0] <= B_EMPTY;
                buffer_state[1] <= B_EMPTY;
                free_pending    <= 2'b00;
            end
        end

    // BUFFER_FREE frames go out between the parser's own answers
    always @(posedge clk)
        if (rst) begin
            free_active <= 1'b0;
            free_buffer <= 1'b0;
            free_index  <= 1'b0;
        end else if (free_active) begin
            if (ans_ready) begin
                free_index <= !free_index;
                if (free_index)
                    free_active <= 1'b0;
            end
        end else if (free_pending != 2'b00 && !main_answer && !abort) begin
            free_active <= 1'b1;
            free_buffer <= !free_pending[0];
            free_index  <= 1'b0;
        end

    // activation writes
    always @(posedge clk)
        if (rst) begin
            act_wr_en    <= 1'b0;
            act_wr_buf   <= 1'b0;
            act_wr_scale <= 1'b0;
            act_wr_addr  <= 13'd0;
            act_wr_data  <= 32'd0;
        end else begin
            act_wr_en    <= pop && state == S_BATCH && !batch_dropped && !abort;
            act_wr_buf   <= batch_buffer;
            act_wr_scale <= batch_scale;
            act_wr_addr  <= batch_addr;
            act_wr_data  <= word;
        end

    // host events, held until the sequencer takes them
    always @(posedge clk)
        if (rst) begin
            host_err_valid   <= 1'b0;
            host_err_code    <= 8'd0;
            host_err_channel <= NO_CHANNEL;
        end else if (report) begin
            host_err_valid   <= session_open;
            host_err_code    <= report_code;
            host_err_channel <= report_channel;
        end else if (host_err_ready) begin
            host_err_valid   <= 1'b0;
        end

endmodule
