`timescale 1ns/1ps

module ceq_tb;

    localparam int RESP_OKAY = 0;
    localparam int RESP_SLVERR = 2;
    localparam int RESP_ABORTED = -1;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_AXSTAT = 12'h004;
    localparam logic [11:0] ADDR_SLOT = 12'h010;
    localparam logic [11:0] ADDR_STATUS = 12'h014;
    localparam logic [11:0] ADDR_ERR = 12'h018;
    localparam logic [11:0] ADDR_LOAD = 12'h01C;
    localparam logic [11:0] ADDR_CHUNKS = 12'h020;
    localparam logic [11:0] ADDR_SLOTS = 12'h024;
    localparam logic [11:0] ADDR_USER = 12'h800;

    localparam logic [31:0] ID_VALUE = 32'h4345_5101;
    localparam logic [31:0] LOAD_RESET = 32'h0000_0100;
    localparam logic [3:0] STATUS_IDLE = 4'b1001;

    localparam int CORE_RESET_CYCLES = 32;
    localparam int AXIL_RESET_CYCLES = 16;
    localparam int STREAM_RESET_EDGE = 3;
    localparam int SLAVE_RESET_EDGE = 3;
    localparam int CORE_SPACE_RESET_EDGE = 4;
    localparam int WAITING_ACCESS_CYCLES = 5;
    localparam int REAL_TIME_CYCLES = 5064;
    localparam int PACED_FROM_UNIT = 13;
    localparam int STEADY_FIRST_CHUNK = 2;
    localparam int STEADY_MIN_INTERVALS = 8;
    localparam int LONG_STALL_CYCLES = 10000;
    localparam int FINAL_WRITE_SLOT = 1;
    localparam int ARM_TO_STREAM = 64;
    // cycles by which the withheld beat leads the first output beat of X(N-1), measured on the RTL,
    // that put its weight read in the first cycle of the final weight write request
    localparam int FINAL_WRITE_LEAD = 23;
    localparam int AXIL_TIMEOUT = 4000;
    localparam int PROGRESS_TIMEOUT = 30000;
    localparam int MAX_ERRORS = 20;
    localparam int MAX_BEAT_ERRORS = 8;

    // clocks and resets

    real period_ns = 0.90422;
    logic clk = 1'b0;
    logic s_axil_aclk = 1'b0;
    logic rst_n = 1'b1;
    logic s_axil_aresetn = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            s_axil_aclk = ~s_axil_aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // design under test

    logic [127:0] s_axis_re_tdata = '0;
    logic s_axis_re_tvalid = 1'b0;
    logic s_axis_re_tlast = 1'b0;
    logic s_axis_re_tuser = 1'b0;
    logic s_axis_re_tready;
    logic [63:0] m_axis_eq_tdata;
    logic m_axis_eq_tvalid;
    logic m_axis_eq_tlast;
    logic m_axis_eq_tready = 1'b0;
    logic [11:0] s_axil_awaddr = '0;
    logic s_axil_awvalid = 1'b0;
    logic s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0] s_axil_wstrb = '0;
    logic s_axil_wvalid = 1'b0;
    logic s_axil_wready;
    logic [1:0] s_axil_bresp;
    logic s_axil_bvalid;
    logic s_axil_bready = 1'b0;
    logic [11:0] s_axil_araddr = '0;
    logic s_axil_arvalid = 1'b0;
    logic s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic s_axil_rvalid;
    logic s_axil_rready = 1'b0;
    logic [7:0] scan_out;

    ceq dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axis_re_tdata(s_axis_re_tdata),
        .s_axis_re_tvalid(s_axis_re_tvalid),
        .s_axis_re_tlast(s_axis_re_tlast),
        .s_axis_re_tuser(s_axis_re_tuser),
        .s_axis_re_tready(s_axis_re_tready),
        .m_axis_eq_tdata(m_axis_eq_tdata),
        .m_axis_eq_tvalid(m_axis_eq_tvalid),
        .m_axis_eq_tlast(m_axis_eq_tlast),
        .m_axis_eq_tready(m_axis_eq_tready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // results

    string test_name = "workload";
    int errors = 0;
    int beat_errors = 0;
    int beats_checked = 0;

    function automatic void finish_run();
        if (beat_errors != 0)
            $display("output beats unlike the model: %0d of %0d", beat_errors, beats_checked);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in %s", errors, test_name);
        $finish;
    endfunction

    // past the first errors the run goes on quietly, so that its other checks and figures still report
    int reported = 0;

    function automatic void fail(string message);
        errors++;
        reported++;
        if (reported <= MAX_ERRORS)
            $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
        if (reported == MAX_ERRORS)
            $display("further errors are counted, not printed");
    endfunction

    function automatic void note(string message);
        $display("NOTE %0t cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // random numbers

    logic [31:0] random_state = 32'h1234_5678;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        if (high <= low)
            return low;
        return low + int'(random_next() % (high - low + 1));
    endfunction

    function automatic bit random_percent(int percent);
        return random_range(0, 99) < percent;
    endfunction

    // vectors

    typedef struct packed {
        logic user;
        logic last;
        logic [127:0] data;
    } in_beat_t;

    in_beat_t in_beats[$];
    logic [64:0] out_beats[$];
    int out_symbol[$];

    int block_first[$];
    int block_count[$];
    bit block_arms[$];
    logic [11:0] cfg_address[$];
    logic [31:0] cfg_data[$];

    int slot_count = 0;
    int slot_in_first[$];
    int slot_in_count[$];
    int slot_out_first[$];
    int slot_out_count[$];
    int slot_chunks[$];
    int slot_block_first[$];
    int slot_block_last[$];
    int slot_unit_first[$];
    int unit_first[$];
    int unit_count[$];

    function automatic int open_vector(string name, string extension);
        int file = $fopen({"tests/cases/", name, extension}, "r");
        if (file == 0) begin
            fail({"cannot open tests/cases/", name, extension});
            finish_run();
        end
        return file;
    endfunction

    task automatic load_case(input string name);
        int file;
        string line;
        string word;
        logic [31:0] first_value;
        logic [31:0] second_value;
        logic user;
        logic last;
        logic [127:0] in_data;
        logic [63:0] out_data;
        int fields;
        int symbols;
        int block;

        file = open_vector(name, ".cfg");
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            word = "";
            if ($sscanf(line, "%s", word) != 1 || word[0] == "#")
                continue;
            if (word == "slot")
                fields = $sscanf(line, "%s %d", word, first_value);
            else
                fields = $sscanf(line, "%s %h %h", word, first_value, second_value);
            if (word == "slot" && fields == 2) begin
                block_first.push_back(cfg_address.size());
                block_count.push_back(0);
                block_arms.push_back(1'b0);
            end else if (word == "W" && fields == 3 && block_first.size() != 0) begin
                cfg_address.push_back(first_value[11:0]);
                cfg_data.push_back(second_value);
                block_count[block_count.size() - 1]++;
                if (first_value[11:0] == ADDR_SLOT)
                    block_arms[block_arms.size() - 1] = 1'b1;
            end else begin
                fail({"cannot read cfg line: ", line});
            end
        end
        $fclose(file);

        file = open_vector(name, ".in");
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() == 0 || line[0] == "#")
                continue;
            fields = $sscanf(line, "%h %h %h", user, last, in_data);
            if (fields == 3)
                in_beats.push_back({user, last, in_data});
            else if (fields > 0)
                fail({"cannot read in line: ", line});
        end
        $fclose(file);

        symbols = 0;
        file = open_vector(name, ".out");
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() == 0 || line[0] == "#")
                continue;
            fields = $sscanf(line, "%h %h", last, out_data);
            if (fields == 2) begin
                out_beats.push_back({last, out_data});
                out_symbol.push_back(symbols);
                if (last)
                    symbols++;
            end else if (fields > 0) begin
                fail({"cannot read out line: ", line});
            end
        end
        $fclose(file);

        // slots, units and their blocks
        for (int index = 0; index < in_beats.size(); index++) begin
            if (in_beats[index].user) begin
                slot_in_first.push_back(index);
                slot_in_count.push_back(0);
            end
            if (slot_in_count.size() == 0) begin
                fail("input vectors do not start with tuser");
                finish_run();
            end
            slot_in_count[slot_in_count.size() - 1]++;
        end
        slot_count = slot_in_first.size();

        block = 0;
        for (int slot = 0; slot < slot_count; slot++) begin
            int symbol = 0;
            int unit_start;
            int out_first = (slot == 0) ? 0 : slot_out_first[slot - 1] + slot_out_count[slot - 1];

            slot_block_first.push_back(block);
            while (block < block_arms.size() && !block_arms[block])
                block++;
            if (block >= block_arms.size()) begin
                fail($sformatf("no SLOT write in the cfg for slot %0d", slot));
                finish_run();
            end
            slot_block_last.push_back(block);
            block++;

            slot_unit_first.push_back(unit_first.size());
            unit_start = slot_in_first[slot];
            for (int index = slot_in_first[slot]; index < slot_in_first[slot] + slot_in_count[slot]; index++) begin
                if (in_beats[index].last) begin
                    symbol++;
                    if (symbol == 2 || (symbol > 2 && (symbol - 2) % 14 == 0)) begin
                        unit_first.push_back(unit_start);
                        unit_count.push_back(index + 1 - unit_start);
                        unit_start = index + 1;
                    end
                end
            end
            if (unit_start != slot_in_first[slot] + slot_in_count[slot]) begin
                unit_first.push_back(unit_start);
                unit_count.push_back(slot_in_first[slot] + slot_in_count[slot] - unit_start);
            end
            if (symbol % 14 != 0)
                fail($sformatf("slot %0d has %0d symbols, not a multiple of 14", slot, symbol));
            slot_chunks.push_back(symbol / 14);
            slot_out_first.push_back(out_first);
            slot_out_count.push_back(slot_in_count[slot] * 12 / 14);
        end
        if (slot_out_first[slot_count - 1] + slot_out_count[slot_count - 1] != out_beats.size())
            fail($sformatf("%0d output beats in the .out file, %0d expected from the .in file",
                           out_beats.size(), slot_out_first[slot_count - 1] + slot_out_count[slot_count - 1]));
        $display("case %s: %0d blocks, %0d slots, %0d input beats, %0d output beats",
                 name, block_arms.size(), slot_count, in_beats.size(), out_beats.size());
    endtask

    // reset windows, seen from the ports

    int core_reset_edges = 0;
    int core_reset_axil_edges = 0;
    int slave_reset_edges = 0;
    longint core_rise_cycle = -1;

    function automatic bit core_reset_active();
        return core_reset_edges >= STREAM_RESET_EDGE;
    endfunction

    // input stream

    int in_gap_percent = 0;
    bit stream_abort = 1'b0;
    int in_accepted = 0;
    logic [1:0] beat_flip[int];
    longint slot_arm_cycle[int];
    bit slot_started[int];
    int withheld_beat = -1;
    longint withheld_until = 0;

    function automatic in_beat_t driven_beat(int index);
        in_beat_t beat = in_beats[index];
        if (beat_flip.exists(index)) begin
            beat.user ^= beat_flip[index][1];
            beat.last ^= beat_flip[index][0];
        end
        return beat;
    endfunction

    // caller is at a falling clk edge, and so is the task when it returns
    task automatic drive_beats(input int first, input int count, input int slot);
        int index = first;
        bit offered = 1'b0;
        in_beat_t beat;

        while (index < first + count && !stream_abort) begin
            if (!offered && !(index == withheld_beat && cycle < withheld_until) && !random_percent(in_gap_percent)) begin
                beat = driven_beat(index);
                s_axis_re_tdata = beat.data;
                s_axis_re_tlast = beat.last;
                s_axis_re_tuser = beat.user;
                s_axis_re_tvalid = 1'b1;
                offered = 1'b1;
            end else if (!offered) begin
                s_axis_re_tvalid = 1'b0;
            end
            @(posedge clk);
            if (offered && s_axis_re_tready && !core_reset_active()) begin
                if (slot >= 0 && index == slot_in_first[slot]) begin
                    if (!slot_arm_cycle.exists(slot) || slot_arm_cycle[slot] >= cycle)
                        fail($sformatf("first beat of slot %0d accepted before SLOT was written", slot));
                    slot_started[slot] = 1'b1;
                end
                index++;
                in_accepted++;
                offered = 1'b0;
            end
            @(negedge clk);
        end
        s_axis_re_tvalid = 1'b0;
    endtask

    task automatic send_orphans(input int count);
        for (int beat = 0; beat < count; beat++) begin
            int waited = 0;
            s_axis_re_tdata = {random_next(), random_next(), random_next(), random_next()};
            s_axis_re_tlast = random_next() % 2 == 1;
            s_axis_re_tuser = 1'b0;
            s_axis_re_tvalid = 1'b1;
            do begin
                @(posedge clk);
                waited++;
            end while (!s_axis_re_tready && waited < 1000);
            if (!s_axis_re_tready)
                fail("orphan beat not accepted");
            @(negedge clk);
            s_axis_re_tvalid = 1'b0;
        end
    endtask

    // output stream

    int out_stall_percent = 0;
    bit out_hold = 1'b1;
    int out_index = 0;
    int out_end = 0;
    bit expect_quiet = 1'b0;
    longint chunk_done_cycle[int];
    int watched_beat = -1;
    longint watched_cycle = -1;

    initial begin
        forever begin
            @(negedge clk);
            m_axis_eq_tready = !out_hold && !random_percent(out_stall_percent);
        end
    end

    function automatic string out_position(int index);
        int slot = 0;
        int subcarrier = 0;
        while (slot + 1 < slot_count && slot_out_first[slot + 1] <= index)
            slot++;
        for (int previous = index - 1; previous >= slot_out_first[slot] && !out_beats[previous][64]; previous--)
            subcarrier++;
        return $sformatf("beat %0d (slot %0d, chunk %0d, data symbol %0d, subcarrier %0d)", index, slot,
                         (out_symbol[index] - out_symbol[slot_out_first[slot]]) / 12,
                         (out_symbol[index] - out_symbol[slot_out_first[slot]]) % 12, subcarrier);
    endfunction

    function automatic void check_output_beat();
        logic [64:0] actual = {m_axis_eq_tlast, m_axis_eq_tdata};
        if (expect_quiet || out_index >= out_end) begin
            fail($sformatf("unexpected output beat %0d: tlast %0b tdata %016h", out_index, actual[64], actual[63:0]));
        end else begin
            beats_checked++;
            if (out_index == watched_beat)
                watched_cycle = cycle;
            if (actual !== out_beats[out_index]) begin
                beat_errors++;
                if (beat_errors <= MAX_BEAT_ERRORS)
                    fail($sformatf("%s: tlast %0b tdata %016h, expected tlast %0b tdata %016h", out_position(out_index),
                                   actual[64], actual[63:0], out_beats[out_index][64], out_beats[out_index][63:0]));
                else
                    errors++;
            end
            if (out_beats[out_index][64] && out_symbol[out_index] % 12 == 11)
                chunk_done_cycle[out_symbol[out_index] / 12] = cycle;
        end
        out_index++;
    endfunction

    // axi4-lite channel counters

    int aw_count = 0;
    int w_count = 0;
    int b_count = 0;
    int ar_count = 0;
    int r_count = 0;
    bit b_held = 1'b0;
    bit r_held = 1'b0;
    logic [1:0] b_held_resp = '0;
    logic [33:0] r_held_beat = '0;

    function automatic void check_axil();
        int writes = (aw_count < w_count) ? aw_count : w_count;
        if (!s_axil_aresetn) begin
            if (slave_reset_edges >= SLAVE_RESET_EDGE
                    && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
                fail("AXI4-Lite handshake output high during the slave reset");
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            ar_count = 0;
            r_count = 0;
            b_held = 1'b0;
            r_held = 1'b0;
            return;
        end
        if (s_axil_bvalid && b_count >= writes)
            fail("bvalid without an outstanding write");
        if (s_axil_rvalid && r_count >= ar_count)
            fail("rvalid without an outstanding read");
        if (b_held && (!s_axil_bvalid || s_axil_bresp != b_held_resp))
            fail("write response changed before bready");
        if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held_beat))
            fail("read response changed before rready");
        if (s_axil_awvalid && s_axil_awready) begin
            aw_count++;
            if (core_reset_axil_edges >= CORE_SPACE_RESET_EDGE && s_axil_awaddr >= ADDR_SLOT)
                fail($sformatf("write to %03h accepted during the core reset", s_axil_awaddr));
        end
        if (s_axil_wvalid && s_axil_wready)
            w_count++;
        if (s_axil_bvalid && s_axil_bready)
            b_count++;
        if (s_axil_arvalid && s_axil_arready) begin
            ar_count++;
            if (core_reset_axil_edges >= CORE_SPACE_RESET_EDGE && s_axil_araddr >= ADDR_SLOT)
                fail($sformatf("read of %03h accepted during the core reset", s_axil_araddr));
        end
        if (s_axil_rvalid && s_axil_rready)
            r_count++;
        b_held = s_axil_bvalid && !s_axil_bready;
        b_held_resp = s_axil_bresp;
        r_held = s_axil_rvalid && !s_axil_rready;
        r_held_beat = {s_axil_rresp, s_axil_rdata};
    endfunction

    // monitor and watchdog

    longint progress_cycle = 0;
    longint cycle_limit = 400000;
    bit out_was_held = 1'b0;
    bit rst_n_before = 1'b0;
    logic [64:0] held_beat = '0;

    always @(posedge clk) begin
        if (!rst_n)
            core_reset_edges++;
        else
            core_reset_edges = 0;
        if (s_axil_aclk) begin
            if (!rst_n)
                core_reset_axil_edges++;
            else
                core_reset_axil_edges = 0;
            if (!s_axil_aresetn)
                slave_reset_edges++;
            else
                slave_reset_edges = 0;
        end

        if (core_reset_active() && (s_axis_re_tready || m_axis_eq_tvalid))
            fail($sformatf("tready %0b tvalid %0b at clk edge %0d of the core reset", s_axis_re_tready,
                           m_axis_eq_tvalid, core_reset_edges));
        if (s_axis_re_tvalid && s_axis_re_tready)
            progress_cycle = cycle;

        if (out_was_held && rst_n && rst_n_before
                && (!m_axis_eq_tvalid || {m_axis_eq_tlast, m_axis_eq_tdata} != held_beat))
            fail("output beat changed or withdrawn while tready was low");
        if (m_axis_eq_tvalid && m_axis_eq_tready) begin
            progress_cycle = cycle;
            if (core_reset_active())
                fail("output beat taken during the core reset");
            else
                check_output_beat();
        end
        if (expect_quiet && m_axis_eq_tvalid && rst_n && !out_was_held)
            fail("m_axis_eq_tvalid asserted with no slot scheduled");
        out_was_held = m_axis_eq_tvalid && !m_axis_eq_tready;
        held_beat = {m_axis_eq_tlast, m_axis_eq_tdata};
        rst_n_before = rst_n;

        if (s_axil_aclk)
            check_axil();

        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
            finish_run();
        end
        if (cycle - progress_cycle > PROGRESS_TIMEOUT) begin
            fail($sformatf("watchdog: no transfer on any port for %0d cycles (output beat %0d of %0d, input beat %0d)",
                           PROGRESS_TIMEOUT, out_index, out_end, in_accepted));
            finish_run();
        end
    end

    // axi4-lite master

    int axil_epoch = 0;
    bit axil_jitter = 1'b1;
    longint axil_accept_cycle = 0;
    int arming_slot = -1;

    // every drive happens at a falling clk edge inside the high phase of s_axil_aclk
    task automatic axil_align();
        @(posedge s_axil_aclk);
        @(negedge clk);
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output int response);
        int epoch = axil_epoch;
        int address_delay = axil_jitter ? random_range(0, 2) : 0;
        int data_delay = axil_jitter ? random_range(0, 2) : 0;
        int ready_delay = axil_jitter ? random_range(0, 3) : 0;
        bit address_done = 1'b0;
        bit data_done = 1'b0;
        longint address_cycle = 0;
        longint data_cycle = 0;

        response = RESP_ABORTED;
        axil_align();
        fork
            begin
                int waited = 0;
                repeat (address_delay) axil_align();
                if (epoch == axil_epoch) begin
                    s_axil_awaddr = address;
                    s_axil_awvalid = 1'b1;
                    forever begin
                        @(posedge s_axil_aclk);
                        if (epoch != axil_epoch)
                            break;
                        if (s_axil_awready) begin
                            address_done = 1'b1;
                            address_cycle = cycle;
                            break;
                        end
                        if (++waited > AXIL_TIMEOUT) begin
                            fail($sformatf("awready timeout, write to %03h", address));
                            break;
                        end
                    end
                    @(negedge clk);
                    if (epoch == axil_epoch)
                        s_axil_awvalid = 1'b0;
                end
            end
            begin
                int waited = 0;
                repeat (data_delay) axil_align();
                if (epoch == axil_epoch) begin
                    s_axil_wdata = data;
                    s_axil_wstrb = strobe;
                    s_axil_wvalid = 1'b1;
                    forever begin
                        @(posedge s_axil_aclk);
                        if (epoch != axil_epoch)
                            break;
                        if (s_axil_wready) begin
                            data_done = 1'b1;
                            data_cycle = cycle;
                            break;
                        end
                        if (++waited > AXIL_TIMEOUT) begin
                            fail($sformatf("wready timeout, write to %03h", address));
                            break;
                        end
                    end
                    @(negedge clk);
                    if (epoch == axil_epoch)
                        s_axil_wvalid = 1'b0;
                end
            end
        join
        axil_accept_cycle = (address_cycle > data_cycle) ? address_cycle : data_cycle;
        if (address == ADDR_SLOT && arming_slot >= 0 && address_done && data_done)
            slot_arm_cycle[arming_slot] = axil_accept_cycle;
        if (address_done && data_done && epoch == axil_epoch) begin
            int waited = 0;
            repeat (ready_delay) axil_align();
            if (epoch == axil_epoch) begin
                s_axil_bready = 1'b1;
                forever begin
                    @(posedge s_axil_aclk);
                    if (epoch != axil_epoch)
                        break;
                    if (s_axil_bvalid) begin
                        response = s_axil_bresp;
                        break;
                    end
                    if (++waited > AXIL_TIMEOUT) begin
                        fail($sformatf("bvalid timeout, write to %03h", address));
                        break;
                    end
                end
                @(negedge clk);
                if (epoch == axil_epoch)
                    s_axil_bready = 1'b0;
            end
        end
        progress_cycle = cycle;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output int response);
        int epoch = axil_epoch;
        int address_delay = axil_jitter ? random_range(0, 2) : 0;
        int ready_delay = axil_jitter ? random_range(0, 3) : 0;
        bit address_done = 1'b0;
        int waited = 0;

        response = RESP_ABORTED;
        data = '0;
        axil_align();
        repeat (address_delay) axil_align();
        if (epoch == axil_epoch) begin
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            forever begin
                @(posedge s_axil_aclk);
                if (epoch != axil_epoch)
                    break;
                if (s_axil_arready) begin
                    address_done = 1'b1;
                    axil_accept_cycle = cycle;
                    break;
                end
                if (++waited > AXIL_TIMEOUT) begin
                    fail($sformatf("arready timeout, read of %03h", address));
                    break;
                end
            end
            @(negedge clk);
            if (epoch == axil_epoch)
                s_axil_arvalid = 1'b0;
        end
        if (address_done && epoch == axil_epoch) begin
            waited = 0;
            repeat (ready_delay) axil_align();
            if (epoch == axil_epoch) begin
                s_axil_rready = 1'b1;
                forever begin
                    @(posedge s_axil_aclk);
                    if (epoch != axil_epoch)
                        break;
                    if (s_axil_rvalid) begin
                        response = s_axil_rresp;
                        data = s_axil_rdata;
                        if (response == RESP_SLVERR && data != 0)
                            fail($sformatf("read of %03h answered SLVERR with data %08h", address, data));
                        break;
                    end
                    if (++waited > AXIL_TIMEOUT) begin
                        fail($sformatf("rvalid timeout, read of %03h", address));
                        break;
                    end
                end
                @(negedge clk);
                if (epoch == axil_epoch)
                    s_axil_rready = 1'b0;
            end
        end
        progress_cycle = cycle;
    endtask

    // user table as the bench expects it

    logic [63:0] user_word[128];
    bit user_known[128];
    logic [31:0] user_staging = '0;
    bit staging_known = 1'b1;

    function automatic void track_write(logic [11:0] address, logic [31:0] data);
        int word;
        if (address < ADDR_USER)
            return;
        word = (address - ADDR_USER) >> 3;
        if (!address[2]) begin
            user_staging = data;
            staging_known = 1'b1;
        end else begin
            user_word[word] = {data, user_staging};
            user_known[word] = staging_known;
        end
    endfunction

    function automatic void clear_staging();
        user_staging = '0;
        staging_known = 1'b1;
    endfunction

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected,
                                input logic [3:0] strobe = 4'hF);
        int response;
        axil_write(address, data, strobe, response);
        if (response != expected)
            fail($sformatf("write %08h to %03h (wstrb %h): response %0d, expected %0d", data, address, strobe,
                           response, expected));
        if (response == RESP_OKAY && strobe == 4'hF)
            track_write(address, data);
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask = 32'hFFFF_FFFF, input int expected_response = RESP_OKAY);
        logic [31:0] data;
        int response;
        axil_read(address, data, response);
        if (response != expected_response)
            fail($sformatf("read of %03h: response %0d, expected %0d", address, response, expected_response));
        else if (response == RESP_OKAY && (data & mask) != (expected & mask))
            fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    endtask

    task automatic read_value(input logic [11:0] address, output logic [31:0] data);
        int response;
        axil_read(address, data, response);
        if (response != RESP_OKAY)
            fail($sformatf("read of %03h: response %0d", address, response));
    endtask

    task automatic check_user_table();
        int checked = 0;
        for (int word = 0; word < 128; word++) begin
            if (user_known[word]) begin
                read_expect(ADDR_USER + 12'(word * 8), user_word[word][31:0]);
                read_expect(ADDR_USER + 12'(word * 8 + 4), user_word[word][63:32]);
                checked++;
            end
        end
        $display("user table: %0d words read back", checked);
    endtask

    // resets

    task automatic axil_reset_assert();
        s_axil_aresetn = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        axil_epoch++;
    endtask

    // both resets assert at a random point of a clk cycle and last their minimum length
    task automatic reset_pulse(input bit core, input bit axil);
        @(posedge clk);
        #(period_ns * (0.1 + 0.8 * random_range(0, 1000) / 1000.0));
        if (core) begin
            rst_n = 1'b0;
            clear_staging();
        end
        if (axil)
            axil_reset_assert();
        if (core)
            repeat (CORE_RESET_CYCLES) @(posedge clk);
        else
            repeat (AXIL_RESET_CYCLES) @(posedge s_axil_aclk);
        stream_abort = core;
        #(period_ns * (0.1 + 0.3 * random_range(0, 1000) / 1000.0));
        if (core) begin
            rst_n = 1'b1;
            core_rise_cycle = cycle;
        end

        // the slave leaves reset in the low phase of s_axil_aclk, so that the next access starts in the first cycle
        if (axil) begin
            if (s_axil_aclk)
                @(negedge s_axil_aclk);
            #(period_ns * 0.25);
            s_axil_aresetn = 1'b1;
        end
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        int polls = 0;
        do begin
            read_value(ADDR_STATUS, status);
            polls++;
        end while (status != {28'h0, STATUS_IDLE} && polls < 200);
        if (status != {28'h0, STATUS_IDLE})
            fail($sformatf("STATUS %08h after reset, expected idle %h", status, STATUS_IDLE));
        @(negedge clk);
    endtask

    // power-up from both resets, with an access in the first cycle after them
    task automatic power_up();
        #(period_ns * 0.1);
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge s_axil_aclk);
        #(period_ns * 0.25);
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        core_rise_cycle = cycle;
        out_hold = 1'b0;
        read_expect(ADDR_ID, ID_VALUE);
        wait_core_ready();
    endtask

    task automatic check_reset_values();
        read_expect(ADDR_ID, ID_VALUE);
        read_expect(ADDR_AXSTAT, 32'h0);
        read_expect(ADDR_STATUS, {28'h0, STATUS_IDLE});
        read_expect(ADDR_ERR, 32'h0);
        read_expect(ADDR_LOAD, LOAD_RESET);
        read_expect(ADDR_CHUNKS, 32'h0);
        read_expect(ADDR_SLOTS, 32'h0);
    endtask

    task automatic check_end(input int chunks, input int slots, input logic [2:0] error_bits = 3'b000);
        logic [31:0] status;
        int polls = 0;
        do begin
            read_value(ADDR_STATUS, status);
            polls++;
        end while (status != {28'h0, STATUS_IDLE} && polls < 500);
        if (status != {28'h0, STATUS_IDLE})
            fail($sformatf("STATUS %08h at the end, expected idle %h", status, STATUS_IDLE));
        read_expect(ADDR_ERR, {29'h0, error_bits});
        read_expect(ADDR_CHUNKS, chunks);
        read_expect(ADDR_SLOTS, slots);
    endtask

    // slots

    bit idle_readback = 1'b0;
    bit pending_probe = 1'b0;
    bit probe_done = 1'b0;

    task automatic apply_block(input int block, input bit arm, input int slot);
        for (int entry = block_first[block]; entry < block_first[block] + block_count[block]; entry++) begin
            if (cfg_address[entry] == ADDR_SLOT) begin
                if (arm) begin
                    arming_slot = slot;
                    write_expect(ADDR_SLOT, cfg_data[entry], RESP_OKAY);
                    arming_slot = -1;
                    if (pending_probe) begin
                        read_expect(ADDR_STATUS, 32'h4, 32'h7);
                        write_expect(ADDR_SLOT, cfg_data[entry] ^ 32'h1, RESP_SLVERR);
                        read_expect(ADDR_USER, 32'h0, 32'h0, RESP_SLVERR);
                        write_expect(ADDR_USER + 12'h3FC, 32'hDEAD_BEEF, RESP_SLVERR);
                        probe_done = 1'b1;
                    end
                end
            end else begin
                write_expect(cfg_address[entry], cfg_data[entry], RESP_OKAY);
            end
        end
    endtask

    task automatic configure_slot(input int slot);
        logic [31:0] status;
        if (slot > 0 && slot_block_first[slot] > slot_block_last[slot - 1]) begin
            while (!slot_started.exists(slot - 1))
                @(posedge clk);
            do
                read_value(ADDR_STATUS, status);
            while (!status[0]);
        end
        for (int block = slot_block_first[slot]; block < slot_block_last[slot]; block++)
            apply_block(block, 1'b0, slot);
        if (idle_readback) begin
            expect_quiet = 1'b1;
            repeat (2000) @(posedge clk);
            read_expect(ADDR_STATUS, {28'h0, STATUS_IDLE});
            check_user_table();
            expect_quiet = 1'b0;
        end
        apply_block(slot_block_last[slot], 1'b1, slot);
    endtask

    task automatic clear_slot_marks();
        slot_arm_cycle.delete();
        slot_started.delete();
        stream_abort = 1'b0;
    endtask

    task automatic stream_slot(input int slot);
        // the probe of a pending slot needs the first beat kept back
        while (pending_probe && !probe_done)
            @(posedge clk);
        @(negedge clk);
        for (int unit = slot_unit_first[slot]; unit < slot_unit_first[slot] + slot_chunks[slot] + 1; unit++)
            drive_beats(unit_first[unit], unit_count[unit], slot);
    endtask

    // one pass of slots first..last, expecting their output from the start
    task automatic run_slots(input int first, input int last, input bit wait_output = 1'b1);
        out_index = slot_out_first[first];
        out_end = slot_out_first[last] + slot_out_count[last];
        fork
            for (int slot = first; slot <= last; slot++)
                configure_slot(slot);
            for (int slot = first; slot <= last; slot++)
                if (!stream_abort)
                    stream_slot(slot);
        join
        if (wait_output && !stream_abort) begin
            wait (out_index >= out_end || stream_abort);
            repeat (300) @(posedge clk);
        end
    endtask

    function automatic int chunks_of(int first, int last);
        int total = 0;
        for (int slot = first; slot <= last; slot++)
            total += slot_chunks[slot];
        return total;
    endfunction

    // runs

    task automatic test_stream(input string name, input int gap_percent, input int stall_percent);
        load_case(name);
        power_up();
        check_reset_values();
        in_gap_percent = gap_percent;
        out_stall_percent = stall_percent;
        run_slots(0, slot_count - 1);
        check_end(chunks_of(0, slot_count - 1), slot_count);
    endtask

    task automatic test_workload();
        int paced_from;
        int last_unit;
        longint paced_base;
        longint longest = 0;
        int intervals = 0;
        int late = 0;

        load_case("workload");
        power_up();
        in_gap_percent = 0;
        out_stall_percent = 0;
        cycle_limit = 600000;
        out_index = 0;
        out_end = slot_out_count[0];
        paced_from = slot_unit_first[0] + PACED_FROM_UNIT;
        last_unit = slot_unit_first[0] + slot_chunks[0];
        if (paced_from + 2 > last_unit) begin
            fail($sformatf("workload has %0d chunks, too few for both phases", slot_chunks[0]));
            finish_run();
        end

        fork
            configure_slot(0);
            begin
                @(negedge clk);
                for (int unit = slot_unit_first[0]; unit <= last_unit; unit++) begin
                    if (unit == paced_from)
                        paced_base = cycle;
                    if (unit >= paced_from) begin
                        longint target = paced_base + longint'(unit - paced_from) * REAL_TIME_CYCLES;
                        if (cycle > target)
                            late++;
                        while (cycle < target)
                            @(negedge clk);
                        if (unit == paced_from + 1)
                            $display("FIGURE power_start_ns %0d", longint'($realtime));
                        if (unit == last_unit)
                            $display("FIGURE power_end_ns %0d", longint'($realtime));
                    end
                    drive_beats(unit_first[unit], unit_count[unit], 0);
                end
            end
        join
        wait (out_index >= out_end);
        repeat (300) @(posedge clk);

        // chunk c+1 is offered back to back while its unit and the next one precede the paced phase
        for (int chunk = STEADY_FIRST_CHUNK; chunk + 3 < PACED_FROM_UNIT; chunk++) begin
            if (chunk_done_cycle.exists(chunk) && chunk_done_cycle.exists(chunk + 1)) begin
                longint interval = chunk_done_cycle[chunk + 1] - chunk_done_cycle[chunk];
                if (interval > longest)
                    longest = interval;
                intervals++;
            end
        end
        if (intervals < STEADY_MIN_INTERVALS)
            fail($sformatf("only %0d steady-state chunk intervals measured", intervals));
        $display("FIGURE chunk_cycles %0d", longest);
        $display("steady-state intervals %0d, paced units started late %0d", intervals, late);
        check_end(slot_chunks[0], 1);
    endtask

    task automatic test_idle();
        load_case("idle");
        power_up();
        check_reset_values();
        in_gap_percent = 5;
        out_stall_percent = 10;
        idle_readback = 1'b1;
        run_slots(0, slot_count - 1);
        idle_readback = 1'b0;
        check_end(chunks_of(0, slot_count - 1), slot_count);
        check_user_table();
    endtask

    // one slot from a core reset, streamed a fixed time after its SLOT write so that every pass
    // runs the same schedule, with the last beat of X(N-2) held until release_offset if that is not negative
    task automatic final_write_pass(input int slot, input longint release_offset, output longint first_offset);
        int last_unit = slot_unit_first[slot] + slot_chunks[slot];
        longint start;

        reset_pulse(1'b1, 1'b0);
        wait_core_ready();
        clear_slot_marks();
        // the blocks of earlier slots too, for LOAD and the table entries that the slot keeps from them
        for (int block = 0; block < slot_block_last[slot]; block++)
            apply_block(block, 1'b0, slot);
        apply_block(slot_block_last[slot], 1'b1, slot);
        start = slot_arm_cycle[slot] + ARM_TO_STREAM;
        if (cycle >= start)
            fail($sformatf("slot %0d configured %0d cycles after its SLOT write", slot, cycle - slot_arm_cycle[slot]));

        out_index = slot_out_first[slot];
        out_end = slot_out_first[slot] + slot_out_count[slot];
        watched_beat = out_end - unit_count[last_unit];
        watched_cycle = -1;
        withheld_beat = (release_offset < 0) ? -1 : unit_first[last_unit] - 1;
        withheld_until = start + release_offset;
        while (cycle < start)
            @(negedge clk);
        for (int unit = slot_unit_first[slot]; unit <= last_unit; unit++)
            drive_beats(unit_first[unit], unit_count[unit], slot);
        withheld_beat = -1;
        wait (out_index >= out_end);
        watched_beat = -1;
        repeat (300) @(posedge clk);
        check_end(slot_chunks[slot], 1);
        if (watched_cycle < 0)
            fail($sformatf("first beat of X(N-1) of slot %0d not seen", slot));
        first_offset = watched_cycle - start;
    endtask

    task automatic test_b2b();
        longint undisturbed;
        longint refused;
        longint read_after;

        test_stream("b2b", 0, 5);

        // the last beat of X(N-2) is held so that its weight read meets the final weight write of
        // X(N-1), which must then wait a cycle, and X(N-1) with it; a read one cycle later delays nothing
        if (slot_chunks[FINAL_WRITE_SLOT] < 2)
            fail($sformatf("slot %0d has %0d chunks, too few for the final write check", FINAL_WRITE_SLOT,
                           slot_chunks[FINAL_WRITE_SLOT]));
        in_gap_percent = 0;
        out_stall_percent = 0;
        axil_jitter = 1'b0;
        final_write_pass(FINAL_WRITE_SLOT, -1, undisturbed);
        final_write_pass(FINAL_WRITE_SLOT, undisturbed - FINAL_WRITE_LEAD, refused);
        final_write_pass(FINAL_WRITE_SLOT, undisturbed - FINAL_WRITE_LEAD + 1, read_after);
        axil_jitter = 1'b1;
        $display("first beat of X(N-1) %0d cycles after the stream start, %0d with the final weight write refused, %0d with the read a cycle later",
                 undisturbed, refused, read_after);
        if (refused != undisturbed + 1)
            fail($sformatf("X(N-1) %0d cycles late with its final weight write refused, expected 1",
                           refused - undisturbed));
        if (read_after != undisturbed)
            fail($sformatf("X(N-1) %0d cycles late with the weight read a cycle after the final write, expected 0",
                           read_after - undisturbed));
    endtask

    task automatic test_backpressure();
        int last = 0;
        int held_from = 0;
        load_case("doppler");
        last = slot_count - 1;
        power_up();
        in_gap_percent = 30;
        out_stall_percent = 40;
        fork
            run_slots(0, last);
            begin
                logic [31:0] status;
                wait (in_accepted >= slot_in_first[last] + slot_in_count[last] - 3);
                @(negedge clk);
                out_hold = 1'b1;
                m_axis_eq_tready = 1'b0;
                held_from = out_index;
                repeat (LONG_STALL_CYCLES) @(posedge clk);
                if (out_index != held_from)
                    fail("output beat taken while tready was held low");
                if (out_index >= out_end)
                    fail("long stall began after the last output beat");
                $display("long stall: %0d beats outstanding, input %0d of %0d beats accepted", out_end - out_index,
                         in_accepted, in_beats.size());
                read_value(ADDR_STATUS, status);
                if (status[3])
                    fail("STATUS reports idle with output beats outstanding");
                @(negedge clk);
                out_hold = 1'b0;
            end
        join
        out_stall_percent = 0;
        repeat (2000) @(posedge clk);
        if (out_index != out_end)
            fail($sformatf("%0d output beats, expected %0d", out_index, out_end));
        check_end(chunks_of(0, last), slot_count);
    endtask

    task automatic test_framing();
        int first;
        int count;
        load_case("small");
        power_up();
        in_gap_percent = 10;
        out_stall_percent = 10;

        // orphans before any slot
        @(negedge clk);
        send_orphans(3);
        read_expect(ADDR_ERR, 32'h4);
        write_expect(ADDR_ERR, 32'h4, RESP_OKAY);
        read_expect(ADDR_ERR, 32'h0);

        // missing and extra tlast, stray tuser, then a missing tlast on the last beat
        first = slot_in_first[0];
        count = slot_in_count[0];
        for (int index = first, symbols = 0; index < first + count; index++) begin
            if (in_beats[index].last) begin
                symbols++;
                if (symbols == 3)
                    beat_flip[index] = 2'b01;
            end
        end
        beat_flip[first + count / 2] = 2'b01;
        beat_flip[first + count / 2 + 7] = 2'b10;
        beat_flip[first + count - 1] = 2'b01;
        run_slots(0, 0);
        beat_flip.delete();
        check_end(slot_chunks[0], 1, 3'b011);
        write_expect(ADDR_ERR, 32'h1, RESP_OKAY);
        read_expect(ADDR_ERR, 32'h2);
        write_expect(ADDR_ERR, 32'h2, RESP_OKAY);
        read_expect(ADDR_ERR, 32'h0);

        // orphans after the slot
        @(negedge clk);
        send_orphans(2);
        read_expect(ADDR_ERR, 32'h4);
        write_expect(ADDR_ERR, 32'h7, RESP_OKAY);

        // the same slot again, clean
        clear_slot_marks();
        run_slots(0, 0);
        check_end(2 * slot_chunks[0], 2);
    endtask

    task automatic test_regs();
        logic [31:0] load_value;
        logic [31:0] status;
        int read_response;
        int write_response;
        logic [31:0] read_data;
        logic [3:0] strobes[9] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'h7, 4'hE};
        logic [11:0] unknown[8] = '{12'h008, 12'h00C, 12'h028, 12'h040, 12'h3FC, 12'h7FC, 12'hC00, 12'hFFC};
        logic [11:0] read_only[5] = '{ADDR_ID, ADDR_AXSTAT, ADDR_STATUS, ADDR_CHUNKS, ADDR_SLOTS};

        load_case("small");
        power_up();
        check_reset_values();

        // a high half with nothing staged since the core reset
        write_expect(ADDR_USER + 12'h00C, 32'hC0DE_0001, RESP_OKAY);
        read_expect(ADDR_USER + 12'h008, 32'h0);
        read_expect(ADDR_USER + 12'h00C, 32'hC0DE_0001);

        // address bits 1:0 are ignored
        read_expect(ADDR_ID | 12'h3, ID_VALUE);
        write_expect(ADDR_LOAD | 12'h2, 32'h0000_0777, RESP_OKAY);
        read_expect(ADDR_LOAD, 32'h0000_0777);
        write_expect(ADDR_LOAD, 32'hFFFF_FFFF, RESP_OKAY);
        read_expect(ADDR_LOAD, 32'h00FF_FFFF);
        read_expect(ADDR_SLOT, 32'h0);

        // load register and byte strobes
        load_value = 32'h00AB_CDEF;
        write_expect(ADDR_LOAD, load_value, RESP_OKAY);
        read_expect(ADDR_LOAD, load_value);
        foreach (strobes[index]) begin
            write_expect(ADDR_LOAD, 32'h0012_3456, RESP_SLVERR, strobes[index]);
            read_expect(ADDR_LOAD, load_value);
        end

        // unknown and read-only addresses
        foreach (unknown[index]) begin
            write_expect(unknown[index], 32'hFFFF_FFFF, RESP_OKAY);
            read_expect(unknown[index], 32'h0);
        end
        foreach (read_only[index]) begin
            int response;
            axil_write(read_only[index], 32'h5A5A_A5A5, 4'hF, response);
        end
        check_reset_values_after_writes(load_value);
        write_expect(ADDR_ERR, 32'hFFFF_FFFF, RESP_OKAY);
        read_expect(ADDR_ERR, 32'h0);

        // user word halves
        write_expect(ADDR_USER + 12'h050, 32'h1111_1111, RESP_OKAY);
        write_expect(ADDR_USER + 12'h054, 32'h2222_2222, RESP_OKAY);
        write_expect(ADDR_USER + 12'h058, 32'h3333_3333, RESP_OKAY);
        write_expect(ADDR_USER + 12'h05C, 32'h4444_4444, RESP_OKAY);
        write_expect(ADDR_USER + 12'h050, 32'h5555_5555, RESP_OKAY);
        read_expect(ADDR_USER + 12'h050, 32'h1111_1111);
        read_expect(ADDR_USER + 12'h054, 32'h2222_2222);
        write_expect(ADDR_USER + 12'h050, 32'h6666_6666, RESP_SLVERR, 4'h3);
        write_expect(ADDR_USER + 12'h05C, 32'h7777_7777, RESP_OKAY);
        read_expect(ADDR_USER + 12'h058, 32'h5555_5555);
        read_expect(ADDR_USER + 12'h05C, 32'h7777_7777);
        read_expect(ADDR_USER + 12'h050, 32'h1111_1111);
        write_expect(ADDR_USER + 12'h3F8, 32'h8888_8888, RESP_OKAY);
        write_expect(ADDR_USER + 12'h3FC, 32'h9999_9999, RESP_OKAY);
        check_user_table();

        // register writes between the halves leave the staging register alone
        write_expect(ADDR_USER + 12'h060, 32'h1234_5678, RESP_OKAY);
        write_expect(ADDR_ERR, 32'h0000_0000, RESP_OKAY);
        write_expect(12'h008, 32'hFFFF_FFFF, RESP_OKAY);
        write_expect(ADDR_CHUNKS, 32'h5A5A_A5A5, RESP_OKAY);
        write_expect(ADDR_SLOT, 32'h0000_0000, RESP_SLVERR);
        write_expect(ADDR_USER + 12'h064, 32'h9ABC_DEF0, RESP_OKAY);
        read_expect(ADDR_USER + 12'h060, 32'h1234_5678);
        read_expect(ADDR_USER + 12'h064, 32'h9ABC_DEF0);

        // invalid SLOT values arm nothing
        write_expect(ADDR_SLOT, 32'h0001_0000, RESP_SLVERR);
        write_expect(ADDR_SLOT, 32'h0001_0445, RESP_SLVERR);
        write_expect(ADDR_SLOT, 32'h0041_000A, RESP_SLVERR);
        read_expect(ADDR_STATUS, {28'h0, STATUS_IDLE});

        // a write and a read offered together after a reset of the slave: the write goes first
        reset_pulse(1'b0, 1'b1);
        axil_jitter = 1'b0;
        load_value = 32'h0042_4242;
        fork
            axil_write(ADDR_LOAD, load_value, 4'hF, write_response);
            axil_read(ADDR_LOAD, read_data, read_response);
        join
        if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data[23:0] != load_value[23:0])
            fail($sformatf("write and read together after reset: responses %0d %0d, read %08h, expected %08h",
                           write_response, read_response, read_data, load_value));
        for (int pair = 0; pair < 8; pair++) begin
            logic [31:0] previous = load_value;
            axil_jitter = pair[0];
            load_value = {8'h00, 24'(random_next())};
            fork
                axil_write(ADDR_LOAD, load_value, 4'hF, write_response);
                axil_read(ADDR_LOAD, read_data, read_response);
            join
            if (write_response != RESP_OKAY || read_response != RESP_OKAY
                    || (read_data[23:0] != load_value[23:0] && read_data[23:0] != previous[23:0]))
                fail($sformatf("write and read together: responses %0d %0d, read %08h, expected %08h or %08h",
                               write_response, read_response, read_data, previous, load_value));
        end
        axil_jitter = 1'b1;
        read_expect(ADDR_LOAD, load_value);

        // a slot, with SLOT written again while pending and the table probed while in use
        in_gap_percent = 10;
        out_stall_percent = 20;
        pending_probe = 1'b1;
        write_expect(ADDR_LOAD, LOAD_RESET, RESP_OKAY);
        fork
            run_slots(0, 0);
            begin
                while (!slot_started.exists(0))
                    @(posedge clk);
                read_value(ADDR_STATUS, status);
                if (!status[1])
                    fail($sformatf("STATUS %08h during a slot, slot_active clear", status));
                if (in_accepted < unit_first[slot_unit_first[0] + slot_chunks[0] - 1] - 200) begin
                    if (status[0])
                        fail($sformatf("STATUS %08h before the last D of the slot, user_free set", status));
                    write_expect(ADDR_USER + 12'h3F8, 32'hDEAD_BEEF, RESP_SLVERR);
                    write_expect(ADDR_USER + 12'h3FC, 32'hDEAD_BEEF, RESP_SLVERR);
                    read_expect(ADDR_USER + 12'h3F8, 32'h0, 32'h0, RESP_SLVERR);
                end else begin
                    fail("slot too short to probe the user table while in use");
                end
            end
        join
        pending_probe = 1'b0;
        check_end(slot_chunks[0], 1);
        read_expect(ADDR_USER + 12'h3F8, user_word[127][31:0]);
        read_expect(ADDR_USER + 12'h3FC, user_word[127][63:32]);
    endtask

    task automatic check_reset_values_after_writes(input logic [31:0] load_value);
        read_expect(ADDR_ID, ID_VALUE);
        read_expect(ADDR_AXSTAT, 32'h0);
        read_expect(ADDR_STATUS, {28'h0, STATUS_IDLE});
        read_expect(ADDR_LOAD, load_value);
        read_expect(ADDR_CHUNKS, 32'h0);
        read_expect(ADDR_SLOTS, 32'h0);
    endtask

    // reset while an output beat is taken and an input beat offered; no beat may pass from the first reset cycle on
    task automatic reset_in_traffic(input bit core, input bit axil);
        int skip;
        int waited = 0;
        @(posedge clk);
        skip = random_range(out_index + 10, out_end - (out_end - out_index) / 2);
        wait (out_index >= skip);
        in_gap_percent = 0;
        out_stall_percent = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!(s_axis_re_tvalid && m_axis_eq_tvalid && m_axis_eq_tready) && waited < 5000);
        if (waited >= 5000)
            fail("no cycle with both streams busy");
        if (axil) begin
            fork
                begin
                    logic [31:0] status;
                    int response;
                    axil_read(ADDR_STATUS, status, response);
                end
            join_none
        end
        if (core) begin
            fork
                begin
                    repeat (8) @(posedge clk);
                    if (!axil) begin
                        read_expect(ADDR_AXSTAT, 32'h1);
                        read_expect(ADDR_ID, ID_VALUE);
                    end
                end
            join_none
        end
        reset_pulse(core, axil);
    endtask

    // a reset of one or both domains at a given clk cycle of an access to LOAD
    task automatic reset_in_access(input bit core, input bit axil, input bit write, input int offset);
        logic [31:0] previous;
        logic [31:0] value = {8'h00, 24'(random_next())};
        logic [31:0] data;
        logic [31:0] after;
        int response;
        longint accepted;

        read_value(ADDR_LOAD, previous);
        fork
            begin
                if (write)
                    axil_write(ADDR_LOAD, value, 4'hF, response);
                else
                    axil_read(ADDR_LOAD, data, response);
                accepted = axil_accept_cycle;
            end
            begin
                repeat (offset) @(posedge clk);
                reset_pulse(core, axil);
            end
        join

        // first access after the reset
        read_value(ADDR_LOAD, after);
        if (!axil && response != RESP_OKAY && response != RESP_SLVERR)
            fail($sformatf("access to LOAD across a core reset: response %0d", response));
        if (core && !axil && accepted > core_rise_cycle) begin
            if (response != RESP_OKAY)
                fail($sformatf("access accepted after the core reset answered %0d", response));
            if (accepted - core_rise_cycle > 2 * WAITING_ACCESS_CYCLES + 1)
                fail($sformatf("waiting access accepted %0d clk cycles after rst_n rose", accepted - core_rise_cycle));
        end
        if (core) begin
            logic [31:0] expected = (write && response == RESP_OKAY && accepted > core_rise_cycle) ? value : LOAD_RESET;
            if (after[23:0] != expected[23:0])
                fail($sformatf("LOAD %08h after a core reset at offset %0d, expected %08h", after, offset, expected));
            if (!write && response == RESP_OKAY && data[23:0] != previous[23:0] && data[23:0] != LOAD_RESET[23:0])
                fail($sformatf("LOAD read %08h across a core reset, expected %08h or %08h", data, previous, LOAD_RESET));
        end else begin
            if (write && after[23:0] != value[23:0] && after[23:0] != previous[23:0])
                fail($sformatf("LOAD %08h after a slave reset, expected %08h or %08h", after, previous, value));
            if (!write && after[23:0] != previous[23:0])
                fail($sformatf("LOAD %08h after a slave reset during a read, expected %08h", after, previous));
        end
        write_expect(ADDR_LOAD, value ^ 32'h0055_5555, RESP_OKAY);
        read_expect(ADDR_LOAD, value ^ 32'h0055_5555);
    endtask

    task automatic test_resets();
        int chunks;
        int span;
        longint start;
        int response;

        load_case("idle");
        power_up();
        chunks = slot_chunks[slot_count - 1];
        in_gap_percent = 5;
        out_stall_percent = 10;

        // core reset in mid-traffic, then the slot again
        fork
            run_slots(0, slot_count - 1);
            reset_in_traffic(1'b1, 1'b0);
        join
        read_expect(ADDR_LOAD, LOAD_RESET);
        wait_core_ready();
        clear_slot_marks();
        in_gap_percent = 5;
        out_stall_percent = 10;
        run_slots(0, slot_count - 1);
        check_end(chunks, 1);

        // slave reset in mid-traffic: the slot runs on
        clear_slot_marks();
        fork
            run_slots(slot_count - 1, slot_count - 1);
            reset_in_traffic(1'b0, 1'b1);
        join
        read_expect(ADDR_ID, ID_VALUE);
        in_gap_percent = 5;
        out_stall_percent = 10;
        wait (out_index >= out_end);
        repeat (300) @(posedge clk);
        check_end(2 * chunks, 2);

        // both together in mid-traffic, then the slot again
        clear_slot_marks();
        fork
            run_slots(0, slot_count - 1);
            reset_in_traffic(1'b1, 1'b1);
        join
        read_expect(ADDR_ID, ID_VALUE);
        wait_core_ready();
        check_reset_values();
        clear_slot_marks();
        in_gap_percent = 5;
        out_stall_percent = 10;
        run_slots(0, slot_count - 1);
        check_end(chunks, 1);

        // resets in each cycle of an access, measured first
        axil_jitter = 1'b0;
        start = cycle;
        axil_write(ADDR_LOAD, 32'h0000_0300, 4'hF, response);
        span = int'(cycle - start) + 4;
        $display("access span %0d clk cycles", span);
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset <= span; offset++) begin
                reset_in_access(kind != 1, kind != 0, 1'b1, offset);
                reset_in_access(kind != 1, kind != 0, 1'b0, offset);
            end
        end
        axil_jitter = 1'b1;
        wait_core_ready();
        read_expect(ADDR_ERR, 32'h0);
    endtask

    // main

    int seed = 1;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        if (random_state == 0)
            random_state = 32'h1234_5678;
        for (int word = 0; word < 128; word++) begin
            user_word[word] = '0;
            user_known[word] = 1'b0;
        end
        $display("test %s seed %0d period %0.5f ns", test_name, seed, period_ns);

        case (test_name)
            "workload": test_workload();
            "idle": test_idle();
            "resets": test_resets();
            "regs": test_regs();
            "small": test_stream("small", 15, 20);
            "many": test_stream("many", 5, 10);
            "b2b": test_b2b();
            "backpressure": test_backpressure();
            "framing": test_framing();
            "extremes": test_stream("extremes", 10, 10);
            "doppler": test_stream("doppler", 20, 20);
            "sequence": test_stream("sequence", 10, 15);
            default: fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
