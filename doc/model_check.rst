Model check of the chaining protocol
====================================

We checked the chaining protocol with two Murphi models before the scoreboard and the lane
sequencer were written. The first holds the messages between the scoreboard and the lanes, the
second one lane cycle by cycle. A short script then applies the lane's slot, arbitration and fill
rules to full-length streams to find the collector depth. Every run below ended with no error.

``make model`` runs all of it outside CI (``include model/model.mk``). It needs Debian's
``rumur`` package, compiles the generated C with ``cc -O2 -mcx16 -std=c11`` and runs every model on
4 threads with a 300 s limit, past which the run fails. A run that finds an error leaves its
counterexample in ``build/model/<run>.log``. The whole target takes about 4.5 minutes, most of it
in the two message runs and in compiling the generated C.

Message model
-------------

``model/murphi/vrf_chain_messages.m`` holds the scoreboard and two lanes at element level.

- Scoreboard: micro-ops drawn nondeterministically, in-order issue, hold on a busy port, WAW and
  WAR, two entries per port, instance numbers modulo 4 (starting at 3, so they wrap early), chain
  tags, and a done mask per entry and lane.
- Broadcast: each lane takes the micro-ops in order, with its own arbitrary delay.
- Lanes: one active and one queued instruction per port, tag resolution on arrival to writer
  active, writer queued or complete, the pointer update on writer completion, read streams that
  take element ``j`` only when each chained source allows it, write streams that never run ahead of
  their own operands, and done pulses that return with arbitrary delay.
- Errors: a third instruction at a lane port, a done for a port with nothing in flight, a tag that
  resolves to the wrong writer or to complete before its writer completed, and an active pointer to
  a writer other than the one completing.
- Checks: every element a reader takes was written by the writer that is architecturally last
  before the reader, writers of one register complete in issue order in every lane, every
  scoreboard entry not yet reported by a lane is on its way to that lane, in it, or has its done
  pulse on the way back, a held micro-op always names such an entry, the lanes still hold nothing
  that the scoreboard has retired when it issues past a WAW or WAR, and no state is stuck before the
  whole program has finished.

Two runs cover the sizes that fit in five minutes:

.. list-table::
   :header-rows: 1

   * - run
     - micro-ops
     - elements per lane
     - draw
     - states
     - time
   * - ``messages_p2``
     - 2
     - 0 to 2 (vl 1 or 4)
     - all units, FMA ``vc = vb``, ALU ``vb = va``
     - 2,116,841
     - 79 s
   * - ``messages_p3``
     - 3
     - 0 or 1 (vl 1 or 2)
     - FMA, LOAD and STORE, FMA ``vb = vc = va``, FMA and STORE at full length
     - 3,206,350
     - 127 s

Registers are a scalarset of two. What the cuts leave out:

- Three micro-ops with two elements per lane, and four micro-ops at any size. The three-op draw
  with every unit was past 9 million states at five minutes and was stopped.
- An ALU in the three-op run. At this level it behaves as the FMA on other ports.
- Groups, banks and the bypass, which are the lane model's.
- A port holding more than two writers in a lane, so instance numbers are never reused while an old
  one is still in a lane. The model shows that the two in flight are always told apart.

Lane model
----------

``model/murphi/vrf_lane_cycle.m`` is one lane, one clock cycle per rule.

- Size: four registers (two groups, eight elements each), the frame counter starting at each of
  the four phases, collectors of ``COLLECTOR_DEPTH`` elements, pipes of latency 2 with four
  entries, write buffers of two groups, 12 load credits, and the E12 hold (a first element is not
  presented before edge E12, 8 edges after the lane micro-op register).
- Streams: FMA a and b, ALU a and store, with their slots, the bank arbitration of every cycle
  (see below), the fill rule, drop and re-read, the bypass compare and take-into-collector, chained waits
  on committed groups with the writer's element count, and the pointer update on writer
  completion.
- Stalls: in each run up to two bursts of 1 or 5 cycles, each on any of FMA operand ready, ALU
  operand ready, store ready, FMA result valid and ALU result valid, starting in any cycle.
- Scenarios: ten short programs, which the bench cases below carry to full length.
- Checks: each element read from a bank or taken from a result port register was written by the
  writer that is architecturally last before the reader, no macro word is read on its write edge,
  no write buffer or load buffer overflows, writers of one register complete in issue order, every
  stream finishes within 90 cycles, and with ``RATE_CHECK`` an unstalled FMA or ALU presents one
  element per cycle once it has started.

.. list-table::
   :header-rows: 1

   * - run
     - ``COLLECTOR_DEPTH``
     - full-rate check
     - states
     - time
   * - ``lane_depth4``
     - 4
     - off
     - 598,591
     - 13 s
   * - ``lane_depth8``
     - 8
     - on
     - 530,791
     - 6 s

It leaves out FMA c and ALU b (they add slots 1 and 2 but no new rule), store credits, more than
two stall bursts, pipe latencies other than 2 (the depth sweep covers 2 to 19), and the timing of
the first element against E12 under contention, which no assertion checks.

We made sure that the interesting states are reached. With an error put in at each of them, the
model reaches a lost bypass while a one-group writer waits behind the queued writer (case 4), a
dropped group and a lost slot. With the pointer update on writer completion removed, the model
fails at once.

Rules the models had to fix
---------------------------

The protocol left some choices open. The models use these, and the RTL must do the same.

- A scoreboard entry is freed in the cycle its last done pulse arrives. A micro-op held on that
  entry issues in the next cycle.
- A tag resolved in the cycle its writer completes sees the completion (pointer complete, or
  active for a writer that was queued).
- A chained stream starts on the bypass. It moves to bank reads, starting at the group of its next
  element, when its collector is full, when its writer has already moved that element past the
  result port register, when its next element is at or beyond the writer's element count, or when
  its pointer becomes complete. It does not return to the bypass.
- A stream on a queued writer takes nothing from the bypass and reads only groups at or beyond
  ``ceil(nw/4)`` of that writer. It starts on the bypass like any chained stream and waits there,
  so it takes the writer's results from the first one once the writer becomes active. It moves to
  bank reads while the writer is queued only when its next element is at or beyond ``nw``, which
  for a stream that has taken nothing means ``nw = 0``.
- The fill rule counts as "elements the port can take" the smaller of 2 and the elements now in
  the collector.
- In every cycle each bank serves one of the streams that want it. A slot owner and a stream that
  lost a slot in this frame come before the others. Then fewer elements buffered, the owner before
  a stream that lost a slot, the lower start count, and last the lower stream in the order FMA a,
  FMA b, FMA c, ALU a, ALU b, store. When no owner wants a bank, any stream with room takes it.
- A lost-slot mark stays until the end of frame cycle 3, also when the stream reads before then.
- A write port accepts results only for its active instruction, so the queued writer waits for the
  active one's last group to be written.
- A group leaves its write buffer at its write edge. Result ready in the slot cycle already counts
  that room, while readers see the group committed only from the next cycle.

The RTL against the models
--------------------------

The RTL follows every rule above. It differs from the lane model in these points, which no model
run covers:

- The bank write register adds an edge between the write slot and the macro write edge. A group
  is counted as committed on the macro write edge, so readers see it two cycles after the slot
  cycle instead of one, and a write port retires and starts its queued instruction two cycles
  later than in the model. Both only delay chained bank reads and back-to-back instructions on one
  port. The chain of the depth sweep takes every chained element from the bypass, so the spans do
  not change.
- A landing group is checked against the collector count before the landing edge, and an element
  that the port takes on that edge is not counted as gone. In the same way a bypassed element goes
  into a full collector only if the collector holds fewer than ``COLLECTOR_DEPTH`` elements before
  the edge. The model counts the element leaving. The RTL therefore drops a group or loses the
  bypass in some cycles after a stall where the model does not, which costs only re-reads. With
  both rules changed to the RTL's, the sweep still gives 32 at depth 8 for every case and latency.
- A stream whose group is being dropped makes no request in that cycle, so the slot can go to the
  other stream. The model lets it win the slot and then discards the request.

Counterexamples
---------------

**Held on a finished entry.** FMA v0 with vl 0 then a second FMA to v0. Both lanes reported the
first one, but it stayed in its entry until a later step, and the second was held with no hazard
left. It is only a one-cycle lag, but it makes the hold rule depend on when the entry is freed. Decision:
the entry is freed in the cycle of its last done pulse (see above). Bench case B7.

**Depth 4 loses full rate.** FMA v1 = v0 and ALU v2 = v0, started one cycle apart on the even
bank. In the spare cycle FMA a holds four elements, so its second group fails the fill rule. It is
asked for in the next FMA a slot with two elements left and lands on the edge where the port wants
its next element, so one cycle passes without an element. The lane model fails its full-rate check at depth
4. Decision: the depth comes from the sweep below. Bench case B4.

**Write buffer room released late.** With two groups of write buffer and room counted until the
group shows as committed, the lone ALU at frame phase 2 has a write stream span of 33. Results come
one per cycle, a completed group can wait up to four cycles for its slot, and the element in the
result port register counts against the room. The chain then reaches 34. Decision: a written group
frees its room at the write edge (see above), which brings every case of the sweep to 32 at depth 8
with two groups. Bench case B6.

**Even bank idle in a slot.** FMA then ALU at frame phase 1 (ALU then FMA likewise). FMA a,
ALU a, FMA b and ALU b all need the even bank within four cycles. With slots kept for their owners
the even bank could serve them only in the spare cycle and in slots 0 and 1. In slot 2 it stayed
idle, because FMA c and the store both wanted the odd bank. ALU b read in the next spare cycle and
its port waited once, so the ALU spanned 33 at depth 8 (9 would have been needed). Decision: a bank
that no owner wants goes to any stream with room, in the spare cycle's order. Bench cases B4 and
``test=lone``.

**Store behind the pair.** FMA, ALU and STORE of one register, one cycle apart, at phase 1. With
the rule above ALU b ties with FMA b in slot 1 (four elements each, both start counts 0) and loses.
In slot 2 the store owns the even bank with five elements buffered and reads, and ALU b only reads
in the spare cycle, after its port has run dry, so the ALU spans 33:

.. list-table::
   :header-rows: 1

   * - cycle
     - frame
     - even bank
     - ALU b buffered
   * - 12
     - 1
     - FMA b (tie with ALU b)
     - 4, lost
   * - 13
     - 2
     - store (owner, 5 buffered)
     - 3
   * - 14
     - 3
     - ALU b
     - 2

Decision: a stream that lost its slot in this frame goes ahead of the owner when it holds fewer
elements, and the owner wins a tie. Then ALU b reads in cycle 13 and every stream spans 32.
Putting every stream with fewer elements ahead of the owner also gives 32, but changes more
cycles. Reserving slots for owners, or ranking lost streams first in every cycle, gives 33 or 34.
Bench case B4 with the STORE.

**Depth 7 is one short.** At depth 7 the fill rule still skips a slot for the pair, which gives
spans of 35 (FMA first), 33 (ALU first) and 35 (with the STORE). Depth 8 is the least that gives 32
everywhere, which leaves no margin inside the allowed 4 to 8. Bench cases B4 and B5.

Collector depth
---------------

``model/collector_depth.py`` applies the lane model's slot, arbitration, fill, bypass and write
rules to full-length streams (32 elements per lane) with no stalls, for each frame phase at the
start and pipe latencies 2 to 19. The cases are the lone ALU, the lone FMA, an FMA and an ALU of one
register taken one cycle apart in both orders, the same FMA and ALU with a STORE of that register
one cycle later (B4), and the chain of bench case B5 (LOAD v1, FMA v2 = v1 * v3 + v4, ALU v5 = v2 +
v6, STORE v5) with the micro-ops arriving one cycle apart and the load beats one a cycle from the
LOAD's arrival. It prints the worst span over the four phases for depths 4 to 8, the least depth at
which every stream spans 32, and at depth 8 the edge at which each port with only unchained sources
presents its first element. A case fails unless that edge is E12.

.. list-table::
   :header-rows: 1

   * - case
     - depth 4
     - depth 5
     - depth 6
     - depth 7
     - depth 8
     - first element
   * - lone ALU, any latency
     - 46
     - 39
     - 32
     - 32
     - 32
     - E12
   * - lone FMA, any latency
     - 53
     - 46
     - 35
     - 32
     - 32
     - E12
   * - FMA then ALU, any latency
     - 60
     - 51
     - 39
     - 35
     - 32
     - E12
   * - ALU then FMA, any latency
     - 54
     - 47
     - 40
     - 33
     - 32
     - E12
   * - FMA, ALU and STORE, any latency
     - 61
     - 52
     - 41
     - 35
     - 32
     - E12
   * - chain, latency 2 to 19
     - 55 to 60
     - 48
     - 32 to 37
     - 32
     - 32
     - chained

The sweep gives ``COLLECTOR_DEPTH = 8``. It runs in about 7 s.

The script and the lane model count the start count down from 7 in the first cycle after the lane
micro-op register and load the port in the cycle in which it is 0, as the RTL does, so the first
element is presented after E12. Earlier versions of both loaded it one edge later (E13), so their
figures at depths 4 to 7 differ from these.

Bench cases
-----------

Each case names the micro-ops in issue order, with vl for all eight lanes. Data is checked against
a reference that runs the micro-ops one at a time.

- B1, reader longer than its writer: LOAD v1 (vl 8), then ALU v2 = v1 + v3 (vl 256) chained.
  Repeat with the LOAD at vl 0, 1, 3 and 33. Every lane must finish, and elements past the LOAD
  keep their old values.
- B2, writer with no element in a lane: LOAD v1 (vl 1), then FMA v2 = v1 * v1 + v1 (vl 256).
  Lanes 1 to 7 get no LOAD element and must not wait.
- B3, two readers on one bank slot: FMA v1 = v0 * v0 + v0 (vl 48), then ALU v2 = v1 + v0
  (vl 256), issued back to back, with FMA result valid held low for 5 cycles after the first
  result and again for 1 cycle later.
- B4, FMA and ALU one cycle apart: FMA v1 = v0 * v0 + v0 and ALU v2 = v0 + v0 (vl 256), offered on
  consecutive cycles, at each of the four frame phases (0 to 3 idle cycles after reset). Every
  operand stream must span 32 cycles. Repeat with a STORE of v0 offered in the next cycle.
- B5, full chain at each phase: LOAD v1, FMA v2 = v1 * v3 + v4, ALU v5 = v2 + v6, STORE v5 (vl
  256), at pipe latencies 2 and 19 and each of the four frame phases. ``FIGURE chain_cycles`` must
  be 32.
- B6, write buffer at full rate: ALU v3 = v1 + v2 (vl 256) with pipe latency 2, at each of the
  four frame phases. ``alu_res_ready`` must stay 1 from the first result to the last.
- B7, issue right after the last done: FMA v0 = v0 * v0 + v0 (vl 0), then FMA v0 = v1 * v1 + v1
  (vl 256). The second micro-op must issue in the cycle after the first one's last done pulse.
- B8, reader chained to a queued writer: FMA v2 = v0 * v0 + v0, FMA v1 = v0 * v0 + v0, ALU v3 =
  v1 + v1, then FMA v0 = v2 * v2 + v2 with vl 32 (one group per lane), the others at vl 256. ALU
  operand ready is held low for 5 cycles after its first element (so it loses the bypass) and FMA
  result valid for 5 cycles while the ALU still reads. The ALU must see only the second FMA's
  results and must finish.
- B9, back-to-back loads with a partial last group: LOAD v0, LOAD v1 and LOAD v2 at vl 232
  (29 elements per lane), with ``ld_valid`` 1 every cycle. ``ld_ready`` must fall before any lane
  holds more than 12 entries, and every element must land.
- B10, read before write: LOAD v0 (vl 256), then FMA v0 = v0 * v0 + v0 chained, then STORE v0.
  The FMA must read each element before it is overwritten, and the STORE must see the FMA's
  results.
