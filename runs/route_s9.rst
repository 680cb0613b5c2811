Run route_s9
============

A whole layout from synthesis on the frozen RTL of 6491796. Synthesis ran at
commit 922a15c (``make synth``), the stages to detailed routing at 57f29bb
(``make route``), and the ECO stage as part of ``make signoff``, first at
1648a68 and again at f9873e9. It is the first layout of the synthesis that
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
neighbour rule had touched. A reading of the two stops, not checked on the
database: the router's repair passes rip up wires of nets near the
violations, and a net ripped up in this way has no access points at its
other pins, wherever those lie, so a rule by distance from the changed cells
cannot cover every such net. The next attempt should either compute the
access of every pin, or destroy every wire and route again on the kept
guides, as ``signoff help closing`` (section asap7 at 20,000 cells and more)
describes, which here would take about as long as the full detailed route, or
leave out the repair round and keep only changes that need no new wire.

Not run
-------

The final stage, the views, the sign-off and the project's checks on this
run's database did not run. The rtl group on the new
synthesis, the clocks group on the new tree and the clock check on extracted
parasitics are therefore still open. Timing figures above are the flow's
timer with the flow SDC (scan_en free), not sign-off.
