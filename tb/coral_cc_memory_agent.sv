`timescale 1ns/1ps

module coral_cc_memory_agent
  import coral_cc_model_pkg::*;
(
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [41:0]  mem_req_addr,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [255:0] mem_rsp_data
);

  coral_cc_memory memory;
  real drive_delay;

  // fetches the model predicts, oldest first
  bit [41:0] expected [$];

  // knobs
  int unsigned request_ready_percent;
  int unsigned beat_valid_percent;
  int unsigned latency_min;
  int unsigned latency_max;
  bit          hold_request;
  bit          hold_first_beat;
  bit          hold_second_beat;

  // outstanding fetch
  bit         busy;
  bit         orphan;
  bit [41:0]  line;
  bit [511:0] line_data;
  int         beats_taken;
  int         wait_cycles;

  // a fetch that was on its way when the core side was reset
  bit        orphan_allowed;
  bit [41:0] orphan_line;
  realtime   core_fall_time;
  realtime   orphan_window;

  // edge after which the current request was raised
  bit        request_seen;
  realtime   request_raised_time;
  realtime   previous_edge_time;
  realtime   orphan_delay_max;

  // counts
  longint unsigned edge_count;
  int unsigned fetch_count;
  int unsigned orphan_count;
  int unsigned raised_orphan_count;
  int unsigned reissue_count;
  int unsigned beat_count;
  int          edges_since_release;
  bit          reissue_pending;
  int          reissue_edge_min;
  int          reissue_edge_max;
  bit          reset_seen;
  bit          failed;

  bit [63:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit chance(int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    failed = 1;
    $display("BENCH FAIL: memory port at mem_clk edge %0d: %s", edge_count, message);
    $finish;
  endfunction

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_data = '0;
    request_ready_percent = 100;
    beat_valid_percent = 100;
    latency_min = 1;
    latency_max = 1;
    hold_request = 0;
    hold_first_beat = 0;
    hold_second_beat = 0;
    busy = 0;
    orphan = 0;
    line = 0;
    line_data = '0;
    beats_taken = 0;
    wait_cycles = 0;
    orphan_allowed = 0;
    orphan_line = 0;
    core_fall_time = 0;
    orphan_window = 0;
    request_seen = 0;
    request_raised_time = 0;
    previous_edge_time = 0;
    orphan_delay_max = 0;
    edge_count = 0;
    fetch_count = 0;
    orphan_count = 0;
    raised_orphan_count = 0;
    reissue_count = 0;
    beat_count = 0;
    edges_since_release = 0;
    reissue_pending = 0;
    reissue_edge_min = 1000000;
    reissue_edge_max = 0;
    reset_seen = 0;
    failed = 0;
  end

  function automatic bit idle();
    return !busy && expected.size() == 0;
  endfunction

  // the far side forgets everything in a memory reset, so the block must ask again
  always @(negedge mem_rst_n) begin
    reset_seen = 1;
    if (busy && !orphan) begin
      expected.push_front(line);
      reissue_count++;
    end
    reissue_pending = expected.size() > 0;
    busy = 0;
    orphan = 0;
    beats_taken = 0;
    orphan_allowed = 0;
    request_seen = 0;
    edges_since_release = 0;
  end

  // called when core_rst_n falls
  function automatic void core_reset(bit memory_running);
    core_fall_time = $realtime;
    if (busy) begin
      if (!orphan)
        orphan_count++;
      orphan = 1;
      orphan_allowed = 0;
    end
    else begin
      orphan_allowed = memory_running && expected.size() > 0;
      if (orphan_allowed)
        orphan_line = expected[0];
    end
    expected.delete();
  endfunction

  always @(posedge mem_clk) begin
    bit was_busy;
    edge_count++;
    if (!mem_rst_n) begin
      if (reset_seen && (mem_req_valid || mem_rsp_ready))
        fail($sformatf("transfer possible in reset (mem_req_valid %0b, mem_rsp_ready %0b)", mem_req_valid, mem_rsp_ready));
      edges_since_release = 0;
    end
    else if (reset_seen) begin
      edges_since_release++;
      if (edges_since_release <= 2 && mem_req_valid)
        fail($sformatf("mem_req_valid high at edge %0d after mem_rst_n rose", edges_since_release));
      if (edges_since_release >= 6 && !mem_rsp_ready)
        fail("mem_rsp_ready low out of reset");
      was_busy = busy;

      // beats
      if (mem_rsp_valid && mem_rsp_ready) begin
        if (!busy)
          fail("beat taken with no fetch outstanding");
        beats_taken++;
        beat_count++;
        if (beats_taken == 2) begin
          busy = 0;
          orphan = 0;
        end
      end

      // requests
      if (mem_req_valid && !request_seen) begin
        request_seen = 1;
        request_raised_time = previous_edge_time;
      end
      if (mem_req_valid) begin
        if (was_busy)
          fail($sformatf("request for line %h raised while line %h is outstanding", mem_req_addr, line));
        if (mem_req_ready) begin
          if (expected.size() > 0 && mem_req_addr == expected[0]) begin
            void'(expected.pop_front());
            orphan = 0;
            if (reissue_pending) begin
              if (edges_since_release < reissue_edge_min)
                reissue_edge_min = edges_since_release;
              if (edges_since_release > reissue_edge_max)
                reissue_edge_max = edges_since_release;
            end
          end
          else if (orphan_allowed && mem_req_addr == orphan_line) begin
            // only a fetch raised before the reset reached the core side may be an orphan
            if (request_raised_time - core_fall_time > orphan_window)
              fail($sformatf("fetch of line %h raised %0.3f ns after core_rst_n fell, too late for an orphan",
                             mem_req_addr, request_raised_time - core_fall_time));
            if (request_raised_time - core_fall_time > orphan_delay_max)
              orphan_delay_max = request_raised_time - core_fall_time;
            orphan = 1;
            orphan_count++;
            raised_orphan_count++;
          end
          else if (expected.size() > 0)
            fail($sformatf("fetch of line %h, expected line %h", mem_req_addr, expected[0]));
          else
            fail($sformatf("fetch of line %h, none expected", mem_req_addr));
          orphan_allowed = 0;
          reissue_pending = 0;
          request_seen = 0;
          busy = 1;
          line = mem_req_addr;
          line_data = memory.read_line(mem_req_addr);
          beats_taken = 0;
          fetch_count++;
          wait_cycles = latency_min + ((latency_max > latency_min) ? next_random() % (latency_max - latency_min + 1) : 0);
        end
      end
      else if (busy && beats_taken == 0 && wait_cycles > 0)
        wait_cycles--;
    end
    previous_edge_time = $realtime;
  end

  // outputs change after the edge, never at it
  always @(posedge mem_clk) begin
    #(drive_delay);
    if (!mem_rst_n) begin
      mem_req_ready = 0;
      mem_rsp_valid = 0;
      mem_rsp_data = {8{next_random()}};
    end
    else begin
      mem_req_ready = !hold_request && chance(request_ready_percent);
      mem_rsp_valid = 0;
      mem_rsp_data = {8{next_random()}};
      if (busy && wait_cycles == 0) begin
        if (beats_taken == 0 && !hold_first_beat && chance(beat_valid_percent)) begin
          mem_rsp_valid = 1;
          mem_rsp_data = line_data[255:0];
        end
        else if (beats_taken == 1 && !hold_second_beat && chance(beat_valid_percent)) begin
          mem_rsp_valid = 1;
          mem_rsp_data = line_data[511:256];
        end
      end
    end
  end

endmodule
