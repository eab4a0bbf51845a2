Flat timing reports and hand-off checks
=======================================

``make handoff`` now writes, beside the views of both levels, the flat timing of the block through
every lane port, the lane budgets by instance and port group in both modes, constraint files that
need nothing of the sign-off command, and a comparison of the top's Liberty views with flat timing.
The budget check covers the shift mode as well.

The runs below used the final databases of both levels as they stand in ``build``, copied into a
build folder of their own, at commit ``687e26d`` (``f7f0754`` with the outline limits) with the
changes of this record in the working tree. Budget rows on sign-off data read the netlists and
parasitics of the last whole sign-off runs (``make check-budgets`` with the inputs of
``check-own-routed``). The hand-off reports read the hand-off netlists and the SPEF of each level's
views.

Budgets in both modes
---------------------

``check-budgets-MODE-CORNER`` runs one mode and corner, ``check-budgets`` all four, and
``check-budgets-ss`` and ``check-budgets-ff`` stay the functional runs. Each row names instance,
port group, direction, side, corner and mode, with the figure outside the lane, the lane's budget,
the margin and the worst flat slack through the group. The shift runs read the lane's shift
constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - rows over budget, sign-off data
     - rows over budget, hand-off data
     - worst margin (ps), sign-off data
   * - func, SS
     - 4 of 96
     - 5 of 96
     - -9.7, ``u_lane_6`` and ``u_lane_7`` pipe output max
   * - func, FF
     - 0 of 48
     - 0 of 48
     - +7.0, ``u_lane_7`` spine output min
   * - shift, SS
     - 45 of 96
     - 46 of 96
     - -966.4, ``u_lane_6`` scan input max
   * - shift, FF
     - 12 of 48
     - 14 of 48
     - -21.4, ``u_lane_2`` spine input min

In ``func`` the four rows are the known ``fma_op_b[41]`` outputs of pairs 2 and 3 (-1.9 to
-9.7 ps). The hand-off data adds ``u_lane_7``'s spine output minimum at -1.5 ps, where the sign-off
data gives +2.4 ps. The two sets differ by their extraction, by up to 4 ps on these rows (hand-off
reports)::

    u_lane_6  pipe  output    max  ss     func      536.6     525     -11.6      58.5  fma_op_b[41]  OVER
    u_lane_7  spine output    min  ss     func       -6.5      -5      -1.5      49.4  spine_st_data[36]  OVER

The shift constraints of the lane give every port the top's own shift budget (4,000 ps and 0),
so a path that passes any cell or wire of the top on its way to a lane port, or starts at a
register clocked ahead of the lane, puts the row over. On
sign-off data at SS every pipe and scan maximum is over (32 rows, by 66 to 966 ps), as are the
pipe input minima (22 to 30 ps), four spine input minima (4 to 25 ps) and one spine output minimum
(2.6 ps). At FF the pipe input minima are 14 to 20 ps over and four spine input minima 14 to
21 ps. Flat timing of the same paths meets, with at least 40.1 ps of slack on any row that is
over::

    u_lane_6  scan  input     max  ss     shift    4966.4    4000    -966.4    4797.9  scan_in[2]  OVER
    u_lane_2  spine input     min  ff     shift     -21.4       0     -21.4      62.2  spine_ld_data[3]  OVER

The lane's shift budgets therefore have to be set from these figures, as the functional ones were.
Until then the shift runs fail.

``make check-budgets-damage`` cuts the spine outputs' maximum to 100 ps in a copy of each mode's
lane constraints. The functional run then failed with 12 rows over (the four above and the eight
spine output rows), the shift run with 53 (the 45 above and the eight spine output rows, which
pass on the committed file with at least 3,719 ps of margin).

Flat timing in the hand-off
---------------------------

``handoff/flat_timing`` holds, for each mode and corner, the worst path through each port bus of
every lane with its full report, and the budget rows with the figures of each port. The runs
report and do not judge. Flat timing met in all four:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - setup SS (ps)
     - hold SS, FF (ps)
     - worst setup path
   * - func
     - +3.6
     - +21.4, +6.3
     - ``st_ready`` to ``u_store_stage.skid_valid``
   * - shift
     - +294.8
     - +21.4, +6.3
     - APB request index to the core event register

Flat timing counts the top's budgets from the register nearest the mean of all registers, the
lanes' included. This moves them against the top's last whole sign-off run, where the lanes are
timed by their Liberty views (+27.4 ps), and against the hand-off constraints below.

Hand-off constraints
--------------------

Each level's committed constraints are read on the routed level with the views' parasitics, setup
at SS and hold at FF in one session, and written out by the timer. The written files give each
budgeted port delay with its reference register (1,320 delays in the lane, 9,858 at the top) and
contain no call to the sign-off procedures. Read back in a fresh session, each gives the same worst and total
slack and the same slack at every port as the committed file:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level, mode
     - setup SS (ps)
     - hold FF (ps)
     - ports compared
   * - ``vrf_lane`` func
     - +15.132
     - +6.305
     - 659
   * - ``vrf_lane`` shift
     - +5316.052
     - +6.305
     - 659
   * - ``sempach_vrf`` func
     - +27.018
     - +8.579
     - 4,935
   * - ``sempach_vrf`` shift
     - +294.793
     - +8.579
     - 4,935

``make check-handoff-sdc-damage`` moves the maximum input delay of the lane's ``alu_op_ready`` from
500 to 600 ps in a copy of the hand-off file. The comparison failed as it should::

    FAIL hand-off constraints vrf_lane func with one budget moved: 4 figures differ
    < setup slow worst 15.132
    > setup slow worst -73.400
    < port alu_op_ready max 26.600
    > port alu_op_ready max -73.400

The written files name the SS buffer library for the port drivers, so a reader needs that library
loaded at every corner.

Liberty views read back
-----------------------

The top's abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as its
Liberty views and its netlist. In a one-cell wrapper, with each port timed from the clock edge at
the block's clk pin, setup and hold at the inputs agree with flat timing within 0.1 ps on the pipe
and load and store inputs and within 4.3 ps on the micro-op inputs. The clock-to-output delays do
not. The Liberty views give 35 to 64 ps less at SS and 20 to 24 ps more at FF, a ratio of 1.05 and
0.95, so the views' output arcs appear to leave out the derates. The worst ports:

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
     - 1305.7
     - 1369.3
     - estimate, lane model
   * - micro-op output, max at SS
     - ``uop_ready``
     - 910.3
     - 954.5
     -
   * - load and store outputs, min at FF
     - ``st_data[116]``
     - 409.6
     - 389.2
     -

The full table is ``handoff/liberty_vs_flat.rst``. The Liberty figures of the pipe ports rest on
the lanes' timing models and are marked as estimates. None of the worst paths passes a register
file macro.

Views of both levels from one script
------------------------------------

The lane and the top now write their views with ``flow/lib/views.tcl``. The top keeps reading its
final DEF and the lane its database, since extraction of the two forms differs by about 2 ps of
worst slack on either level (lane 28.1 ps from the database and 26.2 ps from the DEF, top 31.8 ps
from the DEF and 34.1 ps from the database, at SS). The lane's extra constraint read ahead of
extraction was dropped, which changed nothing. The lane's LEF, Liberty views and SPEF of all three
corners and the top's LEF, slow Liberty view and slow SPEF came out byte for byte as the committed
scripts wrote them.

Not checked
-----------

* The APB, scan and reset ports are not in the Liberty comparison, since their crossings,
  multicycles and bounds need constraints of their own. The Liberty views are compared in the
  functional mode only, from which they are written.
* The top's typical views were not compared before and after, only written.
* The hand-off constraints were compared at SS and FF. At TT they were not read.
