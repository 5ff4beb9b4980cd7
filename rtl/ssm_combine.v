module ssm_combine #(parameter COLS = 4, parameter TAGW = 19, parameter CFGW = 38) (
    input  wire                   clk,
    input  wire                   reset_n,
    input  wire                   scan_en,
    input  wire [CFGW-1:0]        cfg_half0,
    input  wire [CFGW-1:0]        cfg_half1,
    input  wire                   drain_valid,
    input  wire [2:0]             drain_row,
    input  wire                   drain_last,
    input  wire [32*COLS-1:0]     drain_data,
    input  wire [TAGW-1:0]        drain_tag,
    input  wire                   mac_valid,
    input  wire                   mac_first,
    input  wire [TAGW-1:0]        mac_tag,
    input  wire                   kw_valid,
    input  wire                   kw_half,
    input  wire [4:0]             kw_token,
    input  wire [1:0]             kw_part,
    input  wire [127:0]           kw_data,
    output wire [COLS:0]          pow_req_valid,
    output wire [COLS:0]          pow_req_half,
    output wire [5*(COLS+1)-1:0]  pow_req_hi,
    output wire [6*(COLS+1)-1:0]  pow_req_lo,
    input  wire [COLS:0]          pow_valid,
    input  wire [17*(COLS+1)-1:0] pow_value,
    output wire                   score_ce,
    output wire                   score_we,
    output wire [7:0]             score_addr,
    output wire [127:0]           score_wdata,
    output wire                   wkey_ce,
    output wire                   wkey_we,
    output wire [7:0]             wkey_addr,
    output wire [127:0]           wkey_wdata,
    output wire [3:0]             state_ce,
    output wire [3:0]             state_we,
    output wire [4*8-1:0]         state_addr,
    output wire [4*128-1:0]       state_wdata,
    input  wire [4*128-1:0]       state_rdata,
    output wire                   score_tile_done,
    output wire                   kw_done,
    output wire                   state_tile_done,
    output wire                   push_valid,
    output wire [127:0]           push_data,
    output wire [7:0]             push_user,
    output wire                   push_last,
    output wire                   score_saturation,
    output wire                   key_saturation,
    output wire                   carry_saturation,
    output wire                   out_saturation,
    output wire                   update_saturation
);
    localparam TILES = 8 / COLS;
    localparam [1:0] SCORE = 2'd0;
    localparam [1:0] CARRIED = 2'd1;
    localparam [1:0] INTRA = 2'd2;
    localparam [1:0] INCREMENT = 2'd3;

    // row control word: tag bits 14:0, row, last row, last tile of a block, first chunk, shift
    localparam CTLW = 27;

    // drain values fit 30 bits (carried, |C| <= 2^28) and 29 bits for every other kind (|P| <= 2^20, |I|, |dH| <= 2^27)
    localparam CARRIED_BITS = 30;
    localparam VALUE_BITS = 29;

    // drain rows
    wire [1:0]      drain_kind = drain_tag[1:0];
    wire            drain_half = drain_tag[2];
    wire [CFGW-1:0] drain_cfg = drain_half ? cfg_half1 : cfg_half0;

    reg [5:0] drain_shift;

    always @(*) begin
        case (drain_kind)
            SCORE: drain_shift = drain_cfg[13:8];
            CARRIED: drain_shift = drain_cfg[31:26];
            INTRA: drain_shift = drain_cfg[37:32];
            INCREMENT: drain_shift = 6'd16;
        endcase
    end

    wire [CTLW-1:0] drain_control = {drain_shift, drain_tag[18], drain_tag[17], drain_last, drain_row, drain_tag[14:0]};

    // input stage and delay to the power answers; carried rows leave after the input stage
    reg                stage0_valid;
    reg                stage1_valid;
    reg                stage2_valid;
    reg                stage3_valid;
    reg [CTLW-1:0]     stage0_control;
    reg [CTLW-1:0]     stage1_control;
    reg [CTLW-1:0]     stage2_control;
    reg [CTLW-1:0]     stage3_control;
    reg [CARRIED_BITS*COLS-1:0] stage0_value;
    reg [VALUE_BITS*COLS-1:0]   stage1_value;
    reg [VALUE_BITS*COLS-1:0]   stage2_value;
    reg [VALUE_BITS*COLS-1:0]   stage3_value;
    wire [CARRIED_BITS*COLS-1:0] drain_bits;
    wire [VALUE_BITS*COLS-1:0]   stage0_bits;

    genvar c;
    generate
        for (c = 0; c < COLS; c = c + 1) begin : g_value_bits
            assign drain_bits[CARRIED_BITS*c+:CARRIED_BITS] = drain_data[32*c+:CARRIED_BITS];
            assign stage0_bits[VALUE_BITS*c+:VALUE_BITS] = stage0_value[CARRIED_BITS*c+:VALUE_BITS];
        end
    endgenerate

    wire stage0_carried = stage0_valid & (stage0_control[1:0] == CARRIED);

    always @(posedge clk) begin
        if (!reset_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage0_valid <= drain_valid;
            stage1_valid <= stage0_valid & ~stage0_carried;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
    end

    wire stage0_clk;
    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;

    ssm_clock_gate u_stage0_gate (
        .clk(clk),
        .enable(drain_valid),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(stage0_clk)
    );

    ssm_clock_gate u_stage1_gate (
        .clk(clk),
        .enable(stage0_valid),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(stage1_clk)
    );

    ssm_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(stage1_valid),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(stage2_clk)
    );

    ssm_clock_gate u_stage3_gate (
        .clk(clk),
        .enable(stage2_valid),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(stage3_clk)
    );

    always @(posedge stage0_clk) begin
        stage0_control <= drain_control;
        stage0_value <= drain_bits;
    end

    always @(posedge stage1_clk) begin
        stage1_control <= stage0_control;
        stage1_value <= stage0_bits;
    end

    always @(posedge stage2_clk) begin
        stage2_control <= stage1_control;
        stage2_value <= stage1_value;
    end

    always @(posedge stage3_clk) begin
        stage3_control <= stage2_control;
        stage3_value <= stage2_value;
    end

    wire [1:0] stage3_kind = stage3_control[1:0];

    // power requests of lanes 0..COLS-1: scores at the drain, carried factors ahead of the drain
    wire carried_start = mac_valid & mac_first & (mac_tag[1:0] == CARRIED);
    wire score_request = drain_valid & (drain_kind == SCORE);

    reg       factor_pending;
    reg       pending_half;
    reg [1:0] pending_qb;
    reg [1:0] pending_t;
    reg       pending_slot;
    reg       fill_slot;
    reg       read_slot;
    reg [1:0] factor_ready;

    reg                request_valid;
    reg                request_factor;
    reg                request_slot;
    reg                request_half;
    reg [5*COLS-1:0]   request_high;
    reg [6*COLS-1:0]   request_low;
    reg [2:0]          track_factor;
    reg [2:0]          track_slot;

    wire issue_factor = factor_pending & ~score_request;
    wire capture_factor = track_factor[2];

    always @(posedge clk) begin
        if (!reset_n) begin
            factor_pending <= 1'b0;
            fill_slot <= 1'b0;
            read_slot <= 1'b0;
            factor_ready <= 2'b00;
            request_valid <= 1'b0;
            request_factor <= 1'b0;
            track_factor <= 3'd0;
        end else begin
            if (carried_start) begin
                factor_pending <= 1'b1;
                fill_slot <= ~fill_slot;
            end else if (issue_factor) begin
                factor_pending <= 1'b0;
            end
            if (stage0_carried & stage0_control[18])
                read_slot <= ~read_slot;
            if (capture_factor)
                factor_ready[track_slot[2]] <= 1'b1;
            if (stage0_carried & stage0_control[18])
                factor_ready[read_slot] <= 1'b0;
            request_valid <= score_request | issue_factor;
            request_factor <= issue_factor;
            track_factor <= {track_factor[1:0], request_factor};
        end
    end

    always @(posedge clk) begin
        if (carried_start) begin
            pending_half <= mac_tag[2];
            pending_qb <= mac_tag[4:3];
            pending_t <= mac_tag[14:13];
            pending_slot <= fill_slot;
        end
        track_slot <= {track_slot[1:0], request_slot};
    end

    generate
        for (c = 0; c < COLS; c = c + 1) begin : g_request
            wire [4:0] query = {pending_qb, 3'd0} + COLS * pending_t + c;
            wire [4:0] key = COLS * drain_tag[12:8] + c;

            always @(posedge clk) begin
                if (score_request) begin
                    request_high[5*c+4:5*c] <= {drain_tag[4:3], drain_row};
                    request_low[6*c+5:6*c] <= {1'b0, key};
                end else begin
                    request_high[5*c+4:5*c] <= query;
                    request_low[6*c+5:6*c] <= 6'd32;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (score_request) begin
            request_half <= drain_half;
        end else begin
            request_half <= pending_half;
            request_slot <= pending_slot;
        end
    end

    always @(posedge clk) begin
        if (reset_n & carried_start)
            assert (!factor_pending) else $error("ssm_combine: carried tile starts before the previous factor request left");
        if (reset_n & capture_factor)
            assert (&pow_valid[COLS-1:0]) else $error("ssm_combine: carried factor answer missing");
        if (reset_n & stage0_carried)
            assert (factor_ready[read_slot]) else $error("ssm_combine: carried drain without its factors");
        if (reset_n & stage3_valid & (stage3_kind == SCORE))
            assert (&pow_valid[COLS-1:0]) else $error("ssm_combine: score factor answer missing");
    end

    wire [17*COLS-1:0] carried_factor [0:1];

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_factor_slot
            wire load = capture_factor & (track_slot[2] == s);
            wire slot_clk;
            reg [17*COLS-1:0] value;

            ssm_clock_gate u_slot_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .reset_n(reset_n),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= pow_value[17*COLS-1:0];
            end

            assign carried_factor[s] = value;
        end
    endgenerate

    // weighted keys and the chunk's state decay on lane COLS
    wire        key_request_valid;
    wire        key_request_half;
    wire [5:0]  key_request_low;
    wire [16:0] last_decay0;
    wire [16:0] last_decay1;

    ssm_weighted_key u_weighted_key (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .shift_key0(cfg_half0[19:14]),
        .shift_key1(cfg_half1[19:14]),
        .kw_valid(kw_valid),
        .kw_half(kw_half),
        .kw_token(kw_token),
        .kw_part(kw_part),
        .kw_data(kw_data),
        .power_request_valid(key_request_valid),
        .power_request_half(key_request_half),
        .power_request_low(key_request_low),
        .power_valid(pow_valid[COLS]),
        .power_value(pow_value[17*COLS+16:17*COLS]),
        .wkey_ce(wkey_ce),
        .wkey_we(wkey_we),
        .wkey_addr(wkey_addr),
        .wkey_wdata(wkey_wdata),
        .kw_done(kw_done),
        .last_decay0(last_decay0),
        .last_decay1(last_decay1),
        .saturation(key_saturation)
    );

    assign pow_req_valid = {key_request_valid, {COLS{request_valid}}};
    assign pow_req_half = {key_request_half, {COLS{request_half}}};
    assign pow_req_hi = {5'd31, request_high};
    assign pow_req_lo = {key_request_low, request_low};

    // state words, read at the drain and written back after all eight reads
    reg                state_request;
    reg                state_write;
    reg [1:0]          state_macro;
    reg [7:0]          state_address;
    reg [127:0]        state_data;
    reg [127:0]        state_captured;

    wire [3:0] drain_group = (COLS == 4) ? drain_tag[11:8] : drain_tag[12:9];
    wire       read_start = drain_valid & (drain_kind == INCREMENT);

    reg                update_valid;
    reg [CTLW-1:0]     update_control;
    reg [32*COLS-1:0]  update_value;
    wire [127:0]       update_word;

    wire [3:0] update_group = (COLS == 4) ? update_control[11:8] : update_control[12:9];

    always @(posedge clk) begin
        if (!reset_n) begin
            state_request <= 1'b0;
            state_write <= 1'b0;
        end else begin
            state_request <= read_start | update_valid;
            state_write <= update_valid;
        end
    end

    always @(posedge clk) begin
        if (read_start) begin
            state_macro <= drain_group[1:0];
            state_address <= {drain_group[3:2], drain_tag[7:5], drain_row};
        end else if (update_valid) begin
            state_macro <= update_group[1:0];
            state_address <= {update_group[3:2], update_control[7:5], update_control[17:15]};
        end
    end

    always @(posedge clk) begin
        if (reset_n & read_start)
            assert (!update_valid) else $error("ssm_combine: state read meets a state write");
    end

    wire state_write_clk;
    wire captured_clk;

    wire stage1_increment = stage1_valid & (stage1_control[1:0] == INCREMENT);
    wire [1:0] stage1_macro = (COLS == 4) ? stage1_control[9:8] : stage1_control[10:9];

    ssm_clock_gate u_state_write_gate (
        .clk(clk),
        .enable(update_valid),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(state_write_clk)
    );

    ssm_clock_gate u_captured_gate (
        .clk(clk),
        .enable(stage1_increment),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(captured_clk)
    );

    always @(posedge state_write_clk) begin
        state_data <= update_word;
    end

    always @(posedge captured_clk) begin
        state_captured <= state_rdata[128*stage1_macro+:128];
    end

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_state_port
            assign state_ce[m] = state_request & (state_macro == m);
            assign state_we[m] = state_write;
            assign state_addr[8*m+7:8*m] = state_address;
            assign state_wdata[128*m+127:128*m] = state_data;
        end
    endgenerate

    // lane entry: carried rows from the input stage, increments with their state word, scores and intra terms
    // once the power answer is back
    wire [1:0] stage2_kind = stage2_control[1:0];
    wire       stage2_half = stage2_control[2];
    wire       stage2_first = stage2_control[20];
    wire       stage2_odd = stage2_control[8];

    wire enter_carried = stage0_carried;
    wire enter_increment = stage2_valid & (stage2_kind == INCREMENT);
    wire enter_late = stage3_valid & (stage3_kind != INCREMENT);
    wire enter = enter_carried | enter_increment | enter_late;
    wire enter_score = enter_late & (stage3_kind == SCORE);
    wire enter_intra = enter_late & (stage3_kind == INTRA);

    reg [CTLW-1:0] enter_control;

    always @(*) begin
        if (enter_carried)
            enter_control = stage0_control;
        else if (enter_increment)
            enter_control = stage2_control;
        else
            enter_control = stage3_control;
    end

    always @(posedge clk) begin
        if (reset_n & enter)
            assert ((enter_carried + enter_increment + enter_late) == 1) else $error("ssm_combine: two rows meet at the lanes");
    end

    // lane pipeline: operands, carry-save sum, product, rounded result
    reg            sum_valid;
    reg            product_valid;
    reg            round_valid;
    reg            result_valid;
    reg [CTLW-1:0] sum_control;
    reg [CTLW-1:0] product_control;
    reg [CTLW-1:0] round_control;
    reg [CTLW-1:0] result_control;

    always @(posedge clk) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
            product_valid <= 1'b0;
            round_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            sum_valid <= enter;
            product_valid <= sum_valid;
            round_valid <= product_valid;
            result_valid <= round_valid;
        end
    end

    always @(posedge clk) begin
        sum_control <= enter_control;
        product_control <= sum_control;
        round_control <= product_control;
        result_control <= round_control;
    end

    wire [1:0] sum_kind = sum_control[1:0];
    wire [2:0] sum_row = sum_control[17:15];
    wire [1:0] sum_t = sum_control[14:13];
    wire       sum_intra = sum_valid & (sum_kind == INTRA);
    wire       sum_increment = sum_valid & (sum_kind == INCREMENT);

    wire [1:0] product_kind = product_control[1:0];
    wire       product_narrow = (product_kind == SCORE) | (product_kind == INTRA);

    wire [1:0] result_kind = result_control[1:0];
    wire [1:0] result_qb = result_control[4:3];
    wire [4:0] result_group = result_control[12:8];
    wire [1:0] result_t = result_control[14:13];
    wire [2:0] result_row = result_control[17:15];
    wire       result_last = result_control[18];
    wire       result_block_last = result_control[19];

    wire result_score = result_valid & (result_kind == SCORE);
    wire result_carried = result_valid & (result_kind == CARRIED);
    wire result_intra = result_valid & (result_kind == INTRA);
    wire result_increment = result_valid & (result_kind == INCREMENT);

    // block of scaled carried terms, query by feature, read a row at a time
    wire [31:0] block_value [0:63];
    wire [31:0] lane_result [0:COLS-1];
    wire [COLS-1:0] lane_saturation;
    wire [31:0] row_term [0:7];

    reg         push_active;
    reg [2:0]   push_row;

    // the intra terms and the output beats share the row read; a block is pushed long before the next one is read
    wire [2:0] read_row = push_active ? push_row : sum_row;
    wire [7:0] read_select = 8'd1 << read_row;

    always @(posedge clk) begin
        if (reset_n & push_active)
            assert (!sum_intra) else $error("ssm_combine: intra term read during an output push");
    end

    genvar q;
    genvar f;
    genvar b;
    generate
        for (f = 0; f < 8; f = f + 1) begin : g_read_feature
            for (b = 0; b < 32; b = b + 1) begin : g_read_bit
                wire [7:0] candidates;

                for (q = 0; q < 8; q = q + 1) begin : g_query
                    assign candidates[q] = block_value[8*q+f][b];
                end

                assign row_term[f][b] = |(candidates & read_select);
            end
        end
    endgenerate

    wire [16:0] last_decay = stage2_half ? last_decay1 : last_decay0;
    wire [1:0]  state_column = (COLS == 4) ? 2'd0 : {stage2_odd, 1'b0};

    // masks of the lanes' saturation check, decoded once from the shift of the row being rounded
    wire        round_narrow = (round_control[1:0] == SCORE) | (round_control[1:0] == INTRA);
    wire [32:0] check_top_mask = {33{1'b1}} << {~round_narrow, round_control[24:21]};
    wire [14:0] check_low_mask = 15'h7fff << round_control[24:21];

    generate
        for (c = 0; c < COLS; c = c + 1) begin : g_lane
            wire [31:0] carried_value = {{(32-CARRIED_BITS){stage0_value[CARRIED_BITS*c+CARRIED_BITS-1]}}, stage0_value[CARRIED_BITS*c+:CARRIED_BITS]};
            wire [31:0] late_value = {{(32-VALUE_BITS){stage3_value[VALUE_BITS*c+VALUE_BITS-1]}}, stage3_value[VALUE_BITS*c+:VALUE_BITS]};
            wire [31:0] state_value = stage2_first ? 32'd0 : state_captured[32*(state_column+c)+:32];
            wire [31:0] operand = ({32{enter_carried}} & carried_value) | ({32{enter_increment}} & state_value) | ({32{enter_late}} & late_value);
            wire [16:0] factor = ({17{enter_carried}} & carried_factor[read_slot][17*c+16:17*c]) |
                                 ({17{enter_increment}} & last_decay) |
                                 ({17{enter_score}} & pow_value[17*c+16:17*c]) |
                                 {16'd0, enter_intra};

            // the intra term of this lane's feature, or the increment at the rounding point
            wire [31:0] intra_term = row_term[COLS*sum_t+c];
            wire [31:0] addend = ({32{sum_intra}} & intra_term) | ({32{sum_increment}} & late_value);

            ssm_combine_lane u_lane (
                .clk(clk),
                .reset_n(reset_n),
                .scan_en(scan_en),
                .enter(enter),
                .operand(operand),
                .factor(factor),
                .sum_load(sum_valid),
                .addend(addend),
                .addend_high(sum_increment),
                .parity_flip(sum_increment & late_value[0]),
                .shift_wide(sum_control[26:25]),
                .product_load(product_valid),
                .shift(product_control[24:21]),
                .narrow(product_narrow),
                .round_load(round_valid),
                .top_mask(check_top_mask),
                .low_mask(check_low_mask),
                .result(lane_result[c]),
                .saturation(lane_saturation[c])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (reset_n & sum_increment)
            assert (stage3_valid & (stage3_kind == INCREMENT)) else $error("ssm_combine: increment left the delay stage early");
    end

    // lane saturation by result, without the masked scores
    // The key is spelled out rather than named, because a named copy of result_control bits would give
    // their registers its name in the netlist.
    wire [COLS-1:0] score_kept;

    generate
        for (c = 0; c < COLS; c = c + 1) begin : g_score_kept
            assign score_kept[c] = ((COLS * result_group + c) & 5'h1f) <= {result_qb, result_row};
        end
    endgenerate

    reg score_saturation_seen;
    reg carry_saturation_seen;
    reg out_saturation_seen;
    reg update_saturation_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            score_saturation_seen <= 1'b0;
            carry_saturation_seen <= 1'b0;
            out_saturation_seen <= 1'b0;
            update_saturation_seen <= 1'b0;
        end else begin
            score_saturation_seen <= result_score & (|(lane_saturation & score_kept));
            carry_saturation_seen <= result_carried & (|lane_saturation);
            out_saturation_seen <= result_intra & (|lane_saturation);
            update_saturation_seen <= result_increment & (|lane_saturation);
        end
    end

    assign score_saturation = score_saturation_seen;
    assign carry_saturation = carry_saturation_seen;
    assign out_saturation = out_saturation_seen;
    assign update_saturation = update_saturation_seen;

    // carried terms fill whole entries; an output value replaces only the low half, and the high half keeps its term
    genvar k;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_query
            for (f = 0; f < 8; f = f + 1) begin : g_feature
                wire carried_write = result_carried & (result_t == q / COLS) & (result_row == f);
                wire intra_write = result_intra & (result_row == q) & (result_t == f / COLS);
                wire low_clk;
                reg [15:0] low;

                ssm_clock_gate u_low_gate (
                    .clk(clk),
                    .enable(carried_write | intra_write),
                    .test_enable(scan_en),
                    .reset_n(reset_n),
                    .gated_clk(low_clk)
                );

                always @(posedge low_clk) begin
                    if (result_intra)
                        low <= lane_result[f % COLS][15:0];
                    else
                        low <= lane_result[q % COLS][15:0];
                end

                assign block_value[8*q+f][15:0] = low;
            end
        end

        for (k = 0; k < TILES; k = k + 1) begin : g_high_tile
            for (f = 0; f < 8; f = f + 1) begin : g_high_feature
                wire high_clk;

                ssm_clock_gate u_high_gate (
                    .clk(clk),
                    .enable(result_carried & (result_t == k) & (result_row == f)),
                    .test_enable(scan_en),
                    .reset_n(reset_n),
                    .gated_clk(high_clk)
                );

                for (c = 0; c < COLS; c = c + 1) begin : g_high_query
                    reg [15:0] high;

                    always @(posedge high_clk) begin
                        high <= lane_result[c][31:16];
                    end

                    assign block_value[8*(COLS*k+c)+f][31:16] = high;
                end
            end
        end
    endgenerate

    // score tile transpose, then one score word per key
    wire [16*COLS-1:0] transpose_row [0:7];

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_transpose
            wire row_load = result_score & (result_row == r);
            wire row_clk;
            reg [16*COLS-1:0] scores;

            ssm_clock_gate u_row_gate (
                .clk(clk),
                .enable(row_load),
                .test_enable(scan_en),
                .reset_n(reset_n),
                .gated_clk(row_clk)
            );

            wire [16*COLS-1:0] masked;

            for (c = 0; c < COLS; c = c + 1) begin : g_key
                wire [4:0] key = COLS * result_group + c;
                wire [4:0] query = {result_qb, result_row};

                assign masked[16*c+15:16*c] = (key > query) ? 16'd0 : lane_result[c][15:0];
            end

            always @(posedge row_clk) begin
                scores <= masked;
            end

            assign transpose_row[r] = scores;
        end
    endgenerate

    reg         score_active;
    reg [1:0]   score_column;
    reg [1:0]   score_qb;
    reg [4:0]   score_group;
    reg         score_write;
    reg         score_final;
    reg         score_done;
    reg [7:0]   score_address;
    reg [127:0] score_data;

    wire score_start = result_score & result_last;
    wire [4:0] score_key = COLS * score_group + score_column;

    always @(posedge clk) begin
        if (!reset_n) begin
            score_active <= 1'b0;
            score_column <= 2'd0;
            score_write <= 1'b0;
            score_final <= 1'b0;
            score_done <= 1'b0;
        end else begin
            if (score_start) begin
                score_active <= 1'b1;
                score_column <= 2'd0;
            end else if (score_active) begin
                score_column <= score_column + 2'd1;
                if (score_column == COLS - 1)
                    score_active <= 1'b0;
            end
            score_write <= score_active;
            score_final <= score_active & (score_column == COLS - 1);
            score_done <= score_final;
        end
    end

    always @(posedge clk) begin
        if (score_start) begin
            score_qb <= result_qb;
            score_group <= result_group;
        end
    end

    always @(posedge clk) begin
        if (reset_n & result_score)
            assert (!score_active) else $error("ssm_combine: score tile drains while the previous one is written");
    end

    wire score_data_clk;

    ssm_clock_gate u_score_data_gate (
        .clk(clk),
        .enable(score_active),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(score_data_clk)
    );

    always @(posedge score_data_clk) begin
        score_address <= {score_qb, score_key};
    end

    wire [127:0] score_column_word;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_score_lane
            assign score_column_word[16*r+15:16*r] = transpose_row[r][16*score_column+:16];
        end
    endgenerate

    always @(posedge score_data_clk) begin
        score_data <= score_column_word;
    end

    assign score_ce = score_write;
    assign score_we = score_write;
    assign score_addr = score_address;
    assign score_wdata = score_data;
    assign score_tile_done = score_done;

    // state update words
    wire update_clk;

    ssm_clock_gate u_update_gate (
        .clk(clk),
        .enable(result_increment),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(update_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            update_valid <= 1'b0;
        else
            update_valid <= result_increment;
    end

    always @(posedge clk) begin
        update_control <= result_control;
    end

    wire [32*COLS-1:0] lane_word;

    generate
        for (c = 0; c < COLS; c = c + 1) begin : g_update
            assign lane_word[32*c+31:32*c] = lane_result[c];
        end
    endgenerate

    always @(posedge update_clk) begin
        update_value <= lane_word;
    end

    generate
        if (COLS == 4) begin : g_full_word
            assign update_word = update_value;
        end else begin : g_half_word
            // two columns come from the lanes, the other two pass through from the read
            reg [63:0] pass_sum;
            reg [63:0] pass_product;
            reg [63:0] pass_round;
            reg [63:0] pass_result;
            reg [63:0] pass_update;
            reg        odd_update;

            always @(posedge clk) begin
                pass_sum <= stage2_odd ? state_captured[63:0] : state_captured[127:64];
                pass_product <= pass_sum;
                pass_round <= pass_product;
                pass_result <= pass_round;
                pass_update <= pass_result;
                odd_update <= result_control[8];
            end

            assign update_word = odd_update ? {update_value, pass_update} : {pass_update, update_value};
        end
    endgenerate

    reg state_final;
    reg state_done;

    always @(posedge clk) begin
        if (!reset_n) begin
            state_final <= 1'b0;
            state_done <= 1'b0;
        end else begin
            state_final <= update_valid & update_control[18];
            state_done <= state_final;
        end
    end

    assign state_tile_done = state_done;

    // output beats of a finished block, ascending tokens
    reg [1:0]   push_qb;
    reg [2:0]   push_fb;
    reg         push_half;
    reg         beat_valid;
    reg [127:0] beat_data;
    reg [7:0]   beat_user;
    reg         beat_last;

    wire        push_start = result_intra & result_last & result_block_last;
    wire [CFGW-1:0] push_cfg = push_half ? cfg_half1 : cfg_half0;
    wire [5:0]  push_tokens = push_cfg[5:0];
    wire [5:0]  push_token = {1'b0, push_qb, push_row};
    wire        push_final = (push_row == 3'd7) | (push_token + 6'd1 == push_tokens);
    wire [CFGW-1:0] start_cfg = result_control[2] ? cfg_half1 : cfg_half0;

    always @(posedge clk) begin
        if (!reset_n) begin
            push_active <= 1'b0;
            push_row <= 3'd0;
            beat_valid <= 1'b0;
        end else begin
            if (push_start) begin
                push_active <= {1'b0, result_qb, 3'd0} < start_cfg[5:0];
                push_row <= 3'd0;
            end else if (push_active) begin
                push_row <= push_row + 3'd1;
                if (push_final)
                    push_active <= 1'b0;
            end
            beat_valid <= push_active;
        end
    end

    always @(posedge clk) begin
        if (push_start) begin
            push_qb <= result_qb;
            push_fb <= result_control[7:5];
            push_half <= result_control[2];
        end
    end

    always @(posedge clk) begin
        if (reset_n & push_start)
            assert (!push_active) else $error("ssm_combine: block finished while the previous block is pushed");
    end

    wire beat_clk;

    ssm_clock_gate u_beat_gate (
        .clk(clk),
        .enable(push_active),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_user <= {push_fb, push_token[4:0]};
        beat_last <= push_cfg[7] & (push_fb == 3'd7) & (push_token + 6'd1 == push_tokens);
    end

    wire [127:0] block_row;

    generate
        for (f = 0; f < 8; f = f + 1) begin : g_beat_lane
            assign block_row[16*f+15:16*f] = row_term[f][15:0];
        end
    endgenerate

    always @(posedge beat_clk) begin
        beat_data <= block_row;
    end

    assign push_valid = beat_valid;
    assign push_data = beat_data;
    assign push_user = beat_user;
    assign push_last = beat_last;
endmodule
