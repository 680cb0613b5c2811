module ceq_sram_est (
    input  wire         clk,
    input  wire         reset,

    input  wire         wr_req,
    input  wire [7:0]   wr_addr,
    input  wire [127:0] wr_data,
    output wire         wr_gnt,

    input  wire         dop_req,
    input  wire [7:0]   dop_addr,
    output wire         dop_gnt,
    output wire         dop_rvalid,

    input  wire         wgt_req,
    input  wire [7:0]   wgt_addr,
    output wire         wgt_gnt,
    output wire         wgt_rvalid,

    output wire [127:0] rd_data
);

    // fixed priority: denoiser write, doppler read, weight read
    assign wr_gnt  = wr_req;
    assign dop_gnt = dop_req & ~wr_req;
    assign wgt_gnt = wgt_req & ~wr_req & ~dop_req;

    wire         enable  = wr_req | dop_req | wgt_req;
    wire [7:0]   address = wr_req ? wr_addr : (dop_req ? dop_addr : wgt_addr);
    wire [127:0] rd_out;

    (* keep *)
    fakeram_256x128 u_macro (
        .rd_out  (rd_out),
        .addr_in (address),
        .we_in   (wr_req),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (enable)
    );

    // read tracking
    reg [1:0] dop_pending;
    reg [1:0] wgt_pending;

    always @(posedge clk) begin
        if (reset) begin
            dop_pending <= 2'b00;
            wgt_pending <= 2'b00;
        end else begin
            dop_pending <= {dop_pending[0], dop_gnt};
            wgt_pending <= {wgt_pending[0], wgt_gnt};
        end
    end

    assign dop_rvalid = dop_pending[1];
    assign wgt_rvalid = wgt_pending[1];

    // read column
    reg [127:0] rd_col;

    always @(posedge clk) begin
        if (dop_pending[0] | wgt_pending[0]) begin
            rd_col <= rd_out;
        end
    end

    assign rd_data = rd_col;

endmodule
