Run wire_rc
===========

The flow's wire RC (``flow/setup.tcl``, the flow's layer parasitics file)
was the platform's ``setRC.tcl`` with M8, M9 and their vias added and the
clock estimate taken from M5. The ECO repair round times the nets that it
changes on placement estimates and every other net on the extraction, and
those estimates read better than the extraction of its result::

    route_s9     eco after hold repair:  worst slack max 9.7     extracted: worst slack max -30.7
    release_s11  eco after hold repair:  worst slack max 7.7     extracted: worst slack max 0.5

This run fits the wire RC to the extraction of release 1.0's routed
database and times the worst paths on estimates and on the extraction,
before and after. It uses the build of ``release_s11`` (commit 4d3fa8e) as
it stands, reads it only, and rebuilds no layout.

Method
------

``scripts/wire_rc_nets.tcl`` reads ``5_route.odb`` with ``5_5_slow.spef``
and writes a row for each of the 138,424 routed signal and clock nets: the
routed length on each layer and the vias on each cut layer (from the net's
wire), the lengths of its global-route guides, the horizontal and vertical
length of the Steiner tree that the placement estimate builds, the
estimated wire capacitance, and the extracted wire capacitance and total
resistance. ``scripts/fit_wire_rc.py`` generates the values in
``flow/setup.tcl`` from that table by least squares without an intercept:

- per layer, on the signal nets' routed wires: capacitance on the lengths of
  M2 to M7, resistance on those lengths and the via counts of V1 to V6
  together;
- for placement estimates, on the Steiner lengths: signal nets per
  direction, with detours and vias folded into the per-um figures; clock
  nets per direction with an added term for each pin, which is left out of
  the setting.

The extracted resistance is linear in layer length and via count (R2 of
0.999998), and the capacitance nearly so (0.979). The clock nets take the
pin term because 1,597 of their 1,879 nets are leaf nets under 20 um with
13 pins each, whose vias give them 87 ohm/um, while the trunk nets over
100 um have 23 ohm/um. Folded into one figure, the leaf vias would double
the trunk resistance that the tree builder sees. The slack figures come from
``scripts/wire_rc_timing.tcl`` (below).

Fitted values
-------------

Per layer, in ohm/um and fF/um, against the platform's:

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal wire (mm)
     - Resistance, fitted
     - Resistance, platform
     - Capacitance, fitted
     - Capacitance, platform
     - Capacitance, clock nets
   * - M2
     - 181.6
     - 29.74
     - 46.23
     - 0.1727
     - 0.1845
     - 0.1820
   * - M3
     - 406.5
     - 31.28
     - 36.33
     - 0.1718
     - 0.1540
     - 0.1619
   * - M4
     - 162.9
     - 18.02
     - 20.31
     - 0.1840
     - 0.1894
     - 0.1513
   * - M5
     - 148.0
     - 18.98
     - 19.30
     - 0.1850
     - 0.1716
     - 0.1457
   * - M6
     - 63.5
     - 11.87
     - 11.86
     - 0.1664
     - 0.1761
     - 0.1706
   * - M7
     - 24.8
     - 12.49
     - 12.53
     - 0.1905
     - 0.1470
     - 0.1819

The vias fit at 17.50, 17.73 and 17.71 ohm (V1 to V3), 12.11 and 12.21 ohm
(V4, V5) and 8.65 ohm (V6), 2 to 6% above the platform's 17.2, 11.8 and
8.2. The clock nets' capacitance per layer differs from the signal nets'
by up to 21% (M5), but a layer takes one value, so ``set_layer_rc`` carries
the signal fit and the clock difference goes into the clock's placement
setting.

Placement estimates, per um of Steiner tree, against the settings that the
flow used:

.. list-table::
   :header-rows: 1

   * - Nets
     - Direction
     - Resistance, fitted (ohm/um)
     - Resistance, before
     - Capacitance, fitted (fF/um)
     - Capacitance, before
   * - signal
     - horizontal
     - 40.34
     - 32.32
     - 0.1933
     - 0.1733
   * - signal
     - vertical
     - 36.42
     - 32.32
     - 0.1810
     - 0.1733
   * - clock
     - horizontal
     - 21.93
     - 19.30 (M5)
     - 0.1700
     - 0.1716 (M5)
   * - clock
     - vertical
     - 24.57
     - 19.30 (M5)
     - 0.1317
     - 0.1716 (M5)

The clock pin term came to 51.2 ohm and 0.018 fF a pin. Summed over the
nets, the signal estimate from placement held 5.4% less capacitance than the
extraction before and 1.6% more after, and 38% less resistance before and
27% less after (19.5% and 5.4% less on nets over 20 um). The rest of that
resistance is the vias at the pins of short nets.

Estimates against the extraction
--------------------------------

``scripts/wire_rc_timing.tcl`` loads one corner, takes the 100 worst
endpoints on the extraction (setup at SS, hold at FF, ``constraints/func.sdc``
with ``FLOW_SCAN_FREE`` set as in the flow, propagated clocks) and times
them again on each estimate. Its views:

- placement: every net estimated from placement;
- signal placement: signal nets estimated from placement, clock nets
  extracted, which is how the repairs after the tree see a data path;
- global route: every net estimated from its global-route guides;
- round: on ``5_4_repaired.odb``, the 1,064 nets that the repair round
  changed estimated from placement and every other net taken from
  ``5_4_repaired.spef``. The changed nets are those of every cell that is
  new, moved or resized against ``5_3_fillcell.odb`` (174 flavour swaps
  included, since the round timed them on estimates too) and those whose
  terminals changed;
- round global route: the same with the changed nets estimated from their
  guides.

Each cell gives the view's worst slack, then its slack at the endpoint that
is worst on the extraction, then its mean difference from the extraction
over the 100 endpoints, in ps. A positive difference reads better than the
extraction.

.. list-table:: setup at SS
   :header-rows: 1

   * - Database, view
     - Extracted
     - Before
     - After
   * - ``5_route.odb``, placement
     - +11.3
     - -32.7 / +14.1 / +22.0
     - -84.0 / -10.1 / +4.4
   * - ``5_route.odb``, signal placement
     - +11.3
     - -21.9 / +12.8 / +19.5
     - -75.6 / -11.8 / -0.0
   * - ``5_route.odb``, global route
     - +11.3
     - -15.0 / -2.5 / -6.5
     - -15.9 / +1.5 / +1.4
   * - ``5_4_repaired.odb``, round
     - +0.5
     - +12.8 / +17.7 / +9.2
     - +9.7 / +9.7 / +5.8
   * - ``5_4_repaired.odb``, round global route
     - +0.5
     - +4.9 / +4.9 / +4.0
     - +5.3 / +8.0 / +7.0

.. list-table:: hold at FF
   :header-rows: 1

   * - Database, view
     - Extracted
     - Before
     - After
   * - ``5_route.odb``, placement
     - +5.0
     - +5.6 / +10.9 / +6.6
     - +7.8 / +9.2 / +7.7
   * - ``5_route.odb``, signal placement
     - +5.0
     - +5.4 / +6.3 / +2.5
     - +6.6 / +6.9 / +4.5
   * - ``5_route.odb``, global route
     - +5.0
     - +7.2 / +10.9 / +3.1
     - +7.8 / +12.5 / +4.2
   * - ``5_4_repaired.odb``, round
     - -0.1
     - -0.1 / -0.1 / +0.0
     - -0.1 / -0.1 / +0.0

The extracted figures equal those of the release run (+11.3 and +5.0 ps
on the final database, +0.5 and -0.1 ps after the repair round). The round
view repeats the round's optimism: it read +7.7 ps itself, with both corners
loaded, before legalization and with the route stage's extraction on the
other nets, and +12.8 ps here.

After the fit, the signal nets' placement estimates agree with the
extraction on average over the worst setup paths (-0.0 ps against
+19.5 ps), and the round's estimate comes 3.1 ps nearer (+9.7 against
+12.8 ps, +5.8 against +9.2 ps on average). That is not yet within a few
ps. Hold reads 1 to 2 ps further on the optimistic side, and no view comes
within a few ps on every path: the spread of the differences stays at 18
to 26 ps for setup on ``5_route.odb`` and falls from 18.9 to 12.8 ps for
the round.

What remains is in the wires of long nets, which one per-um figure cannot
follow. ``u_inverse/b_live`` reads +28.6 ps on the round's estimates with
the new values and +1.5 ps extracted, and 20 ps of that lies at one stage,
the net of ``wire24019`` (BUFx16f, 32 loads), the net class that
``route_s9`` missed on::

    estimated  32  42.7  28.2   42.3  788.6 v wire24019/Y (BUFx16f_ASAP7_75t_R)
               8   7.8   22.7  103.6  892.2 v u_inverse/place13380/Y (BUFx12f_ASAP7_75t_SL)
    extracted  32  45.5  20.2   45.7  794.4 v wire24019/Y (BUFx16f_ASAP7_75t_R)
               8   7.8   25.0  123.5  917.9 v u_inverse/place13380/Y (BUFx12f_ASAP7_75t_SL)

The capacitance is within 7%, but the routed path to the far loads is
longer and more resistive than the Steiner tree's. Routed, the round's nets
are 8.3% longer than their Steiner trees, against 4.1% for all signal nets.
The error runs the other way on long nets that the router takes up to M5
and M6. The worst placement endpoint, ``u_equalizer/ready``, reads -84.0 ps
against +14.7 ps extracted (-32.7 ps before), on a path through four nets
of 74 to 126 um between ``u_ingress`` and ``u_equalizer``. Those carry 18
to 30 ohm/um and 0.13 to 0.16 fF/um extracted, against the estimate's 36 to
40 ohm/um and 0.18 to 0.19 fF/um.

Three other fits were timed on the repaired database and not taken. A fit
that divides each net's squared error by its length (56.2 and 46.5 ohm/um)
brought the round to -1.6 ps (+1.3 ps on average), but the signal placement
view to -16.6 ps on average and -133.8 ps at its worst. A fit on the
round's own nets alone (43.2 and 55.4 ohm/um) gave the round -3.5 ps and
that view -17.8 ps on average. Either would overrepair in the placement and
tree stages. Layer values fitted to the guide lengths instead of the routed
ones (M2 40.9 ohm/um and 0.123 fF/um) put the global-route view of every
net at +10.0 ps on average and the round's global-route view at +6.2 ps,
both further off than the routed fit.

The global-route estimate of the round's nets read nearer with the
platform's layer values (+4.0 ps on average) than with the fitted ones
(+7.0 ps), while over every net the fitted values read nearer (+1.4 against
-6.5 ps on ``5_route.odb``). The cause was not traced.

Effect on the flow
------------------

Every stage that loads the design sources ``flow/setup.tcl``, so the next
layout will differ from ``release_s11`` from global placement on.
Timing-driven global placement and the placement repairs read the signal
placement values. The tree builder's wire model and the repairs in
``flow/post_clock.tcl`` read the clock values. The global route stage's
repair reads the layer values on its guides, and the ECO repair round reads
the signal values for the nets that it changes. Setup on placement
estimates now reads about 20 ps worse than before on the worst paths, so
placement and the tree stage can add buffers and larger cells that the old
values left out. ``set_layer_rc`` also writes the layer resistance into the
database (M2 from 0.832 to 0.535 ohm a square), so the final report's own
grid analysis will read a lower drop on the M2 rails. Sign-off extracts
afresh and takes the kit's resistances for its drop analysis, so neither
reads this file. ``ECO_SETUP_MARGIN`` stays at 15 ps, since the round still
reads about 6 ps better than its result on average.

Commands
--------

Each figure of the tables came from ``make report-wire-rc`` with the
scripts and values of this commit and the release build as ``FLOW_WORK``,
once with the release's settings and once with the new ones. The target
writes only under ``WIRE_RC_OUT``::

    git show 4d3fa8e:flow/setup.tcl > /var/cache/ceq/rc_work/setup_release.tcl
    make report-wire-rc NUM_CORES=4 FLOW_WORK=/var/cache/ceq/release_build/flow \
        WIRE_RC=/var/cache/ceq/rc_work/setup_release.tcl WIRE_RC_OUT=/var/cache/ceq/rc_work/final_before
    make report-wire-rc NUM_CORES=4 FLOW_WORK=/var/cache/ceq/release_build/flow \
        WIRE_RC_OUT=/var/cache/ceq/rc_work/final_after

The target writes ``nets.csv`` and ``fit.txt`` (the tables above, and the
lines of ``flow/setup.tcl``), then ``route_SS.csv``, ``route_FF.csv``,
``round_SS.csv`` and ``round_FF.csv``, each with a line for every view and
one for every endpoint. The three other fits were timed with
``scripts/wire_rc_timing.tcl`` on settings files outside the repository,
and the stage lines above come from ``report_checks`` sessions on the same
databases.

Not run
-------

No layout was built with the new values, so their effect on placement, the
tree, routing and sign-off is not measured, and nothing here shows whether
the ECO stage will need fewer flavour swaps. The values were fitted and
judged on one build, the round view included, so they are not checked on a
layout that they did not come from. ``route_s9``'s databases were not read. The global-route
estimate's resistance per net could not be compared, since the resistance
sum of an estimated net reads 0 in this OpenROAD. Hold was compared at FF
only, setup at SS only, and the shift and capture modes were not timed.
