# Harissa-BDE

Harissa-BDE is the basis decomposition engine of a photon-counting CT detector processor. For each ray (one pixel in one view, four 16-bit energy-bin counts) it fits two or three basis line integrals by Poisson maximum-likelihood Fisher scoring, three passes per ray from the pixel's previous result, and streams the coefficients and their variances out on AXI4-Stream. One block serves 512 pixels at up to 9 kHz views. It is taken to GDS in ASAP7 at 900 MHz, with a speed grade at 1 GHz on the same layout, as one flat level, `harissa_bde`, with sixteen `fakeram7_256x256` and six `fakeram_256x64` memories and the receive PHY `serdes_rx_phy` as a black box.

![Routed layout of release 4.0: the memory field above the logic band, the PHY at the south-west corner, the clock nets in colour and the spare clusters marked](doc/figures/layout.png)

The picture is the routed layout of release 4.0 from run `rec4` (runs/018, commit 49a9345), with the memories in green, the clock nets in the colours of their layers and a yellow cross at each of the 35 spare clusters (`make layout-picture PICTURE_DEF=build/flow/results/asap7/harissa_bde/base/6_final.def PICTURE_ROUTING=clock PICTURE_MARK_PATTERN='spare_*'`).

## Release 4.0

This checkout is release 4.0, commit 0940ec4, which puts release 3.0's RTL on a new base layout with spare cells for metal-only fixes. One layout is signed off as `harissa_bde` at 900 MHz (`signoff/harissa_bde.toml`) and as `harissa_bde-1g` at 1 GHz (`signoff/harissa_bde_1g.toml`). The figures are from run `rec4`, `make signoff SIGNOFF_ARGS=--record` at commit 49a9345 (runs/018). The release run `rel40` on a clean checkout of 0940ec4 rebuilt the same layout and gave SIGNOFF PASS in both with each record check 17 of 17 matched and every own check passed (runs/019). Figures that rest on the memories' typical-only views are estimates. The release notes (`doc/releases.rst`) give what changed and every earlier release's figures.

| Target | Specification | 900 MHz (`harissa_bde`) | 1 GHz (`harissa_bde-1g`) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at the release bars, and every own check passing | SIGNOFF PASS, 30 checks, record written | SIGNOFF PASS, 30 checks, record written | `make signoff SIGNOFF_ARGS=--record` |
| Ray interval, Newton loop | 192 and 64 cycles at most | 192, 41 | 192, 41 | sign-off `bench` |
| Setup, worst overall (both modes, SS, TT, FF, 5% OCV) | 0 ps | +31.5 ps (func SS, `axi_rst_n` to `s_axil_bvalid`, the raw reset's bound of 1,111 ps) | +31.5 ps (the same path and bound) | sign-off `slack` |
| Setup, register to register (func SS) | 0 ps | +144.8 ps (`u_solver.pick[6][1]` to `u_loop_mul.g_mac[6].u_mac.stage_sum[11]`) | +33.8 ps (the same path) | `make setup-groups` |
| Setup at the memories (func SS) | 0 ps | inputs +427.9 ps, outputs +458.3 ps | inputs +316.9 ps, outputs +347.3 ps | `make setup-groups` |
| Setup at the ports (func SS) | 0 ps | AXI inputs +819.6, AXI outputs +947.0, `m_axis_res_tready` +164.3, result outputs +259.7 ps | AXI inputs +597.6, AXI outputs +725.0, `m_axis_res_tready` +53.3, result outputs +148.7 ps | `make setup-groups` |
| Hold, both modes, all corners | 0 ps, at least +5 ps at FF | +5.6 ps (FF, `u_cal_bank2.macro_addr[7]` to its memory's `addr_in[7]`) | +5.6 ps (the same path) | sign-off `slack` |
| Hold buffers by cause | reported | 362: 142 at memory inputs, 77 at AXI inputs, 77 on the AXI and core hand-over, 59 on scan hops, 7 at `m_axis_res_tready` | the same layout | `make hold-report` on the layout of `rec4` (the same as r4d) |
| Slew and capacitance | Liberty's limits | no miss, 285.9 ps worst at SS (limit 320) | no miss | sign-off `electrical` |
| Clock insertion and skew, every core-clock sink | 350 ps and 80 ps at each corner | 290.1 and 40.2 ps at SS, 220.4 and 34.7 at TT, 182.5 and 32.2 at FF | the same tree | `make clock-report` |
| Clock slew at TT, every clock net | 60 ps | tree nets 41.6 ps, memory branch taps 37.9, memory gates 19.7, memories 25.8, registers 39.5 ps (SS: 57.0, 41.5, 28.7, 40.3, 57.1) | the same tree | `make clock-report` |
| Memory lead at each corner, bank 3 apart | reported | 6.0 to 20.3 ps at FF, 4.3 to 24.1 at TT, -0.5 to 27.8 at SS, bank 3 11.6 to 12.9 ps at every corner | the same tree | `make clock-report` |
| Port skew | sign-off's | 11.8 ps `core_clk` (limit 55.6), 0.8 ps `axi_clk` | 11.8 ps `core_clk` (limit 50) | sign-off `clocks` |
| SLVT share | 25% of cells at most | 12.1% (10,236 of 84,900 cells, which include 529 spares) | the same cells | `make check-layout` |
| Utilization at start | within the layout check's bound of 52.5%, with 0.1% kept below it | 52.31% with the spares, 52.05% without (11,812.5 µm² of start cells and 58.8 µm² of spares), 0.19% below the bound | the same cells | `make check-layout` |
| Spare cells | about 30 µm from every register | 35 clusters, 568 cells, 58.8 µm², farthest register 28.7 µm from a cluster, by type 28.2 (flop) to 29.9 µm (inverter), the asynchronous flop 241.6 µm (four clusters only), the routed spares equal those placed | the same layout | `make check-layout` |
| Outline, pins | 1.25:1, frozen, pins and pin order as release 1.0 | 309.474 x 247.590 µm, abstract byte-identical to releases 1.0, 2.0 and 3.0 | the same | sign-off `goals`, `rebuilt` |
| Scan chains | 16, balanced within 10% | 16 of 764 to 765 flip-flops, all shifting in the routed netlist, the 74 spare flops outside them | the same | `make check-layout`, `make scan-shift` |
| No unknown control output or memory clock after reset | none | none in 400 cycles | the same netlist | `make xprop` |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 1.35% | VDD 2.01%, VSS 1.35% | sign-off `ir` |
| Router and DRC | clean | 0 routing faults, sign-off DRC and LVS passed | the same layout | sign-off `routing`, `drc`, `lvs` |
| Global route overflow | none | 143 tracks on 143 edges, cleared by detailed routing | the same layout | the flow's global route log |
| Timing models against the flat block | within 2 ps at every port | 0.86, 0.54 and 0.48 ps worst over 224 ports at SS, TT and FF | the same under the 1 GHz constraints | `make check-views` |
| Timing models against release 3.0's | reported | up to 54.5 ps at SS (`s_axil_rdata[14]` setup), 32.0 at TT, 26.5 at FF | one set of models | `scripts/model_moves.py` |
| Hand-off SDC against the signed-off SDC | within 0.1 ps | every port within 0.1 ps, both modes, each corner | the same | `make check-handoff-sdc` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.0% of branches | 99.4%, 98.0% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (19 proved equivalent by `make mutant-proofs`, 29 caught by `make buffer-release`) | 28 of 30, 20 of 20 | sign-off `mutants` |
| Power on the workload (TT) | `power_mw` at most 125 mW | 118.18 mW (standard cells 16.78, branch buffers 0.25, spares under 0.005, memories and PHY 101.13) | 120.02 mW | sign-off `power`, `scripts/power_groups.py` |

## Revision 4.1, not yet released

Revision 4.1 makes beat 0 bit 63 of the result stream `first_view`, 1 on each ray of the first view after the core reset (interface description, Result stream), as a metal-only fix on release 4.0's routed layout: seven spare cells of one cluster, 14 nets routed alone on M2 to M4, no cell added, removed, moved or resized (plan, Revision 4.1). Its two configurations, `signoff/harissa_bde_first_view.toml` and `signoff/harissa_bde_first_view_1g.toml`, were signed off with `--record` in runs `fv1` and `fv1g` (runs/021, files of commit a59898b). No release run has been made of it, so `make signoff` still signs off release 4.0's configurations and release 4.0 is the current release.

| Figure | 900 MHz (`fv1`) | 1 GHz (`fv1g`) |
|---|---|---|
| Sign-off | SIGNOFF PASS, frozen 15 of 15 | SIGNOFF PASS, frozen 15 of 15 |
| Setup, hold | +31.5 ps, +5.6 ps (as release 4.0) | +31.5 ps, +5.6 ps |
| Power on the workload (TT) | 118.18 mW | 120.02 mW |
| Changed masks | M1 to M5, V1 to V4 | the same layout |
| New register's leaf | `clknet_leaf_148_core_clk`, 263.4 / 201.0 / 166.7 ps at SS / TT / FF, 1.0 ps within the leaf | |

## Releases

Each release is rebuilt by `make signoff SIGNOFF_ARGS=--release` from a clean checkout of its own commit, with an empty `build/`, on the default 4 threads. The head builds release 4.0 and no earlier release.

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | b8359fb | `rel2`, runs/009 | first release at 900 MHz |
| 1.1 | c52a0a5 | `rel11`, runs/011 | `RAY_FLAGS` as an ECO on 1.0's routed layout |
| 2.0 | 396d81a | `rel20`, runs/013 | memories clocked only on their accesses |
| 3.0 | 9331c4f | `rel30`, runs/016 | the 1 GHz speed grade on one layout |
| 4.0 | 0940ec4 | `rel40`, runs/019 | spare cells and a new clock tree |
| 4.1 | not released | `fv1`, `fv1g` (records), runs/021 | the first-view flag as a metal-only fix on 4.0's layout |

## Building, testing and sign-off

The test command, which CI runs through `.ci/run`:

    make test

It runs sign-off's `lock,design,bench,coverage,mutants,faults` on the 900 MHz configuration and its bench at 1 GHz (`make function-1g`), `make mutant-proofs` and `make buffer-release`, the flow through placement (`make place`), the flow and layout checks with their planted faults, equivalence of the placed netlist with the RTL (`make equivalence`) and the early sign-off run on the placed design (`make early`). It took 13 to 15 minutes on the commits of releases 1.0 to 3.0 and 19 min 25 s on c9bdd96, whose code release 4.0 keeps (runs/019).

The whole flow, the hand-off views and the sign-off of both grades, which CI does not run:

    make signoff

It builds the routed, filled GDS (`make gds`) and the views (`make views`), runs the 900 MHz configuration in full, the own checks on the routed layout and the 1 GHz configuration on the same layout, and passes `SIGNOFF_ARGS` on to sign-off. Every step runs, and the target fails unless both configurations give SIGNOFF PASS and every own check passes. For release 4.0 it took 1 h 13 min on a clean checkout (`rel40`).

The own checks cover what the sign-off command does not measure. Each must be seen to fail on a planted fault by the target of the same name with `-fails` added (for the clock report also `make clock-report-slew-fails`, for the unit benches `make unit-faults` and `tests/unit/memgate/run.sh faults`). The release notes (Own checks) list what each judges and plants.

| Check | Target |
|---|---|
| Floorplan, scan, SLVT share, utilization and spare cells | `make check-layout` |
| Clock insertion, skew, memory lead and the slew of every clock net | `make clock-report` |
| Scan shift through every chain of the routed netlist | `make scan-shift` |
| No unknown control output or memory clock after reset | `make xprop` |
| Unconstrained endpoints and unmatched constraints | `make check-flow` |
| Timing models against the flat block | `make check-views` |
| Hand-off SDC against the signed-off SDC | `make check-handoff-sdc` |
| Hold buffers by cause | `make hold-report` |
| Unit benches (memory clock gates, link start wait, resets) | `make unit` |
| Calibration accesses beside the engine | `make cal-access` |
| Count buffer release, which kills mutant 29 | `make buffer-release` |
| Mutant 19 equivalent by k-induction | `make mutant-proofs` |

Each stage (`make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`) runs again only when the sum of its inputs changes. `make bench-random` runs the testbench from random register and memory values, and the `make eco-*` targets with `ECO=NAME` make a late change on a signed-off release. `build/` is never committed.

`make views` writes the hand-off views into `build/views`, among them an SDC for each grade, mode and corner with its port delays as numbers (`scripts/handoff_sdc.tcl`). The LEF and the Liberty files are committed under `views/`, and the integration notes (Hand-off views) describe every view.

## Tools

The tools must be installed as on the chip machine: the four tools named in `tools/README.rst` for synthesis, the router, the simulator and the equivalence checker, together with OpenROAD, OpenSTA, Yosys, SymbiYosys with Yices, Verilator, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME`, Tcl, Python 3 and make. The project also needs the sign-off command `signoff`, which it does not contain. `tools/` holds everything that names the four tools, and `tools/README.rst` gives their versions and which tool runs each step.

## Open items

None of these concerns sign-off. The release notes (Open items at release 4.0) explain each of them and a few older ones.

- Revision 4.1, the first metal-only fix, is signed off in both grades but has no release run yet, and its fix changes M5 and V4 as well, because two nets that it loads had wiring there. Spare flops are on no scan chain, and only four clusters hold a flop with an asynchronous clear.
- The project's own equivalence check gives INCONCLUSIVE on revision 4.1's fixed netlist, since it pairs no register with the spare flop that holds `first_view`; sign-off's equivalence and RTL checks pass (runs/021).
- Register-to-register setup margin fell 41.6 ps in release 4.0 because the loop pool's adder chains stayed LVT; only a new base layout can give it back (runs/020).
- Resets shorter than two rising edges of their clock are outside the specification and are reported apart by the resets bench.
- The calibration path keeps release 2.0's thin margins. `make cal-access` checks several writes to one line against the per-pass rule, but no RTL fault can break their order, so the order check is seen to fail only on a bench fault, and about 120 second-view rays go unchecked.
- The memory lead is set on estimated wires, and 142 of the 362 hold buffers stand at memory inputs.
- The memory clock gate unit bench has a listed miss (a `scan_en` pulse across exactly one rising edge).
- Global routing ends with 143 tracks of overflow, which detailed routing clears.
- Sign-off's mutant check still lists survivors 19 and 29, since it runs only the locked testbench.
- Equivalence runs with the control rule off, so glitches and crossings are left to the crossing check and the bench.
