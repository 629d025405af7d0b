017 Spare cells: trial on release 3.0's placement
=================================================

Before the flow got a stage for them, spare cells were put on release 3.0's placed database (``3_place.odb`` of commit 9331c4f, run ``rel30``) by ``flow/spares.tcl``, and the placed design was legalized around them. The trial was then judged by every check that reads a placed netlist or layout: the layout check, the scan shift, the equivalence of the placed netlist with the RTL that CI runs, ``signoff run --early``, and sign-off's checks that compare the netlist with the RTL (``--only equiv,rtl,structure`` with their own ``--out``). The aim was to see what each says about tied-off cells, flops whose clocks never rise and cells that drive nothing, and to choose the stage that inserts them.

What was placed
---------------

35 clusters, 568 cells, 58.84 µm²: 31 on a grid over the band and the field's four channels, and one beside each of the AXI port registers, the result port registers and the two reset synchronizers. A grid cluster holds two inverters (INVx1, INVx2), two buffers (BUFx2, BUFx4f), two NAND2xp5, two NOR2xp33, AND2x2, OR2x2, XOR2xp5, AOI22xp5, OAI22xp5, two DFFHQNx1 and a TIELOx1, all LVT (1.633 µm²). The four clusters beside the ports and synchronizers add a DFFASRHQNx1 and a TIEHIx1. Every input, flop clocks included, is on the cluster's low tie net; the asynchronous flop's clear and set are on its high one; outputs are open. Legalizing the placed design around them moved cells by 1.7 µm at most (197 µm in all).

First insertion
---------------

The first insertion had two faults of its own, and two checks found them:

- The packer placed a cluster's cells in another order than the one they were named in, so ``spare_p31_tiehi`` was an asynchronous flop whose output drove its own clear and set. The equivalence check stopped on it: ``INCONCLUSIVE (exit 2): combinational-loop the output of the candidate's flip-flop spare_p31_tiehi is wired back to its own clear or preset``.
- The insertion skipped pins of the clock kind, so every spare flop's clock pin was open. ``signoff run --early`` failed ``constrained``: ``74 register clock pins have no clock`` and ``74 registers are clocked in no mode``, in both modes.

Both were fixed in ``flow/spares.tcl`` (each cell keeps its type through the packing, and clock pins are tied too), and the trial was run again.

Results
-------

=========================================  ==============================================================
check                                      on release 3.0's placement with spares
=========================================  ==============================================================
layout check (release 3.0's script)        PASS; start utilization 52.05%, the same as without spares
layout check (with the spare judges)       PASS; 52.31% with spares, 52.05% without, 0.19% below 52.5%
flow checks, functional mode               PASS (no unconstrained endpoint, no unmatched constraint)
scan shift                                 PASS, 16 chains, 1,021 cycles; no spare on a chain
equivalence of the placed netlist          EQUIVALENT (exit 0)
``signoff run --early``                    PARTIAL: lock, placement, constrained (19 of 19), exceptions, sdc pass
``signoff run --only equiv,rtl,structure``  PARTIAL: structure 7 of 7, equiv 6 of 6, rtl 6 of 6 pass
=========================================  ==============================================================

The layout check of release 3.0 read its start cells from the floorplan DEF, which the spares are not in, so it gave the same 52.05% with and without them (the case of finding SP-3 in the design review). The check now adds the spares of the judged DEF to the start cells and judges the bound on that figure, with at least 0.1% of the free area left below it. Sign-off's structure check took the open outputs and tied inputs without an entry, and its equivalence and RTL checks passed with the spare flops in the netlist.

The stage
---------

The spares are inserted by their own stage, ``3_1_spares``, after the first global placement and before the scan stitch:

- after the floorplan's removal of dead logic and after the scan swap, which would otherwise delete the spares or turn the spare flops into scan flops;
- before the stitch, which takes every flop with a scan input in its chains; the stitch, the swap and the layout check also leave out every instance with the prefix;
- where the first placement shows the port registers and the reset synchronizers, beside which four clusters stand;
- fixed before the real global placement, which then places the logic around them, so that no placed cell has to move for them.

The gates and tie cells are kept from repair and buffer removal (the global placement removed 113 buffers, as in release 3.0, and no spare); the flops are left free, since the tree builder stops on a flop that it may not touch. The first run of the flow with the stage (variant ``r4a``) kept all 568 spares, by type, master and place, from ``3_place.def`` to ``6_final.def``.

Not checked in the trial: the routed spares' wiring, timing and power, which the flow runs of revision 4.0 give.
