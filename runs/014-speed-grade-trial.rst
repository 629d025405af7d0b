014 Speed grade trial: release 2.0 timed at 1 GHz
=================================================

Before any change for the 1 GHz grade, release 2.0's routed layout was timed with the 1 GHz constraints, and the RTL was synthesized at 1.000 ns to see what the start area does. The layout is release 2.0's (commit 396d81a) as ``make gds`` rebuilt it on this machine: its ``6_final.def`` has the SHA-256 515f5d7f1871e921a3c3… of runs/012 and runs/013.

Timing
------

``signoff run signoff/harissa_bde_1g.toml --only timing`` (configuration ``harissa_bde-1g``, 1.000 and 2.000 ns) on that layout:

::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        44 of 45 items passed
            fail setup/func/SS: -0.047984 ns (at least 0), u_bin.counts_scaled_held[1][17]$_DFFE_PP_/QN to u_loop_mul.g_mac[1].u_mac.stage_sum[34]$_DFFE_PP_/D; 46 of 29181 endpoints miss, by 0.761 ns in all
    PASS  corners      11 of 11 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  sdc          23 of 23 items passed
    PASS  exceptions   3 of 3 items passed
    figures: period_ns=1 setup_slack_ns=-0.047984 hold_slack_ns=0.006231 ...

Every miss is in functional mode at SS; shift mode and the other corners meet. The raw resets keep their bound of 1,111 ps, and the reset-to-valid gates meet it by 33.9 ps as at 900 MHz (``axi_rst_n`` to ``s_axil_rvalid``, 77 ps of 111 ps after the 1.0 ns output delay).

``make setup-causes`` times the same extraction again with ``scripts/setup_paths.tcl`` and sorts each failing endpoint's worst path with ``scripts/setup_causes.py``. A path is a port budget when it starts or ends at a port, a memory access when it passes through a macro, clock skew when the launch clock arrives more than 20 ps after the capture clock (less reconvergence pessimism) and that difference covers the miss, and a wire across the field when wires, buffers and inverters take a quarter of its delay and its ends lie 100 µm apart or more. The rest is logic depth.

::

    46 failing endpoints, -760.9 ps in all

    unit (end)   cause                  endpoints  worst ps  total ps   cells  wire ps repeat ps  skew ps  reach um
    u_loop_mul   logic depth                   22     -48.0    -410.8      21     12.4      57.9     15.7     114.9
    u_solver     logic depth                    2     -43.0     -75.3      27     21.6      22.5     26.6      81.1
    u_out        port budget                   15     -28.5    -204.0       8     14.8     154.0   -226.5      25.1
    u_loop_mul   clock lead or skew             6     -16.4     -70.2      21     26.2     142.4     21.8     108.3
    u_solver     clock lead or skew             1      -0.6      -0.6      26     22.6      22.5     26.6      83.6

    cause                  endpoints  worst ps
    port budget                   15     -28.5
    memory access                  0       0.0
    clock lead or skew             7     -16.4
    wire across the field          0       0.0
    logic depth                   24     -48.0

- Logic depth, 24 endpoints. The first stage of the loop pool's multiply-accumulates takes its operands from the fitting unit's held counts and derivatives (``u_bin.counts_scaled_held``, ``u_bin.derivative_queue``) through the operand select, the Booth recoding and the compressor tree: 18 to 23 cells and 790 to 870 ps of cell delay. The solver's update adder (``u_solver.g_update[2].sum_held``, 27 cells) and the loop's reciprocal (``u_loop_mul.u_recip.reciprocal``, 31 cells) are the other two. Wires take 3 to 27 ps. Of the 806 cells on the 46 paths, 184 are RVT and 179 LVT.
- Port budget, 15 endpoints. ``m_axis_res_tready`` arrives 610 ps after the mean clock arrival and enables the 64 data registers of the port through a tree of 7 to 9 cells, 150 ps of it buffers and inverters, since the registers were spread along the south edge up to 95 µm from the east-edge ports.
- Clock skew, 7 endpoints, the same multiply-accumulate and solver paths where the launching register is clocked 20 to 31 ps after the capturing one.
- No memory access and no wire across the field fails. The memory inputs keep over 400 ps at SS (runs/015).

Synthesis at 1.000 ns
---------------------

``make synth SYNTH_DIR=build/synth-1g SYNTH_SDC=constraints/func_1g.sdc`` on the RTL of release 2.0, then the floorplan of that netlist and the layout check's utilization judge on it:

.. list-table::
   :header-rows: 1

   * - Synthesis at
     - Cells
     - Cell area after synthesis (µm²)
     - Start cells (µm²)
     - Start utilization
   * - 1.111 ns (release 2.0)
     - 74,252
     - 10,895.7
     - 11,786.7
     - 51.94%
   * - 1.000 ns
     - 76,246
     - 11,060.5
     - 11,951.6
     - 52.67%, over the check's bound of 52.5%

::

    FAIL utilization        52.67% at the start: 11951.6 um2 of cells over 22693.2 um2 free (die 76622.7 less 53929.4 blocked), bound by nothing

With no stage added, the 1 GHz synthesis already takes the start cells 37.7 µm² past the frozen outline's bound (11,913.9 µm²). At 1.111 ns the room is 127.2 µm², 349 scan flops (``SDFHx1``, 0.3645 µm²).

Plan of fixes
-------------

- Synthesis keeps the 900 MHz constraints, and the layout is closed at 1 GHz: the flow reads ``constraints/func_1g.sdc`` from placement on, and repairs by Vt and size, which the start figure does not count. The failing paths are 4 to 5% of a cycle short and 45% of their cells are RVT or LVT.
- No pipeline stage is planned. None of the failing paths lies on a calibration bus or in the lane ahead of the products, and the shortest stage that would cut the worst path (the operand registers of the eight multiply-accumulates) costs about 800 flops against a room of 349. Stages stay the answer only if a path is still short after placement repair.
- The result stream's and AXI output registers are fixed beside their ports before placement (``flow/port_registers.tcl``), which shortens the ``tready`` enable tree and the port wires.
- The memory branches get repeaters (``flow/memory_lead.tcl``), for the clock slew at the gates.

Not checked here: hold at 1 GHz beyond sign-off's figure (+6.2 ps, unchanged, since no clock moved), and the shift mode's budgets, which do not depend on the core period.
