009 Release 1.0
===============

A clean clone of commit b8359fb, release 1.0, ran ``make signoff SIGNOFF_ARGS=--release`` in 47 min 12 s (run ``rel2``): synthesis through the routed, filled GDS and the hand-off views on the default 4 threads, ``signoff run signoff/harissa_bde.toml --release`` in both modes with ``-j 6``, then the own checks on the routed layout. The run was not given ``--record``, so the record check compared its figures with ``runs/signoff.csv`` of runs/008, and passed on all 17. The layout is the one of runs/008: the flow's inputs did not change after e7d5c80.

Verdicts
--------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  lvs          7 of 7 items passed, 260 s
    PASS  crossings    7 of 7 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  grid         11 of 11 items passed, 347 s
    PASS  electrical   13 of 13 items passed, 426 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  slack        45 of 45 items passed, 434 s
    PASS  corners      11 of 11 items passed, 440 s
    PASS  bench        11 of 11 items passed, 454 s
    PASS  coverage     3 of 3 items passed, 707 s
    PASS  macros       15 of 15 items passed, 788 s
    PASS  power        4 of 4 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 928 s
    PASS  clocks       13 of 13 items passed, 928 s
    PASS  exceptions   3 of 3 items passed, 929 s
    PASS  sdc          23 of 23 items passed, 929 s
    PASS  routing      6 of 6 items passed, 1139 s
    PASS  rtl          6 of 6 items passed, 1246 s
    PASS  ir           4 of 4 items passed, 1354 s
    PASS  gatesim      14 of 14 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 1912 s
    PASS  mutants      2 of 2 items passed, 1926 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 89 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels

    SIGN-OFF RUN PASSED: SIGNOFF PASS and every own check on .../base/6_final.def

The report marks the run as a release run. Own checks of the target on the routed layout::

    PASS corner slow    insertion  268.6 ps (limit 350) skew  36.9 ps (limit 80) mean  249.2 ps
    PASS corner fast    insertion  174.6 ps (limit 350) skew  28.5 ps (limit 80) mean  157.9 ps
    PASS corner typical insertion  206.0 ps (limit 350) skew  29.7 ps (limit 80) mean  190.3 ps
    CLOCK PASS
    LAYOUT CHECK PASS
    PASS scan_shift_tb on .../base/6_final.v in 1 s
    PASS xprop_tb on .../base/6_final.v in 1 s
    PASS MODEL SS: 224 ports compared, worst difference 1.04 ps (s_axil_wdata[15] hold), 0 over 2 ps or missing
    PASS MODEL TT: 224 ports compared, worst difference 0.57 ps (s_axil_wstrb[2] hold), 0 over 2 ps or missing
    PASS MODEL FF: 224 ports compared, worst difference 0.39 ps (m_axis_res_tdata[13] hold), 0 over 2 ps or missing

The figures are those of runs/008 (setup +37.2 ps, hold +2.3 ps, drop VDD 2.20% and VSS 1.61%, 171.0 mW, 84,031 cells, 1.050 m of wire, 0 router markers). The test command ran on a clean checkout of the same commit in 13 min 18 s and passed.

Open at the release, none of them a sign-off item: the global route overflow of 94 tracks (runs/006, runs/007), the thin hold margin, the two surviving mutants, and the hold buffers whose causes were found and not removed (runs/007); the release notes (Open items at release 4.0) list them with their reasons. ``signoff/pending`` is empty.
