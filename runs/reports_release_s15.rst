Run reports_release_s15
=======================

``make check-views``, ``make report-domains`` and ``make report-layers`` on
the final database of run ``release_s15`` and its views (clone
``/work/rel15b`` at ec99df8, ``NUM_CORES=4``), after its ``make signoff``;
the views check compared against that sign-off's port timing.

Views check
-----------

::

    note liberty SS accounted                         clk mean arrival 396.5 ps (source 0.0 to 0.0, driver 3.1); s_axil_aclk mean arrival 395.9 ps (source 35.0 to 110.0, driver 1.8); derates 0.95/1.05; data port driver 2.02 ps/fF
    note liberty SS output setup                      114 arcs compared, residual -3.8 to 24.6 ps, mean 2.4 ps, positive where the view is optimistic
    note liberty SS output hold                       114 arcs compared, residual -25.9 to -5.8 ps, mean -10.6 ps, positive where the view is optimistic
    note liberty SS input setup                       71 arcs compared, residual 0.5 to 12.3 ps, mean 5.1 ps, positive where the view is optimistic
    note liberty SS input hold                        200 arcs compared, residual 2.4 to 14.7 ps, mean 6.8 ps, positive where the view is optimistic
    note liberty TT accounted                         clk mean arrival 301.3 ps (source 0.0 to 0.0, driver 2.1); s_axil_aclk mean arrival 311.8 ps (source 35.0 to 110.0, driver 1.2); derates 0.95/1.05; data port driver 1.31 ps/fF
    note liberty TT output setup                      114 arcs compared, residual -3.2 to 21.4 ps, mean 1.5 ps, positive where the view is optimistic
    note liberty TT output hold                       114 arcs compared, residual -22.2 to -4.1 ps, mean -7.5 ps, positive where the view is optimistic
    note liberty TT input setup                       71 arcs compared, residual -0.8 to 7.6 ps, mean 3.2 ps, positive where the view is optimistic
    note liberty TT input hold                        201 arcs compared, residual 1.9 to 11.8 ps, mean 5.1 ps, positive where the view is optimistic
    note liberty FF accounted                         clk mean arrival 247.2 ps (source 0.0 to 0.0, driver 1.8); s_axil_aclk mean arrival 262.1 ps (source 35.0 to 110.0, driver 1.0); derates 0.95/1.05; data port driver 0.99 ps/fF
    note liberty FF output setup                      114 arcs compared, residual -3.0 to 19.6 ps, mean 0.8 ps, positive where the view is optimistic
    note liberty FF output hold                       114 arcs compared, residual -20.2 to -3.2 ps, mean -5.7 ps, positive where the view is optimistic
    note liberty FF input setup                       71 arcs compared, residual -3.1 to 5.5 ps, mean 2.2 ps, positive where the view is optimistic
    note liberty FF input hold                        201 arcs compared, residual 1.9 to 10.8 ps, mean 4.4 ps, positive where the view is optimistic
    check views: PASS, 1919 items, 397 not compared

Each input constraint item gives the share of the derates that the check
takes off the sign-off's figure, because the views carry none. Over the
items of each group of the check's output (the figure before ``ps of
derates``)::

    corner  check  items  derates (ps)
    SS      setup     71  46.6 to 60.1
    SS      hold     200  44.5 to 49.8
    TT      setup     71  33.8 to 45.2
    TT      hold     201  32.3 to 38.1
    FF      setup     71  26.1 to 37.1
    FF      hold     201  25.0 to 31.4

One item of the SS group reads::

    pass liberty SS setup m_axis_eq_tready  setup constraint clk: view -39.0 ps, sign-off 20.1 ps - 58.5 ps of derates = -38.4 ps, view optimistic by 0.5 ps (limit 39.7)

Paths between the clocks
------------------------

::

    hold  at FF  clk->s_axil_aclk  42 endpoints  worst     9.4 ps  u_axil/rdata_q[28]$_SDFFE_PP0P_/D from u_ctrl/core_rdata[28]$_SDFFE_PP0P_/QN
    hold  at FF  s_axil_aclk->clk 190 endpoints  worst    24.7 ps  u_ctrl/user_high_half$_SDFFE_PP0P_/D from u_axil/core_addr[0]$_SDFFE_PP0P_/QN
    setup at SS  clk->s_axil_aclk  42 endpoints  worst   119.2 ps  u_axil/w_strb_q[3]$_DFF_P_/SI from scan_in[3]
    setup at SS  s_axil_aclk->clk 190 endpoints  worst   216.3 ps  u_ctrl/user_wdata[15]$_DFFE_PP_/D from u_axil/core_addr[9]$_SDFFE_PP0P_/QN

Write nets of the estimate macros
---------------------------------

::

    routed length in um of the nets into the write-data and address pins
                                                            M2      M3      M4      M5      M6      M7    total
    all nets (264 nets)                                  780.9  1999.6  3679.1  1257.8  5307.6   203.6  13228.6
    into u_est_a (128 nets)                              630.5  1661.5   944.5  1164.7  2475.3   192.0   7068.5
    into u_est_a and u_est_b (8 nets)                      3.1    20.8   451.9    23.9   254.9    11.6    766.2
    into u_est_b (128 nets)                              147.3   317.4  2282.7    69.1  2577.3     0.0   5393.8
    
    of which over each sram outline
                                                            M2      M3      M4      M5      M6      M7    total
    into u_est_a, over u_est_a/u_macro                     0.0     0.0     1.5   147.7  1741.4    73.4   1964.1
    into u_est_a, over u_est_b/u_macro                     0.0     0.0     0.0     0.0     0.0     0.0      0.0
    into u_est_a and u_est_b, over u_est_a/u_macro         0.0     0.0     0.1     0.4    66.9    11.6     79.0
    into u_est_a and u_est_b, over u_est_b/u_macro         0.0     0.0     0.1     0.0     0.0     0.0      0.1
