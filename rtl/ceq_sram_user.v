module ceq_sram_user (
    input  wire        clk,
    input  wire        reset,

    input  wire        host_req,
    input  wire        host_we,
    input  wire [6:0]  host_addr,
    input  wire [63:0] host_wdata,
    output wire        host_gnt,
    output wire        host_rvalid,

    input  wire        seq_req,
    input  wire [6:0]  seq_addr,
    output wire        seq_gnt,
    output wire        seq_rvalid,

    output wire [63:0] rd_data
);

    // fixed priority: host access, seqgen read
    assign host_gnt = host_req;
    assign seq_gnt  = seq_req & ~host_req;

    wire        enable  = host_req | seq_req;
    wire        write   = host_req & host_we;
    wire [6:0]  address = host_req ? host_addr : seq_addr;
    wire [63:0] rd_out;

    (* keep *)
    fakeram7_128x64 u_macro (
        .rd_out  (rd_out),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (host_wdata),
        .clk     (clk),
        .ce_in   (enable)
    );

    // read tracking
    reg [1:0] host_pending;
    reg [1:0] seq_pending;

    always @(posedge clk) begin
        if (reset) begin
            host_pending <= 2'b00;
            seq_pending  <= 2'b00;
        end else begin
            host_pending <= {host_pending[0], host_gnt & ~host_we};
            seq_pending  <= {seq_pending[0], seq_gnt};
        end
    end

    assign host_rvalid = host_pending[1];
    assign seq_rvalid  = seq_pending[1];

    // read column
    reg [63:0] rd_col;

    always @(posedge clk) begin
        if (host_pending[0] | seq_pending[0]) begin
            rd_col <= rd_out;
        end
    end

    assign rd_data = rd_col;

endmodule
