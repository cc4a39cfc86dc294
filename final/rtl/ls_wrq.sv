// generated from eco/forwarding.patch by make final-rtl, do not edit
module ls_wrq
  import ls_pkg::*;
#(
  localparam int SB_W = $clog2(SB_ENTRIES),
  localparam int WQ_W = $clog2(WQ_DEPTH)
)(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic push,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [DATA_W-1:0] push_data,
  input  logic push_acc,
  input  logic pop,

  input  logic [ADDR_W-1:0] rd0_addr,
  input  logic [ADDR_W-1:0] rd1_addr,
  output logic rd0_raw,
  output logic [WQ_W-1:0] rd0_raw_slot,
  output logic rd1_raw,
  output logic [WQ_W-1:0] rd1_raw_slot,

  input  logic [WQ_DEPTH-1:0] forward_slots,
  input  logic [WQ_DEPTH-1:0] rd0_select,
  input  logic [WQ_DEPTH-1:0] rd1_select,
  output logic [DATA_W-1:0] rd0_data,
  output logic [DATA_W-1:0] rd1_data,

  output logic pend_valid,
  output logic [ADDR_W-1:0] pend_addr,
  input  logic match_found,
  input  logic [SB_W-1:0] match_entry,

  output logic head_valid,
  output logic [WQ_W-1:0] count,
  output logic [WQ_W-1:0] head_slot,
  output logic [ADDR_W-1:0] head_addr,
  output logic [DATA_W-1:0] head_data,
  output logic head_load,
  output logic head_wb,
  output logic [SB_W-1:0] head_entry,
  output logic full_next,
  output logic empty_next
);

  logic [WQ_DEPTH-1:0] valid;
  logic [WQ_DEPTH-1:0] valid_next;
  logic [WQ_DEPTH-1:0] alloc;
  logic [WQ_DEPTH-1:0] load;
  logic [WQ_DEPTH-1:0] kept;
  logic [WQ_DEPTH-1:0] head;
  logic [WQ_DEPTH-1:0] head_after;
  logic [ADDR_W-1:0] addr_at_head;
  logic [ADDR_W-1:0] addr_after_head;
  logic [WQ_DEPTH-1:0] tail;
  logic [WQ_DEPTH-1:0] tail_after;
  logic tail_forwarding;
  logic head_copied;
  logic [WQ_W-1:0] tail_slot;
  logic [WQ_DEPTH-1:0][ADDR_W-1:0] addr;
  logic [WQ_DEPTH-1:0][DATA_W-1:0] data;
  logic [WQ_DEPTH-1:0] youngest;
  logic [WQ_DEPTH-1:0] wb;
  logic [WQ_DEPTH-1:0][SB_W-1:0] entry;
  logic [WQ_DEPTH-1:0] push_same;
  logic [WQ_DEPTH-1:0] rd0_hit;
  logic [WQ_DEPTH-1:0] rd1_hit;
  logic [WQ_DEPTH-1:0] rd0_found;
  logic [WQ_DEPTH-1:0] rd1_found;
  logic [WQ_DEPTH-1:0] leaving;
  logic [WQ_DEPTH-1:0] data_gclk;
  logic [WQ_W-1:0] pend_slot;
  logic pend_head;

  // ring pointers, the head also one-hot for the selects
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      head <= WQ_DEPTH'(1);
      tail_slot <= '0;
    end else begin
      if (pop) begin
        head_slot <= (head_slot == WQ_W'(WQ_DEPTH - 1)) ? '0 : head_slot + 1'b1;
        head <= head_after;
      end
      if (push) begin
        tail_slot <= (tail_slot == WQ_W'(WQ_DEPTH - 1)) ? '0 : tail_slot + 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      tail[k] = tail_slot == WQ_W'(k);
    end
  end

  // The tail slot loads the port's address in every cycle in which it is free,
  // so only the valid bit and the data's clock gate depend on the handshake.
  assign load = tail & ~valid;
  assign alloc = push ? tail : '0;
  assign leaving = pop ? head : '0;
  assign kept = valid & ~leaving;

  always_comb begin
    if (rst) begin
      valid_next = '0;
    end else begin
      valid_next = kept | alloc;
    end
  end

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  assign head_valid = count != '0;

  // From the count, with the pop of this cycle's grant last. A slot whose
  // write has left stays taken while a read forwarded from it is in flight,
  // and the ring can't pass it, so the slot that the next write would take
  // is checked as well.
  assign tail_after = {tail[WQ_DEPTH-2:0], tail[WQ_DEPTH-1]};
  assign tail_forwarding = push ? |(tail_after & forward_slots) : |(tail & forward_slots);
  assign full_next = !rst && (tail_forwarding || (!pop && (count == WQ_W'(WQ_DEPTH) || (push && count == WQ_W'(WQ_DEPTH - 1)))));
  assign empty_next = rst || (!push && (count == '0 || (pop && count == WQ_W'(1))));

  // address and the youngest write of each address
  always_comb begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      push_same[k] = valid[k] && addr[k] == push_addr;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      if (load[k]) begin
        addr[k] <= push_addr;
        youngest[k] <= 1'b1;
      end else if (push && push_same[k]) begin
        youngest[k] <= 1'b0;
      end
    end
  end

  // Reads accepted now wait for the youngest queued write of their address.
  // Older writes of that address leave before it, so one slot is enough. The
  // compares are registered and reduced in the next cycle, so the raw outputs
  // are those of the reads accepted at the last edge.
  always_comb begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      rd0_hit[k] = valid[k] && youngest[k] && addr[k] == rd0_addr && !leaving[k];
      rd1_hit[k] = valid[k] && youngest[k] && addr[k] == rd1_addr && !leaving[k];
    end
  end

  always_ff @(posedge clk) begin
    rd0_found <= rd0_hit;
    rd1_found <= rd1_hit;
  end

  always_comb begin
    rd0_raw_slot = '0;
    rd1_raw_slot = '0;
    for (int k = 0; k < WQ_DEPTH; k++) begin
      rd0_raw_slot = rd0_raw_slot | (rd0_found[k] ? WQ_W'(k) : '0);
      rd1_raw_slot = rd1_raw_slot | (rd1_found[k] ? WQ_W'(k) : '0);
    end
  end

  assign rd0_raw = |rd0_found;
  assign rd1_raw = |rd1_found;

  // Write-backs are matched in the cycle after acceptance, against the
  // scoreboard as it stands then, which holds every older accumulation read.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= push && push_acc;
    end
  end

  always_ff @(posedge clk) begin
    pend_slot <= tail_slot;
    pend_addr <= push_addr;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WQ_DEPTH; k++) begin
      if (load[k]) begin
        wb[k] <= 1'b0;
      end else if (pend_valid && pend_slot == WQ_W'(k)) begin
        wb[k] <= match_found;
        entry[k] <= match_entry;
      end
    end
  end

  // The head's address is kept in its own register, because the arbiter
  // compares it with every read. It follows the head slot, which takes the
  // port's address while it is free, and differs from it only in the cycle
  // after a reset, while the queue is empty.
  assign head_after = {head[WQ_DEPTH-2:0], head[WQ_DEPTH-1]};

  always_comb begin
    addr_at_head = '0;
    addr_after_head = '0;
    for (int k = 0; k < WQ_DEPTH; k++) begin
      addr_at_head = addr_at_head | (head[k] ? addr[k] : '0);
      addr_after_head = addr_after_head | (head_after[k] ? addr[k] : '0);
    end
    if (|(head & load)) begin
      addr_at_head = push_addr;
    end
    if (|(head_after & load)) begin
      addr_after_head = push_addr;
    end
  end

  always_ff @(posedge clk) begin
    head_addr <= pop ? addr_after_head : addr_at_head;
  end

  // head fields, with the match of this cycle when the head is still pending
  assign pend_head = pend_valid && pend_slot == head_slot;

  always_comb begin
    head_wb = pend_head && match_found;
    head_entry = pend_head ? match_entry : '0;
    for (int k = 0; k < WQ_DEPTH; k++) begin
      head_wb = head_wb | (head[k] && !pend_head && wb[k]);
      head_entry = head_entry | (head[k] && !pend_head ? entry[k] : '0);
    end
  end

  // write data, one gated clock per slot
  for (genvar k = 0; k < WQ_DEPTH; k++) begin : g_data
    logic [DATA_W-1:0] slot_data;

    ls_clock_gate u_gate (
      .clk(clk),
      .en(alloc[k] | rst),
      .test_en(scan_en),
      .gclk(data_gclk[k])
    );

    always_ff @(posedge data_gclk[k]) begin
      slot_data <= push_data;
    end

    assign data[k] = slot_data;
  end

  // The issue register copies each head once, when it becomes head, so that
  // its clock gate is enabled from registers and not from the grant.
  always_ff @(posedge clk) begin
    if (rst || pop) begin
      head_copied <= 1'b0;
    end else if (head_valid) begin
      head_copied <= 1'b1;
    end
  end

  assign head_load = head_valid && !head_copied;

  always_comb begin
    head_data = '0;
    for (int k = 0; k < WQ_DEPTH; k++) begin
      head_data = head_data | (head[k] ? data[k] : '0);
    end
  end

  // forwarded data, selected at E7 for the response registers
  always_comb begin
    rd0_data = '0;
    rd1_data = '0;
    for (int k = 0; k < WQ_DEPTH; k++) begin
      rd0_data = rd0_data | (rd0_select[k] ? data[k] : '0);
      rd1_data = rd1_data | (rd1_select[k] ? data[k] : '0);
    end
  end

endmodule
