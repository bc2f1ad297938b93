`timescale 1ns / 1ps

// generic 128-Mbit SPI NOR part, mode 0, one data line
module spi_flash_model #(
    parameter SLOTS = 32,

    // part figures, ASSUMED
    parameter real T_V = 8.0,
    parameter real T_CS_SETUP = 5.0,
    parameter real T_CS_HOLD = 5.0,
    parameter real T_DESELECT = 50.0,
    parameter real READ_PERIOD = 30.3,
    parameter real T_DATA_SETUP = 2.0,
    parameter real T_DATA_HOLD = 3.0,

    // busy times shortened for simulation, the part takes up to 3 ms, 2 s and 15 ms
    parameter real PROGRAM_NS = 20000.0,
    parameter real ERASE_NS = 50000.0,
    parameter real STATUS_NS = 10000.0
) (
    input  wire cs_n,
    input  wire sck,
    input  wire si,
    input  wire wp_n,
    input  wire hold_n,
    output wire so,

    // the card's bus clock, which every pin change must follow. Left open, only the split is checked.
    input  wire bus_clk
);

    localparam [7:0] OP_WRSR = 8'h01;
    localparam [7:0] OP_PP = 8'h02;
    localparam [7:0] OP_READ = 8'h03;
    localparam [7:0] OP_RDSR = 8'h05;
    localparam [7:0] OP_WREN = 8'h06;
    localparam [7:0] OP_FAST_READ = 8'h0B;
    localparam [7:0] OP_SE = 8'hD8;

    localparam [24:0] STATUS_ADDRESS = 25'h1000000;
    localparam [7:0] NO_SLOT = 8'hFF;

    integer violations = 0;
    integer protected_ignored = 0;
    integer cut_commands = 0;
    integer cut_reads = 0;
    integer reads_after_cut = 0;
    integer programs = 0;
    integer erases = 0;
    integer status_writes = 0;

    // storage, one slot of 64 KiB for every sector that was ever written
    reg [7:0] store [0:SLOTS*65536-1];
    reg [7:0] slot_of [0:255];
    integer   slots_used = 0;

    initial begin : clear_map
        integer sector;
        for (sector = 0; sector < 256; sector = sector + 1)
            slot_of[sector] = NO_SLOT;
    end

    // status register, bits 7..2 non-volatile
    reg [7:0] status_bits = 8'h00;
    reg       wip = 1'b0;
    reg       wel = 1'b0;
    wire [7:0] status = {status_bits[7:2], wel, wip};

    // faults planted by a testbench
    reg [23:0] stuck_address = 24'h0;
    reg  [7:0] stuck_mask = 8'h00;
    integer    hang_operation = -1;
    integer    busy_operations = 0;
    real       program_ns = PROGRAM_NS;
    real       erase_ns = ERASE_NS;
    real       status_ns = STATUS_NS;
    integer    given;
    reg [31:0] corrupt_expect = 32'hFFFFFFFF;
    integer    expect_cut_read = 0;

    initial begin
        given = $value$plusargs("flash_stuck_address=%h", stuck_address);
        given = $value$plusargs("flash_stuck_mask=%h", stuck_mask);
        given = $value$plusargs("flash_hang=%d", hang_operation);
        given = $value$plusargs("flash_program_ns=%f", program_ns);
        given = $value$plusargs("flash_erase_ns=%f", erase_ns);
        given = $value$plusargs("flash_status_ns=%f", status_ns);
        given = $value$plusargs("flash_corrupt_expect=%h", corrupt_expect);
        given = $value$plusargs("flash_cut_read=%d", expect_cut_read);
        // a hang of operation 0 is a part that reports busy from power-up
        if (hang_operation == 0)
            wip = 1'b1;
    end

    task violation(input [8*72-1:0] text);
        begin
            violations = violations + 1;
            if (violations <= 10)
                $display("ERROR flash at %0t: %0s", $time, text);
        end
    endtask

    function [7:0] read_byte(input [23:0] address);
        reg [7:0] slot;
        begin
            slot = slot_of[address[23:16]];
            read_byte = slot == NO_SLOT ? 8'hFF : store[slot * 65536 + address[15:0]];
        end
    endfunction

    task allocate(input [7:0] sector, output reg [7:0] slot);
        integer index;
        begin
            slot = slot_of[sector];
            if (slot == NO_SLOT) begin
                if (slots_used >= SLOTS) begin
                    violation("more sectors written than the model holds, raise SLOTS");
                end else begin
                    slot = slots_used;
                    slots_used = slots_used + 1;
                    slot_of[sector] = slot;
                    for (index = 0; index < 65536; index = index + 1)
                        store[slot * 65536 + index] = 8'hFF;
                end
            end
        end
    endtask

    // programming can only clear bits, and a stuck bit stays 1
    task program_byte(input [23:0] address, input [7:0] data);
        reg [7:0] slot;
        reg [7:0] value;
        begin
            allocate(address[23:16], slot);
            if (slot != NO_SLOT) begin
                value = store[slot * 65536 + address[15:0]] & data;
                if (address == stuck_address)
                    value = value | stuck_mask;
                store[slot * 65536 + address[15:0]] = value;
            end
        end
    endtask

    task erase_sector(input [7:0] sector);
        integer index;
        reg [7:0] slot;
        begin
            slot = slot_of[sector];
            if (slot != NO_SLOT)
                for (index = 0; index < 65536; index = index + 1)
                    store[slot * 65536 + index] = 8'hFF;
        end
    endtask

    // block protection (ASSUMED): with SEC 0 the size is 64 KiB << (BP + 1), with SEC 1 it is
    // 4 KiB << (BP - 1) up to 32 KiB, BP 111 protects the whole array and TB 1 counts from address 0
    function is_protected(input [23:0] address);
        reg [2:0]  bp;
        reg [24:0] size;
        begin
            bp = status_bits[4:2];
            if (bp == 3'd0)
                size = 25'd0;
            else if (bp == 3'd7)
                size = 25'h1000000;
            else if (!status_bits[6])
                size = 25'h10000 << (bp + 1);
            else if (bp >= 3'd4)
                size = 25'h8000;
            else
                size = 25'h1000 << (bp - 1);
            if (status_bits[5])
                is_protected = {1'b0, address} < size;
            else
                is_protected = {1'b0, address} >= 25'h1000000 - size;
        end
    endfunction

    // contents as a $readmemh file of bytes, the status register at 0x1000000. A compare counts the
    // bytes that differ from the file instead of loading it.
    task read_file(input string name, input compare, output integer mismatches);
        integer    fd;
        integer    code;
        string     line;
        reg [31:0] address;
        reg [31:0] value;
        reg  [7:0] actual;
        begin
            mismatches = 0;
            fd = $fopen(name, "r");
            if (fd == 0) begin
                violation("cannot open a contents file");
                mismatches = 1;
            end else begin
                address = 0;
                while (!$feof(fd)) begin
                    code = $fgets(line, fd);
                    if (code > 0) begin
                        if ($sscanf(line, "@%h", value) == 1) begin
                            address = value;
                        end else if ($sscanf(line, "%h", value) == 1) begin
                            if (address > STATUS_ADDRESS) begin
                                violation("contents file address beyond the status register");
                            end else if (compare) begin
                                if (address == corrupt_expect)
                                    value = value ^ 32'h1;
                                actual = address == STATUS_ADDRESS ? status_bits : read_byte(address[23:0]);
                                if (actual !== value[7:0]) begin
                                    mismatches = mismatches + 1;
                                    if (mismatches <= 5)
                                        $display("ERROR flash byte %06h holds %02h, expected %02h", address, actual,
                                                 value[7:0]);
                                end
                            end else if (address == STATUS_ADDRESS) begin
                                status_bits = {value[7:2], 2'b00};
                            end else if (value[7:0] != 8'hFF) begin
                                program_byte(address[23:0], value[7:0]);
                            end
                            address = address + 1;
                        end
                    end
                end
                $fclose(fd);
            end
        end
    endtask

    task load(input string name);
        integer unused;
        begin
            read_file(name, 1'b0, unused);
        end
    endtask

    // erased runs are left out of the dump
    task dump(input string name);
        integer fd;
        integer sector;
        integer offset;
        reg [7:0] slot;
        reg [7:0] value;
        reg       gap;
        begin
            if (wip)
                $display("flash: dumped while an operation is in progress, it is lost");
            fd = $fopen(name, "w");
            if (fd == 0) begin
                violation("cannot open the dump file");
            end else begin
                $fdisplay(fd, "// flash contents dumped by tb/models/spi_flash_model.v");
                for (sector = 0; sector < 256; sector = sector + 1) begin
                    slot = slot_of[sector];
                    gap = 1'b1;
                    if (slot != NO_SLOT)
                        for (offset = 0; offset < 65536; offset = offset + 1) begin
                            value = store[slot * 65536 + offset];
                            if (value == 8'hFF) begin
                                gap = 1'b1;
                            end else begin
                                if (gap)
                                    $fdisplay(fd, "@%06h", sector * 65536 + offset);
                                $fdisplay(fd, "%02h", value);
                                gap = 1'b0;
                            end
                        end
                end
                $fdisplay(fd, "@%07h", STATUS_ADDRESS);
                $fdisplay(fd, "%02h", status_bits & 8'hFC);
                $fclose(fd);
            end
        end
    endtask

    // transaction state
    reg  [7:0] opcode;
    reg  [7:0] shift_in;
    integer    bit_count = 0;
    integer    byte_count = 0;
    reg [23:0] address;
    reg  [7:0] status_value;
    reg  [7:0] page [0:255];
    reg [255:0] page_loaded;
    integer    data_bytes;
    reg        ignored;
    reg        output_on = 1'b0;
    reg        output_active = 1'b0;
    reg  [7:0] out_byte;
    integer    out_bit;
    reg        so_value = 1'b1;
    real       cs_fall = -1.0e9;
    real       cs_rise = -1.0e9;
    real       sck_rise = -1.0e9;
    real       sck_fall = -1.0e9;
    real       si_change = -1.0e9;

    assign so = output_on ? so_value : 1'bz;

    always @(si)
        if (!cs_n && $realtime - sck_rise < T_DATA_HOLD)
            violation("si changed inside the hold time after a rising clock edge");
        else
            si_change = $realtime;

    // pins against the bus clock
    real bus_edge = -1.0;
    real cs_change = -1.0;
    real sck_change = -1.0;

    always @(posedge bus_clk)
        bus_edge = $realtime;

    always @(cs_n or sck or si)
        if (bus_edge >= 0.0 && $realtime != bus_edge)
            violation("pin changed between two bus clock edges");

    // normal traffic moves the select only with the clock low and steady, so a change of both in one
    // step is a command split by a reset
    always @(cs_n)
        if ($realtime > 0.0) begin
            if ($realtime == sck_change)
                violation("chip select and clock changed at the same bus clock edge");
            cs_change = $realtime;
        end

    always @(sck)
        if ($realtime > 0.0) begin
            if ($realtime == cs_change)
                violation("chip select and clock changed at the same bus clock edge");
            sck_change = $realtime;
        end

    // +flash_cut_read asks for a READ cut by a reset, a whole READ after it, and pins judged against the
    // bus clock, so that a testbench which never made the cut or left bus_clk open cannot pass
    final
        if (expect_cut_read != 0 && (cut_reads == 0 || reads_after_cut == 0 || bus_edge < 0.0))
            $display("ERROR flash: %0d READs cut inside a byte, %0d whole READs after the last, bus clock %0s",
                     cut_reads, reads_after_cut, bus_edge < 0.0 ? "never seen" : "seen");

    always @(hold_n)
        if (hold_n !== 1'b1 && $realtime > 0)
            violation("hold_n is low, the model has no hold support");

    always @(negedge cs_n) begin
        if (sck !== 1'b0)
            violation("chip select fell with the clock high, not mode 0");
        if ($realtime - cs_rise < T_DESELECT)
            violation("chip select high for less than the deselect time");
        cs_fall = $realtime;
        bit_count = 0;
        byte_count = 0;
        data_bytes = 0;
        page_loaded = 256'h0;
        ignored = 1'b0;
        output_active = 1'b0;
        out_bit = 0;
    end

    always @(posedge sck)
        if (cs_n === 1'b0) begin
            if ($realtime - cs_fall < T_CS_SETUP)
                violation("clock rose inside the chip select setup time");
            if ($realtime - si_change < T_DATA_SETUP)
                violation("si changed inside the setup time before a rising clock edge");
            if (si !== 1'b0 && si !== 1'b1)
                violation("si is X or Z at a rising clock edge");
            if (byte_count > 0 && opcode == OP_READ && $realtime - sck_rise < READ_PERIOD)
                violation("READ clocked faster than the part allows");
            sck_rise = $realtime;
            shift_in = {shift_in[6:0], si === 1'b1};
            bit_count = bit_count + 1;
            if (bit_count == 8) begin
                take_byte(shift_in);
                bit_count = 0;
                byte_count = byte_count + 1;
            end
        end else if (cs_n !== 1'b1) begin
            violation("chip select is X or Z at a rising clock edge");
        end

    // data leaves on the falling edge and is valid T_V later
    always @(negedge sck)
        if (cs_n === 1'b0) begin
            sck_fall = $realtime;
            if (output_active) begin
                if (out_bit == 0)
                    out_byte = next_out_byte(0);
                output_on = 1'b1;
`ifdef VERILATOR
                so_value <= #(T_V) out_byte[7 - out_bit];
`else
                so_value = 1'bx;
                so_value <= #(T_V) out_byte[7 - out_bit];
`endif
                out_bit = (out_bit + 1) % 8;
            end
        end

    function [7:0] next_out_byte(input integer dummy);
        begin
            if (opcode == OP_RDSR) begin
                next_out_byte = status;
            end else begin
                next_out_byte = read_byte(address);
                address = address + 24'd1;
            end
        end
    endfunction

    task take_byte(input [7:0] value);
        begin
            if (byte_count == 0) begin
                opcode = value;
                if (wip && value != OP_RDSR) begin
                    violation("command other than RDSR while the part is busy");
                    ignored = 1'b1;
                end else begin
                    case (value)
                        OP_RDSR: output_active = 1'b1;
                        OP_READ, OP_FAST_READ, OP_WREN, OP_WRSR, OP_PP, OP_SE: ;
                        default: begin
                            violation("unknown opcode");
                            ignored = 1'b1;
                        end
                    endcase
                end
            end else if (!ignored) begin
                case (opcode)
                    OP_READ, OP_FAST_READ, OP_PP, OP_SE:
                        if (byte_count <= 3) begin
                            address = {address[15:0], value};
                            if (byte_count == 3 && opcode == OP_READ)
                                output_active = 1'b1;
                        end else if (opcode == OP_FAST_READ && byte_count == 4) begin
                            output_active = 1'b1;
                        end else if (opcode == OP_PP) begin
                            // a page wraps, and the last 256 bytes sent are kept
                            page[(address[7:0] + data_bytes) % 256] = value;
                            page_loaded[(address[7:0] + data_bytes) % 256] = 1'b1;
                            data_bytes = data_bytes + 1;
                        end
                    OP_WRSR:
                        if (byte_count == 1)
                            status_value = value;
                    default: ;
                endcase
            end
        end
    endtask

    // write commands take effect when chip select rises on a byte boundary
    always @(posedge cs_n) begin
        if ($realtime - sck_rise < T_CS_HOLD)
            violation("chip select rose inside the hold time after a rising clock edge");
        cs_rise = $realtime;
        output_active = 1'b0;
        output_on = 1'b0;
        if (byte_count > 0 && !ignored && opcode == OP_READ) begin
            if (bit_count != 0) begin
                cut_reads = cut_reads + 1;
                reads_after_cut = 0;
                $display("flash: READ cut inside a byte at %0t", $time);
            end else if (byte_count > 4) begin
                reads_after_cut = reads_after_cut + 1;
            end
        end
        if (byte_count > 0 && !ignored && bit_count != 0 &&
            (opcode == OP_PP || opcode == OP_SE || opcode == OP_WRSR || opcode == OP_WREN)) begin
            cut_commands = cut_commands + 1;
            $display("flash: command %02h cut inside a byte at %0t, ignored", opcode, $time);
        end else if (byte_count > 0 && !ignored) begin
            case (opcode)
                OP_WREN:
                    if (byte_count == 1)
                        wel = 1'b1;
                    else
                        violation("WREN longer than its opcode");
                OP_WRSR:
                    if (!wel)
                        violation("WRSR without WREN, ignored");
                    else if (byte_count != 2)
                        violation("WRSR without exactly one data byte, ignored");
                    else if (status_bits[7] && wp_n === 1'b0)
                        $display("flash: WRSR ignored, the status register is protected");
                    else
                        start_operation(OP_WRSR);
                OP_SE:
                    if (!wel)
                        violation("SE without WREN, ignored");
                    else if (byte_count != 4)
                        violation("SE without exactly three address bytes, ignored");
                    else if (is_protected({address[23:16], 16'h0}))
                        refuse("SE");
                    else
                        start_operation(OP_SE);
                OP_PP:
                    if (!wel)
                        violation("PP without WREN, ignored");
                    else if (data_bytes == 0)
                        violation("PP without data, ignored");
                    else if (is_protected({address[23:8], 8'h0}))
                        refuse("PP");
                    else
                        start_operation(OP_PP);
                default: ;
            endcase
        end
    end

    task refuse(input [8*2-1:0] name);
        begin
            protected_ignored = protected_ignored + 1;
            wel = 1'b0;
            $display("flash: %0s at %06h ignored, protected by status %02h, at %0t", name, address,
                     status_bits, $time);
        end
    endtask

    // one program, erase or status write at a time, applied at the end of its busy time
    reg  [7:0] pending = 8'h00;
    reg [23:0] pending_address;
    reg  [7:0] pending_status;
    reg  [7:0] pending_page [0:255];
    reg [255:0] pending_loaded;

    task start_operation(input [7:0] operation);
        integer index;
        begin
            wip = 1'b1;
            pending_address = address;
            pending_status = status_value;
            pending_loaded = page_loaded;
            for (index = 0; index < 256; index = index + 1)
                pending_page[index] = page[index];
            busy_operations = busy_operations + 1;
            pending = operation;
        end
    endtask

    always @(pending)
        if (pending != 8'h00) begin
            if (busy_operations == hang_operation) begin
                $display("flash: operation %0d (%02h) never finishes, WIP stays set", busy_operations, pending);
            end else begin
                case (pending)
                    OP_PP: #(program_ns) finish_program;
                    OP_SE: #(erase_ns) finish_erase;
                    default: #(status_ns) finish_status;
                endcase
                wip = 1'b0;
                wel = 1'b0;
                pending = 8'h00;
            end
        end

    task finish_program;
        integer index;
        begin
            programs = programs + 1;
            for (index = 0; index < 256; index = index + 1)
                if (pending_loaded[index])
                    program_byte({pending_address[23:8], index[7:0]}, pending_page[index]);
        end
    endtask

    task finish_erase;
        begin
            erases = erases + 1;
            erase_sector(pending_address[23:16]);
        end
    endtask

    task finish_status;
        begin
            status_writes = status_writes + 1;
            status_bits = {pending_status[7:2], 2'b00};
        end
    endtask

endmodule
