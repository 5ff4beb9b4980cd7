module ssm_weighted_key (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [5:0]   shift_key0,
    input  wire [5:0]   shift_key1,
    input  wire         kw_valid,
    input  wire         kw_half,
    input  wire [4:0]   kw_token,
    input  wire [1:0]   kw_part,
    input  wire [127:0] kw_data,
    output wire         power_request_valid,
    output wire         power_request_half,
    output wire [5:0]   power_request_low,
    input  wire         power_valid,
    input  wire [16:0]  power_value,
    output wire         wkey_ce,
    output wire         wkey_we,
    output wire [7:0]   wkey_addr,
    output wire [127:0] wkey_wdata,
    output wire         kw_done,
    output wire [16:0]  last_decay0,
    output wire [16:0]  last_decay1,
    output wire         saturation
);
    // K words arrive at most one in four cycles and wait in two slots for their decay factor
    reg       write_slot;
    reg [6:0] arrivals;
    reg [2:0] recent_valid;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_slot <= 1'b0;
            arrivals <= 7'd0;
            recent_valid <= 3'd0;
        end else begin
            recent_valid <= {recent_valid[1:0], kw_valid};
            if (kw_valid) begin
                arrivals <= arrivals + 7'd1;
                write_slot <= ~write_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (reset_n & kw_valid)
            assert (recent_valid == 3'd0) else $error("ssm_weighted_key: K words less than four cycles apart");
    end

    wire [127:0] slot_data [0:1];
    wire [6:0]   slot_word [0:1];

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            wire slot_clk;
            reg [127:0] data;
            reg [6:0]   word;

            ssm_clock_gate u_slot_gate (
                .clk(clk),
                .enable(kw_valid & (write_slot == s)),
                .test_enable(scan_en),
                .reset_n(reset_n),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= kw_data;
                word <= {kw_token, kw_part};
            end

            assign slot_data[s] = data;
            assign slot_word[s] = word;
        end
    endgenerate

    // power requests: one per K word, and D(b(31)) once per job
    reg       last_pending;
    reg       last_half;
    reg       request_valid;
    reg       request_key;
    reg       request_half;
    reg [5:0] request_low;
    reg       request_slot;

    always @(posedge clk) begin
        if (!reset_n) begin
            last_pending <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            if (kw_valid & (arrivals == 7'd0))
                last_pending <= 1'b1;
            else if (~kw_valid)
                last_pending <= 1'b0;
            request_valid <= kw_valid | last_pending;
        end
    end

    always @(posedge clk) begin
        if (kw_valid & (arrivals == 7'd0))
            last_half <= kw_half;
        if (kw_valid) begin
            request_key <= 1'b1;
            request_half <= kw_half;
            request_low <= {1'b0, kw_token};
            request_slot <= write_slot;
        end else begin
            request_key <= 1'b0;
            request_half <= last_half;
            request_low <= 6'd32;
        end
    end

    assign power_request_valid = request_valid;
    assign power_request_half = request_half;
    assign power_request_low = request_low;

    // follow each request to its answer three cycles later
    reg [2:0] track_valid;
    reg [2:0] track_key;
    reg [2:0] track_half;
    reg [2:0] track_slot;

    always @(posedge clk) begin
        if (!reset_n)
            track_valid <= 3'd0;
        else
            track_valid <= {track_valid[1:0], request_valid};
    end

    always @(posedge clk) begin
        track_key <= {track_key[1:0], request_key};
        track_half <= {track_half[1:0], request_half};
        track_slot <= {track_slot[1:0], request_slot};
    end

    wire answer_key = track_valid[2] & track_key[2];
    wire answer_last = track_valid[2] & ~track_key[2];

    always @(posedge clk) begin
        if (reset_n & track_valid[2])
            assert (power_valid) else $error("ssm_weighted_key: power lane answer missing");
    end

    reg [16:0] last_value0;
    reg [16:0] last_value1;

    always @(posedge clk) begin
        if (answer_last & ~track_half[2])
            last_value0 <= power_value;
        if (answer_last & track_half[2])
            last_value1 <= power_value;
    end

    assign last_decay0 = last_value0;
    assign last_decay1 = last_value1;

    // four features a cycle: steps 0 and 1 make the even word, steps 2 and 3 the odd one
    reg        step_active;
    reg [1:0]  step;
    reg        step_slot;
    reg        step_half;
    reg [16:0] step_factor;

    always @(posedge clk) begin
        if (!reset_n) begin
            step_active <= 1'b0;
            step <= 2'd0;
        end else if (answer_key) begin
            step_active <= 1'b1;
            step <= 2'd0;
        end else if (step_active) begin
            step <= step + 2'd1;
            if (step == 2'd3)
                step_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (answer_key) begin
            step_slot <= track_slot[2];
            step_half <= track_half[2];
            step_factor <= power_value;
        end
    end

    always @(posedge clk) begin
        if (reset_n & answer_key)
            assert (!step_active | (step == 2'd3)) else $error("ssm_weighted_key: K word answered while the previous one is multiplied");
    end

    // the four keys of the step are registered ahead of the multipliers
    wire [127:0] step_word = slot_data[step_slot];

    reg        keys_valid;
    reg [31:0] keys;
    reg [16:0] keys_factor;
    reg [1:0]  keys_step;
    reg        keys_half;
    reg [6:0]  keys_word;

    wire keys_clk;

    ssm_clock_gate u_keys_gate (
        .clk(clk),
        .enable(step_active),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(keys_clk)
    );

    always @(posedge keys_clk) begin
        keys <= step_word[32*step+:32];
        keys_factor <= step_factor;
        keys_step <= step;
        keys_half <= step_half;
        keys_word <= slot_word[step_slot];
    end

    // products, then rounding and saturation into one half of the write word
    reg        product_valid;
    reg [1:0]  product_step;
    reg        product_half;
    reg [6:0]  product_word;
    reg        write_valid;
    reg [7:0]  write_address;
    reg [7:0]  writes;
    reg        done;

    wire product_clk;
    wire low_clk;
    wire high_clk;

    ssm_clock_gate u_product_gate (
        .clk(clk),
        .enable(keys_valid),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(product_clk)
    );

    ssm_clock_gate u_low_gate (
        .clk(clk),
        .enable(product_valid & ~product_step[0]),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(low_clk)
    );

    ssm_clock_gate u_high_gate (
        .clk(clk),
        .enable(product_valid & product_step[0]),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(high_clk)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            keys_valid <= 1'b0;
            product_valid <= 1'b0;
            write_valid <= 1'b0;
            writes <= 8'd0;
            done <= 1'b0;
        end else begin
            keys_valid <= step_active;
            product_valid <= keys_valid;
            write_valid <= product_valid & product_step[0];
            done <= write_valid & (writes == 8'd255);
            if (write_valid)
                writes <= writes + 8'd1;
        end
    end

    always @(posedge product_clk) begin
        product_step <= keys_step;
        product_half <= keys_half;
        product_word <= keys_word;
    end

    always @(posedge high_clk) begin
        write_address <= {product_word, product_step[1]};
    end

    wire        [5:0]  shift = product_half ? shift_key1 : shift_key0;
    wire        [63:0] saturated;

    // |k * D| <= 2^23 leaves no saturation from a shift of 9 on
    wire        shift_small = ~shift[5] & ~shift[4] & (~shift[3] | (shift[2:0] == 3'd0));
    wire [7:0]  from_shift = 8'hff << shift[3:0];
    wire [3:0]  feature_saturation_next;

    genvar e;
    genvar i;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_feature
            // radix-4 booth rows of the key, each a signed multiple of the factor
            wire [8:0]  key = {keys[8*e+7:8*e], 1'b0};
            wire [23:0] rows [0:4];
            wire [3:0]  negative_row;

            for (i = 0; i < 4; i = i + 1) begin : g_booth
                wire one = key[2*i+1] ^ key[2*i];
                wire two = (key[2*i+2] & ~key[2*i+1] & ~key[2*i]) | (~key[2*i+2] & key[2*i+1] & key[2*i]);
                wire negative = key[2*i+2] & ~(key[2*i+1] & key[2*i]);
                wire [18:0] magnitude = ({19{one}} & {2'b00, keys_factor}) | ({19{two}} & {1'b0, keys_factor, 1'b0});
                wire [18:0] partial = magnitude ^ {19{negative}};
                wire [25:0] placed = {{(26-19){partial[18]}}, partial} << (2 * i);

                assign rows[i] = placed[23:0];
                assign negative_row[i] = negative;
            end

            assign rows[4] = {17'd0, negative_row[3], 1'b0, negative_row[2], 1'b0, negative_row[1], 1'b0, negative_row[0]};

            wire [23:0] level1_sum = rows[0] ^ rows[1] ^ rows[2];
            wire [23:0] level1_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
            wire [23:0] level2_sum = level1_sum ^ level1_carry ^ rows[3];
            wire [23:0] level2_carry = ((level1_sum & level1_carry) | (level1_sum & rows[3]) | (level1_carry & rows[3])) << 1;
            wire [23:0] level3_sum = level2_sum ^ level2_carry ^ rows[4];
            wire [23:0] level3_carry = ((level2_sum & level2_carry) | (level2_sum & rows[4]) | (level2_carry & rows[4])) << 1;

            // |k * D| <= 2^23
            reg [23:0] product;

            always @(posedge product_clk) begin
                product <= level3_sum + level3_carry;
            end

            // arithmetic right shift with a round bit below the quotient, collecting the bits shifted out
            wire [24:0] shifted [0:6];
            wire [6:0]  sticky;

            assign shifted[0] = {product, 1'b0};
            assign sticky[0] = 1'b0;

            for (i = 0; i < 6; i = i + 1) begin : g_shift
                localparam integer AMOUNT = 1 << (5 - i);

                if (AMOUNT >= 25) begin : g_all
                    assign shifted[i+1] = shift[5-i] ? {25{shifted[i][24]}} : shifted[i];
                    assign sticky[i+1] = sticky[i] | (shift[5-i] & |shifted[i]);
                end else begin : g_part
                    wire [24:0] moved = {{AMOUNT{shifted[i][24]}}, shifted[i][24:AMOUNT]};

                    assign shifted[i+1] = shift[5-i] ? moved : shifted[i];
                    assign sticky[i+1] = sticky[i] | (shift[5-i] & |shifted[i][AMOUNT-1:0]);
                end
            end

            wire [23:0] quotient = shifted[6][24:1];
            wire        round_bit = shifted[6][0];
            wire        upper_ones = &quotient[23:15];
            wire        upper_zeros = ~|quotient[23:15];
            wire        at_max = upper_zeros & (&quotient[14:0]);
            wire        round_up = round_bit & (sticky[6] | quotient[0]) & ~at_max;
            wire [15:0] rounded = quotient[15:0] + {15'd0, round_up};
            wire [15:0] limit = quotient[23] ? 16'h8000 : 16'h7fff;

            assign saturated[16*e+15:16*e] = (upper_ones | upper_zeros) ? rounded : limit;

            // saturation check on the product, the result's sign bit is product bit 15 + shift
            wire top_any = |(product[22:15] & from_shift);
            wire top_ones = &(product[22:15] | ~from_shift);
            wire above_ones = &(product[22:16] | ~from_shift[6:0]);
            wire carry = &({product[6:0], 1'b0} | ~from_shift) & (&product[14:7]) & (&(product[22:15] | from_shift));
            wire over = ~product[23] & (top_any | carry);
            wire under = product[23] & ~(top_ones | (above_ones & carry));

            assign feature_saturation_next[e] = shift_small & (over | under);
        end
    endgenerate

    reg [63:0] write_low;
    reg [63:0] write_high;

    always @(posedge low_clk) begin
        write_low <= saturated;
    end

    always @(posedge high_clk) begin
        write_high <= saturated;
    end

    // one check per feature, then one for the job
    reg [3:0] feature_saturation;
    reg       saturation_seen;

    always @(posedge clk) begin
        feature_saturation <= feature_saturation_next & {4{product_valid}};
    end

    always @(posedge clk) begin
        if (!reset_n)
            saturation_seen <= 1'b0;
        else
            saturation_seen <= |feature_saturation;
    end

    assign saturation = saturation_seen;
    assign wkey_ce = write_valid;
    assign wkey_we = write_valid;
    assign wkey_addr = write_address;
    assign wkey_wdata = {write_high, write_low};
    assign kw_done = done;
endmodule
