module ssm_regs #(parameter COLS = 4) (
    input  wire         reg_clk,
    input  wire         reg_reset_n,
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
    output wire [15:0]  seq_len,
    output wire [5:0]   shift_score,
    output wire [5:0]   shift_key,
    output wire [5:0]   shift_state,
    output wire [5:0]   shift_carry,
    output wire [5:0]   shift_out,
    output wire         clear_tag_error,
    output wire         clear_discard,
    output wire         clear_stats,
    output wire [5:0]   clear_saturation,
    input  wire         busy,
    input  wire         tag_error,
    input  wire         discard,
    input  wire         handoff_valid,
    input  wire [15:0]  chunk_cycles,
    input  wire [15:0]  handoff_cycles,
    input  wire [15:0]  chunk_count,
    input  wire [5:0]   saturation
);

    localparam WORD_CONFIG = 6'h00;
    localparam WORD_CONTROL = 6'h01;
    localparam WORD_STATUS = 6'h02;
    localparam WORD_SEQ_LEN = 6'h03;
    localparam WORD_SHIFT_SCORE = 6'h04;
    localparam WORD_SHIFT_KEY = 6'h05;
    localparam WORD_SHIFT_STATE = 6'h06;
    localparam WORD_SHIFT_CARRY = 6'h07;
    localparam WORD_SHIFT_OUT = 6'h08;
    localparam WORD_CHUNK_CYCLES = 6'h09;
    localparam WORD_HANDOFF_CYCLES = 6'h0A;
    localparam WORD_CHUNKS = 6'h0B;

    localparam [3:0] CONFIG_COLS = COLS;

    localparam RESP_OKAY = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    reg         write_ready;
    reg         write_response_valid;
    reg  [1:0]  write_response;
    reg         read_ready;
    reg         read_response_valid;
    reg  [1:0]  read_response;
    reg  [31:0] read_data;

    reg  [15:0] seq_len_reg;
    reg  [5:0]  shift_score_reg;
    reg  [5:0]  shift_key_reg;
    reg  [5:0]  shift_state_reg;
    reg  [5:0]  shift_carry_reg;
    reg  [5:0]  shift_out_reg;
    reg         clear_tag_error_reg;
    reg         clear_discard_reg;
    reg         clear_stats_reg;
    reg  [5:0]  clear_saturation_reg;

    // the readies rise one cycle after both valids are seen, so no port feeds an output directly
    assign s_axil_awready = write_ready & reg_reset_n;
    assign s_axil_wready = write_ready & reg_reset_n;
    assign s_axil_arready = read_ready & reg_reset_n;
    assign s_axil_bvalid = write_response_valid & reg_reset_n;
    assign s_axil_rvalid = read_response_valid & reg_reset_n;

    wire       write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
    wire       read_fire = s_axil_arready & s_axil_arvalid;
    wire [5:0] write_word = s_axil_awaddr[7:2];
    wire [5:0] read_word = s_axil_araddr[7:2];
    wire       write_mapped = write_word <= WORD_CHUNKS;
    wire       read_mapped = read_word <= WORD_CHUNKS;

    // write channel
    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            write_ready <= 1'b0;
            write_response_valid <= 1'b0;
            write_response <= RESP_OKAY;
        end else begin
            write_ready <= ~write_ready & ~write_response_valid & s_axil_awvalid & s_axil_wvalid;
            if (write_fire) begin
                write_response_valid <= 1'b1;
                write_response <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            end else if (s_axil_bready) begin
                write_response_valid <= 1'b0;
            end
        end
    end

    // read channel
    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            read_ready <= 1'b0;
            read_response_valid <= 1'b0;
            read_response <= RESP_OKAY;
        end else begin
            read_ready <= ~read_ready & ~read_response_valid & s_axil_arvalid;
            if (read_fire) begin
                read_response_valid <= 1'b1;
                read_response <= read_mapped ? RESP_OKAY : RESP_SLVERR;
            end else if (s_axil_rready) begin
                read_response_valid <= 1'b0;
            end
        end
    end

    // read data, taken before a write of the same cycle lands
    reg [31:0] read_value;

    always @(*) begin
        case (read_word)
            WORD_CONFIG:         read_value = {28'd0, CONFIG_COLS};
            WORD_STATUS:         read_value = {22'd0, saturation, handoff_valid, discard, tag_error, busy};
            WORD_SEQ_LEN:        read_value = {16'd0, seq_len_reg};
            WORD_SHIFT_SCORE:    read_value = {26'd0, shift_score_reg};
            WORD_SHIFT_KEY:      read_value = {26'd0, shift_key_reg};
            WORD_SHIFT_STATE:    read_value = {26'd0, shift_state_reg};
            WORD_SHIFT_CARRY:    read_value = {26'd0, shift_carry_reg};
            WORD_SHIFT_OUT:      read_value = {26'd0, shift_out_reg};
            WORD_CHUNK_CYCLES:   read_value = {16'd0, chunk_cycles};
            WORD_HANDOFF_CYCLES: read_value = {{16{handoff_cycles[15] & handoff_valid}}, handoff_cycles & {16{handoff_valid}}};
            WORD_CHUNKS:         read_value = {16'd0, chunk_count};
            default:             read_value = 32'd0;
        endcase
    end

    always @(posedge reg_clk) begin
        if (read_fire) begin
            read_data <= read_value;
        end
    end

    // programmed values
    wire write_low = write_fire & s_axil_wstrb[0];
    wire write_high = write_fire & s_axil_wstrb[1];

    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            seq_len_reg <= 16'd32;
            shift_score_reg <= 6'd0;
            shift_key_reg <= 6'd0;
            shift_state_reg <= 6'd0;
            shift_carry_reg <= 6'd0;
            shift_out_reg <= 6'd0;
        end else begin
            if (write_low & (write_word == WORD_SEQ_LEN)) begin
                seq_len_reg[7:0] <= s_axil_wdata[7:0];
            end
            if (write_high & (write_word == WORD_SEQ_LEN)) begin
                seq_len_reg[15:8] <= s_axil_wdata[15:8];
            end
            if (write_low & (write_word == WORD_SHIFT_SCORE)) begin
                shift_score_reg <= s_axil_wdata[5:0];
            end
            if (write_low & (write_word == WORD_SHIFT_KEY)) begin
                shift_key_reg <= s_axil_wdata[5:0];
            end
            if (write_low & (write_word == WORD_SHIFT_STATE)) begin
                shift_state_reg <= s_axil_wdata[5:0];
            end
            if (write_low & (write_word == WORD_SHIFT_CARRY)) begin
                shift_carry_reg <= s_axil_wdata[5:0];
            end
            if (write_low & (write_word == WORD_SHIFT_OUT)) begin
                shift_out_reg <= s_axil_wdata[5:0];
            end
        end
    end

    // clear levels, one register-clock cycle long
    always @(posedge reg_clk) begin
        if (!reg_reset_n) begin
            clear_tag_error_reg <= 1'b0;
            clear_discard_reg <= 1'b0;
            clear_stats_reg <= 1'b0;
            clear_saturation_reg <= 6'd0;
        end else begin
            clear_tag_error_reg <= write_low & (write_word == WORD_STATUS) & s_axil_wdata[1];
            clear_discard_reg <= write_low & (write_word == WORD_STATUS) & s_axil_wdata[2];
            clear_stats_reg <= write_low & (write_word == WORD_CONTROL) & s_axil_wdata[0];
            clear_saturation_reg[3:0] <= {4{write_low & (write_word == WORD_STATUS)}} & s_axil_wdata[7:4];
            clear_saturation_reg[5:4] <= {2{write_high & (write_word == WORD_STATUS)}} & s_axil_wdata[9:8];
        end
    end

    assign s_axil_bresp = write_response;
    assign s_axil_rdata = read_data;
    assign s_axil_rresp = read_response;
    assign seq_len = seq_len_reg;
    assign shift_score = shift_score_reg;
    assign shift_key = shift_key_reg;
    assign shift_state = shift_state_reg;
    assign shift_carry = shift_carry_reg;
    assign shift_out = shift_out_reg;
    assign clear_tag_error = clear_tag_error_reg;
    assign clear_discard = clear_discard_reg;
    assign clear_stats = clear_stats_reg;
    assign clear_saturation = clear_saturation_reg;

endmodule
