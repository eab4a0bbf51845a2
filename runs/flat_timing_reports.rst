Flat timing reports and hand-off checks
=======================================

``make handoff`` writes, beside the views of both levels, the flat timing of the block through
every lane port, the lane budgets by instance and port group in both modes, constraint files that
need nothing of the sign-off command, and a comparison of the top's Liberty views with flat timing.
The budget check covers the shift mode as well.

The excerpts below are from ``make handoff THREADS=4`` on the build of release 1.1 (``make
signoff`` from a clean checkout of commit ``fe265c6``), in ``build/handoff``. It ended with status
0. The only change in that working tree was the run record ``runs/signoff.csv``. The hand-off
reports read the hand-off netlists and the SPEF of each level's views. The own checks of the same
run read the netlists and SPEF of the sign-off runs (``build/own_routed``), and the two sets are
compared below. The hand-offs of the signed-off build of ``3465fe9`` and of release 1.0
(``d672e3b``) gave the same figures as each other, and they are quoted below as release 1.0's
where the text compares them.

``make check-handoff-sdc-damage THREADS=4`` then moved one budget of the lane's hand-off SDC
(``alu_op_ready`` max) by 100 ps, and the read-back check failed on it as it should (worst figure
of that port +8.437 ps against -91.563 ps)::

    FAIL hand-off constraints vrf_lane func with one budget moved: 4 figures differ
    < port alu_op_ready max 8.437
    > port alu_op_ready max -91.563
    the hand-off constraint check failed on its damaged input

Flat timing in the hand-off
---------------------------

``build/handoff/flat_timing`` holds, for each mode and corner, the worst path through each port
bus of every lane with its full report, and the budget rows with the figures of each port. The
runs report and do not judge. Flat timing met in all four::

    PASS flat timing, mode func: no negative slack
    sempach_vrf                        setup ss        10.7  u_lane_7/u_seq.pointer_queued_q[2][0]$_SDFFE_PP0P_/QN -> u_lane_7/g_stream[1].u_stream.buffered_q[4]$_SDFF_PP0_/D
    sempach_vrf                        hold  ff         3.4  u_scoreboard.vl_error_tag[7]$_DFFE_PP_/QN -> u_core_regs.error_tag[7]$_SDFFE_PP0P_/D
    u_lane_4/alu_op_ready (input)      setup ss        23.3  alu_op_ready[4] -> u_lane_4/g_stream[3].u_stream.buffered_q[4]$_SDFF_PP0_/D
    u_lane_1/fma_op_c (output)         hold  ff        25.9  u_lane_1/u_bypass.operand_q[2][55]$_DFFE_PP_/QN -> fma_op_c[119]

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - worst setup path
   * - func
     - +10.7 (+22.3)
     - +6.2 (+9.1)
     - +3.4 (+4.2)
     - inside each lane, ``u_seq.pointer_queued_q`` to ``g_stream[1].u_stream.buffered_q``
   * - shift
     - +352.9 (+367.7)
     - +6.2 (+9.1)
     - +3.4 (+4.2)
     - APB request index to the core event register

The figures in parentheses are those of the own checks on sign-off's extraction
(``build/own_routed/flat_func.log``, ``flat_shift.log``). The paths through the lane ports keep at
least +23.3 ps of setup at SS and +25.9 ps of hold at FF on the hand-off data (+26.7 and +25.8 ps
on sign-off's). The worst setup path lies inside the lanes on both sets of data, with the same
figure in all eight. The two extractions put that figure 11.6 ps apart, and on sign-off's
extraction the path is another one (``u_arbiter.access_stream_q`` to
``g_stream[2].u_stream.buffered_q``). In release 1.0 the worst path ran from ``st_ready`` on both
sets of data (+11.0 and +15.5 ps), 4.5 ps apart.

Flat timing counts the top's budgets from the register nearest the mean of all registers, the
lanes' included, and it times the lanes' own paths in place. Its setup figure is therefore below
that of the top's sign-off run, which times the lanes by their Liberty views (+46.2 ps), and below
that of the hand-off constraints (+40.125 ps).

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
     - +7.1, ``u_lane_4`` pipe input max
     - +10.5, ``u_lane_5`` spine output min
   * - func, FF
     - 48
     - +11.7, ``u_lane_1`` scan input min
     - +10.6, ``u_lane_1`` scan input min
   * - shift, SS
     - 96
     - +7.2, ``u_lane_5`` spine output min
     - +10.5, ``u_lane_5`` spine output min
   * - shift, FF
     - 48
     - +11.7, ``u_lane_1`` scan input min
     - +10.6, ``u_lane_1`` scan input min

The tightest rows of the hand-off data::

    u_lane_4  pipe  input     max  ss     func      492.9     500      +7.1      23.3  fma_res_data[20]
    u_lane_1  scan  input     min  ff     func       11.7       0     +11.7      75.2  scan_in[0]
    u_lane_5  spine output    min  ss     shift       2.2      -5      +7.2      58.2  spine_st_data[27]

At SS the hand-off data reads the tightest rows 3.3 to 3.4 ps closer to their budgets than the
sign-off data, and at FF 1.1 ps further from them. Release 1.0's hand-off read +4.2 ps at SS and
+11.1 ps at FF in ``func``. The shift runs read the shift constraints of ``2e1593b``, 5,000 ps at
most and the functional minimum of each group, with which the pipe and scan maxima keep at least
+405.8 ps (sign-off data). The derivation is in the Lane port budgets note, section "Shift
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
     - +7.172
     - +6.225
     - 662
   * - ``vrf_lane`` shift
     - +4294.738
     - +6.225
     - 662
   * - ``sempach_vrf`` func
     - +40.125
     - +3.356
     - 4,935
   * - ``sempach_vrf`` shift
     - +352.880
     - +3.356
     - 4,935

The written files name the SS buffer library for the port drivers, so a reader needs that library
loaded at every corner.

Liberty views read back
-----------------------

The top's abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as its
Liberty views and its netlist. In a one-cell wrapper, with each port timed from the clock edge at
the block's ``clk`` pin, setup and hold at the inputs agree with flat timing within 0.1 ps, except
the setup of ``fma_op_ready``, which the Liberty views give up to 1.9 ps lower in every lane.
Release 1.0's views agreed within 0.1 ps on the pipe inputs and within 4.8 ps on the micro-op
inputs. The clock-to-output delays do not agree. The Liberty views give 32.9 to 66.4 ps less at SS
and 19.5 to 23.7 ps more at FF, a ratio of about 1.05 and 0.95, so the views' output arcs appear to
leave out the derates. The worst ports (``build/handoff/liberty_vs_flat.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - port group, figure
     - port
     - Liberty (ps)
     - flat (ps)
     - note
   * - pipe outputs, max at SS
     - ``alu_res_ready[6]``
     - 1353.8
     - 1420.2
     - estimate, lane model
   * - micro-op output, max at SS
     - ``uop_ready``
     - 820.5
     - 860.6
     -
   * - load and store outputs, max at SS
     - ``ld_ready``
     - 849.7
     - 890.9
     -
   * - pipe outputs, min at FF
     - ``fma_op_c[311]``
     - 408.9
     - 388.6
     - estimate, lane model
   * - load and store outputs, min at FF
     - ``st_data[354]``
     - 391.2
     - 371.7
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

* ``make check-budgets-damage`` was not run on the build of release 1.1. On the signed-off build of
  ``3465fe9``, after its shift step was brought to the present shift constraints, both of its
  steps failed as they must.
* The APB, scan and reset ports are not in the Liberty comparison, since their crossings,
  multicycles and bounds need constraints of their own. The Liberty views are compared in the
  functional mode only, from which they are written.
* The derates missing from the top's clock-to-output arcs are not fixed in the views.
* The hand-off constraints were compared at SS and FF. At TT they were not read.
