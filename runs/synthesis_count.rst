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
