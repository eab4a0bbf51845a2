Closure flow: hold repair, port buffers and one script a stage
=================================================================

The layouts of ``f7f0754`` signed off at the lane and passed every item at the top, but three of
their figures could not be trusted. The top's ECO stage inserted 680 hold buffers where one end
missed its margin, the route stage reported -33 ps of hold where the ECO stage read +7.4 ps on the
same route, and the lane budget check had four rows over at SS. This record gives the causes, the
changes to the flow, and the trial layouts that tested them. The trial runs used the scripts of
``2e1593b`` and the ECO changes below in scratch folders on 4 threads, so their figures differ a
little from ``make signoff``, whose runs are in the run table.

Hold repair
-----------

On the routed top of ``f7f0754`` (route database and its SPEF, before the ECO stage) we repeated
the ECO stage's hold repair with different settings and counted the ends by hold slack at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - repair
     - buffers
     - ends under 8 ps
     - ends at 8 to 16 ps
     - worst hold (ps)
   * - none
     - 0
     - 1
     - 1,729
     - +7.4
   * - margin 8 ps, as the flow ran it
     - 845
     - 0
     - 1,039
     - +11.1
   * - margin 8 ps, ends that miss it only
     - 1
     - 0
     - 1,729
     - +8.3
   * - margin 2 ps, ends that miss it only
     - 0
     - 1
     - 1,729
     - +7.4

Three causes stacked up:

* By default the router's hold repair also keeps slack in hand at ends that already meet the
  margin, so 690 ends between 8 and 16 ps were padded for one end at 7.4 ps. The flow now asks
  for the ends that miss the margin alone (the option is kept in ``tools/``).
* Every stage added 8 ps of margin on top of the constraints' 8 ps of hold uncertainty, which is
  the specification's margin already. The margins are now per level, over the uncertainty. The
  lane keeps 6 ps at every stage, because its hold inside the top reads a few ps worse than alone.
  The top keeps 4 ps in the ECO stage, for the step to sign-off's extraction and to flat timing.
  Ahead of the route the top repairs only ends that miss by more than 10 ps, since the estimates
  read the pipe outputs' hold up to 16 ps worse than extraction does.
* The top freed the delay cells (``HB1xp67`` to ``HB4xp67``) for every repair, so buffer insertion
  for slew and setup and the port buffers took them too. They are now freed for hold repair alone.

Hold repair also kept no setup margin at global route. On the lane it took setup from +15.9 to
+2.8 ps there, and it now keeps the stage's setup margin, as in the ECO stage.

Port buffers
------------

Every port buffer of the top was ``HB1xp67_ASAP7_75t_SL``, the smallest usable buffer once the
delay cells were freed. On the pipe outputs it drove the port's 10 fF in 87 ps with a 160 ps slew,
and the pipe output maximum of ``fma_op_b`` spent 534.7 ps outside pairs 2 and 3 against its
525 ps budget. Pairs 2 and 3 lose another 9 ps because the top's reference register lies on the
upper branch of the trunk, so the clock path that their outputs share with it is shorter. The
outputs now get ``BUFx4_ASAP7_75t_L``, the driver that the lane's budgets assume. The inputs keep
the delay cell on purpose: with ``BUFx2`` there, hold repair behind the top edge's input registers
cost them 55 ps of setup at global route.

The lane's repairs resized its own port buffers, so its pin loads moved with every layout. A
``BUFx12f`` on ``alu_op_ready`` slowed the top's driver of that pin by 13 ps and put the pipe
input maximum 1.4 ps over its budget. The port buffers of both levels are now fixed cells
(``BUFx4`` at the lane) that no later repair resizes.

Timing of a routed database
---------------------------

The route stage extracted the routed top but never read the SPEF back, so the timer saw no wires
and the clocks arrived without their wire delay. That gave the -33 ps of hold. The route stage now
reports no timing. The ECO stage of both levels loads the extracted wires for each corner through
``load_extracted`` in ``flow/lib/common.tcl``, reads the constraints behind them, and reports
before and after its repair.

The lane had no ECO stage. It now runs the same ``flow/lib/eco.tcl`` as the top, with its own
settings in ``flow/vrf_lane/eco.tcl``. The top's file adds the trunk balance and the lane budgets
below. On the trial lane the stage found 24 ends under its hold margin on extracted wires and
routed 48 nets again.

Trial layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - lane, ``f7f0754``
     - lane, trial
     - top, ``f7f0754``
     - top, trial
   * - setup at SS, last stage (ps)
     - +15.1
     - +11.0
     - +28.4
     - +22.6
   * - hold at FF, last stage (ps)
     - +6.3
     - +6.1
     - +9.6
     - +4.2
   * - hold buffers
     - 4,372
     - 1,927
     - 3,165
     - 1,262, and 143 budget cells
   * - cell area (um2)
     - 10,021
     - 9,822
     - 137,789
     - 137,849
   * - nets routed again in the ECO stage
     - no stage
     - 48
     - 1,336
     - 494

Flat timing of the trial layouts met every path through every lane port in both modes at SS and
FF (setup +11.7 ps at SS on ``st_ready``, hold +4.2 ps at FF), the scan shift and four-state reset
checks passed at both levels, and the tap skew was 2.9 ps at SS. Setup came out lower at both
levels. In the lane the fixed port buffers put ``spine_rst_n``'s fan-out behind a ``BUFx4``. At the
top, ``ld_valid`` and ``st_ready`` reach their registers through hold buffers that the repair at
the clock tree stage inserted for the top edge's input registers (-16.1 ps on extracted wires
before the ECO stage's repair). Flat timing reads the top's input delays from a reference that
includes the lanes' registers, which arrive 14 ps after the spine's. With the ECO stage's setup
margin at 10 ps, flat setup at SS was +0.1 ps on ``st_ready``. The top's margin is now 20 ps.

Lane budgets on the trial layouts
---------------------------------

The budget check, now in both modes, passed every row at FF and all but two at SS:

::

    u_lane_6  spine output    min  ss     func      -12.9      -5      -7.9      40.6  spine_st_data[35]  OVER
    u_lane_7  spine output    min  ss     func      -12.0      -5      -7.0      39.8  spine_st_data[49]  OVER
    FAIL lane budgets at ss, mode func: 2 of 96 rows over budget, 0 unread, worst margin -7.9 ps (u_lane_6 spine output min)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +0.4 ps (u_lane_6 spine output min)

The pipe outputs of pairs 2 and 3, the four rows of ``f7f0754``, now pass. The spine output
minimum of pair 3 was new. The store stage's pair registers beside pair 3 take the lanes' data
over the shortest wires of any pair, and the top's repair buffers on those wires are now plain
buffers, not delay cells. The top's own hold check sees the lanes' real outputs, which hold about
45 ps longer than the budget promises, so it padded nothing there. Flat timing met these paths
with +40 ps of hold.

The top's ECO stage now holds its nets to the lane budgets' minima itself. Each lane's mean clock
arrival is its clock pin's arrival in the top plus the insertion that the lane's views now write
for each corner (``vrf_lane_slow.insertion``, ``vrf_lane_fast.insertion``). For every lane pin
with a minimum in the lane's functional constraints, the stage computes the time outside as the
budget check does, an output's hold requirement or an input's earliest arrival, and puts
``BUFx2`` cells next to the pin until both corners clear the minimum by 3 ps. On the trial top its
figures agreed with the flat check's to within 1.3 ps (``u_lane_6`` at SS: -13.2 ps against
-12.9 ps). The stage put 143 cells on 143 nets, and the check then passed every row:

::

    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +5.7 ps (u_lane_6 pipe input max)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +11.9 ps (u_lane_6 spine output min)
    PASS lane budgets at ss, mode shift: 96 rows within budget, worst margin +14.3 ps (u_lane_6 spine output min)
    PASS lane budgets at ff, mode shift: 48 rows within budget, worst margin +11.9 ps (u_lane_6 spine output min)

Only minima are held this way. A maximum that the top misses would still show only in the check.

The shift mode had never been budgeted: every lane port had the top's own 4 ns. Its rows failed
by up to 904 ps at SS, because the top's scan inputs pass up to 0.9 ns of hold chains before a lane,
and its minimum of 0 was stricter than the functional minimum of the same ports. The shift budgets
are now 5 ns at most (the top keeps 1 ns of its own beyond the tester's 4 ns) and the functional
minimum of each group. The functional budgets stay as rebudgeted.

Reset release through the lanes
-------------------------------

With the lane's port buffers fixed, the top timed the core reset's release through a lane's
``spine_st_valid`` to the store stage's pair registers at -56.5 ps at global route. The lane gates
that output with ``spine_rst_n`` as it does the pipe valids, and its own constraints and the
reset assertion of :doc:`../doc/lane` (Reset) cover all of them, but the top cut only the paths to
its pipe ports. The top now cuts the same arcs as the lane.

The clean run
-------------

``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of ``3465fe9`` rebuilt both levels and
gave SIGNOFF PASS at both (``runs/signoff_excerpts.rst``). Its layouts came out exactly as the
trial layouts, whose flow ran on 4 threads against the run's 8. The flow's last figures and
sign-off's agree within 2.1 ps, against the record's tolerance of 2% of the period (20.8 ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - lane, ``f7f0754`` sign-off
     - lane, ``3465fe9`` sign-off (flow)
     - top, ``f7f0754`` sign-off
     - top, ``3465fe9`` sign-off (flow)
   * - setup at SS (ps)
     - +18.0
     - +13.1 (+11.0)
     - +27.4
     - +23.2 (+22.6)
   * - hold at FF (ps)
     - +6.1
     - +5.1 (+6.1)
     - +9.3
     - +3.1 (+4.2)
   * - placed cells without taps
     - 30,918
     - 28,367
     - 44,522
     - 42,353
   * - lane budget rows over, SS and FF, both modes
     - n/a
     - n/a
     - 4 of 288 (func only)
     - 0 of 288
   * - flat timing, worst setup and hold (ps)
     - n/a
     - n/a
     - no negative slack
     - +15.5, +3.0
   * - tap spread at SS and FF on sign-off's extraction (ps)
     - n/a
     - n/a
     - 6.5, 6.3
     - 9.7, 9.9

The slacks are lower than on ``f7f0754`` at both levels, and all positive. The old figures carried
the doubled hold margin and the padding of ends that already met it, which the flow no longer
adds, and the lane's setup now pays for port buffers that keep their size. The cells, the budget
rows and flat timing are better. The router's own check of the routed top lists four markers, as
on ``f7f0754``: the corner spacing and end-of-line keep-out of VDD rails on M2 at the lower edge of
the monitor keep-out (y = 290.5 um), against the keep-out's routing blockage, which is no drawn
shape. Sign-off's DRC, which reads the GDS, passes.

The trunk balance picks the branch buffer sizes on the flow's extraction, where the taps came
3.7 ps apart. Sign-off's extraction puts them 9.7 ps apart at SS and 9.9 ps at FF, within the
10 ps limit but with no margin, and the lower pairs' taps come first. On ``f7f0754`` the two
extractions gave 3.8 and 6.5 ps.

What was not checked
--------------------

* The trial layouts were not signed off. Their figures come from the flow's own extraction, and
  the clean run's layouts, which were, are the same.
* The top's ECO stage holds the budgets' minima but not their maxima.
* The tap spread on sign-off's extraction is not part of the trunk balance.
