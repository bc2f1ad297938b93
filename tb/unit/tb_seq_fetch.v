`timescale 1ns / 1ps

module tb_seq_fetch;

    localparam LOG_WORDS = 1 << 16;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5.0 clk = !clk;

    // random source
    reg [31:0] random_state = 32'h2468_ACE1;

    function [31:0] next_random(input integer dummy);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            next_random = random_state;
        end
    endfunction

    // descriptor memory, one word per address
    function [31:0] memory(input [24:0] address);
        memory = {7'h5A, address} ^ {address[15:0], 16'h0000};
    endfunction

    // fetcher
    reg         restart = 1'b0;
    reg  [24:0] restart_addr = 25'd0;
    reg         stop = 1'b0;
    reg         channel_ready = 1'b0;
    wire        aux_cmd_valid;
    reg         aux_cmd_ready = 1'b0;
    wire [63:0] aux_cmd_data;
    reg         aux_ret_valid = 1'b0;
    wire        aux_ret_ready;
    reg  [31:0] aux_ret_data = 32'd0;
    wire        word_valid;
    wire [31:0] word_data;
    reg         word_take = 1'b0;
    wire        overrun;

    seq_fetch fetch (
        .clk(clk), .rst(rst),
        .restart(restart), .restart_addr(restart_addr), .stop(stop), .enable(1'b1),
        .list_limit(26'h3FF_FFFF), .channel_ready(channel_ready),
        .aux_cmd_valid(aux_cmd_valid), .aux_cmd_ready(aux_cmd_ready), .aux_cmd_data(aux_cmd_data),
        .aux_ret_valid(aux_ret_valid), .aux_ret_ready(aux_ret_ready), .aux_ret_data(aux_ret_data),
        .word_valid(word_valid), .word_data(word_data), .word_take(word_take), .overrun(overrun));

    // channel 0 as the controller behaves: commands kept in order, one 8-word burst each, a burst already
    // started finishes during a reinitialise and the next one waits for ready. +drop_held drops the
    // command held at a reinitialise, as a controller that loses it would, to show the checks failing.
    reg  [24:0] queue [0:7];
    integer     queue_head = 0;
    integer     queue_count = 0;
    integer     burst_word = -1;
    integer     burst_wait = 0;
    reg         drop_held = 1'b0;
    integer     commands = 0;
    integer     bad_commands = 0;

    always @(posedge clk) begin
        if (aux_cmd_valid && aux_cmd_ready) begin
            if (aux_cmd_data[63:60] != 4'd3 || aux_cmd_data[31:0] != 32'd8 || aux_cmd_data[34:32] != 3'd0)
                bad_commands = bad_commands + 1;
            queue[(queue_head + queue_count) % 8] = aux_cmd_data[56:32];
            queue_count = queue_count + 1;
            commands = commands + 1;
        end

        aux_ret_valid <= 1'b0;
        if (burst_word >= 0) begin
            aux_ret_valid <= 1'b1;
            aux_ret_data  <= memory(queue[queue_head] + burst_word);
            if (burst_word == 7) begin
                burst_word = -1;
                queue_head = (queue_head + 1) % 8;
                queue_count = queue_count - 1;
            end else begin
                burst_word = burst_word + 1;
            end
        end else if (queue_count > 0 && channel_ready) begin
            if (burst_wait == 0) begin
                burst_word = 0;
                burst_wait = 3 + next_random(0) % 12;
            end else begin
                burst_wait = burst_wait - 1;
            end
        end

        aux_cmd_ready <= queue_count < 6 && (next_random(0) % 4 != 0);
    end

    // reinitialise: channel_ready low for a while, the held command dropped only under +drop_held
    task reinitialise(input integer cycles);
        begin
            @(negedge clk);
            channel_ready = 1'b0;
            if (drop_held && burst_word < 0 && queue_count > 0) begin
                queue_head = (queue_head + 1) % 8;
                queue_count = queue_count - 1;
            end
            repeat (cycles)
                @(negedge clk);
            channel_ready = 1'b1;
        end
    endtask

    // consumer: every word taken must be the next word of the list from the last restart
    reg  [24:0] expect_addr = 25'd0;
    reg         expect_open = 1'b0;
    integer     taken = 0;
    integer     bad_words = 0;
    integer     take_percent = 70;
    integer     overruns = 0;

    always @(negedge clk)
        word_take = word_valid && (next_random(0) % 100) < take_percent;

    always @(posedge clk) begin
        if (overrun)
            overruns = overruns + 1;
        if (restart) begin
            expect_addr = restart_addr;
            expect_open = 1'b1;
        end else if (word_take && word_valid) begin
            if (!expect_open || word_data !== memory(expect_addr)) begin
                bad_words = bad_words + 1;
                if (bad_words <= 5)
                    $display("ERROR %0t: descriptor word differs at %h: expected %h, received %h", $time,
                             expect_addr, memory(expect_addr), word_data);
            end
            expect_addr = expect_addr + 1;
            taken = taken + 1;
        end
    end

    task start_list(input [24:0] address);
        begin
            @(negedge clk);
            restart_addr = address;
            restart = 1'b1;
            @(negedge clk);
            restart = 1'b0;
        end
    endtask

    task stop_list;
        begin
            @(negedge clk);
            stop = 1'b1;
            expect_open = 1'b0;
            @(negedge clk);
            stop = 1'b0;
        end
    endtask

    // results
    integer passed = 0;
    integer failed = 0;
    integer errors_at_start = 0;
    integer taken_at_start = 0;

    task begin_test;
        begin
            errors_at_start = bad_words + bad_commands + overruns;
            taken_at_start = taken;
        end
    endtask

    task end_test(input [8*80-1:0] name, input integer least_words);
        begin
            if (bad_words + bad_commands + overruns == errors_at_start && taken - taken_at_start >= least_words) begin
                passed = passed + 1;
                $display("PASS %0s (%0d words)", name, taken - taken_at_start);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d words, %0d errors)", name, taken - taken_at_start,
                         bad_words + bad_commands + overruns - errors_at_start);
            end
        end
    endtask

    integer round;

    initial begin
        drop_held = $test$plusargs("drop_held");
        if (drop_held)
            $display("negative test: the command held at a reinitialise is dropped");
        repeat (4)
            @(negedge clk);
        rst = 1'b0;
        channel_ready = 1'b1;

        // list without disturbance
        begin_test;
        start_list(25'h0_1000);
        repeat (2000)
            @(negedge clk);
        end_test("list fetched in order", 500);

        // reinitialise at random points while descriptors are owed, the queue full or draining
        begin_test;
        for (round = 0; round < 200; round = round + 1) begin
            take_percent = (round % 3 == 0) ? 5 : 70;
            repeat (next_random(0) % 60)
                @(negedge clk);
            reinitialise(20 + next_random(0) % 200);
        end
        repeat (300)
            @(negedge clk);
        take_percent = 70;
        end_test("reinitialise with descriptor reads owed, none skipped or taken twice", 1000);

        // epoch advance while channel 0 is reinitialised: words of the old epoch are dropped by count
        begin_test;
        for (round = 0; round < 100; round = round + 1) begin
            @(negedge clk);
            channel_ready = 1'b0;
            repeat (next_random(0) % 40)
                @(negedge clk);
            if (round % 2) begin
                stop_list;
                repeat (next_random(0) % 20)
                    @(negedge clk);
            end
            start_list(25'h0_2000 + 25'h100 * round);
            repeat (next_random(0) % 80)
                @(negedge clk);
            channel_ready = 1'b1;
            repeat (100 + next_random(0) % 200)
                @(negedge clk);
        end
        end_test("restart and stop while channel 0 is reinitialised, old words dropped", 1000);

        // words still arrive after the last reinitialise
        begin_test;
        repeat (1000)
            @(negedge clk);
        end_test("list goes on after the last reinitialise", 200);

        $display("%0d READ_DESC commands, %0d words taken", commands, taken);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "seq_fetch test failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
