module coral_address #(
  parameter DWORDS_PER_PASS = 16,
  parameter DWORD_BITS = (DWORDS_PER_PASS == 16) ? 4 : 3,
  parameter REL_BITS = 15 - DWORD_BITS
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire                     scan_en,
  input  wire                     dc_valid,
  input  wire                     dc_cfg,
  input  wire                     dc_err,
  input  wire [5:0]               dc_id,
  input  wire [41:0]              dc_base_line,
  input  wire [31:0]              dc_active,
  input  wire [479:0]             dc_sum,
  output wire                     skid_full,
  input  wire                     pop,
  output wire                     head_valid,
  output wire                     head_cfg,
  output wire                     head_err,
  output wire                     head_noread,
  output wire [5:0]               head_id,
  output wire [41:0]              head_base_line,
  output wire [32*REL_BITS-1:0]   head_rel,
  output wire [32*DWORD_BITS-1:0] head_dword,
  output wire [31:0]              head_active,
  output wire [REL_BITS-1:0]      head_first_line,
  output wire [31:0]              head_first_match,
  output wire                     busy
);

  reg  [1:0]              count;
  reg                     full_q;
  reg                     write_ptr;
  reg                     read_ptr;

  wire                    push;
  wire                    write0;
  wire                    write1;
  wire [1:0]              count_next;
  wire [31:0]             active;
  wire [31:0]             leader_match;
  wire [32*REL_BITS-1:0]  rel;
  wire [32*DWORD_BITS-1:0] dword;
  wire                    noread;
  wire [REL_BITS-1:0]     leader_line;
  wire [REL_BITS-1:0]     first_line;

  assign push = dc_valid & ~full_q;
  assign write0 = push & ~write_ptr;
  assign write1 = push & write_ptr;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // per-lane line and dword
  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      wire [14:0] sum;

      assign sum = dc_sum[15*lane +: 15];
      assign active[lane] = dc_active[lane];
      assign rel[REL_BITS*lane +: REL_BITS] = sum[14:DWORD_BITS];
      assign dword[DWORD_BITS*lane +: DWORD_BITS] = sum[DWORD_BITS-1:0];
    end
  endgenerate

  // line of the first active lane, by a tree of two-way selects: each node takes its lower half's line when that half
  // has an active lane. The selects are ORs of the active bits and settle while the lines pass the levels above, so
  // the tree is five selects deep after the sum registers, where a one-hot pick of the lowest lane would first wait for
  // its prefix.
  genvar level;
  genvar node;
  generate
    for (level = 0; level <= 5; level = level + 1) begin : g_first
      wire [(32 >> level)-1:0]          any;
      wire [(32 >> level)*REL_BITS-1:0] line;

      for (node = 0; node < (32 >> level); node = node + 1) begin : g_node
        if (level == 0) begin : g_leaf
          assign any[node] = active[node];
          assign line[REL_BITS*node +: REL_BITS] = rel[REL_BITS*node +: REL_BITS];
        end else begin : g_pick
          assign any[node] = g_first[level-1].any[2*node] | g_first[level-1].any[2*node+1];
          assign line[REL_BITS*node +: REL_BITS] = g_first[level-1].any[2*node]
                                                   ? g_first[level-1].line[REL_BITS*2*node +: REL_BITS]
                                                   : g_first[level-1].line[REL_BITS*(2*node+1) +: REL_BITS];
        end
      end
    end
  endgenerate

  // A lane that matches is active, so the compare takes the tree's line as it is; the registered line is zero when no
  // lane is active.
  assign leader_line = g_first[5].line;
  assign first_line = leader_line & {REL_BITS{g_first[5].any[0]}};

  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_match
      assign leader_match[lane] = active[lane] & (rel[REL_BITS*lane +: REL_BITS] == leader_line);
    end
  endgenerate

  assign noread = ~|active;

  // skid buffer
  always @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      full_q <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count_next;
      full_q <= count_next[1];
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
    end
  end

  reg                cfg0;
  reg                cfg1;
  reg                err0;
  reg                err1;
  reg                noread0;
  reg                noread1;
  reg [5:0]          id0;
  reg [5:0]          id1;
  reg [41:0]         base_line0;
  reg [41:0]         base_line1;
  reg [REL_BITS-1:0] first_line0;
  reg [REL_BITS-1:0] first_line1;

  always @(posedge clk) begin
    if (write0) begin
      cfg0 <= dc_cfg;
      err0 <= dc_err;
      noread0 <= noread;
      id0 <= dc_id;
      base_line0 <= dc_base_line;
      first_line0 <= first_line;
    end
    if (write1) begin
      cfg1 <= dc_cfg;
      err1 <= dc_err;
      noread1 <= noread;
      id1 <= dc_id;
      base_line1 <= dc_base_line;
      first_line1 <= first_line;
    end
  end

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      localparam REL_GROUP = 8 * REL_BITS;
      localparam DWORD_GROUP = 8 * DWORD_BITS;

      wire                   entry0_clk;
      wire                   entry1_clk;
      reg  [REL_GROUP-1:0]   rel0;
      reg  [REL_GROUP-1:0]   rel1;
      reg  [DWORD_GROUP-1:0] dword0;
      reg  [DWORD_GROUP-1:0] dword1;
      reg  [7:0]             active0;
      reg  [7:0]             active1;
      reg  [7:0]             match0;
      reg  [7:0]             match1;

      coral_clock_gate u_cg_entry0 (
        .clk(clk),
        .enable(write0),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
      );

      coral_clock_gate u_cg_entry1 (
        .clk(clk),
        .enable(write1),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
      );

      always @(posedge entry0_clk) begin
        rel0 <= rel[REL_GROUP*group +: REL_GROUP];
        dword0 <= dword[DWORD_GROUP*group +: DWORD_GROUP];
        active0 <= active[8*group +: 8];
        match0 <= leader_match[8*group +: 8];
      end

      always @(posedge entry1_clk) begin
        rel1 <= rel[REL_GROUP*group +: REL_GROUP];
        dword1 <= dword[DWORD_GROUP*group +: DWORD_GROUP];
        active1 <= active[8*group +: 8];
        match1 <= leader_match[8*group +: 8];
      end

      assign head_rel[REL_GROUP*group +: REL_GROUP] = read_ptr ? rel1 : rel0;
      assign head_dword[DWORD_GROUP*group +: DWORD_GROUP] = read_ptr ? dword1 : dword0;
      assign head_active[8*group +: 8] = read_ptr ? active1 : active0;
      assign head_first_match[8*group +: 8] = read_ptr ? match1 : match0;
    end
  endgenerate

  assign skid_full = full_q;
  assign head_valid = |count;
  assign head_cfg = read_ptr ? cfg1 : cfg0;
  assign head_err = read_ptr ? err1 : err0;
  assign head_noread = read_ptr ? noread1 : noread0;
  assign head_id = read_ptr ? id1 : id0;
  assign head_base_line = read_ptr ? base_line1 : base_line0;
  assign head_first_line = read_ptr ? first_line1 : first_line0;
  assign busy = |count;

endmodule
