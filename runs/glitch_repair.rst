Glitch repair in the flow
========================

The crosstalk check (Crosstalk) bounds the glitch on every quiet net from its driver's holding
resistance, its coupled and grounded capacitance and its neighbours' slews. The first build of
release 1.2 (``e77256f``) had 157 lane victims, 2,321 top victims and 3,589 flat victims over the
receivers' noise margin at FF. Most of the top's victims are the spine's long nets behind x1 and
x2 inverters and buffers, 70 to 84% of whose capacitance is coupled. The bound falls with the
holding resistance, so a stronger driver is a fix at the cause that costs no routing resources,
which the spacing trial of Crosstalk showed the lane does not have. This record is the fifth
attempt at the check's causes, after the four of Crosstalk (section Attempts at the cause), and
the first that the flow keeps. Release 1.2 runs it at the top only.

The repair
----------

The step runs between the route and the ECO stage (``flow/glitch.mk``):

- The routed level is extracted as sign-off extracts it (``flow/lib/signoff_extract.tcl`` in
  OpenROAD), and timed at SS and FF in both modes with the check's own timing script
  (``scripts/crosstalk_timing.tcl``, coupling twice late and none early) for every driver's
  fastest slew, so that the bound is the check's own on the level's own wires.
- ``scripts/crosstalk.py repair`` takes every net over its limit at either corner and tries the
  stronger sizes of its driver's kind at the same threshold, smallest first, up to the first that
  holds a margin of 10 mV at both corners, or else the one that lowers the bound most. Delay cells
  (the ``xp`` sizes), ports, the lane block, latches, clock gates and the cells that the flow holds
  (``route.held``: port buffers, the trunk, the budget pads) keep their drivers. A register takes
  only a size whose clock pin capacitance is within 5% of its own at both corners (``SDFHx2`` and
  ``SDFHx3`` for ``SDFHx1``), so that the balanced trees keep their load.
- A stronger driver gives its neighbours sharper edges. Each further round therefore times the
  netlist with the sizes so far (``scripts/crosstalk.py sized-netlist``) and sizes again. There are
  three rounds. In the last, a net whose driver has no size that holds the margin (NAND2x2, AO32x2
  and the like are the largest of their kind) gets a buffer of the driver's threshold at its
  driver, the smallest that holds the margin. So does a net behind an input port's buffer, which
  keeps its size for the budgets. Registers get no buffer.
- Behind the rounds, the routed level with their sizes is timed at SS with the coupling doubled late
  and its setup repaired by sizing alone, aiming at the check's limit
  (``flow/lib/crosstalk_sizing.tcl``, run record "The trunk's spacing and the crosstalk figures of
  release 1.5"). Its rows follow the rounds' rows.
- The top's ECO stage applies the rows of all rounds in order (``flow/lib/glitch_repair.tcl``)
  once the trunk is balanced and ahead of the lane budgets, marks the sized cells so that later
  repairs keep them, and repairs slew and load behind them. A row whose cell is not the master it
  names stops the stage (``FLW-0101``).

Two repairs came with it, both from the trials below. The trees of the ports under case analysis
(the scan enable and the test mode) are repaired for slew and load with the case analysis lifted,
and the top repairs slew, load and hold once more on sign-off's extraction of its routed result
and routes what changed again. The maximum repair of the lane budgets may swap a delay cell for a
shorter one or a plain buffer and size a port buffer, each only while the pin keeps its minimum,
and the port buffer is held again afterwards. That is the change that the spacing trial of
Crosstalk needed and did not have.

``make check-glitch-sizes`` (in ``make ci``) puts one round's sizes into a small netlist and is
seen to stop on a size row that names the wrong master, an instance that the netlist lacks and a
short row.

Results
-------

The check ran on each build's final layouts with each level extracted as sign-off extracts it.
For the trials that was the command line of Crosstalk pointed at the trial's files, and for the
two clean builds ``make check-own-routed`` of their ``make signoff``. Victims over the limit at FF
and SS:

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - build
     - lane
     - top
     - flat
     - worst margin
   * - release 1.2, first build (``e77256f``)
     - 157 and 175
     - 2,321 and 2,189
     - 3,589 and 3,603
     - -245.9 mV
   * - trial, both levels, one round
     - 94 and 111
     - 1,237 and 982
     - not run
     - -178.6 mV (top)
   * - trial, both levels, three rounds
     - 69 and 76
     - 1,062 and 756
     - 1,612 and 1,368
     - -174.6 mV
   * - clean build of ``dad778d``, both levels (sign-off failed, below)
     - 69 and 76
     - 1,073 and 771
     - 1,622 and 1,386
     - -206.5 mV
   * - release 1.2, ``91fd4e6``, top only, registers kept
     - 157 and 175
     - 1,119 and 875
     - 2,383 and 2,289
     - -259.9 mV

Timed with every coupling doubled late and dropped early, functional mode, slack in ps, and the
flow's own slack of the top's final stage:

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - build
     - lane setup SS, hold FF
     - top setup SS, hold SS
     - flat setup SS, hold SS
     - flow, top setup and hold
   * - release 1.2, first build
     - -37.6, -26.5
     - -185.0, -149.7
     - -203.5, -137.5
     - +33.7, +2.4
   * - trial, both levels, one round
     - -38.3, -26.2
     - -132.9, -144.8
     - not run
     - +34.4, +4.4
   * - trial, both levels, three rounds
     - -36.4, -26.2
     - -152.3, -168.4
     - -160.7, -174.1
     - +35.3, +0.4
   * - clean build of ``dad778d``
     - -36.4, -26.2
     - -146.3, -170.1
     - -151.5, -172.8
     - +34.7, +0.7
   * - release 1.2, ``91fd4e6``
     - -37.6, -26.5
     - -106.9, -145.6
     - -124.7, -130.7
     - +40.9, +4.7

On the release the top's ECO stage sized 2,412 drivers and buffered 88 nets, and its round on
sign-off's extraction routed 46 nets again. The top's victims over the limit fell by half and the
top's setup loss on the check by 78 ps. The lanes' inputs, the one class that the analysis had over
its limit, came from -125.2 to -34.8 mV. The worst victims are now the outputs of the load stage's
first-stage flops (``SDFHx1``, up to -259.9 mV), which the repair leaves at their size, and the lane
keeps its 157 victims.

The trials ran on ``408f389`` with the repair added, in folders that started from a copy of an
earlier build. The last trial's DEF files equal those of the clean build of ``dad778d`` byte for
byte, and the release's lane equals that of the first build byte for byte.

Sign-off on the way
-------------------

- **Slew of the scan enable's tree.** On the three-round trial, sign-off's electrical group failed
  on 12 pins over the 320 ps slew limit at SS, all loads of the scan enable's ``net2``, which the
  trial's route stage drove by a ``BUFx2`` across some 150 um to nine ``BUFx12f`` (372.4 ps at
  ``rebuffer3/A``). The router's timer read 167 ps there even on sign-off's own extraction: with
  ``scan_en`` held at 0 by case analysis it carries no slew through the tree (``rebuffer2/Y``
  reads 0 ps), and with the case analysis lifted it reads 373.3 ps, as sign-off does. No repair of
  the flow had ever looked at these trees, and release 1.2's first build passed because its route
  stage happened to drive ``net2`` by a ``BUFx12f``. Lifting the case analysis for one slew and
  load repair fixed it.
- **Slew on the router's own extraction.** Sign-off then found ``rebuffer12794/A`` at 346.7 ps,
  behind a ``BUFx10`` that the first round had sized to ``BUFx24``. The router read that net at
  273.6 ps on its own extraction of the final layout and at 346.8 ps on sign-off's, whose cuts have
  resistance. The top's ECO stage now also extracts its routed result as sign-off does and repairs
  slew, load and hold on it. A first form of that round, with the case analysis in place and no
  hold repair, left ``net2`` as it was and took sign-off's hold at TT to -2.1 ps. With both, the
  trial passed sign-off's slack and electrical groups (setup +32.1 ps, hold +2.5 ps).
- **Port registers' clock spread.** The clean build of ``dad778d`` passed sign-off at the lane and
  failed it at the top on one item: the top's port registers were 63.4 ps from the reference
  against at most 52.1 ps (23 of 1,117 over, ``u_link.link_data[1]``). The top synthesizes on the
  lane's Liberty views, so the lane's repair gave a different top from synthesis on, and its
  registers' mean clock arrival came out 18 ps later (0.5479 against 0.5296 ns at SS) while the
  port registers' stayed (0.4845 against 0.4895 ns). The check's trial had run sign-off's slack
  and electrical groups only. Release 1.2 therefore repairs the top alone, so that the lane, its
  views and the top up to its route stay those of the first build, and keeps registers, latches
  and clock gates at their size, since their clock pins load the balanced trees. On that build
  ``signoff run`` of the slack, electrical and clocks groups passed before the clean run (setup
  +44.9 ps, hold +3.5 ps).

Why the top keeps half its victims
----------------------------------

On the three-round trial the route stage's extraction left the top with 236 victims over the
limit, and about 110 of those got a buffer that the next timing did not see. The check on the
final layout found 1,062. The difference is the ECO stage's routing: every net whose cell changed
is routed again, some 5,000 nets at the top, and the new routes run beside other nets than the old
ones. ``net3256``, driven by a size-1 inverter that no round touched, had 8.58 fF with 37% coupled
on the route stage's extraction and a margin of +29.8 mV. After the ECO stage it had 11.62 fF with
67% coupled, most of it to a rerouted neighbour with a 10.8 ps edge, and a margin of -174.6 mV.
``_14494_``, whose inverter the first round sized, was to reach +46.8 mV and read -156.2 mV. A
repair that sizes on the layout before the ECO stage cannot see the wires that the stage lays. The
lane, whose ECO stage reroutes far fewer nets, kept its prediction far better on the trial (69
left at FF of 271).

Other attempts
--------------

- **Twice the spacing after the global route's repair.** The spacing trial of Crosstalk stopped
  at a lane budget because hold repair at global route, which saw the spaced nets' longer routes,
  added 1,630 delay cells. Here the 5,394 top nets whose pins span over 40 um took the rule after
  the global route's repair and were routed globally again before the detailed route. The global
  route kept 1,029 tracks of overflow, the detailed route finished without a fault, and the ECO
  stage held every lane budget. Its detailed route of the changed nets, however, began with over
  600,000 violations and had cleared 39% of its work after ten minutes, so the run was stopped and
  the check never ran on it.
- **Coupling by timing windows.** The delay part may count coupling by timing windows where the
  timer gives them. The router's timer can count coupling by windows in its own mode for foretelling
  sign-off. On the first build's sign-off netlists and extraction at factor 1 it read the lane's
  setup at SS -79.9 ps and the top's -182.8 ps, against -37.6 and -185.0 ps with every coupling
  doubled, and hold at FF -39.5 and -53.2 ps, because that mode adds other terms to the coupling. It
  gives no relief, and the check keeps the doubled coupling. The lines are in
  ``tools/logs/crosstalk_windows.log``.

Not checked
-----------

- The repair reads the top's own extraction, without the coupling to the lanes that the check adds
  from the two layouts.
- The buffers of the last round are not timed again before the ECO stage, so their sharper edges
  are not in the last round's bounds.
- Three rounds were chosen from the first trial, where the top's count fell from 2,289 to 1,104 to
  420 victims on the route stage's extraction. More rounds were not tried.
- The lane is not repaired, since its views feed the top's synthesis. A lane repair that keeps the
  top's port registers within sign-off's spread was not found.
- Of the delay part of the check, only setup at the top is repaired here, by sizing on the route
  stage's layout. Hold with the coupling dropped early loses most in the clock trees.
