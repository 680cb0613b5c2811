Runs
====

Each row is a run that decided something. Figures are at SS with the
func-mode constraints unless a column says otherwise. Placement figures come
from OpenROAD's own timer with ideal clocks and estimated parasitics, not
from sign-off. Blank cells were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``synth_generic``
     - ea7a6c1
     - synthesis, each module alone
     - 242,851
     -
     -
     -
     -
     -
     - 25,798 um2 of cells
   * - ``place_run1``
     - ea7a6c1
     - placement with resizing
     - 263,196 synthesized, 300,646 placed
     - -539
     - -539
     - not run
     - not routed
     - not routed
     - core 303.10 x 242.46 um, 52.96% at start
   * - ``place_run2``
     - RTL between 774866d and fd4a768
     - placement with resizing
     - 300,434 placed
     -
     -
     - not run
     - not routed
     - not routed
     - 52.96% at start, 59.23% placed; SLVT 13.2%; floorplan check 10 of 10
   * - ``ci_trial``
     - 9c49743
     - synthesis and floorplan of the cut netlist
     - 188,051 synthesized, buffers included
     - about -130 (floorplan repair, no wires)
     -
     - not run
     -
     -
     - 29,600 um2 with macros
   * - ``ci_place``
     - 4c76842
     - global placement, legalized (the CI flow)
     - 217,227 placed
     -
     -
     - not run
     - 4.35% of tiles at the last placer report (estimate)
     - not routed
     - core 264.92 x 211.95 um, 52.95% at start, 59.35% placed; SLVT 15.2%; early sign-off PARTIAL with 5 of 5 groups passed; floorplan check 10 of 10
   * - ``place_s2``
     - 00f268c (RTL of 05210bc)
     - placement with stitched chains, no setup repair
     - 188,051 synthesized, 217,269 placed
     - -318
     - -403
     - not run
     - not routed
     - not routed
     - core 264.92 x 211.95 um, 52.95% at start
   * - ``route_s2``
     - 00f268c (RTL of 05210bc)
     - clock tree with hold repair, then global routing, stopped
     - 226,000 after 8,849 hold buffers
     - setup repair left out
     -
     - met with 10 ps margin (flow timer, both corners)
     - 5,938 at the 5th extra pass, 954 at the 15th of the second round, stopped unfinished
     - not routed
     - overflow in the weight engine's region between EST_A and EST_B
   * - ``place_s3``
     - 161a790
     - placement of the fourth-cycle netlist, no setup repair
     - 143,726 synthesized, 157,486 placed
     - -316
     - -188
     - not run
     - not routed
     - not routed
     - core 241.33 x 193.05 um, 52.96% at start; size check passes
   * - ``cts_s3``
     - 161a790
     - clock tree with hold repair
     - 5,650 hold buffers
     - setup repair left out
     -
     - met with 10 ps margin (flow timer)
     -
     -
     - clk mean insertion 416 ps at SS, s_axil_aclk 397 ps after 9 root buffers
   * - ``route_s4``
     - fd8bb73
     - global routing without overflow; detailed routing killed for memory at 80% of its first pass
     - 143,726 synthesized
     - setup repair left out
     -
     - met with 10 ps margin (flow timer, 713 hold buffers at global routing)
     - 0
     - 22,133 at 80% of the first pass
     - weight columns spread across the channel
   * - ``place_s5``
     - ec98826
     - placement
     - 135,716 synthesized, 137,694 placed
     - -140
     - -10.3
     - not run
     - not routed
     - not routed
     - core 238.30 x 190.62 um, 52.86% at start, 55.65% placed; SLVT 17.1%; floorplan check 10 of 10
   * - ``cts_s5``
     - ec98826
     - clock tree with setup and hold repair
     - 6,646 hold buffers
     - -104 (func mode, propagated clocks)
     - -16.2
     - met with 10 ps margin (flow timer)
     -
     -
     - clk mean insertion 414.5 ps at SS, s_axil_aclk 398.1 ps
   * - ``route_s5``
     - ec98826
     - global routing, stopped before detailed routing
     -
     - -157 (flow timer, scan_en free)
     -
     -
     - 0 after 4 extra passes
     - not routed
     -
   * - ``place_s6``
     - 6491796
     - placement
     - 135,715 synthesized, 137,935 placed
     - -75.6
     - -1.39
     - not run
     - not routed
     - not routed
     - core 238.30 x 190.62 um, 52.85% at start
   * - ``cts_s6``
     - 6491796
     - clock tree with setup and hold repair
     - 6,001 hold buffers
     - -16.2 (func mode, propagated clocks)
     - -0.19
     - met with 10 ps margin (flow timer)
     -
     -
     - clk mean insertion 397.3 ps at SS, s_axil_aclk 397.8 ps
   * - ``route_s6``
     - 6491796
     - global routing without overflow; detailed routing stopped at 60% of its first pass when the machine was shut down
     - 650 hold buffers at global routing
     - -46.4 (func mode, propagated clocks, global-route parasitics; stalled repair on the root gates' SE pins from a free scan_mode)
     - -0.20
     - met with 10 ps margin (flow timer)
     - 0
     - 14,712 at 60% of the first pass, 34 GB on 6 threads
     -
   * - ``place_s7``
     - 475004f (RTL of 6491796)
     - placement, flow SDC with scan_mode held at 0
     - 135,715 synthesized
     - -93.0
     - -1.51
     - not run
     - not routed
     - not routed
     - die 242.622 x 194.940 um, core 238.302 x 190.620 um, 52.85% at start, 56% placed
   * - ``cts_s7``
     - 475004f (RTL of 6491796)
     - clock tree with setup and hold repair
     - 2,301 hold buffers
     - -9.1 (func mode, propagated clocks, placement parasitics)
     - -0.19
     - met with 10 ps margin (flow timer); 7.9 ps by the func-mode SDC
     -
     -
     -
   * - ``grt_s7``
     - 475004f (RTL of 6491796)
     - global routing with setup and hold repair
     - 890 hold buffers
     - -27.9 (func mode, propagated clocks, global-route parasitics; -10.0 before the hold repair, flow timer)
     - -0.62
     - 6.0 ps by the func-mode SDC
     - 0
     -
     -
   * - ``cts_balance``
     - 1af7dfd (RTL of 6491796, placed database of ``place_s7``)
     - clock tree with setup and hold repair, nine trial runs (``runs/cts_balance.rst``)
     - 2,060 hold buffers
     - -6.2 (func mode, propagated clocks, placement parasitics)
     - -0.14
     - 5.0 ps by the func-mode SDC
     -
     -
     - clk insertion 365.5 to 427.2 ps at SS, mean 397.3 ps; path skew 59.9 and -70.9 ps at SS against 45.2 ps (check fails)
   * - ``route_s7``
     - 475004f (RTL of 6491796)
     - detailed routing of ``grt_s7``, rows filled
     -
     -
     -
     -
     - 0
     - 0 after the 8th stubborn-tiles pass (9 passes), 1 h 44 min on 6 threads, 44.1 GB peak
     - 1,509,661 vias
   * - ``signoff_s7``
     - 475004f, 69248df
     - ``make signoff`` on ``route_s7``: SIGNOFF FAIL, 20 groups passed
     - 142,253 standard cells, taps and fill left out
     - -2.8 (sign-off, func, SS, extracted)
     -
     - -9.2 at FF on 5 endpoints, from scan_in[3]
     - 0
     - 6 classes beyond a stock block's; 15 M2 shapes missing from the GDS
     - see ``runs/signoff_route_s7.rst``
   * - ``synth_names``
     - ee28eb5 (RTL of 6491796)
     - synthesis, then ``signoff run --only rtl`` on its netlist
     - 134,792 synthesized
     -
     -
     - not run
     - not placed
     - not placed
     - 23,726 um2 of cells, 17,559 flops; rtl check passes on the synthesized netlist
   * - ``gds_s7``
     - 4b06585 on the routed database of ``route_s7``
     - final stage and stream-out again, ``signoff run --only lvs``
     -
     -
     -
     -
     -
     - 0 M2 shapes missing from the GDS (15 before); lvs 7 of 7 checks pass
     - see ``runs/gds_shapes.rst``
   * - ``so_mut``
     - 9c49743
     - ``signoff run --only lock,design,bench,mutants``
     -
     -
     -
     -
     -
     -
     - bench 16 of 16, mutants 2 of 2 (6 survivors), chunk_cycles 3,390
   * - ``route_s8``
     - c19d7db on the routed database of ``route_s7``
     - ECO stage: repair round with incremental routing, flavour swaps; final stage
     - 142,593 standard cells, taps and fill left out
     - -12.7 (flow timer, SS alone, extracted); -24.4 after the repair round
     - -0.017
     - +6.0 at FF (flow timer, FF alone)
     - 0
     - router's check 0 after 6 passes
     - 2 port, 24 slew, 7 setup and 62 hold buffers
   * - ``signoff_s8``
     - c19d7db
     - ``make signoff`` on ``route_s8``: SIGNOFF FAIL, 22 groups passed
     - 142,593
     - -12.7 (sign-off, func, SS, extracted)
     -
     - +6.0 at FF in every mode
     - 0
     - no class beyond a stock block's; lvs 7 of 7
     - see ``runs/signoff_route_s8.rst``
   * - ``views_s8``
     - 49c2ee5 (views written by 14011a6) on the database of ``route_s8``
     - ``make views`` and ``make check-views``: check FAIL, 30 of 2,319 items, 397 not compared
     - 142,593
     -
     -
     - views' clock to output 217.5 ps optimistic for hold at SS (``s_axis_re_tready``)
     -
     -
     - LEF 242.622 x 194.94 um, 327 of 327 signal pins alike
   * - ``views2_s8``
     - b1e6359 (views written by bf202c4) on the database of ``route_s8``
     - ``make views`` and ``make check-views``: check PASS, 1,919 items, 397 not compared
     - 142,593
     -
     -
     - output hold from the minimum tables, residual -19.9 to 2.1 ps over the three corners
     -
     -
     - LEF M8 and M9 open around the 40 supply pin shapes, M1 to M7 obstructed
   * - ``domains_route_s8``
     - fbf77ef on the final database of ``route_s8``
     - ``make report-domains``: paths between ``clk`` and ``s_axil_aclk``, func mode, extracted, one corner a session
     - 232 endpoints (42 to ``s_axil_aclk``, 190 to ``clk``)
     - +88.4 (worst between the clocks, from ``scan_in[3]``)
     -
     - +10.3 at FF (between the clocks)
     -
     -
     - see ``runs/domains_route_s8.rst``
   * - ``layers_route_s8``
     - fbf77ef on the final database of ``route_s8``
     - ``make report-layers``: write-data and address nets of EST_A and EST_B
     - 250 nets, 22 of them shared
     -
     -
     -
     -
     -
     - over EST_A's interior 748.4 um on M6, 67.2 um on M5, 0 on M7
   * - ``route_s9``
     - 922a15c (synthesis), 57f29bb (to detailed routing), 5c9aaa3 (ECO repair and full reroute), fc85138 (flavour swaps)
     - whole layout from synthesis; two ECO attempts with incremental routing (1648a68, f9873e9) stopped with DRT-1231, the third routed every net again
     - 138,908 standard cells, fill and taps left out
     - +0.029 at global routing; -23.1 extracted before the ECO, -30.7 after the repair round and full reroute, +15.3 after 43 flavour swaps
     -
     - +4.1 (flow timer, both corners)
     - 0
     - router's check 0 after 8 passes in the route stage and 9 in the ECO stage
     - 52.56% at start; 4,210 hold buffers at the tree, 565 at global routing, 205 in the ECO stage
   * - ``signoff_s9``
     - fc85138 on the final database of ``route_s9``
     - ``make signoff``: SIGNOFF FAIL, 24 groups passed, failed only on five pending rows that covered no miss
     - 138,908
     - +15.3 (sign-off, every mode, SS, extracted)
     -
     - +4.1 at FF, worst over the modes
     - 0
     - no class beyond a stock block's; lvs 7 of 7
     - see ``runs/signoff_route_s9.rst``
   * - ``signoff2_s9``
     - ac09082 on the final database of ``route_s9``, pending rows removed, views under ``[[rebuilt]]``
     - ``signoff run signoff/ceq.toml --record``: SIGNOFF PASS, 29 groups passed
     - 138,908
     - +15.3
     -
     - +4.1
     - 0
     - no class beyond a stock block's; lvs 7 of 7
     - see ``runs/signoff_route_s9.rst``
   * - ``release_s9``
     - 4b4290d on the final database of ``route_s9``
     - ``signoff run signoff/ceq.toml --release``: SIGNOFF PASS, 30 groups passed, record 18 of 18
     - 138,908
     - +15.3
     -
     - +4.1
     - 0
     - no class beyond a stock block's; lvs 7 of 7
     - see ``runs/signoff_route_s9.rst``
   * - ``views_s9``
     - ac09082 (views written at fc85138) on the database of ``route_s9``
     - ``make views`` and ``make check-views``: check PASS, 1,919 items, 397 not compared
     - 138,908
     -
     -
     - output hold residual -18.5 to 1.4 ps over the three corners
     -
     -
     - LEF 242.622 x 194.94 um, 327 of 327 signal pins alike; committed under ``views/``
   * - ``reports_route_s9``
     - c23a376 on the final database of ``route_s9``
     - ``make report-domains`` and ``make report-layers``
     - 232 endpoints between the clocks
     - +107.3 (worst between the clocks)
     -
     - +10.8 at FF (between the clocks)
     -
     -
     - see ``runs/reports_route_s9.rst``
   * - ``xcheck_s9``
     - 665de0e on the hand-off netlist of ``route_s9``
     - ``scripts/xcheck.sh`` on the RTL and on the hand-off netlist, ``scan_out`` out of the control set: XCHECK PASS on both, 423 cycles after reset
     -
     -
     -
     -
     -
     -
     - ``scan_out`` 8 of 8 bits unknown after reset on the netlist, reported only; 423 errors before, all on ``scan_out``
   * - ``power_figures``
     - c36d5d3 (database of 475004f)
     - ``make check-power`` on ``route_s7``, full load from the sign-off's report
     -
     -
     -
     -
     -
     -
     - idle 3.424 mW, 4.65% of 73.660 mW (1.99% of 171.701 mW before)
   * - ``bench_rtl``
     - fd4a768
     - RTL bench, 12 runs
     -
     -
     -
     -
     -
     -
     - ``chunk_cycles`` 3,384
   * - ``mutant_94``
     - ed1808d
     - ``signoff run --only bench,mutants``, after the mutant was applied by hand to a copy of the RTL
     -
     -
     -
     -
     -
     -
     - bench 16 of 16, mutants 2 of 2 (30 of 30 and 20 of 20, no survivor), mutant 94 caught by run ``b2b``, chunk_cycles 3,856

   * - ``clean_s10``
     - 0c9e239, a fresh clone with an empty build folder
     - ``make signoff``: every stage, views, whole sign-off (``--record``) and the project's checks; SIGNOFF FAIL, 27 groups passed, slack and rebuilt failed
     - 138,885 placed (fill and taps left out), 134,786 synthesized
     - +11.3 (sign-off); -33.3 extracted before the ECO, +0.5 after the reroute
     -
     - -0.08 at FF (sign-off, EST_B write data); -0.1 on the flow timer
     - 0
     - 0 after 9 ECO passes; route stage ended after 2 passes (5,612)
     - 52.56% at start; 156 hold buffers in the ECO stage; clock check fails (67.3 / -85.5 ps at SS)
   * - ``holdswap_s10``
     - deaabf8 on the repaired database of ``clean_s10``
     - the ECO swap step alone, on 4 threads, with hold swaps
     -
     - +11.3 (flow timer)
     -
     - +5.0 (flow timer), 3 registers L to R
     -
     -
     - not taken through the final stage or sign-off
   * - ``release_s11``
     - 4d3fa8e, a fresh clone with an empty build folder (release 1.0, records at 7780abf)
     - ``make signoff``: every stage, views, whole sign-off (``--record``) and the project's checks; SIGNOFF PASS, 29 groups passed
     - 138,885 placed (fill and taps left out), 134,786 synthesized
     - +11.3 (sign-off)
     -
     - +5.0 at FF (sign-off); 3 hold swaps L to R
     - 0
     - 0 after 9 ECO passes; route stage ended after 2 passes (5,612)
     - 52.56% at start; views identical to ``clean_s10``'s; clock check fails (67.3 / -85.5 ps at SS)
   * - ``clock_trace_s9``
     - 9747ccf on the final and clock tree databases of ``route_s9``; runs 10 and 11 from its ``3_place.odb``
     - clock groups and worst pairs (``make report-clock-groups``); two clock tree trial runs, both left out
     - 4,034 and 5,704 hold buffers in runs 10 and 11 (4,210 in ``route_s9``'s tree stage)
     -
     -
     -
     -
     -
     - repeated ``gclk_eq`` leaves 31 ps after the plain ones at SS; path skew at SS 61.2 / -85.7 ps (run 10) and 116.1 / -132.0 ps (run 11) against 71.4 / -83.3 ps on placement parasitics; clock check fails
   * - ``reports_release_s11``
     - 5a3617d on the final database, extractions, views and sign-off report of ``release_s11``
     - ``make check-views``: check PASS, 1,920 items, 396 not compared; ``make report-domains`` and ``make report-layers``
     - 232 endpoints between the clocks
     - +109.4 (worst between the clocks)
     -
     - +8.6 at FF (between the clocks)
     -
     -
     - over EST_A's interior 1,006.8 um on M6, 95.1 um on M5, 0 on M7
   * - ``floorplan_s11``
     - 5b6e600 on the final, placed and legalized global placement databases of ``release_s11``; ``make gplace`` at 059db74
     - floorplan check with the density item: 10 of 10 on each, and on the legalized placement of ``make gplace``; fails on ``PLACE_DENSITY`` 0.45 or 60 and on ``2_floorplan.odb``
     - 138,885 on the final database, 130,391 on ``3_place.odb``, fill and taps left out
     -
     -
     -
     -
     -
     - density 51.58% of the rows on the final database (placed area 97.03% of the core before), 48.92% on ``3_place.odb``, 48.89% legalized
   * - ``wire_rc``
     - 5a8ae86 with the fitted values, on the databases of ``release_s11``
     - wire RC fitted to the extraction of ``5_route.odb``; estimates timed against the extraction (``make report-wire-rc``), no layout built
     -
     - round's estimate +9.7 against +0.5 extracted (+12.8 with the old values)
     -
     - placement estimates 7.7 ps better than extracted at FF on average (6.6 before)
     -
     -
     - M2 29.7 ohm/um extracted against the platform's 46.2; signal placement estimates -0.0 ps from extracted on average over the 100 worst setup paths (+19.5 before)
   * - ``float_accuracy``
     - 5cb4a91 and a157526
     - model only: ``python3 model/check_float.py`` with one quantity widened at a time, then the 1.1 covariance word
     -
     -
     -
     -
     -
     -
     - extremes run 0.275 dB (release 1.0 word), 0.056 dB with one more bit in the covariance word, 0.268 to 0.275 dB with any other quantity widened; 0.015 dB with the 1.1 word
   * - ``float_s16``
     - b41d31c (model of the RTL of e5b231a)
     - model only: ``python3 model/check_float.py``
     -
     -
     -
     -
     -
     -
     - FLOAT CHECK PASS, extremes run 0.015 dB, random 0.007 dB; the check had stopped on a TypeError since a6272c2
   * - ``xcheck_s17``
     - 446d488 (RTL of 4124e85)
     - ``scripts/xcheck.sh`` on the RTL, then on a copy without the tie of ``scan_out``
     -
     -
     -
     -
     -
     -
     - XCHECK PASS, ``scan_out`` at 0 in 454 cycles; without the tie XCHECK FAIL, 454 errors (``scan_out`` floating)
   * - ``chk34``
     - 4124e85
     - ``make signoff`` in a fresh clone at a new path, on another machine; probes on its placed, tree-stage, route-stage and rerouted ECO databases
     -
     -
     -
     - 2,879 tree-stage hold buffers
     -
     -
     - agrees with ``release_s15`` through global route (its repair -47.3 to -5.1 ps); ``u_seqgen/net20967`` (84 loads) at 126.5 ps at SS and 91.8 ps at FF there, 267.1 ps at FF on the route stage's extraction and 303.8 ps at FF after the ECO reroute (the design's worst slew); 1,052,316 um of wire against ``release_s15``'s 1,052,302 um; then (later, from its kept databases) its last extractions, ``make finish`` (setup -4.1 to +9.0 ps on the flow's extraction, 3 register flavours) and ``signoff run --only electrical``: passed, worst slew ``u_seqgen/_11947_/B`` 0.2995 ns at FF, 0.2907 ns at SS
   * - ``slew_s18``
     - ecb2f4c (RTL of e5b231a); stages through route taken from ``chk34``, whose stage hashes match; views, pending rows and figures committed at b9b5896
     - ``make signoff``: the ECO stage with a slew margin of 30% and every stage after it, the views, the whole sign-off and the project's checks
     - 124,785 in the size check, 140,561 placed
     - +7.2 at sign-off (-19.8 on the repair round's estimates, -4.4 extracted after the reroute and 76 swaps, +7.0 after 4 register flavours)
     - 0.0
     - +8.0 at FF at sign-off; 2,879 hold buffers in the tree stage, 248 in the repair round
     - 0
     - 0 router violations after the ECO's reroute; DRC 3 of 3
     - SIGNOFF FAIL on ``rebuilt`` (the committed views were ``release_s15``'s) and on the three stale pending slew rows, every electrical item passed (worst slew 0.2336 ns at FF, 0.2430 ns at SS); 27 groups passed and every project check; repair round: 124 buffers in 89 nets on slew; 100.8 mW
   * - ``release_s18``
     - b9b5896 (views of ``slew_s18``, no pending row)
     - ``signoff run --release`` on ``slew_s18``'s build
     - 140,561 placed
     - +7.2 at sign-off
     -
     - +8.0 at FF
     -
     - DRC 3 of 3
     - SIGNOFF PASS, 30 groups (release 1.3); ``rebuilt`` 4 of 4, ``electrical`` 19 of 19, ``record`` 18 of 18
   * - ``acc_checks``
     - a617272 (RTL of dc04f27)
     - ``signoff run --only lock,design,bench,coverage,mutants``, ``make synth``, ``--only gatesim,size`` and ``--early`` on the synthesized netlist; no layout
     - 135,071 synthesized
     -
     -
     -
     -
     -
     - bench 16 of 16, mutants 30 of 30 and 20 of 20, gate-level runs on the synthesized netlist 12 of 12 (the final netlist's item fails with no database), chunk_cycles 3,856
   * - ``cts_two_part``
     - 9dba3d0 and its earlier states, on ``3_place.odb`` of ``release_s11``
     - clock tree stage, five runs of the two-part tree (cts1 to cts5), placement parasitics
     -
     -
     -
     - 2,972 to 4,724 hold buffers (4,210 in release 1.0)
     -
     -
     - path skew at SS 41.2 / -51.6 ps (cts5) against 69.7 / -81.8 ps for release 1.0's tree on the same placement; 31.6 / -32.8 ps at FF; clock check fails at SS on one far sink
   * - ``path_dependence``
     - 5a3617d in two clones, ``/work/ceq_a`` and ``/work/pdep/second_checkout_path/ceq``
     - route stage (passes 0 and 1), 8 threads, 6 for detailed routing
     -
     -
     -
     -
     -
     - 41,570 / 5,612 after passes 0 and 1 in both
     - every result file identical through ``5_3_fillcell.odb`` except ``5_1_grt.odb`` (48 bytes, not traced); a track assignment with end iteration 64 repeats the same wires
   * - ``dev_s12``
     - 9ca2165 (RTL of dc04f27) with the tests of 6f46412, fresh clone at ``/work/dev/ceq``
     - ``make signoff`` through the ECO stage, finishing and the views; sign-off steps not reached
     - 135,071 synthesized, 138,930 placed
     - +2.6 after the ECO stage (flow's extraction); +0.4 after the tree stage
     - 0.0
     - +6.0 at FF after the ECO stage; 967 hold buffers in the tree stage
     - 
     - 0 router violations after the ECO's reroute
     - clock check extracted: 43.2 / -46.8 ps at SS (fails by 1.6 ps), 29.4 / -31.3 ps at FF; floorplan 10 of 10, density 51.69%
   * - ``release_s13``
     - e9606f2 from a fresh clone at ``/work/release`` with an empty build folder, continued at b52383a from the ECO stage
     - ``make signoff``: every stage, the views, the whole sign-off and the project's checks
     - 135,065 synthesized, 138,930 placed
     - +5.2 at sign-off (+15.1 on the repair round's estimates, -5.8 extracted after the reroute, +4.7 after 16 swaps)
     - 0.0
     - +6.6 at FF at sign-off; 884 hold buffers in the tree stage, 219 in the repair round
     - 0
     - 0 router violations after the ECO's reroute; DRC 3 of 3
     - SIGNOFF FAIL, 27 groups passed, electrical (SE slew of the clock gates) and rebuilt failed; clock check 38.2 / -46.2 ps at SS (fails by 1.0 ps), single analysis 41.0 / -38.5 ps; 101.0 mW at TT
   * - ``cts_s13``
     - ccbb9ab with the changes of e9606f2, on ``3_place.odb`` of ``dev_s12``
     - clock tree stage, two runs (BUFx12 alone for the tree builder; BUFx8 made BUFx12 after it), placement parasitics; the ECO stage's pad sizing tried on ``dev_s12``'s routed database
     -
     -
     -
     - 884 and 790 hold buffers (967 in ``dev_s12``)
     -
     -
     - clock check 30.9 / -44.1 and 31.1 / -44.7 ps at SS (-44.0 in ``dev_s12``'s tree stage); extracted tree means 398.9-423.3 -> 398.9-411.5 ps by the pad sizing; after ``release_s13``, runs ``ctsC`` (branch balance, left out) and ``ctsD`` (test-enable repair of 4431f76: SE slew 2,120.1 -> 105.1 ps, skew unchanged)
   * - ``skew_pairs_s14``
     - the clock check of this record's commit, on ``release_s13``'s final database and extraction; the branch balance trial on its ECO input
     - ``make check-clock`` (four sessions); two ECO clock step sessions
     -
     -
     -
     -
     -
     -
     - every timed register pair as the setup and hold checks see it: 38.2 / -35.8 ps at SS and 26.0 / -23.9 ps at FF (on-chip variation), 23.3 / -22.2 and 18.7 / -15.7 ps (single), pass; a damaged copy fails all four (135.2 / -135.3 ps at SS); branch balance left out (report's hold skew -47.7 -> -50.1 ps)
   * - ``release_s14``
     - 5c06aa1 from a fresh clone at ``/work/rel14`` with an empty build folder, continued at 0d0d0f1 from the register flavour stage; views committed at 0ef7a95
     - ``make signoff``: every stage, the views, the whole sign-off and the project's checks; then ``signoff run --release`` at 704cc1f
     - 135,065 synthesized, 138,963 placed
     - +13.8 at sign-off (+15.1 on the repair round's estimates, -16.1 extracted after the reroute, -1.3 after 25 swaps, +13.6 after 11 register flavours)
     - 0.0
     - +5.0 at FF at sign-off (4.989); 884 hold buffers in the tree stage, 225 in the repair round
     - 0
     - 0 router violations after the ECO's reroute; DRC 3 of 3
     - SIGNOFF PASS, 29 groups; clock check 36.7 / -33.5 ps at SS over every timed pair (pass in all four readings); 101.05 mW at TT, idle 5.16%
   * - ``route_s15``
     - 502930c (RTL of 502930c) from a fresh clone at ``/work/rel15`` with an empty build folder, continued at 41527ba from the ECO stage
     - ECO stage's repair round; stopped before its reroute
     - 135,905 in the synthesis report
     - -80.8 after the tree stage, -77.4 extracted before the ECO round, -61.5 on the round's estimates at a margin of 30 ps (``u_inverse/convert_shift``)
     - -0.84 extracted before the round
     - +10.0 on the round's estimates; 2,833 hold buffers in the tree stage
     - 0
     -
     - stopped: the conversion shift's path through the read port, and 65 ps of skew inside two local trees against it
   * - ``release_s15``
     - 31ac499 (RTL of e5b231a) from a fresh clone at ``/work/rel15b`` with an empty build folder; views committed at a580028
     - ``make signoff``: every stage, the views, the whole sign-off and the project's checks
     - 124,780 in the size check, 140,442 placed
     - +6.3 at sign-off (-19.4 on the repair round's estimates, -0.7 extracted after the reroute and 55 swaps, +6.1 after 8 register flavours)
     - 0.0
     - +6.2 at FF at sign-off; 2,879 hold buffers in the tree stage, 7 in the repair round
     - 0
     - 0 router violations after the ECO's reroute; DRC 3 of 3
     - SIGNOFF PASS, 29 groups; clock check 36.5 / -32.5 ps at SS over every timed pair (pass in all four readings); 100.8 mW at TT; scan_en timed in capture mode

The runs that have a record of their own are ``place_run1``, ``place_s2``,
``route_s4``, ``place_s5``, ``route_s7``, ``signoff_s7``, ``power_figures``, ``gds_s7``, ``synth_names``, ``cts_balance``, ``route_s8``, ``signoff_s8``, ``views_s8``, ``views2_s8``, ``domains_route_s8``, ``layers_route_s8``, ``route_s9``, ``signoff_s9``, ``signoff2_s9``, ``release_s9``, ``views_s9``, ``reports_route_s9``, ``xcheck_s9``, ``xcheck_s17``, ``chk34``, ``slew_s18``, ``release_s18``, ``mutant_94``, ``clean_s10``, ``holdswap_s10``, ``clock_trace_s9``, ``release_s11``, ``reports_release_s11``, ``floorplan_s11``, ``wire_rc``, ``float_accuracy``, ``acc_checks``, ``float_s16``, ``cts_two_part``, ``path_dependence``, ``dev_s12``, ``cts_s13``, ``release_s13``, ``skew_pairs_s14``, ``release_s14``, ``route_s15``, ``bench_s15`` and ``release_s15`` (``runs/route_s7.rst``, ``runs/signoff_route_s7.rst``, ``runs/gds_shapes.rst``, ``runs/signoff_route_s8.rst``, ``runs/views_route_s8.rst`` for both views runs, ``runs/signoff_route_s9.rst`` for the three sign-off runs of ``route_s9``, ``runs/views_route_s9.rst`` for ``views_s9``, ``runs/xcheck_netlist.rst`` for ``xcheck_s9``, ``runs/clean_s10.rst`` for ``holdswap_s10``, ``runs/cts_balance.rst`` for ``clock_trace_s9``, ``runs/reports_release_s11.rst`` for ``floorplan_s11``, ``runs/float_accuracy.rst`` for ``acc_checks`` and ``float_s16``, ``runs/slew_s17.rst`` and ``runs/slew_s18.rst`` for ``chk34``, ``runs/slew_s18.rst`` for ``release_s18``, otherwise ``runs/NAME.rst``). The
picture ``runs/layout_slew_s18.png`` is from ``slew_s18``, ``runs/layout_release_s15.png`` from ``release_s15``, ``runs/layout_release_s14.png`` from ``release_s14``, ``runs/layout_release_s13.png`` from ``release_s13``, ``runs/layout_dev_s12.png`` from ``dev_s12``, ``runs/layout_release_s11.png`` from ``release_s11``, ``runs/layout_routed.png`` from ``route_s9``, ``runs/layout_clean_s10.png`` from ``clean_s10``, and ``runs/layout_placed.png`` from ``place_s6``, drawn by
``make picture``. Runs ``route_s2`` and ``cts_s3`` were made with
``SETUP_SLACK_MARGIN=-450`` (``-400``) and ``SKIP_LAST_GASP=1`` on make's
command line, so that the flow skipped setup repair of paths that only an RTL
change could fix.
