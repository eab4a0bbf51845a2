Top: store buffers at the pairs and the top edge's registers
=============================================================

The top missed its placed setup target (-71.7 ps against -52 ps) on the store data path, and at
sign-off on ``st_ready`` into the clock gates of the store output registers (-58.8 ps). The store
stage's 4,096 buffer registers filled the top strip, so the placer pulled the output registers
down the spine, and ``st_ready`` reached the buffers' pop logic.

Store stage
-----------

Each lane's buffer now sits beside its pair and is written straight from the pair register. A
head register per lane holds a copy of the head entry, so the climb up the spine starts at a flop.
The eight heads feed an output register and a skid register under the ``st_*`` pins. The buffers
pop whenever the skid register is empty, so ``st_ready`` reaches only those two registers and the
pop is decided from registers alone. The round trip of a store credit falls from eight edges to
seven, and ``ST_CREDITS`` of 8 keeps one edge to spare (:doc:`../doc/spine`). The bench passes all
16 items with the same figures (chain 32 cycles, read latency 12, 376 cycles in the workload run
against 379 before).

A first version read the head through an 8-to-1 multiplexer selected by a binary read index. At
placement its worst path ran from ``read_index`` through the decode, a fan-out of 512 selects, the
multiplexer and the climb to the output register, at -135.7 ps. With the head register the worst
placed path moved to ``ld_valid`` at -4.8 ps.

Top edge
--------

The runs that followed showed the same pattern at the load side and at the reset:

* The load input registers were placed down the spine after the stages they feed. ``ld_data``
  then missed setup by 37 ps at global route, behind hold buffers that the late clock of their
  clock gate had called for (-100 ps of hold at the tree stage).
* Behind clock gates, the input registers and the store output registers had their clock late and
  their enables early. Synthesis now keeps the enables of ``u_load_stage.input_data``, ``u_link``
  and the store output and skid registers as multiplexers. Hold buffers after the tree fell from
  about 4,900 to 1,200.
* The load input, credit and ready registers and the store output and skid registers are fenced
  under their pins, and the core reset synchronizer at the top of the spine. Placed freely, the
  synchronizer sat at the middle of its fanout, and its release reached ``ld_ready`` and
  ``st_valid`` 115 ps late at global route.

Two changes were tried and taken back. Moving the lane clock pins back onto their taps after the
tree made every lane's registers 40 ps earlier, and the pipe inputs failed by 24 ps after the tree.
Fencing the multiplexers with their registers at twice the pair regions' density put the store
output region at the top of the congestion map, and timing-driven placement then left the core
reset 234 ps late. The edge regions are now filled to a quarter, like the pair regions.

Hold
----

The scan chains are now walked one clock gate at a time, and the hold buffers (``HB1xp67`` to
``HB4xp67``) are freed at the top. Walked by place alone, the chains changed between gated and free
branches at almost every flop. With a hold margin of 15 ps at global route the repair stopped at
its buffer limit after 11,975 buffers, so the margin stays at 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - run (SS setup, FF hold, ps)
     - placed
     - tree
     - global route
     - hold buffers
   * - committed store stage (``ed72af6``)
     - -71.7
     - -66.8
     - -124.3
     - 6,100
   * - buffers at the pairs, read index select
     - -135.7
     - n/a
     - n/a
     - n/a
   * - head registers
     - -4.8
     - +34.2
     - -37.0
     - 11,700
   * - load input fence, chains by clock gate
     - +29.2
     - +21.2
     - placement failed
     - 17,000
   * - edge registers without clock gates
     - +10.4
     - +30.1
     - congestion (16,742)
     - 1,200 at the tree
   * - edge regions at a quarter
     - +57.2
     - +5.0
     - -115.6
     - 2,800
   * - core reset synchronizer at the top
     - -16.5
     - +6.4
     - -115.6 after repair failed on congestion
     - 4,800

Figures come from builds in a folder of their own on the lane views of ``e421751``, with the flow
as it stood at each row. The last row routed globally with little overflow (13,558 over the 25%
adjustment, converged to two edges), but the route after repair failed in the spine beside pair 0
and in the top strip. The outline that followed is in ``top_outline_route``.
