module ceq_eq_lane (
    input  wire               clk,
    input  wire               rst,
    input  wire               start,
    input  wire [127:0]       y,
    input  wire [127:0]       w,
    output wire               acc_valid,
    output wire signed [35:0] acc_i,
    output wire signed [35:0] acc_q
);

    reg [127:0] lane_y;
    reg [127:0] lane_w;
    reg [7:0]   lane_phase;

    // antenna a sits at the bottom of the shift registers in the cycle of lane_phase[a]
    always @(posedge clk) begin
        lane_y <= start ? y : {32'd0, lane_y[127:32]};
        lane_w <= start ? w : {32'd0, lane_w[127:32]};
    end

    always @(posedge clk) begin
        if (rst)
            lane_phase <= 8'd0;
        else
            lane_phase <= {lane_phase[6:0], start};
    end

    assign acc_valid = lane_phase[7];

    // operand sums for the three-multiply product
    // conj(W) Y: re = yi (wi - wq) + wq (yi + yq), im = yi (wi - wq) + wi (yq - yi)
    wire signed [15:0] y_i = lane_y[15:0];
    wire signed [15:0] y_q = lane_y[31:16];
    wire signed [15:0] w_i = lane_w[15:0];
    wire signed [15:0] w_q = lane_w[31:16];

    reg signed [16:0] lane_w_diff;
    reg signed [16:0] lane_y_sum;
    reg signed [16:0] lane_y_diff;
    reg [15:0]        lane_y_i;
    reg [15:0]        lane_w_i;
    reg [15:0]        lane_w_q;

    always @(posedge clk) begin
        lane_w_diff <= {w_i[15], w_i} - {w_q[15], w_q};
        lane_y_sum  <= {y_i[15], y_i} + {y_q[15], y_q};
        lane_y_diff <= {y_q[15], y_q} - {y_i[15], y_i};
        lane_y_i <= y_i;
        lane_w_i <= w_i;
        lane_w_q <= w_q;
    end

    // partial products, split at bit 8 of the 16-bit operand
    reg signed [25:0] lane_k1_low;
    reg signed [24:0] lane_k1_high;
    reg signed [25:0] lane_k2_low;
    reg signed [24:0] lane_k2_high;
    reg signed [25:0] lane_k3_low;
    reg signed [24:0] lane_k3_high;

    always @(posedge clk) begin
        lane_k1_low  <= lane_w_diff * $signed({1'b0, lane_y_i[7:0]});
        lane_k1_high <= lane_w_diff * $signed(lane_y_i[15:8]);
        lane_k2_low  <= lane_y_diff * $signed({1'b0, lane_w_i[7:0]});
        lane_k2_high <= lane_y_diff * $signed(lane_w_i[15:8]);
        lane_k3_low  <= lane_y_sum * $signed({1'b0, lane_w_q[7:0]});
        lane_k3_high <= lane_y_sum * $signed(lane_w_q[15:8]);
    end

    function [35:0] low36;
        input signed [25:0] value;
        low36 = {{10{value[25]}}, value};
    endfunction

    function [35:0] high36;
        input signed [24:0] value;
        high36 = {{3{value[24]}}, value, 8'd0};
    endfunction

    // 3:2 compressor, carries wrap at bit 36 because the exact sum fits
    function [71:0] csa;
        input [35:0] a;
        input [35:0] b;
        input [35:0] c;
        csa = {(a & b | a & c | b & c) << 1, a ^ b ^ c};
    endfunction

    // carry-save accumulation, the carry-propagate add is one stage later
    reg [35:0] lane_acc_i_sum;
    reg [35:0] lane_acc_i_carry;
    reg [35:0] lane_acc_q_sum;
    reg [35:0] lane_acc_q_carry;

    wire        first = lane_phase[2];
    wire [35:0] base_i_sum   = first ? 36'd0 : lane_acc_i_sum;
    wire [35:0] base_i_carry = first ? 36'd0 : lane_acc_i_carry;
    wire [35:0] base_q_sum   = first ? 36'd0 : lane_acc_q_sum;
    wire [35:0] base_q_carry = first ? 36'd0 : lane_acc_q_carry;

    wire [71:0] i_level1a = csa(low36(lane_k1_low), high36(lane_k1_high), low36(lane_k3_low));
    wire [71:0] i_level1b = csa(high36(lane_k3_high), base_i_sum, base_i_carry);
    wire [71:0] i_level2  = csa(i_level1a[35:0], i_level1a[71:36], i_level1b[35:0]);
    wire [71:0] i_level3  = csa(i_level2[35:0], i_level2[71:36], i_level1b[71:36]);

    wire [71:0] q_level1a = csa(low36(lane_k1_low), high36(lane_k1_high), low36(lane_k2_low));
    wire [71:0] q_level1b = csa(high36(lane_k2_high), base_q_sum, base_q_carry);
    wire [71:0] q_level2  = csa(q_level1a[35:0], q_level1a[71:36], q_level1b[35:0]);
    wire [71:0] q_level3  = csa(q_level2[35:0], q_level2[71:36], q_level1b[71:36]);

    always @(posedge clk) begin
        lane_acc_i_sum   <= i_level3[35:0];
        lane_acc_i_carry <= i_level3[71:36];
        lane_acc_q_sum   <= q_level3[35:0];
        lane_acc_q_carry <= q_level3[71:36];
    end

    // resolve, valid with lane_phase[7] only
    reg [35:0] lane_sum_i;
    reg [35:0] lane_sum_q;

    always @(posedge clk) begin
        lane_sum_i <= lane_acc_i_sum + lane_acc_i_carry;
        lane_sum_q <= lane_acc_q_sum + lane_acc_q_carry;
    end

    assign acc_i = lane_sum_i;
    assign acc_q = lane_sum_q;

endmodule
