# Caserta-CEQ

Caserta-CEQ is the SC-FDMA uplink channel estimator and MMSE-IRC equalizer of one sector, for four receive antennas and up to 1,092 PRBs a 0.5 ms slot. It takes received elements on a 128-bit AXI4-Stream, estimates and inverts the noise and interference covariance of every PRB, and returns equalized 16-bit I/Q with a gain and a tag on a 64-bit AXI4-Stream. It is one flat ASAP7 macro with six SRAM macros, closed at 1,105.92 MHz at SS. Release 1.0 is commit 7780abf, which holds the records of run `release_s11` (`runs/release_s11.rst`): a whole `make signoff` from a clean checkout of commit 4d3fa8e with an empty build folder, which ended in SIGNOFF PASS. The project's clock check still misses (see Open and `signoff/pending`), so the design is not signed off: only the `signoff` command's own checks pass in full. Release 1.1 (RTL of dc04f27, two-part clock tree) is built once, by run `dev_s12` through the ECO stage and the views (`runs/dev_s12.rst`); its float check passes, its clock check misses by 1.6 ps at SS, and its release run has not been made.

![Routed layout](runs/layout_release_s11.png)

Final layout of run `release_s11` (commit 4d3fa8e, RTL of 6491796): the six macros, detailed routing on M2 to M7 with no violations, the pins on their edges (RE stream west, output east, AXI4-Lite and clocks north, scan south). The final layout of the earlier run `route_s9` is in `runs/layout_routed.png`, the placement in `runs/layout_placed.png` (`place_s6`).

## Running

```
make ci
```

CI runs the same target through `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database and the floorplan check. `make signoff` builds every stage to GDS, writes the hand-off views (`make views`), runs the full sign-off and the project's own checks side by side, and writes `runs/signoff.csv` and `runs/checks.csv`; it takes hours and runs outside CI. The ECO stage (`make eco`) works on the routed database: extraction in sessions that write no database, a repair round that first sizes the local clock trees' pads and the SRAM pins' clock buffers to one insertion on the extracted wires (`flow/eco_clock.tcl`, `runs/cts_s13.rst`), then buffers the inputs and repairs slew, setup and hold on the extracted wires (`flow/eco_repair.tcl`), detailed routing of the result in a session of its own (`flow/eco_route.tcl`), then threshold-flavour swaps timed on the extraction of its result (`flow/eco_swap.tcl`), for setup and then for hold endpoints under 5 ps, where slower flavours along the path (its launching register included) add delay without a wire change. With `ECO_ROUTE = all`, the default, every net loses its wires after the repair and the router routes the block again on the kept global-route guides, so the route stage's detailed routing ends after its first pass (`ROUTE_END_ITERATION`), whose wires serve the first extraction only. `ECO_ROUTE = changed` routes only the nets of changed cells and their neighbours; on `route_s9` it stopped twice with DRT-1231. Detailed routing of this design needs about 45 GB of memory on its 6 threads (`ROUTE_CORES`), in the route stage and in the ECO stage alike, so run it alone. `make check-views` compares the hand-off views with the final database and with the sign-off's port timing of that database (`runs/reports_release_s11.rst`). `make report-clock-groups` groups the clk sinks by tree and by what drives their leaf buffer and lists the clock paths of the worst setup and hold pair (`runs/cts_balance.rst`). `make report-domains` lists the paths between the two clocks at SS and FF, and `make report-layers` the layers of the estimate write nets over the SRAMs (`runs/reports_release_s11.rst`). `make report-wire-rc` fits the wire RC to the extraction of the routed database and times the worst setup and hold paths on the flow's estimates against that extraction (`runs/wire_rc.rst`). `make xcheck` runs the four-state reset check in Icarus. `python3 model/gen_vectors.py` regenerates the test vectors and `python3 model/check_float.py` runs the floating-point check.

The tools needed are Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator, Icarus Verilog, Python 3 with numpy for the float check, and the `signoff` command. Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

## RTL freeze

The RTL of release 1.1 is frozen at commit dc04f27 (`rtl/`, with the macro models in `sim/` and the file list in `design.json`). It changes release 1.0's RTL (frozen at 6491796) in two places: the covariance word fills its fields, for the float check (`runs/float_accuracy.rst`), and the inversion engine's high-fanout control flags are copied by load group, for the worst setup path of `route_s9`. Every layout run from `dev_s12` on builds this RTL; the runs before it built 6491796. The floorplan is unchanged: die 242.622 x 194.940 um, core 238.302 x 190.620 um (aspect 1.25). A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

Figures of the routed design come from the release run `release_s11` (commit 4d3fa8e, `runs/release_s11.rst`), whose `make signoff` wrote `runs/signoff.csv` and `runs/checks.csv`. Its whole sign-off ended in SIGNOFF PASS with 29 groups passed.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| setup at SS, `clk` 904.22 ps, `s_axil_aclk` 1,808.44 ps | WNS >= 0 | +11.3 ps (sign-off, worst over the three modes, extracted); -33.3 ps extracted before the ECO stage | `release_s11` | 4d3fa8e |
| hold at FF | WNS >= 0 | +5.0 ps (sign-off, worst over the three modes, on a write-data pin of the EST_B SRAM, whose timing view is typical only); 156 hold buffers and three slower register flavours from the ECO stage | `release_s11` | 4d3fa8e |
| scan shift, eight chains | 100 MHz | 8 chains of 2,192 or 2,193 flops and one lockup latch, traced on the final database; the shift simulation on the hand-off netlist passed (4,642 shift cycles in Icarus, 1,475 s) | `release_s11` | 4d3fa8e |
| synthesized cells | at most 165,000 (1.5 x 110,000) | 134,786; sign-off size check passed | `release_s11` | 4d3fa8e |
| placed standard cells | about 55,000 | 138,885 (fill and taps left out), far above the plan (see Open); sign-off power 103.0 mW on the workload at TT, 72.5 mW of it in standard cells | `release_s11` | 4d3fa8e |
| starting utilization | 53% | 52.56% | `release_s11` | 4d3fa8e |
| aspect ratio | 1.25:1 | core 238.302 x 190.620 um, die 242.622 x 194.940 um (47,296.7 um2, the specification's limit is 47,300) | `release_s11` | 4d3fa8e |
| pin sides | RE west, output east, AXI4-Lite and clock north | 327 ports on their edges (floorplan check, 10 of 10 items on the final database) | `release_s11` | 4d3fa8e |
| signal layers | M1 to M7 | M2 to M7; detailed routing with 0 violations, sign-off routing check passed (5 of 5 items) | `release_s11` | 4d3fa8e |
| static IR drop | 3% per rail | 1.68% (11.75 mV), static, sign-off IR check passed (2 of 2 items) | `release_s11` | 4d3fa8e |
| SLVT share of cells | at most 35% | 18.2% of 138,885 logic cells, fill and taps left out (floorplan check) | `release_s11` | 4d3fa8e |
| idle standard-cell power | at most 15% of full load | 4.75% at TT with extracted parasitics (3.447 mW idle against 72.523 mW, the sign-off's standard-cell power on the workload; `scripts/check_power.tcl`) | `release_s11` | 4d3fa8e |
| scripted registers after the final ECO | within 2 um of their sites | 0.000 um for 4,869 registers | `release_s11` | 4d3fa8e |
| clock skew | the project's bound of 45.2 ps | 67.3 ps setup and -85.5 ps hold path skew at SS, 53.5 and -57.4 ps at FF (fails); sign-off's port skew (27.0 ps) and clock slew (27.6 ps) checks pass | `release_s11` | 4d3fa8e |
| `chunk_cycles`, 10-PRB chunk in steady state | at most 5,000 | 3,856 (sign-off bench) | `release_s11` | 4d3fa8e |
| DRC and LVS | no class beyond a stock block's | DRC passes with no class beyond a stock block's (100 of 500 windows); LVS passes 7 of 7 items | `release_s11` | 4d3fa8e |
| coverage | 90% of lines and branches | 98.47% of lines, 96.61% of branches (sign-off coverage group) | `release_s11` | 4d3fa8e |

The project's own checks ran as steps of the same `make signoff` on the final database of `release_s11` (`runs/release_s11.rst`, `runs/checks.csv`): floorplan 10 of 10, register sites pass, clock fails on skew, idle power passes, four-state reset check passes on the RTL and on the hand-off netlist, scan shift passes.

## Release 1.0

Release 1.0 is commit 7780abf, which adds the records of its release run to commit 4d3fa8e, from which the layout was built. Its figures come from run `release_s11`: a fresh clone of 4d3fa8e with an empty build folder, `make signoff` from 17:46 UTC, 4:31:09 of wall time on 8 threads (6 for detailed routing), 44.9 GB peak (`runs/release_s11.rst`). The whole sign-off ended in SIGNOFF PASS (29 groups passed; frozen, antenna, levels, faults and record not applicable), with the committed LEF and Liberty views equal to the rebuilt ones. The project's clock check failed in the same run (67.3 / -85.5 ps at SS against 45.2 ps), so `make signoff` exited with status 2; the other project checks passed. The clock check and the float check stay open (see Open), and `signoff run --release` was not run. Since 7780abf, main has gained the clock groups report (`make report-clock-groups`) and the trace of the clock check's miss (`runs/cts_balance.rst`); they change no stage input, and the clock check, whose loading moved into `scripts/common.tcl`, repeats its figures on `route_s9`. Commit 5a3617d then changed the synthesis settings (sources named relative to the checkout), so a build of main does not repeat the release's netlist names.

## Release 1.1

Release 1.1 is not made yet. Its design has been built once, by the development run `dev_s12` (`runs/dev_s12.rst`): a `make signoff` in a fresh clone with an empty build folder, on the flow of 9ca2165 with the tests of 6f46412, which reached the hand-off views before the session ended. Its figures:

| Target | Required | `dev_s12` | Release 1.0 (`release_s11`) |
|---|---|---|---|
| float check, extremes run | 0.25 dB | 0.015 dB (commit a157526) | 0.275 dB |
| clock check, path skew at SS | 45.2 ps | 43.2 / -46.8 ps, extracted (misses by 1.6 ps) | 67.3 / -85.5 ps |
| clock check, path skew at FF | 45.2 ps | 29.4 / -31.3 ps, extracted | 53.5 / -57.4 ps |
| setup at SS after the ECO stage | WNS >= 0, +10 ps stated | +2.6 ps on the flow's extraction | +11.3 ps (sign-off) |
| hold at FF after the ECO stage | WNS >= 0, +5 ps stated | +6.0 ps on the flow's extraction | +5.0 ps (sign-off) |
| hold buffers of the clock tree stage | | 967 | 4,210 |
| placed standard cells | about 55,000 | 138,930 | 138,885 |
| floorplan check | 10 items | 10 of 10 on the final database, density 51.69% of the rows | 10 of 10 |

Of the sign-off groups that finished before the session ended, placement, size, design, structure, grid, bench, coverage, crossings, equivalence and LVS passed, and `rebuilt` failed because the clone still held release 1.0's views. The slack, clocks, electrical, gate-level, mutant, DRC, routing and power groups, the idle power check and the scan shift run did not finish; the four-state check passed on the RTL and the hand-off netlist, and the clock step failed as above. The committed views are those of `dev_s12`, and its final layout is drawn in `runs/layout_dev_s12.png`.

## Open

- The project's clock check misses by 1.6 ps. On the extracted routed database of `dev_s12` it measures 43.2 ps of setup path skew and -46.8 ps of hold path skew at SS, against the 45.2 ps that the specification's clock tree section derives, and passes at FF (29.4 and -31.3 ps). Release 1.0 measured 67.3 and -85.5 ps at SS. The two-part tree (trunk to 16 taps, a local tree per domain and region, padded to one insertion) took the skew between local trees below the bound; the worst hold pair now lies inside one local tree, where the tree builder gave one branch buffer (BUFx8) 19 loads and another 12, 36 ps apart (`runs/dev_s12.rst`, `runs/cts_two_part.rst`).
- Release 1.1's release run and `signoff run signoff/ceq.toml --release` have not been made. The whole sign-off of the new design has not run yet: `dev_s12` ended in the middle of its sign-off steps.
- The setup margin after the ECO stage is +2.6 ps in `dev_s12`, below the +10 ps that the specification's section Margins by stage states; the worst path runs inside the inversion engine through a 31-load buffer, where the flavour swaps found no cell left to change. Hold after the ECO stage is +6.0 ps, above its stated +5 ps.
- The repair round on the routed database still reads its estimates better than their extraction: +10.9 ps estimated against -1.3 ps extracted in `dev_s12` with the fitted wire RC, +7.7 against +0.5 ps in `release_s11` with the platform's values. The fit (`runs/wire_rc.rst`) brought the placement estimates of the worst paths near their extraction on release 1.0's database, but the round's error lies in the routed paths of long nets, which no per-um figure follows.
- The layout does not depend on the checkout path: two clones of 5a3617d in different paths, each with an empty build folder, agree byte for byte through detailed routing, and synthesis names the sources relative to the checkout since that commit (`runs/path_dependence.rst`). Their global-route databases differ in 48 bytes whose content was not traced. Why `route_s9`'s detailed routing differed from `clean_s10`'s was not found: neither the path in its net names nor its end iteration explains it. The new flow (9ca2165 and later) was built from one path only.
- The ECO stage routes the whole block again after its repair round (`ECO_ROUTE = all`), because routing only the changed nets stopped twice with DRT-1231 on untouched pins (`runs/route_s9.rst`).
- The design is 2.6 times the planned 55,000 cells at `LANES` = 2; the specification, section Size and LANES, gives the figures.
- The Booth and carry-save functions are repeated in five modules, and `scripts/wire_rc_timing.tcl` repeats the terminal listing of `flow/eco_repair.tcl` (`duplicates`); they are not shared yet, since the second is a stage input of the ECO stage.
- `scan_out` is unknown after reset on the hand-off netlist of `route_s9` (8 of 8 bits), because the last flop of each scan chain is a data register without reset. Nothing reads it in functional use, so the four-state check reports it and leaves it out of the control outputs. `make xcheck` then passes on the RTL and on that netlist (run `xcheck_s9`, `runs/xcheck_netlist.rst`). The four-state step of `make signoff` ran on both in `release_s11` and passed.
- The RTL's assertions are gated by the synchronized reset only. In a Verilator run from random initial values most seeds stop at 0 or 1 ns on an assertion of some unit, before the port reset has reached it (`runs/mutant_94.rst`). Sign-off's gate-level runs from random starts carry no assertions and pass; the RTL runs start from zeros.
- The seeds of the extremes case were chosen by a search that is not committed, and nothing checks that they keep their properties if a format changes (`runs/float_accuracy.rst`). The float check runs by hand (`python3 model/check_float.py`), not in `make ci` or `make signoff`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `ceq` |
| `sim/` | behavioural models of the SRAM macros |
| `tb/` | self-checking testbench `ceq_tb`, four-state reset check, scan shift bench, and the `ceq` instance that the last two include |
| `model/` | bit-exact reference model, vector generator, float check |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | flow settings and Tcl for each stage |
| `scripts/` | floorplan, register-site, clock, power and hand-off view checks, views, clock, domain, layer and wire RC reports, wire RC fit, layout picture |
| `signoff/` | sign-off configuration, limits and pending misses |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `design.json` | file lists, clocks, resets and bench runs |
