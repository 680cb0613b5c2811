# Caserta-CEQ

Caserta-CEQ is the SC-FDMA uplink channel estimator and MMSE-IRC equalizer of one sector, for four receive antennas and up to 1,092 PRBs a 0.5 ms slot. It takes received elements on a 128-bit AXI4-Stream, estimates and inverts the noise and interference covariance of every PRB, and returns equalized 16-bit I/Q with a gain and a tag on a 64-bit AXI4-Stream. It is one flat ASAP7 macro with six SRAM macros, closed at 1,105.92 MHz at SS.

This README describes release 1.3, the design that the flow of commit ecb2f4c builds on the RTL of e5b231a, with its views committed at b9b5896. Run `slew_s18` (`runs/slew_s18.rst`) built it: its stages from synthesis to route are those of run `chk34`, a `make signoff` of 4124e85 from a clean checkout with an empty build folder whose stage hashes match ecb2f4c's, and its ECO stage and every stage after it ran anew. Its `make signoff` passed 27 groups and every project check, and failed only the committed views of release 1.2 (`rebuilt`) and the three pending slew rows under which nothing failed; with its views committed and those rows removed, `signoff run --release` at b9b5896 (run `release_s18`) ended in SIGNOFF PASS with 30 groups passed (frozen, antenna, levels and faults not applicable). Release 1.2 (run `release_s15`, `runs/release_s15.rst`) and the earlier runs are listed in `runs/runs.rst`.

![Routed layout](runs/layout_slew_s18.png)

Final layout of run `slew_s18`: the six macros, detailed routing on M2 to M7 with no violations, the pins on their edges (RE stream west, output east, AXI4-Lite and clocks north, scan south).

## Running

```
make ci
```

CI runs the same target through `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`, the four-state check on the RTL (`make xcheck`, which also checks `scan_out` at 0), the flow through global placement with the scan chains stitched, `signoff run --early` on the placed database and the floorplan check. `make signoff` builds every stage to GDS, writes the hand-off views (`make views`), runs the full sign-off and the project's own checks side by side, and writes `runs/signoff.csv` and `runs/checks.csv`; it takes hours and runs outside CI. The ECO stage (`make eco`) works on the routed database: extraction in sessions that write no database, a repair round that first sizes the local clock trees' pads and the SRAM pins' clock buffers to one insertion on the extracted wires (`flow/eco_clock.tcl`, `runs/cts_s13.rst`), then buffers the inputs and repairs slew, capacitance, setup and hold on the extracted wires (`flow/eco_repair.tcl`; slew to 70% of its limit, `ECO_SLEW_MARGIN`, since the full reroute after the round lengthens nets, and capacitance to 90%, `runs/slew_s18.rst`), detailed routing of the result in a session of its own (`flow/eco_route.tcl`), then threshold-flavour swaps timed on the extraction of its result (`flow/eco_swap.tcl`), for setup and then for hold endpoints under 5 ps, where slower flavours along the path (its launching register included) add delay without a wire change. After the ECO stage, `make fix` (`flow/eco_fix.tcl`) gives the registers that launch or capture a setup path below 15 ps a faster flavour of the same cell where that gains, on the ECO stage's result kept as `5_5_eco.odb` (`runs/release_s15.rst`). With `ECO_ROUTE = all`, the default, every net loses its wires after the repair and the router routes the block again on the kept global-route guides, so the route stage's detailed routing ends after its first pass (`ROUTE_END_ITERATION`), whose wires serve the first extraction only. `ECO_ROUTE = changed` routes only the nets of changed cells and their neighbours; on `route_s9` it stopped twice with DRT-1231. Detailed routing of this design needs about 42 GB of memory on its 6 threads (`ROUTE_CORES`), in the route stage and in the ECO stage alike, so run it alone. `make check-clock` measures the clock tree's insertion and path skew on `FINAL_DB` at SS and FF, each in the timer's on-chip variation analysis and in the single analysis, in sessions of their own, against the bound of 45.2 ps: the skew of every register pair of a timed path as the timer's setup and hold checks see it, with every data arc and setup and hold time set to 0 in its session; the timer's skew report is printed beside it (`runs/skew_pairs_s14.rst`, `runs/cts_s13.rst`). `make check-views` compares the hand-off views with the final database and with the sign-off's port timing of that database (`runs/reports_release_s15.rst`). `make report-clock-groups` groups the clk sinks by tree and by what drives their leaf buffer and lists the clock paths of the worst setup and hold pair (`runs/cts_balance.rst`). `make report-domains` lists the paths between the two clocks at SS and FF, and `make report-layers` the layers of the estimate write nets over the SRAMs (`runs/reports_release_s15.rst`). `make report-wire-rc` fits the wire RC to the extraction of the routed database and times the worst setup and hold paths on the flow's estimates against that extraction (`runs/wire_rc.rst`). `make xcheck` runs the four-state reset check in Icarus; on the RTL it also checks every bit of `scan_out` at 0 from the start of the resets, as the specification's Scan section states before the chains are stitched. `python3 model/gen_vectors.py` regenerates the test vectors and `python3 model/check_float.py` runs the floating-point check.

The tools needed are Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator, Icarus Verilog, Python 3 with numpy for the float check, and the `signoff` command. Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

## RTL freeze

The RTL is frozen at commit e5b231a (`rtl/`, with the macro models in `sim/` and the file list in `design.json`). The floorplan has die 242.622 x 194.940 um and core 238.302 x 190.620 um (aspect 1.25). A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

Every figure comes from the `make signoff` of run `slew_s18` at commit ecb2f4c (`runs/signoff.csv`, `runs/checks.csv` of b9b5896), except the float check and where a row names another run.

| Target | Required | Measured |
|---|---|---|
| setup at SS, `clk` 904.22 ps, `s_axil_aclk` 1,808.44 ps | WNS >= 0, +10 ps stated in the specification's margins | +7.2 ps (sign-off, worst over the three modes, extracted); -4.4 ps extracted after the ECO stage, +7.0 ps after 4 register flavours of `make fix` |
| hold at FF | WNS >= 0, +5 ps stated | +8.0 ps (sign-off, worst over the three modes) |
| `scan_en` to the SE pins, capture mode | timed at SS and FF | worst setup from `scan_en` in capture mode at SS +4,447 ps (to `u_inverse/u_recip/product_sum[5]`; the mode's worst path, +1,987 ps, starts at `rst_n`); capture hold +8.0 ps at FF |
| scan shift, eight chains | 100 MHz | 8 chains of 2,198 or 2,199 flops and one lockup latch, traced on the final database; shift simulation of the hand-off netlist passed (4,654 shift cycles in Icarus) |
| synthesized cells | at most 165,000 (1.5 x 110,000) | 124,785, buffers and ties aside (sign-off size check) |
| placed standard cells | about 55,000 | 140,561, fill and taps aside, far above the plan (see Open) |
| starting utilization | 53% | 52.86% |
| aspect ratio | 1.25:1 | core 238.302 x 190.620 um, die 242.622 x 194.940 um (47,296.7 um2, the specification's limit is 47,300) |
| pin sides | RE west, output east, AXI4-Lite and clock north | 327 ports on their edges (floorplan check, 10 of 10 items on the final database) |
| signal layers | M1 to M7 | M2 to M7; detailed routing with 0 violations, sign-off routing check 5 of 5 |
| slew, capacitance and fanout | Liberty's limits (slew 0.32 ns) at SS, TT and FF | every electrical item passed; worst slew 0.2430 ns at SS and 0.2336 ns at FF (`u_cov/_2114_/B`), worst capacitance 19.3 of 23.0 fF at FF (`runs/slew_s18.rst`) |
| static IR drop | 3% per rail | 1.67% on VDD, 1.26% on VSS |
| SLVT share of cells | at most 35% | 16.8% of 140,561 cells, fill and taps aside |
| power on the workload at TT | | 100.8 mW, 21.9 mW of it in the clock network, an estimate (typical SRAM views) |
| idle standard-cell power | at most 15% of full load | 5.11% at TT with extracted parasitics (3.595 mW idle against 70.342 mW at full load, clock network included) |
| scripted registers after the final ECO | within 2 um of their sites | 0.000 um for 4,869 registers |
| clock skew | the project's bound of 45.2 ps | every timed register pair as the setup and hold checks see it, extracted: 38.7 / -34.8 ps at SS and 30.3 / -27.4 ps at FF in the on-chip variation analysis, 24.3 / -19.8 and 23.2 / -19.5 ps in the single analysis; insertion 385.8 to 415.9 ps at SS (mean 397.8 ps); sign-off's port skew 18.0 ps (worst over the modes) and clock slew 46.2 ps |
| `chunk_cycles`, 10-PRB chunk in steady state | at most 5,000 | 3,856 (sign-off bench) |
| float check, extremes run | 0.25 dB of SINR loss | 0.015 dB, random run 0.007 dB (run `float_s16` on the model of e5b231a, `runs/float_accuracy.rst`) |
| DRC and LVS | no class beyond a stock block's | DRC 3 of 3 (the deck on 100 of the die's 500 windows, 40,899 markers in 19 rules that stock blocks break too, not judged); LVS 7 of 7 |
| equivalence | final netlist equal to the RTL | sign-off's comparison with `scan_en` at 0 and `scan_out` left out passed; 5 of its 53,842 compare points rest on 64 random runs of 20,000 cycles, not on a proof |
| coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches; mutants 30 of 30 caught |

The project's own checks in the same run: floorplan 10 of 10 (density 52.03% of the rows), register sites pass, clock pass in all four readings, idle power pass, four-state reset check pass on the RTL and on the hand-off netlist, scan shift pass.

## Open

- Setup at sign-off is +7.2 ps, under the +10 ps that the specification's margins table states (WNS >= 0 is met). The worst path is the weight engine's carry-save product sum (`u_weight/wcol_product[2][32]`, eleven MAJ cells, all SLVT).
- Before the ECO round that path had 82 ps of clock skew against it in `release_s15`, between the leaves of two local trees whose means are balanced (`runs/release_s15.rst`); `slew_s18` has the same tree stage. The flow balances the local trees' means, not their leaves.
- The tree stage's hold repair inserted 2,879 buffers, most on the AXI4-Lite inputs, where the launch takes `s_axil_aclk`'s early source latency and the capture its late one with no common-path credit between them (`runs/route_s15.rst`). The count was not traced further.
- The clock check judges every timed register pair on the timer's own setup and hold checks with the data delays set to 0 (`runs/skew_pairs_s14.rst`). Pairs under a multicycle exception read their extra cycles as slack and are not measured. The skew report's hold figure, which counts the common path's credit against its pair, reads -47.2 ps at SS and is printed, not judged.
- The ECO stage's repair round reads its estimates 15.4 ps worse than the extraction of its result in `slew_s18` (-19.8 ps against -4.4 ps; 18.7 ps in `release_s15`). The error lies in the routed paths of long nets, which no per-um wire figure follows (`runs/wire_rc.rst`).
- The ECO stage routes the whole block again after its repair round (`ECO_ROUTE = all`), because routing only the changed nets stopped twice with DRT-1231 on untouched pins (`runs/route_s9.rst`).
- The full reroute after the ECO stage's repair round lengthens nets that the round has judged on the route stage's first-pass wires: by up to 16% at FF in `chk34`. The round therefore repairs slew to 70% of the limit, and nothing after it repairs slew or capacitance; the swap stage only reports the worst of each (`5_4_swap.log`). Rebuilds of one commit part after global route (`chk34` against `release_s15`) and read different slews at sign-off: 0.3298 ns at FF on one net of 4124e85's rebuilds on two other machines, 0.2995 ns on this machine's (`runs/slew_s17.rst`, `runs/slew_s18.rst`). Where the rebuilds part was not traced. `slew_s18` reads 0.2336 ns at FF; a rebuild of ecb2f4c elsewhere was not run.
- That the layout does not depend on the checkout path was shown on two clones of an earlier flow, which agreed byte for byte through detailed routing (`runs/path_dependence.rst`). No two builds of the current flow from different paths were compared.
- The design is 2.6 times the planned 55,000 cells at `LANES` = 2. The specification, section Size and LANES, gives the figures.
- The Booth and carry-save functions are repeated in five modules, and `scripts/wire_rc_timing.tcl` repeats the terminal listing of `flow/eco_repair.tcl` (`duplicates`), as does the choice of each local tree's followed register between `flow/eco_clock.tcl` and `flow/post_clock.tcl`, and the session opening of `flow/eco_fix.tcl` that of `flow/eco_swap.tcl`. They are not shared, since they are inputs of the stages that `release_s15` and `slew_s18` built.
- `scan_out` is unknown after reset on the hand-off netlist (8 of 8 bits), because the last flop of each scan chain is a data register without reset. Nothing reads it in functional use, so the four-state check reports it and leaves it out of the control outputs (`runs/xcheck_netlist.rst`).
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
