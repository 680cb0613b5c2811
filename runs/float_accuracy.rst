float_accuracy: SINR loss of the extremes run by quantity
==========================================================

Release 1.0 missed the float check in one run::

    extremes    1008   12096       0  3.73e-01   0.507  6.72e-02   0.102   0.454   0.275  FAIL
      chunk 0 prb 1 k 12 sinr loss 0.266 dB

The loss comes from the two slots of the extremes case with a rank-one
interferer and no noise, under LOAD = 0: the rank-one slot (0.217 dB,
condition numbers 4,822 to 9,894) and the slot with a strong interferer
(0.275 dB, 4,189 to 10,680). The weights must cancel the interferer to
about 1/kappa of its power, so the rounding of any quantity that carries R
or its inverse is magnified by about kappa in the interferer's direction.

Method
------

Commit 5cb4a91 gives the model's widths names (``model/ceq/layout.py`` and
constants in ``cov.py``, ``inverse.py`` and ``weight.py``) and adds options to
``model/check_float.py``. ``--widen QUANTITY:BITS`` widens one quantity,
``--set NAME=VALUE`` sets one constant, ``--runs`` picks the runs and
``--errors`` prints the inverse's relative Frobenius error by source. With no
option the model is bit-exact as before: all 24 vector files regenerated
identically at that commit. Each row below is
``python3 model/check_float.py --runs extremes`` with the option shown, on
commit 5cb4a91, and the last row is the plain command on commits a157526 and
a617272.
The margins are the largest ratios of an error to its bound, as in the
specification, section Float check and its bound.

.. list-table::
   :header-rows: 1
   :widths: 44 36 8 8 8 8

   * - Quantity
     - Option
     - Weight margin
     - Gain margin
     - Output margin
     - Loss (dB)
   * - as built (release 1.0)
     -
     - 0.507
     - 0.102
     - 0.454
     - 0.275
   * - covariance word, 1 bit more in every field, same absolute loading
     - ``--widen covariance:1``
     - 0.543
     - 0.166
     - 0.542
     - 0.056
   * - covariance word, 2 bits more
     - ``--widen covariance:2``
     - 0.543
     - 0.166
     - 0.542
     - 0.011
   * - covariance word, 4 bits more
     - ``--widen covariance:4``
     - 0.507
     - 0.102
     - 0.454
     - 0.001
   * - covariance word, 16 bits more (rounded to 18 bits at the engine's load)
     - ``--widen covariance:16``
     - 0.507
     - 0.102
     - 0.454
     - 0.001
   * - loading floor halved, 2 LSB
     - ``--widen floor:-1``
     - 0.468
     - 0.084
     - 0.468
     - 1.646
   * - loading floor doubled, 8 LSB at the same E
     - ``--widen floor:1``
     - 0.583
     - 0.116
     - 0.529
     - 0.063
   * - loading floor 16 LSB at the same E
     - ``--widen floor:2``
     - 0.315
     - 0.074
     - 0.313
     - 0.015
   * - inversion engine, 20-bit mantissas
     - ``--widen engine:2``
     - 0.583
     - 0.133
     - 0.578
     - 0.270
   * - inversion engine, 26-bit mantissas
     - ``--widen engine:8``
     - 0.936
     - 0.168
     - 0.934
     - 0.268
   * - inverse word, 1 bit more in every field
     - ``--widen inverse:1``
     - 0.220
     - 0.044
     - 0.140
     - 0.275
   * - inverse word, 16 bits more
     - ``--widen inverse:16``
     - 0.100
     - 0.040
     - 0.117
     - 0.275
   * - weight engine, h, vn and reciprocal 8 bits wider
     - ``--widen weight:8``
     - 0.507
     - 0.102
     - 0.454
     - 0.275
   * - weights, 24 bits
     - ``--widen weights:8``
     - 0.507
     - 0.102
     - 0.454
     - 0.275
   * - E fills the diagonal field (D + L < 2^(E+14)), floor 8 LSB
     - ``--set cov.MANTISSA_LIMIT=16384 --set cov.FLOOR_SHIFT=3``
     - 0.543
     - 0.166
     - 0.542
     - 0.056
   * - the same with D + L < 16,368 x 2^E
     - ``--set cov.MANTISSA_LIMIT=16368 --set cov.FLOOR_SHIFT=3``
     - 0.543
     - 0.166
     - 0.542
     - 0.056
   * - the same, off-diagonals in units of 2^(E-1)
     - ``--set cov.MANTISSA_LIMIT=16368 --set cov.FLOOR_SHIFT=3 --set COVARIANCE.pair_shift=1``
     - 0.507
     - 0.102
     - 0.454
     - 0.015
   * - inverse word repacked, off-diagonals in units of 2^-(G+1)
     - ``--set INVERSE.pair_shift=1``
     - 0.264
     - 0.046
     - 0.202
     - 0.275
   * - release 1.1 covariance word (commit a157526, and a617272 with the nine-slot case)
     -
     - 0.507
     - 0.102
     - 0.454
     - 0.015

What limits the loss
--------------------

Only the covariance word moves the loss. One more bit in every field takes
it from 0.275 to 0.056 dB, and two more to 0.011 dB, while the engine, the
inverse word, the weight engine's arithmetic and the 16-bit weights leave it
at 0.268 to 0.275 dB however wide they are made. The loading floor also
moves it strongly, but a floor changes the loaded covariance that the
unquantized reference uses, so it trades regularization for precision and
is not a fix of the rounding. The margins of the arithmetic check are set by
the slot of all -32,768 inputs, and they move between 0.47 and 0.94 with the
engine and the words without a trend in the loss.

The specification put the engine's own error 30 to 100 times below the
error that the rounding of the covariance word causes. ``--errors`` on
commit 5cb4a91 confirms that for the median PRB but not as a bound::

    random      8100   97200     341  3.07e-03   0.279  7.60e-04   0.058   0.169   0.080  ok
      675 PRBs, kappa 2 to 4135
      covariance word 8.77e-05 to 2.55e-01, engine 2.81e-06 to 3.61e-03, inverse word 3.02e-05 to 1.58e-04
      engine below 2^-14 kappa in 675 of 675, covariance word / engine in 675: min 7.0 median 38.4 max 2032.4

The medians of the four runs are 31 to 38 and the smallest ratio is 7, in
PRBs with kappa below 10, where both errors are small. Above kappa 1,000 the
random run's median is 73. The engine's error stays below 2^-14 kappa in
every scheduled PRB.

Change
------

The change follows the table: the covariance word uses the range that
release 1.0 left unused, within its 256 bits.

* E is the smallest with D + L < 16,368 x 2^E instead of 2^(E+13). The 16
  below 2^14 keep a loaded diagonal under 16,376 x 2^E, so it never
  saturates its 14-bit field. A limit of 2^(E+14) gives the same loss but
  lets a diagonal within 8 LSB of the top lose its loading to saturation.
* The floor is 2^(E+3), 8 LSB, so the absolute loading is unchanged except
  where the exponent does not fall by one (D + L below 8,192, or less than 8
  x 2^k below 8,192 x 2^k).
* An off-diagonal value is at most D, so its mantissa counts in units of
  2^(E-1) and stays within 32,736 of its 16 signed bits. The inversion
  engine loads it with exponent -1, and nothing else in the engine or the
  weight engine changes.
* E[7:5] stay zero. Three bits cannot widen four diagonal fields, and the
  loss is already 17 times below the bound.

Over the eight vector cases the largest diagonal mantissa is 16,375, the
largest off-diagonal 31,945 and the largest E 21. Both rank-one slots now
lose 0.015 dB. The float check on commit a157526::

    example      600    7200       0  2.31e-04   0.220  4.03e-05   0.043   0.168   0.000  ok
    random      8100   97200     341  3.40e-03   0.268  3.67e-04   0.051   0.173   0.007  ok
    doppler      720    8640       0  2.27e-04   0.228  4.28e-05   0.048   0.162   0.000  ok
    extremes    1008   12096       0  3.20e-01   0.507  6.45e-02   0.102   0.454   0.015  ok
    FLOAT CHECK PASS

With the finer word, the rounding of the covariance word moves the inverse
only 8 to 13 times as far as the engine in the median PRB (2 to 220 times
over all PRBs), so the two sources are now closer than the specification
said, but the engine's share of the loss stays negligible.

The bench compares every output beat with the vectors, so it sees the new
word. Its build of commit a157526 run against the vectors of commit 5cb4a91
fails, and passes against the regenerated ones::

    ERROR 4088.340 ns cycle 4522: beat 1 (slot 0, chunk 0, data symbol 0, subcarrier 1): tlast 0 tdata 0000ffbeeaafe825, expected tlast 0 tdata 0000ffbceab1e825
    output beats unlike the model: 10363 of 12096
    BENCH FAIL 10363 errors in extremes

The first run of the bench, coverage and mutant groups on the new word
(``signoff run signoff/ceq.toml --only lock,design,bench,coverage,mutants``,
commit dc04f27) passed, but left a survivor that the vectors of release 1.0
caught::

    PASS  mutants      2 of 2 items passed, 879 s
            note: survivor 28 (all): rtl/ceq_inverse.v:730: u_inverse.fourth_flags[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 2)

With that flag stuck, a real operation keeps its imaginary part through the
normalization. The extremes case had a slot of ten 1-PRB users (seed 9572)
chosen by search for a PRB in which this changes the inverse word and a PRB
whose largest inverse diagonal saturates. With the new word neither holds
for that seed. A search over the same plan, with the model's fused
operation given the mutant's behaviour and the diagonal conversion probed
for saturation, found no seed with both among seeds 10,000 to 69,999, so two
slots replace it (commit a617272): seed 13467 with a saturating diagonal
and seed 10146 with two PRBs whose inverse words change. The extremes case
grows to nine slots and 1,128 resource elements in the float check.

Copies of the engine's control flags
------------------------------------

The same change copies the high-fanout flags of the inversion engine, since
the worst setup path of ``route_s9`` after its repair round ran from
``u_inverse/c_valid`` through a chain of placement buffers into a 33-load
net (266 ps of slew and 88 ps of wire at SS). Each copy feeds one group of
loads and carries a keep attribute, and the flow's synthesis keeps every
flop apart until its last opt pass in any case. The counts are cell inputs
reached from each flop through inverters and buffers in the synthesized
netlist of ``make synth`` (``1_2_yosys.v``), on commit 5cb4a91 and on
commit dc04f27.

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Flop
     - Before
     - After
   * - ``b_valid``
     - 143
     - port 13, real 58, imag 36, first 36, second 36, pipeline 1
   * - ``c_valid``
     - 107
     - port 11, real 60, imag 36, pipeline 1
   * - ``second_minus``
     - 113
     - sum row 45, carry row 74
   * - ``first_minus``
     - 83
     - sum row 45, carry row 48
   * - ``fixed_pending``
     - 84
     - index 23, data 64
   * - ``fix_entry``
     - 112 and 56
     - mantissa select 72 and 36, exponent select 40 and 20
   * - ``third_valid``
     - 78
     - 77, unchanged

``third_valid`` feeds only the enables of ``sum_real``, one group, so a copy
would not split anything. The alignment shift amounts (``product_shift``,
``c_shift``, up to 80) are datapath selects of the two shifters and were
left as they are. ``op_valid`` reaches its loads only through gates that
join it with the state, with at most 10 loads on any one of them.
Synthesis gave 135,071 cells against 134,792 (``ceq_cov`` 18,931 against
18,809, ``ceq_inverse`` 14,398 against 14,335).

Checks run
----------

On commit a617272 (the RTL of dc04f27 and the nine-slot vectors), each with
its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``signoff run signoff/ceq.toml --only lock,design,bench,coverage,mutants``
     - lock 2 of 2, design 14 of 14, bench 16 of 16 (``chunk_cycles``
       3,856), coverage 98.475% of lines and 96.631% of branches, mutants 30
       of 30 and 20 of 20 with no survivor (mutant 28 caught by run
       ``extremes``)
   * - ``make synth NUM_CORES=4``
     - 135,071 cells in Yosys's count
   * - ``signoff run signoff/ceq.toml --only gatesim,size``
     - size 2 of 2 (135,065 cells, 123,793 without buffers and ties);
       gatesim 12 of 13: every run passes on the synthesized netlist from
       three random starts and from all ones, and the final netlist's item
       fails because there is no ``6_final.odb``
   * - ``signoff run signoff/ceq.toml --early`` on ``1_2_yosys.v``
     - lock, constrained (26 of 26), exceptions (3 of 3) and sdc (30 of 30)
       pass; taps not applicable to a netlist
   * - ``signoff run signoff/ceq.toml --only equiv,rtl,structure,crossings``
     - all four fail at once: they compare or search the final netlist, and
       there is no ``6_final.odb``
   * - ``make xcheck``, and with ``NETLIST`` on ``1_2_yosys.v``
     - pass on the RTL and on the synthesized netlist, 423 cycles after reset
       with no control output unknown
   * - ``python3 model/check_float.py``
     - FLOAT CHECK PASS, extremes run 0.015 dB

Not checked
-----------

No layout was built from the new RTL, so the effect of the copies on the
routed timing, the setup and hold of the 1.1 RTL at SS and FF, and the
checks that need the final database (equiv, rtl, structure, crossings, the
final netlist's gate-level runs and every layout and timing group) were not
run. The float check and the accuracy table rest on the model, which the
bench ties to the RTL beat for beat.

Run float_s16 on the model of release 1.2
-----------------------------------------

Since a6272c2 each bench case in ``model/gen_vectors.py`` is a tuple of
builders, and ``model/check_float.py`` still called the entry as one
builder, so the float check stopped at once::

    File "/work/main/model/check_float.py", line 330, in main
      runs.append((name, builder(rng), rng))
    TypeError: 'tuple' object is not callable

Commit b41d31c makes the check join the plans of every builder of a case,
as the vector generator does. The doppler and extremes cases have one builder each, so
their plans are those of the earlier check. The plain command on the model
of the RTL of e5b231a (release 1.2) then read, in 10 s::

    random      8100   97200     341  3.40e-03   0.268  3.67e-04   0.051   0.173   0.007  ok
    doppler      720    8640       0  2.27e-04   0.228  4.28e-05   0.048   0.162   0.000  ok
    extremes    1128   13536       0  3.20e-01   0.507  6.45e-02   0.102   0.454   0.015  ok
    FLOAT CHECK PASS
