# Harissa-BDE

Harissa-BDE is the basis decomposition engine of a photon-counting CT detector processor. For each ray (one pixel in one view, four 16-bit energy-bin counts) it fits two or three basis line integrals by Poisson maximum-likelihood Fisher scoring, three passes per ray from the pixel's previous result, and streams the coefficients and their variances out on AXI4-Stream. One block serves 512 pixels at up to 9 kHz views. It is taken to GDS in ASAP7 at 900 MHz, with a speed grade at 1 GHz on the same layout, as one flat level, `harissa_bde`, with sixteen `fakeram7_256x256` and six `fakeram_256x64` memories and the receive PHY `serdes_rx_phy` as a black box.

![Routed layout of release 5.0: the memory field above the logic band, the PHY at the south-west corner, the clock nets in colour and the spare clusters marked](doc/figures/layout.png)

The picture is the routed layout of revision 5.0 from run `rec6` (runs/024), with the memories in green, the clock nets in the colours of their layers and a yellow cross at each of the 35 spare clusters (`make layout-picture PICTURE_DEF=build/flow/results/asap7/harissa_bde/base/6_final.def PICTURE_ROUTING=clock PICTURE_MARK_PATTERN='spare_*'`).

## Release 5.0

This checkout is release 5.0, commit 7ffbdcb, a new base layout of release 4.0's RTL with three mends (plan, Revision 5.0): the loop numerics keep the Fisher matrix of a three-basis fit, a write of 0 to `PHY_CTRL` restarts the link start's wait, and the M9 straps and bump sites stand east of the PHY's keep-out. One layout is signed off as `harissa_bde` at 900 MHz (`signoff/harissa_bde.toml`) and as `harissa_bde-1g` at 1 GHz (`signoff/harissa_bde_1g.toml`). The figures are from run `rec6`, `make signoff SIGNOFF_ARGS=--record` at commit cbe7ac6 (runs/024), which gave SIGNOFF PASS in both configurations with every own check passing. The release run `rel50` on a clean checkout of 7ffbdcb rebuilt the same layout, byte for byte, and gave SIGNOFF PASS in both configurations with each record check 17 of 17 matched and every own check passed (runs/025). Figures that rest on the memories' typical-only views are estimates. The release notes (`doc/releases.rst`) give what changed and every earlier release's figures.

| Target | Specification | 900 MHz (`harissa_bde`) | 1 GHz (`harissa_bde-1g`) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, and every own check passing | SIGNOFF PASS, 30 checks, record written | SIGNOFF PASS, 30 checks, record written | `make signoff SIGNOFF_ARGS=--record` |
| Ray interval, Newton loop | 192 and 64 cycles at most | 192, 42 | 192, 42 | sign-off `bench` |
| Variances of three-basis rays | the inverse Fisher diagonal, within the plan's 2^-9 + κ 2^-21 for a converged fit (plan, Accuracy of the variances) | largest error 0.89% on the thick pixel (κ 1.6·10^5), 2.35% over a 512-pixel view; no failed ray near its solution | the same RTL | `make numerics` (runs/023) |
| Setup, worst overall (both modes, SS, TT, FF, 5% OCV) | 0 ps | +37.7 ps (func SS, `axi_rst_n` to `s_axil_rvalid`, the raw reset's bound of 1,111 ps) | +25.6 ps (func SS, the register to register path below) | sign-off `slack` |
| Setup, register to register (func SS) | 0 ps | +136.6 ps (`u_loop_mul.u_recip.product_rows[0][1]` to `u_loop_mul.u_recip.reciprocal[23]`) | +25.6 ps (the same path) | sign-off `slack` |
| Hold, both modes, all corners | 0 ps, at least +5 ps at FF | +5.6 ps (FF, `u_count.macro_we[1]` to its memory's `we_in`) | +5.6 ps (the same path) | sign-off `slack` |
| Slew and capacitance | Liberty's limits | no miss, 232.6 ps worst at SS (limit 320) | no miss, the same worst | sign-off `electrical` |
| Clock insertion and skew, every core-clock sink | 350 ps and 80 ps at each corner | 285.4 and 60.2 ps at SS, 218.8 and 50.3 at TT, 183.4 and 45.3 at FF; registers alone 37.3, 34.0 and 33.3 ps | the same tree | `make clock-report` |
| Clock slew at TT, every clock net | 60 ps | tree nets 46.3 ps, memory branch taps 37.8, memory gates 19.5, memories 26.0, registers 39.6 ps | the same tree | `make clock-report` |
| Memory lead at each corner | reported | 13.5 to 25.8 ps at FF, 15.6 to 29.2 at TT, 16.5 to 34.5 at SS | the same tree | `make clock-report` |
| Hold buffers by cause | reported | 219: 88 on the AXI to core hand-over, 74 at AXI inputs, 19 at memory inputs, 37 on scan hops, 1 at `m_axis_res_tready` | the same layout | `make hold-report` |
| Port skew | sign-off's | 7.1 ps `core_clk` (limit 55.6), 1.0 ps `axi_clk` | 7.1 ps `core_clk` (limit 50) | sign-off `clocks` |
| SLVT share | 25% of cells at most | 19.2% (16,115 of 84,127 cells, which include 529 spares) | the same cells | `make check-layout` |
| Utilization at start | within the layout check's bound of 52.5%, with 0.1% kept below it | 52.19% with the spares, 51.93% without (11,783.8 µm² of start cells and 58.8 µm² of spares), 0.31% below the bound | the same cells | `make check-layout` |
| PHY keep-out | no standard cell and no core grid within 8 µm of the PHY's inner sides | no cell; no supply shape on M1 to M9 but the 20 M8 straps that feed the PHY's own M7 pins (10 VDD, 10 VSS) and their 80 vias, the deviation that the integration notes (Keep-out) list | the same layout | `make check-layout` (`keep-out cells`, `keep-out grid`) |
| Spare cells | about 30 µm from every register | 35 clusters, 568 cells, 58.8 µm², farthest register 28.9 µm from a cluster, placed as release 4.0's | the same layout | `make check-layout` |
| Outline, pins | 1.25:1, frozen, pins and pin order as release 1.0 | 309.474 x 247.590 µm; the abstract differs from release 4.0's only in the supply straps and bump sites | the same | sign-off `goals`, `rebuilt` |
| Scan chains | 16, balanced within 10% | 16 of 741 flip-flops, all shifting in the routed netlist, the 74 spare flops outside them | the same | `make check-layout`, `make scan-shift` |
| No unknown control output or memory clock after reset | none | none in 400 cycles | the same netlist | `make xprop` |
| Static IR drop | 3% per rail | VDD 2.22%, VSS 1.56%, at the PHY | VDD 2.23%, VSS 1.57% | sign-off `ir` |
| Router and DRC | clean | 0 routing faults, sign-off DRC and LVS passed | the same layout | sign-off `routing`, `drc`, `lvs` |
| Global route overflow | none | 152 tracks on 152 edges, cleared by detailed routing | the same layout | the flow's global route log |
| Timing models against the flat block | within 2 ps at every port | 0.99, 0.57 and 0.36 ps worst over 224 ports at SS, TT and FF | 0.99, 0.57 and 0.42 ps under the 1 GHz constraints | `make check-views` |
| Hand-off SDC against the signed-off SDC | within 0.1 ps | every port within 0.1 ps, both modes, each corner | the same | `make check-handoff-sdc` |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.5% of branches | 99.8%, 98.5% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 (survivors 3 and 19; 3 caught by the loop unit bench, 19 proved equivalent by `make mutant-proofs`) | 28 of 30, 20 of 20 | sign-off `mutants` |
| Power on the workload (TT) | `power_mw` at most 125 mW | 117.95 mW (memories and PHY 101.13) | 119.75 mW | sign-off `power` |

## Releases

Each release is rebuilt by `make signoff SIGNOFF_ARGS=--release` from a clean checkout of its own commit, with an empty `build/`, on the default 4 threads. The head builds release 5.0 and no earlier release. The late-change targets of release 1.1 and revision 4.1 (`eco/eco.mk`, with the patches in `eco/`) are not part of the build; they run at c52a0a5 (release 1.1) and 4d62868 (revision 4.1), where the Makefile includes them.

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | b8359fb | `rel2`, runs/009 | first release at 900 MHz |
| 1.1 | c52a0a5 | `rel11`, runs/011 | `RAY_FLAGS` as an ECO on 1.0's routed layout |
| 2.0 | 396d81a | `rel20`, runs/013 | memories clocked only on their accesses |
| 3.0 | 9331c4f | `rel30`, runs/016 | the 1 GHz speed grade on one layout |
| 4.0 | 0940ec4 | `rel40`, runs/019 | spare cells and a new clock tree |
| 4.1 | not released | `fv1`, `fv1g` (records), runs/021 | the first-view flag as a metal-only fix on 4.0's layout |
| 5.0 | 7ffbdcb | `rel50`, runs/025 | loop numerics, link restart, the grid out of the PHY's keep-out |

## Building, testing and sign-off

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's numerics test and its planted faults (`make numerics`, `make numerics-fails`, about 25 s), sign-off's `lock,design,bench,coverage,mutants,faults` on the 900 MHz configuration and its bench at 1 GHz (`make function-1g`), `make mutant-proofs`, `make buffer-release`, the exponential's unit bench and its planted table fault (`make exp-unit`, `make exp-unit-fails`), the flow through placement (`make place`), the flow and layout checks with their planted faults, equivalence of the placed netlist with the RTL (`make equivalence`) and the early sign-off run on the placed design (`make early`). It took 19 min 28 s on a clean clone of 41c9af1, whose code release 5.0 keeps, 23 min 16 s on 6bc11b9 beside the release run, and 20 min 43 s on c892719, which adds the exponential's unit bench and the table fault at sign-off, with an empty `build/`.

The whole flow, the hand-off views and the sign-off of both grades, which CI does not run:

    make signoff

It builds the routed, filled GDS (`make gds`) and the views (`make views`), runs the 900 MHz configuration in full, the own checks on the routed layout and the 1 GHz configuration on the same layout, and passes `SIGNOFF_ARGS` on to sign-off. Every step runs, and the target fails unless both configurations give SIGNOFF PASS and every own check passes. For release 5.0 it took 1 h 15 min on a clean checkout (`rel50`).

The own checks cover what the sign-off command does not measure. Each must be seen to fail on a planted fault by the target of the same name with `-fails` added (for the clock report also `make clock-report-slew-fails`, for the unit benches `make unit-faults` and `tests/unit/memgate/run.sh faults`). The release notes (Own checks) list what each judges and plants.

| Check | Target |
|---|---|
| Model numerics: variances against the floating-point Fisher matrix | `make numerics` |
| Floorplan, keep-out on every layer, bump sites, scan, SLVT share, utilization and spare cells | `make check-layout` |
| Clock insertion, skew, memory lead and the slew of every clock net | `make clock-report` |
| Scan shift through every chain of the routed netlist | `make scan-shift` |
| No unknown control output or memory clock after reset | `make xprop` |
| Unconstrained endpoints and unmatched constraints | `make check-flow` |
| Timing models against the flat block | `make check-views` |
| Hand-off SDC against the signed-off SDC | `make check-handoff-sdc` |
| Hold buffers by cause | `make hold-report` |
| Unit benches (loop datapath against the model, memory clock gates, link start wait and restarts, resets) | `make unit` |
| Calibration accesses beside the engine | `make cal-access` |
| Count buffer release, which kills mutant 29 | `make buffer-release` |
| Exponential table at every index and fraction, against the model | `make exp-unit` |
| Mutant 19 equivalent by k-induction | `make mutant-proofs` |

Each stage (`make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`) runs again only when the sum of its inputs changes. `make bench-random` runs the testbench from random register and memory values, `build/` is never committed.

`make views` writes the hand-off views into `build/views`, among them an SDC for each grade, mode and corner with its port delays as numbers (`scripts/handoff_sdc.tcl`). The LEF and the Liberty files are committed under `views/`, and the integration notes (Hand-off views) describe every view.

## Tools

The tools must be installed as on the chip machine: the four tools named in `tools/README.rst` for synthesis, the router, the simulator and the equivalence checker, together with OpenROAD, OpenSTA, Yosys, SymbiYosys with Yices, Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, Tcl, Python 3 and make. The project also needs the sign-off command `signoff`, which it does not contain. `tools/` holds everything that names the four tools, and `tools/README.rst` gives their versions and which tool runs each step.

## Open items

None of these concerns sign-off. The release notes (Open items at release 5.0) explain each of them and a few older ones.

- Revision 4.1's first-view flag (beat 0 bit 63) is not in revision 5.0, since the locked testbench holds that bit to 0. Its metal-only fix applies only to release 4.0's layout and runs at 4d62868.
- The variance bound holds for a converged fit: a ray whose last pass is far from its solution, with expected counts small against its counts, can miss it (plan, Accuracy of the variances). Its constant is measured, not proved, and `make numerics` holds it on one basis, noise-free counts and three-basis fits only. Its 512-pixel view meets the bound on F's width (22 bits) with no margin.
- Register-to-register setup at 900 MHz is +136.6 ps, against +144.8 ps in release 4.0, so the new layout did not give back the margin that release 4.0 lost (runs/020). The worst paths run through the loop's reciprocal and the multiply-accumulates, now also from the Fisher scale's select.
- Sign-off's mutant check lists survivors 3 and 19, since it runs only the locked testbench; the loop unit bench catches 3, and `make mutant-proofs` proves 19 equivalent.
- The memory lead is set on estimated wires and came out 13.5 to 25.8 ps at FF, which makes the skew over every sink 60.2 ps at SS (37.3 among the registers).
- Resets shorter than two rising edges of their clock are outside the specification and are reported apart by the resets bench.
- The calibration path keeps release 2.0's thin margins. `make cal-access` checks several writes to one line against the per-pass rule, but no RTL fault can break their order, so the order check is seen to fail only on a bench fault.
- The memory clock gate unit bench has a listed miss (a `scan_en` pulse across exactly one rising edge).
- A fault of one unit in an exponential table entry's base or slope shows at the ports only for rays whose passes meet that entry at certain fractions. The numeric case holds rays that meet entry 5's slope (`tests/faults/exp_slope.patch`, which sign-off's fault check plants), but the testbench's cases reach only part of the 512 such faults; `make exp-unit` catches every one of them at the exponential's ports.
- Global routing ends with 152 tracks of overflow, which detailed routing clears.
- The timing models were not compared port by port with release 4.0's.
- Equivalence runs with the control rule off, so glitches and crossings are left to the crossing check and the bench.
