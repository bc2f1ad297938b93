`timescale 1ns / 1ps

module tb_boot_ctrl #(
    parameter GOLDEN = 0
);

    import tb_control::*;

    localparam CONFIRM_TIMEOUT = 3000;
    localparam PROG_PULSE      = 100;
    localparam BUSY_TIMEOUT    = 4000;

    localparam [31:0] RESTART_KEY = 32'hB0070001;
    localparam [31:0] CONFIRM_KEY = 32'hB0070002;

    localparam [7:0] FLASH_ADDR   = 8'h00;
    localparam [7:0] FLASH_LEN    = 8'h01;
    localparam [7:0] FLASH_CMD    = 8'h02;
    localparam [7:0] FLASH_STATUS = 8'h03;
    localparam [7:0] FLASH_DATA   = 8'h40;
    localparam [7:0] BOOT_STATUS  = 8'h00;
    localparam [7:0] BOOT_SLOTS   = 8'h01;
    localparam [7:0] BOOT_CTRL    = 8'h06;
    localparam [7:0] BOOT_WAIT    = 8'h07;

    localparam [3:0] JUMP = 4'd1, FLASH_ERROR = 4'd7, CONFIRMED = 4'd8, RELOAD = 4'd10, WAITING = 4'd11,
                     TIMEOUT = 4'd12;

    // boot_ctrl states that the bench waits for
    localparam [3:0] STATE_WAIT_CONFIRM = 4'd3;
    localparam [3:0] STATE_MARK         = 4'd4;
    localparam [3:0] STATE_CHECK        = 4'd6;
    localparam [3:0] STATE_CHECK_WAIT   = 4'd7;
    localparam [3:0] STATE_PULSE        = 4'd9;
    localparam [3:0] STATE_STOP         = 4'd10;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #10 clk = !clk;

    reg         flash_req = 1'b0;
    reg         boot_req = 1'b0;
    reg         we = 1'b0;
    reg  [7:0]  addr = 8'd0;
    reg  [31:0] wdata = 32'd0;
    wire        flash_ack, boot_ack;
    wire [31:0] flash_rdata, boot_rdata;

    wire        boot_cmd_start, boot_cmd_write, boot_cmd_rx_valid, boot_cmd_done, boot_cmd_error;
    wire [23:0] boot_cmd_addr;
    wire [8:0]  boot_cmd_len;
    wire [7:0]  boot_cmd_data, boot_cmd_rx_data;
    wire        boot_hold, flash_idle, spi_clk, golden, prog_n;
    wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    flash_ctrl #(.BUSY_TIMEOUT(BUSY_TIMEOUT)) flash (
        .clk_bus(clk), .rst_bus(rst),
        .req(flash_req), .we(we), .addr(addr), .wdata(wdata), .ack(flash_ack), .rdata(flash_rdata),
        .boot_cmd_start(boot_cmd_start), .boot_cmd_write(boot_cmd_write), .boot_cmd_addr(boot_cmd_addr),
        .boot_cmd_len(boot_cmd_len), .boot_cmd_data(boot_cmd_data),
        .boot_cmd_rx_valid(boot_cmd_rx_valid), .boot_cmd_rx_data(boot_cmd_rx_data),
        .boot_cmd_done(boot_cmd_done), .boot_cmd_error(boot_cmd_error), .boot_hold(boot_hold),
        .flash_idle(flash_idle),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n), .spi_clk(spi_clk)
    );

    boot_ctrl #(.GOLDEN(GOLDEN), .PROG_PULSE(PROG_PULSE), .CONFIRM_TIMEOUT(CONFIRM_TIMEOUT)) boot (
        .clk_bus(clk), .rst_bus(rst),
        .req(boot_req), .we(we), .addr(addr), .wdata(wdata), .ack(boot_ack), .rdata(boot_rdata),
        .boot_cmd_start(boot_cmd_start), .boot_cmd_write(boot_cmd_write), .boot_cmd_addr(boot_cmd_addr),
        .boot_cmd_len(boot_cmd_len), .boot_cmd_data(boot_cmd_data),
        .boot_cmd_rx_valid(boot_cmd_rx_valid), .boot_cmd_rx_data(boot_cmd_rx_data),
        .boot_cmd_done(boot_cmd_done), .boot_cmd_error(boot_cmd_error), .boot_hold(boot_hold),
        .flash_idle(flash_idle),
        .image_ready(1'b1), .prog_n(prog_n), .golden(golden)
    );

    pullup (flash_miso);

    // icarus does not carry a package variable through a port connection, so it is copied here
    reg flash_sck = 1'b0;

    always @(flash_clock)
        flash_sck = flash_clock;

    spi_flash_model part (
        .cs_n(flash_cs_n), .sck(flash_sck), .si(flash_mosi), .wp_n(flash_wp_n), .hold_n(flash_hold_n),
        .so(flash_miso), .bus_clk(clk));

    integer passed = 0;
    integer failed = 0;
    integer negative = 0;

    integer negative_split = 0;

    initial begin
        if ($test$plusargs("negative"))
            negative = 1;
        if ($test$plusargs("negative_split"))
            negative_split = 1;
    end

    task check(input ok, input [8*72-1:0] text);
        if (ok) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    // prog_n pulses, and flash traffic while prog_n is low
    integer pulses = 0;
    integer low_cycles = 0;
    integer last_pulse = 0;
    integer selected_low = 0;

    always @(posedge clk)
        if (!rst) begin
            if (!prog_n)
                low_cycles = low_cycles + 1;
            else if (low_cycles != 0) begin
                pulses = pulses + 1;
                last_pulse = low_cycles;
                low_cycles = 0;
            end
            if (!prog_n && !flash_cs_n)
                selected_low = selected_low + 1;
        end

    // register access, each call starts just after a rising edge
    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task write(input to_boot, input [7:0] address, input [31:0] data);
        begin
            boot_req = to_boot;
            flash_req = !to_boot;
            we = 1'b1;
            addr = address;
            wdata = data;
            step;
            boot_req = 1'b0;
            flash_req = 1'b0;
            we = 1'b0;
            step;
        end
    endtask

    task read(input to_boot, input [7:0] address, output [31:0] data);
        begin
            boot_req = to_boot;
            flash_req = !to_boot;
            addr = address;
            step;
            boot_req = 1'b0;
            flash_req = 1'b0;
            data = to_boot ? boot_rdata : flash_rdata;
            step;
        end
    endtask

    // fresh record and a reset of both controllers
    task start_boot(input [7:0] slot0, input busy);
        reg [31:0] header [0:3];
        integer index;
        begin
            rst = 1'b1;
            repeat (4) step;
            header[0] = 32'h424F4F54;
            header[1] = 32'hFFFFFFFE;
            header[2] = 32'h00010002;
            header[3] = 32'h00000200;
            part.erase_sector(8'h80);
            for (index = 0; index < 16; index = index + 1)
                part.program_byte(24'h800000 + index, header[index / 4][8 * (index % 4) +: 8]);
            part.program_byte(24'h800010, slot0);
            part.wip = busy;
            pulses = 0;
            low_cycles = 0;
            selected_low = 0;
            step;
            rst = 1'b0;
        end
    endtask

    task wait_for_count(input [31:0] count);
        begin
            while (boot.wait_count != count)
                step;
        end
    endtask

    task wait_for_waiting;
        begin
            while (boot.state != STATE_WAIT_CONFIRM)
                step;
        end
    endtask

    task wait_for_stop;
        begin
            while (boot.state != STATE_STOP)
                step;
            repeat (4) step;
        end
    endtask

    task expect_end(input [3:0] decision, input integer pulse_count, input [31:0] waited, input [7:0] slot0);
        reg [31:0] value;
        begin
            wait_for_stop;
            read(1'b1, BOOT_STATUS, value);
            check(value[11:8] == (negative ? decision + 4'd1 : decision), "decision differs");
            if (value[11:8] != decision)
                $display("    decision %0d, expected %0d", value[11:8], decision);
            check(pulses == pulse_count, "count of prog_n pulses differs");
            if (pulse_count != 0)
                check(last_pulse == PROG_PULSE, "prog_n pulse length differs");
            check(selected_low == 0, "flash selected while prog_n was low");
            read(1'b1, BOOT_WAIT, value);
            check(value == waited, "BOOT_WAIT differs");
            if (value != waited)
                $display("    BOOT_WAIT %0d, expected %0d", value, waited);
            check(part.read_byte(24'h800010) == slot0, "slot 0 differs");
        end
    endtask

    // a READ of the record's first word, started by the host
    task prepare_read;
        begin
            write(1'b0, FLASH_ADDR, 32'h800000);
            write(1'b0, FLASH_LEN, 32'd4);
        end
    endtask

    task start_read_now;
        begin
            flash_req = 1'b1;
            we = 1'b1;
            addr = FLASH_CMD;
            wdata = 32'h03;
            step;
            flash_req = 1'b0;
            we = 1'b0;
            step;
        end
    endtask

    task expect_read_done;
        reg [31:0] value;
        integer polls;
        begin
            polls = 0;
            value = 32'd1;
            while (value[0] && polls < 2000) begin
                read(1'b0, FLASH_STATUS, value);
                polls = polls + 1;
            end
            check(value[2:0] == 3'b010, "host READ did not end with done");
            if (value[2:0] != 3'b010)
                $display("    FLASH_STATUS %08h after %0d polls", value, polls);
            read(1'b0, FLASH_DATA, value);
            check(value == 32'h424F4F54, "host READ returned other data");
        end
    endtask

    // confirm or reload key taken in the cycle at offset from the last counted cycle of the wait
    task key_at_timeout(input [31:0] key, input integer offset);
        begin
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            wait_for_count(CONFIRM_TIMEOUT - 1 + offset);
            boot_req = 1'b1;
            we = 1'b1;
            addr = BOOT_CTRL;
            wdata = key;
            step;
            boot_req = 1'b0;
            we = 1'b0;
        end
    endtask

    // host READ taken in the cycle at offset from the time-out, before or behind boot_hold
    task command_at_timeout(input integer offset);
        begin
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            prepare_read;
            wait_for_count(CONFIRM_TIMEOUT - 1 + offset);
            start_read_now;
            while (prog_n)
                step;
            check(flash.host_pending == (offset >= 0), "host READ held or run on the wrong side of boot_hold");
            while (!prog_n)
                step;
            expect_read_done;
            expect_end(TIMEOUT, 1, CONFIRM_TIMEOUT, 8'hFE);
        end
    endtask

    // host READ taken at a given cycle of the prog_n pulse
    task command_in_pulse(input integer cycle);
        begin
            prepare_read;
            while (boot.state != STATE_PULSE || boot.pulse_count != cycle)
                step;
            start_read_now;
            while (!prog_n)
                step;
            check(flash.host_pending || flash.step != 3'd0, "host READ lost at the end of the pulse");
            expect_read_done;
        end
    endtask

    // bus reset asserted between two edges and released at an edge, as reset_sync does.
    // +negative_split raises the select at the edge that lowers the clock, as the release 2.0 shifter did.
    task bus_reset(input real delay);
        begin
            #(delay) rst = 1'b1;
            if (negative_split) begin
                repeat (2) @(posedge clk);
                force flash_cs_n = 1'b1;
            end
            repeat (4) step;
            rst = 1'b0;
            release flash_cs_n;
        end
    endtask

    // the next slot program never ends, so its closing poll times out
    task hang_program;
        part.hang_operation = part.busy_operations + 1;
    endtask

    task clear_hang;
        begin
            part.hang_operation = -1;
            part.pending = 8'h00;
            part.wip = 1'b0;
        end
    endtask

    // confirm key, taken in the cycle that starts the slot write
    task confirm_key;
        begin
            boot_req = 1'b1;
            we = 1'b1;
            addr = BOOT_CTRL;
            wdata = CONFIRM_KEY;
            step;
            boot_req = 1'b0;
            we = 1'b0;
        end
    endtask

    task expect_waiting_after(input [3:0] decision);
        reg [31:0] value;
        begin
            wait_for_waiting;
            read(1'b1, BOOT_STATUS, value);
            check(value[11:8] == decision && value[6] && value[1], "update not waiting with the expected decision");
            if (value[11:8] != decision)
                $display("    decision %0d, expected %0d", value[11:8], decision);
        end
    endtask

    // bus reset in cycle 10 of the prog_n pulse, which must end at the first edge that takes it
    task reset_in_pulse;
        begin
            while (boot.state != STATE_PULSE || boot.pulse_count != 10)
                step;
            fork
                bus_reset(13.0);
                begin
                    #14 @(posedge clk);
                    #1 check(prog_n === 1'b1, "prog_n low after the first edge of a bus reset in the pulse");
                end
            join
        end
    endtask

    // bus reset in the record read, point x 6.25 ns after a rising flash clock edge inside an address or
    // data byte, so that the 16 points fall 1.25 ns apart in the bus period and four in each bus cycle of a bit
    task reset_in_read(input integer point);
        integer cuts;
        begin
            start_boot(GOLDEN ? 8'hFF : 8'hFE, 1'b0);
            cuts = part.cut_reads;
            wait (part.opcode == 8'h03 && part.byte_count == 1);
            repeat (8 * point + 2 + point % 4) @(posedge flash_sck);
            bus_reset(6.25 * point);
            step;
            check(part.cut_reads == cuts + 1, "record read not cut by the bus reset");
            if (GOLDEN) begin
                expect_end(JUMP, 1, 0, 8'hFE);
            end else begin
                expect_waiting_after(WAITING);
                wait_for_count(10);
                confirm_key;
                expect_end(CONFIRMED, 0, 11, 8'hFC);
            end
        end
    endtask

    // host READ taken at offset from the cycle in which flash_ctrl takes the slot write
    task command_with_mark(input integer offset);
        begin
            start_boot(GOLDEN ? 8'hFF : 8'hFE, 1'b0);
            prepare_read;
            if (!GOLDEN) begin
                wait_for_waiting;
                wait_for_count(10);
                confirm_key;
            end
            while (boot.state != STATE_MARK)
                step;
            repeat (offset + 1)
                step;
            start_read_now;
            check(flash.step != 3'd0 && flash.cmd_boot == (offset > 0), "host READ and slot write in the wrong order");
            expect_read_done;
            if (GOLDEN)
                expect_end(JUMP, 1, 0, 8'hFE);
            else
                expect_end(CONFIRMED, 0, 11, 8'hFC);
        end
    endtask

    reg [31:0] value;
    integer offset;
    integer point;

    initial begin
        if (GOLDEN == 0) begin
            // confirm key against the time-out
            for (offset = -1; offset <= 1; offset = offset + 1) begin
                key_at_timeout(CONFIRM_KEY, offset);
                if (offset <= 0)
                    expect_end(CONFIRMED, 0, CONFIRM_TIMEOUT + offset, 8'hFC);
                else
                    expect_end(TIMEOUT, 1, CONFIRM_TIMEOUT, 8'hFE);
            end

            // reload key against the time-out
            for (offset = -1; offset <= 1; offset = offset + 1) begin
                key_at_timeout(RESTART_KEY, offset);
                expect_end(offset <= 0 ? RELOAD : TIMEOUT, 1, CONFIRM_TIMEOUT + (offset < 0 ? offset : 0), 8'hFE);
            end

            // host command against boot_hold, then during the pulse
            for (offset = -2; offset <= 1; offset = offset + 1)
                command_at_timeout(offset);
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            command_in_pulse(0);
            expect_end(TIMEOUT, 1, CONFIRM_TIMEOUT, 8'hFE);
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            command_in_pulse(PROG_PULSE - 1);
            expect_end(TIMEOUT, 1, CONFIRM_TIMEOUT, 8'hFE);

            // record read error: no slot, so the key in the last cycle is ignored and the wait times out
            start_boot(8'hFE, 1'b1);
            wait_for_waiting;
            read(1'b1, BOOT_STATUS, value);
            check(value[11:8] == FLASH_ERROR && value[6] && value[1], "read error does not wait with FLASH_ERROR");
            read(1'b1, BOOT_SLOTS, value);
            check(value[23:16] == 8'hFF, "read error gives a slot");
            wait_for_count(CONFIRM_TIMEOUT - 1);
            write(1'b1, BOOT_CTRL, CONFIRM_KEY);
            part.wip = 1'b0;
            expect_end(TIMEOUT, 1, CONFIRM_TIMEOUT, 8'hFE);

            // record read error ended by the reload key
            start_boot(8'hFE, 1'b1);
            wait_for_waiting;
            wait_for_count(1000);
            write(1'b1, BOOT_CTRL, RESTART_KEY);
            part.wip = 1'b0;
            expect_end(RELOAD, 1, 1001, 8'hFE);

            // slot write times out: FLASH_ERROR, the wait resumes where it stopped, and a second key confirms
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            hang_program;
            wait_for_count(10);
            confirm_key;
            expect_waiting_after(FLASH_ERROR);
            clear_hang;
            read(1'b1, BOOT_WAIT, value);
            check(value > 11 && value < 20, "BOOT_WAIT did not resume after the failed slot write");
            wait_for_count(20);
            confirm_key;
            expect_end(CONFIRMED, 0, 21, 8'hFC);

            // read-back times out: the same
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            wait_for_count(10);
            confirm_key;
            while (boot.state != STATE_CHECK)
                step;
            part.wip = 1'b1;
            expect_waiting_after(FLASH_ERROR);
            part.wip = 1'b0;
            wait_for_count(20);
            confirm_key;
            expect_end(CONFIRMED, 0, 21, 8'hFC);

            // key in the last counted cycle and a failed slot write: TIMEOUT at once
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            hang_program;
            wait_for_count(CONFIRM_TIMEOUT - 1);
            confirm_key;
            expect_end(TIMEOUT, 1, CONFIRM_TIMEOUT, 8'hFE);
            clear_hang;

            // bus reset in the wait: the sequence again, with a new wait counted from 0
            start_boot(8'hFE, 1'b0);
            wait_for_waiting;
            wait_for_count(500);
            bus_reset(7.0);
            expect_waiting_after(WAITING);
            read(1'b1, BOOT_WAIT, value);
            check(value < 20, "BOOT_WAIT not counted from 0 after a bus reset");
            wait_for_count(10);
            confirm_key;
            expect_end(CONFIRMED, 0, 11, 8'hFC);

            // bus reset in the timeout pulse: the pulse ends, the slot is still unconfirmed, so the
            // sequence waits again and times out with a second, whole pulse
            start_boot(8'hFE, 1'b0);
            reset_in_pulse;
            expect_waiting_after(WAITING);
            expect_end(TIMEOUT, 2, CONFIRM_TIMEOUT, 8'hFE);
        end else begin
            // host READ taken in the cycle before and in the cycle of the slot check's end
            for (offset = -1; offset <= 0; offset = offset + 1) begin
                start_boot(8'hFF, 1'b0);
                prepare_read;
                while (!(boot.state == STATE_CHECK_WAIT && flash.finish_now))
                    step;
                if (offset == 0)
                    step;
                start_read_now;
                while (prog_n)
                    step;
                check(flash.host_pending == (offset == 0), "host READ held or run on the wrong side of boot_hold");
                while (!prog_n)
                    step;
                expect_read_done;
                expect_end(JUMP, 1, 0, 8'hFE);
            end

            // host READ taken in the first and the last cycle of the pulse
            start_boot(8'hFF, 1'b0);
            command_in_pulse(0);
            expect_end(JUMP, 1, 0, 8'hFE);
            start_boot(8'hFF, 1'b0);
            command_in_pulse(PROG_PULSE - 1);
            expect_end(JUMP, 1, 0, 8'hFE);

            // attempt slot write times out: FLASH_ERROR and the golden image stays
            start_boot(8'hFF, 1'b0);
            hang_program;
            expect_end(FLASH_ERROR, 0, 0, 8'hFF);
            clear_hang;

            // read-back times out after the slot was written: the same
            start_boot(8'hFF, 1'b0);
            while (boot.state != STATE_CHECK)
                step;
            part.wip = 1'b1;
            expect_end(FLASH_ERROR, 0, 0, 8'hFE);
            part.wip = 1'b0;

            // bus reset in the jump pulse: the sequence again, which records a second attempt and jumps
            start_boot(8'hFF, 1'b0);
            reset_in_pulse;
            expect_end(JUMP, 2, 0, 8'hFE);
            check(part.read_byte(24'h800011) == 8'hFE, "second attempt not recorded after the cut pulse");
            read(1'b1, BOOT_SLOTS, value);
            check(value[23:0] == 24'h010101, "BOOT_SLOTS after the cut pulse differs");
        end

        // host command in the cycle before, of and after the one that takes the slot write
        for (offset = -1; offset <= 1; offset = offset + 1)
            command_with_mark(offset);

        // bus reset at 16 points of the record read
        for (point = 0; point < 16; point = point + 1)
            reset_in_read(point);

        check(part.violations == 0, "flash model reported violations");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "boot control test failed");
        $finish;
    end

    initial begin
        #50_000_000;
        $display("ERROR watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

endmodule
