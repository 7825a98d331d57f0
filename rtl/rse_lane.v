// Reduction lane

module rse_lane #(
    parameter LANE_INDEX = 0,
    parameter HOLD = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [7:0]  in_elem,
    input  wire [7:0]  in_scale,
    input  wire        in_first_hop,
    input  wire [15:0] in_shard,
    input  wire [15:0] in_resid,

    output wire [7:0]  sum_exp,

    input  wire [23:0] k_cand,
    input  wire [2:0]  k_pick,
    input  wire        k_bad,

    input  wire        rq_valid,
    input  wire        rq_reseed,
    input  wire [31:0] rq_seed,
    input  wire        rq_last_hop,

    output reg  [7:0]  q_elem,
    output reg  [15:0] r_value
);

    localparam [31:0] SEED_MIX = 32'h9E3779B9 * (LANE_INDEX + 1);
    localparam [31:0] LFSR_TAPS = 32'h80200003;
    localparam [31:0] FP32_NAN = 32'h7FC00000;
    localparam [15:0] BF16_NAN = 16'h7FC0;

    // Decode E4M3 with its block scale into FP32
    function [31:0] decode_elem;
        input [7:0] elem;
        input [7:0] scale;
        input       first_hop;
        reg   [3:0] field;
        reg   [2:0] mant;
        reg   [4:0] unbiased;
        reg   [2:0] frac;
        reg   [9:0] biased;
        begin
            field = elem[6:3];
            mant = elem[2:0];
            unbiased = {1'b0, field} - 5'd7;
            frac = mant;
            if (field == 4'd0) begin
                if (mant[2]) begin
                    unbiased = 5'b11001;
                    frac = {mant[1:0], 1'b0};
                end else if (mant[1]) begin
                    unbiased = 5'b11000;
                    frac = {mant[0], 2'b00};
                end else begin
                    unbiased = 5'b10111;
                    frac = 3'b000;
                end
            end
            biased = {{5{unbiased[4]}}, unbiased} + {2'b00, scale};
            if (first_hop)
                decode_elem = 32'd0;
            else if (scale == 8'hFF || (field == 4'hF && mant == 3'h7))
                decode_elem = FP32_NAN;
            else if (field == 4'd0 && mant == 3'd0)
                decode_elem = {elem[7], 31'd0};
            else if (!biased[9] && biased[8:0] >= 9'd255)
                decode_elem = {elem[7], 8'hFF, 23'd0};
            else if (biased[9] || biased[8:0] == 9'd0)
                decode_elem = {elem[7], 31'd0};
            else
                decode_elem = {elem[7], biased[7:0], frac, 20'd0};
        end
    endfunction

    // Order, align and classify the two addends
    // The shift count is taken from both exponent differences, formed beside
    // the magnitude compare rather than after the swap.
    function [63:0] add_align;
        input [31:0] a;
        input [31:0] b;
        reg   [30:0] mag_a;
        reg   [30:0] mag_b;
        reg          nan_a;
        reg          nan_b;
        reg          inf_a;
        reg          inf_b;
        reg          a_big;
        reg   [8:0]  diff_ab;
        reg   [8:0]  diff_ba;
        reg   [7:0]  diff;
        reg   [30:0] larger;
        reg   [30:0] smaller;
        reg          big_sign;
        reg   [23:0] smaller_sig;
        reg   [26:0] smaller_ext;
        reg   [26:0] shifted;
        reg   [26:0] lost_mask;
        reg          sticky;
        reg          nan;
        reg          inf;
        begin
            mag_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
            mag_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
            nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
            nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
            inf_a = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
            inf_b = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
            a_big = mag_a >= mag_b;
            diff_ab = {1'b0, mag_a[30:23]} - {1'b0, mag_b[30:23]};
            diff_ba = {1'b0, mag_b[30:23]} - {1'b0, mag_a[30:23]};
            diff = a_big ? diff_ab[7:0] : diff_ba[7:0];
            larger = a_big ? mag_a : mag_b;
            smaller = a_big ? mag_b : mag_a;
            big_sign = a_big ? a[31] : b[31];
            smaller_sig = (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};
            smaller_ext = {smaller_sig, 3'b000};
            if (diff >= 8'd27) begin
                shifted = 27'd0;
                sticky = (smaller_sig != 24'd0);
            end else begin
                shifted = smaller_ext >> diff;
                lost_mask = ~(27'h7FFFFFF << diff);
                sticky = ((smaller_ext & lost_mask) != 27'd0);
            end
            nan = nan_a || nan_b || (inf_a && inf_b && (a[31] != b[31]));
            inf = (inf_a || inf_b) && !nan;
            add_align = {nan, inf, big_sign, a[31] ^ b[31], a[31] & b[31], larger[30:23], (larger[30:23] == 8'd0) ? 24'd0 : {1'b1, larger[22:0]}, shifted[26:1], shifted[0] | sticky};
        end
    endfunction

    // Add or subtract the aligned significands
    function [39:0] add_sum;
        input [63:0] rec;
        reg   [27:0] sum;
        begin
            if (rec[60])
                sum = {1'b0, rec[50:27], 3'b000} - {1'b0, rec[26:0]};
            else
                sum = {1'b0, rec[50:27], 3'b000} + {1'b0, rec[26:0]};
            add_sum = {rec[63:61], rec[59], rec[58:51], sum};
        end
    endfunction

    // Normalize and round to nearest even with flush to zero
    // A sum below bit 25 only comes from an effective subtraction of operands at
    // most one exponent apart, so it is exact and takes the wide normalize
    // without rounding. Every other sum moves by at most one place and is rounded.
    function [31:0] add_round;
        input [39:0] rec;
        input        narrow;
        reg          nan;
        reg          inf;
        reg          sign;
        reg          zero_sign;
        reg   [7:0]  big_exp;
        reg   [27:0] sum;
        reg          near;
        reg   [4:0]  lead;
        reg   [24:0] norm;
        reg   [9:0]  near_exp;
        reg   [23:0] far_sig;
        reg          guard;
        reg          sticky;
        reg   [9:0]  far_exp;
        reg   [24:0] rounded;
        reg   [9:0]  exp;
        reg   [22:0] mant;
        integer      i;
        begin
            nan = rec[39];
            inf = rec[38];
            sign = rec[37];
            zero_sign = rec[36];
            big_exp = rec[35:28];
            sum = rec[27:0];
            near = (sum[27:25] == 3'd0);

            // Normalize the near path
            // Narrow addends of eight significant bits leave a near sum in
            // bits 24 to 18 only, so the count and shift are cut to those.
            norm = narrow ? {sum[24:18], 18'd0} : sum[24:0];
            lead = 5'd0;
            for (i = 0; i < 25; i = i + 1)
                if (norm[i])
                    lead = 5'd24 - i[4:0];
            norm = norm << lead;
            near_exp = {2'b00, big_exp} - 10'd2 - {5'd0, lead};

            // Shift the far path by one place at most
            if (sum[27]) begin
                far_sig = sum[27:4];
                guard = sum[3];
                sticky = (sum[2:0] != 3'd0);
                far_exp = {2'b00, big_exp} + 10'd1;
            end else if (sum[26]) begin
                far_sig = sum[26:3];
                guard = sum[2];
                sticky = (sum[1:0] != 2'd0);
                far_exp = {2'b00, big_exp};
            end else begin
                far_sig = sum[25:2];
                guard = sum[1];
                sticky = sum[0];
                far_exp = {2'b00, big_exp} - 10'd1;
            end
            rounded = {1'b0, far_sig} + {24'd0, guard & (sticky | far_sig[0])};
            if (rounded[24])
                far_exp = far_exp + 10'd1;

            // Select the path and the special results
            exp = near ? near_exp : far_exp;
            mant = near ? norm[23:1] : rounded[22:0];
            if (nan)
                add_round = FP32_NAN;
            else if (inf)
                add_round = {sign, 8'hFF, 23'd0};
            else if (sum == 28'd0)
                add_round = {zero_sign, 31'd0};
            else if (exp[9] || exp == 10'd0)
                add_round = {sign, 31'd0};
            else if (exp >= 10'd255)
                add_round = {sign, 8'hFF, 23'd0};
            else
                add_round = {sign, exp[7:0], mant};
        end
    endfunction

    // Stage 1: decode the element
    // The decoded element has at most three fraction bits, so only its top
    // twelve bits are registered.
    wire [31:0] decoded = decode_elem(in_elem, in_scale, in_first_hop);
    reg  [11:0] stage1_x;
    reg  [15:0] stage1_shard;
    reg  [15:0] stage1_resid;

    always @(posedge clk) begin
        stage1_x <= decoded[31:20];
        stage1_shard <= in_shard;
        stage1_resid <= in_resid;
    end

    // Stages 2 to 4: element plus shard
    // Both addends have at most eight significant bits, so the low sixteen
    // bits of the larger significand are zero and are not registered.
    wire [63:0] first_align = add_align({stage1_x, 20'd0}, {stage1_shard, 16'd0});
    reg  [20:0] stage2_big;
    reg  [26:0] stage2_small;
    reg  [39:0] stage3_sum;
    reg  [31:0] stage4_partial;
    reg  [15:0] stage2_resid;
    reg  [15:0] stage3_resid;
    reg  [15:0] stage4_resid;

    always @(posedge clk) begin
        stage2_big <= first_align[63:43];
        stage2_small <= first_align[26:0];
        stage3_sum <= add_sum({stage2_big, 16'd0, stage2_small});
        stage4_partial <= add_round(stage3_sum, 1'b1);
        stage2_resid <= stage1_resid;
        stage3_resid <= stage2_resid;
        stage4_resid <= stage3_resid;
    end

    // Stages 5 to 7: partial sum plus residual
    reg [63:0] stage5_align;
    reg [39:0] stage6_sum;
    reg [31:0] stage7_sum;

    always @(posedge clk) begin
        stage5_align <= add_align(stage4_partial, {stage4_resid, 16'd0});
        stage6_sum <= add_sum(stage5_align);
        stage7_sum <= add_round(stage6_sum, 1'b0);
    end

    assign sum_exp = stage7_sum[30:23];

    // Hold the sum until the block maximum is known
    reg [32*HOLD-1:0] hold_line;

    always @(posedge clk) begin
        hold_line <= {hold_line[32*HOLD-33:0], stage7_sum};
    end

    wire [31:0] held_sum = hold_line[32*HOLD-1 -: 32];
    wire [7:0]  held_exp = held_sum[30:23];

    // Measure the distance below the block maximum
    // The maximum is one of three candidates that the block scale picks, so
    // the lane subtracts its exponent from all three and keeps the picked one.
    wire [7:0] gap_a = k_cand[7:0] - held_exp;
    wire [7:0] gap_b = k_cand[15:8] - held_exp;
    wire [7:0] gap_c = k_cand[23:16] - held_exp;
    wire [7:0] gap = ({8{k_pick[0]}} & gap_a) | ({8{k_pick[1]}} & gap_b) | ({8{k_pick[2]}} & gap_c);

    reg [7:0]  quant_gap;
    reg [23:0] quant_sig;
    reg [7:0]  quant_exp;
    reg        quant_sign;
    reg        quant_zero;
    reg        quant_bad;

    always @(posedge clk) begin
        quant_gap <= gap;
        quant_sig <= (held_exp == 8'd0) ? 24'd0 : {1'b1, held_sum[22:0]};
        quant_exp <= held_exp;
        quant_sign <= held_sum[31];
        quant_zero <= (held_exp == 8'd0);
        quant_bad <= k_bad;
    end

    // Select the rounding byte and step the LFSR
    reg  [31:0] lfsr_state;
    wire [31:0] seed_mixed = rq_seed ^ SEED_MIX;
    wire [31:0] seed_start = (seed_mixed == 32'd0) ? 32'd1 : seed_mixed;
    wire [31:0] lfsr_now = rq_reseed ? seed_start : lfsr_state;
    wire [31:0] lfsr_next = {1'b0, lfsr_now[31:1]} ^ (lfsr_now[0] ? LFSR_TAPS : 32'd0);
    wire [7:0]  random_byte = lfsr_now[7:0];

    always @(posedge clk) begin
        if (!rst_n)
            lfsr_state <= 32'd1;
        else if (rq_valid)
            lfsr_state <= lfsr_next;
    end

    // Requantize with stochastic rounding
    // A gap of g below the block maximum gives the E4M3 field 14 - g, and a gap
    // past 14 shifts the significand into the subnormal range.
    wire        quant_normal = (quant_gap <= 8'd14);
    wire [7:0]  quant_below = quant_gap - 8'd14;
    wire [3:0]  quant_shift = quant_normal ? 4'd0 : ((quant_gap >= 8'd26) ? 4'd12 : quant_below[3:0]);
    wire [23:0] quant_shifted = quant_sig >> quant_shift;
    wire [3:0]  quant_top = quant_shifted[23:20];
    wire [7:0]  quant_frac = quant_shifted[19:12];
    wire [8:0]  quant_carry_sum = {1'b0, quant_frac} + {1'b0, random_byte};
    wire        quant_up = quant_carry_sum[8];
    wire [3:0]  quant_field = quant_normal ? (4'd14 - quant_gap[3:0]) : 4'd0;
    wire [7:0]  quant_code = {1'b0, quant_field, 3'b000} + {4'd0, quant_top} + {7'd0, quant_up};
    wire        quant_sat = (quant_code >= 8'd127);
    wire [6:0]  quant_mag = quant_zero ? 7'd0 : (quant_sat ? 7'd126 : quant_code[6:0]);
    wire [7:0]  quant_elem = quant_bad ? 8'h7F : {quant_sign, quant_mag};

    // Stage after requantization: element out, residual operands kept
    reg [23:0] res1_sig;
    reg [7:0]  res1_exp;
    reg        res1_sign;
    reg [3:0]  res1_shift;
    reg [3:0]  res1_top;
    reg        res1_up;
    reg        res1_sat;
    reg        res1_bad;
    reg        res1_last;

    always @(posedge clk) begin
        q_elem <= quant_elem;
        res1_sig <= quant_sig;
        res1_exp <= quant_exp;
        res1_sign <= quant_sign;
        res1_shift <= quant_shift;
        res1_top <= quant_top;
        res1_up <= quant_up;
        res1_sat <= quant_sat;
        res1_bad <= quant_bad;
        res1_last <= rq_last_hop;
    end

    // Subtract the dequantized element
    // The difference is exact below 2^24 and needs no flush of the dequantized
    // element, which is never below 2^-126 when the sum is normal.
    wire [5:0]  low_width = 6'd20 + {2'd0, res1_shift};
    wire [31:0] low_mask = ~(32'hFFFFFFFF << low_width);
    wire [31:0] low_part = {8'd0, res1_sig} & low_mask;
    wire [31:0] low_negated = (32'd0 - low_part) & low_mask;
    wire        diff_whole = res1_last;
    wire        diff_negative = !diff_whole && !res1_sat && res1_up;
    wire [31:0] diff_sat = low_part | {11'd0, res1_top[0], 20'd0};
    wire [31:0] diff_mag = diff_whole ? {8'd0, res1_sig} : (res1_sat ? diff_sat : (res1_up ? low_negated : low_part));

    reg [30:0] res2_mag;
    reg        res2_sign;
    reg        res2_zero_sign;
    reg [7:0]  res2_exp;
    reg        res2_bad;

    always @(posedge clk) begin
        res2_mag <= diff_mag[30:0];
        res2_sign <= res1_sign ^ diff_negative;
        res2_zero_sign <= res1_last & res1_sign;
        res2_exp <= res1_exp;
        res2_bad <= res1_bad;
    end

    // Count the leading zeros of the difference
    reg [4:0] diff_lead;
    integer   bit_index;

    always @* begin
        diff_lead = 5'd0;
        for (bit_index = 0; bit_index < 31; bit_index = bit_index + 1)
            if (res2_mag[bit_index])
                diff_lead = 5'd30 - bit_index[4:0];
    end

    reg [30:0] res3_mag;
    reg [4:0]  res3_lead;
    reg [7:0]  res3_exp;
    reg        res3_zero;
    reg        res3_sign;
    reg        res3_zero_sign;
    reg        res3_bad;

    always @(posedge clk) begin
        res3_mag <= res2_mag;
        res3_lead <= diff_lead;
        res3_exp <= res2_exp;
        res3_zero <= (res2_mag == 31'd0);
        res3_sign <= res2_sign;
        res3_zero_sign <= res2_zero_sign;
        res3_bad <= res2_bad;
    end

    // Normalize the difference
    // Only the bits down to the FP32 guard are kept, with the rest folded
    // into a sticky bit.
    wire [30:0] diff_norm = res3_mag << res3_lead;

    reg [24:0] res4_norm;
    reg        res4_sticky;
    reg [9:0]  res4_exp;
    reg        res4_zero;
    reg        res4_sign;
    reg        res4_zero_sign;
    reg        res4_bad;

    always @(posedge clk) begin
        res4_norm <= diff_norm[30:6];
        res4_sticky <= (diff_norm[5:0] != 6'd0);
        res4_exp <= {2'b00, res3_exp} + 10'd7 - {5'd0, res3_lead};
        res4_zero <= res3_zero;
        res4_sign <= res3_sign;
        res4_zero_sign <= res3_zero_sign;
        res4_bad <= res3_bad;
    end

    // Round to FP32 and flush
    wire [24:0] fp32_round = {1'b0, res4_norm[24:1]} + {24'd0, res4_norm[0] & (res4_sticky | res4_norm[1])};
    wire [23:0] fp32_sig = fp32_round[24] ? 24'h800000 : fp32_round[23:0];

    reg [8:0]  res5_sig;
    reg        res5_sticky;
    reg [9:0]  res5_exp;
    reg        res5_zero;
    reg        res5_sign;
    reg        res5_zero_sign;
    reg        res5_bad;

    always @(posedge clk) begin
        res5_sig <= fp32_sig[23:15];
        res5_sticky <= (fp32_sig[14:0] != 15'd0);
        res5_exp <= res4_exp + {9'd0, fp32_round[24]};
        res5_zero <= res4_zero;
        res5_sign <= res4_sign;
        res5_zero_sign <= res4_zero_sign;
        res5_bad <= res4_bad;
    end

    // Round to BF16
    wire        fp32_flush = res5_exp[9] || (res5_exp == 10'd0);
    wire [8:0]  bf16_round = {1'b0, res5_sig[8:1]} + {8'd0, res5_sig[0] & (res5_sticky | res5_sig[1])};
    wire [9:0]  bf16_exp = res5_exp + {9'd0, bf16_round[8]};
    wire [6:0]  bf16_frac = bf16_round[8] ? 7'd0 : bf16_round[6:0];

    always @(posedge clk) begin
        if (res5_bad)
            r_value <= BF16_NAN;
        else if (res5_zero)
            r_value <= {res5_zero_sign, 15'd0};
        else if (fp32_flush)
            r_value <= {res5_sign, 15'd0};
        else if (bf16_exp >= 10'd255)
            r_value <= {res5_sign, 8'hFF, 7'd0};
        else
            r_value <= {res5_sign, bf16_exp[7:0], bf16_frac};
    end

endmodule
