Top floorplan
=============

The top level places the eight lane partitions as four mirrored pairs along a vertical spine.
Lanes ``2p`` (left, mirrored ``MY``) and ``2p+1`` (right, ``R0``) form pair ``p``, counted from
the top edge. Each lane turns its inner edge (spine pins) to the spine and its outer edge (pipe
pins) to the die's long edge. The spine holds the top's own logic, and the top strip holds the
ports of the top edge with their input registers.

The stages run from ``flow/lib``, one script a stage, as for the lane: floorplan, grid,
placement, clock tree, global route, route and an ECO stage on the extracted wires. The top's own
files are in ``flow/sempach_vrf``: ``floorplan.tcl`` (outline, lanes, keep-out, pins),
``trunk.tcl`` (clock trunk), ``pdn.tcl`` (grid), ``place.tcl`` (regions), ``clock.tcl`` (trees
below the taps), ``scan.tcl``, ``eco.tcl`` (trunk balance and lane budgets), and ``taps.tcl``
with ``tap_report.tcl`` (the taps on sign-off's extraction). They find the lanes by query, so no
instance name is written into them.

Outline
-------

The die is 294 by 590 um, about 2.01 to 1. We built it up from the lane outline (122 by 134 um):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - across (x)
     - um
     - use
   * - side strip, twice
     - 5
     - port buffers of the pipe ports
   * - lane, twice
     - 122
     - lanes of one pair
   * - spine
     - 40
     - top's own logic, clock trunk, monitor

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - down (y)
     - um
     - use
   * - top strip
     - 30
     - top-edge ports, their buffers, link, load and store input registers
   * - pair, four times
     - 134
     - two lanes and the spine between them
   * - channel, three times
     - 6
     - between pairs, no cells
   * - bottom strip
     - 6
     - rows under the last pair

This gives 2 x 5 + 2 x 122 + 40 = 294 um and 30 + 4 x 134 + 3 x 6 + 6 = 590 um. The lanes take
130,784 of the 173,460 um2, so the lanes alone fill 75% of the die. The channels stay at 6 um, half
of the 12 um allowed, because the lanes exchange nothing with each other across them.

Sign-off holds the die area to at most 177,000 um2 as a goal of the top's limits. The goal is this
build-up of four pairs, the spine, the channels and the edge strips at about 2 to 1, with about 2%
to spare. The die is 294 x 590 = 173,460 um2, and the signed-off run (``make signoff`` at commit
``3465fe9``) passed the goal.

The first outline had a 30 um spine and a 24 um top strip (284 by 584 um). Every bus to pairs 1
to 3 passes the spine beside pair 0, where pair 0's own registers and store buffer also stand, and
the lanes block M1 to M6 on both sides, so the only other way down is M7 over the lanes, reached
through the top strip and the channels. On that outline the first global route of the present
RTL overflowed by 13,558 over the 25% adjustment, most of it in the spine beside pair 0 and in the
store and load regions of the top strip, and the route after repair failed. With 10 um more spine
and 6 um more top strip the same netlist overflowed by 499 (``runs/top_store_skid.rst``).

The rows fill the die except one row height (0.27 um) along the bottom edge, where the lowest rail
would lie half outside the die and lose its vias. Lane origins are rounded to 0.192 um, the common
step of the M4 to M7 tracks, so the lanes' pins stay on the top's tracks. The rows keep 1 um from
every lane.

Spine and strips
----------------

The spine is 40.048 um wide once the lanes are rounded (126.992 to 167.040 um). The top's logic
may use the spine, the top strip, the side strips and the bottom strip. The rows that cross a
channel are cut back to the side strips and the spine, so no cell can stand beside a lane between
two pairs. The side strips hold one
buffer for each pipe port, between the die edge and the lane pin that the port serves. The buffers
are fixed cells that no repair resizes: ``BUFx4`` on the outputs, the driver that the lane's
budgets assume, and the delay cell ``HB1xp67`` on the inputs.

Monitor keep-out
----------------

The power team's monitor takes 15 by 15 um of the spine, 5 um from its left edge and centred on
the channel below pair 1 (the second pair). As placed, it spans x = 131.992 to 146.992 um and
y = 275.5 to 290.5 um. It has routing blockages on M1 to M5 and a placement blockage. The grid
cuts its M1 and M2 rails there, so the placement blockage reaches two rows (0.54 um) further up and
down, or cells next to it would lose one supply.

The broadcast, load and store buses for pairs 2 and 3 pass the monitor on M7 across the whole
spine width and on M3 and M5 in the 20 um to its right.

Pins
----

Every signal pin has a fixed place, which the pin table ``doc/pins/sempach_vrf.csv`` gives and
the lane floorplan note derives (:doc:`floorplan`, section Pin plan). Every ``fma_*`` and
``alu_*`` port sits on the die's long edge at the height and on the layer (M4 or M6) of the lane
pin that it serves, so its wire runs straight across the side strip. The 456 pipe pins of a lane
therefore lie within that lane's logic band, 3,648 in all.

The other 1,287 ports are on the top edge, on M3, M5 and M7 in turn, in slots of 0.192 um counted
from the clock pin above the spine's centre, so each layer's pins stand 0.576 um apart. A band of
1.5 um along the top edge has no rows, and the M5 and M7 straps end below it, so no strap reaches
a pin. The pin placer of the first layouts packed pins of one layer at two tracks toward the
spine. On M5 and M7 alone, with the middle range overlapping the others and the straps running to
the edge, the router left 825 and then 261 faults along the top edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - count
     - place on the top edge (x, um)
   * - ``ld_*``
     - 514
     - 29.340 to 127.836
   * - ``uop_*``
     - 98
     - 128.205 to 146.844
   * - ``clk``
     - 1
     - 147.024, above the spine centre, on M7
   * - APB with ``pclk`` and ``presetn``
     - 83
     - 147.213 to 162.972
   * - ``rst_n``, ``test_mode``, scan
     - 77
     - 163.341 to 177.948
   * - ``st_*``
     - 514
     - 178.317 to 276.813

Power grid
----------

The cells of the spine and strips take M1 and M2 rails and M5 and M6 straps. These stop at the
lanes and at the keep-out. Above them M7, M8 and M9 cover the whole die:

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - layer
     - width
     - pitch per rail
     - role
   * - M5
     - 0.12
     - 2.16
     - rails to M6 in the spine and strips
   * - M6
     - 0.288
     - 4.32
     - spine and strips to M7
   * - M7
     - 0.544
     - 10
     - joins the lanes' M6 supply pins and the M6 straps
   * - M8
     - 1.6
     - 10
     - sideways spread from the bumps
   * - M9
     - 1.6
     - 10
     - bump layer, supply pins of the top

On M7 to M9 the two rails are 5 um apart. VDD's M8 and M9 straps pass through x, y = 17 + 50n um
and VSS's through 42 + 50n um, which are the bump sites, one every 50 um in each direction for
each rail (72 for VDD and 55 for VSS). We feed each bump at three points 6 um apart along its M9
strap, across the width of a 16 um pad, because a single point per bump overstates the drop at
a real pad. Sign-off takes these points as its sources.

The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to M9 a cut pitch of
0.114 um, because the default via arrays break the cut spacing rules there. M8 and M9 have no
resistance in the platform, so any drop analysis in the flow needs ``set_layer_rc`` for them
first. The straps of M8 and M9 are 1.6 um, below the 1.805 um at which the rules ask for two cuts
a via. They widen toward the 2 um limit if the drop check asks for it.

Clock trunk
-----------

``clk`` enters at the top edge above the spine. A root buffer in the top strip drives a trunk
that runs down the spine in the 10 um to the right of the keep-out (x = 152 um), with a buffer at
most every 75 um, to a centre level with the monitor (y = 283 um). From the centre, two branches of
two stages reach a point between pairs 0 and 1 (y = 423 um) and one between pairs 2 and 3
(y = 143 um). Each of these drives the taps of its two pairs, 70 um away, at the pair's middle on
the spine centre line. Every tap is three equal stages of 70 um from the centre, so the four taps
agree by construction. A trunk from the top edge straight down would put pair 3 about 125 ps after
pair 0 at SS.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - buffer
     - place (x, y um)
     - drives
   * - ``clock_root``
     - 142.0, 572.0
     - trunk
   * - ``clock_trunk_1`` to ``_3``
     - 152.0, 499.8 / 427.5 / 355.3
     - trunk
   * - ``clock_center``
     - 152.0, 283.0
     - both branches
   * - ``clock_upper_middle``, ``clock_upper_branch``
     - 152.0, 353.0 / 423.1
     - taps 0 and 1
   * - ``clock_lower_middle``, ``clock_lower_branch``
     - 152.0, 213.0 / 142.9
     - taps 2 and 3
   * - ``clock_tap_0`` to ``_3``
     - 142.0, 493.0 / 353.1 / 212.9 / 73.0
     - the pair's two lane clock pins

All are BUFx12f cells, fixed and kept from resizing. Each tap already drives its two lane clock
pins. The spine's registers stay on the root net until the tree stage. The trunk's nets from the
root to the branches are routed at four times each layer's spacing (``clock_trunk_space``), since
they run 70 to 140 um on M7 beside the spine's buses and their coupling made most of the spread
between the early and the late clock at every register on the crosstalk check
(``runs/trunk_spacing.rst``). The taps' nets and all other clock nets above the registers take
twice the spacing (Lane floorplan, Clock routing rule).

Clock tree
----------

The tree stage (``flow/lib/cts.tcl`` with ``flow/sempach_vrf/clock.tcl``) moves every sink left on the port's net to the tap
of the nearest pair, so the top strip falls to pair 0. It then builds trees below the taps with
``clock_tree_synthesis -clk_nets``, which leaves the trunk as placed. The lane clock pins are sinks
with the insertion delay of the lane's timing view, so the tree balances the spine registers to
the lane registers behind those pins and not to the pins.

The nets behind the clock gates need a tree of their own, and a tree is built only on a net that
is named. We build them first and the tap trees second. The tap trees then see the delay behind
each gate and reach the gates early. With both kinds in one call the gated registers came about
200 ps after the others, and the registers spread over 328 ps instead of 164 ps.

After the tree the constraints are read again with ``clock_tree_built`` set, so the port budgets
count from the mean arrival at the registers. Setup and hold are then repaired at SS and FF in one
session. Ahead of the route, hold is repaired only at ends that miss by more than 10 ps, because
the estimates read the pipe outputs' hold up to 16 ps worse than extraction does.

.. list-table:: Clock arrival after the tree, signed-off run (``build/sempach_vrf/cts.clock.rpt``)
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - SS (ps)
     - FF (ps)
   * - taps, four pairs
     - 300.1 to 300.5
     - 199.6 to 199.7
   * - tap skew (limit 10)
     - 0.4
     - 0.1
   * - lane clock pins
     - 350.6 to 352.9
     - 232.2 to 234.0
   * - lane insertion delay (view)
     - 261 to 293
     - 154 to 168
   * - mean spine register arrival
     - 566
     - 356

The stage writes these figures to ``build/sempach_vrf/cts.clock.rpt``, which must be read after
every tree. The tree builder may delay the lane pins themselves, and it did so once for pairs 1
and 2, by more than 200 ps, when the spine's registers had moved.

The core reset leaves the second synchronizer stage and reaches every lane's ``spine_rst_n``
through the buffers that repair gives it. It is timed as an ordinary one-cycle path, and the route
stage reports its setup and hold to all eight lanes.

The clock trees behind the gates are the one part where a late input costs: a gated register's
tree starts late and its gate's enable is due early. The registers that the top edge's late inputs
reach (the load input registers, the micro-op link and the store output and skid registers) are
therefore synthesized with their enables as multiplexers, on the free branches. Behind gates the
load input registers needed 100 ps of hold buffers after the tree, and ``st_ready`` missed the
store output gates' enables by 59 ps at sign-off.

Regions
-------

The global placement (``flow/sempach_vrf/place.tcl``) fences the last stage before each pair
(broadcast stage 2, load stage 2, the store pair registers and the credit registers at the pair)
into a region across the spine at the pair's middle. A register belongs to pair
``bit / (width / 4)`` of its vector, and clock gates whose registers all lie in one region join
it. A fence keeps every other cell out, so a region is only as tall as its cells need at a
quarter of its area (about 19 um). At the placement density of 0.55 the regions were the most
crowded gcells of the die, because every wire to both lanes leaves them.

The store buffers sit beside their pairs, since each is written from its pair register. Three
more fences hold the registers that the top edge's late signals meet, a few rows below the top
edge and filled to a quarter like the pair regions:

* the store output and skid registers, under the ``st_*`` pins from 10 um right of the spine
  (about 13 um tall), so that ``st_ready`` and ``st_data`` stay in the top strip and only the eight
  head registers' 512 wires climb the spine,
* the load input, credit and ready registers, under the ``ld_*`` pins up to 10 um left of the
  spine (about 7 um tall),
* the two stages of the core reset synchronizer, across the top of the spine. Its release reaches
  the readies and valids of the top edge within the cycle, and placed freely it sat at the middle
  of its fanout, 115 ps too far from them.

The multiplexers in front of the edge registers stand around their fences. Fenced with their
registers at twice the density, they made the store region the most crowded gcells of the die.

The scan chains are walked one clock gate at a time (``flow/sempach_vrf/scan.tcl``, stitched by
``flow/scan/stitch.tcl``), because a chain that changes between gated and free branches at every
flop needs a hold buffer at most changes. Behind the clock tree each chain is put in leaf order, as
in the lane, with each synchronizer's second stage kept right behind its first. The stages are
the two scan flops under an instance of ``vrf_sync``, whatever their names. The hold buffers
``HB1xp67`` to ``HB4xp67`` are allowed at the top for hold repair alone.

Routing
-------

Signals and clocks route on M2 to M7, and the monitor keep-out keeps its routing blockages on
M1 to M5. Global routing runs with a 25% adjustment on every layer. The most crowded gcells lie
in the spine beside pair 0 and in the top strip around the store and load regions, where the load
and store paths turn down the spine. The buses for pairs 2 and 3 pass the monitor without
overflow.

The repairs buffer the spine's buses for the libraries' slew and capacitance limits only. By
default the router also cures nets over and into the lanes against crosstalk, which no limit asks
for, and at global route that took 8,007 buffers. The flow turns the cures off in its settings hook
(``tools/``), and the class of slew, load and length repair fell from 8,323 cells to 519.

A lane's clock pin lies on the lane's edge, where the global router counts only a track or so into
the pin's gcell, shared with the lane's other pins there, and it may then reach the pin the long
way round, down the spine, along the bottom edge and up over the lane on M7. The global route stage
(``flow/lib/groute.tcl``) therefore gives a net that feeds only lane clock pins in one row of
gcells, and whose guides stray more than four gcells beyond the box of its pins, straight guides:
the driver's gcell, a column on M5 to the pins' row and that row on M4, the pins' layer. It does so
after the first global route and again after the incremental one that ends the stage. Each pair's
leaf then runs straight across the spine on M6, and the four leaves reach their two lane pins each
at 305.8 to 308.8 ps with a slew of 22.5 to 28.0 ps at SS on the ECO stage's extraction.

Detailed routing follows only a global route whose worst setup slack is within 20 ps and whose hold
slack is within 15 ps (5 ps beyond the 10 ps that the repair there leaves to the ECO stage).
``SETUP_LIMIT`` widens the setup limit for a route whose misses lie in the RTL. After routing the
rows are filled with decap and filler cells.

An ECO stage follows the route and writes the final DEF and netlist, from which the GDS, the views
and sign-off are made. It loads the extracted wires for SS and FF and then makes these changes:

* The trunk is balanced on sign-off's extraction of the routed layout, which OpenROAD makes for
  the stage as sign-off does (``flow/lib/signoff_extract.tcl``), since the router's own extraction
  reads the taps up to 7 ps closer together. The middle and branch buffers of each side are sized
  together, then each side's two taps, then each of the eight buffers alone, from ``BUFx4`` to
  ``BUFx12f`` in both thresholds, to the least spread of the four taps over both corners. No size
  is wider than the placed ``BUFx12f``. The repair goes on with the same extraction.
* The registers behind the link, load and store data and scan ports are held within 20 ps of the
  mean clock arrival at the top's registers, against sign-off's limit of 5% of the period
  (52.1 ps). The tree builder balances each tap's sinks to its 30 ps target but not every leaf
  against that mean, and on the release build the earliest port register came 43.2 ps ahead of
  it. A leaf whose port registers come more than
  20 ps early gets a ``BUFx4`` ahead of it on the clock rule, a round at a time, and the stage
  stops with an error after eight rounds. The release build took two rounds of buffers, 11 in all,
  which left the earliest 16.9 ps ahead. The step stands here rather than in the tree
  stage, where the same buffers changed every later repair.
* The drivers that the glitch repair sized and the nets that it buffered between the route and
  this stage take their change, and so do the cells that the sizing on the crosstalk check's
  doubled coupling sized behind it (``runs/glitch_repair.rst``, ``runs/trunk_spacing.rst``).
  Later repairs keep them.
* Every net at a lane pin with a budget in the lane's functional constraints is held to it
  (``LANE BUDGETS`` in ``flow/sempach_vrf/eco.tcl``). The stage computes the time outside the lane
  as the budget check does, from the lane's mean clock arrival, with the period and uncertainties
  that the timer holds from the constraints. The mean is the clock pin's arrival plus the mean
  arrival behind the pin, which the lane's views stage tabulates for slews of 0 to 320 ps at the
  lane's clock port (``vrf_lane_slow.insertion_slew`` and ``vrf_lane_fast.insertion_slew``) and the
  stage reads at the pin's early and late slew, since behind a slower edge the lane's tree is
  slower. It puts
  ``BUFx2`` cells next to the pin until both corners clear the minimum by 3 ps. A net over its
  maximum has the cells of its worst path in the top sized up, nearest the pin first, while the
  minimum still holds. Where the path has no cell that may be sized (port buffers and the trunk are
  fixed, delay cells and registers keep their size), the stage stops with an error that names the
  pin.
* Setup is repaired to a 20 ps margin and hold to 4 ps over the 8 ps of uncertainty. The setup
  margin covers flat timing, which counts the top's input delays from a mean that includes the
  lanes' registers, about 14 ps later than the spine's. Hold repair keeps the setup margin.

Cells that kept their master and place are locked while the new and resized cells are legalized, and
every net whose pins changed or moved is routed again on the route stage's layers. Extraction
refuses a route with shorts, and the ECO stage then fails rather than repair on estimated wires. The
make target fails on any signal wire on M1, M8 or M9 in the final DEF.

The GDS is merged by ``flow/sempach_vrf/gds.py`` in KLayout from the final DEF, the cells' GDS and
the lane's GDS, with the platform's layer map. Only ``fakeregfile_128x64`` may be an empty cell.

Scan
----

The top's flops become scan flops after the floorplan, as in the lane, and are stitched after
global placement. Chains 32 to 35 take the ``clk`` flops in four stretches from the top edge down,
and chain 36 takes the ``pclk`` flops. The second stage of every synchronizer follows its first
stage directly, so no chain ends on a first stage and the first stage feeds nothing else. The
reset synchronizers keep their flops with an asynchronous clear and are on no chain. Chains 0 to
31 belong to the lanes and pass from the top edge straight to their lane.

Results
-------

The figures are those of release 1.1 (``make signoff`` from a clean checkout of ``fe265c6``), from
the flow's reports in ``build/sempach_vrf`` and from ``build/signoff/sempach_vrf/report.json``. The
flow and sign-off time the lanes through their Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - area (um2)
   * - placed
     - +3.7
     - +18.2
     - 136,842 (79%)
   * - clock tree
     - +34.4
     - -9.2
     - 137,208 (79%)
   * - global route
     - +11.0
     - -8.8
     - 137,212 (79%)
   * - ECO, extracted, before repair
     - +43.9
     - -9.1
     - 137,212 (79%)
   * - ECO, final
     - +44.5
     - +3.2
     - 137,227 (79%)
   * - sign-off
     - +46.2
     - +4.2
     - 136,810 (79.4%)

Area counts the lanes, cells and taps over the core, and for sign-off the lanes and cells. The
negative hold ahead of the route is left on purpose for the ECO stage (see Clock tree). The
figures before and after the ECO stage's repair are read on the router's own extraction, while
the stage repairs on sign-off's. It found the taps 3.6 ps apart on sign-off's extraction and
balanced them, put 142 ``BUFx2`` cells on 142 nets for the lane budgets' minima, inserted 80 hold
buffers and routed 451 nets again.

The final layout has 34,725 placed cells without taps and fill, and sign-off passes its routing,
DRC and LVS checks. The static drop of the top's grid is 1.87% on ``VSS`` with each lane at its
own run's power. On sign-off's extraction the own checks read the taps 1.7 ps apart at SS and
0.6 ps at FF (``build/own_routed/targets_ss.log``, ``targets_ff.log``), as the ECO stage's own
report does. Flat timing of both levels meets every path in both modes, and the lane budgets pass
in all eight contexts (:doc:`budgets`). In release 1.0 (``d672e3b``) the top signed off at +23.2 ps
of setup and +3.1 ps of hold with 42,353 placed cells, and its taps lay 9.7 ps apart at SS and
9.9 ps at FF on sign-off's extraction.
