Sign-off report excerpts
========================

Short excerpts of the last whole runs of both levels. The lane's run judged the layout rebuilt on
the new budgets (commit ``49bb080``) with the bench of ``b02475d``. Its sign-off configuration still
stated the first budgets, so ``sdc`` failed on the new, tighter ones. The top's run judged the
clean route of commit ``8a3b15c``. Its stale pending rows made four groups fail that passed their
own items, and ``levels`` stayed open because no lane run had judged the rebuilt lane's GDS.

Lane (``signoff run signoff/vrf_lane.toml``)
--------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  lvs          7 of 7 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  bench        4 of 4 items passed, 654 s
    PASS  crossings    2 of 2 items passed, 719 s
    PASS  parasitics   3 of 3 items passed, 965 s
    PASS  electrical   13 of 13 items passed, 965 s
    PASS  corners      11 of 11 items passed, 967 s
    PASS  slack        36 of 36 items passed, 967 s
    PASS  coverage     3 of 3 items passed, 1043 s
    PASS  rtl          6 of 6 items passed, 1365 s
    PASS  routing      6 of 6 items passed, 1503 s
    PASS  macros       7 of 7 items passed, 1504 s
    PASS  gatesim      2 of 2 items passed, 1639 s
    PASS  exceptions   3 of 3 items passed, 1770 s
    PASS  constrained  19 of 19 items passed, 1771 s
    PASS  clocks       10 of 10 items passed, 1771 s
    FAIL  sdc          19 of 20 items passed, 1772 s
            fail input_delay/func: spine_ld_data[0], spine_ld_data[10], spine_ld_data[11] and 116 more: [-0.045, 0.3] ns against the mean clock arrival at
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  power        3 of 3 items passed, 2059 s
    PASS  ir           2 of 2 items passed, 2225 s
    SIGNOFF FAIL vrf_lane (not signed off): 26 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top (``signoff run signoff/sempach_vrf.toml``)
----------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 245 s
    FAIL  electrical   13 of 14 items passed, 246 s
            fail pending/*: nothing fails under the pending row sempach_vrf:electrical: remove the row
    PASS  corners      11 of 11 items passed, 248 s
    FAIL  slack        39 of 40 items passed, 249 s
            fail pending/*: nothing fails under the pending row sempach_vrf:slack: remove the row
    PASS  crossings    5 of 5 items passed, 270 s
    PASS  macros       7 of 7 items passed, 318 s
    PASS  bench        16 of 16 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 683 s
    PASS  rtl          6 of 6 items passed, 1045 s
    PASS  power        4 of 4 items passed, 1187 s
    FAIL  lvs          7 of 8 items passed, 1406 s
            fail pending/*: nothing fails under the pending row sempach_vrf:lvs: remove the row
    PASS  ir           2 of 2 items passed, 1537 s
    PASS  gatesim      24 of 24 items passed, 1551 s
    FAIL  routing      6 of 7 items passed, 1612 s
            fail pending/*: nothing fails under the pending row sempach_vrf:routing: remove the row
    PASS  clocks       16 of 16 items passed, 2081 s
    PASS  exceptions   3 of 3 items passed, 2081 s
    PASS  constrained  19 of 19 items passed, 2082 s
    PASS  sdc          23 of 23 items passed, 2090 s
    PASS  mutants      2 of 2 items passed, 3558 s
    PASS  drc          3 of 3 items passed, 5902 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail vrf_lane: no run of its own has judged this GDS; see 'signoff help levels' [open: the top's last run found the lane's run that failed its
    PASS  goals        2 of 2 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sempach_vrf (not signed off): 24 passed; failed: routing, lvs, slack, electrical; open: levels, record; not applicable: frozen, antenna, 

Top, second run on the final layout
-----------------------------------

The same command on the route with the balanced trunk (commit ``19085b6``), with ``--record`` and the
lane's passing run in place. It had read the pending list before that list was updated, and its
``levels`` check found the lane's earlier run of the same GDS, which had failed on its old
configuration. Worst slack: setup +27.4 ps at SS, hold +9.3 ps at FF.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  grid         7 of 7 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 894 s
    FAIL  electrical   13 of 14 items passed, 897 s
            fail pending/*: nothing fails under the pending row sempach_vrf:electrical: remove the row
    FAIL  slack        39 of 40 items passed, 910 s
            fail pending/*: nothing fails under the pending row sempach_vrf:slack: remove the row
    PASS  corners      11 of 11 items passed, 910 s
    PASS  crossings    5 of 5 items passed, 925 s
    PASS  rtl          6 of 6 items passed, 952 s
    PASS  macros       7 of 7 items passed, 1048 s
    PASS  bench        16 of 16 items passed, 1068 s
    PASS  power        4 of 4 items passed, 1199 s
    PASS  coverage     3 of 3 items passed, 1373 s
    FAIL  lvs          7 of 8 items passed, 1602 s
            fail pending/*: nothing fails under the pending row sempach_vrf:lvs: remove the row
    PASS  ir           2 of 2 items passed, 1811 s
    FAIL  routing      6 of 7 items passed, 1875 s
            fail pending/*: nothing fails under the pending row sempach_vrf:routing: remove the row
    PASS  gatesim      24 of 24 items passed, 2042 s
    PASS  exceptions   3 of 3 items passed, 2641 s
    PASS  clocks       16 of 16 items passed, 2641 s
    PASS  constrained  19 of 19 items passed, 2642 s
    PASS  sdc          23 of 23 items passed, 2653 s
    PASS  mutants      2 of 2 items passed, 3867 s
    PASS  drc          3 of 3 items passed, 6680 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail vrf_lane: build/signoff/vrf_lane_run1/report.json says FAIL [open: the top's last run found the lane's run that failed its mutants; the l
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row sempach_vrf:record: remove the row
    SIGNOFF FAIL sempach_vrf (not signed off): 24 passed; failed: routing, lvs, slack, electrical, record; open: levels; not applicable: frozen, antenna, 
