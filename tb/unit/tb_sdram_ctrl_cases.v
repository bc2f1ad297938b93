`timescale 1ns / 1ps

module tb_sdram_ctrl_cases;

`include "sdram_ctrl_harness.vh"

    // the refresh rule of the part in cycles of 8 ns (7.8125 us)
    localparam REFRESH_LIMIT = 976;

    reg aret_drain = 1'b1;

    // results and checks
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer errors_at_start = 0;
    integer checks = 0;
    integer checks_failed = 0;
    reg     plant = 1'b0;

    // a planted run moves every expected range far off, so each check must report its failure
    task check_range(input [8*72-1:0] text, input integer value, input integer low, input integer high);
        integer offset;
        begin
            offset = plant ? 100000 : 0;
            checks = checks + 1;
            if (value < low + offset || value > high + offset) begin
                errors = errors + 1;
                checks_failed = checks_failed + 1;
                $display("ERROR %0t: %0s: %0d, expected %0d to %0d", $time, text, value, low + offset,
                         high + offset);
            end
        end
    endtask

    task begin_test;
        errors_at_start = errors + sdram.violations + credit_mismatches;
    endtask

    task end_test(input [8*80-1:0] name);
        if (errors + sdram.violations + credit_mismatches == errors_at_start) begin
            passed = passed + 1;
            $display("PASS %0s", name);
        end else begin
            failed = failed + 1;
            $display("FAIL %0s (%0d errors and model violations)", name,
                     errors + sdram.violations + credit_mismatches - errors_at_start);
        end
    endtask

    // stream words against the pattern of their address
    integer     stream_bad = 0;
    integer     stray_words = 0;

    task check_stream_word(input [31:0] word);
        begin
            if (!stream_open || stream_words >= stream_expected) begin
                stray_words = stray_words + 1;
            end else if (word !== pattern(stream_address)) begin
                stream_bad = stream_bad + 1;
                if (stream_bad <= 4)
                    $display("       stream word %0d at %h: expected %h, received %h", stream_words,
                             stream_address, pattern(stream_address), word);
            end
            stream_address = stream_address + 1;
            stream_words = stream_words + 1;
        end
    endtask

    // command log, taken from the command registers, so a command seen at edge k was issued in cycle k-1
    integer cycle = 0;
    integer reads = 0;
    integer stream_reads = 0;
    integer writes = 0;
    integer actives = 0;
    integer precharges = 0;
    integer refreshes = 0;
    integer last_read = -1;
    integer last_stream_read = -1;
    integer last_write = -1;
    integer last_active = -1;
    integer last_active_bank = -1;
    integer last_precharge = -1;
    integer last_precharge_all = -1;
    integer last_refresh = -1;
    integer last_mode = -1;
    integer active_bank_count [0:3];
    reg     stream_read_plan = 1'b0;

    // stream read spacing and refresh gaps while counting
    reg     gap_count = 1'b0;
    integer gap_histogram [0:31];
    integer refresh_gap_max = 0;
    integer pending_since = -1;
    integer pending_delay_max = 0;

    // inputs and outputs around the stop inputs
    integer peer_rise = -1;
    integer first_cycle_writes = 0;
    integer reset_writes = 0;
    integer reset_pops = 0;
    integer refused_writes = 0;
    integer writes_after_ack = 0;
    integer fifo_overflows = 0;
    integer aret_overflows = 0;
    integer pops_in_reset = 0;
    reg     ack_seen = 1'b0;

    integer k;

    initial
        for (k = 0; k < 4; k = k + 1)
            active_bank_count[k] = 0;

    always @(posedge clk) begin : monitor
        reg [2:0] command;

        // pops while the controller itself is in reset
        if (rst && ((scmd_rd && !scmd_empty) || (acmd_rd && !acmd_empty)))
            pops_in_reset = pops_in_reset + 1;
        if (scmd_rd && !scmd_empty) begin
            scmd_head = (scmd_head + 1) % 16;
            scmd_count = scmd_count - 1;
        end
        if (acmd_rd && !acmd_empty) begin
            acmd_head = (acmd_head + 1) % 256;
            acmd_count = acmd_count - 1;
        end

        // engine side reset, as seen at the controller port
        if (peer_reset && peer_rise < 0)
            peer_rise = cycle;
        if (peer_reset && peer_rise >= 0 && cycle > peer_rise && ((scmd_rd && !scmd_empty) || (acmd_rd && !acmd_empty)))
            reset_pops = reset_pops + 1;

        // the fifo write sides are in reset with the engine, so they refuse a write
        if (sfifo_wr || aret_wr) begin
            if (peer_reset && cycle == peer_rise)
                first_cycle_writes = first_cycle_writes + 1;
            else if (peer_reset)
                reset_writes = reset_writes + 1;
        end
        if (sfifo_wr && ack_seen)
            writes_after_ack = writes_after_ack + 1;
        if (sfifo_wr && peer_reset) begin
            refused_writes = refused_writes + 1;
        end else if (sfifo_wr) begin
            if (sfifo_count >= STREAM_ENTRIES)
                fifo_overflows = fifo_overflows + 1;
            sfifo_count = sfifo_count + 1;
            check_stream_word(sfifo_data[31:0]);
            check_stream_word(sfifo_data[63:32]);
        end
        if (sfifo_count > 0 && (($random & 32'h7FFF_FFFF) % 100) < drain_percent)
            sfifo_count = sfifo_count - 1;
        sfifo_free <= peer_reset ? 10'd0 : STREAM_ENTRIES - sfifo_count + ((sfifo_wr && !peer_reset) ? 1 : 0);
        sfifo_free_same_edge <= peer_reset ? 10'd0 : STREAM_ENTRIES - sfifo_count;

        if (aret_wr && !peer_reset) begin
            if (aret_count >= RETURN_WORDS)
                aret_overflows = aret_overflows + 1;
            aret_count = aret_count + 1;
            return_log[returns % LOG_WORDS] = aret_data;
            returns = returns + 1;
        end
        if (aret_count > 0 && aret_drain)
            aret_count = aret_count - 1;
        aret_free <= peer_reset ? 6'd0 : RETURN_WORDS - aret_count;

        if (abort_ack && abort_req)
            ack_seen = 1'b1;

        // commands, issued in the cycle before this one
        command = {phy_ras_n, phy_cas_n, phy_we_n};
        if (phy_cke && command != 3'b111) begin
            case (command)
                3'b011: begin
                    actives = actives + 1;
                    last_active = cycle - 1;
                    last_active_bank = phy_ba;
                    active_bank_count[phy_ba] = active_bank_count[phy_ba] + 1;
                end
                3'b101: begin
                    reads = reads + 1;
                    last_read = cycle - 1;
                    if (stream_read_plan) begin
                        if (gap_count && last_stream_read >= 0 && cycle - 1 - last_stream_read < 32)
                            gap_histogram[cycle - 1 - last_stream_read] = gap_histogram[cycle - 1 - last_stream_read] + 1;
                        stream_reads = stream_reads + 1;
                        last_stream_read = cycle - 1;
                    end
                end
                3'b100: begin
                    writes = writes + 1;
                    last_write = cycle - 1;
                end
                3'b010: begin
                    precharges = precharges + 1;
                    if (phy_a[10])
                        last_precharge_all = cycle - 1;
                    else
                        last_precharge = cycle - 1;
                end
                3'b001: begin
                    refreshes = refreshes + 1;
                    if (gap_count && last_refresh >= 0 && cycle - 1 - last_refresh > refresh_gap_max)
                        refresh_gap_max = cycle - 1 - last_refresh;
                    last_refresh = cycle - 1;
                end
                3'b000: last_mode = cycle - 1;
                default: ;
            endcase
        end
        stream_read_plan = controller.plan_stream_read_q;
        if (controller.refresh_pending && pending_since < 0)
            pending_since = cycle;
        if (controller.plan_refresh_q && controller.running && pending_since >= 0) begin
            if (gap_count && cycle - pending_since > pending_delay_max)
                pending_delay_max = cycle - pending_since;
            pending_since = -1;
        end

        cycle = cycle + 1;
    end

    // tasks, driven and read at the falling edge, away from the monitor
    task stream(input [24:0] address, input integer words);
        begin
            scmd_queue[(scmd_head + scmd_count) % 16] = {words[31:0], address};
            scmd_count = scmd_count + 1;
        end
    endtask

    task aux(input [3:0] operation, input [24:0] address, input [31:0] value);
        begin
            acmd_queue[(acmd_head + acmd_count) % 256] = {operation, 3'b000, address, value};
            acmd_count = acmd_count + 1;
        end
    endtask

    task wait_cycles(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task wait_ready(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (ready !== 1'b1 && cycles < limit) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            check_range("ready after initialisation, cycles waited", cycles, 0, limit - 1);
        end
    endtask

    task wait_idle(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (idle !== 1'b1 && cycles < limit) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            check_range("idle, cycles waited", cycles, 0, limit - 1);
        end
    endtask

    task wait_stream(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while (stream_words < stream_expected && cycles < limit) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            wait_cycles(30);
            check_range("stream words received", stream_words, stream_expected, stream_expected);
        end
    endtask

    task wait_refresh;
        integer seen;
        begin
            seen = refreshes;
            while (refreshes == seen)
                @(negedge clk);
        end
    endtask

    // a stream cut short by a stop input: the words that landed must still be in order and correct
    task close_stream;
        begin
            check_range("stream words that differ", stream_bad, 0, 0);
            stream_open = 1'b0;
            stream_bad = 0;
        end
    endtask

    task clear_counters;
        begin
            stream_bad = 0;
            stray_words = 0;
            reset_writes = 0;
            reset_pops = 0;
            first_cycle_writes = 0;
            refused_writes = 0;
            writes_after_ack = 0;
            fifo_overflows = 0;
            aret_overflows = 0;
            ack_seen = 1'b0;
            peer_rise = -1;
        end
    endtask

    task readback(input [24:0] address, input integer words, output integer bad);
        integer first;
        integer word;
        integer cycles;
        begin
            first = returns;
            bad = 0;
            aux(4'd2, address, words);
            cycles = 0;
            while (returns < first + words && cycles < 5000) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            wait_cycles(10);
            if (returns != first + words)
                bad = bad + 1000;
            for (word = 0; word < words && word < returns - first; word = word + 1)
                if (return_log[(first + word) % LOG_WORDS] !== {1'b0, sdram.mem_read(address + word)})
                    bad = bad + 1;
        end
    endtask

    integer address;
    integer offset;
    integer level;
    integer start;
    integer mark;
    integer bad;
    integer value;
    integer seen_reads;
    integer read_at;
    integer limit_cycle;
    integer free_at_read;
    integer late_reads;
    integer gaps_other;
    integer words_before;
    integer ref_count;
    integer phase;
    integer edges;
    integer held;

    // training runs, each started from reset with the trained flag of the phase controller clear
    integer ready_untrained = 0;
    integer commits_before = 0;
    integer moves_before;
    integer writes_before;
    integer errors_before;

    always @(posedge clk)
        if (ready === 1'b1 && !capture_trained)
            ready_untrained = ready_untrained + 1;

    function [31:0] training_word(input integer index);
        training_word = (index % 2) ? ~(32'h1 << (index / 2)) : (32'h1 << (index / 2));
    endfunction

    function integer training_area_bad(input integer dummy);
        integer index;
        begin
            training_area_bad = 0;
            for (index = 0; index < 64; index = index + 1)
                if (sdram.mem_read(25'h1FF_FFC0 + index) !== training_word(index))
                    training_area_bad = training_area_bad + 1;
        end
    endfunction

    // the trained flag is cleared once ready has fallen, as at configuration
    task train_reset(input integer cycles, input clear_trained);
        begin
            @(posedge clk);
            rst <= 1'b1;
            sdram.refresh_check_paused = 1'b1;
            wait_cycles(3);
            if (clear_trained) begin
                capture_trained = 1'b0;
                ready_untrained = 0;
            end
            scmd_count = 0;
            acmd_count = 0;
            sfifo_count = 0;
            stream_open = 1'b0;
            wait_cycles(cycles);
            @(posedge clk);
            rst <= 1'b0;
            @(negedge clk);
        end
    endtask

    task train_start;
        begin
            commits_before = phase_commits;
            train_reset(40, 1'b1);
        end
    endtask

    task train_finish(input integer limit);
        integer cycles;
        begin
            cycles = 0;
            while ((train_state == 3'd0 || train_state == 3'd1) && cycles < limit) begin
                @(negedge clk);
                cycles = cycles + 1;
            end
            $display("     training ended in state %0d after %0d cycles, offset %0d, map %h, run %0d", train_state,
                     cycles, capture_steps, pass_map0, train_run);
            check_range("cycles to the end of training", cycles, 1, limit - 1);
        end
    endtask

    // a stream and a read-back at the trained phase
    task train_traffic;
        begin
            wait_ready(2000);
            open_stream(25'h1_0000, 2048);
            wait_stream(8000);
            check_range("stream words that differ", stream_bad, 0, 0);
            close_stream;
            readback(25'h0_1000, 64, bad);
            check_range("read-back words that differ", bad, 0, 0);
        end
    endtask

    // case scratch
    integer act_before [0:3];

    initial begin
        plant = $test$plusargs("plant_expect");
        if (plant)
            $display("negative test: every expected range is moved off by 100000");
        for (k = 0; k < 32; k = k + 1)
            gap_histogram[k] = 0;

        // backdoor preload of the regions the cases read
        for (address = 25'h0_0000; address < 25'h0_4000; address = address + 1)
            sdram.mem_write(address, pattern(address), 4'h0);
        for (address = 25'h1_0000; address < 25'h1_0000 + 16384; address = address + 1)
            sdram.mem_write(address, pattern(address), 4'h0);

        // commands waiting at the ports while the controller is in reset stay queued, and are served
        begin_test;
        @(negedge clk);
        open_stream(25'h0_1000, 64);
        aux(4'd1, 25'h0_2000, 32'h1234_5678);
        wait_cycles(20);
        check_range("command FIFO pops while the controller is in reset", pops_in_reset, 0, 0);
        start = cycle;
        rst = 1'b0;
        wait_ready(14000);
        check_range("model initialised", sdram.initialised, 1, 1);
        $display("     reset ends at %0d, PRECHARGE ALL at %0d, ready at %0d", start, last_precharge_all, cycle);
        check_range("PRECHARGE ALL after reset, cycles", last_precharge_all - start, 12500, 12510);

        // a command lost in reset is offered again, so the later cases still run
        if (scmd_count + acmd_count != 0 || pops_in_reset != 0) begin
            scmd_count = 0;
            acmd_count = 0;
            open_stream(25'h0_1000, 64);
            aux(4'd1, 25'h0_2000, 32'h1234_5678);
        end
        wait_stream(2000);
        wait_cycles(50);
        check_range("queued WRITE reached the SDRAM", sdram.mem_read(25'h0_2000) === 32'h1234_5678, 1, 1);
        close_stream;
        sdram.mem_write(25'h0_2000, pattern(25'h0_2000), 4'h0);
        end_test("commands queued during reset, first command after reset");

        // long stream across chunks, one READ every 8 cycles apart from refresh and row changes
        begin_test;
        clear_counters;
        wait_refresh;
        @(negedge clk);
        for (k = 0; k < 32; k = k + 1)
            gap_histogram[k] = 0;
        refresh_gap_max = 0;
        pending_delay_max = 0;
        gap_count = 1'b1;
        drain_percent = 100;
        ref_count = refreshes;
        open_stream(25'h1_0000, 12288);
        wait_stream(20000);
        gap_count = 1'b0;
        gaps_other = 0;
        for (k = 0; k < 32; k = k + 1)
            if (k != 8)
                gaps_other = gaps_other + gap_histogram[k];
        $display("     READ spacing: 8 cycles %0d, 9..11 %0d, 12..31 %0d, refreshes %0d, longest refresh gap %0d cycles",
                 gap_histogram[8], gap_histogram[9] + gap_histogram[10] + gap_histogram[11],
                 gaps_other - gap_histogram[9] - gap_histogram[10] - gap_histogram[11],
                 refreshes - ref_count, refresh_gap_max);
        check_range("READ spacing below 8 cycles", gap_histogram[0] + gap_histogram[1] + gap_histogram[2] +
                    gap_histogram[3] + gap_histogram[4] + gap_histogram[5] + gap_histogram[6] +
                    gap_histogram[7], 0, 0);
        check_range("READ gaps of 12 cycles or more (refresh only)",
                    gaps_other - gap_histogram[9] - gap_histogram[10] - gap_histogram[11], 0, refreshes - ref_count + 1);
        $display("     longest wait from refresh pending to AUTO REFRESH %0d cycles", pending_delay_max);
        check_range("longest gap between AUTO REFRESH commands, cycles", refresh_gap_max, 1, 971);
        check_range("longest wait from refresh pending to AUTO REFRESH, cycles", pending_delay_max, 2, 11);
        check_range("stream words that differ", stream_bad, 0, 0);
        check_range("stream FIFO overflows", fifo_overflows, 0, 0);
        close_stream;
        end_test("stream of 12288 words: READ every 8 cycles, refresh gap");

        // aux writes to one open row, one every four cycles
        begin_test;
        clear_counters;
        wait_refresh;
        @(negedge clk);
        aux(4'd1, 25'h0_2000, pattern(25'h0_2000));
        wait_cycles(40);
        start = writes;
        @(negedge clk);
        for (k = 1; k < 65; k = k + 1)
            aux(4'd1, 25'h0_2000 + k, ~pattern(25'h0_2000 + k));
        mark = cycle;
        while (writes < start + 64 && cycle < mark + 1000)
            @(negedge clk);
        $display("     64 WRITEs issued in %0d cycles, last at %0d", last_write - mark, last_write);
        check_range("cycles for 64 aux WRITEs to an open row", last_write - mark, 250, 270);
        wait_cycles(20);
        bad = 0;
        for (k = 1; k < 65; k = k + 1)
            if (sdram.mem_read(25'h0_2000 + k) !== ~pattern(25'h0_2000 + k))
                bad = bad + 1;
        check_range("aux words missing in the SDRAM", bad, 0, 0);
        for (k = 1; k < 65; k = k + 1)
            sdram.mem_write(25'h0_2000 + k, pattern(25'h0_2000 + k), 4'h0);
        end_test("aux WRITE rate on an open row");

        // stream credit at the FIFO limit, with the one-cycle-old registered free count
        begin_test;
        clear_counters;
        drain_percent = 0;
        sfifo_count = 0;
        open_stream(25'h1_0000, 8192);
        mark = cycle;
        seen_reads = stream_reads;
        k = 0;
        while (k < 200 && cycle < mark + 20000) begin
            @(negedge clk);
            k = (stream_reads == seen_reads) ? k + 1 : 0;
            seen_reads = stream_reads;
        end
        level = STREAM_ENTRIES - sfifo_count;
        $display("     stream stopped with %0d entries free, %0d READs", level, stream_reads);
        check_range("free entries once the stream stops (credit rule gives 4..7)", level, 4, 7);
        check_range("stream FIFO overflows", fifo_overflows, 0, 0);

        // free one entry at a time, the next READ must come at exactly 8 free
        seen_reads = stream_reads;
        free_at_read = -1;
        while (free_at_read < 0 && level < 12) begin
            sfifo_count = sfifo_count - 1;
            level = level + 1;
            for (k = 0; k < 60 && stream_reads == seen_reads; k = k + 1)
                @(negedge clk);
            if (stream_reads != seen_reads)
                free_at_read = level;
        end
        $display("     next READ with %0d entries free, %0d cycles after the free count rose", free_at_read, k);
        check_range("free entries at which the stream resumes", free_at_read, 8, 8);
        drain_percent = 100;
        wait_stream(20000);
        check_range("stream words that differ", stream_bad, 0, 0);
        close_stream;
        end_test("stream credit at the FIFO limit");

        // aux read credit at the return FIFO limit
        begin_test;
        clear_counters;
        aret_drain = 1'b0;
        aret_count = 0;
        start = returns;
        aux(4'd2, 25'h0_1000, 256);
        mark = cycle;
        seen_reads = reads;
        k = 0;
        while (k < 200 && cycle < mark + 5000) begin
            @(negedge clk);
            k = (reads == seen_reads) ? k + 1 : 0;
            seen_reads = reads;
        end
        level = RETURN_WORDS - aret_count;
        $display("     aux reads stopped with %0d words free, %0d returned", level, returns - start);
        check_range("return words free once the aux read stops (credit rule gives 8..15)", level, 8, 15);
        check_range("aux return FIFO overflows", aret_overflows, 0, 0);
        seen_reads = reads;
        free_at_read = -1;
        while (free_at_read < 0 && level < 20) begin
            aret_count = aret_count - 1;
            level = level + 1;
            for (k = 0; k < 60 && reads == seen_reads; k = k + 1)
                @(negedge clk);
            if (reads != seen_reads)
                free_at_read = level;
        end
        $display("     next aux READ with %0d words free", free_at_read);
        check_range("return words free at which the aux read resumes", free_at_read, 16, 16);
        aret_drain = 1'b1;
        mark = cycle;
        while (returns < start + 256 && cycle < mark + 5000)
            @(negedge clk);
        bad = 0;
        for (k = 0; k < 256; k = k + 1)
            if (return_log[(start + k) % LOG_WORDS] !== {1'b0, pattern(25'h0_1000 + k)})
                bad = bad + 1;
        check_range("aux return words that differ or are missing", bad, 0, 0);
        end_test("aux read credit at the return FIFO limit");

        // abort at every phase of the READ cadence, two of them while a planned READ is still issued
        for (offset = 0; offset < 9; offset = offset + 1) begin
            begin_test;
            clear_counters;
            open_stream(25'h1_0000 + offset * 1024, 4096);
            while (stream_words < 200)
                @(negedge clk);
            @(negedge clk);
            while (controller.plan_stream_read_q !== 1'b1)
                @(negedge clk);
            read_at = cycle;
            repeat (offset)
                @(negedge clk);
            abort_req = 1'b1;
            mark = cycle;
            late_reads = 0;
            limit_cycle = -1;
            k = 0;
            seen_reads = stream_reads;
            while (abort_ack !== 1'b1 && k < 2000) begin
                @(negedge clk);
                k = k + 1;
                if (stream_reads != seen_reads) begin
                    limit_cycle = last_stream_read;
                    if (last_stream_read > mark + 2)
                        late_reads = late_reads + 1;
                    seen_reads = stream_reads;
                end
            end
            check_range("abort_ack, cycles waited", k, 1, 1999);
            words_before = stream_words;
            wait_cycles(60);
            $display("     offset %0d: READ at %0d, abort_req at %0d, last READ at %0d, abort_ack at %0d, %0d words",
                     offset, read_at, mark, limit_cycle, mark + k, words_before);
            check_range("stream READs issued more than 2 cycles after abort_req", late_reads, 0, 0);
            check_range("stream words after abort_ack", writes_after_ack, 0, 0);
            check_range("stream words that differ", stream_bad, 0, 0);
            check_range("idle after the abort", idle, 1, 1);
            close_stream;
            abort_req = 1'b0;
            wait_cycles(6);
            ack_seen = 1'b0;
            sfifo_count = 0;
            open_stream(25'h0_1000, 256);
            wait_stream(4000);
            close_stream;
            end_test("abort at one phase of the READ cadence, then a new stream");
        end

        // reinitialise at every cycle from an AUTO REFRESH to past tRFC
        for (offset = 0; offset < 12; offset = offset + 1) begin
            begin_test;
            clear_counters;
            @(negedge clk);
            while (controller.plan_refresh_q !== 1'b1)
                @(negedge clk);
            mark = cycle;
            repeat (offset)
                @(negedge clk);
            reinit = 1'b1;
            @(negedge clk);
            reinit = 1'b0;
            wait_cycles(4);
            check_range("ready low after reinit", ready, 0, 0);
            wait_ready(400);
            $display("     reinit at %0d, AUTO REFRESH at %0d, PRECHARGE ALL at %0d (%0d cycles after it)",
                     mark + offset, mark, last_precharge_all, last_precharge_all - mark);
            check_range("PRECHARGE ALL after the AUTO REFRESH, cycles", last_precharge_all - mark, 9, 40);
            open_stream(25'h0_1000 + offset * 64, 64);
            wait_stream(2000);
            close_stream;
            end_test("reinitialise inside tRFC, then a stream");
        end

        // reinitialise between the PRECHARGE ALL of a periodic refresh and its AUTO REFRESH
        for (offset = 0; offset < 3; offset = offset + 1) begin
            begin_test;
            clear_counters;
            refresh_gap_max = 0;
            pending_delay_max = 0;
            open_stream(25'h1_0000, 4096);
            while (stream_words < 100)
                @(negedge clk);
            wait_refresh;
            gap_count = 1'b1;
            @(negedge clk);
            while (controller.plan_pre_all_q !== 1'b1)
                @(negedge clk);
            mark = cycle;
            repeat (offset)
                @(negedge clk);
            reinit = 1'b1;
            @(negedge clk);
            reinit = 1'b0;
            wait_ready(400);
            wait_refresh;
            gap_count = 1'b0;
            wait_idle(400);
            $display("     offset %0d: PRECHARGE ALL at %0d, reinit at %0d, longest AUTO REFRESH gap %0d cycles",
                     offset, mark, mark + offset, refresh_gap_max);
            check_range("gap between AUTO REFRESH commands across the reinit, cycles", refresh_gap_max, 1, REFRESH_LIMIT);
            close_stream;
            open_stream(25'h0_1000, 64);
            wait_stream(2000);
            close_stream;
            end_test("reinitialise between a periodic PRECHARGE ALL and its AUTO REFRESH");
        end

        // reinitialise around a row change of a running stream
        for (offset = 0; offset < 8; offset = offset + 1) begin
            begin_test;
            clear_counters;
            drain_percent = 100;
            open_stream(25'h1_0000 + offset * 8, 3000);
            while (stream_words < 900)
                @(negedge clk);
            while (controller.plan_act_q !== 1'b1 && controller.plan_pre_q !== 1'b1)
                @(negedge clk);
            mark = cycle;
            value = controller.plan_bank_q;
            repeat (offset)
                @(negedge clk);
            reinit = 1'b1;
            @(negedge clk);
            reinit = 1'b0;
            wait_ready(400);
            wait_idle(400);
            $display("     offset %0d: row command to bank %0d at %0d, reinit at %0d, %0d words landed",
                     offset, value, mark, mark + offset, stream_words);
            close_stream;
            open_stream(25'h0_1000, 128);
            wait_stream(2000);
            close_stream;
            end_test("reinitialise at a row change, then a stream");
        end

        // reinitialise while aux WRITEs are queued: the WRITE held by the controller is issued after the
        // initialisation, and every word reaches the SDRAM with exactly one WRITE. At every fourth offset
        // the WRITE planned before the pulse retires in the reinitialise cycle itself and none is held.
        for (offset = 0; offset < 8; offset = offset + 1) begin
            begin_test;
            clear_counters;
            start = writes;
            for (k = 0; k < 40; k = k + 1)
                aux(4'd1, 25'h0_2800 + k, 32'hD000_0000 + offset * 256 + k);
            while (writes < start + 4)
                @(negedge clk);
            while (controller.plan_write_q !== 1'b1)
                @(negedge clk);
            repeat (offset)
                @(negedge clk);
            reinit = 1'b1;
            @(negedge clk);
            reinit = 1'b0;
            held = controller.reinit_q && controller.aux_active && !controller.plan_aux_done_q;
            mark = writes - start;
            wait_ready(400);
            wait_idle(2000);
            wait_cycles(20);
            bad = 0;
            for (k = 0; k < 40; k = k + 1)
                if (sdram.mem_read(25'h0_2800 + k) !== 32'hD000_0000 + offset * 256 + k)
                    bad = bad + 1;
            $display("     offset %0d: %0d WRITEs before the reinitialise, WRITE held %0d, %0d WRITEs in all", offset,
                     mark, held, writes - start);
            check_range("aux WRITE held by the controller as reinit_q rose", held, offset % 4 == 3 ? 0 : 1, 1);
            check_range("aux words not written", bad, 0, 0);
            check_range("WRITE commands for 40 aux WRITEs", writes - start, 40, 40);
            end_test("reinitialise with aux WRITEs queued, the held WRITE issued once after it");
        end

        // reinitialise during an aux read of 250 words from an unaligned address, with a second read
        // queued: the bursts issued before it land, the read goes on after it, and every word returns
        // exactly once and in order
        for (offset = 0; offset < 12; offset = offset + 1) begin
            begin_test;
            clear_counters;
            start = returns;
            aux(4'd2, 25'h0_1003, 250);
            aux(4'd2, 25'h0_1200, 16);
            while (!(controller.aux_active && controller.aux_op == 4'd2))
                @(negedge clk);
            repeat (offset * 5)
                @(negedge clk);
            reinit = 1'b1;
            @(negedge clk);
            reinit = 1'b0;
            held = controller.reinit_q && controller.aux_active && !controller.plan_aux_done_q;
            mark = returns - start;
            wait_ready(400);
            limit_cycle = cycle;
            while (returns < start + 266 && cycle < limit_cycle + 5000)
                @(negedge clk);
            wait_cycles(200);
            bad = 0;
            for (k = 0; k < 266 && k < returns - start; k = k + 1)
                if (return_log[(start + k) % LOG_WORDS] !==
                    {1'b0, pattern(k < 250 ? 25'h0_1003 + k : 25'h0_1200 + k - 250)})
                    bad = bad + 1;
            $display("     offset %0d: %0d words before the reinitialise, read held %0d, %0d words in all", offset,
                     mark, held, returns - start);
            check_range("aux read held by the controller as reinit_q rose", held, 1, 1);
            check_range("aux return words for reads of 250 and 16", returns - start, 266, 266);
            check_range("aux return words that differ", bad, 0, 0);
            end_test("reinitialise during an aux read, every word returned once and in order");
        end

        // engine reset during aux writes, then a command in the first cycle after it
        for (offset = 0; offset < 6; offset = offset + 1) begin
            begin_test;
            clear_counters;
            for (k = 0; k < 40; k = k + 1)
                aux(4'd1, 25'h0_2400 + k, 32'hC000_0000 + offset * 256 + k);
            start = writes;
            while (writes < start + 2)
                @(negedge clk);
            while (controller.plan_write_q !== 1'b1)
                @(negedge clk);
            read_at = cycle;
            repeat (offset)
                @(negedge clk);
            peer_reset = 1'b1;
            @(negedge clk);
            mark = peer_rise;
            // the fifos are in reset with the engine
            scmd_count = 0;
            acmd_count = 0;
            sfifo_count = 0;
            aret_count = 0;
            wait_idle(200);
            wait_cycles(5);
            late_reads = (last_write > mark + 2) ? 1 : 0;
            limit_cycle = last_write;
            peer_reset = 1'b0;
            @(negedge clk);
            aux(4'd1, 25'h0_2500, 32'h5A5A_0000 + offset);
            wait_cycles(60);
            $display("     offset %0d: WRITE at %0d, peer_reset at %0d, last WRITE at %0d",
                     offset, read_at, mark, limit_cycle);
            check_range("WRITEs issued more than 2 cycles after peer_reset", late_reads, 0, 0);
            check_range("FIFO writes while the engine side is in reset", reset_writes, 0, 0);
            check_range("command pops while the engine side is in reset", reset_pops, 0, 0);
            check_range("command of the first cycle after the reset reached the SDRAM",
                        sdram.mem_read(25'h0_2500) === 32'h5A5A_0000 + offset, 1, 1);
            end_test("engine reset during aux writes, command in the first cycle after it");
        end

        // engine reset while stream words land, then a stream in the first cycle after it
        for (offset = 0; offset < 4; offset = offset + 1) begin
            begin_test;
            clear_counters;
            sfifo_count = 0;
            open_stream(25'h1_0000, 4096);
            while (stream_words < 300)
                @(negedge clk);
            seen_reads = stream_reads;
            while (stream_reads == seen_reads)
                @(negedge clk);
            // words of the READ reach the fifo 7, 9, 11 and 13 cycles after it
            while (cycle < last_stream_read + 6 + 2 * offset)
                @(negedge clk);
            peer_reset = 1'b1;
            @(negedge clk);
            mark = peer_rise;
            scmd_count = 0;
            acmd_count = 0;
            sfifo_count = 0;
            aret_count = 0;
            stream_open = 1'b0;
            wait_idle(200);
            wait_cycles(5);
            check_range("FIFO writes while the engine side is in reset", reset_writes, 0, 0);
            $display("     offset %0d: peer_reset at %0d, FIFO writes in its first cycle %0d, refused %0d",
                     offset, mark, first_cycle_writes, refused_writes);
            peer_reset = 1'b0;
            stray_words = 0;
            @(negedge clk);
            open_stream(25'h0_1000, 256);
            wait_stream(3000);
            check_range("stream words that differ", stream_bad, 0, 0);
            check_range("stale words after the engine reset", stray_words, 0, 0);
            close_stream;
            end_test("engine reset while stream words land, stream in the first cycle after it");
        end

        // stream from the last burst of a chunk, next bank closed, bank 2 open, FIFO 8..11 free
        for (offset = 0; offset < 8; offset = offset + 1) begin
            begin_test;
            clear_counters;
            wait_refresh;
            @(negedge clk);
            if (offset < 4) begin
                aux(4'd2, 25'h0_0800, 8);
                wait_cycles(40);
            end
            for (k = 0; k < 4; k = k + 1)
                act_before[k] = active_bank_count[k];
            drain_percent = 0;
            sfifo_count = STREAM_ENTRIES - 8 - (offset % 4);
            wait_cycles(4);
            open_stream(25'h0_03F8, 16);
            wait_cycles(150);
            $display("     READ at %0d, last ACTIVE to bank %0d at %0d", last_stream_read, last_active_bank, last_active);
            $display("     %0d free, bank 2 %0s: ACTIVE to banks 0..3: %0d %0d %0d %0d", 8 + offset % 4,
                     offset < 4 ? "open" : "closed", active_bank_count[0] - act_before[0],
                     active_bank_count[1] - act_before[1], active_bank_count[2] - act_before[2],
                     active_bank_count[3] - act_before[3]);
            check_range("ACTIVE commands to bank 2 during the stream", active_bank_count[2] - act_before[2], 0, 0);
            check_range("ACTIVE commands to bank 1 during the stream", active_bank_count[1] - act_before[1], 1, 1);
            drain_percent = 100;
            wait_stream(2000);
            close_stream;
            end_test("stream from the last burst of a chunk with the stream FIFO nearly full");
        end

        // warm reset with rows open, as after a loss of PLL A lock: rows closed and refresh kept
        begin_test;
        clear_counters;
        drain_percent = 100;
        open_stream(25'h1_0000, 16000);
        while (stream_words < 2000)
            @(negedge clk);
        mark = last_active;
        @(posedge clk);
        rst <= 1'b1;
        sdram.refresh_check_paused = 1'b1;
        @(negedge clk);
        start = cycle;
        scmd_count = 0;
        acmd_count = 0;
        sfifo_count = 0;
        stream_open = 1'b0;
        wait_cycles(3750);
        @(posedge clk);
        rst <= 1'b0;
        @(negedge clk);
        start = cycle;
        ref_count = last_refresh;
        open_stream(25'h0_1000, 256);
        while (ready !== 1'b1 && cycle < start + 14000)
            @(negedge clk);
        $display("     last ACTIVE at %0d, reset from %0d to %0d, PRECHARGE ALL at %0d, AUTO REFRESH at %0d",
                 mark, start - 3750, start, last_precharge_all, last_refresh);
        check_range("PRECHARGE ALL after the reset ends, cycles", last_precharge_all - start, 0, REFRESH_LIMIT);
        check_range("first AUTO REFRESH after the reset ends, cycles", last_refresh - start, 0, REFRESH_LIMIT);
        wait_stream(4000);
        close_stream;
        end_test("warm reset with rows open, stream offered in the first cycle after it");

        // reset asserted between two edges in mid-stream, 0.5 ns to 7.5 ns after an edge: the model's
        // setup and hold check sees every pin change at an edge, and NOP with CKE low is at the pins
        // from the third edge after the assertion
        for (phase = 0; phase < 8; phase = phase + 1) begin
            begin_test;
            clear_counters;
            open_stream(25'h0_1000, 4000);
            while (stream_words < 400 + 100 * phase)
                @(negedge clk);
            @(posedge clk);
            #(phase + 0.5);
            rst = 1'b1;
            sdram.refresh_check_paused = 1'b1;
            edges = 0;
            while (sd_cke !== 1'b0 && edges < 8) begin
                @(posedge clk);
                #0.1;
                edges = edges + 1;
            end
            check_range("edges from the assertion to CKE low at the pins", edges, 3, 3);
            check_range("command and DQM pins at CKE low, 0 for NOP and DQM high",
                        {sd_ras_n, sd_cas_n, sd_we_n, sd_dqm} ^ 7'h7F, 0, 0);
            @(negedge clk);
            scmd_count = 0;
            acmd_count = 0;
            sfifo_count = 0;
            stream_open = 1'b0;
            wait_cycles(20);
            @(posedge clk);
            rst <= 1'b0;
            @(negedge clk);
            open_stream(25'h0_1000, 256);
            wait_ready(2000);
            wait_stream(4000);
            close_stream;
            end_test("reset between two edges in mid-stream, pins changed only at edges");
        end

        // training at power-up on the nominal board: offsets -6 to +4 pass, the centre is -1
        begin_test;
        clear_counters;
        train_start;
        train_finish(20000);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        check_range("pass map of the sweep", pass_map0, 20'h007FF, 20'h007FF);
        check_range("widest run", train_run, 11, 11);
        check_range("clk_capture offset after training", capture_steps, -1, -1);
        check_range("trained flag", capture_trained, 1, 1);
        check_range("trained offset", capture_trained_offset, -1, -1);
        check_range("commits", phase_commits - commits_before, 1, 1);
        check_range("ready while the phase was not trained", ready_untrained, 0, 0);
        check_range("training area words that differ from the pattern", training_area_bad(0), 0, 0);
        train_traffic;
        end_test("training at power-up, nominal board, centre of offsets -6 to +4");

        // a DQ round trip 1 ns longer than assumed: the built phase fails and training moves 4 steps earlier
        begin_test;
        clear_counters;
        sdram.extra = 1.0;
        train_start;
        train_finish(20000);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        check_range("pass map of the sweep", pass_map0, 20'h0001F, 20'h0001F);
        check_range("widest run", train_run, 5, 5);
        check_range("clk_capture offset after training", capture_steps, -4, -4);
        check_range("ready while the phase was not trained", ready_untrained, 0, 0);
        train_traffic;
        end_test("training with 1 ns of extra round trip, offset -4");

        // a reset in mid-sweep at +9, where reads fail, restarts the training from there, and ready
        // stays low until the commit
        begin_test;
        clear_counters;
        train_start;
        mark = cycle;
        while (capture_steps != 9 && cycle < mark + 20000)
            @(negedge clk);
        wait_cycles(7);
        check_range("ready in mid-sweep", ready, 0, 0);
        moves_before = phase_moves;
        train_reset(40, 1'b0);
        train_finish(20000);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        check_range("clk_capture offset after training", capture_steps, -4, -4);
        check_range("steps moved after the reset, +9 to -6, the sweep and back to -4", phase_moves - moves_before,
                    15 + 19 + 17, 15 + 19 + 17);
        check_range("ready while the phase was not trained", ready_untrained, 0, 0);
        check_range("training area words that differ from the pattern", training_area_bad(0), 0, 0);
        train_traffic;
        end_test("reset in mid-sweep restarts the training from the present offset");

        // with the phase trained a reset or a reinitialise only warm starts, and the maps stay
        begin_test;
        clear_counters;
        moves_before = phase_moves;
        writes_before = writes;
        train_reset(40, 1'b0);
        wait_ready(1000);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        @(negedge clk);
        reinit = 1'b1;
        @(negedge clk);
        reinit = 1'b0;
        wait_cycles(4);
        wait_ready(400);
        check_range("phase steps after the reset and the reinitialise", phase_moves - moves_before, 0, 0);
        check_range("WRITE commands after the reset and the reinitialise", writes - writes_before, 0, 0);
        check_range("pass map kept through the reset", pass_map0, 20'h0001F, 20'h0001F);
        check_range("clk_capture offset", capture_steps, -4, -4);
        train_traffic;
        end_test("reset and reinitialise with the phase trained, no new sweep");
        sdram.extra = 0.0;

        // no window: every word corrupt, back to the built phase, channels not ready, commands not held
        begin_test;
        clear_counters;
        commits_before = phase_commits;
        sdram.window_zero = 1'b1;
        train_start;
        train_finish(20000);
        check_range("training state, 3 for NO_WINDOW", train_state, 3, 3);
        check_range("failed flag", train_failed, 1, 1);
        check_range("pass map of the sweep", pass_map0, 0, 0);
        check_range("widest run", train_run, 0, 0);
        check_range("clk_capture offset", capture_steps, 0, 0);
        check_range("trained flag", capture_trained, 0, 0);
        check_range("commits", phase_commits - commits_before, 0, 0);
        wait_cycles(100);
        check_range("ready after a failed training", ready, 0, 0);
        aux(4'd1, 25'h0_2600, 32'h600D_F00D);
        wait_cycles(60);
        check_range("WRITE after a failed training reached the SDRAM", sdram.mem_read(25'h0_2600) === 32'h600D_F00D,
                    1, 1);
        sdram.window_zero = 1'b0;
        end_test("no window, status NO_WINDOW, built phase, not ready");

        // the final check fails when the board changes after the sweep
        begin_test;
        clear_counters;
        train_start;
        mark = cycle;
        while (!(train_request && train_step == 2'd3) && cycle < mark + 20000)
            @(negedge clk);
        sdram.window_zero = 1'b1;
        train_finish(20000);
        sdram.window_zero = 1'b0;
        check_range("training state, 4 for FINAL_CHECK", train_state, 4, 4);
        check_range("failed flag", train_failed, 1, 1);
        check_range("pass map of the sweep", pass_map0, 20'h007FF, 20'h007FF);
        check_range("clk_capture offset", capture_steps, 0, 0);
        check_range("trained flag", capture_trained, 0, 0);
        wait_cycles(100);
        check_range("ready after a failed final check", ready, 0, 0);
        end_test("final check fails, status FINAL_CHECK, built phase, not ready");

        // a reset after a failure trains again, and a reinitialise in mid-sweep is ignored
        begin_test;
        clear_counters;
        train_reset(40, 1'b0);
        mark = cycle;
        while (capture_steps != 2 && cycle < mark + 20000)
            @(negedge clk);
        @(negedge clk);
        reinit = 1'b1;
        @(negedge clk);
        reinit = 1'b0;
        train_finish(20000);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        check_range("clk_capture offset after training", capture_steps, -1, -1);
        check_range("ready while the phase was not trained", ready_untrained, 0, 0);
        train_traffic;
        end_test("reset after a failure trains again, reinitialise in mid-sweep ignored");

        // a reset while the phase controller acknowledges, which then keeps the acknowledge for 2000 cycles
        // after the request falls: the next request waits for it
        begin_test;
        clear_counters;
        train_start;
        mark = cycle;
        while (!(capture_acknowledge && capture_steps == 3) && cycle < mark + 20000)
            @(negedge clk);
        errors_before = handshake_errors;
        acknowledge_delay = 2000;
        train_reset(2, 1'b0);
        while (capture_acknowledge)
            @(negedge clk);
        acknowledge_delay = 0;
        train_finish(20000);
        check_range("requests raised while the acknowledge was high", handshake_errors - errors_before, 0, 0);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        check_range("clk_capture offset after training", capture_steps, -1, -1);
        train_traffic;
        end_test("reset while the phase controller acknowledges, next request after it falls");

        // a reset during the commit request leaves offset and commit as the controller may be sampling them
        begin_test;
        clear_counters;
        train_start;
        errors_before = held_changes;
        mark = cycle;
        while (!(capture_request === 1'b1 && capture_request_commit) && cycle < mark + 40000)
            @(negedge clk);
        check_range("commit request reached", capture_request_commit, 1, 1);
        acknowledge_delay = 200;
        train_reset(2, 1'b0);
        while (capture_acknowledge)
            @(negedge clk);
        acknowledge_delay = 0;
        train_finish(20000);
        check_range("offset or commit changes under a request", held_changes - errors_before, 0, 0);
        check_range("training state, 2 for TRAINED", train_state, 2, 2);
        check_range("clk_capture offset after training", capture_steps, -1, -1);
        train_traffic;
        end_test("reset during the commit request, offset and commit held");

        sdram.report;
        $display("planted expectations: %0d checks, %0d failed", checks, checks_failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdram_ctrl cases failed");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
