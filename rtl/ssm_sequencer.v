module ssm_sequencer #(parameter COLS = 4, parameter TAGW = 19, parameter CFGW = 38) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire [CFGW-1:0]      cfg_half0,
    input  wire [CFGW-1:0]      cfg_half1,
    input  wire [1:0]           half_full,
    output wire [1:0]           half_release,
    output wire                 tile_valid,
    input  wire                 tile_ready,
    output wire [TAGW-1:0]      tile_tag,
    input  wire                 mac_valid,
    input  wire                 mac_first,
    input  wire                 mac_last,
    input  wire [TAGW-1:0]      mac_tag,
    input  wire                 drain_valid,
    input  wire                 drain_last,
    input  wire [TAGW-1:0]      drain_tag,
    input  wire                 score_tile_done,
    input  wire                 kw_done,
    input  wire                 state_tile_done,
    input  wire                 out_pop,
    input  wire                 out_empty,
    input  wire                 clear_stats,
    output wire                 busy,
    output wire [15:0]          chunk_cycles,
    output wire [15:0]          handoff_cycles,
    output wire                 handoff_valid,
    output wire [15:0]          chunk_count,
    input  wire [5:0]           saturation_found,
    input  wire [5:0]           clear_saturation,
    output wire [5:0]           saturation
);

    localparam KIND_SCORE = 2'd0;
    localparam KIND_CARRIED = 2'd1;
    localparam KIND_INTRA = 2'd2;
    localparam KIND_INCREMENT = 2'd3;

    // last tile index of a block and the carried tile after which the first scores go
    localparam [1:0] LAST_T = (COLS == 4) ? 2'd1 : 2'd3;
    localparam [1:0] SPLIT_T = (COLS == 4) ? 2'd0 : 2'd1;
    localparam [4:0] LAST_GROUP = (COLS == 4) ? 5'd15 : 5'd31;
    localparam [2:0] TPB_BITS = (COLS == 4) ? 3'd1 : 3'd2;

    // schedule position, which is the tile on offer
    reg [1:0] position_kind;
    reg       position_half;
    reg [1:0] position_qb;
    reg [2:0] position_fb;
    reg [1:0] position_t;
    reg [4:0] position_kg;
    reg       position_split;

    wire [CFGW-1:0] position_cfg = position_half ? cfg_half1 : cfg_half0;
    wire [5:0]      position_tokens = position_cfg[5:0];
    wire            position_first_chunk = position_cfg[6];

    wire is_carried = position_kind == KIND_CARRIED;
    wire is_intra = position_kind == KIND_INTRA;
    wire is_increment = position_kind == KIND_INCREMENT;

    wire first_tile = is_carried & (position_qb == 2'd0) & (position_fb == 3'd0) & (position_t == 2'd0) & ~position_split;
    wire last_tile = is_increment & (position_kg == LAST_GROUP) & (position_fb == 3'd7);
    wire block_last = is_intra & (position_t == LAST_T);

    assign tile_tag = {position_first_chunk, block_last, last_tile, first_tile, position_t, position_kg,
                       position_fb, position_qb, position_half, position_kind};

    // score tiles per query block and their running total
    wire [4:0] score_last_kg = ({2'd0, {1'b0, position_qb} + 3'd1} << TPB_BITS) - 5'd1;
    reg  [5:0] score_blocks;

    always @(*) begin
        case (position_qb)
            2'd0: score_blocks = 6'd1;
            2'd1: score_blocks = 6'd3;
            2'd2: score_blocks = 6'd6;
            default: score_blocks = 6'd10;
        endcase
    end

    wire [5:0] score_needed = score_blocks << TPB_BITS;

    // state tiles of the previous chunk that cover columns 8fb to 8fb+7
    wire [8:0] state_needed = {5'd0, {1'b0, position_fb} + 4'd1} << (TPB_BITS + 3'd3);

    // output beats of the block's tokens
    wire [5:0] block_start = {1'b0, position_qb, 3'd0};
    wire [5:0] tokens_left = position_tokens - block_start;
    wire       block_empty = position_tokens <= block_start;
    wire [4:0] block_beats = block_empty ? 5'd0 : ((tokens_left > 6'd8) ? 5'd8 : tokens_left[4:0]);

    // hold counters
    reg [5:0] score_done_count;
    reg       key_done;
    reg [8:0] state_done_count;
    reg [4:0] credits;

    // A chunk of one token fills its half 13 cycles after its last decay beat, while the prefix bank
    // may sum for 40, so a half is offered only once it has been full for 16 cycles.
    reg [4:0] settle0;
    reg [4:0] settle1;
    wire [1:0] half_ready = {settle1[4], settle0[4]};

    always @(posedge clk) begin
        if (!reset_n) begin
            settle0 <= 5'd0;
            settle1 <= 5'd0;
        end else begin
            if (!half_full[0]) begin
                settle0 <= 5'd0;
            end else if (!settle0[4]) begin
                settle0 <= settle0 + 5'd1;
            end
            if (!half_full[1]) begin
                settle1 <= 5'd0;
            end else if (!settle1[4]) begin
                settle1 <= settle1 + 5'd1;
            end
        end
    end

    wire hold_half = first_tile & ~half_ready[position_half];
    wire hold_score = is_intra & (score_done_count < score_needed);
    wire hold_key = is_increment & ~key_done;
    wire hold_state = is_carried & ~position_first_chunk & (state_done_count < state_needed);
    wire hold_credit = block_last & (credits < block_beats);
    // The holds are registered, so a tile is offered two cycles after the one before it was taken.
    // Every hold that can tighten does so only through an issue.
    reg  hold_reg;
    reg  issued;
    reg  valid_reg;
    wire issue = valid_reg & tile_ready;

    assign tile_valid = valid_reg;

    always @(posedge clk) begin
        if (!reset_n) begin
            hold_reg <= 1'b1;
            issued <= 1'b0;
            valid_reg <= 1'b0;
        end else begin
            hold_reg <= hold_half | hold_score | hold_key | hold_state | hold_credit;
            issued <= issue;
            valid_reg <= ~hold_reg & ~issue & ~issued;
        end
    end

    // schedule walk
    always @(posedge clk) begin
        if (!reset_n) begin
            position_kind <= KIND_CARRIED;
            position_half <= 1'b0;
            position_qb <= 2'd0;
            position_fb <= 3'd0;
            position_t <= 2'd0;
            position_kg <= 5'd0;
            position_split <= 1'b0;
        end else if (issue) begin
            case (position_kind)
                KIND_CARRIED: begin
                    if ((position_qb == 2'd0) & (position_fb == 3'd0) & ~position_split & (position_t == SPLIT_T)) begin
                        position_kind <= KIND_SCORE;
                        position_t <= 2'd0;
                        position_split <= 1'b1;
                    end else if (position_t == LAST_T) begin
                        position_kind <= KIND_INTRA;
                        position_t <= 2'd0;
                    end else begin
                        position_t <= position_t + 2'd1;
                    end
                end
                KIND_SCORE: begin
                    if (position_kg == score_last_kg) begin
                        position_kind <= KIND_CARRIED;
                        position_kg <= 5'd0;
                        position_t <= (position_qb == 2'd0) ? SPLIT_T + 2'd1 : 2'd0;
                    end else begin
                        position_kg <= position_kg + 5'd1;
                    end
                end
                KIND_INTRA: begin
                    if (position_t == LAST_T) begin
                        position_t <= 2'd0;
                        if (position_fb == 3'd7) begin
                            position_fb <= 3'd0;
                            if (position_qb == 2'd3) begin
                                position_kind <= KIND_INCREMENT;
                                position_qb <= 2'd0;
                            end else begin
                                position_kind <= KIND_SCORE;
                                position_qb <= position_qb + 2'd1;
                            end
                        end else begin
                            position_kind <= KIND_CARRIED;
                            position_fb <= position_fb + 3'd1;
                        end
                    end else begin
                        position_t <= position_t + 2'd1;
                    end
                end
                default: begin
                    position_fb <= position_fb + 3'd1;
                    if (position_fb == 3'd7) begin
                        if (position_kg == LAST_GROUP) begin
                            position_kind <= KIND_CARRIED;
                            position_kg <= 5'd0;
                            position_half <= ~position_half;
                            position_split <= 1'b0;
                        end else begin
                            position_kg <= position_kg + 5'd1;
                        end
                    end
                end
            endcase
        end
    end

    // hold counters, each restarted by the issue that opens its window
    wire issue_first = issue & first_tile;
    wire issue_increment_first = issue & is_increment & (position_kg == 5'd0) & (position_fb == 3'd0);

    always @(posedge clk) begin
        if (!reset_n) begin
            score_done_count <= 6'd0;
            key_done <= 1'b0;
            state_done_count <= 9'd0;
            credits <= 5'd16;
        end else begin
            if (issue_first) begin
                score_done_count <= {5'd0, score_tile_done};
                key_done <= kw_done;
            end else begin
                score_done_count <= score_done_count + {5'd0, score_tile_done};
                key_done <= key_done | kw_done;
            end
            if (issue_increment_first) begin
                state_done_count <= {8'd0, state_tile_done};
            end else begin
                state_done_count <= state_done_count + {8'd0, state_tile_done};
            end
            credits <= credits - ((issue & block_last) ? block_beats : 5'd0) + {4'd0, out_pop};
        end
    end

    // half release once the chunk's last tile is in the array
    reg [1:0] release_reg;

    always @(posedge clk) begin
        if (!reset_n) begin
            release_reg <= 2'b00;
        end else begin
            release_reg[0] <= mac_valid & mac_last & mac_tag[16] & ~mac_tag[2];
            release_reg[1] <= mac_valid & mac_last & mac_tag[16] & mac_tag[2];
        end
    end

    assign half_release = release_reg;

    // busy while a half is held, a tile or its write-back is in flight, or beats wait
    reg [3:0] tiles_in_flight;
    reg [3:0] increments_pending;
    reg       busy_reg;

    wire drain_end = drain_valid & drain_last;
    wire issue_increment = issue & is_increment;

    always @(posedge clk) begin
        if (!reset_n) begin
            tiles_in_flight <= 4'd0;
            increments_pending <= 4'd0;
            busy_reg <= 1'b0;
        end else begin
            tiles_in_flight <= tiles_in_flight + {3'd0, issue} - {3'd0, drain_end};
            increments_pending <= increments_pending + {3'd0, issue_increment} - {3'd0, state_tile_done};
            busy_reg <= (|half_full) | (tiles_in_flight != 4'd0) | (increments_pending != 4'd0) | ~out_empty;
        end
    end

    assign busy = busy_reg;

    // chunk events: start as the first operand enters, end as the last increment leaves
    wire chunk_start = mac_valid & mac_first & mac_tag[15];
    wire chunk_end = drain_valid & drain_last & drain_tag[16];
    wire start_half = mac_tag[2];
    wire end_half = drain_tag[2];

    // chunk time per half
    reg [15:0] elapsed0;
    reg [15:0] elapsed1;
    reg [1:0]  running;
    reg [15:0] worst_chunk;
    reg [15:0] chunk_total;

    wire [15:0] elapsed_end = end_half ? elapsed1 : elapsed0;

    always @(posedge clk) begin
        if (!reset_n) begin
            running <= 2'b00;
            elapsed0 <= 16'd0;
            elapsed1 <= 16'd0;
        end else begin
            if (chunk_start & ~start_half) begin
                running[0] <= 1'b1;
                elapsed0 <= 16'd1;
            end else begin
                if (chunk_end & ~end_half) begin
                    running[0] <= 1'b0;
                end
                if (running[0] & (elapsed0 != 16'hffff)) begin
                    elapsed0 <= elapsed0 + 16'd1;
                end
            end
            if (chunk_start & start_half) begin
                running[1] <= 1'b1;
                elapsed1 <= 16'd1;
            end else begin
                if (chunk_end & end_half) begin
                    running[1] <= 1'b0;
                end
                if (running[1] & (elapsed1 != 16'hffff)) begin
                    elapsed1 <= elapsed1 + 16'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n | clear_stats) begin
            worst_chunk <= 16'd0;
            chunk_total <= 16'd0;
        end else if (chunk_end) begin
            chunk_total <= chunk_total + 16'd1;
            if (elapsed_end > worst_chunk) begin
                worst_chunk <= elapsed_end;
            end
        end
    end

    assign chunk_cycles = worst_chunk;
    assign chunk_count = chunk_total;

    // handoff: start of the next chunk against the end of this one, either order
    reg [15:0] now;
    reg        next_buffered;
    reg [15:0] start_time0;
    reg [15:0] start_time1;
    reg [1:0]  start_seen;
    reg [1:0]  start_counts;
    reg [15:0] end_time;
    reg        end_seen;
    reg        end_half_reg;

    wire issue_last = issue & last_tile;
    wire start_counted = next_buffered & ~mac_tag[18];
    wire [15:0] other_start = end_half ? start_time0 : start_time1;
    wire other_seen = end_half ? start_seen[0] : start_seen[1];
    wire other_counts = end_half ? start_counts[0] : start_counts[1];

    // pair a start with an end that waits, or an end with a start that waits
    wire pair_at_start = chunk_start & end_seen & (end_half_reg != start_half) & ~(chunk_end & (end_half != start_half));
    wire pair_together = chunk_start & chunk_end & (end_half != start_half);
    wire pair_at_end = chunk_end & ~pair_together & other_seen;
    wire [15:0] handoff_at_start = now - end_time;
    wire [15:0] handoff_at_end = other_start - now;

    reg        handoff_update;
    reg [15:0] handoff_new;

    always @(*) begin
        handoff_update = 1'b0;
        handoff_new = 16'd0;
        if (pair_together) begin
            handoff_update = start_counted;
            handoff_new = 16'd0;
        end else if (pair_at_start) begin
            handoff_update = start_counted;
            handoff_new = handoff_at_start;
        end else if (pair_at_end) begin
            handoff_update = other_counts;
            handoff_new = handoff_at_end;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            now <= 16'd0;
            next_buffered <= 1'b0;
            start_seen <= 2'b00;
            end_seen <= 1'b0;
        end else begin
            now <= now + 16'd1;
            if (issue_last) begin
                next_buffered <= half_full[~position_half];
            end
            if (chunk_end) begin
                start_seen[end_half] <= 1'b0;
                if (pair_at_end) begin
                    start_seen[~end_half] <= 1'b0;
                end
            end
            if (chunk_start & ~pair_at_start & ~pair_together) begin
                start_seen[start_half] <= 1'b1;
            end
            if (chunk_end & ~pair_at_end & ~pair_together) begin
                end_seen <= 1'b1;
            end else if (pair_at_start) begin
                end_seen <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (chunk_start & ~start_half) begin
            start_time0 <= now;
            start_counts[0] <= start_counted;
        end
        if (chunk_start & start_half) begin
            start_time1 <= now;
            start_counts[1] <= start_counted;
        end
        if (chunk_end) begin
            end_time <= now;
            end_half_reg <= end_half;
        end
    end

    // the new value is compared with the worst one in the following cycle
    reg        handoff_pending;
    reg [15:0] handoff_value;
    reg [15:0] worst_handoff;
    reg        handoff_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            handoff_pending <= 1'b0;
        end else begin
            handoff_pending <= handoff_update;
        end
    end

    always @(posedge clk) begin
        if (handoff_update) begin
            handoff_value <= handoff_new;
        end
    end

    always @(posedge clk) begin
        if (!reset_n | clear_stats) begin
            worst_handoff <= 16'd0;
            handoff_seen <= 1'b0;
        end else if (handoff_pending) begin
            handoff_seen <= 1'b1;
            if (~handoff_seen | ($signed(handoff_value) > $signed(worst_handoff))) begin
                worst_handoff <= handoff_value;
            end
        end
    end

    assign handoff_cycles = worst_handoff;
    assign handoff_valid = handoff_seen;

    // sticky saturation flags, a set beats a clear in the same cycle
    reg [5:0] saturation_flags;

    always @(posedge clk) begin
        if (!reset_n)
            saturation_flags <= 6'd0;
        else
            saturation_flags <= saturation_found | (saturation_flags & ~clear_saturation);
    end

    assign saturation = saturation_flags;

endmodule
