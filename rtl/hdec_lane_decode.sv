// =============================================================================
// hdec_lane_decode.sv : HDM decode, interleave ways and block index
// =============================================================================

module hdec_lane_decode
  import hdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,

  // Request at the head of the skid
  input  logic                      in_valid,
  input  logic [51:6]               in_hpa,

  // Committed configuration
  input  logic [DECODERS-1:0][23:0] dec_base,
  input  logic [DECODERS-1:0][24:0] dec_limit,
  input  logic [DECODERS-1:0]       dec_size_nonzero,
  input  logic [DECODERS-1:0][3:0]  dec_ways,
  input  logic [DECODERS-1:0][2:0]  dec_granularity,
  input  logic [DECODERS-1:0][3:0]  dec_position,
  input  logic [DECODERS-1:0][14:0] dec_dpa_base,
  input  logic [2:0]                chan_gran,
  input  logic [3:0]                block_size,

  // Stage valids
  output logic                      d_valid,
  output logic                      w1_valid,
  output logic                      w2_valid,

  // Table address from stage A
  output logic                      read_request,
  output logic [1:0]                read_bank,
  output logic [7:0]                read_row,

  // Stage A register
  output logic                      a_valid,
  output logic                      a_decode_ok,
  output logic                      a_range_ok,
  output logic [2:0]                a_port,
  output logic [39:6]               a_channel_address
);

  // ---------------------------------------------------------------------------
  // Decoder settings in the form the stages use
  // ---------------------------------------------------------------------------
  localparam int DIGITS = 22;

  typedef struct packed {
    logic       legal;
    logic       three_way;
    logic [4:0] way_shift;
    logic [3:0] way_mask;
    logic [6:0] granularity;
    logic [7:0] divide_keep;
    logic [5:0] offset_keep;
    logic [4:0] remainder_select;
    logic       remainder_negate;
  } layout_t;

  // One-hot residues modulo three
  typedef logic [2:0] residue_t;

  function automatic layout_t layout(input logic [3:0] ways, input logic [2:0] granularity);
    logic [2:0] k;
    logic [4:0] shift;
    logic [4:0] way_shift;
    logic [4:0] remainder_select;
    logic [6:0] granularity_select;
    logic [7:0] divide_keep;
    logic [5:0] offset_keep;
    layout_t    result;
    k     = ways[3] ? {1'b0, ways[1:0]} : ways[2:0];
    shift = 5'd8 + {2'b00, granularity} + {2'b00, k};
    for (int i = 0; i < 5; i++) begin
      way_shift[i]        = k == 3'(i);
      remainder_select[i] = shift[4:1] == 4'(4 + i);
    end
    for (int i = 0; i < 7; i++) begin
      granularity_select[i] = granularity == 3'(i);
    end
    for (int i = 0; i < 8; i++) begin
      divide_keep[i] = 5'(8 + i) >= shift;
    end
    for (int i = 0; i < 6; i++) begin
      offset_keep[i] = 3'(i) < granularity;
    end
    result.legal            = (ways <= 4'd4 || (ways >= 4'd8 && ways <= 4'd10)) && granularity != 3'd7;
    result.three_way        = ways[3];
    result.way_shift        = way_shift;
    result.way_mask         = 4'((5'd1 << k) - 5'd1);
    result.granularity      = granularity_select;
    result.divide_keep      = divide_keep;
    result.offset_keep      = offset_keep;
    result.remainder_select = remainder_select;
    result.remainder_negate = shift[0];
    return result;
  endfunction

  function automatic residue_t residue_add(input residue_t a, input residue_t b);
    residue_t sum;
    sum[0] = (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1]);
    sum[1] = (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]);
    sum[2] = (a[0] & b[2]) | (a[2] & b[0]) | (a[1] & b[1]);
    return sum;
  endfunction

  function automatic residue_t digit_residue(input logic [1:0] digit);
    return {digit == 2'd2, digit == 2'd1, digit[1] == digit[0]};
  endfunction

  // (4 * above + digit) / 3 for one base-4 digit of the long division
  function automatic logic [1:0] quotient_digit(input residue_t above, input logic [1:0] digit);
    logic [1:0] quotient;
    quotient[1] = (above[1] & digit[1]) | above[2];
    quotient[0] = (above[0] & digit[1] & digit[0]) | (above[1] & ~digit[1]) | (above[2] & (digit != 2'd0));
    return quotient;
  endfunction

  // Magnitude compare as a tree of block results, {greater, equal}, so that
  // synthesis starts from a log-depth form rather than a carry chain.
  function automatic logic [1:0] magnitude(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = a & ~b;
    equal   = ~(a ^ b);
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i + width < 32; i = i + 2 * width) begin
        greater[i] = greater[i+width] | (equal[i+width] & greater[i]);
        equal[i]   = equal[i+width] & equal[i];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  layout_t [DECODERS-1:0] settings;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      settings[d] = layout(dec_ways[d], dec_granularity[d]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage D: range compares and lowest-index select
  // ---------------------------------------------------------------------------
  logic [23:0]               hpa_high;
  logic [DECODERS-1:0]       hit;
  logic [DECODERS-1:0]       first_hit;
  logic [DECODERS-1:0][23:0] difference;

  assign hpa_high = in_hpa[51:28];

  for (genvar d = 0; d < DECODERS; d++) begin : g_compare
    logic [1:0] above_base;
    logic [1:0] below_limit;

    assign above_base    = magnitude({8'd0, hpa_high}, {8'd0, dec_base[d]});
    assign below_limit   = magnitude({7'd0, dec_limit[d]}, {8'd0, hpa_high});
    assign hit[d]        = dec_size_nonzero[d] && settings[d].legal && above_base != 2'b00 && below_limit == 2'b10;
    assign difference[d] = hpa_high - dec_base[d];
  end

  // Lowest index wins
  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      first_hit[d] = hit[d] && (hit & DECODERS'((1 << d) - 1)) == '0;
    end
  end

  logic [DECODERS-1:0]       d_select;
  logic [DECODERS-1:0][23:0] d_difference;
  logic [27:6]               d_offset_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (advance) begin
      d_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      d_select     <= first_hit;
      d_difference <= difference;
      d_offset_low <= in_hpa[27:6];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage W1: field select, dividend and first half of the residue prefix
  // ---------------------------------------------------------------------------
  logic [23:0] offset_high;
  layout_t     chosen;
  logic [3:0]  chosen_position;
  logic [14:0] chosen_dpa_base;
  logic [3:0]  block_shift;
  logic [16:0] range_room;

  always_comb begin
    offset_high     = '0;
    chosen          = '0;
    chosen_position = '0;
    chosen_dpa_base = '0;
    for (int d = 0; d < DECODERS; d++) begin
      if (d_select[d]) begin
        offset_high     = offset_high | d_difference[d];
        chosen          = chosen | settings[d];
        chosen_position = chosen_position | dec_position[d];
        chosen_dpa_base = chosen_dpa_base | dec_dpa_base[d];
      end
    end
  end

  // The dividend is the offset with every bit below the interleave field
  // cleared, so the quotient bits from that field upwards are (q >> k) / 3.
  logic [51:6]           offset;
  logic [15:8]           dividend_low;
  logic [51:8]           dividend;
  residue_t [DIGITS-1:0] sum1;
  residue_t [DIGITS-1:0] sum2;
  residue_t [DIGITS-1:0] sum4;
  residue_t [DIGITS-1:0] sum8;

  assign offset       = {offset_high, d_offset_low};
  assign dividend_low = offset[15:8] & chosen.divide_keep;
  assign dividend     = {offset[51:16], dividend_low};

  // Kogge-Stone sums of base-4 digits towards the top, since 4 is 1 modulo 3
  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      sum1[j] = digit_residue(dividend[8+2*j +: 2]);
    end
    for (int j = 0; j < DIGITS; j++) begin
      sum2[j] = (j + 1 < DIGITS) ? residue_add(sum1[j], sum1[j+1]) : sum1[j];
    end
    for (int j = 0; j < DIGITS; j++) begin
      sum4[j] = (j + 2 < DIGITS) ? residue_add(sum2[j], sum2[j+2]) : sum2[j];
    end
    for (int j = 0; j < DIGITS; j++) begin
      sum8[j] = (j + 4 < DIGITS) ? residue_add(sum4[j], sum4[j+4]) : sum4[j];
    end
  end

  // The index is below 1,024 when DPA[52:28] < 2^(s-18), that is when
  // OFFSET[51:28] < 2^(s-18) - DPA_BASE. The room is formed here from the
  // settings, so stage A compares without waiting for its DPA add.
  assign block_shift = (block_size >= 4'd13) ? 4'd15 : block_size + 4'd2;
  assign range_room  = (17'd1 << block_shift) - {2'b00, chosen_dpa_base};

  logic                   w1_hit;
  logic [51:6]            w1_offset;
  logic [15:8]            w1_dividend_low;
  residue_t [DIGITS-1:0]  w1_window;
  logic                   w1_three_way;
  logic [4:0]             w1_way_shift;
  logic [3:0]             w1_way_mask;
  logic [6:0]             w1_granularity;
  logic [5:0]             w1_offset_keep;
  logic [4:0]             w1_remainder_select;
  logic                   w1_remainder_negate;
  logic [3:0]             w1_position;
  logic [14:0]            w1_dpa_base;
  logic [16:0]            w1_range_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (advance) begin
      w1_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      w1_hit              <= |d_select;
      w1_offset           <= offset;
      w1_dividend_low     <= dividend_low;
      w1_window           <= sum8;
      w1_three_way        <= chosen.three_way;
      w1_way_shift        <= chosen.way_shift;
      w1_way_mask         <= chosen.way_mask;
      w1_granularity      <= chosen.granularity;
      w1_offset_keep      <= chosen.offset_keep;
      w1_remainder_select <= chosen.remainder_select;
      w1_remainder_negate <= chosen.remainder_negate;
      w1_position         <= chosen_position;
      w1_dpa_base         <= chosen_dpa_base;
      w1_range_room       <= range_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage W2: second half of the prefix, quotient, way and offset
  // ---------------------------------------------------------------------------
  logic [51:8]           w1_dividend;
  residue_t [DIGITS-1:0] sum16;
  residue_t [DIGITS:0]   suffix;
  logic [51:8]           quotient;

  assign w1_dividend = {w1_offset[51:16], w1_dividend_low};

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      sum16[j] = (j + 8 < DIGITS) ? residue_add(w1_window[j], w1_window[j+8]) : w1_window[j];
    end
    for (int j = 0; j < DIGITS; j++) begin
      suffix[j] = (j + 16 < DIGITS) ? residue_add(sum16[j], sum16[j+16]) : sum16[j];
    end
    suffix[DIGITS] = 3'b001;
    for (int j = 0; j < DIGITS; j++) begin
      quotient[8+2*j +: 2] = quotient_digit(suffix[j+1], w1_dividend[8+2*j +: 2]);
    end
  end

  // An odd shift ends inside a digit. The sum at the digit below is then
  // 2x modulo 3, and swapping residues 1 and 2 gives x.
  residue_t   remainder;
  logic [1:0] remainder_value;

  always_comb begin
    remainder = '0;
    for (int j = 0; j < 5; j++) begin
      if (w1_remainder_select[j]) begin
        remainder = remainder | suffix[j];
      end
    end
  end

  assign remainder_value = w1_remainder_negate ? {remainder[1], remainder[2]} : {remainder[2], remainder[1]};

  // Way
  logic [3:0] way_field;
  logic [3:0] way_upper;
  logic [3:0] way;
  logic       decode_ok;

  always_comb begin
    way_field = '0;
    way_upper = '0;
    for (int g = 0; g < 7; g++) begin
      if (w1_granularity[g]) begin
        way_field = way_field | w1_offset[8+g +: 4];
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (w1_way_shift[k]) begin
        way_upper = way_upper | ({2'b00, remainder_value} << k);
      end
    end
  end

  assign way       = (way_field & w1_way_mask) | (w1_three_way ? way_upper : 4'd0);
  assign decode_ok = w1_hit && way == w1_position;

  // Offset with the way bits removed
  logic [51:8] source;
  logic [51:8] shifted;
  logic [51:6] dpa_offset;

  assign source = w1_three_way ? quotient : w1_offset[51:8];

  always_comb begin
    shifted = '0;
    for (int k = 0; k < 5; k++) begin
      if (w1_way_shift[k]) begin
        shifted = shifted | (source >> k);
      end
    end
    dpa_offset = {shifted[51:14], shifted[13:8], w1_offset[7:6]};
    for (int i = 0; i < 6; i++) begin
      if (w1_offset_keep[i]) begin
        dpa_offset[8+i] = w1_offset[8+i];
      end
    end
  end

  logic        w2_decode_ok;
  logic [51:6] w2_dpa_offset;
  logic [14:0] w2_dpa_base;
  logic [16:0] w2_range_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else if (advance) begin
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && w1_valid) begin
      w2_decode_ok  <= decode_ok;
      w2_dpa_offset <= dpa_offset;
      w2_dpa_base   <= w1_dpa_base;
      w2_range_room <= w1_range_room;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage A: DPA, block index, channel port and address
  // ---------------------------------------------------------------------------
  // Only DPA[52:28] takes the add, because this path ends at the SRAM
  // address pins.
  logic [52:28] dpa_high;
  logic [52:0]  dpa;

  assign dpa_high = {1'b0, w2_dpa_offset[51:28]} + {10'd0, w2_dpa_base};
  assign dpa      = {dpa_high, w2_dpa_offset[27:6], 6'd0};

  logic [13:0] block_select;
  logic [7:0]  gran_select;
  logic [9:0]  index;
  logic        range_ok;
  logic [2:0]  port;
  logic [39:6] channel_address;

  always_comb begin
    for (int s = 0; s < 14; s++) begin
      block_select[s] = (block_size >= 4'd13) ? (s == 13) : (block_size == 4'(s));
    end
    for (int g = 0; g < 8; g++) begin
      gran_select[g] = chan_gran == 3'(g);
    end
  end

  always_comb begin
    index           = '0;
    range_ok        = 1'b0;
    port            = '0;
    channel_address = '0;
    for (int s = 0; s < 14; s++) begin
      if (block_select[s]) begin
        index = index | dpa[20+s +: 10];
      end
    end
    range_ok = !w2_range_room[16] && w2_dpa_offset[51:44] == 8'd0
               && magnitude({15'd0, w2_range_room}, {16'd0, w2_dpa_offset[43:28]}) == 2'b10;
    for (int g = 0; g < 8; g++) begin
      if (gran_select[g]) begin
        port = port | dpa[6+g +: 3];
        for (int i = 6; i < 40; i++) begin
          channel_address[i] = channel_address[i] | ((i < 6 + g) ? dpa[i] : dpa[i+3]);
        end
      end
    end
  end

  assign read_request = w2_valid && w2_decode_ok && range_ok;
  assign read_bank    = index[1:0];
  assign read_row     = index[9:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= advance && w2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && w2_valid) begin
      a_decode_ok       <= w2_decode_ok;
      a_range_ok        <= range_ok;
      a_port            <= port;
      a_channel_address <= channel_address;
    end
  end

endmodule
