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

The RTL instantiates three kit cells: ``ICGx1_ASAP7_75t_L`` in ``vrf_clock_gate``, and
``INVx1_ASAP7_75t_L`` and ``AO22x1_ASAP7_75t_L`` in ``vrf_reset_sync``. ``tb/files.f`` takes their
behavioural models from ``model/cells`` for a run by hand. Sign-off brings its own models of kit
cells and reads only the files that the design description lists.

Pipe models
~~~~~~~~~~~

Each pipe model watches the micro-op link, as the real pipe does, and queues every FMA or ALU
instruction with its own lane's element count ``n(k)`` and its function (micro-op bits
``[63:48]``: 0 add, 1 xor, 2 subtract). It computes ``a * b + c`` (FMA, 64-bit wrap) or the ALU
function from the operands it receives and returns the result after a fixed latency
(``+fma_latency``, default 6, ``+alu_latency``, default 4). Operand ready and result valid are
withdrawn at random with the percentages ``+operand_stall`` and ``+result_stall``, and the runs
can hold the operand ready of chosen lanes low for a while. A result valid, once raised, stays
until its transfer. Any function other than 1 and 2 is an add, so a micro-op may carry any value
in the unread function field.

Every bench model offers its transfers while ``rst_n`` is low and withdraws them when the pin
rises. In functional mode the core ignores them until the third edge anyway. In test mode the core
leaves reset with the pin, and a stale offer would be taken on the first edge. The store sink
raises ``st_ready`` in reset too, unless the run holds it low.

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
beats. A ``vl`` above 256 is taken as 256 and sets ``ERR_VL``. The model keeps the tag of the
first flagged micro-op until the bench clears the error or the core is reset, as ``ERROR`` does.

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
   * - first element
     - no FMA or ALU instruction presents its first element in any lane before E12, counted from
       its acceptance on the link
   * - core reset
     - 10 ps after ``rst_n`` falls, and on every ``clk`` edge while it is low and on the first two
       edges after it rises, ``uop_ready``, ``ld_ready``, ``st_valid`` and every ``fma_op_valid``,
       ``alu_op_valid``, ``fma_res_ready`` and ``alu_res_ready`` are 0. On the third edge
       ``uop_ready`` and ``ld_ready`` are 1. With ``test_mode`` at 1 the synchronizer follows the
       pin, so the outputs are 0 only while the pin is low and the two readies are 1 on the first
       edge.
   * - APB reset
     - 10 ps after ``presetn`` falls, and on every ``pclk`` edge while it is low and on the first
       two edges after it rises, ``pready`` and ``pslverr`` are 0
   * - unknown controls
     - after the first reset no core handshake output and neither ``pready`` nor ``pslverr`` is X
       (four-state simulator)
   * - lanes in step
     - ``fma_op_valid``, ``alu_op_valid``, ``fma_res_ready`` and ``alu_res_ready`` are each 0 in
       every lane or 1 in every lane. The lanes are identical and have no lane index, so with equal
       element counts and equal handshakes they must move together. The check is suspended by a
       stall of some lanes only, by random pipe stalls, by test mode and by a micro-op whose
       ``vl`` is not a multiple of 8, and it resumes after 40 idle cycles.
   * - macro
     - a read and a write of one macro word on one edge stops the run with ``$error`` in the
       macro model
   * - watchdog
     - 3,000 cycles without a transfer while work is pending, or the run's cycle limit
       (``+cycles``, default 200,000), ends the run with ``BENCH FAIL``. New work given to an idle
       bench starts the count again.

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
       last element in every lane, the ALU and FMA with their first element at exactly E12 in
       every lane. Then an FMA and an ALU taken one cycle apart, both starting on the even bank,
       in both orders and all four frame phases, each at 32 cycles. Then an FMA, a STORE taken 2
       or 10 cycles after it and an ALU taken 10 cycles after the STORE, all from the banks, in
       all four frame phases, each at 32 cycles. Last, eight pairs and triples of independent
       FMA, ALU and STORE micro-ops taken 8, 9 or 1 cycles apart in all four frame phases, whose
       spans are printed and not checked (see `Mutants`_).
     - R1, R11, slot owners, spans at other offsets
   * - ``+test=random +seed=1 +operand_stall=30 +result_stall=20 +load_gap=20 +store_stall=20``
     - 60 random micro-ops over registers v1 to v10 (random units, lengths 0 to 511, sources and
       functions, a quarter of the ALU micro-ops with a random 16-bit function field), with pipe
       stalls, lanes held for up to 60 cycles, load gaps and store stalls. Then ``UOP_COUNT``,
       ``LD_COUNT`` and ``ST_COUNT`` against the bench's counts from reset, ``ERROR`` against the
       model, and a lone ALU, FMA and STORE as in ``lone``, so that a stream whose counts a drop
       or a stall left wrong shows as lost rate.
     - R2, ordering, drops, counters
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
       past the writer's length must keep their earlier values. Then an FMA and a LOAD of 160 and
       of 72 elements on v1, whose results and beats come about one in three cycles, with an ALU
       of 256 elements reading v1 as both sources, taken after the writer's first result. The
       ALU starts on the banks and may read each group only once it is committed, the writer's
       last group (4 of 20 elements per lane, 2 of 9) included. A STORE of one element per lane
       follows the ALU, so that no other count on the link matches the writer's.
     - R3, chained bank reads
   * - ``+test=vector_lengths``
     - LOAD, FMA, ALU and STOREs chained at ``vl`` 0, 1, 7, 9, 255 and 256, back to back and one
       at a time, then each unit alone at each length on registers v40 to v63, the ALU with the
       upper bits of its function field set
     - lane counts, partial groups, empty lanes, upper registers
   * - ``+test=store_backpressure``
     - stores with 60% stalls, an ALU with its chained STORE held (the ALU must still take its 32
       results in 32 cycles), long store holds inside a chain, then random traffic at 80% store
       stalls
     - writers never wait for readers
   * - ``+test=reset``
     - four core resets, two kinds of APB reset trial, core resets that cut APB accesses in their
       setup and access phases, a ``CTRL`` read cut by a core reset of 4 or 45 cycles at 24
       offsets from the rise of its request to past the end of the access, and test mode, as
       listed below
     - R4
   * - ``+test=apb``
     - every register of :doc:`registers`: ``ID`` and ``STATUS`` without wait states, unmapped
       offsets with ``pslverr`` and no wait states, ``paddr[1:0]`` ignored, writes to read-only
       registers ignored, ``CTRL`` reset value, 3 wait states for a core-domain access after an
       idle cycle and 4 right after another, the four counters against the bench's own counts,
       ``COUNT_EN`` at 0, ``COUNT_CLEAR``, ``HOLD_COUNT`` at 0 without hazards and above 0 after a
       write-after-write hold, ``STATUS.BUSY``, and ``ERR_VL`` with the first tag, kept by a write
       of 0 and cleared by a write of 1. The two captured tags (0x5A5 and 0xADE) set every tag bit
       between them.
     - registers
   * - ``+test=chain_queue``
     - a reader chained to a writer that is queued behind the active writer of another register
       (FMA, LOAD with 50% load gaps, and ALU writers), issued 4, 24 and 44 cycles after the
       writers, with the reader's pipe held so that it loses the bypass, and a later one-group
       writer on the same port. Then, with no stall, a reader of a queued FMA writer and one of a
       queued ALU writer, each of which must end at most 4 cycles after its writer's last result in
       every lane. Last, for each write port, five writers in a row (one element per lane, three with
       none, one element again to the first one's register), read by an FMA, an ALU and a STORE.
       The fifth writer has the first one's instance number, and the first one's entry is still in
       the result port register, where no reader may take it.
     - R9, instance wrap
   * - ``+test=load_burst``
     - six LOADs of 232 elements back to back with data every cycle (offered before they are
       taken, and from acceptance with a chained ALU on each), then mixed lengths 232, 256, 233,
       231, 1 and 232
     - R10

A run without ``+test`` goes through ``workload``, ``lone``, ``model_check``, ``short_writer``,
``vector_lengths``, ``chain_queue``, ``load_burst``, ``store_backpressure`` and both random runs
in one run, with a core reset before each part and the stalls, gaps and latencies of the list
above (the second random part reseeds the bench's generator with 2). The lane partition is signed
off with this single run, and it takes 1.6 s in Verilator (29,455 cycles, in the lane's bench
group of :doc:`../runs/lane_mutants`).

The reset run has these parts. ``+reset=core`` or ``+reset=apb`` runs the first or the second
alone, and sign-off always runs all of them.

- Four core resets in mid-traffic, asserted at 0.07, 0.31, 0.55 and 0.83 of a ``clk`` period after
  an edge and released at 0.45, 0.9, 0.2 and 0.66. A LOAD and its first beat are offered from the
  release and must be taken on the third edge, then a chain is checked. During the first one
  ``STATUS.CORE_RESET`` reads 1, a core-domain access ends at once with ``pslverr``, and after the
  release ``CTRL`` reads its reset value and ``UOP_COUNT`` counts from the release.
- Three APB resets at three phases of ``pclk`` during core traffic. An access offered while
  ``presetn`` is low must not end. ``ID``, ``CTRL`` and ``STATUS`` are read with the setup phase in
  the first cycle after the release. In the second trial the counters are stopped before the
  reset, so ``CTRL`` must still read 0 after it and none of the four counters may move. In the
  others ``UOP_COUNT`` must include the micro-ops taken while ``presetn`` was low.
- Sixteen core resets that cut a CTRL write of 0 with a read queued behind it. The reset falls
  between 2.5 ns and 55 ns after the write's request is raised and lasts 4 or 45 cycles. Both
  accesses must end, one that ends with ``pslverr`` must read 0, and ``CTRL`` must read 1
  afterwards, because the reset undoes the write.
- Forty core resets around the setup phase of a ``CTRL`` access, twenty on a write of 0 with
  ``CTRL`` at 1 and twenty on a read with ``CTRL`` at 0. The reset falls 0.6, 3.9 or 7.2 ns into
  the setup phase, or 0.3 or 0.9 ns after it ends, before the core can have seen the request. It
  is released 0.45 of a ``clk`` period after edge -4, -2, -1, 0, 3 or 40, where edge 0 is the last
  rising edge of ``clk`` before the setup phase ends, and at least one period after the fall. With
  edge -1 the core synchronizer releases on the first edge after the request is raised. After a
  fall in the setup phase, an access that ends normally must have been performed after the reset,
  so ``CTRL`` reads 0 after the write and the read returns 1. One that ends with ``pslverr`` must
  return 0 and leave ``CTRL`` at 1. After a fall past the setup phase the access must end with
  ``pslverr``.
- A core reset while beats of a STORE wait at the output. ``st_ready`` is held low from ten cycles
  before the fall until twelve edges after the release, and ``st_valid`` must be 0 after each of
  the edges R1 to R12 (:doc:`interface`, Reset). No beat of the cut STORE may be taken once
  ``st_ready`` rises.
- Test mode. With both resets low, ``test_mode`` rises and ``scan_in`` takes eight patterns while
  ``scan_en`` pulses in the high phase of ``clk``. Both pins are released together, and a LOAD
  offered from the release must be taken on the second edge. A chain runs in test mode. Then both
  resets fall again, ``test_mode`` returns to 0 while they are low, and after a normal release a
  chain runs and ``UOP_COUNT`` must read 3.

``scan_en`` is kept away from every clock edge, because scan chains exist only in the netlist,
where a shift would load the flops from ``scan_in``. In its high phase the clock gates' latches
are closed, so the pulses change nothing in the RTL either.

Figures
-------

``chain_cycles`` is the longest span, over the six observable streams of the measured chain and
the eight lanes, from a stream's first transfer to its last, inclusive: ``fma_op`` (FMA a, b and
c), ``alu_op`` (ALU a and b), ``fma_res``, ``alu_res``, and the load and store beats, which every
lane shares. ``read_latency_cycles`` is the number of edges from the FMA's acceptance edge (E0) to
the edge after which ``fma_op_valid`` is first 1, so an element presented after E12 counts 12.

Results
-------

All twelve runs pass in Verilator and in the four-state simulator, with the same transfer counts
in both. Together the runs simulate about 60,100 ``clk`` cycles and take 3.6 to 5.5 s in
Verilator, with ``test=reset`` the longest at 1.0 to 1.3 s, depending on the load of the machine,
and 17 s in the four-state simulator, compile included (the top's bench groups of
:doc:`../runs/lane_mutants` and a run by hand).
``+trace`` prints every micro-op as it is taken, and a wrong operand or store beat is reported with
the register and instruction that last wrote the value seen.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - figures
   * - ``workload``
     - ``chain_cycles`` 32, ``read_latency_cycles`` 12, ``cycles`` 376 for the eight chains
   * - ``lone``
     - every lone instruction and every FMA and ALU pair at 32 cycles, read latency 12. Every
       stream of the FMA, STORE and ALU trials at 32 cycles. The offset cases span up to 35
       cycles, as listed under `Mutants`_.
   * - ``short_writer``
     - the ALU that starts after its writer's first result spans 64 and 60 cycles behind the
       160-element FMA and LOAD, and 40 and 44 behind the 72-element ones
   * - ``reset``
     - of the sixteen cut accesses, the write ends with ``pslverr`` in four and the read behind it
       in ten. Every read that ends normally reads 1. Of the forty setup phase cuts, the accesses
       released after edge -4 or -2 end normally and the others with ``pslverr`` (16 writes and 16
       reads). Of the 24 ``CTRL`` reads cut by a core reset, the two whose reset fell before the
       core's answer end with ``pslverr`` and the other 22 read 1 (a probe line in a copy of the
       bench, run record ``runs/core_reset_answer.rst``). In test mode the LOAD is taken on the
       second edge.
   * - ``chain_queue``
     - each reader of a queued writer ends 2 cycles after its writer's last result

The setup phase cuts first failed on three ``CTRL`` writes whose reset fell 0.6, 3.9 and 7.2 ns
into the setup phase and was released after edge -1::

    CTRL write with core reset at 10655.914 ns to 10663.776 ns, setup phase 10655.314 ns to
    10665.314 ns: ended with pslverr 1, then CTRL read 00000000 pslverr 0, expected 00000001

The request was raised at 10665.314 ns, and the core synchronizer released on the next ``clk``
edge, at 10665.391 ns. The core's request synchronizer still showed the request low on the edge
after, so the core counted it as raised after its reset and performed the write. The APB side had
sampled the core reset as still low, so the waiting access was abandoned and ended with
``pslverr = 1`` while ``CTRL`` kept the 0 written. The core side now arms only once it has seen the
request low on two edges in a row after its reset, and all forty cuts pass.

Seeing the checks fail
----------------------

Each change below was made in a copy of the RTL outside the repository, and the twelve runs were
repeated on it. None of the changes is in the repository.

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
   * - ``vrf_lane_seq``: bit 0 of the start count's decrement held at 0
     - every run fails, for example ``lane 0 fma_op: instruction 3 presented its first element
       after E9``
   * - ``vrf_lane_stream``: a stream on a queued writer leaves the bypass at once
     - ``test=chain_queue`` fails: ``lane 0: reader 48 of queued writer 47 ended 11 cycles after
       it``
   * - ``vrf_bypass``: a match without the result port register's valid
     - seven runs fail on operands. With the change in lane 3 and FMA ``a`` alone,
       ``test=chain_queue`` fails for each write port: ``lane 3 fma_op: instruction 57 element 3``,
       where the FMA reader sees the first writer's element.
   * - ``vrf_lane_arbiter``: bit 2 of the dropped count inverted for FMA ``b``
     - both random runs, ``reset`` and ``chain_queue`` fail. With the inversion on the other
       side, seed 1 fails on ``fma_op after random traffic: instruction 71 took up to 39 cycles``.
   * - ``vrf_core_regs``: ``acknowledge_error`` held at 0
     - ``test=reset`` fails on the four setup phase cuts that fall after the setup phase and are
       released after edge 3, for example ``CTRL read with core reset at 20265.614 ns to
       20267.890 ns, setup phase 20255.314 ns to 20265.314 ns: ended without pslverr, data
       00000000, before the core saw the request``. The sixteen cuts after the request pass.
   * - ``vrf_core_regs``: armed on the first edge with the request low after reset
     - ``test=reset`` fails on the three setup phase cuts given under Results.
   * - ``vrf_lane_arbiter``: no slot owner in any frame cycle (lane mutant 23)
     - ``test=lone`` fails in all eight FMA, STORE and ALU trials, for example ``fma_op beside a
       later ALU: instruction 24 took up to 33 cycles, limit 32, in lanes 0 1 2 3 4 5 6 7``. The
       other eleven runs pass.
   * - ``vrf_lane_stream`` of ALU ``b``: bit 0 of the group held at 1 in the compare with the
       writer's group count (lane mutant 30)
     - ``test=short_writer`` fails on the 160-element writers: ``lane 0 alu_op: instruction 66
       element 128 expected a d6b9829ed7c3dd90 b d6b9829ed7c3dd90, seen a d6b9829ed7c3dd90 b
       f79e003bb887dff1``, where the seen ``b`` is v1 as the LOAD before the writer left it. The
       72-element writers stop the run in the macro model, with word 5 read and written on one
       edge. ``test=reset`` fails too, on a read and write of one word in its random traffic.
   * - ``vrf_store_stage``: ``output_valid`` without its reset (top mutant 29)
     - ``test=reset`` fails on the STORE held across a core reset: ``st_valid 1 after edge R2 of
       the core reset release, with no STORE``. Before that case the sink raised ``st_ready`` in
       reset, which emptied the output register, and the mutant survived.

Coverage
--------

Sign-off's coverage check over all twelve runs reaches 99.5% of the RTL's lines (784 of 788) and
99.5% of its branches (365 of 367), in the top's sign-off run of ``make signoff`` on the release
build. What is left cannot be reached from the ports:

- ``vrf_lane_seq``, the branch that queues a new read instruction in the cycle its port takes up
  the queued one (four lines and one branch). A port's third instruction issues only after the
  scoreboard has the first one's done pulse from every lane, and a lane sends that pulse in the
  cycle after it retires the instruction. The queued one has then already moved up.
- ``vrf_apb_regs``, the ``START`` state kept for a second ``pclk`` cycle. The core drops its
  acknowledge about three ``clk`` cycles after the request falls, so at 960 MHz against 100 MHz
  the synchronized acknowledge is always low by the second cycle of ``START``.

Mutants
-------

The lane partition has its own draw, taken in the lane's modules and caught by the top-level
bench through its run without ``+test``. With only the workload in that run it caught 20 of 30
over all modules and 12 of 20 in control logic, against bars of 26 and 14. Most survivors changed
arbitration order, collector fill or chaining, which the workload leaves at full rate. With the
whole sequence in that run, ``signoff run signoff/vrf_lane.toml --only mutants`` (273 s at 4 jobs)
gave these figures. A mutant is placed in every lane at once, so the lanes-in-step check adds no
catch here. The sequence catches them on spans, data and the watchdog.

.. list-table::
   :header-rows: 1

   * - draw
     - workload alone
     - sequence
     - whole sign-off run before the cases for 23 and 30
     - present bench
     - bar
   * - all modules
     - 20 of 30
     - 26 of 30 (one more equivalent)
     - 25 of 30 (one more equivalent)
     - 28 of 30 (one more equivalent)
     - 26
   * - control logic
     - 12 of 20
     - 20 of 20 (one more equivalent)
     - 20 of 20 (one more equivalent)
     - 20 of 20 (one more equivalent)
     - 14

That whole sign-off run failed the bar with five survivors. Mutants 23 and 30 are now caught by
new cases in ``lone`` and ``short_writer``. We ran the sign-off's own mutated lane netlist in the
lane's single run, with mutant 23 and with mutant 30 switched on, and both failed as under
`Seeing the checks fail`_, while the run passed with no mutant on.

The present bench is that of commit ``f7f0754`` with the changes of :doc:`../runs/lane_mutants`.
On it, ``signoff run signoff/vrf_lane.toml --only mutants -j 4`` (folder ``lane_mutants2`` of
that record, 297 s, before the last change, which the lane's single run does not contain) catches
27 of 30 over all modules (90%) and 20 of 20 in control logic (100%). With the read clock check of
the macro model (folder ``lane_mutants`` of step 4 in that record, 334 s) it catches 28 of 30
(93.3%) and 20 of 20, the figures of the table's present bench. The sign-off and release runs of
release 1.0 (commit ``d672e3b``) and of release 1.1 (``fe265c6``) gave the same.
The same check on the bench of ``f7f0754`` with only the offset cases added gave 26 of 30, as the
lane's last whole sign-off run did, with mutant 17 surviving beside 11, 25 and 26. The STORE that
now follows the late reader in ``short_writer`` catches 17. Mutants 11, 25 and 26 change nothing
that the ports show, and the macro model's read clock check catches 11:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - status
   * - 11
     - ``vrf_clock_gate`` of bank 1 row 0, read gate enable held at 1
     - caught by the macro model's read clock check. The row's macros are clocked in every
       cycle, but their read enable still comes from ``row_read_q`` and their output holds when
       it is 0, so only the macro clock pins show it, see below.
   * - 17
     - ``vrf_lane_seq``, the FMA port's element count for its chained readers read from the load
       port's entry
     - caught by ``test=short_writer``, see below
   * - 23
     - ``vrf_lane_arbiter``, no slot owner in any frame cycle
     - caught by ``test=lone``, see below
   * - 25
     - ``vrf_collector`` of ALU ``b``, entry 6, bit 3 of ``distance`` inverted
     - equivalent. With a depth of 8 the offset is taken modulo 16, and adding 8 on either branch
       gives the same offset.
   * - 26
     - ``vrf_write_buffer`` of the FMA result, bit 0 of ``result_index_q`` held at 1 in the
       compare for group buffer 1, column 3
     - equivalent over any sequence of results, although sign-off's proof did not settle it in
       time. Element ``4g+2`` of an odd group ``g`` is also copied into column 3, and element
       ``4g+3`` overwrites it before the group is ready. When ``4g+2`` is the last element (7, 15,
       23 or 31 elements in the lane), column 3 is masked off in ``write_columns`` and the macro
       is not written.
   * - 30
     - ``vrf_lane_stream`` of ALU ``b``, bit 0 of the group held at 1 in
       ``{1'b0, group} >= writer_groups``
     - caught by ``test=short_writer``, see below

Mutant 17 gives a reader of the FMA port the load port's element count. While the load port is
idle it loads the count of every micro-op on the link, so that count was the reader's own (32)
in every earlier case, and the reader then only waited for the writer's last group, as it must
anyway. In ``short_writer`` a STORE of one element per lane now follows the ALU that starts on the
banks behind a paced FMA of 160 or 72 elements. Under the mutant the ALU reads the FMA's second
group from the banks before it is written (``lane 0 alu_op: instruction 337 element 32 ... seen a
is v1 as written by instruction 335``, the LOAD before the FMA). The RTL keeps the figures of that
case (64, 60, 40 and 44 cycles).

Mutant 11 holds one row's read clock gate open. :doc:`lane` (Macro clocks) and :doc:`specification`
(Memories) state that a row's gate passes exactly the macro read edge that follows its request,
so a macro is clocked only when it is accessed, but neither says what the gate does on the edge
after a core reset cuts a read. The RTL passes that edge with the read enable already forced low,
which ``test=reset`` shows three times. The ports do not show the macro clocks. A checker bound to
the macro model caught a read gate held open, and gates held shut on the read and on the write
side, but sign-off's design check refuses any bench that reaches inside the design, so the bench
keeps to the ports. The check is therefore in the macro model, which every simulation and
sign-off's runs use. From the first read on, a read clock edge with ``ren_in`` low is an error,
except the one edge after ``ren_in`` fell between two edges (a core reset or ``scan_en`` that
withdraws a latched read) and an edge on which the write clock rose too with ``wen_in`` low (both
gates held open by ``scan_en``). It is judged at the falling edge, since a zero-delay netlist
raises the two clocks in different delta cycles. A write clock check is not possible in the
same way, because a partial group clocks the masked columns of its row. The runs and what the
check cannot see are in :doc:`../runs/lane_mutants`.

Mutant 30 lets ALU ``b`` read the writer's last group early when the writer has an odd number of
groups in the lane. A reader taken together with its writer stays on the bypass, and past the
writer's length it reads only elements that the writer does not write, so the earlier runs saw the
right data. In the new case the ALU is taken after the writer's first result, so it starts on the
banks, and the writer gives about one result in three cycles, so the early read returns the old
v1.

Mutant 23 shares every frame cycle as the spare one, fewest elements buffered first. The cases
with fixed rates (lone instructions, the pairs, B4 and B5) still span 32 under it, because their
streams start together with empty collectors. It shows when an instruction starts beside one that
is already streaming. The FMA's streams then hold five or six elements against the ALU's none,
and only the owner's priority keeps the FMA in its slots. The rules of :doc:`lane` (Arbitration),
applied cycle by cycle as in the depth sweep of :doc:`model_check`, give 32 for every stream of
the new case in all four frame phases, and 33 for the FMA with the slots shared. Applied to FMA,
ALU and STORE pairs and triples at offsets of 2 to 20 cycles, the same rules reproduced every span
that the RTL gives (1,320 cases), so the expected 32 rests on the specification. Other offsets
give spans of up to 35 under the specification's own order. ``test=lone`` now ends with eight such
cases, pairs and triples of independent FMA, ALU and STORE micro-ops taken 8, 9 or 1 cycles apart,
each in all four frame phases. The specification gives no bound for them, so the bench prints
their spans and checks only data and completion. In the run of :doc:`../runs/lane_mutants` the
RTL gave the spans below, the same in all 32 trials as the rules of :doc:`lane` applied cycle by
cycle. Only the longest span over the four phases is given.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - micro-ops and offsets (cycles)
     - longest span, in the order taken
   * - FMA, ALU +9
     - 33, 33
   * - ALU, FMA +9
     - 34, 32
   * - ALU, FMA +9, STORE +9
     - 35, 32, 32
   * - FMA, STORE +8, ALU +9
     - 35, 35, 33
   * - STORE, FMA +8, ALU +9
     - 35, 35, 33
   * - STORE, ALU +8, FMA +9
     - 35, 34, 32
   * - ALU, STORE +9, FMA +1
     - 35, 32, 32
   * - FMA, ALU +9, STORE +1
     - 35, 32, 33

For the top level, ``signoff run signoff/sempach_vrf.toml --only mutants -j 4``, with its default
draw, all twelve runs and the lanes-in-step check, catches 29 of 30 mutants over all modules (one
more proved equivalent) and 19 of 20 in control logic, against bars of 26 and 14 (folder
``top_mutants3`` of :doc:`../runs/lane_mutants`, 767 s). The top's last whole sign-off run and the
same check before the STORE held across a core reset was added to ``test=reset`` gave 28 of 30.
Mutant 29 there, the store stage's ``output_valid`` without its reset, survived because the store
sink raised ``st_ready`` in every reset and so emptied the output register.

An earlier run, on the RTL of that time and on the bench before the checks on first-element
timing, readers of queued writers, stale result port entries and rate after random traffic were
added, gave 26 of 30 and 17 of 20 (without ``lone`` and ``model_check``, which then failed). Its
survivors included the start count, a stream on a queued writer, the bypass valid and the dropped
count, which the runs now catch, as the table above shows.

Both survivors change no output:

- ``vrf_write_buffer``, bit 5 of ``next_index`` held at 0. The bit is 1 only after element 31,
  which closes a full group, and a full group is written whether or not it is marked last.
- ``vrf_lane_seq``, ``queued_pointer_queued_q`` cleared on every take-up. It is read only while a
  queued instruction waits, and a take-up either moves that instruction up or finds none. The
  branch that loads it on a take-up is the unreachable one named under coverage.

Not covered
-----------

- Scan shift. The chains are inserted in the layout, so in the RTL ``scan_out`` is 0 and
  ``scan_in`` unused. The bench does not check ``scan_out``, which the netlist drives from the
  chains, and never lets a clock edge see ``scan_en``.
- In test mode, only the release of the core reset and a chain are checked. No APB access is made.
- That no ready depends on the other side's valid in the same cycle. The models never withdraw a
  valid to probe it.
- The exact value of ``HOLD_COUNT`` and the timing of ``STATUS.BUSY``. ``HOLD_COUNT`` is checked at
  zero and above zero and printed after the random runs.
- ``ERR_VL`` when a flagged micro-op issues on the edge that clears it, and the counters' 32-bit
  wrap.
- A ``presetn`` pulse that cuts a core-domain handshake, and the extra wait state that the next
  access may then take.
- Read latency is exactly 12 only for the lone ALU and FMA (``lone`` and after each random run).
  Elsewhere it is checked to be at least 12. The STORE's first beat has no figure at the ports.
- The arbitration order is not checked cycle by cycle. It shows only through the spans and the
  first-element edge of the cases with fixed rates, the FMA, STORE and ALU trials of ``lone``, and
  the lanes-in-step check.
- Clock gating of the macros. A gate that passes every edge changes only power, which no run
  measures against the specification, and the macro clocks cannot be seen from the ports.
- B7 and B9 are checked on data and completion only. The issue cycle of B7's second FMA and the
  lanes' load buffer occupancy in B9 cannot be seen at the ports.
