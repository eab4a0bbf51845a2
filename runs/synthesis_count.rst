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
top's own logic. Synthesis comes within 2% of it, with 211,107 cells (23,689 a lane and 21,595 at
the top). We counted the final databases of both levels by class with ``make cell-count``
(``scripts/cell_count.tcl``), on the layouts that ``make signoff`` built from a clean checkout of
commit ``3465fe9``. Cells that the flow inserts are told apart by the names and the source that
each step gives them (``hold``, ``budget_pad``, ``rebuffer``, ``remap``, ``input`` and ``output``,
``load_slew`` and ``max_length``, ``clkbuf_``, and the clock stage's own ``clock_`` and
``macro_clock_`` buffers), and the rest by their cell. Every instance falls in exactly one class,
and the count fails on any instance that falls in none. The layouts of ``f7f0754`` are given
beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - class
     - lane
     - top
     - core
     - lane, ``f7f0754``
     - top, ``f7f0754``
     - core, ``f7f0754``
   * - logic
     - 15,291
     - 11,426
     - 133,754
     - 15,213
     - 10,717
     - 132,421
   * - scan flops
     - 7,167
     - 9,201
     - 66,537
     - 7,167
     - 9,201
     - 66,537
   * - other flops (reset synchronizers)
     - 0
     - 4
     - 4
     - 0
     - 4
     - 4
   * - clock gates
     - 1,054
     - 869
     - 9,301
     - 1,054
     - 981
     - 9,413
   * - tie cells
     - 17
     - 4
     - 140
     - 17
     - 4
     - 140
   * - port buffers
     - 659
     - 4,787
     - 10,059
     - 659
     - 4,783
     - 10,055
   * - clock tree buffers
     - 341
     - 1,251
     - 3,979
     - 325
     - 1,408
     - 4,008
   * - setup repair (rebuffered and remapped)
     - 1,894
     - 5,083
     - 20,235
     - 2,102
     - 4,867
     - 21,683
   * - slew, load and length repair
     - 17
     - 8,323
     - 8,459
     - 9
     - 9,392
     - 9,464
   * - hold repair
     - 1,927
     - 1,262
     - 16,678
     - 4,372
     - 3,165
     - 38,141
   * - lane budget minima
     - 0
     - 143
     - 143
     - 0
     - 0
     - 0
   * - **placed cells without taps**
     - **28,367**
     - **42,353**
     - **269,289**
     - **30,918**
     - **44,522**
     - **291,866**
   * - tap and end cells
     - 3,972
     - 14,297
     - 46,073
     - 3,972
     - 14,297
     - 46,073
   * - synthesized cells (synthesis log, without macros and lanes)
     - 23,689
     - 21,595
     - 211,107
     - 23,689
     - 20,938
     - 210,450

The core holds 269,289 placed cells without the taps, 26% over the specification's 214,000, and
every cell above synthesis was added after it. Logic changes by a few hundred cells, because
repair removes and rebuilds some of it, and the flops and clock gates stay as synthesized. Scan
adds no cell of its own, since each flop is swapped for its scan twin. The rest is repair and
buffering:

* Setup repair adds 20,235 cells, of which about 340 a lane are logic that repair rebuilt
  (``remap``).
* Hold repair adds 1,927 buffers a lane and 1,262 at the top, 16,678 in the core against 38,141
  before (:doc:`closure_flow`). In the lane 1,190 of them sit on scan links between flops and 500
  between an input buffer and the logic behind it. At the top 1,053 sit before register data
  inputs, most of them those of the load stage's input registers.
* The port buffers add 10,059, one for every switching port of each level.
* Slew, load and length repair adds 8,323 buffers at the top, on the spine's long buses, and 17 in
  a lane.
* The clock trees add 3,979 buffers, and the top's ECO stage 143 cells that hold its nets to the
  lanes' budget minima.

Tap and end cells (46,073) are not counted among the placed cells. With them the core holds
315,362.

We also looked for cells that serve no function. Neither level has a cell whose outputs drive
nothing, a cell that drives only such cells, a buffer whose output is its own input, an input pin
without a driver, or a scan flop that only the scan chain reads. The only unused pins are one
output of some full adders that synthesis mapped, 32 in the lane and 54 at the top (such as
``_25023_/CON``). The cells themselves are in use.

The count was seen to fail on a copy of the lane database with one extra buffer under a name that
no step of the flow gives (``eco_spare_0``), on a missing top database, and on the top of
``3465fe9`` before the class of the budget cells was added (``143 instances in no class, first
budget_pad20802``). On a copy with one hold buffer's output disconnected, it named that buffer as
driving nothing, the logic cell behind it as driving only that buffer, and the next buffer's input
as undriven. The hold chains' ends were classed by the pin that each chain reaches, not by the
timing path that called for it, and the top's slew repair buffers were not traced to the nets they
serve.
