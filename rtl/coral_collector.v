module coral_collector (
  input  wire          clk,
  input  wire          reset_n,
  input  wire          port_enable,
  input  wire          scan_en,
  input  wire [1023:0] lane_data,
  input  wire          commit,
  input  wire          first,
  input  wire          last,
  input  wire [31:0]   match,
  input  wire [5:0]    id,
  input  wire          cfg,
  input  wire          err,
  output wire          rsp_valid,
  output wire          rsp_cfg,
  output wire          rsp_err,
  output wire [5:0]    rsp_id,
  output wire [1023:0] rsp_data
);

  reg       valid_q;
  reg       cfg_q;
  reg       err_q;
  reg [5:0] id_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      cfg_q <= 1'b0;
      err_q <= 1'b0;
      id_q <= 6'd0;
    end else begin
      valid_q <= commit & last;
      if (commit & last) begin
        cfg_q <= cfg;
        err_q <= err;
        id_q <= id;
      end
    end
  end

  assign rsp_valid = valid_q & port_enable;
  assign rsp_cfg = cfg_q;
  assign rsp_err = err_q;
  assign rsp_id = id_q;

  // a lane loads on its match or on the first pass, which clears unserved lanes
  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      wire       lane_clk;
      reg [31:0] data_q;

      coral_clock_gate u_cg_lane (
        .clk(clk),
        .enable(commit & (match[lane] | first)),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
      );

      always @(posedge lane_clk) begin
        data_q <= lane_data[32*lane +: 32];
      end

      assign rsp_data[32*lane +: 32] = data_q;
    end
  endgenerate

endmodule
