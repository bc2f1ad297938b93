`timescale 1ns / 1ps

module tb_sdram_model;

    localparam real PERIOD = 8.0;
    localparam MODE = 13'h0233;

    reg        clk = 1'b0;
    reg        cke = 1'b0;
    reg        ras_n = 1'b1;
    reg        cas_n = 1'b1;
    reg        we_n = 1'b1;
    reg  [1:0] ba = 2'b00;
    reg [12:0] a = 13'h0;
    reg  [3:0] dqm = 4'hF;
    reg [31:0] dq_drive = 32'h0;
    reg        dq_enable = 1'b0;
    wire [31:0] dq;

    assign dq = dq_enable ? dq_drive : 32'hzzzz_zzzz;

    always #(PERIOD / 2.0) clk = !clk;

    sdram_model #(.CHANNEL(0), .MEM_BITS(16)) sdram (
        .clk(clk), .cke(cke), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq));

    reg [31:0] memory_image [0:63];
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer negative = 0;
    integer count_before [0:17];
    integer k;

    // command driver, set at the falling edge and cleared a quarter period after the rising edge
    task issue(input [2:0] command, input [1:0] bank, input [12:0] address);
        begin
            @(negedge clk);
            {ras_n, cas_n, we_n} = command;
            ba = bank;
            a = address;
            @(posedge clk);
            #(PERIOD / 4.0);
            {ras_n, cas_n, we_n} = 3'b111;
        end
    endtask

    task nop(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task activate(input [1:0] bank, input [12:0] row);
        issue(3'b011, bank, row);
    endtask

    task read(input [1:0] bank, input [9:0] column);
        issue(3'b101, bank, {3'b000, column});
    endtask

    task write(input [1:0] bank, input [9:0] column, input [31:0] data, input [3:0] mask);
        begin
            @(negedge clk);
            {ras_n, cas_n, we_n} = 3'b100;
            ba = bank;
            a = {3'b000, column};
            dq_drive = data;
            dq_enable = 1'b1;
            dqm = mask;
            @(posedge clk);
            #(PERIOD / 4.0);
            {ras_n, cas_n, we_n} = 3'b111;
            dq_enable = 1'b0;
            dqm = 4'h0;
        end
    endtask

    task precharge(input [1:0] bank, input all);
        issue(3'b010, bank, {2'b00, all, 10'h0});
    endtask

    task refresh;
        issue(3'b001, 2'b00, 13'h0);
    endtask

    task load_mode(input [12:0] mode);
        issue(3'b000, 2'b00, mode);
    endtask

    // each scenario expects one violation class, or none
    task start;
        for (k = 0; k < 18; k = k + 1)
            count_before[k] = sdram.violation_count[k];
    endtask

    task expect_class(input integer kind, input [8*64-1:0] name);
        integer other;
        integer own;
        integer expected;
        begin
            other = 0;
            own = 0;
            for (k = 0; k < 18; k = k + 1)
                if (k == kind)
                    own = sdram.violation_count[k] - count_before[k];
                else
                    other = other + sdram.violation_count[k] - count_before[k];
            expected = kind;
            if (own == 0 && kind >= 0) begin
                failed = failed + 1;
                $display("FAIL %0s: expected violation not reported", name);
            end else if (other != 0 || errors != 0) begin
                failed = failed + 1;
                $display("FAIL %0s: %0d other violations, %0d data errors", name, other, errors);
                for (k = 0; k < 18; k = k + 1)
                    if (k != kind && sdram.violation_count[k] != count_before[k])
                        $display("     class %0d: %0d", k, sdram.violation_count[k] - count_before[k]);
            end else begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end
            errors = 0;
        end
    endtask

    // a two-state simulator shows an undriven bus as zero, so it asks the model instead
    function bus_idle(input integer dummy);
`ifdef VERILATOR
        bus_idle = sdram.dq_enable == 4'h0;
`else
        bus_idle = dq === 32'hzzzz_zzzz;
`endif
    endfunction

    // reads are checked at the edges CL3 to CL3+7 after the READ edge, each word at a given time after its
    // edge. The word of an edge reaches the card's capture register from valid_from - PERIOD after that edge
    // to valid_until after it, and the middle of that window is the normal sample point.
    function real sample_point(input integer dummy);
        sample_point = (sdram.valid_from(0) - PERIOD + sdram.valid_until(0)) / 2.0;
    endfunction

    localparam SEE_WORD = 0;
    localparam SEE_ARRIVING = 1;
    localparam SEE_LEAVING = 2;

    task read_sample(input [1:0] bank, input [9:0] column, input [24:0] base, input [3:0] mask_word,
                     input real sample, input integer seen);
        integer word;
        reg [31:0] expected;
        begin
            issue(3'b101, bank, {3'b000, column});
            @(negedge clk);
            if (mask_word != 0)
                dqm = 4'hF;
            @(posedge clk);
            #(PERIOD / 4.0);
            dqm = 4'h0;
            #(sample - PERIOD / 4.0);
            if (!bus_idle(0)) begin
                errors = errors + 1;
                $display("ERROR data one edge after READ");
            end
            @(posedge clk);
            #(sample);
            if (seen == SEE_WORD && !bus_idle(0)) begin
                errors = errors + 1;
                $display("ERROR data two edges after READ, CAS latency is not 3");
            end
            for (word = 0; word < 8; word = word + 1) begin
                @(posedge clk);
                #(sample);
                expected = memory_image[(base + word) % 64];
                if (seen == SEE_ARRIVING)
                    expected = ~expected;
                else if (seen == SEE_LEAVING)
                    expected = ~memory_image[(base + word + (word < 7)) % 64];
                if (mask_word != 0 && word == 0 && seen != SEE_LEAVING) begin
                    if (!bus_idle(0)) begin
                        errors = errors + 1;
                        $display("ERROR masked read word is driven: %h", dq);
                    end
                end else if (dq !== expected) begin
                    errors = errors + 1;
                    $display("ERROR read word %0d at %0.3f ns after its edge expected %h received %h", word, sample,
                             expected, dq);
                end
            end
        end
    endtask

    task read_check(input [1:0] bank, input [9:0] column, input [24:0] base, input [3:0] mask_word);
        read_sample(bank, column, base, mask_word, sample_point(0), SEE_WORD);
    endtask

    integer fd;
    integer i;

    initial begin
        if ($test$plusargs("negative")) begin
            negative = 1;
            $display("negative test: a legal sequence is expected to violate tRCD");
        end

        // preload file written here, so the test needs no committed input
        fd = $fopen("sdram_preload.mem", "w");
        $fwrite(fd, "// preload\n@%h\n", {13'd5, 2'd1, 10'd64});
        for (i = 0; i < 64; i = i + 1) begin
            memory_image[i] = 32'hA5000000 + i * 32'h00010203;
            $fwrite(fd, "%h\n", memory_image[i]);
        end
        $fclose(fd);
        sdram.preload("sdram_preload.mem");
        sdram.report_limit = 1000;

        // power-up, a refresh before PRECHARGE ALL
        nop(10);
        cke = 1'b1;
        dqm = 4'hF;
        nop(10);
        start;
        refresh;
        expect_class(9, "initialisation order");

        // legal initialisation
        start;
        nop(100000 / 8);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        nop(9);
        refresh;
        nop(9);
        load_mode(MODE);
        nop(2);
        dqm = 4'h0;
        if (!sdram.initialised)
            errors = errors + 1;
        expect_class(-1, "legal initialisation");

        // legal reads of the preload with a masked first word, writes and refresh
        start;
        activate(1, 5);
        nop(2);
        read_check(1, 64, 0, 4'h0);
        read_check(1, 72, 8, 4'hF);
        write(1, 66, 32'h1122_3344, 4'b0101);
        memory_image[2] = {8'h11, memory_image[2][23:16], 8'h33, memory_image[2][7:0]};
        nop(1);
        read_check(1, 64, 0, 4'h0);
        nop(4);
        precharge(1, 1'b0);
        nop(2);
        for (i = 0; i < 4; i = i + 1) begin
            refresh;
            nop(7000 / 8);
        end
        activate(negative ? 1 : 2, 0);
        nop(2);
        if (negative) begin
            count_before[0] = sdram.violation_count[0];
            expect_class(0, "legal traffic");
        end else
            expect_class(-1, "legal traffic, CAS latency 3, dqm masking, refresh");
        nop(6);
        precharge(0, 1'b1);
        nop(3);

        // read window at the capture register, 50 ps inside and outside each end
        start;
        refresh;
        nop(9);
        activate(1, 5);
        nop(2);
        $display("     read window %0.3f to %0.3f ns after the edge of each word", sdram.valid_from(0) - PERIOD,
                 sdram.valid_until(0));
        read_sample(1, 64, 0, 4'h0, sdram.valid_from(0) - PERIOD + 0.05, SEE_WORD);
        read_sample(1, 64, 0, 4'h0, sdram.valid_until(0) - 0.05, SEE_WORD);
        read_sample(1, 64, 0, 4'h0, sdram.valid_from(0) - PERIOD - 0.05, SEE_ARRIVING);
        read_sample(1, 64, 0, 4'h0, sdram.valid_until(0) + 0.05, SEE_LEAVING);
        nop(4);
        precharge(1, 1'b0);
        nop(3);
        expect_class(-1, "read window edges, corrupted word outside");

        // a longer round trip moves the window, a narrow window corrupts every word
        start;
        refresh;
        nop(9);
        activate(1, 5);
        nop(2);
        sdram.extra = 1.0;
        read_sample(1, 64, 0, 4'h0, sdram.valid_from(0) - PERIOD + 0.05, SEE_WORD);
        read_sample(1, 64, 0, 4'h0, sdram.valid_from(0) - PERIOD - 1.05, SEE_ARRIVING);
        sdram.extra = 0.0;
        sdram.window_zero = 1'b1;
        read_sample(1, 64, 0, 4'h0, sample_point(0), SEE_ARRIVING);
        sdram.window_zero = 1'b0;
        nop(4);
        precharge(1, 1'b0);
        nop(3);
        expect_class(-1, "extra round trip of 1 ns, window zero");

        // timing violations
        start;
        activate(0, 1);
        read(0, 0);
        nop(10);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(0, "tRCD");

        start;
        nop(9);
        activate(0, 1);
        nop(7);
        precharge(0, 1'b0);
        activate(0, 1);
        nop(6);
        precharge(0, 1'b0);
        nop(3);
        refresh;
        expect_class(1, "tRP");

        start;
        nop(9);
        activate(0, 1);
        nop(1);
        precharge(0, 1'b0);
        nop(3);
        refresh;
        expect_class(2, "tRAS");

        start;
        nop(9);
        sdram.t_rc = 80.0;
        activate(0, 1);
        nop(5);
        precharge(0, 1'b0);
        nop(2);
        activate(0, 1);
        sdram.t_rc = 66.0;
        nop(6);
        precharge(0, 1'b0);
        nop(3);
        refresh;
        expect_class(3, "tRC");

        start;
        nop(9);
        activate(0, 1);
        activate(1, 1);
        nop(6);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(4, "tRRD");

        start;
        nop(2);
        activate(0, 1);
        nop(6);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(5, "tRFC");

        start;
        nop(9);
        activate(0, 1);
        nop(5);
        write(0, 3, 32'hdead_beef, 4'h0);
        precharge(0, 1'b0);
        nop(3);
        refresh;
        expect_class(6, "tWR");

        start;
        nop(9);
        load_mode(MODE);
        refresh;
        nop(9);
        expect_class(7, "tMRD");

        // refresh gap and refresh window
        start;
        nop(8000 / 8);
        refresh;
        expect_class(8, "refresh gap above the maximum");

        start;
        sdram.t_ref_window = 500000.0;
        nop(9);
        for (i = 0; i < 8193; i = i + 1) begin
            refresh;
            nop(8);
        end
        sdram.t_ref_window = 64000000.0;
        expect_class(8, "row not refreshed within the window");

        // bank state and mode register
        start;
        nop(9);
        read(2, 0);
        nop(12);
        refresh;
        expect_class(10, "READ to a closed bank");

        start;
        nop(9);
        activate(3, 0);
        nop(6);
        refresh;
        nop(9);
        precharge(3, 1'b0);
        nop(3);
        refresh;
        expect_class(10, "AUTO REFRESH with an open bank");

        start;
        nop(9);
        load_mode(13'h0223);
        nop(2);
        load_mode(MODE);
        nop(2);
        refresh;
        expect_class(11, "mode register with CAS latency 2");

        start;
        nop(9);
        load_mode(13'h0032);
        nop(2);
        load_mode(MODE);
        nop(2);
        refresh;
        expect_class(11, "mode register with BL4 and burst writes");

        // pins
`ifndef VERILATOR
        start;
        nop(9);
        @(negedge clk);
        ras_n = 1'bx;
        @(negedge clk);
        ras_n = 1'b1;
        nop(1);
        refresh;
        expect_class(12, "unknown command pin");
`else
        $display("NOT RUN unknown command pin, a two-state simulator has no X");
`endif

        start;
        nop(9);
        @(posedge clk);
        {ras_n, cas_n, we_n} = 3'b011;
        @(negedge clk);
        {ras_n, cas_n, we_n} = 3'b111;
        nop(6);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(13, "command changed at the clock edge");

`ifndef VERILATOR
        start;
        nop(9);
        activate(0, 0);
        nop(2);
        read(0, 0);
        nop(2);
        write(0, 1, 32'h0, 4'hF);
        nop(6);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(14, "WRITE while read data is driven");
`else
        $display("NOT RUN dq contention, a two-state simulator cannot resolve two drivers");
`endif

        // warm reset of the controller, the part keeps power and contents
        start;
        nop(9);
        activate(3, 9);
        nop(6);
        sdram.refresh_check_paused = 1'b1;
        cke = 1'b0;
        nop(30000 / 8);
        cke = 1'b1;
        nop(1);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        nop(9);
        refresh;
        nop(9);
        load_mode(MODE);
        nop(2);
        activate(1, 5);
        nop(2);
        read_check(1, 64, 0, 4'h0);
        nop(4);
        precharge(0, 1'b1);
        nop(3);
        if (sdram.power_down || sdram.refresh_check_paused || !sdram.initialised)
            errors = errors + 1;
        expect_class(-1, "warm reset, restart without the power-up wait");

        start;
        nop(9);
        refresh;
        sdram.refresh_check_paused = 1'b1;
        cke = 1'b0;
        nop(2);
        cke = 1'b1;
        nop(1);
        precharge(0, 1'b1);
        nop(9);
        refresh;
        expect_class(5, "tRFC across a warm reset");

        start;
        nop(9);
        sdram.refresh_check_paused = 1'b1;
        cke = 1'b0;
        nop(10);
        cke = 1'b1;
        nop(8000 / 8);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(8, "refresh gap after a warm reset");

        start;
        nop(9);
        activate(3, 9);
        nop(6);
        sdram.refresh_check_paused = 1'b1;
        cke = 1'b0;
        nop(121000 / 8);
        cke = 1'b1;
        nop(1);
        precharge(0, 1'b1);
        nop(3);
        refresh;
        expect_class(2, "row open past tRAS maximum through a warm reset");

        start;
        nop(9);
        sdram.refresh_check_paused = 1'b1;
        cke = 1'b0;
        nop(2);
        @(negedge clk);
        cke = 1'b1;
        {ras_n, cas_n, we_n} = 3'b010;
        a = 13'h0400;
        @(posedge clk);
        #(PERIOD / 4.0);
        {ras_n, cas_n, we_n} = 3'b111;
        nop(3);
        refresh;
        expect_class(15, "command in the edge that exits power-down");

        start;
        nop(9);
        cke = 1'b0;
        nop(2);
        cke = 1'b1;
        nop(2);
        refresh;
        expect_class(15, "cke low after initialisation");

        sdram.report;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdram model test failed");
        $finish;
    end

endmodule
