`timescale 1ns / 1ps

module uart_monitor #(
    parameter MAX_LINES = 256,
    parameter MAX_CHARACTERS = 64
) (
    input wire rx,
    input wire quiet
);

    localparam real BIT_NS = 1.0e9 / 115200.0;
    localparam [7:0] CR = 8'h0D;
    localparam [7:0] LF = 8'h0A;

    integer passed = 0;
    integer failed = 0;
    integer lines = 0;
    integer malformed = 0;
    integer given;
    integer corrupt_at;
    string  case_dir;

    // expected records, one per line: code 63..56, tile 55..40, address open 36, channel 35..32,
    // descriptor address 31..0
    reg [63:0] expected [0:MAX_LINES-1];
    integer    expected_count = 0;
    integer    matched = 0;
    reg        checking = 1'b0;

    initial begin : load
        integer fd;
        case_dir = "";
        given = $value$plusargs("case=%s", case_dir);
        fd = $fopen({case_dir, "uart.mem"}, "r");
        if (fd != 0) begin
            $fclose(fd);
            $readmemh({case_dir, "uart.mem"}, expected);
            while (expected_count < MAX_LINES && ^expected[expected_count] !== 1'bx &&
                   expected[expected_count] !== {64{1'b1}})
                expected_count = expected_count + 1;
            if (expected_count >= MAX_LINES || ^expected[expected_count] === 1'bx) begin
                failed = failed + 1;
                $display("ERROR uart.mem has no end marker");
            end
            checking = 1'b1;
            if ($value$plusargs("corrupt_uart=%d", corrupt_at)) begin
                expected[corrupt_at] = expected[corrupt_at] ^ (64'h1 << 56);
                $display("negative test: expected log line %0d changed to %h", corrupt_at + 1, expected[corrupt_at]);
            end
        end
    end

    task complain(input [8*80-1:0] text);
        begin
            if (checking) begin
                failed = failed + 1;
                $display("ERROR uart at %0t: %0s", $time, text);
            end else begin
                $display("uart at %0t: %0s", $time, text);
            end
        end
    endtask

    // one character, 8N1, sampled at 0.2, 0.5 and 0.8 of every bit
    reg [7:0] line [0:MAX_CHARACTERS-1];
    integer   length = 0;
    reg       cut = 1'b0;

    always @(posedge quiet) begin
        length = 0;
        cut = 1'b1;
    end

    initial begin : receiver
        integer index;
        real    start;
        reg     early;
        reg     middle;
        reg     late;
        reg     clean;
        reg [9:0] frame;
        forever begin
            @(negedge rx);
            start = $realtime;
            cut = 1'b0;
            clean = 1'b1;
            for (index = 0; index < 10; index = index + 1) begin
                #(start + (index + 0.2) * BIT_NS - $realtime);
                early = rx;
                #(0.3 * BIT_NS);
                middle = rx;
                #(0.3 * BIT_NS);
                late = rx;
                if (early !== middle || middle !== late)
                    clean = 1'b0;
                frame[index] = middle;
            end
            if (cut || quiet) begin
                length = 0;
            end else if (!clean || frame[0] !== 1'b0 || frame[9] !== 1'b1) begin
                complain("framing error or a bit shorter than 1/115,200 s");
                length = 0;
            end else begin
                character(frame[8:1]);
            end
        end
    end

    task character(input [7:0] value);
        begin
            if (length < MAX_CHARACTERS) begin
                line[length] = value;
                length = length + 1;
            end
            if (value == LF) begin
                if (length >= 2 && line[length - 2] == CR)
                    check_line(length - 2);
                else
                    complain("line without CR before LF");
                length = 0;
            end
        end
    endtask

    function integer hex_value(input [7:0] value);
        if (value >= "0" && value <= "9")
            hex_value = value - "0";
        else if (value >= "A" && value <= "F")
            hex_value = value - "A" + 10;
        else
            hex_value = -1;
    endfunction

    function integer field(input integer first, input integer digits);
        integer index;
        integer digit;
        begin
            field = 0;
            for (index = first; index < first + digits; index = index + 1) begin
                digit = hex_value(line[index]);
                if (digit < 0 || field < 0)
                    field = -1;
                else
                    field = field * 16 + digit;
            end
        end
    endfunction

    // "E cc aaaaaaa h tttt dd", dd counting the records dropped before this one
    task check_line(input integer count);
        integer code;
        integer address;
        integer channel;
        integer tile;
        integer dropped;
        reg [63:0] want;
        begin
            lines = lines + 1;
            code = field(2, 2);
            address = field(5, 7);
            channel = field(13, 1);
            tile = field(15, 4);
            dropped = field(20, 2);
            if (count != 22 || line[19] != " " || line[0] != "E" || line[1] != " " ||
                line[4] != " " || line[12] != " " || line[14] != " " || code < 0 || address < 0 ||
                channel < 0 || tile < 0 || dropped < 0) begin
                malformed = malformed + 1;
                complain("malformed log line");
            end else begin
                $display("uart %0t: E %h %h %h %h, %0d dropped", $time, code[7:0], address[27:0], channel[3:0],
                         tile[15:0], dropped);
                if (checking) begin
                    if (matched >= expected_count) begin
                        complain("log line beyond the expected records");
                    end else begin
                        want = expected[matched];
                        matched = matched + 1;
                        if (code == want[63:56] && tile == want[55:40] && channel == want[35:32] &&
                            (want[36] || address == want[27:0]) && dropped == 0) begin
                            passed = passed + 1;
                        end else begin
                            failed = failed + 1;
                            $display("ERROR uart at %0t: log line %0d is code %h address %h channel %h tile %h dropped %0d, expected code %h address %h channel %h tile %h",
                                     $time, matched, code[7:0], address[27:0], channel[3:0], tile[15:0], dropped,
                                     want[63:56], want[36] ? 28'hxxxxxxx : want[27:0], want[35:32], want[55:40]);
                        end
                    end
                end
            end
        end
    endtask

    task finish;
        begin
            if (checking) begin
                if (matched < expected_count) begin
                    failed = failed + 1;
                    $display("ERROR uart: %0d of %0d log lines never arrived", expected_count - matched,
                             expected_count);
                end
                if (length != 0) begin
                    failed = failed + 1;
                    $display("ERROR uart: a log line was still being sent at the end");
                end
            end
            $display("uart: %0d log lines, %0d malformed, %0d of %0d expected lines matched", lines, malformed,
                     matched, expected_count);
        end
    endtask

endmodule
