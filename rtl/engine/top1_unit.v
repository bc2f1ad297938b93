module top1_unit (
    input  wire        clk,
    input  wire        rst,
    // verilator lint_off SYMRSVDWORD
    input  wire        abort,
    // verilator lint_on SYMRSVDWORD

    input  wire        scan_valid,
    input  wire [4:0]  scan_step,
    input  wire [31:0] scan_lower,
    input  wire [31:0] scan_upper,
    input  wire [15:0] scan_tile,
    input  wire [4:0]  scan_rows,
    input  wire [1:0]  scan_entry,
    input  wire        scan_job_last,

    output wire        res_valid,
    input  wire        res_ready,
    output reg  [31:0] res_data,
    output wire        res_last,
    output reg         frame_open,
    output wire        handover_sent
);

    wire [31:0] lower_order;
    wire [31:0] upper_order;

    order_key lower_key_of (.value(scan_lower), .key(lower_order));
    order_key upper_key_of (.value(scan_upper), .key(upper_order));

    // the comparators drop everything at once, the handover finishes a frame it has started
    wire clear = rst || abort;
    wire flush = rst || (abort && !frame_open);

    // keys and padding rows
    reg        lower_valid;
    reg        upper_valid;
    reg [31:0] lower_key;
    reg [31:0] upper_key;
    reg [31:0] lower_value;
    reg [31:0] upper_value;
    reg [14:0] pair_index;
    reg [1:0]  key_vector;
    reg        key_final;
    reg [1:0]  key_entry;

    always @(posedge clk) begin
        if (clear) begin
            lower_valid <= 1'b0;
            upper_valid <= 1'b0;
            key_final   <= 1'b0;
        end else begin
            lower_valid <= scan_valid && scan_rows > {2'b00, scan_step[4:2]};
            upper_valid <= scan_valid && scan_rows > {2'b01, scan_step[4:2]};
            key_final   <= scan_valid && scan_job_last && scan_step == 5'd31;
        end

        lower_key   <= lower_order;
        upper_key   <= upper_order;
        lower_value <= scan_lower;
        upper_value <= scan_upper;
        pair_index  <= {scan_tile[11:0], scan_step[4:2]};
        key_vector  <= scan_step[1:0];
        key_entry   <= scan_entry;
    end

    // the two rows read together, the lower row wins a tie because its index is lower
    reg        candidate_valid;
    reg [31:0] candidate_key;
    reg [31:0] candidate_value;
    reg [15:0] candidate_index;
    reg [1:0]  candidate_vector;
    reg        candidate_final;
    reg [1:0]  candidate_entry;

    wire lower_wins = lower_valid && (!upper_valid || lower_key >= upper_key);

    always @(posedge clk) begin
        if (clear) begin
            candidate_valid <= 1'b0;
            candidate_final <= 1'b0;
        end else begin
            candidate_valid <= lower_valid || upper_valid;
            candidate_final <= key_final;
        end

        candidate_key    <= lower_wins ? lower_key : upper_key;
        candidate_value  <= lower_wins ? lower_value : upper_value;
        candidate_index  <= {pair_index[14:3], !lower_wins, pair_index[2:0]};
        candidate_vector <= key_vector;
        candidate_entry  <= key_entry;
    end

    // running best, one comparator per vector
    reg [3:0]  best_valid;
    reg [31:0] best_key   [0:3];
    reg [31:0] best_value [0:3];
    reg [15:0] best_index [0:3];

    reg        copy;
    reg        handover_pending;
    reg [1:0]  handover_entry;
    reg [31:0] handover_value [0:3];
    reg [15:0] handover_index [0:3];

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : vector
            wire beats = !best_valid[v]
                      || {candidate_key, ~candidate_index} > {best_key[v], ~best_index[v]};
            wire take  = candidate_valid && candidate_vector == v && beats;

            always @(posedge clk) begin
                if (clear)
                    best_valid[v] <= 1'b0;
                else if (candidate_final)
                    best_valid[v] <= 1'b0;
                else if (take)
                    best_valid[v] <= 1'b1;

                if (take) begin
                    best_key[v]   <= candidate_key;
                    best_value[v] <= candidate_value;
                    best_index[v] <= candidate_index;
                end

                // copied a cycle after the job's last compare, when a new job's first write can only
                // land at the same edge
                if (copy) begin
                    handover_value[v] <= best_value[v];
                    handover_index[v] <= best_index[v];
                end
            end
        end
    endgenerate

    // handover frame
    reg [3:0] handover_word;

    wire pop = res_valid && res_ready;

    assign res_valid     = !flush && handover_pending;
    assign res_last      = res_valid && handover_word == 4'd8;
    assign handover_sent = pop && res_last;

    always @(posedge clk)
        if (clear)
            copy <= 1'b0;
        else
            copy <= candidate_final;

    always @(posedge clk)
        if (candidate_final)
            handover_entry <= candidate_entry;

    always @(posedge clk)
        if (flush) begin
            handover_pending <= 1'b0;
            handover_word    <= 4'd0;
        end else if (copy && !clear) begin
            handover_pending <= 1'b1;
            handover_word    <= 4'd0;
        end else if (pop) begin
            handover_pending <= !res_last;
            handover_word    <= res_last ? 4'd0 : handover_word + 4'd1;
        end

    always @(*)
        case (handover_word)
            4'd0:    res_data = {30'd0, handover_entry};
            4'd1:    res_data = {16'd0, handover_index[0]};
            4'd2:    res_data = handover_value[0];
            4'd3:    res_data = {16'd0, handover_index[1]};
            4'd4:    res_data = handover_value[1];
            4'd5:    res_data = {16'd0, handover_index[2]};
            4'd6:    res_data = handover_value[2];
            4'd7:    res_data = {16'd0, handover_index[3]};
            default: res_data = handover_value[3];
        endcase

    always @(posedge clk)
        if (rst)
            frame_open <= 1'b0;
        else if (pop)
            frame_open <= !res_last;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!clear && copy && handover_pending) begin
            $display("%m: job ended while the previous handover was still pending");
            $stop;
        end
`endif

endmodule
