domains_route_s8: paths between clk and s_axil_aclk
===================================================

The sign-off of ``route_s8`` gives one hold and one setup figure for the
whole design, and nothing showed how much of the divider's delay the paths
between the two clocks can absorb. ``make report-domains`` (commit fbf77ef)
lists them on the final database of ``route_s8`` with the functional
constraints, in which ``s_axil_aclk`` has a source latency of 35 ps early and
110 ps late::

    make report-domains NUM_CORES=2 FINAL_DB=.../route_s8/6_final.odb \
        FAST_SPEF=.../route_s8/5_5_fast.spef SLOW_SPEF=.../route_s8/5_5_slow.spef

Two OpenROAD sessions ran one after the other on 2 threads, 4 min 13 s in
all. The first read the FF Liberty files and the fast SPEF and timed hold.
The second read the SS files and the slow SPEF, timed setup, and joined the
first listing by endpoint (``build/reports/domains.txt``). Each listed the
worst path into every endpoint that the other clock launches, ports
included. Before timing, each session checked that the SPEF covers the
database. Of the 1,410 drivers without parasitics, none drives a load (the
clock tree's dummy loads, the unused low address bits of the AXI4-Lite ports
and unused macro outputs)::

    domains: FF parasitics 5_5_fast.spef, 0 driving nets with loads not annotated (1410 drivers unannotated, 0 partially, the rest drive nothing)
    domains: hold  at FF  clk->s_axil_aclk  42 endpoints  worst    10.3 ps  u_axil/rdata_q[5]$_SDFFE_PP0P_/D from u_ctrl/core_rdata[5]$_SDFFE_PP0P_/QN
    domains: hold  at FF  s_axil_aclk->clk 190 endpoints  worst    16.6 ps  u_ctrl/staging[9]$_SDFFE_PP0P_/D from u_axil/core_wdata[9]$_DFFE_PP_/QN
    domains: setup at SS  clk->s_axil_aclk  42 endpoints  worst    88.4 ps  u_axil/w_strb_q[3]$_DFF_P_/SI from scan_in[3]
    domains: setup at SS  s_axil_aclk->clk 190 endpoints  worst   180.9 ps  u_ctrl/load_lambda[21]$_SDFFE_PP0P_/D from u_axil/core_addr[2]$_SDFFE_PP0P_/QN
    domains: 232 endpoints in build/reports/domains.txt, 0 timed at one corner only

Results
-------

.. list-table::
   :header-rows: 1

   * - Direction
     - Endpoints
     - Worst hold at FF
     - Worst setup at SS
   * - ``clk`` to ``s_axil_aclk``
     - 42
     - +10.3 ps, ``u_ctrl/core_rdata[5]`` to ``u_axil/rdata_q[5]``
     - +88.4 ps from the port ``scan_in[3]``, +287.6 ps between registers
       (``u_ctrl/core_ack`` to ``u_axil/rdata_q[12]``)
   * - ``s_axil_aclk`` to ``clk``
     - 190
     - +16.6 ps, ``u_axil/core_wdata[9]`` to ``u_ctrl/staging[9]``
     - +180.9 ps, ``u_axil/core_addr[2]`` to ``u_ctrl/load_lambda[21]``

Every path between the clocks meets hold at FF and setup at SS. The ten
worst hold endpoints are all read-data registers ``u_axil/rdata_q``, from
+10.3 to +12.6 ps. Their paths are timed with the late end of the range, so
the capture clock starts 110 ps after ``clk``::

       0.0    0.0   clock s_axil_aclk (rise edge)
     110.0  110.0   clock source latency
       1.3  309.7 ^ u_axil/rdata_q[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       8.0  317.7   clock uncertainty
       5.2  322.9   library hold time
             10.3   slack (MET)

The register ends on the ``clk`` side are ``u_ctrl/staging``,
``user_wdata``, ``core_rdata``, ``load_lambda`` and the slot and user-table
handshake flops, and on the ``s_axil_aclk`` side ``u_axil/rdata_q``, the
response flops, ``state``, ``core_req`` and ``core_reset_q``. The functional
constraints still time the scan inputs of the scan flops. So
``scan_in[3]``, whose input delay is set against ``clk``, reaches
``u_axil/w_strb_q[3]/SI``, and the lockup latch ``scan_lockup_3`` reaches
``u_ctrl/reset_est/SI``. Both are listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of ``route_s8``, whole design
     - Between the two clocks
   * - hold at FF
     - +6.0 ps
     - +10.3 ps
   * - setup at SS
     - -12.7 ps
     - +88.4 ps

Failing inputs
--------------

A misspelt SPEF stopped the first session before it read the database
(``FAST_SPEF=.../5_5_fast.spf``)::

    domains: FAIL REPORT_SPEF names no file
    make: *** [Makefile:210: report-domains] Error 1

A copy of the fast SPEF cut after half of its nets ran through to the
coverage check and failed there::

    domains: FF parasitics half_fast.spef, 71065 driving nets with loads not annotated (72475 drivers unannotated, 0 partially, the rest drive nothing)
    domains: FAIL the SPEF does not cover the database: m_axis_eq_tready rst_n {s_axil_araddr[10]} ...

Not covered
-----------

The listing holds the worst path into each endpoint, not every pair of
startpoint and endpoint. Hold at SS and setup at FF were not listed, and
neither were the shift and capture modes. The source latency is the
constraints' range of 35 to 110 ps. The divider's real delay in the SoC is
not known to this block. No SRAM lies on these paths, so no figure here rests
on the macros' typical-only views.
