module ceq_denoise (
    input  wire         clk,
    input  wire         rst,

    input  wire         l_valid,
    input  wire [127:0] l_ls,
    input  wire         l_symbol,
    input  wire [6:0]   l_k,
    input  wire [3:0]   l_prb,
    input  wire         l_last,
    input  wire         l_bank,
    input  wire         l_scheduled,
    input  wire [5:0]   l_user,
    input  wire [1:0]   l_class,
    input  wire         l_seg_start,
    input  wire         l_seg_end,

    output reg          dn_valid,
    output reg          dn_symbol,
    output reg  [6:0]   dn_k,
    output reg  [3:0]   dn_prb,
    output reg  [127:0] dn_ls,
    output reg  [127:0] dn_smoothed,
    output reg          dn_scheduled,
    output reg  [5:0]   dn_user,
    output reg  [1:0]   dn_class,
    output reg          dn_seg_start,
    output reg          dn_seg_end,
    output reg          dn_last,
    output reg          dn_bank,

    output reg          est_a_req,
    output wire [7:0]   est_a_addr,
    output wire [127:0] est_a_data,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         est_a_gnt,
    // verilator lint_on UNUSEDSIGNAL
    output reg          est_b_req,
    output wire [7:0]   est_b_addr,
    output wire [127:0] est_b_data,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         est_b_gnt
    // verilator lint_on UNUSEDSIGNAL
);

    localparam META = 1 + 7 + 4 + 1 + 1 + 1 + 6 + 2 + 1 + 1;
    localparam W    = 22;

    // five-beat window, entry 0 newest, moved only by LS beats
    reg [127:0]    win_data    [0:4];
    reg [META-1:0] win_meta    [0:4];
    reg            win_pending [0:4];

    wire [META-1:0] in_meta = {l_symbol, l_k, l_prb, l_last, l_bank, l_scheduled, l_user, l_class, l_seg_start, l_seg_end};

    // output order and spacing
    // An entry is started only in a cycle without an LS beat, and its four antennas take four
    // cycles. The centre is always started in the cycle after it arrives, and the last two entries
    // of a segment are started from positions 1 and 0 in idle cycles, so a symbol's end never waits
    // for the next beat. An LS beat that arrives during such an early output moves the window under
    // it, so the output's position follows the move.
    reg [3:1] quarter_step;
    reg [1:0] position;

    wire busy = quarter_step[1] | quarter_step[2] | quarter_step[3];

    wire scheduled_1 = win_meta[1][10];
    wire scheduled_0 = win_meta[0][10];
    wire end_1       = win_meta[1][0];
    wire end_0       = win_meta[0][0];

    wire ready_1  = win_pending[1] & (~scheduled_1 | end_1 | end_0);
    wire ready_0  = win_pending[0] & (~scheduled_0 | end_0);
    wire select_2 = win_pending[2];
    wire select_1 = ~win_pending[2] & ready_1;
    wire select_0 = ~win_pending[2] & ~win_pending[1] & ready_0;
    wire start    = ~l_valid & ~busy & (select_2 | select_1 | select_0);

    wire [1:0] start_position = select_2 ? 2'd2 : (select_1 ? 2'd1 : 2'd0);
    wire [1:0] tap_position   = busy ? position : start_position;

    integer entry;
    always @(posedge clk) begin
        if (l_valid) begin
            win_data[0] <= l_ls;
            win_meta[0] <= in_meta;
            for (entry = 1; entry < 5; entry = entry + 1) begin
                win_data[entry] <= win_data[entry-1];
                win_meta[entry] <= win_meta[entry-1];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            quarter_step <= 3'd0;
            position     <= 2'd0;
            for (entry = 0; entry < 5; entry = entry + 1) begin
                win_pending[entry] <= 1'b0;
            end
        end else begin
            quarter_step <= {quarter_step[2:1], start};
            if (start) begin
                position <= start_position;
                win_pending[{1'b0, start_position}] <= 1'b0;
            end else if (l_valid && busy) begin
                position <= position + 2'd1;
            end
            if (l_valid) begin
                win_pending[0] <= 1'b1;
                for (entry = 1; entry < 5; entry = entry + 1) begin
                    win_pending[entry] <= win_pending[entry-1];
                end
            end
        end
    end

    // a centre entry must be started before the next beat moves it on, and the window moves at
    // most once under an output
    always @(posedge clk) begin
        if (!rst && l_valid)
            assert (!win_pending[2] && !(position == 2'd2 && (quarter_step[1] || quarter_step[2])));
    end

    // taps of the selected entry, one antenna a cycle
    function [31:0] antenna_of;
        input [127:0] word;
        input [3:1]   step;
        begin
            antenna_of = ({32{~|step}}  & word[31:0])  |
                         ({32{step[1]}} & word[63:32]) |
                         ({32{step[2]}} & word[95:64]) |
                         ({32{step[3]}} & word[127:96]);
        end
    endfunction

    wire [31:0] antenna_0 = antenna_of(win_data[0], quarter_step);
    wire [31:0] antenna_1 = antenna_of(win_data[1], quarter_step);
    wire [31:0] antenna_2 = antenna_of(win_data[2], quarter_step);
    wire [31:0] antenna_3 = antenna_of(win_data[3], quarter_step);
    wire [31:0] antenna_4 = antenna_of(win_data[4], quarter_step);

    reg [31:0]     tap_centre;
    reg [31:0]     tap_left1;
    reg [31:0]     tap_left2;
    reg [31:0]     tap_right1;
    reg [31:0]     tap_right2;
    reg [META-1:0] centre_meta;
    reg            start_before;
    reg            end_after;

    always @(*) begin
        case (tap_position)
            2'd2: begin
                tap_centre   = antenna_2;
                tap_left1    = antenna_3;
                tap_left2    = antenna_4;
                tap_right1   = antenna_1;
                tap_right2   = antenna_0;
                centre_meta  = win_meta[2];
                start_before = win_meta[3][1];
                end_after    = win_meta[1][0];
            end
            2'd1: begin
                tap_centre   = antenna_1;
                tap_left1    = antenna_2;
                tap_left2    = antenna_3;
                tap_right1   = antenna_0;
                tap_right2   = 32'd0;
                centre_meta  = win_meta[1];
                start_before = win_meta[2][1];
                end_after    = win_meta[0][0];
            end
            default: begin
                tap_centre   = antenna_0;
                tap_left1    = antenna_1;
                tap_left2    = antenna_2;
                tap_right1   = 32'd0;
                tap_right2   = 32'd0;
                centre_meta  = win_meta[0];
                start_before = win_meta[1][1];
                end_after    = 1'b1;
            end
        endcase
    end

    // taps outside the segment take the centre value, which adds their weight to c0
    wire start_centre = centre_meta[1];
    wire end_centre   = centre_meta[0];
    wire keep_left1   = ~start_centre;
    wire keep_left2   = ~start_centre & ~start_before;
    wire keep_right1  = ~end_centre;
    wire keep_right2  = ~end_centre & ~end_after;

    // tap stage
    reg [31:0]     x_centre;
    reg [31:0]     x_left1;
    reg [31:0]     x_left2;
    reg [31:0]     x_right1;
    reg [31:0]     x_right2;
    reg [1:0]      x_class;
    reg            x_start;
    reg            x_last;
    reg [META-1:0] x_meta;

    always @(posedge clk) begin
        if (rst) begin
            x_start <= 1'b0;
            x_last  <= 1'b0;
        end else begin
            x_start <= start;
            x_last  <= quarter_step[3];
        end
        x_centre <= tap_centre;
        x_left1  <= keep_left1  ? tap_left1  : tap_centre;
        x_left2  <= keep_left2  ? tap_left2  : tap_centre;
        x_right1 <= keep_right1 ? tap_right1 : tap_centre;
        x_right2 <= keep_right2 ? tap_right2 : tap_centre;
        x_class  <= centre_meta[3:2];
        if (start) begin
            x_meta <= centre_meta;
        end
    end

    reg [W-1:0]    t_total [0:1];
    reg [31:0]     t_ls;
    reg            t_last;
    reg [META-1:0] t_meta;

    // c0' h + c1 (left1 + right1) + c2 (left2 + right2) as six shifted rows, with c0 split in two
    function [2*W-1:0] compress;
        input [6*W-1:0] rows;
        reg [18*W-1:0] queue;
        reg [W-1:0] a;
        reg [W-1:0] b;
        reg [W-1:0] c;
        integer step;
        begin
            queue = {(18*W){1'b0}};
            queue[6*W-1:0] = rows;
            for (step = 0; step < 4; step = step + 1) begin
                a = queue[(3*step)*W +: W];
                b = queue[(3*step+1)*W +: W];
                c = queue[(3*step+2)*W +: W];
                queue[(6+2*step)*W +: W]   = a ^ b ^ c;
                queue[(6+2*step+1)*W +: W] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]), 1'b0};
            end
            compress = {queue[13*W +: W], queue[12*W +: W]};
        end
    endfunction

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : g_filter
            wire [15:0] centre = x_centre[16*part +: 16];
            wire [15:0] left1  = x_left1[16*part +: 16];
            wire [15:0] left2  = x_left2[16*part +: 16];
            wire [15:0] right1 = x_right1[16*part +: 16];
            wire [15:0] right2 = x_right2[16*part +: 16];

            wire [W-1:0] centre_wide = {{(W-16){centre[15]}}, centre};
            wire [W-1:0] left1_wide  = {{(W-16){left1[15]}}, left1};
            wire [W-1:0] right1_wide = {{(W-16){right1[15]}}, right1};
            wire [W-1:0] left2_wide  = {{(W-16){left2[15]}}, left2};
            wire [W-1:0] right2_wide = {{(W-16){right2[15]}}, right2};

            // class 0: 4 4 2, class 1: 4+2 4 1, class 2: 8 4 0, class 3: 8+4 2 0
            reg [W-1:0] centre_row;
            reg [W-1:0] extra_row;
            reg [W-1:0] left1_row;
            reg [W-1:0] right1_row;
            reg [W-1:0] left2_row;
            reg [W-1:0] right2_row;

            always @(*) begin
                centre_row = x_class[1] ? centre_wide << 3 : centre_wide << 2;
                left1_row  = (x_class == 2'd3) ? left1_wide << 1 : left1_wide << 2;
                right1_row = (x_class == 2'd3) ? right1_wide << 1 : right1_wide << 2;
                case (x_class)
                    2'd0: begin
                        extra_row  = {W{1'b0}};
                        left2_row  = left2_wide << 1;
                        right2_row = right2_wide << 1;
                    end
                    2'd1: begin
                        extra_row  = centre_wide << 1;
                        left2_row  = left2_wide;
                        right2_row = right2_wide;
                    end
                    2'd2: begin
                        extra_row  = {W{1'b0}};
                        left2_row  = {W{1'b0}};
                        right2_row = {W{1'b0}};
                    end
                    default: begin
                        extra_row  = centre_wide << 2;
                        left2_row  = {W{1'b0}};
                        right2_row = {W{1'b0}};
                    end
                endcase
            end

            wire [2*W-1:0] pair = compress({right2_row, left2_row, right1_row, left1_row, extra_row, centre_row});

            always @(posedge clk) begin
                t_total[part] <= pair[W-1:0] + pair[2*W-1:W];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            t_last <= 1'b0;
        end else begin
            t_last <= x_last;
        end
        t_ls <= x_centre;
        if (x_start) begin
            t_meta <= x_meta;
        end
    end

    // rounding and the estimate write, one antenna a cycle
    wire [15:0] rounded_i;
    wire [15:0] rounded_q;

    ceq_round #(
        .IN_W       (W),
        .SHIFT      (4),
        .OUT_W      (16),
        .SIGNED_OUT (1)
    ) u_round_i (
        .din  (t_total[0]),
        .dout (rounded_i)
    );

    ceq_round #(
        .IN_W       (W),
        .SHIFT      (4),
        .OUT_W      (16),
        .SIGNED_OUT (1)
    ) u_round_q (
        .din  (t_total[1]),
        .dout (rounded_q)
    );

    wire t_scheduled = t_meta[10];

    // both words shift by an antenna every cycle, so an output lines up in the cycle of dn_valid
    // and only then
    always @(posedge clk) begin
        if (rst) begin
            dn_valid  <= 1'b0;
            est_a_req <= 1'b0;
            est_b_req <= 1'b0;
        end else begin
            dn_valid  <= t_last;
            est_a_req <= t_last & ~t_meta[META-1];
            est_b_req <= t_last & t_meta[META-1];
        end
        dn_smoothed <= {t_scheduled ? {rounded_q, rounded_i} : 32'd0, dn_smoothed[127:32]};
        dn_ls       <= {t_ls, dn_ls[127:32]};
        if (t_last) begin
            {dn_symbol, dn_k, dn_prb, dn_last, dn_bank, dn_scheduled, dn_user, dn_class, dn_seg_start, dn_seg_end} <= t_meta;
        end
    end

    assign est_a_addr = {dn_bank, dn_k};
    assign est_b_addr = {dn_bank, dn_k};
    assign est_a_data = dn_smoothed;
    assign est_b_data = dn_smoothed;

endmodule
