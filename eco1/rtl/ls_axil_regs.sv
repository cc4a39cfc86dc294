// generated from eco/eco1_rtl.patch by make eco1-sources, do not edit
module ls_axil_regs
  import ls_pkg::*;
(
  input  logic clk_axi,
  input  logic reset,
  input  logic s_axil_aresetn,
  input  logic scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  output logic gate_enable,
  output logic count_enable,
  output logic clear,

  input  logic core_reset,
  input  logic busy,
  input  logic [31:0] rd0_conflict_count,
  input  logic [31:0] rd1_conflict_count,
  input  logic [31:0] wr_conflict_count,
  input  logic [31:0] hold_count,
  input  logic [31:0] wb_error_count
);

  localparam logic [1:0] CTRL_RESET = 2'b11;

  logic aw_ready;
  logic w_ready;
  logic aw_accept;
  logic w_accept;
  logic aw_held;
  logic w_held;
  logic perform;
  logic write_ctrl;
  logic write_clear;
  logic write_error;
  logic [1:0] write_bits;
  logic write_strobe;
  logic bvalid_q;
  logic bresp_error;
  logic write_error_flag;
  logic [1:0] ctrl;

  logic ar_ready;
  logic ar_accept;
  logic read_pending;
  logic [3:0] read_index;
  logic read_error;
  logic [31:0] read_value;
  logic rdata_clk;
  logic rvalid_q;
  logic rresp_error;

  // write channels
  assign aw_ready = !aw_held && !bvalid_q && !reset;
  assign w_ready = !w_held && !bvalid_q && !reset;
  assign aw_accept = s_axil_awvalid && aw_ready;
  assign w_accept = s_axil_wvalid && w_ready;
  assign perform = aw_held && w_held;

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      aw_held <= aw_accept || (aw_held && !perform);
      w_held <= w_accept || (w_held && !perform);
      bvalid_q <= perform || (bvalid_q && !s_axil_bready);
      if (perform) begin
        bresp_error <= write_error;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_accept) begin
      write_ctrl <= s_axil_awaddr[11:2] == REG_CTRL[11:2];
      write_clear <= s_axil_awaddr[11:2] == REG_CLEAR[11:2];
      // Only CTRL and CLEAR take writes; every other offset answers SLVERR, whatever the strobes.
      write_error <= s_axil_awaddr[11:2] != REG_CTRL[11:2] && s_axil_awaddr[11:2] != REG_CLEAR[11:2];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (w_accept) begin
      write_bits <= s_axil_wdata[1:0];
      write_strobe <= s_axil_wstrb[0];
    end
  end

  // control and clear
  always_ff @(posedge clk_axi) begin
    if (reset) begin
      ctrl <= CTRL_RESET;
      clear <= 1'b0;
    end else begin
      if (perform && write_ctrl && write_strobe) begin
        ctrl <= write_bits;
      end
      clear <= perform && write_clear && write_strobe && write_bits[0];
    end
  end

  // STATUS.WRITE_ERROR: set by a write answered with SLVERR, cleared by a write of 1 to CLEAR bit 0 and by the
  // AXI4-Lite reset. Set and clear never meet, since writes are performed one at a time.
  always_ff @(posedge clk_axi) begin
    if (reset) begin
      write_error_flag <= 1'b0;
    end else if (perform && write_error) begin
      write_error_flag <= 1'b1;
    end else if (perform && write_clear && write_strobe && write_bits[0]) begin
      write_error_flag <= 1'b0;
    end
  end

  assign gate_enable = ctrl[0];
  assign count_enable = ctrl[1];

  // read channels
  assign ar_ready = !read_pending && !rvalid_q && !reset;
  assign ar_accept = s_axil_arvalid && ar_ready;

  always_ff @(posedge clk_axi) begin
    if (ar_accept) begin
      read_index <= s_axil_araddr[5:2];
      read_error <= s_axil_araddr[11:2] > REG_WB_ERRORS[11:2];
    end
  end

  // Status and counters come from the core domain unsynchronized. clk_axi is derived
  // from clk, so these are timed paths of one core period.
  always_comb begin
    case (read_index)
      REG_ID[5:2]: read_value = ID_VALUE;
      REG_CTRL[5:2]: read_value = {30'd0, ctrl};
      REG_STATUS[5:2]: read_value = {29'd0, write_error_flag, busy, core_reset};
      REG_RD0_CONFLICT[5:2]: read_value = rd0_conflict_count;
      REG_RD1_CONFLICT[5:2]: read_value = rd1_conflict_count;
      REG_WR_CONFLICT[5:2]: read_value = wr_conflict_count;
      REG_HOLD_CYCLES[5:2]: read_value = hold_count;
      REG_WB_ERRORS[5:2]: read_value = wb_error_count;
      default: read_value = '0;
    endcase
    if (read_error) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      read_pending <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      read_pending <= ar_accept;
      rvalid_q <= read_pending || (rvalid_q && !s_axil_rready);
      if (read_pending) begin
        rresp_error <= read_error;
      end
    end
  end

  ls_clock_gate u_rdata_gate (
    .clk(clk_axi),
    .en(read_pending || reset),
    .test_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  // port outputs
  // The raw reset pin forces ready and valid low at once, before the synchronized
  // reset reaches these registers.
  assign s_axil_awready = aw_ready && s_axil_aresetn;
  assign s_axil_wready = w_ready && s_axil_aresetn;
  assign s_axil_bvalid = bvalid_q && s_axil_aresetn;
  assign s_axil_bresp = {bresp_error, 1'b0};
  assign s_axil_arready = ar_ready && s_axil_aresetn;
  assign s_axil_rvalid = rvalid_q && s_axil_aresetn;
  assign s_axil_rresp = {rresp_error, 1'b0};

endmodule
