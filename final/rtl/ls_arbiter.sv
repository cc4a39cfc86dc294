// generated from eco/forwarding.patch by make final-rtl, do not edit
module ls_arbiter
  import ls_pkg::*;
#(
  localparam int READS = 2 * RQ_DEPTH,
  localparam int READ_PLACES = 4
)(
  input  logic [READS-1:0] valid,
  input  logic [READS-1:0] held,
  input  logic [READS-1:0] fresh_held,
  input  logic [READS-1:0][ADDR_W-1:0] addr,
  input  logic [READS-1:0][READS-1:0] read_older,

  input  logic [READS-1:0] before_head,
  input  logic head_valid,
  input  logic [ADDR_W-1:0] head_addr,

  output logic [READS-1:0] grant,
  output logic [READ_PLACES-1:0][READS-1:0] window,
  output logic write_grant,
  output logic rd0_granted,
  output logic rd1_granted,
  output logic rd0_first,
  output logic rd1_first,
  output logic rd0_eligible,
  output logic rd1_eligible,
  output logic write_eligible
);

  // Candidates are numbered by place: the oldest and second oldest waiting
  // read of port 0, the same of port 1, and the head write.
  localparam int PLACES = READ_PLACES + 1;
  localparam int WRITE = READ_PLACES;

  // Greedy grant by age: each round settles the next oldest candidate, so
  // four rounds after the first settle all five.
  localparam int ROUNDS = 5;

  logic [READS-1:0] settled;
  logic [READS-1:0] waiting;
  logic [READS-1:0] older_one;
  logic [READS-1:0] older_two;
  logic [PLACES-2:0][READS-1:0] place;
  logic [RQ_DEPTH-1:0][RQ_DEPTH-1:0] cross_bank;
  logic [RQ_DEPTH-1:0][RQ_DEPTH-1:0] cross_first;
  logic [READS-1:0] head_same;
  logic [READS-1:0] head_bank;
  logic [PLACES-1:0] eligible;
  logic [PLACES-1:0][PLACES-1:0] blocks;
  logic [PLACES-1:0][PLACES-1:0] stopped_by;
  logic [PLACES-1:0] final_grant;

  function automatic logic same_port(int i, int j);
    return (i < RQ_DEPTH) == (j < RQ_DEPTH);
  endfunction

  function automatic logic in_port(int x, int i);
    return (x < 2) == (i < RQ_DEPTH);
  endfunction

  // window: the two oldest reads of each port that are not held
  // The hold of a read accepted at the last edge arrives late. That read is the
  // youngest of its port, so it never counts ahead of another read, and only
  // its own place and the write's eligibility need it.
  assign settled = valid & ~held;
  assign waiting = settled & ~fresh_held;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      logic [RQ_DEPTH-2:0] ahead;
      int n;
      n = 0;
      for (int j = 0; j < READS; j++) begin
        if (j != i && same_port(i, j)) begin
          ahead[n] = settled[j] & read_older[j][i];
          n++;
        end
      end
      older_one[i] = |ahead;
      older_two[i] = 1'b0;
      for (int a = 0; a < RQ_DEPTH - 1; a++) begin
        for (int b = a + 1; b < RQ_DEPTH - 1; b++) begin
          older_two[i] = older_two[i] | (ahead[a] & ahead[b]);
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < PLACES - 1; x++) begin
      for (int i = 0; i < READS; i++) begin
        if (!in_port(x, i)) begin
          place[x][i] = 1'b0;
        end else if (x % 2 == 0) begin
          place[x][i] = waiting[i] & !older_one[i];
        end else begin
          place[x][i] = waiting[i] & older_one[i] & !older_two[i];
        end
      end
    end
  end

  // eligibility, the head write waiting for older not-held reads of its address
  always_comb begin
    for (int i = 0; i < READS; i++) begin
      head_same[i] = addr[i] == head_addr;
      head_bank[i] = addr[i][BANK_W-1:0] == head_addr[BANK_W-1:0];
    end
  end

  // A read after a queued write of its address takes that write's data from
  // the queue, so every read in the window is eligible.
  always_comb begin
    for (int x = 0; x < PLACES - 1; x++) begin
      eligible[x] = |place[x];
    end
    eligible[WRITE] = head_valid & ~|(waiting & before_head & head_same);
  end

  // bank conflicts between the two ports' slots, before the window is known
  always_comb begin
    for (int i = 0; i < RQ_DEPTH; i++) begin
      for (int j = 0; j < RQ_DEPTH; j++) begin
        cross_bank[i][j] = addr[i][BANK_W-1:0] == addr[RQ_DEPTH+j][BANK_W-1:0];
        cross_first[i][j] = cross_bank[i][j] & read_older[i][RQ_DEPTH+j];
      end
    end
  end

  // blocks[x][y]: candidate x, if granted, stops the younger candidate y
  always_comb begin
    blocks = '0;
    for (int p = 0; p < 2; p++) begin
      blocks[2*p][2*p+1] = 1'b1;
    end
    for (int x = 0; x < 2; x++) begin
      for (int y = 2; y < 4; y++) begin
        logic shared;
        logic x_first;
        shared = 1'b0;
        x_first = 1'b0;
        for (int i = 0; i < RQ_DEPTH; i++) begin
          for (int j = 0; j < RQ_DEPTH; j++) begin
            shared = shared | (place[x][i] & place[y][RQ_DEPTH+j] & cross_bank[i][j]);
            x_first = x_first | (place[x][i] & place[y][RQ_DEPTH+j] & cross_first[i][j]);
          end
        end
        blocks[x][y] = x_first;
        blocks[y][x] = shared & !x_first;
      end
    end
    for (int x = 0; x < PLACES - 1; x++) begin
      blocks[x][WRITE] = |(place[x] & before_head & head_bank);
      blocks[WRITE][x] = |(place[x] & ~before_head & head_bank);
    end
  end

  always_comb begin
    for (int x = 0; x < PLACES; x++) begin
      for (int y = 0; y < PLACES; y++) begin
        stopped_by[y][x] = blocks[x][y];
      end
    end
  end

  for (genvar r = 1; r < ROUNDS; r++) begin : g_round
    logic [PLACES-1:0] prior;
    logic [PLACES-1:0] result;

    if (r == 1) begin : g_first
      assign prior = eligible;
    end else begin : g_next
      assign prior = g_round[r-1].result;
    end

    for (genvar y = 0; y < PLACES; y++) begin : g_place
      assign result[y] = eligible[y] & ~|(stopped_by[y] & prior);
    end
  end

  assign final_grant = g_round[ROUNDS-1].result;

  always_comb begin
    grant = '0;
    for (int x = 0; x < PLACES - 1; x++) begin
      grant = grant | (final_grant[x] ? place[x] : '0);
    end
  end

  assign window = place;
  assign write_grant = final_grant[WRITE];
  assign rd0_granted = final_grant[0] | final_grant[1];
  assign rd1_granted = final_grant[2] | final_grant[3];
  assign rd0_first = final_grant[0];
  assign rd1_first = final_grant[2];
  assign write_eligible = eligible[WRITE];
  assign rd0_eligible = eligible[0] | eligible[1];
  assign rd1_eligible = eligible[2] | eligible[3];

endmodule
