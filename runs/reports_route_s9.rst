Domain and layer reports of route_s9
====================================

``make report-domains`` and ``make report-layers`` ran at commit c23a376 on
the final database of ``route_s9`` with its per-corner extractions
(``5_5_fast.spef``, ``5_5_slow.spef``), one corner a session, as for
``route_s8`` (``runs/domains_route_s8.rst``, ``runs/layers_route_s8.rst``).

Paths between the clocks
------------------------

::

    hold  at FF  clk->s_axil_aclk  42 endpoints  worst    10.8 ps  u_axil/rdata_q[9]$_SDFFE_PP0P_/D from u_ctrl/core_rdata[9]$_SDFFE_PP0P_/QN
    hold  at FF  s_axil_aclk->clk 190 endpoints  worst    13.9 ps  u_ctrl/user_wdata[58]$_DFFE_PP_/D from u_axil/core_wdata[26]$_DFFE_PP_/QN
    setup at SS  clk->s_axil_aclk  42 endpoints  worst   107.3 ps  u_axil/w_strb_q[3]$_DFF_P_/SI from scan_in[3]
    setup at SS  s_axil_aclk->clk 190 endpoints  worst   223.4 ps  u_ctrl/user_wdata[63]$_DFFE_PP_/D from u_axil/core_addr[0]$_SDFFE_PP0P_/QN
    domains: 232 endpoints in build/reports/domains.txt, 0 timed at one corner only

.. list-table::
   :header-rows: 1

   * - Direction
     - Endpoints
     - Worst hold at FF (ps)
     - Worst setup at SS (ps)
   * - ``clk`` to ``s_axil_aclk``
     - 42
     - +10.8 (``route_s8``: +10.3)
     - +107.3 (+88.4)
   * - ``s_axil_aclk`` to ``clk``
     - 190
     - +13.9 (+16.6)
     - +223.4 (+180.9)

Every path between the clocks meets hold at FF by 10.8 ps or more with the
35 to 110 ps source latency of ``s_axil_aclk``.

Estimate write nets over the SRAMs
----------------------------------

Routed length in um of the nets into the write-data and address pins of
EST_A (``u_est_a``) and EST_B (``u_est_b``), over EST_A's outline::

                                                        M2      M3      M4      M5      M6      M7    total
    into u_est_a, over u_est_a/u_macro                     0.0     0.0     1.2   138.8  1081.1    15.0   1236.0
    into u_est_a and u_est_b, over u_est_a/u_macro         0.0     0.0     0.4    10.2    68.8     1.1     80.6

More than 1.0 um inside EST_A's edges these nets run 1,006.8 um on M6 (947.0
and 59.8 um), 91.2 um on M5 (82.0 and 9.2 um) and none on M7, against 748.4,
67.2 and 0 um in ``route_s8``. As there, they cross EST_A's interior mainly on
M6, now with about a third more length.
