Harissa-BDE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and the plan alone. Each finding below has its failing case, its severity, the fix now in the plan and the test or run that covers it. DR-15 to DR-19 come from a second reading of the plan, RV-1 to RV-6 from the review of the plan's Revision 2.0, SG-1 to SG-4 from the review of its Revision 3.0, the 1 GHz speed grade, SP-1 to SP-5 from the review of its Revision 4.0, the spare cells, and MF-1 to MF-4 from the review of its Revision 4.1, the first-view flag made in the metal layers, which was never released and whose patches run only at its own commit. NB-1 to NB-5 are faults found in release 4.0 and mended in release 5.0. A covering test is named by its bench run (``test=NAME`` in design.json) or its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With strictly alternating passes, ray A's next pass issues 66 cycles after its last sample, against the 64-cycle limit.
     - serious
     - Slot order A0..A30, B0, A31, B1..B31: each ray issues its next pass exactly 64 cycles after its last sample.
     - ``test=workload`` (interval assertion in the sequencer, ``newton_loop_cycles``)
   * - DR-2
     - A status counter of the window length reads 64 by construction and cannot show a late update.
     - serious
     - The loop time is measured per pass up to the update's arrival in the ray's context; ``late_update`` is sticky and an RTL assertion fires if a pass issues first.
     - ``test=workload``; the planted fault ``tests/faults/late_update.patch``
   * - DR-3
     - Four multipliers each in the bin stage and the solver leave 2 cycles of margin or less.
     - moderate
     - One pool of eight two-stage multipliers shared in turn; the budget table in the plan is derived from the dependency chains.
     - runs/ record of the first synthesis (stage depths)
   * - DR-4
     - At P = 4 a ray takes 384 cycles and the loop window is 128 cycles, which misses throughput and the loop limit.
     - moderate
     - P = 8 is built; P = 4 is counted at the first synthesis only.
     - runs/ record of the first synthesis (cell counts at P = 8 and 4)
   * - DR-5
     - Zeroing the third row and column in two-basis mode gives a zero determinant.
     - moderate
     - The solver forces F22 to 2\ :sup:`23` and g2 to 0; the third step and variance are 0.
     - ``test=two_basis``
   * - DR-6
     - A one-cycle pulse between the AXI and core domains can be missed or taken twice.
     - serious
     - Every transfer is a request toggle held until acknowledged.
     - ``test=axi`` (calibration accesses while running, both core-edge phases)
   * - DR-7
     - A registered ``tready`` duplicates stream beats.
     - serious
     - ``tdata``, ``tvalid``, ``tlast`` from port flip-flops; ``tready`` enables them and a two-entry skid buffer.
     - ``test=workload`` (random ``tready``, beat order and ``tlast``)
   * - DR-8
     - During a long result stall a new frame overwrites a buffer still being fitted.
     - serious
     - Claim at SOF or discard; full at exactly 2,048 words; freed after the engine's last read.
     - ``test=frames`` (stalls of 100 and 150 µs, scaled)
   * - DR-9
     - FIFO pointers reset in two domains at different times produce phantom words.
     - serious
     - The read side waits for a synchronized "ready"; lock loss gates writes and sends an abort mark.
     - ``test=resets``, ``test=frames``
   * - DR-10
     - Ready and valid outputs stay high for cycles after their reset is asserted.
     - moderate
     - Each is forced low after its port register by the raw reset.
     - ``test=resets``
   * - DR-11
     - An AXI reset alone clears the live configuration.
     - moderate
     - Live registers are in the core domain; basis writes only while idle, PHY configuration writes only while ``link_run`` is 0.
     - ``test=resets``, ``test=axi``
   * - DR-12
     - The plan's outline counted full halo rings and started at 44% utilization.
     - serious
     - Outline from the synthesized area with halos as drawn; the strip width and band height are outputs.
     - runs/ record of the first floorplan; ``scripts/check_layout``
   * - DR-13
     - Rows of 4 to 9 µm between facing macros get no well taps.
     - serious
     - The floorplan places a tap in every strip row and every narrow row.
     - ``signoff run --early`` in CI
   * - DR-14
     - The west edge has room for about 80 M4 pins against 154 ports.
     - moderate
     - These pins use M6 over the macro column; scan may go south.
     - ``scripts/check_layout`` (pin sides)
   * - DR-15
     - A reset of one domain alone makes the toggle pair issue an access: the request and the core's copy disagree after an odd number of accesses.
     - serious
     - Each side ignores the other's toggle while the other is in reset and copies it while itself in reset.
     - ``test=resets`` (both resets after odd and even access counts)
   * - DR-16
     - Zero counts drive the coefficients to a state where the transmission underflows, all derivatives vanish and no step can leave it.
     - serious
     - Zero-divisor rule (a bin with zero expected count is left out), det ≤ 0 marks the ray failed, and a failed ray's previous result is written as zero.
     - ``test=numeric`` (zero counts over several views)
   * - DR-17
     - A long frame releases a buffer that the engine is reading, so one view mixes two frames.
     - serious
     - The buffer is full at word 2,048 and never released before the engine's last read; further words are discarded to the next SOF and the frame is counted once.
     - ``test=frames`` (long frame)
   * - DR-18
     - Core-to-AXI paths are timed with no skew between the two clock ports, so a 60 ps late ``axi_clk`` breaks hold.
     - moderate
     - A port-to-port skew budget of 30 ps of either sign is added as inter-clock uncertainty on all core-AXI paths and stated in the integration notes.
     - ``constraints/func.sdc``; sign-off timing
   * - DR-19
     - With 350 ps of insertion the result outputs keep about 99 ps for clock-to-output, the reset gate and the port buffer.
     - moderate
     - The output budget counts from the registers' mean clock arrival, since the constraints are read again behind the tree, so the result port registers sit near the mean and are not tapped early; the reset gate and the port buffer are in the budget (plan, Clock tree, Result port budget).
     - runs/005: the worst result output has 190.3 ps of slack at SS, and the port registers lie within 4.5 ps of the mean arrival
   * - RV-1
     - An ICGx1 on a memory's 25 fF clock pin gives a slew of about 385 ps at SS, beyond the memory view's 227 ps, and arrives 425 to 465 ps after the clock pin at SS.
     - serious
     - Each wrapper names ICGx8DC, 53 ps of slew into the pin at SS in Liberty and 50.6 ps of delay (25.2 ps at FF). The gate is fixed within 2.5 µm of its pin, and its delay is counted in the memory's branch in place of a leaf buffer (plan, Revision 2.0).
     - ``make clock-report`` on the revision's routed layout: memory pins listed apart, slew and lead at every corner (runs/012)
   * - RV-2
     - The memory lead budgeted at SS leaves only 17 to 20 ps at FF, where the memories' 50 ps hold binds.
     - serious
     - The lead is aimed at FF (``MEMORY_LEAD_PS`` in ``flow/config.mk``) and checked against the 80 ps skew at SS, TT and FF. Hold buffers are reported by cause before and after, and are not a target.
     - ``make clock-report`` and ``make hold-report`` on the revision's routed layout (runs/012)
   * - RV-3
     - The revision adds the gates and the RAY_FLAGS cells to a frozen outline, so the start utilization rises above 52%.
     - moderate
     - The outline stays as frozen. The start utilization is measured again with the new cells.
     - ``make check-layout`` in CI (runs/012)
   * - RV-4
     - Stitching after the tree would leave no chain when CI checks the placed design.
     - moderate
     - Chains are stitched at placement as before. After the tree, only the order inside each chain follows the clock leaves (``flow/scan_order.tcl``).
     - ``make check-layout`` in CI; ``make scan-shift`` on the routed netlist (runs/012)
   * - RV-5
     - A gate whose enable or test enable is tied to 1 changes no output, so the top-level bench cannot see it.
     - moderate
     - Each wrapper asserts that its macro is clocked exactly on its accesses in ``func`` and on every edge in ``shift``, in every bench run. A unit bench of both wrappers counts macro clock edges and fails on planted faults.
     - ``tests/unit/memgate`` (faults: enable tied high, enable from ``we``, test enable tied low or high, gate bypassed); sign-off ``mutants``
   * - RV-6
     - Spare gates and flops with tied inputs serve no function of the block.
     - moderate
     - No spare cells are added (revisions 2.0 and 3.0). Revision 4.0 adds them for a stated reason (SP-5).
     - No test: no script of ``flow/`` created a cell that no net loads until revision 4.0.
   * - SG-1
     - The raw resets drop the AXI valids through a gate into ports with a 1.0 ns output delay. Bounded by one core period, 1,000 ps at 1 GHz, the gate's path would have nothing left and fail by about 77 ps.
     - serious
     - The raw resets' bound is a time and stays 1,111 ps in both grades (``constraints/func_1g.sdc``); the crossing, PHY and link bounds scale to 1,000 ps. The gates stay, so the valids still fall with the reset.
     - Sign-off ``slack`` and ``constrained`` of ``harissa_bde-1g``; ``make setup-groups`` lists the reset paths (runs/015); ``tests/unit/resets`` checks the valids low through resets at both grades
   * - SG-2
     - A register stage on the calibration bus makes every AXI calibration read return the previous word, and a macro read moved one cycle earlier lets an AXI write beside a pair start write its merged line over the engine's word.
     - serious
     - No stage was added on the calibration path or in the lane: the trial found no failing path there (runs/014), so the read timing and the read-modify-write are those of release 2.0.
     - ``tests/top/cal_access``: AXI calibration writes and reads swept across each pair start and reads while the engine runs, at both grades, checked against the model, with planted capture and write-back faults
   * - SG-3
     - The link start is held 31 core cycles after the last configuration write. At 1 GHz the PHY sees the configuration settled for 32.0 ns, exactly the two receiver clock periods that the wait stands for, and nothing ran the bench at 1 GHz.
     - serious
     - The wait is 36 cycles (``CFG_SETTLE``), 37.0 ns at the PHY's pins at 1 GHz and 41.1 ns at 900 MHz. It is the only count in the RTL that stands for a time (plan, Revision 3.0). The 1 GHz configuration has its own design file at 1.000 and 2.000 ns, so its bench, gate simulation and power activity run at 1 GHz.
     - ``tests/unit/link_wait`` at both periods, failing below 32 ns (faults: a settle count of 30, a count not restarted, a start not held); sign-off ``bench`` of ``harissa_bde-1g``; NB-2 for a stop and a start written back to back
   * - SG-4
     - The frozen outline leaves about 127 µm² of start cells within the layout check's bound, and a synthesis at 1.000 ns moves the start area before any stage is added.
     - serious
     - Synthesis at 1.000 ns started at 52.67%, over the bound, so synthesis keeps the 900 MHz constraints and the layout is closed at 1 GHz by Vt, size and placement, with no pipeline stage (runs/014).
     - runs/014 (start utilization of the 1 GHz synthesis); ``make check-layout`` on the revision's layout
   * - SP-1
     - An asynchronously cleared term at each port would drop a valid for a reset pulse as short as the flop's minimum pulse width (31 to 33 ps), but its clear-to-output arc at SS is 66 to 91 ps, so the held beat shows again until the term falls, and neither the RTL bench nor sign-off sees that arc.
     - serious
     - No port term; the RTL is unchanged. The interface description states each domain's shortest reset, two rising edges of its own clock for ``axi_rst_n`` and ``core_rst_n``, from the depth of the reset tree to the port registers, as a requirement on the driver, and what the first access after each reset does.
     - ``tests/unit/resets``: exactly two edges at every phase that the bench offers, each domain alone, in mid-traffic, with an access in the first cycle, in both grades and both simulators; one-edge and no-edge resets reported as outside the specification; three planted faults with a port register one stage deeper on its reset tree
   * - SP-2
     - The scan stitch takes every flop with a scan input and the scan swap every plain flop, so spare flops would join the chains with tied clocks; the floorplan's dead-logic removal and the placer's buffer removal would delete the spares.
     - serious
     - Spares carry the prefix ``spare_``, are inserted by their own stage after the first placement, fixed, with the gates and tie cells kept from repair, and are left out of the swap, the stitch and the scan order. The clock report, the layout check and the scan trace count them apart.
     - runs/017 (scan shift, equivalence and sign-off's logic checks with spares); ``make check-layout`` compares the routed spares with those placed, with a spare removed and a spare on a chain planted in ``check-layout-fails``; ``make scan-shift-fails`` puts a spare on chain 7
   * - SP-3
     - Release 3.0's start cells leave 102 µm² under the layout check's bound, and the check read its start cells from the floorplan DEF, which spares inserted later are not in.
     - moderate
     - The count follows from the coverage rule (35 clusters, 58.8 µm²); the check adds the spares to the start cells and keeps at least 0.1% of the free area below the bound.
     - runs/017 (52.05% without spares, 52.31% with); ``make check-layout`` (``utilization``, ``utilization margin``)
   * - SP-4
     - A write that changes a line between a ray's first and second pass gives a result that used the old line in pass 1 and the new one after, which neither the all-old nor the all-new result matches, so a bench that accepts only those rejects correct RTL.
     - moderate
     - The interface description states the rule per pass: new from pass 1, 2 or 3, or never, and never old and new words of one line within a pass.
     - ``tests/top/cal_access``: value-changing writes while the ray is in flight, directed writes between pass 1 and pass 2 that must give new from pass 2, and a planted write-back that mixes a line within a pass
   * - SP-5
     - Spares serve no function of the block (RV-6), and clusters with only a scan flop could not rebuild a fix at a port or a reset, which needs a flop with an asynchronous clear.
     - moderate
     - Spares are kept because a released layout can take a fix on its base layers only if the cells are already placed, and release 1.1's fix changed every layer. They take 58.8 µm² (0.5% of the start cells) and count in the start utilization. The clusters beside the AXI and result port registers and the two reset synchronizers hold a ``DFFASRHQNx1``.
     - ``make check-layout`` (``spares``: each cluster's mix by type; ``spare reach``); the spare report by type and place (integration notes, Release 4.0)
   * - MF-1
     - The leaf nearest ``u_seq`` can be a lane clock gate's output or a memory branch. A stage gate is closed through a core reset, so a flag register there would not be set by the reset and the first view after it would go out unflagged; a basis-word gate would never pass the set.
     - serious
     - The flop is clocked from ``clknet_leaf_148_core_clk``, the ungated leaf that clocks 13 of ``u_seq``'s ``out_data`` registers, and the fix's stage stops on a leaf behind anything but a plain clock buffer. The clock report counts the flop as a sink of that leaf and times the leaf's skew and hold again.
     - ``make fix-clock-report ECO=first_view`` (the flop on its leaf at SS, TT and FF, skew 1.0 ps within the leaf); ``make fix-clock-report-fails`` (the same layout without the fix named fails); the patched bench's core reset in the middle of a view
   * - MF-2
     - The selected view index feeds only the enabled load of ``second_data``, so synthesis may fold the select into its hold logic; without that net an index test needs about twenty cells, nine NOR-type, over three clusters up to 60 µm apart.
     - serious
     - The flag is one register, set by the core reset and cleared by ``view_done``, mapped onto one ``DFFHQNx1`` and six gates of cluster ``spare_g06``, with no index test and no wrap.
     - sign-off's equivalence of the fixed netlist with the patched synthesis and its RTL check against the patched RTL (runs/021); the patched bench's first and second views, with the flag checked on every ray
   * - MF-3
     - Incremental global and detailed routing on the routed database also moves neighbouring nets and clock trunks, whatever their wire type or dont_touch, so the layers that the fix must keep differ and a moved trunk shifts insertion, skew and the hold margin.
     - serious
     - The changed nets are routed alone in a scratch session from the routed DEF with every other net held as special wiring, and their wiring is spliced into the fix's DEF. An existing net that gains a load is routed again whole, so its old layers change with it; the frozen check lists the layers that the route leaves unchanged.
     - sign-off's ``frozen`` check (base layers, clock tree with the one new sink, M6 to M9 and V5 to V8 unchanged) in both configurations of the fix (runs/021)
   * - MF-4
     - 129 views are 12.7 million core cycles, against a bench of four views that sign-off repeats on two netlists and for every mutant, and the bench may not preset the counter from inside the design, so a check across the index's wrap would time out or leave the wrap untested.
     - moderate
     - With the register of MF-2 there is no wrap. The first view, the second view and a core reset in the middle of a view fit in the bench's four views.
     - the patched bench in both grades and both simulators within sign-off's bench time, and its planted faults (flag on the second view, flag not set again by a core reset, flag on beat 1)
   * - NB-1
     - Three-basis fits lose the Fisher matrix. The derivatives shared the expected counts' block shift and the ratios kept 20 to 22 bits, so F had about 12 bits against a condition number of 10\ :sup:`4` to 10\ :sup:`5`. Rays near their solution failed on a determinant at or below zero, or reported variances 0.16 to 2.2 times (F\ :sup:`−1`)\ :sub:`kk` / ln² 2, and a fit wandered along the weakly determined direction because the gradient kept a few bits.
     - serious
     - The derivatives take their own block shift, the ratios a common scale that gives the largest 23 or 24 bits, the residuals six bits more when all are small, and F two bits more when its sums allow (plan, Numerics). The variances of a converged fit are within 2\ :sup:`−9` + κ · 2\ :sup:`−21` of the inverse Fisher diagonal (plan, Accuracy of the variances). The solver takes one cycle more, 42 cycles of the 64.
     - ``make numerics`` (both single pixels and a 512-pixel view over six views, against the floating-point Fisher matrix, with five planted model faults in ``make numerics-fails``, runs/023); the loop unit bench's three sets, among them the passes of those pixels, RTL against the model
   * - NB-2
     - A write of 0 and a write of 1 to ``PHY_CTRL`` back to back, more than 36 core cycles after the last ``PHY_CFG`` write, held ``link_rst_n`` low for 10 core cycles, less than one period of the PHY's 16 ns receiver clock, so the PHY could miss the restart while the block's own receiver was reset.
     - low
     - A write of 0 to ``PHY_CTRL`` restarts the link start's wait as a ``PHY_CFG`` write does, so ``link_rst_n`` stays low for at least 37 core cycles (interface description, ``PHY_CTRL``).
     - ``tests/unit/link_wait``: restarts at nine spacings at both periods, failing below 32 ns, with planted faults (a stop that does not restart the wait, among others)
   * - NB-3
     - The first M9 strap (x = 43.1 to 44.9 µm) and the VSS bump sites at (44, 20) and (44, 60) stood in the PHY's keep-out, which reaches x = 48 µm.
     - moderate
     - The M9 straps start at x = 49 µm, and the bump sites moved with them to x = 49 to 289 µm (VSS) and 59 to 299 µm (VDD). The M8 straps that cross the keep-out without feeding the PHY end at x = 48 µm.
     - ``make check-layout`` (``keep-out grid`` and ``bump sites``, each with a planted fault in ``check-layout-fails``); sign-off ``ir`` (runs/022)
   * - NB-4
     - The layout check's keep-out judge counted supply shapes on M1 to M7 only, so NB-3 passed every run.
     - moderate
     - The judge counts every layer and allows only the 20 M8 straps that feed the PHY's own M7 supply pins and their vias, the one deviation from the keep-out (integration notes, Keep-out).
     - ``make check-layout-fails`` (a VDD shape on M9 and a VSS strap on M8 in the keep-out)
   * - NB-5
     - The reason of the PHY configuration and link reset exception said that both change only while the link is held in reset, but at a core reset ``cfg`` clears at the edge at which ``link_rst_n`` falls.
     - low
     - The reason now says when each changes (``constraints/func.sdc``, ``func_1g.sdc``). The PHY's views have no timing checks on these pins, and the receiver is already held in reset when both change at a core reset.
     - ``make check-flow`` (every exception has a reason); ``tests/unit/link_wait``
