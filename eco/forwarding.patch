--- a/rtl/ls_arbiter.sv
+++ b/rtl/ls_arbiter.sv
@@ -7,7 +7,6 @@
   input  logic [READS-1:0] valid,
   input  logic [READS-1:0] held,
   input  logic [READS-1:0] fresh_held,
-  input  logic [READS-1:0] raw,
   input  logic [READS-1:0][ADDR_W-1:0] addr,
   input  logic [READS-1:0][READS-1:0] read_older,
 
@@ -108,9 +107,11 @@
     end
   end
 
+  // A read after a queued write of its address takes that write's data from
+  // the queue, so every read in the window is eligible.
   always_comb begin
     for (int x = 0; x < PLACES - 1; x++) begin
-      eligible[x] = |(place[x] & ~raw);
+      eligible[x] = |place[x];
     end
     eligible[WRITE] = head_valid & ~|(waiting & before_head & head_same);
   end
--- a/rtl/ls_rdq.sv
+++ b/rtl/ls_rdq.sv
@@ -28,6 +28,7 @@
   output logic [RQ_DEPTH-1:0] held,
   output logic [RQ_DEPTH-1:0] fresh_held,
   output logic [RQ_DEPTH-1:0] raw,
+  output logic [RQ_DEPTH-1:0][WQ_W-1:0] source_slot,
   output logic [RQ_DEPTH-1:0] before_head,
   output logic [RQ_DEPTH-1:0][ADDR_W-1:0] addr,
   output logic [RQ_DEPTH-1:0][TAG_W-1:0] tag,
@@ -92,6 +93,13 @@
   assign fresh_held = new_held ? fresh : '0;
   assign raw = raw_kept | (new_raw ? fresh : '0);
 
+  // slot of the write that a read after a write is forwarded from
+  always_comb begin
+    for (int i = 0; i < RQ_DEPTH; i++) begin
+      source_slot[i] = fresh[i] ? new_raw_slot : raw_slot[i];
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < RQ_DEPTH; i++) begin
       if (load[i]) begin
--- a/rtl/ls_rsp.sv
+++ b/rtl/ls_rsp.sv
@@ -1,6 +1,8 @@
 module ls_rsp
   import ls_pkg::*;
-(
+#(
+  localparam int WQ_W = $clog2(WQ_DEPTH)
+)(
   input  logic clk,
   input  logic rst,
   input  logic rst_in,
@@ -8,7 +10,13 @@
 
   input  logic issue_valid,
   input  logic [TAG_W-1:0] issue_tag,
+  input  logic issue_forward,
+  input  logic [WQ_W-1:0] issue_slot,
   input  logic [DATA_W-1:0] ret_data,
+  input  logic [DATA_W-1:0] forward_data,
+
+  output logic [WQ_DEPTH-1:0] forward_select,
+  output logic [WQ_DEPTH-1:0] forward_slots,
 
   output logic rsp_valid,
   output logic [TAG_W-1:0] rsp_tag,
@@ -22,6 +30,8 @@
 
   logic [STAGES-1:0] stage_valid;
   logic [STAGES-1:0][TAG_W-1:0] stage_tag;
+  logic [STAGES-2:0] stage_forward;
+  logic [STAGES-2:0][WQ_W-1:0] stage_slot;
   logic data_gclk;
 
   always_ff @(posedge clk) begin
@@ -45,6 +55,49 @@
 
   assign in_flight = |stage_valid[STAGES-2:0];
 
+  // forwarded reads, E2 to E6
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage_forward <= '0;
+    end else begin
+      stage_forward <= {stage_forward[STAGES-3:0], issue_forward};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (issue_valid) begin
+      stage_slot[0] <= issue_slot;
+    end
+    for (int s = 1; s < STAGES - 1; s++) begin
+      if (stage_valid[s-1]) begin
+        stage_slot[s] <= stage_slot[s-1];
+      end
+    end
+  end
+
+  // The write-queue slot stays taken while a stage that still holds the read
+  // after the next edge points at it, so a new write can take it only after
+  // the response has loaded.
+  always_comb begin
+    for (int k = 0; k < WQ_DEPTH; k++) begin
+      forward_slots[k] = issue_forward && issue_slot == WQ_W'(k);
+      for (int s = 0; s < STAGES - 1; s++) begin
+        forward_slots[k] = forward_slots[k] | (stage_forward[s] && stage_slot[s] == WQ_W'(k));
+      end
+    end
+  end
+
+  // slot select at E7
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < WQ_DEPTH; k++) begin
+      if (rst) begin
+        forward_select[k] <= 1'b0;
+      end else begin
+        forward_select[k] <= stage_forward[STAGES-2] && stage_slot[STAGES-2] == WQ_W'(k);
+      end
+    end
+  end
+
   // response registers
   always_ff @(posedge clk) begin
     rsp_valid <= !rst_in && stage_valid[STAGES-1];
@@ -65,8 +118,10 @@
     .gclk(data_gclk)
   );
 
+  // A forwarded read was not sent to its bank, so the return merge gives zero
+  // for it and the queue's data is ORed in.
   always_ff @(posedge data_gclk) begin
-    rsp_data <= ret_data;
+    rsp_data <= ret_data | forward_data;
   end
 
 endmodule
--- a/rtl/ls_sched.sv
+++ b/rtl/ls_sched.sv
@@ -71,6 +71,8 @@
   logic [RQ_DEPTH-1:0] rd1_fresh_held;
   logic [RQ_DEPTH-1:0] rd0_raw;
   logic [RQ_DEPTH-1:0] rd1_raw;
+  logic [RQ_DEPTH-1:0][WQ_W-1:0] rd0_source_slot;
+  logic [RQ_DEPTH-1:0][WQ_W-1:0] rd1_source_slot;
   logic [RQ_DEPTH-1:0] rd0_before_head;
   logic [RQ_DEPTH-1:0] rd1_before_head;
   logic [RQ_DEPTH-1:0][ADDR_W-1:0] rd0_addr;
@@ -111,6 +113,8 @@
   logic [READ_PLACES-1:0][READS-1:0] window;
   logic [READ_PLACES-1:0][ADDR_W-1:0] window_addr;
   logic [READ_PLACES-1:0][TAG_W-1:0] window_tag;
+  logic [READ_PLACES-1:0] window_forward;
+  logic [READ_PLACES-1:0][WQ_W-1:0] window_slot;
   logic [RQ_DEPTH-1:0] rd0_grant;
   logic [RQ_DEPTH-1:0] rd1_grant;
   logic wr_grant;
@@ -128,6 +132,20 @@
   logic [TAG_W-1:0] rd1_grant_tag;
   logic [TAG_W-1:0] iss_rd0_tag;
   logic [TAG_W-1:0] iss_rd1_tag;
+  logic rd0_grant_forward;
+  logic rd1_grant_forward;
+  logic [WQ_W-1:0] rd0_grant_slot;
+  logic [WQ_W-1:0] rd1_grant_slot;
+  logic iss_rd0_forward;
+  logic iss_rd1_forward;
+  logic [WQ_W-1:0] iss_rd0_slot;
+  logic [WQ_W-1:0] iss_rd1_slot;
+  logic [WQ_DEPTH-1:0] rd0_forward_select;
+  logic [WQ_DEPTH-1:0] rd1_forward_select;
+  logic [WQ_DEPTH-1:0] rd0_forward_slots;
+  logic [WQ_DEPTH-1:0] rd1_forward_slots;
+  logic [DATA_W-1:0] rd0_forward_data;
+  logic [DATA_W-1:0] rd1_forward_data;
   logic iss_data_gclk;
   logic rd0_in_flight;
   logic rd1_in_flight;
@@ -166,6 +184,7 @@
     .held(rd0_held),
     .fresh_held(rd0_fresh_held),
     .raw(rd0_raw),
+    .source_slot(rd0_source_slot),
     .before_head(rd0_before_head),
     .addr(rd0_addr),
     .tag(rd0_tag),
@@ -194,6 +213,7 @@
     .held(rd1_held),
     .fresh_held(rd1_fresh_held),
     .raw(rd1_raw),
+    .source_slot(rd1_source_slot),
     .before_head(rd1_before_head),
     .addr(rd1_addr),
     .tag(rd1_tag),
@@ -215,6 +235,11 @@
     .rd0_raw_slot(rd0_new_raw_slot),
     .rd1_raw(rd1_new_raw),
     .rd1_raw_slot(rd1_new_raw_slot),
+    .forward_slots(rd0_forward_slots | rd1_forward_slots),
+    .rd0_select(rd0_forward_select),
+    .rd1_select(rd1_forward_select),
+    .rd0_data(rd0_forward_data),
+    .rd1_data(rd1_forward_data),
     .pend_valid(pend_valid),
     .pend_addr(pend_addr),
     .match_found(match_found),
@@ -267,7 +292,6 @@
     .valid({rd1_valid, rd0_valid}),
     .held({rd1_held, rd0_held}),
     .fresh_held({rd1_fresh_held, rd0_fresh_held}),
-    .raw({rd1_raw, rd0_raw}),
     .addr({rd1_addr, rd0_addr}),
     .read_older(read_older),
     .before_head({rd1_before_head, rd0_before_head}),
@@ -289,19 +313,25 @@
   assign rd1_grant = grant[READS-1:RQ_DEPTH];
 
   // issue registers (E1)
-  // The address and tag of each window place are selected while the rounds
-  // run, so that the grant only picks one of two per port.
+  // The address, tag and forward slot of each window place are selected while
+  // the rounds run, so that the grant only picks one of two per port.
   always_comb begin
     for (int x = 0; x < READ_PLACES; x++) begin
       window_addr[x] = '0;
       window_tag[x] = '0;
+      window_forward[x] = 1'b0;
+      window_slot[x] = '0;
       for (int i = 0; i < RQ_DEPTH; i++) begin
         if (x < 2) begin
           window_addr[x] = window_addr[x] | (window[x][i] ? rd0_addr[i] : '0);
           window_tag[x] = window_tag[x] | (window[x][i] ? rd0_tag[i] : '0);
+          window_forward[x] = window_forward[x] | (window[x][i] & rd0_raw[i]);
+          window_slot[x] = window_slot[x] | (window[x][i] ? rd0_source_slot[i] : '0);
         end else begin
           window_addr[x] = window_addr[x] | (window[x][RQ_DEPTH+i] ? rd1_addr[i] : '0);
           window_tag[x] = window_tag[x] | (window[x][RQ_DEPTH+i] ? rd1_tag[i] : '0);
+          window_forward[x] = window_forward[x] | (window[x][RQ_DEPTH+i] & rd1_raw[i]);
+          window_slot[x] = window_slot[x] | (window[x][RQ_DEPTH+i] ? rd1_source_slot[i] : '0);
         end
       end
     end
@@ -311,16 +341,26 @@
   assign rd1_grant_addr = rd1_first ? window_addr[2] : window_addr[3];
   assign rd0_grant_tag = rd0_first ? window_tag[0] : window_tag[1];
   assign rd1_grant_tag = rd1_first ? window_tag[2] : window_tag[3];
+  assign rd0_grant_forward = rd0_first ? window_forward[0] : window_forward[1];
+  assign rd1_grant_forward = rd1_first ? window_forward[2] : window_forward[3];
+  assign rd0_grant_slot = rd0_first ? window_slot[0] : window_slot[1];
+  assign rd1_grant_slot = rd1_first ? window_slot[2] : window_slot[3];
 
+  // A forwarded read keeps its grant and its bank in the arbiter, but it is not
+  // sent to the bank, because its data comes from the write queue.
   always_ff @(posedge clk) begin
     if (rst_q) begin
       iss_rd0_valid <= 1'b0;
       iss_rd1_valid <= 1'b0;
       iss_wr_valid <= 1'b0;
+      iss_rd0_forward <= 1'b0;
+      iss_rd1_forward <= 1'b0;
     end else begin
-      iss_rd0_valid <= rd0_granted;
-      iss_rd1_valid <= rd1_granted;
+      iss_rd0_valid <= rd0_granted && !rd0_grant_forward;
+      iss_rd1_valid <= rd1_granted && !rd1_grant_forward;
       iss_wr_valid <= wr_grant;
+      iss_rd0_forward <= rd0_granted && rd0_grant_forward;
+      iss_rd1_forward <= rd1_granted && rd1_grant_forward;
     end
   end
 
@@ -344,6 +384,13 @@
     end
   end
 
+  // The slot is read only with the forward flag, so it loads in every cycle and
+  // keeps the grant off its enable.
+  always_ff @(posedge clk) begin
+    iss_rd0_slot <= rd0_grant_slot;
+    iss_rd1_slot <= rd1_grant_slot;
+  end
+
   always_ff @(posedge clk) begin
     if (rst_q) begin
       iss_wr_addr <= '0;
@@ -369,9 +416,14 @@
     .rst(rst_q),
     .rst_in(rst_in),
     .scan_en(scan_en),
-    .issue_valid(iss_rd0_valid),
+    .issue_valid(iss_rd0_valid | iss_rd0_forward),
     .issue_tag(iss_rd0_tag),
+    .issue_forward(iss_rd0_forward),
+    .issue_slot(iss_rd0_slot),
     .ret_data(ret_rd0_data),
+    .forward_data(rd0_forward_data),
+    .forward_select(rd0_forward_select),
+    .forward_slots(rd0_forward_slots),
     .rsp_valid(rd0_rsp_valid),
     .rsp_tag(rd0_rsp_tag),
     .rsp_data(rd0_rsp_data),
@@ -383,9 +435,14 @@
     .rst(rst_q),
     .rst_in(rst_in),
     .scan_en(scan_en),
-    .issue_valid(iss_rd1_valid),
+    .issue_valid(iss_rd1_valid | iss_rd1_forward),
     .issue_tag(iss_rd1_tag),
+    .issue_forward(iss_rd1_forward),
+    .issue_slot(iss_rd1_slot),
     .ret_data(ret_rd1_data),
+    .forward_data(rd1_forward_data),
+    .forward_select(rd1_forward_select),
+    .forward_slots(rd1_forward_slots),
     .rsp_valid(rd1_rsp_valid),
     .rsp_tag(rd1_rsp_tag),
     .rsp_data(rd1_rsp_data),
@@ -415,7 +472,7 @@
       evt_wr_conflict <= wr_eligible && !wr_grant;
       evt_hold <= |(rd0_valid & (rd0_held | rd0_fresh_held)) || |(rd1_valid & (rd1_held | rd1_fresh_held));
       evt_wb_error <= pend_valid && !match_found;
-      busy <= |rd0_valid || |rd1_valid || rd0_push || rd1_push || !wr_empty_next || iss_rd0_valid || iss_rd1_valid || rd0_in_flight || rd1_in_flight;
+      busy <= |rd0_valid || |rd1_valid || rd0_push || rd1_push || !wr_empty_next || iss_rd0_valid || iss_rd1_valid || iss_rd0_forward || iss_rd1_forward || rd0_in_flight || rd1_in_flight;
     end
   end
 
--- a/rtl/ls_wrq.sv
+++ b/rtl/ls_wrq.sv
@@ -21,6 +21,12 @@
   output logic rd1_raw,
   output logic [WQ_W-1:0] rd1_raw_slot,
 
+  input  logic [WQ_DEPTH-1:0] forward_slots,
+  input  logic [WQ_DEPTH-1:0] rd0_select,
+  input  logic [WQ_DEPTH-1:0] rd1_select,
+  output logic [DATA_W-1:0] rd0_data,
+  output logic [DATA_W-1:0] rd1_data,
+
   output logic pend_valid,
   output logic [ADDR_W-1:0] pend_addr,
   input  logic match_found,
@@ -48,6 +54,8 @@
   logic [ADDR_W-1:0] addr_at_head;
   logic [ADDR_W-1:0] addr_after_head;
   logic [WQ_DEPTH-1:0] tail;
+  logic [WQ_DEPTH-1:0] tail_after;
+  logic tail_forwarding;
   logic head_copied;
   logic [WQ_W-1:0] tail_slot;
   logic [WQ_DEPTH-1:0][ADDR_W-1:0] addr;
@@ -118,8 +126,14 @@
   end
 
   assign head_valid = count != '0;
-  // from the count, with the pop of this cycle's grant last
-  assign full_next = !rst && !pop && (count == WQ_W'(WQ_DEPTH) || (push && count == WQ_W'(WQ_DEPTH - 1)));
+
+  // From the count, with the pop of this cycle's grant last. A slot whose
+  // write has left stays taken while a read forwarded from it is in flight,
+  // and the ring can't pass it, so the slot that the next write would take
+  // is checked as well.
+  assign tail_after = {tail[WQ_DEPTH-2:0], tail[WQ_DEPTH-1]};
+  assign tail_forwarding = push ? |(tail_after & forward_slots) : |(tail & forward_slots);
+  assign full_next = !rst && (tail_forwarding || (!pop && (count == WQ_W'(WQ_DEPTH) || (push && count == WQ_W'(WQ_DEPTH - 1)))));
   assign empty_next = rst || (!push && (count == '0 || (pop && count == WQ_W'(1))));
 
   // address and the youngest write of each address
@@ -268,4 +282,14 @@
     end
   end
 
+  // forwarded data, selected at E7 for the response registers
+  always_comb begin
+    rd0_data = '0;
+    rd1_data = '0;
+    for (int k = 0; k < WQ_DEPTH; k++) begin
+      rd0_data = rd0_data | (rd0_select[k] ? data[k] : '0);
+      rd1_data = rd1_data | (rd1_select[k] ? data[k] : '0);
+    end
+  end
+
 endmodule
