Layout runs
===========

Each row is one run of the lane or top flow from the placed database on. Slack is in ps, setup at SS
and hold at FF, from the last stage that wrote a database, on extracted wires once a run has
routed and on estimated or global-route parasitics before. Each row names the commit that the
inputs came from.
Area counts standard cells and macros over the core. A run that decided something has a note of
its own.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 8 8 10 10 18

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - placed (starting point)
     - placed
     - +19.8
     - 0
     - n/a
     - n/a
     - n/a
     - 9,480 (59%)
   * - ``cts_macro_branch`` first branch
     - cts
     - +1.5
     - 0
     - -0.3
     - n/a
     - n/a
     - 10,135 (63%)
   * - ``cts_macro_branch`` with lead buffers
     - cts
     - +6.5
     - 0
     - +8.0
     - n/a
     - n/a
     - 9,791 (61%)
   * - ``route_macro_access`` global route
     - global_route
     - +17.2
     - 0
     - +8.0
     - 1 track
     - n/a
     - 9,856 (61%)
   * - ``route_macro_access`` detailed route
     - route (failed)
     - see note
     - see note
     - see note
     - n/a
     - 3,473
     - 9,856 (61%)

   * - ``route_pin_access`` macros on the M4 tracks (c8d11da with uncommitted changes)
     - route (failed)
     - +12.3
     - 0
     - +8.0
     - 3 edges over the adjustment
     - 1,995
     - 9,903 (62%)
   * - ``route_pin_access`` M5 keep-out over the pin columns (c8d11da with uncommitted changes)
     - final
     - +15.2
     - 0
     - +7.9
     - 2 edges over the adjustment
     - 0
     - 9,890 (62%)
   * - ``route_pin_access`` port buffers (d45598a with uncommitted changes)
     - final, views, GDS
     - +15.6
     - 0
     - +6.2
     - 3 edges over the adjustment
     - 0
     - 9,908 (62%)
   * - ``route_pin_access`` sign-off of the same layout (d45598a with uncommitted changes)
     - sign-off
     - +23.5
     - 0
     - +6.3
     - n/a
     - 0
     - 9,908 (62%)
   * - lane rebuilt from RTL at ``e421751``, whole sign-off
     - sign-off, all but mutants pass
     - +19.1
     - 0
     - +6.8
     - n/a
     - 0
     - 61.8%
   * - the same layout, whole sign-off with every bench case in the lane's run (``187e1bd``)
     - SIGNOFF PASS
     - +19.1
     - 0
     - +6.8
     - n/a
     - 0
     - 61.8%
   * - ``top_gated_trees``, ``top_reset_inputs``, ``top_route`` (``ed72af6``)
     - route (1,128 violations)
     - -124.3 at global route, -58.8 at sign-off
     - -7,410, -1,290
     - +6.6, -1.5
     - 2 gcell edges
     - 1,128
     - 137,650 (83%)
   * - ``top_store_edge`` (``ed72af6`` with a changed store stage, not kept)
     - global route (failed)
     - +13.2 placed
     - 0 placed
     - +8.6 placed
     - 41,785
     - n/a
     - n/a
   * - ``top_store_skid`` store buffers at the pairs, head registers (``ea4f1a5``)
     - global route
     - -37.0
     - n/a
     - +8.0
     - 12,107 before repair
     - n/a
     - 138,718 (84%)
   * - ``top_store_skid`` edge registers without clock gates, regions at a quarter (``ce2bbee`` with uncommitted flow)
     - global route (failed)
     - -115.6
     - -305
     - +8.2
     - 13,558 before repair, failed after
     - n/a
     - 138,025 (83%)
   * - ``lane_rebudget`` lane on the new budgets (``49bb080``)
     - final, views, GDS
     - +15.1
     - 0
     - +6.3
     - n/a
     - 0
     - 10,021 (62%)
   * - ``top_outline_route`` 40 um spine, M5 and M7 pins (``d4cf3df`` with uncommitted pins)
     - route (825 markers)
     - n/a
     - n/a
     - n/a
     - 499 before repair
     - 825
     - 137,861 (80%)
   * - ``top_outline_route`` pin band, three pin layers, rebudgeted lane, ECO (``8a3b15c``)
     - ECO, GDS
     - +29.3
     - 0
     - +9.6
     - 92 before repair, 2 edges after
     - 0
     - 137,828 (80%)
   * - lane on the new budgets, whole sign-off (``b02475d``, ``build/signoff/vrf_lane_run1``)
     - sign-off, all but ``sdc`` pass
     - +18.0
     - 0
     - +6.1
     - n/a
     - pass
     - 9,905 (61.6%)
   * - top of ``8a3b15c``, whole sign-off (``build/signoff/sempach_vrf_run1``)
     - sign-off, ``levels`` and ``record`` open, four groups failed on stale pending rows only
     - +28.1
     - 0
     - +9.3
     - n/a
     - pass
     - 137,411 (79.5%)
   * - lane on the new budgets, whole sign-off with its configuration (``91e4c80``, ``build/signoff/vrf_lane``)
     - SIGNOFF PASS, recorded
     - +18.0
     - 0
     - +6.1
     - n/a
     - pass
     - 9,905 (61.6%)
   * - top with the balanced trunk, whole sign-off (``19085b6``, ``build/signoff/sempach_vrf``)
     - sign-off, recorded; ``levels`` open, five groups failed on stale pending rows only
     - +27.4
     - 0
     - +9.3
     - n/a
     - pass
     - 137,411 (79.5%)
   * - ``closure_flow`` trial lane, ECO stage, fixed port buffers (``2e1593b`` with the ECO changes)
     - ECO, views, GDS
     - +11.0
     - 0
     - +6.1
     - n/a
     - 0
     - 9,822 (61%)
   * - ``closure_flow`` trial top, hold repair at its cause, lane budget cells (``3465fe9``)
     - ECO, GDS
     - +22.6
     - 0
     - +4.2
     - n/a
     - 0
     - 137,849 (80%)
   * - ``make signoff`` from a clean checkout (``3465fe9``), lane flow and whole sign-off
     - SIGNOFF PASS, recorded
     - +13.1 (flow +11.0)
     - 0
     - +5.1 (flow +6.1)
     - n/a
     - pass
     - 9,706 (61.1%)
   * - ``make signoff`` from a clean checkout (``3465fe9``), top flow and whole sign-off
     - SIGNOFF PASS, recorded; own checks pass
     - +23.2 (flow +22.6)
     - 0
     - +3.1 (flow +4.2)
     - n/a
     - pass
     - 137,849 (79.7%)
   * - lane release run on the same build (``signoff run --release``, ``3465fe9``)
     - SIGNOFF PASS, figures within the record
     - +13.1
     - 0
     - +5.1
     - n/a
     - pass
     - 9,706 (61.1%)
   * - ``make signoff`` from a clean checkout (``c617f08``), lane flow and whole
       sign-off
     - SIGNOFF PASS, recorded
     - +13.1 (flow +11.0)
     - 0
     - +5.1 (flow +6.1)
     - n/a
     - pass
     - 9,706 (61.1%)
   * - ``make signoff`` from a clean checkout (``c617f08``), top flow and whole
       sign-off
     - SIGNOFF PASS, recorded; own checks pass
     - +23.2 (flow +22.6)
     - 0
     - +3.1 (flow +4.2)
     - n/a
     - pass
     - 137,849 (79.7%)
   * - lane release run on the build of ``c617f08`` (``make release``)
     - SIGNOFF PASS, figures within the record; the log was lost with the machine
     - +13.1
     - 0
     - +5.1
     - n/a
     - pass
     - 9,706 (61.1%)
   * - top release run on the build of ``c617f08`` (``make release``)
     - not finished: the machine was replaced during its ``drc`` group, after every earlier
       group had passed; no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make signoff`` from a clean checkout (``d672e3b``, release 1.0), lane flow and whole
       sign-off
     - SIGNOFF PASS, recorded
     - +13.1 (flow +11.0)
     - 0
     - +5.1 (flow +6.1)
     - n/a
     - pass
     - 9,706 (61.1%)
   * - ``make signoff`` from a clean checkout (``d672e3b``, release 1.0), top flow and whole
       sign-off
     - SIGNOFF PASS, recorded; own checks pass
     - +23.2 (flow +22.6)
     - 0
     - +3.1 (flow +4.2)
     - n/a
     - pass
     - 137,849 (79.7%)
   * - lane release run on the same build (``make release``, ``d672e3b``)
     - SIGNOFF PASS, figures within the record
     - +13.1
     - 0
     - +5.1
     - n/a
     - pass
     - 9,706 (61.1%)
   * - top release run on the same build (``make release``, ``d672e3b``)
     - SIGNOFF PASS, figures within the record
     - +23.2
     - 0
     - +3.1
     - n/a
     - pass
     - 137,849 (79.7%)
   * - ``eco_trunk_budgets`` top ECO stage on the route of the release 1.0 build, trunk balanced
       on sign-off's extraction and budget maxima held (``7169a84`` with the ECO changes)
     - ECO; sign-off's slack and electrical groups pass, own target and budget checks pass
     - +22.9 (flow +22.6)
     - 0
     - +3.1 (flow +3.9)
     - n/a
     - 0
     - 137,848 (80%)
   * - ``area_recovery`` top, the router's crosstalk cures off (``c91768a``)
     - global_route
     - +7.6
     - 0
     - -9.2 (before the ECO stage)
     - not read
     - n/a
     - 137,226 (79%)
   * - ``area_recovery`` lane, scan chains in strict leaf order
     - global_route
     - +12.3
     - 0
     - +6.3
     - not read
     - n/a
     - 9,758 (61%)
   * - ``area_recovery`` lane, leaf order in 4 ps steps
     - global_route
     - +10.5
     - 0
     - +6.2
     - not read
     - n/a
     - 9,769 (61%)
   * - ``area_recovery`` lane, leaf order in 2 ps steps (``eb652e9``)
     - ECO; sign-off's slack, electrical and clock groups pass
     - +8.8 (flow +11.2)
     - 0
     - +5.7 (flow +6.2)
     - n/a
     - 0
     - 9,760 (61%)
   * - ``area_recovery`` top with the ECO stage on sign-off's extraction and the synchronizer
       pairs kept on the chains (``67909cc``)
     - ECO; sign-off's slack, electrical and crossings groups pass, the own checks pass on the
       lane and top of ``7278fee``
     - +33.7 (flow +34.3)
     - 0
     - +4.4 (flow +4.8)
     - n/a
     - 0
     - 137,241 (79%)
   * - first candidate of release 1.1, lane sign-off run (``make signoff`` from a clean checkout of
       ``67909cc``)
     - SIGNOFF PASS, power 43.8227 mW over release 1.0's 43.8096; the run was stopped in the top's
       sign-off with 25 groups passed
     - +8.8
     - 0
     - +5.7
     - n/a
     - pass
     - 9,644 (60.0%)
   * - ``area_recovery`` lane with the ECO stage's power recovery (``fe265c6``)
     - ECO; sign-off's power and slack groups pass, 43.776 mW
     - +10.2 (flow +7.2)
     - 0
     - +5.9 (flow +6.2)
     - n/a
     - n/a
     - 9,694 (60%)
   * - lane sign-off run of release 1.1 (``make signoff`` from a clean checkout of ``fe265c6``)
     - SIGNOFF PASS
     - +10.2
     - 0
     - +5.9
     - n/a
     - pass
     - 9,579 (60.3%)
   * - top sign-off run of release 1.1 (the same ``make signoff``)
     - SIGNOFF PASS; own checks 12 passed
     - +46.2
     - 0
     - +4.2
     - n/a
     - pass
     - 136,810 (79.4%)
   * - lane release run on the same build (``make release``, ``fe265c6``)
     - SIGNOFF PASS, figures within the record
     - +10.2
     - 0
     - +5.9
     - n/a
     - pass
     - 9,579 (60.3%)
   * - top release run on the same build (``make release``, ``fe265c6``)
     - SIGNOFF PASS, figures within the record
     - +46.2
     - 0
     - +4.2
     - n/a
     - pass
     - 136,810 (79.4%)
   * - ``clock_rule`` lane, clock nets at double width and spacing, drawn by the router at the
       default rule (``131fb31`` with the clock rule)
     - ECO
     - +10.1
     - 0
     - +5.4
     - 2 tracks
     - 0
     - 9,694 (60%)
   * - ``clock_rule`` lane, clock nets at double spacing
     - ECO, views; power step taken back
     - +10.9
     - 0
     - +6.2
     - 1 track
     - 0
     - 9,759 (61%)
   * - ``clock_rule`` top, four times the spacing on the trunk
     - ECO; taps 6.7 ps apart at SS
     - +36.0
     - 0
     - +1.6
     - 23 tracks
     - 0
     - 137,236 (79%)
   * - ``clock_rule`` top, clock nets at double spacing
     - ECO, GDS, views; taps 0.4 ps apart at SS, 0.6 ps at FF
     - +46.8
     - 0
     - +2.7
     - 7 tracks
     - 0
     - 137,275 (79%)
   * - ``pin_assignment`` both levels, pins from the plan as first drawn (``131fb31`` with the
       plan)
     - top ECO stopped at lane 1's ``scan_in`` minimum (0.5 ps under)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``pin_assignment`` lane, pins from the plan
     - ECO, views
     - +10.1
     - 0
     - +6.2
     - n/a
     - 0
     - 9,766 (61%)
   * - ``pin_assignment`` top, scan inputs held 30 ps over their minimum
     - ECO, GDS, views; taps 6.6 ps apart at SS
     - +49.6
     - 0
     - +1.4
     - n/a
     - 0
     - 137,318 (79%)
   * - both levels with the plan and the clock rule (``c272ab4``), sign-off's slack group
     - ECO, GDS, views; taps 0.6 ps apart at SS
     - +11.0 lane, +38.9 top
     - 0
     - +5.1 lane, +3.2 top
     - 88 tracks top
     - 0
     - 9,714 (60%), 137,308 (79%)
   * - ``crosstalk`` top, the router's crosstalk cures on (``78ec345``)
     - ECO stopped at lane 7's ``alu_op_ready`` maximum
     - -48.8 at ECO start
     - n/a
     - -6.0 at ECO start
     - 479 tracks
     - n/a
     - n/a
   * - ``crosstalk`` lane, nets over 40 um at twice the spacing
     - route, 8,404 faults; not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,404
     - n/a
   * - ``crosstalk`` top, nets over 40 um at twice the spacing
     - ECO stopped at lane 4's ``fma_op_a[10]`` maximum
     - +20.2 at ECO start
     - n/a
     - -9.2 at ECO start
     - 136 tracks
     - 0
     - n/a
   * - ``crosstalk`` top, drivers of nets over 40 um at size 4
     - ECO stopped at lane 7's ``fma_op_ready`` maximum
     - -1.8 at ECO start
     - n/a
     - -3.3 at ECO start
     - n/a
     - n/a
     - n/a
   * - ``crosstalk_repair`` lane, repair round on the crosstalk view
     - ECO
     - +12.1
     - 0
     - +8.8
     - n/a
     - 0
     - n/a
   * - ``crosstalk_repair`` top on the lane views before the round
     - ECO; taps 0.3 ps apart at SS
     - +49.8
     - 0
     - +4.8
     - n/a
     - 0
     - n/a
   * - lane sign-off run of release 1.2 (``make signoff`` on a clean checkout of ``e77256f``)
     - SIGNOFF PASS
     - +11.0
     - 0
     - +5.1
     - n/a
     - pass
     - 9,714 (60.5%)
   * - top sign-off run of release 1.2 (the same ``make signoff``)
     - SIGNOFF PASS; own checks 14 passed, the 3 crosstalk checks failed
     - +38.9
     - 0
     - +3.2
     - n/a
     - pass
     - 137,308 (79.4%)
   * - lane release run on the same build (``make release``, ``e77256f``)
     - SIGNOFF PASS, figures within the record
     - +11.0
     - 0
     - +5.1
     - n/a
     - pass
     - 9,714 (60.5%)
   * - top release run on the same build (``make release``, ``e77256f``)
     - SIGNOFF PASS, figures within the record
     - +38.9
     - 0
     - +3.2
     - n/a
     - pass
     - 137,308 (79.4%)
   * - ``glitch_repair`` top, long nets at twice the spacing after the global route's repair
       (``408f389`` with the rule in the route stage)
     - ECO stopped in its detailed route (over 600,000 violations after 10 min)
     - -12.0 at ECO start
     - -24.4 at ECO start
     - -10.7 at ECO start
     - 1,029 tracks
     - n/a
     - n/a
   * - ``glitch_repair`` lane, one round of sizes (``408f389`` with the repair)
     - ECO
     - +10.4
     - 0
     - +4.8
     - n/a
     - 0
     - 9,720 (60%)
   * - ``glitch_repair`` top, one round of sizes
     - ECO
     - +34.4
     - 0
     - +4.4
     - n/a
     - 0
     - 137,324 (79%)
   * - ``glitch_repair`` lane, three rounds, buffers in the last
     - ECO
     - +10.7
     - 0
     - +6.1
     - n/a
     - 0
     - 9,727 (61%)
   * - ``glitch_repair`` top, three rounds, the maximum repair swapping delay cells
     - ECO; sign-off's slack group passed (+31.9, +2.4), its electrical group failed on 12 slew
       pins of the scan enable's tree
     - +35.3
     - 0
     - +0.4
     - n/a
     - 0
     - 137,480 (80%)
   * - ``glitch_repair`` top, with the case-analysed trees and the round on sign-off's extraction
     - ECO; sign-off's slack and electrical groups passed (+32.1, +2.5)
     - +34.7
     - 0
     - +0.7
     - n/a
     - 0
     - 137,481 (80%)
   * - clean build of ``dad778d`` (glitch repair at both levels), top sign-off run
     - SIGNOFF FAIL on the clocks group (port registers 63.4 ps from the reference against at most
       52.1 ps); the run was stopped there
     - +34.7 (flow)
     - 0
     - +0.7 (flow)
     - n/a
     - n/a
     - 137,481 (80%)
   * - ``glitch_repair`` top only, registers kept (``91fd4e6``), before the clean run
     - ECO; sign-off's slack, electrical and clocks groups passed (+44.9, +3.5)
     - +40.9
     - 0
     - +4.7
     - n/a
     - 0
     - 137,412 (79%)
   * - lane sign-off run of release 1.2 (``make signoff`` on a clean checkout of ``91fd4e6``)
     - SIGNOFF PASS; the lane of ``e77256f`` byte for byte
     - +11.0
     - 0
     - +5.1
     - n/a
     - pass
     - n/a
   * - top sign-off run of release 1.2 (the same ``make signoff``)
     - SIGNOFF PASS; own checks 14 passed, the 3 crosstalk checks failed
     - +44.9
     - 0
     - +3.5
     - n/a
     - pass
     - 137,412 (79.5%)
   * - lane and top release runs on the same build (``make release``, ``91fd4e6``)
     - SIGNOFF PASS at both, figures within the record
     - +11.0, +44.9
     - 0
     - +5.1, +3.5
     - n/a
     - pass
     - n/a
   * - clean build of ``cbbce58`` (mended core registers), top sign-off run
     - SIGNOFF FAIL on the clocks group (port registers 62.0 ps from the mean against at most
       52.1 ps); the run was stopped in its DRC group (``port_register_skew.rst``)
     - +32.7 (flow)
     - 0
     - +4.0 (flow)
     - n/a
     - n/a
     - 137,435 (79%)
   * - ``port_register_skew``, the step in the tree stage
     - ECO stopped at lane 7's ``alu_op_ready`` maximum (FLW-0088)
     - +26.5 (tree)
     - 0
     - -8.2 (tree)
     - n/a
     - n/a
     - 137,244 (79%)
   * - ``port_register_skew``, the step in the ECO stage without the scan ports
     - ECO; sign-off's clocks group failed on one register (59.5 ps against 52.1 ps)
     - +33.3
     - 0
     - +2.9
     - n/a
     - 0
     - 137,437 (80%)
   * - ``port_register_skew``, the step in the ECO stage with the scan ports
     - ECO; sign-off's slack, electrical and clocks groups passed, port skew 18.0 ps
     - +33.8
     - 0
     - +3.2
     - n/a
     - 0
     - 137,438 (80%)
   * - lane sign-off run of release 1.3 (``make signoff`` on a clean checkout of ``3596487``)
     - SIGNOFF PASS; release 1.2's lane figures
     - +11.0
     - 0
     - +5.1
     - n/a
     - pass
     - n/a
   * - top sign-off run of release 1.3 (the same ``make signoff``)
     - SIGNOFF PASS; own checks 12 passed, the lane budgets at SS in both modes and the 3 crosstalk
       checks failed
     - +33.8
     - 0
     - +3.2
     - n/a
     - pass
     - 137,438 (80%)
   * - lane and top release runs on the same build (``make release``, ``3596487``)
     - SIGNOFF PASS at both, figures within the record
     - +11.0, +33.8
     - 0
     - +5.1, +3.2
     - n/a
     - pass
     - n/a
   * - ``lane_clock_route``, the budget repair's table alone, on release 1.3's route
     - ECO; sign-off's slack, electrical and clocks groups passed; the budget check failed at SS in
       func (lane 7's pipe inputs 4.6 ps over their maximum, operand outputs 3.4 ps over theirs)
     - +21.7
     - 0
     - +2.8
     - n/a
     - n/a
     - 137,436 (79%)
   * - ``lane_clock_route``, the table and straight guides for pair 3's leaf
     - ECO; sign-off's slack, electrical and clocks groups passed; budget check passed at SS and FF
       in both modes (worst +2.2 ps)
     - +28.7
     - 0
     - +1.4
     - n/a
     - n/a
     - 137,428 (79%)
   * - lane sign-off run of release 1.4 (``make signoff`` on a clean checkout of ``25c9725``)
     - SIGNOFF PASS; release 1.3's lane, byte for byte
     - +11.0
     - 0
     - +5.1
     - n/a
     - pass
     - n/a
   * - top sign-off run of release 1.4 (the same ``make signoff``)
     - SIGNOFF PASS; own checks 14 passed, the 3 crosstalk checks failed
     - +28.7
     - 0
     - +1.4
     - n/a
     - pass
     - 137,428 (79%)
   * - lane and top release runs on the same build (``make release``, ``25c9725``)
     - SIGNOFF PASS at both, figures within the record
     - +11.0, +28.7
     - 0
     - +5.1, +1.4
     - n/a
     - pass
     - n/a
   * - ``trunk_spacing``, registers sized against glitches, on release 1.4's route
     - ECO; sign-off's slack, electrical and clocks groups passed; budget check passed (+2.3 ps)
     - +31.6
     - 0
     - +3.2
     - 312 tracks
     - 0
     - 137,436 (79%)
   * - ``trunk_spacing``, the trunk and upper clock nets on M8 and M9
     - ECO (failed): 12 min-step markers on M8 after the route, 2 after the ECO route, on signal nets
     - +33.5
     - 0
     - +4.2
     - 58 tracks
     - 12
     - 137,441 (80%)
   * - ``trunk_spacing``, M8 and M9 with blockages outside the clock guides
     - ECO; no markers; dropped, since the top's routing limit is M7
     - +29.2
     - 0
     - +4.2
     - 58 tracks
     - 0
     - 137,476 (80%)
   * - ``trunk_spacing``, the trunk at six times the spacing
     - ECO; sign-off's slack, electrical and clocks groups passed; budget check failed at SS (lane 7's
       pipe inputs 5.1 ps over their maximum)
     - +37.4
     - 0
     - +1.2
     - 306 tracks
     - 0
     - 137,421 (79%)
   * - ``trunk_spacing``, six times the spacing and buffers behind input port buffers
     - ECO; budget check failed at SS (lane 7's pipe inputs 6.1 ps over)
     - +36.8
     - 0
     - +0.5
     - 306 tracks
     - 0
     - 137,425 (79%)
   * - ``trunk_spacing``, the trunk at four times the spacing
     - ECO; budget check passed (+4.1 ps)
     - +43.3
     - 0
     - +3.9
     - 111 tracks
     - 0
     - 137,357 (79%)
   * - ``trunk_spacing``, four times and buffers behind input port buffers
     - ECO; budget check passed (+4.1 ps)
     - +44.6
     - 0
     - +3.9
     - 111 tracks
     - 0
     - 137,359 (79%)
   * - ``trunk_spacing``, sizing on the doubled coupling inside the ECO stage
     - ECO (failed): the stage's extraction no longer matched the nets that glitch buffers split
     - n/a
     - n/a
     - n/a
     - 111 tracks
     - n/a
     - n/a
   * - ``trunk_spacing``, sizing on the doubled coupling behind the glitch rounds
     - ECO; budget check passed (+3.8 ps)
     - +44.7
     - 0
     - +3.9
     - 111 tracks
     - 0
     - 137,363 (79%)
   * - lane sign-off run of release 1.5 (``make signoff`` on a clean checkout of ``f6d04af``)
     - SIGNOFF PASS; release 1.4's lane, byte for byte
     - +11.0
     - 0
     - +5.1
     - n/a
     - pass
     - n/a
   * - top sign-off run of release 1.5 (the same ``make signoff``)
     - SIGNOFF PASS; own checks 14 passed, the 3 crosstalk checks failed
     - +45.1
     - 0
     - +4.3
     - 111 tracks
     - pass
     - 137,363 (79%)
   * - lane and top release runs on the same build (``make release``, ``f6d04af``)
     - lane SIGNOFF PASS; top SIGNOFF FAIL on ``routing``, whose rule check was killed out of memory
     - +11.0, +45.1
     - 0
     - +5.1, +4.3
     - n/a
     - pass; n/a
     - n/a
   * - top release run again, alone on the same build
     - SIGNOFF PASS, figures within the record
     - +45.1
     - 0
     - +4.3
     - n/a
     - pass
     - n/a

The clean runs of ``3465fe9`` and ``c617f08`` wrote the same DEF and netlist files at both levels,
byte for byte. Only the bench changed between them, and with it the workload's power. The machine
that held the build of ``c617f08`` was replaced while its top release run was in the ``drc`` group,
and the build and its logs were lost. ``d672e3b`` changes no file that the layout reads (only the
macro's simulation model, the scan check's verdict and documents), and its clean runs on a new
machine gave the same figures as those of ``c617f08``, in a little over half the time (``make
signoff`` 1 h 23 min against 2 h 45 min).

Release 1.1 is ``fe265c6``: ``make signoff`` from a clean checkout took 58 min, ``make release`` on
its build 42 min, and ``make handoff THREADS=4`` beside the release runs 4 min. Its layouts equal
those of the last trials of ``area_recovery.rst`` byte for byte. The first launch of the release
sequence, on ``222570a``, was stopped in the lane's sign-off run when the scan order was found to
split the top's synchronizer pairs, and the second, on ``67909cc``, in the top's sign-off run when
the lane's power came out over release 1.0's.

``2d28859``, after the release, only folds repeated flow code into shared procs and scripts. Both
levels rebuilt with it gave the release's DEF and netlist byte for byte (the top's GDS differs in
its date stamp only), and ``make ci`` passed on it.

The scan order now finds the synchronizers by their wrapper module instead of their register names
(``scan_synchronizers.rst``). Both levels rebuilt with it gave the release's DEF and netlist byte
for byte. Sign-off and ``make ci`` were not run on it.

Release 1.2 is ``e77256f``: ``make signoff`` from a clean checkout took 65 min and ended with an
error, since the three crosstalk checks of its own-check step failed; ``make release`` on its build
took 40 min and ``make handoff THREADS=4`` 3 min. Both were started once the top's sign-off run had
passed, beside the own checks, which only read that build. Its layouts equal those of the build of
``c272ab4`` (pins and clock rule) byte for byte. The crosstalk trials of ``crosstalk.rst`` and
``crosstalk_repair.rst`` were built from ``78ec345`` in folders of their own.
``892d4bd``, after the release, only gives the top floorplan's pin messages numbers of their own.
The top rebuilt with it gave the release's DEF byte for byte.
The floorplan check, which neither CI nor ``make signoff`` runs at the top, failed on release 1.2's
placed top: the walk of chain 31 stopped at a ``CKINVDCx20`` that placement's repair had put on
the ``scan_in[31]`` wire, since the check followed only cells named ``BUF``, ``INV`` and ``HB``. The
check now follows ``CKINV`` cells too and passes 9 of 9 on the placed tops of releases 1.1 and 1.2,
and its damaged lane copy still fails its four items. The routed chains were never in doubt: the
scan shift simulation passed through all 37 chains of the release's netlists.

Release 1.2 was rebuilt at ``91fd4e6`` with the glitch repair at the top: ``make signoff`` from a
clean checkout took 60 min and ended with an error, since the three crosstalk checks of its
own-check step failed; ``make release`` on its build took 41 min and ``make handoff
THREADS=4`` 3 min, both started once the top's sign-off run had passed. Its lane equals that of
``e77256f`` byte for byte, and its top equals the last ``glitch_repair`` trial of the top alone.
Two earlier launches of this rebuild were stopped: that of ``40348ef`` when the trial of the same
flow failed sign-off's electrical group, and that of ``dad778d`` after its top sign-off run failed
the clocks group (the row above). The ``glitch_repair`` trials were built from ``408f389`` in
folders of their own.

Release 1.3 is ``3596487``: ``make signoff`` from a clean checkout took 79 min and ended with an
error, since the lane budgets at SS and the three crosstalk checks of its own-check step failed;
``make release`` on its build took 51 min and ``make handoff THREADS=4`` 3 min, both
started once the top's sign-off run had passed. Its lane gave release 1.2's sign-off figures, and
its top equals the last ``port_register_skew`` trial. The first launch, on ``cbbce58``, was stopped
after its top sign-off run failed the clocks group (the row above). The ``port_register_skew``
trials were built on that launch's layouts in folders of their own.

Release 1.4 is ``25c9725``: ``make signoff`` from a clean checkout took 84 min and ended with an
error, since the three crosstalk checks of its own-check step failed; ``make release`` on its build
took 58 min and ``make handoff THREADS=4`` 3 min, both started once the top's
sign-off run had passed. Its lane equals that of release 1.3 byte for byte, its top's databases
equal release 1.3's up to the clock tree stage, and its top's final DEF equals that of the second
``lane_clock_route`` trial. The trials were built on the layouts of release 1.3's clean build in
folders of their own. The clean checkout stood outside the folder that holds the locked limits, so
its runs gave ``lock`` as not applicable; run alone (``signoff run --only lock``) at both levels on
a checkout of the same commit beside that folder, the group passed.

Release 1.5 is ``f6d04af``: ``make signoff`` from a clean checkout took 84 min and ended with an
error, since the three crosstalk checks of its own-check step failed. The checkout stood beside the
folder that holds the locked limits, and the ``lock`` group passed at both levels. Its lane equals
release 1.4's byte for byte, and its top's final DEF equals that of the last ``trunk_spacing``
trial. The trials were built from copies of release 1.4's clean build in folders of their own.
``make release`` on the build took 44 min: the lane's release run passed, and the top's failed its
``routing`` group, whose rule check on one tile was killed by the kernel when it had taken 22.8 GB
while both release runs ran side by side. The top's release run was then started again alone on
the same build, with the same command line, and passed (56 min). ``make handoff THREADS=4`` took
2 min.

RTL freeze is declared at commit ``ce2bbee`` (the store stage with head, output and skid
registers, and the core registers' arming after reset). The layout runs from ``49bb080`` on build
that RTL unchanged, up to release 1.2. Releases 1.3 and 1.4 build the RTL of ``cbbce58``, whose
only change is the core registers' answer through a core reset (``core_reset_answer.rst``).

Notes:

* ``cts_macro_branch.rst``: the macros' early clock branch and the lead buffers.
* ``route_macro_access.rst``: macro pins off the M4 tracks, port pins under the M6 straps and
  the spacing faults left at the macros' pin edges.
* ``route_pin_access.rst``: macros placed on the M4 tracks, rows cut short of the macros, pins
  placed after the grid, an M5 keep-out over the macro pin columns, timing on extracted wires
  and port buffers.
* ``synthesis_count.rst``: cell counts of both levels and the choice of ``COLLECTOR_DEPTH``.
* ``top_gated_trees.rst``, ``top_reset_inputs.rst``, ``top_edge_regions.rst``,
  ``top_spine_density.rst`` and ``top_route.rst``: the top's clock trees, reset inputs, fences,
  spine density and first route.
* ``top_store_edge.rst``: the store data path at the top edge, and why the attempt was not kept.
* ``top_store_skid.rst``: the store buffers at the pairs with head, output and skid registers, the
  top edge's registers without clock gates and in fences, and the scan chains walked by clock gate.
* ``lane_rebudget.rst``: the lane's port budgets set again from flat timing, and the lane rebuilt.
* ``top_outline_route.rst``: the 40 um spine, the top-edge pins and the first clean route.
* ``closure_flow.rst``: hold repair at its cause, fixed port buffers, the ECO stage of both levels
  with one timing view of a routed database, the lane budgets' minima held by the top, and the
  shift budgets.
* ``eco_trunk_budgets.rst``: the cause of the tap difference between the flow's and sign-off's
  extraction, the trunk balanced on sign-off's, and the lane budgets' maxima held in the top's ECO
  stage with the uncertainties read from the timer.
* ``area_recovery.rst``: the cells added after synthesis read class by class, the crosstalk cures
  turned off at the top, the scan chains put in leaf order behind the tree, and the attempts that
  were not kept.
* ``scan_synchronizers.rst``: the synchronizer pairs of the scan order found by their wrapper
  module, and the check shown to stop on a split pair.
* ``lane_mutants.rst``: the lane's and the top's mutant checks on the present bench.
* ``flat_timing_reports.rst``: excerpts of the flat timing reports that ``make handoff`` writes.
* ``clock_rule.rst``: the clock nets above the registers of both levels on a double-spaced rule,
  why double width did not take, the trial at four times the spacing on the trunk, and the
  figures of release 1.1 beside those with the rule.
* ``pin_assignment.rst``: the pins of both levels from the plan, the trials that moved groups and
  the clock pin's room, the scan inputs held 30 ps over their minimum, the checks, and the top's
  worst setup path traced.
* ``crosstalk.rst``: the project's own crosstalk check (coupling, glitch bounds, timing with the
  coupling doubled late and dropped early, ngspice against the bound), its results on releases 1.1
  and 1.2, and four attempts at its causes.
* ``crosstalk_repair.rst``: a repair round of the ECO stages on the extraction with the data nets'
  coupling doubled late and dropped early, the clock nets kept at their extracted coupling, and
  the paths where it stops. Not kept in the flow.
* ``glitch_repair.rst``: the glitch repair between the route and the ECO stage of both levels
  (drivers sized and buffered on the check's own bound, in three rounds), the top's maximum repair
  swapping delay cells, the trial figures, why the top keeps most of its victims, and the spacing
  and timing-window attempts made beside it.
* ``core_reset_answer.rst``: the core-domain answer to an APB read lost to a core reset, its
  cause in the core registers' reset, the mend, and the outcomes of the bench's 24 cut reads before
  and after.
* ``port_register_skew.rst``: the top's port registers 62 ps ahead of the mean clock arrival on
  the mended top, the clock buffers that the ECO stage now puts ahead of early leaves, the trials,
  and lane 7's clock behind a detoured leaf net, which fails the lane budgets at SS.
* ``lane_clock_route.rst``: lane 7's clock behind pair 3's leaf net, which the global router sent
  round the die's bottom edge, and the budget repair's count of a lane's mean clock, the two causes
  of release 1.3's miss of the lane budgets; the straight guides, the table of the mean arrival by
  clock slew, the trials, and the crosstalk figures that moved with the new layout.
* ``trunk_spacing.rst``: the crosstalk check's clock spread traced to the trunk's coupling, the
  trunk's nets at four times the spacing, registers and the nets behind input port buffers open to
  the glitch repair, a sizing repair on the check's doubled coupling, and the trials on M8 and M9
  and at six times the spacing that were dropped.
* ``signoff_excerpts.rst``: generated by ``scripts/signoff_excerpts.py`` from the logs of one
  ``make signoff`` and ``make release``. The script stops with an error on a missing log, a run
  without its verdict line, an own check without its closing line or a missing release verdict;
  it did so on an own-checks log cut before its last section and on a ``make signoff`` output
  given as the release output.
