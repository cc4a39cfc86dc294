// generated from eco/forwarding.patch by make final-rtl, do not edit
module ls_sched
  import ls_pkg::*;
(
  input  logic clk,
  input  logic rst_in,

  input  logic scan_en,
  input  logic [SCHED_CHAINS-1:0] scan_in,
  output logic [SCHED_CHAINS-1:0] scan_out,

  input  logic rd0_req_valid,
  output logic rd0_req_ready,
  input  logic [ADDR_W-1:0] rd0_req_addr,
  input  logic [TAG_W-1:0] rd0_req_tag,
  input  logic rd0_req_acc,
  output logic rd0_rsp_valid,
  output logic [TAG_W-1:0] rd0_rsp_tag,
  output logic [DATA_W-1:0] rd0_rsp_data,

  input  logic rd1_req_valid,
  output logic rd1_req_ready,
  input  logic [ADDR_W-1:0] rd1_req_addr,
  input  logic [TAG_W-1:0] rd1_req_tag,
  input  logic rd1_req_acc,
  output logic rd1_rsp_valid,
  output logic [TAG_W-1:0] rd1_rsp_tag,
  output logic [DATA_W-1:0] rd1_rsp_data,

  input  logic wr_req_valid,
  output logic wr_req_ready,
  input  logic [ADDR_W-1:0] wr_req_addr,
  input  logic [DATA_W-1:0] wr_req_data,
  input  logic wr_req_acc,

  output logic iss_rd0_valid,
  output logic [ADDR_W-1:0] iss_rd0_addr,
  output logic iss_rd1_valid,
  output logic [ADDR_W-1:0] iss_rd1_addr,
  output logic iss_wr_valid,
  output logic [ADDR_W-1:0] iss_wr_addr,
  output logic [DATA_W-1:0] iss_wr_data,

  input  logic [DATA_W-1:0] ret_rd0_data,
  input  logic [DATA_W-1:0] ret_rd1_data,

  output logic evt_rd0_conflict,
  output logic evt_rd1_conflict,
  output logic evt_wr_conflict,
  output logic evt_hold,
  output logic evt_wb_error,
  output logic busy
);

  localparam int READS = 2 * RQ_DEPTH;
  localparam int READ_PLACES = 4;
  localparam int SB_W = $clog2(SB_ENTRIES);
  localparam int WQ_W = $clog2(WQ_DEPTH);

  logic rst_q;
  logic rd0_push;
  logic rd1_push;
  logic wr_push;

  logic [RQ_DEPTH-1:0] rd0_load;
  logic [RQ_DEPTH-1:0] rd1_load;
  logic [RQ_DEPTH-1:0] rd0_valid;
  logic [RQ_DEPTH-1:0] rd1_valid;
  logic [RQ_DEPTH-1:0] rd0_held;
  logic [RQ_DEPTH-1:0] rd1_held;
  logic [RQ_DEPTH-1:0] rd0_fresh_held;
  logic [RQ_DEPTH-1:0] rd1_fresh_held;
  logic [RQ_DEPTH-1:0] rd0_raw;
  logic [RQ_DEPTH-1:0] rd1_raw;
  logic [RQ_DEPTH-1:0][WQ_W-1:0] rd0_source_slot;
  logic [RQ_DEPTH-1:0][WQ_W-1:0] rd1_source_slot;
  logic [RQ_DEPTH-1:0] rd0_before_head;
  logic [RQ_DEPTH-1:0] rd1_before_head;
  logic [RQ_DEPTH-1:0][ADDR_W-1:0] rd0_addr;
  logic [RQ_DEPTH-1:0][ADDR_W-1:0] rd1_addr;
  logic [RQ_DEPTH-1:0][TAG_W-1:0] rd0_tag;
  logic [RQ_DEPTH-1:0][TAG_W-1:0] rd1_tag;
  logic rd0_full_next;
  logic rd1_full_next;

  logic rd0_new_held;
  logic [SB_W-1:0] rd0_new_holder;
  logic rd1_new_held;
  logic [SB_W-1:0] rd1_new_holder;
  logic rd0_new_raw;
  logic [WQ_W-1:0] rd0_new_raw_slot;
  logic rd1_new_raw;
  logic [WQ_W-1:0] rd1_new_raw_slot;

  logic pend_valid;
  logic [ADDR_W-1:0] pend_addr;
  logic match_found;
  logic [SB_W-1:0] match_entry;
  logic head_valid;
  logic [WQ_W-1:0] wr_count;
  logic [WQ_W-1:0] head_slot;
  logic [ADDR_W-1:0] head_addr;
  logic [DATA_W-1:0] head_data;
  logic head_load;
  logic head_wb;
  logic [SB_W-1:0] head_entry;
  logic wr_full_next;
  logic wr_empty_next;
  logic sb_room_next;
  logic retire;

  logic [READS-1:0][READS-1:0] read_older;
  logic [READS-1:0] grant;
  logic [READ_PLACES-1:0][READS-1:0] window;
  logic [READ_PLACES-1:0][ADDR_W-1:0] window_addr;
  logic [READ_PLACES-1:0][TAG_W-1:0] window_tag;
  logic [READ_PLACES-1:0] window_forward;
  logic [READ_PLACES-1:0][WQ_W-1:0] window_slot;
  logic [RQ_DEPTH-1:0] rd0_grant;
  logic [RQ_DEPTH-1:0] rd1_grant;
  logic wr_grant;
  logic rd0_granted;
  logic rd1_granted;
  logic rd0_first;
  logic rd1_first;
  logic rd0_eligible;
  logic rd1_eligible;
  logic wr_eligible;

  logic [ADDR_W-1:0] rd0_grant_addr;
  logic [ADDR_W-1:0] rd1_grant_addr;
  logic [TAG_W-1:0] rd0_grant_tag;
  logic [TAG_W-1:0] rd1_grant_tag;
  logic [TAG_W-1:0] iss_rd0_tag;
  logic [TAG_W-1:0] iss_rd1_tag;
  logic rd0_grant_forward;
  logic rd1_grant_forward;
  logic [WQ_W-1:0] rd0_grant_slot;
  logic [WQ_W-1:0] rd1_grant_slot;
  logic iss_rd0_forward;
  logic iss_rd1_forward;
  logic [WQ_W-1:0] iss_rd0_slot;
  logic [WQ_W-1:0] iss_rd1_slot;
  logic [WQ_DEPTH-1:0] rd0_forward_select;
  logic [WQ_DEPTH-1:0] rd1_forward_select;
  logic [WQ_DEPTH-1:0] rd0_forward_slots;
  logic [WQ_DEPTH-1:0] rd1_forward_slots;
  logic [DATA_W-1:0] rd0_forward_data;
  logic [DATA_W-1:0] rd1_forward_data;
  logic iss_data_gclk;
  logic rd0_in_flight;
  logic rd1_in_flight;

  assign scan_out = '0;

  // local reset stage
  always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  assign rd0_push = rd0_req_valid && rd0_req_ready;
  assign rd1_push = rd1_req_valid && rd1_req_ready;
  assign wr_push = wr_req_valid && wr_req_ready;

  // queues
  ls_rdq u_rdq0 (
    .clk(clk),
    .rst(rst_q),
    .push(rd0_push),
    .push_addr(rd0_req_addr),
    .push_tag(rd0_req_tag),
    .new_held(rd0_new_held),
    .new_holder(rd0_new_holder),
    .new_raw(rd0_new_raw),
    .new_raw_slot(rd0_new_raw_slot),
    .grant(rd0_grant),
    .granted(rd0_granted),
    .retire(retire),
    .retire_entry(head_entry),
    .write_done(wr_grant),
    .write_done_slot(head_slot),
    .write_count(wr_count),
    .load(rd0_load),
    .valid(rd0_valid),
    .held(rd0_held),
    .fresh_held(rd0_fresh_held),
    .raw(rd0_raw),
    .source_slot(rd0_source_slot),
    .before_head(rd0_before_head),
    .addr(rd0_addr),
    .tag(rd0_tag),
    .full_next(rd0_full_next)
  );

  ls_rdq u_rdq1 (
    .clk(clk),
    .rst(rst_q),
    .push(rd1_push),
    .push_addr(rd1_req_addr),
    .push_tag(rd1_req_tag),
    .new_held(rd1_new_held),
    .new_holder(rd1_new_holder),
    .new_raw(rd1_new_raw),
    .new_raw_slot(rd1_new_raw_slot),
    .grant(rd1_grant),
    .granted(rd1_granted),
    .retire(retire),
    .retire_entry(head_entry),
    .write_done(wr_grant),
    .write_done_slot(head_slot),
    .write_count(wr_count),
    .load(rd1_load),
    .valid(rd1_valid),
    .held(rd1_held),
    .fresh_held(rd1_fresh_held),
    .raw(rd1_raw),
    .source_slot(rd1_source_slot),
    .before_head(rd1_before_head),
    .addr(rd1_addr),
    .tag(rd1_tag),
    .full_next(rd1_full_next)
  );

  ls_wrq u_wrq (
    .clk(clk),
    .rst(rst_q),
    .scan_en(scan_en),
    .push(wr_push),
    .push_addr(wr_req_addr),
    .push_data(wr_req_data),
    .push_acc(wr_req_acc),
    .pop(wr_grant),
    .rd0_addr(rd0_req_addr),
    .rd1_addr(rd1_req_addr),
    .rd0_raw(rd0_new_raw),
    .rd0_raw_slot(rd0_new_raw_slot),
    .rd1_raw(rd1_new_raw),
    .rd1_raw_slot(rd1_new_raw_slot),
    .forward_slots(rd0_forward_slots | rd1_forward_slots),
    .rd0_select(rd0_forward_select),
    .rd1_select(rd1_forward_select),
    .rd0_data(rd0_forward_data),
    .rd1_data(rd1_forward_data),
    .pend_valid(pend_valid),
    .pend_addr(pend_addr),
    .match_found(match_found),
    .match_entry(match_entry),
    .head_valid(head_valid),
    .count(wr_count),
    .head_slot(head_slot),
    .head_addr(head_addr),
    .head_data(head_data),
    .head_load(head_load),
    .head_wb(head_wb),
    .head_entry(head_entry),
    .full_next(wr_full_next),
    .empty_next(wr_empty_next)
  );

  // reservations
  ls_scoreboard u_sb (
    .clk(clk),
    .rst(rst_q),
    .rd0_push(rd0_push),
    .rd0_acc(rd0_req_acc),
    .rd0_addr(rd0_req_addr),
    .rd1_push(rd1_push),
    .rd1_acc(rd1_req_acc),
    .rd1_addr(rd1_req_addr),
    .rd0_held(rd0_new_held),
    .rd0_holder(rd0_new_holder),
    .rd1_held(rd1_new_held),
    .rd1_holder(rd1_new_holder),
    .pend_valid(pend_valid),
    .pend_addr(pend_addr),
    .match_found(match_found),
    .match_entry(match_entry),
    .retire(retire),
    .retire_entry(head_entry),
    .room_next(sb_room_next)
  );

  assign retire = wr_grant && head_wb;

  // age order and arbitration
  ls_age u_age (
    .clk(clk),
    .read_load({rd1_load, rd0_load}),
    .read_older(read_older)
  );

  ls_arbiter u_arb (
    .valid({rd1_valid, rd0_valid}),
    .held({rd1_held, rd0_held}),
    .fresh_held({rd1_fresh_held, rd0_fresh_held}),
    .addr({rd1_addr, rd0_addr}),
    .read_older(read_older),
    .before_head({rd1_before_head, rd0_before_head}),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .grant(grant),
    .window(window),
    .write_grant(wr_grant),
    .rd0_granted(rd0_granted),
    .rd1_granted(rd1_granted),
    .rd0_first(rd0_first),
    .rd1_first(rd1_first),
    .rd0_eligible(rd0_eligible),
    .rd1_eligible(rd1_eligible),
    .write_eligible(wr_eligible)
  );

  assign rd0_grant = grant[RQ_DEPTH-1:0];
  assign rd1_grant = grant[READS-1:RQ_DEPTH];

  // issue registers (E1)
  // The address, tag and forward slot of each window place are selected while
  // the rounds run, so that the grant only picks one of two per port.
  always_comb begin
    for (int x = 0; x < READ_PLACES; x++) begin
      window_addr[x] = '0;
      window_tag[x] = '0;
      window_forward[x] = 1'b0;
      window_slot[x] = '0;
      for (int i = 0; i < RQ_DEPTH; i++) begin
        if (x < 2) begin
          window_addr[x] = window_addr[x] | (window[x][i] ? rd0_addr[i] : '0);
          window_tag[x] = window_tag[x] | (window[x][i] ? rd0_tag[i] : '0);
          window_forward[x] = window_forward[x] | (window[x][i] & rd0_raw[i]);
          window_slot[x] = window_slot[x] | (window[x][i] ? rd0_source_slot[i] : '0);
        end else begin
          window_addr[x] = window_addr[x] | (window[x][RQ_DEPTH+i] ? rd1_addr[i] : '0);
          window_tag[x] = window_tag[x] | (window[x][RQ_DEPTH+i] ? rd1_tag[i] : '0);
          window_forward[x] = window_forward[x] | (window[x][RQ_DEPTH+i] & rd1_raw[i]);
          window_slot[x] = window_slot[x] | (window[x][RQ_DEPTH+i] ? rd1_source_slot[i] : '0);
        end
      end
    end
  end

  assign rd0_grant_addr = rd0_first ? window_addr[0] : window_addr[1];
  assign rd1_grant_addr = rd1_first ? window_addr[2] : window_addr[3];
  assign rd0_grant_tag = rd0_first ? window_tag[0] : window_tag[1];
  assign rd1_grant_tag = rd1_first ? window_tag[2] : window_tag[3];
  assign rd0_grant_forward = rd0_first ? window_forward[0] : window_forward[1];
  assign rd1_grant_forward = rd1_first ? window_forward[2] : window_forward[3];
  assign rd0_grant_slot = rd0_first ? window_slot[0] : window_slot[1];
  assign rd1_grant_slot = rd1_first ? window_slot[2] : window_slot[3];

  // A forwarded read keeps its grant and its bank in the arbiter, but it is not
  // sent to the bank, because its data comes from the write queue.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      iss_rd0_valid <= 1'b0;
      iss_rd1_valid <= 1'b0;
      iss_wr_valid <= 1'b0;
      iss_rd0_forward <= 1'b0;
      iss_rd1_forward <= 1'b0;
    end else begin
      iss_rd0_valid <= rd0_granted && !rd0_grant_forward;
      iss_rd1_valid <= rd1_granted && !rd1_grant_forward;
      iss_wr_valid <= wr_grant;
      iss_rd0_forward <= rd0_granted && rd0_grant_forward;
      iss_rd1_forward <= rd1_granted && rd1_grant_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iss_rd0_addr <= '0;
      iss_rd0_tag <= '0;
    end else if (rd0_granted) begin
      iss_rd0_addr <= rd0_grant_addr;
      iss_rd0_tag <= rd0_grant_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iss_rd1_addr <= '0;
      iss_rd1_tag <= '0;
    end else if (rd1_granted) begin
      iss_rd1_addr <= rd1_grant_addr;
      iss_rd1_tag <= rd1_grant_tag;
    end
  end

  // The slot is read only with the forward flag, so it loads in every cycle and
  // keeps the grant off its enable.
  always_ff @(posedge clk) begin
    iss_rd0_slot <= rd0_grant_slot;
    iss_rd1_slot <= rd1_grant_slot;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iss_wr_addr <= '0;
    end else if (wr_grant) begin
      iss_wr_addr <= head_addr;
    end
  end

  ls_clock_gate u_iss_gate (
    .clk(clk),
    .en(head_load | rst_q),
    .test_en(scan_en),
    .gclk(iss_data_gclk)
  );

  always_ff @(posedge iss_data_gclk) begin
    iss_wr_data <= head_data;
  end

  // responses (E8)
  ls_rsp u_rsp0 (
    .clk(clk),
    .rst(rst_q),
    .rst_in(rst_in),
    .scan_en(scan_en),
    .issue_valid(iss_rd0_valid | iss_rd0_forward),
    .issue_tag(iss_rd0_tag),
    .issue_forward(iss_rd0_forward),
    .issue_slot(iss_rd0_slot),
    .ret_data(ret_rd0_data),
    .forward_data(rd0_forward_data),
    .forward_select(rd0_forward_select),
    .forward_slots(rd0_forward_slots),
    .rsp_valid(rd0_rsp_valid),
    .rsp_tag(rd0_rsp_tag),
    .rsp_data(rd0_rsp_data),
    .in_flight(rd0_in_flight)
  );

  ls_rsp u_rsp1 (
    .clk(clk),
    .rst(rst_q),
    .rst_in(rst_in),
    .scan_en(scan_en),
    .issue_valid(iss_rd1_valid | iss_rd1_forward),
    .issue_tag(iss_rd1_tag),
    .issue_forward(iss_rd1_forward),
    .issue_slot(iss_rd1_slot),
    .ret_data(ret_rd1_data),
    .forward_data(rd1_forward_data),
    .forward_select(rd1_forward_select),
    .forward_slots(rd1_forward_slots),
    .rsp_valid(rd1_rsp_valid),
    .rsp_tag(rd1_rsp_tag),
    .rsp_data(rd1_rsp_data),
    .in_flight(rd1_in_flight)
  );

  // Ready is loaded with 0 while rst_in is high, so it is already low in the
  // first cycle of reset and high again in the first cycle after it.
  always_ff @(posedge clk) begin
    rd0_req_ready <= !rst_in && !rd0_full_next && sb_room_next;
    rd1_req_ready <= !rst_in && !rd1_full_next && sb_room_next;
    wr_req_ready <= !rst_in && !wr_full_next;
  end

  // events and status
  always_ff @(posedge clk) begin
    if (rst_q) begin
      evt_rd0_conflict <= 1'b0;
      evt_rd1_conflict <= 1'b0;
      evt_wr_conflict <= 1'b0;
      evt_hold <= 1'b0;
      evt_wb_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      evt_rd0_conflict <= rd0_eligible && !rd0_granted;
      evt_rd1_conflict <= rd1_eligible && !rd1_granted;
      evt_wr_conflict <= wr_eligible && !wr_grant;
      evt_hold <= |(rd0_valid & (rd0_held | rd0_fresh_held)) || |(rd1_valid & (rd1_held | rd1_fresh_held));
      evt_wb_error <= pend_valid && !match_found;
      busy <= |rd0_valid || |rd1_valid || rd0_push || rd1_push || !wr_empty_next || iss_rd0_valid || iss_rd1_valid || iss_rd0_forward || iss_rd1_forward || rd0_in_flight || rd1_in_flight;
    end
  end

endmodule
