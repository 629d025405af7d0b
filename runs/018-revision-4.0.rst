018 Revision 4.0: spare cells and the clock tree's slew
=======================================================

After the trial of runs/017 the flow was run with the spare stage in variants of the working checkout, each from release 3.0's synthesis (the RTL is unchanged), on 4 threads, and judged by the own clock, hold and layout reports on the routed layout and by sign-off's timing of both configurations (``signoff run ... -D variant=NAME --only parasitics,slack,electrical,clocks``). ``rec4`` is ``make signoff SIGNOFF_ARGS=--record`` in the working checkout on the layout that ``r4d``'s settings build in the base variant.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup at 1 GHz (ps)
     - Hold (ps)
     - Worst clock net slew at TT (ps)
     - Memory lead at FF (ps)
     - Hold buffers (at memory inputs)
     - Global route overflow
   * - release 3.0 (``rec3``)
     -
     - +38.0
     - +6.0
     - 108.2
     - 12.5 to 34.5
     - 219 (33)
     - 100
   * - r4a
     - spares, inserted after the first placement
     - +25.9
     - +5.7
     - not measured
     - 5.5 to 15.1 estimated
     - not counted
     - 128
   * - r4b
     - no tree cell more than 80 µm from its driver, memory branch repeaters at most 80 µm apart, spare targets at each tile's best free point
     - +32.0
     - +5.7
     - 49.5
     - 10.0 to 14.4 estimated
     - not counted
     - 65
   * - r4c
     - reset synchronizers fixed beside their reset ports
     - 
     - 
     - 41.8
     - -0.8 to 18.0
     - 672 (481)
     - 137
   * - r4d
     - memory lead aimed at 16 ps, each branch off the aim trying its twelve next taps
     - +31.5
     - +5.6
     - 41.6
     - 6.0 to 20.3
     - 362 (142)
     - 143

r4a
---

The spares went in as planned, all 568 of them, and stayed through the global placement's buffer removal (113 buffers removed, as in release 3.0), repair, the tree, routing and the ECO rounds: the routed DEF holds the same spares by type, master and place as the placed one. Sign-off's timing passed in both grades with +25.9 ps of setup at 1 GHz. The layout check put the farthest register 30.3 µm from a cluster, on the band's south edge between two count memories, where the first target of that tile lay inside a memory and its cluster 9.4 µm east of it. Each tile's cluster now aims at the tile's free point whose farthest free point is nearest, which put that cluster between the memories and the farthest register at 28.6 µm.

The clock report, extended in this revision to judge every pin of the clock network by class, found release 3.0's tree nets at up to 108.2 ps of slew at TT (``clknet_leaf_1_core_clk``, 11 loads on 354.5 µm of wire, driven by a ``BUFx24``), and five more nets over 60 ps with 188 to 306 µm of wire; one memory branch wire of 128.7 µm gave 62.6 ps. The tree builder aims its slew at the register pins alone.

::

    FAIL slew at clock tree nets 108.2 ps at the typical corner (clock target 60) at clkbuf_3_6_0_core_clk/A
    FAIL slew at memory branch taps  84.3 ps at the typical corner (clock target 60) at memory_clock_buffer_4/A

r4b
---

With no cell of the tree farther than 80 µm from the cell that drives it and the memory branches repeated every 80 µm, every clock net came within the target, and the skew fell because the long nets had also made the arrivals uneven:

::

    PASS corner slow    insertion  306.3 ps (limit 350) skew  48.0 ps (limit 80) mean  285.2 ps
    PASS slew at clock tree nets  49.5 ps at the typical corner (clock target 60) at clkbuf_6_6_0_core_clk/A
    PASS slew at memory branch taps  37.1 ps at the typical corner (clock target 60) at memory_clock_buffer_2_repeater_2/A
      clock nets over the target at the typical corner: 0

Sign-off's timing passed in both grades, +32.0 ps of setup at 1 GHz and +36.6 ps at 900 MHz, +5.7 ps of hold at FF. But the core reset synchronizer stood 130 µm from the cluster that was meant to stand beside it: the spare stage reads the first placement, and the final placement moved the synchronizer.

r4c
---

The two reset synchronizers are now fixed beside their reset ports before the first placement, like the port registers, and their clusters stand beside them. The tree met its targets (insertion 294.8 ps and skew 47.0 ps at SS, tree nets 41.8 ps at TT), but the memory leads came out 0 to 5 ps shorter routed than estimated, and two branches had ended 6 to 8 ps short of their 12 ps aim on estimated wires: bank 2 was clocked 0.1 ps after its input registers at FF and the previous-result memories 0.8 ps after. ``make hold-report`` counted 672 hold buffers, 481 of them at memory inputs, nearly all at bank 2's four memories and the previous-result pair, against 33 at all memory inputs in release 3.0. A record run was started on this layout and stopped.

r4d
---

The lead is aimed at 16 ps, and a branch still off the aim after the rounds tries its twelve next taps instead of five. Estimated leads came out 11.8 to 18.7 ps, routed 6.0 to 20.3 ps at FF, with bank 3 at 12.3 ps:

::

    PASS corner fast    insertion  182.5 ps (limit 350) skew  32.2 ps (limit 80) mean  169.0 ps
      memory lead   6.0 to  20.3 ps without bank 3, bank 3  12.3 to  12.4 ps
    PASS corner slow    insertion  290.1 ps (limit 350) skew  40.2 ps (limit 80) mean  271.2 ps

Hold buffers fell to 362: 142 at memory inputs, 77 at the AXI inputs, 71 on the AXI-to-core hand-over, 59 on scan hops and 13 elsewhere.

rec4
----

``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit 49a9345 (run ``rec4``, 1 h 11 min with the flow already built; the layout is the base variant's, whose ``6_final.def`` has the same SHA-256 as r4d's, 2eeb397bce1758f3…). Both configurations passed, and every own check:

::

    SIGNOFF PASS harissa_bde: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS harissa_bde-1g: 30 passed; not applicable: frozen, antenna, levels, record
    SIGN-OFF RUN PASSED: SIGNOFF PASS in both grades and every own check on .../base/6_final.def

The record check wrote 15 figures of each configuration to ``runs/signoff.csv``. Against release 3.0 (``rec3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - rec3, 900 MHz / 1 GHz
     - rec4, 900 MHz / 1 GHz
   * - Setup, worst (raw reset to an AXI valid)
     - +38.0 / +38.0 ps
     - +31.5 / +31.5 ps
   * - Setup, register to register
     - +186.4 / +75.4 ps
     - +144.8 / +33.8 ps
   * - Hold at FF
     - +6.0 ps
     - +5.6 ps (a bank 2 address register to its memory)
   * - Clock insertion and skew at SS
     - 291.9, 68.9 ps
     - 290.1, 40.2 ps
   * - Worst clock net slew at TT
     - 108.2 ps
     - 41.6 ps
   * - Start utilization
     - 52.05%
     - 52.31% with spares, 52.05% without
   * - SLVT share
     - 19.3%
     - 12.1%
   * - Hold buffers
     - 219
     - 362
   * - Global route overflow
     - 100 tracks
     - 143 tracks
   * - Power at TT
     - 118.09 / 119.91 mW
     - 118.18 / 120.02 mW
   * - Static drop, VDD and VSS
     - 2.02%, 1.35%
     - 2.01%, 1.35%
   * - Timing models against the flat block
     - 0.70 ps worst
     - 0.86 ps worst

The worst register-to-register path is now the solver's pick register to the loop pool (in rec3 the fitting unit's derivative queue to the loop pool), 41.6 ps closer to its limit in both grades; the cause was not traced further, and every group keeps positive margin. The worst setup in both grades is still the raw reset's path, whose bound is 1,111 ps.

Not checked here: a metal-only fix on the spares, which none of this revision's changes calls for; ``make bench-random`` on the revision (runs/019 records what ran).

