Lane 7's clock and the lane budgets at the top
==============================================

The own budget check times the eight lanes flat in the top and holds every lane port to the lane's
budgets in both modes at SS and FF. Release 1.2 met them in every context. Release 1.3
(``3596487``) missed them at SS at lane 7, while sign-off passed at both levels and flat timing
passed.

Failure
-------

The own checks of the clean build of ``3596487``::

    FAIL lane budgets at ss, mode func: 2 of 96 rows over budget, 0 unread, worst margin -12.0 ps (u_lane_7 pipe input min)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +6.1 ps (u_lane_7 pipe input min)
    FAIL lane budgets at ss, mode shift: 1 of 96 rows over budget, 0 unread, worst margin -12.0 ps (u_lane_7 pipe input min)

Lane 7's pipe inputs arrived 62.0 ps before its mean clock against a minimum of -50 ps, and its
operand outputs left 531.8 ps after it against a maximum of 525 ps. The budget check put lane 7's
clock pin at 348.0 ps and its mean register arrival at 593.4 ps at SS, lane 6's at 329.2 and
570.1 ps, and those of lanes 0 to 5 at 312.0 to 314.0 and 547.4 to 549.4 ps.

Causes
------

**The leaf route.** Lanes 6 and 7 hang on one leaf net of pair 3's tap,
``clknet_leaf_0_clock_tap_3_out``, whose ``BUFx8`` stands in the middle of the spine. Its route went
from the buffer down the spine on M7 to y = 8 um near the die's bottom edge, along M6 and up over
lane 7's edge on M7 to the pin at y = 73 um, about 130 um more than the straight way. Release 1.2's
final DEF has the same route. The detour was made by the global router. Read back from the global
route stage's database, the net's guides go down on M5 to the gcell row at y = 6.84 um, across on
M6 and up on M7 in the gcell column over lane 7's edge (x = 167.01 to 167.58 um), while the leaves
of the other pairs have one guide row on M4 from pin to pin. A lane clock pin lies on the lane's
edge, and the router counts only a track or so into the pin's gcell, shared with the lane's other
pins there: its congestion report lists the gcell beside lane 1's clock pin at a capacity of 1
with 3 wires, on pair 0's leaf. Rerouted incrementally after resizing its driver to ``BUFx12f``,
the net took the same way.

**The budget repair's count.** The top's ECO stage holds each lane port to its budget before the
last route, counting the lane's mean clock as the pin's arrival plus the insertion of the lane's
views. The views are timed with no slew at the clock port, and gave 229.4 ps at SS. Behind a real
pin the lane's tree is slower: the check's figures above give 235.4 ps behind the pins of lanes 0
to 5 (28 ps slew), 240.9 ps behind lane 6's and 245.4 ps behind lane 7's (99 ps slew). The repair
therefore saw lane 7's inputs about 16 ps later than the check, put none of its 232 delay cells
there, and saw its outputs' maximum as met.

Fix
---

- The lane's views stage also writes the lane's mean clock arrival at the registers for 17 slews
  at the clock port, 0 to 320 ps, at each corner (``vrf_lane_slow.insertion_slew`` and the
  others, in place of the one figure that the repair read before). The top's budget repair reads
  the early and late slew at each lane pin and takes the mean of the table at both.
- The global route stage gives a net that feeds only block clock pins, all in one row of gcells,
  and whose guides stray more than four gcells beyond the box of its pins, straight guides: its
  driver's gcell, a column on M5 to the pins' row and that row on M4, the pins' layer. It does so
  after the first global route, so that the repairs there see the straight net, and again after
  the incremental route that ends the stage, which had taken the net the long way once more. The
  top's setup names the two layers; the lane's does not, and its layout is unchanged.

Trials
------

Both trials start from the route stage's databases of the clean build of ``3596487`` and run the
ECO stage and GDS again, then sign-off's slack, electrical and clocks groups and the own budget
check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial
     - result
   * - the repair's table alone, the route as before
     - the repair reads 236.3 to 236.5 ps behind lanes 0 to 5 and 246.4 ps behind lane 7 at SS,
       puts 206 delay cells and sizes nothing; sign-off's three groups pass; the budget check
       fails at SS in the functional mode with lane 7's pipe inputs 4.6 ps over their maximum
       (``alu_res_data[32]``) and its operand outputs 3.4 ps over theirs (``alu_op_b[8]``), its
       inputs' minimum now met by 8.4 ps; shift at SS passes (+4.2 ps) and FF passes in both
       modes (+7.0 ps)
   * - the table and straight guides for the leaf (given in the route stage)
     - the leaf routes straight on M6 at y = 73.36 um; the repair reads lanes 6 and 7's pins at
       319.6 ps with a 30 to 35 ps slew at SS (lanes 0 to 5: 308.4 to 311.3 ps, 24 to 28 ps) and
       237.9 ps behind them; it puts 126 delay cells and, for lane 7's inputs' maximum, sizes to
       plain buffers 13 delay cells that the global route stage's hold repair had put there; the
       budget check passes at SS and FF in both modes, worst margin +2.2 ps (lane 7's pipe inputs'
       maximum at SS); sign-off's slack, electrical and clocks groups pass
   * - the same with the guides given in the global route stage (the flow's form)
     - the same route stage and final DEF, byte for byte

Release build
-------------

``make signoff`` from a clean checkout of ``25c9725`` built the lane to the same final DEF as
release 1.3 and the top to the same final DEF as the last trial, byte for byte. The own budget
check on its sign-off netlists and extraction::

    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +2.2 ps (u_lane_7 pipe input max)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +6.1 ps (u_lane_6 spine output min)
    PASS lane budgets at ss, mode shift: 96 rows within budget, worst margin +2.2 ps (u_lane_6 spine output min)
    PASS lane budgets at ff, mode shift: 48 rows within budget, worst margin +6.1 ps (u_lane_6 spine output min)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS, budget check
     - release 1.3
     - this build
   * - clock pins of lanes 0 to 5, 6, 7 (ps)
     - 312.0 to 314.0, 329.2, 348.0
     - 308.4 to 310.1, 319.6, 319.6
   * - mean register arrival of lanes 0 to 5, 6, 7 (ps)
     - 547.4 to 549.4, 570.1, 593.4
     - 543.7 to 545.5, 556.4, 556.4
   * - lane 7's pipe inputs, minimum (budget -50 ps)
     - -62.0 ps
     - -34.4 ps
   * - lane 7's pipe inputs, maximum (budget 500 ps)
     - 487.4 ps
     - 497.8 ps
   * - lane 7's operand outputs, maximum (budget 525 ps)
     - 531.8 ps
     - 496.1 ps
   * - delay cells of the budget repair
     - 232
     - 126
   * - placed cells without taps, top and core
     - 35,443 and 256,627
     - 35,326 and 256,510

Sign-off's top figures moved with the new layout: setup +28.7 ps (+33.8 ps on 1.3), hold +1.4 ps
at FF (+3.2 ps), port register skew 18.3 ps (18.0 ps). The worst setup path is lane 7's
``alu_op_ready`` input, whose delay cell the budget repair sized to a plain buffer.

Crosstalk
---------

The crosstalk check still fails, as on release 1.3, and some of its figures came out worse:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - own crosstalk check, flat
     - release 1.3
     - this build
   * - victims over the noise margin, FF and SS
     - 2,490 and 2,314
     - 2,477 and 2,339
   * - worst victim at FF
     - -269.1 mV
     - -274.7 mV
   * - coupling doubled late and dropped early: setup at SS, hold at SS and FF
     - -104.2, -147.4 and -109.4 ps
     - -117.4, -192.3 and -119.2 ps

The budget repair's new count put 106 fewer delay cells next to the lane pins, and the ECO stage
routes again every net whose pins changed, so many nets away from pair 3 have new neighbours. The
worst victim is now ``_03980_``, the output of the load stage's first-stage flop
``stage_1_data[161]``: the flop drives 22.1 fF, 75% of it coupled, itself, where on release 1.3 a
slew buffer of the ECO stage had taken the long run over and left the flop 2 fF. Registers keep
their driver in the glitch repair. The worst hold path with the coupling doubled is the same as on
release 1.3 (``uop_data[29]`` to ``u_link.link_data[29]``). On this build its input delay counts
from ``u_store_stage.head[101]``, the register that sign-off's mean arrival names, whose early clock
with the coupling dropped comes 28.6 ps before that of release 1.3's reference, and the ECO
stage's hold repair, which on release 1.3 put a 19.9 ps delay cell on that input, found none
needed on this layout. Neither was changed here.
