mutant_94: final weight write refused behind an equalizer read
==============================================================

The whole sign-off of ``route_s9`` (``signoff2_s9``) passed its mutant group
with one control survivor::

    PASS  mutants      2 of 2 items passed, 1604 s
            note: survivor 94 (control): rtl/ceq_weight.v:873: u_weight.wgt_req stuck at 0 in '!wgt_req', in the logic of u_weight.finish

Cause
-----

With ``wgt_req`` held at 0 inside ``!wgt_req``, the term
``(!wgt_req || wgt_gnt)`` of ``finish`` is always true, so the weight engine
finishes a chunk once the final GAIN write is granted, whether or not the
final WGT write has been. The two writes are requested together at step 87
of the chunk's last subcarrier. The equalizer reads WGT one cycle after it
takes a beat and GAIN seven cycles later, so a read of WGT alone in the first
cycle of the requests refuses the weight write and grants the gain write.
``wgt_done`` then comes one cycle early, or two after two reads in a row. The
weight word is still written a cycle later, long before the equalizer
reaches the chunk's last subcarrier, so no output word changes.

The early ``wgt_done`` shows at the ports only when X(c) is waiting at the
ingress for these weights while the equalizer is still reading. That happens
only for X(N-1) of a slot, which follows X(N-2) with no D in between, and
only when the last beat of X(N-2) is taken in the cycle of step 87. X(N-1)
then starts one cycle early, and its output beats move with it. A probe in a
scratch copy of the bench found the refused weight write in runs small,
empty, b2b and framing, but X(N-1) was never waiting at that moment, and
every run had the same port timing with and without the mutant. The README
was right that no data changes, but not that no output can show it.

Test
----

Run ``b2b`` now replays slot 1 (30 PRBs, three chunks) three times after its
four slots. Each pass starts from a core reset, writes the configuration of
slots 0 and 1 again with no AXI4-Lite jitter, arming only slot 1, and
streams 64 cycles after the SLOT write with no gaps or stalls, so every pass
runs the same schedule. The first pass measures when the first output beat
of X(2) is taken. The second holds back the last beat of X(1) until 23
cycles before that time, which puts its weight read in the first cycle of
the final write requests of X(2). X(2) must then leave exactly one cycle
late. The third releases the beat one cycle later, and X(2) must leave on
time, which shows that the delay comes from the refused write and not from
the held beat. The 23 cycles were found with the probe copy, which printed
the requests and grants of the weight engine, over a sweep of 20 to 32. The
committed bench has no reference into the design, so it runs unchanged on
the netlists.

The mutant was applied by hand to a copy of ``rtl/`` in the scratch folder
(``(!1'b0 || wgt_gnt)`` at line 873 of ``ceq_weight.v``) and the bench was
built against it with the sign-off's Verilator command. Run ``b2b`` failed
there and every other run passed::

    first beat of X(N-1) 11111 cycles after the stream start, 11111 with the final weight write refused, 11111 with the read a cycle later
    ERROR 87578.616 ns cycle 96879: X(N-1) 0 cycles late with its final weight write refused, expected 1
    BENCH FAIL 1 errors in b2b

On the real RTL every run passed, and ``b2b`` printed::

    first beat of X(N-1) 11111 cycles after the stream start, 11112 with the final weight write refused, 11111 with the read a cycle later

With the lead set to 22 or to 24 in the probe copy, both checks of ``b2b``
failed on the real RTL (0 cycles late with the write refused, 1 cycle late
with the read a cycle later), so a lead that misses the request cannot pass.

Results
-------

``signoff run signoff/ceq.toml --only bench,mutants -j 3`` on commit ed1808d
drew the same 57 mutants as ``signoff2_s9`` and caught mutant 94 in run
``b2b``::

    PASS  bench        16 of 16 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 1086 s
            note: all: set aside by rule, without proof, and redrawn: 16, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    SIGNOFF PARTIAL ceq (not signed off): 2 passed; not run: lock, design, coverage, gatesim, ...

========================== ================= =================
figure                     ``signoff2_s9``   ``mutant_94``
========================== ================= =================
mutants, all draw          30 of 30          30 of 30
mutants, control draw      19 of 20          20 of 20
survivors                  1 (94)            0
``rtl_simulation_s``       4.766             4.544
run ``b2b`` simulated      47 us             88 us
``bench_chunk_cycles``     3,856             3,856
========================== ================= =================

In two timed loops of the twelve runs on the shared machine, the bench of
main took 5.3 and 4.9 s and this bench 4.6 and 4.0 s. The load of the
machine moves these figures more than the three added passes do.

Not checked
-----------

Only the bench and mutant groups ran, so this is no sign-off. The new passes
have not run on the synthesized or final netlist (gatesim) or under coverage.
Random starting states were tried on the RTL alone, with Verilator's random
initial values and ten seeds, all passing. That build left the assertions
out, because with them most seeds stop at 0 or 1 ns on an assertion of
another unit before reset, with the bench of main as with this one. The check
depends on the exact schedule of the frozen RTL. An RTL change that moves the
final write request of X(2) against the equalizer's reads will fail ``b2b``
until the 23 cycles are measured again.
