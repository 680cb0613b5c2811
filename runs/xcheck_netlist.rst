Four-state reset check on the hand-off netlist (xcheck_s9)
==========================================================

The four-state reset check (``scripts/xcheck.sh``, bench ``tb/ceq_xcheck.v``)
passed on the RTL but failed on the hand-off netlist of ``route_s9``
(``build/views/ceq.v``, written from ``6_final.odb`` by ``make views``). Every
one of its 423 errors came from ``scan_out`` alone:

::

    ERROR at 28.928 ns: control output unknown
      tready 0 tvalid 0 tlast 0 awready 0 wready 0 bresp 00 bvalid 0 arready 0 rresp 00 rvalid 0 scan_out xxxxxxxx
    FATAL: tb/ceq_xcheck.v:159: XCHECK FAIL: 423 errors

Cause
-----

The bench counted ``scan_out`` among its control outputs. In the RTL
``scan_out`` is tied low, so it was always known there. In the netlist each
``scan_out[k]`` is driven by the last flop of chain k, and those flops belong
to data registers, which have no reset. In func mode (``scan_en`` and
``scan_mode`` at 0) ``scan_out`` therefore shows the content of a data
register that nothing reads in functional use, and it stays unknown after
reset. Every other output of the set was known from the first sample.

Fix
---

The control set of the bench is now the twelve bits of the handshakes,
responses and valid and ready outputs, without ``scan_out`` (commit 665de0e).
The bench reports ``scan_out`` on an ``XCHECK INFO`` line and does not fail
on it. Its other checks stay as they were: the run fails when every control
output is known before the reset, when a handshake is high from the third
edge of a reset, and when the ID and STATUS reads are not answered or read
back wrong. The sign-off step ``xcheck`` of ``make signoff`` now runs the
check on the RTL and then on ``$(VIEWS)/ceq.v`` after the views step, and it
fails when either run fails. The pending row ``xcheck_netlist`` was removed.

Both runs were made with ``scripts/xcheck.sh`` and their own ``XCHECK_WORK``
folders. The RTL run:

::

    XCHECK INFO: scan_out 0 of 8 bits unknown after reset, unknown in 0 of 423 cycles, not checked
    XCHECK PASS: 423 cycles after reset, no control output unknown

The run on the hand-off netlist of ``route_s9`` (34 s, 2.1 GB):

::

    XCHECK INFO: scan_out 8 of 8 bits unknown after reset, unknown in 423 of 423 cycles, not checked
    XCHECK PASS: 423 cycles after reset, no control output unknown

Bad input
---------

To show that the changed bench still fails on the netlist path, a copy of the
hand-off netlist outside the repository had the D pin of
``u_axil/arready_q$_SDFFE_PP0P_`` connected to an undriven net. That flop
holds ``arready_q``, whose reset is part of its D logic. The run failed:

::

    ERROR at 35.256 ns: control output unknown
      tready 0 tvalid 0 tlast 0 awready 0 wready 0 bresp 00 bvalid 0 arready x rresp 00 rvalid 0
    XCHECK INFO: scan_out 8 of 8 bits unknown after reset, unknown in 811 of 811 cycles, not checked
    FATAL: tb/ceq_xcheck.v:173: XCHECK FAIL: 806 errors

The run is longer because the reads wait for ``s_axil_arready`` until their
timeout. A copy of the RTL without the line that resets ``arready_q`` failed
in the same way with 198 errors. The recipe of the sign-off step was run with
its log folder in scratch space and the views step marked done. With the
broken netlist the RTL run passed, the netlist run failed, and the step
wrote status 1. With the broken RTL the netlist run still went ahead and
passed, and the step again wrote status 1. With both inputs intact it wrote 0.

.. list-table::
   :header-rows: 1

   * - Input
     - Before (bench of 0c9e239)
     - After (bench of 665de0e)
   * - RTL
     - PASS, 423 cycles
     - PASS, 423 cycles, ``scan_out`` known
   * - hand-off netlist of ``route_s9``
     - FAIL, 423 errors, all on ``scan_out``
     - PASS, 423 cycles, ``scan_out`` 8 of 8 bits unknown
   * - that netlist with the D pin of ``arready_q`` cut
     - not run
     - FAIL, 806 errors
   * - RTL without the reset of ``arready_q``
     - not run
     - FAIL, 198 errors

Not run
-------

``make signoff`` was not run with the changed step. Its dependency on the
views step was seen only with ``make -n`` and ``make -p``. The netlist is that
of ``route_s9`` alone, and every run starts from unknown registers, not from
random states. ``scan_out`` stays unknown after reset in a four-state
simulation of the SoC until the chains are shifted or the last registers of
the chains are loaded.
