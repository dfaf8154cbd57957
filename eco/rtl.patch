--- a/rtl/coral_desc.v
+++ b/rtl/coral_desc.v
@@ -87,6 +87,7 @@
   wire        dr_serve;
   wire        fill_now;
   wire [31:0] fill_serves;
+  wire        fill_usable;
 
   // the cache word holds only these fields
   /* verilator lint_off UNUSEDSIGNAL */
@@ -119,8 +120,10 @@
   assign hit_word = hit0 ? ram0_read_data : ram1_read_data;
 
   // fill
+  // A null descriptor (size under 4 bytes) is cached as not valid, so that a hit on it fails like an invalid entry.
   assign fill_entry = fill_data[128*dc_handle[1:0] +: 128];
-  assign fill_word = {51'd0, fill_entry[80:64], fill_entry[47:2], dc_handle[19:8], fill_entry[96], 1'b1};
+  assign fill_usable = fill_entry[96] & (fill_entry[80:66] != 15'd0);
+  assign fill_word = {51'd0, fill_entry[80:64], fill_entry[47:2], dc_handle[19:8], fill_usable, 1'b1};
   assign victim = dc_way0_valid & (~dc_way1_valid | lru[dc_handle[7:0]]);
 
   // lane bounds and base sums for both ways; way 0 stands for the fill's entry when a miss is filled, which each lane
@@ -189,7 +192,7 @@
       dc_way0_valid <= ram0_read_data[0];
       dc_way1_valid <= ram1_read_data[0];
     end else if (fill_now) begin
-      dc_entry_valid <= fill_entry[96];
+      dc_entry_valid <= fill_usable;
       dc_base_line_q <= fill_entry[47:6];
       dc_active_q <= fill_serves & compare_masks & in_bound0;
       dc_way <= victim;
