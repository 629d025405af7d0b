# Harissa-BDE

Harissa-BDE is the basis decomposition engine of a photon-counting CT detector processor. For each ray (one pixel in one view, four 16-bit energy-bin counts) it fits two or three basis line integrals by Poisson maximum-likelihood Fisher scoring, three passes per ray from the pixel's previous result, and streams the coefficients and their variances out on AXI4-Stream. One block serves 512 pixels at up to 9 kHz views. It is taken to GDS in ASAP7 at 900 MHz, with a speed grade at 1 GHz on the same layout, as one flat level, `harissa_bde`, with sixteen `fakeram7_256x256` and six `fakeram_256x64` memories and the receive PHY `serdes_rx_phy` as a black box.

![Routed design: the calibration field of sixteen memories in four channels above the logic band, the PHY at the south-west corner, the placed logic in grey, the clock nets in colour and a yellow cross at each cluster of spare cells](doc/figures/layout.png)

The picture is the routed design of revision 4.0 from run `rec4` (runs/018, commit 49a9345): the memories in green, the PHY at the south-west corner, the placed cells in grey, the clock nets alone in the colours of their layers, and a yellow cross at the first cell of each of the 35 spare clusters, four in each of the field's channels, fifteen over the band and four beside the ports and reset synchronizers (`make layout-picture PICTURE_DEF=build/flow/results/asap7/harissa_bde/base/6_final.def PICTURE_ROUTING=clock PICTURE_MARK_PATTERN='spare_*'`).

Five releases are signed off, and each is rebuilt from its own commit (see Releases): release 1.0 is commit b8359fb (run `rel2`, runs/009), release 1.1 commit c52a0a5 (run `rel11`, runs/011), release 2.0, in which every memory is clocked only on its accesses, commit 396d81a (run `rel20`, runs/013), and release 3.0, which adds the 1 GHz speed grade, commit 9331c4f (run `rel30`, runs/016). This checkout is revision 4.0, a new base layout with spare cells for metal-only fixes. It is release 4.0, commit 0940ec4, signed off by run `rel40` (runs/019): on a clean checkout `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for both configurations, `harissa_bde` at 900 MHz and `harissa_bde-1g` at 1 GHz, with each record check 17 of 17 matched and every own check passed, and rebuilt the layout of run `rec4` (runs/018) exactly.

## Revision 4.0

Revision 4.0 is a new base layout of release 3.0's RTL with spare cells placed in it, so that the next fix of a released layout can be made in the metal layers alone (plan, Revision 4.0). Both grades, the outline, the pins and every target stay as in release 3.0. What changed:

- 35 clusters of tied-off LVT cells, 568 cells and 58.8 µm², stand on a grid over the band and the field's four channels, so that every register lies within about 30 µm of one, and beside the AXI and result port registers and the two reset synchronizers (`flow/spares.tcl`). A cluster holds inverters, buffers, NAND, NOR, AND, OR, XOR, an AOI, an OAI and two flip-flops; those beside the ports and synchronizers also a flip-flop with an asynchronous clear. Their own stage inserts them after the first placement, fixed and kept from repair, the scan swap and the stitch, and the reset synchronizers are now fixed beside their reset ports. runs/017 records the trial on release 3.0's placement that chose the stage. They count in the start utilization, 52.31% with them and 52.05% without, within the layout check's bound of 52.5%. The integration notes say where they are, what each cluster holds and how a metal-only fix uses them.
- No cell of the clock tree stands more than 80 µm from the cell that drives it, and the memory branches are repeated every 80 µm, so every clock net is within the 60 ps clock slew target at TT, the tree's own nets and the branch taps included (release 3.0: 108.2 ps on a tree net). The memory lead is aimed at 16 ps, which keeps every memory ahead of its input registers.
- The interface description states each domain's shortest reset, two rising edges of its own clock, as a requirement on the driver, and what the first access after a reset does; `tests/unit/resets` tests exactly that width at every phase (design review, SP-1).
- The interface description states the calibration store's order-free rule per pass, and `tests/top/cal_access` meets engine reads with writes that change the line (design review, SP-4).
- Sign-off's surviving mutant 19 is proved equivalent to the design at `u_prev`'s ports under the sequencer's access rule, and that rule on the whole block, by k-induction (`make mutant-proofs`). Mutant 29 is not equivalent: it leaves a claimed count buffer in the reading state, so a view's release frees the buffer that a frame is filling and the next frame is dropped. `tests/top/buffer_release` catches it (`make buffer-release`); sign-off's own check runs only the locked testbench and still lists it.
- The clock report judges every pin of the clock network by class, and the layout check and the scan trace count the spares apart.

The figures below are from run `rec4`, `make signoff SIGNOFF_ARGS=--record` in the working checkout at commit 49a9345, recorded in runs/018 (the own checks ran once on the one layout); the record is commit 0940ec4. The release run `rel40` on a clean checkout of 0940ec4 repeated them exactly (runs/019). Release 3.0's figures (run `rec3`, runs/015) stand beside them.

| Target | Specification | 900 MHz (`harissa_bde`) | 1 GHz (`harissa_bde-1g`) | Release 3.0, 900 MHz / 1 GHz | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, and every own check passing | SIGNOFF PASS, 30 checks, record written | SIGNOFF PASS, 30 checks, record written | the same | `make signoff SIGNOFF_ARGS=--record`, run `rec4` |
| Ray interval, Newton loop | 192 and 64 cycles at most | 192, 41 | 192, 41 | 192, 41 | sign-off `bench` |
| Setup, worst overall (both modes, SS, TT, FF, 5% OCV) | 0 ps | +31.5 ps (func SS, `axi_rst_n` to `s_axil_bvalid`, the raw reset's bound of 1,111 ps) | +31.5 ps (the same path and bound) | +38.0 / +38.0 ps | sign-off `slack` |
| Setup, register to register (func SS) | 0 ps | +144.8 ps (`u_solver.pick[6][1]` to `u_loop_mul.g_mac[6].u_mac.stage_sum[11]`) | +33.8 ps (the same path) | +186.4 / +75.4 ps | `make setup-groups` |
| Setup at the memories (func SS) | 0 ps | inputs +427.9 ps, outputs +458.3 ps | inputs +316.9 ps, outputs +347.3 ps | +451.3 and +538.8 / +340.3 and +427.8 ps | `make setup-groups` |
| Setup at the ports (func SS) | 0 ps | AXI inputs +819.6, AXI outputs +947.0, `m_axis_res_tready` +164.3, result outputs +259.7 ps | AXI inputs +597.6, AXI outputs +725.0, `m_axis_res_tready` +53.3, result outputs +148.7 ps | tready +195.4 / +84.4 ps, result outputs +257.1 / +146.1 ps | `make setup-groups` |
| Hold, both modes, all corners | 0 ps, at least +5 ps at FF | +5.6 ps (FF, `u_cal_bank2.macro_addr[7]` to its memory's `addr_in[7]`) | +5.6 ps (the same path) | +6.0 / +6.0 ps | sign-off `slack` |
| Hold buffers by cause | reported | 362: 142 at memory inputs, 77 at AXI inputs, 77 on the AXI and core hand-over, 59 on scan hops, 7 at `m_axis_res_tready` | the same layout | 219 (33 at memory inputs) | `make hold-report` on the layout of `rec4` (the same as r4d) |
| Slew and capacitance | Liberty's limits | no miss; 285.9 ps worst at SS (limit 320) | no miss | no miss | sign-off `electrical` |
| Clock insertion and skew, every core-clock sink | 350 ps and 80 ps at each corner | 290.1 and 40.2 ps at SS, 220.4 and 34.7 at TT, 182.5 and 32.2 at FF | the same tree | 291.9 and 68.9 ps at SS | `make clock-report` |
| Clock slew at TT, every clock net | 60 ps | tree nets 41.6 ps, memory branch taps 37.9, memory gates 19.7, memories 25.8, registers 39.5 ps (SS: 57.0, 41.5, 28.7, 40.3, 57.1) | the same tree | tree nets 108.2, taps 84.3 ps | `make clock-report` |
| Memory lead at each corner, bank 3 apart | reported | 6.0 to 20.3 ps at FF, 4.3 to 24.1 at TT, -0.5 to 27.8 at SS; bank 3 11.6 to 12.9 ps at every corner | the same tree | 12.5 to 34.5 ps at FF | `make clock-report` |
| Port skew | sign-off's | 11.8 ps `core_clk` (limit 55.6), 0.8 ps `axi_clk` | 11.8 ps `core_clk` (limit 50) | 15.8 ps | sign-off `clocks` |
| SLVT share | 25% of cells at most | 12.1% (10,236 of 84,900, 529 spares among them) | the same cells | 19.3% | `make check-layout` |
| Utilization at start | within the layout check's bound, 52.5%, 0.1% kept below it | 52.31% with the spares, 52.05% without (11,812.5 µm² of start cells and 58.8 µm² of spares), 0.19% below the bound | the same cells | 52.05% | `make check-layout` |
| Spare cells | about 30 µm from every register | 35 clusters, 568 cells, 58.8 µm²; farthest register 28.7 µm from a cluster; by type 28.2 (flop) to 29.9 µm (inverter), the asynchronous flop 241.6 µm (four clusters only); the routed spares equal those placed | the same layout | none | `make check-layout` |
| Outline, pins | 1.25:1, frozen; pins and pin order as release 1.0 | 309.474 x 247.590 µm; abstract byte-identical to releases 1.0, 2.0 and 3.0 | the same | the same | sign-off `goals`, `rebuilt` |
| Scan chains | 16, balanced within 10% | 16 of 764 to 765 flip-flops, all shifting in the routed netlist, the 74 spare flops outside them | the same | the same chains | `make check-layout`, `make scan-shift` |
| No unknown control output or memory clock after reset | none | none in 400 cycles | the same netlist | none | `make xprop` |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 1.35% | VDD 2.01%, VSS 1.35% | 2.02 / 2.03%, 1.35% | sign-off `ir` |
| Router and DRC | clean | 0 routing faults; sign-off DRC and LVS passed | the same layout | the same | sign-off `routing`, `drc`, `lvs` |
| Global route overflow | none | 143 tracks on 143 edges, cleared by detailed routing | the same layout | 100 tracks | the flow's global route log |
| Timing models against the flat block | within 2 ps at every port | 0.86, 0.54 and 0.48 ps worst over 224 ports at SS, TT and FF | the same under the 1 GHz constraints | 0.70, 0.45, 0.26 ps | `make check-views` |
| Timing models against release 3.0's | reported | up to 54.5 ps at SS (`s_axil_rdata[14]` setup), 32.0 at TT, 26.5 at FF | one set of models | | `scripts/model_moves.py` |
| Hand-off SDC against the signed-off SDC | within 0.1 ps | every port within 0.1 ps, both modes, each corner | the same | the same | `make check-handoff-sdc` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | 99.4%, 98.0% | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (19 proved equivalent by `make mutant-proofs`, 29 caught by `make buffer-release`) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off `mutants` |
| Power on the workload (TT) | `power_mw` at most 125 mW | 118.18 mW (standard cells 16.78, branch buffers 0.25, spares under 0.005, memories and PHY 101.13) | 120.02 mW | 118.09 / 119.91 mW | sign-off `power`, `scripts/power_groups.py` |

## Releases

Each release is rebuilt from a clean checkout of its commit, with an empty `build/`, on the default 4 threads (layouts repeat exactly at a fixed thread count, and each release's committed views were built at 4):

| Release | Commit | Sign-off run | Rebuilt by `make signoff SIGNOFF_ARGS=--release` on a clean checkout of |
|---|---|---|---|
| 1.0 | b8359fb | `rel2`, runs/009 | b8359fb (release 1.0 alone, 47 minutes), or c52a0a5 |
| 1.1 | c52a0a5 | `rel11`, runs/011 | c52a0a5 (both releases, 1 h 43 min) |
| 2.0 | 396d81a | `rel20`, runs/013 | 396d81a (1 h 37 min) |
| 3.0 | 9331c4f | `rel30`, runs/016 | 9331c4f (both grades on one layout, 1 h 11 min) |
| 4.0 | 0940ec4 | `rel40`, runs/019 | 0940ec4 (both grades on one layout, with the spare cells, 1 h 13 min) |

On commit c52a0a5 the command builds release 1.0 from synthesis through its routed, filled GDS, then release 1.1's ECO on that routed database and the hand-off views of both, and signs off both configurations with the own checks on both layouts (runs/011). The head builds release 4.0 and no earlier release: its RTL is release 3.0's, but its layout has the spare cells and the new clock tree, so release 3.0 is rebuilt from its own commit.

### Release 1.0

Release 1.0 is commit b8359fb. A clean checkout of it ran `make signoff SIGNOFF_ARGS=--release` (run `rel2`, runs/009, 47 minutes): the sign-off command gave `SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels` as a release run, its record check matched the 17 figures of `runs/signoff.csv`, and the clock report, layout check, scan shift, four-state reset simulation and timing model check passed (`SIGN-OFF RUN PASSED`). The test command passed on the same commit in 13 min 18 s. Its hand-off views are those committed under `views/` at that commit, and its plan and integration notes give the same figures.

The table belongs to commit b8359fb. Every figure of runs/008 is from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit d735b17 (run `rel1`, flow on 4 threads), whose layout is that of the flow of commit e7d5c80: the whole sign-off run in both modes, and the project's own scripts on that layout. Run `rel2` on b8359fb repeated them (runs/009).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ray interval | 192 cycles at most | 192 | sign-off `bench`, runs/008, d735b17 |
| Newton loop | 64 cycles at most | 41 | sign-off `bench`, runs/008, d735b17 |
| Cells | about 52,000 (estimate) | 73,838 after synthesis at P = 8 (69,037 at P = 4); 84,031 placed after repair | runs/001, 870effd; runs/008, d735b17 |
| Setup, both modes, SS, TT and FF, extracted, 5% OCV | 0 ps | +37.2 ps (func SS, `axi_rst_n` to `s_axil_rvalid`); +66.7 ps register to register | sign-off `slack`, runs/008, d735b17 |
| Hold, both modes, all corners | 0 ps | +2.3 ps (FF, a line register to its memory's `wd_in`) | sign-off `slack`, runs/008, d735b17 |
| Slew and capacitance | Liberty's limits | 265 ps worst at SS (limit 320), no capacitance miss | sign-off `electrical`, runs/008, d735b17 |
| Clock insertion and skew, core-clock sinks with the memories' clock pins | 350 ps and 80 ps | 268.6 ps and 36.9 ps at SS, 206.0 and 29.7 at TT, 174.6 and 28.5 at FF | `make clock-report`, runs/008, d735b17 |
| Port registers near the mean clock arrival | sign-off's port skew | 10.8 ps `core_clk`, 0.8 ps `axi_clk` at SS | sign-off `clocks`, runs/008, d735b17 |
| Clock slew at register clock pins | 60 ps | 44.4 ps at TT | sign-off `clocks`, runs/008, d735b17 |
| SLVT share | 25% of cells at most | 9.3% routed | `make check-layout`, runs/008, d735b17 |
| Utilization at start | 52% | 51.71% | `make check-layout`, runs/008, d735b17 |
| Outline | 1.25:1, fixed at RTL freeze | 309.474 x 247.590 µm = 76,622.7 µm² | `flow/outline.mk`; sign-off `goals`, runs/008 |
| Scan chains | 16, balanced within 10% | 16 of 761 to 762 flip-flops; all shift in the routed netlist | `make check-layout`, `make scan-shift`, runs/008, d735b17 |
| No unknown control output after reset | none | none in 400 cycles, routed netlist | `make xprop`, runs/008, d735b17 |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.61% | sign-off `ir`, runs/008, d735b17 |
| Router and DRC | clean | 0 router markers; sign-off DRC and LVS passed | runs/008, d735b17 |
| Global route overflow | none | 94 tracks over the adjusted capacity on 94 edges (open, see Status) | runs/006, runs/007, e7d5c80 |
| Timing models against the flat block | within 2 ps at every port | 1.04, 0.57 and 0.39 ps worst over 224 ports at SS, TT and FF | `make check-views`, runs/008 (models of 0ed5965 on the layout of d735b17) |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | sign-off `coverage`, runs/008, d735b17 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off `mutants`, runs/008, d735b17 |
| Power on the workload (TT) | | 171.0 mW, with the memories and the PHY counted twice (59.1 mW of their Liberty power and 95.0 mW stated); 111.9 mW with the stated power alone (plan, Power) | sign-off `power`, runs/008, d735b17 |

Figures resting on the memories' typical-only views are estimates: every timing path that touches a memory, and the power and drop, which take the memories' and the PHY's stated power on top of their Liberty power (plan, Power).

### Release 1.1

Release 1.1 is commit c52a0a5. It adds `RAY_FLAGS` at 0x00028 (`doc/interface.rst`), counts of the rays that leave with `failed` and with `saturated` set, made the way a routed block takes a late change: patches in `eco/ray_flags` applied to a copy, the copy synthesized with release 1.0's settings, and a scripted ECO stage on release 1.0's routed, filled database, which make rebuilds unchanged. The ECO inserts the changed registers and their cones (1,307 cells, 34 of them flip-flops), removes the 1,084 start cells that no longer serve, keeps every start cell in its place, clocks each new flip-flop from the leaf of its nearest flip-flop, stitches it into that flip-flop's chain, and repairs each mode on sign-off's own extraction (plan, ECO: RAY_FLAGS; runs/010).

A clean checkout of it ran `make signoff SIGNOFF_ARGS=--release` (run `rel11`, runs/011, 1 h 43 min, empty build folder): `SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels` and `SIGNOFF PASS harissa_bde-ray_flags: 32 passed; not applicable: antenna, levels`, both as release runs with their record checks matching all 17 figures of `runs/signoff.csv`, and every own check passed on both layouts (`SIGN-OFF RUN PASSED`). Both rebuilt layouts were identical to those of runs/009 and runs/010. The test command passed on the same commit, from a clean checkout with an empty home, in 14 min 49 s.

At commit c52a0a5, `signoff/harissa_bde.toml` judges release 1.0's layout and `views/` holds its views, while release 1.1's are `signoff/harissa_bde_ray_flags.toml` and `views/ray_flags/`. The integration notes say what changed for the top (nothing at the pins) and how the timing models moved.

The table belongs to commit c52a0a5, with the ECO's configuration `signoff/harissa_bde_ray_flags.toml`. The figures are from sign-off's run `eco6` with `--record` on the layout of commit 0d5c0f9 (runs/010), which the release run `rel11` repeated (runs/011). The own checks are from the layout of that run. Figures that the ECO leaves as in release 1.0 (outline, utilization at start, router and DRC outcome, drop, power) are sign-off's figures of that run too.

| Target | Specification | Measured, release 1.1 | Run, commit |
|---|---|---|---|
| Ray interval | 192 cycles at most | 192 | sign-off `bench`, runs/010 `eco6`, ea7f25c |
| Newton loop | 64 cycles at most | 41 | sign-off `bench`, runs/010 `eco6`, ea7f25c |
| Cells | about 52,000 (estimate) | 74,268 after synthesis of the patched copy; 84,316 placed | sign-off `size`, runs/010 `eco6`, ea7f25c |
| ECO against release 1.0's routed database | goals: no start cell moved, at most 2,900 cells added | 0 moved, 1,369 added, 1,084 removed, 0 resized, 4,524 nets rerouted | sign-off `frozen`, `goals`, runs/010 `eco6`, ea7f25c |
| Setup, both modes, SS, TT and FF, extracted, 5% OCV | 0 ps | +37.2 ps (func SS, `axi_rst_n` to `s_axil_rvalid`) | sign-off `slack`, runs/010 `eco6`, ea7f25c |
| Hold, both modes, all corners | 0 ps | +5.1 ps (FF, `u_axil.response[0]` to `u_axil.bresp_q[0]`) | sign-off `slack`, runs/010 `eco6`, ea7f25c |
| Slew and capacitance | Liberty's limits | no miss | sign-off `electrical`, runs/010 `eco6`, ea7f25c |
| Clock insertion and skew | 350 ps and 80 ps | 269.8 ps and 38.1 ps at SS, 206.6 and 30.3 at TT, 174.6 and 28.5 at FF | `make clock-report`, runs/010 `eco6` layout (0d5c0f9) |
| Clock slew at register clock pins | 60 ps | 46.7 ps at TT | `make clock-report`, runs/010 `eco6` layout (0d5c0f9) |
| SLVT share | 25% of cells at most | 9.7% routed | `make check-layout`, runs/010 `eco6` layout (0d5c0f9) |
| Scan chains | 16, balanced within 10% | 16 of 761 to 780 flip-flops; all shift in the routed netlist | `make check-layout`, `make scan-shift`, runs/010 `eco6` layout (0d5c0f9) |
| No unknown control output after reset | none | none in 400 cycles, routed netlist | `make xprop`, runs/010 `eco6` layout (0d5c0f9) |
| Static IR drop | 3% per rail | VDD 2.20% | sign-off `ir`, runs/010 `eco6`, ea7f25c |
| Router and DRC | clean | 0 router markers in the three routing steps of the ECO; sign-off DRC and LVS passed | sign-off `drc`, `lvs`, runs/010 `eco6`, ea7f25c |
| Timing models against the flat block | within 2 ps at every port | 1.14, 0.62 and 0.39 ps worst over 224 ports at SS, TT and FF | `make eco-check-views`, runs/010 `eco6` (views of ea7f25c) |
| Timing models against release 1.0's | (reported) | largest move 8.3 ps at SS (`m_axis_res_tlast`) | `make eco-model-moves`, runs/010 `eco6` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | sign-off `coverage`, runs/010 `eco6`, ea7f25c |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (none drawn in the new register) | sign-off `mutants`, runs/010 `eco6`, ea7f25c |
| Power on the workload (TT) | | 171.1 mW, counted as for release 1.0 | sign-off `power`, runs/010 `eco6`, ea7f25c |

### Release 2.0

Release 2.0 (commit 396d81a, run `rel20`, runs/013) was made from a new synthesis, and its main purpose was power (plan, Revision 2.0). The memories' Liberty views charge 1.345 pJ on each clock edge whether or not the macro is accessed, so each memory draws 2.42 mW at 900 MHz. In runs/008 that came to 53.2 mW of the block's 76.0 mW of Liberty power, although every memory is accessed in about 1% of cycles or less. What changed:

- Release 1.1's change is now in the source. `rtl/`, `model/`, the cases and the unit benches carry `RAY_FLAGS` as its patches made it, the top-level testbench is release 1.1's, and the `RAY_FLAGS` fault is planted in the RTL. The ECO configuration, its patches and its views are no longer in the head and stay at commit c52a0a5.
- Each memory wrapper (`bde_sram_256x256`, `bde_sram_256x64`) clocks its macro through a clock gate of its own, enabled by the wrapper's registered request `ce`, with `scan_en` on the gate's test enable so that the memories are clocked on every edge while shifting. The gate is `ICGx8DC_ASAP7_75t_R`, named in `bde_clk_gate`, because an `ICGx1` would drive the macro's 25 fF clock pin with about 385 ps of slew at SS, beyond the memory view's 227 ps. Each wrapper asserts that its macro is clocked exactly on its accesses in functional mode and on every edge in shift mode.
- Placement fixes each gate within 10 µm of its memory's clock pin (`flow/memory_gates.tcl`). The tree is built without the gates, and the gates are then tapped from it through branch buffers, one for each group of gates that stand together (a bank's four, a pair of band memories). Each tap is chosen so that the memories are clocked ahead of the registers that drive their inputs, by the lead that `flow/config.mk` sets at FF (`flow/memory_lead.tcl`). The lead is meant to cut the 928 hold buffers at the memory inputs of release 1.0.
- After the tree, the flops of each scan chain are reordered by clock leaf (`flow/scan_order.tcl`), to cut the 212 hold buffers on scan hops. The members and ends of each chain stay as stitched at placement, where CI checks them.
- The clock report lists the memory clock pins apart, with their leads and their slew against the memory view's 227 ps. The four-state reset simulation also checks that no memory clock pin is unknown or rises with an unknown request after reset, and the unit bench `tests/unit/memgate` plants faults in both wrappers.
- The hand-off views carry one SDC for each mode and corner, with the port delays as numbers, and these source nothing (see Hand-off views).
- No spare cells are added, and the outline stays as frozen.

With the memories clocked only on their accesses, the plan expected about 0.4 mW of their clock power to remain and sign-off's `power_mw` to fall from 171.1 mW to about 118 mW; sign-off measured 0.30 mW and 117.78 mW. The 95 mW of stated memory and PHY power that sign-off adds on top of the Liberty power does not change.

The figures below are from run `rec2`, `make signoff SIGNOFF_ARGS=--record` in the working checkout on the layout of commit 1444e34 with the views of db6dc2a, recorded in runs/012; the record is commit 396d81a. The release run `rel20` on a clean checkout of 396d81a repeated them exactly (runs/013).

| Target | Specification | Measured, revision 2.0 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, and every own check passing | SIGNOFF PASS, 30 checks, record written; every own check passed | `make signoff SIGNOFF_ARGS=--record`, run `rec2`, runs/012 |
| Ray interval | 192 cycles at most | 192 | sign-off `bench`, `rec2` |
| Newton loop | 64 cycles at most | 41 | sign-off `bench`, `rec2` |
| Cells | about 52,000 (estimate) | 74,252 after synthesis (sign-off `size`); 83,673 placed standard cells | sign-off `size`, `power` table, `rec2` |
| Setup, both modes, SS, TT and FF, extracted, 5% OCV | 0 ps | +33.9 ps (func SS, `axi_rst_n` to `s_axil_rvalid`); +63.0 ps register to register | sign-off `slack`, `rec2` |
| Hold, both modes, all corners | 0 ps | +6.2 ps (FF, `u_lane.control_hold4[0]` to the scan input of `u_lane.u_exp.trans[21]`) | sign-off `slack`, `rec2` |
| Hold at FF | at least +5 ps (plan, Revision 2.0) | +6.2 ps | sign-off `slack`, `rec2` |
| Hold buffers by cause | reported before and after, not a target (release 1.0: 928 at memory inputs, 212 on scan hops, 137 AXI inputs, 86 AXI to core, 1,432 in all) | 74 at memory inputs, 53 on scan hops, 67 AXI inputs, 72 AXI to core, 299 in all | `make hold-report` on the layout of `rec2` |
| Slew and capacitance | Liberty's limits | no miss; 256.5 ps worst at SS (limit 320); every switching port buffered | sign-off `electrical`, `rec2` |
| Clock insertion and skew, core-clock sinks with the memories' clock pins | 350 ps and 80 ps at each corner | 278.9 and 58.8 ps at SS, 221.0 and 56.7 at TT, 189.8 and 56.6 at FF | `make clock-report`, `rec2` |
| Clock insertion and skew, registers alone and memory clock pins apart | (reported) | registers' skew 39.3, 40.2 and 42.8 ps; memory pins 220.1 to 256.2, 164.3 to 198.4 and 133.2 to 166.0 ps, at SS, TT and FF | `make clock-report`, `rec2` |
| Memory lead on the registers that drive the memory inputs | set at FF, with the skew target held at every corner | 5.3 to 26.5 ps at FF (mean 17.1); 6.3 to 38.2 at SS, 5.0 to 29.3 at TT | `make clock-report`, `rec2` |
| Memory clock slew | 227 ps (memory view), and the 60 ps clock target at TT | 41.6 ps at SS, 26.8 ps at TT | `make clock-report`, `rec2` |
| Port registers near the mean clock arrival | sign-off's port skew | 18.5 ps `core_clk` (limit 55.6), 0.8 ps `axi_clk` at SS | sign-off `clocks`, `rec2` |
| Clock slew at register clock pins | 60 ps | 43.8 ps at TT (sign-off), 42.2 ps (clock report) | sign-off `clocks`, `rec2` |
| SLVT share | 25% of cells at most | 11.7% routed | `make check-layout`, `rec2` |
| Utilization at start | 52%, within the layout check's half point (52.5% at most) | 51.94% with the gates and `RAY_FLAGS` counted (11,786.7 µm² of start cells), against 51.71% in release 1.0 | `make check-layout`, `rec2` |
| Outline | 1.25:1, fixed at RTL freeze (309.474 x 247.590 µm) | 76,623 µm², unchanged | sign-off `goals`, `rec2` |
| Scan chains | 16, balanced within 10% | 16 of 764 flip-flops; all 16 shift in the routed netlist | `make check-layout`, `make scan-shift`, `rec2` |
| No unknown control output or memory clock after reset | none | none in 400 cycles; 22 memory clocks known from the release of the resets, 512 rising edges | `make xprop`, `rec2` |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 1.82% | sign-off `ir`, `rec2` |
| Router and DRC | clean | 0 routing faults; sign-off DRC and LVS passed | sign-off `routing`, `drc`, `lvs`, `rec2` |
| Global route overflow | none | 164 tracks on 164 edges, at the previous-result memories as before (release 1.0: 94 tracks on 94 edges); cleared by detailed routing | the flow's global route log, `rec2` |
| Timing models against the flat block | within 2 ps at every port | 0.83, 0.78 and 0.59 ps worst over 224 ports at SS, TT and FF | `make check-views`, `rec2` |
| Timing models against release 1.1's | (reported) | up to 143 ps at SS (result port, whose clock-to-output arcs grew; cause not traced) and 79 ps at FF; a new synthesis and layout (integration notes, Release 2.0) | `scripts/model_moves.py` on the model check logs of both |
| Hand-off SDC against the signed-off SDC | within 0.1 ps at every port, both modes, each corner | all 222 ports within 0.001 ps in both modes at SS, TT and FF | `make check-handoff-sdc`, `rec2` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | sign-off `coverage`, `rec2` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors of release 1.0) | sign-off `mutants`, `rec2` |
| Power on the workload (TT) | `power_mw` at most 125 mW (locked goal) | 117.78 mW (171.1 in release 1.1); 111.6 mW with the stated memory and PHY power alone (plan, Revision 2.0) | sign-off `power`, `rec2` |

Release 1.1's ECO row has no counterpart here, since the revision is a new layout and not an ECO. As for the releases, figures resting on the memories' typical-only views are estimates.

### Release 3.0

Revision 3.0 adds a 1 GHz speed grade (plan, Revision 3.0): `core_clk` at 1.000 ns and `axi_clk` at 2.000 ns, so that a view takes 98.3 µs (10.17 kHz) against 109.2 µs at 900 MHz. The outline, pins, pin order, memories and PHY stay as in release 2.0, so the block drops into the same place in the processor. One layout is closed at 1 GHz and signed off in two configurations: `harissa_bde`, the specification at 900 MHz with its limits and release 2.0's constraints unchanged, and `harissa_bde-1g` (`signoff/harissa_bde_1g.toml`), with its own locked limits, design file (`design_1g.json`) and constraints (`constraints/func_1g.sdc`, `constraints/shift_1g.sdc`). In the 1 GHz constraints the crossing, PHY and link bounds are one core period (1,000 ps) and the scan ports' share in `func` is 250 ps, while the raw resets keep their bound of 1,111 ps, a time that the reset-to-valid gates need beside the 1.0 ns AXI output delay. What changed:

- Release 2.0's layout missed setup at 1 GHz by 48.0 ps on 46 endpoints: 24 of logic depth in the loop pool's first multiply stage and the solver, 15 of port budget at `m_axis_res_tready`, 7 of clock skew, none at a memory or across the field (runs/014, `make setup-causes`). A synthesis at 1.000 ns took the start cells to 52.67%, over the layout check's bound of 52.5%, before any stage. So synthesis keeps the 900 MHz constraints and the flow closes the layout at 1 GHz from placement on by Vt and size. No pipeline stage was added: the Newton loop stays at 41 cycles and a ray leaves every 192.
- The result stream's and AXI outputs' registers are fixed beside their ports before placement (`flow/port_registers.tcl`). In release 2.0 some result output buffers stood up to 84 µm from their ports, and that wire had lengthened the result outputs' clock-to-output arcs of the timing models (from 328 ps in release 1.1 to 467 ps); no result output now carries more than 0.62 fF of pin capacitance.
- Each memory branch is repeated at most every 100 µm, the last repeater beside the gates, so the gates' clock pins see 20.8 ps of slew at TT where release 2.0 had up to 166 ps at FF (`flow/memory_lead.tcl`). Every memory leads its input registers, bank 3 included.
- The link start waits 36 core cycles after the last PHY configuration write instead of 31, which had left the PHY exactly 32.0 ns of settled configuration at 1 GHz (design review, SG-3).
- New benches on the whole block, each run at both grades with planted faults that fail it: the link start wait (`tests/unit/link_wait`), the port valids through resets (`tests/unit/resets`) and AXI calibration accesses beside pair starts and while the engine runs (`tests/top/cal_access`).

Release 3.0 is commit 9331c4f, signed off by run `rel30` (runs/016). The figures below are from run `rec3`, `make signoff SIGNOFF_ARGS=--record` in the working checkout at commit f21d2da, recorded in runs/015 (the own checks ran once on the one layout); the record is commit 9331c4f. The release run `rel30` on a clean checkout of 9331c4f repeated them exactly (runs/016).

| Target | Specification | 900 MHz (`harissa_bde`) | 1 GHz (`harissa_bde-1g`) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, and every own check passing | SIGNOFF PASS, 30 checks, record written | SIGNOFF PASS, 30 checks, record written | `make signoff SIGNOFF_ARGS=--record`, run `rec3` |
| Ray interval | 192 cycles at most | 192 | 192 | sign-off `bench` |
| Newton loop | 64 cycles at most | 41 | 41 | sign-off `bench` |
| Setup, worst overall (both modes, SS, TT, FF, 5% OCV) | 0 ps | +38.0 ps (func SS, `axi_rst_n` to `s_axil_rvalid`, the raw reset's bound of 1,111 ps) | +38.0 ps (the same reset path, whose bound stays 1,111 ps) | sign-off `slack` |
| Setup, register to register (func SS) | 0 ps | +186.4 ps (`u_bin.derivative_queue[1][1][16]` to `u_loop_mul.g_mac[3].u_mac.stage_sum[30]`) | +75.4 ps (the same path) | `make setup-groups` |
| Setup at the memories (func SS) | 0 ps | inputs +451.3 ps, outputs +538.8 ps | inputs +340.3 ps, outputs +427.8 ps | `make setup-groups` |
| Setup at the ports (func SS) | 0 ps | AXI inputs +852.5, AXI outputs +971.2, `m_axis_res_tready` +195.4, result outputs +257.1 ps | AXI inputs +630.5, AXI outputs +749.2, `m_axis_res_tready` +84.4, result outputs +146.1 ps | `make setup-groups` |
| Hold, both modes, all corners | 0 ps, at least +5 ps at FF | +6.0 ps (FF, shift, `scan_in[11]` to `u_loop_mul.g_mac[0].u_mac.stage_sum[21]`) | +6.0 ps (the same path) | sign-off `slack` |
| Hold buffers by cause | reported | 219: 33 at memory inputs, 50 on scan hops, 75 at AXI inputs, 51 on the AXI and core hand-over, 5 at `m_axis_res_tready`, 5 register to register (release 2.0: 299) | the same layout | `make hold-report` on g1i, whose layout `rec3` rebuilt |
| Slew and capacitance | Liberty's limits | no miss; 239.7 ps worst at SS (limit 320) | no miss; 239.7 ps worst at SS | sign-off `electrical` |
| Clock insertion and skew, every core-clock sink | 350 ps and 80 ps at each corner | 291.9 and 68.9 ps at SS, 223.6 and 58.3 at TT, 188.3 and 54.2 at FF | the same tree | `make clock-report` |
| Memory lead at each corner, bank 3 apart | reported | 16.1 to 54.5 ps at SS, 14.5 to 40.8 at TT, 12.5 to 34.5 at FF; bank 3 22.6 to 23.8 ps at every corner (release 2.0: 5.3 ps at FF) | the same tree | `make clock-report` |
| Clock slew at the memory gates' and memories' clock pins | 60 ps at TT | gates 20.8 ps at TT, 29.2 at SS, 18.2 at FF; memories 25.8 at TT, 40.3 at SS | the same tree | `make clock-report` |
| Clock slew at register clock pins, port skew | 60 ps; sign-off's port skew | 43.4 ps at TT; 15.8 ps `core_clk` (limit 55.6), 0.8 ps `axi_clk` | 43.4 ps at TT; 15.8 ps `core_clk` (limit 50), 0.8 ps `axi_clk` | sign-off `clocks` |
| SLVT share | 25% of cells at most | 19.3% (16,205 of 84,006), 11.7% in release 2.0 | the same cells | `make check-layout` |
| Utilization at start | within the layout check's bound, 52.5% | 52.05%, 11,812.5 µm² of start cells against release 2.0's 11,786.7 | the same cells | `make check-layout` |
| Outline, pins | 1.25:1, frozen; pins and pin order as release 1.0 | 309.474 x 247.590 µm; abstract byte-identical to releases 1.0 and 2.0 | the same | sign-off `goals`, `rebuilt` |
| Scan chains | 16, balanced within 10% | 16 of 764 to 765 flip-flops, all shifting in the routed netlist | the same | `make check-layout`, `make scan-shift` |
| No unknown control output or memory clock after reset | none | none in 400 cycles | the same netlist | `make xprop` |
| Static IR drop | 3% per rail | VDD 2.02%, VSS 1.35% | VDD 2.03%, VSS 1.35% | sign-off `ir` |
| Router and DRC | clean | 0 routing faults; sign-off DRC and LVS passed | the same layout | sign-off `routing`, `drc`, `lvs` |
| Global route overflow | none | 100 tracks on 100 edges, cleared by detailed routing (release 2.0: 164) | the same layout | the flow's global route log |
| Timing models against the flat block | within 2 ps at every port | 0.70, 0.45 and 0.26 ps worst over 224 ports at SS, TT and FF | the same under the 1 GHz constraints | `make check-views` |
| Timing models against release 2.0's | reported | up to 112.7 ps at SS (the result port, now faster) and 66.5 ps at FF | one set of models | `scripts/model_moves.py` |
| Hand-off SDC against the signed-off SDC | within 0.1 ps | every port within 0.001 ps, both modes, each corner | every port within 0.001 ps | `make check-handoff-sdc` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | 99.4% of lines, 98.0% of branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (the same two survivors) | sign-off `mutants` |
| Power on the workload (TT) | `power_mw` at most 125 mW | 118.09 mW (release 2.0: 117.78) | 119.91 mW | sign-off `power` |
| Bench from random starts | passes | 6 seeds, 42 runs passed | 6 seeds, 42 runs passed | `make bench-random` |

## Layout of the repository

- `rtl/`: the SystemVerilog, one module per file, with release 1.1's `RAY_FLAGS` and the memory clock gates; `design.json` lists it with the 900 MHz periods and `design_1g.json` with the 1 GHz ones.
- `tb/`: the self-checking top-level testbench (seven runs), its PHY feed package and memory models for the project's own simulator runs. `tests/cases/` holds the vectors that `model/gen_cases.py` writes from the bit-exact reference model `model/bde_model.py`, `tests/unit/` the unit benches (`memgate` for the memory clock gates, `link_wait` for the link start's wait and `resets` for the port valids through resets, both on the whole block at both grades), `tests/top/cal_access/` the directed calibration access bench on the whole block, `tests/gate/` the gate-level scan shift and four-state reset benches, and `tests/faults/` the planted faults of the sign-off configuration.
- `doc/`: the plan (`plan.rst`, the specification with its numerics, floorplan, clock tree and margins), the ports and registers (`interface.rst`), the integration notes for the chip team (`integration.rst`) and the design review table (`design_review.rst`).
- `constraints/`: `func.sdc` and `shift.sdc` for the specification's 900 MHz, `func_1g.sdc` and `shift_1g.sdc` for the 1 GHz grade, in ps.
- `flow/`: outline (`outline.mk`, frozen), floorplan, power grid, pins, taps, scan swap and stitch, placement with the field's regions, the memory clock gates beside their pins (`memory_gates.tcl`) and the port registers beside their ports (`port_registers.tcl`), clock tree with the memories' repeated branches (`memory_lead.tcl`) and the scan order by leaf (`scan_order.tcl`), repair, routing, the ECO rounds on the routed database (`eco.tcl`), the stages of a functional ECO on a routed release (`eco_insert.tcl`, `eco_round.tcl`, `eco_fill.tcl`), the hand-off views, the picture and the flow checks.
- `views/`: the block's abstract LEF and timing models at SS, TT and FF, written by `make views` (revision 3.0's, which serve both grades; the abstract is byte-identical to releases 1.0 and 2.0), and the PHY's LEF, Liberty (SS, TT, FF) and simulation model, with their generator.
- `scripts/`: the layout check, the clock report, the hold buffer report, the timing model check, the hand-off SDC writer (`handoff_sdc.tcl`) and its check (`port_slacks.tcl`, `check_handoff_sdc.tcl`), the scan chain tracer, the cell models for the gate-level benches, and for a functional ECO the cone search (`eco_cones.py`), the frozen check's except list (`eco_except.py`) and the comparison of two sets of timing models (`model_moves.py`); for the speed grade, the failing setup endpoints by unit and cause (`setup_paths.tcl`, `setup_causes.py`) and the worst setup path by group (`setup_groups.tcl`).
- `signoff/`: the sign-off configurations of both grades (`harissa_bde.toml` at 900 MHz, `harissa_bde_1g.toml`, named `harissa_bde-1g`, at 1 GHz) with what they share (`block.toml`), the locked limits of each, and the open items (`signoff/pending`).
- `runs/`: the run table and a record of each run that decided something.
- `tools/`: everything that names the synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step.

## Running

The tools must be installed as on the chip machine: the four tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, SymbiYosys with Yices, Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which the project needs and does not contain.

The test command, which CI runs through `.ci/run`:

    make test

It runs, in order: `signoff run signoff/harissa_bde.toml --only lock,design,bench,coverage,mutants,faults`; `signoff run signoff/harissa_bde_1g.toml --only lock,design,bench`, the bench at 1 GHz (`make function-1g`); the proof of sign-off's surviving mutant 19 (`make mutant-proofs`) and the bench that kills mutant 29 (`make buffer-release`); synthesis and the flow through placement (`make place`); the flow checks, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, in both modes (`make check-flow`, and `make check-flow-fails` to see them fail on a planted bad constraint); the layout check against the floorplan and scan targets (`make check-layout`, and `make check-layout-fails`, which plants one fault for each of its judges); equivalence of the placed, scan-stitched netlist with the RTL (`make equivalence`); and `signoff run --early` on the placed design (`make early`). On the releases' commits it took 13 to 15 minutes.

The whole flow, the hand-off views and the sign-off, which CI does not run:

    make signoff

It builds the block from synthesis through the routed, filled GDS with its ECO rounds (`make gds`) and the hand-off views of both grades (`make views`), and runs `signoff run signoff/harissa_bde.toml` in full with `-j 10`. Then it runs the own checks on the routed layout: the clock report, the layout check, the scan shift and four-state reset simulations, and the timing model check and the hand-off SDC check of both grades (`make check-views`, `make check-handoff-sdc`). Last it runs `signoff run signoff/harissa_bde_1g.toml` in full on the same layout. It signs off both configurations of the one layout, and the releases are rebuilt from their own commits (see Releases). `SIGNOFF_ARGS=--record` or `--release` is passed on to the sign-off run. Every step runs even when one before it fails, and the target fails unless sign-off gives SIGNOFF PASS and every own check passes. For release 4.0 the whole target took 1 h 13 min on a clean checkout (`rel40`): the flow to GDS about 12 minutes on the default 4 threads, the views 10 with six at a time, each sign-off run about 25 on ten jobs and the own checks 16.

Own checks, for what the sign-off command does not measure, each with a target that must see it fail on a planted fault:

| Check | Target | Planted fault |
|---|---|---|
| Utilization at the start with and without the spare cells and its margin below the bound, aspect, keep-out (cells and supply shapes), PHY supply isolation and its port wires, macro orientation, pin sides, routing layers, scan chains and their balance with no spare on them, scan enable tree with the 22 memory clock gates, SLVT share; the spares by type and cluster, their ties, their places against the placed design and their reach from every register | `make check-layout` (`CHECK_DEF=` a routed DEF, against `CHECK_SPARES_DEF`, the placed one) | `make check-layout-fails`: one fault a judge, a spare removed and a spare's input on a scan net |
| Clock insertion and skew over every core-clock sink at each corner, the registers alone, the memory clock pins apart with their leads (bank 3 apart), the memory inputs' setup slack at SS, port registers; the slew of every pin of the clock network by class (tree nets, memory branch taps, memory gates, memories, registers) at TT against 60 ps and listed at SS and FF, the memories against their view's 227 ps, each clock net over the target named; no spare flop on a clock | `make clock-report CLOCK_DEF=...` | `make clock-report-fails`: a 10 ps skew limit, and port registers taken for spares; `make clock-report-slew-fails`: the kit's weakest buffer at the tree's root |
| Scan shift through every chain of the routed netlist, with the spare flops counted apart | `make scan-shift` | `make scan-shift-fails`: one scan input cut, and a spare flop on a chain |
| No unknown control output after reset, and no memory clock pin unknown or rising with an unknown request, four-state | `make xprop NETLIST=...` | `make xprop-fails`: an unknown at the result valid register, and an unknown request at one memory |
| Unconstrained endpoints and constraints that match nothing, both modes | `make check-flow` | `make check-flow-fails` |
| Every port's setup and hold slack of each corner's timing model in a test top against the flat routed block, within 2 ps, under each grade's constraints | `make check-views` | `make check-views-fails`: one arc 3 ps slower |
| Every port's setup and hold slack on the routed block under the hand-off SDC against the signed-off SDC, both grades and both modes at each corner, within 0.1 ps, and no file sourced | `make check-handoff-sdc` | `make check-handoff-sdc-fails`: one output delay 0.5 ps larger, and a copy that sources the helper |
| Every hold buffer sorted by the pins it feeds and what launches them | `make hold-report` | `make hold-report-fails`: a clock buffer named as a hold buffer |
| Each memory clocked on its accesses alone in functional mode and on every edge in shift mode, both wrappers | `make unit` (`tests/unit/memgate`) | `tests/unit/memgate/run.sh faults`: enable tied high, enable from `we`, test enable tied low or high, the gate bypassed, the test enable ORed with the clock after the gate, each in both wrappers and both simulators |
| The link start held at least 32 ns after the last PHY configuration write at the PHY's pins, at 1.000 and 1.111 ns | `make unit` (`tests/unit/link_wait`) | `make unit-faults`: a settle count of 30, a count not restarted, a start not held |
| AXI valids low through every AXI reset and the stream's `tvalid` through every core reset; resets of exactly two rising edges at every phase, each domain alone, in mid-traffic, with an access in the first cycle after; shorter resets reported apart as outside the specification; both grades, both simulators | `make unit` (`tests/unit/resets`) | `make unit-faults`: each valid ungated or gated by the synchronized reset, and a port register one stage deeper on its reset tree (three faults) |
| AXI calibration writes and reads beside pair starts and ends and while the engine runs, against a reference store and the model; writes that change a line while a ray that reads it is in flight, against the model's result with the new line from pass 1, 2 or 3 or never, and directed writes between pass 1 and pass 2 that must give new from pass 2; at both grades | `make cal-access` | `make cal-access-fails`: read capture a cycle early or late, the engine's line read a cycle early, the write-back a cycle late, the AXI line read a cycle early, a write-back that mixes a line within a pass, byte strobes ignored |
| A count buffer released at a view's end while the next frame fills the other one, then a third frame: no frame dropped and every view run, at both grades and both simulators | `make buffer-release` | `make buffer-release-fails`: sign-off's mutant 29 |
| Sign-off's surviving mutant 19 equal to the design at `u_prev`'s ports under the sequencer's access rule, and that rule on the whole block, by k-induction | `make mutant-proofs` | `make mutant-proofs-fails`: four planted faults, each of which must not prove |

Flat timing across a hierarchy does not apply: the block is one level, with the PHY and the memories as black boxes timed by their Liberty views.

ECO targets, kept for the next late change to a signed-off release (none is open): each stops unless `ECO=NAME` names a change, whose patches stand in `eco/NAME` and whose configuration is `signoff/harissa_bde_NAME.toml`. Release 1.1 was made with them, and its patches and configuration are at commit c52a0a5. They are `make eco-copy`, `make eco-synth`, `make eco-cones`, `make eco-layout`, `make eco-gds`, `make eco-views`, `make eco-check-views`, `make eco-except` (writes the except list), `make eco-except-check`, `make eco-model-moves`, `make eco-function` (the ECO configuration's lock, design and bench on the patched copy), `make eco-unit` (the copy's unit benches) and `make eco-unit-fails` (the faults that the change's own unit bench plants). `make bench-random` runs the testbench from random register and memory values (`BENCH_DESIGN=build/eco/NAME/design.json` for an ECO's copy).

Other targets: `make synth`, `make synth-p4` (the count at P = 4), `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds`, `make views`, `make layout-picture` (`PICTURE_DEF=`, `PICTURE_ROUTING=1` for the signal wires, `clock` for the clock nets), `make freeze-outline`, `make equivalence`, and `make unit` for the unit benches. Every stage keeps a sum of its inputs and runs again only when their content changes. `build/` holds all results and is never committed.

## Hand-off views

`make views` writes the views into `build/views` from the routed database: the merged, filled GDS with the memories and the PHY as empty cells; the abstract LEF (pins on their layers and sides, obstructions on M1 to M7, the M8 and M9 supplies with the bump sites and the PHY's VDDA and VSSA feeds); a Liberty timing model at SS, TT and FF, each written in a session of its own from the functional constraints without `set_driving_cell`; the routed netlist with and without physical cells; SPEF for each corner; and an SDC for each grade and mode at each corner (`harissa_bde_func_ss.sdc` and so on for 900 MHz, `harissa_bde_func_1g_ss.sdc` and so on for 1 GHz, twelve files). Each SDC is the signed-off constraints of its mode with every port delay written as a number from the clock port for that corner's clock tree, so it sources nothing (`scripts/handoff_sdc.tcl`). The LEF and the three Liberty files are committed under `views/`, and the configuration's `rebuilt` check compares them with those it rebuilds. `doc/integration.rst` gives the outline, the ports and their budgets, the clocks, power, resets, scan, the derivation of the hand-off SDC's port delays and the use of the views.

## RTL freeze

The RTL of release 1.0 was frozen at commit 73eb012, with the outline that the 52% rule gave: a die of 309.474 x 247.590 µm, 76,622.7 µm², written by `flow/outline.tcl` from 11,733.7 µm² of start cells and kept in `flow/outline.mk`, from which the floorplan now reads it (runs/002 `int`, measured again by the layout check of runs/008). The core stops one row inside the die's south and north edges. A later RTL change needs a reason from a report, a review or a failing test. Release 1.1 changed the RTL only through its patches. Revision 2.0 changes it for two reasons: release 1.1's `RAY_FLAGS` joins the source, and the memory clock gates answer the memories' clock power in sign-off's power report (runs/008). The outline stays as frozen, so the start utilization rises a little above 52% with the gates and release 1.1's cells, which the start figure never counted. It was measured again at 51.94% (11,786.7 µm² of start cells), within the layout check's bound of 52% (run `rec2`). Revision 2.0's RTL freeze is declared at commit f1f39f2, the gates having passed the bench there; later RTL changes need a reason from a report, a review or a failing test. Revision 3.0 reopened the freeze for the reasons that its speed grade allows, and one applied: the link start's wait, 31 core cycles, gave the PHY 32.0 ns of settled configuration at 1 GHz, exactly the two receiver clock periods that it stands for (design review, SG-3), so it became 36 cycles (commit cbc53e1). No pipeline stage was needed (runs/014, runs/015). The RTL of revision 3.0 is frozen again at commit cbc53e1, where the bench passed in both grades.

## Status

Done for the releases: specification, reference model, RTL at full size and frozen, testbench, constraints by mode, synthesis, floorplan, power grid, scan stitching, placement, clock tree, repair, routing with ECO rounds, fill and GDS, the hand-off views and the integration notes, and the whole sign-off in both modes: release 1.0 (runs/009), release 1.1's RAY_FLAGS ECO (runs/011) and release 2.0's memory clock gates (runs/013), each SIGNOFF PASS on a clean checkout of its commit with every own check passing.

Revision 3.0 adds the 1 GHz speed grade on one layout: run `rec3` gave SIGNOFF PASS for both configurations with their records written and every own check passing (runs/015). Release 3.0 is commit 9331c4f: the release run `rel30` on a clean checkout built the one layout and gave SIGNOFF PASS for both configurations with both records matched and every own check passed (runs/016). The test command passed on a clean clone of 9331c4f in 13 min 35 s. `signoff/pending` is empty, and it held no tool row to try again.

Closed in revision 3.0: the result port's longer clock-to-output arcs of release 2.0 are traced to output buffers up to 84 µm from their ports and fixed by placing the port registers beside the ports; the memory branches are repeated, so the gates' clock pins see 18 to 29 ps of slew instead of up to 166 ps; bank 3 leads its input registers by 23.6 ps at FF instead of 5.3; global route overflow fell from 164 to 100 tracks; `make bench-random` ran on the revision in both grades.

Revision 4.0 adds spare cells for metal-only fixes on a new base layout: run `rec4` gave SIGNOFF PASS for both configurations with their records written and every own check passing (runs/018). The test command passed on a clean clone of c9bdd96, whose code the record commit keeps, in 19 min 25 s, run beside the record run. Release 4.0 is commit 0940ec4: the release run `rel40` on a clean checkout built the one layout and gave SIGNOFF PASS for both configurations with both records matched and every own check passed (runs/019). `make bench-random` passed 42 of 42 runs at each grade. `signoff/pending` is empty, and it held no tool row to try again.

Closed in revision 4.0: the shortest reset is specified, two rising edges of each domain's clock, and tested at exactly that width (the resets bench's former `MISS` is now reported as outside the specification); every clock net, tree nets and taps included, is within 60 ps at TT; the calibration store's order-free rule is stated per pass and tested with writes that change a line under a ray in flight; mutant 19 is proved equivalent and mutant 29 has a test that catches it; `tools/sim/bench.sh` runs the design file's own period exactly.

Open items. None of them concerns sign-off.

- Spare cells. A metal-only fix has not been made on this layout, so the way the integration notes describe has not been run; the layout check's spare judges would report the spares that such a fix uses, which its configuration must then name, and no target does that yet. The spare flops are on no scan chain, so a flop that a fix builds from one is not scanned. Only the four clusters beside the ports and the reset synchronizers hold a flop with an asynchronous clear. The farthest register lies 28.7 µm from a cluster, judged at 1.2 times the 30 µm reach.
- Resets shorter than two rising edges of their clock are outside the specification, and `tests/unit/resets` reports what they do on lines of their own: a held response or stream beat can show again after such a reset, and after one that spans no edge an AXI access in the first cycles can be lost. The bench is zero-delay RTL, so it does not cover the reset's setup before the first edge, nor the race at the release between a raw-reset gate opening and its port flop clearing.
- The calibration path's margins are those of release 2.0 and thin (tests/top/cal_access): at a pair that starts from an idle sequencer, the read-modify-write's write-back comes one cycle before the engine's first line read, and at a pair's end a channel 3 access may reload the line at the same edge at which the engine's last select reads it. Both are correct, and any later change that reads the AXI line earlier or selects later breaks them; the bench's planted faults show it. The interface description now gives the order-free rule per pass, and the bench checks writes that change a line under a ray in flight against each pass boundary; the rule that several writes to one line may be seen in part, in write order, is stated but not tested, and the bench's check of its own write planning (`in-flight plan`) has no planted fault.
- The link start's wait is released one cycle after its count ends: 36 cycles give 37.0 ns at the PHY's pins at 1 GHz. Release 2.0's 31 cycles gave 32.0 ns, not the 31 ns that the design review assumed.
- Until revision 4.0, `tools/sim/bench.sh` ran a period of 1.111 ns as 1.12 ns (1.112 ns in Verilator), and `make bench-random` on `design_1g.json` ran at that period too, not at 1 GHz; the runs of revision 3.0 reported for the 1 GHz grade were therefore at 1.12 ns. It now runs the design file's own period, which a probe prints (`core_clk period measured 1.111000 ns over 1000 cycles`).
- The memory lead is set at FF on estimated wires. In revision 3.0 it came out 9 to 25 ps longer routed; with revision 4.0's tree it came out up to 5 ps shorter, so the aim was raised from 12 to 16 ps, which gives 6.0 to 20.3 ps routed at FF (runs/018). 142 of the 362 hold buffers still stand at memory inputs, against 33 of 219 in release 3.0.
- The memory clock gate unit bench has a listed miss. A `scan_en` pulse, high or low, across exactly one rising edge and no falling edge makes the wrappers' own assertions fire although the macro gets the right edges, since the assertions see the test enable only at falling edges of the clock and miss a pulse between two of them. `tests/unit/memgate/run.sh` runs that case apart and reports it on a `MISS` line, and fails only when something else fails in it. No change was made for it.
- In releases 1.0 and 1.1, global routing still ends with 94 tracks over the adjusted capacity on 94 edges, at the mouth of the previous-result memories' pair in the band and at the field's mid-line, which detailed routing clears (0 markers). Three attempts: regions over the whole channel (kept, 381 to 99 tracks), channel feet left to the band (dropped), fewer hold buffers (kept, to 94). See runs/006 and runs/007. Revision 2.0 ends global routing with 164 tracks on 164 edges, at the same previous-result memories (tightest gcell at x = 227 µm, y = 43 µm), which detailed routing clears; no fourth attempt was made, since it shows no new cause (runs/012). Revision 3.0 ends it with 100 tracks on 100 edges (runs/015), and revision 4.0 with 143 on 143 (runs/018).
- Hold at sign-off is +2.3 ps at FF in release 1.0. Its ECO rounds repair to 3 ps over the requirement on their own extraction, which reads some clock leaves a few ps earlier than sign-off's (runs/007); a 7 ps margin gave +3.7 ps on an earlier layout and was not taken. Release 1.1's ECO rounds are timed on sign-off's own extraction and repair to 5 ps, which gave +5.1 ps at sign-off for 30 hold buffers and 57 nets routed again (runs/010). Revision 2.0 runs rounds on sign-off's extraction after the flow's own, aimed at 6 ps, and sign-off reads +6.2 ps at FF (runs/012), +6.0 ps in revision 3.0 (runs/015) and +5.6 ps in revision 4.0 (runs/018).
- Sign-off's mutant check keeps two survivors, 28 of 30 and 20 of 20, in every release: survivor 19, `u_prev.macro_we[0]` stuck at 1, and survivor 29, a constant bit inverted in `u_count.buffer_state`. Mutant 19 is proved equivalent at `u_prev`'s ports under the sequencer's access rule (no read beside a write, and a word that was read is written before it is read again), and that rule is proved on the whole block, by k-induction in SymbiYosys, with the memories modelled as returning the old word when it is written in the same cycle (`make mutant-proofs`); the equivalence checker compares memories at their pins, where the mutant does write, and cannot take it. Mutant 29 is not equivalent, contrary to the argument that releases 1.0 to 3.0 gave here, which was about another change: it puts a claimed buffer in the reading state instead of filling, so a view's release frees the buffer that a frame is filling and the next frame is dropped. `make buffer-release` catches it in both simulators at both grades. Sign-off's check runs only the locked testbench, whose runs never send a third frame across such a release, so it still lists the mutant.
- In releases 1.0 and 1.1, hold buffers stand that have a cause other than the memories' hold requirement: scan hops between flip-flops on different clock leaves (212), the AXI input ports' budget (137) and the hand-over between the AXI and core trees (86). Revision 2.0 orders the chains by clock leaf after the tree and clocks the memories ahead of their input registers: 74 hold buffers at memory inputs, 53 on scan hops, 67 at AXI inputs and 72 on the AXI-to-core hand-over, 299 in all (runs/012). Revision 3.0 has 219: 33 at memory inputs, 50 on scan hops, 75 at AXI inputs and 51 on the hand-over (runs/015). Revision 4.0 has 362: 142 at memory inputs, 59 on scan hops, 77 at AXI inputs, 77 on the hand-over in both directions and 7 at `m_axis_res_tready` (runs/018). A functional exception on the scan inputs was proposed and not made (runs/007).
- The clock tree is the tree builder's, not the plan's earlier own trunk; the plan derives why it meets both targets without one. In revision 2.0 the memory branches are tapped from that tree.
- Equivalence runs with the control rule off, so glitches and crossings are left to the crossing check and the bench.
- Release 1.1's cones are found by simulating both netlists on 32,768 patterns and matching nets by value and support (plan, ECO: RAY_FLAGS), so the match itself is no proof; sign-off's equivalence check of the ECO's routed netlist against the patched copy's netlist is. Synthesis restructured the whole read multiplexer of the AXI slave once a word joined the map, so the ECO replaced it (1,307 cells in, 1,084 out) where a hand-made ECO would have kept it and added one leg; that smaller change was not tried.
- Release 1.1's timing models moved at the result port by up to 8.3 ps at SS (`m_axis_res_tlast`), since the new register samples that port's flags (integration notes, Release 1.1).

Closed in release 1.1's work: the testbench's assertions start checking once both resets have been held and released, and `make bench-random` ran the seven runs from random register and memory values, from two seeds in the simulator with the design in two states and four in Verilator, for release 1.0's design and for the ECO's copy: all 84 runs passed (before, the scan-mode run failed from 8 of 11 random starts). The stage sums in `tools/tools.mk` escape an apostrophe in the settings that they quote.
