Four-state check of scan_out on the RTL (xcheck_s17)
====================================================

``scripts/xcheck.sh`` (bench ``tb/ceq_xcheck.v``) on the RTL of 4124e85, with
the check of ``scan_out`` that this run added: on the RTL (define
``XCHECK_RTL``, set by the script when no netlist is given) every bit of
``scan_out`` must be 0 at each falling ``clk`` edge from the start of the
resets on, since the specification (Scan) keeps ``scan_out`` low until the
chains are stitched. ``make ci`` now runs this step.

On the RTL as committed::

    XCHECK INFO: scan_out checked at 0 in 454 cycles from the start of the resets (RTL)
    XCHECK PASS: 423 cycles after reset, no control output unknown, scan_out low

On a copy with the tie ``assign scan_out = 8'd0;`` removed from the top level
(``scan_out`` undriven), the same command failed::

    ERROR at 0.904 ns: scan_out not low on the RTL
      scan_out zzzzzzzz
    ...
    FATAL: tb/ceq_xcheck.v:201: XCHECK FAIL: 454 errors

Before this check, that copy passed every step of ``make ci``: the bench runs
in a two-state simulator, where the undriven port reads 0, and the four-state
run reported ``scan_out`` without checking it and was not part of ``make ci``.

On the hand-off netlist ``scan_out`` is still reported only (``xcheck_s9``,
``runs/xcheck_netlist.rst``): there each bit is the last data register of its
chain, which has no reset.
