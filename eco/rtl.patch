--- a/rtl/coral_desc.v
+++ b/rtl/coral_desc.v
@@ -87,6 +87,8 @@
   wire        dr_serve;
   wire        fill_now;
   wire [31:0] fill_serves;
+  wire        hit_usable;
+  wire        fill_usable;
 
   // the cache word holds only these fields
   /* verilator lint_off UNUSEDSIGNAL */
@@ -118,9 +120,14 @@
   assign hit1 = ram1_read_data[0] & (ram1_read_data[13:2] == dr_handle[19:8]);
   assign hit_word = hit0 ? ram0_read_data : ram1_read_data;
 
+  // A null descriptor (size under 4 bytes) is cached as it is, and its load is refused where the entry's validity is
+  // taken into the compare stage: from the cache word on a hit, from the fill entry when a miss is filled.
+  assign hit_usable = hit_word[1] & (hit_word[76:62] != 15'd0);
+
   // fill
   assign fill_entry = fill_data[128*dc_handle[1:0] +: 128];
   assign fill_word = {51'd0, fill_entry[80:64], fill_entry[47:2], dc_handle[19:8], fill_entry[96], 1'b1};
+  assign fill_usable = fill_entry[96] & (fill_entry[80:66] != 15'd0);
   assign victim = dc_way0_valid & (~dc_way1_valid | lru[dc_handle[7:0]]);
 
   // lane bounds and base sums for both ways; way 0 stands for the fill's entry when a miss is filled, which each lane
@@ -182,14 +189,14 @@
       dc_err_q <= dr_err;
       dc_id_q <= dr_id;
       dc_handle <= dr_handle;
-      dc_entry_valid <= hit_word[1];
+      dc_entry_valid <= hit_usable;
       dc_base_line_q <= hit_word[59:18];
       dc_active_q <= {32{dr_serve}} & read_masks & (hit0 ? in_bound0 : in_bound1);
       dc_way <= ~hit0;
       dc_way0_valid <= ram0_read_data[0];
       dc_way1_valid <= ram1_read_data[0];
     end else if (fill_now) begin
-      dc_entry_valid <= fill_entry[96];
+      dc_entry_valid <= fill_usable;
       dc_base_line_q <= fill_entry[47:6];
       dc_active_q <= fill_serves & compare_masks & in_bound0;
       dc_way <= victim;
