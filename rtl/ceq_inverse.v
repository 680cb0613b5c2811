module ceq_inverse #(
    parameter MANTISSA_BITS = 18
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   desc_prbs,
    input  wire [7:0]   cov_count,
    output wire         info_bank,
    output wire [3:0]   info_prb,
    input  wire         info_scheduled,
    output reg          cov_req,
    output reg          cov_we,
    output reg  [5:0]   cov_addr,
    output wire [255:0] cov_wdata,
    input  wire         cov_gnt,
    input  wire [255:0] cov_rdata,
    input  wire         cov_rvalid,
    output reg          inv_prb_done,
    output reg          inv_chunk_done,
    output reg          inv_bank,
    output wire         busy,
    output reg          prb_start,
    output reg          prb_done
);

    localparam MW = MANTISSA_BITS;
    localparam EW = 10;
    localparam HALF = MW / 2;
    localparam HW = MW - HALF;
    localparam PW = 2 * MW + 1;
    localparam SW = PW + 1;
    localparam C_SHIFT = PW - MW;

    localparam signed [EW-1:0] EXPONENT_MIN = -(1 << (EW - 1));
    localparam signed [EW-1:0] EXPONENT_MAX = (1 << (EW - 1)) - 1;
    localparam signed [EW-1:0] ONE_EXPONENT = -16;
    localparam signed [EW+1:0] RESULT_MIN = -(1 << (EW - 1));
    localparam signed [EW+1:0] RESULT_MAX = (1 << (EW - 1)) - 1;

    localparam ENTRIES = 18;
    localparam COMPLEX_ENTRIES = 12;
    localparam [4:0] D0 = 5'd0;
    localparam [4:0] D1 = 5'd1;
    localparam [4:0] D2 = 5'd2;
    localparam [4:0] D3 = 5'd3;
    localparam [4:0] E01 = 5'd4;
    localparam [4:0] E02 = 5'd5;
    localparam [4:0] E03 = 5'd6;
    localparam [4:0] E12 = 5'd7;
    localparam [4:0] E13 = 5'd8;
    localparam [4:0] E23 = 5'd9;
    localparam [4:0] U01 = 5'd10;
    localparam [4:0] U02 = 5'd11;
    localparam [4:0] U03 = 5'd12;
    localparam [4:0] U12 = 5'd13;
    localparam [4:0] U13 = 5'd14;
    localparam [4:0] U23 = 5'd15;
    localparam [4:0] RT = 5'd16;
    localparam [4:0] T = 5'd17;
    localparam [4:0] ZERO = 5'd30;
    localparam [4:0] ONE = 5'd31;

    localparam [8:0] LAST_STEP = 9'd319;
    localparam [8:0] WRITE_STEP = 9'd300;
    localparam [8:0] SCALE_STEP = 9'd247;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] READ = 2'd1;
    localparam [1:0] RUN = 2'd2;

    // prb sequencing
    reg  [1:0] state;
    reg  [8:0] step;
    reg  [3:0] prb;
    reg        write_done;
    reg        finish_delay;

    wire [3:0] prbs_ready = inv_bank ? cov_count[7:4] : cov_count[3:0];
    wire [3:0] chunk_prbs = inv_bank ? desc_prbs[7:4] : desc_prbs[3:0];
    wire       chunk_end = (prb != 4'd0) && (prb == chunk_prbs);
    wire       finishing = (state == RUN) && (step == LAST_STEP) && write_done;
    wire       dispatch = (state == IDLE) || finishing;
    wire       write_granted = cov_req && cov_we && cov_gnt;
    wire [5:0] bank_offset = inv_bank ? 6'd10 : 6'd0;

    assign info_bank = inv_bank;
    assign info_prb = prb;
    assign busy = (state != IDLE) || (prb < prbs_ready) || chunk_end;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            step <= 9'd0;
            prb <= 4'd0;
            inv_bank <= 1'b0;
            cov_req <= 1'b0;
            cov_we <= 1'b0;
            cov_addr <= 6'd0;
            write_done <= 1'b0;
            inv_prb_done <= 1'b0;
            inv_chunk_done <= 1'b0;
            prb_start <= 1'b0;
            finish_delay <= 1'b0;
            prb_done <= 1'b0;
        end else begin
            inv_prb_done <= 1'b0;
            inv_chunk_done <= 1'b0;
            prb_start <= 1'b0;
            finish_delay <= finishing;
            prb_done <= finish_delay;

            if (state == READ && cov_gnt) begin
                cov_req <= 1'b0;
                state <= RUN;
                step <= 9'd1;
                prb_start <= 1'b1;
            end

            // a write still refused at the last step holds the program there
            if (state == RUN && !finishing) begin
                if (step != LAST_STEP)
                    step <= step + 9'd1;
                // the write sits at a fixed step so the PRB period does not follow the multiplier depth
                if (step == WRITE_STEP - 9'd1) begin
                    cov_req <= 1'b1;
                    cov_we <= 1'b1;
                    cov_addr <= 6'd40 + bank_offset + {2'd0, prb};
                end
            end

            if (write_granted) begin
                cov_req <= 1'b0;
                write_done <= 1'b1;
                inv_prb_done <= 1'b1;
                prb <= prb + 4'd1;
            end

            if (dispatch) begin
                state <= IDLE;
                write_done <= 1'b0;
                if (chunk_end) begin
                    inv_chunk_done <= 1'b1;
                    inv_bank <= ~inv_bank;
                    prb <= 4'd0;
                end else if (prb < prbs_ready) begin
                    if (info_scheduled) begin
                        cov_req <= 1'b1;
                        cov_we <= 1'b0;
                        cov_addr <= 6'd20 + bank_offset + {2'd0, prb};
                        state <= READ;
                    end else begin
                        inv_prb_done <= 1'b1;
                        prb <= prb + 4'd1;
                    end
                end
            end
        end
    end

    // program length check: every scheduled PRB takes exactly 320 cycles
    reg [9:0] program_cycles;
    reg       program_timed;

    always @(posedge clk) begin
        if (rst) begin
            program_cycles <= 10'd0;
            program_timed <= 1'b0;
        end else if (prb_start) begin
            program_cycles <= 10'd1;
            program_timed <= 1'b1;
        end else if (program_timed && program_cycles != 10'h3ff) begin
            program_cycles <= program_cycles + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst && prb_done && program_timed)
            assert (program_cycles == 10'd320);
    end

    // every pivot D of the factorization is positive before the reciprocal clamps it
    always @(posedge clk) begin
        if (!rst && fix_pending)
            assert (!pivot_fixed[38] && pivot_fixed != 39'd0);
    end

    // program
    // issue steps are the dependency schedule of PROGRAM in model/ceq/inverse.py, so both change
    // together; an operation must never read an entry whose write is still in the pipeline
    reg       op_valid;
    reg [4:0] op_dst;
    reg [4:0] op_c;
    reg [4:0] op_a;
    reg [4:0] op_b;
    reg       op_conj_a;
    reg       op_conj_b;
    reg       op_negate;
    reg       op_real;
    reg       op_clamp_zero;

    always @(*) begin
        op_valid = 1'b0;
        op_dst = D0;
        op_c = ZERO;
        op_a = ZERO;
        op_b = ZERO;
        op_conj_a = 1'b0;
        op_conj_b = 1'b0;
        op_negate = 1'b0;
        op_real = 1'b0;
        op_clamp_zero = 1'b0;
        case (step)
            9'd17: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a = D0; op_b = RT; op_negate = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd25: begin
                op_valid = 1'b1; op_dst = D0; op_c = RT; op_a = RT; op_b = T; op_real = 1'b1;
            end
            9'd33: begin
                op_valid = 1'b1; op_dst = U01; op_c = ZERO; op_a = E01; op_b = D0;
            end
            9'd36: begin
                op_valid = 1'b1; op_dst = U02; op_c = ZERO; op_a = E02; op_b = D0;
            end
            9'd39: begin
                op_valid = 1'b1; op_dst = U03; op_c = ZERO; op_a = E03; op_b = D0;
            end
            9'd42: begin
                op_valid = 1'b1; op_dst = D1; op_c = D1; op_a = E01; op_b = U01; op_conj_a = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd45: begin
                op_valid = 1'b1; op_dst = E12; op_c = E12; op_a = E01; op_b = U02; op_conj_a = 1'b1;
                op_negate = 1'b1;
            end
            9'd48: begin
                op_valid = 1'b1; op_dst = E13; op_c = E13; op_a = E01; op_b = U03; op_conj_a = 1'b1;
                op_negate = 1'b1;
            end
            9'd51: begin
                op_valid = 1'b1; op_dst = D2; op_c = D2; op_a = E02; op_b = U02; op_conj_a = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd54: begin
                op_valid = 1'b1; op_dst = E23; op_c = E23; op_a = E02; op_b = U03; op_conj_a = 1'b1;
                op_negate = 1'b1;
            end
            9'd57: begin
                op_valid = 1'b1; op_dst = D3; op_c = D3; op_a = E03; op_b = U03; op_conj_a = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd65: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a = D1; op_b = RT; op_negate = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd73: begin
                op_valid = 1'b1; op_dst = D1; op_c = RT; op_a = RT; op_b = T; op_real = 1'b1;
            end
            9'd81: begin
                op_valid = 1'b1; op_dst = U12; op_c = ZERO; op_a = E12; op_b = D1;
            end
            9'd84: begin
                op_valid = 1'b1; op_dst = U13; op_c = ZERO; op_a = E13; op_b = D1;
            end
            9'd89: begin
                op_valid = 1'b1; op_dst = D2; op_c = D2; op_a = E12; op_b = U12; op_conj_a = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd92: begin
                op_valid = 1'b1; op_dst = E23; op_c = E23; op_a = E12; op_b = U13; op_conj_a = 1'b1;
                op_negate = 1'b1;
            end
            9'd95: begin
                op_valid = 1'b1; op_dst = D3; op_c = D3; op_a = E13; op_b = U13; op_conj_a = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd112: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a = D2; op_b = RT; op_negate = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd120: begin
                op_valid = 1'b1; op_dst = D2; op_c = RT; op_a = RT; op_b = T; op_real = 1'b1;
            end
            9'd128: begin
                op_valid = 1'b1; op_dst = U23; op_c = ZERO; op_a = E23; op_b = D2;
            end
            9'd136: begin
                op_valid = 1'b1; op_dst = D3; op_c = D3; op_a = E23; op_b = U23; op_conj_a = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd159: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a = D3; op_b = RT; op_negate = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd167: begin
                op_valid = 1'b1; op_dst = D3; op_c = RT; op_a = RT; op_b = T; op_real = 1'b1;
            end
            9'd175: begin
                op_valid = 1'b1; op_dst = E23; op_c = ZERO; op_a = U23; op_b = D3; op_negate = 1'b1;
            end
            9'd178: begin
                op_valid = 1'b1; op_dst = E13; op_c = ZERO; op_a = U13; op_b = D3; op_negate = 1'b1;
            end
            9'd181: begin
                op_valid = 1'b1; op_dst = E03; op_c = ZERO; op_a = U03; op_b = D3; op_negate = 1'b1;
            end
            9'd184: begin
                op_valid = 1'b1; op_dst = D2; op_c = D2; op_a = U23; op_b = E23; op_conj_b = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd187: begin
                op_valid = 1'b1; op_dst = E13; op_c = E13; op_a = U12; op_b = E23; op_negate = 1'b1;
            end
            9'd190: begin
                op_valid = 1'b1; op_dst = E03; op_c = E03; op_a = U02; op_b = E23; op_negate = 1'b1;
            end
            9'd193: begin
                op_valid = 1'b1; op_dst = E12; op_c = ZERO; op_a = U13; op_b = E23; op_conj_b = 1'b1;
                op_negate = 1'b1;
            end
            9'd196: begin
                op_valid = 1'b1; op_dst = E02; op_c = ZERO; op_a = U03; op_b = E23; op_conj_b = 1'b1;
                op_negate = 1'b1;
            end
            9'd199: begin
                op_valid = 1'b1; op_dst = E03; op_c = E03; op_a = U01; op_b = E13; op_negate = 1'b1;
            end
            9'd202: begin
                op_valid = 1'b1; op_dst = E12; op_c = E12; op_a = U12; op_b = D2; op_negate = 1'b1;
            end
            9'd205: begin
                op_valid = 1'b1; op_dst = E02; op_c = E02; op_a = U02; op_b = D2; op_negate = 1'b1;
            end
            9'd208: begin
                op_valid = 1'b1; op_dst = D1; op_c = D1; op_a = U13; op_b = E13; op_conj_b = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd211: begin
                op_valid = 1'b1; op_dst = E01; op_c = ZERO; op_a = U03; op_b = E13; op_conj_b = 1'b1;
                op_negate = 1'b1;
            end
            9'd214: begin
                op_valid = 1'b1; op_dst = D0; op_c = D0; op_a = U03; op_b = E03; op_conj_b = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd217: begin
                op_valid = 1'b1; op_dst = D1; op_c = D1; op_a = U12; op_b = E12; op_conj_b = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd220: begin
                op_valid = 1'b1; op_dst = E01; op_c = E01; op_a = U02; op_b = E12; op_conj_b = 1'b1;
                op_negate = 1'b1;
            end
            9'd223: begin
                op_valid = 1'b1; op_dst = E02; op_c = E02; op_a = U01; op_b = E12; op_negate = 1'b1;
            end
            9'd227: begin
                op_valid = 1'b1; op_dst = E01; op_c = E01; op_a = U01; op_b = D1; op_negate = 1'b1;
            end
            9'd231: begin
                op_valid = 1'b1; op_dst = D0; op_c = D0; op_a = U02; op_b = E02; op_conj_b = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            9'd238: begin
                op_valid = 1'b1; op_dst = D0; op_c = D0; op_a = U01; op_b = E01; op_conj_b = 1'b1;
                op_negate = 1'b1; op_real = 1'b1;
            end
            default: ;
        endcase
    end

    reg       fix_valid;
    reg [1:0] fix_entry;
    reg       convert_valid;
    reg [3:0] convert_entry;
    reg       convert_part;

    always @(*) begin
        fix_valid = 1'b1;
        fix_entry = 2'd0;
        case (step)
            9'd3: fix_entry = 2'd0;
            9'd51: fix_entry = 2'd1;
            9'd98: fix_entry = 2'd2;
            9'd145: fix_entry = 2'd3;
            default: fix_valid = 1'b0;
        endcase
    end

    always @(*) begin
        convert_valid = 1'b1;
        convert_entry = 4'd0;
        convert_part = 1'b0;
        case (step)
            9'd248: begin
                convert_entry = 4'd0; convert_part = 1'b0;
            end
            9'd249: begin
                convert_entry = 4'd1; convert_part = 1'b0;
            end
            9'd250: begin
                convert_entry = 4'd2; convert_part = 1'b0;
            end
            9'd251: begin
                convert_entry = 4'd3; convert_part = 1'b0;
            end
            9'd252: begin
                convert_entry = 4'd4; convert_part = 1'b0;
            end
            9'd253: begin
                convert_entry = 4'd4; convert_part = 1'b1;
            end
            9'd254: begin
                convert_entry = 4'd5; convert_part = 1'b0;
            end
            9'd255: begin
                convert_entry = 4'd5; convert_part = 1'b1;
            end
            9'd256: begin
                convert_entry = 4'd6; convert_part = 1'b0;
            end
            9'd257: begin
                convert_entry = 4'd6; convert_part = 1'b1;
            end
            9'd258: begin
                convert_entry = 4'd7; convert_part = 1'b0;
            end
            9'd259: begin
                convert_entry = 4'd7; convert_part = 1'b1;
            end
            9'd260: begin
                convert_entry = 4'd8; convert_part = 1'b0;
            end
            9'd261: begin
                convert_entry = 4'd8; convert_part = 1'b1;
            end
            9'd262: begin
                convert_entry = 4'd9; convert_part = 1'b0;
            end
            9'd263: begin
                convert_entry = 4'd9; convert_part = 1'b1;
            end
            default: convert_valid = 1'b0;
        endcase
    end

    wire run = (state == RUN);
    wire scale_step = run && (step == SCALE_STEP);

    // register file
    // d0 to d3, rt and t are always real, so they keep no imaginary part
    reg signed [MW-1:0] file_real [0:ENTRIES-1];
    reg signed [MW-1:0] file_imag [0:COMPLEX_ENTRIES-1];
    reg signed [EW-1:0] file_exponent [0:ENTRIES-1];

    function signed [MW-1:0] imaginary_part;
        input [4:0] index;
        reg   [3:0] offset;
        begin
            offset = index[3:0] - 4'd4;
            if (index >= E01 && index <= U23)
                imaginary_part = file_imag[offset];
            else
                imaginary_part = {MW{1'b0}};
        end
    endfunction

    function [2*MW+EW-1:0] read_entry;
        input [4:0] index;
        begin
            if (index == ONE)
                read_entry = {{(MW-17){1'b0}}, 17'h10000, {MW{1'b0}}, ONE_EXPONENT};
            else if (index < ENTRIES)
                read_entry = {file_real[index], imaginary_part(index), file_exponent[index]};
            else
                read_entry = {{(2*MW){1'b0}}, EXPONENT_MIN};
        end
    endfunction

    // operation pipeline
    // a, b and c come through the one read port in consecutive steps, so operations issue every third step
    reg       b_valid;
    reg [4:0] b_index;
    reg [4:0] b_c_index;
    reg [4:0] b_dst;
    reg [4:0] b_flags;
    reg       c_valid;
    reg [4:0] c_index;
    reg [4:0] c_dst;
    reg [4:0] c_flags;
    reg       first_valid;
    reg [4:0] first_dst;
    reg [4:0] first_flags;
    reg       second_valid;
    reg [4:0] second_dst;
    reg [4:0] second_flags;

    wire op_issue = run && op_valid;

    always @(posedge clk) begin
        b_valid <= op_issue && !rst;
        b_index <= op_b;
        b_c_index <= op_c;
        b_dst <= op_dst;
        b_flags <= {op_clamp_zero, op_real, op_negate, op_conj_b, op_conj_a};
        c_valid <= b_valid && !rst;
        c_index <= b_c_index;
        c_dst <= b_dst;
        c_flags <= b_flags;
        first_valid <= c_valid && !rst;
        first_dst <= c_dst;
        first_flags <= c_flags;
        second_valid <= first_valid && !rst;
        second_dst <= first_dst;
        second_flags <= first_flags;
    end

    // read port
    reg [4:0] read_index;

    always @(*) begin
        if (op_issue)
            read_index = op_a;
        else if (b_valid)
            read_index = b_index;
        else if (c_valid)
            read_index = c_index;
        else
            read_index = {1'b0, convert_entry};
    end

    wire [2*MW+EW-1:0] read_port = read_entry(read_index);
    wire signed [MW-1:0] port_real = read_port[2*MW+EW-1:MW+EW];
    wire signed [MW-1:0] port_imag = read_port[MW+EW-1:EW];
    wire signed [EW-1:0] port_exponent = read_port[EW-1:0];
    wire                 port_live = (port_real != {MW{1'b0}}) || (port_imag != {MW{1'b0}});

    // operands, held for both multiplier passes
    reg signed [MW-1:0] a_real;
    reg signed [MW-1:0] a_imag;
    reg signed [EW-1:0] a_exponent;
    reg                 a_live;
    reg signed [MW-1:0] b_real;
    reg signed [MW-1:0] b_imag;
    reg signed [EW-1:0] b_exponent;
    reg                 b_live;
    reg signed [MW-1:0] c_real;
    reg signed [MW-1:0] c_imag;
    reg signed [EW:0]   c_exponent;
    reg                 c_live;

    always @(posedge clk) begin
        if (op_issue) begin
            a_real <= port_real;
            a_imag <= port_imag;
            a_exponent <= port_exponent;
            a_live <= port_live;
        end
        if (b_valid) begin
            b_real <= port_real;
            b_imag <= port_imag;
            b_exponent <= port_exponent;
            b_live <= port_live;
        end
        if (c_valid) begin
            c_real <= port_real;
            c_imag <= port_imag;
            c_exponent <= {port_exponent[EW-1], port_exponent} - C_SHIFT;
            c_live <= port_live;
        end
    end

    // two real multipliers
    // real products in the first pass, cross products in the second, second operand in halves
    wire signed [MW-1:0] first_factor = first_valid ? b_imag : b_real;
    wire signed [MW-1:0] second_factor = first_valid ? b_real : b_imag;

    reg signed [MW+HW-1:0] first_high;
    reg signed [MW+HALF:0] first_low;
    reg signed [MW+HW-1:0] second_high;
    reg signed [MW+HALF:0] second_low;
    reg signed [EW:0]      product_exponent;
    reg                    product_live;

    always @(posedge clk) begin
        first_high <= multiply_high(a_real, first_factor[MW-1:HALF]);
        first_low <= multiply_low(a_real, first_factor[HALF-1:0]);
        second_high <= multiply_high(a_imag, second_factor[MW-1:HALF]);
        second_low <= multiply_low(a_imag, second_factor[HALF-1:0]);
        product_exponent <= {a_exponent[EW-1], a_exponent} + {b_exponent[EW-1], b_exponent};
        product_live <= a_live && b_live;
    end

    // complex combination
    wire signed [2*MW-1:0] first_product = join_halves(first_high, first_low);
    wire signed [2*MW-1:0] second_product = join_halves(second_high, second_low);
    wire                   imag_pass = second_valid;
    wire                   pass_conj_a = imag_pass ? second_flags[0] : first_flags[0];
    wire                   pass_conj_b = imag_pass ? second_flags[1] : first_flags[1];
    wire                   pass_negate = imag_pass ? second_flags[2] : first_flags[2];
    wire                   first_minus = pass_negate ^ (imag_pass && pass_conj_b);
    wire                   second_minus = pass_negate ^ (imag_pass ? pass_conj_a : (pass_conj_a == pass_conj_b));
    wire signed [PW-1:0]   first_term = first_minus ? -widen(first_product) : widen(first_product);
    wire signed [PW-1:0]   second_term = second_minus ? -widen(second_product) : widen(second_product);

    reg signed [PW-1:0] product_part;

    always @(posedge clk) begin
        product_part <= first_term + second_term;
    end

    // alignment exponent
    wire signed [EW:0] lowest = {1'b1, {EW{1'b0}}};
    wire signed [EW:0] product_candidate = product_live ? product_exponent : lowest;
    wire signed [EW:0] c_candidate = c_live ? c_exponent : lowest;
    wire signed [EW:0] top_exponent = (product_candidate > c_candidate) ? product_candidate : c_candidate;

    reg [5:0]         product_shift;
    reg [5:0]         c_shift;
    reg               shift_product_live;
    reg signed [EW:0] shift_top;

    always @(posedge clk) begin
        if (first_valid) begin
            product_shift <= alignment(top_exponent, product_exponent);
            c_shift <= alignment(top_exponent, c_exponent);
            shift_product_live <= product_live;
            shift_top <= top_exponent;
        end
    end

    // align, real part then imaginary part
    reg       third_valid;
    reg [4:0] third_dst;
    reg [1:0] third_flags;
    reg       fourth_valid;
    reg [4:0] fourth_dst;
    reg [1:0] fourth_flags;

    always @(posedge clk) begin
        third_valid <= second_valid && !rst;
        third_dst <= second_dst;
        third_flags <= second_flags[4:3];
        fourth_valid <= third_valid && !rst;
        fourth_dst <= third_dst;
        fourth_flags <= third_flags;
    end

    wire signed [MW-1:0] c_part = second_valid ? c_real : c_imag;
    wire signed [PW-1:0] c_wide = {c_part, {C_SHIFT{1'b0}}};

    reg signed [PW-1:0] aligned_product;
    reg signed [PW-1:0] aligned_c;

    always @(posedge clk) begin
        aligned_product <= shift_product_live ? product_part >>> product_shift : $signed({PW{1'b0}});
        aligned_c <= c_live ? c_wide >>> c_shift : $signed({PW{1'b0}});
    end

    // add, real part then imaginary part
    wire signed [SW-1:0] part_sum = extend(aligned_product) + extend(aligned_c);

    reg signed [SW-1:0] sum_real;
    reg signed [SW-1:0] sum_imag;
    reg signed [EW:0]   sum_top;
    reg                 sum_valid;
    reg [4:0]           sum_dst;
    reg                 sum_clamp_zero;

    always @(posedge clk) begin
        if (third_valid)
            sum_real <= part_sum;
        sum_imag <= fourth_flags[0] ? {SW{1'b0}} : part_sum;
        sum_top <= shift_top;
        sum_valid <= fourth_valid && !rst;
        sum_dst <= fourth_dst;
        sum_clamp_zero <= fourth_flags[1];
    end

    // leading digit
    wire [SW-1:0] magnitude_bits = (sum_real ^ {SW{sum_real[SW-1]}}) | (sum_imag ^ {SW{sum_imag[SW-1]}});
    reg  [5:0]    significant_next;
    integer       bit_index;

    always @(*) begin
        significant_next = 6'd0;
        for (bit_index = 0; bit_index < SW; bit_index = bit_index + 1)
            if (magnitude_bits[bit_index])
                significant_next = bit_index[5:0] + 6'd1;
    end

    reg signed [SW-1:0] count_real;
    reg signed [SW-1:0] count_imag;
    reg [5:0]           count_significant;
    reg                 count_zero;
    reg signed [EW:0]   count_top;
    reg                 count_valid;
    reg [4:0]           count_dst;
    reg                 count_clamp_zero;

    always @(posedge clk) begin
        count_real <= sum_real;
        count_imag <= sum_imag;
        count_significant <= significant_next;
        count_zero <= (sum_real == {SW{1'b0}}) && (sum_imag == {SW{1'b0}});
        count_top <= sum_top;
        count_valid <= sum_valid && !rst;
        count_dst <= sum_dst;
        count_clamp_zero <= sum_clamp_zero;
    end

    // normalize and round
    wire [5:0]           normalize_shift = SW - 1 - count_significant;
    wire signed [SW-1:0] shifted_real = count_real <<< normalize_shift;
    wire signed [SW-1:0] shifted_imag = count_imag <<< normalize_shift;
    wire [MW-1:0]        rounded_real;
    wire [MW-1:0]        rounded_imag;

    ceq_round #(
        .IN_W       (SW),
        .SHIFT      (SW - MW),
        .OUT_W      (MW),
        .SIGNED_OUT (1)
    ) u_round_real (
        .din  (shifted_real),
        .dout (rounded_real)
    );

    ceq_round #(
        .IN_W       (SW),
        .SHIFT      (SW - MW),
        .OUT_W      (MW),
        .SIGNED_OUT (1)
    ) u_round_imag (
        .din  (shifted_imag),
        .dout (rounded_imag)
    );

    wire signed [EW+1:0] result_exponent = {count_top[EW], count_top} + $signed({6'd0, count_significant}) - (MW - 1);
    reg                  clamp_flag;
    wire                 result_zero = count_zero || (result_exponent < RESULT_MIN) ||
                                       (count_clamp_zero && clamp_flag);
    wire signed [EW-1:0] result_exponent_limited = (result_exponent > RESULT_MAX) ? EXPONENT_MAX :
                                                   result_exponent[EW-1:0];
    wire                 result_write = count_valid;

    // pivot fix and output conversion
    reg                 fix_pending;
    reg signed [MW-1:0] convert_value;
    reg                 convert_imag_part;
    reg signed [5:0]    convert_shift;
    reg                 convert_pending;
    reg [3:0]           convert_field;
    reg [7:0]           exponent_in;
    reg [7:0]           scale;

    wire signed [38:0] pivot_fixed = scale_value(convert_value, convert_shift);

    // the fields saturate the scaled value
    wire        field_high = |pivot_fixed[37:15];
    wire        field_low = ~&pivot_fixed[37:15];
    wire [15:0] field_pair = pivot_fixed[38] ? (field_low ? 16'h8000 : pivot_fixed[15:0]) :
                                               (field_high ? 16'h7fff : pivot_fixed[15:0]);
    wire [13:0] field_diagonal = pivot_fixed[38] ? 14'd0 : (|pivot_fixed[37:14]) ? 14'h3fff : pivot_fixed[13:0];

    wire        recip_valid;
    wire [15:0] recip_mant;
    wire [5:0]  recip_exp;

    ceq_recip u_recip (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (fix_pending),
        .in_x      ({pivot_fixed[38], pivot_fixed}),
        .out_valid (recip_valid),
        .out_mant  (recip_mant),
        .out_exp   (recip_exp)
    );

    wire signed [EW-1:0] pivot_exponent = file_exponent[{3'd0, fix_entry}];
    wire signed [EW+2:0] pivot_shift = -({{3{pivot_exponent[EW-1]}}, pivot_exponent} + 13'sd16);
    wire signed [EW+2:0] field_shift = $signed({5'd0, exponent_in}) - $signed({5'd0, scale}) -
                                       {{3{port_exponent[EW-1]}}, port_exponent};

    // output scale from the largest diagonal exponent
    wire signed [EW-1:0] diagonal_top_01 = (file_exponent[0] > file_exponent[1]) ? file_exponent[0] : file_exponent[1];
    wire signed [EW-1:0] diagonal_top_23 = (file_exponent[2] > file_exponent[3]) ? file_exponent[2] : file_exponent[3];
    wire signed [EW-1:0] diagonal_top = (diagonal_top_01 > diagonal_top_23) ? diagonal_top_01 : diagonal_top_23;
    wire signed [EW+2:0] scale_raw = $signed({5'd0, exponent_in}) + (15 - MW) - {{3{diagonal_top[EW-1]}}, diagonal_top};

    always @(posedge clk) begin
        fix_pending <= run && fix_valid && !rst;
        convert_pending <= run && convert_valid && !rst;
        convert_field <= convert_entry;
        convert_imag_part <= convert_part;
        if (run && fix_valid) begin
            convert_value <= file_real[{3'd0, fix_entry}];
            convert_shift <= limit_shift(pivot_shift);
        end else begin
            convert_value <= convert_part ? port_imag : port_real;
            convert_shift <= limit_shift(field_shift);
        end
        if (fix_pending)
            clamp_flag <= pivot_fixed[38] || (pivot_fixed == 39'd0);
        if (scale_step)
            scale <= (scale_raw < 0) ? 8'd0 : (scale_raw > 255) ? 8'd255 : scale_raw[7:0];
    end

    // output word
    // the conversions write the fields back into the file, which drives the port directly
    genvar field;

    generate
        for (field = 0; field < 4; field = field + 1) begin : g_diagonal_field
            assign cov_wdata[8 + 14 * field +: 14] = file_real[field][13:0];
        end
        for (field = 0; field < 6; field = field + 1) begin : g_pair_field
            assign cov_wdata[64 + 32 * field +: 16] = file_real[4 + field][15:0];
            assign cov_wdata[80 + 32 * field +: 16] = file_imag[field][15:0];
        end
    endgenerate

    assign cov_wdata[7:0] = scale;

    // file writes
    wire          write_real_valid = result_write || (convert_pending && !convert_imag_part);
    wire          write_imag_valid = result_write || (convert_pending && convert_imag_part);
    wire [4:0]    write_index = convert_pending ? {1'b0, convert_field} : count_dst;
    wire [3:0]    write_imag_index = write_index[3:0] - 4'd4;
    wire [MW-1:0] converted = (convert_field < 4'd4) ? {{(MW-14){1'b0}}, field_diagonal} : {{(MW-16){1'b0}}, field_pair};
    wire [MW-1:0] write_real = convert_pending ? converted : result_zero ? {MW{1'b0}} : rounded_real;
    wire [MW-1:0] write_imag = convert_pending ? converted : result_zero ? {MW{1'b0}} : rounded_imag;
    integer       entry;

    always @(posedge clk) begin
        if (run && cov_rvalid) begin
            exponent_in <= cov_rdata[7:0];
            for (entry = 0; entry < 4; entry = entry + 1) begin
                file_real[entry] <= {{(MW-14){1'b0}}, cov_rdata[8 + 14 * entry +: 14]};
                file_exponent[entry] <= (cov_rdata[8 + 14 * entry +: 14] == 14'd0) ? EXPONENT_MIN : {EW{1'b0}};
            end
            for (entry = 0; entry < 6; entry = entry + 1) begin
                file_real[4 + entry] <= {{(MW-16){cov_rdata[64 + 32 * entry + 15]}}, cov_rdata[64 + 32 * entry +: 16]};
                file_imag[entry] <= {{(MW-16){cov_rdata[80 + 32 * entry + 15]}}, cov_rdata[80 + 32 * entry +: 16]};
                file_exponent[4 + entry] <= (cov_rdata[64 + 32 * entry +: 32] == 32'd0) ? EXPONENT_MIN : {EW{1'b0}};
            end
        end
        if (write_real_valid)
            file_real[write_index] <= write_real;
        if (write_imag_valid && write_index >= E01 && write_index <= U23)
            file_imag[write_imag_index] <= write_imag;
        if (result_write)
            file_exponent[count_dst] <= result_zero ? EXPONENT_MIN : result_exponent_limited;
        if (recip_valid) begin
            file_real[RT] <= {{(MW-16){1'b0}}, recip_mant};
            file_exponent[RT] <= 1 - {{(EW-6){1'b0}}, recip_exp};
        end
    end

    // arithmetic helpers
    function signed [MW+HW-1:0] multiply_high;
        input signed [MW-1:0] x;
        input signed [HW-1:0] y;
        begin
            multiply_high = {{HW{x[MW-1]}}, x} * {{MW{y[HW-1]}}, y};
        end
    endfunction

    function signed [MW+HALF:0] multiply_low;
        input signed [MW-1:0] x;
        input [HALF-1:0]      y;
        begin
            multiply_low = {{(HALF+1){x[MW-1]}}, x} * {{(MW+1){1'b0}}, y};
        end
    endfunction

    function signed [2*MW-1:0] join_halves;
        input signed [MW+HW-1:0] high;
        input signed [MW+HALF:0] low;
        begin
            join_halves = {high, {HALF{1'b0}}} + {{(HW-1){low[MW+HALF]}}, low};
        end
    endfunction

    function signed [PW-1:0] widen;
        input signed [2*MW-1:0] value;
        begin
            widen = {value[2*MW-1], value};
        end
    endfunction

    function signed [SW-1:0] extend;
        input signed [PW-1:0] value;
        begin
            extend = {value[PW-1], value};
        end
    endfunction

    // mantissa * 2^-shift, rounded half away from zero
    // the right shift stops one bit early and rounds from that bit, so only the mantissa width is shifted
    function signed [38:0] scale_value;
        input signed [MW-1:0] mantissa;
        input signed [5:0]    shift;
        reg   signed [MW:0]   biased;
        reg   signed [MW:0]   quotient;
        reg   signed [MW:0]   rounded;
        reg   [4:0]           left;
        begin
            biased = {mantissa[MW-1], mantissa} - {{MW{1'b0}}, mantissa[MW-1]};
            quotient = biased >>> (shift - 6'sd1);
            rounded = (quotient + $signed({{MW{1'b0}}, 1'b1})) >>> 1;
            left = 5'd0 - shift[4:0];
            if (shift > 6'sd0)
                scale_value = {{(38-MW){rounded[MW]}}, rounded};
            else
                scale_value = {{(39-MW){mantissa[MW-1]}}, mantissa} <<< left;
        end
    endfunction

    function [5:0] alignment;
        input signed [EW:0] top;
        input signed [EW:0] exponent;
        reg   signed [EW+1:0] difference;
        begin
            difference = {top[EW], top} - {exponent[EW], exponent};
            alignment = (difference > 63) ? 6'd63 : difference[5:0];
        end
    endfunction

    function signed [5:0] limit_shift;
        input signed [EW+2:0] shift;
        begin
            if (shift > 31)
                limit_shift = 6'sd31;
            else if (shift < -20)
                limit_shift = -6'sd20;
            else
                limit_shift = shift[5:0];
        end
    endfunction

endmodule
