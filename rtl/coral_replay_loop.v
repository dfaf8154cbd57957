module coral_replay_loop #(
  parameter DWORDS_PER_PASS = 16,
  parameter DWORD_BITS = (DWORDS_PER_PASS == 16) ? 4 : 3,
  parameter REL_BITS = 15 - DWORD_BITS
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire                     scan_en,
  input  wire                     advance,
  input  wire                     head_valid,
  input  wire                     head_cfg,
  input  wire                     head_err,
  input  wire                     head_noread,
  input  wire [5:0]               head_id,
  input  wire [41:0]              head_base_line,
  input  wire [32*REL_BITS-1:0]   head_rel,
  input  wire [32*DWORD_BITS-1:0] head_dword,
  input  wire [31:0]              head_active,
  input  wire [REL_BITS-1:0]      head_first_line,
  input  wire [31:0]              head_first_match,
  output wire                     pop,
  output wire                     busy,
  output reg                      pass_valid,
  output reg  [41:0]              pass_line,
  output reg                      pass_half,
  output reg  [31:0]              pass_match,
  output reg  [32*DWORD_BITS-1:0] pass_dword,
  output reg                      pass_first,
  output reg                      pass_last,
  output reg  [5:0]               pass_id,
  output reg                      pass_cfg,
  output reg                      pass_err,
  output reg                      pass_noread
);

  localparam REL_GROUP = 8 * REL_BITS;
  localparam DWORD_GROUP = 8 * DWORD_BITS;

  reg  [31:0]             remaining;
  reg                     remaining_any;
  reg  [REL_BITS-1:0]     leader_line;
  reg  [5:0]              warp_id;
  reg  [41:0]             warp_base_line;

  wire [32*REL_BITS-1:0]  warp_rel;
  wire [32*DWORD_BITS-1:0] warp_dword;
  wire [31:0]             same_line;
  wire [31:0]             match;
  wire [31:0]             rest;
  wire [31:0]             rest_leader;
  wire [31:0]             start_rest;
  wire [31:0]             start_leader;
  wire                    step;
  wire                    load;
  wire [REL_BITS-1:0]     pass_rel;
  wire [41:0]             pass_base;
  reg  [REL_BITS-1:0]     rest_line;
  reg  [REL_BITS-1:0]     start_line;

  // lowest set lane, with a log-depth prefix
  function [31:0] lowest_lane;
    input [31:0] lanes;
    reg   [31:0] below;
    integer      step_size;
    begin
      below = lanes;
      for (step_size = 1; step_size < 32; step_size = step_size * 2) begin
        below = below | (below << step_size);
      end
      lowest_lane = lanes & ~(below << 1);
    end
  endfunction

  // compare, clear and pick
  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      assign same_line[lane] = warp_rel[REL_BITS*lane +: REL_BITS] == leader_line;
    end
  endgenerate

  assign match = remaining & same_line;
  assign rest = remaining & ~match;
  assign rest_leader = lowest_lane(rest);

  integer select_lane;
  always @* begin
    rest_line = {REL_BITS{1'b0}};
    for (select_lane = 0; select_lane < 32; select_lane = select_lane + 1) begin
      rest_line = rest_line | (warp_rel[REL_BITS*select_lane +: REL_BITS] & {REL_BITS{rest_leader[select_lane]}});
    end
  end

  // second leader of the next warp
  assign start_rest = head_active & ~head_first_match;
  assign start_leader = lowest_lane(start_rest);

  integer start_lane;
  always @* begin
    start_line = {REL_BITS{1'b0}};
    for (start_lane = 0; start_lane < 32; start_lane = start_lane + 1) begin
      start_line = start_line | (head_rel[REL_BITS*start_lane +: REL_BITS] & {REL_BITS{start_leader[start_lane]}});
    end
  end

  assign step = advance & remaining_any;
  assign load = advance & ~remaining_any & head_valid;
  assign pop = load;
  assign busy = remaining_any | pass_valid;

  // loop state
  always @(posedge clk) begin
    if (!reset_n) begin
      remaining_any <= 1'b0;
      pass_valid <= 1'b0;
    end else if (advance) begin
      pass_valid <= remaining_any | head_valid;
      remaining_any <= remaining_any ? |rest : (head_valid & |start_rest);
    end
  end

  always @(posedge clk) begin
    if (step) begin
      remaining <= rest;
      leader_line <= rest_line;
    end else if (load) begin
      remaining <= start_rest;
      leader_line <= start_line;
    end
  end

  // pass register
  assign pass_rel = remaining_any ? leader_line : head_first_line;
  assign pass_base = remaining_any ? warp_base_line : head_base_line;

  always @(posedge clk) begin
    if (step | load) begin
      pass_line <= pass_base + {31'd0, pass_rel[REL_BITS-1 -: 11]};
      pass_half <= (DWORD_BITS == 3) & pass_rel[0];
      pass_match <= remaining_any ? match : head_first_match;
      pass_dword <= remaining_any ? warp_dword : head_dword;
      pass_first <= ~remaining_any;
      pass_last <= remaining_any ? ~|rest : ~|start_rest;
      pass_id <= remaining_any ? warp_id : head_id;
      pass_cfg <= ~remaining_any & head_cfg;
      pass_err <= ~remaining_any & head_err;
      pass_noread <= ~remaining_any & head_noread;
    end
  end

  // current warp
  always @(posedge clk) begin
    if (load) begin
      warp_id <= head_id;
      warp_base_line <= head_base_line;
    end
  end

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire                   warp_clk;
      reg  [REL_GROUP-1:0]   rel_q;
      reg  [DWORD_GROUP-1:0] dword_q;

      coral_clock_gate u_cg_warp (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(warp_clk)
      );

      always @(posedge warp_clk) begin
        rel_q <= head_rel[REL_GROUP*group +: REL_GROUP];
        dword_q <= head_dword[DWORD_GROUP*group +: DWORD_GROUP];
      end

      assign warp_rel[REL_GROUP*group +: REL_GROUP] = rel_q;
      assign warp_dword[DWORD_GROUP*group +: DWORD_GROUP] = dword_q;
    end
  endgenerate

endmodule
