`timescale 1ps/1ps

// Reset window of the memory side: coral_reset_sync and coral_mem_port with the kit's cells, mem_rst_n falling 30 ps
// before and 30 ps after the mem_clk edge that takes a fill's second beat (Coral-CC interface, Memory reset).
//
// A zero-delay run shows nothing here, since every register sees the fall between edges. The fall of port_enable is
// therefore modelled as reaching the port pins at once and the module's registers LATE ps later, as the fan-out tree
// of the enable and the clock skew spread it in a layout. The delay reaches every register of the module alike: the
// run shows a fill handed to the core side for a beat that the pins refused, not a line register split between two
// fills. The synchronizer's outputs take 1 ps, in place of the cells' clock-to-output time.
//
// The memory judges every transfer by the pins and forgets its fetch when mem_rst_n falls. The core side is the fill
// handshake of coral_miss: it raises fill_request with an address, takes fill_data at the first core_clk edge that
// shows fill_ack, drops the request and waits for fill_ack to fall.
//
// Cases: a fill without reset; the pin falling 30 ps before the second beat's edge, where the core side must not be
// handed the fill and the fetch must be requested again once the memory side has left reset; the pin falling 30 ps
// after that edge, where the fill must complete with all 512 bits and no fetch is requested again.
// The last line is RESET_WINDOW PASS or RESET_WINDOW FAIL.

module coral_mem_reset_window_tb;

  parameter integer LATE = 50;
  localparam integer WINDOW = 30;
  localparam integer MEM_HALF = 909;
  localparam integer DRIVE = 100;
  localparam integer GUARD_EDGES = 400;

  reg          core_clk;
  reg          mem_clk;
  reg          mem_rst_n;
  reg          fill_request;
  reg  [41:0]  fill_address;
  reg          mem_req_ready;
  reg          mem_rsp_valid;
  reg  [255:0] mem_rsp_data;

  wire         port_enable_cell;
  wire         reset_n_cell;
  wire         port_enable;
  wire         reset_n;
  wire         port_enable_late;
  wire         fill_ack;
  wire [511:0] fill_data;
  wire         mem_req_valid;
  wire [41:0]  mem_req_addr;
  wire         mem_rsp_ready;

  coral_reset_sync u_sync (
    .clk(mem_clk),
    .reset_pin_n(mem_rst_n),
    .port_enable(port_enable_cell),
    .reset_n(reset_n_cell)
  );

  assign #1 port_enable = port_enable_cell;
  assign #1 reset_n = reset_n_cell;
  assign #(LATE) port_enable_late = port_enable;

  coral_mem_port dut (
    .clk(mem_clk),
    .reset_n(reset_n),
    .port_enable(port_enable_late),
    .fill_request(fill_request),
    .fill_address(fill_address),
    .core_reset_n(1'b1),
    .core_sweeping(1'b0),
    .fill_ack(fill_ack),
    .fill_data(fill_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_ready(mem_rsp_ready),
    .mem_rsp_data(mem_rsp_data)
  );

  // the pins: their gates see the fall of port_enable at once
  wire pin_req_valid = mem_req_valid & port_enable;
  wire pin_rsp_ready = mem_rsp_ready & port_enable;

  integer errors;

  task automatic error(input string text);
    begin
      errors = errors + 1;
      $display("RESET_WINDOW error at %0t ps: %0s", $time, text);
    end
  endtask

  function automatic [255:0] line_half(input [41:0] line, input integer half);
    integer word;
    begin
      for (word = 0; word < 8; word = word + 1)
        line_half[32*word +: 32] = line[31:0] ^ (32'h0101_0101 * (8 * half + word + 1));
    end
  endfunction

  // clocks: core_clk at 909 ps, mem_clk at 1,818 ps, rising together
  initial begin
    core_clk = 0;
    #(MEM_HALF);
    forever begin
      core_clk = 1;
      #454;
      core_clk = 0;
      #455;
    end
  end

  initial begin
    mem_clk = 0;
    #(MEM_HALF);
    forever begin
      mem_clk = 1;
      #(MEM_HALF);
      mem_clk = 0;
      #(MEM_HALF);
    end
  end

  // memory: the pins are sampled 1 ps before each rising edge
  reg          s_req_valid;
  reg          s_rsp_ready;
  reg  [41:0]  s_req_addr;
  integer      mem_edges;
  integer      state;
  reg  [41:0]  line;
  reg          hold_second;
  integer      requests_a;
  integer      requests_b;
  reg  [41:0]  line_a;
  reg  [41:0]  line_b;

  always @(negedge mem_clk) begin
    #(MEM_HALF - 1);
    s_req_valid = pin_req_valid;
    s_rsp_ready = pin_rsp_ready;
    s_req_addr = mem_req_addr;
  end

  // Its outputs change only after an edge, so a beat offered for the edge stays offered as the pin falls.
  always @(negedge mem_rst_n) begin
    state = 0;
  end

  always @(posedge mem_clk) begin
    mem_edges = mem_edges + 1;
    if (mem_rst_n) begin
      if (mem_rsp_valid && s_rsp_ready) begin
        if (state == 1) begin
          state = 2;
        end else if (state == 2) begin
          state = 0;
        end else begin
          error("beat taken with no fetch outstanding");
        end
      end
      if (s_req_valid && mem_req_ready) begin
        if (state != 0)
          error("request taken while a fetch is outstanding");
        state = 1;
        line = s_req_addr;
        if (s_req_addr == line_a)
          requests_a = requests_a + 1;
        if (s_req_addr == line_b)
          requests_b = requests_b + 1;
      end
    end
    #(DRIVE);
    if (mem_rst_n) begin
      mem_req_ready = 1;
      mem_rsp_valid = (state == 1) || (state == 2 && !hold_second);
      mem_rsp_data = line_half(line, state == 2 ? 1 : 0);
    end else begin
      mem_req_ready = 0;
      mem_rsp_valid = 0;
      mem_rsp_data = {8{32'hdead_beef}};
    end
  end

  // core side
  integer      fills;
  reg  [511:0] taken_data;
  reg  [41:0]  taken_address;
  reg          releasing;
  reg          handoff_refused;

  always @(posedge core_clk) begin
    if (fill_request && fill_ack) begin
      if (handoff_refused)
        error("core side handed a fill whose second beat the pins refused");
      fill_request <= 0;
      releasing <= 1;
      taken_data <= fill_data;
      taken_address <= fill_address;
      fills <= fills + 1;
    end else if (releasing && !fill_ack) begin
      releasing <= 0;
    end
  end

  task automatic wait_mem_edges(input integer count);
    integer n;
    begin
      for (n = 0; n < count; n = n + 1)
        @(posedge mem_clk);
    end
  endtask

  task automatic core_fetch(input [41:0] address);
    begin
      @(posedge core_clk);
      fill_address <= address;
      fill_request <= 1;
    end
  endtask

  task automatic wait_fill(input integer fills_before, input string what);
    integer guard;
    begin
      guard = 0;
      while (fills == fills_before && guard < GUARD_EDGES) begin
        @(posedge mem_clk);
        guard = guard + 1;
      end
      if (fills == fills_before)
        error({"no fill handed to the core side: ", what});
      while ((releasing || fill_ack) && guard < GUARD_EDGES) begin
        @(posedge mem_clk);
        guard = guard + 1;
      end
    end
  endtask

  task automatic check_line(input [41:0] address, input string what);
    begin
      if (taken_address != address)
        error({"fill taken for another address: ", what});
      if (taken_data[255:0] !== line_half(address, 0))
        error({"bytes 0 to 31 of the fill differ from the line: ", what});
      if (taken_data[511:256] !== line_half(address, 1))
        error({"bytes 32 to 63 of the fill differ from the line: ", what});
    end
  endtask

  // the second beat offered for the edge after the next, the pin falling offset ps from that edge
  task automatic second_beat_at_fall(input integer offset);
    begin
      hold_second = 1;
      while (state != 2)
        @(posedge mem_clk);
      @(posedge mem_clk);
      hold_second = 0;
      #(2 * MEM_HALF + offset);
      mem_rst_n = 0;
    end
  endtask

  task automatic memory_reset_release;
    begin
      wait_mem_edges(4);
      #600;
      mem_rst_n = 1;
    end
  endtask

  integer fills_before;

  initial begin
    errors = 0;
    mem_edges = 0;
    state = 0;
    line = 0;
    hold_second = 0;
    requests_a = 0;
    requests_b = 0;
    line_a = 42'h0a5_1234_5678;
    line_b = 42'h13c_9abc_def0;
    fills = 0;
    taken_data = 0;
    taken_address = 0;
    releasing = 0;
    handoff_refused = 0;
    fill_request = 0;
    fill_address = 0;
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_data = 0;
    mem_rst_n = 0;
    wait_mem_edges(4);
    #600;
    mem_rst_n = 1;
    wait_mem_edges(8);

    // a fill without reset
    fills_before = fills;
    core_fetch(42'h001_0000_0040);
    wait_fill(fills_before, "fill without reset");
    check_line(42'h001_0000_0040, "fill without reset");

    // the pin falls 30 ps before the second beat's edge: the pins refuse the beat and the fetch is owed again
    fills_before = fills;
    core_fetch(line_a);
    second_beat_at_fall(-WINDOW);
    handoff_refused = 1;
    memory_reset_release;
    while (requests_a < 2 && mem_edges < 100000 && fills == fills_before)
      @(posedge mem_clk);
    handoff_refused = 0;
    if (requests_a != 2)
      error("fetch refused at its second beat was not requested again");
    wait_fill(fills_before, "fill after a refused second beat");
    check_line(line_a, "fill after a refused second beat");

    // the pin falls 30 ps after the second beat's edge: the pins took the beat and the fill completes
    fills_before = fills;
    core_fetch(line_b);
    second_beat_at_fall(WINDOW);
    memory_reset_release;
    wait_fill(fills_before, "fill whose beats were taken fills_before the reset");
    check_line(line_b, "fill whose beats were taken fills_before the reset");
    wait_mem_edges(20);
    if (requests_b != 1)
      error("fetch whose beats were taken fills_before the reset was requested again");

    if (errors == 0)
      $display("RESET_WINDOW PASS: %0d fills, line a requested %0d times, line b %0d", fills, requests_a, requests_b);
    else
      $display("RESET_WINDOW FAIL: %0d errors", errors);
    $finish;
  end

  // a run that hangs ends with its verdict
  initial begin
    #(2 * MEM_HALF * 5000);
    $display("RESET_WINDOW error: the run did not end within 5,000 mem_clk cycles");
    $display("RESET_WINDOW FAIL: %0d errors and a time-out", errors + 1);
    $finish;
  end

endmodule
