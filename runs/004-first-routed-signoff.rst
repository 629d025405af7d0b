004 First routed design and first whole sign-off
================================================

The flow of commits 0f5520b and feba8d5 (variant ``base``, 8 threads) from synthesis to GDS, then ``signoff run signoff/harissa_bde.toml`` in full, both modes, with the configuration of commit 6b185d2 (``-j 6``, 35 min 42 s, run ``full1``).

Router markers
--------------

The run before this one (the flow of commit b4a71ee) left 130 markers after detailed routing: 70 Rect Only on M3, 20 Min Width and 20 Rect Only on M2, all on VDD and VSS at the die's south and north edges, and 14 Metal Spacing and 6 Corner Spacing on M4 where the field's two rows of memories abutted. The core was the die, so the followpin rails on the die edge were cut to half their width and their via stacks hung over it; the memories' M4 obstructions are wide metal and want 72 nm of space.

Fixes, commit 0f5520b: the core stops one row (0.27 µm) inside the die's south and north edges, and the field's lower row stands 144 nm or more below the upper one. The macros stand outside the core, so they are placed through the database on the M4 tracks. The first try of that left 18 markers (9 Metal Spacing and 1 Corner Spacing on M1, 8 Metal Spacing on M2) along the lower row's bottom edge at y = 79.392 µm: 12 nm above a row boundary, so the rail of the row below ran within spacing of the memories' M1 and M2 obstructions. The lower row now moves down a track at a time until its edge is at least 36 nm above a row boundary (79.344 µm). Detailed routing then ended with 0 markers. The die is unchanged: 309.474 x 247.590 µm.

Scan outputs
------------

The four-state reset simulation (``make xprop``) failed on the stitched netlists: each scan_out showed its chain's last flop, which no reset sets, as unknown in functional mode. Commit feba8d5 puts each scan_out behind an AND with scan_mode, so it is low in functional mode as the RTL has it. On this run's routed netlist ``make xprop`` passes (400 cycles from 8 cycles after reset), ``make xprop-fails`` sees its planted unknown, ``make scan-shift`` shifts all 16 chains (761 and 762 flops, 1,018 cycles) and ``make scan-shift-fails`` sees its cut chain 7.

Own checks on the routed layout
-------------------------------

``make clock-report CLOCK_DEF=.../6_final.def`` on extracted parasitics, 11,923 core-clock sinks (22 memory clock pins):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps, limit 350)
     - Skew (ps, limit 80)
     - Result port registers from the mean (ps)
   * - SS
     - 281.8
     - 52.4
     - -3.8
   * - TT
     - 223.0
     - 48.3
     - -3.4
   * - FF
     - 192.0
     - 47.8
     - -3.4

Clock slew at register clock pins: 45.2 ps at TT (limit 60). ``make check-layout`` on the routed DEF failed at first with an error from the database call that reads signal wires (it had only run on placed designs); it now reads the DEF's routed nets and passes all twelve judges, with an SLVT share of 12.1% (10,604 of 87,775 logic cells; 5.0% placed). ``make check-layout-fails`` plants a fault for each judge and sees all of them, on the placed and on the routed DEF.

Sign-off
--------

24 checks passed; lock, size, placement, design, grid, coverage, lvs, equiv, crossings, corners, bench, rtl, macros, routing, constrained, clocks, exceptions, sdc, gatesim, mutants, drc, goals and faults among them. Setup slack +37.6 ps (the worst of both modes and all corners), power 171.2 mW, wire length 1.076 m, cell area 12,851 µm². The failing lines:

::

    FAIL  structure    5 of 6 items passed, 53 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  parasitics   0 of 3 items passed, 401 s
            fail SS: 3 of 98487 loaded nets have no or partial parasitics (unrouted or open?): phy_refclk, phy_rxn, phy_rxp
    FAIL  electrical   10 of 13 items passed, 402 s
            fail slew/func/SS: 24 pins over; worst load_slew16370/A 0.3542 ns (at most 0.32), u_lane.g_even_gate[1].u_gate.u_icg/SE 0.3538 ns (at most 0.32)
            fail slew/shift/SS: 24 pins over; worst load_slew16370/A 0.3542 ns (at most 0.32), u_lane.g_even_gate[1].u_gate.u_icg/SE 0.3538 ns (at most 0.32)
            fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_mode, scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more
    FAIL  slack        43 of 45 items passed, 405 s
            fail hold/shift/TT: -0.002254 ns (at least 0), s_axil_wdata[23] to u_axil.w_data[23]$_DFFE_PP_/D; 1 of 29159 endpoints miss, by 0.002254 ns in all
            fail hold/shift/FF: -0.014048 ns (at least 0), s_axil_wdata[23] to u_axil.w_data[23]$_DFFE_PP_/D; 4 of 29159 endpoints miss, by 0.02212 ns in all
    FAIL  ir           3 of 4 items passed, 1535 s
            fail drop/VDD: 5.538 % (at most 3), 38.8 mV at u_phy (17.504, 30)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for harissa_bde: run once with --record, and commit it
    SIGNOFF FAIL harissa_bde (not signed off): 24 passed; failed: structure, ir, parasitics, slack, electrical, record

Diagnosis and the fix for the next run, class by class:

- structure: the two low address bits of each AXI address channel are unread by design; every register and store word is 32 bits wide at a word-aligned address and the bytes are chosen by the write strobes. Listed under ``[[allow]]`` with that reason.
- parasitics: each of the three PHY ports is drawn on the PHY pin that it feeds (the PHY abuts the south edge), so its net is complete without a wire and has nothing to extract. The three ports are now declared as ``[[timing.analog_port]]``. If the check still fails on them, it stays open as a tool row: the net is connected, and the sign-off LVS traced it.
- electrical, slew: all 24 pins are on the scan_mode tree (the test enables of the clock gates and the repeaters before them). Repair had seen the tree under 320 ps on estimated wires. Repair now aims 20% under the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
- electrical, port buffers: the scan_out AND gates drove their ports directly, and one of them hung on the scan_mode port beside the repair's buffers. The port buffering of placement passes by these nets, which case analysis holds constant. The stitcher now puts a buffer at each scan_out and one at scan_mode, and marks them so that placement keeps them.
- slack: four shift-mode hold misses at the fast corner, all from AXI input ports into AXI registers, after the shift-mode hold repair on estimated wires. Shift hold is now repaired 25 ps over the requirement; setup has 9 ns to spare at 100 MHz.
- ir: west of the first VDD strap on M9 (x = 64 µm) the field's west column, the PHY and the west end of the band draw through M8 alone, 1.6 µm wide every 10 µm; the drop there is 24 to 39 mV, against 12 to 17 mV in the east. The M9 straps stay out of the PHY's columns, as planned. M8 becomes 1.8 µm wide every 6 µm and M9 1.8 µm every 20 µm, with the bump sites still 40 µm apart on each rail on every other strap (VDD from x = 54 µm). VSS passed at 2.26%.
- record: the run table of sign-off figures is written by the next whole run with ``--record``.
