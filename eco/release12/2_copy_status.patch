--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -58,6 +58,7 @@
   logic        mapped;
   logic [2:0]  read_index;
   logic        write_pending;
+  logic [2:0]  write_age;
   logic [2:0]  write_index;
   logic        forward;
   logic [31:0] stored;
@@ -117,19 +118,23 @@
   always_ff @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
       write_pending <= 1'b0;
+      write_age     <= 3'd0;
       write_index   <= 3'd0;
     end else begin
       write_pending <= address_phase & ahb_hwrite & mapped;
+      write_age     <= {write_age[1:0], write_pending};
       write_index   <= read_index;
     end
   end
 
   // The copy-done flag reaches this side a few cycles late, so a write clears
   // it here at once and it may show again only after config_sync has seen the write.
+  // current shows a write from the fourth cycle after its data phase (strobe,
+  // dirty, two synchronizer stages), and only a later 0 may end stale.
   always_ff @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
       stale <= 1'b0;
-    end else if (write_pending) begin
+    end else if (write_pending || write_age != 3'd0) begin
       stale <= 1'b1;
     end else if (!current) begin
       stale <= 1'b0;
