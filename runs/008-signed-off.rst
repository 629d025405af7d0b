008 Signed off: SIGNOFF PASS from a clean checkout
=================================================

A clean clone of commit e7d5c80 built synthesis through the routed, filled GDS and the hand-off views in 4 min 56 s (``make gds views``, default 4 threads). The abstract and the three timing models were committed from that build as d735b17, which changes no input of the layout. ``make signoff SIGNOFF_ARGS=--record`` then ran in the same checkout at d735b17 (run ``rel1``): the whole sign-off in both modes with ``-j 6``, then the own checks on the routed layout. The flow is that of runs/006 and runs/007: the field's channels kept to their own bank in placement, hold repair only where the margin is missed, the AXI chain matched at the fast corner, and the PHY's analog ports on short drawn wires.

ECO rounds
----------

::

    [INFO FLW-0980] Worst hold -2.12 and setup 37.03 in the time unit of the constraints, 0 slew and 0 capacitance misses.   (func)
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0982] 15 nets changed; their wires go and are routed again.
    [INFO FLW-0980] Worst hold 3.28 and setup 37.03 in the time unit of the constraints, 0 slew and 0 capacitance misses.
    [INFO FLW-0980] Worst hold 3.28 and setup 4451.14 in the time unit of the constraints, 0 slew and 0 capacitance misses.   (shift)
    [INFO FLW-0981] Nothing to repair in this mode.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  grid         11 of 11 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  crossings    7 of 7 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  electrical   13 of 13 items passed, 688 s
    PASS  parasitics   3 of 3 items passed, 690 s
    PASS  slack        45 of 45 items passed, 694 s
    PASS  corners      11 of 11 items passed, 694 s
    PASS  coverage     3 of 3 items passed, 716 s
    PASS  rtl          6 of 6 items passed, 736 s
    PASS  power        4 of 4 items passed, 795 s
    PASS  bench        11 of 11 items passed, 945 s
    PASS  macros       15 of 15 items passed, 1258 s
    PASS  exceptions   3 of 3 items passed, 1330 s
    PASS  clocks       13 of 13 items passed, 1330 s
    PASS  constrained  19 of 19 items passed, 1330 s
    PASS  sdc          23 of 23 items passed, 1330 s
    PASS  ir           4 of 4 items passed, 1336 s
    PASS  gatesim      14 of 14 items passed, 1358 s
    PASS  routing      6 of 6 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1944 s
    PASS  drc          3 of 3 items passed, 2000 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 92 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: frozen, antenna, levels, record

The record check wrote the run's figures to ``runs/signoff.csv``, committed with this record. Against runs/005 the wire length fell from 1.086 to 1.050 m, the cell area from 12,902 to 12,741 µm² and the hold slack from +7.5 to +2.3 ps. The excepted endpoints rose from 208 to 334 with the same exceptions, because the scan chains now cross between the receiver and core domains more often (see Excepted endpoints below).

.. list-table::
   :header-rows: 1

   * - Figure (run rel1)
     - Value
     - Limit
   * - Setup slack, worst of both modes and all corners
     - +37.2 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``); register to register +66.7 ps
     - 0
   * - Hold slack, worst
     - +2.3 ps (FF, ``u_cal_bank3.line[237]`` to its memory's ``wd_in[237]``, both modes)
     - 0
   * - Slew, worst
     - 265 ps at SS
     - 320 ps
   * - Port skew at the port registers
     - 10.8 ps ``core_clk``, 0.8 ps ``axi_clk`` (SS)
     - 55.6 ps, 111.1 ps
   * - Clock slew at register clock pins
     - 44.4 ps (TT)
     - 60 ps
   * - Static drop
     - VDD 2.20% (15.4 mV at the PHY), VSS 1.61%
     - 3%
   * - Power on the workload (TT)
     - 171.0 mW, 154.1 mW of it the memories' and the PHY's, their Liberty power and their stated power counted together (plan, Power)
     -
   * - Cells placed, cell area
     - 84,031, 12,741 µm²
     -
   * - Wire length, router markers
     - 1.050 m, 0
     -
   * - Parasitics
     - 0 of 94,604 loaded nets without parasitics at SS, TT and FF
     -

Own checks on this layout
-------------------------

``make clock-report`` on the routed DEF with extracted parasitics, 11,923 core-clock sinks (22 memory clock pins): insertion 268.6, 206.0 and 174.6 ps and skew 36.9, 29.7 and 28.5 ps at SS, TT and FF (limits 350 and 80 ps), clock slew 42.7 ps at TT. ``make check-layout`` passes every judge: utilization 51.71% at the start, 16 chains of 761 to 762 flip-flops, SLVT share 9.3% (7,840 of 83,908 cells), and the PHY's analog ports each on a straight 3.012 µm wire below its pin. ``make scan-shift``: all 16 chains shift in the routed netlist. ``make xprop``: no unknown control output in 400 cycles after reset.

``make check-views`` failed in this run, at SS on ``scan_in[1]`` and ``scan_in[2]``: two chains start on receiver flip-flops, whose only paths from the port lie under the core-to-receiver exception, which a timing model leaves out, so the model had no arc where the flat block had a setup slack. The scan inputs carry nothing in functional mode, the only mode that the models stand for, so commit 8e0a7fb cuts their paths in the constraints of the models and of the flat timing that checks them. With the models written again from the same layout (commit 0ed5965), ``make check-views`` passed::

    PASS MODEL SS: 224 ports compared, worst difference 1.04 ps (s_axil_wdata[15] hold), 0 over 2 ps or missing
    PASS MODEL TT: 224 ports compared, worst difference 0.57 ps (s_axil_wstrb[2] hold), 0 over 2 ps or missing
    PASS MODEL FF: 224 ports compared, worst difference 0.39 ps (m_axis_res_tdata[13] hold), 0 over 2 ps or missing

This run's own verdict was therefore ``SIGN-OFF RUN FAILED: check-views``; the release run (runs/009) repeats the whole target at the release commit.

The planted faults were run on this layout afterwards: ``check-layout-fails`` (every judge failed on its fault, the PHY wire moved to x = 28.0 among them), ``clock-report-fails`` (``FAIL corner slow ... skew 36.9 ps (limit 10)``), ``scan-shift-fails`` (chain 7 alone), ``xprop-fails`` (the unknown reaches ``m_axis_res_tvalid``) and ``check-views-fails``. The last one passed only once its fault was widened (commit after 0ed5965): the slower second clock arc of ``m_axis_res_tvalid`` moved nothing, since that port's worst setup and hold now run through the reset gate, so every arc of the pin is now made 3 ps slower, and the check fails on that port and on ``core_rst_n``, whose worst path ends there. ``make hold-report-fails`` was not run on this layout; it failed as required on the build of runs/007's analysis.

Excepted endpoints
------------------

Sign-off's ``excepted_endpoints`` is the sum, over every exception line of the constraints, of the endpoints that the line's ``-from`` and ``-to`` select, on setup and hold paths alike. Only ``constraints/func.sdc`` has exceptions, five pairs of a ``set_max_delay`` and a ``set_false_path -hold``, so every endpoint under a pair counts twice. Run ``rel1``'s exceptions audit (``timing/func/SS/audit.tsv``) gives 10, 10, 6, 6, 17, 17, 77, 57, 77 and 57 for lines 76 to 93, which is 334.

The layout of runs/005 was compared in the same way. Its sign-off folder and its own routed DEF were gone, but the copy that ``make check-layout-fails`` wrote from it for its planted faults was left. The faults there change no functional connection: every RVT cell renamed to its SLVT twin with the same pins, one cell and one port moved, one M7 segment put on M9, the PHY's VDD pin joined to VDDA, and one scan input cut. The endpoints of each exception were counted in a separate OpenROAD session on that copy and on the DEF of run ``rel1``, with ``func.sdc`` read, the delay limits applied first and each exception's ``-from`` and ``-to`` timed for setup and hold, as sign-off does. The session gives 334 on ``rel1``, as sign-off does, and 208 on the copy, which is the figure of runs/005 (so the cut scan input was on no excepted hop). Parasitics play no part, since the endpoints follow from the connections alone.

.. list-table::
   :header-rows: 1

   * - Exception (``func.sdc``)
     - Endpoints, runs/005
     - Endpoints, runs/008
     - What they are
   * - from ``core_rst_n`` and ``axi_rst_n`` (lines 76, 77)
     - 10
     - 10
     - the same pins: 4 RESETN pins of the reset synchronizers, 6 ready and valid outputs
   * - from ``u_phy/rx_lock`` and ``status`` (81, 82)
     - 6
     - 6
     - the same pins: D of the lock and status synchronizers' first stages
   * - to ``u_phy/link_rst_n`` and ``cfg`` (85, 86)
     - 17
     - 17
     - the same pins: the PHY's inputs
   * - ``phy_rx_clk`` to ``core_clk`` (90, 92)
     - 46
     - 77
     - 23 D pins in both (18 of the FIFO's read register ``u_count.entry``, 5 synchronizer first stages); scan inputs of core flops after a receiver flop on the chain, 23 and 54
   * - ``core_clk`` to ``phy_rx_clk`` (91, 93)
     - 25
     - 57
     - 2 RESETN pins of ``u_rx_rst_sync`` in both; scan inputs of receiver flops after a core flop on the chain, 23 and 55
   * - Sign-off's figure (each pair counted twice)
     - 208
     - 334
     -

Every endpoint that was added or dropped is a scan input (SI). In functional mode ``scan_en`` is held at 0, but the flops' scan inputs keep their setup and hold checks, so a chain hop from a receiver flop to a core flop, or back, is a crossing between the two clocks and falls under that pair of exceptions. No hold buffer, repair buffer or split net adds an endpoint, and the functional endpoints under each exception are the same pins in both layouts.

The stitcher orders the flops west to east by their places in the first global placement (``flow/scan_stitch.tcl`` on ``3_1_place_gp_first``). Commit 673b257 (runs/006) gave that placement the field's channel regions (``flow/field.tcl`` in ``flow/place_first.tcl``), which keep every cell but its own bank's out of a channel. In the layout of runs/005, 204 of the lane's basis-table flops (``u_lane.g_basis[70]`` to ``[81]``) sat in a channel at x = 112 to 144 µm, about 7 µm above the field's lower edge. Kept out of it, they went to the west end of the band, at x = 48 to 62 µm, where the receiver's FIFO words (``u_count.fifo_entry``, x = 48 to 85 µm) and input register lie. The positions are those of the routed DEFs. With both groups in the same west-to-east slice, the chains cross between the two domains 109 times instead of 46 (for example, ``u_count.fifo_entry[0][2]`` is followed by ``u_lane.g_basis[79].value[1]``). The whole sign-off on the layout of ca8c972 (run ``full3``, runs/006) already gave 334, so the change came with runs/006 and not with the hold repair of runs/007.

These hops carry nothing in functional mode and are timed in shift mode, where every flop is on ``scan_clk``. The exceptions are unchanged. Any change to the first placement re-stitches the chains and can move this figure again, and the record check then fails on it alone, as it did in run ``full3``.
