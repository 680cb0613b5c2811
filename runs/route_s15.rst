Run route_s15
=============

A ``make views NUM_CORES=8`` from a fresh clone of commit 502930c at
``/work/rel15`` with an empty build folder (``/var/cache/ceq/rel15_build``),
started at 11:47 UTC: the first layout of the sequence generator's repair
(2q reduced modulo 2 N\ :sub:`zc` once per user record, the code index of a
user reached past its first PRB) and of the capture mode that leaves
``scan_en`` free. The run was stopped after the ECO stage's repair round,
before its reroute, because the round ended 61.5 ps short of setup on its
own estimates.

Stages
------

Synthesis took about 7 minutes (135,905 cells in its report; the chains
hold 17,585 scan flops, 30 more than ``release_s14``, the division
registers), placement ran to 12:14, the tree
stage to 12:48, global route with no overflow to about 13:15, detailed
routing pass 0 to 13:59. After the route stage the clone took commit
41527ba (the ECO stage's setup margin 15 -> 30 ps), and ``make views``
started again from the ECO stage, which it alone changes.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - tree stage, before its repair (placement estimates)
     - -218.2
     - -106.9
   * - tree stage, after its repair
     - -80.8
     - +10.0
   * - global route, before and after its repair
     - -109.5, -79.1
     -
   * - before the ECO round, extracted
     - -77.4
     - -0.1
   * - after the ECO clock step
     - -71.0
     - -0.2
   * - after the round, on its estimates (margin 30 ps)
     - -61.5
     - +10.0

For comparison, ``release_s14`` read -35.1 ps before its round and +15.1 ps
after it on its estimates.

Causes
------

Every endpoint below -60 ps was a bit of ``u_inverse/convert_shift``. The
path ran from the program state (``u_inverse/state[1]``) through the read
port's priority select (``op_issue``, ``b_valid_port``, ``c_valid_port``),
the exponent select of the register file, the subtraction from
``field_base`` (a ripple of six MAJ cells) and the shift limit, 873 ps of
data at SS on the extracted wires::

    u_inverse/convert_shift[0]$_DFF_P_/D   required 1233.18   arrival 1310.58   slack -77.40
    launch clock  437.4 ps  (gclk_inv_t13, three pads, leaf clkbuf_4_2_0)
    capture clock 372.1 ps  (gclk_inv_t14, leaf clkbuf_leaf_36)

The two registers hang from local trees whose means the ECO clock step put
within 0.1 ps of each other (402.8 and 402.9 ps), but inside them the
launching leaf lies 27 ps above its tree's mean and the capturing one 32 ps
below, so 65 ps of skew, less 15.4 ps of common-path credit, stands against
the path. The next endpoints (``product_part[36]`` -51.1 ps, ``b_live``
-47.1 ps, ``c_live`` -46.4 ps) also pass through the read port. Commit
e5b231a gives the conversion's shift an exponent select of its own; the
skew inside the local trees is not changed.

The tree stage's hold repair inserted 2,833 buffers (884 in
``release_s14``), most of them on the AXI4-Lite inputs: with an input delay
of 0 ps against the mean ``s_axil_aclk`` arrival, the launch takes the
clock's early source latency (35 ps) and the capture its late one (110 ps),
and no common-path credit applies between the input's reference pin and
the capturing register, so ``u_axil/w_data_q[2]`` started at -106.9 ps.
Why ``release_s14``'s tree stage needed far fewer was not traced, since its
logs are not kept.

Not run: the ECO stage's reroute and swaps, the register flavour stage,
finishing, the views and every sign-off and project check.
