module ceq_ls (
    input  wire         clk,
    input  wire         rst,

    input  wire         g_valid,
    input  wire [127:0] g_data,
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

    localparam META = 1 + 7 + 4 + 1 + 1 + 1 + 6 + 2 + 1 + 1;

    // antennas 2 and 3 wait one cycle, the multipliers serve antennas 0 and 1 first
    reg [63:0]     held_data;
    reg [15:0]     held_cos;
    reg [15:0]     held_sin;
    reg            second;
    reg [META-1:0] held_meta;

    wire [META-1:0] in_meta = {g_symbol, g_k, g_prb, g_last, g_bank, g_scheduled, g_user, g_class, g_seg_start, g_seg_end};

    always @(posedge clk) begin
        if (rst) begin
            second <= 1'b0;
        end else begin
            second <= g_valid;
        end
        if (g_valid) begin
            held_data <= g_data[127:64];
            held_cos  <= g_cos;
            held_sin  <= g_sin;
            held_meta <= in_meta;
        end
    end

    wire [63:0] pair_data = second ? held_data : g_data[63:0];
    wire [15:0] ref_cos   = second ? held_cos  : g_cos;
    wire [15:0] ref_sin   = second ? held_sin  : g_sin;

    // radix-4 Booth digits of the reference, shared by both antennas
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

    wire [23:0] cos_digits = booth_digits(ref_cos);
    wire [23:0] sin_digits = booth_digits(ref_sin);

    // stage 1: hI = yI cr + yQ ci and hQ = yQ cr - yI ci, compressed to two rows
    reg [W-1:0] p_sum   [0:3];
    reg [W-1:0] p_carry [0:3];
    reg         p_second;
    reg         p_valid;

    genvar antenna;
    generate
        for (antenna = 0; antenna < 2; antenna = antenna + 1) begin : g_antenna
            wire [15:0] y_i = pair_data[32*antenna +: 16];
            wire [15:0] y_q = pair_data[32*antenna+16 +: 16];

            wire [ROWS*W-1:0] rows_i = {OFFSET, booth_rows(y_q, sin_digits, 1'b0), booth_rows(y_i, cos_digits, 1'b0)};
            wire [ROWS*W-1:0] rows_q = {OFFSET, booth_rows(y_i, sin_digits, 1'b1), booth_rows(y_q, cos_digits, 1'b0)};

            wire [2*W-1:0] pair_i = compress(rows_i);
            wire [2*W-1:0] pair_q = compress(rows_q);

            always @(posedge clk) begin
                p_sum[2*antenna]     <= pair_i[W-1:0];
                p_carry[2*antenna]   <= pair_i[2*W-1:W];
                p_sum[2*antenna+1]   <= pair_q[W-1:0];
                p_carry[2*antenna+1] <= pair_q[2*W-1:W];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= second;
        end
        p_second <= second;
    end

    // stage 2: final add
    reg [W-1:0] s_total [0:3];
    reg         s_second;
    reg         s_valid;

    integer component;
    always @(posedge clk) begin
        for (component = 0; component < 4; component = component + 1) begin
            s_total[component] <= p_sum[component] + p_carry[component];
        end
        if (rst) begin
            s_valid <= 1'b0;
        end else begin
            s_valid <= p_valid;
        end
        s_second <= p_second;
    end

    // stage 3: rounding into the low or high half of the output
    wire [63:0] rounded;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_round
            ceq_round #(
                .IN_W       (W),
                .SHIFT      (15),
                .OUT_W      (16),
                .SIGNED_OUT (1)
            ) u_round (
                .din  (s_total[part]),
                .dout (rounded[16*part +: 16])
            );
        end
    endgenerate

    // the metadata of the beat is still held while its first half rounds
    always @(posedge clk) begin
        if (rst) begin
            l_valid <= 1'b0;
        end else begin
            l_valid <= s_valid;
        end
        if (s_second) begin
            l_ls[127:64] <= l_scheduled ? rounded : 64'd0;
        end else begin
            l_ls[63:0] <= held_meta[10] ? rounded : 64'd0;
            {l_symbol, l_k, l_prb, l_last, l_bank, l_scheduled, l_user, l_class, l_seg_start, l_seg_end} <= held_meta;
        end
    end

endmodule
