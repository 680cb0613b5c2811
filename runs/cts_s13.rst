Run cts_s13
===========

Clock tree runs on ``dev_s12``'s placed database (``3_place.odb``, RTL of
dc04f27), each a ``make flow-do-cts NUM_CORES=4`` in a build folder of its
own, measured by ``make check-clock`` with ``FINAL_DB`` set to its
``4_cts.odb`` on placement parasitics, and a trial of the ECO stage's clock
step on ``dev_s12``'s routed database. The flow of commit e9606f2 came out of
them. The figures of ``dev_s12`` itself are in ``runs/dev_s12.rst``.

Cause of dev_s12's miss
-----------------------

``dev_s12`` missed the clock bound by 1.6 ps at SS on its extracted routed
database (hold skew -46.8 ps). Two causes were read from it:

* Inside one local tree. Timing every clock buffer of the extracted database
  at SS (output slew, delay, arrival at its input) showed that the tree
  builder gave the third level of the larger local trees BUFx8 branch
  buffers: in ``gclk_est_t4`` eight of them drive 10 to 19 BUFx12 leaves,
  and the one with 19 (``clkbuf_3_2_0_gclk_est_t4``) reached 66.5 ps of
  slew, so that its leaves' inputs arrived 8 to 10 ps after those of the
  others and each of its leaves took 4 to 5 ps longer (42 against 37 ps).
  That tree spread over 395.0 to 414.1 ps at SS.
* Between local trees. From the tree stage (placement parasitics) to the
  extraction of the routed database the local trees' means moved by -18.1 to
  +4.4 ps, by tap: the western taps (``t0``, ``t4``, ``t8``, ``t12``) by -10
  to -18 ps, those of the third column (``t2``, ``t6``, ``t10``, ``t14``) by
  -0.3 to +4.4 ps. The trunk's own buffers show the cause: the inputs of the
  quadrant buffers ``clkbuf_trunk_2`` and ``clkbuf_trunk_3`` arrive 7.9 and
  10.1 ps earlier extracted than estimated, those of ``clkbuf_trunk_4`` and
  ``clkbuf_trunk_5`` 1.7 ps later and 0.6 ps earlier, and the taps follow.
  The pads of the tree stage balance the trees on estimates that the trunk's
  routed wires then shift.

Tree builder's buffers
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold skew at SS (ps)
     - At FF (ps)
     - Insertion at SS (ps)
     - Hold buffers
   * - ``dev_s12`` (base)
     - BUFx12, BUFx8 and BUFx4 in ``CTS_BUF_LIST``
     - 32.7 / -44.0
     - 25.8 / -28.0
     - 403.7 to 428.8
     - 967
   * - ``ctsA``
     - ``CTS_BUF_LIST`` = BUFx12 alone
     - 30.9 / -44.1
     - 22.4 / -29.6
     - 397.5 to 423.1, mean 411.5
     - 884
   * - ``ctsB``
     - the base list, and every tree buffer below BUFx12 made BUFx12 after
       the tree is built (104 cells)
     - 31.1 / -44.7
     - 22.4 / -29.9
     - 396.9 to 423.1, mean 411.5
     - 790

With BUFx12 alone the tree builder builds the same trees: both runs printed
the same padding rounds (tree means 399.8 to 434.3 ps, then 397.5 to
420.9 ps against 409.5 ps) and the same SRAM feeds. The flow takes ``ctsA``'s
setting, since it needs no change after the builder. Neither moves the worst
hold pair at this stage, which crosses local trees: from
``u_equalizer/in_y[2][0]`` (under ``u_gate_est/u_icg_t5``) to
``u_doppler/a_work[23]`` (under ``u_gate_est/u_icg_t1``), as in ``dev_s12``'s
tree stage. The stage took 18:55 in ``ctsA``.

The timer's hold skew
---------------------

The clock check takes the worst pair and its skew from OpenSTA's
``report_clock_skew``. For ``ctsA``'s worst hold pair that report reads::

    391.9 source latency u_equalizer/in_y[2][0]$_DFF_P_/CLK ^
   -428.0 target latency u_doppler/a_work[23]$_DFF_P_/CLK ^
     -8.0 CRPR
    -44.1 hold skew

The early and late latencies differ with the derates removed (391.9 against
405.5 ps at the launch pin, 410.9 against 428.0 ps at the capture pin),
because the timer loads nets with the Liberty pins' smaller capacitance when
early and their larger when late (54.4 against 52.0 fF on the root buffer's
output). A hold check credits the common path's share of that difference to
the capture clock: the path report to ``u_doppler/a_work[23]`` shows clock
reconvergence pessimism of -13.2 ps on the capture side of its hold check,
and +5.9 ps on that of its setup check. The skew report subtracts its CRPR
for both checks, which takes it off a setup skew but adds it to the size of
a hold skew. For this pair the skew as the hold check sees it is
391.9 - 428.0 + 8.0 = -28.2 ps (unrounded), against -44.1 ps reported. Since
the report picks its worst pair by its own figure, the worst hold pair as
the hold check sees it is not known from it; its size is at most that of the
reported figure. The check still judges the bound on the report's figure,
and from e9606f2 on it prints the pair's latencies, the CRPR and the credited
figure beside it (``figure clock_SS_clk_hold_pair_skew_ps``).

The report's pair search
------------------------

With one analysis condition for early and late (``set_operating_conditions
-analysis_type single``, the late latencies serving both, so no common path
credit arises), the same report on the release run's tree stage
(``4_cts.odb`` of commit e9606f2, placement parasitics) found other pairs::

    clk          SS setup skew   36.5 ps between registers of a path, single analysis, limit 45.2 ps
                 from u_covariance/p2_phase[2]$_SDFF_PP0_/CLK to u_covariance/ring[283]$_DFF_P_/CLK
    clk          SS hold skew  -36.3 ps between registers of a path, single analysis, limit 45.2 ps
                 from u_weight/step[30]$_SDFF_PP0_/CLK to u_weight/wcol_vn[6][1]$_DFFE_PP_/CLK

A setup pair of 36.5 ps at one condition reads more, not less, with the
early capture latency of the on-chip variation analysis, whose report gave
30.9 ps as its worst; so that report does not search every pair. From the
commit after b52383a, ``make check-clock`` therefore reads the skew in both
analyses, each in a session of its own (switching the analysis after a skew
report in one session ended in a segmentation fault), and the bound holds
for both. On release 1.0's final database (``release_s11``, extracted, SS)
the single analysis fails, as the first reading did::

    clk          SS setup skew   75.2 ps between registers of a path, single analysis, limit 45.2 ps
    clk          SS hold skew  -75.7 ps between registers of a path, single analysis, limit 45.2 ps
    clock tree: FAIL SS, single analysis: clk setup skew 75.2 ps beyond 45.2 ps; clk hold skew -75.7 ps beyond 45.2 ps

Pads on the extracted routed database
-------------------------------------

``flow/eco_clock.tcl`` runs in the ECO stage on the extraction of the route
stage's wires, before the repairs: each local tree takes the sizes of its
newest pad and of its other pads (five each, BUFx2 to BUFx8, in this
trial) that bring its mean at the slow corner nearest the mean of all local
tree sinks, and each
SRAM pin's buffer the size (BUFx6f to BUFx24) that brings the pin nearest its
tree's mean; a tree changes only where that gains over 1 ps. A trial of that
step on ``dev_s12``'s database (``5_3_fillcell.odb`` with ``5_4_routed.spef``,
the extraction of the route stage's pass-0 wires; a session of its own that
wrote nothing)::

    eco clock: 50 local trees, means 398.9 to 423.3 ps at the slow corner, target 409.5 ps (mean of 17403 sinks)
    eco clock: 30 trees changed, means 398.9 to 411.5 ps against 409.5 ps

The six SRAM pins came to within 0.4 to 4.7 ps of their trees' means (9.5 ps
before, for ``u_user``'s). The step took 117 s. The one tree left at
398.9 ps is ``gclk_wgt_t12`` with two sinks. A first version also tried one
pad more or less; a pad added or removed leaves its nets without extracted
parasitics, which made every tree read about 4 ps early after the trials, so
only sizes change now (their nets keep the extracted wires until the ECO
stage routes every net again).

In the release run's first ECO stage (commit e9606f2, the route stage's
pass-0 extraction of the same placement) the step changed 30 trees, from
384.9 to 414.2 ps to 384.9 to 405.1 ps against the sinks' mean of 400.6 ps,
and the round then stopped in its input buffering with ``EST-0104``
(inconsistent parasitics state): each size change had marked its cell's
nets for new estimates. Two trials in a session of their own on that
database (``insert_buffer`` after the step) gave the fixes of b52383a:

* After the trials every net is estimated and the extraction read again, as
  at the start of the round; ``insert_buffer`` then ran.
* The trials showed that a larger pad is the slower, since a pad drives one
  small load: ``gclk_est_t13`` (one pad) read 381.4, 379.8, 386.7, 382.4 and
  387.2 ps with BUFx2, BUFx3, BUFx4, BUFx6f and BUFx8, so the trees that were
  early with BUFx8 pads could come no later, and the target of the sinks'
  mean left them 8 to 16 ps early. BUFx12 joined the sizes, and the target
  is now the time nearest the sinks' mean among those that bring the
  farthest tree nearest::

    eco clock: target 396.3 ps, every tree within 8.8 ps of it (mean of the sinks 400.6 ps)
    eco clock: 40 trees changed, means 387.5 to 405.1 ps against 396.3 ps

The trees at the two ends are ``gclk_eq_t4`` (one sink, 387.5 ps, its
largest sizes) and ``gclk_inv_t14`` (881 sinks, 405.1 ps, its smallest).

Not measured here: the effect of these changes on the extracted database
after the ECO stage's reroute, which only a whole run shows (the release
run, continued at b52383a from its route stage).

After the release run: branch balance and the test-enable net
-------------------------------------------------------------

Run ``ctsC``: the clock tree stage on ``release_s13``'s ``3_place.odb`` with
two steps added to ``flow/post_clock.tcl``, measured as above (both
analyses of faf5446's check) and by the slew at the clock gates' SE pins:

* Branch balance: a branch buffer that drives at least 12 buffers and 1.4
  times the mean of its siblings is split, a copy on the same input taking
  half of its loads. It split 11 buffers, ``clkbuf_3_2_0_gclk_est_t4`` (19
  against a mean of 11.4, the capture branch of ``release_s13``'s worst hold
  pair) among them.
* Test enable: ``repair_design`` with the case analysis on ``scan_mode``
  lifted (24 buffers in 5 nets).

.. list-table::
   :header-rows: 1

   * - Run
     - On-chip variation, SS (ps)
     - Single analysis, SS (ps)
     - FF, both readings (ps)
     - SE pins' slew at SS (ps)
     - Hold buffers
   * - ``release_s13``'s tree stage
     - 30.9 / -44.1
     - 36.5 / -36.3
     - 22.4 / -29.6
     - 2,120.1
     - 884
   * - ``ctsC``
     - 33.6 / -44.0
     - 39.6 / -36.3
     - 23.9 / -29.5 and 26.1 / -25.0
     - 105.1
     - 901
   * - ``ctsD`` (commit 4431f76: the test-enable repair alone)
     - 30.8 / -44.0
     - 36.5 / -36.3
     - 22.3 / -29.5 and 26.6 / -25.0
     - 105.1
     - 884

The branch balance moved no worst pair at this stage (the worst hold pair
here crosses local trees) and made the setup skew 3 ps worse in both
readings, since a split branch comes earlier than its siblings; its effect
on the extracted pair that it aims at is not known. It stays out of the
flow (its code is not committed). The test-enable repair took the SE pins
below the 320 ps limit, and is in ``flow/post_clock.tcl`` from commit
4431f76. Run ``ctsD`` is the tree stage of that commit on the same placed
database (1,056 s, 24 buffers in 5 nets by the repair, no slew or capacitance
violator left at SS on placement estimates): the skew is that of
``release_s13``'s tree stage within 0.1 ps. No whole run has built it yet.
