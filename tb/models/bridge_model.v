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
    real    wait_limit = 2000000.0;
    real    settle = 2000.0;
    integer corrupt_at = -1;
    integer trace = 0;
    integer given;
    integer period_ps;
    string  case_dir;

    initial begin
        case_dir = "";
        given = $value$plusargs("case=%s", case_dir);
        given = $value$plusargs("bridge_tco_ns=%f", t_co);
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

    reg [31:0] data_out = 32'h0;
    wire       bridge_drives = !usb_oe_n && usb_rst_n === 1'b1;

    assign usb_data = bridge_drives ? data_out : 32'hzzzz_zzzz;
    assign usb_be   = bridge_drives ? 4'hF : 4'hz;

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
            if (!usb_rd_n && usb_oe_n)
                protocol_error("usb_rd_n low while usb_oe_n is high");
            if (!usb_wr_n && !usb_oe_n)
                protocol_error("usb_wr_n and usb_oe_n low together");
`ifndef VERILATOR
            if (bridge_drives && usb_data !== data_out)
                protocol_error("card drives usb_data while usb_oe_n is low");
`endif

            if (!usb_rd_n && !usb_oe_n && !usb_rxf_n) begin
                if (trace)
                    $display("bridge %0t: to card %h", $time, rx_buffer[rx_head]);
                rx_head = (rx_head + 1) % RX_DEPTH;
                rx_count = rx_count - 1;
                words_sent = words_sent + 1;
            end

            if (!usb_wr_n && !usb_txe_n) begin
                if (trace)
                    $display("bridge %0t: from card %h", $time, usb_data);
                if (^usb_data === 1'bx)
                    protocol_error("usb_data is X or Z in a write");
                if (usb_be !== 4'hF)
                    protocol_error("usb_be is not all ones in a write");
                if (tx_count < TX_DEPTH) begin
                    tx_buffer[(tx_head + tx_count) % TX_DEPTH] = usb_data;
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

        // once full, the transmit side stays closed until tx_release words have left
        if (tx_count >= TX_DEPTH)
            tx_blocked = 1'b1;
        else if (tx_count <= TX_DEPTH - tx_release)
            tx_blocked = 1'b0;

        usb_rxf_n <= #(t_co) !(usb_rst_n === 1'b1 && rx_count > 0);
        usb_txe_n <= #(t_co) !(usb_rst_n === 1'b1 && !tx_blocked);
        data_out  <= #(t_co) rx_buffer[rx_head];
    end

    // expected frames
    reg [31:0] expect_words [0:EXPECT_WORDS-1];
    integer    record_count = 0;
    integer    record_start [0:MAX_RECORDS-1];
    reg  [3:0] record_flags [0:MAX_RECORDS-1];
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

    // negative test: the first two TOP1 records change places, which the order check must see
    task swap_top1_records;
        integer record;
        integer first;
        integer second;
        integer start;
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
                start = record_start[first];
                record_start[first] = record_start[second];
                record_start[second] = start;
                $display("negative test: TOP1 records %0d and %0d swapped", first, second);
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
                    record_flags[record_count] = expect_words[index][3:0];
                    record_length[record_count] = length;
                    record_channel[record_count] = expect_words[index + 4];
                    record_state[record_count] = OPEN;
                    if (expect_words[index][1] && expect_words[index + 2][31:24] != RESULT)
                        $display("ERROR record %0d is channel-ordered but not a RESULT", record_count);
                    if (expect_words[index][3] != (expect_words[index + 2][31:24] == TOP1))
                        $display("ERROR record %0d is a TOP1 frame without the top-1 order or the reverse", record_count);
                    record_count = record_count + 1;
                    index = index + 1 + length;
                end
                if (expect_words[index] === 32'hFFFF_FFFF)
                    ok = 1;
                else
                    $display("ERROR expect.mem has no end marker where record %0d would start", record_count);
                if ($test$plusargs("reorder_top1"))
                    swap_top1_records;
            end
        end
    endtask

    // host side frame parser
    reg [31:0] frame [0:65537];
    integer    frame_words = 0;
    integer    frame_length = 0;
    integer    stray_words = 0;

    // order classes: RESULT frames in order per channel, TOP1 frames in order among themselves, every
    // other frame in order with the rest
    function [1:0] record_class(input integer record);
        record_class = record_flags[record][1] ? 2'd1 : record_flags[record][3] ? 2'd2 : 2'd0;
    endfunction

    function [1:0] frame_class(input integer dummy);
        frame_class = (frame[1][31:24] == RESULT && frame_length >= 4) ? 2'd1 :
                      frame[1][31:24] == TOP1 ? 2'd2 : 2'd0;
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
        if (hunt_enabled && !hunting) begin
            hunting = 1'b1;
            $display("bridge %0t: link lost, hunting for the sync word", $time);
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

    function compare(input integer record);
        integer word;
        integer count;
        begin
            compare = 1;
            count = record_length[record];
            if (record_flags[record][2] && count > 3)
                count = 3;
            if (!record_flags[record][2] && frame_length != record_length[record])
                compare = 0;
            for (word = 0; word < count && compare; word = word + 1)
                if (word < frame_length && frame[word] !== expect_words[record_start[record] + 1 + word])
                    compare = 0;
        end
    endfunction

    task show_mismatch(input integer record);
        integer word;
        integer count;
        reg shown;
        begin
            mismatches_shown = mismatches_shown + 1;
            if (mismatches_shown <= 5) begin
                shown = 1'b0;
                count = record_length[record];
                if (record_flags[record][2] && count > 3)
                    count = 3;
                for (word = 0; word < count && !shown; word = word + 1)
                    if (word >= frame_length || frame[word] !== expect_words[record_start[record] + 1 + word]) begin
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

    task match_frame;
        integer record;
        integer earlier;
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
                        if (frame[1][31:24] == NOTIFY || frame[1][31:24] == ERROR)
                            for (earlier = 0; earlier < record; earlier = earlier + 1)
                                if (record_class(earlier) != 2'd0 && !record_flags[earlier][0] &&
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
                        record_state[record] = PASSED_OVER;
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
            $display("bridge %0t: operation %0d with %0d after %0d frames, then the script again",
                     $time, disturb_op, disturb_arg, frames_received);
            if (disturb_op == 7) begin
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
                fail_case("disturbance is not operation 3, 4, 7 or 8");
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

    function due(input integer dummy);
        due = !disturbed && disturb_at >= 0 && frames_received >= disturb_at;
    endfunction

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
                        4'h0: begin
                            wait (usb_rst_n === 1'b1);
                            @(negedge usb_clk);
                            while (host_word_valid)
                                @(negedge usb_clk);
                            host_word = argument;
                            host_word_valid = 1'b1;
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
                            // a stop shorter than the card's link timeout leaves the session open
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
            if (disturbed)
                $display("bridge: %0d frame starts discarded around the disturbance", frames_discarded);
            else if (disturb_at >= 0)
                fail_case("the disturbance never happened");
        end
    endtask

endmodule
