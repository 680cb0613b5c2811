Hand-off views of route_s8
==========================

The hand-off views were written from the final database of ``route_s8`` and checked against that database and against the sign-off's port timing of the same run (``signoff_s8``). The views come from ``scripts/write_view.tcl`` as of commit 14011a6, unchanged since aedff95, and the check is ``scripts/check_views.tcl`` (``make check-views``), whose items are those of commit 49c2ee5. The check fails with 30 items. Three of its findings are faults of the views, and two more differences were found by hand and are described below. The final views will come from a later database, so no view is committed and none is named in ``signoff/ceq.toml``.

What was run
------------

The sign-off's ``report.json`` and ``timing/`` folder, the final database, its SDC and both corner extractions were copied out of the main build first, because the next whole run overwrites them. The database's sha256 (b9b038028729) equals the one that ``report.json`` names as its input. ``make views`` was run on that copy with the flow stage assumed built (``-o finish``), so that it built nothing of the flow. Each OpenROAD session was started only with at least 12 GB of memory free.

::

    make -o finish views FLOW_WORK=<copy>/flow VIEWS=<copy>/views NUM_CORES=2
    make check-views FINAL_DB=<copy>/route_s8/6_final.odb VIEWS=<copy>/views \
        SIGNOFF_REPORT=<copy>/route_s8/report.json NUM_CORES=2

``make views`` took 11 min 52 s. Each Liberty view took 2 min 22 s to 2 min 29 s and 2.3 GB, the SPEF 1 min 27 s. The views' SPEF is the flow's own extraction (``5_5_slow.spef``, which equals ``5_5_fast.spef``) byte for byte apart from its date line, and the LEF equals the one in the main build's ``build/views``. The check takes 8 s.

How the Liberty views are compared
----------------------------------

The sign-off writes a slack for every output port and, for each input, the slack of every endpoint whose worst path starts at that input. Each slack is turned into the arc value that would give the same slack under the sign-off's own budget (port delay from the mean register arrival, uncertainty, clock relation). The views differ from the sign-off in three ways, and each is added back explicitly:

- Source latency. The views set it to zero. The sign-off launches at the late and captures at the early source latency (s_axil_aclk 35 and 110 ps), so the figure carries those exact terms.
- Driving cell. The views leave out ``set_driving_cell`` on every port, the clocks included. The clock ports' driver delay is read from the sign-off's path reports (clk 26.0, 18.2 and 14.7 ps at SS, TT and FF), and a data port's is scaled from it by its pin capacitance (2.35 ps/fF at SS). This matters for the long scan-in nets, whose driver takes about 45 ps at SS.
- Derates. ``write_timing_model`` sets the constraints' on-chip variation derates aside, so the views are written without them. Their share of each sign-off slack is estimated as 5% of the launch and capture delays. That share is 42 to 59 ps for the input constraints at SS and 7 to 19 ps for the clock-to-output delays.

What remains is the residual. It must lie within 10% of the clock's mean register arrival (37.9 ps for clk and 32.0 ps for s_axil_aclk at SS, 22.7 and 18.7 ps at FF). The sign-off gives that arrival only as the mean of its early and late values, and its early and late delays spread by 2 to 3% beyond the derates on the launch and on the capture path.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Library name, cell, voltage and temperature against the sign-off's libraries
     - pass, 0.63 V, 100 C
     - pass, 0.70 V, 25 C
     - pass, 0.77 V, 0 C
   * - Liberty pins against the database's 327 signal ports
     - FAIL (VDD, VSS)
     - FAIL
     - FAIL
   * - Output clock to output, setup: compared, residual (ps)
     - 114, -25.2 to 6.7
     - 114, -20.5 to 3.3
     - 114, -17.2 to 2.2
   * - Output clock to output, hold: compared, residual (ps), failed
     - 114, 3.4 to 217.5, 9
     - 114, 5.0 to 173.4, 6
     - 114, 5.9 to 147.1, 10
   * - Input setup constraint: compared, residual (ps), not compared
     - 71, -10.7 to 32.5, 130
     - 71, -5.1 to 22.4, 130
     - 71, -5.1 to 16.9, 130
   * - Input hold constraint: compared, residual (ps), not compared
     - 200, -15.4 to 25.6, 1
     - 201, -10.3 to 17.8, 0
     - 201, -9.2 to 13.9, 0

A positive residual is a view that is optimistic against the sign-off. The LEF items are the same at every corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Outline
     - pass, 242.622 x 194.94 um at the origin
   * - Signal pins (name, direction, layer, edge, shape, tolerance 1 nm)
     - 327 of 327 pass, M4 on the west and east edges and M5 on the north and south edges
   * - Supply pins on M8 and M9
     - pass, VDD and VSS each 9 shapes on M8 and 11 on M9, all alike in the database
   * - Obstructions on M1 to M7
     - pass, the whole die on each layer
   * - Obstructions on M8 and M9
     - FAIL, the whole die, over all 40 supply pin shapes

Faults found
------------

No minimum clock-to-output delay. ``write_timing_model`` writes one arc per output with the latest arrival, which the chip's timer then also uses for hold. Where the shortest path to a port is much shorter than the longest, the hold check at the receiving side is optimistic. The worst is ``s_axis_re_tready``. At SS without derates, its longest path starts at ``u_core_reset_sync/stage[1]`` and reaches the port at 725.2 ps, while its shortest path from ``u_ingress/tready_reg`` arrives at 501.7 ps, and the view gives 737.5 ps. The AXI4-Lite ready and valid outputs are 36 to 50 ps optimistic at SS.

::

    FAIL liberty SS hold s_axis_re_tready   clock to output clk: view 737.5 ps, sign-off 500.8 ps + 19.2 ps of derates = 520.0 ps, view optimistic by 217.5 ps (limit 37.9)
    FAIL liberty SS hold s_axil_arready     clock to output s_axil_aclk: view 566.3 ps, sign-off 503.8 ps + 12.4 ps of derates = 516.2 ps, view optimistic by 50.1 ps (limit 32.0)

The output load is counted twice. ``write_timing_model`` keeps the constraints' 5 fF ``set_load`` in the arrival at each output and then adds the load axis of the table on top of it. The view's clock-to-output delay at 5 fF is therefore too large. The SS model was written again in a session of its own with ``set_load`` left out as well. ``s_axil_rdata[24]`` then reads 547.6 ps instead of 565.6 ps at 5.76 fF, and the timer's own arrival without derates is 545.9 ps at 5 fF. This is why every output setup residual is negative (mean -16.7 ps at SS). The same error makes the hold figures above about 17 ps more optimistic. Leaving ``set_load`` out of the Liberty sessions in ``scripts/write_view.tcl``, as is done for ``set_driving_cell``, removes it.

Supply pins in the Liberty views. VDD and VSS appear as signal inputs with zero capacitance, not as power and ground pins. The LEF has them as POWER and GROUND, and the hand-off netlist has no such ports.

Obstructions over the supply pins. ``write_abstract_lef -bloat_occupied_layers`` covers the whole die on every layer with a shape, so M8 and M9 are obstructed over the supply pins that the chip's grid must reach on those layers.

The views carry no on-chip variation. This is not a failed item, since the check adds the derates' share back, but the chip's timer cannot restore it. A derate at the chip level scales the views' delay arcs but not their setup and hold constraints. At SS the input constraints are 42 to 59 ps optimistic against the sign-off for this reason alone.

A bad input
-----------

The check was run on an edited copy of the views. One LEF pin (``s_axis_re_tdata[5]``) was moved 48 nm up, and the TT view was replaced by the FF view under the name ``ceq_TT``. The check failed with 263 items instead of 30, and exited 1.

::

    FAIL lef pin s_axis_re_tdata[5]      INPUT M4 west (0.000 12.912 0.204 12.936), database INPUT M4 west (0.000 12.864 0.204 12.888)
    FAIL liberty TT library              ceq_TT cell ceq at 0.77 V, 0.0 C, process 1.0; the sign-off's asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz at 0.7 V, 25 C, process 1
    FAIL liberty TT setup m_axis_eq_tdata[0]  clock to output clk: view 356.4 ps, sign-off 443.4 ps - 4.7 ps of derates = 438.7 ps, view optimistic by 82.3 ps (limit 28.1)

All 228 output arcs at TT failed, but 194 of 201 input hold and 69 of 71 input setup arcs still passed. A wrong corner is caught by the library item, not by every arc. A copy without ``ceq_FF.lib`` and a run without the sign-off folder each stopped at once with ``check views: FAIL`` and exit 1.

Not checked
-----------

- 130 input setup arcs at each corner, and the hold arc of ``s_axil_bready`` at SS, because no endpoint's worst path in the sign-off starts at those inputs (most of ``s_axis_re_tdata``).
- The recovery arcs of ``rst_n`` and ``s_axil_aresetn``. The sign-off bounds these ports by ``set_max_delay -ignore_clock_latency`` and gives them no port delay, while the views model them as setup to their clocks.
- The GDS, netlist, SPEF, SDC and placement views are only checked to exist. The GDS equals the one that the sign-off read (sha256 7345346e2ee3).
- The sign-off times with copies of the sequential cell libraries from its own build folder, and the views with the kit's files. On one path (``s_axil_rdata[24]`` at SS) a session with the kit's files gave the sign-off's setup and hold slack to 1 fs. No other path was compared.
- The clock pins' insertion delay ranges in the views were not compared.
