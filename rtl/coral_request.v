module coral_request (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         port_enable,
  input  wire         scan_en,
  input  wire         req_valid,
  output wire         req_ready,
  input  wire         req_cfg,
  input  wire [5:0]   req_id,
  input  wire [19:0]  req_handle,
  input  wire [31:0]  req_mask,
  // bits 1:0 of a lane offset are ignored except in a configuration value
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [511:0] req_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         sweep_next,
  input  wire         pop,
  output wire         head_valid,
  output wire         head_cfg,
  output wire [5:0]   head_id,
  output wire [19:0]  head_handle,
  output wire [31:0]  head_mask,
  output wire [447:0] head_offset,
  output wire [47:0]  head_value
);

  reg        ready_q;
  reg [1:0]  count;
  reg        write_ptr;
  reg        read_ptr;
  reg        cfg0;
  reg        cfg1;
  reg [5:0]  id0;
  reg [5:0]  id1;
  reg [19:0] handle0;
  reg [19:0] handle1;
  reg [5:0]  low0;
  reg [5:0]  low1;

  wire       accept;
  wire       write0;
  wire       write1;
  wire       load0;
  wire       load1;
  wire [1:0] count_next;
  wire [5:0] low_in;
  wire [5:0] head_low;

  assign req_ready = ready_q & port_enable;
  assign accept = req_valid & req_ready;
  assign write0 = accept & ~write_ptr;
  assign write1 = accept & write_ptr;
  // While the buffer is ready its write entry is free (ready means at most one entry is held, and that one is at the
  // read pointer), so that entry's lane registers load on every ready cycle and an unaccepted load stays outside the
  // count. Their clock gates are thus enabled from registers, not from req_valid: the gates sit ahead of their
  // subtrees and are clocked early, which left no time for the input budget of req_valid.
  assign load0 = req_ready & ~write_ptr;
  assign load1 = req_ready & write_ptr;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign low_in = {req_offset[33:32], req_offset[17:16], req_offset[1:0]};

  // occupancy and ready
  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      ready_q <= ~sweep_next & ~count_next[1];
      count <= count_next;
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
    end
  end

  // request fields
  always @(posedge clk) begin
    if (write0) begin
      cfg0 <= req_cfg;
      id0 <= req_id;
      handle0 <= req_handle;
      low0 <= low_in;
    end
    if (write1) begin
      cfg1 <= req_cfg;
      id1 <= req_id;
      handle1 <= req_handle;
      low1 <= low_in;
    end
  end

  // lane registers
  genvar group;
  genvar lane;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire         entry0_clk;
      wire         entry1_clk;
      wire [111:0] offset_in;
      reg  [7:0]   mask0;
      reg  [7:0]   mask1;
      reg  [111:0] offset0;
      reg  [111:0] offset1;

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        assign offset_in[14*lane +: 14] = req_offset[16*(8*group+lane)+2 +: 14];
      end

      coral_clock_gate u_cg_entry0 (
        .clk(clk),
        .enable(load0),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
      );

      coral_clock_gate u_cg_entry1 (
        .clk(clk),
        .enable(load1),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
      );

      always @(posedge entry0_clk) begin
        mask0 <= req_mask[8*group +: 8];
        offset0 <= offset_in;
      end

      always @(posedge entry1_clk) begin
        mask1 <= req_mask[8*group +: 8];
        offset1 <= offset_in;
      end

      assign head_mask[8*group +: 8] = read_ptr ? mask1 : mask0;
      assign head_offset[112*group +: 112] = read_ptr ? offset1 : offset0;
    end
  endgenerate

  // head of the buffer
  assign head_valid = |count;
  assign head_cfg = read_ptr ? cfg1 : cfg0;
  assign head_id = read_ptr ? id1 : id0;
  assign head_handle = read_ptr ? handle1 : handle0;
  assign head_low = read_ptr ? low1 : low0;
  assign head_value = {head_offset[41:28], head_low[5:4], head_offset[27:14], head_low[3:2], head_offset[13:0], head_low[1:0]};

endmodule
