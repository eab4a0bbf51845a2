Flat timing reports and hand-off checks
=======================================

``make handoff`` writes, beside the views of both levels, the flat timing of the block through
every lane port, the lane budgets by instance and port group in both modes, constraint files that
need nothing of the sign-off command, and a comparison of the top's Liberty views with flat timing.
The budget check covers the shift mode as well.

The excerpts below are from ``make handoff THREADS=4`` on the build of release 1.3 (``make
signoff`` from a clean checkout of commit ``3596487``), in ``build/handoff``. It ended with status
0. The only change in that working tree was the run record ``runs/signoff.csv``. The hand-off
reports read the hand-off netlists and the SPEF of each level's views. The own checks of the same
run read the netlists and SPEF of the sign-off runs (``build/own_routed``), and the two sets are
compared below. Release 1.2's figures come from the hand-off of its rebuilt release (``91fd4e6``).

Release 1.3 changes the top only, with the core registers' answer kept through a core reset and
the port registers' clock held in the ECO stage (run records "Core reset against an answered APB
read" and "Port registers' clock at the top"). The lane's RTL and flow are unchanged, and its
sign-off and hand-off constraint figures equal those of release 1.2. Every figure below that
involves the top is new.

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
    sempach_vrf                        setup ss        13.3  u_lane_6/u_seq.pointer_queued_q[2][0]$_SDFFE_PP0P_/QN -> u_lane_6/g_stream[1].u_stream.buffered_q[4]$_SDFF_PP0_/D
    sempach_vrf                        hold  ff         3.0  u_store_stage.buffer[4][4]$_DFFE_PP_/QN -> u_store_stage.buffer[4][387]$_DFFE_PP_/SI
    u_lane_1/alu_op_ready (input)      setup ss        24.7  alu_op_ready[1] -> u_lane_1/g_stream[4].u_stream.buffered_q[4]$_SDFF_PP0_/D
    u_lane_7/alu_res_data (input)      hold  ff        15.9  alu_res_data[450] -> u_lane_7/g_write[1].u_write_buffer.result_data_q[2]$_DFFE_PP_/D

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
     - +9.0 (+7.6)
     - +3.0 (+4.1)
     - inside each lane, ``u_seq.pointer_queued_q`` to ``g_stream[1].u_stream.buffered_q``
   * - shift
     - +293.7 (+322.6)
     - +9.0 (+7.6)
     - +3.0 (+4.1)
     - APB request index to the core event register

The figures in parentheses are those of the own checks on sign-off's extraction
(``build/own_routed/flat_func.log``, ``flat_shift.log``). The paths through the lane ports keep at
least +24.7 ps of setup at SS and +15.9 ps of hold at FF on the hand-off data (+27.1 and +16.1 ps
on sign-off's). The worst setup path lies inside the lanes on both sets of data, with the same
figure in all eight and the same as in release 1.2, since the lane has not changed. The two
extractions put that figure 9.3 ps apart, and on sign-off's extraction the path is another one
(``u_arbiter.access_stream_q`` to ``g_stream[1].u_stream.buffered_q``).

The worst hold at FF lies on the same path on both sets of data, a scan link between two registers
of the top's store stage, at +3.0 ps on the hand-off data and +4.1 ps on sign-off's. Release 1.2
had +4.3 ps on both, in the spine's broadcast registers. Through the lane ports the worst hold at
FF now runs into ``alu_res_data`` of ``u_lane_7``, where release 1.2 had ``spine_done`` of
``u_lane_6`` (+24.1 ps on its hand-off data). ``alu_op_ready`` still has the worst setup, 3.1 ps
less than in release 1.2 (+27.8 ps).

Flat timing counts the top's budgets from the register nearest the mean of all registers, the
lanes' included, and it times the lanes' own paths in place. Its setup figure is therefore below
that of the top's sign-off run, which times the lanes by their Liberty views (+33.8 ps), and below
that of the hand-off constraints (+29.452 ps).

Budgets in both modes
---------------------

The check runs in four sessions, ``func`` and ``shift`` at SS and FF, and reads the lane's
constraints of each mode. Each row names instance, port group, direction, side, corner and mode,
with the figure outside the lane, the lane's budget, the margin and the worst flat slack through
the group. At FF every row passed on both sets of data. At SS rows of ``u_lane_7`` are over budget
on both, and on the hand-off data two spine input maxima as well:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - run
     - rows
     - worst margin (ps), hand-off data
     - worst margin (ps), sign-off data
   * - func, SS
     - 96
     - -11.4, ``u_lane_7`` pipe input min, 4 rows over
     - -12.0, ``u_lane_7`` pipe input min, 2 rows over
   * - func, FF
     - 48
     - +6.7, ``u_lane_7`` pipe input min
     - +6.1, ``u_lane_7`` pipe input min
   * - shift, SS
     - 96
     - -11.4, ``u_lane_7`` pipe input min, 1 row over
     - -12.0, ``u_lane_7`` pipe input min, 1 row over
   * - shift, FF
     - 48
     - +6.7, ``u_lane_7`` pipe input min
     - +6.1, ``u_lane_7`` pipe input min

The rows over budget and the tightest row at FF, on the hand-off data::

    u_lane_0  spine input     max  ss     func      300.9     300      -0.9     144.4  spine_uop_data[32]  OVER
    u_lane_1  spine input     max  ss     func      301.4     300      -1.4     145.4  spine_uop_data[32]  OVER
    u_lane_7  pipe  input     min  ss     func      -61.4     -50     -11.4      56.4  fma_res_data[27]  OVER
    u_lane_7  pipe  output    max  ss     func      530.4     525      -5.4      41.3  alu_op_b[8]  OVER
    u_lane_7  pipe  input     min  ff     func      -43.3     -50      +6.7      15.9  fma_res_data[27]

The worst row in every run is the minimum of ``u_lane_7``'s pipe inputs, at ``fma_res_data[27]``. It
fails in ``shift`` as well, whose constraints keep the functional minima. On the sign-off data the
pipe output maximum of ``u_lane_7`` is over as well (-6.8 ps at ``alu_op_b[8]``), and the spine
inputs of ``u_lane_0`` and ``u_lane_1`` keep +18.2 and +17.8 ps. Flat timing through every failing
group meets, by 40.0 ps at the least, so the rows fail against the lane's budgets and not in the
flat design. The check puts the clock pin of ``u_lane_7`` at 348.9 ps at SS on the hand-off data,
against 309.3 to 313.0 ps for lanes 0 to 5 and 329.3 ps for ``u_lane_6``, and the mean arrival at
its registers 46.0 to 49.7 ps after theirs. Lanes 6 and 7 share one leaf net of pair 3's tap, which
the router took on a detour to lane 7's pin (run record "Port registers' clock at the top"). Why it
did so has not been traced. Release 1.2's hand-off read +9.0 ps at SS and +6.9 ps at FF, both at
``u_lane_6``'s spine output minimum, with every row within budget.

The shift runs read the shift constraints of ``2e1593b``, 5,000 ps at most and the functional
minimum of each group, with which the pipe and scan maxima keep at least +407.5 ps (sign-off data,
``u_lane_6`` scan input max, +371.1 ps in release 1.2). The derivation is in the Lane port budgets
note, section "Shift budgets".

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
     - +10.500 (+10.500)
     - +4.715 (+4.715)
     - 662
   * - ``vrf_lane`` shift
     - +4272.867 (+4272.867)
     - +4.715 (+4.715)
     - 662
   * - ``sempach_vrf`` func
     - +29.452 (+35.898)
     - +3.000 (+3.873)
     - 4,935
   * - ``sempach_vrf`` shift
     - +293.716 (+319.735)
     - +3.000 (+3.873)
     - 4,935

Release 1.2's figures are in parentheses. The port counts and the number of port delays written
are the same as in release 1.2.

The written files name the SS buffer library for the port drivers, so a reader needs that library
loaded at every corner.

Liberty views read back
-----------------------

The top's abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as its
Liberty views and its netlist. In a one-cell wrapper, with each port timed from the clock edge at
the block's ``clk`` pin, setup at every input agrees with flat timing within 0.1 ps and hold within
0.4 ps. In release 1.2 both agreed within 0.1 ps. The larger hold differences are at the micro-op
inputs (up to 0.4 ps) and the load and store inputs (up to 0.3 ps). The clock-to-output delays
still do not agree. The Liberty views give 33.5 to 65.7 ps less at SS and
19.4 to 26.3 ps more at FF (32.6 to 70.6 and 19.4 to 24.8 ps in release 1.2), a ratio of about
1.05 and 0.95, so the views' output arcs appear to leave out the derates. The worst ports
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
     - ``alu_res_ready[6]``
     - 1344.8
     - 1410.5
     - estimate, lane model
   * - micro-op output, max at SS
     - ``uop_ready``
     - 853.6
     - 894.9
     -
   * - load and store outputs, max at SS
     - ``st_valid``
     - 891.0
     - 934.1
     -
   * - pipe outputs, min at FF
     - ``alu_op_a[104]``
     - 401.6
     - 381.6
     - estimate, lane model
   * - load and store outputs, min at FF
     - ``st_data[1]``
     - 393.5
     - 374.1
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

* ``make check-handoff-sdc-damage`` was not run on the build of release 1.3 or on the rebuild of
  release 1.2, only on 1.2's first build. The lane's hand-off constraints that it damages were the
  same file on 1.2's two builds, and give the same figures on this one.
* ``make check-budgets-damage`` was not run on the builds of releases 1.1 to 1.3. On the
  signed-off build of ``3465fe9``, after its shift step was brought to the present shift
  constraints, both of its steps failed as they must.
* The lane budget rows of ``u_lane_7`` that fail at SS are open. The detour of its clock net
  that makes them fail is not traced to a cause.
* The APB, scan and reset ports are not in the Liberty comparison, since their crossings,
  multicycles and bounds need constraints of their own. The Liberty views are compared in the
  functional mode only, from which they are written.
* The derates missing from the top's clock-to-output arcs are not fixed in the views.
* The hand-off constraints were compared at SS and FF. At TT they were not read.
* Flat timing here counts every coupling capacitance once, as sign-off does. With the coupling
  counted twice late and never early the flat design misses setup and hold, which the crosstalk
  check reports and which is open (run record "Crosstalk").
