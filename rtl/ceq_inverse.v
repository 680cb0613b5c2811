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
    output reg  [255:0] cov_wdata,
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
    localparam SW = PW + 2;
    localparam C_SHIFT = PW - MW;
    localparam CW = MW + 51;

    localparam signed [EW-1:0] EXPONENT_MIN = -(1 << (EW - 1));
    localparam signed [EW-1:0] EXPONENT_MAX = (1 << (EW - 1)) - 1;
    localparam signed [EW-1:0] ONE_EXPONENT = -16;
    localparam signed [EW+1:0] RESULT_MIN = -(1 << (EW - 1));
    localparam signed [EW+1:0] RESULT_MAX = (1 << (EW - 1)) - 1;

    localparam ENTRIES = 18;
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

`ifndef SYNTHESIS
    // program length check for simulation
    integer program_cycles;

    always @(posedge clk) begin
        if (rst)
            program_cycles <= -1;
        else if (prb_start)
            program_cycles <= 1;
        else if (program_cycles >= 0)
            program_cycles <= program_cycles + 1;
        if (!rst && prb_done && program_cycles != 320)
            $error("ceq_inverse: PRB program took %0d cycles instead of 320", program_cycles);
    end
`endif

    // program
    // issue steps are the dependency schedule of PROGRAM in model/ceq/inverse.py, so both change
    // together; an operation must never read an entry whose write is still in the pipeline
    reg       op_valid;
    reg [4:0] op_dst;
    reg [4:0] op_c;
    reg [4:0] op_a1;
    reg [4:0] op_b1;
    reg [4:0] op_a2;
    reg [4:0] op_b2;
    reg       op_conj_a1;
    reg       op_conj_b1;
    reg       op_negate1;
    reg       op_conj_a2;
    reg       op_conj_b2;
    reg       op_negate2;
    reg       op_real;
    reg       op_clamp_zero;

    always @(*) begin
        op_valid = 1'b0;
        op_dst = D0;
        op_c = ZERO;
        op_a1 = ZERO;
        op_b1 = ZERO;
        op_a2 = ZERO;
        op_b2 = ZERO;
        op_conj_a1 = 1'b0;
        op_conj_b1 = 1'b0;
        op_negate1 = 1'b0;
        op_conj_a2 = 1'b0;
        op_conj_b2 = 1'b0;
        op_negate2 = 1'b0;
        op_real = 1'b0;
        op_clamp_zero = 1'b0;
        case (step)
            9'd18: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a1 = D0; op_b1 = RT; op_negate1 = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd25: begin
                op_valid = 1'b1; op_dst = D0; op_c = RT; op_a1 = RT; op_b1 = T; op_real = 1'b1;
            end
            9'd32: begin
                op_valid = 1'b1; op_dst = U01; op_c = ZERO; op_a1 = E01; op_b1 = D0;
            end
            9'd33: begin
                op_valid = 1'b1; op_dst = U02; op_c = ZERO; op_a1 = E02; op_b1 = D0;
            end
            9'd34: begin
                op_valid = 1'b1; op_dst = U03; op_c = ZERO; op_a1 = E03; op_b1 = D0;
            end
            9'd39: begin
                op_valid = 1'b1; op_dst = D1; op_c = D1; op_a1 = E01; op_b1 = U01; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd40: begin
                op_valid = 1'b1; op_dst = E12; op_c = E12; op_a1 = E01; op_b1 = U02; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1;
            end
            9'd41: begin
                op_valid = 1'b1; op_dst = E13; op_c = E13; op_a1 = E01; op_b1 = U03; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1;
            end
            9'd42: begin
                op_valid = 1'b1; op_dst = D2; op_c = D2; op_a1 = E02; op_b1 = U02; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd43: begin
                op_valid = 1'b1; op_dst = E23; op_c = E23; op_a1 = E02; op_b1 = U03; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1;
            end
            9'd44: begin
                op_valid = 1'b1; op_dst = D3; op_c = D3; op_a1 = E03; op_b1 = U03; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd61: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a1 = D1; op_b1 = RT; op_negate1 = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd68: begin
                op_valid = 1'b1; op_dst = D1; op_c = RT; op_a1 = RT; op_b1 = T; op_real = 1'b1;
            end
            9'd75: begin
                op_valid = 1'b1; op_dst = U12; op_c = ZERO; op_a1 = E12; op_b1 = D1;
            end
            9'd76: begin
                op_valid = 1'b1; op_dst = U13; op_c = ZERO; op_a1 = E13; op_b1 = D1;
            end
            9'd82: begin
                op_valid = 1'b1; op_dst = D2; op_c = D2; op_a1 = E12; op_b1 = U12; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd83: begin
                op_valid = 1'b1; op_dst = E23; op_c = E23; op_a1 = E12; op_b1 = U13; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1;
            end
            9'd84: begin
                op_valid = 1'b1; op_dst = D3; op_c = D3; op_a1 = E13; op_b1 = U13; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd104: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a1 = D2; op_b1 = RT; op_negate1 = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd111: begin
                op_valid = 1'b1; op_dst = D2; op_c = RT; op_a1 = RT; op_b1 = T; op_real = 1'b1;
            end
            9'd118: begin
                op_valid = 1'b1; op_dst = U23; op_c = ZERO; op_a1 = E23; op_b1 = D2;
            end
            9'd125: begin
                op_valid = 1'b1; op_dst = D3; op_c = D3; op_a1 = E23; op_b1 = U23; op_conj_a1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd147: begin
                op_valid = 1'b1; op_dst = T; op_c = ONE; op_a1 = D3; op_b1 = RT; op_negate1 = 1'b1;
                op_real = 1'b1; op_clamp_zero = 1'b1;
            end
            9'd154: begin
                op_valid = 1'b1; op_dst = D3; op_c = RT; op_a1 = RT; op_b1 = T; op_real = 1'b1;
            end
            9'd161: begin
                op_valid = 1'b1; op_dst = E23; op_c = ZERO; op_a1 = U23; op_b1 = D3; op_negate1 = 1'b1;
            end
            9'd162: begin
                op_valid = 1'b1; op_dst = E13; op_c = ZERO; op_a1 = U13; op_b1 = D3; op_negate1 = 1'b1;
            end
            9'd163: begin
                op_valid = 1'b1; op_dst = E03; op_c = ZERO; op_a1 = U03; op_b1 = D3; op_negate1 = 1'b1;
            end
            9'd168: begin
                op_valid = 1'b1; op_dst = D2; op_c = D2; op_a1 = U23; op_b1 = E23; op_conj_b1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            9'd169: begin
                op_valid = 1'b1; op_dst = E13; op_c = E13; op_a1 = U12; op_b1 = E23; op_negate1 = 1'b1;
            end
            9'd170: begin
                op_valid = 1'b1; op_dst = E03; op_c = E03; op_a1 = U02; op_b1 = E23; op_negate1 = 1'b1;
            end
            9'd175: begin
                op_valid = 1'b1; op_dst = E12; op_c = ZERO; op_a1 = U12; op_b1 = D2; op_negate1 = 1'b1;
                op_a2 = U13; op_b2 = E23; op_conj_b2 = 1'b1; op_negate2 = 1'b1;
            end
            9'd176: begin
                op_valid = 1'b1; op_dst = E02; op_c = ZERO; op_a1 = U02; op_b1 = D2; op_negate1 = 1'b1;
                op_a2 = U03; op_b2 = E23; op_conj_b2 = 1'b1; op_negate2 = 1'b1;
            end
            9'd177: begin
                op_valid = 1'b1; op_dst = E03; op_c = E03; op_a1 = U01; op_b1 = E13; op_negate1 = 1'b1;
            end
            9'd182: begin
                op_valid = 1'b1; op_dst = D1; op_c = D1; op_a1 = U12; op_b1 = E12; op_conj_b1 = 1'b1;
                op_negate1 = 1'b1; op_a2 = U13; op_b2 = E13; op_conj_b2 = 1'b1; op_negate2 = 1'b1;
                op_real = 1'b1;
            end
            9'd183: begin
                op_valid = 1'b1; op_dst = E01; op_c = ZERO; op_a1 = U02; op_b1 = E12; op_conj_b1 = 1'b1;
                op_negate1 = 1'b1; op_a2 = U03; op_b2 = E13; op_conj_b2 = 1'b1; op_negate2 = 1'b1;
            end
            9'd184: begin
                op_valid = 1'b1; op_dst = E02; op_c = E02; op_a1 = U01; op_b1 = E12; op_negate1 = 1'b1;
            end
            9'd191: begin
                op_valid = 1'b1; op_dst = D0; op_c = D0; op_a1 = U02; op_b1 = E02; op_conj_b1 = 1'b1;
                op_negate1 = 1'b1; op_a2 = U03; op_b2 = E03; op_conj_b2 = 1'b1; op_negate2 = 1'b1;
                op_real = 1'b1;
            end
            9'd192: begin
                op_valid = 1'b1; op_dst = E01; op_c = E01; op_a1 = U01; op_b1 = D1; op_negate1 = 1'b1;
            end
            9'd199: begin
                op_valid = 1'b1; op_dst = D0; op_c = D0; op_a1 = U01; op_b1 = E01; op_conj_b1 = 1'b1;
                op_negate1 = 1'b1; op_real = 1'b1;
            end
            default: ;
        endcase
    end

    reg       fix_valid;
    reg [1:0] fix_entry;
    reg       convert_valid;
    reg [3:0] convert_entry;

    always @(*) begin
        fix_valid = 1'b1;
        fix_entry = 2'd0;
        case (step)
            9'd3:   fix_entry = 2'd0;
            9'd46:  fix_entry = 2'd1;
            9'd89:  fix_entry = 2'd2;
            9'd132: fix_entry = 2'd3;
            default: fix_valid = 1'b0;
        endcase
    end

    always @(*) begin
        convert_valid = 1'b1;
        convert_entry = 4'd0;
        case (step)
            9'd207: convert_entry = 4'd0;
            9'd208: convert_entry = 4'd1;
            9'd209: convert_entry = 4'd2;
            9'd210: convert_entry = 4'd3;
            9'd211: convert_entry = 4'd4;
            9'd212: convert_entry = 4'd5;
            9'd213: convert_entry = 4'd6;
            9'd214: convert_entry = 4'd7;
            9'd215: convert_entry = 4'd8;
            9'd216: convert_entry = 4'd9;
            default: convert_valid = 1'b0;
        endcase
    end

    wire run = (state == RUN);
    wire scale_step = run && (step == 9'd206);

    // register file
    reg signed [MW-1:0] file_real [0:ENTRIES-1];
    reg signed [MW-1:0] file_imag [0:ENTRIES-1];
    reg signed [EW-1:0] file_exponent [0:ENTRIES-1];

    function [2*MW+EW-1:0] read_entry;
        input [4:0] index;
        begin
            if (index == ONE)
                read_entry = {{(MW-17){1'b0}}, 17'h10000, {MW{1'b0}}, ONE_EXPONENT};
            else if (index < ENTRIES)
                read_entry = {file_real[index], file_imag[index], file_exponent[index]};
            else
                read_entry = {{(2*MW){1'b0}}, EXPONENT_MIN};
        end
    endfunction

    // operand read
    wire [2*MW+EW-1:0] read_c = read_entry(op_c);
    wire [2*MW+EW-1:0] read_a1 = read_entry(op_a1);
    wire [2*MW+EW-1:0] read_b1 = read_entry(op_b1);
    wire [2*MW+EW-1:0] read_a2 = read_entry(op_a2);
    wire [2*MW+EW-1:0] read_b2 = read_entry(op_b2);

    reg                 issue_valid;
    reg [4:0]           issue_dst;
    reg                 issue_real;
    reg                 issue_clamp_zero;
    reg [2*MW+EW-1:0]   issue_c;
    reg [4*MW+2*EW-1:0] issue_a;
    reg [4*MW+2*EW-1:0] issue_b;
    reg [1:0]           issue_conj_a;
    reg [1:0]           issue_conj_b;
    reg [1:0]           issue_negate;

    always @(posedge clk) begin
        issue_valid <= run && op_valid && !rst;
        issue_dst <= op_dst;
        issue_real <= op_real;
        issue_clamp_zero <= op_clamp_zero;
        issue_c <= read_c;
        issue_a <= {read_a2, read_a1};
        issue_b <= {read_b2, read_b1};
        issue_conj_a <= {op_conj_a2, op_conj_a1};
        issue_conj_b <= {op_conj_b2, op_conj_b1};
        issue_negate <= {op_negate2, op_negate1};
    end

    // two complex multipliers
    wire [2*PW-1:0]       product_real;
    wire [2*PW-1:0]       product_imag;
    wire [1:0]            product_live;

    genvar unit;

    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : g_multiplier
            wire [2*MW+EW-1:0]   a = issue_a[unit*(2*MW+EW) +: 2*MW+EW];
            wire [2*MW+EW-1:0]   b = issue_b[unit*(2*MW+EW) +: 2*MW+EW];
            wire signed [MW-1:0] a_real = a[2*MW+EW-1:MW+EW];
            wire signed [MW-1:0] a_imag = a[MW+EW-1:EW];
            wire signed [EW-1:0] a_exponent = a[EW-1:0];
            wire signed [MW-1:0] b_real = b[2*MW+EW-1:MW+EW];
            wire signed [MW-1:0] b_imag = b[MW+EW-1:EW];
            wire signed [EW-1:0] b_exponent = b[EW-1:0];
            wire a_zero = (a_real == {MW{1'b0}}) && (a_imag == {MW{1'b0}});
            wire b_zero = (b_real == {MW{1'b0}}) && (b_imag == {MW{1'b0}});

            // partial products, operand b split in halves
            reg signed [MW+HW-1:0]     real_real_high;
            reg signed [MW+HALF:0]     real_real_low;
            reg signed [MW+HW-1:0]     imag_imag_high;
            reg signed [MW+HALF:0]     imag_imag_low;
            reg signed [MW+HW-1:0]     real_imag_high;
            reg signed [MW+HALF:0]     real_imag_low;
            reg signed [MW+HW-1:0]     imag_real_high;
            reg signed [MW+HALF:0]     imag_real_low;
            reg                        partial_live;
            reg signed [EW:0]          partial_exponent;
            reg [2:0]                  partial_sign;

            always @(posedge clk) begin
                real_real_high <= multiply_high(a_real, b_real[MW-1:HALF]);
                real_real_low <= multiply_low(a_real, b_real[HALF-1:0]);
                imag_imag_high <= multiply_high(a_imag, b_imag[MW-1:HALF]);
                imag_imag_low <= multiply_low(a_imag, b_imag[HALF-1:0]);
                real_imag_high <= multiply_high(a_real, b_imag[MW-1:HALF]);
                real_imag_low <= multiply_low(a_real, b_imag[HALF-1:0]);
                imag_real_high <= multiply_high(a_imag, b_real[MW-1:HALF]);
                imag_real_low <= multiply_low(a_imag, b_real[HALF-1:0]);
                partial_live <= !a_zero && !b_zero;
                partial_exponent <= {a_exponent[EW-1], a_exponent} + {b_exponent[EW-1], b_exponent};
                partial_sign <= {issue_negate[unit], issue_conj_b[unit], issue_conj_a[unit]};
            end

            // complex product
            wire signed [2*MW-1:0] real_real = join_halves(real_real_high, real_real_low);
            wire signed [2*MW-1:0] imag_imag = join_halves(imag_imag_high, imag_imag_low);
            wire signed [2*MW-1:0] real_imag = join_halves(real_imag_high, real_imag_low);
            wire signed [2*MW-1:0] imag_real = join_halves(imag_real_high, imag_real_low);
            wire conj_a = partial_sign[0];
            wire conj_b = partial_sign[1];
            wire negate = partial_sign[2];
            wire signed [PW-1:0] sum_real = (conj_a == conj_b) ? widen(real_real) - widen(imag_imag) :
                                                                 widen(real_real) + widen(imag_imag);
            wire signed [PW-1:0] first_imag = conj_b ? -widen(real_imag) : widen(real_imag);
            wire signed [PW-1:0] second_imag = conj_a ? -widen(imag_real) : widen(imag_real);

            reg signed [PW-1:0] complex_real;
            reg signed [PW-1:0] complex_imag;
            reg                 complex_live;

            always @(posedge clk) begin
                complex_real <= negate ? -sum_real : sum_real;
                complex_imag <= negate ? -(first_imag + second_imag) : first_imag + second_imag;
                complex_live <= partial_live;
            end

            assign product_real[unit*PW +: PW] = complex_real;
            assign product_imag[unit*PW +: PW] = complex_imag;
            assign product_live[unit] = complex_live;
        end
    endgenerate

    // addend and control alongside the multipliers
    wire signed [MW-1:0] c_real = issue_c[2*MW+EW-1:MW+EW];
    wire signed [MW-1:0] c_imag = issue_c[MW+EW-1:EW];
    wire signed [EW-1:0] c_exponent = issue_c[EW-1:0];

    reg signed [MW-1:0] partial_c_real;
    reg signed [MW-1:0] partial_c_imag;
    reg signed [EW:0]   partial_c_exponent;
    reg                 partial_c_live;
    reg                 partial_valid;
    reg [4:0]           partial_dst;
    reg                 partial_real;
    reg                 partial_clamp_zero;

    always @(posedge clk) begin
        partial_c_real <= c_real;
        partial_c_imag <= c_imag;
        partial_c_exponent <= {c_exponent[EW-1], c_exponent} - C_SHIFT;
        partial_c_live <= (c_real != {MW{1'b0}}) || (c_imag != {MW{1'b0}});
        partial_valid <= issue_valid && !rst;
        partial_dst <= issue_dst;
        partial_real <= issue_real;
        partial_clamp_zero <= issue_clamp_zero;
    end

    // alignment exponent, computed while the products form
    wire signed [EW:0] first_exponent = g_multiplier[0].partial_exponent;
    wire signed [EW:0] second_exponent = g_multiplier[1].partial_exponent;
    wire first_live = g_multiplier[0].partial_live;
    wire second_live = g_multiplier[1].partial_live;
    wire signed [EW:0] lowest = {1'b1, {EW{1'b0}}};
    wire signed [EW:0] first_candidate = first_live ? first_exponent : lowest;
    wire signed [EW:0] second_candidate = second_live ? second_exponent : lowest;
    wire signed [EW:0] c_candidate = partial_c_live ? partial_c_exponent : lowest;
    wire signed [EW:0] larger_product = (first_candidate > second_candidate) ? first_candidate : second_candidate;
    wire signed [EW:0] top_exponent = (larger_product > c_candidate) ? larger_product : c_candidate;

    reg signed [MW-1:0] complex_c_real;
    reg signed [MW-1:0] complex_c_imag;
    reg                 complex_c_live;
    reg [5:0]           complex_c_shift;
    reg [5:0]           complex_first_shift;
    reg [5:0]           complex_second_shift;
    reg signed [EW:0]   complex_top;
    reg                 complex_valid;
    reg [4:0]           complex_dst;
    reg                 complex_real_only;
    reg                 complex_clamp_zero;

    always @(posedge clk) begin
        complex_c_real <= partial_c_real;
        complex_c_imag <= partial_c_imag;
        complex_c_live <= partial_c_live;
        complex_c_shift <= alignment(top_exponent, partial_c_exponent);
        complex_first_shift <= alignment(top_exponent, first_exponent);
        complex_second_shift <= alignment(top_exponent, second_exponent);
        complex_top <= top_exponent;
        complex_valid <= partial_valid && !rst;
        complex_dst <= partial_dst;
        complex_real_only <= partial_real;
        complex_clamp_zero <= partial_clamp_zero;
    end

    // align
    wire signed [PW-1:0] first_real = product_real[PW-1:0];
    wire signed [PW-1:0] first_imag = product_imag[PW-1:0];
    wire signed [PW-1:0] second_real = product_real[2*PW-1:PW];
    wire signed [PW-1:0] second_imag = product_imag[2*PW-1:PW];
    wire signed [PW-1:0] c_wide_real = {complex_c_real, {C_SHIFT{1'b0}}};
    wire signed [PW-1:0] c_wide_imag = {complex_c_imag, {C_SHIFT{1'b0}}};

    reg signed [PW-1:0] aligned_first_real;
    reg signed [PW-1:0] aligned_first_imag;
    reg signed [PW-1:0] aligned_second_real;
    reg signed [PW-1:0] aligned_second_imag;
    reg signed [PW-1:0] aligned_c_real;
    reg signed [PW-1:0] aligned_c_imag;
    reg signed [EW:0]   aligned_top;
    reg                 aligned_valid;
    reg [4:0]           aligned_dst;
    reg                 aligned_real_only;
    reg                 aligned_clamp_zero;

    always @(posedge clk) begin
        aligned_first_real <= product_live[0] ? first_real >>> complex_first_shift : $signed({PW{1'b0}});
        aligned_first_imag <= product_live[0] ? first_imag >>> complex_first_shift : $signed({PW{1'b0}});
        aligned_second_real <= product_live[1] ? second_real >>> complex_second_shift : $signed({PW{1'b0}});
        aligned_second_imag <= product_live[1] ? second_imag >>> complex_second_shift : $signed({PW{1'b0}});
        aligned_c_real <= complex_c_live ? c_wide_real >>> complex_c_shift : $signed({PW{1'b0}});
        aligned_c_imag <= complex_c_live ? c_wide_imag >>> complex_c_shift : $signed({PW{1'b0}});
        aligned_top <= complex_top;
        aligned_valid <= complex_valid && !rst;
        aligned_dst <= complex_dst;
        aligned_real_only <= complex_real_only;
        aligned_clamp_zero <= complex_clamp_zero;
    end

    // add
    reg signed [SW-1:0] sum_real;
    reg signed [SW-1:0] sum_imag;
    reg signed [EW:0]   sum_top;
    reg                 sum_valid;
    reg [4:0]           sum_dst;
    reg                 sum_clamp_zero;

    always @(posedge clk) begin
        sum_real <= extend(aligned_first_real) + extend(aligned_second_real) + extend(aligned_c_real);
        sum_imag <= aligned_real_only ? {SW{1'b0}} :
                    extend(aligned_first_imag) + extend(aligned_second_imag) + extend(aligned_c_imag);
        sum_top <= aligned_top;
        sum_valid <= aligned_valid && !rst;
        sum_dst <= aligned_dst;
        sum_clamp_zero <= aligned_clamp_zero;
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
    wire [5:0]          normalize_shift = SW - 1 - count_significant;
    wire signed [SW-1:0] shifted_real = count_real <<< normalize_shift;
    wire signed [SW-1:0] shifted_imag = count_imag <<< normalize_shift;
    wire [MW-1:0]       rounded_real;
    wire [MW-1:0]       rounded_imag;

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

    // reciprocal of the pivot
    reg                 fix_pending;
    reg signed [MW-1:0] convert_real;
    reg signed [MW-1:0] convert_imag;
    reg signed [5:0]    convert_shift;
    reg                 convert_pending;
    reg [3:0]           convert_field;
    reg [7:0]           exponent_in;
    reg [7:0]           scale;

    wire signed [CW-1:0] convert_real_wide = {{(CW-MW){convert_real[MW-1]}}, convert_real};
    wire signed [CW-1:0] convert_imag_wide = {{(CW-MW){convert_imag[MW-1]}}, convert_imag};
    wire [5:0]           convert_left = 6'd31 - convert_shift;
    wire signed [CW-1:0] convert_real_aligned = convert_real_wide <<< convert_left;
    wire signed [CW-1:0] convert_imag_aligned = convert_imag_wide <<< convert_left;
    wire [38:0]          pivot_fixed;
    wire [15:0]          field_real;
    wire [15:0]          field_imag;
    wire [13:0]          field_diagonal;

    ceq_round #(
        .IN_W       (CW),
        .SHIFT      (31),
        .OUT_W      (39),
        .SIGNED_OUT (1)
    ) u_round_pivot (
        .din  (convert_real_aligned),
        .dout (pivot_fixed)
    );

    ceq_round #(
        .IN_W       (CW),
        .SHIFT      (31),
        .OUT_W      (16),
        .SIGNED_OUT (1)
    ) u_round_field_real (
        .din  (convert_real_aligned),
        .dout (field_real)
    );

    ceq_round #(
        .IN_W       (CW),
        .SHIFT      (31),
        .OUT_W      (16),
        .SIGNED_OUT (1)
    ) u_round_field_imag (
        .din  (convert_imag_aligned),
        .dout (field_imag)
    );

    ceq_round #(
        .IN_W       (CW),
        .SHIFT      (31),
        .OUT_W      (14),
        .SIGNED_OUT (0)
    ) u_round_field_diagonal (
        .din  (convert_real_aligned),
        .dout (field_diagonal)
    );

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

    wire [2*MW+EW-1:0]   convert_source = read_entry({1'b0, convert_entry});
    wire signed [EW-1:0] pivot_exponent = file_exponent[{3'd0, fix_entry}];
    wire signed [EW-1:0] source_exponent = convert_source[EW-1:0];
    wire signed [EW+2:0] pivot_shift = -({{3{pivot_exponent[EW-1]}}, pivot_exponent} + 13'sd16);
    wire signed [EW+2:0] field_shift = $signed({5'd0, exponent_in}) - $signed({5'd0, scale}) -
                                       {{3{source_exponent[EW-1]}}, source_exponent};

    // output scale from the largest diagonal exponent
    wire signed [EW-1:0] diagonal_top_01 = (file_exponent[0] > file_exponent[1]) ? file_exponent[0] : file_exponent[1];
    wire signed [EW-1:0] diagonal_top_23 = (file_exponent[2] > file_exponent[3]) ? file_exponent[2] : file_exponent[3];
    wire signed [EW-1:0] diagonal_top = (diagonal_top_01 > diagonal_top_23) ? diagonal_top_01 : diagonal_top_23;
    wire signed [EW+2:0] scale_raw = $signed({5'd0, exponent_in}) + (15 - MW) - {{3{diagonal_top[EW-1]}}, diagonal_top};

    integer field;

    always @(posedge clk) begin
        fix_pending <= run && fix_valid && !rst;
        convert_pending <= run && convert_valid && !rst;
        convert_field <= convert_entry;
        if (run && fix_valid) begin
            convert_real <= file_real[{3'd0, fix_entry}];
            convert_imag <= {MW{1'b0}};
            convert_shift <= limit_shift(pivot_shift);
        end else begin
            convert_real <= convert_source[2*MW+EW-1:MW+EW];
            convert_imag <= convert_source[MW+EW-1:EW];
            convert_shift <= limit_shift(field_shift);
        end
        if (fix_pending)
            clamp_flag <= pivot_fixed[38] || (pivot_fixed == 39'd0);
        if (scale_step) begin
            scale <= (scale_raw < 0) ? 8'd0 : (scale_raw > 255) ? 8'd255 : scale_raw[7:0];
            cov_wdata[7:0] <= (scale_raw < 0) ? 8'd0 : (scale_raw > 255) ? 8'd255 : scale_raw[7:0];
        end
        if (convert_pending) begin
            for (field = 0; field < 4; field = field + 1)
                if ({28'd0, convert_field} == field)
                    cov_wdata[8 + 14 * field +: 14] <= field_diagonal;
            for (field = 0; field < 6; field = field + 1)
                if ({28'd0, convert_field} == field + 4) begin
                    cov_wdata[64 + 32 * field +: 16] <= field_real;
                    cov_wdata[80 + 32 * field +: 16] <= field_imag;
                end
        end
    end

    // file writes
    integer entry;

    always @(posedge clk) begin
        if (run && cov_rvalid) begin
            exponent_in <= cov_rdata[7:0];
            for (entry = 0; entry < 4; entry = entry + 1) begin
                file_real[entry] <= {{(MW-14){1'b0}}, cov_rdata[8 + 14 * entry +: 14]};
                file_imag[entry] <= {MW{1'b0}};
                file_exponent[entry] <= (cov_rdata[8 + 14 * entry +: 14] == 14'd0) ? EXPONENT_MIN : {EW{1'b0}};
            end
            for (entry = 0; entry < 6; entry = entry + 1) begin
                file_real[4 + entry] <= {{(MW-16){cov_rdata[64 + 32 * entry + 15]}}, cov_rdata[64 + 32 * entry +: 16]};
                file_imag[4 + entry] <= {{(MW-16){cov_rdata[80 + 32 * entry + 15]}}, cov_rdata[80 + 32 * entry +: 16]};
                file_exponent[4 + entry] <= (cov_rdata[64 + 32 * entry +: 32] == 32'd0) ? EXPONENT_MIN : {EW{1'b0}};
            end
        end
        if (result_write) begin
            file_real[count_dst] <= result_zero ? {MW{1'b0}} : rounded_real;
            file_imag[count_dst] <= result_zero ? {MW{1'b0}} : rounded_imag;
            file_exponent[count_dst] <= result_zero ? EXPONENT_MIN : result_exponent_limited;
        end
        if (recip_valid) begin
            file_real[RT] <= {{(MW-16){1'b0}}, recip_mant};
            file_imag[RT] <= {MW{1'b0}};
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
            extend = {{2{value[PW-1]}}, value};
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
