020 Register-to-register margin of release 4.0
================================================

Release 4.0 (run ``rec4``, runs/018) keeps 41.6 ps less register-to-register setup slack than release 3.0 (run ``rec3``, runs/015) in both grades, with +144.8 against +186.4 ps at 900 MHz and +33.8 against +75.4 ps at 1 GHz. We traced it on sign-off's own extraction of each layout, with the timer set up as sign-off sets it for the functional mode at SS. It reads the same libraries (the sequential ones from sign-off's copies) and ``constraints/func.sdc``, which is unchanged between 9331c4f and cf51362, and it propagates the clocks, times on-chip variation and reads the parasitics again after the constraints. ``scripts/path_compare.tcl`` times every register-to-register endpoint of one layout, reports its 20 worst paths pin by pin, times the other layout's 20 worst paths from the same start register to the same endpoint, and counts the threshold voltages in a fan-in cone. ``scripts/path_compare.py`` reads both layouts' output and splits each path into launch and capture clock, clock to output, cells and wires. The worst endpoints match sign-off's, at 144.8137 ps for rec4 and 186.3756 ps for rec3, and with ``constraints/func_1g.sdc`` the same 20 endpoints in each layout are exactly 111.0 ps lower, so what follows holds for both grades.

Cause
-----

The paths into the loop pool's carry-save adders (``u_loop_mul.g_mac[n].u_mac.stage_sum``) were built with slower cells in release 4.0. The worst path of rec4, ``u_solver.pick[6][1]`` to ``g_mac[6].stage_sum[11]``, had +317.0 ps in rec3. Of the 172.2 ps it lost, 143.5 ps is cell delay, 25.3 ps the start register's clock to output, 3.8 ps setup time and 2.2 ps the clock, and the wires gave 2.6 ps back. The seven cells of its adder chain (``_132325_``, ``_138172_`` to ``_138176_``, ``_138300_``) are the same cells with the same loads, standing within 3 µm of each other in both layouts (22 µm further west in rec4). They are SLVT in rec3 and LVT in rec4, and take 94.6 ps more. The 50.3 ps on the head of the path comes from other buffering and rebuilt logic. In rec3 the pick register drives two inverters, and in rec4 it drives 21 loads of 19.0 fF itself.

Over rec4's 20 worst paths, each against its own path in rec3, the mean change is -141.6 ps of slack: +130.0 ps in cells, +11.4 ps clock to output, +3.1 ps setup time, -2.9 ps in wires and 0.0 ps of skew. rec3's 20 worst paths gained 19.1 ps on average in rec4. The fan-in cone of the 400 ``stage_sum`` data pins is 56.1% SLVT in rec3 and 34.9% in rec4, with LVT going from 18.8% to 37.3%. Their slack fell by 85.5 ps (median), and 560 register data pins of the whole block are under 200 ps in rec4 against 4 in rec3.

The table gives the three worst paths of each layout, each beside the same path in the other. ``mac[n]`` is ``u_loop_mul.g_mac[n].u_mac``. Launch and capture are the clock arrivals at the two registers at SS, and CRPR is the reconvergence pessimism taken back. Cells is the data path's cell delay after the start register's clock to output, and the threshold voltages count every cell of the path, both registers included.

.. list-table::
   :header-rows: 1

   * - Endpoint (start register)
     - Layout
     - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - CRPR (ps)
     - Clock to Q (ps)
     - Cells (ps)
     - Wires (ps)
     - Cells SLVT/LVT/RVT
     - Start to end (µm)
   * - ``mac[6].stage_sum[11]/D`` (``u_solver.pick[6][1]``)
     - rec4
     - +144.8
     - 264.6
     - 222.6
     - 24.0
     - 99.7
     - 787.5
     - 7.9
     - 10/7/1
     - 26.5
   * - 
     - rec3
     - +317.0
     - 277.9
     - 236.4
     - 25.6
     - 74.4
     - 644.0
     - 10.5
     - 17/0/1
     - 33.0
   * - ``mac[5].stage_sum[24]/D`` (``u_solver.pick[5][6]``)
     - rec4
     - +147.3
     - 262.1
     - 224.0
     - 24.1
     - 97.1
     - 771.1
     - 14.3
     - 7/8/1
     - 57.1
   * - 
     - rec3
     - +269.0
     - 281.5
     - 236.3
     - 17.0
     - 63.5
     - 671.2
     - 14.6
     - 11/4/1
     - 62.3
   * - ``mac[4].stage_sum[17]/D`` (``u_bin.derivative_queue[1][1][10]``)
     - rec4
     - +147.6
     - 261.8
     - 224.0
     - 15.6
     - 62.5
     - 805.7
     - 19.8
     - 6/9/1
     - 98.8
   * - 
     - rec3
     - +291.7
     - 271.8
     - 235.9
     - 17.0
     - 65.0
     - 666.0
     - 20.0
     - 13/1/1
     - 123.5
   * - ``mac[3].stage_sum[30]/D`` (``u_bin.derivative_queue[1][1][16]``)
     - rec3
     - +186.4
     - 270.5
     - 231.4
     - 29.4
     - 92.3
     - 758.8
     - 3.2
     - 11/7/2
     - 9.1
   * - 
     - rec4
     - +206.6
     - 257.4
     - 226.4
     - 15.6
     - 85.7
     - 733.2
     - 5.0
     - 10/8/2
     - 21.3
   * - ``mac[1].stage_sum[30]/D`` (``u_bin.expected_scaled_held[1][12]``)
     - rec3
     - +193.5
     - 275.0
     - 234.2
     - 17.0
     - 127.3
     - 679.5
     - 19.3
     - 14/3/2
     - 120.7
   * - 
     - rec4
     - +212.1
     - 264.4
     - 225.7
     - 15.6
     - 101.7
     - 688.3
     - 17.4
     - 11/5/2
     - 99.4
   * - ``mac[1].stage_sum[28]/D`` (``u_solver.cofactor[1][8]``)
     - rec3
     - +194.9
     - 281.3
     - 234.1
     - 17.0
     - 96.7
     - 701.6
     - 19.4
     - 16/1/2
     - 57.1
   * - 
     - rec4
     - +217.8
     - 263.2
     - 225.7
     - 24.1
     - 99.2
     - 696.1
     - 15.7
     - 15/1/2
     - 63.4

The tree of revision 4.0 clocks both ends of these paths earlier, the launch register by 1.6 to 19.3 ps and the capture register by 3.8 to 15.0 ps, and the two cancel. The mean skew change over the 20 paths is 0.0 ps, and the worst path's clocks part at ``clkbuf_3_5_0_core_clk`` in rec3, with 15.9 ps of skew, and at ``clkbuf_5_0_0_core_clk`` in rec4, with 18.1 ps. The spares and the fixed synchronizers did not stretch these paths either. Their ends stand 8.4 µm closer on average, and their wire delay is at most 36 ps in either layout.

The timer's lines for the worst path of rec4, in rec3 and in rec4 (ps):

::

    rec3
                       55.0826    0.7081  277.8690 ^ u_solver.pick[6][1]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_SL)
         2    4.1269   40.9182   74.4097  352.2788 v u_solver.pick[6][1]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)
         1    1.9105   71.1196   38.6341  716.2822 ^ _138172_/CON (FAx1_ASAP7_75t_SL)
         1    0.5671   17.6210   31.5028 1006.7896 v _138300_/Y (AO32x1_ASAP7_75t_SL)
                                          316.9711   slack (MET)
    rec4
                       44.3851    1.3048  264.6401 ^ u_solver.pick[6][1]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_SL)
        21   18.9903   86.1503   99.7083  364.3483 ^ u_solver.pick[6][1]$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)
         1    1.8765   77.5488   48.5511  796.1317 ^ _138172_/CON (FAx1_ASAP7_75t_L)
         1    0.5966   16.8404   39.0410 1159.7593 v _138300_/Y (AO32x1_ASAP7_75t_L)
                                          144.8137   slack (MET)

Where the cells were chosen
---------------------------

Synthesis is the same for both (``1_2_yosys.v`` is byte-identical), and the flow's placement leaves the chain's cells LVT in both layouts. The repair after the clock tree moved one of them to SLVT and two to RVT in rec3, and left all seven LVT in rec4. The timing repair after global routing then moved all seven to SLVT in rec3 and left them LVT in rec4, and no later step changed them. Counted over the logic cells in the DEFs of each build (for rec3 the build of run ``rel30``, whose layout is rec3's), the layouts hold 7,379 (rec3) and 7,624 (rec4) SLVT cells after the clock tree, and 16,205 and 10,236 at the end. The repair after global routing resizes cells across the whole block, trading slack against area, at the 1 GHz constraints with a setup margin of 0 on estimated wires. By the same builds' logs, in rec3 it started from 42 failing endpoints (worst -27.9 ps) and ended with every path at +38.1 ps or more in its own estimate. In rec4 it started from 25 (worst -62.5 ps, a bank 2 line register) and stopped with its worst path at +14.1 ps, ``g_mac[6].stage_sum[22]``, which is among rec4's 20 worst at sign-off. The repair stops once nothing fails, so this is within its aim.

We did not find which change of revision 4.0 led the repair to stop lower. Its input differs in the placement with spares, the tree held to 80 µm, the fixed synchronizers and the 16 ps memory lead, and these runs cannot separate them.

Metal only or a new base layout
-------------------------------

Only a new base layout can give the margin back. In the kit's views a cell's SLVT and LVT versions differ in their threshold implant alone (GDS layer 97 against 98, checked for ``FAx1``, ``AO32x1`` and ``XOR2x2``), which is a base layer, and so are a different size and new buffers. The spares are LVT, so a metal-only fix through them would add wire to a path that is short of SLVT cells, and the clock gives nothing to take back. Moving the capture registers to a later leaf in metal would only borrow time from the next stage. Revision 4.1, made in metal on this base, keeps this margin. In a new base layout, a setup margin on the repair after global routing might keep these paths on SLVT, but this has not been tried. Both grades pass as they stand.

The comparison's parser stops on any line of the timer's report it does not know. Seven planted faults made it exit 1, each with its reason: an unknown row, a delay changed by 10 ps (the parts no longer sum to the arrival), a report cut before its slack, an instance missing from the places, a master that differs from the report's, a short table line and a pair missing from the other layout. The timing script exited 1 with its reason when a variable was unset, when a file was unreadable and when a pair named a pin that does not exist.

Each layout is timed twice, first without ``COMPARE_PAIRS``, which writes its ``worst.tsv``, then with the other layout's pairs. ``LIBS`` stands for sign-off's SS library list, and each layout gives its ``signoff/layout/final.odb`` and ``signoff/parasitics/SS.spef``. A pass took about 4 minutes on 2 threads.

::

    COMPARE_LIBS="$LIBS" COMPARE_DB=final.odb COMPARE_SPEF=SS.spef COMPARE_SDC=constraints/func.sdc COMPARE_COUNT=20 \
        COMPARE_OUT=rec4 openroad -no_splash -threads 2 -exit scripts/path_compare.tcl
    python3 scripts/path_compare.py pairs rec3/worst.tsv > pairs_rec3.tsv
    COMPARE_LIBS="$LIBS" COMPARE_DB=final.odb COMPARE_SPEF=SS.spef COMPARE_SDC=constraints/func.sdc COMPARE_COUNT=20 \
        COMPARE_OUT=rec4 COMPARE_PAIRS=pairs_rec3.tsv COMPARE_CONE='u_loop_mul.g_mac*.u_mac.stage_sum*/D' \
        openroad -no_splash -threads 2 -exit scripts/path_compare.tcl
    python3 scripts/path_compare.py compare rec3 rec4 --names rec3 rec4 --rst table.rst --rows 3

The table above is ``table.rst`` as written.

Not checked:

- A rebuild of revision 4.0 with one change at a time taken back, which would name the change that moved the repair.
- The repair's choices inside its run, beyond its log's totals.
- A setup margin on the repair after global routing.
- The hold side, the TT and FF corners, and the other path groups (ports, memories and resets), whose worst figures runs/018 gives.

The comparison reads sign-off's extraction and libraries and does not rerun sign-off.
