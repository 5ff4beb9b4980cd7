module ssm_operand_net #(parameter COLS = 4, parameter TAGW = 19, parameter CFGW = 38) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,
    input  wire [CFGW-1:0]      cfg_half0,
    input  wire [CFGW-1:0]      cfg_half1,
    input  wire                 tile_valid,
    output wire                 tile_ready,
    input  wire [TAGW-1:0]      tile_tag,
    output wire                 q_ce,
    output wire [7:0]           q_addr,
    input  wire [127:0]         q_rdata,
    output wire                 k_ce,
    output wire [7:0]           k_addr,
    input  wire [127:0]         k_rdata,
    output wire                 v_ce,
    output wire [7:0]           v_addr,
    input  wire [127:0]         v_rdata,
    output wire                 score_ce,
    output wire [7:0]           score_addr,
    input  wire [127:0]         score_rdata,
    output wire                 wkey_ce,
    output wire [7:0]           wkey_addr,
    input  wire [127:0]         wkey_rdata,
    output wire [3:0]           state_ce,
    output wire [4*8-1:0]       state_addr,
    input  wire [4*128-1:0]     state_rdata,
    output wire [127:0]         row_data,
    output wire [8*COLS-1:0]    col_data,
    output wire                 mac_valid,
    output wire                 mac_first,
    output wire                 mac_last,
    output wire [TAGW-1:0]      mac_tag,
    output wire                 kw_valid,
    output wire                 kw_half,
    output wire [4:0]           kw_token,
    output wire [1:0]           kw_part,
    output wire [127:0]         kw_data,
    output wire                 state_saturation
);

    localparam KIND_SCORE = 2'd0;
    localparam KIND_CARRIED = 2'd1;
    localparam KIND_INTRA = 2'd2;
    localparam KIND_INCREMENT = 2'd3;

    localparam COL_BITS = (COLS == 4) ? 2 : 1;
    localparam [4:0] COLS5 = (COLS == 4) ? 5'd4 : 5'd2;
    localparam [5:0] COLS6 = (COLS == 4) ? 6'd4 : 6'd2;
    localparam [2:0] COL_START = (COLS == 4) ? 3'd4 : 3'd6;

    // stages behind the front stage that carry a step, the array input is two stages later
    localparam LINE = 9;

    // cycles between two reads of the weighted-key job
    localparam [1:0] KEY_GAP = 2'd3;

    localparam ROW_TURN = 2'd0;
    localparam ROW_STATE = 2'd1;
    localparam ROW_WORD = 2'd2;

    integer i;
    integer m;

    // tile slots, looked up by the later stages
    reg [TAGW-1:0] slot_tag [0:3];
    reg [5:0]      slot_tokens [0:3];
    reg [5:0]      slot_shift [0:3];

    // front stage
    reg            front_valid;
    reg [1:0]      front_slot;
    reg [5:0]      front_step;
    reg [5:0]      front_end_step;
    reg [TAGW-1:0] front_tag;

    wire front_at_end = front_step == front_end_step;
    wire tile_take = tile_valid & tile_ready;
    wire [1:0] take_slot = front_slot + 2'd1;

    assign tile_ready = ~front_valid | front_at_end;

    wire [1:0]      take_kind = tile_tag[1:0];
    wire [1:0]      take_qb = tile_tag[4:3];
    wire [CFGW-1:0] take_cfg = tile_tag[2] ? cfg_half1 : cfg_half0;

    reg [5:0] take_end_step;

    always @(*) begin
        case (take_kind)
            KIND_INTRA: take_end_step = {1'b0, take_qb, 3'd7};
            KIND_INCREMENT: take_end_step = 6'd31;
            default: take_end_step = 6'd63;
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            front_valid <= 1'b0;
            front_slot <= 2'd0;
            front_step <= 6'd0;
        end else if (tile_take) begin
            front_valid <= 1'b1;
            front_slot <= take_slot;
            front_step <= 6'd0;
        end else if (front_valid) begin
            front_valid <= ~front_at_end;
            front_step <= front_step + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (tile_take) begin
            front_tag <= tile_tag;
            front_end_step <= take_end_step;
            slot_tag[take_slot] <= tile_tag;
            slot_tokens[take_slot] <= take_cfg[5:0];
            slot_shift[take_slot] <= take_cfg[25:20];
        end
    end

    // corner-turn reads, eight features of a word per segment of eight steps
    wire [1:0] front_kind = front_tag[1:0];
    wire       front_half = front_tag[2];
    wire [1:0] front_qb = front_tag[4:3];
    wire [4:0] front_kg = front_tag[12:8];
    wire [1:0] front_t = front_tag[14:13];
    wire [2:0] front_lane = front_step[2:0];
    wire [1:0] front_part = front_step[5:4];
    wire [2:0] front_col_lane = front_lane - COL_START;

    wire front_score = front_valid & (front_kind == KIND_SCORE);
    wire front_carried = front_valid & (front_kind == KIND_CARRIED);
    wire row_load = front_score;
    wire col_load = (front_score | front_carried) & (front_lane >= COL_START);

    wire [4:0] row_token = {front_qb, front_lane};
    wire [4:0] key_token = front_kg * COLS5 + {2'd0, front_col_lane};
    wire [4:0] query_token = {front_qb, 3'd0} + {3'd0, front_t} * COLS5 + {2'd0, front_col_lane};

    // a Q word holds two tokens, so the row loads read on even lanes only
    wire       query_request = (row_load & ~front_lane[0]) | (front_carried & col_load);
    wire [4:0] query_read_token = row_load ? row_token : query_token;
    wire       key_request = front_score & col_load;

    wire [7:0] row_load_select = {7'd0, row_load} << front_lane;
    wire [COLS-1:0] col_load_select = {{(COLS-1){1'b0}}, col_load} << front_col_lane[COL_BITS-1:0];

    // weighted-key job, reads K in cycles the tiles leave free
    reg       key_job_active;
    reg       key_job_half;
    reg [5:0] key_job_tokens;
    reg [6:0] key_job_count;
    reg [1:0] key_job_wait;

    reg                  mac_valid_reg;
    reg                  mac_first_reg;
    reg                  mac_last_reg;
    reg [TAGW-1:0]       mac_tag_reg;

    wire       job_start = mac_valid_reg & mac_first_reg & mac_tag_reg[15];
    wire       key_job_issue = key_job_active & ~key_request & (key_job_wait == 2'd0);
    wire [4:0] key_job_token = key_job_count[6:2];
    wire       key_job_missing = {1'b0, key_job_token} >= key_job_tokens;
    wire [CFGW-1:0] job_cfg = mac_tag_reg[2] ? cfg_half1 : cfg_half0;

    always @(posedge clk) begin
        if (!reset_n) begin
            key_job_active <= 1'b0;
            key_job_count <= 7'd0;
            key_job_wait <= 2'd0;
        end else if (job_start) begin
            key_job_active <= 1'b1;
            key_job_count <= 7'd0;
            key_job_wait <= 2'd0;
        end else if (key_job_issue) begin
            key_job_active <= key_job_count != 7'd127;
            key_job_count <= key_job_count + 7'd1;
            key_job_wait <= KEY_GAP;
        end else if (key_job_wait != 2'd0) begin
            key_job_wait <= key_job_wait - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (job_start) begin
            key_job_half <= mac_tag_reg[2];
            key_job_tokens <= job_cfg[5:0];
        end
    end

    // Q and K requests
    reg            q_ce_reg;
    reg [7:0]      q_addr_reg;
    reg            k_ce_reg;
    reg [7:0]      k_addr_reg;
    reg [7:0]      row_load_p1;
    reg [COLS-1:0] col_load_p1;
    reg            col_key_p1;
    reg            load_high_p1;
    reg            query_odd_p1;
    reg            key_issue_p1;
    reg [6:0]      key_index_p1;
    reg            key_half_p1;
    reg            key_missing_p1;

    always @(posedge clk) begin
        if (!reset_n) begin
            q_ce_reg <= 1'b0;
            k_ce_reg <= 1'b0;
            row_load_p1 <= 8'd0;
            col_load_p1 <= {COLS{1'b0}};
            key_issue_p1 <= 1'b0;
        end else begin
            q_ce_reg <= query_request;
            k_ce_reg <= key_request | key_job_issue;
            row_load_p1 <= row_load_select;
            col_load_p1 <= col_load_select;
            key_issue_p1 <= key_job_issue;
        end
    end

    always @(posedge clk) begin
        if (query_request) begin
            q_addr_reg <= {front_half, query_read_token[4:1], front_part, front_step[3]};
        end
        if (key_request) begin
            k_addr_reg <= {front_half, key_token, front_part};
        end else if (key_job_issue) begin
            k_addr_reg <= {key_job_half, key_job_count};
        end
        col_key_p1 <= front_score;
        load_high_p1 <= front_step[3];
        query_odd_p1 <= query_read_token[0];
        key_index_p1 <= key_job_count;
        key_half_p1 <= key_job_half;
        key_missing_p1 <= key_job_missing;
    end

    assign q_ce = q_ce_reg;
    assign q_addr = q_addr_reg;
    assign k_ce = k_ce_reg;
    assign k_addr = k_addr_reg;

    // read data arrives, capture controls
    reg [7:0]      row_load_p2;
    reg [COLS-1:0] col_load_p2;
    reg            col_key_p2;
    reg            load_high_p2;
    reg            query_odd_p2;
    reg            key_issue_p2;
    reg [6:0]      key_index_p2;
    reg            key_half_p2;
    reg            key_missing_p2;

    always @(posedge clk) begin
        if (!reset_n) begin
            row_load_p2 <= 8'd0;
            col_load_p2 <= {COLS{1'b0}};
            key_issue_p2 <= 1'b0;
        end else begin
            row_load_p2 <= row_load_p1;
            col_load_p2 <= col_load_p1;
            key_issue_p2 <= key_issue_p1;
        end
    end

    always @(posedge clk) begin
        col_key_p2 <= col_key_p1;
        load_high_p2 <= load_high_p1;
        query_odd_p2 <= query_odd_p1;
        key_index_p2 <= key_index_p1;
        key_half_p2 <= key_half_p1;
        key_missing_p2 <= key_missing_p1;
    end

    // K words for the weighted-key path, missing tokens read as zero
    reg         kw_valid_reg;
    reg         kw_half_reg;
    reg [6:0]   kw_index_reg;
    reg [127:0] kw_data_reg;
    wire        kw_clk;

    always @(posedge clk) begin
        if (!reset_n) begin
            kw_valid_reg <= 1'b0;
        end else begin
            kw_valid_reg <= key_issue_p2;
        end
    end

    always @(posedge clk) begin
        if (key_issue_p2) begin
            kw_half_reg <= key_half_p2;
            kw_index_reg <= key_index_p2;
        end
    end

    ssm_clock_gate u_kw_gate (
        .clk         (clk),
        .enable      (key_issue_p2),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (kw_clk)
    );

    always @(posedge kw_clk) begin
        kw_data_reg <= k_rdata & {128{~key_missing_p2}};
    end

    assign kw_valid = kw_valid_reg;
    assign kw_half = kw_half_reg;
    assign kw_token = kw_index_reg[6:2];
    assign kw_part = kw_index_reg[1:0];
    assign kw_data = kw_data_reg;

    // corner-turn buffers
    wire [63:0]       row_feature;
    wire [8*COLS-1:0] col_feature;
    wire [127:0]      col_word = col_key_p2 ? k_rdata : q_rdata;
    wire              col_high = col_key_p2 ? load_high_p2 : query_odd_p2;
    wire [63:0]       col_load_data = col_high ? col_word[127:64] : col_word[63:0];

    // the odd lane of a row load takes the word's upper half one cycle after the even lane
    reg  [63:0]       row_odd_data;
    wire              row_odd_clk;
    wire              row_even_load = |(row_load_p2 & 8'b01010101);
    wire              row_odd_load = |(row_load_p2 & 8'b10101010);
    wire [63:0]       row_load_data = row_odd_load ? row_odd_data : q_rdata[63:0];

    ssm_clock_gate u_row_odd_gate (
        .clk         (clk),
        .enable      (row_even_load),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (row_odd_clk)
    );

    always @(posedge row_odd_clk) begin
        row_odd_data <= q_rdata[127:64];
    end

    ssm_corner_turn #(.LANES(8)) u_row_turn (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .load_enable (row_load_p2),
        .load_data   (row_load_data),
        .feature     (row_feature)
    );

    ssm_corner_turn #(.LANES(COLS)) u_col_turn (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .load_enable (col_load_p2),
        .load_data   (col_load_data),
        .feature     (col_feature)
    );

    // step line
    reg [LINE-1:0]   line_valid;
    reg [2*LINE-1:0] line_slot;
    reg [6*LINE-1:0] line_step;

    always @(posedge clk) begin
        if (!reset_n) begin
            line_valid <= {LINE{1'b0}};
        end else begin
            line_valid <= {line_valid[LINE-2:0], front_valid};
        end
    end

    always @(posedge clk) begin
        line_slot <= {line_slot[2*LINE-3:0], front_slot};
        line_step <= {line_step[6*LINE-7:0], front_step};
    end

    // stage 6, state reads for carried tiles (none in a sequence's first chunk)
    wire [1:0]      slot6 = line_slot[11:10];
    wire [5:0]      step6 = line_step[35:30];
    wire [TAGW-1:0] tag6 = slot_tag[slot6];
    wire            state_request = line_valid[5] & (tag6[1:0] == KIND_CARRIED) & ~tag6[18];
    wire            state_odd = tag6[5];
    wire [3:0]      state_request_select = {{2{state_request & state_odd}}, {2{state_request & ~state_odd}}};
    wire [7:0]      state_word = {tag6[7:6], step6};

    reg [3:0]  state_ce_reg;
    reg [31:0] state_addr_reg;

    always @(posedge clk) begin
        if (!reset_n) begin
            state_ce_reg <= 4'd0;
        end else begin
            state_ce_reg <= state_request_select;
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 4; m = m + 1) begin
            if (state_request_select[m]) begin
                state_addr_reg[8*m +: 8] <= state_word;
            end
        end
    end

    assign state_ce = state_ce_reg;
    assign state_addr = state_addr_reg;

    // stage 7, score, weighted-key and V reads for intra and increment tiles
    wire [1:0]      slot7 = line_slot[13:12];
    wire [5:0]      step7 = line_step[41:36];
    wire [TAGW-1:0] tag7 = slot_tag[slot7];
    wire            intra7 = line_valid[6] & (tag7[1:0] == KIND_INTRA);
    wire            increment7 = line_valid[6] & (tag7[1:0] == KIND_INCREMENT);
    wire [5:0]      intra_base = {tag7[7:5], 3'd0} + {4'd0, tag7[14:13]} * COLS6;
    wire [5:0]      increment_base = {1'b0, tag7[12:8]} * COLS6;
    wire [5:0]      feature_base = intra7 ? intra_base : increment_base;

    reg         score_ce_reg;
    reg [7:0]   score_addr_reg;
    reg         wkey_ce_reg;
    reg [7:0]   wkey_addr_reg;
    reg         v_ce_reg;
    reg [7:0]   v_addr_reg;
    reg [3:0]   v_unit_request;
    reg         v_odd_request;
    reg         v_step_reg;

    always @(posedge clk) begin
        if (!reset_n) begin
            score_ce_reg <= 1'b0;
            wkey_ce_reg <= 1'b0;
            v_ce_reg <= 1'b0;
            v_step_reg <= 1'b0;
        end else begin
            score_ce_reg <= intra7;
            wkey_ce_reg <= increment7;
            v_ce_reg <= (intra7 | increment7) & ~step7[0];
            v_step_reg <= intra7 | increment7;
        end
    end

    always @(posedge clk) begin
        if (intra7) begin
            score_addr_reg <= {1'b0, tag7[4:3], step7[4:0]};
        end
        if (increment7) begin
            wkey_addr_reg <= {step7[4:0], tag7[7:5]};
        end
        if (intra7 | increment7) begin
            v_addr_reg <= {tag7[2], step7[4:1], feature_base[5:3]};
            v_unit_request <= {1'b0, feature_base[2:0]} >> COL_BITS;
            v_odd_request <= step7[0];
        end
    end

    assign score_ce = score_ce_reg;
    assign score_addr = score_addr_reg;
    assign wkey_ce = wkey_ce_reg;
    assign wkey_addr = wkey_addr_reg;
    assign v_ce = v_ce_reg;
    assign v_addr = v_addr_reg;

    // state words captured from the pair of macros that hold the tile's eight columns
    reg state_capture;
    reg state_capture_odd;

    always @(posedge clk) begin
        if (!reset_n) begin
            state_capture <= 1'b0;
        end else begin
            state_capture <= |state_ce_reg;
        end
    end

    always @(posedge clk) begin
        state_capture_odd <= state_ce_reg[2];
    end

    wire [255:0] state_word_pair = state_capture_odd ? state_rdata[511:256] : state_rdata[255:0];
    reg  [127:0] state_low;
    reg  [127:0] state_high;
    wire         state_low_clk;
    wire         state_high_clk;

    ssm_clock_gate u_state_low_gate (
        .clk         (clk),
        .enable      (state_capture),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (state_low_clk)
    );

    ssm_clock_gate u_state_high_gate (
        .clk         (clk),
        .enable      (state_capture),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (state_high_clk)
    );

    always @(posedge state_low_clk) begin
        state_low <= state_word_pair[127:0];
    end

    always @(posedge state_high_clk) begin
        state_high <= state_word_pair[255:128];
    end

    // stage 8, requantizer shift and the word and V capture controls
    wire [1:0]      slot8 = line_slot[15:14];
    wire [5:0]      shift8 = slot_shift[slot8];

    reg       state_stage;
    reg [4:0] state_shift;
    reg       word_capture;
    reg       word_from_wkey;
    reg       v_capture;
    reg       v_odd;
    reg [3:0] v_unit;

    always @(posedge clk) begin
        if (!reset_n) begin
            state_stage <= 1'b0;
            word_capture <= 1'b0;
            v_capture <= 1'b0;
        end else begin
            state_stage <= state_capture;
            word_capture <= score_ce_reg | wkey_ce_reg;
            v_capture <= v_step_reg;
        end
    end

    always @(posedge clk) begin
        state_shift <= shift8[4:0];
        word_from_wkey <= wkey_ce_reg;
        v_unit <= v_unit_request;
        v_odd <= v_odd_request;
    end

    // score or weighted-key word and the tile's V features
    reg  [127:0]      word_reg;
    reg  [8*COLS-1:0] v_reg;
    wire              word_clk;
    wire              v_clk;

    ssm_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_capture),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word_reg <= word_from_wkey ? wkey_rdata : score_rdata;
    end

    ssm_clock_gate u_v_gate (
        .clk         (clk),
        .enable      (v_capture),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (v_clk)
    );

    // an even step's read also holds the odd step's features
    reg [8*COLS-1:0] v_next;

    always @(posedge v_clk) begin
        if (v_odd) begin
            v_reg <= v_next;
        end else begin
            v_reg <= v_rdata[8*COLS*v_unit +: 8*COLS];
            v_next <= v_rdata[64 + 8*COLS*v_unit +: 8*COLS];
        end
    end

    // requantizer first half: shift with guard and sticky bits, range flags
    reg  [8*21-1:0] state_first;
    wire [255:0]    state_pair = {state_high, state_low};
    wire [8*21-1:0] state_first_next;
    wire            state_first_clk;

    genvar r;
    genvar c;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_state_first
            wire [32:0] start = {state_pair[32*r+31:32*r], 1'b0};
            wire [32:0] by16 = state_shift[4] ? {{16{start[32]}}, start[32:16]} : start;
            wire        sticky16 = state_shift[4] & (|start[15:0]);
            wire [32:0] by8 = state_shift[3] ? {{8{by16[32]}}, by16[32:8]} : by16;
            wire        sticky8 = sticky16 | (state_shift[3] & (|by16[7:0]));
            wire [32:0] by4 = state_shift[2] ? {{4{by8[32]}}, by8[32:4]} : by8;
            wire        sticky4 = sticky8 | (state_shift[2] & (|by8[3:0]));
            wire [32:0] by2 = state_shift[1] ? {{2{by4[32]}}, by4[32:2]} : by4;
            wire        sticky2 = sticky4 | (state_shift[1] & (|by4[1:0]));
            wire [32:0] by1 = state_shift[0] ? {by2[32], by2[32:1]} : by2;
            wire        sticky1 = sticky2 | (state_shift[0] & by2[0]);
            wire [31:0] shifted = by1[32:1];
            wire        increment = by1[0] & (sticky1 | shifted[0]);
            wire        above = ~shifted[31] & (|shifted[30:17]);
            wire        below = shifted[31] & ~(&shifted[30:17]);

            assign state_first_next[21*r+20:21*r] = {above, below, increment, shifted[17:0]};
        end
    endgenerate

    ssm_clock_gate u_state_first_gate (
        .clk         (clk),
        .enable      (state_stage),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (state_first_clk)
    );

    always @(posedge state_first_clk) begin
        state_first <= state_first_next;
    end

    // stage 9, output selects and token masks
    wire [1:0]      slot9 = line_slot[17:16];
    wire [5:0]      step9 = line_step[53:48];
    wire [TAGW-1:0] tag9 = slot_tag[slot9];
    wire [5:0]      tokens9 = slot_tokens[slot9];
    wire [5:0]      shift9 = slot_shift[slot9];
    wire [1:0]      kind9 = tag9[1:0];
    wire [4:0]      key_base9 = tag9[12:8] * COLS5;
    wire [4:0]      query_base9 = {tag9[4:3], 3'd0} + {3'd0, tag9[14:13]} * COLS5;
    wire            step_present9 = {1'b0, step9[4:0]} < tokens9;
    wire            state_zero9 = tag9[18] | shift9[5];

    reg [5:0] end_step9;

    always @(*) begin
        case (kind9)
            KIND_INTRA: end_step9 = {1'b0, tag9[4:3], 3'd7};
            KIND_INCREMENT: end_step9 = 6'd31;
            default: end_step9 = 6'd63;
        endcase
    end

    reg [7:0]      row_mask9;
    reg [COLS-1:0] col_mask9;
    reg [1:0]      row_source9;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            case (kind9)
                KIND_SCORE: row_mask9[i] = {1'b0, tag9[4:3], i[2:0]} < tokens9;
                KIND_CARRIED: row_mask9[i] = ~state_zero9;
                default: row_mask9[i] = 1'b1;
            endcase
        end
        for (i = 0; i < COLS; i = i + 1) begin
            case (kind9)
                KIND_SCORE: col_mask9[i] = {1'b0, key_base9 + i[4:0]} < tokens9;
                KIND_CARRIED: col_mask9[i] = {1'b0, query_base9 + i[4:0]} < tokens9;
                default: col_mask9[i] = step_present9;
            endcase
        end
        case (kind9)
            KIND_SCORE: row_source9 = ROW_TURN;
            KIND_CARRIED: row_source9 = ROW_STATE;
            default: row_source9 = ROW_WORD;
        endcase
    end

    reg            out_valid;
    reg            out_first;
    reg            out_last;
    reg [TAGW-1:0] out_tag;
    reg [1:0]      out_row_source;
    reg            out_col_from_v;
    reg [7:0]      out_row_mask;
    reg [COLS-1:0] out_col_mask;

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
        end else begin
            out_valid <= line_valid[8];
            out_first <= line_valid[8] & (step9 == 6'd0);
            out_last <= line_valid[8] & (step9 == end_step9);
        end
    end

    always @(posedge clk) begin
        out_tag <= tag9;
        out_row_source <= row_source9;
        out_col_from_v <= kind9[1];
        out_row_mask <= row_mask9;
        out_col_mask <= col_mask9;
    end

    // stage 10, requantizer second half and the array edge registers
    reg [127:0]       row_data_reg;
    reg [8*COLS-1:0]  col_data_reg;
    wire [127:0]      row_next;
    wire [8*COLS-1:0] col_next;
    wire [7:0]        row_clamped;

    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            wire [20:0] first = state_first[21*r+20:21*r];
            wire [18:0] rounded = {first[17], first[17:0]} + {18'd0, first[18]};
            wire        high = first[20] | (~first[19] & ~rounded[18] & (|rounded[17:15]));
            wire        low = first[19] | (~first[20] & rounded[18] & ~(&rounded[17:15]));
            wire [15:0] state_value = high ? 16'h7fff : (low ? 16'h8000 : rounded[15:0]);
            wire [7:0]  feature = row_feature[8*r+7:8*r];
            wire [15:0] turn_value = {{8{feature[7]}}, feature};
            wire [15:0] word_value = word_reg[16*r+15:16*r];
            reg  [15:0] value;

            always @(*) begin
                case (out_row_source)
                    ROW_TURN: value = turn_value;
                    ROW_STATE: value = state_value;
                    default: value = word_value;
                endcase
            end

            assign row_next[16*r+15:16*r] = value & {16{out_row_mask[r]}};

            // saturation from the sign bits of the shifted word and the carry of its rounding
            wire carry = first[18] & (&first[14:0]);
            wire sign_next = first[15] | carry;

            assign row_clamped[r] = first[20] | first[19] | (first[17] ? ~(first[16] & sign_next) : (first[16] | sign_next));
        end

        for (c = 0; c < COLS; c = c + 1) begin : g_col
            wire [7:0] value = out_col_from_v ? v_reg[8*c+7:8*c] : col_feature[8*c+7:8*c];

            assign col_next[8*c+7:8*c] = value & {8{out_col_mask[c]}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            mac_valid_reg <= 1'b0;
            mac_first_reg <= 1'b0;
            mac_last_reg <= 1'b0;
        end else begin
            mac_valid_reg <= out_valid;
            mac_first_reg <= out_first;
            mac_last_reg <= out_last;
        end
    end

    always @(posedge clk) begin
        mac_tag_reg <= out_tag;
        row_data_reg <= row_next;
        col_data_reg <= col_next;
    end

    // state saturation, one register per row lane and one for the edge
    reg [7:0] row_saturation;
    reg       state_saturation_seen;

    wire state_row = out_valid & (out_row_source == ROW_STATE);

    always @(posedge clk) begin
        row_saturation <= row_clamped & out_row_mask & {8{state_row}};
    end

    always @(posedge clk) begin
        if (!reset_n)
            state_saturation_seen <= 1'b0;
        else
            state_saturation_seen <= |row_saturation;
    end

    assign state_saturation = state_saturation_seen;
    assign row_data = row_data_reg;
    assign col_data = col_data_reg;
    assign mac_valid = mac_valid_reg;
    assign mac_first = mac_first_reg;
    assign mac_last = mac_last_reg;
    assign mac_tag = mac_tag_reg;

endmodule
