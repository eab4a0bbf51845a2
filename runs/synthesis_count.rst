Cell counts and the collector depth
===================================

The first synthesis of each level ran on the RTL of commit ``eda7ba4`` (``make lane-synth`` and
the top's synthesis with the lanes as black boxes), at SS with LVT and SLVT.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - run
     - commit
     - cells
     - registers
     - note
   * - lane, first synthesis
     - ``eda7ba4``
     - 24,337
     - 7,167
     - ``COLLECTOR_DEPTH`` = 8
   * - lane, after the model-check changes
     - ``53da331``
     - 23,754
     - 7,167
     -
   * - lane, work-conserving arbitration
     - ``efc2d4a``
     - 23,722
     - 7,167
     - 25,400 to 25,600 placed with taps and repair buffers left out
   * - top's own logic, first synthesis
     - ``eda7ba4``
     - 22,387
     - 10,711
     - twelve store credits per lane
   * - top's own logic, eight store credits
     - ``53da331``
     - 19,306
     - 8,647
     -
   * - top's own logic, shorter spine paths
     - ``4870f81``
     - 18,900
     - 8,667
     - the spine RTL is unchanged since

Choice of depth
---------------

The plan was to set ``COLLECTOR_DEPTH`` within 4 to 8 so that the lane comes nearest 25,000
placed cells. The depth sweep (``model/collector_depth.py``) leaves no choice. Every depth below 8
loses full rate in some case: the lone FMA spans 35 cycles at depth 6, and the FMA and ALU pair
spans 33 to 35 at depth 7. We therefore keep 8. The lane then lands at about 23,700 synthesized
and 25,500 placed cells, within 3% of the estimate.

Top's own logic
---------------

The spine comes out at 18,900 cells against the estimate of 14,000, 35% over, though well inside
sign-off's bound of 42,000 (1.5 times the planned 28,000). The largest parts are the store
buffers (eight lanes of eight 64-bit entries, 4,096 registers), which the credit round trip of
eight edges sets, and the load and broadcast stage registers that the floorplan's distances call
for. We list the excess as open rather than trim registers that the timing needs.

Placed cells by class
---------------------

The specification's cell budget is about 214,000 placed cells, 25,000 a lane and 14,000 in the
top's own logic. Synthesis comes within 2% of it, with 211,055 cells in release 1.1 (23,689 a lane
and 21,543 at the top, which reads the lane's views). We counted the final databases of both
levels by class with ``make cell-count`` (``scripts/cell_count.tcl``). Cells that the flow inserts
are told apart by the names and the source that each step gives them (``hold``, ``budget_pad``,
``rebuffer``, ``remap``, ``input`` and ``output``, ``load_slew`` and ``max_length``, ``clkbuf_``,
and the clock stage's own ``clock_`` and ``macro_clock_`` buffers), and the rest by their cell.
Every instance falls in exactly one class, and the count fails on any instance that falls in none.
Release 1.0's columns come from the layouts of ``make signoff`` on a clean checkout of ``3465fe9``,
which are those of release 1.0 (``d672e3b``) byte for byte. Release 1.1's come from ``make
signoff`` on a clean checkout of ``fe265c6``.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - lane, 1.0
     - lane, 1.1
     - top, 1.0
     - top, 1.1
     - core, 1.0
     - core, 1.1
   * - logic
     - 15,291
     - 15,284
     - 11,426
     - 11,308
     - 133,754
     - 133,580
   * - scan flops
     - 7,167
     - 7,167
     - 9,201
     - 9,201
     - 66,537
     - 66,537
   * - other flops (reset synchronizers)
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4
   * - clock gates
     - 1,054
     - 1,054
     - 869
     - 869
     - 9,301
     - 9,301
   * - tie cells
     - 17
     - 17
     - 4
     - 4
     - 140
     - 140
   * - port buffers
     - 659
     - 659
     - 4,787
     - 4,829
     - 10,059
     - 10,101
   * - clock tree buffers
     - 341
     - 341
     - 1,251
     - 1,322
     - 3,979
     - 4,050
   * - setup repair (rebuffered and remapped)
     - 1,894
     - 2,009
     - 5,083
     - 5,620
     - 20,235
     - 21,692
   * - slew, load and length repair
     - 17
     - 19
     - 8,323
     - 568
     - 8,459
     - 720
   * - hold repair
     - 1,927
     - 884
     - 1,262
     - 858
     - 16,678
     - 7,930
   * - lane budget minima
     - 0
     - 0
     - 143
     - 142
     - 143
     - 142
   * - **placed cells without taps**
     - **28,367**
     - **27,434**
     - **42,353**
     - **34,725**
     - **269,289**
     - **254,197**
   * - tap and end cells
     - 3,972
     - 3,972
     - 14,297
     - 14,297
     - 46,073
     - 46,073
   * - synthesized cells (synthesis log, without macros and lanes)
     - 23,689
     - 23,689
     - 21,595
     - 21,543
     - 211,107
     - 211,055

The core holds 254,197 placed cells without the taps in release 1.1, 19% over the specification's
214,000 and 15,092 fewer than in release 1.0. The release's own target of 240,000 is missed and
stays open. ``area_recovery.rst`` reads each class at its cause. Two changes made the saving:

* The top's slew, load and length repair fell from 8,323 to 568 cells. The router had cured nets
  over and into the lanes against crosstalk, which no limit asks for, and the flow now turns those
  cures off.
* The lane's hold repair fell from 1,927 to 884 cells a lane. The scan chains are put in leaf
  order behind the clock tree, so that a scan link no longer runs from an early leaf to a late
  one. The lane's scan links kept about 170 hold buffers, against 1,190.

What stays:

* Setup repair adds 21,692 cells, nearly all put in by the timing-driven placement to buffer loads
  and fanout (872 drivers in a lane, ``scan_en`` alone with 148 buffers). Placing without them,
  and planning them again on global routes, saved nothing in the lane and missed setup at the top.
* Hold repair keeps 884 cells a lane, about 490 of them behind the data inputs, whose budget
  minimum counts from the reference register's early arrival while the capture registers' late
  arrival comes 36 to 40 ps later at FF. At the top 771 sit before the load stage's input
  registers.
* The port buffers add 10,101, one for every switching port of each level, which sign-off's
  electrical group asks for. A copy of the top with the strip buffers of ``fma_op_a[0]`` and
  ``fma_res_data[0]`` taken out failed it (``port_buffers: 2 ports meet logic with no buffer or
  pad between``).
* The clock trees add 4,050 buffers, and the top's ECO stage 142 cells that hold its nets to the
  lanes' budget minima.

Tap and end cells (46,073) are not counted among the placed cells. With them the core holds
300,270.

We also looked for cells that serve no function. Neither level of either release has a cell whose
outputs drive nothing, a cell that drives only such cells, a buffer whose output is its own input,
an input pin without a driver, or a scan flop that only the scan chain reads. The only unused pins
are one output of some full adders that synthesis mapped, 32 in the lane and 54 at the top (such
as ``_25023_/CON``). The cells themselves are in use.

The count was seen to fail on a copy of the lane database with one extra buffer under a name that
no step of the flow gives (``eco_spare_0``), on a missing top database, and on the top of
``3465fe9`` before the class of the budget cells was added (``143 instances in no class, first
budget_pad20802``). On a copy with one hold buffer's output disconnected, it named that buffer as
driving nothing, the logic cell behind it as driving only that buffer, and the next buffer's input
as undriven. The hold chains' ends were classed by the pin that each chain reaches, not by the
timing path that called for it, and the top's slew repair buffers were not traced to the nets they
serve.

Release 1.2
-----------

Release 1.2 places the pins from the plan, routes the clock nets above the registers on the
double-spacing rule and runs the glitch repair at the top. Its columns come from ``make signoff``
on a clean checkout of ``91fd4e6`` (``make cell-count`` on that build). The glitch repair sizes
2,412 of the top's cells in place and adds 88 buffers (glitch buffers).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - lane, 1.1
     - lane, 1.2
     - top, 1.1
     - top, 1.2
     - core, 1.1
     - core, 1.2
   * - logic
     - 15,284
     - 15,111
     - 11,308
     - 11,407
     - 133,580
     - 132,295
   * - scan flops
     - 7,167
     - 7,167
     - 9,201
     - 9,201
     - 66,537
     - 66,537
   * - other flops (reset synchronizers)
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4
   * - clock gates
     - 1,054
     - 1,054
     - 869
     - 869
     - 9,301
     - 9,301
   * - tie cells
     - 17
     - 17
     - 4
     - 4
     - 140
     - 140
   * - port buffers
     - 659
     - 659
     - 4,829
     - 4,832
     - 10,101
     - 10,104
   * - clock tree buffers
     - 341
     - 347
     - 1,322
     - 1,302
     - 4,050
     - 4,078
   * - setup repair (rebuffered and remapped)
     - 2,009
     - 2,457
     - 5,620
     - 5,729
     - 21,692
     - 25,385
   * - slew, load and length repair
     - 19
     - 14
     - 568
     - 884
     - 720
     - 996
   * - hold repair
     - 884
     - 822
     - 858
     - 914
     - 7,930
     - 7,490
   * - lane budget minima
     - 0
     - 0
     - 142
     - 130
     - 142
     - 130
   * - glitch buffers
     - 0
     - 0
     - 0
     - 88
     - 0
     - 88
   * - **placed cells without taps**
     - **27,434**
     - **27,648**
     - **34,725**
     - **35,364**
     - **254,197**
     - **256,548**
   * - tap and end cells
     - 3,972
     - 3,972
     - 14,297
     - 14,297
     - 46,073
     - 46,073
   * - synthesized cells (synthesis log, without macros and lanes)
     - 23,689
     - 23,689
     - 21,543
     - 21,602
     - 211,055
     - 211,114

The core holds 256,548 placed cells without the taps, 2,351 more than in release 1.1, and the
release 1.1 target of 240,000 stays missed. The lane's setup repair rose by 448 cells and its
logic fell by 173, and the top's slew, load and length repair rose by 316. Both levels were placed
anew on the planned pins, and the top was synthesized again on the new lane views (59 cells more).
Which change cost which cells was not traced. The first build of release 1.2 (``e77256f``), without
the glitch repair, had the same lane and 35,248 cells in the top (882 slew, load and length
repair, 889 hold repair and 129 budget cells), 256,432 in the core.

Release 1.3
-----------

Release 1.3 synthesizes the top again from the mended core registers and adds 16 clock buffers
ahead of early leaves in the top's ECO stage. The lane is release 1.2's. The columns of 1.3 come
from ``make signoff`` on a clean checkout of ``3596487`` (``make cell-count`` on that build). The
glitch repair sizes 2,437 of the top's cells in place and adds 78 buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - top, 1.2
     - top, 1.3
     - core, 1.2
     - core, 1.3
   * - logic
     - 11,407
     - 11,414
     - 132,295
     - 132,302
   * - scan flops
     - 9,201
     - 9,201
     - 66,537
     - 66,537
   * - other flops (reset synchronizers)
     - 4
     - 4
     - 4
     - 4
   * - clock gates
     - 869
     - 869
     - 9,301
     - 9,301
   * - tie cells
     - 4
     - 4
     - 140
     - 140
   * - port buffers
     - 4,832
     - 4,830
     - 10,104
     - 10,102
   * - clock tree buffers
     - 1,302
     - 1,390
     - 4,078
     - 4,166
   * - setup repair (rebuffered and remapped)
     - 5,729
     - 5,401
     - 25,385
     - 25,057
   * - slew, load and length repair
     - 884
     - 931
     - 996
     - 1,043
   * - hold repair
     - 914
     - 1,089
     - 7,490
     - 7,665
   * - lane budget minima
     - 130
     - 232
     - 130
     - 232
   * - glitch buffers
     - 88
     - 78
     - 88
     - 78
   * - **placed cells without taps**
     - **35,364**
     - **35,443**
     - **256,548**
     - **256,627**
   * - tap and end cells
     - 14,297
     - 14,297
     - 46,073
     - 46,073
   * - synthesized cells (synthesis log, without macros and lanes)
     - 21,602
     - 21,641
     - 211,114
     - 211,153

The core holds 256,627 placed cells without the taps, 79 more than in release 1.2. The top's setup
repair fell by 328 cells and its hold repair and budget cells rose by 175 and 102. Synthesis of the
mended core registers gave 39 more cells and the same 869 clock gates. Which repair moved for
which cause was not traced.

Release 1.4
-----------

Release 1.4 keeps release 1.3's synthesis and lane. The top is laid out again from the global
route on, with the leaf nets of the lane clock pins on straight guides and the lane budget repair
counting each lane's mean clock at its pin's slew (``lane_clock_route.rst``). The columns of 1.4
come from ``make cell-count`` on the top of ``make signoff`` on a clean checkout of ``25c9725``.
The glitch repair adds 80 buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - top, 1.3
     - top, 1.4
     - core, 1.3
     - core, 1.4
   * - slew, load and length repair
     - 931
     - 929
     - 1,043
     - 1,041
   * - hold repair
     - 1,089
     - 1,078
     - 7,665
     - 7,654
   * - lane budget minima
     - 232
     - 126
     - 232
     - 126
   * - glitch buffers
     - 78
     - 80
     - 78
     - 80
   * - **placed cells without taps**
     - **35,443**
     - **35,326**
     - **256,627**
     - **256,510**

Every other class has the count of release 1.3. The core holds 256,510 placed cells without the
taps, 117 fewer than in release 1.3, most of them the 106 delay cells that the budget repair no
longer puts next to the lane pins once it counts each lane's mean clock behind its pin's slew.

Release 1.5
-----------

Release 1.5 keeps release 1.4's synthesis and lane. The top is laid out again from the floorplan
on, with the trunk's nets at four times the spacing, the glitch repair open to registers and to the
nets behind input port buffers, and a sizing repair on the crosstalk check's doubled coupling
(``trunk_spacing.rst``). The columns of 1.5 come from ``make cell-count`` on the top of ``make
signoff`` on a clean checkout of ``f6d04af``. The classes that did not change are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - top, 1.4
     - top, 1.5
     - core, 1.4
     - core, 1.5
   * - logic
     - 11,414
     - 11,444
     - 132,302
     - 132,332
   * - clock tree buffers
     - 1,390
     - 1,353
     - 4,166
     - 4,129
   * - setup repair
     - 5,401
     - 4,953
     - 25,057
     - 24,609
   * - slew, load and length repair
     - 929
     - 818
     - 1,041
     - 930
   * - hold repair
     - 1,078
     - 985
     - 7,654
     - 7,561
   * - lane budget minima
     - 126
     - 132
     - 126
     - 132
   * - glitch buffers
     - 80
     - 98
     - 80
     - 98
   * - **placed cells without taps**
     - **35,326**
     - **34,691**
     - **256,510**
     - **255,875**
