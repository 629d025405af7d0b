007 Hold buffers by cause
=========================

The routed design of runs/005 carries 4,984 hold buffers. It was rebuilt from commit 9001e68 (variant ``base``, 3 threads) and its repairs inserted exactly the counts of runs/005: 229 and 1,887 after the tree (``4_2_cts_repair``, the first inside the setup repair), 342 in shift mode (``4_3_shift_hold``), 2,285 on global routes (``5_1_grt``), none in the functional ECO round and 241 in the shift ECO round. ``make hold-report`` read ``build/flow/results/asap7/harissa_bde/base/6_final.def`` of that build, with each stage's database written as a DEF to tell the stage that added each buffer.

Repair names every hold buffer ``holdN``, and all 4,984 are buffers (2,823 BUFx2 and BUFx4, 2,161 HB1 to HB4; the global route stage bars the HB cells, as the platform's list does). The report traces each one through repeaters to the pins it feeds and back through logic to the registers and ports that launch its data. Slack before repair is read on ``4_1_cts.odb``, the tree before any repair, timed as the flow times it (placement estimates, clock wires on M5) one corner a session, with the flow's constraints (``scan_en`` free) and with ``constraints/shift.sdc``. The database is read by the router, because a DEF loses the clock nets' layers: timed from the DEF the core tree arrived 22 ps later at FF (194.7 against 172.6 ps mean), and hold slack moved by up to 20 ps. ``make hold-report-fails`` renames a clock buffer to ``hold0`` in a copy of the DEF and passes only if the report then fails, which it does::

    FAIL hold0 cannot be classified: 1502 sinks such as {{gate {u_lane.g_even_gate\[1\].u_gate.u_icg} CLK {}} ...

Groups
------

.. list-table:: Hold buffers of the runs/005 design by group and stage
   :header-rows: 1

   * - Group (endpoint, launch)
     - Endpoints
     - 4_2
     - 4_3
     - 5_1
     - 5_5
     - Total
   * - memory inputs (all launched by core registers)
     - 3,108
     - 1,532
     - 299
     - 727
     - 68
     - 2,626
   * - scan shift, core to core
     - 1,314
     - 461
     - 42
     - 1,079
     - 76
     - 1,658
   * - output ports ``m_axis_res_tdata``, ``_tlast``
     - 65
     - 0
     - 0
     - 188
     - 0
     - 188
   * - hand-over D, AXI to core
     - 45
     - 37
     - 0
     - 143
     - 0
     - 180
   * - scan shift, AXI to core
     - 21
     - 40
     - 0
     - 75
     - 0
     - 115
   * - core register to register D
     - 69
     - 6
     - 0
     - 73
     - 0
     - 79
   * - input ports ``s_axil`` to AXI D
     - 57
     - 2
     - 0
     - 0
     - 77
     - 79
   * - scan_in ports to core SI
     - 14
     - 5
     - 0
     - 0
     - 18
     - 23
   * - scan shift, core to AXI
     - 18
     - 20
     - 0
     - 0
     - 0
     - 20
   * - hand-over D, core to AXI
     - 12
     - 12
     - 0
     - 0
     - 0
     - 12
   * - ``m_axis_res_tready`` to core D, scan shift AXI to AXI, reset synchronizer removal (shift)
     - 5
     - 1
     - 1
     - 0
     - 2
     - 4
   * - Total
     - 4,728
     - 2,116
     - 342
     - 2,285
     - 241
     - 4,984

A buffer that also reaches a scan input beside a memory pin (62 of them, the line registers' outputs) counts as a memory input. Slack before repair at FF, in the mode that asks for the buffers (the report's median over the group's endpoints; skew is the capture clock's arrival less the launch clock's, data runs from the launch clock pin, uncertainty is less the reconvergence credit):

::

    group                          endpoints failing  worst  median   skew   data   hold  uncert
    memory inputs                       3108     881  -36.6    11.0   28.1   86.6   50.0     2.0   (func)
    scan shift, core to core            1314      51  -10.1    11.9   25.7   43.7    6.9     2.0   (func and shift alike)
    hand-over, AXI to core                45      25  -25.3    -1.1   37.9   82.4    7.3    40.0   (func)
    scan shift, AXI to core               21      21  -47.9   -41.9   36.9   42.1    7.0    40.0   (func)
    scan shift, AXI to core               21       0    9.5    15.7   23.3   42.1    7.0    -3.9   (shift)
    output ports                          65       0   22.4    24.6   39.3   66.0    0.0     2.0   (func)
    core register to register             69       0    7.6    19.2   26.8   51.0    5.3     2.0   (func)
    input port, s_axil to AXI             57      55   -7.4    -4.5      -      -    7.9    10.0   (shift)
    scan shift, scan_in port to core      14      13  -29.4   -14.8      -      -    8.9    10.0   (shift)

At SS only 16 of these endpoints fail (12 scan_in, 3 core to AXI and 1 AXI to core scan hops); the memories' worst is +10.8 ps.

Causes
------

- Padding by repair. The router's hold repair also pads ends that already meet the hold margin, at every stage. Each stage was run again on its own input with the router's argument that mends only the ends under the margin (``LAYOUT_HOLD_REPAIR_ARGS``, see tools/README.rst): 1,887 became 1,208 after the tree, 342 became 1 in shift mode (two ends at -4.03 ps, both at ``u_rx_rst_sync`` RESETN, set off the whole 4_3 repair) and 2,285 became 408 on global routes, with every end still at 5 ps or more. Output ports (188, +24.6 ps median before repair), core register to register (79) and most scan hops were padding alone. A negative ``HOLD_SLACK_MARGIN`` did not stop the padding (4_3 again: 303, 254 and 235 buffers at -0.01, -0.5 and -1 ps).
- Global routes. The tree's repair left every end at 5.88 ps or more on placement estimates; on global route estimates 245 ends were under the 5 ps margin (140 under 0) before the stage's setup repair, which left that count as it was.
- Memory inputs. The fakerams' 50 ps hold at every corner, and at FF their clock pins arrive 28 ps (median) after the line registers that launch their data (memory clock pins 180.6 ps mean, 167 to 198, against 172.6 for the registers). Without padding 1,151, 0 and 235 of these buffers were needed at the three stages. A leaf of the channel's own that clocks the macros no later than their line registers would take most of the 28 ps off; it was not tried.
- Scan hops between core flops. Every one of the 1,314 buffered hops joins two flops on different leaf nets, whereas 5,509 of the 12,174 hops in the chains stay on one leaf. The chains are stitched by location before the tree is built, so a short QN to SI hop (44 ps) can land on a leaf clocked 26 ps later. Stitching again after the tree, keeping hops on one leaf or crossing only to a leaf clocked no later, would remove them; it was not tried.
- Hand-over between AXI and core. The 30 ps that integration may leave between the clock ports makes the hold uncertainty 40 ps, and at FF the AXI tree arrives 18.7 ps early on the mean (153.9 against 172.6 ps), 37.9 ps at the failing pairs. The delay chain ahead of the AXI mux is matched at SS (258.5 against 257.9 ps), where its small cells are slow against the core tree's long wires.
- Scan hops between AXI and core in functional mode. The timer keeps the hold checks of the scan inputs when ``scan_en`` is held at 0 (the sign-off func report lists SI endpoints, and a flow with ``scan_en`` held at 0 still put 1,546 buffers on hops between core flops and 100 between AXI and core flops), so these hops are timed on the functional trees with the 40 ps uncertainty: all 21 AXI-to-core hops fail (median -41.9 ps). In shift mode both ends take ``scan_clk`` and they pass (+15.7 ps). They asked for 115 buffers, and 77 without padding. Removing them needs a functional-mode exception on the scan inputs, with the reason that no flop samples SI while ``scan_en`` is 0; that is a constraint change and was not made.
- Input ports. ``s_axil`` in shift mode and ``scan_in`` count from the scan clock's mean arrival with 0 ps minimum delay, and their paths into the first registers are a few ps of wire and an input buffer. These are the constraints' budgets, and their buffers stand.

Fix
---

The flow of this analysis gave every hold repair of the flow (after the tree in both modes, on global routes, in the ECO rounds) that argument, through ``LAYOUT_HOLD_REPAIR_ARGS`` in ``tools/layout.mk``. The global route stage's repair moves into ``flow/grt_repair.tcl`` (``SKIP_INCREMENTAL_REPAIR = 1``) so that it takes the argument; its steps are otherwise the stock stage's. Variant ``pad``, 3 threads, the runs/005 design with the fix alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs/005 design)
     - After
     - After, ECO margin 7 ps
   * - Hold buffers: 4_2, 4_3, 5_1, 5_4, 5_5
     - 2,116, 342, 2,285, 0, 241
     - 1,437, 27, 672, 15, 30
     - 1,437, 27, 672, 122, 49
   * - Hold buffers, total
     - 4,984
     - 2,181
     - 2,307
   * - Cells (no fill, decap or taps) and standard cell area (µm²)
     - 88,418, 13,141
     - 85,622, 12,977
     -
   * - ECO rounds after repair, func: hold, setup (ps)
     - 3.26, 36.79
     - 3.30, 36.87
     - 7.10, 36.87
   * - ECO rounds after repair, shift: hold (ps)
     - 7.62
     - 3.11
     - 7.10
   * - Sign-off ``slack`` alone: setup, hold (ps)
     - +37.4, +7.5 (runs/005, full run)
     - +37.5, +0.2
     - +37.5, +3.7
   * - Router markers after each ECO route
     - 0
     - 0
     - 0

Without padding the group table becomes: memory inputs 1,593, scan hops core to core 344, hand-over AXI to core 109, scan hops AXI to core 77, ``s_axil`` 23, ``scan_in`` 14, core register to register 10, scan hops core to AXI 9, output ports 1 and the reset synchronizer 1.

The sign-off hold is thin. Its worst end is ``s_axil_awaddr[10]`` to ``u_axil.aw_word[8]`` D in shift mode at FF:

::

    sign-off (ns)    0.1626 ^ u_axil.aw_word[8]$_DFFE_PP_/CLK     0.0003 slack (MET)
    ECO round (ps)   158.80 ^ u_axil.aw_word[8]$_DFFE_PP_/CLK       3.46 slack (MET)

Sign-off's extraction puts that AXI leaf 3.8 ps later than the ECO round's, which is more than the 0.06 ps that runs/005 saw on a register path and uses up the 3 ps ``ECO_HOLD_MARGIN``. With the margin at 7 ps (the third column, ECO rounds and the finish run again on the same routed database) sign-off reads +3.7 ps for 126 more buffers. That setting is left as it is here.

Tried and not kept
------------------

- The AXI delay chain matched at FF instead of SS (on top of the fix): one more buffer (11), the AXI mean 9 ps under the core's at FF (the 10 ps tolerance), 2,175 hold buffers against 2,181 and the shift ECO round ending at 1.63 ps, under its own margin. The skew at the failing hand-over pairs comes from the spread of the two trees more than from their means.
- The flow's constraints with ``scan_en`` held at 0: the scan hops were repaired all the same (see above); the placement differed, so its count (3,699) is not comparable.

Not checked
-----------

- Of sign-off only ``slack`` ran on the new layouts (``--only slack``); electrical, DRC, LVS, IR drop, equivalence, the scan shift and four-state simulations and the clock report were not run on them.
- The stage runs without padding each started from the original stage's input, so their savings do not add up to the flow's.
- The slack before repair rests on placement estimates and on the memories' typical-only views.
- The global route stage's bar on the HB cells, which makes its hold cells BUFx2 and BUFx4, was left as it is.

In the flow of the block
------------------------

Commits bccf553 (``tools/``) and e7d5c80 put the fix into the flow, on top of the field regions of runs/006. The AXI delay chain there is matched at the fast corner: with the regions the chain took 12 buffers (AXI 156.6 ps against core 161.7 ps at FF) and the shift ECO round ended at +3.28 ps, over its margin, so it was kept. The report's classification on the routed DEFs of the flow before (commit ca8c972) and after (commit e7d5c80, the layout of runs/008), buffers with their endpoints in parentheses:

.. list-table::
   :header-rows: 1

   * - Group
     - Buffers, ca8c972 (ends)
     - Buffers, e7d5c80 (ends)
   * - Memory inputs
     - 2,377 (3,104)
     - 928 (1,086)
   * - Scan shift, core to core
     - 1,604 (1,450)
     - 212 (207)
   * - Hand-over, AXI to core
     - 177 (54)
     - 62 (33)
   * - Input ports, AXI-Lite to AXI registers
     - 138 (73)
     - 137 (73)
   * - Core register to register
     - 46 (43)
     - 2 (2)
   * - Scan shift, receiver to core
     - 43 (43)
     - 30 (30)
   * - Scan shift, from the ``scan_in`` ports
     - 40 (16)
     - 27 (16)
   * - Hand-over, core to AXI
     - 22 (21)
     - 24 (23)
   * - Scan shift, between AXI and core
     - 14 (5)
     - 7 (6)
   * - Input ports, result stream to core
     - 5 (133)
     - 3 (4)
   * - Total
     - 4,466
     - 1,432

By stage, in the same order as the flow (after the tree, shift round, global route, ECO rounds): 1,337, 641, 2,488 and 0 before; 837, 111, 476 and 8 after. Setup at the functional ECO round stayed at +37.0 ps. Hold there fell from +7.7 to +3.3 ps, which is the ECO round's 3 ps margin. Global route overflow fell from 112 to 94 tracks (runs/006).

::

    ca8c972  [INFO RSZ-0032] Inserted 2488 hold buffers.                    (global route)
    e7d5c80  [INFO RSZ-0032] Inserted 476 hold buffers.                     (global route)
    e7d5c80  [INFO FLW-0972] AXI delay chain of 12 buffers: axi_clk 156.6 ps against core_clk 161.7 ps.


Sign-off on the layout of e7d5c80 is runs/008. The fixes proposed above for the memories' clock pins, the scan stitching after the tree and a functional exception on the scan inputs were not made.
