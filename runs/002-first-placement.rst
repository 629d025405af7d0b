002 First placement on the designed floorplan
=============================================

Synthesis, outline, floorplan, taps, power grid, pins, scan swap, first global placement, scan stitch and placement, with ideal clocks. Scan flip-flops, OCV and uncertainty are in.

Run ``head`` (flow at 5f4c451, RTL at 03edab9) gave -152 ps WNS and -16.5 ns TNS. The worst endpoints were AXI registers, reached from ``s_axil_rready`` with its 1.0 ns input delay and captured by ``core_clk``:

::

    Startpoint: s_axil_rready (input port clocked by axi_clk)
    Endpoint: u_axil.rvalid_q$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
    -145.5 slack (VIOLATED)

The AXI registers were clocked by both clocks because the synthesized clock mux kept ``core_clk`` alive through a consensus term. The mux was rebuilt from kit cells (02a01c1). The other misses were in the first stage of the loop multipliers (-66 ps), the reciprocal unit (-56 ps) and the solver's update sums (-48 ps).

Run ``int`` (constraints and flow checks at 18f747d, RTL at 5551e85):

.. list-table::
   :header-rows: 1

   * - Figure
     - head
     - int
   * - Die (µm)
     - 309.150 x 247.320
     - 309.474 x 247.590
   * - Utilization at start
     - 52.09%
     - 51.71%
   * - Setup WNS at SS (ps)
     - -152
     - -37
   * - Setup TNS at SS (ps)
     - -16,500
     - -145
   * - Scan chains
     - 16 of 754 to 755
     - 16 of 761 to 762

The remaining worst paths are in the lane's weight trees (-18 ps), the reciprocal unit (-17 ps) and the loop multipliers' first stage (-10 ps). WNS is within 5% of the period (-56 ps), so no RTL change was made for placement. The die follows from the 52% rule, not from the field, and leaves strips of 10.87 µm and a band of 79.5 µm. The layout check and its planted failure (a field macro turned) pass; the flow checks pass in both modes. Not yet run: clock tree, routing, hold at the fast corner, parasitics.
