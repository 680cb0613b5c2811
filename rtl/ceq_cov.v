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

    localparam WIDTH = 37;
    localparam PARTIAL_W = 36;
    localparam LEVELS = 6;
    localparam INFO_W = 11;

    // -2^17 x 21845 modulo 2^37: the sign-extension constants of both products
    localparam [WIDTH-1:0] BOOTH_CONSTANT = 37'h1F55560000;

    // -2 (2^31 - 2^16) modulo 2^37: the sign terms of two squares
    localparam [WIDTH-1:0] SQUARE_CONSTANT = 37'h1F00020000;

    // radix-4 booth rows of x y, or of -x y when negate is set; each row carries the
    // negation bit of the row below it
    function [8*WIDTH-1:0] product_rows;
        input [15:0] x;
        input [15:0] y;
        input        negate;
        reg [16:0]      y_extended;
        reg [16:0]      magnitude;
        reg [16:0]      pattern;
        reg [WIDTH-1:0] row;
        reg             negative;
        reg             previous;
        reg             one;
        reg             two;
        integer i;
        begin
            y_extended = {y, 1'b0};
            previous = 1'b0;
            product_rows = {8*WIDTH{1'b0}};
            for (i = 0; i < 8; i = i + 1) begin
                negative = y_extended[2*i+2] ^ negate;
                one = y_extended[2*i+1] ^ y_extended[2*i];
                two = (y_extended[2*i+2] & ~y_extended[2*i+1] & ~y_extended[2*i]) |
                      (~y_extended[2*i+2] & y_extended[2*i+1] & y_extended[2*i]);
                magnitude = one ? {x[15], x} : (two ? {x, 1'b0} : 17'd0);
                pattern = magnitude ^ {17{negative}};
                row = {{(WIDTH-17){1'b0}}, ~pattern[16], pattern[15:0]} << (2*i);
                if (i > 0) begin
                    row = row | ({{(WIDTH-1){1'b0}}, previous} << (2*i-2));
                end
                product_rows[WIDTH*i +: WIDTH] = row;
                previous = negative;
            end
        end
    endfunction

    // folded square of a signed value: x_i x_j (i < j < 15) at i + j + 1, x_i at 2i, and the
    // sign terms -x_15 x_i at i + 16 as inverted bits; rows i and i + 9 share one row
    function [9*WIDTH-1:0] square_rows;
        input [15:0] x;
        reg [WIDTH-1:0] row;
        integer i;
        integer j;
        begin
            square_rows = {9*WIDTH{1'b0}};
            for (i = 0; i < 15; i = i + 1) begin
                row = {{(WIDTH-1){1'b0}}, x[i]} << (2*i);
                for (j = i + 1; j < 15; j = j + 1) begin
                    row = row | ({{(WIDTH-1){1'b0}}, x[i] & x[j]} << (i+j+1));
                end
                row = row | ({{(WIDTH-1){1'b0}}, ~(x[15] & x[i])} << (i+16));
                if (i == 13) begin
                    row = row | ({{(WIDTH-1){1'b0}}, x[15]} << 30);
                end
                square_rows[WIDTH*(i%9) +: WIDTH] = square_rows[WIDTH*(i%9) +: WIDTH] | row;
            end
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

    // tail step, less 4, in which off-diagonal sum 4 + index is rounded
    function integer sum_slot;
        input integer index;
        begin
            case (index)
                0: sum_slot = 0;
                1: sum_slot = 4;
                2: sum_slot = 8;
                3: sum_slot = 10;
                4: sum_slot = 3;
                5: sum_slot = 7;
                6: sum_slot = 1;
                7: sum_slot = 5;
                8: sum_slot = 9;
                9: sum_slot = 11;
                10: sum_slot = 2;
                default: sum_slot = 6;
            endcase
        end
    endfunction

    function [5:0] word_address;
        input [1:0] word;
        input [3:0] prb;
        input       bank;
        begin
            case (word)
                2'd0: word_address = {1'b0, prb, 1'b0};
                2'd1: word_address = {1'b0, prb, 1'b1};
                2'd2: word_address = {2'b00, prb} + (bank ? 6'd30 : 6'd20);
                default: word_address = {2'b00, prb} + (bank ? 6'd50 : 6'd40);
            endcase
        end
    endfunction

    // residual and beat flags
    wire [6:0] prb_base = {dn_prb, 3'b000} + {1'b0, dn_prb, 2'b00};
    wire [6:0] prb_offset = dn_k - prb_base;
    wire       beat_first = (prb_offset == 7'd0);
    wire       beat_last = (prb_offset == 7'd11);
    wire       preload_wanted = dn_symbol ? !dn_last : (dn_last && dn_prb != 4'd0);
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

    // The residual turns by one antenna a cycle, so each tree sees a fixed pair of
    // antenna positions and covers four sums in the four phases of a beat.
    reg [127:0] error;
    reg         error_first;
    reg         error_last;
    reg         error_symbol;
    reg         error_preload;

    always @(posedge clk) begin
        if (dn_valid) begin
            error <= error_next;
            error_first <= beat_first;
            error_last <= beat_last;
            error_symbol <= dn_symbol;
            error_preload <= beat_last && preload_wanted;
        end else begin
            error <= {error[31:0], error[127:32]};
        end
    end

    // phase pipeline
    reg [3:0] p0_phase;
    reg [3:0] p1_phase;
    reg [3:0] p2_phase;
    reg       p1_last;
    reg       p1_symbol;
    reg       p1_preload;
    reg       p2_last;
    reg       p2_symbol;
    reg       p2_preload;

    always @(posedge clk) begin
        if (rst) begin
            p0_phase <= 4'd0;
            p1_phase <= 4'd0;
            p2_phase <= 4'd0;
        end else begin
            p0_phase <= {p0_phase[2:0], dn_valid};
            p1_phase <= p0_phase;
            p2_phase <= p1_phase;
        end
        p1_last <= error_last;
        p1_symbol <= error_symbol;
        p1_preload <= error_preload;
        p2_last <= p1_last;
        p2_symbol <= p1_symbol;
        p2_preload <= p1_preload;
    end

    wire clear = error_first && !error_symbol;
    wire p2_active = |p2_phase;
    wire capture = p2_active && p2_last;

    // antenna positions 0, 1 and 2 of the turning residual
    wire [15:0] i0 = error[15:0];
    wire [15:0] q0 = error[31:16];
    wire [15:0] i1 = error[47:32];
    wire [15:0] q1 = error[63:48];
    wire [15:0] i2 = error[79:64];
    wire [15:0] q2 = error[95:80];

    wire late = p0_phase[2] || p0_phase[3];

    wire [4*WIDTH-1:0] totals;

    genvar t;
    genvar level;
    genvar group;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tree
            // running sum of the phase: zero on the first beat of a prb in symbol A, else the
            // accumulator, which symbol B has preloaded with the prb's symbol A partial
            reg  [4*WIDTH-1:0] accumulator;
            wire [WIDTH-1:0]   running = ({WIDTH{p0_phase[0]}} & accumulator[0 +: WIDTH]) |
                                         ({WIDTH{p0_phase[1]}} & accumulator[WIDTH +: WIDTH]) |
                                         ({WIDTH{p0_phase[2]}} & accumulator[2*WIDTH +: WIDTH]) |
                                         ({WIDTH{p0_phase[3]}} & accumulator[3*WIDTH +: WIDTH]);
            wire [WIDTH-1:0]   running_used = clear ? {WIDTH{1'b0}} : running;

            localparam ROWS = (t == 0) ? 19 : 18;

            // rows past each level's count are zero and unread
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WIDTH*ROWS*(LEVELS+1)-1:0] tree /* verilator split_var */;
            /* verilator lint_on UNUSEDSIGNAL */

            // tree 0: S00 S11 S22 S33, tree 1: re 01 12 23 03, tree 2: im 01 12 23 03,
            // tree 3: re 02 13, im 02 13
            if (t == 0) begin : g_square
                wire [9*WIDTH-1:0] first_rows = square_rows(i0);
                wire [9*WIDTH-1:0] second_rows = square_rows(q0);

                assign tree[WIDTH*ROWS-1:0] = {running_used, second_rows,
                                               first_rows[9*WIDTH-1:WIDTH], first_rows[WIDTH-1:0] | SQUARE_CONSTANT};
            end else begin : g_booth
                wire [15:0] x1;
                wire [15:0] y1;
                wire [15:0] x2;
                wire [15:0] y2;
                wire        negate1;
                wire        negate2;

                // Position 0 is booth-recoded and positions 1 and 2 are the multiplicands,
                // which keeps the fanout of every residual bit near 40.
                if (t == 1) begin : g_real
                    assign x1 = i1;
                    assign y1 = i0;
                    assign x2 = q1;
                    assign y2 = q0;
                    assign negate1 = 1'b0;
                    assign negate2 = 1'b0;
                end else if (t == 2) begin : g_imaginary
                    assign x1 = i1;
                    assign y1 = q0;
                    assign x2 = q1;
                    assign y2 = i0;
                    assign negate1 = p0_phase[3];
                    assign negate2 = !p0_phase[3];
                end else begin : g_across
                    assign x1 = i2;
                    assign y1 = late ? q0 : i0;
                    assign x2 = q2;
                    assign y2 = late ? i0 : q0;
                    assign negate1 = late;
                    assign negate2 = 1'b0;
                end

                wire [8*WIDTH-1:0] first_rows = product_rows(x1, y1, negate1);
                wire [8*WIDTH-1:0] second_rows = product_rows(x2, y2, negate2);
                wire first_sign = y1[15] ^ negate1;
                wire second_sign = y2[15] ^ negate2;
                wire [WIDTH-1:0] sign_row = {{(WIDTH-16){1'b0}}, first_sign & second_sign, first_sign ^ second_sign, 14'd0};

                assign tree[WIDTH*ROWS-1:0] = {running_used, sign_row, second_rows,
                                               first_rows[8*WIDTH-1:WIDTH], first_rows[WIDTH-1:0] | BOOTH_CONSTANT};
            end

            for (level = 0; level < LEVELS; level = level + 1) begin : g_level
                localparam IN_ROWS = rows_after(ROWS, level);
                localparam GROUPS = IN_ROWS / 3;
                localparam OUT_ROWS = rows_after(ROWS, level + 1);
                localparam IN_BASE = WIDTH * ROWS * level;
                localparam OUT_BASE = WIDTH * ROWS * (level + 1);

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [WIDTH-1:0] a = tree[IN_BASE + WIDTH*(3*group) +: WIDTH];
                    wire [WIDTH-1:0] b = tree[IN_BASE + WIDTH*(3*group+1) +: WIDTH];
                    wire [WIDTH-1:0] d = tree[IN_BASE + WIDTH*(3*group+2) +: WIDTH];
                    assign tree[OUT_BASE + WIDTH*(2*group) +: WIDTH] = a ^ b ^ d;
                    assign tree[OUT_BASE + WIDTH*(2*group+1) +: WIDTH] = ((a & b) | (a & d) | (b & d)) << 1;
                end

                if (IN_ROWS > 3 * GROUPS) begin : g_pass
                    assign tree[OUT_BASE + WIDTH*2*GROUPS +: WIDTH*(IN_ROWS-3*GROUPS)] =
                           tree[IN_BASE + WIDTH*3*GROUPS +: WIDTH*(IN_ROWS-3*GROUPS)];
                end
                assign tree[OUT_BASE + WIDTH*OUT_ROWS +: WIDTH*(ROWS-OUT_ROWS)] = {WIDTH*(ROWS-OUT_ROWS){1'b0}};
            end

            reg [WIDTH-1:0] sum_row;
            reg [WIDTH-1:0] carry_row;

            always @(posedge clk) begin
                sum_row <= tree[WIDTH*ROWS*LEVELS +: WIDTH];
                carry_row <= tree[WIDTH*ROWS*LEVELS+WIDTH +: WIDTH];
            end

            // one carry-propagate add a sum, registered before the accumulator so that a
            // preload read issued from flops after the last beat returns in time to replace it
            reg [WIDTH-1:0] total;

            always @(posedge clk) begin
                total <= sum_row + carry_row;
            end

            wire [WIDTH-1:0] partial = {cov_rdata[PARTIAL_W*t+PARTIAL_W-1], cov_rdata[PARTIAL_W*t +: PARTIAL_W]};
            wire [WIDTH-1:0] accumulator_next = p2_preload ? partial : total;

            integer phase;

            always @(posedge clk) begin
                for (phase = 0; phase < 4; phase = phase + 1) begin
                    if (p2_phase[phase]) begin
                        accumulator[WIDTH*phase +: WIDTH] <= accumulator_next;
                    end
                end
            end

            assign totals[WIDTH*t +: WIDTH] = total;
        end
    endgenerate

    // Hand-over ring of 16 sums, shifting every cycle. The last beat of a prb loads tree t's
    // four sums at position 4t + 3 in its four phases, and the ring then turns them past
    // position 0: the diagonals first, then trees 1, 2 and 3, then the diagonals again.
    // Odd positions hold the value inverted, because the ASAP7 flops have only an inverted
    // output and a plain shift would cost an inverter a bit.
    reg [16*WIDTH-1:0] ring;
    wire [15:0]        mantissa;
    wire               mantissa_valid;
    integer position;

    always @(posedge clk) begin
        for (position = 0; position < 16; position = position + 1) begin
            if (position % 4 == 3 && capture) begin
                ring[WIDTH*position +: WIDTH] <= ~totals[WIDTH*(position/4) +: WIDTH];
            end else if (position == 13 && mantissa_valid) begin
                ring[WIDTH*position +: WIDTH] <= ~{ring[WIDTH*14+16 +: WIDTH-16], mantissa};
            end else begin
                ring[WIDTH*position +: WIDTH] <= ~ring[WIDTH*((position+1)%16) +: WIDTH];
            end
        end
    end

    wire [WIDTH-1:0] head = ring[0 +: WIDTH];

    // prb information and hand-over state
    reg        first_scheduled;
    reg [5:0]  first_user;
    reg [1:0]  first_class;
    reg        first_seg_start;

    always @(posedge clk) begin
        if (dn_valid && beat_first) begin
            first_scheduled <= dn_scheduled;
            first_user <= dn_user;
            first_class <= dn_class;
            first_seg_start <= dn_seg_start;
        end
    end

    reg [3:0]        tail_prb;
    reg              tail_bank;
    reg              tail_chunk_last;
    reg [INFO_W-1:0] tail_info;

    always @(posedge clk) begin
        if (dn_valid && beat_last) begin
            tail_prb <= dn_prb;
            tail_bank <= dn_bank;
            tail_chunk_last <= dn_last;
            if (first_scheduled) begin
                tail_info <= {1'b1, first_user, first_class, first_seg_start, dn_seg_end};
            end else begin
                tail_info <= {INFO_W{1'b0}};
            end
        end
    end

    // symbol B tail: step k reads ring position 0 while the ring turns
    reg       tail_active;
    reg [4:0] tail_step;

    always @(posedge clk) begin
        if (rst) begin
            tail_active <= 1'b0;
            tail_step <= 5'd0;
        end else begin
            if (p2_phase[3] && p2_last && p2_symbol) begin
                tail_active <= 1'b1;
                tail_step <= 5'd0;
            end else if (tail_active) begin
                tail_step <= tail_step + 5'd1;
                if (tail_step == 5'd22) begin
                    tail_active <= 1'b0;
                end
            end
        end
    end

    // steps 0 to 3 add L to the diagonals for the exponent, steps 16 to 19 add the loading,
    // and the off-diagonal sums of steps 4 to 15 are doubled for their finer mantissa
    reg  [26:0] loading;
    wire        diagonal_first = (tail_step < 5'd4);
    wire        diagonal_again = (tail_step >= 5'd16) && (tail_step < 5'd20);
    wire        pair_step = (tail_step >= 5'd4) && (tail_step < 5'd16);
    wire [26:0] addend = diagonal_first ? {3'd0, load_lambda} : (diagonal_again ? loading : 27'd0);
    wire [WIDTH:0] head_value = pair_step ? {head, 1'b0} : {head[WIDTH-1], head};

    reg [WIDTH:0] loaded;

    always @(posedge clk) begin
        loaded <= head_value + {{(WIDTH-26){1'b0}}, addend};
    end

    // exponent from the four loaded diagonals in steps 1 to 4, loading in step 5
    // E is the smallest with S + L < 16,368 x 2^E: the leading one at bit p gives p - 13,
    // and one more when the nine bits below it are ones as well.
    reg [4:0] top_bit;
    integer   bit_index;

    always @(*) begin
        top_bit = 5'd0;
        for (bit_index = 13; bit_index < 37; bit_index = bit_index + 1) begin
            if (loaded[bit_index]) begin
                top_bit = bit_index[4:0] - 5'd13 + {4'd0, &loaded[bit_index -: 10]};
            end
        end
    end

    reg [4:0] exponent;

    wire [26:0] loading_floor = 27'd8 << exponent;

    always @(posedge clk) begin
        if (tail_active && tail_step == 5'd1) begin
            exponent <= top_bit;
        end else if (tail_active && tail_step >= 5'd2 && tail_step < 5'd5 && top_bit > exponent) begin
            exponent <= top_bit;
        end
        if (tail_active && tail_step == 5'd5) begin
            loading <= (loading_floor > {3'd0, load_lambda}) ? loading_floor : {3'd0, load_lambda};
        end
    end

    // value / 2^(exponent-1) truncated, with the bits shifted out kept as a sticky bit, so
    // that a fixed two-bit rounding gives the same result as rounding by the exponent
    wire signed [WIDTH+1:0] doubled = {loaded, 1'b0};
    wire signed [WIDTH+1:0] aligned = doubled >>> exponent;
    wire [WIDTH+1:0]        dropped_mask = ~({(WIDTH+2){1'b1}} << exponent);
    wire                    sticky = |(doubled & dropped_mask);

    reg [WIDTH+2:0] round_input;

    always @(posedge clk) begin
        round_input <= {aligned, sticky};
    end

    // One signed rounder serves the diagonals too. A loaded diagonal is below
    // 16,376 x 2^E, so its mantissa lies in 0 to 16,376 and usat(., 14) never acts.
    ceq_round #(.IN_W(WIDTH+3), .SHIFT(2), .OUT_W(16), .SIGNED_OUT(1)) u_round (
        .din(round_input),
        .dout(mantissa)
    );

    // The mantissa of the value read in step k replaces it two steps later at position 13,
    // so in step 22 the mantissa of step k stands at position k - 6 modulo 16.
    assign mantissa_valid = tail_active && tail_step >= 5'd6 && tail_step < 5'd22;

    wire [255:0] final_word;

    assign final_word[7:0] = {3'd0, exponent};

    genvar field;
    generate
        for (field = 0; field < 4; field = field + 1) begin : g_diagonal_field
            localparam integer SLOT = (field + 10) % 16;
            wire [13:0] stored = ring[WIDTH*SLOT +: 14];
            assign final_word[8+14*field +: 14] = (SLOT % 2 == 1) ? ~stored : stored;
        end
        for (field = 0; field < 12; field = field + 1) begin : g_offdiagonal_field
            localparam integer SLOT = (sum_slot(field) + 14) % 16;
            wire [15:0] stored = ring[WIDTH*SLOT +: 16];
            assign final_word[64+16*field +: 16] = (SLOT % 2 == 1) ? ~stored : stored;
        end
    endgenerate

    // cov port: four preload reads after the last beat, four partial writes after the
    // symbol A hand-over, one final write in step 22
    reg        port_req;
    reg        port_we;
    reg        port_final;
    reg [1:0]  port_word;
    reg [3:0]  port_prb;
    reg        port_bank;

    wire preload_start = dn_valid && beat_last && preload_wanted;
    wire partial_start = p2_phase[3] && p2_last && !p2_symbol;
    wire final_start = tail_active && tail_step == 5'd21;
    wire port_continue = port_req && !port_final && port_word != 2'd3;

    always @(posedge clk) begin
        if (rst) begin
            port_req <= 1'b0;
            port_we <= 1'b0;
            port_final <= 1'b0;
        end else if (preload_start) begin
            port_req <= 1'b1;
            port_we <= 1'b0;
            port_final <= 1'b0;
        end else if (partial_start) begin
            port_req <= 1'b1;
            port_we <= 1'b1;
            port_final <= 1'b0;
        end else if (final_start) begin
            port_req <= 1'b1;
            port_we <= 1'b1;
            port_final <= 1'b1;
        end else if (!port_continue) begin
            port_req <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (preload_start) begin
            port_word <= 2'd0;
            port_prb <= dn_symbol ? dn_prb + 4'd1 : 4'd0;
            port_bank <= dn_bank;
        end else if (partial_start) begin
            port_word <= 2'd0;
            port_prb <= tail_prb;
            port_bank <= tail_bank;
        end else if (final_start) begin
            port_word <= 2'd2;
            port_prb <= tail_prb;
            port_bank <= tail_bank;
        end else if (port_continue) begin
            port_word <= port_word + 2'd1;
        end
    end

    wire [255:0] partial_word = {112'd0, ring[12*WIDTH +: PARTIAL_W], ring[8*WIDTH +: PARTIAL_W],
                                 ring[4*WIDTH +: PARTIAL_W], head[PARTIAL_W-1:0]};

    assign cov_req = port_req;
    assign cov_we = port_we;
    assign cov_addr = word_address(port_word, port_prb, port_bank);
    assign cov_wdata = port_final ? final_word : partial_word;

    wire final_gnt = port_req && port_final && cov_gnt;

    // checks of the schedule that the spacing of dn beats guarantees
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(dn_valid && (p0_phase[0] || p0_phase[1] || p0_phase[2])));
            assert (!(p2_active && p2_preload && !cov_rvalid));
            assert (!(capture && tail_active));
            assert (!((preload_start || partial_start || final_start) && port_continue));
            assert (!cov_req || cov_gnt);
            assert (!(tail_active && tail_step >= 5'd18 && tail_step < 5'd22 && mantissa[15:14] != 2'b00));
        end
    end

    // prb information register file and done pulses
    reg [INFO_W-1:0] information [0:19];
    wire [4:0] final_entry = {1'b0, tail_prb} + (tail_bank ? 5'd10 : 5'd0);
    integer entry;

    always @(posedge clk) begin
        if (rst) begin
            cov_prb_done <= 1'b0;
            cov_chunk_done <= 1'b0;
            cov_bank <= 1'b0;
            for (entry = 0; entry < 20; entry = entry + 1) begin
                information[entry] <= {INFO_W{1'b0}};
            end
        end else begin
            cov_prb_done <= final_gnt;
            cov_chunk_done <= cov_prb_done && tail_chunk_last;
            if (cov_chunk_done) begin
                cov_bank <= !cov_bank;
            end
            if (final_gnt) begin
                information[final_entry] <= tail_info;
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
