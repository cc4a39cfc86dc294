// generated from eco/forwarding.patch by make final-rtl, do not edit
module ls_rdq
  import ls_pkg::*;
#(
  localparam int SB_W = $clog2(SB_ENTRIES),
  localparam int WQ_W = $clog2(WQ_DEPTH)
)(
  input  logic clk,
  input  logic rst,

  input  logic push,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [TAG_W-1:0] push_tag,
  input  logic new_held,
  input  logic [SB_W-1:0] new_holder,
  input  logic new_raw,
  input  logic [WQ_W-1:0] new_raw_slot,

  input  logic [RQ_DEPTH-1:0] grant,
  input  logic granted,
  input  logic retire,
  input  logic [SB_W-1:0] retire_entry,
  input  logic write_done,
  input  logic [WQ_W-1:0] write_done_slot,
  input  logic [WQ_W-1:0] write_count,

  output logic [RQ_DEPTH-1:0] load,
  output logic [RQ_DEPTH-1:0] valid,
  output logic [RQ_DEPTH-1:0] held,
  output logic [RQ_DEPTH-1:0] fresh_held,
  output logic [RQ_DEPTH-1:0] raw,
  output logic [RQ_DEPTH-1:0][WQ_W-1:0] source_slot,
  output logic [RQ_DEPTH-1:0] before_head,
  output logic [RQ_DEPTH-1:0][ADDR_W-1:0] addr,
  output logic [RQ_DEPTH-1:0][TAG_W-1:0] tag,
  output logic full_next
);

  logic [RQ_DEPTH-1:0] free;
  logic [RQ_DEPTH-1:0] alloc;
  logic [RQ_DEPTH-1:0] kept;
  logic [RQ_DEPTH-1:0] valid_next;
  logic [RQ_DEPTH-1:0] fresh;
  logic [RQ_DEPTH-1:0] raw_kept;
  logic [RQ_DEPTH-1:0][SB_W-1:0] holder;
  logic [RQ_DEPTH-1:0][WQ_W-1:0] raw_slot;
  logic [RQ_DEPTH-1:0][WQ_W-1:0] writes_ahead;

  // The lowest free slot loads the port's payload in every cycle, so only the
  // valid bit depends on the handshake. A free slot's fields are never read.
  assign free = ~valid;
  assign load = free & (~free + 1'b1);
  assign alloc = push ? load : '0;
  assign kept = valid & ~grant;

  always_comb begin
    if (rst) begin
      valid_next = '0;
    end else begin
      valid_next = kept | alloc;
    end
  end

  // A grant always leaves a slot free, and it comes last.
  assign full_next = !rst && !granted && (push ? &(valid | load) : &valid);

  always_ff @(posedge clk) begin
    valid <= valid_next;
  end

  // slot accepted at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '0;
    end else begin
      fresh <= alloc;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (load[i]) begin
        addr[i] <= push_addr;
        tag[i] <= push_tag;
      end
    end
  end

  // A held read waits for the scoreboard entry that holds it to retire, and a
  // read after a write waits for the youngest older write of its address.
  // Both compares are made at acceptance and reduced in the next cycle, when
  // the new_* inputs carry them, so the slot takes them one edge late.
  assign fresh_held = new_held ? fresh : '0;
  assign raw = raw_kept | (new_raw ? fresh : '0);

  // slot of the write that a read after a write is forwarded from
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      source_slot[i] = fresh[i] ? new_raw_slot : raw_slot[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (load[i]) begin
        held[i] <= 1'b0;
        raw_kept[i] <= 1'b0;
      end else if (fresh[i]) begin
        held[i] <= new_held && !(retire && new_holder == retire_entry);
        holder[i] <= new_holder;
        raw_kept[i] <= new_raw && !(write_done && new_raw_slot == write_done_slot);
        raw_slot[i] <= new_raw_slot;
      end else begin
        if (retire && holder[i] == retire_entry) begin
          held[i] <= 1'b0;
        end
        if (write_done && raw_slot[i] == write_done_slot) begin
          raw_kept[i] <= 1'b0;
        end
      end
    end
  end

  // Writes leave in order, so a count of the older queued writes tells
  // whether the head write is older than the read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (write_done) begin
        if (load[i]) begin
          writes_ahead[i] <= write_count - 1'b1;
        end else if (writes_ahead[i] != '0) begin
          writes_ahead[i] <= writes_ahead[i] - 1'b1;
        end
      end else if (load[i]) begin
        writes_ahead[i] <= write_count;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      before_head[i] = writes_ahead[i] == '0;
    end
  end

endmodule
