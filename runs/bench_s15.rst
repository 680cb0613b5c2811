Run bench_s15
=============

Testbench runs for the sequence generator's repair (commit 502930c) and for
the bounds that the interface document states, each a Verilator build of
the bench with the sign-off's own command line, in a build folder of its own.

Sequence generator
------------------

The run ``sequence`` (case ``sequence``: the cases ``highroot`` and
``lateuser`` of ``model/gen_vectors.py`` one after the other) against three
sequence generators, with the rest of the RTL of a6272c2:

.. list-table::
   :header-rows: 1

   * - Sequence generator
     - Result
     - First error
   * - release 1.1 (``git show 660c795:rtl/ceq_seqgen.v``)
     - BENCH FAIL, 27,992 of 46,224 beats
     - slot 0, chunk 0, data symbol 0, subcarrier 12 (the q = 30, N\ :sub:`zc` = 23 user)
   * - 502930c with the code index held at 0 where the scan reaches a user
     - BENCH FAIL, 2,871 of 46,224 beats
     - slot 3, chunk 0, data symbol 0, subcarrier 24 (PRB 2, the user reached at its second PRB)
   * - 502930c
     - BENCH PASS
     -

Before the two cases were joined into one run they were run alone on the
same release 1.1 file: ``highroot`` failed on 25,909 of 41,472 beats from
PRB 1 of its first slot and ``lateuser`` on 2,879 of 4,752 beats from PRB 2
of its first slot, in which the beats of PRB 2 read the expected values
times -j. Both passed on 502930c. On a copy of 502930c's sequence generator
with single faults, each of the 56 bit faults on the two remainder steps and
the divisor, and a division started one step short, failed ``highroot``;
four of five faults of the code index failed ``lateuser``, and the fifth, on
the path that skips a user, is overwritten before it is read and cannot be
seen at the ports.

``signoff run signoff/ceq.toml --only lock,design,bench,coverage,mutants`` on
a6272c2 (the RTL of e5b231a): PASS, 5 groups (bench 16 of 16 items; lines
98.77%, 2,817 of 2,852, and branches 96.82%, 1,189 of 1,228; mutants 30 of
30 and 20 of 20 caught). With 14 runs at 622bc8b the design group failed
(``bench/runs: 14 runs (at most 12)``), which is why the cases were joined
and ``empty`` was appended to ``many``.

Interface bounds
----------------

A monitor bound into the bench (not committed) timed each register event
against the port event that it reports, over the twelve runs of 502930c.
Figures are ``clk`` cycles from the port event's edge to the edge at which
the register changed:

.. list-table::
   :header-rows: 1

   * - Event
     - Largest lag
     - Events
   * - ``slot_active`` falls after the slot's last output beat
     - 1 (2 where a core reset ended the slot)
     - 20
   * - ``user_free`` rises after the slot's last DMRS beat is accepted
     - 7
     - 32
   * - ``idle`` rises after the last output beat, orphan or reset
     - 2
     - 37
   * - CHUNKS and SLOTS count after the chunk's last output beat
     - 1 (the monitor also counted the clears of a core reset)
     - 112
   * - an ERR bit is set after the beat that causes it is accepted
     - 7
     - 4

The interface document states these as bounds that follow from the RTL
(section Registers). The register answer time (4 ``s_axil_aclk`` cycles for
a USER read, 2 for a core register) and the pending slot's start (8 ``clk``
cycles from the SLOT write's handshake) were counted from the RTL, not
measured.

Pace at LANES = 3
-----------------

The RTL of 502930c with ``LANES`` = 3 in ``rtl/ceq.v`` (a copy outside the
tree) ran ``+test=workload``: ``FIGURE chunk_cycles 3216``, BENCH PASS. At
``LANES`` = 2 the same run reads 3,856.
