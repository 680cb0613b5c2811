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

    // symbol B beats wait here for their EST_A word
    reg [63:0]  queue_data [0:3];
    reg [6:0]   queue_k [0:3];
    reg [2:0]   write_pointer;
    reg [2:0]   issue_pointer;
    reg [2:0]   retire_pointer;
    reg         queue_bank;
    reg         closing;
    reg         closing_bank;
    reg         granted;
    reg         second;

    wire push = dn_valid && dn_symbol && dn_scheduled;

    // a beat that finds the queue empty asks for its word in the same cycle; a beat takes two
    // cycles of the products, so requests are kept one cycle apart
    wire waiting = (issue_pointer != write_pointer);

    assign est_req = !granted && (waiting || push);
    assign est_addr = waiting ? {queue_bank, queue_k[issue_pointer[1:0]]} : {dn_bank, dn_k};

    always @(posedge clk) begin
        if (push) begin
            queue_data[write_pointer[1:0]] <= b_rounded;
            queue_k[write_pointer[1:0]] <= dn_k;
            queue_bank <= dn_bank;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            issue_pointer <= 3'd0;
            retire_pointer <= 3'd0;
            granted <= 1'b0;
            second <= 1'b0;
        end else begin
            granted <= est_req && est_gnt;
            second <= est_rvalid;
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (est_req && est_gnt) begin
                issue_pointer <= issue_pointer + 3'd1;
            end
            if (second) begin
                retire_pointer <= retire_pointer + 3'd1;
            end
        end
    end

    // b conj(a), antennas 0 and 1 when the word arrives, 2 and 3 in the next cycle
    reg  [31:0] held_a;

    always @(posedge clk) begin
        if (est_rvalid) begin
            held_a <= a_rounded[63:32];
        end
    end

    wire [63:0] current_b = queue_data[retire_pointer[1:0]];
    wire [31:0] pair_a = second ? held_a : a_rounded[31:0];
    wire [31:0] pair_b = second ? current_b[63:32] : current_b[31:0];

    wire signed [7:0] a0_i = pair_a[7:0];
    wire signed [7:0] a0_q = pair_a[15:8];
    wire signed [7:0] a1_i = pair_a[23:16];
    wire signed [7:0] a1_q = pair_a[31:24];
    wire signed [7:0] b0_i = pair_b[7:0];
    wire signed [7:0] b0_q = pair_b[15:8];
    wire signed [7:0] b1_i = pair_b[23:16];
    wire signed [7:0] b1_q = pair_b[31:24];

    wire signed [17:0] pair_real = b0_i * a0_i + b0_q * a0_q + b1_i * a1_i + b1_q * a1_q;
    wire signed [17:0] pair_imag = b0_q * a0_i - b0_i * a0_q + b1_q * a1_i - b1_i * a1_q;

    reg               beat_valid;
    reg signed [17:0] beat_real;
    reg signed [17:0] beat_imag;

    always @(posedge clk) begin
        beat_real <= pair_real;
        beat_imag <= pair_imag;
    end

    // chunk correlation, below 2^24 in magnitude for 120 subcarriers
    reg  signed [24:0] correlation_real;
    reg  signed [24:0] correlation_imag;
    reg  [2:0]         state;

    wire drained = closing && (retire_pointer == write_pointer) && !second && !beat_valid;
    wire capture = drained && (state == IDLE);

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            closing <= 1'b0;
            correlation_real <= 25'd0;
            correlation_imag <= 25'd0;
        end else begin
            beat_valid <= est_rvalid || second;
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
                correlation_real <= correlation_real + {{7{beat_real[17]}}, beat_real};
                correlation_imag <= correlation_imag + {{7{beat_imag[17]}}, beat_imag};
            end
        end
    end

    // angle: normalize to 24 bits in place, move to the right half-plane, then vectoring cordic
    reg signed [26:0] cordic_x;
    reg signed [26:0] cordic_y;
    reg [19:0]        angle;
    reg [4:0]         iteration;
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
