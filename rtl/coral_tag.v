module coral_tag #(
  parameter DWORDS_PER_PASS = 16,
  parameter DWORD_BITS = (DWORDS_PER_PASS == 16) ? 4 : 3
) (
  input  wire                          clk,
  input  wire                          reset_n,
  input  wire                          scan_en,
  input  wire                          pass_valid,
  input  wire [41:0]                   pass_line,
  input  wire                          pass_half,
  input  wire [31:0]                   pass_match,
  input  wire [32*DWORD_BITS-1:0]      pass_dword,
  input  wire                          pass_first,
  input  wire                          pass_last,
  input  wire [5:0]                    pass_id,
  input  wire                          pass_cfg,
  input  wire                          pass_err,
  input  wire                          pass_noread,
  output wire                          advance,
  output wire                          tag_enable,
  output wire                          tag_write,
  output wire [5:0]                    tag_address,
  output wire [255:0]                  tag_write_data,
  // a way keeps only its valid bit and tag
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0]                  tag_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]                    bank_enable,
  output wire                          bank_write,
  output wire [7:0]                    bank_address,
  input  wire                          sweeping,
  input  wire                          sweep_tags,
  input  wire [7:0]                    sweep_index,
  input  wire                          fill_done,
  output wire                          miss,
  output wire [41:0]                   miss_line,
  output wire                          xb_commit,
  output wire                          xb_first,
  output wire                          xb_last,
  output wire [31:0]                   xb_match,
  output wire [32*DWORDS_PER_PASS-1:0] xb_select,
  output wire                          xb_half,
  output wire [5:0]                    xb_id,
  output wire                          xb_cfg,
  output wire                          xb_err,
  output wire                          busy
);

  // pass fields from bit 0: noread, err, cfg, last, first, id, half, line, match, dword
  localparam PASS_BITS = 86 + 32 * DWORD_BITS;
  localparam SELECT_GROUP = 8 * DWORDS_PER_PASS;

  reg                   tr_valid;
  reg  [PASS_BITS-1:0]  tr_pass;
  reg                   tc_valid;
  reg  [PASS_BITS-1:0]  tc_pass;
  reg                   tc_hit;
  reg  [1:0]            tc_way;
  reg  [147:0]          tc_ways;
  reg                   miss_pending;
  reg  [1:0]            replay_count;
  reg  [PASS_BITS-1:0]  replay0;
  reg  [PASS_BITS-1:0]  replay1;
  reg                   replay1_valid;
  reg  [147:0]          miss_ways;
  wire [191:0]          plru;

  wire [PASS_BITS-1:0]  pass_word;
  wire                  stall;
  wire                  replaying;
  wire                  hold;
  wire                  issue_from_replay;
  wire                  issue_valid;
  wire [PASS_BITS-1:0]  issue_pass;
  wire                  issue_read;
  wire                  sweep_write;
  wire [41:0]           tr_line;
  wire                  tr_noread;
  wire [31:0]           tr_match;
  wire [3:0]            way_hit;
  wire                  hit;
  wire [1:0]            hit_way;
  wire [147:0]          read_ways;
  wire                  bank_read;
  wire                  tc_noread;
  wire [5:0]            tc_set;
  wire [2:1]            tc_plru;
  wire [2:0]            touched_plru;
  wire                  plru_update;
  wire [5:0]            miss_set;
  wire [35:0]           miss_tag;
  wire [3:0]            miss_valid;
  wire [2:0]            miss_plru;
  wire [1:0]            plru_victim;
  wire [1:0]            victim;
  wire [255:0]          fill_word;

  assign pass_word = {pass_dword, pass_match, pass_line, pass_half, pass_id, pass_first, pass_last, pass_cfg, pass_err, pass_noread};

  // a miss at compare holds the loop and replays the two younger passes after the fill
  assign tc_noread = tc_pass[0];
  assign stall = tc_valid & ~tc_noread & ~tc_hit;
  assign replaying = |replay_count;
  assign hold = stall | miss_pending | replaying;
  assign advance = ~hold;
  assign issue_from_replay = ~stall & ~miss_pending & replaying;
  assign issue_valid = issue_from_replay ? (replay_count[1] | replay1_valid) : (~hold & pass_valid);
  assign issue_pass = issue_from_replay ? (replay_count[1] ? replay0 : replay1) : pass_word;
  assign issue_read = issue_valid & ~issue_pass[0];

  // tag macro
  assign sweep_write = sweeping & sweep_tags & ~|sweep_index[7:6];
  assign tag_enable = sweep_write | fill_done | issue_read;
  assign tag_write = sweep_write | fill_done;
  assign tag_address = sweep_write ? sweep_index[5:0] : (fill_done ? miss_set : issue_pass[17:12]);
  assign tag_write_data = sweep_write ? 256'd0 : fill_word;

  // way compare
  assign tr_line = tr_pass[53:12];
  assign tr_noread = tr_pass[0];
  assign tr_match = tr_pass[85:54];

  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      assign way_hit[way] = tag_read_data[64*way] & (tag_read_data[64*way+1 +: 36] == tr_line[41:6]);
      assign read_ways[37*way +: 37] = tag_read_data[64*way +: 37];
    end
  endgenerate

  assign hit = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // banks take the hit way straight from the compare
  assign bank_read = tr_valid & ~tr_noread & ~stall;
  assign bank_write = fill_done;
  assign bank_address = fill_done ? {miss_set, victim} : {tr_line[5:0], hit_way};

  generate
    if (DWORDS_PER_PASS == 16) begin : g_full_line
      assign bank_enable = {4{fill_done | bank_read}};
    end else begin : g_half_line
      wire tr_half;

      assign tr_half = tr_pass[11];
      assign bank_enable = {{2{fill_done | (bank_read & tr_half)}}, {2{fill_done | (bank_read & ~tr_half)}}};
    end
  endgenerate

  // read and compare stages
  always @(posedge clk) begin
    if (!reset_n) begin
      tr_valid <= 1'b0;
      tc_valid <= 1'b0;
    end else begin
      tr_valid <= issue_valid;
      tc_valid <= tr_valid & ~stall;
    end
  end

  always @(posedge clk) begin
    if (issue_valid) begin
      tr_pass <= issue_pass;
    end
  end

  always @(posedge clk) begin
    if (tr_valid) begin
      tc_pass <= tr_pass;
      tc_hit <= hit;
      tc_way <= hit_way;
      tc_ways <= read_ways;
    end
  end

  // crossbar select, decoded a stage early
  genvar lane;
  genvar dword;
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire                    select_clk;
      wire [SELECT_GROUP-1:0] select_next;
      reg  [SELECT_GROUP-1:0] select_q;

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        for (dword = 0; dword < DWORDS_PER_PASS; dword = dword + 1) begin : g_dword
          assign select_next[DWORDS_PER_PASS*lane+dword] = tr_match[8*group+lane] & (tr_pass[86+DWORD_BITS*(8*group+lane) +: DWORD_BITS] == dword);
        end
      end

      coral_clock_gate u_cg_select (
        .clk(clk),
        .enable(tr_valid),
        .test_enable(scan_en),
        .gated_clk(select_clk)
      );

      always @(posedge select_clk) begin
        select_q <= select_next;
      end

      assign xb_select[SELECT_GROUP*group +: SELECT_GROUP] = select_q;
    end
  endgenerate

  // miss and replay
  always @(posedge clk) begin
    if (!reset_n) begin
      miss_pending <= 1'b0;
      replay_count <= 2'd0;
    end else if (stall) begin
      miss_pending <= 1'b1;
      replay_count <= 2'd2;
    end else if (fill_done) begin
      miss_pending <= 1'b0;
    end else if (issue_from_replay) begin
      replay_count <= replay_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (stall) begin
      replay0 <= tc_pass;
      replay1 <= tr_pass;
      replay1_valid <= tr_valid;
      miss_ways <= tc_ways;
    end
  end

  // victim way
  assign miss_set = replay0[17:12];
  assign miss_tag = replay0[53:18];
  assign miss_valid = {miss_ways[111], miss_ways[74], miss_ways[37], miss_ways[0]};
  assign miss_plru = plru[3*miss_set +: 3];
  assign plru_victim = miss_plru[0] ? {1'b1, miss_plru[2]} : {1'b0, miss_plru[1]};
  assign victim = ~miss_valid[0] ? 2'd0 : (~miss_valid[1] ? 2'd1 : (~miss_valid[2] ? 2'd2 : (~miss_valid[3] ? 2'd3 : plru_victim)));

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_fill_way
      assign fill_word[64*way +: 64] = (victim == way) ? {27'd0, miss_tag, 1'b1} : {27'd0, miss_ways[37*way +: 37]};
    end
  endgenerate

  // tree pseudo-lru, updated by each pass that hits
  assign tc_set = tc_pass[17:12];
  assign tc_plru = plru[3*tc_set+1 +: 2];
  assign touched_plru[0] = ~tc_way[1];
  assign touched_plru[1] = tc_way[1] ? tc_plru[1] : ~tc_way[0];
  assign touched_plru[2] = tc_way[1] ? ~tc_way[0] : tc_plru[2];

  assign plru_update = tc_valid & tc_hit & ~tc_noread;

  // one register a set, written through a decoded select
  genvar set;
  generate
    for (set = 0; set < 64; set = set + 1) begin : g_plru
      reg [2:0] plru_q;

      always @(posedge clk) begin
        if (sweep_write && sweep_index[5:0] == set) begin
          plru_q <= 3'd0;
        end else if (plru_update && tc_set == set) begin
          plru_q <= touched_plru;
        end
      end

      assign plru[3*set +: 3] = plru_q;
    end
  endgenerate

  assign miss = miss_pending;
  assign miss_line = replay0[53:12];
  assign xb_commit = tc_valid & (tc_hit | tc_noread);
  assign xb_first = tc_pass[4];
  assign xb_last = tc_pass[3];
  assign xb_match = tc_pass[85:54];
  assign xb_half = tc_pass[11];
  assign xb_id = tc_pass[10:5];
  assign xb_cfg = tc_pass[2];
  assign xb_err = tc_pass[1];
  assign busy = tr_valid | tc_valid | miss_pending | replaying;

endmodule
