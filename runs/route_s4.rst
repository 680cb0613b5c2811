route_s4: global routing after the weight columns were spread
=============================================================

Global routing of the old netlist (``route_s2``) and of the fourth-cycle
netlist (``route_s3``) kept overflowing through several rounds of 30 extra
passes. Both runs were stopped. ``route_s4`` is the fourth-cycle netlist of
commit fd8bb73, with the weight engine's register columns spread across the
channel between EST_A and EST_B, and it routed globally without overflow in
2 minutes 16 seconds.

What the tools said
-------------------

``route_s3``, congestion reports of the global router, overflow summed in
20 um tiles (x, y of the tile's lower-left corner):

::

   congestion-5.rpt  total 6573: (60,0) 1491, (80,0) 1318, (80,20) 718, (60,20) 656, (120,40) 452
   congestion-10.rpt total 2825: (120,40) 564, (80,40) 366, (120,20) 322, (80,0) 306
   nets named in the congested tiles: u_weight 16,788, top level 13,979, u_est_a 215, u_est_b 152

``route_s4``::

   [INFO FLW-0908] columns: 2917 weight engine bits in 99 registers, 11.826 um apart
   [INFO GRT-0096] Final congestion report:
   M2             1055610        440188           41.70%             0 /  0 /  0
   M3             1451663        753244           51.89%             0 /  0 /  0
   Total          6394279       1927025           30.14%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:16

Diagnosis
---------

The weight engine's 2,917 column bits stood in ten columns 4.2 um apart
against EST_A's read column, from the south edge to the top of the estimate
macros (x 95.7 to 133.6 um, y 2.2 to 86.2 um in ``place_s3``). The placer
drew the engine's 4,260 um2 of cells into that corner of the channel, where
the estimate read nets, the weight write nets and the Doppler unit also
run. Every congested tile lay there, and the average use of the routing
layers was only 30%.

Fix
---

``flow/columns.tcl`` now runs the weight columns from the south edge up to
the covariance macro and spreads them across the channel: six columns
11.8 um apart from x = 95.7 to 154.8 um. The lane and read columns are
unchanged.

================== ================ =================
figure             ``route_s3``     ``route_s4``
================== ================ =================
weight columns     10, 4.2 um apart 6, 11.8 um apart
global routing     overflow after   no overflow after
                   3 rounds, stopped 6 extra passes
================== ================ =================

Cost
----

Spreading the columns lengthened the weight engine's wires: the flow's
setup repair after the tree reported -489 ps at ``u_weight/u_recip/x_clamped``
in ``route_s4``, against -187 ps at the floorplan stage of ``place_s3``. The
RTL of these runs predates the weight engine's timing changes (ec98826),
which register the reciprocal's argument.

Detailed routing
----------------

The run went on into detailed routing on 8 threads, at a lower priority
than the runs beside it. The router's first pass reached 80% with 22,133
violations in 20 minutes, with its memory rising to 42 GB, and the process
was then killed for lack of memory (48 GB on the machine, with other runs
beside it)::

   Completing 80% with 22133 violations.
   elapsed time = 00:19:50, memory = 42136.04 (MB).
   Command terminated by signal 9
   Elapsed time: 31:10.33[h:]min:sec. ... Peak memory: 43811216KB.

Detailed routing of this size needs the machine to itself, or fewer threads.

Not checked
-----------

Setup repair was left out of both runs (``SETUP_SLACK_MARGIN=-400`` on make's
command line) because the RTL still held paths that only an RTL change could
fix.
