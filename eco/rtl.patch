Release 1.4.1 RTL: the done event word carries the closing port in bits [12:11]; metal revision 0x02

diff --git a/rtl/fct_top_apb.sv b/rtl/fct_top_apb.sv
index bcf87f3..b4cab02 100644
--- a/rtl/fct_top_apb.sv
+++ b/rtl/fct_top_apb.sv
@@ -48,7 +48,7 @@ module fct_top_apb (
   logic [7:0]   revision;
 
   fct_revision #(
-    .REVISION (8'h01)
+    .REVISION (8'h02)
   ) u_revision (
     .revision (revision)
   );
diff --git a/rtl/fct_top_table.sv b/rtl/fct_top_table.sv
index 3f5e7d0..6f656ea 100644
--- a/rtl/fct_top_table.sv
+++ b/rtl/fct_top_table.sv
@@ -248,7 +248,7 @@ module fct_top_table
 
   always_ff @(posedge clk) begin
     if (entry_valid & entry_armed & close) begin
-      done_data_q <= {new_completed, collective_time, 5'd0, new_duplicate, new_overflow, new_saturated, entry_record[7:0]};
+      done_data_q <= {new_completed, collective_time, 3'd0, entry_slice, new_duplicate, new_overflow, new_saturated, entry_record[7:0]};
       done_expected_q <= old_expected;
       done_first_q <= new_first;
     end
