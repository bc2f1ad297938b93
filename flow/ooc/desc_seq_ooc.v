module desc_seq_ooc (
    input  wire        clk,
    input  wire        rst_in,
    input  wire [3:0]  job_ready_in,
    input  wire [3:0]  job_done_in,
    input  wire [3:0]  job_done_buffer_in,
    input  wire [3:0]  job_done_last_in,
    input  wire [3:0]  idle_in,
    input  wire [3:0]  err_valid_in,
    input  wire [31:0] err_code_in,
    input  wire [63:0] err_tile_in,
    input  wire [99:0] err_desc_addr_in,
    input  wire [3:0]  abort_done_in,
    input  wire [3:0]  stall_result_in,
    input  wire [3:0]  stall_engine_in,
    input  wire [3:0]  sdram_ready_in,
    input  wire        aux_cmd_ready_in,
    input  wire        aux_ret_valid_in,
    input  wire [31:0] aux_ret_data_in,
    input  wire [3:0]  buf_state_in,
    input  wire [15:0] buf_seq_in,
    input  wire [17:0] buf_blocks_in,
    input  wire        sreg_en_in,
    input  wire        sreg_we_in,
    input  wire [7:0]  sreg_addr_in,
    input  wire [31:0] sreg_wdata_in,
    input  wire        session_abort_in,
    input  wire        link_abort_in,
    input  wire        free_waiting_in,
    input  wire        host_err_valid_in,
    input  wire [7:0]  host_err_code_in,
    input  wire [2:0]  host_err_channel_in,
    input  wire        evt_ready_in,
    input  wire        top1_free_in,
    output reg  [3:0]  job_valid_out,
    output reg  [24:0] job_base_out,
    output reg  [15:0] job_rows_out,
    output reg  [8:0]  job_blocks_out,
    output reg  [43:0] job_tiles_out,
    output reg  [31:0] job_pack_tag_out,
    output reg  [31:0] job_result_tag_out,
    output reg         job_buffer_out,
    output reg         job_last_use_out,
    output reg  [24:0] job_desc_addr_out,
    output reg         job_top1_out,
    output reg  [1:0]  job_entry_out,
    output reg         abort_out,
    output reg         aux_cmd_valid_out,
    output reg  [63:0] aux_cmd_data_out,
    output reg         aux_ret_ready_out,
    output reg  [1:0]  buf_release_out,
    output reg  [31:0] sreg_rdata_out,
    output reg         host_err_ready_out,
    output reg         frames_owed_out,
    output reg         evt_valid_out,
    output reg  [7:0]  evt_type_out,
    output reg  [2:0]  evt_len_out,
    output reg  [31:0] evt_data0_out,
    output reg  [31:0] evt_data1_out,
    output reg  [31:0] evt_data2_out,
    output reg  [31:0] evt_data3_out,
    output reg         log_valid_out,
    output reg  [7:0]  log_code_out,
    output reg  [31:0] log_addr_out,
    output reg  [2:0]  log_channel_out,
    output reg  [15:0] log_tile_out,
    output reg         top1_alloc_out,
    output reg  [1:0]  top1_alloc_entry_out,
    output reg  [3:0]  top1_alloc_mask_out,
    output reg  [31:0] top1_alloc_tag_out,
    output reg         running_out,
    output reg         halted_out
);

    // inputs
    reg        rst;
    reg [3:0]  job_ready;
    reg [3:0]  job_done;
    reg [3:0]  job_done_buffer;
    reg [3:0]  job_done_last;
    reg [3:0]  idle;
    reg [3:0]  err_valid;
    reg [31:0] err_code;
    reg [63:0] err_tile;
    reg [99:0] err_desc_addr;
    reg [3:0]  abort_done;
    reg [3:0]  stall_result;
    reg [3:0]  stall_engine;
    reg [3:0]  sdram_ready;
    reg        aux_cmd_ready;
    reg        aux_ret_valid;
    reg [31:0] aux_ret_data;
    reg [3:0]  buf_state;
    reg [15:0] buf_seq;
    reg [17:0] buf_blocks;
    reg        sreg_en;
    reg        sreg_we;
    reg [7:0]  sreg_addr;
    reg [31:0] sreg_wdata;
    reg        session_abort;
    reg        link_abort;
    reg        free_waiting;
    reg        host_err_valid;
    reg [7:0]  host_err_code;
    reg [2:0]  host_err_channel;
    reg        evt_ready;
    reg        top1_free;

    always @(posedge clk) begin
        rst <= rst_in;
        job_ready <= job_ready_in;
        job_done <= job_done_in;
        job_done_buffer <= job_done_buffer_in;
        job_done_last <= job_done_last_in;
        idle <= idle_in;
        err_valid <= err_valid_in;
        err_code <= err_code_in;
        err_tile <= err_tile_in;
        err_desc_addr <= err_desc_addr_in;
        abort_done <= abort_done_in;
        stall_result <= stall_result_in;
        stall_engine <= stall_engine_in;
        sdram_ready <= sdram_ready_in;
        aux_cmd_ready <= aux_cmd_ready_in;
        aux_ret_valid <= aux_ret_valid_in;
        aux_ret_data <= aux_ret_data_in;
        buf_state <= buf_state_in;
        buf_seq <= buf_seq_in;
        buf_blocks <= buf_blocks_in;
        sreg_en <= sreg_en_in;
        sreg_we <= sreg_we_in;
        sreg_addr <= sreg_addr_in;
        sreg_wdata <= sreg_wdata_in;
        session_abort <= session_abort_in;
        link_abort <= link_abort_in;
        free_waiting <= free_waiting_in;
        host_err_valid <= host_err_valid_in;
        host_err_code <= host_err_code_in;
        host_err_channel <= host_err_channel_in;
        evt_ready <= evt_ready_in;
        top1_free <= top1_free_in;
    end

    wire [3:0]  job_valid;
    wire [24:0] job_base;
    wire [15:0] job_rows;
    wire [8:0]  job_blocks;
    wire [43:0] job_tiles;
    wire [31:0] job_pack_tag;
    wire [31:0] job_result_tag;
    wire        job_buffer;
    wire        job_last_use;
    wire [24:0] job_desc_addr;
    wire        job_top1;
    wire [1:0]  job_entry;
    wire        abort;
    wire        aux_cmd_valid;
    wire [63:0] aux_cmd_data;
    wire        aux_ret_ready;
    wire [1:0]  buf_release;
    wire [31:0] sreg_rdata;
    wire        host_err_ready;
    wire        frames_owed;
    wire        evt_valid;
    wire [7:0]  evt_type;
    wire [2:0]  evt_len;
    wire [31:0] evt_data0;
    wire [31:0] evt_data1;
    wire [31:0] evt_data2;
    wire [31:0] evt_data3;
    wire        log_valid;
    wire [7:0]  log_code;
    wire [31:0] log_addr;
    wire [2:0]  log_channel;
    wire [15:0] log_tile;
    wire        top1_alloc;
    wire [1:0]  top1_alloc_entry;
    wire [3:0]  top1_alloc_mask;
    wire [31:0] top1_alloc_tag;
    wire        running;
    wire        halted;

    desc_seq sequencer (
        .clk(clk), .rst(rst), .job_ready(job_ready), .job_done(job_done), .job_done_buffer(job_done_buffer),
        .job_done_last(job_done_last), .idle(idle), .err_valid(err_valid), .err_code(err_code),
        .err_tile(err_tile), .err_desc_addr(err_desc_addr), .abort_done(abort_done),
        .stall_result(stall_result), .stall_engine(stall_engine), .sdram_ready(sdram_ready),
        .aux_cmd_ready(aux_cmd_ready), .aux_ret_valid(aux_ret_valid), .aux_ret_data(aux_ret_data),
        .buf_state(buf_state), .buf_seq(buf_seq), .buf_blocks(buf_blocks), .free_waiting(free_waiting),
        .sreg_en(sreg_en),
        .sreg_we(sreg_we), .sreg_addr(sreg_addr), .sreg_wdata(sreg_wdata), .session_abort(session_abort),
        .link_abort(link_abort), .host_err_valid(host_err_valid), .host_err_ready(host_err_ready),
        .host_err_code(host_err_code), .host_err_channel(host_err_channel), .frames_owed(frames_owed),
        .evt_ready(evt_ready), .top1_free(top1_free), .job_valid(job_valid), .job_base(job_base),
        .job_rows(job_rows), .job_blocks(job_blocks), .job_tiles(job_tiles), .job_pack_tag(job_pack_tag),
        .job_result_tag(job_result_tag), .job_buffer(job_buffer), .job_last_use(job_last_use),
        .job_desc_addr(job_desc_addr), .job_top1(job_top1), .job_entry(job_entry), .abort(abort),
        .aux_cmd_valid(aux_cmd_valid), .aux_cmd_data(aux_cmd_data), .aux_ret_ready(aux_ret_ready),
        .buf_release(buf_release), .sreg_rdata(sreg_rdata), .evt_valid(evt_valid), .evt_type(evt_type),
        .evt_len(evt_len), .evt_data0(evt_data0), .evt_data1(evt_data1), .evt_data2(evt_data2),
        .evt_data3(evt_data3), .log_valid(log_valid), .log_code(log_code), .log_addr(log_addr),
        .log_channel(log_channel), .log_tile(log_tile), .top1_alloc(top1_alloc),
        .top1_alloc_entry(top1_alloc_entry), .top1_alloc_mask(top1_alloc_mask),
        .top1_alloc_tag(top1_alloc_tag), .running(running), .halted(halted)
    );

    // outputs
    always @(posedge clk) begin
        job_valid_out <= job_valid;
        job_base_out <= job_base;
        job_rows_out <= job_rows;
        job_blocks_out <= job_blocks;
        job_tiles_out <= job_tiles;
        job_pack_tag_out <= job_pack_tag;
        job_result_tag_out <= job_result_tag;
        job_buffer_out <= job_buffer;
        job_last_use_out <= job_last_use;
        job_desc_addr_out <= job_desc_addr;
        job_top1_out <= job_top1;
        job_entry_out <= job_entry;
        abort_out <= abort;
        aux_cmd_valid_out <= aux_cmd_valid;
        aux_cmd_data_out <= aux_cmd_data;
        aux_ret_ready_out <= aux_ret_ready;
        buf_release_out <= buf_release;
        sreg_rdata_out <= sreg_rdata;
        host_err_ready_out <= host_err_ready;
        frames_owed_out <= frames_owed;
        evt_valid_out <= evt_valid;
        evt_type_out <= evt_type;
        evt_len_out <= evt_len;
        evt_data0_out <= evt_data0;
        evt_data1_out <= evt_data1;
        evt_data2_out <= evt_data2;
        evt_data3_out <= evt_data3;
        log_valid_out <= log_valid;
        log_code_out <= log_code;
        log_addr_out <= log_addr;
        log_channel_out <= log_channel;
        log_tile_out <= log_tile;
        top1_alloc_out <= top1_alloc;
        top1_alloc_entry_out <= top1_alloc_entry;
        top1_alloc_mask_out <= top1_alloc_mask;
        top1_alloc_tag_out <= top1_alloc_tag;
        running_out <= running;
        halted_out <= halted;
    end

endmodule
