--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -66,6 +66,9 @@
   logic [31:0] read_word;
   logic [1:0]  ctrl_kept;
   logic [1:0]  ctrl_cleared;
+  logic [31:0] read_data;
+  logic        ctrl_read;
+  logic        status_read;
 
   assign ahb_hreadyout = 1'b1;
   assign ahb_hresp     = 1'b0;
@@ -223,12 +226,24 @@
 
   always_ff @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
-      ahb_hrdata <= 32'd0;
+      read_data   <= 32'd0;
+      ctrl_read   <= 1'b0;
+      status_read <= 1'b0;
     end else if (address_phase & ~ahb_hwrite & mapped) begin
-      ahb_hrdata <= read_word;
+      read_data   <= read_word;
+      ctrl_read   <= read_index == AddrCtrl;
+      status_read <= read_index == AddrFaultStatus;
     end else begin
-      ahb_hrdata <= 32'd0;
+      read_data   <= 32'd0;
+      ctrl_read   <= 1'b0;
+      status_read <= 1'b0;
     end
   end
 
+  // The last read that a sched_clk reset lets through has its address phase at the edge that
+  // clears enable and refresh_en and starts a new copy. Its data phase returns those bits and
+  // the copy flag as 0, through a timed path from the synchronized reset.
+  assign ahb_hrdata = {read_data[31:13], read_data[12] & (either_rst_n | ~status_read), read_data[11:2],
+                       read_data[1:0] & {2{either_rst_n | ~ctrl_read}}};
+
 endmodule
