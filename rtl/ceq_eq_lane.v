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

    // radix-4 Booth product as sum and carry rows, exact modulo 2^36
    // Each digit row carries its sign bit inverted, and one constant row takes back the
    // offset that this adds.
    localparam ROWS = 10;
    localparam [35:0] SIGN_OFFSET = 36'd0 - 36'hAAAA0000;

    function [71:0] compress;
        input [ROWS*36-1:0] rows;
        reg   [3*ROWS*36-1:0] queue;
        reg   [35:0] a;
        reg   [35:0] b;
        reg   [35:0] c;
        integer n;
        begin
            queue = {(3*ROWS*36){1'b0}};
            queue[ROWS*36-1:0] = rows;
            for (n = 0; n < ROWS - 2; n = n + 1) begin
                a = queue[(3*n)*36 +: 36];
                b = queue[(3*n+1)*36 +: 36];
                c = queue[(3*n+2)*36 +: 36];
                queue[(ROWS+2*n)*36 +: 36] = a ^ b ^ c;
                queue[(ROWS+2*n+1)*36 +: 36] = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
            end
            compress = {queue[(3*ROWS-5)*36 +: 36], queue[(3*ROWS-6)*36 +: 36]};
        end
    endfunction

    function [71:0] booth_product;
        input [16:0] multiplicand;
        input [15:0] multiplier;
        reg   [16:0] padded;
        reg          one;
        reg          two;
        reg          negate;
        reg   [17:0] term;
        reg   [35:0] negates;
        reg   [ROWS*36-1:0] rows;
        integer n;
        begin
            padded = {multiplier, 1'b0};
            negates = 36'd0;
            for (n = 0; n < 8; n = n + 1) begin
                one = padded[2*n+1] ^ padded[2*n];
                two = (padded[2*n+2] & ~padded[2*n+1] & ~padded[2*n]) | (~padded[2*n+2] & padded[2*n+1] & padded[2*n]);
                negate = padded[2*n+2] & ~(padded[2*n+1] & padded[2*n]);
                term = (({18{one}} & {multiplicand[16], multiplicand}) | ({18{two}} & {multiplicand, 1'b0})) ^ {18{negate}};
                rows[n*36 +: 36] = {18'd0, ~term[17], term[16:0]} << (2*n);
                negates[2*n] = negate;
            end
            rows[8*36 +: 36] = negates;
            rows[9*36 +: 36] = SIGN_OFFSET;
            booth_product = compress(rows);
        end
    endfunction

    // products as sum and carry rows
    reg [35:0] lane_k1_sum;
    reg [35:0] lane_k1_carry;
    reg [35:0] lane_k2_sum;
    reg [35:0] lane_k2_carry;
    reg [35:0] lane_k3_sum;
    reg [35:0] lane_k3_carry;

    always @(posedge clk) begin
        {lane_k1_carry, lane_k1_sum} <= booth_product(lane_w_diff, lane_y_i);
        {lane_k2_carry, lane_k2_sum} <= booth_product(lane_y_diff, lane_w_i);
        {lane_k3_carry, lane_k3_sum} <= booth_product(lane_y_sum, lane_w_q);
    end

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

    wire [71:0] i_level1a = csa(lane_k1_sum, lane_k1_carry, lane_k3_sum);
    wire [71:0] i_level1b = csa(lane_k3_carry, base_i_sum, base_i_carry);
    wire [71:0] i_level2  = csa(i_level1a[35:0], i_level1a[71:36], i_level1b[35:0]);
    wire [71:0] i_level3  = csa(i_level2[35:0], i_level2[71:36], i_level1b[71:36]);

    wire [71:0] q_level1a = csa(lane_k1_sum, lane_k1_carry, lane_k2_sum);
    wire [71:0] q_level1b = csa(lane_k2_carry, base_q_sum, base_q_carry);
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
