Sign-off report excerpts
========================

Short excerpts of the whole runs of both levels that ``make signoff SIGNOFF_RECORD=--record`` made
from a clean checkout of commit ``3465fe9``, with its step summary and the own checks. Both runs
wrote their figures to ``runs/signoff.csv`` and so did not compare them (``record`` N/A).

make signoff
------------

::

    step logs in build/signoff_steps
    lane-layout        passed     2 min  
    signoff-lane       passed    36 min  SIGNOFF PASS vrf_lane:
    top-gds            passed    36 min  
    signoff-top        passed   119 min  SIGNOFF PASS sempach_vrf:
    check-own-routed   passed     4 min  12 passed, 0 failed
    5 passed, 0 failed

Lane (``signoff run signoff/vrf_lane.toml``)
--------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  electrical   13 of 13 items passed, 322 s
    PASS  parasitics   3 of 3 items passed, 322 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  slack        36 of 36 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  crossings    2 of 2 items passed, 529 s
    PASS  rtl          6 of 6 items passed, 900 s
    PASS  routing      6 of 6 items passed, 936 s
    PASS  equiv        6 of 6 items passed, 938 s
    PASS  bench        4 of 4 items passed, 941 s
    PASS  macros       7 of 7 items passed, 1000 s
    PASS  coverage     3 of 3 items passed, 1029 s
    PASS  exceptions   3 of 3 items passed, 1179 s
    PASS  constrained  19 of 19 items passed, 1180 s
    PASS  clocks       10 of 10 items passed, 1180 s
    PASS  sdc          20 of 20 items passed, 1182 s
    PASS  gatesim      2 of 2 items passed, 1733 s
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  mutants      2 of 2 items passed, 1883 s
    PASS  power        3 of 3 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2202 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top (``signoff run signoff/sempach_vrf.toml`` with the lane's views)
--------------------------------------------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 345 s
    PASS  corners      11 of 11 items passed, 349 s
    PASS  slack        39 of 39 items passed, 360 s
            note: timed by the project's Liberty views as given, not flat: vrf_lane
    PASS  crossings    5 of 5 items passed, 418 s
    PASS  grid         7 of 7 items passed, 783 s
    PASS  bench        16 of 16 items passed, 928 s
    PASS  coverage     3 of 3 items passed, 949 s
    PASS  macros       7 of 7 items passed, 955 s
    PASS  rtl          6 of 6 items passed, 1108 s
    PASS  gatesim      24 of 24 items passed, 1517 s
    PASS  power        4 of 4 items passed, 1518 s
    PASS  lvs          7 of 7 items passed, 1970 s
    PASS  routing      6 of 6 items passed, 2022 s
    PASS  ir           2 of 2 items passed, 2349 s
    PASS  exceptions   3 of 3 items passed, 3089 s
    PASS  clocks       16 of 16 items passed, 3091 s
    PASS  constrained  19 of 19 items passed, 3092 s
    PASS  sdc          23 of 23 items passed, 3105 s
    PASS  mutants      2 of 2 items passed, 3603 s
            note: survivor 6 (all): rtl/vrf_write_buffer.sv:58: u_lane_5.g_write[2].u_write_buffer.next_index[5] stuck at 0 (Yosys's $add, pin Y, bit 5 of 6)
            note: survivor 29 (all): rtl/vrf_store_stage.sv:150: u_lane_0.g_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_store_stage.output_valid
            note: survivor 97 (control): rtl/vrf_lane_seq.sv:271: the value after 'if (read_take_up[port]) begin' stuck at 0 in 'if (!rst_n) begin', in the logic of u_lane_2.u_seq.queued_pointer_queued_q
    PASS  drc          3 of 3 items passed, 7167 s
            note: the deck ran on 354 of the die's 1770 windows; --seed draws others
            note: 343700 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sempach_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lane release run
----------------

``signoff run signoff/vrf_lane.toml --release`` on the same build, after ``make signoff``. With the
release bars every item must pass and nothing may be open, and ``record`` now compares the run's
figures with those that ``make signoff`` recorded. The top's release run has not been made.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  lvs          7 of 7 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  corners      11 of 11 items passed, 409 s
    PASS  slack        36 of 36 items passed, 411 s
    PASS  crossings    2 of 2 items passed, 487 s
    PASS  macros       7 of 7 items passed, 1042 s
    PASS  coverage     3 of 3 items passed, 1044 s
    PASS  routing      6 of 6 items passed, 1145 s
    PASS  exceptions   3 of 3 items passed, 1284 s
    PASS  constrained  19 of 19 items passed, 1284 s
    PASS  clocks       10 of 10 items passed, 1285 s
    PASS  sdc          20 of 20 items passed, 1286 s
    PASS  bench        4 of 4 items passed, 1375 s
    PASS  rtl          6 of 6 items passed, 1579 s
    PASS  gatesim      2 of 2 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  mutants      2 of 2 items passed, 1957 s
    PASS  power        3 of 3 items passed, 2132 s
    PASS  ir           2 of 2 items passed, 2314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vrf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the runs' netlists and parasitics
-----------------------------------------------

::

    PASS clock_taps_ff: 9.9 ps between the four taps (197.6, 197.2, 189.6, 187.7), at most 10
    PASS clock_taps_ss: 9.7 ps between the four taps (301.2, 300.8, 293.5, 291.6), at most 10
    PASS flat timing, mode func: no negative slack
    PASS flat timing, mode shift: no negative slack
    PASS full_scan_lane: 0 flops without scan 
    PASS full_scan_top: 0 flops without scan 
    PASS insertion_ff: mean insertion 381.5 ps at the lanes' registers, 372.6 ps at the spine's (-8.9), within 52.1
    PASS insertion_ss: mean insertion 612.8 ps at the lanes' registers, 600.5 ps at the spine's (-12.2), within 52.1
    PASS lane budgets at ff, mode func: 48 rows within budget, worst margin +14.1 ps (u_lane_7 spine output min)
    PASS lane budgets at ff, mode shift: 48 rows within budget, worst margin +14.1 ps (u_lane_7 spine output min)
    PASS lane budgets at ss, mode func: 96 rows within budget, worst margin +7.0 ps (u_lane_6 pipe input max)
    PASS lane budgets at ss, mode shift: 96 rows within budget, worst margin +17.0 ps (u_lane_6 spine output min)
    PASS port_registers_ff: worst +14.9 ps from the mean arrival 380.3 ps over 17384 register pins (u_lane_0/g_collector[3].u_collector.count_q[0]$_SDFF_PP0_/CLK), within 52.1
    PASS port_registers_ss: worst +15.6 ps from the mean arrival 611.1 ps over 17384 register pins (u_lane_0/g_collector[3].u_collector.count_q[0]$_SDFF_PP0_/CLK), within 52.1
    PASS slvt_share_lane: 5.3% (1516 of 28367 cells), at most 25%
    PASS slvt_share_top: 11.6% (4930 of 42353 cells), at most 25%
    whole design                       check corner   slack ps  worst path
    sempach_vrf                        setup ss        15.5  st_ready -> u_store_stage.output_valid$_SDFFE_PP0P_/D
    sempach_vrf                        hold  ss        12.9  u_scoreboard.vl_error_tag[5]$_DFFE_PP_/QN -> u_core_regs.error_tag[5]$_SDFFE_PP0P_/D
    sempach_vrf                        hold  ff         3.0  u_scoreboard.issue_count[16]$_DFFE_PP_/QN -> u_broadcast.stage_1_count[16]$_DFFE_PP_/D
