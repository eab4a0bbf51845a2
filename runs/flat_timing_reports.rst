Flat timing reports and hand-off checks
=======================================

``make handoff`` writes, beside the views of both levels, the flat timing of the block through
every lane port, the lane budgets by instance and port group in both modes, constraint files that
need nothing of the sign-off command, and a comparison of the top's Liberty views with flat timing.
The budget check covers the shift mode as well.

The excerpts below are from ``make handoff THREADS=4`` on the build of release 1.5 (``make
signoff`` from a clean checkout of commit ``f6d04af``), in ``build/handoff``. It ended with status
0. The only change in that working tree was the run record ``runs/signoff.csv``. The hand-off
reports read the hand-off netlists and the SPEF of each level's views. The own checks of the same
run read the netlists and SPEF of the sign-off runs (``build/own_routed``), and the two sets are
compared below.

Release 1.5 changes the top only. The trunk's nets take four times each layer's spacing, the
glitch repair may size registers within their clock pin load and buffer the nets behind input port
buffers, and a sizing repair on the crosstalk check's doubled coupling runs behind it (run record
"The trunk's spacing and the crosstalk figures of release 1.5"). The RTL and the lane are release
1.4's, the lane's final DEF byte for byte, and the lane's hand-off files are the same as release
1.4's, the GDS but for the dates in its records. Every figure below that involves the top is new.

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
    sempach_vrf                        setup ss        13.3  u_lane_4/u_seq.pointer_queued_q[2][0]$_SDFFE_PP0P_/QN -> u_lane_4/g_stream[1].u_stream.buffered_q[4]$_SDFF_PP0_/D
    sempach_vrf                        hold  ff         2.3  u_store_stage.buffer[2][450]$_DFFE_PP_/QN -> u_core_regs.busy_q$_SDFF_PP0_/SI
    u_lane_0/alu_op_ready (input)      setup ss        31.2  alu_op_ready[0] -> u_lane_0/g_stream[4].u_stream.buffered_q[4]$_SDFF_PP0_/D
    u_lane_1/spine_st_data (output)    hold  ff        22.1  u_lane_1/u_bypass.operand_q[5][28]$_DFFE_PP_/QN -> u_store_stage.pair_data[92]$_DFFE_PP_/D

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
     - +13.1 (+11.9)
     - +2.3 (+4.3)
     - inside each lane, ``u_seq.pointer_queued_q`` to ``g_stream[1].u_stream.buffered_q``
   * - shift
     - +286.6 (+312.9)
     - +13.1 (+11.9)
     - +2.3 (+4.4)
     - APB request index to the core event register

The figures in parentheses are those of the own checks on sign-off's extraction
(``build/own_routed/flat_func.log``, ``flat_shift.log``). The paths through the lane ports keep at
least +31.2 ps of setup at SS and +22.1 ps of hold at FF on the hand-off data (+34.9 and +26.1 ps
on sign-off's). The worst setup path lies inside the lanes on both sets of data, with the same
figure in all eight. The two extractions put that figure 9.3 ps apart, and on sign-off's
extraction the path is another one (``u_arbiter.access_stream_q`` to
``g_stream[1].u_stream.buffered_q``).

The worst hold at SS lies on the same register pair of the broadcast stage on both sets of data
(``u_broadcast.stage_1_count[3]`` to ``stage_2_count[3]``). At FF it lies on different paths. On
the hand-off data it is a scan link from the top's store stage into ``u_core_regs.busy_q``, at
+2.3 ps in both modes. On sign-off's it is the APB input ``pwrite`` into
``u_apb_regs.request_write`` in ``func`` (+4.3 ps) and a scan link between two registers of the
store stage in ``shift`` (+4.4 ps). Through the lane ports the worst setup is at ``alu_op_ready``,
of ``u_lane_0`` on the hand-off data and of ``u_lane_6`` on sign-off's. The worst hold at FF is at
``spine_st_data`` of ``u_lane_1``, into the store stage, on the hand-off data and at ``alu_op_a``
of ``u_lane_6`` on sign-off's.

Flat timing counts the top's budgets from the register nearest the mean of all registers, the
lanes' included, and it times the lanes' own paths in place. Its setup figure is therefore below
that of the top's sign-off run, which times the lanes by their Liberty views (+45.1 ps), and below
that of the hand-off constraints (+41.237 ps).

Budgets in both modes
---------------------

The check runs in four sessions, ``func`` and ``shift`` at SS and FF, and reads the lane's
constraints of each mode. Each row names instance, port group, direction, side, corner and mode,
with the figure outside the lane, the lane's budget, the margin and the worst flat slack through
the group. Every row passed in all four runs on both sets of data:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - run
     - rows
     - worst margin (ps), hand-off data
     - worst margin (ps), sign-off data
   * - func, SS
     - 96
     - +2.7, ``u_lane_6`` spine output min
     - +3.8, ``u_lane_6`` spine output min
   * - func, FF
     - 48
     - +7.0, ``u_lane_6`` spine output min
     - +8.2, ``u_lane_6`` spine output min
   * - shift, SS
     - 96
     - +2.7, ``u_lane_6`` spine output min
     - +3.8, ``u_lane_6`` spine output min
   * - shift, FF
     - 48
     - +7.0, ``u_lane_6`` spine output min
     - +8.2, ``u_lane_6`` spine output min

The two tightest rows at SS on the hand-off data are the spine output minima of pair 3, and lane
7's pipe inputs keep +13.5 ps against their maximum::

    u_lane_6  spine output    min  ss     func       -2.3      -5      +2.7      56.1  spine_st_data[25]
    u_lane_7  spine output    min  ss     func       -0.0      -5      +5.0      53.8  spine_done[0]
    u_lane_6  spine output    min  ff     func        2.0      -5      +7.0      25.8  spine_st_data[25]
    u_lane_7  pipe  input     max  ss     func      486.5     500     +13.5      32.7  alu_res_data[18]

On the hand-off data the check puts the eight lane clock pins at 303.5 to 305.7 ps at SS, lanes 6
and 7 at 304.3 and 304.9 ps (305.4 to 309.3 ps on sign-off's data).

The shift runs read the shift constraints of ``2e1593b``, 5,000 ps at most and the functional
minimum of each group, with which the pipe and scan maxima keep at least +448.8 ps (sign-off data,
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
     - +41.237
     - +2.284
     - 4,935
   * - ``sempach_vrf`` shift
     - +286.573
     - +2.284
     - 4,935

The written files name the SS buffer library for the port drivers, so a reader needs that library
loaded at every corner.

Liberty views read back
-----------------------

The top's abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as its Liberty
views and its netlist. In a one-cell wrapper, with each port timed from the clock edge at the
block's ``clk`` pin, setup at every input agrees with flat timing within 0.2 ps and hold within
0.4 ps. The larger differences are at the pipe inputs for setup (0.2 ps) and at the load and store
inputs for hold (0.4 ps). The clock-to-output delays do not agree. The Liberty views give 32.7 to
65.8 ps less at SS and 18.9 to 24.4 ps more at FF, a ratio of about 1.05 and 0.95, so the views'
output arcs appear to leave out the derates. The worst ports
(``build/handoff/liberty_vs_flat.rst``):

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
     - 1346.2
     - 1412.0
     - estimate, lane model
   * - micro-op output, max at SS
     - ``uop_ready``
     - 833.5
     - 874.3
     -
   * - load and store outputs, max at SS
     - ``st_valid``
     - 841.7
     - 882.4
     -
   * - pipe outputs, min at FF
     - ``alu_op_a[104]``
     - 396.1
     - 376.4
     - estimate, lane model
   * - load and store outputs, min at FF
     - ``st_data[144]``
     - 383.2
     - 364.3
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

* ``make check-handoff-sdc-damage`` was not run on the build of release 1.5, only on release 1.2's
  first build. The lane's hand-off constraints that it damages give the same figures on this
  build, where the file is release 1.4's byte for byte.
* ``make check-budgets-damage`` was not run on the builds of releases 1.1 to 1.5. On the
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
