place_s5: the timing-closed RTL through placement, clock tree and global routing
===============================================================================

Commit ec98826 holds the timing changes of the estimation path, the weight
engine, the reciprocal, the inversion engine and the equalizer. Its netlist
went through ``make route`` on 8 threads in ``build/flow4`` with the flow's
own repair settings. The run is named ``place_s5`` at placement, ``cts_s5``
after the clock tree and ``route_s5`` at global routing. It was stopped
before detailed routing, because ``route_s4`` had shown that detailed routing
of this size on 8 threads needs more memory than the machine leaves beside
other runs.

What the tools said
-------------------

::

   floorplan: cells 17527.8 um2, macros 6481.8 um2, core 238.30 x 190.62 um, utilization 52.86%
   [INFO FLW-0908] columns: 2965 weight engine bits in 99 registers, 11.664 um apart
   scan-chains    pass  8 of 8 chains, 17705 of 17705 scan flops, lengths 2214, 2213, ..., 1 lockup latches
   [INFO FLW-0915] clock: 9 buffers at the s_axil_aclk root, mean arrival 398.1 ps against 414.5 ps for clk
   [INFO RSZ-0032] Inserted 6646 hold buffers.
   [INFO GRT-0096] Final congestion report:
   Total          6214466       1811385           29.15%             0 /  0 /  0

Setup at SS in func mode (OpenSTA, ``scan_en`` and ``scan_mode`` held at 0,
estimated parasitics), worst slack by unit:

============== ================= ====================================
unit           placed, ideal     after the tree, propagated clocks
============== ================= ====================================
u_ingress      -140.0            -104.4
u_weight       -82.4             -96.6
u_ctrl                           -92.8
u_inverse      -22.0             -64.3
u_covariance   -3.3              -32.3
all            WNS -140, TNS -10.3 ns  WNS -104, TNS -16.2 ns
============== ================= ====================================

Synthesis counted 135,716 cells; placement 137,694 with 17.1% SLVT. Global
routing ended without overflow after four extra passes.

Diagnosis
---------

* ``u_ingress``: the equalizer's ``x_ready`` ran from its credit counter
  through about 330 ps of logic and then across the die to the ingress, whose
  issue logic fans it out to the skid register.
* ``u_ctrl/gate_enable_wgt``: the flow moved each root gate's enable flop to
  the gate's own clock net, 189 ps, while the weight engine's busy logic
  launches from 442 ps, so the path lost 253 ps of the cycle.
* ``u_weight/wcol_s_second`` and ``u_inverse/convert_value``: adders whose
  launch and capture flops differ by 53 and 91 ps of clock arrival, the
  first with three buffers on a register spread into the new weight columns.
* The flow's own report after the tree (-126.8 ps at
  ``u_ctrl/gate_enable_est/SE``, 16,592 failing endpoints) was dominated by
  ``scan_en``, which the flow leaves free so that shift paths get hold
  repair; its setup to every scan flop belongs to shift mode.

Fixes that followed (commit 6491796)
------------------------------------

* ``x_ready`` leaves a flop that takes the credit and lane condition on the
  next state, so every cycle sees the same value as before (the bench's
  ``chunk_cycles`` and power window are unchanged).
* The gate-enable flops stay on the leaves of the ungated tree. The gating
  check then has one cycle plus the gate's arrival less the leaf's, about
  450 ps.
* The flow's copy of the functional constraints sets no setup check from
  ``scan_en``.

After the fixes
---------------

The same flow on commit 6491796 (``place_s6`` and ``cts_s6``, in
``build/flow5``):

================ ================= ===================================
figure           ``place_s6``      ``cts_s6``
================ ================= ===================================
WNS              -75.6 ps          -16.2 ps
TNS              -1.39 ns          -0.19 ns
worst endpoint   ``u_weight/wcol_product[3][33]``  ``u_weight/wcol_product[0][33]``
================ ================= ===================================

The worst paths left are the weight engine's 35-bit carry-propagate adds of
its Booth sums, the RE input column (-15.9 ps) and the equalizer's new
``ready`` flop (-8.1 ps). The flow's repair after the tree inserted 6,001
hold buffers and left hold met with its 10 ps margin.

Not checked
-----------

No detailed routing, extraction or sign-off timing was run on this
database. The weight and inversion paths above were left to the flow's
repair.
