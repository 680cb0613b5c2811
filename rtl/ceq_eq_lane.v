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
    reg [3:0]   lane_run;
    reg         lane_first;
    reg         lane_last;
    reg         lane_busy;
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
            lane_run <= 4'd0;
        else
            lane_run <= {lane_run[2:0], start};
    end

    // antenna select
    reg [31:0] y_sel;
    reg [31:0] w_sel;
    integer a;

    always @(*) begin
        y_sel = 32'd0;
        w_sel = 32'd0;
        for (a = 0; a < 4; a = a + 1) begin
            if (lane_run[a]) begin
                y_sel = lane_y[32*a +: 32];
                w_sel = lane_w[32*a +: 32];
            end
        end
    end

    wire signed [15:0] w_i = w_sel[15:0];
    wire signed [15:0] w_q = w_sel[31:16];
    wire signed [8:0]  y_i_low = {1'b0, y_sel[7:0]};
    wire signed [7:0]  y_i_high = y_sel[15:8];
    wire signed [8:0]  y_q_low = {1'b0, y_sel[23:16]};
    wire signed [7:0]  y_q_high = y_sel[31:24];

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

    always @(posedge clk) begin
        if (rst) begin
            lane_first <= 1'b0;
            lane_last <= 1'b0;
            lane_busy <= 1'b0;
            lane_valid <= 1'b0;
        end else begin
            lane_first <= lane_run[0];
            lane_last <= lane_run[3];
            lane_busy <= |lane_run;
            lane_valid <= lane_last;
        end
    end

    // accumulate conj(W) Y
    wire signed [35:0] ii = ({{4{lane_ii_high[23]}}, lane_ii_high, 8'd0}) + {{11{lane_ii_low[24]}}, lane_ii_low};
    wire signed [35:0] qq = ({{4{lane_qq_high[23]}}, lane_qq_high, 8'd0}) + {{11{lane_qq_low[24]}}, lane_qq_low};
    wire signed [35:0] iq = ({{4{lane_iq_high[23]}}, lane_iq_high, 8'd0}) + {{11{lane_iq_low[24]}}, lane_iq_low};
    wire signed [35:0] qi = ({{4{lane_qi_high[23]}}, lane_qi_high, 8'd0}) + {{11{lane_qi_low[24]}}, lane_qi_low};
    wire signed [35:0] base_i = lane_first ? 36'sd0 : lane_acc_i;
    wire signed [35:0] base_q = lane_first ? 36'sd0 : lane_acc_q;

    always @(posedge clk) begin
        if (lane_busy) begin
            lane_acc_i <= base_i + ii + qq;
            lane_acc_q <= base_q + iq - qi;
        end
    end

endmodule
