ECO stage: the trunk balanced on sign-off's extraction, and the budget maxima
==============================================================================

Release 1.0's ECO stage left the top's four clock taps 3.7 ps apart on the flow's own extraction,
while the own check on sign-off's extraction read them 9.7 ps apart at SS and 9.9 ps at FF, against
a limit of 10 ps. The same stage held the lane budgets' minima but not their maxima, and it wrote
the hold uncertainty into the script instead of reading it from the constraints. This record gives
the cause of the tap difference, the changes to ``flow/sempach_vrf/eco.tcl``, and a trial of the
changed stage on the routed top of the release build. The lane was not touched.

Cause of the tap difference
---------------------------

We read the taps' late arrivals on the release layout in sessions that change one thing at a
time. The flow and the check both read late arrivals and both apply the constraints' derates.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - reading
     - SS spread (ps)
     - FF spread (ps)
   * - flow's view: router's extraction, both corners in one session, lanes as Liberty macros
     - 2.9
     - 3.7
   * - the same, one corner a session
     - 2.9
     - 3.7
   * - flat netlists with the lane's own SPEF, router's extraction for the top
     - 2.9
     - not run
   * - lanes as macros, OpenROAD's extractor with the same rules, no via resistance
     - 8.7
     - 9.1
   * - lanes as macros, sign-off's SPEF (OpenROAD's extractor and the platform's via resistances)
     - 9.7
     - 9.9
   * - own check: flat netlists, sign-off's SPEF, one corner a session
     - 9.7
     - 9.9

The whole difference lies in the parasitics. OpenROAD's extractor accounts for 5.8 ps at SS (5.4 ps
at FF) and the via resistances that sign-off sets on the cut layers for another 1.0 ps (0.8 ps).
Neither the technology LEF nor the extraction rules give the cuts a resistance, and the router's
extraction read the same with the cut resistances set on the database. Loading the corners together,
the lanes' clock pin model, early against late arrivals and the derates account for nothing: early
arrivals spread 8.6 ps on sign-off's SPEF against 2.4 ps on the flow's, and without derates 9.2 ps
against 2.8 ps. The difference grows along the trunk (at SS, +7.7 ps at the centre, +12.3 ps at the
upper branch and +9.0 ps at the lower one), and sign-off's SPEF models each trunk net with far fewer
resistors (11 against 45 on ``clock_center_out``). The router's own extraction options for resistor
size and coupling threshold, and its older extraction engines, read 2.9 to 4.0 ps at SS, so none of
them comes near.

Changes
-------

* ``flow/lib/signoff_extract.tcl`` runs OpenROAD's extractor as sign-off does: the LEFs and a DEF,
  the platform's via resistances from ``setRC.tcl`` on the cut layers, and model 0 of
  ``rcx_patterns.rules``. On the release DEF its SPEF equals sign-off's ``SS.spef`` line for line
  apart from the date.
* The ECO stage writes the routed DEF, extracts it that way (30 s) and balances the trunk on the
  result. The middle and branch buffers of each side are sized together, then each side's two taps,
  then each of the eight buffers alone, over ``BUFx4`` to ``BUFx12f`` in both thresholds, to the
  least spread over both corners. Each ps that the latest tap moves at SS counts as 0.1 ps of
  spread. The branch sizes alone, as the stage tried them before, left 7.1 ps on sign-off's
  extraction of the route, because a smaller cell slows SS about twice as much as FF while the
  imbalance is 1.35 times larger at SS. In the trial below the repair then went on with the
  flow's own extraction. It now goes on with sign-off's (see the last section).
* ``make top-eco`` also writes ``final.taps.rpt``, the final layout's taps on the same extraction
  (``flow/sempach_vrf/tap_report.tcl``).
* The lane budgets' maxima are held. For every lane pin with a maximum in the lane's functional
  constraints the stage computes an input's latest arrival after the lane's mean clock arrival,
  or an output's setup requirement outside, as the budget check does. A scan input path that the
  top gives two cycles is moved back by one period. A net over its maximum has the cells of its
  worst path in the top sized, nearest the lane pin first, while the pin keeps its minimum. The
  stage stops with ``FLW-0088`` naming the pin where nothing on the path may be sized.
* The clock's period and its setup and hold uncertainty are read back from the timer
  (``write_sdc``) and printed as ``FLW-0093``.

The balance and the extraction add about two and a half minutes to the stage, which took 25 s
before, and the tap report takes another 50 s.

Trial on the release build
--------------------------

``make THREADS=4 top-eco`` on the release build's route, then ``make top-slack`` (4 min) and the
own target and budget checks on its parasitics, with the lane's netlist and parasitics of the
release sign-off. Before the balance the taps were 16.4 ps apart on sign-off's extraction of the
route. The stage sized them as below and left them 1.3 ps apart. The final route moved them a
little.

::

    [INFO FLW-0096] clock_upper_middle as BUFx6f_ASAP7_75t_SL
    [INFO FLW-0096] clock_upper_branch as BUFx6f_ASAP7_75t_SL
    [INFO FLW-0096] clock_lower_middle as BUFx4_ASAP7_75t_SL
    [INFO FLW-0096] clock_lower_branch as BUFx8_ASAP7_75t_SL
    [INFO FLW-0096] clock_tap_3 as BUFx5_ASAP7_75t_SL
    [INFO FLW-0092] taps 1.3 ps apart on sign-off's extraction after balancing
    PASS clock_taps_ss: 0.3 ps between the four taps (301.7, 301.8, 301.8, 302.0), at most 10
    PASS clock_taps_ff: 1.7 ps between the four taps (195.8, 195.7, 194.6, 194.1), at most 10

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - trial
   * - taps at SS, flow's figure (ps)
     - 2.9 (3.7 over both corners in the stage)
     - 0.3 (``final.taps.rpt``)
   * - taps at SS, own check on sign-off's extraction (ps)
     - 9.7
     - 0.3
   * - taps at FF, flow's figure (ps)
     - 3.7
     - 1.7 (``final.taps.rpt``)
   * - taps at FF, own check on sign-off's extraction (ps)
     - 9.9
     - 1.7
   * - setup at SS, flow and sign-off (ps)
     - +22.6, +23.2
     - +22.6, +22.9
   * - hold at FF, flow and sign-off (ps)
     - +4.2, +3.1
     - +3.9, +3.1
   * - lane budgets, worst margin at SS and FF in ``func`` (ps)
     - +7.0, +14.1
     - +7.1, +14.1
   * - lane budgets, worst margin at SS and FF in ``shift`` (ps)
     - +17.0, +14.1
     - +17.1, +14.1
   * - flat timing in ``func``, setup at SS and hold at FF (ps)
     - +15.5, +3.0
     - +11.5, +3.0
   * - mean insertion, spine against lanes, at SS (ps)
     - -12.2
     - -16.2
   * - budget cells for the minima, cells resized for the maxima
     - 143, none held
     - 143, 0

Both figures of the taps now come from the same extraction, so they agree exactly. The balance
made the lower pairs' clock about 10 ps later and left the upper pairs' where it was. The tightest
budget row moved from the pipe inputs of pair 3 to those of pair 0, and the mean over the lanes'
registers, from which flat timing counts the top's input delays, moved 4 ps later against the
spine's registers. Flat setup on ``st_ready`` fell by those 4 ps, from +15.5 to +11.5 ps, because
the top edge's input registers hang on tap 0. Any balance of the taps costs that, since the upper
taps were the late ones. Flow hold fell by 0.3 ps on another end
(``u_broadcast.stage_1_count[3]``), and sign-off setup by 0.3 ps.

The stage on changed inputs
---------------------------

Each run was the ECO stage on the same route in a folder of its own.

* Lane constraints with the spine data maximum cut from 300 to 225 ps: the stage sized 22 cells on
  22 nets, for example ``u_lane_0/spine_uop_data[15]`` from 242.3 to 221.2 ps with
  ``load_slew15060`` from ``BUFx2`` to ``BUFx6f``, and ended normally. The budget check with the
  cut constraints, on the flow's extraction, failed on the unchanged trial layout (2 of 96 rows
  over, worst -12.4 ps on ``u_lane_1``) and passed on the repaired one (worst +1.6 ps).
* Lane constraints with the pipe input maximum cut from 500 to 470 ps: the stage stopped at the
  first pin, since a pipe input passes only its fixed port buffer::

    [ERROR FLW-0088] u_lane_0/fma_op_ready is 483.2 ps outside against its maximum of 470 ps: its
    worst path from fma_op_ready[0] has no cell that sizing may change, only input6787
    (HB1xp67_ASAP7_75t_SL)

* Top constraints with a hold uncertainty of 12 ps: the stage printed ``uncertainty 30.0 ps setup
  and 12.0 ps hold`` and put the same 143 cells on 143 nets, because an output's hold requirement
  carries the uncertainty too. The release stage, with 8 ps written in, put 145 cells on 144 nets
  for the same constraints.
* Top constraints without a hold uncertainty, with the budget step alone run on the route: it
  stopped with ``FLW-0086 the constraints give clk no hold uncertainty``.

Repair on sign-off's extraction
-------------------------------

On the top of the area recovery (``runs/area_recovery.rst``), built with the stage as tried
above, sign-off's slack group failed hold at FF by 1.8 ps on three top-edge inputs, where the
flow's final figure was +4.2 ps::

    fail hold/func/FF: -0.001798 ns (at least 0), ld_data[491] to u_load_stage.input_data[491]$_DFFE_PP_/D; 3 of 21341 endpoints miss, by 0.002442 ns in all

On the flow's extraction in one session the same path read +5.5 ps with the fast corner alone and
+5.2 ps with both corners, so the corners are not the cause. Sign-off's extraction puts the clock at
the input register 13 ps later and the reference register 11 ps later, like the trunk's taps. The
stage therefore keeps sign-off's extraction of the route, which it has made for the balance, for
the repair too. The balanced sizes move no wire, so that extraction still holds for them. The
stage then put 68 hold buffers (the top's hold repair class came to 979 cells, against 957 on the
same top with the repair on the flow's extraction), and ``make top-slack`` passed with setup at
+34.2 ps and hold at +4.3 ps (flow +33.6 and +4.6 on its own extraction of the final route).

Not checked
-----------

* The trial layout had sign-off's slack and electrical groups only, not a whole sign-off. Scan
  shift, reset and equivalence were not run on it. Release 1.1 (``fe265c6``) took the stage
  through the whole sign-off of both levels and the own checks, with the taps 1.7 ps apart at SS
  and 0.6 ps at FF.
* The balance is judged on the route before the repair. The resized trunk buffers' nets are routed
  again, which moved the taps from 1.3 ps to 0.3 ps at SS and 1.7 ps at FF.
* Flat setup came out 4 ps lower than in release 1.0, and flow hold and sign-off setup 0.3 ps
  lower each. All stay positive.
* Sizing for a maximum looks only at the worst path into or out of the pin, not at other paths
  through the resized cells, which the repair after it still covers.
