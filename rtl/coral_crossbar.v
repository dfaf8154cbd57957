module coral_crossbar #(
  parameter DWORDS_PER_PASS = 16
) (
  input  wire [127:0]                  bank0_data,
  input  wire [127:0]                  bank1_data,
  input  wire [127:0]                  bank2_data,
  input  wire [127:0]                  bank3_data,
  // only a half-line pass needs the half
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                          half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [32*DWORDS_PER_PASS-1:0] select,
  output wire [1023:0]                 lane_data
);

  wire [32*DWORDS_PER_PASS-1:0] pass_data;

  generate
    if (DWORDS_PER_PASS == 16) begin : g_full_line
      assign pass_data = {bank3_data, bank2_data, bank1_data, bank0_data};
    end else begin : g_half_line
      assign pass_data = half ? {bank3_data, bank2_data} : {bank1_data, bank0_data};
    end
  endgenerate

  // one-hot and-or select per lane
  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      reg [31:0] lane_dword;
      integer    dword;

      always @* begin
        lane_dword = 32'd0;
        for (dword = 0; dword < DWORDS_PER_PASS; dword = dword + 1) begin
          lane_dword = lane_dword | (pass_data[32*dword +: 32] & {32{select[DWORDS_PER_PASS*lane+dword]}});
        end
      end

      assign lane_data[32*lane +: 32] = lane_dword;
    end
  endgenerate

endmodule
