module ceq_ctrl (
    input  wire        clk,
    input  wire        core_reset,

    output reg         reset_front,
    output reg         reset_est,
    output reg         reset_inv,
    output reg         reset_wgt,
    output reg         reset_eq,
    output reg         reset_user,

    output reg         gate_enable_est,
    output reg         gate_enable_inv,
    output reg         gate_enable_wgt,
    output reg         gate_enable_eq,
    input  wire        est_busy,
    input  wire        inv_busy,
    input  wire        wgt_busy,
    input  wire        eq_busy,

    input  wire        slot_request,
    output reg         slot_start_ingress,
    output reg         slot_start_seqgen,
    output reg  [10:0] slot_prbs,
    output reg  [6:0]  slot_users,

    input  wire        chunk_start,
    input  wire        chunk_bank,
    input  wire [3:0]  chunk_prbs,
    input  wire [4:0]  chunk_index,
    input  wire        chunk_last,
    input  wire        user_release,
    input  wire        cov_prb_done,
    input  wire        cov_chunk_done,
    input  wire        inv_prb_done,
    input  wire        inv_chunk_done,
    input  wire        dop_done,
    input  wire        wgt_done,
    input  wire        eq_chunk_done,
    output reg  [1:0]  bank_free,
    output wire [7:0]  cov_count,
    output wire [7:0]  inv_count,
    output reg  [1:0]  dop_ready,
    output reg  [1:0]  x_ready,
    output reg  [1:0]  eq_bank_free,
    output wire [7:0]  desc_prbs,
    output wire [9:0]  desc_chunk,

    output reg  [23:0] load_lambda,
    input  wire        err_tlast,
    input  wire        err_tuser,
    input  wire        err_orphan,

    input  wire        core_req,
    input  wire        core_write,
    input  wire [9:0]  core_addr,
    input  wire [31:0] core_wdata,
    output reg         core_ack,
    output reg  [31:0] core_rdata,
    output reg         core_error,

    output reg         user_req,
    output reg         user_we,
    output reg  [6:0]  user_addr,
    output reg  [63:0] user_wdata,
    input  wire        user_gnt,
    input  wire        user_rvalid,
    input  wire [63:0] user_rdata
);

    localparam [10:0] MAX_PRBS  = 11'd1092;
    localparam [6:0]  MAX_USERS = 7'd64;

    // reset tree, two levels
    // keep attributes stop synthesis from merging the leaves back into one flop
    reg reset_level1;

    (* keep *)
    always @(posedge clk) begin
        reset_level1 <= core_reset;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_front <= reset_level1;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_est <= reset_level1;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_inv <= reset_level1;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_wgt <= reset_level1;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_eq <= reset_level1;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_user <= reset_level1;
    end

    // gates stay open until the tree and the gate latch have passed the release
    reg [2:0] reset_hold_count;

    always @(posedge clk) begin
        if (core_reset) begin
            reset_hold_count <= 3'd4;
        end else if (reset_hold_count != 3'd0) begin
            reset_hold_count <= reset_hold_count - 3'd1;
        end
    end

    wire reset_hold = core_reset | (reset_hold_count != 3'd0);

    // slot arming
    reg        slot_pending;
    reg [10:0] pending_prbs;
    reg [6:0]  pending_users;
    reg [1:0]  slots_in_flight;
    reg        start_lock;
    reg        user_busy;

    wire slot_active = (slots_in_flight != 2'd0);
    wire launch      = slot_request & slot_pending & ~start_lock;
    wire user_free   = ~slot_pending & ~user_busy;

    // root clock-gate enables
    always @(posedge clk) begin
        gate_enable_est <= reset_hold | slot_pending | slot_active | est_busy;
        gate_enable_inv <= reset_hold | slot_pending | slot_active | inv_busy;
        gate_enable_wgt <= reset_hold | slot_pending | slot_active | wgt_busy;
        gate_enable_eq  <= reset_hold | slot_pending | slot_active | eq_busy;
    end

    // slot-start tree, three levels
    reg start_level1;
    reg start_level2;

    (* keep *)
    always @(posedge clk) begin
        if (core_reset) begin
            start_level1 <= 1'b0;
        end else begin
            start_level1 <= launch;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (core_reset) begin
            start_level2 <= 1'b0;
        end else begin
            start_level2 <= start_level1;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (core_reset) begin
            slot_start_ingress <= 1'b0;
        end else begin
            slot_start_ingress <= start_level2;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (core_reset) begin
            slot_start_seqgen <= 1'b0;
        end else begin
            slot_start_seqgen <= start_level2;
        end
    end

    // a new start waits until the ingress has taken the previous one
    always @(posedge clk) begin
        if (core_reset) begin
            start_lock <= 1'b0;
        end else if (launch) begin
            start_lock <= 1'b1;
        end else if (!slot_request && !start_level1 && !start_level2) begin
            start_lock <= 1'b0;
        end
    end

    // chunk descriptors and bank bits of each unit
    reg        cov_bank;
    reg        inv_bank;
    reg        dop_bank;
    reg        wgt_bank;
    reg        eq_bank;
    reg [1:0]  desc_last;
    reg [3:0]  desc_prbs_bank [0:1];
    reg [4:0]  desc_chunk_bank [0:1];
    reg [3:0]  cov_count_bank [0:1];
    reg [3:0]  inv_count_bank [0:1];
    reg [15:0] chunks_done;
    reg [15:0] slots_done;

    wire slot_end = eq_chunk_done & desc_last[eq_bank];

    assign desc_prbs  = {desc_prbs_bank[1], desc_prbs_bank[0]};
    assign desc_chunk = {desc_chunk_bank[1], desc_chunk_bank[0]};
    assign cov_count  = {cov_count_bank[1], cov_count_bank[0]};
    assign inv_count  = {inv_count_bank[1], inv_count_bank[0]};

    integer bank;

    always @(posedge clk) begin
        if (core_reset) begin
            cov_bank     <= 1'b0;
            inv_bank     <= 1'b0;
            dop_bank     <= 1'b0;
            wgt_bank     <= 1'b0;
            eq_bank      <= 1'b0;
            bank_free    <= 2'b11;
            dop_ready    <= 2'b00;
            x_ready      <= 2'b00;
            eq_bank_free <= 2'b11;
            desc_last    <= 2'b00;
            chunks_done  <= 16'd0;
            slots_done   <= 16'd0;
            for (bank = 0; bank < 2; bank = bank + 1) begin
                desc_prbs_bank[bank]  <= 4'd0;
                desc_chunk_bank[bank] <= 5'd0;
                cov_count_bank[bank]  <= 4'd0;
                inv_count_bank[bank]  <= 4'd0;
            end
        end else begin
            // chunk entering the ingress bank
            if (chunk_start) begin
                bank_free[chunk_bank]       <= 1'b0;
                desc_prbs_bank[chunk_bank]  <= chunk_prbs;
                desc_chunk_bank[chunk_bank] <= chunk_index;
                desc_last[chunk_bank]       <= chunk_last;
            end

            // covariance unit
            if (cov_prb_done) begin
                cov_count_bank[cov_bank] <= cov_count_bank[cov_bank] + 4'd1;
            end
            if (cov_chunk_done) begin
                cov_bank <= ~cov_bank;
            end

            // inversion engine, which consumes the covariance count
            if (inv_prb_done) begin
                inv_count_bank[inv_bank] <= inv_count_bank[inv_bank] + 4'd1;
            end
            if (inv_chunk_done) begin
                inv_bank                 <= ~inv_bank;
                cov_count_bank[inv_bank] <= 4'd0;
            end

            // doppler unit
            if (dop_done) begin
                dop_bank            <= ~dop_bank;
                dop_ready[dop_bank] <= 1'b1;
            end

            // weight engine, which consumes the inverse count and the phasors
            if (wgt_done) begin
                wgt_bank                 <= ~wgt_bank;
                inv_count_bank[wgt_bank] <= 4'd0;
                dop_ready[wgt_bank]      <= 1'b0;
                x_ready[wgt_bank]        <= 1'b1;
                eq_bank_free[wgt_bank]   <= 1'b0;
            end

            // equalizer releases the bank
            if (eq_chunk_done) begin
                eq_bank               <= ~eq_bank;
                x_ready[eq_bank]      <= 1'b0;
                eq_bank_free[eq_bank] <= 1'b1;
                bank_free[eq_bank]    <= 1'b1;
                chunks_done           <= chunks_done + 16'd1;
            end
            if (slot_end) begin
                slots_done <= slots_done + 16'd1;
            end
        end
    end

    // host access decode
    localparam [1:0] HOST_IDLE   = 2'd0;
    localparam [1:0] HOST_USER   = 2'd1;
    localparam [1:0] HOST_READ   = 2'd2;
    localparam [1:0] HOST_ANSWER = 2'd3;

    localparam [9:0] ADDR_SLOT   = 10'h004;
    localparam [9:0] ADDR_STATUS = 10'h005;
    localparam [9:0] ADDR_ERR    = 10'h006;
    localparam [9:0] ADDR_LOAD   = 10'h007;
    localparam [9:0] ADDR_CHUNKS = 10'h008;
    localparam [9:0] ADDR_SLOTS  = 10'h009;

    reg [1:0]  host_state;
    reg        user_high_half;
    reg [31:0] staging;
    reg [2:0]  error_flags;
    reg        core_idle;

    wire        host_new   = core_req & ~core_ack & (host_state == HOST_IDLE);
    wire        user_space = (core_addr[9:8] == 2'b10);
    wire [10:0] slot_prbs_field  = core_wdata[10:0];
    wire [6:0]  slot_users_field = core_wdata[22:16];
    wire        slot_refused = slot_pending | (slot_prbs_field == 11'd0) |
                               (slot_prbs_field > MAX_PRBS) | (slot_users_field > MAX_USERS);
    wire        slot_write   = host_new & core_write & ~user_space & (core_addr == ADDR_SLOT);
    wire        slot_arm     = slot_write & ~slot_refused;
    wire        error_clear  = host_new & core_write & ~user_space & (core_addr == ADDR_ERR);

    reg [31:0] register_rdata;

    always @(*) begin
        case (core_addr)
            ADDR_STATUS: register_rdata = {28'd0, core_idle, slot_pending, slot_active, user_free};
            ADDR_ERR:    register_rdata = {29'd0, error_flags};
            ADDR_LOAD:   register_rdata = {8'd0, load_lambda};
            ADDR_CHUNKS: register_rdata = {16'd0, chunks_done};
            ADDR_SLOTS:  register_rdata = {16'd0, slots_done};
            default:     register_rdata = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (core_reset) begin
            host_state     <= HOST_IDLE;
            core_ack       <= 1'b0;
            core_rdata     <= 32'd0;
            core_error     <= 1'b0;
            user_req       <= 1'b0;
            user_we        <= 1'b0;
            user_addr      <= 7'd0;
            user_high_half <= 1'b0;
            staging        <= 32'd0;
            load_lambda    <= 24'h000100;
        end else begin
            case (host_state)
                HOST_IDLE: begin
                    if (host_new) begin
                        if (user_space) begin
                            if (!user_free) begin
                                host_state <= HOST_ANSWER;
                                core_ack   <= 1'b1;
                                core_error <= 1'b1;
                                core_rdata <= 32'd0;
                            end else if (core_write && !core_addr[0]) begin
                                host_state <= HOST_ANSWER;
                                core_ack   <= 1'b1;
                                core_error <= 1'b0;
                                staging    <= core_wdata;
                            end else begin
                                host_state     <= HOST_USER;
                                user_req       <= 1'b1;
                                user_we        <= core_write;
                                user_addr      <= core_addr[7:1];
                                user_wdata     <= {core_wdata, staging};
                                user_high_half <= core_addr[0];
                            end
                        end else begin
                            host_state <= HOST_ANSWER;
                            core_ack   <= 1'b1;
                            core_error <= slot_write & slot_refused;
                            core_rdata <= core_write ? 32'd0 : register_rdata;
                            if (core_write && core_addr == ADDR_LOAD) begin
                                load_lambda <= core_wdata[23:0];
                            end
                        end
                    end
                end

                HOST_USER: begin
                    if (user_gnt) begin
                        user_req <= 1'b0;
                        if (user_we) begin
                            host_state <= HOST_ANSWER;
                            core_ack   <= 1'b1;
                            core_error <= 1'b0;
                        end else begin
                            host_state <= HOST_READ;
                        end
                    end
                end

                HOST_READ: begin
                    if (user_rvalid) begin
                        host_state <= HOST_ANSWER;
                        core_ack   <= 1'b1;
                        core_error <= 1'b0;
                        core_rdata <= user_high_half ? user_rdata[63:32] : user_rdata[31:0];
                    end
                end

                HOST_ANSWER: begin
                    if (!core_req) begin
                        host_state <= HOST_IDLE;
                        core_ack   <= 1'b0;
                    end
                end

                default: begin
                    host_state <= HOST_IDLE;
                end
            endcase
        end
    end

    // slot state
    always @(posedge clk) begin
        if (core_reset) begin
            slot_pending    <= 1'b0;
            pending_prbs    <= 11'd0;
            pending_users   <= 7'd0;
            slots_in_flight <= 2'd0;
            user_busy       <= 1'b0;
            slot_prbs       <= 11'd0;
            slot_users      <= 7'd0;
            core_idle       <= 1'b1;
        end else begin
            if (launch) begin
                slot_pending <= 1'b0;
                slot_prbs    <= pending_prbs;
                slot_users   <= pending_users;
            end else if (slot_arm) begin
                slot_pending  <= 1'b1;
                pending_prbs  <= slot_prbs_field;
                pending_users <= slot_users_field;
            end

            if (launch && !slot_end) begin
                slots_in_flight <= slots_in_flight + 2'd1;
            end else if (slot_end && !launch) begin
                slots_in_flight <= slots_in_flight - 2'd1;
            end

            if (launch) begin
                user_busy <= 1'b1;
            end else if (user_release) begin
                user_busy <= 1'b0;
            end

            core_idle <= ~slot_active & ~slot_pending & ~est_busy & ~inv_busy & ~wgt_busy & ~eq_busy;
        end
    end

    // sticky framing errors, set wins over clear
    always @(posedge clk) begin
        if (core_reset) begin
            error_flags <= 3'b000;
        end else begin
            error_flags <= (error_flags & ~({3{error_clear}} & core_wdata[2:0])) |
                           {err_orphan, err_tuser, err_tlast};
        end
    end

endmodule
