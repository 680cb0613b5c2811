module ceq_weight (
    input  wire         clk,
    input  wire         rst,

    input  wire [7:0]   inv_count,
    input  wire [1:0]   dop_ready,
    input  wire [7:0]   desc_prbs,

    output wire         info_bank,
    output wire [3:0]   info_prb,
    input  wire         info_scheduled,
    input  wire [5:0]   info_user,
    input  wire [15:0]  info_b,
    output wire         half_bank,
    input  wire [31:0]  half_phasor,

    output reg          cov_req,
    output reg  [5:0]   cov_addr,
    input  wire         cov_gnt,
    input  wire [255:0] cov_rdata,
    input  wire         cov_rvalid,
    output reg          esta_req,
    output reg  [7:0]   esta_addr,
    input  wire         esta_gnt,
    input  wire [127:0] esta_rdata,
    input  wire         esta_rvalid,
    output reg          estb_req,
    output reg  [7:0]   estb_addr,
    input  wire         estb_gnt,
    input  wire [127:0] estb_rdata,
    input  wire         estb_rvalid,

    output reg          wgt_req,
    output reg  [7:0]   wgt_addr,
    output reg  [127:0] wgt_wdata,
    input  wire         wgt_gnt,
    output reg          gain_req,
    output reg  [7:0]   gain_addr,
    output reg  [31:0]  gain_wdata,
    input  wire         gain_gnt,

    output reg          wgt_done,
    output reg          wgt_bank,
    output wire         wgt_busy
);

    // Every subcarrier follows one fixed 54-cycle timeline and a new one starts at most
    // every 8 cycles, so each resource and register is used by one subcarrier at a time.
    // step[n] marks the subcarrier that is n cycles past its start.
    localparam LAST = 53;

    function [2:0] encode;
        input [7:0] onehot;
        integer i;
        begin
            encode = 3'd0;
            for (i = 0; i < 8; i = i + 1)
                if (onehot[i])
                    encode = i[2:0];
        end
    endfunction

    function [5:0] bit_length;
        input [35:0] value;
        integer i;
        begin
            bit_length = 6'd0;
            for (i = 0; i < 36; i = i + 1)
                if (value[i])
                    bit_length = i[5:0] + 6'd1;
        end
    endfunction

    function [15:0] saturate16;
        input signed [49:0] value;
        begin
            if (value > 50'sd32767)
                saturate16 = 16'h7FFF;
            else if (value < -50'sd32768)
                saturate16 = 16'h8000;
            else
                saturate16 = value[15:0];
        end
    endfunction

    reg  [LAST:1] step;
    wire          start;
    wire [LAST:0] at = {step, start};

    always @(posedge clk) begin
        if (rst)
            step <= {LAST{1'b0}};
        else
            step <= {step[LAST-1:1], start};
    end

    // chunk and PRB sequencing
    wire [3:0] bank_inverses = wgt_bank ? inv_count[7:4] : inv_count[3:0];
    wire [3:0] bank_prbs = wgt_bank ? desc_prbs[7:4] : desc_prbs[3:0];

    reg  [3:0]  prb;
    reg  [3:0]  sub;
    reg  [6:0]  k;
    reg  [1:0]  item;
    reg         prb_loaded;
    reg         prb_fetching;
    reg         prb_scheduled;
    reg  [5:0]  prb_user;
    reg  [15:0] prb_b;
    reg         cov_wait;
    reg         a_wait;
    reg         a_full;
    reg         b_wait;
    reg         b_full;
    reg         done_wait;
    wire        finish;

    assign info_bank = wgt_bank;
    assign info_prb = prb;
    assign half_bank = wgt_bank;

    wire prb_next = !prb_loaded && !prb_fetching && (prb < bank_prbs) && (bank_inverses > prb) && dop_ready[wgt_bank];

    // The inverse word is replaced only after the previous subcarrier has left the v = M h stage.
    wire v_clear = ~|step[8:1];
    wire prb_begin = prb_next && (!info_scheduled || v_clear);

    // The estimate buffers are refilled only after the running subcarrier has read them.
    wire est_clear = ~|at[3:0];
    wire est_fetch = prb_scheduled && (prb_fetching || prb_loaded);

    assign start = prb_loaded && (!prb_scheduled || (a_full && b_full)) && ~|step[7:1];
    wire last_item = (sub == 4'd11) && (prb == bank_prbs - 4'd1);

    reg [31:0]  wcol_phase;
    reg [255:0] wcol_inv;
    reg [127:0] wcol_est_a;
    reg [127:0] wcol_est_b;

    always @(posedge clk) begin
        if (rst) begin
            wgt_bank <= 1'b0;
            prb <= 4'd0;
            sub <= 4'd0;
            k <= 7'd0;
            item <= 2'd0;
            prb_loaded <= 1'b0;
            prb_fetching <= 1'b0;
            cov_req <= 1'b0;
            cov_wait <= 1'b0;
        end else begin
            if (prb_begin) begin
                prb_scheduled <= info_scheduled;
                prb_user <= info_user;
                prb_b <= info_b;
                cov_addr <= wgt_bank ? 6'd50 + {2'd0, prb} : 6'd40 + {2'd0, prb};
                if (info_scheduled) begin
                    cov_req <= 1'b1;
                    prb_fetching <= 1'b1;
                end else begin
                    prb_loaded <= 1'b1;
                end
            end

            if (cov_req && cov_gnt) begin
                cov_req <= 1'b0;
                cov_wait <= 1'b1;
            end

            if (cov_wait && cov_rvalid) begin
                cov_wait <= 1'b0;
                prb_fetching <= 1'b0;
                prb_loaded <= 1'b1;
            end

            if (start) begin
                item <= item + 2'd1;
                k <= k + 7'd1;
                if (sub == 4'd11) begin
                    sub <= 4'd0;
                    prb <= prb + 4'd1;
                    prb_loaded <= 1'b0;
                end else begin
                    sub <= sub + 4'd1;
                end
            end

            if (finish) begin
                wgt_bank <= ~wgt_bank;
                prb <= 4'd0;
                sub <= 4'd0;
                k <= 7'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (prb_begin)
            wcol_phase <= half_phasor;
        if (cov_wait && cov_rvalid)
            wcol_inv <= cov_rdata;
    end

    // estimate reads, lowest priority
    always @(posedge clk) begin
        if (rst) begin
            esta_req <= 1'b0;
            a_wait <= 1'b0;
            a_full <= 1'b0;
            estb_req <= 1'b0;
            b_wait <= 1'b0;
            b_full <= 1'b0;
        end else begin
            if (est_fetch && est_clear && !a_full && !a_wait && !esta_req) begin
                esta_req <= 1'b1;
                esta_addr <= {wgt_bank, k};
            end else if (esta_req && esta_gnt) begin
                esta_req <= 1'b0;
                a_wait <= 1'b1;
            end
            if (a_wait && esta_rvalid) begin
                a_wait <= 1'b0;
                a_full <= 1'b1;
            end

            if (est_fetch && est_clear && !b_full && !b_wait && !estb_req) begin
                estb_req <= 1'b1;
                estb_addr <= {wgt_bank, k};
            end else if (estb_req && estb_gnt) begin
                estb_req <= 1'b0;
                b_wait <= 1'b1;
            end
            if (b_wait && estb_rvalid) begin
                b_wait <= 1'b0;
                b_full <= 1'b1;
            end

            if (start) begin
                a_full <= 1'b0;
                b_full <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (a_wait && esta_rvalid)
            wcol_est_a <= esta_rdata;
        if (b_wait && estb_rvalid)
            wcol_est_b <= estb_rdata;
    end

    // per-subcarrier tags, each held for the 8 cycles after it is loaded
    reg [1:0]  tag0_item;
    reg [7:0]  tag0_addr;
    reg        tag0_scheduled;
    reg [5:0]  tag0_user;
    reg [15:0] tag0_b;
    reg [7:0]  tag0_exponent;
    reg        tag0_last;
    reg [1:0]  tag1_item;
    reg [7:0]  tag1_addr;
    reg        tag1_scheduled;
    reg [5:0]  tag1_user;
    reg [15:0] tag1_b;
    reg [7:0]  tag1_exponent;
    reg        tag1_last;
    reg [1:0]  tag2_item;
    reg [7:0]  tag2_addr;
    reg        tag2_scheduled;
    reg [5:0]  tag2_user;
    reg [15:0] tag2_b;
    reg [7:0]  tag2_exponent;
    reg        tag2_last;
    reg signed [5:0] tag2_v_shift;
    reg [1:0]  tag3_item;
    reg [7:0]  tag3_addr;
    reg        tag3_scheduled;
    reg [5:0]  tag3_user;
    reg [15:0] tag3_b;
    reg [7:0]  tag3_exponent;
    reg        tag3_last;
    reg signed [5:0] tag3_v_shift;
    reg [1:0]  tag4_item;
    reg [7:0]  tag4_addr;
    reg        tag4_scheduled;
    reg [5:0]  tag4_user;
    reg        tag4_last;
    reg signed [9:0] tag4_shift_base;
    reg signed [9:0] tag4_gain_base;
    reg [15:0] tag4_s_high;
    reg [1:0]  tag5_item;
    reg [7:0]  tag5_addr;
    reg        tag5_scheduled;
    reg [5:0]  tag5_user;
    reg        tag5_last;
    reg signed [9:0] tag5_shift_base;
    reg signed [9:0] tag5_gain_base;
    reg [15:0] tag5_s_high;
    reg [7:0]  tag6_addr;
    reg        tag6_scheduled;
    reg [5:0]  tag6_user;
    reg        tag6_last;
    reg [4:0]  tag6_shift;

    reg signed [5:0] wcol_v_shift;
    reg signed [9:0] wcol_shift_base;
    reg signed [9:0] wcol_gain_base;
    reg [33:0]       wcol_s_norm;
    reg [4:0]        wcol_shift;

    always @(posedge clk) begin
        if (at[0]) begin
            tag0_item <= item;
            tag0_addr <= {wgt_bank, k};
            tag0_scheduled <= prb_scheduled;
            tag0_user <= prb_user;
            tag0_b <= prb_b;
            tag0_exponent <= wcol_inv[7:0];
            tag0_last <= last_item;
        end
        if (at[8]) begin
            tag1_item <= tag0_item;
            tag1_addr <= tag0_addr;
            tag1_scheduled <= tag0_scheduled;
            tag1_user <= tag0_user;
            tag1_b <= tag0_b;
            tag1_exponent <= tag0_exponent;
            tag1_last <= tag0_last;
        end
        if (at[16]) begin
            tag2_item <= tag1_item;
            tag2_addr <= tag1_addr;
            tag2_scheduled <= tag1_scheduled;
            tag2_user <= tag1_user;
            tag2_b <= tag1_b;
            tag2_exponent <= tag1_exponent;
            tag2_last <= tag1_last;
            tag2_v_shift <= wcol_v_shift;
        end
        if (at[24]) begin
            tag3_item <= tag2_item;
            tag3_addr <= tag2_addr;
            tag3_scheduled <= tag2_scheduled;
            tag3_user <= tag2_user;
            tag3_b <= tag2_b;
            tag3_exponent <= tag2_exponent;
            tag3_last <= tag2_last;
            tag3_v_shift <= tag2_v_shift;
        end
        if (at[32]) begin
            tag4_item <= tag3_item;
            tag4_addr <= tag3_addr;
            tag4_scheduled <= tag3_scheduled;
            tag4_user <= tag3_user;
            tag4_last <= tag3_last;
            tag4_shift_base <= wcol_shift_base;
            tag4_gain_base <= wcol_gain_base;
            tag4_s_high <= wcol_s_norm[33:18];
        end
        if (at[40]) begin
            tag5_item <= tag4_item;
            tag5_addr <= tag4_addr;
            tag5_scheduled <= tag4_scheduled;
            tag5_user <= tag4_user;
            tag5_last <= tag4_last;
            tag5_shift_base <= tag4_shift_base;
            tag5_gain_base <= tag4_gain_base;
            tag5_s_high <= tag4_s_high;
        end
        if (at[48]) begin
            tag6_addr <= tag5_addr;
            tag6_scheduled <= tag5_scheduled;
            tag6_user <= tag5_user;
            tag6_last <= tag5_last;
            tag6_shift <= wcol_shift;
        end
    end

    // alignment h = rnd(A P + B conj(P), 16), one part a cycle at steps 0 to 7
    wire [2:0]  h_part = encode(at[7:0]);
    wire [1:0]  h_antenna = h_part[2:1];
    wire signed [15:0] est_a_i = wcol_est_a[32*h_antenna +: 16];
    wire signed [15:0] est_a_q = wcol_est_a[32*h_antenna+16 +: 16];
    wire signed [15:0] est_b_i = wcol_est_b[32*h_antenna +: 16];
    wire signed [15:0] est_b_q = wcol_est_b[32*h_antenna+16 +: 16];

    reg               h_op_valid;
    reg [2:0]         h_op_part;
    reg               h_op_bank;
    reg signed [16:0] wcol_h_sum;
    reg signed [16:0] wcol_h_diff;

    always @(posedge clk) begin
        if (rst)
            h_op_valid <= 1'b0;
        else
            h_op_valid <= |at[7:0];
        h_op_part <= h_part;
        h_op_bank <= at[0] ? item[0] : tag0_item[0];
        if (h_part[0]) begin
            wcol_h_sum <= est_a_q + est_b_q;
            wcol_h_diff <= est_a_i - est_b_i;
        end else begin
            wcol_h_sum <= est_a_i + est_b_i;
            wcol_h_diff <= est_b_q - est_a_q;
        end
    end

    wire signed [15:0] phase_cos = wcol_phase[15:0];
    wire signed [15:0] phase_sin = wcol_phase[31:16];

    reg               h_pp_valid;
    reg [2:0]         h_pp_part;
    reg               h_pp_bank;
    reg signed [25:0] wcol_h_cos_low;
    reg signed [24:0] wcol_h_cos_high;
    reg signed [25:0] wcol_h_sin_low;
    reg signed [24:0] wcol_h_sin_high;

    always @(posedge clk) begin
        if (rst)
            h_pp_valid <= 1'b0;
        else
            h_pp_valid <= h_op_valid;
        h_pp_part <= h_op_part;
        h_pp_bank <= h_op_bank;
        wcol_h_cos_low <= wcol_h_sum * $signed({1'b0, phase_cos[7:0]});
        wcol_h_cos_high <= wcol_h_sum * $signed(phase_cos[15:8]);
        wcol_h_sin_low <= wcol_h_diff * $signed({1'b0, phase_sin[7:0]});
        wcol_h_sin_high <= wcol_h_diff * $signed(phase_sin[15:8]);
    end

    reg               h_sum_valid;
    reg [2:0]         h_sum_part;
    reg               h_sum_bank;
    reg signed [34:0] wcol_h_sum_total;

    always @(posedge clk) begin
        if (rst)
            h_sum_valid <= 1'b0;
        else
            h_sum_valid <= h_pp_valid;
        h_sum_part <= h_pp_part;
        h_sum_bank <= h_pp_bank;
        wcol_h_sum_total <= {{2{wcol_h_cos_high[24]}}, wcol_h_cos_high, 8'd0}
                          + {{9{wcol_h_cos_low[25]}}, wcol_h_cos_low}
                          + {{2{wcol_h_sin_high[24]}}, wcol_h_sin_high, 8'd0}
                          + {{9{wcol_h_sin_low[25]}}, wcol_h_sin_low};
    end

    wire [15:0] h_rounded;

    ceq_round #(.IN_W(35), .SHIFT(16), .OUT_W(16), .SIGNED_OUT(1)) u_round_h (
        .din  (wcol_h_sum_total),
        .dout (h_rounded)
    );

    // h is kept in two banks by subcarrier parity because the s stage reads it 14 cycles later
    reg [15:0] wcol_h [0:15];

    always @(posedge clk) begin
        if (h_sum_valid)
            wcol_h[{h_sum_bank, h_sum_part}] <= h_rounded;
    end

    // v = M h on two complex multipliers, steps 5 to 12
    reg v_bank;

    always @(posedge clk) begin
        if (at[4])
            v_bank <= tag0_item[0];
    end

    wire [2:0] v_index = encode(at[12:5]);
    wire [1:0] v_column = v_index[2:1];
    wire signed [15:0] v_h_i = wcol_h[{v_bank, v_column, 1'b0}];
    wire signed [15:0] v_h_q = wcol_h[{v_bank, v_column, 1'b1}];

    function [15:0] diagonal;
        input [255:0] word;
        input [1:0]   index;
        begin
            diagonal = {2'b00, word[8 + 14*index +: 14]};
        end
    endfunction

    function [31:0] pair;
        input [255:0] word;
        input [2:0]   index;
        begin
            pair = word[64 + 32*index +: 32];
        end
    endfunction

    // entry of M for the row of each multiplier: {conjugate, imaginary, real}
    reg [32:0] m0_entry;
    reg [32:0] m1_entry;

    always @(*) begin
        case (v_index)
            3'd0: m0_entry = {1'b0, 16'd0, diagonal(wcol_inv, 2'd0)};
            3'd1: m0_entry = {1'b1, pair(wcol_inv, 3'd0)};
            3'd2: m0_entry = {1'b0, pair(wcol_inv, 3'd0)};
            3'd3: m0_entry = {1'b0, 16'd0, diagonal(wcol_inv, 2'd1)};
            3'd4: m0_entry = {1'b0, pair(wcol_inv, 3'd1)};
            3'd5: m0_entry = {1'b0, pair(wcol_inv, 3'd3)};
            3'd6: m0_entry = {1'b0, pair(wcol_inv, 3'd2)};
            default: m0_entry = {1'b0, pair(wcol_inv, 3'd4)};
        endcase
        case (v_index)
            3'd0: m1_entry = {1'b1, pair(wcol_inv, 3'd1)};
            3'd1: m1_entry = {1'b1, pair(wcol_inv, 3'd2)};
            3'd2: m1_entry = {1'b1, pair(wcol_inv, 3'd3)};
            3'd3: m1_entry = {1'b1, pair(wcol_inv, 3'd4)};
            3'd4: m1_entry = {1'b0, 16'd0, diagonal(wcol_inv, 2'd2)};
            3'd5: m1_entry = {1'b1, pair(wcol_inv, 3'd5)};
            3'd6: m1_entry = {1'b0, pair(wcol_inv, 3'd5)};
            default: m1_entry = {1'b0, 16'd0, diagonal(wcol_inv, 2'd3)};
        endcase
    end

    wire signed [8:0] v_h_i_low = {1'b0, v_h_i[7:0]};
    wire signed [7:0] v_h_i_high = v_h_i[15:8];
    wire signed [8:0] v_h_q_low = {1'b0, v_h_q[7:0]};
    wire signed [7:0] v_h_q_high = v_h_q[15:8];

    reg               v_pp_valid;
    reg               v_pp_first;
    reg               v_pp_odd;
    reg [1:0]         v_pp_conjugate;
    reg signed [24:0] wcol_v_pp_low [0:7];
    reg signed [23:0] wcol_v_pp_high [0:7];

    wire signed [15:0] m0_re = m0_entry[15:0];
    wire signed [15:0] m0_im = m0_entry[31:16];
    wire signed [15:0] m1_re = m1_entry[15:0];
    wire signed [15:0] m1_im = m1_entry[31:16];

    always @(posedge clk) begin
        if (rst)
            v_pp_valid <= 1'b0;
        else
            v_pp_valid <= |at[12:5];
        v_pp_first <= (v_column == 2'd0);
        v_pp_odd <= v_index[0];
        v_pp_conjugate <= {m1_entry[32], m0_entry[32]};

        // products per multiplier: re*hi, im*hq, re*hq, im*hi
        wcol_v_pp_low[0] <= m0_re * v_h_i_low;
        wcol_v_pp_high[0] <= m0_re * v_h_i_high;
        wcol_v_pp_low[1] <= m0_im * v_h_q_low;
        wcol_v_pp_high[1] <= m0_im * v_h_q_high;
        wcol_v_pp_low[2] <= m0_re * v_h_q_low;
        wcol_v_pp_high[2] <= m0_re * v_h_q_high;
        wcol_v_pp_low[3] <= m0_im * v_h_i_low;
        wcol_v_pp_high[3] <= m0_im * v_h_i_high;
        wcol_v_pp_low[4] <= m1_re * v_h_i_low;
        wcol_v_pp_high[4] <= m1_re * v_h_i_high;
        wcol_v_pp_low[5] <= m1_im * v_h_q_low;
        wcol_v_pp_high[5] <= m1_im * v_h_q_high;
        wcol_v_pp_low[6] <= m1_re * v_h_q_low;
        wcol_v_pp_high[6] <= m1_re * v_h_q_high;
        wcol_v_pp_low[7] <= m1_im * v_h_i_low;
        wcol_v_pp_high[7] <= m1_im * v_h_i_high;
    end

    wire signed [35:0] v_product [0:7];
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_v_product
            assign v_product[g] = {{4{wcol_v_pp_high[g][23]}}, wcol_v_pp_high[g], 8'd0}
                                + {{11{wcol_v_pp_low[g][24]}}, wcol_v_pp_low[g]};
        end
    endgenerate

    reg signed [35:0] wcol_v_acc [0:7];

    // conj(M) h for entries below the diagonal flips the sign of the imaginary products
    wire signed [35:0] m0_sum_re = v_pp_conjugate[0] ? v_product[0] + v_product[1] : v_product[0] - v_product[1];
    wire signed [35:0] m0_sum_im = v_pp_conjugate[0] ? v_product[2] - v_product[3] : v_product[2] + v_product[3];
    wire signed [35:0] m1_sum_re = v_pp_conjugate[1] ? v_product[4] + v_product[5] : v_product[4] - v_product[5];
    wire signed [35:0] m1_sum_im = v_pp_conjugate[1] ? v_product[6] - v_product[7] : v_product[6] + v_product[7];

    wire [2:0] row0 = {1'b0, v_pp_odd, 1'b0};
    wire [2:0] row1 = {1'b1, v_pp_odd, 1'b0};

    always @(posedge clk) begin
        if (v_pp_valid) begin
            wcol_v_acc[row0] <= (v_pp_first ? 36'sd0 : wcol_v_acc[row0]) + m0_sum_re;
            wcol_v_acc[row0 + 3'd1] <= (v_pp_first ? 36'sd0 : wcol_v_acc[row0 + 3'd1]) + m0_sum_im;
            wcol_v_acc[row1] <= (v_pp_first ? 36'sd0 : wcol_v_acc[row1]) + m1_sum_re;
            wcol_v_acc[row1 + 3'd1] <= (v_pp_first ? 36'sd0 : wcol_v_acc[row1 + 3'd1]) + m1_sum_im;
        end
    end

    // block exponent of v, step 14
    reg [35:0] v_magnitude;
    integer m;
    integer c;

    always @(*) begin
        v_magnitude = 36'd0;
        for (m = 0; m < 8; m = m + 1)
            v_magnitude = v_magnitude | (wcol_v_acc[m] ^ {36{wcol_v_acc[m][35]}});
    end

    reg signed [35:0] wcol_v [0:7];
    reg [1:0]         norm_item;
    wire [5:0]        v_length = bit_length(v_magnitude);

    always @(posedge clk) begin
        if (at[14]) begin
            for (c = 0; c < 8; c = c + 1)
                wcol_v[c] <= wcol_v_acc[c];
            wcol_v_shift <= v_length - 6'd15;
            norm_item <= tag1_item;
        end
    end

    // normalize v to 16 bits, one part a cycle at steps 15 to 22
    wire [2:0]         n_part = encode(at[22:15]);
    wire signed [35:0] n_value = wcol_v[n_part];
    wire               n_round = wcol_v_shift > 6'sd0;
    wire [5:0]         n_half = wcol_v_shift - 6'sd1;
    wire signed [36:0] n_bias = n_round ? ((37'sd1 <<< n_half) - {36'd0, n_value[35]}) : 37'sd0;

    reg               n_valid;
    reg [2:0]         n_part_r;
    reg [1:0]         n_item;
    reg signed [5:0]  n_shift;
    reg signed [36:0] wcol_v_biased;

    always @(posedge clk) begin
        if (rst)
            n_valid <= 1'b0;
        else
            n_valid <= |at[22:15];
        n_part_r <= n_part;
        n_item <= norm_item;
        n_shift <= wcol_v_shift;
        wcol_v_biased <= {n_value[35], n_value} + n_bias;
    end

    wire [5:0]  n_right = n_shift;
    wire [5:0]  n_left = -n_shift;
    wire signed [36:0] n_shifted = wcol_v_biased >>> n_right;
    wire [15:0] n_widened = wcol_v_biased[15:0] << n_left;
    wire [15:0] n_result = (n_shift > 6'sd0) ? saturate16({{13{n_shifted[36]}}, n_shifted}) : n_widened;

    // vn is read by the s stage and again by the weight stage 27 cycles later: four banks
    reg [15:0] wcol_vn [0:31];

    always @(posedge clk) begin
        if (n_valid)
            wcol_vn[{n_item, n_part_r}] <= n_result;
    end

    // s = Re(h^H vn), steps 17 to 24
    reg [1:0] s_item;

    always @(posedge clk) begin
        if (at[16])
            s_item <= tag1_item;
    end

    wire [2:0]         s_part = encode(at[24:17]);
    wire signed [15:0] s_h = wcol_h[{s_item[0], s_part}];
    wire signed [15:0] s_vn = wcol_vn[{s_item, s_part}];

    reg               s_pp_valid;
    reg               s_pp_first;
    reg signed [24:0] wcol_s_pp_low;
    reg signed [23:0] wcol_s_pp_high;

    always @(posedge clk) begin
        if (rst)
            s_pp_valid <= 1'b0;
        else
            s_pp_valid <= |at[24:17];
        s_pp_first <= at[17];
        wcol_s_pp_low <= s_h * $signed({1'b0, s_vn[7:0]});
        wcol_s_pp_high <= s_h * $signed(s_vn[15:8]);
    end

    reg signed [35:0] wcol_s_acc;

    always @(posedge clk) begin
        if (s_pp_valid)
            wcol_s_acc <= (s_pp_first ? 36'sd0 : wcol_s_acc)
                        + {{4{wcol_s_pp_high[23]}}, wcol_s_pp_high, 8'd0}
                        + {{11{wcol_s_pp_low[24]}}, wcol_s_pp_low};
    end

    // b + s as a 40-bit argument, steps 26 to 29
    reg [33:0]       wcol_s_clamped;
    reg [5:0]        wcol_s_left;
    reg signed [9:0] wcol_s_exp;
    reg [33:0]       wcol_s_term;
    reg [38:0]       wcol_b_term;
    reg signed [9:0] wcol_frame;

    wire s_positive = !wcol_s_acc[35] && (wcol_s_acc != 36'sd0);

    always @(posedge clk) begin
        if (at[26]) begin
            wcol_s_clamped <= s_positive ? wcol_s_acc[33:0] : 34'd0;
            wcol_s_left <= s_positive ? 6'd34 - bit_length(wcol_s_acc) : 6'd0;
        end
    end

    always @(posedge clk) begin
        if (at[27]) begin
            wcol_s_norm <= wcol_s_clamped << wcol_s_left;
            wcol_s_exp <= {{4{tag3_v_shift[5]}}, tag3_v_shift} - $signed({2'd0, tag3_exponent}) - $signed({4'd0, wcol_s_left});
        end
    end

    wire       s_small = wcol_s_exp < -10'sd38;
    wire [5:0] s_drop = 6'd26 - wcol_s_exp[5:0];
    wire [4:0] b_left = 5'd16 - wcol_s_exp[4:0];
    wire [3:0] b_right = wcol_s_exp[3:0];

    always @(posedge clk) begin
        if (at[28]) begin
            wcol_s_term <= s_small ? ((wcol_s_exp < -10'sd71) ? 34'd0 : wcol_s_norm >> s_drop) : wcol_s_norm;
            if (s_small)
                wcol_b_term <= {7'd0, tag3_b, 16'd0} << 6;
            else if (wcol_s_exp <= -10'sd16)
                wcol_b_term <= {23'd0, tag3_b} << b_left;
            else
                wcol_b_term <= !wcol_s_exp[9] ? 39'd0 : {23'd0, tag3_b} >> b_right;
            wcol_frame <= s_small ? -10'sd38 : wcol_s_exp;
        end
    end

    always @(posedge clk) begin
        if (at[29]) begin
            wcol_shift_base <= $signed({2'd0, tag3_exponent}) + wcol_frame - {{4{tag3_v_shift[5]}}, tag3_v_shift} - 10'sd15;
            wcol_gain_base <= wcol_frame - wcol_s_exp - 10'sd19;
        end
    end

    wire [39:0] recip_x = {1'b0, wcol_b_term} + {6'd0, wcol_s_term};
    wire        recip_valid;
    wire [15:0] recip_mant;
    wire [5:0]  recip_exp;

    ceq_recip u_recip (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (at[29]),
        .in_x      (recip_x),
        .out_valid (recip_valid),
        .out_mant  (recip_mant),
        .out_exp   (recip_exp)
    );

    // shifts from the reciprocal exponent, step 42
    wire signed [9:0] shift_raw = tag5_shift_base + $signed({4'd0, recip_exp});
    wire signed [9:0] gain_raw = tag5_gain_base + $signed({4'd0, recip_exp});

    reg [15:0] wcol_mant;
    reg [5:0]  wcol_w_round;
    reg [5:0]  wcol_g_round;
    reg [1:0]  w_item;

    always @(posedge clk) begin
        if (recip_valid) begin
            wcol_mant <= recip_mant;
            w_item <= tag5_item;
            if (shift_raw < 10'sd0) begin
                wcol_shift <= 5'd0;
                wcol_w_round <= (shift_raw < -10'sd31) ? 6'd0 : shift_raw[5:0] + 6'd31;
            end else if (shift_raw > 10'sd31) begin
                wcol_shift <= 5'd31;
                wcol_w_round <= (shift_raw > 10'sd48) ? 6'd48 : shift_raw[5:0];
            end else begin
                wcol_shift <= shift_raw[4:0];
                wcol_w_round <= 6'd31;
            end
            if (gain_raw < 10'sd0)
                wcol_g_round <= 6'd0;
            else if (gain_raw > 10'sd32)
                wcol_g_round <= 6'd32;
            else
                wcol_g_round <= gain_raw[5:0];
        end
    end

    // weights W = sat(rnd(vn mant 2^16, u)), steps 43 to 50
    wire [2:0]         w_part = encode(at[50:43]);
    wire signed [15:0] w_vn = wcol_vn[{w_item, w_part}];
    wire signed [16:0] w_mant = {1'b0, wcol_mant};

    reg               w_pp_valid;
    reg [2:0]         w_pp_part;
    reg               w_pp_negative;
    reg [5:0]         w_pp_round;
    reg signed [25:0] wcol_w_pp_low;
    reg signed [24:0] wcol_w_pp_high;

    always @(posedge clk) begin
        if (rst)
            w_pp_valid <= 1'b0;
        else
            w_pp_valid <= |at[50:43];
        w_pp_part <= w_part;
        w_pp_negative <= w_vn[15];
        w_pp_round <= wcol_w_round;
        wcol_w_pp_low <= w_mant * $signed({1'b0, w_vn[7:0]});
        wcol_w_pp_high <= w_mant * $signed(w_vn[15:8]);
    end

    wire signed [33:0] w_product = {{1{wcol_w_pp_high[24]}}, wcol_w_pp_high, 8'd0} + {{8{wcol_w_pp_low[25]}}, wcol_w_pp_low};
    wire [5:0]         w_half = w_pp_round - 6'd1;
    wire signed [49:0] w_bias = (w_pp_round == 6'd0) ? 50'sd0 : ((50'sd1 <<< w_half) - {49'd0, w_pp_negative});

    reg               w_sum_valid;
    reg [2:0]         w_sum_part;
    reg [5:0]         w_sum_round;
    reg signed [49:0] wcol_w_sum;

    always @(posedge clk) begin
        if (rst)
            w_sum_valid <= 1'b0;
        else
            w_sum_valid <= w_pp_valid;
        w_sum_part <= w_pp_part;
        w_sum_round <= w_pp_round;
        wcol_w_sum <= {w_product, 16'd0} + w_bias;
    end

    reg [127:0] wcol_w;
    wire signed [49:0] w_shifted = wcol_w_sum >>> w_sum_round;

    always @(posedge clk) begin
        if (w_sum_valid)
            wcol_w[16*w_sum_part +: 16] <= saturate16(w_shifted);
    end

    // gain = usat(rnd(s_high mant, g)), steps 43 to 45
    reg [23:0] wcol_g_pp_low;
    reg [23:0] wcol_g_pp_high;
    reg [5:0]  g_pp_round;
    reg [32:0] wcol_g_sum;
    reg [5:0]  g_sum_round;
    reg [15:0] wcol_gain;
    wire [32:0] g_shifted = wcol_g_sum >> g_sum_round;

    always @(posedge clk) begin
        if (at[43]) begin
            wcol_g_pp_low <= wcol_mant * tag5_s_high[7:0];
            wcol_g_pp_high <= wcol_mant * tag5_s_high[15:8];
            g_pp_round <= wcol_g_round;
        end
        if (at[44]) begin
            wcol_g_sum <= {1'b0, wcol_g_pp_high, 8'd0} + {9'd0, wcol_g_pp_low}
                        + ((g_pp_round == 6'd0) ? 33'd0 : (33'd1 << (g_pp_round - 6'd1)));
            g_sum_round <= g_pp_round;
        end
        if (at[45])
            wcol_gain <= (g_shifted > 33'd65535) ? 16'hFFFF : g_shifted[15:0];
    end

    // write WGT and GAIN, second priority
    always @(posedge clk) begin
        if (rst) begin
            wgt_req <= 1'b0;
            gain_req <= 1'b0;
            done_wait <= 1'b0;
            wgt_done <= 1'b0;
        end else begin
            if (at[LAST]) begin
                wgt_req <= 1'b1;
                gain_req <= 1'b1;
                done_wait <= tag6_last;
            end else begin
                if (wgt_gnt)
                    wgt_req <= 1'b0;
                if (gain_gnt)
                    gain_req <= 1'b0;
                if (finish)
                    done_wait <= 1'b0;
            end
            wgt_done <= finish;
        end
    end

    assign finish = done_wait && (!wgt_req || wgt_gnt) && (!gain_req || gain_gnt);

    always @(posedge clk) begin
        if (at[LAST]) begin
            wgt_addr <= tag6_addr;
            gain_addr <= tag6_addr;
            wgt_wdata <= tag6_scheduled ? wcol_w : 128'd0;
            gain_wdata <= tag6_scheduled ? {4'd0, 1'b0, tag6_user, tag6_shift, wcol_gain} : 32'h0800_0000;
        end
    end

    assign wgt_busy = |step || prb_loaded || prb_fetching || a_wait || b_wait
                   || wgt_req || gain_req || done_wait || wgt_done;

endmodule
