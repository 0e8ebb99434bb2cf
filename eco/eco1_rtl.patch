--- a/rtl/pcl_ahb_regs.v
+++ b/rtl/pcl_ahb_regs.v
@@ -30,6 +30,7 @@
   localparam [9:0] STATUS_INDEX = 10'd10;
   localparam [9:0] INFO_INDEX   = 10'd11;
   localparam [3:0] INFO_STAGES  = HIT_STAGES[3:0];
+  localparam [3:0] REVISION     = 4'd1;
   localparam [4:0] SLICES       = 5'd18;
 
   // ------------------------------------------------------------------------
@@ -70,6 +71,7 @@
   wire       select_commit;
   wire       select_status;
   wire       select_info;
+  wire       select_mapped;
   wire       write_staging;
   wire       write_commit;
   wire       write_status;
@@ -86,12 +88,13 @@
   assign select_commit = (index == COMMIT_INDEX);
   assign select_status = (index == STATUS_INDEX);
   assign select_info   = (index == INFO_INDEX);
+  assign select_mapped = select_stage | select_target | select_commit | select_status | select_info;
 
   assign write_staging = size_ok & hwrite & (select_stage | select_target);
   assign write_commit  = size_ok & hwrite & select_commit;
   assign write_status  = size_ok & hwrite & select_status;
 
-  assign refuse        = !size_ok | (write_commit & (core_reset | slice_bad));
+  assign refuse        = !size_ok | !select_mapped | (write_commit & (core_reset | slice_bad));
   assign commit_wait   = write_commit & !refuse & busy;
   assign staging_wait  = write_staging & hazard;
 
@@ -279,7 +282,7 @@
     else if (select_status)
       read_view = {29'd0, core_reset, lost_next, busy};
     else if (select_info)
-      read_view = {28'd0, INFO_STAGES};
+      read_view = {24'd0, REVISION, INFO_STAGES};
   end
 
   pcl_clock_gate u_read_gate (
