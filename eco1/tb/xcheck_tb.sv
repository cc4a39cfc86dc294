// generated from eco/eco1_bench.patch by make eco1-sources, do not edit
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ls_pkg::*;

  localparam realtime PERIOD = 1.25ns;
  localparam int START_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RESPONSE_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 400;
  localparam logic [ADDR_W-1:0] WRITE_ADDR = 11'h123;
  localparam logic [ADDR_W-1:0] OTHER_ADDR = 11'h124;
  localparam logic [TAG_W-1:0] RD0_TAG = 5'd3;
  localparam logic [TAG_W-1:0] RD1_TAG = 5'd7;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic clk;
  logic rst_n;
  logic axil_phase;
  logic s_axil_aresetn;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic rd0_req_valid;
  logic rd0_req_ready;
  logic [ADDR_W-1:0] rd0_req_addr;
  logic [TAG_W-1:0] rd0_req_tag;
  logic rd0_req_acc;
  logic rd0_rsp_valid;
  logic [TAG_W-1:0] rd0_rsp_tag;
  logic [DATA_W-1:0] rd0_rsp_data;
  logic rd1_req_valid;
  logic rd1_req_ready;
  logic [ADDR_W-1:0] rd1_req_addr;
  logic [TAG_W-1:0] rd1_req_tag;
  logic rd1_req_acc;
  logic rd1_rsp_valid;
  logic [TAG_W-1:0] rd1_rsp_tag;
  logic [DATA_W-1:0] rd1_rsp_data;
  logic wr_req_valid;
  logic wr_req_ready;
  logic [ADDR_W-1:0] wr_req_addr;
  logic [DATA_W-1:0] wr_req_data;
  logic wr_req_acc;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  ukiah_ls dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_phase(axil_phase),
    .s_axil_aresetn(s_axil_aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd0_req_valid(rd0_req_valid),
    .rd0_req_ready(rd0_req_ready),
    .rd0_req_addr(rd0_req_addr),
    .rd0_req_tag(rd0_req_tag),
    .rd0_req_acc(rd0_req_acc),
    .rd0_rsp_valid(rd0_rsp_valid),
    .rd0_rsp_tag(rd0_rsp_tag),
    .rd0_rsp_data(rd0_rsp_data),
    .rd1_req_valid(rd1_req_valid),
    .rd1_req_ready(rd1_req_ready),
    .rd1_req_addr(rd1_req_addr),
    .rd1_req_tag(rd1_req_tag),
    .rd1_req_acc(rd1_req_acc),
    .rd1_rsp_valid(rd1_rsp_valid),
    .rd1_rsp_tag(rd1_rsp_tag),
    .rd1_rsp_data(rd1_rsp_data),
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

  int errors = 0;
  int cycle = -1;
  int core_fall;
  int core_rise;
  int axi_fall;
  int axi_rise;
  logic [DATA_W-1:0] write_data;
  int rd0_responses = 0;
  int rd1_responses = 0;
  int write_accepted = -1;
  int rd0_returned = -1;
  int rd1_returned = -1;
  int registers_read = 0;
  bit axi_edge;

  // outputs at the edge that ended the last cycle, as read at its falling edge
  bit rd0_req_ready_at_edge;
  bit rd1_req_ready_at_edge;
  bit wr_req_ready_at_edge;
  bit awready_at_edge;
  bit wready_at_edge;
  bit bvalid_at_edge;
  bit arready_at_edge;
  bit rvalid_at_edge;
  logic [1:0] bresp_at_edge;
  logic [1:0] rresp_at_edge;
  logic [31:0] rdata_at_edge;

  function automatic void fail(string what);
    errors++;
    $display("XCHECK FAIL cycle %0d: %s", cycle, what);
  endfunction

  // clock, with axil_phase alternating from the start a quarter period after each edge
  initial begin
    clk = 0;
    axil_phase = 0;
    forever begin
      #(PERIOD / 2) clk = 1;
      #(PERIOD / 4) axil_phase = !axil_phase;
      #(PERIOD / 4) clk = 0;
    end
  end

  // cycle n runs from rising edge n to edge n + 1; inputs change an eighth of a period into it
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 8);
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target) begin
      next_cycle();
    end
  endtask

  task automatic next_axi_cycle();
    do begin
      next_cycle();
    end while (!axi_edge);
  endtask

  // outputs, read at the falling edge when every output of the cycle is settled
  always @(negedge clk) begin
    bit core_held;
    bit core_known;
    bit axi_known;
    core_held = cycle > core_fall + CORE_RESET_CYCLES && cycle < core_rise + CORE_RESET_CYCLES;
    core_known = cycle > core_fall + CORE_RESET_CYCLES;
    axi_known = cycle >= axi_fall;

    if (core_known && $isunknown({rd0_req_ready, rd1_req_ready, wr_req_ready, rd0_rsp_valid, rd1_rsp_valid})) begin
      fail($sformatf("core ready or valid unknown: ready %b%b%b, rsp_valid %b%b", rd0_req_ready, rd1_req_ready,
                     wr_req_ready, rd0_rsp_valid, rd1_rsp_valid));
    end
    if (core_held && (rd0_req_ready || rd1_req_ready || wr_req_ready || rd0_rsp_valid || rd1_rsp_valid)) begin
      fail("a core ready or valid is high while the core logic is in reset");
    end
    if (cycle >= core_rise + CORE_RESET_CYCLES + 1 && $isunknown({rd0_rsp_tag, rd1_rsp_tag})) begin
      fail($sformatf("response tag unknown after reset: %b %b", rd0_rsp_tag, rd1_rsp_tag));
    end

    if (axi_known && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      fail($sformatf("AXI4-Lite ready or valid unknown: aw %b w %b b %b ar %b r %b", s_axil_awready, s_axil_wready,
                     s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
    if (cycle >= axi_fall && cycle < axi_rise &&
        (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)) begin
      fail("an AXI4-Lite ready or valid is high while s_axil_aresetn is low");
    end
    if (cycle >= axi_rise && $isunknown({s_axil_bresp, s_axil_rresp})) begin
      fail($sformatf("AXI4-Lite response unknown after reset: bresp %b rresp %b", s_axil_bresp, s_axil_rresp));
    end

    if (rd0_rsp_valid === 1'b1) begin
      rd0_responses++;
      rd0_returned = cycle;
      if (rd0_rsp_tag !== RD0_TAG || rd0_rsp_data !== write_data) begin
        fail($sformatf("rd0 response tag %0d data %h, expected tag %0d and the written data", rd0_rsp_tag,
                       rd0_rsp_data[31:0], RD0_TAG));
      end
    end
    if (rd1_rsp_valid === 1'b1) begin
      rd1_responses++;
      rd1_returned = cycle;
      if (rd1_rsp_tag !== RD1_TAG) begin
        fail($sformatf("rd1 response tag %0d, expected %0d", rd1_rsp_tag, RD1_TAG));
      end
    end
  end

  // A clk_axi edge ends each cycle in which axil_phase is high.
  always @(posedge clk) begin
    cycle++;
    axi_edge = axil_phase;
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "XCHECK FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    end
  end

  // core requests: a write and a read of another bank waiting for the first cycle after
  // reset, then a read of the written address
  task automatic core_traffic();
    write_data = {8{32'hC0DE_0000 + 32'(cycle)}};
    wait_cycle(core_rise + CORE_RESET_CYCLES - 1);
    wr_req_valid = 1;
    wr_req_addr = WRITE_ADDR;
    wr_req_data = write_data;
    wr_req_acc = 0;
    rd1_req_valid = 1;
    rd1_req_addr = OTHER_ADDR;
    rd1_req_tag = RD1_TAG;
    rd1_req_acc = 0;
    while (wr_req_valid || rd1_req_valid) begin
      next_cycle();
      if (wr_req_valid && wr_req_ready_at_edge) begin
        write_accepted = cycle - 1;
        wr_req_valid = 0;
        wr_req_data = 'x;
        wr_req_addr = 'x;
      end
      if (rd1_req_valid && rd1_req_ready_at_edge) begin
        rd1_req_valid = 0;
        rd1_req_addr = 'x;
        rd1_req_tag = 'x;
      end
    end
    rd0_req_valid = 1;
    rd0_req_addr = WRITE_ADDR;
    rd0_req_tag = RD0_TAG;
    rd0_req_acc = 0;
    do begin
      next_cycle();
    end while (!rd0_req_ready_at_edge);
    rd0_req_valid = 0;
    rd0_req_addr = 'x;
    rd0_req_tag = 'x;
    repeat (RESPONSE_CYCLES) begin
      next_cycle();
    end
    if (write_accepted > core_rise + CORE_RESET_CYCLES + 1) begin
      fail($sformatf("the write waiting since before the end of reset was accepted in cycle %0d", write_accepted));
    end
    if (rd0_responses != 1 || rd1_responses != 1) begin
      fail($sformatf("%0d rd0 and %0d rd1 responses, expected one each", rd0_responses, rd1_responses));
    end
  endtask

  always @(negedge clk) begin
    rd0_req_ready_at_edge <= rd0_req_ready === 1'b1;
    rd1_req_ready_at_edge <= rd1_req_ready === 1'b1;
    wr_req_ready_at_edge <= wr_req_ready === 1'b1;
  end

  always @(negedge clk) begin
    if (axil_phase) begin
      awready_at_edge <= s_axil_awready === 1'b1;
      wready_at_edge <= s_axil_wready === 1'b1;
      bvalid_at_edge <= s_axil_bvalid === 1'b1;
      arready_at_edge <= s_axil_arready === 1'b1;
      rvalid_at_edge <= s_axil_rvalid === 1'b1;
      bresp_at_edge <= s_axil_bresp;
      rresp_at_edge <= s_axil_rresp;
      rdata_at_edge <= s_axil_rdata;
    end
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    int waited = 0;
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      next_axi_cycle();
      if (awready_at_edge) begin
        s_axil_awvalid = 0;
        s_axil_awaddr = 'x;
      end
      if (wready_at_edge) begin
        s_axil_wvalid = 0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    end
    do begin
      next_axi_cycle();
      waited++;
    end while (!bvalid_at_edge && waited < RESPONSE_CYCLES);
    s_axil_bready = 0;
    if (!bvalid_at_edge || bresp_at_edge !== expected) begin
      fail($sformatf("write of %03h: bvalid %b bresp %b, expected %b", address, bvalid_at_edge, bresp_at_edge,
                     expected));
    end
  endtask

  task automatic axi_read(logic [11:0] address, logic [1:0] expected, output logic [31:0] data);
    int waited = 0;
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    s_axil_rready = 1;
    do begin
      next_axi_cycle();
    end while (!arready_at_edge);
    s_axil_arvalid = 0;
    s_axil_araddr = 'x;
    do begin
      next_axi_cycle();
      waited++;
    end while (!rvalid_at_edge && waited < RESPONSE_CYCLES);
    s_axil_rready = 0;
    data = rdata_at_edge;
    registers_read++;
    if (!rvalid_at_edge || rresp_at_edge !== expected || $isunknown(data)) begin
      fail($sformatf("read of %03h: rvalid %b rresp %b rdata %h, expected rresp %b and known data", address,
                     rvalid_at_edge, rresp_at_edge, data, expected));
    end
  endtask

  // registers: every offset reads known data, which shows the internal state behind it
  task automatic axi_traffic();
    logic [31:0] value;
    wait_cycle(axi_rise);
    axi_write(REG_CTRL, 32'h3, OKAY);
    axi_read(REG_ID, OKAY, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h", value));
    end
    axi_read(REG_CTRL, OKAY, value);
    if (value !== 32'h3) begin
      fail($sformatf("CTRL reads %h after writing 3", value));
    end
    for (logic [11:0] offset = REG_STATUS; offset <= REG_WB_ERRORS; offset += 4) begin
      axi_read(offset, OKAY, value);
      if (offset == REG_STATUS && value[2] !== 1'b0) begin
        fail($sformatf("STATUS bit 2 reads %b after both resets", value[2]));
      end
    end
    axi_read(REG_WB_ERRORS + 12'h4, SLVERR, value);
  endtask

  // STATUS.WRITE_ERROR after each reset alone, each at its minimum length
  task automatic expect_write_error(logic expected, string what);
    logic [31:0] value;
    axi_read(REG_STATUS, OKAY, value);
    if (value[2] !== expected) begin
      fail($sformatf("STATUS bit 2 reads %b %s, expected %b", value[2], what, expected));
    end
  endtask

  task automatic core_reset_alone();
    next_cycle();
    core_fall = cycle;
    core_rise = core_fall + CORE_RESET_CYCLES;
    rst_n = 0;
    wait_cycle(core_rise);
    rst_n = 1;
    wait_cycle(core_rise + CORE_RESET_CYCLES + 2);
  endtask

  task automatic axi_reset_alone();
    next_cycle();
    axi_fall = cycle;
    axi_rise = axi_fall + AXI_RESET_CYCLES;
    s_axil_aresetn = 0;
    wait_cycle(axi_rise);
    s_axil_aresetn = 1;
  endtask

  task automatic write_error_resets();
    core_reset_alone();
    expect_write_error(0, "after the core reset alone");
    axi_write(REG_ID, 32'h0, SLVERR);
    expect_write_error(1, "after a refused write");
    core_reset_alone();
    expect_write_error(1, "after a refused write and the core reset alone");
    axi_reset_alone();
    expect_write_error(0, "after the AXI4-Lite reset alone");
  endtask

  initial begin
    core_fall = START_CYCLES;
    core_rise = core_fall + CORE_RESET_CYCLES;
    axi_fall = START_CYCLES;
    axi_rise = axi_fall + AXI_RESET_CYCLES;

    // every input unknown except the clock, the phase and the handshake valids
    rst_n = 1'bx;
    s_axil_aresetn = 1'bx;
    scan_en = 0;
    scan_in = 'x;
    rd0_req_valid = 0;
    rd0_req_addr = 'x;
    rd0_req_tag = 'x;
    rd0_req_acc = 'x;
    rd1_req_valid = 0;
    rd1_req_addr = 'x;
    rd1_req_tag = 'x;
    rd1_req_acc = 'x;
    wr_req_valid = 0;
    wr_req_addr = 'x;
    wr_req_data = 'x;
    wr_req_acc = 'x;
    s_axil_awvalid = 0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = 'x;
    s_axil_rready = 0;

    // both resets together, each for its minimum length
    wait_cycle(core_fall);
    rst_n = 0;
    s_axil_aresetn = 0;
    wait_cycle(core_rise);
    rst_n = 1;
    wait_cycle(axi_rise);
    s_axil_aresetn = 1;

    fork
      core_traffic();
      axi_traffic();
    join
    write_error_resets();
    next_cycle();
    $display("XCHECK core reset cycles %0d to %0d, AXI4-Lite reset cycles %0d to %0d", core_fall, core_rise - 1,
             axi_fall, axi_rise - 1);
    $display("XCHECK write accepted in cycle %0d, rd0 response in cycle %0d, rd1 response in cycle %0d",
             write_accepted, rd0_returned, rd1_returned);
    $display("XCHECK %0d registers read, last cycle %0d", registers_read, cycle);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
