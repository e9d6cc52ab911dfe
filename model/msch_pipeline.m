-- Ootype-MSCH scheduler pipeline: Q0, P1, P2 and the bank table, one rule per mclk cycle

const
  PORTS: 2;               -- port 0 has the higher class
  BANKS: 2;
  ROWS: 2;
  QUEUE_DEPTH: 2;
  LOW_QUEUE_DEPTH: 1;     -- entries used in the queue of port 1

  -- DRAM timing in mclk cycles; every value is at least 2
  T_RCD: 2;
  T_RP: 2;
  T_RPAB: 2;
  T_RAS: 2;
  T_RRD: 2;
  T_CCD: 2;
  T_RTP: 2;
  T_WRP: 2;
  T_RTW: 3;               -- longer than T_CCD, so reads can lock out a write
  T_WTR: 3;
  T_RFC: 2;

  STARVED_BOUND: 33;      -- cycles from starvation to issue

  -- design rules; each can be turned off to show what it prevents
  R1_GATE_OPEN: true;     -- queue gate stays open while a candidate is valid
  R5_BYPASS: true;        -- Q0 sees the ACT or PRE issued in the same cycle
  DIRECTION_HOLD: true;   -- starved column command holds the other direction
  HOLD_OWNER: true;       -- one starved entry owns a bank hold at a time
  REFRESH_FIRST: true;    -- bank holds never mask refresh commands
  FAIR_STARVED: true;     -- starved candidates and hold hand-over go round robin

type
  Port: 0..PORTS-1;
  Bank: scalarset(BANKS);
  Row: scalarset(ROWS);
  Entry: 0..QUEUE_DEPTH-1;
  Timer: 0..2;
  Wait: 0..STARVED_BOUND;
  Starve: enum { KEEP, STARVE, STARVE_WATCHED };

  Command: enum { NONE, ACT, RD, WR, PRE, PREA, REFAB };

  QueueEntry: record
    valid: boolean;
    bank: Bank;
    row: Row;
    write: boolean;
    hit: boolean;
    starved: boolean;
  end;

  Candidate: record
    valid: boolean;
    entry: Entry;
    gone: boolean;          -- its burst has already left the queue
    command: Command;
    bank: Bank;
    row: Row;
    starved: boolean;
  end;

  Issue: record
    command: Command;
    from_queue: boolean;
    port: Port;
    entry: Entry;
    bank: Bank;
    row: Row;
  end;

  BankState: record
    open: boolean;
    row: Row;
    act_timer: Timer;       -- tRP, tRPab, tRFC
    col_timer: Timer;       -- tRCD
    pre_timer: Timer;       -- tRAS, tRTP, write recovery
  end;

  Legal: record
    act: array [Bank] of boolean;
    rd: array [Bank] of boolean;
    wr: array [Bank] of boolean;
    pre: array [Bank] of boolean;
    prea: boolean;
    refab: boolean;
  end;

  Holder: record
    valid: boolean;
    port: Port;
    entry: Entry;
  end;

  -- one starved entry at a time has its wait counted
  Watch: record
    valid: boolean;
    port: Port;
    entry: Entry;
    wait: Wait;
  end;

  Arrival: record
    valid: boolean;
    bank: Bank;
    row: Row;
    write: boolean;
  end;

var
  queue: array [Port] of array [Entry] of QueueEntry;
  older: array [Port] of array [Entry] of array [Entry] of boolean;
  candidate: array [Port] of Candidate;
  issue: Issue;
  bank: array [Bank] of BankState;
  rrd_timer: Timer;
  ccd_timer: Timer;
  rtw_timer: Timer;
  wtr_timer: Timer;
  legal: Legal;               -- legality for this cycle, registered one cycle ahead
  holder: array [Bank] of Holder;
  refresh_pending: boolean;
  starve_turn: Port;          -- first port for starved candidates and bank holds
  watch: Watch;


-- legality against the bank table; ahead = 1 judges the next cycle
function allowed(command: Command; b: Bank; ahead: Timer): boolean;
begin
  switch command
    case ACT:
      return !bank[b].open & bank[b].act_timer <= ahead & rrd_timer <= ahead;
    case RD:
      return bank[b].open & bank[b].col_timer <= ahead & ccd_timer <= ahead & wtr_timer <= ahead;
    case WR:
      return bank[b].open & bank[b].col_timer <= ahead & ccd_timer <= ahead & rtw_timer <= ahead;
    case PRE:
      return bank[b].open & bank[b].pre_timer <= ahead;
  endswitch;
  return false;
end;

function prea_allowed(ahead: Timer): boolean;
begin
  return (exists b: Bank do bank[b].open endexists)
    & (forall b: Bank do !bank[b].open | bank[b].pre_timer <= ahead endforall);
end;

function refab_allowed(ahead: Timer): boolean;
begin
  return forall b: Bank do !bank[b].open & bank[b].act_timer <= ahead endforall;
end;

-- commands that the last issued command forbids in this cycle; every
-- timing value is at least 2, so this mask covers the registered legality
function masked_by_issue(command: Command; b: Bank): boolean;
begin
  switch issue.command
    case NONE:
      return false;
    case ACT:
      return command = ACT | issue.bank = b;
    case RD, WR:
      return command = RD | command = WR | (command = PRE & issue.bank = b);
    case PRE:
      return issue.bank = b;
    case PREA, REFAB:
      return true;
  endswitch;
  return true;
end;

-- next command of a queue entry
function entry_command(p: Port; e: Entry): Command;
begin
  alias x: queue[p][e] do
    if x.hit then
      if x.write then
        return WR;
      else
        return RD;
      endif;
    elsif bank[x.bank].open then
      return PRE;
    else
      return ACT;
    endif;
  end;
end;

-- a PRE that would close the row of page hits waiting in the same queue
function closes_hit_row(p: Port; e: Entry): boolean;
begin
  return entry_command(p, e) = PRE
    & exists f: Entry do
        queue[p][f].valid & queue[p][f].hit & queue[p][f].bank = queue[p][e].bank
      endexists;
end;

function blocked(p: Port; e: Entry): boolean;
begin
  return exists f: Entry do
    queue[p][f].valid & older[p][f][e]
    & queue[p][f].bank = queue[p][e].bank & queue[p][f].row = queue[p][e].row
  endexists;
end;

-- holds that mask a command of queue entry (p, e)
function hold_masks(p: Port; e: Entry; command: Command; b: Bank): boolean;
begin
  if refresh_pending then
    return true;
  endif;

  -- bank hold
  if HOLD_OWNER then
    if holder[b].valid & !(holder[b].port = p & holder[b].entry = e) then
      return true;
    endif;
  else
    if exists q: Port do exists f: Entry do
         queue[q][f].valid & queue[q][f].starved & queue[q][f].bank = b & !(q = p & f = e)
       endexists endexists then
      return true;
    endif;
  endif;

  -- direction hold
  if DIRECTION_HOLD & (command = RD | command = WR) then
    for c: Bank do
      if holder[c].valid then
        alias h: queue[holder[c].port][holder[c].entry] do
          if h.hit & h.write & rtw_timer > 0 & command = RD then
            return true;
          endif;
          if h.hit & !h.write & wtr_timer > 0 & command = WR then
            return true;
          endif;
        end;
      endif;
    end;
  endif;
  return false;
end;

function maintenance_masked(): boolean;
begin
  if REFRESH_FIRST then
    return false;
  endif;
  return exists b: Bank do bank[b].open & holder[b].valid endexists;
end;

function room(p: Port): boolean;
begin
  return exists e: Entry do !queue[p][e].valid & (p = 0 | e < LOW_QUEUE_DEPTH) endexists;
end;

function can_starve(p: Port): boolean;
begin
  return exists e: Entry do queue[p][e].valid & !queue[p][e].starved endexists;
end;

procedure tick(var t: Timer);
begin
  if t > 0 then
    t := t - 1;
  endif;
end;

procedure raise_to(var t: Timer; value: Timer);
begin
  if t < value then
    t := value;
  endif;
end;

procedure clear_entry(p: Port; e: Entry);
begin
  undefine queue[p][e];
  queue[p][e].valid := false;
  for f: Entry do
    older[p][e][f] := false;
    older[p][f][e] := false;
  end;
end;


-- one mclk cycle: every value read below is the register value at the start
-- of the cycle, and every assignment is the value at its end
procedure cycle(arrival: array [Port] of Arrival; starve: array [Port] of Starve; refresh_due: boolean);
var
  grant: Issue;
  take: boolean;
  next_candidate: array [Port] of Candidate;
  next_legal: Legal;
  command: Command;
  better: boolean;
  empty: boolean;
  free: Entry;
  p: Port;
  turn: Port;
  bank_before: array [Bank] of BankState;
  was_valid: array [Port] of array [Entry] of boolean;
begin
  bank_before := bank;
  turn := starve_turn;
  for p: Port do
    for e: Entry do
      was_valid[p][e] := queue[p][e].valid;
    end;
  end;

  -- P2: refresh, then starved candidates, then by class
  undefine grant;
  grant.command := NONE;
  grant.from_queue := false;
  if refresh_pending & !maintenance_masked() & issue.command = NONE then
    if legal.prea then
      grant.command := PREA;
    elsif legal.refab then
      grant.command := REFAB;
    endif;
  endif;
  for pass: 0..1 do
    for k: Port do
      if FAIR_STARVED & pass = 0 then
        p := (starve_turn + k) % PORTS;
      else
        p := k;
      endif;
      alias c: candidate[p] do
        if grant.command = NONE & c.valid & (c.starved | pass = 1) then
          take := !(issue.from_queue & issue.port = p & issue.entry = c.entry)
                  & !masked_by_issue(c.command, c.bank)
                  & !hold_masks(p, c.entry, c.command, c.bank);
          switch c.command
            case ACT: take := take & legal.act[c.bank];
            case RD:  take := take & legal.rd[c.bank];
            case WR:  take := take & legal.wr[c.bank];
            case PRE: take := take & legal.pre[c.bank];
          endswitch;
          if take then
            if FAIR_STARVED & c.starved then
              turn := (p + 1) % PORTS;
            endif;
            grant.command := c.command;
            grant.from_queue := true;
            grant.port := p;
            grant.entry := c.entry;
            grant.bank := c.bank;
            grant.row := c.row;
          endif;
        endif;
      end;
    end;
  end;

  -- what the DRAM sees
  switch grant.command
    case NONE:
    case PREA:
      assert prea_allowed(0) "PREA against the bank state";
    case REFAB:
      assert refab_allowed(0) "REFAB against the bank state";
    else
      assert allowed(grant.command, grant.bank, 0) "command against the bank state";
      if grant.command = RD | grant.command = WR then
        assert bank[grant.bank].row = grant.row "column command to a row that is not open";
      endif;
      alias x: queue[grant.port][grant.entry] do
        assert x.valid & !candidate[grant.port].gone "burst issued twice";
      end;
  endswitch;

  -- P1: one candidate per queue, judged one cycle ahead
  for p: Port do
    undefine next_candidate[p];
    next_candidate[p].valid := false;
    for e: Entry do
      alias x: queue[p][e] do
        if x.valid then
          command := entry_command(p, e);
          if !blocked(p, e) & allowed(command, x.bank, 1) & !hold_masks(p, e, command, x.bank) then
            alias n: next_candidate[p] do
              if !n.valid then
                better := true;
              elsif x.starved != n.starved then
                better := x.starved;
              elsif closes_hit_row(p, e) != closes_hit_row(p, n.entry) then
                better := !closes_hit_row(p, e);
              else
                better := older[p][e][n.entry];
              endif;
              if better then
                n.valid := true;
                n.entry := e;
                n.gone := false;
                n.command := command;
                n.bank := x.bank;
                n.row := x.row;
                n.starved := x.starved;
              endif;
            end;
          endif;
        endif;
      end;
    end;
  end;

  -- legality registers for the next cycle
  for b: Bank do
    next_legal.act[b] := allowed(ACT, b, 1);
    next_legal.rd[b] := allowed(RD, b, 1);
    next_legal.wr[b] := allowed(WR, b, 1);
    next_legal.pre[b] := allowed(PRE, b, 1);
  end;
  next_legal.prea := prea_allowed(1);
  next_legal.refab := refab_allowed(1);

  -- queue clock gate
  for p: Port do
    empty := forall e: Entry do !queue[p][e].valid endforall;
    if !R1_GATE_OPEN & empty & !arrival[p].valid then
      next_candidate[p] := candidate[p];
    endif;
  end;

  -- bank table and timers
  for b: Bank do
    tick(bank[b].act_timer);
    tick(bank[b].col_timer);
    tick(bank[b].pre_timer);
  end;
  tick(rrd_timer);
  tick(ccd_timer);
  tick(rtw_timer);
  tick(wtr_timer);
  switch grant.command
    case ACT:
      alias k: bank[grant.bank] do
        k.open := true;
        k.row := grant.row;
        raise_to(k.col_timer, T_RCD - 1);
        raise_to(k.pre_timer, T_RAS - 1);
      end;
      raise_to(rrd_timer, T_RRD - 1);
    case RD:
      raise_to(bank[grant.bank].pre_timer, T_RTP - 1);
      raise_to(ccd_timer, T_CCD - 1);
      raise_to(rtw_timer, T_RTW - 1);
    case WR:
      raise_to(bank[grant.bank].pre_timer, T_WRP - 1);
      raise_to(ccd_timer, T_CCD - 1);
      raise_to(wtr_timer, T_WTR - 1);
    case PRE:
      alias k: bank[grant.bank] do
        k.open := false;
        undefine k.row;
        raise_to(k.act_timer, T_RP - 1);
      end;
    case PREA:
      for b: Bank do
        if bank[b].open then
          bank[b].open := false;
          undefine bank[b].row;
          raise_to(bank[b].act_timer, T_RPAB - 1);
        endif;
      end;
    case REFAB:
      for b: Bank do
        raise_to(bank[b].act_timer, T_RFC - 1);
      end;
  endswitch;

  -- row-hit flags follow ACT and PRE
  for p: Port do
    for e: Entry do
      alias x: queue[p][e] do
        if x.valid then
          switch grant.command
            case ACT:
              if x.bank = grant.bank then
                x.hit := x.row = grant.row;
              endif;
            case PRE:
              if x.bank = grant.bank then
                x.hit := false;
              endif;
            case PREA:
              x.hit := false;
          endswitch;
        endif;
      end;
    end;
  end;

  -- the granted entry leaves in the P2 cycle
  if grant.command = RD | grant.command = WR then
    clear_entry(grant.port, grant.entry);
    if next_candidate[grant.port].valid & next_candidate[grant.port].entry = grant.entry then
      next_candidate[grant.port].gone := true;
    endif;
    if watch.valid & watch.port = grant.port & watch.entry = grant.entry then
      undefine watch;
      watch.valid := false;
    endif;
    for b: Bank do
      if holder[b].valid & holder[b].port = grant.port & holder[b].entry = grant.entry then
        undefine holder[b];
        holder[b].valid := false;
      endif;
    end;
  endif;

  -- starvation, in age order within a port, and the wait bound
  if watch.valid then
    assert watch.wait < STARVED_BOUND "starved entry not issued within the bound";
    watch.wait := watch.wait + 1;
  endif;
  for p: Port do
    if starve[p] != KEEP then
      for e: Entry do
        alias x: queue[p][e] do
          if x.valid & !x.starved
             & forall f: Entry do !(queue[p][f].valid & older[p][f][e] & !queue[p][f].starved) endforall then
            x.starved := true;
            if starve[p] = STARVE_WATCHED then
              watch.valid := true;
              watch.port := p;
              watch.entry := e;
              watch.wait := 0;
            endif;
          endif;
        end;
      end;
    endif;
  end;

  -- Q0: a free entry by the registered valid bits
  for p: Port do
    if arrival[p].valid then
      free := 0;
      while was_valid[p][free] do
        free := free + 1;
      end;
      alias x: queue[p][free] do
        x.valid := true;
        x.bank := arrival[p].bank;
        x.row := arrival[p].row;
        x.write := arrival[p].write;
        x.starved := false;
        if R5_BYPASS then
          x.hit := bank[x.bank].open & bank[x.bank].row = x.row;
        else
          x.hit := bank_before[x.bank].open & bank_before[x.bank].row = x.row;
        endif;
        for f: Entry do
          older[p][f][free] := f != free & queue[p][f].valid;
          older[p][free][f] := false;
        end;
      end;
    endif;
  end;

  -- a free bank hold goes to the oldest starved entry of the next port in turn
  starve_turn := turn;
  for b: Bank do
    if !holder[b].valid then
      for k: Port do
        if FAIR_STARVED then
          p := (turn + k) % PORTS;
        else
          p := k;
        endif;
        for e: Entry do
          alias x: queue[p][e] do
            if !holder[b].valid & x.valid & x.starved & x.bank = b
               & forall f: Entry do
                   !(queue[p][f].valid & queue[p][f].starved & queue[p][f].bank = b & older[p][f][e])
                 endforall then
              holder[b].valid := true;
              holder[b].port := p;
              holder[b].entry := e;
            endif;
          end;
        end;
      end;
    endif;
  end;

  -- refresh; the interval is far longer than the bound, so the model lets a
  -- refresh fall due only before the watched entry starts waiting
  if grant.command = REFAB then
    refresh_pending := false;
  elsif refresh_due then
    refresh_pending := true;
  endif;

  candidate := next_candidate;
  legal := next_legal;
  issue := grant;
end;


startstate "reset"
begin
  for p: Port do
    for e: Entry do
      undefine queue[p][e];
      queue[p][e].valid := false;
      for f: Entry do
        older[p][e][f] := false;
      end;
    end;
    undefine candidate[p];
    candidate[p].valid := false;
  end;
  undefine issue;
  issue.command := NONE;
  issue.from_queue := false;
  for b: Bank do
    undefine bank[b];
    bank[b].open := false;
    bank[b].act_timer := 0;
    bank[b].col_timer := 0;
    bank[b].pre_timer := 0;
    undefine holder[b];
    holder[b].valid := false;
  end;
  rrd_timer := 0;
  ccd_timer := 0;
  rtw_timer := 0;
  wtr_timer := 0;
  for b: Bank do
    legal.act[b] := true;
    legal.rd[b] := false;
    legal.wr[b] := false;
    legal.pre[b] := false;
  end;
  legal.prea := false;
  legal.refab := true;
  refresh_pending := false;
  starve_turn := 0;
  undefine watch;
  watch.valid := false;
end;


-- inputs of a cycle: at most one burst into one queue, starvation at one
-- port, refresh due
function inputs_allowed(starving: Port; starve: Starve; refresh_due: boolean): boolean;
begin
  return (starve != KEEP -> can_starve(starving))
    & (starve = STARVE_WATCHED -> !watch.valid)
    & (refresh_due -> !refresh_pending & !watch.valid);
end;

ruleset starving: Port; starve: Starve; refresh_due: boolean do
  rule "cycle, no burst arrives"
    inputs_allowed(starving, starve, refresh_due) & (starving = 0 | starve != KEEP)
  ==>
  var
    arrival: array [Port] of Arrival;
    starves: array [Port] of Starve;
  begin
    undefine arrival;
    for p: Port do
      arrival[p].valid := false;
      starves[p] := KEEP;
    end;
    starves[starving] := starve;
    cycle(arrival, starves, refresh_due);
  end;

  ruleset p: Port; b: Bank; r: Row; w: boolean do
    rule "cycle, a burst arrives"
      room(p) & (w -> p = 1) & inputs_allowed(starving, starve, refresh_due) & (starving = 0 | starve != KEEP)
    ==>
    var
      arrival: array [Port] of Arrival;
      starves: array [Port] of Starve;
    begin
      undefine arrival;
      for q: Port do
        arrival[q].valid := false;
        starves[q] := KEEP;
      end;
      arrival[p].valid := true;
      arrival[p].bank := b;
      arrival[p].row := r;
      arrival[p].write := w;
      starves[starving] := starve;
      cycle(arrival, starves, refresh_due);
    end;
  end;
end;


-- Q0 and the broadcasts keep every row-hit flag equal to the bank table
invariant "row-hit flags match the bank table"
  forall p: Port do forall e: Entry do
    queue[p][e].valid
    -> queue[p][e].hit = (bank[queue[p][e].bank].open & bank[queue[p][e].bank].row = queue[p][e].row)
  endforall endforall;
