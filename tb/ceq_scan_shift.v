`timescale 1ns/1ps

module ceq_scan_shift;

    parameter integer CYCLES = 4096;

    localparam real    PERIOD_NS = 10.0;
    localparam integer CHAINS = 8;
    localparam integer CORE_RESET_CYCLES = 32;
    localparam integer SETTLE_CYCLES = 8;
    localparam integer MIN_OVERLAP = 256;

    // held in shift mode, AXI4-Lite reads idle
    reg  [7:0]  scan_in = 8'd0;
    wire        scan_en = 1'b1;
    wire        scan_mode = 1'b1;
    wire [11:0] s_axil_araddr = 12'h000;
    wire        s_axil_arvalid = 1'b0;
    wire        s_axil_rready = 1'b0;

`include "ceq_dut.vh"

    // shift mode: one tester clock on both clock ports
    always begin
        #(PERIOD_NS / 2.0);
        clk = 1'b1;
        s_axil_aclk = 1'b1;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
        s_axil_aclk = 1'b0;
    end

    // traced chains
    integer expected_length [0:CHAINS-1];
    integer expected_inversions [0:CHAINS-1];
    integer chain;
    integer longest;
    reg     traced;

    integer value;
    string  option;

    initial begin
        traced = 1'b1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            option = $sformatf("length%0d=%%d", chain);
            value = 0;
            if (!$value$plusargs(option, value) || value < 1)
                traced = 1'b0;
            expected_length[chain] = value;
            if (value > longest)
                longest = value;

            option = $sformatf("inversions%0d=%%d", chain);
            value = -1;
            if (!$value$plusargs(option, value) || value < 0)
                traced = 1'b0;
            expected_inversions[chain] = value;
        end
    end

    // pattern source, xorshift64 with its top byte on the eight scan inputs
    reg [63:0] state;
    reg [63:0] seed;

    task next_pattern;
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
        end
    endtask

    // bit e of a record is the scan input before clock edge e, or the scan output after it
    reg [CYCLES-1:0] applied [0:CHAINS-1];
    reg [CYCLES-1:0] observed [0:CHAINS-1];
    integer cycle;

    task drive;
        input integer position;
        begin
            next_pattern;
            scan_in = state[63:56];
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                applied[chain][position] = scan_in[chain];
        end
    endtask

    // A candidate length d matches when every output from edge d-1 on equals the
    // input d-1 edges earlier, either as it is or inverted. Unknown output bits never match.
    function match;
        input integer index;
        input integer length;
        input         inverted;
        reg [CYCLES-1:0] difference;
        reg [CYCLES-1:0] window;
        begin
            window = {CYCLES{1'b1}} << (length - 1);
            difference = (observed[index] ^ (applied[index] << (length - 1)) ^ {CYCLES{inverted}}) & window;
            match = (difference === {CYCLES{1'b0}});
        end
    endfunction

    integer failures;
    integer candidate;
    integer matching;
    integer measured;
    integer unknown;
    integer mismatch;
    integer polarity;
    reg     measured_polarity;
    reg     expected_polarity;
    string  lengths;

    initial begin
        failures = 0;
        seed = 64'h9e37_79b9_7f4a_7c15;
        if ($value$plusargs("seed=%h", seed) && seed == 64'd0)
            seed = 64'h1;
        state = seed;
        #(PERIOD_NS * 0.1);
        if (!traced)
            $fatal(1, "SCAN FAIL: chain lengths and inversions not given for all %0d chains", CHAINS);
        if (CYCLES - longest + 1 < longest + MIN_OVERLAP)
            $fatal(1, "SCAN FAIL: %0d shift cycles are too few for a chain of %0d flops", CYCLES, longest);

        // both resets together, then the synchronizers settle
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);

        // shift, sampled at the falling edge after each rising edge
        @(negedge clk);
        drive(0);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                observed[chain][cycle] = scan_out[chain];
            if (cycle + 1 < CYCLES)
                drive(cycle + 1);
        end

        // each chain against its traced length and inversion parity
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_polarity = expected_inversions[chain] % 2;
            matching = 0;
            measured = 0;
            measured_polarity = 1'b0;
            for (candidate = 1; candidate <= CYCLES - MIN_OVERLAP; candidate = candidate + 1) begin
                for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
                    if (match(chain, candidate, polarity[0])) begin
                        matching = matching + 1;
                        measured = candidate;
                        measured_polarity = polarity[0];
                    end
                end
            end

            unknown = 0;
            mismatch = -1;
            for (cycle = expected_length[chain] - 1; cycle < CYCLES; cycle = cycle + 1) begin
                if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1)
                    unknown = unknown + 1;
                if (mismatch < 0 && observed[chain][cycle]
                        !== (applied[chain][cycle - expected_length[chain] + 1] ^ expected_polarity))
                    mismatch = cycle;
            end

            if (matching == 1 && measured == expected_length[chain] && measured_polarity == expected_polarity
                    && unknown == 0 && mismatch < 0) begin
                $display("chain %0d: %0d flops traced and measured, %0s, pass", chain, measured,
                         measured_polarity ? "inverted" : "not inverted");
            end else begin
                failures = failures + 1;
                if (matching == 0)
                    $display("chain %0d: %0d flops traced, no length from 1 to %0d matches the pattern, FAIL",
                             chain, expected_length[chain], CYCLES - MIN_OVERLAP);
                else
                    $display("chain %0d: %0d flops traced, %0d matching lengths, the last %0d %0s, FAIL",
                             chain, expected_length[chain], matching, measured,
                             measured_polarity ? "inverted" : "not inverted");
                $display("  traced %0s, %0d unknown outputs after the flush, first mismatch at edge %0d",
                         expected_polarity ? "inverted" : "not inverted", unknown, mismatch);
            end
            if (chain == 0)
                lengths = $sformatf("%0d", expected_length[chain]);
            else
                lengths = $sformatf("%0s, %0d", lengths, expected_length[chain]);
        end

        if (failures != 0)
            $fatal(1, "SCAN FAIL: %0d of %0d chains, traced lengths %0s", failures, CHAINS, lengths);
        $display("SCAN PASS: %0d chains of %0s flops, %0d shift cycles", CHAINS, lengths, CYCLES);
        $finish;
    end

endmodule
