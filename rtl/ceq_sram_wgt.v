module ceq_sram_wgt (
    input  wire         clk,
    input  wire         reset,

    input  wire         eq_req,
    input  wire [7:0]   eq_addr,
    output wire         eq_rvalid,

    input  wire         wr_req,
    input  wire [7:0]   wr_addr,
    input  wire [127:0] wr_data,
    output wire         wr_gnt,

    output wire [127:0] rd_data
);

    // fixed priority: equalizer read, weight write
    assign wr_gnt = wr_req & ~eq_req;

    wire         enable  = eq_req | wr_req;
    wire [7:0]   address = eq_req ? eq_addr : wr_addr;
    wire [127:0] rd_out;

    (* keep *)
    fakeram_256x128 u_macro (
        .rd_out  (rd_out),
        .addr_in (address),
        .we_in   (wr_gnt),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (enable)
    );

    // read tracking
    reg [1:0] eq_pending;

    always @(posedge clk) begin
        if (reset) begin
            eq_pending <= 2'b00;
        end else begin
            eq_pending <= {eq_pending[0], eq_req};
        end
    end

    assign eq_rvalid = eq_pending[1];

    // read column
    reg [127:0] rd_col;

    always @(posedge clk) begin
        if (eq_pending[0]) begin
            rd_col <= rd_out;
        end
    end

    assign rd_data = rd_col;

endmodule
