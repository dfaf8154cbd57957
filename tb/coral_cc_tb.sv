`timescale 1ns/1ps

module coral_cc_tb;
  import coral_cc_model_pkg::*;
  import coral_cc_stimulus_pkg::*;

  localparam int DWORDS_PER_PASS = 16;
  localparam int STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int IDLE_LIMIT = 100000;

  typedef struct {
    coral_cc_request_t request;
    bit probe;
    bit window;
    int gap;
  } pending_t;

  typedef struct {
    coral_cc_request_t  request;
    coral_cc_response_t response;
    longint             accepted;
    bit                 probe;
    bit                 window;
    int                 fetches;
    int                 passes;
    int unsigned        sweeps_needed;
  } expected_t;

  // ports
  logic          core_clk;
  logic          core_rst_n;
  logic          req_valid;
  wire           req_ready;
  logic          req_cfg;
  logic [5:0]    req_id;
  logic [19:0]   req_handle;
  logic [31:0]   req_mask;
  logic [511:0]  req_offset;
  wire           rsp_valid;
  wire           rsp_cfg;
  wire           rsp_err;
  wire [5:0]     rsp_id;
  wire [1023:0]  rsp_data;
  logic          mem_clk;
  logic          mem_rst_n;
  wire           mem_req_valid;
  wire           mem_req_ready;
  wire [41:0]    mem_req_addr;
  wire           mem_rsp_valid;
  wire           mem_rsp_ready;
  wire [255:0]   mem_rsp_data;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire [15:0]    scan_out;

  coral_cc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_cfg       (req_cfg),
    .req_id        (req_id),
    .req_handle    (req_handle),
    .req_mask      (req_mask),
    .req_offset    (req_offset),
    .rsp_valid     (rsp_valid),
    .rsp_cfg       (rsp_cfg),
    .rsp_err       (rsp_err),
    .rsp_id        (rsp_id),
    .rsp_data      (rsp_data),
    .mem_clk       (mem_clk),
    .mem_rst_n     (mem_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  coral_cc_memory_agent agent (
    .mem_clk       (mem_clk),
    .mem_rst_n     (mem_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data)
  );

  coral_cc_memory memory;
  coral_cc_model  model;
  coral_cc_stimulus stimulus;
  coral_cc_stimulus pacing;

  string     test_name;
  int        seed;
  real       period_ns = 0.909;
  real       drive_delay = 0.909 / 4.0;
  bit        failed;
  bit        started;

  // driver
  pending_t  request_queue [$];
  pending_t  offer;
  bit        offering;
  bit        offer_taken;
  bit        driving_offer;
  bit        ready_at_drive;
  int        gap_percent;
  int        decoy_percent;
  bit        junk_when_idle;
  int        idle_before;
  bit [5:0]  next_id;

  // scoreboard
  expected_t expected [$];
  longint    cycle;
  longint    last_progress;
  int unsigned accepted_count;
  int unsigned response_count;
  int unsigned core_reset_count;
  int unsigned mem_reset_count;
  int unsigned probe_count;
  int          probe_latency_max;
  int          probe_latency_min;
  int unsigned window_loads;
  longint      window_first;
  longint      window_last;
  longint      window_passes;
  bit          core_reset_seen;
  bit          mem_reset_seen;
  bit          core_pin_fell;
  bit          ready_wait;
  longint      core_release_cycle;
  int          ready_delay_max;
  int          ready_low_edges;
  int unsigned sweep_runs;
  int unsigned sweeps_needed;
  int unsigned sweep_confirmed;
  int unsigned sweep_checks;

  // test state
  bit [41:0] table_line;
  bit [47:0] buffer_base [int];
  bit [16:0] buffer_size [int];
  bit        hold_offer_in_reset;

  function automatic void fail(string message);
    failed = 1;
    $display("BENCH FAIL: test %s, core cycle %0d: %s", test_name, cycle, message);
    $finish;
  endfunction

  // random numbers
  function automatic bit [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic bit [63:0] random64();
    return stimulus.random64();
  endfunction

  function automatic int below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic int between(int low, int high);
    return low + stimulus.below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  // clocks: mem_clk rises with every second core_clk rising edge
  initial begin
    core_clk = 0;
    mem_clk = 0;
    #(period_half());
    forever begin
      core_clk = 1;
      mem_clk = 1;
      #(period_half());
      core_clk = 0;
      #(period_half());
      core_clk = 1;
      #(period_half());
      core_clk = 0;
      mem_clk = 0;
      #(period_half());
    end
  end

  function automatic real period_half();
    return period_ns / 2.0;
  endfunction

  // request driver
  always @(posedge core_clk) begin
    #(drive_delay);
    if (started)
      drive();
  end

  function automatic void put_request(coral_cc_request_t r);
    req_cfg = r.cfg;
    req_id = r.id;
    req_handle = r.handle;
    req_mask = r.mask;
    req_offset = r.offset;
  endfunction

  function automatic void drive();
    ready_at_drive = req_ready;
    if (offering && offer_taken)
      offering = 0;
    offer_taken = 0;
    if (!offering && request_queue.size() > 0 && !pacing.chance(gap_percent)) begin
      if (idle_before < request_queue[0].gap)
        idle_before++;
      else begin
        offer = request_queue.pop_front();
        offering = 1;
        idle_before = 0;
      end
    end
    driving_offer = 0;
    if (offering && (req_ready || hold_offer_in_reset || !pacing.chance(decoy_percent))) begin
      req_valid = 1;
      put_request(offer.request);
      driving_offer = 1;
    end
    else if (offering) begin
      // ready is low, so the request may be changed or withdrawn
      req_valid = pacing.random32() % 2;
      put_request(pacing.junk());
    end
    else begin
      req_valid = 0;
      if (junk_when_idle)
        put_request(pacing.junk());
    end
  endfunction

  // scoreboard
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (core_reset_seen && (req_ready || rsp_valid))
        fail($sformatf("transfer possible in core reset (req_ready %0b, rsp_valid %0b)", req_ready, rsp_valid));
      last_progress = cycle;
    end
    else if (core_reset_seen) begin
      if (!core_pin_fell && started && req_ready !== ready_at_drive)
        fail("req_ready changed between clock edges");
      core_pin_fell = 0;
      if (ready_wait && req_ready) begin
        ready_wait = 0;
        if (cycle - core_release_cycle < 256)
          fail($sformatf("req_ready high %0d cycles after core_rst_n rose, before a full sweep", cycle - core_release_cycle));
        if (cycle - core_release_cycle > ready_delay_max)
          ready_delay_max = cycle - core_release_cycle;
      end
      if (ready_wait && cycle - core_release_cycle > 300)
        fail("req_ready still low 300 cycles after core_rst_n rose");
      // an invalidate owes one stretch of 256 cycles with req_ready low before later loads are answered
      if (req_ready)
        ready_low_edges = 0;
      else begin
        ready_low_edges++;
        if (ready_low_edges == 256)
          sweep_runs++;
      end
      if (rsp_valid)
        check_response();
      if (req_valid && req_ready)
        accept();
    end
    if (expected.size() > 0 && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no response for %0d cycles, %0d outstanding", STALL_LIMIT, expected.size()));
    if (cycle > CYCLE_LIMIT)
      fail("run exceeded its cycle limit");
  end

  function automatic void accept();
    expected_t e;
    e.request.cfg = req_cfg;
    e.request.id = req_id;
    e.request.handle = req_handle;
    e.request.mask = req_mask;
    e.request.offset = req_offset;
    e.response = model.step(e.request);
    e.accepted = cycle;
    e.probe = driving_offer && offer.probe;
    e.window = driving_offer && offer.window;
    e.fetches = model.fetches.size();
    e.passes = model.passes(DWORDS_PER_PASS);
    foreach (model.fetches[k])
      agent.expected.push_back(model.fetches[k]);
    e.sweeps_needed = sweeps_needed;
    if (e.request.cfg && e.request.handle[1:0] == 2'd3)
      sweeps_needed = sweep_runs + 1;
    expected.push_back(e);
    if (driving_offer)
      offer_taken = 1;
    accepted_count++;
    last_progress = cycle;
  endfunction

  function automatic string describe(coral_cc_request_t r);
    if (r.cfg)
      return $sformatf("id %0d config op %0d value %h", r.id, r.handle[1:0], r.offset[47:0]);
    return $sformatf("id %0d load handle %h mask %h", r.id, r.handle, r.mask);
  endfunction

  function automatic void check_response();
    expected_t e;
    string message;
    if (expected.size() == 0) begin
      fail($sformatf("response id %0d with no request outstanding", rsp_id));
      return;
    end
    e = expected.pop_front();
    message = "";
    if (rsp_id !== e.response.id)
      message = {message, $sformatf(" rsp_id %0d expected %0d;", rsp_id, e.response.id)};
    if (rsp_cfg !== e.response.cfg)
      message = {message, $sformatf(" rsp_cfg %0b expected %0b;", rsp_cfg, e.response.cfg)};
    if (rsp_err !== e.response.err)
      message = {message, $sformatf(" rsp_err %0b expected %0b;", rsp_err, e.response.err)};
    for (int i = 0; i < 32; i++)
      if (rsp_data[32*i +: 32] !== e.response.data[32*i +: 32])
        message = {message, $sformatf(" lane %0d %h expected %h (offset %h);", i, rsp_data[32*i +: 32],
                                      e.response.data[32*i +: 32], e.request.offset[16*i +: 16])};
    if (message != "")
      fail({"response to ", describe(e.request), " accepted at cycle ", $sformatf("%0d", e.accepted), ":", message});
    if (sweep_runs < e.sweeps_needed)
      fail({"response to ", describe(e.request), " before the sweep of an earlier invalidate"});
    if (e.sweeps_needed > sweep_confirmed) begin
      sweep_confirmed = e.sweeps_needed;
      sweep_checks++;
    end
    response_count++;
    last_progress = cycle;
    if (e.probe) begin
      if (e.fetches != 0 || e.response.err || e.passes != 1)
        fail("latency probe is not a single-pass hit");
      probe_count++;
      if (cycle - e.accepted > probe_latency_max)
        probe_latency_max = cycle - e.accepted;
      if (cycle - e.accepted < probe_latency_min)
        probe_latency_min = cycle - e.accepted;
    end
    if (e.window) begin
      if (e.fetches != 0 || e.response.err)
        fail("load in the hit window missed");
      if (window_loads == 0)
        window_first = cycle;
      else
        window_passes += e.passes;
      window_last = cycle;
      window_loads++;
    end
  endfunction

  // resets
  always @(negedge core_rst_n) begin
    if (started) begin
      core_reset_seen = 1;
      core_pin_fell = 1;
      core_reset_count++;
      expected.delete();
      model.reset();
      agent.core_reset(mem_rst_n);
      request_queue.delete();
      idle_before = 0;
      sweeps_needed = 0;
      sweep_runs = 0;
      sweep_confirmed = 0;
      ready_low_edges = 0;
      ready_wait = 0;
      #(period_ns / 8.0);
      if (!core_rst_n && (req_ready || rsp_valid))
        fail("req_ready or rsp_valid still high after core_rst_n fell");
    end
  end

  always @(posedge core_rst_n) begin
    if (started) begin
      core_release_cycle = cycle;
      ready_wait = 1;
    end
  end

  always @(negedge mem_rst_n) begin
    if (started) begin
      mem_reset_seen = 1;
      mem_reset_count++;
      #(period_ns / 8.0);
      if (!mem_rst_n && (mem_req_valid || mem_rsp_ready))
        fail("mem_req_valid or mem_rsp_ready still high after mem_rst_n fell");
    end
  end

  // a reset pin moves between clock edges, never at one
  task automatic core_reset_fall();
    @(posedge core_clk);
    #(period_ns * (0.3 + 0.1 * below(2)));
    core_rst_n = 0;
  endtask

  task automatic core_reset_rise();
    @(posedge core_clk);
    #(period_ns * (0.6 + 0.1 * below(3)));
    core_rst_n = 1;
  endtask

  task automatic mem_reset_fall();
    @(posedge mem_clk);
    #(period_ns * (0.3 + 0.1 * below(2) + below(2)));
    mem_rst_n = 0;
  endtask

  task automatic mem_reset_rise();
    @(posedge mem_clk);
    #(period_ns * (0.6 + 0.1 * below(3) + below(2)));
    mem_rst_n = 1;
  endtask

  task automatic wait_ready_after_reset();
    int guard;
    guard = 0;
    while (!(core_rst_n && req_ready && !ready_wait)) begin
      @(posedge core_clk);
      guard++;
      if (guard > 2000)
        fail("req_ready did not rise after reset");
    end
  endtask

  // request builders
  function automatic void send(coral_cc_request_t r, bit probe = 0, bit window = 0, int gap = 0);
    pending_t p;
    p.request = r;
    p.request.id = next_id;
    next_id++;
    p.probe = probe;
    p.window = window;
    p.gap = gap;
    request_queue.push_back(p);
  endfunction

  function automatic void configure(bit [1:0] operation, bit [47:0] value);
    send(stimulus.config_request(operation, value));
    if (operation == 2'd0)
      table_line = value[47:6];
  endfunction

  function automatic void load(bit [19:0] handle, bit [31:0] mask, bit [511:0] offsets, bit probe = 0, bit window = 0);
    send(stimulus.load_request(handle, mask, offsets), probe, window);
  endfunction

  // offered after `gap` idle cycles of the driver
  function automatic void load_after(int gap, bit [19:0] handle, bit [31:0] mask, bit [511:0] offsets);
    send(stimulus.load_request(handle, mask, offsets), 0, 0, gap);
  endfunction

  function automatic void set_descriptor(bit [19:0] handle, bit [47:0] base, bit [16:0] size, bit valid);
    memory.write_entry(table_line, handle, stimulus.entry(base, size, valid));
    buffer_base[handle] = base;
    buffer_size[handle] = size;
  endfunction

  function automatic bit [47:0] random_base();
    return 48'(random64());
  endfunction

  // waits
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    int quiet;
    longint since;
    quiet = 0;
    since = cycle;
    while (quiet < 4) begin
      @(posedge core_clk);
      if (cycle - since > IDLE_LIMIT)
        fail($sformatf("not idle after %0d cycles: %0d queued, %0d outstanding, %0d fetches expected, fetch outstanding %0b",
                       IDLE_LIMIT, request_queue.size(), expected.size(), agent.expected.size(), agent.busy));
      if (request_queue.size() == 0 && !offering && expected.size() == 0 && agent.idle())
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic wait_queue_below(int n);
    while (request_queue.size() >= n)
      @(posedge core_clk);
  endtask

  function automatic void memory_knobs(int ready, int valid, int latency_min, int latency_max);
    agent.request_ready_percent = ready;
    agent.beat_valid_percent = valid;
    agent.latency_min = latency_min;
    agent.latency_max = latency_max;
  endfunction

  // common setup: a table of `count` handles with random buffers
  task automatic setup_table(bit [47:0] table_base, int count, int size_entries = 0, bit enable = 1);
    configure(2'd0, table_base | 48'(random32() % 64));
    configure(2'd1, size_entries > 0 ? size_entries : count);
    configure(2'd2, {47'(random64()), enable});
    for (int h = 0; h < count; h++)
      set_descriptor(h, random_base(), stimulus.random_size(), 1);
  endtask

  // tests
  task automatic run_workload();
    int hot [8];
    int handle;
    int window_handle [6];
    bit [47:0] window_base;

    memory_knobs(85, 85, 2, 10);
    gap_percent = 5;
    decoy_percent = 0;
    junk_when_idle = 0;
    setup_table({8'h5a, random32(), 2'b00, 6'd0}, 96, 4096);
    foreach (hot[k])
      hot[k] = below(96);
    // handles 512 and up share descriptor sets with the low ones
    for (int h = 512; h < 528; h++)
      set_descriptor(h, random_base(), stimulus.random_size(), 1);

    // sustained mixed traffic, mostly hits on a hot set of handles and lines
    for (int n = 0; n < 3000; n++) begin
      wait_queue_below(8);
      if (chance(85))
        handle = hot[below(8)];
      else if (chance(70))
        handle = below(96);
      else
        handle = 512 + below(16);
      case (below(100)) inside
        [0:54]:  load(handle, stimulus.random_mask(), stimulus.single_line(buffer_base[handle], 1 + below(6)));
        [55:79]: load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], 1 + below(5), 2 + below(3)));
        [80:87]: load(handle, 32'hffff_ffff, stimulus.single_line(buffer_base[handle], 1 + below(400)));
        [88:94]: load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], 1 + below(200), 2 + below(3)));
        [95:97]: load(handle, stimulus.random_mask(), stimulus.random_offsets(buffer_size[handle] + 64));
        default: load(handle, chance(50) ? 32'h0 : stimulus.random_mask(), stimulus.near_top());
      endcase
    end
    wait_idle();

    // resident set for the hit window: six handles in distinct descriptor sets, 24 consecutive lines each
    window_base = {8'h33, random32(), 2'b00, 6'd0} | 48'(4 * below(16));
    for (int k = 0; k < 6; k++) begin
      window_handle[k] = 96 + 7 * k;
      set_descriptor(window_handle[k], window_base + 48'(64 * 25 * k), 17'h10000, 1);
    end
    for (int k = 0; k < 6; k++)
      for (int line = 1; line <= 24; line++)
        load(window_handle[k], 32'hffff_ffff, stimulus.single_line(buffer_base[window_handle[k]], line));
    wait_idle();

    // isolated single-line hits, lower half, upper half and both
    for (int n = 0; n < 24; n++) begin
      handle = window_handle[below(6)];
      load(handle, (n % 4 == 3) ? random32() | 1 : 32'hffff_ffff,
           stimulus.single_line(buffer_base[handle], 1 + below(24), (n % 3) - 1), 1);
      wait_idle();
    end

    // back-to-back hits, single-line and multi-line warps
    gap_percent = 0;
    for (int n = 0; n < 600; n++) begin
      handle = window_handle[below(6)];
      if (chance(60))
        load(handle, stimulus.random_mask() | 32'h1, stimulus.single_line(buffer_base[handle], 1 + below(24)), 0, 1);
      else
        load(handle, stimulus.random_mask() | 32'h1, stimulus.multi_line(buffer_base[handle], 1 + below(20), 2 + below(3)), 0, 1);
    end
    wait_idle();
    gap_percent = 5;

    if (probe_count == 0 || window_loads < 2)
      fail("no hit figures measured");
    $display("FIGURE hit_cycles_per_pass %0.4f", real'(window_last - window_first) / real'(window_passes));
    $display("FIGURE hit_latency_cycles %0d", probe_latency_max);
    $display("bench: hit window %0d loads, %0d passes after the first, %0d cycles; %0d latency probes",
             window_loads, window_passes, window_last - window_first, probe_count);
    if (window_last - window_first > window_passes)
      fail("hits were served slower than one pass a cycle");
    if (probe_latency_min != 8 || probe_latency_max != 8)
      fail($sformatf("single-pass hit latency from %0d to %0d cycles, not 8", probe_latency_min, probe_latency_max));
  endtask

  task automatic run_replay();
    int handle;
    int lines;
    bit [511:0] offsets;
    memory_knobs(90, 90, 1, 6);
    gap_percent = 2;
    decoy_percent = 10;
    junk_when_idle = 1;
    setup_table({8'h21, random32(), 2'b00, 6'd0}, 16);
    for (int n = 0; n < 1400; n++) begin
      wait_queue_below(6);
      handle = below(16);
      lines = 1 + below(32);
      case (below(6))
        // lane i in line i mod lines, so lines interleave across lanes
        0: load(handle, stimulus.random_mask(), stimulus.interleaved(buffer_base[handle], lines));
        // every lane in its own line, reversed so the leader is not the lowest line
        1: load(handle, stimulus.random_mask(), stimulus.reversed());
        2: load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], 1 + below(8), lines));
        3: load(handle, stimulus.random_mask(), stimulus.single_line(buffer_base[handle], 1 + below(40)));
        4: load(handle, chance(10) ? 32'h0 : stimulus.random_mask(), stimulus.random_offsets(4096));
        default: load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], 1 + below(30), 1 + below(4), 1 + below(3)));
      endcase
      if (n == 700) begin
        wait_idle();
        gap_percent = 0;
        decoy_percent = 0;
      end
    end
    wait_idle();
  endtask

  task automatic run_align();
    bit [47:0] base;
    bit [47:0] region;
    int start;
    bit [511:0] offsets;
    memory_knobs(100, 100, 1, 3);
    gap_percent = 10;
    decoy_percent = 10;
    junk_when_idle = 1;
    configure(2'd0, {8'h44, random32(), 2'b00, 6'd0});
    configure(2'd1, 1 << 20);
    configure(2'd2, 1);
    region = 48'h4000_0040;
    for (int position = 0; position < 16; position++) begin
      for (int variant = 0; variant < 4; variant++) begin
        case (variant)
          0: base = region + 48'(4 * position);
          1: base = {random32(), 16'h0} + 48'(64 * below(1024)) + 48'(4 * position);
          2: base = 48'hffff_ffff_ff00 + 48'(4 * position);
          default: base = {random32(), 16'h0} + 48'h100 + 48'(4 * position);
        endcase
        base[1:0] = random32();
        set_descriptor(16 * position + variant, base, chance(50) ? 17'h10000 : 17'(1000 + below(60000)), 1);
        for (int pass = 0; pass < 2; pass++) begin
          // 32 consecutive dwords from a random phase, so they straddle line edges
          start = 64 * (1 + below(8)) - 4 * position + 4 * below(16);
          load(16 * position + variant, 32'hffff_ffff, stimulus.consecutive(start));
          // two lanes per edge: the last dword of one line and the first of the next
          load(16 * position + variant, stimulus.random_mask(), stimulus.edge_pairs(base));
          load(16 * position + variant, stimulus.random_mask(), stimulus.single_line(base, 1 + below(30)));
          load(16 * position + variant, stimulus.random_mask(), stimulus.random_offsets());
          // offsets near the top of the 16-bit range, which can wrap the address space
          load(16 * position + variant, stimulus.random_mask(), stimulus.near_top());
          load(16 * position + variant, stimulus.random_mask(), stimulus.top_mix(base));
        end
      end
      wait_queue_below(8);
    end
    wait_idle();

    // each lane in turn leads a later pass, often in the line past the 1024th
    for (int split = 0; split < 32; split++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int handle;
        handle = 16 * (1 + below(15)) + variant;
        load(handle, 32'hffff_ffff, stimulus.leader_split(buffer_base[handle], split));
        wait_queue_below(8);
      end
    end
    wait_idle();

    // descriptor table near the top of the address space, so entry lines wrap
    configure(2'd0, 48'hffff_ffff_ffc0);
    for (int k = 0; k < 8; k++) begin
      set_descriptor(20'hffff0 + 20'(k), random_base(), 17'h10000, 1);
      set_descriptor(20'(k), random_base(), 17'(4 * below(100)), 1);
    end
    for (int n = 0; n < 64; n++) begin
      load(chance(50) ? 20'hffff0 + 20'(below(8)) : 20'(below(8)), stimulus.random_mask(), stimulus.random_offsets(512));
    end
    wait_idle();
  endtask

  task automatic run_replace();
    bit [47:0] base;
    int handle;
    int set_handles [3][5];
    bit [511:0] offsets;
    memory_knobs(70, 70, 1, 8);
    gap_percent = 10;
    decoy_percent = 20;
    junk_when_idle = 1;
    configure(2'd0, {8'h66, random32(), 2'b00, 6'd0});
    configure(2'd1, 1 << 20);
    configure(2'd2, 1);

    // data cache: seven lines in each of three sets, 4096 bytes apart
    base = {8'h70, random32(), 2'b00, 6'd0};
    set_descriptor(0, base, 17'h10000, 1);
    for (int n = 0; n < 500; n++) begin
      case (below(4))
        0, 1: begin
          load(0, 32'h1 << below(32), stimulus.multi_line(base, 1 + 64 * below(7) + below(3), 1));
        end
        2: begin
          // several lines of one set in one warp, so a pass can evict an earlier pass's line
          load(0, stimulus.random_mask(), stimulus.multi_line(base, 1 + below(3), 7, 64));
        end
        default: load(0, stimulus.random_mask(), stimulus.multi_line(base, 1 + 64 * below(7), 3));
      endcase
      wait_queue_below(6);
    end
    wait_idle();

    // descriptor cache: five handles in each of three sets, some invalid
    foreach (set_handles[s, k]) begin
      set_handles[s][k] = 20'(17 + 40 * s) + 20'(256 * below(4096));
      set_descriptor(set_handles[s][k], {8'h71, random32(), 8'h0} + 48'(4 * below(64)), stimulus.random_size(), chance(75));
    end
    for (int n = 0; n < 500; n++) begin
      handle = set_handles[below(3)][below(5)];
      load(handle, stimulus.random_mask(), stimulus.single_line(buffer_base[handle], 1 + below(4)));
      wait_queue_below(6);
    end
    wait_idle();

    // invalid entry: one fetch, then answered from the cache
    set_descriptor(5, random_base(), 17'h10000, 0);
    begin
      int unsigned fetches_before;
      fetches_before = agent.fetch_count;
      for (int n = 0; n < 6; n++)
        load(5, 32'hffff_ffff, stimulus.random_offsets());
      wait_idle();
      if (agent.fetch_count - fetches_before != 1)
        fail($sformatf("invalid entry made %0d memory requests, expected 1", agent.fetch_count - fetches_before));
    end

    // capacity: far more lines than the data cache holds
    memory_knobs(100, 100, 0, 2);
    for (int n = 0; n < 400; n++) begin
      load(0, stimulus.random_mask(), stimulus.random_offsets());
      wait_queue_below(6);
    end
    wait_idle();
  endtask

  task automatic run_config();
    bit [47:0] table_a;
    bit [47:0] table_b;
    bit [47:0] base;
    int handle;
    memory_knobs(90, 90, 1, 6);
    gap_percent = 5;
    decoy_percent = 10;
    junk_when_idle = 1;

    // loads before any configuration are refused
    for (int n = 0; n < 4; n++)
      load(random32(), stimulus.random_mask(), stimulus.random_offsets());
    wait_idle();

    // two tables with different buffers behind the same handles
    table_a = {8'h12, random32(), 2'b00, 6'd0};
    table_b = {8'h13, random32(), 2'b00, 6'd0};
    configure(2'd0, table_b);
    for (int h = 0; h < 16; h++)
      set_descriptor(h, random_base(), stimulus.random_size(), h != 7);
    // table base value with low bits set, which are ignored
    configure(2'd0, table_a | 48'h3f);
    for (int h = 0; h < 16; h++)
      set_descriptor(h, random_base(), stimulus.random_size(), 1);
    configure(2'd1, 16);
    configure(2'd2, 1);
    for (int n = 0; n < 40; n++) begin
      handle = below(16);
      load(handle, stimulus.random_mask(), stimulus.random_offsets(buffer_size[handle]));
    end

    // switch tables amid loads: no stale descriptor may be used
    for (int round = 0; round < 6; round++) begin
      configure(2'd0, (round % 2) ? table_a : table_b | 48'(below(64)));
      for (int n = 0; n < 30; n++)
        load(below(16), stimulus.random_mask(), stimulus.random_offsets(8192));
    end
    wait_idle();

    // rewrite entries in place, then write the same base: the next access fetches again
    for (int h = 0; h < 16; h++)
      set_descriptor(h, random_base(), stimulus.random_size(), 1);
    configure(2'd0, table_line * 64);
    for (int n = 0; n < 30; n++)
      load(below(16), stimulus.random_mask(), stimulus.random_offsets(8192));
    wait_idle();

    // table size amid loads
    for (int round = 0; round < 12; round++) begin
      case (round % 6)
        0: configure(2'd1, 0);
        1: configure(2'd1, below(16));
        2: configure(2'd1, 1 << 20);
        3: configure(2'd1, 48'hffff_ff00_0000 | 48'(below(17)));
        4: configure(2'd1, 48'h1f_ffff);
        default: configure(2'd1, 48'h20_0000 | 48'(below(17)));
      endcase
      for (int n = 0; n < 12; n++)
        load(chance(80) ? below(18) : random32(), stimulus.random_mask(), stimulus.random_offsets(4096));
    end
    wait_idle();

    // enable amid loads
    configure(2'd1, 16);
    for (int round = 0; round < 8; round++) begin
      configure(2'd2, {47'(random64()), round[0]});
      for (int n = 0; n < 10; n++)
        load(below(16), stimulus.random_mask(), stimulus.random_offsets(4096));
    end
    configure(2'd2, 1);
    wait_idle();

    // invalidate after the memory changed: every line and entry is fetched again
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 30; n++)
        load(below(16), stimulus.random_mask(), stimulus.random_offsets(4096));
      wait_idle();
      memory.rehash(random64());
      for (int h = 0; h < 16; h++)
        set_descriptor(h, buffer_base[h], buffer_size[h], 1);
      configure(2'd3, random64());
      for (int n = 0; n < 30; n++)
        load(below(16), stimulus.random_mask(), stimulus.random_offsets(4096));
    end
    wait_idle();

    // every operation back to back with loads
    gap_percent = 0;
    decoy_percent = 0;
    for (int n = 0; n < 400; n++) begin
      if (chance(15)) begin
        case (below(8))
          0: configure(2'd0, chance(50) ? table_a : table_b);
          1: configure(2'd1, below(20));
          2: configure(2'd1, 16);
          3: configure(2'd2, below(4) != 0);
          4: configure(2'd3, random64());
          default: configure(2'd2, 1);
        endcase
      end
      else
        load(below(20), stimulus.random_mask(), stimulus.random_offsets(chance(50) ? 2048 : 65536));
      wait_queue_below(6);
    end
    wait_idle();
  endtask

  task automatic run_errors();
    int unsigned fetches_before;
    bit [511:0] offsets;
    memory_knobs(90, 90, 1, 5);
    gap_percent = 0;
    decoy_percent = 10;
    junk_when_idle = 1;

    // disabled: no memory request
    for (int n = 0; n < 8; n++)
      load(below(4), 32'hffff_ffff, stimulus.random_offsets());
    configure(2'd0, {8'h31, random32(), 2'b00, 6'd0});
    configure(2'd1, 1 << 20);
    for (int h = 0; h < 8; h++)
      set_descriptor(h, random_base(), 17'h10000, 1);
    for (int n = 0; n < 8; n++)
      load(below(8), 32'hffff_ffff, stimulus.random_offsets());
    wait_idle();
    if (agent.fetch_count != 0)
      fail("a refused load made a memory request");

    // table size 0 refuses every handle
    configure(2'd2, 1);
    configure(2'd1, 0);
    load(0, 32'hffff_ffff, stimulus.random_offsets());
    load(20'hfffff, 32'hffff_ffff, stimulus.random_offsets());
    wait_idle();
    if (agent.fetch_count != 0)
      fail("a handle past the table size made a memory request");

    // handle at, below and past the table size
    for (int round = 0; round < 20; round++) begin
      int size;
      size = 1 + below(8);
      configure(2'd1, size);
      load(size - 1, stimulus.random_mask(), stimulus.random_offsets(4096));
      load(size, stimulus.random_mask(), stimulus.random_offsets(4096));
      load(size + 1 + below(100), stimulus.random_mask(), stimulus.random_offsets(4096));
      load(20'hfffff, stimulus.random_mask(), stimulus.random_offsets(4096));
    end
    configure(2'd1, 1 << 20);
    set_descriptor(20'hfffff, random_base(), 17'h10000, 1);
    load(20'hfffff, stimulus.random_mask(), stimulus.random_offsets());
    wait_idle();

    // buffer sizes 0 to 8: no lane or only the first dword is in bounds
    for (int s = 0; s <= 8; s++) begin
      set_descriptor(16 + s, random_base(), s, 1);
      load(16 + s, 32'hffff_ffff, stimulus.dword_range(0, 3));
    end
    // sizes just past a dword edge
    for (int s = 0; s < 8; s++) begin
      set_descriptor(32 + s, random_base(), 17'(4 * below(4096) + s % 4), 1);
      for (int n = 0; n < 3; n++)
        load(32 + s, 32'hffff_ffff, stimulus.random_offsets(buffer_size[32 + s] + 16));
    end
    wait_idle();

    // invalid entries: first access fetches, repeats answer from the cache
    for (int h = 48; h < 52; h++)
      set_descriptor(h, random_base(), 17'h10000, 0);
    fetches_before = agent.fetch_count;
    for (int n = 0; n < 16; n++)
      load(48 + n % 4, 32'hffff_ffff, stimulus.random_offsets());
    wait_idle();
    if (agent.fetch_count - fetches_before != 4)
      fail($sformatf("four invalid entries made %0d memory requests, expected 4", agent.fetch_count - fetches_before));

    // made valid in memory, still refused from the cache until an invalidate
    for (int h = 48; h < 52; h++)
      set_descriptor(h, random_base(), 17'h10000, 1);
    load(48, 32'hffff_ffff, stimulus.random_offsets());
    configure(2'd3, 0);
    load(48, 32'hffff_ffff, stimulus.random_offsets());
    load(49, 32'hffff_ffff, stimulus.random_offsets());
    wait_idle();

    // two lanes on one dword
    set_descriptor(60, random_base(), 17'h10000, 1);
    load(60, 32'hffff_ffff, stimulus.one_dword(16'h0124));
    offsets = stimulus.interleaved(0, 3);
    load(60, 32'hffff_ffff, offsets);
    load(60, 32'h0, offsets);
    for (int n = 0; n < 20; n++)
      load(60, stimulus.random_mask(), stimulus.shared_dwords(256));
    wait_idle();

    // refusals mixed with served loads, back to back
    for (int h = 0; h < 64; h++)
      if (!buffer_base.exists(h))
        set_descriptor(h, random_base(), stimulus.random_size(), chance(80));
    for (int n = 0; n < 200; n++) begin
      case (below(10))
        0: configure(2'd2, chance(70));
        1: configure(2'd1, chance(50) ? 48'(below(64)) : 48'(1 << 20));
        default: load(chance(80) ? below(64) : random32(), stimulus.random_mask(), stimulus.random_offsets(chance(50) ? 1024 : 65536));
      endcase
      wait_queue_below(6);
    end
    wait_idle();
  endtask

  task automatic run_collide();
    int handle;
    bit [47:0] base;
    memory_knobs(30, 30, 20, 60);
    gap_percent = 0;
    decoy_percent = 0;
    junk_when_idle = 1;
    configure(2'd0, {8'h52, random32(), 2'b00, 6'd0});
    configure(2'd1, 1 << 20);
    configure(2'd2, 1);
    for (int h = 0; h < 64; h++)
      set_descriptor(h, random_base(), 17'h10000, 1);

    // loads behind a miss that touch the same line or the same entry
    for (int round = 0; round < 60; round++) begin
      handle = below(64);
      base = buffer_base[handle];
      load(handle, stimulus.random_mask(), stimulus.single_line(base, 1 + round));
      load(handle, stimulus.random_mask(), stimulus.single_line(base, 1 + round));
      load(handle ^ 1, stimulus.random_mask(), stimulus.multi_line(base, 1 + round, 2));
      load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], round + 1, 3));
      if (round % 4 == 0)
        wait_idle();
      wait_queue_below(4);
    end
    wait_idle();

    // a buffer that is the table itself, so both caches fetch the same lines
    set_descriptor(70, table_line * 64, 17'h10000, 1);
    configure(2'd1, 1 << 20);
    for (int n = 0; n < 20; n++)
      load(chance(50) ? 70 : below(64), stimulus.random_mask(), stimulus.random_offsets(2048));
    wait_idle();

    // a line miss with a descriptor miss right behind it, from an idle or draining pipe
    begin
      bit [19:0] young [200];
      bit [31:0] mask;
      bit [511:0] offsets;
      int resident;
      int fresh;
      int gap;
      for (int h = 100; h < 109; h++)
        set_descriptor(h, random_base(), 17'h10000, 1);
      // handles never used before, in descriptor sets apart from the resident ones
      foreach (young[k]) begin
        young[k] = 20'(((k + 1) << 8) | (128 + below(128)));
        set_descriptor(young[k], random_base(), chance(85) ? 17'h10000 : stimulus.random_size(), chance(90));
      end
      memory_knobs(100, 100, 0, 2);
      for (int h = 100; h < 108; h++)
        load(h, 32'hffff_ffff, stimulus.interleaved(buffer_base[h], 8));
      load(108, 32'hffff_ffff, stimulus.interleaved(buffer_base[108], 16));
      wait_idle();

      fresh = 16;
      foreach (young[round]) begin
        if (round % 40 == 0) begin
          case (round / 40)
            0: memory_knobs(100, 100, 0, 0);
            1: memory_knobs(100, 100, 1, 4);
            2: memory_knobs(70, 70, 0, 6);
            3: memory_knobs(100, 100, 8, 16);
            default: memory_knobs(50, 60, 2, 12);
          endcase
        end

        // ahead of the pair, with a distance that finds the replay loop busy, draining or idle
        resident = 100 + below(8);
        gap = 0;
        case (below(6))
          0, 1: ;
          2: begin
            load(108, stimulus.random_mask() | 32'h1, stimulus.single_line(buffer_base[108], 1 + below(16)));
            gap = below(9);
          end
          3: begin
            load(108, 32'hffff_ffff, stimulus.interleaved(buffer_base[108], 2 + below(7)));
            gap = 2 + below(13);
          end
          4: begin
            load(108, stimulus.random_mask() | 32'h1, stimulus.interleaved(buffer_base[108], 2 + below(15)));
            gap = below(20);
          end
          default: begin
            load(resident, stimulus.random_mask() | 32'h1, stimulus.single_line(buffer_base[resident], fresh));
            fresh++;
            gap = 8 + below(25);
          end
        endcase

        // the older load: cached descriptor, a line not fetched before
        resident = 100 + below(8);
        case (below(4))
          0: mask = 32'hffff_ffff;
          1: mask = 32'h1 << below(32);
          default: mask = stimulus.random_mask() | (32'h1 << below(32));
        endcase
        if (chance(40))
          offsets = stimulus.single_line(buffer_base[resident], fresh);
        else
          offsets = stimulus.with_fresh_line(buffer_base[resident], fresh, 8, mask, below(3));
        fresh++;
        load_after(gap, resident, mask, offsets);

        // the younger load, whose descriptor misses
        gap = chance(70) ? 0 : 1 + below(3);
        load_after(gap, young[round], chance(10) ? 32'h0 : stimulus.random_mask(),
                   stimulus.single_line(buffer_base[young[round]], 1 + below(4)));
        if (chance(25))
          load(resident, stimulus.random_mask(), stimulus.single_line(buffer_base[resident], 1 + below(8)));
        wait_idle();
      end
    end

    // bursts of misses under heavy backpressure
    memory_knobs(20, 25, 1, 80);
    for (int n = 0; n < 200; n++) begin
      handle = below(64);
      load(handle, stimulus.random_mask(), chance(50) ? stimulus.random_offsets() : stimulus.single_line(buffer_base[handle], 1 + below(8)));
      wait_queue_below(3);
    end
    wait_idle();
  endtask

  // core reset in mid-traffic, with a request offered as the pin falls
  task automatic core_reset_pulse(int low_cycles, int first_request);
    coral_cc_request_t r;
    hold_offer_in_reset = 1;
    case (first_request)
      0: r = stimulus.config_request(2'd2, 1);
      1: r = stimulus.load_request(random32(), 32'hffff_ffff, stimulus.random_offsets());
      default: r = stimulus.config_request(2'd0, {8'h90, random32(), 2'b00, 6'd0});
    endcase
    r.id = next_id;
    next_id++;
    request_queue.delete();
    if (!offering || offer_taken)
      request_queue.push_back(pending_t'{r, 0, 0, 0});

    // the pin falls just after a cycle in which the request is driven
    do begin
      @(posedge core_clk);
      #(drive_delay + period_ns * 0.05);
      if (!offering && request_queue.size() == 0)
        request_queue.push_back(pending_t'{r, 0, 0, 0});
    end while (!(offering && !offer_taken && driving_offer && req_valid));
    core_rst_n = 0;
    agent.hold_first_beat = 0;
    agent.hold_second_beat = 0;
    wait_cycles(low_cycles);
    core_reset_rise();
    wait_ready_after_reset();
    hold_offer_in_reset = 0;
    wait_idle();
  endtask

  task automatic traffic(int loads, int handles, int line_span);
    int handle;
    for (int n = 0; n < loads; n++) begin
      handle = below(handles);
      case (below(3))
        0: load(handle, stimulus.random_mask(), stimulus.single_line(buffer_base[handle], 1 + below(line_span)));
        1: load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], 1 + below(line_span), 1 + below(4)));
        default: load(handle, stimulus.random_mask(), stimulus.random_offsets(64 * line_span));
      endcase
    end
  endtask

  task automatic run_core_reset();
    bit [47:0] table_base;
    memory_knobs(80, 80, 2, 10);
    gap_percent = 5;
    decoy_percent = 10;
    junk_when_idle = 1;
    for (int round = 0; round < 8; round++) begin
      table_base = {8'(8'h80 + round), random32(), 2'b00, 6'd0};
      setup_table(table_base, 32);
      for (int h = 0; h < 32; h++)
        set_descriptor(h, {8'(8'h80 + round), 8'h0, random32()}, stimulus.random_size(), 1);
      if (round % 4 == 0)
        memory_knobs(100, 100, 200, 220);
      traffic(40, 32, 64);
      case (round % 4)
        // a fill slower than the reset and the sweep, then a miss to another line
        0: begin
          wait (agent.busy && agent.beats_taken == 0);
          wait_cycles(between(1, 20));
        end
        // random point in the traffic
        1: wait_cycles(between(5, 120));
        // during an invalidate sweep
        2: begin
          wait_idle();
          configure(2'd3, 0);
          traffic(4, 32, 64);
          wait_cycles(between(20, 200));
        end
        // between two beats
        default: begin
          agent.hold_second_beat = 1;
          wait (agent.busy && agent.beats_taken == 1);
          wait_cycles(between(1, 10));
        end
      endcase
      decoy_percent = 0;
      core_reset_pulse(between(1, 30), round % 3);
      agent.hold_second_beat = 0;
      memory_knobs(80, 80, 2, 10);
      decoy_percent = 10;
      // a reset during the sweep of the previous one
      if (round == 5) begin
        core_reset_fall();
        wait_cycles(2);
        core_reset_rise();
        wait_cycles(between(10, 200));
        core_reset_pulse(between(1, 5), 1);
      end
    end
    // the pin falls while a line miss travels to the memory port, so that its fetch is raised just before or after the fall
    memory_knobs(100, 100, 0, 2);
    for (int delay = 0; delay < 14; delay++) begin
      setup_table({8'h8e, random32(), 2'b00, 6'd0}, 8);
      for (int h = 0; h < 8; h++)
        load(h, 32'hffff_ffff, stimulus.single_line(buffer_base[h], 1));
      wait_idle();
      load(below(8), stimulus.random_mask() | 32'h1, stimulus.single_line(buffer_base[below(8)], 2 + below(60)));
      wait (expected.size() > 0);
      wait_cycles(delay);
      // a pulse of exactly one or two cycles
      #(period_ns * (0.3 + 0.1 * below(2)));
      core_rst_n = 0;
      #(period_ns * between(1, 2));
      core_rst_n = 1;
      wait_ready_after_reset();
      wait_idle();
    end

    // traffic after the last reset, on a fresh table
    setup_table({8'h8f, random32(), 2'b00, 6'd0}, 32);
    traffic(200, 32, 64);
    wait_idle();
  endtask

  task automatic run_mem_reset();
    bit [47:0] table_base;
    int handle;
    memory_knobs(80, 80, 2, 10);
    gap_percent = 5;
    decoy_percent = 10;
    junk_when_idle = 1;
    table_base = {8'ha0, random32(), 2'b00, 6'd0};
    setup_table(table_base, 32, 1 << 20);
    traffic(100, 32, 32);
    wait_idle();
    for (int round = 0; round < 12; round++) begin
      memory_knobs(80, 80, 2, 10);
      traffic(30, 32, 64);
      case (round % 6)
        // between request and first beat
        0: begin
          agent.hold_first_beat = 1;
          wait (agent.busy && agent.beats_taken == 0);
          wait_cycles(between(0, 8));
        end
        // between the beats
        1: begin
          agent.hold_second_beat = 1;
          wait (agent.busy && agent.beats_taken == 1);
          wait_cycles(between(0, 8));
        end
        // first beat offered as the pin falls
        2: begin
          agent.hold_first_beat = 1;
          wait (agent.busy && agent.beats_taken == 0);
          agent.hold_first_beat = 0;
          @(posedge mem_rsp_valid);
        end
        // second beat offered as the pin falls
        3: begin
          agent.hold_second_beat = 1;
          wait (agent.busy && agent.beats_taken == 1);
          agent.hold_second_beat = 0;
          @(posedge mem_rsp_valid);
        end
        // request offered and held back as the pin falls
        4: begin
          agent.hold_request = 1;
          wait (mem_req_valid);
          wait_cycles(between(0, 6));
        end
        default: wait_cycles(between(0, 50));
      endcase
      if (round % 6 == 2 || round % 6 == 3) begin
        #(period_ns * 0.1);
        if (!mem_rsp_valid)
          fail("bench did not offer a beat as mem_rst_n fell");
        mem_rst_n = 0;
      end
      else
        mem_reset_fall();
      agent.hold_first_beat = 0;
      agent.hold_second_beat = 0;
      agent.hold_request = 0;
      agent.request_ready_percent = 100;
      wait_cycles(between(1, 20));
      mem_reset_rise();
      wait_idle();
    end

    // hits go on while the memory side is held in reset
    for (int h = 40; h < 44; h++)
      set_descriptor(h, random_base(), 17'h10000, 1);
    for (int round = 0; round < 4; round++) begin
      handle = 40 + round;
      for (int line = 1; line <= 4; line++)
        load(handle, 32'hffff_ffff, stimulus.single_line(buffer_base[handle], line));
      wait_idle();
      mem_reset_fall();
      for (int n = 0; n < 20; n++)
        load(handle, stimulus.random_mask(), stimulus.multi_line(buffer_base[handle], 1, 4));
      wait (request_queue.size() == 0 && !offering && expected.size() == 0);
      // a miss waits for the memory side
      load(handle, 32'hffff_ffff, stimulus.single_line(buffer_base[handle], 100 + round));
      wait_cycles(between(10, 60));
      if (expected.size() == 0)
        fail("a miss was answered while the memory side was in reset");
      mem_reset_rise();
      wait_idle();
    end
    traffic(100, 32, 64);
    wait_idle();
  endtask

  task automatic run_both_resets();
    bit [47:0] table_base;
    memory_knobs(80, 80, 2, 30);
    gap_percent = 5;
    decoy_percent = 0;
    junk_when_idle = 1;
    for (int round = 0; round < 8; round++) begin
      table_base = {8'(8'hb0 + round), random32(), 2'b00, 6'd0};
      setup_table(table_base, 32);
      for (int h = 0; h < 32; h++)
        set_descriptor(h, {8'(8'hb0 + round), 8'h0, random32()}, stimulus.random_size(), 1);
      traffic(40, 32, 64);
      if (round % 2 == 0)
        wait (agent.busy);
      else
        wait_cycles(between(5, 100));
      hold_offer_in_reset = 1;
      case (round % 4)
        0: begin
          @(posedge mem_clk);
          #(period_ns * 0.4);
          core_rst_n = 0;
          mem_rst_n = 0;
        end
        1: begin
          core_reset_fall();
          wait_cycles(between(1, 10));
          mem_reset_fall();
        end
        2: begin
          mem_reset_fall();
          wait_cycles(between(1, 10));
          core_reset_fall();
        end
        default: begin
          core_reset_fall();
          mem_reset_fall();
        end
      endcase
      wait_cycles(between(2, 20));
      if (round % 2 == 0) begin
        mem_reset_rise();
        wait_cycles(between(0, 40));
        core_reset_rise();
      end
      else begin
        core_reset_rise();
        wait_cycles(between(0, 400));
        mem_reset_rise();
      end
      wait_ready_after_reset();
      hold_offer_in_reset = 0;
      wait_idle();
    end
    setup_table({8'hbf, random32(), 2'b00, 6'd0}, 32);
    traffic(200, 32, 64);
    wait_idle();
  endtask

  task automatic run_random();
    bit [47:0] table_base;
    int which;

    // inputs change after the falling edge here, to catch logic that samples them early
    drive_delay = period_ns * 0.7;
    agent.drive_delay = period_ns * 0.7;
    for (int round = 0; round < 10; round++) begin
      memory_knobs(between(20, 100), between(20, 100), between(0, 4), between(4, 40));
      gap_percent = between(0, 30);
      decoy_percent = between(0, 30);
      junk_when_idle = 1;
      table_base = {8'(8'hc0 + round), random32(), 2'b00, 6'd0};
      setup_table(table_base, 24 + below(40), chance(70) ? 0 : 1 << 20);
      for (int h = 0; h < 64; h++)
        set_descriptor(h, {8'(8'hc0 + round), 8'h0, random32()}, stimulus.random_size(), chance(90));
      for (int n = 0; n < 150; n++) begin
        if (chance(6)) begin
          case (below(5))
            0: configure(2'd3, 0);
            1: configure(2'd1, between(16, 64));
            2: configure(2'd2, chance(80));
            3: configure(2'd0, table_base);
            default: configure(2'd2, 1);
          endcase
        end
        else begin
          which = below(64);
          case (below(4))
            0: load(which, stimulus.random_mask(), stimulus.single_line(buffer_base[which], 1 + below(32)));
            1: load(which, stimulus.random_mask(), chance(20) ? stimulus.top_mix(buffer_base[which])
                                                                : stimulus.multi_line(buffer_base[which], 1 + below(32), 1 + below(8)));
            2: load(which, stimulus.random_mask(), stimulus.random_offsets(chance(50) ? 4096 : 65536));
            default: load(chance(95) ? which : random32(), stimulus.random_mask(), stimulus.random_offsets(1024));
          endcase
        end
      end
      case (below(5))
        0: begin
          wait_cycles(between(10, 400));
          decoy_percent = 0;
          core_reset_pulse(between(1, 20), below(3));
        end
        1: begin
          wait_cycles(between(10, 400));
          mem_reset_fall();
          wait_cycles(between(1, 40));
          mem_reset_rise();
        end
        default: ;
      endcase
      wait_idle();
    end
  endtask

  function automatic string findings(string name);
    case (name)
      "workload":    return "R1 R2 R9 R15";
      "replay":      return "R2 R9 R15";
      "align":       return "R2 R15";
      "replace":     return "R3 R15";
      "config":      return "R6 R15";
      "errors":      return "R3 R6 R15";
      "collide":     return "R15";
      "core_reset":  return "R5 R6 R8 R13 R14 R15";
      "mem_reset":   return "R4 R8 R13 R15";
      "both_resets": return "R4 R5 R8 R13 R14 R15";
      "random":      return "R2 R3 R4 R5 R6 R8 R9 R13 R14 R15";
      default:       return "";
    endcase
  endfunction

  initial begin
    period_ns = 0.909;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    drive_delay = period_ns / 4.0;
    // request content and request pacing draw from separate streams, so the content does not depend on the block's timing
    stimulus = new(64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hd1b54a32d192ed03));
    pacing = new(64'h6a09e667f3bcc909 ^ (64'(seed) * 64'h94d049bb133111eb));
    void'(random64());
    agent.random_state = random64() | 64'h1;
    agent.drive_delay = period_ns / 4.0;
    // a fetch raised in the first three cycles after core_rst_n falls may still go out
    agent.orphan_window = 3.0 * period_ns;
    memory = new(random64());
    model = new(memory);
    agent.memory = memory;

    failed = 0;
    started = 0;
    cycle = 0;
    last_progress = 0;
    accepted_count = 0;
    response_count = 0;
    core_reset_count = 0;
    mem_reset_count = 0;
    probe_count = 0;
    probe_latency_max = 0;
    probe_latency_min = 1000;
    window_loads = 0;
    window_first = 0;
    window_last = 0;
    window_passes = 0;
    core_reset_seen = 0;
    mem_reset_seen = 0;
    core_pin_fell = 0;
    ready_wait = 0;
    core_release_cycle = 0;
    ready_delay_max = 0;
    ready_low_edges = 0;
    sweep_runs = 0;
    sweeps_needed = 0;
    sweep_confirmed = 0;
    sweep_checks = 0;
    offering = 0;
    offer_taken = 0;
    driving_offer = 0;
    ready_at_drive = 0;
    gap_percent = 0;
    decoy_percent = 0;
    junk_when_idle = 1;
    hold_offer_in_reset = 0;
    idle_before = 0;
    next_id = 0;
    table_line = 0;

    if (findings(test_name) == "")
      fail($sformatf("unknown test %s", test_name));
    $display("bench: test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    $display("bench: review findings exercised: %s", findings(test_name));

    // power-up: both pins fall after time 0 so that every reset flop sees an edge
    core_rst_n = 1;
    mem_rst_n = 1;
    req_valid = 0;
    put_request(pacing.junk());
    scan_en = 0;
    scan_in = 0;
    #(period_ns / 4.0);
    started = 1;
    core_rst_n = 0;
    mem_rst_n = 0;
    wait_cycles(8 + below(8));
    if (chance(50)) begin
      mem_reset_rise();
      wait_cycles(below(10));
      core_reset_rise();
    end
    else begin
      core_reset_rise();
      wait_cycles(below(10));
      mem_reset_rise();
    end
    wait_ready_after_reset();

    case (test_name)
      "workload":    run_workload();
      "replay":      run_replay();
      "align":       run_align();
      "replace":     run_replace();
      "config":      run_config();
      "errors":      run_errors();
      "collide":     run_collide();
      "core_reset":  run_core_reset();
      "mem_reset":   run_mem_reset();
      "both_resets": run_both_resets();
      "random":      run_random();
      default:       ;
    endcase
    wait_idle();
    wait_cycles(20);

    if (expected.size() != 0 || agent.expected.size() != 0 || agent.busy)
      fail("requests or fetches left over at the end of the run");
    if (core_reset_count == 1 && mem_reset_count == 1 && model.count_fetches != agent.fetch_count)
      fail($sformatf("%0d fetches taken, model predicts %0d", agent.fetch_count, model.count_fetches));
    $display("bench: %0d requests, %0d responses, %0d loads, %0d configuration packets, %0d refused",
             accepted_count, response_count, model.count_loads, model.count_configs, model.count_errors);
    $display("bench: %0d descriptor misses, %0d line misses, %0d line hits, %0d invalid entries, %0d multi-line loads",
             model.count_descriptor_misses, model.count_line_misses, model.count_line_hits, model.count_invalid_entries, model.count_multi_line);
    $display("bench: %0d fetches, %0d beats, %0d orphaned, %0d re-issued, %0d core resets, %0d memory resets, %0d sweeps checked, slowest ready after reset %0d cycles",
             agent.fetch_count, agent.beat_count, agent.orphan_count, agent.reissue_count, core_reset_count, mem_reset_count, sweep_checks, ready_delay_max);
    if (agent.raised_orphan_count > 0)
      $display("bench: %0d fetches raised around a core reset taken as orphans, the latest raised %0.2f cycles after core_rst_n fell",
               agent.raised_orphan_count, agent.orphan_delay_max / period_ns);
    if (agent.reissue_edge_max > 0)
      $display("bench: first fetch after a memory reset taken at mem_clk edge %0d to %0d after mem_rst_n rose",
               agent.reissue_edge_min, agent.reissue_edge_max);
    $display("FIGURE cycles %0d", cycle);
    if (!failed && !agent.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
