module ceq #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         s_axil_aclk,
    input  wire         s_axil_aresetn,

    input  wire [127:0] s_axis_re_tdata,
    input  wire         s_axis_re_tvalid,
    output wire         s_axis_re_tready,
    input  wire         s_axis_re_tlast,
    input  wire         s_axis_re_tuser,

    output wire [63:0]  m_axis_eq_tdata,
    output wire         m_axis_eq_tvalid,
    input  wire         m_axis_eq_tready,
    output wire         m_axis_eq_tlast,

    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // unit outputs left open are bank bits and flags kept for debug and the unit benches
    /* verilator lint_off PINCONNECTEMPTY */

    // resets
    wire core_reset;
    wire axil_reset;

    ceq_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset)
    );

    ceq_reset_sync u_axil_reset_sync (
        .clk        (s_axil_aclk),
        .reset_n_in (s_axil_aresetn),
        .reset_out  (axil_reset)
    );

    // control
    wire         reset_front;
    wire         reset_est;
    wire         reset_inv;
    wire         reset_wgt;
    wire         reset_eq;
    wire         reset_user;
    wire         gate_enable_est;
    wire         gate_enable_inv;
    wire         gate_enable_wgt;
    wire         gate_enable_eq;
    wire         est_busy;
    wire         inv_busy;
    wire         wgt_busy;
    wire         eq_busy;
    wire         slot_request;
    wire         slot_start_ingress;
    wire         slot_start_seqgen;
    wire [10:0]  slot_prbs;
    wire [6:0]   slot_users;
    wire         chunk_start;
    wire         chunk_bank;
    wire [3:0]   chunk_prbs;
    wire [4:0]   chunk_index;
    wire         chunk_last;
    wire         user_release;
    wire         ingress_busy;
    wire         cov_prb_done;
    wire         cov_chunk_done;
    wire         inv_prb_done;
    wire         inv_chunk_done;
    wire         dop_done;
    wire         wgt_done;
    wire         eq_chunk_done;
    wire [1:0]   bank_free;
    wire [7:0]   cov_count;
    wire [7:0]   inv_count;
    wire [1:0]   dop_ready;
    wire [1:0]   weights_ready;
    wire [1:0]   eq_bank_free;
    wire [7:0]   desc_prbs;
    wire [9:0]   desc_chunk;
    wire [23:0]  load_lambda;
    wire         err_tlast;
    wire         err_tuser;
    wire         err_orphan;
    wire         core_req;
    wire         core_write;
    wire [9:0]   core_addr;
    wire [31:0]  core_wdata;
    wire         core_ack;
    wire [31:0]  core_rdata;
    wire         core_error;
    wire         user_host_req;
    wire         user_host_we;
    wire [6:0]   user_host_addr;
    wire [63:0]  user_host_wdata;
    wire         user_host_gnt;
    wire         user_host_rvalid;
    wire [63:0]  user_rd_data;

    ceq_ctrl u_ctrl (
        .clk                (clk),
        .core_reset         (core_reset),
        .reset_front        (reset_front),
        .reset_est          (reset_est),
        .reset_inv          (reset_inv),
        .reset_wgt          (reset_wgt),
        .reset_eq           (reset_eq),
        .reset_user         (reset_user),
        .gate_enable_est    (gate_enable_est),
        .gate_enable_inv    (gate_enable_inv),
        .gate_enable_wgt    (gate_enable_wgt),
        .gate_enable_eq     (gate_enable_eq),
        .est_busy           (est_busy),
        .inv_busy           (inv_busy),
        .wgt_busy           (wgt_busy),
        .eq_busy            (eq_busy),
        .slot_request       (slot_request),
        .slot_start_ingress (slot_start_ingress),
        .slot_start_seqgen  (slot_start_seqgen),
        .slot_prbs          (slot_prbs),
        .slot_users         (slot_users),
        .chunk_start        (chunk_start),
        .chunk_bank         (chunk_bank),
        .chunk_prbs         (chunk_prbs),
        .chunk_index        (chunk_index),
        .chunk_last         (chunk_last),
        .user_release       (user_release),
        .cov_prb_done       (cov_prb_done),
        .cov_chunk_done     (cov_chunk_done),
        .inv_prb_done       (inv_prb_done),
        .inv_chunk_done     (inv_chunk_done),
        .dop_done           (dop_done),
        .wgt_done           (wgt_done),
        .eq_chunk_done      (eq_chunk_done),
        .bank_free          (bank_free),
        .cov_count          (cov_count),
        .inv_count          (inv_count),
        .dop_ready          (dop_ready),
        .x_ready            (weights_ready),
        .eq_bank_free       (eq_bank_free),
        .desc_prbs          (desc_prbs),
        .desc_chunk         (desc_chunk),
        .load_lambda        (load_lambda),
        .err_tlast          (err_tlast),
        .err_tuser          (err_tuser),
        .err_orphan         (err_orphan),
        .core_req           (core_req),
        .core_write         (core_write),
        .core_addr          (core_addr),
        .core_wdata         (core_wdata),
        .core_ack           (core_ack),
        .core_rdata         (core_rdata),
        .core_error         (core_error),
        .user_req           (user_host_req),
        .user_we            (user_host_we),
        .user_addr          (user_host_addr),
        .user_wdata         (user_host_wdata),
        .user_gnt           (user_host_gnt),
        .user_rvalid        (user_host_rvalid),
        .user_rdata         (user_rd_data)
    );

    // axi4-lite slave
    ceq_axil u_axil (
        .s_axil_aclk    (s_axil_aclk),
        .axil_reset     (axil_reset),
        .core_reset     (core_reset),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_ack       (core_ack),
        .core_rdata     (core_rdata),
        .core_error     (core_error)
    );

    // root clock gates
    wire gclk_est;
    wire gclk_inv;
    wire gclk_wgt;
    wire gclk_eq;

    ceq_clock_gate u_gate_est (
        .clk         (clk),
        .enable      (gate_enable_est),
        .test_enable (scan_mode),
        .gated_clk   (gclk_est)
    );

    ceq_clock_gate u_gate_inv (
        .clk         (clk),
        .enable      (gate_enable_inv),
        .test_enable (scan_mode),
        .gated_clk   (gclk_inv)
    );

    ceq_clock_gate u_gate_wgt (
        .clk         (clk),
        .enable      (gate_enable_wgt),
        .test_enable (scan_mode),
        .gated_clk   (gclk_wgt)
    );

    ceq_clock_gate u_gate_eq (
        .clk         (clk),
        .enable      (gate_enable_eq),
        .test_enable (scan_mode),
        .gated_clk   (gclk_eq)
    );

    // memories
    wire         est_a_wr_req;
    wire [7:0]   est_a_wr_addr;
    wire [127:0] est_a_wr_data;
    wire         est_a_wr_gnt;
    wire         est_a_dop_req;
    wire [7:0]   est_a_dop_addr;
    wire         est_a_dop_gnt;
    wire         est_a_dop_rvalid;
    wire         est_a_wgt_req;
    wire [7:0]   est_a_wgt_addr;
    wire         est_a_wgt_gnt;
    wire         est_a_wgt_rvalid;
    wire [127:0] est_a_rd_data;

    ceq_sram_est u_est_a (
        .clk        (gclk_est),
        .reset      (reset_est),
        .wr_req     (est_a_wr_req),
        .wr_addr    (est_a_wr_addr),
        .wr_data    (est_a_wr_data),
        .wr_gnt     (est_a_wr_gnt),
        .dop_req    (est_a_dop_req),
        .dop_addr   (est_a_dop_addr),
        .dop_gnt    (est_a_dop_gnt),
        .dop_rvalid (est_a_dop_rvalid),
        .wgt_req    (est_a_wgt_req),
        .wgt_addr   (est_a_wgt_addr),
        .wgt_gnt    (est_a_wgt_gnt),
        .wgt_rvalid (est_a_wgt_rvalid),
        .rd_data    (est_a_rd_data)
    );

    wire         est_b_wr_req;
    wire [7:0]   est_b_wr_addr;
    wire [127:0] est_b_wr_data;
    wire         est_b_wr_gnt;
    wire         est_b_wgt_req;
    wire [7:0]   est_b_wgt_addr;
    wire         est_b_wgt_gnt;
    wire         est_b_wgt_rvalid;
    wire [127:0] est_b_rd_data;

    ceq_sram_est u_est_b (
        .clk        (gclk_est),
        .reset      (reset_est),
        .wr_req     (est_b_wr_req),
        .wr_addr    (est_b_wr_addr),
        .wr_data    (est_b_wr_data),
        .wr_gnt     (est_b_wr_gnt),
        .dop_req    (1'b0),
        .dop_addr   (8'd0),
        .dop_gnt    (),
        .dop_rvalid (),
        .wgt_req    (est_b_wgt_req),
        .wgt_addr   (est_b_wgt_addr),
        .wgt_gnt    (est_b_wgt_gnt),
        .wgt_rvalid (est_b_wgt_rvalid),
        .rd_data    (est_b_rd_data)
    );

    wire         wgt_eq_req;
    wire [7:0]   wgt_eq_addr;
    wire         wgt_eq_rvalid;
    wire         wgt_wr_req;
    wire [7:0]   wgt_wr_addr;
    wire [127:0] wgt_wr_data;
    wire         wgt_wr_gnt;
    wire [127:0] wgt_rd_data;

    ceq_sram_wgt u_wgt (
        .clk       (gclk_eq),
        .reset     (reset_eq),
        .eq_req    (wgt_eq_req),
        .eq_addr   (wgt_eq_addr),
        .eq_rvalid (wgt_eq_rvalid),
        .wr_req    (wgt_wr_req),
        .wr_addr   (wgt_wr_addr),
        .wr_data   (wgt_wr_data),
        .wr_gnt    (wgt_wr_gnt),
        .rd_data   (wgt_rd_data)
    );

    wire         gain_eq_req;
    wire [7:0]   gain_eq_addr;
    wire         gain_wr_req;
    wire [7:0]   gain_wr_addr;
    wire [31:0]  gain_wr_data;
    wire         gain_wr_gnt;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  gain_rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    ceq_sram_gain u_gain (
        .clk       (gclk_eq),
        .reset     (reset_eq),
        .eq_req    (gain_eq_req),
        .eq_addr   (gain_eq_addr),
        .eq_rvalid (),
        .wr_req    (gain_wr_req),
        .wr_addr   (gain_wr_addr),
        .wr_data   (gain_wr_data),
        .wr_gnt    (gain_wr_gnt),
        .rd_data   (gain_rd_data)
    );

    wire         cov_cov_req;
    wire         cov_cov_we;
    wire [5:0]   cov_cov_addr;
    wire [255:0] cov_cov_wdata;
    wire         cov_cov_gnt;
    wire         cov_cov_rvalid;
    wire         cov_inv_req;
    wire         cov_inv_we;
    wire [5:0]   cov_inv_addr;
    wire [255:0] cov_inv_wdata;
    wire         cov_inv_gnt;
    wire         cov_inv_rvalid;
    wire         cov_wgt_req;
    wire [5:0]   cov_wgt_addr;
    wire         cov_wgt_gnt;
    wire         cov_wgt_rvalid;
    wire [255:0] cov_rd_data;

    ceq_sram_cov u_cov (
        .clk        (gclk_inv),
        .reset      (reset_inv),
        .cov_req    (cov_cov_req),
        .cov_we     (cov_cov_we),
        .cov_addr   (cov_cov_addr),
        .cov_wdata  (cov_cov_wdata),
        .cov_gnt    (cov_cov_gnt),
        .cov_rvalid (cov_cov_rvalid),
        .inv_req    (cov_inv_req),
        .inv_we     (cov_inv_we),
        .inv_addr   (cov_inv_addr),
        .inv_wdata  (cov_inv_wdata),
        .inv_gnt    (cov_inv_gnt),
        .inv_rvalid (cov_inv_rvalid),
        .wgt_req    (cov_wgt_req),
        .wgt_addr   (cov_wgt_addr),
        .wgt_gnt    (cov_wgt_gnt),
        .wgt_rvalid (cov_wgt_rvalid),
        .rd_data    (cov_rd_data)
    );

    wire         user_seq_req;
    wire [6:0]   user_seq_addr;
    wire         user_seq_gnt;
    wire         user_seq_rvalid;

    ceq_sram_user u_user (
        .clk         (clk),
        .reset       (reset_user),
        .host_req    (user_host_req),
        .host_we     (user_host_we),
        .host_addr   (user_host_addr),
        .host_wdata  (user_host_wdata),
        .host_gnt    (user_host_gnt),
        .host_rvalid (user_host_rvalid),
        .seq_req     (user_seq_req),
        .seq_addr    (user_seq_addr),
        .seq_gnt     (user_seq_gnt),
        .seq_rvalid  (user_seq_rvalid),
        .rd_data     (user_rd_data)
    );

    // input stream
    wire           d_valid;
    wire           d_ready;
    wire [127:0]   d_data;
    wire           d_symbol;
    wire [6:0]     d_k;
    wire [3:0]     d_prb;
    wire [3:0]     d_sub;
    wire [10:0]    d_slot_prb;
    wire           d_first;
    wire           d_last;
    wire           d_bank;
    wire           d_slot_last;
    wire           x_valid;
    wire           lane_ready;
    wire [127:0]   x_data;
    wire [3:0]     x_symbol;
    wire [6:0]     x_k;
    wire           x_last;
    wire           x_chunk_last;
    wire           x_bank;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]     chunk_index_full;
    /* verilator lint_on UNUSEDSIGNAL */

    ceq_ingress u_ingress (
        .clk              (clk),
        .rst              (reset_front),
        .port_rst         (core_reset),
        .s_axis_re_tdata  (s_axis_re_tdata),
        .s_axis_re_tvalid (s_axis_re_tvalid),
        .s_axis_re_tlast  (s_axis_re_tlast),
        .s_axis_re_tuser  (s_axis_re_tuser),
        .s_axis_re_tready (s_axis_re_tready),
        .slot_request     (slot_request),
        .slot_start       (slot_start_ingress),
        .slot_prbs        (slot_prbs),
        .bank_free        (bank_free),
        .wgt_ready        (weights_ready),
        .chunk_start      (chunk_start),
        .chunk_bank       (chunk_bank),
        .chunk_prbs       (chunk_prbs),
        .chunk_index      (chunk_index_full),
        .chunk_first      (),
        .chunk_last       (chunk_last),
        .user_release     (user_release),
        .d_valid          (d_valid),
        .d_ready          (d_ready),
        .d_data           (d_data),
        .d_symbol         (d_symbol),
        .d_k              (d_k),
        .d_prb            (d_prb),
        .d_sub            (d_sub),
        .d_slot_prb       (d_slot_prb),
        .d_first          (d_first),
        .d_last           (d_last),
        .d_bank           (d_bank),
        .d_slot_last      (d_slot_last),
        .x_valid          (x_valid),
        .x_ready          (lane_ready),
        .x_data           (x_data),
        .x_symbol         (x_symbol),
        .x_k              (x_k),
        .x_last           (x_last),
        .x_chunk_last     (x_chunk_last),
        .x_bank           (x_bank),
        .x_chunk          (),
        .x_slot_last      (),
        .err_tlast        (err_tlast),
        .err_tuser        (err_tuser),
        .err_orphan       (err_orphan),
        .busy             (ingress_busy)
    );

    assign chunk_index = chunk_index_full[4:0];
    // estimation
    wire           g_valid;
    wire [127:0]   g_data;
    wire [15:0]    g_cos;
    wire [15:0]    g_sin;
    wire           g_symbol;
    wire [6:0]     g_k;
    wire [3:0]     g_prb;
    wire           g_last;
    wire           g_bank;
    wire           g_scheduled;
    wire [5:0]     g_user;
    wire [1:0]     g_class;
    wire           g_seg_start;
    wire           g_seg_end;

    ceq_seqgen u_seqgen (
        .clk         (gclk_est),
        .rst         (reset_est),
        .slot_start  (slot_start_seqgen),
        .slot_users  (slot_users),
        .d_valid     (d_valid),
        .d_ready     (d_ready),
        .d_data      (d_data),
        .d_symbol    (d_symbol),
        .d_k         (d_k),
        .d_prb       (d_prb),
        .d_sub       (d_sub),
        .d_slot_prb  (d_slot_prb),
        .d_first     (d_first),
        .d_last      (d_last),
        .d_bank      (d_bank),
        .d_slot_last (d_slot_last),
        .user_req    (user_seq_req),
        .user_addr   (user_seq_addr),
        .user_gnt    (user_seq_gnt),
        .user_rvalid (user_seq_rvalid),
        .user_rdata  (user_rd_data),
        .g_valid     (g_valid),
        .g_data      (g_data),
        .g_cos       (g_cos),
        .g_sin       (g_sin),
        .g_symbol    (g_symbol),
        .g_k         (g_k),
        .g_prb       (g_prb),
        .g_last      (g_last),
        .g_bank      (g_bank),
        .g_scheduled (g_scheduled),
        .g_user      (g_user),
        .g_class     (g_class),
        .g_seg_start (g_seg_start),
        .g_seg_end   (g_seg_end)
    );

    wire           l_valid;
    wire [127:0]   l_ls;
    wire           l_symbol;
    wire [6:0]     l_k;
    wire [3:0]     l_prb;
    wire           l_last;
    wire           l_bank;
    wire           l_scheduled;
    wire [5:0]     l_user;
    wire [1:0]     l_class;
    wire           l_seg_start;
    wire           l_seg_end;

    ceq_ls u_ls (
        .clk         (gclk_est),
        .rst         (reset_est),
        .g_valid     (g_valid),
        .g_data      (g_data),
        .g_cos       (g_cos),
        .g_sin       (g_sin),
        .g_symbol    (g_symbol),
        .g_k         (g_k),
        .g_prb       (g_prb),
        .g_last      (g_last),
        .g_bank      (g_bank),
        .g_scheduled (g_scheduled),
        .g_user      (g_user),
        .g_class     (g_class),
        .g_seg_start (g_seg_start),
        .g_seg_end   (g_seg_end),
        .l_valid     (l_valid),
        .l_ls        (l_ls),
        .l_symbol    (l_symbol),
        .l_k         (l_k),
        .l_prb       (l_prb),
        .l_last      (l_last),
        .l_bank      (l_bank),
        .l_scheduled (l_scheduled),
        .l_user      (l_user),
        .l_class     (l_class),
        .l_seg_start (l_seg_start),
        .l_seg_end   (l_seg_end)
    );

    wire           dn_valid;
    wire           dn_symbol;
    wire [6:0]     dn_k;
    wire [3:0]     dn_prb;
    wire [127:0]   dn_ls;
    wire [127:0]   dn_smoothed;
    wire           dn_scheduled;
    wire [5:0]     dn_user;
    wire [1:0]     dn_class;
    wire           dn_seg_start;
    wire           dn_seg_end;
    wire           dn_last;
    wire           dn_bank;

    ceq_denoise u_denoise (
        .clk          (gclk_est),
        .rst          (reset_est),
        .l_valid      (l_valid),
        .l_ls         (l_ls),
        .l_symbol     (l_symbol),
        .l_k          (l_k),
        .l_prb        (l_prb),
        .l_last       (l_last),
        .l_bank       (l_bank),
        .l_scheduled  (l_scheduled),
        .l_user       (l_user),
        .l_class      (l_class),
        .l_seg_start  (l_seg_start),
        .l_seg_end    (l_seg_end),
        .dn_valid     (dn_valid),
        .dn_symbol    (dn_symbol),
        .dn_k         (dn_k),
        .dn_prb       (dn_prb),
        .dn_ls        (dn_ls),
        .dn_smoothed  (dn_smoothed),
        .dn_scheduled (dn_scheduled),
        .dn_user      (dn_user),
        .dn_class     (dn_class),
        .dn_seg_start (dn_seg_start),
        .dn_seg_end   (dn_seg_end),
        .dn_last      (dn_last),
        .dn_bank      (dn_bank),
        .est_a_req    (est_a_wr_req),
        .est_a_addr   (est_a_wr_addr),
        .est_a_data   (est_a_wr_data),
        .est_a_gnt    (est_a_wr_gnt),
        .est_b_req    (est_b_wr_req),
        .est_b_addr   (est_b_wr_addr),
        .est_b_data   (est_b_wr_data),
        .est_b_gnt    (est_b_wr_gnt)
    );

    // covariance and doppler
    wire           wgt_info_bank;
    wire [3:0]     wgt_info_prb;
    wire           wgt_info_scheduled;
    wire [5:0]     wgt_info_user;
    wire [15:0]    wgt_info_b;
    wire           inv_info_bank;
    wire [3:0]     inv_info_prb;
    wire           inv_info_scheduled;
    wire           half_bank;
    wire [31:0]    half_phasor;
    wire           ramp_bank;
    wire [3:0]     ramp_symbol;
    wire [31:0]    ramp_phasor;

    ceq_cov u_covariance (
        .clk                (gclk_est),
        .rst                (reset_est),
        .load_lambda        (load_lambda),
        .dn_valid           (dn_valid),
        .dn_symbol          (dn_symbol),
        .dn_k               (dn_k),
        .dn_prb             (dn_prb),
        .dn_ls              (dn_ls),
        .dn_smoothed        (dn_smoothed),
        .dn_scheduled       (dn_scheduled),
        .dn_user            (dn_user),
        .dn_class           (dn_class),
        .dn_seg_start       (dn_seg_start),
        .dn_seg_end         (dn_seg_end),
        .dn_last            (dn_last),
        .dn_bank            (dn_bank),
        .cov_req            (cov_cov_req),
        .cov_we             (cov_cov_we),
        .cov_addr           (cov_cov_addr),
        .cov_wdata          (cov_cov_wdata),
        .cov_gnt            (cov_cov_gnt),
        .cov_rdata          (cov_rd_data),
        .cov_rvalid         (cov_cov_rvalid),
        .wgt_info_bank      (wgt_info_bank),
        .wgt_info_prb       (wgt_info_prb),
        .wgt_info_scheduled (wgt_info_scheduled),
        .wgt_info_user      (wgt_info_user),
        .wgt_info_class     (),
        .wgt_info_left      (),
        .wgt_info_right     (),
        .wgt_info_b         (wgt_info_b),
        .inv_info_bank      (inv_info_bank),
        .inv_info_prb       (inv_info_prb),
        .inv_info_scheduled (inv_info_scheduled),
        .cov_prb_done       (cov_prb_done),
        .cov_chunk_done     (cov_chunk_done),
        .cov_bank           ()
    );

    ceq_doppler u_doppler (
        .clk          (gclk_est),
        .rst          (reset_est),
        .dn_valid     (dn_valid),
        .dn_symbol    (dn_symbol),
        .dn_k         (dn_k),
        .dn_smoothed  (dn_smoothed),
        .dn_scheduled (dn_scheduled),
        .dn_last      (dn_last),
        .dn_bank      (dn_bank),
        .est_req      (est_a_dop_req),
        .est_addr     (est_a_dop_addr),
        .est_gnt      (est_a_dop_gnt),
        .est_rdata    (est_a_rd_data),
        .est_rvalid   (est_a_dop_rvalid),
        .eq_bank_free (eq_bank_free),
        .half_bank    (half_bank),
        .half_phasor  (half_phasor),
        .ramp_bank    (ramp_bank),
        .ramp_symbol  (ramp_symbol),
        .ramp_phasor  (ramp_phasor),
        .dop_done     (dop_done),
        .dop_bank     ()
    );

    // inversion
    ceq_inverse u_inverse (
        .clk            (gclk_inv),
        .rst            (reset_inv),
        .desc_prbs      (desc_prbs),
        .cov_count      (cov_count),
        .info_bank      (inv_info_bank),
        .info_prb       (inv_info_prb),
        .info_scheduled (inv_info_scheduled),
        .cov_req        (cov_inv_req),
        .cov_we         (cov_inv_we),
        .cov_addr       (cov_inv_addr),
        .cov_wdata      (cov_inv_wdata),
        .cov_gnt        (cov_inv_gnt),
        .cov_rdata      (cov_rd_data),
        .cov_rvalid     (cov_inv_rvalid),
        .inv_prb_done   (inv_prb_done),
        .inv_chunk_done (inv_chunk_done),
        .inv_bank       (),
        .busy           (inv_busy),
        .prb_start      (),
        .prb_done       ()
    );

    // weights
    ceq_weight u_weight (
        .clk            (gclk_wgt),
        .rst            (reset_wgt),
        .inv_count      (inv_count),
        .dop_ready      (dop_ready),
        .desc_prbs      (desc_prbs),
        .info_bank      (wgt_info_bank),
        .info_prb       (wgt_info_prb),
        .info_scheduled (wgt_info_scheduled),
        .info_user      (wgt_info_user),
        .info_b         (wgt_info_b),
        .half_bank      (half_bank),
        .half_phasor    (half_phasor),
        .cov_req        (cov_wgt_req),
        .cov_addr       (cov_wgt_addr),
        .cov_gnt        (cov_wgt_gnt),
        .cov_rdata      (cov_rd_data),
        .cov_rvalid     (cov_wgt_rvalid),
        .esta_req       (est_a_wgt_req),
        .esta_addr      (est_a_wgt_addr),
        .esta_gnt       (est_a_wgt_gnt),
        .esta_rdata     (est_a_rd_data),
        .esta_rvalid    (est_a_wgt_rvalid),
        .estb_req       (est_b_wgt_req),
        .estb_addr      (est_b_wgt_addr),
        .estb_gnt       (est_b_wgt_gnt),
        .estb_rdata     (est_b_rd_data),
        .estb_rvalid    (est_b_wgt_rvalid),
        .wgt_req        (wgt_wr_req),
        .wgt_addr       (wgt_wr_addr),
        .wgt_wdata      (wgt_wr_data),
        .wgt_gnt        (wgt_wr_gnt),
        .gain_req       (gain_wr_req),
        .gain_addr      (gain_wr_addr),
        .gain_wdata     (gain_wr_data),
        .gain_gnt       (gain_wr_gnt),
        .wgt_done       (wgt_done),
        .wgt_bank       (),
        .wgt_busy       (wgt_busy)
    );

    // equalizer
    wire           eq_tvalid;

    ceq_equalizer #(
        .LANES (LANES)
    ) u_equalizer (
        .clk              (gclk_eq),
        .rst              (reset_eq),
        .x_valid          (x_valid),
        .x_ready          (lane_ready),
        .x_data           (x_data),
        .x_symbol         (x_symbol),
        .x_k              (x_k),
        .x_last           (x_last),
        .x_chunk_last     (x_chunk_last),
        .x_bank           (x_bank),
        .desc_chunk       (desc_chunk),
        .wgt_req          (wgt_eq_req),
        .wgt_addr         (wgt_eq_addr),
        .wgt_rdata        (wgt_rd_data),
        .wgt_rvalid       (wgt_eq_rvalid),
        .gain_req         (gain_eq_req),
        .gain_addr        (gain_eq_addr),
        .gain_rdata       (gain_rd_data[27:0]),
        .ramp_bank        (ramp_bank),
        .ramp_symbol      (ramp_symbol),
        .ramp_phasor      (ramp_phasor),
        .m_axis_eq_tdata  (m_axis_eq_tdata),
        .m_axis_eq_tvalid (eq_tvalid),
        .m_axis_eq_tready (m_axis_eq_tready),
        .m_axis_eq_tlast  (m_axis_eq_tlast),
        .eq_chunk_done    (eq_chunk_done),
        .eq_bank          (),
        .eq_busy          (eq_busy)
    );

    // the synchronizer output withdraws the output stream in the first cycle of a core reset,
    // two cycles before the equalizer's own reset arrives through the tree
    assign m_axis_eq_tvalid = eq_tvalid & ~core_reset;

    // estimation only runs on beats of an active slot, so the ingress flag covers it
    assign est_busy = ingress_busy;

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    /* verilator lint_on PINCONNECTEMPTY */

endmodule
