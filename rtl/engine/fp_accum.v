module fp_accum #(
    parameter CHANNEL = 0
) (
    input  wire          clk,
    input  wire          rst,
    // verilator lint_off SYMRSVDWORD
    input  wire          abort,
    // verilator lint_on SYMRSVDWORD

    input  wire          blk_valid,
    input  wire [1087:0] blk_sum,
    input  wire [127:0]  blk_wscale,
    input  wire [31:0]   blk_xscale,
    input  wire          blk_first,
    input  wire          blk_last,

    input  wire          tile_start,
    input  wire [15:0]   tile_index,
    input  wire [4:0]    tile_rows,
    input  wire          tile_check,
    input  wire          tile_ok,
    output wire          tile_ready,
    input  wire [31:0]   result_tag,
    input  wire          tile_top1,
    input  wire [1:0]    tile_entry,
    input  wire          tile_job_last,

    output wire          res_valid,
    input  wire          res_ready,
    output wire [31:0]   res_data,
    output wire          res_last,
    output wire [15:0]   res_len,

    output reg           scan_valid,
    output reg  [4:0]    scan_step,
    output wire [31:0]   scan_lower,
    output wire [31:0]   scan_upper,
    output reg  [15:0]   scan_tile,
    output reg  [4:0]    scan_rows,
    output reg  [1:0]    scan_entry,
    output reg           scan_job_last,
    input  wire          handover_sent,

    output wire          busy,
    output wire          holding,
    output reg           frame_open
);

    // pipeline depths of fp_convert and fp_add
    localparam CONVERT_STAGES = 6;
    localparam ADD_STAGES     = 8;
    localparam READ_POINT     = CONVERT_STAGES;
    localparam WRITE_POINT    = CONVERT_STAGES + 1 + ADD_STAGES;

    // an abort waits for a payload that has started to end, so the host never receives a fragment
    wire flush = rst | (abort & !frame_open);

    // the column is read in place, because mac_array holds blk_sum and both scales until its next
    // blk_valid, 34 cycles on at the earliest. the flags are still captured, since a clear of the
    // array can reload its outputs without a blk_valid
    reg        held_first;
    reg        held_last;
    reg [1:0]  held_slot;
    reg [1:0]  accumulate_slot;
    reg        running;
    reg [4:0]  step;
    reg [31:0] pick;

    always @(posedge clk)
        if (blk_valid) begin
            held_first <= blk_first;
            held_last  <= blk_last;
            held_slot  <= accumulate_slot;
        end

    always @(posedge clk)
        if (flush)
            accumulate_slot <= 2'd0;
        else if (blk_valid && blk_last)
            accumulate_slot <= accumulate_slot + 2'd1;

    // issue, step s feeds acc[s] to the lower adder and acc[32 + s] to the upper adder
    always @(posedge clk)
        if (flush) begin
            running <= 1'b0;
            step    <= 5'd0;
        end else if (blk_valid) begin
            running <= 1'b1;
            step    <= 5'd0;
        end else if (running) begin
            running <= step != 5'd31;
            step    <= step + 5'd1;
        end

    always @(posedge clk)
        if (flush)
            pick <= 32'd0;
        else
            pick <= {pick[30:0], blk_valid};

    // one-hot and-or select, cheaper in LUT4 than a 32-to-1 mux tree
    reg [16:0] lower_pick;
    reg [16:0] upper_pick;

    always @(*) begin : select_sums
        integer s;
        lower_pick = 17'd0;
        upper_pick = 17'd0;
        for (s = 0; s < 32; s = s + 1) begin
            lower_pick = lower_pick | (blk_sum[17 * s +: 17] & {17{pick[s]}});
            upper_pick = upper_pick | (blk_sum[544 + 17 * s +: 17] & {17{pick[s]}});
        end
    end

    reg [16:0] lower_sum;
    reg [16:0] upper_sum;
    reg [7:0]  lower_wscale;
    reg [7:0]  upper_wscale;
    reg [7:0]  issue_xscale;

    always @(posedge clk) begin
        lower_sum    <= lower_pick;
        upper_sum    <= upper_pick;
        lower_wscale <= blk_wscale[8 * step[4:2] +: 8];
        upper_wscale <= blk_wscale[64 + 8 * step[4:2] +: 8];
        issue_xscale <= blk_xscale[8 * step[1:0] +: 8];
    end

    // control follows the data, valid is cleared by abort
    localparam TAG_BITS = 9;

    reg [WRITE_POINT:0]                       stage_valid;
    reg [TAG_BITS * (WRITE_POINT + 1) - 1:0]  stage_tag;

    always @(posedge clk) begin
        if (flush)
            stage_valid <= {(WRITE_POINT + 1){1'b0}};
        else
            stage_valid <= {stage_valid[WRITE_POINT - 1:0], running};

        stage_tag <= {stage_tag[TAG_BITS * WRITE_POINT - 1:0], held_slot, held_last, held_first, step};
    end

    // convert
    wire [31:0] lower_value;
    wire [31:0] upper_value;

    fp_convert convert_lower (
        .clk          (clk),
        .sum          (lower_sum),
        .weight_scale (lower_wscale),
        .act_scale    (issue_xscale),
        .value        (lower_value)
    );

    fp_convert convert_upper (
        .clk          (clk),
        .sum          (upper_sum),
        .weight_scale (upper_wscale),
        .act_scale    (issue_xscale),
        .value        (upper_value)
    );

    // accumulators, +0 for the first block
    reg [31:0] lower_acc [0:31];
    reg [31:0] upper_acc [0:31];

    wire [4:0] read_step  = stage_tag[TAG_BITS * READ_POINT +: 5];
    wire       read_first = stage_tag[TAG_BITS * READ_POINT + 5];

    reg [31:0] lower_a;
    reg [31:0] upper_a;
    reg [31:0] lower_b;
    reg [31:0] upper_b;

    always @(posedge clk) begin
        lower_a <= read_first ? 32'd0 : lower_acc[read_step];
        upper_a <= read_first ? 32'd0 : upper_acc[read_step];
        lower_b <= lower_value;
        upper_b <= upper_value;
    end

    wire [31:0] lower_total;
    wire [31:0] upper_total;

    fp_add add_lower (
        .clk (clk),
        .a   (lower_a),
        .b   (lower_b),
        .sum (lower_total)
    );

    fp_add add_upper (
        .clk (clk),
        .a   (upper_a),
        .b   (upper_b),
        .sum (upper_total)
    );

    wire       write_valid = stage_valid[WRITE_POINT];
    wire [4:0] write_step  = stage_tag[TAG_BITS * WRITE_POINT +: 5];
    wire       write_last  = stage_tag[TAG_BITS * WRITE_POINT + 6];
    wire [1:0] write_slot  = stage_tag[TAG_BITS * WRITE_POINT + 7 +: 2];

    always @(posedge clk)
        if (write_valid) begin
            lower_acc[write_step] <= lower_total;
            upper_acc[write_step] <= upper_total;
        end

    // result slots, 32 words each in both memories
    (* ram_style = "block" *) reg [31:0] lower_result [0:127];
    (* ram_style = "block" *) reg [31:0] upper_result [0:127];

    always @(posedge clk)
        if (write_valid && write_last) begin
            lower_result[{write_slot, write_step}] <= lower_total;
            upper_result[{write_slot, write_step}] <= upper_total;
        end

    // slot state
    reg [3:0]  reserved;
    reg [3:0]  finished;
    reg [3:0]  checked;
    reg [3:0]  passed;
    (* ram_style = "logic" *) reg [15:0] slot_index    [0:3];
    (* ram_style = "logic" *) reg [4:0]  slot_rows     [0:3];
    (* ram_style = "logic" *) reg [31:0] slot_tag      [0:3];
    (* ram_style = "logic" *) reg [1:0]  slot_entry    [0:3];
    (* ram_style = "logic" *) reg        slot_job_last [0:3];
    reg [3:0]  slot_top1;
    reg [1:0]  reserve_slot;
    reg [1:0]  check_slot;
    reg [1:0]  output_slot;

    wire reserve = tile_start && tile_ready;
    wire finish  = write_valid && write_last && write_step == 5'd31;
    wire release_slot;

    assign tile_ready = !flush && !reserved[reserve_slot];

    always @(posedge clk)
        if (reserve) begin
            slot_index[reserve_slot]    <= tile_index;
            slot_tag[reserve_slot]      <= result_tag;
            slot_entry[reserve_slot]    <= tile_entry;
            slot_job_last[reserve_slot] <= tile_job_last;
            slot_top1[reserve_slot]     <= tile_top1;
        end

    // rows are reset so that res_len is known from reset on
    always @(posedge clk)
        if (rst) begin
            slot_rows[0] <= 5'd0;
            slot_rows[1] <= 5'd0;
            slot_rows[2] <= 5'd0;
            slot_rows[3] <= 5'd0;
        end else if (reserve)
            slot_rows[reserve_slot] <= tile_rows;

    always @(posedge clk)
        if (flush) begin
            reserved     <= 4'b0000;
            finished     <= 4'b0000;
            checked      <= 4'b0000;
            passed       <= 4'b0000;
            reserve_slot <= 2'd0;
            check_slot   <= 2'd0;
            output_slot  <= 2'd0;
        end else begin
            if (reserve) begin
                reserved[reserve_slot] <= 1'b1;
                reserve_slot           <= reserve_slot + 2'd1;
            end

            if (finish)
                finished[write_slot] <= 1'b1;

            if (tile_check) begin
                checked[check_slot] <= 1'b1;
                passed[check_slot]  <= tile_ok;
                check_slot          <= check_slot + 2'd1;
            end

            if (release_slot) begin
                reserved[output_slot] <= 1'b0;
                finished[output_slot] <= 1'b0;
                checked[output_slot]  <= 1'b0;
                output_slot           <= output_slot + 2'd1;
            end
        end

    // output selection
    // a top-1 job hands over after its last tile, so every later frame and the next job's last tile wait
    // until that handover has left on the channel's result port
    reg  handover_owed;
    wire complete    = reserved[output_slot] && finished[output_slot] && checked[output_slot];
    wire drop        = complete && !passed[output_slot];
    wire output_top1 = slot_top1[output_slot];
    wire may_follow  = !handover_owed || (output_top1 && !slot_job_last[output_slot]);
    wire offer       = complete && passed[output_slot] && may_follow;

    reg        streaming;
    reg        issuing;
    reg        scanning;
    reg [4:0]  scan_address;
    reg [6:0]  word;

    always @(posedge clk)
        if (flush)
            handover_owed <= 1'b0;
        else if (scanning && scan_address == 5'd31 && slot_job_last[output_slot])
            handover_owed <= 1'b1;
        else if (handover_sent)
            handover_owed <= 1'b0;

    // top-1 scan, both memories read together
    always @(posedge clk)
        if (flush) begin
            scanning     <= 1'b0;
            scan_address <= 5'd0;
        end else if (!scanning && !streaming) begin
            scanning     <= offer && output_top1;
            scan_address <= 5'd0;
        end else if (scanning) begin
            scanning     <= scan_address != 5'd31;
            scan_address <= scan_address + 5'd1;
        end

    // result stream
    reg [31:0] lower_read;
    reg [31:0] upper_read;
    reg [31:0] lower_word;
    reg [31:0] upper_word;
    reg        fetch_valid;
    reg        fetch_last;
    reg        fetch_memory;
    reg        fetch_upper;
    reg [31:0] fetch_header;
    reg        word_valid;
    reg        word_last;
    reg        word_memory;
    reg        word_upper;
    reg [31:0] word_header;

    wire [5:0] data_index = word[5:0] - 6'd3;
    wire [6:0] final_word = {slot_rows[output_slot], 2'b10};

    reg  [2:0] queue_count;
    wire       issue_word = issuing && queue_count + {2'b00, fetch_valid} + {2'b00, word_valid} < 3'd4;
    wire       pop        = res_valid && res_ready;

    always @(posedge clk)
        if (flush) begin
            streaming <= 1'b0;
            issuing   <= 1'b0;
            word      <= 7'd0;
        end else if (!streaming) begin
            streaming <= offer && !output_top1 && !scanning;
            issuing   <= offer && !output_top1 && !scanning;
            word      <= 7'd0;
        end else begin
            if (issue_word) begin
                word    <= word + 7'd1;
                issuing <= word != final_word;
            end
            if (pop && res_last)
                streaming <= 1'b0;
        end

    assign release_slot = (!streaming && !scanning && drop)
                       || (streaming && pop && res_last)
                       || (scanning && scan_address == 5'd31);

    always @(posedge clk)
        if (rst)
            frame_open <= 1'b0;
        else if (pop)
            frame_open <= !res_last;

    // the memory outputs are registered once more, because their clock to output alone is half a cycle
    wire [4:0] read_address = scanning ? scan_address : data_index[4:0];

    always @(posedge clk) begin
        lower_read <= lower_result[{output_slot, read_address}];
        upper_read <= upper_result[{output_slot, read_address}];
        lower_word <= lower_read;
        upper_word <= upper_read;
    end

    always @(posedge clk) begin
        fetch_valid  <= !flush && issue_word;
        fetch_last   <= word == final_word;
        fetch_memory <= word >= 7'd3;
        fetch_upper  <= data_index[5];
        case (word[1:0])
            2'd0:    fetch_header <= slot_tag[output_slot];
            2'd1:    fetch_header <= CHANNEL;
            default: fetch_header <= {16'd0, slot_index[output_slot]};
        endcase

        word_valid  <= !flush && fetch_valid;
        word_last   <= fetch_last;
        word_memory <= fetch_memory;
        word_upper  <= fetch_upper;
        word_header <= fetch_header;
    end

    // scan words with their tile, aligned to the memory output
    reg        scan_fetch_valid;
    reg [4:0]  scan_fetch_step;
    reg [15:0] scan_fetch_tile;
    reg [4:0]  scan_fetch_rows;
    reg [1:0]  scan_fetch_entry;
    reg        scan_fetch_job_last;

    always @(posedge clk) begin
        scan_fetch_valid    <= !flush && scanning;
        scan_fetch_step     <= scan_address;
        scan_fetch_tile     <= slot_index[output_slot];
        scan_fetch_rows     <= slot_rows[output_slot];
        scan_fetch_entry    <= slot_entry[output_slot];
        scan_fetch_job_last <= slot_job_last[output_slot];

        scan_valid    <= !flush && scan_fetch_valid;
        scan_step     <= scan_fetch_step;
        scan_tile     <= scan_fetch_tile;
        scan_rows     <= scan_fetch_rows;
        scan_entry    <= scan_fetch_entry;
        scan_job_last <= scan_fetch_job_last;
    end

    assign scan_lower = lower_word;
    assign scan_upper = upper_word;

    // output queue
    (* ram_style = "logic" *) reg [32:0] queue [0:3];
    reg [1:0]  queue_write;
    reg [1:0]  queue_read;

    wire [31:0] word_data = !word_memory ? word_header : word_upper ? upper_word : lower_word;

    always @(posedge clk)
        if (word_valid)
            queue[queue_write] <= {word_last, word_data};

    always @(posedge clk)
        if (flush) begin
            queue_count <= 3'd0;
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'b00, word_valid} - {2'b00, pop};
            if (word_valid)
                queue_write <= queue_write + 2'd1;
            if (pop)
                queue_read <= queue_read + 2'd1;
        end

    assign res_valid = !flush && queue_count != 3'd0;
    assign res_data  = queue[queue_read][31:0];
    assign res_last  = res_valid && queue[queue_read][32];
    assign res_len   = {9'd0, slot_rows[output_slot], 2'b00} + 16'd3;

    // channel status
    assign busy    = running || |stage_valid || |reserved;
    assign holding = streaming || (complete && passed[output_slot] && !output_top1);

`ifndef SYNTHESIS
    // stop on a read of an accumulator whose add is still in flight, because the adders have no bypass
    reg [63:0] in_flight;

    // an abort may reload the array's outputs without a blk_valid, and the flush discards that column
    reg [1247:0] column_seen;
    reg          column_void;

    always @(posedge clk) begin
        if (blk_valid)
            column_seen <= {blk_sum, blk_wscale, blk_xscale};
        if (rst || abort)
            column_void <= 1'b1;
        else if (blk_valid)
            column_void <= 1'b0;
    end

    always @(posedge clk)
        if (flush)
            in_flight <= 64'd0;
        else begin
            if (stage_valid[READ_POINT] && (in_flight[{1'b0, read_step}] || in_flight[{1'b1, read_step}])) begin
                $display("%m: accumulator %0d read while its add is in flight", read_step);
                $stop;
            end
            if (blk_valid && running) begin
                $display("%m: block column arrived before the previous one was issued");
                $stop;
            end
            if (running && !column_void && !abort && {blk_sum, blk_wscale, blk_xscale} != column_seen) begin
                $display("%m: block column changed at step %0d while it was being issued", step);
                $stop;
            end
            if (tile_start && !tile_ready) begin
                $display("%m: tile_start while tile_ready is low");
                $stop;
            end
            if (tile_check && (!reserved[check_slot] || checked[check_slot])) begin
                $display("%m: tile_check with no tile waiting for its check");
                $stop;
            end
            if (handover_sent && !handover_owed) begin
                $display("%m: handover sent with none owed");
                $stop;
            end
            in_flight <= (in_flight
                          | ({63'd0, stage_valid[READ_POINT]} << read_step)
                          | ({63'd0, stage_valid[READ_POINT]} << (32 + read_step)))
                         & ~({63'd0, write_valid} << write_step)
                         & ~({63'd0, write_valid} << (32 + write_step));
        end
`endif

endmodule
