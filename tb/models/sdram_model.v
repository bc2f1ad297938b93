`timescale 1ns / 1ps

module sdram_model #(
    parameter CHANNEL = 0,
    parameter MEM_BITS = 25,
    parameter real T_CK_MIN = 7.5,
    parameter real T_RCD = 20.0,
    parameter real T_RP = 20.0,
    parameter real T_RAS = 44.0,
    parameter real T_RAS_MAX = 120000.0,
    parameter real T_RC = 66.0,
    parameter real T_RRD = 15.0,
    parameter real T_RFC = 66.0,
    parameter real T_WR = 15.0,
    parameter T_MRD_CK = 2,
    parameter real T_AC = 5.4,
    parameter real T_OH = 2.7,
    parameter real T_IS = 1.5,
    parameter real T_IH = 0.8,
    parameter real T_INIT = 100000.0,
    parameter INIT_REFRESHES = 2,
    parameter real T_REF_GAP_MAX = 7812.5,
    parameter real T_REF_WINDOW = 64000000.0,
    parameter real FLIGHT = 0.5,
    parameter real EXTRA = 0.0,
    parameter real BOARD_DELAY = 2.5,
    parameter ROWS = 8192
) (
    input        clk,
    input        cke,
    input        ras_n,
    input        cas_n,
    input        we_n,
    input  [1:0] ba,
    input [12:0] a,
    input  [3:0] dqm,
    inout [31:0] dq
);

    // violation classes
    localparam V_TRCD = 0;
    localparam V_TRP = 1;
    localparam V_TRAS = 2;
    localparam V_TRC = 3;
    localparam V_TRRD = 4;
    localparam V_TRFC = 5;
    localparam V_TWR = 6;
    localparam V_TMRD = 7;
    localparam V_REFRESH = 8;
    localparam V_INIT = 9;
    localparam V_BANK_STATE = 10;
    localparam V_MODE = 11;
    localparam V_UNKNOWN = 12;
    localparam V_SETUP_HOLD = 13;
    localparam V_CONTENTION = 14;
    localparam V_CKE = 15;
    localparam V_MODEL = 16;
    localparam V_CLOCK = 17;
    localparam V_COUNT = 18;

    // command counters
    localparam C_NOP = 0;
    localparam C_ACT = 1;
    localparam C_READ = 2;
    localparam C_WRITE = 3;
    localparam C_PRE = 4;
    localparam C_REF = 5;
    localparam C_LMR = 6;
    localparam C_BST = 7;
    localparam C_COUNT = 8;

    integer violation_count [0:V_COUNT-1];
    integer violations = 0;
    integer command_count [0:C_COUNT-1];
    integer words_read = 0;
    integer words_written = 0;
    integer bytes_masked = 0;
    integer bursts_cut = 0;
    integer refresh_total = 0;
    integer first_read_cycle = -1;
    integer last_read_cycle = -1;

    // timing figures, each can be changed by plusarg for negative tests
    real t_rcd;
    real t_rp;
    real t_ras;
    real t_rc;
    real t_rrd;
    real t_rfc;
    real t_wr;
    real t_ac;
    real t_oh;
    real t_is;
    real t_ih;
    real t_init;
    real t_ref_gap_max;
    real t_ref_window;
    real flight = FLIGHT;
    real extra = EXTRA;
    real board_delay = BOARD_DELAY;
    reg  window_zero = 1'b0;
    integer trcd_extra = 0;
    integer trace = 0;
    integer report_limit = 20;
    integer given;

    initial begin : setup
        integer i;
        for (i = 0; i < V_COUNT; i = i + 1)
            violation_count[i] = 0;
        for (i = 0; i < C_COUNT; i = i + 1)
            command_count[i] = 0;
        t_rcd = T_RCD;
        t_rp = T_RP;
        t_ras = T_RAS;
        t_rc = T_RC;
        t_rrd = T_RRD;
        t_rfc = T_RFC;
        t_wr = T_WR;
        t_ac = T_AC;
        t_oh = T_OH;
        t_is = T_IS;
        t_ih = T_IH;
        t_init = T_INIT;
        t_ref_gap_max = T_REF_GAP_MAX;
        t_ref_window = T_REF_WINDOW;
        given = $value$plusargs("sdram_trcd_ns=%f", t_rcd);
        given = $value$plusargs("sdram_trp_ns=%f", t_rp);
        given = $value$plusargs("sdram_tras_ns=%f", t_ras);
        given = $value$plusargs("sdram_trc_ns=%f", t_rc);
        given = $value$plusargs("sdram_trrd_ns=%f", t_rrd);
        given = $value$plusargs("sdram_trfc_ns=%f", t_rfc);
        given = $value$plusargs("sdram_twr_ns=%f", t_wr);
        given = $value$plusargs("sdram_tac_ns=%f", t_ac);
        given = $value$plusargs("sdram_toh_ns=%f", t_oh);
        given = $value$plusargs("sdram_tis_ns=%f", t_is);
        given = $value$plusargs("sdram_tih_ns=%f", t_ih);
        given = $value$plusargs("sdram_tinit_ns=%f", t_init);
        given = $value$plusargs("sdram_ref_gap_ns=%f", t_ref_gap_max);
        given = $value$plusargs("sdram_flight_ns=%f", flight);
        given = $value$plusargs("sdram_extra_ns=%f", extra);
        given = $value$plusargs("sdram_board_ns=%f", board_delay);
        if ($test$plusargs("sdram_window_zero"))
            window_zero = 1'b1;
        given = $value$plusargs("sdram_trcd_extra=%d", trcd_extra);
        given = $value$plusargs("sdram_report_limit=%d", report_limit);
        if ($test$plusargs("sdram_trace"))
            trace = 1;
    end

    task violation(input integer kind, input [8*72-1:0] text);
        begin
            violation_count[kind] = violation_count[kind] + 1;
            violations = violations + 1;
            if (violations <= report_limit)
                $error("sdram %0d at %0t: %0s", CHANNEL, $time, text);
        end
    endtask

    // memory, direct for the full 2^25 words or hashed with linear probing when reduced
    localparam MEM_WORDS = 1 << MEM_BITS;
    localparam FULL = MEM_BITS >= 25;

    reg [31:0] mem_data [0:MEM_WORDS-1];
    reg [24:0] mem_key [0:(FULL ? 0 : MEM_WORDS-1)];
    reg        mem_used [0:(FULL ? 0 : MEM_WORDS-1)];
    integer    mem_fill = 0;
    reg        mem_overflow = 1'b0;

    initial begin : clear_keys
        integer i;
        if (!FULL)
            for (i = 0; i < MEM_WORDS; i = i + 1)
                mem_used[i] = 1'b0;
    end

    function integer slot_of(input [24:0] address, input integer create);
        reg [49:0] product;
        integer index;
        integer probes;
        begin
            if (FULL) begin
                slot_of = address;
            end else begin
                product = address * 25'h0B5_2C93;
                index = product[24 -: MEM_BITS] & (MEM_WORDS - 1);
                probes = 0;
                while (mem_used[index] && mem_key[index] != address && probes < MEM_WORDS) begin
                    index = (index + 1) & (MEM_WORDS - 1);
                    probes = probes + 1;
                end
                if (mem_used[index] && mem_key[index] == address)
                    slot_of = index;
                else if (create && !mem_used[index] && mem_fill < MEM_WORDS - MEM_WORDS / 8) begin
                    mem_used[index] = 1'b1;
                    mem_key[index] = address;
                    mem_data[index] = 32'hxxxx_xxxx;
                    mem_fill = mem_fill + 1;
                    slot_of = index;
                end else begin
                    slot_of = -1;
                end
            end
        end
    endfunction

    function [31:0] mem_read(input [24:0] address);
        integer slot;
        begin
            slot = slot_of(address, 0);
            mem_read = slot < 0 ? 32'hxxxx_xxxx : mem_data[slot];
        end
    endfunction

    task mem_write(input [24:0] address, input [31:0] data, input [3:0] mask);
        integer slot;
        integer i;
        reg [31:0] word;
        begin
            slot = slot_of(address, 1);
            if (slot < 0 && !mem_overflow) begin
                mem_overflow = 1'b1;
                violation(V_MODEL, "reduced memory of the model is full, raise MEM_BITS");
            end
            if (slot >= 0) begin
                word = mem_data[slot];
                for (i = 0; i < 4; i = i + 1)
                    if (!mask[i])
                        word[8*i +: 8] = data[8*i +: 8];
                mem_data[slot] = word;
            end
        end
    endtask

    // preload, the format of $readmemh with @address lines, read here so the reduced memory can hash it
    task preload(input string path);
        integer fd;
        integer count;
        integer loaded;
        reg [31:0] value;
        reg [24:0] address;
        string token;
        string rest;
        begin
            fd = $fopen(path, "r");
            if (fd != 0) begin
                address = 0;
                loaded = 0;
                while (!$feof(fd)) begin
                    count = $fscanf(fd, "%s", token);
                    if (count == 1) begin
                        if (token.len() >= 2 && token.substr(0, 1) == "//") begin
                            count = $fgets(rest, fd);
                        end else if (token.substr(0, 0) == "@") begin
                            count = $sscanf(token.substr(1, token.len() - 1), "%h", value);
                            address = value[24:0];
                        end else begin
                            count = $sscanf(token, "%h", value);
                            mem_write(address, value, 4'b0000);
                            address = address + 1;
                            loaded = loaded + 1;
                        end
                    end
                end
                $fclose(fd);
                $display("sdram %0d: %0d words preloaded from %0s", CHANNEL, loaded, path);
            end
        end
    endtask

    // preload of a case folder, if it holds a file for this channel
    initial begin : case_preload
        string folder;
        string path;
        integer fd;
        if ($value$plusargs("case=%s", folder)) begin
            path = $sformatf("%0ssdram%0d.mem", folder, CHANNEL);
            fd = $fopen(path, "r");
            if (fd != 0) begin
                $fclose(fd);
                #0;
                preload(path);
            end
        end
    end

    // clock
    real    edge_time = -1.0;
    real    clock_period = 0.0;
    integer cycle = 0;

    // input transitions for the setup and hold check. An edge whose pins change inside tIS before it
    // or tIH after it may take any mix of the old and new value of each pin, so both are reported.
    real       input_change = -1000.0;
    reg        hold_armed = 1'b0;
    wire [22:0] pins = {cke, ras_n, cas_n, we_n, ba, a, dqm};
    reg  [22:0] pins_last = 23'h0;
    reg  [22:0] pins_settled = 23'h0;
    reg  [22:0] pins_at_edge = 23'h0;

    function [8*16-1:0] command_name(input [3:0] value);
        if (value[3] !== 1'b1)
            command_name = "CKE low";
        else
            case (value[2:0])
                3'b111: command_name = "NOP";
                3'b011: command_name = "ACTIVE";
                3'b101: command_name = "READ";
                3'b100: command_name = "WRITE";
                3'b010: command_name = "PRECHARGE";
                3'b001: command_name = "AUTO REFRESH";
                3'b000: command_name = "LOAD MODE";
                3'b110: command_name = "BURST STOP";
                default: command_name = "unknown";
            endcase
    endfunction

    task mixed(input [8*3-1:0] window, input [22:0] old_pins, input [22:0] new_pins);
        begin
            violation(V_SETUP_HOLD, "mixed command, pins changed inside the setup or hold window");
            if (violations <= report_limit)
                $display("      inside %0s: %0s (%b) and %0s (%b), changed pins %b", window,
                         command_name(old_pins[22:19]), old_pins[22:19], command_name(new_pins[22:19]),
                         new_pins[22:19], old_pins ^ new_pins);
        end
    endtask

    always @(pins) begin
        if ($realtime - input_change >= t_is + t_ih)
            pins_settled = pins_last;
        pins_last = pins;
        input_change = $realtime;
        if (hold_armed && t_ih > 0.0 && $realtime - edge_time < t_ih && edge_time >= 0.0)
            mixed("tIH", pins_at_edge, pins);
    end

    // bank state
    reg        bank_open [0:3];
    reg [12:0] bank_row [0:3];
    real       last_act [0:3];
    real       last_pre [0:3];
    real       last_write [0:3];
    real       last_any_act = -1.0e9;
    real       last_ref = -1.0e9;
    real       last_lmr_cycle = -1.0e9;
    integer    lmr_cycle = -100;
    real       ref_ring [0:ROWS-1];

    initial begin : clear_banks
        integer i;
        for (i = 0; i < 4; i = i + 1) begin
            bank_open[i] = 1'b0;
            bank_row[i] = 0;
            last_act[i] = -1.0e9;
            last_pre[i] = -1.0e9;
            last_write[i] = -1.0e9;
        end
        for (i = 0; i < ROWS; i = i + 1)
            ref_ring[i] = -1.0;
    end

    // initialisation and mode
    localparam S_POWER = 0;
    localparam S_PRECHARGED = 1;
    localparam S_READY = 2;

    integer    init_state = S_POWER;
    integer    init_refreshes = 0;
    reg        mode_set = 1'b0;
    real       cke_high_since = -1.0;
    integer    burst_length = 8;
    integer    cas_latency = 3;
    reg        initialised = 1'b0;
    real       refresh_due_from = 0.0;
    reg        refresh_check_paused = 1'b0;
    reg        refresh_gap_reported = 1'b0;
    reg        power_down = 1'b0;
    reg        power_down_exit;

    // read data pipeline, one slot per future clock edge
    reg        pipe_valid [0:31];
    reg [24:0] pipe_address [0:31];
    reg [1:0]  pipe_bank [0:31];
    reg  [3:0] dqm_history [0:3];

    initial begin : clear_pipe
        integer i;
        for (i = 0; i < 32; i = i + 1)
            pipe_valid[i] = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            dqm_history[i] = 4'h0;
    end

    // dq drive
    reg [31:0] dq_out = 32'h0;
    reg  [3:0] dq_enable = 4'h0;
    reg [31:0] drive_value;
    reg  [3:0] drive_enable;
    reg [31:0] next_value = 32'h0;
    reg  [3:0] next_enable = 4'h0;
    reg [31:0] scheduled_value = 32'h0;
    reg  [3:0] scheduled_enable = 4'h0;

    // read data as the card's capture register sees it. The register is clocked by clk_sdram, which in the
    // zero-delay simulation has no insertion, so each word is placed at its arrival time at the register
    // less the register's setup and hold and the clock skew. In between the part's data is changing and
    // the model drives a corrupted word. Card figures from the Trellis speed 8 timing database (ODDRX1F
    // and output buffer for the forwarded clock, input buffer, IREG setup and hold), skew and PLL phase
    // error assumed as in the interface budget.
    localparam real CLOCK_OUT_MIN = 0.739 + 1.819;
    localparam real CLOCK_OUT_MAX = 0.743 + 2.193;
    localparam real INPUT_MIN = 0.921;
    localparam real INPUT_MAX = 0.970;
    localparam real CAPTURE_SETUP = 0.317;
    localparam real CAPTURE_HOLD = 0.258;
    localparam real CLOCK_SKEW = 0.3 + 0.3;

    // the release 2.0 testbenches give a lumped round trip of 2.5 ns, any other value adds its difference
    function real round_trip(input integer dummy);
        round_trip = 2.0 * flight + extra + board_delay - 2.5;
    endfunction

    // from a clock edge at the model to the first instant the next word is captured
    function real valid_from(input integer dummy);
        valid_from = CLOCK_OUT_MAX + round_trip(0) + t_ac + INPUT_MAX + CAPTURE_SETUP + CLOCK_SKEW;
    endfunction

    // from a clock edge at the model to the last instant the word of that edge is captured
    function real valid_until(input integer dummy);
        valid_until = CLOCK_OUT_MIN + round_trip(0) + t_oh + INPUT_MIN - CAPTURE_HOLD - CLOCK_SKEW;
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : drive
            assign dq[8*lane +: 8] = dq_enable[lane] ? dq_out[8*lane +: 8] : 8'hzz;
        end
    endgenerate

    // command decode at each rising edge
    reg  [2:0] command;
    integer    slot;
    integer    i;
    reg [24:0] address;
    reg [31:0] word;
    real       now;

    function real since(input real then);
        since = now - then;
    endfunction

    function all_idle(input integer dummy);
        all_idle = !bank_open[0] && !bank_open[1] && !bank_open[2] && !bank_open[3];
    endfunction

    // a change from 0 to x counts as a rising edge, so only a real 1 starts the power-up wait
    always @(cke)
        if (cke === 1'b1 && cke_high_since < 0.0)
            cke_high_since = $realtime;

    always @(posedge clk) begin
        now = $realtime;
        if (edge_time >= 0.0) begin
            clock_period = now - edge_time;
            if (initialised && !power_down && clock_period < T_CK_MIN - 0.001)
                violation(V_CLOCK, "clock period below tCK minimum");
        end
        edge_time = now;
        cycle = cycle + 1;
        hold_armed = cke_high_since >= 0.0;

        pins_at_edge = pins;
        if (hold_armed && t_is > 0.0 && now - input_change < t_is)
            mixed("tIS", pins_settled, pins);

        // four-state check of the control pins
        if (cke_high_since >= 0.0 && ^{cke, ras_n, cas_n, we_n} === 1'bx)
            violation(V_UNKNOWN, "cke, ras_n, cas_n or we_n is X or Z");
        // a reset of the sdram domain alone leaves the part powered, so cke low while the testbench has paused
        // the refresh check is power-down with banks and contents kept. Any other cke low is a violation.
        power_down_exit = 1'b0;
        if (initialised && cke !== 1'b1 && refresh_check_paused) begin
            power_down = 1'b1;
        end else if (initialised && cke !== 1'b1) begin
            violation(V_CKE, "cke low after initialisation, power down is not used");
        end else if (power_down) begin
            power_down = 1'b0;
            power_down_exit = 1'b1;
            refresh_check_paused = 1'b0;
            refresh_due_from = now;
            $display("sdram %0d: power-down exit at %0t", CHANNEL, $time);
        end

        command = {ras_n, cas_n, we_n};
        if (cke !== 1'b1 || ^command === 1'bx)
            command = 3'b111;
        else if (command != 3'b111 && ^{ba, a} === 1'bx && !(command == 3'b010 && a[10] === 1'b1))
            violation(V_UNKNOWN, "bank or address is X or Z with a command");

        if (^dqm === 1'bx && initialised)
            violation(V_UNKNOWN, "dqm is X or Z");

        if (power_down_exit && command != 3'b111)
            violation(V_CKE, "command in the edge that exits power-down");

        // commands wait for tMRD and tRFC
        if (command != 3'b111) begin
            if (cycle - lmr_cycle < T_MRD_CK)
                violation(V_TMRD, "command inside tMRD after LOAD MODE REGISTER");
            if (since(last_ref) < t_rfc)
                violation(V_TRFC, "command inside tRFC after AUTO REFRESH");
            if (init_state == S_POWER && cke_high_since >= 0.0 && now - cke_high_since < t_init)
                violation(V_INIT, "command before the power-up wait has passed");
        end

        case (command)
            3'b011: begin
                command_count[C_ACT] = command_count[C_ACT] + 1;
                if (!initialised)
                    violation(V_INIT, "ACTIVE before initialisation completed");
                if (bank_open[ba])
                    violation(V_BANK_STATE, "ACTIVE to a bank that is already open");
                if (since(last_pre[ba]) < t_rp)
                    violation(V_TRP, "ACTIVE inside tRP after PRECHARGE");
                if (since(last_act[ba]) < t_rc)
                    violation(V_TRC, "ACTIVE inside tRC of the same bank");
                if (since(last_any_act) < t_rrd)
                    violation(V_TRRD, "ACTIVE inside tRRD of another bank");
                bank_open[ba] = 1'b1;
                bank_row[ba] = a;
                last_act[ba] = now;
                last_any_act = now;
            end

            3'b101, 3'b100: begin
                if (command == 3'b101)
                    command_count[C_READ] = command_count[C_READ] + 1;
                else
                    command_count[C_WRITE] = command_count[C_WRITE] + 1;
                if (!initialised)
                    violation(V_INIT, "READ or WRITE before initialisation completed");
                if (!bank_open[ba])
                    violation(V_BANK_STATE, "READ or WRITE to a bank that is not open");
                if (since(last_act[ba]) < t_rcd + trcd_extra * clock_period)
                    violation(V_TRCD, "READ or WRITE inside tRCD after ACTIVE");
                address = {bank_row[ba], ba, a[9:0]};

                // a new READ takes over from the burst in flight CL edges later, a WRITE at once
                for (i = (command == 3'b101) ? cas_latency : 1; i < 32; i = i + 1)
                    pipe_valid[(cycle + i) % 32] = 1'b0;

                if (command == 3'b101) begin
                    for (i = 0; i < burst_length; i = i + 1) begin
                        slot = (cycle + cas_latency + i) % 32;
                        pipe_valid[slot] = bank_open[ba];
                        pipe_address[slot] = {address[24:3], address[2:0] + i[2:0]};
                        pipe_bank[slot] = ba;
                    end
                end else begin
                    if (dq_enable != 4'h0)
                        violation(V_CONTENTION, "WRITE while the part drives read data");
                    if (^(dq & ~{{8{dqm[3]}}, {8{dqm[2]}}, {8{dqm[1]}}, {8{dqm[0]}}}) === 1'bx)
                        violation(V_UNKNOWN, "write data is X or Z in an unmasked byte");
                    for (i = 0; i < 4; i = i + 1)
                        if (dqm[i])
                            bytes_masked = bytes_masked + 1;
                    if (bank_open[ba])
                        mem_write(address, dq, dqm);
                    if (trace)
                        $display("sdram %0d %0t: WRITE %h data %h mask %h", CHANNEL, $time, address, dq, dqm);
                    words_written = words_written + 1;
                    last_write[ba] = now;
                end

                if (a[10]) begin
                    // auto precharge closes the bank after the burst or write recovery
                    bank_open[ba] = 1'b0;
                    last_pre[ba] = command == 3'b101 ? now + burst_length * clock_period : now + t_wr;
                end
            end

            3'b010: begin
                command_count[C_PRE] = command_count[C_PRE] + 1;
                for (i = 0; i < 4; i = i + 1)
                    if (a[10] || ba == i) begin
                        if (bank_open[i] && since(last_act[i]) < t_ras)
                            violation(V_TRAS, "PRECHARGE inside tRAS after ACTIVE");
                        if (bank_open[i] && since(last_write[i]) < t_wr)
                            violation(V_TWR, "PRECHARGE inside tWR after WRITE");
                        if (bank_open[i])
                            last_pre[i] = now;
                        bank_open[i] = 1'b0;
                        cut_burst(i);
                    end
                if (init_state == S_POWER) begin
                    if (!a[10])
                        violation(V_INIT, "first command is not PRECHARGE ALL");
                    init_state = S_PRECHARGED;
                    for (i = 0; i < 4; i = i + 1)
                        last_pre[i] = now;
                end
            end

            3'b001: begin
                command_count[C_REF] = command_count[C_REF] + 1;
                if (!all_idle(0))
                    violation(V_BANK_STATE, "AUTO REFRESH while a bank is open");
                for (i = 0; i < 4; i = i + 1)
                    if (since(last_pre[i]) < t_rp)
                        violation(V_TRP, "AUTO REFRESH inside tRP after PRECHARGE");
                if (init_state == S_POWER)
                    violation(V_INIT, "AUTO REFRESH before PRECHARGE ALL");
                else if (!initialised)
                    init_refreshes = init_refreshes + 1;

                // each refresh covers the next row of the internal counter
                if (initialised) begin
                    if (since(refresh_due_from) > t_ref_gap_max && !refresh_gap_reported && !refresh_check_paused)
                        violation(V_REFRESH, "gap between AUTO REFRESH commands above the maximum");
                    slot = refresh_total % ROWS;
                    if (ref_ring[slot] >= 0.0 && now - ref_ring[slot] > t_ref_window)
                        violation(V_REFRESH, "a row was not refreshed within the refresh window");
                    ref_ring[slot] = now;
                    refresh_total = refresh_total + 1;
                end
                refresh_gap_reported = 1'b0;
                last_ref = now;
                if (initialised)
                    refresh_due_from = now;
                check_ready;
            end

            3'b000: begin
                command_count[C_LMR] = command_count[C_LMR] + 1;
                if (!all_idle(0))
                    violation(V_BANK_STATE, "LOAD MODE REGISTER while a bank is open");
                if (init_state == S_POWER)
                    violation(V_INIT, "LOAD MODE REGISTER before PRECHARGE ALL");
                for (i = 0; i < 4; i = i + 1)
                    if (since(last_pre[i]) < t_rp)
                        violation(V_TRP, "LOAD MODE REGISTER inside tRP after PRECHARGE");
                if (ba != 2'b00 || a[12:10] != 3'b000 || a[8:7] != 2'b00)
                    violation(V_MODE, "mode register with reserved or extended bits set");
                if (a[2:0] != 3'b011 || a[3] != 1'b0)
                    violation(V_MODE, "mode register burst is not sequential BL8");
                if (a[6:4] != 3'b011)
                    violation(V_MODE, "mode register CAS latency is not 3");
                if (a[9] != 1'b1)
                    violation(V_MODE, "mode register write burst is not single location");
                burst_length = 1 << a[2:0];
                if (a[2:0] > 3)
                    burst_length = 8;
                cas_latency = a[6:4] == 2 ? 2 : 3;
                mode_set = 1'b1;
                if (refresh_check_paused) begin
                    refresh_check_paused = 1'b0;
                    refresh_due_from = now;
                end
                lmr_cycle = cycle;
                check_ready;
            end

            3'b110: begin
                command_count[C_BST] = command_count[C_BST] + 1;
                for (i = 0; i < 4; i = i + 1)
                    cut_burst(i);
            end

            default:
                command_count[C_NOP] = command_count[C_NOP] + 1;
        endcase

        // a refresh that is overdue is reported when it happens, not at the next refresh
        if (initialised && since(refresh_due_from) > t_ref_gap_max && !refresh_gap_reported &&
            !refresh_check_paused) begin
            refresh_gap_reported = 1'b1;
            violation(V_REFRESH, "no AUTO REFRESH within the maximum gap");
        end
        for (i = 0; i < 4; i = i + 1)
            if (bank_open[i] && since(last_act[i]) > T_RAS_MAX) begin
                violation(V_TRAS, "bank open longer than tRAS maximum");
                last_act[i] = now;
            end

        // dqm masks read data two edges later
        dqm_history[cycle % 4] = dqm;
        schedule_output;
        pipe_valid[cycle % 32] = 1'b0;
    end

    // precharge or burst stop ends the data of that bank after CL-1 edges
    task cut_burst(input integer bank);
        integer k;
        reg cut;
        begin
            cut = 1'b0;
            for (k = cas_latency; k < 32; k = k + 1)
                if (pipe_valid[(cycle + k) % 32] && pipe_bank[(cycle + k) % 32] == bank) begin
                    pipe_valid[(cycle + k) % 32] = 1'b0;
                    cut = 1'b1;
                end
            if (cut)
                bursts_cut = bursts_cut + 1;
        end
    endtask

    task check_ready;
        if (!initialised && init_state == S_PRECHARGED && mode_set && init_refreshes >= INIT_REFRESHES) begin
            initialised = 1'b1;
            init_state = S_READY;
            refresh_due_from = now;
            $display("sdram %0d: initialised at %0t", CHANNEL, $time);
        end
    endtask

    // data for the next edge is valid from tAC after this edge, the old word is held for tOH
    task schedule_output;
        integer next_slot;
        integer k;
        begin
            // a forked task takes its arguments only when it starts, so they stay unchanged until the next edge
            scheduled_value = next_value;
            scheduled_enable = next_enable;
            next_slot = (cycle + 1) % 32;
            next_enable = 4'h0;
            next_value = 32'h0;
            if (pipe_valid[next_slot]) begin
                next_value = mem_read(pipe_address[next_slot]);
                if (first_read_cycle < 0)
                    first_read_cycle = cycle + 1;
                last_read_cycle = cycle + 1;
                for (k = 0; k < 4; k = k + 1)
                    next_enable[k] = !dqm_history[(cycle + 3) % 4][k];
                words_read = words_read + 1;
            end
            if (next_enable != 4'h0 || scheduled_enable != 4'h0)
                fork
                    drive_word(next_value, next_enable, scheduled_value, scheduled_enable);
                join_none
        end
    endtask

    // the corrupted word inverts every bit of the arriving word, or of the departing one at the end of a
    // burst. Both simulators get the inverted word, so a capture outside the window is a definite error.
    task automatic drive_word(input [31:0] value, input [3:0] enable, input [31:0] previous,
                              input [3:0] previous_enable);
        real ending;
        real starting;
        begin
            ending = valid_until(0);
            starting = valid_from(0);
            #(ending);
            dq_out = (enable != 4'h0) ? ~value : ~previous;
            dq_enable = enable | previous_enable;
            #(starting - ending);
            dq_out = window_zero ? ~value : value;
            dq_enable = enable;
        end
    endtask

    // bus contention while the part drives
`ifndef VERILATOR
    always @(negedge clk)
        if (dq_enable != 4'h0)
            for (i = 0; i < 4; i = i + 1)
                if (dq_enable[i] && dq[8*i +: 8] !== dq_out[8*i +: 8])
                    violation(V_CONTENTION, "dq driven by the controller while the part drives read data");
`endif

    // share of the cycles from the first to the last read word that carried read data
    function real read_efficiency(input integer dummy);
        read_efficiency = (last_read_cycle > first_read_cycle) ?
            100.0 * words_read / (last_read_cycle - first_read_cycle + 1) : 0.0;
    endfunction

    // report
    task report;
        begin
            $display("sdram %0d: %0d ACT, %0d READ, %0d WRITE, %0d PRE, %0d REF, %0d LMR, %0d BST, %0d words read, %0d words written, %0d bytes masked, %0d bursts cut, %0d violations",
                     CHANNEL, command_count[C_ACT], command_count[C_READ], command_count[C_WRITE],
                     command_count[C_PRE], command_count[C_REF], command_count[C_LMR], command_count[C_BST],
                     words_read, words_written, bytes_masked, bursts_cut, violations);
        end
    endtask

endmodule
