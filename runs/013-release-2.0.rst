013 Release 2.0
===============

Release 2.0 is commit 396d81a. A clean checkout of it, with an empty ``build/``, ran ``make signoff SIGNOFF_ARGS=--release`` on the default 4 threads (run ``rel20``). The make target built the block from synthesis through the routed, filled GDS and the hand-off views, ran the whole sign-off with the release bars, and then the own checks on the routed layout.

::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_ray_interval_cycles=192 bench_newton_loop_cycles=41 synth_cells=74252 die_area_um2=76623 core_area_um2=76456 cell_area_um2=12627 wire_length_um=1.087e+06 power_mw=117.78 period_ns=1.111 setup_slack_ns=0.033914 hold_slack_ns=0.006231 timed_endpoints=58668 exceptions=18 excepted_endpoints=138 max_delays_ns=1.111
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: lock, frozen, antenna, levels

The rebuilt ``6_final.def`` is identical to that of run ``rec2`` (runs/012): SHA-256 515f5d7f1871e921a3c3… for both. Every figure of the record matched, so every figure of runs/012 holds for the release. The own checks on the release's layout:

::

    PASS corner slow    insertion  278.9 ps (limit 350) skew  58.8 ps (limit 80) mean  259.8 ps
    PASS corner fast    insertion  189.8 ps (limit 350) skew  56.6 ps (limit 80) mean  163.0 ps
    PASS corner typical insertion  221.0 ps (limit 350) skew  56.7 ps (limit 80) mean  197.0 ps
    PASS slew at memory clock pins  26.8 ps at the typical corner (memory view 227 ps, clock target 60) at u_cal_bank1.u_sram_hi_h0.u_macro/clk
    PASS slew at memory clock pins  41.6 ps at the slow corner (memory view 227 ps) at u_cal_bank1.u_sram_hi_h0.u_macro/clk
    PASS slew at register clock pins  42.2 ps at the typical corner (limit 60) at u_loop_mul.g_mac[6].u_mac.product[27]$_DFFE_PP_/CLK
    CLOCK PASS
    PASS utilization        51.94% at the start: 11786.7 um2 of cells over 22693.2 um2 free (die 76622.7 less 53929.4 blocked), bound by the 52% rule
    PASS scan chains        16 chains of 764 to 764 flops
    PASS scan enable tree   12224 of 12224 scan enables and 22 of 22 memory clock gates through 635 repeaters, widest fanout 51
    PASS SLVT share         9755 of 83580 cells (11.7%, limit 25%)
    LAYOUT CHECK PASS
    PASS scan_shift_tb on build/flow/results/asap7/harissa_bde/base/6_final.v in 1 s (log build/gate/scan-shift/scan_shift_tb.log)
    PASS xprop_tb on build/flow/results/asap7/harissa_bde/base/6_final.v in 0 s (log build/gate/xprop/xprop_tb.log)
    PASS MODEL SS: 224 ports compared, worst difference 0.83 ps (m_axis_res_tdata[52] setup), 0 over 2 ps or missing
    PASS MODEL TT: 224 ports compared, worst difference 0.78 ps (m_axis_res_tdata[62] setup), 0 over 2 ps or missing
    PASS MODEL FF: 224 ports compared, worst difference 0.59 ps (m_axis_res_tdata[44] setup), 0 over 2 ps or missing
    PASS HANDOFF SDC func SS: 222 ports compared, 402 finite slacks, worst difference 0.000 ps (s_axil_rdata[18] hold), 0 failed at 0.1 ps
    PASS HANDOFF SDC func TT: 222 ports compared, 402 finite slacks, worst difference 0.000 ps (m_axis_res_tdata[45] hold), 0 failed at 0.1 ps
    PASS HANDOFF SDC func FF: 222 ports compared, 402 finite slacks, worst difference 0.000 ps (s_axil_rdata[18] setup), 0 failed at 0.1 ps
    PASS HANDOFF SDC shift SS: 222 ports compared, 436 finite slacks, worst difference 0.000 ps (s_axil_araddr[4] setup), 0 failed at 0.1 ps
    PASS HANDOFF SDC shift TT: 222 ports compared, 436 finite slacks, worst difference 0.001 ps (m_axis_res_tdata[13] setup), 0 failed at 0.1 ps
    PASS HANDOFF SDC shift FF: 222 ports compared, 436 finite slacks, worst difference 0.001 ps (s_axil_awaddr[2] setup), 0 failed at 0.1 ps
    SIGN-OFF RUN PASSED: SIGNOFF PASS and every own check on build/flow/results/asap7/harissa_bde/base/6_final.def

``lock`` is not applicable in the clean checkout, which has no lock folder beside it; the test command's run in the working checkout compared the lock (3 of 3). The run took 1 h 37 min in all.
