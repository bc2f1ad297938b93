`timescale 1ns / 1ps

module tb_async_fifo;

    parameter BRAM = 0;
    parameter WIDTH = BRAM ? 64 : 32;
    parameter DEPTH_LOG2 = BRAM ? 9 : 4;

    localparam DEPTH = 1 << DEPTH_LOG2;

    // the block ram variant holds two more words in its output registers
    localparam CAPACITY = DEPTH + (BRAM ? 2 : 0);
    localparam LOG_SIZE = 1 << 16;

    reg wr_arst = 1'b1;
    reg rd_arst = 1'b1;
    wire arst = wr_arst || rd_arst;
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_run = 1'b1;
    reg rd_run = 1'b1;
    real wr_half = 4.0;
    real rd_half = 5.55;

    always begin
        #(wr_half);
        if (wr_run)
            wr_clk = !wr_clk;
    end

    always begin
        #(rd_half);
        if (rd_run)
            rd_clk = !rd_clk;
    end

    // random source
    reg [31:0] random_state = 32'h1234_5679;

    function [31:0] next_random(input integer dummy);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            next_random = random_state;
        end
    endfunction

    // device under test
    reg              wr_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = 0;
    wire             wr_full;
    wire [DEPTH_LOG2:0] wr_free;
    reg              rd_en = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire             rd_empty;
    wire [DEPTH_LOG2:0] rd_count;
    wire             write_open;

    generate
        if (BRAM) begin : dut_bram
            async_fifo_bram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
                .wr_arst(wr_arst), .wr_clk(wr_clk), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
                .wr_free(wr_free),
                .rd_arst(rd_arst), .rd_clk(rd_clk), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty));
            assign rd_count = 0;
            assign write_open = dut.wr_open;
        end else begin : dut_lutram
            async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
                .wr_arst(wr_arst), .wr_clk(wr_clk), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
                .wr_free(wr_free),
                .rd_arst(rd_arst), .rd_clk(rd_clk), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty),
                .rd_count(rd_count));
            assign write_open = dut.wr_open;
        end
    endgenerate

    // scoreboard
    reg [WIDTH-1:0] written [0:LOG_SIZE-1];
    integer write_total = 0;
    integer read_total = 0;
    integer errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer errors_at_start = 0;
    integer corrupt_at = -1;
    reg [7:0] epoch = 0;

    // in the one-side reset sweep every word carries its own index in its low bits, words written before
    // the fifo reopens may be dropped, and none of them may be read after it has reopened
    localparam INDEX_BITS = 20;
    localparam integer NO_REOPEN = 32'h7fff_ffff;

    reg     sweep = 1'b0;
    reg     reset_pending = 1'b0;
    reg     reset_released = 1'b0;
    reg     closed_seen = 1'b0;
    integer reopen_index = NO_REOPEN;
    integer dropped = 0;
    integer stale_reads = 0;
    integer plant_reopen = 0;

    task report_error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    // write side
    integer wr_duty = 50;
    reg     wr_stop = 1'b1;
    wire    wr_accept = wr_en && !wr_full;

    always @(posedge wr_clk) begin
        if (!sweep && !arst && (write_total - read_total) == CAPACITY && !wr_full)
            report_error("wr_full low while the fifo is at capacity");
        if (!sweep && !arst && !wr_full && wr_free > CAPACITY - (write_total - read_total))
            report_error("wr_free above the true free space");

        if (reset_pending && reset_released && !write_open)
            closed_seen = 1'b1;

        if (wr_accept) begin
            if (reset_pending && closed_seen) begin
                reopen_index  = write_total + plant_reopen;
                reset_pending = 1'b0;
            end
            written[write_total % LOG_SIZE] = wr_data;
            write_total = write_total + 1;
        end

        wr_en <= #0.1 !wr_stop && ((next_random(0) % 100) < wr_duty);
        if (sweep)
            wr_data <= #0.1 {{next_random(0), next_random(0)} >> INDEX_BITS, write_total[INDEX_BITS-1:0]};
        else
            wr_data <= #0.1 {next_random(0), next_random(0)} ^ {epoch, write_total[23:0]};
    end

    // read side
    integer rd_duty = 50;
    reg     rd_stop = 1'b1;
    wire    rd_accept = rd_en && !rd_empty;
    reg [WIDTH-1:0] expected;
    integer         index;

    always @(posedge rd_clk) begin
        if (!arst && write_total == read_total && !rd_empty)
            report_error("rd_empty low while every written word has been read");
        if (!sweep && !BRAM && !arst && rd_count > write_total - read_total)
            report_error("rd_count above the words in the fifo");

        if (sweep && rd_accept) begin
            index = read_total - (read_total % (1 << INDEX_BITS)) + rd_data[INDEX_BITS-1:0];
            if (index < read_total)
                index = index + (1 << INDEX_BITS);
            if (index >= write_total)
                report_error("word read that was never written");
            else if (rd_data !== written[index % LOG_SIZE]) begin
                report_error("read word differs from the written word");
                if (errors <= 10)
                    $display("       word %0d expected %h received %h", index, written[index % LOG_SIZE], rd_data);
            end else begin
                if (index > read_total && (index > reopen_index || (!reset_pending && reopen_index == NO_REOPEN))) begin
                    report_error("word lost that was written after the fifo reopened");
                    if (errors <= 10)
                        $display("       expected word %0d, received word %0d, reopened at %0d", read_total, index,
                                 reopen_index);
                end
                if (!reset_pending && reopen_index != NO_REOPEN && index < reopen_index) begin
                    stale_reads = stale_reads + 1;
                    report_error("word from before the reset read after the fifo reopened");
                end
                dropped = dropped + index - read_total;
                read_total = index + 1;
            end
        end else if (rd_accept) begin
            expected = written[read_total % LOG_SIZE];
            if (read_total == corrupt_at)
                expected = ~expected;
            if (read_total >= write_total)
                report_error("word read that was never written");
            else if (rd_data !== expected) begin
                report_error("read word differs from the written word");
                if (errors <= 10)
                    $display("       word %0d expected %h received %h", read_total, expected, rd_data);
            end
            read_total = read_total + 1;
        end

        rd_en <= #0.1 !rd_stop && ((next_random(0) % 100) < rd_duty);
    end

    // test bookkeeping
    task begin_test;
        errors_at_start = errors;
    endtask

    task end_test(input [8*64-1:0] name);
        begin
            if (errors == errors_at_start) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d errors)", name, errors - errors_at_start);
            end
        end
    endtask

    task wait_wr(input integer cycles);
        repeat (cycles) @(posedge wr_clk);
    endtask

    task wait_rd(input integer cycles);
        repeat (cycles) @(posedge rd_clk);
    endtask

    task drain(input integer limit);
        integer cycles;
        begin
            wr_stop = 1'b1;
            rd_stop = 1'b0;
            rd_duty = 100;
            cycles = 0;
            while (read_total != write_total && cycles < limit) begin
                @(posedge rd_clk);
                cycles = cycles + 1;
            end
            if (read_total != write_total)
                report_error("fifo did not drain");
            wait_rd(8);
        end
    endtask

    task reset_fifo;
        begin
            wr_arst = 1'b1;
            rd_arst = 1'b1;
            #50;
            write_total = 0;
            read_total = 0;
            epoch = epoch + 1;
            #50;
            wr_arst = 1'b0;
            rd_arst = 1'b0;
        end
    endtask

    integer phase;
    integer side;
    real    pulse;
    integer seed;
    integer fill;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            random_state = seed;
        if (random_state == 0)
            random_state = 1;
        if ($value$plusargs("plant_reopen=%d", plant_reopen))
            $display("negative test: the reopen point is taken %0d words late", plant_reopen);
        if ($value$plusargs("corrupt_expect=%d", corrupt_at))
            $display("negative test: expected word %0d is inverted", corrupt_at);

        #100;
        wr_arst = 1'b0;
        rd_arst = 1'b0;
        wait_wr(10);
        wait_rd(10);

        // fill to full with the read side stopped
        begin_test;
        wr_stop = 1'b0;
        wr_duty = 100;
        rd_stop = 1'b1;
        wait_wr(CAPACITY + 40);
        wr_stop = 1'b1;
        wait_wr(4);
        if (write_total != CAPACITY) begin
            report_error("fifo does not take exactly its capacity");
            $display("       %0d words taken, capacity %0d", write_total, CAPACITY);
        end
        if (!wr_full)
            report_error("wr_full low when the fifo is at capacity");
        end_test("fill to full, exact capacity");

        // drain to empty
        begin_test;
        drain(DEPTH * 4 + 100);
        if (!rd_empty)
            report_error("rd_empty low after draining");
        wait_wr(8);
        if (wr_full || wr_free != DEPTH)
            report_error("write side does not show an empty fifo after draining");
        end_test("drain to empty, order and content");

        // random traffic at several clock ratios
        for (phase = 0; phase < 6; phase = phase + 1) begin
            begin_test;
            wr_half = 2.0 + (next_random(0) % 8000) / 1000.0;
            rd_half = 2.0 + (next_random(0) % 8000) / 1000.0;
            wr_duty = 10 + next_random(0) % 91;
            rd_duty = 10 + next_random(0) % 91;

            // every other phase is write heavy, so the fifo runs into full
            if (phase % 2 == 1) begin
                wr_duty = 90 + next_random(0) % 11;
                rd_duty = 5 + next_random(0) % 20;
                rd_half = wr_half * 1.5;
            end
            wr_stop = 1'b0;
            rd_stop = 1'b0;
            $display("     write half period %0.3f ns, duty %0d%%, read half period %0.3f ns, duty %0d%%",
                     wr_half, wr_duty, rd_half, rd_duty);
            fill = write_total;
            wait_wr(3000);
            drain(DEPTH * 8 + 1000);
            $display("     %0d words", write_total - fill);
            end_test("random traffic across unrelated clocks");
        end

        // reset in mid traffic, then an access in the first cycle after it
        begin_test;
        wr_half = 4.0;
        rd_half = 5.55;
        wr_duty = 70;
        rd_duty = 30;
        wr_stop = 1'b0;
        rd_stop = 1'b0;
        wait_wr(DEPTH + 50);
        reset_fifo;
        wr_duty = 100;
        wait_wr(200);
        drain(DEPTH * 8 + 1000);
        end_test("reset mid traffic, no stale word, first write after reset kept");

        // read side held in reset with its clock stopped
        begin_test;
        wr_stop = 1'b1;
        rd_stop = 1'b1;
        rd_arst = 1'b1;
        #20;
        rd_run = 1'b0;
        #50;
        write_total = 0;
        read_total = 0;
        epoch = epoch + 1;
        rd_arst = 1'b0;
        fill = 0;
        repeat (100) begin
            @(posedge wr_clk);
            if (!wr_full)
                fill = fill + 1;
        end
        if (fill != 0) begin
            report_error("write side accepts while the read side is held in reset");
            $display("       wr_full was low in %0d of 100 write cycles", fill);
        end
        rd_run = 1'b1;
        wait_rd(20);
        wait_wr(20);
        if (wr_full)
            report_error("wr_full still high after the read side left reset");
        end_test("write side full while read side held in reset");

        // write side held in reset with its clock stopped
        begin_test;
        reset_fifo;
        wait_wr(20);
        wait_rd(20);
        wr_stop = 1'b0;
        wr_duty = 100;
        rd_stop = 1'b1;
        wait_wr(DEPTH / 2);
        wr_stop = 1'b1;
        wait_wr(4);
        wr_arst = 1'b1;
        #20;
        wr_run = 1'b0;
        #50;
        write_total = 0;
        read_total = 0;
        epoch = epoch + 1;
        wr_arst = 1'b0;
        rd_stop = 1'b0;
        rd_duty = 100;
        fill = 0;
        repeat (100) begin
            @(posedge rd_clk);
            if (!rd_empty)
                fill = fill + 1;
        end
        if (fill != 0)
            report_error("read side offers data while the write side is held in reset");
        wr_run = 1'b1;
        wait_wr(20);
        wr_stop = 1'b0;
        wait_wr(100);
        drain(DEPTH * 8 + 1000);
        end_test("read side empty while write side held in reset");

        // each side reset alone in mid traffic, at 16 phases of the other side's clock and with pulses
        // from under one period to several, then exact traffic after the fifo has reopened
        for (side = 0; side < 2; side = side + 1) begin
            begin_test;
            sweep = 1'b1;
            stale_reads = 0;
            dropped = 0;
            for (phase = 0; phase < 16; phase = phase + 1) begin
                wr_half = 2.0 + (next_random(0) % 6000) / 1000.0;
                rd_half = 2.0 + (next_random(0) % 6000) / 1000.0;
                wr_duty = 60 + next_random(0) % 41;
                rd_duty = 20 + next_random(0) % 60;
                wr_stop = 1'b0;
                rd_stop = 1'b0;
                wait_wr(DEPTH + 20 + next_random(0) % 40);
                pulse = (phase % 4 == 0) ? 0.3 : (phase % 4 == 1) ? 1.7 : (phase % 4 == 2) ? 2.0 * rd_half + 0.9
                                                                                           : 9.0 * wr_half;
                reset_pending  = 1'b1;
                reset_released = 1'b0;
                closed_seen    = 1'b0;
                reopen_index   = NO_REOPEN;
                // the last four phases reset twice in quick succession against a clock five times slower
                if (phase >= 12) begin
                    if (side == 0)
                        rd_half = 5.0 * wr_half;
                    else
                        wr_half = 5.0 * rd_half;
                end
                if (side == 0) begin
                    @(posedge rd_clk);
                    #(phase * rd_half / 8.0);
                    wr_arst = 1'b1;
                    #(pulse);
                    wr_arst = 1'b0;
                    if (phase >= 12) begin
                        wait_wr(4 + phase % 4);
                        wr_arst = 1'b1;
                        #(pulse);
                        wr_arst = 1'b0;
                    end
                end else begin
                    @(posedge wr_clk);
                    #(phase * wr_half / 8.0);
                    rd_arst = 1'b1;
                    #(pulse);
                    rd_arst = 1'b0;
                    if (phase >= 12) begin
                        wait_rd(4 + phase % 4);
                        rd_arst = 1'b1;
                        #(pulse);
                        rd_arst = 1'b0;
                    end
                end
                reset_released = 1'b1;
                wait_wr(300 + DEPTH * 4);
                if (reset_pending)
                    report_error("fifo did not reopen after a one-side reset");
                drain(DEPTH * 8 + 1000);
            end
            $display("     %0d resets of the %0s side, %0d words dropped, %0d words in all", phase,
                     side == 0 ? "write" : "read", dropped, write_total);
            if (dropped == 0)
                report_error("no word was dropped, so the sweep did not reset a fifo holding words");
            sweep = 1'b0;
            end_test(side == 0 ? "write side reset alone at 16 read clock phases"
                               : "read side reset alone at 16 write clock phases");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "async fifo test failed");
        $finish;
    end

    initial begin
        #50_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
