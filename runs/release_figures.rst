Release figures 1.0 to 1.2
==========================

The README gives release 1.5's figures beside release 1.4's. This table keeps release 1.0's
beside 1.1's, as the README gave them at release 1.1 (commit ``2cd1c41``). Each figure comes from the
runs of its release, recorded in ``runs/signoff.csv`` at that release, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - target
     - limit
     - lane, 1.0
     - lane, 1.1
     - top, 1.0
     - top, 1.1
   * - setup slack at SS, 960 MHz, 5% OCV, 30 ps uncertainty
     - at least 0
     - +13.1 ps
     - +10.2 ps
     - +23.2 ps
     - +46.2 ps
   * - hold slack at FF, 8 ps uncertainty
     - at least 0
     - +5.1 ps
     - +5.9 ps
     - +3.1 ps
     - +4.2 ps
   * - shift mode at 100 MHz, setup at SS and hold at FF
     - at least 0
     - +4.32 ns, +5.1 ps
     - +4.30 ns, +5.9 ps
     - +0.33 ns, +3.1 ps
     - +0.37 ns, +4.2 ps
   * - flat timing across both levels, every port of all eight lanes, both modes and corners
     - at least 0
     - n/a
     - n/a
     - setup +15.5 ps at SS, hold +3.0 ps at FF
     - setup +22.3 ps at SS, hold +4.2 ps at FF
   * - lane budgets in all eight contexts, both modes
     - within the lane's constraints
     - n/a
     - n/a
     - every row; worst margin +7.0 ps
     - every row; worst margin +10.5 ps
   * - chain of four 256-element instructions
     - 32 cycles
     - 32
     - 32
     - 32
     - 32
   * - read latency, equal in every lane
     - at most 12 cycles
     - 12
     - 12
     - 12
     - 12
   * - static IR drop per rail
     - 0.8% lane, 2.2% top
     - 0.31%
     - 0.31%
     - 1.87%
     - 1.87%, with each lane at its own run's 43.78 mW
   * - power at full load (the bench's workload, TT)
     - none (0.8 W estimated); 1.1 no higher than 1.0
     - 43.81 mW
     - 43.78 mW, 37.8 mW of it in the macros at the estimated 2.0 mW each
     - 373.64 mW
     - 372.20 mW with the eight lanes
   * - cell area (standard cells)
     - 1.1 no higher than 1.0
     - 5,211.45 um2
     - 5,084.26 um2
     - 6,647.9 um2
     - 6,025.96 um2
   * - SLVT share of cells
     - at most 25%
     - 5.3%
     - 5.9%
     - 11.6%
     - 10.7%
   * - placed cells without taps (synthesized)
     - 25,000 lane, 14,000 top (estimates); release 1.1's own target: 240,000 in the core
     - 28,367 (23,689)
     - 27,434 (23,689)
     - 42,353 (21,595), 269,289 in the core
     - 34,725 (21,543), **254,197 in the core, target missed** (``runs/synthesis_count.rst``)
   * - outline, starting utilization
     - lane 16,100 to 16,750 um2 at 53%; top at most 177,000 um2, about 2 to 1
     - 122 by 134 um (16,348 um2), 53.2% without taps, 54.5% with them
     - the same
     - 294 by 590 um (173,460 um2, 2.01 to 1), channels 6 um
     - the same
   * - monitor keep-out
     - 15 by 15 um, no cells, no routing below M6
     - n/a
     - n/a
     - held (floorplan check and the routed top)
     - held
   * - clock tap skew at the top, on sign-off's extraction
     - within 10 ps
     - n/a
     - n/a
     - 9.7 ps at SS, 9.9 ps at FF
     - 1.7 ps at SS, 0.6 ps at FF
   * - router markers, DRC, LVS
     - none
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - coverage of lines and branches
     - at least 90%
     - 98.9%, 99.4%
     - 98.9%, 99.4%
     - 99.5%, 99.4%
     - 99.5%, 99.4%
   * - mutants caught, all and control
     - 85% and 70%
     - 93.3%, 100%
     - 93.3%, 100%
     - 96.7%, 95%
     - 96.7%, 95%

Release 1.2, first build
------------------------

Release 1.2 was first built and signed off at ``e77256f``, without the glitch repair
(``glitch_repair.rst``), and the README gave these figures for it. The build of ``91fd4e6``, with
the glitch repair at the top, replaced it. Its lane is the same, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - target
     - limit
     - lane, ``e77256f``
     - top, ``e77256f``
   * - setup slack at SS, 960 MHz, 5% OCV, 30 ps uncertainty
     - at least 0
     - +11.0 ps
     - +38.9 ps
   * - hold slack at FF, 8 ps uncertainty
     - at least 0
     - +5.1 ps
     - +3.2 ps
   * - shift mode at 100 MHz, setup at SS and hold at FF
     - at least 0
     - +4.28 ns, +5.1 ps
     - +0.29 ns, +3.2 ps
   * - flat timing across both levels, every port of all eight lanes, both modes and corners
     - at least 0
     - n/a
     - setup +22.6 ps at SS, hold +4.2 ps at FF
   * - lane budgets in all eight contexts, both modes
     - within the lane's constraints
     - n/a
     - every row; worst margin +8.3 ps
   * - pins against the pin tables, on each level's abstract
     - every pin at its place
     - 662 of 662
     - 4,935 of 4,935
   * - crosstalk: victims over the receivers' noise margin at FF (own check)
     - none
     - **157, worst -132.4 mV**
     - **2,321 at the top and 3,589 flat, worst -245.9 mV**
   * - crosstalk: slack with coupling doubled late and dropped early, func, SS and FF (own check)
     - at least 0
     - **setup -37.6 ps, hold -26.5 ps**
     - **setup -185.0 ps, hold -149.7 ps; flat -203.5 and -137.5 ps**
   * - chain of four 256-element instructions
     - 32 cycles
     - 32
     - 32
   * - read latency, equal in every lane
     - at most 12 cycles
     - 12
     - 12
   * - static IR drop per rail
     - 0.8% lane, 2.2% top
     - 0.28%
     - 1.88%
   * - power at full load (the bench's workload, TT)
     - none (0.8 W estimated)
     - 43.85 mW, 37.8 mW of it in the macros at the estimated 2.0 mW each
     - 373.05 mW with the eight lanes
   * - cell area (standard cells)
     - none
     - 5,103.83 um2
     - 6,106.79 um2
   * - SLVT share of cells
     - at most 25%
     - 6.0%
     - 11.1%
   * - placed cells without taps (synthesized)
     - 25,000 lane, 14,000 top (estimates); release 1.1's own target: 240,000 in the core
     - 27,648 (23,689)
     - 35,248 (21,602), **256,432 in the core, target missed** (``runs/synthesis_count.rst``)
   * - outline, starting utilization
     - lane 16,100 to 16,750 um2 at 53%; top at most 177,000 um2, about 2 to 1
     - the same
     - the same
   * - monitor keep-out
     - 15 by 15 um, no cells, no routing below M6
     - n/a
     - held
   * - clock tap skew at the top, on sign-off's extraction
     - within 10 ps
     - n/a
     - 0.6 ps at SS, 0.5 ps at FF
   * - router markers, DRC, LVS
     - none
     - 0, pass, pass
     - 0, pass, pass
   * - coverage of lines and branches
     - at least 90%
     - 98.9%, 99.4%
     - 99.5%, 99.4%
   * - mutants caught, all and control
     - 85% and 70%
     - 93.3%, 100%
     - 96.7%, 95%

Release 1.2
-----------

The README gave the top's figures of release 1.2 (``91fd4e6``) beside those of release 1.3 until
release 1.4. They come from the runs of the rebuilt release 1.2, recorded in ``runs/signoff.csv`` at
that release, unless the row says otherwise. The lane's figures of 1.2 are those that the README
gives for the lane of 1.2 to 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - limit
     - top, 1.2
   * - setup slack at SS, 960 MHz, 5% OCV, 30 ps uncertainty
     - at least 0
     - +44.9 ps
   * - hold slack at FF, 8 ps uncertainty
     - at least 0
     - +3.5 ps
   * - shift mode at 100 MHz, setup at SS and hold at FF
     - at least 0
     - +0.35 ns, +3.5 ps
   * - flat timing across both levels, every port of all eight lanes, both modes and corners
     - at least 0
     - setup +22.6 ps at SS, hold +4.3 ps at FF
   * - lane budgets in all eight contexts, both modes
     - within the lane's constraints
     - every row; worst margin +8.3 ps
   * - pins against the pin tables, on each level's abstract
     - every pin at its place
     - 4,935 of 4,935
   * - crosstalk: victims over the receivers' noise margin at FF (own check)
     - none
     - 1,119 at the top and 2,383 flat, worst -259.9 mV
   * - crosstalk: slack with coupling doubled late and dropped early, func, SS and FF (own check)
     - at least 0
     - setup -106.9 ps, hold -145.6 ps; flat -124.7 and -130.7 ps
   * - chain of four 256-element instructions
     - 32 cycles
     - 32
   * - read latency, equal in every lane
     - at most 12 cycles
     - 12
   * - static IR drop per rail
     - 0.8% lane, 2.2% top
     - 1.88%
   * - power at full load (the bench's workload, TT)
     - none (0.8 W estimated)
     - 373.26 mW with the eight lanes
   * - cell area (standard cells)
     - none
     - 6,210.80 um2
   * - SLVT share of cells
     - at most 25%
     - 11.1%
   * - placed cells without taps (synthesized)
     - 25,000 lane, 14,000 top (estimates); release 1.1's own target: 240,000 in the core
     - 35,364 (21,602), 256,548 in the core
   * - outline, starting utilization
     - lane 16,100 to 16,750 um2 at 53%; top at most 177,000 um2, about 2 to 1
     - the same
   * - monitor keep-out
     - 15 by 15 um, no cells, no routing below M6
     - held
   * - clock tap skew at the top, on sign-off's extraction
     - within 10 ps
     - 1.2 ps at SS, 1.0 ps at FF
   * - router markers, DRC, LVS
     - none
     - 0, pass, pass
   * - coverage of lines and branches
     - at least 90%
     - 99.5%, 99.4%
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7%, 95%

Release 1.3
-----------

The README gave the top's figures of release 1.3 (``3596487``) beside those of release 1.4 until
release 1.5. They come from the runs of release 1.3, recorded in ``runs/signoff.csv`` at that
release, unless the row says otherwise. The lane's figures of 1.3 are those that the README gives
for the lane of 1.2 to 1.5.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - limit
     - top, 1.3
   * - setup slack at SS, 960 MHz, 5% OCV, 30 ps uncertainty
     - at least 0
     - +33.8 ps
   * - hold slack at FF, 8 ps uncertainty
     - at least 0
     - +3.2 ps
   * - shift mode at 100 MHz, setup at SS and hold at FF
     - at least 0
     - +0.32 ns, +3.2 ps
   * - flat timing across both levels, every port of all eight lanes, both modes and corners
     - at least 0
     - setup +22.6 ps at SS, hold +4.1 ps at FF
   * - lane budgets in all eight contexts, both modes
     - within the lane's constraints
     - at SS, lane 7's pipe inputs 12.0 ps under their minimum (both modes) and its operand outputs 6.8 ps over their maximum (func); every row at FF, worst +6.1 ps
   * - pins against the pin tables, on each level's abstract
     - every pin at its place
     - 4,935 of 4,935
   * - crosstalk: victims over the receivers' noise margin at FF (own check)
     - none
     - 1,230 at the top and 2,490 flat, worst -269.1 mV
   * - crosstalk: slack with coupling doubled late and dropped early, func, SS and FF (own check)
     - at least 0
     - setup -106.1 ps, hold -175.1 ps; flat -104.2 and -147.4 ps
   * - chain of four 256-element instructions
     - 32 cycles
     - 32
   * - read latency, equal in every lane
     - at most 12 cycles
     - 12
   * - static IR drop per rail
     - 0.8% lane, 2.2% top
     - 1.88%
   * - power at full load (the bench's workload, TT)
     - none (0.8 W estimated)
     - 373.47 mW with the eight lanes
   * - cell area (standard cells)
     - none
     - 6,236.96 um2
   * - SLVT share of cells
     - at most 25%
     - 11.6%
   * - placed cells without taps (synthesized)
     - 25,000 lane, 14,000 top (estimates); release 1.1's own target: 240,000 in the core
     - 35,443 (21,641), 256,627 in the core, target missed (``runs/synthesis_count.rst``)
   * - outline, starting utilization
     - lane 16,100 to 16,750 um2 at 53%; top at most 177,000 um2, about 2 to 1
     - the same
   * - monitor keep-out
     - 15 by 15 um, no cells, no routing below M6
     - held
   * - clock tap skew at the top, on sign-off's extraction
     - within 10 ps
     - 2.1 ps at SS, 0.4 ps at FF
   * - router markers, DRC, LVS
     - none
     - 0, pass, pass
   * - coverage of lines and branches
     - at least 90%
     - 99.5%, 99.5%
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7%, 95%
