Top: store data at the top edge
===============================

The top misses its placed setup target because of the store data path. At placement the worst
paths run from ``u_store_stage.output_data`` to the ``st_data`` pins (-71.7 ps, 20 endpoints), and
after the tree and at global route from ``st_ready`` into the enables of the clock gates on those
output registers (-124.3 ps at global route, -58.8 ps at sign-off). The store stage's 4,096
staging registers do not fit in the 24 um top strip, so the placer pulls the output registers
down the spine with them, and the wire back to the pins costs about 470 ps of buffers.

Attempt
-------

We tried a store stage whose buffer side lags the pop by one cycle, so that ``st_ready`` no longer
reaches the buffer, its counters or its read multiplexer. Two candidates (the head entry and the
one after it) are read ahead, registered under the ``st_*`` pins in a fence of 7.56 um, and
``st_ready`` only selects between them. The bench passed all 16 items with the same figures (379
cycles, read latency 12). Builds were made in a folder of their own, from the committed lane
views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (SS setup, FF hold, ps)
     - committed store stage
     - two candidates under the pins
   * - placed WNS / TNS / hold
     - -71.7 / -1,546 / +11.2
     - +13.2 / 0 / +8.6
   * - after the tree
     - -66.8 / -3,225 / +7.2
     - -5.4 / -21.7 / +7.1
   * - global route
     - -124.3 / -7,410
     - stopped on congestion (GRT-0116)
   * - spine's own cells / registers
     - 18,915 / 8,667
     - 25,464 / 10,291

The router reported that 2,681 nets must cross the spine's edge between y = 459 and 559 um, with
the worst global cell at 255% of what detailed routing can fill, and track use rose from 16.4% to
24.8%. Two 512-bit candidates now climb the spine where one did before.

Decision
--------

We kept the committed store stage, because the attempt trades a timing miss for a layout that does
not route, and it adds 6,500 cells to a spine already 35% over its estimate. The next attempt
sends one beat per cycle up the spine into a small queue of two or three entries under the pins,
so that the spine carries 512 wires again and ``st_ready`` still acts only in the top strip. The
placed top therefore stays outside the 5% target (-71.7 ps against -52 ps) for now.
