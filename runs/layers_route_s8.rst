layers_route_s8: estimate write nets over EST_A
===============================================

The plan first routed the estimate writes over EST_A on M5 and M7, which run
vertically, and the fix named M6, the horizontal layer above the macros' M1
to M4 obstructions. The flow gives the router no layer per net, so the
routed result is the only evidence of which layers cross the macro.
``make report-layers`` (commit fbf77ef) measures it on the final database of
``route_s8``::

    make report-layers NUM_CORES=2 FINAL_DB=.../route_s8/6_final.odb

The session took 5 s. It found the six SRAM macros by their masters
(``fakeram*``), then the nets into the write-data and address inputs
(``wd_in``, ``addr_in``) of ``u_est_a/u_macro`` and ``u_est_b/u_macro``, 136
pins on each. The two macros share 22 of these nets, each of which drives
the same write-data bit of both, so 250 nets were measured, each once. The
length is the centre line of every routed segment. Vias and the router's
patches are not counted.

Results
-------

The report's own lines (``build/reports/layers.txt``), lengths in um::

    outline u_est_a/u_macro  fakeram_256x128  MY  x   73.632 to   90.352  y    2.160 to   86.160 um
    outline u_est_b/u_macro  fakeram_256x128  R0  x  164.000 to  180.720  y    2.160 to   86.160 um

    routed length in um of the nets into the write-data and address pins
                                                            M2      M3      M4      M5      M6      M7    total
    all nets (250 nets)                                  345.7  1424.9  4654.4   778.1  4590.2   100.2  11893.7
    into u_est_a (114 nets)                              241.9  1163.8   979.3   732.0  1082.7    87.0   4286.8
    into u_est_a and u_est_b (22 nets)                     3.2    37.8  1252.1     8.5   401.1    13.2   1715.9
    into u_est_b (114 nets)                              100.7   223.4  2423.0    37.6  3106.4     0.0   5891.0

    of which over each sram outline
    into u_est_a, over u_est_a/u_macro                     0.0     0.0     1.4   260.6   851.6    56.1   1169.6
    into u_est_a and u_est_b, over u_est_a/u_macro         0.0     0.0     0.3     0.0    16.7     0.0     17.0
    into u_est_a and u_est_b, over u_est_b/u_macro         0.0     0.0     0.3     0.0     0.0     0.0      0.3
    into u_est_b, over u_est_b/u_macro                     0.0     0.0     1.4     0.0     0.0     0.0      1.4

    of which over each sram outline, 1.0 um or more inside its edges
    into u_est_a, over u_est_a/u_macro                     0.0     0.0     0.0    67.2   733.7     0.0    800.9
    into u_est_a and u_est_b, over u_est_a/u_macro         0.0     0.0     0.0     0.0    14.7     0.0     14.7

Rows that are zero on every layer are left out above. No write net of either
macro lies over WGT, COV, GAIN or USER.

EST_A's pins face east into the estimate channel, so a write net from the
west band either crosses the macro or passes around its north end. Across
its interior these nets run on M6 for 748.4 um (733.7 and 14.7 um), on M5 for
67.2 um and on M7 not at all. The remaining 193.4 um of M5 and the 56.1 um
of M7 over EST_A lie in the band of 1 um along its east edge. There the
router runs vertical wires a few tenths of a micron inside the outline down
to the M4 pins. For example, ``wd_in[43]`` passes north of the macro on M4
and comes down on M5 at x = 90.252 um, 0.1 um inside the east edge, from the
top of the macro to y = 54.2 um. EST_B's own write nets lie over no macro.

.. list-table::
   :header-rows: 1

   * - Layer over EST_A's interior
     - Plan before the fix
     - ``route_s8``
   * - M5
     - crossing layer
     - 67.2 um
   * - M6
     - not named
     - 748.4 um
   * - M7
     - crossing layer
     - 0 um

Failing inputs
--------------

A macro name that is not an SRAM instance stops the report before any net
is read (``REPORT_MACROS="u_est_a/u_macro u_est_b/u_mem"``)::

    layers: FAIL u_est_b/u_mem is not a fakeram macro of the database
    make: *** [Makefile:218: report-layers] Error 1

A misspelt database (``FINAL_DB=.../6_final.odbx``) gave
``layers: FAIL REPORT_DB names no file``. The report also fails on a write
pin without a net, a net without a routed wire, or a macro without
``wd_in`` or ``addr_in`` inputs.

Not covered
-----------

Only the net that drives each pin is measured. The nets from the denoiser
to the wrappers' write registers and the write and chip enables (``we_in``,
``ce_in``) are not. The 1 um band is a choice of this report, not a rule of
the kit. Coupling from the wires over EST_A into the macro was not examined,
because the macro has only an abstract view.
