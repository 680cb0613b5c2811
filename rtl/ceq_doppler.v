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

    localparam IDLE = 3'd0;
    localparam NORMALIZE = 3'd1;
    localparam ROTATE = 3'd2;
    localparam THETA = 3'd3;
    localparam SCALE = 3'd4;
    localparam WAIT = 3'd5;
    localparam PHASE = 3'd6;
    localparam FLUSH = 3'd7;

    // correlation operands: every component rounded to 8 bits
    wire [63:0] b_rounded;
    wire [63:0] a_rounded;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_operand
            ceq_round #(.IN_W(16), .SHIFT(8), .OUT_W(8), .SIGNED_OUT(1)) u_b (
                .din(dn_smoothed[16*part +: 16]),
                .dout(b_rounded[8*part +: 8])
            );
            ceq_round #(.IN_W(16), .SHIFT(8), .OUT_W(8), .SIGNED_OUT(1)) u_a (
                .din(est_rdata[16*part +: 16]),
                .dout(a_rounded[8*part +: 8])
            );
        end
    endgenerate

    reg       closing;
    reg       closing_bank;
    reg [4:1] product_step;

    // EST_A read
    // A symbol B beat asks for its symbol A word in its own dn_valid cycle. The denoiser writes
    // EST_A only with symbol A beats, which never share that cycle, so the read is always granted.
    wire push = dn_valid && dn_symbol && dn_scheduled;

    assign est_req  = push;
    assign est_addr = {dn_bank, dn_k};

    always @(posedge clk) begin
        if (!rst && est_req)
            assert (est_gnt);
        if (!rst && est_rvalid)
            assert (product_step[3:1] == 3'd0);
    end

    // B waits for its word, then both words are shifted out one antenna a cycle
    reg [63:0] b_waiting;
    reg [63:0] b_work;
    reg [63:0] a_work;
    reg        read_waiting;

    always @(posedge clk) begin
        if (push) begin
            b_waiting <= b_rounded;
        end
        if (est_rvalid) begin
            b_work <= b_waiting;
            a_work <= a_rounded;
        end else begin
            b_work <= {16'd0, b_work[63:16]};
            a_work <= {16'd0, a_work[63:16]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_waiting <= 1'b0;
            product_step <= 4'd0;
        end else begin
            read_waiting <= push;
            product_step <= {product_step[3:1], est_rvalid};
        end
    end

    // b conj(a) of one antenna as two sums of radix-4 Booth products of A's parts, compressed
    // to two rows and added; W bits hold every sum exactly
    localparam W    = 17;
    localparam ROWS = 11;

    function [11:0] booth_digits;
        input [7:0] m;
        reg   [8:0] padded;
        reg         b2;
        reg         b1;
        reg         b0;
        integer j;
        begin
            padded = {m, 1'b0};
            for (j = 0; j < 4; j = j + 1) begin
                b0 = padded[2*j];
                b1 = padded[2*j+1];
                b2 = padded[2*j+2];
                booth_digits[3*j]   = b1 ^ b0;
                booth_digits[3*j+1] = (b2 & ~b1 & ~b0) | (~b2 & b1 & b0);
                booth_digits[3*j+2] = b2 & ~(b1 & b0);
            end
        end
    endfunction

    // four rows of x times the digits, each as {~sign, low 8 bits} with its offset in the constant
    // row, and the row of the negate bits; flip negates the digits
    function [5*W-1:0] booth_rows;
        input [7:0]  x;
        input [11:0] digits;
        input        flip;
        reg   [8:0]   magnitude;
        reg   [8:0]   term;
        reg           negate;
        reg   [W-1:0] row;
        reg   [W-1:0] negates;
        integer j;
        begin
            negates = {W{1'b0}};
            for (j = 0; j < 4; j = j + 1) begin
                magnitude = ({9{digits[3*j]}} & {x[7], x}) | ({9{digits[3*j+1]}} & {x, 1'b0});
                negate    = flip ? ((digits[3*j] | digits[3*j+1]) & ~digits[3*j+2]) : digits[3*j+2];
                term      = magnitude ^ {9{negate}};
                row       = {{(W-9){1'b0}}, ~term[8], term[7:0]};
                booth_rows[j*W +: W] = row << (2*j);
                negates[2*j] = negate;
            end
            booth_rows[4*W +: W] = negates;
        end
    endfunction

    function [2*W-1:0] compress;
        input [ROWS*W-1:0] rows;
        reg [3*ROWS*W-1:0] queue;
        reg [W-1:0] a;
        reg [W-1:0] b;
        reg [W-1:0] c;
        integer step;
        begin
            queue = {(3*ROWS*W){1'b0}};
            queue[ROWS*W-1:0] = rows;
            for (step = 0; step < ROWS - 2; step = step + 1) begin
                a = queue[(3*step)*W +: W];
                b = queue[(3*step+1)*W +: W];
                c = queue[(3*step+2)*W +: W];
                queue[(ROWS+2*step)*W +: W]   = a ^ b ^ c;
                queue[(ROWS+2*step+1)*W +: W] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
            end
            compress = {queue[(3*ROWS-5)*W +: W], queue[(3*ROWS-6)*W +: W]};
        end
    endfunction

    // the sign offsets of two products, -2 (2^8 + 2^10 + 2^12 + 2^14) modulo 2^17
    localparam [W-1:0] OFFSET = {W{1'b0}} - 17'h0AA00;

    wire [11:0] a_i_digits = booth_digits(a_work[7:0]);
    wire [11:0] a_q_digits = booth_digits(a_work[15:8]);
    wire [7:0]  b_i        = b_work[7:0];
    wire [7:0]  b_q        = b_work[15:8];

    // real bI aI + bQ aQ, imaginary bQ aI - bI aQ
    wire [ROWS*W-1:0] rows_real = {OFFSET, booth_rows(b_q, a_q_digits, 1'b0), booth_rows(b_i, a_i_digits, 1'b0)};
    wire [ROWS*W-1:0] rows_imag = {OFFSET, booth_rows(b_i, a_q_digits, 1'b1), booth_rows(b_q, a_i_digits, 1'b0)};

    wire [2*W-1:0] pair_real = compress(rows_real);
    wire [2*W-1:0] pair_imag = compress(rows_imag);

    // products in carry-save form, then added
    reg               pair_valid;
    reg [W-1:0]       pair_real_sum;
    reg [W-1:0]       pair_real_carry;
    reg [W-1:0]       pair_imag_sum;
    reg [W-1:0]       pair_imag_carry;
    reg               beat_valid;
    reg signed [16:0] beat_real;
    reg signed [16:0] beat_imag;

    always @(posedge clk) begin
        pair_real_sum   <= pair_real[W-1:0];
        pair_real_carry <= pair_real[2*W-1:W];
        pair_imag_sum   <= pair_imag[W-1:0];
        pair_imag_carry <= pair_imag[2*W-1:W];
        beat_real       <= pair_real_sum + pair_real_carry;
        beat_imag       <= pair_imag_sum + pair_imag_carry;
    end

    // chunk correlation, below 2^24 in magnitude for 120 subcarriers
    reg  signed [24:0] correlation_real;
    reg  signed [24:0] correlation_imag;
    reg  [2:0]         state;

    wire drained = closing && !read_waiting && !est_rvalid && (product_step == 4'd0) && !pair_valid && !beat_valid;
    wire capture = drained && (state == IDLE);

    always @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            beat_valid <= 1'b0;
            closing <= 1'b0;
            correlation_real <= 25'd0;
            correlation_imag <= 25'd0;
        end else begin
            pair_valid <= (product_step != 4'd0);
            beat_valid <= pair_valid;
            if (capture) begin
                closing <= 1'b0;
            end
            if (dn_valid && dn_symbol && dn_last) begin
                closing <= 1'b1;
                closing_bank <= dn_bank;
            end
            if (capture) begin
                correlation_real <= 25'd0;
                correlation_imag <= 25'd0;
            end else if (beat_valid) begin
                correlation_real <= correlation_real + {{8{beat_real[16]}}, beat_real};
                correlation_imag <= correlation_imag + {{8{beat_imag[16]}}, beat_imag};
            end
        end
    end

    // angle: normalize to 24 bits in place, move to the right half-plane, then vectoring cordic
    reg signed [26:0] cordic_x;
    reg signed [26:0] cordic_y;
    reg [19:0]        angle;
    reg [4:0]         iteration;
    reg               iteration_add;
    reg signed [26:0] step_x;
    reg signed [26:0] step_y;
    reg [19:0]        step_angle;
    reg               result_bank;

    wire x_fits24 = (cordic_x[26:23] == {4{1'b0}}) || (cordic_x[26:23] == {4{1'b1}});
    wire y_fits24 = (cordic_y[26:23] == {4{1'b0}}) || (cordic_y[26:23] == {4{1'b1}});
    wire x_fits23 = (cordic_x[26:22] == {5{1'b0}}) || (cordic_x[26:22] == {5{1'b1}});
    wire y_fits23 = (cordic_y[26:22] == {5{1'b0}}) || (cordic_y[26:22] == {5{1'b1}});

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

    // 13 m as 8 m + 4 m + m, in carry-save form for one adder
    wire [31:0] ramp_wide        = {{4{ramp_step[27]}}, ramp_step};
    wire [31:0] ramp_eight       = {ramp_wide[28:0], 3'd0};
    wire [31:0] ramp_four        = {ramp_wide[29:0], 2'd0};
    wire [31:0] ramp_start_sum   = ramp_eight ^ ramp_four ^ ramp_wide;
    wire [31:0] ramp_start_carry = {(ramp_eight[30:0] & ramp_four[30:0]) | (ramp_eight[30:0] & ramp_wide[30:0]) |
                                    (ramp_four[30:0] & ramp_wide[30:0]), 1'b0};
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
                        cordic_x <= {{2{correlation_real[24]}}, correlation_real};
                        cordic_y <= {{2{correlation_imag[24]}}, correlation_imag};
                        result_bank <= closing_bank;
                        if (correlation_real == 25'd0 && correlation_imag == 25'd0) begin
                            angle <= 20'd0;
                            state <= THETA;
                        end else begin
                            state <= NORMALIZE;
                        end
                    end
                end

                NORMALIZE: begin
                    if (!(x_fits24 && y_fits24)) begin
                        cordic_x <= cordic_x >>> 1;
                        cordic_y <= cordic_y >>> 1;
                    end else if (x_fits23 && y_fits23) begin
                        cordic_x <= cordic_x <<< 1;
                        cordic_y <= cordic_y <<< 1;
                    end else begin
                        if (cordic_x[26]) begin
                            cordic_x <= -cordic_x;
                            cordic_y <= -cordic_y;
                            angle <= 20'h80000;
                        end else begin
                            angle <= 20'd0;
                        end
                        iteration <= 5'd0;
                        iteration_add <= 1'b0;
                        state <= ROTATE;
                    end
                end

                // two cycles a step: the shifted operands and the step angle are registered, then
                // added, so the shifter and the adders are never in one path
                ROTATE: begin
                    iteration_add <= !iteration_add;
                    if (!iteration_add) begin
                        step_x <= shifted_x;
                        step_y <= shifted_y;
                        step_angle <= arctangent;
                    end else begin
                        if (!cordic_y[26]) begin
                            cordic_x <= cordic_x + step_y;
                            cordic_y <= cordic_y - step_x;
                            angle <= angle + step_angle;
                        end else begin
                            cordic_x <= cordic_x - step_y;
                            cordic_y <= cordic_y + step_x;
                            angle <= angle - step_angle;
                        end
                        iteration <= iteration + 5'd1;
                        if (iteration == ITERATIONS - 1) begin
                            state <= THETA;
                        end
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
                    ramp_angle <= ramp_start_sum + ramp_start_carry;
                    symbol <= 4'd0;
                    entry <= 4'd0;
                    if (eq_bank_free[result_bank]) begin
                        state <= PHASE;
                    end
                end

                // slot symbols 2 and 11 carry the DMRS and get no ramp; the sine table takes a
                // lookup every second cycle
                PHASE: begin
                    if (!lookup_valid) begin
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
                end

                default: begin
                    if (!lookup_valid) begin
                        lookup_valid <= 1'b1;
                        lookup_last <= 1'b1;
                        lookup_bank <= result_bank;
                        lookup_entry <= 4'd12;
                        lookup_phase <= {theta[15], theta[15:7]};
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // sine table, three cycles
    wire [15:0] table_cos;
    wire [15:0] table_sin;

    ceq_sincos u_sincos (
        .clk(clk),
        .rst(rst),
        .start(lookup_valid),
        .ph10(lookup_phase),
        .cos(table_cos),
        .sin(table_sin)
    );

    reg [2:0] write_valid;
    reg [2:0] write_last;
    reg [3:0] write_entry [0:2];
    reg [2:0] write_bank;

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 3'd0;
            write_last <= 3'd0;
            dop_done <= 1'b0;
            dop_bank <= 1'b0;
        end else begin
            write_valid <= {write_valid[1:0], lookup_valid};
            write_last <= {write_last[1:0], lookup_last};
            dop_done <= write_last[2];
            if (dop_done) begin
                dop_bank <= !dop_bank;
            end
        end
        write_entry[0] <= lookup_entry;
        write_entry[1] <= write_entry[0];
        write_entry[2] <= write_entry[1];
        write_bank <= {write_bank[1:0], lookup_bank};
    end

    // phasor banks: entries 0 to 11 are the ramps of data symbols 0 to 11, entry 12 the half angle
    reg [31:0] phasor_even [0:12];
    reg [31:0] phasor_odd [0:12];

    always @(posedge clk) begin
        if (write_valid[2] && !write_bank[2]) begin
            phasor_even[write_entry[2]] <= {table_sin, table_cos};
        end
        if (write_valid[2] && write_bank[2]) begin
            phasor_odd[write_entry[2]] <= {table_sin, table_cos};
        end
    end

    assign half_phasor = half_bank ? phasor_odd[12] : phasor_even[12];

    wire [3:0] ramp_entry = (ramp_symbol > 4'd11) ? 4'd11 : ramp_symbol;

    assign ramp_phasor = ramp_bank ? phasor_odd[ramp_entry] : phasor_even[ramp_entry];

endmodule
