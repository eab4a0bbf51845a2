Core reset against an answered APB read
=======================================

APB registers, section Core reset, lets a core reset end a core-domain access in one of two ways: normally,
with what the core side answered before its reset, or with ``pslverr = 1`` and read data 0. The
bench's ``test=reset`` now reads ``CTRL`` (holding 1) across a core reset at 24 offsets, 15.5 to
50.0 ns after the access is queued in steps of 1.5 ns, from the rise of its request to past the end
of the access. The reset lasts 4 cycles at the even offsets and 45 at the odd ones.

Failure
-------

On release 1.2's RTL the run failed with 9 errors, the first of them::

    ERROR 11573.442 ns cycle 11107: core reset 26.0 ns into a CTRL read: ended 1, pslverr 0, data 00000000

Cause
-----

``vrf_core_regs`` cleared ``acknowledge``, ``acknowledge_error`` and ``acknowledge_rdata`` in the
core domain's synchronous reset. The pclk side had by then passed the acknowledge through its
synchronizer, and its ``WAIT`` state tests the synchronized acknowledge ahead of the synchronized
core reset, so on its next edge it took the cleared registers as the answer: ``pslverr`` 0 and data
0. After a short reset the core also answered the still-raised request a second time, with an
error, and that changed both registers while the pclk side could still see the first answer's
acknowledge. The two registers cross into pclk without synchronizers on the rule that they hold
while the acknowledge is up, which the reset broke.

Fix
---

The acknowledge now falls only once the core side sees the request low, in reset as well as out of
it. ``acknowledge_error`` and ``acknowledge_rdata`` have no reset and load only on the edge that
raises the acknowledge. The pclk side drops the request only after it has taken the answer or
refused it, so the answer stays unchanged from the acknowledge's rise until then.

A short core reset no longer brings a second answer. If the core had answered before its reset,
the acknowledge stays up through the reset because the request is still seen up, so the core
gives no new answer and the registers keep the first one. If it had not, the request is answered
once after the reset, with an error, as before. The crossing's reason in the top's sign-off
configuration now states this rule.

Outcomes
--------

The outcomes of the 24 reads were printed by a probe line added to a copy of the bench outside the
repository and run through sign-off's bench check on both RTL versions.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - ``pslverr`` 1, data 0
     - ``pslverr`` 0, data 1
     - ``pslverr`` 0, data 0 (wrong)
   * - release 1.2
     - 11 (every offset to 24.5 ns, then the 4-cycle resets to 36.5 ns)
     - 4 (45.5 ns on)
     - 9 (26.0 to 44.0 ns)
   * - mended
     - 2 (15.5 and 17.0 ns, before the core answered)
     - 22
     - 0

On the mended RTL sign-off's bench check passed 16 of 16 runs, coverage 3 of 3 and mutants 2 of
2 (survivors 6 and 97, the two that change no output, as in Verification, section Mutants).
