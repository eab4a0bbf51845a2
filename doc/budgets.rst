Lane port budgets
=================

The lane partition ``vrf_lane`` is hardened once and placed eight times, as four mirrored pairs
along the spine. Lane ``2p`` sits in the left column, mirrored (``MY``), and lane ``2p+1`` in the
right column as it is (``R0``). One constraint file a mode, ``constraints/vrf_lane_func.sdc`` and
``constraints/vrf_lane_shift.sdc``, must hold in all eight places, so each port budget is set by
the worst context and checked in every one of them with flat timing of both levels.

A budget is the time that the rest of the chip spends outside a lane port, counted from the mean
clock arrival at the lane's registers:

* An input with a maximum of ``D`` and a minimum of ``d`` arrives at the lane pin between ``d`` and
  ``D`` after the mean arrival.
* An output with a maximum of ``D`` leaves ``D`` of the period to the outside before the next
  edge, and with a minimum of ``d`` the outside holds the data until ``-d`` after the edge.

The mean is midway between the early and late arrival of every rising-edge register of the lane,
without macros and clock gates. The lane's timer counts a budget from the register nearest that
mean, with its late arrival for an input maximum and its early arrival for an input minimum, and on
an output it also credits the common clock path with the launching register (16 ps at SS on
``fma_op_valid``).

First budgets
-------------

The first budgets came with the first constraints (commit ``84975ca``) and stood at RTL freeze
(``ce2bbee``). They followed the top's port delays by rule. The top budgets its pipe ports at
420 ps, and the rule added about 40 ps of strip buffer and 10 ps of tap skew. The spine and scan
ports had 60% of the period outside.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports (``func``)
     - max (ps)
     - min (ps)
   * - ``fma_*``, ``alu_*`` inputs and outputs
     - 470
     - -20
   * - ``spine_*`` inputs and outputs
     - 625
     - 0
   * - ``scan_in``, ``test_mode``, ``scan_out``
     - 625
     - 0

In ``shift`` every port had 4,000 ps on a 10 ns clock (see Shift budgets).

Flat timing behind the rebudget
-------------------------------

The budgets were set again once, from flat timing of the routed top of commit ``ed72af6`` with the
lane of commit ``e421751`` (the lane on its first budgets), both on the final netlists and
parasitics of their whole sign-off runs. That top route was not clean. The router left 1,128
violations (run record "First routed top"), and the routing check of the top's sign-off run
counted 1,119 on the same DEF, so the figures of this section carry the top's unfinished route
beside pair 0.

Contexts
~~~~~~~~

The clock reaches each pair through its own tap, three equal stages from the trunk's centre (see
:doc:`floorplan_top`), and each tap drives the clock pins of its two lanes. Figures are midway
between early and late arrival, on the routed top of ``ed72af6`` with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 13 8 15 21 21 22

   * - instance
     - pair
     - column
     - tap, SS / FF (ps)
     - lane clock pin, SS / FF (ps)
     - mean register, SS / FF (ps)
   * - ``u_lane_0``
     - 0
     - left, ``MY``
     - 313.9 / 208.7
     - 358.1 / 236.8
     - 600.1 / 381.3
   * - ``u_lane_1``
     - 0
     - right, ``R0``
     - 313.9 / 208.7
     - 357.7 / 236.3
     - 599.5 / 380.7
   * - ``u_lane_2``
     - 1
     - left, ``MY``
     - 314.0 / 208.8
     - 361.6 / 237.5
     - 605.9 / 382.4
   * - ``u_lane_3``
     - 1
     - right, ``R0``
     - 314.0 / 208.8
     - 362.0 / 237.9
     - 606.4 / 382.9
   * - ``u_lane_4``
     - 2
     - left, ``MY``
     - 305.1 / 202.2
     - 347.9 / 229.3
     - 589.7 / 373.7
   * - ``u_lane_5``
     - 2
     - right, ``R0``
     - 305.1 / 202.2
     - 347.8 / 229.3
     - 589.6 / 373.6
   * - ``u_lane_6``
     - 3
     - left, ``MY``
     - 304.2 / 201.5
     - 347.4 / 228.7
     - 588.8 / 372.8
   * - ``u_lane_7``
     - 3
     - right, ``R0``
     - 304.2 / 201.5
     - 347.6 / 229.0
     - 589.1 / 373.2

The taps differ by 9.8 ps at SS and 7.3 ps at FF (10.2 and 7.6 ps on late arrivals, the figure
that the target check reads). Pairs 0 and 1 sit 10 to 18 ps later than pairs 2 and 3 at their
registers. The two lanes of a pair agree within 0.6 ps.

Mirroring flips a lane in x only. Every pin keeps its height, the pipe pins face the die's long
edge and the spine pins face the spine in both columns, so the left and right lanes see the same
geometry mirrored about the spine centre. The side strips are 5 um in every context. The last top
cell before a pipe input takes 19.5 to 27.6 ps and the first after a pipe output 45.7 to 48.3 ps
at SS (10.7 to 15.8 ps and 22.4 to 23.7 ps at FF) in all eight lanes.

Pipe ports
~~~~~~~~~~

The top budgets its pipe ports at 420 ps, counted from its own reference register, which is the
register nearest the mean of all 66,080 registers of the flat design. In this run it is a register
of ``u_lane_7``, whose arrival at SS is 547.5 ps early and 637.9 ps late around a mean of 592.7 ps
(349.4 and 401.2 ps around 375.3 ps at FF). A pipe input therefore reaches the lane pin at

  420 ps + (late arrival of the top's reference - lane mean) + input strip buffer + hold buffers

and a pipe output leaves the lane

  420 ps + output strip buffer + (lane mean - early arrival of the top's reference) - common path credit

before the next edge. The architecture's rule took 420 ps, about 40 ps of strip buffer and 10 ps
of tap skew, which gives 470 ps. It left out the reference's late and early offset (45 ps at SS,
26 ps at FF), and the output strip buffer is 47 ps rather than 40. The minimum of -20 ps was set
from the fast corner, while hold is also signed off at SS, where the offset is larger.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - instance
     - top reference late - lane mean, SS (ps)
     - pipe inputs behind a hold buffer of the top
     - common path credit on a pipe output, SS (ps)
     - spine registers from the pin (um), data inputs / outputs, median / max
   * - ``u_lane_0``
     - 37.8
     - 2 of 132
     - 24.6
     - 28 / 50, 14 / 49
   * - ``u_lane_1``
     - 38.4
     - 3
     - 24.6
     - 32 / 56, 12 / 41
   * - ``u_lane_2``
     - 32.0
     - 20
     - 24.6
     - 24 / 37, 11 / 40
   * - ``u_lane_3``
     - 31.5
     - 28
     - 24.6
     - 27 / 42, 12 / 45
   * - ``u_lane_4``
     - 48.2
     - 6
     - 34.1
     - 25 / 38, 19 / 31
   * - ``u_lane_5``
     - 48.3
     - 7
     - 34.1
     - 29 / 45, 15 / 32
   * - ``u_lane_6``
     - 49.1
     - 11
     - 44.7
     - 24 / 38, 14 / 33
   * - ``u_lane_7``
     - 48.8
     - 14
     - 59.1
     - 26 / 38, 11 / 31

Pipe inputs without a hold buffer of the top reach the lane 485 to 504 ps after its mean. The top's
repair put two hold buffers (about 50 ps) on ``fma_op_ready`` in pair 1, which gives the worst
figure of 537 ps. The common path credit on the outputs grows toward the top's reference register,
from the trunk's centre for pairs 0 and 1 to inside ``u_lane_7`` itself, so the pipe outputs of
pair 3 spend up to 52 ps less outside than those of pair 1. A top that picks another reference
register moves these figures.

Spine ports
~~~~~~~~~~~

The spine ports have 60% of the period outside (625 ps). Their partners are close. Broadcast
stage 2, load stage 2 and the store pair registers sit in each pair's region across the spine,
within 56 um of the lane pins (distances above, read from the routed top). The data inputs
(``spine_uop_data``, ``spine_ld_data``) take at most 239 ps. The valids and the store credit start
at the core reset synchronizer and pass the logic that holds them low in reset, and take up to
568 ps (``spine_ld_valid`` of ``u_lane_6``). The reset itself takes up to 469 ps.

The spine's registers are clocked ahead of the lanes' (569.6 ps on average at SS against 589 to
606 ps). On the hold path through ``spine_ld_data[22]`` of ``u_lane_2`` the load stage register is
clocked at 503.3 ps and the lane register at 647.7 ps (late arrivals at SS). Data from the spine
therefore reaches a lane before its mean clock, down to -31.8 ps at SS in pair 1, against a
minimum of 0.

Scan ports
~~~~~~~~~~

``scan_in`` of each lane comes straight from the top edge and arrives up to 1,176 ps after the mean
(``u_lane_6``). The top's functional constraints give ``scan_in`` two cycles for setup, so the
figure is counted one period back (135 ps) against the lane's single-cycle budget. The top cuts
the scan outputs in ``func``, so ``scan_out`` has no timed path outside, and ``test_mode`` is
constant there.

Measured figures
~~~~~~~~~~~~~~~~

The figures below are the worst port of each group in each context, from the data above, against
the first budgets. Over budget is marked with a star.

.. list-table:: Maximum outside at SS (ps)
   :header-rows: 1
   :widths: 14 13 13 15 16 14 15

   * - instance
     - pipe in
     - pipe out
     - spine data in
     - spine control in
     - spine out
     - scan in
   * - ``u_lane_0``
     - 504.0 \*
     - 497.4 \*
     - 228.0
     - 486.0
     - 261.2
     - -325.3
   * - ``u_lane_1``
     - 504.9 \*
     - 496.7 \*
     - 239.2
     - 486.6
     - 254.0
     - -392.6
   * - ``u_lane_2``
     - 537.3 \*
     - 503.1 \*
     - 151.9
     - 464.5
     - 290.4
     - -82.4
   * - ``u_lane_3``
     - 537.1 \*
     - 502.8 \*
     - 133.5
     - 464.0
     - 285.3
     - -182.4
   * - ``u_lane_4``
     - 522.0 \*
     - 476.7 \*
     - 174.1
     - 558.9
     - 231.9
     - -22.2
   * - ``u_lane_5``
     - 523.9 \*
     - 476.5 \*
     - 167.7
     - 558.8
     - 271.3
     - -26.7
   * - ``u_lane_6``
     - 522.7 \*
     - 465.2
     - 151.8
     - 568.2
     - 186.0
     - 134.8
   * - ``u_lane_7``
     - 523.0 \*
     - 451.1
     - 150.8
     - 567.7
     - 195.0
     - 111.3
   * - budget
     - 470
     - 470
     - 625
     - 625
     - 625
     - 625

.. list-table:: Minimum outside, SS / FF (ps)
   :header-rows: 1
   :widths: 14 15 14 16 16 12 13

   * - instance
     - pipe in
     - pipe out
     - spine data in
     - spine control in
     - spine out
     - scan in
   * - ``u_lane_0``
     - -33.8 \* / -21.5 \*
     - 26.3 / 16.6
     - 37.6 / 10.9
     - 64.4 / 22.5
     - 9.0 / 5.8
     - 80.8 / 38.8
   * - ``u_lane_1``
     - -33.1 \* / -20.9 \*
     - 25.6 / 15.9
     - 30.1 / 8.0
     - 65.1 / 23.3
     - 9.4 / 5.4
     - 78.1 / 37.6
   * - ``u_lane_2``
     - -39.3 \* / -22.5 \*
     - 32.2 / 17.7
     - -30.9 \* / -24.0 \*
     - -14.8 \* / -15.8 \*
     - 79.5 / 46.6
     - 238.9 / 126.6
   * - ``u_lane_3``
     - -39.9 \* / -23.0 \*
     - 32.6 / 18.2
     - -31.8 \* / -24.6 \*
     - -15.2 \* / -16.2 \*
     - 81.0 / 47.0
     - 232.4 / 126.6
   * - ``u_lane_4``
     - -23.1 \* / -13.8
     - 25.4 / 21.5
     - 21.1 / 1.9
     - 32.0 / 4.4
     - 29.7 / 22.0
     - 337.7 / 183.2
   * - ``u_lane_5``
     - -23.1 \* / -13.7
     - 25.2 / 30.2
     - 16.9 / -3.6 \*
     - 31.9 / 4.4
     - 27.8 / 24.0
     - 400.3 / 218.1
   * - ``u_lane_6``
     - -22.3 \* / -13.0
     - 35.1 / 14.3
     - 9.3 / -1.9 \*
     - 21.2 / 3.3
     - 38.8 / 25.1
     - 476.2 / 261.3
   * - ``u_lane_7``
     - -22.6 \* / -13.4
     - 49.7 / 14.6
     - 11.2 / -2.0 \*
     - 20.6 / 2.5
     - 36.9 / 24.1
     - 505.6 / 279.5
   * - budget
     - -20
     - -20
     - 0
     - 0
     - 0
     - 0

Flat timing of the same data meets on every path through a lane port (worst +15.4 ps setup on
``fma_op_ready`` of ``u_lane_2`` and +10.1 ps hold at FF on ``fma_res_data`` of ``u_lane_0``),
because the lane has slack inside where a budget is exceeded. Its one failing path (``st_ready``,
-86.0 ps) lies in the top's store stage.

The two lanes of a pair agree within 2 ps on the pipe inputs, the spine controls and the spine
output minimum. The larger differences (15 ps on the pipe outputs of pair 3, 18 ps on the spine
data inputs of pair 1, 39 ps on the spine output maximum of pair 2) come from the top's own cells
and the reference register, not from the orientation. One constraint set therefore covers both
columns, and a budget has to follow the worst pair.

New budgets
-----------

The new budgets come from the measured figures above: the worst context plus 20 ps on a maximum,
less 10 ps on a minimum, rounded out to 5 ps. The guard covered the top's route, which was not
clean, a reference register that could move in the next top, and the lane timer's common path
credit on outputs, which the mean does not see. A budget far from its figure is kept, so the top
keeps its room, unless the lane needs the time.

These values stand in ``constraints/vrf_lane_func.sdc`` since commit ``49bb080``, except the pipe
input maximum, which is 500 ps and not the 560 ps that the rule gives. The last column gives the
lane's own worst slack on those ports under the first budgets (the final lane netlist of
``e421751`` timed alone with its extracted parasitics) and what it becomes with the new value.

.. list-table::
   :header-rows: 1
   :widths: 15 9 9 17 30 20

   * - ports
     - old (ps)
     - new (ps)
     - worst measured (ps)
     - reason
     - lane slack, today and new (ps)
   * - pipe inputs, max
     - 470
     - 500
     - 537.3, ``u_lane_2`` ``fma_op_ready``
     - the rule left out the top reference's late offset (45 ps at SS). About 70 ps of the
       measured figure are the hold buffers that the top put on these inputs because the lane took
       them no earlier than 20 ps before its mean. With the new minimum the lane pads that hold
       itself, so the top's buffers and most of the figure go. 560 ps would have cost the lane
       28 ps on ``alu_op_ready``.
     - ``alu_op_ready`` 62.1 to 32.1, ``fma_op_ready`` 79.8 to 49.8, others 55 or more
   * - pipe inputs, min
     - -20
     - -50
     - -39.9 SS, ``u_lane_3`` ``fma_res_data``
     - hold is also signed off at SS, where the reference arrives 45 ps ahead of the mean
     - FF ``fma_op_ready`` 8.8 to -21.2, ``alu_res_valid`` 10.9 to -19.1
   * - pipe outputs, max
     - 470
     - 525
     - 503.1, ``u_lane_2`` ``fma_op_c``
     - the output strip buffer takes 47 ps, and pair 1 gets only 25 ps of common path credit
     - ``fma_res_ready`` 78.8 to 23.8
   * - pipe outputs, min
     - -20
     - -20 (kept)
     - 14.3 FF, ``u_lane_6``
     - 34 ps of margin, met by the lane today
     - unchanged
   * - spine data inputs, max
     - 625
     - 300
     - 239.2, ``u_lane_1`` ``spine_uop_data``
     - new group (``spine_uop_data``, ``spine_ld_data``). The pair registers lie within 56 um, and
       the lane needs the room for hold buffers on the same inputs. Rounded to 300 for the top's
       unfinished route beside pair 0.
     - ``spine_uop_data`` 19.3 to 344.3
   * - spine data inputs, min
     - 0
     - -45
     - -31.8 SS, ``u_lane_3`` ``spine_ld_data``
     - the regions' registers are clocked ahead of the lanes' mean
     - FF ``spine_uop_data`` 11.1 to -33.9, ``spine_ld_data`` 19.8 to -25.2
   * - spine control inputs, max
     - 625
     - 625 (kept)
     - 568.2, ``u_lane_6`` ``spine_ld_valid``
     - new group (``spine_rst_n``, ``spine_uop_valid``, ``spine_ld_valid``, ``spine_st_credit``).
       The reset-gated valids take 568 ps and leave 57 ps of margin.
     - unchanged
   * - spine control inputs, min
     - 0
     - -30
     - -16.2 FF, ``u_lane_3`` ``spine_ld_valid``
     - as for the data inputs, with the gating logic in front
     - FF ``spine_uop_valid`` 17.6 to -12.4, ``spine_ld_valid`` 20.5 to -9.5
   * - spine outputs, max
     - 625
     - 625 (kept)
     - 290.4, ``u_lane_2`` ``spine_st_valid``
     - the store pair registers lie within 49 um, and the store stage is still changing
     - unchanged
   * - spine outputs, min
     - 0
     - -5
     - 5.4 FF, ``u_lane_1`` ``spine_st_data``
     - 5.4 ps of margin is less than the lane's common path credit on an output
     - FF ``spine_ld_credit`` 32.8 to 27.8
   * - scan inputs, max and min
     - 625, 0
     - kept
     - 134.8 after the top's second cycle, ``u_lane_6``, and 37.6 FF
     - the lane's single cycle is the tighter of the two, and the shift mode times the chains in
       full
     - unchanged
   * - scan outputs, max and min
     - 625, 0
     - kept
     - no path outside in ``func``
     - the top cuts ``scan_out`` in ``func``
     - unchanged

With the rule's values (pipe input maximum 560 ps) the check passed on the same data at SS
(96 rows, worst margin +10.1 ps on the pipe input minimum of ``u_lane_3``) and at FF (48 rows,
+10.4 ps on the spine output minimum of ``u_lane_1``). On that data the pipe input maximum of
500 ps was over in the contexts whose inputs carried the top's hold buffers, so the check had to
be run again on a top built with the new lane (see Figures of the signed-off run).
In the constraint file the change reads:

.. code-block:: tcl

   set_input_delay {*}$outside -max 500 $pipe_inputs
   set_input_delay {*}$outside -min -50 $pipe_inputs
   set_output_delay {*}$outside -max 525 $pipe_outputs
   set_output_delay {*}$outside -min -20 $pipe_outputs

   set spine_data [get_ports {spine_uop_data* spine_ld_data*}]
   set spine_controls [get_ports {spine_rst_n spine_uop_valid spine_ld_valid spine_st_credit}]
   set_input_delay {*}$outside -max 300 $spine_data
   set_input_delay {*}$outside -min -45 $spine_data
   set_input_delay {*}$outside -max 625 $spine_controls
   set_input_delay {*}$outside -min -30 $spine_controls
   set_output_delay {*}$outside -max 625 $spine_outputs
   set_output_delay {*}$outside -min -5 $spine_outputs

The lane rerun had to close what the last column shows:

* about 28 ps of setup from ``alu_op_ready`` and 10 ps from ``fma_op_ready``, on their longest
  paths,
* hold buffers of up to 21 ps at FF on the pipe inputs, 34 ps on the spine data inputs and 12 ps
  on the spine controls, on their shortest paths.

The top's hold buffers on the pipe inputs had been put in against the lane views of the first
budgets. Once the lane pads its own inputs to the new minimum, the top should need fewer of them.
The lane rebuilt on these budgets closed with +15.1 ps of setup and +6.3 ps of hold in the flow
(run record "Lane rebudget from flat timing").

Shift budgets
-------------

At RTL freeze the shift constraints (``constraints/vrf_lane_shift.sdc``) gave every lane port
4,000 ps maximum and 0 minimum, the top's own external delays in ``shift``. That left the top no
delay of its own between its pins and a lane, although the top's scan inputs pass up to 0.9 ns of
hold chains before they reach a lane. It also asked more of the minimum than the functional
budgets do, while the same registers launch and capture on the same edge in both modes. The check
on the layouts of ``f7f0754`` found 45 of 96 shift rows over at SS and 12 of 48 at FF (run record
"Flat timing reports and hand-off checks").

The shift budgets were then set once:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports (``shift``)
     - max (ps)
     - min (ps)
     - at freeze (max, min)
   * - pipe inputs
     - 5,000
     - -50
     - 4,000, 0
   * - pipe outputs
     - 5,000
     - -20
     - 4,000, 0
   * - spine data inputs
     - 5,000
     - -45
     - 4,000, 0
   * - spine control inputs
     - 5,000
     - -30
     - 4,000, 0
   * - spine outputs
     - 5,000
     - -5
     - 4,000, 0
   * - scan inputs and outputs, ``test_mode``
     - 5,000
     - 0
     - 4,000, 0

The tester keeps its 4 ns outside the top, and the top keeps 1 ns of its own. Each minimum is that
of the port's functional group. The functional budgets stay as rebudgeted above.

Figures of the signed-off run
-----------------------------

The check ran among the own checks of the signed-off run (``make signoff`` at commit ``3465fe9``),
on the final netlists and SPEF of both levels' sign-off runs (``build/signoff/vrf_lane`` and
``build/signoff/sempach_vrf``) with the constraints of the same commit, in both modes at SS and
FF. The logs and reports are ``build/own_routed/budgets_{func,shift}-{ss,ff}.log`` and ``.rpt``.
Every row passed::

    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +7.0 ps (u_lane_6 pipe input max)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +14.1 ps (u_lane_7 spine output min)
    PASS lane budgets at ss, mode shift: 96 rows within budget, worst margin +17.0 ps (u_lane_6 spine output min)
    PASS lane budgets at ff, mode shift: 48 rows within budget, worst margin +14.1 ps (u_lane_7 spine output min)

The same check among the own checks of release 1.1 (``make signoff`` from a clean checkout of
``fe265c6``) passed every row as well::

    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +10.5 ps (u_lane_5 spine output min)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +10.6 ps (u_lane_1 scan input min)
    PASS lane budgets at ss, mode shift: 96 rows within budget, worst margin +10.5 ps (u_lane_5 spine output min)
    PASS lane budgets at ff, mode shift: 48 rows within budget, worst margin +10.6 ps (u_lane_1 scan input min)

.. list-table:: Clock of each context, signed-off run
   :header-rows: 1
   :widths: 20 40 40

   * - instance
     - lane clock pin, SS / FF (ps)
     - mean register, SS / FF (ps)
   * - ``u_lane_0``
     - 328.6 / 214.6
     - 573.8 / 360.6
   * - ``u_lane_1``
     - 328.0 / 213.9
     - 573.1 / 359.8
   * - ``u_lane_2``
     - 327.3 / 213.7
     - 572.4 / 359.6
   * - ``u_lane_3``
     - 327.1 / 213.5
     - 572.1 / 359.3
   * - ``u_lane_4``
     - 320.3 / 206.5
     - 565.5 / 352.5
   * - ``u_lane_5``
     - 320.6 / 206.8
     - 565.8 / 352.8
   * - ``u_lane_6``
     - 319.1 / 205.0
     - 563.8 / 350.7
   * - ``u_lane_7``
     - 318.9 / 204.9
     - 563.6 / 350.5

The shift runs give the same clock figures. Pairs 0 and 1 reach their registers 6 to 10 ps after
pairs 2 and 3, and the two lanes of a pair agree within 0.8 ps.

The tables give the worst context of each port group, read from the reports by port. Spine data
inputs are ``spine_uop_data`` and ``spine_ld_data``, spine control inputs ``spine_rst_n``,
``spine_uop_valid``, ``spine_ld_valid`` and ``spine_st_credit``. In ``func`` the figure of
``scan_in`` is counted one period back, since the top gives it two cycles.

.. list-table:: Worst context of each port group, ``func``
   :header-rows: 1
   :widths: 22 10 26 14 12 12

   * - port group
     - side, corner
     - worst instance, port
     - figure (ps)
     - budget (ps)
     - margin (ps)
   * - pipe inputs
     - max, SS
     - ``u_lane_6`` ``alu_res_data[2]``
     - 493.0
     - 500
     - +7.0
   * - pipe inputs
     - min, SS
     - ``u_lane_0`` ``alu_res_data[30]``
     - -26.1
     - -50
     - +23.9
   * - pipe inputs
     - min, FF
     - ``u_lane_0`` ``alu_res_data[30]``
     - -18.6
     - -50
     - +31.4
   * - pipe outputs
     - max, SS
     - ``u_lane_4`` and ``u_lane_5`` ``fma_op_b``
     - 481.2
     - 525
     - +43.8
   * - pipe outputs
     - min, SS
     - ``u_lane_7`` ``alu_op_b[52]``
     - 15.1
     - -20
     - +35.1
   * - pipe outputs
     - min, FF
     - ``u_lane_7`` ``alu_op_b[52]``
     - 5.7
     - -20
     - +25.7
   * - spine data inputs
     - max, SS
     - ``u_lane_1`` ``spine_uop_data[15]``
     - 230.4
     - 300
     - +69.6
   * - spine data inputs
     - min, SS
     - ``u_lane_5`` ``spine_ld_data[0]``
     - 11.0
     - -45
     - +56.0
   * - spine data inputs
     - min, FF
     - ``u_lane_5`` ``spine_ld_data``
     - -0.3
     - -45
     - +44.7
   * - spine control inputs
     - max, SS
     - ``u_lane_0`` ``spine_rst_n``
     - 550.9
     - 625
     - +74.1
   * - spine control inputs
     - min, SS
     - ``u_lane_4`` ``spine_ld_valid``
     - 26.1
     - -30
     - +56.1
   * - spine control inputs
     - min, FF
     - ``u_lane_4`` ``spine_ld_valid``
     - 8.4
     - -30
     - +38.4
   * - spine outputs
     - max, SS
     - ``u_lane_1`` ``spine_st_data[33]``
     - 121.3
     - 625
     - +503.7
   * - spine outputs
     - min, SS
     - ``u_lane_6`` ``spine_st_data[35]``
     - 12.0
     - -5
     - +17.0
   * - spine outputs
     - min, FF
     - ``u_lane_6`` and ``u_lane_7`` ``spine_st_data``
     - 9.1
     - -5
     - +14.1
   * - scan inputs
     - max, SS
     - ``u_lane_6`` ``scan_in[0]``
     - 58.9
     - 625
     - +566.1
   * - scan inputs
     - min, SS
     - ``u_lane_0`` ``scan_in[1]``
     - 61.3
     - 0
     - +61.3
   * - scan inputs
     - min, FF
     - ``u_lane_0`` ``scan_in[1]``
     - 28.6
     - 0
     - +28.6
   * - scan outputs
     - max and min
     - no timed path outside
     - cut
     - 625, 0
     - n/a

.. list-table:: Worst context of each port group, ``shift``
   :header-rows: 1
   :widths: 22 10 26 14 12 12

   * - port group
     - side, corner
     - worst instance, port
     - figure (ps)
     - budget (ps)
     - margin (ps)
   * - pipe inputs
     - max, SS
     - ``u_lane_6`` ``alu_res_data[2]``
     - 4,073.0
     - 5,000
     - +927.0
   * - pipe outputs
     - max, SS
     - ``u_lane_5`` ``fma_op_valid``
     - 4,063.2
     - 5,000
     - +936.8
   * - spine data inputs
     - max, SS
     - ``u_lane_1`` ``spine_uop_data[15]``
     - 230.4
     - 5,000
     - +4,769.6
   * - spine control inputs
     - max, SS
     - ``u_lane_0`` ``spine_st_credit``
     - 222.0
     - 5,000
     - +4,778.0
   * - spine outputs
     - max, SS
     - ``u_lane_1`` ``spine_st_valid``
     - 474.6
     - 5,000
     - +4,525.4
   * - scan inputs
     - max, SS
     - ``u_lane_6`` ``scan_in[0]``
     - 4,680.5
     - 5,000
     - +319.5
   * - scan outputs
     - max, SS
     - ``u_lane_6`` ``scan_out[3]``
     - 4,657.8
     - 5,000
     - +342.2
   * - scan outputs
     - min, SS
     - ``u_lane_1`` ``scan_out[2]``
     - 105.2
     - 0
     - +105.2
   * - scan outputs
     - min, FF
     - ``u_lane_1`` ``scan_out[0]``
     - 60.1
     - 0
     - +60.1

The minima of the other groups in ``shift`` are those of the ``func`` table. The same registers
launch and capture, the budgets are the same, and the worst row of each group comes out equal.
``spine_rst_n`` and ``test_mode`` are constant in ``shift``, so they have no timed figure there.

Against the final layouts of ``f7f0754``, where the pipe output maximum of pairs 2 and 3 was
4 rows over (534.7 ps on ``fma_op_b[41]``), the pipe outputs now leave 43.8 ps of margin. The
top's pipe output buffers are ``BUFx4`` instead of delay cells, and the lane's port buffers keep
their size (run record "Closure flow: hold repair, port buffers and one script a stage"). The
tightest rows are now the pipe input maximum of pairs 2 and 3 (+7.0 to +9.5 ps) and the spine
output minimum of pair 3 (+17.0 ps at SS, +14.1 ps at FF). The latter holds because the top's
ECO stage holds its nets at the lane pins to the lane budgets' minima (``LANE BUDGETS`` in
``flow/sempach_vrf/eco.tcl``). It computes the time outside each lane pin as this check does, from
the lane's mean clock arrival, which it takes as the clock pin's arrival plus the mean behind the
pin that the lane's views stage tabulates by the slew at the lane's clock port, read at the pin's
own slew. It puts ``BUFx2`` cells next to the pin until both corners clear the minimum by 3 ps
(30 ps for the scan inputs, see below). On the top of release 1.5 it put 132 cells on 128 nets.
It holds the maxima too: a net over
its maximum has the cells of its worst path in the top sized up, and where no cell on that path
may be sized, as behind the fixed port buffers of the pipe inputs, the stage stops with an error
that names the pin.

From release 1.2 on the ECO stage holds the scan inputs 30 ps over their minimum. With the fixed
pin plan, lane 1's scan inputs lie just below the top edge's scan pins, and on two trial layouts
this check read them 17 to 22 ps closer to their minimum than the ECO stage did. On the layout of
the plan they came 0.5 ps under the minimum at FF with the margin of 3 ps and 38.1 ps over it with
30 ps, both on the flow's extraction.

Checking the budgets
--------------------

``scripts/budgets.tcl`` runs on the flat design, one mode and corner a session, with the same
inputs as the flat timing check (``OWN_LANE_NETLIST``, ``OWN_TOP_NETLIST``, ``OWN_LANE_SPEF``,
``OWN_TOP_SPEF`` and ``OWN_PARASITICS=extracted`` for routed levels). There are four runs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - target
     - rows
     - sides checked
   * - ``check-budgets-func-ss`` (``check-budgets-ss``)
     - 96
     - maximum and minimum
   * - ``check-budgets-func-ff`` (``check-budgets-ff``)
     - 48
     - minimum
   * - ``check-budgets-shift-ss``
     - 96
     - maximum and minimum
   * - ``check-budgets-shift-ff``
     - 48
     - minimum

``make check-budgets`` runs all four, each even after another has failed, and ``make
check-own-routed`` includes them. The budgets are read from the lane's own constraint file of the
mode (``constraints/vrf_lane_func.sdc`` or ``constraints/vrf_lane_shift.sdc``), or from
``OWN_LANE_SDC`` where it is given, so a changed file is checked as it stands.

The check prints the lane clock pin and the mean register arrival of every instance, then one row
for each instance, port group, direction and side with the figure, the budget, the margin, the
worst flat slack through the group and the tightest port, and the figures of every port in its
report file. It ends with one ``PASS`` or ``FAIL`` line and fails if any row is over budget, or if
a group has no timed port. An output that is driven but meets no constrained path outside is
shown as cut and does not fail (the scan outputs in ``func``).

An input is measured at the lane pin, where the timer gives the arrival at the output of the top
cell that drives it, and the wire on into the lane is charged inside as in the lane's own timing.
An input path that the flat constraints give more setup cycles than the lane's own constraints
is counted back by the extra periods. An output is measured from the required time at the lane
pin. On single-bit ports of the rebudget's data the flat slack matched the lane's own slack less
the overrun to within 8 ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - port, check
     - lane alone (ps)
     - less overrun (ps)
     - flat (ps)
   * - ``fma_op_ready`` of ``u_lane_2``, setup SS
     - 79.8
     - 12.5
     - 15.4
   * - ``alu_op_ready`` of ``u_lane_3``, hold SS
     - 53.3
     - 34.0
     - 35.3
   * - ``alu_res_ready`` of ``u_lane_0``, setup SS
     - 81.1
     - 53.7
     - 60.9

``make check-budgets-damage`` cuts the spine outputs' maximum to 100 ps in a copy of the functional
constraints (from 625 ps) and of the shift constraints (from 5,000 ps), and must see each SS run
fail on the spine output rows. On the data of the rebudget the functional step failed with 32 rows
over budget against the first budgets and 8 against the new ones, the eight spine output rows. On
the signed-off run's netlists and parasitics the shift step failed with 8 rows over (worst
-374.6 ps, ``u_lane_1`` spine output maximum).

Not covered
-----------

* A cut output passes, so a top that loses an output delay by mistake is not caught here.
* The spine register distances and the hold buffer counts were read once from the routed top of
  ``ed72af6`` and are not part of the check. They were not read again.
* The lanes' macros are timed with their typical-only model at SS and FF, so a budget figure
  whose path meets a macro is an estimate.
