021 Revision 4.1: the first-view flag in the metal layers
==========================================================

Revision 4.1 puts ``first_view`` in beat 0 bit 63 (plan, Revision 4.1) as a metal-only fix on release 4.0's routed database. The fix was built in the working checkout whose files commit a59898b holds, from the base variant's ``6_final.def`` of release 4.0, whose SHA-256 (2eeb397bce1758f3…) equals run ``rec4``'s, and signed off in both grades with ``--record`` (runs ``fv1`` at 900 MHz and ``fv1g`` at 1 GHz). No release run has been made of it yet, so release 4.0 stays the current release.

The fix
-------

``make fix-gds ECO=first_view`` maps the change onto cluster ``spare_g06`` (``eco/first_view/spares.tcl``), routes the changed nets alone and splices their wiring into the fix's DEF. The map stage's report::

    used g06 dff spare_g06_dff_0 DFFHQNx1_ASAP7_75t_L
    used g06 inv spare_g06_inv_0 INVx1_ASAP7_75t_L
    used g06 oai22 spare_g06_oai22_0 OAI22xp5_ASAP7_75t_L
    used g06 nor2 spare_g06_nor2_0 NOR2xp33_ASAP7_75t_L
    used g06 inv2 spare_g06_inv2_0 INVx2_ASAP7_75t_L
    used g06 nor2 spare_g06_nor2_1 NOR2xp33_ASAP7_75t_L
    used g06 or2 spare_g06_or2_0 OR2x2_ASAP7_75t_L
    left g06 and2 1, aoi22 1, buf 1, buf4 1, dff 1, nand2 2, xor2 1
    sink spare_g06_dff_0 clknet_leaf_148_core_clk buffers 9
    reset net3025 from rst_n_seq$_DFF_P_

The other 34 clusters are untouched. 14 nets were routed: 7 new, the tie net ``spare_g06_low`` (17 of its 31 pins left), and 6 existing nets whose pins changed. The scratch session held the other 95,105 nets as special wiring. The router left no markers and laid 151 µm of wire (M2 40, M3 76, M4 34 µm) and 241 vias, in 12 s.

The first attempt took ``update_valid`` from its buffered copy ``net5739`` and mapped the term with an ``AND2``. Sign-off's frozen check then found M5, M6, V4 and V5 changed, because an existing net that gains a load is routed again whole and three of them had wiring on M5 or M6. ``update_valid`` is now taken inverted from its register's QN, whose wiring stays below M5, at the cost of an ``INVx2``. ``view_done``'s QN net and the reset branch ``net3025`` have no such alternative near the cluster, so their M5 wiring goes and M5 and V4 change. M1 changes by the vias onto the spares' pins. The changed masks are M1 to M5 and V1 to V4. M6 to M9 and V5 to V8 are unchanged, as the frozen check confirms.

Sign-off
--------

``signoff run signoff/harissa_bde_first_view.toml --record`` (``fv1``, 31 min 41 s at ``-j 10``)::

    PASS  frozen       15 of 15 items passed, 332 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  rtl          6 of 6 items passed, 834 s
    PASS  slack        45 of 45 items passed, 312 s
    PASS  faults       3 of 3 items passed, 166 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=118.18 period_ns=1.111 setup_slack_ns=0.031497 hold_slack_ns=0.005602 ...
    SIGNOFF PASS harissa_bde-first_view: 31 passed; not applicable: antenna, levels, record

``signoff run signoff/harissa_bde_first_view_1g.toml --record`` (``fv1g``, 32 min 15 s at ``-j 10``)::

    PASS  frozen       15 of 15 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  rtl          6 of 6 items passed, 977 s
    PASS  slack        45 of 45 items passed, 383 s
    PASS  faults       3 of 3 items passed, 150 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=120.02 period_ns=1 setup_slack_ns=0.031497 hold_slack_ns=0.005602 ...
    SIGNOFF PASS harissa_bde-1g-first_view: 31 passed; not applicable: antenna, levels, record

Every figure that the two runs share with release 4.0's record is release 4.0's: setup +31.5 ps in both grades (``axi_rst_n`` to ``s_axil_bvalid``), hold +5.6 ps at FF, and register to register +144.8 and +33.8 ps on the same path as release 4.0 (``make setup-groups SIGNOFF_DIR=build/signoff-first_view``, which also gives every other group as in runs/018), so the fix does not lower the margin that runs/020 traces. Power rose by 0.9 µW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (``rec4``)
     - Fix, 900 MHz (``fv1``)
     - Fix, 1 GHz (``fv1g``)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 14
     - 14
   * - Setup (worst mode and corner)
     - +31.5 ps (both grades)
     - +31.5 ps
     - +31.5 ps
   * - Hold (worst mode and corner)
     - +5.6 ps (FF, both grades)
     - +5.6 ps
     - +5.6 ps
   * - Power on the workload (TT)
     - 118.18 / 120.02 mW
     - 118.18 mW
     - 120.02 mW
   * - Static drop, VDD
     - 2.01%
     - 2.01%
     - 2.01%
   * - Wire length, vias
     - 1,054,953 µm, 1,017,923
     - 1,055,024 µm, 1,017,983
     - the same layout
   * - Registers
     - 12,231
     - 12,232
     - 12,232
   * - Coverage (lines, branches)
     - 99.4%, 98.0%
     - 99.4%, 98.0%
     - 99.4%, 98.0%
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Own checks on the fixed layout
------------------------------

``make fix-clock-report ECO=first_view`` counts the new flop as a sink of its leaf and times it (the clock report's own extraction and the 900 MHz constraints)::

    FIX sink spare_g06_dff_0/CLK on clknet_leaf_148_core_clk with 32 other sinks
      slow    insertion  263.4 ps, leaf  262.6 to  263.7 ps (skew  1.0 ps); setup slack  422.6 ps at the flop,  302.3 ps on the leaf; hold   39.2 ps,   39.2 ps
      fast    insertion  166.7 ps, leaf  166.0 to  167.0 ps (skew  1.0 ps); setup slack  676.3 ps at the flop,  620.0 ps on the leaf; hold   14.6 ps,   14.6 ps
      typical insertion  201.0 ps, leaf  200.3 to  201.3 ps (skew  1.0 ps); setup slack  581.3 ps at the flop,  507.2 ps on the leaf; hold   24.4 ps,   24.4 ps
    PASS spare flops 74 with the prefix spare_ (of 568 spare cells), none on a clock net but the 1 that a fix names
    CLOCK PASS

Insertion and skew over every core-clock sink are those of release 4.0 (290.1 and 40.2 ps at SS, 220.4 and 34.7 ps at TT, 182.5 and 32.2 ps at FF), and so are the memory leads. ``make fix-clock-report-fails`` runs the same layout without the fix's report, and the check fails with ``spare flops 74 with the prefix spare_, 1 on a clock net: spare_g06_dff_0/CLK``.

``make fix-check-layout`` passes every judge, with ``spare ties`` reading "1053 spare inputs on their clusters' tie nets, clock pins included, outputs open, tie nets holding only their clusters, 6 spares used by the fix as its report names them" (the seventh used spare, the flop, is counted with the flops). ``make fix-check-layout-fails`` leaves the ``OR2`` out of the report, and the check fails with ``inputs on other nets: 2, such as spare_g06_or2_0/A on _054343_``.

On the fixed netlist: ``make scan-shift`` with the fix's report passes (16 chains, 1,021 cycles, the chains' members unchanged and the flop on none; without the report the trace stops on the used spares that share nets with scan hops); ``make xprop`` passes (400 cycles from 8 cycles after reset, 22 memory clocks known). ``make bench-random`` on the patched copy passed 7 of 7 at 900 MHz and 7 of 7 at 1 GHz. The equivalence that CI runs (``make equivalence`` with the patched copy's design and synthesis, on the fixed DEF) did not pass: the checker paired no register with ``spare_g06_dff_0``, which holds the RTL's ``first_view`` under a spare's name, found no relation between the registers and gave INCONCLUSIVE, which counts as a failure. Sign-off's own equivalence and RTL checks, which pair renamed registers, passed in both configurations. A register-name hint for that checker is not written yet.

The LEF of ``make fix-views`` is byte-identical to release 4.0's, and the Liberty files at SS, TT and FF are committed under ``views/first_view``. ``make fix-check-views ECO=first_view`` compares the models with the flat fixed block in both grades: 224 ports at each corner, worst difference 0.86 ps at SS (``s_axil_bready`` hold), 0.54 ps at TT and 0.48 ps at FF at 900 MHz, and the same at 1 GHz, none over 2 ps. Against release 4.0's models (``make eco-model-moves ECO=first_view``) no port moved by more than 0.01 ps at any corner::

    MODEL MOVES ss: 224 ports; largest setup move +0.01 ps (m_axis_res_tdata[14]), largest hold move -0.01 ps (m_axis_res_tdata[22]); 0 moves over 1 ps
    MODEL MOVES tt: 224 ports; largest setup move +0.01 ps (m_axis_res_tdata[15]), largest hold move -0.01 ps (m_axis_res_tdata[48]); 0 moves over 1 ps
    MODEL MOVES ff: 224 ports; largest setup move +0.01 ps (m_axis_res_tdata[17]), largest hold move -0.01 ps (m_axis_res_tdata[19]); 0 moves over 1 ps

The test command (``.ci/run`` with an empty home) passed on a clean clone of c24ea4d, whose code the later commits keep, in 17 min 0 s.

What was not run
----------------

No release run (``make signoff SIGNOFF_ARGS=--release`` on a clean checkout) has been made of the fix, and ``make signoff`` still signs off release 4.0's two configurations; release 4.0 remains the release. The four-state reset simulation checks the control outputs and the memory clocks, not ``m_axis_res_tdata``, so the flag's known value after reset rests on the benches and on sign-off's gate simulation. The fix's [[fault]] entries are the three that the review names; the early-clear and release-RTL faults fail the unit bench and the top-level bench by the unit bench's own faults mode only.
