Lane rebudget from flat timing
==============================

The lane was closed against its first budgets, which followed the top's port delays by rule
(pipe ports 470 and -20 ps, spine ports 625 and 0 ps). The budget check (``make
check-budgets-ss``, ``check-budgets-ff``) counts, for each of the eight lane instances and each
port group, the time that the flat design spends outside the lane from the lane's mean register
clock. On the routed top of ``ed72af6`` with the lane of ``e421751``, on the netlists and parasitics
of their whole sign-off runs, it found 24 of 96 rows over their budget at SS and 9 of 48 at FF::

    u_lane_2 pipe input max ss  537.3  budget 470  -67.3  fma_op_ready
    u_lane_3 spine input min ff  -24.6  budget 0  -24.6  spine_ld_data

That top route was not clean. The router left 1,128 violations (record "First routed top"), and
the routing check of its sign-off run counted 1,119 on the same DEF.

Flat timing of the same data still met every path through a lane port, because the lane had
slack of its own beside its budgets. The causes are in the Lane port budgets note, section "Flat
timing behind the rebudget". The top's reference register sits up to 45 ps from the mean, the
output strip buffer takes 47 ps, and the top put about 70 ps of hold buffers on the pipe inputs
because the lane took them no earlier than 20 ps before its mean. The spine's pair registers are
clocked ahead of the lanes.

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

The lane's pins moved with the new placement (659 of 664 changed), so the top was built again on
the new views.

On the final layouts
--------------------

The check was first run on the final layouts as they stood at commit ``f7f0754``: the netlists
and SPEF of the top's second whole sign-off run (``build/signoff/sempach_vrf``, layout of
``19085b6``) and of the lane's passing run (``build/signoff/vrf_lane``, layout of ``49bb080``),
with the constraints of ``687e26d``. It found the pipe output maximum of pairs 2 and 3 over::

    u_lane_6  pipe  output    max  ss         534.7     525      -9.7  fma_op_b[41]  OVER
    u_lane_7  pipe  output    max  ss         534.7     525      -9.7  fma_op_b[41]  OVER
    FAIL lane budgets at ss: 4 of 96 rows over budget, 0 unread, worst margin -9.7 ps (u_lane_7 pipe output max)
    PASS lane budgets at ff: 48 rows within budget, worst margin +7.0 ps (u_lane_7 spine output min)

The rows were closed in the top's context and not by a second change of the lane's budgets. The
top's pipe output buffers became ``BUFx4``, the lane's port buffers became fixed cells, and the
top's ECO stage now holds its nets at the lane pins to the budgets' minima (run record "Closure
flow: hold repair, port buffers and one script a stage"). The shift budgets were set at the same
time (Lane port budgets note, section "Shift budgets").

The signed-off run (``make signoff`` at commit ``3465fe9``) ran the check in both modes at SS and
FF on the final netlists and SPEF of its two sign-off runs, and every row passed
(``build/own_routed/budgets_*.log``)::

    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +7.0 ps (u_lane_6 pipe input max)
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +14.1 ps (u_lane_7 spine output min)
    PASS lane budgets at ss, mode shift: 96 rows within budget, worst margin +17.0 ps (u_lane_6 spine output min)
    PASS lane budgets at ff, mode shift: 48 rows within budget, worst margin +14.1 ps (u_lane_7 spine output min)

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure (ps)
     - first budgets, top ``ed72af6``, lane ``e421751``
     - new budgets, layouts of ``f7f0754``
     - new budgets, signed-off run, ``3465fe9``
   * - rows over budget, ``func`` SS
     - 24 of 96
     - 4 of 96
     - 0 of 96
   * - rows over budget, ``func`` FF
     - 9 of 48
     - 0 of 48
     - 0 of 48
   * - rows over budget, ``shift`` SS and FF
     - not checked
     - not checked
     - 0 of 144
   * - worst margin, ``func`` SS
     - -67.3, ``u_lane_2`` pipe input max
     - -9.7, ``u_lane_6`` and ``u_lane_7`` pipe output max
     - +7.0, ``u_lane_6`` pipe input max
   * - worst margin, ``func`` FF
     - -24.6, ``u_lane_3`` spine input min
     - +7.0, ``u_lane_7`` spine output min
     - +14.1, ``u_lane_6`` and ``u_lane_7`` spine output min
   * - pipe input max, worst (budget)
     - 537.3 (470)
     - 494.6 (500)
     - 493.0 (500)
   * - pipe output max, worst (budget)
     - 503.1 (470)
     - 534.7 (525)
     - 481.2 (525)
   * - spine data input min at SS, worst (budget)
     - -31.8 (0)
     - -25.2 (-45)
     - 11.0 (-45)
   * - spine output min at FF, worst (budget)
     - 5.4 (0)
     - 2.0 (-5)
     - 9.1 (-5)

The pipe input maximum stays below 500 ps, as the rebudget expected, and it is now the tightest row
(+7.0 ps in ``u_lane_6``). The worst pipe output maximum fell from 534.7 to 481.2 ps with the top's
new output buffers. The tables of every port group in both modes are in the Lane port budgets note,
section "Figures of the signed-off run".

Not checked:

* the top's hold buffer count on the pipe inputs, which was not read again,
* the damage test of the budget check on the signed-off data.
