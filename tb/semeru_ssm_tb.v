`timescale 1ns / 1ps

module semeru_ssm_tb;

    // command and expected-beat words as tests/gen_cases.py writes them
    localparam OP_END = 4'd0;
    localparam OP_HEADER = 4'd1;
    localparam OP_BEAT = 4'd2;
    localparam OP_WRITE = 4'd3;
    localparam OP_READ = 4'd4;
    localparam OP_WAIT_OUT = 4'd5;
    localparam OP_WAIT_IDLE = 4'd6;
    localparam OP_WAIT = 4'd7;
    localparam OP_CORE_RESET = 4'd8;
    localparam OP_REG_RESET = 4'd9;
    localparam OP_SAME = 4'd10;
    localparam OP_RACE = 4'd11;
    localparam OP_PENDING = 4'd12;
    localparam OP_STATS = 4'd13;
    localparam OP_SPLIT = 4'd14;
    localparam OP_HOLD = 4'd15;

    localparam REG_CONFIG = 8'h00;
    localparam REG_CONTROL = 8'h04;
    localparam REG_STATUS = 8'h08;
    localparam REG_CHUNK_CYCLES = 8'h24;
    localparam REG_HANDOFF_CYCLES = 8'h28;
    localparam REG_CHUNKS = 8'h2C;

    localparam STATUS_FLAGS = 32'h3F0;

    localparam COMMAND_DEPTH = 32768;
    localparam EXPECTED_DEPTH = 16384;
    localparam PROGRESS_LIMIT = 40000;
    localparam IDLE_LIMIT = 80000;

    // rising edges from a reset's deassertion to the acceptance of a transfer waiting at the port
    localparam CORE_RELEASE_EDGES = 3;
    localparam REG_RELEASE_EDGES = 4;

    // A domain enters reset at the second rising edge of its clock after its reset falls, or at the third
    // when the reset falls within SETUP_WINDOW_NS of the first. A transfer can complete up to that edge.
    localparam ENTRY_EDGES = 2;
    localparam LATE_ENTRY_EDGES = ENTRY_EDGES + 1;
    localparam real SETUP_WINDOW_NS = 0.100;

    // port outputs change no later than this after a rising edge of their clock
    localparam real EDGE_WINDOW_NS = 0.150;

    // a counted handoff between back-to-back tiles, row 0 draining 10 cycles after the last operand
    localparam integer HANDOFF_BACK_TO_BACK = -9;

    reg          clk;
    reg          reg_clk;
    reg          rst_n;
    reg          reg_rst_n;
    reg  [127:0] s_axis_tdata;
    reg  [3:0]   s_axis_tuser;
    reg          s_axis_tvalid;
    wire         s_axis_tready;
    wire [127:0] m_axis_tdata;
    wire [7:0]   m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    reg          m_axis_tready;
    reg  [7:0]   s_axil_awaddr;
    reg          s_axil_awvalid;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata;
    reg  [3:0]   s_axil_wstrb;
    reg          s_axil_wvalid;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready;
    reg  [7:0]   s_axil_araddr;
    reg          s_axil_arvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    semeru_ssm dut (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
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
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    reg [159:0] commands [0:COMMAND_DEPTH-1];
    reg [139:0] expected [0:EXPECTED_DEPTH-1];

    string  test_name;
    string  case_name;
    integer seed;
    real    period_ns;
    real    high_ns;
    real    low_ns;

    // run state
    reg          checking;
    reg  [31:0]  cycle;
    reg  [31:0]  watchdog_limit;
    reg  [31:0]  last_activity;
    reg  [31:0]  activity;
    reg  [31:0]  activity_seen;
    reg  [3:0]   input_profile;
    reg  [3:0]   output_profile;
    reg  [31:0]  input_random;
    reg  [31:0]  output_random;
    reg  [31:0]  output_phase;
    reg          output_stalling;
    reg          output_hold;
    reg  [3:0]   columns;
    reg  [31:0]  chunk_bound;
    reg  [31:0]  chunk_floor;
    integer      paced_gap;
    integer      pointer;
    reg          done;
    reg          x_check;

    // reset windows, counted in rising edges of each domain's clock with its reset low or high
    reg  [1:0]   core_release;
    reg  [1:0]   reg_release;
    reg  [1:0]   core_assert;
    reg  [1:0]   reg_assert;
    reg          core_late;
    reg          reg_late;
    real         clk_rise_ns;
    real         reg_rise_ns;
    real         core_fall_ns;
    real         reg_fall_ns;
    wire [1:0]   core_entry = core_late ? LATE_ENTRY_EDGES : ENTRY_EDGES;
    wire [1:0]   reg_entry = reg_late ? LATE_ENTRY_EDGES : ENTRY_EDGES;
    wire         core_in_reset = rst_n ? core_release < 2'd2 : core_assert >= core_entry;
    wire         reg_in_reset = reg_rst_n ? reg_release < 2'd2 : reg_assert >= reg_entry;

    // stream monitors
    reg  [31:0]  input_count;
    reg  [31:0]  input_cycle;
    reg  [31:0]  expect_index;
    reg  [31:0]  segment_end;
    reg          jump_request;
    reg          jump_done;
    reg  [31:0]  jump_start;
    reg  [31:0]  jump_end;
    reg  [139:0] expected_word;
    reg  [31:0]  repeat_begin;
    reg  [31:0]  repeat_end;
    reg  [31:0]  repeat_left;
    reg          interval_valid;
    reg  [31:0]  last_chunk_cycle;
    reg  [31:0]  chunk_interval [0:31];
    reg  [31:0]  interval_count;
    reg  [31:0]  chunk_outputs;
    reg  [31:0]  chunk_output_cycle [0:3];
    reg          chunk_output_full [0:3];
    reg  [31:0]  worst_interval;
    reg          output_held;
    reg  [136:0] output_held_beat;
    reg  [31:0]  output_cycle;

    // register port monitors
    reg  [31:0]  aw_count;
    reg  [31:0]  w_count;
    reg  [31:0]  b_count;
    reg  [31:0]  ar_count;
    reg  [31:0]  r_count;
    reg  [31:0]  aw_cycle;
    reg  [31:0]  w_cycle;
    reg  [31:0]  ar_cycle;
    reg  [31:0]  reg_edge;
    reg  [31:0]  aw_edge;
    reg  [31:0]  ar_edge;
    reg  [1:0]   last_bresp;
    reg  [1:0]   last_rresp;
    reg  [31:0]  last_rdata;
    reg          b_held;
    reg          r_held;
    reg  [33:0]  r_held_beat;

    // figures
    reg  [31:0]  worst_handoff;
    reg          handoff_seen;
    integer      meetings;
    integer      races;
    reg          back_to_back_seen;
    reg  [31:0]  back_to_back;

    // CLEAR_STATS against chunk ends
    reg          register_phase;
    reg  [31:0]  meet_chunk_time;
    reg  [31:0]  meet_handoff;

    function [31:0] xorshift(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            xorshift = mixed ^ (mixed << 5);
        end
    endfunction

    // the calling process runs on to the end of the time step, so only the first failure is printed
    reg failed;

    task automatic fail(input string message);
        begin
            if (!failed)
                $display("BENCH FAIL %s (run %s, cycle %0d, %0t)", message, case_name, cycle, $time);
            failed = 1'b1;
            $finish;
        end
    endtask

    // clocks: reg_clk rises on every other rising edge of clk
    initial begin
        clk = 1'b0;
        reg_clk = 1'b0;
        period_ns = 0.943;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("clock period %f ns", period_ns);
        end
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        low_ns = period_ns - high_ns;
        /* verilator lint_off ZERODLY */
        forever begin
            #(low_ns);
            clk_rise_ns = $realtime;
            if (!reg_clk)
                reg_rise_ns = $realtime;
            clk = 1'b1;
            reg_clk = ~reg_clk;
            #(high_ns);
            clk = 1'b0;
        end
        /* verilator lint_on ZERODLY */
    end

    // core clock monitors
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n)
            core_release <= 2'd0;
        else if (core_release != 2'd3)
            core_release <= core_release + 2'd1;
        if (rst_n)
            core_assert <= 2'd0;
        else if (core_assert != LATE_ENTRY_EDGES)
            core_assert <= core_assert + 2'd1;
        if (!rst_n && core_assert == 2'd0)
            core_late <= clk_rise_ns - core_fall_ns < SETUP_WINDOW_NS;

        // beats sent up to the edge at which the core enters reset still belong to the cut segment
        if (jump_request != jump_done && core_in_reset) begin
            expect_index <= jump_start;
            segment_end <= jump_end;
            interval_valid <= 1'b0;
            jump_done <= jump_request;
        end

        if (checking) begin
            if (core_in_reset && (s_axis_tready || m_axis_tvalid))
                fail("s_axis_tready or m_axis_tvalid high during core reset");
            if (s_axis_tvalid && s_axis_tready) begin
                if (core_in_reset)
                    fail("input beat accepted during core reset");
                input_count <= input_count + 1;
                input_cycle <= cycle;
            end

            if (output_held && !core_in_reset) begin
                if (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != output_held_beat)
                    fail("output beat changed or withdrawn before it was accepted");
            end
            output_held <= m_axis_tvalid && !m_axis_tready && !core_in_reset;
            output_held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

            if (m_axis_tvalid && m_axis_tready) begin
                output_cycle <= cycle;
                if (core_in_reset)
                    fail("output beat sent during core reset");
                if (expect_index >= segment_end)
                    fail($sformatf("output beat %0d not expected (user %02h last %0d data %032h)",
                        expect_index, m_axis_tuser, m_axis_tlast, m_axis_tdata));
                expected_word = expected[expect_index];
                if (m_axis_tdata !== expected_word[127:0] || m_axis_tuser !== expected_word[135:128] ||
                        m_axis_tlast !== expected_word[136])
                    fail($sformatf("output beat %0d: expected user %02h last %0d data %032h, seen user %02h last %0d data %032h",
                        expect_index, expected_word[135:128], expected_word[136], expected_word[127:0],
                        m_axis_tuser, m_axis_tlast, m_axis_tdata));
                // a short chunk ends its output early, so only pairs of full chunks are timed
                if (expected_word[137]) begin
                    if (interval_valid && expected_word[132:128] == 5'd31) begin
                        $display("chunk ends with beat %0d at cycle %0d, %0d cycles after the previous one",
                            expect_index, cycle, cycle - last_chunk_cycle);
                        if (cycle - last_chunk_cycle > worst_interval)
                            worst_interval <= cycle - last_chunk_cycle;
                        if (interval_count < 32)
                            chunk_interval[interval_count[4:0]] <= cycle - last_chunk_cycle;
                        interval_count <= interval_count + 1;
                    end
                    interval_valid <= expected_word[132:128] == 5'd31;
                    last_chunk_cycle <= cycle;
                    chunk_output_cycle[chunk_outputs[1:0]] <= cycle;
                    chunk_output_full[chunk_outputs[1:0]] <= expected_word[132:128] == 5'd31;
                    chunk_outputs <= chunk_outputs + 1;
                end
                if (repeat_left != 0 && expect_index + 1 == repeat_end) begin
                    expect_index <= repeat_begin;
                    repeat_left <= repeat_left - 1;
                end
                else begin
                    expect_index <= expect_index + 1;
                end
            end

            if (x_check && ^{s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                    s_axil_arready, s_axil_rvalid, scan_out} === 1'bx)
                fail("control output unknown");

            if (cycle > watchdog_limit)
                fail($sformatf("watchdog, run longer than %0d cycles", watchdog_limit));
            activity = input_count + expect_index + aw_count + ar_count + w_count;
            if (activity != activity_seen) begin
                activity_seen <= activity;
                last_activity <= cycle;
            end
            else if (cycle - last_activity > PROGRESS_LIMIT && !done && !output_hold)
                fail($sformatf("no transfer for %0d cycles, %0d of the expected beats seen", PROGRESS_LIMIT, expect_index));
        end
    end

    // register clock monitors
    always @(posedge reg_clk) begin
        reg_edge <= reg_edge + 1;
        if (!reg_rst_n)
            reg_release <= 2'd0;
        else if (reg_release != 2'd3)
            reg_release <= reg_release + 2'd1;
        if (reg_rst_n)
            reg_assert <= 2'd0;
        else if (reg_assert != LATE_ENTRY_EDGES)
            reg_assert <= reg_assert + 2'd1;
        if (!reg_rst_n && reg_assert == 2'd0)
            reg_late <= reg_rise_ns - reg_fall_ns < SETUP_WINDOW_NS;

        if (checking) begin
            if (reg_in_reset && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
                fail("register port ready or valid high during register reset");
            if (s_axil_awvalid && s_axil_awready) begin
                if (reg_in_reset)
                    fail("write address accepted during register reset");
                if (s_axil_bvalid && !s_axil_bready)
                    fail("write address accepted with a write response pending");
                aw_count <= aw_count + 1;
                aw_cycle <= cycle;
                aw_edge <= reg_edge;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                if (reg_in_reset)
                    fail("write data accepted during register reset");
                if (s_axil_bvalid && !s_axil_bready)
                    fail("write data accepted with a write response pending");
                w_count <= w_count + 1;
                w_cycle <= cycle;
            end
            if (s_axil_bvalid && s_axil_bready) begin
                if (reg_in_reset)
                    fail("write response during register reset");
                b_count <= b_count + 1;
                last_bresp <= s_axil_bresp;
            end
            if (s_axil_arvalid && s_axil_arready) begin
                if (reg_in_reset)
                    fail("read address accepted during register reset");
                if (s_axil_rvalid && !s_axil_rready)
                    fail("read address accepted with a read response pending");
                ar_count <= ar_count + 1;
                ar_cycle <= cycle;
                ar_edge <= reg_edge;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                if (reg_in_reset)
                    fail("read response during register reset");
                r_count <= r_count + 1;
                last_rdata <= s_axil_rdata;
                last_rresp <= s_axil_rresp;
            end

            if (b_held && !reg_in_reset && !s_axil_bvalid)
                fail("write response withdrawn before it was accepted");
            if (r_held && !reg_in_reset && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held_beat))
                fail("read response changed before it was accepted");
            b_held <= s_axil_bvalid && !s_axil_bready && !reg_in_reset;
            r_held <= s_axil_rvalid && !s_axil_rready && !reg_in_reset;
            r_held_beat <= {s_axil_rresp, s_axil_rdata};
        end
    end

    always @(negedge rst_n)
        core_fall_ns = $realtime;

    always @(negedge reg_rst_n)
        reg_fall_ns = $realtime;

    // port outputs against their clock edges
    always @(s_axis_tready or m_axis_tvalid) begin
        if (checking && $realtime - clk_rise_ns > EDGE_WINDOW_NS)
            fail($sformatf("s_axis_tready %0d m_axis_tvalid %0d changed %0d ps after a rising edge of clk",
                s_axis_tready, m_axis_tvalid, $rtoi(($realtime - clk_rise_ns) * 1000.0 + 0.5)));
    end

    always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid) begin
        if (checking && $realtime - reg_rise_ns > EDGE_WINDOW_NS)
            fail($sformatf("AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d changed %0d ps after a rising edge of reg_clk",
                s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                $rtoi(($realtime - reg_rise_ns) * 1000.0 + 0.5)));
    end

    // output back-pressure
    always @(negedge clk) begin
        output_random = xorshift(output_random);
        case (output_profile)
            4'd1: m_axis_tready = output_random[2:0] < 3'd5;
            4'd2: begin
                if (output_phase == 0) begin
                    output_stalling = !output_stalling;
                    output_phase = output_stalling ? 32'd100 + {22'd0, output_random[9:0]} : 32'd20 + {23'd0, output_random[18:10]};
                end
                else begin
                    output_phase = output_phase - 1;
                end
                m_axis_tready = !output_stalling && output_random[22:20] != 3'd0;
            end
            default: m_axis_tready = 1'b1;
        endcase
        if (output_hold)
            m_axis_tready = 1'b0;
    end

    function integer input_gap(input integer dummy);
        begin
            input_random = xorshift(input_random);
            input_gap = 0;
            case (input_profile)
                4'd1: if (input_random[1:0] == 2'd0) input_gap = 1 + {29'd0, input_random[4:2]};
                4'd2: begin
                    if (input_random[7:0] < 8'd4)
                        input_gap = 50 + {23'd0, input_random[16:8]};
                    else if (input_random[2:0] == 3'd0)
                        input_gap = 1 + {30'd0, input_random[10:9]};
                end
                4'd3: input_gap = paced_gap;
                default: input_gap = 0;
            endcase
        end
    endfunction

    // stream and register tasks, all started and ended on a falling edge of clk
    task automatic present_beat(input [159:0] command);
        reg [31:0] start;
        begin
            if (command[159:156] != OP_BEAT)
                fail($sformatf("case file: command %0d is not a beat", pointer));
            s_axis_tdata = command[127:0];
            s_axis_tuser = command[131:128];
            s_axis_tvalid = 1'b1;
            start = input_count;
            @(negedge clk);
            while (input_count == start)
                @(negedge clk);
            s_axis_tvalid = 1'b0;
        end
    endtask

    task automatic send_beat(input [159:0] command);
        integer gap;
        begin
            gap = input_gap(0);
            repeat (gap) @(negedge clk);
            present_beat(command);
        end
    endtask

    task automatic axi_write(input [7:0] address, input [31:0] data, input [3:0] strobe, output [1:0] response);
        reg [31:0] aw_start;
        reg [31:0] w_start;
        reg [31:0] b_start;
        begin
            aw_start = aw_count;
            w_start = w_count;
            b_start = b_count;
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = strobe;
            s_axil_wvalid = 1'b1;
            while (s_axil_awvalid || s_axil_wvalid) begin
                @(negedge clk);
                if (aw_count != aw_start)
                    s_axil_awvalid = 1'b0;
                if (w_count != w_start)
                    s_axil_wvalid = 1'b0;
            end
            while (b_count == b_start)
                @(negedge clk);
            response = last_bresp;
        end
    endtask

    task automatic axi_read(input [7:0] address, output [31:0] data, output [1:0] response);
        reg [31:0] ar_start;
        reg [31:0] r_start;
        begin
            ar_start = ar_count;
            r_start = r_count;
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            while (s_axil_arvalid) begin
                @(negedge clk);
                if (ar_count != ar_start)
                    s_axil_arvalid = 1'b0;
            end
            while (r_count == r_start)
                @(negedge clk);
            data = last_rdata;
            response = last_rresp;
        end
    endtask

    task automatic check_write(input [7:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected_response);
        reg [1:0] response;
        begin
            axi_write(address, data, strobe, response);
            if (response != expected_response)
                fail($sformatf("write of %08h to %02h: response %0d, expected %0d", data, address, response, expected_response));
        end
    endtask

    task automatic check_read(input [7:0] address, input [31:0] value, input [31:0] mask, input [1:0] expected_response);
        reg [31:0] data;
        reg [1:0] response;
        begin
            axi_read(address, data, response);
            if (response != expected_response || (data & mask) != value)
                fail($sformatf("read of %02h: %08h response %0d, expected %08h (mask %08h) response %0d",
                    address, data, response, value, mask, expected_response));
        end
    endtask

    task automatic wait_idle;
        reg [31:0] data;
        reg [1:0] response;
        reg [31:0] start;
        begin
            start = cycle;
            axi_read(REG_STATUS, data, response);
            while (data[0]) begin
                if (cycle - start > IDLE_LIMIT)
                    fail($sformatf("STATUS.BUSY still set after %0d cycles", IDLE_LIMIT));
                repeat (32) @(negedge clk);
                axi_read(REG_STATUS, data, response);
            end
        end
    endtask

    // beat offered on the falling edge of clk after the core enters reset
    task automatic offer_in_reset(input [159:0] beat);
        begin
            while (!core_in_reset)
                @(negedge clk);
            if (rst_n)
                fail("core reset released before the waiting beat was offered");
            s_axis_tdata = beat[127:0];
            s_axis_tuser = beat[131:128];
            s_axis_tvalid = 1'b1;
        end
    endtask

    // Core reset with register reads going on and the next beat waiting at the port. The beat is offered
    // once the core is in reset, since one taken at the two edges before would be lost to the reset.
    task automatic core_reset(input [159:0] command);
        reg [159:0] beat;
        reg [31:0] start;
        reg [31:0] released;
        integer hold;
        begin
            beat = commands[pointer];
            pointer = pointer + 1;
            hold = {16'd0, command[143:128]};
            rst_n = 1'b0;
            jump_start = command[31:0];
            jump_end = command[63:32];
            jump_request = !jump_request;
            if (beat[159:156] != OP_BEAT)
                fail("case file: a core reset must be followed by a beat");
            start = input_count;
            released = 0;
            fork
                begin
                    repeat (hold) @(negedge clk);
                    rst_n = 1'b1;
                    released = cycle;
                end
                begin
                    check_read(8'h0C, command[95:64], 32'hFFFFFFFF, 2'd0);
                    check_read(REG_CHUNKS, 32'd0, 32'hFFFFFFFF, 2'd0);
                    check_read(REG_HANDOFF_CYCLES, 32'd0, 32'hFFFFFFFF, 2'd0);
                    check_read(8'h0C, command[95:64], 32'hFFFFFFFF, 2'd0);
                end
                begin
                    offer_in_reset(beat);
                    while (input_count == start) begin
                        @(negedge clk);
                        if (rst_n && cycle - released > 8)
                            fail("beat waiting at the end of a core reset was not accepted");
                    end
                    s_axis_tvalid = 1'b0;
                end
            join
            if (input_cycle - released != CORE_RELEASE_EDGES - 1)
                fail($sformatf("beat waiting at the end of a core reset accepted at clk edge %0d after the release, expected %0d",
                    input_cycle - released + 1, CORE_RELEASE_EDGES));
            $display("core reset of %0d cycles ends at cycle %0d, waiting beat accepted at clk edge %0d", hold, released,
                input_cycle - released + 1);
        end
    endtask

    // Register reset with the input stream going on and a read and a write waiting at the port. They are
    // offered once the register domain is in reset, since a request taken at the two edges before would get
    // no response.
    task automatic register_reset(input [159:0] command);
        reg [31:0] ar_start;
        reg [31:0] aw_start;
        reg [31:0] w_start;
        reg [31:0] b_start;
        reg [31:0] r_start;
        reg [31:0] fell;
        reg [31:0] released;
        reg [31:0] released_edge;
        reg [31:0] probe_mask;
        integer hold;
        integer count;
        integer first;
        integer index;
        begin
            hold = {16'd0, command[143:128]};
            count = {16'd0, command[15:0]};
            probe_mask = command[145] ? {22'd0, command[155:146]} : 32'hFFFFFFFF;
            first = pointer;
            pointer = pointer + count;
            if (command[144]) begin
                s_axil_bready = 1'b0;
                b_start = b_count;
                axi_offer_write(command[119:112], {24'd0, command[127:120]});
                while (!s_axil_bvalid)
                    @(negedge clk);
            end
            reg_rst_n = 1'b0;
            fell = cycle;
            ar_start = ar_count;
            aw_start = aw_count;
            w_start = w_count;
            b_start = b_count;
            r_start = r_count;
            released = 0;
            fork
                begin
                    while (!reg_in_reset)
                        @(negedge clk);
                    s_axil_araddr = command[103:96];
                    s_axil_arvalid = 1'b1;
                    s_axil_awaddr = command[111:104];
                    s_axil_awvalid = 1'b1;
                    s_axil_wdata = command[63:32];
                    s_axil_wstrb = 4'hF;
                    s_axil_wvalid = 1'b1;
                    if (cycle >= fell + 2 * hold)
                        fail("case file: register reset too short to offer the waiting read and write");
                    while (cycle < fell + 2 * hold)
                        @(negedge clk);
                    if (b_count != b_start)
                        fail("write response given during register reset");
                    s_axil_bready = 1'b1;
                    reg_rst_n = 1'b1;
                    released = cycle;
                    released_edge = reg_edge;
                    while (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid) begin
                        @(negedge clk);
                        if (ar_count != ar_start)
                            s_axil_arvalid = 1'b0;
                        if (aw_count != aw_start)
                            s_axil_awvalid = 1'b0;
                        if (w_count != w_start)
                            s_axil_wvalid = 1'b0;
                        if (cycle - released > 14)
                            fail("access waiting at the end of a register reset was not accepted");
                    end
                    while (b_count == b_start || r_count == r_start)
                        @(negedge clk);
                    repeat (8) @(negedge clk);
                    if (b_count != b_start + 1)
                        fail("write outstanding at a register reset was answered after it");
                    if (ar_edge - released_edge != REG_RELEASE_EDGES - 1 || aw_edge - released_edge != REG_RELEASE_EDGES - 1)
                        fail($sformatf("read and write waiting at the end of a register reset accepted at reg_clk edges %0d and %0d after the release, expected %0d",
                            ar_edge - released_edge + 1, aw_edge - released_edge + 1, REG_RELEASE_EDGES));
                    if ((last_rdata & probe_mask) != command[95:64] || last_rresp != 2'd0 || last_bresp != 2'd0)
                        fail($sformatf("first access after register reset: read of %02h %08h (mask %08h) response %0d, write response %0d, expected %08h",
                            command[103:96], last_rdata, probe_mask, last_rresp, last_bresp, command[95:64]));
                    $display("register reset ends at cycle %0d, waiting read and write accepted at reg_clk edge %0d",
                        released, ar_edge - released_edge + 1);
                end
                begin
                    for (index = first; index < first + count; index = index + 1)
                        send_beat(commands[index]);
                end
            join
        end
    endtask

    // read and write of one address accepted together
    task automatic same_cycle(input [159:0] command);
        reg [31:0] ar_start;
        reg [31:0] aw_start;
        reg [31:0] w_start;
        reg [31:0] b_start;
        reg [31:0] r_start;
        begin
            ar_start = ar_count;
            aw_start = aw_count;
            w_start = w_count;
            b_start = b_count;
            r_start = r_count;
            s_axil_araddr = command[135:128];
            s_axil_arvalid = 1'b1;
            s_axil_awaddr = command[135:128];
            s_axil_awvalid = 1'b1;
            s_axil_wdata = command[31:0];
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1'b1;
            while (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid) begin
                @(negedge clk);
                if (ar_count != ar_start)
                    s_axil_arvalid = 1'b0;
                if (aw_count != aw_start)
                    s_axil_awvalid = 1'b0;
                if (w_count != w_start)
                    s_axil_wvalid = 1'b0;
            end
            if (ar_cycle != aw_cycle || aw_cycle != w_cycle)
                fail("read and write presented together were not accepted in one cycle");
            while (b_count == b_start || r_count == r_start)
                @(negedge clk);
            if ((last_rdata & command[95:64]) != command[63:32] || last_rresp != 2'd0 || last_bresp != 2'd0)
                fail($sformatf("read beside a write of %02h: %08h, expected the old value %08h",
                    command[135:128], last_rdata, command[63:32]));
        end
    endtask

    // write offered without waiting for its response
    reg [31:0] offer_aw_start;
    reg [31:0] offer_w_start;

    task automatic axi_offer_write_start(input [7:0] address, input [31:0] data);
        begin
            offer_aw_start = aw_count;
            offer_w_start = w_count;
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1'b1;
        end
    endtask

    task automatic axi_offer_write_finish;
        begin
            while (s_axil_awvalid || s_axil_wvalid) begin
                @(negedge clk);
                if (aw_count != offer_aw_start)
                    s_axil_awvalid = 1'b0;
                if (w_count != offer_w_start)
                    s_axil_wvalid = 1'b0;
            end
        end
    endtask

    task automatic axi_offer_write(input [7:0] address, input [31:0] data);
        begin
            axi_offer_write_start(address, data);
            axi_offer_write_finish;
        end
    endtask

    // register write against a sequence-start beat: at the same edge the write acts from the next
    // sequence, one edge earlier it acts on this one
    task automatic start_meeting(input [159:0] command);
        reg [159:0] beat;
        reg [31:0] beat_start;
        reg [31:0] write_start;
        reg [31:0] b_start;
        begin
            beat = commands[pointer];
            pointer = pointer + 1;
            if (beat[159:156] != OP_BEAT || beat[131:128] != 4'b1100)
                fail("case file: a start meeting needs a sequence-start beat");
            beat_start = input_count;
            write_start = aw_count;
            b_start = b_count;
            axi_offer_write_start(command[135:128], command[31:0]);
            if (command[137]) begin
                while (aw_count == write_start)
                    @(negedge clk);
            end
            else begin
                // offer the beat just before the reg_clk edge at which the write will be taken
                @(negedge clk);
                while (reg_clk || !s_axil_awready || !s_axil_wready || !s_axis_tready) begin
                    if (aw_count != write_start)
                        fail("write taken before the sequence-start beat could be offered with it");
                    @(negedge clk);
                end
            end
            s_axis_tdata = beat[127:0];
            s_axis_tuser = beat[131:128];
            s_axis_tvalid = 1'b1;
            while (input_count == beat_start || s_axil_awvalid || s_axil_wvalid) begin
                @(negedge clk);
                if (input_count != beat_start)
                    s_axis_tvalid = 1'b0;
                if (aw_count != offer_aw_start)
                    s_axil_awvalid = 1'b0;
                if (w_count != offer_w_start)
                    s_axil_wvalid = 1'b0;
            end
            s_axis_tvalid = 1'b0;
            while (b_count == b_start)
                @(negedge clk);
            $display("write of %02h accepted %0d cycles before the sequence-start beat", command[135:128],
                $signed(input_cycle - aw_cycle));
            if (command[137] && input_cycle <= aw_cycle)
                fail("sequence-start beat accepted before the write that should precede it");
            if (!command[137] && input_cycle > aw_cycle)
                fail("write accepted before the sequence-start beat that it should meet");
        end
    endtask

    // status bit set by a beat against its clear by a write, at a chosen offset
    task automatic race(input [159:0] command);
        reg [159:0] beat;
        reg [31:0] beat_cycle;
        reg [31:0] write_cycle;
        reg [31:0] data;
        reg [1:0] response;
        integer bit_index;
        begin
            beat = commands[pointer];
            pointer = pointer + 1;
            bit_index = {27'd0, command[36:32]};
            fork
                begin
                    repeat ({24'd0, command[135:128]}) @(negedge clk);
                    present_beat(beat);
                    beat_cycle = input_cycle;
                end
                begin
                    repeat ({24'd0, command[143:136]}) @(negedge clk);
                    axi_write(REG_STATUS, command[31:0], 4'hF, response);
                    write_cycle = aw_cycle;
                end
            join
            repeat (24) @(negedge clk);
            axi_read(REG_STATUS, data, response);
            races = races + 1;
            $display("status bit %0d set %0d cycles after its clear: reads %0d", bit_index,
                $signed(beat_cycle - write_cycle), data[bit_index]);
            if (beat_cycle + 2 >= write_cycle && beat_cycle <= write_cycle + 2)
                meetings = meetings + 1;
            if (beat_cycle >= write_cycle + 6 && !data[bit_index])
                fail($sformatf("STATUS bit %0d set %0d cycles after its clear was lost", bit_index, beat_cycle - write_cycle));
            if (beat_cycle + 16 <= write_cycle && data[bit_index])
                fail($sformatf("STATUS bit %0d not cleared by a write %0d cycles after it was set", bit_index, write_cycle - beat_cycle));
        end
    endtask

    // a second access waits while the first one's response is held
    task automatic pending(input [159:0] command);
        reg [31:0] a_start;
        reg [31:0] b_start;
        reg [31:0] r_start;
        reg [31:0] first_data;
        reg [1:0] response;
        integer wait_cycles;
        begin
            if (!command[128]) begin
                b_start = b_count;
                s_axil_bready = 1'b0;
                axi_offer_write(command[143:136], command[31:0]);
                axi_offer_write_start(command[39:32], command[95:64]);
                for (wait_cycles = 0; wait_cycles < 12; wait_cycles = wait_cycles + 1)
                    @(negedge clk);
                if (!s_axil_bvalid)
                    fail("write response not held while BREADY was low");
                s_axil_bready = 1'b1;
                axi_offer_write_finish;
                while (b_count < b_start + 2)
                    @(negedge clk);
                if (last_bresp != 2'd0)
                    fail("write behind a held response failed");
            end
            else begin
                r_start = r_count;
                s_axil_rready = 1'b0;
                s_axil_araddr = command[143:136];
                s_axil_arvalid = 1'b1;
                a_start = ar_count;
                while (s_axil_arvalid) begin
                    @(negedge clk);
                    if (ar_count != a_start)
                        s_axil_arvalid = 1'b0;
                end
                s_axil_araddr = command[39:32];
                s_axil_arvalid = 1'b1;
                a_start = ar_count;
                for (wait_cycles = 0; wait_cycles < 12; wait_cycles = wait_cycles + 1)
                    @(negedge clk);
                if (!s_axil_rvalid || s_axil_rdata != command[31:0])
                    fail($sformatf("held read response %08h, expected %08h", s_axil_rdata, command[31:0]));
                s_axil_rready = 1'b1;
                while (r_count == r_start)
                    @(negedge clk);
                first_data = last_rdata;
                while (s_axil_arvalid || r_count < r_start + 2) begin
                    @(negedge clk);
                    if (ar_count != a_start)
                        s_axil_arvalid = 1'b0;
                end
                if (first_data != command[31:0] || last_rdata != command[95:64])
                    fail($sformatf("reads behind a held response: %08h %08h, expected %08h %08h",
                        first_data, last_rdata, command[31:0], command[95:64]));
            end
        end
    endtask

    // write address and data offered apart
    task automatic split_write(input [159:0] command);
        reg [31:0] aw_start;
        reg [31:0] w_start;
        reg [31:0] b_start;
        integer wait_cycles;
        begin
            aw_start = aw_count;
            w_start = w_count;
            b_start = b_count;
            s_axil_awaddr = command[143:136];
            s_axil_wdata = command[31:0];
            s_axil_wstrb = 4'hF;
            if (command[128])
                s_axil_wvalid = 1'b1;
            else
                s_axil_awvalid = 1'b1;
            for (wait_cycles = 0; wait_cycles < 8; wait_cycles = wait_cycles + 1)
                @(negedge clk);
            if (aw_count != aw_start || w_count != w_start)
                fail("write address or data accepted alone");
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
            while (s_axil_awvalid || s_axil_wvalid) begin
                @(negedge clk);
                if (aw_count != aw_start)
                    s_axil_awvalid = 1'b0;
                if (w_count != w_start)
                    s_axil_wvalid = 1'b0;
            end
            if (aw_cycle != w_cycle)
                fail("write address and data accepted in different cycles");
            while (b_count == b_start)
                @(negedge clk);
            if (last_bresp != 2'd0)
                fail("split write failed");
        end
    endtask

    // statistics against their bounds
    task automatic check_stats(input [159:0] command);
        reg [31:0] chunks;
        reg [31:0] handoff;
        reg [31:0] chunk_cycles;
        reg [31:0] status;
        reg [31:0] derived;
        reg [1:0] latest;
        reg [1:0] response;
        begin
            if (command[134])
                check_period(command);
            axi_read(REG_CHUNKS, chunks, response);
            axi_read(REG_HANDOFF_CYCLES, handoff, response);
            axi_read(REG_CHUNK_CYCLES, chunk_cycles, response);
            axi_read(REG_STATUS, status, response);
            $display("statistics: CHUNKS %0d CHUNK_CYCLES %0d HANDOFF_CYCLES %0d HANDOFF_VALID %0d, worst chunk interval at the ports %0d",
                chunks, chunk_cycles, $signed(handoff), status[3], worst_interval);
            if (command[16] && chunks != {16'd0, command[15:0]})
                fail($sformatf("CHUNKS %0d, expected %0d", chunks, command[15:0]));
            if (command[128] && status[3] != command[129])
                fail($sformatf("STATUS.HANDOFF_VALID %0d, expected %0d", status[3], command[129]));
            if (status[3]) begin
                if (handoff[31:16] != {16{handoff[15]}})
                    fail($sformatf("HANDOFF_CYCLES %08h not sign-extended", handoff));
                if ($signed(handoff) > 11 || $signed(handoff) < -32)
                    fail($sformatf("HANDOFF_CYCLES %0d outside -32 to 11", $signed(handoff)));
                if (!handoff_seen || $signed(handoff) > $signed(worst_handoff))
                    worst_handoff = handoff;
                handoff_seen = 1'b1;
            end
            else if (handoff != 0) begin
                fail($sformatf("HANDOFF_CYCLES %0d with HANDOFF_VALID low", $signed(handoff)));
            end
            if (chunks == 0 && chunk_cycles != 0)
                fail($sformatf("CHUNK_CYCLES %0d with no chunk computed", chunk_cycles));
            if (chunks != 0 && chunk_cycles < chunk_floor)
                fail($sformatf("CHUNK_CYCLES %0d below the %0d operand cycles of a chunk", chunk_cycles, chunk_floor));
            // Every whole chunk leaves its last beat at the same point of its own schedule, so the
            // interval between the last beats of two of them is one chunk time plus the handoff between.
            if (command[133]) begin
                latest = chunk_outputs[1:0] - 2'd1;
                if (chunk_outputs < 2 || !chunk_output_full[latest] || !chunk_output_full[latest - 2'd1])
                    fail("case file: the handoff at the output needs two whole chunks");
                derived = chunk_output_cycle[latest] - chunk_output_cycle[latest - 2'd1] - chunk_cycles;
                $display("handoff from the last two chunk ends at the output %0d, %0s", $signed(derived),
                    status[3] ? "counted" : "not counted");
                if (status[3]) begin
                    if (handoff != derived)
                        fail($sformatf("HANDOFF_CYCLES %0d, the output gives %0d", $signed(handoff), $signed(derived)));
                    back_to_back = derived;
                    back_to_back_seen = 1'b1;
                end
                else if (!back_to_back_seen) begin
                    fail("no counted handoff measured before the late chunk");
                end
                else if ($signed(derived) <= $signed(back_to_back)) begin
                    fail($sformatf("a chunk that started back to back (handoff %0d) was not counted", $signed(derived)));
                end
            end
            if (command[130] && chunk_cycles > chunk_bound)
                fail($sformatf("CHUNK_CYCLES %0d over %0d", chunk_cycles, chunk_bound));
            if (command[130] && worst_interval > chunk_bound)
                fail($sformatf("chunk interval at the ports %0d over %0d", worst_interval, chunk_bound));
            if (command[132]) begin
                if (worst_interval == 0 || !handoff_seen)
                    fail("no chunk interval or handoff measured for the figures");
                $display("FIGURE chunk_cycles %0d", worst_interval);
                $display("FIGURE handoff_cycles %0d", $signed(worst_handoff));
                $display("FIGURE array_cols %0d", columns);
            end
        end
    endtask

    // register accesses at a chosen reg_clk edge: the request rises three clk cycles before it, so the
    // ready that answers one reg_clk cycle later falls on that edge
    task automatic wait_cycle(input [31:0] target);
        begin
            if (cycle > target)
                fail($sformatf("cycle %0d passed before its planned access", target));
            while (cycle < target)
                @(negedge clk);
        end
    endtask

    function [31:0] register_edge(input [31:0] target);
        register_edge = target + {31'd0, target[0] ^ register_phase};
    endfunction

    task automatic read_at(input [7:0] address, input [31:0] edge_cycle, output [31:0] data);
        reg [1:0] response;
        begin
            wait_cycle(edge_cycle - 3);
            axi_read(address, data, response);
            if (ar_cycle != edge_cycle)
                fail($sformatf("read planned for cycle %0d taken in cycle %0d", edge_cycle, ar_cycle));
        end
    endtask

    task automatic write_at(input [7:0] address, input [31:0] data, input [31:0] edge_cycle);
        reg [1:0] response;
        begin
            wait_cycle(edge_cycle - 3);
            axi_write(address, data, 4'hF, response);
            if (aw_cycle != edge_cycle)
                fail($sformatf("write planned for cycle %0d taken in cycle %0d", edge_cycle, aw_cycle));
        end
    endtask

    task automatic wait_chunks(input [31:0] count);
        reg [31:0] data;
        reg [1:0] response;
        reg [31:0] start;
        begin
            start = cycle;
            axi_read(REG_CHUNKS, data, response);
            while (data != count) begin
                if (cycle - start > 4 * chunk_bound)
                    fail($sformatf("CHUNKS still %0d, waiting for %0d", data, count));
                axi_read(REG_CHUNKS, data, response);
            end
        end
    endtask

    task automatic wait_status(input [15:0] value, input [15:0] mask);
        reg [31:0] data;
        reg [1:0] response;
        reg [31:0] start;
        begin
            start = cycle;
            axi_read(REG_STATUS, data, response);
            while ((data & {16'd0, mask}) != {16'd0, value}) begin
                if (cycle - start > 2 * chunk_bound)
                    fail($sformatf("STATUS still %08h, waiting for %04h (mask %04h)", data, value, mask));
                axi_read(REG_STATUS, data, response);
            end
        end
    endtask

    // cycle of the last output beat of a sequence's chunk
    task automatic chunk_anchor(input [31:0] base, input integer chunk, output [31:0] anchor);
        reg [31:0] outputs;
        begin
            outputs = base + chunk + 1;
            while (chunk_outputs < outputs)
                @(negedge clk);
            if (chunk_outputs != outputs)
                fail($sformatf("output of chunk %0d passed before its measurement", chunk));
            anchor = chunk_output_cycle[outputs[1:0] - 2'd1];
        end
    endtask

    // CLEAR_STATS against chunk ends. A chunk end is first bracketed by reads of CHUNKS, then one
    // read a chunk narrows it to the cycle: CHUNKS read at an edge shows an end before that edge, and
    // HANDOFF_VALID, which lands one cycle after the end, shows an end two cycles before it. Two later
    // chunk ends then meet a clear each, taken 0 and 2 (or 1 and 3) cycles before the end.
    task automatic clear_meets_chunk_end(input [159:0] command);
        integer first;
        integer count;
        integer chunks;
        integer beat;
        integer chunk;
        integer low;
        integer high;
        integer threshold;
        integer offset;
        integer delta;
        integer trial;
        reg [31:0] base;
        reg [31:0] anchor;
        reg [31:0] previous;
        reg [31:0] data;
        reg [31:0] status;
        reg [31:0] derived;
        reg [31:0] chunk_time;
        reg [31:0] handoff;
        reg use_status;
        reg seen;
        reg chunk_kept;
        reg handoff_kept;
        reg [1:0] response;
        begin
            count = {16'd0, command[15:0]};
            chunks = {24'd0, command[23:16]};
            first = pointer;
            pointer = pointer + count;
            base = chunk_outputs;
            if (chunks < 7)
                fail("case file: the clears need seven chunks");
            fork
                begin
                    for (beat = first; beat < first + count; beat = beat + 1)
                        present_beat(commands[beat]);
                end
                begin
                    // bracket the first chunk end
                    chunk_anchor(base, 0, anchor);
                    low = -1;
                    axi_read(REG_CHUNKS, data, response);
                    while (data == 0) begin
                        low = ar_cycle - anchor;
                        if (low > 2 * chunk_bound)
                            fail("CHUNKS did not count the chunk");
                        axi_read(REG_CHUNKS, data, response);
                    end
                    if (low < 0)
                        fail("chunk end passed before CHUNKS was first read");
                    high = ar_cycle - anchor - 1;
                    axi_read(REG_CHUNK_CYCLES, meet_chunk_time, response);
                    axi_read(REG_HANDOFF_CYCLES, meet_handoff, response);
                    axi_read(REG_STATUS, status, response);
                    if (!status[3])
                        fail("handoff between buffered chunks not counted");

                    // the counted handoff against the output
                    previous = anchor;
                    chunk_anchor(base, 1, anchor);
                    derived = anchor - previous - meet_chunk_time;
                    $display("chunk time %0d, handoff %0d, from the output %0d", meet_chunk_time,
                        $signed(meet_handoff), $signed(derived));
                    if (meet_handoff != derived)
                        fail($sformatf("HANDOFF_CYCLES %0d, the output gives %0d", $signed(meet_handoff), $signed(derived)));
                    back_to_back = derived;
                    back_to_back_seen = 1'b1;

                    // three single reads, each after a clear early in its chunk; once the end is found
                    // to the cycle the rest read just either side of it
                    for (chunk = 1; chunk <= 3; chunk = chunk + 1) begin
                        chunk_anchor(base, chunk, anchor);
                        if (low == high)
                            threshold = (chunk % 2) ? low : low + 1;
                        else
                            threshold = low + (high - low + 2) / 2;
                        use_status = ((anchor + threshold) % 2) != register_phase;
                        offset = use_status ? threshold + 1 : threshold;
                        write_at(REG_CONTROL, 32'd1, register_edge(anchor + 16));
                        if (use_status) begin
                            read_at(REG_STATUS, anchor + offset, data);
                            seen = data[3];
                        end
                        else begin
                            read_at(REG_CHUNKS, anchor + offset, data);
                            seen = data != 0;
                        end
                        $display("%0s read %0d cycles after the last output beat: %0s", use_status ? "HANDOFF_VALID" : "CHUNKS",
                            offset, seen ? "updated" : "not updated");
                        if (seen)
                            high = (threshold - 1 < high) ? threshold - 1 : high;
                        else
                            low = (threshold > low) ? threshold : low;
                        if (low > high)
                            fail($sformatf("reads of CHUNKS and HANDOFF_VALID disagree on the chunk end (%0s %0s at %0d)",
                                use_status ? "HANDOFF_VALID" : "CHUNKS", seen ? "updated" : "not updated", offset));
                    end
                    if (low != high)
                        fail($sformatf("chunk end found only between %0d and %0d cycles after the last output beat", low, high));
                    $display("chunk end %0d cycles after the last output beat", low);

                    // a clear against each of the next two chunk ends
                    for (trial = 0; trial < 2; trial = trial + 1) begin
                        chunk_anchor(base, 4 + trial, anchor);
                        offset = register_edge(anchor + low - 3) - anchor + 2 * trial;
                        delta = low - offset;
                        write_at(REG_CONTROL, 32'd1, anchor + offset);
                        wait_cycle(anchor + offset + 24);
                        axi_read(REG_CHUNKS, data, response);
                        axi_read(REG_CHUNK_CYCLES, chunk_time, response);
                        axi_read(REG_HANDOFF_CYCLES, handoff, response);
                        axi_read(REG_STATUS, status, response);
                        $display("CLEAR_STATS taken %0d cycles before a chunk end: CHUNKS %0d CHUNK_CYCLES %0d HANDOFF_VALID %0d HANDOFF_CYCLES %0d",
                            delta, data, chunk_time, status[3], $signed(handoff));

                        // the clear acts in the two clk cycles after the write is taken and wins over an
                        // update in either of them; a handoff lands one cycle after the chunk end
                        chunk_kept = delta >= 3;
                        handoff_kept = delta >= 2;
                        if (data != (chunk_kept ? 32'd1 : 32'd0) || chunk_time != (chunk_kept ? meet_chunk_time : 32'd0))
                            fail($sformatf("clear %0d cycles before a chunk end: CHUNKS %0d CHUNK_CYCLES %0d, expected %0d %0d",
                                delta, data, chunk_time, chunk_kept, chunk_kept ? meet_chunk_time : 0));
                        if (status[3] != handoff_kept || handoff != (handoff_kept ? meet_handoff : 32'd0))
                            fail($sformatf("clear %0d cycles before a chunk end: HANDOFF_VALID %0d HANDOFF_CYCLES %0d, expected %0d %0d",
                                delta, status[3], $signed(handoff), handoff_kept, handoff_kept ? $signed(meet_handoff) : 0));
                    end
                end
            join
        end
    endtask

    // Core reset with a STATUS read at the third clk edge after the release, the first at which a transfer
    // can complete. The release moves by a cycle where needed so that this edge is also a reg_clk edge.
    // The read during the reset and the waiting beat are offered once the core is in reset, so that the
    // read is taken after the core's registers have reset and the beat is not lost to the reset.
    task automatic core_reset_read(input [159:0] command);
        reg [159:0] beat;
        reg [31:0] start;
        reg [31:0] released;
        reg [31:0] read_edge;
        reg [31:0] mask;
        reg [31:0] data;
        begin
            beat = commands[pointer];
            pointer = pointer + 1;
            if (beat[159:156] != OP_BEAT)
                fail("case file: a core reset must be followed by a beat");
            mask = {22'd0, command[121:112]};
            released = cycle + {16'd0, command[143:128]};
            if (released[0] != register_phase)
                released = released + 1;
            read_edge = released + CORE_RELEASE_EDGES - 1;
            rst_n = 1'b0;
            jump_start = command[31:0];
            jump_end = command[63:32];
            jump_request = !jump_request;
            start = input_count;
            fork
                begin
                    while (cycle < released)
                        @(negedge clk);
                    rst_n = 1'b1;
                end
                begin
                    while (!core_in_reset)
                        @(negedge clk);
                    check_read(REG_STATUS, 32'd0, 32'h3FF, 2'd0);
                    read_at(REG_STATUS, read_edge, data);
                    if ((data & mask) != command[105:96])
                        fail($sformatf("STATUS %08h in the first cycle after a core reset, expected %08h (mask %08h)",
                            data, command[105:96], mask));
                end
                begin
                    offer_in_reset(beat);
                    while (input_count == start) begin
                        @(negedge clk);
                        if (rst_n && cycle - released > 8)
                            fail("beat waiting at the end of a core reset was not accepted");
                    end
                    s_axis_tvalid = 1'b0;
                end
            join
            if (input_cycle - released != CORE_RELEASE_EDGES - 1)
                fail($sformatf("beat waiting at the end of a core reset accepted at clk edge %0d after the release, expected %0d",
                    input_cycle - released + 1, CORE_RELEASE_EDGES));
            $display("core reset ends at cycle %0d, STATUS read %08h at clk edge %0d after the release", released, data,
                ar_cycle - released + 1);
        end
    endtask

    // one trial of a flag sweep: a core reset, the stimulus and, with clear set, a W1C of the flag taken
    // offset cycles from the stimulus' first output beat. The calibration trials measure where that beat
    // falls, and the release parity decides which offsets land on a reg_clk edge.
    reg  [31:0]  sweep_reference [0:1];
    integer      sweep_last_set;

    task automatic flag_trial(input [159:0] command, input integer first, input integer count, input integer parity,
            input clear, input integer offset, output [31:0] reference, output seen);
        reg [31:0] released;
        reg [31:0] write_edge;
        reg [31:0] flag;
        reg [31:0] data;
        reg [1:0] response;
        integer beat;
        begin
            flag = 32'd1 << command[84:80];
            rst_n = 1'b0;
            jump_start = command[31:0];
            jump_end = command[63:32];
            jump_request = !jump_request;
            repeat ({16'd0, command[143:128]}) @(negedge clk);
            if (cycle[0] != parity[0])
                @(negedge clk);
            rst_n = 1'b1;
            released = cycle;
            write_edge = released + sweep_reference[parity] + offset;
            fork
                begin
                    for (beat = first; beat < first + count; beat = beat + 1)
                        present_beat(commands[beat]);
                end
                begin
                    while (expect_index != command[31:0] + 1) begin
                        @(negedge clk);
                        if (cycle - released > 2 * chunk_bound)
                            fail("no output from the sweep stimulus");
                    end
                    reference = output_cycle - released;
                end
                begin
                    if (clear)
                        write_at(REG_STATUS, flag, write_edge);
                end
            join
            while (cycle < (clear && write_edge > released + reference ? write_edge : released + reference) + 12)
                @(negedge clk);
            axi_read(REG_STATUS, data, response);
            seen = (data & flag) != 0;
            if ((data & STATUS_FLAGS & ~flag) != 0)
                fail($sformatf("STATUS %08h after the sweep stimulus, only flag %0d may be set", data, command[84:80]));
        end
    endtask

    // Saturation flag against its clear. A run of saturating values ends shortly before the stimulus'
    // first output beat. A clear taken at or before the run's last value must leave the flag set and one
    // taken after it must clear it, so the outcome changes exactly once over the sweep. With [104] set the
    // run ends 8 / C - 1 intra tiles of 8 steps before the previous sweep's, and the change moves by that.
    task automatic flag_sweep(input [159:0] command);
        reg [31:0] reference;
        reg seen;
        integer first;
        integer count;
        integer parity;
        integer offset;
        integer earliest;
        integer latest;
        integer last_set;
        integer first_clear;
        integer distance;
        begin
            count = {16'd0, command[79:64]};
            first = pointer;
            pointer = pointer + count;
            earliest = -{24'd0, command[95:88]};
            latest = {24'd0, command[103:96]};

            // calibration at both release parities
            for (parity = 0; parity < 2; parity = parity + 1) begin
                flag_trial(command, first, count, parity, 1'b0, 0, reference, seen);
                sweep_reference[parity] = reference;
                if (!seen)
                    fail($sformatf("flag %0d not set by the sweep stimulus", command[84:80]));
            end
            $display("sweep stimulus: first output beat %0d and %0d cycles after the release", sweep_reference[0],
                sweep_reference[1]);

            last_set = earliest - 1;
            first_clear = latest + 1;
            for (offset = earliest; offset <= latest; offset = offset + 1) begin
                if (((sweep_reference[0] + offset) & 1) == register_phase)
                    parity = 0;
                else if (((sweep_reference[1] + offset + 1) & 1) == register_phase)
                    parity = 1;
                else
                    fail("no release parity puts the clear on a reg_clk edge");
                flag_trial(command, first, count, parity, 1'b1, offset, reference, seen);
                if (reference != sweep_reference[parity])
                    fail($sformatf("sweep stimulus gave its first output beat %0d cycles after the release, %0d before",
                        reference, sweep_reference[parity]));
                $display("flag %0d cleared %0d cycles from the first output beat: %0s", command[84:80], offset,
                    seen ? "set" : "clear");
                if (seen && first_clear <= latest)
                    fail($sformatf("flag %0d left clear by a clear %0d cycles from the first output beat but set by one at %0d",
                        command[84:80], first_clear, offset));
                if (seen)
                    last_set = offset;
                else if (first_clear > latest)
                    first_clear = offset;
            end
            if (last_set < earliest)
                fail($sformatf("flag %0d cleared by a clear %0d cycles before the first output beat", command[84:80], -earliest));
            if (first_clear > latest)
                fail($sformatf("flag %0d still set after a clear %0d cycles after the first output beat", command[84:80], latest));

            // the block's first beat holds the value drained last, so the run ends before it
            if (last_set >= 0)
                fail($sformatf("flag %0d set after a clear at or after the first output beat (%0d)", command[84:80], last_set));
            $display("last clear that leaves flag %0d set: %0d cycles before the first output beat", command[84:80], -last_set);
            if (command[104]) begin
                distance = 8 * (8 / columns - 1);
                if (sweep_last_set - last_set != distance)
                    fail($sformatf("run ends moved by %0d cycles between the sweeps, expected %0d", sweep_last_set - last_set,
                        distance));
            end
            sweep_last_set = last_set;
        end
    endtask

    // The last beat of a head is held back into the increment tiles of the chunk before it. The first
    // output beat leaves a few cycles after row 0 of intra block (0, 0) drains, 1,088 / C + 9 cycles after
    // the chunk's first operand, and its last increment value leaves 43,008 / C + 9 cycles after that
    // operand, so a beat offered 33,728 / C cycles after the first output beat comes about 8,192 / C
    // cycles before the chunk ends, half way through its increment tiles.
    task automatic late_beat(input [159:0] command);
        reg [31:0] start;
        reg [31:0] anchor;
        reg [31:0] offer;
        integer first;
        integer count;
        integer beat;
        begin
            count = {16'd0, command[15:0]};
            first = pointer;
            pointer = pointer + count + 1;
            start = expect_index;
            anchor = 0;
            fork
                begin
                    for (beat = first; beat < first + count; beat = beat + 1)
                        present_beat(commands[beat]);
                end
                begin
                    while (expect_index == start)
                        @(negedge clk);
                    anchor = output_cycle;
                end
            join
            offer = anchor + 32'd33728 / {28'd0, columns};
            if (cycle >= offer)
                fail($sformatf("beats before the late one still arriving at cycle %0d, %0d cycles after the first output beat",
                    cycle, cycle - anchor));
            while (cycle < offer)
                @(negedge clk);
            present_beat(commands[first + count]);
            $display("last beat offered %0d cycles after the first output beat, accepted at cycle %0d", offer - anchor,
                input_cycle);
        end
    endtask

    // Chunk ends at the output against the handoff that they give. Back-to-back chunks end one chunk's
    // operand cycles apart.
    task automatic check_period(input [159:0] command);
        reg [31:0] chunk_cycles;
        reg [31:0] handoff;
        reg [31:0] status;
        reg [31:0] longest;
        reg [31:0] derived;
        reg [1:0] response;
        string intervals;
        string problems;
        integer count;
        integer index;
        integer missed;
        begin
            axi_read(REG_CHUNK_CYCLES, chunk_cycles, response);
            axi_read(REG_HANDOFF_CYCLES, handoff, response);
            axi_read(REG_STATUS, status, response);
            count = interval_count < 32 ? interval_count : 32;
            intervals = "";
            longest = 0;
            missed = 0;
            for (index = 0; index < count; index = index + 1) begin
                intervals = {intervals, $sformatf(" %0d", chunk_interval[index])};
                if (chunk_interval[index] != chunk_floor)
                    missed = missed + 1;
                if (chunk_interval[index] > longest)
                    longest = chunk_interval[index];
            end
            derived = longest - chunk_cycles;
            $display("chunk ends at the output%0s cycles apart, period %0d, bound %0d", intervals, chunk_floor, chunk_bound);
            $display("CHUNK_CYCLES %0d, handoff from the longest interval %0d, HANDOFF_CYCLES %0d HANDOFF_VALID %0d",
                chunk_cycles, $signed(derived), $signed(handoff), status[3]);

            problems = "";
            if (command[135] && (!status[3] || $signed(handoff) != HANDOFF_BACK_TO_BACK))
                problems = $sformatf("HANDOFF_VALID %0d HANDOFF_CYCLES %0d (%0d from the output), expected a counted %0d; ",
                    status[3], $signed(handoff), $signed(derived), HANDOFF_BACK_TO_BACK);
            if (interval_count != {24'd0, command[39:32]})
                problems = {problems, $sformatf("%0d chunk intervals measured, expected %0d; ", interval_count, command[39:32])};
            if (missed != 0 || longest > chunk_bound)
                problems = {problems, $sformatf("chunk ends%0s cycles apart, expected %0d each and at most %0d; ", intervals,
                    chunk_floor, chunk_bound)};
            if (problems != "")
                fail(problems.substr(0, problems.len() - 3));
        end
    endtask

    /* verilator lint_off ZERODLY */
    // Core reset 300 ps after a rising edge of clk, with an output beat waiting and s_axis_tready high. The
    // next head's first beat waits at the port from the point where the outputs must have fallen.
    task automatic core_reset_edge(input [159:0] command);
        reg [159:0] beat;
        reg [1:0] sampled;
        reg [31:0] start;
        reg [31:0] released;
        integer hold;
        integer low_edge;
        integer edge_index;
        begin
            beat = commands[pointer];
            pointer = pointer + 1;
            if (beat[159:156] != OP_BEAT)
                fail("case file: a core reset must be followed by a beat");
            hold = {16'd0, command[143:128]};
            if (hold <= LATE_ENTRY_EDGES)
                fail("case file: a core reset between clock edges is held longer");

            // output beat waiting with the input ready
            output_hold = 1'b1;
            start = cycle;
            repeat (4) @(negedge clk);
            while (!m_axis_tvalid || !s_axis_tready) begin
                if (cycle - start > 4000)
                    fail("no output beat waiting with s_axis_tready high");
                @(negedge clk);
            end
            @(posedge clk);
            #(0.3);
            sampled = {s_axis_tready, m_axis_tvalid};
            if (sampled != 2'b11)
                fail("output beat or s_axis_tready lost before the core reset");
            rst_n = 1'b0;
            jump_start = command[31:0];
            jump_end = command[63:32];
            jump_request = !jump_request;

            // samples just after the fall and just before the next rising edge
            #(0.01);
            if ({s_axis_tready, m_axis_tvalid} != sampled)
                fail($sformatf("s_axis_tready %0d m_axis_tvalid %0d just after rst_n fell between clock edges",
                    s_axis_tready, m_axis_tvalid));
            #(period_ns - 0.32);
            if ({s_axis_tready, m_axis_tvalid} != sampled)
                fail($sformatf("s_axis_tready %0d m_axis_tvalid %0d before the rising edge of clk after rst_n fell",
                    s_axis_tready, m_axis_tvalid));

            low_edge = 0;
            for (edge_index = 1; edge_index <= LATE_ENTRY_EDGES; edge_index = edge_index + 1) begin
                @(posedge clk);
                @(negedge clk);
                if (low_edge == 0 && !s_axis_tready && !m_axis_tvalid)
                    low_edge = edge_index;
            end
            if (low_edge != core_entry)
                fail($sformatf("s_axis_tready and m_axis_tvalid low from rising edge %0d of clk with rst_n low, expected %0d",
                    low_edge, core_entry));

            // next head's first beat waits for the release
            s_axis_tdata = beat[127:0];
            s_axis_tuser = beat[131:128];
            s_axis_tvalid = 1'b1;
            start = input_count;
            repeat (hold - LATE_ENTRY_EDGES) @(posedge clk);
            #(0.3);
            rst_n = 1'b1;
            released = cycle;
            while (input_count == start) begin
                @(negedge clk);
                if (cycle - released > 8)
                    fail("beat waiting at the end of a core reset was not accepted");
            end
            s_axis_tvalid = 1'b0;
            output_hold = 1'b0;
            if (input_cycle - released != CORE_RELEASE_EDGES - 1)
                fail($sformatf("beat waiting at the end of a core reset accepted at clk edge %0d after the release, expected %0d",
                    input_cycle - released + 1, CORE_RELEASE_EDGES));
            $display("core reset of %0d cycles from 300 ps after a rising edge of clk: outputs low after edge %0d, waiting beat accepted at clk edge %0d after the release",
                hold, low_edge, input_cycle - released + 1);
        end
    endtask

    // Register reset midway between clk's falling and rising edges in a reg_clk cycle in which AWREADY and
    // WREADY answer a write, while a read response is held with RREADY low. The write is taken at the next
    // reg_clk edge, before the domain enters reset, gets no response and is overwritten by the reset value.
    task automatic register_reset_edge(input [159:0] command);
        reg [4:0] sampled;
        reg [31:0] start;
        reg [31:0] ar_start;
        reg [31:0] r_base;
        reg [31:0] b_start;
        reg [31:0] fall_edge;
        reg [31:0] released_edge;
        reg [31:0] data;
        reg [1:0] response;
        real offset_ns;
        integer hold;
        integer low_edge;
        integer edge_index;
        begin
            hold = {24'd0, command[127:120]};
            if (hold <= LATE_ENTRY_EDGES)
                fail("case file: a register reset between clock edges is held longer");
            offset_ns = 0.75 * period_ns;

            // read response held
            s_axil_rready = 1'b0;
            r_base = r_count;
            ar_start = ar_count;
            s_axil_araddr = command[47:40];
            s_axil_arvalid = 1'b1;
            while (s_axil_arvalid) begin
                @(negedge clk);
                if (ar_count != ar_start)
                    s_axil_arvalid = 1'b0;
            end
            while (!s_axil_rvalid)
                @(negedge clk);
            if (s_axil_rdata != command[79:48])
                fail($sformatf("held read of %02h: %08h, expected %08h", command[47:40], s_axil_rdata, command[79:48]));

            // write in its handshake
            s_axil_bready = 1'b0;
            b_start = b_count;
            axi_offer_write_start(command[39:32], command[31:0]);
            start = cycle;
            @(posedge reg_clk);
            #(offset_ns);
            while (!s_axil_awready || !s_axil_wready) begin
                if (cycle - start > 40)
                    fail("AWREADY and WREADY not raised for the write");
                @(posedge reg_clk);
                #(offset_ns);
            end
            if (!s_axil_rvalid)
                fail("read response not held at the register reset");
            sampled = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
            reg_rst_n = 1'b0;
            fall_edge = reg_edge;
            released_edge = 0;

            fork
                begin
                    #(0.01);
                    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} != sampled)
                        fail($sformatf("AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d just after reg_rst_n fell between clock edges",
                            s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
                    #(2.0 * period_ns - offset_ns - 0.02);
                    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} != sampled)
                        fail($sformatf("AWREADY %0d WREADY %0d ARREADY %0d BVALID %0d RVALID %0d before the rising edge of reg_clk after reg_rst_n fell",
                            s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

                    low_edge = 0;
                    for (edge_index = 1; edge_index <= LATE_ENTRY_EDGES; edge_index = edge_index + 1) begin
                        @(posedge reg_clk);
                        @(negedge clk);
                        if (low_edge == 0 && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} == 5'd0)
                            low_edge = edge_index;
                    end
                    if (low_edge != reg_entry)
                        fail($sformatf("register port readies and valids low from rising edge %0d of reg_clk with reg_rst_n low, expected %0d",
                            low_edge, reg_entry));

                    // read offered as the reset ends
                    repeat (hold - LATE_ENTRY_EDGES) @(posedge reg_clk);
                    #(offset_ns);
                    s_axil_rready = 1'b1;
                    s_axil_bready = 1'b1;
                    reg_rst_n = 1'b1;
                    released_edge = reg_edge;
                    ar_start = ar_count;
                    s_axil_araddr = command[87:80];
                    s_axil_arvalid = 1'b1;
                    while (s_axil_arvalid || r_count == r_base) begin
                        @(negedge clk);
                        if (ar_count != ar_start)
                            s_axil_arvalid = 1'b0;
                        if (reg_edge - released_edge > 8)
                            fail("read offered as the register reset ended was not served");
                    end
                end
                begin
                    while (s_axil_awvalid || s_axil_wvalid) begin
                        @(negedge clk);
                        if (aw_count != offer_aw_start)
                            s_axil_awvalid = 1'b0;
                        if (w_count != offer_w_start)
                            s_axil_wvalid = 1'b0;
                        if (cycle - start > 200)
                            fail("write offered at the register reset never taken");
                    end
                end
            join
            repeat (16) @(negedge clk);

            if (aw_cycle != w_cycle)
                fail("write address and data taken in different cycles");
            if (aw_edge != fall_edge)
                fail($sformatf("write taken at reg_clk edge %0d after reg_rst_n fell, expected 1", aw_edge - fall_edge + 1));
            if (b_count != b_start)
                fail("write taken before the register reset was answered");
            if (r_count != r_base + 1 || last_rdata != command[119:88] || last_rresp != 2'd0)
                fail($sformatf("%0d read responses after the register reset, the last %08h response %0d, expected one of %08h",
                    r_count - r_base, last_rdata, last_rresp, command[119:88]));
            if (ar_edge - released_edge != REG_RELEASE_EDGES - 1)
                fail($sformatf("read offered at the end of a register reset accepted at reg_clk edge %0d after the release, expected %0d",
                    ar_edge - released_edge + 1, REG_RELEASE_EDGES));
            $display("register reset from %0d ps after a rising edge of reg_clk: outputs low after edge %0d, write taken at edge %0d, read offered at the release accepted at edge %0d after it",
                $rtoi(offset_ns * 1000.0 + 0.5), low_edge, aw_edge - fall_edge + 1, ar_edge - released_edge + 1);

            // the write holds the reset value, and is repeated
            axi_read(command[39:32], data, response);
            if (data != {24'd0, command[143:136]})
                fail($sformatf("register %02h holds %08h after a write taken before the register reset, expected %08h",
                    command[39:32], data, command[143:136]));
            check_write(command[39:32], command[31:0], 4'hF, 2'd0);
        end
    endtask

    /* verilator lint_on ZERODLY */

    // four-state check of the control outputs after reset, for Icarus
    task automatic unknown_outputs;
        reg [31:0] data;
        reg [1:0] response;
        integer count;
        begin
            for (count = 0; count < 64; count = count + 1) begin
                @(posedge clk);
                if (^{s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                        s_axil_arready, s_axil_rvalid, scan_out} === 1'bx)
                    fail($sformatf("control output unknown after reset: tready %b tvalid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %h",
                        s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                        s_axil_arready, s_axil_rvalid, scan_out));
                @(negedge clk);
            end
            axi_read(REG_CONFIG, data, response);
            if (^{data, response} === 1'bx)
                fail("CONFIG reads unknown");
            $display("control outputs known for 64 cycles after reset");
        end
    endtask

    integer     loop_pointer;
    reg [31:0]  loop_left;
    reg [31:0]  passes;

    // Commands between a loop start and its end are sent again on every pass, and the output monitor
    // expects the loop's beats once a pass. +passes=N replaces the case file's count.
    task automatic loop_start(input [159:0] command);
        begin
            passes = command[31:0];
            if ($value$plusargs("passes=%d", passes))
                $display("%0d passes instead of %0d", passes, command[31:0]);
            if (passes == 0)
                fail("case file: a loop of no passes");
            if (expect_index > command[63:32])
                fail("case file: loop beats expected before the loop starts");
            loop_pointer = pointer;
            loop_left = passes - 1;
            repeat_begin = command[63:32];
            repeat_end = command[95:64];
            repeat_left = passes - 1;
            watchdog_limit = watchdog_limit + (passes - 1) * command[127:96];
        end
    endtask

    task automatic loop_next;
        begin
            if (loop_left != 0) begin
                loop_left = loop_left - 1;
                pointer = loop_pointer;
            end
        end
    endtask

    // command interpreter
    reg [159:0] command;
    reg [31:0]  read_data;
    reg [1:0]   read_response;

    initial begin
        checking = 1'b0;
        failed = 1'b0;
        done = 1'b0;
        x_check = 1'b0;
        cycle = 0;
        last_activity = 0;
        activity = 0;
        activity_seen = 0;
        core_release = 2'd0;
        reg_release = 2'd0;
        core_assert = 2'd0;
        reg_assert = 2'd0;
        core_late = 1'b0;
        reg_late = 1'b0;
        clk_rise_ns = 0.0;
        reg_rise_ns = 0.0;
        core_fall_ns = 0.0;
        reg_fall_ns = 0.0;
        input_count = 0;
        input_cycle = 0;
        expect_index = 0;
        segment_end = 0;
        jump_request = 1'b0;
        jump_done = 1'b0;
        jump_start = 0;
        jump_end = 0;
        interval_valid = 1'b0;
        repeat_begin = 0;
        repeat_end = 0;
        repeat_left = 0;
        loop_pointer = 0;
        loop_left = 0;
        last_chunk_cycle = 0;
        interval_count = 0;
        chunk_outputs = 0;
        worst_interval = 0;
        output_held = 1'b0;
        output_held_beat = 0;
        output_cycle = 0;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        aw_cycle = 0;
        w_cycle = 0;
        ar_cycle = 0;
        reg_edge = 0;
        aw_edge = 0;
        ar_edge = 0;
        last_bresp = 2'd0;
        last_rresp = 2'd0;
        last_rdata = 0;
        b_held = 1'b0;
        r_held = 1'b0;
        r_held_beat = 0;
        worst_handoff = 0;
        handoff_seen = 1'b0;
        meetings = 0;
        races = 0;
        back_to_back_seen = 1'b0;
        back_to_back = 0;
        register_phase = 1'b0;
        meet_chunk_time = 0;
        meet_handoff = 0;
        sweep_last_set = 0;
        output_phase = 0;
        output_stalling = 1'b0;
        output_hold = 1'b0;
        input_profile = 4'd0;
        output_profile = 4'd0;
        watchdog_limit = 32'd200000;
        columns = 4'd4;
        chunk_bound = 12800;
        chunk_floor = 10752;
        paced_gap = 0;
        pointer = 1;

        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        s_axis_tdata = 128'd0;
        s_axis_tuser = 4'd0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        s_axil_awaddr = 8'd0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wstrb = 4'd0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = 8'd0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = 16'd0;

        // run selection
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            case_name = $sformatf("%s_%0d", test_name, seed);
        else
            case_name = test_name;
        input_random = 32'h1234_5678;
        output_random = 32'h8765_4321;

        begin
            commands[0] = {160{1'b1}};
            $readmemh({"tests/cases/", case_name, ".hex"}, commands);
            $readmemh({"tests/cases/", case_name, ".exp.hex"}, expected);
            command = commands[0];
            if (command[159:156] != OP_HEADER)
                fail({"no case file tests/cases/", case_name, ".hex"});
            watchdog_limit = {6'd0, command[143:128], 10'd0};
            input_profile = command[3:0];
            output_profile = command[7:4];
            input_random = input_random ^ {command[31:16], command[31:16]};
            output_random = output_random ^ {command[31:16], 16'h5A5A};
            segment_end = command[63:32];
        end

        // reset both domains
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(negedge clk);
        checking = 1'b1;
        if (test_name == "xreset") begin
            unknown_outputs;
            x_check = 1'b1;
        end
        axi_read(REG_CONFIG, read_data, read_response);
        register_phase = ar_cycle[0];
        columns = read_data[3:0];
        if (columns < 4'd2 || columns > 4'd4 || read_response != 2'd0)
            fail($sformatf("CONFIG reads %08h", read_data));
        chunk_bound = 12800 * 4 / {28'd0, columns};
        chunk_floor = 10752 * 4 / {28'd0, columns};

        // one beat every 24 cycles at four columns, every 49 at two
        paced_gap = (columns == 4'd4 ? 24 : 49) - 1;

        while (!done) begin
            command = commands[pointer];
            pointer = pointer + 1;
            case (command[159:156])
                OP_BEAT: send_beat(command);
                OP_WRITE: check_write(command[135:128], command[31:0], command[139:136], command[141:140]);
                OP_READ: check_read(command[135:128], command[31:0], command[63:32], command[137:136]);
                OP_WAIT_OUT: begin
                    while (expect_index < command[31:0])
                        @(negedge clk);
                end
                OP_WAIT_IDLE: wait_idle;
                OP_WAIT: begin
                    if (command[129])
                        loop_start(command);
                    else if (command[130])
                        loop_next;
                    else if (command[128])
                        wait_chunks(command[31:0]);
                    else if (command[131])
                        wait_status(command[15:0], command[31:16]);
                    else
                        repeat (command[31:0]) @(negedge clk);
                end
                OP_CORE_RESET: begin
                    if (command[145])
                        core_reset_edge(command);
                    else if (command[144])
                        core_reset_read(command);
                    else
                        core_reset(command);
                end
                OP_REG_RESET: register_reset(command);
                OP_SAME: begin
                    if (command[136])
                        start_meeting(command);
                    else
                        same_cycle(command);
                end
                OP_RACE: begin
                    if (command[155:152] == 4'd1)
                        clear_meets_chunk_end(command);
                    else if (command[155:152] == 4'd2)
                        flag_sweep(command);
                    else
                        race(command);
                end
                OP_PENDING: begin
                    if (command[129])
                        register_reset_edge(command);
                    else
                        pending(command);
                end
                OP_STATS: check_stats(command);
                OP_SPLIT: split_write(command);
                OP_HOLD: begin
                    if (command[129])
                        late_beat(command);
                    else
                        output_hold = command[128];
                end
                OP_END: begin
                    while (expect_index < command[31:0])
                        @(negedge clk);
                    repeat (200) @(negedge clk);
                    if (expect_index != command[31:0])
                        fail($sformatf("%0d output beats seen, %0d expected", expect_index, command[31:0]));
                    done = 1'b1;
                end
                default: fail($sformatf("case file: unknown command %h at %0d", command[159:156], pointer - 1));
            endcase
        end
        if (races != 0)
            $display("%0d status races, %0d with set and clear within two cycles", races, meetings);
        $display("run %s: %0d input beats, %0d output beats, %0d cycles", case_name, input_count, expect_index, cycle);
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
