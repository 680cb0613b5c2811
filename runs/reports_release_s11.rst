Views check, reports and floorplan check of release_s11
=======================================================

The views check and the reports between the clocks had not run on the
database of release 1.0 (commit 7780abf, run ``release_s11`` of commit
4d3fa8e). They ran afterwards on that run's final database, its per-corner
extractions, its hand-off views and its sign-off report, with the scripts of
commit 5a3617d. The three scripts are unchanged since 4d3fa8e, and
``scripts/common.tcl`` has only gained the procedures of the clock reports.
The floorplan check of commit 5b6e600 ran on the same database and on the
placed databases of that run. Nothing of the flow was rebuilt. Every session
ran on 4 threads, and ``make report-domains`` ran one corner a session::

    R=<build folder of release_s11>
    B=$R/flow/results/asap7/ceq/base
    make check-views NUM_CORES=4 FINAL_DB=$B/6_final.odb VIEWS=$R/views SIGNOFF_REPORT=$R/signoff/ceq/report.json
    make report-domains NUM_CORES=4 FINAL_DB=$B/6_final.odb SLOW_SPEF=$B/5_5_slow.spef FAST_SPEF=$B/5_5_fast.spef
    make report-layers NUM_CORES=4 FINAL_DB=$B/6_final.odb

The views are those that ``release_s11`` wrote, which are byte-identical to
the LEF and Liberty views committed under ``views/``. The sessions peaked at
0.9 GB (views), 2.3 GB (domains) and 0.7 GB (layers).

Hand-off views
--------------

The check passed. The database is the one that the sign-off report timed::

    pass database      6_final.odb is the database of the sign-off report (sha256 54a59026b498)
    note liberty SS input setup      73 arcs compared, residual 1.5 to 32.1 ps, mean 5.3 ps
    note liberty SS output hold     114 arcs compared, residual -18.1 to -4.9 ps, mean -6.9 ps
    check views: PASS, 1920 items, 396 not compared

The one arc that is compared here and not on ``route_s9`` is the setup arc of
``s_axil_bready`` at SS, because an endpoint's worst path in this sign-off
starts at that port. The other 2,315 items have the same verdicts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_s9``
     - ``release_s11``
   * - items passed, not compared
     - 1,919, 397
     - 1,920, 396
   * - SS output setup residual
     - -8.8 to 21.3 ps
     - -8.3 to 22.4 ps
   * - SS output hold residual
     - -18.5 to -5.4 ps
     - -18.1 to -4.9 ps
   * - SS input setup residual
     - 2.1 to 32.7 ps (72 arcs)
     - 1.5 to 32.1 ps (73 arcs)
   * - SS input hold residual
     - -15.7 to 12.4 ps
     - -16.0 to 12.0 ps
   * - FF output hold residual
     - -10.9 to 1.4 ps
     - -10.7 to 1.6 ps
   * - FF input hold residual
     - -8.9 to 6.6 ps
     - -9.1 to 6.4 ps
   * - derates left out of the input constraints at SS
     - 42.5 to 58.9 ps
     - 42.8 to 59.3 ps

Paths between the clocks
------------------------

::

    hold  at FF  clk->s_axil_aclk  42 endpoints  worst     8.6 ps  u_axil/core_req$_SDFFE_PP0P_/D from u_ctrl/core_ack$_SDFFE_PP0P_/QN
    hold  at FF  s_axil_aclk->clk 190 endpoints  worst    12.5 ps  u_ctrl/user_wdata[58]$_DFFE_PP_/D from u_axil/core_wdata[26]$_DFFE_PP_/QN
    setup at SS  clk->s_axil_aclk  42 endpoints  worst   109.4 ps  u_axil/w_strb_q[3]$_DFF_P_/SI from scan_in[3]
    setup at SS  s_axil_aclk->clk 190 endpoints  worst   225.5 ps  u_ctrl/user_wdata[63]$_DFFE_PP_/D from u_axil/core_addr[0]$_SDFFE_PP0P_/QN
    domains: 232 endpoints in build/reports/domains.txt, 0 timed at one corner only

Both extractions cover the database (0 driving nets with loads left
unannotated at either corner). The worst hold path into ``s_axil_aclk``
moved from a read-data register (``u_axil/rdata_q[9]``, 10.8 ps on
``route_s9``) to the request flag of the core handshake.

.. list-table::
   :header-rows: 1

   * - Direction
     - Endpoints
     - Worst hold at FF (ps), ``route_s9`` / ``release_s11``
     - Worst setup at SS (ps), ``route_s9`` / ``release_s11``
   * - ``clk`` to ``s_axil_aclk``
     - 42
     - +10.8 / +8.6
     - +107.3 / +109.4
   * - ``s_axil_aclk`` to ``clk``
     - 190
     - +13.9 / +12.5
     - +223.4 / +225.5

Every path between the clocks meets hold at FF by 8.6 ps or more with the
35 to 110 ps source latency of ``s_axil_aclk``.

Estimate write nets over the SRAMs
----------------------------------

::

    layers: all nets (237 nets)                                  414.6   950.5  3040.4  1108.9  7543.2   108.4  13166.1
    layers: into u_est_a, over u_est_a/u_macro                     0.0     0.0     1.2   138.9  1080.9    15.0   1236.0
    layers: into u_est_a and u_est_b, over u_est_a/u_macro         0.0     0.0     0.4    10.2    68.8     1.1     80.6

The columns are M2 to M7 and the total, in um. More than 1.0 um inside
EST_A's edges these nets run 1,006.8 um on M6 (947.0 and 59.8 um), 95.1 um
on M5 (85.9 and 9.2 um) and none on M7, against 1,006.8, 91.2 and 0 um on
``route_s9``.

Floorplan check
---------------

The floorplan check's placed area summed every instance over the core, so
on the final database it counted the fill and decap cells and read 97.03%.
Its ``density`` item now sums the standard cells without fill, decap and tap
cells over the rows, which stop at the macro halos, and also gives the share
of the core. It fails when the density lies above the placer's target
density (``PLACE_DENSITY``, 0.60), when that setting is not a fraction, or
when a cell is unplaced. Every item now ends with the database that it was
read from, and the check prints the three inputs in full first. It ran as
the sign-off step runs it, since ``make check-floorplan`` builds the
placement first::

    CHECK_CHAINS=1 CHECK_DB=$B/6_final.odb CHECK_SYNTH_DB=$B/1_synth.odb CHECK_CONFIG=flow/config.mk \
        openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

On the final database and on ``3_place.odb`` it read::

    floorplan check: database .../base/6_final.odb
    density        pass  51.58% of 37595.3 um2 of rows by 138885 cells of 19391.9 um2, fill and taps left out, 42.69% of the core, placer target 60% (6_final.odb)
    floorplan check: database .../base/3_place.odb
    density        pass  48.92% of 37595.3 um2 of rows by 130391 cells of 18391.6 um2, fill and taps left out, 40.49% of the core, placer target 60% (3_place.odb)

The CI target runs the check on the legalized global placement.
``flow/legalize.tcl`` legalized a copy of ``release_s11``'s
``3_3_place_gp.odb`` into a scratch folder, as ``make ci`` does, and the check
passed all 10 items on it::

    PLACE_IN=$B/3_3_place_gp.odb PLACE_OUT=build/ci/3_3_place_legal.odb \
        openroad -no_init -exit -threads 4 flow/legalize.tcl

``make gplace NUM_CORES=4`` then ran at commit 059db74 in an empty build
folder, through synthesis, floorplan and global placement in 13:29 with a
peak of 3.2 GB. Its placement legalized to the same HPWL as that of
``release_s11`` (851,894.2 um before and 877,175.9 um after legalization),
although the synthesized netlist now names the nets of inlined functions
after ``rtl/ceq_doppler.v`` and no longer after the checkout's absolute
path. The check gave the same 10 passes on it, with the same density.

.. list-table::
   :header-rows: 1

   * - Database of ``release_s11``
     - Placed area before (all instances)
     - Density after (rows)
     - Share of the core after
     - Cells counted
     - Items passed
   * - ``6_final.odb``, with ``CHECK_CHAINS=1``
     - 97.03%
     - 51.58%
     - 42.69%
     - 138,885
     - 10 of 10
   * - ``3_place.odb``
     - 55.12%
     - 48.92%
     - 40.49%
     - 130,391
     - 10 of 10
   * - ``3_3_place_gp.odb``, legalized
     -
     - 48.89%
     - 40.46%
     - 130,328
     - 10 of 10
   * - ``3_3_place_gp.odb`` of ``make gplace`` at 059db74, legalized
     -
     - 48.89%
     - 40.46%
     - 130,328
     - 10 of 10

The cell count on the final database equals the sign-off's placed cells, and
its cell area the sign-off's 19,391.9 um2. The rows hold 37,595.3 um2 of the
core's 45,425.1 um2.

The check was made to fail three times. A copy of ``flow/config.mk`` with
``PLACE_DENSITY`` at 0.45, given as ``CHECK_CONFIG``, set a limit below the
placed density of ``3_place.odb``. A copy with 60 instead of 0.60 gave a
value that is no fraction, and the floorplan database ``2_floorplan.odb``
has no placed cells. Each run exited with status 1::

    density        FAIL  48.92% of 37595.3 um2 of rows by 130391 cells of 18391.6 um2, fill and taps left out, 40.49% of the core, placer target 45% (3_place.odb)
    floorplan check: 1 of 10 items failed
    density        FAIL  PLACE_DENSITY is '60', not a fraction of the rows (config_density_60.mk)
    density        FAIL  49.64% of 37595.3 um2 of rows by 134735 cells of 18663.7 um2, fill and taps left out, 41.09% of the core, placer target 60%, 134698 cells unplaced (2_floorplan.odb)

``scripts/signoff_table.py`` reads the new lines into ``runs/checks.csv``
with the database at the end of each figure.

Not run
-------

The rest of ``make ci`` (the sign-off groups and ``signoff run --early`` on
the legalized placement) was not run. The clock,
register-site, idle power, four-state and scan shift checks were not run
again, and their figures in the integration notes are those of
``release_s11``'s own ``make signoff``. The float check was not run again.
Its figure comes from commit b36aaf3, whose model is unchanged at 4d3fa8e.
The project's clock check still fails on this database (67.3 / -85.5 ps at
SS against 45.2 ps).
