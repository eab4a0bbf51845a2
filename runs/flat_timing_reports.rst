Flat timing reports and hand-off checks
=======================================

``make handoff`` writes, beside the views of both levels, the flat timing of the block through
every lane port, the lane budgets by instance and port group in both modes, constraint files that
need nothing of the sign-off command, and a comparison of the top's Liberty views with flat timing.
The budget check covers the shift mode as well.

The excerpts below are from ``make handoff THREADS=4`` on the build of release 1.4 (``make
signoff`` from a clean checkout of commit ``25c9725``), in ``build/handoff``. It ended with status
0. The only change in that working tree was the run record ``runs/signoff.csv``. The hand-off
reports read the hand-off netlists and the SPEF of each level's views. The own checks of the same
run read the netlists and SPEF of the sign-off runs (``build/own_routed``), and the two sets are
compared below.

Release 1.4 changes the top only. Pair 3's leaf clock net runs straight across the spine, and the
ECO stage's budget repair counts each lane's mean clock arrival behind the slew at its pin (run
record "Lane 7's clock and the lane budgets at the top"). The RTL and the lane are release 1.3's,
the lane's final DEF byte for byte, and the lane's hand-off files are the same as release 1.3's.
Every figure below that involves the top is new.

``make check-handoff-sdc-damage`` was run on the hand-off of release 1.2's first build
(``e77256f``) and not on this one. It moved one budget of the lane's hand-off SDC
(``alu_op_ready`` max, 500 to 600 ps) at two threads, and the read-back check failed on it as it
should (worst figure of that port +13.160 ps against -86.840 ps)::

    FAIL hand-off constraints vrf_lane func with one budget moved: 4 figures differ
    < port alu_op_ready max 13.160
    > port alu_op_ready max -86.840
    the hand-off constraint check failed on its damaged input

Flat timing in the hand-off
---------------------------

``build/handoff/flat_timing`` holds, for each mode and corner, the worst path through each port
bus of every lane with its full report, and the budget rows with the figures of each port. The
runs report and do not judge. Flat timing met in all four::

    PASS flat timing, mode func: no negative slack
    sempach_vrf                        setup ss        13.3  u_lane_2/u_seq.pointer_queued_q[2][0]$_SDFFE_PP0P_/QN -> u_lane_2/g_stream[1].u_stream.buffered_q[4]$_SDFF_PP0_/D
    sempach_vrf                        hold  ff         1.3  uop_data[29] -> u_link.link_data[29]$_DFFE_PP_/D
    u_lane_7/alu_op_ready (input)      setup ss        23.2  alu_op_ready[7] -> u_lane_7/g_stream[4].u_stream.buffered_q[4]$_SDFF_PP0_/D
    u_lane_7/spine_st_data (output)    hold  ff        17.4  u_lane_7/u_bypass.operand_q[5][33]$_DFFE_PP_/QN -> u_store_stage.pair_data[481]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - worst setup path
   * - func
     - +13.3 (+22.6)
     - +2.8 (+5.7)
     - +1.3 (+4.1)
     - inside each lane, ``u_seq.pointer_queued_q`` to ``g_stream[1].u_stream.buffered_q``
   * - shift
     - +307.7 (+331.6)
     - +2.8 (+5.7)
     - +1.3 (+4.1)
     - APB request index to the core event register

The figures in parentheses are those of the own checks on sign-off's extraction
(``build/own_routed/flat_func.log``, ``flat_shift.log``). The paths through the lane ports keep at
least +23.2 ps of setup at SS and +17.4 ps of hold at FF on the hand-off data (+26.1 and +20.0 ps
on sign-off's). The worst setup path lies inside the lanes on both sets of data, with the same
figure in all eight. The two extractions put that figure 9.3 ps apart, and on sign-off's
extraction the path is another one (``u_arbiter.access_stream_q`` to
``g_stream[1].u_stream.buffered_q``).

The worst hold lies on different paths on the two sets of data. On the hand-off data it is the
micro-op input ``uop_data[29]`` into ``u_link.link_data[29]``, at +1.3 ps at FF and +2.8 ps at SS.
On sign-off's it is a scan link between two registers of the top's store stage at FF (+4.1 ps) and
a register pair of the broadcast stage at SS (+5.7 ps). Through the lane ports the worst setup is
at ``alu_op_ready`` of ``u_lane_7`` and the worst hold at FF at ``spine_st_data`` of ``u_lane_7``,
into the store stage.

Flat timing counts the top's budgets from the register nearest the mean of all registers, the
lanes' included, and it times the lanes' own paths in place. Its setup figure is therefore below
that of the top's sign-off run, which times the lanes by their Liberty views (+28.7 ps), and below
that of the hand-off constraints (+26.823 ps).

Budgets in both modes
---------------------

The check runs in four sessions, ``func`` and ``shift`` at SS and FF, and reads the lane's
constraints of each mode. Each row names instance, port group, direction, side, corner and mode,
with the figure outside the lane, the lane's budget, the margin and the worst flat slack through
the group. On sign-off's data every row passed in all four runs. On the hand-off data two spine
input maxima are over budget at SS in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - run
     - rows
     - worst margin (ps), hand-off data
     - worst margin (ps), sign-off data
   * - func, SS
     - 96
     - -5.5, ``u_lane_1`` spine input max, 2 rows over
     - +2.2, ``u_lane_7`` pipe input max
   * - func, FF
     - 48
     - +3.3, ``u_lane_7`` spine output min
     - +6.1, ``u_lane_6`` spine output min
   * - shift, SS
     - 96
     - +0.5, ``u_lane_7`` spine output min
     - +2.2, ``u_lane_6`` spine output min
   * - shift, FF
     - 48
     - +3.3, ``u_lane_7`` spine output min
     - +6.1, ``u_lane_6`` spine output min

The rows over budget and the tightest rows of ``u_lane_7``, on the hand-off data::

    u_lane_0  spine input     max  ss     func      304.6     300      -4.6     144.8  spine_uop_data[32]  OVER
    u_lane_1  spine input     max  ss     func      305.5     300      -5.5     145.8  spine_uop_data[32]  OVER
    u_lane_7  pipe  input     max  ss     func      498.2     500      +1.8      23.2  fma_res_data[11]
    u_lane_7  spine output    min  ss     shift      -4.5      -5      +0.5      43.8  spine_st_data[33]
    u_lane_7  spine output    min  ff     func       -1.7      -5      +3.3      17.4  spine_done[1]

Both failing rows are the maximum of ``spine_uop_data[32]`` into ``u_lane_0`` and ``u_lane_1``.
Sign-off's extraction puts the same rows at 285.7 and 286.4 ps outside the lane, about 19 ps less,
with +14.3 and +13.6 ps of margin. Why the two extractions differ by that much on these rows has
not been traced. Flat timing through the two groups meets by 144.8 ps at the least, so the rows
fail against the lane's budgets and not in the flat design. On the hand-off data the check puts the
clock pins of lanes 6 and 7, which share one leaf net of pair 3's tap, at 320.1 ps at SS, against
306.3 to 309.9 ps for lanes 0 to 5 (319.6 ps and 308.4 to 310.1 ps on sign-off's data).

The shift runs read the shift constraints of ``2e1593b``, 5,000 ps at most and the functional
minimum of each group, with which the pipe and scan maxima keep at least +408.0 ps (sign-off data,
``u_lane_6`` scan input max). The derivation is in the Lane port budgets note, section "Shift
budgets".

Hand-off constraints
--------------------

Each level's committed constraints are read on the routed level with the views' parasitics, setup
at SS and hold at FF in one session, and written out by the timer. The written files give each
budgeted port delay with its reference register (1,320 delays in the lane, 9,862 at the top in
``func`` and 9,858 in ``shift``) and contain no call to the sign-off procedures. Read back in a
fresh session, each gave the same worst and total slack and the same slack at every port as the
committed file::

    PASS hand-off constraints vrf_lane func: same slack as the committed constraints
    PASS hand-off constraints vrf_lane shift: same slack as the committed constraints
    PASS hand-off constraints sempach_vrf func: same slack as the committed constraints
    PASS hand-off constraints sempach_vrf shift: same slack as the committed constraints

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level, mode
     - setup SS (ps)
     - hold FF (ps)
     - ports compared
   * - ``vrf_lane`` func
     - +10.500
     - +4.715
     - 662
   * - ``vrf_lane`` shift
     - +4272.867
     - +4.715
     - 662
   * - ``sempach_vrf`` func
     - +26.823
     - +1.444
     - 4,935
   * - ``sempach_vrf`` shift
     - +307.747
     - +1.462
     - 4,935

The written files name the SS buffer library for the port drivers, so a reader needs that library
loaded at every corner.

Liberty views read back
-----------------------

The top's abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as its
Liberty views and its netlist. In a one-cell wrapper, with each port timed from the clock edge at
the block's ``clk`` pin, setup at every input agrees with flat timing within 0.2 ps and hold within
0.4 ps. The larger differences are at the micro-op inputs (up to 0.2 ps of setup and 0.4 ps of
hold). The clock-to-output delays do not agree. The Liberty views give 33.4 to 66.1 ps less at SS
and 19.2 to 24.9 ps more at FF, a ratio of about 1.05 and 0.95, so the views' output arcs appear
to leave out the derates. The worst ports (``build/handoff/liberty_vs_flat.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - port group, figure
     - port
     - Liberty (ps)
     - flat (ps)
     - note
   * - pipe outputs, max at SS
     - ``alu_res_ready[7]``
     - 1351.7
     - 1417.8
     - estimate, lane model
   * - micro-op output, max at SS
     - ``uop_ready``
     - 851.4
     - 892.5
     -
   * - load and store outputs, max at SS
     - ``st_valid``
     - 887.1
     - 930.0
     -
   * - pipe outputs, min at FF
     - ``alu_op_a[104]``
     - 398.6
     - 378.8
     - estimate, lane model
   * - load and store outputs, min at FF
     - ``st_data[1]``
     - 390.4
     - 371.2
     -

The Liberty figures of the pipe ports rest on the lanes' timing models and are marked as
estimates. The integration notes carry the full table and the caveat.

First runs, commit ``687e26d``
------------------------------

The reports were first run on the final databases as they stood at ``687e26d`` (the layouts of
``f7f0754``), with the shift constraints of RTL freeze, which gave every lane port 4,000 ps and 0:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - rows over budget, sign-off data
     - worst margin (ps)
   * - func, SS
     - 4 of 96
     - -9.7, ``u_lane_6`` and ``u_lane_7`` pipe output max
   * - func, FF
     - 0 of 48
     - +7.0, ``u_lane_7`` spine output min
   * - shift, SS
     - 45 of 96
     - -966.4, ``u_lane_6`` scan input max
   * - shift, FF
     - 12 of 48
     - -21.4, ``u_lane_2`` spine input min

Flat timing met on the same paths, with at least 40.1 ps of slack on any row that was over. The
shift rows were over because a path that passes any cell or wire of the top on its way to a lane
port, or starts at a register clocked ahead of the lane, exceeds the top's own shift budget. The
lane's shift budgets were then set from these figures, and the top's output buffers and ECO stage
closed the four functional rows (run record "Closure flow: hold repair, port buffers and one
script a stage"). On that data the Liberty views read back 35 to 64 ps short at SS, much as they
do now.

Not checked
-----------

* ``make check-handoff-sdc-damage`` was not run on the build of release 1.4, only on release 1.2's
  first build. The lane's hand-off constraints that it damages give the same figures on this
  build, where the file is release 1.3's byte for byte.
* ``make check-budgets-damage`` was not run on the builds of releases 1.1 to 1.4. On the
  signed-off build of ``3465fe9``, after its shift step was brought to the present shift
  constraints, both of its steps failed as they must.
* The spine input maxima of ``u_lane_0`` and ``u_lane_1`` that fail at SS on the hand-off data are
  open. Why the views' extraction puts them about 19 ps later than sign-off's is not traced.
* The APB, scan and reset ports are not in the Liberty comparison, since their crossings,
  multicycles and bounds need constraints of their own. The Liberty views are compared in the
  functional mode only, from which they are written.
* The derates missing from the top's clock-to-output arcs are not fixed in the views.
* The hand-off constraints were compared at SS and FF. At TT they were not read.
* Flat timing here counts every coupling capacitance once, as sign-off does. With the coupling
  counted twice late and never early the flat design misses setup and hold, which the crosstalk
  check reports and which is open (run record "Crosstalk").
