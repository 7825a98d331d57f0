// Port numerics for the scoreboard

localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
localparam logic [15:0] BF16_QNAN = 16'h7FC0;
localparam logic [79:0] ALIGN_WORD = 80'hC3C3_5A5A_A5A5_3C3C_0F0F;

// Class methods are compiled once, where module functions would be inlined at every call
class rse_numerics;

  static function bit fp32_nan(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 0;
  endfunction

  static function bit fp32_inf(input logic [31:0] a);
    return a[30:0] == 31'h7F80_0000;
  endfunction

  // Add two FP32 values with round-to-nearest-even and flush to zero
  static function logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] larger, smaller;
    logic [63:0] mlarger, msmaller, mshift, sum, kept;
    int shift, pos, exponent, drop;
    bit guard, sticky;
    if (fp32_nan(a) || fp32_nan(b)) return FP32_QNAN;
    if (fp32_inf(a) && fp32_inf(b)) return (a == b) ? a : FP32_QNAN;
    if (fp32_inf(a)) return a;
    if (fp32_inf(b)) return b;

    // Flush subnormal inputs
    if (a[30:23] == 0) a = {a[31], 31'd0};
    if (b[30:23] == 0) b = {b[31], 31'd0};
    if (a[30:0] == 0 && b[30:0] == 0) return {a[31] & b[31], 31'd0};
    if (a[30:0] == 0) return b;
    if (b[30:0] == 0) return a;

    // Align the smaller operand, keeping a sticky bit
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    shift = int'(larger[30:23]) - int'(smaller[30:23]);
    mlarger = {40'd0, 1'b1, larger[22:0]} << 32;
    mshift = {40'd0, 1'b1, smaller[22:0]} << 32;
    if (shift >= 60) msmaller = 64'd1;
    else begin
      msmaller = mshift >> shift;
      if ((mshift & ((64'd1 << shift) - 64'd1)) != 0) msmaller = msmaller | 64'd1;
    end
    sum = (larger[31] == smaller[31]) ? mlarger + msmaller : mlarger - msmaller;
    if (sum == 0) return 32'd0;

    // Normalize and round
    pos = 63;
    while (!sum[pos]) pos--;
    exponent = pos + int'(larger[30:23]) - 55;
    if (pos > 23) begin
      drop = pos - 23;
      kept = sum >> drop;
      guard = sum[drop - 1];
      sticky = (drop > 1) ? ((sum & ((64'd1 << (drop - 1)) - 64'd1)) != 0) : 1'b0;
      if (guard && (sticky || kept[0])) kept = kept + 64'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent++;
      end
    end else begin
      kept = sum << (23 - pos);
    end
    if (exponent >= 255) return {larger[31], 31'h7F80_0000};
    if (exponent <= 0) return {larger[31], 31'd0};
    return {larger[31], exponent[7:0], kept[22:0]};
  endfunction

  static function logic [31:0] fp32_sub(input logic [31:0] a, input logic [31:0] b);
    if (fp32_nan(b)) return FP32_QNAN;
    return fp32_add(a, {~b[31], b[30:0]});
  endfunction

  static function logic [15:0] bf16_rne(input logic [31:0] a);
    logic [32:0] rounded;
    if (fp32_nan(a)) return BF16_QNAN;
    if (a[30:23] == 0) return {a[31], 15'd0};
    rounded = {1'b0, a} + 33'h7FFF + {32'd0, a[16]};
    return rounded[31:16];
  endfunction

  // Decode an E4M3 element at an E8M0 scale into FP32
  static function logic [31:0] e4m3_decode(input logic [7:0] code, input logic [7:0] scale);
    int exponent, lead;
    logic [2:0] mantissa;
    if (scale == 8'hFF || code[6:0] == 7'h7F) return FP32_QNAN;
    if (code[6:0] == 0) return {code[7], 31'd0};
    if (code[6:3] != 0) begin
      if (int'(code[6:3]) - 7 + int'(scale) - 127 >= 128) return {code[7], 31'h7F80_0000};
      exponent = int'(code[6:3]) - 7;
      mantissa = code[2:0];
    end else begin
      lead = code[2] ? 2 : (code[1] ? 1 : 0);
      exponent = lead - 9;
      mantissa = code[2:0] << (3 - lead);
    end
    exponent = exponent + int'(scale) - 127 + 127;
    if (exponent <= 0) return {code[7], 31'd0};
    return {code[7], exponent[7:0], mantissa, 20'd0};
  endfunction

  // Requantize one sum to E4M3 at the block scale with stochastic rounding
  static function logic [7:0] e4m3_requantize(input logic [31:0] s, input logic [7:0] scale,
                                                 input logic [7:0] rnd8);
    int value_exponent, step, shift, whole, fraction, biased;
    logic [63:0] mantissa;
    if (s[30:23] == 0) return {s[31], 7'd0};
    value_exponent = int'(s[30:23]) - int'(scale);
    step = ((value_exponent > -6) ? value_exponent : -6) - 3;
    shift = 23 + step - value_exponent;
    mantissa = {40'd0, 1'b1, s[22:0]};
    whole = (shift >= 32) ? 0 : int'(mantissa >> shift);
    fraction = (shift - 8 >= 32) ? 0 : int'((mantissa >> (shift - 8)) & 64'hFF);
    if (fraction + int'(rnd8) >= 256) whole++;
    if (whole == 0) return {s[31], 7'd0};
    if (whole == 16) begin
      whole = 8;
      step++;
    end
    if (whole < 8) return {s[31], 4'd0, whole[2:0]};
    biased = step + 10;
    if (biased > 15 || (biased == 15 && whole == 15)) return {s[31], 7'h7E};
    return {s[31], biased[3:0], whole[2:0]};
  endfunction

  static function logic [7:0] block_scale(input logic [31:0] sums[32], output bit bad);
    logic [30:0] maximum;
    int biased;
    bad = 0;
    maximum = 0;
    foreach (sums[j]) begin
      if (fp32_nan(sums[j]) || fp32_inf(sums[j])) bad = 1;
      if (sums[j][30:0] > maximum) maximum = sums[j][30:0];
    end
    if (bad) return 8'hFF;
    if (maximum == 0) return 8'h00;
    biased = int'(maximum[30:23]) - 8;
    if (biased < 0) biased = 0;
    if (biased > 254) biased = 254;
    return biased[7:0];
  endfunction

  // Reduce one block; words are residuals, or results on the last hop
  static task reduce_block(input logic [7:0] codes[32], input logic [7:0] scale,
                              input logic [15:0] shards[32], input logic [15:0] residuals[32],
                              input logic [7:0] rnds[32], input bit first_hop, input bit last_hop,
                              output logic [7:0] new_scale, output logic [7:0] out_codes[32],
                              output logic [15:0] words[32]);
    logic [31:0] sums[32];
    logic [31:0] x;
    bit bad;
    foreach (codes[j]) begin
      x = first_hop ? 32'd0 : e4m3_decode(codes[j], scale);
      sums[j] = fp32_add(fp32_add(x, {shards[j], 16'd0}), {residuals[j], 16'd0});
    end
    new_scale = block_scale(sums, bad);
    foreach (codes[j]) begin
      if (bad) begin
        out_codes[j] = 8'h7F;
        words[j] = BF16_QNAN;
      end else begin
        out_codes[j] = e4m3_requantize(sums[j], new_scale, rnds[j]);
        if (last_hop) words[j] = bf16_rne(sums[j]);
        else words[j] = bf16_rne(fp32_sub(sums[j], e4m3_decode(out_codes[j], new_scale)));
      end
    end
  endtask

  // Lane random sources
  static function logic [31:0] lfsr_next(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'd0);
  endfunction

  static function logic [31:0] lfsr_seed(input logic [31:0] seed, input int lane);
    logic [31:0] state;
    state = seed ^ (32'h9E37_79B9 * (lane + 1));
    return (state == 0) ? 32'd1 : state;
  endfunction

  // CRC-32 of flit bits [607:0], reflected, as zlib computes it over the 76 bytes
  static function logic [31:0] flit_crc(input logic [639:0] flit);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 608; i++) begin
      if (crc[0] ^ flit[i]) crc = (crc >> 1) ^ 32'hEDB8_8320;
      else crc = crc >> 1;
    end
    return ~crc;
  endfunction

  static function logic [639:0] with_crc(input logic [639:0] flit);
    flit[639:608] = flit_crc(flit);
    return flit;
  endfunction

  static function logic [79:0] make_header(input logic [15:0] job_id, input logic [15:0] index,
                                              input logic [39:0] user);
    return {user, index, job_id, 8'h01};
  endfunction

  // Reduce one flit; lfsr holds the sixteen lane states and is stepped four times per lane
  static task reduce_flit(input logic [639:0] in_flit, input logic [511:0] stage[4], input int hop,
                             inout logic [31:0] lfsr[16], input logic [79:0] header,
                             output logic [639:0] out_flit, output logic [255:0] drain[4]);
    logic [7:0] codes[32], out_codes[32], rnds[32];
    logic [15:0] shards[32], residuals[32], words[32];
    logic [7:0] scale, new_scale;
    bit crc_ok;
    int element;
    crc_ok = (in_flit[639:608] == flit_crc(in_flit));
    out_flit = '0;
    out_flit[79:0] = header;
    for (int block = 0; block < 2; block++) begin
      for (int j = 0; j < 32; j++) codes[j] = in_flit[80 + 264 * block + 8 * j +: 8];
      scale = crc_ok ? in_flit[80 + 264 * block + 256 +: 8] : 8'hFF;

      // Gather the two groups of this block
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 16; lane++) begin
          element = 16 * half + lane;
          shards[element] = stage[2 * block + half][16 * lane +: 16];
          residuals[element] = stage[2 * block + half][256 + 16 * lane +: 16];
        end
      end
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 16; lane++) begin
          rnds[16 * half + lane] = lfsr[lane][7:0];
          lfsr[lane] = lfsr_next(lfsr[lane]);
        end
      end

      reduce_block(codes, scale, shards, residuals, rnds, hop == 0, hop == 2, new_scale, out_codes,
                   words);
      for (int j = 0; j < 32; j++) out_flit[80 + 264 * block + 8 * j +: 8] = out_codes[j];
      out_flit[80 + 264 * block + 256 +: 8] = new_scale;
      for (int half = 0; half < 2; half++)
        for (int lane = 0; lane < 16; lane++)
          drain[2 * block + half][16 * lane +: 16] = words[16 * half + lane];
    end
    out_flit = with_crc(out_flit);
  endtask

endclass
