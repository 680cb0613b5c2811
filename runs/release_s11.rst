Run release_s11
===============

The release run of 1.0, whose records are commit 7780abf: a whole ``make
signoff`` from a fresh clone of commit 4d3fa8e at ``/work/release`` with an
empty build folder, started at 17:46 UTC on 8 threads (6 for detailed
routing). It took 4:31:09 of wall time, with a peak of 44.9 GB in detailed
routing. Every stage, the views, the whole
sign-off with ``--record`` and the project's checks ran in that one command
from committed files.

Sign-off
--------

The whole sign-off ended in SIGNOFF PASS::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        63 of 63 items passed, 818 s
    PASS  gatesim      24 of 24 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  lvs          7 of 7 items passed, 522 s
    PASS  routing      5 of 5 items passed, 1849 s
    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (``runs/signoff.csv`` and ``runs/checks.csv``, written by this run):
setup +11.3 ps at SS and hold +5.0 ps at FF (worst over func, shift and
capture; hold at TT +15.1 ps, at SS +25.1 ps), port skew 27.0 ps, clock
slew 27.6 ps, power 103.0 mW on the workload at TT (24.5 mW clock, 1.1 mW
leakage, 30.5 mW in the macros), static IR drop 1.68% (11.75 mV),
134,786 synthesized and 138,885 placed cells, 1,015,742 um of wire,
0 router violations, DRC with 41,295 markers only in the rules that stock
blocks break too (100 of 500 windows), LVS 7 of 7, gate-level runs 24 of
24, mutants 100% with the bench that catches mutant 94, line and branch
coverage 98.47% and 96.61%.

The stages repeat run ``clean_s10`` (0c9e239) from the same path: route
stage passes 0 and 1 left 41,570 and 5,612 violations with the same track
assignment (79,487 vertical and 116,293 horizontal wires), the ECO repair
round changed the same 292 cells (156 hold buffers), the full reroute took
the same nine passes to 0 violations (41,808, 5,614, 3,946, ..., 72, 5, 5,
0), and the same twelve setup swaps gave +11.3 ps. The hold swaps of the
swap step (``flow/eco_swap.tcl``, new since ``clean_s10``) then took the
three EST_B write-data endpoints from -0.1 to +5.0 ps, as on
``holdswap_s10``::

    eco hold: 3 endpoints below 5 ps, worst hold -0.1 ps
    eco hold swap u_denoise/dn_smoothed[29]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: -0.1 -> 9.3 ps
    eco hold swap u_denoise/dn_smoothed[13]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: 2.4 -> 12.4 ps
    eco hold swap u_denoise/dn_smoothed[15]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: 3.7 -> 13.4 ps
    eco hold: 3 cells swapped, worst hold 5.0 ps

The LEF and the three Liberty views written by this run are byte-identical
to those committed from ``clean_s10``, and the ``rebuilt`` group passed.

Project checks
--------------

Same database, steps of the same ``make signoff``:

- floorplan: 10 of 10 items (52.56% at start, SLVT 18.2% of 138,885 cells,
  aspect 1.250, 327 ports on their edges, 8 chains of 2,192 or 2,193 flops
  with one lockup latch);
- register sites: pass, 4,869 registers, largest distance 0.000 um;
- idle power: pass, 3.447 mW idle against 72.523 mW, 4.75%;
- four-state reset check: pass on the RTL and on the hand-off netlist
  (``XCHECK PASS: 423 cycles after reset, no control output unknown``);
- scan shift: pass, 8 chains, 4,642 shift cycles (1,475 s in Icarus);
- clock: FAIL, as on ``clean_s10``::

    clock tree: FAIL SS: clk setup skew 67.3 ps beyond 45.2 ps; clk hold skew -85.5 ps beyond 45.2 ps
    clock tree: FAIL FF: clk setup skew 53.5 ps beyond 45.2 ps; clk hold skew -57.4 ps beyond 45.2 ps

  clk insertion 353.1 / 378.3 / 426.4 ps at SS and 208.2 / 225.2 / 265.2 ps
  at FF (min / mean / max), offsets of the two trees' means 13.6 and 33.9 ps
  against 37.5 ps. The clock step is the one failed step, so ``make signoff``
  exited with status 2.

Not run
-------

``signoff run signoff/ceq.toml --release`` was not run, since two items
stay open in ``signoff/pending`` (the clock check and the float check).
``make check-views``, ``make report-domains`` and ``make report-layers``
were not part of the run. They ran later on its database
(``runs/reports_release_s11.rst``).

The layout picture of the final database is ``runs/layout_release_s11.png``.
