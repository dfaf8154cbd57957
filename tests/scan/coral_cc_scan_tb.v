`timescale 1ns/1ps

module coral_cc_scan_tb;

  localparam CYCLES = 1400;
  localparam CHAINS = 16;

  reg           core_clk;
  reg           mem_clk;
  reg           scan_en;
  reg  [15:0]   scan_in;
  wire [15:0]   scan_out;

  wire          req_ready;
  wire          rsp_valid;
  wire          rsp_cfg;
  wire          rsp_err;
  wire [5:0]    rsp_id;
  wire [1023:0] rsp_data;
  wire          mem_req_valid;
  wire [41:0]   mem_req_addr;
  wire          mem_rsp_ready;

  reg  [CHAINS-1:0] sent [0:CYCLES-1];
  reg  [CHAINS-1:0] seen [0:CYCLES-1];

  integer cycle;
  integer chain;
  integer length;
  integer found;
  integer total;
  integer errors;
  integer flops;
  integer position;
  integer agree;
  reg [31:0] random_state;

  coral_cc dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_cfg(1'b0),
    .req_id(6'd0),
    .req_handle(20'd0),
    .req_mask(32'd0),
    .req_offset(512'd0),
    .rsp_valid(rsp_valid),
    .rsp_cfg(rsp_cfg),
    .rsp_err(rsp_err),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .mem_clk(mem_clk),
    .mem_rst_n(1'b1),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b0),
    .mem_req_addr(mem_req_addr),
    .mem_rsp_valid(1'b0),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(256'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clock pins at the 10 ns shift period
  initial begin
    core_clk = 1'b0;
    mem_clk = 1'b0;
    forever begin
      #5;
      core_clk = ~core_clk;
      mem_clk = ~mem_clk;
    end
  end

  function [31:0] next_random(input [31:0] state);
    begin
      next_random = state ^ (state << 13);
      next_random = next_random ^ (next_random >> 17);
      next_random = next_random ^ (next_random << 5);
    end
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops= given");
      $finish;
    end
    random_state = 32'h2545f491;
    scan_en = 1'b1;
    scan_in = 16'd0;
    errors = 0;

    // drive a new bit after each falling edge, read the tails before the next rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      random_state = next_random(random_state);
      scan_in = random_state[15:0];
      sent[cycle] = scan_in;
    end

    // a chain of n inverting flops shows the bit sent n cycles earlier, inverted when n is odd
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (length = 1; length < CYCLES / 2 && found == 0; length = length + 1) begin
        agree = 1;
        for (position = length; position < CYCLES; position = position + 1) begin
          if (seen[position][chain] !== (sent[position - length][chain] ^ length[0]))
            agree = 0;
        end
        if (agree)
          found = length;
      end
      if (found == 0) begin
        $display("SCAN chain %0d does not shift", chain);
        errors = errors + 1;
      end else begin
        $display("SCAN chain %0d shifts through %0d flops", chain, found);
        total = total + found;
      end
    end

    if (total != flops) begin
      $display("SCAN chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
