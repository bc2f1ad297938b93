`timescale 1ns / 1ps

module tb_spi_flash_model;

    reg cs_n = 1'b1;
    reg sck = 1'b0;
    reg si = 1'b0;
    wire so;

    pullup (so);

    reg hold_n = 1'b1;

    spi_flash_model flash (.cs_n(cs_n), .sck(sck), .si(si), .wp_n(1'b1), .hold_n(hold_n), .so(so), .bus_clk(1'b0));

    reg load_cs_n = 1'b1;
    wire load_so;

    spi_flash_model copy (.cs_n(load_cs_n), .sck(1'b0), .si(1'b0), .wp_n(1'b1), .hold_n(1'b1), .so(load_so),
                          .bus_clk(1'b0));

    // a part whose pins are judged against a 50 MHz bus clock
    reg bus_clock = 1'b0;
    reg paced_cs_n = 1'b1;
    reg paced_sck = 1'b0;
    reg paced_si = 1'b0;
    wire paced_so;

    always #10 bus_clock = !bus_clock;

    spi_flash_model paced (.cs_n(paced_cs_n), .sck(paced_sck), .si(paced_si), .wp_n(1'b1), .hold_n(1'b1),
                           .so(paced_so), .bus_clk(bus_clock));

    integer passed = 0;
    integer failed = 0;
    integer negative = 0;
    integer violations_seen = 0;
    integer protected_seen = 0;
    reg [7:0] received [0:15];

    initial if ($test$plusargs("negative"))
        negative = 1;

    // 50 ns clock, the bit leaves on the falling edge
    task send_byte(input [7:0] value, input integer count);
        integer index;
        begin
            for (index = 7; index > 7 - count; index = index - 1) begin
                si = value[index];
                #25 sck = 1'b1;
                #25 sck = 1'b0;
            end
        end
    endtask

    task receive_byte(output reg [7:0] value);
        integer index;
        begin
            for (index = 7; index >= 0; index = index - 1) begin
                #25 sck = 1'b1;
                value[index] = so;
                #25 sck = 1'b0;
            end
        end
    endtask

    task select;
        begin
            #60 cs_n = 1'b0;
            #20;
        end
    endtask

    task deselect;
        begin
            #20 cs_n = 1'b1;
            #20;
        end
    endtask

    task command(input [7:0] opcode);
        begin
            select;
            send_byte(opcode, 8);
            deselect;
        end
    endtask

    task address_command(input [7:0] opcode, input [23:0] address);
        begin
            send_byte(opcode, 8);
            send_byte(address[23:16], 8);
            send_byte(address[15:8], 8);
            send_byte(address[7:0], 8);
        end
    endtask

    task read(input [7:0] opcode, input [23:0] address, input integer count);
        integer index;
        begin
            select;
            address_command(opcode, address);
            if (opcode == 8'h0B)
                send_byte(8'h00, 8);
            for (index = 0; index < count; index = index + 1)
                receive_byte(received[index]);
            deselect;
        end
    endtask

    task read_status(output reg [7:0] value);
        begin
            select;
            send_byte(8'h05, 8);
            receive_byte(value);
            deselect;
        end
    endtask

    task wait_ready;
        reg [7:0] value;
        begin
            value = 8'h01;
            while (value[0])
                read_status(value);
        end
    endtask

    task program_page(input [23:0] address, input [31:0] data, input integer count);
        integer index;
        begin
            command(8'h06);
            select;
            address_command(8'h02, address);
            for (index = 0; index < count; index = index + 1)
                send_byte(data[8 * (count - 1 - index) +: 8], 8);
            deselect;
            wait_ready;
        end
    endtask

    task erase(input [23:0] address);
        begin
            command(8'h06);
            select;
            address_command(8'hD8, address);
            deselect;
            wait_ready;
        end
    endtask

    task write_status(input [7:0] value);
        begin
            command(8'h06);
            select;
            send_byte(8'h01, 8);
            send_byte(value, 8);
            deselect;
            wait_ready;
        end
    endtask

    task check(input [8*48-1:0] name, input [31:0] value, input [31:0] expected);
        begin
            if (value === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s: read byte differs, %h against %h", name, value, expected);
            end
        end
    endtask

    task check_bytes(input [8*48-1:0] name, input [31:0] expected, input integer count);
        integer index;
        reg [31:0] value;
        begin
            value = 0;
            for (index = 0; index < count; index = index + 1)
                value = {value[23:0], received[index]};
            check(name, value, expected);
        end
    endtask

    task expect_violation(input [8*48-1:0] name);
        begin
            check(name, flash.violations - violations_seen, 1);
            violations_seen = flash.violations;
        end
    endtask

    task expect_violations(input [8*48-1:0] name);
        begin
            check(name, flash.violations > violations_seen, 1);
            violations_seen = flash.violations;
        end
    endtask

    task expect_refused(input [8*48-1:0] name);
        begin
            check(name, flash.protected_ignored - protected_seen, 1);
            protected_seen = flash.protected_ignored;
        end
    endtask

    reg [7:0] status;
    integer   mismatches;
    integer   bit_index;

    initial begin
        #100;

        // erased part
        read(8'h03, 24'h123456, 4);
        check_bytes("erased READ", negative ? 32'hFFFFFFFE : 32'hFFFFFFFF, 4);
        read_status(status);
        check("status after power-up", status, 8'h00);

        // program needs WREN
        select;
        address_command(8'h02, 24'h400000);
        send_byte(8'h12, 8);
        deselect;
        expect_violation("PP without WREN");
        read(8'h03, 24'h400000, 1);
        check_bytes("PP without WREN changes nothing", 32'hFF, 1);

        // WEL, WIP and the page wrap
        command(8'h06);
        read_status(status);
        check("WEL after WREN", status, 8'h02);
        select;
        address_command(8'h02, 24'h4000FE);
        send_byte(8'hA5, 8);
        send_byte(8'h5A, 8);
        send_byte(8'h3C, 8);
        send_byte(8'hC3, 8);
        deselect;
        read_status(status);
        check("WIP and WEL while programming", status, 8'h03);
        read(8'h03, 24'h4000FE, 1);
        expect_violation("READ while busy");
        wait_ready;
        read_status(status);
        check("status after the program", status, 8'h00);
        read(8'h03, 24'h4000FE, 2);
        check_bytes("page end", 32'hA55A, 2);
        read(8'h0B, 24'h400000, 2);
        check_bytes("wrapped to the page start, FAST_READ", 32'h3CC3, 2);
        read(8'h03, 24'h400100, 1);
        check_bytes("next page untouched", 32'hFF, 1);

        // programming only clears bits
        program_page(24'h4000FE, 32'h0F, 1);
        read(8'h03, 24'h4000FE, 1);
        check_bytes("program ANDs", 32'h05, 1);

        // erase
        erase(24'h40ABCD);
        read(8'h03, 24'h4000FE, 4);
        check_bytes("sector erased", 32'hFFFFFFFF, 4);

        // block protection, TB 1 and BP 101, 110, 111
        program_page(24'h3FFF00, 32'h11223344, 4);
        write_status(8'h34);
        read_status(status);
        check("status register written", status, 8'h34);
        erase(24'h000000);
        expect_refused("SE of the lower 4 MiB under BP 101");
        program_page(24'h3FFF00, 32'h00000000, 4);
        expect_refused("PP of the lower 4 MiB under BP 101");
        read(8'h03, 24'h3FFF00, 4);
        check_bytes("protected page kept", 32'h11223344, 4);
        program_page(24'h400000, 32'h01020304, 4);
        read(8'h03, 24'h400000, 4);
        check_bytes("PP above 4 MiB under BP 101", 32'h01020304, 4);

        write_status(8'h38);
        program_page(24'h7FFF00, 32'h00, 1);
        expect_refused("PP below 8 MiB under BP 110");
        program_page(24'h800000, 32'h42, 1);
        read(8'h03, 24'h800000, 1);
        check_bytes("PP of the record under BP 110", 32'h42, 1);

        write_status(8'h1C);
        erase(24'h800000);
        expect_refused("SE of the record under BP 111");
        program_page(24'hFFFF00, 32'h00, 1);
        expect_refused("PP of the last page under BP 111");

        // SEC 1 with BP 101 counts in 4 KiB sectors and leaves 0x8000 open
        write_status(8'h74);
        program_page(24'h007F00, 32'h00, 1);
        expect_refused("PP below 32 KiB under SEC 1");
        program_page(24'h008000, 32'h5E, 1);
        read(8'h03, 24'h008000, 1);
        check_bytes("PP at 32 KiB under SEC 1", 32'h5E, 1);
        write_status(8'h00);

        // a read continues at address 0
        program_page(24'hFFFFFF, 32'h77, 1);
        program_page(24'h000000, 32'h66, 1);
        read(8'h03, 24'hFFFFFF, 2);
        check_bytes("read past the end", 32'h7766, 2);

        // sequence and timing checks
        select;
        send_byte(8'h01, 8);
        send_byte(8'h00, 8);
        deselect;
        expect_violation("WRSR without WREN");
        command(8'h06);
        select;
        send_byte(8'h01, 8);
        send_byte(8'h00, 8);
        send_byte(8'h00, 8);
        deselect;
        expect_violation("WRSR with two data bytes");
        select;
        send_byte(8'h06, 8);
        send_byte(8'h00, 8);
        deselect;
        expect_violation("WREN longer than its opcode");

        #60 cs_n = 1'b0;
        #2 sck = 1'b1;
        #25 sck = 1'b0;
        #20 cs_n = 1'b1;
        #20;
        expect_violation("clock inside the chip select setup time");
        #20 cs_n = 1'b0;
        #20 cs_n = 1'b1;
        #20;
        expect_violation("chip select deselect time");
        select;
        si = 1'b1;
        #25 sck = 1'b1;
        #1 si = 1'b0;
        #24 sck = 1'b0;
        #24 si = 1'b1;
        #1 sck = 1'b1;
        #25 sck = 1'b0;
        deselect;
        check("si inside the hold and setup times", flash.violations - violations_seen, 2);
        violations_seen = flash.violations;
        select;
        sck = 1'b1;
        #2 cs_n = 1'b1;
        #1 sck = 1'b0;
        #60;
        expect_violation("chip select inside the hold time");
        select;
        address_command(8'h03, 24'h400000);
        repeat (8) begin
            #10 sck = 1'b1;
            #10 sck = 1'b0;
        end
        deselect;
        expect_violations("READ clock above 33 MHz");
        hold_n = 1'b0;
        #20 hold_n = 1'b1;
        expect_violation("hold_n low");

        // cut commands, bad sequences and mode
        command(8'h06);
        select;
        address_command(8'h02, 24'h410000);
        send_byte(8'h00, 4);
        deselect;
        check("PP cut inside a byte", flash.cut_commands, 1);
        read(8'h03, 24'h410000, 1);
        check_bytes("cut PP changes nothing", 32'hFF, 1);
        command(8'h04);
        select;
        send_byte(8'h9F, 8);
        deselect;
        violations_seen = violations_seen + 1;
        expect_violation("unknown opcodes");
        command(8'h06);
        select;
        send_byte(8'hD8, 8);
        send_byte(8'h41, 8);
        deselect;
        expect_violation("SE with a short address");
        sck = 1'b1;
        #60 cs_n = 1'b0;
        #60 cs_n = 1'b1;
        #1 sck = 1'b0;
        #20;
        expect_violation("chip select with the clock high");

        // a reset that drops the clock and raises the select together
        select;
        #25 sck = 1'b1;
        #25 cs_n = 1'b1;
        sck = 1'b0;
        #60;
        expect_violation("chip select and clock at the same edge");
        select;
        #25 sck = 1'b1;
        #25 sck = 1'b0;
        #25 cs_n = 1'b1;
        #60;
        check("select one step after the clock", flash.violations - violations_seen, 0);

        // pins paced by the bus clock, a whole RDSR and then changes away from an edge
        @(posedge bus_clock);
        paced_cs_n <= 1'b0;
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            paced_si <= bit_index == 2 || bit_index == 0;
            repeat (2) @(posedge bus_clock);
            paced_sck <= 1'b1;
            repeat (2) @(posedge bus_clock);
            paced_sck <= 1'b0;
        end
        @(posedge bus_clock);
        paced_cs_n <= 1'b1;
        repeat (4) @(posedge bus_clock);
        check("RDSR on bus clock edges", paced.violations, 0);
        paced_cs_n <= 1'b0;
        repeat (2) @(posedge bus_clock);
        #5 paced_si = !paced_si;
        #1;
        check("si between two bus clock edges", paced.violations, 1);
        repeat (2) @(posedge bus_clock);
        paced_sck <= 1'b1;
        repeat (1) @(posedge bus_clock);
        #5 paced_sck = 1'b0;
        #1;
        check("clock cut between two bus clock edges", paced.violations, 2);
        repeat (2) @(posedge bus_clock);
        paced_cs_n <= 1'b1;
        #5;
        check("select on an edge", paced.violations, 2);

        // planted faults
        flash.stuck_address = 24'h420010;
        flash.stuck_mask = 8'h01;
        program_page(24'h420010, 32'h0000, 2);
        read(8'h03, 24'h420010, 2);
        check_bytes("stuck bit", 32'h0100, 2);

        flash.hang_operation = flash.busy_operations + 1;
        command(8'h06);
        select;
        address_command(8'hD8, 24'h420000);
        deselect;
        #200000;
        read_status(status);
        check("hung erase keeps WIP", status & 8'h01, 8'h01);

        // dump and preload
        flash.status_bits = 8'h38;
        flash.dump("flash_dump.mem");
        copy.load("flash_dump.mem");
        check("status kept across a reload", copy.status_bits, 8'h38);
        check("program kept across a reload", copy.read_byte(24'h400001), 8'h02);
        check("wrap kept across a reload", copy.read_byte(24'hFFFFFF), 8'h77);
        check("erased stays erased", copy.read_byte(24'h400100), 8'hFF);
        check("preload makes no violation", copy.violations, 0);
        copy.read_file("flash_dump.mem", 1'b1, mismatches);
        check("compare with the file it was loaded from", mismatches, 0);
        copy.program_byte(24'h400001, 8'h00);
        copy.read_file("flash_dump.mem", 1'b1, mismatches);
        check("compare finds a changed byte", mismatches, 1);
        check("model violations as counted", flash.violations, violations_seen);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "flash model test failed");
        $finish;
    end

endmodule
