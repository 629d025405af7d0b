024 Revision 5.0: a new layout with the mended loop numerics, link restart and grid
===================================================================================

Revision 5.0 builds release 4.0's RTL with the loop numerics of runs/023, the link restart's wait and the grid of runs/022 into one new layout. ``rec6`` is ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit cbe7ac6, on the default 4 threads, after two attempts that decided something. Its records are commit 7ffbdcb.

First layout: a scan chain that the tree stage could not trace
---------------------------------------------------------------

The first build of the mended RTL on 4 threads stopped in the clock tree stage::

    [ERROR FLW-0931] Chain 4 forks or breaks after 14 flops.

Placement repair had put a ``CKINVDCx20`` on the scan path after ``u_seq.fetch_pair[4]``, and the stage that orders the chains by clock leaf after the tree (``flow/scan_order.tcl``) followed only ``BUF``, ``HB`` and ``INV`` cells from one scan input to the next. The layout check and the scan trace already counted clock buffers and inverters as repeaters. The stage now does the same (commit 9a835f2), and the chains trace as 16 of 741 flops.

Second layout: the start utilization's margin
---------------------------------------------

Run ``rec5`` built the layout of the mended numerics with the link restart (commit 9d6b11d) and gave SIGNOFF PASS at 900 MHz (setup +27.3 ps, hold +5.9 ps, 118.03 mW). The test command on a clean clone of that RTL (commit 7dedb1c) failed the layout check::

    FAIL utilization margin 0.01% of the free area (3.0 um2) below the bound of 52.5% with spares, at least 0.10% (22.7 um2)

The new scales had cost more area than the bin stage's queue gave back. The numerics' first RTL had been 207 µm² larger than release 4.0's in synthesis. Reading each bin from the ray's accumulators instead of queueing all four bins, and one normaliser for the reciprocal in place of four, took it to 31 µm² larger (52.38% at the start). The link restart then added 24 µm² through synthesis alone, with no cell of its own in a synthesis of the AXI block. Two more changes met the margin: the bin stage ORs the ray's counts at ``pass_done`` instead of holding both rays' ORs in registers, and the solver keeps one step shift and one exponent base for the three coefficients (commit 41c9af1, 28 µm² less in a synthesis of the two units, bit-exact on the loop unit bench). The start utilization became 52.19% with the spares, 0.31% below the bound, under release 4.0's 52.31%. ``rec5``'s own checks and 1 GHz sign-off were stopped.

Mutant 19's block proof failed on the same RTL in the test command (``not proved: the base case holds and the induction step fails``). Its lemma names the pair cycles at which a ray's result is written to the previous-result store, and the solver's added cycle moves them one later. With the lemma's cycles moved (commit 75c49f5) the proof holds by k-induction again, and its four planted faults still fail.

The record run
--------------

``rec6`` built the layout from synthesis, wrote the views, and gave SIGNOFF PASS in both configurations, with every own check passing (clock report, layout check, scan shift, four-state reset, timing models and hand-off SDCs of both grades)::

    figures: bench_ray_interval_cycles=192 bench_newton_loop_cycles=42 synth_cells=74619 die_area_um2=76623 core_area_um2=76456 cell_area_um2=12670 wire_length_um=1.0813e+06 power_mw=117.95 period_ns=1.111 setup_slack_ns=0.037665 hold_slack_ns=0.005598 timed_endpoints=57196 exceptions=18 excepted_endpoints=140 max_delays_ns=1.111
    SIGNOFF PASS harissa_bde: 30 passed; not applicable: frozen, antenna, levels, record
    figures: bench_ray_interval_cycles=192 bench_newton_loop_cycles=42 synth_cells=74619 die_area_um2=76623 core_area_um2=76456 cell_area_um2=12670 wire_length_um=1.0813e+06 power_mw=119.75 period_ns=1 setup_slack_ns=0.025624 hold_slack_ns=0.005598 timed_endpoints=57196 exceptions=18 excepted_endpoints=140 max_delays_ns=2.111
    SIGNOFF PASS harissa_bde-1g: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (``rec4``)
     - Revision 5.0 (``rec6``)
   * - Setup, worst overall, 900 MHz / 1 GHz
     - +31.5 / +31.5 ps
     - +37.7 / +25.6 ps
   * - Setup, register to register, 900 MHz / 1 GHz (func SS)
     - +144.8 / +33.8 ps
     - +136.6 / +25.6 ps
   * - Hold at FF
     - +5.6 ps
     - +5.6 ps
   * - Start utilization with spares
     - 52.31%
     - 52.19%
   * - Cells after synthesis
     - not recorded here
     - 74,619
   * - Clock insertion and skew at SS
     - 290.1 and 40.2 ps
     - 285.4 and 60.2 ps
   * - Memory lead at FF
     - 6.0 to 20.3 ps
     - 13.5 to 25.8 ps
   * - Static drop, VDD / VSS
     - 2.01% / 1.35%
     - 2.22% / 1.56%
   * - Power on the workload at TT, 900 MHz / 1 GHz
     - 118.18 / 120.02 mW
     - 117.95 / 119.75 mW
   * - Wire
     - not recorded here
     - 1.081 m
   * - Global route overflow
     - 143 tracks
     - 152 tracks on 152 edges, cleared by detailed routing

The skew over every sink grew from 40.2 to 60.2 ps at SS because the memories are now clocked 16.5 to 34.5 ps ahead of their registers (the lead is aimed at 16 ps at FF on estimated wires). Among the registers alone it is 37.3 ps.

Sign-off's mutant draw on this RTL left mutants 3 and 19. Mutant 3 inverts the test of the step shift's sign in the clamp of the step's distance at 63, which only a step shift of 64 or more reaches, beyond any ray of the locked testbench. The loop unit bench now draws well-conditioned large matrices with a tiny gradient (commit de988f0), and its committed and fresh sets fail on the mutant in both simulators. Mutant 19 is the one that ``make mutant-proofs`` proves equivalent.

Not run on this layout: ``make setup-groups`` and the comparison of the timing models with release 4.0's, whose views were not built on this machine.
