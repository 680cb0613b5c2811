Run route_s9
============

A whole layout from synthesis on the frozen RTL of 6491796. Synthesis ran at
commit 922a15c (``make synth``), the stages to detailed routing at 57f29bb
(``make route``), and the ECO stage as part of ``make signoff``, first at
1648a68, again at f9873e9, and a third time at 5c9aaa3 with its swap step at
fc85138, which gave the final database. It is the first layout of the synthesis that
keeps register names (``runs/synth_names.rst``) and of the clock tree stage
of ``runs/cts_balance.rst``. Against ``route_s8`` the flow also gained a slew
and capacitance margin of 10% for repair_design from placement on, a setup
margin of 15 ps in the ECO stage's repair round, and a second buffer at the
centre of a multi-load input port's loads.

Stages to global routing
------------------------

Synthesis took 6:06. The floorplan check of the synthesized area gave::

    floorplan: cells 17392.9 um2, macros 6481.8 um2, core 238.302 x 190.620 um, utilization 52.56%
    [INFO FLW-0905] scan: 17542 flops swapped to SDFH, 4 flops without scan
    [INFO FLW-0923] scan: 8 chains of 2193, 2193, 2193, 2193, 2193, 2193, 2192, 2192 flops, 1 lockup latch

Placement repair_design, now at 90% of the limits, inserted 63 buffers on 29
nets. The clock tree stage::

    [INFO FLW-0914] clock: 30 repeaters for leaf buffers far from their branch buffer
    [INFO FLW-0917] clock: 0 delay buffers removed at the ungated root, mean 435.5 ps against 424.0 ps gated
    [INFO FLW-0915] clock: 9 buffers at the s_axil_aclk root, mean arrival 398.6 ps against 396.7 ps for clk
    setup repair: 221 endpoints, final WNS +0.154 ps
    [INFO RSZ-0032] Inserted 4210 hold buffers.

Global routing had no overflow (28.11% of the resources, 1,248,585 um
against 1,324,910 um in ``route_s7``). Its repair ended with setup at
+0.029 ps on global-route parasitics (``route_s7``: -10.0 ps with 3
endpoints) and 565 hold buffers (890).

The project's clock check on the tree stage's database, with placement
parasitics, failed as in ``cts_balance``: clk path skew at SS 71.4 ps for
setup and -83.3 ps for hold (FF 52.7 and -57.8 ps), against 45.2 ps. The
``u_gate_inv`` root gate is clocked 29 ps after the other three at FF.

Detailed routing
----------------

Violations after each pass: 41,838, 5,441, 3,753, 123, 6, 3, 3, 0. Elapsed
2:12:29 on 6 threads, peak 44.4 GB. Total wire length 1,015,948 um
(``route_s7``: 1,089,805 um), 1,478,573 vias.

ECO stage
---------

Extracted, both corners, before the repair round (``5_4_eco.log``)::

    eco before:
    worst slack max -23.1
    worst slack min -2.6
    tns max -276.3
    clone23358/A                          320.0  347.8  -27.8 (VIOLATED)
    (10 pins over 320 ps, all on two nets of the inversion engine)

The worst setup paths end at ``u_inverse/b_live`` and ``a_live`` (-23.1 and
-22.6 ps) and ``u_weight/wcol_op_b[0][8]`` (-21.5 ps); the worst hold is
``u_axil/rresp_q[1]`` at -2.6 ps. The repair round::

    eco: BUFx12f_ASAP7_75t_L on input scan_mode, 4 loads
    eco: BUFx12f_ASAP7_75t_L for input scan_mode at 119.394 106.245
    [INFO RSZ-0038] Inserted 20 buffers in 16 nets.
    [INFO RSZ-0040] Inserted 20 buffers.
    [INFO RSZ-0051] Resized 137 instances: 20 up, 0 up match, 0 down, 117 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco after setup repair:   worst slack max 9.7
    [INFO RSZ-0032] Inserted 205 hold buffers.
    eco after hold repair:    worst slack max 9.7   min 10.0
    eco: 328 cells new, moved or resized; 710 nets to route, 403 of them lose their wires

The round's estimates again read better than the wires. It was the first
round to reach a positive setup slack on them (+9.7 ps), with the 15 ps
margin not met (RSZ-0062).

Incremental detailed routing stopped in its third pass, 70 minutes in,
after 2,762 and 335 violations, at 47.4 GB peak on 6 threads::

    [INFO DRT-0199]   Number of violations = 335.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_doppler/b_work\[7\]$_DFF_P_/SE does not have access point
    Error: eco_repair.tcl, 237 DRT-1231

The pin is on ``net18744``, a branch of the scan enable's buffer tree, which
the round had not changed and which kept its wires. The session wrote no
database, so nothing of the round remains, and the stages after it did not
run.

Fix. The round now also takes the wires off every net of the cells that abut
a changed cell, in its row (0.5 um either side) and the rows above and below,
clock nets excepted, so that the router treats those pins as new. If the
router still stops with DRT-1231, the net of each pin that the log names
loses its wires and the router runs again, at most three times (commit
f9873e9). The neighbour search was tried on this run's routed database with
328 cells picked at random: 2,973 neighbours and 3,838 nets, in 4 s, and it
found ``u_doppler/b_work[7]`` and its net by the names that the error gives.

Second attempt
--------------

``make signoff`` was started again at f9873e9, which ran only the ECO stage
and what follows it. Its repair round repeated the first one's changes, since
the thread count is pinned, and the neighbour rule added nets::

    eco: 1323 neighbouring cells add 2957 nets
    eco: 328 cells new, moved or resized; 3667 nets to route, 3360 of them lose their wires

The router's first two passes left 11,952 and 769 violations (22:01 and
23:32, peak 47.2 GB). At the start of the third pass it stopped again, on
another untouched pin, and the retry freed that net and started the router
again from pin access::

    [ERROR DRT-1231] Pin u_weight/wcol_pp_sum\[0\]\[5\]$_DFF_P_/D does not have access point
    eco: u_weight/_00087_ loses its wires for u_weight/wcol_pp_sum\[0\]\[5\]$_DFF_P_/D

That restart would have needed another 70 minutes or more, so it was stopped
after its pin access, and the attempt has no result. Both stops came at the
start of the third pass, on pins of nets that neither the round nor the
neighbour rule had touched. Both stops came at the start of the third pass, on pins of nets that
neither the round nor the neighbour rule had touched.

In the router's worker set-up (``FlexDRWorker::initNet_term_helper`` in the
OpenROAD source), DRT-1231 is raised when none of a pin's access points lies
inside the worker's box, and a pin joins a worker through an end of its
net's existing wire that lies on the pin inside that box. So the error needs
an old wire that lands on a pin away from every access point that the ECO's
own pin-access pass found. That pass gave 725 unique instances and 17,106
via access points, against 723 and 16,998 in the route stage. This reading
is not checked on the database, but it explains why no choice of extra nets
by distance from the changed cells could cover every case.

Third attempt
-------------

The stage now writes the repaired database and routes it in a session of
its own (``flow/eco_route.tcl``, commit 5c9aaa3), which holds no parasitics.
With ``ECO_ROUTE = all``, the new default, every signal net loses its wires
after the incremental global route, and the router routes the whole block
again on the kept guides, so no old wire remains. The repair round repeated
the changes of the first two attempts::

    eco: 328 cells new, moved or resized; 710 nets to route, 403 of them lose their wires
    eco: every signal net loses its wires, 137416 more

Detailed routing took 7:54 for pin access and 1:35:54 for 9 passes
(40,915, 5,530, 3,729, 95, 11, 10, 9, 9, 0 violations), peak 43.0 GB on 6
threads, 1,015,908 um and 1,479,373 vias, so the full reroute took less
time than the route stage (2:12:29).

Extracted again, the repaired database read worse than before the round::

    extracted, corners slow fast:
    worst slack max -30.7
    worst slack min 4.1
    u_inverse/b_live$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1258.8 1289.6  -30.7 (VIOLATED)

The worst path runs from ``u_inverse/c_valid`` through a chain of placement
buffers into ``wire24018`` (BUFx16f, 33 loads, 48.9 fF), whose far load
``clone23358/A`` sees 266 ps of slew and 88 ps of wire delay at SS. The
round had timed that net on its placement estimate.

The flavour swaps of ``flow/eco_swap.tcl`` then took setup from -30.7 to
-6.0 ps in four passes and stopped at their pass limit with swaps still
gaining. Commit fc85138 lets the passes go on until no untried cell is left
on a failing path. The swap step and the extractions after it were run again
by hand at that commit on the same repaired database, since nothing before
the swap step changed::

    eco pass 1: 79 endpoints below 15 ps, worst setup -30.7 ps
    eco pass 1: 32 of 79 cells swapped
    eco pass 2: 6 endpoints below 15 ps, worst setup 3.4 ps
    ...
    eco pass 11: 0 endpoints below 15 ps, worst setup 15.3 ps
    eco: 43 cells swapped in 0 min
    worst slack max 15.3
    worst slack min 4.1

The largest single gain of pass 1 came from ``wire24018`` itself, from R to
SL (-28.1 to -11.5 ps on its path).

Final stage and sign-off
------------------------

The final stage, the views and the sign-off with the project's checks then
ran as ``make signoff`` at fc85138 (08:36 to 09:34 UTC). The whole
sign-off ended in SIGNOFF FAIL with 24 groups passing, and each of its four
failed groups failed only on a pending row that no longer covered a miss::

    FAIL  electrical   19 of 20 items passed, 1084 s
            fail pending/slew/*: nothing fails under the pending row ceq:electrical:slew/*: remove the row
    FAIL  slack        63 of 64 items passed, 1096 s
            fail pending/setup/func/SS: nothing fails under the pending row ceq:slack:setup/func/SS: remove the row
    FAIL  rtl          7 of 8 items passed, 1675 s
            fail pending/*: nothing fails under the pending row ceq:rtl:*: remove the row
    FAIL  clocks       24 of 26 items passed, 1810 s
            fail pending/port_skew/*: nothing fails under the pending row ceq:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row ceq:clocks:slew/*: remove the row
    figures: ... setup_slack_ns=0.015276 hold_slack_ns=0.004111 ... power_mw=103 ...

So setup (+15.3 ps), hold (+4.1 ps), the slew limit, the rtl proof on the
name-keeping synthesis, and the port skew and clock slew of the new tree all
pass. The five rows were removed, and the second whole run is recorded in
``runs/signoff_route_s9.rst``.

The project's checks in the same ``make signoff`` (``runs/checks.csv``)::

    floorplan check: all 10 items passed
    register sites: pass, 4869 registers, largest distance 0.000 um, limit 2.0 um
    clock tree: FAIL SS: clk setup skew 68.1 ps beyond 45.2 ps; clk hold skew -83.9 ps beyond 45.2 ps
    clock tree: FAIL FF: clk setup skew 52.7 ps beyond 45.2 ps; clk hold skew -56.9 ps beyond 45.2 ps
    idle power: pass, idle 3.443 mW is 4.75% of full load 72.526 mW, limit 15%
    XCHECK PASS: 423 cycles after reset, no control output unknown
    SCAN PASS: 8 chains of 2193, 2193, 2193, 2193, 2193, 2193, 2192, 2192 flops, 4642 shift cycles

The floorplan check counted fill and tap cells in the SLVT share (17.0% of
318,314 cells). Since fill cells come in every flavour and hold no logic, the
check now leaves them out (c23a376), and its step was run again on the same
database: 18.1% of 138,908 cells.

Not run or not met
------------------

The project's clock check still fails on skew inside the clk tree. Timing
figures in the ECO sections are the flow's timer with the flow SDC (scan_en
free), not sign-off. The swap step of the third attempt was run by hand at
fc85138 and the stage's stamp set from that commit's stage hash, so a
rebuild from committed files runs the whole ECO stage again, repair round
and full reroute included, and is expected to give this database because
every step ran at a pinned thread count. That rebuild was not run.
