Top reset inputs after the tree
===============================

``rst_n`` and ``presetn`` reach only the clears of the reset synchronizers and the scan bypass
gate behind them. They are bounded by ``set_max_delay -ignore_clock_latency 1000`` with no hold
check. Their input delays were set like every other port, from the mean clock arrival.

Before the tree that is the clock edge itself. After it, the reference pin adds the tree's mean
latency (about 670 ps at SS) to the input delay, which the bound does not ignore::

    420.0 1090.3 v input external delay
          1165.7   data arrival time
          1000.0   max_delay
          -165.7   slack (VIOLATED)       rst_n to u_core_reset_sync.u_bypass/A2

No layout can meet that, since the latency alone is two thirds of the bound.

Fix
---

The two reset inputs take their delay from the clock edge (``-clock clk`` and ``-clock pclk``
without a reference pin), as an asynchronous input under a latency-free bound should. The other
ports keep their budgets from the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - after the tree, SS
     - before
     - after
   * - ``rst_n`` to ``u_bypass/A2``
     - -165.7 ps
     - +397.8 ps
   * - ``rst_n`` to the synchronizer clears
     - -138.8 ps
     - +423.6 ps
   * - ``presetn``
     - +499.4 ps
     - +575.8 ps

Not checked yet: whether sign-off's port check reads a delay without a reference pin on these two
ports as the 420 ps that the budget asks.
