    reg clk = 1'b0;
    reg s_axil_aclk = 1'b0;
    reg rst_n = 1'b1;
    reg s_axil_aresetn = 1'b1;

    wire        s_axis_re_tready;
    wire [63:0] m_axis_eq_tdata;
    wire        m_axis_eq_tvalid;
    wire        m_axis_eq_tlast;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire [7:0]  scan_out;

    // stream input idle, AXI4-Lite writes idle
    ceq dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .s_axil_aclk      (s_axil_aclk),
        .s_axil_aresetn   (s_axil_aresetn),
        .s_axis_re_tdata  (128'd0),
        .s_axis_re_tvalid (1'b0),
        .s_axis_re_tready (s_axis_re_tready),
        .s_axis_re_tlast  (1'b0),
        .s_axis_re_tuser  (1'b0),
        .m_axis_eq_tdata  (m_axis_eq_tdata),
        .m_axis_eq_tvalid (m_axis_eq_tvalid),
        .m_axis_eq_tready (1'b1),
        .m_axis_eq_tlast  (m_axis_eq_tlast),
        .s_axil_awaddr    (12'h000),
        .s_axil_awvalid   (1'b0),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (32'd0),
        .s_axil_wstrb     (4'h0),
        .s_axil_wvalid    (1'b0),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (1'b0),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
