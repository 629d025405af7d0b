# Harissa-BDE

Harissa-BDE is the basis decomposition engine of a photon-counting CT detector processor. For each ray (one pixel in one view, four 16-bit energy-bin counts) it fits two or three basis line integrals by Poisson maximum-likelihood Fisher scoring, three passes per ray from the pixel's previous result, and streams the coefficients and their variances out on AXI4-Stream. One block serves 512 pixels at up to 9 kHz views. It is taken to GDS in ASAP7 at 900 MHz as one flat level, `harissa_bde`, with sixteen `fakeram7_256x256` and six `fakeram_256x64` memories and the receive PHY `serdes_rx_phy` as a black box.

![Routed design: the calibration field of sixteen memories in four channels above the logic band, the PHY at the south-west corner, the placed logic in grey and the clock nets in colour](doc/figures/layout.png)

The picture is the routed design of run `rel1` (runs/008, commit d735b17): the memories in green, the PHY at the south-west corner, the placed cells in grey and the clock nets alone in the colours of their layers (`make layout-picture PICTURE_ROUTING=clock`). Two releases stand. Release 1.0, commit b8359fb, was signed off by run `rel2` (runs/009). Release 1.1, commit c52a0a5, adds the `RAY_FLAGS` register as an ECO on the routed database of release 1.0 and was signed off with it by run `rel11` (runs/011): `make signoff SIGNOFF_ARGS=--release` on a clean checkout gave SIGNOFF PASS for both sign-off configurations with their record checks matched, and every own check passed on both layouts (see Release 1.0, Release 1.1 and Status). The RTL of release 1.0 is frozen (see RTL freeze); release 1.1 changes it only through the patches in `eco/ray_flags`.

## Targets and results

Release 1.0. Every figure of runs/008 is from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit d735b17 (run `rel1`, flow on 4 threads), whose layout is that of the flow of commit e7d5c80: the whole sign-off run in both modes, and the project's own scripts on that layout.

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

Release 1.1, the ECO (`signoff/harissa_bde_ray_flags.toml`). The figures are from sign-off's run `eco6` with `--record` on the layout of commit 0d5c0f9 (runs/010), which the release run `rel11` repeated (runs/011); the own checks are from the layout of that run. Figures that the ECO leaves as in release 1.0 (outline, utilization at start, router and DRC outcome, drop, power) are sign-off's figures of that run too.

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

## Layout of the repository

- `rtl/`: the SystemVerilog, one module per file; `design.json` lists it.
- `tb/`: the self-checking top-level testbench (seven runs), its PHY feed package and memory models for the project's own simulator runs; `tests/cases/` holds the vectors that `model/gen_cases.py` writes from the bit-exact reference model `model/bde_model.py`; `tests/unit/` holds unit benches; `tests/faults/` the planted faults of both sign-off configurations.
- `eco/ray_flags/`: the change of release 1.1 as patches to the RTL, the testbench, the model and the unit benches, which `make eco-copy` applies to a copy under `build/eco/ray_flags`.
- `doc/`: the plan (`plan.rst`, the specification with its numerics, floorplan, clock tree and margins), the ports and registers (`interface.rst`), the integration notes for the chip team (`integration.rst`) and the design review table (`design_review.rst`).
- `constraints/`: `func.sdc` and `shift.sdc`, in ps.
- `flow/`: outline (`outline.mk`, frozen), floorplan, power grid, pins, taps, scan swap and stitch, placement with the field's regions, clock tree, repair, routing, the ECO rounds on the routed database (`eco.tcl`), the RAY_FLAGS ECO of release 1.1 (`eco_insert.tcl`, `eco_round.tcl`, `eco_fill.tcl`), the hand-off views, the picture and the flow checks.
- `views/`: the block's abstract LEF and timing models at SS, TT and FF of release 1.0, those of release 1.1 in `views/ray_flags/`, both written by `make views`, and the PHY's LEF, Liberty (SS, TT, FF) and simulation model, with their generator.
- `scripts/`: the layout check, the clock report, the hold buffer report, the timing model check, the scan chain tracer, the cell models for the gate-level benches, and for the ECO the cone search (`eco_cones.py`), the frozen check's except list (`eco_except.py`) and the comparison of the two releases' models (`model_moves.py`).
- `signoff/`: the sign-off configurations of release 1.0 (`harissa_bde.toml`) and of the ECO of release 1.1 (`harissa_bde_ray_flags.toml`), the locked limits and the open items (`signoff/pending`).
- `runs/`: the run table and a record of each run that decided something.
- `tools/`: everything that names the synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step.

## Running

The tools must be installed as on the chip machine: the four tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which the project needs and does not contain.

The test command, which CI runs through `.ci/run`:

    make test

It runs, in order: `signoff run signoff/harissa_bde.toml --only lock,design,bench,coverage,mutants,faults`; the ECO configuration's lock, design and bench on its patched copy (`make eco-function`: `make eco-copy`, then `signoff run signoff/harissa_bde_ray_flags.toml --only lock,design,bench`); synthesis and the flow through placement (`make place`); the flow checks, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, in both modes (`make check-flow`, and `make check-flow-fails` to see them fail on a planted bad constraint); the layout check against the floorplan and scan targets (`make check-layout`, and `make check-layout-fails`, which plants one fault for each of its judges); equivalence of the placed, scan-stitched netlist with the RTL (`make equivalence`); and `signoff run --early` on the placed design (`make early`). It takes about 15 minutes.

The whole flow, the hand-off views and the sign-off, which CI does not run:

    make signoff

It builds release 1.0 from synthesis through the routed, filled GDS with its ECO rounds (`make gds`, about 5 minutes on the default 4 threads), then the RAY_FLAGS ECO on that routed database (`make eco-gds`: the patched copy and its synthesis, the cones, the insertion and the ECO's two rounds, fill and GDS, about 6 minutes), and the hand-off views of both (`make views`). It runs `signoff run signoff/harissa_bde.toml` in full (about 35 minutes with `-j 6`), then the clock report, the layout check, the scan shift and four-state reset simulations and the timing model check on release 1.0's layout; then checks the ECO configuration's except list against the insertion's report (`make eco-except-check`), runs `signoff run signoff/harissa_bde_ray_flags.toml` in full and the same own checks on the ECO's layout; and last compares the two releases' timing models port by port (`make eco-model-moves`). `SIGNOFF_ARGS=--record` or `--release` is passed on to both sign-off runs. Every step runs even when one before it fails, and the target fails unless both configurations give SIGNOFF PASS and every own check passes on both layouts. Layouts repeat exactly at a fixed thread count, and the committed views were built at the default of 4.

Own checks, for what the sign-off command does not measure, each with a target that must see it fail on a planted fault:

| Check | Target | Planted fault |
|---|---|---|
| Utilization, aspect, keep-out (cells and supply shapes), PHY supply isolation and its port wires, macro orientation, pin sides, routing layers, scan chains and their balance, scan enable tree, SLVT share | `make check-layout` (`CHECK_DEF=` a routed DEF) | `make check-layout-fails`: one fault a judge |
| Clock insertion and skew over every core-clock sink at each corner, port registers, clock slew | `make clock-report CLOCK_DEF=...` | `make clock-report-fails`: a 10 ps skew limit |
| Scan shift through every chain of the routed netlist | `make scan-shift` | `make scan-shift-fails`: one scan input cut |
| No unknown control output after reset, four-state | `make xprop NETLIST=...` | `make xprop-fails`: an unknown planted |
| Unconstrained endpoints and constraints that match nothing, both modes | `make check-flow` | `make check-flow-fails` |
| Every port's setup and hold slack of each corner's timing model in a test top against the flat routed block, within 2 ps | `make check-views` | `make check-views-fails`: one arc 3 ps slower |
| Every hold buffer sorted by the pins it feeds and what launches them | `make hold-report` | `make hold-report-fails`: a clock buffer named as a hold buffer |

Flat timing across a hierarchy does not apply: the block is one level, with the PHY and the memories as black boxes timed by their Liberty views.

ECO targets: `make eco-copy`, `make eco-synth`, `make eco-cones`, `make eco-layout`, `make eco-gds`, `make eco-views`, `make eco-check-views`, `make eco-except` (writes the except list), `make eco-except-check`, `make eco-model-moves`, `make eco-unit` (the unit benches of the changed blocks and of the register's counting, clear and saturation) and `make eco-unit-fails` (four faults planted in copies of the changed blocks, each of which must fail the register's unit bench). `make bench-random` runs the testbench from random register and memory values (`BENCH_DESIGN=build/eco/ray_flags/design.json` for the ECO's copy).

Other targets: `make synth`, `make synth-p4` (the count at P = 4), `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds`, `make layout-picture` (`PICTURE_DEF=`, `PICTURE_ROUTING=1` for the signal wires, `clock` for the clock nets), `make freeze-outline`, `make equivalence`, and `make unit` for the unit benches. Every stage keeps a sum of its inputs and runs again only when their content changes. `build/` holds all results and is never committed.

## Hand-off views

`make views` writes release 1.0's views into `build/views` and release 1.1's into `build/eco/ray_flags/views`, each from its routed database: the merged, filled GDS with the memories and the PHY as empty cells; the abstract LEF (pins on their layers and sides, obstructions on M1 to M7, the M8 and M9 supplies with the bump sites and the PHY's VDDA and VSSA feeds); a Liberty timing model at SS, TT and FF, each written in a session of its own from the functional constraints without `set_driving_cell`; the routed netlist with and without physical cells; SPEF for each corner; and the SDC of each mode. The LEF and the three Liberty files are committed under `views/` for release 1.0 and under `views/ray_flags/` for release 1.1, and each configuration's `rebuilt` check compares them with those it rebuilds. Release 1.1's abstract is identical to release 1.0's. `doc/integration.rst` gives the outline, the ports and their budgets, the clocks, power, resets, scan and the use of the views.

## Release 1.0

Release 1.0 is commit b8359fb. A clean checkout of it ran `make signoff SIGNOFF_ARGS=--release` (run `rel2`, runs/009, 47 minutes): the sign-off command gave `SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels` as a release run, its record check matched the 17 figures of `runs/signoff.csv`, and the clock report, layout check, scan shift, four-state reset simulation and timing model check passed (`SIGN-OFF RUN PASSED`). The figures in the table above are those of runs/008, which runs/009 repeated. The test command passed on the same commit in 13 min 18 s. The hand-off views of the release are the ones committed under `views/` and rebuilt by `make views`; `doc/plan.rst` and `doc/integration.rst` give the same figures.

## Release 1.1

Release 1.1 is commit c52a0a5. It adds `RAY_FLAGS` at 0x00028 (`doc/interface.rst`), counts of the rays that leave with `failed` and with `saturated` set, made the way a routed block takes a late change: patches in `eco/ray_flags` applied to a copy, the copy synthesized with release 1.0's settings, and a scripted ECO stage on release 1.0's routed, filled database, which make rebuilds unchanged. The ECO inserts the changed registers and their cones (1,307 cells, 34 of them flip-flops), removes the 1,084 start cells that no longer serve, keeps every start cell in its place, clocks each new flip-flop from the leaf of its nearest flip-flop, stitches it into that flip-flop's chain, and repairs each mode on sign-off's own extraction (plan, ECO: RAY_FLAGS; runs/010).

A clean checkout of it ran `make signoff SIGNOFF_ARGS=--release` (run `rel11`, runs/011, 1 h 43 min, empty build folder): `SIGNOFF PASS harissa_bde: 31 passed; not applicable: frozen, antenna, levels` and `SIGNOFF PASS harissa_bde-ray_flags: 32 passed; not applicable: antenna, levels`, both as release runs with their record checks matching all 17 figures of `runs/signoff.csv`, and every own check passed on both layouts (`SIGN-OFF RUN PASSED`). Both rebuilt layouts were identical to those of runs/009 and runs/010. The test command passed on the same commit, from a clean checkout with an empty home, in 14 min 49 s.

Release 1.0's configuration and views stand as they were: `signoff/harissa_bde.toml` judges release 1.0's layout, and `views/` holds its views. Release 1.1's are `signoff/harissa_bde_ray_flags.toml` and `views/ray_flags/`; `doc/integration.rst` says what changed for the top (nothing at the pins) and how the timing models moved.

## RTL freeze

The RTL is frozen at commit 73eb012, with the outline that the 52% rule gave: a die of 309.474 x 247.590 µm, 76,622.7 µm², written by `flow/outline.tcl` from 11,733.7 µm² of start cells and kept in `flow/outline.mk`, from which the floorplan now reads it (runs/002 `int`, measured again by the layout check of runs/008). The core stops one row inside the die's south and north edges. A later RTL change needs a reason from a report, a review or a failing test.

## Status

Done: specification, reference model, RTL at full size and frozen, testbench, constraints by mode, synthesis, floorplan, power grid, scan stitching, placement, clock tree, repair, routing with ECO rounds, fill and GDS, the hand-off views and the integration notes, and the whole sign-off in both modes: SIGNOFF PASS, 30 checks passed, with every own check passing (runs/008), and release 1.1's RAY_FLAGS ECO on that routed database with its own configuration, SIGNOFF PASS for both configurations in the release run `rel11` (runs/011). `signoff/pending` is empty.

Closed on the way to it: the PHY's analog ports now reach its pins over short straight wires, so their parasitics are extracted and the tool row is gone; the field's channels hold only their own bank's logic during placement (runs/006); hold repair mends only the ends that miss their margin, and the AXI clock chain is matched at the fast corner (runs/007).

Open, none of them a sign-off item:

- Global routing still ends with 94 tracks over the adjusted capacity on 94 edges, at the mouth of the previous-result memories' pair in the band and at the field's mid-line, which detailed routing clears (0 markers). Three attempts: regions over the whole channel (kept, 381 to 99 tracks), channel feet left to the band (dropped), fewer hold buffers (kept, to 94). See runs/006 and runs/007.
- Hold at sign-off is +2.3 ps at FF in release 1.0. Its ECO rounds repair to 3 ps over the requirement on their own extraction, which reads some clock leaves a few ps earlier than sign-off's (runs/007); a 7 ps margin gave +3.7 ps on an earlier layout and was not taken. Release 1.1's ECO rounds are timed on sign-off's own extraction and repair to 5 ps, which gave +5.1 ps at sign-off for 30 hold buffers and 57 nets routed again (runs/010).
- Two mutants survive (sign-off's survivor 19, `u_prev.macro_we[0]` stuck at 1, and survivor 29, a constant bit inverted in `u_count.buffer_state`); the check passes at 28 of 30. The first only adds writes during a prefetch read, each of the last result to the very word being read in that cycle, which the memory returns with its old contents; the same pair's result rewrites that word before any later read, so no port can show it (a scratch copy that compared every read of that memory with a shadow found no difference in 1,828 extra writes over the seven bench runs). The second leaves a buffer that a frame claims in the free state instead of the filling state. No port is thought to show it, by an argument that no committed proof or check backs: the filling state is read only through the test for a free buffer, which matters only when a start of frame looks for a buffer, and that happens only while no frame is being filled; a buffer is in the filling state exactly while a frame fills it, because the claim starts the fill in the same cycle and every end of the fill (buffer full, lock loss, receiver closed) writes the buffer's next state in that cycle whatever its current one. Sign-off's own time-limited proof of this mutant ends undecided. Neither mutant has a test that catches it.
- Hold buffers stand that have a cause other than the memories' hold requirement: scan hops between flip-flops on different clock leaves (212), the AXI input ports' budget (137) and the hand-over between the AXI and core trees (86). Stitching the chains after the tree, a leaf that clocks the memories no later than their line registers, and a functional exception on the scan inputs were proposed and not made (runs/007).
- The clock tree is the tree builder's, not the plan's earlier own trunk; the plan derives why it meets both targets without one.
- Equivalence runs with the control rule off, so glitches and crossings are left to the crossing check and the bench.
- Release 1.1's cones are found by simulating both netlists on 32,768 patterns and matching nets by value and support (plan, ECO: RAY_FLAGS), so the match itself is no proof; sign-off's equivalence check of the ECO's routed netlist against the patched copy's netlist is. Synthesis restructured the whole read multiplexer of the AXI slave once a word joined the map, so the ECO replaced it (1,307 cells in, 1,084 out) where a hand-made ECO would have kept it and added one leg; that smaller change was not tried.
- Release 1.1's timing models moved at the result port by up to 8.3 ps at SS (`m_axis_res_tlast`), since the new register samples that port's flags (integration notes, Release 1.1).

Closed in release 1.1's work: the testbench's assertions start checking once both resets have been held and released, and `make bench-random` ran the seven runs from random register and memory values, from two seeds in the simulator with the design in two states and four in Verilator, for release 1.0's design and for the ECO's copy: all 84 runs passed (before, the scan-mode run failed from 8 of 11 random starts). The stage sums in `tools/tools.mk` escape an apostrophe in the settings that they quote.

