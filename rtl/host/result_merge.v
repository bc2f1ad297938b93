module result_merge (
    input  wire         clk,
    input  wire         rst,

    input  wire         session_open,
    input  wire [7:0]   session,
    input  wire         session_start,
    input  wire         link_lost,
    input  wire         usb_reset,
    input  wire [31:0]  tx_timeout,
    output reg          tx_lost,

    input  wire [3:0]   res_valid,
    output wire [3:0]   res_ready,
    input  wire [127:0] res_data,
    input  wire [3:0]   res_last,
    input  wire [63:0]  res_len,
    input  wire [3:0]   res_top1,

    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,
    /* verilator lint_on SYMRSVDWORD */
    input  wire         top1_alloc,
    input  wire [1:0]   top1_alloc_entry,
    input  wire [3:0]   top1_alloc_mask,
    input  wire [31:0]  top1_alloc_tag,
    output reg          top1_free,

    input  wire         evt_valid,
    output wire         evt_ready,
    input  wire [7:0]   evt_type,
    input  wire [2:0]   evt_len,
    input  wire [31:0]  evt_data0,
    input  wire [31:0]  evt_data1,
    input  wire [31:0]  evt_data2,
    input  wire [31:0]  evt_data3,

    input  wire         ans_valid,
    output wire         ans_ready,
    input  wire [7:0]   ans_type,
    input  wire [15:0]  ans_len,
    input  wire [31:0]  ans_data,
    input  wire         ans_last,

    output reg          tx_wr_en,
    output reg  [31:0]  tx_wr_data,
    input  wire [9:0]   tx_wr_free,

    output reg          drain_req,
    input  wire         drain_ack
);

    localparam SYNC_WORD   = 32'h5AA5C33C;
    localparam TYPE_RESULT = 8'h84;
    localparam TYPE_TOP1   = 8'h89;
    localparam SRC_EVT     = 3'd4;
    localparam SRC_ANS     = 3'd5;
    localparam SRC_TOP1    = 3'd6;

    localparam S_IDLE = 2'd0;
    localparam S_SYNC = 2'd1;
    localparam S_HEAD = 2'd2;
    localparam S_BODY = 2'd3;

    reg  [1:0]  state;
    reg  [2:0]  source;
    reg  [2:0]  last_source;
    reg  [7:0]  frame_type;
    reg  [15:0] frame_len;
    reg  [7:0]  frame_session;
    reg  [2:0]  evt_index;

    wire drain_done;
    sync_bits drain_ack_sync (.clk(clk), .rst(rst), .in(drain_ack), .out(drain_done));

    // full is taken from a registered copy of wr_free, and the write itself is registered, so up
    // to two words are on their way that wr_free does not show yet. three free entries are required.
    reg tx_wr_full;

    always @(posedge clk)
        tx_wr_full <= rst || tx_wr_free < 10'd3;

    // the lost conditions are registered once more for timing. the session flag is not, so the
    // first word of SESSION_ACK is not dropped.
    reg  lost_any;
    wire dropping = !session_open || lost_any;
    wire blocked  = drain_req || drain_done;

    always @(posedge clk)
        lost_any <= rst || tx_lost || link_lost || usb_reset;

    // top-1 frame of the head entry, kept whole while it is sent
    wire         top1_request;
    reg  [287:0] top1_frame;
    reg  [3:0]   top1_count;

    // payload word of the selected source. handover words never reach the transmitter.
    wire [6:0] request = {top1_request, ans_valid, evt_valid, res_valid & ~res_top1};

    reg        src_valid;
    reg [31:0] src_data;
    reg        src_last;

    always @(*) begin
        case (source)
            3'd0, 3'd1, 3'd2, 3'd3: begin
                src_valid = res_valid[source[1:0]];
                src_data  = res_data[32 * source[1:0] +: 32];
                src_last  = res_last[source[1:0]];
            end
            SRC_TOP1: begin
                src_valid = 1'b1;
                src_data  = top1_frame[31:0];
                src_last  = top1_count == 4'd8;
            end
            SRC_EVT: begin
                src_valid = evt_valid;
                case (evt_index[1:0])
                    2'd0:    src_data = evt_data0;
                    2'd1:    src_data = evt_data1;
                    2'd2:    src_data = evt_data2;
                    default: src_data = evt_data3;
                endcase
                src_last = evt_index == evt_len - 1'b1;
            end
            default: begin
                src_valid = ans_valid;
                src_data  = ans_data;
                src_last  = ans_last;
            end
        endcase
    end

    // round robin, one whole frame per grant
    reg  [6:0] mid_frame;
    reg [2:0] grant;
    reg       grant_any;
    integer   step;
    reg [2:0] candidate;

    always @(*) begin
        grant     = 3'd0;
        grant_any = 1'b0;
        candidate = last_source;
        for (step = 0; step < 7; step = step + 1) begin
            candidate = (candidate == 3'd6) ? 3'd0 : candidate + 1'b1;
            if (!grant_any && request[candidate] && !mid_frame[candidate]) begin
                grant     = candidate;
                grant_any = 1'b1;
            end
        end
    end

    reg [7:0]  source_type;
    reg [15:0] source_len;

    always @(*)
        case (source)
            3'd0, 3'd1, 3'd2, 3'd3: begin
                source_type = TYPE_RESULT;
                source_len  = res_len[16 * source[1:0] +: 16];
            end
            SRC_TOP1: begin
                source_type = TYPE_TOP1;
                source_len  = 16'd9;
            end
            SRC_EVT: begin
                source_type = evt_type;
                source_len  = {13'd0, evt_len};
            end
            default: begin
                source_type = ans_type;
                source_len  = ans_len;
            end
        endcase

    // a source whose frame was cut keeps its remaining words. they are taken and dropped before
    // the source is granted again, so the host never sees a fragment. ready does not depend on
    // valid, which keeps the sources' valid logic out of the ready path.
    wire       body_open = (state == S_BODY) && !tx_wr_full;
    wire       body_word = body_open && src_valid;
    reg  [6:0] ready;

    always @(*) begin
        ready = rst ? 7'd0 : dropping ? 7'b1111111 : mid_frame;
        if (!rst && !dropping && state == S_BODY)
            ready[source] = !tx_wr_full;
    end

    wire [6:0] take = ready & request;
    wire [3:0] intake_ready;

    assign res_ready = (res_top1 & intake_ready) | (~res_top1 & ready[3:0]);
    assign ans_ready = ready[SRC_ANS];
    wire evt_empty = (state == S_HEAD) && !tx_wr_full && source == SRC_EVT && frame_len == 16'd0;

    assign evt_ready = !rst && (dropping ? evt_valid
                                         : (evt_empty || (body_word && source == SRC_EVT && src_last)));

    always @(posedge clk)
        if (rst) begin
            tx_wr_en   <= 1'b0;
            tx_wr_data <= 32'd0;
        end else begin
            tx_wr_en   <= !dropping && !tx_wr_full && (state == S_SYNC || state == S_HEAD || body_word);
            tx_wr_data <= (state == S_SYNC) ? SYNC_WORD :
                          (state == S_HEAD) ? {frame_type, frame_session, frame_len} : src_data;
        end

    integer index;

    always @(posedge clk)
        if (rst) begin
            mid_frame <= 7'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1)
                if (take[index])
                    mid_frame[index] <= !res_last[index];
            if (take[SRC_ANS])
                mid_frame[SRC_ANS] <= !ans_last;
        end

    // frame sequence
    always @(posedge clk)
        if (rst) begin
            state         <= S_IDLE;
            source        <= 3'd0;
            last_source   <= 3'd6;
            frame_type    <= 8'd0;
            frame_len     <= 16'd0;
            frame_session <= 8'd0;
            evt_index     <= 3'd0;
        end else if (dropping) begin
            state     <= S_IDLE;
            evt_index <= 3'd0;
        end else begin
            case (state)
                S_IDLE:
                    if (!blocked && grant_any) begin
                        source        <= grant;
                        last_source   <= grant;
                        frame_session <= session;
                        evt_index     <= 3'd0;
                        state         <= S_SYNC;
                    end

                S_SYNC: begin
                    frame_type <= source_type;
                    frame_len  <= source_len;
                    if (!tx_wr_full)
                        state <= S_HEAD;
                end

                S_HEAD:
                    if (!tx_wr_full)
                        state <= (frame_len == 16'd0) ? S_IDLE : S_BODY;

                default:
                    if (body_word) begin
                        evt_index <= evt_index + 1'b1;
                        if (src_last)
                            state <= S_IDLE;
                    end
            endcase
        end

    // transmit back-pressure timeout
    reg [31:0] full_cycles;
    reg        waiting;

    always @(posedge clk)
        if (rst) begin
            waiting     <= 1'b0;
            full_cycles <= 32'd0;
            tx_lost     <= 1'b0;
        end else begin
            waiting     <= !dropping && !blocked && tx_wr_full && (state != S_IDLE || request != 7'd0);
            full_cycles <= waiting ? full_cycles + 1'b1 : 32'd0;
            if (session_start)
                tx_lost <= 1'b0;
            else if (waiting && full_cycles >= tx_timeout)
                tx_lost <= 1'b1;
        end

    // the usb side empties the transmit fifo while drain_req is high. frames wait until its
    // acknowledge has dropped again, so no word of a new frame is drained.
    always @(posedge clk)
        if (rst)
            drain_req <= 1'b0;
        else if (tx_lost)
            drain_req <= 1'b1;
        else if (drain_done)
            drain_req <= 1'b0;

    // handover intake, one whole handover at a time, whatever the output does
    reg       intake_busy;
    reg [1:0] intake_channel;
    reg [3:0] intake_count;
    reg       intake_cut;
    reg [1:0] intake_entry;
    reg [15:0] pair_index;

    wire [3:0] handover_request = res_valid & res_top1;
    wire       intake_take = intake_busy && res_valid[intake_channel] && res_top1[intake_channel];
    wire [31:0] intake_word = res_data[32 * intake_channel +: 32];

    assign intake_ready = (rst || !intake_busy) ? 4'd0 : 4'b0001 << intake_channel;

    reg [1:0] intake_grant;
    reg [1:0] intake_candidate;
    reg       intake_found;
    integer   intake_step;

    always @(*) begin
        intake_grant     = intake_channel;
        intake_candidate = intake_channel;
        intake_found     = 1'b0;
        for (intake_step = 0; intake_step < 4; intake_step = intake_step + 1) begin
            intake_candidate = intake_candidate + 2'd1;
            if (!intake_found && handover_request[intake_candidate]) begin
                intake_grant = intake_candidate;
                intake_found = 1'b1;
            end
        end
    end

    // a handover open at the rise of abort, or begun while it is high, is read to its last word
    // and dropped, because its channel may send the rest after abort has fallen
    always @(posedge clk)
        if (rst) begin
            intake_busy    <= 1'b0;
            intake_channel <= 2'd3;
            intake_count   <= 4'd0;
            intake_cut     <= 1'b0;
            intake_entry   <= 2'd0;
            pair_index     <= 16'd0;
        end else if (!intake_busy) begin
            if (|handover_request) begin
                intake_busy    <= 1'b1;
                intake_channel <= intake_grant;
                intake_count   <= 4'd0;
                intake_cut     <= abort;
            end
        end else begin
            if (abort)
                intake_cut <= 1'b1;
            if (intake_take) begin
                intake_count <= intake_count + 4'd1;
                if (intake_count == 4'd0)
                    intake_entry <= intake_word[1:0];
                if (intake_count[0])
                    pair_index <= intake_word[15:0];
                if (res_last[intake_channel])
                    intake_busy <= 1'b0;
            end
        end

    // entry table
    reg  [3:0]  allocated;
    reg  [3:0]  complete;
    reg  [15:0] entry_mask;
    reg  [15:0] handed;
    reg  [127:0] entry_tag;
    reg  [31:0] best_key [0:15];
    reg  [31:0] best_value [0:15];
    reg  [15:0] best_index [0:15];
    reg  [1:0]  head;

    // pair pipeline: capture, read and key, compare and write
    reg        capture_valid;
    reg [31:0] capture_value;
    reg [15:0] capture_index;
    reg [3:0]  capture_slot;
    reg [1:0]  capture_channel;
    reg        capture_last;
    reg        capture_cut;

    reg        compare_valid;
    reg [31:0] compare_key;
    reg [31:0] compare_value;
    reg [15:0] compare_index;
    reg [3:0]  compare_slot;
    reg [1:0]  compare_channel;
    reg        compare_last;
    reg        compare_cut;
    reg        compare_empty;
    reg [31:0] stored_key;
    reg [15:0] stored_index;

    // order key, NaN above every number and -0 equal to +0
    wire [31:0] capture_order;

    order_key capture_key_of (.value(capture_value), .key(capture_order));

    always @(posedge clk)
        if (rst) begin
            capture_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            capture_valid <= intake_take && intake_count != 4'd0 && !intake_count[0];
            compare_valid <= capture_valid;
        end

    always @(posedge clk) begin
        capture_value   <= intake_word;
        capture_index   <= pair_index;
        capture_slot    <= {intake_entry, intake_count[2:1] - 2'd1};
        capture_channel <= intake_channel;
        capture_last    <= res_last[intake_channel];
        capture_cut     <= intake_cut || abort;

        compare_key     <= capture_order;
        compare_value   <= capture_value;
        compare_index   <= capture_index;
        compare_slot    <= capture_slot;
        compare_channel <= capture_channel;
        compare_last    <= capture_last;
        compare_cut     <= capture_cut || abort;
        compare_empty   <= handed[4 * capture_slot[3:2] +: 4] == 4'd0;
        stored_key      <= best_key[capture_slot];
        stored_index    <= best_index[capture_slot];
    end

    // ties go to the lower row, so the inverted index breaks them in one compare
    wire pair_wins = {compare_key, ~compare_index} > {stored_key, ~stored_index};
    wire pair_takes = compare_valid && !compare_cut && !abort;

    always @(posedge clk)
        if (pair_takes && (compare_empty || pair_wins)) begin
            best_key[compare_slot]   <= compare_key;
            best_value[compare_slot] <= compare_value;
            best_index[compare_slot] <= compare_index;
        end

    // output of the head entry
    wire top1_sent  = !dropping && body_word && source == SRC_TOP1 && src_last;
    wire top1_drop  = dropping && !abort && complete[head];
    wire top1_sending = state != S_IDLE && source == SRC_TOP1;
    reg  top1_stale;
    wire head_taken = !abort && ((top1_sent && !top1_stale) || top1_drop);

    // the request is registered for timing. it is withheld for a cycle after each take, so it never
    // shows the entry just freed, and a grant in the cycle abort rises sends a whole, stale frame.
    reg top1_ready;

    always @(posedge clk)
        if (rst || abort)
            top1_ready <= 1'b0;
        else
            top1_ready <= complete[head] && !head_taken;

    assign top1_request = top1_ready;

    integer entry;

    always @(posedge clk)
        if (rst || abort) begin
            allocated <= 4'd0;
            complete  <= 4'd0;
            handed    <= 16'd0;
            head      <= 2'd0;
            top1_free <= 1'b0;
        end else begin
            top1_free <= head_taken;
            if (head_taken) begin
                allocated[head] <= 1'b0;
                head            <= head + 2'd1;
            end
            if (top1_alloc) begin
                allocated[top1_alloc_entry]             <= 1'b1;
                handed[4 * top1_alloc_entry +: 4]       <= 4'd0;
                entry_mask[4 * top1_alloc_entry +: 4]   <= top1_alloc_mask;
                entry_tag[32 * top1_alloc_entry +: 32]  <= top1_alloc_tag;
            end
            if (pair_takes && compare_last)
                handed[4 * compare_slot[3:2] + {2'd0, compare_channel}] <= 1'b1;
            for (entry = 0; entry < 4; entry = entry + 1)
                complete[entry] <= allocated[entry] && handed[4 * entry +: 4] == entry_mask[4 * entry +: 4]
                                && !(head_taken && head == entry[1:0]);
        end

    // the frame is copied when it is granted, so it leaves whole even if an abort clears its entry
    wire [287:0] head_frame = {best_value[{head, 2'd3}], 16'd0, best_index[{head, 2'd3}],
                               best_value[{head, 2'd2}], 16'd0, best_index[{head, 2'd2}],
                               best_value[{head, 2'd1}], 16'd0, best_index[{head, 2'd1}],
                               best_value[{head, 2'd0}], 16'd0, best_index[{head, 2'd0}],
                               entry_tag[32 * head +: 32]};
    wire top1_shift = body_word && source == SRC_TOP1;

    always @(posedge clk)
        if (rst)
            top1_stale <= 1'b0;
        else
            top1_stale <= abort || (top1_sending && top1_stale);

    always @(posedge clk)
        if (!top1_sending) begin
            top1_frame <= head_frame;
            top1_count <= 4'd0;
        end else if (top1_shift) begin
            top1_frame <= {32'd0, top1_frame[287:32]};
            top1_count <= top1_count + 4'd1;
        end

`ifndef SYNTHESIS
    // +sweep_report lists the rises of abort by the number of handover words already taken
    reg        abort_seen;
    integer    handover_met [0:9];
    integer    word;
    wire [3:0] handover_word = intake_busy ? intake_count : 4'd9;

    initial
        for (word = 0; word < 10; word = word + 1)
            handover_met[word] = 0;

    always @(posedge clk) begin
        abort_seen <= abort;
        if (!rst && abort && !abort_seen)
            handover_met[handover_word] <= handover_met[handover_word] + 1;
    end

    final
        if ($test$plusargs("sweep_report"))
            for (word = 0; word < 10; word = word + 1)
                if (handover_met[word] != 0) begin
                    if (word == 9)
                        $display("sweep: abort met no open handover, %0d times", handover_met[word]);
                    else
                        $display("sweep: abort met handover word %0d, %0d times", word, handover_met[word]);
                end
`endif

endmodule
