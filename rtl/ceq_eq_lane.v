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
    reg [6:0]   lane_phase;
    reg         lane_valid;
    reg signed [35:0] lane_acc_i;
    reg signed [35:0] lane_acc_q;

    assign acc_valid = lane_valid;
    assign acc_i = lane_acc_i;
    assign acc_q = lane_acc_q;

    // load
    always @(posedge clk) begin
        if (start) begin
            lane_y <= y;
            lane_w <= w;
        end
    end

    always @(posedge clk) begin
        if (rst)
            lane_phase <= 7'd0;
        else
            lane_phase <= {lane_phase[5:0], start};
    end

    // antenna select
    reg [31:0] y_sel;
    reg [31:0] w_sel;
    integer a;

    always @(*) begin
        y_sel = 32'd0;
        w_sel = 32'd0;
        for (a = 0; a < 4; a = a + 1) begin
            if (lane_phase[a]) begin
                y_sel = lane_y[32*a +: 32];
                w_sel = lane_w[32*a +: 32];
            end
        end
    end

    reg [31:0] lane_y_op;
    reg [31:0] lane_w_op;

    always @(posedge clk) begin
        lane_y_op <= y_sel;
        lane_w_op <= w_sel;
    end

    wire signed [15:0] w_i = lane_w_op[15:0];
    wire signed [15:0] w_q = lane_w_op[31:16];
    wire signed [8:0]  y_i_low = {1'b0, lane_y_op[7:0]};
    wire signed [7:0]  y_i_high = lane_y_op[15:8];
    wire signed [8:0]  y_q_low = {1'b0, lane_y_op[23:16]};
    wire signed [7:0]  y_q_high = lane_y_op[31:24];

    // partial products
    reg signed [24:0] lane_ii_low;
    reg signed [23:0] lane_ii_high;
    reg signed [24:0] lane_qq_low;
    reg signed [23:0] lane_qq_high;
    reg signed [24:0] lane_iq_low;
    reg signed [23:0] lane_iq_high;
    reg signed [24:0] lane_qi_low;
    reg signed [23:0] lane_qi_high;

    always @(posedge clk) begin
        lane_ii_low  <= w_i * y_i_low;
        lane_ii_high <= w_i * y_i_high;
        lane_qq_low  <= w_q * y_q_low;
        lane_qq_high <= w_q * y_q_high;
        lane_iq_low  <= w_i * y_q_low;
        lane_iq_high <= w_i * y_q_high;
        lane_qi_low  <= w_q * y_i_low;
        lane_qi_high <= w_q * y_i_high;
    end

    // conj(W) Y of one antenna
    wire signed [33:0] ii = {{2{lane_ii_high[23]}}, lane_ii_high, 8'd0} + {{9{lane_ii_low[24]}}, lane_ii_low};
    wire signed [33:0] qq = {{2{lane_qq_high[23]}}, lane_qq_high, 8'd0} + {{9{lane_qq_low[24]}}, lane_qq_low};
    wire signed [33:0] iq = {{2{lane_iq_high[23]}}, lane_iq_high, 8'd0} + {{9{lane_iq_low[24]}}, lane_iq_low};
    wire signed [33:0] qi = {{2{lane_qi_high[23]}}, lane_qi_high, 8'd0} + {{9{lane_qi_low[24]}}, lane_qi_low};

    reg signed [33:0] lane_term_i;
    reg signed [33:0] lane_term_q;

    always @(posedge clk) begin
        lane_term_i <= ii + qq;
        lane_term_q <= iq - qi;
    end

    always @(posedge clk) begin
        if (rst)
            lane_valid <= 1'b0;
        else
            lane_valid <= lane_phase[6];
    end

    // accumulate
    wire signed [35:0] base_i = lane_phase[3] ? 36'sd0 : lane_acc_i;
    wire signed [35:0] base_q = lane_phase[3] ? 36'sd0 : lane_acc_q;

    always @(posedge clk) begin
        if (|lane_phase[6:3]) begin
            lane_acc_i <= base_i + {{2{lane_term_i[33]}}, lane_term_i};
            lane_acc_q <= base_q + {{2{lane_term_q[33]}}, lane_term_q};
        end
    end

endmodule
