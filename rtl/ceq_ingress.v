module ceq_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,

    input  wire [127:0] s_axis_re_tdata,
    input  wire         s_axis_re_tvalid,
    input  wire         s_axis_re_tlast,
    input  wire         s_axis_re_tuser,
    output wire         s_axis_re_tready,

    output reg          slot_request,
    input  wire         slot_start,
    input  wire [10:0]  slot_prbs,

    input  wire [1:0]   bank_free,
    input  wire [1:0]   wgt_ready,

    output wire         chunk_start,
    output wire         chunk_bank,
    output wire [3:0]   chunk_prbs,
    output wire [6:0]   chunk_index,
    output wire         chunk_first,
    output wire         chunk_last,
    output wire         user_release,

    output wire         d_valid,
    input  wire         d_ready,
    output wire [127:0] d_data,
    output wire         d_symbol,
    output wire [6:0]   d_k,
    output wire [3:0]   d_prb,
    output wire [3:0]   d_sub,
    output wire [10:0]  d_slot_prb,
    output wire         d_first,
    output wire         d_last,
    output wire         d_bank,
    output wire         d_slot_last,

    output wire         x_valid,
    input  wire         x_ready,
    output wire [127:0] x_data,
    output wire [3:0]   x_symbol,
    output wire [6:0]   x_k,
    output wire         x_last,
    output wire         x_chunk_last,
    output wire         x_bank,
    output wire [6:0]   x_chunk,
    output wire         x_slot_last,

    output wire         err_tlast,
    output wire         err_tuser,
    output wire         err_orphan,
    output wire         busy
);

    localparam HEAD_IDLE  = 2'd0;
    localparam HEAD_SETUP = 2'd1;
    localparam HEAD_UNIT  = 2'd2;

    // slot framing at the port
    // tready is a flop and the registered core reset, with no path from an input. While no slot
    // runs at the port, tready rises only for a started slot or for a waiting beat without tuser,
    // so a slot's first beat is held at the port until its slot has started.
    reg        tready_reg;
    reg        port_idle;
    reg [17:0] port_left;
    reg [17:0] slot_beats;
    reg        slot_go;

    wire accept      = s_axis_re_tvalid & tready_reg & ~port_rst;
    wire first_beat  = port_idle & s_axis_re_tuser & slot_go;
    wire last_beat   = (port_left == 18'd1);
    wire idle_next   = port_idle ? ~(accept & first_beat) : (accept & last_beat);
    wire go_next     = slot_start | (slot_go & ~(accept & first_beat));
    wire orphan_wait = s_axis_re_tvalid & ~s_axis_re_tuser & ~accept;

    assign s_axis_re_tready = tready_reg & ~port_rst;

    always @(posedge clk) begin
        slot_beats <= {slot_prbs, 7'd0} + {2'd0, slot_prbs, 5'd0} + {4'd0, slot_prbs, 3'd0};
    end

    always @(posedge clk) begin
        if (rst) begin
            port_idle    <= 1'b1;
            port_left    <= 18'd0;
            slot_go      <= 1'b0;
            slot_request <= 1'b0;
        end else begin
            slot_go <= go_next;

            if (slot_start) begin
                slot_request <= 1'b0;
            end else if (port_idle && !slot_go && s_axis_re_tvalid && s_axis_re_tuser && !port_rst) begin
                slot_request <= 1'b1;
            end

            port_idle <= idle_next;
            if (accept) begin
                if (port_idle) begin
                    if (first_beat) begin
                        port_left <= slot_beats - 18'd1;
                    end
                end else begin
                    port_left <= port_left - 18'd1;
                end
            end
        end
    end

    // input column and skid entry
    reg [127:0] in_col_data;
    reg         in_col_last;
    reg         in_col_user;
    reg         in_col_first;
    reg         in_col_orphan;
    reg         in_col_valid;

    reg [127:0] skid_data;
    reg         skid_last;
    reg         skid_user;
    reg         skid_first;
    reg         skid_orphan;
    reg         skid_valid;

    wire         pop;
    wire         head_valid  = skid_valid | in_col_valid;
    wire [127:0] head_data   = skid_valid ? skid_data   : in_col_data;
    wire         head_last   = skid_valid ? skid_last   : in_col_last;
    wire         head_user   = skid_valid ? skid_user   : in_col_user;
    wire         head_first  = skid_valid ? skid_first  : in_col_first;
    wire         head_orphan = skid_valid ? skid_orphan : in_col_orphan;

    wire in_col_taken = pop & ~skid_valid;
    wire skid_taken   = pop & skid_valid;
    wire in_col_kept  = in_col_valid & ~in_col_taken;
    wire skid_next    = (accept & in_col_kept) | (skid_valid & ~skid_taken);
    wire in_col_next  = accept | in_col_kept;

    always @(posedge clk) begin
        if (accept) begin
            in_col_data   <= s_axis_re_tdata;
            in_col_last   <= s_axis_re_tlast;
            in_col_user   <= s_axis_re_tuser;
            in_col_first  <= first_beat;
            in_col_orphan <= port_idle & ~first_beat;
        end
        if (accept && in_col_kept) begin
            skid_data   <= in_col_data;
            skid_last   <= in_col_last;
            skid_user   <= in_col_user;
            skid_first  <= in_col_first;
            skid_orphan <= in_col_orphan;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            in_col_valid <= 1'b0;
            skid_valid   <= 1'b0;
            tready_reg   <= 1'b0;
        end else begin
            in_col_valid <= in_col_next;
            skid_valid   <= skid_next;
            tready_reg   <= ~(in_col_next & skid_next) & (~idle_next | go_next | orphan_wait);
        end
    end

    // unit sequencing at the head
    reg [1:0]  head_state;
    reg        setup_first;
    reg [10:0] d_left;
    reg [10:0] x_left;
    reg [6:0]  d_chunk_next;
    reg [6:0]  x_chunk_next;
    reg [10:0] d_base_next;
    reg        d_bank_next;
    reg        x_bank_next;

    reg        unit_d;
    reg [3:0]  unit_prbs;
    reg [6:0]  unit_last_k;
    reg [6:0]  unit_chunk;
    reg        unit_slot_last;
    reg        unit_bank;
    reg [10:0] unit_base;

    reg [3:0]  symbol;
    reg [6:0]  k;
    reg [3:0]  prb;
    reg [3:0]  sub;
    reg [10:0] slot_prb;

    wire chunk_edge  = unit_d & (symbol == 4'd0) & (k == 7'd0);
    wire at_last_k   = (k == unit_last_k);
    wire unit_done   = at_last_k & (unit_d ? (symbol == 4'd1) : (symbol == 4'd11));
    wire in_unit     = (head_state == HEAD_UNIT);

    // DMRS beats leave at most every fourth cycle, the pace of the estimation units
    reg [1:0] d_spacing;

    assign d_valid = in_unit & unit_d & head_valid & (d_spacing == 2'd0) & (~chunk_edge | bank_free[unit_bank]);
    assign x_valid = in_unit & ~unit_d & head_valid & wgt_ready[unit_bank];

    wire issue   = (d_valid & d_ready) | (x_valid & x_ready);
    wire discard = (head_state == HEAD_IDLE) & head_valid & head_orphan;
    assign pop   = issue | discard;

    always @(posedge clk) begin
        if (rst) begin
            d_spacing <= 2'd0;
        end else if (d_valid && d_ready) begin
            d_spacing <= 2'd3;
        end else if (d_spacing != 2'd0) begin
            d_spacing <= d_spacing - 2'd1;
        end
    end

    // next unit: D(0) first, then D(c) and X(c-1) in turn, then the last X
    wire d_next   = (d_left != 11'd0) & (setup_first | ~unit_d | (unit_chunk == 7'd0));
    wire x_next   = (x_left != 11'd0);
    wire d_small  = (d_left <= 11'd10);
    wire x_small  = (x_left <= 11'd10);
    wire [3:0] next_prbs = d_next ? (d_small ? d_left[3:0] : 4'd10) : (x_small ? x_left[3:0] : 4'd10);

    reg [6:0] next_last_k;
    always @(*) begin
        case (next_prbs)
            4'd1:    next_last_k = 7'd11;
            4'd2:    next_last_k = 7'd23;
            4'd3:    next_last_k = 7'd35;
            4'd4:    next_last_k = 7'd47;
            4'd5:    next_last_k = 7'd59;
            4'd6:    next_last_k = 7'd71;
            4'd7:    next_last_k = 7'd83;
            4'd8:    next_last_k = 7'd95;
            4'd9:    next_last_k = 7'd107;
            default: next_last_k = 7'd119;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            head_state   <= HEAD_IDLE;
            setup_first  <= 1'b0;
            d_left       <= 11'd0;
            x_left       <= 11'd0;
            d_chunk_next <= 7'd0;
            x_chunk_next <= 7'd0;
            d_base_next  <= 11'd0;
            d_bank_next  <= 1'b0;
            x_bank_next  <= 1'b0;
            unit_d       <= 1'b0;
            unit_prbs    <= 4'd0;
            unit_last_k  <= 7'd0;
            unit_chunk   <= 7'd0;
            unit_slot_last <= 1'b0;
            unit_bank    <= 1'b0;
            unit_base    <= 11'd0;
            symbol       <= 4'd0;
            k            <= 7'd0;
            prb          <= 4'd0;
            sub          <= 4'd0;
            slot_prb     <= 11'd0;
        end else begin
            case (head_state)
                HEAD_IDLE: begin
                    if (head_valid && head_first) begin
                        head_state   <= HEAD_SETUP;
                        setup_first  <= 1'b1;
                        d_left       <= slot_prbs;
                        x_left       <= slot_prbs;
                        d_chunk_next <= 7'd0;
                        x_chunk_next <= 7'd0;
                        d_base_next  <= 11'd0;
                    end
                end

                HEAD_SETUP: begin
                    setup_first <= 1'b0;
                    symbol      <= 4'd0;
                    k           <= 7'd0;
                    prb         <= 4'd0;
                    sub         <= 4'd0;
                    unit_prbs   <= next_prbs;
                    unit_last_k <= next_last_k;
                    if (d_next) begin
                        head_state     <= HEAD_UNIT;
                        unit_d         <= 1'b1;
                        unit_chunk     <= d_chunk_next;
                        unit_slot_last <= d_small;
                        unit_bank      <= d_bank_next;
                        unit_base      <= d_base_next;
                        slot_prb       <= d_base_next;
                        d_left         <= d_small ? 11'd0 : d_left - 11'd10;
                        d_chunk_next   <= d_chunk_next + 7'd1;
                        d_base_next    <= d_base_next + 11'd10;
                    end else if (x_next) begin
                        head_state     <= HEAD_UNIT;
                        unit_d         <= 1'b0;
                        unit_chunk     <= x_chunk_next;
                        unit_slot_last <= x_small;
                        unit_bank      <= x_bank_next;
                        x_left         <= x_small ? 11'd0 : x_left - 11'd10;
                        x_chunk_next   <= x_chunk_next + 7'd1;
                    end else begin
                        head_state <= HEAD_IDLE;
                    end
                end

                default: begin
                    if (issue) begin
                        if (at_last_k) begin
                            k        <= 7'd0;
                            prb      <= 4'd0;
                            sub      <= 4'd0;
                            slot_prb <= unit_base;
                            symbol   <= symbol + 4'd1;
                        end else begin
                            k <= k + 7'd1;
                            if (sub == 4'd11) begin
                                sub      <= 4'd0;
                                prb      <= prb + 4'd1;
                                slot_prb <= slot_prb + 11'd1;
                            end else begin
                                sub <= sub + 4'd1;
                            end
                        end
                        if (unit_done) begin
                            head_state <= HEAD_SETUP;
                            if (unit_d) begin
                                d_bank_next <= ~d_bank_next;
                            end else begin
                                x_bank_next <= ~x_bank_next;
                            end
                        end
                    end
                end
            endcase
        end
    end

    // outputs
    assign d_data      = head_data;
    assign d_symbol    = symbol[0];
    assign d_k         = k;
    assign d_prb       = prb;
    assign d_sub       = sub;
    assign d_slot_prb  = slot_prb;
    assign d_first     = chunk_edge;
    assign d_last      = at_last_k;
    assign d_bank      = unit_bank;
    assign d_slot_last = unit_slot_last;

    assign x_data       = head_data;
    assign x_symbol     = symbol;
    assign x_k          = k;
    assign x_last       = at_last_k;
    assign x_chunk_last = unit_done;
    assign x_bank       = unit_bank;
    assign x_chunk      = unit_chunk;
    assign x_slot_last  = unit_slot_last;

    assign chunk_start  = d_valid & d_ready & chunk_edge;
    assign chunk_bank   = unit_bank;
    assign chunk_prbs   = unit_prbs;
    assign chunk_index  = unit_chunk;
    assign chunk_first  = (unit_chunk == 7'd0);
    assign chunk_last   = unit_slot_last;
    assign user_release = d_valid & d_ready & unit_done & unit_slot_last;

    assign err_tlast  = issue & (head_last != at_last_k);
    assign err_tuser  = issue & head_user & ~head_first;
    assign err_orphan = discard;
    assign busy       = (head_state != HEAD_IDLE) | ~port_idle | head_valid;

endmodule
