Macro clock branch
==================

The macros must be clocked ahead of the address and data registers, or every macro input needs
about 50 ps of hold buffers. The clock stage builds the register tree with the eight row gates
taken off the clock net, then feeds the gates from a branch of its own.

First tries
-----------

We first left the trees that the tree builder had put behind the row gates and fed the gates
from the tree's first level. The macros were then clocked late, because the two buffer levels
behind each gate stayed and the new branch was slower than the tree::

    macro_clock_root/Y (BUFx12f)      75.3
    macro_clock_bank_0/Y (BUFx8)     115.9
    u_write_gate.u_icg/GCLK          152.8
    .../u_macro/wclk                 190.8     (registers at 118 to 144, FF)
    slack (VIOLATED)                 -67.3     hold into wdata_in

Hand-built branches from the port were still late. Each macro clock pin takes 25 fF, so a single
buffer for a row of four saw 114 fF and a 257 ps slew, and the wire from the port to the far macro
rows (about 130 um) added 80 to 100 ps at SS.

Fix
---

* The gates leave the clock net before the tree is built, so the tree builder neither balances
  the macros nor buffers behind the gates.
* The branch is a root buffer at the port (``BUFx16f``), one trunk buffer per bank half way to
  its gates (``BUFx16f``), the gates moved to the middle of their macros, one ``BUFx12f`` beside
  each gate and one ``BUFx12f`` at each macro clock pin.
* That branch is still about as long as the tree, so four ``BUFx12f`` lead buffers at the port
  delay the whole register tree. Skew inside the tree is unchanged, and the port budgets follow
  the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - placement parasitics
     - SS (ps)
     - FF (ps)
     - note
   * - register mean arrival, 1 lead buffer
     - 205
     - 124
     -
   * - macro clock pin, 1 lead buffer
     - 209
     - 130
     - still late
   * - register mean arrival, 3 lead buffers
     - 236
     - 142
     -
   * - macro clock pin, 3 lead buffers
     - 203 to 204
     - 129 to 130
     - lead 32 ps at SS
   * - register mean arrival, 4 lead buffers
     - 251
     - 151
     - kept

With four lead buffers the lead is about 45 ps at SS and 20 ps at FF by the same stage delays,
which we did not measure on the routed layout. The tree itself reports 192.6 to 212.5 ps of
latency and 19.9 ps of skew below the lead buffers, with 60.9 ps of slew at the worst register.

Hold repair
-----------

With the macros late, hold repair hit its buffer cap (5,811 buffers, RSZ-0508) and still missed by
34 ps. With the branch ahead it needed 2,510 buffers for the 8 ps margin, mostly on the pipe
inputs (minimum input delay of -20 ps) and on scan links between flops of different gates. The
stage ends at +6.5 ps setup (SS) and +8.0 ps hold (FF) on placement parasitics.

Not checked
-----------

* The lead on extracted parasitics, and the clock slew at the macro pins at TT.
* Hold in the shift mode. The flow repairs the functional mode only, where the scan inputs are
  still timed, but the clock gates' test enables are not.
