Flat timing reports and hand-off checks
=======================================

``make handoff`` writes, beside the views of both levels, the flat timing of the block through
every lane port, the lane budgets by instance and port group in both modes, constraint files that
need nothing of the sign-off command, and a comparison of the top's Liberty views with flat timing.
The budget check covers the shift mode as well.

The excerpts below are from ``make handoff THREADS=4`` on the build of release 1.2 (``make
signoff`` from a clean checkout of commit ``91fd4e6``), in ``build/handoff``. It ended with status
0. The only change in that working tree was the run record ``runs/signoff.csv``. The hand-off
reports read the hand-off netlists and the SPEF of each level's views. The own checks of the same
run read the netlists and SPEF of the sign-off runs (``build/own_routed``), and the two sets are
compared below. Release 1.1's figures come from the hand-off of its signed-off build
(``fe265c6``).

Release 1.2 was first built at ``e77256f``. The rebuild added the glitch repair and the ECO
stage's new repairs to the top (run record "Glitch repair in the flow") and left the lane, its
views and its hand-off constraints byte for byte as they were. The lane's hand-off constraint
figures below are therefore those of the first build, and every figure that involves the top is
new.

``make check-handoff-sdc-damage`` was run on the first build's hand-off and not on this one. It
moved one budget of the lane's hand-off SDC (``alu_op_ready`` max, 500 to 600 ps) at two threads,
and the read-back check failed on it as it should (worst figure of that port +13.160 ps against
-86.840 ps)::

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
    sempach_vrf                        setup ss        13.3  u_lane_6/u_seq.pointer_queued_q[2][0]$_SDFFE_PP0P_/QN -> u_lane_6/g_stream[1].u_stream.buffered_q[4]$_SDFF_PP0_/D
    sempach_vrf                        hold  ff         4.3  u_broadcast.stage_2_common[37]$_DFFE_PP_/QN -> u_broadcast.stage_2_common[35]$_DFFE_PP_/SI
    u_lane_1/alu_op_ready (input)      setup ss        27.8  alu_op_ready[1] -> u_lane_1/g_stream[4].u_stream.buffered_q[4]$_SDFF_PP0_/D
    u_lane_6/spine_done (output)       hold  ff        24.1  u_lane_6/u_seq.done_q[5]$_SDFF_PP0_/QN -> u_broadcast.done_pair[41]$_SDFF_PP0_/D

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
     - +13.3 (+17.0)
     - +4.3 (+4.3)
     - inside each lane, ``u_seq.pointer_queued_q`` to ``g_stream[1].u_stream.buffered_q``
   * - shift
     - +319.7 (+347.3)
     - +13.3 (+17.0)
     - +4.3 (+4.3)
     - APB request index to the core event register

The figures in parentheses are those of the own checks on sign-off's extraction
(``build/own_routed/flat_func.log``, ``flat_shift.log``). The paths through the lane ports keep at
least +27.8 ps of setup at SS and +24.1 ps of hold at FF on the hand-off data (+31.8 and +25.1 ps
on sign-off's). The worst setup path lies inside the lanes on both sets of data, with the same
figure in all eight. The two extractions put that figure 9.3 ps apart, and on sign-off's
extraction the path is another one (``u_arbiter.access_stream_q`` to
``g_stream[1].u_stream.buffered_q``). Release 1.1's hand-off read +10.7 ps of setup on the same
path and +3.4 ps of hold at FF, 11.6 ps of setup apart from its sign-off data (+22.3 ps).

The worst hold at FF is +4.3 ps on both sets of data, in the spine's broadcast registers, but on
two paths. On the hand-off data it is a scan link between two ``stage_2_common`` bits, and on
sign-off's a functional path from ``stage_1_common`` to ``stage_2_common``. Through the lane ports
the worst hold at FF runs out of ``spine_done`` of ``u_lane_6``, where release 1.1 had
``fma_op_c`` (+25.9 ps on its hand-off data). ``alu_op_ready`` still has the worst setup, now
4.5 ps more than in release 1.1 (+23.3 ps).

Flat timing counts the top's budgets from the register nearest the mean of all registers, the
lanes' included, and it times the lanes' own paths in place. Its setup figure is therefore below
that of the top's sign-off run, which times the lanes by their Liberty views (+44.9 ps), and below
that of the hand-off constraints (+35.898 ps).

Budgets in both modes
---------------------

The check runs in four sessions, ``func`` and ``shift`` at SS and FF, and reads the lane's
constraints of each mode. Each row names instance, port group, direction, side, corner and mode,
with the figure outside the lane, the lane's budget, the margin and the worst flat slack through
the group. Every row passed on both sets of data:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - run
     - rows
     - worst margin (ps), hand-off data
     - worst margin (ps), sign-off data
   * - func, SS
     - 96
     - +9.0, ``u_lane_6`` spine output min
     - +9.9, ``u_lane_6`` spine output min
   * - func, FF
     - 48
     - +6.9, ``u_lane_6`` spine output min
     - +8.3, ``u_lane_6`` spine output min
   * - shift, SS
     - 96
     - +9.0, ``u_lane_6`` spine output min
     - +9.9, ``u_lane_6`` spine output min
   * - shift, FF
     - 48
     - +6.9, ``u_lane_6`` spine output min
     - +8.3, ``u_lane_6`` spine output min

The tightest rows of the hand-off data::

    u_lane_6  spine output    min  ss     func        4.0      -5      +9.0      58.6  spine_ld_credit
    u_lane_6  spine output    min  ff     func        1.9      -5      +6.9      24.1  spine_done[1]
    u_lane_1  pipe  input     max  ss     func      489.2     500     +10.8      27.8  alu_res_data[18]

Every tightest row is the minimum of ``u_lane_6``'s spine outputs, in both modes. On the hand-off
data its tightest port is ``spine_ld_credit`` at SS and ``spine_done[1]`` at FF, and on the
sign-off data ``spine_done[1]`` at both. The hand-off data reads the group 0.9 ps closer to its
budget than the sign-off data at SS and 1.4 ps closer at FF. Release 1.1's hand-off read +7.1 ps at
SS (``u_lane_4`` pipe input max) and +11.7 ps at FF (``u_lane_1`` scan input min) in ``func``, so
the worst margin at SS has grown by 1.9 ps and that at FF has fallen by 4.8 ps. The shift runs read
the shift constraints of ``2e1593b``, 5,000 ps at most and the functional minimum of each group,
with which the pipe and scan maxima keep at least +371.1 ps (sign-off data, ``u_lane_6`` scan input
max, +405.8 ps in release 1.1). The derivation is in the Lane port budgets note, section "Shift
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
     - +10.500 (+7.172)
     - +4.715 (+6.225)
     - 662
   * - ``vrf_lane`` shift
     - +4272.867 (+4294.738)
     - +4.715 (+6.225)
     - 662
   * - ``sempach_vrf`` func
     - +35.898 (+40.125)
     - +3.873 (+3.356)
     - 4,935
   * - ``sempach_vrf`` shift
     - +319.735 (+352.880)
     - +3.873 (+3.356)
     - 4,935

Release 1.1's figures are in parentheses. The port counts and the number of port delays written
are the same as in release 1.1.

The written files name the SS buffer library for the port drivers, so a reader needs that library
loaded at every corner.

Liberty views read back
-----------------------

The top's abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as its
Liberty views and its netlist. In a one-cell wrapper, with each port timed from the clock edge at
the block's ``clk`` pin, setup and hold at every input agree with flat timing within 0.1 ps.
Release 1.1's views gave the setup of ``fma_op_ready`` up to 1.9 ps lower in every lane, and that
difference is gone. The clock-to-output delays still do not agree. The Liberty views give 32.6 to
70.6 ps less at SS and 19.4 to 24.8 ps more at FF (32.9 to 66.4 and 19.5 to 23.7 ps in release
1.1), a ratio of about 1.05 and 0.95, so the views' output arcs appear to leave out the derates.
The worst ports (``build/handoff/liberty_vs_flat.rst``):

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
     - 1443.2
     - 1513.8
     - estimate, lane model
   * - micro-op output, max at SS
     - ``uop_ready``
     - 794.5
     - 833.3
     -
   * - load and store outputs, max at SS
     - ``ld_ready``
     - 841.0
     - 882.2
     -
   * - pipe outputs, min at FF
     - ``alu_op_a[104]``
     - 402.3
     - 382.3
     - estimate, lane model
   * - load and store outputs, min at FF
     - ``st_data[364]``
     - 388.3
     - 368.9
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

* ``make check-handoff-sdc-damage`` was not run on the rebuild of release 1.2, only on its first
  build. The lane's hand-off constraints that it damages are the same file on both.
* ``make check-budgets-damage`` was not run on the builds of release 1.1 or 1.2. On the
  signed-off build of ``3465fe9``, after its shift step was brought to the present shift
  constraints, both of its steps failed as they must.
* The APB, scan and reset ports are not in the Liberty comparison, since their crossings,
  multicycles and bounds need constraints of their own. The Liberty views are compared in the
  functional mode only, from which they are written.
* The derates missing from the top's clock-to-output arcs are not fixed in the views.
* The hand-off constraints were compared at SS and FF. At TT they were not read.
* Flat timing here counts every coupling capacitance once, as sign-off does. With the coupling
  counted twice late and never early the flat design misses setup and hold, which the crosstalk
  check reports and which is open (run record "Crosstalk").
