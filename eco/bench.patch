diff -ru a/model/coral_cc_model.sv b/model/coral_cc_model.sv
--- a/model/coral_cc_model.sv
+++ b/model/coral_cc_model.sv
@@ -111,6 +111,7 @@
     int unsigned count_line_misses;
     int unsigned count_line_hits;
     int unsigned count_invalid_entries;
+    int unsigned count_null_entries;
     int unsigned count_multi_line;
     int unsigned count_fetches;
 
@@ -123,6 +124,7 @@
       count_line_misses = 0;
       count_line_hits = 0;
       count_invalid_entries = 0;
+      count_null_entries = 0;
       count_multi_line = 0;
       count_fetches = 0;
       for (int s = 0; s < 256; s++)
@@ -293,6 +295,14 @@
       base = descriptor_base[set][way];
       size = descriptor_size[set][way];
 
+      // null descriptor
+      if (size < 17'd4) begin
+        count_errors++;
+        count_null_entries++;
+        response.err = 1;
+        return response;
+      end
+
       // lane addresses and bounds
       served = 0;
       for (int i = 0; i < 32; i++) begin
diff -ru a/tb/coral_cc_stimulus.sv b/tb/coral_cc_stimulus.sv
--- a/tb/coral_cc_stimulus.sv
+++ b/tb/coral_cc_stimulus.sv
@@ -191,6 +191,20 @@
       return offsets;
     endfunction
 
+    // lanes on the first dword, the last dword in bounds, the first dword past the size and anywhere
+    function bit [511:0] size_edge(int size);
+      bit [511:0] offsets;
+      for (int i = 0; i < 32; i++) begin
+        case (i % 4)
+          0: offsets[16*i +: 16] = lane_offset(0);
+          1: offsets[16*i +: 16] = lane_offset((size & ~3) - 4);
+          2: offsets[16*i +: 16] = lane_offset(size & ~3);
+          default: offsets[16*i +: 16] = 16'(random32());
+        endcase
+      end
+      return offsets;
+    endfunction
+
     function bit [511:0] one_dword(bit [15:0] offset);
       bit [511:0] offsets;
       for (int i = 0; i < 32; i++)
diff -ru a/tb/coral_cc_tb.sv b/tb/coral_cc_tb.sv
--- a/tb/coral_cc_tb.sv
+++ b/tb/coral_cc_tb.sv
@@ -14,6 +14,8 @@
     bit probe;
     bit window;
     int gap;
+    bit directed;
+    bit refused;
   } pending_t;
 
   typedef struct {
@@ -22,6 +24,8 @@
     longint             accepted;
     bit                 probe;
     bit                 window;
+    bit                 directed;
+    bit                 refused;
     int                 fetches;
     int                 passes;
     int unsigned        sweeps_needed;
@@ -144,6 +148,7 @@
   int unsigned sweeps_needed;
   int unsigned sweep_confirmed;
   int unsigned sweep_checks;
+  int unsigned directed_count;
 
   // test state
   bit [41:0] table_line;
@@ -299,6 +304,10 @@
     e.accepted = cycle;
     e.probe = driving_offer && offer.probe;
     e.window = driving_offer && offer.window;
+    e.directed = driving_offer && offer.directed;
+    e.refused = driving_offer && offer.refused;
+    if (e.directed && e.response.err != e.refused)
+      fail({"model answers ", describe(e.request), $sformatf(" with rsp_err %0b, not %0b", e.response.err, e.refused)});
     e.fetches = model.fetches.size();
     e.passes = model.passes(DWORDS_PER_PASS);
     foreach (model.fetches[k])
@@ -338,6 +347,13 @@
       if (rsp_data[32*i +: 32] !== e.response.data[32*i +: 32])
         message = {message, $sformatf(" lane %0d %h expected %h (offset %h);", i, rsp_data[32*i +: 32],
                                       e.response.data[32*i +: 32], e.request.offset[16*i +: 16])};
+    if (e.directed) begin
+      if (rsp_err !== e.refused)
+        message = {message, $sformatf(" rsp_err %0b, the error rules give %0b;", rsp_err, e.refused)};
+      if (e.refused && rsp_data !== '0)
+        message = {message, " rsp_data not 0 on a refusal;"};
+      directed_count++;
+    end
     if (message != "")
       fail({"response to ", describe(e.request), " accepted at cycle ", $sformatf("%0d", e.accepted), ":", message});
     if (sweep_runs < e.sweeps_needed)
@@ -445,7 +461,8 @@
   endtask
 
   // request builders
-  function automatic void send(coral_cc_request_t r, bit probe = 0, bit window = 0, int gap = 0);
+  function automatic void send(coral_cc_request_t r, bit probe = 0, bit window = 0, int gap = 0, bit directed = 0,
+                              bit refused = 0);
     pending_t p;
     p.request = r;
     p.request.id = next_id;
@@ -453,6 +470,8 @@
     p.probe = probe;
     p.window = window;
     p.gap = gap;
+    p.directed = directed;
+    p.refused = refused;
     request_queue.push_back(p);
   endfunction
 
@@ -471,6 +490,15 @@
     send(stimulus.load_request(handle, mask, offsets), 0, 0, gap);
   endfunction
 
+  // loads whose outcome is checked against the error rules as well as against the model
+  function automatic void load_refused(bit [19:0] handle, bit [31:0] mask, bit [511:0] offsets);
+    send(stimulus.load_request(handle, mask, offsets), 0, 0, 0, 1, 1);
+  endfunction
+
+  function automatic void load_served(bit [19:0] handle, bit [31:0] mask, bit [511:0] offsets);
+    send(stimulus.load_request(handle, mask, offsets), 0, 0, 0, 1, 0);
+  endfunction
+
   function automatic void set_descriptor(bit [19:0] handle, bit [47:0] base, bit [16:0] size, bit valid);
     memory.write_entry(table_line, handle, stimulus.entry(base, size, valid));
     buffer_base[handle] = base;
@@ -508,6 +536,11 @@
       @(posedge core_clk);
   endtask
 
+  function automatic void expect_fetches(int unsigned taken_before, int unsigned count, string what);
+    if (agent.fetch_count - taken_before != count)
+      fail($sformatf("%s made %0d memory requests, expected %0d", what, agent.fetch_count - taken_before, count));
+  endfunction
+
   function automatic void memory_knobs(int ready, int valid, int latency_min, int latency_max);
     agent.request_ready_percent = ready;
     agent.beat_valid_percent = valid;
@@ -530,6 +563,8 @@
     int handle;
     int window_handle [6];
     bit [47:0] window_base;
+    bit [19:0] null_handle [8];
+    coral_cc_stimulus nulls;
 
     memory_knobs(85, 85, 2, 10);
     gap_percent = 5;
@@ -542,6 +577,14 @@
     for (int h = 512; h < 528; h++)
       set_descriptor(h, random_base(), stimulus.random_size(), 1);
 
+    // Null loads draw from a stream of their own, so that every other request, and with them the hit window and the
+    // probes that give the figures, stay as they were without null loads.
+    nulls = new(64'h3c6ef372fe94f82b ^ (64'(seed) * 64'hbf58476d1ce4e5b9));
+    foreach (null_handle[k]) begin
+      null_handle[k] = 20'(1024 + 256 * k + nulls.below(96));
+      memory.write_entry(table_line, null_handle[k], nulls.entry(48'(nulls.random64()), 17'(nulls.below(4)), 1));
+    end
+
     // sustained mixed traffic, mostly hits on a hot set of handles and lines
     for (int n = 0; n < 3000; n++) begin
       wait_queue_below(8);
@@ -559,6 +602,8 @@
         [95:97]: load(handle, stimulus.random_mask(), stimulus.random_offsets(buffer_size[handle] + 64));
         default: load(handle, chance(50) ? 32'h0 : stimulus.random_mask(), stimulus.near_top());
       endcase
+      if (nulls.chance(3))
+        load_refused(null_handle[nulls.below(8)], nulls.random_mask(), nulls.random_offsets());
     end
     wait_idle();
 
@@ -959,6 +1004,159 @@
       load(60, stimulus.random_mask(), stimulus.shared_dwords(256));
     wait_idle();
 
+    // null descriptors on a miss, then on a hit, with lanes that a served size would take
+    for (int s = 0; s < 4; s++)
+      set_descriptor(64 + s, random_base(), s, 1);
+    fetches_before = agent.fetch_count;
+    for (int s = 0; s < 4; s++)
+      load_refused(64 + s, 32'hffff_ffff, stimulus.size_edge(s));
+    wait_idle();
+    expect_fetches(fetches_before, 4, "four null entries on a miss");
+    fetches_before = agent.fetch_count;
+    for (int n = 0; n < 16; n++)
+      load_refused(64 + n % 4, (n < 4) ? 32'h0 : stimulus.random_mask(),
+                   chance(50) ? stimulus.size_edge(n % 4) : stimulus.random_offsets());
+    wait_idle();
+    expect_fetches(fetches_before, 0, "null entries on a hit");
+
+    // a 4-byte buffer serves its first dword alone, from one entry fetch and one line fetch
+    set_descriptor(68, random_base(), 4, 1);
+    fetches_before = agent.fetch_count;
+    load_served(68, 32'hffff_ffff, stimulus.size_edge(4));
+    load_served(68, 32'h0, stimulus.size_edge(4));
+    load_served(68, 32'hffff_fffe & stimulus.random_mask(), stimulus.size_edge(4));
+    wait_idle();
+    expect_fetches(fetches_before, 2, "a 4-byte buffer");
+
+    // every size with one bit set from 4 to 65,536, and sizes past 65,536
+    for (int k = 0; k < 19; k++) begin
+      bit [16:0] size;
+      size = (k < 15) ? 17'(4 << k) : 17'h10000 + 17'(k - 14);
+      set_descriptor(72 + k, random_base(), size, 1);
+      load_served(72 + k, 32'hffff_ffff, stimulus.size_edge(size));
+      load_served(72 + k, stimulus.random_mask(), stimulus.size_edge(size));
+    end
+    wait_idle();
+
+    // null loads behind a line fill: a cached null entry, a null entry filled behind it and a repeat of that entry
+    memory_knobs(100, 100, 20, 40);
+    decoy_percent = 0;
+    set_descriptor(96, random_base(), 17'h10000, 1);
+    load_served(96, 32'h1, stimulus.single_line(buffer_base[96], 1));
+    for (int round = 0; round < 8; round++) begin
+      set_descriptor(100 + round, random_base(), below(4), 1);
+      wait_idle();
+      fetches_before = agent.fetch_count;
+      load_served(96, 32'hffff_ffff, stimulus.single_line(buffer_base[96], 2 + round));
+      if (round % 2 == 0)
+        load_refused(64 + below(4), stimulus.random_mask(), stimulus.size_edge(below(4)));
+      load_refused(100 + round, 32'hffff_ffff, stimulus.size_edge(0));
+      load_refused(100 + round, stimulus.random_mask(), stimulus.random_offsets());
+      load_served(96, stimulus.random_mask() | 32'h1, stimulus.single_line(buffer_base[96], 2 + round));
+      wait_idle();
+      expect_fetches(fetches_before, 2, "a line miss with null loads behind it");
+    end
+
+    // null entries behind a descriptor fill: one in the same set, one in the same table line, and a third handle of the
+    // set, which evicts the older of the two ways because the null access was the latest
+    for (int round = 0; round < 4; round++) begin
+      bit [19:0] usable;
+      bit [19:0] neighbour;
+      bit [19:0] third;
+      bit [19:0] null_handle;
+      usable = 20'(256 * (1 + 4 * round) + 2 * (192 + round));
+      null_handle = usable + 20'd256;
+      neighbour = usable ^ 20'd1;
+      third = usable + 20'd512;
+      set_descriptor(usable, random_base(), 17'h10000, 1);
+      set_descriptor(null_handle, random_base(), below(4), 1);
+      set_descriptor(neighbour, random_base(), below(4), 1);
+      set_descriptor(third, random_base(), 17'h10000, 1);
+      fetches_before = agent.fetch_count;
+      load_served(usable, 32'hffff_ffff, stimulus.single_line(buffer_base[usable], 1));
+      load_refused(null_handle, 32'hffff_ffff, stimulus.size_edge(0));
+      load_refused(neighbour, stimulus.random_mask(), stimulus.size_edge(4));
+      load_served(third, 32'hffff_ffff, stimulus.single_line(buffer_base[third], 1));
+      load_refused(null_handle, stimulus.random_mask(), stimulus.random_offsets());
+      load_served(usable, stimulus.random_mask() | 32'h1, stimulus.single_line(buffer_base[usable], 1));
+      wait_idle();
+      expect_fetches(fetches_before, 7, "null entries among descriptor fills");
+    end
+    memory_knobs(90, 90, 1, 5);
+    decoy_percent = 10;
+
+    // checks 1 to 3 come before the null descriptor check
+    for (int h = 110; h < 114; h++)
+      set_descriptor(h, random_base(), h % 4, 1);
+    for (int h = 114; h < 118; h++)
+      set_descriptor(h, random_base(), h % 4, 0);
+    fetches_before = agent.fetch_count;
+    configure(2'd2, 0);
+    for (int h = 110; h < 114; h++)
+      load_refused(h, 32'hffff_ffff, stimulus.size_edge(4));
+    configure(2'd2, 1);
+    configure(2'd1, 110);
+    for (int h = 110; h < 114; h++)
+      load_refused(h, stimulus.random_mask(), stimulus.size_edge(4));
+    load_refused(20'hfffff, 32'hffff_ffff, stimulus.size_edge(4));
+    wait_idle();
+    expect_fetches(fetches_before, 0, "null entries while disabled or past the table size");
+    configure(2'd1, 118);
+    for (int n = 0; n < 16; n++)
+      load_refused(110 + n % 8, stimulus.random_mask(), stimulus.size_edge(4));
+    wait_idle();
+    expect_fetches(fetches_before, 8, "null and invalid entries once enabled");
+    configure(2'd1, 1 << 20);
+
+    // a handle that turns from null to usable and back, across invalidates and table base writes
+    set_descriptor(120, random_base(), below(4), 1);
+    fetches_before = agent.fetch_count;
+    load_refused(120, 32'hffff_ffff, stimulus.size_edge(4));
+    wait_idle();
+    set_descriptor(120, buffer_base[120], 17'h10000, 1);
+    configure(2'd3, random64());
+    load_served(120, 32'hffff_ffff, stimulus.single_line(buffer_base[120], 1));
+    wait_idle();
+    expect_fetches(fetches_before, 3, "a null entry made usable by an invalidate");
+    fetches_before = agent.fetch_count;
+    set_descriptor(120, buffer_base[120], below(4), 1);
+    configure(2'd0, table_line * 64 | 48'(below(64)));
+    load_refused(120, 32'hffff_ffff, stimulus.single_line(buffer_base[120], 1));
+    wait_idle();
+    set_descriptor(120, buffer_base[120], 17'h10000, 1);
+    configure(2'd0, table_line * 64);
+    load_served(120, 32'hffff_ffff, stimulus.single_line(buffer_base[120], 1));
+    wait_idle();
+    set_descriptor(120, buffer_base[120], below(4), 1);
+    configure(2'd3, 0);
+    load_refused(120, 32'hffff_ffff, stimulus.single_line(buffer_base[120], 1));
+    wait_idle();
+    expect_fetches(fetches_before, 3, "an entry switched by table base writes and an invalidate");
+
+    // one handle, null in one table and usable in the other
+    begin
+      bit [47:0] own_table;
+      bit [47:0] other_table;
+      bit [47:0] base;
+      own_table = table_line * 64;
+      other_table = {8'h32, random32(), 2'b00, 6'd0};
+      base = random_base();
+      configure(2'd0, other_table);
+      set_descriptor(121, random_base(), below(4), 1);
+      configure(2'd0, own_table);
+      set_descriptor(121, base, 17'h10000, 1);
+      fetches_before = agent.fetch_count;
+      for (int round = 0; round < 6; round++) begin
+        configure(2'd0, (round % 2) ? own_table : other_table);
+        if (round % 2)
+          load_served(121, 32'hffff_ffff, stimulus.single_line(base, 1));
+        else
+          load_refused(121, 32'hffff_ffff, stimulus.single_line(base, 1));
+      end
+      wait_idle();
+      expect_fetches(fetches_before, 7, "a handle switched between tables");
+    end
+
     // refusals mixed with served loads, back to back
     for (int h = 0; h < 64; h++)
       if (!buffer_base.exists(h))
@@ -1112,14 +1310,14 @@
     next_id++;
     request_queue.delete();
     if (!offering || offer_taken)
-      request_queue.push_back(pending_t'{r, 0, 0, 0});
+      request_queue.push_back(pending_t'{r, 0, 0, 0, 0, 0});
 
     // the pin falls just after a cycle in which the request is driven
     do begin
       @(posedge core_clk);
       #(drive_delay + period_ns * 0.05);
       if (!offering && request_queue.size() == 0)
-        request_queue.push_back(pending_t'{r, 0, 0, 0});
+        request_queue.push_back(pending_t'{r, 0, 0, 0, 0, 0});
     end while (!(offering && !offer_taken && driving_offer && req_valid));
     core_rst_n = 0;
     agent.hold_first_beat = 0;
@@ -1485,6 +1683,7 @@
     sweeps_needed = 0;
     sweep_confirmed = 0;
     sweep_checks = 0;
+    directed_count = 0;
     offering = 0;
     offer_taken = 0;
     driving_offer = 0;
@@ -1551,6 +1750,7 @@
              accepted_count, response_count, model.count_loads, model.count_configs, model.count_errors);
     $display("bench: %0d descriptor misses, %0d line misses, %0d line hits, %0d invalid entries, %0d multi-line loads",
              model.count_descriptor_misses, model.count_line_misses, model.count_line_hits, model.count_invalid_entries, model.count_multi_line);
+    $display("bench: %0d null entries, %0d directed outcomes checked", model.count_null_entries, directed_count);
     $display("bench: %0d fetches, %0d beats, %0d orphaned, %0d re-issued, %0d core resets, %0d memory resets, %0d sweeps checked, slowest ready after reset %0d cycles",
              agent.fetch_count, agent.beat_count, agent.orphan_count, agent.reissue_count, core_reset_count, mem_reset_count, sweep_checks, ready_delay_max);
     if (agent.raised_orphan_count > 0)
