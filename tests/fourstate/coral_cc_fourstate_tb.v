`timescale 1ns/1ps

module coral_cc_fourstate_tb;

  reg          core_clk;
  reg          core_rst_n;
  reg          mem_clk;
  reg          mem_rst_n;
  reg          req_valid;
  reg          req_cfg;
  reg  [5:0]   req_id;
  reg  [19:0]  req_handle;
  reg  [31:0]  req_mask;
  reg  [511:0] req_offset;
  reg          mem_req_ready;
  reg          mem_rsp_valid;
  reg  [255:0] mem_rsp_data;
  reg          scan_en;
  reg  [15:0]  scan_in;

  wire          req_ready;
  wire          rsp_valid;
  wire          rsp_cfg;
  wire          rsp_err;
  wire [5:0]    rsp_id;
  wire [1023:0] rsp_data;
  wire          mem_req_valid;
  wire [41:0]   mem_req_addr;
  wire          mem_rsp_ready;
  wire [15:0]   scan_out;

  integer cycle;
  integer errors;
  integer responses;
  integer beats_left;

  coral_cc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_cfg(req_cfg),
    .req_id(req_id),
    .req_handle(req_handle),
    .req_mask(req_mask),
    .req_offset(req_offset),
    .rsp_valid(rsp_valid),
    .rsp_cfg(rsp_cfg),
    .rsp_err(rsp_err),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .mem_clk(mem_clk),
    .mem_rst_n(mem_rst_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, mem_clk rising with every second core_clk rise
  initial begin
    core_clk = 1'b0;
    forever #0.4545 core_clk = ~core_clk;
  end

  initial begin
    mem_clk = 1'b0;
    forever #0.909 mem_clk = ~mem_clk;
  end

  // In a netlist (+netlist) each scan output is the last flop of a chain, a data register without reset, so only
  // the RTL run checks it.
  reg netlist;
  initial netlist = $test$plusargs("netlist");

  // control outputs, from the moment the reset pins are low
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (^{req_ready, rsp_valid, netlist ? 16'd0 : scan_out} === 1'bx) begin
      $display("FOURSTATE unknown core-side control output at cycle %0d: req_ready %b rsp_valid %b", cycle, req_ready, rsp_valid);
      errors = errors + 1;
    end
    if (rsp_valid === 1'b1 && ^{rsp_cfg, rsp_err, rsp_id} === 1'bx) begin
      $display("FOURSTATE unknown response control at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (rsp_valid === 1'b1)
      responses = responses + 1;
  end

  always @(posedge mem_clk) begin
    if (^{mem_req_valid, mem_rsp_ready} === 1'bx) begin
      $display("FOURSTATE unknown memory-side control output at cycle %0d: mem_req_valid %b mem_rsp_ready %b", cycle, mem_req_valid, mem_rsp_ready);
      errors = errors + 1;
    end
    if (mem_req_valid === 1'b1 && ^mem_req_addr === 1'bx) begin
      $display("FOURSTATE unknown fetch address at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // memory that answers every fetch with two beats of zeros
  always @(posedge mem_clk) begin
    if (mem_rsp_valid && mem_rsp_ready)
      beats_left = beats_left - 1;
    if (mem_req_valid && mem_req_ready)
      beats_left = 2;
    mem_rsp_valid <= #0.1 (beats_left > 0);
  end

  task send(input cfg, input [19:0] handle, input [47:0] value, input [31:0] mask);
    begin
      @(negedge core_clk);
      req_valid = 1'b1;
      req_cfg = cfg;
      req_handle = handle;
      req_mask = mask;
      req_offset = 512'd0;
      req_offset[47:0] = value;
      @(posedge core_clk);
      while (req_ready !== 1'b1)
        @(posedge core_clk);
      @(negedge core_clk);
      req_valid = 1'b0;
    end
  endtask

  // watchdog
  initial begin
    #2000;
    $display("FOURSTATE FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    cycle = 0;
    errors = 0;
    responses = 0;
    beats_left = 0;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    req_valid = 1'b0;
    req_cfg = 1'b0;
    req_id = 6'd0;
    req_handle = 20'd0;
    req_mask = 32'd0;
    req_offset = 512'd0;
    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = 256'd0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;

    // enable, table size, then one load that misses the descriptor
    send(1'b1, 20'd2, 48'd1, 32'd0);
    send(1'b1, 20'd1, 48'd16, 32'd0);
    send(1'b0, 20'd3, 48'd0, 32'hffff_ffff);
    repeat (400) @(posedge core_clk);

    if (responses != 3) begin
      $display("FOURSTATE expected 3 responses, saw %0d", responses);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOURSTATE PASS after %0d cycles", cycle);
    else
      $display("FOURSTATE FAIL with %0d errors", errors);
    $finish;
  end

endmodule
