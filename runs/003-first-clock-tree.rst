003 First clock tree
====================

``make cts`` on the placement of run 002 (variant ``base``, 8 threads): the tree (``flow/cts.tcl``), the constraints read again behind it, and setup and hold repair at both corners (``flow/cts_repair.tcl``). Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). Insertion and skew are measured by ``make clock-report`` on the stage's DEF, with estimated parasitics; a sink's arrival is its late arrival, derates included.

First tree, with the cells the tree builder picks (RVT) and its own leaf slew aim of 38 ps:

::

    Latency 383.7 - 404.6 ps, skew 20.8 ps, largest slew at a register 38.2 ps
    Path depth 8 - 11, 1,174 buffers
    425 ps at u_lane.part_digit_negative[17] (behind the clock gate u_lane.u_part_gate)

The tree had eight buffer levels before the leaves, 41 to 56 ps each at SS, because the leaves drove 13 to 14 sinks at the sharp slew aim. It was then given SLVT buffers (BUFx4 to BUFx24), leaves of up to 32 sinks and a slew aim of 60 ps at SS, with ``-max_skew 40``. The tree then reached 235 to 268 ps in 7 to 8 levels. The tree builder treats the memories' clock pins as sinks of the register tree: at SS their late arrivals lay at 253 to 274 ps against 247 to 282 ps at the flops, so no disconnection was needed.

The AXI registers sit near their west port and got the clock at 124 ps mean against the core's 245 ps. A chain of eight BUFx2 SLVT cells ahead of the AXI clock mux brings the AXI tree to 242 ps. The first read of the constraints after the tree showed -270 ps of hold at the ports, from the input delays of the placement's constraints, which count from an ideal clock; with the constraints read again behind the tree (port budgets from the mean arrival) that went away.

.. list-table::
   :header-rows: 1

   * - Figure (clock report, estimated wires)
     - SS
     - TT
     - FF
   * - Insertion, latest sink (ps, limit 350)
     - 313.7
     - 252.1
     - 219.4
   * - Skew over 11,923 sinks (ps, limit 80)
     - 47.0
     - 45.4
     - 45.3
   * - Memory clock pins (ps)
     - 273.0 to 300.5
     - 215.3 to 241.3
     - 185.9 to 211.2
   * - Result port registers from the mean (ps)
     - +9.8
     - +11.9
     - +13.5
   * - AXI mean against core mean (ps)
     - 271.5 / 287.6
     - 200.2 / 226.9
     - 160.4 / 195.6

Clock slew at register clock pins: 46.9 ps at TT (limit 60). After repair the flow's own timing read +21 ps setup at SS, +5.5 ps hold, TNS 0, with 1,685 hold buffers. The result port registers came out within 14 ps of the mean at every corner, so no early trunk tap was needed for the port budget. The plan's own trunk was not built. ``make clock-report-fails`` runs the same report with a skew limit of 10 ps and passes only if it fails.
