--- a/tb/ukiah_ls_tb.sv
+++ b/tb/ukiah_ls_tb.sv
@@ -126,6 +126,10 @@
   // The final revision forwards writes to reads. Only the expectations that differ look at this.
   bit final_revision;
 
+  // Release 1.3 refuses writes to the read-only registers and keeps STATUS.WRITE_ERROR.
+  string release_name;
+  bit release_1_3;
+
   store_model sb;
 
   // operand engine queues
@@ -204,7 +208,7 @@
   int axi_resets /*verilator public_flat_rw*/;
   bit axi_rise_pending /*verilator public_flat_rw*/;
   int axi_edges_after_rise /*verilator public_flat_rw*/;
-  bit axi_expect_idle_ready;
+  bit axi_expect_idle_ready /*verilator public_flat_rw*/;
   bit timing_checks /*verilator public_flat_rw*/;
   int aresetn_toggles /*verilator public_flat_rw*/;
   bit response_known /*verilator public_flat_rw*/;
@@ -219,6 +223,17 @@
   int wb_expected /*verilator public_flat_rw*/;
   int bogus_accepted;
 
+  // register file reference at clk_axi edges
+  logic [11:0] written_addr;
+  logic [31:0] written_data;
+  logic [3:0] written_strobes;
+  bit bvalid_before;
+  bit rvalid_before;
+  bit write_error;
+  bit write_error_after[int];
+  int status_read_edge;
+  int last_read_axi_edge /*verilator public_flat_rw*/;
+
   // configuration and clock
   initial begin
     configured = 0;
@@ -233,6 +248,14 @@
     end
     keep_going = $test$plusargs("keep_going");
     final_revision = $test$plusargs("final");
+    if (!$value$plusargs("release=%s", release_name)) begin
+      release_name = "1.2";
+    end
+    release_1_3 = release_name == "1.3";
+    if (release_name != "1.2" && release_name != "1.3") begin
+      fail($sformatf("unknown release %s", release_name));
+      $finish;
+    end
     trace_on = $test$plusargs("trace");
     seed_random(seed + 7919 * test_name.len());
     period = period_ns * 1.0ns;
@@ -315,6 +338,14 @@
     count_en = 1;
     wb_expected = 0;
     bogus_accepted = 0;
+    written_addr = '0;
+    written_data = '0;
+    written_strobes = '0;
+    bvalid_before = 0;
+    rvalid_before = 0;
+    write_error = 0;
+    status_read_edge = -1;
+    last_read_axi_edge = -1;
     configured = 1;
     forever begin
       #(half) clk = 1;
@@ -322,6 +353,17 @@
     end
   end
 
+  // releases before 1.3 answer OKAY up to WB_ERRORS
+  function automatic logic [1:0] write_response(logic [11:0] addr);
+    if (addr[11:2] == REG_CTRL[11:2] || addr[11:2] == REG_CLEAR[11:2]) begin
+      return OKAY;
+    end
+    if (!release_1_3 && addr[11:2] <= REG_WB_ERRORS[11:2]) begin
+      return OKAY;
+    end
+    return SLVERR;
+  endfunction
+
   // watchdog
   initial begin
     int limit;
@@ -782,6 +824,56 @@
         held_rresp = s_axil_rresp;
         held_rdata = s_axil_rdata;
       end
+
+      // A write is performed at the edge that raises bvalid, and a STATUS read returns WRITE_ERROR as
+      // it stands after the edge of its address handshake. The samples here are those before this
+      // edge, so a rise seen now happened at the previous edge. Nothing is judged before the first
+      // AXI4-Lite reset has acted, since the register file starts in an unknown state.
+      if (!s_axil_aresetn || !axi_judged) begin
+        write_error = 0;
+        bvalid_before = 0;
+        rvalid_before = 0;
+        status_read_edge = -1;
+      end else begin
+        if (axi_s_bvalid && (axi_s_awready || axi_s_wready)) begin
+          fail($sformatf("axi edge %0d: awready %b wready %b while bvalid waits for bready", axi_edge_no - 1, axi_s_awready,
+                         axi_s_wready));
+        end
+        if (axi_s_bvalid && !bvalid_before) begin
+          if (axi_s_bresp !== write_response(written_addr)) begin
+            fail($sformatf("axi edge %0d: write of %03h strobes %b answered with bresp %0d, expected %0d", axi_edge_no - 1,
+                           written_addr, written_strobes, axi_s_bresp, write_response(written_addr)));
+          end
+          if (write_response(written_addr) == SLVERR) begin
+            write_error = release_1_3;
+          end else if (written_addr[11:2] == REG_CLEAR[11:2] && written_data[0] && written_strobes[0]) begin
+            write_error = 0;
+          end
+        end
+        write_error_after[axi_edge_no - 1] = write_error;
+        if (write_error_after.exists(axi_edge_no - 16)) begin
+          write_error_after.delete(axi_edge_no - 16);
+        end
+        if (axi_s_rvalid && !rvalid_before && status_read_edge >= 0) begin
+          if (axi_s_rdata[2] !== write_error_after[status_read_edge]) begin
+            fail($sformatf("axi edge %0d: STATUS read at edge %0d returned WRITE_ERROR %b, expected %b", axi_edge_no - 1,
+                           status_read_edge, axi_s_rdata[2], write_error_after[status_read_edge]));
+          end
+          status_read_edge = -1;
+        end
+        if (ar_hs) begin
+          status_read_edge = s_axil_araddr[11:2] == REG_STATUS[11:2] ? axi_edge_no : -1;
+        end
+        if (aw_hs) begin
+          written_addr = s_axil_awaddr;
+        end
+        if (w_hs) begin
+          written_data = s_axil_wdata;
+          written_strobes = s_axil_wstrb;
+        end
+        bvalid_before = axi_s_bvalid;
+        rvalid_before = axi_s_rvalid;
+      end
     end else begin
       aw_hs = 0;
       w_hs = 0;
@@ -1122,6 +1214,7 @@
     int address_edge;
     int address_axi_edge;
     axi_read(addr, data, resp, done, 0, address_edge, address_axi_edge);
+    last_read_axi_edge = address_axi_edge;
     if (done && resp != expected) begin
       fail($sformatf("AXI4-Lite read of %03h: rresp %0d, expected %0d", addr, resp, expected));
     end
@@ -1130,6 +1223,11 @@
   task reg_expect(logic [11:0] addr, logic [31:0] expected, logic [1:0] expected_resp = OKAY);
     logic [31:0] data;
     reg_read(addr, data, expected_resp);
+
+    // the monitor judges WRITE_ERROR on every STATUS read
+    if (addr[11:2] == REG_STATUS[11:2] && write_error_after.exists(last_read_axi_edge)) begin
+      expected[2] = write_error_after[last_read_axi_edge];
+    end
     if (data !== expected) begin
       fail($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
     end
@@ -1207,7 +1305,14 @@
       "workload": run.test_workload();
       "ordering": run.test_ordering();
       "random": run.test_random();
-      "registers": run.test_registers();
+      "registers": begin
+        run.test_registers();
+        if (release_1_3) begin
+          run.write_map();
+          run.write_error_timing();
+          run.write_error_resets();
+        end
+      end
       "core_reset": run.test_core_reset();
       "axi_reset": run.test_axi_reset();
       "reset_min_core": run.test_reset_min(0);
@@ -1215,6 +1320,9 @@
       "reset_min_both": run.test_reset_min(2);
       "reset_transfer": run.test_reset_transfer();
       "forwarding": run.test_forwarding();
+      "write_map": run.test_write_map();
+      "write_error": run.test_write_error();
+      "write_error_resets": run.test_write_error_resets();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
--- a/tb/ukiah_ls_tests.svh
+++ b/tb/ukiah_ls_tests.svh
@@ -1169,10 +1169,10 @@
   end
 
   // read-only registers ignore writes
-  reg_write(REG_ID, 32'h0);
-  reg_write(REG_STATUS, 32'hFFFF_FFFF);
-  reg_write(REG_RD0_CONFLICT, 32'h1234);
-  reg_write(REG_WB_ERRORS, 32'h1234);
+  reg_write(REG_ID, 32'h0, 4'hF, TOGETHER, write_response(REG_ID));
+  reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, TOGETHER, write_response(REG_STATUS));
+  reg_write(REG_RD0_CONFLICT, 32'h1234, 4'hF, TOGETHER, write_response(REG_RD0_CONFLICT));
+  reg_write(REG_WB_ERRORS, 32'h1234, 4'hF, TOGETHER, write_response(REG_WB_ERRORS));
   reg_expect(REG_ID, ID_VALUE);
   reg_expect(REG_STATUS, 32'h0);
   reg_expect(REG_RD0_CONFLICT, 32'h0);
@@ -1327,7 +1327,7 @@
     offset = last_accept_edge[2] - address_edge;
     if (offset != delay - 1) begin
       fail($sformatf("lone write accepted %0d edges after the STATUS address handshake, not %0d", offset, delay - 1));
-    end else if (done && value != (offset == 1 ? 32'h2 : 32'h0)) begin
+    end else if (done && (value & ~32'h4) != (offset == 1 ? 32'h2 : 32'h0)) begin
       fail($sformatf("STATUS %08h for a lone write accepted %0d edges after the address handshake", value, offset));
     end
     wait_drained(40, "lone write");
@@ -2527,3 +2527,434 @@
   forwarding_hazards();
   expect_wb_errors(wb_expected, "after the forwarding hazards");
 endtask
+
+// release 1.3: refused writes and STATUS.WRITE_ERROR
+logic [31:0] seeded [5];
+
+// WRITE_ERROR as the test itself expects it, which releases before 1.3 never set
+task expect_write_error(bit expected, string what);
+  logic [31:0] data;
+  logic [1:0] resp;
+  bit done;
+  int address_edge;
+  int address_axi_edge;
+  axi_read(REG_STATUS, data, resp, done, 0, address_edge, address_axi_edge);
+  if (!done || resp != OKAY) begin
+    fail($sformatf("%s: STATUS read not answered with OKAY", what));
+  end else if (data[2] !== (expected && release_1_3)) begin
+    fail($sformatf("%s: WRITE_ERROR reads %b, expected %b", what, data[2], expected && release_1_3));
+  end
+endtask
+
+function logic [11:0] refused_address();
+  logic [11:0] choices [12] = '{REG_ID, REG_STATUS, REG_RD0_CONFLICT, REG_RD1_CONFLICT, REG_WR_CONFLICT,
+                                REG_HOLD_CYCLES, REG_WB_ERRORS, 12'h024, 12'h03C, 12'h400, 12'h800, 12'hFFC};
+  return choices[random_below(12)] | 12'(random_below(4));
+endfunction
+
+task refuse_write();
+  logic [11:0] addr = refused_address();
+  reg_write(addr, random32(), 4'(random32()), random_below(3), write_response(addr));
+endtask
+
+task clear_write_error();
+  reg_write(REG_CLEAR, 32'h1, 4'h1);
+  tick(6);
+  wb_expected = 0;
+endtask
+
+// every counter away from 0, then read back
+task seed_counters();
+  int bank;
+  int addr;
+  clear_counters();
+  bank = random_below(BANKS);
+  void'(push_read(0, bank_address(bank, 3), 0, READ_LATENCY));
+  void'(push_read(1, bank_address(bank, 9), 0, READ_LATENCY + 1));
+  tick();
+  wait_drained(40, "two reads of one bank");
+  bank = random_below(BANKS);
+  void'(push_read(1, bank_address(bank, 5), 0, READ_LATENCY));
+  push_write(bank_address(bank, 6), random_vector());
+  tick();
+  wait_drained(40, "a read and a write of one bank");
+  bank = random_below(BANKS);
+  void'(push_read(0, bank_address(bank, 1), 0, READ_LATENCY));
+  void'(push_read(1, bank_address(bank, 2), 0, READ_LATENCY + 1));
+  tick();
+  void'(push_read(0, bank_address(bank, 3), 0, READ_LATENCY + 1));
+  tick();
+  wait_drained(40, "age order of reads at one bank");
+
+  // a held read
+  auto_write_back = 0;
+  returned_acc.delete();
+  addr = random_below(ADDRESSES);
+  void'(push_read(0, addr, 1));
+  wait_drained(40, "accumulation read");
+  void'(push_read(1, addr, 0));
+  tick(14);
+  release_returned(1);
+  wait_drained(40, "held read");
+  auto_write_back = 1;
+  bogus_write_backs(3);
+  tick(4);
+
+  axi_edge_wait();
+  for (int k = 0; k < 5; k++) begin
+    reg_read(REG_RD0_CONFLICT + 12'(4 * k), seeded[k]);
+  end
+  if (seeded[0] != 1 || seeded[1] != 2 || seeded[2] != 1 || seeded[3] == 0 || seeded[4] != 3) begin
+    fail($sformatf("counters %0d %0d %0d %0d %0d after the seeding sequence, expected 1 2 1 (above 0) 3", seeded[0],
+                   seeded[1], seeded[2], seeded[3], seeded[4]));
+  end
+endtask
+
+task expect_unchanged(bit error_expected, string what);
+  logic [31:0] value;
+  reg_read(REG_ID, value);
+  if (value != ID_VALUE) begin
+    fail($sformatf("%s: ID reads %08h", what, value));
+  end
+  reg_read(REG_CTRL, value);
+  if (value != 32'h2) begin
+    fail($sformatf("%s: CTRL reads %08h, expected 00000002", what, value));
+  end
+  reg_read(REG_STATUS, value);
+  if (value != {29'd0, error_expected && release_1_3, 2'b00}) begin
+    fail($sformatf("%s: STATUS reads %08h, expected WRITE_ERROR %b alone", what, value, error_expected && release_1_3));
+  end
+  reg_read(REG_CLEAR, value);
+  if (value != 0) begin
+    fail($sformatf("%s: CLEAR reads %08h", what, value));
+  end
+  for (int k = 0; k < 5; k++) begin
+    reg_read(REG_RD0_CONFLICT + 12'(4 * k), value);
+    if (value != seeded[k]) begin
+      fail($sformatf("%s: counter at %03h reads %0d, expected %0d", what, REG_RD0_CONFLICT + 12'(4 * k), value, seeded[k]));
+    end
+  end
+endtask
+
+// every offset to 0x03C and two far ones, with full, partial and empty strobes
+task write_map();
+  logic [11:0] targets [$];
+  logic [3:0] strobe_set [4] = '{4'hF, 4'h1, 4'hE, 4'h0};
+  bit error_expected = 0;
+  for (int offset = 0; offset <= 'h3C; offset += 4) begin
+    targets.push_back(12'(offset));
+  end
+  targets.push_back(12'h800);
+  targets.push_back(12'hFFC);
+  seed_counters();
+  set_ctrl(32'h2);
+  axi_edge_wait();
+  expect_unchanged(0, "before the write map");
+
+  // A write taken by CTRL would make it 1 and one taken by CLEAR would clear the counters. CTRL
+  // and CLEAR themselves get values that change nothing.
+  foreach (targets[i]) begin
+    foreach (strobe_set[j]) begin
+      logic [11:0] addr = targets[i] | 12'(j);
+      bit writable = targets[i] == REG_CTRL || targets[i] == REG_CLEAR;
+      logic [31:0] data = writable && strobe_set[j][0] ? 32'hFFFF_FFFE : 32'hFFFF_FFFD;
+      string what = $sformatf("write of %08h to %03h with strobes %b", data, addr, strobe_set[j]);
+      reg_write(addr, data, strobe_set[j], j % 3, write_response(addr));
+      error_expected |= write_response(addr) == SLVERR;
+      expect_unchanged(error_expected, what);
+    end
+  end
+
+  // each refused write sets WRITE_ERROR by itself
+  foreach (targets[i]) begin
+    foreach (strobe_set[j]) begin
+      logic [11:0] addr = targets[i] | 12'(3 - j);
+      logic [31:0] data = random32() & ~32'h1;
+      clear_write_error();
+      expect_write_error(0, "CLEAR");
+      reg_write(addr, data, strobe_set[j], (j + 1) % 3, write_response(addr));
+      expect_write_error(write_response(addr) == SLVERR,
+                         $sformatf("write of %08h to %03h with strobes %b", data, addr, strobe_set[j]));
+    end
+  end
+  set_ctrl(32'h3);
+endtask
+
+// STATUS reads around the edge that raises bvalid of a refused write and of a CLEAR
+task write_error_timing();
+  logic [31:0] value;
+  logic [1:0] resp;
+  logic [1:0] read_resp;
+  bit done;
+  bit read_done;
+  int accepted_edge;
+  int address_edge;
+  int address_axi_edge;
+  int covered [2][3];
+  foreach (covered[kind, position]) begin
+    covered[kind][position] = 0;
+  end
+  for (int kind = 0; kind < 2; kind++) begin
+    for (int round = 0; round < 15; round++) begin
+      int delay = round % 5;
+      int order = round / 5;
+      int position;
+      bit earlier_value = kind == 1 && release_1_3;
+      bit later_value = kind == 0 && release_1_3;
+      logic [11:0] addr = kind == 0 ? refused_address() : REG_CLEAR | 12'(random_below(4));
+      logic [31:0] data = kind == 0 ? random32() : random32() | 32'h1;
+      logic [3:0] strobes = kind == 0 ? 4'(random32()) : 4'(random32()) | 4'h1;
+      string what;
+      axi_edge_wait();
+      if (kind == 0) begin
+        clear_write_error();
+      end else begin
+        refuse_write();
+      end
+      axi_edge_wait();
+      fork
+        axi_write(addr, data, strobes, order, resp, done, accepted_edge, random_below(3), 1);
+        begin
+          repeat (delay) begin
+            axi_edge_wait();
+          end
+          axi_read(REG_STATUS, value, read_resp, read_done, random_below(2), address_edge, address_axi_edge);
+        end
+      join
+      position = address_axi_edge - accepted_edge - 1;
+      what = $sformatf("%s to %03h, STATUS address handshake %0d clk_axi edges from the edge that raised bvalid",
+                       kind == 0 ? "refused write" : "CLEAR", addr, position);
+      if (!done || resp != write_response(addr)) begin
+        fail($sformatf("%s: write not answered with %0d", what, write_response(addr)));
+      end
+      if (read_done && value[2] !== (position >= 0 ? later_value : earlier_value)) begin
+        fail($sformatf("%s: WRITE_ERROR reads %b, expected %b", what, value[2], position >= 0 ? later_value : earlier_value));
+      end
+      if (position >= -1 && position <= 1) begin
+        covered[kind][position + 1]++;
+      end
+      if (kind == 1) begin
+        tick(6);
+        wb_expected = 0;
+      end
+    end
+  end
+  foreach (covered[kind, position]) begin
+    if (covered[kind][position] == 0) begin
+      fail($sformatf("no STATUS read %0d clk_axi edges from the edge that raised bvalid of a %s", position - 1,
+                     kind == 0 ? "refused write" : "CLEAR"));
+    end
+  end
+
+  // CLEAR writes that leave WRITE_ERROR and the counters alone, then one that clears both
+  bogus_write_backs(2);
+  axi_edge_wait();
+  reg_write(REG_STATUS, 32'h0, 4'h0, TOGETHER, write_response(REG_STATUS));
+  expect_write_error(1, "refused write with no strobes");
+  reg_write(REG_CLEAR, 32'h1, 4'b1110);
+  expect_write_error(1, "CLEAR of 1 without wstrb[0]");
+  reg_write(REG_CLEAR, 32'hFFFF_FFFE);
+  expect_write_error(1, "CLEAR with bit 0 low");
+  reg_write(REG_CLEAR, 32'h1, 4'h0, AW_FIRST);
+  expect_write_error(1, "CLEAR with no strobes");
+  reg_write(REG_CTRL, 32'h3, 4'hF, W_FIRST);
+  expect_write_error(1, "CTRL write");
+  tick(6);
+  expect_wb_errors(wb_expected, "CLEAR writes that leave bit 0 alone");
+  axi_edge_wait();
+  reg_write(REG_CLEAR, 32'h1, 4'h1);
+  expect_write_error(0, "CLEAR");
+  tick(6);
+  wb_expected = 0;
+  expect_wb_errors(0, "CLEAR that clears WRITE_ERROR");
+
+  // error reads set nothing, and the later of a refused write and a CLEAR decides
+  axi_edge_wait();
+  reg_expect(12'h024, 32'h0, SLVERR);
+  reg_expect(12'hFFC, 32'h0, SLVERR);
+  expect_write_error(0, "error reads");
+  refuse_write();
+  reg_write(REG_CLEAR, 32'h1);
+  expect_write_error(0, "refused write, then CLEAR");
+  reg_write(REG_CLEAR, 32'h1);
+  refuse_write();
+  expect_write_error(1, "CLEAR, then refused write");
+  refuse_write();
+  expect_write_error(1, "two refused writes");
+  clear_write_error();
+endtask
+
+// a reset in each cycle around a refused write, which the AXI4-Lite reset always cancels
+task reset_around_refused_write(int offset);
+  logic [1:0] resp;
+  bit done;
+  int accepted_edge;
+  logic [11:0] addr = refused_address();
+  axi_edge_wait();
+  clear_write_error();
+  refuse_write();
+  axi_edge_wait();
+  fork
+    axi_write(addr, random32(), 4'(random32()), TOGETHER, resp, done, accepted_edge, 0, 0);
+    begin
+      repeat (offset + 1) @(posedge clk);
+      #(period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
+      axi_reset_fall();
+      #(8 * period - delta);
+      axi_reset_rise();
+    end
+  join
+  wait (!axi_rise_pending);
+  expect_write_error(0, $sformatf("AXI4-Lite reset %0d cycles into a refused write", offset));
+endtask
+
+task write_error_resets();
+  logic [31:0] data;
+  logic [1:0] resp;
+  bit done;
+  int accepted_edge;
+  int address_edge;
+  int address_axi_edge;
+  make_pool(8, 4);
+  auto_write_back = 1;
+  acc_percent = 20;
+  acc_limit = 12;
+  bogus_percent = 0;
+  traffic_mode = COLLIDE;
+  always_valid = 1;
+  tick(40);
+
+  // core reset alone, at its minimum length and longer, with requests waiting for ready
+  for (int i = 0; i < 3; i++) begin
+    axi_edge_wait();
+    refuse_write();
+    fork
+      core_reset_pulse(i == 0 ? 4 : 5 + random_below(6));
+      begin
+        tick(6);
+        axi_edge_wait();
+        reg_read(REG_STATUS, data);
+        if (data[2] !== release_1_3) begin
+          fail($sformatf("WRITE_ERROR reads %b during the core reset", data[2]));
+        end
+      end
+    join
+    wait (core_fall_edge < 0);
+    expect_write_error(1, "first access after the core reset");
+    tick(20 + random_below(20));
+  end
+
+  // a refused write during the core reset, and a CLEAR in the first cycle after it
+  axi_edge_wait();
+  clear_write_error();
+  fork
+    core_reset_pulse(4);
+    begin
+      tick(3);
+      axi_edge_wait();
+      refuse_write();
+    end
+  join
+  wait (core_fall_edge < 0);
+  expect_write_error(1, "refused write during the core reset");
+  fork
+    core_reset_pulse(4);
+    begin
+      wait (core_rise_edge >= 0);
+      wait (core_fall_edge < 0);
+      axi_write(REG_CLEAR, 32'h1, 4'hF, TOGETHER, resp, done, accepted_edge, 0, 0);
+    end
+  join
+  expect_write_error(0, "CLEAR in the first cycle after the core reset");
+  tick(6);
+  wb_expected = 0;
+
+  // AXI4-Lite reset alone at its minimum length, in mid-transfer, with the first access in the
+  // first cycle after it
+  for (int kind = 0; kind < 4; kind++) begin
+    logic [31:0] first_data;
+    logic [1:0] first_resp;
+    bit first_done;
+    int first_edge;
+    int count;
+    axi_edge_wait();
+    refuse_write();
+    count = aw_count + w_count;
+    fork
+      begin
+        case (kind)
+          0: axi_write(refused_address(), random32(), 4'hF, TOGETHER, resp, done, accepted_edge, 30, 0);
+          1: axi_read(REG_STATUS, data, resp, done, 30, address_edge, address_axi_edge);
+          2: axi_write(refused_address(), random32(), 4'hF, AW_FIRST, resp, done, accepted_edge, 0, 30);
+          default: tick(8);
+        endcase
+      end
+      begin
+        case (kind)
+          0: wait (s_axil_bvalid);
+          1: wait (s_axil_rvalid);
+          2: wait (aw_count + w_count != count);
+          default: ;
+        endcase
+        tick(1 + random_below(3));
+
+        // A write accepted in the first cycle after the reset keeps awready low after it.
+        axi_expect_idle_ready = kind % 2 == 0;
+        axi_reset_pulse(8);
+        wait (s_axil_aresetn);
+        if (kind % 2 == 0) begin
+          axi_read(REG_STATUS, first_data, first_resp, first_done, 0, address_edge, first_edge);
+          if (!first_done || first_edge - axi_rise_edge < 3 || first_edge - axi_rise_edge > 4) begin
+            fail($sformatf("STATUS read after the AXI4-Lite reset accepted %0d clk_axi edges after s_axil_aresetn rose",
+                           first_edge - axi_rise_edge));
+          end else if (first_data[2] !== 1'b0) begin
+            fail("WRITE_ERROR reads 1 in the first read after the AXI4-Lite reset");
+          end
+        end else begin
+          logic [11:0] addr = refused_address();
+          axi_write(addr, random32(), 4'hF, TOGETHER, first_resp, first_done, first_edge, 0, 0);
+          if (!first_done || first_edge - axi_rise_edge < 3 || first_edge - axi_rise_edge > 4) begin
+            fail($sformatf("write after the AXI4-Lite reset accepted %0d clk_axi edges after s_axil_aresetn rose",
+                           first_edge - axi_rise_edge));
+          end else if (first_resp != write_response(addr)) begin
+            fail($sformatf("first write after the AXI4-Lite reset, to %03h: bresp %0d", addr, first_resp));
+          end
+          expect_write_error(1, "refused write in the first cycle after the AXI4-Lite reset");
+        end
+      end
+    join
+    axi_expect_idle_ready = 1;
+    expect_write_error(kind % 2 == 1, "after the AXI4-Lite reset");
+  end
+  for (int offset = 0; offset < 10; offset++) begin
+    reset_around_refused_write(offset);
+  end
+
+  // both resets at their minimum length
+  axi_edge_wait();
+  refuse_write();
+  both_resets(4, 8, random_below(3));
+  expect_write_error(0, "after both resets");
+  always_valid = 0;
+  traffic_mode = OFF;
+  wait_drained(600, "traffic across the resets", 1);
+
+  // A write-back presented across a core reset counts as an error close to the CLEAR writes above,
+  // so the count is not judged here but cleared for what follows.
+  clear_counters();
+endtask
+
+task test_write_map();
+  power_up_reset();
+  write_map();
+endtask
+
+task test_write_error();
+  power_up_reset();
+  write_error_timing();
+endtask
+
+task test_write_error_resets();
+  power_up_reset();
+  write_error_resets();
+endtask
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -369,10 +369,52 @@
     end
     for (logic [11:0] offset = REG_STATUS; offset <= REG_WB_ERRORS; offset += 4) begin
       axi_read(offset, OKAY, value);
+      if (offset == REG_STATUS && value[2] !== 1'b0) begin
+        fail($sformatf("STATUS bit 2 reads %b after both resets", value[2]));
+      end
     end
     axi_read(REG_WB_ERRORS + 12'h4, SLVERR, value);
   endtask
 
+  // STATUS.WRITE_ERROR after each reset alone, each at its minimum length
+  task automatic expect_write_error(logic expected, string what);
+    logic [31:0] value;
+    axi_read(REG_STATUS, OKAY, value);
+    if (value[2] !== expected) begin
+      fail($sformatf("STATUS bit 2 reads %b %s, expected %b", value[2], what, expected));
+    end
+  endtask
+
+  task automatic core_reset_alone();
+    next_cycle();
+    core_fall = cycle;
+    core_rise = core_fall + CORE_RESET_CYCLES;
+    rst_n = 0;
+    wait_cycle(core_rise);
+    rst_n = 1;
+    wait_cycle(core_rise + CORE_RESET_CYCLES + 2);
+  endtask
+
+  task automatic axi_reset_alone();
+    next_cycle();
+    axi_fall = cycle;
+    axi_rise = axi_fall + AXI_RESET_CYCLES;
+    s_axil_aresetn = 0;
+    wait_cycle(axi_rise);
+    s_axil_aresetn = 1;
+  endtask
+
+  task automatic write_error_resets();
+    core_reset_alone();
+    expect_write_error(0, "after the core reset alone");
+    axi_write(REG_ID, 32'h0, SLVERR);
+    expect_write_error(1, "after a refused write");
+    core_reset_alone();
+    expect_write_error(1, "after a refused write and the core reset alone");
+    axi_reset_alone();
+    expect_write_error(0, "after the AXI4-Lite reset alone");
+  endtask
+
   initial begin
     core_fall = START_CYCLES;
     core_rise = core_fall + CORE_RESET_CYCLES;
@@ -419,6 +461,7 @@
       core_traffic();
       axi_traffic();
     join
+    write_error_resets();
     next_cycle();
     $display("XCHECK core reset cycles %0d to %0d, AXI4-Lite reset cycles %0d to %0d", core_fall, core_rise - 1,
              axi_fall, axi_rise - 1);
