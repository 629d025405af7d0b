010 ECO: RAY_FLAGS on the routed database of release 1.0
========================================================

The RAY_FLAGS change (plan, ECO: RAY_FLAGS) made as a scripted ECO on the routed, filled database of release 1.0, which make rebuilt at 4 threads with the same ``6_final.def`` as run ``rel2`` (runs/009). Six ECO runs decided something; each is named below with the commit of its scripts. Every run used the same patched netlist (``make eco-synth``, 74,291 cells) and the flow on 4 threads. The frozen figures are sign-off's ``frozen`` check against the database of release 1.0; setup and hold are sign-off's, at the worst mode and corner, where sign-off was run.

Release 1.0 before the ECO: setup +37.2 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``), hold +2.3 ps (FF), 84,031 cells placed (runs/008, runs/009).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Cells added / removed / resized / moved
     - Nets rerouted
     - Setup, hold (ps)
     - Largest port move in the models (SS)
     - Outcome
   * - eco1
     - 9fe1b97
     - cones against release 1.0's synthesized netlist
     - 1,384 / 1,109 / 0 / 0
     - 4,575
     - +3.4, +5.1
     - not measured
     - failed: equivalence (68 registers) and the gate-level runs
   * - eco2
     - 3aee081
     - cones against the routed netlist
     - not reported (run stopped)
     - not reported
     - +37.2, +5.1
     - -58.1 (``m_axis_res_tlast``)
     - equivalence passed; port timing moved, so the run was stopped
   * - eco3
     - not committed
     - new cells placed by the middle of each tapped start net
     -
     -
     - not run
     - -42.0 (``m_axis_res_tlast``)
     - dropped: still 42 ps
   * - eco4
     - not committed
     - a buffer on every tapped start net
     - 2,959 added at insertion
     -
     - not run
     - not measured
     - dropped: over the goal of 2,900 cells added
   * - eco5
     - not committed
     - buffers only on start nets within three gates of a port
     -
     -
     - not run
     - -19.1 (``m_axis_res_tready``)
     - the new path from ``m_axis_res_tready`` to the flags, far from the port, set its setup
   * - eco6
     - 0d5c0f9
     - and new flops placed by their inputs
     - see below
     - see below
     - see below
     - -8.3 (``m_axis_res_tlast``)
     - record run ``eco6`` below

eco1: the cones came from release 1.0's synthesized netlist
-----------------------------------------------------------

``scripts/eco_cones.py`` matched the patched netlist's nets to nets of release 1.0's synthesized netlist, and the insertion connected the new cells to the routed database's nets of those names. Sign-off's ``frozen``, ``slack``, ``electrical`` and ``clocks`` checks passed on the first layout (after the except list was completed), with setup +3.4 ps at SS on a path from ``u_axil.op_word[2]`` through the new read path to ``u_axil.response_data[1]`` and hold +5.1 ps at FF. The whole sign-off then failed on the function::

    FAIL  equiv        5 of 6 items passed, 547 s
            fail registers: 68 of 12230 registers' next states differ from the synthesised netlist: u_axil.ray_failed_count[0], ...
    ERROR ir           0 of 1 items passed, 652 s
            error run: the workload test=workload fails on the final netlist: ... RAY_FLAGS clear: write of da0decd5 to 00028: expected OKAY, seen DECERR

The 68 registers are exactly the 34 new and the 34 changed ones. A simulation of both netlists' next-state functions of those registers (a scratch script, not committed) found that all had the same inputs and differed in a few patterns each; on the flag ``u_out.ray_failed`` the third input of the new ``AND4`` reached the core reset through four inverters and a buffer in the routed netlist, against one inverter in the synthesized one. Repair in release 1.0's layout had rewritten that logic (an inverter chain ``rebuffer3439`` to ``rebuffer3441`` ahead of ``_090829_``), so the net ``_023437_`` of the routed database is the complement of the synthesized net of that name, and its loads were rewritten to match. A routed database is only described by its own netlist.

Also failed on the first trial and fixed before eco2: the goal of at most 900 cells added (the plan's first estimate of 450 did not count the read multiplexer that synthesis restructures once a word is added to the map), and the frozen check's except list, which lacked the two flag flops and the 1,109 removed start cells. The list is now written from the insertion stage's report by ``make eco-except`` and compared with it by ``make eco-except-check``.

eco2: cones against the routed netlist
--------------------------------------

With release 1.0's routed netlist as the start side, the cones are 1,307 cells (34 flops) and 1,084 start cells are removed. A scratch simulation of the 68 registers' next-state functions on 32,768 patterns found no difference, and sign-off's equivalence check passed (6 of 6). Sign-off's setup was back at +37.2 ps and hold +5.1 ps at FF. The changed block's timing models, compared port by port with those of release 1.0 (``make eco-model-moves``), showed the result port slower by up to 58.1 ps at SS::

    MODEL MOVES ss: 224 ports; largest setup move -58.09 ps (m_axis_res_tlast), largest hold move +58.37 ps (m_axis_res_tlast); 15 moves over 1 ps
      m_axis_res_tdata[60] setup -58.01
      m_axis_res_tdata[62] setup -57.40
      m_axis_res_tready setup -14.90

The new flag logic taps ``u_out.port_last``, ``u_out.port_data[60]`` and ``[62]``, whose ``SDFHx1`` flip-flops also drive the port, and the gate behind ``m_axis_res_tready``. The new gates had been placed by the mean of their neighbours, which put them and the flag flops well away from the port's cells. A top closed on release 1.0's models could miss on those ports, so the run was stopped.

eco3 to eco6: keeping the port's timing
---------------------------------------

Placing each new gate at the middle of the start nets that it taps (eco3) left 42.0 ps. On that layout the net of ``port_last`` carried 5.86 fF against 1.28 fF in release 1.0, and the path from ``port_last`` to ``m_axis_res_tlast`` arrived 43.4 ps later at SS (442.2 against 398.8 ps, in a separate OpenROAD session on the views' SPEF). A buffer at the driver of every tapped start net (eco4) would have added 1,633 buffers, mostly on the read multiplexer's inputs, and 2,959 cells in all, over the goal. Buffers only where a tapped start net lies within three gates of a port (eco5: five nets) brought the outputs to within 8.6 ps, but ``m_axis_res_tready`` lost 19.1 ps of setup: the new flags were placed between their gates and the counters, and the path from the port to them was the input's worst. Placing a new flop by its inputs alone (eco6), so that the flags sit by the result port and cross to the counters in a cycle of their own, took the largest move to 8.3 ps:

::

    MODEL MOVES ss: 224 ports; largest setup move -8.27 ps (m_axis_res_tlast), largest hold move +7.32 ps (m_axis_res_tlast); 14 moves over 1 ps
    MODEL MOVES tt: 224 ports; largest setup move -5.07 ps (m_axis_res_tlast), largest hold move +5.26 ps (m_axis_res_tlast); 13 moves over 1 ps
    MODEL MOVES ff: 224 ports; largest setup move -4.11 ps (m_axis_res_tlast), largest hold move +3.32 ps (m_axis_res_tlast); 9 moves over 1 ps

eco6: the layout of release 1.1
-------------------------------

ECO stages (``build/flow/logs/asap7/harissa_bde/ray_flags``)::

    [INFO FLW-0968] 5 start nets tapped through a buffer at their driver.
    [INFO FLW-0963] 1307 cells of the patched netlist added (34 flops), 5 tap buffers, 1084 start cells removed.
    [INFO FLW-0980] Worst hold 1.80 and setup 35.32 in the time unit of the constraints, 36 slew and 0 capacitance misses.   (func round)
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO FLW-0980] Worst hold 4.80 and setup 4454.68 in the time unit of the constraints, 0 slew and 0 capacitance misses.   (shift round)
    [INFO RSZ-0032] Inserted 1 hold buffers.

Sign-off, run ``eco6``: ``signoff run signoff/harissa_bde_ray_flags.toml --record`` with ``-j 8``, at commit ea7f25c (the layout of 0d5c0f9 and its views), in 29 minutes. It wrote the configuration's 15 figures into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 182 s
    PASS  frozen       7 of 7 items passed, 314 s
    PASS  grid         11 of 11 items passed, 323 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  crossings    7 of 7 items passed, 335 s
    PASS  bench        11 of 11 items passed, 336 s
    PASS  electrical   13 of 13 items passed, 348 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  slack        45 of 45 items passed, 363 s
    PASS  corners      11 of 11 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  macros       15 of 15 items passed, 641 s
    PASS  constrained  19 of 19 items passed, 804 s
    PASS  clocks       13 of 13 items passed, 804 s
    PASS  exceptions   3 of 3 items passed, 804 s
    PASS  sdc          23 of 23 items passed, 804 s
    PASS  rtl          6 of 6 items passed, 884 s
    PASS  routing      6 of 6 items passed, 922 s
    PASS  power        4 of 4 items passed, 1143 s
    PASS  gatesim      14 of 14 items passed, 1225 s
    PASS  ir           4 of 4 items passed, 1400 s
    PASS  mutants      2 of 2 items passed, 1635 s
    PASS  drc          3 of 3 items passed, 1721 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 112 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS harissa_bde-ray_flags: 31 passed; not applicable: antenna, levels, record

Frozen check against release 1.0's routed database: 1,369 cells added (1,307 of the patched netlist, 5 tap buffers, 57 from repair and hold), 1,084 removed, 0 resized, 0 moved, 4,524 nets rerouted; ports, pins, pin order, outline and clock tree unchanged but for the 34 listed new sinks. The goals passed: 0 cells moved (at most 0), 1,369 cells added (at most 2,900).

Before and after, at the worst mode and corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs/009)
     - Release 1.1, ``eco6``
   * - Setup
     - +37.2 ps (func SS, ``axi_rst_n`` to ``s_axil_rvalid``)
     - +37.2 ps, the same path
   * - Hold
     - +2.3 ps (FF, ``u_cal_bank3.line[237]`` to its memory)
     - +5.1 ps (FF, ``u_axil.response[0]`` to ``u_axil.bresp_q[0]``)
   * - Cells placed
     - 84,031
     - 84,316
   * - Cell area
     - 12,741.3 µm²
     - 12,775.4 µm²
   * - Wire
     - 1.050 m
     - 1.063 m
   * - Power (TT, workload)
     - 171.0 mW
     - 171.1 mW
   * - Static drop, VDD
     - 2.20%
     - 2.20%

The hold target of 5 ps cost 30 hold buffers in the two rounds (29 in functional mode, 1 in shift mode) and 57 nets routed again (55 and 2); the insertion itself left hold at +1.80 ps on sign-off's extraction, below release 1.0's +2.3 ps, before the round. Mutants: 28 of 30 caught over the whole design and 20 of 20 in control, with the survivors 19 and 29 of release 1.0; no mutant of this draw fell in the new register's logic, which the unit bench's four planted faults (``make eco-unit-fails``) and the configuration's planted fault (``tests/faults/ray_flags_swap.patch``) cover instead.

Own checks on the layout of ``eco6`` (``make clock-report``, ``check-layout``, ``scan-shift``, ``xprop`` with the ECO's DEF and netlist, and ``make eco-check-views``)::

    PASS corner slow    insertion  269.8 ps (limit 350) skew  38.1 ps (limit 80) mean  249.6 ps
    PASS corner fast    insertion  174.6 ps (limit 350) skew  28.5 ps (limit 80) mean  158.1 ps
    PASS corner typical insertion  206.6 ps (limit 350) skew  30.3 ps (limit 80) mean  190.6 ps
    PASS slew at register clock pins  46.7 ps at the typical corner (limit 60) at u_axil.ray_failed_count[3]$_DFFE_PP_/CLK
    CLOCK PASS
    PASS scan chains        16 chains of 761 to 780 flops
    PASS SLVT share         8136 of 84193 cells (9.7%, limit 25%)
    LAYOUT CHECK PASS
    SCAN SHIFT PASS 16 chains, 1036 cycles
    XPROP PASS 400 cycles checked from 8 cycles after reset
    PASS MODEL SS: 224 ports compared, worst difference 1.14 ps (s_axil_awvalid hold), 0 over 2 ps or missing
    PASS MODEL TT: 224 ports compared, worst difference 0.62 ps (s_axil_wstrb[2] hold), 0 over 2 ps or missing
    PASS MODEL FF: 224 ports compared, worst difference 0.39 ps (m_axis_res_tdata[13] hold), 0 over 2 ps or missing

The abstract written from this layout is identical to release 1.0's, so the pins and obstructions did not change.
