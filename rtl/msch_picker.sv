// The picker makes the final pick (P2) among the four queue candidates and the maintenance request, and writes
// the issue register. Candidates and the maintenance request are registered a cycle ahead and the per-bank
// legality comes from the bank tracker's registers, so this cycle holds only the select, the pick and the
// bank-state update. Maintenance covers the PREA of the recovery after a reset, refresh and the closed-page PRE.
module msch_picker
  import msch_pkg::*;
(
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  input  mclk_config_t                        cfg,
  input  logic                                cfg_valid,
  input  logic                                pick_enable,
  output logic                                mclk_run,

  // queues
  input  candidate_t [NUM_PORTS-1:0]          candidate,
  output logic [NUM_PORTS-1:0]                grant,
  input  queue_status_t [NUM_PORTS-1:0]       queue_status,
  output hold_t                               hold,
  output logic                                age_tick,

  // bank tracker
  input  logic [NUM_BANKS-1:0]                bank_open,
  input  logic [NUM_BANKS-1:0]                bank_fresh,
  input  bank_legal_t                         legal_now,
  input  bank_legal_t                         legal_ahead,
  input  logic                                refresh_pending,
  input  logic [NUM_BANKS-1:0]                refresh_banks,
  output bank_command_t                       command,
  output logic                                activity,

  // issue register
  output issue_t                              issue
);

  localparam int TICK_BITS = $clog2(AGE_TICK_CYCLES);

  typedef enum logic [2:0] {
    RECOVER_CONFIG,
    RECOVER_SCAN,
    RECOVER_SETTLE,
    RECOVER_PRECHARGE,
    RECOVER_WAIT,
    RUNNING
  } recovery_state_t;

  // maintenance request, registered a cycle ahead
  typedef struct packed {
    logic                 valid;
    logic                 urgent;
    logic                 pre;
    logic                 prea;
    logic                 refab;
    logic                 refpb;
    logic [NUM_BANKS-1:0] bank_select;
  } maintenance_t;

  localparam int TIMING_FIELDS = 14;

  recovery_state_t recovery_state;
  logic [9:0]      recovery_count;
  logic [3:0]      field_index;
  logic [9:0]      field_value;
  logic            take_candidates;
  maintenance_t    maintenance;
  maintenance_t    maintenance_next;
  logic            maintenance_granted;
  logic            last_was_maintenance;
  issue_t          issue_next;

  // age prescaler
  logic [TICK_BITS-1:0] tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      age_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      age_tick <= tick_count == '1;
    end
  end

  // Holds. A freshly opened row is kept until one RD or WR has used it, because two contenders for one bank
  // could otherwise close each other's row for ever. The starved hold lets that one access through.
  logic [NUM_BANKS-1:0] waiting_hits;
  logic [NUM_BANKS-1:0] just_opened;
  logic [NUM_BANKS-1:0] starved_banks;

  always_comb begin
    waiting_hits = '0;
    starved_banks = '0;
    hold.reads = 1'b0;
    hold.writes = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      waiting_hits = waiting_hits | queue_status[port].hit_banks;
      starved_banks = starved_banks | queue_status[port].starved_banks;
      hold.reads = hold.reads || queue_status[port].starved_write_wait;
      hold.writes = hold.writes || queue_status[port].starved_read_wait;
    end

    // the queue status does not show the hits of an ACT from the previous cycle yet
    just_opened = '0;
    if (issue.valid && issue.op == OP_ACT) begin
      just_opened[issue.bank] = 1'b1;
    end

    hold.refresh = refresh_banks;
    hold.starved = starved_banks;
    hold.starved_column = starved_banks & ~bank_fresh;
    hold.precharge = bank_fresh & (waiting_hits | just_opened);
  end

  // Timing fields, one a cycle, for the recovery wait
  always_comb begin
    case (field_index)
      4'd0: field_value = {2'b00, cfg.t_rcd};
      4'd1: field_value = {2'b00, cfg.t_rp};
      4'd2: field_value = {2'b00, cfg.t_ras};
      4'd3: field_value = {2'b00, cfg.t_rrd};
      4'd4: field_value = {2'b00, cfg.t_ccd};
      4'd5: field_value = {2'b00, cfg.t_rtp};
      4'd6: field_value = {2'b00, cfg.t_wrp};
      4'd7: field_value = {2'b00, cfg.t_faw};
      4'd8: field_value = {2'b00, cfg.t_rtw};
      4'd9: field_value = {2'b00, cfg.t_wtr};
      4'd10: field_value = {2'b00, cfg.t_wdata};
      4'd11: field_value = {2'b00, cfg.t_rpab};
      4'd12: field_value = cfg.t_rfcab;
      default: field_value = cfg.t_rfcpb;
    endcase
  end

  // Recovery after reset. Any command may have been shown just before the reset, so the PREA waits as long as
  // the largest timing value in force. That also covers every rule between the commands before the reset and
  // the first ones after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovery_state <= RECOVER_CONFIG;
      recovery_count <= '0;
      field_index <= '0;
      mclk_run <= 1'b0;
    end else begin
      case (recovery_state)
        RECOVER_CONFIG: begin
          if (cfg_valid) begin
            recovery_state <= RECOVER_SCAN;
          end
        end
        RECOVER_SCAN: begin
          field_index <= field_index + 1'b1;
          if (field_value > recovery_count) begin
            recovery_count <= field_value;
          end
          if (field_index == 4'(TIMING_FIELDS - 1)) begin
            recovery_state <= RECOVER_SETTLE;
          end
        end
        RECOVER_SETTLE: begin
          recovery_count <= recovery_count - 1'b1;
          if (recovery_count <= 10'd1) begin
            recovery_state <= RECOVER_PRECHARGE;
          end
        end
        RECOVER_PRECHARGE: begin
          if (maintenance_granted) begin
            recovery_state <= RECOVER_WAIT;
            recovery_count <= {2'b00, cfg.t_rpab};
          end
        end
        RECOVER_WAIT: begin
          recovery_count <= recovery_count - 1'b1;
          if (recovery_count <= 10'd1) begin
            recovery_state <= RUNNING;
            mclk_run <= 1'b1;
          end
        end
        default: begin
          mclk_run <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_candidates <= 1'b0;
    end else begin
      take_candidates <= pick_enable && mclk_run;
    end
  end

  // maintenance request
  logic [NUM_BANKS-1:0] close_banks;
  logic [NUM_BANKS-1:0] close_select;

  always_comb begin
    close_banks = bank_open & ~waiting_hits & ~hold.starved & ~just_opened & legal_ahead.pre;
    close_select = close_banks & (~close_banks + 1'b1);
  end

  function automatic logic [BANK_BITS-1:0] bank_index(input logic [NUM_BANKS-1:0] select);
    logic [BANK_BITS-1:0] index;
    index = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (select[bank]) begin
        index = index | BANK_BITS'(bank);
      end
    end
    return index;
  endfunction

  always_comb begin
    maintenance_next = '0;
    if (recovery_state == RECOVER_PRECHARGE) begin
      maintenance_next.valid = 1'b1;
      maintenance_next.urgent = 1'b1;
      maintenance_next.prea = 1'b1;
    end else if (mclk_run && refresh_pending && !cfg.ref_per_bank) begin
      maintenance_next.valid = 1'b1;
      maintenance_next.urgent = 1'b1;
      maintenance_next.prea = |bank_open;
      maintenance_next.refab = ~|bank_open;
    end else if (mclk_run && refresh_pending) begin
      maintenance_next.valid = 1'b1;
      maintenance_next.urgent = 1'b1;
      maintenance_next.pre = |(bank_open & refresh_banks);
      maintenance_next.refpb = ~|(bank_open & refresh_banks);
      maintenance_next.bank_select = refresh_banks;
    end else if (mclk_run && cfg.close_page && |close_banks) begin
      maintenance_next.valid = 1'b1;
      maintenance_next.pre = 1'b1;
      maintenance_next.bank_select = close_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maintenance <= '0;
    end else begin
      maintenance <= maintenance_next;
    end
  end

  // P2 candidate checks
  logic [NUM_PORTS-1:0]                  candidate_legal;
  logic [NUM_PORTS-1:0]                  candidate_ok;
  logic [NUM_PORTS-1:0][AGE_BITS+3:0]    candidate_key;
  logic [NUM_PORTS-1:0]                  candidate_beats [NUM_PORTS];
  logic [NUM_PORTS-1:0]                  candidate_wins;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      logic [NUM_BANKS-1:0] legal_banks;
      legal_banks = ({NUM_BANKS{candidate[port].act}} & legal_now.act)
                    | ({NUM_BANKS{candidate[port].rd}} & legal_now.rd)
                    | ({NUM_BANKS{candidate[port].wr}} & legal_now.wr)
                    | ({NUM_BANKS{candidate[port].pre}} & legal_now.pre);
      candidate_legal[port] = |(candidate[port].bank_select & legal_banks);
      candidate_ok[port] = candidate[port].valid && take_candidates && candidate_legal[port];
      candidate_key[port] = {candidate[port].starved, candidate[port].qos, candidate[port].rd || candidate[port].wr,
                             candidate[port].age};
    end
  end

  // Ranking runs in parallel with the legality select. Equal keys go round robin, starting after the port granted
  // last, because ages saturate and would otherwise favour the lowest port for ever.
  logic [1:0]                          first_port;
  logic [NUM_PORTS-1:0]                port_before [NUM_PORTS];

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int other = 0; other < NUM_PORTS; other++) begin
        logic [1:0] port_offset;
        logic [1:0] other_offset;
        // unsigned distances from first_port, modulo the four ports
        port_offset = 2'(port) - first_port;
        other_offset = 2'(other) - first_port;
        port_before[port][other] = port_offset < other_offset;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other == port) begin
          candidate_beats[port][other] = 1'b1;
        end else if (port_before[port][other]) begin
          candidate_beats[port][other] = candidate_key[port] >= candidate_key[other];
        end else begin
          candidate_beats[port][other] = candidate_key[port] > candidate_key[other];
        end
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      candidate_wins[port] = candidate_ok[port] && (&(~candidate_ok | candidate_beats[port]));
    end
  end

  // maintenance check and final pick
  logic maintenance_legal;
  logic maintenance_ok;
  logic urgent_granted;
  logic any_candidate_ok;

  always_comb begin
    maintenance_legal = (maintenance.prea && legal_now.prea)
                        || (maintenance.refab && legal_now.refab)
                        || (maintenance.pre && |(maintenance.bank_select & legal_now.pre))
                        || (maintenance.refpb && |(maintenance.bank_select & legal_now.refpb));
    maintenance_ok = maintenance.valid && !last_was_maintenance && maintenance_legal;
    urgent_granted = maintenance_ok && maintenance.urgent;
    any_candidate_ok = |candidate_ok;
    grant = candidate_wins & {NUM_PORTS{!urgent_granted}};
    maintenance_granted = urgent_granted || (maintenance_ok && !any_candidate_ok);
  end

  // granted command
  always_comb begin
    command = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (grant[port]) begin
        command.act = command.act | candidate[port].act;
        command.rd = command.rd | candidate[port].rd;
        command.wr = command.wr | candidate[port].wr;
        command.pre = command.pre | candidate[port].pre;
        command.bank_select = command.bank_select | candidate[port].bank_select;
        command.row = command.row | candidate[port].row;
      end
    end
    if (maintenance_granted) begin
      command.pre = command.pre | maintenance.pre;
      command.prea = maintenance.prea;
      command.refab = maintenance.refab;
      command.refpb = maintenance.refpb;
      command.bank_select = command.bank_select | maintenance.bank_select;
    end
  end

  // issue register
  always_comb begin
    issue_next = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (grant[port]) begin
        issue_next.valid = 1'b1;
        issue_next.row = issue_next.row | candidate[port].row;
        issue_next.col = issue_next.col | candidate[port].col;
        issue_next.slot = issue_next.slot | candidate[port].slot;
        issue_next.seq = issue_next.seq | candidate[port].seq;
        if (candidate[port].rd || candidate[port].wr) begin
          issue_next.port = issue_next.port | 2'(port);
        end
      end
    end
    if (maintenance_granted) begin
      issue_next.valid = 1'b1;
    end
    issue_next.bank = bank_index(command.bank_select);
    if (command.act) begin
      issue_next.op = OP_ACT;
    end
    if (command.rd) begin
      issue_next.op = OP_RD;
    end
    if (command.wr) begin
      issue_next.op = OP_WR;
    end
    if (command.pre) begin
      issue_next.op = OP_PRE;
    end
    if (command.prea) begin
      issue_next.op = OP_PREA;
    end
    if (command.refab) begin
      issue_next.op = OP_REFAB;
    end
    if (command.refpb) begin
      issue_next.op = OP_REFPB;
    end
  end

  // The tracker's gate stays open in the cycle after any command, which clears the register again
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      issue <= issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_was_maintenance <= 1'b0;
    end else begin
      last_was_maintenance <= maintenance_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port <= '0;
    end else begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (grant[port]) begin
          first_port <= 2'(port + 1);
        end
      end
    end
  end

  // early activity for the tracker's clock gate
  always_comb begin
    activity = maintenance.valid || issue.valid;
    for (int port = 0; port < NUM_PORTS; port++) begin
      activity = activity || candidate[port].valid;
    end
  end

endmodule
