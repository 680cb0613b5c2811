Run clean_s10
=============

A whole ``make signoff`` from a fresh clone of commit 0c9e239 with an empty
build folder, started at 11:54 UTC on 8 threads (6 for detailed routing). It took 5:19:44
of wall time, with a peak of 44.4 GB in detailed routing. It
is the first run of every stage, the views, the whole sign-off and the
project's checks in one command from committed files. Against ``route_s9`` it
changes one thing: the route stage's detailed routing ends after pass 1
(``ROUTE_END_ITERATION``, ``-droute_end_iter 1``), since the ECO stage takes
every wire off and routes the block again on the kept guides.

Stages to global routing
------------------------

The synthesized netlist equals that of ``route_s9`` line for line, apart from
the source paths in its attributes. The logs of placement, the clock tree
stage and global routing differ from those of ``route_s9`` only in paths and
times (same buffer and hold-buffer counts, 1,248,585 um of global routes, the
same final slack of +0.029 ps).

Route stage
-----------

Passes 0 and 1 left 41,570 and 5,612 violations in 1:21:09 (``route_s9``:
41,838 and 5,441, and 2:12:29 to the end). Track assignment already differed
from ``route_s9``::

    route_s9   [INFO DRT-0186] Done with 79511 vertical wires in 9 frboxes and 116247 horizontal wires in 7 frboxes.
    clean_s10  [INFO DRT-0186] Done with 79487 vertical wires in 9 frboxes and 116293 horizontal wires in 7 frboxes.

So the detailed router does not repeat itself exactly from the same global
routing at a pinned thread count, and a rebuild gives a database that agrees
with the last one only within the router's own variation. The end iteration
counts from zero, so an end iteration of 1 runs two passes, not one as
0c9e239's comment said (corrected in 299a9aa, with the same setting).

Two more runs of the route stage's detailed routing on this run's own
``5_1_grt.odb``, each on 6 threads in a folder of its own and stopped after
track assignment, gave the same 79,487 and 116,293 wires. Track assignment
repeats itself on the same database (later passes were not compared), so the
difference from ``route_s9`` comes from its input: both global routings logged the same figures, but the two
``5_1_grt.odb`` files were written in different checkouts and at different
commits, and were not compared object by object.

ECO stage
---------

Extracted before the repair round, setup read -33.3 ps and hold -1.5 ps
(``route_s9``: -23.1 and -2.6 ps on fully routed wires). The round::

    [INFO RSZ-0038] Inserted 24 buffers in 19 nets.
    [INFO RSZ-0051] Resized 182 instances: 8 up, 0 up match, 0 down, 174 VT
    eco after setup repair: worst slack max 7.7
    [INFO RSZ-0032] Inserted 156 hold buffers.
    eco after hold repair: worst slack max 7.7, min 10.0
    eco: 292 cells new, moved or resized; 610 nets to route, 326 of them lose their wires

The full reroute took 9 passes to 0 violations (41,808, 5,614, ... 72, 5, 5,
0) and 1,015,742 um. Extracted after it, setup read +0.5 ps and hold -0.1 ps.
Twelve flavour swaps in four passes took setup to +11.3 ps and left hold.

Sign-off
--------

The whole sign-off ran as a step of the same ``make signoff`` with
``--record`` and ended in SIGNOFF FAIL, 27 groups passed, two failed::

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/ceq_FF.lib: 152 entries differ from build/views/ceq_FF.lib: ceq/m_axis_eq_tlast/capacitance (9.3516 against 9.5896), ...
            fail views/ceq_SS.lib: 262 entries differ from build/views/ceq_SS.lib: ...
            fail views/ceq_TT.lib: 173 entries differ from build/views/ceq_TT.lib: ...
    FAIL  slack        60 of 63 items passed, 914 s
            fail hold/func/FF: -8e-05 ns (at least 0), u_denoise/dn_smoothed[29]$_DFF_P_/QN to u_est_b/u_macro/wd_in[29]; 1 of 35876 endpoints miss, by 8e-05 ns in all
            (the same path fails in the shift and capture modes)
    figures: synth_cells=1.3479e+05 ... wire_length_um=1.0157e+06 power_mw=103 setup_slack_ns=0.011298 hold_slack_ns=-8e-05
    SIGNOFF FAIL ceq (not signed off): 27 passed; failed: slack, rebuilt

The committed views are those of ``route_s9``, whose repair round made other
changes, so the port loads and arcs moved by more than the 1% or 0.5 ps that
``rebuilt`` allows. Hold misses by 0.08 ps on the EST_B write data, a path to
an SRAM whose timing view is typical only. Every other group passed: setup
+11.3 ps, port skew 27.0 ps, clock slew 27.6 ps, power 103.0 mW, IR drop
1.68%, DRC, LVS, the rtl proof, gatesim and mutants.

The project's checks in the same run (``runs/checks.csv``): floorplan 10 of
10 (SLVT 18.2% of 138,885 cells), register sites 0.000 um, idle power 4.75%
(3.447 mW against 72.523 mW), the four-state check on the RTL passes, scan
shift passes (4,642 cycles), and the clock check fails as on ``route_s9`` (SS
67.3 and -85.5 ps, FF 53.5 and -57.4 ps against 45.2 ps). The four-state
check was then run by hand on this run's hand-off netlist at 35659d5::

    XCHECK INFO: scan_out 8 of 8 bits unknown after reset, unknown in 423 of 423 cycles, not checked
    XCHECK PASS: 423 cycles after reset, no control output unknown

Fixes after the run
-------------------

The EST_B write data is launched by ``u_denoise/dn_smoothed``, through a hold
buffer and an inverter that are already of the slowest flavour. The swap step
now also takes hold endpoints under 5 ps (``ECO_HOLD_SWAP_MARGIN``) and tries
slower flavours along their paths, the launching register included, keeping a
swap only if worst setup and worst hold stay. Run again by hand on this run's
repaired database and parasitics (4 threads, commit deaabf8)::

    eco: 12 cells swapped in 0 min
    eco hold: 3 endpoints below 5 ps, worst hold -0.1 ps
    eco hold swap u_denoise/dn_smoothed[29]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: -0.1 -> 9.3 ps
    eco hold swap u_denoise/dn_smoothed[13]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: 2.4 -> 12.4 ps
    eco hold swap u_denoise/dn_smoothed[15]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: 3.7 -> 13.4 ps
    worst slack max 11.3
    worst slack min 5.0

The LEF and Liberty views of this run replace those of ``route_s9`` under
``views/``. The hold swaps touch three registers inside the block, so a rebuild
that repeats this run up to the swap step should give the same port views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_s9``
     - ``clean_s10``
   * - route stage detailed routing
     - 2:12:29, 8 passes to 0
     - 1:21:09, 2 passes, 5,612 left
   * - extracted before the ECO, setup / hold (ps)
     - -23.1 / -2.6
     - -33.3 / -1.5
   * - cells changed by the repair round
     - 328 (205 hold buffers)
     - 292 (156 hold buffers)
   * - after reroute and swaps, setup / hold (ps, flow timer)
     - +15.3 / +4.1
     - +11.3 / -0.1
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (hold -0.08 ps, rebuilt)
   * - wire length (um)
     - 1,015,908
     - 1,015,742

Not run
-------

The final stage, the views and the sign-off were not run on the database with
the hold swaps, so the hold fix is judged on the flow's timer alone. Inside
``make signoff`` the four-state check ran on the RTL only, since the netlist
run joined the step after 0c9e239. The views of this run were not put through
``make check-views``. No release was made from this run.
