Mutant checks of the lane and the top on the present bench
==========================================================

The lane's mutant check passed its last whole sign-off run with no margin: 26 of 30 over all
modules against a bar of 26 (86.7%), and 20 of 20 in control logic. The bench is that of commit
``f7f0754`` with the bench changes of this record, and the RTL is unchanged. The changes came in
four steps, and each run below names the step it ran on:

#. the offset cases at the end of ``lone``
#. a STORE of one element per lane behind the late reader of ``short_writer`` (mutant 17)
#. a STORE held across a core reset in ``test=reset``, and a store sink that keeps ``st_ready``
   low in reset while a run holds it (top mutant 29)
#. the read clock check in ``model/fakeregfile_128x64.sv`` (lane mutant 11)

Step 3 changes only ``test=reset``, which the lane's single run does not contain. That run
simulates the same 29,455 cycles before and after it. Every run has a folder of its own, named in
the table. The runs of steps 1 to 3 were kept in a scratch folder for the bench changes and those
of step 4 in a second one for the macro model, so a name that appears twice in the table stands for
two runs, which the step column tells apart. Step 4 was run on the netlists of the signed-off build
(commit ``3465fe9``), whose netlists and DEFs are identical to those of the release build.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 44 8 28

   * - folder
     - command
     - step
     - result
   * - ``lane_mutants``
     - ``signoff run signoff/vrf_lane.toml --only mutants -j 4``
     - 1
     - 26 of 30 (86.7%), control 20 of 20 (100%), 272 s. Survivors 11, 17, 25 and 26.
   * - ``lane_mutants2``
     - the same
     - 2
     - 27 of 30 (90%), control 20 of 20 (100%), 297 s. Survivors 11, 25 and 26.
   * - ``lane_bench2``
     - ``signoff run signoff/vrf_lane.toml --only design,bench -j 4``
     - 2
     - design 14 of 14, bench 4 of 4, 130 s. The single run takes 1.6 s in Verilator.
   * - ``lane_bench3``
     - the same
     - 3
     - design 14 of 14, bench 4 of 4, 147 s. The single run takes 1.7 s.
   * - ``lane_gatesim``
     - ``signoff run signoff/vrf_lane.toml --only gatesim -j 4``
     - 2
     - 2 of 2, 711 s. The single run passes on both netlists from three random starts and from
       all ones, in 46 to 50 s on the synthesized netlist and 93 to 95 s on the final one.
   * - ``top_bench``
     - ``signoff run signoff/sempach_vrf.toml --only design,bench -j 4``
     - 2
     - design 14 of 14, bench 16 of 16, 120 s. The twelve runs take 3.6 s in Verilator (60,027
       cycles, ``test=reset`` 1.0 s).
   * - ``top_bench2``
     - the same
     - 3
     - design 14 of 14, bench 16 of 16, 152 s. The twelve runs take 5.5 s on a busier machine
       (60,075 cycles, ``test=reset`` 1.3 s).
   * - ``top_gatesim``
     - ``signoff run signoff/sempach_vrf.toml --only gatesim -j 4``, with the lane views of
       ``build/vrf_lane/views`` given by ``-D``
     - 2
     - 24 of 24, 384 s. All twelve runs pass on both netlists from every start.
   * - ``top_gatesim2``
     - the same
     - 3
     - 24 of 24, 413 s.
   * - ``top_mutants``
     - ``signoff run signoff/sempach_vrf.toml --only mutants -j 4``
     - 2
     - 28 of 30 (93.3%), control 19 of 20 (95%), 924 s. Survivors 6, 29 and 97.
   * - ``top_mutants2``
     - the same
     - 3
     - no verdict. The run stopped after 14 minutes without a report, with every mutant's log
       written. Not counted.
   * - ``top_mutants3``
     - the same
     - 3
     - 29 of 30 (96.7%), control 19 of 20 (95%), 767 s. Survivors 6 and 97.
   * - ``top_coverage``
     - ``signoff run signoff/sempach_vrf.toml --only coverage -j 4``
     - 3
     - lines 99.5% (783 of 787), branches 99.4% (361 of 363), 140 s. The same four lines and two
       branches as before are missed.
   * - ``lane_bench``
     - ``signoff run signoff/vrf_lane.toml --only design,bench -j 4``
     - 4
     - design 14 of 14, bench 4 of 4, 176 s.
   * - ``top_bench``
     - ``signoff run signoff/sempach_vrf.toml --only design,bench -j 4``
     - 4
     - design 14 of 14, bench 16 of 16, 175 s.
   * - ``lane_gatesim``
     - ``signoff run signoff/vrf_lane.toml --only gatesim -j 4``
     - 4
     - 2 of 2, 822 s on a loaded machine. No message of the model.
   * - ``top_gatesim``
     - ``signoff run signoff/sempach_vrf.toml --only gatesim -j 4``, with the lane views given by
       ``-D``
     - 4
     - 24 of 24, 450 s. No message of the model.
   * - ``lane_mutants``
     - ``signoff run signoff/vrf_lane.toml --only mutants -j 4``
     - 4
     - 28 of 30 (93.3%), control 20 of 20 (100%), 334 s. Survivors 25 and 26. Mutant 11 is
       caught at 181 ns.
   * - ``top_mutants``
     - ``signoff run signoff/sempach_vrf.toml --only mutants -j 4``, with the lane views
     - 4
     - 29 of 30 (96.7%), control 19 of 20 (95%), 858 s. Survivors 6 and 97.
   * - ``own``
     - ``make check-scan-lane check-scan-top check-reset-lane check-reset-top`` on the routed
       netlists, and again on the placed ones
     - 4
     - all pass, with no message of the model.

Both lane mutant runs drew the same 50 mutants, and one of each draw was proved equivalent. The
report lines of the second::

    PASS  mutants      2 of 2 items passed, 297 s
            note: survivor 11 (all): rtl/vrf_clock_gate.sv:9: g_bank[1].u_bank.row_read_q[0] stuck at 1 at pin ENA of g_bank[1].u_bank.g_row[0].u_read_gate.u_icg
            note: survivor 25 (all): rtl/vrf_collector.sv:34: g_collector[4].u_collector.g_entry[6].distance[3] inverted (Yosys's $sub, pin Y, bit 3 of 4)
            note: survivor 26 (all): rtl/vrf_write_buffer.sv:100: g_write[0].u_write_buffer.result_index_q[0] stuck at 1 in 'result_index_q[1:0] == column[1:0]', in the logic of g_write[0].u_write_buffer.group_data_q (Yosys's $eq, pin A, bit 0 of 2)

Mutants 25 and 26 are equivalent, for the reasons given in :doc:`../doc/verification` (Mutants).

Mutant 17
---------

The mutant reads the FMA port's element count for its chained readers from the load port's
entry. While the load port is idle it takes the count of every micro-op on the link, so in every
earlier case that entry held the reader's own count of 32. The reader then took every group past
the writer's length as not yet written and waited for the writer to finish, which it has to do
for the writer's last group anyway, and every run passed.

``short_writer`` now issues a STORE of one element per lane (v20, ``vl = 8``) right after the ALU
that starts behind a paced FMA. The count on the link is then 1, and under the mutant the ALU
reads the FMA's second group from the banks before it is written. From ``lane_mutants2``::

    ERROR 13614.251 ns cycle 13065: lane 0 alu_op: instruction 337 element 32 expected a a11f8d72e0736ab3 b a11f8d72e0736ab3, seen a 00cffd00b0773cf5 b 00cffd00b0773cf5; seen a is v1 as written by instruction 335; seen b is v1 as written by instruction 335

Instruction 335 is the LOAD that filled v1 before the FMA. The same failure showed first in the
four-state simulator, on a copy of the RTL outside the repository with the same change. With no
mutant the ALU's spans in ``test=short_writer`` stay at 64, 60, 40 and 44 cycles.

Mutant 11
---------

Mutant 11 holds the read clock gate of bank 1 row 0 open. The macro reads nothing while
``ren_in`` is 0, so only the clock pins change. :doc:`../doc/lane` (Macro clocks) says that a
row's gate passes exactly the macro read edge that follows its request and that a macro is
clocked only when it is accessed. Neither it nor :doc:`../doc/specification` (Memories) says what
happens on the edge after a core reset cuts a read. The RTL passes that edge with ``ren_in``
already forced low, which ``test=reset`` does three times (at 524, 1305 and 2385 ns).

We first wrote a checker into the bench and bound it to every instance of the macro model, where
the RTL, both netlists and sign-off's mutated lane all keep the macro's pins. It required
``ren_in`` at every ``rclk`` edge, except while ``rst_n`` was low, and as many ``rclk`` and
``wclk`` edges as ``clk`` edges while ``ren_in`` or ``wen_in`` was high. All runs passed on the
RTL, and three changed copies of the RTL (folder ``bad``) failed in ``test=lone`` in the
four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - first message
   * - read gate enable of row 0 at 1
     - ``rclk rose with ren_in 0, a macro clocked without a read``
   * - read gate enable of row 0 at 0
     - ``ren_in high on 2 clk edges, rclk rose on 0``
   * - write gate enable of row 0 at 0
     - ``wen_in high on 1 clk edges, wclk rose on 0``

Sign-off's design check refuses it (``lane_bench``)::

    FAIL  design       13 of 14 items passed, 33 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/sempach_vrf_tb.sv:213 bind fakeregfile_128x64

The bench must keep to the ports, so the checker was taken out again, and the check now sits in
the macro model, which every simulation and sign-off's runs use (step 4). From the first read on,
a read clock edge with ``ren_in`` low is an error, with two exceptions:

- the one edge after ``ren_in`` fell between two read clock edges, since a core reset or
  ``scan_en`` withdraws a read that the gate has already latched (without it, ``test=reset``
  gives 36 messages in the four-state simulator);
- an edge on which the write clock rose too with ``wen_in`` low, since ``scan_en`` holds both
  gates of a row open with both enables low (without it, the lane's scan check gives 30,704).

The edge is judged at the falling edge, because a zero-delay netlist raises the two gated clocks
in different delta cycles of one time step. The check is armed by the first read, because before
the first reset the gate's latch and ``ren_in`` can disagree: without the arming, the bench
failed at 0 ns in Verilator from each of three random starts. The edge stamps are now real
times, since ``$time`` rounds a fall of ``ren_in`` 73 to 310 ps after an edge onto the edge. The
collision check's guard against start values became ``<`` with that: real stamps start at 0 in
Verilator, and ``<=`` let an all-ones start report a collision at 0 ns in a test of the model
alone.

In the whole lane check (``lane_mutants`` of step 4) mutant 11 fails at its first idle edge::

    [181.000 ns] %Error: fakeregfile_128x64.sv:80: Assertion failed in sempach_vrf_tb.dut.u_lane_0.g_bank[1].u_bank.g_row[0].g_column[0].u_sram.u_macro: ... read clock edge with ren_in low

With the read gate enable of bank 1 row 0 of ``u_lane_0`` forced to 1 in a copy of the bench,
``test=lone`` in the four-state simulator gave 19,164 messages, all from the four macros of that
row. The scan check's verdict now fails on the message too: with a model copy that lacked both
exceptions it printed ``SCAN PASS`` and still failed. The write side has no such check. A row's
write gate opens for any write to the row, and ``wen_in`` also holds the column enable, so a
partial group clocks its masked columns. The same check on the write side reported 165 to 2,052
such edges in four of five passing runs.

Top mutant 29
-------------

The top's mutant check on the bench with the offset cases and the STORE of ``short_writer``
(``top_mutants``) gave 28 of 30 (93.3%) and 19 of 20 in control logic (95%), as the top's last
whole sign-off run did, with survivors 6, 29 and 97. Mutants 6 and 97 change no output, as
:doc:`../doc/verification` (Mutants) explains. Mutant 29 takes the reset away from the store
stage's ``output_valid``::

    note: survivor 29 (all): rtl/vrf_store_stage.sv:150: u_lane_0.g_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_store_stage.output_valid

The store sink raised ``st_ready`` on every edge in reset, so a beat left in the output register
was drained while the core ignored the transfer, and the register was empty at the release. The
sink now keeps ``st_ready`` low in reset while the run holds it, and ``test=reset`` ends its core
part with a STORE whose beats wait under a held ``st_ready`` across a reset.
:doc:`../doc/interface` (Reset) drops the beats inside the block and keeps ``st_valid`` at 0 until
an instruction uses it, so the bench checks ``st_valid`` after each of the edges R1 to R12. On
sign-off's mutated top netlist with mutant 29 switched on, in the four-state simulator::

    ERROR 2571.239 ns cycle 2468: st_valid 1 after edge R2 of the core reset release, with no STORE

The whole top check on this bench (``top_mutants3``) catches mutant 29 in ``test=reset`` with the
same message, and gives 29 of 30 and 19 of 20.

The sign-off runs of release 1.0 (``make signoff`` from a clean checkout of ``d672e3b``) contain
all four steps. Their mutant groups gave the figures of step 4: 28 of 30 (93.3%) and 20 of 20
control at the lane, survivors 25 and 26, and 29 of 30 (96.7%) and 19 of 20 control at the top,
survivors 6 and 97 (``runs/signoff_excerpts.rst``).

Offset cases
------------

``lone`` ends with eight pairs and triples of independent FMA (v20 from v1 to v3), ALU (v21 from
v4 and v5) and STORE (v5) micro-ops, taken 8, 9 or 1 cycles apart in all four frame phases, and
prints their spans. They add 3,430 cycles to ``test=lone`` (now 6,258), and the single run has
grown from about 25,900 to 29,455 cycles with the STORE of ``short_writer``. ``test=lone`` of
``top_bench`` and the same run in the four-state simulator printed the same spans, listed in
:doc:`../doc/verification` (Mutants), up to 35 cycles. The single run of ``lane_bench2`` gave the
same spans in each case, in a different order of the frame phases, because its frame counter
restarts at each core reset. Each of the 32 trials gave the spans that the cycle model of the
earlier 1,320-case comparison gives for the same offsets. No span is checked, because the
specification gives no bound for them. The bench does check that each micro-op is taken at its
offset. With its wait one cycle longer, in a copy of the bench (folder ``bad``), ``test=lone``
failed with ``offset case FMA +9 ALU: taken 10 cycles apart, bench out of step``.

Not verified
------------

* A stuck-open write gate (the mirror of mutant 11) changes no pin and no check sees it.
* A spurious read edge in a cycle in which the row's write gate opens for a write that skips the
  column looks like shift and is not reported. Read and write gates of one row both held open
  would look like shift in every idle cycle.
* A macro that a run never reads is never checked. The own scan and reset checks read none, so
  the check is not armed there.
* Any fall of ``ren_in`` between two edges excuses the next edge, a glitch included.
* A reset that falls in the same time step as a clock edge, but after it in delta order, would
  be reported. The benches change their resets away from the clock edges.
* The lane's mutant check was not repeated after step 3, which leaves its single run unchanged.
