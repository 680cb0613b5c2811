module ceq_doppler (
    input  wire         clk,
    input  wire         rst,

    input  wire         dn_valid,
    input  wire         dn_symbol,
    input  wire [6:0]   dn_k,
    input  wire [127:0] dn_smoothed,
    input  wire         dn_scheduled,
    input  wire         dn_last,
    input  wire         dn_bank,

    output wire         est_req,
    output wire [7:0]   est_addr,
    input  wire         est_gnt,
    input  wire [127:0] est_rdata,
    input  wire         est_rvalid,

    input  wire [1:0]   eq_bank_free,

    input  wire         half_bank,
    output wire [31:0]  half_phasor,
    input  wire         ramp_bank,
    input  wire [3:0]   ramp_symbol,
    output wire [31:0]  ramp_phasor,

    output reg          dop_done,
    output reg          dop_bank
);

    localparam ITERATIONS = 18;
    localparam PRODUCT_W = 35;
    localparam ROWS = 22;
    localparam LEVELS = 4;
    localparam PRODUCT_ROWS = 5;
    localparam SUM_ROWS = 20;
    localparam SUM_LEVELS = 4;

    localparam IDLE = 3'd0;
    localparam NORMALIZE = 3'd1;
    localparam ROTATE = 3'd2;
    localparam THETA = 3'd3;
    localparam SCALE = 3'd4;
    localparam WAIT = 3'd5;
    localparam PHASE = 3'd6;
    localparam FLUSH = 3'd7;

    // symbol B beats wait here for their EST_A word
    reg [127:0] queue_data [0:3];
    reg [6:0]   queue_k [0:3];
    reg [2:0]   write_pointer;
    reg [2:0]   issue_pointer;
    reg [2:0]   retire_pointer;
    reg         queue_bank;
    reg         closing;
    reg         closing_bank;

    wire push = dn_valid && dn_symbol && dn_scheduled;

    // a beat that finds the queue empty asks for its word in the same cycle
    wire waiting = (issue_pointer != write_pointer);

    assign est_req = waiting || push;
    assign est_addr = waiting ? {queue_bank, queue_k[issue_pointer[1:0]]} : {dn_bank, dn_k};

    always @(posedge clk) begin
        if (push) begin
            queue_data[write_pointer[1:0]] <= dn_smoothed;
            queue_k[write_pointer[1:0]] <= dn_k;
            queue_bank <= dn_bank;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            issue_pointer <= 3'd0;
            retire_pointer <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (est_req && est_gnt) begin
                issue_pointer <= issue_pointer + 3'd1;
            end
            if (est_rvalid) begin
                retire_pointer <= retire_pointer + 3'd1;
            end
        end
    end

    // radix-4 booth rows of x y with the multiplicand offset to unsigned (x = xo - 2^15), so
    // that no row needs sign extension; the constant parts are collected in one row per sum
    function [10*PRODUCT_W-1:0] booth_rows;
        input [15:0] x;
        input [15:0] y;
        reg [15:0] x_offset;
        reg [16:0] y_extended;
        reg [16:0] magnitude;
        reg [PRODUCT_W-1:0] row;
        reg [PRODUCT_W-1:0] signs;
        reg one;
        reg two;
        reg negative;
        integer i;
        begin
            x_offset = x ^ 16'h8000;
            y_extended = {y, 1'b0};
            signs = {PRODUCT_W{1'b0}};
            booth_rows = {10*PRODUCT_W{1'b0}};
            for (i = 0; i < 8; i = i + 1) begin
                negative = y_extended[2*i+2];
                one = y_extended[2*i+1] ^ y_extended[2*i];
                two = (negative & ~y_extended[2*i+1] & ~y_extended[2*i]) |
                      (~negative & y_extended[2*i+1] & y_extended[2*i]);
                magnitude = one ? {1'b0, x_offset} : (two ? {x_offset, 1'b0} : 17'd0);
                row = {{(PRODUCT_W-18){1'b0}}, ~negative, magnitude ^ {17{negative}}};
                booth_rows[PRODUCT_W*i +: PRODUCT_W] = row << (2*i);
                signs[2*i] = negative;
            end
            booth_rows[PRODUCT_W*8 +: PRODUCT_W] = signs;
            booth_rows[PRODUCT_W*9 +: PRODUCT_W] = {{(PRODUCT_W-31){1'b0}}, y ^ 16'h7FFF, 15'd0};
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

    // b conj(a) per antenna: re = bi ai + bq aq, im = bq ai - bi aq, each compressed to five rows
    wire [127:0] current_b = queue_data[retire_pointer[1:0]];
    reg          product_valid;
    reg  [8*PRODUCT_ROWS*PRODUCT_W-1:0] product_rows;

    genvar part;
    genvar level;
    genvar group;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_product
            localparam ANTENNA = part / 2;
            localparam SUBTRACT = (part % 2 == 1);
            localparam [PRODUCT_W-1:0] CONSTANT = SUBTRACT ? 35'h62AAC8000 : 35'h62AAD0000;

            wire [15:0] b_i = current_b[32*ANTENNA +: 16];
            wire [15:0] b_q = current_b[32*ANTENNA+16 +: 16];
            wire [15:0] a_i = est_rdata[32*ANTENNA +: 16];
            wire [15:0] a_q = est_rdata[32*ANTENNA+16 +: 16];

            // bq ai - bi aq is taken as bq ai + (~bi) aq + aq
            wire [15:0] x1 = SUBTRACT ? b_q : b_i;
            wire [15:0] x2 = SUBTRACT ? ~b_i : b_q;
            wire [PRODUCT_W-1:0] correction = SUBTRACT ? {{(PRODUCT_W-16){1'b0}}, a_q ^ 16'h8000} : {PRODUCT_W{1'b0}};

            // rows past each level's count are zero and unread
            /* verilator lint_off UNUSEDSIGNAL */
            wire [PRODUCT_W*ROWS*(LEVELS+1)-1:0] tree /* verilator split_var */;
            /* verilator lint_on UNUSEDSIGNAL */

            assign tree[PRODUCT_W*ROWS-1:0] = {CONSTANT, correction, booth_rows(x2, a_q), booth_rows(x1, a_i)};

            for (level = 0; level < LEVELS; level = level + 1) begin : g_level
                localparam IN_ROWS = rows_after(ROWS, level);
                localparam GROUPS = IN_ROWS / 3;
                localparam OUT_ROWS = rows_after(ROWS, level + 1);
                localparam IN_BASE = PRODUCT_W * ROWS * level;
                localparam OUT_BASE = PRODUCT_W * ROWS * (level + 1);

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [PRODUCT_W-1:0] a = tree[IN_BASE + PRODUCT_W*(3*group) +: PRODUCT_W];
                    wire [PRODUCT_W-1:0] b = tree[IN_BASE + PRODUCT_W*(3*group+1) +: PRODUCT_W];
                    wire [PRODUCT_W-1:0] d = tree[IN_BASE + PRODUCT_W*(3*group+2) +: PRODUCT_W];
                    assign tree[OUT_BASE + PRODUCT_W*(2*group) +: PRODUCT_W] = a ^ b ^ d;
                    assign tree[OUT_BASE + PRODUCT_W*(2*group+1) +: PRODUCT_W] = ((a & b) | (a & d) | (b & d)) << 1;
                end

                if (IN_ROWS > 3 * GROUPS) begin : g_pass
                    assign tree[OUT_BASE + PRODUCT_W*2*GROUPS +: PRODUCT_W*(IN_ROWS-3*GROUPS)] =
                           tree[IN_BASE + PRODUCT_W*3*GROUPS +: PRODUCT_W*(IN_ROWS-3*GROUPS)];
                end
                assign tree[OUT_BASE + PRODUCT_W*OUT_ROWS +: PRODUCT_W*(ROWS-OUT_ROWS)] = {PRODUCT_W*(ROWS-OUT_ROWS){1'b0}};
            end

            always @(posedge clk) begin
                product_rows[PRODUCT_ROWS*PRODUCT_W*part +: PRODUCT_ROWS*PRODUCT_W] <= tree[PRODUCT_W*ROWS*LEVELS +: PRODUCT_ROWS*PRODUCT_W];
            end
        end
    endgenerate

    // sum over the antennas, again to five rows
    reg               sum_valid;
    reg [2*PRODUCT_ROWS*PRODUCT_W-1:0] sum_rows;

    generate
        for (part = 0; part < 2; part = part + 1) begin : g_antenna_sum
            /* verilator lint_off UNUSEDSIGNAL */
            wire [PRODUCT_W*SUM_ROWS*(SUM_LEVELS+1)-1:0] tree /* verilator split_var */;
            /* verilator lint_on UNUSEDSIGNAL */

            assign tree[PRODUCT_W*SUM_ROWS-1:0] = {product_rows[PRODUCT_ROWS*PRODUCT_W*(6+part) +: PRODUCT_ROWS*PRODUCT_W],
                                                   product_rows[PRODUCT_ROWS*PRODUCT_W*(4+part) +: PRODUCT_ROWS*PRODUCT_W],
                                                   product_rows[PRODUCT_ROWS*PRODUCT_W*(2+part) +: PRODUCT_ROWS*PRODUCT_W],
                                                   product_rows[PRODUCT_ROWS*PRODUCT_W*part +: PRODUCT_ROWS*PRODUCT_W]};

            for (level = 0; level < SUM_LEVELS; level = level + 1) begin : g_level
                localparam IN_ROWS = rows_after(SUM_ROWS, level);
                localparam GROUPS = IN_ROWS / 3;
                localparam OUT_ROWS = rows_after(SUM_ROWS, level + 1);
                localparam IN_BASE = PRODUCT_W * SUM_ROWS * level;
                localparam OUT_BASE = PRODUCT_W * SUM_ROWS * (level + 1);

                for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                    wire [PRODUCT_W-1:0] a = tree[IN_BASE + PRODUCT_W*(3*group) +: PRODUCT_W];
                    wire [PRODUCT_W-1:0] b = tree[IN_BASE + PRODUCT_W*(3*group+1) +: PRODUCT_W];
                    wire [PRODUCT_W-1:0] d = tree[IN_BASE + PRODUCT_W*(3*group+2) +: PRODUCT_W];
                    assign tree[OUT_BASE + PRODUCT_W*(2*group) +: PRODUCT_W] = a ^ b ^ d;
                    assign tree[OUT_BASE + PRODUCT_W*(2*group+1) +: PRODUCT_W] = ((a & b) | (a & d) | (b & d)) << 1;
                end

                if (IN_ROWS > 3 * GROUPS) begin : g_pass
                    assign tree[OUT_BASE + PRODUCT_W*2*GROUPS +: PRODUCT_W*(IN_ROWS-3*GROUPS)] =
                           tree[IN_BASE + PRODUCT_W*3*GROUPS +: PRODUCT_W*(IN_ROWS-3*GROUPS)];
                end
                assign tree[OUT_BASE + PRODUCT_W*OUT_ROWS +: PRODUCT_W*(SUM_ROWS-OUT_ROWS)] = {PRODUCT_W*(SUM_ROWS-OUT_ROWS){1'b0}};
            end

            always @(posedge clk) begin
                sum_rows[PRODUCT_ROWS*PRODUCT_W*part +: PRODUCT_ROWS*PRODUCT_W] <= tree[PRODUCT_W*SUM_ROWS*SUM_LEVELS +: PRODUCT_ROWS*PRODUCT_W];
            end
        end
    endgenerate

    // one beat's value: five rows to two, then a carry-propagate add
    function [PRODUCT_W-1:0] resolve;
        input [PRODUCT_ROWS*PRODUCT_W-1:0] rows;
        reg [PRODUCT_W-1:0] row0;
        reg [PRODUCT_W-1:0] row1;
        reg [PRODUCT_W-1:0] row2;
        reg [PRODUCT_W-1:0] row3;
        reg [PRODUCT_W-1:0] row4;
        reg [PRODUCT_W-1:0] first_sum;
        reg [PRODUCT_W-1:0] first_carry;
        reg [PRODUCT_W-1:0] second_sum;
        reg [PRODUCT_W-1:0] second_carry;
        reg [PRODUCT_W-1:0] third_sum;
        reg [PRODUCT_W-1:0] third_carry;
        begin
            row0 = rows[0 +: PRODUCT_W];
            row1 = rows[PRODUCT_W +: PRODUCT_W];
            row2 = rows[2*PRODUCT_W +: PRODUCT_W];
            row3 = rows[3*PRODUCT_W +: PRODUCT_W];
            row4 = rows[4*PRODUCT_W +: PRODUCT_W];
            first_sum = row0 ^ row1 ^ row2;
            first_carry = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
            second_sum = first_sum ^ first_carry ^ row3;
            second_carry = ((first_sum & first_carry) | (first_sum & row3) | (first_carry & row3)) << 1;
            third_sum = second_sum ^ second_carry ^ row4;
            third_carry = ((second_sum & second_carry) | (second_sum & row4) | (second_carry & row4)) << 1;
            resolve = third_sum + third_carry;
        end
    endfunction

    reg                       beat_valid;
    reg signed [PRODUCT_W-1:0] beat_real;
    reg signed [PRODUCT_W-1:0] beat_imag;

    always @(posedge clk) begin
        beat_real <= resolve(sum_rows[0 +: PRODUCT_ROWS*PRODUCT_W]);
        beat_imag <= resolve(sum_rows[PRODUCT_ROWS*PRODUCT_W +: PRODUCT_ROWS*PRODUCT_W]);
    end

    // chunk correlation
    reg  signed [40:0] correlation_real;
    reg  signed [40:0] correlation_imag;
    reg  [2:0]         state;

    wire drained = closing && (retire_pointer == write_pointer) && !product_valid && !sum_valid && !beat_valid;
    wire capture = drained && (state == IDLE);

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            beat_valid <= 1'b0;
            closing <= 1'b0;
            correlation_real <= 41'd0;
            correlation_imag <= 41'd0;
        end else begin
            product_valid <= est_rvalid;
            sum_valid <= product_valid;
            beat_valid <= sum_valid;
            if (capture) begin
                closing <= 1'b0;
            end
            if (dn_valid && dn_symbol && dn_last) begin
                closing <= 1'b1;
                closing_bank <= dn_bank;
            end
            if (capture) begin
                correlation_real <= 41'd0;
                correlation_imag <= 41'd0;
            end else if (beat_valid) begin
                correlation_real <= correlation_real + {{(41-PRODUCT_W){beat_real[PRODUCT_W-1]}}, beat_real};
                correlation_imag <= correlation_imag + {{(41-PRODUCT_W){beat_imag[PRODUCT_W-1]}}, beat_imag};
            end
        end
    end

    // angle: normalize to 24 bits, move to the right half-plane, then vectoring cordic
    reg signed [40:0] norm_x;
    reg signed [40:0] norm_y;
    reg signed [26:0] cordic_x;
    reg signed [26:0] cordic_y;
    reg [19:0]        angle;
    reg [4:0]         iteration;
    reg               result_bank;

    wire x_fits24 = (norm_x[40:23] == {18{1'b0}}) || (norm_x[40:23] == {18{1'b1}});
    wire y_fits24 = (norm_y[40:23] == {18{1'b0}}) || (norm_y[40:23] == {18{1'b1}});
    wire x_fits23 = (norm_x[40:22] == {19{1'b0}}) || (norm_x[40:22] == {19{1'b1}});
    wire y_fits23 = (norm_y[40:22] == {19{1'b0}}) || (norm_y[40:22] == {19{1'b1}});

    wire signed [26:0] start_x = {{3{norm_x[23]}}, norm_x[23:0]};
    wire signed [26:0] start_y = {{3{norm_y[23]}}, norm_y[23:0]};

    reg [19:0] arctangent;

    always @(*) begin
        case (iteration)
            5'd0: arctangent = 20'h20000;
            5'd1: arctangent = 20'h12E40;
            5'd2: arctangent = 20'h09FB4;
            5'd3: arctangent = 20'h05111;
            5'd4: arctangent = 20'h028B1;
            5'd5: arctangent = 20'h0145D;
            5'd6: arctangent = 20'h00A2F;
            5'd7: arctangent = 20'h00518;
            5'd8: arctangent = 20'h0028C;
            5'd9: arctangent = 20'h00146;
            5'd10: arctangent = 20'h000A3;
            5'd11: arctangent = 20'h00051;
            5'd12: arctangent = 20'h00029;
            5'd13: arctangent = 20'h00014;
            5'd14: arctangent = 20'h0000A;
            5'd15: arctangent = 20'h00005;
            5'd16: arctangent = 20'h00003;
            default: arctangent = 20'h00001;
        endcase
    end

    wire signed [26:0] shifted_x = cordic_x >>> iteration;
    wire signed [26:0] shifted_y = cordic_y >>> iteration;

    wire [15:0] theta_next;

    ceq_round #(.IN_W(20), .SHIFT(4), .OUT_W(16), .SIGNED_OUT(1)) u_theta (
        .din(angle),
        .dout(theta_next)
    );

    // phasors: ramp angle m (13 - 2l) for slot symbol l, with m = theta 3641
    reg  signed [15:0] theta;
    reg  signed [27:0] ramp_step;
    reg  signed [31:0] ramp_angle;
    reg  [3:0]         symbol;
    reg  [3:0]         entry;
    reg                lookup_valid;
    reg  [3:0]         lookup_entry;
    reg  [9:0]         lookup_phase;
    reg                lookup_last;
    reg                lookup_bank;

    wire signed [27:0] theta_wide = {{12{theta[15]}}, theta};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] ramp_phase;
    /* verilator lint_on UNUSEDSIGNAL */

    ceq_round #(.IN_W(32), .SHIFT(16), .OUT_W(16), .SIGNED_OUT(1)) u_ramp (
        .din(ramp_angle),
        .dout(ramp_phase)
    );

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            lookup_valid <= 1'b0;
            lookup_last <= 1'b0;
        end else begin
            lookup_valid <= 1'b0;
            lookup_last <= 1'b0;
            case (state)
                IDLE: begin
                    if (capture) begin
                        norm_x <= correlation_real;
                        norm_y <= correlation_imag;
                        result_bank <= closing_bank;
                        if (correlation_real == 41'd0 && correlation_imag == 41'd0) begin
                            angle <= 20'd0;
                            state <= THETA;
                        end else begin
                            state <= NORMALIZE;
                        end
                    end
                end

                NORMALIZE: begin
                    if (!(x_fits24 && y_fits24)) begin
                        norm_x <= norm_x >>> 1;
                        norm_y <= norm_y >>> 1;
                    end else if (x_fits23 && y_fits23) begin
                        norm_x <= norm_x <<< 1;
                        norm_y <= norm_y <<< 1;
                    end else begin
                        if (norm_x[40]) begin
                            cordic_x <= -start_x;
                            cordic_y <= -start_y;
                            angle <= 20'h80000;
                        end else begin
                            cordic_x <= start_x;
                            cordic_y <= start_y;
                            angle <= 20'd0;
                        end
                        iteration <= 5'd0;
                        state <= ROTATE;
                    end
                end

                ROTATE: begin
                    if (!cordic_y[26]) begin
                        cordic_x <= cordic_x + shifted_y;
                        cordic_y <= cordic_y - shifted_x;
                        angle <= angle + arctangent;
                    end else begin
                        cordic_x <= cordic_x - shifted_y;
                        cordic_y <= cordic_y + shifted_x;
                        angle <= angle - arctangent;
                    end
                    iteration <= iteration + 5'd1;
                    if (iteration == ITERATIONS - 1) begin
                        state <= THETA;
                    end
                end

                THETA: begin
                    theta <= theta_next;
                    state <= SCALE;
                end

                // 3641 = 4096 - 512 + 64 - 8 + 1
                SCALE: begin
                    ramp_step <= (theta_wide <<< 12) - (theta_wide <<< 9) + (theta_wide <<< 6) -
                                 (theta_wide <<< 3) + theta_wide;
                    state <= WAIT;
                end

                // hold the result until the equalizer has left the bank
                WAIT: begin
                    ramp_angle <= ({{4{ramp_step[27]}}, ramp_step} <<< 3) +
                                  ({{4{ramp_step[27]}}, ramp_step} <<< 2) +
                                  {{4{ramp_step[27]}}, ramp_step};
                    symbol <= 4'd0;
                    entry <= 4'd0;
                    if (eq_bank_free[result_bank]) begin
                        state <= PHASE;
                    end
                end

                // slot symbols 2 and 11 carry the DMRS and get no ramp
                PHASE: begin
                    ramp_angle <= ramp_angle - {{3{ramp_step[27]}}, ramp_step, 1'b0};
                    symbol <= symbol + 4'd1;
                    if (symbol != 4'd2 && symbol != 4'd11) begin
                        lookup_valid <= 1'b1;
                        lookup_bank <= result_bank;
                        lookup_entry <= entry;
                        lookup_phase <= ramp_phase[15:6];
                        entry <= entry + 4'd1;
                    end
                    if (symbol == 4'd13) begin
                        state <= FLUSH;
                    end
                end

                default: begin
                    lookup_valid <= 1'b1;
                    lookup_last <= 1'b1;
                    lookup_bank <= result_bank;
                    lookup_entry <= 4'd12;
                    lookup_phase <= {theta[15], theta[15:7]};
                    state <= IDLE;
                end
            endcase
        end
    end

    // sine table, two cycles
    wire [15:0] table_cos;
    wire [15:0] table_sin;

    ceq_sincos u_sincos (
        .clk(clk),
        .ph10(lookup_phase),
        .cos(table_cos),
        .sin(table_sin)
    );

    reg       write_valid_early;
    reg       write_valid;
    reg       write_last_early;
    reg       write_last;
    reg [3:0] write_entry_early;
    reg [3:0] write_entry;
    reg       write_bank_early;
    reg       write_bank;

    always @(posedge clk) begin
        if (rst) begin
            write_valid_early <= 1'b0;
            write_valid <= 1'b0;
            write_last_early <= 1'b0;
            write_last <= 1'b0;
            dop_done <= 1'b0;
            dop_bank <= 1'b0;
        end else begin
            write_valid_early <= lookup_valid;
            write_valid <= write_valid_early;
            write_last_early <= lookup_last;
            write_last <= write_last_early;
            dop_done <= write_last;
            if (dop_done) begin
                dop_bank <= !dop_bank;
            end
        end
        write_entry_early <= lookup_entry;
        write_entry <= write_entry_early;
        write_bank_early <= lookup_bank;
        write_bank <= write_bank_early;
    end

    // phasor banks: entries 0 to 11 are the ramps of data symbols 0 to 11, entry 12 the half angle
    reg [31:0] phasor_even [0:12];
    reg [31:0] phasor_odd [0:12];

    always @(posedge clk) begin
        if (write_valid && !write_bank) begin
            phasor_even[write_entry] <= {table_sin, table_cos};
        end
        if (write_valid && write_bank) begin
            phasor_odd[write_entry] <= {table_sin, table_cos};
        end
    end

    assign half_phasor = half_bank ? phasor_odd[12] : phasor_even[12];

    wire [3:0] ramp_entry = (ramp_symbol > 4'd11) ? 4'd11 : ramp_symbol;

    assign ramp_phasor = ramp_bank ? phasor_odd[ramp_entry] : phasor_even[ramp_entry];

endmodule
