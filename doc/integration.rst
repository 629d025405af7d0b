Harissa-BDE integration notes
=============================

Harissa-BDE is delivered as one hard block, ``harissa_bde``, in ASAP7 at 900 MHz. The chip carries eight of them, one for each 512-pixel detector module. Each block contains its own receive PHY (``serdes_rx_phy``, instance ``u_phy``), sixteen ``fakeram7_256x256`` and six ``fakeram_256x64`` memories. It takes its counts through the PHY's serial lane and its configuration through AXI4-Lite, and gives its results on AXI4-Stream. What is seen at the ports and registers is specified in ``doc/interface.rst``, and the derivations behind the figures here are in the plan.

These notes belong to release 1.0 (commit b8359fb), signed off by run ``rel2`` (runs/009), which repeated the figures of the design of record, run ``rel1`` (runs/008, commit d735b17), and to release 1.1, which adds the ``RAY_FLAGS`` register by an ECO on release 1.0's routed database (see Release 1.1 below, and runs/010 and runs/011). All figures below come from run ``rel1`` unless another source is named; what release 1.1 changes is in its own section. Release 2.0, a new layout of the block in which every memory is clocked through a clock gate of its own, has its own section below; its figures come from run ``rec2`` (runs/012).

Outline
-------

The block is a rectangle of 309.474 x 247.590 µm (76,622.7 µm²), fixed at RTL freeze in ``flow/outline.mk``. Coordinates here are in µm from its south-west corner. The standard-cell rows stop one row (0.27 µm) inside the south and north edges.

- The PHY, 40 x 60 µm, stands at the origin in R0 and abuts the block's west and south edges, so it fills the south-west corner. Its reference clock and serial pair enter through the south edge under it, on short straight M5 wires to pins that stand back 3 µm inside the PHY.
- Inside the block, no standard cell and no part of the core grid lies in the PHY or within 8 µm of its north and east sides, a keep-out to x = 48 µm and y = 68 µm, except the M8 straps that feed the PHY's own supply pins (see Keep-out under Power).
- The calibration field, two rows of eight memories, lies flush with the west, north and east edges above y = 79.3 µm. The logic band with the six other memories lies below it.

The block's signals use M2 to M7 (M1 inside the cells) and nothing above M7. M8 and M9 carry its VDD and VSS grid: M8 straps 1.8 µm wide every 6 µm on each rail across the block, of which only those that feed the PHY enter its keep-out, and M9 straps 1.8 µm wide every 20 µm on each rail from x = 49 µm east. The PHY has obstructions on M1 to M7 over its outline and its analog supply pins on M9.

- The top routes no signal over the block, on any layer.
- The top brings VDD and VSS to the bump sites on the block's M9 straps, and VDDA and VSSA to the PHY's M9 pins (see Power).
- Every signal port lies on an edge of the block, so the top reaches it from outside the outline.

Ports
-----

Positions are pin centres from the routed DEF of runs/008: y along the west and east edges, x along the south edge. A bus takes consecutive tracks with bit 0 lowest. The LEF is the reference. The budgets count from the mean clock arrival at the block's registers of that clock (see Clocks), with minimum delays of 0. The hand-off SDC gives them as delays from the clock port (see Port delays in the hand-off SDC). The block was timed with ``BUFx2_ASAP7_75t_R`` driving every data input, ``BUFx4_ASAP7_75t_R`` driving the clock ports and 10 fF on every output, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 20 22 6 10 16 14 12

   * - Port
     - Side, layer, position (µm)
     - Dir
     - Clock
     - func: input, output delay
     - shift: input, output delay
     - Reset
   * - ``core_clk``
     - south, M5, x = 46.0
     - in
     - ``core_clk``
     - clock, 1,111 ps
     - ``scan_clk``, 10,000 ps
     -
   * - ``core_rst_n``
     - south, M5, x = 44.0
     - in
     - asynchronous
     - bounded to 1,111 ps, no hold
     - held at 1
     -
   * - ``axi_clk``
     - west, M4, y = 68.1
     - in
     - ``axi_clk``
     - clock, 2,222 ps
     - not used
     -
   * - ``axi_rst_n``
     - west, M4, y = 68.2
     - in
     - asynchronous
     - bounded to 1,111 ps, no hold
     - held at 1
     -
   * - ``s_axil_awaddr[17:0]``, ``awvalid``; ``awready``
     - west, M4, y = 68.5 to 72.2
     - in; out
     - ``axi_clk``
     - 1,000 ps, 1,000 ps
     - 2,500 ps, 2,500 ps
     - ``axi_rst_n``
   * - ``s_axil_wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``; ``wready``
     - west, M4, y = 72.3 to 79.2; ``wvalid`` M6, y = 79.4
     - in; out
     - ``axi_clk``
     - 1,000 ps, 1,000 ps
     - 2,500 ps, 2,500 ps
     - ``axi_rst_n``
   * - ``s_axil_bready``; ``bresp[1:0]``, ``bvalid``
     - west, M6, y = 79.7 to 80.5
     - in; out
     - ``axi_clk``
     - 1,000 ps, 1,000 ps
     - 2,500 ps, 2,500 ps
     - ``axi_rst_n``
   * - ``s_axil_araddr[17:0]``, ``arvalid``; ``arready``
     - west, M6, y = 80.7 to 86.4
     - in; out
     - ``axi_clk``
     - 1,000 ps, 1,000 ps
     - 2,500 ps, 2,500 ps
     - ``axi_rst_n``
   * - ``s_axil_rready``; ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``
     - west, M6, y = 86.6 to 97.1
     - in; out
     - ``axi_clk``
     - 1,000 ps, 1,000 ps
     - 2,500 ps, 2,500 ps
     - ``axi_rst_n``
   * - ``m_axis_res_tvalid``, ``tlast``; ``tready``
     - east, M4, y = 4.04, 4.24; 4.43
     - out; in
     - ``core_clk``
     - 610 ps, 610 ps
     - 2,500 ps, 2,500 ps
     - ``core_rst_n``
   * - ``m_axis_res_tdata[63:0]``
     - east, M4, y = 4.62 to 16.72
     - out
     - ``core_clk``
     - 610 ps
     - 2,500 ps
     - ``core_rst_n``
   * - ``scan_mode``
     - south, M5, x = 50.0
     - in
     - static
     - held at 0
     - 2,500 ps
     -
   * - ``scan_en``
     - south, M5, x = 52.0
     - in
     - static
     - held at 0
     - held at 1
     -
   * - ``scan_in[15:0]``
     - south, M5, x = 62.9 to 300.5, about 15.8 µm apart
     - in
     - ``core_clk``; ``scan_clk``
     - 278 ps
     - 2,500 ps
     -
   * - ``scan_out[15:0]``
     - south, M5, about 2 µm east of ``scan_in`` of the same chain
     - out
     - ``core_clk``; ``scan_clk``
     - 278 ps, held low
     - 2,500 ps
     -
   * - ``phy_refclk``, ``phy_rxp``, ``phy_rxn``
     - south, M5, x = 15.996, 19.980 and 24.012, each joined by a straight 3.012 µm M5 wire to the PHY pin that stands back 3 µm from the edge above it; ``rxp`` and ``rxn`` are mirrored about x = 21.996
     - in
     - analog
     - not timed
     - not timed
     - link reset (in the PHY)
   * - ``VDD``, ``VSS``
     - M9 straps, bump sites (see Power)
     - inout
     -
     -
     -
     -
   * - ``VDDA``, ``VSSA``
     - M9 over the PHY, x = 7.6 to 9.2 and 30.8 to 32.4, y = 0 to 60
     - inout
     -
     -
     -
     -

Each ready and valid output is forced low directly by the raw reset of its domain. From the reset port the block takes at most 111 ps to the AXI ready and valid outputs and 501 ps to ``m_axis_res_tvalid``, so that with the interface's output delay the drop reaches the far side within one core period. Data outputs are not forced by the raw reset and are qualified by their valid. The scan outputs are the AND of each chain's last flip-flop with ``scan_mode``, so they stay low in functional mode.

The three PHY ports pass straight to the PHY's pins, with no buffer on their nets.

Clocks
------

``core_clk`` enters on the south edge at x = 46.0 µm, beside the PHY at the south-west corner. It clocks the engine, every register and every memory.

The block's port budgets count from the mean clock arrival at its registers, not from the clock port. The top must therefore balance its clock tree to the block's insertion, so that the registers at the far end of the AXI and result interfaces are clocked at the same time as the block's own. Counted from the clock port instead, the result outputs would not meet their 610 ps (plan, Result port budget). The insertion at each corner:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, mean arrival at the registers (sign-off ``clocks``)
     - 239.2
     - 183.8
     - 154.8
   * - ``axi_clk``, mean arrival at the registers (sign-off ``clocks``)
     - 251.8
     - 187.5
     - 151.7
   * - ``core_clk``, latest sink (``make clock-report``)
     - 285.4
     - 218.8
     - 183.4
   * - ``core_clk``, skew over all sinks (``make clock-report``)
     - 60.2
     - 50.3
     - 45.3

The figures are those of release 5.0 (run ``rec6``, runs/024). The skew over all sinks includes the memories, which are clocked 13.5 to 34.5 ps ahead of their registers; among the registers alone it is 37.3, 34.0 and 33.3 ps. The mean arrivals are taken midway between the early and the late arrival of each register, over the registers alone. The latest sink and the skew are late arrivals with derates included, over every core-clock sink and the memories' clock pins.

``axi_clk`` runs at 450 MHz and is divided from ``core_clk`` outside the block, with its rising edges on every second core edge. It enters on the west edge at y = 68.1 µm. The core and AXI domains exchange every access through timed paths without synchronizers. The block was signed off with up to 30 ps of skew between the two clock ports, in either direction, added as uncertainty to every path between the domains (65 ps for setup, 40 ps for hold, in ``constraints/func.sdc``). The top must hold the two ports within 30 ps of each other at every corner. Inside the block a delay chain matches the AXI tree to the core tree at the fast corner, where hold is timed, so the AXI registers are clocked 12.6 ps after the core's at SS and 3.1 ps before them at FF (run ``rec6``, plan, Clock tree).

The block's hold margin at the fast corner is +5.6 ps, the worst hold slack at the sign-off of release 5.0 (run ``rec6``), in both modes, from ``u_count.macro_we[1]`` to ``we_in`` of its memory ``u_count.u_sram_b0h1``. Sign-off drove ``core_clk`` with a ``BUFx4_ASAP7_75t_R`` (``set_driving_cell`` in the constraints, with no transition at the driver's own input), which puts a rising transition of 9.5 ps on the port at FF (10.2 ps on the late side) into the port's wire and the first tree buffer. The margin holds for that transition. On release 1.0's layout it did not depend on a slower one: in a separate OpenROAD session at FF on that layout, parasitics and constraints, which gives the same +2.3 ps, the worst hold stayed at +2.28 ps with the port's transition set to 20, 40, 60 and 80 ps in place of the driver, because launch and capture share the clock path down to ``clkbuf_4_1_0_core_clk`` and the common path pessimism removal gives its delay back. The paths between the core and AXI domains only gained (+5.1 to +9.9 ps at their worst), with ``axi_clk`` left on its ``BUFx4_ASAP7_75t_R``.

A flat top can read the block's internal hold a few ps worse than the block alone, since its own clock edge, extraction and derates act on the block's clock tree and paths. Differences of 4 to 6 ps have been seen in flat timing of similar designs, which is about this block's +5.6 ps. The top must therefore time the block flat at FF, with the routed netlist and the SPEF of the hand-off views, and repair any hold miss it finds there. The timing models cannot show such a miss, because the paths inside the block are not in them.

The PHY recovers ``phy_rx_clk`` (62.5 MHz) from its 125 MHz reference clock inside the block. It is asynchronous to both other clocks, and every crossing is synchronized inside, so it asks nothing of the top beyond a running ``phy_refclk``.

In shift mode the tester clocks every chain through the ``core_clk`` port at 100 MHz (``scan_clk``, 10 ns). With ``scan_mode`` at 1 the AXI and receiver domains run on it too, so ``axi_clk`` is not used while shifting.

Power
-----

VDD and VSS are the block's M9 straps, and the top feeds them at bump sites on every other strap of each rail: 40 µm apart in x, in six rows 40 µm apart at y = 20 to 220 µm. The VDD sites are at x = 59 to 299 µm and the VSS sites at x = 49 to 289 µm, 42 sites on each rail, each a 1.8 x 1.8 µm square on its strap, all east of the PHY's keep-out. The same list stands in the sign-off configuration (``signoff/block.toml``, ``[power]``), copied from the flow's pin stage, and the layout check fails where the two lists differ or a site leaves its rail's strap.

Fed at those sites, the block's static drop at 0.70 V in run ``ko1`` (runs/022) is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Left of the specification's 3% for the levels above
   * - VDD
     - 2.22% (15.5 mV), at the PHY
     - 0.78% (5.5 mV)
   * - VSS
     - 1.56% (10.9 mV), at the PHY
     - 1.44% (10.1 mV)

The drop was analysed with the workload's power at TT, 117.9 mW (sign-off ``power`` and ``ir`` of run ``rec6``), about 168 mA on each rail. That figure counts the memories and the PHY twice, with their Liberty power (6.1 mW) and again with their stated power (95.0 mW), so the drops above are upper bounds. With the stated power alone the block draws 111.8 mW, about 160 mA (plan, Power).

The PHY's analog pair, ``VDDA`` and ``VSSA``, are block pins drawn on the PHY's own M9 pins over its outline (positions in the port table). They join nothing else in the block, and the block's M9 straps start at x = 48.1 µm, east of the PHY's keep-out. The top feeds them from their own M9 feeds, isolated from VDD and VSS. The PHY draws 3 mW from VDD, which the figures above include twice (6.0 mW, see above), and 8 mW from its own pair, which they do not.

Keep-out
~~~~~~~~

No standard cell and no part of the core grid lies in the PHY or within 8 µm of its north and east sides (to x = 48 µm and y = 68 µm), with one deviation. The PHY's own VDD and VSS pins are M7 straps inside its outline, under its M1 to M7 obstructions, so the grid can reach them only from M8, and the M8 straps that do so cross the keep-out's east strip (x = 40 to 48 µm) to join the rest of the grid. They are the straps below, each 1.8 µm wide and running from x = 0 to the block's east edge, with their vias onto the PHY's pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - M8 straps that cross the PHY and its keep-out
     - Vias onto the PHY's M7 pins
   * - VDD
     - 10, centred at y = 5.27 to 59.27 µm, 6 µm apart
     - 40, on the pins at x = 2.24, 12.22, 22.21 and 32.26 µm (each 0.544 µm wide)
   * - VSS
     - 10, centred at y = 2.27 to 56.27 µm, 6 µm apart
     - 40, on the pins at x = 7.23, 17.22, 27.20 and 37.25 µm

No other supply shape, on any layer from M1 to M9, lies in the PHY or its keep-out. The M1 to M7 grid stops at the keep-out's edge, the three M8 straps above the PHY (centred at y = 62.27 to 68.27 µm) start at x = 48 µm, and the first M9 strap starts at x = 48.1 µm. The layout check's ``keep-out grid`` judge allows exactly the straps and vias in the table and fails on any other shape in the PHY or its keep-out, on M8 and M9 too.

Resets and modes
----------------

``core_rst_n`` and ``axi_rst_n`` are active low. Each may be asserted asynchronously and alone, and is released through a two-stage synchronizer and a registered tree in its own domain, so the top needs no synchronizer of its own. A reset of one domain alone never makes the hand-over between the domains issue an access. In short (``doc/interface.rst``, Resets, has the full table):

- ``core_rst_n`` alone clears every core register, the engine, the result stream and the count buffers' state, and resets the link through ``link_run``. The calibration store and the AXI slave keep their state. Which AXI accesses complete with SLVERR around the reset is given in the interface description (Resets). After the release the previous-result store is cleared by a sweep of 256 core cycles, and no view starts before it ends.
- ``axi_rst_n`` alone clears the AXI slave. The core registers, the engine and the link keep running.
- The link reset (``PHY_CTRL.link_run`` at 0) holds the PHY's ``link_rst_n`` low and resets the receiver. Full count buffers are still processed. ``PHY_CFG`` can be written only while the link is held in reset. The receiver's reset acts on the PHY's ``rx_clk``, which runs from ``phy_refclk``, so the reference clock must run for it to take effect.

Each reset must be held low across at least two rising edges of its own clock while that clock runs (``doc/interface.rst``, Shortest reset). A shorter reset is outside the specification: the ports' ready and valid stay low while it lasts, but a held response or stream beat can show again after it.

The modes are ``func`` and ``shift`` (``constraints/func.sdc``, ``constraints/shift.sdc``). In ``func`` both ``scan_mode`` and ``scan_en`` must be 0.

The block has 16 scan chains of 761 to 762 flip-flops, every flip-flop but the six of the three reset synchronizers. Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, in the i-th of 16 equal parts of the south edge east of ``scan_en``, and is stitched west to east. For shifting, the tester holds ``scan_mode`` and ``scan_en`` at 1 and both resets released, and clocks the chains through ``core_clk`` at 100 MHz with 2.5 ns of input and output delay on every port. ``scan_mode`` at 1 also opens every clock gate. The PHY is not scanned.

Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/views``. The LEF and the three Liberty files are also committed under ``views/``, and sign-off compares them with the ones it rebuilds. Those committed now are release 4.0's, which serve both speed grades; the abstract is byte-identical to releases 1.0, 2.0 and 3.0. Release 1.1's were in ``views/ray_flags/`` at commit c52a0a5.

- ``harissa_bde.lef``: every pin on its drawn layer and side, obstructions on M1 to M7 with a clearance of two tracks round each pin, and the M8 and M9 supply straps with the VDD and VSS bump sites (``CLASS BUMP``) and the PHY's VDDA and VSSA feeds.
- ``harissa_bde_ss.lib``, ``_tt.lib``, ``_ff.lib``: timing models written one corner a session from the functional SDC without ``set_driving_cell``, so that the top's own drivers time the inputs. The arcs are written without the block's 5% derates, so the top must apply the same early and late cell derates to the block's instance. Without them the outputs read better than the flat block: in setup by up to 24.0 ps at SS (``s_axil_rdata[29]``, the result outputs 18.1 to 19.2 ps), 16.5 ps at TT and 12.7 ps at FF, and in hold by up to 21.1, 15.3 and 12.1 ps. The inputs do not move, since the models' setup and hold checks are not cell delays. These figures are from the committed views of release 1.0, which equal those that ``make views`` builds from the layout of run ``rel2``, each in the test top of ``make check-views`` with the derate on the block's instance set to 1.0, against the flat routed block. The models cover functional mode only, in which ``scan_en`` is held at 0, so the paths from ``scan_in`` are cut in them (and in the flat timing that checks them).
- ``harissa_bde.v`` and ``harissa_bde_physical.v``: the routed netlist without and with fill, tap and decap cells.
- ``harissa_bde_ss.spef``, ``_tt.spef``, ``_ff.spef``: the kit's extraction rules hold one model, so the three are the same extraction, as at sign-off.
- ``harissa_bde_MODE_CORNER.sdc``, one for each mode (``func``, ``shift``) at each corner (``ss``, ``tt``, ``ff``), for example ``harissa_bde_func_ss.sdc``, and ``harissa_bde_MODE_1g_CORNER.sdc`` for the 1 GHz grade: the constraints of that grade and mode as signed off, with every port delay given as a number from the clock port for that corner's clock tree. They source nothing, so a top can read them without the sign-off command (see Port delays in the hand-off SDC below). Each file states in comments the reference register and the arrivals that its delays include.
- ``harissa_bde.gds``: the merged, filled layout, with the memories and the PHY as empty cells named as in their LEFs, for the top to fill with their layouts.

``make check-views`` reads each corner's model into a test top under the block's port constraints of each grade and compares every port's worst setup and hold slack with those of the flat routed block at that corner, within 2 ps. ``make check-views-fails`` makes one arc 3 ps slower in a copy of the slow model and passes only if the check then fails on that port alone.

Port delays in the hand-off SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signed-off constraints give each port budget from the mean clock arrival at the block's registers, through the sign-off command's SDC helper. At each corner the helper picks the register whose clock arrival, taken midway between its early and late arrival, lies nearest the mean over the registers of that clock, and names its clock pin as the ``-reference_pin`` of each port delay. The timer then counts an input or output delay from that pin's late arrival for setup and from its early arrival for hold. The hand-off SDC writes that arrival into the numbers, so that each delay counts from the clock port:

.. list-table::
   :header-rows: 1

   * - Delay
     - ``-min``
     - ``-max``
   * - input
     - minimum budget plus the early arrival
     - budget plus the late arrival
   * - output
     - minimum budget less the early arrival
     - budget less the late arrival

The reset bound (``set_max_delay 1111 -ignore_clock_latency`` from ``core_rst_n`` and ``axi_rst_n``) needs one more line for each group of outputs that it reaches. Because the bound ignores clock latency, the timer leaves the reference arrival out of the output delay on those paths, while the plain delay now carries it. The hand-off SDC therefore bounds the paths to the AXI and result outputs by 1,111 ps less the late arrival of their clock, which keeps the 111 ps that the signed-off constraints leave on the AXI side. Input delays need no such line, because the timer keeps the arrival in an input delay under the same kind of bound. The rest of each file is as signed off.

The late arrival at SS is 84 to 111 ps later than at FF, and an SDC holds one minimum and one maximum for each port, so each mode has one file per corner. A virtual clock with ``set_clock_latency`` was not used instead. The uncertainties and exceptions name the real clocks, and the timer takes an ideal capture clock's early latency for setup, whereas with a reference pin the late arrival counts for setup at inputs and outputs alike.

The arrivals below were measured on release 1.0's routed layout (run ``rel2``), which release 1.1 rebuilds unchanged before its ECO, with the views' extracted parasitics. They hold for that clock tree only. ``make views`` measures them again on every layout. On release 2.0's layout (run ``rec2``) the reference arrivals are: ``axi_clk`` 270.662 ps mean (251.244 early, 290.078 late) at SS, 201.697 (187.847, 215.573) at TT and 163.054 (152.249, 173.856) at FF; ``core_clk`` 240.613 (221.386, 259.842), 186.153 (172.297, 200.007) and 158.039 (145.672, 170.404); ``scan_clk`` 240.478 (221.516, 259.436), 185.969 (172.105, 199.830) and 157.813 (145.488, 170.135). The ECO layout of release 1.1 was not measured. The table below is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock (mode)
     - Mean (ps)
     - Early (ps)
     - Late (ps)
     - Reference register
   * - SS
     - ``axi_clk`` (func)
     - 258.370
     - 239.296
     - 277.444
     - ``u_axil.rdata_q[27]``
   * - SS
     - ``core_clk`` (func)
     - 231.369
     - 213.603
     - 249.134
     - ``u_lane.u_exp.fraction_two[3]``
   * - SS
     - ``scan_clk`` (shift)
     - 231.393
     - 214.916
     - 247.867
     - ``u_lane.basis_value[8]``
   * - TT
     - ``axi_clk`` (func)
     - 192.510
     - 178.943
     - 206.076
     - ``u_axil.w_data[29]``
   * - TT
     - ``core_clk`` (func)
     - 179.902
     - 166.651
     - 193.152
     - ``u_loop_mul.u_recip.reciprocal[14]``
   * - TT
     - ``scan_clk`` (shift)
     - 179.875
     - 166.074
     - 193.673
     - ``u_seq.counts[1][43]``
   * - FF
     - ``axi_clk`` (func)
     - 155.657
     - 145.100
     - 166.213
     - ``u_axil.rdata_q[19]``
   * - FF
     - ``core_clk`` (func)
     - 152.994
     - 141.772
     - 164.217
     - ``u_seq.pairs_started[12]``
   * - FF
     - ``scan_clk`` (shift)
     - 152.933
     - 141.724
     - 164.140
     - ``u_out.buffer_entry[0][59]``

At SS in functional mode on that layout, for example, the AXI inputs get ``-min 239.296 -max 1277.444``, the AXI outputs ``-min -239.296 -max 722.556``, the result stream's inputs ``-min 213.603 -max 859.134`` and its outputs ``-min -213.603 -max 360.866``, and the reset bound becomes 833.556 ps at the AXI outputs and 861.866 ps at the result outputs.

``make check-handoff-sdc`` times the routed block at each corner in both modes, once under the signed-off SDC and once under the hand-off SDC, each in a session of its own, and compares every port's worst setup and hold slack within 0.1 ps. It also fails on a hand-off SDC that sources a file. On release 1.0's layout all 222 ports agreed within 0.001 ps in all six cases. On release 2.0's layout (run ``rec2``) all 222 ports agreed within 0.001 ps in all six cases. ``make check-handoff-sdc-fails`` makes the setup output delay of ``s_axil_rdata[3]`` 0.5 ps larger in a copy of the slow functional SDC and passes only if the check then fails on that port alone, and fails again on a copy that sources the helper.

Release 1.1
-----------

Release 1.1 adds one register, ``RAY_FLAGS`` at 0x00028 (ports and registers, Address map), made as a functional ECO on the routed database of release 1.0 (plan, ECO: RAY_FLAGS). For the top:

- Nothing changes at the pins. The abstract of release 1.1 (``views/ray_flags/harissa_bde.lef`` at commit c52a0a5) is identical to that of release 1.0 (``views/harissa_bde.lef``), byte for byte: the same outline, pins, layers, obstructions, supply straps and bump sites. Every start cell stayed in its place (sign-off's ``frozen`` check, 0 cells moved), and the ports, their budgets and both modes' constraints are those of release 1.0.
- The register map gains ``RAY_FLAGS``. Every other register and every port behave as in release 1.0.
- The scan chains keep their ports and order; the 34 new flip-flops joined chains beside their nearest flip-flops, so the 16 chains hold 761 to 780 flip-flops (``make check-layout``, ``make scan-shift`` on the layout of run ``eco6``).
- The hold margin at FF is +5.1 ps, against +2.3 ps in release 1.0, from ``u_axil.response[0]`` to ``u_axil.bresp_q[0]``, with ``core_clk`` driven as for release 1.0 (``BUFx4_ASAP7_75t_R``, see Clocks). The ECO's rounds repaired hold to 5 ps on sign-off's own extraction. The advice to time the block flat at FF stands.
- Clock insertion and skew moved by under 1.3 ps at every corner (269.8 and 38.1 ps at SS, 206.6 and 30.3 at TT, 174.6 and 28.5 at FF, ``make clock-report`` on run ``eco6``).

The timing models of release 1.1 are ``views/ray_flags/harissa_bde_ss.lib``, ``_tt.lib`` and ``_ff.lib`` at commit c52a0a5. There, ``make eco-model-moves`` compares each port's worst setup and hold slack in the test top of the timing model check between the two releases' models. The largest moves are at the result port, whose flags the new register samples (run ``eco6``, runs/010):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest setup move
     - Largest hold move
     - Ports moved by more than 1 ps
   * - SS
     - -8.3 ps, ``m_axis_res_tlast``
     - +7.3 ps, ``m_axis_res_tlast``
     - 14
   * - TT
     - -5.1 ps, ``m_axis_res_tlast``
     - +5.3 ps, ``m_axis_res_tlast``
     - 13
   * - FF
     - -4.1 ps, ``m_axis_res_tlast``
     - +3.3 ps, ``m_axis_res_tlast``
     - 9

A negative setup move is less slack, a later output; the outputs ``m_axis_res_tdata[60]``, ``[62]`` and ``[38]``, ``m_axis_res_tvalid`` and the input ``core_rst_n`` moved by 1 to 6.4 ps at SS, and the hold check of ``m_axis_res_tready`` by -1.9 ps at FF. Every other port moved by less than 1.2 ps. A top that closed on release 1.0's models with less than these margins at those ports must time again with release 1.1's.

Release 2.0
-----------

Release 2.0 is a new layout of the block from a new synthesis, made mainly to cut power (plan, Revision 2.0). Its RTL carries release 1.1's ``RAY_FLAGS``, so the register map and every port behave as in release 1.1. Each memory is clocked through a clock gate of its own, enabled by the memory's registered request, so that it is clocked only on its accesses. In release 1.0 the memories' clock power was 53.2 mW of the block's 76.0 mW of Liberty power, although each memory is accessed in about 1% of cycles or less. The outline stays as frozen. Its sign-off is pending, and every figure below will come from its signed-off layout.

- Pins. Nothing is expected to change at the pins. The abstract is byte-identical to release 1.0's, which release 1.1's equals too.
- Timing models. Each port's setup and hold slack in the model check's test top moved, with release 2.0's models against release 1.1's, by up to 143 ps at SS and 79 ps at FF (``scripts/model_moves.py``). The largest moves are at the result port (143 ps at ``m_axis_res_tdata``, whose clock-to-output arc at SS is 467 ps against 328 ps in release 1.1 at the same load and clock slew), at the AXI inputs (135 ps at ``s_axil_wvalid``, 83 ps at ``s_axil_wstrb``) and at ``core_rst_n`` (85 ps); the AXI outputs moved by up to 45 ps. The block is a new synthesis and layout, and every port still meets its budget in the flat block (the least setup slack at a result output is 164 ps at SS); the cause of the longer result-port arcs was not traced. A top that closed on release 1.1's models with less margin than these moves must time again with release 2.0's. The models are again written without the block's 5% derates, so the top applies them to the block's instance as for release 1.0 (see Hand-off views).
- Clocks. Over every core-clock sink, insertion and skew are 278.9 and 58.8 ps at SS, 221.0 and 56.7 ps at TT and 189.8 and 56.6 ps at FF, the registers alone spanning 39.3, 40.2 and 42.8 ps; the mean register arrivals are in the table of reference arrivals above (``make clock-report``, run ``rec2``). The memory clock pins arrive 5 to 38 ps ahead of the registers that drive their inputs. The port delays of the hand-off SDC follow from the same arrivals (see Port delays in the hand-off SDC).
- Hold. The hold margin at FF is +6.2 ps, against +5.1 ps in release 1.1, for a rising transition on ``core_clk`` of 9.4 ps at FF (10.1 ps on the late side) from the ``BUFx4_ASAP7_75t_R`` that drives the port in sign-off (see Clocks). The advice to time the block flat at FF stands.
- Power. Sign-off's power on the workload at TT is 117.78 mW, against 171.1 mW in release 1.1 and a goal of at most 125 mW, counted as for release 1.0 (111.6 mW with the memories and the PHY at their stated power alone). The static drop at the same bump sites is 2.01% on VDD and 1.82% on VSS.
- Scan. The chains keep their ports. Their members and ends are fixed at placement, and after the clock tree the flip-flops of each chain are reordered by clock leaf, so the chain order must be read from release 2.0's routed netlist. The 16 chains hold 764 flip-flops each.

The memory clock gates ask nothing new of the top. They add no pin and change no port. ``scan_en`` now also reaches the test enable of each memory's gate and holds the gate open in shift mode, so every memory is clocked on every shift edge as in release 1.1. Shift data may write the memories, as in release 1.1, so their contents are not kept across a scan test. ``scan_mode`` still opens the register clock gates. In ``func``, ``scan_en`` must be 0 as before.

Release 3.0
-----------

Release 3.0, commit 9331c4f (run ``rel30``), adds a 1 GHz speed grade to the block (plan, Revision 3.0). One layout, closed at 1 GHz, is signed off in two configurations: ``harissa_bde`` at the specification's 900 MHz with release 2.0's constraints, and ``harissa_bde-1g`` at 1 GHz. The RTL is release 2.0's with one change, the link start's wait, so the register map and every port behave as in release 2.0.

.. list-table::
   :header-rows: 1

   * - 
     - 900 MHz (``harissa_bde``)
     - 1 GHz (``harissa_bde-1g``)
   * - ``core_clk``, ``axi_clk``
     - 1.111 ns, 2.222 ns
     - 1.000 ns, 2.000 ns
   * - A view of 256 ray pairs
     - 109.2 µs, 9.15 kHz
     - 98.3 µs, 10.17 kHz
   * - Crossings, PHY lock and status, PHY configuration and link reset
     - bounded to 1,111 ps
     - bounded to 1,000 ps
   * - Raw resets (``core_rst_n``, ``axi_rst_n``)
     - bounded to 1,111 ps
     - bounded to 1,111 ps
   * - Scan ports' share in ``func``
     - 278 ps
     - 250 ps
   * - AXI port budgets, result stream budgets, shift mode
     - 1.0 ns, 610 ps, 2.5 ns at 100 MHz
     - the same
   * - Hand-off SDCs
     - ``harissa_bde_MODE_CORNER.sdc``
     - ``harissa_bde_MODE_1g_CORNER.sdc``
   * - Worst setup slack at sign-off
     - +38.0 ps (register to register +186.4 ps)
     - +38.0 ps (register to register +75.4 ps)
   * - Worst hold slack at sign-off (FF)
     - +6.0 ps
     - +6.0 ps
   * - Power on the workload (TT)
     - 118.09 mW (release 2.0: 117.78 mW)
     - 119.91 mW

- Pins. Nothing changed at the pins. The abstract is byte-identical to releases 1.0 and 2.0, and one LEF serves both grades.
- Timing models. One set of models (SS, TT, FF) serves both grades, since their arcs do not depend on the period, and ``make check-views`` checks them against the flat block under each grade's constraints. Against release 2.0's models, the result outputs' clock-to-output arcs are up to 237 ps shorter at SS (10 fF of load, 40 ps of clock slew): in release 2.0 the placer left some result registers and their output buffers up to 84 µm west of the east-edge ports, and the models carried that wire as up to 22.3 fF of pin capacitance on ``m_axis_res_tlast`` and ``m_axis_res_tdata``. The result and AXI output registers are now fixed beside their ports, and no result output carries more than 0.62 fF. Each port's setup and hold slack in the model check's test top moved against release 2.0's models by up to 112.7 ps at SS, 83.3 ps at TT and 66.5 ps at FF (``scripts/model_moves.py``). The largest moves are at the result port, which is now faster: setup at ``m_axis_res_tready`` +112.7 ps and at ``m_axis_res_tdata[27]`` +98.5 ps, hold at ``m_axis_res_tvalid`` -94.2 ps at SS, since its outputs now change sooner after the clock. Elsewhere the moves stay within 20 ps (``core_rst_n`` setup -19.4 ps, ``s_axil_wvalid`` hold -26.2 ps at SS). A top that closed hold at the result port on release 2.0's models with less margin than these moves must time it again.
- Clocks. Over every core-clock sink, insertion and skew are 291.9 and 68.9 ps at SS, 223.6 and 58.3 ps at TT and 188.3 and 54.2 ps at FF, the registers alone spanning 45.4, 41.9 and 41.2 ps (``make clock-report``, run ``rec3``). Every memory clock pin arrives 12.5 to 34.5 ps ahead of the registers that drive its inputs at FF, bank 3 included. The mean register arrivals, and with them the hand-off SDCs' port delays, are those of sign-off's ``clocks`` check: ``core_clk`` 249.9, 193.0 and 163.1 ps and ``axi_clk`` 264.3, 196.8 and 159.2 ps at SS, TT and FF.
- Link start. A write of ``PHY_CTRL`` that starts the link completes no earlier than 36 core cycles after the last ``PHY_CFG`` write, where release 2.0 waited 31. The PHY sees ``cfg`` settled for 37.0 ns before ``link_rst_n`` rises at 1 GHz and 41.1 ns at 900 MHz, against two receiver clock periods (32 ns).
- Power. Sign-off's power on the workload at TT is 118.09 mW at 900 MHz and 119.91 mW at 1 GHz, within the goal of 125 mW in both, counted as before (the memories' and the PHY's stated power, 95.0 mW, on top of the Liberty power). The static drop at the same bump sites is 2.02% on VDD and 1.35% on VSS at 900 MHz, and 2.03% and 1.35% at 1 GHz.
- Scan. The chains keep their ports and 764 flip-flops each. The chain order must be read from release 3.0's routed netlist.

A top that timed release 2.0's models must time again with release 3.0's. At 1 GHz it uses the ``_1g`` SDCs, whose port delays come from the same clock tree.

Release 4.0
-----------

Release 4.0, commit 0940ec4 (run ``rel40``), is a new base layout of release 3.0's RTL with spare cells placed in it, so that a later fix of the released layout can be made in the metal layers alone (plan, Revision 4.0). Both grades, the constraints, the register map and every port behave as in release 3.0.

Spare cells
~~~~~~~~~~~

35 clusters hold 568 LVT cells, 58.8 µm² in all. Each holds an ``INVx1``, an ``INVx2``, a ``BUFx2``, a ``BUFx4f``, two ``NAND2xp5``, two ``NOR2xp33``, an ``AND2x2``, an ``OR2x2``, an ``XOR2xp5``, an ``AOI22xp5``, an ``OAI22xp5``, two ``DFFHQNx1`` and a ``TIELOx1``. The four clusters beside the ports and reset synchronizers also hold a ``DFFASRHQNx1`` and a ``TIEHIx1``. Every input, the flops' clock pins included, is on the cluster's low tie net ``CLUSTER_low``, the asynchronous flop's clear and set are on ``CLUSTER_high``, and every output is open. The instances are named ``CLUSTER_TYPE_K``, for example ``spare_g07_nand2_1``, and are fixed. No spare flop is on a scan chain or a clock net.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Where (lower left of the cluster's first cell, µm)
   * - ``spare_g00`` to ``spare_g06``
     - the band's lower row, y = 18.4, at x = 54.6, 81.9, 124.8, 168.0, 205.8, 245.9 and 286.8
   * - ``spare_g07`` to ``spare_g14``
     - the band's upper row: 16.8, 74.5 above the PHY, then y = 61.3 at x = 54.6, 92.4, 135.6, 168.0, 211.2, 249.0 and 286.8
   * - ``spare_g15`` to ``spare_g30``
     - four in each of the field's channels, at x = 38.4, 114.0, 189.6 and 270.6, each at y = 98.6, 140.7, 182.5 and 224.6
   * - ``spare_p31``
     - 2.9, 75.6, beside the AXI port registers at the west edge
   * - ``spare_p32``
     - 303.0, 11.1, beside the result port registers at the east edge
   * - ``spare_p33``
     - 1.5, 68.3, beside ``u_axi_rst_sync``, at ``axi_rst_n``
   * - ``spare_p34``
     - 49.5, 0.5, beside ``u_core_rst_sync``, at ``core_rst_n``

Every register of the block lies within 28.7 µm of a cluster (``make check-layout``, ``spare reach``). The flow writes each cluster's place to ``spares.txt`` in its reports, and the routed DEF holds every spare.

A metal-only fix uses them as follows:

- The changed logic is mapped by hand onto the types that the nearest cluster holds, in a map of the fix (``eco/NAME/spares.tcl``). Each spare input that the fix uses is taken off its tie net and put on the fix's net, and its output is connected. A spare flop's clock pin goes to an ungated leaf of its domain, never a clock gate's output or a memory branch, which adds a sink to that leaf, so the leaf's skew and hold must be timed again.
- No cell is added, moved or resized, and fill stays where it is. The release's routed database must match its recorded digest first.
- Only the nets whose pins change are routed, in a scratch session read from the routed DEF in which every other net is made special and its wiring held as special wiring, since the router otherwise moves neighbouring nets and clock trunks. Their wiring is spliced into the fix's DEF (flow/fix_spares.tcl, flow/fix_route.tcl, scripts/fix_splice.py, run by the target ``fix-gds`` of ``eco/eco.mk``, which the build does not include; revision 4.1 ran it at commit 4d62868, and a fix of this layout needs its own start digest in ``eco/NAME``). An existing net that gains a load is routed again whole, so its old wiring's layers change too: choose such nets among those with no wiring above the fix's layers where one exists.
- The layout check and the clock report take the used spares and the new sinks from the fix's report (the targets ``fix-check-layout`` and ``fix-clock-report`` of ``eco/eco.mk``), and fail on a used spare or a clocked spare flop that the fix does not name.

What a metal-only fix cannot do: change a cell's Vt or size, which needs another cell; use a type that no cluster holds, such as a multiplexer, a three-input gate other than through an AOI or OAI, a scan flop or a clock gate; use more cells of a type than the clusters within reach hold; add a flop with an asynchronous clear away from the four clusters beside the ports and synchronizers; put a spare flop on a scan chain, since ``DFFHQNx1`` has no scan input; or add more buffers for timing or hold than the clusters hold.

- Pins. Nothing changed at the pins. The abstract is byte-identical to releases 1.0, 2.0 and 3.0, and one LEF serves both grades.
- Shortest reset. ``axi_rst_n`` and ``core_rst_n`` must each be held low across at least two rising edges of their own clock (see Resets and modes). This is a requirement on the top's reset driver that release 3.0 already had but did not state; the RTL is unchanged.
- Timing models. One set of models (SS, TT, FF) serves both grades, as in release 3.0. Against release 3.0's, each port's setup and hold slack in the model check's test top moved by up to 54.5 ps at SS, 32.0 ps at TT and 26.5 ps at FF (``scripts/model_moves.py``), with the new clock tree: the AXI outputs and inputs lost setup (``s_axil_rdata[14]`` -54.5 ps, ``s_axil_awaddr[12]`` -33.9 ps, ``s_axil_wvalid`` -31.9 ps at SS), since the AXI registers' mean arrival at SS is now 27.3 ps after the core's where it was 14.1 ps after, and the result outputs' hold fell by up to 28.1 ps at SS and 18.1 ps at FF (``m_axis_res_tdata[60]``), since the result registers are clocked earlier against the mean. Every port still meets its budget in the flat block. A top that closed on release 3.0's models with less margin than these moves must time again with release 4.0's.
- Clocks. Over every core-clock sink, insertion and skew are 290.1 and 40.2 ps at SS, 220.4 and 34.7 ps at TT and 182.5 and 32.2 ps at FF, the registers alone spanning 33.7, 24.8 and 23.0 ps (``make clock-report``, run ``rec4``; release 3.0: 291.9 and 68.9 ps at SS). Every pin of the clock network is within 60 ps of slew at TT: 41.6 ps on the tree's nets, 37.9 ps at the memory branches, 39.5 ps at register clock pins. Every memory clock pin arrives 6.0 to 20.3 ps ahead of the registers that drive its inputs at FF. The mean register arrivals, and with them the hand-off SDCs' port delays, are those of sign-off's ``clocks`` check: ``core_clk`` 251.9, 194.5 and 164.3 ps and ``axi_clk`` 278.2, 207.3 and 167.8 ps at SS, TT and FF.
- Power. Sign-off's power on the workload at TT is 118.18 mW at 900 MHz and 120.02 mW at 1 GHz (release 3.0: 118.09 and 119.91 mW), counted as before; the spares' leakage is under 0.005 mW. The static drop at the same bump sites is 2.01% on VDD and 1.35% on VSS at 900 MHz, and 2.01% and 1.35% at 1 GHz.
- Scan. The chains keep their ports and 764 to 765 flip-flops each, and no spare is on them. The chain order must be read from release 4.0's routed netlist.

Release 5.0
-----------

Release 5.0, commit 7ffbdcb (run ``rel50``), is a new base layout of release 4.0's RTL with three mends (plan, Revision 5.0). For the top:

- The outline, the pins and their order, the layers, the obstructions and both grades' constraints are those of release 4.0. The abstract changes only in the VDD and VSS straps and bump sites: the M9 straps start at x = 49 µm, and the bump sites stand at x = 49 to 289 µm (VSS) and 59 to 299 µm (VDD), 5 µm east of release 4.0's (Power). The top's feeds must move with them.
- A write of 0 to ``PHY_CTRL`` now restarts the link start's wait, so ``link_rst_n`` stays low for at least 37 core cycles at every restart (interface description, ``PHY_CTRL``).
- Every result beat's coefficients and variances are those of the mended loop numerics, so they differ from release 4.0's, most of all on three-basis rays (plan, Accuracy of the variances). Beat 0 bit 63 stays 0.
- The spare cells are those of release 4.0, in the same clusters and places (Spare cells).
- The timing models are new (``views/harissa_bde_*.lib``) and were checked against the flat routed block (``make check-views``). They were not compared port by port with release 4.0's models.

Estimates
---------

The memories have typical-only views, timed at every corner with a 10% derate on their cell delays. The figures that rest on them are estimates:

- every timing path that starts or ends at a memory, and the memory arcs in the block's Liberty views;
- the memories' clock pin arrivals within the clock figures;
- the power (101.1 mW of the 117.9 mW of run ``rec6`` is the memories' and the PHY's, their Liberty power and their stated power together) and with it the static drop.

The PHY's figures rest on the project's own views of it (LEF, Liberty at SS, TT and FF, and a simulation model), made from the PHY's stated pins, timing and power. How the simulation model is fed is given in the interface description (Count frames).
