Runs
====

One row per run that decided something. Through run 003 the slack figures are the flow's own, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty; before the clock tree the clocks are ideal. From run 004 on they are the sign-off command's, on extracted parasitics: setup and hold at the worst mode and corner. Figures that rest on the memories' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
   * - `001 <001-first-synthesis.rst>`_
     - 870effd
     - synthesis, P = 8 and P = 4
     - -263 (unbuffered, no wires)
     -
     -
     -
     -
     - 10,845
   * - `002 <002-first-placement.rst>`_ head
     - 03edab9
     - placement
     - -152
     - -16,500
     - -31
     - 495 tracks (trial global route)
     -
     - 11,713
   * - `002 <002-first-placement.rst>`_ int
     - 18f747d
     - placement
     - -37
     - -145
     -
     -
     -
     - 11,734
   * - `003 <003-first-clock-tree.rst>`_
     - a5c6e75
     - clock tree and repair
     - +21 (estimated wires)
     - 0
     - +5.5
     -
     -
     -
   * - `004 <004-first-routed-signoff.rst>`_ full1
     - feba8d5
     - GDS, whole sign-off (FAIL)
     - +37.6
     - 0
     - -14.0 (shift, FF)
     - not read
     - 0 router, sign-off DRC passed
     - 12,851
   * - `005 <005-signoff-open.rst>`_ full2
     - 73eb012
     - GDS, whole sign-off (OPEN)
     - +37.4
     - 0
     - +7.5
     - 381 tracks over the adjusted capacity on 380 edges (global route)
     - 0 router, sign-off DRC passed
     - 12,902
   * - `006 <006-field-channels.rst>`_ field
     - 673b257
     - global route, routed trials
     - +34.1 (global route)
     -
     -
     - 99 tracks on 99 edges (from 381)
     - 0 router
     -
   * - `007 <007-hold-buffers.rst>`_
     - e7d5c80
     - GDS, hold buffers 4,466 to 1,432
     - +37.0 (ECO round)
     -
     - +3.3 (ECO round)
     - 94 tracks on 94 edges
     - 0 router
     -
   * - `008 <008-signed-off.rst>`_ rel1
     - d735b17
     - GDS, views, whole sign-off (PASS)
     - +37.2
     - 0
     - +2.3
     - 94 tracks on 94 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,741
   * - `009 <009-release-1.0.rst>`_ rel2
     - b8359fb (release 1.0)
     - clean build, views, whole sign-off with the release bars (PASS)
     - +37.2
     - 0
     - +2.3
     - 94 tracks on 94 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,741
   * - `010 <010-eco-ray-flags.rst>`_ eco6
     - ea7f25c (layout of 0d5c0f9)
     - RAY_FLAGS ECO on release 1.0's routed database, views, whole sign-off of the ECO configuration (PASS)
     - +37.2
     - 0
     - +5.1
     - not reported by the ECO's incremental global route
     - 0 router, sign-off DRC and LVS passed
     - 12,775
   * - `011 <011-release-1.1.rst>`_ rel11
     - c52a0a5 (release 1.1)
     - clean build of both layouts, views, both configurations with the release bars (PASS)
     - +37.2
     - 0
     - +2.3 (1.0), +5.1 (1.1)
     - 94 tracks on 94 edges (1.0, global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,741 (1.0), 12,775 (1.1)
   * - `012 <012-revision-2.0.rst>`_ r2a, r2b
     - e331e41
     - revision 2.0 to GDS with memory clock gates (own clock report only)
     -
     -
     -
     - 237 tracks (the scripts of r2b, on the base variant)
     -
     -
   * - `012 <012-revision-2.0.rst>`_ rec1
     - 6d7819e
     - whole sign-off with ``--record`` (FAIL: ``electrical``, one unbuffered input)
     - +34.0
     - 0
     - +4.7
     -
     - 0 router, sign-off DRC and LVS passed
     - 12,570
   * - `012 <012-revision-2.0.rst>`_ rec2
     - 1444e34, views db6dc2a
     - whole sign-off with ``--record`` (PASS), every own check passed
     - +33.9
     - 0
     - +6.2
     - 164 tracks on 164 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,627
   * - `013 <013-release-2.0.rst>`_ rel20
     - 396d81a (release 2.0)
     - clean build, views, whole sign-off with the release bars (PASS, record 17 of 17), every own check passed
     - +33.9
     - 0
     - +6.2
     - 164 tracks on 164 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,627
   * - `014 <014-speed-grade-trial.rst>`_ trial
     - 396d81a (release 2.0's layout), scripts of c69cd59
     - release 2.0 timed with the 1 GHz constraints (``--only timing``), and a synthesis at 1.000 ns
     - -48.0 (1 GHz)
     - -761 (1 GHz)
     - +6.2
     - 164 tracks on 164 edges (global route)
     -
     - 12,627
   * - `015 <015-speed-grade.rst>`_ g1a to g1i
     - 9466fa6 to 23b1872
     - the layout closed at 1 GHz: port registers, repeated memory branches (``--only timing`` at 1 GHz)
     - +17.5 to +38.0 (1 GHz)
     - 0
     - +5.7 to +6.0
     - 30 to 100 tracks (global route)
     -
     -
   * - `015 <015-speed-grade.rst>`_ rec3
     - f21d2da
     - whole sign-off of both grades with ``--record``, every own check passed
     - +38.0 (both grades)
     - 0
     - +6.0 (both grades)
     - 100 tracks on 100 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,695
   * - `016 <016-release-3.0.rst>`_ rel30
     - 9331c4f (release 3.0)
     - clean build, views, whole sign-off of both grades with the release bars (PASS, record 17 of 17 in each), every own check passed
     - +38.0 (both grades)
     - 0
     - +6.0 (both grades)
     - 100 tracks on 100 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,695
   * - `017 <017-spare-trial.rst>`_ trial
     - 9331c4f layout, f434810
     - spares on release 3.0's placement: layout check, scan shift, equivalence, early and logic sign-off checks passed
     -
     -
     -
     -
     -
     -
   * - `018 <018-revision-4.0.rst>`_ r4a to r4d
     - f434810 to c9bdd96
     - spares, tree distance 80 µm, synchronizers beside their ports, memory lead 16 ps (``--only parasitics,slack,electrical,clocks``)
     - +25.9 to +32.0 (1 GHz)
     - 0
     - +5.6 to +5.7
     - 65 to 143 tracks (global route)
     -
     -
   * - `018 <018-revision-4.0.rst>`_ rec4
     - 49a9345
     - whole sign-off of both grades with ``--record``, every own check passed
     - +31.5 (both grades)
     - 0
     - +5.6 (both grades)
     - 143 tracks on 143 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,654
   * - `019 <019-release-4.0.rst>`_ rel40
     - 0940ec4 (release 4.0)
     - clean build, views, whole sign-off of both grades with the release bars (PASS, record 17 of 17 in each), every own check passed
     - +31.5 (both grades)
     - 0
     - +5.6 (both grades)
     - 143 tracks on 143 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,654
   * - `020 <020-register-margin.rst>`_
     - rec3 and rec4 layouts, cf51362
     - register-to-register margin of release 4.0 traced against release 3.0 on sign-off's extraction (SS, func)
     - +144.8 against +186.4 (900 MHz)
     -
     -
     -
     -
     -
   * - `021 <021-first-view-fix.rst>`_ fv1, fv1g
     - a59898b (on release 4.0's layout)
     - first-view flag as a metal-only fix, views, whole sign-off of both grades with ``--record`` (PASS)
     - +31.5 (900 MHz), +31.5 (1 GHz)
     - 0
     - +5.6 (900 MHz), +5.6 (1 GHz)
     - none (14 nets routed alone)
     - 0 router, sign-off DRC and LVS passed
     - 12,654
   * - `022 <022-keep-out-grid.rst>`_ ko1
     - 9fb9f77 (release 4.0's RTL)
     - M9 straps and bump sites east of the PHY's keep-out, static drop (``--only ir``): VDD 2.22%, VSS 1.56%
     - +30.2 (the flow's own report, 1 GHz)
     -
     -
     -
     - 0 router
     -
   * - `023 <023-variance-accuracy.rst>`_
     - 8462ac5, e8bdbe0 and 3836dee (model of 4d62868, then of 380e57b)
     - ``make numerics`` on the model before and after the loop numerics change (FAIL, then PASS), the loop unit bench on the cases' 342 passes, then the check of F's largest element (PASS, its planted fault FAIL)
     -
     -
     -
     -
     -
     -
   * - `024 <024-revision-5.0.rst>`_ rec5
     - 9d6b11d (working checkout)
     - revision 5.0 with the link restart: whole sign-off at 900 MHz with ``--record`` (PASS); the test command on 7dedb1c failed the start utilization's margin (0.01%), own checks and 1 GHz stopped
     - +27.3 (900 MHz)
     - 0
     - +5.9
     -
     - 0 router, sign-off DRC and LVS passed
     - 12,577
   * - `024 <024-revision-5.0.rst>`_ rec6
     - cbe7ac6 (working checkout), record 7ffbdcb
     - revision 5.0 after the loop area change, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS in both grades, every own check passed
     - +37.7 (900 MHz), +25.6 (1 GHz)
     - 0
     - +5.6 (both grades)
     - 152 tracks on 152 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,670
   * - `025 <025-release-5.0.rst>`_ rel50
     - 7ffbdcb (clean clone)
     - release run, ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS in both grades, both records matched, every own check passed, 6_final.def identical to rec6's
     - +37.7 (900 MHz), +25.6 (1 GHz)
     - 0
     - +5.6 (both grades)
     - 152 tracks on 152 edges (global route)
     - 0 router, sign-off DRC and LVS passed
     - 12,670
