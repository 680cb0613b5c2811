Slew margin of the ECO stage's repair round (slew_s18)
======================================================

This record follows ``runs/slew_s17.rst``: the slew items at FF that
``make signoff`` of 4124e85 failed on two other machines (12 pins over,
worst ``u_seqgen/_11947_/B`` 0.3298 ns against the Liberty limit of
0.32 ns), and run ``chk34``, a rebuild of 4124e85 on this machine.

chk34 to the end
----------------

``chk34`` had been stopped in the ECO stage's last extraction; its
databases were kept. The two extractions of its ``5_route.odb``
were run again by hand with the Makefile's command lines, then
``make finish`` (the register flavours: setup -4.1 to +9.0 ps on the flow's
extraction, 3 registers), then ``signoff run signoff/ceq.toml --only
electrical`` on its final database (18:47 to 18:57 UTC). The sign-off's own
extraction and timing read (``max_slew.rpt`` of each mode and corner, worst
pin)::

    func    SS  u_seqgen/_11947_/B  0.290748 ns  (limit 0.32)
    func    TT  u_seqgen/_11947_/B  0.288072 ns
    func    FF  u_seqgen/_11947_/B  0.299488 ns
    shift / capture: the same pin and figures

``electrical`` passed there (SIGNOFF PARTIAL, 1 passed; no other group
was run). The same commit, rebuilt on this machine, reads 0.2995 ns at FF
where the two other machines read 0.3298 ns: on one net, rebuilds differ by
about 10% at sign-off. The flow's own extraction of ``chk34``'s rerouted
database read 303.8 ps at FF on that pin (``runs/slew_s17.rst``), 4.3 ps
above the sign-off's reading of the final database; the resistance of that
net's wires in the two extractions' SPEF sums to 7,539 and 7,414 ohm.
Since the databases of the other machines were not available, why their
reroute gave this net more slew was not traced.

How much the reroute adds
-------------------------

A probe (one OpenROAD session per corner, functional constraints,
``set_max_transition`` lowered in steps; not committed) counted the pins
over each slew on ``chk34``'s route-stage database with its extraction
(``5_3_fillcell.odb``, ``5_4_routed.spef``: the wires of the route stage's
first detailed-routing pass, which the repair round reads) and on the
rerouted one (``5_4_repaired.odb``, ``5_4_repaired.spef``):

.. list-table::
   :header-rows: 1

   * - pins over
     - 320 ps
     - 300 ps
     - 288 ps
     - 272 ps
     - 256 ps
     - 240 ps
   * - route stage, SS
     - 16
     - 42
     - 54
     - 105
     - 164
     - 450
   * - route stage, FF
     - 12
     - 20
     - 26
     - 35
     - 95
     - 182
   * - after the round and the reroute, SS
     - 0
     - 0
     - 12
     - 72
     - 144
     - 345
   * - after the round and the reroute, FF
     - 0
     - 8
     - 22
     - 43
     - 56
     - 136

The round repaired what lay over 288 ps; the reroute then took pins that
it had left under that threshold back over it. Of the pins over 240 ps
in both lists, the largest rise was 13.8% at SS and 16.4% at FF, all on
nets of ``u_seqgen`` (``u_seqgen/_08185_/B`` 240.6 to 280.1 ps at FF); pins
under 240 ps before the reroute reached up to 278.5 ps at FF after it
(``u_seqgen/_08186_/A2``). The route stage stops after detailed
routing's first pass, and the full reroute after the round routes every net
to the end, where the router clears its violations; that this draws longer
wires on these nets is the likely cause, not measured net by net.

Change
------

A net that leaves the round at 288 ps can reach about 335 ps after a rise
of 16%, and a rebuild elsewhere read 10% more than this machine. The round's
slew margin is now 30% (``ECO_SLEW_MARGIN``; threshold 224 ps), so that a
net at the threshold stays under the limit after a rise of 16% and another
10% (224 x 1.16 x 1.10 = 286 ps). The capacitance margin stays at 10%, now
as ``ECO_CAP_MARGIN``, since no capacitance item came near its limit. The
swap stage now also reports the worst slew and capacitance on the reroute's
extraction, before and after its swaps (``5_4_swap.log``); it repairs
neither.

Run slew_s18
------------

``make signoff`` of ecb2f4c on this machine, started 18:54 UTC. Its stages
through route are ``chk34``'s (the build folder was copied, and the stage
hashes of synthesis to route, which cover every input of those stages,
match ecb2f4c's); the ECO stage and all after it ran anew.

In the repair round, ``repair_design`` found 102 slew violations at the new
threshold (8 at 288 ps in ``chk34``) and inserted 124 buffers in 89 nets,
resizing 14 cells (9 buffers in 7 nets and 2 cells in ``chk34``). The setup
and hold repairs that follow ended where ``chk34``'s did on their estimates
(setup -19.8 ps, hold +10.0 ps; 199 and 248 buffers).

After the reroute (0 router violations, ``5_4_eco_route.log``), the swap
stage read the worst slew of the database on the flow's extraction at
245.4 ps (``u_cov/_2114_/B``; 303.8 ps in ``chk34``) and the worst
capacitance at 19.3 of 23.0 fF (``u_inverse/u_recip/_5533_/Y``), before and
after its swaps. Setup stood at -4.4 ps there (``chk34``: -4.1 ps), hold at
+8.0 ps; the register flavours of ``make fix`` took setup to +7.0 ps on the
flow's extraction (4 registers of ``u_weight/wcol_product[2][32]``'s path,
as in ``chk34``).

Sign-off of slew_s18
--------------------

``make signoff`` ended at 22:09 UTC; its sign-off ended in SIGNOFF FAIL with 27 groups passed
and two failed (``runs/checks.csv`` of b9b5896):

- ``electrical``: every slew, capacitance and fanout item passed; the three
  rows of ``signoff/pending`` failed, since nothing failed under them. The
  worst slew was 0.2430 ns at SS, 0.2284 ns at TT and 0.2336 ns at FF, on
  ``u_cov/_2114_/B`` in each mode (86.4 ps under the limit at FF, against
  20.5 ps for ``chk34``'s database and 0.3298 ns on the other machines'
  rebuilds); the worst capacitance 19.3 of 23.0 fF at FF.
- ``rebuilt``: the committed Liberty views were ``release_s15``'s, and
  471 to 521 entries differed by more than 1% from this run's (``rst_n``'s
  pin capacitance 3.54 against 2.83 fF at FF, set-up constraints of the
  AXI4-Lite inputs).

The other groups passed: setup +7.2 ps at SS (``u_weight/wcol_product[2][32]``),
hold +8.0 ps at FF, 140,561 placed cells, 1,051,975 um of wire, 100.8 mW on
the workload at TT, IR drop 1.67%, clock slew 46.2 ps, port skew 18.0 ps.
The project's checks all passed: floorplan 10 of 10, register sites 0.000 um,
clock check in all four readings (every timed pair 38.7 / -34.8 ps at SS and
30.3 / -27.4 ps at FF in the on-chip variation analysis, against 45.2 ps),
idle power 5.11%, four-state check on the RTL and the netlist, scan shift.

The pending rows were removed and the views of this run committed
(b9b5896).

Views check of slew_s18
-----------------------

``make check-views`` on the final database and views of ``slew_s18`` and its
sign-off's port timing (excerpt of its output)::

    note liberty SS input setup    71 arcs compared, residual 0.5 to 13.1 ps, mean 5.1 ps, positive where the view is optimistic
    note liberty SS input hold     200 arcs compared, residual 2.5 to 14.7 ps, mean 7.0 ps, positive where the view is optimistic
    note liberty FF output hold    114 arcs compared, residual -19.6 to -3.1 ps, mean -5.3 ps, positive where the view is optimistic
    note liberty FF input hold     201 arcs compared, residual 1.8 to 10.2 ps, mean 4.0 ps, positive where the view is optimistic
    check views: PASS, 1919 items, 397 not compared

Release run
-----------

With the views of ``slew_s18`` committed and the pending rows removed
(b9b5896), ``signoff run signoff/ceq.toml --release`` on the same build
(22:15 to 22:51 UTC, its own output folder) ended in::

    SIGNOFF PASS ceq: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` passed 4 of 4, ``electrical`` 19 of 19, and ``record`` 18 of 18
against ``runs/signoff.csv``. This is release 1.3.
