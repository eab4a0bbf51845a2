Integration notes
=================

Sempach-VRF is handed to chip integration as one hard block, ``sempach_vrf``, about 294 by 590 um,
with its GDS, LEF abstract, Liberty views at SS, TT and FF, netlist, SPEF and the SDC of each mode,
once its route is clean.
The eight ``vrf_lane`` instances inside it are one partition database placed eight times, and
need no separate handling at the chip level.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/``, with one folder for
``sempach_vrf`` and one for ``vrf_lane``. It follows ``make signoff``, which builds both levels
from RTL, and stops at once if the lane has no routed views yet, since the top would otherwise be
laid out again on the early ones. Each Liberty view and SPEF is written in a session with that
corner alone, from the functional constraints without the driving cell on the inputs, because the
timing model would otherwise count that cell into every arc. The top is read from its routed DEF,
with the lane's Liberty view of the same corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file, in each level's folder
     - what it is for
   * - ``NAME.gds``
     - the layout. The top's contains the lane layout, and the register file macros stay empty
       cells in both, because the kit has no layout for them.
   * - ``NAME.lef``
     - the abstract for floorplanning and routing at the next level up
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing at SS, TT and FF, with the clock tree propagated and the wires extracted
   * - ``NAME.v``
     - the gate netlist as routed, fill and tap cells included
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - the extracted parasitics of the level's own wires
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of the functional and scan shift modes that the level was closed against
   * - ``vrf_lane.odb``
     - the lane's partition database in the router's format, for changes to the lane in this
       flow. The lane's two SDC files beside it are its constraints.

The kit has one set of extraction rules, so the three SPEF files of a level differ only in
rounding. The top's netlist and SPEF stop at the eight lane instances. Flat timing or a netlist
simulation of the block therefore reads the lane's netlist as well, and the lane's SPEF once for
each instance.

Note that the Liberty views leave out the exceptions given with ``-to`` or ``-through`` (the false
paths to ``scan_out`` and from the lanes' ``spine_rst_n`` to the outputs, and the maximum delays
between ``clk`` and ``pclk``). Those paths are timed there as ordinary ones, which is pessimistic.
The SDC files take their port budgets from ``at_mean_arrival``, a procedure that comes with the
sign-off command, so they can only be read where that is installed.

Until the top routes clean, ``make handoff`` ends with an error at the top, and only the lane's
folder is complete. On the present route, extraction counts the shorts as 474 layout faults and
keeps no parasitics, so the top's LEF, Liberty and SPEF cannot be made from it.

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
