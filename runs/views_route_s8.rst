Hand-off views of route_s8
==========================

The hand-off views were written twice from the final database of ``route_s8`` and checked against that database and against the sign-off's port timing of the same run (``signoff_s8``). The first views came from ``scripts/write_view.tcl`` as of commit 14011a6, and the check of commit 49c2ee5 failed on them with 30 items. Four faults of the views were then fixed (commits 3f97345, e5b5edb, bf9e6c1 and bf202c4), the check was extended to cover them (commit b1e6359), and the second views pass it with 1,919 items and 397 not compared. The final views will come from a later database, so no view is committed and none is named in ``signoff/ceq.toml``.

What was run
------------

The sign-off's ``report.json`` and ``timing/`` folder, the final database, its SDC and both corner extractions were copied out of the main build first, because the next whole run overwrites them. The database's sha256 (b9b038028729) equals the one that ``report.json`` names as its input. ``make views`` was run on a flow folder that holds only links to that database and to the GDS, and a copy of ``columns.sites``, with the flow stage assumed built (``-o finish``), so that it built nothing of the flow. Each OpenROAD session was started only with at least 12 GB of memory free.

::

    make -o finish views FLOW_WORK=<copy>/flow VIEWS=<copy>/views NUM_CORES=2
    make check-views FINAL_DB=<copy>/route_s8/6_final.odb VIEWS=<copy>/views \
        SIGNOFF_REPORT=<copy>/route_s8/report.json NUM_CORES=2

The second ``make views`` took 9 min 26 s. Each Liberty view took 1 min 53 s to 2 min 2 s and 2.3 GB, the LEF 17 s. Its SPEF, SDC, netlist and placement script equal those of the first run byte for byte, the SPEF apart from its date line. The check now takes 34 s against 8 s before, since it reads every net's wires for the M8 and M9 item.

How the Liberty views are compared
----------------------------------

The sign-off writes a slack for every output port and, for each input, the slack of every endpoint whose worst path starts at that input. Each slack is turned into the arc value that would give the same slack under the sign-off's own budget (port delay from the mean register arrival, uncertainty, clock relation). The views differ from the sign-off in three ways, and each is added back explicitly:

- Source latency. The views set it to zero. The sign-off launches at the late and captures at the early source latency (s_axil_aclk 35 and 110 ps), so the figure carries those exact terms.
- Driving cell. The views leave out ``set_driving_cell`` on every port, the clocks included. The clock ports' driver delay is read from the sign-off's path reports (clk 26.0, 18.2 and 14.7 ps at SS, TT and FF), and a data port's is scaled from it by its pin capacitance (2.35 ps/fF at SS). This matters for the long scan-in nets, whose driver takes about 45 ps at SS.
- Derates. ``write_timing_model`` sets the constraints' on-chip variation derates aside, so the views are written without them. Their share of each sign-off slack is estimated as 5% of the launch and capture delays. That share is 42 to 59 ps for the input constraints at SS and 7 to 19 ps for the clock-to-output delays.

An output's hold is compared from the minimum table beside each Liberty view (see below), which is timed at no external load and with the early derates. The check adds the load term of the view's own arc at the sign-off's 5 fF, and of the derates only the capture side and the clock driver remain.

What remains is the residual. It must lie within 10% of the clock's mean register arrival (37.9 ps for clk and 32.0 ps for s_axil_aclk at SS, 22.7 and 18.7 ps at FF). The sign-off gives that arrival only as the mean of its early and late values, and its early and late delays spread by 2 to 3% beyond the derates on the launch and on the capture path.

Faults and fixes
----------------

The output load was counted twice. ``write_timing_model`` kept the constraints' 5 fF ``set_load`` in the arrival at each output and then added the load axis of its table on top. ``s_axil_rdata[24]`` at SS read 565.6 ps at 5.76 fF, while the timer's own arrival without derates is 545.9 ps at 5 fF, and every output setup residual was negative (mean -16.7 ps at SS). ``scripts/write_view.tcl`` now leaves ``set_load`` out of the Liberty sessions, as it already left out ``set_driving_cell``. The same arc reads 547.6 ps, and the mean residual at SS is -0.9 ps.

VDD and VSS were signal inputs with zero capacitance in every Liberty view, because ``write_timing_model`` makes a pin of every port of the block. ``scripts/liberty_supplies.tcl`` now rewrites them after each Liberty session as ``pg_pin`` groups of type ``primary_power`` and ``primary_ground``, with a ``voltage_map`` at the library's nominal voltage and at 0 V. OpenSTA reads the result back with VDD as power and VSS as ground and no warning. The check expects each supply port of the database as such a ``pg_pin`` at the corner's voltage.

M8 and M9 were obstructed over the whole die. ``write_abstract_lef -bloat_occupied_layers`` obstructs every layer that holds any shape, and covered the 40 supply pin shapes that the chip's grid must reach. The database holds on M8 and M9 only the supply stripes (9 per net on M8, 11 per net on M9), 99 vias per net from M7 to M8 and 99 from M8 to M9, all within the pin shapes of their own net, and no signal wire above M7. The LEF session now removes these 436 shapes from its own copy of the database before writing, so the abstract leaves M8 and M9 open, with the pins unchanged. Any other shape on those layers would still obstruct its whole layer. The check now also requires an obstruction over every shape on M8 and M9 that is not within a supply pin, and fails on any signal wire there.

Outputs had no minimum clock-to-output delay. ``write_timing_model`` writes one arc per output from the latest arrival, and a timer uses that arc for hold too. OpenSTA's model writer takes the clocked output delays from the maximum only (``findClkedOutputPaths`` in its source), and ``write_timing_model`` has no option for the minimum (``-scene``, ``-library_name`` and ``-cell_name``), so the model cannot carry it. Each Liberty session now writes ``ceq_<corner>_output_min.csv`` beside its view, with the earliest rise and fall arrival at every output (``arrival_min_rise`` and ``arrival_min_fall`` of the port pin), timed with the constraints' early derates, no source latency, an ideal clock driver and no external load. ``doc/integration.rst`` says how the SoC uses it.

::

    before  FAIL liberty SS hold s_axis_re_tready   clock to output clk: view 737.5 ps, sign-off 500.8 ps + 19.2 ps of derates = 520.0 ps, view optimistic by 217.5 ps (limit 37.9)
    after   pass liberty SS hold s_axis_re_tready   minimum clock to output clk: view 477.3 ps, sign-off 500.8 ps - 17.6 ps of derates = 483.1 ps, view pessimistic by 5.9 ps (limit 37.9)

The views carry no on-chip variation, and this was not fixed. The derates' share is added back by the check, but a timer at the chip level cannot restore it, since a derate there scales the views' delay arcs but not their setup and hold constraints. At SS the input constraints are 42 to 59 ps optimistic against the sign-off for this reason alone. The minimum table is the one view that carries the early derates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First views (SS, TT, FF)
     - Second views (SS, TT, FF)
   * - Library name, cell, voltage and temperature
     - pass at 0.63 V 100 C, 0.70 V 25 C, 0.77 V 0 C
     - pass, unchanged
   * - Liberty pins against the 327 signal ports
     - FAIL at each corner (VDD, VSS)
     - pass at each corner
   * - Supply pins, ``pg_pin`` at the corner's voltage
     - not checked
     - pass at each corner
   * - Output setup: residual (ps), 114 arcs
     - -25.2 to 6.7, -20.5 to 3.3, -17.2 to 2.2
     - -9.0 to 24.4, -10.1 to 17.3, -9.5 to 14.8
   * - Output hold: residual (ps), 114 arcs, failed
     - 3.4 to 217.5 (9 failed), 5.0 to 173.4 (6), 5.9 to 147.1 (10), from the Liberty arc
     - -19.9 to -5.1, -15.6 to -0.9, -12.3 to 2.1, none failed, from the minimum table
   * - Minimum table against the 116 outputs
     - no table
     - pass at each corner
   * - Input setup: residual (ps), 71 arcs
     - -10.7 to 32.5, -5.1 to 22.4, -5.1 to 16.9
     - unchanged
   * - Input hold: residual (ps)
     - -15.4 to 25.6 (200 arcs), -10.3 to 17.8 (201), -9.2 to 13.9 (201)
     - unchanged
   * - LEF signal pins, outline, supply pins on M8 and M9
     - pass
     - pass, unchanged
   * - LEF obstructions on M1 to M7
     - pass, the whole die on each layer
     - pass, unchanged
   * - LEF obstructions on M8 and M9
     - FAIL, the whole die, over all 40 supply pin shapes
     - pass, none, and no database shape outside the pins
   * - Check result
     - FAIL, 30 of 2,319 items, 397 not compared
     - PASS, 1,919 items, 397 not compared

A positive residual is a view that is optimistic against the sign-off. The largest output setup residual of the second views is ``scan_out[7]`` at SS, 24.4 ps optimistic. With the load counted once, the output setup residuals centre near zero (mean -0.9, -2.9 and -3.3 ps).

Bad inputs
----------

The first check was run on an edited copy of the first views. One LEF pin (``s_axis_re_tdata[5]``) was moved 48 nm up, and the TT view was replaced by the FF view under the name ``ceq_TT``. It failed with 263 items instead of 30, and exited 1. All 228 output arcs at TT failed, but 194 of 201 input hold and 69 of 71 input setup arcs still passed, so a wrong corner is caught by the library item rather than by every arc.

The extended check was run on a copy of the second views with the first views' LEF and TT Liberty, ``s_axis_re_tready`` raised to 440.00 and 445.00 ps in the FF minimum table, and ``s_axil_rdata[3]`` removed from the SS table. It failed with 7 items and exited 1.

::

    FAIL lef obstruction M8     100.0% of the die, over 18 of its 18 supply pin shapes; 414 supply shapes of the database within the pins, 0 other shapes, 0 of them not obstructed; 0 signal nets on the layer
    FAIL liberty SS minimum table  115 ports, 116 outputs in the database, differ: {s_axil_rdata[3]}
    FAIL liberty TT supplies    VSS no pg_pin; VDD no pg_pin
    FAIL liberty FF hold s_axis_re_tready  minimum clock to output clk: view 446.8 ps, sign-off 288.3 ps - 10.6 ps of derates = 277.7 ps, view optimistic by 169.1 ps (limit 22.7)

A copy of the database with one added 1.6 um piece of VDD on M8 between two stripes failed the M8 item with the second views (``1 other shapes, 1 of them not obstructed``), and the database item for its changed sha256. The LEF written from that copy obstructs the whole of M8 again. A copy of the views without ``ceq_TT_output_min.csv`` stopped the check at once with ``check views: FAIL`` and exit 1, and so did the first tables' lines for the two constant outputs (``s_axil_bresp[0],,inf,inf``) before the check accepted that form.

Not checked
-----------

- 130 input setup arcs at each corner, and the hold arc of ``s_axil_bresp`` at SS, because no endpoint's worst path in the sign-off starts at those inputs (most of ``s_axis_re_tdata``).
- The recovery arcs of ``rst_n`` and ``s_axil_aresetn``. The sign-off bounds these ports by ``set_max_delay -ignore_clock_latency`` and gives them no port delay, while the views model them as setup to their clocks.
- The GDS, netlist, SPEF, SDC and placement views are only checked to exist. The GDS equals the one that the sign-off read (sha256 7345346e2ee3).
- The sign-off times with copies of the sequential cell libraries from its own build folder, and the views with the kit's files. On one path (``s_axil_rdata[24]`` at SS) a session with the kit's files gave the sign-off's setup and hold slack to 1 fs. No other path was compared.
- The clock pins' insertion delay ranges in the views were not compared.
- The check's search for signal wires on M8 and M9 was not seen to fail, since no database with such a wire was made. The LEF and the Liberty views were not read by any tool other than OpenROAD.
