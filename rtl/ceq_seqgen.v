module ceq_seqgen (
    input  wire         clk,
    input  wire         rst,

    input  wire         slot_start,
    input  wire [6:0]   slot_users,

    input  wire         d_valid,
    output reg          d_ready,
    input  wire [127:0] d_data,
    input  wire         d_symbol,
    input  wire [6:0]   d_k,
    input  wire [3:0]   d_prb,
    input  wire [3:0]   d_sub,
    input  wire [10:0]  d_slot_prb,
    input  wire         d_first,
    input  wire         d_last,
    input  wire         d_bank,
    input  wire         d_slot_last,

    output reg          user_req,
    output reg  [6:0]   user_addr,
    input  wire         user_gnt,
    input  wire         user_rvalid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0]  user_rdata,
    // verilator lint_on UNUSEDSIGNAL

    output reg          g_valid,
    output reg  [127:0] g_data,
    output wire [15:0]  g_cos,
    output wire [15:0]  g_sin,
    output reg          g_symbol,
    output reg  [6:0]   g_k,
    output reg  [3:0]   g_prb,
    output reg          g_last,
    output reg          g_bank,
    output reg          g_scheduled,
    output reg  [5:0]   g_user,
    output reg  [1:0]   g_class,
    output reg          g_seg_start,
    output reg          g_seg_end
);

    // user record: first, end, class, shift, 2 Nzc, 2 q, initial step, word 1, small
    localparam REC_W = 11 + 12 + 2 + 4 + 15 + 15 + 15 + 48 + 1;

    // a + b - modulus and a + b side by side, one carry-save row and one adder for the difference
    function [14:0] modular_add;
        input [14:0] a;
        input [14:0] b;
        input [14:0] modulus;
        reg [16:0] x;
        reg [16:0] y;
        reg [16:0] z;
        reg [14:0] total;
        // verilator lint_off UNUSEDSIGNAL
        reg [16:0] difference;
        // verilator lint_on UNUSEDSIGNAL
        begin
            x          = {2'b00, a};
            y          = {2'b00, b};
            z          = {2'b11, ~modulus};
            total      = a + b;
            difference = (x ^ y ^ z) + {(x[15:0] & y[15:0]) | (x[15:0] & z[15:0]) | (y[15:0] & z[15:0]), 1'b1};
            modular_add = difference[16] ? total : difference[14:0];
        end
    endfunction

    // one quotient bit of a restoring division: the remainder with the next dividend bit shifted
    // in, less the divisor where that does not go below 0 (with a divisor of 0 the bits pass)
    function [13:0] remainder_step;
        input [13:0] remainder;
        input        dividend_bit;
        input [13:0] divisor;
        reg [14:0] shifted;
        // verilator lint_off UNUSEDSIGNAL
        reg [15:0] difference;
        // verilator lint_on UNUSEDSIGNAL
        begin
            shifted        = {remainder, dividend_bit};
            difference     = {1'b0, shifted} - {2'b00, divisor};
            remainder_step = difference[15] ? shifted[13:0] : difference[13:0];
        end
    endfunction

    // code index at which the scan reaches a user: 12 (prb - first) past its first PRB, which only
    // a user of one or two PRBs reads (a later PRB is past its end), and 0 at or before it
    function [4:0] start_count;
        input [11:0] prb;
        input [10:0] first;
        begin
            start_count = (prb > {1'b0, first}) ? 5'd12 : 5'd0;
        end
    endfunction

    function [3:0] shift_add;
        input [3:0] a;
        input [3:0] b;
        reg [4:0] total;
        begin
            total = {1'b0, a} + {1'b0, b};
            shift_add = (total >= 5'd12) ? total[3:0] - 4'd12 : total[3:0];
        end
    endfunction

    // scan state
    reg  [6:0]        user_count;
    reg               scan_active;
    reg  [6:0]        cur_index;
    reg  [REC_W-1:0]  cur_rec;
    reg  [6:0]        next_index;
    reg  [REC_W-1:0]  next_rec;
    reg               next_valid;
    reg               next_landed;
    reg               prev_scheduled;

    // recursion state of the current user
    reg  [14:0] rec_phase;
    reg  [14:0] rec_step;
    reg  [3:0]  rec_shift;
    reg  [4:0]  rec_count;

    // chunk start copy for symbol B
    reg  [6:0]       snap_index;
    reg  [REC_W-1:0] snap_rec;
    reg  [14:0]      snap_phase;
    reg  [14:0]      snap_step;
    reg  [3:0]       snap_shift;
    reg  [4:0]       snap_count;

    // record fields
    `define REC_FIRST(r)  r[10:0]
    `define REC_END(r)    r[22:11]
    `define REC_CLASS(r)  r[24:23]
    `define REC_SHIFT(r)  r[28:25]
    `define REC_NZC2(r)   r[43:29]
    `define REC_Q2(r)     r[58:44]
    `define REC_STEP0(r)  r[73:59]
    `define REC_WORD1(r)  r[121:74]
    `define REC_SMALL(r)  r[122]

    // beat taken from the ingress
    // A beat is taken into the held fields and its word into a beat slot, resolved against the
    // user scan in the next cycle or later, and stepped in the cycle after it is resolved.
    // d_ready is registered and rises three cycles after the resolve, so resolves are at least
    // four cycles apart even after a stall.
    reg        held;
    reg        held_symbol;
    reg [6:0]  held_k;
    reg [3:0]  held_prb;
    reg        held_prb_start;
    reg        held_prb_end;
    reg [10:0] held_slot_prb;
    reg        held_first;
    reg        held_last;
    reg        held_bank;
    reg        held_restore;
    reg        held_slot;
    reg        stepping;
    reg        stepped_next;
    reg        slot_write;

    wire capture = d_valid & d_ready;

    always @(posedge clk) begin
        if (capture) begin
            held_symbol    <= d_symbol;
            held_k         <= d_k;
            held_prb       <= d_prb;
            held_prb_start <= (d_sub == 4'd0);
            held_prb_end   <= (d_sub == 4'd11);
            held_slot_prb  <= d_slot_prb;
            held_first     <= d_first;
            held_last      <= d_last;
            held_bank      <= d_bank;
            held_restore   <= d_symbol & (d_k == 7'd0);
            held_slot      <= slot_write;
        end
    end

    // resolve: user advance at a PRB start, from the live state or the chunk start copy
    wire [11:0] prb_ext   = {1'b0, held_slot_prb};
    wire [6:0]  cur_after  = cur_index + 7'd1;
    wire [6:0]  snap_after = snap_index + 7'd1;
    wire [6:0]  next_after = next_index + 7'd1;
    wire past_cur      = (prb_ext >= `REC_END(cur_rec)) & (cur_after < user_count);
    wire past_snap     = (prb_ext >= `REC_END(snap_rec)) & (snap_after < user_count);
    wire advance       = held_prb_start & (held_restore ? past_snap : past_cur);
    wire advance_again = (prb_ext >= `REC_END(next_rec)) & (next_after < user_count);
    wire use_next      = advance & next_valid & ~advance_again;
    wire skip_next     = held & advance & next_valid & advance_again;
    wire go            = held & (~advance | use_next);

    wire [6:0]       src_index = held_restore ? snap_index : cur_index;
    wire [REC_W-1:0] src_rec   = held_restore ? snap_rec   : cur_rec;
    wire [14:0]      src_phase = held_restore ? snap_phase : rec_phase;
    wire [14:0]      src_step  = held_restore ? snap_step  : rec_step;
    wire [3:0]       src_shift = held_restore ? snap_shift : rec_shift;
    wire [4:0]       src_count = held_restore ? snap_count : rec_count;

    wire [6:0]       eff_index = use_next ? next_index : src_index;
    wire [REC_W-1:0] eff_rec   = use_next ? next_rec   : src_rec;
    wire [14:0]      eff_phase = use_next ? 15'd0 : src_phase;
    wire [14:0]      eff_step  = use_next ? `REC_STEP0(next_rec) : src_step;
    wire [3:0]       eff_shift = use_next ? 4'd0  : src_shift;
    wire [4:0]       eff_count = use_next ? start_count(prb_ext, `REC_FIRST(next_rec)) : src_count;

    // step: the resolved state is in cur_rec and rec_*, the held fields still name the beat
    wire scheduled = (prb_ext >= {1'b0, `REC_FIRST(cur_rec)}) & (prb_ext < `REC_END(cur_rec));
    wire seg_start = scheduled & held_prb_start & ((held_prb == 4'd0) | stepped_next | ~prev_scheduled);
    wire seg_end   = scheduled & held_prb_end & (held_last | ((prb_ext + 12'd1) == `REC_END(cur_rec)));

    wire [14:0] step_phase = modular_add(rec_phase, rec_step, `REC_NZC2(cur_rec));
    wire [14:0] step_step  = modular_add(rec_step, `REC_Q2(cur_rec), `REC_NZC2(cur_rec));
    wire [3:0]  step_shift = shift_add(rec_shift, `REC_SHIFT(cur_rec));

    wire [47:0] cur_word1 = `REC_WORD1(cur_rec);
    wire [63:0] code_bits = {16'd0, cur_word1};
    wire [1:0]  code      = code_bits[2*rec_count +: 2];

    always @(posedge clk) begin
        if (rst) begin
            held     <= 1'b0;
            stepping <= 1'b0;
            d_ready  <= 1'b0;
        end else begin
            if (capture) begin
                held <= 1'b1;
            end else if (go) begin
                held <= 1'b0;
            end
            stepping <= go;
            d_ready  <= ~capture & ~held & ~stepping;
        end
        if (go) begin
            stepped_next <= use_next;
        end
    end

    always @(posedge clk) begin
        if (!rst)
            assert (!(held && stepping));
    end

    // user fetch: word 2u, then word 2u+1
    localparam FETCH_IDLE  = 2'd0;
    localparam FETCH_WORD0 = 2'd1;
    localparam FETCH_WORD1 = 2'd2;
    localparam FETCH_WAIT  = 2'd3;

    reg  [1:0]  fetch_state;
    reg  [6:0]  fetch_index;
    reg         fetch_stale;
    reg         fetch_second;

    // A record that lands in the cycle a resolve moves the scan is dropped and fetched again,
    // because it was asked for the old position.
    wire [6:0] wanted_index = cur_after;
    wire       landing      = (fetch_state == FETCH_WAIT) & user_rvalid & fetch_second;
    wire       land_ok      = landing & ~fetch_stale & (fetch_index == wanted_index);
    wire       drop_next    = skip_next | (go & (use_next | (held_restore & (snap_index != cur_index))));

    // word 0 lands straight in the prefetch record, which is unused until next_valid
    wire        word0_landing = user_rvalid & ~fetch_second;
    wire [10:0] land_first    = user_rdata[10:0];
    wire [10:0] land_count    = user_rdata[21:11];
    wire [14:0] land_nzc2     = {user_rdata[41:28], 1'b0};
    wire [73:0] land_fields   = {
        15'd0,
        15'd0,
        land_nzc2,
        user_rdata[27:24],
        user_rdata[23:22],
        {1'b0, land_first} + {1'b0, land_count},
        land_first
    };

    // 2q mod 2 Nzc of the prefetch record: q mod Nzc by restoring division, two quotient bits a
    // cycle in the seven cycles after word 0 lands, written as 2q and as d(0) in the last. A
    // record whose word 1 has landed (next_landed) becomes valid once the division is done.
    reg  [13:0] div_dividend;
    reg  [13:0] div_remainder;
    reg  [2:0]  div_left;
    wire [13:0] div_nzc   = next_rec[43:30];
    wire [13:0] div_half  = remainder_step(div_remainder, div_dividend[13], div_nzc);
    wire [13:0] div_next  = remainder_step(div_half, div_dividend[12], div_nzc);
    wire [14:0] div_q2    = {div_next, 1'b0};

    always @(posedge clk) begin
        if (rst) begin
            fetch_state  <= FETCH_IDLE;
            fetch_index  <= 7'd0;
            fetch_stale  <= 1'b0;
            fetch_second <= 1'b0;
            user_req     <= 1'b0;
            user_addr    <= 7'd0;
        end else begin
            case (fetch_state)
                FETCH_IDLE: begin
                    fetch_stale <= 1'b0;
                    if (scan_active && !slot_start && !next_valid && !next_landed && (wanted_index < user_count)) begin
                        fetch_state  <= FETCH_WORD0;
                        fetch_index  <= wanted_index;
                        fetch_second <= 1'b0;
                        user_req     <= 1'b1;
                        user_addr    <= {wanted_index[5:0], 1'b0};
                    end
                end
                FETCH_WORD0: begin
                    if (user_gnt) begin
                        fetch_state <= FETCH_WORD1;
                        user_addr   <= {fetch_index[5:0], 1'b1};
                    end
                end
                FETCH_WORD1: begin
                    if (user_gnt) begin
                        fetch_state <= FETCH_WAIT;
                        user_req    <= 1'b0;
                    end
                end
                default: begin
                    if (landing) begin
                        fetch_state <= FETCH_IDLE;
                    end
                end
            endcase
            if (user_rvalid && !fetch_second) begin
                fetch_second <= 1'b1;
            end
            if (slot_start && fetch_state != FETCH_IDLE) begin
                fetch_stale <= 1'b1;
            end
        end
    end

    // scan update
    always @(posedge clk) begin
        if (rst) begin
            user_count     <= 7'd0;
            scan_active    <= 1'b0;
            cur_index      <= 7'h7F;
            cur_rec        <= {REC_W{1'b0}};
            next_index     <= 7'd0;
            next_rec       <= {REC_W{1'b0}};
            next_valid     <= 1'b0;
            next_landed    <= 1'b0;
            div_left       <= 3'd0;
            prev_scheduled <= 1'b0;
            rec_phase      <= 15'd0;
            rec_step       <= 15'd0;
            rec_shift      <= 4'd0;
            rec_count      <= 5'd0;
        end else if (slot_start) begin
            user_count     <= slot_users;
            scan_active    <= 1'b1;
            cur_index      <= 7'h7F;
            cur_rec        <= {REC_W{1'b0}};
            next_valid     <= 1'b0;
            next_landed    <= 1'b0;
            prev_scheduled <= 1'b0;
        end else begin
            if (skip_next) begin
                cur_index  <= next_index;
                cur_rec    <= next_rec;
                rec_phase  <= 15'd0;
                rec_step   <= `REC_STEP0(next_rec);
                rec_shift  <= 4'd0;
                rec_count  <= start_count(prb_ext, `REC_FIRST(next_rec));
            end else if (go) begin
                cur_index  <= eff_index;
                cur_rec    <= eff_rec;
                rec_phase  <= eff_phase;
                rec_step   <= eff_step;
                rec_shift  <= eff_shift;
                rec_count  <= eff_count;
            end else if (stepping) begin
                prev_scheduled <= scheduled;
                if (scheduled) begin
                    rec_phase <= step_phase;
                    rec_step  <= step_step;
                    rec_shift <= step_shift;
                    rec_count <= rec_count + 5'd1;
                end
            end

            // the last D beat of the slot ends the prefetch as soon as it is taken
            if (capture && d_last && d_symbol && d_slot_last) begin
                scan_active <= 1'b0;
            end

            if (div_left != 3'd0) begin
                div_dividend  <= {div_dividend[11:0], 2'b00};
                div_remainder <= div_next;
                div_left      <= div_left - 3'd1;
                if (div_left == 3'd1) begin
                    `REC_Q2(next_rec)    <= div_q2;
                    `REC_STEP0(next_rec) <= div_q2;
                end
            end

            if (word0_landing) begin
                `REC_SMALL(next_rec) <= (land_count <= 11'd2);
                next_rec[73:0]       <= land_fields;
                div_dividend         <= user_rdata[55:42];
                div_remainder        <= 14'd0;
                div_left             <= 3'd7;
            end

            if (drop_next) begin
                next_valid  <= 1'b0;
                next_landed <= 1'b0;
            end else if (land_ok) begin
                next_landed          <= 1'b1;
                next_index           <= fetch_index;
                `REC_WORD1(next_rec) <= user_rdata[47:0];
            end else if (next_landed && div_left == 3'd0) begin
                next_landed <= 1'b0;
                next_valid  <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (go && held_first) begin
            snap_index <= eff_index;
            snap_rec   <= eff_rec;
            snap_phase <= eff_phase;
            snap_step  <= eff_step;
            snap_shift <= eff_shift;
            snap_count <= eff_count;
        end
    end

    // beat slots
    // The word waits in one of two slots, used alternately, from its capture until the output
    // register loads it, and the flags join it in the step cycle.
    localparam META = 1 + 7 + 4 + 1 + 1 + 1 + 6 + 2 + 1 + 1;

    reg [127:0]    slot_data [0:1];
    reg [META-1:0] slot_meta [0:1];

    wire [META-1:0] beat_meta = {
        held_symbol, held_k, held_prb, held_last, held_bank, scheduled,
        scheduled ? cur_index[5:0] : 6'd0,
        scheduled ? `REC_CLASS(cur_rec) : 2'd0,
        seg_start, seg_end
    };

    always @(posedge clk) begin
        if (rst) begin
            slot_write <= 1'b0;
        end else if (capture) begin
            slot_write <= ~slot_write;
        end
        if (capture) begin
            slot_data[slot_write] <= d_data;
        end
        if (stepping) begin
            slot_meta[held_slot] <= beat_meta;
        end
    end

    // step cycle: phase times Rzc, partial products in carry-save form (low 28 bits)
    localparam MUL_W    = 28;
    localparam MUL_ROWS = 15;

    function [2*MUL_W-1:0] compress;
        input [MUL_ROWS*MUL_W-1:0] rows;
        reg [3*MUL_ROWS*MUL_W-1:0] queue;
        reg [MUL_W-1:0] a;
        reg [MUL_W-1:0] b;
        reg [MUL_W-1:0] c;
        integer step;
        begin
            queue = {(3*MUL_ROWS*MUL_W){1'b0}};
            queue[MUL_ROWS*MUL_W-1:0] = rows;
            for (step = 0; step < MUL_ROWS - 2; step = step + 1) begin
                a = queue[(3*step)*MUL_W +: MUL_W];
                b = queue[(3*step+1)*MUL_W +: MUL_W];
                c = queue[(3*step+2)*MUL_W +: MUL_W];
                queue[(MUL_ROWS+2*step)*MUL_W +: MUL_W]   = a ^ b ^ c;
                queue[(MUL_ROWS+2*step+1)*MUL_W +: MUL_W] = {(a[MUL_W-2:0] & b[MUL_W-2:0]) | (a[MUL_W-2:0] & c[MUL_W-2:0]) | (b[MUL_W-2:0] & c[MUL_W-2:0]), 1'b0};
            end
            compress = {queue[(3*MUL_ROWS-5)*MUL_W +: MUL_W], queue[(3*MUL_ROWS-6)*MUL_W +: MUL_W]};
        end
    endfunction

    wire [MUL_ROWS*MUL_W-1:0] product_rows;

    genvar row;
    generate
        for (row = 0; row < MUL_ROWS; row = row + 1) begin : g_rows
            wire [MUL_W-1:0] multiplicand = {4'd0, cur_word1[23:0] & {24{rec_phase[row]}}};
            assign product_rows[row*MUL_W +: MUL_W] = multiplicand << row;
        end
    endgenerate

    wire [2*MUL_W-1:0] product_pair = compress(product_rows);

    // cyclic shift phase plus one, CS[k] + 1
    reg [11:0] shift_phase_inc;
    always @(*) begin
        case (rec_shift)
            4'd0:    shift_phase_inc = 12'd1;
            4'd1:    shift_phase_inc = 12'd342;
            4'd2:    shift_phase_inc = 12'd684;
            4'd3:    shift_phase_inc = 12'd1025;
            4'd4:    shift_phase_inc = 12'd1366;
            4'd5:    shift_phase_inc = 12'd1708;
            4'd6:    shift_phase_inc = 12'd2049;
            4'd7:    shift_phase_inc = 12'd2390;
            4'd8:    shift_phase_inc = 12'd2732;
            4'd9:    shift_phase_inc = 12'd3073;
            4'd10:   shift_phase_inc = 12'd3414;
            4'd11:   shift_phase_inc = 12'd3756;
            4'd12:   shift_phase_inc = 12'd1;
            4'd13:   shift_phase_inc = 12'd342;
            4'd14:   shift_phase_inc = 12'd684;
            default: shift_phase_inc = 12'd1025;
        endcase
    end

    reg             m_valid;
    reg             m_slot;
    reg [MUL_W-1:0] m_sum;
    reg [MUL_W-1:0] m_carry;
    reg [11:0]      m_shift_phase_inc;
    reg             m_small;
    reg [1:0]       m_code;

    always @(posedge clk) begin
        if (rst) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= stepping;
        end
        m_slot            <= held_slot;
        m_sum             <= product_pair[MUL_W-1:0];
        m_carry           <= product_pair[2*MUL_W-1:MUL_W];
        m_shift_phase_inc <= shift_phase_inc;
        m_small           <= `REC_SMALL(cur_rec);
        m_code            <= code;
    end

    // stage 3: reference phase
    // CS - floor(p Rzc / 2^16) is taken as bits 27:16 of (CS + 1) 2^16 + 1 + ~sum + ~carry,
    // which folds the subtraction into the product's final add
    wire [MUL_W-1:0] phase_row = {m_shift_phase_inc, 16'h0001};
    wire [MUL_W-1:0] phase_sum = phase_row ^ ~m_sum ^ ~m_carry;
    wire [MUL_W-1:0] phase_carry = {(phase_row[MUL_W-2:0] & ~m_sum[MUL_W-2:0]) |
                                    (phase_row[MUL_W-2:0] & ~m_carry[MUL_W-2:0]) |
                                    (~m_sum[MUL_W-2:0] & ~m_carry[MUL_W-2:0]), 1'b0};
    // verilator lint_off UNUSEDSIGNAL
    wire [MUL_W-1:0] zc_total = phase_sum + phase_carry;
    // verilator lint_on UNUSEDSIGNAL

    // code phase less one, CODE[c] - 1
    reg  [11:0] code_phase_dec;
    always @(*) begin
        case (m_code)
            2'd0:    code_phase_dec = 12'd2559;
            2'd1:    code_phase_dec = 12'd3583;
            2'd2:    code_phase_dec = 12'd511;
            default: code_phase_dec = 12'd1535;
        endcase
    end
    wire [11:0] small_phase = code_phase_dec + m_shift_phase_inc;
    // verilator lint_off UNUSEDSIGNAL
    wire [11:0] phase = m_small ? small_phase : zc_total[27:16];
    // verilator lint_on UNUSEDSIGNAL

    reg       p_valid;
    reg       p_slot;
    reg [9:0] p_phase;

    always @(posedge clk) begin
        if (rst) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= m_valid;
        end
        p_slot  <= m_slot;
        p_phase <= phase[11:2];
    end

    // stages 4 to 6: sine table, beat out of its slot
    ceq_sincos u_sincos (
        .clk   (clk),
        .rst   (rst),
        .start (p_valid),
        .ph10  (p_phase),
        .cos   (g_cos),
        .sin   (g_sin)
    );

    reg near_valid;
    reg near_slot;
    reg far_valid;
    reg far_slot;

    // g_data moves down by one antenna a cycle after g_valid, so the LS estimator always takes
    // bits 31:0
    always @(posedge clk) begin
        if (rst) begin
            near_valid <= 1'b0;
            far_valid  <= 1'b0;
            g_valid    <= 1'b0;
        end else begin
            near_valid <= p_valid;
            far_valid  <= near_valid;
            g_valid    <= far_valid;
        end
        near_slot <= p_slot;
        far_slot  <= near_slot;
        if (far_valid) begin
            g_data <= slot_data[far_slot];
            {g_symbol, g_k, g_prb, g_last, g_bank, g_scheduled, g_user, g_class, g_seg_start, g_seg_end} <= slot_meta[far_slot];
        end else begin
            g_data <= {32'd0, g_data[127:32]};
        end
    end

    `undef REC_FIRST
    `undef REC_END
    `undef REC_CLASS
    `undef REC_SHIFT
    `undef REC_NZC2
    `undef REC_Q2
    `undef REC_STEP0
    `undef REC_WORD1
    `undef REC_SMALL

endmodule
