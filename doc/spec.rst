===========================
Caserta-CEQ specification
===========================

Caserta-CEQ estimates the uplink channel of one sector from its SC-FDMA DMRS
symbols and equalizes the data symbols with MMSE-IRC weights. One instance
serves four receive antennas and up to 1,092 PRBs of 30 kHz carriers in each
0.5 ms slot. It is a flat ASAP7 macro, the level and top module ``ceq``,
closed at 1,105.92 MHz at SS (0.63 V, 100 C), and the SoC places three
copies.

The received-element stream brings one subcarrier of four antennas a beat on
a 128-bit AXI4-Stream. A sequence generator and an LS estimator form raw
estimates against the Zadoff-Chu reference, a five-tap delay-domain denoiser
smooths them, and the residual of the smoothing gives each PRB's 4x4 noise
and interference covariance. One LDL^H engine inverts each covariance in a
fixed 320 cycles. The weight engine forms per-subcarrier MMSE-IRC weights
from the Doppler-aligned mean of the two DMRS estimates, and the equalizer
combines the antennas, applies the chunk's Doppler phase ramp per symbol and
sends 16-bit I/Q with a 16-bit gain and a tag on a 64-bit AXI4-Stream. An
AXI4-Lite slave loads the per-slot user table. What is seen at the ports and
registers is specified in the Caserta-CEQ interface document. This
specification defines the arithmetic, the timing inside the block and the
implementation.

Overview and data flow
======================

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Work
   * - AXI4-Lite slave
     - ``ceq_axil``
     - Register and user-table access on ``s_axil_aclk``, one access in
       flight.
   * - Control
     - ``ceq_ctrl``
     - Registers, slot arming and start, chunk tracking, root clock-gate
       enables, reset tree.
   * - Ingress
     - ``ceq_ingress``
     - Input register column, beat counting, DMRS and data routing, framing
       errors.
   * - Sequence generator
     - ``ceq_seqgen``
     - User scan, Zadoff-Chu phase by modular recursion, cyclic shift, sine
       table.
   * - LS estimator
     - ``ceq_ls``
     - Four antennas times the conjugate reference.
   * - Denoiser
     - ``ceq_denoise``
     - Symmetric five-tap filter across subcarriers, per user window class.
   * - Covariance unit
     - ``ceq_cov``
     - Residual covariance per PRB over 24 samples, loading, block floating
       point, PRB information.
   * - Doppler unit
     - ``ceq_doppler``
     - Correlation of symbol B against symbol A, CORDIC angle, half-angle and
       ramp phasors.
   * - Inversion engine
     - ``ceq_inverse``
     - LDL^H and inverse of one PRB in 320 cycles.
   * - Reciprocal
     - ``ceq_recip``
     - Table seed and two Newton steps. One instance in the inversion engine
       and one in the weight engine.
   * - Weight engine
     - ``ceq_weight``
     - Aligned estimate, v = R^-1 h, weights and gain, one subcarrier every
       24 cycles.
   * - Equalizer
     - ``ceq_equalizer``, ``ceq_eq_lane`` x ``LANES``
     - Antenna combining, one resource element every 4 / ``LANES`` cycles,
       Doppler ramp, output column.

A DMRS beat passes from the ingress through the sequence generator and the
LS estimator to the denoiser. The denoiser writes the smoothed estimate to
EST_A (symbol A) or EST_B (symbol B) and hands the LS and smoothed values to
the covariance unit, and in symbol B also to the Doppler unit, which reads
symbol A back from EST_A. The covariance unit writes each PRB's covariance to
COV, where the inversion engine picks it up and writes the inverse back. The
weight engine reads the inverse, both estimates and the half-angle phasor,
and writes WGT and GAIN. A data beat passes from the ingress straight to the
equalizer, which reads WGT, GAIN and the ramp phasor of its symbol.

Chunk schedule and stream order
===============================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - core clock ``clk``
     - 1,105.92 MHz, period 904.22 ps
   * - AXI4-Lite clock ``s_axil_aclk``
     - 552.96 MHz, ``clk`` divided by two, rising edges aligned
   * - core cycles a slot
     - 552,960
   * - beats a full slot
     - 14 x 13,104 = 183,456 (0.332 a cycle)
   * - chunk
     - 10 PRBs, 120 subcarriers, 240 DMRS beats and 1,440 data beats
   * - chunks a full slot
     - 109 of 10 PRBs and one of 2
   * - real-time chunk period
     - 552,960 / 109.2 = 5,063.7 cycles
   * - inversion
     - 320 cycles a PRB, 3,200 a chunk, 349,440 a slot (63%)
   * - equalizer at ``LANES`` = 2
     - 2 cycles a resource element, 2,880 a chunk
   * - DMRS pace
     - one beat every fourth cycle, 957 cycles for a D(c) of 10 PRBs

A slot of *P* PRBs (1 to 1,092) is sent as N = ceil(P/10) chunks. Chunk *c*
has 10 PRBs except the last, which has P - 10(N - 1), and a chunk of *p* PRBs
has 12p subcarriers in each symbol. The input order is D(0), D(1), X(0),
D(2), X(1) and so on to D(N-1), X(N-2), X(N-1), or D(0), X(0) for N = 1. D(c)
is the chunk's DMRS symbol A (slot symbol 2) followed by symbol B (slot
symbol 11). X(c) holds the 12 data symbols, slot symbols 0, 1, 3 to 10, 12
and 13, with data index *s* = 0 to 11. Every symbol is sent in ascending
subcarrier order, ``tlast`` marks the last beat of every symbol and ``tuser``
the first beat of D(0). A slot has 168 P input beats and 144 P output beats.

While X(c) is equalized, D(c+1) is estimated and chunk c+1's covariances are
inverted and turned into weights. Every memory or register set written for
one chunk and read for another is split into two banks by chunk parity. The
steps for one chunk are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Step
     - Unit
     - Runs while
   * - reference and LS estimate
     - sequence generator, LS estimator
     - D(c) is accepted, one DMRS beat every fourth cycle
   * - smoothing
     - denoiser
     - two subcarriers behind the LS output
   * - residual covariance
     - covariance unit
     - symbol A leaves a partial sum a PRB, symbol B completes it
   * - Doppler correlation
     - Doppler unit
     - symbol B, against symbol A read back from EST_A
   * - inversion
     - inversion engine
     - from the first PRB complete in symbol B, 320 cycles a PRB
   * - weights and gains
     - weight engine
     - 12 subcarriers after each inverse, 24 cycles each
   * - equalization
     - equalizer
     - X(c), once the chunk's weights are complete

The throughput goal is a 10-PRB chunk in at most 5,000 cycles in steady
state. The figure ``chunk_cycles`` is the longest interval between the last
output beats of X(c) and X(c+1), over eight steady-state chunks, while the
stream is offered back to back. In steady state the ingress passes D(c+1)
in 957 cycles and then X(c) in 2,880 cycles at the equalizer's pace, so the
input stream sets the pace at about 3,850 cycles a chunk, above the 3,200
cycles of the inversion engine. At ``LANES`` = 3 the input stream takes
about 2,880 cycles a chunk (957 and 1,920), so the inversion engine's 320
cycles a PRB set the pace. The workload run of the testbench on that build
of the RTL of commit 502930c measured a chunk interval of 3,216 cycles for
10 scheduled PRBs.

Number formats and word layouts
===============================

Every sample is a two's complement integer. Real values follow from the
integers by the scale given with each unit. A complex word puts antenna *a*
at [32a+31:32a], with I in the low half.

Input beat
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [32a+15:32a]
     - I of antenna *a* (0 to 3), 16 bits signed
   * - [32a+31:32a+16]
     - Q of antenna *a*, 16 bits signed

Covariance and inverse words
----------------------------

The final covariance word of a PRB holds one shared exponent, the four
diagonal values as unsigned mantissas and the upper triangle as signed real
and imaginary parts. A diagonal mantissa counts in units of 2^E and an
off-diagonal one in units of 2^(E-1), because an off-diagonal value is never
larger than the largest diagonal and so leaves the top bit of its field free.
The inverse word has the same layout with [7:0] holding G in place of E, and
all its mantissas count in units of 2^-G.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [7:0]
     - E, the covariance exponent (R\ :sub:`aa` = mantissa x 2^E,
       R\ :sub:`ab` = mantissa x 2^(E-1)), or G in the inverse word
       (R^-1 = mantissa x 2^-G)
   * - [21:8], [35:22], [49:36], [63:50]
     - diagonal R00, R11, R22, R33, 14 bits unsigned
   * - [79:64], [95:80]
     - re, im of R01, 16 bits signed
   * - [111:96], [127:112]
     - re, im of R02
   * - [143:128], [159:144]
     - re, im of R03
   * - [175:160], [191:176]
     - re, im of R12
   * - [207:192], [223:208]
     - re, im of R13
   * - [239:224], [255:240]
     - re, im of R23

Rab (a < b) is the sum of e_a conj(e_b). Both words are in the units of the
covariance accumulator, in which a residual e is counted in LSB of the
16-bit estimate.

WGT and GAIN words
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Word
     - Bits
     - Field
   * - WGT
     - [32a+15:32a], [32a+31:32a+16]
     - I and Q of the weight W_a, 16 bits signed. The weight is W x 2^-sh.
   * - GAIN
     - [15:0]
     - gain s / (b + s), unsigned Q0.16
   * - GAIN
     - [20:16]
     - weight shift sh, 0 to 31
   * - GAIN
     - [26:21]
     - user index, 0 when unassigned
   * - GAIN
     - [27]
     - unassigned
   * - GAIN
     - [31:28]
     - 0

User table
----------

USER holds two 64-bit words for each of 64 users, word 2u + w for user *u*.
Software writes each word as two 32-bit halves, and the high half commits the
word, as the interface document describes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - [10:0]
     - first PRB of the user
   * - 0
     - [21:11]
     - PRB count n, at least 1
   * - 0
     - [23:22]
     - window class of the denoiser
   * - 0
     - [27:24]
     - cyclic shift cs, 0 to 11
   * - 0
     - [41:28]
     - Zadoff-Chu length N\ :sub:`zc`
   * - 0
     - [55:42]
     - Zadoff-Chu root q
   * - 0
     - [63:56]
     - unused
   * - 1, n <= 2
     - [47:0]
     - base phases, 2 bits a subcarrier, subcarrier i at [2i+1:2i]. Codes 0
       to 3 mean a phase of -3, -1, +1 and +3 times pi/4.
   * - 1, n >= 3
     - [23:0]
     - R\ :sub:`zc` = round(2^28 / (2 N\ :sub:`zc`))

Users 0 to U-1 are scanned in order. The scan holds a current user, and at
the first subcarrier of every PRB it advances while the PRB is at or past
first + n of the current user and a further user exists. With no current
user every PRB is past, so the first PRB advances the scan to user 0 when
U > 0. A PRB belongs to the current user when first <= PRB < first + n, and
is unscheduled otherwise.
Software gives the users sorted and disjoint, and any other table still gives
the result of this rule.

Output beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - I, 16 bits signed, Q2.13 (a unit-power constellation point is 8,192)
   * - [31:16]
     - Q, same format
   * - [47:32]
     - gain s / (b + s), unsigned Q0.16
   * - [53:48]
     - user index, 0 when unassigned
   * - [57:54]
     - data symbol index *s*, 0 to 11
   * - [58]
     - unassigned, the subcarrier belongs to no scheduled user
   * - [63:59]
     - chunk index within the slot, modulo 32

A subcarrier of an unscheduled PRB has zero weights and gain, so its beats
carry I = Q = 0, gain 0, user 0 and the unassigned bit.

Rounding
========

Every rounding in the block is to nearest with ties away from zero, followed
by saturation. With S >= 1,

``rnd(x, S) = (x + 2^(S-1) - (x < 0)) >>> S``

and rnd(x, 0) = x. ``sat(x, N)`` clamps to the signed N-bit range and
``usat(x, N)`` to 0 to 2^N - 1. The model has the same three functions.

Every rounding by a fixed amount goes through ``ceq_round`` (parameters
``IN_W``, ``SHIFT``, ``OUT_W``, ``SIGNED_OUT``), which rounds and then
saturates. A rounding by a variable amount is built in one of three ways,
each of which gives exactly ``rnd(x, S)``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Method
   * - covariance unit, by E
     - four times the value (eight times an off-diagonal value) shifted right
       by E, with the bits shifted out kept as a sticky bit, then
       ``ceq_round`` by two places
   * - weight engine (vn, W, gain), equalizer (by sh)
     - add 2^(S-1), or 2^(S-1) - 1 for a negative value, shift right
       arithmetically, then saturate in the unit
   * - inversion engine, output mantissas
     - shift right by S - 1, add 1 unless the value is negative and the bits
       shifted out are all zero, then shift right by one

Ingress
=======

The ingress runs on the ungated clock. Port data is captured in the input
column (``in_col_*``) with only an enable in front of the flops, and one skid
entry behind it holds a beat that the head could not pass on.
``s_axis_re_tready`` comes from a flop that is high when at most one of the
two entries will be occupied in the next cycle, so a stream offered back to
back is accepted without gaps. At the port the flop is ANDed only with the
registered core reset, which drops ``tready`` in the first reset cycle. No
input pin reaches an output pin.

While no slot runs at the port, the flop is also held low unless a slot has
been started or a beat with ``tuser`` = 0 was refused in the cycle before.
A slot's first beat is therefore held at the port until its slot has
started, and a beat outside a slot is accepted one cycle after it is first
offered and then discarded. A beat accepted while no slot has started is an
orphan whatever its ``tuser``.

The head classifies every beat from its own counters, never from ``tlast``
or ``tuser``. It spends one setup cycle at a slot start and one before every
D or X, in which it loads the PRB count, chunk index and bank. It keeps two
bank bits, one for D and one for X, cleared by reset and never at a slot
start, so a chunk's D and X use the same bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Passed on when
   * - first beat of D(c)
     - ``bank_free`` of the bank, ``d_ready`` and ``d_spacing`` at 0.
       ``chunk_start`` is pulsed.
   * - other D(c) beats
     - ``d_ready`` and ``d_spacing`` at 0
   * - X(c) beats
     - ``wgt_ready`` of the bank and ``x_ready`` of the equalizer
   * - orphan
     - dropped at once

``d_spacing`` is a two-bit counter that is loaded with 3 when a D beat is
passed on and counts down to 0, so DMRS beats are at least four cycles
apart. A D(c) of p PRBs takes 96p - 3 cycles at the head when the sequence
generator does not hold the stream, 957 cycles for 10 PRBs. The estimation
units rely on this spacing. Assertions in the sine table, the LS estimator,
the denoiser and the Doppler unit check it in simulation.
``user_release`` is pulsed with the last
beat of the slot's last D, after which the sequence generator makes no USER
read for that slot.

Framing errors are pulses to the control, which keeps them sticky in ERR.
The beat itself is processed as the count says.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pulse
     - Cause
   * - ``err_tlast``
     - ``tlast`` of a beat differs from the count
   * - ``err_tuser``
     - ``tuser`` set on a beat that did not start a slot
   * - ``err_orphan``
     - beat dropped because no slot ran when it was accepted

Sequence generator
==================

The scan of the user table follows the rule in the section User table. At
``slot_start`` the scan is cleared to no current user and U is taken from
SLOT. The next user is always prefetched through the USER port, two reads of
one word each, and becomes usable once its increment is formed (section
Reference phase). A PRB's DMRS beats take at least 48 cycles, so a sorted,
disjoint table never stalls the stream. The
stream waits only at a slot's first beat until user 0 has arrived, and at a
PRB that needs two advances, which only an unsorted or overlapping table
causes.

A segment is a run of subcarriers of one user inside one chunk. A PRB's
first subcarrier starts a segment when it is the chunk's first PRB, when the
scan advanced at this PRB or when the previous PRB was unscheduled. Its last
subcarrier ends a segment when it is the symbol's last or the next PRB is at
the user's end.

Reference phase
---------------

Subcarrier j of PRB prb has the sequence index n = 12 (prb - first) + j. For
users of three or more PRBs the phase comes from the modular recursion

``p(m+1) = p(m) + d(m),  d(m+1) = d(m) + 2q  (mod 2 Nzc)``

with p(0) = 0 and d(0) = 2q mod 2 N\ :sub:`zc`. For odd N\ :sub:`zc` and
q < N\ :sub:`zc` this equals p = q m (m + 1) mod 2 N\ :sub:`zc` with
m = n mod N\ :sub:`zc`. The increment 2q mod 2 N\ :sub:`zc`, which is also
d(0), is formed once for each user record by a restoring division of q by
N\ :sub:`zc`, two quotient bits a cycle in the seven cycles after word 0
arrives, so the recursion holds for every q from 0 to 16,383 (with
N\ :sub:`zc` = 0, 2q is added unreduced, modulo 2^15). Each step is then one
add and one conditional subtraction on 15-bit values. The recursion starts
when the scan reaches the user and steps once for every subcarrier of that
user. Then

``zc12 = floor(p Rzc / 2^16) mod 4096``

``ph12 = (CS[(cs n) mod 12] - zc12) mod 4096``

with CS[k] = round(4096 k / 12). Users of one or two PRBs take code c of
subcarrier n from word 1, and n counts from 12 when the scan reaches such a
user at its second PRB. Then ph12 = (512 c' + CS[(cs n) mod 12]) mod 4096
with c' = -3, -1, +1, +3 for codes 0 to 3. The reference r = cos + j sin is
the sine table at ph10 = ph12 >> 2.

The scan and recursion state is copied at the first beat of each chunk and
restored at the first beat of symbol B, so symbol B repeats symbol A's
references, and the state after symbol B carries into the next chunk. For
any table other than a sorted, disjoint one with odd N\ :sub:`zc` and
q < N\ :sub:`zc`, the model runs the same recursion, so outputs still match.

Sine table
----------

``ceq_sincos`` holds T[i] = round(32767 sin(2 pi (i + 0.5) / 1024)) for i = 0
to 255 in one table, which is read once a cycle through one register. A
lookup is started by ``start`` with ph10, where qd = ph10[9:8] and
i = ph10[7:0]. T[i] is read in the start cycle and T[255 - i] in the next,
and each value takes its quadrant sign as it leaves the register. cos and sin
are registered three cycles after ``start`` and hold until the next lookup
completes, so lookups must be at least two cycles apart. No output reaches
-32,768. The Doppler unit has its own instance.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - qd
     - cos
     - sin
   * - 0
     - T[255 - i]
     - T[i]
   * - 1
     - -T[i]
     - T[255 - i]
   * - 2
     - -T[255 - i]
     - -T[i]
   * - 3
     - T[i]
     - -T[255 - i]

``d_ready`` is a flop. A beat that is passed on is held in the sequence
generator and ``d_ready`` falls. The beat is resolved against the user scan
in the next cycle, or later while it waits for a user record. In the cycle
after the resolve the recursion state is stepped and p R\ :sub:`zc` is
formed in carry-save form, ph12 takes one more cycle and the sine table
three, so ``g_valid`` comes seven cycles after a beat that is resolved at
once. ``d_ready`` rises again three cycles after the resolve, so resolves
are at least four cycles apart even after a wait. A user record that lands
in the cycle in which a resolve moves the scan is dropped and fetched again.

The input word waits in one of two beat slots, used alternately, from the
cycle it is passed on, and its flags join it in the step cycle. The output
register takes both in the cycle before ``g_valid``. The flags, ``g_cos``
and ``g_sin`` then hold until the next ``g_valid``, and ``g_data`` moves down
by one antenna a cycle, so antenna a is in ``g_data[31:0]`` a cycles after
``g_valid``.

LS estimator
============

Each antenna is multiplied by the conjugate reference:

``hI = sat(rnd(yI cr + yQ ci, 15), 16)``

``hQ = sat(rnd(yQ cr - yI ci, 15), 16)``

Unscheduled subcarriers give 0. Four 16x16 multipliers, one complex
product, serve one antenna a cycle straight from ``g_data[31:0]`` and the
held reference, antenna 0 in the cycle of ``g_valid`` and antennas 1 to 3 in
the three cycles after. The reference is recoded into eight radix-4 Booth
digits. The first stage compresses the Booth rows of each component to two
rows, the second adds them in 33 bits, and the third rounds and saturates.
``l_ls`` shifts by one antenna every cycle, so the four antennas line up on
``l_valid``, six cycles after ``g_valid``, and only in that cycle. The flags
of the beat are taken in its last antenna cycle.

Denoiser
========

The smoothed value of subcarrier k of a segment is

``sm = sat(rnd(c0' h[k] + c1 (h[k-1] + h[k+1]) + c2 (h[k-2] + h[k+2]), 4), 16)``

in which a neighbour outside the segment counts as 0 and its coefficient is
added to c0, giving c0'. The coefficients are sixteenths.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Window class
     - c0
     - c1
     - c2
   * - 0
     - 4
     - 4
     - 2
   * - 1
     - 6
     - 4
     - 1
   * - 2
     - 8
     - 4
     - 0
   * - 3
     - 12
     - 2
     - 0

Because c0 + 2 c1 + 2 c2 = 16 in every class, the edge rule is the same as
replacing each neighbour outside the segment by h[k]. The denoiser computes
``16 h[k] + c1 (x[k-1] + x[k+1] - 2 h[k]) + c2 (x[k-2] + x[k+2] - 2 h[k])``
with that replacement, where every term is a shift and the sum fits 22 bits.
The taps of an antenna, with the edge rule applied, are registered in the
cycle in which they are selected. In the next cycle the sum is formed as six
shifted rows, with c0' split in two, compressed to two rows and added. A
segment is at least 12 subcarriers long, so at most
one side of the window is cut. Unscheduled subcarriers give 0.

LS beats enter a five-entry window that moves only on an LS beat. An output
is started in a cycle without an LS beat and without another output in
progress. It filters the I and Q parts of antenna 0 in its start cycle and
those of antennas 1 to 3 in the three cycles after. The centre entry is
started first. The last two subcarriers of a segment are started from
entries 1 and 0 in idle cycles, so a symbol's end never waits for the next
symbol. An LS beat that arrives under such an early output moves the window
by one entry, and the output follows its entry. Because LS beats are at
least four cycles apart, a centre entry is always started in the cycle after
it arrives and the window moves at most once under an output. Assertions
check both.

``dn_ls`` and ``dn_smoothed`` shift by one antenna every cycle. An output
leaves six cycles after its start on ``dn_valid``, the only cycle in which
both words and the flags are valid, and in the same cycle the smoothed word
is written to EST_A or EST_B at 128 bank + k. Outputs are at least four
cycles apart.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - sine table, ``start`` to cos and sin
     - 3
   * - sequence generator, beat passed on to ``g_valid``, resolved at once
     - 7
   * - LS estimator, ``g_valid`` to ``l_valid``
     - 6
   * - denoiser, start of an entry to ``dn_valid``
     - 6
   * - D beat passed on to its ``dn_valid``, steady D stream
     - 28

Covariance unit
===============

For every antenna component the residual is ``e = sat(ls - sm, 16)``.
Unscheduled subcarriers have ls = sm = 0 and add nothing. Each beat adds 16
real products to the sums of its PRB, exactly:

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Index
     - Sum
     - Width
   * - 0 to 3
     - S\ :sub:`aa` = sum of eI\ :sub:`a`\ :sup:`2` + eQ\ :sub:`a`\ :sup:`2`
     - 36 over one symbol, 37 over the PRB
   * - 4 to 15
     - re and im of S\ :sub:`ab` = sum of e\ :sub:`a` conj(e\ :sub:`b`), for
       (a, b) = 01, 02, 03, 12, 13, 23
     - 36 over one symbol, 37 over the PRB

The real part of S\ :sub:`ab` is eI\ :sub:`a` eI\ :sub:`b` + eQ\ :sub:`a`
eQ\ :sub:`b`, and the imaginary part eQ\ :sub:`a` eI\ :sub:`b` - eI\ :sub:`a`
eQ\ :sub:`b`. Over the 12 samples of one symbol a sum stays within
12 x 2^31, which the 36-bit fields of the partial words hold, and over both
symbols it needs the 37 bits of the accumulators.

Beat schedule
-------------

The unit takes a ``dn_valid`` beat at most once every four cycles, which is
the pace of the DMRS beats at the ingress, and an assertion in the RTL checks
the spacing. Cycles below are counted from the cycle of the beat. The
residual is registered in that cycle and is then turned by one antenna a
cycle, so in phase j (cycle 1 + j, j = 0 to 3) antenna position a holds
antenna (a + j) mod 4. Four trees read fixed positions, and each forms one
sum in every phase.

.. list-table::
   :header-rows: 1
   :widths: 10 30 15 15 15 15

   * - Tree
     - Value
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - 0
     - \|e\ :sub:`0`\|\ :sup:`2`
     - S\ :sub:`00`
     - S\ :sub:`11`
     - S\ :sub:`22`
     - S\ :sub:`33`
   * - 1
     - re e\ :sub:`0` conj(e\ :sub:`1`)
     - re S\ :sub:`01`
     - re S\ :sub:`12`
     - re S\ :sub:`23`
     - re S\ :sub:`03`
   * - 2
     - im e\ :sub:`0` conj(e\ :sub:`1`)
     - im S\ :sub:`01`
     - im S\ :sub:`12`
     - im S\ :sub:`23`
     - im S\ :sub:`03`
   * - 3
     - e\ :sub:`0` conj(e\ :sub:`2`)
     - re S\ :sub:`02`
     - re S\ :sub:`13`
     - im S\ :sub:`02`
     - im S\ :sub:`13`

Positions are indexed after the turn. Tree 0 is a folded squarer of the I
and Q parts. Trees 1 to 3 each form two 16x16 products in radix-4 Booth form,
with position 0 as the recoded operand. A product is negated by inverting
the signs of its Booth digits. This forms the imaginary parts, and it keeps
the orientation of S\ :sub:`ab` where the positions hold the pair in reverse
order (tree 2 in phase 3, tree 3 in phases 2 and 3).

Each tree keeps four 37-bit binary accumulators, one for each phase, and a
sum takes three cycles:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Work
   * - 1 + j
     - partial products and the running sum reduced to two rows by six
       carry-save levels
   * - 2 + j
     - one 37-bit carry-propagate add
   * - 3 + j
     - accumulator write, and on the last beat of a PRB the load of the
       hand-over ring

The running sum is zero on the first beat of a PRB in symbol A and is the
accumulator otherwise. An accumulator written in cycle 3 + j is read again
in cycle 5 + j of the next beat at the earliest, so no bypass is needed.

Partial sums
------------

Symbol A leaves the sums of PRB p in four COV words, one for each phase,
with the sum of tree t at [36t+35:36t] in two's complement and zeros above
bit 143. The words
are written in cycles 7 to 10 after the PRB's last beat.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Phase
     - Address
     - Trees 0 to 3
   * - 0
     - 2p
     - S\ :sub:`00`, re S\ :sub:`01`, im S\ :sub:`01`, re S\ :sub:`02`
   * - 1
     - 2p + 1
     - S\ :sub:`11`, re S\ :sub:`12`, im S\ :sub:`12`, re S\ :sub:`13`
   * - 2
     - 20 + 10 bank + p
     - S\ :sub:`22`, re S\ :sub:`23`, im S\ :sub:`23`, im S\ :sub:`02`
   * - 3
     - 40 + 10 bank + p
     - S\ :sub:`33`, re S\ :sub:`03`, im S\ :sub:`03`, im S\ :sub:`13`

The third and fourth words use the PRB's own covariance and inverse
addresses. Both are free from the start of the chunk until the PRB's final
word is written, because a chunk enters its bank only after the chunk two
before it has left the output, and the inversion engine takes PRB p only
after its final word. The final word and the inverse overwrite them later.

In symbol B the accumulators are preloaded instead of cleared. After the last
beat of a PRB the unit reads the four words of the PRB that comes next in
symbol B, one in each of cycles 1 to 4. Each word returns in cycle 3 + j and
replaces the accumulator write of phase j, while the beat's own sums go only
to the hand-over ring. The last beat of symbol A preloads PRB 0, and the last
beat of PRB p in symbol B preloads PRB p + 1. Nothing is read after the last
beat of a chunk, nor after symbol A of a chunk of one PRB, whose accumulators
already hold the symbol A sums of PRB 0. The unit takes the end of each
symbol from ``dn_last``.

Exponent and loading
--------------------

With the totals S of the PRB and L from the LOAD register (reset 0x000100),
the unit takes D = max S\ :sub:`aa` and the smallest E >= 0 with
D + L < 16,368 x 2^E. The loading term is lam = max(L, 2^(E+3)), never less
than 8 LSB of the stored diagonal mantissa, and it is added to each 37-bit
diagonal total in a 38-bit sum before any rounding. The stored values are

``R_aa = usat(rnd(S_aa + lam, E), 14)``, ``re, im R_ab = sat(rnd(2 x, E), 16)``

and [7:0] holds E. The limit 16,368 stays 16 below 2^14 so that a diagonal
with its loading is below 16,376 x 2^E and its mantissa never reaches the
saturation of its 14-bit field. An off-diagonal value is at most D, so its
mantissa is at most 32,736 and never saturates either, and the loading
survives. S\ :sub:`aa` is at most 24 x 2^31 and L is below 2^24, so E is at
most 22 and is kept in five bits, and [7:5] are zero. The hardware finds E
from the leading one of S\ :sub:`aa` + L at bit p as p - 13, plus one when the
nine bits below it are ones too, and as 0 when p is below 13.

Against the 2^(E+13) limit and 2^(E+2) floor of release 1.0, E is one lower
for almost every PRB, so the absolute loading is the same and every mantissa
has one more bit. The floor doubles only where D + L is below 8,192 or lies
less than 8 x 2^k below 8,192 x 2^k for some k. Rounding moves an eigenvalue of
the stored matrix by at most about 1.6 LSB (0.5 on the diagonal and 0.35 for
each of three complex off-diagonals), so the 8 LSB floor keeps the stored
matrix positive definite for covariances of rank one or two. One interferer
equal on all antennas at full scale, for example, gives E = 22, diagonal
mantissas of 12,296 and off-diagonal mantissas of 24,576, whose smallest
eigenvalue is 8 LSB, or 2^25 as before.

Normalization
-------------

The last beat of a PRB also loads its 16 sums into a ring of 16 registers of
37 bits, and when the load is complete the sum of tree t in phase j stands at
position 4t + j. The ring shifts by one position every cycle and a serial
datapath reads position 0, so the sums pass in the order of trees 0, 1, 2
and 3, after which the diagonals come round again. Odd positions hold the
inverted value, because the ASAP7 flops have only an inverted output and a
plain shift would need an inverter a bit. In symbol B the datapath runs
steps 0 to 22, step k in cycle 7 + k after the PRB's last beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Work
   * - 0 to 3
     - S\ :sub:`aa` + L for a = 0 to 3
   * - 1 to 4
     - leading one of each, E kept as the largest
   * - 5
     - lam = max(L, 2^(E+3))
   * - 4 to 19
     - the twelve off-diagonal sums doubled, then S\ :sub:`aa` + lam
   * - 6 to 21
     - each mantissa written back into the ring at position 13
   * - 22
     - final word written to 20 + 10 bank + p

A value of steps 4 to 19 passes three registers: the add, which doubles an
off-diagonal sum in place of an addend, the doubled value shifted right by E
with a sticky bit, and ``ceq_round`` by two places to a 16-bit signed
mantissa. One adder, one shifter and one rounder serve the whole PRB. A
diagonal takes the low 14 bits of the signed mantissa. This equals
usat(rnd(S\ :sub:`aa` + lam, E), 14) because the loaded diagonal rounds to 0
to 16,376, and an assertion checks that each diagonal mantissa
stays below 2^14. The mantissa of step k replaces its own value, so in step
22 it stands at ring position k - 6 modulo 16, from where it is wired to its
field of the word.

The final word is granted 29 cycles after the PRB's last beat, and
``cov_prb_done`` follows one cycle later. The next PRB's last beat comes at
least 48 cycles later, so the ring, the datapath and the COV requests of two
PRBs never overlap. The requests come from flops and have the first priority
on COV, so each is granted in the cycle it is made. The RTL asserts that a
returning preload word is valid, that the ring is never loaded during the
datapath's steps and that every request is granted.

PRB information
---------------

The unit keeps a register file of two banks of 10 entries, written when the
final word is granted, with one read port for the weight engine and one for
the inversion engine.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Width
     - Meaning
   * - scheduled
     - 1
     - the PRB belongs to a user
   * - user
     - 6
     - user index, 0 when unscheduled
   * - class
     - 2
     - window class, 0 when unscheduled
   * - left
     - 1
     - the PRB's first subcarrier starts a segment
   * - right
     - 1
     - the PRB's last subcarrier ends a segment
   * - b
     - 16
     - B[class][left][right], Q0.16, 0 when unscheduled

The weight engine needs b = 1/G, where G is the noise gain of the PRB's 24
residual samples. With the window weights w = c/16 of the user's class,
subcarrier k contributes g\ :sub:`k` = (1 - w\ :sub:`0`')^2 + the sum of
w\ :sub:`j`\ :sup:`2` over its kept taps, G = 2 times the sum of g\ :sub:`k`
over the 12 subcarriers, and B = round(65536 / G), ties rounded up. A
truncated left edge drops taps k-1 and k-2 of subcarrier 0 and tap k-2 of
subcarrier 1, and a truncated right edge does the same for subcarriers 11
and 10. The table is generated by ``python3 model/ceq/noise_gain.py`` and
typed into ``ceq_cov`` as a case table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Class
     - left 0, right 0
     - one edge truncated
     - both truncated
   * - 0
     - 0x0ED7
     - 0x1020
     - 0x11A8
   * - 1
     - 0x1461
     - 0x15E7
     - 0x17AD
   * - 2
     - 0x1C72
     - 0x1E1E
     - 0x2000
   * - 3
     - 0x71C7
     - 0x7878
     - 0x8000

Every PRB of a chunk gets a final word, an information entry and a
``cov_prb_done`` pulse, in PRB order, whether scheduled or not.
``cov_chunk_done`` follows one cycle after the last one.

Doppler unit
============

During symbol B, each scheduled subcarrier k reads word 128 bank + k of EST_A
and accumulates

``C += sum over a of B_a conj(A_a)``

where A and B are the smoothed estimates of symbols A and B, and in which every component of both words is first rounded to 8 bits,
sat(rnd(x, 8), 8). The products are exact. One antenna adds at most 2^15 to
each part, which its 17-bit sum holds, and each part of C is accumulated in
25 bits, because neither part reaches 2^24 in magnitude for 120
subcarriers.

The read is requested in the cycle of the beat's ``dn_valid``. The denoiser
writes EST_A only with symbol A beats, never in that cycle, so the read is
always granted, and an assertion checks the grant. The rounded B word waits
for the A word, and both then pass one antenna a cycle through two sums of
two radix-4 Booth products of 8 by 8 bits, one for each part of C. Each sum
is registered in carry-save form and added in the next cycle.

Angle
-----

C = 0 gives theta16 = 0. Otherwise a vectoring CORDIC runs on a normalized
copy of C. A normalizing shift takes one cycle and a rotation two, because
the shifted operands and A[i] are registered before they are added:

#. While either part does not fit 24 bits, both are shifted right by one.
   While both fit 23 bits, both are shifted left by one.
#. If x < 0, both parts are negated and the angle z starts at 0x80000, half
   a turn in units of 2^-20 turn, otherwise at 0. z wraps modulo 2^20, one
   turn.
#. For i = 0 to 17 on 27-bit x and y and a 20-bit z: if y >= 0, x += y >> i,
   y -= x >> i, z += A[i], otherwise the opposite, both from the old x and y.
#. theta16 = sat(rnd(z, 4), 16), a signed angle in units of 2^-16 turn.

A[i] = round(atan(2^-i) / 2 pi x 2^20):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - A[i]
     - 0x20000
     - 0x12E40
     - 0x09FB4
     - 0x05111
     - 0x028B1
     - 0x0145D
     - 0x00A2F
     - 0x00518
     - 0x0028C
   * - i
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - A[i]
     - 0x00146
     - 0x000A3
     - 0x00051
     - 0x00029
     - 0x00014
     - 0x0000A
     - 0x00005
     - 0x00003
     - 0x00001

Phasors and ramp
----------------

The half-angle phasor is P = sincos(theta16 >> 1), and the ramp of data
symbol s at slot symbol l(s) is

``ramp(s) = sincos(sat(rnd(-theta16 (2 l - 13) 3641, 16), 16))``

with 3641 = round(65536 / 18). The rounded angle lies within +/-23,667, so
the saturation never acts and the 16-bit result is the angle modulo 65536.
``sincos(a16)`` is the sine table at ph10 = a16 >> 6, and a phasor is stored
as {sin[31:16], cos[15:0]}. The unit computes m = 3641 theta16 once in 28
bits and steps a 32-bit angle from 13m down by 2m a symbol, with one
sine-table lookup every second cycle. Each bank holds 13 phasors, ramp(0) to
ramp(11) and P in entry 12, read combinationally by the weight engine (P) and
the equalizer (ramp).

The unit waits with its result until ``eq_bank_free`` of the bank is set and
only then writes the bank's phasors, so the phasors of chunk c+1 never
overwrite those that X(c-1) still uses.
``dop_done`` pulses one cycle after the last phasor is written. Counted from
the ``dn_valid`` of the last beat of symbol B, it comes 36 cycles later when
symbol B has no scheduled subcarrier, 44 when C = 0 and at most 104
otherwise.

Inversion engine
================

``ceq_inverse`` holds one PRB's covariance at a time. It factors the
Hermitian matrix as R = U^H D U, with U unit upper triangular and D real,
forms the inverse from the factors and writes the inverse word back to COV.
Every scheduled PRB takes exactly 320 cycles, whatever its data. The
datapath is a register file of 18 entries with one read port, two real
multipliers that form a complex product in two passes, one adder with its
normalizer, one shifter and one ``ceq_recip``, driven by a fixed program
indexed by the step counter. The program is decoded from the next step and
registered, which is exact because the step only counts up by one while the
program runs and steps 0 to 2 and 320 hold no entry.

PRB i of the engine's bank is taken once i < ``cov_count``. An unscheduled
PRB costs one cycle, is neither read nor written and still pulses
``inv_prb_done``. A scheduled PRB runs the program.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Event
   * - before 0
     - read request at COV address 20 + 10 bank + i, held until granted
   * - 0
     - read granted
   * - 1
     - ``prb_start``
   * - 2
     - read data loaded into the register file
   * - 3 to 265
     - program
   * - 300
     - write request at COV address 40 + 10 bank + i, held until granted.
       ``inv_prb_done`` pulses in the cycle after the grant.
   * - 320
     - step 0 of the next PRB when one is ready
   * - 321
     - ``prb_done``, 320 cycles after ``prb_start``

A write still refused in step 319 holds the program there, and the 320-cycle
assertion in the engine then fails. The covariance unit uses at most four
COV cycles in twelve, so the 20-cycle write window is ample.

Internal format
---------------

An internal value is complex, with 18-bit real and imaginary mantissas that
share a 10-bit signed exponent e. A result is normalized so that the larger
mantissa needs exactly 18 signed bits, and zero is (0, 0, -512). Each
operation computes ``dst = c +/- a b``, where either factor may be
conjugated. The product is exact in 37 bits, the addend is placed as c 2^19,
the smaller term is shifted right with its sign to the larger exponent
(arithmetically, toward minus infinity), and the terms are added in 38 bits.
The sum is normalized by a shift and then rounded to 18 bits with
saturation, so a rounding that carries out saturates at the same
exponent. A real result has its imaginary part forced to zero. The load
takes the mantissas of the covariance word as they stand, unnormalized, with
e = 0 on the diagonal and e = -1 off it, and a zero field as zero.

Operation latency
-----------------

The read port is shared, so an operation issued in step s reads a in s, b in
s + 1 and c in s + 2, and the next operation can issue in s + 3.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Stage
   * - s
     - read a
   * - s + 1
     - read b
   * - s + 2
     - read c, real products, product exponent
   * - s + 3
     - cross products, real part joined, alignment shifts
   * - s + 4
     - imaginary part joined, real parts aligned
   * - s + 5
     - imaginary parts aligned, real parts added
   * - s + 6
     - imaginary parts added
   * - s + 7
     - significant-bit count, normalizing shift
   * - s + 8
     - rounding, write

A result can be read from step s + 9, so an operation may issue one step
before its b operand is written and two steps before its c operand.

Each real multiplier forms its product as radix-4 Booth rows, compressed to a
sum row and a carry row in the step that names the product. The factors are
registered in the step before, so no pass select stands in front of the
multipliers. The join takes the four rows of both products, each inverted
where its term is subtracted, with the correction of the inversions in a
fifth row, through a carry-save stage and one carry-propagate adder.

As single flops, the flags that steer the read port, the operand registers,
the signs of the join, the file's write port and the pivot select drove 83
to 143 cell inputs each in the synthesized netlist, and in ``route_s9`` the
worst setup path ran from ``c_valid`` through placement buffers into one
33-load net. They are therefore kept in copies, one for each group of loads,
which synthesis keeps apart:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Flag
     - Copies and their loads
   * - ``b_valid``
     - ``b_valid_port`` (read index), ``b_valid_real`` (``b_real``,
       ``b_exponent``, ``b_live``), ``b_valid_imag`` (``b_imag``),
       ``b_valid_first`` and ``b_valid_second`` (the two factors), and
       ``b_valid`` itself for the pipeline
   * - ``c_valid``
     - ``c_valid_port`` (read index), ``c_valid_real`` (``c_real``,
       ``c_exponent``, ``c_live``), ``c_valid_imag`` (``c_imag``), and
       ``c_valid`` itself for the pipeline
   * - ``first_minus``, ``second_minus``
     - the sign of each term for its sum row, and ``first_minus_carry``,
       ``second_minus_carry`` for its carry row
   * - ``fixed_pending``
     - the write index and enables, and ``fixed_pending_data`` for the write
       data
   * - ``fix_entry``
     - the pivot's mantissa select, and ``fix_exponent_entry`` for its
       exponent select

Factorization and inverse
-------------------------

Column j of the factorization is

``D_j = R_jj - sum over k < j of conj(V_kj) U_kj``

``V_ji = R_ji - sum over k < j of conj(V_kj) U_ki``, for i > j

``U_ji = V_ji r_j``, with r_j = 1 / D_j

where V = D U overwrites R. The reciprocal of a pivot is taken as
x = rnd(D_j 2^16) through ``ceq_recip``, whose result rt is refined by one
Newton step in the engine, r_j = rt + rt (1 - D_j rt), because ``ceq_recip``
truncates its argument to 16 bits. When x <= 0 the correction is forced to
zero, so r_j = 2^16 is the reciprocal of the clamped pivot. The inverse
follows row by row from the bottom, with Inv_33 = r_3:

``Inv_jk = - sum over m > j of U_jm Inv_mk``, for k > j

``Inv_jj = r_j - Re(sum over m > j of U_jm conj(Inv_jm))``

where Inv_mk for m > k is conj(Inv_km). Each sum is accumulated one term an
operation. The output exponent is G = E + 15 - 18 - e_top, limited to 0 to
255, with e_top the largest exponent of the four diagonal results, so that
the largest diagonal mantissa lies in [8192, 16383]. Each mantissa becomes
rnd(m 2^(e + G - E)), saturated to 14 bits unsigned on the diagonal and to
16 bits signed elsewhere. Right shifts above 31 are taken as 31 and left
shifts above 20 as 20.

Program
-------

Entries are d0 to d3, e01 to e23, u01 to u23, rt (reciprocal) and t
(correction). A reciprocal step reads the pivot, converts it in the next
step and writes rt 13 cycles later, 15 steps in all. rt is written as
``out_mant``, unnormalized, with e = 1 - ``out_exp``. A conversion reads its
entry, scales it in the next step and writes the saturated field back into
the file in the step after that.

=======  ==========  ====================================================  =====
Step     Unit        Operation                                             Ready
=======  ==========  ====================================================  =====
2        load        d0..d3, e01..e23 := covariance word                   3
3        reciprocal  rt := 1/d0                                            18
17       op          t := 1 - d0 rt (real, 0 if clamped)                   26
25       op          d0 := rt + rt t (real)                                34
33       op          u01 := e01 d0                                         42
36       op          u02 := e02 d0                                         45
39       op          u03 := e03 d0                                         48
42       op          d1 := d1 - conj(e01) u01 (real)                       51
45       op          e12 := e12 - conj(e01) u02                            54
48       op          e13 := e13 - conj(e01) u03                            57
51       reciprocal  rt := 1/d1                                            66
51       op          d2 := d2 - conj(e02) u02 (real)                       60
54       op          e23 := e23 - conj(e02) u03                            63
57       op          d3 := d3 - conj(e03) u03 (real)                       66
65       op          t := 1 - d1 rt (real, 0 if clamped)                   74
73       op          d1 := rt + rt t (real)                                82
81       op          u12 := e12 d1                                         90
84       op          u13 := e13 d1                                         93
89       op          d2 := d2 - conj(e12) u12 (real)                       98
92       op          e23 := e23 - conj(e12) u13                            101
95       op          d3 := d3 - conj(e13) u13 (real)                       104
98       reciprocal  rt := 1/d2                                            113
112      op          t := 1 - d2 rt (real, 0 if clamped)                   121
120      op          d2 := rt + rt t (real)                                129
128      op          u23 := e23 d2                                         137
136      op          d3 := d3 - conj(e23) u23 (real)                       145
145      reciprocal  rt := 1/d3                                            160
159      op          t := 1 - d3 rt (real, 0 if clamped)                   168
167      op          d3 := rt + rt t (real)                                176
175      op          e23 := - u23 d3                                       184
178      op          e13 := - u13 d3                                       187
181      op          e03 := - u03 d3                                       190
184      op          d2 := d2 - u23 conj(e23) (real)                       193
187      op          e13 := e13 - u12 e23                                  196
190      op          e03 := e03 - u02 e23                                  199
193      op          e12 := - u13 conj(e23)                                202
196      op          e02 := - u03 conj(e23)                                205
199      op          e03 := e03 - u01 e13                                  208
202      op          e12 := e12 - u12 d2                                   211
205      op          e02 := e02 - u02 d2                                   214
208      op          d1 := d1 - u13 conj(e13) (real)                       217
211      op          e01 := - u03 conj(e13)                                220
214      op          d0 := d0 - u03 conj(e03) (real)                       223
217      op          d1 := d1 - u12 conj(e12) (real)                       226
220      op          e01 := e01 - u02 conj(e12)                            229
223      op          e02 := e02 - u01 e12                                  232
227      op          e01 := e01 - u01 d1                                   236
231      op          d0 := d0 - u02 conj(e02) (real)                       240
238      op          d0 := d0 - u01 conj(e01) (real)                       247
247      scale       G from the exponents of d0..d3                        248
248-263  convert     d0..d3, then re and im of e01..e23                    266
=======  ==========  ====================================================  =====

The program issues 44 operations, four reciprocals, one scale step and 16
conversions. The read port is busy in 148 of the 320 steps and the
multipliers in 88. The length is set by the dependent chain:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part of the chain
     - Steps
   * - load
     - 3
   * - four pivots, each a reciprocal (15) and two Newton operations whose
       chained operand is read one step after issue (8 each)
     - 124
   * - U entry and update of the next pivot after each of the first three
       pivots (17, 16 and 16)
     - 49
   * - inverse rows, 22 operations from step 175, the last ready in step 247
     - 71
   * - scale
     - 1
   * - 16 conversions and the write of the last
     - 18
   * - inverse word complete
     - 266

Steps 266 to 299 are idle, the write takes at most steps 300 to 319 and the
next PRB starts at step 320. The write step is fixed, so the PRB period stays
320 cycles for any multiplier depth that fits. Each multiplier stage beyond
the two that the timing budget sets adds one step to every operation:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Multiplier stages
     - Operation latency
     - Inverse word complete
     - Margin to step 300
   * - 2 (as built)
     - 9
     - 266
     - 34
   * - 3
     - 10
     - 282
     - 18
   * - 4
     - 11
     - 300
     - 0

Against a float64 inverse of the matrix that the covariance word holds, the
engine's relative Frobenius error stays below 2^-14 kappa, where kappa is the
2-norm condition number of that matrix, in every scheduled PRB of the float
check. The rounding of the covariance word itself moves the inverse 8 to 13
times as far in the median PRB of each run of the float check, and 2 to 220
times over all of them (``python3 model/check_float.py --errors``). The
engine's error does not limit the SINR: with 8 more mantissa bits the
extremes run loses 0.268 dB instead of 0.275 dB on the covariance word of
release 1.0.

Reciprocal
==========

``ceq_recip`` returns ``out_mant`` (Q1.15) and ``out_exp`` with
1/x ~ out_mant 2^-(15 + out_exp), for a 40-bit signed x. Its latency is 13
cycles, and arguments must be at least four cycles apart.

#. x <= 0 is taken as x = 1.
#. e is the position of the leading one of x.
#. m is x shifted so that its leading one is bit 15 (Q1.15), truncated.
#. The seed is y0 = SEED[m[14:9]] in Q1.17, with
   SEED[i] = round(2^32 / (32768 + 512 i + 256)), 130,056 for i = 0 down to
   65,793 for i = 63.
#. Two Newton steps, each err = 2^32 - m y and then
   y = y + floor(y floor(err / 2^9) / 2^23).
#. out_mant = usat(rnd(y2, 2), 16) and out_exp = e.

The argument is registered as it arrives and clamped in the next cycle, so a
user may form it with an adder in the cycle before it is passed. The four
products of the two Newton steps share one 17x18 multiplier, which an
argument uses every second cycle. The multiplier registers its product as the
sum and carry rows of its radix-4 Booth form, and the next cycle adds them.
An argument that would meet the one before it waits a cycle and then skips
the output delay, so the latency does not change. Over every m the result is
within 0.502 LSB of 2^30/m, and with the truncation of x the relative error
of out_mant 2^-(15 + out_exp) x is below 4.6e-5.

Weight engine
=============

The weight engine works through the PRBs of its bank in order. PRB i is
taken once ``inv_count`` of the bank exceeds i and ``dop_ready`` of the bank
is set, and no earlier than the second cycle after the engine moves to it,
because its information entry from the covariance unit is registered on the
way in. An unscheduled PRB gets 12 zero WGT words and 12 GAIN words of
0x0800_0000 and reads neither COV nor the estimates. ``wgt_done`` pulses once
every word of the chunk has been granted.

The MMSE-IRC weight is w = v / (b + s) and the gain s / (b + s), with
v = R^-1 h and s = h^H R^-1 h, where R is the residual covariance summed over
the PRB's 24 samples and b = 1/G. Because E[R] = G Rn, this equals
Rn^-1 h / (1 + h^H Rn^-1 h). h and y are taken as Q15, the inverse as
M 2^-G with M the inverse word's mantissas, and b as B 2^-16.

Subcarrier arithmetic
---------------------

Each step is exact unless it names a rounding.

#. Alignment with P = (c, s): h = sat(rnd(A P + B conj(P), 16), 16) per
   antenna, that is c (A + B) + s (Bq - Aq) for I and
   c (Aq + Bq) + s (Ai - Bi) for Q.
#. v = M h with the full Hermitian M. Each part of v is summed in a 36-bit
   accumulator and stays below 2^33 in magnitude.
#. Block exponent: L is the bit length of the OR of ``|part|`` over the eight
   parts, with ``|x|`` = x for x >= 0 and ~x otherwise, and nv = L - 15. For
   nv > 0, vn = sat(rnd(v, nv), 16), otherwise vn = v 2^-nv.
#. S = max(0, Re(h^H vn)), normalized to Sn = S 2^ls with its top bit at bit
   33 (ls = 0 for S = 0), and esn = nv - G - ls.
#. The b scaling. In the frame ex = max(esn, -38) the reciprocal argument is
   x = (Sn >> (ex - esn)) + B 2^(-16 - ex), where a negative power of two is
   a truncating right shift, and ``ceq_recip`` returns mant and e.
#. Weights: sh_raw = G + e + ex - nv - 15, sh = min(max(sh_raw, 0), 31) and
   u = 15 + sh_raw - sh, capped at 32. W = sat(rnd(vn mant, u), 16) for
   u >= 0, otherwise sat(vn mant 2^-u, 16).
#. Gain: usat(rnd((Sn >> 18) mant, g), 16) with g = e + ex - esn - 19,
   limited to 0 to 32.

Against a floating-point solution from the same inverse word the weights
agree to a relative error of 1.2e-4 and the gain to 2 LSB.

Schedule
--------

The engine holds one complex multiplier, four real 17x17 products, each
registered as the sum and carry rows of its radix-4 Booth form and added in
the next cycle. A subcarrier starts only at position 0 of a free-running
24-cycle frame, and every issue step below is distinct modulo 24, so
consecutive subcarriers overlap without meeting at the multiplier.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Step
     - Multiplier issue
     - Result
   * - 0 to 3
     - alignment, antennas 0 to 3
     - h at steps 4 to 7
   * - 6
     - M00 h0 and M11 h1
     - accumulators loaded at step 9
   * - 7 to 9
     - row 0, M01 h1, M02 h2, M03 h3
     - row 0 at step 13
   * - 10 to 12
     - row 1, M10 h0, M12 h2, M13 h3
     - row 1 at step 16
   * - 13
     - M22 h2 and M33 h3
     - accumulators loaded at step 16
   * - 14 to 16
     - row 2, M20 h0, M21 h1, M23 h3
     - row 2 at step 20
   * - 17 to 19
     - row 3, M30 h0, M31 h1, M32 h2
     - row 3 at step 23
   * - 24 to 34
     -
     - block exponent, normalization one part a step
   * - 44, 45
     - S, antennas 0 and 1, then 2 and 3
     - S at step 50
   * - 51 to 54
     -
     - Sn, esn, frame, x, reciprocal started
   * - 67
     -
     - reciprocal result, sh and shifts
   * - 70, 71, 77
     - W of antennas 2 and 3, gain, W of antennas 0 and 1
     - rounded one part a step to step 86
   * - 87
     -
     - WGT and GAIN write requests

A PRB takes 12 frames, 288 cycles against the 320-cycle inversion pace, a
margin of 10%. With inverses every 320 cycles and no refusal, ``wgt_done``
follows the last PRB's ``inv_count`` increment by 353 to 376 cycles. A
subcarrier starts at a frame only with its inverse and both estimate words in
hand, so a late read costs a whole frame.

Equalizer
=========

The equalizer contains ``LANES`` copies of ``ceq_eq_lane``. Resource element
i of a symbol goes to lane i mod ``LANES``, and since every symbol of a
chunk has 12p elements, one round-robin pointer from lane 0 gives this
assignment. ``x_ready`` is high when the next lane has been free for 4
cycles and fewer than 5 ``LANES`` + 1 beats are in the unit.

A lane runs one complex MAC a cycle over the four antennas,
acc = sum over a of conj(W_a) Y_a, with three products
(re = yi (wi - wq) + wq (yi + yq), im = yi (wi - wq) + wi (yq - yi)). The sum
is kept in carry-save form in 36 bits, which hold it exactly because it
is at most 2^33 in magnitude, and resolved one cycle after the last antenna.
Each product leaves its multiplier as the sum and carry rows of its radix-4
Booth form, which enter the carry-save sum directly.
Then, with ramp(s) = (c, s) in Q15,

``X = sat(rnd(acc, sh), 18)`` per part (sh = 0 gives sat(acc, 18))

``I = sat(rnd(Xi c - Xq s, 17), 16)``, ``Q = sat(rnd(Xi s + Xq c, 17), 16)``

The output is Q2.13, which leaves headroom for 16QAM corners with noise and
Doppler. The ramp product also uses three multiplies, each registered as
Booth sum and carry rows and added in the next cycle. The ramp phasor is read
from the Doppler unit a cycle before the rounding by sh ends and is
registered, because the phasor banks are read through a wide multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle after acceptance
     - Work
   * - 1
     - WGT read at 128 bank + k
   * - 3
     - lane start
   * - 4 to 10
     - antennas through the lane, partial products, carry-save sum, final add
   * - 8
     - GAIN read for the same beat
   * - 11, 12
     - rounding by sh, ramp(s) read in 11 and registered
   * - 13 to 17
     - ramp product, rounding into the output FIFO
   * - 18
     - FIFO to the output column ``out_col_*``
   * - 19
     - ``m_axis_eq_tvalid`` at the earliest

The output FIFO holds 5 ``LANES`` beats and the output column one more. An
accepted beat already owns a place in them, so a stalled output only stops
``x_ready`` and never a lane. With ``m_axis_eq_tready`` high the unit takes a
beat every 4 / ``LANES`` cycles. ``eq_chunk_done`` pulses in the cycle after
a chunk's last beat is accepted, and ``eq_busy`` is high while any accepted
beat is still inside.

Memories, banks and priorities
==============================

Every macro has a single port and stands behind a wrapper ``ceq_sram_*``,
with the macro instance named ``u_macro``. A requester drives ``req``,
``we``, address and data from flops. The grant is combinational, with fixed
priority, in the same cycle. The macro registers read data at the edge that
ends the granted cycle and the wrapper captures it in its read column
``rd_col`` at the next, so ``rvalid`` comes two cycles after the grant. A
refused request is repeated by its unit, so the priority decides the order
and never the data. The behavioural models write the addressed word exactly
and hold ``rd_out`` while the macro is idle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 14 32

   * - Memory
     - Macro
     - Contents and addresses
     - Clock
     - Requesters, first priority first
   * - EST_A
     - fakeram_256x128
     - smoothed symbol A, 128 bank + k
     - ``gclk_est``
     - denoiser write, Doppler read, weight read
   * - EST_B
     - fakeram_256x128
     - smoothed symbol B, 128 bank + k
     - ``gclk_est``
     - denoiser write, weight read
   * - WGT
     - fakeram_256x128
     - weights, 128 bank + k
     - ``gclk_eq``
     - equalizer read, weight write
   * - GAIN
     - fakeram7_256x32
     - GAIN words, 128 bank + k
     - ``gclk_eq``
     - equalizer read, weight write
   * - COV
     - fakeram7_64x256
     - partials 0 to 19, covariances 20 + 10 bank + p, inverses
       40 + 10 bank + p; in symbol A the last two also hold a PRB's third
       and fourth partial words until its final word is written
     - ``gclk_inv``
     - covariance unit, inversion engine, weight read
   * - USER
     - fakeram7_128x64
     - user words 2u + w
     - ``clk``
     - AXI4-Lite access, sequence generator read

In steady state the weight engine reads one EST bank while the denoiser
writes and the Doppler unit reads the other, and the weight read waits. The
denoiser never writes EST_A in symbol B, so the Doppler read is never
refused. The covariance unit is never delayed on COV. On WGT and GAIN the
equalizer reads in at most three cycles of four, so a weight write is
granted within four cycles.

Chunk tracking
--------------

Every unit keeps its own bank bit, cleared by reset and toggled by its
chunk-done pulse. ``ceq_ctrl`` keeps a copy of each and applies the units'
bankless pulses to it.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - State of bank b
     - Set by
     - Cleared by
   * - ``bank_free``
     - ``eq_chunk_done`` (reset 1)
     - ``chunk_start`` into b
   * - ``desc_prbs``, ``desc_chunk``, last flag
     - ``chunk_start`` into b
     - the next ``chunk_start`` into b
   * - ``cov_count``
     - ``cov_prb_done``, one a PRB
     - ``inv_chunk_done``
   * - ``inv_count``
     - ``inv_prb_done``, one a PRB
     - ``wgt_done``
   * - ``dop_ready``
     - ``dop_done``
     - ``wgt_done``
   * - ``wgt_ready``
     - ``wgt_done``
     - ``eq_chunk_done``
   * - ``eq_bank_free``
     - ``eq_chunk_done`` (reset 1)
     - ``wgt_done``

Chunk c enters a bank only after the output has taken the last beat of chunk
c - 2. Each count is cleared by the unit that consumes it when that unit
finishes the chunk, so a unit that moves to its other bank while that bank's
previous chunk is still at the output never finds stale counts.

Clocking and resets
===================

``s_axil_aclk`` is ``clk`` divided by two in the SoC, rising edges aligned,
so every path between the domains is an ordinary timed path with no
synchronizer, designed for one ``clk`` period. The SoC's divider makes
``s_axil_aclk`` arrive 35 to 50 ps after ``clk`` at FF, about 75 to 110 ps
at SS, and the functional constraints give it a source latency of 35 to 110
ps. Hold between the domains is checked against the early bound and setup
against the late one.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Mode
     - ``clk``
     - ``s_axil_aclk``
     - ``scan_mode``
     - ``scan_en``
   * - func
     - 904.22 ps
     - 1,808.44 ps
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
   * - capture
     - 10 ns
     - 10 ns
     - 1
     - 0

Root clock gating
-----------------

The core clock has one ungated branch and four root gates, each a
``ceq_clock_gate`` around ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_mode``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Branch
     - Gate
     - Loads
   * - ``clk``
     - none
     - ``ceq_ctrl``, ``ceq_ingress``, USER, the gate-enable flops, the core
       reset synchronizer
   * - ``gclk_est``
     - ``u_gate_est``
     - sequence generator, LS estimator, denoiser, covariance unit, Doppler
       unit, EST_A, EST_B
   * - ``gclk_inv``
     - ``u_gate_inv``
     - inversion engine with its reciprocal, COV
   * - ``gclk_wgt``
     - ``u_gate_wgt``
     - weight engine with its reciprocal
   * - ``gclk_eq``
     - ``u_gate_eq``
     - equalizer, lanes, WGT, GAIN

Each enable is a flop in ``ceq_ctrl`` on a leaf of the ungated clock tree.
The gating check then has one cycle plus the gate's clock arrival less the
leaf's, about 450 ps at SS (run ``cts_s5``). An enable flop clocked at the
gate's own clock net, as first planned, left its data path from the units'
busy flags 250 ps of the cycle short (-93 ps in ``cts_s5``). The enable is

``reset hold | slot pending | slot active | unit busy``

with the busy flag of the ingress for ``gclk_est`` and of the inversion
engine, the weight engine and the equalizer for the others. A slot is active
from its start until its last output beat has been taken, and the equalizer
stays busy until then, so a stalled output at the end of a slot keeps its
clock. The gates open when SLOT is written, before the slot's first beat can
be accepted. USER is on the ungated branch so that the table can be loaded
with the gates closed. With no slot pending or active and every unit idle,
only the ungated branch, the AXI4-Lite slave and the clock tree above the
gates toggle.

Clock tree
----------

The ``clk`` tree is built in two parts. A trunk of buffers runs from the
port on the north edge to 16 taps, one at the centre of each region of a
4 x 4 grid over the core, moved off the macros where a centre lies on one.
The trunk splits into quadrants at each level, with a BUFx24 at the core's
centre, a BUFx16f at the centre of each quadrant's taps and a BUFx12 at
each tap, fed by two BUFx12 at the port and half-way to the centre, so
every tap lies at the same depth. Each domain, the ungated registers and the
four root gates, gets a local tree in every region where it has sinks. A local tree's root at the tap is a clone of the root
gate, which shares the gate's enable and test enable, or a BUFx12 for the
ungated registers. The tree builder builds each local tree from its region's
sinks alone, with BUFx12 only, and leaves the trunk untouched. With BUFx8 in
its list it gave one level of the larger trees BUFx8 branch buffers whose
delay followed their load (run ``cts_s13``).

The local trees range from a few dozen sinks to over a thousand, so they are
padded to one insertion delay at the slow corner. Every tree gets a BUFx4 at
its root's output, the deepest tree then sets the target, and the others get
further BUFx4 pads by the step that each measures. Last, each tree takes the
count (one pad less, the same or one more) and the size of its newest pad,
from BUFx2 to BUFx8, that bring its mean insertion nearest the target.

The SRAM clock pins are cut before the tree is built, because the tree
builder would give the SRAMs a tree of their own, clocked ahead of their
registers. After the tree, each SRAM clock pin gets a buffer of its own at
the pin, fed from the input of the leaf buffer that clocks the nearest
register of its read column or from the net above it, directly or through a
BUFx2 or BUFx4 beside it, with the size from BUFx6f to BUFx24 that brings the
pin nearest the mean of that local tree. A
register that the tree builder hung on a branch net moves to the nearest
leaf of its own local tree, and so does a register more than 20 um from its
leaf when another leaf of its tree is at least 10 um nearer. The ``s_axil_aclk`` tree is delayed at its root
until its mean arrival, with the middle of the divider's range, equals that
of ``clk``.

The test-enable net of the root gates and their clones reaches all 16 taps,
and the constraints hold ``scan_mode`` at 0, which hides the net from every
repair; after the tree is built, its slew and capacitance are repaired with
that case analysis lifted (run ``cts_s13``).

The pads are set on placement estimates, and the trunk's routed wires move
the taps apart (in ``dev_s12`` the local trees' means moved by -18.1 to
+4.4 ps from the tree stage to the extraction, by tap). The ECO stage
therefore sizes the pads again on the extraction of the routed wires,
before its repairs: each local tree takes the sizes of its newest pad and of
its other pads, from BUFx2 to BUFx12, that bring its mean at the slow corner
nearest one target, and each SRAM pin's buffer the
size from BUFx6f to BUFx24 that brings the pin nearest its tree's mean.
Since a pad drives one small load, a larger size is the slower, and a tree
that is early with its largest pads can come no later; the target is the
time nearest the mean of all sinks among those that bring the farthest
tree nearest. Only sizes change there, so the clock nets keep their
extracted wires until the stage routes every net again.

The tree is held to a skew of 45.2 ps, which is 5% of the ``clk`` period
(0.05 x 904.22 ps). The bound applies between the launching and capturing
registers of every timed path in both domains, and between each register on
a port path and the mean arrival of those registers. The second use is the
sign-off limit for ASAP7 blocks. The port budgets count from the registers'
mean clock arrival, so a port register that is clocked 45.2 ps from the mean
takes that much from its port's budget. The same share of the cycle is
allowed for the skew between registers, so that the setup repair after the
tree recovers at most 45.2 ps on a path that met timing with ideal clocks
and the 27 ps setup uncertainty, and a hold path needs at most 45.2 ps of
delay beyond its 8 ps uncertainty and the flow's 10 ps margin. The skew is
measured with the derates, the uncertainty and the source latency range
removed, so that only the tree is measured, at SS and at FF. The timer's
early and late latencies still differ by about 3%, since it loads nets with
the Liberty pins' smaller and larger capacitance. The skew of a register
pair is the one that the timer's own setup or hold check sees: the check
sets every timing arc outside the clock network (clock to output, logic and
data wires) and every setup and hold time to 0, so that a hold path's slack
is its launch latency less its capture latency, with the common path
credited as the hold check credits it, and a setup path's slack is the
period less that difference. The worst slack of each check over the
register pairs of a clock is then the worst pair of every timed pair, not a
search's pick. The bound is judged on those figures, in the on-chip
variation analysis (setup takes the launch late and the capture early, hold
the reverse) and in the single analysis (setup takes both late, hold both
early), and holds for both. The timer's skew report is printed beside
them: its search does not cover every pair, and for hold it counts the
common path's credit against the pair (run ``skew_pairs_s14``).

Slot start and enable tree
--------------------------

A SLOT write that passes its checks sets ``slot_pending``. The ingress raises
``slot_request`` when a beat with ``tuser`` = 1 waits at the input and every
beat of the previous slot has been accepted. The slot starts in the cycle in
which both are high, and the start pulse passes a tree of three register
levels, the third having one flop for each leaf (``slot_start_ingress``,
``slot_start_seqgen``). The ingress accepts the first beat only after its
pulse, so the input stays stalled until the tree has settled. A start lock
holds off another start until ``slot_request`` has fallen and the tree is
empty. Only the ingress and the sequence generator take the start. Every
later unit is driven by the beats themselves, which carry bank, symbol and
index.

One slot can be pending while another runs, and at most two are active, the
tail of one at the output and the head of the next at the input. USER is in
use from the accepted SLOT write until ``user_release``, which leaves X(N-2)
and X(N-1), more than 5,000 cycles, for the next table.

Resets
------

Each reset enters a ``ceq_reset_sync`` of its own domain, two flops with an
asynchronous clear and synchronous release followed by two plain flops, so
no asynchronous clear reaches the logic. The output rises at the second clock
edge after the input falls and falls at the fourth edge after it rises.
Every other flop has a synchronous reset, because ASAP7 has no scan flop
with an asynchronous one.

The core reset drops ``s_axis_re_tready``, ``m_axis_eq_tvalid`` and the
acceptance of core-space accesses directly in its first cycle. ``ceq_ctrl``
passes it through a registered tree of two levels (``reset_level1``, then one
flop for each group of units) to the units. The root gates are held open
from the core reset until four cycles after it ends, so every gated flop
sees clock edges while its reset is high, both at power-up and in mid-slot.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Effect
     - Core reset (``rst_n``)
     - Slave reset (``s_axil_aresetn``)
   * - minimum length
     - 32 ``clk`` cycles
     - 16 ``s_axil_aclk`` cycles
   * - ports
     - stream handshakes low, core-space accesses refused, ID and AXSTAT
       served
     - AXI4-Lite handshakes low
   * - registers, slot pending, slots active, counters, ERR, staging
     - reset values
     - kept
   * - chunk banks and units
     - cleared, beats in flight lost
     - kept
   * - user table
     - kept
     - kept
   * - outstanding access
     - answered SLVERR or served after the reset
     - dropped without a response

The longest need of the core reset, counted in ``clk`` edges from the fall of
``rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Edge
   * - synchronizer and the two plain flops
     - 2
     - 2
   * - gate-enable flop takes the reset hold
     - 1
     - 3
   * - gate latch opens, first forced gated edge
     - 1
     - 4
   * - reset tree, second level high
     - 0
     - 4
   * - gated units take their synchronous reset
     - 1
     - 5
   * - slave samples the core reset and withdraws its request
     - 2
     - 7

Every pipeline, FIFO and state machine clears in one edge of its reset, so 7
edges clear the core from any state, well inside the 32-cycle minimum. For
the slave reset, the synchronizer output rises at the second
``s_axil_aclk`` edge and the slave takes its reset at the third, dropping
``core_req``. The core finishes a USER access it had begun (at most four
``clk`` cycles, two ``s_axil_aclk`` cycles) and withdraws ``core_ack`` within
three more, 8 ``s_axil_aclk`` cycles in all against a minimum of 16.

Scan
====

After floorplanning every ``DFFHQNx*`` is swapped for the ``SDFHx*`` of the
same drive and threshold flavour, and the scan enable of every swapped flop
is on ``scan_en``. Synthesis may not use ``DFFHQx4``, which has no scan
twin. The chains are stitched into eight, from ``scan_in[k]`` to
``scan_out[k]``, and shift at 100 MHz. Until they are stitched, each scan
input is tied to its own flop's output and ``scan_out`` stays low. The flops
of the two reset synchronizers keep their asynchronous clear and stay off the
chains. In both test modes ``scan_mode`` opens every root gate. ``scan_en``
switches between shift and capture in every pattern, so the capture
constraints leave it free: its path from the port to every SE pin is timed
for setup and hold at SS and FF against the 10 ns tester clock with the
2,000 ps input budget, and the shift and functional paths are both timed in
that mode.

Floorplan
=========

The core is a rectangle 1.25 times as wide as it is tall, sized at RTL freeze
for a starting utilization of 53% and fixed from then on, so that a new
synthesis cannot move it. Its area is the synthesized standard-cell area of
the frozen RTL plus the macro area (6,481.8 um\ :sup:`2`), divided by 0.53.
The height is rounded up to a whole row (0.27 um), the width to a whole site
(0.054 um), and the die adds a margin of 2.16 um on each side, the least
common multiple of the row height and the M4 pitch (0.048 um), so macros
flush with the south edge have their pins on tracks. The flow settings give
the die and core as ``DIE_AREA`` and ``CORE_AREA``, and the floorplan check
holds the utilization at start to 53% within one point.

The core must be at least 134.8 um tall, the estimate macros (84 um) flush
south plus COV (46.8 um) flush north plus a 2 um halo on each.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Quantity
     - Value
     - Derivation
   * - standard cells
     - 17,523.2 um\ :sup:`2`
     - synthesis of the frozen RTL (run ``place_s7``)
   * - macros
     - 6,481.8 um\ :sup:`2`
     - 3 x 16.72 x 84 + 33.25 x 46.8 + 8.36 x 42 + 16.72 x 21.6
   * - core
     - 238.302 x 190.620 um
     - (17,523.2 + 6,481.8) / 0.53 = 45,292.5 um\ :sup:`2` at 1.25:1, 706 rows of 4,413 sites
   * - utilization
     - 52.85%
     - after rounding to rows and sites
   * - die
     - 242.622 x 194.940 um
     - core plus 2.16 um on each side, 47,296.7 um\ :sup:`2`

Macros and bands
----------------

Data flows from west to east. The west band holds the ingress, sequence
generator, LS estimator, denoiser, covariance unit and the control beside
USER. EST_A and EST_B stand flush south with their pin edges facing across
the estimate channel, which holds the weight engine, the Doppler unit, the
inversion engine and both read columns. WGT stands back to back with EST_B,
and the lane channel east of it holds the equalizer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Macro
     - Master
     - Orient
     - Edge
     - Position
   * - EST_A
     - fakeram_256x128
     - MY
     - south
     - pins east, west side of the estimate channel
   * - EST_B
     - fakeram_256x128
     - R0
     - south
     - pins west, facing EST_A
   * - WGT
     - fakeram_256x128
     - MY
     - south
     - back to back with EST_B, pins east into the lane channel
   * - COV
     - fakeram7_64x256
     - MY
     - north
     - centred over the estimate channel, pins east to the inversion engine
   * - GAIN
     - fakeram7_256x32
     - MY
     - north
     - pin edge at the middle of the lane channel
   * - USER
     - fakeram7_128x64
     - MY
     - north
     - north-west corner, pins east to the control

Macro pins and supply pins are on M4 on one edge, so macros are only
mirrored about the vertical axis, never rotated. Each band is as wide as its
logic needs at the block's average density d:

``w_band = A_units / (d H) + A_macro / H``, ``d = A_cells / (W H - A_macros)``

The estimate channel takes what remains. It must be at least 38 um, COV's
33.25 um with its halos, so that COV never stands above an estimate macro. A
narrower channel takes the difference from the west band and the lane
channel in proportion to their widths. A gap between facing macros, or
between a macro and the core edge, is either closed (under 0.1 um) or at
least 14 um, because a shorter row gets no tap cell. Rows end 2 um from every
macro, which is also the placement and power-grid halo.

The bands below were measured on the final database of run ``route_s9``,
whose core is the frozen one of the flow settings (x from 2.160 to 240.462
um, y from 2.160 to 192.780 um). The macro outlines are those that
``make report-layers`` prints. The band widths follow the unit areas of each
synthesis, so the macros of ``route_s9`` stand 0.206 to 0.412 um west of
their places in ``route_s8``.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - Band
     - x (um)
     - Width (um)
     - Bounded by
   * - west band
     - 2.160 to 73.389
     - 71.229
     - core west edge, EST_A
   * - EST_A
     - 73.389 to 90.109
     - 16.720
     -
   * - estimate channel
     - 90.109 to 163.588
     - 73.479
     - pin edges of EST_A and EST_B
   * - EST_B and WGT
     - 163.588 to 197.028
     - 33.440
     - abutted
   * - lane channel
     - 197.028 to 240.462
     - 43.434
     - pin edge of WGT, core east edge

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 40

   * - Macro
     - x (um)
     - y (um)
     - Clearance in ``route_s9``
   * - EST_A
     - 73.389 to 90.109
     - 2.160 to 86.160
     - flush south
   * - EST_B
     - 163.588 to 180.308
     - 2.160 to 86.160
     - flush south
   * - WGT
     - 180.308 to 197.028
     - 2.160 to 86.160
     - flush south, abutted with EST_B
   * - COV
     - 110.224 to 143.474
     - 145.968 to 192.768
     - centred over the estimate channel, 20.115 um from EST_A and
       20.114 um from EST_B across and 59.808 um above them
   * - GAIN
     - 210.385 to 218.745
     - 150.768 to 192.768
     - pin edge at the middle of the lane channel, 21.717 um from the core
       east edge
   * - USER
     - 2.160 to 18.880
     - 171.168 to 192.768
     - flush west and north

The north macros stand 0.012 um below the core's top edge, because their
origins lie on the M4 track grid. That gap counts as closed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Ports
     - Edge
     - Layer
     - Segment
   * - ``s_axis_re_*``
     - west
     - M4
     - from 4 um above the lower edge to 4 um below USER
   * - ``m_axis_eq_*``
     - east
     - M4
     - the whole edge less 4 um at each end
   * - ``s_axil_*``
     - north
     - M5
     - from 4 um east of USER to 4 um west of COV
   * - ``clk``, ``rst_n``
     - north
     - M5
     - midway between COV and GAIN
   * - ``scan_*``
     - south
     - M5
     - from 4 um east of the west edge to 4 um west of EST_A

Register columns
----------------

Before global placement the datapath registers are placed in bit-ordered
columns and fixed. Each ``rd_col`` of EST_A, EST_B and WGT is one column 2 um
from its macro's pin edge, bit i in the row of the macro's ``rd_out[i]``. The
weight engine's ``wcol_*`` registers stand in the estimate channel east of
EST_A's read column, and each lane's ``lane_*`` registers in the lane
channel east of WGT's read column. Columns are three flop widths apart.
After the final ECO every column register must lie within 2 um of its site.

Power grid and routing
----------------------

Signals are routed on M2 to M7, within the specification's M1 to M7. The
supply grid has one net each for ``VDD`` and ``VSS``. Its layers are as
follows, each a VDD and VSS pair at the pitch given.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 16 14 26

   * - Layer
     - Direction
     - Width (um)
     - Pair spacing (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - straps, also over the macros to their M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 21.6
     - joins M6 to M8, which both run horizontally
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 21.6
     - top mesh and supply pins
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 21.6
     - top mesh and supply pins

Vias join M1 to M2, M2 to M5 and each strap layer to the next. Above M6 their
cuts are spread to a pitch of 0.078 um (V6) and 0.114 um (V7, V8), because
the default cut arrays break the cut spacing rules there. The straps from M5
up also run over the macros, whose obstructions end at M4, and the M5 straps
meet the macros' M4 supply pins.

The grid is sized for a static drop of 3% per rail (21 mV at 0.70 V) with
2.5 mW for each 256x128 macro and 1.5 mW for each smaller one, 12 mW in all.
The sign-off's static IR check of run ``route_s9`` passed, 2 of 2 items,
one for each supply net. It fed each net over its 11 pin shapes on M9 as
ideal sources, at the workload's power at TT (103.0 mW), and measured a drop
of 1.68% (11.74 mV) on VDD and 1.27% (8.86 mV) on VSS. The drop is an
estimate, because the SRAM power in it rests on the macros' typical Liberty
and the 12 mW assumed above. In the SoC this drop adds to that of the SoC
grid up to the block's pins, which leaves 1.32% on VDD to the SoC.

Idle power
----------

The idle limit compares two standard-cell figures at TT with extracted
parasitics. Both include the clock tree and leave out the SRAM macros. The
full-load figure is the sign-off's power of the workload run less its macro
and pad power. Its activity comes from a simulation of the final netlist that
gives every pin its toggle rate, averaged over the whole run, in which units
0 to 12 arrive back to back, faster than the 400 MHz pace. The idle figure is
taken over the first quiet interval of the idle run, while the user table is
written and read back with no slot pending and the root gates closed. There
the RTL testbench gives the activity of the registers, the clock gates, the
macro outputs and the inputs, and the timer propagates it to the other pins.
Idle power must be at most 15% of full-load power.

The timer's propagation treats the inputs of a gate as independent, so in the
multipliers and compressor trees it counts several transitions a cycle where
the netlist makes at most one. From the same register activity it gave 2.4
times the sign-off's standard-cell power on the workload (run
``power_figures``), which is why it does not give the full-load figure. In
the idle window the arithmetic is still, and its combinational logic draws
0.08 mW of dynamic power, so the propagation adds little there.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at SS
   * - SRAM clock to read column
     - 240 ps on the typical view, 264 ps with the 10% derate, to a flop at
       the pin edge
   * - RE input to the input column
     - 904.22 - 360 - 27 = 517 ps
   * - output column to ``m_axis_eq_*``
     - 904.22 - 405 - 27 = 472 ps
   * - AXI4-Lite ports
     - 1,808.44 - 900 - 27 = 881 ps, registered at the pins
   * - root clock-gate enables
     - one cycle plus the gate's clock arrival less the enable flop's
   * - slot-start enable
     - one cycle a level of the register tree
   * - 16x16 multipliers
     - two stages, partial products compressed in the first

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks, with 5%
OCV on cells and nets and 10% on the macros, which have only a typical view.
Figures that rest on that view are estimates.

Margins by stage
----------------

Each repair in the flow works to a margin above zero that covers the error
of the parasitics it times with, measured against the extraction of the
routed database (run ``wire_rc``). The final margins are those that the
sign-off run must show, so that a rebuild of the same commit, which repeats
every stage at the same thread counts, also meets them.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 12 30

   * - Stage
     - Parasitics
     - Setup
     - Hold
     - Reason
   * - clock tree and global route repair
     - placement, then global route estimates
     - 0 ps
     - 10 ps (``HOLD_SLACK_MARGIN``)
     - hold on placement estimates read 7.7 ps better than extracted at FF
       on average over the 100 worst endpoints
   * - ECO repair round
     - extraction, and placement estimates for the nets it changes
     - 15 ps (``ECO_SETUP_MARGIN``)
     - 10 ps (``ECO_HOLD_MARGIN``)
     - the round's estimate read 9.7 ps better than the extraction of its
       result, with 18 to 26 ps of scatter on single endpoints
   * - flavour swaps
     - extraction of the routed result
     - 15 ps
     - 5 ps (``ECO_HOLD_SWAP_MARGIN``)
     - timed on the same extraction as sign-off, so the swaps aim at the
       final margins with a little to spare on setup
   * - register flavours (``make fix``)
     - extraction of the routed result
     - 15 ps (``ECO_FIX_MARGIN``)
     - the worst hold before, at most 10 ps
     - the flavour swaps leave the scan flops alone; a faster flavour of a
       register that launches or captures a path below the margin took
       ``release_s14`` from -1.3 to +13.6 ps (11 registers)
   * - sign-off
     - the command's own extraction
     - +10 ps at SS
     - +5 ps at FF
     - worst over the func, shift and capture modes

Slew and capacitance are repaired to 90% of their limits at every stage
(``SLEW_MARGIN``, ``CAP_MARGIN``, ``ECO_CAP_MARGIN``), since placement and
global-route estimates read the slew of long nets low, except slew in the
ECO stage's repair round, which is repaired to 70% (``ECO_SLEW_MARGIN``):
the round reads the wires of the route stage's first pass, and the full
reroute after it lengthens nets.

Size and LANES
==============

The first full synthesis (Yosys, generic mapping to ASAP7, per module)
counted about 243,000 cells. The design was then reduced where the function
allows it, in two steps. The first took DMRS beats every second cycle,
sixteenth-step denoiser taps, Booth multipliers, one shared multiplier in the
reciprocal, one complex multiplier in the weight engine and three-multiply
lanes (188,051 cells in the flow, run ``ci_trial``). The second takes DMRS
beats every fourth cycle, so that the LS estimator, denoiser and Doppler unit
work one antenna a cycle and the covariance unit needs four product trees and
one normalizer. The table gives the flow's own synthesis, buffers included.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Module, as the synthesis report's hierarchy lists it
     - Second-cycle DMRS (``ci_trial``)
     - Fourth-cycle DMRS (``place_s3``)
   * - covariance unit
     - 46,590
     - 18,897
   * - weight engine
     - 25,559
     - 25,204
   * - reciprocal, one in the weight engine and one in the inversion engine
     - 2 x 4,026
     - 2 x 4,026
   * - inversion engine
     - 18,164
     - 16,568
   * - equalizer, shared part
     - 14,189
     - 14,628
   * - equalizer lanes
     - 2 x 8,125
     - 2 x 8,125
   * - Doppler unit
     - 14,806
     - 11,056
   * - LS estimator
     - 11,294
     - 5,867
   * - denoiser
     - 10,153
     - 6,375
   * - sequence generator
     - 7,300
     - 7,417
   * - sine table, one in the sequence generator and one in the Doppler unit
     - 2 x 1,732
     - 2 x 1,140
   * - ingress
     - 2,508
     - 2,450
   * - control and AXI4-Lite slave
     - 2,244
     - 2,244
   * - SRAM wrappers, rounding units and the rest
     - 7,478
     - 6,438
   * - total
     - 188,051
     - 143,726

The design is thus above the planned 55,000 cells by a factor of about 2.6,
and inside the synthesized-cell ceiling of 165,000 that the specification's
limits allow. Placement adds tap cells and repair buffers (157,486 placed
cells in ``place_s3``), and the clock tree and hold repair about 6,000 more.
The reason for the excess is the multiplier count. Each 16x16 multiplier
costs about 1,000 to 1,900 cells in this kit and flow, and the design holds
the equivalent of some forty of them: the lanes, the weight engine, the
inversion engine and its reciprocal, and the estimation units.

``LANES`` is 2, the smallest value allowed, because every other count is
already above the plan. A third lane would add about 8,000 cells. At
``LANES`` = 2 the equalizer takes 2,880 cycles a chunk and the input stream
3,837. The function is neither padded nor cut to reach a size.

Verification
============

Reference model
---------------

The reference model (``model/ceq``) computes every output beat bit for bit
from the register writes and the input stream, in Python integers, one module
a unit, following the sections above. A SLOT write arms a slot with the PRB
count, the user table and LOAD as they stand at that write. The model has no
notion of time. It does not model backpressure, resets, framing errors,
status registers or memory order, since none changes an output value, and
the testbench checks those against the interface document.

Vectors
-------

``python3 model/gen_vectors.py`` writes ``tests/cases/<case>.cfg``, ``.in``
and ``.out``. The first line of each is a comment naming that command, and
every number is hexadecimal without a prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - File
     - Line
     - Fields
   * - ``.cfg``
     - ``slot N``
     - starts block N
   * - ``.cfg``
     - ``W AAA DDDDDDDD``
     - AXI4-Lite write of D to byte address A, all strobes, answered OKAY
   * - ``.in``
     - ``U L DATA``
     - ``tuser[0]``, ``tlast``, ``s_axis_re_tdata`` (32 digits)
   * - ``.out``
     - ``L DATA``
     - ``tlast``, ``m_axis_eq_tdata`` (16 digits)

A block holds an optional LOAD write, the user-table writes (low half, then
high half, word 0 before word 1) and the SLOT write. Block 0 is applied
before the first beat. A later block follows at once when the previous one
has no SLOT write, and otherwise after the first beat of the previous slot
has been accepted and STATUS shows ``user_free``. LOAD is written in block 0
only.

The inputs come from a channel model. Every user has up to three delay taps
within 300 ns, independent Rayleigh fading on each antenna and one frequency
offset. The DMRS symbols carry the user's exact reference sequence, the data
symbols random QPSK or 16QAM, an interferer sends random QPSK through its own
channel, and white noise is added. Unit amplitude is 4,096 LSB.

Float check and its bound
-------------------------

``python3 model/check_float.py`` compares every scheduled resource element of
the model with a double-precision MMSE-IRC solution and exits non-zero when
a bound is missed. The arithmetic reference starts from the block's own
stored covariance, aligned estimate and table value b, so it checks the
inversion engine, the reciprocal, the weight engine and the equalizer. The
unquantized reference uses the residual sum before rounding with the same
loading, the exact Doppler angle and b = 1/G, and measures the SINR that the
block's weights reach against the best SINR on that covariance.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Bound
   * - weights
     - norm(w - w_f) <= eps norm(w_f), eps = 2^-11 + 2^-13 kappa
   * - gain
     - abs(g - g_f) <= eps + 2^-15
   * - output, each I/Q pair
     - abs(X - X_f) <= eps norm(w_f) norm(y) 2^15 + 2 LSB
   * - SINR loss against the unquantized reference
     - 0.25 dB
   * - mean gain, one user, norm(h)^2 = 1, noise 0.01 per antenna, class 1
     - 100/101 +/- 0.005

kappa is the 2-norm condition number of the stored covariance. A 4x4 solve
in 18-bit mantissas loses about log2 kappa bits plus a few bits of growth,
hence 2^-13 kappa. The floor 2^-11 covers the 16-bit weights, the reciprocal
and the rounding of h. The check runs the gain example (50 PRBs), 40 random
slots of 10 to 30 PRBs with up to two interferers, and the slots of the
doppler and extremes cases. The figures below are from ``python3
model/check_float.py`` on commit a617272.

.. list-table::
   :header-rows: 1

   * - Run
     - REs
     - Weight margin
     - Gain margin
     - Output margin
     - SINR loss (dB)
   * - example
     - 600
     - 0.220
     - 0.043
     - 0.168
     - 0.000
   * - random
     - 8,100
     - 0.268
     - 0.051
     - 0.173
     - 0.007
   * - doppler
     - 720
     - 0.228
     - 0.048
     - 0.162
     - 0.000
   * - extremes
     - 1,128
     - 0.507
     - 0.102
     - 0.454
     - 0.015

A margin is the largest ratio of an error to its bound. The example's mean
gain is 0.9923 against the closed form 0.9901, slightly higher because the
inverse of a covariance estimated from 24 samples is biased upwards.

The extremes run's loss is set by its two slots with a rank-one interferer
and no noise, with condition numbers of 4,000 to 11,000, in which the
weights must cancel the interferer to about 1/kappa of its power. Its loss
follows the rounding of the covariance word. With the word of release 1.0
(E from D + L below 2^(E+13), a 4 LSB floor, off-diagonals in units of 2^E)
it was 0.275 dB, one more bit in every field gave 0.056 dB, and the 1.1 word
adds the spare top bit of the off-diagonal fields for 0.015 dB. Wider engine
mantissas, inverse word, weight engine arithmetic or weights leave it at
0.268 to 0.275 dB. The options ``--runs``, ``--widen QUANTITY:BITS``,
``--set NAME=VALUE`` and ``--errors`` of the check repeat these
measurements, which the run record ``float_accuracy`` tabulates.

Test plan
---------

The testbench ``ceq_tb`` places the block once and checks it only at its
ports, from the interface document and the vector formats. Verilator builds
it, and each run is selected with ``+test=NAME`` (``+seed=N`` sets the
stall patterns and reset phases). It drives inputs at the falling edge of
``clk`` and samples outputs at the rising edge. Every run compares each
output beat with the ``.out`` file, holds ``tvalid`` beats stable under
backpressure, checks the handshakes during each reset at the edge counts of
the interface document, the AXI4-Lite response order and the end state
(STATUS 0x9, ERR 0, CHUNKS and SLOTS equal to what was sent), and stops on a
watchdog of 30,000 idle cycles. It ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Vectors
     - Content
   * - workload
     - workload
     - 222 PRBs, every PRB scheduled. Units 0 to 12 back to back, which
       prints ``FIGURE chunk_cycles`` over c = 2 to 9, then one unit every
       5,064 cycles, with ``FIGURE power_start_ns`` and
       ``FIGURE power_end_ns`` around nine real-time periods.
   * - idle
     - idle
     - 64-user table loaded and read back with no slot and the gates
       closed, the first beat held, then a slot.
   * - resets
     - idle
     - core reset of 32 cycles in mid-traffic, slave reset of 16 cycles with
       a read in flight, both together, and each kind started at every
       cycle of a write and a read, followed by an access in the first cycle
       after the reset.
   * - regs
     - small
     - reset values, staging, core register writes between the two halves
       of a user word, partial strobes, unknown addresses, invalid SLOT,
       SLOT while pending, USER while in use, read and write offered
       together.
   * - small
     - small
     - users of 1 and 2 PRBs, users across chunk edges, gaps, 2-PRB last
       chunk, 15% input gaps, 20% output stalls.
   * - many
     - many
     - 64 users with gaps, then a slot with no users and a slot with one.
   * - b2b
     - b2b
     - four slots back to back, each table written during the previous
       slot, every write OKAY. Then slot 1 three more times, each from a
       core reset with no gaps or stalls. In the second pass the last beat
       of X(1) is held back so that its weight read meets the final weight
       write of X(2), and X(2) must leave exactly one cycle later than in
       the first. In the third the beat comes one cycle later still, and
       X(2) must leave on time.
   * - backpressure
     - doppler
     - 30% input gaps, 40% output stalls, a 10,000-cycle output stall at the
       end of the slot with an exact beat count afterwards.
   * - framing
     - small
     - orphans, missing and extra ``tlast``, stray ``tuser``, then the same
       slot clean.
   * - extremes
     - extremes
     - LOAD = 0, rank-one and rank-two covariances at full scale, a strong
       interferer, full-scale, zero and all -32,768 inputs, a user received
       at about 2.5 LSB without noise, and two slots of ten 1-PRB users, one
       with an inverse diagonal that saturates and one with two PRBs whose
       inverse word depends on dropping the imaginary part of real
       operations.
   * - doppler
     - doppler
     - frequency offset changing sign from chunk to chunk, including D(0),
       D(1), X(0).
   * - sequence
     - sequence
     - roots q at and above N\ :sub:`zc` (q = 30 on N\ :sub:`zc` = 23, then
       70 users of three or four PRBs with q = N\ :sub:`zc`, N\ :sub:`zc`
       +/- 1, 0, 16,383 and next to the largest multiple of N\ :sub:`zc`
       in the field, on prime and other lengths from 9 to 16,383), then
       overlapping and unsorted tables in which the scan reaches users of
       one and two PRBs at their second PRB, at their first and before it,
       with codes 12 to 23 unlike codes 0 to 11.

The bench cannot see the 320-cycle program or the collision count, and it
sees the memory priorities only in the delay of X(2) in run b2b. The
inversion engine asserts that every PRB ends exactly 320 cycles after its
start. Four-state simulation (Icarus) checks that no
control output is unknown after reset and, on the RTL, that every bit of
``scan_out`` is 0 from the start of the resets on (``make xcheck``, a step of
``make ci``), so that an undriven scan output fails; random starting states are left
to the gate-level runs of sign-off. The
project's own scripts measure utilization, aspect ratio, pin sides, the SLVT
share, idle power, clock skew and insertion delay, the register column sites
and the scan shift through every chain.
