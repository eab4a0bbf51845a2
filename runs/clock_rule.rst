Clock routing rule
==================

The clock nets above the registers of both levels now run at twice each layer's spacing on a
rule of their own, ``clock_double_space``. Lane floorplan, Clock routing rule, gives the rule,
the nets it covers and why it was chosen. Here are the trials and the figures of release 1.1's
build beside those of a build with the rule (``131fb31`` with the clock rule, ``make lane-layout``
and then ``make top-eco top-gds top-views``, ``THREADS=4``).

Double width did not take
-------------------------

The first rule was double width and spacing on every layer. The lane routed with no marker, and
the coupling of its clock nets on sign-off's extraction hardly moved (the macro branch from 47%
to 35% of its capacitance, the tree above the leaves from 33% to 38%). No layer's table of
widths holds the doubled width, so the router drew those wires at the least width and without the
extra spacing, marked them as taper and said so in a warning of its log. That was 4,298 um of
the 4,307 um of ruled wire. The DEF shows ``TAPER`` on every segment of the ruled nets::

    - macro_clock_root_out ( macro_clock_root Y ) ( macro_clock_bank_0 A ) ( macro_clock_bank_1 A ) + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED M4 TAPER ( 30540 99708 ) RECT ( 11 -12 61 12 )
      ...
      NEW M6 TAPER ( 1932 65552 ) ( 30540 * )

ASAP7's technology LEF allows 18 nm and then 90 nm on M2 and M3, 24 and 120 nm on M4 and M5 and
32 and 160 nm on M6 and M7, so no rule can widen a clock wire by less than five times. The rule
keeps the layer's width and doubles the spacing, which is the form of the tree builder's own
rule in release 1.1. With it, 193 um of the lane's 4,311 um of ruled wire and 267 um of the top's
8,184 um are written as taper, all of it at pins.

A check (``scripts/clock_rule.py``) now ends each ECO stage. It walks the clock network of the
final DEF from the clock ports through buffers, inverters and clock gates, and fails if a net
that drives no register lacks the rule, if the rule is missing, or if more than 10% of the
ruled wire is written as taper. It failed on release 1.1's lane DEF (the rule missing, and 6 of
327 nets on the tree builder's rule when that rule was named), on the top's (274 of 1,159 nets
on one of the tree builder's two rules, the trunk on none), on a copy of the new lane DEF with
``TAPER`` added to every segment (4,311 of 4,311 um), and on an empty file.

Four times the spacing on the trunk
-----------------------------------

After double spacing the trunk still had 30% of its capacitance to other nets, while M7 has
room. A trial gave the trunk's ten nets and the tap nets four times the spacing and left the rest
at double. The trunk's coupled capacitance fell from 35.3 to 19.1 fF, but about 30 um of the
upper branch moved off M7 onto M3 to M6, the ECO stage's balance left the taps 6.7 ps apart at
SS and 6.5 ps at FF on sign-off's extraction, the global route ended with 23 tracks of overflow,
and the top's final hold fell to +1.6 ps. Double spacing was kept. Release 1.5 gives the trunk's
nets from the root to the branches four times the spacing, with the taps left at double, for the
crosstalk check's clock spread (``runs/trunk_spacing.rst``).

Before and after
----------------

Release 1.1 is read from its clean build. Taps are on sign-off's extraction (the top's
``final.taps.rpt``, made for release 1.1 by the same script on its final DEF). Insertion is the
mean register clock arrival that the views write. Arrival spreads are over the registers'
clock pins on the ECO stage's own extraction. Coupling is from OpenROAD's extraction with the
platform's via resistances, which gave release 1.1's lane SPEF byte for byte apart from its
date.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - clock rule
   * - tap spread at the top, SS
     - 1.7 ps (292.5 to 294.1)
     - 0.4 ps (282.1 to 282.5)
   * - tap spread at the top, FF
     - 0.6 ps (192.1 to 192.7)
     - 0.6 ps (183.9 to 184.4)
   * - lane insertion, SS / FF
     - 238.44 / 141.95 ps
     - 238.68 / 142.13 ps
   * - top insertion, SS / FF
     - 535.70 / 335.01 ps
     - 508.30 / 320.69 ps
   * - lane clock pins at the top, SS
     - 327.1 to 331.5 ps
     - 319.8 to 324.1 ps
   * - lane clock pins at the top, FF
     - 208.8 to 211.2 ps
     - 203.9 to 207.3 ps
   * - lane register arrival spread, SS / FF
     - 22.4 / 15.7 ps
     - 23.6 / 15.7 ps
   * - top register arrival spread, SS / FF
     - 73.6 / 38.4 ps
     - 87.1 / 46.6 ps
   * - lane ECO stage, setup at SS / hold at FF
     - +7.2 / +6.2 ps
     - +10.9 / +6.2 ps
   * - top ECO stage, setup at SS / hold at FF
     - +44.5 / +3.2 ps
     - +46.8 / +2.7 ps
   * - lane nets above the registers (327), coupled of total C
     - 223.2 of 578.0 fF (38.6%)
     - 169.9 of 553.7 fF (30.7%)
   * - top trunk and port net (10), coupled of total C
     - 60.8 of 132.3 fF (45.9%)
     - 35.3 of 117.2 fF (30.1%)
   * - top taps and trees above the registers, coupled of total C
     - 247.6 of 1,001.6 fF (24.7%), 1,149 nets
     - 242.2 of 974.3 fF (24.9%), 1,111 nets
   * - lane clock wire above the registers, vias
     - 4,256 um, 4,896
     - 4,318 um, 5,093
   * - lane clock wire, all 1,396 nets
     - 15,381 um
     - 15,451 um
   * - top clock wire, all nets
     - 18,053 um
     - 17,818 um
   * - lane wire and vias
     - 282,667 um, 356,847
     - 283,329 um, 359,456
   * - top wire and vias
     - 648,686 um, 406,882
     - 650,878 um, 402,442
   * - lane global route demand, first overflow, final overflow
     - 30.63%, 7,191, 2 tracks
     - 31.41%, 8,564, 1 track
   * - top global route demand, first overflow, final overflow
     - 14.87%, 56,677, 11 tracks
     - 14.96%, 54,696, 7 tracks
   * - router markers, lane and top
     - 0 and 0
     - 0 and 0
   * - layout check after the route, lane and top
     - 0 and 4
     - 0 and 4
   * - detailed route, lane and top
     - 7 s and 10 s
     - 7 s and 10 s

The top's four faults after the route are the same in both builds: corner spacing and
end-of-line keep-out of VDD against an obstruction on M2 at y = 290.5 um, beside the monitor.
The router's own marker report is empty in both.

The lane is otherwise unchanged up to the tree: its placed DEF equals release 1.1's, and the tree
builder built the same tree (205.1 to 224.9 ps, 19.9 ps of skew, 294 buffers). The lane's
registers move by a quarter of a ps at both corners. The top's taps come 11 ps earlier at SS and
8 ps at FF, with 15 fF less on the trunk, and the ECO stage balanced them to 0.4 ps.

Lane power
----------

The lane's ECO stage gives slack beyond the margin back for power ahead of its repairs. On this
route that step would have left 7.0 ps of setup against the 10 ps margin, and it was taken back
whole. The lane therefore keeps 65 um2 more cells than release 1.1 (9,759 against 9,694 um2),
and the 0.04 mW that the step saved in release 1.1 (43.82 to 43.78 mW) is likely lost, which
would put the lane above release 1.0's 43.81 mW. With setup repaired ahead of the step, or with
half the step, it was taken back the same way. The run whose double-width rule the router drew
at the default rule kept the step (9,694 um2), so the clock rule's route is the likely cause.

On the release 1.2 build, with the pin plan as well, the step was kept (2,042 cells resized, 971
of them down and 884 to another threshold), and sign-off's power at full load came to 43.85 mW
against 43.78 mW in release 1.1 and 43.81 mW in release 1.0, with 5,103.83 um2 of cell area
against 5,084.26. Which of the two changes costs the 0.07 mW was not traced.

Not checked
-----------

* The power at full load was not measured on this build.

* Sign-off was not run on this build, so the slack, electrical and own-check figures of sign-off
  are those of release 1.1. The top's final hold is 0.5 ps below release 1.1's in the flow.
* The top's spine registers spread 14 ps more at SS than in release 1.1. The top was synthesized
  again on the new lane view, and its trees below the taps were already on a double-spaced rule
  before, so the spread is not put down to the rule. Its cause was not traced.
* The coupling figures are the extractor's coupling capacitance. No noise or crosstalk delay was
  analysed, since the timer of the flow does not.
* Each level's figures are of one build. The run with the double-width rule, which the router
  drew at the default rule, ended the lane at +10.1 ps of setup against release 1.1's +7.2, so
  changes of a few ps in the table may be routing detail rather than the rule.
