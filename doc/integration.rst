Integration notes
=================

Sempach-VRF is handed to chip integration as one hard block, ``sempach_vrf``, about 284 by 584 um,
with its GDS, LEF abstract, Liberty views at SS, TT and FF, netlist, SPEF and the SDC of each mode,
once its route is clean.
The eight ``vrf_lane`` instances inside it are one partition database placed eight times, and
need no separate handling at the chip level.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - made by
   * - GDS
     - ``make top-gds``, merged from the top and the lane layouts
   * - LEF, Liberty, netlist and SPEF of the lane
     - ``make lane-views``, one Liberty view per corner, each written in a session with that
       corner alone, from constraints without driving cells
   * - SDC
     - ``constraints/sempach_vrf_func.sdc`` and ``constraints/sempach_vrf_shift.sdc``

The top's own LEF abstract and Liberty views, and one target that builds every view, are not yet
written. They wait for a clean route of the top.

Placement and pins
------------------

The block is taller than wide (about 2 to 1). The micro-op link, the load and store data, APB,
the clocks, resets and scan ports are on the top edge. The FMA and ALU pipe ports of lanes 0, 2,
4 and 6 are on the left edge and those of lanes 1, 3, 5 and 7 on the right, each at the height of
its lane, so the pipes should sit against the long edges. The power team's process and thermal
monitor occupies a 15 by 15 um keep-out in the spine between the second and third pairs, with no
cells and no wiring below M6.

Clocks and resets
-----------------

``clk`` enters at the top edge above the spine. The block's own tree balances the four pair taps
to within 10 ps, so the chip's tree sees one clock pin. ``pclk`` is asynchronous to ``clk``.
``rst_n`` and ``presetn`` are synchronized inside and may be driven asynchronously. Scan needs
``scan_en`` and ``test_mode`` at 1 with both clocks at 10 ns, through 37 chains from ``scan_in`` to
``scan_out``.

Power
-----

The block uses one supply pair (``VDD``, ``VSS``) on M8 and M9 straps. The chip must feed each rail
at bump sites on the M9 straps every 50 um in each direction, since the static drop budget of 2.2%
for the top grid assumes that pitch. The estimated power at full load is about 0.8 W, about
5 W/mm2, of which the macros take about 0.45 W.
