# Caserta-CEQ

Caserta-CEQ is the SC-FDMA uplink channel estimator and MMSE-IRC equalizer of one sector, for four receive antennas and up to 1,092 PRBs a 0.5 ms slot. It takes received elements on a 128-bit AXI4-Stream, estimates and inverts the noise and interference covariance of every PRB, and returns equalized 16-bit I/Q with a gain and a tag on a 64-bit AXI4-Stream. It is one flat ASAP7 macro with six SRAM macros, closed at 1,105.92 MHz at SS. Release 1.0 is commit 7780abf, which holds the records of run `release_s11` (`runs/release_s11.rst`): a whole `make signoff` from a clean checkout of commit 4d3fa8e with an empty build folder, which ended in SIGNOFF PASS. The project's clock check still misses (see Open and `signoff/pending`), so the design is not signed off: only the `signoff` command's own checks pass in full. Release 1.1 (RTL of dc04f27, two-part clock tree) was built in full by run `release_s13` (`runs/release_s13.rst`), a `make signoff` from a clean checkout: its float check passes, but its clock check misses by 1.0 ps at SS and the sign-off's electrical group fails on the slew of the clock gates' test-enable net, so release 1.1 is not made (see Release 1.1 and Open).

![Routed layout](runs/layout_release_s13.png)

Final layout of run `release_s13` (release 1.1's design, flow of b52383a, RTL of dc04f27): the six macros, detailed routing on M2 to M7 with no violations, the pins on their edges (RE stream west, output east, AXI4-Lite and clocks north, scan south). Release 1.0's final layout (`release_s11`, commit 4d3fa8e) is in `runs/layout_release_s11.png`, that of `dev_s12` in `runs/layout_dev_s12.png`, the placement of `place_s6` in `runs/layout_placed.png`.

## Running

```
make ci
```

CI runs the same target through `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database and the floorplan check. `make signoff` builds every stage to GDS, writes the hand-off views (`make views`), runs the full sign-off and the project's own checks side by side, and writes `runs/signoff.csv` and `runs/checks.csv`; it takes hours and runs outside CI. The ECO stage (`make eco`) works on the routed database: extraction in sessions that write no database, a repair round that first sizes the local clock trees' pads and the SRAM pins' clock buffers to one insertion on the extracted wires (`flow/eco_clock.tcl`, `runs/cts_s13.rst`), then buffers the inputs and repairs slew, setup and hold on the extracted wires (`flow/eco_repair.tcl`), detailed routing of the result in a session of its own (`flow/eco_route.tcl`), then threshold-flavour swaps timed on the extraction of its result (`flow/eco_swap.tcl`), for setup and then for hold endpoints under 5 ps, where slower flavours along the path (its launching register included) add delay without a wire change. With `ECO_ROUTE = all`, the default, every net loses its wires after the repair and the router routes the block again on the kept global-route guides, so the route stage's detailed routing ends after its first pass (`ROUTE_END_ITERATION`), whose wires serve the first extraction only. `ECO_ROUTE = changed` routes only the nets of changed cells and their neighbours; on `route_s9` it stopped twice with DRT-1231. Detailed routing of this design needs about 45 GB of memory on its 6 threads (`ROUTE_CORES`), in the route stage and in the ECO stage alike, so run it alone. `make check-clock` measures the clock tree's insertion and path skew on `FINAL_DB` at SS and FF, each in the timer's on-chip variation analysis and in the single analysis, in sessions of their own, against the bound of 45.2 ps: the skew of every register pair of a timed path as the timer's setup and hold checks see it, with every data arc and setup and hold time set to 0 in its session; the timer's skew report is printed beside it (`runs/skew_pairs_s14.rst`, `runs/cts_s13.rst`). `make check-views` compares the hand-off views with the final database and with the sign-off's port timing of that database (`runs/reports_release_s11.rst`). `make report-clock-groups` groups the clk sinks by tree and by what drives their leaf buffer and lists the clock paths of the worst setup and hold pair (`runs/cts_balance.rst`). `make report-domains` lists the paths between the two clocks at SS and FF, and `make report-layers` the layers of the estimate write nets over the SRAMs (`runs/reports_release_s11.rst`). `make report-wire-rc` fits the wire RC to the extraction of the routed database and times the worst setup and hold paths on the flow's estimates against that extraction (`runs/wire_rc.rst`). `make xcheck` runs the four-state reset check in Icarus. `python3 model/gen_vectors.py` regenerates the test vectors and `python3 model/check_float.py` runs the floating-point check.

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

Release 1.1 is not made. Its design was built in full by run `release_s13` (`runs/release_s13.rst`), made as its release run: a `make signoff` from a fresh clone of e9606f2 with an empty build folder, whose ECO stage stopped on a fault of the new clock step; the clone was brought to b52383a, which changes only that step, and `make signoff` went on from the ECO stage, the earlier stages keeping their results since their inputs were unchanged. The whole sign-off ended in SIGNOFF FAIL with 27 groups passed: `electrical` failed on the slew of the net from `scan_mode` to the clock gates' test-enable pins (35 pins at SS, worst 415.6 ps against 320 ps), which the flow never repairs because the constraints hold `scan_mode` constant and the two-part tree spreads the gates' clones over the core; `rebuilt` failed because the clone held `dev_s12`'s views (the committed views are now this run's). The project's clock check misses by 1.0 ps at SS. `signoff run --release` was not run. Figures:

| Target | Required | `release_s13` | Release 1.0 (`release_s11`) |
|---|---|---|---|
| float check, extremes run | 0.25 dB | 0.015 dB (commit a157526) | 0.275 dB |
| clock check, path skew at SS, on-chip variation reading | 45.2 ps | 38.2 / -46.2 ps, extracted (misses by 1.0 ps; the reported hold pair reads -23.6 ps with the common path credited as the hold check applies it) | 67.3 / -85.5 ps |
| clock check, path skew at SS, single analysis (faf5446's check, run after) | 45.2 ps | 41.0 / -38.5 ps | 75.2 / -75.7 ps |
| clock check, path skew at FF | 45.2 ps | 26.0 / -30.8 ps; single analysis 27.7 / -25.6 ps | 53.5 / -57.4 ps |
| clock insertion at SS | | 386.4 to 411.2 ps, mean 397.3 ps | 353 to 426 ps |
| setup at SS | WNS >= 0, +10 ps stated | +5.2 ps (sign-off) | +11.3 ps |
| hold at FF | WNS >= 0, +5 ps stated | +6.6 ps (sign-off) | +5.0 ps |
| electrical | Liberty's and the SDC's limits | fails: slew on the clock gates' SE pins (35 pins at SS, 18 at TT, 11 at FF) | passed |
| power on the workload at TT | | 101.0 mW (sign-off), 22.0 mW of it in the clock network | 103.0 mW, 24.5 mW clock |
| idle standard-cell power | at most 15% of full load | 5.14% (3.626 mW against 70.523 mW; clock network 1.840 mW) | 4.75% |
| hold buffers of the clock tree stage | | 884 | 4,210 |
| synthesized / placed standard cells | at most 165,000 / about 55,000 | 135,065 / 138,930 | 134,786 / 138,885 |
| floorplan check | 10 items | 10 of 10 on the final database, density 51.57% of the rows, SLVT 17.8% | 10 of 10 |

The other sign-off groups passed: lock, placement, size, design, structure, grid, bench (16 of 16), coverage, equiv, LVS (7 of 7), crossings, macros, parasitics, slack (63 of 63), corners, gatesim (24 of 24), DRC (3 of 3), mutants, power, rtl, IR, routing (5 of 5), exceptions, constrained, clocks, sdc and goals. The project's floorplan, register-site (0.000 um for 4,869 registers), four-state and scan shift (8 chains, 4,646 shift cycles) checks passed in the same run. Its final layout is drawn in `runs/layout_release_s13.png`.

## Open

- The project's clock check misses by 1.0 ps. On the final database of `release_s13`, extracted, its on-chip variation reading gives 38.2 ps of setup and -46.2 ps of hold path skew at SS against the 45.2 ps that the specification's clock tree section derives; FF passes (26.0 / -30.8 ps), and the single analysis passes at both corners (41.0 / -38.5 ps at SS). The reported hold pair lies among the LS estimator's registers (`u_ls/s_total_i[11]` to `u_ls/l_ls[105]`), in one local tree whose third-level branches carry 10 and 19 leaves (the capture side 23 ps slower through its branch and leaf), and whose common clock path carries 11.3 ps of the timer's early and late difference; the timer's skew report counts that against the pair, which reads -23.6 ps with the credit as the hold check applies it, but since the report's search does not cover every pair, the worst credited pair is not known and the miss stands (`runs/release_s13.rst`, `runs/cts_s13.rst`). `dev_s12` measured 43.2 / -46.8 ps, release 1.0 67.3 / -85.5 ps.
- The sign-off's electrical group fails on the net from `scan_mode` to the test-enable (SE) pins of the root clock gates and their clones: one buffer at the port and one at the core's centre drive the port's 42 loads, the SE pins of the gates at the 16 taps among them, with 415.6 ps of slew at SS against 320 ps. The constraints hold `scan_mode` at 0, so no repair of the flow sees that net; the test-enable net needs buffers of its own. On `release_s13`'s tree stage database, `repair_design` with the case analysis on `scan_mode` lifted took the SE pins from 2,120.1 to 103.9 ps of slew at SS with 21 buffers (`runs/release_s13.rst`); that repair is in `flow/post_clock.tcl` since commit 4431f76 (105.1 ps at the tree stage of run `ctsD`, `runs/cts_s13.rst`), but no whole run has built it: main's clock tree stage now differs from `release_s13`'s, so a rebuild of main gives a new layout and new views, and the committed views, which are `release_s13`'s, will fail its `rebuilt` check until that run's views are committed.
- Release 1.1 is not made and `signoff run signoff/ceq.toml --release` has not run.
- The setup margin is +5.2 ps at sign-off in `release_s13` (+4.7 ps on the flow's extraction after the swaps), below the +10 ps that the specification's section Margins by stage states. Hold is +6.6 ps, above its stated +5 ps.
- The repair round on the routed database still reads its estimates better than their extraction: +15.1 ps estimated against -5.8 ps extracted in `release_s13` and +10.9 against -1.3 ps in `dev_s12` with the fitted wire RC, +7.7 against +0.5 ps in `release_s11` with the platform's values. The fit (`runs/wire_rc.rst`) brought the placement estimates of the worst paths near their extraction on release 1.0's database, but the round's error lies in the routed paths of long nets, which no per-um figure follows.
- The layout does not depend on the checkout path: two clones of 5a3617d in different paths, each with an empty build folder, agree byte for byte through detailed routing, and synthesis names the sources relative to the checkout since that commit (`runs/path_dependence.rst`). Their global-route databases differ in 48 bytes whose content was not traced. Why `route_s9`'s detailed routing differed from `clean_s10`'s was not found: neither the path in its net names nor its end iteration explains it. The new flow (9ca2165 and later) was built from one path only (`dev_s12` and `release_s13` from different paths, on different flows).
- The ECO stage routes the whole block again after its repair round (`ECO_ROUTE = all`), because routing only the changed nets stopped twice with DRT-1231 on untouched pins (`runs/route_s9.rst`).
- The design is 2.6 times the planned 55,000 cells at `LANES` = 2; the specification, section Size and LANES, gives the figures.
- The Booth and carry-save functions are repeated in five modules, and `scripts/wire_rc_timing.tcl` repeats the terminal listing of `flow/eco_repair.tcl` (`duplicates`), as does the choice of each local tree's followed register between `flow/eco_clock.tcl` and `flow/post_clock.tcl`; they are not shared yet, since they are inputs of the ECO and clock tree stages that `release_s13` built.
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
