016 Release 3.0
===============

Release 3.0 is commit 9331c4f. A clean checkout of it, with an empty ``build/``, ran ``make signoff SIGNOFF_ARGS=--release`` on the default 4 threads (run ``rel30``). The make target built the block from synthesis through the routed, filled GDS and the hand-off views of both grades, signed off the 900 MHz configuration with the release bars, ran the own checks on the routed layout, and signed off the 1 GHz configuration on the same layout.

::

    == release: sign-off of signoff/harissa_bde.toml
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=118.09 period_ns=1.111 setup_slack_ns=0.038005 hold_slack_ns=0.006027 ...
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: lock, frozen, antenna, levels
    == release: own checks
    PASS corner slow    insertion  291.9 ps (limit 350) skew  68.9 ps (limit 80) mean  269.5 ps
    PASS corner fast    insertion  188.3 ps (limit 350) skew  54.2 ps (limit 80) mean  168.0 ps
    PASS corner typical insertion  223.6 ps (limit 350) skew  58.3 ps (limit 80) mean  204.1 ps
    PASS slew at memory gate clock pins  20.8 ps at the typical corner (clock target 60)
    CLOCK PASS
    PASS utilization        52.05% at the start: 11812.5 um2 of cells over 22693.2 um2 free
    PASS scan chains        16 chains of 764 to 765 flops
    PASS SLVT share         16205 of 84006 cells (19.3%, limit 25%)
    LAYOUT CHECK PASS
    PASS scan_shift_tb on build/flow/results/asap7/harissa_bde/base/6_final.v
    PASS xprop_tb on build/flow/results/asap7/harissa_bde/base/6_final.v
    900 MHz: PASS MODEL SS: 224 ports compared, worst difference 0.70 ps (s_axil_arvalid hold), 0 over 2 ps or missing
    1 GHz: PASS MODEL SS: 224 ports compared, worst difference 0.70 ps (s_axil_arvalid hold), 0 over 2 ps or missing
    PASS HANDOFF SDC func_1g SS: 222 ports compared, 404 finite slacks, worst difference 0.001 ps (m_axis_res_tdata[12] hold), 0 failed at 0.1 ps
    (and the model check at TT and FF and the hand-off SDC check of every grade, mode and corner, 18 lines, all PASS)
    == 1g: sign-off of signoff/harissa_bde_1g.toml
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=119.91 period_ns=1 setup_slack_ns=0.038005 hold_slack_ns=0.006027 ...
    SIGNOFF PASS harissa_bde-1g: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGN-OFF RUN PASSED: SIGNOFF PASS in both grades and every own check on build/flow/results/asap7/harissa_bde/base/6_final.def

The rebuilt ``6_final.def`` is identical to that of run ``rec3`` (runs/015): SHA-256 ea1fd025400490481005… for both. Every figure of both records matched, so every figure of runs/015 holds for the release. ``lock`` is not applicable in the clean checkout, which has no lock folder beside it; the record run in the working checkout compared the lock (3 of 3) for both configurations. The run took 1 h 11 min in all.

The test command (``.ci/run``, with an empty home) passed on a clean clone of 9331c4f in 13 min 35 s, while the release run built its layout beside it.
