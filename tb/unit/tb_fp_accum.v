`timescale 1ns / 1ps

module tb_fp_accum;

    localparam CHANNEL = 2;
    localparam STIMULUS_WORDS = 1 << 16;
    localparam EXPECTED_WORDS = 1 << 14;
    localparam SCAN_WORDS     = 1 << 13;
    localparam SCAN_LENGTH    = 69;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5.555 clk = !clk;

    // block and tile side
    reg           abort = 1'b0;
    reg           blk_valid = 1'b0;
    reg  [1087:0] blk_sum = 0;
    reg  [127:0]  blk_wscale = 0;
    reg  [31:0]   blk_xscale = 0;
    reg           blk_first = 1'b0;
    reg           blk_last = 1'b0;
    reg           tile_start = 1'b0;
    reg  [15:0]   tile_index = 0;
    reg  [4:0]    tile_rows = 0;
    reg           tile_check = 1'b0;
    reg           tile_ok = 1'b0;
    wire          tile_ready;
    reg  [31:0]   result_tag = 0;
    reg           tile_top1 = 1'b0;
    reg  [1:0]    tile_entry = 2'd0;
    reg           tile_job_last = 1'b0;

    // result side
    wire          res_valid;
    reg           res_ready = 1'b0;
    wire [31:0]   res_data;
    wire          res_last;
    wire [15:0]   res_len;
    wire          busy;
    wire          holding;

    // top-1 side
    wire          scan_valid;
    wire [4:0]    scan_step;
    wire [31:0]   scan_lower;
    wire [31:0]   scan_upper;
    wire [15:0]   scan_tile;
    wire [4:0]    scan_rows;
    wire [1:0]    scan_entry;
    wire          scan_job_last;
    reg           handover_sent = 1'b0;

    // the gate-level netlist has its channel set by the synthesis run
`ifdef GATE
    fp_accum dut (
`else
    fp_accum #(.CHANNEL(CHANNEL)) dut (
`endif
        .clk(clk), .rst(rst), .abort(abort),
        .blk_valid(blk_valid), .blk_sum(blk_sum), .blk_wscale(blk_wscale), .blk_xscale(blk_xscale),
        .blk_first(blk_first), .blk_last(blk_last),
        .tile_start(tile_start), .tile_index(tile_index), .tile_rows(tile_rows),
        .tile_check(tile_check), .tile_ok(tile_ok), .tile_ready(tile_ready), .result_tag(result_tag),
        .tile_top1(tile_top1), .tile_entry(tile_entry), .tile_job_last(tile_job_last),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_last(res_last),
        .res_len(res_len),
        .scan_valid(scan_valid), .scan_step(scan_step), .scan_lower(scan_lower), .scan_upper(scan_upper),
        .scan_tile(scan_tile), .scan_rows(scan_rows), .scan_entry(scan_entry), .scan_job_last(scan_job_last),
        .handover_sent(handover_sent),
        .busy(busy), .holding(holding));

    reg [31:0] stimulus [0:STIMULUS_WORDS-1];
    reg [31:0] expected [0:EXPECTED_WORDS-1];
    reg [31:0] scan_expected [0:SCAN_WORDS-1];
    string     folder;
    integer    corrupt_at = -1;
    integer    seed = 7;
    integer    given;

    reg [31:0] random_state = 32'h2545_F491;

    function [31:0] next_random(input integer dummy);
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            next_random = random_state;
        end
    endfunction

    // result checker
    integer frames_expected = 0;
    integer frame = 0;
    integer word = 0;
    integer frame_base = 1;
    integer frame_errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer extra_words = 0;
    integer ready_percent = 70;
    reg [15:0] frame_length = 0;

    // top-1 scans, and a handover sent a set time after the scan of a job's last tile
    integer scans_expected = 0;
    integer scan = 0;
    integer scan_base = 1;
    integer scan_errors = 0;
    integer scan_next_step = 0;
    integer handover_countdown = -1;
    integer extra_scans = 0;

    always @(posedge clk) begin
        handover_sent <= 1'b0;
        if (rst || abort) begin
            handover_countdown = -1;
            scan_next_step = 0;
        end else if (handover_countdown == 0) begin
            handover_sent <= 1'b1;
            handover_countdown = -1;
        end else if (handover_countdown > 0)
            handover_countdown = handover_countdown - 1;

        if (!rst && scan_valid) begin
            if (scan >= scans_expected) begin
                extra_scans = extra_scans + 1;
                if (extra_scans <= 3)
                    $display("ERROR scan word of tile %0d after the last expected scan", scan_tile);
            end else begin
                if (scan_next_step == 0) begin
                    scan_errors = 0;
                    if (scan_job_last && handover_countdown >= 0) begin
                        scan_errors = scan_errors + 1;
                        $display("ERROR scan of tile %0d, the last of its job, while a handover was owed", scan_tile);
                    end
                end
                if (scan_step !== scan_next_step[4:0] || scan_tile !== scan_expected[scan_base][15:0]
                    || scan_rows !== scan_expected[scan_base + 1][4:0]
                    || scan_entry !== scan_expected[scan_base + 2][1:0]
                    || scan_job_last !== scan_expected[scan_base + 3][0]) begin
                    scan_errors = scan_errors + 1;
                    if (scan_errors <= 2)
                        $display("ERROR scan %0d step %0d: tile %0d rows %0d entry %0d last %b, expected step %0d tile %0d",
                                 scan, scan_step, scan_tile, scan_rows, scan_entry, scan_job_last, scan_next_step,
                                 scan_expected[scan_base]);
                end
                if (scan_lower !== scan_expected[scan_base + 5 + 2 * scan_next_step]
                    || scan_upper !== scan_expected[scan_base + 6 + 2 * scan_next_step]) begin
                    scan_errors = scan_errors + 1;
                    if (scan_errors <= 4)
                        $display("ERROR scan %0d (tile %0d) result word differs at step %0d: expected %h %h received %h %h",
                                 scan, scan_expected[scan_base], scan_next_step,
                                 scan_expected[scan_base + 5 + 2 * scan_next_step],
                                 scan_expected[scan_base + 6 + 2 * scan_next_step], scan_lower, scan_upper);
                end
                scan_next_step = scan_next_step + 1;
                if (scan_next_step == 32) begin
                    if (scan_errors == 0)
                        passed = passed + 1;
                    else
                        failed = failed + 1;
                    if (scan_expected[scan_base + 3][0])
                        handover_countdown = scan_expected[scan_base + 4];
                    scan = scan + 1;
                    scan_base = scan_base + SCAN_LENGTH;
                    scan_next_step = 0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && res_valid && res_ready) begin
            if (frame >= frames_expected) begin
                extra_words = extra_words + 1;
                if (extra_words <= 3)
                    $display("ERROR result word %h offered after the last expected frame", res_data);
            end else begin
                if (word == 0) begin
                    frame_length = expected[frame_base];
                    frame_errors = 0;
                    if (handover_countdown >= 0) begin
                        frame_errors = frame_errors + 1;
                        $display("ERROR frame %0d started while a handover was owed", frame);
                    end
                end
                if (res_len !== frame_length) begin
                    frame_errors = frame_errors + 1;
                    if (frame_errors <= 2)
                        $display("ERROR frame %0d word %0d: res_len %0d, expected %0d", frame, word, res_len, frame_length);
                end
                if (res_data !== expected[frame_base + 1 + word]) begin
                    frame_errors = frame_errors + 1;
                    if (frame_errors <= 4)
                        $display("ERROR frame %0d (tile %0d) result word differs at word %0d: expected %h received %h",
                                 frame, expected[frame_base + 3], word, expected[frame_base + 1 + word], res_data);
                end
                if (res_last !== (word == frame_length - 1)) begin
                    frame_errors = frame_errors + 1;
                    if (frame_errors <= 4)
                        $display("ERROR frame %0d word %0d: res_last is %b", frame, word, res_last);
                end
                word = word + 1;
                if (word == frame_length) begin
                    if (frame_errors == 0)
                        passed = passed + 1;
                    else
                        failed = failed + 1;
                    frame = frame + 1;
                    frame_base = frame_base + 1 + frame_length;
                    word = 0;
                end
            end
        end
        res_ready <= (next_random(0) % 100) < ready_percent;
    end

    // stimulus
    integer position;
    integer tiles;
    integer tile;
    integer blocks;
    integer block;
    integer check_before;
    integer abort_after;
    integer rows;
    integer ok;
    integer k;
    integer gap;
    integer poison;
    integer stall_after;
    integer stall_cycles;
    integer start_gap;
    integer top1;
    integer no_wait;
    integer slot_waits = 0;

    // with poison, the block lines change to noise in cycle 33 after blk_valid, the first cycle in
    // which fp_accum may no longer read them, and on an abort, as a cleared mac_array would show
    integer poison_at = 33;

    integer blocks_sent = 0;

    // a check inside the design that stops the run still leaves a result line
    reg reported = 1'b0;

    final
        if (!reported) begin
            $display("ERROR the run stopped before its end");
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "fp_accum test stopped");
        end
    integer noise_word;

    task scramble;
        begin
            for (noise_word = 0; noise_word < 34; noise_word = noise_word + 1)
                blk_sum[32*noise_word +: 32] <= next_random(0);
            for (noise_word = 0; noise_word < 4; noise_word = noise_word + 1)
                blk_wscale[32*noise_word +: 32] <= next_random(0);
            blk_xscale <= next_random(0);
        end
    endtask

    task poison_later(input integer blocks_seen);
        fork
            begin
                repeat (poison_at) @(posedge clk);
                if (blocks_sent == blocks_seen)
                    scramble;
            end
        join_none
    endtask

    // cycle count changes on the falling edge, so the stimulus reads it without a race
    integer cycle = 0;
    integer last_block = -100;

    always @(negedge clk)
        cycle = cycle + 1;

    task pulse_check;
        begin
            tile_check <= 1'b1;
            tile_ok <= ok != 0;
            @(posedge clk);
            tile_check <= 1'b0;
            tile_ok <= 1'b0;
        end
    endtask

    initial begin
        given = $value$plusargs("seed=%d", seed);
        given = $value$plusargs("poison_at=%d", poison_at);
        random_state = random_state ^ seed;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("ERROR no +vectors= folder");
            $display("0 passed, 1 failed");
            $fatal(1, "no vectors");
        end
        $readmemh({folder, "stimulus.mem"}, stimulus);
        $readmemh({folder, "expected.mem"}, expected);
        $readmemh({folder, "scan.mem"}, scan_expected);
        if (^stimulus[0] === 1'bx || ^expected[0] === 1'bx || ^scan_expected[0] === 1'bx) begin
            $display("ERROR vectors missing in %0s", folder);
            $display("0 passed, 1 failed");
            $fatal(1, "no vectors");
        end
        frames_expected = expected[0];
        scans_expected = scan_expected[0];
        if ($value$plusargs("corrupt_expect=%d", corrupt_at)) begin
            expected[corrupt_at] = expected[corrupt_at] ^ 32'h0000_0100;
            $display("negative test: expected word %0d changed to %h", corrupt_at, expected[corrupt_at]);
        end
        if ($value$plusargs("corrupt_scan=%d", corrupt_at)) begin
            scan_expected[corrupt_at] = scan_expected[corrupt_at] ^ 32'h0000_0100;
            $display("negative test: expected scan word %0d changed to %h", corrupt_at, scan_expected[corrupt_at]);
        end

        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (10) @(posedge clk);

        tiles = stimulus[0];
        position = 1;
        for (tile = 0; tile < tiles; tile = tile + 1) begin
            rows = stimulus[position + 1];
            ok = stimulus[position + 2];
            blocks = stimulus[position + 4];
            check_before = stimulus[position + 5];
            abort_after = $signed(stimulus[position + 6]);
            poison = stimulus[position + 7];
            stall_after = $signed(stimulus[position + 8]);
            stall_cycles = stimulus[position + 9];
            top1 = stimulus[position + 10];
            no_wait = stimulus[position + 13];

            // a tile starts while tile_ready is high, and blocks stay 34 cycles apart. A poisoned tile
            // starts while the last column is still issued, so its first column can follow at 34
            start_gap = poison ? 20 : 34;

            // the first of a run that must not wait starts once the slots are empty
            if (no_wait == 2)
                while (busy !== 1'b0 || holding !== 1'b0)
                    @(posedge clk);
            while (!(tile_ready === 1'b1 && cycle - last_block >= start_gap)) begin
                if (no_wait && cycle - last_block >= start_gap)
                    slot_waits = slot_waits + 1;
                @(posedge clk);
            end

            // an abort drops finished results that have not started, so it waits until they are out
            if (poison && abort_after >= 0)
                while (busy !== 1'b0 || holding !== 1'b0)
                    @(posedge clk);
            tile_start <= 1'b1;
            tile_index <= stimulus[position];
            tile_rows <= rows;
            result_tag <= stimulus[position + 3];
            tile_top1 <= top1 != 0;
            tile_entry <= stimulus[position + 11];
            tile_job_last <= stimulus[position + 12] != 0;
            @(posedge clk);
            tile_start <= 1'b0;
            position = position + 14;

            for (block = 0; block < blocks; block = block + 1) begin
                if (block == check_before && abort_after < 0)
                    pulse_check;
                if (poison)
                    gap = 34 + (block == stall_after + 1 ? stall_cycles : 0);
                else
                    gap = 34 + next_random(0) % 4;
                while (cycle - last_block < gap)
                    @(posedge clk);
                for (k = 0; k < 34; k = k + 1)
                    blk_sum[32*k +: 32] <= stimulus[position + k];
                for (k = 0; k < 4; k = k + 1)
                    blk_wscale[32*k +: 32] <= stimulus[position + 34 + k];
                blk_xscale <= stimulus[position + 38];
                position = position + 39;
                if (abort_after < 0 || block <= abort_after) begin
                    blk_valid <= 1'b1;
                    last_block = cycle;
                    blocks_sent = blocks_sent + 1;
                    if (poison)
                        poison_later(blocks_sent);
                    blk_first <= block == 0;
                    blk_last <= block == blocks - 1;
                    @(posedge clk);
                    blk_valid <= 1'b0;
                    blk_first <= 1'b0;
                    blk_last <= 1'b0;
                end
                if (block == abort_after && poison) begin
                    repeat (14) @(posedge clk);
                    abort <= 1'b1;
                    scramble;
                    repeat (2) @(posedge clk);
                    while (busy !== 1'b0 || holding !== 1'b0)
                        @(posedge clk);
                    abort <= 1'b0;
                end else if (block == abort_after) begin
                    repeat (5) @(posedge clk);
                    abort <= 1'b1;
                    repeat (20) @(posedge clk);
                    abort <= 1'b0;
                    @(posedge clk);
                end
            end
            if (check_before == blocks && abort_after < 0)
                pulse_check;
        end

        // every frame, then nothing more
        k = 0;
        while ((frame < frames_expected || scan < scans_expected || handover_countdown >= 0) && k < 200000) begin
            @(posedge clk);
            k = k + 1;
        end
        repeat (500) @(posedge clk);
        if (frame < frames_expected) begin
            failed = failed + frames_expected - frame;
            $display("ERROR %0d of %0d result frames received", frame, frames_expected);
        end
        if (extra_words == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("ERROR %0d result words beyond the expected frames", extra_words);
        end
        if (scan < scans_expected) begin
            failed = failed + scans_expected - scan;
            $display("ERROR %0d of %0d top-1 scans received", scan, scans_expected);
        end
        if (extra_scans != 0) begin
            failed = failed + 1;
            $display("ERROR %0d scan words beyond the expected scans", extra_scans);
        end

        // back-to-back top-1 tiles at one block column each must find a free slot every time
        if (slot_waits == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("ERROR top-1 tiles waited %0d cycles for a result slot", slot_waits);
        end

        reported = 1'b1;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "fp_accum test failed");
        $finish;
    end

endmodule
