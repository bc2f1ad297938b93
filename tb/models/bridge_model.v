`timescale 1ns / 1ps

module bridge_model #(
    parameter HOST_WORDS = 1 << 20,
    parameter EXPECT_WORDS = 1 << 20,
    parameter MAX_RECORDS = 1 << 16,
    parameter RX_DEPTH = 1024,
    parameter TX_DEPTH = 1024
) (
    output reg         usb_clk = 1'b0,
    inout       [31:0] usb_data,
    inout        [3:0] usb_be,
    output reg         usb_rxf_n = 1'b1,
    output reg         usb_txe_n = 1'b1,
    input              usb_rd_n,
    input              usb_wr_n,
    input              usb_oe_n,
    input              usb_rst_n,
    output reg         board_rst_n = 1'b1,
    output reg         done = 1'b0
);

    import tb_control::*;

    localparam [31:0] SYNC = 32'h5AA5_C33C;
    localparam [7:0] RESULT = 8'h84;
    localparam [7:0] NOTIFY = 8'h85;
    localparam [7:0] ERROR = 8'h86;
    localparam [7:0] TOP1 = 8'h89;
    localparam [7:0] REG_DATA = 8'h82;
    localparam [7:0] READ_DATA = 8'h83;
    localparam [7:0] BATCH_ACK = 8'h87;
    localparam [7:0] BUFFER_FREE = 8'h88;

    integer passed = 0;
    integer failed = 0;
    integer frames_received = 0;
    integer words_sent = 0;
    integer words_received = 0;
    integer protocol_errors = 0;
    integer mismatches_shown = 0;

    // settings
    real    period = 10.0;
    real    t_co = 3.0;
    real    tco_min = 2.5;
    real    tco_max = 4.5;
    real    flight = 0.35;
    integer window_zero = 0;
    integer fourstate = 0;
    real    wait_limit = 2000000.0;
    real    settle = 2000.0;
    integer corrupt_at = -1;
    integer trace = 0;
    reg     link_acked = 1'b0;
    integer given;
    integer period_ps;
    string  case_dir;

    initial begin
        case_dir = "";
        given = $value$plusargs("case=%s", case_dir);
        given = $value$plusargs("bridge_tco_min_ns=%f", tco_min);
        given = $value$plusargs("bridge_tco_max_ns=%f", tco_max);
        given = $value$plusargs("bridge_flight_ns=%f", flight);
        if (!$value$plusargs("bridge_tco_ns=%f", t_co) && (t_co < tco_min || t_co > tco_max))
            t_co = (tco_min + tco_max) / 2.0;
        if ($test$plusargs("bridge_window_zero"))
            window_zero = 1;
        if ($test$plusargs("fourstate"))
            fourstate = 1;
        given = $value$plusargs("wait_limit_ns=%f", wait_limit);
        given = $value$plusargs("settle_ns=%f", settle);
        given = $value$plusargs("corrupt_expect=%d", corrupt_at);
        if ($test$plusargs("bridge_trace"))
            trace = 1;
        if ($value$plusargs("usb_period_ps=%d", period_ps))
            period = period_ps / 1000.0;
    end

    // a disturbance during the first pass, after which the whole script and its records run again
    integer disturb_op = -1;
    integer disturb_arg = 0;
    integer disturb_at = -1;
    real    disturb_quiet = 2000000.0;
    integer frames_discarded = 0;
    reg     disturbed = 1'b0;
    reg     discarding = 1'b0;

    // with +first_access the script starts again while the card's receive side is still in reset, so
    // the next frame waits in the bridge when the reset ends
    integer first_access = 0;

    initial begin
        given = $value$plusargs("disturb_op=%d", disturb_op);
        given = $value$plusargs("disturb_arg=%d", disturb_arg);
        given = $value$plusargs("disturb_at_frames=%d", disturb_at);
        given = $value$plusargs("disturb_quiet_ns=%f", disturb_quiet);
        given = $value$plusargs("first_access=%d", first_access);
    end

    reg     pass_done;

    // bridge clock, stopped by the script
    reg clock_run = 1'b1;

    // clock stops at a strobe (operations 9 and 10)
    integer strobe_armed = 0;
    integer strobe_left = 0;
    integer strobe_stops = 0;
    integer stale_reads = 0;
    integer stale_writes = 0;
    integer words_dropped = 0;
    real    strobe_stop_ns = 100000.0;
    reg     strobe_restarted = 1'b0;
    reg     dropping_frame = 1'b0;

    initial given = $value$plusargs("strobe_stop_ns=%f", strobe_stop_ns);

    always begin
        #(period / 2.0);
        if (clock_run)
            usb_clk = !usb_clk;
        else
            usb_clk = 1'b0;
    end

    // receive buffer, host to card
    reg [31:0] rx_buffer [0:RX_DEPTH-1];
    integer    rx_head = 0;
    integer    rx_count = 0;
    reg [31:0] host_word;
    reg        host_word_valid = 1'b0;

    // transmit buffer, card to host
    reg [31:0] tx_buffer [0:TX_DEPTH-1];
    integer    tx_head = 0;
    integer    tx_count = 0;
    integer    cycle = 0;
    integer    stall_until = 0;
    integer    tx_release = TX_DEPTH / 2;
    reg        tx_blocked = 1'b0;

    initial given = $value$plusargs("bridge_tx_release=%d", tx_release);

    // the bridge's own outputs change t_co after its clock edge, and the card's input registers see
    // them through the views below
    reg [31:0] data_out = 32'h0;
    reg        rxf_state = 1'b1;
    reg        txe_state = 1'b1;
    reg [31:0] data_view = 32'h0;
    wire       bridge_drives = !usb_oe_n && usb_rst_n === 1'b1;

    assign usb_data = bridge_drives ? data_view : 32'hzzzz_zzzz;
    assign usb_be   = bridge_drives ? 4'hF : 4'hz;

    // card input register: buffer 0.921 to 0.970 ns, setup 0.317 ns and hold 0.258 ns, the timing
    // database figures of the bridge budget. a word launched at an edge is unknown to a register that
    // samples from window_open to window_close after that edge, and valid until the next one opens.
    real window_open;
    real window_close;

    initial begin
        #0;
        window_open = tco_min + flight + 0.921 - 0.258;
        window_close = tco_max + flight + 0.970 + 0.317;
        if (t_co < tco_min || t_co > tco_max || window_close - window_open >= period) begin
            failed = failed + 1;
            $display("ERROR bridge figures: tCO %0.3f ns outside %0.3f to %0.3f ns, or no valid window", t_co,
                     tco_min, tco_max);
        end
        $display("bridge: tCO %0.3f to %0.3f ns, flight %0.3f ns, inputs unknown %0.3f to %0.3f ns after the bridge edge%0s",
                 tco_min, tco_max, flight, window_open, window_close, window_zero ? ", every word corrupt" : "");
    end

    function [31:0] corrupt(input [31:0] word);
        corrupt = fourstate ? 32'hxxxx_xxxx : ~word;
    endfunction

    // a flag that does not change stays valid, one that changes is seen at its old value.
    // bridge_window_zero corrupts the data of every word but leaves the flags valid.
    task automatic present(input [31:0] word, input reg rxf, input reg txe);
        begin
            #(window_open);
            data_view = corrupt(word);
            if (rxf !== usb_rxf_n)
                usb_rxf_n = fourstate ? 1'bx : !rxf;
            if (txe !== usb_txe_n)
                usb_txe_n = fourstate ? 1'bx : !txe;
            #(window_close - window_open);
            if (!window_zero)
                data_view = word;
            usb_rxf_n = rxf;
            usb_txe_n = txe;
        end
    endtask

    // the bridge samples the card's outputs after their clock to output (2.837 to 3.211 ns in the
    // bridge budget) and the flight, so a card edge close to the bridge edge still lands a cycle later
    localparam real CARD_TCO = 3.0;

    reg        rd_n_seen = 1'b1;
    reg        wr_n_seen = 1'b1;
    reg        oe_n_seen = 1'b1;
    reg [31:0] data_seen = 32'h0;
    reg [3:0]  be_seen = 4'h0;

    always @(usb_rd_n) rd_n_seen <= #(CARD_TCO + flight) usb_rd_n;
    always @(usb_wr_n) wr_n_seen <= #(CARD_TCO + flight) usb_wr_n;
    always @(usb_oe_n) oe_n_seen <= #(CARD_TCO + flight) usb_oe_n;
    always @(usb_data) data_seen <= #(CARD_TCO + flight) usb_data;
    always @(usb_be) be_seen <= #(CARD_TCO + flight) usb_be;

    // the card's pins change only at its clock edges, also through a reset
    real    card_edge = -1.0;
    integer pin_changes = 0;

    always @(posedge dut.clk_usb)
        card_edge = $realtime;

    task pin_change(input [8*16-1:0] pin);
        if (card_edge >= 0.0 && $realtime != card_edge) begin
            pin_changes = pin_changes + 1;
            protocol_errors = protocol_errors + 1;
            if (pin_changes <= 5)
                $display("ERROR bridge at %0t: %0s changed %0.3f ns after a clk_usb edge, not at one", $time, pin,
                         $realtime - card_edge);
        end
    endtask

    always @(usb_rd_n) pin_change("usb_rd_n");
    always @(usb_wr_n) pin_change("usb_wr_n");
    always @(usb_oe_n) pin_change("usb_oe_n");

    always @(usb_data)
        if (!bridge_drives && usb_oe_n !== 1'b0)
            pin_change("usb_data");

    // +plant_async_pins presets the strobes at the moment the usb domain reset is asserted, as the
    // release 2.0 reset of the pin registers could, so the check above must report it
    initial
        if ($test$plusargs("plant_async_pins")) begin
            wait (disturbed && usb_side_reset === 1'b0);
            while (!(usb_side_reset === 1'b1 && usb_oe_n === 1'b0))
                @(usb_side_reset or usb_oe_n);
            force usb_rd_n = 1'b1;
            force usb_oe_n = 1'b1;
            $display("negative test: usb_rd_n and usb_oe_n preset at the usb reset assertion, at %0t", $time);
            wait (usb_side_reset === 1'b0);
            release usb_rd_n;
            release usb_oe_n;
        end

    task protocol_error(input [8*64-1:0] text);
        begin
            protocol_errors = protocol_errors + 1;
            if (protocol_errors <= 10)
                $display("ERROR bridge at %0t: %0s", $time, text);
        end
    endtask

    // a word moves at a rising edge where the strobe and the flag are both low
    always @(posedge usb_clk) begin
        cycle = cycle + 1;

        if (usb_rst_n !== 1'b1) begin
            rx_count = 0;
            tx_count = 0;
        end else begin
            if (!rd_n_seen && oe_n_seen)
                protocol_error("usb_rd_n low while usb_oe_n is high");
            if (!wr_n_seen && !oe_n_seen)
                protocol_error("usb_wr_n and usb_oe_n low together");
`ifndef VERILATOR
            if (bridge_drives && !fourstate && usb_data !== data_view)
                protocol_error("card drives usb_data while usb_oe_n is low");
`endif

            if (!rd_n_seen && !oe_n_seen && !rxf_state) begin
                if (trace)
                    $display("bridge %0t: to card %h", $time, rx_buffer[rx_head]);
                if (strobe_armed == 1)
                    strobe_left = strobe_left - 1;
                if (strobe_restarted && usb_side_reset)
                    stale_reads = stale_reads + 1;
                rx_head = (rx_head + 1) % RX_DEPTH;
                rx_count = rx_count - 1;
                words_sent = words_sent + 1;
            end

            if (!wr_n_seen && !txe_state) begin
                if (trace)
                    $display("bridge %0t: from card %h", $time, data_seen);
                if (strobe_armed == 2)
                    strobe_left = strobe_left - 1;
                if (strobe_restarted && usb_side_reset)
                    stale_writes = stale_writes + 1;
                if (^data_seen === 1'bx)
                    protocol_error("usb_data is X or Z in a write");
                if (be_seen !== 4'hF)
                    protocol_error("usb_be is not all ones in a write");
                if (tx_count < TX_DEPTH) begin
                    tx_buffer[(tx_head + tx_count) % TX_DEPTH] = data_seen;
                    tx_count = tx_count + 1;
                end else begin
                    protocol_error("write taken while the transmit buffer is full");
                end
            end

            // the host side moves one word each way per cycle
            if (host_word_valid && rx_count < RX_DEPTH) begin
                rx_buffer[(rx_head + rx_count) % RX_DEPTH] = host_word;
                rx_count = rx_count + 1;
                host_word_valid = 1'b0;
            end
            if (tx_count > 0 && cycle >= stall_until) begin
                host_receive(tx_buffer[tx_head]);
                tx_head = (tx_head + 1) % TX_DEPTH;
                tx_count = tx_count - 1;
            end
        end

        if (strobe_restarted && !usb_side_reset)
            strobe_restarted = 1'b0;

        // once full, the transmit side stays closed until tx_release words have left
        if (tx_count >= TX_DEPTH)
            tx_blocked = 1'b1;
        else if (tx_count <= TX_DEPTH - tx_release)
            tx_blocked = 1'b0;

        rxf_state <= #(t_co) !(usb_rst_n === 1'b1 && rx_count > 0);
        txe_state <= #(t_co) !(usb_rst_n === 1'b1 && !tx_blocked);
        data_out  <= #(t_co) rx_buffer[rx_head];
        fork
            present(rx_buffer[rx_head], !(usb_rst_n === 1'b1 && rx_count > 0), !(usb_rst_n === 1'b1 && !tx_blocked));
        join_none
    end

    // expected frames
    reg [31:0] expect_words [0:EXPECT_WORDS-1];
    integer    record_count = 0;
    integer    record_start [0:MAX_RECORDS-1];
    reg  [8:0] record_flags [0:MAX_RECORDS-1];
    integer    record_length [0:MAX_RECORDS-1];
    integer    record_channel [0:MAX_RECORDS-1];
    reg  [1:0] record_state [0:MAX_RECORDS-1];

    localparam OPEN = 2'd0;
    localparam MATCHED = 2'd1;
    localparam PASSED_OVER = 2'd2;
    localparam FAILED = 2'd3;

    function [8*12-1:0] frame_name(input [7:0] code);
        case (code)
            8'h81: frame_name = "SESSION_ACK";
            8'h82: frame_name = "REG_DATA";
            8'h83: frame_name = "READ_DATA";
            8'h84: frame_name = "RESULT";
            8'h85: frame_name = "NOTIFY";
            8'h86: frame_name = "ERROR";
            8'h87: frame_name = "BATCH_ACK";
            8'h88: frame_name = "BUFFER_FREE";
            8'h89: frame_name = "TOP1";
            default: frame_name = "UNKNOWN";
        endcase
    endfunction

    // negative tests: two expected records change places
    task swap_records(input integer first, input integer second);
        integer value;
        begin
            value = record_start[first];
            record_start[first] = record_start[second];
            record_start[second] = value;
            value = record_length[first];
            record_length[first] = record_length[second];
            record_length[second] = value;
        end
    endtask

    // negative test: the first two TOP1 records change places, which the order check must see
    task swap_top1_records;
        integer record;
        integer first;
        integer second;
        begin
            first = -1;
            second = -1;
            for (record = 0; record < record_count; record = record + 1)
                if (record_flags[record][3]) begin
                    if (first < 0)
                        first = record;
                    else if (second < 0)
                        second = record;
                end
            if (second < 0) begin
                $display("ERROR +reorder_top1 needs two TOP1 records");
            end else begin
                swap_records(first, second);
                $display("negative test: TOP1 records %0d and %0d swapped", first, second);
            end
        end
    endtask

    // negative test: the first BUFFER_FREE record and the NOTIFY record after it change places
    task swap_free_records;
        integer record;
        integer first;
        integer second;
        begin
            first = -1;
            second = -1;
            for (record = 0; record < record_count; record = record + 1)
                if (first < 0 && expect_words[record_start[record] + 2][31:24] == BUFFER_FREE)
                    first = record;
                else if (first >= 0 && second < 0 && expect_words[record_start[record] + 2][31:24] == NOTIFY)
                    second = record;
            if (second < 0) begin
                $display("ERROR +reorder_free needs a BUFFER_FREE record with a NOTIFY record after it");
            end else begin
                swap_records(first, second);
                $display("negative test: BUFFER_FREE record %0d and NOTIFY record %0d swapped", first, second);
            end
        end
    endtask

    task load_expect(output integer ok);
        integer fd;
        integer index;
        integer length;
        begin
            ok = 0;
            fd = $fopen({case_dir, "expect.mem"}, "r");
            if (fd == 0) begin
                $display("ERROR cannot open %0sexpect.mem", case_dir);
            end else begin
                $fclose(fd);
                $readmemh({case_dir, "expect.mem"}, expect_words);
                if (corrupt_at >= 0) begin
                    expect_words[corrupt_at] = expect_words[corrupt_at] ^ 32'h1;
                    $display("negative test: expected word %0d changed to %h", corrupt_at, expect_words[corrupt_at]);
                end
                index = 0;
                while (index < EXPECT_WORDS - 3 && expect_words[index] !== 32'hFFFF_FFFF &&
                       ^expect_words[index] !== 1'bx && record_count < MAX_RECORDS) begin
                    length = 2 + expect_words[index + 2][15:0];
                    record_start[record_count] = index;
                    record_flags[record_count] = expect_words[index][8:0];
                    record_length[record_count] = length;
                    record_channel[record_count] = expect_words[index + 4];
                    record_state[record_count] = OPEN;
                    if (expect_words[index][1] && expect_words[index + 2][31:24] != RESULT)
                        $display("ERROR record %0d is channel-ordered but not a RESULT", record_count);
                    if (expect_words[index][3] != (expect_words[index + 2][31:24] == TOP1))
                        $display("ERROR record %0d is a TOP1 frame without the top-1 order or the reverse", record_count);
                    if (expect_words[index][5] && !answer_type(expect_words[index + 2][31:24]))
                        $display("ERROR record %0d is answer-free but not an answer of the dispatcher", record_count);
                    if (expect_words[index][6] && (!expect_words[index][0] || expect_words[index + 2][31:24] != ERROR))
                        $display("ERROR record %0d is a halt alternative but not an optional ERROR", record_count);
                    record_count = record_count + 1;
                    index = index + 1 + length;
                end
                if (expect_words[index] === 32'hFFFF_FFFF)
                    ok = 1;
                else
                    $display("ERROR expect.mem has no end marker where record %0d would start", record_count);
                if ($test$plusargs("reorder_top1"))
                    swap_top1_records;
                if ($test$plusargs("reorder_free"))
                    swap_free_records;
            end
        end
    endtask

    // host side frame parser
    reg [31:0] frame [0:65537];
    integer    frame_words = 0;
    integer    frame_length = 0;
    integer    stray_words = 0;

    // order classes: RESULT frames in order per channel, TOP1 frames in order among themselves, the
    // dispatcher's answers to frames sent while a list runs in order among themselves, every other frame
    // in order with the rest
    function [1:0] record_class(input integer record);
        record_class = record_flags[record][1] ? 2'd1 : record_flags[record][3] ? 2'd2 :
                       record_flags[record][5] ? 2'd3 : 2'd0;
    endfunction

    function answer_type(input [7:0] code);
        answer_type = code == REG_DATA || code == READ_DATA || code == BATCH_ACK;
    endfunction

    // the dispatcher answers in the order of the host's frames, so once every ordinary record ahead of
    // the first open answer-free record has been matched, the next answer belongs to that record
    function answer_free_due(input integer dummy);
        integer record;
        reg     found;
        reg     blocked;
        begin
            found = 1'b0;
            blocked = 1'b0;
            for (record = 0; record < record_count && !found; record = record + 1)
                if (record_state[record] == OPEN) begin
                    if (record_flags[record][5])
                        found = 1'b1;
                    else if (record_class(record) == 2'd0 && !record_flags[record][0])
                        blocked = 1'b1;
                end
            answer_free_due = found && !blocked;
        end
    endfunction

    function [1:0] frame_class(input integer dummy);
        frame_class = (frame[1][31:24] == RESULT && frame_length >= 4) ? 2'd1 :
                      frame[1][31:24] == TOP1 ? 2'd2 :
                      (answer_type(frame[1][31:24]) && answer_free_due(0)) ? 2'd3 : 2'd0;
    endfunction

    // after a lost link the host finds frame starts by the sync word until the SESSION_ACK of the
    // session it opened last, because a cut frame can be followed directly by the next one
    reg        hunting = 1'b0;
    reg        hunt_enabled = 1'b1;
    reg  [7:0] session_sent = 8'h00;
    reg [31:0] last_sent = 32'h0;
    integer    hunt_fragments = 0;
    integer    hunt_discarded = 0;
    integer    hunt_words = 0;

    integer    hunt_session_offset = 0;

    // LINK_TIMEOUT at its reset value, 1,000 bus cycles
    integer    link_lost_ns = 20000;

    initial begin
        given = $value$plusargs("link_lost_ns=%d", link_lost_ns);
        if ($test$plusargs("no_hunt"))
            hunt_enabled = 1'b0;
        given = $value$plusargs("hunt_session_offset=%d", hunt_session_offset);
    end

    task lose_link;
        begin
            link_acked = 1'b0;
            if (hunt_enabled && !hunting) begin
                hunting = 1'b1;
                $display("bridge %0t: link lost, hunting for the sync word", $time);
            end
        end
    endtask

    // host procedure
    // without a SESSION_ACK for the link the host sends the preamble ahead of its SESSION frame, and
    // both again after session_retry_ns. a release 2.0 host (+host_preamble=0) repeats the frame only.
    localparam PREAMBLE_WORDS = 8192;
    localparam real ENGINE_NS = 1000.0 / 90.0;

    integer host_preamble = 1;
    real    session_retry = 1000000.0;
    integer preambles_sent = 0;
    integer session_repeats = 0;
    integer expect_bridge_state = -1;
    integer expect_sdram_state = 2;
    reg [31:0] tx_timeout_cycles = 32'd16777216;
    reg [31:0] sent_history [0:2];
    real    blocked_since = -1.0;

    initial begin
        given = $value$plusargs("host_preamble=%d", host_preamble);
        given = $value$plusargs("session_retry_ns=%f", session_retry);
        given = $value$plusargs("expect_bridge_state=%d", expect_bridge_state);
        given = $value$plusargs("expect_sdram_state=%d", expect_sdram_state);
        if (expect_bridge_state < 0)
            expect_bridge_state = host_preamble ? 2 : 3;
        sent_history[0] = 32'h0;
        sent_history[1] = 32'h0;
        sent_history[2] = 32'h0;
    end

    // a bridge reset ends the link, and so does the card's transmit timeout, which the host expects
    // once its own buffer has been full for longer than the TX_TIMEOUT it wrote
    always @(posedge usb_clk) begin
        if (usb_rst_n !== 1'b1)
            link_acked = 1'b0;
        if (!tx_blocked) begin
            blocked_since = -1.0;
        end else if (blocked_since < 0.0) begin
            blocked_since = $realtime;
        end else if (link_acked && $realtime - blocked_since > tx_timeout_cycles * ENGINE_NS) begin
            link_acked = 1'b0;
            $display("bridge %0t: transmit side full for %0.0f ns, the card has ended the session", $time,
                     $realtime - blocked_since);
        end
    end

    function [31:0] preamble_word(input integer index);
        reg [12:0] j;
        begin
            j = index[12:0] & 13'h1FFE;
            preamble_word = {3'b101, j, 3'b010, ~j};
            if (index % 2)
                preamble_word = ~preamble_word;
        end
    endfunction

    // operations 9 and 10 stop usb_clk while the card reads or writes. Once the argument's count of words
    // has moved in that direction, the clock stops at the next falling edge with the card's strobe low,
    // for strobe_stop_ns. The bridge loses its receive buffer with its clock, and the host drops the
    // rest of the frame it was sending and opens a new session with the preamble. The host has written
    // the first strobe_queued words of that preamble into the bridge by the time the clock returns, so
    // that stale read strobes find words waiting.
    real    strobe_since;
    integer strobe_index;
    integer strobe_queued = 64;
    integer strobe_reach = 0;
    integer read_stops = 0;
    integer write_stops = 0;

    // +strobe_reach=1 fails the case unless every direction that was stopped moved a word by a stale strobe
    initial begin
        given = $value$plusargs("strobe_queued=%d", strobe_queued);
        given = $value$plusargs("strobe_reach=%d", strobe_reach);
    end

    function strobe_low(input integer direction);
        strobe_low = direction == 1 ? usb_rd_n === 1'b0 && usb_oe_n === 1'b0 : usb_wr_n === 1'b0;
    endfunction

    always begin : strobe_stop
        wait (strobe_armed != 0 && strobe_left <= 0);
        strobe_since = $realtime;
        @(negedge usb_clk);
        while (!strobe_low(strobe_armed) && $realtime - strobe_since < wait_limit)
            @(negedge usb_clk);
        if (!strobe_low(strobe_armed)) begin
            fail_case("operation 9 or 10: the card's strobe did not fall");
        end else begin
            $display("bridge %0t: usb_clk stopped for %0.0f ns while the card %0s, rd_n %b wr_n %b oe_n %b",
                     $time, strobe_stop_ns, strobe_armed == 1 ? "reads" : "writes", usb_rd_n, usb_wr_n, usb_oe_n);
            clock_run = 1'b0;
            dropping_frame = 1'b1;
            lose_link;
            #(strobe_stop_ns);
            rx_count = 0;
            host_word_valid = 1'b0;
            for (strobe_index = 0; host_preamble && strobe_index < strobe_queued; strobe_index = strobe_index + 1)
                rx_buffer[(rx_head + strobe_index) % RX_DEPTH] = preamble_word(strobe_index);
            rx_count = host_preamble ? strobe_queued : 0;
            rxf_state = rx_count == 0;
            usb_rxf_n = rx_count == 0;
            strobe_restarted = 1'b1;
            clock_run = 1'b1;
            strobe_stops = strobe_stops + 1;
            if (strobe_armed == 1)
                read_stops = read_stops + 1;
            else
                write_stops = write_stops + 1;
            $display("bridge %0t: usb_clk running again, card strobes rd_n %b wr_n %b oe_n %b", $time, usb_rd_n,
                     usb_wr_n, usb_oe_n);
        end
        strobe_armed = 0;
    end

    task send_word(input [31:0] word);
        begin
            wait (usb_rst_n === 1'b1);
            @(negedge usb_clk);
            while (host_word_valid)
                @(negedge usb_clk);
            if (dropping_frame && word !== SYNC) begin
                words_dropped = words_dropped + 1;
            end else begin
                host_word = word;
                host_word_valid = 1'b1;
            end
            if (sent_history[0] === SYNC && sent_history[1][31:24] == 8'h02 && sent_history[1][15:0] == 16'd2 &&
                sent_history[2] === 32'h0000_000C)
                tx_timeout_cycles = word;
            sent_history[0] = sent_history[1];
            sent_history[1] = sent_history[2];
            sent_history[2] = word;
        end
    endtask

    task open_link(input [31:0] header);
        integer index;
        real    first;
        real    asked;
        begin
            first = $realtime;
            session_sent = header[23:16];
            while (!link_acked && !due(0) && $realtime - first < wait_limit) begin
                if (host_preamble) begin
                    for (index = 0; index < PREAMBLE_WORDS; index = index + 1)
                        send_word(preamble_word(index));
                    preambles_sent = preambles_sent + 1;
                end
                send_word(SYNC);
                send_word(header);
                last_sent = header;
                asked = $realtime;
                while (!link_acked && !due(0) && $realtime - asked < session_retry)
                    #100;
                if (!link_acked && !due(0)) begin
                    session_repeats = session_repeats + 1;
                    $display("bridge %0t: no SESSION_ACK after %0.0f ns, SESSION %0d sent again", $time, session_retry,
                             session_sent);
                end
            end
            if (!link_acked && !due(0))
                fail_case("no SESSION_ACK for the SESSION frame");
        end
    endtask

    // third word of SESSION_ACK: bridge offset and state, capture offset and SDRAM state
    task check_training_word(input [31:0] word);
        begin
            $display("bridge %0t: SESSION_ACK training word %h, bridge offset %0d state %0d, capture offset %0d, SDRAM state %0d",
                     $time, word, $signed(word[7:0]), word[10:8], $signed(word[23:16]), word[26:24]);
            if (word[10:8] == expect_bridge_state && word[26:24] == expect_sdram_state && word[15:11] == 5'd0 &&
                word[31:27] == 5'd0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("ERROR SESSION_ACK training word %h, expected bridge state %0d and SDRAM state %0d", word,
                         expect_bridge_state, expect_sdram_state);
            end
        end
    endtask

    task host_receive(input [31:0] word);
        begin
            words_received = words_received + 1;
            if (discarding) begin
                if (frame_words == 0 && word === SYNC)
                    frames_discarded = frames_discarded + 1;
            end else if (hunting) begin
                hunt_receive(word);
            end else if (frame_words == 0 && word !== SYNC) begin
                if (stray_words == 0) begin
                    failed = failed + 1;
                    $display("ERROR word %h outside a frame at %0t", word, $time);
                end
                stray_words = stray_words + 1;
            end else begin
                frame[frame_words] = word;
                frame_words = frame_words + 1;
                if (frame_words == 2)
                    frame_length = 2 + word[15:0];
                if (frame_words >= 2 && frame_words == frame_length) begin
                    frames_received = frames_received + 1;
                    stray_words = 0;
                    if (frame[1][31:24] == 8'h81 && frame[1][23:16] == session_sent)
                        link_acked = 1'b1;
                    check_counters;
                    match_frame;
                    frame_words = 0;
                end
            end
        end
    endtask

    task hunt_receive(input [31:0] word);
        begin
            if (word === SYNC) begin
                if (frame_words != 0)
                    hunt_fragments = hunt_fragments + 1;
                frame[0] = word;
                frame_words = 1;
            end else if (frame_words == 0) begin
                hunt_words = hunt_words + 1;
            end else begin
                frame[frame_words] = word;
                frame_words = frame_words + 1;
                if (frame_words == 2)
                    frame_length = 2 + word[15:0];
                if (frame_words >= 2 && frame_words == frame_length) begin
                    frame_words = 0;
                    if (frame[1][31:24] == 8'h81 && frame[1][23:16] == session_sent + hunt_session_offset) begin
                        hunting = 1'b0;
                        link_acked = 1'b1;
                        $display("bridge %0t: SESSION_ACK of session %0d found after %0d fragments, %0d discarded frames and %0d stray words",
                                 $time, session_sent, hunt_fragments, hunt_discarded, hunt_words);
                        frames_received = frames_received + 1;
                        stray_words = 0;
                        match_frame;
                    end else begin
                        match_old_frame;
                    end
                end
            end
        end
    endtask

    // a whole frame of the old session counts only if it matches its record, any other is dropped
    task match_old_frame;
        integer record;
        integer channel;
        reg     ordered;
        reg     finished;
        reg     matched;
        begin
            ordered = frame[1][31:24] == RESULT && frame_length >= 4;
            channel = ordered ? frame[3] : -1;
            finished = 1'b0;
            matched = 1'b0;
            for (record = 0; record < record_count && !finished; record = record + 1)
                if (record_state[record] == OPEN && record_class(record) == frame_class(0) &&
                    (!ordered || record_channel[record] == channel)) begin
                    if (compare(record)) begin
                        record_state[record] = MATCHED;
                        passed = passed + 1;
                        frames_received = frames_received + 1;
                        matched = 1'b1;
                        finished = 1'b1;
                    end else if (!record_flags[record][0]) begin
                        finished = 1'b1;
                    end
                end
            if (!matched)
                hunt_discarded = hunt_discarded + 1;
        end
    endtask

    // flag 4 marks a SESSION_ACK whose training word is the model's nominal one, so the two offsets,
    // which follow the board, are left out of the comparison
    localparam [31:0] TRAINING_OFFSETS = 32'h00FF_00FF;

    function [31:0] compare_mask(input integer record, input integer word);
        compare_mask = (word == 4 && record_flags[record][4]) ? ~TRAINING_OFFSETS : 32'hFFFF_FFFF;
    endfunction

    // flags 7 and 8 tie a record to the one before it in the file, which must have been matched or
    // passed over, so that two optional outcomes cannot be mixed
    function linked(input integer record);
        begin
            linked = 1;
            if (record_flags[record][7] && (record == 0 || record_state[record - 1] != MATCHED))
                linked = 0;
            if (record_flags[record][8] && (record == 0 || record_state[record - 1] != PASSED_OVER))
                linked = 0;
        end
    endfunction

    function compare(input integer record);
        begin
            compare = linked(record) && compare_words(record);
        end
    endfunction

    function compare_words(input integer record);
        integer word;
        integer count;
        reg [31:0] mask;
        begin
            compare_words = 1;
            count = record_length[record];
            if (record_flags[record][2] && count > 3)
                count = 3;
            if (!record_flags[record][2] && frame_length != record_length[record])
                compare_words = 0;
            for (word = 0; word < count && compare_words; word = word + 1) begin
                mask = compare_mask(record, word);
                if (word < frame_length && (frame[word] & mask) !== (expect_words[record_start[record] + 1 + word] & mask))
                    compare_words = 0;
            end
        end
    endfunction

    task show_mismatch(input integer record);
        integer word;
        integer count;
        reg shown;
        begin
            mismatches_shown = mismatches_shown + 1;
            if (mismatches_shown <= 5 && !linked(record)) begin
                $display("ERROR record %0d (%0s) at %0t may not match, the record before it was %0s",
                         record, frame_name(expect_words[record_start[record] + 2][31:24]), $time,
                         record_state[record - 1] == MATCHED ? "matched" : "not matched");
            end else if (mismatches_shown <= 5) begin
                shown = 1'b0;
                count = record_length[record];
                if (record_flags[record][2] && count > 3)
                    count = 3;
                for (word = 0; word < count && !shown; word = word + 1)
                    if (word >= frame_length || (frame[word] & compare_mask(record, word)) !==
                                                (expect_words[record_start[record] + 1 + word] & compare_mask(record, word))) begin
                        $display("ERROR record %0d (%0s) mismatch in word %0d at %0t: expected %h received %h",
                                 record, frame_name(expect_words[record_start[record] + 2][31:24]), word, $time,
                                 expect_words[record_start[record] + 1 + word],
                                 word < frame_length ? frame[word] : 32'hxxxx_xxxx);
                        shown = 1'b1;
                    end
                if (!shown)
                    $display("ERROR record %0d (%0s) mismatch in word %0d at %0t: frame is longer than expected",
                             record, frame_name(expect_words[record_start[record] + 2][31:24]), count, $time);
            end
        end
    endtask

    // counter snapshots read by a case must sum to their cycle count
    reg [31:0] counter_value [0:3][0:8];
    reg  [8:0] counter_seen [0:3];
    integer    snapshots_checked = 0;

    initial begin : clear_counters
        integer channel;
        for (channel = 0; channel < 4; channel = channel + 1)
            counter_seen[channel] = 9'h0;
    end

    task check_counters;
        integer channel;
        integer category;
        reg [31:0] total;
        begin
            if (frame[1][31:24] == 8'h82 && frame_length == 4 && frame[2] >= 32'h1100 && frame[2] < 32'h1140 &&
                frame[2][3:0] <= 8) begin
                channel = frame[2][5:4];
                category = frame[2][3:0];
                counter_value[channel][category] = frame[3];
                counter_seen[channel][category] = 1'b1;
                if (category == 8) begin
                    if (counter_seen[channel] == 9'h1FF) begin
                        total = 0;
                        for (category = 0; category < 8; category = category + 1)
                            total = total + counter_value[channel][category];
                        snapshots_checked = snapshots_checked + 1;
                        if (total == counter_value[channel][8]) begin
                            passed = passed + 1;
                            $display("channel %0d counters: read %0d load %0d refresh %0d row %0d startup %0d descriptor %0d fifo_full %0d no_work %0d cycles %0d",
                                     channel, counter_value[channel][0], counter_value[channel][1],
                                     counter_value[channel][2], counter_value[channel][3], counter_value[channel][4],
                                     counter_value[channel][5], counter_value[channel][6], counter_value[channel][7],
                                     counter_value[channel][8]);
                        end else begin
                            failed = failed + 1;
                            $display("ERROR channel %0d counters sum to %0d, CYCLES is %0d", channel, total,
                                     counter_value[channel][8]);
                        end
                    end
                    counter_seen[channel] = 9'h0;
                end
            end
        end
    endtask

    // flag 6 marks an optional ERROR record that may end a list early: a frame that matches it may also
    // be taken where it meets a mandatory record of the same order class ahead of it
    function integer halt_alternative(input integer record);
        integer later;
        reg     found;
        begin
            halt_alternative = -1;
            found = 1'b0;
            for (later = record + 1; later < record_count && !found; later = later + 1)
                if (record_state[later] == OPEN && record_flags[later][6] &&
                    record_class(later) == record_class(record)) begin
                    found = 1'b1;
                    if (compare(later))
                        halt_alternative = later;
                end
        end
    endfunction

    task match_frame;
        integer record;
        integer earlier;
        integer alternative;
        integer channel;
        reg     ordered;
        reg     finished;
        reg     early;
        begin
            ordered = frame[1][31:24] == RESULT && frame_length >= 4;
            channel = ordered ? frame[3] : -1;
            finished = 1'b0;
            for (record = 0; record < record_count && !finished; record = record + 1)
                if (record_state[record] == OPEN && record_class(record) == frame_class(0) &&
                    (!ordered || record_channel[record] == channel)) begin
                    if (compare(record)) begin
                        record_state[record] = MATCHED;
                        finished = 1'b1;
                        early = 1'b0;
                        if (frame[1][31:24] == 8'h81 && frame_length == 5)
                            check_training_word(frame[4]);
                        if (frame[1][31:24] == NOTIFY || frame[1][31:24] == ERROR)
                            for (earlier = 0; earlier < record; earlier = earlier + 1)
                                if ((record_class(earlier) == 2'd1 || record_class(earlier) == 2'd2) &&
                                    !record_flags[earlier][0] &&
                                    record_state[earlier] != MATCHED)
                                    early = 1'b1;
                        if (early) begin
                            record_state[record] = FAILED;
                            failed = failed + 1;
                            $display("ERROR record %0d: NOTIFY or ERROR frame ahead of a mandatory RESULT or TOP1 that precedes it, at %0t",
                                     record, $time);
                        end else begin
                            passed = passed + 1;
                        end
                    end else if (record_flags[record][0]) begin
                        if (compare_words(record))
                            $display("bridge %0t: record %0d (%0s) passed over, its frame came but the record before it was %0s",
                                     $time, record, frame_name(expect_words[record_start[record] + 2][31:24]),
                                     record_state[record - 1] == MATCHED ? "matched" : "not matched");
                        record_state[record] = PASSED_OVER;
                    end else if (halt_alternative(record) >= 0) begin
                        // the records that the halt cut off are passed over, and the loop goes on at the halt
                        alternative = halt_alternative(record);
                        $display("halt alternative: record %0d taken, records %0d to %0d passed over, at %0t",
                                 alternative, record, alternative - 1, $time);
                        for (earlier = record; earlier < alternative; earlier = earlier + 1)
                            if (record_state[earlier] == OPEN && record_class(earlier) == record_class(record))
                                record_state[earlier] = PASSED_OVER;
                        record = alternative - 1;
                    end else begin
                        show_mismatch(record);
                        record_state[record] = FAILED;
                        failed = failed + 1;
                        finished = 1'b1;
                    end
                end
            if (!finished) begin
                failed = failed + 1;
                $display("ERROR unexpected %0s frame at %0t, no open record of its kind%0s",
                         frame_name(frame[1][31:24]), $time, ordered ? " and channel" : "");
                if (ordered)
                    $display("      channel %0d tile %0d", frame[3], frame[4]);
            end
        end
    endtask

    function mandatory_open(input integer dummy);
        integer record;
        begin
            mandatory_open = 0;
            for (record = 0; record < record_count; record = record + 1)
                if (record_state[record] == OPEN && !record_flags[record][0])
                    mandatory_open = 1;
        end
    endfunction

    // host script
    reg [35:0] script [0:HOST_WORDS-1];

    function next_is_session(input integer at);
        next_is_session = at < HOST_WORDS && script[at][35:32] == 4'h0 && script[at][31:24] == 8'h01 &&
                          script[at][15:0] == 16'h0;
    endfunction
    integer    line = 0;
    integer    ok;
    reg  [3:0] operation;
    reg [31:0] argument;
    real       started;

    task fail_case(input [8*64-1:0] text);
        begin
            failed = failed + 1;
            $display("ERROR %0s at %0t", text, $time);
        end
    endtask

    task automatic drop_lock(input integer pll);
        begin
            if (pll < 1 || pll > 3 || pll_count[pll] != 1) begin
                fail_case("operation 4 names a PLL that the design does not hold exactly once");
            end else begin
                pll_drop[pll] = 1'b1;
                #2000;
                pll_drop[pll] = 1'b0;
            end
        end
    endtask

    task disturb;
        integer record;
        begin
            disturbed = 1'b1;
            link_acked = 1'b0;
            $display("bridge %0t: operation %0d with %0d after %0d frames, then the script again",
                     $time, disturb_op, disturb_arg, frames_received);
            if (disturb_op == 9) begin
                usb_domain_reset;
            end else if (disturb_op == 7) begin
                board_rst_n = 1'b0;
                #(disturb_arg);
                board_rst_n = 1'b1;
                #1;
            end else if (disturb_op == 4) begin
                drop_lock(disturb_arg);
            end else if (disturb_op == 3) begin
                @(negedge usb_clk);
                clock_run = 1'b0;
                #(disturb_arg);
                clock_run = 1'b1;
            end else if (disturb_op == 8) begin
                force_kind = disturb_arg;
                force_busy = 1'b1;
                while (force_busy)
                    #100;
            end else begin
                fail_case("disturbance is not operation 3, 4, 7, 8 or 9");
            end

            // frames cut by the disturbance and answers still owed are not part of either pass
            discarding = 1'b1;
            if (first_access) begin
                started = $realtime;
                while (!usb_side_reset && $realtime - started < wait_limit)
                    #100;
                if (!usb_side_reset)
                    fail_case("first access: the card's receive side never went into reset");

                // the host's unsent rest of a cut frame is dropped, so the next frame starts clean
                rx_count = 0;
                host_word_valid = 1'b0;

                // +first_access=2 is the negative test: the host is late and the check must see it
                if (first_access == 2) begin
                    while (usb_side_reset && $realtime - started < wait_limit)
                        #100;
                    repeat (100) @(negedge usb_clk);
                end
                while (tx_count != 0 && $realtime - started < wait_limit)
                    @(negedge usb_clk);
                if (!usb_side_reset && first_access != 2)
                    fail_case("first access: the card left reset before the host had its frame ready");
            end else begin
                #(disturb_quiet);
                wait (usb_rst_n === 1'b1);
                while (tx_count != 0 || host_word_valid)
                    @(negedge usb_clk);
            end
            discarding = 1'b0;
            frame_words = 0;
            stray_words = 0;
            frames_received = 0;
            // the status in SESSION_ACK now tells whether the disturbance halted a list, so only its
            // identifier is compared on the second pass
            for (record = 0; record < record_count; record = record + 1) begin
                record_state[record] = OPEN;
                if (expect_words[record_start[record] + 2][31:24] == 8'h81)
                    record_flags[record][2] = 1'b1;
            end
        end
    endtask

    initial begin : play
        integer fd;
        wait (usb_rst_n === 1'b1);
        load_expect(ok);
        if (!ok)
            fail_case("expect.mem could not be read");

        fd = $fopen({case_dir, "host.mem"}, "r");
        if (fd == 0) begin
            fail_case("host.mem could not be opened");
        end else begin
            $fclose(fd);
            $readmemh({case_dir, "host.mem"}, script);
        end

        wait (usb_rst_n === 1'b1);
        pass_done = fd == 0;
        while (!pass_done) begin
            run_script;
            if (due(0)) begin
                disturb;
            end else begin
                // completion, unless the disturbance comes first
                started = $realtime;
                while (mandatory_open(0) && $realtime - started < wait_limit && !due(0))
                    #100;
                if (due(0)) begin
                    disturb;
                end else begin
                    if (mandatory_open(0))
                        fail_case("end of script, mandatory frames still missing");
                    pass_done = 1'b1;
                end
            end
        end
        #(settle);
        finish_check;
        done = 1'b1;
    end

    // operation 9 starts between two frames
    function due(input integer dummy);
        due = !disturbed && disturb_at >= 0 && frames_received >= disturb_at &&
              (disturb_op != 9 || (line < HOST_WORDS && script[line] === {4'h0, SYNC}));
    endfunction

    // usb domain reset alone, asserted +usb_reset_phase_ns after a clk_usb edge, as a loss of lock of
    // PLL C would assert it, while the other domains run on
    real usb_reset_phase = 0.0;
    real usb_reset_ns = 1000.0;

    initial begin
        given = $value$plusargs("usb_reset_phase_ns=%f", usb_reset_phase);
        given = $value$plusargs("usb_reset_ns=%f", usb_reset_ns);
    end

    // a burst of preamble words keeps the card reading until the reset, so that the reset meets active
    // strobes and the sweep after it finds no word of the burst
    task usb_domain_reset;
        integer index;
        begin
            fork
                for (index = 0; index < 512 && usb_side_reset !== 1'b1; index = index + 1)
                    send_word(preamble_word(index));
            join_none
            started = $realtime;
            while (!(usb_oe_n === 1'b0 && usb_rd_n === 1'b0) && $realtime - started < 100000.0)
                @(negedge usb_clk);
            if (usb_oe_n !== 1'b0)
                fail_case("the card did not read the preamble burst");
            @(posedge dut.clk_usb);
            #(usb_reset_phase);
            $display("bridge %0t: usb domain reset asserted %0.3f ns after a clk_usb edge, strobes rd_n %b wr_n %b oe_n %b",
                     $time, usb_reset_phase, usb_rd_n, usb_wr_n, usb_oe_n);
`ifdef NETLIST
            fail_case("operation 9 reaches the usb reset by hierarchical name, which the netlist lacks");
`else
            force dut.clocks.usb_reset.stages = 3'b111;
            force dut.host_fifo_arst = 1'b1;
            #(usb_reset_ns);
            release dut.clocks.usb_reset.stages;
            release dut.host_fifo_arst;
`endif
        end
    endtask

    task run_script;
        begin
            line = 0;
            operation = 4'h0;
            while (operation != 4'hF && !due(0)) begin
                if (line >= HOST_WORDS || ^script[line] === 1'bx) begin
                    fail_case("host.mem ends without operation 15");
                    operation = 4'hF;
                end else begin
                    {operation, argument} = script[line];
                    line = line + 1;
                    case (operation)
                        4'h0:
                            if (dropping_frame && argument !== SYNC) begin
                                words_dropped = words_dropped + 1;
                            end else if (argument === SYNC && !link_acked && next_is_session(line)) begin
                                if (strobe_armed != 0)
                                    fail_case("a SESSION frame was due before the armed clock stop");
                                dropping_frame = 1'b0;
                                open_link(script[line][31:0]);
                                line = line + 1;
                            end else begin
                                dropping_frame = 1'b0;
                                send_word(argument);
                                if (last_sent === SYNC && argument[31:24] == 8'h01 && argument[15:0] == 16'h0)
                                    session_sent = argument[23:16];
                                last_sent = argument;
                            end
                        4'h1: repeat (argument) @(negedge usb_clk);
                        4'h2: begin
                            started = $realtime;
                            while (frames_received < argument && $realtime - started < wait_limit && !due(0))
                                #10;
                            if (frames_received < argument && !due(0)) begin
                                fail_case("operation 2 waited past its limit");
                                $display("      %0d of %0d frames received", frames_received, argument);
                                operation = 4'hF;
                            end
                        end
                        4'h3: begin
                            // a stop shorter than the card's link timeout leaves the session open, but
                            // PLL C loses lock, so the card trains again
                            link_acked = 1'b0;
                            if (argument >= link_lost_ns)
                                lose_link;
                            @(negedge usb_clk);
                            clock_run = 1'b0;
                            #(argument);
                            clock_run = 1'b1;
                        end
                        4'h4: begin
                            lose_link;
                            fork
                                drop_lock(argument);
                            join_none
                            // the forked task copies argument only when it starts, so the next line waits
                            #1;
                        end
                        4'h5: stall_until = cycle + argument;
                        4'h6: period = argument / 1000.0;
                        4'h7: begin
                            lose_link;
                            board_rst_n = 1'b0;
                            #(argument);
                            board_rst_n = 1'b1;
                            #1;
                            wait (usb_rst_n === 1'b1);
                        end
                        4'h8: begin
                            force_kind = argument;
                            force_busy = 1'b1;
                            while (force_busy)
                                #100;
                        end
                        4'h9, 4'hA: begin
                            if (strobe_armed != 0)
                                fail_case("operation 9 or 10 armed while an earlier one waits");
                            strobe_left = argument;
                            strobe_armed = operation == 4'h9 ? 1 : 2;
                        end
                        4'hF: ;
                        default: begin
                            fail_case("unknown operation in host.mem");
                            operation = 4'hF;
                        end
                    endcase
                end
            end
        end
    endtask

    task finish_check;
        integer record;
        integer missing;
        begin
            missing = 0;
            for (record = 0; record < record_count; record = record + 1)
                if (record_state[record] == OPEN && !record_flags[record][0]) begin
                    missing = missing + 1;
                    failed = failed + 1;
                    if (missing <= 5)
                        $display("ERROR record %0d (%0s) never arrived", record,
                                 frame_name(expect_words[record_start[record] + 2][31:24]));
                end
            if (protocol_errors != 0)
                failed = failed + 1;
            if (hunting)
                fail_case("the host was still hunting for a SESSION_ACK at the end");
            else if (frame_words != 0)
                fail_case("a frame was still incomplete at the end");
            $display("bridge: %0d words sent, %0d words received, %0d frames, %0d records, %0d protocol errors, %0d counter snapshots",
                     words_sent, words_received, frames_received, record_count, protocol_errors, snapshots_checked);
            $display("bridge: %0d card pin changes away from a clk_usb edge, %0d preambles, %0d SESSION frames repeated",
                     pin_changes, preambles_sent, session_repeats);
            if (strobe_stops != 0 || strobe_armed != 0)
                $display("bridge: %0d clock stops at a strobe, %0d words read and %0d written by stale strobes after them, %0d host words dropped",
                         strobe_stops, stale_reads, stale_writes, words_dropped);
            if (strobe_armed != 0)
                fail_case("operation 9 or 10 never stopped the clock");
            if (strobe_reach && (strobe_stops == 0 || (read_stops != 0 && stale_reads == 0)))
                fail_case("no word moved by a stale read strobe after a clock stop");
            if (strobe_reach && (strobe_stops == 0 || (write_stops != 0 && stale_writes == 0)))
                fail_case("no word moved by a stale write strobe after a clock stop");
            if (disturbed)
                $display("bridge: %0d frame starts discarded around the disturbance", frames_discarded);
            else if (disturb_at >= 0)
                fail_case("the disturbance never happened");
        end
    endtask

endmodule
