011 Release 1.1
===============

A clean clone of commit c52a0a5, release 1.1, ran ``make signoff SIGNOFF_ARGS=--release`` in 1 h 42 min 44 s (run ``rel11``), with an empty build folder: release 1.0 from synthesis through the routed, filled GDS and its views on the default 4 threads, the RAY_FLAGS ECO on that database and the changed block's views, ``signoff run signoff/harissa_bde.toml --release`` and then ``signoff run signoff/harissa_bde_ray_flags.toml --release``, each with ``-j 6``, and the own checks on both layouts. The run was not given ``--record``, so each record check compared the run's figures with ``runs/signoff.csv``: 17 of 17 matched in each configuration. Both reports mark the run as a release run.

The rebuilt layouts are those of the working build: the ``6_final.def`` of release 1.0 has the same SHA-256 as that of run ``rel2`` (runs/009), and the ECO's ``6_final.def`` the same as that of run ``eco6`` (runs/010).

Release 1.0's configuration
---------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  crossings    7 of 7 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  grid         11 of 11 items passed, 367 s
    PASS  rtl          6 of 6 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 437 s
    PASS  electrical   13 of 13 items passed, 438 s
    PASS  slack        45 of 45 items passed, 439 s
    PASS  corners      11 of 11 items passed, 439 s
    PASS  bench        11 of 11 items passed, 740 s
    PASS  constrained  19 of 19 items passed, 913 s
    PASS  clocks       13 of 13 items passed, 914 s
    PASS  exceptions   3 of 3 items passed, 914 s
    PASS  sdc          23 of 23 items passed, 914 s
    PASS  routing      6 of 6 items passed, 1115 s
    PASS  power        4 of 4 items passed, 1158 s
    PASS  macros       15 of 15 items passed, 1326 s
    PASS  gatesim      14 of 14 items passed, 1406 s
    PASS  ir           4 of 4 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 2090 s
    PASS  drc          3 of 3 items passed, 2092 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 96 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels

Own checks on release 1.0's layout::

    PASS corner slow    insertion  268.6 ps (limit 350) skew  36.9 ps (limit 80) mean  249.2 ps
    PASS corner fast    insertion  174.6 ps (limit 350) skew  28.5 ps (limit 80) mean  157.9 ps
    PASS corner typical insertion  206.0 ps (limit 350) skew  29.7 ps (limit 80) mean  190.3 ps
    CLOCK PASS
    LAYOUT CHECK PASS
    SCAN SHIFT PASS 16 chains, 1018 cycles
    XPROP PASS 400 cycles checked from 8 cycles after reset
    PASS MODEL SS: 224 ports compared, worst difference 1.04 ps (s_axil_wdata[15] hold), 0 over 2 ps or missing
    PASS MODEL TT: 224 ports compared, worst difference 0.57 ps (s_axil_wstrb[2] hold), 0 over 2 ps or missing
    PASS MODEL FF: 224 ports compared, worst difference 0.39 ps (m_axis_res_tdata[13] hold), 0 over 2 ps or missing

The ECO configuration
---------------------

::

    PASS eco except: signoff/harissa_bde_ray_flags.toml lists the 4 new registers and 1084 removed cells of .../ray_flags/eco_insert.txt

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  crossings    7 of 7 items passed, 201 s
    PASS  design       14 of 14 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  frozen       7 of 7 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  electrical   13 of 13 items passed, 438 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  slack        45 of 45 items passed, 443 s
    PASS  corners      11 of 11 items passed, 443 s
    PASS  rtl          6 of 6 items passed, 640 s
    PASS  coverage     3 of 3 items passed, 703 s
    PASS  power        4 of 4 items passed, 878 s
    PASS  grid         11 of 11 items passed, 931 s
    PASS  constrained  19 of 19 items passed, 983 s
    PASS  clocks       13 of 13 items passed, 983 s
    PASS  exceptions   3 of 3 items passed, 983 s
    PASS  sdc          23 of 23 items passed, 983 s
    PASS  bench        11 of 11 items passed, 1018 s
    PASS  ir           4 of 4 items passed, 1237 s
    PASS  routing      6 of 6 items passed, 1313 s
    PASS  macros       15 of 15 items passed, 1328 s
    PASS  gatesim      14 of 14 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 2006 s
    PASS  drc          3 of 3 items passed, 2048 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 104 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS harissa_bde-ray_flags: 32 passed; not applicable: antenna, levels

Own checks on the ECO's layout::

    PASS corner slow    insertion  269.8 ps (limit 350) skew  38.1 ps (limit 80) mean  249.6 ps
    PASS corner fast    insertion  174.6 ps (limit 350) skew  28.5 ps (limit 80) mean  158.1 ps
    PASS corner typical insertion  206.6 ps (limit 350) skew  30.3 ps (limit 80) mean  190.6 ps
    CLOCK PASS
    LAYOUT CHECK PASS
    SCAN SHIFT PASS 16 chains, 1036 cycles
    XPROP PASS 400 cycles checked from 8 cycles after reset
    MODEL MOVES ss: 224 ports; largest setup move -8.27 ps (m_axis_res_tlast), largest hold move +7.32 ps (m_axis_res_tlast); 14 moves over 1 ps
    MODEL MOVES tt: 224 ports; largest setup move -5.07 ps (m_axis_res_tlast), largest hold move +5.26 ps (m_axis_res_tlast); 13 moves over 1 ps
    MODEL MOVES ff: 224 ports; largest setup move -4.11 ps (m_axis_res_tlast), largest hold move +3.32 ps (m_axis_res_tlast); 9 moves over 1 ps

    SIGN-OFF RUN PASSED: SIGNOFF PASS for both configurations and every own check on .../base/6_final.def and .../ray_flags/6_final.def

The figures are those of runs/009 for release 1.0 (setup +37.2 ps, hold +2.3 ps) and of runs/010 for the ECO (setup +37.2 ps, hold +5.1 ps, 1,369 cells added, 1,084 removed, 0 resized, 0 moved, 4,524 nets rerouted, drop VDD 2.20%, 171.1 mW). The test command ran on a clean checkout of the same commit, with an empty home, in 14 min 49 s and passed.

Open at the release, none of them a sign-off item: the items of release 1.0 (runs/009), and for release 1.1 that the cones rest on pattern matching with sign-off's equivalence check as the proof, that the ECO replaced the AXI slave's read multiplexer rather than adding a leg to it, that the result port's models moved by up to 8.3 ps, and that no mutant of either draw fell in the new register's logic; the release notes list them (Release 1.1, and Open items at release 4.0). ``signoff/pending`` is empty.
