module ceq_recip (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [39:0] in_x,
    output reg         out_valid,
    output reg  [15:0] out_mant,
    output reg  [5:0]  out_exp
);

    // argument
    // Both users form the argument with an adder in the cycle before, so it is registered
    // as it arrives and clamped together with the leading-one search.
    reg        in_held_valid;
    reg [39:0] x_in;

    always @(posedge clk) begin
        in_held_valid <= in_valid && !rst;
        x_in <= in_x;
    end

    // clamp and leading one
    wire        clamp = x_in[39] || (x_in == 40'd0);
    wire [38:0] x_clamped = clamp ? 39'd1 : x_in[38:0];
    reg  [5:0]  lead_next;
    integer     bit_index;

    always @(*) begin
        lead_next = 6'd0;
        for (bit_index = 0; bit_index < 39; bit_index = bit_index + 1)
            if (x_in[bit_index])
                lead_next = bit_index[5:0];
        if (clamp)
            lead_next = 6'd0;
    end

    reg        norm_valid;
    reg [38:0] x_held;
    reg [5:0]  lead;

    always @(posedge clk) begin
        norm_valid <= in_held_valid && !rst;
        x_held <= x_clamped;
        lead <= lead_next;
    end

    // normalize to Q1.15, with the seed lookup in the same cycle
    wire [53:0] x_wide = {x_held, 15'd0};
    wire [15:0] mantissa_norm = x_wide[lead +: 16];
    wire [5:0]  exponent_norm = lead;

    // seed table
    reg [17:0] seed_value;

    always @(*) begin
        case (mantissa_norm[14:9])
            6'd0:  seed_value = 18'd130056;
            6'd1:  seed_value = 18'd128070;
            6'd2:  seed_value = 18'd126144;
            6'd3:  seed_value = 18'd124276;
            6'd4:  seed_value = 18'd122461;
            6'd5:  seed_value = 18'd120699;
            6'd6:  seed_value = 18'd118987;
            6'd7:  seed_value = 18'd117323;
            6'd8:  seed_value = 18'd115705;
            6'd9:  seed_value = 18'd114131;
            6'd10: seed_value = 18'd112599;
            6'd11: seed_value = 18'd111107;
            6'd12: seed_value = 18'd109655;
            6'd13: seed_value = 18'd108240;
            6'd14: seed_value = 18'd106861;
            6'd15: seed_value = 18'd105517;
            6'd16: seed_value = 18'd104206;
            6'd17: seed_value = 18'd102928;
            6'd18: seed_value = 18'd101680;
            6'd19: seed_value = 18'd100462;
            6'd20: seed_value = 18'd99273;
            6'd21: seed_value = 18'd98112;
            6'd22: seed_value = 18'd96978;
            6'd23: seed_value = 18'd95870;
            6'd24: seed_value = 18'd94787;
            6'd25: seed_value = 18'd93727;
            6'd26: seed_value = 18'd92692;
            6'd27: seed_value = 18'd91679;
            6'd28: seed_value = 18'd90688;
            6'd29: seed_value = 18'd89718;
            6'd30: seed_value = 18'd88768;
            6'd31: seed_value = 18'd87839;
            6'd32: seed_value = 18'd86929;
            6'd33: seed_value = 18'd86037;
            6'd34: seed_value = 18'd85164;
            6'd35: seed_value = 18'd84308;
            6'd36: seed_value = 18'd83469;
            6'd37: seed_value = 18'd82646;
            6'd38: seed_value = 18'd81840;
            6'd39: seed_value = 18'd81049;
            6'd40: seed_value = 18'd80274;
            6'd41: seed_value = 18'd79513;
            6'd42: seed_value = 18'd78766;
            6'd43: seed_value = 18'd78034;
            6'd44: seed_value = 18'd77314;
            6'd45: seed_value = 18'd76608;
            6'd46: seed_value = 18'd75915;
            6'd47: seed_value = 18'd75234;
            6'd48: seed_value = 18'd74565;
            6'd49: seed_value = 18'd73908;
            6'd50: seed_value = 18'd73263;
            6'd51: seed_value = 18'd72629;
            6'd52: seed_value = 18'd72005;
            6'd53: seed_value = 18'd71392;
            6'd54: seed_value = 18'd70790;
            6'd55: seed_value = 18'd70198;
            6'd56: seed_value = 18'd69615;
            6'd57: seed_value = 18'd69042;
            6'd58: seed_value = 18'd68478;
            6'd59: seed_value = 18'd67924;
            6'd60: seed_value = 18'd67378;
            6'd61: seed_value = 18'd66841;
            6'd62: seed_value = 18'd66313;
            default: seed_value = 18'd65793;
        endcase
    end

    // radix-4 Booth product as sum and carry rows, exact modulo 2^36
    // Each digit row carries its sign bit inverted, and one constant row takes back the
    // offset that this adds.
    localparam ROWS = 11;
    localparam [35:0] SIGN_OFFSET = 36'd0 - 36'h555540000;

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
        input [17:0] multiplicand;
        input [17:0] multiplier;
        reg   [18:0] padded;
        reg          one;
        reg          two;
        reg          negate;
        reg   [18:0] term;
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
                term = (({19{one}} & {multiplicand[17], multiplicand}) | ({19{two}} & {multiplicand, 1'b0})) ^ {19{negate}};
                rows[n*36 +: 36] = {17'd0, ~term[18], term[17:0]} << (2*n);
                negates[2*n] = negate;
            end
            rows[9*36 +: 36] = negates;
            rows[10*36 +: 36] = SIGN_OFFSET;
            booth_product = compress(rows);
        end
    endfunction

    // newton loop
    // the multiplier is used every second cycle by one argument; an argument that would meet the
    // previous one in the multiplier waits one cycle and skips the output delay, so the latency stays 13
    reg        loop_valid;
    reg [1:0]  loop_stage;
    reg        loop_late;
    reg [15:0] loop_mantissa;
    reg [17:0] loop_estimate;
    reg [17:0] loop_error;
    reg [5:0]  loop_exponent;

    reg        wait_valid;
    reg [15:0] wait_mantissa;
    reg [17:0] wait_seed;
    reg [5:0]  wait_exponent;

    reg                 product_valid;
    reg [1:0]           product_stage;
    reg                 product_late;
    reg [15:0]          product_mantissa;
    reg [17:0]          product_estimate;
    reg [5:0]           product_exponent;
    reg [35:0]          product_sum;
    reg [35:0]          product_carry;

    wire late_start = product_valid && (product_stage != 2'd3);

    // one multiplier, its product as a sum row and a carry row
    wire        update_step = loop_stage[0];
    wire [16:0] operand_a = update_step ? loop_estimate[16:0] : {1'b0, loop_mantissa};
    wire [17:0] operand_b = update_step ? loop_error : loop_estimate;

    always @(posedge clk) begin
        product_valid <= loop_valid && !rst;
        product_stage <= loop_stage;
        product_late <= loop_late;
        product_mantissa <= loop_mantissa;
        product_estimate <= loop_estimate;
        product_exponent <= loop_exponent;
        {product_carry, product_sum} <= booth_product({1'b0, operand_a}, operand_b);
    end

    // join, error or update
    wire signed [35:0] product_full = product_sum + product_carry;
    // verilator lint_off UNUSEDSIGNAL
    wire [34:0]        error_full = 35'h1_0000_0000 - product_full[34:0];
    wire signed [35:0] correction = product_full >>> 23;
    // verilator lint_on UNUSEDSIGNAL
    wire [17:0]        estimate_next = product_estimate + correction[17:0];

    always @(posedge clk) begin
        wait_valid <= norm_valid && late_start && !rst;
        wait_mantissa <= mantissa_norm;
        wait_seed <= seed_value;
        wait_exponent <= exponent_norm;
    end

    always @(posedge clk) begin
        loop_valid <= 1'b0;
        if (product_valid && product_stage != 2'd3) begin
            loop_valid <= !rst;
            loop_stage <= product_stage + 2'd1;
            loop_late <= product_late;
            loop_mantissa <= product_mantissa;
            loop_estimate <= product_stage[0] ? estimate_next : product_estimate;
            loop_error <= error_full[26:9];
            loop_exponent <= product_exponent;
        end else if (wait_valid) begin
            loop_valid <= !rst;
            loop_stage <= 2'd0;
            loop_late <= 1'b1;
            loop_mantissa <= wait_mantissa;
            loop_estimate <= wait_seed;
            loop_exponent <= wait_exponent;
        end else if (norm_valid) begin
            loop_valid <= !rst;
            loop_stage <= 2'd0;
            loop_late <= 1'b0;
            loop_mantissa <= mantissa_norm;
            loop_estimate <= seed_value;
            loop_exponent <= exponent_norm;
        end
    end

    // result, one cycle of delay for arguments that did not wait
    reg        final_valid;
    reg        final_late;
    reg [17:0] final_estimate;
    reg [5:0]  final_exponent;
    reg        delay_valid;
    reg [17:0] delay_estimate;
    reg [5:0]  delay_exponent;

    always @(posedge clk) begin
        final_valid <= product_valid && (product_stage == 2'd3) && !rst;
        final_late <= product_late;
        final_estimate <= estimate_next;
        final_exponent <= product_exponent;
        delay_valid <= final_valid && !final_late && !rst;
        delay_estimate <= final_estimate;
        delay_exponent <= final_exponent;
    end

    // round to Q1.15
    wire        take_final = final_valid && final_late;
    wire [17:0] result_estimate = take_final ? final_estimate : delay_estimate;
    wire [15:0] mant_rounded;

    ceq_round #(
        .IN_W       (19),
        .SHIFT      (2),
        .OUT_W      (16),
        .SIGNED_OUT (0)
    ) u_round (
        .din  ({1'b0, result_estimate}),
        .dout (mant_rounded)
    );

    always @(posedge clk) begin
        out_valid <= (take_final || delay_valid) && !rst;
        out_mant <= mant_rounded;
        out_exp <= take_final ? final_exponent : delay_exponent;
    end

endmodule
