module ceq_cov (
    input  wire         clk,
    input  wire         rst,
    input  wire [23:0]  load_lambda,

    input  wire         dn_valid,
    input  wire         dn_symbol,
    input  wire [6:0]   dn_k,
    input  wire [3:0]   dn_prb,
    input  wire [127:0] dn_ls,
    input  wire [127:0] dn_smoothed,
    input  wire         dn_scheduled,
    input  wire [5:0]   dn_user,
    input  wire [1:0]   dn_class,
    input  wire         dn_seg_start,
    input  wire         dn_seg_end,
    input  wire         dn_last,
    input  wire         dn_bank,

    output wire         cov_req,
    output wire         cov_we,
    output wire [5:0]   cov_addr,
    output wire [255:0] cov_wdata,
    input  wire         cov_gnt,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] cov_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         cov_rvalid,

    input  wire         wgt_info_bank,
    input  wire [3:0]   wgt_info_prb,
    output wire         wgt_info_scheduled,
    output wire [5:0]   wgt_info_user,
    output wire [1:0]   wgt_info_class,
    output wire         wgt_info_left,
    output wire         wgt_info_right,
    output reg  [15:0]  wgt_info_b,
    input  wire         inv_info_bank,
    input  wire [3:0]   inv_info_prb,
    output wire         inv_info_scheduled,

    output reg          cov_prb_done,
    output reg          cov_chunk_done,
    output reg          cov_bank
);

    localparam FIELD_W = 36;
    localparam TOTAL_W = 37;
    localparam INFO_W = 11;
    localparam ROWS = 22;
    localparam LEVELS = 4;
    localparam PRODUCT_ROWS = 5;
    localparam SUM_ROWS = 6;
    localparam SUM_LEVELS = 3;

    // operand selection for the 16 sums: diagonal, then re and im of each pair
    function integer pair_first;
        input integer pair;
        begin
            pair_first = (pair < 3) ? 0 : ((pair < 5) ? 1 : 2);
        end
    endfunction

    function integer pair_second;
        input integer pair;
        begin
            case (pair)
                0: pair_second = 1;
                1: pair_second = 2;
                3: pair_second = 2;
                default: pair_second = 3;
            endcase
        end
    endfunction

    function integer operand;
        input integer value;
        input integer position;
        integer a;
        integer b;
        integer imag;
        begin
            if (value < 4) begin
                operand = (position < 2) ? 2 * value : 2 * value + 1;
            end else begin
                a = pair_first((value - 4) / 2);
                b = pair_second((value - 4) / 2);
                imag = (value - 4) % 2;
                case (position)
                    0: operand = (imag == 1) ? 2 * a + 1 : 2 * a;
                    1: operand = 2 * b;
                    2: operand = (imag == 1) ? 2 * a : 2 * a + 1;
                    default: operand = 2 * b + 1;
                endcase
            end
        end
    endfunction

    // radix-4 booth rows of x y with the multiplicand offset to unsigned (x = xo - 2^15), so
    // that no row needs sign extension; the constant parts are collected in one row per sum
    function [10*FIELD_W-1:0] booth_rows;
        input [15:0] x;
        input [15:0] y;
        reg [15:0] x_offset;
        reg [16:0] y_extended;
        reg [16:0] magnitude;
        reg [FIELD_W-1:0] row;
        reg [FIELD_W-1:0] signs;
        reg one;
        reg two;
        reg negative;
        integer i;
        begin
            x_offset = x ^ 16'h8000;
            y_extended = {y, 1'b0};
            signs = {FIELD_W{1'b0}};
            booth_rows = {10*FIELD_W{1'b0}};
            for (i = 0; i < 8; i = i + 1) begin
                negative = y_extended[2*i+2];
                one = y_extended[2*i+1] ^ y_extended[2*i];
                two = (negative & ~y_extended[2*i+1] & ~y_extended[2*i]) |
                      (~negative & y_extended[2*i+1] & y_extended[2*i]);
                magnitude = one ? {1'b0, x_offset} : (two ? {x_offset, 1'b0} : 17'd0);
                row = {{(FIELD_W-18){1'b0}}, ~negative, magnitude ^ {17{negative}}};
                booth_rows[FIELD_W*i +: FIELD_W] = row << (2*i);
                signs[2*i] = negative;
            end
            booth_rows[FIELD_W*8 +: FIELD_W] = signs;
            booth_rows[FIELD_W*9 +: FIELD_W] = {{(FIELD_W-31){1'b0}}, y ^ 16'h7FFF, 15'd0};
        end
    endfunction

    function integer rows_after;
        input integer rows;
        input integer levels;
        integer level;
        begin
            rows_after = rows;
            for (level = 0; level < levels; level = level + 1) begin
                rows_after = 2 * (rows_after / 3) + rows_after % 3;
            end
        end
    endfunction

    // residual, held for the two cycles of a beat
    wire [6:0] prb_base = {dn_prb, 3'b000} + {1'b0, dn_prb, 2'b00};
    wire [6:0] prb_offset = dn_k - prb_base;
    wire [127:0] error_next;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_residual
            wire [16:0] difference = {dn_ls[16*c+15], dn_ls[16*c +: 16]} -
                                     {dn_smoothed[16*c+15], dn_smoothed[16*c +: 16]};
            ceq_round #(.IN_W(17), .SHIFT(0), .OUT_W(16), .SIGNED_OUT(1)) u_sat (
                .din(difference),
                .dout(error_next[16*c +: 16])
            );
        end
    endgenerate

    reg [127:0] error;
    reg         error_valid;
    reg         error_second;
    reg         error_symbol;
    reg         error_first;
    reg         error_last;
    reg         error_chunk_last;
    reg         error_bank;
    reg [3:0]   error_prb;
    reg         error_scheduled;
    reg [5:0]   error_user;
    reg [1:0]   error_class;
    reg         error_seg_start;
    reg         error_seg_end;

    always @(posedge clk) begin
        if (rst) begin
            error_valid <= 1'b0;
            error_second <= 1'b0;
        end else begin
            error_valid <= dn_valid;
            error_second <= error_valid;
        end
        if (dn_valid) begin
            error <= error_next;
            error_symbol <= dn_symbol;
            error_first <= (prb_offset == 7'd0);
            error_last <= (prb_offset == 7'd11);
            error_chunk_last <= dn_last;
            error_bank <= dn_bank;
            error_prb <= dn_prb;
            error_scheduled <= dn_scheduled;
            error_user <= dn_user;
            error_class <= dn_class;
            error_seg_start <= dn_seg_start;
            error_seg_end <= dn_seg_end;
        end
    end

    // product stage: the first cycle of a beat forms sums 0..7, the second sums 8..15
    reg        product_valid;
    reg        product_phase;
    reg        product_first;
    reg        product_last;
    reg        product_symbol;
    reg        product_chunk_last;
    reg        product_bank;
    reg [3:0]  product_prb;
    reg        product_seg_end;
    reg        accumulate_done;

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            accumulate_done <= 1'b0;
        end else begin
            product_valid <= error_valid || error_second;
            accumulate_done <= product_valid && product_phase && product_last;
        end
        product_phase <= error_second;
        product_first <= error_first;
        product_last <= error_last;
        if (error_second) begin
            product_symbol <= error_symbol;
            product_chunk_last <= error_chunk_last;
            product_bank <= error_bank;
            product_prb <= error_prb;
            product_seg_end <= error_seg_end;
        end
    end

    // prb information follows the beats
    reg        sum_scheduled;
    reg [5:0]  sum_user;
    reg [1:0]  sum_class;
    reg        sum_seg_start;

    always @(posedge clk) begin
        if (error_second && error_first) begin
            sum_scheduled <= error_scheduled;
            sum_user <= error_user;
            sum_class <= error_class;
            sum_seg_start <= error_seg_start;
        end
    end

    // hand-over register of a finished prb; in symbol B the partial of symbol A is added in place
    reg                done_full;
    reg                done_symbol;
    reg                done_chunk_last;
    reg                done_bank;
    reg [3:0]          done_prb;
    reg [INFO_W-1:0]   done_info;
    reg [1:0]          issue_count;
    reg [1:0]          return_count;

    wire done_capture = accumulate_done;

    always @(posedge clk) begin
        if (done_capture) begin
            done_symbol <= product_symbol;
            done_chunk_last <= product_chunk_last;
            done_bank <= product_bank;
            done_prb <= product_prb;
            if (sum_scheduled) begin
                done_info <= {1'b1, sum_user, sum_class, sum_seg_start, product_seg_end};
            end else begin
                done_info <= {INFO_W{1'b0}};
            end
        end
    end

    wire [16*FIELD_W-1:0] accumulated;
    wire [16*TOTAL_W-1:0] done_fields;

    genvar t;
    genvar level;
    genvar group;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tree
            localparam X1_EARLY = operand(t, 0);
            localparam Y1_EARLY = operand(t, 1);
            localparam X2_EARLY = operand(t, 2);
            localparam Y2_EARLY = operand(t, 3);
            localparam X1_LATE = operand(t + 8, 0);
            localparam Y1_LATE = operand(t + 8, 1);
            localparam X2_LATE = operand(t + 8, 2);
            localparam Y2_LATE = operand(t + 8, 3);
            localparam SUBTRACT_EARLY = (t >= 4) && (t % 2 == 1);
            localparam SUBTRACT_LATE = (t % 2 == 1);

            wire subtract = error_second ? SUBTRACT_LATE : SUBTRACT_EARLY;
            wire [FIELD_W-1:0] constant = subtract ? 36'hE2AAC8000 : 36'hE2AAD0000;

            // x1 y1 - x2 y2 is taken as x1 y1 + (~x2) y2 + y2
            wire [15:0] x1 = error_second ? error[16*X1_LATE +: 16] : error[16*X1_EARLY +: 16];
            wire [15:0] y1 = error_second ? error[16*Y1_LATE +: 16] : error[16*Y1_EARLY +: 16];
            wire [15:0] x2 = error_second ? error[16*X2_LATE +: 16] : error[16*X2_EARLY +: 16];
            wire [15:0] y2 = error_second ? error[16*Y2_LATE +: 16] : error[16*Y2_EARLY +: 16];
            wire [15:0] x2_used = x2 ^ {16{subtract}};
            wire [FIELD_W-1:0] correction = subtract ? {{(FIELD_W-16){1'b0}}, y2 ^ 16'h8000} : {FIELD_W{1'b0}};

            // partial products compressed to five rows
            // rows past each level's count are zero and unread
            /* verilator lint_off UNUSEDSIGNAL */
            wire [FIELD_W*ROWS*(LEVELS+1)-1:0] tree /* verilator split_var */;
            /* verilator lint_on UNUSEDSIGNAL */

            assign tree[FIELD_W*ROWS-1:0] = {constant, correction, booth_rows(x2_used, y2), booth_rows(x1, y1)};

            for (level = 0; level < LEVELS; level = level + 1) begin : g_level
                localparam IN_ROWS = rows_after(ROWS, level);
                localparam GROUPS = IN_ROWS / 3;
                localparam OUT_ROWS = rows_after(ROWS, level + 1);
                localparam IN_BASE = FIELD_W * ROWS * level;
                localparam OUT_BASE = FIELD_W * ROWS * (level + 1);

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [FIELD_W-1:0] a = tree[IN_BASE + FIELD_W*(3*group) +: FIELD_W];
                    wire [FIELD_W-1:0] b = tree[IN_BASE + FIELD_W*(3*group+1) +: FIELD_W];
                    wire [FIELD_W-1:0] d = tree[IN_BASE + FIELD_W*(3*group+2) +: FIELD_W];
                    assign tree[OUT_BASE + FIELD_W*(2*group) +: FIELD_W] = a ^ b ^ d;
                    assign tree[OUT_BASE + FIELD_W*(2*group+1) +: FIELD_W] = ((a & b) | (a & d) | (b & d)) << 1;
                end

                if (IN_ROWS > 3 * GROUPS) begin : g_pass
                    assign tree[OUT_BASE + FIELD_W*2*GROUPS +: FIELD_W*(IN_ROWS-3*GROUPS)] =
                           tree[IN_BASE + FIELD_W*3*GROUPS +: FIELD_W*(IN_ROWS-3*GROUPS)];
                end
                assign tree[OUT_BASE + FIELD_W*OUT_ROWS +: FIELD_W*(ROWS-OUT_ROWS)] = {FIELD_W*(ROWS-OUT_ROWS){1'b0}};
            end

            reg [FIELD_W*PRODUCT_ROWS-1:0] product_rows;

            always @(posedge clk) begin
                product_rows <= tree[FIELD_W*ROWS*LEVELS +: FIELD_W*PRODUCT_ROWS];
            end

            // accumulation over the 12 subcarriers of a prb: five rows and the running sum to two,
            // then one carry-propagate add
            reg  [FIELD_W-1:0] early_sum;
            reg  [FIELD_W-1:0] late_sum;
            wire [FIELD_W-1:0] running = product_first ? {FIELD_W{1'b0}} : (product_phase ? late_sum : early_sum);

            /* verilator lint_off UNUSEDSIGNAL */
            wire [FIELD_W*SUM_ROWS*(SUM_LEVELS+1)-1:0] sum_tree /* verilator split_var */;
            /* verilator lint_on UNUSEDSIGNAL */

            assign sum_tree[FIELD_W*SUM_ROWS-1:0] = {running, product_rows};

            for (level = 0; level < SUM_LEVELS; level = level + 1) begin : g_sum_level
                localparam IN_ROWS = rows_after(SUM_ROWS, level);
                localparam GROUPS = IN_ROWS / 3;
                localparam OUT_ROWS = rows_after(SUM_ROWS, level + 1);
                localparam IN_BASE = FIELD_W * SUM_ROWS * level;
                localparam OUT_BASE = FIELD_W * SUM_ROWS * (level + 1);

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [FIELD_W-1:0] a = sum_tree[IN_BASE + FIELD_W*(3*group) +: FIELD_W];
                    wire [FIELD_W-1:0] b = sum_tree[IN_BASE + FIELD_W*(3*group+1) +: FIELD_W];
                    wire [FIELD_W-1:0] d = sum_tree[IN_BASE + FIELD_W*(3*group+2) +: FIELD_W];
                    assign sum_tree[OUT_BASE + FIELD_W*(2*group) +: FIELD_W] = a ^ b ^ d;
                    assign sum_tree[OUT_BASE + FIELD_W*(2*group+1) +: FIELD_W] = ((a & b) | (a & d) | (b & d)) << 1;
                end

                if (IN_ROWS > 3 * GROUPS) begin : g_pass
                    assign sum_tree[OUT_BASE + FIELD_W*2*GROUPS +: FIELD_W*(IN_ROWS-3*GROUPS)] =
                           sum_tree[IN_BASE + FIELD_W*3*GROUPS +: FIELD_W*(IN_ROWS-3*GROUPS)];
                end
                assign sum_tree[OUT_BASE + FIELD_W*OUT_ROWS +: FIELD_W*(SUM_ROWS-OUT_ROWS)] = {FIELD_W*(SUM_ROWS-OUT_ROWS){1'b0}};
            end

            wire [FIELD_W-1:0] next_sum = sum_tree[FIELD_W*SUM_ROWS*SUM_LEVELS +: FIELD_W] +
                                          sum_tree[FIELD_W*SUM_ROWS*SUM_LEVELS+FIELD_W +: FIELD_W];

            always @(posedge clk) begin
                if (product_valid && !product_phase) begin
                    early_sum <= next_sum;
                end
                if (product_valid && product_phase) begin
                    late_sum <= next_sum;
                end
            end

            assign accumulated[FIELD_W*t +: FIELD_W] = early_sum;
            assign accumulated[FIELD_W*(t+8) +: FIELD_W] = late_sum;
        end
    endgenerate

    // symbol B: each returning partial word adds its seven fields to the hand-over register
    wire [7*TOTAL_W-1:0] restored;

    genvar v;
    generate
        for (v = 0; v < 7; v = v + 1) begin : g_restore
            wire [TOTAL_W-1:0] first_word = done_fields[TOTAL_W*v +: TOTAL_W];
            wire [TOTAL_W-1:0] second_word = done_fields[TOTAL_W*(v+7) +: TOTAL_W];
            wire [TOTAL_W-1:0] third_word = (v < 2) ? done_fields[TOTAL_W*((v+14)%16) +: TOTAL_W] : {TOTAL_W{1'b0}};
            wire [TOTAL_W-1:0] own = (return_count == 2'd0) ? first_word :
                                     ((return_count == 2'd1) ? second_word : third_word);
            wire [FIELD_W-1:0] partial = cov_rdata[FIELD_W*v +: FIELD_W];
            assign restored[TOTAL_W*v +: TOTAL_W] = own + {partial[FIELD_W-1], partial};
        end

        for (v = 0; v < 16; v = v + 1) begin : g_done
            localparam integer WORD = v / 7;
            localparam integer SLOT = v % 7;

            reg [TOTAL_W-1:0] done;

            always @(posedge clk) begin
                if (done_capture) begin
                    done <= {accumulated[FIELD_W*v+FIELD_W-1], accumulated[FIELD_W*v +: FIELD_W]};
                end else if (cov_rvalid && return_count == WORD[1:0]) begin
                    done <= restored[TOTAL_W*SLOT +: TOTAL_W];
                end
            end

            assign done_fields[TOTAL_W*v +: TOTAL_W] = done;
        end
    endgenerate

    // cov port: the final write goes first, the partial traffic waits
    reg          final_full;
    reg  [255:0] final_word;
    reg  [3:0]   final_prb;
    reg          final_bank;
    reg          final_chunk_last;
    reg  [INFO_W-1:0] final_info;

    wire       sequence_req = done_full && (issue_count != 2'd3);
    wire       sequence_gnt = cov_gnt && sequence_req && !final_full;
    wire       final_gnt = cov_gnt && final_full;
    wire [5:0] partial_base = {2'b00, done_prb} + (done_bank ? 6'd30 : 6'd20);
    wire [5:0] final_base = {2'b00, final_prb} + (final_bank ? 6'd30 : 6'd20);

    reg [5:0]   partial_addr;
    reg [255:0] partial_word;

    integer field;

    always @(*) begin
        partial_word = 256'd0;
        case (issue_count)
            2'd0: begin
                partial_addr = {1'b0, done_prb, 1'b0};
                for (field = 0; field < 7; field = field + 1) begin
                    partial_word[FIELD_W*field +: FIELD_W] = done_fields[TOTAL_W*field +: FIELD_W];
                end
            end
            2'd1: begin
                partial_addr = {1'b0, done_prb, 1'b1};
                for (field = 0; field < 7; field = field + 1) begin
                    partial_word[FIELD_W*field +: FIELD_W] = done_fields[TOTAL_W*(field+7) +: FIELD_W];
                end
            end
            default: begin
                partial_addr = partial_base;
                for (field = 0; field < 2; field = field + 1) begin
                    partial_word[FIELD_W*field +: FIELD_W] = done_fields[TOTAL_W*(field+14) +: FIELD_W];
                end
            end
        endcase
    end

    assign cov_req = sequence_req || final_full;
    assign cov_we = final_full || !done_symbol;
    assign cov_addr = final_full ? final_base : partial_addr;
    assign cov_wdata = final_full ? final_word : partial_word;

    reg total_ready;

    always @(posedge clk) begin
        if (rst) begin
            done_full <= 1'b0;
            issue_count <= 2'd0;
            return_count <= 2'd0;
            total_ready <= 1'b0;
        end else begin
            total_ready <= 1'b0;
            if (done_capture) begin
                done_full <= 1'b1;
            end
            if (sequence_gnt) begin
                if (!done_symbol && issue_count == 2'd2) begin
                    done_full <= 1'b0;
                    issue_count <= 2'd0;
                end else begin
                    issue_count <= issue_count + 2'd1;
                end
            end
            if (cov_rvalid) begin
                if (return_count == 2'd2) begin
                    done_full <= 1'b0;
                    issue_count <= 2'd0;
                    return_count <= 2'd0;
                    total_ready <= 1'b1;
                end else begin
                    return_count <= return_count + 2'd1;
                end
            end
        end
    end

    reg  [3:0]        total_prb;
    reg               total_bank;
    reg               total_chunk_last;
    reg  [INFO_W-1:0] total_info;

    always @(posedge clk) begin
        if (cov_rvalid && return_count == 2'd2) begin
            total_prb <= done_prb;
            total_bank <= done_bank;
            total_chunk_last <= done_chunk_last;
            total_info <= done_info;
        end
    end

    // exponent and loading
    wire [35:0] diagonal0 = done_fields[0*TOTAL_W +: 36];
    wire [35:0] diagonal1 = done_fields[1*TOTAL_W +: 36];
    wire [35:0] diagonal2 = done_fields[2*TOTAL_W +: 36];
    wire [35:0] diagonal3 = done_fields[3*TOTAL_W +: 36];
    wire [35:0] larger01 = (diagonal0 > diagonal1) ? diagonal0 : diagonal1;
    wire [35:0] larger23 = (diagonal2 > diagonal3) ? diagonal2 : diagonal3;

    reg [35:0] largest;
    reg        largest_valid;

    always @(posedge clk) begin
        if (total_ready) begin
            largest <= (larger01 > larger23) ? larger01 : larger23;
        end
    end

    wire [36:0] loaded_largest = {1'b0, largest} + {13'd0, load_lambda};

    reg [4:0] top_bit;
    reg [5:0] position;

    always @(*) begin
        top_bit = 5'd0;
        for (position = 6'd13; position < 6'd37; position = position + 6'd1) begin
            if (loaded_largest[position]) begin
                top_bit = position[4:0] - 5'd12;
            end
        end
    end

    reg [4:0]  shift;
    reg [26:0] loading;
    reg        shift_valid;

    wire [26:0] loading_floor = 27'd4 << top_bit;

    always @(posedge clk) begin
        if (largest_valid) begin
            shift <= top_bit;
            loading <= (loading_floor > {3'd0, load_lambda}) ? loading_floor : {3'd0, load_lambda};
        end
    end

    // rounding, two values a cycle: the diagonal first, then the off-diagonal pairs
    reg [2:0] align_step;
    reg       align_valid;
    reg [2:0] round_step;
    reg       round_valid;
    reg       round_finish;
    reg       align_finish;

    always @(posedge clk) begin
        if (rst) begin
            largest_valid <= 1'b0;
            shift_valid <= 1'b0;
            align_valid <= 1'b0;
            align_step <= 3'd0;
            align_finish <= 1'b0;
            round_valid <= 1'b0;
            round_step <= 3'd0;
            round_finish <= 1'b0;
        end else begin
            largest_valid <= total_ready;
            shift_valid <= largest_valid;
            if (shift_valid) begin
                align_valid <= 1'b1;
                align_step <= 3'd0;
            end else if (align_valid) begin
                align_step <= align_step + 3'd1;
                if (align_step == 3'd7) begin
                    align_valid <= 1'b0;
                end
            end
            align_finish <= align_valid && align_step == 3'd7;
            round_valid <= align_valid;
            round_step <= align_step;
            round_finish <= align_finish;
        end
    end

    wire [27:0] lane_diagonal;
    wire [31:0] lane_offdiagonal;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire [TOTAL_W-1:0] selected = done_fields[TOTAL_W*(2*align_step+lane) +: TOTAL_W];
            wire signed [37:0] value = (align_step < 3'd2) ? {1'b0, selected} + {11'd0, loading} :
                                                             {selected[TOTAL_W-1], selected};

            // value / 2^(shift-1) truncated, with the bits shifted out kept as a sticky bit, so
            // that a fixed two-bit rounding gives the same result as rounding by shift
            wire signed [38:0] doubled = {value, 1'b0};
            wire signed [38:0] aligned = doubled >>> shift;
            wire [38:0] dropped_mask = ~({39{1'b1}} << shift);
            wire sticky = |(doubled & dropped_mask);

            reg [39:0] round_input;

            always @(posedge clk) begin
                round_input <= {aligned, sticky};
            end

            wire [13:0] diagonal_mantissa;
            wire [15:0] offdiagonal_mantissa;

            ceq_round #(.IN_W(40), .SHIFT(2), .OUT_W(14), .SIGNED_OUT(0)) u_diagonal (
                .din(round_input),
                .dout(diagonal_mantissa)
            );

            ceq_round #(.IN_W(40), .SHIFT(2), .OUT_W(16), .SIGNED_OUT(1)) u_offdiagonal (
                .din(round_input),
                .dout(offdiagonal_mantissa)
            );

            assign lane_diagonal[14*lane +: 14] = diagonal_mantissa;
            assign lane_offdiagonal[16*lane +: 16] = offdiagonal_mantissa;
        end
    endgenerate

    // one writer for the whole word: each field compares its own index, so no
    // part-select position depends on a signal
    integer word_field;

    always @(posedge clk) begin
        if (round_valid) begin
            for (word_field = 0; word_field < 4; word_field = word_field + 1)
                if (round_step < 3'd2 && {round_step, 1'b0} == word_field[3:0] - word_field[0])
                    final_word[8+14*word_field +: 14] <= lane_diagonal[14*word_field[0] +: 14];
            for (word_field = 0; word_field < 12; word_field = word_field + 1)
                if (round_step >= 3'd2 && {round_step, 1'b0} - 4'd4 == word_field[3:0] - word_field[0])
                    final_word[64+16*word_field +: 16] <= lane_offdiagonal[16*word_field[0] +: 16];
        end
        if (shift_valid) begin
            final_word[7:0] <= {3'd0, shift};
        end
        if (round_finish) begin
            final_prb <= total_prb;
            final_bank <= total_bank;
            final_chunk_last <= total_chunk_last;
            final_info <= total_info;
        end
    end

    // final write, prb information and done pulses
    reg [INFO_W-1:0] information [0:19];
    wire [4:0] final_entry = {1'b0, final_prb} + (final_bank ? 5'd10 : 5'd0);
    integer entry;

    always @(posedge clk) begin
        if (rst) begin
            final_full <= 1'b0;
            cov_prb_done <= 1'b0;
            cov_chunk_done <= 1'b0;
            cov_bank <= 1'b0;
            for (entry = 0; entry < 20; entry = entry + 1) begin
                information[entry] <= {INFO_W{1'b0}};
            end
        end else begin
            cov_prb_done <= final_gnt;
            cov_chunk_done <= cov_prb_done && final_chunk_last;
            if (cov_chunk_done) begin
                cov_bank <= !cov_bank;
            end
            if (round_finish) begin
                final_full <= 1'b1;
            end else if (final_gnt) begin
                final_full <= 1'b0;
            end
            if (final_gnt) begin
                information[final_entry] <= final_info;
            end
        end
    end

    // prb information reads
    wire [4:0] wgt_index = {1'b0, wgt_info_prb} + (wgt_info_bank ? 5'd10 : 5'd0);
    wire [4:0] inv_index = {1'b0, inv_info_prb} + (inv_info_bank ? 5'd10 : 5'd0);
    wire [INFO_W-1:0] wgt_entry = information[wgt_index];

    assign wgt_info_scheduled = wgt_entry[10];
    assign wgt_info_user = wgt_entry[9:4];
    assign wgt_info_class = wgt_entry[3:2];
    assign wgt_info_left = wgt_entry[1];
    assign wgt_info_right = wgt_entry[0];
    assign inv_info_scheduled = information[inv_index][10];

    // noise-gain table B[class][left][right], Q0.16, for the sixteenth-step taps
    // generated by python3 model/ceq/noise_gain.py
    always @(*) begin
        case (wgt_entry[3:0])
            4'b0000: wgt_info_b = 16'h0ED7;
            4'b0001: wgt_info_b = 16'h1020;
            4'b0010: wgt_info_b = 16'h1020;
            4'b0011: wgt_info_b = 16'h11A8;
            4'b0100: wgt_info_b = 16'h1461;
            4'b0101: wgt_info_b = 16'h15E7;
            4'b0110: wgt_info_b = 16'h15E7;
            4'b0111: wgt_info_b = 16'h17AD;
            4'b1000: wgt_info_b = 16'h1C72;
            4'b1001: wgt_info_b = 16'h1E1E;
            4'b1010: wgt_info_b = 16'h1E1E;
            4'b1011: wgt_info_b = 16'h2000;
            4'b1100: wgt_info_b = 16'h71C7;
            4'b1101: wgt_info_b = 16'h7878;
            4'b1110: wgt_info_b = 16'h7878;
            default: wgt_info_b = 16'h8000;
        endcase
        if (!wgt_entry[10]) begin
            wgt_info_b = 16'h0000;
        end
    end

endmodule
