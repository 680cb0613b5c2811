Design review
=============

The plan was reviewed twice by reading and arithmetic, against the
requirements. The table keeps every finding that held for the plan, with its
failing case, its severity, the fix now in the design, and the test or run
that covers it. Bench runs are named as in the test plan of the
specification (``+test=NAME``). Every bench run passed in the sign-off of
layout run ``route_s9`` (bench group, 16 of 16 items), and the sign-off's
gate-level group ran each of them on the synthesized and the final netlist
of that run from three random starts and from all ones (24 of 24 items). A
finding whose covering run failed is listed in ``signoff/pending``, and a row
that nothing covers says so. Rows R3 come from the review of the change to
one DMRS beat every fourth cycle, made after the trial placement. Rows DR-15
to DR-19 come from the review of release 1.1, and DR-17 is the only one of
them that touches the arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The throughput figure ran from a chunk's first offered beat to its
       last accepted beat. D(c) and X(c) are never adjacent, so at the real-time
       cadence a correct design read 8,184 cycles against a goal of 5,000.
     - serious
     - ``chunk_cycles`` is the longest steady-state interval between the
       last output beats of X(c) and X(c+1) with the input offered back to
       back. A second, paced phase gives the power window.
     - run ``workload``, ``FIGURE chunk_cycles`` 3,856 against the goal
       ``bench_chunk_cycles`` of 5,000 (sign-off of ``route_s9``, goals
       group passed)
   * - DR-2
     - At power-up the root-gate enables reset to closed, so the gated flops,
       which have synchronous resets, never saw a clock edge in reset and
       ``m_axis_eq_tvalid`` stayed unknown.
     - serious
     - Every root gate is held open while the core reset is asserted and for
       the reset tree's depth after it. The minimum reset length counts this.
     - run ``resets`` (core reset of 32 cycles in mid-slot); the four-state
       Icarus run ``make xcheck`` (``tb/ceq_xcheck.v``), which starts every
       register unknown with no slot scheduled, holds both resets at their
       minimum length and finds no control output unknown afterwards, passed
       on the RTL as a step of ``make signoff`` on ``route_s9``; every bench
       run on the synthesized and final netlists from three random starts
       and from all ones (sign-off gatesim group, ``route_s9``). The
       four-state run on the hand-off netlist of ``route_s9`` (``make xcheck
       NETLIST=...``) also finds no control output unknown after reset (run
       ``xcheck_s9``). ``scan_out`` is not a control output there, since in
       func mode it shows the last data register of each chain, which has
       no reset, and the run reports its 8 unknown bits without failing.
       The four-state step of ``make signoff`` runs on the RTL and then on
       the hand-off netlist. On the RTL the same run also checks every bit
       of ``scan_out`` at 0 from the start of the resets, and ``make ci``
       runs it; with the tie of ``scan_out`` removed from the RTL it failed
       on all 454 sampled cycles (``scan_out`` floating).
   * - DR-3
     - Through a registered reset tree, ``s_axis_re_tready`` and
       ``m_axis_eq_tvalid`` kept their values for several cycles after
       ``rst_n`` fell, so transfers completed while the logic was in reset.
     - serious
     - The registered output of the reset synchronizer drops both handshakes
       and the acceptance of core accesses in the first reset cycle.
     - run ``resets`` (no handshake from the first reset cycle on); the
       four-state run checks that both stream handshakes and the AXI4-Lite
       handshakes are low from the third edge of each reset (``make xcheck``
       in ``make signoff`` on ``route_s9``)
   * - DR-4
     - Chunk c+1's Doppler phasors were written while X(c) was still being
       equalized, so the end symbols of X(c) were rotated by the next chunk's
       ramp.
     - serious
     - The half-angle phasor and the ramp are banked by chunk parity under
       the bank ownership rules.
     - run ``doppler`` (sign change from chunk to chunk, beat by beat,
       including D(0), D(1), X(0))
   * - DR-5
     - USER held one table and refused writes during a slot, leaving about
       220 AXI4-Lite cycles for 768 between full-load slots.
     - serious
     - The user tag travels with the gain, only the estimation units read
       USER, and USER is free once the last D of a slot is accepted, shown in
       STATUS.
     - run ``b2b`` (back-to-back slots, each with a new table)
   * - DR-6
     - With a core near 132 um tall, COV above an EST macro left 0.85 um for
       halos, and the first channel was narrower than COV.
     - serious
     - The EST channel is at least 38 um wide with COV above it, GAIN stands
       flush north above the lane channel, and the arrangement holds for any
       core from 130 um tall.
     - floorplan check, in CI on the legalized global placement and in
       ``make signoff`` on the final database of ``route_s9`` (10 of 10
       items, 73.48 um between the estimate macros, no cell inside a halo)
   * - DR-7
     - With a long output stall at the end of a slot, the gates closed and
       froze the output register with tvalid high.
     - serious
     - Each enable is the slot state or the unit's busy flag; the equalizer
       is busy until its last beat is accepted.
     - run ``backpressure`` (10,000-cycle stall, exact beat count, no
       repeated tag)
   * - DR-8
     - A rank-one covariance at full-scale mantissas lost its diagonal
       loading to saturation, and rounding could hand a negative D to the
       seed table.
     - serious
     - Loading is added in the wide accumulator before the exponent is
       chosen, with a floor of 8 LSB of the stored diagonal mantissa since
       release 1.1 (4 LSB before); the reciprocal clamps arguments of zero or
       less.
     - run ``extremes``, in which the inversion engine's assertion that
       every pivot D is positive holds; the model's floating-point check
       (``model/check_float.py``), 0.015 dB against its 0.25 dB bound in the
       extremes run on commit a157526 (0.275 dB in release 1.0)
   * - DR-9
     - ``s_axil_aclk`` reaches its port after ``clk`` because the SoC divides
       in a flop, so paths between the domains hold-fixed with ideal arrivals
       fail in the SoC.
     - serious
     - The functional SDC gives ``s_axil_aclk`` the divider's delay range as
       source latency; the integration notes bound it.
     - sign-off timing with the 35 to 110 ps range on ``route_s9``, with
       hold at FF +4.1 ps in every mode and setup at SS +15.3 ps, the worst
       inside the inversion engine. The clock check on ``route_s9`` puts the
       mean arrivals of the two trees 14.4 ps apart at SS and 34.5 ps at FF
       against its bound of 37.5 ps. The listing of every endpoint between
       the two clocks (``make report-domains`` on ``route_s9``, record
       Domain and layer reports of route_s9) has 42 endpoints on
       ``s_axil_aclk`` and 190 on ``clk``. Their worst hold at FF is
       +10.8 ps (``u_axil/rdata_q[9]``) and +13.9 ps, and their worst setup
       at SS +107.3 ps (from ``scan_in[3]``) and +223.4 ps.
   * - DR-10
     - One-beat-a-cycle estimation needs about 74 real multipliers, which
       alone exceed the 5,000 um2 of cells first assumed.
     - serious
     - The core is derived from the first synthesis by module.
     - synthesis by module in the specification, section Size and LANES
       (runs ``ci_trial`` and ``place_s3``); 138,908 placed cells in
       ``route_s9``, fill and taps left out, against the planned 55,000,
       which the same section explains
   * - DR-11
     - USER on a gated clock could not be loaded while idle.
     - minor
     - USER and its wrapper are on the ungated branch.
     - run ``idle`` (table loaded and read back with the gates closed, then
       a slot)
   * - DR-12
     - The single-port EST macros see a weight-engine read together with a
       denoiser write or a Doppler read in steady state.
     - minor
     - Fixed priority in each wrapper: denoiser write, then Doppler read,
       then weight-engine read.
     - run ``workload`` (back-to-back phase, where the collisions occur) and
       its outputs against the model. Nothing counts the collisions, because
       the bench sees only the ports.
   * - DR-13
     - The plan routed the estimate writes over EST_A on M5 and M7, which run
       vertically.
     - minor
     - The plan names M6.
     - ``make report-layers`` on ``route_s9`` (record Domain and layer
       reports of route_s9). The write-data and address nets of EST_A and
       EST_B lie over EST_A's interior for 1,006.8 um on M6, 91.2 um on M5
       and none on M7. Another 57.8 um of M5 and 16.1 um of M7 run within
       the 1 um band inside its edges.
   * - DR-14
     - ``cells = 110000`` in the limits admits 165,000 synthesized cells.
     - minor
     - Not adopted: the limit is a ceiling of twice the estimate. The
       55,000-cell target is held by the placed-cell figure and the ``LANES``
       choice.
     - 134,786 synthesized cells, the sign-off size check passed, and
       138,908 placed cells, fill and taps left out (``route_s9``)
   * - R2-1
     - The residual covariance was never scaled to the noise covariance, so
       with taps 0.4, 0.2, 0.1 and s = 100 the gain came out 0.90 in place of
       0.990.
     - serious
     - w = v / (b + s) and gain s / (b + s), where b is the reciprocal of the
       PRB's summed residual noise gain, from a table by window class and
       edge truncation.
     - the model's floating-point check, example run with a mean gain of
       0.9923 against 100/101 +/- 0.005 (float check on commit b36aaf3,
       specification, section Verification); runs ``workload`` and ``small`` against the model
   * - R2-2
     - An asynchronous reset assertion reached port gating and access
       acceptance unsynchronized, so an AXI4-Lite access could be accepted by
       some flops and not by others.
     - serious
     - Each synchronizer output passes through two plain flops, and the port
       gating, access acceptance and reset tree use only that result.
     - run ``resets`` (each reset started in every cycle of a write and a
       read, then an access in the first cycle after it)
   * - R2-3
     - Unscheduled PRBs inside a chunk were equalized with stale weights and
       another user's tag.
     - serious
     - Every subcarrier of a chunk is sent; an unscheduled PRB gets zero
       weights and gain and the tag's unassigned bit.
     - runs ``small`` and ``empty``
   * - R2-4
     - Nothing held a slot's first beat until its user table was complete, so
       late table writes were refused and users estimated with old entries.
     - serious
     - A slot is armed by a write of SLOT after the table is loaded, with room
       for one pending slot; the first beat of a slot waits for it.
     - run ``b2b`` (first beat held until SLOT is written)
   * - R3-1
     - At one DMRS beat every second cycle the flow synthesized 188,051
       cells (run ``ci_trial``), above the ceiling of 165,000 that the
       specification's limits allow.
     - serious
     - DMRS beats at most one every fourth cycle, with the LS estimator,
       denoiser and Doppler unit working one antenna a cycle and the
       covariance unit on four trees. A 10-PRB D(c) then takes 957 cycles and
       a chunk 957 + 2,880 = 3,837 at the input, against the goal of 5,000
       and the real-time period of 5,063.7. The inversion of chunk c + 1
       starts in its symbol B and still has about 4,200 cycles before X(c + 1)
       needs its weights, against 3,200 for its ten PRBs.
     - flow synthesis of run ``place_s3`` (143,726 cells) and of
       ``route_s9`` (134,786 cells, sign-off size check passed); run
       ``workload`` (``FIGURE chunk_cycles`` 3,856, sign-off of
       ``route_s9``)
   * - DR-15
     - With a clone of each root gate at every tap, the local trees differ
       in size by ten times or more (about 130 ``gclk_est`` sinks in EST_B's
       region, about a thousand in a region of the west band), and one
       buffer stage is 38 to 44 ps at SS, nearly all of the 45.2 ps bound.
     - serious
     - Every local tree is padded at its root to the mean insertion of the
       deepest one at SS: one pad each, more pads by each tree's measured
       step, then the count and size of the newest pad that come nearest
       the target (``flow/post_clock.tcl``). Since the trunk's routed wires
       shift the taps (-18.1 to +4.4 ps by tap in ``dev_s12``), the ECO
       stage sizes the pads again on the extraction of the routed wires
       (``flow/eco_clock.tcl``).
     - the clock check at SS and FF and the pairs across local trees of
       ``make report-clock-groups``; on release 1.0's placement, runs cts2
       to cts5 of ``cts_two_part`` (tree means within 403.6 to 418.7 ps at
       SS in cts5); on ``dev_s12``'s routed database, the trial of
       ``cts_s13`` (extracted tree means 398.9 to 423.3 ps, then 398.9 to
       411.5 ps); in ``release_s13``'s ECO stage 384.9 to 414.2 ps, then
       387.5 to 405.1 ps against 396.3 ps, and the clock check on its final
       database 38.2 / -46.2 ps at SS in the skew report (fails by 1.0 ps,
       inside the LS estimator's registers), 38.2 / -35.8 ps over every
       timed pair (``skew_pairs_s14``); in ``release_s14``'s ECO stage
       387.9 to 412.9 ps, then 390.5 to 402.9 ps against 396.7 ps, and the
       clock check on its final database 36.7 / -33.5 ps at SS and
       24.0 / -21.9 ps at FF over every timed pair (pass; single analysis
       20.6 / -21.1 and 16.8 / -13.6 ps)
   * - DR-16
     - As a sink of the tree builder, a 25 fF SRAM clock pin gets a tree of
       its own clocked ahead of its registers, and hung on a leaf it came
       70 ps late (446.1 against 376.1 ps with 108.8 ps of slew in
       ``route_s7``).
     - serious
     - The SRAM pins are cut before the tree is built. Each gets a buffer at
       the pin, fed from above the leaf of its nearest read column register
       in that register's local tree, with the level, size and feed buffer
       that bring the pin nearest the tree's mean, and counts among that
       tree's sinks when the trees are padded. The ECO stage sizes that
       buffer again on the extracted wires.
     - the clock groups report, each SRAM pin against its local tree's
       mean; ``FLW-0925`` lines of the tree stage (cts5: 13.6 ps before to
       16.0 ps after); the ECO stage's ``eco clock`` lines (``cts_s13``'s
       trial on ``dev_s12``: from up to 9.5 ps to within 4.7 ps;
       ``release_s13``: from up to 10.0 ps to within 5.2 ps;
       ``release_s14``: from up to 9.3 ps to within 4.5 ps)
   * - DR-17
     - The 256-bit COV word was taken as full, so a float check miss traced to
       it would have stayed listed. E was the smallest with
       D + L < 2^(E+13), so a diagonal mantissa reached only 8,196 of its 14
       bits, an off-diagonal stayed within 8,192 of its 16 signed bits and
       E[7:5] were always zero.
     - serious
     - E is the smallest with D + L < 16,368 x 2^E and the floor is 8 LSB,
       the same absolute loading, and the off-diagonals count in units of
       2^(E-1), which their 16-bit fields hold. E[7:5] stay zero, as three
       bits cannot widen four diagonals.
     - the model's accuracy table in run record ``float_accuracy``
       (extremes run 0.275 dB before, 0.015 dB after); the float check on
       commit a157526; every bench run against the regenerated vectors
   * - DR-18
     - A release run from a new checkout path was to prove that the layout
       does not depend on the path, but it did: ``clean_s10`` differed from
       ``route_s9`` from track assignment on, and its hold missed by
       0.08 ps where ``route_s9``'s passed.
     - serious
     - The nets of inlined functions carried the checkout's absolute path
       in their names, into the database and the route guides. Synthesis
       now reads the sources by paths relative to the checkout and drops
       source attributes (commit 5a3617d). The names turned out not to
       steer the router, and what made ``route_s9`` differ was not found
       (run ``path_dependence``).
     - run ``path_dependence``: two clones of 5a3617d in different paths
       with empty build folders agree byte for byte through detailed
       routing
   * - DR-19
     - About 1,390 spare gates and flops would be cells that serve no
       function, which the requirements exclude, and a late change needs
       no spares, since it is an ECO script on the frozen database with an
       RTL patch.
     - serious
     - No spare cells in release 1.1.
     - none needed; the flow places no spare cell
