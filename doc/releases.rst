Harissa-BDE release notes
=========================

Harissa-BDE has six signed-off releases. Each was signed off in both modes with SIGNOFF PASS on a clean checkout of its own commit, with every own check passing, and each can be rebuilt from that commit. Release 1.0 is the block at 900 MHz, release 1.1 adds ``RAY_FLAGS`` as an ECO on release 1.0's routed layout, release 2.0 clocks every memory only on its accesses, release 3.0 adds the 1 GHz speed grade on one layout, release 4.0 puts spare cells into a new base layout for metal-only fixes, and release 5.0 is a new base layout of release 4.0's RTL with the loop numerics, the link restart and the grid at the PHY mended. The current release's figures stand in the README. These notes keep what each release changed, its figures with the run and commit that made them, and what is still open.

Rebuilding a release
--------------------

We rebuild a release with ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of its commit, with an empty ``build/``, on the default 4 threads. Layouts repeat exactly at a fixed thread count, and each release's committed views were built at 4.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off run
     - Rebuilt by ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
   * - 1.0
     - b8359fb
     - ``rel2``, runs/009
     - b8359fb (release 1.0 alone, 47 minutes), or c52a0a5
   * - 1.1
     - c52a0a5
     - ``rel11``, runs/011
     - c52a0a5 (both releases, 1 h 43 min)
   * - 2.0
     - 396d81a
     - ``rel20``, runs/013
     - 396d81a (1 h 37 min)
   * - 3.0
     - 9331c4f
     - ``rel30``, runs/016
     - 9331c4f (both grades on one layout, 1 h 11 min)
   * - 4.0
     - 0940ec4
     - ``rel40``, runs/019
     - 0940ec4 (both grades on one layout, with the spare cells, 1 h 13 min)
   * - 4.1
     - not released
     - ``fv1``, ``fv1g`` (records), runs/021
     - 4d62868 (with the targets of ``eco/eco.mk``), never by a release run
   * - 5.0
     - 7ffbdcb
     - ``rel50``, runs/025
     - 7ffbdcb (both grades on one layout, 1 h 15 min)

On commit c52a0a5 the command builds release 1.0 from synthesis through its routed, filled GDS, then release 1.1's ECO on that routed database and the hand-off views of both, and signs off both configurations with the own checks on both layouts (runs/011). The head builds release 5.0 and no earlier release, and each earlier release is rebuilt from its own commit.

Besides ``make signoff``, the flow's stages run alone: ``make synth``, ``make synth-p4`` (the count at P = 4), ``make floorplan``, ``make place``, ``make cts``, ``make route``, ``make final``, ``make gds``, ``make views``, ``make layout-picture`` (``PICTURE_DEF=``, ``PICTURE_ROUTING=1`` for the signal wires and ``clock`` for the clock nets), ``make freeze-outline``, ``make equivalence``, ``make numerics`` for the model's numerics against floating point, and ``make unit`` for the unit benches. Every stage keeps a sum of its inputs and runs again only when their content changes. ``build/`` holds all results and is never committed.

Release 1.0
-----------

Release 1.0 is commit b8359fb. A clean checkout of it ran ``make signoff SIGNOFF_ARGS=--release`` (run ``rel2``, runs/009, 47 minutes). The sign-off command gave ``SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels`` as a release run, and its record check matched the 17 figures of ``runs/signoff.csv``. The clock report, layout check, scan shift, four-state reset simulation and timing model check passed (``SIGN-OFF RUN PASSED``). The test command passed on the same commit in 13 min 18 s. Its hand-off views are those committed under ``views/`` at that commit, and its plan and integration notes give the same figures.

The table belongs to commit b8359fb. Every figure of runs/008 is from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit d735b17 (run ``rel1``, flow on 4 threads), whose layout is that of the flow of commit e7d5c80. That run covers the whole sign-off in both modes and the project's own scripts on that layout. Run ``rel2`` on b8359fb repeated them (runs/009).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - Ray interval
     - 192 cycles at most
     - 192
     - sign-off ``bench``, runs/008, d735b17
   * - Newton loop
     - 64 cycles at most
     - 41
     - sign-off ``bench``, runs/008, d735b17
   * - Cells
     - about 52,000 (estimate)
     - 73,838 after synthesis at P = 8 (69,037 at P = 4); 84,031 placed after repair
     - runs/001, 870effd; runs/008, d735b17
   * - Setup, both modes, SS, TT and FF, extracted, 5% OCV
     - 0 ps
     - +37.2 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``); +66.7 ps register to register
     - sign-off ``slack``, runs/008, d735b17
   * - Hold, both modes, all corners
     - 0 ps
     - +2.3 ps (FF, a line register to its memory's ``wd_in``)
     - sign-off ``slack``, runs/008, d735b17
   * - Slew and capacitance
     - Liberty's limits
     - 265 ps worst at SS (limit 320), no capacitance miss
     - sign-off ``electrical``, runs/008, d735b17
   * - Clock insertion and skew, core-clock sinks with the memories' clock pins
     - 350 ps and 80 ps
     - 268.6 ps and 36.9 ps at SS, 206.0 and 29.7 at TT, 174.6 and 28.5 at FF
     - ``make clock-report``, runs/008, d735b17
   * - Port registers near the mean clock arrival
     - sign-off's port skew
     - 10.8 ps ``core_clk``, 0.8 ps ``axi_clk`` at SS
     - sign-off ``clocks``, runs/008, d735b17
   * - Clock slew at register clock pins
     - 60 ps
     - 44.4 ps at TT
     - sign-off ``clocks``, runs/008, d735b17
   * - SLVT share
     - 25% of cells at most
     - 9.3% routed
     - ``make check-layout``, runs/008, d735b17
   * - Utilization at start
     - 52%
     - 51.71%
     - ``make check-layout``, runs/008, d735b17
   * - Outline
     - 1.25:1, fixed at RTL freeze
     - 309.474 x 247.590 µm = 76,622.7 µm²
     - ``flow/outline.mk``; sign-off ``goals``, runs/008
   * - Scan chains
     - 16, balanced within 10%
     - 16 of 761 to 762 flip-flops; all shift in the routed netlist
     - ``make check-layout``, ``make scan-shift``, runs/008, d735b17
   * - No unknown control output after reset
     - none
     - none in 400 cycles, routed netlist
     - ``make xprop``, runs/008, d735b17
   * - Static IR drop
     - 3% per rail
     - VDD 2.20%, VSS 1.61%
     - sign-off ``ir``, runs/008, d735b17
   * - Router and DRC
     - clean
     - 0 router markers; sign-off DRC and LVS passed
     - runs/008, d735b17
   * - Global route overflow
     - none
     - 94 tracks over the adjusted capacity on 94 edges (open, see Open items at release 4.0)
     - runs/006, runs/007, e7d5c80
   * - Timing models against the flat block
     - within 2 ps at every port
     - 1.04, 0.57 and 0.39 ps worst over 224 ports at SS, TT and FF
     - ``make check-views``, runs/008 (models of 0ed5965 on the layout of d735b17)
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.0% of branches
     - sign-off ``coverage``, runs/008, d735b17
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
     - sign-off ``mutants``, runs/008, d735b17
   * - Power on the workload (TT)
     -
     - 171.0 mW, with the memories and the PHY counted twice (59.1 mW of their Liberty power and 95.0 mW stated); 111.9 mW with the stated power alone (plan, Power)
     - sign-off ``power``, runs/008, d735b17

Figures that rest on the memories' typical-only views are estimates. These are every timing path that touches a memory, and the power and drop, which take the memories' and the PHY's stated power on top of their Liberty power (plan, Power).

Release 1.1
-----------

Release 1.1 is commit c52a0a5. It adds ``RAY_FLAGS`` at 0x00028 (ports and registers, Address map), counts of the rays that leave with ``failed`` and with ``saturated`` set. It was made the way a routed block takes a late change. Patches in ``eco/ray_flags`` were applied to a copy, the copy was synthesized with release 1.0's settings, and a scripted ECO stage ran on release 1.0's routed, filled database, which make rebuilds unchanged. The ECO inserts the changed registers and their cones (1,307 cells, 34 of them flip-flops) and removes the 1,084 start cells that no longer serve. It keeps every start cell in its place, clocks each new flip-flop from the leaf of its nearest flip-flop, stitches it into that flip-flop's chain, and repairs each mode on sign-off's own extraction (plan, ECO: RAY_FLAGS, and runs/010).

A clean checkout of it ran ``make signoff SIGNOFF_ARGS=--release`` (run ``rel11``, runs/011, 1 h 43 min, empty build folder). It gave ``SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS harissa_bde-ray_flags: 32 passed; not applicable: antenna, levels``, both as release runs with their record checks matching all 17 figures of ``runs/signoff.csv``, and every own check passed on both layouts (``SIGN-OFF RUN PASSED``). Both rebuilt layouts were identical to those of runs/009 and runs/010. The test command passed on the same commit, from a clean checkout with an empty home, in 14 min 49 s.

At commit c52a0a5, ``signoff/harissa_bde.toml`` judges release 1.0's layout and ``views/`` holds its views, while release 1.1's are ``signoff/harissa_bde_ray_flags.toml`` and ``views/ray_flags/``. The integration notes (Release 1.1) say what changed for the top, which is nothing at the pins, and how the timing models moved.

The table belongs to commit c52a0a5, with the ECO's configuration ``signoff/harissa_bde_ray_flags.toml``. The figures are from sign-off's run ``eco6`` with ``--record`` on the layout of commit 0d5c0f9 (runs/010), which the release run ``rel11`` repeated (runs/011). The own checks are from the layout of that run. Figures that the ECO leaves as in release 1.0 (outline, utilization at start, router and DRC outcome, drop, power) are sign-off's figures of that run too.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured, release 1.1
     - Run, commit
   * - Ray interval
     - 192 cycles at most
     - 192
     - sign-off ``bench``, runs/010 ``eco6``, ea7f25c
   * - Newton loop
     - 64 cycles at most
     - 41
     - sign-off ``bench``, runs/010 ``eco6``, ea7f25c
   * - Cells
     - about 52,000 (estimate)
     - 74,268 after synthesis of the patched copy; 84,316 placed
     - sign-off ``size``, runs/010 ``eco6``, ea7f25c
   * - ECO against release 1.0's routed database
     - goals: no start cell moved, at most 2,900 cells added
     - 0 moved, 1,369 added, 1,084 removed, 0 resized, 4,524 nets rerouted
     - sign-off ``frozen``, ``goals``, runs/010 ``eco6``, ea7f25c
   * - Setup, both modes, SS, TT and FF, extracted, 5% OCV
     - 0 ps
     - +37.2 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``)
     - sign-off ``slack``, runs/010 ``eco6``, ea7f25c
   * - Hold, both modes, all corners
     - 0 ps
     - +5.1 ps (FF, ``u_axil.response[0]`` to ``u_axil.bresp_q[0]``)
     - sign-off ``slack``, runs/010 ``eco6``, ea7f25c
   * - Slew and capacitance
     - Liberty's limits
     - no miss
     - sign-off ``electrical``, runs/010 ``eco6``, ea7f25c
   * - Clock insertion and skew
     - 350 ps and 80 ps
     - 269.8 ps and 38.1 ps at SS, 206.6 and 30.3 at TT, 174.6 and 28.5 at FF
     - ``make clock-report``, runs/010 ``eco6`` layout (0d5c0f9)
   * - Clock slew at register clock pins
     - 60 ps
     - 46.7 ps at TT
     - ``make clock-report``, runs/010 ``eco6`` layout (0d5c0f9)
   * - SLVT share
     - 25% of cells at most
     - 9.7% routed
     - ``make check-layout``, runs/010 ``eco6`` layout (0d5c0f9)
   * - Scan chains
     - 16, balanced within 10%
     - 16 of 761 to 780 flip-flops; all shift in the routed netlist
     - ``make check-layout``, ``make scan-shift``, runs/010 ``eco6`` layout (0d5c0f9)
   * - No unknown control output after reset
     - none
     - none in 400 cycles, routed netlist
     - ``make xprop``, runs/010 ``eco6`` layout (0d5c0f9)
   * - Static IR drop
     - 3% per rail
     - VDD 2.20%
     - sign-off ``ir``, runs/010 ``eco6``, ea7f25c
   * - Router and DRC
     - clean
     - 0 router markers in the three routing steps of the ECO; sign-off DRC and LVS passed
     - sign-off ``drc``, ``lvs``, runs/010 ``eco6``, ea7f25c
   * - Timing models against the flat block
     - within 2 ps at every port
     - 1.14, 0.62 and 0.39 ps worst over 224 ports at SS, TT and FF
     - ``make eco-check-views``, runs/010 ``eco6`` (views of ea7f25c)
   * - Timing models against release 1.0's
     - (reported)
     - largest move 8.3 ps at SS (``m_axis_res_tlast``)
     - ``make eco-model-moves``, runs/010 ``eco6``
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.0% of branches
     - sign-off ``coverage``, runs/010 ``eco6``, ea7f25c
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20 (none drawn in the new register)
     - sign-off ``mutants``, runs/010 ``eco6``, ea7f25c
   * - Power on the workload (TT)
     -
     - 171.1 mW, counted as for release 1.0
     - sign-off ``power``, runs/010 ``eco6``, ea7f25c

The ECO targets were written for this release and are kept for the next late change to a signed-off release. None is open. Each stops unless ``ECO=NAME`` names a change, whose patches stand in ``eco/NAME`` and whose configuration is ``signoff/harissa_bde_NAME.toml``. Release 1.1's patches and configuration are at commit c52a0a5. The targets are ``make eco-copy``, ``make eco-synth``, ``make eco-cones``, ``make eco-layout``, ``make eco-gds``, ``make eco-views``, ``make eco-check-views``, ``make eco-except`` (writes the except list), ``make eco-except-check``, ``make eco-model-moves``, ``make eco-function`` (the ECO configuration's lock, design and bench on the patched copy), ``make eco-unit`` (the copy's unit benches) and ``make eco-unit-fails`` (the faults that the change's own unit bench plants). ``make bench-random`` runs the testbench from random register and memory values, with ``BENCH_DESIGN=build/eco/NAME/design.json`` for an ECO's copy.

Open at release 1.1:

- The cones are found by simulating both netlists on 32,768 patterns and matching nets by value and support (plan, ECO: RAY_FLAGS), so the match itself is no proof. Sign-off's equivalence check of the ECO's routed netlist against the patched copy's netlist is the proof.
- Synthesis restructured the whole read multiplexer of the AXI slave once a word joined the map, so the ECO replaced it (1,307 cells in, 1,084 out) where a hand-made ECO would have kept it and added one leg. That smaller change was not tried.
- The timing models moved at the result port by up to 8.3 ps at SS (``m_axis_res_tlast``), since the new register samples that port's flags (integration notes, Release 1.1).

Closed in release 1.1's work: the testbench's assertions start checking once both resets have been held and released. ``make bench-random`` ran the seven runs from random register and memory values, from two seeds in the simulator with the design in two states and four in Verilator, for release 1.0's design and for the ECO's copy, and all 84 runs passed (before, the scan-mode run failed from 8 of 11 random starts). The stage sums in ``tools/tools.mk`` escape an apostrophe in the settings that they quote.

Release 2.0
-----------

Release 2.0 (commit 396d81a, run ``rel20``, runs/013) was made from a new synthesis, and its main purpose was power (plan, Revision 2.0). The memories' Liberty views charge 1.345 pJ on each clock edge whether or not the macro is accessed, so each memory draws 2.42 mW at 900 MHz. In runs/008 that came to 53.2 mW of the block's 76.0 mW of Liberty power, although every memory is accessed in about 1% of cycles or less. What changed:

- Release 1.1's change is now in the source. ``rtl/``, ``model/``, the cases and the unit benches carry ``RAY_FLAGS`` as its patches made it, the top-level testbench is release 1.1's, and the ``RAY_FLAGS`` fault is planted in the RTL. The ECO configuration, its patches and its views are no longer in the head and stay at commit c52a0a5.
- Each memory wrapper (``bde_sram_256x256``, ``bde_sram_256x64``) clocks its macro through a clock gate of its own, enabled by the wrapper's registered request ``ce``, with ``scan_en`` on the gate's test enable so that the memories are clocked on every edge while shifting. The gate is ``ICGx8DC_ASAP7_75t_R``, named in ``bde_clk_gate``, because an ``ICGx1`` would drive the macro's 25 fF clock pin with about 385 ps of slew at SS, beyond the memory view's 227 ps. Each wrapper asserts that its macro is clocked exactly on its accesses in functional mode and on every edge in shift mode.
- Placement fixes each gate within 10 µm of its memory's clock pin (``flow/memory_gates.tcl``). The tree is built without the gates, and the gates are then tapped from it through branch buffers, one for each group of gates that stand together (a bank's four, a pair of band memories). Each tap is chosen so that the memories are clocked ahead of the registers that drive their inputs, by the lead that ``flow/config.mk`` sets at FF (``flow/memory_lead.tcl``). The lead is meant to cut the 928 hold buffers at the memory inputs of release 1.0.
- After the tree, the flops of each scan chain are reordered by clock leaf (``flow/scan_order.tcl``), to cut the 212 hold buffers on scan hops. The members and ends of each chain stay as stitched at placement, where CI checks them.
- The clock report lists the memory clock pins apart, with their leads and their slew against the memory view's 227 ps. The four-state reset simulation also checks that no memory clock pin is unknown or rises with an unknown request after reset, and the unit bench ``tests/unit/memgate`` plants faults in both wrappers.
- The hand-off views carry one SDC for each mode and corner, with the port delays as numbers, and these source nothing (integration notes, Hand-off views).
- No spare cells are added, and the outline stays as frozen.

With the memories clocked only on their accesses, the plan expected about 0.4 mW of their clock power to remain and sign-off's ``power_mw`` to fall from 171.1 mW to about 118 mW. Sign-off measured 0.30 mW and 117.78 mW. The 95 mW of stated memory and PHY power that sign-off adds on top of the Liberty power does not change.

The figures below are from run ``rec2``, ``make signoff SIGNOFF_ARGS=--record`` in the working checkout on the layout of commit 1444e34 with the views of db6dc2a, recorded in runs/012. The record is commit 396d81a. The release run ``rel20`` on a clean checkout of 396d81a repeated them exactly (runs/013, 1 h 37 min).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured, revision 2.0
     - Source
   * - Sign-off
     - SIGNOFF PASS at the release bars, and every own check passing
     - SIGNOFF PASS, 30 checks, record written; every own check passed
     - ``make signoff SIGNOFF_ARGS=--record``, run ``rec2``, runs/012
   * - Ray interval
     - 192 cycles at most
     - 192
     - sign-off ``bench``, ``rec2``
   * - Newton loop
     - 64 cycles at most
     - 41
     - sign-off ``bench``, ``rec2``
   * - Cells
     - about 52,000 (estimate)
     - 74,252 after synthesis (sign-off ``size``); 83,673 placed standard cells
     - sign-off ``size``, ``power`` table, ``rec2``
   * - Setup, both modes, SS, TT and FF, extracted, 5% OCV
     - 0 ps
     - +33.9 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``); +63.0 ps register to register
     - sign-off ``slack``, ``rec2``
   * - Hold, both modes, all corners
     - 0 ps
     - +6.2 ps (FF, ``u_lane.control_hold4[0]`` to the scan input of ``u_lane.u_exp.trans[21]``)
     - sign-off ``slack``, ``rec2``
   * - Hold at FF
     - at least +5 ps (plan, Revision 2.0)
     - +6.2 ps
     - sign-off ``slack``, ``rec2``
   * - Hold buffers by cause
     - reported before and after, not a target (release 1.0: 928 at memory inputs, 212 on scan hops, 137 AXI inputs, 86 AXI to core, 1,432 in all)
     - 74 at memory inputs, 53 on scan hops, 67 AXI inputs, 72 AXI to core, 299 in all
     - ``make hold-report`` on the layout of ``rec2``
   * - Slew and capacitance
     - Liberty's limits
     - no miss; 256.5 ps worst at SS (limit 320); every switching port buffered
     - sign-off ``electrical``, ``rec2``
   * - Clock insertion and skew, core-clock sinks with the memories' clock pins
     - 350 ps and 80 ps at each corner
     - 278.9 and 58.8 ps at SS, 221.0 and 56.7 at TT, 189.8 and 56.6 at FF
     - ``make clock-report``, ``rec2``
   * - Clock insertion and skew, registers alone and memory clock pins apart
     - (reported)
     - registers' skew 39.3, 40.2 and 42.8 ps; memory pins 220.1 to 256.2, 164.3 to 198.4 and 133.2 to 166.0 ps, at SS, TT and FF
     - ``make clock-report``, ``rec2``
   * - Memory lead on the registers that drive the memory inputs
     - set at FF, with the skew target held at every corner
     - 5.3 to 26.5 ps at FF (mean 17.1); 6.3 to 38.2 at SS, 5.0 to 29.3 at TT
     - ``make clock-report``, ``rec2``
   * - Memory clock slew
     - 227 ps (memory view), and the 60 ps clock target at TT
     - 41.6 ps at SS, 26.8 ps at TT
     - ``make clock-report``, ``rec2``
   * - Port registers near the mean clock arrival
     - sign-off's port skew
     - 18.5 ps ``core_clk`` (limit 55.6), 0.8 ps ``axi_clk`` at SS
     - sign-off ``clocks``, ``rec2``
   * - Clock slew at register clock pins
     - 60 ps
     - 43.8 ps at TT (sign-off), 42.2 ps (clock report)
     - sign-off ``clocks``, ``rec2``
   * - SLVT share
     - 25% of cells at most
     - 11.7% routed
     - ``make check-layout``, ``rec2``
   * - Utilization at start
     - 52%, within the layout check's half point (52.5% at most)
     - 51.94% with the gates and ``RAY_FLAGS`` counted (11,786.7 µm² of start cells), against 51.71% in release 1.0
     - ``make check-layout``, ``rec2``
   * - Outline
     - 1.25:1, fixed at RTL freeze (309.474 x 247.590 µm)
     - 76,623 µm², unchanged
     - sign-off ``goals``, ``rec2``
   * - Scan chains
     - 16, balanced within 10%
     - 16 of 764 flip-flops; all 16 shift in the routed netlist
     - ``make check-layout``, ``make scan-shift``, ``rec2``
   * - No unknown control output or memory clock after reset
     - none
     - none in 400 cycles; 22 memory clocks known from the release of the resets, 512 rising edges
     - ``make xprop``, ``rec2``
   * - Static IR drop
     - 3% per rail
     - VDD 2.01%, VSS 1.82%
     - sign-off ``ir``, ``rec2``
   * - Router and DRC
     - clean
     - 0 routing faults; sign-off DRC and LVS passed
     - sign-off ``routing``, ``drc``, ``lvs``, ``rec2``
   * - Global route overflow
     - none
     - 164 tracks on 164 edges, at the previous-result memories as before (release 1.0: 94 tracks on 94 edges); cleared by detailed routing
     - the flow's global route log, ``rec2``
   * - Timing models against the flat block
     - within 2 ps at every port
     - 0.83, 0.78 and 0.59 ps worst over 224 ports at SS, TT and FF
     - ``make check-views``, ``rec2``
   * - Timing models against release 1.1's
     - (reported)
     - up to 143 ps at SS (result port, whose clock-to-output arcs grew; cause not traced) and 79 ps at FF; a new synthesis and layout (integration notes, Release 2.0)
     - ``scripts/model_moves.py`` on the model check logs of both
   * - Hand-off SDC against the signed-off SDC
     - within 0.1 ps at every port, both modes, each corner
     - all 222 ports within 0.001 ps in both modes at SS, TT and FF
     - ``make check-handoff-sdc``, ``rec2``
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.0% of branches
     - sign-off ``coverage``, ``rec2``
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20 (the two survivors of release 1.0)
     - sign-off ``mutants``, ``rec2``
   * - Power on the workload (TT)
     - ``power_mw`` at most 125 mW (locked goal)
     - 117.78 mW (171.1 in release 1.1); 111.6 mW with the stated memory and PHY power alone (plan, Revision 2.0)
     - sign-off ``power``, ``rec2``

Release 1.1's ECO row has no counterpart here, since the revision is a new layout and not an ECO. As for the earlier releases, figures that rest on the memories' typical-only views are estimates.

Release 3.0
-----------

Revision 3.0 adds a 1 GHz speed grade (plan, Revision 3.0), with ``core_clk`` at 1.000 ns and ``axi_clk`` at 2.000 ns, so that a view takes 98.3 µs (10.17 kHz) against 109.2 µs at 900 MHz. The outline, pins, pin order, memories and PHY stay as in release 2.0, so the block drops into the same place in the processor. One layout is closed at 1 GHz and signed off in two configurations. ``harissa_bde`` is the specification at 900 MHz with its limits and release 2.0's constraints unchanged. ``harissa_bde-1g`` (``signoff/harissa_bde_1g.toml``) has its own locked limits, design file (``design_1g.json``) and constraints (``constraints/func_1g.sdc``, ``constraints/shift_1g.sdc``). In the 1 GHz constraints the crossing, PHY and link bounds are one core period (1,000 ps) and the scan ports' share in ``func`` is 250 ps. The raw resets keep their bound of 1,111 ps, a time that the reset-to-valid gates need beside the 1.0 ns AXI output delay. What changed:

- Release 2.0's layout missed setup at 1 GHz by 48.0 ps on 46 endpoints (runs/014, ``make setup-causes``). Of these, 24 were logic depth in the loop pool's first multiply stage and the solver, 15 port budget at ``m_axis_res_tready`` and 7 clock skew, and none was at a memory or across the field. A synthesis at 1.000 ns took the start cells to 52.67%, over the layout check's bound of 52.5%, before any stage. Synthesis therefore keeps the 900 MHz constraints, and the flow closes the layout at 1 GHz from placement on by Vt and size. No pipeline stage was added, so the Newton loop stays at 41 cycles and a ray leaves every 192.
- The result stream's and AXI outputs' registers are fixed beside their ports before placement (``flow/port_registers.tcl``). In release 2.0 some result output buffers stood up to 84 µm from their ports, and that wire had lengthened the result outputs' clock-to-output arcs of the timing models (from 328 ps in release 1.1 to 467 ps). No result output now carries more than 0.62 fF of pin capacitance.
- Each memory branch is repeated at most every 100 µm, the last repeater beside the gates, so the gates' clock pins see 20.8 ps of slew at TT where release 2.0 had up to 166 ps at FF (``flow/memory_lead.tcl``). Every memory leads its input registers, bank 3 included.
- The link start waits 36 core cycles after the last PHY configuration write instead of 31, which had left the PHY exactly 32.0 ns of settled configuration at 1 GHz (design review, SG-3).
- New benches on the whole block, each run at both grades with planted faults that fail it: the link start wait (``tests/unit/link_wait``), the port valids through resets (``tests/unit/resets``) and AXI calibration accesses beside pair starts and while the engine runs (``tests/top/cal_access``).

Release 3.0 is commit 9331c4f, signed off by run ``rel30`` (runs/016). The figures below are from run ``rec3``, ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit f21d2da, recorded in runs/015. The own checks ran once on the one layout, and the record is commit 9331c4f. Run ``rec3`` gave SIGNOFF PASS for both configurations with their records written and every own check passing. The release run ``rel30`` on a clean checkout of 9331c4f built the one layout, gave SIGNOFF PASS for both configurations with both records matched and every own check passed, and repeated the figures exactly (runs/016, 1 h 11 min). The test command passed on a clean clone of 9331c4f in 13 min 35 s. ``signoff/pending`` was empty, and it held no tool row to try again.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 900 MHz (``harissa_bde``)
     - 1 GHz (``harissa_bde-1g``)
     - Source
   * - Sign-off
     - SIGNOFF PASS at the release bars, and every own check passing
     - SIGNOFF PASS, 30 checks, record written
     - SIGNOFF PASS, 30 checks, record written
     - ``make signoff SIGNOFF_ARGS=--record``, run ``rec3``
   * - Ray interval
     - 192 cycles at most
     - 192
     - 192
     - sign-off ``bench``
   * - Newton loop
     - 64 cycles at most
     - 41
     - 41
     - sign-off ``bench``
   * - Setup, worst overall (both modes, SS, TT, FF, 5% OCV)
     - 0 ps
     - +38.0 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``, the raw reset's bound of 1,111 ps)
     - +38.0 ps (the same reset path, whose bound stays 1,111 ps)
     - sign-off ``slack``
   * - Setup, register to register (func SS)
     - 0 ps
     - +186.4 ps (``u_bin.derivative_queue[1][1][16]`` to ``u_loop_mul.g_mac[3].u_mac.stage_sum[30]``)
     - +75.4 ps (the same path)
     - ``make setup-groups``
   * - Setup at the memories (func SS)
     - 0 ps
     - inputs +451.3 ps, outputs +538.8 ps
     - inputs +340.3 ps, outputs +427.8 ps
     - ``make setup-groups``
   * - Setup at the ports (func SS)
     - 0 ps
     - AXI inputs +852.5, AXI outputs +971.2, ``m_axis_res_tready`` +195.4, result outputs +257.1 ps
     - AXI inputs +630.5, AXI outputs +749.2, ``m_axis_res_tready`` +84.4, result outputs +146.1 ps
     - ``make setup-groups``
   * - Hold, both modes, all corners
     - 0 ps, at least +5 ps at FF
     - +6.0 ps (FF, shift, ``scan_in[11]`` to ``u_loop_mul.g_mac[0].u_mac.stage_sum[21]``)
     - +6.0 ps (the same path)
     - sign-off ``slack``
   * - Hold buffers by cause
     - reported
     - 219: 33 at memory inputs, 50 on scan hops, 75 at AXI inputs, 51 on the AXI and core hand-over, 5 at ``m_axis_res_tready``, 5 register to register (release 2.0: 299)
     - the same layout
     - ``make hold-report`` on g1i, whose layout ``rec3`` rebuilt
   * - Slew and capacitance
     - Liberty's limits
     - no miss; 239.7 ps worst at SS (limit 320)
     - no miss; 239.7 ps worst at SS
     - sign-off ``electrical``
   * - Clock insertion and skew, every core-clock sink
     - 350 ps and 80 ps at each corner
     - 291.9 and 68.9 ps at SS, 223.6 and 58.3 at TT, 188.3 and 54.2 at FF
     - the same tree
     - ``make clock-report``
   * - Memory lead at each corner, bank 3 apart
     - reported
     - 16.1 to 54.5 ps at SS, 14.5 to 40.8 at TT, 12.5 to 34.5 at FF; bank 3 22.6 to 23.8 ps at every corner (release 2.0: 5.3 ps at FF)
     - the same tree
     - ``make clock-report``
   * - Clock slew at the memory gates' and memories' clock pins
     - 60 ps at TT
     - gates 20.8 ps at TT, 29.2 at SS, 18.2 at FF; memories 25.8 at TT, 40.3 at SS
     - the same tree
     - ``make clock-report``
   * - Clock slew at register clock pins, port skew
     - 60 ps; sign-off's port skew
     - 43.4 ps at TT; 15.8 ps ``core_clk`` (limit 55.6), 0.8 ps ``axi_clk``
     - 43.4 ps at TT; 15.8 ps ``core_clk`` (limit 50), 0.8 ps ``axi_clk``
     - sign-off ``clocks``
   * - SLVT share
     - 25% of cells at most
     - 19.3% (16,205 of 84,006), 11.7% in release 2.0
     - the same cells
     - ``make check-layout``
   * - Utilization at start
     - within the layout check's bound, 52.5%
     - 52.05%, 11,812.5 µm² of start cells against release 2.0's 11,786.7
     - the same cells
     - ``make check-layout``
   * - Outline, pins
     - 1.25:1, frozen; pins and pin order as release 1.0
     - 309.474 x 247.590 µm; abstract byte-identical to releases 1.0 and 2.0
     - the same
     - sign-off ``goals``, ``rebuilt``
   * - Scan chains
     - 16, balanced within 10%
     - 16 of 764 to 765 flip-flops, all shifting in the routed netlist
     - the same
     - ``make check-layout``, ``make scan-shift``
   * - No unknown control output or memory clock after reset
     - none
     - none in 400 cycles
     - the same netlist
     - ``make xprop``
   * - Static IR drop
     - 3% per rail
     - VDD 2.02%, VSS 1.35%
     - VDD 2.03%, VSS 1.35%
     - sign-off ``ir``
   * - Router and DRC
     - clean
     - 0 routing faults; sign-off DRC and LVS passed
     - the same layout
     - sign-off ``routing``, ``drc``, ``lvs``
   * - Global route overflow
     - none
     - 100 tracks on 100 edges, cleared by detailed routing (release 2.0: 164)
     - the same layout
     - the flow's global route log
   * - Timing models against the flat block
     - within 2 ps at every port
     - 0.70, 0.45 and 0.26 ps worst over 224 ports at SS, TT and FF
     - the same under the 1 GHz constraints
     - ``make check-views``
   * - Timing models against release 2.0's
     - reported
     - up to 112.7 ps at SS (the result port, now faster) and 66.5 ps at FF
     - one set of models
     - ``scripts/model_moves.py``
   * - Hand-off SDC against the signed-off SDC
     - within 0.1 ps
     - every port within 0.001 ps, both modes, each corner
     - every port within 0.001 ps
     - ``make check-handoff-sdc``
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.0% of branches
     - 99.4% of lines, 98.0% of branches
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the same two survivors)
     - sign-off ``mutants``
   * - Power on the workload (TT)
     - ``power_mw`` at most 125 mW
     - 118.09 mW (release 2.0: 117.78)
     - 119.91 mW
     - sign-off ``power``
   * - Bench from random starts
     - passes
     - 6 seeds, 42 runs passed
     - 6 seeds, 42 runs passed
     - ``make bench-random``

Closed in revision 3.0:

- The result port's longer clock-to-output arcs of release 2.0 are traced to output buffers up to 84 µm from their ports, and fixed by placing the port registers beside the ports.
- The memory branches are repeated, so the gates' clock pins see 18 to 29 ps of slew instead of up to 166 ps.
- Bank 3 leads its input registers by 23.6 ps at FF instead of 5.3.
- Global route overflow fell from 164 to 100 tracks.
- ``make bench-random`` ran on the revision in both grades.

The 1 GHz runs of revision 3.0 were at 1.12 ns. Until revision 4.0, ``tools/sim/bench.sh`` ran a period of 1.111 ns as 1.12 ns (1.112 ns in Verilator), and ``make bench-random`` on ``design_1g.json`` ran at that period too, not at 1 GHz. It now runs the design file's own period, which a probe prints (``core_clk period measured 1.111000 ns over 1000 cycles``).

Release 4.0
-----------

Revision 4.0 is a new base layout of release 3.0's RTL with spare cells placed in it, so that the next fix of a released layout can be made in the metal layers alone (plan, Revision 4.0). Both grades, the outline, the pins and every target stay as in release 3.0. What changed:

- 35 clusters of tied-off LVT cells, 568 cells and 58.8 µm², stand on a grid over the band and the field's four channels, so that every register lies within about 30 µm of one, and beside the AXI and result port registers and the two reset synchronizers (``flow/spares.tcl``). Four clusters stand in each of the field's channels, fifteen over the band and four beside the ports and reset synchronizers. A cluster holds inverters, buffers, NAND, NOR, AND, OR, XOR, an AOI, an OAI and two flip-flops, and those beside the ports and synchronizers also hold a flip-flop with an asynchronous clear. Their own stage inserts them after the first placement, fixed and kept from repair, the scan swap and the stitch, and the reset synchronizers are now fixed beside their reset ports. runs/017 records the trial on release 3.0's placement that chose the stage. The spares count in the start utilization, 52.31% with them and 52.05% without, within the layout check's bound of 52.5%. The integration notes (Release 4.0) say where they are, what each cluster holds and how a metal-only fix uses them.
- No cell of the clock tree stands more than 80 µm from the cell that drives it, and the memory branches are repeated every 80 µm, so every clock net is within the 60 ps clock slew target at TT, the tree's own nets and the branch taps included (release 3.0: 108.2 ps on a tree net). The memory lead is aimed at 16 ps, which keeps every memory ahead of its input registers.
- The interface description states each domain's shortest reset, two rising edges of its own clock, as a requirement on the driver, and what the first access after a reset does. ``tests/unit/resets`` tests exactly that width at every phase (design review, SP-1).
- The interface description states the calibration store's order-free rule per pass, and ``tests/top/cal_access`` meets engine reads with writes that change the line (design review, SP-4).
- Sign-off's surviving mutant 19 is proved equivalent to the design at ``u_prev``'s ports under the sequencer's access rule, and that rule on the whole block, by k-induction (``make mutant-proofs``). Mutant 29 is not equivalent. It leaves a claimed count buffer in the reading state, so a view's release frees the buffer that a frame is filling and the next frame is dropped. ``tests/top/buffer_release`` catches it (``make buffer-release``). Sign-off's own check runs only the locked testbench and still lists it.
- The clock report judges every pin of the clock network by class, and the layout check and the scan trace count the spares apart.

The figures of release 4.0 stand in the README's table. They are from run ``rec4``, ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit 49a9345, recorded in runs/018. The own checks ran once on the one layout, and the record is commit 0940ec4. Run ``rec4`` gave SIGNOFF PASS for both configurations with their records written and every own check passing. The release run ``rel40`` on a clean checkout of 0940ec4 built the one layout, gave SIGNOFF PASS for both configurations with both records matched and every own check passed, and repeated the figures exactly (runs/019). The whole target took 1 h 13 min there: the flow to GDS about 12 minutes on the default 4 threads, the views 10 with six at a time, each sign-off run about 25 on ten jobs and the own checks 16. The test command passed on a clean clone of c9bdd96, whose code the record commit keeps, in 19 min 25 s, run beside the record run. ``make bench-random`` passed 42 of 42 runs at each grade. ``signoff/pending`` is empty, and it held no tool row to try again.

Against release 3.0, both from sign-off and the own checks on each release's one layout (release 3.0 from run ``rec3``, runs/015, commit f21d2da, and release 4.0 from run ``rec4``, runs/018, commit 49a9345):

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.0, 900 MHz / 1 GHz (``rec3``)
     - Release 4.0, 900 MHz / 1 GHz (``rec4``)
   * - Sign-off
     - SIGNOFF PASS, 30 checks, record written
     - the same
   * - Setup, worst overall
     - +38.0 / +38.0 ps
     - +31.5 / +31.5 ps
   * - Setup, register to register (func SS)
     - +186.4 / +75.4 ps
     - +144.8 / +33.8 ps
   * - Setup at the memories, inputs and outputs (func SS)
     - +451.3 and +538.8 / +340.3 and +427.8 ps
     - +427.9 and +458.3 / +316.9 and +347.3 ps
   * - Setup at the ports (func SS)
     - tready +195.4 / +84.4 ps, result outputs +257.1 / +146.1 ps
     - tready +164.3 / +53.3 ps, result outputs +259.7 / +148.7 ps
   * - Hold, both modes, all corners
     - +6.0 / +6.0 ps
     - +5.6 / +5.6 ps
   * - Hold buffers
     - 219 (33 at memory inputs)
     - 362 (142 at memory inputs)
   * - Slew and capacitance
     - no miss
     - no miss
   * - Clock insertion and skew at SS
     - 291.9 and 68.9 ps
     - 290.1 and 40.2 ps
   * - Clock slew at TT
     - tree nets 108.2, taps 84.3 ps
     - tree nets 41.6, taps 37.9 ps
   * - Memory lead at FF, bank 3 apart
     - 12.5 to 34.5 ps
     - 6.0 to 20.3 ps
   * - Port skew, ``core_clk``
     - 15.8 ps
     - 11.8 ps
   * - SLVT share
     - 19.3%
     - 12.1%
   * - Utilization at start
     - 52.05%
     - 52.31% with the spares, 52.05% without
   * - Spare cells
     - none
     - 35 clusters, 568 cells, 58.8 µm²
   * - Outline, pins, scan chains, four-state reset, router and DRC
     - the same
     - the same
   * - Static IR drop
     - VDD 2.02 / 2.03%, VSS 1.35%
     - VDD 2.01 / 2.01%, VSS 1.35%
   * - Global route overflow
     - 100 tracks
     - 143 tracks
   * - Timing models against the flat block, SS, TT, FF
     - 0.70, 0.45, 0.26 ps
     - 0.86, 0.54, 0.48 ps
   * - Hand-off SDC, coverage
     - the same
     - the same
   * - Mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Power on the workload (TT)
     - 118.09 / 119.91 mW
     - 118.18 / 120.02 mW

Closed in revision 4.0:

- The shortest reset is specified, two rising edges of each domain's clock, and tested at exactly that width. The resets bench's former ``MISS`` is now reported as outside the specification.
- Every clock net, tree nets and taps included, is within 60 ps at TT.
- The calibration store's order-free rule is stated per pass and tested with writes that change a line under a ray in flight.
- Mutant 19 is proved equivalent, and mutant 29 has a test that catches it.
- ``tools/sim/bench.sh`` runs the design file's own period exactly.

Release 4.1
-----------

Revision 4.1 is a metal-only fix on release 4.0's routed layout, made with its spare cells: beat 0 bit 63 becomes ``first_view`` (plan, Revision 4.1). Both grades' configurations gave SIGNOFF PASS with ``--record`` in runs ``fv1`` and ``fv1g`` (runs/021), with setup +31.5 ps, hold +5.6 ps and power 118.18 and 120.02 mW, as release 4.0's, no cell added, removed, moved or resized and 14 nets rerouted. It had no release run and was not released. Its patches (``eco/first_view``) and its fix stage run at commit 4d62868 with the targets that ``eco/eco.mk`` now keeps out of the build, and release 5.0, a new layout of release 4.0's RTL, does not carry the flag.

Release 5.0
-----------

Revision 5.0 is a new base layout of release 4.0's RTL with three mends (plan, Revision 5.0). The outline, the pins and their order, the spare cells, both grades and every target stay as in release 4.0. What changed:

- The loop numerics keep the Fisher matrix of a three-basis fit. The derivatives take a block shift of their own, the ratios a common scale, the residuals six bits more near the solution and the Fisher matrix two bits more when its sums allow (plan, Numerics). Each variance of a converged fit is within 2\ :sup:`−9` + κ · 2\ :sup:`−21` of the inverse Fisher diagonal (plan, Accuracy of the variances), where release 4.0 failed rays near their solution and gave variances 0.16 to 2.2 times the true ones (runs/023, design review NB-1). The bin stage reads each bin from the accumulators instead of queueing all four, which gives back the area, and the solver takes one cycle more: the Newton loop is 42 cycles.
- A write of 0 to ``PHY_CTRL`` restarts the link start's wait, so ``link_rst_n`` stays low for at least 37 core cycles at every restart (design review NB-2).
- The M9 straps and bump sites start at x = 49 µm, east of the PHY's keep-out, and the layout check's keep-out judge counts every layer (runs/022, design review NB-3 and NB-4).
- The interface description states what it had left open (the PHY model's feed, accesses at a core reset, reserved bits, STATUS's reset value, ``loop_max``, the first view index, the buffers counted in STATUS, the link start's wait after a core reset and the bounds of ``rx_ready``), and the PHY configuration exception's reason says when ``cfg`` and ``link_rst_n`` change (design review NB-5).
- Beat 0 bit 63 stays 0, as the locked testbench holds it: revision 4.1's first-view flag is not carried.

The figures of release 5.0 stand in the README's table. They are from run ``rec6``, ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit cbe7ac6, recorded in runs/024, which gave SIGNOFF PASS for both configurations with their records written and every own check passing. The record is commit 7ffbdcb. The release run ``rel50`` on a clean checkout of 7ffbdcb built the one layout, identical to ``rec6``'s, and gave SIGNOFF PASS for both configurations with both records matched and every own check passed, in 1 h 15 min (runs/025).

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 73eb012, with the outline that the 52% rule gave. That is a die of 309.474 x 247.590 µm, 76,622.7 µm², written by ``flow/outline.tcl`` from 11,733.7 µm² of start cells and kept in ``flow/outline.mk``, from which the floorplan now reads it (runs/002 ``int``, measured again by the layout check of runs/008). The core stops one row inside the die's south and north edges. A later RTL change needs a reason from a report, a review or a failing test.

Release 1.1 changed the RTL only through its patches. Revision 2.0 changes it for two reasons: release 1.1's ``RAY_FLAGS`` joins the source, and the memory clock gates answer the memories' clock power in sign-off's power report (runs/008). The outline stays as frozen, so the start utilization rises a little above 52% with the gates and release 1.1's cells, which the start figure never counted. It was measured again at 51.94% (11,786.7 µm² of start cells), within the layout check's bound of 52% (run ``rec2``). Revision 2.0's RTL freeze is declared at commit f1f39f2, the gates having passed the bench there.

Revision 3.0 reopened the freeze for the reasons that its speed grade allows, and one applied. The link start's wait, 31 core cycles, gave the PHY 32.0 ns of settled configuration at 1 GHz, exactly the two receiver clock periods that it stands for (design review, SG-3), so it became 36 cycles (commit cbc53e1). No pipeline stage was needed (runs/014, runs/015). The RTL of revision 3.0 is frozen again at commit cbc53e1, where the bench passed in both grades. Revision 4.0 keeps release 3.0's RTL. Revision 5.0 reopens it for the faults of design review NB-1 and NB-2, and its RTL is frozen at commit 41c9af1, where the test command and the loop unit bench passed.

Own checks
----------

Each release's sign-off run adds the project's own checks, for what the sign-off command does not measure. Each check has a target that must see it fail on a planted fault. The list grew with the releases, and at release 5.0 it is:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Planted fault
   * - Utilization at the start with and without the spare cells and its margin below the bound, aspect, keep-out (cells, and supply shapes on every layer but the M8 straps that feed the PHY), the bump sites against the pin stage's list and the M9 straps, PHY supply isolation and its port wires, macro orientation, pin sides, routing layers, scan chains and their balance with no spare on them, scan enable tree with the 22 memory clock gates, SLVT share; the spares by type and cluster, their ties, their places against the placed design and their reach from every register
     - ``make check-layout`` (``CHECK_DEF=`` a routed DEF, against ``CHECK_SPARES_DEF``, the placed one)
     - ``make check-layout-fails``: one fault a judge, among them a supply shape on M9 and an M8 strap in the keep-out and a bump site moved into it, a spare removed and a spare's input on a scan net
   * - Clock insertion and skew over every core-clock sink at each corner, the registers alone, the memory clock pins apart with their leads (bank 3 apart), the memory inputs' setup slack at SS, port registers; the slew of every pin of the clock network by class (tree nets, memory branch taps, memory gates, memories, registers) at TT against 60 ps and listed at SS and FF, the memories against their view's 227 ps, each clock net over the target named; no spare flop on a clock
     - ``make clock-report CLOCK_DEF=...``
     - ``make clock-report-fails``: a 10 ps skew limit, and port registers taken for spares; ``make clock-report-slew-fails``: the kit's weakest buffer at the tree's root
   * - Scan shift through every chain of the routed netlist, with the spare flops counted apart
     - ``make scan-shift``
     - ``make scan-shift-fails``: one scan input cut, and a spare flop on a chain
   * - No unknown control output after reset, and no memory clock pin unknown or rising with an unknown request, four-state
     - ``make xprop NETLIST=...``
     - ``make xprop-fails``: an unknown at the result valid register, and an unknown request at one memory
   * - Unconstrained endpoints and constraints that match nothing, both modes
     - ``make check-flow``
     - ``make check-flow-fails``
   * - Every port's setup and hold slack of each corner's timing model in a test top against the flat routed block, within 2 ps, under each grade's constraints
     - ``make check-views``
     - ``make check-views-fails``: one arc 3 ps slower
   * - Every port's setup and hold slack on the routed block under the hand-off SDC against the signed-off SDC, both grades and both modes at each corner, within 0.1 ps, and no file sourced
     - ``make check-handoff-sdc``
     - ``make check-handoff-sdc-fails``: one output delay 0.5 ps larger, and a copy that sources the helper
   * - Every hold buffer sorted by the pins it feeds and what launches them
     - ``make hold-report``
     - ``make hold-report-fails``: a clock buffer named as a hold buffer
   * - Each memory clocked on its accesses alone in functional mode and on every edge in shift mode, both wrappers
     - ``make unit`` (``tests/unit/memgate``)
     - ``tests/unit/memgate/run.sh faults``: enable tied high, enable from ``we``, test enable tied low or high, the gate bypassed, the test enable ORed with the clock after the gate, each in both wrappers and both simulators
   * - The link start held at least 32 ns after the last PHY configuration write, and ``link_rst_n`` low at least 32 ns at every restart, at the PHY's pins, with the bounds of ``rx_ready``, at 1.000 and 1.111 ns
     - ``make unit`` (``tests/unit/link_wait``)
     - ``make unit-faults``: a settle count of 30, a count not restarted, a start not held, a stop that does not restart the wait, a start answered without starting, a stop ignored, a misplaced ``rx_ready`` bit
   * - AXI valids low through every AXI reset and the stream's ``tvalid`` through every core reset; resets of exactly two rising edges at every phase, each domain alone, in mid-traffic, with an access in the first cycle after; shorter resets reported apart as outside the specification; both grades, both simulators
     - ``make unit`` (``tests/unit/resets``)
     - ``make unit-faults``: each valid ungated or gated by the synchronized reset, and a port register one stage deeper on its reset tree (three faults)
   * - The model's variances of three-basis rays near their solution against the floating-point inverse Fisher diagonal within the plan's bound, no failed ray, convergence, and the Fisher matrix's largest element at 22 bits or more; the loop datapath RTL against the model on random, rare and these rays' passes
     - ``make numerics``; ``make unit`` (``tests/unit/loop``)
     - ``make numerics-fails``: release 4.0's numerics, the residual scale lost, the variance constant 0.3% high, every step halved, the Fisher matrix never taken lower
   * - AXI calibration writes and reads beside pair starts and ends and while the engine runs, against a reference store and the model; writes that change a line while a ray that reads it is in flight, against the model's result with the new line from pass 1, 2 or 3 or never, and directed writes between pass 1 and pass 2 that must give new from pass 2; at both grades
     - ``make cal-access``
     - ``make cal-access-fails``: read capture a cycle early or late, the engine's line read a cycle early, the write-back a cycle late, the AXI line read a cycle early, a write-back that mixes a line within a pass, byte strobes ignored
   * - A count buffer released at a view's end while the next frame fills the other one, then a third frame: no frame dropped and every view run, at both grades and both simulators
     - ``make buffer-release``
     - ``make buffer-release-fails``: sign-off's mutant 29
   * - Sign-off's surviving mutant 19 equal to the design at ``u_prev``'s ports under the sequencer's access rule, and that rule on the whole block, by k-induction
     - ``make mutant-proofs``
     - ``make mutant-proofs-fails``: four planted faults, each of which must not prove

The test command runs the flow checks, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, in both modes, and ``make check-flow-fails`` sees them fail on a planted bad constraint. It runs the layout check against the floorplan and scan targets, and ``make check-layout-fails`` plants one fault for each of its judges.

Release 5.0 adds the model's numerics test (``make numerics``, planted model faults in ``make numerics-fails``), the keep-out judge on every layer and the bump sites judge of the layout check, and restarts in the link start bench (see Release 5.0).

After release 5.0, the test command also runs the exponential's unit bench, every table index and fraction against the model in both simulators (``make exp-unit``), and ``make exp-unit-fails`` plants entry 5's slope one unit steeper (``tests/faults/exp_slope.patch``), which the bench must report in both. Sign-off's fault check plants the same fault against the testbench, whose numeric case now holds four rays of small attenuation (pixels 300 to 303) that meet the table where such faults show at the ports; release 5.0's sign-off run had neither.

Flat timing across a hierarchy does not apply. The block is one level, with the PHY and the memories as black boxes timed by their Liberty views.

Open items at release 5.0
-------------------------

None of these concerns sign-off.

- Revision 4.1's first-view flag is not in release 5.0. The interface description had given beat 0 bit 63 that meaning from release 4.1 on, but the locked testbench holds the bit to 0, so release 5.0 leaves it 0 and the interface description now says so.
- The variance bound 2\ :sup:`−9` + κ · 2\ :sup:`−21` holds for a converged fit; a ray whose last pass is far from its solution, with expected counts small against its counts, can miss it (plan, Accuracy of the variances). The bound rests on a first-order argument with a measured constant, not on a proof. ``make numerics`` holds it on one basis, with noise-free counts and three-basis fits only; two-basis fits and noisy counts are not compared with floating point. In its 512-pixel view the Fisher matrix's largest element reaches exactly the 22 bits that the plan states, with no margin (runs/023).
- The register-to-register margin at 900 MHz is +136.6 ps, against +144.8 ps in release 4.0 and more in release 3.0, so the new layout did not give back what release 4.0 lost (runs/020, runs/024). The tightest paths run through the loop's reciprocal and into the multiply-accumulates, one of them from the Fisher scale's select.

- Spare cells. A metal-only fix has not been made on this layout, so the way that the integration notes describe has not been run. The layout check's spare judges would report the spares that such a fix uses, which its configuration must then name, and no target does that yet. The spare flops are on no scan chain, so a flop that a fix builds from one is not scanned. Only the four clusters beside the ports and the reset synchronizers hold a flop with an asynchronous clear. The farthest register lies 28.7 µm from a cluster, judged at 1.2 times the 30 µm reach.
- Resets shorter than two rising edges of their clock are outside the specification, and ``tests/unit/resets`` reports what they do on lines of their own. A held response or stream beat can show again after such a reset, and after one that spans no edge an AXI access in the first cycles can be lost. The bench is zero-delay RTL, so it does not cover the reset's setup before the first edge, nor the race at the release between a raw-reset gate opening and its port flop clearing.
- The calibration path's margins are those of release 2.0 and thin (``tests/top/cal_access``). At a pair that starts from an idle sequencer, the read-modify-write's write-back comes one cycle before the engine's first line read. At a pair's end a channel 3 access may reload the line at the same edge at which the engine's last select reads it. Both are correct, and any later change that reads the AXI line earlier or selects later breaks them, as the bench's planted faults show. The interface description now gives the order-free rule per pass, and the bench checks writes that change a line under a ray in flight against each pass boundary. The rule that several writes to one line may be seen in part, in write order, is stated but not tested, and the bench's check of its own write planning (``in-flight plan``) has no planted fault.
- The link start's wait is released one cycle after its count ends, so 36 cycles give 37.0 ns at the PHY's pins at 1 GHz. Release 2.0's 31 cycles gave 32.0 ns, not the 31 ns that the design review assumed.
- The memory lead is set at FF on estimated wires. In revision 3.0 it came out 9 to 25 ps longer routed. With revision 4.0's tree it came out up to 5 ps shorter, so the aim was raised from 12 to 16 ps, which gives 6.0 to 20.3 ps routed at FF (runs/018). In revision 5.0 the same aim gives 13.5 to 25.8 ps at FF, which leaves 19 hold buffers at memory inputs but makes the skew over every sink 60.2 ps at SS, 37.3 ps among the registers (runs/024).
- A fault of one unit in the base or slope of an exponential table entry shows at the block's ports only for rays whose passes meet that entry at fractions where the rounded product changes, and then only when the change reaches a coefficient or variance code. The testbench's cases reach only part of the 512 such faults: the numeric case's pixels 300 and 301 meet entry 5's slope, and the faults of entries that no checked pass meets at such a fraction pass the testbench. ``make exp-unit``, which the test command runs, catches each of the 512 at the exponential's ports.
- The memory clock gate unit bench has a listed miss. A ``scan_en`` pulse, high or low, across exactly one rising edge and no falling edge makes the wrappers' own assertions fire although the macro gets the right edges, since the assertions see the test enable only at falling edges of the clock and miss a pulse between two of them. ``tests/unit/memgate/run.sh`` runs that case apart, reports it on a ``MISS`` line, and fails only when something else fails in it. No change was made for it.
- Global route overflow. In releases 1.0 and 1.1, global routing still ends with 94 tracks over the adjusted capacity on 94 edges, at the mouth of the previous-result memories' pair in the band and at the field's mid-line, which detailed routing clears (0 markers). Three attempts were made (runs/006, runs/007): regions over the whole channel (kept, 381 to 99 tracks), channel feet left to the band (dropped), and fewer hold buffers (kept, to 94). Revision 2.0 ends global routing with 164 tracks on 164 edges, at the same previous-result memories (tightest gcell at x = 227 µm, y = 43 µm), which detailed routing clears. No fourth attempt was made, since it shows no new cause (runs/012). Revision 3.0 ends it with 100 tracks on 100 edges (runs/015), revision 4.0 with 143 on 143 (runs/018) and revision 5.0 with 152 on 152 (runs/024).
- Hold at sign-off is +2.3 ps at FF in release 1.0. Its ECO rounds repair to 3 ps over the requirement on their own extraction, which reads some clock leaves a few ps earlier than sign-off's (runs/007). A 7 ps margin gave +3.7 ps on an earlier layout and was not taken. Release 1.1's ECO rounds are timed on sign-off's own extraction and repair to 5 ps, which gave +5.1 ps at sign-off for 30 hold buffers and 57 nets routed again (runs/010). Revision 2.0 runs rounds on sign-off's extraction after the flow's own, aimed at 6 ps, and sign-off reads +6.2 ps at FF (runs/012), +6.0 ps in revision 3.0 (runs/015), +5.6 ps in revision 4.0 (runs/018) and +5.6 ps in revision 5.0 (runs/024).
- Sign-off's mutant check keeps two survivors, 28 of 30 and 20 of 20. In release 5.0 its draw leaves survivor 3, the step distance's clamp at 63 with its sign test inverted, which only a step shift of 64 or more reaches, and which the loop unit bench catches (runs/024). In releases 1.0 to 4.0 they were survivor 19, ``u_prev.macro_we[0]`` stuck at 1, and survivor 29, a constant bit inverted in ``u_count.buffer_state``. Mutant 19 is proved equivalent at ``u_prev``'s ports under the sequencer's access rule (no read beside a write, and a word that was read is written before it is read again), and that rule is proved on the whole block, by k-induction in SymbiYosys, with the memories modelled as returning the old word when it is written in the same cycle (``make mutant-proofs``). The equivalence checker compares memories at their pins, where the mutant does write, and cannot take it. Mutant 29 is not equivalent, contrary to the argument that releases 1.0 to 3.0 gave for it, which was about another change. It puts a claimed buffer in the reading state instead of filling, so a view's release frees the buffer that a frame is filling and the next frame is dropped. ``make buffer-release`` catches it in both simulators at both grades. Sign-off's check runs only the locked testbench, whose runs never send a third frame across such a release, so it still lists the mutant.
- Hold buffers stand that have a cause other than the memories' hold requirement. In releases 1.0 and 1.1 these are scan hops between flip-flops on different clock leaves (212), the AXI input ports' budget (137) and the hand-over between the AXI and core trees (86). Revision 2.0 orders the chains by clock leaf after the tree and clocks the memories ahead of their input registers, which leaves 74 hold buffers at memory inputs, 53 on scan hops, 67 at AXI inputs and 72 on the AXI-to-core hand-over, 299 in all (runs/012). Revision 3.0 has 219: 33 at memory inputs, 50 on scan hops, 75 at AXI inputs and 51 on the hand-over (runs/015). Revision 4.0 has 362: 142 at memory inputs, 59 on scan hops, 77 at AXI inputs, 77 on the hand-over in both directions and 7 at ``m_axis_res_tready`` (runs/018). Revision 5.0 has 219: 19 at memory inputs, 37 on scan hops, 74 at AXI inputs, 88 on the hand-over and 1 at ``m_axis_res_tready`` (``make hold-report`` on run ``rec6``). A functional exception on the scan inputs was proposed and not made (runs/007).
- The clock tree is the tree builder's, not the plan's earlier own trunk, and the plan derives why it meets both targets without one. From revision 2.0 on, the memory branches are tapped from that tree.
- Equivalence runs with the control rule off, so glitches and crossings are left to the crossing check and the bench.
