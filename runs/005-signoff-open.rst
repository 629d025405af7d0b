005 Routed design at SIGNOFF OPEN
=================================

The flow of commit 73eb012 (variant ``base``, 8 threads) from the placement on: the stitcher's port buffers, repair 20% under the slew and capacitance limits, the ECO rounds on the routed database, and the denser M8 and M9 grid with its bump sites (all from the diagnosis in runs/004). Then ``signoff run signoff/harissa_bde.toml --record`` in full, both modes, with the configuration of commit 73eb012 and the pending row added with this record (``-j 6``, 37 min 55 s, run ``full2``). The flow from the clock tree to the GDS took about two minutes.

ECO rounds
----------

``flow/eco.tcl`` times the routed, filled database on parasitics that it extracts itself, with the constraints read again over them, as sign-off does. Before the constraints were read again it saw +13.4 ps of shift hold where sign-off saw a miss; with them it saw +0.02 ps against sign-off's -0.04 ps on the same layout, hence the 3 ps margin. In this run:

::

    [INFO FLW-0980] Worst hold 3.26 and setup 36.79 in the time unit of the constraints, 0 slew and 0 capacitance misses.
    [INFO FLW-0981] Nothing to repair in this mode.                                   (func)
    [INFO FLW-0980] Worst hold -12.05 and setup 4422.90 in the time unit of the constraints, 0 slew and 0 capacitance misses.
    [INFO RSZ-0032] Inserted 241 hold buffers.
    [INFO FLW-0982] 513 nets changed; their wires go and are routed again.
    [INFO FLW-0980] Worst hold 7.62 and setup 4422.79 in the time unit of the constraints, 0 slew and 0 capacitance misses.   (shift)

Detailed routing after the shift round ended with 0 markers. A trial that repaired shift hold 25 ps over the requirement before routing instead put 7,036 hold buffers into the design; it was dropped for the ECO round.

Sign-off
--------

::

    OPEN  parasitics   0 of 3 items passed, 445 s
            fail SS: 3 of 98981 loaded nets have no or partial parasitics (unrouted or open?): phy_refclk, phy_rxn, phy_rxp [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 445 s
    PASS  slack        45 of 45 items passed, 447 s
    PASS  ir           4 of 4 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 2156 s
    PASS  mutants      2 of 2 items passed, 2170 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN harissa_bde (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (run full2)
     - Value
     - Limit
   * - Setup slack, worst of both modes and all corners
     - +37.4 ps (func SS, axi_rst_n to s_axil_rvalid); register to register +63.8 ps
     - 0
   * - Hold slack, worst
     - +7.5 ps (FF, u_out.port_data[11] to u_out.skid1_beat[10] SI)
     - 0
   * - Slew, worst
     - 277 ps at SS (a clock gate's test enable)
     - 320 ps
   * - Port skew at the port registers
     - 16.2 ps core_clk, 10.1 ps axi_clk (SS)
     - 55.6 ps, 111.1 ps
   * - Clock slew at register clock pins
     - 41.1 ps (TT)
     - 60 ps
   * - Static drop
     - VDD 2.20% (15.4 mV at the PHY), VSS 1.62%
     - 3%
   * - Power on the workload (TT)
     - 171.7 mW, 154.1 mW of it the memories' and the PHY's, their Liberty power and their stated power counted together (plan, Power)
     -
   * - Cells placed, cell area
     - 88,395, 12,902 µm²
     -
   * - Wire length, router and DRC markers
     - 1.086 m, 0 and 0
     -

The only open item is ``parasitics``: each PHY port is drawn on the PHY pin that it feeds, so its net has no wire to extract. It stands in ``signoff/pending`` as a tool row; the sign-off LVS passes and the layout check's pin sides and PHY isolation judges stand in.

Own checks on this layout
-------------------------

``make clock-report`` on the routed DEF with extracted parasitics, 11,923 core-clock sinks (22 memory clock pins): insertion 273.4, 216.1 and 184.6 ps and skew 43.7, 40.2 and 38.7 ps at SS, TT and FF (limits 350 and 80 ps); the memories' clock pins at 250.5 to 272.9 ps at SS; the result port registers within 4.5 ps of the mean. ``make check-layout`` on the routed DEF passes all twelve judges (SLVT share 10.1%, 8,956 of 88,274 logic cells); it had first failed on chain 2, where repair had put a clock inverter (CKINVDCx20) on the scan path, which the check did not count as a repeater. ``make check-layout-fails``, ``make scan-shift`` and ``scan-shift-fails``, ``make xprop`` and ``xprop-fails`` pass on this routed design.
