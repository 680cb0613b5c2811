module ceq_equalizer #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         x_valid,
    output wire         x_ready,
    input  wire [127:0] x_data,
    input  wire [3:0]   x_symbol,
    input  wire [6:0]   x_k,
    input  wire         x_last,
    input  wire         x_chunk_last,
    input  wire         x_bank,
    input  wire [9:0]   desc_chunk,

    output wire         wgt_req,
    output wire [7:0]   wgt_addr,
    input  wire [127:0] wgt_rdata,
    input  wire         wgt_rvalid,
    output wire         gain_req,
    output wire [7:0]   gain_addr,
    input  wire [27:0]  gain_rdata,

    output wire         ramp_bank,
    output wire [3:0]   ramp_symbol,
    input  wire [31:0]  ramp_phasor,

    output wire [63:0]  m_axis_eq_tdata,
    output wire         m_axis_eq_tvalid,
    input  wire         m_axis_eq_tready,
    output wire         m_axis_eq_tlast,

    output reg          eq_chunk_done,
    output reg          eq_bank,
    output wire         eq_busy
);

    // The output FIFO plus the output column hold every beat in flight, so a stalled
    // output stops new beats at x_ready and never stalls a lane.
    localparam DEPTH = 5 * LANES;
    localparam CAPACITY = DEPTH + 1;
    localparam [4:0] CREDITS = CAPACITY[4:0];
    localparam PTR_W = $clog2(DEPTH);
    localparam [PTR_W-1:0] LAST_ENTRY = DEPTH[PTR_W-1:0] - 1'b1;
    localparam LANE_W = (LANES > 2) ? 2 : 1;
    localparam [LANE_W-1:0] LAST_LANE = LANES[LANE_W-1:0] - 1'b1;

    integer l;
    genvar g;

    // radix-4 Booth product as sum and carry rows, exact modulo 2^36
    // Each digit row carries its sign bit inverted, and one constant row takes back the
    // offset that this adds.
    localparam ROWS = 11;
    localparam [35:0] SIGN_OFFSET = 36'd0 - 36'hAAAA80000;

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
        input [18:0] multiplicand;
        input [17:0] multiplier;
        reg   [18:0] padded;
        reg          one;
        reg          two;
        reg          negate;
        reg   [19:0] term;
        reg   [35:0] negates;
        reg   [ROWS*36-1:0] rows;
        integer n;
        begin
            padded = {multiplier, 1'b0};
            negates = 36'd0;
            for (n = 0; n < 9; n = n + 1) begin
                one = padded[2*n+1] ^ padded[2*n];
                two = (padded[2*n+2] & ~padded[2*n+1] & ~padded[2*n]) | (~padded[2*n+2] & padded[2*n+1] & padded[2*n]);
                negate = padded[2*n+2] & ~(padded[2*n+1] & padded[2*n]);
                term = (({20{one}} & {multiplicand[18], multiplicand}) | ({20{two}} & {multiplicand, 1'b0})) ^ {20{negate}};
                rows[n*36 +: 36] = {16'd0, ~term[19], term[18:0]} << (2*n);
                negates[2*n] = negate;
            end
            rows[9*36 +: 36] = negates;
            rows[10*36 +: 36] = SIGN_OFFSET;
            booth_product = compress(rows);
        end
    endfunction

    // credits and lane issue
    // x_ready crosses the die to the ingress, so it leaves a flop. The flop takes
    // the condition on the next state of the credit count and the lanes, which
    // gives the same value in every cycle as the condition on the present state.
    reg  [4:0]        in_flight;
    reg  [LANE_W-1:0] next_lane;
    reg  [2:0]        lane_hold [0:LANES-1];
    reg               ready;
    wire              handoff;
    wire              accept = x_valid & ready;

    assign x_ready = ready;

    wire [4:0]        in_flight_next = in_flight + {4'd0, accept} - {4'd0, handoff};
    wire [LANE_W-1:0] lane_after = (next_lane == LAST_LANE) ? {LANE_W{1'b0}} : next_lane + 1'b1;
    wire [LANE_W-1:0] next_lane_next = accept ? lane_after : next_lane;

    integer lane_index;
    reg [2:0] hold_next;
    always @(*) begin
        hold_next = 3'd0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            if (next_lane_next == lane_index[LANE_W-1:0]) begin
                if (accept && next_lane == lane_index[LANE_W-1:0])
                    hold_next = 3'b111;
                else
                    hold_next = {1'b0, lane_hold[lane_index][2:1]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            in_flight <= 5'd0;
            next_lane <= {LANE_W{1'b0}};
        end else begin
            ready <= (in_flight_next < CREDITS) && (hold_next == 3'd0);
            in_flight <= in_flight_next;
            next_lane <= next_lane_next;
        end
    end


    // input beat, delayed to meet its weight word and, later, its gain word
    reg [127:0]       in_y [0:2];
    reg [7:0]         in_valid;
    reg [13:0]        in_side [0:9];
    reg [LANE_W-1:0]  in_lane [0:2];

    always @(posedge clk) begin
        if (rst)
            in_valid <= 8'd0;
        else
            in_valid <= {in_valid[6:0], accept};
    end

    always @(posedge clk) begin
        in_y[0] <= x_data;
        in_y[1] <= in_y[0];
        in_y[2] <= in_y[1];
        in_side[0] <= {x_bank, x_chunk_last, x_last, x_symbol, x_k};
        for (l = 1; l < 10; l = l + 1)
            in_side[l] <= in_side[l-1];
        in_lane[0] <= next_lane;
        in_lane[1] <= in_lane[0];
        in_lane[2] <= in_lane[1];
    end

    // Weights are read as the beat arrives and gains seven cycles later, so the gain word
    // is on the read column in the cycle before the lane result.
    assign wgt_req = in_valid[0];
    assign wgt_addr = {in_side[0][13], in_side[0][6:0]};
    assign gain_req = in_valid[7];
    assign gain_addr = {in_side[7][13], in_side[7][6:0]};

    // lanes
    wire [LANES-1:0]   lane_done;
    wire signed [35:0] lane_i [0:LANES-1];
    wire signed [35:0] lane_q [0:LANES-1];

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            localparam [LANE_W-1:0] LANE = g[LANE_W-1:0];
            wire lane_start = in_valid[2] && wgt_rvalid && (in_lane[2] == LANE);

            always @(posedge clk) begin
                if (rst)
                    lane_hold[g] <= 3'd0;
                else if (accept && next_lane == LANE)
                    lane_hold[g] <= 3'b111;
                else
                    lane_hold[g] <= {1'b0, lane_hold[g][2:1]};
            end

            ceq_eq_lane u_lane (
                .clk       (clk),
                .rst       (rst),
                .start     (lane_start),
                .y         (in_y[2]),
                .w         (wgt_rdata),
                .acc_valid (lane_done[g]),
                .acc_i     (lane_i[g]),
                .acc_q     (lane_q[g])
            );
        end
    endgenerate

    // gain word and rounding mask of the finishing beat
    reg [34:0] gain_side;
    reg [30:0] gain_mask;
    reg [30:0] gain_half;

    wire [4:0] gain_shift = gain_rdata[20:16];

    always @(posedge clk) begin
        gain_side <= {in_side[9][13:7], gain_rdata};
        gain_mask <= (gain_shift == 5'd0) ? 31'd0 : ((31'd1 << (gain_shift - 5'd1)) - 31'd1);
        gain_half <= (gain_shift == 5'd0) ? 31'd0 : (31'd1 << (gain_shift - 5'd1));
    end

    reg signed [35:0] done_i;
    reg signed [35:0] done_q;

    always @(*) begin
        done_i = 36'sd0;
        done_q = 36'sd0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (lane_done[l]) begin
                done_i = done_i | lane_i[l];
                done_q = done_q | lane_q[l];
            end
        end
    end

    // rounding bias 2^(sh-1), one less for a negative sum
    wire [30:0] bias_i = done_i[35] ? gain_mask : gain_half;
    wire [30:0] bias_q = done_q[35] ? gain_mask : gain_half;

    reg               bias_valid;
    reg signed [36:0] bias_sum_i;
    reg signed [36:0] bias_sum_q;
    reg [34:0]        bias_side;
    reg [31:0]        bias_phasor;

    // The ramp phasor is read a cycle ahead and registered, because the phasor banks of the
    // Doppler unit are read through a wide multiplexer.
    assign ramp_bank = gain_side[34];
    assign ramp_symbol = gain_side[31:28];

    always @(posedge clk) begin
        if (rst)
            bias_valid <= 1'b0;
        else
            bias_valid <= |lane_done;
        bias_sum_i <= {done_i[35], done_i} + {6'd0, bias_i};
        bias_sum_q <= {done_q[35], done_q} + {6'd0, bias_q};
        bias_side <= gain_side;
        bias_phasor <= ramp_phasor;
    end

    // shift and saturate to 18 bits
    wire [4:0]         bias_shift = bias_side[20:16];
    wire signed [36:0] shifted_i = bias_sum_i >>> bias_shift;
    wire signed [36:0] shifted_q = bias_sum_q >>> bias_shift;

    function [17:0] saturate18;
        input signed [36:0] value;
        begin
            if (value > 37'sd131071)
                saturate18 = 18'h1FFFF;
            else if (value < -37'sd131072)
                saturate18 = 18'h20000;
            else
                saturate18 = value[17:0];
        end
    endfunction

    reg               x_valid_r;
    reg signed [17:0] x_i;
    reg signed [17:0] x_q;
    reg signed [15:0] x_cos;
    reg signed [16:0] x_sin_less_cos;
    reg signed [16:0] x_cos_plus_sin;
    reg [28:0]        x_side;
    reg [4:0]         x_chunk;

    wire signed [15:0] ramp_cos = bias_phasor[15:0];
    wire signed [15:0] ramp_sin = bias_phasor[31:16];

    always @(posedge clk) begin
        if (rst)
            x_valid_r <= 1'b0;
        else
            x_valid_r <= bias_valid;
        x_i <= saturate18(shifted_i);
        x_q <= saturate18(shifted_q);
        x_cos <= ramp_cos;
        x_sin_less_cos <= {ramp_sin[15], ramp_sin} - {ramp_cos[15], ramp_cos};
        x_cos_plus_sin <= {ramp_cos[15], ramp_cos} + {ramp_sin[15], ramp_sin};
        x_side <= {bias_side[33:21], bias_side[15:0]};
        x_chunk <= bias_side[34] ? desc_chunk[9:5] : desc_chunk[4:0];
    end

    // ramp multiply with three products:
    // I = c (Xi + Xq) - Xq (c + s), Q = c (Xi + Xq) + Xi (s - c)
    reg               op_valid;
    reg signed [18:0] op_sum;
    reg signed [17:0] op_i;
    reg signed [17:0] op_q;
    reg signed [15:0] op_cos;
    reg signed [16:0] op_sin_less_cos;
    reg signed [16:0] op_cos_plus_sin;
    reg [28:0]        op_side;
    reg [4:0]         op_chunk;

    always @(posedge clk) begin
        if (rst)
            op_valid <= 1'b0;
        else
            op_valid <= x_valid_r;
        op_sum <= {x_i[17], x_i} + {x_q[17], x_q};
        op_i <= x_i;
        op_q <= x_q;
        op_cos <= x_cos;
        op_sin_less_cos <= x_sin_less_cos;
        op_cos_plus_sin <= x_cos_plus_sin;
        op_side <= x_side;
        op_chunk <= x_chunk;
    end

    // partial products as sum and carry rows
    reg               pp_valid;
    reg [35:0]        pp_k1_sum;
    reg [35:0]        pp_k1_carry;
    reg [35:0]        pp_k2_sum;
    reg [35:0]        pp_k2_carry;
    reg [35:0]        pp_k3_sum;
    reg [35:0]        pp_k3_carry;
    reg [28:0]        pp_side;
    reg [4:0]         pp_chunk;

    always @(posedge clk) begin
        if (rst)
            pp_valid <= 1'b0;
        else
            pp_valid <= op_valid;
        {pp_k1_carry, pp_k1_sum} <= booth_product(op_sum, {{2{op_cos[15]}}, op_cos});
        {pp_k2_carry, pp_k2_sum} <= booth_product({op_i[17], op_i}, {op_sin_less_cos[16], op_sin_less_cos});
        {pp_k3_carry, pp_k3_sum} <= booth_product({op_q[17], op_q}, {op_cos_plus_sin[16], op_cos_plus_sin});
        pp_side <= op_side;
        pp_chunk <= op_chunk;
    end

    // products
    reg               prod_valid;
    reg signed [35:0] prod_k1;
    reg signed [35:0] prod_k2;
    reg signed [35:0] prod_k3;
    reg [28:0]        prod_side;
    reg [4:0]         prod_chunk;

    always @(posedge clk) begin
        if (rst)
            prod_valid <= 1'b0;
        else
            prod_valid <= pp_valid;
        prod_k1 <= pp_k1_sum + pp_k1_carry;
        prod_k2 <= pp_k2_sum + pp_k2_carry;
        prod_k3 <= pp_k3_sum + pp_k3_carry;
        prod_side <= pp_side;
        prod_chunk <= pp_chunk;
    end

    // complex sums
    reg               sum_valid;
    reg signed [35:0] sum_i;
    reg signed [35:0] sum_q;
    reg [28:0]        sum_side;
    reg [4:0]         sum_chunk;

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= prod_valid;
        sum_i <= prod_k1 - prod_k3;
        sum_q <= prod_k1 + prod_k2;
        sum_side <= prod_side;
        sum_chunk <= prod_chunk;
    end

    // round into the FIFO
    wire [15:0] out_i;
    wire [15:0] out_q;

    ceq_round #(.IN_W(36), .SHIFT(17), .OUT_W(16), .SIGNED_OUT(1)) u_round_i (
        .din  (sum_i),
        .dout (out_i)
    );

    ceq_round #(.IN_W(36), .SHIFT(17), .OUT_W(16), .SIGNED_OUT(1)) u_round_q (
        .din  (sum_q),
        .dout (out_q)
    );

    // tag: chunk, unassigned, symbol, user
    wire [15:0] beat_tag = {sum_chunk, sum_side[22], sum_side[26:23], sum_side[21:16]};
    wire [65:0] beat = {sum_side[28], sum_side[27], beat_tag, sum_side[15:0], out_q, out_i};

    reg [65:0] fifo [0:DEPTH-1];
    reg [PTR_W-1:0] fifo_write;
    reg [PTR_W-1:0] fifo_read;
    reg [3:0]  fifo_count;

    reg        out_col_valid;
    reg [63:0] out_col_data;
    reg        out_col_last;
    reg        out_col_chunk_last;

    assign handoff = out_col_valid & m_axis_eq_tready;
    wire fifo_pop = (fifo_count != 4'd0) && (!out_col_valid || handoff);

    always @(posedge clk) begin
        if (sum_valid)
            fifo[fifo_write] <= beat;
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_write <= {PTR_W{1'b0}};
            fifo_read <= {PTR_W{1'b0}};
            fifo_count <= 4'd0;
        end else begin
            if (sum_valid)
                fifo_write <= (fifo_write == LAST_ENTRY) ? {PTR_W{1'b0}} : fifo_write + 1'b1;
            if (fifo_pop)
                fifo_read <= (fifo_read == LAST_ENTRY) ? {PTR_W{1'b0}} : fifo_read + 1'b1;
            fifo_count <= fifo_count + {3'd0, sum_valid} - {3'd0, fifo_pop};
        end
    end

    // output column
    always @(posedge clk) begin
        if (rst) begin
            out_col_valid <= 1'b0;
            out_col_last <= 1'b0;
            out_col_chunk_last <= 1'b0;
        end else if (fifo_pop) begin
            out_col_valid <= 1'b1;
            out_col_last <= fifo[fifo_read][64];
            out_col_chunk_last <= fifo[fifo_read][65];
        end else if (handoff) begin
            out_col_valid <= 1'b0;
        end
        if (fifo_pop)
            out_col_data <= fifo[fifo_read][63:0];
    end

    assign m_axis_eq_tdata = out_col_data;
    assign m_axis_eq_tvalid = out_col_valid;
    assign m_axis_eq_tlast = out_col_last;

    always @(posedge clk) begin
        if (rst) begin
            eq_chunk_done <= 1'b0;
            eq_bank <= 1'b0;
        end else begin
            eq_chunk_done <= handoff & out_col_chunk_last;
            if (handoff & out_col_chunk_last)
                eq_bank <= ~eq_bank;
        end
    end

    assign eq_busy = (in_flight != 5'd0) | eq_chunk_done;

endmodule
