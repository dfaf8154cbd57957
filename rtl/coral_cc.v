module coral_cc #(
  parameter DWORDS_PER_PASS = 16
) (
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          req_valid,
  output wire          req_ready,
  input  wire          req_cfg,
  input  wire [5:0]    req_id,
  input  wire [19:0]   req_handle,
  input  wire [31:0]   req_mask,
  input  wire [511:0]  req_offset,
  output wire          rsp_valid,
  output wire          rsp_cfg,
  output wire          rsp_err,
  output wire [5:0]    rsp_id,
  output wire [1023:0] rsp_data,
  input  wire          mem_clk,
  input  wire          mem_rst_n,
  output wire          mem_req_valid,
  input  wire          mem_req_ready,
  output wire [41:0]   mem_req_addr,
  input  wire          mem_rsp_valid,
  output wire          mem_rsp_ready,
  input  wire [255:0]  mem_rsp_data,
  input  wire          scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]   scan_out
);

  localparam DWORD_BITS = (DWORDS_PER_PASS == 16) ? 4 : 3;
  localparam REL_BITS = 15 - DWORD_BITS;

  // resets
  wire core_port_enable;
  wire core_reset_n;
  wire mem_port_enable;
  wire mem_reset_n;

  coral_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_pin_n(core_rst_n),
    .port_enable(core_port_enable),
    .reset_n(core_reset_n)
  );

  coral_reset_sync u_mem_reset_sync (
    .clk(mem_clk),
    .reset_pin_n(mem_rst_n),
    .port_enable(mem_port_enable),
    .reset_n(mem_reset_n)
  );

  // configuration
  wire         cfg_write;
  wire [41:0]  table_base;
  wire [20:0]  table_size;
  wire         enable;
  wire         sweeping;
  wire         sweep_tags;
  wire [7:0]   sweep_index;
  wire         sweep_next;

  // request buffer
  wire         head_valid;
  wire         head_cfg;
  wire [5:0]   head_id;
  wire [19:0]  head_handle;
  wire [31:0]  head_mask;
  wire [447:0] head_offset;
  wire [47:0]  head_value;
  wire         head_pop;

  // descriptor stage
  wire         desc_ram0_enable;
  wire         desc_ram0_write;
  wire [7:0]   desc_ram0_address;
  wire [127:0] desc_ram0_write_data;
  wire [127:0] desc_ram0_read_data;
  wire         desc_ram1_enable;
  wire         desc_ram1_write;
  wire [7:0]   desc_ram1_address;
  wire [127:0] desc_ram1_write_data;
  wire [127:0] desc_ram1_read_data;
  wire         dc_valid;
  wire         dc_cfg;
  wire         dc_err;
  wire [5:0]   dc_id;
  wire [41:0]  dc_base_line;
  wire [31:0]  dc_active;
  wire [479:0] dc_sum;
  wire         desc_miss;
  wire [17:0]  desc_miss_index;

  // address stage and skid buffer
  wire                     skid_full;
  wire                     skid_valid;
  wire                     skid_cfg;
  wire                     skid_err;
  wire                     skid_noread;
  wire [5:0]               skid_id;
  wire [41:0]              skid_base_line;
  wire [32*REL_BITS-1:0]   skid_rel;
  wire [32*DWORD_BITS-1:0] skid_dword;
  wire [31:0]              skid_active;
  wire [REL_BITS-1:0]      skid_first_line;
  wire [31:0]              skid_first_match;
  wire                     skid_pop;
  wire                     skid_busy;

  // replay loop
  wire                     loop_advance;
  wire                     loop_busy;
  wire                     pass_valid;
  wire [41:0]              pass_line;
  wire                     pass_half;
  wire [31:0]              pass_match;
  wire [32*DWORD_BITS-1:0] pass_dword;
  wire                     pass_first;
  wire                     pass_last;
  wire [5:0]               pass_id;
  wire                     pass_cfg;
  wire                     pass_err;
  wire                     pass_noread;

  // tag and data stages
  wire                         tag_enable;
  wire                         tag_write;
  wire [5:0]                   tag_address;
  wire [255:0]                 tag_write_data;
  wire [255:0]                 tag_read_data;
  wire [3:0]                   bank_enable;
  wire                         bank_write;
  wire [7:0]                   bank_address;
  wire [127:0]                 bank0_read_data;
  wire [127:0]                 bank1_read_data;
  wire [127:0]                 bank2_read_data;
  wire [127:0]                 bank3_read_data;
  wire                         data_miss;
  wire [41:0]                  data_miss_line;
  wire                         xb_commit;
  wire                         xb_first;
  wire                         xb_last;
  wire [31:0]                  xb_match;
  wire [32*DWORDS_PER_PASS-1:0] xb_select;
  wire                         xb_half;
  wire [5:0]                   xb_id;
  wire                         xb_cfg;
  wire                         xb_err;
  wire                         tag_busy;
  wire [1023:0]                lane_data;

  // fills
  wire         fill_request;
  wire [41:0]  fill_address;
  wire         fill_ack;
  wire [511:0] fill_data;
  wire         data_fill_done;
  wire [4:0]   desc_fill_done;
  wire         miss_idle;
  wire         downstream_idle;

  assign downstream_idle = ~skid_busy & ~loop_busy & ~tag_busy & miss_idle;

  coral_config u_config (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .cfg_write(cfg_write),
    .cfg_op(head_handle[1:0]),
    .cfg_value(head_value),
    .table_base(table_base),
    .table_size(table_size),
    .enable(enable),
    .sweeping(sweeping),
    .sweep_tags(sweep_tags),
    .sweep_index(sweep_index),
    .sweep_next(sweep_next)
  );

  coral_request u_request (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_cfg(req_cfg),
    .req_id(req_id),
    .req_handle(req_handle),
    .req_mask(req_mask),
    .req_offset(req_offset),
    .sweep_next(sweep_next),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_cfg(head_cfg),
    .head_id(head_id),
    .head_handle(head_handle),
    .head_mask(head_mask),
    .head_offset(head_offset),
    .head_value(head_value)
  );

  coral_desc u_desc (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_cfg(head_cfg),
    .head_id(head_id),
    .head_handle(head_handle),
    .head_mask(head_mask),
    .head_offset(head_offset),
    .pop(head_pop),
    .cfg_write(cfg_write),
    .enable(enable),
    .table_size(table_size),
    .downstream_idle(downstream_idle),
    .sweeping(sweeping),
    .sweep_index(sweep_index),
    .skid_full(skid_full),
    .fill_done(desc_fill_done),
    .fill_data(fill_data),
    .ram0_enable(desc_ram0_enable),
    .ram0_write(desc_ram0_write),
    .ram0_address(desc_ram0_address),
    .ram0_write_data(desc_ram0_write_data),
    .ram0_read_data(desc_ram0_read_data),
    .ram1_enable(desc_ram1_enable),
    .ram1_write(desc_ram1_write),
    .ram1_address(desc_ram1_address),
    .ram1_write_data(desc_ram1_write_data),
    .ram1_read_data(desc_ram1_read_data),
    .dc_valid(dc_valid),
    .dc_cfg(dc_cfg),
    .dc_err(dc_err),
    .dc_id(dc_id),
    .dc_base_line(dc_base_line),
    .dc_active(dc_active),
    .dc_sum(dc_sum),
    .miss(desc_miss),
    .miss_index(desc_miss_index)
  );

  coral_sram_256x128 u_desc_ram0 (
    .clk(core_clk),
    .enable(desc_ram0_enable),
    .write(desc_ram0_write),
    .address(desc_ram0_address),
    .write_data(desc_ram0_write_data),
    .read_data(desc_ram0_read_data)
  );

  coral_sram_256x128 u_desc_ram1 (
    .clk(core_clk),
    .enable(desc_ram1_enable),
    .write(desc_ram1_write),
    .address(desc_ram1_address),
    .write_data(desc_ram1_write_data),
    .read_data(desc_ram1_read_data)
  );

  coral_address #(
    .DWORDS_PER_PASS(DWORDS_PER_PASS)
  ) u_address (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .dc_valid(dc_valid),
    .dc_cfg(dc_cfg),
    .dc_err(dc_err),
    .dc_id(dc_id),
    .dc_base_line(dc_base_line),
    .dc_active(dc_active),
    .dc_sum(dc_sum),
    .skid_full(skid_full),
    .pop(skid_pop),
    .head_valid(skid_valid),
    .head_cfg(skid_cfg),
    .head_err(skid_err),
    .head_noread(skid_noread),
    .head_id(skid_id),
    .head_base_line(skid_base_line),
    .head_rel(skid_rel),
    .head_dword(skid_dword),
    .head_active(skid_active),
    .head_first_line(skid_first_line),
    .head_first_match(skid_first_match),
    .busy(skid_busy)
  );

  coral_replay_loop #(
    .DWORDS_PER_PASS(DWORDS_PER_PASS)
  ) u_replay_loop (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .advance(loop_advance),
    .head_valid(skid_valid),
    .head_cfg(skid_cfg),
    .head_err(skid_err),
    .head_noread(skid_noread),
    .head_id(skid_id),
    .head_base_line(skid_base_line),
    .head_rel(skid_rel),
    .head_dword(skid_dword),
    .head_active(skid_active),
    .head_first_line(skid_first_line),
    .head_first_match(skid_first_match),
    .pop(skid_pop),
    .busy(loop_busy),
    .pass_valid(pass_valid),
    .pass_line(pass_line),
    .pass_half(pass_half),
    .pass_match(pass_match),
    .pass_dword(pass_dword),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pass_id(pass_id),
    .pass_cfg(pass_cfg),
    .pass_err(pass_err),
    .pass_noread(pass_noread)
  );

  coral_tag #(
    .DWORDS_PER_PASS(DWORDS_PER_PASS)
  ) u_tag (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .pass_valid(pass_valid),
    .pass_line(pass_line),
    .pass_half(pass_half),
    .pass_match(pass_match),
    .pass_dword(pass_dword),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .pass_id(pass_id),
    .pass_cfg(pass_cfg),
    .pass_err(pass_err),
    .pass_noread(pass_noread),
    .advance(loop_advance),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_address(tag_address),
    .tag_write_data(tag_write_data),
    .tag_read_data(tag_read_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .sweeping(sweeping),
    .sweep_tags(sweep_tags),
    .sweep_index(sweep_index),
    .fill_done(data_fill_done),
    .miss(data_miss),
    .miss_line(data_miss_line),
    .xb_commit(xb_commit),
    .xb_first(xb_first),
    .xb_last(xb_last),
    .xb_match(xb_match),
    .xb_select(xb_select),
    .xb_half(xb_half),
    .xb_id(xb_id),
    .xb_cfg(xb_cfg),
    .xb_err(xb_err),
    .busy(tag_busy)
  );

  coral_sram_64x256 u_tag_ram (
    .clk(core_clk),
    .enable(tag_enable),
    .write(tag_write),
    .address(tag_address),
    .write_data(tag_write_data),
    .read_data(tag_read_data)
  );

  coral_sram_256x128 u_bank0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(fill_data[127:0]),
    .read_data(bank0_read_data)
  );

  coral_sram_256x128 u_bank1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(fill_data[255:128]),
    .read_data(bank1_read_data)
  );

  coral_sram_256x128 u_bank2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(bank_write),
    .address(bank_address),
    .write_data(fill_data[383:256]),
    .read_data(bank2_read_data)
  );

  coral_sram_256x128 u_bank3 (
    .clk(core_clk),
    .enable(bank_enable[3]),
    .write(bank_write),
    .address(bank_address),
    .write_data(fill_data[511:384]),
    .read_data(bank3_read_data)
  );

  coral_crossbar #(
    .DWORDS_PER_PASS(DWORDS_PER_PASS)
  ) u_crossbar (
    .bank0_data(bank0_read_data),
    .bank1_data(bank1_read_data),
    .bank2_data(bank2_read_data),
    .bank3_data(bank3_read_data),
    .half(xb_half),
    .select(xb_select),
    .lane_data(lane_data)
  );

  coral_collector u_collector (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .commit(xb_commit),
    .first(xb_first),
    .last(xb_last),
    .match(xb_match),
    .id(xb_id),
    .cfg(xb_cfg),
    .err(xb_err),
    .rsp_valid(rsp_valid),
    .rsp_cfg(rsp_cfg),
    .rsp_err(rsp_err),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data)
  );

  coral_miss u_miss (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .data_miss(data_miss),
    .data_line(data_miss_line),
    .desc_miss(desc_miss),
    .desc_index(desc_miss_index),
    .downstream_idle(~skid_busy & ~loop_busy & ~tag_busy),
    .table_base(table_base),
    .fill_ack(fill_ack),
    .fill_request(fill_request),
    .fill_address(fill_address),
    .data_fill_done(data_fill_done),
    .desc_fill_done(desc_fill_done),
    .idle(miss_idle)
  );

  coral_mem_port u_mem_port (
    .clk(mem_clk),
    .reset_n(mem_reset_n),
    .port_enable(mem_port_enable),
    .fill_request(fill_request),
    .fill_address(fill_address),
    .core_reset_n(core_reset_n),
    .core_sweeping(sweeping),
    .fill_ack(fill_ack),
    .fill_data(fill_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data)
  );

  assign scan_out = 16'd0;

endmodule
