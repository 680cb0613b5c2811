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

    // stage 1: products of y and conj(r)
    reg signed [31:0] p_icos [0:1];
    reg signed [31:0] p_qsin [0:1];
    reg signed [31:0] p_qcos [0:1];
    reg signed [31:0] p_isin [0:1];
    reg               p_second;
    reg               p_valid;

    integer antenna;
    always @(posedge clk) begin
        for (antenna = 0; antenna < 2; antenna = antenna + 1) begin
            p_icos[antenna] <= $signed(pair_data[32*antenna +: 16]) * $signed(ref_cos);
            p_qsin[antenna] <= $signed(pair_data[32*antenna+16 +: 16]) * $signed(ref_sin);
            p_qcos[antenna] <= $signed(pair_data[32*antenna+16 +: 16]) * $signed(ref_cos);
            p_isin[antenna] <= $signed(pair_data[32*antenna +: 16]) * $signed(ref_sin);
        end
        if (rst) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= second;
        end
        p_second <= second;
    end

    // stage 2: sums
    reg signed [32:0] s_total [0:3];
    reg               s_second;
    reg               s_valid;

    always @(posedge clk) begin
        for (antenna = 0; antenna < 2; antenna = antenna + 1) begin
            s_total[2*antenna]   <= {p_icos[antenna][31], p_icos[antenna]} + {p_qsin[antenna][31], p_qsin[antenna]};
            s_total[2*antenna+1] <= {p_qcos[antenna][31], p_qcos[antenna]} - {p_isin[antenna][31], p_isin[antenna]};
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

    genvar component;
    generate
        for (component = 0; component < 4; component = component + 1) begin : g_round
            ceq_round #(
                .IN_W       (33),
                .SHIFT      (15),
                .OUT_W      (16),
                .SIGNED_OUT (1)
            ) u_round (
                .din  (s_total[component]),
                .dout (rounded[16*component +: 16])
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
