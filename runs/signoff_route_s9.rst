Sign-off of route_s9
====================

Two whole sign-off runs (``signoff run signoff/ceq.toml --record``) timed
the final database and GDS of ``route_s9`` in the modes func, shift and
capture at SS, TT and FF. The first ran as a step of ``make signoff`` at
commit fc85138 (about 08:50 to 09:32 UTC) and ended in SIGNOFF FAIL with 24 groups
passing. Each of its failed groups (electrical, slack, rtl, clocks) failed
only on a pending row under which nothing failed any more, as listed in
``runs/route_s9.rst``. Those five rows were removed, the LEF and Liberty
views of the same database were listed under ``[[rebuilt]]``, and the sign-off
step of ``make signoff`` was run again alone on the same database and views
(09:35 to 10:20 UTC, configuration as committed in ac09082). It ended in
SIGNOFF PASS. Its check lines follow, taken from its log by ``grep -a
'^\(PASS\|FAIL\|OPEN\|ERROR\|N/A\) \+\|^        \(fail\|note\|error\)\|^SIGNOFF'``,
each line cut at 400 characters.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 80 s
            note: latches that are listed: 1
            note: constant outputs that are listed: 2
            note: unread inputs that are listed: 4
    PASS  design       14 of 14 items passed, 97 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 342 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  bench        16 of 16 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 381 s
            note: 16 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    6 of 6 items passed, 423 s
            note: declared related, and left to timing where the SDC times them together: clk, s_axil_aclk
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 690 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 1210 s
    PASS  electrical   19 of 19 items passed, 1211 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        63 of 63 items passed, 1229 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram7_64x256 and 1 more are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 1231 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 1366 s
    PASS  power        4 of 4 items passed, 1491 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       19 of 19 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 1552 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 100 of the die's 500 windows; --seed draws others
            note: 41223 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1604 s
            note: all: set aside by rule, without proof, and redrawn: 16, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 94 (control): rtl/ceq_weight.v:873: u_weight.wgt_req stuck at 0 in '!wgt_req', in the logic of u_weight.finish
    PASS  ir           2 of 2 items passed, 1783 s
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 1916 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 5 of 53680 compare points rest on 20000 random cycles (u_seqgen.snap_phase[0], u_seqgen.snap_rec[29], u_seqgen.snap_rec[44] and 2 more)
    PASS  exceptions   3 of 3 items passed, 1980 s
    PASS  constrained  26 of 26 items passed, 1980 s
            note: timed by set_max_delay alone, with no port budget: rst_n, s_axil_aresetn
    PASS  clocks       24 of 24 items passed, 1981 s
    PASS  sdc          30 of 30 items passed, 1981 s
            note: the design's flow.sdc names constraints/shift.sdc, constraints/capture.sdc, which the main [[mode]] does not list
    PASS  routing      5 of 5 items passed, 2678 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ceq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_s9``
     - ``route_s8``
   * - worst setup slack at SS, over the modes
     - +15.3 ps
     - -12.7 ps
   * - worst hold slack at FF, over the modes
     - +4.1 ps
     - +6.0 ps
   * - workload power at TT
     - 103.0 mW
     - 104.2 mW
   * - static IR drop
     - 1.68%
     - 1.68%
   * - worst clock pin slew
     - 27.7 ps
     - 113.8 ps
   * - worst port register skew
     - 28.5 ps
     - 48.8 ps
   * - wire length
     - 1,015,908 um
     - 1,090,007 um
   * - timed endpoints
     - 107,982
     - 108,948

The sign-off's notes name what it estimated or left out. The SRAM timing
views are typical only, so paths through them are estimates, and the SRAMs'
power and IR drop are what their Liberty states. The deck ran on 100 of the
die's 500 windows, and its markers in rules that stock blocks also break are
not judged. The rtl proof compares with scan_en at 0, leaves the scan
outputs out, and rests 5 of 53,680 compare points on random cycles. The
project's clock check, which the sign-off does not make, still fails on skew
inside the clk tree (``runs/checks.csv``).

Release bars
------------

``signoff run signoff/ceq.toml --release`` then ran on the same database
and views at commit 4b4290d (10:36 to 11:13 UTC, on its own output folder,
without ``--record``). It ended in SIGNOFF PASS with 30 groups passed, the
record group among them (18 of 18 figures within 2% of ``runs/signoff.csv``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq: 30 passed; not applicable: frozen, antenna, levels, faults

That run was not the release run of a clean checkout: the database is the
one that ``route_s9`` built across the stages named in ``runs/route_s9.rst``.
