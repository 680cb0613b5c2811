Run cts_balance
===============

Clock tree runs on the placed database of ``place_s7`` (RTL of 6491796),
each a ``make flow-do-cts`` on 4 threads in a build folder of its own, from
a copy of the main build's ``3_place.odb`` and ``3_place.sdc``. Each run
changed one thing in ``flow/clock.tcl`` or ``flow/post_clock.tcl``. Each
``4_cts.odb`` was measured by ``make check-clock FINAL_DB=...`` at SS and
FF, with parasitics estimated from placement (no SPEF), and by a func-mode
session (``constraints/func.sdc``, scan_en held at 0) with both corners
loaded. Run 0, the committed flow, gave a database identical to the main
build's ``4_cts.odb`` (same hash in the stage log). Figures from
``route_s7`` are sign-off's, on extracted parasitics.

Cause
-----

Read on the routed database of ``route_s7`` with sign-off's TT parasitics,
the clock pin of ``u_ctrl/reset_wgt`` hangs on a branch net, not a leaf::

    u_ctrl/reset_wgt$_DFF_P_/CLK  arrival max 304.4 min 269.4 slew 114.2
    net clknet_3_5__leaf_clk_regs  9 loads  driver clkbuf_3_5__f_clk_regs BUFx12_ASAP7_75t_L at (57.9 167.1)
    clknet_3_5__leaf_clk_regs wire 219.9 um pins 10 bbox 132.6 x 43.7 um
    Wire capacitance: 37.6-37.6

Its other loads are seven leaf buffers, one of them (``clkbuf_leaf_76``,
which clocks ``u_ctrl/reset_eq``) 107 um east of the branch buffer, and a
dummy load. The tree builder left the flop there at the clock tree stage
(``cts_s7``), and ``u_equalizer/in_y[0][0]`` sits on a branch net of
``gclk_eq`` the same way (79 ps at TT).

``u_core_reset_sync/stage[1]`` is on a leaf of its own beside ``rst_n`` in
the north-east corner, fed from a branch buffer 128 um west::

    net clknet_leaf_75_clk_regs    5 loads  driver clkbuf_leaf_75_clk_regs at (181.7 192.5) out arrival 346.8
    net clknet_3_7__leaf_clk_regs 12 loads  driver clkbuf_3_7__f_clk_regs  at (72.5 173.3)  out arrival 271.0

That branch wire and the leaf buffer take 76 ps at TT. The tree builder
splits the sinks of each level between two branch points with at most 60% on
either side, and all but 7 of the 804 ungated registers lie in the western
third of the core, so the few eastern ones (the synchronizer, ``reset_eq``,
``reset_inv``) were hung on western branch points. 189 of 1,577 leaf buffers
of ``cts_s7`` lie more than 40 um from their branch buffer, up to 128 um.

The SRAM clock pins (25 fF each, against 0.5 fF for a flop) hung on the
leaf of the nearest read-column flop. At SS, extracted, EST_B's pin was at
446.1 ps with 108.8 ps of slew at TT, against a ``gclk_est`` mean of
376.1 ps, which gave the hold path skew from ``u_denoise``. The clk
registers spread over 349 to 452 ps, while the five branch means lay within
16 ps of each other: the balance of the means was not the problem, the
leaves were.

Fix
---

``flow/post_clock.tcl`` now edits the built tree before the constraints are
read again. Each SRAM pin gets a BUFx12 of its own at the pin, fed from the
net above the nearest leaf buffer of its read column's branch. Registers on
branch nets move to the nearest leaf of their own branch. Leaf buffers over
40 um from their branch buffer get a repeater at the centre of each group,
fed from the branch buffer's input. The repeaters slowed the sparse ungated
tree by 16 ps, so delay buffers at its head are then removed while its mean
stays more than half a buffer behind the gated mean (one was removed).

Three changes were tried and left out. A split ratio of 0.95 in place of 0.6
(``set_cts_config -clustering_unbalance_ratio``) did bring the eastern
ungated leaves in, but spread ``gclk_eq`` over 348 to 540 ps, and hold
repair stopped at -57.5 ps (RSZ-0064). Resizing every leaf buffer by its
sinks' arrival (three rounds, 1,953 resizes) spread the tree further
(80.3 ps at SS), since each resize also loads its branch net. Feeding an
SRAM buffer one level higher when its pin lies more than half a buffer
behind the mean moved three pins (COV, GAIN, USER), GAIN from 426.0 to
373.4 ps, left EST_B at 420.0 ps and the worst pairs unchanged, and took 60
more hold buffers.

Runs
----

Insertion is the mean of early and late arrival at SS less the middle of
the source latency, from the project's check; path skew is the check's
launch less capture. Hold buffers are the ``hold*`` instances in
``4_cts.odb`` (RSZ-0032 counts more, since the repair also removes some).
Slack is the func-mode worst over SS and FF after the stage's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion at SS, min / mean / max (ps)
     - Path skew SS, setup / hold (ps)
     - Path skew FF, setup / hold (ps)
     - Hold buffers
     - Setup WNS, TNS; hold WNS (ps)
   * - 0
     - flow of 475004f, the database of ``cts_s7``
     - 371.0 / 396.6 / 457.2
     - -78.5 / -109.8
     - -69.0 / -85.3
     - 2,564
     - -0.5, -1.0; 5.0
   * - 1
     - SRAM buffer fed from the read column leaf's own parent
     - 371.0 / 396.9 / 456.3
     - 77.2 / -92.5
     - 63.6 / -65.6
     - 2,484
     - -0.5, -1.0; 5.0
   * - 2
     - SRAM buffer fed from the parent of the nearest leaf buffer
     - 371.0 / 396.7 / 456.3
     - 77.2 / -78.2
     - 63.6 / -65.1
     - 2,441
     - -0.5, -1.0; 5.0
   * - 3
     - split ratio 0.95 (left out)
     - 348.0 / 444.1 / 552.7
     - 142.6 / -179.5
     - 115.4 / -139.3
     - 3,332
     - -5.0, -8.0; -57.2
   * - 4
     - repeaters beside the branch buffer
     - 371.0 / 396.2 / 445.2
     - 66.1 / -85.5
     - 57.9 / -67.5
     - 2,400
     - -3.0, -5.1; 5.0
   * - 5
     - repeaters at the centre of their leaves
     - 371.0 / 398.3 / 448.6
     - 74.2 / -79.8
     - 54.8 / -56.4
     - 2,208
     - -6.2, -73.0; 5.0
   * - 6
     - ungated root delay trimmed
     - 365.5 / 397.3 / 427.7
     - 59.9 / -70.9
     - 50.1 / -44.0
     - 2,060
     - -6.2, -137.2; 5.0
   * - 7
     - leaf buffers resized by arrival (left out)
     - 360.9 / 398.6 / 441.2
     - 70.4 / -86.8
     - 54.5 / -55.5
     - 2,496
     - -8.9, -222.8; 5.0
   * - 8
     - registers off branch nets
     - 365.5 / 397.3 / 427.2
     - 59.9 / -70.9
     - 50.1 / -44.0
     - 2,060
     - -6.2, -135.8; 5.0
   * - 9
     - SRAM buffers fed one level higher when late (left out)
     - 365.5 / 397.9 / 427.4
     - 59.9 / -70.9
     - 50.1 / -44.0
     - 2,120
     - -6.5, -151.0; 5.0

Run 8 is the configuration kept (commits 9162a3e, 5245d5e, 1af7dfd). Its
own check still fails::

    clk          SS setup skew   59.9 ps between registers of a path, limit 45.2 ps
                 from u_core_reset_sync/stage[1]$_DFF_P_/CLK to u_ingress/skid_data[104]$_DFFE_PP_/CLK
    clk          SS hold skew  -70.9 ps between registers of a path, limit 45.2 ps
                 from u_denoise/dn_smoothed[71]$_DFF_P_/CLK to u_est_b/u_macro/clk
    clk          FF setup skew   50.1 ps between registers of a path, limit 45.2 ps
    clk          FF hold skew  -44.0 ps between registers of a path, limit 45.2 ps
    clock tree: FAIL SS: clk setup skew 59.9 ps beyond 45.2 ps; clk hold skew -70.9 ps beyond 45.2 ps

On placement parasitics at TT, run 0 had eight clock pins above 40 ps of
slew (``u_equalizer/in_y[0][0]`` 129.5 ps, ``u_ctrl/reset_wgt`` 86.3 ps,
the SRAM pins 41.5 to 99.7 ps) and run 8 has none. The core reset
synchronizer's second stage moved from 442.3 to 421.7 ps at SS, against a
mean of all clk registers of 397.3 ps. The s_axil_aclk tree is unchanged
(327.1 to 331.5 ps) and the offset of the two means is 4.4 ps at SS and
29.0 ps at FF, within 37.5 ps.

Open and unchecked
------------------

The remaining skew is inside the trees. The ungated tree spreads over 365.5
to 422.6 ps, from the ingress column in the south-west to the controller
registers, and each gated tree over 31 to 50 ps (``gclk_est`` 372.6 to
422.5 ps). The SRAM pins lie 12 to 30 ps after the mean, and the worst hold
pair is EST_B's pin against an early denoiser leaf. Setup after the stage's
repair is 5.7 ps worse than run 0 (-6.2 ps, ``u_ingress/skid_data[127]``
from ``s_axis_re_tvalid``, whose capture leaf is the early ingress one).

Every figure here rests on parasitics estimated from placement, with the
clock wires set to M5. No run was routed, so sign-off's clocks check (clock
slew at TT, port registers against their mean) and the project's check on
extracted parasitics were not run on this tree; the next whole layout run
gives them. The SRAM timing views are typical only, so paths at the SRAM
pins are estimates.

Trace on route_s9, and runs 10 and 11
-------------------------------------

``scripts/report_clock_groups.tcl`` (``make report-clock-groups``) groups
the clk sinks by the tree that their leaf buffer belongs to (``regs`` for
the ungated tree, ``eq``, ``est``, ``inv`` and ``wgt`` behind the root
gates) and by what drives that leaf buffer: one of the repeaters that
``flow/post_clock.tcl`` adds for far leaves (``repeat``), the tree
builder's own branch buffer (``plain``), or an SRAM pin's own buffer
(``sram``). It then lists the clock paths of the worst setup and hold pair,
measured as the project's clock check measures them. Insertion is the mean
of early and late arrival less the middle of the source latency, in ps.

On the final database of ``route_s9`` with its extracted parasitics
(``make report-clock-groups CHECK_SPEF=build/views/ceq.spef``, the SPEF that
the clock check reads in ``make signoff``)::

    group SS plain eq                       2066 sinks  min  355.3  mean  369.7  max  408.6 ps
    group SS plain est                      6546 sinks  min  351.0  mean  372.3  max  393.4 ps
    group SS plain inv                      2246 sinks  min  359.3  mean  376.1  max  393.0 ps
    group SS plain regs                      701 sinks  min  363.9  mean  383.5  max  399.2 ps
    group SS plain wgt                      3663 sinks  min  358.7  mean  375.3  max  393.3 ps
    group SS repeat eq                      1869 sinks  min  364.9  mean  401.0  max  426.3 ps
    group SS repeat est                      163 sinks  min  391.7  mean  402.8  max  407.0 ps
    group SS repeat regs                     102 sinks  min  372.7  mean  377.5  max  405.3 ps
    group SS sram u_est_b/u_macro              1 sinks  min  415.3  mean  415.3  max  415.3 ps
    group SS sram u_user/u_macro               1 sinks  min  408.7  mean  408.7  max  408.7 ps
    group FF plain eq                       2066 sinks  min  210.6  mean  220.0  max  252.3 ps
    group FF repeat eq                      1869 sinks  min  214.2  mean  244.4  max  265.0 ps

(``repeat inv`` and ``repeat wgt`` have 19 and 15 sinks at 371.9 and
367.0 ps; the other four SRAM pins lie at 377.3 to 402.5 ps at SS.)

The worst setup pair at SS runs through a repeater at launch and a plain
branch at capture (cell and wire delay on each line)::

    pair SS setup u_equalizer/bias_sum_i[23]$_DFF_P_/CLK -> u_equalizer/x_i[13]$_SDFF_PN1_/CLK
         9   42.7   81.8   38.9  287.8 ^ clkbuf_3_7_0_gclk_eq/Y (BUFx8_ASAP7_75t_L)
        17   32.1   49.3   95.4  383.2 ^ clkbuf_repeat_5/Y (BUFx12_ASAP7_75t_L)
        11    8.8   19.6   44.1  427.3 ^ clkbuf_leaf_254_gclk_eq/Y (BUFx12_ASAP7_75t_L)
    capture:
        14   18.7   38.6   40.0 1218.7 ^ clkbuf_5_7_0_gclk_eq/Y (BUFx8_ASAP7_75t_L)
        10    5.7   15.7   37.6 1256.2 ^ clkbuf_leaf_139_gclk_eq/Y (BUFx12_ASAP7_75t_L)

``clkbuf_repeat_5`` sits at the level of the branch buffer that it stands
for, but its 95.4 ps hold 36.1 ps of input wire at 132 ps of slew (the long
wire to its group's centre) and 17 leaf buffers behind it, against 40.0 ps
for the branch buffer ``clkbuf_5_7_0_gclk_eq`` with 14. The worst hold
pair at FF is two repeaters of the same tree, ``clkbuf_repeat_20`` with two
leaf buffers (27.2 ps) at launch and ``clkbuf_repeat_5`` (67.3 ps) at
capture. The worst hold pair at SS is EST_B's clock pin (422.1 ps, behind
``clkbuf_4_7_0_gclk_est`` with 28.5 fF and 55.8 ps of slew, the branch
buffer ``clkbuf_6_31__f_gclk_est`` at 69.6 ps and ``clkbuf_sram_3`` at
53.9 ps) against an early denoiser leaf at 348.2 ps.

Cause: the repeaters of ``flow/post_clock.tcl`` take the long wire off the
branch net but put it on their own input, and a repeater's group of leaf
buffers (all far leaves within 30 um of the first) ranges from 1 to 17, so
the repeated leaves of ``gclk_eq`` are 31 ps later than its plain ones at
SS (24 ps at FF), and they spread among themselves from 364.9 to 426.3 ps.
The root gate ``u_gate_inv/u_icg`` at 174.9 ps is not on either worst pair.
The SRAM pins come 10 to 45 ps after their tree's plain mean.

Runs 10 and 11 each changed the repeaters only, on the placed database of
``route_s9`` (``3_place.odb`` of the main build), in a build folder of its
own with ``make flow-do-cts NUM_CORES=4``, and were measured with placement
parasitics as runs 0 to 9 were. The base for them is the clock tree
database of ``route_s9`` itself (``4_cts.odb`` of the main build), measured
the same way; its figures differ from run 8's above since the netlist and
flow have changed since ``place_s7``. The base's and run 10's skew were
measured by a copy of ``scripts/check_clock.tcl`` extended by the grouping
that ``scripts/report_clock_groups.tcl`` now does (skew as the check
computes it); the base's groups were measured again by
``make report-clock-groups`` with the same figures to 0.4 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Path skew SS, setup / hold (ps)
     - Path skew FF, setup / hold (ps)
     - repeat eq against plain eq, mean at SS (ps)
     - Hold buffers (RSZ-0032)
   * - base
     - ``4_cts.odb`` of ``route_s9``
     - 71.4 / -83.3
     - 52.7 / -57.8
     - 426.1 / 392.6
     - 4,210
   * - 10
     - each repeater fed from the input of its branch buffer's driver,
       one level higher (left out)
     - 61.2 / -85.7
     - 48.1 / -55.9
     - 422.8 / 404.3
     - 4,034
   * - 11
     - far leaves grouped six at the most, nearest first, each group with a
       repeater of its own (left out)
     - 116.1 / -132.0
     - 103.7 / -113.2
     - 446.8 / 392.7
     - 5,704

Run 10 made the repeated leaves earlier against the plain ones by lifting
each repeater one level, but the repeaters then loaded the upper nets with
their long wires, the plain ``gclk_eq`` leaves moved 12 ps later, and the
hold skew did not improve. Run 11 split the groups so that no repeater drives
more than six leaf buffers; that made 46 repeaters in place of 30, each with
a long input wire on the same branch net, and the repeated ``gclk_eq`` leaves
moved 20 ps later still (up to 493.7 ps). Run 11's skew was measured by
``make check-clock`` and its groups by ``make report-clock-groups``, both
with ``FINAL_DB`` set to its ``4_cts.odb``.

Both runs show that the long wires themselves, from branch points that the
tree builder chose far from their leaves, carry the delay; moving them from
the branch net onto repeaters only moves the delay. A fix would have to keep
those leaves off distant branch points when the tree is built (run 3's split
ratio did so and spread the gated trees further), or add matching delay on
the plain leaves of ``gclk_eq`` and ``gclk_est`` at the cost of insertion
and hold buffers. Neither was tried. The committed flow keeps run 8's
repeaters, and the clock check stays in the pending list.
