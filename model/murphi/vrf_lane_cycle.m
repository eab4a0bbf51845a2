const
  REGS: 4;
  GROUPS: 2;                                     -- groups per register in this lane
  GROUP_ELEMS: 4;
  ELEMS: 8;
  COLLECTOR_DEPTH: 4;
  RATE_CHECK: false;                             -- full rate needs the depth from the sweep
  LATENCY: 2;                                    -- FMA and ALU pipes
  PIPE_ENTRIES: 4;
  WB_GROUPS: 2;                                  -- write buffer, in groups
  LD_CREDITS: 12;
  E12_HOLD: 7;                                   -- cycles from the lane micro-op register to the E12 port load
  UOPS: 4;
  INSTANCES: 4;
  BURSTS: 2;                                     -- stall bursts in one run
  BURST_LEN: 5;
  MAX_CYCLE: 90;
  SCENARIOS: 10;

type
  unit_t: enum {FMA, ALU, LOAD, STORE};
  pointer_t: enum {PTR_NONE, PTR_ACTIVE, PTR_QUEUED, PTR_COMPLETE};
  seq_t: 0..UOPS-1;
  seqx_t: 0..UOPS;                               -- UOPS stands for none or the initial value
  reg_t: 0..REGS-1;
  elem_t: 0..ELEMS-1;
  count_t: 0..ELEMS;
  group_t: 0..GROUPS-1;
  groupx_t: 0..GROUPS;
  bank_t: 0..1;
  frame_t: 0..3;
  stream_t: 0..3;                                -- FMA a, FMA b, ALU a, store
  pipe_t: 0..2;                                  -- FMA, ALU, store operand ports
  wport_t: 0..2;                                 -- FMA, ALU, load result ports
  inst_t: 0..INSTANCES-1;
  flight_t: 0..1;
  cycle_t: 0..MAX_CYCLE;
  scenario_t: 0..SCENARIOS-1;
  signal_t: 0..4;                                -- FMA ready, ALU ready, store ready, FMA valid, ALU valid
  beat_t: 0..2*ELEMS;

  uop_t: record
    unit: unit_t;
    vd: reg_t;
    va: reg_t;
    vb: reg_t;
    n: count_t;                                  -- elements in this lane
    beats: count_t;                              -- load beats, ceil(vl / 8)
    arrive: cycle_t;                             -- earliest cycle at the lane micro-op register
  end;

  flight_entry_t: record
    group: group_t;
    stage: 0..1;                                 -- 0 address register loaded, 1 macro read done
  end;

  stream_state_t: record
    reg: reg_t;
    ptr: pointer_t;
    port: wport_t;                               -- writer port of a chained source
    inst: inst_t;                                -- writer instance of a chained source
    bank_mode: boolean;
    present: count_t;                            -- next element for the operand port register
    recv: count_t;                               -- next element into the collector
    next_group: groupx_t;
    flights: 0..2;
    flight: array[flight_t] of flight_entry_t;
    lost: boolean;                               -- lost a slot this frame
    expect: array[elem_t] of seqx_t;             -- model only
  end;

var
  scenario: scenario_t;
  prog: array[seq_t] of uop_t;
  issued: seqx_t;
  cycle: cycle_t;
  frame: frame_t;
  rate_check: boolean;
  stall_left: array[signal_t] of 0..BURST_LEN;
  bursts_used: 0..BURSTS;

  -- SCOREBOARD
  next_inst: array[wport_t] of inst_t;
  dinst: array[seq_t] of inst_t;
  issue_cycle: array[seq_t] of cycle_t;
  arch: array[reg_t] of array[elem_t] of seqx_t;

  -- READ SIDE
  op_act: array[pipe_t] of seqx_t;
  op_que: array[pipe_t] of seqx_t;
  stream: array[stream_t] of stream_state_t;
  queued_stream: array[stream_t] of stream_state_t;
  op_valid: array[pipe_t] of boolean;
  op_elem: array[pipe_t] of count_t;
  pipe_count: array[wport_t] of 0..PIPE_ENTRIES;
  pipe_age: array[wport_t] of array[0..PIPE_ENTRIES-1] of 0..LATENCY;

  -- WRITE SIDE
  wr_act: array[wport_t] of seqx_t;
  wr_que: array[wport_t] of seqx_t;
  produced: array[wport_t] of count_t;
  committed: array[wport_t] of groupx_t;
  rr_valid: array[wport_t] of boolean;
  rr_elem: array[wport_t] of elem_t;
  ld_beats_sent: beat_t;
  ld_beats_taken: count_t;                       -- beats taken by the active load
  ld_buffer: 0..LD_CREDITS;
  ld_credits: 0..LD_CREDITS;
  ld_credit_return: boolean;

  -- BANKS
  bank: array[reg_t] of array[elem_t] of seqx_t;
  last_writer: array[reg_t] of seqx_t;

-- DECODE

function has_read(u: unit_t): boolean;
begin
  return u != LOAD;
end;

function has_write(u: unit_t): boolean;
begin
  return u != STORE;
end;

function pipe_of(u: unit_t): pipe_t;
begin
  switch u
    case FMA: return 0;
    case ALU: return 1;
  else
    return 2;
  end;
end;

function wport_of(u: unit_t): wport_t;
begin
  switch u
    case FMA: return 0;
    case ALU: return 1;
  else
    return 2;
  end;
end;

function stream_pipe(s: stream_t): pipe_t;
begin
  switch s
    case 0, 1: return 0;
    case 2: return 1;
  else
    return 2;
  end;
end;

function stream_slot(s: stream_t): frame_t;
begin
  switch s
    case 0, 2: return 0;
    case 1: return 1;
  else
    return 2;
  end;
end;

function stream_used(s: stream_t; u: unit_t): boolean;
begin
  switch s
    case 0, 1: return u = FMA;
    case 2: return u = ALU;
  else
    return u = STORE;
  end;
end;

function stream_source(s: stream_t; x: seq_t): reg_t;
begin
  if s = 1 then return prog[x].vb; end;
  return prog[x].va;
end;

function groups_of(n: count_t): groupx_t;
begin
  return (n + GROUP_ELEMS - 1) / GROUP_ELEMS;
end;

function min(a: count_t; b: count_t): count_t;
begin
  if a < b then return a; end;
  return b;
end;

function max(a: count_t; b: count_t): count_t;
begin
  if a > b then return a; end;
  return b;
end;

-- SCENARIOS

procedure set_uop(x: seq_t; u: unit_t; d: reg_t; a: reg_t; b: reg_t; n: count_t; beats: count_t; t: cycle_t);
begin
  prog[x].unit := u;
  if has_write(u) then prog[x].vd := d; end;
  if has_read(u) then prog[x].va := a; end;
  if u = FMA then prog[x].vb := b; end;
  prog[x].n := n;
  if u = LOAD then prog[x].beats := beats; end;
  prog[x].arrive := t;
end;

procedure load_scenario(c: scenario_t);
begin
  undefine prog;
  rate_check := false;
  switch c
    case 0:
      -- writer then chained reader, reader then chained store
      set_uop(0, LOAD, 0, 0, 0, 8, 8, 0);
      set_uop(1, ALU, 1, 0, 0, 8, 0, 1);
      set_uop(2, STORE, 0, 1, 0, 8, 0, 2);
    case 1:
      -- reader longer than its writer (R3)
      set_uop(0, LOAD, 0, 0, 0, 1, 1, 0);
      set_uop(1, ALU, 1, 0, 0, 8, 0, 1);
    case 2:
      -- writer with no element in this lane (R3)
      set_uop(0, LOAD, 0, 0, 0, 0, 1, 0);
      set_uop(1, FMA, 1, 0, 0, 8, 0, 1);
    case 3:
      -- two readers on one bank slot, one of them chained (R2)
      set_uop(0, FMA, 1, 0, 0, 6, 0, 0);
      set_uop(1, ALU, 2, 1, 0, 8, 0, 0);
    case 4:
      -- reader chained to a queued writer behind an older writer of another register, then a
      -- one-group writer on the same port
      set_uop(0, FMA, 2, 0, 0, 8, 0, 0);
      set_uop(1, FMA, 1, 0, 0, 8, 0, 0);
      set_uop(2, ALU, 3, 1, 0, 8, 0, 0);
      set_uop(3, FMA, 0, 2, 2, 4, 0, 0);
    case 5:
      -- back-to-back loads with a partial last group
      set_uop(0, LOAD, 0, 0, 0, 5, 5, 0);
      set_uop(1, LOAD, 1, 0, 0, 5, 5, 0);
      set_uop(2, LOAD, 2, 0, 0, 5, 5, 0);
    case 6:
      -- FMA a and ALU a start one cycle apart on the even bank
      set_uop(0, FMA, 1, 0, 0, 8, 0, 0);
      set_uop(1, ALU, 2, 0, 0, 8, 0, 1);
      rate_check := true;
    case 7:
      -- the same with a store on the odd bank
      set_uop(0, FMA, 1, 0, 2, 8, 0, 0);
      set_uop(1, ALU, 2, 0, 0, 8, 0, 1);
      set_uop(2, STORE, 0, 0, 0, 8, 0, 2);
      rate_check := true;
    case 8:
      -- vd = va: element j is read before it is written
      set_uop(0, LOAD, 0, 0, 0, 8, 8, 0);
      set_uop(1, FMA, 0, 0, 0, 8, 0, 1);
      set_uop(2, STORE, 0, 0, 0, 8, 0, 1);
    case 9:
      -- chain through two pipes
      set_uop(0, LOAD, 0, 0, 0, 7, 7, 0);
      set_uop(1, FMA, 1, 0, 0, 7, 0, 0);
      set_uop(2, ALU, 2, 1, 0, 7, 0, 0);
      set_uop(3, STORE, 0, 2, 0, 7, 0, 0);
  end;
end;

-- SCOREBOARD (one lane, so in flight means in this lane)

function write_busy(y: seq_t): boolean;
var w: wport_t;
begin
  w := wport_of(prog[y].unit);
  return wr_act[w] = y | wr_que[w] = y;
end;

function read_busy(y: seq_t): boolean;
var p: pipe_t;
begin
  p := pipe_of(prog[y].unit);
  return op_act[p] = y | op_que[p] = y;
end;

function reads_reg(y: seq_t; r: reg_t): boolean;
begin
  switch prog[y].unit
    case FMA: return prog[y].va = r | prog[y].vb = r;
    case ALU, STORE: return prog[y].va = r;
  else
    return false;
  end;
end;

function can_issue(): boolean;
var x: seq_t; u: unit_t;
begin
  if issued = UOPS then return false; end;
  x := issued;
  if isundefined(prog[x].unit) then return false; end;
  if cycle < prog[x].arrive then return false; end;
  u := prog[x].unit;
  if has_read(u) then
    if op_que[pipe_of(u)] != UOPS then return false; end;
  end;
  if has_write(u) then
    if wr_que[wport_of(u)] != UOPS then return false; end;
    for y: seq_t do
      if y < x then
        if has_write(prog[y].unit) then
          if prog[y].vd = prog[x].vd & write_busy(y) then return false; end;
        end;
        if has_read(prog[y].unit) then
          if reads_reg(y, prog[x].vd) & read_busy(y) then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

function writer_of(r: reg_t): seqx_t;
begin
  for y: seq_t do
    if y < issued then
      if has_write(prog[y].unit) then
        if prog[y].vd = r & write_busy(y) then return y; end;
      end;
    end;
  end;
  return UOPS;
end;

-- STREAM HELPERS

function writer_seq(st: stream_state_t): seqx_t;
begin
  if st.ptr = PTR_ACTIVE then return wr_act[st.port]; end;
  if st.ptr = PTR_QUEUED then return wr_que[st.port]; end;
  return UOPS;
end;

function buffered(s: stream_t): count_t;
var n: count_t; x: seq_t; g: group_t;
begin
  n := stream[s].recv - stream[s].present;
  x := op_act[stream_pipe(s)];
  for i: flight_t do
    if i < stream[s].flights then
      g := stream[s].flight[i].group;
      n := n + min(GROUP_ELEMS * g + GROUP_ELEMS, prog[x].n) - max(GROUP_ELEMS * g, stream[s].recv);
    end;
  end;
  return n;
end;

function group_readable(s: stream_t; g: group_t): boolean;
var y: seqx_t;
begin
  switch stream[s].ptr
    case PTR_NONE, PTR_COMPLETE:
      return true;
    case PTR_ACTIVE:
      y := wr_act[stream[s].port];
      return g < committed[stream[s].port] | g >= groups_of(prog[y].n);
    case PTR_QUEUED:
      y := wr_que[stream[s].port];
      return g >= groups_of(prog[y].n);
  end;
  return false;
end;

-- A stream asks for its next group when the group fits after the elements the port can take
-- before the group lands.
function wants_group(s: stream_t): boolean;
var x: seq_t; g: group_t; size: count_t; take: count_t;
begin
  if op_act[stream_pipe(s)] = UOPS then return false; end;
  x := op_act[stream_pipe(s)];
  if !stream_used(s, prog[x].unit) | !stream[s].bank_mode then return false; end;
  if stream[s].next_group >= groups_of(prog[x].n) | stream[s].flights = 2 then return false; end;
  g := stream[s].next_group;
  if !group_readable(s, g) then return false; end;
  size := min(GROUP_ELEMS * g + GROUP_ELEMS, prog[x].n) - max(GROUP_ELEMS * g, stream[s].recv);
  take := min(2, stream[s].recv - stream[s].present);
  return buffered(s) + size <= COLLECTOR_DEPTH + take;
end;

function want_bank(s: stream_t): bank_t;
begin
  return stream[s].next_group % 2;
end;

function start_count(s: stream_t): count_t;
var x: seq_t;
begin
  x := op_act[stream_pipe(s)];
  if cycle >= issue_cycle[x] + E12_HOLD then return 0; end;
  return issue_cycle[x] + E12_HOLD - cycle;
end;

-- A slot owner and a stream that lost its slot in this frame come first, fewer elements buffered
-- ahead and the owner on a tie. Then the start count, and last the lower stream number.
function goes_before(s: stream_t; t: stream_t): boolean;
var s_owner: boolean; t_owner: boolean;
begin
  s_owner := frame != 3 & stream_slot(s) = frame;
  t_owner := frame != 3 & stream_slot(t) = frame;
  if (s_owner | stream[s].lost) != (t_owner | stream[t].lost) then
    return s_owner | stream[s].lost;
  end;
  if buffered(s) != buffered(t) then return buffered(s) < buffered(t); end;
  if s_owner != t_owner then return s_owner; end;
  if start_count(s) != start_count(t) then return start_count(s) < start_count(t); end;
  return s < t;
end;

procedure open_stream(var st: stream_state_t; x: seq_t; s: stream_t);
var r: reg_t; y: seqx_t;
begin
  r := stream_source(s, x);
  st.reg := r;
  y := writer_of(r);
  if y = UOPS then
    st.ptr := PTR_NONE;
    st.bank_mode := true;
  else
    st.port := wport_of(prog[y].unit);
    st.inst := dinst[y];
    if wr_act[st.port] = y then
      st.ptr := PTR_ACTIVE;
    else
      assert wr_que[st.port] = y "chained writer is neither active nor queued";
      st.ptr := PTR_QUEUED;
    end;
    st.bank_mode := false;
  end;
  st.present := 0;
  st.recv := 0;
  st.next_group := 0;
  st.flights := 0;
  undefine st.flight;
  st.lost := false;
  for j: elem_t do
    if j < prog[x].n then st.expect[j] := arch[r][j]; else undefine st.expect[j]; end;
  end;
end;

-- START

ruleset c: scenario_t; f: frame_t do
  startstate
  begin
    scenario := c;
    load_scenario(c);
    issued := 0;
    cycle := 0;
    frame := f;
    for i: signal_t do stall_left[i] := 0; end;
    bursts_used := 0;
    for w: wport_t do
      next_inst[w] := 3;
      wr_act[w] := UOPS;
      wr_que[w] := UOPS;
      undefine produced[w];
      undefine committed[w];
      rr_valid[w] := false;
      undefine rr_elem[w];
      pipe_count[w] := 0;
      undefine pipe_age[w];
    end;
    undefine dinst;
    undefine issue_cycle;
    for p: pipe_t do
      op_act[p] := UOPS;
      op_que[p] := UOPS;
      op_valid[p] := false;
      undefine op_elem[p];
    end;
    for s: stream_t do
      undefine stream[s];
      undefine queued_stream[s];
    end;
    ld_beats_sent := 0;
    undefine ld_beats_taken;
    ld_buffer := 0;
    ld_credits := LD_CREDITS;
    ld_credit_return := false;
    for r: reg_t do
      last_writer[r] := UOPS;
      for j: elem_t do
        bank[r][j] := UOPS;
        arch[r][j] := UOPS;
      end;
    end;
  end;
end;

-- ONE CLOCK CYCLE

function finished(): boolean;
begin
  if issued < UOPS then
    if !isundefined(prog[issued].unit) then return false; end;
  end;
  for p: pipe_t do
    if op_act[p] != UOPS then return false; end;
  end;
  for w: wport_t do
    if wr_act[w] != UOPS then return false; end;
  end;
  return true;
end;

function burst_ok(start: 0..5; long: boolean): boolean;
begin
  if start = 5 then return !long; end;
  return bursts_used < BURSTS & stall_left[start] = 0;
end;

-- Each cycle may start one stall burst (start < 5) of one or BURST_LEN cycles.
ruleset start: 0..5; long: boolean do
  rule "clock"
    !finished() & burst_ok(start, long)
  ==>
  var
    stalled: array[signal_t] of boolean;
    x: seqx_t; y: seqx_t; w: wport_t; p: pipe_t; g: group_t; r: reg_t; j: count_t;
    served: array[stream_t] of boolean;
    want: array[stream_t] of boolean;
    write_bank: 0..2;                    -- 2 for none
    write_word: reg_t;
    read_word: array[bank_t] of 0..REGS; -- REGS for none
    best: 0..4;                          -- 4 for none
    beats_total: beat_t;
    dropped: boolean;
    pick: boolean;
    avail: array[stream_t] of boolean;
    from_bypass: array[stream_t] of boolean;
    load_port: array[pipe_t] of boolean;
    take: array[pipe_t] of boolean;
    ready: boolean;
    size: count_t;
    room: count_t;
    done_write: array[wport_t] of boolean;
    result_in: array[wport_t] of boolean;
    new_elem: array[wport_t] of count_t;
    beat_in: boolean;
    head: count_t;
  begin
    -- STALLS
    if start != 5 then
      stall_left[start] := (long ? BURST_LEN : 1);
      bursts_used := bursts_used + 1;
    end;
    for i: signal_t do
      stalled[i] := stall_left[i] > 0;
      if stall_left[i] > 0 then stall_left[i] := stall_left[i] - 1; end;
    end;

    -- ISSUE
    if can_issue() then
      x := issued;
      if has_write(prog[x].unit) then
        w := wport_of(prog[x].unit);
        dinst[x] := next_inst[w];
        next_inst[w] := (next_inst[w] + 1) % INSTANCES;
      end;
      issue_cycle[x] := cycle;
      if has_read(prog[x].unit) then
        p := pipe_of(prog[x].unit);
        for s: stream_t do
          if stream_used(s, prog[x].unit) then
            if op_act[p] = UOPS then
              open_stream(stream[s], x, s);
            else
              open_stream(queued_stream[s], x, s);
            end;
          end;
        end;
        if op_act[p] = UOPS then op_act[p] := x; else op_que[p] := x; end;
      end;
      if has_write(prog[x].unit) then
        w := wport_of(prog[x].unit);
        for j2: elem_t do
          if j2 < prog[x].n then arch[prog[x].vd][j2] := x; end;
        end;
        if wr_act[w] = UOPS then
          wr_act[w] := x;
          produced[w] := 0;
          committed[w] := 0;
          if w = 2 then ld_beats_taken := 0; end;
        else
          wr_que[w] := x;
        end;
      end;
      issued := issued + 1;
    end;

    -- READ SLOT ARBITRATION
    for s: stream_t do
      want[s] := wants_group(s);
      served[s] := false;
    end;
    for b: bank_t do
      read_word[b] := REGS;
    end;
    for b: bank_t do
      best := 4;
      for s: stream_t do
        pick := want[s] & want_bank(s) = b;
        if pick & best != 4 then pick := goes_before(s, best); end;
        if pick then best := s; end;
      end;
      if best != 4 then
        served[best] := true;
      end;
    end;
    for s: stream_t do
      if want[s] & !served[s] & frame != 3 & stream_slot(s) = frame then
        stream[s].lost := true;
      end;
    end;

    -- MACRO READS (requests of the last cycle)
    for s: stream_t do
      if !isundefined(stream[s].flights) then
        for i: flight_t do
          if i < stream[s].flights then
            if stream[s].flight[i].stage = 0 then
              g := stream[s].flight[i].group;
              read_word[g % 2] := stream[s].reg;
              x := op_act[stream_pipe(s)];
              for e: elem_t do
                if e >= GROUP_ELEMS * g & e < GROUP_ELEMS * g + GROUP_ELEMS & e >= stream[s].recv & e < prog[x].n then
                  assert bank[stream[s].reg][e] = stream[s].expect[e] "bank read returns the wrong writer";
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- WRITE SLOT
    write_bank := 2;
    for w2: wport_t do
      done_write[w2] := false;
      if frame = w2 & wr_act[w2] != UOPS then
        x := wr_act[w2];
        g := committed[w2];
        if g < groups_of(prog[x].n) then
          j := produced[w2] - (rr_valid[w2] ? 1 : 0);
          if j >= GROUP_ELEMS * g + GROUP_ELEMS | j = prog[x].n then
            write_bank := g % 2;
            write_word := prog[x].vd;
            for e: elem_t do
              if e >= GROUP_ELEMS * g & e < min(GROUP_ELEMS * g + GROUP_ELEMS, prog[x].n) then
                bank[prog[x].vd][e] := x;
              end;
            end;
            done_write[w2] := true;
          end;
        end;
      end;
    end;
    if write_bank != 2 then
      assert read_word[write_bank] != write_word "macro word read on its write edge";
    end;

    -- BYPASS AND OPERAND PORTS
    for p2: pipe_t do
      take[p2] := op_valid[p2] & !stalled[p2] & (p2 = 2 | pipe_count[p2] < PIPE_ENTRIES);
    end;
    for s: stream_t do
      avail[s] := false;
      from_bypass[s] := false;
      x := op_act[stream_pipe(s)];
      if x != UOPS then
        if stream_used(s, prog[x].unit) & !stream[s].bank_mode & stream[s].ptr = PTR_ACTIVE then
          w := stream[s].port;
          y := wr_act[w];
          if rr_valid[w] & dinst[y] = stream[s].inst & rr_elem[w] = stream[s].recv then
            assert prog[y].vd = stream[s].reg "bypass from another register";
            assert stream[s].expect[stream[s].recv] = y "bypass returns the wrong writer";
            from_bypass[s] := true;
          end;
        end;
        if stream_used(s, prog[x].unit) then
          avail[s] := stream[s].recv > stream[s].present | from_bypass[s];
        end;
      end;
    end;
    for p2: pipe_t do
      load_port[p2] := false;
      x := op_act[p2];
      if x != UOPS & (!op_valid[p2] | take[p2]) then
        ready := cycle >= issue_cycle[x] + E12_HOLD;
        for s: stream_t do
          if stream_used(s, prog[x].unit) then
            if !avail[s] | stream[s].present >= prog[x].n then ready := false; end;
          end;
        end;
        load_port[p2] := ready;
      end;
    end;

    -- COLLECTORS
    for s: stream_t do
      x := op_act[stream_pipe(s)];
      if x != UOPS then
        if stream_used(s, prog[x].unit) then
          p := stream_pipe(s);
          if load_port[p] then
            stream[s].present := stream[s].present + 1;
          end;
          if from_bypass[s] then
            if stream[s].recv + 1 = stream[s].present | stream[s].recv - stream[s].present < COLLECTOR_DEPTH then
              stream[s].recv := stream[s].recv + 1;
            else
              -- collector full: the bypass is lost and the rest comes from the bank
              stream[s].bank_mode := true;
              stream[s].next_group := stream[s].recv / GROUP_ELEMS;
            end;
          end;

          -- landing groups
          dropped := false;
          if stream[s].flights > 0 then
            if stream[s].flight[0].stage = 1 then
              g := stream[s].flight[0].group;
              head := max(GROUP_ELEMS * g, stream[s].recv);
              size := min(GROUP_ELEMS * g + GROUP_ELEMS, prog[x].n) - head;
              assert head >= GROUP_ELEMS * g & head <= GROUP_ELEMS * g + GROUP_ELEMS "group lands out of order";
              if stream[s].recv - stream[s].present + size <= COLLECTOR_DEPTH then
                stream[s].recv := head + size;
                stream[s].flight[0] := stream[s].flight[1];
                undefine stream[s].flight[1];
                stream[s].flights := stream[s].flights - 1;
              else
                -- group does not fit: drop it and any later one, read again
                stream[s].next_group := g;
                stream[s].flights := 0;
                undefine stream[s].flight;
                dropped := true;
              end;
            end;
          end;
          for i: flight_t do
            if i < stream[s].flights then
              stream[s].flight[i].stage := 1;
            end;
          end;
          if served[s] & !dropped then
            stream[s].flight[stream[s].flights].group := stream[s].next_group;
            stream[s].flight[stream[s].flights].stage := 0;
            stream[s].flights := stream[s].flights + 1;
            stream[s].next_group := stream[s].next_group + 1;
          end;
        end;
      end;
    end;

    -- PIPES
    for w2: wport_t do
      result_in[w2] := false;
    end;
    for p2: 0..1 do
      -- results leave at the head
      x := wr_act[p2];
      if pipe_count[p2] > 0 & x != UOPS then
        if pipe_age[p2][0] = LATENCY & !stalled[3 + p2] & produced[p2] < prog[x].n then
          if produced[p2] < GROUP_ELEMS * (committed[p2] + (done_write[p2] ? 1 : 0) + WB_GROUPS) then
            result_in[p2] := true;
            for i: 0..PIPE_ENTRIES-2 do
              if i + 1 < pipe_count[p2] then
                pipe_age[p2][i] := pipe_age[p2][i+1];
              else
                undefine pipe_age[p2][i];
              end;
            end;
            undefine pipe_age[p2][PIPE_ENTRIES-1];
            pipe_count[p2] := pipe_count[p2] - 1;
          end;
        end;
      end;
      for i: 0..PIPE_ENTRIES-1 do
        if i < pipe_count[p2] then
          if pipe_age[p2][i] < LATENCY then pipe_age[p2][i] := pipe_age[p2][i] + 1; end;
        end;
      end;
      if take[p2] then
        pipe_age[p2][pipe_count[p2]] := 0;
        pipe_count[p2] := pipe_count[p2] + 1;
      end;
    end;

    -- LOAD DATA
    beat_in := false;
    x := wr_act[2];
    if x != UOPS & ld_buffer > 0 then
      if ld_beats_taken < prog[x].beats then
        if ld_beats_taken >= prog[x].n then
          ld_beats_taken := ld_beats_taken + 1;
          beat_in := true;
        elsif produced[2] < GROUP_ELEMS * (committed[2] + (done_write[2] ? 1 : 0) + WB_GROUPS) then
          ld_beats_taken := ld_beats_taken + 1;
          result_in[2] := true;
          beat_in := true;
        end;
      end;
    end;
    if ld_credit_return then
      ld_credits := ld_credits + 1;
    end;
    ld_credit_return := beat_in;
    if beat_in then ld_buffer := ld_buffer - 1; end;
    beats_total := 0;
    for z: seq_t do
      if !isundefined(prog[z].unit) then
        if prog[z].unit = LOAD then beats_total := beats_total + prog[z].beats; end;
      end;
    end;
    if ld_beats_sent < beats_total & ld_credits > 0 then
      assert ld_buffer < LD_CREDITS "load buffer overflow";
      ld_buffer := ld_buffer + 1;
      ld_credits := ld_credits - 1;
      ld_beats_sent := ld_beats_sent + 1;
    end;

    -- OPERAND PORT REGISTERS
    for p2: pipe_t do
      if take[p2] then
        op_valid[p2] := false;
        undefine op_elem[p2];
      end;
      if load_port[p2] then
        x := op_act[p2];
        for s: stream_t do
          if stream_used(s, prog[x].unit) then j := stream[s].present - 1; end;
        end;
        op_valid[p2] := true;
        op_elem[p2] := j;
      end;
    end;

    -- RESULT PORT REGISTERS
    for w2: wport_t do
      rr_valid[w2] := result_in[w2];
      if result_in[w2] then
        rr_elem[w2] := produced[w2];
        produced[w2] := produced[w2] + 1;
      else
        undefine rr_elem[w2];
      end;
      if done_write[w2] then
        committed[w2] := committed[w2] + 1;
      end;
      if wr_act[w2] != UOPS then
        assert produced[w2] <= GROUP_ELEMS * (committed[w2] + WB_GROUPS) "write buffer overflow";
      end;
    end;

    -- FULL RATE
    if RATE_CHECK & rate_check & bursts_used = 0 then
      for p2: 0..1 do
        x := op_act[p2];
        if x != UOPS then
          for s: stream_t do
            if stream_used(s, prog[x].unit) then
              if stream[s].present > 0 & stream[s].present < prog[x].n then
                assert load_port[p2] "stream lost full rate";
              end;
            end;
          end;
        end;
      end;
    end;

    -- STREAM COMPLETION
    for p2: pipe_t do
      x := op_act[p2];
      if x != UOPS & !op_valid[p2] then
        ready := true;
        for s: stream_t do
          if stream_used(s, prog[x].unit) then
            if stream[s].present < prog[x].n then ready := false; end;
          end;
        end;
        if ready then
          op_act[p2] := op_que[p2];
          op_que[p2] := UOPS;
          for s: stream_t do
            if stream_used(s, prog[x].unit) then
              stream[s] := queued_stream[s];
              undefine queued_stream[s];
            end;
          end;
        end;
      end;
    end;
    for w2: wport_t do
      x := wr_act[w2];
      if x != UOPS then
        if committed[w2] = groups_of(prog[x].n) & produced[w2] = prog[x].n
           & (w2 != 2 | ld_beats_taken = prog[x].beats) then
          if last_writer[prog[x].vd] != UOPS then
            assert last_writer[prog[x].vd] < x "writers of one register complete out of order";
          end;
          last_writer[prog[x].vd] := x;
          for s: stream_t do
            if !isundefined(stream[s].ptr) then
              if stream[s].ptr != PTR_NONE & stream[s].port = w2 then
                if stream[s].ptr = PTR_ACTIVE then stream[s].ptr := PTR_COMPLETE; end;
                if stream[s].ptr = PTR_QUEUED then stream[s].ptr := PTR_ACTIVE; end;
              end;
            end;
            if !isundefined(queued_stream[s].ptr) then
              if queued_stream[s].ptr != PTR_NONE & queued_stream[s].port = w2 then
                if queued_stream[s].ptr = PTR_ACTIVE then queued_stream[s].ptr := PTR_COMPLETE; end;
                if queued_stream[s].ptr = PTR_QUEUED then queued_stream[s].ptr := PTR_ACTIVE; end;
              end;
            end;
          end;
          wr_act[w2] := wr_que[w2];
          wr_que[w2] := UOPS;
          if wr_act[w2] = UOPS then
            undefine produced[w2];
            undefine committed[w2];
            if w2 = 2 then undefine ld_beats_taken; end;
          else
            produced[w2] := 0;
            committed[w2] := 0;
            if w2 = 2 then ld_beats_taken := 0; end;
          end;
        end;
      end;
    end;

    -- a stream leaves the bypass once its writer can give no more of its elements
    for s: stream_t do
      if !isundefined(stream[s].bank_mode) then
        if !stream[s].bank_mode then
          y := writer_seq(stream[s]);
          if y = UOPS then
            stream[s].bank_mode := true;
          elsif stream[s].recv >= prog[y].n then
            stream[s].bank_mode := true;
          elsif stream[s].ptr = PTR_ACTIVE
                & produced[stream[s].port] - (rr_valid[stream[s].port] ? 1 : 0) > stream[s].recv then
            stream[s].bank_mode := true;
          end;
          if stream[s].bank_mode then
            stream[s].next_group := stream[s].recv / GROUP_ELEMS;
          end;
        end;
      end;
    end;

    if frame = 3 then
      for s: stream_t do
        if !isundefined(stream[s].lost) then stream[s].lost := false; end;
      end;
    end;
    frame := (frame + 1) % 4;
    assert cycle < MAX_CYCLE "streams did not finish";
    cycle := cycle + 1;
  end;
end;

rule "finished"
  finished()
==>
begin
end;
