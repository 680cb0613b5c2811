# Caserta-CEQ

Caserta-CEQ is the SC-FDMA uplink channel estimator and MMSE-IRC equalizer of one sector, for four receive antennas and up to 1,092 PRBs a 0.5 ms slot. It takes received elements on a 128-bit AXI4-Stream, estimates and inverts the noise and interference covariance of every PRB, and returns equalized 16-bit I/Q with a gain and a tag on a 64-bit AXI4-Stream. It is one flat ASAP7 macro with six SRAM macros, closed at 1,105.92 MHz at SS. Release 1.0 is commit 7780abf, which holds the records of run `release_s11` (`runs/release_s11.rst`): a whole `make signoff` from a clean checkout of commit 4d3fa8e with an empty build folder, which ended in SIGNOFF PASS. Release 1.0 missed two of the project's own checks (the clock check and the float check), so it was not signed off in full. Release 1.1 (RTL of dc04f27, two-part clock tree) was built in full by run `release_s14` (`runs/release_s14.rst`), a `make signoff` from a clean checkout with an empty build folder: its sign-off at commit 0ef7a95 ended in SIGNOFF PASS with 29 groups, and every project check passed, the float check and the clock check among them; `signoff run --release` then passed too, so release 1.1 is made (see Release 1.1). Main has since repaired the sequence generator for roots q at or above N_zc and for users of one or two PRBs that the scan reaches past their first PRB, times `scan_en` in capture mode, and takes the inversion engine's conversion shift off the shared read port (RTL of e5b231a). Its first layout, `route_s15`, was stopped at the ECO stage on a setup miss that e5b231a addresses. Run `release_s15` (`runs/release_s15.rst`) then built e5b231a from a fresh clone of 31ac499 with an empty build folder: its `make signoff` at a580028 ended in SIGNOFF PASS with 29 groups, with the capture mode timing `scan_en` to every SE pin, and every project check passed in the same run; `signoff run --release` at ec99df8 then ended in SIGNOFF PASS with 30 groups, so release 1.2 is made (see Release 1.2).

![Routed layout](runs/layout_release_s15.png)

Final layout of run `release_s15` (commit a580028, RTL of e5b231a): the six macros, detailed routing on M2 to M7 with no violations, the pins on their edges (RE stream west, output east, AXI4-Lite and clocks north, scan south). That of `release_s14` (release 1.1) is in `runs/layout_release_s14.png`, that of `release_s13` in `runs/layout_release_s13.png`, release 1.0's (`release_s11`, commit 4d3fa8e) in `runs/layout_release_s11.png`, that of `dev_s12` in `runs/layout_dev_s12.png`, the placement of `place_s6` in `runs/layout_placed.png`.

## Running

```
make ci
```

CI runs the same target through `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database and the floorplan check. `make signoff` builds every stage to GDS, writes the hand-off views (`make views`), runs the full sign-off and the project's own checks side by side, and writes `runs/signoff.csv` and `runs/checks.csv`; it takes hours and runs outside CI. The ECO stage (`make eco`) works on the routed database: extraction in sessions that write no database, a repair round that first sizes the local clock trees' pads and the SRAM pins' clock buffers to one insertion on the extracted wires (`flow/eco_clock.tcl`, `runs/cts_s13.rst`), then buffers the inputs and repairs slew, setup and hold on the extracted wires (`flow/eco_repair.tcl`), detailed routing of the result in a session of its own (`flow/eco_route.tcl`), then threshold-flavour swaps timed on the extraction of its result (`flow/eco_swap.tcl`), for setup and then for hold endpoints under 5 ps, where slower flavours along the path (its launching register included) add delay without a wire change. After the ECO stage, `make fix` (`flow/eco_fix.tcl`) gives the registers that launch or capture a setup path below 15 ps a faster flavour of the same cell where that gains, on the ECO stage's result kept as `5_5_eco.odb` (`runs/release_s14.rst`). With `ECO_ROUTE = all`, the default, every net loses its wires after the repair and the router routes the block again on the kept global-route guides, so the route stage's detailed routing ends after its first pass (`ROUTE_END_ITERATION`), whose wires serve the first extraction only. `ECO_ROUTE = changed` routes only the nets of changed cells and their neighbours; on `route_s9` it stopped twice with DRT-1231. Detailed routing of this design needs about 45 GB of memory on its 6 threads (`ROUTE_CORES`), in the route stage and in the ECO stage alike, so run it alone. `make check-clock` measures the clock tree's insertion and path skew on `FINAL_DB` at SS and FF, each in the timer's on-chip variation analysis and in the single analysis, in sessions of their own, against the bound of 45.2 ps: the skew of every register pair of a timed path as the timer's setup and hold checks see it, with every data arc and setup and hold time set to 0 in its session; the timer's skew report is printed beside it (`runs/skew_pairs_s14.rst`, `runs/cts_s13.rst`). `make check-views` compares the hand-off views with the final database and with the sign-off's port timing of that database (`runs/reports_release_s11.rst`). `make report-clock-groups` groups the clk sinks by tree and by what drives their leaf buffer and lists the clock paths of the worst setup and hold pair (`runs/cts_balance.rst`). `make report-domains` lists the paths between the two clocks at SS and FF, and `make report-layers` the layers of the estimate write nets over the SRAMs (`runs/reports_release_s11.rst`). `make report-wire-rc` fits the wire RC to the extraction of the routed database and times the worst setup and hold paths on the flow's estimates against that extraction (`runs/wire_rc.rst`). `make xcheck` runs the four-state reset check in Icarus. `python3 model/gen_vectors.py` regenerates the test vectors and `python3 model/check_float.py` runs the floating-point check.

The tools needed are Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator, Icarus Verilog, Python 3 with numpy for the float check, and the `signoff` command. Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

## RTL freeze

The RTL is frozen at commit e5b231a (`rtl/`, with the macro models in `sim/` and the file list in `design.json`). It changes release 1.1's RTL in two modules: the sequence generator reduces 2q modulo 2 N_zc once for each user record and starts the code index at 12 where the scan reaches a small user at its second PRB (502930c, tests in run `sequence`, `runs/bench_s15.rst`), and the inversion engine's conversion shift reads its exponent by a select of its own, for the worst setup path of `route_s15` (`runs/route_s15.rst`). The RTL of release 1.1, frozen at commit dc04f27, changed release 1.0's RTL (frozen at 6491796) in two places: the covariance word fills its fields, for the float check (`runs/float_accuracy.rst`), and the inversion engine's high-fanout control flags are copied by load group, for the worst setup path of `route_s9`. The layout runs from `dev_s12` to `release_s14` built dc04f27, `route_s15` built 502930c and `release_s15` builds e5b231a; the runs before `dev_s12` built 6491796. The floorplan is unchanged: die 242.622 x 194.940 um, core 238.302 x 190.620 um (aspect 1.25). A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

Figures of the routed design come from release 1.1's release run `release_s14` (commit 0ef7a95, `runs/release_s14.rst`), whose `make signoff` wrote `runs/signoff.csv` and `runs/checks.csv`. Its whole sign-off ended in SIGNOFF PASS with 29 groups passed.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| setup at SS, `clk` 904.22 ps, `s_axil_aclk` 1,808.44 ps | WNS >= 0 | +13.8 ps (sign-off, worst over the three modes, extracted); -16.1 ps extracted after the ECO stage's reroute, -1.3 ps after its flavour swaps, +13.6 ps after the register flavours of `make fix` | `release_s14` | 0ef7a95 |
| hold at FF | WNS >= 0 | +5.0 ps (4.989 ps, sign-off, worst over the three modes); 884 hold buffers in the tree stage, 225 in the ECO stage's repair round and one slower register flavour | `release_s14` | 0ef7a95 |
| scan shift, eight chains | 100 MHz | 8 chains of 2,194 or 2,195 flops and one lockup latch, traced on the final database; the shift simulation on the hand-off netlist passed (4,646 shift cycles in Icarus, 1,496 s) | `release_s14` | 0ef7a95 |
| synthesized cells | at most 165,000 (1.5 x 110,000) | 135,065; sign-off size check passed | `release_s14` | 0ef7a95 |
| placed standard cells | about 55,000 | 138,963 (fill and taps left out), far above the plan (see Open); sign-off power 101.05 mW on the workload at TT, 70.57 mW of it in standard cells | `release_s14` | 0ef7a95 |
| starting utilization | 53% | 52.62% | `release_s14` | 0ef7a95 |
| aspect ratio | 1.25:1 | core 238.302 x 190.620 um, die 242.622 x 194.940 um (47,296.7 um2, the specification's limit is 47,300) | `release_s14` | 0ef7a95 |
| pin sides | RE west, output east, AXI4-Lite and clock north | 327 ports on their edges (floorplan check, 10 of 10 items on the final database) | `release_s14` | 0ef7a95 |
| signal layers | M1 to M7 | M2 to M7; detailed routing with 0 violations, sign-off routing check passed (5 of 5 items) | `release_s14` | 0ef7a95 |
| static IR drop | 3% per rail | 1.67%, static, sign-off IR check passed (2 of 2 items) | `release_s14` | 0ef7a95 |
| SLVT share of cells | at most 35% | 17.8% of 138,963 logic cells, fill and taps left out (floorplan check) | `release_s14` | 0ef7a95 |
| idle standard-cell power | at most 15% of full load | 5.16% at TT with extracted parasitics (3.639 mW idle against 70.571 mW at full load; clock network included; `scripts/check_power.tcl`) | `release_s14` | 0ef7a95 |
| scripted registers after the final ECO | within 2 um of their sites | 0.000 um for 4,869 registers | `release_s14` | 0ef7a95 |
| clock skew | the project's bound of 45.2 ps | worst of every timed register pair as the setup and hold checks see it, extracted: 36.7 / -33.5 ps at SS and 24.0 / -21.9 ps at FF in the on-chip variation analysis, 20.6 / -21.1 and 16.8 / -13.6 ps in the single analysis (pass); insertion 387.9 to 411.4 ps at SS; sign-off's port skew (7.1 ps) and clock slew (48.0 ps) checks pass | `release_s14` | 0ef7a95 |
| `chunk_cycles`, 10-PRB chunk in steady state | at most 5,000 | 3,856 (sign-off bench) | `release_s14` | 0ef7a95 |
| float check, extremes run | 0.25 dB of SINR loss | 0.015 dB (`runs/float_accuracy.rst`, RTL of dc04f27) | float check | a157526 |
| DRC and LVS | no class beyond a stock block's | DRC passes (3 of 3 items); LVS passes 7 of 7 items | `release_s14` | 0ef7a95 |
| coverage | 90% of lines and branches | sign-off coverage group passed (3 of 3 items) | `release_s14` | 0ef7a95 |

The project's own checks ran as steps of the same `make signoff` on the final database of `release_s14` (`runs/release_s14.rst`, `runs/checks.csv`): floorplan 10 of 10, register sites pass, clock passes in all four readings, idle power passes, four-state reset check passes on the RTL and on the hand-off netlist, scan shift passes.

## Release 1.0

Release 1.0 is commit 7780abf, which adds the records of its release run to commit 4d3fa8e, from which the layout was built. Its figures come from run `release_s11`: a fresh clone of 4d3fa8e with an empty build folder, `make signoff` from 17:46 UTC, 4:31:09 of wall time on 8 threads (6 for detailed routing), 44.9 GB peak (`runs/release_s11.rst`). The whole sign-off ended in SIGNOFF PASS (29 groups passed; frozen, antenna, levels, faults and record not applicable), with the committed LEF and Liberty views equal to the rebuilt ones. The project's clock check failed in the same run (67.3 / -85.5 ps at SS against 45.2 ps), so `make signoff` exited with status 2; the other project checks passed. The clock check and the float check stay open (see Open), and `signoff run --release` was not run. Since 7780abf, main has gained the clock groups report (`make report-clock-groups`) and the trace of the clock check's miss (`runs/cts_balance.rst`); they change no stage input, and the clock check, whose loading moved into `scripts/common.tcl`, repeats its figures on `route_s9`. Commit 5a3617d then changed the synthesis settings (sources named relative to the checkout), so a build of main does not repeat the release's netlist names.

## Release 1.1

Release 1.1 is built by run `release_s14` (`runs/release_s14.rst`), its release run: a `make signoff` from a fresh clone of 5c06aa1 with an empty build folder, continued after its first sign-off, which missed setup by 0.5 ps on the ECO stage's database, by the register flavour stage (`make fix`, from d89ea5c): the clone was brought to 0d0d0f1, `make views` ran that stage, finishing and the views, the views were committed (0ef7a95) and `make signoff` ran at 0ef7a95. No input of the stages before `make fix` differs between 5c06aa1 and 0ef7a95, so the layout is that of a clean build of 0ef7a95. Its whole sign-off ended in SIGNOFF PASS with 29 groups passed (frozen, antenna, levels, faults and record not applicable), with the committed views equal to the rebuilt ones, and every project check passed in the same run. With `signoff/pending` empty, `signoff run signoff/ceq.toml --release` at 704cc1f in the same clone ended in SIGNOFF PASS with 30 groups passed (record among them; frozen, antenna, levels and faults not applicable), so release 1.1 is made: the design of commit 0ef7a95, with its records at 704cc1f and later.

| Target | Required | `release_s14` | `release_s13` | Release 1.0 (`release_s11`) |
|---|---|---|---|---|
| float check, extremes run | 0.25 dB | 0.015 dB (commit a157526) | 0.015 dB | 0.275 dB |
| clock check, every timed register pair at SS, on-chip variation | 45.2 ps | 36.7 / -33.5 ps | 38.2 / -35.8 ps (`skew_pairs_s14`) | |
| the same, single analysis | 45.2 ps | 20.6 / -21.1 ps | 23.3 / -22.2 ps | |
| the same at FF, on-chip variation / single | 45.2 ps | 24.0 / -21.9 ps; 16.8 / -13.6 ps | 26.0 / -23.9 ps; 18.7 / -15.7 ps | |
| the timer's skew report at SS, on-chip variation (printed, not judged) | | 36.7 / -46.8 ps | 38.2 / -46.2 ps | 67.3 / -85.5 ps |
| clock insertion at SS | | 387.9 to 411.4 ps, mean 398.1 ps | 386.4 to 411.2 ps | 353 to 426 ps |
| setup at SS | WNS >= 0, +10 ps stated | +13.8 ps (sign-off) | +5.2 ps | +11.3 ps |
| hold at FF | WNS >= 0, +5 ps stated | +5.0 ps (4.989 ps, sign-off) | +6.6 ps | +5.0 ps |
| electrical | Liberty's and the SDC's limits | passed (19 of 19 items) | failed on the clock gates' SE pins | passed |
| power on the workload at TT | | 101.05 mW (sign-off), 22.04 mW of it in the clock network | 101.0 mW, 22.0 mW clock | 103.0 mW, 24.5 mW clock |
| idle standard-cell power | at most 15% of full load | 5.16% (3.639 mW against 70.571 mW) | 5.14% | 4.75% |
| hold buffers of the clock tree stage | | 884 | 884 | 4,210 |
| synthesized / placed standard cells | at most 165,000 / about 55,000 | 135,065 / 138,963 | 135,065 / 138,930 | 134,786 / 138,885 |
| floorplan check | 10 items | 10 of 10 on the final database, density 51.59% of the rows, SLVT 17.8% | 10 of 10 | 10 of 10 |

Until run `skew_pairs_s14` the clock check judged the bound on the timer's skew report, which for hold counts the common path's credit against the pair and does not search every pair; `release_s13` failed it by 1.0 ps there (-46.2 ps), while its worst pair as the hold check sees it read -35.8 ps. The check now times every register pair with the data delays set to 0 and prints the report beside it; a damaged database fails it in all four readings (`runs/skew_pairs_s14.rst`). The final layout is drawn in `runs/layout_release_s14.png`.

## Release 1.2

Run `release_s15` (`runs/release_s15.rst`) is a `make views NUM_CORES=8` from a fresh clone of 31ac499 with an empty build folder, on the RTL of e5b231a; the views were committed (a580028) and `make signoff` ran in the clone at that commit. Later commits change no stage input. Its whole sign-off ended in SIGNOFF PASS with 29 groups passed (frozen, antenna, levels, faults and record not applicable), and its record is in `runs/signoff.csv`. With `signoff/pending` empty, `signoff run signoff/ceq.toml --release` at ec99df8 in the same clone ended in SIGNOFF PASS with 30 groups passed (record among them; frozen, antenna, levels and faults not applicable), so release 1.2 is made: the design of commit a580028, with its records at ec99df8 and later.

| Target | Required | `release_s15` | `release_s14` (release 1.1) |
|---|---|---|---|
| setup at SS, worst over the three modes | WNS >= 0, +10 ps stated | +6.3 ps (sign-off; -0.7 ps extracted after the ECO stage, +6.1 ps after 8 register flavours) | +13.8 ps |
| hold at FF | WNS >= 0, +5 ps stated | +6.2 ps (sign-off) | +5.0 ps (4.989) |
| `scan_en` to the SE pins, capture mode | timed at SS and FF | worst setup of capture mode at SS +4,441 ps, from `scan_en`; capture hold +6.2 ps at FF | not timed |
| clock check, every timed register pair, on-chip variation | 45.2 ps | 36.5 / -32.5 ps at SS, 28.3 / -25.9 ps at FF | 36.7 / -33.5, 24.0 / -21.9 ps |
| the same, single analysis | 45.2 ps | 22.2 / -18.0 ps at SS, 21.2 / -18.2 ps at FF | 20.6 / -21.1, 16.8 / -13.6 ps |
| clock insertion at SS | | 385.0 to 413.0 ps, mean 396.8 ps | 387.9 to 411.4 ps |
| port skew, clock slew | 45.2 ps, 60 ps | 9.1 ps, 47.7 ps | 7.1 ps, 48.0 ps |
| power on the workload at TT | | 100.8 mW | 101.05 mW |
| static IR drop | 3% | 1.67% VDD, 1.26% VSS | 1.67% |
| hold buffers of the tree stage | | 2,879 (7 more in the ECO round) | 884 |
| synthesized / placed cells | at most 165,000 / about 55,000 | 124,780 buffers and ties aside (sign-off size check) / 140,442 placed, fill and taps aside | 135,065 / 138,963 |
| floorplan check | 10 items | 10 of 10, density 51.97%, SLVT 16.8%, utilization 52.86% at start | 10 of 10 |
| register sites | within 2 um | 0.000 um for 4,869 registers | 0.000 um |
| scan shift | 100 MHz | 8 chains of 2,198 or 2,199 flops and one lockup latch, 4,654 shift cycles on the hand-off netlist, pass | pass |
| four-state reset check | | pass on the RTL and the hand-off netlist | pass |
| idle standard-cell power | at most 15% of full load | 5.12% (3.598 mW against 70.320 mW) | 5.16% |
| DRC, LVS, routing | | pass (3 of 3, 7 of 7, 5 of 5), 0 router violations | pass |
| `chunk_cycles` | at most 5,000 | 3,856 | 3,856 |

Setup is 3.7 ps under the +10 ps that the specification's margins table states. The tree stage's hold repair buffered the AXI4-Lite inputs (see Open).

## Open

- The targets table of the section Targets and results still gives release 1.1's figures; release 1.2's are in the section Release 1.2.
- The integration notes still give the figures of release 1.0 (`release_s11`), while `views/` holds `release_s15`'s views; `make check-views`, `make report-domains` and `make report-layers` were not run on `release_s15`'s database.
- Setup at sign-off is +6.3 ps in `release_s15`, under the +10 ps that the specification's margins table states (WNS >= 0 is met); the worst path is the weight engine's carry-save product sum (`u_weight/wcol_product[2][32]`, eleven MAJ cells).
- The tree stage's hold repair inserted 2,833 buffers in `route_s15` and 2,879 in `release_s15` (884 in `release_s14`), most on the AXI4-Lite inputs, where the launch takes `s_axil_aclk`'s early source latency and the capture its late one with no common-path credit between them (`runs/route_s15.rst`). Why `release_s14` needed far fewer was not traced.
- In `route_s15` the worst setup path had 65 ps of skew against it inside two local trees whose means agreed within 0.1 ps (the launching leaf 27 ps above its tree's mean, the capturing one 32 ps below); the flow balances the local trees' means, not their leaves.
- The clock check judges every timed register pair on the timer's own setup and hold checks with the data delays set to 0 in its session (`runs/skew_pairs_s14.rst`); pairs under a multicycle exception read their extra cycles as slack and are not measured, and the skew report's hold figure, which counts the common path's credit against its pair, still reads -46.8 ps at SS on `release_s14` and is printed, not judged.
- A branch balance step in the ECO clock step (sizes of the tree builder's buffers by level) changed little in the skew report on `release_s13`'s ECO input and is not in the flow; it was not judged on every pair (`runs/skew_pairs_s14.rst`).
- Hold is +5.0 ps at sign-off in `release_s14` (4.989 ps), 0.011 ps below the +5 ps that the specification's section Margins by stage states for hold; setup is +13.8 ps, above its stated +10 ps. The ECO stage keeps hold at or above 5.0 ps on the flow's extraction, the floor that `make fix` also holds.
- The repair round on the routed database still reads its estimates better than their extraction: +15.1 ps estimated against -16.1 ps extracted in `release_s14`, +15.1 against -5.8 ps in `release_s13` and +10.9 against -1.3 ps in `dev_s12` with the fitted wire RC, +7.7 against +0.5 ps in `release_s11` with the platform's values. The fit (`runs/wire_rc.rst`) brought the placement estimates of the worst paths near their extraction on release 1.0's database, but the round's error lies in the routed paths of long nets, which no per-um figure follows.
- The layout does not depend on the checkout path: two clones of 5a3617d in different paths, each with an empty build folder, agree byte for byte through detailed routing, and synthesis names the sources relative to the checkout since that commit (`runs/path_dependence.rst`). Their global-route databases differ in 48 bytes whose content was not traced. Why `route_s9`'s detailed routing differed from `clean_s10`'s was not found: neither the path in its net names nor its end iteration explains it. The new flow (9ca2165 and later) was built from one path only (`dev_s12` and `release_s13` from different paths, on different flows).
- The ECO stage routes the whole block again after its repair round (`ECO_ROUTE = all`), because routing only the changed nets stopped twice with DRT-1231 on untouched pins (`runs/route_s9.rst`).
- The design is 2.6 times the planned 55,000 cells at `LANES` = 2; the specification, section Size and LANES, gives the figures.
- The Booth and carry-save functions are repeated in five modules, and `scripts/wire_rc_timing.tcl` repeats the terminal listing of `flow/eco_repair.tcl` (`duplicates`), as does the choice of each local tree's followed register between `flow/eco_clock.tcl` and `flow/post_clock.tcl`, and the session opening of `flow/eco_fix.tcl` that of `flow/eco_swap.tcl` (its slack and flavour procedures are written anew, not shared); they are not shared yet, since they are inputs of the ECO and clock tree stages that `release_s14` built.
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
