Run skew_pairs_s14
==================

The clock check (``scripts/check_clock.tcl``) of this run's commit, read on
``release_s13``'s final database and on a damaged copy of it, and a trial of a
branch balance step in the ECO stage's clock step on ``release_s13``'s routed
database. Each reading is ``make check-clock NUM_CORES=4`` with ``FLOW_WORK``
set to ``release_s13``'s build folder and ``CHECK_SPEF`` to its views'
extraction (``ceq.spef``): four sessions, the on-chip variation and the single
analysis at SS and at FF.

Why the check changed
---------------------

Up to this run the check judged the bound on the timer's skew report
(``report_clock_skew``). Two faults of that report were known (``cts_s13``):
its search does not cover every pair, and for hold it counts the common
path's credit (CRPR) against the pair, where the hold check credits it to the
capture side. ``release_s13`` failed on the second: its reported hold pair
read -46.2 ps at SS, and -23.6 ps with the credit as the hold check applies
it.

A path report of the same session showed a third: in the single analysis the
report's hold pair takes the capture side late, while the hold check takes
both sides early. Its pair ``u_inverse/count_dst[1]`` to
``u_inverse/file_real[2][2]`` reads -25.6 ps at FF in the report (capture
262.3 ps) and -15.7 ps in the hold check (capture 252.4 ps, launch 236.7 ps
in both).

So the check now measures the skew of every register pair of a timed path
as the timer's own setup and hold checks see it. In the check's session only,
every timing arc outside the clock network (clock to output, logic, data
wires) and every setup and hold time is set to 0 (``sta::set_arc_delay``),
the clock network's arcs are kept (both pins in the clock network), and the
worst setup and hold slack over the paths from the registers of a clock to
the registers of that clock gives that clock's worst pair: a hold slack is
then the launch latency less the capture latency, credited, and a setup
slack is the period less that difference. The bound is judged on those
figures, in both analyses; the skew report's figures are still printed, as
``..._report_skew_ps`` figures, with the credited figure of the reported
pair. Paths under a multicycle exception read their extra cycles as slack
and are never the worst.

The path report of the zeroed session's worst FF hold path in the single
analysis (the pair above) shows every data arc at 0.0 ps, 0.0 ps of library
hold time and of clock reconvergence pessimism, and a slack of -15.7 ps,
equal to the difference of the two clock paths' arrivals (236.7 and
252.4 ps).

release_s13's final database
----------------------------

.. list-table::
   :header-rows: 1

   * - Reading
     - skew report, setup / hold (ps)
     - reported hold pair, credited (ps)
     - every pair, setup / hold (ps)
     - worst pairs (every pair)
   * - SS, on-chip variation
     - 38.2 / -46.2
     - -23.6
     - 38.2 / -35.8
     - ``u_cov/rd_col[85]`` to ``u_covariance/g_tree[2].accumulator[50]``;
       ``u_inverse/count_dst[1]`` to ``u_inverse/file_real[2][7]`` (launch
       381.2, capture 417.0 ps)
   * - FF, on-chip variation
     - 26.0 / -30.8
     - -18.0
     - 26.0 / -23.9
     - the same kinds of pair
   * - SS, single
     - 41.0 / -38.5
     - (no credit)
     - 23.3 / -22.2
     - ``u_inverse/normal_real[36]`` to ``u_inverse/file_real[6][7]``;
       ``u_covariance/ring[176]`` to the ``u_cov`` SRAM's ``wd_in[64]``
   * - FF, single
     - 27.7 / -25.6
     - (no credit)
     - 18.7 / -15.7
     - ``u_inverse/normal_real[36]`` to ``u_inverse/file_real[6][7]``;
       ``u_inverse/count_dst[1]`` to ``u_inverse/file_real[2][2]``

``s_axil_aclk``: at most 6.9 / -6.1 ps. The check passes all four readings
on this database; the worst figure is the on-chip variation setup skew at
SS, 38.2 ps against 45.2 ps, the same pair and figure as the skew report's.
``make check-clock`` ended with exit status 0 (``clock tree: pass`` in all
four sessions).

A damaged copy fails
--------------------

The check was run on a copy of that database in which the first buffer of
the local tree ``gclk_est_t4`` and its eight third-level branch buffers were
made BUFx2 (a script of its own, outside the repository)::

    read_db <release_s13>/6_final.odb
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbuf_(0|3_\d+_0)_gclk_est_t4$} [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        }
    }
    write_db bad/6_final.odb

It failed every reading (exit 2)::

    clock tree: FAIL SS, on-chip-variation analysis: clk setup skew 135.2 ps beyond 45.2 ps; clk hold skew -135.3 ps beyond 45.2 ps
    clock tree: FAIL FF, on-chip-variation analysis: clk setup skew 64.9 ps beyond 45.2 ps; clk hold skew -63.9 ps beyond 45.2 ps
    clock tree: FAIL SS, single analysis: clk setup skew 119.0 ps beyond 45.2 ps; clk hold skew -106.6 ps beyond 45.2 ps
    clock tree: FAIL FF, single analysis: clk setup skew 56.6 ps beyond 45.2 ps; clk hold skew -51.1 ps beyond 45.2 ps

(insertion at SS 386.4 to 506.8 ps). A first copy with one leaf buffer
(``clkbuf_leaf_22_gclk_est_t4``, 14 loads) made BUFx2 moved the latest sink
by 0.6 ps only and was not used.

Branch balance in the ECO clock step (left out)
-----------------------------------------------

The worst hold pair of ``release_s13``'s skew report split into two
third-level branches of ``gclk_est_t4`` with 10 and 19 leaves. A step was
tried in the ECO stage's clock step, ahead of the pad sizing: level by level
from the root, each buffer with siblings takes, among BUFx12, BUFx16f and
BUFx24 (its own size and larger), the size that brings the mean of its
registers nearest the mean of its parent net's registers, judged on one
following register a buffer, less the latency at the buffer's input (a first
version without that correction took the parent net's load change in a trial
for the branch's own and moved early branches further early). Two sessions
of their own on ``release_s13``'s ECO input (``5_3_fillcell.odb`` and its
extraction, both corners loaded), one with commit 5c06aa1's clock step and
one with the step added, each followed by the skew report:

.. list-table::
   :header-rows: 1

   * - Clock step
     - resized branch buffers
     - SS setup / hold (skew report)
     - FF setup / hold (skew report)
   * - 5c06aa1
     - 0
     - 36.9 / -47.7
     - 23.8 / -31.2
   * - with the branch balance
     - 238 (5, 56, 169 and 8 on four levels)
     - 35.7 / -50.1
     - 24.9 / -34.4

The farthest branch of a level from its parent's mean went from 5.6, 7.6,
9.9 and 3.2 ps to 4.7, 5.8, 9.6 and 3.9 ps. The step changed little and the
report's hold figure grew, so it is not in the flow. These sessions read the
skew report only; the every-pair reading above was not made on them.
