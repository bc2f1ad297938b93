`timescale 1ns / 1ps

module tb_sdram_train;

    localparam integer OFFSET_LOW = -6;
    localparam integer POSITIONS  = 20;
    localparam integer MIN_RUN    = 3;
    localparam integer TRIALS     = 3000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4.0 clk = !clk;

    // phase controller: the offset is taken a few cycles after the request, and the acknowledge
    // follows it up and down
    wire       request;
    wire [7:0] request_offset;
    wire       request_commit;
    reg        acknowledge = 1'b0;
    integer    offset = 0;
    integer    committed = 0;
    integer    commits = 0;

    always @(posedge clk) begin
        repeat (3) @(posedge clk);
        if (request && !acknowledge) begin
            offset = $signed(request_offset);
            if (request_commit) begin
                committed = offset;
                commits = commits + 1;
            end
            acknowledge <= 1'b1;
        end else if (!request && acknowledge) begin
            acknowledge <= 1'b0;
        end
    end

    // four channels, each passing where its map has a one at the present offset
    reg  [19:0] map [0:3];
    wire        step_request;
    wire [1:0]  step;
    reg  [3:0]  step_done = 4'd0;
    reg  [3:0]  step_pass = 4'd0;
    integer     channel;
    integer     position;

    always @(posedge clk) begin
        repeat (2) @(posedge clk);
        if (step_request && step_done == 4'd0) begin
            position = offset - OFFSET_LOW;
            for (channel = 0; channel < 4; channel = channel + 1)
                step_pass[channel] <= (position >= 0 && position < POSITIONS) ? map[channel][position] : 1'b0;
            step_done <= 4'hF;
        end else if (!step_request && step_done != 4'd0) begin
            step_done <= 4'd0;
        end
    end

    wire        hold;
    wire        ok;
    wire [2:0]  state;
    wire [4:0]  run;
    wire [19:0] pass_map0, pass_map1, pass_map2, pass_map3;
    wire        failed;

    sdram_train #(.OFFSET_LOW(OFFSET_LOW), .OFFSET_HIGH(OFFSET_LOW + POSITIONS - 1), .MIN_RUN(MIN_RUN)) trainer (
        .clk(clk), .rst(rst),
        .request(request), .request_offset(request_offset), .request_commit(request_commit),
        .acknowledge(acknowledge), .trained(1'b0),
        .init_done(4'hF), .step_request(step_request), .step(step), .step_done(step_done),
        .step_pass(step_pass), .hold(hold), .ok(ok),
        .state(state), .run(run), .pass_map0(pass_map0), .pass_map1(pass_map1), .pass_map2(pass_map2),
        .pass_map3(pass_map3), .failed(failed));

    // reference: widest run of the common map, the earlier one on a tie unless +tie_later plants the
    // opposite rule
    reg     tie_later;
    integer expect_start;
    integer expect_length;

    task widest(input [19:0] common);
        integer index;
        integer length;
        integer start;
        begin
            expect_start = 0;
            expect_length = 0;
            length = 0;
            start = 0;
            for (index = 0; index < POSITIONS; index = index + 1)
                if (common[index]) begin
                    if (length == 0)
                        start = index;
                    length = length + 1;
                    if (length > expect_length || (tie_later && length == expect_length)) begin
                        expect_length = length;
                        expect_start = start;
                    end
                end else begin
                    length = 0;
                end
        end
    endtask

    // maps with runs of random length and gaps, so that ties and windows near the ends are frequent
    function [19:0] runs_map(input integer gap_limit, input integer run_limit);
        integer index;
        integer span;
        reg     level;
        begin
            runs_map = 20'd0;
            index = 0;
            level = $urandom % 2;
            while (index < POSITIONS) begin
                span = 1 + $urandom % (level ? run_limit : gap_limit);
                while (span > 0 && index < POSITIONS) begin
                    runs_map[index] = level;
                    index = index + 1;
                    span = span - 1;
                end
                level = !level;
            end
        end
    endfunction

    integer passed = 0;
    integer failed_checks = 0;
    integer trial;
    integer cycles;
    integer expect_state;
    integer expect_offset;
    integer ties = 0;
    integer narrow = 0;
    reg [19:0] common;
    reg [19:0] base;

    task check(input condition, input [8*48-1:0] what);
        if (condition)
            passed = passed + 1;
        else begin
            failed_checks = failed_checks + 1;
            if (failed_checks <= 10)
                $display("ERROR trial %0d: %0s, map %h, state %0d, run %0d, offset %0d, expected state %0d, run %0d, offset %0d",
                         trial, what, common, state, run, committed, expect_state, expect_length, expect_offset);
        end
    endtask

    // second runs of the widest length, to count the ties the draw produced
    function integer has_tie(input [19:0] bits, input integer longest);
        integer index;
        integer length;
        integer found;
        begin
            found = 0;
            length = 0;
            for (index = 0; index < POSITIONS; index = index + 1) begin
                length = bits[index] ? length + 1 : 0;
                if (length == longest && (index + 1 == POSITIONS || !bits[index + 1]))
                    found = found + 1;
            end
            has_tie = longest > 0 && found > 1;
        end
    endfunction

    initial begin
        tie_later = $test$plusargs("tie_later");
        if (tie_later)
            $display("negative test: the reference takes the later run on a tie");

        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            // fixed maps first: none, all, every width and place of a single run, two equal runs
            case (trial)
                0:       for (channel = 0; channel < 4; channel = channel + 1) map[channel] = 20'h00000;
                1:       for (channel = 0; channel < 4; channel = channel + 1) map[channel] = 20'hFFFFF;
                2:       for (channel = 0; channel < 4; channel = channel + 1) map[channel] = 20'h00003;
                3:       for (channel = 0; channel < 4; channel = channel + 1) map[channel] = 20'hE0000;
                4:       for (channel = 0; channel < 4; channel = channel + 1) map[channel] = 20'h70007;
                5:       for (channel = 0; channel < 4; channel = channel + 1) map[channel] = 20'h0F0F0;
                6:       begin
                             map[0] = 20'hFFFFF;
                             map[1] = 20'h3C3C3;
                             map[2] = 20'hFFFFF;
                             map[3] = 20'hFBFFF;
                         end
                // each channel passes the shared runs, more steps of its own, and now and then loses one
                default: begin
                             base = runs_map(1 + trial % 4, 2 + trial % 9);
                             for (channel = 0; channel < 4; channel = channel + 1) begin
                                 map[channel] = (trial % 4 == 0) ? $urandom : base | $urandom;
                                 if ($urandom % 4 == 0)
                                     map[channel][$urandom % POSITIONS] = 1'b0;
                             end
                         end
            endcase
            common = map[0] & map[1] & map[2] & map[3];
            widest(common);
            expect_state = (expect_length >= MIN_RUN) ? 2 : 3;
            expect_offset = (expect_length >= MIN_RUN) ? OFFSET_LOW + expect_start + (expect_length - 1) / 2 : 0;
            ties = ties + has_tie(common, expect_length);
            narrow = narrow + (expect_length < MIN_RUN);

            committed = -100;
            @(posedge clk);
            rst <= 1'b1;
            repeat (4) @(posedge clk);
            rst <= 1'b0;

            cycles = 0;
            while ((state == 3'd0 || state == 3'd1) && cycles < 20000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            check(state == expect_state, "end state");
            check(run == expect_length, "widest run");
            check({pass_map0, pass_map1, pass_map2, pass_map3} == {map[0], map[1], map[2], map[3]}, "pass maps");
            if (expect_state == 2)
                check(committed == expect_offset, "committed offset");
            else
                check(offset == 0, "built phase after no window");
        end

        $display("%0d maps, %0d with a tie for the widest run, %0d without a window", TRIALS, ties, narrow);
        check(ties > 100 && narrow > 100, "maps with ties and without a window");
        $display("%0d passed, %0d failed", passed, failed_checks);
        if (failed_checks != 0)
            $fatal(1, "training window differs from the reference");
        $finish;
    end

endmodule
