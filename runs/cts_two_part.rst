Run cts_two_part
================

Clock tree runs of the two-part tree on release 1.0's placed database
(``3_place.odb`` of ``release_s11``, RTL of 6491796), each a
``make flow-do-cts NUM_CORES=4`` in a build folder of its own, measured by
``make check-clock`` and ``make report-clock-groups`` with ``FINAL_DB`` set
to its ``4_cts.odb``, on parasitics estimated from placement, as the runs of
``runs/cts_balance.rst`` were. The base is release 1.0's own ``4_cts.odb``,
measured the same way.

Cause
-----

In release 1.0 each gated domain hung from one root clock gate near the
core's north edge, and the tree builder reached leaves across the core from
distant branch points, so the repeated leaves of ``gclk_eq`` came 31 ps
after its plain ones and the SRAM pins 10 to 45 ps after their tree's mean
(``clock_trace_s9``). On release 1.0's placement the base measures::

    clk          SS  17396 sinks  insertion min  360.1  max  438.6  mean  384.1 ps  spread  78.5 ps
    clk          SS setup skew   69.7 ps between registers of a path, limit 45.2 ps
    clk          SS hold skew  -81.8 ps between registers of a path, limit 45.2 ps

Fix
---

``flow/clock.tcl`` now builds a trunk of equal buffers from the ``clk`` port
to 16 taps, one at the centre of each region of a 4 x 4 grid, and gives each
domain a local root at the tap of every region where it has sinks: a clone
of its root gate, with the gate's enable and test enable, or a buffer for
the ungated registers. The tree builder builds only those local trees
(``-clk_nets``) and the ``s_axil_aclk`` tree. ``flow/post_clock.tcl`` then
feeds each SRAM pin's buffer from above its read column's leaf, moves far
sinks to a nearer leaf of their tree, and pads every local tree at its root
to the insertion of the deepest one at SS (one pad each, pads by each tree's
measured step, then the count and size of the newest pad that come nearest
the target).

Runs
----

Insertion is the check's, the mean of early and late arrival at SS less the
middle of the source latency; path skew is launch less capture with the
derates removed. Hold buffers are RSZ-0032 of the stage's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion at SS, min / mean / max (ps)
     - Path skew SS, setup / hold (ps)
     - Path skew FF, setup / hold (ps)
     - Hold buffers
   * - base
     - ``4_cts.odb`` of ``release_s11``
     - 360.1 / 384.1 / 438.6
     - 69.7 / -81.8
     - 55.9 / -58.0
     - 4,210
   * - cts1
     - binary trunk of 33 buffers, groups under 16 sinks joined to a
       neighbour, pads by a fixed 20 ps step; the SRAM feed searched leaf
       names that small trees do not have, so four SRAMs hung on one leaf
     - 370.1 / 435.0 / 520.4
     - 151.8 / -147.4
     - 97.5 / -91.8
     - 4,724
   * - cts2
     - trunk split in quadrants (23 buffers), one pad for every tree, the
       newest pad sized, SRAM buffers on the input of their read column's
       leaf
     - 411.3 / 425.9 / 452.4
     - 41.2 / -57.4
     - 30.6 / -34.1
     - 4,548
   * - cts4
     - BUFx24 at the trunk's root (120 ps of slew at the quadrant buffers
       from a BUFx16f), SRAM feed from one of two levels with five sizes,
       pad count and size chosen together
     - 398.9 / 411.5 / 437.2
     - 47.8 / -59.9
     - 34.7 / -35.6
     - 2,972
   * - cts5
     - sinks over 20 um from their leaf moved to a leaf at least 10 um
       nearer (10 moved), no SRAM buffer below BUFx6f
     - 398.9 / 411.5 / 432.1
     - 41.2 / -51.6
     - 31.6 / -32.8
     - 3,577

Run cts3 was stopped while it ran, to leave memory to a detailed routing
run. In cts2 the worst hold pair was the COV SRAM's pin, 25 ps after its
tree's mean, against a ring register of ``u_covariance``. In cts4 both worst
pairs at SS ran through ``u_ctrl/reset_wgt``, which the tree builder had
clustered with sinks 44 um away. In cts5 the worst hold pair is
``u_ctrl/reset_level1`` to ``u_ctrl/reset_eq``::

    clk          SS hold skew  -51.6 ps between registers of a path, limit 45.2 ps
                 from u_ctrl/reset_level1$_DFF_P_/CLK to u_ctrl/reset_eq$_DFF_P_/CLK

``u_ctrl/reset_eq`` stands at (174.9, 138.0) um, in a region with fewer than
16 ungated sinks, whose group cts1 to cts5 joined to the tree of the region
west of it. The tree builder hung it on a leaf 44 um away, and no leaf of
that tree lies nearer. Its tree's sinks spread over 399.5 to 432.1 ps, while
the 43 local trees of cts5 have means of 403.6 to 418.7 ps. The SRAM pins
came 13.6 ps before to 16.0 ps after their tree's mean with the sizes of
cts5 alone.

The flow that followed (9ca2165) gives every region with sinks of a domain
its own tree and lets an SRAM buffer be fed one level up through a BUFx2 or
BUFx4, since one level is 35 to 40 ps. It was not run on this placement; it
is judged in the whole run that builds the new RTL.

Not checked
-----------

All figures rest on placement parasitics, with the clock wires set to the
platform's M5 values (the fitted wire RC of ``runs/wire_rc.rst`` came after
these runs). Clock power and the idle figure were not measured on these
databases, and nothing was routed.
