Sign-off report excerpts
========================

Short excerpts of the last whole runs of both levels. The lane's run is the one recorded in
``runs/signoff.csv`` (layout of commit ``e421751``, bench of ``187e1bd``). The top's run checked every group but
DRC on the routed top of commit ``ed72af6``, with the lane's routed views.

Lane (``signoff run signoff/vrf_lane.toml``)
--------------------------------------------

::

    PASS  lvs          7 of 7 items passed, 226 s
    PASS  electrical   13 of 13 items passed, 543 s
    PASS  slack        36 of 36 items passed, 545 s
    PASS  routing      6 of 6 items passed, 818 s
    PASS  clocks       10 of 10 items passed, 1362 s
    PASS  coverage     3 of 3 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 1883 s
    PASS  gatesim      2 of 2 items passed, 1976 s
    PASS  mutants      2 of 2 items passed, 1999 s
    PASS  ir           2 of 2 items passed, 2409 s
    SIGNOFF PASS vrf_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top (``signoff run signoff/sempach_vrf.toml --only project,function,logic,layout,timing,lvs``)
----------------------------------------------------------------------------------------------

::

    FAIL  electrical   6 of 13 items passed, 660 s
    fail slew/func/SS: 23 pins over; worst u_lane_3/scan_en 0.3481 ns (at most 0.3039), u_store_stage.pair_data[219]$_DFFE_PP_/SE 0.3476 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ld_valid
    FAIL  slack        35 of 39 items passed, 671 s
    fail setup/func/SS: -0.058813 ns (at least 0), st_ready to clockgate$_402/ENA; 60 of 20558 endpoints miss, by 1.29 ns in all
    fail output_setup/func/SS: -0.026989 ns (at least 0), u_store_stage.output_data[476]$_DFFE_PP_/QN to st_data[476]; 6 of 3141 endpoints miss, by 0.06393 
    fail hold/func/FF: -0.001542 ns (at least 0), fma_op_ready[0] to u_lane_0/fma_op_ready; 22 of 20552 endpoints miss, by 0.01222 ns in all
    fail hold/shift/FF: -0.001542 ns (at least 0), fma_op_ready[0] to u_lane_0/fma_op_ready; 22 of 20544 endpoints miss, by 0.01222 ns in all
    FAIL  lvs          6 of 7 items passed, 1052 s
    fail shorts: 132 shorts: VDD to VSS to ld_data[112] to ld_data[115], net16354 to net2278, net20883 to net9520, _01306_ to net20995, _15849_ to net15903 
    PASS  ir           2 of 2 items passed, 1909 s
    FAIL  routing      4 of 39 items passed, 1993 s
    PASS  gatesim      24 of 24 items passed, 1998 s
    PASS  mutants      2 of 2 items passed, 2574 s
    FAIL  levels       0 of 1 items passed, 0 s
    fail vrf_lane: /var/cache/sempach-vrf/build/lead/vrf_lane_full/report.json says FAIL, but changed since: rtl/vrf_store_stage.sv
    SIGNOFF FAIL sempach_vrf (not signed off): 23 passed; failed: routing, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults;
