Run release_s14
===============

Release 1.1's release run: a whole ``make signoff NUM_CORES=8`` (6 threads
for detailed routing) from a fresh clone of commit 5c06aa1 at
``/work/rel14`` with an empty build folder (``/var/cache/ceq/rel14_build``),
started at 18:14 UTC, on the RTL of dc04f27 and the flow of 4431f76 (the
test-enable repair in the tree stage). The clone took commit d48c842 (the
clock check of run ``skew_pairs_s14``, no stage input) before its sign-off
steps. That first sign-off, on the ECO stage's database, missed setup by
0.5 ps and was stopped. The clone was then brought to 0d0d0f1, which adds
the register flavour stage (``make fix``, ``flow/eco_fix.tcl``, commit
d89ea5c) after the ECO stage and changes no input of the earlier stages:
``make views`` ran that stage, finishing and the views, the views were
committed (0ef7a95), and ``make signoff`` at 0ef7a95 ended in SIGNOFF PASS
with every project check passed. ``runs/signoff.csv`` and
``runs/checks.csv`` are that run's (commit 704cc1f), and
``signoff run signoff/ceq.toml --release`` ran at 704cc1f (section Release
below).

So the layout is that of a clean build of 0ef7a95: the stages up to the ECO
stage have the same inputs at 5c06aa1 and at 0ef7a95, and the register
flavour stage read the ECO stage's result. One step was made by hand: the
ECO stage's result was copied to ``5_5_eco.odb`` before the first trial of
the new stage (in a session of its own, which wrote ``5_route.odb``), the
copy that the stage's Makefile rule makes when it is missing; ``make
views`` then ran the stage from that copy.

Stages
------

Wall times from the stage logs: synthesis 3:35 (135,065 cells), placement
to 18:30, clock tree to 18:47 (884 hold buffers), global route to 18:58,
detailed routing pass 0 35:44 (40,030 violations, 41.9 GB peak), the
extraction to 19:37, the repair round to 19:44, the full reroute to 21:21
(1:29:07, 43.1 GB peak; 40,348, 5,247, 3,483, 110, 3, 0 violations;
1,059,297 um of wire), the extraction of its result, the flavour swaps to
21:26, the extractions for each corner to 21:30, finishing to 21:36 and the
views to 21:42. Second part: the register flavour stage 22:00 to 22:05,
finishing and the views to 22:19; ``make signoff`` 22:20 to 23:06.

The ECO stage's clock step, on the extraction of the route stage's pass-0
wires::

    eco clock: 50 local trees, means 387.9 to 412.9 ps at the slow corner, target 400.6 ps (mean of 17403 sinks)
    eco clock: target 396.7 ps, every tree within 6.2 ps of it (mean of the sinks 400.6 ps)
    eco clock: 39 trees changed, means 390.5 to 402.9 ps against 396.7 ps

Repair and flavour stages (the flow's figures; the repair round times the
nets that it changes on placement estimates):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - before the round, extracted
     - -35.1
     - -10.6
   * - after the clock step
     - -40.2
     - -9.4
   * - after the round, on its estimates
     - +15.1
     - +10.0
   * - after the full reroute, extracted
     - -16.1
     - +4.9
   * - after 25 setup swaps and 1 hold swap (ECO stage)
     - -1.3
     - +5.0
   * - after 11 register flavours (``make fix``)
     - +13.6
     - +5.0
   * - sign-off
     - +13.8
     - +5.0

The round left 464 cells new, moved or resized (225 hold buffers; 38
buffers and 100 resized cells in the setup repair; 4 buffers on slew). Its estimate read 31.2 ps better than the
extraction of its result (20.9 ps in ``release_s13``).

The ECO stage's swaps ended with nine endpoints below 15 ps, the worst at
-1.3 ps, all launched by ``u_inverse/c_valid_port`` (SDFHx1, L flavour,
68.3 ps from clock to output, ``u_inverse/convert_shift[1]`` at the end),
with no cell of those paths left to try: those swaps try only cells that
the flow may use, and the scan flops are barred there (``SDF*``). The first
sign-off read the same miss: ``setup/func/SS: -0.000475 ns``, 2 of 35,940
endpoints. The register flavour stage tries the registers that launch or
capture a path below 15 ps and took 11 of them from L to SL
(``c_valid_port``, ``b_valid_port``, ``convert_shift[0..5]``, ``a_live``,
``b_live``, ``c_live``), each only where its endpoint gained, worst setup
did not fall and worst hold stayed at or above 5.0 ps.

Sign-off
--------

The first sign-off (on the ECO stage's database, stopped after 20 groups):
``slack`` failed on the setup miss above, ``electrical`` passed every item
(the test-enable net of the clock gates included) but failed on the stale
pending row for that net, which was then removed, and ``rebuilt`` failed
on ``release_s13``'s views.

The sign-off of ``make signoff`` at 0ef7a95 (``signoff run --record``) ended
in SIGNOFF PASS::

    PASS  lock, rebuilt (4 of 4), placement, design, size, structure, grid, crossings,
          bench (16 of 16), coverage, lvs (7 of 7), equiv, parasitics, electrical (19 of 19),
          slack (63 of 63), corners, macros, gatesim (24 of 24), power, mutants, drc (3 of 3),
          rtl, ir, exceptions, clocks, constrained, sdc, routing (5 of 5), goals
    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (``runs/signoff.csv`` and ``runs/checks.csv``): setup +13.8 ps,
hold +5.0 ps (4.989 ps), power 101.05 mW on the workload at TT, of which
22.04 mW in the clock network and 1.11 mW of leakage, static IR drop
1.67%, clock slew 48.0 ps, port skew 7.1 ps, 135,065 synthesized and
138,963 placed cells, 19,391.1 um2 of cell area (57.3% of the rows' area
by the sign-off's count), 1,059,298 um of wire, 108,174 timed endpoints,
``chunk_cycles`` 3,856.

Project checks in the same ``make signoff``: floorplan 10 of 10 (density
51.59% of the rows, SLVT 17.8% of 138,963 cells, aspect 1.250, 327 ports on
their edges, 8 chains of 2,194 or 2,195 scan flops and one lockup latch),
register sites 0.000 um, four-state check pass, scan shift pass (4,646 shift
cycles, 1,496 s), idle power pass (3.639 mW with no slot scheduled, 5.16% of
the 70.571 mW of standard cells at full load, against 15%), clock check pass.

Clock check (``scripts/check_clock.tcl``, extracted, ``ceq.spef``), the
worst of every timed register pair as the setup and hold checks see it:

.. list-table::
   :header-rows: 1

   * - Reading
     - clk setup / hold (ps)
     - skew report, setup / hold (ps)
     - s_axil_aclk setup / hold (ps)
   * - SS, on-chip variation
     - 36.7 / -33.5
     - 36.7 / -46.8 (reported hold pair -22.7 credited)
     - 6.3 / -7.1
   * - FF, on-chip variation
     - 24.0 / -21.9
     - 24.0 / -30.9 (-17.5 credited)
     - 5.1 / -4.4
   * - SS, single
     - 20.6 / -21.1
     - 39.2 / -36.0
     - 3.8 / -3.6
   * - FF, single
     - 16.8 / -13.6
     - 25.6 / -24.2
     - 3.8 / -2.6

The worst ``clk`` pairs (launch and capture latency with the credit):

* setup, on-chip variation, SS and FF: ``u_cov/rd_col[85]`` to
  ``u_covariance/g_tree[2].accumulator[124]`` (419.8 / 383.1 ps at SS);
* hold, on-chip variation, SS and FF, and single at FF:
  ``u_inverse/fixed_pending`` to ``u_inverse/file_real[2][2]`` (383.8 /
  417.3 ps at SS);
* setup, single, SS and FF: ``u_inverse/normal_real[36]`` to
  ``u_inverse/file_real[6][7]`` (420.3 / 399.7 ps at SS);
* hold, single, SS: ``u_covariance/ring[176]`` to the ``u_cov`` SRAM's
  ``wd_in[64]`` (378.2 / 399.3 ps).

Which local trees and taps these registers hang from was not traced in this
run (``make report-clock-groups`` was not run on it).

Insertion at SS 387.9 to 411.4 ps (mean 398.1 ps), at FF 239.5 to 258.2 ps;
the two trees' means differ by -5.4 ps at SS and 12.1 ps at FF against
37.5 ps. The bound is 45.2 ps. The skew report's hold figure at SS, on which
the bound was judged before ``skew_pairs_s14``, reads -46.8 ps here, with
the common path's credit counted against its pair.

Release
-------

``signoff run signoff/ceq.toml --release -D flow=build/flow`` at 704cc1f in
the same clone, 23:08 to 23:41 UTC, with ``signoff/pending`` empty, ended in
SIGNOFF PASS::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq: 30 passed; not applicable: frozen, antenna, levels, faults

Every group of the ``make signoff`` run passed again with the same item
counts, and ``record`` compared the run's figures with the committed
``runs/signoff.csv``. Its notes say what the command left out or estimated,
among them: the SRAMs are black boxes taken as their LEF pins, with typical
timing views only; LVS traces metal and vias to the cells' pins (the kit has
no LVS deck); DRC ran on 100 of the die's 500 windows and does not judge 16
rules that stock blocks break too; power and IR drop take the SRAMs' power
from Liberty alone and leave glitch power out; equivalence rests on random
cycles for 6 of 53,734 compare points.
