module semeru_ssm #(parameter ARRAY_COLS = 2) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire [3:0]   s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire [7:0]   m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [7:0]   s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam COLS = ARRAY_COLS;
    localparam TAGW = 19;
    localparam CFGW = 38;

    // resets
    wire reset_n;
    wire reg_reset_n;

    ssm_reset_sync u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (reset_n)
    );

    ssm_reset_sync u_reg_reset (
        .clk           (reg_clk),
        .async_reset_n (reg_rst_n),
        .reset_n       (reg_reset_n)
    );

    // register values and status
    wire [15:0] seq_len;
    wire [5:0]  shift_score;
    wire [5:0]  shift_key;
    wire [5:0]  shift_state;
    wire [5:0]  shift_carry;
    wire [5:0]  shift_out;
    wire        clear_tag_error;
    wire        clear_discard;
    wire        clear_stats;
    wire        busy;
    wire        tag_error;
    wire        discard;
    wire        handoff_valid;
    wire [15:0] chunk_cycles;
    wire [15:0] handoff_cycles;
    wire [15:0] chunk_count;
    wire [5:0]  clear_saturation;
    wire [5:0]  saturation;

    // halves
    wire [1:0]      half_full;
    wire [1:0]      half_release;
    wire [CFGW-1:0] cfg_half0;
    wire [CFGW-1:0] cfg_half1;

    // input writes and decays
    wire         in_q_ce;
    wire         in_k_ce;
    wire         in_v_ce;
    wire [7:0]   in_addr;
    wire [127:0] in_data;
    wire         q_grant;
    wire         k_grant;
    wire         v_grant;
    wire         dec_valid;
    wire         dec_half;
    wire [1:0]   dec_beat;
    wire [127:0] dec_data;
    wire [5:0]   dec_tokens;

    // operand reads
    wire         q_ce;
    wire [7:0]   q_addr;
    wire [127:0] q_rdata;
    wire         k_ce;
    wire [7:0]   k_addr;
    wire [127:0] k_rdata;
    wire         v_ce;
    wire [7:0]   v_addr;
    wire [127:0] v_rdata;
    wire         score_read_ce;
    wire [7:0]   score_read_addr;
    wire [127:0] score_rdata;
    wire         wkey_read_ce;
    wire [7:0]   wkey_read_addr;
    wire [127:0] wkey_rdata;
    wire [3:0]   state_read_ce;
    wire [31:0]  state_read_addr;
    wire [511:0] state_rdata;

    // combine writes
    wire         score_write_ce;
    wire         score_write_we;
    wire [7:0]   score_write_addr;
    wire [127:0] score_wdata;
    wire         wkey_write_ce;
    wire         wkey_write_we;
    wire [7:0]   wkey_write_addr;
    wire [127:0] wkey_wdata;
    wire [3:0]   state_write_ce;
    wire [3:0]   state_write_we;
    wire [31:0]  state_write_addr;
    wire [511:0] state_wdata;

    // tiles, array edges and drain
    wire              tile_valid;
    wire              tile_ready;
    wire [TAGW-1:0]   tile_tag;
    wire [127:0]      row_data;
    wire [8*COLS-1:0] col_data;
    wire              mac_valid;
    wire              mac_first;
    wire              mac_last;
    wire [TAGW-1:0]   mac_tag;
    wire              drain_valid;
    wire [2:0]        drain_row;
    wire              drain_last;
    wire [32*COLS-1:0] drain_data;
    wire [TAGW-1:0]   drain_tag;

    // weighted-key job
    wire         kw_valid;
    wire         kw_half;
    wire [4:0]   kw_token;
    wire [1:0]   kw_part;
    wire [127:0] kw_data;

    // power lanes
    wire [COLS:0]          pow_req_valid;
    wire [COLS:0]          pow_req_half;
    wire [5*(COLS+1)-1:0]  pow_req_hi;
    wire [6*(COLS+1)-1:0]  pow_req_lo;
    wire [COLS:0]          pow_valid;
    wire [17*(COLS+1)-1:0] pow_value;

    // combine events and output beats
    wire         score_tile_done;
    wire         kw_done;
    wire         state_tile_done;
    wire         push_valid;
    wire [127:0] push_data;
    wire [7:0]   push_user;
    wire         push_last;
    wire         out_pop;
    wire         out_empty;

    // saturation seen by each requantizer, in STATUS bit order
    wire         score_saturation;
    wire         key_saturation;
    wire         state_saturation;
    wire         carry_saturation;
    wire         out_saturation;
    wire         update_saturation;
    wire [5:0]   saturation_found = {update_saturation, out_saturation, carry_saturation, state_saturation, key_saturation, score_saturation};

    // input side
    ssm_in_stream #(.CFGW(CFGW)) u_in_stream (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .seq_len         (seq_len),
        .shift_score     (shift_score),
        .shift_key       (shift_key),
        .shift_state     (shift_state),
        .shift_carry     (shift_carry),
        .shift_out       (shift_out),
        .clear_tag_error (clear_tag_error),
        .clear_discard   (clear_discard),
        .q_ce            (in_q_ce),
        .k_ce            (in_k_ce),
        .v_ce            (in_v_ce),
        .wr_addr         (in_addr),
        .wr_data         (in_data),
        .q_grant         (q_grant),
        .k_grant         (k_grant),
        .v_grant         (v_grant),
        .dec_valid       (dec_valid),
        .dec_half        (dec_half),
        .dec_beat        (dec_beat),
        .dec_data        (dec_data),
        .dec_tokens      (dec_tokens),
        .half_full       (half_full),
        .half_release    (half_release),
        .cfg_half0       (cfg_half0),
        .cfg_half1       (cfg_half1),
        .tag_error       (tag_error),
        .discard         (discard)
    );

    ssm_prefix #(.COLS(COLS)) u_prefix (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .dec_valid     (dec_valid),
        .dec_half      (dec_half),
        .dec_beat      (dec_beat),
        .dec_data      (dec_data),
        .dec_tokens    (dec_tokens),
        .pow_req_valid (pow_req_valid),
        .pow_req_half  (pow_req_half),
        .pow_req_hi    (pow_req_hi),
        .pow_req_lo    (pow_req_lo),
        .pow_valid     (pow_valid),
        .pow_value     (pow_value)
    );

    // Q, K and V buffers, read by the operand network, written by the input stream
    ssm_sram_256x128 u_q_buf (
        .clk     (clk),
        .a_ce    (q_ce),
        .a_we    (1'b0),
        .a_addr  (q_addr),
        .a_wdata (128'd0),
        .b_ce    (in_q_ce),
        .b_we    (1'b1),
        .b_addr  (in_addr),
        .b_wdata (in_data),
        .b_grant (q_grant),
        .rdata   (q_rdata)
    );

    ssm_sram_256x128 u_k_buf (
        .clk     (clk),
        .a_ce    (k_ce),
        .a_we    (1'b0),
        .a_addr  (k_addr),
        .a_wdata (128'd0),
        .b_ce    (in_k_ce),
        .b_we    (1'b1),
        .b_addr  (in_addr),
        .b_wdata (in_data),
        .b_grant (k_grant),
        .rdata   (k_rdata)
    );

    ssm_sram_256x128 u_v_buf (
        .clk     (clk),
        .a_ce    (v_ce),
        .a_we    (1'b0),
        .a_addr  (v_addr),
        .a_wdata (128'd0),
        .b_ce    (in_v_ce),
        .b_we    (1'b1),
        .b_addr  (in_addr),
        .b_wdata (in_data),
        .b_grant (v_grant),
        .rdata   (v_rdata)
    );

    // score, weighted-key and state buffers, written by the combine, read by the operand network
    ssm_sram_256x128 u_score_buf (
        .clk     (clk),
        .a_ce    (score_write_ce),
        .a_we    (score_write_we),
        .a_addr  (score_write_addr),
        .a_wdata (score_wdata),
        .b_ce    (score_read_ce),
        .b_we    (1'b0),
        .b_addr  (score_read_addr),
        .b_wdata (128'd0),
        .b_grant (),
        .rdata   (score_rdata)
    );

    ssm_sram_256x128 u_wkey_buf (
        .clk     (clk),
        .a_ce    (wkey_write_ce),
        .a_we    (wkey_write_we),
        .a_addr  (wkey_write_addr),
        .a_wdata (wkey_wdata),
        .b_ce    (wkey_read_ce),
        .b_we    (1'b0),
        .b_addr  (wkey_read_addr),
        .b_wdata (128'd0),
        .b_grant (),
        .rdata   (wkey_rdata)
    );

    ssm_sram_256x128 u_state0 (
        .clk     (clk),
        .a_ce    (state_write_ce[0]),
        .a_we    (state_write_we[0]),
        .a_addr  (state_write_addr[7:0]),
        .a_wdata (state_wdata[127:0]),
        .b_ce    (state_read_ce[0]),
        .b_we    (1'b0),
        .b_addr  (state_read_addr[7:0]),
        .b_wdata (128'd0),
        .b_grant (),
        .rdata   (state_rdata[127:0])
    );

    ssm_sram_256x128 u_state1 (
        .clk     (clk),
        .a_ce    (state_write_ce[1]),
        .a_we    (state_write_we[1]),
        .a_addr  (state_write_addr[15:8]),
        .a_wdata (state_wdata[255:128]),
        .b_ce    (state_read_ce[1]),
        .b_we    (1'b0),
        .b_addr  (state_read_addr[15:8]),
        .b_wdata (128'd0),
        .b_grant (),
        .rdata   (state_rdata[255:128])
    );

    ssm_sram_256x128 u_state2 (
        .clk     (clk),
        .a_ce    (state_write_ce[2]),
        .a_we    (state_write_we[2]),
        .a_addr  (state_write_addr[23:16]),
        .a_wdata (state_wdata[383:256]),
        .b_ce    (state_read_ce[2]),
        .b_we    (1'b0),
        .b_addr  (state_read_addr[23:16]),
        .b_wdata (128'd0),
        .b_grant (),
        .rdata   (state_rdata[383:256])
    );

    ssm_sram_256x128 u_state3 (
        .clk     (clk),
        .a_ce    (state_write_ce[3]),
        .a_we    (state_write_we[3]),
        .a_addr  (state_write_addr[31:24]),
        .a_wdata (state_wdata[511:384]),
        .b_ce    (state_read_ce[3]),
        .b_we    (1'b0),
        .b_addr  (state_read_addr[31:24]),
        .b_wdata (128'd0),
        .b_grant (),
        .rdata   (state_rdata[511:384])
    );

    // compute
    ssm_operand_net #(.COLS(COLS), .TAGW(TAGW), .CFGW(CFGW)) u_operand_net (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .cfg_half0   (cfg_half0),
        .cfg_half1   (cfg_half1),
        .tile_valid  (tile_valid),
        .tile_ready  (tile_ready),
        .tile_tag    (tile_tag),
        .q_ce        (q_ce),
        .q_addr      (q_addr),
        .q_rdata     (q_rdata),
        .k_ce        (k_ce),
        .k_addr      (k_addr),
        .k_rdata     (k_rdata),
        .v_ce        (v_ce),
        .v_addr      (v_addr),
        .v_rdata     (v_rdata),
        .score_ce    (score_read_ce),
        .score_addr  (score_read_addr),
        .score_rdata (score_rdata),
        .wkey_ce     (wkey_read_ce),
        .wkey_addr   (wkey_read_addr),
        .wkey_rdata  (wkey_rdata),
        .state_ce    (state_read_ce),
        .state_addr  (state_read_addr),
        .state_rdata (state_rdata),
        .row_data    (row_data),
        .col_data    (col_data),
        .mac_valid   (mac_valid),
        .mac_first   (mac_first),
        .mac_last    (mac_last),
        .mac_tag     (mac_tag),
        .kw_valid    (kw_valid),
        .kw_half     (kw_half),
        .kw_token    (kw_token),
        .kw_part     (kw_part),
        .kw_data     (kw_data),
        .state_saturation (state_saturation)
    );

    ssm_pe_array #(.COLS(COLS), .TAGW(TAGW)) u_pe_array (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .row_data    (row_data),
        .col_data    (col_data),
        .mac_valid   (mac_valid),
        .mac_first   (mac_first),
        .mac_last    (mac_last),
        .mac_tag     (mac_tag),
        .drain_valid (drain_valid),
        .drain_row   (drain_row),
        .drain_last  (drain_last),
        .drain_data  (drain_data),
        .drain_tag   (drain_tag)
    );

    ssm_combine #(.COLS(COLS), .TAGW(TAGW), .CFGW(CFGW)) u_combine (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .cfg_half0       (cfg_half0),
        .cfg_half1       (cfg_half1),
        .drain_valid     (drain_valid),
        .drain_row       (drain_row),
        .drain_last      (drain_last),
        .drain_data      (drain_data),
        .drain_tag       (drain_tag),
        .mac_valid       (mac_valid),
        .mac_first       (mac_first),
        .mac_tag         (mac_tag),
        .kw_valid        (kw_valid),
        .kw_half         (kw_half),
        .kw_token        (kw_token),
        .kw_part         (kw_part),
        .kw_data         (kw_data),
        .pow_req_valid   (pow_req_valid),
        .pow_req_half    (pow_req_half),
        .pow_req_hi      (pow_req_hi),
        .pow_req_lo      (pow_req_lo),
        .pow_valid       (pow_valid),
        .pow_value       (pow_value),
        .score_ce        (score_write_ce),
        .score_we        (score_write_we),
        .score_addr      (score_write_addr),
        .score_wdata     (score_wdata),
        .wkey_ce         (wkey_write_ce),
        .wkey_we         (wkey_write_we),
        .wkey_addr       (wkey_write_addr),
        .wkey_wdata      (wkey_wdata),
        .state_ce        (state_write_ce),
        .state_we        (state_write_we),
        .state_addr      (state_write_addr),
        .state_wdata     (state_wdata),
        .state_rdata     (state_rdata),
        .score_tile_done (score_tile_done),
        .kw_done         (kw_done),
        .state_tile_done (state_tile_done),
        .push_valid      (push_valid),
        .push_data       (push_data),
        .push_user       (push_user),
        .push_last       (push_last),
        .score_saturation  (score_saturation),
        .key_saturation    (key_saturation),
        .carry_saturation  (carry_saturation),
        .out_saturation    (out_saturation),
        .update_saturation (update_saturation)
    );

    ssm_out_stream u_out_stream (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .push_valid    (push_valid),
        .push_data     (push_data),
        .push_user     (push_user),
        .push_last     (push_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .pop           (out_pop),
        .empty         (out_empty)
    );

    // control
    ssm_sequencer #(.COLS(COLS), .TAGW(TAGW), .CFGW(CFGW)) u_sequencer (
        .clk             (clk),
        .reset_n         (reset_n),
        .cfg_half0       (cfg_half0),
        .cfg_half1       (cfg_half1),
        .half_full       (half_full),
        .half_release    (half_release),
        .tile_valid      (tile_valid),
        .tile_ready      (tile_ready),
        .tile_tag        (tile_tag),
        .mac_valid       (mac_valid),
        .mac_first       (mac_first),
        .mac_last        (mac_last),
        .mac_tag         (mac_tag),
        .drain_valid     (drain_valid),
        .drain_last      (drain_last),
        .drain_tag       (drain_tag),
        .score_tile_done (score_tile_done),
        .kw_done         (kw_done),
        .state_tile_done (state_tile_done),
        .out_pop         (out_pop),
        .out_empty       (out_empty),
        .clear_stats     (clear_stats),
        .busy            (busy),
        .chunk_cycles    (chunk_cycles),
        .handoff_cycles  (handoff_cycles),
        .handoff_valid   (handoff_valid),
        .chunk_count     (chunk_count),
        .saturation_found (saturation_found),
        .clear_saturation (clear_saturation),
        .saturation      (saturation)
    );

    ssm_regs #(.COLS(COLS)) u_regs (
        .reg_clk         (reg_clk),
        .reg_reset_n     (reg_reset_n),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .seq_len         (seq_len),
        .shift_score     (shift_score),
        .shift_key       (shift_key),
        .shift_state     (shift_state),
        .shift_carry     (shift_carry),
        .shift_out       (shift_out),
        .clear_tag_error (clear_tag_error),
        .clear_discard   (clear_discard),
        .clear_stats     (clear_stats),
        .clear_saturation (clear_saturation),
        .busy            (busy),
        .tag_error       (tag_error),
        .discard         (discard),
        .handoff_valid   (handoff_valid),
        .chunk_cycles    (chunk_cycles),
        .handoff_cycles  (handoff_cycles),
        .chunk_count     (chunk_count),
        .saturation      (saturation)
    );

    // chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Pending writes to the score, weighted-key and state buffers, kept only for the assertions below.
    // A score or increment tile is pending from its issue until the combine reports it written.
    localparam COL_BITS = (COLS == 4) ? 2 : 1;

    wire issue = tile_valid & tile_ready;
    wire issue_score = issue & (tile_tag[1:0] == 2'd0);
    wire issue_increment = issue & (tile_tag[1:0] == 2'd3);

    reg [6:0] score_pending [0:7];
    reg [2:0] score_head;
    reg [2:0] score_tail;
    reg [3:0] score_count;
    reg [7:0] state_pending [0:7];
    reg [2:0] state_head;
    reg [2:0] state_tail;
    reg [3:0] state_count;
    reg       wkey_writing;

    always @(posedge clk) begin
        if (!reset_n) begin
            score_head <= 3'd0;
            score_tail <= 3'd0;
            score_count <= 4'd0;
            state_head <= 3'd0;
            state_tail <= 3'd0;
            state_count <= 4'd0;
            wkey_writing <= 1'b0;
        end else begin
            if (issue_score) begin
                score_pending[score_tail] <= {tile_tag[4:3], tile_tag[12:8]};
                score_tail <= score_tail + 3'd1;
            end
            if (score_tile_done) begin
                score_head <= score_head + 3'd1;
            end
            score_count <= score_count + {3'd0, issue_score} - {3'd0, score_tile_done};
            if (issue_increment) begin
                state_pending[state_tail] <= {tile_tag[12:8], tile_tag[7:5]};
                state_tail <= state_tail + 3'd1;
            end
            if (state_tile_done) begin
                state_head <= state_head + 3'd1;
            end
            state_count <= state_count + {3'd0, issue_increment} - {3'd0, state_tile_done};
            if (kw_valid) begin
                wkey_writing <= 1'b1;
            end else if (kw_done) begin
                wkey_writing <= 1'b0;
            end
        end
    end

    integer entry;
    integer macro;
    reg [2:0] slot;
    reg [6:0] columns;
    reg       score_hazard;
    reg       state_hazard;

    always @(*) begin
        score_hazard = 1'b0;
        state_hazard = 1'b0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            slot = score_head + entry[2:0];
            if (score_read_ce & (entry < score_count)
                & (score_read_addr[6:5] == score_pending[slot][6:5])
                & ((score_read_addr[4:0] >> COL_BITS) == score_pending[slot][4:0])) begin
                score_hazard = 1'b1;
            end
            slot = state_head + entry[2:0];
            columns = {2'd0, state_pending[slot][7:3]} << COL_BITS;
            for (macro = 0; macro < 4; macro = macro + 1) begin
                if (state_read_ce[macro] & (entry < state_count)
                    & ({state_read_addr[8*macro+7 -: 2], macro[1:0]} == columns[5:2])
                    & (state_read_addr[8*macro+5 -: 3] == state_pending[slot][2:0])) begin
                    state_hazard = 1'b1;
                end
            end
        end
    end

    // port collisions, tracker overflow, then reads against pending writes
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(score_write_ce & score_read_ce));
            assert (!(wkey_write_ce & wkey_read_ce));
            assert (!(|(state_write_ce & state_read_ce)));
            assert (score_count <= 4'd8);
            assert (state_count <= 4'd8);
            assert (!(wkey_read_ce & wkey_writing));
            assert (!score_hazard);
            assert (!state_hazard);
        end
    end

endmodule
