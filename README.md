# Caserta-CEQ

Caserta-CEQ is the SC-FDMA uplink channel estimator and MMSE-IRC equalizer of one sector, for four receive antennas and up to 1,092 PRBs a 0.5 ms slot. It takes received elements on a 128-bit AXI4-Stream, estimates and inverts the noise and interference covariance of every PRB, and returns equalized 16-bit I/Q with a gain and a tag on a 64-bit AXI4-Stream. It is one flat ASAP7 macro with six SRAM macros, closed at 1,105.92 MHz at SS. The design is not signed off.

![Placed layout](runs/layout_placed.png)

Placement of the first full netlist, before the size cuts (run `place_run1`): the six macros and the register columns stand as the floorplan plans them.

## Running

```
make ci
```

CI runs the same target through `.ci/run`. It runs `signoff run --only lock,design,bench`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check. `make signoff` builds every stage to GDS and runs the full sign-off, which takes hours and runs outside CI. `python3 model/gen_vectors.py` regenerates the test vectors and `python3 model/check_float.py` runs the floating-point check.

The tools needed are Yosys, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator, Icarus Verilog, Python 3 with numpy for the float check, and the `signoff` command. Only a `signoff` run that ends in SIGNOFF PASS counts as signed off.

## Targets and results

| Target | Required | Measured | Run | Commit |
|---|---|---|---|---|
| setup at SS, `clk` 904.22 ps, `s_axil_aclk` 1,808.44 ps | WNS >= 0 | -539 ps placed, ideal clocks, before the size cuts | `place_run1` | ea7a6c1 |
| hold at FF | WNS >= 0 | not measured | | |
| scan shift, eight chains | 100 MHz | not measured | | |
| placed standard cells | about 55,000 | 217,227 after the size cuts (300,646 before) | `ci_place` (`place_run1`) | 4c76842 (ea7a6c1) |
| starting utilization | 53% | 52.95% | `ci_place` | 4c76842 |
| aspect ratio | 1.25:1 | 264.92 x 211.95 um, 1.250 | `ci_place` | 4c76842 |
| pin sides | RE west, output east, AXI4-Lite and clock north | 327 ports on their edges (floorplan check) | `ci_place` | 4c76842 |
| signal layers | M1 to M7 | not measured | | |
| static IR drop | 3% per rail | not measured | | |
| SLVT share of cells | at most 35% | 15.2% of 217,227 placed cells | `ci_place` | 4c76842 |
| idle standard-cell power | at most 15% of full load | not measured | | |
| scripted registers after the final ECO | within 2 um of their sites | not measured | | |
| `chunk_cycles`, 10-PRB chunk in steady state | at most 5,000 | 3,384 | `bench_rtl` | fd4a768 |
| DRC and LVS | no class beyond a stock block's | not measured | | |

## Open

- No routed run exists yet, so timing, IR drop, power, DRC and LVS are unmeasured. Misses stand in `signoff/pending` and `tb/pending`.
- The design is above the planned 55,000 cells at `LANES` = 2. The covariance and Doppler units are being reduced, and the specification, section Size and LANES, gives the figures.
- The weight engine and the equalizer miss 904 ps by 111 ps and 186 ps in an unplaced estimate of each module alone.
- The scan chains are not stitched, and `scan_out` is tied low.
- `signoff run --only lock,design,bench,mutants` passes (run `so_mut`, commit 9c49743), with six surviving mutants that still need better tests: two constant bits in the inversion engine's output saturation and flag pipeline, one bit of the weight engine's normalization magnitude, the covariance unit's return counter, the weight engine's final-write condition and the control's user-space staging condition.
- The model's floating-point check misses its 0.25 dB SINR bound in the extremes run (0.275 dB), listed in `signoff/pending`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `ceq` |
| `sim/` | behavioural models of the SRAM macros |
| `tb/` | self-checking testbench `ceq_tb` |
| `model/` | bit-exact reference model, vector generator, float check |
| `tests/cases/` | generated test vectors |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | flow settings and Tcl for each stage |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration, limits and pending misses |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `design.json` | file lists, clocks, resets and bench runs |
