place_run1: first placement of the full design
==============================================

The first full synthesis went through floorplan and placement with the flow
of ``flow/`` at commit ea7a6c1, on 8 threads. The netlist predates the size
cuts, so the run measured the floorplan and the paths, not the final size.

What the tools said
-------------------

::

   floorplan: cells 32437.7 um2, macros 6481.8 um2, core 303.10 x 242.46 um, utilization 52.96%
   number instances in verilog is 263196
   Instance count before 300646, after 300646
   [INFO GPL-0106] Timing-driven: worst slack -1.01e-09

Worst slack by unit after resizing, among the 3,000 worst endpoints:

============== ========= ===========
unit           worst ps  violating
============== ========= ===========
u_weight       -539.1    1104
u_inverse      -288.5    875
u_denoise      -194.2    50
u_equalizer    -158.2    29
u_doppler      -156.8    467
u_ingress      -147.9    136
u_seqgen       -120.0    136
u_covariance   -106.8    201
u_ctrl         -53.4     1
============== ========= ===========

Diagnosis
---------

The cell count was 4.8 times the planned 55,000 and 1.6 times the
synthesized-cell ceiling. The covariance unit (73,115 cells), the weight
engine (46,621) and the Doppler unit (40,718) carried most of it: every
estimation unit took a DMRS beat a cycle, the weight engine had sixteen real
multipliers, and the Doppler correlation multiplied full 16-bit values.
The worst path, in the weight engine, held about 40 logic levels in one cycle
(``wcol_h``).

Fixes that followed
-------------------

* DMRS beats at most one every second cycle, with half the LS, denoiser and
  covariance multipliers.
* Sixteenth-step denoiser taps, so the taps are shifts and small products.
* The Doppler correlation on 8-bit operands.
* One complex multiplier in the weight engine on a 24-cycle schedule, and a
  reciprocal with one shared multiplier.
* One complex multiplier pass in the inversion engine program.

Module figures before and after the cuts, each synthesized alone (Yosys
``synth -booth``, ``abc -D 904``, ASAP7 RVT SS):

=========================== ========= ========
module                      before    after
=========================== ========= ========
ingress                     2,054     2,040
sequence generator          6,614     7,356
LS estimator                24,376    9,651
denoiser                    20,467    7,652
inversion with reciprocal   36,924    15,452
weight with reciprocal      37,760    24,572
equalizer, two lanes        27,194    24,362
=========================== ========= ========

The covariance and Doppler units were cut after this table. The placement
of the cut netlist has not been run yet, so the figures after the cuts rest
on module synthesis alone.

Not checked
-----------

No clock tree, routing, hold analysis or sign-off timing was run on this
database.
