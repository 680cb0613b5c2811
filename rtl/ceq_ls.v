module ceq_ls (
    input  wire         clk,
    input  wire         rst,

    input  wire         g_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [127:0] g_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [15:0]  g_cos,
    input  wire [15:0]  g_sin,
    input  wire         g_symbol,
    input  wire [6:0]   g_k,
    input  wire [3:0]   g_prb,
    input  wire         g_last,
    input  wire         g_bank,
    input  wire         g_scheduled,
    input  wire [5:0]   g_user,
    input  wire [1:0]   g_class,
    input  wire         g_seg_start,
    input  wire         g_seg_end,

    output reg          l_valid,
    output reg  [127:0] l_ls,
    output reg          l_symbol,
    output reg  [6:0]   l_k,
    output reg  [3:0]   l_prb,
    output reg          l_last,
    output reg          l_bank,
    output reg          l_scheduled,
    output reg  [5:0]   l_user,
    output reg  [1:0]   l_class,
    output reg          l_seg_start,
    output reg          l_seg_end
);

    // The sequence generator holds the reference and the flags for four cycles from g_valid and
    // moves g_data down by one antenna a cycle, so antenna a is in bits 31:0 in cycle a.
    reg [3:1] antenna_step;

    always @(posedge clk) begin
        if (rst) begin
            antenna_step <= 3'd0;
        end else begin
            antenna_step <= {antenna_step[2:1], g_valid};
        end
    end

    always @(posedge clk) begin
        if (!rst && g_valid)
            assert (antenna_step == 3'd0);
    end

    wire [31:0] antenna_data = g_data[31:0];

    // radix-4 Booth digits of the reference
    // digit j = -2 m[2j+1] + m[2j] + m[2j-1], as one, two and negate selects
    localparam W    = 33;
    localparam ROWS = 19;

    function [23:0] booth_digits;
        input [15:0] m;
        reg   [16:0] padded;
        reg          b2;
        reg          b1;
        reg          b0;
        integer j;
        begin
            padded = {m, 1'b0};
            for (j = 0; j < 8; j = j + 1) begin
                b0 = padded[2*j];
                b1 = padded[2*j+1];
                b2 = padded[2*j+2];
                booth_digits[3*j]   = b1 ^ b0;
                booth_digits[3*j+1] = (b2 & ~b1 & ~b0) | (~b2 & b1 & b0);
                booth_digits[3*j+2] = b2 & ~(b1 & b0);
            end
        end
    endfunction

    // eight rows of x times the digits, each as {~sign, low 16 bits} with its offset in the constant row,
    // and the row of the negate bits; flip negates the digits
    function [9*W-1:0] booth_rows;
        input [15:0] x;
        input [23:0] digits;
        input        flip;
        reg   [16:0] magnitude;
        reg   [16:0] term;
        reg          negate;
        reg   [W-1:0] row;
        reg   [W-1:0] negates;
        integer j;
        begin
            negates = {W{1'b0}};
            for (j = 0; j < 8; j = j + 1) begin
                magnitude = ({17{digits[3*j]}} & {x[15], x}) | ({17{digits[3*j+1]}} & {x, 1'b0});
                negate    = flip ? ((digits[3*j] | digits[3*j+1]) & ~digits[3*j+2]) : digits[3*j+2];
                term      = magnitude ^ {17{negate}};
                row       = {{(W-17){1'b0}}, ~term[16], term[15:0]};
                booth_rows[j*W +: W] = row << (2*j);
                negates[2*j] = negate;
            end
            booth_rows[8*W +: W] = negates;
        end
    endfunction

    function [2*W-1:0] compress;
        input [ROWS*W-1:0] rows;
        reg [3*ROWS*W-1:0] queue;
        reg [W-1:0] a;
        reg [W-1:0] b;
        reg [W-1:0] c;
        integer step;
        begin
            queue = {(3*ROWS*W){1'b0}};
            queue[ROWS*W-1:0] = rows;
            for (step = 0; step < ROWS - 2; step = step + 1) begin
                a = queue[(3*step)*W +: W];
                b = queue[(3*step+1)*W +: W];
                c = queue[(3*step+2)*W +: W];
                queue[(ROWS+2*step)*W +: W]   = a ^ b ^ c;
                queue[(ROWS+2*step+1)*W +: W] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
            end
            compress = {queue[(3*ROWS-5)*W +: W], queue[(3*ROWS-6)*W +: W]};
        end
    endfunction

    // the sign offsets of two products, -2 (2^16 + 2^18 + ... + 2^30) modulo 2^33
    localparam [W-1:0] OFFSET = {W{1'b0}} - 33'h0AAAA0000;

    wire [23:0] cos_digits = booth_digits(g_cos);
    wire [23:0] sin_digits = booth_digits(g_sin);

    // stage 1: hI = yI cr + yQ ci and hQ = yQ cr - yI ci, compressed to two rows
    wire [15:0] y_i = antenna_data[15:0];
    wire [15:0] y_q = antenna_data[31:16];

    wire [ROWS*W-1:0] rows_i = {OFFSET, booth_rows(y_q, sin_digits, 1'b0), booth_rows(y_i, cos_digits, 1'b0)};
    wire [ROWS*W-1:0] rows_q = {OFFSET, booth_rows(y_i, sin_digits, 1'b1), booth_rows(y_q, cos_digits, 1'b0)};

    wire [2*W-1:0] pair_i = compress(rows_i);
    wire [2*W-1:0] pair_q = compress(rows_q);

    reg [W-1:0] p_sum_i;
    reg [W-1:0] p_carry_i;
    reg [W-1:0] p_sum_q;
    reg [W-1:0] p_carry_q;
    reg         p_last;
    reg         p_scheduled;

    always @(posedge clk) begin
        if (rst) begin
            p_last <= 1'b0;
        end else begin
            p_last <= antenna_step[3];
        end
        p_sum_i     <= pair_i[W-1:0];
        p_carry_i   <= pair_i[2*W-1:W];
        p_sum_q     <= pair_q[W-1:0];
        p_carry_q   <= pair_q[2*W-1:W];
        p_scheduled <= g_scheduled;
    end

    // stage 2: final add
    reg [W-1:0] s_total_i;
    reg [W-1:0] s_total_q;
    reg         s_last;
    reg         s_scheduled;

    always @(posedge clk) begin
        if (rst) begin
            s_last <= 1'b0;
        end else begin
            s_last <= p_last;
        end
        s_total_i   <= p_sum_i + p_carry_i;
        s_total_q   <= p_sum_q + p_carry_q;
        s_scheduled <= p_scheduled;
    end

    // stage 3: rounding
    wire [15:0] rounded_i;
    wire [15:0] rounded_q;

    ceq_round #(
        .IN_W       (W),
        .SHIFT      (15),
        .OUT_W      (16),
        .SIGNED_OUT (1)
    ) u_round_i (
        .din  (s_total_i),
        .dout (rounded_i)
    );

    ceq_round #(
        .IN_W       (W),
        .SHIFT      (15),
        .OUT_W      (16),
        .SIGNED_OUT (1)
    ) u_round_q (
        .din  (s_total_q),
        .dout (rounded_q)
    );

    wire [31:0] result = s_scheduled ? {rounded_q, rounded_i} : 32'd0;

    // The output shifts by an antenna every cycle, so the four antennas of a beat, which come in
    // consecutive cycles, line up in the cycle of l_valid and only then. The fields of the beat are
    // taken in its last antenna cycle, after the previous l_valid.
    always @(posedge clk) begin
        if (rst) begin
            l_valid <= 1'b0;
        end else begin
            l_valid <= s_last;
        end
        l_ls <= {result, l_ls[127:32]};
        if (antenna_step[3]) begin
            {l_symbol, l_k, l_prb, l_last, l_bank, l_scheduled, l_user, l_class, l_seg_start, l_seg_end} <=
                {g_symbol, g_k, g_prb, g_last, g_bank, g_scheduled, g_user, g_class, g_seg_start, g_seg_end};
        end
    end

endmodule
