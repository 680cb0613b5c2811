Run release_s15
===============

A ``make views NUM_CORES=8`` (6 threads for detailed routing) from a fresh
clone of commit 31ac499 at ``/work/rel15b`` with an empty build folder
(``/var/cache/ceq/rel15b_build``), started at 14:43 UTC, on the RTL of
e5b231a: the sequence generator's repair and the inversion engine's own
exponent select for the conversion shift. Later commits of main change no
stage input (tests, documents and records only).

Stages
------

Synthesis to 14:48, the floorplan to 14:50, placement to 15:02, the tree
stage to 15:22 (2,879 hold buffers), global route with no overflow to
15:37, detailed routing pass 0 to 16:11 (34:22, 42.1 GB peak), the extraction and the ECO
stage's repair round to 16:33, then the full reroute.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - tree stage, before and after its repair (placement estimates)
     - -123.3, -21.9
     - +10.0 after
   * - global route, before and after its repair
     - -47.3, -5.1
     -
   * - before the ECO round, extracted
     - -21.4
     - +2.1
   * - after the ECO clock step
     - -10.8
     - -0.7
   * - after the round, on its estimates (margin 30 ps)
     - -19.4
     - +10.0

``route_s15`` read -80.8, -77.4 and -61.5 ps at the same steps. The worst
endpoints before the round, extracted::

    u_inverse/c_live$_DFFE_PP_/D                  -21.38
    u_inverse/b_live$_DFFE_PP_/D                  -21.13
    u_inverse/a_live$_DFFE_PP_/D                  -21.05
    u_weight/wcol_product[2][32]$_DFF_P_/D        -14.84
    u_covariance/g_tree[2].carry_row[19]$_DFF_P_/D -11.11
    u_inverse/convert_shift[0]$_DFF_P_/D           -7.14

The round's setup repair started at -10.8 ps and ended at -19.4 ps on
``u_weight/wcol_product[2][32]``, the sum of a carry-save product through
eleven MAJ cells, all SLVT already (800 ps of data at SS), which it could not
mend. On the extracted wires that path has 82 ps of skew against it (the
launching register's leaf at 440.8 ps in ``gclk_wgt_t9``, the capturing one
at 358.5 ps in ``gclk_wgt_t6``, 14.8 ps of common-path credit): the trunk
reaches tap 9 42 ps later than tap 6, and the local trees' means are
balanced, not their leaves. Such a pair is also beyond the project clock
check's bound of 45.2 ps.

Scan enable in capture mode
---------------------------

With ``constraints/capture.sdc`` (``scan_en`` free) on the route stage's
database and its extraction (``5_3_fillcell.odb``, ``5_4_routed.spef``), in
an OpenROAD session of each corner, the paths from ``scan_en`` to the SE
pins read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - SS
     - +4,566.1 (``u_core_reset_sync/stage[0]``, arrival 5,714 ps)
     - +432.5 (``u_ingress/skid_data[8]``)
   * - FF
     - +5,900.7 (same pin, arrival 4,263 ps)
     - +289.2 (same pin)

The arrivals show about 3.3 ns (SS) of buffering from the port to the last
SE pin, well inside the 8 ns that the tester budget leaves. These are the
flow's figures before the ECO stage, not the sign-off's.

ECO and register flavour stages
-------------------------------

The full reroute ran from 16:33 to about 17:55 with 41,526, 5,502, 3,907
and, after further passes, 4 and 0 violations (1,052,302 um of wire). On the
extraction of its result:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - after the full reroute, extracted
     - -0.7
     - +6.1
   * - after 55 setup swaps (no hold swap needed)
     - -0.7
     - +6.1
   * - after 8 register flavours (``make fix``)
     - +6.1
     - +6.1

This time the round's estimate (-19.4 ps) read 18.7 ps worse than the
extraction of its result, where ``release_s14``'s read 31.2 ps better. The
swaps left the worst endpoint at -0.7 ps with no cell of its path to try;
the register flavour stage took eight ``u_weight`` registers from L to SL
(``wcol_pair_re[6]``, ``wcol_acc_b_re[34..35]``, ``wcol_pp_carry[2][3]``,
``wcol_product[2][31..32]``, ``wcol_v_row1_re[34..35]``). Setup is +6.1 ps
on the flow's extraction, below the +10 ps that the specification's margins
table states. Finishing and the views followed to 18:15; the views were
committed at a580028 and ``make signoff`` started in the clone at that
commit at 18:15.

Sign-off
--------

``make signoff`` at a580028 in the same clone, 18:15 to about 19:00. Its
sign-off (``signoff run --record``) ended in SIGNOFF PASS::

    PASS  lock, rebuilt (4 of 4), placement, size, design (14 of 14), structure, grid,
          crossings, bench (16 of 16), equiv, coverage, lvs (7 of 7), parasitics,
          electrical (19 of 19), corners, slack (63 of 63), macros, drc (3 of 3), power,
          mutants, gatesim (24 of 24), rtl, ir, exceptions, constrained (26 of 26),
          clocks (24 of 24), sdc (30 of 30), routing (5 of 5), goals
    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures (``runs/signoff.csv``): setup +6.3 ps (``u_weight/wcol_pp_carry[2][6]``
to ``u_weight/wcol_product[2][32]``), hold +6.2 ps at FF (``u_ls/s_total_q[15]``
to an SI pin of ``u_denoise``), power 100.8 mW on the workload at TT, static
IR drop 1.67% on VDD and 1.26% on VSS, port skew 9.1 ps, clock slew 47.7 ps,
124,780 cells in the size check (buffers and ties aside), 1,052,300 um of
wire, 125,970 timed endpoints. In capture mode the worst setup at SS starts
at ``scan_en`` (+4,441 ps to ``u_inverse/u_recip/product_sum[5]``, an SE
pin), so the scan enable is timed in that mode, and the mode's worst hold is
+6.2 ps at FF.

Project checks in the same ``make signoff``: floorplan 10 of 10 (density
51.97%, SLVT 16.8% of 140,442 cells, 327 ports on their edges, 8 chains of
2,198 or 2,199 flops and one lockup latch), register sites 0.000 um for
4,869 registers, four-state check pass on the RTL and the hand-off netlist
(``scan_out`` unknown after reset, not checked), scan shift pass (4,654
shift cycles, 1,628 s), idle power pass (3.598 mW with no slot scheduled,
5.12% of the 70.320 mW of standard cells at full load, against 15%), clock
check pass in all four readings:

.. list-table::
   :header-rows: 1

   * - Reading
     - clk setup / hold (ps)
     - skew report, setup / hold (ps)
     - s_axil_aclk setup / hold (ps)
   * - SS, on-chip variation
     - 36.5 / -32.5
     - 36.5 / -47.2
     - 9.7 / -8.2
   * - FF, on-chip variation
     - 28.3 / -25.9
     - 28.3 / -31.8
     - 6.6 / -5.6
   * - SS, single analysis
     - 22.2 / -18.0
     -
     - 7.1 / -4.6
   * - FF, single analysis
     - 21.2 / -18.2
     -
     - 5.1 / -3.5

Insertion at SS: ``clk`` 385.0 to 413.0 ps (mean 396.8 ps) over 17,445
sinks, ``s_axil_aclk`` 319.5 to 326.1 ps over 156.

The sign-off's notes give the limits of its passing groups. The RTL
comparison ran with ``scan_en`` at 0 and left ``scan_out`` out, and five
registers were undecided and were compared by simulation only
(``rtl/points.txt``: ``u_seqgen.snap_phase[0]``, ``snap_rec[29]``,
``snap_rec[44]``, ``snap_step[0]`` and ``u_weight.wcol_b_term[38]``)::

    random: 0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 5 of 53842 compare points rest on 20000 random cycles
    the deck ran on 100 of the die's 500 windows; --seed draws others
    41060 markers lie in 19 rules that stock blocks break too, and are not judged

The release run's report gives the same notes.

Release
-------

With ``signoff/pending`` empty, ``signoff run signoff/ceq.toml --release
--out /var/cache/ceq/release15_out`` at ec99df8 in the same clone, 18:52 to
19:24 UTC, ended in SIGNOFF PASS::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq: 30 passed; not applicable: frozen, antenna, levels, faults

So release 1.2 is the design of commit a580028, with its records at
ec99df8 and later.
