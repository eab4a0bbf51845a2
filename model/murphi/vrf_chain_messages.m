const
  LANES: 2;
  REGS: 2;
  PROGRAM: 2;                                    -- micro-ops drawn in one run
  LANE_ELEMS: 2;
  INSTANCES: 4;
  FIRST_INSTANCE: 3;                             -- so the instance numbers wrap early
  DRAW_ALU: true;                                -- false leaves the ALU out of the draw
  SHORT_STORE: true;                             -- false draws full-length stores only
  FMA_TWO_SOURCES: true;                         -- false makes the FMA read va three times
  SHORT_FMA: true;                               -- false draws full-length FMAs only

type
  lane_t: 0..LANES-1;
  reg_t: scalarset(REGS);
  seq_t: 0..PROGRAM-1;
  seqx_t: 0..PROGRAM;                            -- PROGRAM stands for none or the initial value
  count_t: 0..LANE_ELEMS;
  elem_t: 0..LANE_ELEMS-1;
  port_t: 0..5;                                  -- spine_done numbering
  rport_t: 0..2;
  wport_t: 0..2;
  src_t: 0..2;
  slot_t: 0..1;
  inst_t: 0..INSTANCES-1;
  vl_t: 0..LANES*LANE_ELEMS;
  pend_t: 0..2;
  unit_t: enum {FMA, ALU, LOAD, STORE};
  pointer_t: enum {PTR_NONE, PTR_ACTIVE, PTR_QUEUED, PTR_COMPLETE};

  tag_t: record
    chained: boolean;
    port: wport_t;
    inst: inst_t;
    writer: seq_t;                               -- model only
  end;

  uop_t: record
    unit: unit_t;
    vd: reg_t;
    src: array[src_t] of reg_t;
    vl: vl_t;
    dinst: inst_t;
    tag: array[src_t] of tag_t;
    expect: array[src_t] of array[lane_t] of array[elem_t] of seqx_t;   -- model only
  end;

var
  -- SCOREBOARD
  prog: array[seq_t] of uop_t;
  drawn: seqx_t;
  issued: seqx_t;
  sb_seq: array[port_t] of array[slot_t] of seqx_t;
  sb_done: array[port_t] of array[slot_t] of array[lane_t] of boolean;
  next_inst: array[wport_t] of inst_t;
  arch: array[lane_t] of array[reg_t] of array[elem_t] of seqx_t;

  -- LANES
  arrived: array[lane_t] of seqx_t;
  done_pend: array[lane_t] of array[port_t] of pend_t;
  active: array[lane_t] of array[port_t] of seqx_t;
  queued: array[lane_t] of array[port_t] of seqx_t;
  progress: array[lane_t] of array[port_t] of count_t;
  pointer: array[lane_t] of array[rport_t] of array[slot_t] of array[src_t] of pointer_t;

  -- ARCHITECTURAL CHECK
  bank: array[lane_t] of array[reg_t] of array[elem_t] of seqx_t;
  last_writer: array[lane_t] of array[reg_t] of seqx_t;

-- UNIT DECODE

function sources(u: unit_t): 0..3;
begin
  switch u
    case FMA: return 3;
    case ALU: return 2;
    case STORE: return 1;
  else
    return 0;
  end;
end;

function reads(u: unit_t): boolean;
begin
  return u != LOAD;
end;

function writes(u: unit_t): boolean;
begin
  return u != STORE;
end;

function read_port(u: unit_t): rport_t;
begin
  switch u
    case FMA: return 0;
    case ALU: return 1;
  else
    return 2;
  end;
end;

function write_port(u: unit_t): wport_t;
begin
  switch u
    case FMA: return 0;
    case ALU: return 1;
  else
    return 2;
  end;
end;

function uses_port(x: seq_t; p: port_t): boolean;
begin
  if p < 3 then
    return reads(prog[x].unit) & read_port(prog[x].unit) = p;
  else
    return writes(prog[x].unit) & write_port(prog[x].unit) = p - 3;
  end;
end;

function lane_elems(vl: vl_t; k: lane_t): count_t;
begin
  return (vl + LANES - 1 - k) / LANES;
end;

-- SCOREBOARD VIEW

function port_count(p: port_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: slot_t do
    if sb_seq[p][s] != PROGRAM then n := n + 1; end;
  end;
  return n;
end;

function writer_of(r: reg_t): seqx_t;
begin
  for w: wport_t do
    for s: slot_t do
      if sb_seq[w+3][s] != PROGRAM then
        if prog[sb_seq[w+3][s]].vd = r then return sb_seq[w+3][s]; end;
      end;
    end;
  end;
  return PROGRAM;
end;

function reader_of(r: reg_t): seqx_t;
var y: seqx_t;
begin
  for p: rport_t do
    for s: slot_t do
      y := sb_seq[p][s];
      if y != PROGRAM then
        for i: src_t do
          if i < sources(prog[y].unit) then
            if prog[y].src[i] = r then return y; end;
          end;
        end;
      end;
    end;
  end;
  return PROGRAM;
end;

function busy(x: seq_t): boolean;
begin
  return (reads(prog[x].unit) & port_count(read_port(prog[x].unit)) = 2)
       | (writes(prog[x].unit) & port_count(write_port(prog[x].unit) + 3) = 2);
end;

function waw(x: seq_t): boolean;
begin
  return writes(prog[x].unit) & writer_of(prog[x].vd) != PROGRAM;
end;

function war(x: seq_t): boolean;
begin
  return writes(prog[x].unit) & reader_of(prog[x].vd) != PROGRAM;
end;

-- GROUND TRUTH

-- True when x has left port p in lane k and its done pulse has been counted.
function finished_in_lane(x: seq_t; p: port_t; k: lane_t): boolean;
begin
  return arrived[k] > x & active[k][p] != x & queued[k][p] != x;
end;

function finished_everywhere(x: seq_t; p: port_t): boolean;
begin
  for k: lane_t do
    if !finished_in_lane(x, p, k) then return false; end;
  end;
  return true;
end;

-- LANE HELPERS

function resolve(k: lane_t; t: tag_t): pointer_t;
var w: port_t;
begin
  if !t.chained then return PTR_NONE; end;
  w := t.port + 3;
  if active[k][w] != PROGRAM then
    if prog[active[k][w]].dinst = t.inst then
      assert active[k][w] = t.writer "tag names the wrong active writer";
      return PTR_ACTIVE;
    end;
  end;
  if queued[k][w] != PROGRAM then
    if prog[queued[k][w]].dinst = t.inst then
      assert queued[k][w] = t.writer "tag names the wrong queued writer";
      return PTR_QUEUED;
    end;
  end;
  assert finished_in_lane(t.writer, w, k) "tag resolved complete before its writer completed";
  return PTR_COMPLETE;
end;

function readable(k: lane_t; x: seq_t; s: src_t; ptr: pointer_t; j: elem_t): boolean;
var w: port_t;
begin
  if ptr = PTR_NONE | ptr = PTR_COMPLETE then return true; end;
  w := prog[x].tag[s].port + 3;
  switch ptr
    case PTR_ACTIVE:
      return progress[k][w] > j | j >= lane_elems(prog[active[k][w]].vl, k);
    case PTR_QUEUED:
      return j >= lane_elems(prog[queued[k][w]].vl, k);
  else
    return true;
  end;
  return false;
end;

-- Operands of x taken so far in lane k, which bounds the results its pipe can return.
function operands_taken(k: lane_t; x: seq_t): count_t;
var p: port_t;
begin
  p := read_port(prog[x].unit);
  if active[k][p] = x then return progress[k][p]; end;
  if active[k][p] != PROGRAM then
    if active[k][p] < x then return 0; end;
  end;
  return lane_elems(prog[x].vl, k);
end;

procedure clear_pointers(k: lane_t; p: rport_t; s: slot_t);
begin
  for i: src_t do
    undefine pointer[k][p][s][i];
  end;
end;

procedure place(k: lane_t; p: port_t; x: seq_t);
begin
  if active[k][p] = PROGRAM then
    active[k][p] := x;
    progress[k][p] := 0;
  elsif queued[k][p] = PROGRAM then
    queued[k][p] := x;
  else
    error "third instruction at a lane port";
  end;
end;

procedure pop(k: lane_t; p: port_t);
begin
  active[k][p] := queued[k][p];
  queued[k][p] := PROGRAM;
  if active[k][p] = PROGRAM then
    undefine progress[k][p];
  else
    progress[k][p] := 0;
  end;
  if p < 3 then
    pointer[k][p][0] := pointer[k][p][1];
    clear_pointers(k, p, 1);
  end;
end;

procedure send_done(k: lane_t; p: port_t);
begin
  assert done_pend[k][p] < 2 "done pulses pile up";
  done_pend[k][p] := done_pend[k][p] + 1;

end;

-- ACCOUNTING

function unmarked(p: port_t; k: lane_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: slot_t do
    if sb_seq[p][s] != PROGRAM then
      if !sb_done[p][s][k] then n := n + 1; end;
    end;
  end;
  return n;
end;

function in_broadcast(k: lane_t; p: port_t): 0..PROGRAM;
var n: 0..PROGRAM;
begin
  n := 0;
  for x: seq_t do
    if x >= arrived[k] & x < issued then
      if uses_port(x, p) then n := n + 1; end;
    end;
  end;
  return n;
end;

function hazard_live(): boolean;
var y: seqx_t;
begin
  for p: port_t do
    for s: slot_t do
      y := sb_seq[p][s];
      if y != PROGRAM then
        for k: lane_t do
          if !finished_in_lane(y, p, k) | done_pend[k][p] > 0 then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

-- START

startstate
begin
  undefine prog;
  drawn := 0;
  issued := 0;
  for p: port_t do
    for s: slot_t do
      sb_seq[p][s] := PROGRAM;
      undefine sb_done[p][s];
    end;
  end;
  for w: wport_t do
    next_inst[w] := FIRST_INSTANCE;
  end;
  for k: lane_t do
    arrived[k] := 0;
    for p: port_t do
      done_pend[k][p] := 0;
      active[k][p] := PROGRAM;
      queued[k][p] := PROGRAM;
      undefine progress[k][p];
    end;
    undefine pointer[k];
    for r: reg_t do
      last_writer[k][r] := PROGRAM;
      for j: elem_t do
        arch[k][r][j] := PROGRAM;
        bank[k][r][j] := PROGRAM;
      end;
    end;
  end;
end;

-- DRAW A MICRO-OP

-- vl is 1 or LANES * LANE_ELEMS: one element in lane 0 and none in lane 1, or full length. The
-- FMA reads vc = vb and the ALU vb = va to keep the program count down.
ruleset u: unit_t; d: reg_t; a: reg_t; b: reg_t; length: 0..1 do
  rule "draw"
    drawn = issued & drawn < PROGRAM
    & (DRAW_ALU | u != ALU)
    & (SHORT_STORE | u != STORE | length = 1)
    & (FMA_TWO_SOURCES | u != FMA | b = a)
    & (SHORT_FMA | u != FMA | length = 1)
  ==>
  var vl: vl_t; c: reg_t;
  begin
    vl := (length = 1 ? LANES * LANE_ELEMS : 1);
    c := b;
    prog[drawn].unit := u;
    if writes(u) then prog[drawn].vd := d; end;
    if sources(u) >= 1 then prog[drawn].src[0] := a; end;
    if sources(u) >= 2 then
      if u = ALU then prog[drawn].src[1] := a; else prog[drawn].src[1] := b; end;
    end;
    if sources(u) >= 3 then prog[drawn].src[2] := c; end;
    prog[drawn].vl := vl;
    drawn := drawn + 1;
  end;
end;

-- ISSUE

rule "issue"
  drawn > issued & !busy(issued) & !waw(issued) & !war(issued)
==>
var x: seq_t; y: seqx_t; w: wport_t; r: reg_t;
begin
  x := issued;

  -- the lanes may still hold what the scoreboard has retired only if its accounting is wrong
  for z: seq_t do
    if z < x then
      if writes(prog[x].unit) & writes(prog[z].unit) then
        if prog[z].vd = prog[x].vd then
          assert finished_everywhere(z, write_port(prog[z].unit) + 3) "WAW writer still in a lane at issue";
        end;
      end;
      if writes(prog[x].unit) then
        for i: src_t do
          if i < sources(prog[z].unit) then
            if prog[z].src[i] = prog[x].vd then
              assert finished_everywhere(z, read_port(prog[z].unit)) "WAR reader still in a lane at issue";
            end;
          end;
        end;
      end;
    end;
  end;

  -- chain tags and expected values
  for i: src_t do
    if i < sources(prog[x].unit) then
      r := prog[x].src[i];
      y := writer_of(r);
      if y = PROGRAM then
        prog[x].tag[i].chained := false;
      else
        prog[x].tag[i].chained := true;
        prog[x].tag[i].port := write_port(prog[y].unit);
        prog[x].tag[i].inst := prog[y].dinst;
        prog[x].tag[i].writer := y;
      end;
      for k: lane_t do
        for j: elem_t do
          if j < lane_elems(prog[x].vl, k) then
            prog[x].expect[i][k][j] := arch[k][r][j];
          end;
        end;
      end;
    end;
  end;

  -- enter the ports
  if reads(prog[x].unit) then
    sb_seq[read_port(prog[x].unit)][port_count(read_port(prog[x].unit))] := x;
    for k: lane_t do
      sb_done[read_port(prog[x].unit)][port_count(read_port(prog[x].unit)) - 1][k] := false;
    end;
  end;
  if writes(prog[x].unit) then
    w := write_port(prog[x].unit);
    prog[x].dinst := next_inst[w];
    next_inst[w] := (next_inst[w] + 1) % INSTANCES;
    sb_seq[w+3][port_count(w+3)] := x;
    for k: lane_t do
      sb_done[w+3][port_count(w+3) - 1][k] := false;
      for j: elem_t do
        if j < lane_elems(prog[x].vl, k) then
          arch[k][prog[x].vd][j] := x;
        end;
      end;
    end;
  end;

  issued := issued + 1;
end;

-- DONE PULSES AT THE SCOREBOARD

ruleset k: lane_t; p: port_t do
  rule "done arrives"
    done_pend[k][p] > 0
  ==>
  var found: boolean;
  begin
    done_pend[k][p] := done_pend[k][p] - 1;
    found := false;
    for s: slot_t do
      if !found & sb_seq[p][s] != PROGRAM then
        if !sb_done[p][s][k] then
          sb_done[p][s][k] := true;
          found := true;
        end;
      end;
    end;
    assert found "done for a port with nothing in flight";

    -- an entry leaves once every lane has reported it
    while sb_seq[p][0] != PROGRAM & forall l: lane_t do sb_done[p][0][l] end do
      sb_seq[p][0] := sb_seq[p][1];
      sb_done[p][0] := sb_done[p][1];
      sb_seq[p][1] := PROGRAM;
      undefine sb_done[p][1];
      if sb_seq[p][0] = PROGRAM then
        undefine sb_done[p][0];
      end;
    end;
  end;
end;

-- BROADCAST ARRIVAL

ruleset k: lane_t do
  rule "arrive"
    arrived[k] < issued
  ==>
  var x: seq_t; p: rport_t; s: slot_t;
  begin
    x := arrived[k];
    if reads(prog[x].unit) then
      p := read_port(prog[x].unit);
      if active[k][p] = PROGRAM then s := 0; else s := 1; end;
      for i: src_t do
        if i < sources(prog[x].unit) then
          pointer[k][p][s][i] := resolve(k, prog[x].tag[i]);
        end;
      end;
      place(k, p, x);
    end;
    if writes(prog[x].unit) then
      place(k, write_port(prog[x].unit) + 3, x);
    end;
    arrived[k] := x + 1;
  end;
end;

-- READ STREAMS

function can_read(k: lane_t; p: rport_t): boolean;
var x: seq_t; j: elem_t;
begin
  if active[k][p] = PROGRAM then return false; end;
  x := active[k][p];
  if progress[k][p] >= lane_elems(prog[x].vl, k) then return false; end;
  j := progress[k][p];
  for i: src_t do
    if i < sources(prog[x].unit) then
      if !readable(k, x, i, pointer[k][p][0][i], j) then return false; end;
    end;
  end;
  return true;
end;

function stream_end(k: lane_t; p: port_t): boolean;
begin
  if active[k][p] = PROGRAM then return false; end;
  return progress[k][p] = lane_elems(prog[active[k][p]].vl, k);
end;

function can_write(k: lane_t; w: wport_t): boolean;
var x: seq_t;
begin
  if active[k][w+3] = PROGRAM then return false; end;
  x := active[k][w+3];
  if progress[k][w+3] >= lane_elems(prog[x].vl, k) then return false; end;
  return prog[x].unit = LOAD | operands_taken(k, x) > progress[k][w+3];
end;

ruleset k: lane_t; p: rport_t do
  rule "read element"
    can_read(k, p)
  ==>
  var x: seq_t; j: elem_t;
  begin
    x := active[k][p];
    j := progress[k][p];
    for i: src_t do
      if i < sources(prog[x].unit) then
        assert bank[k][prog[x].src[i]][j] = prog[x].expect[i][k][j] "reader sees the wrong writer";
      end;
    end;
    progress[k][p] := j + 1;
  end;

  rule "read stream done"
    stream_end(k, p)
  ==>
  begin
    send_done(k, p);
    pop(k, p);
  end;
end;

-- WRITE STREAMS

ruleset k: lane_t; w: wport_t do
  rule "write element"
    can_write(k, w)
  ==>
  var x: seq_t; j: elem_t;
  begin
    x := active[k][w+3];
    j := progress[k][w+3];
    bank[k][prog[x].vd][j] := x;
    progress[k][w+3] := j + 1;
  end;

  rule "write stream done"
    stream_end(k, w+3)
  ==>
  var x: seq_t; t: tag_t; y: seqx_t;
  begin
    x := active[k][w+3];
    if last_writer[k][prog[x].vd] != PROGRAM then
      assert last_writer[k][prog[x].vd] < x "writers of one register complete out of order";
    end;
    last_writer[k][prog[x].vd] := x;

    -- pointers to this port move on
    for p: rport_t do
      for s: slot_t do
        if s = 0 then y := active[k][p]; else y := queued[k][p]; end;
        if y != PROGRAM then
          for i: src_t do
            if i < sources(prog[y].unit) then
              t := prog[y].tag[i];
              if t.chained & t.port = w then
                if pointer[k][p][s][i] = PTR_ACTIVE then
                  assert t.writer = x "active pointer to another writer";
                  pointer[k][p][s][i] := PTR_COMPLETE;
                elsif pointer[k][p][s][i] = PTR_QUEUED then
                  pointer[k][p][s][i] := PTR_ACTIVE;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    send_done(k, w+3);
    pop(k, w+3);
  end;
end;

-- END OF PROGRAM

rule "finished"
  issued = PROGRAM
  & forall p: port_t do sb_seq[p][0] = PROGRAM end
==>
begin
end;

-- CHECKS

-- Every scoreboard entry not yet marked done in lane k is on its way to the lane, in the lane,
-- or has its done pulse on the way back.
invariant "scoreboard matches lanes"
  forall k: lane_t do forall p: port_t do
    unmarked(p, k) = (active[k][p] = PROGRAM ? 0 : 1) + (queued[k][p] = PROGRAM ? 0 : 1)
                     + done_pend[k][p] + in_broadcast(k, p)
  end end;

invariant "lanes finish with the scoreboard"
  issued = PROGRAM & forall p: port_t do sb_seq[p][0] = PROGRAM end
  ->
  forall k: lane_t do forall p: port_t do active[k][p] = PROGRAM & done_pend[k][p] = 0 end end;

-- A held micro-op must name an entry whose instruction is still in some lane or whose done
-- pulse is still on its way.
invariant "held only on a live hazard"
  (drawn > issued & (busy(issued) | waw(issued) | war(issued))) -> hazard_live();
