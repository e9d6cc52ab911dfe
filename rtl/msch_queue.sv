// Command queue of one port. Q0 writes a burst from the command FIFO into a free entry, with a row-hit flag
// taken from the bank's open row. An ACT in the issue register overrides the flags of its bank's entries in the
// following cycle, which also covers an ACT granted in the cycle in which the burst entered. In P1 every entry's
// next command is judged against the legality one cycle ahead, and the oldest eligible entry becomes the candidate,
// with starved entries first. We keep a port's own bursts in arrival order because its reads return, and its writes
// are answered, in request order: a younger burst that goes first fills the reorder buffer behind the older one and
// gains nothing. Only a PRE that would close a row with page hits of this queue waiting yields to younger entries.
module msch_queue
  import msch_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // bursts from the command FIFO
  input  logic                               in_valid,
  output logic                               in_ready,
  input  burst_t                             in_burst,
  input  logic                               flush,
  output logic                               empty,

  // settings and age tick
  input  logic [7:0]                         starve_limit,
  input  logic                               age_tick,

  // bank state
  input  logic [NUM_BANKS-1:0]               bank_open,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0] open_row,
  input  bank_legal_t                        legal_ahead,
  input  hold_t                              hold,
  input  issue_t                             issue,

  // pick
  output candidate_t                         candidate,
  input  logic                               grant,
  output queue_status_t                      status
);

  // entries
  logic [QUEUE_DEPTH-1:0]                  entry_valid;
  burst_t [QUEUE_DEPTH-1:0]                entry;
  logic [QUEUE_DEPTH-1:0]                  entry_hit;
  logic [QUEUE_DEPTH-1:0][AGE_BITS-1:0]    entry_age;
  logic [QUEUE_DEPTH-1:0]                  entry_starved;
  // same bank, row and column as the entry (meaningful only towards older entries)
  logic [QUEUE_DEPTH-1:0]                  same_address [QUEUE_DEPTH];
  // older[i][j] for i < j is set when entry i arrived before entry j
  logic [QUEUE_DEPTH-1:0]                  older [QUEUE_DEPTH];

  // candidate register
  candidate_t                              candidate_reg;
  logic [QUEUE_DEPTH-1:0]                  candidate_entry;
  queue_status_t                           status_next;

  // clock gate
  logic gclk;
  logic gate_enable;

  assign gate_enable = !rst_n || flush || in_valid || (|entry_valid) || candidate_reg.valid || (|status);

  msch_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // arrival order between any two entries
  logic [QUEUE_DEPTH-1:0] arrived_before [QUEUE_DEPTH];

  for (genvar first = 0; first < QUEUE_DEPTH; first++) begin : gen_order
    for (genvar second = 0; second < QUEUE_DEPTH; second++) begin : gen_pair
      if (first < second) begin : gen_upper
        assign arrived_before[first][second] = older[first][second];
      end else if (first > second) begin : gen_lower
        assign arrived_before[first][second] = !older[second][first];
      end else begin : gen_self
        assign arrived_before[first][second] = 1'b0;
      end
    end
  end

  // Q0 intake
  logic                   full;
  logic                   accept;
  logic [QUEUE_DEPTH-1:0] free_select;
  logic                   in_hit;
  logic [QUEUE_DEPTH-1:0] in_same_address;
  logic [NUM_BANKS-1:0]   in_bank_select;

  assign full = &entry_valid;
  assign in_ready = rst_n && !flush && !full;
  assign accept = in_valid && in_ready;
  assign empty = ~|entry_valid;

  always_comb begin
    in_bank_select = '0;
    in_bank_select[in_burst.bank] = 1'b1;
    free_select = ~entry_valid & (entry_valid + 1'b1);
    in_hit = open_row[in_burst.bank] == in_burst.row;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      in_same_address[index] = entry_valid[index]
                               && entry[index].bank == in_burst.bank
                               && entry[index].row == in_burst.row
                               && entry[index].col == in_burst.col;
    end
  end

  // P1: next command and eligibility of every entry
  logic [QUEUE_DEPTH-1:0]                  hit_now;
  logic [QUEUE_DEPTH-1:0]                  next_act;
  logic [QUEUE_DEPTH-1:0]                  next_column;
  logic [QUEUE_DEPTH-1:0]                  next_pre;
  logic [QUEUE_DEPTH-1:0]                  closes_hit_row;
  logic [QUEUE_DEPTH-1:0]                  column_legal;
  logic [QUEUE_DEPTH-1:0]                  eligible;
  logic [QUEUE_DEPTH-1:0][NUM_BANKS-1:0]   entry_bank_select;
  logic [1:0]                              rank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                  wins;
  logic                                    issue_act;

  assign issue_act = issue.valid && issue.op == OP_ACT;

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      logic [NUM_BANKS-1:0] select;
      logic                 open;
      logic                 legal;
      logic                 held;
      logic                 blocked;

      select = '0;
      select[entry[index].bank] = 1'b1;
      entry_bank_select[index] = select;
      open = |(select & bank_open);

      // ACT granted in the previous cycle
      hit_now[index] = entry_hit[index];
      if (issue_act && issue.bank == entry[index].bank) begin
        hit_now[index] = issue.row == entry[index].row;
      end

      next_act[index] = !open;
      next_column[index] = open && hit_now[index];
      next_pre[index] = open && !hit_now[index];

      if (entry[index].write) begin
        column_legal[index] = |(select & legal_ahead.wr);
      end else begin
        column_legal[index] = |(select & legal_ahead.rd);
      end
      legal = (next_act[index] && |(select & legal_ahead.act))
              || (next_column[index] && column_legal[index])
              || (next_pre[index] && |(select & legal_ahead.pre));

      held = |(select & hold.refresh);
      if (next_pre[index]) begin
        held = held || |(select & hold.precharge);
      end
      if (!entry_starved[index]) begin
        if (next_column[index]) begin
          held = held || |(select & hold.starved_column);
          held = held || (entry[index].write ? hold.writes : hold.reads);
        end else begin
          held = held || |(select & hold.starved);
        end
      end

      blocked = 1'b0;
      for (int other = 0; other < QUEUE_DEPTH; other++) begin
        if (same_address[index][other] && entry_valid[other] && arrived_before[other][index]) begin
          blocked = 1'b1;
        end
      end

      eligible[index] = entry_valid[index] && legal && !held && !blocked;
      // The hit flags are a cycle old, which can only shift the PRE by a cycle
      closes_hit_row[index] = next_pre[index] && |(select & status.hit_banks);
      rank[index] = {entry_starved[index], !closes_hit_row[index]};
    end
  end

  // Pick: ranks are compared once per pair of entries, and the order within a pair is total, so the later
  // entry of a pair beats the earlier one exactly when the earlier one does not beat it.
  logic [QUEUE_DEPTH-1:0] beats [QUEUE_DEPTH];

  for (genvar first = 0; first < QUEUE_DEPTH; first++) begin : gen_rank
    for (genvar second = 0; second < QUEUE_DEPTH; second++) begin : gen_pair
      if (first < second) begin : gen_compare
        assign beats[first][second] = rank[first] > rank[second]
                                      || (rank[first] == rank[second] && older[first][second]);
      end else if (first > second) begin : gen_mirror
        assign beats[first][second] = !beats[second][first];
      end else begin : gen_self
        assign beats[first][second] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      wins[index] = eligible[index] && (&(~eligible | beats[index]));
    end
  end

  // candidate fields of the winner, unused fields zero
  candidate_t candidate_next;

  always_comb begin
    candidate_next = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (wins[index]) begin
        candidate_next.valid = 1'b1;
        candidate_next.starved = candidate_next.starved | entry_starved[index];
        candidate_next.qos = candidate_next.qos | entry[index].qos;
        candidate_next.age = candidate_next.age | entry_age[index];
        candidate_next.act = candidate_next.act | next_act[index];
        candidate_next.rd = candidate_next.rd | (next_column[index] && !entry[index].write);
        candidate_next.wr = candidate_next.wr | (next_column[index] && entry[index].write);
        candidate_next.pre = candidate_next.pre | next_pre[index];
        candidate_next.bank_select = candidate_next.bank_select | entry_bank_select[index];
        if (next_act[index]) begin
          candidate_next.row = candidate_next.row | entry[index].row;
        end
        if (next_column[index]) begin
          candidate_next.col = candidate_next.col | entry[index].col;
          candidate_next.slot = candidate_next.slot | entry[index].slot;
        end
        if (next_column[index] && entry[index].write) begin
          candidate_next.seq = candidate_next.seq | entry[index].seq;
        end
      end
    end
  end

  // A candidate whose entry was granted in the previous cycle is no longer live
  always_comb begin
    candidate = candidate_reg;
    candidate.valid = candidate_reg.valid && |(candidate_entry & entry_valid);
  end

  // status for holds and page policy
  always_comb begin
    status_next = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (entry_valid[index]) begin
        if (entry_starved[index]) begin
          status_next.starved_banks = status_next.starved_banks | entry_bank_select[index];
        end
        if (next_column[index]) begin
          status_next.hit_banks = status_next.hit_banks | entry_bank_select[index];
        end
        if (entry_starved[index] && next_column[index] && !column_legal[index]) begin
          if (entry[index].write) begin
            status_next.starved_write_wait = 1'b1;
          end else begin
            status_next.starved_read_wait = 1'b1;
          end
        end
      end
    end
    if (accept && in_hit && |(in_bank_select & bank_open)) begin
      status_next.hit_banks = status_next.hit_banks | in_bank_select;
    end
  end

  // Control state. A burst leaves with its RD or WR and stays through its ACT and PRE.
  logic [QUEUE_DEPTH-1:0] granted_entry;

  assign granted_entry = candidate_entry & {QUEUE_DEPTH{grant && (candidate_reg.rd || candidate_reg.wr)}};

  always_ff @(posedge gclk) begin
    if (!rst_n || flush) begin
      entry_valid <= '0;
      candidate_reg <= '0;
      candidate_entry <= '0;
      status <= '0;
    end else begin
      entry_valid <= (entry_valid & ~granted_entry) | (free_select & {QUEUE_DEPTH{accept}});
      candidate_reg <= candidate_next;
      candidate_entry <= wins;
      status <= status_next;
    end
  end

  // entry contents
  always_ff @(posedge gclk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (accept && free_select[index]) begin
        entry[index] <= in_burst;
        entry_hit[index] <= in_hit;
        entry_age[index] <= '0;
        entry_starved[index] <= 1'b0;
        same_address[index] <= in_same_address;
      end else begin
        entry_hit[index] <= hit_now[index];
        if (age_tick && entry_age[index] != '1) begin
          entry_age[index] <= entry_age[index] + 1'b1;
        end
        entry_starved[index] <= starve_limit != '0 && entry_age[index] > starve_limit;
      end
    end
  end

  // arrival order: a new entry is younger than every other
  always_ff @(posedge gclk) begin
    for (int first = 0; first < QUEUE_DEPTH; first++) begin
      for (int second = 0; second < QUEUE_DEPTH; second++) begin
        if (first < second && accept && free_select[second]) begin
          older[first][second] <= 1'b1;
        end else if (first < second && accept && free_select[first]) begin
          older[first][second] <= 1'b0;
        end
      end
    end
  end

endmodule
