# Harissa-BDE

Harissa-BDE is the basis decomposition engine of a photon-counting CT detector processor. For each ray (one pixel in one view, four 16-bit energy-bin counts) it fits two or three basis line integrals by Poisson maximum-likelihood Fisher scoring, three passes per ray from the pixel's previous result, and streams the coefficients and their variances out on AXI4-Stream. One block serves 512 pixels at up to 9 kHz views. It is taken to GDS in ASAP7 at 900 MHz as one flat level, `harissa_bde`, with sixteen `fakeram7_256x256` and six `fakeram_256x64` memories and the receive PHY `serdes_rx_phy` as a black box.

![Routed design: the calibration field of sixteen memories in four channels above the logic band, the PHY at the south-west corner; signal wires on M2 to M7 shown, supplies hidden](doc/figures/routed.png)

The picture is the routed design of run `full2` (runs/005, commit 73eb012, `make layout-picture PICTURE_ROUTING=1`). The block is at SIGNOFF OPEN, not signed off: every check of the sign-off command passes in both modes except `parasitics`, which stands open as a tool row in `signoff/pending` (see Status). The RTL is frozen (see RTL freeze).

## Targets and results

Figures from runs/005 are from the whole sign-off run `full2` on the layout of commit 73eb012, or from the project's own scripts on that layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ray interval | 192 cycles at most | 192 | sign-off `bench`, runs/005, 73eb012 |
| Newton loop | 64 cycles at most | 41 | sign-off `bench`, runs/005, 73eb012 |
| Cells | about 52,000 | 73,838 after synthesis at P = 8 (69,037 at P = 4); 88,395 placed after repair | runs/001, 870effd; runs/005, 73eb012 |
| Setup, both modes, SS, TT and FF, extracted, 5% OCV | 0 ps | +37.4 ps (func SS, a port path); +63.8 ps register to register | sign-off `slack`, runs/005, 73eb012 |
| Hold, both modes, all corners | 0 ps | +7.5 ps (FF) | sign-off `slack`, runs/005, 73eb012 |
| Slew and capacitance | Liberty's limits | 277 ps worst at SS (limit 320), no capacitance miss | sign-off `electrical`, runs/005, 73eb012 |
| Clock insertion and skew, core-clock sinks with the memories' clock pins | 350 ps and 80 ps | 273.4 ps and 43.7 ps at SS, 216.1 and 40.2 at TT, 184.6 and 38.7 at FF | `make clock-report`, runs/005, 73eb012 |
| Port registers near the mean clock arrival | sign-off's port skew | 16.2 ps core_clk, 10.1 ps axi_clk at SS | sign-off `clocks`, runs/005, 73eb012 |
| SLVT share | 25% of cells at most | 10.1% routed (5.0% placed) | `make check-layout`, runs/005, 73eb012 |
| Utilization at start | 52% | 51.71% | `make check-layout`, runs/005, 73eb012 |
| Outline | 1.25:1, fixed at RTL freeze | 309.474 x 247.590 µm = 76,622.7 µm² | `flow/outline.mk`, runs/002 `int` and runs/005 |
| Scan chains | 16, balanced within 10% | 16 of 761 to 762 flip-flops; all shift in the routed netlist | `make check-layout`, `make scan-shift`, runs/005, 73eb012 |
| No unknown control output after reset | none | none in 400 cycles, routed netlist | `make xprop`, runs/005, 73eb012 |
| Static IR drop | 3% per rail | VDD 2.20%, VSS 1.62% | sign-off `ir`, runs/005, 73eb012 |
| Router and DRC | clean | 0 router markers; sign-off DRC passed | runs/005, 73eb012 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | sign-off `coverage`, runs/005, 73eb012 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off `mutants`, runs/005, 73eb012 |

Figures resting on the memories' typical-only views are estimates: every timing path that touches a memory, and the power and drop, which take the memories' and the PHY's stated power.

## Layout of the repository

- `rtl/`: the SystemVerilog, one module per file; `design.json` lists it.
- `tb/`: the self-checking top-level testbench (seven runs), its PHY feed package and memory models for the project's own simulator runs; `tests/cases/` holds the vectors that `model/gen_cases.py` writes from the bit-exact reference model `model/bde_model.py`; `tests/unit/` holds unit benches; `tests/faults/` a planted fault.
- `doc/`: the plan (`plan.rst`, the specification with its numerics, floorplan and clocking), the ports and registers (`interface.rst`) and the design review table (`design_review.rst`).
- `constraints/`: `func.sdc` and `shift.sdc`, in ps.
- `flow/`: outline (`outline.mk`, frozen), floorplan, power grid, pins, taps, scan swap and stitch, placement, clock tree, repair, routing, the ECO rounds on the routed database (`eco.tcl`), the picture and the flow checks.
- `views/`: the PHY's LEF, Liberty (SS, TT, FF) and simulation model, with their generator.
- `scripts/`: the layout check, the clock report, the scan chain tracer and the cell models for the gate-level benches.
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`).
- `runs/`: the run table and a record of each run that decided something.
- `tools/`: everything that names the synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step.

## Running

The tools must be installed as on the chip machine: the four tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which the project needs and does not contain.

The test command, which CI runs through `.ci/run`:

    make test

It runs, in order: `signoff run signoff/harissa_bde.toml --only lock,design,bench,coverage,mutants,faults`; synthesis and the flow through placement (`make place`); the flow checks, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, in both modes (`make check-flow`, and `make check-flow-fails` to see them fail on a planted bad constraint); the layout check against the floorplan and scan targets (`make check-layout`, and `make check-layout-fails`, which plants one fault for each of its judges); equivalence of the placed, scan-stitched netlist with the RTL (`make equivalence`); and `signoff run --early` on the placed design (`make early`). It takes about 25 minutes on 8 cores.

The whole flow and sign-off, which CI does not run:

    make gds FLOW_THREADS=8
    signoff run signoff/harissa_bde.toml

`make gds` takes the design from synthesis to the routed, filled GDS (`build/flow/results/asap7/harissa_bde/base/6_final.*`); from the clock tree on it took about two minutes for the layout of runs/005. The whole sign-off run reads the routed DEF and GDS and took 37 min 55 s with `-j 6` (runs/005).

Own checks, for what the sign-off command does not measure, each with a target that must see it fail on a planted fault:

| Check | Target | Planted fault |
|---|---|---|
| Utilization, aspect, keep-out (cells and supply shapes), PHY supply isolation, macro orientation, pin sides, routing layers, scan chains and their balance, scan enable tree, SLVT share | `make check-layout` (`CHECK_DEF=` a routed DEF) | `make check-layout-fails`: one fault a judge |
| Clock insertion and skew over every core-clock sink at each corner, port registers, clock slew | `make clock-report CLOCK_DEF=...` | `make clock-report-fails`: a 10 ps skew limit |
| Scan shift through every chain of the routed netlist | `make scan-shift` | `make scan-shift-fails`: one scan input cut |
| No unknown control output after reset, four-state | `make xprop NETLIST=...` | `make xprop-fails`: an unknown planted |
| Unconstrained endpoints and constraints that match nothing, both modes | `make check-flow` | `make check-flow-fails` |

Flat timing across a hierarchy does not apply: the block is one level, with the PHY and the memories as black boxes timed by their Liberty views.

Other targets: `make synth`, `make synth-p4` (the count at P = 4), `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make gds`, `make layout-picture` (`PICTURE_DEF=`, `PICTURE_ROUTING=1` for the signal wires), `make freeze-outline`, and `make unit` for the unit benches. Every stage keeps a sum of its inputs and runs again only when their content changes. `build/` holds all results and is never committed.

## RTL freeze

The RTL is frozen at commit 73eb012, with the outline that the 52% rule gave: a die of 309.474 x 247.590 µm, 76,622.7 µm², written by `flow/outline.tcl` from 11,733.7 µm² of start cells and kept in `flow/outline.mk`, from which the floorplan now reads it (runs/002 `int`, measured again by the layout check of runs/005). The core stops one row inside the die's south and north edges. A later RTL change needs a reason from a report, a review or a failing test.

## Status

Done: specification, reference model, RTL at full size and frozen, testbench (bench, coverage, mutants and the planted late-update fault pass at sign-off), constraints by mode, synthesis, floorplan, power grid, scan stitching, placement, clock tree, repair, routing with ECO rounds, fill and GDS, and the whole sign-off run in both modes: SIGNOFF OPEN, 28 checks passed (runs/005).

Open, each in `signoff/pending`:

- `parasitics` (tool row): the check finds no parasitics on `phy_refclk`, `phy_rxp` and `phy_rxn`. Each of these ports is drawn on the PHY pin that it feeds, so the nets have no wire; the sign-off LVS and the layout check's pin sides and PHY isolation judges stand in.
- `limits_cells`: the locked `cells` limit misstates the specification's planned size.

Also open, not a sign-off item: the clock tree is the tree builder's, not the plan's own trunk east along the band and north up the channels (runs/003); two mutants survive, and no test catches them yet (sign-off's survivor 19, `u_prev.macro_we[0]` stuck at 1, and survivor 29, a constant bit inverted in `u_count.buffer_state`; the check passes at 28 of 30); equivalence runs with the control rule off, so glitches and crossings are left to the crossing check and the bench.
