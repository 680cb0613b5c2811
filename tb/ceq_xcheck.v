`timescale 1ns/1ps

module ceq_xcheck;

    localparam real    PERIOD_NS = 0.90422;
    localparam integer CORE_RESET_CYCLES = 32;
    localparam integer AXIL_RESET_CYCLES = 16;
    localparam integer HANDSHAKE_LOW_EDGE = 3;
    localparam integer IDLE_CYCLES = 200;
    localparam integer READ_TIMEOUT = 100;
    localparam [11:0]  ADDR_ID = 12'h000;
    localparam [11:0]  ADDR_STATUS = 12'h014;
    localparam [31:0]  ID_VALUE = 32'h4345_5101;
    localparam [31:0]  STATUS_IDLE = 32'h0000_0009;

    // functional mode, reads driven by the bench
    reg  [11:0] s_axil_araddr = 12'h000;
    reg         s_axil_arvalid = 1'b0;
    reg         s_axil_rready = 1'b0;
    wire        scan_en = 1'b0;
    wire        scan_mode = 1'b0;
    wire [7:0]  scan_in = 8'd0;

`include "ceq_dut.vh"

    // clocks, s_axil_aclk is clk divided by two with rising edges aligned
    always begin
        #(PERIOD_NS / 2.0);
        clk = 1'b1;
        s_axil_aclk = ~s_axil_aclk;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
    end

    // every output port except the two data buses and scan_out
    // scan_out is not a control output, since in func mode it shows the last data register of each chain, which has no reset.
    wire [11:0] control = {s_axis_re_tready, m_axis_eq_tvalid, m_axis_eq_tlast, s_axil_awready, s_axil_wready,
                           s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid};

    integer failures = 0;
    integer checked_cycles = 0;
    reg     check_known = 1'b0;

    // scan_out, reported only on a netlist. On the RTL (XCHECK_RTL) the chains are not
    // stitched yet and scan_out stays low (specification, Scan): every bit is checked
    // at 0 from the start of the resets on, so an undriven or floating bit fails.
    integer scan_unknown_bits = 0;
    integer scan_unknown_cycles = 0;
    integer i;

    task fail;
        input [8*64-1:0] message;
        begin
            failures = failures + 1;
            if (failures <= 10)
                $display("ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

`ifdef XCHECK_RTL
    integer scan_low_cycles = 0;
    reg     check_scan_low = 1'b0;

    always @(negedge clk) begin
        if (check_scan_low) begin
            scan_low_cycles = scan_low_cycles + 1;
            if (scan_out !== 8'd0) begin
                fail("scan_out not low on the RTL");
                if (failures <= 10)
                    $display("  scan_out %b", scan_out);
            end
        end
    end
`endif

    // outputs are sampled in the middle of the clk cycle, when the logic has settled
    always @(negedge clk) begin
        if (check_known) begin
            checked_cycles = checked_cycles + 1;
            if (^control === 1'bx) begin
                fail("control output unknown");
                if (failures <= 10)
                    $display("  tready %b tvalid %b tlast %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b",
                             s_axis_re_tready, m_axis_eq_tvalid, m_axis_eq_tlast, s_axil_awready, s_axil_wready,
                             s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rresp, s_axil_rvalid);
            end
            if (checked_cycles == 1)
                for (i = 0; i < 8; i = i + 1)
                    if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
                        scan_unknown_bits = scan_unknown_bits + 1;
            if (^scan_out === 1'bx)
                scan_unknown_cycles = scan_unknown_cycles + 1;
        end
    end

    // handshakes are low from the third edge of each reset
    integer core_reset_edges = 0;
    integer axil_reset_edges = 0;

    always @(posedge clk) begin
        if (!rst_n)
            core_reset_edges = core_reset_edges + 1;
        else
            core_reset_edges = 0;
    end

    always @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn)
            axil_reset_edges = axil_reset_edges + 1;
        else
            axil_reset_edges = 0;
    end

    always @(negedge clk) begin
        if (!rst_n && core_reset_edges + 1 >= HANDSHAKE_LOW_EDGE
                && (s_axis_re_tready !== 1'b0 || m_axis_eq_tvalid !== 1'b0))
            fail("stream handshake not low in the core reset");
        if (!s_axil_aresetn && axil_reset_edges + 1 >= HANDSHAKE_LOW_EDGE && s_axil_aclk
                && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                    || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
            fail("AXI4-Lite handshake not low in the slave reset");
    end

    // one read, driven at falling clk edges in the high phase of s_axil_aclk
    task axil_read;
        input  [11:0] address;
        output [31:0] data;
        integer waited;
        begin
            @(posedge s_axil_aclk);
            @(negedge clk);
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            waited = 0;
            @(posedge s_axil_aclk);
            while (s_axil_arready !== 1'b1 && waited < READ_TIMEOUT) begin
                waited = waited + 1;
                @(posedge s_axil_aclk);
            end
            @(negedge clk);
            s_axil_arvalid = 1'b0;
            s_axil_rready = 1'b1;
            @(posedge s_axil_aclk);
            while (s_axil_rvalid !== 1'b1 && waited < READ_TIMEOUT) begin
                waited = waited + 1;
                @(posedge s_axil_aclk);
            end
            data = s_axil_rdata;
            if (waited >= READ_TIMEOUT)
                fail("read not answered");
            else if (s_axil_rresp !== 2'b00)
                fail("read not answered OKAY");
            @(negedge clk);
            s_axil_rready = 1'b0;
        end
    endtask

    reg [31:0] read_data;

    initial begin
        // every register starts unknown, and both resets fall before the first clock edge
        #(PERIOD_NS * 0.2);
        if (^control !== 1'bx)
            fail("every control output known before the reset, so the start was not unknown");
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
`ifdef XCHECK_RTL
        check_scan_low = 1'b1;
`endif

        // both resets at their minimum length, the slave released in the low phase of s_axil_aclk
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        if (axil_reset_edges < AXIL_RESET_CYCLES)
            fail("slave reset shorter than its minimum");
        if (s_axil_aclk)
            @(negedge s_axil_aclk);
        #(PERIOD_NS * 0.25);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        check_known = 1'b1;

        repeat (IDLE_CYCLES) @(posedge clk);
        axil_read(ADDR_ID, read_data);
        if (read_data !== ID_VALUE)
            fail("ID read back wrong");
        axil_read(ADDR_STATUS, read_data);
        if (read_data !== STATUS_IDLE)
            fail("STATUS not idle after the reset");
        repeat (IDLE_CYCLES) @(posedge clk);

`ifdef XCHECK_RTL
        $display("XCHECK INFO: scan_out checked at 0 in %0d cycles from the start of the resets (RTL)",
                 scan_low_cycles);
        if (scan_low_cycles == 0)
            fail("scan_out never sampled");
`else
        $display("XCHECK INFO: scan_out %0d of 8 bits unknown after reset, unknown in %0d of %0d cycles, not checked",
                 scan_unknown_bits, scan_unknown_cycles, checked_cycles);
`endif
        if (failures != 0)
            $fatal(1, "XCHECK FAIL: %0d errors", failures);
`ifdef XCHECK_RTL
        $display("XCHECK PASS: %0d cycles after reset, no control output unknown, scan_out low", checked_cycles);
`else
        $display("XCHECK PASS: %0d cycles after reset, no control output unknown", checked_cycles);
`endif
        $finish;
    end

endmodule
