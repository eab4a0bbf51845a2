APB registers
=============

The APB slave has eight 32-bit registers at word offsets from 0x000. ``paddr[1:0]`` are ignored,
and every access is a full word. ``ID`` and ``STATUS`` are answered in the ``pclk`` domain. The
others are held in the core domain and reached over a request and acknowledge handshake (see
:doc:`spine`), so they take wait states and are refused while the core is in reset.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 34 10 12 8 14

   * - offset
     - name
     - fields
     - access
     - reset
     - domain
     - wait states
   * - 0x000
     - ``ID``
     - ``[31:0]`` 0x5652_4601
     - RO
     - 0x5652_4601
     - none
     - 0
   * - 0x004
     - ``CTRL``
     - ``[0] COUNT_EN``, ``[1] COUNT_CLEAR``
     - RW, W
     - 0x0000_0001
     - ``clk``
     - 3
   * - 0x008
     - ``STATUS``
     - ``[0] CORE_RESET``, ``[1] BUSY``
     - RO
     - follows the core
     - ``pclk``
     - 0
   * - 0x00C
     - ``ERROR``
     - ``[0] ERR_VL``, ``[27:16] ERR_TAG``
     - W1C, RO
     - 0x0000_0000
     - ``clk``
     - 3
   * - 0x010
     - ``UOP_COUNT``
     - ``[31:0]``
     - RO
     - 0
     - ``clk``
     - 3
   * - 0x014
     - ``HOLD_COUNT``
     - ``[31:0]``
     - RO
     - 0
     - ``clk``
     - 3
   * - 0x018
     - ``LD_COUNT``
     - ``[31:0]``
     - RO
     - 0
     - ``clk``
     - 3
   * - 0x01C
     - ``ST_COUNT``
     - ``[31:0]``
     - RO
     - 0
     - ``clk``
     - 3

Bits not listed read as 0 and ignore writes. A write to a read-only register is ignored and ends
without an error, with the wait states of that register.

The reset column applies to the register's own domain. ``CTRL``, ``ERROR`` and the four counters
take their reset values only from ``rst_n``. A ``presetn`` pulse leaves them unchanged and the
counters keep counting, so ``CTRL`` written to 0 still reads 0 after an APB reset.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - ``ID``
     - "VRF" in ASCII in bits 31 to 8, and the register map's version, 1, in bits 7 to 0
   * - ``COUNT_EN``
     - the four counters count while it is 1
   * - ``COUNT_CLEAR``
     - writing 1 sets all four counters to 0 on the core edge that performs the write. It reads as
       0. A clear wins over a count on the same edge.
   * - ``CORE_RESET``
     - 1 while the core domain is in reset, as seen through a two-stage synchronizer in ``pclk``
   * - ``BUSY``
     - 1 while the link holds a micro-op or any instruction is in flight in the scoreboard, through
       a two-stage synchronizer. Load beats waiting in the lanes for their LOAD and store beats in
       the spine's store buffers, output stage or on ``st_data`` do not set it, so 0 does not mean
       that the core holds no data.
   * - ``ERR_VL``
     - set when a micro-op with ``vl`` above 256 issues. Writing 1 clears it and ``ERR_TAG``. When a
       flagged micro-op issues on the edge that clears, the new error is kept.
   * - ``ERR_TAG``
     - the ``tag`` of the first micro-op flagged since ``ERR_VL`` was last clear, 0 while
       ``ERR_VL`` is 0
   * - ``UOP_COUNT``
     - micro-ops taken on the link
   * - ``HOLD_COUNT``
     - ``clk`` cycles in which the scoreboard has a micro-op to issue and holds it
   * - ``LD_COUNT``
     - load beats taken on ``ld_data``
   * - ``ST_COUNT``
     - store beats taken on ``st_data``

The counters are 32 bits wide and wrap. A read returns the value on the core edge that performs
the read.

Access timing
-------------

An access to ``ID`` or ``STATUS`` ends in its first access cycle (no wait states). So does an
access to an offset from 0x020 to 0xFFC, which is not mapped. It ends with ``pslverr = 1`` and read
data 0, and a write has no effect.

An access to a core-domain register starts its request at the end of the setup phase. With
``clk`` at 960 MHz and ``pclk`` at 100 MHz it takes 3 wait states. It takes 4 when its setup phase
comes in the cycle right after the end of another core-domain access, because the acknowledge of
the earlier handshake is then not yet seen low. A ``presetn`` pulse that cuts a handshake short can
add one more to the first access after it.

``pready``, ``pslverr`` and ``prdata`` come from registers and are 0 outside the cycle that ends an
access.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - core-domain access whose setup phase ends while ``CORE_RESET`` is 1
     - ends with no wait states, ``pslverr = 1`` and read data 0. A write has no effect.
   * - ``CORE_RESET`` rises while a core-domain access waits
     - ends in the next cycle with ``pslverr = 1`` and read data 0, unless the core's answer from
       before its reset is seen on the same edge, as in the next row
   * - ``rst_n`` falls during a core-domain access, after its request has started
     - ends either normally with the answer that the core side gave before its reset, or with
       ``pslverr = 1`` and read data 0. Either way a write is undone, because the reset sets ``CTRL``, ``ERROR``
       and the counters to their reset values.
   * - ``rst_n`` falls in the setup phase, before the request starts
     - see the reset table of :doc:`interface`. The core side performs a request only once it has
       seen the request low on two edges after its reset, so a request raised before the core
       left reset is answered with an error and not performed.
   * - core-domain access while ``rst_n`` is high and ``CORE_RESET`` has not yet fallen
     - refused as above. ``CORE_RESET`` falls two or three ``pclk`` edges after the core leaves
       reset.
