Interface
=========

Sempach-VRF is seen from outside through four groups of ports: the pipe ports of the eight lanes,
the micro-op link, the memory pipe's load and store data, and APB. All but APB are in the ``clk``
domain. This note gives what is seen at each port and register, fully enough to build a testbench
from. The internal rules that produce it are in :doc:`specification`.

Top-level ports
---------------

Lane ``k`` (0 to 7) uses bits ``[64k+63:64k]`` of each 512-bit pipe bus and bit ``k`` of each
8-bit valid or ready.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.041667 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assert
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assert
   * - ``uop_valid``, ``uop_ready``
     - in, out
     - 1, 1
     - micro-op link handshake
   * - ``uop_data``
     - in
     - 96
     - micro-op, layout below
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - load data handshake, one beat per transfer
   * - ``ld_data``
     - in
     - 512
     - load beat, element ``8b+k`` of the vector in bits of lane ``k``
   * - ``st_valid``, ``st_ready``
     - out, in
     - 1, 1
     - store data handshake, one beat per transfer
   * - ``st_data``
     - out
     - 512
     - store beat, laid out as ``ld_data``
   * - ``fma_op_valid``, ``fma_op_ready``
     - out, in
     - 8, 8
     - FMA operand handshake per lane
   * - ``fma_op_a``, ``fma_op_b``, ``fma_op_c``
     - out
     - 512 each
     - FMA operands, one element per lane
   * - ``alu_op_valid``, ``alu_op_ready``
     - out, in
     - 8, 8
     - ALU operand handshake per lane
   * - ``alu_op_a``, ``alu_op_b``
     - out
     - 512 each
     - ALU operands
   * - ``fma_res_valid``, ``fma_res_ready``
     - in, out
     - 8, 8
     - FMA result handshake per lane
   * - ``fma_res_data``
     - in
     - 512
     - FMA results
   * - ``alu_res_valid``, ``alu_res_ready``
     - in, out
     - 8, 8
     - ALU result handshake per lane
   * - ``alu_res_data``
     - in
     - 512
     - ALU results
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB control
   * - ``paddr``, ``pwdata``
     - in
     - 12, 32
     - APB address and write data
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - APB read data, ready and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - scan chains, bits ``4k`` to ``4k+3`` for lane ``k``, 32 to 35 for the spine, 36 for ``pclk``

Every handshake is valid/ready. A transfer happens on a rising edge of ``clk`` where both are 1.
A valid, once raised, stays raised with its data unchanged until the transfer. The block never
makes its own ready depend on the other side's valid in the same cycle.

Vector layout
-------------

Element ``i`` of a vector register (0 to 255) lives in lane ``i mod 8`` as lane element
``j = i / 8``. With vector length ``vl``, lane ``k`` holds ``n(k) = (vl + 7 - k) / 8`` elements of
the instruction (integer division), so a lane past the end of a short vector has none.

Micro-op link
-------------

A micro-op is taken when ``uop_valid`` and ``uop_ready`` are both 1. ``uop_ready`` is a register
output. Micro-ops take effect in the order they are taken.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - ``[1:0]``
     - ``unit``
     - 0 FMA, 1 ALU, 2 LOAD, 3 STORE
   * - ``[7:2]``
     - ``vd``
     - destination register (FMA, ALU, LOAD)
   * - ``[13:8]``
     - ``va``
     - first source: FMA ``a``, ALU ``a``, STORE data
   * - ``[19:14]``
     - ``vb``
     - second source: FMA ``b``, ALU ``b``
   * - ``[25:20]``
     - ``vc``
     - third source: FMA ``c``
   * - ``[34:26]``
     - ``vl``
     - vector length, 0 to 256
   * - ``[35]``
     - reserved
     - unread. It keeps ``vl`` a 9-bit field with room for a wider length later.
   * - ``[47:36]``
     - ``tag``
     - instruction tag, captured in ``ERR_TAG`` when the micro-op is flagged
   * - ``[63:48]``
     - pipe function
     - unread. The FMA and ALU pipes receive the same micro-op from the vector control unit and
       decode their function themselves.
   * - ``[95:64]``
     - scalar or address
     - unread. Scalar operands and memory addresses go from the vector control unit to the pipes
       and the memory pipe directly.

Fields that a unit does not use (``vb`` of a LOAD, say) are ignored. A ``vl`` above 256 is taken
as 256, and sets ``ERR_VL`` in the ``ERROR`` register with the micro-op's tag.

Instructions
------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - unit
     - reads
     - writes
   * - FMA
     - ``va``, ``vb``, ``vc`` to ``fma_op_a``, ``fma_op_b``, ``fma_op_c``
     - ``vd`` from ``fma_res_data``
   * - ALU
     - ``va``, ``vb`` to ``alu_op_a``, ``alu_op_b``
     - ``vd`` from ``alu_res_data``
   * - LOAD
     - ``ld_data``
     - ``vd``
   * - STORE
     - ``va`` to ``st_data``
     - nothing

An FMA or ALU instruction presents its ``n(k)`` elements at lane ``k``'s operand port in element
order, all sources of one element under one valid. The pipe returns exactly one result per
operand transfer, in the same order, at its result port. The block takes each result into element
``j`` of ``vd`` in that lane, where ``j`` counts the results of the instruction. A pipe may return
results in any number of cycles and may hold its ready low for any time.

A LOAD takes ``ceil(vl / 8)`` beats on ``ld_data``. Beat ``b`` carries element ``8b+k`` in lane
``k``'s bits. Bits of a lane with no element in the last beat are ignored. A STORE gives
``ceil(vl / 8)`` beats on ``st_data`` in the same layout, and a lane with no element in the last
beat gives 0 in its bits. Beats of successive LOAD (or STORE) instructions follow each other in
micro-op order with no marker between them. A LOAD or STORE with ``vl = 0`` has no beat.

Ordering
--------

Every instruction reads and writes as if the micro-ops ran one at a time in the order taken.
The cases where requests meet on one register, element or resource:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - an instruction reads a register that an earlier one is still writing
     - it reads the new values, taken from the result ports (chaining) or from the banks once
       written. It does not wait for the writer to finish.
   * - an instruction writes a register that an earlier one still reads
     - the micro-op is held at the link until the reader has finished in all eight lanes
   * - two instructions write one register
     - the second is held until the first has finished in all eight lanes
   * - an instruction reads and writes the same register (``vd = va``)
     - element ``j`` is read before it is written
   * - a writer shorter than a later reader of its register
     - elements past the writer's length keep their earlier values
   * - a pipe stalls its operand or result port
     - only that pipe's instructions wait. Results are never refused for a reader, so a writer
       never waits on a reader.
   * - two read streams want one bank in one cycle
     - arbitration inside the lane. The order of bank accesses is free and does not change data.
   * - a read and a write of one macro word in one cycle
     - never happens. The specification shows why, and the macro model flags it.
   * - load beats arrive before their LOAD is taken
     - they wait in the lane's load buffers, and ``ld_ready`` falls when the buffers are full

Reset
-----

``rst_n`` resets the core domain, which is the spine's ``clk`` logic and all eight lanes, and
``presetn`` resets the APB domain. Each pin is asserted asynchronously and goes through a
synchronizer of two registers on its own clock. Counting the rising edges of that clock after the
pin rises as R1, R2 and R3:

- the synchronizer's output rises just after R2
- every register of the domain that has a reset takes its reset value on each edge up to and
  including R2, except that the core side's acknowledge to the APB slave stays up while the slave's
  request is seen up (:doc:`spine`, section APB registers)
- the first transfer on a port of that domain can complete on R3

All eight lanes and the spine leave reset on the same R2. ``pclk`` may be stopped while
``presetn`` is low; the core domain does not need it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - what is seen
   * - ``rst_n`` falls
     - at once, without a clock edge: ``uop_ready``, ``ld_ready``, ``st_valid`` and every
       ``fma_op_valid``, ``alu_op_valid``, ``fma_res_ready`` and ``alu_res_ready`` are 0, and stay 0
       until R2. No transfer completes on these ports on any edge while the synchronizer's output
       is low. Micro-ops in the link, instructions in flight, and load and store beats inside the
       block are dropped. ``CTRL``, ``ERROR`` and the counters return to their reset values. The
       banks keep their contents, but a register that was being written is undefined.
   * - ``rst_n`` released
     - ``uop_ready`` and ``ld_ready`` are 1 from just after R2, so a micro-op or load beat offered
       in the first cycle is taken on R3. ``st_valid`` and the pipe ports' valids and readies stay
       0 until an instruction uses them.
   * - ``rst_n`` low, APB running
     - APB keeps working. ``ID`` and ``STATUS`` read normally, and ``STATUS.CORE_RESET`` is 1 from
       two or three ``pclk`` edges after ``rst_n`` falls until two or three ``pclk`` edges after
       R2. A core-domain access is refused with ``pslverr = 1`` and read data 0 as given in
       :doc:`registers`, and a write has no effect.
   * - ``rst_n`` falls in the setup phase of a core-domain access, before its request starts
     - the access either ends normally, having been performed after the core left reset, or ends
       with ``pslverr = 1`` and read data 0. A write therefore takes effect only when it ends
       normally, and a read that ends normally returns the value after the reset.
   * - ``presetn`` falls
     - at once, without a clock edge: ``pready``, ``pslverr`` and ``prdata`` are 0, so no APB
       transfer completes. An access in progress is abandoned. If it was a core-domain write, it
       may or may not take effect.
   * - ``presetn`` low, core running
     - micro-ops, chaining and data are unaffected. ``CTRL`` and ``ERROR`` keep their values and
       the counters keep counting, because they are in the core domain.
   * - ``presetn`` released
     - an access whose setup phase is in the first ``pclk`` cycle after R2 ends on R4 or later,
       with the wait states of :doc:`registers`.

Scan
----

In functional use ``scan_en`` and ``test_mode`` are 0, and ``scan_out`` carries no function. With ``scan_en`` at 1, each chain shifts
one bit per clock edge from ``scan_in`` to ``scan_out``. ``test_mode`` at 1 makes the reset
synchronizers transparent to ``rst_n`` and ``presetn`` and lets scan control every clock gate.

Lane partition ports
--------------------

``vrf_lane`` has the four pipe port groups of one lane, with the top's names and 64-bit data, on
its outer edge. Its inner edge has the ``spine_*`` ports, all in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``spine_rst_n``
     - in
     - 1
     - reset from the spine's synchronizer, asserted asynchronously, released on a clock edge
   * - ``spine_uop_valid``
     - in
     - 1
     - a lane micro-op is offered. There is no ready, because the scoreboard never sends one to a
       stream that already holds two.
   * - ``spine_uop_data``
     - in
     - 55
     - lane micro-op, layout below. It differs between lanes only in ``count``.
   * - ``spine_done``
     - out
     - 6
     - one pulse for each instruction finished in this lane, by port: 0 FMA operands, 1 ALU
       operands, 2 store, 3 FMA results, 4 ALU results, 5 load
   * - ``spine_ld_valid``, ``spine_ld_data``
     - in
     - 1, 64
     - one load beat's entry for this lane. Every beat comes to every lane.
   * - ``spine_ld_credit``
     - out
     - 1
     - one pulse for each load entry the lane has freed. The spine starts with 12 credits per lane.
   * - ``spine_st_valid``, ``spine_st_data``
     - out
     - 1, 64
     - one store beat's entry from this lane, 0 where the lane has no element
   * - ``spine_st_credit``
     - in
     - 1
     - one pulse for each store entry the spine has freed. The lane starts with 8 credits.
   * - ``fma_*``, ``alu_*``
     - 
     - 
     - the lane's pipe ports, as at the top for one lane
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the lane's four chains

Lane micro-op
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - ``[1:0]``
     - ``unit``
     - as on the link
   * - ``[7:2]``, ``[13:8]``, ``[19:14]``, ``[25:20]``
     - ``vd``, ``va``, ``vb``, ``vc``
     - as on the link
   * - ``[31:26]``
     - ``count``
     - this lane's element count ``n(k)``, 0 to 32. The spine computes it for each lane, since
       the lane has no index of its own.
   * - ``[37:32]``
     - ``beats``
     - ``ceil(vl / 8)``, the number of LOAD or STORE beats, the same in every lane
   * - ``[39:38]``
     - ``dest_instance``
     - the instance number of this writer in its write port (FMA, ALU or LOAD), counting modulo 4
   * - ``[44:40]``, ``[49:45]``, ``[54:50]``
     - ``chain_a``, ``chain_b``, ``chain_c``
     - chain tag of each source: bit 0 chained, bits 2:1 the writer's port (0 FMA, 1 ALU,
       2 LOAD), bits 4:3 the writer's instance number

A source is chained when the scoreboard issued it while an earlier instruction writing that
register was still in flight. The tag names that writer by port and instance, which stays
unambiguous because a port holds at most two instructions in a lane at a time.

APB registers
-------------

The register map is given in :doc:`registers`.
