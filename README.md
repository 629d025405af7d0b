# Harissa-BDE

Harissa-BDE is the basis decomposition engine of a photon-counting CT detector processor. For each ray (one pixel in one view, four 16-bit energy-bin counts) it fits two or three basis line integrals by Poisson maximum-likelihood Fisher scoring, three passes per ray from the pixel's previous result, and streams the coefficients and their variances out on AXI4-Stream. One block serves 512 pixels at up to 9 kHz views. It is taken to GDS in ASAP7 at 900 MHz as one flat level, `harissa_bde`, with sixteen `fakeram7_256x256` and six `fakeram_256x64` memories and the receive PHY `serdes_rx_phy` as a black box.

![Placed design: the calibration field of sixteen memories in four channels above the logic band, the PHY at the south-west corner](doc/figures/placed.png)

The picture is the placed design of run `int` (runs/002). The block is not signed off: the clock tree, routing and the whole sign-off run are not finished (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ray interval | 192 cycles at most | 192 | bench `test=workload`, 5551e85 |
| Newton loop | 64 cycles at most | 41 | bench `test=workload`, 5551e85 |
| Cells | about 52,000 | 73,838 at P = 8 (69,037 at P = 4) | runs/001, 870effd |
| Setup at SS with OCV, placed, ideal clocks | 0 ps | -37 ps (bar for placement: -56 ps) | runs/002 `int`, 18f747d |
| Setup and hold at SS and FF after routing | 0 ps | not run yet | |
| Clock insertion and skew | 350 ps and 80 ps | not run yet | |
| SLVT share | 25% of cells at most | 6.8% after synthesis | runs/001, 870effd |
| Utilization at start | 52% | 51.71% | runs/002 `int`, 18f747d |
| Outline | 1.25:1 | 309.474 x 247.590 µm | runs/002 `int`, 18f747d |
| Scan chains | 16, balanced within 10% | 16 of 761 to 762 flip-flops | runs/002 `int`, 18f747d |
| Static IR drop | 3% per rail | not run yet | |
| Coverage | 90% of lines and branches | passed (sign-off `coverage`) | 5551e85 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off `mutants`, d3206e2 |

Figures resting on the memories' typical-only views are estimates.

## Layout of the repository

- `rtl/`: the SystemVerilog, one module per file; `design.json` lists it.
- `tb/`: the self-checking top-level testbench (seven runs), its PHY feed package and memory models for the project's own simulator runs; `tests/cases/` holds the vectors that `model/gen_cases.py` writes from the bit-exact reference model `model/bde_model.py`; `tests/unit/` holds unit benches; `tests/faults/` a planted fault.
- `doc/`: the plan (`plan.rst`, the specification with its numerics, floorplan and clocking), the ports and registers (`interface.rst`) and the design review table (`design_review.rst`).
- `constraints/`: `func.sdc` and `shift.sdc`, in ps.
- `flow/`: floorplan, power grid, pins, taps, scan swap and stitch, placement, clock tree, routing and the flow checks.
- `views/`: the PHY's LEF, Liberty (SS, TT, FF) and simulation model, with their generator.
- `scripts/`: the layout check and the clock report.
- `signoff/`: the sign-off configuration, the locked limits and the open items (`signoff/pending`).
- `runs/`: the run table and a record of each run that decided something.
- `tools/`: everything that names the synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` gives their versions and which tool runs each step.

## Running

The tools must be installed as on the chip machine: the four tools named in `tools/README.rst`, OpenROAD, OpenSTA, Yosys, Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`, which the project needs and does not contain.

The test command, which CI runs through `.ci/run`:

    make test

It runs, in order: `signoff run signoff/harissa_bde.toml --only lock,design,bench,mutants,faults`; synthesis and the flow through placement (`make place`); the flow checks, which fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, in both modes (`make check-flow`, and `make check-flow-fails` to see them fail on a planted bad constraint); the layout check against the floorplan and scan targets (`make check-layout`, and `make check-layout-fails` on a turned macro); equivalence of the placed, scan-stitched netlist with the RTL (`make eqcheck-placed`); and `signoff run --early` on the placed design (`make early`). It takes about 25 minutes on 8 cores.

Other targets: `make synth`, `make synth-p4` (the count at P = 4), `make floorplan`, `make cts`, `make route`, `make gds`, `make clock-report`, `make layout-picture`, and `make unit` for the unit benches. Every stage keeps a sum of its inputs and runs again only when their content changes. `build/` holds all results and is never committed.

## Status

Done: specification, reference model, RTL at full size, testbench (bench, coverage, mutants and the planted late-update fault pass at sign-off), constraints by mode, synthesis, floorplan, power grid, scan stitching and placement within the 5% timing bar. Open: the clock tree and routing, the whole sign-off run in both modes, the scan shift simulation and the remaining own checks. The locked `cells` limit misstates the specification's planned size (listed in `signoff/pending`).
