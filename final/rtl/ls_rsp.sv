// generated from eco/forwarding.patch by make final-rtl, do not edit
module ls_rsp
  import ls_pkg::*;
#(
  localparam int WQ_W = $clog2(WQ_DEPTH)
)(
  input  logic clk,
  input  logic rst,
  input  logic rst_in,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic [TAG_W-1:0] issue_tag,
  input  logic issue_forward,
  input  logic [WQ_W-1:0] issue_slot,
  input  logic [DATA_W-1:0] ret_data,
  input  logic [DATA_W-1:0] forward_data,

  output logic [WQ_DEPTH-1:0] forward_select,
  output logic [WQ_DEPTH-1:0] forward_slots,

  output logic rsp_valid,
  output logic [TAG_W-1:0] rsp_tag,
  output logic [DATA_W-1:0] rsp_data,
  output logic in_flight
);

  // The issue register is E1 and the return data comes from E7, so the line
  // holds E2 to E7 and its last stage loads the response at E8.
  localparam int STAGES = 6;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][TAG_W-1:0] stage_tag;
  logic [STAGES-2:0] stage_forward;
  logic [STAGES-2:0][WQ_W-1:0] stage_slot;
  logic data_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_tag[0] <= issue_tag;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_tag[s] <= stage_tag[s-1];
      end
    end
  end

  assign in_flight = |stage_valid[STAGES-2:0];

  // forwarded reads, E2 to E6
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_forward <= '0;
    end else begin
      stage_forward <= {stage_forward[STAGES-3:0], issue_forward};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_slot[0] <= issue_slot;
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      if (stage_valid[s-1]) begin
        stage_slot[s] <= stage_slot[s-1];
      end
    end
  end

  // The write-queue slot stays taken while a stage that still holds the read
  // after the next edge points at it, so a new write can take it only after
  // the response has loaded.
  always_comb begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      forward_slots[k] = issue_forward && issue_slot == WQ_W'(k);
      for (int s = 0; s < STAGES - 1; s++) begin
        forward_slots[k] = forward_slots[k] | (stage_forward[s] && stage_slot[s] == WQ_W'(k));
      end
    end
  end

  // slot select at E7
  always_ff @(posedge clk) begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      if (rst) begin
        forward_select[k] <= 1'b0;
      end else begin
        forward_select[k] <= stage_forward[STAGES-2] && stage_slot[STAGES-2] == WQ_W'(k);
      end
    end
  end

  // response registers
  always_ff @(posedge clk) begin
    rsp_valid <= !rst_in && stage_valid[STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tag <= '0;
    end else if (stage_valid[STAGES-1]) begin
      rsp_tag <= stage_tag[STAGES-1];
    end
  end

  ls_clock_gate u_gate (
    .clk(clk),
    .en(stage_valid[STAGES-1] | rst),
    .test_en(scan_en),
    .gclk(data_gclk)
  );

  // A forwarded read was not sent to its bank, so the return merge gives zero
  // for it and the queue's data is ORed in.
  always_ff @(posedge data_gclk) begin
    rsp_data <= ret_data | forward_data;
  end

endmodule
