Run release_s13
===============

The run made as release 1.1's release run: a whole ``make signoff
NUM_CORES=8`` (6 threads for detailed routing) from a fresh clone of commit
e9606f2 at ``/work/release`` with an empty build folder
(``/var/cache/ceq/rel13_build``), started at 12:06 UTC. Its ECO stage
stopped at 13:38 with ``EST-0104`` (``runs/cts_s13.rst``). The clone was
then brought to commit b52383a, which changes only ``flow/eco_clock.tcl``, an
input of the ECO stage, and ``make signoff`` ran again from 14:03: the
synthesis, floorplan, placement, clock tree and route stages kept their
results, since the hashes of their inputs were unchanged, and the ECO stage,
finishing, the views and the sign-off steps ran anew. So the layout is that
of a clean build of b52383a (the two commits build the same stages up to
the route stage from the same inputs). The project's clock check fails at
SS, so the design is not signed off and ``signoff run --release`` was not
run.

Stages
------

Wall times from the stage logs: synthesis 4:00 (135,071 cells), global
placement 9:50, clock tree 17:11 (884 hold buffers, the figures of
``ctsA`` in ``runs/cts_s13.rst`` to the digit), global route 12:25, detailed
routing pass 0 36:52 (40,815 violations, 41.9 GB peak), and from the second
start: extraction to 14:06, repair round to 14:13, the full reroute to 15:53
(40,645, 5,272, 3,553, ..., 104, 3, 0 violations; 1,061,653 um of wire),
flavour swaps to 15:58, the extractions for each corner to 16:02, finishing
to 16:08, the views to 16:13.

The ECO stage's clock step, on the extraction of the route stage's pass-0
wires::

    eco clock: 50 local trees, means 384.9 to 414.2 ps at the slow corner, target 400.6 ps (mean of 17403 sinks)
    eco clock: target 396.3 ps, every tree within 8.8 ps of it (mean of the sinks 400.6 ps)
    eco clock: 40 trees changed, means 387.5 to 405.1 ps against 396.3 ps

Repair round (flow's figures, extraction with placement estimates for the
nets that it changes):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - before the round, extracted
     - -23.5
     - -7.2
   * - after the clock step
     - -27.6
     - -5.8
   * - after the round, on its estimates
     - +15.1
     - +10.0
   * - after the full reroute, extracted
     - -5.8
     - +6.5
   * - after 16 setup swaps (no hold swap needed)
     - +4.7
     - +6.5

The round changed 431 cells (219 hold buffers, 121 cells resized, 5
cloned, 35 buffers on slew and long nets). Its estimate read 20.9 ps better
than the extraction of its result (12.2 ps in ``dev_s12``).

Clock check on the final database
---------------------------------

The clock step of ``make signoff`` ran commit b52383a's check (the on-chip
variation reading only) on the views' extraction (``ceq.spef``)::

    clk          SS  17409 sinks  insertion min  386.4  max  411.2  mean  397.3 ps  spread  24.8 ps
    clk          SS setup skew   38.2 ps between registers of a path, limit 45.2 ps
    clk          SS hold skew  -46.2 ps between registers of a path, limit 45.2 ps
                 from u_ls/s_total_i[11]$_DFF_P_/CLK to u_ls/l_ls[105]$_SDFF_PN0_/CLK
                 launch 377.4 ps, capture 412.3 ps, CRPR 11.3 ps; with the credit as the hold check applies it -23.6 ps
    offset       SS s_axil_aclk mean + 72.5 ps source - clk mean = -4.1 ps, limit 37.5 ps
    clock tree: FAIL SS: clk hold skew -46.2 ps beyond 45.2 ps
    clk          FF  17409 sinks  insertion min  238.6  max  258.8  mean  247.7 ps  spread  20.2 ps
    clk          FF setup skew   26.0 ps between registers of a path, limit 45.2 ps
    clk          FF hold skew  -30.8 ps between registers of a path, limit 45.2 ps
    offset       FF s_axil_aclk mean + 72.5 ps source - clk mean = 12.7 ps, limit 37.5 ps
    clock tree: pass at FF

The single analysis of commit faf5446's check, run on the same database and
extraction in sessions of their own after the run::

    clk          SS setup skew   41.0 ps between registers of a path, single analysis, limit 45.2 ps
                 from u_cov/rd_col[85]$_DFFE_PP_/CLK to u_covariance/g_tree[2].accumulator[50]$_DFFE_PP_/CLK
    clk          SS hold skew  -38.5 ps between registers of a path, single analysis, limit 45.2 ps
                 from u_inverse/count_dst[1]$_DFF_P_/CLK to u_inverse/file_real[2][7]$_DFFE_PP_/CLK
    clock tree: pass at SS, single analysis
    clk          FF setup skew   27.7 ps between registers of a path, single analysis, limit 45.2 ps
    clk          FF hold skew  -25.6 ps between registers of a path, single analysis, limit 45.2 ps
    clock tree: pass at FF, single analysis

The clock paths of the reported hold pair (``scripts/report_clock_groups.tcl``
on the same database, SS, late capture and early launch)::

    launch   clkbuf_0_gclk_est_t4 -> clkbuf_3_4_0_gclk_est_t4 (10 loads, 19.9 fF, 40.1 ps)
             -> clkbuf_leaf_93_gclk_est_t4 (9 loads, 32.6 ps)  -> u_ls/s_total_i[11] at 377.4 ps
    capture  clkbuf_0_gclk_est_t4 -> clkbuf_3_2_0_gclk_est_t4 (19 loads, 34.3 fF, 48.6 ps of slew, 45.8 ps)
             -> clkbuf_leaf_22_gclk_est_t4 (14 loads, 49.9 ps) -> u_ls/l_ls[105] at 412.3 ps

The pair splits below the local tree's first buffer, and the tree builder
gave the two third-level branches 10 and 19 leaves: with BUFx12 at both,
the capture branch is 5.7 ps slower and its leaf 17.3 ps slower (the input
slew of 48.6 against 30.5 ps and 14 loads against 9). The same branch
(``clkbuf_3_2_0_gclk_est_t4``, 19 loads) carried the capture side of
``dev_s12``'s worst pair as a BUFx8. A step that splits a branch buffer
whose load is far above its level's mean was tried at the tree stage after
this run (``ctsC`` in ``runs/cts_s13.rst``): it moved no worst pair there
and made the setup skew 3 ps worse, and is not in the flow.

So the clock check misses by 1.0 ps, in the on-chip variation reading at SS
and for hold only. The reported pair lies inside the LS estimator's
registers, whose common clock path carries 11.3 ps of the timer's early and
late difference: the report counts it against the pair, and with the credit
as the hold check applies it the pair reads -23.6 ps. Since that report's
search does not cover every pair, and no other reading gives the worst
credited pair, the miss stands as measured. Against ``dev_s12`` (43.2 /
-46.8 ps at SS) setup skew went up by 5.0 ps and the hold figure down by
0.6 ps; insertion fell by 13 ps (mean 397.3 against 410.7 ps).

Sign-off
--------

The whole sign-off (``signoff run --record``, from 16:13 UTC) ended in
SIGNOFF FAIL::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    FAIL  electrical   10 of 19 items passed, 966 s
          fail slew/func/SS: 35 pins over; worst u_gate_est/u_icg/SE 0.4156 ns (at most 0.32), u_gate_eq/u_icg/SE 0.415 ns (at most 0.32)
          fail slew/func/TT: 18 pins over; ...
          fail slew/func/FF: 11 pins over; ...  (the same in the shift and capture modes)
    PASS  slack        63 of 63 items passed, 980 s
    PASS  gatesim      24 of 24 items passed, 1008 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  routing      5 of 5 items passed, 1921 s
    SIGNOFF FAIL ceq (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

Figures (``runs/signoff.csv`` and ``runs/checks.csv`` of this run): setup
+5.2 ps and hold +6.6 ps, power 101.0 mW on the workload at TT, of which
22.0 mW in the clock network (24.5 mW in release 1.0), 1.1 mW of leakage
and 30.5 mW in the macros, static IR drop 1.67%, clock slew 44.5 ps, port
skew 6.6 ps, 135,065 synthesized cells, 19,384.1 um2 of cell area,
1,057,599 um of wire, 108,174 timed endpoints. The idle power check
passed: 3.626 mW of standard-cell power with no slot scheduled (sequential
1.278, combinational 0.508, clock network 1.840 mW) is 5.14% of the 70.523 mW
of standard cells at full load, against 15%.

``rebuilt`` compared the clone's committed views, which were ``dev_s12``'s,
with this run's; the Liberty views differ in the clock's latencies (for
example the ``clk`` arcs at SS, 377.2 against 369.7 ps) and the port timing.
The views committed with this record are this run's.

``electrical`` fails on one net. ``scan_mode`` reaches the test-enable pins
of the four root clock gates and of their clones at the 16 taps; the ECO
stage gives the port a BUFx12f and a second BUFx12f at the centre of its 42
loads, and that drives the whole net, with up to 415.6 ps of slew at SS. The
flow's constraints hold ``scan_mode`` at 0 in every stage (a free
``scan_mode`` reaches the gates' SE pins, a path that no sign-off mode has),
so no repair sees the net; in release 1.0 the four gates stood together near
the core's centre. The fix is a buffer of the test-enable net at each tap,
placed by ``flow/clock.tcl`` with the clones, or a repair of that net
with the case analysis lifted. A trial of the second on this run's
``4_cts.odb`` (a session of its own that wrote nothing; placement
parasitics): the 42 SE pins read up to 2,120.1 ps of slew at SS, the port
driving them directly, with or without the case analysis; with it lifted,
``repair_design`` found 5 slew and 1 capacitance violations, inserted 21
buffers in 5 nets and resized 4 cells, and the SE pins then read at most
103.9 ps. That repair is in the tree stage from commit 4431f76 (run
``ctsD``); no whole run has built it yet, and the committed views are this
run's.

The project's floorplan check (10 of 10), register sites (0.000 um),
four-state check (RTL and hand-off netlist) and the scan shift run (8
chains of 2,194 or 2,195 flops, 4,646 shift cycles, 1,458 s) passed in the
same ``make signoff``; the clock step failed as above.
