module reg_bus #(
    parameter WINDOW_TIMEOUT = 1024
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        bus_req,
    input  wire        bus_we,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ack,
    output reg  [31:0] bus_rdata,

    input  wire        link_lost,
    input  wire [2:0]  link_cause,
    input  wire [15:0] link_lost_count,
    input  wire        session_open,
    output reg  [31:0] link_timeout,

    input  wire        clk_sdram,
    input  wire        rst_sdram,
    output wire [3:0]  sdram_reinit,
    input  wire [3:0]  sdram_ready,

    input  wire        clk_usb,
    input  wire [31:0] usb_train_status,
    input  wire [20:0] usb_pass_map,

    input  wire [2:0]  sdram_train_state,
    input  wire [4:0]  sdram_train_run,
    input  wire [19:0] sdram_pass_map0,
    input  wire [19:0] sdram_pass_map1,
    input  wire [19:0] sdram_pass_map2,
    input  wire [19:0] sdram_pass_map3,

    input  wire        capture_request,
    input  wire        capture_acknowledge,
    input  wire [7:0]  capture_offset,
    input  wire        capture_trained,
    input  wire [7:0]  capture_trained_offset,

    output reg         snap_req,
    input  wire        snap_done,
    output wire [1:0]  counter_channel,
    output wire [3:0]  counter_category,
    input  wire [31:0] counter_data,

    output reg         flash_req,
    output reg         flash_we,
    output reg  [7:0]  flash_addr,
    output reg  [31:0] flash_wdata,
    input  wire        flash_ack,
    input  wire [31:0] flash_rdata,

    output reg         boot_req,
    output reg         boot_we,
    output reg  [7:0]  boot_addr,
    output reg  [31:0] boot_wdata,
    input  wire        boot_ack,
    input  wire [31:0] boot_rdata
);

    localparam BUS_ID   = 32'h42555331;
    localparam UNMAPPED = 32'hDEADBEEF;

    localparam TRAINED = 3'd2;

    localparam S_IDLE   = 3'd0;
    localparam S_DECODE = 3'd1;
    localparam S_SNAP   = 3'd2;
    localparam S_WINDOW = 3'd3;
    localparam S_ACK    = 3'd4;

    // crossings
    wire request;
    wire session_open_bus;
    wire [3:0] ready_bus;

    sync_bits request_sync (.clk(clk), .rst(rst), .in(bus_req),      .out(request));
    sync_bits session_sync (.clk(clk), .rst(rst), .in(session_open), .out(session_open_bus));
    sync_bits #(.WIDTH(4)) ready_sync (.clk(clk), .rst(rst), .in(sdram_ready), .out(ready_bus));

    reg [3:0] reinit_bus;

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : reinit_pulse
            pulse_sync reinit_sync (
                .src_clk   (clk),
                .src_rst   (rst),
                .src_pulse (reinit_bus[channel]),
                .dst_clk   (clk_sdram),
                .dst_rst   (rst_sdram),
                .dst_pulse (sdram_reinit[channel])
            );
        end
    endgenerate

    // training status
    wire [52:0] usb_snapshot;
    wire [87:0] sdram_snapshot;

    status_snapshot #(.WIDTH(53)) usb_status (
        .src_clk   (clk_usb),
        .src_value ({usb_pass_map, usb_train_status}),
        .dst_clk   (clk),
        .dst_value (usb_snapshot)
    );

    status_snapshot #(.WIDTH(88)) sdram_status (
        .src_clk   (clk_sdram),
        .src_value ({sdram_pass_map3, sdram_pass_map2, sdram_pass_map1, sdram_pass_map0,
                     sdram_train_run, sdram_train_state}),
        .dst_clk   (clk),
        .dst_value (sdram_snapshot)
    );

    wire [2:0] sdram_state_bus = sdram_snapshot[2:0];
    wire [4:0] sdram_run_bus   = sdram_snapshot[7:3];

    // PLL A's controller moves only on a request of the SDRAM trainer, or in a relock that holds
    // this domain in reset, so its offsets are taken only once the training has ended and the
    // handshake is idle
    wire [1:0] capture_handshake;
    reg  [16:0] capture_bus;

    sync_bits #(.WIDTH(2)) capture_sync (
        .clk(clk), .rst(rst), .in({capture_request, capture_acknowledge}), .out(capture_handshake));

    initial capture_bus = 17'd0;

    always @(posedge clk)
        if (!rst && sdram_state_bus >= TRAINED && capture_handshake == 2'b00)
            capture_bus <= {capture_trained_offset, capture_trained, capture_offset};

    wire [31:0] sdram_train_word = {capture_bus[16:9], capture_bus[8], 2'd0, sdram_run_bus, 5'd0,
                                    sdram_state_bus, capture_bus[7:0]};

    // the engine holds address and data stable from its request until it sees the acknowledge,
    // so they are taken here without their own synchronizers.
    reg  [2:0]  state;
    reg         write;
    reg  [15:0] address;
    reg  [31:0] wdata;
    reg  [31:0] scratch;
    reg  [10:0] wait_cycles;
    reg         window_boot;

    assign counter_channel  = address[5:4];
    assign counter_category = address[3:0];

    wire counter_hit = address[15:8] == 8'h11 && address[7:6] == 2'b00 && address[3:0] <= 4'd8;
    wire window_ack  = window_boot ? boot_ack : flash_ack;
    wire timed_out   = wait_cycles == WINDOW_TIMEOUT - 1;

    always @(posedge clk)
        if (rst) begin
            state        <= S_IDLE;
            write        <= 1'b0;
            address      <= 16'd0;
            wdata        <= 32'd0;
            scratch      <= 32'd0;
            link_timeout <= 32'd1000;
            reinit_bus   <= 4'd0;
            snap_req     <= 1'b0;
            wait_cycles  <= 11'd0;
            window_boot  <= 1'b0;
            bus_ack      <= 1'b0;
            bus_rdata    <= 32'd0;
            flash_req    <= 1'b0;
            flash_we     <= 1'b0;
            flash_addr   <= 8'd0;
            flash_wdata  <= 32'd0;
            boot_req     <= 1'b0;
            boot_we      <= 1'b0;
            boot_addr    <= 8'd0;
            boot_wdata   <= 32'd0;
        end else begin
            reinit_bus <= 4'd0;
            snap_req   <= 1'b0;

            case (state)
                S_IDLE:
                    if (request) begin
                        write   <= bus_we;
                        address <= bus_addr;
                        wdata   <= bus_wdata;
                        state   <= S_DECODE;
                    end

                S_DECODE: begin
                    bus_rdata   <= UNMAPPED;
                    wait_cycles <= 11'd0;
                    state       <= S_ACK;
                    case (address)
                        16'h1000:
                            bus_rdata <= BUS_ID;
                        16'h1001: begin
                            bus_rdata <= scratch;
                            if (write)
                                scratch <= wdata;
                        end
                        16'h1002:
                            bus_rdata <= {link_lost_count, 11'd0, session_open_bus, link_cause, link_lost};
                        16'h1003: begin
                            bus_rdata <= link_timeout;
                            if (write)
                                link_timeout <= wdata;
                        end
                        16'h1004: begin
                            bus_rdata <= 32'd0;
                            if (write)
                                reinit_bus <= wdata[3:0];
                        end
                        16'h1005:
                            bus_rdata <= {28'd0, ready_bus & {4{sdram_state_bus == TRAINED}}};
                        16'h1006:
                            bus_rdata <= usb_snapshot[31:0];
                        16'h1007:
                            bus_rdata <= {11'd0, usb_snapshot[52:32]};
                        16'h1008:
                            bus_rdata <= sdram_train_word;
                        16'h100C:
                            bus_rdata <= {12'd0, sdram_snapshot[27:8]};
                        16'h100D:
                            bus_rdata <= {12'd0, sdram_snapshot[47:28]};
                        16'h100E:
                            bus_rdata <= {12'd0, sdram_snapshot[67:48]};
                        16'h100F:
                            bus_rdata <= {12'd0, sdram_snapshot[87:68]};
                        16'h1010:
                            if (write) begin
                                snap_req <= 1'b1;
                                state    <= S_SNAP;
                            end
                        default:
                            if (counter_hit) begin
                                bus_rdata <= counter_data;
                            end else if (address[15:8] == 8'h12 || address[15:8] == 8'h13) begin
                                window_boot <= address[8];
                                if (address[8]) begin
                                    boot_req   <= 1'b1;
                                    boot_we    <= write;
                                    boot_addr  <= address[7:0];
                                    boot_wdata <= wdata;
                                end else begin
                                    flash_req   <= 1'b1;
                                    flash_we    <= write;
                                    flash_addr  <= address[7:0];
                                    flash_wdata <= wdata;
                                end
                                state <= S_WINDOW;
                            end
                    endcase
                end

                // a missing acknowledge ends the access as unmapped, so the host link never hangs
                S_SNAP: begin
                    wait_cycles <= wait_cycles + 1'b1;
                    if (snap_done || timed_out)
                        state <= S_ACK;
                end

                S_WINDOW: begin
                    wait_cycles <= wait_cycles + 1'b1;
                    if (window_ack || timed_out) begin
                        flash_req <= 1'b0;
                        boot_req  <= 1'b0;
                        bus_rdata <= !window_ack ? UNMAPPED : window_boot ? boot_rdata : flash_rdata;
                        state     <= S_ACK;
                    end
                end

                default:
                    if (!bus_ack) begin
                        bus_ack <= 1'b1;
                    end else if (!request) begin
                        bus_ack <= 1'b0;
                        state   <= S_IDLE;
                    end
            endcase
        end

endmodule

module status_snapshot #(
    parameter WIDTH = 8
) (
    input  wire             src_clk,
    input  wire [WIDTH-1:0] src_value,
    input  wire             dst_clk,
    output reg  [WIDTH-1:0] dst_value
);

    // a copy moves only after the other side has taken the one before, so held is stable while the
    // destination reads it. neither side has a reset, so a reset of one domain can neither tear a
    // copy nor leave the register bus without the latest status.
    reg  [WIDTH-1:0] sampled;
    reg              changed;
    reg  [WIDTH-1:0] held;
    reg              flag;
    reg              seen;
    wire             seen_src;
    wire             flag_dst;

    initial begin
        sampled   = {WIDTH{1'b0}};
        changed   = 1'b0;
        held      = {WIDTH{1'b0}};
        flag      = 1'b0;
        seen      = 1'b0;
        dst_value = {WIDTH{1'b0}};
    end

    sync_bits seen_sync (.clk(src_clk), .rst(1'b0), .in(seen), .out(seen_src));
    sync_bits flag_sync (.clk(dst_clk), .rst(1'b0), .in(flag), .out(flag_dst));

    // the status is registered here and compared a cycle later, so the wide compare is local. a change
    // seen against the copy before is harmless, because the copy it starts carries the latest sample.
    always @(posedge src_clk) begin
        sampled <= src_value;
        changed <= sampled != held;
        if (seen_src == flag && changed) begin
            held <= sampled;
            flag <= !flag;
        end
    end

    always @(posedge dst_clk)
        if (flag_dst != seen) begin
            dst_value <= held;
            seen      <= flag_dst;
        end

endmodule
