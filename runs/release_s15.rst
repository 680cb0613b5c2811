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
