Runs
====

Each row is a run that decided something. Figures are at SS with the
func-mode constraints unless a column says otherwise. Placement figures come
from OpenROAD's own timer with ideal clocks and estimated parasitics, not
from sign-off. Blank cells were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth_generic``
     - ea7a6c1
     - synthesis, each module alone
     - 242,851
     -
     -
     -
     -
     -
     - 25,798 um2 of cells
   * - ``place_run1``
     - ea7a6c1
     - placement with resizing
     - 263,196 synthesized, 300,646 placed
     - -539
     - -539
     - not run
     - not routed
     - not routed
     - core 303.10 x 242.46 um, 52.96% at start
   * - ``place_run2``
     - RTL between 774866d and fd4a768
     - placement with resizing
     - 300,434 placed
     -
     -
     - not run
     - not routed
     - not routed
     - 52.96% at start, 59.23% placed; SLVT 13.2%; floorplan check 10 of 10
   * - ``ci_trial``
     - 9c49743
     - synthesis and floorplan of the cut netlist
     - 188,051 synthesized, buffers included
     - about -130 (floorplan repair, no wires)
     -
     - not run
     -
     -
     - 29,600 um2 with macros
   * - ``ci_place``
     - 4c76842
     - global placement, legalized (the CI flow)
     - 217,227 placed
     -
     -
     - not run
     - 4.35% of tiles at the last placer report (estimate)
     - not routed
     - core 264.92 x 211.95 um, 52.95% at start, 59.35% placed; SLVT 15.2%; early sign-off PARTIAL with 5 of 5 groups passed; floorplan check 10 of 10
   * - ``so_mut``
     - 9c49743
     - ``signoff run --only lock,design,bench,mutants``
     -
     -
     -
     -
     -
     -
     - bench 16 of 16, mutants 2 of 2 (6 survivors), chunk_cycles 3,390
   * - ``bench_rtl``
     - fd4a768
     - RTL bench, 12 runs
     -
     -
     -
     -
     -
     -
     - ``chunk_cycles`` 3,384

The record of each run is in ``runs/place_run1.rst``. The picture
``runs/layout_placed.png`` is from ``place_run1``.
