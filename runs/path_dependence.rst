Run path_dependence
===================

Two clones of commit 5a3617d, one at ``/work/ceq_a`` and one at
``/work/pdep/second_checkout_path/ceq``, each with an empty build folder of
its own, built with ``make route`` (8 threads, 6 for detailed routing). The
second ran its global and detailed routing after the first had finished, so
that the two detailed routings did not share the machine's memory.

Paths in the build
------------------

In release 1.0 the synthesized netlist named the nets of inlined functions
after the source file as Yosys was given it, with the checkout's absolute
path, and its source attributes carried the same path::

    route_s9   u_doppler/compress$func$/work/main/rtl/ceq_doppler.v:192$16578.$result[0]
    clean_s10  u_doppler/compress$func$/work/release/rtl/ceq_doppler.v:192$16578.$result[0]

These names reached the database and the route guides (1,024 of the
guides' lines differ between the two builds). With the path replaced by one
string, the netlists and route guides of ``route_s9`` and ``clean_s10`` are
identical line for line.

Change
------

Commit 5a3617d names the sources relative to the checkout, where make runs
(``flow/config.mk``), and drops the source attributes
(``SYNTH_REPEATABLE_BUILD``). The netlist now names these nets
``u_doppler/compress$func$rtl/ceq_doppler.v:192$16578.$result[0]``, and no
database of either clone holds the string ``/work``.

Result
------

The two clones agree byte for byte through detailed routing. Every result
file has the same MD5 sum in both build folders::

    1_2_yosys.v       747b0e40a396dcbb   747b0e40a396dcbb
    3_place.odb       b9ce6c2c49a44b80   b9ce6c2c49a44b80
    4_cts.odb         196cb242c9209ab6   196cb242c9209ab6
    5_1_grt.odb       f9fe4d282c959776   c5f593735394761d
    route.guide       2b80382fcbdd83f4   2b80382fcbdd83f4
    5_2_route.odb     3581532db6f89473   3581532db6f89473
    5_3_fillcell.odb  0eef8d2733444de7   0eef8d2733444de7

The global-route database is the one exception. The second clone's is
48 bytes shorter, from about its middle on, while the two global-route logs
differ only in their run times, the route guides written beside it are
identical, and both detailed routings made identical databases from it.
What differs in it was not traced. Track assignment and both passes gave
the same figures in both clones::

    [INFO DRT-0186] Done with 79487 vertical wires in 9 frboxes and 116293 horizontal wires in 7 frboxes.
    [INFO DRT-0199]   Number of violations = 41570.
    [INFO DRT-0199]   Number of violations = 5612.

These are also the figures of ``clean_s10`` and ``release_s11`` (built at
``/work/release`` with the absolute path in their net names), so the names
alone do not steer the router. The difference from ``route_s9`` (79,511 and
116,247 wires, 41,838 violations after pass 0) therefore does not come from
the path in its names. ``route_s9`` ran its detailed routing to the end
(``-droute_end_iter 64``) where the later runs stopped after pass 1, but a
track assignment of the first clone's global routing with an end iteration
of 64, in that clone's checkout, gave the same 79,487 and 116,293 wires
again, so the end iteration does not explain it either. ``route_s9``'s
global-route database was written at an earlier commit, and what in it
differs was not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Path
     - Track assignment, vertical / horizontal wires
     - Violations after passes 0 and 1
   * - ``route_s9``
     - ``/work/main``, absolute names
     - 79,511 / 116,247
     - 41,838 / 5,441
   * - ``clean_s10``, ``release_s11``
     - ``/work/release``, absolute names
     - 79,487 / 116,293
     - 41,570 / 5,612
   * - first clone
     - ``/work/ceq_a``, relative names
     - 79,487 / 116,293
     - 41,570 / 5,612
   * - second clone
     - ``/work/pdep/second_checkout_path/ceq``, relative names
     - 79,487 / 116,293
     - 41,570 / 5,612
   * - first clone's global routing, end iteration 64
     - ``/work/ceq_a``
     - 79,487 / 116,293
     - not run

Not checked
-----------

The clones were built to the route stage only, with the flow of 5a3617d
(release 1.0's RTL and clock tree, route stage ending after pass 1). The
ECO stage, the finishing stage and the views were not compared, and the flow
that followed (new RTL, two-part clock tree, fitted wire RC, route stage
ending after pass 0) was built from one path only. Both clones ran with the
same environment apart from their paths.
