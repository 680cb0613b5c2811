# Caserta-CEQ

Caserta-CEQ is the SC-FDMA uplink channel estimator and MMSE-IRC equalizer of one sector, for four receive antennas and up to 1,092 PRBs a 0.5 ms slot. It takes received elements on a 128-bit AXI4-Stream, estimates and inverts the noise and interference covariance of every PRB, and returns equalized 16-bit I/Q with a gain and a tag on a 64-bit AXI4-Stream. It is one flat ASAP7 macro with six SRAM macros, to be closed at 1,105.92 MHz at SS. The design is not signed off.

![Routed layout](runs/layout_routed.png)

Final layout of run `route_s8` (RTL of 6491796, stages to detailed routing from commit 475004f, ECO stage of c19d7db): the six macros, detailed routing on M2 to M7 with no violations, the pins on their edges (RE stream west, output east, AXI4-Lite and clocks north, scan south). The placement of the same RTL is in `runs/layout_placed.png` (`place_s6`).

## Running

```
make ci
```

CI runs the same target through `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database and the floorplan check. `make signoff` builds every stage to GDS, writes the hand-off views (`make views`), runs the full sign-off and the project's own checks side by side, and writes `runs/signoff.csv` and `runs/checks.csv`; it takes hours and runs outside CI. The ECO stage (`make eco`) works on the routed database: extraction in sessions that write no database, a repair round that buffers the inputs and repairs slew, setup and hold on the extracted wires (`flow/eco_repair.tcl`), detailed routing of the result in a session of its own (`flow/eco_route.tcl`), then threshold-flavour swaps timed on the extraction of its result (`flow/eco_swap.tcl`). With `ECO_ROUTE = all`, the default, every net loses its wires after the repair and the router routes the block again on the kept global-route guides. `ECO_ROUTE = changed` routes only the nets of changed cells and their neighbours; on `route_s9` it stopped twice with DRT-1231. Detailed routing of this design needs about 45 GB of memory on its 6 threads (`ROUTE_CORES`), in the route stage and in the ECO stage alike, so run it alone. `make check-views` compares the hand-off views with the final database and with the sign-off's port timing of that database (`runs/views_route_s8.rst`). `make report-domains` lists the paths between the two clocks at SS and FF (`runs/domains_route_s8.rst`), and `make report-layers` the layers of the estimate write nets over the SRAMs (`runs/layers_route_s8.rst`). `make xcheck` runs the four-state reset check in Icarus. `python3 model/gen_vectors.py` regenerates the test vectors and `python3 model/check_float.py` runs the floating-point check.

The tools needed are Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator, Icarus Verilog, Python 3 with numpy for the float check, and the `signoff` command. Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

## RTL freeze

The RTL is frozen at commit 6491796 (`rtl/`, with the macro models in `sim/` and the file list in `design.json`); every later layout run builds that RTL. Its floorplan (run `place_s7`): die 242.622 x 194.940 um, core 238.302 x 190.620 um (aspect 1.25), 52.85% starting utilization of the core by cells and macros. A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

Figures of the routed design come from run `route_s8` and the whole `make signoff` on it, which ended in SIGNOFF FAIL (`runs/route_s8.rst`, `runs/signoff_route_s8.rst`, `runs/signoff.csv`, `runs/checks.csv`). That run took the routed and filled database of `route_s7` (commit 475004f) through the ECO stage of commit c19d7db and the final stage with `flow/final.tcl`. The stages before it were not run again; the floorplan stage with the outline now fixed in the flow settings writes byte-identical databases.

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| setup at SS, `clk` 904.22 ps, `s_axil_aclk` 1,808.44 ps | WNS >= 0 | -12.7 ps on 2 of 36,198 endpoints (sign-off, func, extracted); -28.4 ps before the ECO stage | `route_s8` | c19d7db |
| hold at FF | WNS >= 0 | +6.0 ps in every mode (sign-off); 62 hold buffers from the ECO stage | `route_s8` | c19d7db |
| scan shift, eight chains | 100 MHz | 8 chains of 2,212 or 2,213 flops and one lockup latch, traced on the final database; the shift simulation on the hand-off netlist passed (4,682 shift cycles in Icarus, 2,564 s) | `route_s8` | c19d7db |
| synthesized cells | at most 165,000 (1.5 x 110,000) | 135,709; sign-off size check passed | `route_s8` | 475004f |
| placed standard cells | about 55,000 | 142,593 (taps and fill left out); sign-off power 104.2 mW on the workload at TT, 73.7 mW of it in standard cells | `route_s8` | c19d7db |
| starting utilization | 53% | 52.85% | `route_s8` | 2bb13d2 |
| aspect ratio | 1.25:1 | core 238.302 x 190.620 um, die 242.622 x 194.940 um (47,296.7 um2, the specification's limit is 47,300) | `route_s8` | 2bb13d2 |
| pin sides | RE west, output east, AXI4-Lite and clock north | 327 ports on their edges (floorplan check, 10 of 10 items on the final database) | `route_s8` | c19d7db |
| signal layers | M1 to M7 | M2 to M7; detailed routing with 0 violations, sign-off routing check clean | `route_s8` | c19d7db |
| static IR drop | 3% per rail | 1.68% (11.79 mV), static, sign-off IR check passed (2 of 2 items) | `route_s8` | c19d7db |
| SLVT share of cells | at most 35% | 16.5% of the final database's cells (floorplan check) | `route_s8` | c19d7db |
| idle standard-cell power | at most 15% of full load | 4.65% at TT with extracted parasitics (3.425 mW idle against 73.692 mW, the sign-off's standard-cell power on the workload; `scripts/check_power.tcl`, `runs/power_figures.rst`) | `route_s8` | c36d5d3, c19d7db |
| scripted registers after the final ECO | within 2 um of their sites | 0.000 um for 4,869 registers | `route_s8` | c19d7db |
| clock skew | the project's bound of 45.2 ps | 99.0 ps setup and -122.0 ps hold path skew at SS (fails) | `route_s8` | 475004f |
| `chunk_cycles`, 10-PRB chunk in steady state | at most 5,000 | 3,856 | bench | 6491796 |
| DRC and LVS | no class beyond a stock block's | DRC passes with no class beyond a stock block's (100 of 500 windows); LVS passes 7 of 7 items | `route_s8` | c19d7db |
| coverage | 90% of lines and branches | 98.47% of lines, 96.61% of branches, in CI | `cts_s6` session, CI | 6491796 |

The project's own checks ran as steps of `make signoff` on `route_s8` (`runs/checks.csv`): floorplan 10 of 10, register sites pass, clock fails on skew, idle power passes, four-state reset check passes, scan shift passes.

## Open

- The design is not signed off. The whole sign-off on `route_s8` ended in SIGNOFF FAIL with 22 groups passing. Its real misses are setup at SS (-12.7 ps on 2 endpoints), one data pin over the 320 ps slew limit (the SE pin of a root clock gate on the net of `scan_mode`, 330.1 ps), the clocks group (one port register 48.8 ps from the mean against 45.2 ps, two clock pins over 60 ps at TT), and the rtl group (the final netlist is not proved against the RTL by register names). The routing, drc and record groups failed only on pending rows that no longer cover a miss, and those rows were removed after the run. Every remaining miss stands in `signoff/pending` with its figure and cause.
- Synthesis now keeps every register of the RTL under its own name (`flow/synth.tcl`, run `synth_names`, `runs/synth_names.rst`), and the rtl check passes on its netlist. `route_s8` predates that change, so its final netlist still fails the rtl check.
- Run `route_s9` (`runs/route_s9.rst`) laid out that synthesis with the new clock tree stage from scratch: global routing without overflow at +0.029 ps on its estimates, detailed routing clean in 8 passes, -23.1 ps of setup and -2.6 ps of hold once extracted. Its ECO stage's incremental detailed routing stopped with DRT-1231 on the pin of a net that the round had not changed, so the run has no final database and no sign-off yet. A second attempt with the nets of the cells next to every changed cell rerouted too and a retry on DRT-1231 (commit f9873e9) stopped in the same pass on another untouched pin; its retry was stopped unfinished. The repair round on the routed database therefore still needs a way to route its changes that covers every net the router rips up.
- The clock tree stage now gives each SRAM clock pin a buffer of its own, puts a repeater before leaf buffers over 40 um from their branch buffer, and moves registers that the tree builder hung on branch nets to leaves (`flow/post_clock.tcl`, run record `runs/cts_balance.rst`). These were judged at the tree stage on placement parasitics: clk path skew at SS went from 78.5 and -109.8 ps to 59.9 and -70.9 ps (`cts_balance`), and to 71.4 and -83.3 ps on the new synthesis (`route_s9`), still beyond the 45.2 ps bound that the specification's clock tree section derives. `route_s8` keeps the tree of `route_s7`.
- The repair round on the routed database times the nets that it changes on placement estimates. Those read up to 30 ps better than their extraction on the worst path, so setup went from -28.4 ps to only -24.4 ps in that round, and the flavour swaps that follow took it to -12.7 ps.
- The clock check measures 99.0 ps of setup path skew and -122.0 ps of hold path skew at SS against the 45.2 ps that the project's own script allows (`route_s8`). The tree of `route_s7` was not built again.
- The design is 2.6 times the planned 55,000 cells at `LANES` = 2; the specification, section Size and LANES, gives the figures.
- The Booth and carry-save functions are repeated in five modules (`duplicates`); they are not shared yet.
- The model's floating-point check misses its 0.25 dB SINR bound in the extremes run, listed in `signoff/pending`.
- `make xcheck NETLIST=...` on the hand-off netlist of `route_s8` fails: 423 errors, with `scan_out` bits unknown after reset, because the scan flops have no reset. The four-state check of `make signoff` runs on the RTL only, where it passes; whether `scan_out` counts as a control output for this check is not settled.
- One control mutant survives (the weight engine's final-write condition, which moves `wgt_done` by up to two cycles before data that the equalizer reads much later, so no output can show it).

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
| `scripts/` | floorplan, register-site, clock, power and hand-off view checks, views, layout picture |
| `signoff/` | sign-off configuration, limits and pending misses |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `design.json` | file lists, clocks, resets and bench runs |
