Run dev_s12
===========

The first whole run of release 1.1's design: the RTL of dc04f27 (covariance
word and flag copies), the two-part clock tree, the fitted wire RC and the
route stage ending after pass 0. A ``make signoff NUM_CORES=8`` in a fresh
clone at ``/work/dev/ceq`` with an empty build folder, started at 06:39 UTC
on 5c97e51. It was stopped during its clock tree stage, the clone was
brought to 9ca2165 (every region with sinks gets its own local tree, SRAM
feed buffers), and ``make signoff`` was started again at 07:04 UTC; the
stage hashes of synthesis, floorplan and placement were unchanged, so those
stages were kept. At 07:07 the clone took 6f46412, which changes tests and
documents only, so that the sign-off's bench runs the re-seeded extremes
case. Detailed routing of the route stage was held from 07:33 to 08:09 by
stopping its process, while the second clone of ``path_dependence`` routed.

Stages
------

Wall times from the stage logs: synthesis 3:55 (135,071 cells), placement
13:00, clock tree 16:36 (the padding and the SRAM feed search take about
10 of it), global route 11:24, detailed routing 1:10:32 with 35 minutes
held, ECO stage to 10:38 UTC, finishing to 10:44.

Clock tree stage, on placement parasitics (``make check-clock`` and
``make report-clock-groups`` on ``4_cts.odb``)::

    clk          SS  17409 sinks  insertion min  403.7  max  428.8  mean  416.6 ps  spread  25.2 ps
    clk          SS setup skew   32.7 ps between registers of a path, limit 45.2 ps
    clk          SS hold skew  -44.0 ps between registers of a path, limit 45.2 ps
    clk          FF setup skew   25.8 ps between registers of a path, limit 45.2 ps
    clk          FF hold skew  -28.0 ps between registers of a path, limit 45.2 ps
    across SS setup   35.8 ps  u_weight/tag2_b[11]$_DFFE_PP_/CLK (gclk_wgt_t5) -> u_weight/wcol_b_term[0]$_SDFFCE_PP0P_/CLK (gclk_wgt_t1)
    across SS hold  -34.0 ps  u_ls/s_total_q[32]$_DFF_P_/CLK (gclk_est_t4) -> u_ls/l_ls[121]$_SDFF_PN0_/CLK (gclk_est_t8)

50 local trees were built, their means at SS padded to 408.5 to 422.5 ps
against a target of 415.4 ps, the SRAM pins within 7.8 ps of their trees'
means, 5 sinks moved to a nearer leaf, and the stage's repair added 967
hold buffers (4,210 in release 1.0). At its start the gating check of the
clones read -728.9 ps (``u_gate_eq/u_icg_t4/ENA``, the enable net not yet
buffered to its eleven clones); the stage's repair left setup at +0.4 ps.
The clone of a root gate passes the sign-off's equivalence and structure
checks: ``signoff run --only equiv`` and ``--only structure`` on a copy of
this ``4_cts.odb`` as the final database passed (6 of 6 items, with the
note that scan_out is not compared; structure 1 group).

ECO stage, from the extraction of the route stage's pass-0 wires (40,416
violations):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - before the repair round, extracted
     - -28.4
     - -9.3
   * - after the round, on its estimates
     - +10.9
     - +10.0
   * - after the full reroute, extracted
     - -1.3
     - +3.2
   * - after 18 setup and 4 hold flavour swaps
     - +2.6
     - +6.0

The round changed 352 cells (74 hold buffers); the full reroute took the
violations from 40,038 through 5,220 to 0. The round's estimate read
12.2 ps better than the extraction of its result, against 7.2 ps in
``release_s11`` (+7.7 against +0.5), so the fitted wire RC of
``runs/wire_rc.rst`` did not bring the two together on this layout. The
worst setup path after the swaps runs inside the inversion engine, from
``u_inverse/state[0]`` through a 31-load buffer to ``convert_shift[1]``
(+2.6 ps); the swap step found no cell left to change on it, so the
specification's final setup margin of +10 ps is not met.

Clock check on the extracted routed database
--------------------------------------------

``scripts/check_clock.tcl`` on ``5_route.odb`` with ``5_5_slow.spef`` at SS
and ``5_5_fast.spef`` at FF, one corner a session::

    clk          SS  17409 sinks  insertion min  389.6  max  432.4  mean  410.7 ps  spread  42.7 ps
    clk          SS setup skew   43.2 ps between registers of a path, limit 45.2 ps
    clk          SS hold skew  -46.8 ps between registers of a path, limit 45.2 ps
                 from u_ls/s_total_i[24]$_DFF_P_/CLK to u_ls/l_ls[99]$_SDFF_PN0_/CLK
    clock tree: FAIL SS: clk hold skew -46.8 ps beyond 45.2 ps
    clk          FF setup skew   29.4 ps between registers of a path, limit 45.2 ps
    clk          FF hold skew  -31.3 ps between registers of a path, limit 45.2 ps
    clock tree: pass at FF

Against release 1.0 (67.3 / -85.5 ps at SS, 53.5 / -57.4 ps at FF) the
skew fell by a third to a half, and the check now misses by 1.6 ps, at SS
and for hold only. The worst hold pair lies inside one local tree,
``gclk_est_t4``: the capture leaf hangs on a BUFx8 branch buffer with 19
loads (34.7 fF, 66.5 ps of slew, 49.3 ps of delay), the launch leaf on one
with 12 (43.2 ps), so the tree builder's own branches differ by 36 ps. The
worst pairs across local trees read 45.9 ps for setup and -41.7 ps for hold
at SS by ``report_clock_groups.tcl`` (without the common path's credit),
the hold pair from ``u_denoise/dn_smoothed[96]`` to EST_B's clock pin.

Sign-off steps
--------------

``make signoff`` wrote the views at 10:51 UTC and ran its steps side by side
until the session ended. Finished by then::

    FAIL  rebuilt      0 of 4 items passed, 0 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  crossings    6 of 6 items passed, 317 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 483 s

``rebuilt`` failed because the clone still held release 1.0's committed
views; the views of this run are committed since. The clock step, on the
views' SPEF, repeated the figures above (43.2 / -46.8 ps at SS, FAIL). The
four-state check passed on the RTL and on the hand-off netlist
(``XCHECK PASS: 423 cycles after reset, no control output unknown``). The
floorplan check passed 10 of 10 on ``6_final.odb`` (density 51.69% of the
rows, 138,930 cells, SLVT 17.6%), and the register sites check passed
(4,869 registers, 0.000 um).

Not finished
------------

The sign-off's slack, clocks, electrical, gate-level, mutant, DRC, routing
and power groups, the idle power check and the scan shift run had not ended
when the session did, so this run has no sign-off verdict, no sign-off
slack and no clock power or idle figure.
