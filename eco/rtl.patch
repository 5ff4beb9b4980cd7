diff -ruN a/rtl/semeru_ssm.v b/rtl/semeru_ssm.v
--- a/rtl/semeru_ssm.v	2026-12-23 05:23:02.456895631 +0000
+++ b/rtl/semeru_ssm.v	2026-12-23 05:35:42.469204883 +0000
@@ -71,6 +71,8 @@
     wire [15:0] chunk_cycles;
     wire [15:0] handoff_cycles;
     wire [15:0] chunk_count;
+    wire [5:0]  clear_saturation;
+    wire [5:0]  saturation;
 
     // halves
     wire [1:0]      half_full;
@@ -169,6 +171,15 @@
     wire         out_pop;
     wire         out_empty;
 
+    // saturation seen by each requantizer, in STATUS bit order
+    wire         score_saturation;
+    wire         key_saturation;
+    wire         state_saturation;
+    wire         carry_saturation;
+    wire         out_saturation;
+    wire         update_saturation;
+    wire [5:0]   saturation_found = {update_saturation, out_saturation, carry_saturation, state_saturation, key_saturation, score_saturation};
+
     // input side
     ssm_in_stream #(.CFGW(CFGW)) u_in_stream (
         .clk             (clk),
@@ -390,7 +401,8 @@
         .kw_half     (kw_half),
         .kw_token    (kw_token),
         .kw_part     (kw_part),
-        .kw_data     (kw_data)
+        .kw_data     (kw_data),
+        .state_saturation (state_saturation)
     );
 
     ssm_pe_array #(.COLS(COLS), .TAGW(TAGW)) u_pe_array (
@@ -454,7 +466,12 @@
         .push_valid      (push_valid),
         .push_data       (push_data),
         .push_user       (push_user),
-        .push_last       (push_last)
+        .push_last       (push_last),
+        .score_saturation  (score_saturation),
+        .key_saturation    (key_saturation),
+        .carry_saturation  (carry_saturation),
+        .out_saturation    (out_saturation),
+        .update_saturation (update_saturation)
     );
 
     ssm_out_stream u_out_stream (
@@ -502,7 +519,10 @@
         .chunk_cycles    (chunk_cycles),
         .handoff_cycles  (handoff_cycles),
         .handoff_valid   (handoff_valid),
-        .chunk_count     (chunk_count)
+        .chunk_count     (chunk_count),
+        .saturation_found (saturation_found),
+        .clear_saturation (clear_saturation),
+        .saturation      (saturation)
     );
 
     ssm_regs #(.COLS(COLS)) u_regs (
@@ -534,13 +554,15 @@
         .clear_tag_error (clear_tag_error),
         .clear_discard   (clear_discard),
         .clear_stats     (clear_stats),
+        .clear_saturation (clear_saturation),
         .busy            (busy),
         .tag_error       (tag_error),
         .discard         (discard),
         .handoff_valid   (handoff_valid),
         .chunk_cycles    (chunk_cycles),
         .handoff_cycles  (handoff_cycles),
-        .chunk_count     (chunk_count)
+        .chunk_count     (chunk_count),
+        .saturation      (saturation)
     );
 
     // chains are stitched after synthesis
diff -ruN a/rtl/ssm_combine.v b/rtl/ssm_combine.v
--- a/rtl/ssm_combine.v	2026-12-23 05:23:02.457054809 +0000
+++ b/rtl/ssm_combine.v	2026-12-23 06:53:30.519004377 +0000
@@ -42,7 +42,12 @@
     output wire                   push_valid,
     output wire [127:0]           push_data,
     output wire [7:0]             push_user,
-    output wire                   push_last
+    output wire                   push_last,
+    output wire                   score_saturation,
+    output wire                   key_saturation,
+    output wire                   carry_saturation,
+    output wire                   out_saturation,
+    output wire                   update_saturation
 );
     localparam TILES = 8 / COLS;
     localparam [1:0] SCORE = 2'd0;
@@ -328,7 +333,8 @@
         .wkey_wdata(wkey_wdata),
         .kw_done(kw_done),
         .last_decay0(last_decay0),
-        .last_decay1(last_decay1)
+        .last_decay1(last_decay1),
+        .saturation(key_saturation)
     );
 
     assign pow_req_valid = {key_request_valid, {COLS{request_valid}}};
@@ -505,6 +511,7 @@
     // block of scaled carried terms, query by feature, read a row at a time
     wire [31:0] block_value [0:63];
     wire [31:0] lane_result [0:COLS-1];
+    wire [COLS-1:0] lane_saturation;
     wire [31:0] row_term [0:7];
 
     reg         push_active;
@@ -539,6 +546,11 @@
     wire [16:0] last_decay = stage2_half ? last_decay1 : last_decay0;
     wire [1:0]  state_column = (COLS == 4) ? 2'd0 : {stage2_odd, 1'b0};
 
+    // masks of the lanes' saturation check, decoded once from the shift of the row being rounded
+    wire        round_narrow = (round_control[1:0] == SCORE) | (round_control[1:0] == INTRA);
+    wire [32:0] check_top_mask = {33{1'b1}} << {~round_narrow, round_control[24:21]};
+    wire [14:0] check_low_mask = 15'h7fff << round_control[24:21];
+
     generate
         for (c = 0; c < COLS; c = c + 1) begin : g_lane
             wire [31:0] carried_value = {{(32-CARRIED_BITS){stage0_value[CARRIED_BITS*c+CARRIED_BITS-1]}}, stage0_value[CARRIED_BITS*c+:CARRIED_BITS]};
@@ -570,7 +582,10 @@
                 .shift(product_control[24:21]),
                 .narrow(product_narrow),
                 .round_load(round_valid),
-                .result(lane_result[c])
+                .top_mask(check_top_mask),
+                .low_mask(check_low_mask),
+                .result(lane_result[c]),
+                .saturation(lane_saturation[c])
             );
         end
     endgenerate
@@ -580,6 +595,41 @@
             assert (stage3_valid & (stage3_kind == INCREMENT)) else $error("ssm_combine: increment left the delay stage early");
     end
 
+    // lane saturation by result, without the masked scores
+    // The key is spelled out rather than named, because a named copy of result_control bits would give
+    // their registers its name in the netlist.
+    wire [COLS-1:0] score_kept;
+
+    generate
+        for (c = 0; c < COLS; c = c + 1) begin : g_score_kept
+            assign score_kept[c] = ((COLS * result_group + c) & 5'h1f) <= {result_qb, result_row};
+        end
+    endgenerate
+
+    reg score_saturation_seen;
+    reg carry_saturation_seen;
+    reg out_saturation_seen;
+    reg update_saturation_seen;
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            score_saturation_seen <= 1'b0;
+            carry_saturation_seen <= 1'b0;
+            out_saturation_seen <= 1'b0;
+            update_saturation_seen <= 1'b0;
+        end else begin
+            score_saturation_seen <= result_score & (|(lane_saturation & score_kept));
+            carry_saturation_seen <= result_carried & (|lane_saturation);
+            out_saturation_seen <= result_intra & (|lane_saturation);
+            update_saturation_seen <= result_increment & (|lane_saturation);
+        end
+    end
+
+    assign score_saturation = score_saturation_seen;
+    assign carry_saturation = carry_saturation_seen;
+    assign out_saturation = out_saturation_seen;
+    assign update_saturation = update_saturation_seen;
+
     // carried terms fill whole entries; an output value replaces only the low half, and the high half keeps its term
     genvar k;
     generate
diff -ruN a/rtl/ssm_combine_lane.v b/rtl/ssm_combine_lane.v
--- a/rtl/ssm_combine_lane.v	2026-12-23 05:23:02.457137373 +0000
+++ b/rtl/ssm_combine_lane.v	2026-12-23 06:53:30.518300078 +0000
@@ -14,7 +14,10 @@
     input  wire [3:0]  shift,
     input  wire        narrow,
     input  wire        round_load,
-    output wire [31:0] result
+    input  wire [32:0] top_mask,
+    input  wire [14:0] low_mask,
+    output wire [31:0] result,
+    output wire        saturation
 );
     // every product and sum fits 49 bits: |H * D| <= 2^47 and |dH| * 2^16 <= 2^43
     localparam W = 49;
@@ -255,4 +258,31 @@
     end
 
     assign result = result_held;
+
+    // saturation check on the product, ahead of the narrow shift
+    // Bit j of top_mask marks product bit 16 + j as the result's sign bit or above it, and bit k of
+    // low_mask marks product bit k as the round bit or above it.
+    wire top_any = |(product[W-1:16] & top_mask);
+    wire top_ones = &(product[W-1:16] | ~top_mask);
+    wire above_ones = &(product[W-1:17] | ~top_mask[31:0]);
+
+    // round bit and the bits below the sign all ones, so a round up carries into the sign
+    wire below_ones = &(product[14:0] | ~low_mask) & product[15] & (&(product[W-3:16] | top_mask[30:0]));
+
+    // Ties at the limits always round up, except under the parity flip, which comes only with the
+    // increment's fixed shift of 16, whose narrow step is zero, so product_sticky holds every dropped bit.
+    wire carry = below_ones & (~product_flip | product_sticky);
+
+    // Kept as nets so that synthesis builds the check apart from the rounding path. Folded into that
+    // path, its gates are remapped with it, and an ECO on the routed database has to copy them all.
+    (* keep *) wire over = ~product[W] & (top_any | carry);
+    (* keep *) wire under = product[W] & ~(top_ones | (above_ones & carry));
+
+    reg saturation_held;
+
+    always @(posedge clk) begin
+        saturation_held <= round_load & (over | under);
+    end
+
+    assign saturation = saturation_held;
 endmodule
diff -ruN a/rtl/ssm_operand_net.v b/rtl/ssm_operand_net.v
--- a/rtl/ssm_operand_net.v	2026-12-23 05:23:02.457311509 +0000
+++ b/rtl/ssm_operand_net.v	2026-12-23 06:53:30.519601995 +0000
@@ -35,7 +35,8 @@
     output wire                 kw_half,
     output wire [4:0]           kw_token,
     output wire [1:0]           kw_part,
-    output wire [127:0]         kw_data
+    output wire [127:0]         kw_data,
+    output wire                 state_saturation
 );
 
     localparam KIND_SCORE = 2'd0;
@@ -662,6 +663,7 @@
     reg [8*COLS-1:0]  col_data_reg;
     wire [127:0]      row_next;
     wire [8*COLS-1:0] col_next;
+    wire [7:0]        row_clamped;
 
     generate
         for (r = 0; r < 8; r = r + 1) begin : g_row
@@ -684,6 +686,12 @@
             end
 
             assign row_next[16*r+15:16*r] = value & {16{out_row_mask[r]}};
+
+            // saturation from the sign bits of the shifted word and the carry of its rounding
+            wire carry = first[18] & (&first[14:0]);
+            wire sign_next = first[15] | carry;
+
+            assign row_clamped[r] = first[20] | first[19] | (first[17] ? ~(first[16] & sign_next) : (first[16] | sign_next));
         end
 
         for (c = 0; c < COLS; c = c + 1) begin : g_col
@@ -711,6 +719,24 @@
         col_data_reg <= col_next;
     end
 
+    // state saturation, one register per row lane and one for the edge
+    reg [7:0] row_saturation;
+    reg       state_saturation_seen;
+
+    wire state_row = out_valid & (out_row_source == ROW_STATE);
+
+    always @(posedge clk) begin
+        row_saturation <= row_clamped & out_row_mask & {8{state_row}};
+    end
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            state_saturation_seen <= 1'b0;
+        else
+            state_saturation_seen <= |row_saturation;
+    end
+
+    assign state_saturation = state_saturation_seen;
     assign row_data = row_data_reg;
     assign col_data = col_data_reg;
     assign mac_valid = mac_valid_reg;
diff -ruN a/rtl/ssm_regs.v b/rtl/ssm_regs.v
--- a/rtl/ssm_regs.v	2026-12-23 05:23:02.457665492 +0000
+++ b/rtl/ssm_regs.v	2026-12-23 06:53:30.520077786 +0000
@@ -27,13 +27,15 @@
     output wire         clear_tag_error,
     output wire         clear_discard,
     output wire         clear_stats,
+    output wire [5:0]   clear_saturation,
     input  wire         busy,
     input  wire         tag_error,
     input  wire         discard,
     input  wire         handoff_valid,
     input  wire [15:0]  chunk_cycles,
     input  wire [15:0]  handoff_cycles,
-    input  wire [15:0]  chunk_count
+    input  wire [15:0]  chunk_count,
+    input  wire [5:0]   saturation
 );
 
     localparam WORD_CONFIG = 6'h00;
@@ -71,6 +73,7 @@
     reg         clear_tag_error_reg;
     reg         clear_discard_reg;
     reg         clear_stats_reg;
+    reg  [5:0]  clear_saturation_reg;
 
     // the readies rise one cycle after both valids are seen, so no port feeds an output directly
     assign s_axil_awready = write_ready & reg_reset_n;
@@ -126,7 +129,7 @@
     always @(*) begin
         case (read_word)
             WORD_CONFIG:         read_value = {28'd0, CONFIG_COLS};
-            WORD_STATUS:         read_value = {28'd0, handoff_valid, discard, tag_error, busy};
+            WORD_STATUS:         read_value = {22'd0, saturation, handoff_valid, discard, tag_error, busy};
             WORD_SEQ_LEN:        read_value = {16'd0, seq_len_reg};
             WORD_SHIFT_SCORE:    read_value = {26'd0, shift_score_reg};
             WORD_SHIFT_KEY:      read_value = {26'd0, shift_key_reg};
@@ -189,10 +192,13 @@
             clear_tag_error_reg <= 1'b0;
             clear_discard_reg <= 1'b0;
             clear_stats_reg <= 1'b0;
+            clear_saturation_reg <= 6'd0;
         end else begin
             clear_tag_error_reg <= write_low & (write_word == WORD_STATUS) & s_axil_wdata[1];
             clear_discard_reg <= write_low & (write_word == WORD_STATUS) & s_axil_wdata[2];
             clear_stats_reg <= write_low & (write_word == WORD_CONTROL) & s_axil_wdata[0];
+            clear_saturation_reg[3:0] <= {4{write_low & (write_word == WORD_STATUS)}} & s_axil_wdata[7:4];
+            clear_saturation_reg[5:4] <= {2{write_high & (write_word == WORD_STATUS)}} & s_axil_wdata[9:8];
         end
     end
 
@@ -208,5 +214,6 @@
     assign clear_tag_error = clear_tag_error_reg;
     assign clear_discard = clear_discard_reg;
     assign clear_stats = clear_stats_reg;
+    assign clear_saturation = clear_saturation_reg;
 
 endmodule
diff -ruN a/rtl/ssm_sequencer.v b/rtl/ssm_sequencer.v
--- a/rtl/ssm_sequencer.v	2026-12-23 05:23:02.457818749 +0000
+++ b/rtl/ssm_sequencer.v	2026-12-23 05:35:24.447737582 +0000
@@ -25,7 +25,10 @@
     output wire [15:0]          chunk_cycles,
     output wire [15:0]          handoff_cycles,
     output wire                 handoff_valid,
-    output wire [15:0]          chunk_count
+    output wire [15:0]          chunk_count,
+    input  wire [5:0]           saturation_found,
+    input  wire [5:0]           clear_saturation,
+    output wire [5:0]           saturation
 );
 
     localparam KIND_SCORE = 2'd0;
@@ -457,4 +460,16 @@
     assign handoff_cycles = worst_handoff;
     assign handoff_valid = handoff_seen;
 
+    // sticky saturation flags, a set beats a clear in the same cycle
+    reg [5:0] saturation_flags;
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            saturation_flags <= 6'd0;
+        else
+            saturation_flags <= saturation_found | (saturation_flags & ~clear_saturation);
+    end
+
+    assign saturation = saturation_flags;
+
 endmodule
diff -ruN a/rtl/ssm_weighted_key.v b/rtl/ssm_weighted_key.v
--- a/rtl/ssm_weighted_key.v	2026-12-23 05:23:02.457929506 +0000
+++ b/rtl/ssm_weighted_key.v	2026-12-23 05:34:34.138340422 +0000
@@ -20,7 +20,8 @@
     output wire [127:0] wkey_wdata,
     output wire         kw_done,
     output wire [16:0]  last_decay0,
-    output wire [16:0]  last_decay1
+    output wire [16:0]  last_decay1,
+    output wire         saturation
 );
     // K words arrive at most one in four cycles and wait in two slots for their decay factor
     reg       write_slot;
@@ -285,6 +286,11 @@
     wire        [5:0]  shift = product_half ? shift_key1 : shift_key0;
     wire        [63:0] saturated;
 
+    // |k * D| <= 2^23 leaves no saturation from a shift of 9 on
+    wire        shift_small = ~shift[5] & ~shift[4] & (~shift[3] | (shift[2:0] == 3'd0));
+    wire [7:0]  from_shift = 8'hff << shift[3:0];
+    wire [3:0]  feature_saturation_next;
+
     genvar e;
     genvar i;
     generate
@@ -353,6 +359,16 @@
             wire [15:0] limit = quotient[23] ? 16'h8000 : 16'h7fff;
 
             assign saturated[16*e+15:16*e] = (upper_ones | upper_zeros) ? rounded : limit;
+
+            // saturation check on the product, the result's sign bit is product bit 15 + shift
+            wire top_any = |(product[22:15] & from_shift);
+            wire top_ones = &(product[22:15] | ~from_shift);
+            wire above_ones = &(product[22:16] | ~from_shift[6:0]);
+            wire carry = &({product[6:0], 1'b0} | ~from_shift) & (&product[14:7]) & (&(product[22:15] | from_shift));
+            wire over = ~product[23] & (top_any | carry);
+            wire under = product[23] & ~(top_ones | (above_ones & carry));
+
+            assign feature_saturation_next[e] = shift_small & (over | under);
         end
     endgenerate
 
@@ -367,6 +383,22 @@
         write_high <= saturated;
     end
 
+    // one check per feature, then one for the job
+    reg [3:0] feature_saturation;
+    reg       saturation_seen;
+
+    always @(posedge clk) begin
+        feature_saturation <= feature_saturation_next & {4{product_valid}};
+    end
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            saturation_seen <= 1'b0;
+        else
+            saturation_seen <= |feature_saturation;
+    end
+
+    assign saturation = saturation_seen;
     assign wkey_ce = write_valid;
     assign wkey_we = write_valid;
     assign wkey_addr = write_address;
