module seq_fetch (
    input  wire        clk,
    input  wire        rst,

    input  wire        restart,
    input  wire [24:0] restart_addr,
    input  wire        stop,
    input  wire        enable,
    input  wire [25:0] list_limit,
    input  wire        channel_ready,

    output reg         aux_cmd_valid,
    input  wire        aux_cmd_ready,
    output wire [63:0] aux_cmd_data,
    input  wire        aux_ret_valid,
    output wire        aux_ret_ready,
    input  wire [31:0] aux_ret_data,

    output wire        word_valid,
    output wire [31:0] word_data,
    input  wire        word_take,
    output wire        overrun
);

    localparam DEPTH_LOG2 = 5;
    localparam [5:0] DEPTH = 6'd32;
    localparam [5:0] WORDS = 6'd8;
    localparam [3:0] READ_DESC = 4'd3;

    reg [31:0] storage [0:(1 << DEPTH_LOG2) - 1];
    reg [DEPTH_LOG2-1:0] write_ptr;
    reg [DEPTH_LOG2-1:0] read_ptr;
    reg [5:0] count;

    reg [24:0] fetch_addr;
    reg [24:0] cmd_addr;
    reg        active;
    reg [5:0]  owed;
    reg [5:0]  stale;

    wire at_limit = {1'b0, fetch_addr} >= list_limit;
    wire epoch_advance = restart || stop;

    assign aux_cmd_data = {READ_DESC, 3'd0, cmd_addr, 26'd0, WORDS};
    assign aux_ret_ready = 1'b1;

    // words still owed from before an epoch advance are dropped in order. A reinitialise of channel 0
    // keeps its READ_DESC commands, so the counts hold while channel_ready is low.
    wire ret_accept = aux_ret_valid && stale == 6'd0 && !epoch_advance;
    wire ret_drop   = aux_ret_valid && (stale != 6'd0 || epoch_advance);

    assign word_valid = count != 6'd0 && !epoch_advance;
    assign word_data  = storage[read_ptr];
    wire   pop        = word_take && word_valid;

    wire [5:0] committed = count + owed - stale;
    wire       can_fetch = active && enable && channel_ready && !at_limit && !aux_cmd_valid
                        && committed <= DEPTH - WORDS;

    wire [5:0] owed_next = owed + (can_fetch ? WORDS : 6'd0) - ((ret_accept || ret_drop) ? 6'd1 : 6'd0);

    assign overrun = active && at_limit && count == 6'd0 && owed == stale && !aux_cmd_valid
                   && !epoch_advance;

    always @(posedge clk)
        if (ret_accept)
            storage[write_ptr] <= aux_ret_data;

    // fetch requests
    always @(posedge clk)
        if (rst) begin
            aux_cmd_valid <= 1'b0;
            cmd_addr      <= 25'd0;
            fetch_addr    <= 25'd0;
            active        <= 1'b0;
        end else begin
            if (aux_cmd_valid && aux_cmd_ready)
                aux_cmd_valid <= 1'b0;
            else if (can_fetch)
                aux_cmd_valid <= 1'b1;

            if (can_fetch) begin
                cmd_addr   <= fetch_addr;
                fetch_addr <= fetch_addr + {19'd0, WORDS};
            end

            if (restart) begin
                fetch_addr <= restart_addr;
                active     <= 1'b1;
            end else if (stop) begin
                active <= 1'b0;
            end
        end

    // owed and stale word counts
    always @(posedge clk)
        if (rst) begin
            owed  <= 6'd0;
            stale <= 6'd0;
        end else begin
            owed <= owed_next;
            if (epoch_advance)
                stale <= owed_next;
            else if (ret_drop)
                stale <= stale - 6'd1;
        end

    // prefetch fifo
    always @(posedge clk)
        if (rst || epoch_advance) begin
            write_ptr <= {DEPTH_LOG2{1'b0}};
            read_ptr  <= {DEPTH_LOG2{1'b0}};
            count     <= 6'd0;
        end else begin
            if (ret_accept)
                write_ptr <= write_ptr + 1'b1;
            if (pop)
                read_ptr <= read_ptr + 1'b1;
            count <= count + (ret_accept ? 6'd1 : 6'd0) - (pop ? 6'd1 : 6'd0);
        end

endmodule
