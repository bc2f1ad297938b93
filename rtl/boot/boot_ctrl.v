module boot_ctrl #(
    parameter GOLDEN        = 1,
    parameter ATTEMPT_LIMIT = 3,
    parameter PROG_PULSE    = 1000,
    parameter [31:0] CONFIRM_TIMEOUT = 32'd3000000000
) (
    input  wire        clk_bus,
    input  wire        rst_bus,

    input  wire        req,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg  [31:0] rdata,

    output reg         boot_cmd_start,
    output reg         boot_cmd_write,
    output reg  [23:0] boot_cmd_addr,
    output reg  [8:0]  boot_cmd_len,
    output reg  [7:0]  boot_cmd_data,
    input  wire        boot_cmd_rx_valid,
    input  wire [7:0]  boot_cmd_rx_data,
    input  wire        boot_cmd_done,
    input  wire        boot_cmd_error,
    output wire        boot_hold,
    input  wire        flash_idle,

    input  wire        image_ready,
    output reg         prog_n,
    output wire        golden
);

    localparam [23:0] RECORD_BASE  = 24'h800000;
    localparam [31:0] RECORD_MAGIC = 32'h424F4F54;
    localparam [7:0]  SLOT_LIMIT   = ATTEMPT_LIMIT;
    localparam [31:0] RESTART_KEY  = 32'hB0070001;
    localparam [31:0] CONFIRM_KEY  = 32'hB0070002;
    localparam [15:0] PULSE_CYCLES = PROG_PULSE;

    localparam [3:0] DECIDE_RUNNING      = 4'd0;
    localparam [3:0] DECIDE_JUMP         = 4'd1;
    localparam [3:0] DECIDE_NO_RECORD    = 4'd2;
    localparam [3:0] DECIDE_NOT_VERIFIED = 4'd3;
    localparam [3:0] DECIDE_RECORD_FULL  = 4'd4;
    localparam [3:0] DECIDE_LIMIT        = 4'd5;
    localparam [3:0] DECIDE_WRITE_FAILED = 4'd6;
    localparam [3:0] DECIDE_FLASH_ERROR  = 4'd7;
    localparam [3:0] DECIDE_CONFIRMED    = 4'd8;
    localparam [3:0] DECIDE_NO_ATTEMPT   = 4'd9;
    localparam [3:0] DECIDE_RELOAD       = 4'd10;
    localparam [3:0] DECIDE_WAITING      = 4'd11;
    localparam [3:0] DECIDE_TIMEOUT      = 4'd12;

    localparam [3:0] STATE_READ         = 4'd0;
    localparam [3:0] STATE_READ_WAIT    = 4'd1;
    localparam [3:0] STATE_DECIDE       = 4'd2;
    localparam [3:0] STATE_WAIT_CONFIRM = 4'd3;
    localparam [3:0] STATE_MARK         = 4'd4;
    localparam [3:0] STATE_MARK_WAIT    = 4'd5;
    localparam [3:0] STATE_CHECK        = 4'd6;
    localparam [3:0] STATE_CHECK_WAIT   = 4'd7;
    localparam [3:0] STATE_WAIT_IDLE    = 4'd8;
    localparam [3:0] STATE_PULSE        = 4'd9;
    localparam [3:0] STATE_STOP         = 4'd10;

    localparam [7:0] REG_STATUS  = 8'h00;
    localparam [7:0] REG_SLOTS   = 8'h01;
    localparam [7:0] REG_MAGIC   = 8'h02;
    localparam [7:0] REG_FLAGS   = 8'h03;
    localparam [7:0] REG_VERSION = 8'h04;
    localparam [7:0] REG_LENGTH  = 8'h05;
    localparam [7:0] REG_CTRL    = 8'h06;
    localparam [7:0] REG_WAIT    = 8'h07;

    assign golden = (GOLDEN != 0);

    reg [3:0]   state;
    reg [3:0]   decision;
    reg [127:0] header;
    reg [8:0]   byte_count;
    reg         free_found;
    reg [7:0]   used;
    reg [7:0]   run;
    reg [7:0]   this_slot;
    reg         attempt_failed;
    reg         pulsed;
    reg         check_ok;
    reg [15:0]  pulse_count;
    reg [31:0]  wait_count;

    wire ready_sync;

    sync_bits ready_sync_cell (.clk(clk_bus), .rst(rst_bus), .in(image_ready), .out(ready_sync));

    wire record_valid = header[31:0] == RECORD_MAGIC;
    wire verified     = record_valid && !header[32];
    wire running      = state != STATE_STOP;
    wire waiting      = state == STATE_WAIT_CONFIRM;

    assign boot_hold = state == STATE_WAIT_IDLE || state == STATE_PULSE;

    // keys
    wire take          = req && !ack;
    wire ctrl_write    = take && we && addr == REG_CTRL;
    wire restart_write = ctrl_write && wdata == RESTART_KEY;
    wire confirm_write = ctrl_write && wdata == CONFIRM_KEY;

    wire restart = restart_write && golden && state == STATE_STOP;
    wire reload  = restart_write && !golden && (state == STATE_STOP || waiting);
    wire counted = wait_count == CONFIRM_TIMEOUT;
    wire confirm = confirm_write && !golden && waiting && ready_sync && this_slot != 8'hFF && !counted;
    wire expired = waiting && wait_count >= CONFIRM_TIMEOUT - 32'd1;

    // a failed flash command ends the golden sequence, but sends the update back to its wait
    wire [3:0] after_failure = golden ? STATE_STOP : STATE_WAIT_CONFIRM;

    // the golden image clears bit 0 of a slot to record an attempt, and the update clears bit 1 to confirm it
    wire [7:0] slot_value = golden ? 8'hFE : 8'hFC;
    wire       slot_set   = golden ? !boot_cmd_rx_data[0] : !boot_cmd_rx_data[1];
    wire       check_now  = boot_cmd_rx_valid ? slot_set : check_ok;

    // register access
    always @(posedge clk_bus)
        if (rst_bus) begin
            ack   <= 1'b0;
            rdata <= 32'd0;
        end else begin
            ack <= take;
            if (take && !we)
                case (addr)
                    REG_STATUS:  rdata <= {20'd0, decision, ready_sync, waiting, pulsed, attempt_failed,
                                           verified, record_valid, running, golden};
                    REG_SLOTS:   rdata <= {SLOT_LIMIT, this_slot, run, used};
                    REG_MAGIC:   rdata <= header[31:0];
                    REG_FLAGS:   rdata <= header[63:32];
                    REG_VERSION: rdata <= header[95:64];
                    REG_LENGTH:  rdata <= header[127:96];
                    REG_WAIT:    rdata <= wait_count;
                    default:     rdata <= 32'hDEADBEEF;
                endcase
        end

    // boot sequence
    always @(posedge clk_bus)
        if (rst_bus) begin
            state          <= STATE_READ;
            decision       <= DECIDE_RUNNING;
            header         <= 128'd0;
            byte_count     <= 9'd0;
            free_found     <= 1'b0;
            used           <= 8'd0;
            run            <= 8'd0;
            this_slot      <= 8'hFF;
            attempt_failed <= 1'b0;
            pulsed         <= 1'b0;
            check_ok       <= 1'b0;
            pulse_count    <= 16'd0;
            wait_count     <= 32'd0;
            boot_cmd_start <= 1'b0;
            boot_cmd_write <= 1'b0;
            boot_cmd_addr  <= 24'd0;
            boot_cmd_len   <= 9'd0;
            boot_cmd_data  <= 8'd0;
            prog_n         <= 1'b1;
        end else begin
            boot_cmd_start <= 1'b0;

            case (state)
                STATE_READ: begin
                    header     <= 128'd0;
                    byte_count <= 9'd0;
                    free_found <= 1'b0;
                    used       <= 8'd0;
                    run        <= 8'd0;
                    boot_cmd_start <= 1'b1;
                    boot_cmd_write <= 1'b0;
                    boot_cmd_addr  <= RECORD_BASE;
                    boot_cmd_len   <= 9'd256;
                    state      <= STATE_READ_WAIT;
                end

                STATE_READ_WAIT: begin
                    if (boot_cmd_rx_valid) begin
                        byte_count <= byte_count + 9'd1;
                        if (byte_count < 9'd16)
                            header <= {boot_cmd_rx_data, header[127:8]};
                        else if (!free_found) begin
                            if (boot_cmd_rx_data[0])
                                free_found <= 1'b1;
                            else begin
                                used <= used + 8'd1;
                                run  <= boot_cmd_rx_data[1] ? run + 8'd1 : 8'd0;
                            end
                        end
                    end
                    if (boot_cmd_done) begin
                        state <= boot_cmd_error ? after_failure : STATE_DECIDE;
                        if (boot_cmd_error)
                            decision <= DECIDE_FLASH_ERROR;
                    end
                end

                STATE_DECIDE:
                    if (golden) begin
                        attempt_failed <= record_valid && run != 8'd0;
                        state          <= STATE_STOP;
                        if (!record_valid)
                            decision <= DECIDE_NO_RECORD;
                        else if (!verified)
                            decision <= DECIDE_NOT_VERIFIED;
                        else if (!free_found)
                            decision <= DECIDE_RECORD_FULL;
                        else if (run >= SLOT_LIMIT)
                            decision <= DECIDE_LIMIT;
                        else begin
                            this_slot <= used;
                            state     <= STATE_MARK;
                        end
                    end else begin
                        this_slot <= used - 8'd1;
                        if (!record_valid || used == 8'd0 || run == 8'd0) begin
                            this_slot <= 8'hFF;
                            decision  <= DECIDE_NO_ATTEMPT;
                            state     <= STATE_STOP;
                        end else begin
                            decision <= DECIDE_WAITING;
                            state    <= STATE_WAIT_CONFIRM;
                        end
                    end

                // a key in the last counted cycle still wins over the timeout. A failed write after such a key
                // returns here with every cycle counted, and the wait then ends at once.
                STATE_WAIT_CONFIRM: begin
                    if (!counted)
                        wait_count <= wait_count + 32'd1;
                    if (confirm)
                        state <= STATE_MARK;
                    else if (expired) begin
                        decision <= DECIDE_TIMEOUT;
                        state    <= STATE_WAIT_IDLE;
                    end
                end

                STATE_MARK: begin
                    boot_cmd_start <= 1'b1;
                    boot_cmd_write <= 1'b1;
                    boot_cmd_addr  <= RECORD_BASE + 24'd16 + {16'd0, this_slot};
                    boot_cmd_data  <= slot_value;
                    state      <= STATE_MARK_WAIT;
                end

                STATE_MARK_WAIT:
                    if (boot_cmd_done) begin
                        if (boot_cmd_error) begin
                            decision <= DECIDE_FLASH_ERROR;
                            state    <= after_failure;
                        end else begin
                            state <= STATE_CHECK;
                        end
                    end

                STATE_CHECK: begin
                    boot_cmd_start <= 1'b1;
                    boot_cmd_write <= 1'b0;
                    boot_cmd_len   <= 9'd1;
                    check_ok   <= 1'b0;
                    state      <= STATE_CHECK_WAIT;
                end

                STATE_CHECK_WAIT: begin
                    if (boot_cmd_rx_valid)
                        check_ok <= slot_set;
                    if (boot_cmd_done) begin
                        state <= STATE_STOP;
                        if (boot_cmd_error) begin
                            decision <= DECIDE_FLASH_ERROR;
                            state    <= after_failure;
                        end else if (!check_now) begin
                            decision <= DECIDE_WRITE_FAILED;
                            state    <= after_failure;
                        end else if (golden) begin
                            decision <= DECIDE_JUMP;
                            state    <= STATE_WAIT_IDLE;
                        end else
                            decision <= DECIDE_CONFIRMED;
                    end
                end

                // boot_hold keeps new host commands from starting, and a running one must end before the reload
                STATE_WAIT_IDLE:
                    if (flash_idle) begin
                        pulse_count <= 16'd0;
                        prog_n      <= 1'b0;
                        pulsed      <= 1'b1;
                        state       <= STATE_PULSE;
                    end

                STATE_PULSE: begin
                    pulse_count <= pulse_count + 16'd1;
                    if (pulse_count == PULSE_CYCLES - 16'd1) begin
                        prog_n <= 1'b1;
                        state  <= STATE_STOP;
                    end
                end

                default:
                    if (restart) begin
                        decision       <= DECIDE_RUNNING;
                        attempt_failed <= 1'b0;
                        this_slot      <= 8'hFF;
                        state          <= STATE_READ;
                    end
            endcase

            if (reload) begin
                decision <= DECIDE_RELOAD;
                state    <= STATE_WAIT_IDLE;
            end
        end

endmodule
