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
    output wire [7:0]   wgt_addr,
    output wire [127:0] wgt_wdata,
    input  wire         wgt_gnt,
    output reg          gain_req,
    output wire [7:0]   gain_addr,
    output wire [31:0]  gain_wdata,
    input  wire         gain_gnt,

    output reg          wgt_done,
    output reg          wgt_bank,
    output wire         wgt_busy
);

    // One complex multiplier (four real 17x17 products) serves every subcarrier on a fixed
    // schedule. Subcarriers start only at position 0 of a 24-cycle frame, and each product
    // issue step below is distinct modulo 24, so two subcarriers never claim it together.
    // step[n] marks the subcarrier that is n cycles past its start.
    localparam LAST = 87;
    localparam FRAME = 24;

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

    // radix-4 Booth product as sum and carry rows, exact modulo 2^34
    // Each digit row carries its sign bit inverted, and one constant row takes back the
    // offset that this adds.
    localparam ROWS = 11;
    localparam [33:0] SIGN_OFFSET = 34'd0 - 34'h2AAAA0000;

    function [67:0] compress;
        input [ROWS*34-1:0] rows;
        reg   [3*ROWS*34-1:0] queue;
        reg   [33:0] a;
        reg   [33:0] b;
        reg   [33:0] c;
        integer n;
        begin
            queue = {(3*ROWS*34){1'b0}};
            queue[ROWS*34-1:0] = rows;
            for (n = 0; n < ROWS - 2; n = n + 1) begin
                a = queue[(3*n)*34 +: 34];
                b = queue[(3*n+1)*34 +: 34];
                c = queue[(3*n+2)*34 +: 34];
                queue[(ROWS+2*n)*34 +: 34] = a ^ b ^ c;
                queue[(ROWS+2*n+1)*34 +: 34] = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
            end
            compress = {queue[(3*ROWS-5)*34 +: 34], queue[(3*ROWS-6)*34 +: 34]};
        end
    endfunction

    function [67:0] booth_product;
        input [16:0] multiplicand;
        input [17:0] multiplier;
        reg   [18:0] padded;
        reg          one;
        reg          two;
        reg          negate;
        reg   [17:0] term;
        reg   [33:0] negates;
        reg   [ROWS*34-1:0] rows;
        integer n;
        begin
            padded = {multiplier, 1'b0};
            negates = 34'd0;
            for (n = 0; n < 9; n = n + 1) begin
                one = padded[2*n+1] ^ padded[2*n];
                two = (padded[2*n+2] & ~padded[2*n+1] & ~padded[2*n]) | (~padded[2*n+2] & padded[2*n+1] & padded[2*n]);
                negate = padded[2*n+2] & ~(padded[2*n+1] & padded[2*n]);
                term = (({18{one}} & {multiplicand[16], multiplicand}) | ({18{two}} & {multiplicand, 1'b0})) ^ {18{negate}};
                rows[n*34 +: 34] = {16'd0, ~term[17], term[16:0]} << (2*n);
                negates[2*n] = negate;
            end
            rows[9*34 +: 34] = negates;
            rows[10*34 +: 34] = SIGN_OFFSET;
            booth_product = compress(rows);
        end
    endfunction

    // ones below bit n-1, the rounding bias 2^(n-1) less the carry in
    function [48:0] round_mask;
        input [5:0] n;
        begin
            round_mask = (n == 6'd0) ? 49'd0 : ((49'd1 << (n - 6'd1)) - 49'd1);
        end
    endfunction

    reg  [LAST:1] step;
    wire          start;
    wire [LAST:0] at = {step, start};
    reg  [4:0]    frame;

    always @(posedge clk) begin
        if (rst) begin
            step <= {LAST{1'b0}};
            frame <= 5'd0;
        end else begin
            step <= {step[LAST-1:1], start};
            frame <= (frame == FRAME - 1) ? 5'd0 : frame + 5'd1;
        end
    end

    // chunk and PRB sequencing
    wire [3:0] bank_inverses = wgt_bank ? inv_count[7:4] : inv_count[3:0];
    wire [3:0] bank_prbs = wgt_bank ? desc_prbs[7:4] : desc_prbs[3:0];

    reg  [3:0]  prb;
    reg  [3:0]  sub;
    reg  [6:0]  k;
    reg         prb_begun;
    reg         prb_scheduled;
    reg  [5:0]  prb_user;
    reg  [15:0] prb_b;
    reg         inv_loaded;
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

    // The PRB information from the covariance unit is registered on its way in, so a PRB is
    // taken only once its entry has been on the read port for a cycle.
    reg        info_settled;
    reg        info_held_scheduled;
    reg [5:0]  info_held_user;
    reg [15:0] info_held_b;

    always @(posedge clk) begin
        info_settled <= !rst && !(start && sub == 4'd11) && !finish;
        info_held_scheduled <= info_scheduled;
        info_held_user <= info_user;
        info_held_b <= info_b;
    end

    wire prb_begin = info_settled && !prb_begun && (prb < bank_prbs) && (bank_inverses > prb) && dop_ready[wgt_bank];

    // The inverse word is replaced only after the previous subcarrier has left the v = M h slots.
    wire v_clear = ~|step[19:1];
    wire inv_fetch = prb_begun && prb_scheduled && !inv_loaded && !cov_req && !cov_wait && v_clear;

    // The estimate buffers are refilled only after the running subcarrier has aligned them.
    wire est_clear = ~|at[3:0];
    wire est_fetch = prb_begun && prb_scheduled;

    assign start = prb_begun && (!prb_scheduled || (inv_loaded && a_full && b_full)) && (frame == 5'd0);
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
            prb_begun <= 1'b0;
            inv_loaded <= 1'b0;
            cov_req <= 1'b0;
            cov_wait <= 1'b0;
        end else begin
            if (prb_begin) begin
                prb_begun <= 1'b1;
                prb_scheduled <= info_held_scheduled;
                prb_user <= info_held_user;
                prb_b <= info_held_b;
            end

            if (inv_fetch) begin
                cov_req <= 1'b1;
                cov_addr <= wgt_bank ? 6'd50 + {2'd0, prb} : 6'd40 + {2'd0, prb};
            end else if (cov_req && cov_gnt) begin
                cov_req <= 1'b0;
                cov_wait <= 1'b1;
            end

            if (cov_wait && cov_rvalid) begin
                cov_wait <= 1'b0;
                inv_loaded <= 1'b1;
            end

            if (start) begin
                k <= k + 7'd1;
                if (sub == 4'd11) begin
                    sub <= 4'd0;
                    prb <= prb + 4'd1;
                    prb_begun <= 1'b0;
                    inv_loaded <= 1'b0;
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

    // the alignment takes antenna 0 at the bottom and shifts the next one down
    always @(posedge clk) begin
        if (a_wait && esta_rvalid)
            wcol_est_a <= esta_rdata;
        else if (|at[3:0])
            wcol_est_a <= {32'd0, wcol_est_a[127:32]};
        if (b_wait && estb_rvalid)
            wcol_est_b <= estb_rdata;
        else if (|at[3:0])
            wcol_est_b <= {32'd0, wcol_est_b[127:32]};
    end

    // per-subcarrier tags, one set for each 24-step span
    reg [7:0]  tag0_addr;
    reg        tag0_scheduled;
    reg [5:0]  tag0_user;
    reg [15:0] tag0_b;
    reg [7:0]  tag0_exponent;
    reg        tag0_last;
    reg [7:0]  tag1_addr;
    reg        tag1_scheduled;
    reg [5:0]  tag1_user;
    reg [15:0] tag1_b;
    reg [7:0]  tag1_exponent;
    reg        tag1_last;
    reg signed [5:0] tag1_v_shift;
    reg [7:0]  tag2_addr;
    reg        tag2_scheduled;
    reg [5:0]  tag2_user;
    reg [15:0] tag2_b;
    reg [7:0]  tag2_exponent;
    reg        tag2_last;
    reg signed [5:0] tag2_v_shift;
    reg [7:0]  tag3_addr;
    reg        tag3_scheduled;
    reg [5:0]  tag3_user;
    reg        tag3_last;

    wire signed [5:0] v_shift;

    always @(posedge clk) begin
        if (at[0]) begin
            tag0_addr <= {wgt_bank, k};
            tag0_scheduled <= prb_scheduled;
            tag0_user <= prb_user;
            tag0_b <= prb_b;
            tag0_exponent <= wcol_inv[7:0];
            tag0_last <= last_item;
        end
        if (at[24]) begin
            tag1_addr <= tag0_addr;
            tag1_scheduled <= tag0_scheduled;
            tag1_user <= tag0_user;
            tag1_b <= tag0_b;
            tag1_exponent <= tag0_exponent;
            tag1_last <= tag0_last;
            tag1_v_shift <= v_shift;
        end
        if (at[48]) begin
            tag2_addr <= tag1_addr;
            tag2_scheduled <= tag1_scheduled;
            tag2_user <= tag1_user;
            tag2_b <= tag1_b;
            tag2_exponent <= tag1_exponent;
            tag2_last <= tag1_last;
            tag2_v_shift <= tag1_v_shift;
        end
        if (at[72]) begin
            tag3_addr <= tag2_addr;
            tag3_scheduled <= tag2_scheduled;
            tag3_user <= tag2_user;
            tag3_last <= tag2_last;
        end
    end

    // h and vn of the newest subcarrier, and copies that the later slots read
    reg [15:0] wcol_h [0:7];
    reg [15:0] wcol_h_old [0:7];
    reg [15:0] wcol_vn [0:7];
    reg [15:0] wcol_vn_old [0:7];
    reg [15:0] wcol_mant;
    reg [33:0] wcol_s_norm;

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

    function [16:0] widen;
        input [15:0] value;
        widen = {value[15], value};
    endfunction

    // operand selection, one issue a step
    wire signed [15:0] est_a_i = wcol_est_a[15:0];
    wire signed [15:0] est_a_q = wcol_est_a[31:16];
    wire signed [15:0] est_b_i = wcol_est_b[15:0];
    wire signed [15:0] est_b_q = wcol_est_b[31:16];

    // off-diagonal entry of each v slot: {pair, h column}
    reg  [2:0]  v_pair;
    reg  [1:0]  v_column;

    always @(*) begin
        v_pair = 3'd0;
        v_column = 2'd0;
        if (at[7])  begin v_pair = 3'd0; v_column = 2'd1; end
        if (at[8])  begin v_pair = 3'd1; v_column = 2'd2; end
        if (at[9])  begin v_pair = 3'd2; v_column = 2'd3; end
        if (at[10]) begin v_pair = 3'd0; v_column = 2'd0; end
        if (at[11]) begin v_pair = 3'd3; v_column = 2'd2; end
        if (at[12]) begin v_pair = 3'd4; v_column = 2'd3; end
        if (at[14]) begin v_pair = 3'd1; v_column = 2'd0; end
        if (at[15]) begin v_pair = 3'd3; v_column = 2'd1; end
        if (at[16]) begin v_pair = 3'd5; v_column = 2'd3; end
        if (at[17]) begin v_pair = 3'd2; v_column = 2'd0; end
        if (at[18]) begin v_pair = 3'd4; v_column = 2'd1; end
        if (at[19]) begin v_pair = 3'd5; v_column = 2'd2; end
    end

    wire [31:0] v_entry = pair(wcol_inv, v_pair);
    wire        v_conjugate = at[10] | at[14] | at[15] | at[17] | at[18] | at[19];
    wire [15:0] v_h_i = wcol_h[{v_column, 1'b0}];
    wire [15:0] v_h_q = wcol_h[{v_column, 1'b1}];
    wire        diag_low = at[6];
    wire        s_low = at[44];
    wire        w_high = at[70];

    reg [16:0] op_a [0:3];
    reg [16:0] op_b [0:3];
    integer j;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            op_a[j] = 17'd0;
            op_b[j] = 17'd0;
        end
        if (|at[3:0]) begin
            // h = c (A + B) + s (Bq - Aq) + j (c (Aq + Bq) + s (Ai - Bi))
            op_a[0] = widen(wcol_phase[15:0]);
            op_a[1] = widen(wcol_phase[31:16]);
            op_a[2] = widen(wcol_phase[15:0]);
            op_a[3] = widen(wcol_phase[31:16]);
            op_b[0] = widen(est_a_i) + widen(est_b_i);
            op_b[1] = widen(est_b_q) - widen(est_a_q);
            op_b[2] = widen(est_a_q) + widen(est_b_q);
            op_b[3] = widen(est_a_i) - widen(est_b_i);
        end
        if (at[6] || at[13]) begin
            // two diagonal entries, real times complex
            op_a[0] = widen(diagonal(wcol_inv, {~diag_low, 1'b0}));
            op_a[1] = widen(diagonal(wcol_inv, {~diag_low, 1'b1}));
            op_a[2] = op_a[0];
            op_a[3] = op_a[1];
            op_b[0] = widen(wcol_h[{~diag_low, 2'b00}]);
            op_b[1] = widen(wcol_h[{~diag_low, 2'b10}]);
            op_b[2] = widen(wcol_h[{~diag_low, 2'b01}]);
            op_b[3] = widen(wcol_h[{~diag_low, 2'b11}]);
        end
        if (|at[12:7] || |at[19:14]) begin
            // mr hr - mi hq and mr hq + mi hr, conjugated below the diagonal
            op_a[0] = widen(v_entry[15:0]);
            op_a[1] = widen(v_entry[31:16]);
            op_a[2] = widen(v_entry[15:0]);
            op_a[3] = widen(v_entry[31:16]);
            op_b[0] = widen(v_h_i);
            op_b[1] = v_conjugate ? widen(v_h_q) : -widen(v_h_q);
            op_b[2] = widen(v_h_q);
            op_b[3] = v_conjugate ? -widen(v_h_i) : widen(v_h_i);
        end
        if (at[44] || at[45]) begin
            // hr vr + hq vq for two antennas
            for (j = 0; j < 4; j = j + 1) begin
                op_a[j] = widen(wcol_vn[{~s_low, j[1:0]}]);
                op_b[j] = widen(wcol_h_old[{~s_low, j[1:0]}]);
            end
        end
        if (at[70] || at[77]) begin
            // weights, antennas 2 and 3 first because their vn is replaced first
            for (j = 0; j < 4; j = j + 1) begin
                op_a[j] = {1'b0, wcol_mant};
                op_b[j] = widen(wcol_vn_old[{w_high, j[1:0]}]);
            end
        end
        if (at[71]) begin
            op_a[0] = {1'b0, wcol_mant};
            op_b[0] = {1'b0, wcol_s_norm[33:18]};
        end
    end

    reg signed [16:0] wcol_op_a [0:3];
    reg signed [16:0] wcol_op_b [0:3];

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            wcol_op_a[j] <= op_a[j];
            wcol_op_b[j] <= op_b[j];
        end
    end

    // products as sum and carry rows, then added
    reg [33:0] wcol_pp_sum [0:3];
    reg [33:0] wcol_pp_carry [0:3];

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1)
            {wcol_pp_carry[j], wcol_pp_sum[j]} <= booth_product(wcol_op_a[j], {wcol_op_b[j][16], wcol_op_b[j]});
    end

    reg signed [33:0] wcol_product [0:3];

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1)
            wcol_product[j] <= wcol_pp_sum[j] + wcol_pp_carry[j];
    end

    // pair sums
    reg signed [34:0] wcol_pair_re;
    reg signed [34:0] wcol_pair_im;

    always @(posedge clk) begin
        wcol_pair_re <= {wcol_product[0][33], wcol_product[0]} + {wcol_product[1][33], wcol_product[1]};
        wcol_pair_im <= {wcol_product[2][33], wcol_product[2]} + {wcol_product[3][33], wcol_product[3]};
    end

    // alignment result, steps 4 to 7
    wire [15:0] h_re;
    wire [15:0] h_im;

    ceq_round #(.IN_W(35), .SHIFT(16), .OUT_W(16), .SIGNED_OUT(1)) u_round_h_re (
        .din  (wcol_pair_re),
        .dout (h_re)
    );

    ceq_round #(.IN_W(35), .SHIFT(16), .OUT_W(16), .SIGNED_OUT(1)) u_round_h_im (
        .din  (wcol_pair_im),
        .dout (h_im)
    );

    wire [1:0] h_antenna = {at[7] | at[6], at[7] | at[5]};

    always @(posedge clk) begin
        if (|at[7:4]) begin
            wcol_h[{h_antenna, 1'b0}] <= h_re;
            wcol_h[{h_antenna, 1'b1}] <= h_im;
        end
        if (at[24]) begin
            for (j = 0; j < 8; j = j + 1)
                wcol_h_old[j] <= wcol_h[j];
        end
    end

    // v = M h: rows 0 and 2 run in accumulator A, rows 1 and 3 in B; the diagonal products
    // load them and the last sum of rows 0 and 1 goes to wcol_v_row0/1.
    reg signed [35:0] wcol_acc_a_re;
    reg signed [35:0] wcol_acc_a_im;
    reg signed [35:0] wcol_acc_b_re;
    reg signed [35:0] wcol_acc_b_im;
    reg signed [35:0] wcol_v_row0_re;
    reg signed [35:0] wcol_v_row0_im;
    reg signed [35:0] wcol_v_row1_re;
    reg signed [35:0] wcol_v_row1_im;

    wire signed [35:0] pair_re = {wcol_pair_re[34], wcol_pair_re};
    wire signed [35:0] pair_im = {wcol_pair_im[34], wcol_pair_im};
    wire signed [35:0] sum_a_re = wcol_acc_a_re + pair_re;
    wire signed [35:0] sum_a_im = wcol_acc_a_im + pair_im;
    wire signed [35:0] sum_b_re = wcol_acc_b_re + pair_re;
    wire signed [35:0] sum_b_im = wcol_acc_b_im + pair_im;

    always @(posedge clk) begin
        if (at[9] || at[16]) begin
            wcol_acc_a_re <= {{2{wcol_product[0][33]}}, wcol_product[0]};
            wcol_acc_a_im <= {{2{wcol_product[2][33]}}, wcol_product[2]};
            wcol_acc_b_re <= {{2{wcol_product[1][33]}}, wcol_product[1]};
            wcol_acc_b_im <= {{2{wcol_product[3][33]}}, wcol_product[3]};
        end
        if (at[11] || at[12] || at[18] || at[19] || at[20]) begin
            wcol_acc_a_re <= sum_a_re;
            wcol_acc_a_im <= sum_a_im;
        end
        if (at[14] || at[15] || at[21] || at[22] || at[23]) begin
            wcol_acc_b_re <= sum_b_re;
            wcol_acc_b_im <= sum_b_im;
        end
        if (at[13]) begin
            wcol_v_row0_re <= sum_a_re;
            wcol_v_row0_im <= sum_a_im;
        end
        if (at[16]) begin
            wcol_v_row1_re <= sum_b_re;
            wcol_v_row1_im <= sum_b_im;
        end
    end

    // block exponent of v, step 24
    wire signed [35:0] v_part [0:7];

    assign v_part[0] = wcol_v_row0_re;
    assign v_part[1] = wcol_v_row0_im;
    assign v_part[2] = wcol_v_row1_re;
    assign v_part[3] = wcol_v_row1_im;
    assign v_part[4] = wcol_acc_a_re;
    assign v_part[5] = wcol_acc_a_im;
    assign v_part[6] = wcol_acc_b_re;
    assign v_part[7] = wcol_acc_b_im;

    reg [35:0] v_magnitude;

    always @(*) begin
        v_magnitude = 36'd0;
        for (j = 0; j < 8; j = j + 1)
            v_magnitude = v_magnitude | (v_part[j] ^ {36{v_part[j][35]}});
    end

    assign v_shift = bit_length(v_magnitude) - 6'd15;

    // normalize v to 16 bits, one part a step: select 25-32, bias 26-33, write 27-34
    // (rows 2 and 3 first, because the next subcarrier reloads the accumulators at step 33)
    wire [2:0] n_select = encode(at[32:25]) ^ 3'd4;
    wire [2:0] n_write = encode(at[34:27]) ^ 3'd4;
    wire       n_round = tag1_v_shift > 6'sd0;
    wire [4:0]  n_half = tag1_v_shift[4:0] - 5'd1;
    wire [20:0] n_mask = (21'd1 << n_half) - 21'd1;

    // bias 2^(nv-1) for positive parts, one less for negative ones
    reg signed [35:0] wcol_n_value;
    reg [20:0]        wcol_n_mask;
    reg [20:0]        wcol_n_half;
    reg signed [36:0] wcol_n_biased;

    always @(posedge clk) begin
        wcol_n_value <= v_part[n_select];
        wcol_n_mask <= n_round ? n_mask : 21'd0;
        wcol_n_half <= n_round ? n_mask + 21'd1 : 21'd0;
        wcol_n_biased <= {wcol_n_value[35], wcol_n_value}
                       + {16'd0, wcol_n_value[35] ? wcol_n_mask : wcol_n_half};
    end

    wire [5:0]  n_right = tag1_v_shift;
    wire [5:0]  n_left = -tag1_v_shift;
    wire signed [36:0] n_shifted = wcol_n_biased >>> n_right;
    wire [15:0] n_widened = wcol_n_biased[15:0] << n_left;
    wire [15:0] n_result = n_round ? saturate16({{13{n_shifted[36]}}, n_shifted}) : n_widened;

    // The next subcarrier rewrites antennas 2 and 3 from step 51 and 0 and 1 from step 55,
    // so each half is copied just before and stays until the weight slots have read it.
    always @(posedge clk) begin
        if (|at[34:27])
            wcol_vn[n_write] <= n_result;
        for (j = 0; j < 4; j = j + 1) begin
            if (at[50])
                wcol_vn_old[j + 4] <= wcol_vn[j + 4];
            if (at[54])
                wcol_vn_old[j] <= wcol_vn[j];
        end
    end

    // s = Re(h^H vn): pair sums at steps 48 and 49, total at 50
    reg signed [35:0] wcol_s_first;
    reg signed [35:0] wcol_s_second;
    reg signed [35:0] wcol_s_acc;

    always @(posedge clk) begin
        if (at[48])
            wcol_s_first <= pair_re + pair_im;
        if (at[49])
            wcol_s_second <= pair_re + pair_im;
        if (at[50])
            wcol_s_acc <= wcol_s_first + wcol_s_second;
    end

    // b + s as a 40-bit argument, steps 51 to 54
    reg [33:0]       wcol_s_clamped;
    reg [5:0]        wcol_s_left;
    reg signed [9:0] wcol_s_exp;
    reg [33:0]       wcol_s_term;
    reg [38:0]       wcol_b_term;
    reg signed [9:0] wcol_frame;
    reg signed [9:0] wcol_shift_base;
    reg signed [9:0] wcol_gain_base;

    wire s_positive = !wcol_s_acc[35] && (wcol_s_acc != 36'sd0);

    always @(posedge clk) begin
        if (at[51]) begin
            wcol_s_clamped <= s_positive ? wcol_s_acc[33:0] : 34'd0;
            wcol_s_left <= s_positive ? 6'd34 - bit_length(wcol_s_acc) : 6'd0;
        end
    end

    always @(posedge clk) begin
        if (at[52]) begin
            wcol_s_norm <= wcol_s_clamped << wcol_s_left;
            wcol_s_exp <= {{4{tag2_v_shift[5]}}, tag2_v_shift} - $signed({2'd0, tag2_exponent}) - $signed({4'd0, wcol_s_left});
        end
    end

    wire       s_small = wcol_s_exp < -10'sd38;
    wire [5:0] s_drop = 6'd26 - wcol_s_exp[5:0];
    wire [4:0] b_left = 5'd16 - wcol_s_exp[4:0];
    wire [3:0] b_right = wcol_s_exp[3:0];

    always @(posedge clk) begin
        if (at[53]) begin
            wcol_s_term <= s_small ? ((wcol_s_exp < -10'sd71) ? 34'd0 : wcol_s_norm >> s_drop) : wcol_s_norm;
            if (s_small)
                wcol_b_term <= {7'd0, tag2_b, 16'd0} << 6;
            else if (wcol_s_exp <= -10'sd16)
                wcol_b_term <= {23'd0, tag2_b} << b_left;
            else
                wcol_b_term <= !wcol_s_exp[9] ? 39'd0 : {23'd0, tag2_b} >> b_right;
            wcol_frame <= s_small ? -10'sd38 : wcol_s_exp;
        end
    end

    always @(posedge clk) begin
        if (at[54]) begin
            wcol_shift_base <= $signed({2'd0, tag2_exponent}) + wcol_frame - {{4{tag2_v_shift[5]}}, tag2_v_shift} - 10'sd15;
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
        .in_valid  (at[54]),
        .in_x      (recip_x),
        .out_valid (recip_valid),
        .out_mant  (recip_mant),
        .out_exp   (recip_exp)
    );

    // shifts from the reciprocal exponent, step 67
    wire signed [9:0] shift_raw = wcol_shift_base + $signed({4'd0, recip_exp});
    wire signed [9:0] gain_raw = wcol_gain_base + $signed({4'd0, recip_exp});

    reg [4:0]  wcol_shift;
    reg [5:0]  wcol_w_round;
    reg [5:0]  wcol_g_round;

    always @(posedge clk) begin
        if (recip_valid) begin
            wcol_mant <= recip_mant;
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

    // weights W = sat(rnd(vn mant 2^16, u)): products buffered at steps 73 and 80, then one
    // part a step through the rounding (bias 74-77 and 81-84, shift, write 76-79 and 83-86)
    reg signed [33:0] wcol_w_buffer [0:3];
    reg [48:0]        wcol_w_mask;
    reg [48:0]        wcol_w_half;
    reg signed [49:0] wcol_w_sum;
    reg [127:0]       wcol_w;

    always @(posedge clk) begin
        if (at[73] || at[80]) begin
            for (j = 0; j < 4; j = j + 1)
                wcol_w_buffer[j] <= wcol_product[j];
        end else begin
            for (j = 0; j < 3; j = j + 1)
                wcol_w_buffer[j] <= wcol_w_buffer[j + 1];
        end
        wcol_w_mask <= round_mask(wcol_w_round);
        wcol_w_half <= (wcol_w_round == 6'd0) ? 49'd0 : round_mask(wcol_w_round) + 49'd1;
        wcol_w_sum <= {wcol_w_buffer[0], 16'd0}
                    + {1'b0, wcol_w_buffer[0][33] ? wcol_w_mask : wcol_w_half};
    end

    reg signed [49:0] wcol_w_shifted;
    wire [2:0]        w_part = encode({at[79:76], at[86:83]});

    always @(posedge clk) begin
        wcol_w_shifted <= wcol_w_sum >>> wcol_w_round;
        for (j = 0; j < 8; j = j + 1)
            if ((|at[79:76] || |at[86:83]) && w_part == j[2:0])
                wcol_w[16*j +: 16] <= tag3_scheduled ? saturate16(wcol_w_shifted) : 16'd0;
    end

    // gain = usat(rnd(s_high mant, g)), steps 74 to 76
    reg [33:0] wcol_g_half;
    reg [33:0] wcol_g_sum;
    reg [33:0] wcol_g_shifted;
    reg [15:0] wcol_gain;

    always @(posedge clk) begin
        wcol_g_half <= (wcol_g_round == 6'd0) ? 34'd0 : (34'd1 << (wcol_g_round - 6'd1));
        if (at[74])
            wcol_g_sum <= wcol_product[0] + wcol_g_half;
        if (at[75])
            wcol_g_shifted <= wcol_g_sum >> wcol_g_round;
        if (at[76])
            wcol_gain <= (wcol_g_shifted > 34'd65535) ? 16'hFFFF : wcol_g_shifted[15:0];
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
                done_wait <= tag3_last;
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

    // The write data stays in the weight column and tags until the next subcarrier reaches
    // step 76, at least 12 cycles after the request, and every write is granted within four.
    assign wgt_addr = tag3_addr;
    assign gain_addr = tag3_addr;
    assign wgt_wdata = wcol_w;
    assign gain_wdata = tag3_scheduled ? {4'd0, 1'b0, tag3_user, wcol_shift, wcol_gain} : 32'h0800_0000;

    assign wgt_busy = |step || prb_begun || cov_req || cov_wait || inv_loaded || a_wait || b_wait
                   || wgt_req || gain_req || done_wait || wgt_done;

endmodule
