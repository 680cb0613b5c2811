module ceq_axil (
    input  wire        s_axil_aclk,
    input  wire        axil_reset,
    input  wire        core_reset,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    output reg         core_req,
    output reg         core_write,
    output reg  [9:0]  core_addr,
    output reg  [31:0] core_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata,
    input  wire        core_error
);

    localparam [31:0] ID_VALUE = 32'h4345_5101;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    localparam [2:0] IDLE           = 3'd0;
    localparam [2:0] WRITE_ACCEPT   = 3'd1;
    localparam [2:0] READ_ACCEPT    = 3'd2;
    localparam [2:0] CORE_WAIT      = 3'd3;
    localparam [2:0] WRITE_RESPONSE = 3'd4;
    localparam [2:0] READ_RESPONSE  = 3'd5;

    // input registers at the pins
    reg        aw_valid_q;
    reg [11:2] aw_addr_q;
    reg        w_valid_q;
    reg [31:0] w_data_q;
    reg [3:0]  w_strb_q;
    reg        ar_valid_q;
    reg [11:2] ar_addr_q;
    reg        core_reset_q;

    always @(posedge s_axil_aclk) begin
        if (axil_reset) begin
            aw_valid_q <= 1'b0;
            w_valid_q  <= 1'b0;
            ar_valid_q <= 1'b0;
        end else begin
            aw_valid_q <= s_axil_awvalid;
            w_valid_q  <= s_axil_wvalid;
            ar_valid_q <= s_axil_arvalid;
        end
        aw_addr_q    <= s_axil_awaddr[11:2];
        w_data_q     <= s_axil_wdata;
        w_strb_q     <= s_axil_wstrb;
        ar_addr_q    <= s_axil_araddr[11:2];
        core_reset_q <= core_reset;
    end

    // arbitration: reads and writes alternate, core addresses wait out a core reset
    reg write_first;

    wire write_to_core = |aw_addr_q[11:4];
    wire read_to_core  = |ar_addr_q[11:4];
    wire write_allowed = aw_valid_q & w_valid_q & ~(write_to_core & core_reset_q);
    wire read_allowed  = ar_valid_q & ~(read_to_core & core_reset_q);
    wire take_write    = write_allowed & (write_first | ~read_allowed);
    wire take_read     = read_allowed & ~take_write;

    // local registers
    wire [31:0] local_rdata = (ar_addr_q[11:2] == 10'd0) ? ID_VALUE :
                              (ar_addr_q[11:2] == 10'd1) ? {31'd0, core_reset_q} :
                              32'd0;

    // access state
    reg [2:0]  state;
    reg        cmd_strobe_ok;
    reg        cmd_to_core;
    reg        awready_q;
    reg        wready_q;
    reg        arready_q;
    reg        bvalid_q;
    reg [1:0]  bresp_q;
    reg        rvalid_q;
    reg [1:0]  rresp_q;
    reg [31:0] rdata_q;

    always @(posedge s_axil_aclk) begin
        if (axil_reset) begin
            state       <= IDLE;
            write_first <= 1'b1;
            core_req    <= 1'b0;
            awready_q   <= 1'b0;
            wready_q    <= 1'b0;
            arready_q   <= 1'b0;
            bvalid_q    <= 1'b0;
            bresp_q     <= OKAY;
            rvalid_q    <= 1'b0;
            rresp_q     <= OKAY;
            rdata_q     <= 32'd0;
            core_write  <= 1'b0;
            core_addr   <= 10'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take_write) begin
                        state         <= WRITE_ACCEPT;
                        write_first   <= 1'b0;
                        awready_q     <= 1'b1;
                        wready_q      <= 1'b1;
                        core_write    <= 1'b1;
                        core_addr     <= aw_addr_q[11:2];
                        core_wdata    <= w_data_q;
                        cmd_strobe_ok <= (w_strb_q == 4'hf);
                        cmd_to_core   <= write_to_core;
                    end else if (take_read) begin
                        state         <= READ_ACCEPT;
                        write_first   <= 1'b1;
                        arready_q     <= 1'b1;
                        core_write    <= 1'b0;
                        core_addr     <= ar_addr_q[11:2];
                        cmd_to_core   <= read_to_core;
                        rdata_q       <= local_rdata;
                    end
                end

                WRITE_ACCEPT: begin
                    awready_q <= 1'b0;
                    wready_q  <= 1'b0;
                    if (!cmd_strobe_ok || (cmd_to_core && core_reset_q)) begin
                        state    <= WRITE_RESPONSE;
                        bvalid_q <= 1'b1;
                        bresp_q  <= SLVERR;
                    end else if (!cmd_to_core) begin
                        state    <= WRITE_RESPONSE;
                        bvalid_q <= 1'b1;
                        bresp_q  <= OKAY;
                    end else begin
                        state    <= CORE_WAIT;
                    end
                end

                READ_ACCEPT: begin
                    arready_q <= 1'b0;
                    if (cmd_to_core && core_reset_q) begin
                        state    <= READ_RESPONSE;
                        rvalid_q <= 1'b1;
                        rresp_q  <= SLVERR;
                        rdata_q  <= 32'd0;
                    end else if (!cmd_to_core) begin
                        state    <= READ_RESPONSE;
                        rvalid_q <= 1'b1;
                        rresp_q  <= OKAY;
                    end else begin
                        state    <= CORE_WAIT;
                    end
                end

                // a request is raised only once the previous answer has been withdrawn,
                // so an answer left over from before a reset of this slave is never taken
                CORE_WAIT: begin
                    if (core_reset_q) begin
                        core_req <= 1'b0;
                        if (core_write) begin
                            state    <= WRITE_RESPONSE;
                            bvalid_q <= 1'b1;
                            bresp_q  <= SLVERR;
                        end else begin
                            state    <= READ_RESPONSE;
                            rvalid_q <= 1'b1;
                            rresp_q  <= SLVERR;
                            rdata_q  <= 32'd0;
                        end
                    end else if (!core_req) begin
                        if (!core_ack) begin
                            core_req <= 1'b1;
                        end
                    end else if (core_ack) begin
                        core_req <= 1'b0;
                        if (core_write) begin
                            state    <= WRITE_RESPONSE;
                            bvalid_q <= 1'b1;
                            bresp_q  <= core_error ? SLVERR : OKAY;
                        end else begin
                            state    <= READ_RESPONSE;
                            rvalid_q <= 1'b1;
                            rresp_q  <= core_error ? SLVERR : OKAY;
                            rdata_q  <= core_rdata;
                        end
                    end
                end

                WRITE_RESPONSE: begin
                    if (s_axil_bready) begin
                        state    <= IDLE;
                        bvalid_q <= 1'b0;
                    end
                end

                READ_RESPONSE: begin
                    if (s_axil_rready) begin
                        state    <= IDLE;
                        rvalid_q <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // handshakes drop in the first cycle of a reset of this slave
    assign s_axil_awready = awready_q & ~axil_reset;
    assign s_axil_wready  = wready_q & ~axil_reset;
    assign s_axil_arready = arready_q & ~axil_reset;
    assign s_axil_bvalid  = bvalid_q & ~axil_reset;
    assign s_axil_rvalid  = rvalid_q & ~axil_reset;
    assign s_axil_bresp   = bresp_q;
    assign s_axil_rresp   = rresp_q;
    assign s_axil_rdata   = rdata_q;

endmodule
