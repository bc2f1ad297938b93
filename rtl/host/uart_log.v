module uart_log #(
    parameter CLOCK_HZ = 50000000,
    parameter BAUD     = 115200
) (
    input  wire        clk_engine,
    input  wire        rst_engine,
    input  wire        log_valid,
    input  wire [7:0]  log_code,
    input  wire [24:0] log_desc_addr,
    input  wire [2:0]  log_channel,
    input  wire [15:0] log_tile,

    input  wire        clk_bus,
    input  wire        rst_bus,
    output reg         uart_tx
);

    localparam integer DIVISOR   = (CLOCK_HZ + BAUD / 2) / BAUD;
    localparam integer BAUD_LAST = DIVISOR - 1;
    localparam [4:0]   LINE_LAST = 5'd23;

    // record queue, a record that finds it full is counted and the count rides on the next one
    (* ram_style = "distributed" *) reg [59:0] pending [0:15];
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [7:0]  dropped;

    wire queue_empty = write_pointer == read_pointer;
    wire queue_full  = write_pointer == {!read_pointer[4], read_pointer[3:0]};

    always @(posedge clk_engine)
        if (log_valid && !queue_full)
            pending[write_pointer[3:0]] <= {dropped, log_code, log_tile, log_channel, log_desc_addr};

    always @(posedge clk_engine)
        if (rst_engine) begin
            write_pointer <= 5'd0;
            dropped       <= 8'd0;
        end else if (log_valid) begin
            if (!queue_full) begin
                write_pointer <= write_pointer + 5'd1;
                dropped       <= 8'd0;
            end else if (dropped != 8'hFF) begin
                dropped <= dropped + 8'd1;
            end
        end

    // the head is copied into a register that stays stable until the bus side acknowledges it
    reg  [59:0] record;
    reg         request;
    reg         bus_ack;
    wire        copied;

    sync_bits ack_sync (.clk(clk_engine), .rst(rst_engine), .in(bus_ack), .out(copied));

    // record is not reset, so a handover cut by an engine reset sends a real record or none
    always @(posedge clk_engine)
        if (!request && !copied && !queue_empty)
            record <= pending[read_pointer[3:0]];

    always @(posedge clk_engine)
        if (rst_engine) begin
            read_pointer <= 5'd0;
            request      <= 1'b0;
        end else if (!request && !copied) begin
            if (!queue_empty) begin
                read_pointer <= read_pointer + 5'd1;
                request      <= 1'b1;
            end
        end else if (copied) begin
            request <= 1'b0;
        end

    // bus side
    wire       requested;
    reg [59:0] line;
    reg        line_full;

    sync_bits request_sync (.clk(clk_bus), .rst(rst_bus), .in(request), .out(requested));

    wire sending;
    reg  line_done;

    always @(posedge clk_bus)
        if (rst_bus) begin
            bus_ack   <= 1'b0;
            line      <= 60'd0;
            line_full <= 1'b0;
        end else begin
            if (requested && !bus_ack && !line_full) begin
                line      <= record;
                line_full <= 1'b1;
                bus_ack   <= 1'b1;
            end else if (!requested) begin
                bus_ack <= 1'b0;
            end
            if (line_done)
                line_full <= 1'b0;
        end

    // line text: "E cc aaaaaaa h tttt dd" and CR LF
    wire [7:0]  lost    = line[59:52];
    wire [7:0]  code    = line[51:44];
    wire [15:0] tile    = line[43:28];
    wire [2:0]  channel = line[27:25];
    wire [24:0] address = line[24:0];

    function [7:0] hex(input [3:0] nibble);
        hex = (nibble < 4'd10) ? 8'h30 + {4'd0, nibble} : 8'h37 + {4'd0, nibble};
    endfunction

    reg [4:0] char_index;
    reg [7:0] char;

    always @(*)
        case (char_index)
            5'd0:    char = "E";
            5'd2:    char = hex(code[7:4]);
            5'd3:    char = hex(code[3:0]);
            5'd5:    char = hex({3'd0, address[24]});
            5'd6:    char = hex(address[23:20]);
            5'd7:    char = hex(address[19:16]);
            5'd8:    char = hex(address[15:12]);
            5'd9:    char = hex(address[11:8]);
            5'd10:   char = hex(address[7:4]);
            5'd11:   char = hex(address[3:0]);
            5'd13:   char = hex({1'b0, channel});
            5'd15:   char = hex(tile[15:12]);
            5'd16:   char = hex(tile[11:8]);
            5'd17:   char = hex(tile[7:4]);
            5'd18:   char = hex(tile[3:0]);
            5'd20:   char = hex(lost[7:4]);
            5'd21:   char = hex(lost[3:0]);
            5'd22:   char = 8'h0D;
            5'd23:   char = 8'h0A;
            default: char = " ";
        endcase

    // transmitter, 8N1
    reg [8:0]  shift;
    reg [3:0]  bit_count;
    reg [8:0]  baud_count;

    assign sending = bit_count != 4'd0;

    always @(posedge clk_bus)
        if (rst_bus) begin
            uart_tx    <= 1'b1;
            shift      <= 9'h1FF;
            bit_count  <= 4'd0;
            baud_count <= 9'd0;
            char_index <= 5'd0;
            line_done  <= 1'b0;
        end else begin
            line_done <= 1'b0;
            if (sending) begin
                if (baud_count == BAUD_LAST[8:0]) begin
                    baud_count <= 9'd0;
                    uart_tx    <= shift[0];
                    shift      <= {1'b1, shift[8:1]};
                    bit_count  <= bit_count - 1'b1;
                end else begin
                    baud_count <= baud_count + 1'b1;
                end
            end else if (line_full && !line_done) begin
                shift      <= {char, 1'b0};
                bit_count  <= 4'd10;
                baud_count <= 9'd0;
                if (char_index == LINE_LAST) begin
                    char_index <= 5'd0;
                    line_done  <= 1'b1;
                end else begin
                    char_index <= char_index + 1'b1;
                end
            end
        end

endmodule
