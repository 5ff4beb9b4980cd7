module ssm_combine_lane (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        enter,
    input  wire [31:0] operand,
    input  wire [16:0] factor,
    input  wire        sum_load,
    input  wire [31:0] addend,
    input  wire        addend_high,
    input  wire        parity_flip,
    input  wire [1:0]  shift_wide,
    input  wire        product_load,
    input  wire [3:0]  shift,
    input  wire        narrow,
    input  wire        round_load,
    input  wire [32:0] top_mask,
    input  wire [14:0] low_mask,
    output wire [31:0] result,
    output wire        saturation
);
    // every product and sum fits 49 bits: |H * D| <= 2^47 and |dH| * 2^16 <= 2^43
    localparam W = 49;

    // sign weights of the nine booth rows, folded into one constant row
    localparam [W-1:0] SIGN_CONSTANT = 49'h1_5556_0000_0000;

    // operand and factor registers
    reg [31:0] operand_held;
    reg [16:0] factor_held;

    wire enter_clk;

    ssm_clock_gate u_enter_gate (
        .clk(clk),
        .enable(enter),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(enter_clk)
    );

    always @(posedge enter_clk) begin
        operand_held <= operand;
        factor_held <= factor;
    end

    // radix-4 booth rows of the unsigned factor
    wire [33:0] multiplicand = {{2{operand_held[31]}}, operand_held};
    wire [18:0] digits = {2'b00, factor_held};
    wire [W-1:0] rows [0:9];
    wire [8:0]   negative_row;

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_booth
            wire high = digits[2*i+1];
            wire middle = digits[2*i];
            wire low;

            if (i == 0) begin : g_first
                assign low = 1'b0;
            end else begin : g_next
                assign low = digits[2*i-1];
            end

            wire one = middle ^ low;
            wire two = (high & ~middle & ~low) | (~high & middle & low);
            wire negative = high & ~(middle & low);

            wire [33:0] magnitude = ({34{one}} & multiplicand) | ({34{two}} & {multiplicand[32:0], 1'b0});
            wire [33:0] partial = magnitude ^ {34{negative}};
            wire [W+1:0] placed = {{(W-32){1'b0}}, ~partial[33], partial[32:0]} << (2 * i);

            assign rows[i] = placed[W-1:0];
            assign negative_row[i] = negative;
        end
    endgenerate

    wire [W-1:0] corrections;

    generate
        for (i = 0; i < W; i = i + 1) begin : g_correction
            if ((i % 2 == 0) && (i < 18)) begin : g_negative
                assign corrections[i] = negative_row[i / 2] | SIGN_CONSTANT[i];
            end else begin : g_constant
                assign corrections[i] = SIGN_CONSTANT[i];
            end
        end
    endgenerate

    assign rows[9] = corrections;

    // carry-save tree, ten rows to two and the addend
    function [W-1:0] csa_sum;
        input [W-1:0] a;
        input [W-1:0] b;
        input [W-1:0] c;
        begin
            csa_sum = a ^ b ^ c;
        end
    endfunction

    function [W-1:0] csa_carry;
        input [W-1:0] a;
        input [W-1:0] b;
        input [W-1:0] c;
        begin
            csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    wire [W-1:0] level1_sum0 = csa_sum(rows[0], rows[1], rows[2]);
    wire [W-1:0] level1_carry0 = csa_carry(rows[0], rows[1], rows[2]);
    wire [W-1:0] level1_sum1 = csa_sum(rows[3], rows[4], rows[5]);
    wire [W-1:0] level1_carry1 = csa_carry(rows[3], rows[4], rows[5]);
    wire [W-1:0] level1_sum2 = csa_sum(rows[6], rows[7], rows[8]);
    wire [W-1:0] level1_carry2 = csa_carry(rows[6], rows[7], rows[8]);

    wire [W-1:0] level2_sum0 = csa_sum(level1_sum0, level1_carry0, level1_sum1);
    wire [W-1:0] level2_carry0 = csa_carry(level1_sum0, level1_carry0, level1_sum1);
    wire [W-1:0] level2_sum1 = csa_sum(level1_carry1, level1_sum2, level1_carry2);
    wire [W-1:0] level2_carry1 = csa_carry(level1_carry1, level1_sum2, level1_carry2);

    wire [W-1:0] level3_sum = csa_sum(level2_sum0, level2_carry0, level2_sum1);
    wire [W-1:0] level3_carry = csa_carry(level2_sum0, level2_carry0, level2_sum1);

    wire [W-1:0] level4_sum = csa_sum(level3_sum, level3_carry, level2_carry1);
    wire [W-1:0] level4_carry = csa_carry(level3_sum, level3_carry, level2_carry1);

    wire [W-1:0] level5_sum = csa_sum(level4_sum, level4_carry, rows[9]);
    wire [W-1:0] level5_carry = csa_carry(level4_sum, level4_carry, rows[9]);

    // the addend arrives a cycle after the operands and joins at the last level
    wire [W-1:0] addend_low = {{(W-32){addend[31]}}, addend};
    wire [W-1:0] addend_shifted = {{(W-48){addend[31]}}, addend, 16'd0};
    wire [W-1:0] addend_value = addend_high ? addend_shifted : addend_low;

    reg [W-1:0] partial_sum;
    reg [W-1:0] partial_carry;
    reg         sum_flip;
    reg [1:0]   sum_shift;

    wire sum_clk;

    ssm_clock_gate u_sum_gate (
        .clk(clk),
        .enable(sum_load),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        partial_sum <= csa_sum(level5_sum, level5_carry, addend_value);
        partial_carry <= csa_carry(level5_sum, level5_carry, addend_value);
        sum_flip <= parity_flip;
        sum_shift <= shift_wide;
    end

    // carry-propagate add and the two widest steps of the arithmetic right shift, with a round bit below the
    // quotient; the bits shifted out are collected for the rounding
    wire [W:0] early [0:2];
    wire [2:0] early_sticky;

    assign early[0] = {partial_sum + partial_carry, 1'b0};
    assign early_sticky[0] = 1'b0;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_wide_shift
            localparam integer AMOUNT = 1 << (5 - k);
            wire [W:0] moved = {{AMOUNT{early[k][W]}}, early[k][W:AMOUNT]};

            assign early[k+1] = sum_shift[1-k] ? moved : early[k];
            assign early_sticky[k+1] = early_sticky[k] | (sum_shift[1-k] & |early[k][AMOUNT-1:0]);
        end
    endgenerate

    reg [W:0] product;
    reg       product_sticky;
    reg       product_flip;
    reg [3:0] product_shift;
    reg       product_narrow;

    wire product_clk;

    ssm_clock_gate u_product_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        product <= early[2];
        product_sticky <= early_sticky[2];
        product_flip <= sum_flip;
        product_shift <= shift;
        product_narrow <= narrow;
    end

    // the four narrow steps
    wire [W:0] shifted [0:4];
    wire [4:0] sticky;

    assign shifted[0] = product;
    assign sticky[0] = product_sticky;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_narrow_shift
            localparam integer AMOUNT = 1 << (3 - k);
            wire [W:0] moved = {{AMOUNT{shifted[k][W]}}, shifted[k][W:AMOUNT]};

            assign shifted[k+1] = product_shift[3-k] ? moved : shifted[k];
            assign sticky[k+1] = sticky[k] | (product_shift[3-k] & |shifted[k][AMOUNT-1:0]);
        end
    endgenerate

    // the round bit stays at the bottom, so the dropped bits are exactly those below it
    wire [W-1:0] quotient_full = shifted[4][W:1];
    wire         round_bit = shifted[4][0];

    wire high_ones = &quotient_full[W-1:31];
    wire high_zeros = ~|quotient_full[W-1:31];
    wire middle_ones = &quotient_full[30:15];
    wire middle_zeros = ~|quotient_full[30:15];
    wire low_ones = &quotient_full[14:0];

    wire fits_next = product_narrow ? ((high_ones & middle_ones) | (high_zeros & middle_zeros)) : (high_ones | high_zeros);
    wire at_max_next = product_narrow ? (high_zeros & middle_zeros & low_ones) : (high_zeros & middle_ones & low_ones);
    wire round_up_next = round_bit & (sticky[4] | (quotient_full[0] ^ product_flip)) & ~at_max_next;

    // round and saturate
    wire [31:0] rounded = quotient_full[31:0] + {31'd0, round_up_next};
    wire [31:0] maximum = product_narrow ? 32'h0000_7fff : 32'h7fff_ffff;
    wire [31:0] minimum = product_narrow ? 32'hffff_8000 : 32'h8000_0000;

    reg [31:0] result_held;

    wire round_clk;

    ssm_clock_gate u_round_gate (
        .clk(clk),
        .enable(round_load),
        .test_enable(scan_en),
        .reset_n(reset_n),
        .gated_clk(round_clk)
    );

    always @(posedge round_clk) begin
        if (fits_next)
            result_held <= rounded;
        else if (quotient_full[W-1])
            result_held <= minimum;
        else
            result_held <= maximum;
    end

    assign result = result_held;

    // saturation check on the product, ahead of the narrow shift
    // Bit j of top_mask marks product bit 16 + j as the result's sign bit or above it, and bit k of
    // low_mask marks product bit k as the round bit or above it.
    wire top_any = |(product[W-1:16] & top_mask);
    wire top_ones = &(product[W-1:16] | ~top_mask);
    wire above_ones = &(product[W-1:17] | ~top_mask[31:0]);

    // round bit and the bits below the sign all ones, so a round up carries into the sign
    wire below_ones = &(product[14:0] | ~low_mask) & product[15] & (&(product[W-3:16] | top_mask[30:0]));

    // Ties at the limits always round up, except under the parity flip, which comes only with the
    // increment's fixed shift of 16, whose narrow step is zero, so product_sticky holds every dropped bit.
    wire carry = below_ones & (~product_flip | product_sticky);

    // Kept as nets so that synthesis builds the check apart from the rounding path. Folded into that
    // path, its gates are remapped with it, and an ECO on the routed database has to copy them all.
    (* keep *) wire over = ~product[W] & (top_any | carry);
    (* keep *) wire under = product[W] & ~(top_ones | (above_ones & carry));

    reg saturation_held;

    always @(posedge clk) begin
        saturation_held <= round_load & (over | under);
    end

    assign saturation = saturation_held;
endmodule
