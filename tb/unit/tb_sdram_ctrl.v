`timescale 1ns / 1ps

module tb_sdram_ctrl;

`include "sdram_ctrl_harness.vh"

    integer category_count [0:8];
    integer k;
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer errors_at_start = 0;
    integer corrupt_at = -1;

    integer test_errors_at_start = 0;

    task report_error(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            if (errors - test_errors_at_start <= 6)
                $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    integer category_start [0:8];

    task begin_test;
        begin
            errors_at_start = errors + sdram.violations + credit_mismatches;
            test_errors_at_start = errors;
            for (k = 0; k < 9; k = k + 1)
                category_start[k] = category_count[k];
        end
    endtask

    task show_categories;
        $display("     categories: read %0d, load %0d, refresh %0d, row %0d, startup %0d, desc %0d, full %0d, none %0d, cycles %0d",
                 category_count[0] - category_start[0], category_count[1] - category_start[1],
                 category_count[2] - category_start[2], category_count[3] - category_start[3],
                 category_count[4] - category_start[4], category_count[5] - category_start[5],
                 category_count[6] - category_start[6], category_count[7] - category_start[7],
                 category_count[8] - category_start[8]);
    endtask

    task end_test(input [8*72-1:0] name);
        if (errors + sdram.violations + credit_mismatches == errors_at_start) begin
            show_categories;
            passed = passed + 1;
            $display("PASS %0s", name);
        end else begin
            show_categories;
            failed = failed + 1;
            $display("FAIL %0s (%0d errors, %0d model violations so far)", name,
                     errors + sdram.violations + credit_mismatches - errors_at_start, sdram.violations);
        end
    endtask

    // stream check, word by word against the pattern of the expected address
    integer     late_words = 0;
    reg         after_ack = 1'b0;
    reg  [31:0] expected;

    task check_stream_word(input [31:0] word);
        begin
            expected = pattern(stream_address);
            if (stream_words == corrupt_at)
                expected = expected ^ 32'h1;
            if (!stream_open || stream_words >= stream_expected) begin
                report_error("stream word with no stream open");
            end else if (word !== expected) begin
                report_error("stream word differs");
                if (errors - test_errors_at_start <= 6)
                    $display("       word %0d at address %h expected %h received %h",
                             stream_words, stream_address, expected, word);
            end
            stream_address = stream_address + 1;
            stream_words = stream_words + 1;
        end
    endtask

    // aux returns

    // per-cycle bookkeeping
    initial
        for (k = 0; k < 9; k = k + 1)
            category_count[k] = 0;

    always @(posedge clk) begin
        if (!rst) begin
            category_count[8] = category_count[8] + 1;
            if (^cycle_cat === 1'bx || cycle_cat > 7)
                report_error("cycle_cat is unknown or above 7");
            else
                category_count[cycle_cat] = category_count[cycle_cat] + 1;
        end

        // the fifo heads move after the edge, so the controller samples the entry it took
        if (scmd_rd && !scmd_empty) begin
            scmd_head <= (scmd_head + 1) % 16;
            scmd_count <= scmd_count - 1;
        end
        if (acmd_rd && !acmd_empty) begin
            acmd_head <= (acmd_head + 1) % 256;
            acmd_count <= acmd_count - 1;
        end

        if (sfifo_wr) begin
            if (after_ack)
                late_words = late_words + 1;
            if (sfifo_count >= STREAM_ENTRIES)
                report_error("stream FIFO written while full");
            sfifo_count = sfifo_count + 1;
            check_stream_word(sfifo_data[31:0]);
            check_stream_word(sfifo_data[63:32]);
        end
        if (sfifo_count > 0 && (($random & 32'h7FFF_FFFF) % 100) < drain_percent)
            sfifo_count = sfifo_count - 1;
        sfifo_free <= STREAM_ENTRIES - sfifo_count + (sfifo_wr ? 1 : 0);
        sfifo_free_same_edge <= STREAM_ENTRIES - sfifo_count;

        if (aret_wr) begin
            if (aret_count >= RETURN_WORDS)
                report_error("aux return FIFO written while full");
            aret_count = aret_count + 1;
            return_log[returns % LOG_WORDS] = aret_data;
            returns = returns + 1;
        end
        if (aret_count > 0)
            aret_count = aret_count - 1;
        aret_free <= RETURN_WORDS - aret_count;
    end

    task stream(input [24:0] address, input integer words);
        begin
            @(negedge clk);
            scmd_queue[(scmd_head + scmd_count) % 16] = {words[31:0], address};
            scmd_count = scmd_count + 1;
        end
    endtask

    task aux(input [3:0] operation, input [24:0] address, input [31:0] value);
        begin
            @(negedge clk);
            acmd_queue[(acmd_head + acmd_count) % 256] = {operation, 3'b000, address, value};
            acmd_count = acmd_count + 1;
        end
    endtask

    task wait_cycles(input integer cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task wait_stream(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (stream_words < stream_expected && cycles < limit) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (stream_words < stream_expected) begin
                report_error("stream did not complete");
                $display("       %0d of %0d words", stream_words, stream_expected);
            end
            wait_cycles(50);
        end
    endtask

    task wait_words(input integer words);
        integer cycles;
        begin
            cycles = 0;
            while (stream_words < words && cycles < 50000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (stream_words < words)
                report_error("stream did not start");
        end
    endtask

    task wait_ready(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (ready !== 1'b1 && cycles < limit) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            if (ready !== 1'b1)
                report_error("ready did not rise");
        end
    endtask

    task readback_check(input [24:0] address, input integer words, input integer is_desc);
        integer first;
        integer word;
        integer cycles;
        begin
            first = returns;
            aux(is_desc ? 4'd3 : 4'd2, address, words);
            cycles = 0;
            while (returns < first + words && cycles < 20000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            wait_cycles(20);
            if (returns != first + words) begin
                report_error("read-back returned a wrong number of words");
                $display("       %0d of %0d", returns - first, words);
            end
            for (word = 0; word < words && word < returns - first; word = word + 1)
                if (return_log[(first + word) % LOG_WORDS] !== {is_desc[0], expected_word(address + word)}) begin
                    report_error("read-back word differs");
                    if (errors - test_errors_at_start <= 6)
                        $display("       word %0d expected %h received %h", word,
                                 {is_desc[0], expected_word(address + word)},
                                 return_log[(first + word) % LOG_WORDS]);
                end
        end
    endtask

    // loads overwrite the pattern in one region
    localparam [24:0] LOAD_BASE = 25'h0_8000;
    localparam LOAD_WORDS = 96;

    function [31:0] expected_word(input [24:0] address);
        expected_word = (address >= LOAD_BASE && address < LOAD_BASE + LOAD_WORDS) ?
            ~pattern(address) : pattern(address);
    endfunction

    integer load_words = 0;
    integer read_categories;
    integer address;
    integer lmr_before;
    integer refresh_before;

    initial begin
        given = $value$plusargs("corrupt_expect=%d", corrupt_at);
        if (corrupt_at >= 0)
            $display("negative test: expected stream word %0d is changed", corrupt_at);

        // backdoor preload of the regions the test streams
        for (address = 25'h0_1000; address < 25'h0_1000 + 5000; address = address + 1)
            sdram.mem_write(address, pattern(address), 4'h0);
        for (address = 25'h0_7F00; address < 25'h0_8200; address = address + 1)
            sdram.mem_write(address, pattern(address), 4'h0);
        for (address = 25'h1_0000; address < 25'h1_0000 + 20000; address = address + 1)
            sdram.mem_write(address, pattern(address), 4'h0);
        for (address = 25'h1FF_F000; address < 32'h200_0000; address = address + 1)
            sdram.mem_write(address, pattern(address), 4'h0);

        // initialisation
        begin_test;
        wait_cycles(10);
        rst <= 1'b0;
        wait_ready(30000);
        if (!sdram.initialised)
            report_error("the model saw no complete initialisation");
        end_test("initialisation, ready after the power-up sequence");

        // a stream of a few thousand words across banks with back-pressure
        begin_test;
        drain_percent = 30;
        read_categories = category_count[0];
        open_stream(25'h0_1000, 4000);
        wait_stream(100000);
        if (category_count[0] - read_categories != 4000) begin
            report_error("READ_DATA cycles differ from the stream words");
            $display("       %0d cycles for 4000 words", category_count[0] - read_categories);
        end
        if (category_count[6] == category_start[6])
            report_error("no FIFO_FULL cycles while the stream FIFO drains slower than it fills");
        end_test("stream of 4000 words with back-pressure, READ_DATA count");

        // loads and read-back
        begin_test;
        drain_percent = 100;
        read_categories = category_count[1];
        for (k = 0; k < LOAD_WORDS; k = k + 1)
            aux(4'd1, LOAD_BASE + k, ~pattern(LOAD_BASE + k));
        wait_cycles(400);
        readback_check(LOAD_BASE - 16, LOAD_WORDS + 32, 0);
        for (k = 0; k < LOAD_WORDS; k = k + 1)
            if (sdram.mem_read(LOAD_BASE + k) !== ~pattern(LOAD_BASE + k))
                report_error("load word not in SDRAM");
        end_test("loads and read-back across the load region");

        // a LOAD cycle carries a load or read-back word on the data bus, and nothing else
        begin_test;
        if (category_count[1] - read_categories != LOAD_WORDS + LOAD_WORDS + 32) begin
            report_error("LOAD cycles differ from the load and read-back words");
            $display("       %0d cycles for %0d words", category_count[1] - read_categories, 2 * LOAD_WORDS + 32);
        end
        end_test("LOAD count equals the words on the bus");

        begin_test;
        readback_check(25'h0_1000, 64, 1);
        end_test("descriptor read, return bit 32 set");

        // refresh while a long stream runs
        begin_test;
        read_categories = category_count[2];
        refresh_before = sdram.command_count[5];
        open_stream(25'h1_0000, 20000);
        wait_stream(200000);
        if (sdram.command_count[5] - refresh_before < 15)
            report_error("fewer than 15 refreshes under a 160 us stream");
        if (category_count[2] == read_categories)
            report_error("no REFRESH cycles counted");
        end_test("refresh under streaming");

        // end of the address space
        begin_test;
        open_stream(25'h1FF_F000, 4096);
        wait_stream(100000);
        end_test("stream up to the last address");

        // abort mid-stream, nothing lands after the acknowledgement
        begin_test;
        drain_percent = 100;
        open_stream(25'h1_0000, 16000);
        wait_words(1000);
        abort_req <= 1'b1;
        k = 0;
        while (abort_ack !== 1'b1 && k < 2000) begin
            @(posedge clk);
            k = k + 1;
        end
        if (abort_ack !== 1'b1)
            report_error("abort_ack did not rise");
        after_ack = 1'b1;
        stream_open = 1'b0;
        wait_cycles(100);
        after_ack = 1'b0;
        if (late_words != 0) begin
            report_error("stream words after abort_ack");
            $display("       %0d entries", late_words);
        end
        if (idle !== 1'b1)
            report_error("not idle after the abort");
        abort_req <= 1'b0;
        wait_cycles(20);
        sfifo_count = 0;
        open_stream(25'h0_1000, 2000);
        wait_stream(50000);
        end_test("abort mid-stream, acknowledgement after the last burst, clean restart");

        // engine side reset acts as an abort
        begin_test;
        open_stream(25'h1_0000, 8000);
        wait_words(500);
        peer_reset <= 1'b1;

        // bursts already issued may still land, for at most CAS latency, the return pipeline and a burst
        wait_cycles(16);
        stream_open = 1'b0;
        wait_cycles(184);
        scmd_count = 0;
        acmd_count = 0;
        sfifo_count = 0;
        if (idle !== 1'b1)
            report_error("not idle while the engine side is in reset");
        peer_reset <= 1'b0;
        open_stream(25'h0_1000, 1000);
        wait_stream(50000);
        end_test("engine reset mid-stream, command dropped, first command after it served");

        // reinitialise
        begin_test;
        lmr_before = sdram.command_count[6];
        @(negedge clk);
        reinit = 1'b1;
        @(negedge clk);
        reinit = 1'b0;
        wait_cycles(5);
        if (ready !== 1'b0)
            report_error("ready stays high during reinitialisation");
        wait_ready(30000);
        if (sdram.command_count[6] == lmr_before)
            report_error("no LOAD MODE REGISTER in the reinitialisation");
        open_stream(25'h0_1000, 1000);
        wait_stream(50000);
        readback_check(LOAD_BASE, 16, 0);
        end_test("reinitialise, contents kept");

        // categories
        begin_test;
        read_categories = 0;
        for (k = 0; k < 8; k = k + 1)
            read_categories = read_categories + category_count[k];
        if (read_categories != category_count[8])
            report_error("categories do not sum to the cycle count");
        $display("     categories: read %0d, load %0d, refresh %0d, row %0d, startup %0d, desc %0d, full %0d, none %0d, cycles %0d",
                 category_count[0], category_count[1], category_count[2], category_count[3],
                 category_count[4], category_count[5], category_count[6], category_count[7], category_count[8]);
        end_test("cycle categories sum to the cycle count");

        sdram.report;
        if (sdram.violations != 0 && failed == 0) begin
            failed = failed + 1;
            $display("FAIL sdram model violations");
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdram_ctrl test failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
