module ceq_sram_cov (
    input  wire         clk,
    input  wire         reset,

    input  wire         cov_req,
    input  wire         cov_we,
    input  wire [5:0]   cov_addr,
    input  wire [255:0] cov_wdata,
    output wire         cov_gnt,
    output wire         cov_rvalid,

    input  wire         inv_req,
    input  wire         inv_we,
    input  wire [5:0]   inv_addr,
    input  wire [255:0] inv_wdata,
    output wire         inv_gnt,
    output wire         inv_rvalid,

    input  wire         wgt_req,
    input  wire [5:0]   wgt_addr,
    output wire         wgt_gnt,
    output wire         wgt_rvalid,

    output wire [255:0] rd_data
);

    // fixed priority: covariance unit, inversion engine, weight read
    assign cov_gnt = cov_req;
    assign inv_gnt = inv_req & ~cov_req;
    assign wgt_gnt = wgt_req & ~cov_req & ~inv_req;

    wire         enable      = cov_req | inv_req | wgt_req;
    wire         write       = cov_req ? cov_we : (inv_req & inv_we);
    wire [5:0]   address     = cov_req ? cov_addr : (inv_req ? inv_addr : wgt_addr);
    wire [255:0] write_data  = cov_req ? cov_wdata : inv_wdata;
    wire [255:0] rd_out;

    (* keep *)
    fakeram7_64x256 u_macro (
        .rd_out  (rd_out),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

    // read tracking
    reg [1:0] cov_pending;
    reg [1:0] inv_pending;
    reg [1:0] wgt_pending;

    always @(posedge clk) begin
        if (reset) begin
            cov_pending <= 2'b00;
            inv_pending <= 2'b00;
            wgt_pending <= 2'b00;
        end else begin
            cov_pending <= {cov_pending[0], cov_gnt & ~cov_we};
            inv_pending <= {inv_pending[0], inv_gnt & ~inv_we};
            wgt_pending <= {wgt_pending[0], wgt_gnt};
        end
    end

    assign cov_rvalid = cov_pending[1];
    assign inv_rvalid = inv_pending[1];
    assign wgt_rvalid = wgt_pending[1];

    // read column
    reg [255:0] rd_col;

    always @(posedge clk) begin
        if (cov_pending[0] | inv_pending[0] | wgt_pending[0]) begin
            rd_col <= rd_out;
        end
    end

    assign rd_data = rd_col;

endmodule
