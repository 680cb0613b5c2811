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
    // An entry is started only in a cycle without an LS beat, so the window holds still for both halves.
    // The centre is always started in the cycle after it arrives, and the last two entries of a segment
    // are started from positions 1 and 0 in idle cycles, so a symbol's end never waits for the next beat.
    reg       second;
    reg [1:0] position;

    wire scheduled_1 = win_meta[1][10];
    wire scheduled_0 = win_meta[0][10];
    wire end_1       = win_meta[1][0];
    wire end_0       = win_meta[0][0];

    wire ready_1  = win_pending[1] & (~scheduled_1 | end_1 | end_0);
    wire ready_0  = win_pending[0] & (~scheduled_0 | end_0);
    wire select_2 = win_pending[2];
    wire select_1 = ~win_pending[2] & ready_1;
    wire select_0 = ~win_pending[2] & ~win_pending[1] & ready_0;
    wire start    = ~l_valid & ~second & (select_2 | select_1 | select_0);

    wire [1:0] start_position = select_2 ? 2'd2 : (select_1 ? 2'd1 : 2'd0);
    wire [1:0] tap_position   = second ? position : start_position;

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
            second   <= 1'b0;
            position <= 2'd0;
            for (entry = 0; entry < 5; entry = entry + 1) begin
                win_pending[entry] <= 1'b0;
            end
        end else begin
            second <= start;
            if (start) begin
                position <= start_position;
                win_pending[{1'b0, start_position}] <= 1'b0;
            end
            if (l_valid) begin
                win_pending[0] <= 1'b1;
                for (entry = 1; entry < 5; entry = entry + 1) begin
                    win_pending[entry] <= win_pending[entry-1];
                end
            end
        end
    end

    // taps of the selected entry, antennas 0 and 1 first
    reg [63:0]     tap_centre;
    reg [63:0]     tap_left1;
    reg [63:0]     tap_left2;
    reg [63:0]     tap_right1;
    reg [63:0]     tap_right2;
    reg [META-1:0] centre_meta;
    reg            start_before;
    reg            end_after;

    always @(*) begin
        case (tap_position)
            2'd2: begin
                tap_centre   = second ? win_data[2][127:64] : win_data[2][63:0];
                tap_left1    = second ? win_data[3][127:64] : win_data[3][63:0];
                tap_left2    = second ? win_data[4][127:64] : win_data[4][63:0];
                tap_right1   = second ? win_data[1][127:64] : win_data[1][63:0];
                tap_right2   = second ? win_data[0][127:64] : win_data[0][63:0];
                centre_meta  = win_meta[2];
                start_before = win_meta[3][1];
                end_after    = win_meta[1][0];
            end
            2'd1: begin
                tap_centre   = second ? win_data[1][127:64] : win_data[1][63:0];
                tap_left1    = second ? win_data[2][127:64] : win_data[2][63:0];
                tap_left2    = second ? win_data[3][127:64] : win_data[3][63:0];
                tap_right1   = second ? win_data[0][127:64] : win_data[0][63:0];
                tap_right2   = 64'd0;
                centre_meta  = win_meta[1];
                start_before = win_meta[2][1];
                end_after    = win_meta[0][0];
            end
            default: begin
                tap_centre   = second ? win_data[0][127:64] : win_data[0][63:0];
                tap_left1    = second ? win_data[1][127:64] : win_data[1][63:0];
                tap_left2    = second ? win_data[2][127:64] : win_data[2][63:0];
                tap_right1   = 64'd0;
                tap_right2   = 64'd0;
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
    wire [1:0] window_class = centre_meta[3:2];

    reg [W-1:0]    t_total [0:3];
    reg [63:0]     t_ls;
    reg            t_second;
    reg            t_valid;
    reg [META-1:0] t_meta;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_filter
            wire [15:0] centre = tap_centre[16*part +: 16];
            wire [15:0] left1  = keep_left1  ? tap_left1[16*part +: 16]  : centre;
            wire [15:0] left2  = keep_left2  ? tap_left2[16*part +: 16]  : centre;
            wire [15:0] right1 = keep_right1 ? tap_right1[16*part +: 16] : centre;
            wire [15:0] right2 = keep_right2 ? tap_right2[16*part +: 16] : centre;

            // 16 h + c1 (near - 2 h) + c2 (far - 2 h), c1 and c2 as shifts
            wire [17:0] near = {{2{left1[15]}}, left1} + {{2{right1[15]}}, right1} - {centre[15], centre, 1'b0};
            wire [17:0] far  = {{2{left2[15]}}, left2} + {{2{right2[15]}}, right2} - {centre[15], centre, 1'b0};
            wire [W-1:0] near_term = window_class == 2'd3 ? {{(W-19){near[17]}}, near, 1'b0} : {{(W-20){near[17]}}, near, 2'b0};
            reg  [W-1:0] far_term;

            always @(*) begin
                case (window_class)
                    2'd0:    far_term = {{(W-19){far[17]}}, far, 1'b0};
                    2'd1:    far_term = {{(W-18){far[17]}}, far};
                    default: far_term = {W{1'b0}};
                endcase
            end

            always @(posedge clk) begin
                t_total[part] <= {{(W-20){centre[15]}}, centre, 4'd0} + near_term + far_term;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            t_valid <= 1'b0;
        end else begin
            t_valid <= second;
        end
        t_second <= second;
        t_ls     <= tap_centre;
        if (start) begin
            t_meta <= centre_meta;
        end
    end

    // rounding and the estimate write, one half a cycle
    wire [63:0] rounded;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_round
            ceq_round #(
                .IN_W       (W),
                .SHIFT      (4),
                .OUT_W      (16),
                .SIGNED_OUT (1)
            ) u_round (
                .din  (t_total[part]),
                .dout (rounded[16*part +: 16])
            );
        end
    endgenerate

    wire t_scheduled = t_meta[10];

    always @(posedge clk) begin
        if (rst) begin
            dn_valid  <= 1'b0;
            est_a_req <= 1'b0;
            est_b_req <= 1'b0;
        end else begin
            dn_valid  <= t_valid;
            est_a_req <= t_valid & ~t_meta[META-1];
            est_b_req <= t_valid & t_meta[META-1];
        end
        if (t_second) begin
            dn_smoothed[127:64] <= t_scheduled ? rounded : 64'd0;
            dn_ls[127:64]       <= t_ls;
            {dn_symbol, dn_k, dn_prb, dn_last, dn_bank, dn_scheduled, dn_user, dn_class, dn_seg_start, dn_seg_end} <= t_meta;
        end else begin
            dn_smoothed[63:0] <= t_scheduled ? rounded : 64'd0;
            dn_ls[63:0]       <= t_ls;
        end
    end

    assign est_a_addr = {dn_bank, dn_k};
    assign est_b_addr = {dn_bank, dn_k};
    assign est_a_data = dn_smoothed;
    assign est_b_data = dn_smoothed;

endmodule
