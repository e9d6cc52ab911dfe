`timescale 1ns/1ps
// DRAM model and back-end protocol checker
module msch_tb_dram
  import msch_tb_pkg::*;
(
  input  logic         mclk,
  input  logic         mclk_rst_n,
  input  logic         checks_on,
  input  logic         be_cmd_valid,
  input  logic [2:0]   be_cmd_op,
  input  logic [3:0]   be_cmd_bank,
  input  logic [17:0]  be_cmd_row,
  input  logic [5:0]   be_cmd_col,
  input  logic [6:0]   be_cmd_id,
  input  logic         be_wr_valid,
  input  logic [255:0] be_wr_data,
  input  logic [31:0]  be_wr_strb,
  output logic         be_rd_valid,
  output logic [255:0] be_rd_data,
  output logic [6:0]   be_rd_id,
  input  logic [15:0]  scan_out
);

  // Bank state; the DRAM keeps it through every reset of the block
  bit bank_open [16] = '{default: 0};
  int bank_row [16] = '{default: 0};
  longint t_act [16] = '{default: 0};
  longint t_pre [16] = '{default: 0};
  bit pre_all [16] = '{default: 0};
  longint t_rd [16] = '{default: 0};
  longint t_wr [16] = '{default: 0};
  longint t_refpb [16] = '{default: 0};
  longint last_rd = -NEVER;
  longint last_wr = -NEVER;
  longint last_prea = -NEVER;
  longint last_refab = -NEVER;
  longint act_history [$];
  bit need_prea = 1;
  bit refresh_prea = 0;
  int close_wait [16] = '{default: 0};
  int edges_after_reset = 0;

  // Refresh tracking
  bit refresh_have_previous = 0;
  longint refresh_previous = -NEVER;
  longint refresh_origin = 0;
  longint refresh_due_low = 0;
  longint refresh_due_high = 0;
  int refresh_next_bank = -1;

  // Commands in flight
  longint wr_cycle [$];
  int wr_rid [$];
  int wr_index [$];
  logic [27:0] wr_burst [$];
  logic [6:0] wr_id [$];
  longint wr_first_beat [$];
  longint rd_cycle [$];
  logic [6:0] rd_id [$];
  logic [511:0] rd_data [$];
  bit rd_id_busy [128] = '{default: 0};
  bit read_between_beats = 0;

  initial begin
    be_rd_valid = 0;
    be_rd_data = '0;
    be_rd_id = '0;
    for (int bank = 0; bank < 16; bank++) begin
      bank_open[bank] = 0;
      bank_row[bank] = 0;
      t_act[bank] = -NEVER;
      t_pre[bank] = -NEVER;
      pre_all[bank] = 0;
      t_rd[bank] = -NEVER;
      t_wr[bank] = -NEVER;
      t_refpb[bank] = -NEVER;
      close_wait[bank] = 0;
    end
    for (int id = 0; id < 128; id++) rd_id_busy[id] = 0;
  end

  function automatic string op_name(logic [2:0] op);
    case (op)
      OP_ACT: return "ACT";
      OP_RD: return "RD";
      OP_WR: return "WR";
      OP_PRE: return "PRE";
      OP_PREA: return "PREA";
      OP_REFAB: return "REFAB";
      OP_REFPB: return "REFPB";
      default: return "opcode 0";
    endcase
  endfunction

  // One spacing rule, judged with the value in force when the first command issued
  function automatic void spacing(longint first, int field, string rule, string what);
    int needed;
    if (first == -NEVER) return;
    needed = field_low(field, first);
    if (field == F_RCD && inject == "t_rcd") needed += 100;
    if (mclk_cycle - first < longint'(needed))
      fail($sformatf("%s broken: %s %0d cycles after the earlier command, %0d needed", rule, what, mclk_cycle - first, needed));
  endfunction

  function automatic void precharge_rules(int bank, string what);
    spacing(t_act[bank], F_RAS, "tRAS", $sformatf("%s of bank %0d", what, bank));
    spacing(t_rd[bank], F_RTP, "read to precharge", $sformatf("%s of bank %0d", what, bank));
    spacing(t_wr[bank], F_WRP, "write to precharge", $sformatf("%s of bank %0d", what, bank));
  endfunction

  // Refresh spacing: a refresh falls due every t_refi cycles and is issued at
  // most 128 cycles after that, so issue times stay on one grid
  function automatic void refresh_seen(bit per_bank, int bank);
    int refi_low;
    int refi_high;
    longint low;
    longint high;
    stat_refresh++;
    if (field_high(F_REF_ENABLE, mclk_cycle) == 0) fail("refresh issued while REFRESH.enable is clear");
    if (per_bank && field_high(F_PER_BANK, mclk_cycle) == 0) fail("REFPB issued in all-bank refresh mode");
    if (!per_bank && field_low(F_PER_BANK, mclk_cycle) == 1) fail("REFAB issued in per-bank refresh mode");
    if (per_bank) begin
      if (refresh_next_bank >= 0 && bank != refresh_next_bank)
        fail($sformatf("REFPB to bank %0d, bank %0d is next in turn", bank, refresh_next_bank));
      refresh_next_bank = (bank + 1) % 16;
    end else begin
      refresh_next_bank = -1;
    end
    if (refresh_have_previous && fields_settled(F_PER_BANK, F_REF_ENABLE) < refresh_previous) begin
      // a refresh timer that runs when a new t_refi lands finishes with the old one
      field_range_over(F_REFI, refresh_previous - REFRESH_SLACK, mclk_cycle, refi_low, refi_high);
      if (mclk_cycle - refresh_previous < longint'(refi_low - REFRESH_SLACK))
        fail($sformatf("refresh %0d cycles after the previous one, t_refi is %0d", mclk_cycle - refresh_previous, refi_low));
    end
    if (refresh_have_previous && fields_settled(F_REFI, F_REF_ENABLE) < refresh_previous) begin
      refi_low = field_low(F_REFI, mclk_cycle);
      refi_high = field_high(F_REFI, mclk_cycle);
      low = refresh_due_low + longint'(refi_low);
      high = refresh_due_high + longint'(refi_high);
      if (mclk_cycle - REFRESH_SLACK > low) low = mclk_cycle - REFRESH_SLACK;
      if (mclk_cycle < high) high = mclk_cycle;
      if (low > high)
        fail($sformatf("refresh issue times leave the t_refi grid by more than %0d cycles", REFRESH_SLACK));
      refresh_due_low = low;
      refresh_due_high = high;
    end else begin
      refresh_due_low = mclk_cycle - REFRESH_SLACK;
      refresh_due_high = mclk_cycle;
    end
    refresh_previous = mclk_cycle;
    refresh_have_previous = 1;
  endfunction

  // Deadline of the next refresh. A refresh timer that runs when a new
  // t_refi or mode lands finishes with the old value; enabling refresh starts
  // the interval when the copy lands.
  function automatic void refresh_deadline();
    longint origin;
    longint start;
    longint enabled;
    int refi_low;
    int refi_high;
    if (field_low(F_REF_ENABLE, mclk_cycle) == 0) return;
    origin = refresh_have_previous ? refresh_previous : refresh_origin;
    start = refresh_have_previous ? refresh_previous - REFRESH_SLACK : refresh_origin - RESET_COPY_ALLOWANCE;
    enabled = fields_settled(F_REF_ENABLE, F_REF_ENABLE);
    if (enabled > origin) begin
      origin = enabled;
      start = enabled;
    end
    field_range_over(F_REFI, start, mclk_cycle, refi_low, refi_high);
    if (mclk_cycle > origin + longint'(refi_high) + REFRESH_SLACK)
      fail($sformatf("refresh overdue: %0d cycles without one, t_refi is %0d", mclk_cycle - origin, refi_high));
  endfunction

  // RD or WR against the bursts waiting at its port
  function automatic void column_command(bit write, int bank, logic [5:0] column, logic [6:0] id);
    logic [27:0] burst;
    int port;
    int key;
    longint entry;
    int rid;
    int index;
    burst = {18'(bank_row[bank]), 4'(bank), column};
    port = int'(id[6:5]);
    if (!write && rd_id_busy[id]) fail($sformatf("RD with id %h while an earlier RD with that id has data to return", id));
    if (write) begin
      foreach (wr_id[position]) begin
        if (wr_id[position] == id) fail($sformatf("WR with id %h while an earlier WR with that id has data to send", id));
      end
    end
    key = pending_key(port, burst);
    if ((!pending_fifo.exists(key) || pending_fifo[key].size() == 0) && dropped_bursts.exists(key)) begin
      fail($sformatf("%s (id %h) to burst %h of port %0d, of a request that fclk_rst_n discarded, %0d mclk cycles after the assertion",
                     write ? "WR" : "RD", id, burst, port, mclk_cycle - fclk_reset_cycle));
      return;
    end
    if (!pending_fifo.exists(key) || pending_fifo[key].size() == 0) begin
      fail($sformatf("%s (id %h) to burst %h: port %0d has no burst waiting there", write ? "WR" : "RD", id, burst, port));
      return;
    end
    entry = pending_fifo[key].pop_front();
    if (pending_fifo[key].size() == 0) pending_fifo.delete(key);
    rid = int'(entry >> 24);
    index = int'(entry & 64'hFF_FFFF);
    if (rq_write[rid] != write)
      fail($sformatf("%s to burst %h of port %0d issued ahead of an older %s of that port to the same address",
                     write ? "WR" : "RD", burst, port, write ? "read" : "write"));
    if (rq_state[rid] == RQ_DROPPED && mclk_cycle > fclk_grace_end)
      fail($sformatf("%s issued for a request that fclk_rst_n discarded", write ? "WR" : "RD"));
    pending_remove(port, burst, rid);
    rq_unissued[rid]--;
    rq_issue_cycle[rid] = mclk_cycle;
    if (command_log_active) log_rid[log_rid.size() - 1] = rid;
    if (rq_latency_probe[rid]) latency_sample(rid);
    if (write) begin
      if (rq_beats_sent[rid] < 2 * index + 2)
        fail($sformatf("WR of burst %0d of request %0d issued before both of its beats were accepted", index, rid));
      if (rq_state[rid] != RQ_DROPPED && write_complete[port] > 0) write_complete[port]--;
      wr_cycle.push_back(mclk_cycle);
      wr_rid.push_back(rid);
      rq_wr_data_due[rid]++;
      wr_index.push_back(index);
      wr_burst.push_back(burst);
      wr_id.push_back(id);
      wr_first_beat.push_back(-NEVER);
      stat_wr_checked++;
    end else begin
      rd_id_busy[id] = 1;
      foreach (wr_burst[position]) begin
        if (wr_burst[position] == burst) fail($sformatf("RD of burst %h before the data of its WR arrived", burst));
      end
      if (rq_state[rid] != RQ_DROPPED) begin
        rob_count[port]++;
        if (rob_count[port] > rob_max[port]) rob_max[port] = rob_count[port];
        if (rob_count[port] > ROB_BURSTS + OUTPUT_BURSTS) fail($sformatf("port %0d has %0d read bursts issued and not returned", port, rob_count[port]));
      end
      rd_cycle.push_back(mclk_cycle);
      rd_id.push_back(id);
      rd_data.push_back(dram_read(burst));
    end
  endfunction

  function automatic void latency_sample(int rid);
    int latency;
    int port_latency;
    foreach (probe_rids[position]) begin
      if (probe_rids[position] == rid && rq_latency_probe[rid] != 1) begin
        probe_rids.delete(position);
        probe_accept_ns.delete(position);
        probe_edges_accept.delete(position);
        probe_edges_write.delete(position);
        probe_entry.delete(position);
        return;
      end
      if (probe_rids[position] == rid) begin
        // an RD ahead of the entry edge of the specification counts as negative
        latency = int'(mclk_cycle - probe_entry[position]);
        if (probe_entry[position] == -NEVER) latency = probe_edges_write[position] - 3;
        port_latency = probe_edges_accept[position];
        $display("latency sample: port %0d, %0d cycles from queue entry, %0d from acceptance", rq_port[rid], latency, port_latency);
        if (latency > latency_max) latency_max = latency;
        if (port_latency > port_latency_max) port_latency_max = port_latency;
        latency_samples++;
        if (latency > IDLE_HIT_BOUND)
          fail($sformatf("idle page hit issued %0d mclk cycles after queue entry, the bound is %0d", latency, IDLE_HIT_BOUND));
        probe_rids.delete(position);
        probe_accept_ns.delete(position);
        probe_edges_accept.delete(position);
        probe_edges_write.delete(position);
        probe_entry.delete(position);
        return;
      end
    end
  endfunction

  function automatic bit pre_has_reason(int bank);
    int hits;
    int key;
    key = bank_row_key(bank, bank_row[bank]);
    hits = pending_bank_row.exists(key) ? pending_bank_row[key] : 0;
    if (pending_bank[bank] > hits) return 1;
    if (field_high(F_PER_BANK, mclk_cycle) == 1 && (refresh_next_bank < 0 || refresh_next_bank == bank)) return 1;
    // the queues may not hold yet every hit that the testbench has accepted
    if (field_high(F_CLOSE_PAGE, mclk_cycle) == 1) return 1;
    return 0;
  endfunction

  function automatic void command(logic [2:0] op, int bank, logic [17:0] row, logic [5:0] column, logic [6:0] id);
    bit in_grace;
    int key;
    in_grace = fclk_purge_pending;
    stat_commands[op]++;
    if (trace_commands)
      $display("cycle %0d: %s bank %0d row %h column %0d id %h", mclk_cycle, op_name(op), bank, row, column, id);

    // Fields the opcode does not use
    if (op == 0) fail("be_cmd_valid with opcode 0");
    if (op != OP_RD && op != OP_WR && (column != 0 || id != 0))
      fail($sformatf("%s with nonzero column or id", op_name(op)));
    if (op != OP_ACT && row != 0) fail($sformatf("%s with nonzero row", op_name(op)));
    if ((op == OP_PREA || op == OP_REFAB) && bank != 0) fail($sformatf("%s with nonzero bank", op_name(op)));
    if (need_prea && op != OP_PREA) fail($sformatf("%s before the PREA that follows an mclk reset", op_name(op)));

    // Command record of a directed case
    if (command_log_active) begin
      if (op == OP_RD && inject_now("page_pre")) begin
        log_cycle.push_back(mclk_cycle);
        log_op.push_back(int'(OP_PRE));
        log_bank.push_back(bank);
        log_rid.push_back(-1);
      end
      log_cycle.push_back(mclk_cycle);
      log_op.push_back(int'(op));
      log_bank.push_back(bank);
      log_rid.push_back(-1);
    end

    case (op)
      OP_ACT: begin
        if (bank_open[bank]) fail($sformatf("ACT to open bank %0d", bank));
        spacing(t_pre[bank], pre_all[bank] ? F_RPAB : F_RP, pre_all[bank] ? "tRPab" : "tRP", $sformatf("ACT to bank %0d", bank));
        spacing(last_refab, F_RFCAB, "tRFCab", "ACT");
        spacing(t_refpb[bank], F_RFCPB, "tRFCpb", $sformatf("ACT to bank %0d", bank));
        if (act_history.size() > 0) spacing(act_history[act_history.size() - 1], F_RRD, "tRRD", "ACT");
        if (act_history.size() >= 4) spacing(act_history[act_history.size() - 4], F_FAW, "tFAW", "fifth ACT");
        if (refresh_prea) fail("ACT between a refresh PREA and its REFAB");
        key = bank_row_key(bank, int'(row));
        if (!in_grace && !pending_bank_row.exists(key) && dropped_rows.exists(key))
          fail($sformatf("ACT to bank %0d row %h for a request that fclk_rst_n discarded, %0d mclk cycles after the assertion",
                         bank, row, mclk_cycle - fclk_reset_cycle));
        else if (!in_grace && !pending_bank_row.exists(key))
          fail($sformatf("ACT to bank %0d row %h that no waiting burst needs", bank, row));
        bank_open[bank] = 1;
        bank_row[bank] = int'(row);
        t_act[bank] = mclk_cycle;
        act_history.push_back(mclk_cycle);
        if (act_history.size() > 4) void'(act_history.pop_front());
      end
      OP_RD, OP_WR: begin
        if (!bank_open[bank]) fail($sformatf("%s to closed bank %0d", op_name(op), bank));
        spacing(t_act[bank], F_RCD, "tRCD", $sformatf("%s to bank %0d", op_name(op), bank));
        if (op == OP_RD) begin
          spacing(last_rd, F_CCD, "tCCD", "RD after RD");
          spacing(last_wr, F_WTR, "write to read", "RD after WR");
          last_rd = mclk_cycle;
          t_rd[bank] = mclk_cycle;
        end else begin
          spacing(last_wr, F_CCD, "tCCD", "WR after WR");
          spacing(last_rd, F_RTW, "read to write", "WR after RD");
          last_wr = mclk_cycle;
          t_wr[bank] = mclk_cycle;
        end
        if (bank_open[bank]) column_command(op == OP_WR, bank, column, id);
      end
      OP_PRE: begin
        if (!bank_open[bank]) fail($sformatf("PRE to closed bank %0d", bank));
        precharge_rules(bank, "PRE");
        if (!in_grace && !pre_has_reason(bank))
          fail($sformatf("PRE of bank %0d (row %h open) with no waiting miss, refresh or close-page reason: %0d bursts wait for the bank, all for the open row",
                         bank, bank_row[bank], pending_bank[bank]));
        bank_open[bank] = 0;
        t_pre[bank] = mclk_cycle;
        pre_all[bank] = 0;
      end
      OP_PREA: begin
        for (int other = 0; other < 16; other++) begin
          if (bank_open[other]) precharge_rules(other, "PREA");
        end
        if (!need_prea) begin
          if (field_low(F_PER_BANK, mclk_cycle) == 1) fail("PREA in per-bank refresh mode");
          if (field_high(F_REF_ENABLE, mclk_cycle) == 0) fail("PREA with refresh disabled");
          refresh_prea = 1;
        end else begin
          prea_after_reset = mclk_cycle;
        end
        need_prea = 0;
        for (int other = 0; other < 16; other++) begin
          bank_open[other] = 0;
          t_pre[other] = mclk_cycle;
          pre_all[other] = 1;
        end
        last_prea = mclk_cycle;
      end
      OP_REFAB: begin
        for (int other = 0; other < 16; other++) begin
          if (bank_open[other]) fail($sformatf("REFAB with bank %0d open", other));
          if (!pre_all[other]) spacing(t_pre[other], F_RP, "tRP", $sformatf("REFAB after PRE of bank %0d", other));
        end
        spacing(last_prea, F_RPAB, "tRPab", "REFAB");
        if (!inject_now("refresh")) refresh_seen(0, 0);
        refresh_prea = 0;
        last_refab = mclk_cycle;
      end
      OP_REFPB: begin
        if (bank_open[bank]) fail($sformatf("REFPB to open bank %0d", bank));
        spacing(t_pre[bank], F_RP, "tRP", $sformatf("REFPB to bank %0d", bank));
        refresh_seen(1, inject_now("refpb_bank") ? bank ^ 1 : bank);
        t_refpb[bank] = mclk_cycle;
      end
      default: ;
    endcase

    // Commands that change the state of the observed bank
    if (bank_event_active && (op == OP_PREA || ((op == OP_ACT || op == OP_PRE) && bank == bank_event_bank))) begin
      bank_event_cycle.push_back(mclk_cycle);
      bank_event_op.push_back(int'(op));
    end

    // Sustained page-hit record
    if (throughput_active) begin
      if (op == OP_RD && id[6:5] <= 1) begin
        throughput_time.push_back(mclk_cycle);
        throughput_ok.push_back(pending_read_port[0] > 0 && pending_read_port[1] > 0);
      end else begin
        throughput_time.push_back(-1);
        throughput_ok.push_back(0);
      end
    end
  endfunction

  // WR data at exactly t_wdata and t_wdata + 1 after the WR, with the t_wdata
  // in force when the WR was shown. WRs on either side of a change of t_wdata
  // may send their data out of order, so each beat is matched to the WR whose
  // data is due in this cycle, the oldest where the change leaves a choice.
  function automatic void write_data(bit valid, logic [255:0] data, logic [31:0] strobe);
    int beat;
    logic [255:0] expected;
    logic [31:0] expected_strobe;
    logic [511:0] stored;
    int half;
    int found;
    found = -1;
    half = 0;
    foreach (wr_cycle[position]) begin
      if (found < 0 && wr_first_beat[position] == mclk_cycle - 1) found = position;
    end
    if (found >= 0) begin
      half = 1;
      if (!valid) begin
        fail($sformatf("WR data beat 1 missing (WR at cycle %0d, beat 0 at %0d)", wr_cycle[found], wr_first_beat[found]));
        write_done(found);
        found = -1;
      end
    end else if (valid) begin
      foreach (wr_cycle[position]) begin
        if (found < 0 && wr_first_beat[position] == -NEVER
            && field_may_be(F_WDATA, wr_cycle[position], int'(mclk_cycle - wr_cycle[position])))
          found = position;
      end
      if (found < 0) fail($sformatf("be_wr_valid in cycle %0d with no WR data due", mclk_cycle));
    end
    if (found >= 0) begin
      beat = 2 * wr_index[found] + half;
      expected = write_beat_data(wr_rid[found], beat);
      expected_strobe = write_beat_strobe(wr_rid[found], beat);
      if (strobe != expected_strobe)
        fail($sformatf("WR data beat %0d of burst %h (WR at cycle %0d): strobe %h, expected %h",
                       half, wr_burst[found], wr_cycle[found], strobe, expected_strobe));
      for (int lane = 0; lane < 32; lane++) begin
        if (expected_strobe[lane] && data[8 * lane +: 8] != expected[8 * lane +: 8]) begin
          fail($sformatf("WR data beat %0d of burst %h (WR at cycle %0d): byte %0d is %h, expected %h",
                         half, wr_burst[found], wr_cycle[found], lane, data[8 * lane +: 8], expected[8 * lane +: 8]));
          break;
        end
      end
      stored = dram_read(wr_burst[found]);
      for (int lane = 0; lane < 32; lane++) begin
        if (strobe[lane]) stored[256 * half + 8 * lane +: 8] = data[8 * lane +: 8];
      end
      dram_memory[wr_burst[found]] = stored;
      if (half == 1) begin
        if (!inject_now("wr_data_due")) rq_wr_data_due[wr_rid[found]]--;
        write_done(found);
      end else begin
        wr_first_beat[found] = mclk_cycle;
      end
    end

    // WRs whose data time has passed
    for (int position = wr_cycle.size() - 1; position >= 0; position--) begin
      if (wr_first_beat[position] == -NEVER
          && mclk_cycle - wr_cycle[position] >= longint'(field_high(F_WDATA, wr_cycle[position]))) begin
        fail($sformatf("WR data beat 0 missing (WR at cycle %0d, t_wdata %0d)", wr_cycle[position],
                       field_high(F_WDATA, wr_cycle[position])));
        write_done(position);
      end
    end
  endfunction

  function automatic void write_done(int position);
    wr_cycle.delete(position);
    wr_rid.delete(position);
    wr_index.delete(position);
    wr_burst.delete(position);
    wr_id.delete(position);
    wr_first_beat.delete(position);
  endfunction

  // Once a refresh may have fallen due, commands to the banks are held back
  // until its PREA, so the close-page policy waits for it. The first interval
  // after an mclk reset starts before the PREA of the reset, and one in which
  // refresh was switched on may start anywhere.
  function automatic bit refresh_may_be_due();
    longint earliest;
    int refi_low;
    int refi_high;
    if (field_high(F_REF_ENABLE, mclk_cycle) == 0) return 0;
    earliest = refresh_have_previous ? refresh_due_low : refresh_origin - 2 * RESET_COPY_ALLOWANCE;
    if (fields_settled(F_REF_ENABLE, F_REF_ENABLE) > earliest) return 1;
    field_range_over(F_REFI, earliest, mclk_cycle, refi_low, refi_high);
    return mclk_cycle >= earliest + longint'(refi_low);
  endfunction

  // Close-page policy: an open bank with no waiting hit is precharged once legal
  function automatic void close_page_check(bit command_shown);
    int key;
    bit idle_bank;
    if (field_low(F_CLOSE_PAGE, mclk_cycle) == 0) begin
      for (int bank = 0; bank < 16; bank++) close_wait[bank] = 0;
      return;
    end
    for (int bank = 0; bank < 16; bank++) begin
      key = bank_row_key(bank, bank_row[bank]);
      idle_bank = bank_open[bank] && !pending_bank_row.exists(key)
                  && mclk_cycle - t_act[bank] >= longint'(field_high(F_RAS, t_act[bank]))
                  && mclk_cycle - t_rd[bank] >= longint'(field_high(F_RTP, t_rd[bank]))
                  && mclk_cycle - t_wr[bank] >= longint'(field_high(F_WRP, t_wr[bank]));
      if (!idle_bank || refresh_may_be_due()) close_wait[bank] = 0;
      else if (!command_shown) close_wait[bank]++;
      if (close_wait[bank] > 24)
        fail($sformatf("close-page policy: bank %0d stays open with no waiting hit", bank));
    end
  endfunction

  always @(negedge mclk_rst_n) begin
    if (checks_on) begin
      on_mclk_reset_assert();
      // WRs whose data has not left are lost with the reset
      foreach (wr_rid[position]) rq_wr_data_due[wr_rid[position]]--;
      wr_cycle.delete();
      wr_rid.delete();
      wr_index.delete();
      wr_burst.delete();
      wr_id.delete();
      wr_first_beat.delete();
      need_prea = 1;
      refresh_prea = 0;
      refresh_have_previous = 0;
      refresh_next_bank = -1;
      #0.02;
      if (be_cmd_valid || be_wr_valid) fail("be_cmd_valid or be_wr_valid high just after mclk_rst_n asserted");
    end
  end

  always @(negedge mclk_rst_n) edges_after_reset = 0;
  always @(posedge mclk_rst_n) mclk_in_reset = 0;

  always @(posedge mclk) begin
    logic [255:0] seen_wr_data;
    logic [5:0] seen_column;
    logic [17:0] seen_row;
    mclk_cycle++;

    if (checks_on) begin
      stat_cycles_checked++;

      // Reset, payload and test outputs
      if (!mclk_rst_n && (be_cmd_valid || be_wr_valid)) fail("be_cmd_valid or be_wr_valid high in mclk reset");
      // Payload zero while valid is low. Fields other than the opcode are free in reset and in the first two
      // edges after it.
      if (mclk_rst_n && edges_after_reset < 3) edges_after_reset++;
      if (!be_cmd_valid && be_cmd_op != 0) fail("be_cmd payload nonzero while be_cmd_valid is low");
      if (edges_after_reset > 2) begin
        seen_row = be_cmd_row;
        if (!be_cmd_valid && inject_now("be_cmd_row")) seen_row[0] = !seen_row[0];
        if (!be_cmd_valid && (be_cmd_bank != 0 || seen_row != 0 || be_cmd_col != 0 || be_cmd_id != 0))
          fail("be_cmd payload nonzero while be_cmd_valid is low");
        if (!be_wr_valid && (be_wr_data != 0 || be_wr_strb != 0)) fail("be_wr payload nonzero while be_wr_valid is low");
      end
      if (!test_mode_run && scan_out != 0) fail("scan_out nonzero in functional mode");

      // Latency probes count mclk edges after acceptance and after the FIFO write
      foreach (probe_rids[position]) begin
        if ($realtime > probe_accept_ns[position] + 0.0005) probe_edges_accept[position]++;
        if ($realtime > probe_accept_ns[position] + fclk_period_ns + 0.0005) begin
          probe_edges_write[position]++;
          if (probe_edges_write[position] == 3) begin
            probe_entry[position] = mclk_cycle;
            if (rq_latency_probe[probe_rids[position]] == 2) entry_record.push_back(mclk_cycle);
          end
        end
      end

      seen_wr_data = be_wr_data;
      // The fault flips a bit of every byte of a beat with a strobe set, since a byte written with its strobe low
      // is not checked
      if (be_wr_valid && be_wr_strb != 0 && inject_now("be_wr_data")) seen_wr_data = seen_wr_data ^ {32{8'h01}};
      write_data(be_wr_valid, seen_wr_data, be_wr_strb);
      if (be_cmd_valid) begin
        seen_column = be_cmd_col;
        if (be_cmd_op == OP_RD && inject_now("be_cmd_col")) seen_column[0] = !seen_column[0];
        command(be_cmd_op, int'(be_cmd_bank), be_cmd_row, seen_column, be_cmd_id);
        if (be_cmd_op == OP_RD && inject_now("repeat_rd")) column_command(0, int'(be_cmd_bank), be_cmd_col, be_cmd_id);
      end
      close_page_check(be_cmd_valid);

      // Refresh keeps running except while the block itself is in reset
      if (mclk_rst_n && !need_prea) refresh_deadline();
      if (!mclk_rst_n || need_prea) refresh_origin = mclk_cycle + RESET_COPY_ALLOWANCE;

      // Ports may open t_rpab after the PREA that follows an mclk reset
      if (!reopen_allowed && prea_after_reset != -NEVER
          && mclk_cycle >= prea_after_reset + longint'(field_low(F_RPAB, prea_after_reset)))
        reopen_allowed = 1;
      if (doom_active && reopen_allowed) begin
        bit doomed_left;
        doomed_left = 0;
        for (int port = 0; port < PORTS; port++) begin
          foreach (outstanding_reads[port][index]) if (rq_doomed[outstanding_reads[port][index]]) doomed_left = 1;
          foreach (outstanding_writes[port][index]) if (rq_doomed[outstanding_writes[port][index]]) doomed_left = 1;
        end
        if (!doomed_left) doom_active = 0;
      end

      // Bursts of requests dropped by an fclk reset leave the queues
      if (fclk_purge_pending && mclk_cycle >= fclk_grace_end) begin
        longint drain;
        drain = mclk_cycle;
        foreach (wr_cycle[position]) begin
          if (wr_cycle[position] + longint'(field_high(F_WDATA, wr_cycle[position])) + 2 > drain)
            drain = wr_cycle[position] + longint'(field_high(F_WDATA, wr_cycle[position])) + 2;
        end
        foreach (rd_cycle[position]) begin
          if (rd_cycle[position] + read_latency + 2 > drain) drain = rd_cycle[position] + read_latency + 2;
        end
        fclk_drain_until = drain;
        pending_purge(1);
        fclk_purge_pending = 0;
      end

      // Starvation bound
      for (int position = starve_rids.size() - 1; position >= 0; position--) begin
        if (rq_unissued[starve_rids[position]] == 0 || rq_state[starve_rids[position]] == RQ_DROPPED || rq_doomed[starve_rids[position]]) begin
          if (rq_unissued[starve_rids[position]] == 0) starve_checked++;
          starve_rids.delete(position);
          starve_deadline.delete(position);
        end else if (mclk_cycle > starve_deadline[position]) begin
          fail($sformatf("request %0d of port %0d still has %0d bursts waiting past its starvation limit and the bound of %0d cycles",
                         starve_rids[position], rq_port[starve_rids[position]], rq_unissued[starve_rids[position]], STARVE_BOUND));
          starve_rids.delete(position);
          starve_deadline.delete(position);
        end
      end
    end

    // Read data, read_latency cycles after the RD
    read_between_beats = 0;
    be_rd_valid <= 0;
    be_rd_data <= '0;
    be_rd_id <= '0;
    if (rd_cycle.size() > 0) begin
      if (rd_cycle[0] + read_latency == mclk_cycle + 1) begin
        be_rd_valid <= 1;
        be_rd_data <= rd_data[0][255:0];
        be_rd_id <= rd_id[0];
      end else if (rd_cycle[0] + read_latency + 1 == mclk_cycle + 1) begin
        be_rd_valid <= 1;
        be_rd_data <= rd_data[0][511:256];
        be_rd_id <= rd_id[0];
        read_between_beats = 1;
        rd_id_busy[rd_id[0]] = 0;
        void'(rd_cycle.pop_front());
        void'(rd_id.pop_front());
        void'(rd_data.pop_front());
      end
    end
  end

endmodule
