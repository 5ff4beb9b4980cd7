module ssm_in_stream #(parameter CFGW = 38) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,
    input  wire [127:0]         s_axis_tdata,
    input  wire [3:0]           s_axis_tuser,
    input  wire                 s_axis_tvalid,
    output wire                 s_axis_tready,
    input  wire [15:0]          seq_len,
    input  wire [5:0]           shift_score,
    input  wire [5:0]           shift_key,
    input  wire [5:0]           shift_state,
    input  wire [5:0]           shift_carry,
    input  wire [5:0]           shift_out,
    input  wire                 clear_tag_error,
    input  wire                 clear_discard,
    output wire                 q_ce,
    output wire                 k_ce,
    output wire                 v_ce,
    output wire [7:0]           wr_addr,
    output wire [127:0]         wr_data,
    input  wire                 q_grant,
    input  wire                 k_grant,
    input  wire                 v_grant,
    output wire                 dec_valid,
    output wire                 dec_half,
    output wire [1:0]           dec_beat,
    output wire [127:0]         dec_data,
    output wire [5:0]           dec_tokens,
    output wire [1:0]           half_full,
    input  wire [1:0]           half_release,
    output wire [CFGW-1:0]      cfg_half0,
    output wire [CFGW-1:0]      cfg_half1,
    output wire                 tag_error,
    output wire                 discard
);

    localparam MODE_SYNC = 2'd0;
    localparam MODE_SEQUENCE = 2'd1;
    localparam MODE_CHUNK = 2'd2;
    localparam MODE_BEATS = 2'd3;

    localparam TENSOR_DECAY = 2'd0;
    localparam TENSOR_Q = 2'd1;
    localparam TENSOR_K = 2'd2;
    localparam TENSOR_V = 2'd3;

    // head register and skid register
    reg             head_valid;
    reg  [3:0]      head_user;
    reg  [127:0]    head_data;
    wire            head_clk;
    reg             skid_valid;
    reg  [3:0]      skid_user;
    reg  [127:0]    skid_data;
    wire            skid_clk;
    reg             ready_reg;

    // receive state
    reg  [1:0]      mode;
    reg  [1:0]      phase;
    reg  [6:0]      beat_count;
    reg             fill_half;
    reg  [5:0]      chunk_tokens;
    reg  [15:0]     remaining;

    // write request and decay beat
    reg             q_request;
    reg             k_request;
    reg             v_request;
    reg             request_ends_chunk;
    reg  [7:0]      address_reg;
    reg  [127:0]    data_reg;
    wire            data_clk;
    reg             second_word;
    wire [511:0]    pair_data;
    reg             decay_valid;
    reg             decay_half;
    reg  [1:0]      decay_beat;

    // register values at the sequence-start handshake
    reg  [15:0]     sampled_length;
    reg  [29:0]     sampled_shifts;

    // prefix bank still summing
    reg  [5:0]      settle_count;
    reg             settle_half;

    // halves and status
    reg  [1:0]      full_reg;
    reg  [CFGW-1:0] cfg0_reg;
    reg  [CFGW-1:0] cfg1_reg;
    wire            cfg0_clk;
    wire            cfg1_clk;
    reg             tag_error_reg;
    reg             discard_reg;

    assign s_axis_tready = ready_reg & reset_n;

    wire accept = s_axis_tvalid & s_axis_tready;

    // head beat decode
    wire start_sequence = head_user == {1'b1, 1'b1, TENSOR_DECAY};
    wire head_chunk_start = head_user == {1'b0, 1'b1, TENSOR_DECAY};
    wire head_in_order = head_user == {1'b0, 1'b0, phase};

    wire start_chunk = (mode == MODE_CHUNK) & head_chunk_start;
    wire start_any = start_sequence | start_chunk;
    wire take_beat = (mode == MODE_BEATS) & head_in_order;
    wire drop_beat = (mode == MODE_SYNC) & ~start_sequence;
    wire wrong_beat = (mode != MODE_SYNC) & ~start_any & ~take_beat;
    wire resync = start_sequence & ((mode == MODE_CHUNK) | (mode == MODE_BEATS));

    wire [4:0] last_token = chunk_tokens[4:0] - 5'd1;
    wire [6:0] last_beat = (phase == TENSOR_DECAY) ? 7'd3 : {last_token, 2'b11};
    wire       tensor_done = beat_count == last_beat;

    // Q and V words hold eight features of an even and an odd token, so compute reads them every other cycle
    // A beat of an even token waits in the pair register. A beat of the odd token, or of a last token that is
    // even, writes two words and stays in the head register until the first is granted.
    wire paired = (phase == TENSOR_Q) | (phase == TENSOR_V);
    wire token_last = beat_count[6:2] == last_token;
    wire pair_write = take_beat & paired & (beat_count[2] | token_last);
    wire pair_keep = take_beat & paired & ~beat_count[2] & ~token_last;
    wire first_of_two = pair_write & ~second_word;

    // a pending write blocks every beat, and a chunk start waits for its half
    wire request_valid = q_request | k_request | v_request;
    wire request_granted = (q_request & q_grant) | (k_request & k_grant) | (v_request & v_grant);
    wire request_free = ~request_valid | request_granted;
    wire half_settling = (settle_count != 6'd0) & (settle_half == fill_half);
    wire half_busy = (fill_half ? full_reg[1] : full_reg[0]) | half_settling;
    wire execute = head_valid & request_free & ~(start_any & half_busy) & ~first_of_two;
    wire emit_first = head_valid & request_free & first_of_two;

    wire emit_write = (execute & take_beat & (phase != TENSOR_DECAY) & ~pair_keep) | emit_first;
    wire emit_decay = execute & (start_any | (take_beat & (phase == TENSOR_DECAY)));
    wire chunk_done = execute & take_beat & (phase == TENSOR_V) & tensor_done;

    // both chunk lengths are formed in parallel and selected last, which keeps the tag decode off the subtractors
    wire        sequence_whole = (sampled_length[15:5] != 11'd0) | (sampled_length == 16'd0);
    wire [5:0]  sequence_tokens = sequence_whole ? 6'd32 : {1'b0, sampled_length[4:0]};
    wire [15:0] sequence_after = sequence_whole ? sampled_length - 16'd32 : 16'd0;
    wire        sequence_last = (sampled_length != 16'd0) & (sampled_length <= 16'd32);
    wire        chunk_whole = remaining[15:5] != 11'd0;
    wire [5:0]  chunk_tokens_next = chunk_whole ? 6'd32 : {1'b0, remaining[4:0]};
    wire [15:0] chunk_after = chunk_whole ? remaining - 16'd32 : 16'd0;
    wire        chunk_last = remaining <= 16'd32;
    wire [5:0]  new_tokens = start_sequence ? sequence_tokens : chunk_tokens_next;
    wire [15:0] new_remaining = start_sequence ? sequence_after : chunk_after;
    wire        new_last = start_sequence ? sequence_last : chunk_last;
    wire [29:0] previous_shifts = fill_half ? cfg0_reg[37:8] : cfg1_reg[37:8];
    wire [29:0] new_shifts = start_sequence ? sampled_shifts : previous_shifts;
    wire [37:0] new_cfg = {new_shifts, new_last, start_sequence, new_tokens};

    // skid buffer, filled only behind a held head
    wire head_free = ~head_valid | execute;
    wire head_load = head_free & (skid_valid | accept);
    wire skid_load = accept & ~head_free;
    wire skid_next = skid_valid ? ~execute : skid_load;

    ssm_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (head_clk)
    );

    ssm_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (skid_clk)
    );

    always @(posedge head_clk) begin
        head_data <= skid_valid ? skid_data : s_axis_tdata;
    end

    always @(posedge skid_clk) begin
        skid_data <= s_axis_tdata;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            head_user <= 4'd0;
            skid_valid <= 1'b0;
            skid_user <= 4'd0;
            ready_reg <= 1'b1;
        end else begin
            head_valid <= head_load | (head_valid & ~execute);
            skid_valid <= skid_next;
            ready_reg <= ~skid_next;
            if (head_load) begin
                head_user <= skid_valid ? skid_user : s_axis_tuser;
            end
            if (skid_load) begin
                skid_user <= s_axis_tuser;
            end
        end
    end

    // a beat can wait in the head register, so the registers are read when it is accepted
    wire accept_sequence = accept & (s_axis_tuser == {1'b1, 1'b1, TENSOR_DECAY});

    always @(posedge clk) begin
        if (accept_sequence) begin
            sampled_length <= seq_len;
            sampled_shifts <= {shift_out, shift_carry, shift_state, shift_key, shift_score};
        end
    end

    // a dropped chunk leaves its half summing for up to 33 cycles, so a new chunk start there waits
    always @(posedge clk) begin
        if (!reset_n) begin
            settle_count <= 6'd0;
            settle_half <= 1'b0;
        end else if (emit_decay & ~start_any & (beat_count[1:0] == 2'd3)) begin
            settle_count <= 6'd40;
            settle_half <= fill_half;
        end else if (settle_count != 6'd0) begin
            settle_count <= settle_count - 6'd1;
        end
    end

    // receive state
    always @(posedge clk) begin
        if (!reset_n) begin
            mode <= MODE_SYNC;
            phase <= TENSOR_DECAY;
            beat_count <= 7'd0;
            fill_half <= 1'b0;
            chunk_tokens <= 6'd0;
            remaining <= 16'd0;
        end else if (execute) begin
            if (start_any) begin
                mode <= MODE_BEATS;
                phase <= TENSOR_DECAY;
                beat_count <= 7'd1;
                chunk_tokens <= new_tokens;
                remaining <= new_remaining;
            end else if (take_beat) begin
                if (tensor_done) begin
                    phase <= phase + 2'd1;
                    beat_count <= 7'd0;
                end else begin
                    beat_count <= beat_count + 7'd1;
                end
                if (chunk_done) begin
                    fill_half <= ~fill_half;
                    mode <= (remaining == 16'd0) ? MODE_SEQUENCE : MODE_CHUNK;
                end
            end else begin
                mode <= MODE_SYNC;
            end
        end
    end

    // write request, held until granted
    always @(posedge clk) begin
        if (!reset_n) begin
            q_request <= 1'b0;
            k_request <= 1'b0;
            v_request <= 1'b0;
            request_ends_chunk <= 1'b0;
        end else if (request_free) begin
            q_request <= emit_write & (phase == TENSOR_Q);
            k_request <= emit_write & (phase == TENSOR_K);
            v_request <= emit_write & (phase == TENSOR_V);
            request_ends_chunk <= chunk_done;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            second_word <= 1'b0;
        end else begin
            second_word <= emit_first | (second_word & ~execute);
        end
    end

    wire [7:0] pair_address = {fill_half, beat_count[6:3], beat_count[1:0], second_word};

    always @(posedge clk) begin
        if (emit_write) begin
            address_reg <= paired ? pair_address : {fill_half, beat_count};
        end
    end

    // pair register, one word per part of the even token
    genvar part;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_pair
            wire        pair_clk;
            reg [127:0] stored;

            ssm_clock_gate u_pair_gate (
                .clk         (clk),
                .enable      (execute & pair_keep & (beat_count[1:0] == part)),
                .test_enable (scan_en),
                .reset_n     (reset_n),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk) begin
                stored <= head_data;
            end

            assign pair_data[128*part +: 128] = stored;
        end
    endgenerate

    wire [127:0] even_data = beat_count[2] ? pair_data[128*beat_count[1:0] +: 128] : head_data;
    wire [63:0]  even_half = second_word ? even_data[127:64] : even_data[63:0];
    wire [63:0]  odd_half = second_word ? head_data[127:64] : head_data[63:0];
    wire [127:0] write_data = pair_write ? {odd_half, even_half} : head_data;

    ssm_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (emit_write | emit_decay),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_reg <= write_data;
    end

    // decay beat to the prefix unit
    always @(posedge clk) begin
        if (!reset_n) begin
            decay_valid <= 1'b0;
            decay_half <= 1'b0;
            decay_beat <= 2'd0;
        end else begin
            decay_valid <= emit_decay;
            if (emit_decay) begin
                decay_half <= fill_half;
                decay_beat <= start_any ? 2'd0 : beat_count[1:0];
            end
        end
    end

    // half levels, set when the last V word is written
    wire [1:0] half_set = {2{request_granted & request_ends_chunk}} & {address_reg[7], ~address_reg[7]};

    always @(posedge clk) begin
        if (!reset_n) begin
            full_reg <= 2'b00;
        end else begin
            full_reg <= half_set | (full_reg & ~half_release);
        end
    end

    // configuration copy per half
    ssm_clock_gate u_cfg0_gate (
        .clk         (clk),
        .enable      (execute & start_any & ~fill_half),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (cfg0_clk)
    );

    ssm_clock_gate u_cfg1_gate (
        .clk         (clk),
        .enable      (execute & start_any & fill_half),
        .test_enable (scan_en),
        .reset_n     (reset_n),
        .gated_clk   (cfg1_clk)
    );

    always @(posedge cfg0_clk) begin
        if (!reset_n) begin
            cfg0_reg <= {CFGW{1'b0}};
        end else begin
            cfg0_reg <= new_cfg;
        end
    end

    always @(posedge cfg1_clk) begin
        if (!reset_n) begin
            cfg1_reg <= {CFGW{1'b0}};
        end else begin
            cfg1_reg <= new_cfg;
        end
    end

    // sticky status, a set beats a clear in the same cycle
    always @(posedge clk) begin
        if (!reset_n) begin
            tag_error_reg <= 1'b0;
            discard_reg <= 1'b0;
        end else begin
            tag_error_reg <= (execute & (wrong_beat | resync)) | (tag_error_reg & ~clear_tag_error);
            discard_reg <= (execute & drop_beat) | (discard_reg & ~clear_discard);
        end
    end

    assign q_ce = q_request;
    assign k_ce = k_request;
    assign v_ce = v_request;
    assign wr_addr = address_reg;
    assign wr_data = data_reg;
    assign dec_valid = decay_valid;
    assign dec_half = decay_half;
    assign dec_beat = decay_beat;
    assign dec_data = data_reg;
    assign dec_tokens = chunk_tokens;
    assign half_full = full_reg;
    assign cfg_half0 = cfg0_reg;
    assign cfg_half1 = cfg1_reg;
    assign tag_error = tag_error_reg;
    assign discard = discard_reg;

endmodule
