Port registers' clock at the top
================================

Sign-off's clocks group holds the clock arrival at every register that a port reaches without a
register between within 5% of the period (52.1 ps) of the mean arrival at the top's registers.
Release 1.2 passed it with 40.0 ps. The top rebuilt on the mended core registers (``cbbce58``,
run record Core reset against an answered APB read) failed it, with everything else that had run
by then passing.

Failure
-------

The top sign-off run of the clean build of ``cbbce58``::

    FAIL  clocks       15 of 16 items passed, 1106 s
            fail port_skew/func/SS/clk: 0.062006 ns (at most 0.052084), u_link.link_data[17]$_DFFE_PP_/CLK at 0.4841, mean 0.5461; 36 of 1117 port registers over

The run was stopped there. Only the top's synthesis had changed, and its lane was release 1.2's
in its sign-off figures.

Cause
-----

The tree stage moves every spine sink to the tap of the nearest pair, and 766 sinks went to pair
1's tap, among them part of the link's input registers, which the placer had pulled down the
spine. The tree builder balances each tap's sinks to its 30 ps target, with the lane pins counted
with their views' insertion. The six leaves of pair 1's tap that clock those link registers came
about 65 ps ahead of the mean arrival at the top's registers, both on the tree stage's estimate
and on sign-off's extraction. Release 1.2's build had the same structure, 40 ps ahead, which
passed by a margin that a new synthesis of the top did not keep.

Fix
---

The top's ECO stage now measures each port register on sign-off's extraction of the routed
layout, after the trunk is balanced and before the other repairs. A leaf whose port registers come
more than 20 ps ahead of the mean gets a ``BUFx4`` ahead of its input, on the clock rule, one a
round, until none does (Top floorplan, section Routing). The port registers are those of
the link, the load and store data and the scan ports. The later hold repair pays for the later
capture of the link's inputs.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - trial (on the layouts of the clean build up to the route)
     - result
   * - the step in the tree stage, link, load and store ports
     - two rounds, 12 buffers; every later repair changed, and the ECO stage stopped at a lane
       budget: ``u_lane_7/alu_op_ready is 539.8 ps outside against its maximum of 500 ps`` (FLW-0088)
   * - the step in the ECO stage, link, load and store ports
     - 64.7 ps ahead, then 39.4, then 13.9 ps (12 buffers); sign-off's clocks group failed on one
       register: ``u_store_stage.head[424]$_DFFE_PP_/CLK at 0.4889, mean 0.5484; 1 of 1117 port
       registers over`` (59.5 ps). That register is the first of scan chain 35, which the step
       did not count as a port register.
   * - the step in the ECO stage with the scan ports as well
     - 65.0 ps ahead, then 43.4, then 17.9 ps (8 leaves, 16 buffers); sign-off's slack, electrical
       and clocks groups passed, port skew 18.0 ps, setup +33.8 ps, hold +3.2 ps

The third form is in the flow, and the release's clean build ran it. It gave the same DEF as the
third trial, byte for byte.

Lane budgets
------------

The own checks of the release's clean build passed everything but the crosstalk checks and the
lane budgets at SS::

    FAIL lane budgets at ss, mode func: 2 of 96 rows over budget, 0 unread, worst margin -12.0 ps (u_lane_7 pipe input min)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +6.1 ps (u_lane_7 pipe input min)
    FAIL lane budgets at ss, mode shift: 1 of 96 rows over budget, 0 unread, worst margin -12.0 ps (u_lane_7 pipe input min)

Every pipe input of lane 7 reads about -61 ps against its minimum of -50 ps at SS, where lane 6
reads -38 ps and lanes 0 to 5 about -15 ps, and lane 7's operand outputs read up to 531.8 ps
against 525 ps. The paths are alike (the port's ``HB1`` input buffer and the lane pin); the
difference is lane 7's clock. On sign-off's SS extraction the lane clock pins are reached at:

.. list-table::
   :header-rows: 1

   * - lanes 0 to 5
     - lane 6
     - lane 7
     - tap 3
   * - 332.1 to 334.3 ps
     - 350.0 ps
     - 370.6 ps
     - 286.2 ps

Lanes 6 and 7 hang on one net, ``clknet_leaf_0_clock_tap_3_out``, whose ``BUFx8`` sits midway
between their pins. Its route, the same in the route stage's DEF and the final one, goes from the
buffer on M7 down to y = 8 um near the die's bottom edge, along M6 and back up on M7 to lane 7's
pin at y = 73 um, about 130 um more than the straight way, with 20 fF of wire. Lane 7's pin sees a
99 ps slew and 28.4 ps of wire delay. The tree stage's estimate had put both pins at 360.6 ps.

The ECO stage read the same wire: on the route stage's layout with the stage's own extraction of
it, lane 7's pin is reached 20.7 ps after lane 6's. Its budget repair nevertheless put none of its
232 delay cells on lane 7's inputs, while lanes 0, 1, 4, 5 and 6 got 63, 62, 54, 22 and 31. The
likely cause is in how the two count a lane's mean clock arrival. The ECO stage takes the lane's
clock pin plus one insertion per corner from the lane's views (229.4 ps at SS). The budget check
times the lanes' registers flat, and its log gives the mean behind each pin:

.. list-table::
   :header-rows: 1

   * - SS, budget check
     - lanes 0 to 5
     - lane 6
     - lane 7
   * - clock pin (ps)
     - 312.0 to 314.0
     - 329.2
     - 348.0
   * - mean register arrival (ps)
     - 547.4 to 549.4
     - 570.1
     - 593.4
   * - insertion behind the pin (ps)
     - 235.4
     - 240.9
     - 245.4

The lane's tree is slower behind the 99 ps slew at lane 7's pin, so the check puts lane 7's mean
16 ps later than the ECO stage's count does, about the distance between the check's -62 ps and the
-47 ps at which the stage stops padding. This was read from the two logs and not tried in a run,
and the router's detour was not traced either. A repair would route that leaf net again, or have
the budget repair count each lane's insertion at its own pin's slew, and either needs a new layout
and sign-off.

Not checked
-----------

- The step raises early leaves only. No port register was more than 16 ps late on these builds.
- The new nets have no extracted wires while the step measures, so each round reads its buffer
  with no load beyond the leaf's input.
