Top: wider spine, top-edge pins and the first clean route
=========================================================

With the store stage and the edge registers settled (``top_store_skid``), the top placed with
positive slack but did not route. On the 284 by 584 um outline the first global route overflowed
by 13,558 over the 25% adjustment and the route after repair failed::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The overflow lay in the spine beside pair 0 (y = 420 to 560 um), mostly vertical on M3, and in the
top strip around the store and load regions. Every bus to pairs 1 to 3 passes the spine beside
pair 0, where pair 0's own registers and store buffer stand, and the lanes block M1 to M6 on both
sides, so the only other way down is M7 over the lanes.

Outline
-------

The spine went from 30 to 40 um and the top strip from 24 to 30 um (294 by 590 um, 2.01 to 1).
The same netlist then overflowed by 499 at the first global route, and by 92 once the pins below
were fixed, and the route after repair converged to two or three edges.

Top-edge pins
-------------

Detailed routing then left 825 faults, all along the top edge, then 261 and then 3:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - pins
     - router faults
     - where
   * - M5 and M7, middle range overlapping the load and store ranges
     - 825
     - pins near the spine, EOL and shorts on M4 to M7
   * - M3, M5 and M7, three ranges, 0.5 um apart on each layer
     - 261
     - evenly along the edge, shorts with VDD and VSS on M5 and M7
   * - as above, no rows and no M5 or M7 straps in a 1.5 um band at the edge
     - 3
     - the clock pin only (off its M7 track, too wide)
   * - as above, clock pin on its track at the layer's width
     - 0
     -

The pin placer had packed the pins at two tracks toward the spine, and the grid's M5 and M7 straps
ran to the die edge between the pins.

Lane views and ECO
------------------

The last two rows were built on the lane rebuilt with its new budgets (``lane_rebudget``). The ECO
stage then extracted the route and repaired the last hold misses on it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - stage (SS setup, FF hold, ps)
     - WNS
     - TNS
     - hold
     - area (um2)
   * - placed
     - +21.1
     - 0
     - +18.7
     - 136,795 (79%)
   * - tree
     - +2.7
     - 0
     - +7.9
     - 137,115 (79%)
   * - global route (2 edges over)
     - +15.0
     - 0
     - +8.3
     - 137,789 (80%)
   * - route, extracted, before the ECO (0 router markers)
     - +30.6
     - 0
     - +7.4
     - 137,789 (80%)
   * - ECO (678 hold buffers), extracted
     - +29.3
     - 0
     - +9.6
     - 137,828 (80%)

Synthesis gave 20,946 cells, 9,205 of them registers (the estimate was 14,000). Repair after the
tree, global routing and the ECO added 3,163 hold buffers. The route stage's own timing report
gave -33.0 ps of hold on the same wires where the ECO stage's extraction gives +7.4 ps. It is not
yet understood and stays listed as a weakness, so the figures above come from the ECO stage.
