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
    localparam PW = 2 * MW + 1;
    localparam SW = PW + 1;
    localparam C_SHIFT = PW - MW;

    localparam signed [EW-1:0] EXPONENT_MIN = -(1 << (EW - 1));
    localparam signed [EW-1:0] EXPONENT_MAX = (1 << (EW - 1)) - 1;
    localparam signed [EW-1:0] ONE_EXPONENT = -16;
    localparam signed [EW-1:0] PAIR_EXPONENT = -1;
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

    // program
    // issue steps are the dependency schedule of PROGRAM in model/ceq/inverse.py, so both change
    // together; an operation must never read an entry whose write is still in the pipeline
    // The table is decoded from the next step and registered. The step only counts up by one
    // in a run, and steps 0 to 2 and 320 hold no entry, so the registered decode always
    // matches the step.
    wire [8:0] step_ahead = step + 9'd1;

    reg       decode_valid;
    reg [4:0] decode_dst;
    reg [4:0] decode_c;
    reg [4:0] decode_a;
    reg [4:0] decode_b;
    reg       decode_conj_a;
    reg       decode_conj_b;
    reg       decode_negate;
    reg       decode_real;
    reg       decode_clamp_zero;

    always @(*) begin
        decode_valid = 1'b0;
        decode_dst = D0;
        decode_c = ZERO;
        decode_a = ZERO;
        decode_b = ZERO;
        decode_conj_a = 1'b0;
        decode_conj_b = 1'b0;
        decode_negate = 1'b0;
        decode_real = 1'b0;
        decode_clamp_zero = 1'b0;
        case (step_ahead)
            9'd17: begin
                decode_valid = 1'b1; decode_dst = T; decode_c = ONE; decode_a = D0; decode_b = RT; decode_negate = 1'b1;
                decode_real = 1'b1; decode_clamp_zero = 1'b1;
            end
            9'd25: begin
                decode_valid = 1'b1; decode_dst = D0; decode_c = RT; decode_a = RT; decode_b = T; decode_real = 1'b1;
            end
            9'd33: begin
                decode_valid = 1'b1; decode_dst = U01; decode_c = ZERO; decode_a = E01; decode_b = D0;
            end
            9'd36: begin
                decode_valid = 1'b1; decode_dst = U02; decode_c = ZERO; decode_a = E02; decode_b = D0;
            end
            9'd39: begin
                decode_valid = 1'b1; decode_dst = U03; decode_c = ZERO; decode_a = E03; decode_b = D0;
            end
            9'd42: begin
                decode_valid = 1'b1; decode_dst = D1; decode_c = D1; decode_a = E01; decode_b = U01; decode_conj_a = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd45: begin
                decode_valid = 1'b1; decode_dst = E12; decode_c = E12; decode_a = E01; decode_b = U02; decode_conj_a = 1'b1;
                decode_negate = 1'b1;
            end
            9'd48: begin
                decode_valid = 1'b1; decode_dst = E13; decode_c = E13; decode_a = E01; decode_b = U03; decode_conj_a = 1'b1;
                decode_negate = 1'b1;
            end
            9'd51: begin
                decode_valid = 1'b1; decode_dst = D2; decode_c = D2; decode_a = E02; decode_b = U02; decode_conj_a = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd54: begin
                decode_valid = 1'b1; decode_dst = E23; decode_c = E23; decode_a = E02; decode_b = U03; decode_conj_a = 1'b1;
                decode_negate = 1'b1;
            end
            9'd57: begin
                decode_valid = 1'b1; decode_dst = D3; decode_c = D3; decode_a = E03; decode_b = U03; decode_conj_a = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd65: begin
                decode_valid = 1'b1; decode_dst = T; decode_c = ONE; decode_a = D1; decode_b = RT; decode_negate = 1'b1;
                decode_real = 1'b1; decode_clamp_zero = 1'b1;
            end
            9'd73: begin
                decode_valid = 1'b1; decode_dst = D1; decode_c = RT; decode_a = RT; decode_b = T; decode_real = 1'b1;
            end
            9'd81: begin
                decode_valid = 1'b1; decode_dst = U12; decode_c = ZERO; decode_a = E12; decode_b = D1;
            end
            9'd84: begin
                decode_valid = 1'b1; decode_dst = U13; decode_c = ZERO; decode_a = E13; decode_b = D1;
            end
            9'd89: begin
                decode_valid = 1'b1; decode_dst = D2; decode_c = D2; decode_a = E12; decode_b = U12; decode_conj_a = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd92: begin
                decode_valid = 1'b1; decode_dst = E23; decode_c = E23; decode_a = E12; decode_b = U13; decode_conj_a = 1'b1;
                decode_negate = 1'b1;
            end
            9'd95: begin
                decode_valid = 1'b1; decode_dst = D3; decode_c = D3; decode_a = E13; decode_b = U13; decode_conj_a = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd112: begin
                decode_valid = 1'b1; decode_dst = T; decode_c = ONE; decode_a = D2; decode_b = RT; decode_negate = 1'b1;
                decode_real = 1'b1; decode_clamp_zero = 1'b1;
            end
            9'd120: begin
                decode_valid = 1'b1; decode_dst = D2; decode_c = RT; decode_a = RT; decode_b = T; decode_real = 1'b1;
            end
            9'd128: begin
                decode_valid = 1'b1; decode_dst = U23; decode_c = ZERO; decode_a = E23; decode_b = D2;
            end
            9'd136: begin
                decode_valid = 1'b1; decode_dst = D3; decode_c = D3; decode_a = E23; decode_b = U23; decode_conj_a = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd159: begin
                decode_valid = 1'b1; decode_dst = T; decode_c = ONE; decode_a = D3; decode_b = RT; decode_negate = 1'b1;
                decode_real = 1'b1; decode_clamp_zero = 1'b1;
            end
            9'd167: begin
                decode_valid = 1'b1; decode_dst = D3; decode_c = RT; decode_a = RT; decode_b = T; decode_real = 1'b1;
            end
            9'd175: begin
                decode_valid = 1'b1; decode_dst = E23; decode_c = ZERO; decode_a = U23; decode_b = D3; decode_negate = 1'b1;
            end
            9'd178: begin
                decode_valid = 1'b1; decode_dst = E13; decode_c = ZERO; decode_a = U13; decode_b = D3; decode_negate = 1'b1;
            end
            9'd181: begin
                decode_valid = 1'b1; decode_dst = E03; decode_c = ZERO; decode_a = U03; decode_b = D3; decode_negate = 1'b1;
            end
            9'd184: begin
                decode_valid = 1'b1; decode_dst = D2; decode_c = D2; decode_a = U23; decode_b = E23; decode_conj_b = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd187: begin
                decode_valid = 1'b1; decode_dst = E13; decode_c = E13; decode_a = U12; decode_b = E23; decode_negate = 1'b1;
            end
            9'd190: begin
                decode_valid = 1'b1; decode_dst = E03; decode_c = E03; decode_a = U02; decode_b = E23; decode_negate = 1'b1;
            end
            9'd193: begin
                decode_valid = 1'b1; decode_dst = E12; decode_c = ZERO; decode_a = U13; decode_b = E23; decode_conj_b = 1'b1;
                decode_negate = 1'b1;
            end
            9'd196: begin
                decode_valid = 1'b1; decode_dst = E02; decode_c = ZERO; decode_a = U03; decode_b = E23; decode_conj_b = 1'b1;
                decode_negate = 1'b1;
            end
            9'd199: begin
                decode_valid = 1'b1; decode_dst = E03; decode_c = E03; decode_a = U01; decode_b = E13; decode_negate = 1'b1;
            end
            9'd202: begin
                decode_valid = 1'b1; decode_dst = E12; decode_c = E12; decode_a = U12; decode_b = D2; decode_negate = 1'b1;
            end
            9'd205: begin
                decode_valid = 1'b1; decode_dst = E02; decode_c = E02; decode_a = U02; decode_b = D2; decode_negate = 1'b1;
            end
            9'd208: begin
                decode_valid = 1'b1; decode_dst = D1; decode_c = D1; decode_a = U13; decode_b = E13; decode_conj_b = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd211: begin
                decode_valid = 1'b1; decode_dst = E01; decode_c = ZERO; decode_a = U03; decode_b = E13; decode_conj_b = 1'b1;
                decode_negate = 1'b1;
            end
            9'd214: begin
                decode_valid = 1'b1; decode_dst = D0; decode_c = D0; decode_a = U03; decode_b = E03; decode_conj_b = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd217: begin
                decode_valid = 1'b1; decode_dst = D1; decode_c = D1; decode_a = U12; decode_b = E12; decode_conj_b = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd220: begin
                decode_valid = 1'b1; decode_dst = E01; decode_c = E01; decode_a = U02; decode_b = E12; decode_conj_b = 1'b1;
                decode_negate = 1'b1;
            end
            9'd223: begin
                decode_valid = 1'b1; decode_dst = E02; decode_c = E02; decode_a = U01; decode_b = E12; decode_negate = 1'b1;
            end
            9'd227: begin
                decode_valid = 1'b1; decode_dst = E01; decode_c = E01; decode_a = U01; decode_b = D1; decode_negate = 1'b1;
            end
            9'd231: begin
                decode_valid = 1'b1; decode_dst = D0; decode_c = D0; decode_a = U02; decode_b = E02; decode_conj_b = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            9'd238: begin
                decode_valid = 1'b1; decode_dst = D0; decode_c = D0; decode_a = U01; decode_b = E01; decode_conj_b = 1'b1;
                decode_negate = 1'b1; decode_real = 1'b1;
            end
            default: ;
        endcase
    end

    reg       decode_fix_valid;
    reg [1:0] decode_fix_entry;
    reg       decode_convert_valid;
    reg [3:0] decode_convert_entry;
    reg       decode_convert_part;

    always @(*) begin
        decode_fix_valid = 1'b1;
        decode_fix_entry = 2'd0;
        case (step_ahead)
            9'd3: decode_fix_entry = 2'd0;
            9'd51: decode_fix_entry = 2'd1;
            9'd98: decode_fix_entry = 2'd2;
            9'd145: decode_fix_entry = 2'd3;
            default: decode_fix_valid = 1'b0;
        endcase
    end

    always @(*) begin
        decode_convert_valid = 1'b1;
        decode_convert_entry = 4'd0;
        decode_convert_part = 1'b0;
        case (step_ahead)
            9'd248: begin
                decode_convert_entry = 4'd0; decode_convert_part = 1'b0;
            end
            9'd249: begin
                decode_convert_entry = 4'd1; decode_convert_part = 1'b0;
            end
            9'd250: begin
                decode_convert_entry = 4'd2; decode_convert_part = 1'b0;
            end
            9'd251: begin
                decode_convert_entry = 4'd3; decode_convert_part = 1'b0;
            end
            9'd252: begin
                decode_convert_entry = 4'd4; decode_convert_part = 1'b0;
            end
            9'd253: begin
                decode_convert_entry = 4'd4; decode_convert_part = 1'b1;
            end
            9'd254: begin
                decode_convert_entry = 4'd5; decode_convert_part = 1'b0;
            end
            9'd255: begin
                decode_convert_entry = 4'd5; decode_convert_part = 1'b1;
            end
            9'd256: begin
                decode_convert_entry = 4'd6; decode_convert_part = 1'b0;
            end
            9'd257: begin
                decode_convert_entry = 4'd6; decode_convert_part = 1'b1;
            end
            9'd258: begin
                decode_convert_entry = 4'd7; decode_convert_part = 1'b0;
            end
            9'd259: begin
                decode_convert_entry = 4'd7; decode_convert_part = 1'b1;
            end
            9'd260: begin
                decode_convert_entry = 4'd8; decode_convert_part = 1'b0;
            end
            9'd261: begin
                decode_convert_entry = 4'd8; decode_convert_part = 1'b1;
            end
            9'd262: begin
                decode_convert_entry = 4'd9; decode_convert_part = 1'b0;
            end
            9'd263: begin
                decode_convert_entry = 4'd9; decode_convert_part = 1'b1;
            end
            default: decode_convert_valid = 1'b0;
        endcase
    end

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
    reg       fix_valid;
    reg [1:0] fix_entry;
    reg       convert_valid;
    reg [3:0] convert_entry;
    reg       convert_part;

    always @(posedge clk) begin
        op_valid <= decode_valid;
        op_dst <= decode_dst;
        op_c <= decode_c;
        op_a <= decode_a;
        op_b <= decode_b;
        op_conj_a <= decode_conj_a;
        op_conj_b <= decode_conj_b;
        op_negate <= decode_negate;
        op_real <= decode_real;
        op_clamp_zero <= decode_clamp_zero;
        fix_valid <= decode_fix_valid;
        fix_entry <= decode_fix_entry;
        convert_valid <= decode_convert_valid;
        convert_entry <= decode_convert_entry;
        convert_part <= decode_convert_part;
    end

    // the pivot's exponent select takes a copy of fix_entry, which also selects its mantissa
    (* keep *) reg [1:0] fix_exponent_entry;

    always @(posedge clk) begin
        fix_exponent_entry <= decode_fix_entry;
    end

    // A conversion's shift reads its exponent by its own select, not through the read port,
    // which it only has when no operation reads (asserted below). Through the port the shift
    // was the worst setup path of route_s15's routed database, from the port's priority
    // select into the subtraction and the limit.
    (* keep *) reg [3:0] convert_exponent_entry;

    always @(posedge clk) begin
        convert_exponent_entry <= decode_convert_entry;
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
    reg [1:0] second_flags;

    wire op_issue = run && op_valid;

    // b_valid and c_valid have one copy for each group of loads. In route_s9 the worst
    // setup path after the repair round ran from c_valid through a chain of placement
    // buffers into one 33-load net, with 266 ps of slew and 88 ps of wire at SS.
    (* keep *) reg b_valid_port;
    (* keep *) reg b_valid_real;
    (* keep *) reg b_valid_imag;
    (* keep *) reg b_valid_first;
    (* keep *) reg b_valid_second;
    (* keep *) reg c_valid_port;
    (* keep *) reg c_valid_real;
    (* keep *) reg c_valid_imag;

    always @(posedge clk) begin
        b_valid_port <= op_issue && !rst;
        b_valid_real <= op_issue && !rst;
        b_valid_imag <= op_issue && !rst;
        b_valid_first <= op_issue && !rst;
        b_valid_second <= op_issue && !rst;
        c_valid_port <= b_valid && !rst;
        c_valid_real <= b_valid && !rst;
        c_valid_imag <= b_valid && !rst;
    end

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
        second_flags <= first_flags[4:3];
    end

    // read port
    reg [4:0] read_index;

    always @(*) begin
        if (op_issue)
            read_index = op_a;
        else if (b_valid_port)
            read_index = b_index;
        else if (c_valid_port)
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
        if (b_valid_real) begin
            b_real <= port_real;
            b_exponent <= port_exponent;
            b_live <= port_live;
        end
        if (b_valid_imag)
            b_imag <= port_imag;
        if (c_valid_real) begin
            c_real <= port_real;
            c_exponent <= {port_exponent[EW-1], port_exponent} - C_SHIFT;
            c_live <= port_live;
        end
        if (c_valid_imag)
            c_imag <= port_imag;
    end

    // two real multipliers, real products in the first pass and cross products in the second
    // The factors are registered, so that no pass select stands in front of the multipliers.
    reg signed [MW-1:0] first_factor;
    reg signed [MW-1:0] second_factor;

    always @(posedge clk) begin
        first_factor <= b_valid_first ? port_real : b_imag;
        second_factor <= b_valid_second ? port_imag : b_real;
    end

    reg [PW-1:0]      first_sum;
    reg [PW-1:0]      first_carry;
    reg [PW-1:0]      second_sum;
    reg [PW-1:0]      second_carry;
    reg signed [EW:0] product_exponent;
    reg               product_live;

    always @(posedge clk) begin
        {first_carry, first_sum} <= booth_product(a_real, first_factor);
        {second_carry, second_sum} <= booth_product(a_imag, second_factor);
        product_exponent <= {a_exponent[EW-1], a_exponent} + {b_exponent[EW-1], b_exponent};
        product_live <= a_live && b_live;
    end

    // complex combination, negated terms as inverted rows plus two
    // the signs of the two terms are formed a cycle ahead, for the pass that follows
    wire       next_imag_pass = first_valid;
    wire [2:0] next_flags = first_valid ? first_flags[2:0] : c_flags[2:0];
    wire       next_first_minus = next_flags[2] ^ (next_imag_pass && next_flags[1]);
    wire       next_second_minus = next_flags[2] ^ (next_imag_pass ? next_flags[0] : (next_flags[0] == next_flags[1]));

    // each sign has one copy for its sum row and one for its carry row, as it inverts 74 bits
    reg        first_minus;
    reg        second_minus;
    (* keep *) reg first_minus_carry;
    (* keep *) reg second_minus_carry;

    always @(posedge clk) begin
        first_minus <= next_first_minus;
        second_minus <= next_second_minus;
        first_minus_carry <= next_first_minus;
        second_minus_carry <= next_second_minus;
    end

    wire [PW-1:0]        first_mask = {PW{first_minus}};
    wire [PW-1:0]        second_mask = {PW{second_minus}};
    wire [PW-1:0]        first_carry_mask = {PW{first_minus_carry}};
    wire [PW-1:0]        second_carry_mask = {PW{second_minus_carry}};
    wire [PW-1:0]        negate_row = {{(PW-3){1'b0}}, first_minus & second_minus, first_minus ^ second_minus, 1'b0};
    wire [5*PW-1:0]      term_rows = {negate_row, second_carry ^ second_carry_mask, second_sum ^ second_mask,
                                      first_carry ^ first_carry_mask, first_sum ^ first_mask};
    wire [2*PW-1:0]      term_pair = compress5(term_rows);

    reg signed [PW-1:0] product_part;

    always @(posedge clk) begin
        product_part <= term_pair[PW-1:0] + term_pair[2*PW-1:PW];
    end

    // alignment exponent
    // Both differences are formed at once and the larger exponent selects one. A shift that
    // belongs to a zero term is not used, since that term is aligned to zero.
    wire signed [EW:0]   lowest = {1'b1, {EW{1'b0}}};
    wire signed [EW:0]   product_candidate = product_live ? product_exponent : lowest;
    wire signed [EW:0]   c_candidate = c_live ? c_exponent : lowest;
    wire signed [EW+1:0] product_lead = {product_candidate[EW], product_candidate} - {c_candidate[EW], c_candidate};
    wire signed [EW+1:0] c_lead = {c_candidate[EW], c_candidate} - {product_candidate[EW], product_candidate};
    wire                 product_above = product_lead > 0;
    wire signed [EW:0]   top_exponent = product_above ? product_candidate : c_candidate;

    reg [5:0]         product_shift;
    reg [5:0]         c_shift;
    reg               shift_product_live;
    reg signed [EW:0] shift_top;

    always @(posedge clk) begin
        if (first_valid) begin
            product_shift <= product_above ? 6'd0 : alignment(c_lead);
            c_shift <= product_above ? alignment(product_lead) : 6'd0;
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
        third_flags <= second_flags;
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

    // leading digit and normalizing shift
    wire [SW-1:0] magnitude_bits = (sum_real ^ {SW{sum_real[SW-1]}}) | (sum_imag ^ {SW{sum_imag[SW-1]}});
    reg  [5:0]    significant_next;
    reg  [5:0]    shift_next;
    integer       bit_index;

    localparam [5:0] SHIFT_TOP = SW - 1;

    always @(*) begin
        significant_next = 6'd0;
        shift_next = SHIFT_TOP;
        for (bit_index = 0; bit_index < SW; bit_index = bit_index + 1)
            if (magnitude_bits[bit_index]) begin
                significant_next = bit_index[5:0] + 6'd1;
                shift_next = SHIFT_TOP - 6'd1 - bit_index[5:0];
            end
    end

    reg signed [SW-1:0] normal_real;
    reg signed [SW-1:0] normal_imag;
    reg [5:0]           count_significant;
    reg                 count_zero;
    reg signed [EW:0]   count_top;
    reg                 count_valid;
    reg [4:0]           count_dst;
    reg                 count_clamp_zero;

    always @(posedge clk) begin
        normal_real <= sum_real <<< shift_next;
        normal_imag <= sum_imag <<< shift_next;
        count_significant <= significant_next;
        count_zero <= (sum_real == {SW{1'b0}}) && (sum_imag == {SW{1'b0}});
        count_top <= sum_top;
        count_valid <= sum_valid && !rst;
        count_dst <= sum_dst;
        count_clamp_zero <= sum_clamp_zero;
    end

    // round
    wire [MW-1:0]        rounded_real;
    wire [MW-1:0]        rounded_imag;

    ceq_round #(
        .IN_W       (SW),
        .SHIFT      (SW - MW),
        .OUT_W      (MW),
        .SIGNED_OUT (1)
    ) u_round_real (
        .din  (normal_real),
        .dout (rounded_real)
    );

    ceq_round #(
        .IN_W       (SW),
        .SHIFT      (SW - MW),
        .OUT_W      (MW),
        .SIGNED_OUT (1)
    ) u_round_imag (
        .din  (normal_imag),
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

    // every pivot D of the factorization is positive before the reciprocal clamps it
    always @(posedge clk) begin
        if (!rst && fix_pending)
            assert (!pivot_fixed[38] && pivot_fixed != 39'd0);
    end

    // scaled field, saturated and written back a step later
    reg               fixed_pending;
    reg [3:0]         fixed_field;
    reg               fixed_imag_part;
    reg signed [38:0] fixed_value;

    // the file's write index and its write data each take a copy of fixed_pending
    (* keep *) reg fixed_pending_data;

    always @(posedge clk) begin
        fixed_pending <= convert_pending && !rst;
        fixed_pending_data <= convert_pending && !rst;
        fixed_field <= convert_field;
        fixed_imag_part <= convert_imag_part;
        fixed_value <= pivot_fixed;
    end

    wire        field_high = |fixed_value[37:15];
    wire        field_low = ~&fixed_value[37:15];
    wire [15:0] field_pair = fixed_value[38] ? (field_low ? 16'h8000 : fixed_value[15:0]) :
                                               (field_high ? 16'h7fff : fixed_value[15:0]);
    wire [13:0] field_diagonal = fixed_value[38] ? 14'd0 : (|fixed_value[37:14]) ? 14'h3fff : fixed_value[13:0];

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

    wire signed [EW-1:0] pivot_exponent = file_exponent[{3'd0, fix_exponent_entry}];
    wire signed [EW+2:0] pivot_shift = -({{3{pivot_exponent[EW-1]}}, pivot_exponent} + 13'sd16);
    reg signed [EW+2:0]  field_base;
    wire signed [EW-1:0] field_exponent = file_exponent[{1'b0, convert_exponent_entry}];
    wire signed [EW+2:0] field_shift = field_base - {{3{field_exponent[EW-1]}}, field_exponent};

    always @(posedge clk) begin
        if (!rst)
            assert (!(run && convert_valid && (op_issue || b_valid_port || c_valid_port)));
    end

    // output scale from the largest diagonal exponent
    // d1 to d3 are final before the scale step, so their largest exponent is registered
    // ahead and only d0 is compared in that step. field_base is exponent_in - scale.
    reg signed [EW-1:0]  diagonal_rest;
    wire signed [EW-1:0] diagonal_top_12 = (file_exponent[1] > file_exponent[2]) ? file_exponent[1] : file_exponent[2];
    wire signed [EW-1:0] diagonal_top = (file_exponent[0] > diagonal_rest) ? file_exponent[0] : diagonal_rest;
    wire signed [EW+2:0] scale_raw = $signed({5'd0, exponent_in}) + (15 - MW) - {{3{diagonal_top[EW-1]}}, diagonal_top};
    wire signed [EW+2:0] base_in = $signed({5'd0, exponent_in});
    wire signed [EW+2:0] base_low = $signed({5'd0, exponent_in}) - 13'sd255;
    wire signed [EW+2:0] base_top = {{3{diagonal_top[EW-1]}}, diagonal_top} + (MW - 15);

    always @(posedge clk) begin
        diagonal_rest <= (diagonal_top_12 > file_exponent[3]) ? diagonal_top_12 : file_exponent[3];
    end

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
        if (scale_step) begin
            scale <= (scale_raw < 0) ? 8'd0 : (scale_raw > 255) ? 8'd255 : scale_raw[7:0];
            field_base <= (scale_raw < 0) ? base_in : (scale_raw > 255) ? base_low : base_top;
        end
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
    wire          write_real_valid = result_write || (fixed_pending && !fixed_imag_part);
    wire          write_imag_valid = result_write || (fixed_pending && fixed_imag_part);
    wire [4:0]    write_index = fixed_pending ? {1'b0, fixed_field} : count_dst;
    wire [3:0]    write_imag_index = write_index[3:0] - 4'd4;
    wire [MW-1:0] converted = (fixed_field < 4'd4) ? {{(MW-14){1'b0}}, field_diagonal} : {{(MW-16){1'b0}}, field_pair};
    wire [MW-1:0] write_real = fixed_pending_data ? converted : result_zero ? {MW{1'b0}} : rounded_real;
    wire [MW-1:0] write_imag = fixed_pending_data ? converted : result_zero ? {MW{1'b0}} : rounded_imag;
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
                file_exponent[4 + entry] <= (cov_rdata[64 + 32 * entry +: 32] == 32'd0) ? EXPONENT_MIN : PAIR_EXPONENT;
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
    // radix-4 Booth product as sum and carry rows, exact modulo 2^37
    // Each digit row carries its sign bit inverted, and one constant row takes back the
    // offset that this adds.
    localparam ROWS = MW / 2 + 2;
    localparam [PW-1:0] SIGN_OFFSET = {PW{1'b0}} - ({{(PW-MW){1'b0}}, {(MW/2){2'b01}}} << MW);

    function [2*PW-1:0] compress;
        input [ROWS*PW-1:0] rows;
        reg   [3*ROWS*PW-1:0] queue;
        reg   [PW-1:0] a;
        reg   [PW-1:0] b;
        reg   [PW-1:0] c;
        integer n;
        begin
            queue = {(3*ROWS*PW){1'b0}};
            queue[ROWS*PW-1:0] = rows;
            for (n = 0; n < ROWS - 2; n = n + 1) begin
                a = queue[(3*n)*PW +: PW];
                b = queue[(3*n+1)*PW +: PW];
                c = queue[(3*n+2)*PW +: PW];
                queue[(ROWS+2*n)*PW +: PW] = a ^ b ^ c;
                queue[(ROWS+2*n+1)*PW +: PW] = {(a[PW-2:0] & b[PW-2:0]) | (a[PW-2:0] & c[PW-2:0]) | (b[PW-2:0] & c[PW-2:0]), 1'b0};
            end
            compress = {queue[(3*ROWS-5)*PW +: PW], queue[(3*ROWS-6)*PW +: PW]};
        end
    endfunction

    function [2*PW-1:0] compress5;
        input [5*PW-1:0] rows;
        reg   [15*PW-1:0] queue;
        reg   [PW-1:0] a;
        reg   [PW-1:0] b;
        reg   [PW-1:0] c;
        integer n;
        begin
            queue = {(15*PW){1'b0}};
            queue[5*PW-1:0] = rows;
            for (n = 0; n < 3; n = n + 1) begin
                a = queue[(3*n)*PW +: PW];
                b = queue[(3*n+1)*PW +: PW];
                c = queue[(3*n+2)*PW +: PW];
                queue[(5+2*n)*PW +: PW] = a ^ b ^ c;
                queue[(5+2*n+1)*PW +: PW] = {(a[PW-2:0] & b[PW-2:0]) | (a[PW-2:0] & c[PW-2:0]) | (b[PW-2:0] & c[PW-2:0]), 1'b0};
            end
            compress5 = {queue[10*PW +: PW], queue[9*PW +: PW]};
        end
    endfunction

    function [2*PW-1:0] booth_product;
        input [MW-1:0] multiplicand;
        input [MW-1:0] multiplier;
        reg   [MW:0]   padded;
        reg            one;
        reg            two;
        reg            negate;
        reg   [MW:0]   term;
        reg   [PW-1:0] negates;
        reg   [ROWS*PW-1:0] rows;
        integer n;
        begin
            padded = {multiplier, 1'b0};
            negates = {PW{1'b0}};
            for (n = 0; n < MW / 2; n = n + 1) begin
                one = padded[2*n+1] ^ padded[2*n];
                two = (padded[2*n+2] & ~padded[2*n+1] & ~padded[2*n]) | (~padded[2*n+2] & padded[2*n+1] & padded[2*n]);
                negate = padded[2*n+2] & ~(padded[2*n+1] & padded[2*n]);
                term = (({(MW+1){one}} & {multiplicand[MW-1], multiplicand}) | ({(MW+1){two}} & {multiplicand, 1'b0})) ^ {(MW+1){negate}};
                rows[n*PW +: PW] = {{(PW-MW-1){1'b0}}, ~term[MW], term[MW-1:0]} << (2*n);
                negates[2*n] = negate;
            end
            rows[(MW/2)*PW +: PW] = negates;
            rows[(MW/2+1)*PW +: PW] = SIGN_OFFSET;
            booth_product = compress(rows);
        end
    endfunction

    function signed [SW-1:0] extend;
        input signed [PW-1:0] value;
        begin
            extend = {value[PW-1], value};
        end
    endfunction

    // mantissa * 2^-shift, rounded half away from zero
    // The right shift stops one bit early and rounds from that bit. A negative mantissa is
    // taken one lower only when the bits shifted out are all zero, so one increment remains.
    function signed [38:0] scale_value;
        input signed [MW-1:0] mantissa;
        input signed [5:0]    shift;
        reg   signed [MW:0]   wide;
        reg   [4:0]           right;
        reg   signed [MW:0]   quotient;
        reg                   exact;
        reg   signed [MW:0]   rounded;
        reg   [4:0]           left;
        begin
            wide = {mantissa[MW-1], mantissa};
            right = shift[4:0] - 5'd1;
            quotient = wide >>> right;
            exact = (wide & ((({{MW{1'b0}}, 1'b1}) << right) - 1'b1)) == {(MW+1){1'b0}};
            rounded = (quotient + $signed({{MW{1'b0}}, !(mantissa[MW-1] && exact)})) >>> 1;
            left = 5'd0 - shift[4:0];
            if (shift > 6'sd0)
                scale_value = {{(38-MW){rounded[MW]}}, rounded};
            else
                scale_value = {{(39-MW){mantissa[MW-1]}}, mantissa} <<< left;
        end
    endfunction

    function [5:0] alignment;
        input signed [EW+1:0] difference;
        begin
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
