012 Revision 2.0: memory clock gates and a new base layout
==========================================================

Revision 2.0 gates each memory's clock (plan, Revision 2.0) and is laid out from a new synthesis of the RTL that carries release 1.1's ``RAY_FLAGS`` in the source. Four runs decided something. ``r2a`` and ``r2b`` are flow runs in the variant ``r2`` with the own clock report on their routed layouts; ``rec1`` and ``rec2`` are ``make signoff SIGNOFF_ARGS=--record`` in the working checkout (flow on 4 threads). Every run used the same synthesized netlist: 74,275 cells after synthesis, 74,252 as sign-off's ``size`` counts them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the flow
     - What changed
     - Memory lead at FF, routed (ps)
     - Skew at SS (ps)
     - Outcome
   * - r2a
     - working tree before e331e41
     - gates tapped through branch buffers, lead aimed at 20 ps on estimated wires
     - -2.2 to 35.4
     - 78.8 (limit 80)
     - skew too close to its limit; aim lowered
   * - r2b
     - e331e41
     - aim 12 ps
     - -4.3 to 19.5
     - 57.8
     - kept; hold rounds on sign-off's extraction added next
   * - rec1
     - 6d7819e, views d50b592
     - rounds on sign-off's extraction, hold aimed at 5 ps
     - not measured apart (same tree as r2b)
     - 57.8
     - SIGNOFF FAIL: ``electrical`` (``m_axis_res_tready`` met two gates with no port buffer); hold +4.7 ps
   * - rec2
     - 1444e34, views db6dc2a
     - every switching input buffered before repair, hold rounds aimed at 6 ps
     - 5.3 to 26.5
     - 58.8
     - SIGNOFF PASS with ``--record``

Tapping
-------

The gates leave ``core_clk`` before the tree, and a first version hung each gate straight on a clock net near it. The gates' 6.5 fF inputs, four to a bank, slowed the nets they joined and everything below them, and the leads came out between -45 and +22 ps at FF. With a branch buffer (``BUFx12f``) placed at the tap and driving the wire to its group of gates, the tree's arrivals barely move, and the remaining error is the branch's own delay, which the flow models as a base and a slope per micron and measures after each round. The field's banks have no early clock net near them, so their taps lie up to 124 µm away. On estimated wires (clock wires on M5) the branches read 5 to 15 ps slower than routed, since the router lays their long wires higher, so the aim of 20 ps in ``r2a`` became 35 ps on bank 1 after routing and took the skew at SS to 78.8 ps. ``r2b`` and the later runs aim at 12 ps on estimated wires.

Sign-off rounds
---------------

``rec1`` showed two faults. Port buffering had left ``m_axis_res_tready`` straight on two gates (the synthesized netlist changed with ``RAY_FLAGS``), which sign-off's ``port_buffers`` item fails; placement now buffers every switching input that still meets logic bare (two ports: ``m_axis_res_tready`` and ``core_rst_n``). The rounds on sign-off's extraction had repaired hold to 5 ps, but their own rerouting left a bank 3 memory input at +4.7 ps, so they now aim at 6 ps.

::

    rec1  hold/func/FF 0.004682 ns, u_cal_bank3.line[68] to u_cal_bank3.u_sram_hi_h0.u_macro/wd_in[68]
    rec1  electrical port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_res_tready
    rec2  hold/func/FF 0.006231 ns, u_lane.control_hold4[0] to u_lane.u_exp.trans[21]/SI
    rec2  SIGNOFF PASS harissa_bde: 30 passed; not applicable: frozen, antenna, levels, record

Figures against release 1.1
---------------------------

Release 1.1 is run ``rel11`` (runs/011) for sign-off's figures and the layout of ``eco6`` (runs/010) for the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2.0 (rec2)
   * - ``power_mw`` on the workload (TT)
     - 171.1 mW
     - 117.8 mW
   * - Setup, worst (func SS, ``axi_rst_n`` to ``s_axil_rvalid``)
     - +37.2 ps
     - +33.9 ps
   * - Hold, worst (FF)
     - +5.1 ps
     - +6.2 ps
   * - Clock insertion and skew at SS, every sink
     - 269.8 and 38.1 ps
     - 278.9 and 58.8 ps
   * - Same at TT
     - 206.6 and 30.3 ps
     - 221.0 and 56.7 ps
   * - Same at FF
     - 174.6 and 28.5 ps
     - 189.8 and 56.6 ps
   * - Skew over registers alone at SS, TT, FF
     - not reported apart
     - 39.3, 40.2, 42.8 ps
   * - Memory lead at SS, TT, FF
     - memories balanced with the registers
     - 6.3 to 38.2, 5.0 to 29.3, 5.3 to 26.5 ps
   * - Memory clock slew at TT and SS
     - not reported apart
     - 26.8 and 41.6 ps
   * - Hold buffers (``make hold-report``)
     - 1,432 (928 memory inputs, 212 scan hops, 137 AXI inputs, 86 AXI to core, as in release 1.0)
     - 299 (74 memory inputs, 53 scan hops, 67 AXI inputs, 72 AXI to core)
   * - Global route overflow
     - 94 tracks on 94 edges
     - 164 tracks on 164 edges
   * - Static drop, VDD and VSS
     - 2.20% and 1.61%
     - 2.01% and 1.82%
   * - Cells placed (standard cells, no fill)
     - 84,316
     - 83,673
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The global route overflow lies where release 1.0's did, at the mouth of the previous-result memories (tightest gcell at x = 227 µm, y = 43 µm), mostly on M6, and detailed routing clears it with 0 markers. It is reported and was not worked on, since it shows no new cause.

The hold buffer counts of ``r2b`` (940, 649 of them at memory inputs) and ``rec2`` (299, 74) come from the same scripts on two placements that differ only by the two input buffers. The leads of ``r2b`` were lower on three banks (-4.3 to +19.5 ps at FF), and its hold repair after the tree padded the memory inputs of those banks. The count is a reported figure, not a target.

What was not run: the revision's layout was not timed flat inside a top, and the bench from random starts (``make bench-random``) was not run on the revision.

Sign-off of rec2, the check lines of its log:

::

    PASS  corners      11 of 11 items passed, 719 s
    PASS  macros       15 of 15 items passed, 766 s
    PASS  coverage     3 of 3 items passed, 1080 s
    PASS  bench        11 of 11 items passed, 1111 s
    PASS  rtl          6 of 6 items passed, 1167 s
    PASS  routing      6 of 6 items passed, 1356 s
    PASS  gatesim      14 of 14 items passed, 1583 s
    PASS  power        4 of 4 items passed, 1622 s
    PASS  exceptions   3 of 3 items passed, 1693 s
    PASS  clocks       13 of 13 items passed, 1693 s
    PASS  constrained  19 of 19 items passed, 1693 s
    PASS  sdc          23 of 23 items passed, 1694 s
    PASS  ir           4 of 4 items passed, 1866 s
    PASS  mutants      2 of 2 items passed, 2327 s
    PASS  drc          3 of 3 items passed, 2407 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 140 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: frozen, antenna, levels, record
