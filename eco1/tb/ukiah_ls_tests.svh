// generated from eco/eco1_bench.patch by make eco1-sources, do not edit
// tests of ukiah_ls_tb, included inside its steps class

// sustained workload, light-traffic latency and an idle window
task test_workload();
  int window = 4000;
  int idle = 1200;
  longint start_count;
  real rate;
  power_up_reset();

  // one read at a time per port, no conflict or interlock possible
  traffic_mode = LIGHT;
  tick(400);
  traffic_mode = OFF;
  wait_drained(200, "light traffic", 1);
  $display("FIGURE unblocked_read_latency_cycles %0d", sb.max_probe_latency);
  if (sb.probe_count < 100) begin
    fail($sformatf("only %0d unblocked reads were measured", sb.probe_count));
  end
  if (sb.max_probe_latency > UNBLOCKED_BOUND) begin
    fail($sformatf("an unblocked read took %0d edges, more than %0d", sb.max_probe_latency, UNBLOCKED_BOUND));
  end

  // every queue kept full on uniformly random addresses
  auto_write_back = 1;
  acc_percent = 6;
  acc_limit = 24;
  traffic_mode = WORKLOAD;
  tick(300);
  start_count = accepted_total;
  $display("FIGURE workload_start_ns %0.3f", $realtime);
  tick(window);
  rate = real'(accepted_total - start_count) / real'(window);
  $display("FIGURE workload_end_ns %0.3f", $realtime);
  $display("FIGURE sustained_accesses_per_cycle %0.4f", rate);
  if (rate < 2.7) begin
    fail($sformatf("sustained throughput %0.4f accesses per cycle is below 2.7", rate));
  end
  traffic_mode = OFF;
  wait_drained(2000, "workload drain", 1);

  // clock running, every port quiet
  tick(64);
  $display("FIGURE idle_start_ns %0.3f", $realtime);
  tick(idle);
  $display("FIGURE idle_end_ns %0.3f", $realtime);
  expect_wb_errors(wb_expected, "after the workload");
  axi_edge_wait();
  reg_expect(REG_STATUS, 32'h0);
endtask

// directed sequences from the reference model
logic [79:0] case_records [4096];

function void label_last(int port, ref int next_label);
  rd_queue[port][rd_queue[port].size() - 1].label = next_label;
  next_label++;
endfunction

function bit returned(int label);
  return labelled.exists(label) && labelled[label].loaded >= 0;
endfunction

task replay(string file);
  int index;
  int case_number;
  int next_label;
  int waited;
  bit done;
  logic [79:0] record;
  string where;
  index = 0;
  case_number = 0;
  next_label = 0;
  done = 0;
  foreach (case_records[i]) begin
    case_records[i] = '0;
  end
  $readmemh(file, case_records);
  while (!done) begin
    record = case_records[index];
    index++;
    where = $sformatf("%s case %0d", file, case_number);
    case (record[79:76])
      4'd0: done = 1;
      4'd1: begin
        if (record[75]) begin
          if (record[62:55] != 0) begin
            push_expected_read(0, int'(record[73:63]), record[74], pattern(int'(record[62:55]), int'(record[73:63])));
          end else begin
            void'(push_read(0, int'(record[73:63]), record[74]));
          end
          label_last(0, next_label);
        end
        if (record[54]) begin
          if (record[41:34] != 0) begin
            push_expected_read(1, int'(record[52:42]), record[53], pattern(int'(record[41:34]), int'(record[52:42])));
          end else begin
            void'(push_read(1, int'(record[52:42]), record[53]));
          end
          label_last(1, next_label);
        end
        if (record[33]) begin
          push_write(int'(record[31:21]), pattern(int'(record[20:13]), int'(record[31:21])), record[32], record[32]);
        end
        tick();
      end
      4'd2: tick(int'(record[15:0]));
      4'd3: wait_drained(600, where);
      4'd4: expect_wb_errors(int'(record[31:0]), where);
      4'd5: begin
        case_number = int'(record[15:0]);
        next_label = 0;
        labelled.delete();
      end
      4'd6: begin
        axi_edge_wait();
        reg_write(REG_CLEAR, 32'h1);
        tick(4);
        wb_expected = 0;
      end
      4'd7: begin
        waited = 0;
        while (!returned(int'(record[15:0]))) begin
          tick();
          if (++waited > 600) begin
            fail($sformatf("%s: read %0d did not return", where, record[15:0]));
            break;
          end
        end
      end
      4'd8: begin
        for (int i = 0; i < int'(record[15:0]); i++) begin
          if (rd_req_ready != record[17:16]) begin
            fail($sformatf("%s: read ready %b%b in cycle %0d of %0d, expected %b%b", where, rd_req_ready[0],
                           rd_req_ready[1], i + 1, record[15:0], record[16], record[17]));
            break;
          end
          tick();
        end
      end
      4'd9: begin
        waited = 0;
        while (rd_req_ready != record[17:16]) begin
          tick();
          if (++waited > int'(record[15:0])) begin
            fail($sformatf("%s: read ready not %b%b within %0d cycles", where, record[16], record[17], record[15:0]));
            break;
          end
        end
      end
      4'd10: begin
        if (!returned(int'(record[15:0])) || !returned(int'(record[31:16])) ||
            labelled[int'(record[15:0])].loaded >= labelled[int'(record[31:16])].loaded) begin
          fail($sformatf("%s: read %0d did not return before read %0d", where, record[15:0], record[31:16]));
        end
      end
      default: fail($sformatf("%s: record %0d has an unknown operation", file, index - 1));
    endcase
  end
  $display("%s: %0d records", file, index - 1);
endtask

// reads alternating near and far quadrants, each at the fixed depth
task test_alternating_quadrants();
  for (int i = 0; i < 48; i++) begin
    int near = i % 2 == 0;
    int addr0 = (random_below(64) << BANK_W) | ((near ? 0 : 1) << QBANK_W) | random_below(QUAD_BANKS);
    int addr1 = (random_below(64) << BANK_W) | ((near ? 3 : 2) << QBANK_W) | random_below(QUAD_BANKS);
    void'(push_read(0, addr0, 0, READ_LATENCY, 1));
    if (i >= 16) begin
      void'(push_read(1, addr1, 0, READ_LATENCY, 1));
    end
    tick();
  end
  wait_drained(100, "alternating quadrants");
  for (int i = 0; i < 32; i++) begin
    int far = i % 2;
    void'(push_read(1, (random_below(64) << BANK_W) | ((far ? 1 : 2) << QBANK_W) | random_below(QUAD_BANKS), 0, READ_LATENCY, 1));
    tick();
  end
  wait_drained(100, "alternating quadrants on rd1");
endtask

function int fresh_address(int used[int]);
  int addr;
  do begin
    addr = random_below(ADDRESSES);
  end while (used.exists(addr) || sb.reserved(addr) || engine_reserved(addr));
  return addr;
endfunction

task expect_ready(bit [1:0] expected, string what);
  if (rd_req_ready != expected) begin
    fail($sformatf("%s: read ready %b%b, expected %b%b", what, rd_req_ready[0], rd_req_ready[1], expected[0], expected[1]));
  end
endtask

// both read ports stay low while fewer than two entries are free
task hold_low(int cycles, string what);
  repeat (cycles) begin
    tick();
    expect_ready(2'b00, what);
  end
endtask

task release_returned(int count);
  repeat (count) begin
    int addr = returned_acc.pop_front();
    push_write(addr, random_vector(), 1, 1);
  end
endtask

// a fresh address on the given bank, or on another one
function int bank_choice(int used[int], int bank, bit same);
  int addr;
  do begin
    addr = fresh_address(used);
  end while ((addr % BANKS == bank) != same);
  return addr;
endfunction

// reads on the write-back's bank in the steps taken at its edge, bit 0 for rd0 and bit 1 for rd1
bit [1:0] same_bank_steps[8] = '{2'b00, 2'b00, 2'b01, 2'b01, 2'b00, 2'b10, 2'b01, 2'b11};

// scoreboard capacity and the second deadlock sequence
task test_reservation_limits();
  int used[int];
  int wait_edge;
  int y;
  vec_t y_data;
  returned_acc.delete();
  auto_write_back = 0;
  strict_ready = 1;
  for (int i = 0; i < 30; i++) begin
    int addr = fresh_address(used);
    used[addr] = 1;
    void'(push_read(i % 2, addr, 1));
  end
  wait_drained(200, "30 accumulation reads");
  tick();
  expect_ready(2'b11, "30 entries in use");
  for (int i = 0; i < 4; i++) begin
    int first = fresh_address(used);
    int second;
    do begin
      second = fresh_address(used);
    end while (second % BANKS == first % BANKS);
    void'(push_read(0, first, 0, READ_LATENCY));
    void'(push_read(1, second, 0, READ_LATENCY));
    tick();
  end
  wait_drained(100, "plain reads with 30 entries in use");

  // Entries taken and freed at one edge, ending at 30 in use. A read of the write-back's bank
  // accepted with it is older and takes the bank first, so the entry is freed an edge later.
  for (int i = 0; i < 24; i++) begin
    int waited = 0;
    bit pair = i % 2 == 1;
    int delay = (i / 2) % 3;
    bit [1:0] on_bank = delay == 0 ? same_bank_steps[i / 6 * 2 + i % 2] : 2'b00;
    int back_bank;
    if (pair) begin
      release_returned(1);
      tick(4);
    end
    back_bank = returned_acc[0] % BANKS;
    release_returned(1);
    tick(delay);
    void'(push_read(0, bank_choice(used, back_bank, on_bank[0]), 1));
    if (pair) begin
      void'(push_read(1, bank_choice(used, back_bank, on_bank[1]), 1));
    end
    tick();
    while (rd_req_ready != 2'b11) begin
      tick();
      if (++waited > 12) begin
        fail($sformatf("read ready stayed low with 30 entries in use, step %0d", i));
        break;
      end
    end
    wait_drained(60, "accumulation reads with 30 entries in use");
  end

  // two taken around the edge at which a write-back leaves, ending at 31 in use
  for (int offset = 0; offset < 4; offset++) begin
    int waited = 0;
    int first = fresh_address(used);
    int second;
    used[first] = 1;
    do begin
      second = fresh_address(used);
    end while (second % BANKS == first % BANKS);
    used[second] = 1;
    release_returned(1);
    tick(offset);
    void'(push_read(0, first, 1));
    void'(push_read(1, second, 1));
    tick();
    if (rd_queue[0].size() != 0 || rd_queue[1].size() != 0 || last_accept_edge[0] != last_accept_edge[1]) begin
      fail($sformatf("two accumulation reads %0d cycles after a write-back were not accepted at one edge", offset));
    end
    hold_low(6, $sformatf("31 entries in use, two taken %0d cycles after a write-back", offset));
    wait_drained(60, "accumulation reads around a write-back");
    release_returned(1);
    while (rd_req_ready != 2'b11) begin
      tick();
      if (++waited > 12) begin
        fail($sformatf("read ready stayed low after a write-back freed the 31st entry, offset %0d", offset));
        break;
      end
    end
  end

  // 31 entries
  void'(push_read(0, fresh_address(used), 1));
  tick();
  if (rd_queue[0].size() != 0) begin
    fail("the 31st accumulation read was not accepted at once");
  end
  expect_ready(2'b00, "31 entries in use, first cycle");
  void'(push_read(0, fresh_address(used), 0));
  void'(push_read(1, fresh_address(used), 0));
  hold_low(20, "31 entries in use");
  release_returned(1);
  wait_edge = edge_no;
  while (rd_req_ready != 2'b11) begin
    tick();
    if (last_accept_edge[2] < wait_edge) begin
      expect_ready(2'b00, "31 entries in use before the write-back");
    end
    if (edge_no > wait_edge + 24) begin
      fail("read ready did not rise after a write-back freed an entry");
      break;
    end
  end
  wait_drained(100, "reads held back by the scoreboard");

  // 32 entries
  void'(push_read(0, fresh_address(used), 1));
  void'(push_read(1, fresh_address(used), 1));
  tick();
  if (rd_queue[0].size() != 0 || rd_queue[1].size() != 0 || last_accept_edge[0] != last_accept_edge[1]) begin
    fail("two accumulation reads with 30 entries in use were not accepted at one edge");
  end
  expect_ready(2'b00, "32 entries in use, first cycle");
  hold_low(12, "32 entries in use");
  wait_drained(60, "accumulation reads at 32 entries");
  release_returned(1);
  hold_low(20, "31 entries in use after one write-back");

  // an accumulation read of Y waits, the write of Y and the write-backs behind it go ahead
  y = fresh_address(used);
  used[y] = 1;
  y_data = random_vector();
  void'(push_read(0, y, 1));
  push_write(y, y_data);
  tick(4);
  if (rd_queue[0].size() != 1) begin
    fail("an accumulation read was accepted with 31 entries in use");
  end
  release_returned(2);
  wait_drained(200, "accumulation read waiting for an entry");
  release_returned(returned_acc.size());
  wait_drained(200, "releasing every reservation");
  release_returned(returned_acc.size());
  wait_drained(100, "releasing every reservation");
  tick(4);
  expect_ready(2'b11, "no entry in use");
  strict_ready = 0;
  auto_write_back = 1;
endtask

// each scoreboard entry in turn holds a reservation that reads on both ports meet
task test_entry_sweep();
  int used[int];
  int fillers[$];
  auto_write_back = 0;
  strict_ready = 1;
  returned_acc.delete();
  for (int side = 0; side < 2; side++) begin
    for (int n = 0; n < 29; n++) begin
      int addr = fresh_address(used);
      used[addr] = 1;

      // the reservation, a read of its address at the same edge and after it, and a second reservation
      void'(push_read(side, addr, 1));
      void'(push_read(1 - side, addr));
      tick();
      void'(push_read(side, addr));
      void'(push_read(1 - side, addr));
      tick();
      void'(push_read(n % 2 == 0 ? 1 - side : side, addr, 1));
      tick();
      void'(push_read(side, addr));
      wait_drained(60, $sformatf("reads meeting a reservation on rd%0d with %0d entries held", side, n));

      // one write-back for each reservation
      for (int k = 0; k < 2; k++) begin
        returned_acc.delete();
        push_write(addr, random_vector(), 1, 1);
        wait_drained(60, $sformatf("write-back %0d of a reservation with %0d entries held", k, n));
      end
      returned_acc.delete();

      // one more entry held for the next step
      fillers.push_back(fresh_address(used));
      used[fillers[fillers.size() - 1]] = 1;
      void'(push_read(side, fillers[fillers.size() - 1], 1));
      wait_drained(40, "accumulation read holding an entry");
      returned_acc.delete();
    end
    while (fillers.size() > 0) begin
      push_write(fillers.pop_front(), random_vector(), 1, 1);
    end
    wait_drained(200, "releasing the held entries", 1);
  end
  strict_ready = 0;
  auto_write_back = 1;
endtask

// Each entry in turn takes the second accumulation read of an address, held by the first, from
// each port. Port 0 takes the lowest free entry and port 1 the highest, so the first read and a
// read of a second address take the two entries at the port's own end (the far end for the first
// two depths), and fillers take those in between. Before the first write-back, either the second
// address's write-back is matched, or the second read is accepted at the first write-back's edge.
int chain_used[int];
int chain_fillers[$];

function int chain_address();
  int addr = fresh_address(chain_used);
  chain_used[addr] = 1;
  return addr;
endfunction

task release_chain_fillers();
  while (chain_fillers.size() > 0) begin
    push_write(chain_fillers.pop_front(), random_vector(), 1, 1);
  end
  wait_drained(200, "releasing the fillers of the chain sweep", 1);
  tick(4);
  returned_acc.delete();
endtask

task chain_step(int port, int depth, bit together);
  bit far = depth < 2;
  int needed = far ? depth : depth - 2;
  int first = chain_address();
  int other = chain_address();
  string what = $sformatf("second accumulation read on rd%0d at entry depth %0d%s", port, depth,
                          together ? ", accepted with the first write-back" : "");
  if (chain_fillers.size() > needed) begin
    release_chain_fillers();
  end
  void'(push_read(far ? 1 - port : port, first, 1));
  void'(push_read(far ? 1 - port : port, other, 1));
  while (chain_fillers.size() < needed) begin
    chain_fillers.push_back(chain_address());
    void'(push_read(port, chain_fillers[chain_fillers.size() - 1], 1));
  end
  wait_drained(100, what);
  tick(2);

  if (together) begin
    void'(push_read(port, first, 1));
    push_write(first, random_vector(), 1, 1);
    tick();
    while (rd_queue[port].size() != 0 || wr_queue.size() != 0) begin
      tick();
    end
    if (last_accept_edge[port] != last_accept_edge[2]) begin
      fail($sformatf("%s: read accepted at edge %0d and write-back at %0d", what, last_accept_edge[port],
                     last_accept_edge[2]));
    end
    wait_drained(60, what);
    push_write(first, random_vector(), 1, 1);
    push_write(other, random_vector(), 1, 1);
  end else begin
    void'(push_read(port, first, 1));
    tick(3);
    push_write(other, random_vector(), 1, 1);
    push_write(first, random_vector(), 1, 1);
    wait_drained(60, what);
    push_write(first, random_vector(), 1, 1);
  end
  wait_drained(60, what);
  tick(4);
  returned_acc.delete();
endtask

task chain_sweep();
  auto_write_back = 0;
  returned_acc.delete();
  chain_used.delete();
  for (int together = 0; together < 2; together++) begin
    for (int port = 0; port < 2; port++) begin
      for (int depth = 0; depth < SB_ENTRIES - 1; depth++) begin
        chain_step(port, depth, together);
      end
      release_chain_fillers();
      expect_wb_errors(wb_expected, $sformatf("chain sweep on rd%0d%s", port,
                                              together ? " with the write-back at one edge" : ""));
    end
  end
  auto_write_back = 1;
endtask

// a full read queue takes a read again in the cycle after one of its reads is granted
task queue_full_release();
  int used[int];
  auto_write_back = 0;
  for (int port = 0; port < 2; port++) begin
    int holder = fresh_address(used);
    int other;
    int accept_edge;
    used[holder] = 1;
    do begin
      other = fresh_address(used);
    end while (other % BANKS == holder % BANKS);
    used[other] = 1;
    void'(push_read(port, holder, 1));
    wait_drained(40, "accumulation read ahead of a full queue");
    for (int i = 0; i < RQ_DEPTH - 1; i++) begin
      void'(push_read(port, holder));
    end
    void'(push_read(port, other, 0, READ_LATENCY));
    while (rd_queue[port].size() != 0) begin
      tick();
    end
    accept_edge = last_accept_edge[port];
    if (edge_no != accept_edge || rd_req_ready[port]) begin
      fail($sformatf("rd%0d ready %b with its queue full", port, rd_req_ready[port]));
    end
    tick();
    if (!rd_req_ready[port]) begin
      fail($sformatf("rd%0d ready low after a read left its full queue", port));
    end
    release_returned(1);
    wait_drained(60, "reads held in a full queue", 1);
  end
  auto_write_back = 1;
endtask

task test_ordering();
  power_up_reset();
  replay("tests/cases/ordering_table.hex");
  replay("tests/cases/ordering_checker.hex");
  test_alternating_quadrants();
  test_reservation_limits();
  test_entry_sweep();
  chain_sweep();
  queue_full_release();
  arbitration_sweep();
  second_place_sweep();
  wait_drained(200, "ordering", 1);
  expect_wb_errors(wb_expected, "end of the ordering test");
endtask

// random traffic on few addresses, with accumulation reads
task test_random();
  power_up_reset();
  if (seed % 2 == 0) begin
    set_ctrl(32'h2);
  end
  make_pool(6, 3);
  auto_write_back = 1;
  acc_percent = 25;
  acc_limit = 12;
  bogus_percent = 4;
  traffic_mode = COLLIDE;
  fork
    begin
      for (int i = 0; i < 12 && seed % 2 == 1; i++) begin
        tick(450);
        set_ctrl(i % 2 == 0 ? 32'h2 : 32'h3);
      end
    end
    tick(5600);
  join
  make_pool(16, 8);
  always_valid = 1;
  tick(2000);
  always_valid = 0;

  // chains of accumulation reads on very few addresses
  make_pool(2, 2);
  acc_percent = 50;
  acc_limit = 20;
  tick(2000);
  traffic_mode = OFF;
  wait_drained(2000, "random traffic", 1);
  foreach (pool[i]) begin
    void'(push_read(i % 2, pool[i]));
    if (i % 16 == 15) begin
      wait_drained(100, "read-back");
    end
  end
  wait_drained(200, "read-back", 1);
  expect_wb_errors(wb_expected, "end of random traffic");
  axi_edge_wait();
  reg_expect(REG_STATUS, 32'h0);
endtask

function int bank_address(int bank, int row);
  return (row << BANK_W) | bank;
endfunction

task expect_counters(int rd0, int rd1, int wr, string what);
  logic [31:0] value;
  axi_edge_wait();
  reg_read(REG_RD0_CONFLICT, value);
  if (value != 32'(rd0)) begin
    fail($sformatf("%s: RD0_CONFLICT %0d, expected %0d", what, value, rd0));
  end
  reg_read(REG_RD1_CONFLICT, value);
  if (value != 32'(rd1)) begin
    fail($sformatf("%s: RD1_CONFLICT %0d, expected %0d", what, value, rd1));
  end
  reg_read(REG_WR_CONFLICT, value);
  if (value != 32'(wr)) begin
    fail($sformatf("%s: WR_CONFLICT %0d, expected %0d", what, value, wr));
  end
endtask

task clear_counters();
  axi_edge_wait();
  reg_write(REG_CLEAR, 32'h1);
  tick(6);
  wb_expected = 0;
endtask

// reference grants, in which each candidate in handshake order is performed unless an older
// performed candidate took its bank or its port
int arb_expected[3];

// forwarding that the reference found, over the whole run
int forward_positions[WRITE_ENTRIES + 1];
int forward_entries[WRITE_ENTRIES];
int forward_two_ports;
int forward_several;
int forward_kept;
int forward_total;
int forward_accumulations;
int write_ready_low_not_full;

// Eligibility looks at the queues as the cycle starts, so a request granted in the same cycle still counts.
function automatic bit queued_at(int index, int cycle);
  return arb_log[index].granted < 0 || arb_log[index].granted >= cycle;
endfunction

// the youngest write of addr older than request index and queued as the cycle starts, -1 if none
function automatic int forward_source(int index, int addr, int cycle);
  int source = -1;
  for (int i = 0; i < index; i++) begin
    if (arb_log[i].kind == 2 && arb_log[i].addr == addr && queued_at(i, cycle)) begin
      source = i;
    end
  end
  return source;
endfunction

function automatic bit write_pending_before(int index, int addr, int cycle);
  for (int i = 0; i < index; i++) begin
    if (arb_log[i].kind == 2 && arb_log[i].addr == addr && (arb_log[i].granted < 0 || arb_log[i].granted >= cycle)) begin
      return 1;
    end
  end
  return 0;
endfunction

function automatic bit read_pending_before(int index, int addr, int cycle);
  for (int i = 0; i < index; i++) begin
    if (arb_log[i].kind < 2 && arb_log[i].addr == addr && (arb_log[i].granted < 0 || arb_log[i].granted >= cycle)) begin
      return 1;
    end
  end
  return 0;
endfunction

function automatic bit arbitration_reference();
  int remaining;
  int cycle;
  int window[3];
  bit bank_used[BANKS];
  bit port_used[3];
  bit had_eligible[3];
  int candidates[$];
  int index;
  int kind;
  int bank;
  bit eligible;
  bit ok;
  remaining = arb_log.size();
  ok = 1;
  if (remaining == 0) begin
    return 1;
  end
  cycle = arb_log[0].accepted + 1;
  while (remaining > 0) begin
    for (int k = 0; k < 3; k++) begin
      window[k] = 0;
      port_used[k] = 0;
      had_eligible[k] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = 0;
    end

    // the two oldest queued reads of each port and the oldest queued write
    candidates.delete();
    for (int i = 0; i < arb_log.size(); i++) begin
      kind = arb_log[i].kind;
      if (arb_log[i].accepted < cycle && arb_log[i].granted < 0 && window[kind] < (kind == 2 ? 1 : 2)) begin
        candidates.push_back(i);
        window[kind]++;
      end
    end

    for (int n = 0; n < candidates.size(); n++) begin
      index = candidates[n];
      kind = arb_log[index].kind;
      bank = arb_log[index].addr % BANKS;
      if (kind == 2) begin
        eligible = !read_pending_before(index, arb_log[index].addr, cycle);
      end else begin
        eligible = final_revision || !write_pending_before(index, arb_log[index].addr, cycle);
      end
      if (eligible) begin
        had_eligible[kind] = 1;
      end
      if (eligible && !bank_used[bank] && !port_used[kind]) begin
        arb_log[index].granted = cycle;
        bank_used[bank] = 1;
        port_used[kind] = 1;
        remaining--;
        if (kind < 2 && final_revision) begin
          arb_log[index].source = forward_source(index, arb_log[index].addr, cycle);
        end
      end
    end
    if (final_revision) begin
      note_forwarding(cycle);
    end
    for (int k = 0; k < 3; k++) begin
      if (had_eligible[k] && !port_used[k]) begin
        arb_expected[k] = arb_expected[k] + 1;
      end
    end
    cycle++;
    if (cycle > arb_log[0].accepted + 400) begin
      fail("arbitration reference did not settle");
      return 0;
    end
  end

  foreach (arb_log[i]) begin
    if (arb_log[i].kind < 2 && arb_log[i].read.loaded != arb_log[i].granted + READ_LATENCY - 1) begin
      ok = 0;
    end
  end
  if (!ok) begin
    show_log();
    fail("a read returned at another edge than grants in age order give");
  end
  if (ok && !write_ready_reference()) begin
    show_log();
    ok = 0;
  end
  return ok;
endfunction

function automatic void show_log();
  foreach (arb_log[i]) begin
    $display("  %s addr %03h bank %0d accepted at edge %0d, granted at %0d, returned at %0d, entry %0d, source %0d",
             arb_log[i].kind == 2 ? "wr " : arb_log[i].kind == 1 ? "rd1" : "rd0", arb_log[i].addr,
             arb_log[i].addr % BANKS, arb_log[i].accepted, arb_log[i].granted,
             arb_log[i].kind < 2 ? arb_log[i].read.loaded : -1, arb_log[i].entry, arb_log[i].source);
  end
endfunction

// forwarded grants of one cycle: the source's place in the queue, its entry, and several older writes
function automatic void note_forwarding(int cycle);
  int count = 0;
  foreach (arb_log[i]) begin
    if (arb_log[i].kind < 2 && arb_log[i].granted == cycle && arb_log[i].source >= 0) begin
      int source = arb_log[i].source;
      int matching = 0;
      count++;
      forward_total++;
      arb_log[i].position = 0;
      for (int k = 0; k <= source; k++) begin
        if (arb_log[k].kind == 2 && queued_at(k, cycle)) begin
          arb_log[i].position++;
        end
      end
      for (int k = 0; k < i; k++) begin
        if (arb_log[k].kind == 2 && arb_log[k].addr == arb_log[i].addr && queued_at(k, cycle)) begin
          matching++;
        end
      end
      forward_positions[arb_log[i].position]++;
      forward_entries[arb_log[source].entry]++;
      if (arb_log[i].read.acc) begin
        forward_accumulations++;
      end
      if (matching > 1) begin
        forward_several++;
      end
    end
  end
  if (count == 2) begin
    forward_two_ports++;
  end
endfunction

// wr_req_ready decided at each edge of the log from the queue (base) or from the entry that the
// next write takes (final), seen at the next edge
function automatic bit write_ready_reference();
  int first;
  int last;
  int tail;
  int occupant[WRITE_ENTRIES];
  int queued;
  bit expected;
  int writes[$];
  int next;
  int granted_at[int];
  first = arb_log[0].accepted;
  last = first;
  foreach (arb_log[i]) begin
    if (arb_log[i].kind == 2) begin
      arb_log[i].released = arb_log[i].granted;
      writes.push_back(i);
      granted_at[arb_log[i].granted] = granted_at.exists(arb_log[i].granted) ? granted_at[arb_log[i].granted] + 1 : 1;
    end
  end
  foreach (arb_log[i]) begin
    if (arb_log[i].kind < 2 && arb_log[i].source >= 0) begin
      int source = arb_log[i].source;
      if (arb_log[i].read.loaded > arb_log[source].released) begin
        arb_log[source].released = arb_log[i].read.loaded;
      end
    end
  end
  foreach (writes[k]) begin
    int i = writes[k];
    if (arb_log[i].released > last) begin
      last = arb_log[i].released;
    end
    if (arb_log[i].released > arb_log[i].granted) begin
      forward_kept++;
    end
  end
  for (int e = 0; e < WRITE_ENTRIES; e++) begin
    occupant[e] = -1;
  end
  tail = -1;
  next = 0;
  queued = 0;
  for (int n = first; n <= last + 1; n++) begin
    while (next < writes.size() && arb_log[writes[next]].accepted == n) begin
      occupant[arb_log[writes[next]].entry] = writes[next];
      tail = (arb_log[writes[next]].entry + 1) % WRITE_ENTRIES;
      queued++;
      next++;
    end
    if (granted_at.exists(n)) begin
      queued -= granted_at[n];
    end
    if (tail < 0) begin
      continue;
    end
    if (final_revision) begin
      expected = occupant[tail] < 0 || arb_log[occupant[tail]].released <= n;
      if (!expected && queued < WRITE_ENTRIES) begin
        write_ready_low_not_full++;
      end
    end else begin
      expected = queued < WRITE_ENTRIES;
    end
    if (!write_ready_seen.exists(n + 1) || write_ready_seen[n + 1] != expected) begin
      fail($sformatf("wr_req_ready %b in the cycle after edge %0d, expected %b (%0d writes queued, entry %0d next)",
                     write_ready_seen.exists(n + 1) ? write_ready_seen[n + 1] : 1'bx, n, expected, queued, tail));
      return 0;
    end
  end
  return 1;
endfunction

// a burst on two banks, the first mostly early and the second mostly late, then the check of its latencies
task arbitration_scenario(int holder);
  int banks[2];
  int used[int];
  int addresses[$];
  int steps = 6 + random_below(7);
  banks[0] = random_below(BANKS);
  do begin
    banks[1] = random_below(BANKS);
  end while (banks[1] == banks[0]);
  used[holder] = 1;
  arb_log.delete();
  arb_recording = 1;
  for (int step = 0; step < steps; step++) begin
    for (int port = 0; port < 3; port++) begin
      if (random_below(100) < (port == 2 ? 75 : 95)) begin
        int addr;
        if (addresses.size() > 0 && random_below(100) < 8) begin
          addr = addresses[random_below(addresses.size())];
        end else begin
          int bank = banks[(random_below(100) < 85) == (2 * step < steps) ? 0 : 1];
          do begin
            addr = bank_address(bank, random_below(64));
          end while (used.exists(addr));
          used[addr] = 1;
          addresses.push_back(addr);
        end
        if (port == 2) begin
          push_write(addr, random_vector());
        end else begin
          void'(push_read(port, addr));
        end
      end
    end
    tick();
  end
  while (rd_queue[0].size() != 0 || rd_queue[1].size() != 0 || wr_queue.size() != 0) begin
    tick();
  end
  arb_recording = 0;
  wait_drained(80, "arbitration scenario");
  tick(4);
  void'(arbitration_reference());
endtask

// scenarios with held reads in some queue slots of each port
task arbitration_sweep();
  auto_write_back = 0;
  returned_acc.delete();
  for (int phase = 0; phase < 200; phase++) begin
    int kept = random_below(ADDRESSES);
    int freed;
    int fill[2];
    do begin
      freed = random_below(ADDRESSES);
    end while (freed == kept);
    fill[0] = phase % 7;
    fill[1] = (phase / 7 + phase) % 7;

    // held reads of two addresses fill each queue, then those of the second leave
    void'(push_read(0, kept, 1));
    void'(push_read(1, freed, 1));
    wait_drained(40, "accumulation reads of the holders");
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < fill[port]; i++) begin
        void'(push_read(port, random_below(3) == 0 ? freed : kept));
      end
    end
    while (rd_queue[0].size() != 0 || rd_queue[1].size() != 0) begin
      tick();
    end
    tick(2);
    push_write(freed, random_vector(), 1, 1);
    returned_acc.delete(1);
    wait_drained(40, "reads of the second holder");
    tick(2);

    clear_counters();
    arb_expected = '{0, 0, 0};
    for (int n = 0; n < 10; n++) begin
      arbitration_scenario(kept);
    end
    expect_counters(arb_expected[0], arb_expected[1], arb_expected[2],
                    $sformatf("scenarios with %0d and %0d slots held", fill[0], fill[1]));
    release_returned(1);
    wait_drained(100, "held reads released", 1);
  end
  auto_write_back = 1;
endtask

// The write W, held back on bank B by two older reads, is granted in the cycle in which port 0's
// second read P0b (bank A) arrives, so W keeps port 0's first read P0a from bank B and P0b can go.
// A port 1 read of bank A meets P0b as port 1's first read, younger (form 0) or older (form 1),
// or as its second read behind a read that W also holds back (form 2). Held reads below them, and
// a read of another bank on either port one edge before (shift bits 0 and 1), move every read to
// the slots under test.
int second_used[int];

function int second_address(int bank);
  int addr;
  do begin
    addr = bank_address(bank, random_below(64));
  end while (second_used.exists(addr) || sb.reserved(addr) || engine_reserved(addr));
  second_used[addr] = 1;
  return addr;
endfunction

task second_place_form(int form, bit [1:0] shift, int held0, int held1);
  int banks[$];
  int write_addr;
  int write_edge;
  arb_request write;
  arb_request p0b;
  arb_request p1b;
  string what = $sformatf("port 0 second read against port 1, form %0d, shift %0d, %0d and %0d slots held", form, shift,
                          held0, held1);
  while (banks.size() < 4) begin
    int bank = random_below(BANKS);
    if (!(bank inside {banks})) begin
      banks.push_back(bank);
    end
  end
  second_used.delete();
  begin_log();
  if (shift != 0) begin
    if (shift[0]) begin
      push_labelled(0, second_address(banks[2]), 0, 6);
    end
    if (shift[1]) begin
      push_labelled(1, second_address(banks[3]), 0, 7);
    end
    tick();
  end
  write_addr = second_address(banks[1]);
  push_labelled(0, second_address(banks[1]), 0, 0);
  push_labelled(1, second_address(banks[1]), 0, 1);
  push_write(write_addr, random_vector());
  tick();
  push_labelled(0, second_address(banks[1]), 0, 2);
  if (form == 1) begin
    push_labelled(1, second_address(banks[0]), 0, 4);
  end else if (form == 2) begin
    push_labelled(1, second_address(banks[1]), 0, 3);
  end
  tick();
  push_labelled(0, second_address(banks[0]), 0, 5);
  if (form != 1) begin
    push_labelled(1, second_address(banks[0]), 0, 4);
  end
  end_log(what);

  // the form must have been built as intended
  write = logged_write(write_addr);
  p0b = logged(5);
  p1b = logged(4);
  if (write == null || p0b == null || p1b == null) begin
    return;
  end
  write_edge = write.accepted;
  if (logged(0).accepted != write_edge || logged(1).accepted != write_edge || logged(2).accepted != write_edge + 1 ||
      p0b.accepted != write_edge + 2 || write.granted != write_edge + 3) begin
    show_log();
    fail($sformatf("%s: the requests did not meet as intended", what));
  end else if (form == 1 ? p1b.granted != write_edge + 3 : p0b.granted != write_edge + 3) begin
    show_log();
    fail($sformatf("%s: the reference grants the wrong read of bank A first", what));
  end
endtask

// Four older reads hold W back until port 1's second read P1b (bank A) and then port 0's first
// read X (bank A) have arrived. W keeps port 1's first read from bank B, so P1b, older than X,
// takes bank A and X waits.
task older_second_form(int held0, int held1);
  int banks[$];
  int write_addr;
  arb_request write;
  string what = $sformatf("port 1 second read older than port 0 first read, %0d and %0d slots held", held0, held1);
  while (banks.size() < 2) begin
    int bank = random_below(BANKS);
    if (!(bank inside {banks})) begin
      banks.push_back(bank);
    end
  end
  second_used.delete();
  begin_log();
  push_labelled(0, second_address(banks[1]), 0, 8);
  push_labelled(1, second_address(banks[1]), 0, 9);
  tick();
  write_addr = second_address(banks[1]);
  push_labelled(0, second_address(banks[1]), 0, 0);
  push_labelled(1, second_address(banks[1]), 0, 1);
  push_write(write_addr, random_vector());
  tick();
  push_labelled(1, second_address(banks[1]), 0, 3);
  tick();
  push_labelled(1, second_address(banks[0]), 0, 4);
  tick();
  push_labelled(0, second_address(banks[0]), 0, 5);
  end_log(what);
  write = logged_write(write_addr);
  if (write == null) begin
    return;
  end
  if (logged(3).accepted != write.accepted + 1 || logged(4).accepted != write.accepted + 2 ||
      logged(5).accepted != write.accepted + 3 || write.granted != write.accepted + 4 ||
      logged(4).granted != write.accepted + 4 || logged(5).granted != write.accepted + 5) begin
    show_log();
    fail($sformatf("%s: the requests did not meet as intended", what));
  end
endtask

task second_place_sweep();
  auto_write_back = 0;
  returned_acc.delete();
  for (int held0 = 0; held0 < RQ_DEPTH - 1; held0++) begin
    for (int held1 = 0; held1 < RQ_DEPTH - 1; held1++) begin
      int holder = random_below(ADDRESSES);
      while (sb.reserved(holder) || engine_reserved(holder)) begin
        holder = random_below(ADDRESSES);
      end
      void'(push_read(0, holder, 1));
      wait_drained(40, "accumulation read holding the slots");
      for (int i = 0; i < held0; i++) begin
        void'(push_read(0, holder));
      end
      for (int i = 0; i < held1; i++) begin
        void'(push_read(1, holder));
      end
      while (rd_queue[0].size() != 0 || rd_queue[1].size() != 0) begin
        tick();
      end
      tick(2);

      // the shifted forms reach slot 7 on port 0 and slot 0 on port 1, and the corners take one shift
      for (int form = 0; form < 2; form++) begin
        second_place_form(form, 2'b00, held0, held1);
        second_place_form(form, 2'b11, held0, held1);
        if (held0 == 0 && held1 == 0) begin
          second_place_form(form, 2'b10, held0, held1);
        end
        if (held0 == RQ_DEPTH - 2 && held1 == RQ_DEPTH - 2) begin
          second_place_form(form, 2'b01, held0, held1);
        end
      end
      if (held1 < RQ_DEPTH - 2) begin
        second_place_form(2, 2'b00, held0, held1);
        older_second_form(held0, held1);
      end
      release_returned(1);
      wait_drained(60, "held reads of the slot sweep released", 1);
    end
  end
  auto_write_back = 1;
endtask

task test_registers();
  logic [11:0] offsets [6] = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
  logic [31:0] value;
  int plain_edge;
  int back_edge;
  int addr;
  int bank;
  power_up_reset();
  axi_edge_wait();

  // reset values and the map
  reg_expect(REG_ID, ID_VALUE);
  reg_expect(REG_CTRL, 32'h3);
  reg_expect(REG_STATUS, 32'h0);
  reg_expect(REG_CLEAR, 32'h0);
  for (int offset = 'h10; offset <= 'h20; offset += 4) begin
    reg_expect(12'(offset), 32'h0);
  end
  reg_expect(12'h001, ID_VALUE);
  reg_expect(12'h003, ID_VALUE);
  reg_expect(12'h006, 32'h3);
  foreach (offsets[i]) begin
    reg_expect(offsets[i], 32'h0, SLVERR);
    reg_write(offsets[i], 32'hFFFF_FFFF, 4'hF, TOGETHER, SLVERR);
  end

  // read-only registers ignore writes
  reg_write(REG_ID, 32'h0, 4'hF, TOGETHER, write_response(REG_ID));
  reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, TOGETHER, write_response(REG_STATUS));
  reg_write(REG_RD0_CONFLICT, 32'h1234, 4'hF, TOGETHER, write_response(REG_RD0_CONFLICT));
  reg_write(REG_WB_ERRORS, 32'h1234, 4'hF, TOGETHER, write_response(REG_WB_ERRORS));
  reg_expect(REG_ID, ID_VALUE);
  reg_expect(REG_STATUS, 32'h0);
  reg_expect(REG_RD0_CONFLICT, 32'h0);
  reg_expect(REG_WB_ERRORS, 32'h0);

  // strobes and the three orders of address and data
  reg_write(REG_CTRL, 32'h0, 4'b1110);
  reg_expect(REG_CTRL, 32'h3);
  reg_write(REG_CTRL, 32'h0, 4'b0001, AW_FIRST);
  reg_expect(REG_CTRL, 32'h0);
  reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF, W_FIRST);
  reg_expect(REG_CTRL, 32'h3);
  reg_write(REG_CTRL, 32'h1, 4'hF, AW_FIRST);
  reg_expect(REG_CTRL, 32'h1);
  reg_write(REG_CTRL, 32'h2, 4'hF, W_FIRST);
  reg_expect(REG_CTRL, 32'h2);
  begin
    logic [1:0] resp;
    bit done;
    int accepted_edge;
    axi_write(REG_CTRL, 32'h3, 4'hF, AW_FIRST, resp, done, accepted_edge, 3, 3);
    axi_write(REG_CTRL, 32'h1, 4'hF, W_FIRST, resp, done, accepted_edge, 0, 4);
  end
  reg_expect(REG_CTRL, 32'h1);
  fork
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_CTRL, 32'h3);
  join
  reg_expect(REG_CTRL, 32'h3);
  count_en = 1;

  // conflicts whose outcome the arbiter's order fixes
  clear_counters();
  for (int i = 0; i < 4; i++) begin
    bank = random_below(BANKS);
    void'(push_read(0, bank_address(bank, 3), 0, READ_LATENCY));
    void'(push_read(1, bank_address(bank, 9), 0, READ_LATENCY + 1));
    tick();
    wait_drained(40, "two reads of one bank");
    tick(4);
  end
  expect_counters(0, 4, 0, "two reads of one bank");
  clear_counters();
  for (int i = 0; i < 3; i++) begin
    bank = random_below(BANKS);
    void'(push_read(1, bank_address(bank, 5), 0, READ_LATENCY));
    push_write(bank_address(bank, 6), random_vector());
    tick();
    wait_drained(40, "a read and a write of one bank");
    tick(4);
  end
  expect_counters(0, 0, 3, "a read and a write of one bank");
  clear_counters();
  for (int i = 0; i < 2; i++) begin
    bank = random_below(BANKS);
    void'(push_read(0, bank_address(bank, 1), 0, READ_LATENCY));
    void'(push_read(1, bank_address(bank, 2), 0, READ_LATENCY + 1));
    push_write(bank_address(bank, 4), random_vector());
    tick();
    wait_drained(40, "three accesses to one bank");
    tick(4);
  end
  expect_counters(0, 2, 4, "three accesses to one bank");

  // the oldest access to a bank goes first, whichever port it came from
  clear_counters();
  for (int i = 0; i < 2; i++) begin
    bank = random_below(BANKS);
    void'(push_read(0, bank_address(bank, 1), 0, READ_LATENCY));
    void'(push_read(1, bank_address(bank, 2), 0, READ_LATENCY + 1));
    tick();
    void'(push_read(0, bank_address(bank, 3), 0, READ_LATENCY + 1));
    tick();
    wait_drained(40, "age order of reads at one bank");
    tick(4);
  end
  for (int i = 0; i < 2; i++) begin
    bank = random_below(BANKS);
    void'(push_read(0, bank_address(bank, 1), 0, READ_LATENCY));
    push_write(bank_address(bank, 4), random_vector());
    tick();
    void'(push_read(1, bank_address(bank, 2), 0, READ_LATENCY + 1));
    tick();
    wait_drained(40, "age order of a write and a read at one bank");
    tick(4);
  end
  expect_counters(2, 4, 2, "age order at one bank");

  // a held read and the hold counter
  clear_counters();
  auto_write_back = 0;
  returned_acc.delete();
  addr = random_below(ADDRESSES);
  void'(push_read(0, addr, 1));
  wait_drained(40, "accumulation read");
  void'(push_read(1, addr, 0));
  tick(2);
  plain_edge = last_accept_edge[1];
  tick(12);
  axi_edge_wait();
  reg_expect(REG_STATUS, 32'h2);
  tick(4);
  release_returned(1);
  wait_drained(40, "held read");
  back_edge = last_accept_edge[2];
  tick(4);
  axi_edge_wait();
  reg_read(REG_HOLD_CYCLES, value);
  if (int'(value) < back_edge - plain_edge - 1 || int'(value) > back_edge - plain_edge + 2) begin
    fail($sformatf("HOLD_CYCLES %0d for a read held from edge %0d to a write-back accepted at edge %0d", value, plain_edge,
                   back_edge));
  end
  expect_counters(0, 0, 0, "held read");
  reg_expect(REG_STATUS, 32'h0);
  auto_write_back = 1;

  // reads in flight with nothing queued most of the time
  fork
    for (int i = 0; i < 20; i++) begin
      void'(push_read(i % 2, random_below(ADDRESSES), 0, READ_LATENCY));
      tick(3);
    end
    begin
      tick(10);
      for (int i = 0; i < 3; i++) begin
        axi_edge_wait();
        reg_expect(REG_STATUS, 32'h2);
      end
    end
  join
  wait_drained(40, "reads in flight");
  tick(4);
  axi_edge_wait();
  reg_expect(REG_STATUS, 32'h0);

  // A lone write is queued from its handshake to its grant at the next edge, so BUSY is 1 only when
  // that cycle is the one before the clk_axi edge that samples STATUS.
  for (int delay = 1; delay <= 3; delay++) begin
    logic [1:0] resp;
    bit done;
    int address_edge;
    int address_axi_edge;
    int offset;
    axi_edge_wait();
    fork
      axi_read(REG_STATUS, value, resp, done, 0, address_edge, address_axi_edge);
      begin
        tick(delay);
        push_write(random_below(ADDRESSES), random_vector());
      end
    join
    offset = last_accept_edge[2] - address_edge;
    if (offset != delay - 1) begin
      fail($sformatf("lone write accepted %0d edges after the STATUS address handshake, not %0d", offset, delay - 1));
    end else if (done && (value & ~32'h4) != (offset == 1 ? 32'h2 : 32'h0)) begin
      fail($sformatf("STATUS %08h for a lone write accepted %0d edges after the address handshake", value, offset));
    end
    wait_drained(40, "lone write");
    tick(4);
  end

  // write-back errors, COUNT_EN and CLEAR
  clear_counters();
  bogus_write_backs(3);
  expect_wb_errors(3, "three write-backs without reservation");
  set_ctrl(32'h1);
  bogus_write_backs(2);
  bank = random_below(BANKS);
  void'(push_read(0, bank_address(bank, 3), 0));
  void'(push_read(1, bank_address(bank, 4), 0));
  wait_drained(40, "conflict with counting off");
  tick(4);
  expect_wb_errors(3, "counting off");
  expect_counters(0, 0, 0, "counting off");
  set_ctrl(32'h3);
  bogus_write_backs(1);
  expect_wb_errors(4, "counting on again");
  axi_edge_wait();
  reg_write(REG_CLEAR, 32'h0);
  reg_write(REG_CLEAR, 32'h1, 4'b1110);
  reg_write(REG_CLEAR, 32'h2);
  tick(6);
  expect_wb_errors(4, "CLEAR writes that do not set bit 0");
  axi_edge_wait();
  reg_write(REG_CLEAR, 32'hFFFF_FFFF, 4'b0001);
  tick(6);
  wb_expected = 0;
  expect_wb_errors(0, "CLEAR");
  axi_edge_wait();
  reg_expect(REG_CLEAR, 32'h0);

  // a phase held low or high stops clk_axi, and the core goes on
  bogus_write_backs(2);
  for (int level = 0; level < 2; level++) begin
    logic [4:0] frozen;
    axi_edge_wait();
    @(posedge clk);
    #(eighth);
    phase_stuck = level == 0;
    phase_stuck_high = level == 1;
    tick(4);
    frozen = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1;
    for (int i = 0; i < 8; i++) begin
      void'(push_read(i % 2, random_below(ADDRESSES), 0));
      tick(3);
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} != frozen) begin
        fail($sformatf("an AXI4-Lite output changed while axil_phase was held %s", level == 0 ? "low" : "high"));
      end
    end
    s_axil_arvalid = 0;
    phase_stuck = 0;
    phase_stuck_high = 0;
    tick(6);
    expect_wb_errors(2, "read after the phase runs again");
  end
  wait_drained(100, "traffic during the stopped phase");

  // GATE_EN off and on again
  set_ctrl(32'h2);
  traffic_mode = WORKLOAD;
  tick(200);
  set_ctrl(32'h3);
  tick(200);
  traffic_mode = OFF;
  wait_drained(400, "traffic with GATE_EN changing", 1);
  expect_wb_errors(wb_expected, "end of the register test");
endtask

// core reset alone, in mid-traffic
task test_core_reset();
  logic [31:0] value;
  power_up_reset();
  set_ctrl(32'h2);
  make_pool(8, 4);
  auto_write_back = 1;
  always_valid = 1;
  acc_percent = 20;
  acc_limit = 12;
  bogus_percent = 3;
  traffic_mode = COLLIDE;
  tick(150);
  fork
    core_reset_pulse(14);
    begin
      tick(7);
      axi_edge_wait();
      reg_expect(REG_STATUS, 32'h1);
      reg_read(REG_HOLD_CYCLES, value);
      if (value != 0) begin
        fail($sformatf("HOLD_CYCLES reads %0d while the core is in reset", value));
      end
    end
  join
  tick(40);
  for (int i = 0; i < 24; i++) begin
    core_reset_pulse(4 + random_below(6));
    tick(30 + random_below(60));
  end
  make_pool(32, 4);
  core_reset_pulse(4);
  tick(100);
  always_valid = 0;
  traffic_mode = OFF;
  wait_drained(2000, "after core resets", 1);
  axi_edge_wait();
  reg_expect(REG_CTRL, 32'h2);
  reg_expect(REG_STATUS, 32'h0);
  expect_wb_errors(wb_expected, "after core resets");
endtask

// AXI4-Lite reset alone, in mid-transfer, with core traffic running
task first_access_after_axi_reset(string what);
  logic [31:0] data;
  logic [1:0] resp;
  bit done;
  int address_edge;
  int address_axi_edge;
  wait (s_axil_aresetn);
  axi_read(REG_CTRL, data, resp, done, 0, address_edge, address_axi_edge);
  if (!done || address_axi_edge - axi_rise_edge < 3 || address_axi_edge - axi_rise_edge > 4) begin
    fail($sformatf("%s: the first read after the reset was accepted %0d clk_axi edges after s_axil_aresetn rose", what,
                   address_axi_edge - axi_rise_edge));
  end
  if (data != 32'h3) begin
    fail($sformatf("%s: CTRL reads %08h after the AXI4-Lite reset", what, data));
  end
endtask

task reset_during(int kind, string what);
  logic [31:0] data;
  logic [1:0] resp;
  bit done;
  int accepted_edge;
  int address_edge;
  int address_axi_edge;
  int count = aw_count + w_count;
  axi_edge_wait();
  fork
    begin
      case (kind)
        0: axi_write(REG_CTRL, 32'h0, 4'hF, TOGETHER, resp, done, accepted_edge, 30, 0);
        1: axi_read(REG_ID, data, resp, done, 30, address_edge, address_axi_edge);
        2: axi_write(REG_CLEAR, 32'h1, 4'hF, AW_FIRST, resp, done, accepted_edge, 0, 30);
        3: axi_write(REG_CLEAR, 32'h1, 4'hF, W_FIRST, resp, done, accepted_edge, 0, 30);
        default: tick(12);
      endcase
    end
    begin
      case (kind)
        0: wait (s_axil_bvalid);
        1: wait (s_axil_rvalid);
        2, 3: wait (aw_count + w_count != count);
        default: ;
      endcase
      tick(1 + random_below(3));
      axi_reset_pulse(8 + random_below(4));
      first_access_after_axi_reset(what);
    end
  join
  if (done) begin
    fail($sformatf("%s: the transfer completed across the reset", what));
  end
endtask

task test_axi_reset();
  power_up_reset();
  make_pool(12, 4);
  auto_write_back = 1;
  acc_percent = 20;
  acc_limit = 12;
  bogus_percent = 0;
  traffic_mode = COLLIDE;
  clear_counters();
  bogus_write_backs(3);
  reset_during(0, "reset while bvalid waits for bready");
  reset_during(1, "reset while rvalid waits for rready");
  reset_during(2, "reset after the address of a CLEAR");
  reset_during(3, "reset after the data of a CLEAR");
  expect_wb_errors(wb_expected, "CLEAR cut by the AXI4-Lite reset");
  set_ctrl(32'h1);
  fork
    begin
      axi_reset_pulse(30);
      first_access_after_axi_reset("reset with the counters counting");
    end
    begin
      tick(12);
      bogus_write_backs(2);
    end
  join
  expect_wb_errors(wb_expected, "write-backs counted during the AXI4-Lite reset");
  reset_during(4, "reset with no transfer");

  // response fields of error and data responses read 0 after a reset
  axi_edge_wait();
  reg_write(12'h024, 32'hFFFF_FFFF, 4'hF, TOGETHER, SLVERR);
  reg_expect(12'h024, 32'h0, SLVERR);
  reset_during(4, "reset after error responses");
  axi_edge_wait();
  reg_expect(REG_ID, ID_VALUE);
  reset_during(4, "reset after a read of ID");
  traffic_mode = OFF;
  wait_drained(1000, "after AXI4-Lite resets", 1);
  expect_wb_errors(wb_expected, "end of the AXI4-Lite reset test");
endtask

// resets at their minimum length, first from the power-up state
task both_resets(int core_cycles, int axi_cycles, int axi_after);
  to_random_phase();
  fork
    begin
      rst_n = 0;
      core_fall_edge = edge_no;
      last_core_fall = edge_no;
      core_rise_edge = -1;
      #(core_cycles * period);
      rst_n = 1;
      core_rise_edge = edge_no;
    end
    begin
      #(axi_after * period);
      axi_reset_fall();
      #(axi_cycles * period - delta);
      axi_reset_rise();
    end
  join
  wait (core_fall_edge < 0 && !axi_rise_pending);
endtask

task axi_checks(int wb_errors, string what);
  axi_edge_wait();
  reg_expect(REG_ID, ID_VALUE);
  reg_expect(REG_CTRL, 32'h3);
  reg_expect(REG_STATUS, 32'h0);
  reg_expect(12'h024, 32'h0, SLVERR);
  expect_wb_errors(wb_errors, what);
endtask

task core_traffic(int cycles);
  traffic_mode = COLLIDE;
  tick(cycles);
  traffic_mode = OFF;
  wait_drained(600, "traffic after a minimum reset", 1);
endtask

task test_reset_min(int first);
  timing_checks = 1;
  make_pool(8, 4);
  auto_write_back = 1;
  acc_percent = 20;
  acc_limit = 12;
  bogus_percent = 0;
  case (first)
    0: begin
      s_axil_aresetn = 1;
      rst_n = 0;
      core_fall_edge = 0;
      #(4 * period);
      rst_n = 1;
      core_rise_edge = edge_no;
      wait (core_fall_edge < 0);
      core_traffic(300);
      traffic_mode = COLLIDE;
      axi_reset_pulse(8);
      wait (!axi_rise_pending);
      traffic_mode = OFF;
      wait_drained(600, "core traffic across the AXI4-Lite reset", 1);
      clear_counters();
      bogus_write_backs(2);
      axi_checks(2, "after the AXI4-Lite reset alone");
    end
    1: begin
      rst_n = 1;
      s_axil_aresetn = 0;
      axi_resets++;
      #(8 * period);
      axi_reset_rise();
      wait (!axi_rise_pending);
      axi_edge_wait();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CTRL, 32'h3);
      reg_write(REG_CTRL, 32'h1);
      count_en = 0;
      reg_expect(REG_CTRL, 32'h1);
      reg_expect(12'h024, 32'h0, SLVERR);
      core_reset_pulse(4);
      wait (core_fall_edge < 0);
      core_traffic(300);
      bogus_write_backs(2);
      expect_wb_errors(0, "counting off after the core reset alone");
      set_ctrl(32'h3);
      bogus_write_backs(1);
      expect_wb_errors(1, "after the core reset alone");
    end
    default: begin
      rst_n = 0;
      s_axil_aresetn = 0;
      core_fall_edge = 0;
      axi_resets++;
      fork
        begin
          #(4 * period);
          rst_n = 1;
          core_rise_edge = edge_no;
        end
        begin
          #(8 * period);
          axi_reset_rise();
        end
      join
      wait (core_fall_edge < 0 && !axi_rise_pending);
      core_traffic(300);
      bogus_write_backs(1);
      axi_checks(1, "after both resets from power-up");
    end
  endcase

  // together again in mid-traffic, in both orders
  traffic_mode = COLLIDE;
  tick(50);
  both_resets(4, 8, 0);
  tick(20);
  both_resets(4, 8, 2);
  tick(20);
  traffic_mode = OFF;
  wait_drained(600, "traffic across both resets", 1);
  bogus_write_backs(1);

  // A write-back that the engine was presenting when the core reset came is accepted after it
  // and counts as an error, so the count comes from the engine's own record.
  axi_checks(wb_expected, "after both resets in mid-traffic");
  traffic_mode = COLLIDE;
  core_reset_pulse(4);
  axi_reset_pulse(8);
  wait (!axi_rise_pending);
  traffic_mode = OFF;
  wait_drained(600, "traffic after one reset, then the other", 1);
  axi_checks(wb_expected, "after one reset, then the other");
endtask

// a reset in each cycle of a transfer between clk and clk_axi
task pulse_at(int which, int offset);
  repeat (offset + 1) @(posedge clk);
  #(period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
  if (which == 0) begin
    rst_n = 0;
    core_fall_edge = edge_no;
    last_core_fall = edge_no;
    core_rise_edge = -1;
    #(4 * period);
    rst_n = 1;
    core_rise_edge = edge_no;
  end else begin
    if (which == 2) begin
      rst_n = 0;
      core_fall_edge = edge_no;
      last_core_fall = edge_no;
      core_rise_edge = -1;
    end
    axi_reset_fall();
    if (which == 2) begin
      #(4 * period - delta);
      rst_n = 1;
      core_rise_edge = edge_no;
      #(4 * period);
    end else begin
      #(8 * period - delta);
    end
    axi_reset_rise();
  end
endtask

task test_reset_transfer();
  string names [3] = '{"counter read", "CTRL write", "CLEAR write"};
  string resets [3] = '{"rst_n", "s_axil_aresetn", "both resets"};
  power_up_reset();
  for (int transfer = 0; transfer < 3; transfer++) begin
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 12; offset++) begin
        string what = $sformatf("%s, %s %0d cycles in", names[transfer], resets[which], offset);
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        int accepted_edge;
        int address_edge;
        int address_axi_edge;
        int fall_axi_edge;
        int sample_edge;
        int after;
        clear_counters();
        bogus_write_backs(3);
        axi_edge_wait();
        fork
          case (transfer)
            0: axi_read(REG_WB_ERRORS, data, resp, done, 0, address_edge, address_axi_edge);
            1: axi_write(REG_CTRL, 32'h1, 4'hF, TOGETHER, resp, done, accepted_edge, 0, 0);
            default: axi_write(REG_CLEAR, 32'h1, 4'hF, TOGETHER, resp, done, accepted_edge, 0, 0);
          endcase
          begin
            pulse_at(which, offset);
          end
          begin
            int resets_before = axi_resets;
            wait (axi_resets != resets_before || which == 0);
            fall_axi_edge = axi_edge_no;
          end
        join
        wait (core_fall_edge < 0 && !axi_rise_pending);
        tick(4);

        // what the transfer itself gave
        if (which == 0 && !(done && resp == OKAY)) begin
          fail($sformatf("%s: the AXI4-Lite transfer did not complete with OKAY", what));
        end
        if (transfer == 0 && done) begin
          sample_edge = address_edge + 2;
          if (which == 1 && data != 3) begin
            fail($sformatf("%s: counter read %0d, expected 3", what, data));
          end
          if (which != 1 && sample_edge <= last_core_fall + 4 && data != 3) begin
            fail($sformatf("%s: counter read %0d at edge %0d, before the core reset at %0d or later", what, data,
                           sample_edge, last_core_fall + 4));
          end
          if (which != 1 && sample_edge >= last_core_fall + 6 && data != 0) begin
            fail($sformatf("%s: counter read %0d at edge %0d, after the core reset", what, data, sample_edge));
          end
          if (data != 0 && data != 3) begin
            fail($sformatf("%s: counter read %0d", what, data));
          end
        end

        // state afterwards
        axi_edge_wait();
        reg_read(REG_CTRL, data);
        if (data != ((transfer == 1 && which == 0) ? 32'h1 : 32'h3)) begin
          fail($sformatf("%s: CTRL reads %08h afterwards", what, data));
        end
        reg_read(REG_WB_ERRORS, data);
        after = which == 1 ? 3 : 0;
        if (transfer == 2 && which == 1) begin
          if (accepted_edge < 0 && data != 3) begin
            fail($sformatf("%s: WB_ERRORS %0d, but the CLEAR was never accepted", what, data));
          end
          if (accepted_edge >= 0 && accepted_edge + 1 <= fall_axi_edge && data != 0) begin
            fail($sformatf("%s: WB_ERRORS %0d, but the CLEAR was performed before the reset", what, data));
          end
          if (data != 0 && data != 3) begin
            fail($sformatf("%s: WB_ERRORS %0d", what, data));
          end
        end else if (data != 32'(after)) begin
          fail($sformatf("%s: WB_ERRORS %0d afterwards, expected %0d", what, data, after));
        end
        bogus_write_backs(1);
        if (transfer == 1 && which == 0) begin
          expect_wb_errors(0, $sformatf("%s, counting off", what));
          axi_edge_wait();
          reg_write(REG_CTRL, 32'h3);
          tick(4);
        end else if (!(transfer == 2 && which == 1)) begin
          expect_wb_errors(after + 1, $sformatf("%s, counting on", what));
        end
      end
    end
  end
endtask

// final revision: write-to-read forwarding
// Read port 1 streams reads of banks that nothing else uses. Once clog() has built its queue to
// seven reads, a read of H pushed there waits about seven cycles, and a write of H accepted with
// it stays at the head of the write queue, which keeps the writes behind it queued.
int busy_bank;
int spare_banks[$];
int stream_banks[$];

function void pick_banks();
  int order[$];
  for (int b = 0; b < BANKS; b++) begin
    order.insert(random_below(order.size() + 1), b);
  end
  busy_bank = order[0];
  spare_banks = order[1:11];
  stream_banks = order[12:$];
endfunction

function int unreserved(int bank);
  int addr;
  do begin
    addr = bank_address(bank, random_below(64));
  end while (sb.reserved(addr) || engine_reserved(addr));
  return addr;
endfunction

task stream_tick(int cycles = 1);
  repeat (cycles) begin
    if (rd_queue[1].size() == 0) begin
      void'(push_read(1, unreserved(stream_banks[random_below(stream_banks.size())])));
    end
    tick();
  end
endtask

task clog();
  for (int i = 0; i < 9; i++) begin
    void'(push_read(0, unreserved(busy_bank)));
    void'(push_read(1, unreserved(busy_bank)));
    push_write(unreserved(busy_bank), random_vector());
    tick();
  end
  stream_tick(20);
endtask

function void push_labelled(int port, int addr, bit acc, int label);
  void'(push_read(port, addr, acc));
  rd_queue[port][rd_queue[port].size() - 1].label = label;
endfunction

task begin_log();
  arb_log.delete();
  labelled.delete();
  arb_recording = 1;
endtask

task end_log(string what);
  while (rd_queue[0].size() != 0 || rd_queue[1].size() != 0 || wr_queue.size() != 0) begin
    tick();
  end
  arb_recording = 0;
  wait_drained(100, what);
  tick(12);
  void'(arbitration_reference());
endtask

function arb_request logged(int label);
  foreach (arb_log[i]) begin
    if (arb_log[i].kind < 2 && labelled.exists(label) && arb_log[i].read == labelled[label]) begin
      return arb_log[i];
    end
  end
  fail($sformatf("read %0d of the scenario is not in the log", label));
  return null;
endfunction

// a read whose write waits where the base makes the read wait: forwarded within the bound, or
// more than the bound in the base
function void expect_forwarded(arb_request request, int position, string what);
  int latency;
  if (request == null) begin
    return;
  end
  latency = request.read.loaded - request.read.accepted;
  if (final_revision) begin
    if (request.source < 0 || latency > UNBLOCKED_BOUND || (position > 0 && request.position != position)) begin
      fail($sformatf("%s: latency %0d, reference source at queue position %0d, expected forwarding from position %0d within %0d",
                     what, latency, request.source < 0 ? 0 : request.position, position, UNBLOCKED_BOUND));
    end
  end else if (latency <= UNBLOCKED_BOUND) begin
    fail($sformatf("%s: latency %0d in the base, where the read waits for its write", what, latency));
  end
endfunction

// the read of write `target` of seven behind a blocked head, `delay` cycles late; with several,
// the write before the target has the same address and a read between them
task forward_at(int target, int delay, bit several, string what);
  int addrs[7];
  pick_banks();
  begin_log();
  clog();
  for (int p = 0; p < 7; p++) begin
    addrs[p] = unreserved(spare_banks[p]);
  end
  if (several) begin
    addrs[target - 1] = addrs[target - 2];
  end
  void'(push_read(1, addrs[0]));
  push_write(addrs[0], random_vector());
  for (int p = 0; p < 7; p++) begin
    stream_tick();
    if (several && p + 2 == target) begin
      push_labelled(0, addrs[p], 0, 1);
    end
    if (p + 1 == target) begin
      stream_tick(delay);
      push_labelled(0, addrs[p], 0, 0);
    end
    if (p < 6) begin
      push_write(addrs[p + 1], random_vector());
    end
  end
  stream_tick(4);
  end_log(what);
  expect_forwarded(logged(0), delay == 0 ? target : 0, what);
  if (several) begin
    arb_request first = logged(1);
    arb_request last = logged(0);
    if (final_revision && first != null && last != null && first.source == last.source) begin
      fail($sformatf("%s: reads between and after two writes of one address forwarded from one write", what));
    end
  end
endtask

// writes queued behind a head that older reads of its bank kept back, and reads on both ports
// of two of them at one edge
task forward_on_both_ports(string what);
  int addrs[$];
  pick_banks();
  begin_log();
  for (int i = 0; i < 5; i++) begin
    void'(push_read(0, unreserved(busy_bank)));
    void'(push_read(1, unreserved(busy_bank)));
    tick();
  end
  push_write(unreserved(busy_bank), random_vector());
  for (int i = 0; i < 10; i++) begin
    if (i == 7) begin
      push_labelled(0, addrs[i - 3], 0, 0);
      push_labelled(1, addrs[i - 4], 0, 1);
    end
    addrs.push_back(unreserved(spare_banks[i]));
    push_write(addrs[i], random_vector());
    tick();
  end
  end_log(what);
  begin
    arb_request one = logged(0);
    arb_request two = logged(1);
    expect_forwarded(one, 0, what);
    expect_forwarded(two, 0, what);
    if (final_revision && one != null && two != null && one.granted != two.granted) begin
      fail($sformatf("%s: the two forwarded reads were granted at edges %0d and %0d", what, one.granted, two.granted));
    end
  end
endtask

// seven writes behind a blocked head, each read on port 0 four cycles before its write leaves,
// and seven more writes that take the entries as they free; accumulations of the reads are
// accumulation reads
task forward_full_queue(int accumulations, bit axi_reset, string what);
  int addrs[7];
  pick_banks();
  begin_log();
  clog();
  for (int p = 0; p < 7; p++) begin
    addrs[p] = unreserved(spare_banks[p]);
  end
  void'(push_read(1, addrs[0]));
  push_write(addrs[0], random_vector());
  fork
    begin
      for (int p = 0; p < 8; p++) begin
        stream_tick();
        if (p > 0) begin
          push_labelled(0, addrs[p - 1], p - 1 < accumulations, p - 1);
        end
        if (p < 6) begin
          push_write(addrs[p + 1], random_vector());
        end
      end
      for (int p = 0; p < 7; p++) begin
        push_write(unreserved(spare_banks[p]), random_vector());
      end
      stream_tick(16);
    end
    if (axi_reset) begin
      tick(4);
      axi_reset_pulse(8);
      first_access_after_axi_reset(what);
    end
  join
  end_log(what);
  for (int p = 0; p < 7; p++) begin
    expect_forwarded(logged(p), 0, $sformatf("%s, read %0d", what, p));
  end
endtask

// every port busy on a few banks, with reads of the writes just sent
task forward_dense(int banks, string what);
  int addrs[$];
  pick_banks();
  begin_log();
  for (int step = 0; step < 10; step++) begin
    for (int port = 0; port < 3; port++) begin
      int addr;
      if (port < 2 && addrs.size() > 0 && random_below(4) == 0) begin
        addr = addrs[random_below(addrs.size())];
      end else begin
        addr = unreserved(spare_banks[random_below(banks)]);
      end
      if (port == 2) begin
        push_write(addr, random_vector());
        addrs.push_back(addr);
      end else begin
        void'(push_read(port, addr));
      end
    end
    tick();
  end
  end_log(what);
endtask

// the DR-2 sequence, with a plain read first in its second form
task forward_dr2(bit plain_first, string what);
  int y;
  pick_banks();
  auto_write_back = 0;
  returned_acc.delete();
  labelled.delete();
  clog();
  y = unreserved(spare_banks[0]);
  void'(push_read(1, y));
  push_write(y, '0);
  stream_tick();
  if (plain_first) begin
    push_labelled(0, y, 0, 3);
  end
  push_expected_read(0, y, 1, '0);
  rd_queue[0][rd_queue[0].size() - 1].label = 0;
  push_labelled(0, y, 1, 1);
  push_labelled(0, y, 0, 2);
  for (int k = 0; k < 2; k++) begin
    int waited = 0;
    while (!returned(k)) begin
      stream_tick();
      if (++waited > 200) begin
        fail($sformatf("%s: accumulation read %0d did not return", what, k));
        break;
      end
    end
    release_returned(1);
  end
  while (!returned(2)) begin
    stream_tick();
  end
  void'(push_read(0, y));
  wait_drained(200, what, 1);
  for (int k = 0; k < 4; k++) begin
    int latency;
    if (k == 3 && !plain_first || !labelled.exists(k)) begin
      continue;
    end
    latency = labelled[k].loaded - labelled[k].accepted;
    if ((k == 0 || k == 3) && (final_revision ? latency > UNBLOCKED_BOUND : latency <= UNBLOCKED_BOUND)) begin
      fail($sformatf("%s: read %0d of Y returned after %0d edges", what, k, latency));
    end
  end
  auto_write_back = 1;
endtask

// a core reset while forwarded reads are in flight, with requests waiting for the first cycle after it
task forward_core_reset(string what);
  int addrs[7];
  int lost = 0;
  pick_banks();
  labelled.delete();
  clog();
  for (int p = 0; p < 7; p++) begin
    addrs[p] = unreserved(spare_banks[p]);
  end
  void'(push_read(1, addrs[0]));
  push_write(addrs[0], random_vector());
  for (int p = 0; p < 8; p++) begin
    stream_tick();
    if (p > 0) begin
      push_labelled(0, addrs[p - 1], 0, p - 1);
    end
    if (p < 6) begin
      push_write(addrs[p + 1], random_vector());
    end
  end
  make_pool(3, 2);
  always_valid = 1;
  acc_percent = 0;
  traffic_mode = COLLIDE;
  tick(2);
  core_reset_pulse(4);
  wait (core_fall_edge < 0);
  tick(30);
  traffic_mode = OFF;
  always_valid = 0;
  wait_drained(400, what, 1);

  // The reset must meet reads of the queued writes on their way. In the final revision they are
  // forwarded at once, so the first of them have returned by then.
  foreach (labelled[k]) begin
    lost += int'(labelled[k].loaded < 0);
  end
  if (lost == 0 || final_revision && lost == labelled.size()) begin
    fail($sformatf("%s: %0d of %0d reads of the queued writes were lost, so the reset missed them", what, lost,
                   labelled.size()));
  end
endtask

// scenarios at exact edges
// Edge 0 is the handshake of the first write of A. The arbitration order of the interface fixes
// every later grant, so each scenario checks the edges that it needs instead of assuming them.
int scenario_used[int];
int edge_zero;

function int scenario_address(int bank);
  int addr;
  do begin
    addr = bank_address(bank, random_below(64));
  end while (scenario_used.exists(addr) || sb.reserved(addr) || engine_reserved(addr));
  scenario_used[addr] = 1;
  return addr;
endfunction

// one read of a fresh row of bank on each port
function void press(int bank);
  void'(push_read(0, scenario_address(bank)));
  void'(push_read(1, scenario_address(bank)));
endfunction

task wait_returned(int label, int limit);
  int waited = 0;
  while (!returned(label) && waited < limit) begin
    tick();
    waited++;
  end
endtask

function void push_checked(int port, int addr, bit acc, vec_t expected, int label);
  push_expected_read(port, addr, acc, expected);
  rd_queue[port][rd_queue[port].size() - 1].label = label;
endfunction

// the nth logged write of addr
function arb_request logged_write(int addr, int nth = 0);
  foreach (arb_log[i]) begin
    if (arb_log[i].kind == 2 && arb_log[i].addr == addr) begin
      if (nth == 0) begin
        return arb_log[i];
      end
      nth--;
    end
  end
  fail($sformatf("write of %03h is not in the log", addr));
  return null;
endfunction

function void expect_at(string what, string step, int seen, int intended);
  if (seen != intended) begin
    fail($sformatf("%s: %s at edge %0d, not %0d as the arbitration order gives", what, step, seen - edge_zero,
                   intended - edge_zero));
  end
endfunction

function void show_scenario(string what);
  if (!trace_on) begin
    return;
  end
  $display("SCENARIO %s, edge 0 is %0d", what, edge_zero);
  foreach (arb_log[i]) begin
    string granted = arb_log[i].granted < 0 ? "-" : $sformatf("%0d", arb_log[i].granted - edge_zero);
    string loaded = "-";
    if (arb_log[i].kind < 2 && arb_log[i].read.loaded >= 0) begin
      loaded = $sformatf("%0d", arb_log[i].read.loaded - edge_zero);
    end
    $display("  %s addr %03h bank %0d accepted %0d, granted %s, returned %s, source %0d",
             arb_log[i].kind == 2 ? "wr " : arb_log[i].kind == 1 ? "rd1" : "rd0", arb_log[i].addr,
             arb_log[i].addr % BANKS, arb_log[i].accepted - edge_zero, granted, loaded, arb_log[i].source);
  end
endfunction

// Twelve older reads keep bank b busy until edge 6. W0 of A (bank b) is granted at 7 and the read
// R of A at 8, after it, so R reads its bank. W1 to W6 fill the ring, and W7 takes W0's entry
// at 8 while R is granted. R must return W0's data, not W7's.
task read_after_write_left(string what);
  int a;
  int refill;
  vec_t d0;
  vec_t d7;
  arb_request read;
  pick_banks();
  scenario_used.delete();
  a = scenario_address(busy_bank);
  refill = scenario_address(spare_banks[7]);
  d0 = random_vector();
  d7 = random_vector();
  begin_log();
  tick();
  edge_zero = edge_no + 7;
  for (int r = -6; r <= 6; r++) begin
    if (r < 0) begin
      press(busy_bank);
    end
    if (r == 0) begin
      push_write(a, d0);
    end
    if (r == 1) begin
      push_checked(0, a, 0, d0, 0);
    end
    if (r >= 1) begin
      push_write(scenario_address(spare_banks[r]), random_vector());
    end
    if (r == 6) begin
      push_write(refill, d7);
    end
    tick();
  end
  end_log(what);
  show_scenario(what);
  read = logged(0);
  if (read != null) begin
    expect_at(what, "R accepted", read.accepted, edge_zero + 1);
    expect_at(what, "R granted", read.granted, edge_zero + 8);
    expect_at(what, "R returned", read.read.loaded, edge_zero + 15);
    if (read.source >= 0) begin
      fail($sformatf("%s: the reference forwards R, so W0 did not leave first", what));
    end
  end
  expect_at(what, "W0 granted", logged_write(a).granted, edge_zero + 7);
  expect_at(what, "W7 accepted", logged_write(refill).accepted, edge_zero + 8);
endtask

// H of bank c waits behind six older reads of c and is granted at 4. W of A is queued behind it at
// 1, W2 to W6 at 2 to 6, W7 takes H's entry at 7 and W8 waits on the port. The read R of A is
// accepted at read_edge. Accepted at 2 in the final revision, R is forwarded from W at 3 and keeps
// W's entry until it loads at 10, so W8 holds its data on the port while ready is low and the
// entry must not take it. Accepted at 4 or 5, the edge before W's grant or the edge of it, R
// is granted at 6 after W and reads its bank while W8 refills W's entry at 8.
task read_beside_write_grant(int read_edge, int port, string what);
  int a;
  int h;
  int b7;
  int b8;
  vec_t d_a;
  vec_t d8;
  arb_request read;
  bit forwarded;
  pick_banks();
  scenario_used.delete();
  h = scenario_address(busy_bank);
  a = scenario_address(spare_banks[0]);
  b7 = scenario_address(spare_banks[6]);
  b8 = scenario_address(spare_banks[7]);
  d_a = random_vector();
  d8 = random_vector();
  forwarded = final_revision && read_edge < 4;
  begin_log();
  tick();
  edge_zero = edge_no + 4;
  for (int r = -3; r <= 7; r++) begin
    if (r < 0) begin
      press(busy_bank);
    end
    if (r == read_edge) begin
      push_checked(port, a, 0, d_a, 0);
    end
    if (r == 0) begin
      push_write(h, random_vector());
    end
    if (r == 1) begin
      push_write(a, d_a);
    end
    if (r >= 2 && r <= 6) begin
      push_write(scenario_address(spare_banks[r - 1]), random_vector());
    end
    if (r == 7) begin
      push_write(b7, random_vector());
      push_write(b8, d8);
    end
    tick();
  end
  end_log(what);
  show_scenario(what);
  expect_at(what, "H granted", logged_write(h).granted, edge_zero + 4);
  expect_at(what, "W granted", logged_write(a).granted, edge_zero + 5);
  expect_at(what, "W7 accepted", logged_write(b7).accepted, edge_zero + 7);
  read = logged(0);
  if (read != null) begin
    expect_at(what, "R accepted", read.accepted, edge_zero + read_edge);
    expect_at(what, "R granted", read.granted, edge_zero + (forwarded ? 3 : 6));
    if (forwarded != (read.source >= 0)) begin
      fail($sformatf("%s: the reference %s R", what, forwarded ? "does not forward" : "forwards"));
    end
  end
  expect_at(what, "W8 accepted", logged_write(b8).accepted, edge_zero + (forwarded ? 11 : 8));
endtask

// W0 of A (bank b) waits behind six older reads of b and is granted at 4. The accumulation read
// R_acc of A is accepted at 1 and granted at 5 after W0, and the read R2 of A is accepted at 2 and
// held. W1 to W7 go to other banks, and W7 refills W0's entry at 7. The write-back of R_acc is sent
// when R_acc returns, and R2 must then return the write-back's data, read from its bank.
task held_read_after_write_left(string what);
  int a;
  int b7;
  vec_t d0;
  vec_t d1;
  arb_request write_back;
  pick_banks();
  scenario_used.delete();
  auto_write_back = 0;
  returned_acc.delete();
  a = scenario_address(busy_bank);
  b7 = scenario_address(spare_banks[7]);
  d0 = random_vector();
  d1 = d0 ^ random_vector();
  begin_log();
  tick();
  edge_zero = edge_no + 4;
  for (int r = -3; r <= 7; r++) begin
    if (r < 0) begin
      press(busy_bank);
    end
    if (r == 0) begin
      push_write(a, d0);
    end
    if (r == 1) begin
      push_checked(0, a, 1, d0, 0);
    end
    if (r == 2) begin
      push_checked(1, a, 0, d1, 1);
    end
    if (r >= 1 && r <= 6) begin
      push_write(scenario_address(spare_banks[r]), random_vector());
    end
    if (r == 7) begin
      push_write(b7, random_vector());
    end
    tick();
  end
  wait_returned(0, 100);
  returned_acc.delete();
  push_write(a, d1, 1, 1);
  wait_returned(1, 200);
  arb_recording = 0;
  wait_drained(100, what, 1);
  show_scenario(what);
  if (!returned(0) || !returned(1)) begin
    fail($sformatf("%s: R_acc or R2 did not return", what));
  end else begin
    write_back = logged_write(a, 1);
    expect_at(what, "R_acc accepted", labelled[0].accepted, edge_zero + 1);
    expect_at(what, "R_acc returned", labelled[0].loaded, edge_zero + 12);
    expect_at(what, "R2 accepted", labelled[1].accepted, edge_zero + 2);
    expect_at(what, "W7 accepted", logged_write(b7).accepted, edge_zero + 7);
    if (write_back != null && labelled[1].loaded < write_back.accepted + READ_LATENCY + 1) begin
      fail($sformatf("%s: R2 returned at edge %0d, before a grant after its write-back accepted at %0d", what,
                     labelled[1].loaded - edge_zero, write_back.accepted - edge_zero));
    end
  end
  auto_write_back = 1;
endtask

// H of bank c is granted at 4 and W of A (bank a) queued behind it at 1 is granted at 5. The
// accumulation read R_acc of A is accepted at 2 and, in the final revision, forwarded from W at 3,
// so it reserves A while W is queued. R3 of A is accepted at 4 and held by R_acc. W's grant must
// not release R3, which returns the data of R_acc's write-back. With old_write_back, W is itself
// the write-back of an earlier accumulation read of A and retires that read's reservation only.
task reservation_past_older_write(bit old_write_back, string what);
  int a;
  int h;
  vec_t d_a;
  vec_t d_wb;
  arb_request write_back;
  pick_banks();
  scenario_used.delete();
  auto_write_back = 0;
  returned_acc.delete();
  h = scenario_address(busy_bank);
  a = scenario_address(spare_banks[0]);
  d_a = random_vector();
  d_wb = d_a ^ random_vector();
  labelled.delete();
  if (old_write_back) begin
    push_labelled(0, a, 1, 2);
    wait_returned(2, 100);
    returned_acc.delete();
    tick(2);
  end
  begin_log();
  tick();
  edge_zero = edge_no + 4;
  for (int r = -3; r <= 4; r++) begin
    if (r < 0) begin
      press(busy_bank);
    end
    if (r == 0) begin
      push_write(h, random_vector());
    end
    if (r == 1) begin
      push_write(a, d_a, old_write_back, old_write_back);
    end
    if (r == 2) begin
      push_checked(0, a, 1, d_a, 0);
    end
    if (r == 4) begin
      push_checked(1, a, 0, d_wb, 1);
    end
    tick();
  end
  wait_returned(0, 100);
  returned_acc.delete();
  push_write(a, d_wb, 1, 1);
  wait_returned(1, 200);
  arb_recording = 0;
  wait_drained(100, what, 1);
  show_scenario(what);
  if (!returned(0) || !returned(1)) begin
    fail($sformatf("%s: R_acc or R3 did not return", what));
  end else begin
    write_back = logged_write(a, 1);
    expect_at(what, "R_acc accepted", labelled[0].accepted, edge_zero + 2);
    expect_at(what, "R_acc returned", labelled[0].loaded, edge_zero + (final_revision ? 10 : 13));
    expect_at(what, "R3 accepted", labelled[1].accepted, edge_zero + 4);
    if (write_back != null && labelled[1].loaded < write_back.accepted + READ_LATENCY + 1) begin
      fail($sformatf("%s: R3 returned at edge %0d, before a grant after the write-back accepted at %0d", what,
                     labelled[1].loaded - edge_zero, write_back.accepted - edge_zero));
    end
  end
  auto_write_back = 1;
endtask

task forwarding_hazards();
  read_after_write_left("read granted after its write left, entry refilled");
  read_beside_write_grant(2, 0, "forwarded entry kept while a write waits on the port");
  for (int port = 0; port < 2; port++) begin
    read_beside_write_grant(4, port, $sformatf("rd%0d read accepted the edge before its write's grant", port));
    read_beside_write_grant(5, port, $sformatf("rd%0d read accepted at its write's grant", port));
  end
  held_read_after_write_left("held read released after its write left, entry refilled");
  reservation_past_older_write(0, "reservation taken by a forwarded read, older plain write granted");
  reservation_past_older_write(1, "reservation taken by a forwarded read, older write-back granted");
endtask

task test_forwarding();
  power_up_reset();
  auto_write_back = 1;
  for (int target = 1; target <= 7; target++) begin
    for (int delay = 0; delay < 2; delay++) begin
      forward_at(target, delay, 0, $sformatf("write %0d of 7 behind a blocked head, read %0d cycles late", target, delay));
    end
  end
  for (int target = 3; target <= 7; target++) begin
    forward_at(target, 0, 1, $sformatf("writes %0d and %0d of one address", target - 1, target));
  end
  for (int i = 0; i < 3; i++) begin
    forward_on_both_ports("reads on both ports forwarded in one cycle");
  end
  for (int i = 0; i < 60; i++) begin
    forward_dense(2 + i % 3, "every port busy on a few banks");
  end
  forward_dr2(0, "DR-2, two accumulation reads");
  forward_dr2(1, "DR-2, a plain read and two accumulation reads");
  forward_full_queue(0, 0, "a full write queue with forwarded reads");
  forward_full_queue(0, 1, "a full write queue across an AXI4-Lite reset");

  // 30 accumulation reads outstanding while plain reads go on
  auto_write_back = 0;
  returned_acc.delete();
  strict_ready = 1;
  for (int round = 0; round < 5; round++) begin
    forward_full_queue(round < 4 ? 7 : 2, 0, $sformatf("accumulation reads, round %0d", round));
  end
  if (acc_open != 30) begin
    fail($sformatf("%0d accumulation reads outstanding, not 30", acc_open));
  end
  expect_ready(2'b11, "30 accumulation reads outstanding");
  forward_at(4, 0, 0, "a forwarded plain read with 30 accumulation reads outstanding");
  expect_ready(2'b11, "30 accumulation reads outstanding after plain reads");
  release_returned(returned_acc.size());
  wait_drained(200, "write-backs of 30 accumulation reads", 1);
  strict_ready = 0;
  auto_write_back = 1;

  forward_core_reset("core reset with forwarded reads in flight");
  forward_full_queue(0, 0, "a full write queue after the core reset");
  expect_wb_errors(wb_expected, "end of the forwarding test");

  $display("forwarding: %0d forwarded reads, %0d with several older writes, %0d cycles with both ports, %0d entries kept",
           forward_total, forward_several, forward_two_ports, forward_kept);
  $display("forwarding: queue positions 1 to 7: %0d %0d %0d %0d %0d %0d %0d, entries 0 to 6: %0d %0d %0d %0d %0d %0d %0d",
           forward_positions[1], forward_positions[2], forward_positions[3], forward_positions[4], forward_positions[5],
           forward_positions[6], forward_positions[7], forward_entries[0], forward_entries[1], forward_entries[2],
           forward_entries[3], forward_entries[4], forward_entries[5], forward_entries[6]);
  $display("forwarding: %0d forwarded accumulation reads, write ready low with free entries in %0d cycles",
           forward_accumulations, write_ready_low_not_full);
  if (final_revision) begin
    for (int k = 1; k <= WRITE_ENTRIES; k++) begin
      if (forward_positions[k] == 0 || forward_entries[k - 1] == 0) begin
        fail($sformatf("no read was forwarded from queue position %0d or from entry %0d", k, k - 1));
      end
    end
    if (forward_several == 0 || forward_two_ports == 0 || forward_kept == 0 || write_ready_low_not_full == 0 ||
        forward_accumulations < 20) begin
      fail("forwarding from several writes, on both ports at once, of accumulation reads, or past its write's grant was rare");
    end
  end

  forwarding_hazards();
  expect_wb_errors(wb_expected, "after the forwarding hazards");
endtask

// release 1.3: refused writes and STATUS.WRITE_ERROR
logic [31:0] seeded [5];

// WRITE_ERROR as the test itself expects it, which releases before 1.3 never set
task expect_write_error(bit expected, string what);
  logic [31:0] data;
  logic [1:0] resp;
  bit done;
  int address_edge;
  int address_axi_edge;
  axi_read(REG_STATUS, data, resp, done, 0, address_edge, address_axi_edge);
  if (!done || resp != OKAY) begin
    fail($sformatf("%s: STATUS read not answered with OKAY", what));
  end else if (data[2] !== (expected && release_1_3)) begin
    fail($sformatf("%s: WRITE_ERROR reads %b, expected %b", what, data[2], expected && release_1_3));
  end
endtask

function logic [11:0] refused_address();
  logic [11:0] choices [12] = '{REG_ID, REG_STATUS, REG_RD0_CONFLICT, REG_RD1_CONFLICT, REG_WR_CONFLICT,
                                REG_HOLD_CYCLES, REG_WB_ERRORS, 12'h024, 12'h03C, 12'h400, 12'h800, 12'hFFC};
  return choices[random_below(12)] | 12'(random_below(4));
endfunction

task refuse_write();
  logic [11:0] addr = refused_address();
  reg_write(addr, random32(), 4'(random32()), random_below(3), write_response(addr));
endtask

task clear_write_error();
  reg_write(REG_CLEAR, 32'h1, 4'h1);
  tick(6);
  wb_expected = 0;
endtask

// every counter away from 0, then read back
task seed_counters();
  int bank;
  int addr;
  clear_counters();
  bank = random_below(BANKS);
  void'(push_read(0, bank_address(bank, 3), 0, READ_LATENCY));
  void'(push_read(1, bank_address(bank, 9), 0, READ_LATENCY + 1));
  tick();
  wait_drained(40, "two reads of one bank");
  bank = random_below(BANKS);
  void'(push_read(1, bank_address(bank, 5), 0, READ_LATENCY));
  push_write(bank_address(bank, 6), random_vector());
  tick();
  wait_drained(40, "a read and a write of one bank");
  bank = random_below(BANKS);
  void'(push_read(0, bank_address(bank, 1), 0, READ_LATENCY));
  void'(push_read(1, bank_address(bank, 2), 0, READ_LATENCY + 1));
  tick();
  void'(push_read(0, bank_address(bank, 3), 0, READ_LATENCY + 1));
  tick();
  wait_drained(40, "age order of reads at one bank");

  // a held read
  auto_write_back = 0;
  returned_acc.delete();
  addr = random_below(ADDRESSES);
  void'(push_read(0, addr, 1));
  wait_drained(40, "accumulation read");
  void'(push_read(1, addr, 0));
  tick(14);
  release_returned(1);
  wait_drained(40, "held read");
  auto_write_back = 1;
  bogus_write_backs(3);
  tick(4);

  axi_edge_wait();
  for (int k = 0; k < 5; k++) begin
    reg_read(REG_RD0_CONFLICT + 12'(4 * k), seeded[k]);
  end
  if (seeded[0] != 1 || seeded[1] != 2 || seeded[2] != 1 || seeded[3] == 0 || seeded[4] != 3) begin
    fail($sformatf("counters %0d %0d %0d %0d %0d after the seeding sequence, expected 1 2 1 (above 0) 3", seeded[0],
                   seeded[1], seeded[2], seeded[3], seeded[4]));
  end
endtask

task expect_unchanged(bit error_expected, string what);
  logic [31:0] value;
  reg_read(REG_ID, value);
  if (value != ID_VALUE) begin
    fail($sformatf("%s: ID reads %08h", what, value));
  end
  reg_read(REG_CTRL, value);
  if (value != 32'h2) begin
    fail($sformatf("%s: CTRL reads %08h, expected 00000002", what, value));
  end
  reg_read(REG_STATUS, value);
  if (value != {29'd0, error_expected && release_1_3, 2'b00}) begin
    fail($sformatf("%s: STATUS reads %08h, expected WRITE_ERROR %b alone", what, value, error_expected && release_1_3));
  end
  reg_read(REG_CLEAR, value);
  if (value != 0) begin
    fail($sformatf("%s: CLEAR reads %08h", what, value));
  end
  for (int k = 0; k < 5; k++) begin
    reg_read(REG_RD0_CONFLICT + 12'(4 * k), value);
    if (value != seeded[k]) begin
      fail($sformatf("%s: counter at %03h reads %0d, expected %0d", what, REG_RD0_CONFLICT + 12'(4 * k), value, seeded[k]));
    end
  end
endtask

// every offset to 0x03C and two far ones, with full, partial and empty strobes
task write_map();
  logic [11:0] targets [$];
  logic [3:0] strobe_set [4] = '{4'hF, 4'h1, 4'hE, 4'h0};
  bit error_expected = 0;
  for (int offset = 0; offset <= 'h3C; offset += 4) begin
    targets.push_back(12'(offset));
  end
  targets.push_back(12'h800);
  targets.push_back(12'hFFC);
  seed_counters();
  set_ctrl(32'h2);
  axi_edge_wait();
  expect_unchanged(0, "before the write map");

  // A write taken by CTRL would make it 1 and one taken by CLEAR would clear the counters. CTRL
  // and CLEAR themselves get values that change nothing.
  foreach (targets[i]) begin
    foreach (strobe_set[j]) begin
      logic [11:0] addr = targets[i] | 12'(j);
      bit writable = targets[i] == REG_CTRL || targets[i] == REG_CLEAR;
      logic [31:0] data = writable && strobe_set[j][0] ? 32'hFFFF_FFFE : 32'hFFFF_FFFD;
      string what = $sformatf("write of %08h to %03h with strobes %b", data, addr, strobe_set[j]);
      reg_write(addr, data, strobe_set[j], j % 3, write_response(addr));
      error_expected |= write_response(addr) == SLVERR;
      expect_unchanged(error_expected, what);
    end
  end

  // each refused write sets WRITE_ERROR by itself
  foreach (targets[i]) begin
    foreach (strobe_set[j]) begin
      logic [11:0] addr = targets[i] | 12'(3 - j);
      logic [31:0] data = random32() & ~32'h1;
      clear_write_error();
      expect_write_error(0, "CLEAR");
      reg_write(addr, data, strobe_set[j], (j + 1) % 3, write_response(addr));
      expect_write_error(write_response(addr) == SLVERR,
                         $sformatf("write of %08h to %03h with strobes %b", data, addr, strobe_set[j]));
    end
  end
  set_ctrl(32'h3);
endtask

// STATUS reads around the edge that raises bvalid of a refused write and of a CLEAR
task write_error_timing();
  logic [31:0] value;
  logic [1:0] resp;
  logic [1:0] read_resp;
  bit done;
  bit read_done;
  int accepted_edge;
  int address_edge;
  int address_axi_edge;
  int covered [2][3];
  foreach (covered[kind, position]) begin
    covered[kind][position] = 0;
  end
  for (int kind = 0; kind < 2; kind++) begin
    for (int round = 0; round < 15; round++) begin
      int delay = round % 5;
      int order = round / 5;
      int position;
      bit earlier_value = kind == 1 && release_1_3;
      bit later_value = kind == 0 && release_1_3;
      logic [11:0] addr = kind == 0 ? refused_address() : REG_CLEAR | 12'(random_below(4));
      logic [31:0] data = kind == 0 ? random32() : random32() | 32'h1;
      logic [3:0] strobes = kind == 0 ? 4'(random32()) : 4'(random32()) | 4'h1;
      string what;
      axi_edge_wait();
      if (kind == 0) begin
        clear_write_error();
      end else begin
        refuse_write();
      end
      axi_edge_wait();
      fork
        axi_write(addr, data, strobes, order, resp, done, accepted_edge, random_below(3), 1);
        begin
          repeat (delay) begin
            axi_edge_wait();
          end
          axi_read(REG_STATUS, value, read_resp, read_done, random_below(2), address_edge, address_axi_edge);
        end
      join
      position = address_axi_edge - accepted_edge - 1;
      what = $sformatf("%s to %03h, STATUS address handshake %0d clk_axi edges from the edge that raised bvalid",
                       kind == 0 ? "refused write" : "CLEAR", addr, position);
      if (!done || resp != write_response(addr)) begin
        fail($sformatf("%s: write not answered with %0d", what, write_response(addr)));
      end
      if (read_done && value[2] !== (position >= 0 ? later_value : earlier_value)) begin
        fail($sformatf("%s: WRITE_ERROR reads %b, expected %b", what, value[2], position >= 0 ? later_value : earlier_value));
      end
      if (position >= -1 && position <= 1) begin
        covered[kind][position + 1]++;
      end
      if (kind == 1) begin
        tick(6);
        wb_expected = 0;
      end
    end
  end
  foreach (covered[kind, position]) begin
    if (covered[kind][position] == 0) begin
      fail($sformatf("no STATUS read %0d clk_axi edges from the edge that raised bvalid of a %s", position - 1,
                     kind == 0 ? "refused write" : "CLEAR"));
    end
  end

  // CLEAR writes that leave WRITE_ERROR and the counters alone, then one that clears both
  bogus_write_backs(2);
  axi_edge_wait();
  reg_write(REG_STATUS, 32'h0, 4'h0, TOGETHER, write_response(REG_STATUS));
  expect_write_error(1, "refused write with no strobes");
  reg_write(REG_CLEAR, 32'h1, 4'b1110);
  expect_write_error(1, "CLEAR of 1 without wstrb[0]");
  reg_write(REG_CLEAR, 32'hFFFF_FFFE);
  expect_write_error(1, "CLEAR with bit 0 low");
  reg_write(REG_CLEAR, 32'h1, 4'h0, AW_FIRST);
  expect_write_error(1, "CLEAR with no strobes");
  reg_write(REG_CTRL, 32'h3, 4'hF, W_FIRST);
  expect_write_error(1, "CTRL write");
  tick(6);
  expect_wb_errors(wb_expected, "CLEAR writes that leave bit 0 alone");
  axi_edge_wait();
  reg_write(REG_CLEAR, 32'h1, 4'h1);
  expect_write_error(0, "CLEAR");
  tick(6);
  wb_expected = 0;
  expect_wb_errors(0, "CLEAR that clears WRITE_ERROR");

  // error reads set nothing, and the later of a refused write and a CLEAR decides
  axi_edge_wait();
  reg_expect(12'h024, 32'h0, SLVERR);
  reg_expect(12'hFFC, 32'h0, SLVERR);
  expect_write_error(0, "error reads");
  refuse_write();
  reg_write(REG_CLEAR, 32'h1);
  expect_write_error(0, "refused write, then CLEAR");
  reg_write(REG_CLEAR, 32'h1);
  refuse_write();
  expect_write_error(1, "CLEAR, then refused write");
  refuse_write();
  expect_write_error(1, "two refused writes");
  clear_write_error();
endtask

// a reset in each cycle around a refused write, which the AXI4-Lite reset always cancels
task reset_around_refused_write(int offset);
  logic [1:0] resp;
  bit done;
  int accepted_edge;
  logic [11:0] addr = refused_address();
  axi_edge_wait();
  clear_write_error();
  refuse_write();
  axi_edge_wait();
  fork
    axi_write(addr, random32(), 4'(random32()), TOGETHER, resp, done, accepted_edge, 0, 0);
    begin
      repeat (offset + 1) @(posedge clk);
      #(period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0));
      axi_reset_fall();
      #(8 * period - delta);
      axi_reset_rise();
    end
  join
  wait (!axi_rise_pending);
  expect_write_error(0, $sformatf("AXI4-Lite reset %0d cycles into a refused write", offset));
endtask

task write_error_resets();
  logic [31:0] data;
  logic [1:0] resp;
  bit done;
  int accepted_edge;
  int address_edge;
  int address_axi_edge;
  make_pool(8, 4);
  auto_write_back = 1;
  acc_percent = 20;
  acc_limit = 12;
  bogus_percent = 0;
  traffic_mode = COLLIDE;
  always_valid = 1;
  tick(40);

  // core reset alone, at its minimum length and longer, with requests waiting for ready
  for (int i = 0; i < 3; i++) begin
    axi_edge_wait();
    refuse_write();
    fork
      core_reset_pulse(i == 0 ? 4 : 5 + random_below(6));
      begin
        tick(6);
        axi_edge_wait();
        reg_read(REG_STATUS, data);
        if (data[2] !== release_1_3) begin
          fail($sformatf("WRITE_ERROR reads %b during the core reset", data[2]));
        end
      end
    join
    wait (core_fall_edge < 0);
    expect_write_error(1, "first access after the core reset");
    tick(20 + random_below(20));
  end

  // a refused write during the core reset, and a CLEAR in the first cycle after it
  axi_edge_wait();
  clear_write_error();
  fork
    core_reset_pulse(4);
    begin
      tick(3);
      axi_edge_wait();
      refuse_write();
    end
  join
  wait (core_fall_edge < 0);
  expect_write_error(1, "refused write during the core reset");
  fork
    core_reset_pulse(4);
    begin
      wait (core_rise_edge >= 0);
      wait (core_fall_edge < 0);
      axi_write(REG_CLEAR, 32'h1, 4'hF, TOGETHER, resp, done, accepted_edge, 0, 0);
    end
  join
  expect_write_error(0, "CLEAR in the first cycle after the core reset");
  tick(6);
  wb_expected = 0;

  // AXI4-Lite reset alone at its minimum length, in mid-transfer, with the first access in the
  // first cycle after it
  for (int kind = 0; kind < 4; kind++) begin
    logic [31:0] first_data;
    logic [1:0] first_resp;
    bit first_done;
    int first_edge;
    int count;
    axi_edge_wait();
    refuse_write();
    count = aw_count + w_count;
    fork
      begin
        case (kind)
          0: axi_write(refused_address(), random32(), 4'hF, TOGETHER, resp, done, accepted_edge, 30, 0);
          1: axi_read(REG_STATUS, data, resp, done, 30, address_edge, address_axi_edge);
          2: axi_write(refused_address(), random32(), 4'hF, AW_FIRST, resp, done, accepted_edge, 0, 30);
          default: tick(8);
        endcase
      end
      begin
        case (kind)
          0: wait (s_axil_bvalid);
          1: wait (s_axil_rvalid);
          2: wait (aw_count + w_count != count);
          default: ;
        endcase
        tick(1 + random_below(3));

        // A write accepted in the first cycle after the reset keeps awready low after it.
        axi_expect_idle_ready = kind % 2 == 0;
        axi_reset_pulse(8);
        wait (s_axil_aresetn);
        if (kind % 2 == 0) begin
          axi_read(REG_STATUS, first_data, first_resp, first_done, 0, address_edge, first_edge);
          if (!first_done || first_edge - axi_rise_edge < 3 || first_edge - axi_rise_edge > 4) begin
            fail($sformatf("STATUS read after the AXI4-Lite reset accepted %0d clk_axi edges after s_axil_aresetn rose",
                           first_edge - axi_rise_edge));
          end else if (first_data[2] !== 1'b0) begin
            fail("WRITE_ERROR reads 1 in the first read after the AXI4-Lite reset");
          end
        end else begin
          logic [11:0] addr = refused_address();
          axi_write(addr, random32(), 4'hF, TOGETHER, first_resp, first_done, first_edge, 0, 0);
          if (!first_done || first_edge - axi_rise_edge < 3 || first_edge - axi_rise_edge > 4) begin
            fail($sformatf("write after the AXI4-Lite reset accepted %0d clk_axi edges after s_axil_aresetn rose",
                           first_edge - axi_rise_edge));
          end else if (first_resp != write_response(addr)) begin
            fail($sformatf("first write after the AXI4-Lite reset, to %03h: bresp %0d", addr, first_resp));
          end
          expect_write_error(1, "refused write in the first cycle after the AXI4-Lite reset");
        end
      end
    join
    axi_expect_idle_ready = 1;
    expect_write_error(kind % 2 == 1, "after the AXI4-Lite reset");
  end
  for (int offset = 0; offset < 10; offset++) begin
    reset_around_refused_write(offset);
  end

  // both resets at their minimum length
  axi_edge_wait();
  refuse_write();
  both_resets(4, 8, random_below(3));
  expect_write_error(0, "after both resets");
  always_valid = 0;
  traffic_mode = OFF;
  wait_drained(600, "traffic across the resets", 1);

  // A write-back presented across a core reset counts as an error close to the CLEAR writes above,
  // so the count is not judged here but cleared for what follows.
  clear_counters();
endtask

task test_write_map();
  power_up_reset();
  write_map();
endtask

task test_write_error();
  power_up_reset();
  write_error_timing();
endtask

task test_write_error_resets();
  power_up_reset();
  write_error_resets();
endtask
