001 First synthesis of the full design
======================================

The first synthesis of the whole RTL at the slow corner, with all three threshold flavours, scan-free flip-flops kept apart from the flop that has no scan twin, and registers kept by name. RTL at 870effd; figures from ``build/synth/summary.txt``.

.. list-table::
   :header-rows: 1

   * - PRODUCTS_PER_CYCLE
     - Cells
     - Registers
     - Cell area (µm²)
     - SLVT share
   * - 8 (built)
     - 73,838
     - 12,196
     - 10,845
     - 6.8%
   * - 4 (counted only)
     - 69,037
     -
     - 10,100
     - 6.6%

The count at P = 8 is 42% above the specification's estimate of 52,000. The eight 25 by 25 bit multipliers of the loop pool (about 2,080 cells each), the lane's 16 product multipliers and its 32 accumulators of 44 bits, and the 715 flip-flops of the result and skid buffers account for most of it. No function was cut and nothing was added to reach a size. P = 4 saves only 4,800 cells because the loop datapath, the accumulators and the memories do not scale with P.

Depth against the loop budget: the RTL's fixed latencies are lane drain 13 cycles, bin stage 11, solver 15, hand-off 2, a total of 41 against 64 (plan, Newton loop budget). The testbench reads 41 from ``LOOP_STATUS``.

The synthesis tool's unbuffered, wireless report gives -263 ps. OpenSTA on the netlist with ideal clocks, pin loads and 5% derate gives +3.3 ps, with the ten worst paths from the bin stage's operand selects (``u_bin.ratio_pick``, ``pair_pick``) into the first stage of the loop multipliers. The synthesized netlist was proved equal to the RTL by the equivalence checker in 22 s; a copy with one gate swapped was refused.

A behavioural clock mux in an earlier synthesis was built with a consensus term through which ``core_clk`` still clocked the AXI registers under case analysis (264 ps lost on ``axi_clk``). The mux is now two kit cells, an inverter and an AO22, and the paths are gone.
