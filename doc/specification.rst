Sempach-VRF specification
=========================

Sempach-VRF is the vector register file of one core of an eight-core vector processor. It holds
64 vector registers of 256 64-bit elements (128 KB) and serves four pipes of each of eight lanes at
full rate: the FMA pipe (three operands, one result), the ALU pipe (two operands, one result), the
store pipe (one read) and the load pipe (one write). It is built in ASAP7 at 960 MHz as one top
level (``sempach_vrf``) that places one hardened lane partition (``vrf_lane``) eight times, in four
mirrored pairs around a vertical spine.

.. toctree::
   :maxdepth: 1

   interface
   registers
   lane
   spine
   floorplan
   floorplan_top
   budgets
   model_check
   verification
   design_review
   integration

Organization
------------

Vector element ``i`` lives in lane ``i mod 8``. Each lane keeps its 32 elements of every register
in two banks, even groups of four elements in the even bank and odd groups in the odd bank. A bank
is 256 words of 256 bits built from eight ``fakeregfile_128x64`` macros, so the block has 128.

At full load each lane reads six elements and writes three per cycle. A chain of four 256-element
instructions (load, FMA, ALU, store) then streams in 32 cycles after its first result, because
each lane handles 32 elements of each instruction at one element per cycle and chained readers
take their operands from the result ports before the banks are written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - ``vrf_lane_seq``
     - lane micro-op queues, the six read and three write streams, frame counter, chaining checks
   * - ``vrf_lane_stream`` (x6)
     - fill state of one read stream, bypass or bank mode, chained group check, read request
   * - ``vrf_lane_arbiter``
     - read slot arbitration, bank read requests, groups in flight, landing and drop
   * - ``vrf_lane_load_queue``
     - ``LD_CREDITS`` load entries waiting for their LOAD
   * - ``vrf_bank`` (x2)
     - eight macro wrappers, row select on read data, write enables per element column
   * - ``vrf_sram_128x64`` (x8 per bank)
     - wrapper of one ``fakeregfile_128x64`` macro
   * - ``vrf_clock_gate`` (x4 per bank)
     - wrapper of one clock gate cell
   * - ``vrf_read_xbar``
     - rotating crossbar from the two banks to the six collectors
   * - ``vrf_collector`` (x6)
     - operand collector, ``COLLECTOR_DEPTH`` elements
   * - ``vrf_bypass``
     - compare against the three result port registers, select, six operand port registers
   * - ``vrf_write_buffer`` (x3)
     - gathers each write stream's elements into groups, with backpressure
   * - ``vrf_write_xbar``
     - write crossbar to the two banks
   * - ``vrf_link``
     - micro-op link register and skid buffer
   * - ``vrf_scoreboard``
     - hazards, chaining, instance numbers, in-flight counts
   * - ``vrf_broadcast``
     - micro-op pipeline along the spine, equal arrival in every lane
   * - ``vrf_load_stage``, ``vrf_store_stage``
     - 512-bit load and store data paths with credits
   * - ``vrf_core_regs``
     - ``CTRL``, ``ERROR`` and the event counters in the ``clk`` domain, core side of the APB
       handshake
   * - ``vrf_apb_regs``
     - APB registers in the ``pclk`` domain
   * - ``vrf_sync`` (x4)
     - two-stage synchronizer for one bit
   * - ``vrf_reset_sync`` (x2)
     - reset synchronizers, asynchronous assert and synchronous release

The lane's rules (slots, arbitration, collector fill, chaining and bypass) are in :doc:`lane`, the
spine's in :doc:`spine`, and everything seen at the ports in :doc:`interface`.

Read latency
------------

A micro-op taken at the top edge on edge E0 gives its first operand element at every lane's port
after edge E12 when no other instruction contends.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - place
     - register loaded
   * - E0
     - top strip
     - link register
   * - E1
     - top strip
     - scoreboard issue register
   * - E2
     - spine
     - broadcast stage 1
   * - E3
     - spine, at each pair
     - broadcast stage 2
   * - E4
     - lane, inner edge
     - lane micro-op register
   * - E5 to E8
     - lane
     - bank read address register, in the stream's first slot
   * - address + 1
     - macro
     - read access
   * - address + 2
     - lane
     - collector
   * - address + 3
     - lane, outer edge
     - operand port register

The worst slot gives E11, and every stream holds its first element to E12, so the latency is the
same for every micro-op and every lane. The edge between E11 and E12 leaves room for one more
stage if the layout needs it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 1.041667 ns (960 MHz)
     - core, both levels
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB, top level only, asynchronous to ``clk``

The core clock is the HBM3 pin rate of 6.4 Gb/s times 3/20, so it keeps a fixed ratio with the
memory interface. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on
the macros, which have a typical timing view only.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 by
case analysis and both clocks run at 10 ns. Crossings between ``clk`` and ``pclk`` are bounded by
a maximum delay of 1.0 ns without clock latency, with hold cut, and never by clock groups.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each has a synchronizer that
asserts asynchronously and releases on the second edge of its own clock. All other flip-flops are
scan flip-flops with synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. The core synchronizer's output reaches every lane as ``spine_rst_n`` through a buffer tree
timed as a one-cycle path, so every lane leaves reset on the same edge and the frame counters
agree.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in the constraints has its reason beside it. Those inside one clock rest on the
checks below.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - exception
     - reason
     - shown by
   * - false path from ``spine_rst_n`` to the lane's outputs (lane), and through the lanes'
       ``spine_rst_n`` pins to the top's outputs
     - the reset forces the gated valids and readies low without a clock, and at its release
       every register behind those gates already holds 0
     - an assertion in ``vrf_lane`` (after any edge with the reset low, every such register is 0),
       run in every bench run
   * - false path to ``scan_out`` in ``func``
     - ``scan_out`` carries no function while ``scan_en`` is 0, and the shift mode times it
     - the scan shift simulation of every chain, which also shows that only the chains' last
       flops drive ``scan_out``
   * - two-cycle setup from ``scan_in`` in ``func``, hold kept
     - ``scan_in`` reaches only the scan inputs of flops whose scan enable is 0 in ``func``, and
       the shift mode times it in full
     - the floorplan check's chain walk from each ``scan_in`` through scan inputs alone

Clock gates are instantiated through ``vrf_clock_gate`` or inferred by synthesis, all with the
test enable on ``scan_en``. The lane has four scan chains. The top brings the 32 lane chains, four
spine chains and one ``pclk`` chain to its own ports. Scan flip-flops are swapped in after the
floorplan and the chains are stitched by placement.

Memories
--------

``fakeregfile_128x64`` is 8.36 by 33.6 um, with every signal pin on its left edge on M4, separate
read and write clocks, 218 ps from clock to output and 50 ps setup and hold. It has a typical view
only, so sign-off derates it by 10%. The kit's simulation model has the wrong ports, and the
project uses its own model, which returns X and reports an error when one word is read and written
on the same edge. ``wmask_in`` is tied to all ones, and partial groups are written with the write
enables of the element columns.

The macros' clock pins hang on their own branch, about 50 ps ahead of the register tree, so the
address and data registers meet the 50 ps hold without delay chains. At FF the lead shrinks to
about 29 ps and leaves about 5 ps of hold margin, so hold into the macros is checked from the
first routed run.

The macro's Liberty charges 1.345 pJ on every edge of each clock pin, 2.6 mW per free-running pin
at 960 MHz, and sign-off adds 2.0 mW per macro. Each row of four macros therefore gets its read
and write clocks through a clock gate enabled by that row's access in the next cycle. At full load
a macro is read-clocked in about 0.375 of the cycles and write-clocked in about 0.19, about 1.5 mW
from Liberty.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - budget
   * - cells
     - 25,000 per lane and 14,000 in the top's own logic, about 214,000 placed in all. Sign-off's
       planned size is twice each estimate (50,000 and 28,000), because synthesis settings alone
       move the count by half. The project holds its own count to the estimate.
   * - static IR drop
     - 3% per rail, split as 2.2% for the top grid and 0.8% inside the lane, with 2.0 mW per macro
       added to its Liberty power
   * - SLVT
     - at most 25% of cells at each level, LVT unrestricted
   * - top port delays (``func``)
     - pipe ports 420 ps, micro-op link 520 ps, load and store data 570 ps, APB 4.5 ns, input and
       output, minimum 0
   * - top port delays (``shift``)
     - 4.0 ns
   * - lane port budgets
     - set at RTL freeze from the placed top and rebudgeted once from flat timing, see
       :doc:`floorplan` and, for every context and the rebudget, :doc:`budgets`
   * - power estimate
     - 128 macros at about 3.5 mW (1.5 mW from Liberty with gated clocks plus 2.0 mW) and about
       40 mW of logic per lane, about 0.8 W or 5 W/mm2 over the die
