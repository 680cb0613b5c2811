place_s2: placement of the cut netlist with stitched scan chains
================================================================

The netlist of the size cuts (RTL as landed in 05210bc, 188,051 synthesized
cells) went through synthesis, floorplan and placement with ``make place`` on
8 threads, with the scan chains stitched after global placement (commit
00f268c). The stock placement stage repairs slew and capacitance but not
setup, so the figures below are the netlist's own depth with the
floorplan-stage repair and estimated wires, with ideal clocks.

What the tools said
-------------------

::

   floorplan: cells 23248.3 um2, macros 6481.8 um2, core 264.92 x 211.95 um, utilization 52.95%
   [INFO FLW-0916] columns: 4763 sites written to columns.sites
   [INFO FLW-0923] scan: 8 chains of 2350, 2349, 2349, 2349, 2349, 2349, 2349, 2349 flops, 1 lockup latch
   [INFO FLW-0911] placement checks passed
   Instance count before 217226, after 217269
   wns max -318.18
   tns max -403471.09

Worst slack by unit at SS (OpenSTA on ``3_place.odb`` with the func-mode
constraints and ``estimate_parasitics -placement``):

================ ========= ==============================================
unit             worst ps  endpoint
================ ========= ==============================================
u_doppler        -318.2    ``beat_real[16]``
u_weight         -302.2    ``wcol_pp_low[1][24]``
u_covariance     -285.4    ``g_tree[4].late_sum[35]``
u_denoise        -212.1    ``t_total[2][21]``
u_equalizer      -192.1    ``x_cos_plus_sin[16]``
u_inverse        -191.0    ``convert_shift[2]``
u_seqgen         -121.5    ``next_rec[75]``
u_ls             -58.1     ``p_sum[1][21]``
u_ingress        -26.5     ``skid_data[34]``
================ ========= ==============================================

Stage times on 8 threads: synthesis 7.5 minutes, floorplan with its repair
6.5, global placement 17.5, resizing 1.5 and detailed placement 2.3.

Diagnosis
---------

The worst path runs from the EST_A read column through the 8-bit rounding
of the Doppler operands, the correlation product and its accumulation in one
cycle, about 35 cells deep. The covariance unit's worst path is the
carry-propagate add of its carry-save accumulator, and the weight engine's
the partial products into its register column. Sizing alone does not reach
these depths.

Fixes that followed
-------------------

* DMRS beats at most one every fourth cycle, which gives the estimation
  units (LS, denoiser, covariance, Doppler) two more cycles a beat to
  pipeline their arithmetic and halves their multipliers.
* Pipelining in the weight engine, reciprocal, inversion engine and
  equalizer at the endpoints above.

Not checked
-----------

No timing repair, clock tree or hold analysis was run on this database.
