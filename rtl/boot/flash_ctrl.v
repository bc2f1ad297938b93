module flash_ctrl #(
    parameter BUSY_TIMEOUT = 200000000
) (
    input  wire        clk_bus,
    input  wire        rst_bus,

    input  wire        req,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg  [31:0] rdata,

    input  wire        boot_cmd_start,
    input  wire        boot_cmd_write,
    input  wire [23:0] boot_cmd_addr,
    input  wire [8:0]  boot_cmd_len,
    input  wire [7:0]  boot_cmd_data,
    output reg         boot_cmd_rx_valid,
    output reg  [7:0]  boot_cmd_rx_data,
    output reg         boot_cmd_done,
    output reg         boot_cmd_error,
    input  wire        boot_hold,
    output wire        flash_idle,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n,
    output wire        spi_clk
);

    localparam [7:0] OP_READ      = 8'h03;
    localparam [7:0] OP_FAST_READ = 8'h0B;
    localparam [7:0] OP_WREN      = 8'h06;
    localparam [7:0] OP_RDSR      = 8'h05;
    localparam [7:0] OP_WRSR      = 8'h01;
    localparam [7:0] OP_SE        = 8'hD8;
    localparam [7:0] OP_PP        = 8'h02;

    localparam [3:0] ERR_NONE        = 4'd0;
    localparam [3:0] ERR_BAD_COMMAND = 4'd1;
    localparam [3:0] ERR_BAD_LENGTH  = 4'd2;
    localparam [3:0] ERR_PROTECTED   = 4'd3;
    localparam [3:0] ERR_UNPROTECT   = 4'd4;
    localparam [3:0] ERR_TIMEOUT     = 4'd5;

    localparam [23:0] WRITE_FIRST = 24'h400000;
    localparam [23:0] WRITE_LAST  = 24'h80FFFF;

    localparam [7:0] REG_ADDR   = 8'h00;
    localparam [7:0] REG_LEN    = 8'h01;
    localparam [7:0] REG_CMD    = 8'h02;
    localparam [7:0] REG_STATUS = 8'h03;

    localparam [2:0] STEP_IDLE      = 3'd0;
    localparam [2:0] STEP_PRE_POLL  = 3'd1;
    localparam [2:0] STEP_WREN      = 3'd2;
    localparam [2:0] STEP_MAIN      = 3'd3;
    localparam [2:0] STEP_POST_POLL = 3'd4;

    localparam [27:0] TIMEOUT_LIMIT = BUSY_TIMEOUT;

    // host registers
    reg [23:0] host_addr;
    reg [8:0]  host_len;
    reg [15:0] host_cmd;
    reg        host_pending;
    reg        host_done;
    reg        host_error;
    reg [3:0]  host_code;
    reg [7:0]  host_status_byte;

    // running command
    reg [2:0]  step;
    reg        cmd_boot;
    reg [7:0]  cmd_opcode;
    reg [23:0] cmd_addr;
    reg [7:0]  cmd_value;
    reg [2:0]  cmd_header;
    reg [8:0]  cmd_total;
    reg        cmd_writes;
    reg        cmd_reads;
    reg        cmd_buffered;
    reg        boot_pending;
    reg        boot_pending_write;
    reg [23:0] boot_pending_addr;
    reg [8:0]  boot_pending_len;
    reg [7:0]  boot_pending_data;
    reg [8:0]  byte_index;
    reg        in_flight;
    reg [27:0] poll_cycles;

    // the sequencer, the shifter and the clock pin see the assertion of rst_bus through one register,
    // because rst_bus is asserted between edges and flops that sampled it apart would split the flash
    // pins. A command formed from a half-reset state at that edge is cleared before it reaches the pins.
    // The release is rst_bus itself, which falls at an edge, so a request in the first cycle is served.
    /* verilator lint_off PROCASSINIT */
    reg reset_seen = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_bus)
        reset_seen <= rst_bus;

    wire flash_reset = reset_seen && rst_bus;

    wire host_busy = host_pending || (step != STEP_IDLE && !cmd_boot);

    assign flash_idle = step == STEP_IDLE;

    // command checks
    wire [7:0] new_opcode = wdata[7:0];

    wire known_opcode = (new_opcode == OP_READ) || (new_opcode == OP_FAST_READ) || (new_opcode == OP_RDSR) ||
                        (new_opcode == OP_WRSR) || (new_opcode == OP_SE) || (new_opcode == OP_PP);
    wire data_opcode  = (new_opcode == OP_READ) || (new_opcode == OP_FAST_READ) || (new_opcode == OP_PP);
    wire [9:0] page_end = {2'b00, host_addr[7:0]} + {1'b0, host_len};

    wire length_bad = data_opcode &&
                      (host_len == 9'd0 || host_len > 9'd256 || (new_opcode == OP_PP && page_end > 10'd256));
    wire address_bad = (new_opcode == OP_SE || new_opcode == OP_PP) &&
                       (host_addr < WRITE_FIRST || host_addr > WRITE_LAST);

    // assumed status layout, bp2..bp0 in bits 4..2, tb in bit 5, sec in bit 6
    wire [2:0] new_bp  = wdata[12:10];
    wire       new_tb  = wdata[13];
    wire       new_sec = wdata[14];
    wire keeps_golden  = !new_sec && (new_bp == 3'b111 || (new_tb && new_bp >= 3'b101));
    wire status_bad   = (new_opcode == OP_WRSR) && !keeps_golden;

    wire [3:0] check_code = !known_opcode ? ERR_BAD_COMMAND :
                            length_bad    ? ERR_BAD_LENGTH :
                            address_bad   ? ERR_PROTECTED :
                            status_bad    ? ERR_UNPROTECT : ERR_NONE;

    // reg_bus holds req until it sees ack, so a request is taken only while ack is low
    wire take       = req && !ack;
    wire host_write = take && we && !host_busy;
    wire cmd_write  = host_write && addr == REG_CMD;
    wire data_write = host_write && addr[7:6] == 2'b01;

    // page buffer
    wire [7:0]  data_index = byte_index[7:0] - {5'd0, cmd_header};
    wire        spi_store;
    wire [7:0]  spi_rx_byte;
    wire [31:0] bus_word;
    wire [31:0] spi_word;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : buffer_lane
            reg [7:0] bytes [0:63];

            wire store_host = data_write;
            wire store_spi  = spi_store && data_index[1:0] == lane;

            always @(posedge clk_bus)
                if (store_host)
                    bytes[addr[5:0]] <= wdata[8*lane +: 8];
                else if (store_spi)
                    bytes[data_index[7:2]] <= spi_rx_byte;

            assign bus_word[8*lane +: 8] = bytes[addr[5:0]];
            assign spi_word[8*lane +: 8] = bytes[data_index[7:2]];
        end
    endgenerate

    wire [7:0] buffer_byte = spi_word[8*data_index[1:0] +: 8];

    // register access
    always @(posedge clk_bus)
        if (rst_bus) begin
            ack       <= 1'b0;
            rdata     <= 32'd0;
            host_addr <= 24'd0;
            host_len  <= 9'd0;
            host_cmd  <= 16'd0;
        end else begin
            ack <= take;

            if (host_write && addr == REG_ADDR)
                host_addr <= wdata[23:0];
            if (host_write && addr == REG_LEN)
                host_len <= wdata[8:0];
            if (cmd_write)
                host_cmd <= wdata[15:0];

            if (take && !we) begin
                if (addr[7:6] == 2'b01)
                    rdata <= bus_word;
                else
                    case (addr)
                        REG_ADDR:   rdata <= {8'd0, host_addr};
                        REG_LEN:    rdata <= {23'd0, host_len};
                        REG_CMD:    rdata <= {16'd0, host_cmd};
                        REG_STATUS: rdata <= {14'd0, boot_hold, cmd_boot && step != STEP_IDLE, host_status_byte,
                                              host_code, 1'b0, host_error, host_done, host_busy};
                        default:    rdata <= 32'hDEADBEEF;
                    endcase
            end
        end

    // byte to send
    reg [7:0] header_byte;
    always @(*)
        case (byte_index[2:0])
            3'd0:    header_byte = cmd_opcode;
            3'd1:    header_byte = cmd_addr[23:16];
            3'd2:    header_byte = cmd_addr[15:8];
            3'd3:    header_byte = cmd_addr[7:0];
            default: header_byte = 8'h00;
        endcase

    wire in_payload = byte_index >= {6'd0, cmd_header};
    wire [7:0] payload_byte = cmd_buffered ? buffer_byte : cmd_value;

    reg [7:0] tx_byte;
    reg       tx_last;
    always @(*)
        case (step)
            STEP_WREN: begin
                tx_byte = OP_WREN;
                tx_last = 1'b1;
            end
            STEP_MAIN: begin
                tx_byte = in_payload ? payload_byte : header_byte;
                tx_last = byte_index == cmd_total - 9'd1;
            end
            default: begin
                tx_byte = byte_index == 9'd0 ? OP_RDSR : 8'h00;
                tx_last = byte_index == 9'd1;
            end
        endcase

    wire spi_ready;
    wire spi_rx_valid;
    wire spi_start = (step != STEP_IDLE) && !in_flight && spi_ready;

    assign spi_store = spi_rx_valid && step == STEP_MAIN && cmd_reads && in_payload &&
                       !cmd_boot && cmd_opcode != OP_RDSR;

    flash_spi shifter (
        .clk(clk_bus),
        .rst(flash_reset),
        .start(spi_start),
        .tx_data(tx_byte),
        .last(tx_last),
        .ready(spi_ready),
        .rx_valid(spi_rx_valid),
        .rx_data(spi_rx_byte),
        .spi_clk(spi_clk),
        .spi_cs_n(flash_cs_n),
        .spi_mosi(flash_mosi),
        .spi_miso(flash_miso)
    );

    // drive USRMCLKTS from reset rather than a constant, because a tied-off
    // enable is reported to leave the clock pin dead with the vendor tools.
    // the pin is tristated two edges after flash_reset, once spi_clk is low.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] clock_tristate = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk_bus)
        clock_tristate <= {clock_tristate[0], flash_reset};

    USRMCLK clock_pin (.USRMCLKI(spi_clk), .USRMCLKTS(clock_tristate[1]));

    assign flash_wp_n   = 1'b1;
    assign flash_hold_n = 1'b1;

    // command end
    wire poll_answer   = spi_rx_valid && (step == STEP_PRE_POLL || step == STEP_POST_POLL) && byte_index == 9'd1;
    wire poll_timeout  = poll_answer && spi_rx_byte[0] && poll_cycles == TIMEOUT_LIMIT;
    wire finish_now    = poll_timeout ||
                         (poll_answer && !spi_rx_byte[0] && step == STEP_POST_POLL) ||
                         (spi_rx_valid && step == STEP_MAIN && tx_last && !cmd_writes);

    // command sequencer
    always @(posedge clk_bus)
        if (flash_reset) begin
            host_pending       <= 1'b0;
            host_done          <= 1'b0;
            host_error         <= 1'b0;
            host_code          <= ERR_NONE;
            host_status_byte   <= 8'd0;
            boot_pending       <= 1'b0;
            boot_pending_write <= 1'b0;
            boot_pending_addr  <= 24'd0;
            boot_pending_len   <= 9'd0;
            boot_pending_data  <= 8'd0;
            boot_cmd_rx_valid      <= 1'b0;
            boot_cmd_rx_data       <= 8'd0;
            boot_cmd_done          <= 1'b0;
            boot_cmd_error         <= 1'b0;
            step               <= STEP_IDLE;
            cmd_boot           <= 1'b0;
            cmd_opcode         <= 8'd0;
            cmd_addr           <= 24'd0;
            cmd_value          <= 8'd0;
            cmd_header         <= 3'd0;
            cmd_total          <= 9'd0;
            cmd_writes         <= 1'b0;
            cmd_reads          <= 1'b0;
            cmd_buffered       <= 1'b0;
            byte_index         <= 9'd0;
            in_flight          <= 1'b0;
            poll_cycles        <= 28'd0;
        end else begin
            boot_cmd_rx_valid <= 1'b0;
            boot_cmd_done     <= 1'b0;

            if (cmd_write) begin
                host_done  <= 1'b0;
                host_code  <= check_code;
                host_error <= check_code != ERR_NONE;
                if (check_code == ERR_NONE)
                    host_pending <= 1'b1;
            end

            if (boot_cmd_start) begin
                boot_pending       <= 1'b1;
                boot_pending_write <= boot_cmd_write;
                boot_pending_addr  <= boot_cmd_addr;
                boot_pending_len   <= boot_cmd_len;
                boot_pending_data  <= boot_cmd_data;
            end

            if (spi_start)
                in_flight <= 1'b1;

            case (step)
                STEP_IDLE:
                    if (!boot_hold && (host_pending || boot_pending)) begin
                        cmd_boot   <= !host_pending;
                        byte_index <= 9'd0;
                        poll_cycles <= 28'd0;
                        if (host_pending) begin
                            host_pending <= 1'b0;
                            cmd_opcode   <= host_cmd[7:0];
                            cmd_addr     <= host_addr;
                            cmd_value    <= host_cmd[7:0] == OP_WRSR ? host_cmd[15:8] : 8'h00;
                            cmd_writes   <= host_cmd[7:0] == OP_WRSR || host_cmd[7:0] == OP_SE ||
                                            host_cmd[7:0] == OP_PP;
                            cmd_reads    <= host_cmd[7:0] == OP_READ || host_cmd[7:0] == OP_FAST_READ ||
                                            host_cmd[7:0] == OP_RDSR;
                            cmd_buffered <= host_cmd[7:0] == OP_PP;
                            case (host_cmd[7:0])
                                OP_READ, OP_PP: begin
                                    cmd_header <= 3'd4;
                                    cmd_total  <= 9'd4 + host_len;
                                end
                                OP_FAST_READ: begin
                                    cmd_header <= 3'd5;
                                    cmd_total  <= 9'd5 + host_len;
                                end
                                OP_SE: begin
                                    cmd_header <= 3'd4;
                                    cmd_total  <= 9'd4;
                                end
                                default: begin
                                    cmd_header <= 3'd1;
                                    cmd_total  <= 9'd2;
                                end
                            endcase
                            step <= host_cmd[7:0] == OP_RDSR ? STEP_MAIN : STEP_PRE_POLL;
                        end else begin
                            boot_pending <= 1'b0;
                            cmd_opcode   <= boot_pending_write ? OP_PP : OP_READ;
                            cmd_addr     <= boot_pending_addr;
                            cmd_value    <= boot_pending_write ? boot_pending_data : 8'h00;
                            cmd_writes   <= boot_pending_write;
                            cmd_reads    <= !boot_pending_write;
                            cmd_buffered <= 1'b0;
                            cmd_header   <= 3'd4;
                            cmd_total    <= 9'd4 + (boot_pending_write ? 9'd1 : boot_pending_len);
                            step         <= STEP_PRE_POLL;
                        end
                    end

                STEP_PRE_POLL, STEP_POST_POLL: begin
                    if (poll_cycles != TIMEOUT_LIMIT)
                        poll_cycles <= poll_cycles + 28'd1;

                    if (spi_rx_valid) begin
                        in_flight  <= 1'b0;
                        byte_index <= byte_index + 9'd1;
                        if (byte_index == 9'd1) begin
                            byte_index <= 9'd0;
                            if (!spi_rx_byte[0]) begin
                                poll_cycles <= 28'd0;
                                if (step == STEP_POST_POLL)
                                    step <= STEP_IDLE;
                                else
                                    step <= cmd_writes ? STEP_WREN : STEP_MAIN;
                            end else if (poll_cycles == TIMEOUT_LIMIT) begin
                                step <= STEP_IDLE;
                            end
                        end
                    end
                end

                STEP_WREN:
                    if (spi_rx_valid) begin
                        in_flight <= 1'b0;
                        step      <= STEP_MAIN;
                    end

                STEP_MAIN:
                    if (spi_rx_valid) begin
                        in_flight  <= 1'b0;
                        byte_index <= byte_index + 9'd1;

                        if (cmd_reads && in_payload) begin
                            if (cmd_boot) begin
                                boot_cmd_rx_valid <= 1'b1;
                                boot_cmd_rx_data  <= spi_rx_byte;
                            end else if (cmd_opcode == OP_RDSR) begin
                                host_status_byte <= spi_rx_byte;
                            end
                        end

                        if (tx_last) begin
                            byte_index <= 9'd0;
                            step       <= cmd_writes ? STEP_POST_POLL : STEP_IDLE;
                        end
                    end

                default:
                    step <= STEP_IDLE;
            endcase

            if (finish_now) begin
                if (cmd_boot) begin
                    boot_cmd_done  <= 1'b1;
                    boot_cmd_error <= poll_timeout;
                end else begin
                    host_done  <= !poll_timeout;
                    host_error <= poll_timeout;
                    host_code  <= poll_timeout ? ERR_TIMEOUT : ERR_NONE;
                end
            end
        end

endmodule
