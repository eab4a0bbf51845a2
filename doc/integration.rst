Integration notes
=================

Sempach-VRF is handed to chip integration as one hard block, ``sempach_vrf``, of 294 by 590 um.
It holds eight placements of one lane partition, ``vrf_lane``, in four mirrored pairs along a
vertical spine, and needs no separate handling of the lanes at the chip level.

These notes describe release 1.5, commit ``f6d04af``. ``make signoff`` from a clean checkout of that
commit built both levels from RTL to GDS and gave SIGNOFF PASS at ``vrf_lane`` and at
``sempach_vrf``, with the lock group passed at both. The own checks on the runs' netlists,
parasitics and layouts ended with ``14 passed, 3 failed``. The three failures are the crosstalk
checks, which are listed open (see Crosstalk), and the make target therefore ended with an error. In
the release runs on the same build (``make release``, ``signoff run --release``) the lane gave
SIGNOFF PASS. The top's first release run gave SIGNOFF FAIL, because one tile of its routing check
lost its router process (exit -9) and was not checked, and ``make release`` ended with status 2. A
second release run of the top on the same build gave SIGNOFF PASS, with the figures within the
record (see What was run and what was not). The RTL is release 1.4's, and so is the lane, whose
final DEF is the same byte for byte. The lane's sign-off figures and hand-off constraint figures are
therefore unchanged. The constraints, the outline, the pin plan and the supply grid are unchanged as
well.

Release 1.5 changes the top in three ways:

* The trunk's nets, from the ``clk`` pin down to the branch buffers, are routed at four times each
  layer's spacing (rule ``clock_trunk_space``). The taps' nets and all other clock nets above the
  registers stay at twice the spacing (rule ``clock_double_space``).
* The glitch repair may size a register to a stronger size whose clock pin load is within 5% of
  its own (``SDFHx2`` and ``SDFHx3`` in place of ``SDFHx1``), and may buffer a net behind an input
  port buffer.
* A sizing repair on the crosstalk check's doubled coupling runs behind the glitch rounds
  (``flow/lib/crosstalk_sizing.tcl``), and the ECO stage applies its rows after the glitch rows.

The flat crosstalk check now counts 2,370 victims over the limit at FF and 2,266 at SS (2,477 and
2,339 on release 1.4), with the worst at -171.1 mV (-274.7 mV). With the coupling doubled late and
dropped early, setup at SS is -100.9 ps (-117.4 ps) and hold -88.0 ps at SS and -54.9 ps at FF
(-192.3 and -119.2 ps). The checks still fail (see Crosstalk). The run record "The trunk's spacing
and the crosstalk figures of release 1.5" (``runs/trunk_spacing.rst``) gives the cause and the
trials.

The lane holds 27,648 placed cells without taps and the top 34,691, with its 98 glitch buffers and
11 clock buffers of the port registers, so the core holds 255,875. The figures below come from the
runs of ``f6d04af`` unless a row says otherwise:

* the sign-off runs in ``build/signoff/vrf_lane`` and ``build/signoff/sempach_vrf``
  (``report.json`` of each),
* the own checks in ``build/own_routed``,
* the final databases in ``build/vrf_lane`` and ``build/sempach_vrf``,
* ``make handoff`` on the same build, in ``build/handoff``.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - place (um)
     - note
   * - die
     - 294 x 590
     - 173,460 um2, 2.01 to 1
   * - lanes 0, 2, 4, 6
     - x from 4.992 to 126.992
     - left column, mirrored (``MY``)
   * - lanes 1, 3, 5, 7
     - x from 167.040 to 289.040
     - right column, as drawn (``R0``)
   * - pair 0 (lanes 0 and 1)
     - y from 426.048 to 560.048
     -
   * - pair 1 (lanes 2 and 3)
     - y from 286.080 to 420.080
     -
   * - pair 2 (lanes 4 and 5)
     - y from 145.920 to 279.920
     -
   * - pair 3 (lanes 6 and 7)
     - y from 5.952 to 139.952
     -
   * - spine
     - x from 126.992 to 167.040
     - the top's own logic, clock trunk and monitor keep-out
   * - top strip
     - y from 560.048 to 590
     - input and output registers of the top edge's ports

The lanes take 130,784 um2, 75% of the die. The channels between pairs are about 6 um, with no
cells beside the lanes. The lane origins were read from the top's final DEF of the signed-off
run.

Pins
----

Every signal pin sits on the top edge or on one of the two long edges, at a fixed place that the
pin table ``doc/pins/sempach_vrf.csv`` gives (pin, edge, layer, position of its centre along the
edge in um). Each bus runs in index order within its group, and each group's valid and ready sit
beside its bus. The lane floorplan note derives the plan (:doc:`floorplan`, section Pin plan).
The assignment holds from release 1.2 on. It differs from that of releases 1.0 and 1.1, in which
the pin placer ordered the pins within their ranges, so a chip built on the abstract of 1.0 or 1.1
needs the new LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 14 22

   * - edge
     - group
     - pins in order
     - layers
     - span (um)
   * - top
     - load
     - ``ld_valid``, ``ld_ready``, ``ld_data[0..511]``, left to right
     - M3, M5, M7
     - x from 29.340 to 127.836
   * - top
     - micro-op link
     - ``uop_valid``, ``uop_ready``, ``uop_data[0..95]``
     - M3, M5, M7
     - x from 128.205 to 146.844
   * - top
     - clock
     - ``clk``
     - M7
     - x = 147.024, above the spine's centre
   * - top
     - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0..11]``,
       ``pwdata[0..31]``, ``prdata[0..31]``, ``pready``, ``pslverr``
     - M3, M5, M7
     - x from 147.213 to 162.972
   * - top
     - reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0..36]``, ``scan_out[0..36]``
     - M3, M5, M7
     - x from 163.341 to 177.948
   * - top
     - store
     - ``st_valid``, ``st_ready``, ``st_data[0..511]``
     - M3, M5, M7
     - x from 178.317 to 276.813
   * - left and right
     - FMA operands of lane k
     - ``fma_op_valid[k]``, ``fma_op_ready[k]``, then ``fma_op_a``, ``fma_op_b`` and ``fma_op_c``
       bits 64k to 64k+63, top to bottom
     - M4, M6
     - y from o + 99.036 down to o + 72.252
   * - left and right
     - FMA results of lane k
     - ``fma_res_valid[k]``, ``fma_res_ready[k]``, ``fma_res_data`` bits 64k to 64k+63
     - M4, M6
     - y from o + 71.964 down to o + 62.940
   * - left and right
     - ALU operands of lane k
     - ``alu_op_valid[k]``, ``alu_op_ready[k]``, then ``alu_op_a`` and ``alu_op_b`` bits 64k to
       64k+63
     - M4, M6
     - y from o + 62.652 down to o + 44.748
   * - left and right
     - ALU results of lane k
     - ``alu_res_valid[k]``, ``alu_res_ready[k]``, ``alu_res_data`` bits 64k to 64k+63
     - M4, M6
     - y from o + 44.460 down to o + 35.436

On the top edge the pins take slots 0.192 um apart, counted from the clock, on M7, M3 and M5 in
turn, so each layer's pins stand 0.576 um apart. Every top-edge pin is as wide as its layer and
0.5 um deep. One empty slot separates two groups.

Here o is the origin of lane k's pair in the table below. Lanes 0, 2, 4 and 6 leave on the left
edge and lanes 1, 3, 5 and 7 on the right. Each pipe pin is
level with the lane pin that it serves and on the same layer, so a lane's 456 pins form one
stretch of its long edge, and the two lanes of a pair have their pins at the same heights. The
pins are 0.5 um deep and as wide as their layer (0.024 um on M4, 0.032 um on M6). Within a
stretch the layers alternate, except under the lanes' M6 supply straps, where M4 takes every slot.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - pair
     - lanes
     - origin o, y (um)
     - pipe pins, y (um)
   * - 0
     - 0 (left), 1 (right)
     - 426.048
     - 525.084 to 461.484
   * - 1
     - 2 (left), 3 (right)
     - 286.080
     - 385.116 to 321.516
   * - 2
     - 4 (left), 5 (right)
     - 145.920
     - 244.956 to 181.356
   * - 3
     - 6 (left), 7 (right)
     - 5.952
     - 104.988 to 41.388

Each long edge holds 1,084 pins on M4 and 740 on M6. A band of 1.5 um along the top edge has no
rows and no M5 or M7 straps, so no supply shape reaches a pin. ``make check-pins-top`` compares
the top's abstract with the table pin by pin, within 1 nm.

Clocks
------

``clk`` (960 MHz) enters at the top edge above the spine. A trunk down the spine feeds four taps,
one for each pair, and each tap drives the clock pins of its two lanes, so the chip's tree sees one
clock pin. ``pclk`` (100 MHz) is asynchronous to ``clk``. The paths between the two domains are
held to 1 ns each way, without clock latency. The taps and every clock net above the registers of
both levels run at twice each layer's spacing, on a rule of their own, which keeps their coupling
to other nets lower (Lane floorplan, section Clock routing rule). The trunk's nets, which run down
the spine on M7 beside its buses, take four times the spacing.

.. list-table:: Clock figures on sign-off's extraction
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - SS (ps)
     - FF (ps)
   * - tap arrivals, pairs 0 to 3
     - 280.6, 280.7, 279.8, 279.4
     - 179.8, 179.9, 179.8, 179.3
   * - tap spread (limit 10)
     - 1.3
     - 0.7
   * - mean insertion at the lanes' registers
     - 584.3
     - 361.4
   * - mean insertion at the spine's registers
     - 569.3
     - 348.5
   * - port register skew (limit 52.1)
     - 17.7
     - 6.4

These are from the own checks on the netlists and SPEF of the two sign-off runs
(``build/own_routed/targets_ss.log`` and ``targets_ff.log``), and the port register skew from the
clocks group of the top's sign-off run. The top's ECO stage extracts the routed top as sign-off
does, with OpenROAD's extractor and the platform's via resistances
(``flow/lib/signoff_extract.tcl``), sizes the trunk's eight buffers on that extraction and makes
its hold repair on it. It found the taps 4.2 ps apart before the balance and left them at 279.9 to
280.4 ps at SS and 179.3 to 179.8 ps at FF (``build/sempach_vrf/eco.log``).

Sign-off holds the clock of every register behind the micro-op link, the load and store data and
the scan ports within 5% of the period of the mean arrival at the top's registers. The tree
builder balances each tap's sinks but not each leaf against that mean, so after the balance the
ECO stage measures these port registers on the same extraction. Each leaf whose port registers
come more than 20 ps ahead of the mean gets a ``BUFx4`` ahead of it, on the clock rule, and the
step repeats until no leaf does. On this build the earliest port register came 43.2 ps ahead of
the mean, then 22.8 ps after a round of 9 buffers and 16.9 ps after a round of 2. The step delays
early leaves only.

The port register buffers, the glitch sizes, the repairs behind them, the route of the 5,521 nets
that these changed and the last round on sign-off's extraction then moved the taps to the figures
above. ``make top-eco`` also writes the final taps on that extraction
(``build/sempach_vrf/final.taps.rpt``), but ``make signoff`` does not build it, and the signed-off
build has none.

Each pair's two lanes hang on one leaf net of the pair's tap, whose buffer stands in the spine. The
global route stage gives such a net straight guides when it feeds only lane clock pins in one row
of gcells and its guides stray more than four gcells beyond the box of its pins: the driver's
gcell, a column on M5 and the pins' row on M4. On this build it did so for pair 3's net,
``clknet_leaf_0_clock_tap_3_out``, which runs from its buffer down a column on M7 and across the
spine on M6 at y = 73.23 and 73.36 um to the clock pins of ``u_lane_6`` and ``u_lane_7`` (the top's
final DEF). At SS the budget check puts the eight lane clock pins at 305.4 to 309.3 ps and the mean
arrival at the lanes' registers at 540.4 to 544.7 ps, with lanes 6 and 7 at 305.4 and 305.9 ps
(``build/own_routed/budgets_func-ss.log``).

The top's ECO stage holds each lane port to its budget with the lane's mean clock arrival counted
as the arrival at the lane's clock pin plus the mean arrival behind the pin. The lane's views stage
tabulates the latter for 17 slews at the clock port, 0 to 320 ps, at each corner
(``vrf_lane_slow.insertion_slew`` and the others), and the repair reads the table at the pin's
early and late slew. On this build it read the eight pins at 305.8 to 308.8 ps at SS, with a slew
of 22.5 to 28.0 ps, and took the lanes' mean arrival 236.1 to 236.5 ps behind them. It put 132
delay cells on 128 nets for the budgets' minima and resized no cell for their maxima
(``build/sempach_vrf/eco.log``). The own check of the targets finds the register farthest from the
mean arrival of the design in ``u_lane_3``, 13.1 ps after it at SS and 10.5 ps at FF, within the
limit of 52.1 ps (``build/own_routed/targets_ss.log`` and ``targets_ff.log``).

Resets
------

Both resets are active low and may be asserted and released asynchronously. Each goes through a
two-stage synchronizer on its own clock, whose flops are the only ones in the block with an
asynchronous clear.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 48

   * - pin
     - clock
     - synchronizer
     - resets
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset_sync``
     - the spine's ``clk`` logic and, through ``spine_rst_n``, all eight lanes, which leave reset on
       the same edge
   * - ``presetn``
     - ``pclk``
     - ``u_apb_reset_sync``
     - the APB domain (the spine's ``pclk`` logic)

The release leaves the synchronizer on the second clock edge after the pin rises. The core
synchronizer sits in a fence across the top of the spine, because its release must reach the
readies and valids of the top edge within the cycle. Both pins are timed to the synchronizers'
clears only (1 ns maximum delay, no hold check). With ``test_mode`` at 1 the pins bypass the
synchronizers, so scan controls every reset. The four flops of the two reset synchronizers are on
no scan chain.

Each lane forces its pipe and spine valids, readies, done bits and load credit low while
``spine_rst_n`` is low, and the release comes on an edge at which the registers behind those ports
already hold 0. Both levels therefore cut the paths from ``spine_rst_n`` through a lane to the
pipe ports and to the spine registers behind ``spine_st_valid``, ``spine_ld_credit`` and
``spine_done``. An assertion in the lane checks those registers at every release.

A core reset does not clear the core domain's answer to an APB request. In ``vrf_core_regs`` the
acknowledge falls only once the request is seen low, in reset too, and the error flag and read
data have no reset and load only on the edge that raises the acknowledge. A core-domain read cut
by a core reset therefore ends either normally, with what the core had answered before the reset,
or with ``pslverr`` 1 and data 0 (run record "Core reset against an answered APB read").

Scan
----

Scan needs ``scan_en`` and ``test_mode`` at 1, ``rst_n`` and ``presetn`` at 1, and both clocks at
10 ns. There are 37 chains from ``scan_in[k]`` to ``scan_out[k]``. Every scan flop has only an
inverted output, so a chain with an odd number of flops inverts.

.. list-table::
   :header-rows: 1
   :widths: 20 35 25 20

   * - chains
     - flops
     - length (flops)
     - inverts
   * - 4l to 4l+2, for lane l
     - lane l's chains 0 to 2
     - 1,792
     - no
   * - 4l+3, for lane l
     - lane l's chain 3
     - 1,791
     - yes
   * - 32 to 35
     - the spine's ``clk`` flops, four stretches from the top edge down
     - 2,288
     - no
   * - 36
     - the spine's ``pclk`` flops
     - 49
     - yes

The lane chains pass from the top edge to their lane without a top flop. Each chain keeps the
flops, the first flop and the last flop that the stitch gave it, and the flops between are put in
leaf order behind the clock tree, latest leaf first, so that a link runs to a later clock by a few
ps at most. The four data synchronizers of the spine (instances of ``vrf_sync``) are on the
chains, and the second stage of each follows its first at once. The longest chain takes 2,288
shift cycles, 22.9 us at 10 ns. The lengths are those that the own scan check shifted through
every chain of the sign-off runs' netlists (``build/own_routed/scan_top.log``,
``SCAN PASS: 37 chains``).

Monitor keep-out
----------------

The power team's process and thermal monitor takes 15 by 15 um of the spine, from (131.992,
275.5) to (146.992, 290.5) um, centred on the channel between pairs 1 and 2. The block has routing
blockages on M1 to M5 over that square and a placement blockage that reaches two rows further up
and down (y from 274.96 to 291.04 um), because the cut rails would leave cells next to it with one
supply. In the final layout of the signed-off run no cell overlaps the placement blockage, and no
shape on M1 to M5, or on the vias between them, lies inside the square. Signal wires on M6 and M7
and the straps of M7 to M9 pass over it.

Power
-----

The block uses one supply pair, ``VDD`` and ``VSS`` at 0.7 V. Its supply pins are the M9 straps.

.. list-table:: Supply straps of the top (``flow/sempach_vrf/pdn.tcl``)
   :header-rows: 1
   :widths: 12 14 18 56

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows of the spine and strips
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
     - over the whole die, onto the lanes' M6 supply pins
   * - M8
     - 1.6
     - 10
     - over the whole die, sideways spread from the bumps
   * - M9
     - 1.6
     - 10
     - over the whole die, supply pins

The pitch is per rail, and on M7 to M9 the two rails are 5 um apart. The chip must feed each rail
at bumps every 50 um in each direction: ``VDD`` at x, y = 17 + 50n um (72 sites) and ``VSS`` at
42 + 50n um (55 sites), where that rail's M8 and M9 straps cross. Sign-off fed each bump at three
points 6 um apart along its M9 strap, as a 16 um pad would (216 points for ``VDD``, 165 for
``VSS``).

The static drop budget is 3% of the supply in all, 2.2% for the top's grid and 0.8% inside a lane.

.. list-table:: Static IR drop, worst point
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - budget
     - ``VDD`` / ``VSS``
     - run
   * - top grid
     - 2.2%
     - 1.15% / 1.88%
     - top's sign-off run, each lane at the 43.85 mW of its own run
   * - lane
     - 0.8%
     - 0.26% / 0.28%
     - lane's sign-off run, fed at its M6 pins
   * - sum
     - 3%
     - 1.41% / 2.16%
     - the two worst points added, though they lie in different places

The worst point of the top (13.1 mV on ``VSS``) lies in ``u_lane_7``, and that of ``VDD`` (8.05 mV)
in ``u_lane_2``. Both figures are estimates, because the register file macros draw what the
lane's sign-off configuration states for them (see below).

The power on the bench's workload run, at TT, is 373.1 mW, about 2.15 W/mm2. It is the average over
that run (1,852 ns, about 1,778 cycles), not a figure at full load.

.. list-table:: Power on the workload run, TT (``report.json`` of both sign-off runs)
   :header-rows: 1
   :widths: 50 20 30

   * - part
     - mW
     - note
   * - eight lanes
     - 350.8
     - 43.85 mW each, from the lane's own run
   * - top's own logic
     - 22.3
     - 6.5 mW of it in the clock network
   * - block
     - 373.1
     -

Each lane counts with the power of the lane's sign-off run, from the activity of the lane's own
bench run, and not with the top's workload. Of the lane's 43.85 mW, 37.8 mW is in the 16 register
file macros: 32 mW from the 2.0 mW per macro that the lane's sign-off configuration states, and
5.8 mW from their Liberty figures. The kit has no power model of the macros, so the lane's and the
block's power and drop are estimates. Glitch power is left out, since the activity comes from a
run without cell delays.

Crosstalk
---------

Sign-off has no noise check, and the router's crosstalk cures are off on the nets over and into
the lanes. We check crosstalk ourselves, at the lane, at the top and on the flat design, at SS and
FF (``make check-crosstalk-lane``, ``check-crosstalk-top`` and ``check-crosstalk-flat``, part of
the own checks). The analysis takes the coupling from sign-off's extraction and adds the coupling
between the top's wires and the lanes' from the two layouts. It judges two things:

* the glitch on every quiet net when all its neighbours switch against it at once, against the
  receivers' DC noise margin,
* setup and hold with every coupling capacitance counted twice for late arrivals and not at all
  for early ones.

Both fail at every level, and they are listed open. Between the route and the ECO stage the top's
flow sizes up the driver of every net whose glitch bound on the top's own extraction exceeds its
noise limit, and buffers the nets whose driver has no stronger size, in three rounds. A register
takes only a stronger size whose clock pin load is within 5% of its own, and no buffer. An input
port buffer keeps the size that the budgets assume, but its net may get a buffer behind it. Behind
the three rounds the routed top is timed at SS with the coupling doubled late and dropped early,
and its setup is repaired by sizing alone. On the route stage's extraction this sized 33 cells and
took the top's worst setup on the doubled coupling from -42.5 to -24.5 ps
(``build/sempach_vrf/glitch/delay.log``). The ECO stage applied the rows of both and so sized
2,745 drivers and buffered 98 nets (``build/sempach_vrf/eco.log``). The lane has no such repair.
On the final layouts the check reads:

.. list-table:: Crosstalk on sign-off's extraction, functional mode
   :header-rows: 1
   :widths: 16 24 18 18 24

   * - level
     - victims over the limit, FF (SS)
     - worst margin (mV)
     - setup at SS (ps)
     - worst hold (ps)
   * - lane
     - 157 (175)
     - -132.0
     - -37.6
     - -26.5 at FF
   * - top
     - 1,106 (858)
     - -171.1
     - -100.9
     - -72.0 at SS
   * - flat
     - 2,370 (2,266)
     - -171.1
     - -100.9
     - -88.0 at SS

The slacks count every coupling twice late and never early. The shift mode has the same worst hold
and a positive setup slack. In the lane most of the nets over the margin are long runs between the
macro rows behind weak drivers. At the top 82 of the 1,106 at FF are outputs of scan flops, most of
them in the load and store stages, which the repair may size only within their clock pin load and
never buffers. The worst victim, at -171.1 mV, is one of these (``_03952_``, behind
``u_load_stage.stage_1_data[133]``, which the repair sized to ``SDFHx2``). Another 15 are nets
behind input port buffers. Most of the rest are spine nets behind inverters and buffers, and the
repair had already sized the drivers of many of them. The bound takes no timing windows, so it is
pessimistic wherever neighbours cannot switch together, but the analysis cannot show where that is.
The block is closed on coupling counted once, as sign-off times it. Wires of the chip outside the
block are not in the analysis. The run record "Crosstalk" gives the method and the noise margins,
and the run record "Glitch repair in the flow" gives the repair and why the top keeps part of its
victims.

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) writes the hand-off of both levels into ``build/handoff``,
with one folder for ``sempach_vrf`` and one for ``vrf_lane``. It stops at once if the lane has no
routed views yet, since the top would otherwise be laid out again on the early ones. Each Liberty
view and SPEF is written in a session with that corner alone, from the functional constraints
without the driving cell on the inputs, because the timing model would otherwise count that cell
into every arc. The top is read from its final DEF, with the lane's Liberty view of the same
corner.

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
     - the constraints of the functional and scan shift modes that the level was closed against,
       with every port budget resolved
   * - ``vrf_lane.odb``
     - the lane's partition database in the router's format, for changes to the lane in this
       flow

Beside the two folders it writes the checks and reports below:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``checks/LEVEL/MODE_committed.txt``, ``MODE_handoff.txt``
     - worst and total slack and the slack at every port (setup at SS, hold at FF) with the
       committed constraints and with the hand-off SDC read back, with the logs of both sessions
   * - ``flat_timing/paths_MODE_CORNER.txt`` and ``.rpt``
     - flat timing of the hand-off netlists and SPEF, the worst path through each port bus of
       every lane, in both modes at SS and FF
   * - ``flat_timing/ports_MODE_CORNER.txt`` and ``.rpt``
     - the lane budgets by instance and port group on the same data
   * - ``checks/views/model_CORNER.txt``, ``flat_CORNER.txt``
     - the top's abstract and Liberty views read back in a one-cell wrapper, and flat timing of
       the same ports, at SS and FF
   * - ``liberty_vs_flat.rst``
     - the worst port of each group, Liberty beside flat timing (table below)

The kit has one set of extraction rules, so the three SPEF files of a level differ only in
rounding. The top's netlist and SPEF stop at the eight lane instances. Flat timing or a netlist
simulation of the block therefore reads the lane's netlist as well, and the lane's SPEF once for
each instance.

The committed constraints take their port budgets from ``at_mean_arrival``, a procedure that comes
with the sign-off command. The hand-off SDC files do not need it. The timer writes them on the
routed level with each budget resolved against its reference register, and a fresh session reads
them back and must give the same worst and total slack and the same slack at every port. On the
signed-off build every file passed:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - level, mode
     - setup SS (ps)
     - hold FF (ps)
     - ports compared
     - port delays written
   * - ``vrf_lane`` func
     - +10.500
     - +4.715
     - 662
     - 1,320
   * - ``vrf_lane`` shift
     - +4272.867
     - +4.715
     - 662
     - 1,320
   * - ``sempach_vrf`` func
     - +41.237
     - +2.284
     - 4,935
     - 9,862
   * - ``sempach_vrf`` shift
     - +286.573
     - +2.284
     - 4,935
     - 9,858

These slacks are those of the views' extraction, read from ``build/handoff/checks``. The written
files name the SS buffer library for the port drivers, so a reader needs that library loaded at
every corner.

What the Liberty views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Exceptions given with ``-to`` or ``-through``: the false paths to ``scan_out``, the false paths
  from the lanes' ``spine_rst_n`` to the outputs, and the maximum delays between ``clk`` and
  ``pclk``. The views time those paths as ordinary ones, which is pessimistic. The lane's SS view,
  for example, carries arcs from ``spine_rst_n`` to twelve outputs: the four pipe valids and
  readies, ``spine_done``, ``spine_ld_credit`` and ``spine_st_valid``.
* Power. The lane's views have no power groups, and the top's are written the same way.
* The macros' corners. Their timing model is typical only, so every arc of the lane's SS and FF
  views that passes a macro is an estimate, and the top's views inherit it.
* The derates, on the top's clock-to-output arcs. Read back against flat timing, these arcs come
  out 32.7 to 65.8 ps shorter at SS and 18.9 to 24.4 ps longer at FF, a ratio of about 1.05 and
  0.95, so the views appear to leave out the 5% derates of the constraints. Setup at every input
  agrees with flat timing within 0.2 ps and hold within 0.4 ps. Until the views are written with
  the derates, a clock-to-output figure of the slow view should be taken 5% larger and one of the
  fast view 5% smaller.

The sign-off run of the top timed the lanes through their Liberty views, not flat. Its slack
figures (setup +45.1 ps at SS, hold +4.3 ps at FF) therefore rest on that abstract. Flat timing of
both levels on the same netlists and SPEF meets every path in both modes: setup +22.6 ps at SS, on
a path inside the lanes, and hold +4.3 ps at FF over the whole design, and through the lane ports
at least +34.9 ps of setup (``alu_op_ready`` of ``u_lane_6``) and +26.1 ps of hold at FF
(``alu_op_a`` of ``u_lane_6``) (``build/own_routed/flat_func.log``, ``flat_shift.log``).

The views were read back as the hand-off's own check (``build/handoff/liberty_vs_flat.rst``): the
top's abstract as a macro in a one-cell wrapper, timed with its Liberty views from the clock edge
at the block's ``clk`` pin, beside flat timing of the hand-off netlists and SPEF in the functional
mode. The abstract reads back as 294 by 590 um with 4,935 signal pins, the same count as the
Liberty views and the netlist. The table gives the worst port of each group by the Liberty view,
and the last column the range of Liberty less flat over every port of the group. Figures marked
as estimates rest on the lanes' Liberty views or on the register file's typical-only model. The
only change in the working tree of that hand-off was the run record ``runs/signoff.csv``.

.. list-table:: Worst port of each group: Liberty figure beside flat timing (ps)
   :header-rows: 1
   :widths: 20 20 18 14 12 16

   * - port group
     - figure, corner
     - worst port
     - Liberty
     - flat
     - Liberty less flat
   * - pipe inputs
     - setup, SS
     - ``alu_op_ready[1]``
     - -12.1 (estimate)
     - -12.0
     - -0.2 to +0.0
   * - pipe inputs
     - hold, FF
     - ``alu_res_data[224]``
     - 258.7 (estimate)
     - 258.8
     - -0.1 to +0.0
   * - pipe outputs
     - clock to output, max, SS
     - ``alu_res_ready[7]``
     - 1346.2 (estimate)
     - 1412.0
     - -65.8 to -34.0
   * - pipe outputs
     - clock to output, min, FF
     - ``alu_op_a[104]``
     - 396.1 (estimate)
     - 376.4
     - +19.7 to +24.4
   * - micro-op inputs
     - setup, SS
     - ``uop_valid``
     - -126.4
     - -126.5
     - -0.1 to +0.1
   * - micro-op inputs
     - hold, FF
     - ``uop_data[47]``
     - 284.4
     - 284.5
     - -0.3 to +0.0
   * - micro-op output
     - clock to output, max, SS
     - ``uop_ready``
     - 833.5
     - 874.3
     - -40.8
   * - micro-op output
     - clock to output, min, FF
     - ``uop_ready``
     - 431.2
     - 409.9
     - +21.3
   * - load and store inputs
     - setup, SS
     - ``ld_valid``
     - -198.7
     - -198.7
     - -0.1 to +0.1
   * - load and store inputs
     - hold, FF
     - ``ld_data[412]``
     - 287.6
     - 287.7
     - -0.4 to +0.0
   * - load and store outputs
     - clock to output, max, SS
     - ``st_valid``
     - 841.7
     - 882.4
     - -40.7 to -32.7
   * - load and store outputs
     - clock to output, min, FF
     - ``st_data[144]``
     - 383.2
     - 364.3
     - +18.9 to +21.5

A setup figure is the time by which an input must arrive ahead of the clock edge at the ``clk`` pin
(a negative figure allows it after the edge), and a hold figure the time for which it must be held
after that edge. The APB, scan and reset ports are not in the comparison, since their crossings,
multicycles and bounds need constraints of their own.

What was run and what was not
-----------------------------

Run on the build of release 1.5 (``make signoff`` from a clean checkout of ``f6d04af``):

* the sign-off runs of both levels, SIGNOFF PASS at each, with the die area goals and the lock
  group,
* the own checks on the sign-off runs' netlists, SPEF and layouts, which passed: the scan shift
  through all 37 chains, the four-state reset check of both levels, flat timing in both modes at
  SS and FF, the targets that sign-off does not measure, the lane budgets in all eight contexts in
  both modes at SS and FF, and each level's abstract against its pin table (662 lane pins and
  4,935 top pins in place). The check is described in the Lane port budgets note, section
  "Checking the budgets". Every row is within budget, with a worst margin of +3.8 ps at SS and
  +8.2 ps at FF, both at the ``u_lane_6`` spine output minimum in both modes
  (``build/own_routed/budgets_*.log``),
* the crosstalk checks of the lane, the top and the flat design in the same run, which failed on
  glitch and on timing at all three (see Crosstalk). ``make signoff`` therefore ended with an error
  after SIGNOFF PASS at both levels,
* the repair of the lane budgets in the top's ECO stage, which put 132 delay cells on 128 nets for
  their minima and found no maximum to repair (``build/sempach_vrf/eco.log``),
* ``make handoff THREADS=4``, which ended with status 0: the views, the hand-off SDC and its
  read-back, flat timing and budgets on the hand-off data, and the views read back (table above).
  Its four budget runs on the hand-off data pass, with a worst margin of +2.7 ps at SS and +7.0 ps
  at FF, both at the ``u_lane_6`` spine output minimum (run record "Flat timing reports and
  hand-off checks"),
* the keep-out queries of this note, on the top's final DEF,
* ``make release``: the release runs of both levels on the same build, against ``runs/signoff.csv``
  as the sign-off runs of the same build had rewritten it. It ended with status 2. The lane passed
  with its figures within the record. The top's run passed every group but routing, where the
  router process that checks the rules on tile 17 exited with -9, so the tile went unchecked::

    SIGNOFF PASS vrf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sempach_vrf (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults

* a second release run of the top on the same build, which passed the routing group (6 of 6 items)
  and the record group (21 of 21) and gave::

    SIGNOFF PASS sempach_vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not covered:

* the test of the SDC read-back check (``make check-handoff-sdc-damage``) on this build. It ran at
  two threads on the hand-off of release 1.2's first build (``e77256f``), where it moved the
  ``alu_op_ready`` maximum of the lane's functional file by 100 ps and the check failed on it as it
  should (that port's worst figure +13.160 ps against -86.840 ps). The lane's hand-off figures that
  it reads are unchanged since.
* the derates of the top's clock-to-output arcs, which the Liberty views appear to leave out
  (see What the Liberty views leave out).
* power at full load. The workload run does not keep every pipe busy, and the lanes count with
  their own run's average.
* dynamic drop and electromigration. The drop analysis is static, with ideal supplies at the bump
  points.
* the monitor itself, which draws no power and has no cell in the analysis.
* device-level LVS, since the kit has no LVS deck. Sign-off traced metal and vias to the cells'
  pins. The top's DRC ran on 354 of the die's 1,770 windows and the lane's on 37 of 182, and the
  register file macros have no layout.
