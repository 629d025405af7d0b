019 Release 4.0
===============

Release 4.0 is commit 0940ec4. A clean checkout of it, with an empty ``build/``, ran ``make signoff SIGNOFF_ARGS=--release`` on the default 4 threads (run ``rel40``). The make target built the block from synthesis through the routed, filled GDS with the spare cells and the hand-off views of both grades, signed off the 900 MHz configuration with the release bars, ran the own checks on the routed layout, and signed off the 1 GHz configuration on the same layout.

::

    == release: sign-off of signoff/harissa_bde.toml
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=118.18 period_ns=1.111 setup_slack_ns=0.031497 hold_slack_ns=0.005602 ...
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: lock, frozen, antenna, levels
    == release: own checks
    PASS corner slow    insertion  290.1 ps (limit 350) skew  40.2 ps (limit 80) mean  271.2 ps
    PASS corner fast    insertion  182.5 ps (limit 350) skew  32.2 ps (limit 80) mean  169.0 ps
    PASS corner typical insertion  220.4 ps (limit 350) skew  34.7 ps (limit 80) mean  205.4 ps
    PASS slew at clock tree nets  41.6 ps at the typical corner (clock target 60) at clkbuf_5_3_0_core_clk/A
    CLOCK PASS
    PASS utilization        52.31% at the start with spares, 52.05% without: 11812.5 um2 of cells and 58.8 um2 of spares over 22693.2 um2 free (die 76622.7 less 53929.4 blocked), bound by the 52% rule
    PASS spare reach        12360 registers, the farthest 28.7 um from a cluster (reach 30 um, judged at 36.0 um): u_loop_mul.g_mac\[2\].u_mac.stage_sum\[20\]$_DFFE_PP_ at 308.7 39.8 um
    LAYOUT CHECK PASS
    SCAN SHIFT PASS 16 chains, 1021 cycles
    XPROP PASS 400 cycles checked from 8 cycles after reset, 22 memory clocks known from the release with 512 rising edges
    900 MHz: PASS MODEL SS: 224 ports compared, worst difference 0.86 ps (s_axil_bready hold), 0 over 2 ps or missing
    1 GHz: PASS MODEL SS: 224 ports compared, worst difference 0.86 ps (s_axil_bready hold), 0 over 2 ps or missing
    PASS HANDOFF SDC func_1g SS: 222 ports compared, 402 finite slacks, worst difference 0.000 ps (s_axil_awaddr[11] setup), 0 failed at 0.1 ps
    (and the model check at TT and FF and the hand-off SDC check of every grade, mode and corner, 18 lines, all PASS)
    == 1g: sign-off of signoff/harissa_bde_1g.toml
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=120.02 period_ns=1 setup_slack_ns=0.031497 hold_slack_ns=0.005602 ...
    SIGNOFF PASS harissa_bde-1g: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGN-OFF RUN PASSED: SIGNOFF PASS in both grades and every own check on build/flow/results/asap7/harissa_bde/base/6_final.def

The rebuilt ``6_final.def`` is identical to that of run ``rec4`` (runs/018): SHA-256 2eeb397bce1758f3daa846a0… for both. Every figure of both records matched, so every figure of runs/018 holds for the release. ``lock`` is not applicable in the clean checkout, which has no lock folder beside it; the record run in the working checkout compared the lock (3 of 3) for both configurations. The run took 1 h 13 min in all.

The test command (``.ci/run``, with an empty home) passed on a clean clone of c9bdd96 in 19 min 25 s, run beside the record run; the commits after it change views, records, documents and the power groups script, none of which the test command runs.

``make bench-random`` ran on the revision in both grades: 42 of 42 runs passed at 900 MHz (two seeds in the simulator with the design in two states, four in Verilator) and 42 of 42 with ``BENCH_DESIGN=design_1g.json``, the random-start bench now at the design file's own period (``core_clk period measured 1.111000 ns`` and ``1.000000 ns over 1000 cycles``).

Not run for the release: ``make unit``, ``make cal-access``, ``make buffer-release`` and their planted faults, which ran when each bench was written (runs/018 and the README's checks table); the test command runs ``make buffer-release`` and ``make mutant-proofs``.
