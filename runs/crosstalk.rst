Crosstalk
=========

Sign-off has no noise check, and the router's crosstalk cures on the nets over and into the lanes
are off (see the area recovery record). We wrote our own check and ran it first on the layouts,
netlists and extraction of release 1.1's sign-off runs, which the sections up to Release 1.2
describe. It fails at all three levels, on glitch bounds and on timing with the coupling doubled,
on release 1.1, on the first build of release 1.2 (section Release 1.2) and on release 1.2 with the
glitch repair that the flow now runs (section Release 1.2 with the glitch repair).

The check runs as ``make check-crosstalk-lane``, ``check-crosstalk-top`` and
``check-crosstalk-flat``. They are part of ``make check-own``, so ``make check-own-routed`` gives
them sign-off's netlists, SPEF files and DEF files. ``make crosstalk-spice`` and ``make
crosstalk-clock-share`` are the two studies below, and they report without judging. The figures
here come from this command line, with ``R`` the build of release 1.1::

    make check-crosstalk-lane check-crosstalk-top check-crosstalk-flat THREADS=4 OWN_BUILD=build/own_routed \
      OWN_LANE_NETLIST=$R/signoff/vrf_lane/layout/final.v OWN_TOP_NETLIST=$R/signoff/sempach_vrf/layout/final.v \
      LANE_SPEF_SS=$R/signoff/vrf_lane/parasitics/SS.spef LANE_SPEF_FF=$R/signoff/vrf_lane/parasitics/FF.spef \
      TOP_SPEF_SS=$R/signoff/sempach_vrf/parasitics/SS.spef TOP_SPEF_FF=$R/signoff/sempach_vrf/parasitics/FF.spef \
      XTALK_LANE_DEF=$R/signoff/vrf_lane/layout/final.def XTALK_TOP_DEF=$R/signoff/sempach_vrf/layout/final.def \
      XTALK_LANE_LIB_SS=$R/vrf_lane/views/vrf_lane_slow.lib XTALK_LANE_LIB_FF=$R/vrf_lane/views/vrf_lane_fast.lib \
      XTALK_SIGNOFF_LANE=$R/signoff/vrf_lane/report.json XTALK_SIGNOFF_TOP=$R/signoff/sempach_vrf/report.json

Extraction and coupling
-----------------------

We read sign-off's own SPEF files. Sign-off extracts each routed level once with OpenROAD's
extractor, the platform's ``rcx_patterns.rules`` and its via resistances, and writes the same file
for SS, TT and FF. The extractor keeps a coupling capacitance as a ``*CAP`` entry between two nets
and grounds every one below 0.1 fF, which is its default (``-coupling_threshold``, whose value its
help does not give, and which its log states as ``Coupling threshhold is 0.1000 fF``). Each entry
appears in the sections of both nets. The total of a net is ground plus coupling without pins.

Neither level's extraction sees the other level. The top routes over the lanes only on M7, since
the lane's abstract blocks M1 to M6, and it routes beside the lane edges on M2 to M6. We bound both
from the two DEF files, with every lane wire moved into each instance's place and orientation:

- A top M7 wire over a lane wire couples by the overlap area, with the lane wire widened by half
  its layer's spacing on each side. The capacitance per area is that of an isolated M7 wire over a
  full plane in the extraction rules divided by its width (2.00 fF/um2 over M6 and 1.48 over M5).
  M5 is counted even under M6, so this is an upper bound.
- A top wire beside a lane wire on the same layer couples by their common length, at the largest
  coupling per length that the rules give any plane below at that spacing, up to 0.288 um. A top
  wire that lands on the lane pin of the same net is left out.

On release 1.1 this comes to 23.7 fF in 16,634 pairs, of which 7.6 fF lie under top M7 wires
(mostly over ``u_lane_0``) and 16.0 fF along the lane edges. No pair reaches 0.6 fF. Each coupling
is added to both nets, so a top victim gets lane aggressors and a lane victim gets top aggressors.

Glitch bound
------------

Each victim is held by its driver, and every aggressor switches against it at once, with no timing
windows. The victim is one node, and each aggressor is a ramp through its coupling. With
``Ct`` the victim's total (SPEF total, cross-level coupling and receiver pins), ``Cc`` one
aggressor's coupling, ``tr`` its ramp (its slew over 0.8) and ``tau = R Ct``, the peak is the sum
over the aggressors of::

    V = Vdd * Cc / Ct * (tau / tr) * (1 - exp(-tr / tau))

``R`` is the holding resistance of the driving pin, read from its Liberty transition tables at the
victim's load and the fastest input slew: a single pole gives a 10 to 90% transition of
``ln(9) R C``, so ``R`` is the slope of the transition against load over ln(9). The pull-down is
used for a victim held low and the pull-up for one held high, each with the worst arc. A port is
driven by the constraints' ``BUFx4``. A tie cell has no arc, and it is given the weakest driver of
the library (10.9 kohm at FF, 24.6 at SS). Each aggressor's slew is its driver's fastest early
slew of either edge, from the timer at the same corner, in both modes. A net that no edge reaches
in either mode is quiet (2.1% of the coupling at the top and 2.6% in the flat design).

The limit is the receivers' DC noise margin. ASAP7's Liberty has no noise immunity tables, and its
only thresholds are 50% for delay and 10 and 90% for slew. We swept the first stage of six common
receivers (INVx1, NAND2x1, NOR2x1, BUFx2, AND2x2 and AO22x1, LVT and SLVT) in ngspice with the
PDK's BSIM-CMG models at each corner's voltage and temperature, and took the unity-gain points of
each. The lowest low point bounds a glitch on a quiet-low net and the lowest distance from the
supply to a high point bounds a glitch on a quiet-high net. The limit applies to every receiver,
clock pins included.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - corner
     - supply
     - quiet low
     - quiet high
   * - SS, 100 C
     - 0.63 V
     - 196 mV (NAND2x1, SLVT)
     - 235 mV (NOR2x1, SLVT)
   * - FF, 0 C
     - 0.77 V
     - 233 mV (NAND2x1, SLVT)
     - 291 mV (NOR2x1, SLVT)

Victims
-------

Every net is a victim at SS and at FF. The lane's nets are taken in all eight places and each
reports its worst. The flat design joins each top net with the lane port nets that it reaches.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, corner
     - victims
     - over the limit
     - worst margin
     - largest coupled share
     - over 30% coupled
     - run
   * - lane, SS
     - 28,859
     - 192
     - -102.1 mV
     - 75.9%
     - 3,935
     - 110 s, 1.2 GB
   * - lane, FF
     - 28,859
     - 174
     - -121.2 mV
     - 75.1%
     - 3,498
     -
   * - top, SS
     - 39,653
     - 2,443
     - -186.2 mV
     - 84.1%
     - 11,560
     - 46 s, 0.8 GB
   * - top, FF
     - 39,653
     - 2,504
     - -231.4 mV
     - 83.8%
     - 10,889
     -
   * - flat, SS
     - 265,236
     - 3,983
     - -186.2 mV
     - 84.1%
     - 41,651
     - 125 s, 3.9 GB
   * - flat, FF
     - 265,236
     - 3,893
     - -231.6 mV
     - 83.8%
     - 37,514
     -

The run column is the whole make target with its timing runs at 4 threads (up to 169 s for the
flat design while another layout job ran). A flat timing run alone took 11.5 s and 1.6 GB, and the
glitch bounds take the rest.

The worst flat victims at FF (limit 233 mV, quiet low)::

    net1644   peak 464.9 mV  margin -231.6  20.30 fF 78.7% coupled  rebuffer1644/Y (INVx2)
    _12550_   peak 464.1 mV  margin -230.8  15.03 fF 78.9% coupled  _24118_/Y (INVx1)
    _04075_   peak 452.8 mV  margin -219.5  12.51 fF 75.5% coupled  u_broadcast.stage_1_common[98]/QN (SDFHx1)
    net1373   peak 452.0 mV  margin -218.7  15.70 fF 79.6% coupled  rebuffer1373/Y (INVx1)
    net12869  peak 437.5 mV  margin -204.2  13.52 fF 75.9% coupled  rebuffer12874/Y (INVx1)

Of the 2,504 top victims over the limit at FF, 2,156 run in the spine, their median routed length
is 65 um against 3.8 um for all top nets, and 84% of their wire is on the vertical layers M3, M5
and M7. Most are driven by the router's repair inverters and buffers (1,432 ``rebuffer`` and 222
``load_slew`` drivers, INVx1 and INVx2 above all). These are the spine's buses in long parallel
runs, with weak drivers and their crosstalk cures turned off. In the lane, the 174 victims at FF
have a median length of 56 um against 2.6 um, mostly on M5 and M6 between the macro rows, driven by
x1 logic cells and the write data flops.

Named classes
~~~~~~~~~~~~~

The worst member of each class in the flat design. Every member is listed in
``glitch-flat.rpt.classes``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - class
     - members
     - worst margin
   * - asynchronous resets (``rst_n``, ``presetn``, the nets to RESETN and SETN)
     - 5
     - +101.3 mV at SS (``_21673_``, a tie net), ``net8523`` +138.1, ``rst_n`` +195.8
   * - reset synchronizer inputs
     - 3
     - +89.6 mV at SS (``net13016``), the two tie nets +173.6 and +193.9
   * - scan_en (nets to SE of the scan flops)
     - 1,390
     - -46.0 mV at FF (``net13957``, a ``load_slew`` buffer of 20 fF, 63% coupled), the next +22.5
   * - clock gate enables (ENA)
     - 1,321
     - +7.4 mV at SS (``net2919`` of every lane, 32 fF, 54% coupled)
   * - clock gate test enables (SE)
     - 1,278
     - -46.0 mV at FF (``net13957``, as for scan_en)
   * - clock nets, leaf to root
     - 13,353
     - +104.3 mV at SS (``_09894_``, a gated clock)
   * - lane inputs (top nets into lane pins, joined with the port nets inside)
     - 1,872
     - -76.9 mV at FF (``_10888_``), with 36 over the limit at SS and 38 at FF

Simulated peaks
~~~~~~~~~~~~~~~

ngspice 45 ran the five worst flat victims at FF whose driver has a combinational function, with
the PDK's netlist of the driver holding its output, the victim as one node and each aggressor a
ramp of its slew. The flop-driven ``_04075_`` was left out. The bound was above every simulated
peak, by 9 to 15%::

    victim     driver   bound mV  simulated mV  ratio
    net1644    INVx2       464.9         403.5   0.87
    _12550_    INVx1       464.1         394.6   0.85
    net1373    INVx1       452.0         390.9   0.86
    net12869   INVx1       437.5         375.1   0.86
    _12964_    INVx1       432.0         391.1   0.91

Delay
-----

Each level and the flat design were timed with every coupling capacitance counted twice for late
arrivals and not at all for early ones (``read_spef -max -coupling_reduction_factor 2`` and
``-min -coupling_reduction_factor 0``). The factor scales the coupling that the timer grounds: on
the lane's ``_11016_`` the wire capacitance was 0.1156 fF at factor 1, and 0.0523 and 0.1790 fF at
0 and 2, which is its 0.0634 fF of coupling taken away and doubled. At factor 1 the same runs give
sign-off's figures within 1 ps (lane setup +10.6 against +10.2 at SS, top hold +4.2 at FF, flat
setup +22.3 at SS as in the flat check).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - sign-off setup SS
     - sign-off hold FF
   * - lane, func
     - -51.2
     - -17.5
     - +120.3
     - -39.2
     - +10.2
     - +5.9
   * - lane, shift
     - +4248.4
     - -17.5
     - +4584.1
     - -39.2
     - +4300.7
     - +5.9
   * - top, func
     - -253.3
     - -174.4
     - +102.1
     - -118.1
     - +46.2
     - +4.2
   * - top, shift
     - +202.3
     - -174.4
     - +560.7
     - -118.0
     - +367.4
     - +4.2
   * - flat, func
     - -253.3
     - -162.3
     - +88.7
     - -107.8
     - +46.2 (top)
     - +4.2 (top)
   * - flat, shift
     - +202.3
     - -162.3
     - +560.7
     - -107.8
     - +367.4 (top)
     - +4.2 (top)

Slack in ps. The clock trees take most of the hold loss: their capture branches are late by the
doubled coupling while the launch branches and the port budgets' reference are early without it.
With each clock net's coupling grounded once as extracted (``make crosstalk-clock-share``), the
func figures become:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - lane
     - -20.4
     - +13.8
     - +136.8
     - -19.8
   * - top
     - -181.3
     - -27.1
     - +198.7
     - -22.8
   * - flat
     - -181.3
     - -18.2
     - +184.5
     - -15.3

The setup loss at the top is then the data's own. The worst path runs from
``u_load_stage.stage_1_data[444]`` to ``stage_2_data[444]`` down the spine through six repair
inverters, whose slews reach 280 ps with the coupling doubled.

Damaged inputs
--------------

``make check-crosstalk-damage`` gives the lane's ``net2919`` (a clock gate enable that passes by
7.4 mV at SS) three times its coupling in a copy of the lane's SPEF, and it puts a line that no
SPEF holds into another copy. The check must fail on both with the expected line::

    net2919: 564 coupling entries scaled by 3
      clock gate ENA                304  worst  -195.7 mV at ff on net2919
    FAIL crosstalk lane: 369 victim rows over their noise limit, worst net2919 at ff -195.7 mV
    FAIL crosstalk timing lane-func-ss: no result (status 1)
    the crosstalk check failed on both damaged extractions

Not checked
-----------

- Timing windows and the direction of each aggressor's edge are not used, so the bound is that of
  every neighbour switching together. The simulation shows the bound is close for that case, but
  not how often the case can happen.
- The victim is one node. Its wire resistance, which would lower the peak at the far receivers,
  is left out.
- The cross-level coupling is not in the timing runs, which read the SPEF files as they are.
- The register file macro's Liberty has a delay that does not change with load, so its outputs'
  holding resistance comes from its transition table (0.2 kohm).
- A glitch is judged against the DC margin of combinational inputs. A flop's internal nodes and the
  width of the glitch are not modelled.

Release 1.2
-----------

These are the figures of the first build of release 1.2, at ``e77256f``, before the glitch repair.
The check ran in ``make check-own-routed`` of release 1.2's ``make signoff`` (clean checkout of
``e77256f``), on sign-off's netlists, extraction and layouts of that run, and failed at all three
levels. The pins are now placed from the plan and the clock nets above the registers are on the
double-spacing rule. The coupling between the levels came to 40.6 fF in 13,360 pairs, 34.0 fF of it
from top M7 wires over the lanes, where release 1.1 had 23.7 fF with 7.6 fF over the lanes. Which
of the release's changes brought more of the top's M7 over the lanes was not traced.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, corner
     - victims
     - over the limit
     - worst margin (mV)
     - largest coupled share
     - over 30% coupled
     - release 1.1, over the limit
   * - lane, SS
     - 29,060
     - 175
     - -110.1
     - 77.1%
     - 4,235
     - 192
   * - lane, FF
     - 29,060
     - 157
     - -132.4
     - 76.2%
     - 3,740
     - 174
   * - top, SS
     - 40,176
     - 2,189
     - -197.3
     - 83.9%
     - 10,252
     - 2,443
   * - top, FF
     - 40,176
     - 2,321
     - -245.9
     - 83.3%
     - 9,626
     - 2,504
   * - flat, SS
     - 267,367
     - 3,603
     - -197.3
     - 83.9%
     - 42,916
     - 3,983
   * - flat, FF
     - 267,367
     - 3,589
     - -245.9
     - 83.3%
     - 38,340
     - 3,893

The worst flat victims at FF are the load stage's first-stage data flops' outputs and the spine's
repair inverters and buffers::

    victim     peak mV  margin   total fF  coupled  driver
    _04382_      479.2  -245.9      20.07    76.8%  u_load_stage.stage_1_data[441] (SDFHx1)
    _04384_      455.0  -221.7      17.13    71.9%  u_load_stage.stage_1_data[443] (SDFHx1)
    net13870     449.6  -216.3      22.38    81.9%  load_slew13929 (BUFx2)
    net11299     441.1  -207.8      19.43    81.8%  rebuffer4572 (BUFx2)
    _04366_      439.4  -206.1      16.38    75.3%  u_load_stage.stage_1_data[425] (SDFHx1)

Named classes, worst member in the flat design:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - class
     - members
     - worst margin
   * - asynchronous resets
     - 10
     - +164.7 mV at SS (``_21732_``)
   * - reset synchronizer inputs
     - 6
     - +167.9 mV at SS (``_10657_``)
   * - scan_en
     - 2,864
     - -2.0 mV at FF (``net13845``)
   * - clock gate enables (ENA)
     - 2,638
     - -48.8 mV at SS (``u_lane_0/_10199_``)
   * - clock gate test enables (SE)
     - 2,564
     - -2.0 mV at FF (``net13845``)
   * - clock nets
     - 26,762
     - +111.9 mV at SS (``_09873_``)
   * - lane inputs
     - 3,748
     - -125.2 mV at FF (``net243``)

Timed with every coupling doubled late and dropped early (slack in ps, sign-off's figure of the
same run beside it):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - sign-off setup SS
     - sign-off hold FF
   * - lane, func
     - -37.6
     - -5.7
     - +122.1
     - -26.5
     - +11.0
     - +5.1
   * - lane, shift
     - +4229.1
     - -5.7
     - +4574.8
     - -26.5
     - +4278.9
     - +5.1
   * - top, func
     - -185.0
     - -149.7
     - +104.0
     - -100.5
     - +38.9
     - +3.2
   * - top, shift
     - +61.9
     - -149.7
     - +497.1
     - -100.4
     - +285.8
     - +3.2
   * - flat, func
     - -203.5
     - -137.5
     - +87.7
     - -92.8
     - +38.9 (top)
     - +3.2 (top)
   * - flat, shift
     - +61.9
     - -137.5
     - +497.1
     - -92.8
     - +285.8 (top)
     - +3.2 (top)

Against release 1.1 the lane's setup loss fell from 61 to 49 ps and the top's hold loss at SS
from 184 to 165 ps. The clock rule lowered the clock nets' coupling, and the clock trees carry most
of the hold loss. Glitch rows over the limit fell by 7 to 10% at each level.

Attempts at the cause
---------------------

The release 1.2 layouts (pins from the plan, clock nets on the double-spacing rule) still fail the
check, with the figures of the Release 1.2 section below. We tried each fix that the analysis
points to at the top, where most victims lie, on trial builds of ``78ec345``. Each trial changed
one thing and laid both levels out again (``THREADS=4``). The figures below are the check's on
each trial's routed top before its ECO stage, since three of the four trials stopped there, beside
the same figures for the release layout at that stage. Glitch rows count the top's victims over the
limit, and slack is the top's in the functional mode with the coupling doubled late and dropped
early.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - trial
     - over the limit, FF and SS
     - worst margin (mV)
     - worst lane input (mV)
     - setup SS (ps)
     - hold SS and FF (ps)
     - flow
   * - release layout, route stage
     - 2,327 and 2,194
     - -245.9
     - -124.2
     - -186.3
     - -150.4, -100.8
     - ECO passes, +33.7 and +2.4 ps
   * - the router's crosstalk cures on, at both levels
     - 3,218 and 3,303
     - -189.3
     - -78.5
     - -214.4
     - -122.2, -85.6
     - ECO stops at a lane budget
   * - nets over 40 um at twice the spacing, top only
     - 1,145 and 957
     - -194.5
     - -49.0
     - -97.6
     - -131.1, -88.6
     - ECO stops at a lane budget
   * - inverter and buffer drivers of nets over 40 um at size 4
     - 1,698 and 1,519
     - -204.9
     - -100.3
     - -177.1
     - -168.2, -115.0
     - ECO stops at a lane budget

* **The router's crosstalk cures**, turned on again at both levels as in release 1.0, since the
  lanes' inputs were the one named class over its limit at the top. The cures inserted 7,835
  buffers in 6,804 nets at the top's global route and none in the lane. They took the worst lane
  input from -124.2 to -78.5 mV, but the new buffered nets brought 7,400 more victims and 900 more
  of them over the limit, and the top's setup after global route repair fell to -101.9 ps on the
  plain extraction (global route overflow 479 tracks, against 88). The ECO stage began at
  -48.8 ps and stopped on lane 7's ``alu_op_ready``, 502.1 ps outside against its 500 ps maximum.
* **Twice the spacing** (a rule at each layer's width and twice its spacing, as the clock nets
  have) on every signal net whose pins span over 40 um. In the lane these were 1,752 nets, and the
  router left 8,404 faults, so the lane kept its routes. At the top the 5,353 nets routed without
  a fault after a global route that kept 136 tracks of overflow, and the victims over the limit
  halved. Setup after global route repair was -43.9 ps, and the ECO stage began at +20.2 and
  -9.2 ps and stopped on lane 4's ``fma_op_a[10]``, 575.7 ps outside against 525 ps. A
  follow-up on that layout let the ECO stage swap the path's delay cells for plain buffers: lane
  4's ``fma_op_a[10]`` came to 534.9 ps. Sizing the port buffer as well let that port pass, and the
  stage stopped on ``fma_op_a[36]`` at 536.6 ps (595.2 ps before the sizing). Why these pipe
  outputs take so long outside the lane on the spaced layout was not traced, and the follow-up's
  changes were not kept.
* **Stronger drivers**: 3,374 inverters and buffers of size 1 to 3 at the top and 492 in the lane
  that drive nets over 40 um, swapped for size 4 of their kind before global routing. The top's
  victims over the limit fell by a quarter, while the lane's rose from 157 to 195 at FF. The
  top's ECO stage stopped on lane 7's ``fma_op_ready``, 515.2 ps outside against 500 ps.
* **A repair round on the crosstalk view** in both ECO stages (``crosstalk_repair.rst``) took the
  top's setup on the check from -185.0 to -101.3 ps and, with the clock nets' coupling counted
  once, to +11.2 ps, but hold stayed negative at the top's ``uop_data`` inputs and the glitch rows
  hardly moved. A clean build with it stopped at the top's ECO stage on a lane budget as well.

Each trial that stopped did so at the lane budgets' maxima on pipe ports, where delay cells added
after global route left no cell that sizing may change. The spacing trial gave the largest gain on
both parts of the check, and the lane's routing could not take it. None of the four brings the
check near a pass. A bound that lets every neighbour switch against a quiet net at once
approaches the supply times the coupled share when the driver is weak, and the long runs of both
levels keep 70 to 84% of their capacitance to neighbours. The check stays failed in
``signoff/pending``, with the release layouts' figures. A fifth attempt, the glitch repair that the
flow now keeps, sizes the victims' drivers on the check's own bound (``glitch_repair.rst``).

Release 1.2 with the glitch repair
----------------------------------

The glitch repair (``glitch_repair.rst``) sizes and buffers, between the route and the ECO stage
of the top, the drivers of the top's nets over their limit. The lane is that of the first build,
byte for byte. The check ran in ``make check-own-routed`` of ``make signoff`` from a clean
checkout of ``91fd4e6``, on that run's netlists, extraction and layouts, and failed at all three
levels. The coupling between the levels came to 41.5 fF in 13,449 pairs, 34.6 fF of it from top
M7 wires over the lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, corner
     - victims
     - over the limit
     - worst margin (mV)
     - largest coupled share
     - over 30% coupled
     - first build of 1.2, over the limit
   * - lane, SS
     - 29,060
     - 175
     - -110.1
     - 77.1%
     - 4,234
     - 175
   * - lane, FF
     - 29,060
     - 157
     - -132.4
     - 76.2%
     - 3,739
     - 157
   * - top, SS
     - 40,292
     - 875
     - -210.3
     - 83.8%
     - 10,229
     - 2,189
   * - top, FF
     - 40,292
     - 1,119
     - -259.9
     - 83.4%
     - 9,625
     - 2,321
   * - flat, SS
     - 267,483
     - 2,289
     - -210.3
     - 83.8%
     - 42,907
     - 3,603
   * - flat, FF
     - 267,483
     - 2,383
     - -259.9
     - 83.4%
     - 38,337
     - 3,589

The worst flat victims at FF are now all outputs of the load stage's first-stage flops, which the
repair leaves at their size (see Glitch repair in the flow)::

    victim     peak mV  margin   total fF  coupled  driver
    _04196_      493.2  -259.9      21.97    72.5%  u_load_stage.stage_1_data[316] (SDFHx1)
    _04331_      482.0  -248.7      17.63    72.8%  u_load_stage.stage_1_data[390] (SDFHx1)
    _04342_      464.1  -230.8      19.69    70.9%  u_load_stage.stage_1_data[401] (SDFHx1)
    _04366_      449.0  -215.7      15.62    73.7%  u_load_stage.stage_1_data[425] (SDFHx1)
    _04183_      447.6  -214.3      19.53    68.5%  u_load_stage.stage_1_data[303] (SDFHx1)

Named classes, worst member in the flat design:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - class
     - members
     - worst margin
   * - asynchronous resets
     - 10
     - +164.7 mV at SS (``_21732_``)
   * - reset synchronizer inputs
     - 6
     - +166.2 mV at SS (``_10657_``)
   * - scan_en
     - 2,868
     - -9.4 mV at FF (``net13838``)
   * - clock gate enables (ENA)
     - 2,638
     - -48.8 mV at SS (``u_lane_0/_10199_``, inside the lane)
   * - clock gate test enables (SE)
     - 2,568
     - -9.4 mV at FF (``net13838``)
   * - clock nets
     - 26,762
     - +118.0 mV at SS (``_09873_``)
   * - lane inputs
     - 3,748
     - -34.8 mV at FF (``_10986_``), from -125.2 mV

Timed with every coupling doubled late and dropped early (slack in ps, sign-off's figure of the
same run beside it):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level, mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - sign-off setup SS
     - sign-off hold FF
   * - lane, func
     - -37.6
     - -5.7
     - +122.1
     - -26.5
     - +11.0
     - +5.1
   * - lane, shift
     - +4229.1
     - -5.7
     - +4574.8
     - -26.5
     - +4278.9
     - +5.1
   * - top, func
     - -106.9
     - -145.6
     - +126.2
     - -98.1
     - +44.9
     - +3.5
   * - top, shift
     - +173.7
     - -145.6
     - +540.6
     - -98.1
     - +347.2
     - +3.5
   * - flat, func
     - -124.7
     - -130.7
     - +109.9
     - -90.1
     - +44.9 (top)
     - +3.5 (top)
   * - flat, shift
     - +173.7
     - -130.7
     - +540.6
     - -90.0
     - +347.2 (top)
     - +3.5 (top)

Against the first build the top's setup loss on the check fell from 224 to 152 ps and the flat
design's from 242 to 170 ps, since the sized drivers take their doubled coupling faster. Hold with
the coupling dropped early lost about as much as before, most of it in the clock trees.
