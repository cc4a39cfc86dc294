--- a/rtl/ls_axil_regs.sv
+++ b/rtl/ls_axil_regs.sv
@@ -53,6 +53,7 @@
   logic write_strobe;
   logic bvalid_q;
   logic bresp_error;
+  logic write_error_flag;
   logic [1:0] ctrl;
 
   logic ar_ready;
@@ -92,7 +93,8 @@
     if (aw_accept) begin
       write_ctrl <= s_axil_awaddr[11:2] == REG_CTRL[11:2];
       write_clear <= s_axil_awaddr[11:2] == REG_CLEAR[11:2];
-      write_error <= s_axil_awaddr[11:2] > REG_WB_ERRORS[11:2];
+      // Only CTRL and CLEAR take writes; every other offset answers SLVERR, whatever the strobes.
+      write_error <= s_axil_awaddr[11:2] != REG_CTRL[11:2] && s_axil_awaddr[11:2] != REG_CLEAR[11:2];
     end
   end
 
@@ -116,6 +118,18 @@
     end
   end
 
+  // STATUS.WRITE_ERROR: set by a write answered with SLVERR, cleared by a write of 1 to CLEAR bit 0 and by the
+  // AXI4-Lite reset. Set and clear never meet, since writes are performed one at a time.
+  always_ff @(posedge clk_axi) begin
+    if (reset) begin
+      write_error_flag <= 1'b0;
+    end else if (perform && write_error) begin
+      write_error_flag <= 1'b1;
+    end else if (perform && write_clear && write_strobe && write_bits[0]) begin
+      write_error_flag <= 1'b0;
+    end
+  end
+
   assign gate_enable = ctrl[0];
   assign count_enable = ctrl[1];
 
@@ -136,7 +150,7 @@
     case (read_index)
       REG_ID[5:2]: read_value = ID_VALUE;
       REG_CTRL[5:2]: read_value = {30'd0, ctrl};
-      REG_STATUS[5:2]: read_value = {30'd0, busy, core_reset};
+      REG_STATUS[5:2]: read_value = {29'd0, write_error_flag, busy, core_reset};
       REG_RD0_CONFLICT[5:2]: read_value = rd0_conflict_count;
       REG_RD1_CONFLICT[5:2]: read_value = rd1_conflict_count;
       REG_WR_CONFLICT[5:2]: read_value = wr_conflict_count;
