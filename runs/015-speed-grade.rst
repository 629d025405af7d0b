015 Revision 3.0: the layout closed at 1 GHz
=============================================

After the trial (runs/014) the flow was run at 1 GHz in variants of the working checkout, each from the same synthesis at the 900 MHz constraints, on 4 threads, and judged by sign-off's timing of the ``harissa_bde-1g`` configuration (``signoff run signoff/harissa_bde_1g.toml -D variant=NAME --only timing``) and by the own clock and hold reports on the routed layout. ``rec3`` is ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit f21d2da on the layout that ``g1i`` had built: its ``6_final.def`` has the same SHA-256 (ea1fd025400490481005…).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup at 1 GHz (ps)
     - Hold (ps)
     - Bank 3 lead at FF (ps)
     - Hold buffers
     - Outcome
   * - g1a
     - the flow at 1 GHz, nothing else
     - +18.7 at global route
     - 
     - 
     - 
     - 1 GHz met by Vt and size; the routed layout of this variant was made after the next changes and equals g1b's
   * - g1b
     - result and AXI output registers fixed beside their ports; memory branches repeated every 50 µm, taps within 160 µm
     - +17.5
     - +5.7
     - -10.8
     - 650, 488 of them at bank 3's inputs
     - the repeaters' own delay clocked bank 3 after its input registers
   * - g1c
     - taps within 250 µm
     - 
     - 
     - -11.3 estimated
     - 
     - bank 3 tapped 202 µm away, five repeaters; stopped at global route
   * - g1d
     - as g1c, repeaters every 80 µm
     - 
     - 
     - -1.4 estimated
     - 
     - better; stopped at global route, and the tap buffers' inputs were looked at first
   * - g1e
     - taps on clock buffer outputs only, repeaters every 80 µm, taps within 250 µm
     - +27.8
     - +5.7
     - -18.6
     - not counted
     - taken to keep every tap buffer's input near its net's driver, where g1b's saw 90 ps of slew at TT; bank 3 later still, and skew 67.3 ps at SS
   * - g1f
     - as g1e, taps within 320 µm
     - 
     - 
     - 
     - 
     - same taps as g1e; stopped
   * - g1h
     - taps on any clock buffer pin again, repeaters every 50 µm, taps within 250 µm
     - 
     - 
     - -11.3 estimated
     - 
     - same taps as g1c; routed but not measured
   * - g1i
     - repeaters every 100 µm
     - +38.0
     - +6.0
     - +23.7
     - 219, 33 at memory inputs
     - kept
   * - rec3
     - g1i's layout, whole sign-off of both configurations with ``--record``
     - +38.0
     - +6.0
     - +23.7
     - 219
     - SIGNOFF PASS in both

Sign-off of rec3
----------------

::

    == release: sign-off of signoff/harissa_bde.toml
    figures: bench_ray_interval_cycles=192 bench_newton_loop_cycles=41 synth_cells=74284 die_area_um2=76623 core_area_um2=76456 cell_area_um2=12695 wire_length_um=1.0433e+06 power_mw=118.09 period_ns=1.111 setup_slack_ns=0.038005 hold_slack_ns=0.006027 timed_endpoints=58672 exceptions=18 excepted_endpoints=136 max_delays_ns=1.111
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: frozen, antenna, levels, record
    == 1g: sign-off of signoff/harissa_bde_1g.toml
    setup/func/SS 0.075376 ns (at least 0), u_bin.derivative_queue[1][1][16]$_DFFE_PP_/QN to u_loop_mul.g_mac[3].u_mac.stage_sum[30]$_DFFE_PP_/D
    figures: bench_ray_interval_cycles=192 bench_newton_loop_cycles=41 synth_cells=74284 die_area_um2=76623 core_area_um2=76456 cell_area_um2=12695 wire_length_um=1.0433e+06 power_mw=119.91 period_ns=1 setup_slack_ns=0.038005 hold_slack_ns=0.006027 timed_endpoints=58672 exceptions=18 excepted_endpoints=136 max_delays_ns=2.111
    SIGNOFF PASS harissa_bde-1g: 30 passed; not applicable: frozen, antenna, levels, record
    SIGN-OFF RUN PASSED: SIGNOFF PASS in both grades and every own check on build/flow/results/asap7/harissa_bde/base/6_final.def

The own checks between the two (clock report, layout check, scan shift, four-state reset simulation, and the timing model and hand-off SDC checks of both grades) all passed:

::

    PASS utilization        52.05% at the start: 11812.5 um2 of cells over 22693.2 um2 free (die 76622.7 less 53929.4 blocked), bound by the 52% rule
    PASS scan chains        16 chains of 764 to 765 flops
    PASS SLVT share         16205 of 84006 cells (19.3%, limit 25%)
    PASS MODEL SS: 224 ports compared, worst difference 0.70 ps (s_axil_arvalid hold), 0 over 2 ps or missing
    PASS HANDOFF SDC func_1g SS: 222 ports compared, 404 finite slacks, worst difference 0.001 ps (m_axis_res_tdata[12] hold), 0 failed at 0.1 ps

The sign-off command's ``max_delays_ns`` is 2.111 in the 1 GHz grade, where the constraints hold two bounds (1.000 and 1.111 ns), against 1.111 in the 900 MHz grade; the longest bound is 1.111 ns in both, which its ``sdc`` check held to the limits. The bench of the 900 MHz grade ran the core clock at 1.112 ns, as sign-off's power check notes, since the simulator's time step rounds the half period. ``rec3`` took 62 minutes with the views already built: each sign-off 22 minutes on 10 jobs, the own checks 16.

Memory branches
---------------

Release 2.0 drove each branch's wire from the tap buffer alone, and the gates' clock pins saw up to 166 ps of slew at FF. A repeater beside the gates now drives them, and the gates' clock pins see 20.8 ps at TT, 29.2 ps at SS and 18.2 ps at FF. Each repeater adds its own delay, about 16 ps at FF, so a branch repeated every 50 µm arrived later than the tree could make up: bank 3 lies over 200 µm from any clock net early enough, and in g1b it was clocked 10.8 ps after its input registers at FF, which cost 488 hold buffers at its inputs. Repeated every 100 µm, every branch leads. The routed leads came out 9 to 25 ps longer than the flow's estimate, as before (runs/012).

::

    PASS corner slow    insertion  291.9 ps (limit 350) skew  68.9 ps (limit 80) mean  269.5 ps
      registers alone  246.5 to  291.9 ps, skew  45.4 ps
      memory lead  16.1 to  54.5 ps without bank 3, bank 3  22.6 to  23.7 ps
    PASS corner fast    insertion  188.3 ps (limit 350) skew  54.2 ps (limit 80) mean  168.0 ps
      registers alone  147.1 to  188.3 ps, skew  41.2 ps
      memory lead  12.5 to  34.5 ps without bank 3, bank 3  23.6 to  23.8 ps
    PASS corner typical insertion  223.6 ps (limit 350) skew  58.3 ps (limit 80) mean  204.1 ps
      registers alone  181.8 to  223.6 ps, skew  41.9 ps
      memory lead  14.5 to  40.8 ps without bank 3, bank 3  23.8 to  24.0 ps
    PASS slew at memory gate clock pins  20.8 ps at the typical corner (clock target 60)
      branch buffer inputs  84.3 ps at the typical corner at memory_clock_buffer_4/A
    PASS slew at memory gate clock pins  29.2 ps at the slow corner
    PASS slew at memory gate clock pins  18.2 ps at the fast corner

The lead costs the memory input paths what it is at SS, up to 54.5 ps, and they keep at least 340.3 ps of setup slack at SS at 1 GHz (the clock report's worst memory input). The branch buffer inputs sit on tree nets, some at a net's far end, and see that net's own slew, up to 84.3 ps at TT; the tree's buffers on the same nets see the same.

Ports
-----

The result registers now stand within 2.2 µm of their east-edge ports, and the AXI output registers within 24.1 µm of theirs on the west edge, below the field. In release 2.0 the output buffer of ``m_axis_res_tdata[29]`` stood at x = 225.2 µm, 84 µm west of its port, and the timing model counted that wire as 17.4 fF of pin capacitance (22.3 fF on ``m_axis_res_tlast``); release 1.1's result ports carried at most 1.3 fF. That wire is what lengthened the clock-to-output arcs of release 2.0's models. In revision 3.0 no result output carries more than 0.62 fF, and at 10 fF of load and 40 ps of clock slew the arcs are up to 237 ps shorter than release 2.0's at SS. ``m_axis_res_tready`` now meets the port's registers beside its own port, and its paths at 1 GHz pass with the rest.

Figures against release 2.0
---------------------------

Release 2.0 is run ``rec2`` (runs/012) for sign-off's figures and its rebuilt layout for the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (rec2)
     - Revision 3.0, 900 MHz (rec3)
     - Revision 3.0, 1 GHz (rec3)
   * - Setup, worst (func SS, ``axi_rst_n`` to ``s_axil_rvalid``)
     - +33.9 ps (-48.0 ps at 1 GHz, runs/014)
     - +38.0 ps
     - +38.0 ps (register to register +75.4)
   * - Hold, worst (FF)
     - +6.2 ps
     - +6.0 ps
     - +6.0 ps
   * - ``power_mw`` on the workload (TT)
     - 117.78 mW
     - 118.09 mW
     - 119.91 mW
   * - Clock insertion and skew at SS, every sink
     - 278.9 and 58.8 ps
     - 291.9 and 68.9 ps
     - the same layout
   * - Same at TT
     - 221.0 and 56.7 ps
     - 223.6 and 58.3 ps
     -
   * - Same at FF
     - 189.8 and 56.6 ps
     - 188.3 and 54.2 ps
     -
   * - Registers alone, skew at SS, TT, FF
     - 39.3, 40.2, 42.8 ps
     - 45.4, 41.9, 41.2 ps
     -
   * - Memory lead at FF
     - 5.3 to 26.5 ps (bank 3 5.3 to 6.2)
     - 12.5 to 34.5 ps (bank 3 23.6 to 23.8)
     -
   * - Slew at the memory gates' clock pins at FF
     - up to 166 ps
     - 18.2 ps
     -
   * - Hold buffers
     - 299 (74 memory inputs, 53 scan hops, 67 AXI inputs, 72 AXI and core hand-over)
     - 219 (33 memory inputs, 50 scan hops, 75 AXI inputs, 51 AXI and core hand-over, 5 stream input, 5 register to register)
     -
   * - SLVT share
     - 11.7%
     - 19.3% (16,205 of 84,006 cells)
     -
   * - Start utilization
     - 51.94% (11,786.7 µm²)
     - 52.05% (11,812.5 µm²)
     -
   * - Cell area after routing
     - 12,627 µm²
     - 12,695 µm²
     -
   * - Global route overflow
     - 164 tracks on 164 edges
     - 100 tracks on 100 edges
     -
   * - Static drop, VDD and VSS
     - 2.01% and 1.82%
     - 2.02% and 1.35%
     -
   * - Wire length
     - 1.087 m
     - 1.043 m
     -

Not checked: the lead on each bank against the hold buffers that the top of a memory input path would need with a different lead; the leads were not aimed again, since every one is positive and the memory inputs' hold took 33 buffers.
