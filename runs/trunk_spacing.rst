The trunk's spacing and the crosstalk figures of release 1.5
============================================================

Release 1.4 (``25c9725``) mended the lane budgets with a new top layout from the global route on.
Of the crosstalk figures that release 1.3 gave, the flat victims at FF and the placed cells came
out no worse, but the worst flat victim and the flat timing with every coupling doubled late and
dropped early came out worse. Release 1.5 brings all five back to 1.3's or better, with the lane
and the RTL unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - own check, flat design
     - release 1.3
     - release 1.4
     - release 1.5
   * - victims over the noise limit at FF
     - 2,490
     - 2,477
     - 2,370
   * - worst victim
     - -269.1 mV
     - -274.7 mV
     - -171.1 mV
   * - setup at SS, coupling doubled late and dropped early
     - -104.2 ps
     - -117.4 ps
     - -100.9 ps
   * - hold at SS, the same
     - -147.4 ps
     - -192.3 ps
     - -88.0 ps
   * - hold at FF, the same
     - -109.4 ps
     - -119.2 ps
     - -54.9 ps
   * - placed cells without taps in the core
     - 256,627
     - 256,510
     - 255,875

Cause
-----

Release 1.4's worst flat paths on the doubled coupling are both top ports: ``alu_op_ready[1]`` into
lane 1 for setup and ``uop_data[29]`` into ``u_link.link_data[29]`` for hold. Their input delays
count from the register that the constraints take at the mean clock arrival, here
``u_lane_2/g_write[0].u_write_buffer.group_data_q[0][9]``, whose clock reached it at 443.7 ps early
and 651.9 ps late at SS. The timer takes no common path out of that spread, since a port path has
no launch clock of its own. Release 1.3's reference, a spine register, spread by 168 ps, and most
of the difference between the two releases' figures is which register the mean fell on and the
hold delay cell that 1.3's ECO stage had put on ``uop_data[29]``.

Of the 138.6 ps that the reference's clock spread by up to lane 2's first lead buffer, the trunk's
eight nets from ``clock_root`` to ``clock_tap_1`` gave 124 ps, 4 to 20 ps a stage. They run 70 to
140 um on M7 beside the spine's buses, on the double-spacing rule, with about 43% of their
capacitance to neighbours (``clock_trunk_1_out``: 6.8 fF with the coupling dropped and 17.2 fF with
it doubled). The lane's own tree gave the other 70 ps.

The worst victim, ``_03980_``, is driven by the load stage's first-stage flop
``stage_1_data[161]`` (``SDFHx1``), which the glitch repair left at its size. So were 249 of the
top's 309 victims that the repair kept on release 1.4, and 27 more were the nets behind input port
buffers (``HB1xp67``), which the flow holds at their size.

Trials
------

Each trial started from a copy of release 1.4's build, whose lane it keeps byte for byte, and ran
the top from the stage that its change reached. The own checks ran on the trial's final DEF and
netlist, with the top extracted as sign-off extracts it (``flow/lib/signoff_extract.tcl``) and the
lane's sign-off extraction of release 1.4, on the command line of Crosstalk. Flat timing on the
doubled coupling, functional mode, in ps, and victims at FF:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - trial
     - setup SS
     - hold SS
     - hold FF
     - worst victim
     - victims
     - budgets
   * - release 1.4
     - -117.4
     - -192.3
     - -119.2
     - -274.7 mV
     - 2,477
     - +2.2
   * - registers sized against glitches
     - -110.7
     - -161.6
     - -105.8
     - -229.0 mV
     - 2,381
     - +2.3
   * - and the trunk at six times the spacing
     - -106.7
     - -71.4
     - -47.2
     - -164.5 mV
     - 2,343
     - **-5.1**
   * - and the trunk at four times the spacing
     - -129.8
     - -94.9
     - -55.1
     - n/a
     - n/a
     - +4.1
   * - and buffers behind input port buffers
     - -129.1
     - -89.4
     - -55.7
     - -175.7 mV
     - 2,391
     - +4.1
   * - and sizing on the doubled coupling
     - -100.9
     - -88.0
     - -54.9
     - -171.1 mV
     - 2,370
     - +3.8

The budget column is the own budget check's worst margin over both modes and corners.

- **Registers sized against glitches.** A register may now take a stronger size whose clock pin
  capacitance is within 5% of its own at both corners. ``SDFHx2`` and ``SDFHx3`` are 2% under
  ``SDFHx1``, and ``SDFHx4`` is 31% over, so the clock trees keep their load. Registers still get
  no buffer, since a buffer for each of the spine's 249 register victims would have taken the core
  over release 1.3's cell count. The worst victim became a net behind an input port buffer.
- **The trunk on M8 and M9.** With the clock nets that reach no register or block pin routed on M8
  and M9 between the power straps, the route stage's flat figures improved by 54, 47 and 35 ps.
  The detailed router then also took 2,274 signal nets onto those layers and left 12 min-step
  faults on M8, and routing blockages outside the clock nets' guides cleared the route. The trial
  was dropped, because the top's signal routing is M2 to M7 by the requirements and sign-off's
  routing limit (``top_layer = "M7"``).
- **The trunk at six times the spacing.** Hold came back furthest, but the own budget check failed
  at lane 7's pipe inputs at SS (505.1 ps outside against 500). The ECO stage's budget repair had
  swapped their delay cells for plain buffers and counted 485.3 ps, so it and the check disagreed
  by 20 ps on this layout, against 2 ps on the others. The centre net also left M7 for 57 um of M3
  and 43 um of M5. With the port buffers' glitch buffers added the check failed again (-6.1 ps).
- **The trunk at four times the spacing** (``clock_trunk_space``, the trunk's nets from
  ``clock_root`` to the branches; the taps keep the double rule). It kept the budgets and the
  route, with 111 tracks of global route overflow against 312 on release 1.4, and the taps within
  0.5 ps after balancing. Setup was then held by ``uop_data[8]`` into ``u_link.link_data[8]``,
  which runs from the top edge to the link's registers by pair 1 behind a ``BUFx2`` and two
  ``INVx2`` driving 23 to 30 fF each, 390 ps with the coupling doubled.
- **Buffers behind input port buffers.** The glitch repair's last round may put a buffer behind a
  held input port buffer. The port keeps the load and drive that the budgets assume.
- **Sizing on the doubled coupling.** Behind the three glitch rounds, the routed top with their
  sizes is timed at SS with the coupling doubled late and dropped early, and its setup is repaired
  by sizing alone, no cell sized down and held cells kept, aiming at the check's limit of 0
  (``flow/lib/crosstalk_sizing.tcl``). The rows join the glitch repair's, and the ECO stage applies
  them in order. On the top's own timing at the route stage this took 33 cells and the worst slack
  from -42.5 to -24.5 ps. Aiming at -40 ps, the lane's own worst on the check, sized one cell.
  A first version that sized inside the ECO stage stopped there: the stage's extraction no longer
  matched the nets that the glitch buffers had split.

The kept flow is the last row. It adds no cell: the trial's top had 637 placed cells fewer than
release 1.4's.

Release
-------

Release 1.5 is ``f6d04af``. ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout (84 min)
gave SIGNOFF PASS at both levels. Its top's final DEF equals that of the last trial byte for byte,
and its lane equals release 1.4's. The own checks passed but for the three crosstalk checks, which
still fail on their limits of no victim and no negative slack::

    FAIL crosstalk flat: 4636 victim rows over their noise limit, worst _03952_ at ff -171.1 mV
    flat  func  ss        -100.9     -88.0           +45.1          +13.0  NEGATIVE
    flat  func  ff        +119.6     -54.9          +227.3           +4.3  NEGATIVE
    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +3.8 ps (u_lane_6 spine output min)

The worst victim is now the output of ``u_load_stage.stage_1_data[133]``, which the repair sized to
``SDFHx2`` (18.6 fF, 74% coupled). The top's sign-off setup slack rose from +28.7 to +45.1 ps and its
hold slack from +1.4 to +4.3 ps. The taps are 1.3 ps apart at SS and 0.7 ps at FF, the top's cell
area fell from 6,227.25 to 6,162.16 um2 and its power from 373.41 to 373.13 mW, and sign-off's clock
skew at the top is 74.9 ps (99 ps on release 1.4). The ECO stage put 132 delay cells on 128 nets
for the lane budgets' minima and resized no cell for their maxima.

Not checked
-----------

- The sizing repair times the top on its own with the lanes' views, at the route stage. The top's
  own worst setup on the doubled coupling read -24.5 ps there after the repair and -100.9 ps on the
  final layout, after the ECO stage's changes and rerouting, and the flat check counts the port
  paths from the flat design's mean. The repair therefore does not aim at the flat figure itself. Release 1.5's flat setup on the doubled coupling is within 3.3 ps of release 1.3's,
  and a later layout can fall behind it again.
- Why the budget repair and the budget check disagreed by 20 ps on the six-times trial was not
  traced. The check and the stage put the lanes' clock pins 7.5 ps apart there, and the rest lies
  in the reference that each counts the inputs from.
- The check's worst paths now lie in the top's trees below the taps: ``u_link.skid_data[1][43]``,
  the trial's reference, was clocked 628.5 ps late through eight levels of the tap 0 tree.
