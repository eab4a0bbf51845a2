Verification
============

The top-level testbench (``tb/sempach_vrf_tb.sv``) places ``sempach_vrf`` once as ``dut`` and
drives every port from models of its neighbors. It was written from :doc:`interface`,
:doc:`registers`, :doc:`lane` and :doc:`spine`, not from the RTL. A reference model predicts every
operand, every store beat and the final register contents, and the bench checks each of them as it
happens. The bench uses no DPI, writes no file, overrides no parameter and reads no signal inside
``dut``.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/sempach_vrf_tb.sv``
     - clocks and resets, the micro-op driver, the checkers and the runs
   * - ``tb/vrf_pipe_model.sv``
     - one FMA or ALU pipe of one lane (16 in all)
   * - ``tb/vrf_load_source.sv``
     - the memory pipe's load data
   * - ``tb/vrf_store_sink.sv``
     - the memory pipe's store data
   * - ``tb/vrf_apb_driver.sv``
     - APB master
   * - ``model/vrf_ref_model.sv``
     - reference model (package ``vrf_ref_model_pkg``)
   * - ``tb/files.f``
     - source list, RTL first

``clk`` runs at the period given by ``+period_ns`` (1.041667 ns). ``pclk`` runs at 10 ns and
starts 0.3137 ns after time 0, so its edges drift across every phase of ``clk``. Both resets are
driven high at time 0 and fall 0.2 ns later, so that their falling edges are seen. The bench
state is fully initialized and its random numbers come from its own generators seeded by
``+seed``, so a run repeats exactly in both simulators.

The kit holds no Verilog model of ``ICGx1_ASAP7_75t_L``, which ``vrf_clock_gate`` instantiates.
Sign-off brings its own kit cells, so ``tb/files.f`` leaves the cell out. A run by hand adds a
model of the cell (latch on the low phase, AND with the clock) from outside the repository.

Pipe models
~~~~~~~~~~~

Each pipe model watches the micro-op link, as the real pipe does, and queues every FMA or ALU
instruction with its own lane's element count ``n(k)`` and its function (micro-op bits
``[63:48]``: 0 add, 1 xor, 2 subtract). It computes ``a * b + c`` (FMA, 64-bit wrap) or the ALU
function from the operands it receives and returns the result after a fixed latency
(``+fma_latency``, default 6, ``+alu_latency``, default 4). Operand ready and result valid are
withdrawn at random with the percentages ``+operand_stall`` and ``+result_stall``, and the runs
can hold the operand ready of chosen lanes low for a while. A result valid, once raised, stays
until its transfer.

Memory pipe models
~~~~~~~~~~~~~~~~~~

The load source presents the beats of every LOAD in link order, with random gaps
(``+load_gap``). It either starts when the LOAD is taken, after a chosen delay, or when the LOAD
is first offered on the link, so that beats wait in the lane's load buffers before the LOAD is
taken (``+load_early``). Element ``e`` of a LOAD is a hash of the micro-op's address field
(bits ``[95:64]``, which the block does not read) and ``e``, so the source and the reference model
agree without passing data. Bits of a lane with no element in the last beat carry the
complement, which the block must ignore.

The store sink withdraws ``st_ready`` at random (``+store_stall``) and can hold it low for long
stretches.

Reference model
~~~~~~~~~~~~~~~

The model keeps the 64 registers of 256 elements with a known flag for each element. It executes
each micro-op when it is taken on the link (``uop_valid`` and ``uop_ready``), in link order, and
computes its results itself. Executing at the link is enough, because the specification makes
every instruction behave as if the micro-ops ran one at a time. From each FMA or ALU instruction
it queues the expected operands of each lane in element order, and from each STORE the expected
beats. A ``vl`` above 256 is taken as 256 and recorded as ``ERR_VL`` with the tag.

After a core reset every element is unknown until written. An unknown operand is not checked, and
a result computed from one is unknown. A register is never compared where the model does not
know it.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - operands
     - every ``fma_op`` and ``alu_op`` transfer in every lane against the model's next operands for
       that lane, and no transfer without one
   * - results
     - no result taken that the pipe did not offer
   * - store beats
     - every ``st_data`` beat against the model, lanes without an element included (0)
   * - final contents
     - at the end of each run every register with a known element is stored at ``vl = 256`` and
       checked
   * - completion
     - at the end nothing is left at the link, in a pipe, in the load source or in the model's
       queues
   * - valid rule
     - ``fma_op_valid``, ``alu_op_valid`` and ``st_valid`` stay up with unchanged data until their
       transfer
   * - core reset
     - 10 ps after ``rst_n`` falls, and on every ``clk`` edge while it is low and on the first two
       edges after it rises, ``uop_ready``, ``ld_ready``, ``st_valid`` and every ``fma_op_valid``,
       ``alu_op_valid``, ``fma_res_ready`` and ``alu_res_ready`` are 0. On the third edge
       ``uop_ready`` and ``ld_ready`` are 1. Every bench model keeps offering its transfers while
       the core is in reset.
   * - APB reset
     - 10 ps after ``presetn`` falls, and on every ``pclk`` edge while it is low and on the first
       two edges after it rises, ``pready`` and ``pslverr`` are 0
   * - unknown controls
     - after the first reset no core handshake output and neither ``pready`` nor ``pslverr`` is X
       (four-state simulator)
   * - macro
     - a read and a write of one macro word on one edge stops the run with ``$error`` in the
       macro model
   * - watchdog
     - 3,000 cycles without a transfer while work is pending, or the run's cycle limit
       (``+cycles``, default 200,000), ends the run with ``BENCH FAIL``

A run ends with ``BENCH PASS`` only when no check failed. After 20 errors it stops with
``BENCH FAIL``.

Runs
----

The bench has twelve runs. Sign-off adds ``+period_ns=1.041667`` to each.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - plusargs
     - what it checks
     - covers
   * - ``+test=workload``
     - LOAD v1, FMA v4 = v1 * v2 + v3, ALU v5 = v4 + v1, STORE v5 at ``vl = 256`` after v2 and v3
       are loaded. Prints ``FIGURE chain_cycles`` and ``FIGURE read_latency_cycles`` and fails
       above 32 and 12, or when the FMA's read latency differs between lanes. Then eight chains
       back to back on other registers for the power activity, between
       ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` (``FIGURE cycles`` is their
       length).
     - throughput, read latency, R1, power activity
   * - ``+test=lone``
     - a lone ALU, a lone FMA and a lone STORE from the banks, each at most 32 cycles from first to
       last element in every lane, with equal read latency of at most 12. Then an FMA and an ALU
       taken one cycle apart, both starting on the even bank, in both orders and all four frame
       phases, each at 32 cycles.
     - R1, R11
   * - ``+test=random +seed=1 +operand_stall=30 +result_stall=20 +load_gap=20 +store_stall=20``
     - 60 random micro-ops over registers v1 to v10 (random units, lengths 0 to 511, sources and
       functions), with pipe stalls, lanes held for up to 60 cycles, load gaps and store stalls
     - R2, ordering
   * - ``+test=random +seed=2 +operand_stall=50 +result_stall=40 +load_gap=40 +store_stall=40 +uop_gap=30 +fma_latency=19 +alu_latency=2 +load_early``
     - the same with heavy stalls, gaps on the link, early load data and pipe latencies of 19
       and 2
     - R2
   * - ``+test=model_check``
     - the bench cases of :doc:`model_check` at full length: B1 reader longer than its writer
       (LOAD at 8, 0, 1, 3 and 33), B2 LOAD of one element and a chained FMA, B3 two readers on
       one slot with FMA results held for 5 and 1 cycles, B4 FMA and ALU one cycle apart (also with
       a STORE) at every frame phase, B5 the full chain at pipe latencies 2 and 19 and every frame
       phase, B6 ``alu_res_ready`` never 0 under an offered result at pipe latency 2, B7 a second
       FMA to the register of an FMA with ``vl = 0``, B8 a reader of a queued writer that loses the
       bypass, B9 three LOADs of 232, B10 read before write. Spans must be 32.
     - model check cases, R3, R9, R10, R11
   * - ``+test=short_writer``
     - writers of 0, 1, 3, 8 and 33 elements (LOAD with data 20 cycles late, ALU, FMA) on v1, each
       followed at once by a chained reader of 256 elements and a STORE of v1 at 256. Elements
       past the writer's length must keep their earlier values.
     - R3
   * - ``+test=vector_lengths``
     - LOAD, FMA, ALU and STOREs chained at ``vl`` 0, 1, 7, 9, 255 and 256, back to back and one
       at a time, then each unit alone at each length
     - lane counts, partial groups, empty lanes
   * - ``+test=store_backpressure``
     - stores with 60% stalls, an ALU with its chained STORE held (the ALU must still take its 32
       results in 32 cycles), long store holds inside a chain, then random traffic at 80% store
       stalls
     - writers never wait for readers
   * - ``+test=reset``
     - ``rst_n`` asserted in mid-traffic at 0.07, 0.31, 0.55 and 0.83 of a ``clk`` period after
       an edge and released at 0.45, 0.9, 0.2 and 0.66, a LOAD and its first beat offered from the
       release and taken on the third edge, then a chain checked. During the first core reset
       ``STATUS.CORE_RESET`` reads 1, a core-domain access ends at once with ``pslverr``, and
       ``CTRL`` reads its reset value after release, with ``UOP_COUNT`` counted from the release.
       Then ``presetn`` asserted at three phases of ``pclk`` during core traffic, an access offered
       while it is low must not end, and ``ID``, ``CTRL`` (reset value) and ``STATUS`` are read
       with the setup phase in the first cycle after release. ``UOP_COUNT`` must include the
       micro-ops taken while ``presetn`` was low.
     - R4
   * - ``+test=apb``
     - every register of :doc:`registers`: ``ID`` and ``STATUS`` without wait states, unmapped
       offsets with ``pslverr`` and no wait states, ``paddr[1:0]`` ignored, writes to read-only
       registers ignored, ``CTRL`` reset value, 3 wait states for a core-domain access after an
       idle cycle and 4 right after another, the four counters against the bench's own counts,
       ``COUNT_EN`` at 0, ``COUNT_CLEAR``, ``HOLD_COUNT`` at 0 without hazards and above 0 after a
       write-after-write hold, ``STATUS.BUSY``, and ``ERR_VL`` with the first tag, kept by a write
       of 0 and cleared by a write of 1
     - registers
   * - ``+test=chain_queue``
     - a reader chained to a writer that is queued behind the active writer of another register
       (FMA, LOAD with 50% load gaps, and ALU writers), issued 4, 24 and 44 cycles after the
       writers, with the reader's pipe held so that it loses the bypass, and a later one-group
       writer on the same port
     - R9
   * - ``+test=load_burst``
     - six LOADs of 232 elements back to back with data every cycle (offered before they are
       taken, and from acceptance with a chained ALU on each), then mixed lengths 232, 256, 233,
       231, 1 and 232
     - R10

Figures
-------

``chain_cycles`` is the longest span, over the six observable streams of the measured chain and
the eight lanes, from a stream's first transfer to its last, inclusive: ``fma_op`` (FMA a, b and
c), ``alu_op`` (ALU a and b), ``fma_res``, ``alu_res``, and the load and store beats, which every
lane shares. ``read_latency_cycles`` is the number of edges from the FMA's acceptance edge (E0) to
the edge after which ``fma_op_valid`` is first 1, so an element presented after E12 counts 12.

Seeing the checks fail
----------------------

Each checker was seen to fail on a modified copy of one RTL file, built outside the repository.
Neither change is in the repository.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - result
   * - ``vrf_write_xbar``: bit 0 of element column 3 inverted on ALU result writes
     - ``test=workload`` fails on the final read-back: ``lane 0 st_data: instruction 42 beat 3
       expected 3ebc86dd955a7cf1, seen 3ebc86dd955a7cf0``
   * - ``vrf_link``: ``uop_ready`` without the AND with the core reset
     - ``test=reset`` fails at once: ``core handshake offered while the core is in reset:
       uop_ready 1``

Results
-------

All twelve runs build and run in Verilator and in the four-state simulator, with the same
results. Together they take 2.8 s in Verilator (``test=workload`` 0.11 s) and 6.4 s in the
four-state simulator. Those figures are from the current RTL, on which most runs stop early, and
must be measured again when they pass. Against a sequential stand-in of the block the twelve runs
take about 40,000 cycles in all. The workload, the APB run and the lone run give the same results
from random and all-ones starting states. ``+trace`` prints every micro-op as it is taken, and a
wrong operand or store beat is reported with the register and instruction that last wrote the
value seen.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - run
     - result
     - first failure
   * - ``workload``
     - pass
     - ``chain_cycles`` 32, ``read_latency_cycles`` 12 (the eight back-to-back chains reach 36)
   * - ``lone``
     - fail
     - FMA and ALU one cycle apart, in every lane: with the FMA first, the ALU takes 33 cycles at
       one frame phase. With the ALU first, the FMA takes 33 cycles at one phase and the ALU 34 at
       the next, with a read latency of 13. The lone ALU, FMA and STORE take 32 cycles with a
       read latency of 12.
   * - ``random`` (seed 1)
     - fail
     - watchdog: ``ld_ready`` stays 0 with a beat offered, and FMA v10 = v7 * v10 + v2 waits with
       32 operands in every lane
   * - ``random`` (seed 2)
     - fail
     - watchdog: ``ld_ready`` stays 0 with a beat offered, two ALU operands pending in lane 0
   * - ``model_check``
     - fail
     - B1 with the LOAD at ``vl = 1``: the chained ALU stops after its first element in lane 0
       (31 operands left) and nothing moves. With B1 left out (a local copy of the bench), B4 gives
       an ALU span of 33 and a STORE span of 34, B5 a chain of 43 cycles at pipe latency 2, and
       then ``ld_ready`` stays 0 with a LOAD's beats pending.
   * - ``short_writer``
     - fail
     - watchdog: ALU v1 = v20 - v21 with ``vl = 1`` (the writer) never presents its one operand in
       lane 0, and the chained FMA of 256 waits in every lane
   * - ``vector_lengths``
     - fail
     - watchdog at ``vl = 7``: the chained ALU never presents its one element in lane 0
   * - ``store_backpressure``
     - fail
     - ALU v1 = v6 - v7 (``vl = 101``), chained to LOAD v7 taken one cycle earlier, reads the old
       v7 (as written by an earlier FMA) in lanes 1 to 7
   * - ``reset``
     - fail
     - the first three core trials pass every check. The fourth fails before its reset, on an FMA
       chained to a LOAD taken just before it that reads the old register, as in
       ``store_backpressure``. The APB trials are not reached. Run alone (``+reset=apb``) with
       LOADs and STOREs in place of the random program, they fail because ``CTRL`` reads 0 after
       ``presetn`` is released, where its reset value must have been sent to the core domain.
   * - ``apb``
     - pass
     -
   * - ``chain_queue``
     - fail
     - watchdog: FMA v4 = v9 * v9 + v10, chained to an ALU writer that was queued at issue, has sent
       all 32 operands of every lane but ``fma_res_ready`` never rises
   * - ``load_burst``
     - fail
     - read-back of the last 232-element LOAD finds elements of lanes 0 and 7 with the previous
       contents of the register, then the watchdog

Not covered
-----------

- Scan shift and ``test_mode``. Both stay 0 in every run.
- That no ready depends on the other side's valid in the same cycle. The models never withdraw a
  valid to probe it.
- The exact value of ``HOLD_COUNT`` and the timing of ``STATUS.BUSY``. Only zero, non-zero and
  the drained state are checked.
- A core reset that falls during a core-domain APB access (the bench only reads ``STATUS`` and
  ``CTRL`` while the core is already in reset).
- The chain counters' wrap and the counters' 32-bit wrap.
- Read latency is checked against 12 only where no other instruction contends (``lone``,
  ``workload``). It is not checked to be exactly 12.
- B7 and B9 are checked on data and completion only. The issue cycle of B7's second FMA and the
  lanes' load buffer occupancy in B9 cannot be seen at the ports.
- ``+reset=core`` or ``+reset=apb`` runs one half of ``test=reset``. The runs always use both.
