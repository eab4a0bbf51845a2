Lane rebudget from flat timing
==============================

The lane was closed against its first budgets, which followed the top's port delays by rule
(pipe ports 470 and -20 ps, spine ports 625 and 0 ps). The budget check (``make
check-budgets-ss``, ``check-budgets-ff``) counts, for each of the eight lane instances and each
port group, the time that the flat design spends outside the lane from the lane's mean register
clock. On the routed top of ``ed72af6`` (not clean) it found 24 of 96 rows over their budget at SS
and 9 of 48 at FF::

    u_lane_2 pipe input max ss  537.3  budget 470  -67.3  fma_op_ready
    u_lane_3 spine input min ff  -24.6  budget 0  -24.6  spine_ld_data

Flat timing of the same data still met every path through a lane port, because the lane had
slack of its own beside its budgets. The causes are in :doc:`../doc/budgets`: the top's reference
register sits up to 45 ps from the mean, the output strip buffer takes 47 ps, and the top put
about 70 ps of hold buffers on the pipe inputs because the lane took them no earlier than 20 ps
before its mean. The spine's pair registers are clocked ahead of the lanes.

Change
------

The budgets were set again once, from those figures: pipe inputs 500 and -50 ps, pipe outputs 525
and -20 ps, spine data inputs 300 and -45 ps, spine controls 625 and -30 ps, spine outputs 625 and
-5 ps. The pipe input maximum stays below the 560 ps that the measured figure gives, because with
the new minimum the lane pads that hold itself and the top's buffers go.

The lane was rebuilt from RTL on the new constraints (commit ``49bb080``, build on its own from
synthesis to views):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (SS setup, FF hold, ps)
     - first budgets (``e421751``)
     - new budgets
     - note
   * - synthesis
     - 23,752 cells
     - 23,705 cells
     - the synthesis script changed in between, with no effect on the lane
   * - placed
     - +19.8
     - +27.0, hold -17.5
     - hold is repaired after the tree
   * - tree
     - +6.5, +8.0
     - +1.4, +7.6
     -
   * - final, extracted
     - +15.6, +6.2
     - +15.1, +6.3
     - no router marker, no DRC fault in the flow's check

The lane's pins moved with the new placement (659 of 664 changed), so the top is built again on
the new views. The budget check is run again on that top.
