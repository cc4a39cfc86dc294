// generated from eco/eco1_bench.patch by make eco1-sources, do not edit
module ukiah_ls_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ls_pkg::*;
  import ls_tb_pkg::*;

  localparam int OFF = 0;
  localparam int WORKLOAD = 1;
  localparam int COLLIDE = 2;
  localparam int LIGHT = 3;

  localparam int TOGETHER = 0;
  localparam int AW_FIRST = 1;
  localparam int W_FIRST = 2;

  localparam int ADDRESSES = BANKS * 64;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Variables that the test steps write and other processes read are marked public_flat_rw.
  // Without it Verilator can drop a store that a waiting task call separates from the next one.

  // ports
  logic clk;
  logic rst_n /*verilator public_flat_rw*/;
  logic axil_phase;
  logic s_axil_aresetn /*verilator public_flat_rw*/;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [1:0] rd_req_valid;
  logic [1:0] rd_req_ready;
  logic [ADDR_W-1:0] rd_req_addr [2];
  logic [TAG_W-1:0] rd_req_tag [2];
  logic [1:0] rd_req_acc;
  logic [1:0] rd_rsp_valid;
  logic [TAG_W-1:0] rd_rsp_tag [2];
  logic [DATA_W-1:0] rd_rsp_data [2];

  logic wr_req_valid;
  logic wr_req_ready;
  logic [ADDR_W-1:0] wr_req_addr;
  logic [DATA_W-1:0] wr_req_data;
  logic wr_req_acc;

  logic [11:0] s_axil_awaddr /*verilator public_flat_rw*/;
  logic s_axil_awvalid /*verilator public_flat_rw*/;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata /*verilator public_flat_rw*/;
  logic [3:0] s_axil_wstrb /*verilator public_flat_rw*/;
  logic s_axil_wvalid /*verilator public_flat_rw*/;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready /*verilator public_flat_rw*/;
  logic [11:0] s_axil_araddr /*verilator public_flat_rw*/;
  logic s_axil_arvalid /*verilator public_flat_rw*/;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready /*verilator public_flat_rw*/;

  ukiah_ls dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_phase(axil_phase),
    .s_axil_aresetn(s_axil_aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd0_req_valid(rd_req_valid[0]),
    .rd0_req_ready(rd_req_ready[0]),
    .rd0_req_addr(rd_req_addr[0]),
    .rd0_req_tag(rd_req_tag[0]),
    .rd0_req_acc(rd_req_acc[0]),
    .rd0_rsp_valid(rd_rsp_valid[0]),
    .rd0_rsp_tag(rd_rsp_tag[0]),
    .rd0_rsp_data(rd_rsp_data[0]),
    .rd1_req_valid(rd_req_valid[1]),
    .rd1_req_ready(rd_req_ready[1]),
    .rd1_req_addr(rd_req_addr[1]),
    .rd1_req_tag(rd_req_tag[1]),
    .rd1_req_acc(rd_req_acc[1]),
    .rd1_rsp_valid(rd_rsp_valid[1]),
    .rd1_rsp_tag(rd_rsp_tag[1]),
    .rd1_rsp_data(rd_rsp_data[1]),
    .wr_req_valid(wr_req_valid),
    .wr_req_ready(wr_req_ready),
    .wr_req_addr(wr_req_addr),
    .wr_req_data(wr_req_data),
    .wr_req_acc(wr_req_acc),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // run settings
  real period_ns;
  realtime period;
  realtime half;
  realtime quarter;
  realtime eighth;
  realtime delta;
  string test_name;
  int unsigned seed;
  bit configured;

  // The final revision forwards writes to reads. Only the expectations that differ look at this.
  bit final_revision;

  // Release 1.3 refuses writes to the read-only registers and keeps STATUS.WRITE_ERROR.
  string release_name;
  bit release_1_3;

  store_model sb;

  // operand engine queues
  typedef struct {
    int addr;
    int tag;
    bit acc;
    vec_t data;
    bit probe;
    int expect_latency;
    bit has_expected;
    vec_t expected;
    bit write_back;
    int label;
  } request_t;

  request_t rd_queue[2][$];
  request_t wr_queue[$];
  bit [1:0] rd_presented;
  bit wr_presented;
  bit tag_busy[2][32];
  int engine_acc[int];
  int acc_open;
  bit auto_write_back /*verilator public_flat_rw*/;
  int traffic_mode /*verilator public_flat_rw*/;
  bit always_valid /*verilator public_flat_rw*/;
  int acc_limit /*verilator public_flat_rw*/;
  int acc_percent /*verilator public_flat_rw*/;
  int bogus_percent /*verilator public_flat_rw*/;
  int pool[$];
  int light_written[int];
  int returned_acc[$];
  bit arb_recording /*verilator public_flat_rw*/;
  arb_request arb_log[$];
  bit write_ready_seen[int];
  int write_ring;
  read_rec labelled[int];

  // monitor state
  int edge_no;
  bit core_judged;
  bit [1:0] rd_hs;
  bit wr_hs;
  int last_accept_edge[3];
  int write_leave_edge;
  int open_after_edge;
  int live_after_edge[2];
  bit strict_ready /*verilator public_flat_rw*/;
  int last_core_fall /*verilator public_flat_rw*/;
  int axi_rise_edge /*verilator public_flat_rw*/;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  longint accepted_total;
  int core_fall_edge /*verilator public_flat_rw*/;
  int core_rise_edge /*verilator public_flat_rw*/;
  int core_resets;
  bit axi_edge;
  int axi_edge_no;
  bit axi_judged;
  bit axi_s_awready;
  bit axi_s_wready;
  bit axi_s_bvalid;
  logic [1:0] axi_s_bresp;
  bit axi_s_arready;
  bit axi_s_rvalid;
  logic [31:0] axi_s_rdata;
  logic [1:0] axi_s_rresp;
  bit aw_hs;
  bit w_hs;
  bit b_hs;
  bit ar_hs;
  bit r_hs;
  int axi_resets /*verilator public_flat_rw*/;
  bit axi_rise_pending /*verilator public_flat_rw*/;
  int axi_edges_after_rise /*verilator public_flat_rw*/;
  bit axi_expect_idle_ready /*verilator public_flat_rw*/;
  bit timing_checks /*verilator public_flat_rw*/;
  int aresetn_toggles /*verilator public_flat_rw*/;
  bit response_known /*verilator public_flat_rw*/;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  bit phase_stuck /*verilator public_flat_rw*/;
  bit phase_stuck_high /*verilator public_flat_rw*/;

  // counter expectations kept by the tests
  bit count_en /*verilator public_flat_rw*/;
  int wb_expected /*verilator public_flat_rw*/;
  int bogus_accepted;

  // register file reference at clk_axi edges
  logic [11:0] written_addr;
  logic [31:0] written_data;
  logic [3:0] written_strobes;
  bit bvalid_before;
  bit rvalid_before;
  bit write_error;
  bit write_error_after[int];
  int status_read_edge;
  int last_read_axi_edge /*verilator public_flat_rw*/;

  // configuration and clock
  initial begin
    configured = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    keep_going = $test$plusargs("keep_going");
    final_revision = $test$plusargs("final");
    if (!$value$plusargs("release=%s", release_name)) begin
      release_name = "1.2";
    end
    release_1_3 = release_name == "1.3";
    if (release_name != "1.2" && release_name != "1.3") begin
      fail($sformatf("unknown release %s", release_name));
      $finish;
    end
    trace_on = $test$plusargs("trace");
    seed_random(seed + 7919 * test_name.len());
    period = period_ns * 1.0ns;
    half = period / 2.0;
    quarter = period / 4.0;
    eighth = period / 8.0;
    delta = 0.001ns;
    sb = new();
    clk = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    axil_phase = 0;
    scan_en = 0;
    scan_in = '0;
    rd_req_valid = '0;
    rd_req_acc = '0;
    rd_req_addr[0] = '0;
    rd_req_addr[1] = '0;
    rd_req_tag[0] = '0;
    rd_req_tag[1] = '0;
    wr_req_valid = 0;
    wr_req_acc = 0;
    wr_req_addr = '0;
    wr_req_data = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    rd_presented = '0;
    wr_presented = 0;
    foreach (tag_busy[p, t]) begin
      tag_busy[p][t] = 0;
    end
    acc_open = 0;
    auto_write_back = 0;
    arb_recording = 0;
    write_ring = 0;
    traffic_mode = OFF;
    always_valid = 0;
    acc_limit = 12;
    acc_percent = 20;
    bogus_percent = 0;
    edge_no = 0;
    last_accept_edge = '{-1, -1, -1};
    write_leave_edge = -1;
    open_after_edge = 0;
    live_after_edge = '{0, 0};
    strict_ready = 0;
    last_core_fall = -1;
    axi_rise_edge = -1;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    core_judged = 0;
    rd_hs = '0;
    wr_hs = 0;
    accepted_total = 0;
    core_fall_edge = -1;
    core_rise_edge = -1;
    core_resets = 0;
    axi_edge = 0;
    axi_edge_no = 0;
    axi_judged = 0;
    axi_resets = 0;
    axi_rise_pending = 0;
    axi_edges_after_rise = 0;
    axi_expect_idle_ready = 1;
    timing_checks = 0;
    aresetn_toggles = 0;
    response_known = 0;
    phase_stuck = 0;
    phase_stuck_high = 0;
    count_en = 1;
    wb_expected = 0;
    bogus_accepted = 0;
    written_addr = '0;
    written_data = '0;
    written_strobes = '0;
    bvalid_before = 0;
    rvalid_before = 0;
    write_error = 0;
    status_read_edge = -1;
    last_read_axi_edge = -1;
    configured = 1;
    forever begin
      #(half) clk = 1;
      #(half) clk = 0;
    end
  end

  // releases before 1.3 answer OKAY up to WB_ERRORS
  function automatic logic [1:0] write_response(logic [11:0] addr);
    if (addr[11:2] == REG_CTRL[11:2] || addr[11:2] == REG_CLEAR[11:2]) begin
      return OKAY;
    end
    if (!release_1_3 && addr[11:2] <= REG_WB_ERRORS[11:2]) begin
      return OKAY;
    end
    return SLVERR;
  endfunction

  // watchdog
  initial begin
    int limit;
    wait (configured);
    limit = test_name == "ordering" ? 150000 : 60000;
    #(real'(limit) * period);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $finish;
  end

  // engine tasks
  function automatic int alloc_tag(int port);
    int free[$];
    for (int t = 0; t < 32; t++) begin
      if (!tag_busy[port][t]) begin
        free.push_back(t);
      end
    end
    if (free.size() == 0) begin
      return -1;
    end
    return free[random_below(free.size())];
  endfunction

  function automatic bit push_read(int port, int addr, bit acc = 0, int expect_latency = 0, bit probe = 0);
    request_t item;
    int tag = alloc_tag(port);
    if (tag < 0) begin
      return 0;
    end
    tag_busy[port][tag] = 1;
    item = '{addr: addr, tag: tag, acc: acc, data: '0, probe: probe, expect_latency: expect_latency,
             has_expected: 0, expected: '0, write_back: 0, label: -1};
    rd_queue[port].push_back(item);
    if (acc) begin
      acc_open++;
      engine_acc[addr] = engine_acc.exists(addr) ? engine_acc[addr] + 1 : 1;
    end
    return 1;
  endfunction

  function automatic void push_expected_read(int port, int addr, bit acc, vec_t expected);
    if (!push_read(port, addr, acc)) begin
      fail($sformatf("rd%0d has no free tag for a directed read", port));
      return;
    end
    rd_queue[port][rd_queue[port].size() - 1].has_expected = 1;
    rd_queue[port][rd_queue[port].size() - 1].expected = expected;
  endfunction

  function automatic void push_write(int addr, vec_t data, bit acc = 0, bit write_back = 0, bit urgent = 0);
    request_t item;
    item = '{addr: addr, tag: 0, acc: acc, data: data, probe: 0, expect_latency: 0, has_expected: 0, expected: '0,
             write_back: write_back, label: -1};
    if (urgent && wr_queue.size() > 0) begin
      wr_queue.insert(1, item);
    end else begin
      wr_queue.push_back(item);
    end
  endfunction

  function automatic bit engine_reserved(int addr);
    return engine_acc.exists(addr) && engine_acc[addr] > 0;
  endfunction

  // losing every read in flight, as the engine must after a core reset
  function automatic void engine_core_reset();
    request_t kept[$];
    foreach (sb.live[number]) begin
      tag_busy[sb.live[number].port][sb.live[number].tag] = 0;
    end
    foreach (wr_queue[i]) begin
      if (!wr_queue[i].write_back || (i == 0 && wr_presented)) begin
        kept.push_back(wr_queue[i]);
      end
    end
    wr_queue = kept;
    engine_acc.delete();
    returned_acc.delete();
    wb_expected = 0;
    acc_open = 0;
    for (int p = 0; p < 2; p++) begin
      foreach (rd_queue[p][i]) begin
        if (rd_queue[p][i].acc) begin
          acc_open++;
          engine_acc[rd_queue[p][i].addr] = engine_reserved(rd_queue[p][i].addr) ? engine_acc[rd_queue[p][i].addr] + 1 : 1;
        end
      end
    end
  endfunction

  function automatic void log_request(int kind, int addr, read_rec read);
    arb_request request = new();
    request.kind = kind;
    request.accepted = edge_no;
    request.addr = addr;
    request.read = read;
    request.granted = -1;
    request.entry = kind == 2 ? write_ring : -1;
    request.source = -1;
    request.position = 0;
    request.released = -1;
    arb_log.push_back(request);
  endfunction

  function automatic int pick_pool();
    return pool[random_below(pool.size())];
  endfunction

  function automatic void make_pool(int banks, int rows);
    int first_bank = random_below(BANKS);
    pool.delete();
    for (int b = 0; b < banks; b++) begin
      for (int r = 0; r < rows; r++) begin
        pool.push_back((((first_bank + b * 7) % BANKS)) | (((r * 13 + b) % 64) << BANK_W));
      end
    end
  endfunction

  // traffic generator, run just after each edge
  function automatic void generate_traffic();
    int used_bank[2];
    case (traffic_mode)
      WORKLOAD: begin
        for (int p = 0; p < 2; p++) begin
          while (rd_queue[p].size() < 2) begin
            int addr = random_below(ADDRESSES);
            bit acc = random_below(100) < acc_percent && acc_open < acc_limit && !engine_reserved(addr);
            if (!push_read(p, addr, acc)) begin
              break;
            end
          end
        end
        while (wr_queue.size() < 2) begin
          push_write(random_below(ADDRESSES), random_vector());
        end
      end
      COLLIDE: begin
        for (int p = 0; p < 2; p++) begin
          if (rd_queue[p].size() < 3 && (always_valid || random_below(4) != 0)) begin
            int addr = pick_pool();
            bit acc = random_below(100) < acc_percent && acc_open < acc_limit &&
                      (!engine_reserved(addr) || random_below(4) == 0);
            void'(push_read(p, addr, acc));
          end
          if (always_valid && rd_queue[p].size() == 0) begin
            void'(push_read(p, pick_pool(), 0));
          end
        end
        if (wr_queue.size() < 2 && (always_valid || random_below(2) == 0)) begin
          int addr = pick_pool();
          if (random_below(100) < bogus_percent && !engine_reserved(addr)) begin
            push_write(addr, random_vector(), 1);
          end else begin
            push_write(addr, random_vector());
          end
        end
      end
      LIGHT: begin
        used_bank[0] = -1;
        used_bank[1] = -1;
        for (int p = 0; p < 2; p++) begin
          if (rd_queue[p].size() == 0 && random_below(2) == 0) begin
            int addr;
            int tries = 0;
            do begin
              addr = random_below(ADDRESSES);
              tries++;
            end while ((addr % BANKS == used_bank[0] || light_written.exists(addr)) && tries < 50);
            if (tries < 50 && push_read(p, addr, 0, 0, 1)) begin
              used_bank[p] = addr % BANKS;
            end
          end
        end
        if (wr_queue.size() == 0 && random_below(2) == 0) begin
          int addr;
          do begin
            addr = random_below(ADDRESSES);
          end while (addr % BANKS == used_bank[0] || addr % BANKS == used_bank[1]);
          light_written[addr] = edge_no;
          push_write(addr, random_vector());
        end
        foreach (light_written[addr]) begin
          if (light_written[addr] < edge_no - 32) begin
            light_written.delete(addr);
          end
        end
      end
      default: ;
    endcase
  endfunction

  // drivers and phase, a quarter period after each edge
  initial begin
    wait (configured);
    forever begin
      @(posedge clk);
      #(quarter);
      for (int p = 0; p < 2; p++) begin
        if (rd_queue[p].size() > 0) begin
          rd_req_valid[p] = 1;
          rd_req_addr[p] = rd_queue[p][0].addr[ADDR_W-1:0];
          rd_req_tag[p] = rd_queue[p][0].tag[TAG_W-1:0];
          rd_req_acc[p] = rd_queue[p][0].acc;
          rd_presented[p] = 1;
        end else begin
          rd_req_valid[p] = 0;
          rd_req_addr[p] = ADDR_W'(random32());
          rd_req_tag[p] = TAG_W'(random32());
          rd_req_acc[p] = random32() % 2 == 1;
          rd_presented[p] = 0;
        end
      end
      if (wr_queue.size() > 0) begin
        wr_req_valid = 1;
        wr_req_addr = wr_queue[0].addr[ADDR_W-1:0];
        wr_req_data = wr_queue[0].data;
        wr_req_acc = wr_queue[0].acc;
        wr_presented = 1;
      end else begin
        wr_req_valid = 0;
        wr_req_addr = ADDR_W'(random32());
        wr_req_data = random_vector();
        wr_req_acc = random32() % 2 == 1;
        wr_presented = 0;
      end
      axil_phase = phase_stuck_high ? 1'b1 : phase_stuck ? 1'b0 : !axil_phase;
    end
  end

  // traffic, an eighth of a period after each edge
  initial begin
    wait (configured);
    forever begin
      @(posedge clk);
      #(eighth);
      if (traffic_mode != OFF) begin
        generate_traffic();
      end
    end
  end

  // monitor at each rising edge of clk
  always @(posedge clk) begin : monitor
    bit core_in_reset;
    read_rec read;
    request_t item;
    vec_t back;
    int read_bank[2];
    edge_no = edge_no + 1;
    axi_edge = axil_phase;
    rd_hs[0] = rd_req_valid[0] && rd_req_ready[0];
    rd_hs[1] = rd_req_valid[1] && rd_req_ready[1];
    wr_hs = wr_req_valid && wr_req_ready;

    // core reset windows
    core_in_reset = core_fall_edge >= 0 && edge_no >= core_fall_edge + 6 &&
                    (core_rise_edge < 0 || edge_no <= core_rise_edge + 4);
    if (core_in_reset) begin
      core_judged = 1;
      if (rd_req_ready != 2'b00 || wr_req_ready || rd_rsp_valid != 2'b00) begin
        fail($sformatf("edge %0d: core logic in reset but ready %b%b%b, rsp_valid %b", edge_no, rd_req_ready[0],
                       rd_req_ready[1], wr_req_ready, rd_rsp_valid));
      end
    end

    // every open accumulation read holds an entry until its write-back is performed
    if (core_judged && !core_in_reset && open_after_edge >= 31 && rd_req_ready != 2'b00) begin
      fail($sformatf("edge %0d: read ready %b%b with %0d accumulation reads open", edge_no, rd_req_ready[0], rd_req_ready[1],
                     open_after_edge));
    end

    // the last write-back has left and freed its entry for the ready decision of the previous edge
    if (strict_ready && core_judged && !core_in_reset && open_after_edge <= 30 && write_leave_edge < edge_no) begin
      for (int p = 0; p < 2; p++) begin
        if (live_after_edge[p] < 8 && !rd_req_ready[p]) begin
          fail($sformatf("edge %0d: rd%0d ready low with %0d reads outstanding and %0d accumulation reads open", edge_no, p,
                         live_after_edge[p], open_after_edge));
        end
      end
    end

    if (core_judged && !core_in_reset) begin
      // responses loaded at the previous edge
      for (int p = 0; p < 2; p++) begin
        if (rd_rsp_valid[p]) begin
          read = sb.respond(edge_no - 1, p, int'(rd_rsp_tag[p]), rd_rsp_data[p]);
          if (trace_on) begin
            $display("TRACE D %0d %0d %0d %h", edge_no - 1, p, rd_rsp_tag[p], rd_rsp_data[p]);
          end
          if (read != null) begin
            tag_busy[p][read.tag] = 0;
            if (read.expect_latency > 0 && edge_no - 1 - read.accepted != read.expect_latency) begin
              fail($sformatf("rd%0d tag %0d addr %03h returned after %0d edges, expected exactly %0d", p, read.tag,
                             read.addr, edge_no - 1 - read.accepted, read.expect_latency));
            end
            if (read.acc && auto_write_back) begin
              back = rd_rsp_data[p] ^ random_vector();
              push_write(read.addr, back, 1, 1, 1);
            end else if (read.acc) begin
              returned_acc.push_back(read.addr);
            end
          end
        end
      end

      // requests in handshake order
      for (int p = 0; p < 2; p++) begin
        read_bank[p] = -1;
        if (rd_hs[p]) begin
          if (rd_queue[p].size() == 0 || !rd_presented[p]) begin
            fail($sformatf("edge %0d: rd%0d handshake with no request presented", edge_no, p));
          end else begin
            item = rd_queue[p].pop_front();
            read = sb.accept_read(edge_no, p, item.addr, item.tag, item.acc);
            last_accept_edge[p] = edge_no;
            if (read.resolved) begin
              read_bank[p] = item.addr % BANKS;
            end
            read.probe = item.probe;
            read.expect_latency = item.expect_latency;
            read.has_expected = item.has_expected;
            read.expected = item.expected;
            if (arb_recording) begin
              log_request(p, item.addr, read);
            end
            if (item.label >= 0) begin
              labelled[item.label] = read;
            end
            accepted_total++;
            if (trace_on) begin
              $display("TRACE R %0d %0d %0d %0d %03h", edge_no, p, item.tag, item.acc, item.addr);
            end
          end
        end
      end
      if (wr_hs) begin
        if (wr_queue.size() == 0 || !wr_presented) begin
          fail($sformatf("edge %0d: write handshake with no request presented", edge_no));
        end else begin
          item = wr_queue.pop_front();
          sb.accept_write(edge_no, item.addr, item.data, item.acc);
          last_accept_edge[2] = edge_no;

          // A write leaves at the next edge when it is alone in an idle store. Reads accepted at
          // this edge are older, so each one of its bank that is not held goes first.
          write_leave_edge = edge_no + 1;
          for (int p = 0; p < 2; p++) begin
            if (read_bank[p] == item.addr % BANKS) begin
              write_leave_edge++;
            end
          end
          if (arb_recording) begin
            log_request(2, item.addr, null);
          end
          write_ring = (write_ring + 1) % WRITE_ENTRIES;
          if (sb.last_write_error && count_en) begin
            wb_expected++;
          end
          if (sb.last_write_error && trace_on) begin
            $display("TRACE E %0d %03h %0d %0d", edge_no, item.addr, wb_expected, count_en);
          end
          accepted_total++;
          if (trace_on) begin
            $display("TRACE W %0d %0d %03h %h", edge_no, item.acc, item.addr, item.data);
          end
          if (item.acc && !item.write_back) begin
            bogus_accepted++;
          end
          if (item.write_back) begin
            acc_open--;
            if (engine_reserved(item.addr)) begin
              engine_acc[item.addr]--;
            end
          end
        end
      end
    end

    write_ready_seen[edge_no] = wr_req_ready;
    open_after_edge = sb.open_count();
    live_after_edge[0] = sb.live_on(0);
    live_after_edge[1] = sb.live_on(1);

    // the edge at which the logic has surely entered reset
    if (core_fall_edge >= 0 && edge_no == core_fall_edge + 5) begin
      if (core_judged) begin
        engine_core_reset();
        sb.core_reset(edge_no);
        write_ring = 0;
        if (trace_on) begin
          $display("TRACE X %0d", edge_no);
        end
      end
    end
    if (core_rise_edge >= 0 && edge_no == core_rise_edge + 6) begin
      if (rd_req_ready != 2'b11 || !wr_req_ready) begin
        fail($sformatf("edge %0d: ready %b%b%b is not high in the first cycle after the core reset ends", edge_no,
                       rd_req_ready[0], rd_req_ready[1], wr_req_ready));
      end
      core_fall_edge = -1;
      core_rise_edge = -1;
      core_resets++;
    end

    // axi samples at clk_axi edges, as the agent's clock gives them
    if (axi_edge) begin
      axi_edge_no++;
      axi_s_awready = s_axil_awready;
      axi_s_wready = s_axil_wready;
      axi_s_bvalid = s_axil_bvalid;
      axi_s_bresp = s_axil_bresp;
      axi_s_arready = s_axil_arready;
      axi_s_rvalid = s_axil_rvalid;
      axi_s_rdata = s_axil_rdata;
      axi_s_rresp = s_axil_rresp;
      aw_hs = s_axil_awvalid && s_axil_awready;
      w_hs = s_axil_wvalid && s_axil_wready;
      b_hs = s_axil_bvalid && s_axil_bready;
      ar_hs = s_axil_arvalid && s_axil_arready;
      r_hs = s_axil_rvalid && s_axil_rready;
      aw_count += int'(aw_hs);
      w_count += int'(w_hs);
      b_count += int'(b_hs);
      ar_count += int'(ar_hs);
      r_count += int'(r_hs);
      if (axi_rise_pending && s_axil_aresetn) begin
        axi_edges_after_rise++;
        if (axi_edges_after_rise <= 2 && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} != 0) begin
          fail($sformatf("axi edge %0d after s_axil_aresetn rose: register file still in reset but awready %b wready %b bvalid %b arready %b rvalid %b",
                         axi_edges_after_rise, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
        end
        if (axi_edges_after_rise == 4) begin
          if (axi_expect_idle_ready && !(s_axil_awready && s_axil_wready)) begin
            fail("awready and wready are not high in the first clk_axi cycle after the AXI4-Lite reset ends");
          end
          axi_rise_pending = 0;
          axi_judged = 1;
          response_known = 1;
          held_bresp = '0;
          held_rresp = '0;
          held_rdata = '0;
        end
      end

      // response fields hold while their valid is low, and are 0 from the reset until the first response
      if (response_known && !s_axil_bvalid && s_axil_bresp !== held_bresp) begin
        fail($sformatf("axi edge %0d: bresp %b with bvalid low, expected %b held", axi_edge_no, s_axil_bresp, held_bresp));
      end
      if (response_known && !s_axil_rvalid && {s_axil_rresp, s_axil_rdata} !== {held_rresp, held_rdata}) begin
        fail($sformatf("axi edge %0d: rresp %b rdata %08h with rvalid low, expected %b %08h held", axi_edge_no, s_axil_rresp,
                       s_axil_rdata, held_rresp, held_rdata));
      end
      if (s_axil_bvalid) begin
        held_bresp = s_axil_bresp;
      end
      if (s_axil_rvalid) begin
        held_rresp = s_axil_rresp;
        held_rdata = s_axil_rdata;
      end

      // A write is performed at the edge that raises bvalid, and a STATUS read returns WRITE_ERROR as
      // it stands after the edge of its address handshake. The samples here are those before this
      // edge, so a rise seen now happened at the previous edge. Nothing is judged before the first
      // AXI4-Lite reset has acted, since the register file starts in an unknown state.
      if (!s_axil_aresetn || !axi_judged) begin
        write_error = 0;
        bvalid_before = 0;
        rvalid_before = 0;
        status_read_edge = -1;
      end else begin
        if (axi_s_bvalid && (axi_s_awready || axi_s_wready)) begin
          fail($sformatf("axi edge %0d: awready %b wready %b while bvalid waits for bready", axi_edge_no - 1, axi_s_awready,
                         axi_s_wready));
        end
        if (axi_s_bvalid && !bvalid_before) begin
          if (axi_s_bresp !== write_response(written_addr)) begin
            fail($sformatf("axi edge %0d: write of %03h strobes %b answered with bresp %0d, expected %0d", axi_edge_no - 1,
                           written_addr, written_strobes, axi_s_bresp, write_response(written_addr)));
          end
          if (write_response(written_addr) == SLVERR) begin
            write_error = release_1_3;
          end else if (written_addr[11:2] == REG_CLEAR[11:2] && written_data[0] && written_strobes[0]) begin
            write_error = 0;
          end
        end
        write_error_after[axi_edge_no - 1] = write_error;
        if (write_error_after.exists(axi_edge_no - 16)) begin
          write_error_after.delete(axi_edge_no - 16);
        end
        if (axi_s_rvalid && !rvalid_before && status_read_edge >= 0) begin
          if (axi_s_rdata[2] !== write_error_after[status_read_edge]) begin
            fail($sformatf("axi edge %0d: STATUS read at edge %0d returned WRITE_ERROR %b, expected %b", axi_edge_no - 1,
                           status_read_edge, axi_s_rdata[2], write_error_after[status_read_edge]));
          end
          status_read_edge = -1;
        end
        if (ar_hs) begin
          status_read_edge = s_axil_araddr[11:2] == REG_STATUS[11:2] ? axi_edge_no : -1;
        end
        if (aw_hs) begin
          written_addr = s_axil_awaddr;
        end
        if (w_hs) begin
          written_data = s_axil_wdata;
          written_strobes = s_axil_wstrb;
        end
        bvalid_before = axi_s_bvalid;
        rvalid_before = axi_s_rvalid;
      end
    end else begin
      aw_hs = 0;
      w_hs = 0;
      b_hs = 0;
      ar_hs = 0;
      r_hs = 0;
    end
    if (!s_axil_aresetn && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} != 0) begin
      fail($sformatf("edge %0d: AXI4-Lite output high while s_axil_aresetn is low", edge_no));
    end
  end

  // outputs change only at their clock's edges
  typedef logic [40:0] axi_view_t;

  function automatic axi_view_t axi_view();
    return {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata,
            s_axil_rresp};
  endfunction

  initial begin : edge_checker
    logic [2+2+2*TAG_W+2*DATA_W:0] core_after;
    axi_view_t axi_after;
    axi_view_t axi_before;
    int toggles_after;
    int toggles_before;
    bit next_is_axi;
    bit have_before;
    wait (configured);
    have_before = 0;
    forever begin
      @(posedge clk);
      #(delta);
      if (timing_checks && have_before && !next_is_axi && toggles_before == aresetn_toggles && axi_judged &&
          axi_view() != axi_before) begin
        fail($sformatf("edge %0d: an AXI4-Lite output changed at a clk edge that is not a clk_axi edge", edge_no));
      end
      core_after = {rd_req_ready, wr_req_ready, rd_rsp_valid, rd_rsp_tag[0], rd_rsp_tag[1], rd_rsp_data[0], rd_rsp_data[1]};
      axi_after = axi_view();
      toggles_after = aresetn_toggles;
      #(period - 2 * delta);
      if (timing_checks && core_judged &&
          {rd_req_ready, wr_req_ready, rd_rsp_valid, rd_rsp_tag[0], rd_rsp_tag[1], rd_rsp_data[0], rd_rsp_data[1]} != core_after) begin
        fail($sformatf("between edges %0d and %0d: a core output changed away from a clk edge (ready %b%b%b rsp_valid %b, rst_n %b)",
                       edge_no, edge_no + 1, rd_req_ready[0], rd_req_ready[1], wr_req_ready, rd_rsp_valid, rst_n));
      end
      if (timing_checks && axi_judged && toggles_after == aresetn_toggles && axi_view() != axi_after) begin
        fail($sformatf("between edges %0d and %0d: an AXI4-Lite output changed away from a clock edge", edge_no, edge_no + 1));
      end
      axi_before = axi_view();
      toggles_before = aresetn_toggles;
      next_is_axi = axil_phase;
      have_before = 1;
    end
  end

  // test steps, kept out of the processes so that the simulator compiles each on its own
  class steps;

  // time steps
  task tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(eighth);
    end
  endtask

  task axi_edge_wait();
    do begin
      @(posedge clk);
      #(quarter);
    end while (!axi_edge);
  endtask

  // a time inside the cycle, away from both edges
  task to_random_phase();
    realtime offset = period * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
    @(posedge clk);
    #(offset);
  endtask

  task wait_drained(int limit, string what, bit all_reads = 0);
    int waited = 0;
    while (rd_queue[0].size() != 0 || rd_queue[1].size() != 0 || wr_queue.size() != 0 ||
           (all_reads ? sb.live.size() : sb.resolved_in_flight()) != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d rd0, %0d rd1, %0d write requests queued and %0d reads unreturned after %0d cycles", what,
                       rd_queue[0].size(), rd_queue[1].size(), wr_queue.size(), sb.live.size(), limit));
        break;
      end
    end
  endtask

  // resets
  task core_reset_pulse(int cycles);
    to_random_phase();
    rst_n = 0;
    core_fall_edge = edge_no;
    last_core_fall = edge_no;
    core_rise_edge = -1;
    #(cycles * period);
    rst_n = 1;
    core_rise_edge = edge_no;
  endtask

  task axi_reset_fall();
    s_axil_aresetn = 0;
    response_known = 0;
    count_en = 1;
    aresetn_toggles++;
    axi_resets++;
    axi_rise_pending = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    #(delta);
    if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} != 0) begin
      fail("AXI4-Lite ready or valid output not forced low by s_axil_aresetn");
    end
  endtask

  task axi_reset_rise();
    s_axil_aresetn = 1;
    aresetn_toggles++;
    axi_rise_edge = axi_edge_no;
    axi_rise_pending = 1;
    axi_edges_after_rise = 0;
  endtask

  task axi_reset_pulse(int cycles);
    to_random_phase();
    axi_reset_fall();
    #(cycles * period - delta);
    axi_reset_rise();
  endtask

  // both resets from power-up, held longer than either minimum
  task power_up_reset(int core_cycles = 12, int axi_cycles = 12);
    rst_n = 0;
    core_fall_edge = 0;
    axi_resets++;
    fork
      begin
        #(core_cycles * period);
        rst_n = 1;
        core_rise_edge = edge_no;
      end
      begin
        #(axi_cycles * period);
        axi_reset_rise();
      end
    join
    wait (core_fall_edge < 0 && !axi_rise_pending);
    tick();
    timing_checks = 1;
  endtask

  // axi4-lite agent, clocked by the edges that axil_phase selects
  task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done,
                          input int rready_delay, output int address_edge, output int address_axi_edge);
    int waited = 0;
    int resets = axi_resets;
    int handshake;
    bit seen = 0;
    done = 0;
    data = '0;
    resp = '0;
    address_edge = -1;
    address_axi_edge = -1;
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    forever begin
      axi_edge_wait();
      if (axi_resets != resets) begin
        return;
      end
      if (ar_hs) begin
        break;
      end
      if (++waited > 40) begin
        fail($sformatf("AXI4-Lite read of %03h: arready never rose", addr));
        s_axil_arvalid = 0;
        return;
      end
    end
    handshake = axi_edge_no;
    address_edge = edge_no;
    address_axi_edge = axi_edge_no;
    s_axil_arvalid = 0;
    s_axil_araddr = 12'(random32());
    s_axil_rready = rready_delay == 0;
    waited = 0;
    forever begin
      axi_edge_wait();
      if (axi_resets != resets) begin
        return;
      end
      if (axi_s_rvalid) begin
        if (!seen && axi_edge_no != handshake + 2) begin
          fail($sformatf("AXI4-Lite read of %03h: rvalid rose %0d clk_axi edges after the address handshake, not at the next edge",
                         addr, axi_edge_no - handshake - 1));
        end
        if (seen && (axi_s_rdata != data || axi_s_rresp != resp)) begin
          fail("AXI4-Lite read data changed while rvalid was high and rready low");
        end
        seen = 1;
        data = axi_s_rdata;
        resp = axi_s_rresp;
        if (r_hs) begin
          break;
        end
      end else if (seen) begin
        fail("AXI4-Lite rvalid fell before rready");
      end
      waited++;
      if (waited >= rready_delay) begin
        s_axil_rready = 1;
      end
      if (waited > 40 + rready_delay) begin
        fail($sformatf("AXI4-Lite read of %03h: no response", addr));
        s_axil_rready = 0;
        return;
      end
    end
    s_axil_rready = 0;
    done = 1;
  endtask

  task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes, input int order,
                           output logic [1:0] resp, output bit done, output int accepted_edge, input int bready_delay,
                           input int second_delay);
    int waited = 0;
    int resets = axi_resets;
    int both;
    bit aw_done = 0;
    bit w_done = 0;
    bit seen = 0;
    done = 0;
    accepted_edge = -1;
    resp = '0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = order != W_FIRST;
    s_axil_wvalid = order != AW_FIRST;
    forever begin
      axi_edge_wait();
      if (axi_resets != resets) begin
        return;
      end
      if (aw_hs) begin
        aw_done = 1;
        s_axil_awvalid = 0;
        s_axil_awaddr = 12'(random32());
      end
      if (w_hs) begin
        w_done = 1;
        s_axil_wvalid = 0;
        s_axil_wdata = random32();
      end
      if (aw_done && w_done) begin
        break;
      end
      if (order == AW_FIRST && aw_done && !s_axil_wvalid && waited >= second_delay) begin
        s_axil_wvalid = 1;
      end
      if (order == W_FIRST && w_done && !s_axil_awvalid && waited >= second_delay) begin
        s_axil_awvalid = 1;
      end
      if (++waited > 40 + second_delay) begin
        fail($sformatf("AXI4-Lite write of %03h: address or data never accepted", addr));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
    end
    both = axi_edge_no;
    accepted_edge = axi_edge_no;
    s_axil_bready = bready_delay == 0;
    waited = 0;
    forever begin
      axi_edge_wait();
      if (axi_resets != resets) begin
        return;
      end
      if (axi_s_bvalid) begin
        if (!seen && axi_edge_no != both + 2) begin
          fail($sformatf("AXI4-Lite write of %03h: bvalid rose %0d clk_axi edges after both handshakes, not at the next edge",
                         addr, axi_edge_no - both - 1));
        end
        if (seen && axi_s_bresp != resp) begin
          fail("AXI4-Lite bresp changed while bvalid was high");
        end
        seen = 1;
        resp = axi_s_bresp;
        if (b_hs) begin
          break;
        end
      end else if (seen) begin
        fail("AXI4-Lite bvalid fell before bready");
      end
      waited++;
      if (waited >= bready_delay) begin
        s_axil_bready = 1;
      end
      if (waited > 40 + bready_delay) begin
        fail($sformatf("AXI4-Lite write of %03h: no response", addr));
        s_axil_bready = 0;
        return;
      end
    end
    s_axil_bready = 0;
    done = 1;
    axi_edge_wait();
    if (axi_resets == resets && !(axi_s_awready && axi_s_wready)) begin
      fail("awready and wready did not rise again after the write response was accepted");
    end
  endtask

  task reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobes = 4'hF, int order = TOGETHER,
                           logic [1:0] expected = OKAY);
    logic [1:0] resp;
    bit done;
    int accepted_edge;
    axi_write(addr, data, strobes, order, resp, done, accepted_edge, 0, 0);
    if (done && resp != expected) begin
      fail($sformatf("AXI4-Lite write of %03h: bresp %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task reg_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    bit done;
    int address_edge;
    int address_axi_edge;
    axi_read(addr, data, resp, done, 0, address_edge, address_axi_edge);
    last_read_axi_edge = address_axi_edge;
    if (done && resp != expected) begin
      fail($sformatf("AXI4-Lite read of %03h: rresp %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task reg_expect(logic [11:0] addr, logic [31:0] expected, logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    reg_read(addr, data, expected_resp);

    // the monitor judges WRITE_ERROR on every STATUS read
    if (addr[11:2] == REG_STATUS[11:2] && write_error_after.exists(last_read_axi_edge)) begin
      expected[2] = write_error_after[last_read_axi_edge];
    end
    if (data !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
    end
  endtask

  task set_ctrl(logic [31:0] value);
    axi_edge_wait();
    reg_write(REG_CTRL, value);
    tick(8);
    count_en = value[1];
  endtask

  // counters through the agent
  task expect_wb_errors(int expected, string what);
    logic [31:0] data;
    axi_edge_wait();
    reg_read(REG_WB_ERRORS, data);
    if (data != 32'(expected)) begin
      fail($sformatf("%s: WB_ERRORS reads %0d, expected %0d", what, data, expected));
    end
  endtask

  task bogus_write_backs(int count);
    int target = bogus_accepted + count;
    int waited = 0;
    for (int i = 0; i < count; i++) begin
      int addr;
      bit in_pool;
      do begin
        addr = random_below(ADDRESSES);
        in_pool = 0;
        foreach (pool[j]) begin
          in_pool |= pool[j] == addr;
        end
      end while (in_pool || sb.reserved(addr) || engine_reserved(addr));
      push_write(addr, random_vector(), 1, 0, 1);
    end
    while (bogus_accepted < target) begin
      tick();
      if (++waited > 300) begin
        fail("write-backs without reservation were not accepted");
        break;
      end
    end
    tick(12);
  endtask

  task finish_test();
    wait_drained(3000, "end of test", 1);
    tick(20);
    if (sb.live.size() != 0) begin
      fail($sformatf("%0d accepted reads never returned", sb.live.size()));
    end
    $display("reads %0d (%0d accumulation, %0d held), writes %0d (%0d without reservation), responses %0d", sb.read_count,
             sb.acc_reads, sb.held_reads, sb.write_count, sb.wb_errors_seen, sb.responses);
    $display("core resets %0d, AXI4-Lite resets %0d, edges %0d", core_resets, axi_resets, edge_no);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  `include "ukiah_ls_tests.svh"

  endclass

  steps run;

  initial begin
    wait (configured);
    run = new();
    case (test_name)
      "workload": run.test_workload();
      "ordering": run.test_ordering();
      "random": run.test_random();
      "registers": begin
        run.test_registers();
        if (release_1_3) begin
          run.write_map();
          run.write_error_timing();
          run.write_error_resets();
        end
      end
      "core_reset": run.test_core_reset();
      "axi_reset": run.test_axi_reset();
      "reset_min_core": run.test_reset_min(0);
      "reset_min_axi": run.test_reset_min(1);
      "reset_min_both": run.test_reset_min(2);
      "reset_transfer": run.test_reset_transfer();
      "forwarding": run.test_forwarding();
      "write_map": run.test_write_map();
      "write_error": run.test_write_error();
      "write_error_resets": run.test_write_error_resets();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    run.finish_test();
  end

endmodule
