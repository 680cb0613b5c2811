Slew at FF on rebuilds of 4124e85 (slew_s17)
============================================

What was reported
-----------------

``make signoff`` of commit 4124e85 from a clean checkout, on two machines
other than the one that built ``release_s15``, failed three items that the
pending list did not cover::

    ceq:electrical:slew/func/FF: 12 pins over; worst u_seqgen/_11947_/B 0.3298 ns (at most 0.32), u_seqgen/_11948_/A2 0.3295 ns (at most 0.32)
    ceq:electrical:slew/shift/FF: 12 pins over; worst u_seqgen/_11947_/B 0.3298 ns (at most 0.32), u_seqgen/_11948_/A2 0.3295 ns (at most 0.32)
    ceq:electrical:slew/capture/FF: 12 pins over; worst u_seqgen/_11947_/B 0.3298 ns (at most 0.32), u_seqgen/_11948_/A2 0.3295 ns (at most 0.32)

The 0.32 ns is the Liberty limit (``max_transition`` 320 ps on every input
pin of the kit's cells at SS, TT and FF). ``release_s15``'s own
``make signoff`` passed ``electrical`` with 19 of 19 items
(``runs/release_s15.rst``), and its flow inputs are those of 4124e85 (no
stage input changed between 31ac499 and 4124e85). The three items stand in
``signoff/pending`` as misses with that figure.

What was run here
-----------------

Run ``chk34``: ``make signoff`` with the defaults (``NUM_CORES`` 8,
``ROUTE_CORES`` 6) in a fresh clone of 4124e85 at a new path, with an empty
build folder, on another machine than ``release_s15``'s, started at
14:15 UTC. Through global route it agrees with ``release_s15``: 2,879 hold
buffers in the tree stage's repair, and the global route stage's repair from
-47.3 ps to -5.1 ps on ``u_weight/wcol_product[2][32]`` (flow log). Its
detailed routing started at 15:12; the run had not reached the ECO stage when
this record was written, so no final figure of it is here.

On its ``3_4_place_resized.odb`` and ``4_cts.odb``, in one OpenROAD session
per corner with the functional constraints and placement estimates (a probe
that wrote nothing, not committed), both reported pins lie on one net,
``u_seqgen/net20967``: a ``BUFx10_ASAP7_75t_L`` (``u_seqgen/place20968``)
driving 84 loads, the buffered fanout of the sequence generator's
``far_slot`` register. After the tree stage the net reads 126.5 ps (rise) at
SS and 91.8 ps at FF at ``_11947_/B``, far below the limit, and the worst slew
of the whole database is 284.6 ps at SS and 265.3 ps at FF.

On the route stage's database with its extraction (``5_3_fillcell.odb``,
``5_4_routed.spef``: the wires of detailed routing's first pass, which the
ECO stage's repair round reads), in the same probe, the net reads 263.5 ps
(rise) at SS and 267.1 ps at FF at ``_11947_/B``: on the extracted wires it
is higher at FF than at SS. Its slew there comes from the wire: the
driver's output reads 107.3 ps at SS and 33.3 ps at FF (rise), its far loads
263.5 and 267.1 ps. The wire is the same at both corners (16.3 fF), while
the loads' pin capacitance is higher in the FF Liberty files (38.5 to
69.3 fF in all, against 33.7 to 59.0 fF at SS; ``NAND2x1`` input B 1.081
against 0.924 fF). The repair round repairs slew only above
320 x (1 - 10%) = 288 ps, so this net is left as it is, and the full reroute
that follows draws its wires again.

After the ECO stage's full reroute (``5_4_repaired.odb`` with the ECO
stage's own extraction ``5_4_repaired.spef``, 17:52 UTC, 0 router
violations, 1,052,316 um of wire against ``release_s15``'s 1,052,302 um), the
same probe reads the net at 294.5 ps at SS and 303.8 ps at FF (rise, at
``_11947_/B``), and it holds the worst slew of the whole database at both
corners: 16.2 ps under the limit at FF on the flow's extraction, where the
other machines' sign-off read 0.3298 ns. The reroute took it from 267.1 to
303.8 ps at FF, after the repair round had left it. The wire length shows
that ``chk34`` no longer agrees with ``release_s15`` after the repair round;
where they first part was not traced.

What the flow does after its last slew repair
---------------------------------------------

Read in the scripts: the ECO stage's repair round (``flow/eco_repair.tcl``)
repairs slew and capacitance on the extracted wires with a 10% margin
(``ECO_SLEW_MARGIN``), then setup and hold. After it come the full reroute
(``flow/eco_route.tcl``), the flavour swaps (``flow/eco_swap.tcl``) and the
register flavours (``flow/eco_fix.tcl``). None of these three checks slew or
capacitance, so nothing in the flow stops a net that the reroute or a swap
takes over the limit. The swaps are also bounded by wall-clock minutes
(``ECO_MAX_MINUTES`` = 20), so where that bound is reached their result
depends on the machine's speed; ``release_s15``'s record gives 55 swaps but
not whether the bound was reached.

Not found
---------

Why the other machines' final layouts read 12 pins over at FF on this net
while ``release_s15`` passed was not found: their databases were not
available here, and ``chk34``'s swaps, register flavours and sign-off had
not run when this record was written. What was seen is a net 33 ps under the
limit at FF, under the repair round's threshold, before a reroute that took
it to 16.2 ps under the limit on the flow's extraction, with no slew check
after it. That the report names no SS item fits the extracted net
reading higher at FF than at SS.
