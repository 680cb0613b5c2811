Hand-off views of route_s9
==========================

``make views`` wrote the hand-off views from the final database of
``route_s9`` as the first step of ``make signoff`` at commit fc85138, one
OpenROAD session a view and one corner a session. The LEF and the three
Liberty views are committed under ``views/`` and listed under
``[[rebuilt]]``, and the second whole sign-off found them equal to the ones
built (``rebuilt``, 4 of 4 items). ``make check-views`` then compared them
with the database and with the port timing of that sign-off run, at commit
ac09082, on 4 threads::

    make check-views NUM_CORES=4
    check views: PASS, 1919 items, 397 not compared

.. list-table::
   :header-rows: 1

   * - Items
     - Passed
     - Not compared
   * - files and database
     - 13
     -
   * - LEF outline, 327 signal pins, 4 supply layers, 9 obstructions
     - 341
     -
   * - Liberty arcs at SS, TT and FF
     - 1,565
     - 397

The 397 arcs not compared are those of the two resets, which the sign-off
times only as recovery, and of inputs where no endpoint's worst path starts.
The residuals of the compared arcs, positive where the view is optimistic
against the sign-off, stay within the limit of 10% of the clock's mean
register arrival::

    note liberty SS output setup    114 arcs compared, residual -8.8 to 21.3 ps, mean -1.1 ps
    note liberty SS output hold     114 arcs compared, residual -18.5 to -5.4 ps, mean -7.2 ps
    note liberty SS input setup      72 arcs compared, residual 2.1 to 32.7 ps, mean 5.4 ps
    note liberty SS input hold      199 arcs compared, residual -15.7 to 12.4 ps, mean 3.2 ps
    note liberty FF output hold     114 arcs compared, residual -10.9 to 1.4 ps, mean -1.0 ps
    note liberty FF input hold      199 arcs compared, residual -8.9 to 6.6 ps, mean -0.3 ps

How the arcs are compared, and what the views leave out (source latency,
driving cell, on-chip variation), is described in ``runs/views_route_s8.rst``.
