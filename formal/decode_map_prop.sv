// =============================================================================
// decode_map_prop.sv : one decoder maps lines one to one
// =============================================================================

module decode_map_prop
  import hdec_pkg::*;
#(
  parameter int WAYS        = 0,
  parameter int GRANULARITY = 0,
  parameter int CHECK       = 0,
  parameter int LEVEL       = 2
)
(
  input logic clk
);

  // ---------------------------------------------------------------------------
  // Free configuration, shared by both copies, and two line addresses
  // ---------------------------------------------------------------------------
  logic [DECODERS-1:0][23:0] dec_base;
  logic [DECODERS-1:0][24:0] dec_limit;
  logic [DECODERS-1:0]       dec_size_nonzero;
  logic [DECODERS-1:0][3:0]  dec_ways;
  logic [DECODERS-1:0][2:0]  dec_granularity;
  logic [DECODERS-1:0][3:0]  dec_position;
  logic [DECODERS-1:0][14:0] dec_dpa_base;
  logic [2:0]                chan_gran;
  logic [3:0]                block_size;
  logic [51:6]               first_hpa;
  logic [51:6]               second_hpa;

  // These registers have no initial value and hold themselves, so the solver
  // picks them once at step 0. read_slang does not take anyconst.
  always_ff @(posedge clk) begin
    dec_base         <= dec_base;
    dec_limit        <= dec_limit;
    dec_size_nonzero <= dec_size_nonzero;
    dec_ways         <= dec_ways;
    dec_granularity  <= dec_granularity;
    dec_position     <= dec_position;
    dec_dpa_base     <= dec_dpa_base;
    chan_gran        <= chan_gran;
    block_size       <= block_size;
    first_hpa        <= first_hpa;
    second_hpa       <= second_hpa;
  end

  // Checks. The pair check assumes the lemmas that the others prove, each of
  // which assumes at most the one before it: tree levels 2, 4 and 8 in W1,
  // the registered window, levels 16 and 32 in W2, divide, align, then line.
  // The bare pair check has no such help and runs on faulty copies only,
  // where a counterexample comes quickly.
  localparam int CHECK_PAIR       = 0;
  localparam int CHECK_INTERLEAVE = 1;
  localparam int CHECK_LINE       = 2;
  localparam int CHECK_BARE_PAIR  = 3;
  localparam int CHECK_OFFSET     = 4;
  localparam int CHECK_DIVIDE     = 5;
  localparam int CHECK_TREE       = 6;
  localparam int CHECK_WINDOW     = 7;
  localparam int CHECK_ALIGN      = 8;

  localparam bit ANY_SETTING = CHECK == CHECK_INTERLEAVE || CHECK == CHECK_OFFSET
                            || CHECK == CHECK_TREE || CHECK == CHECK_WINDOW;

  // ---------------------------------------------------------------------------
  // Reset in the first cycle, then a request on every edge
  // ---------------------------------------------------------------------------
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  logic        first_valid;
  logic        first_decode_ok;
  logic        first_range_ok;
  logic [2:0]  first_port;
  logic [39:6] first_address;
  logic        second_valid;
  logic        second_decode_ok;
  logic        second_range_ok;
  logic [2:0]  second_port;
  logic [39:6] second_address;

  hdec_lane_decode first (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (1'b1),
    .in_valid          (1'b1),
    .in_hpa            (first_hpa),
    .dec_base          (dec_base),
    .dec_limit         (dec_limit),
    .dec_size_nonzero  (dec_size_nonzero),
    .dec_ways          (dec_ways),
    .dec_granularity   (dec_granularity),
    .dec_position      (dec_position),
    .dec_dpa_base      (dec_dpa_base),
    .chan_gran         (chan_gran),
    .block_size        (block_size),
    .d_valid           (),
    .w1_valid          (),
    .w2_valid          (),
    .read_request      (),
    .read_bank         (),
    .read_row          (),
    .a_valid           (first_valid),
    .a_decode_ok       (first_decode_ok),
    .a_range_ok        (first_range_ok),
    .a_port            (first_port),
    .a_channel_address (first_address)
  );

  hdec_lane_decode second (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (1'b1),
    .in_valid          (1'b1),
    .in_hpa            (second_hpa),
    .dec_base          (dec_base),
    .dec_limit         (dec_limit),
    .dec_size_nonzero  (dec_size_nonzero),
    .dec_ways          (dec_ways),
    .dec_granularity   (dec_granularity),
    .dec_position      (dec_position),
    .dec_dpa_base      (dec_dpa_base),
    .chan_gran         (chan_gran),
    .block_size        (block_size),
    .d_valid           (),
    .w1_valid          (),
    .w2_valid          (),
    .read_request      (),
    .read_bank         (),
    .read_row          (),
    .a_valid           (second_valid),
    .a_decode_ok       (second_decode_ok),
    .a_range_ok        (second_range_ok),
    .a_port            (second_port),
    .a_channel_address (second_address)
  );

  // ---------------------------------------------------------------------------
  // One decoder under proof, at a free index, with the others disabled
  // ---------------------------------------------------------------------------
  logic [2:0] selected;

  always_ff @(posedge clk) begin
    selected <= selected;
  end

  // ---------------------------------------------------------------------------
  // Inverses by the interface rules
  // ---------------------------------------------------------------------------
  localparam int SHIFT = 8 + GRANULARITY;
  localparam int K     = (WAYS >= 8) ? WAYS - 8 : WAYS;
  localparam bit THREE = WAYS >= 8;

  // DPA from port and channel address, ca = {dpa[52:g+3], dpa[g-1:0]}
  function automatic logic [52:0] rebuild_dpa(input logic [2:0] port, input logic [39:6] address);
    logic [52:0] channel;
    logic [52:0] below;
    logic [52:0] dpa;
    channel = {13'd0, address, 6'd0};
    dpa     = '0;
    for (int value = 0; value < 8; value++) begin
      if (chan_gran == 3'(value)) begin
        below = channel & ((53'd1 << (6 + value)) - 53'd1);
        dpa   = ((channel >> (6 + value)) << (9 + value)) | (53'(port) << (6 + value)) | below;
      end
    end
    return dpa;
  endfunction

  // Quotient times three plus remainder, shared by the divide and line checks
  function automatic logic [52:0] triple(input logic [52:0] quotient, input logic [52:0] remainder);
    return quotient * 53'd3 + remainder;
  endfunction

  // Line address from the DPA offset, ((dq << (8+IG)) | low), with the way
  // taken from POSITION
  function automatic logic [51:6] rebuild_line(input logic [52:0] dpa_offset);
    logic [52:0] low;
    logic [52:0] dq;
    logic [52:0] q;
    logic [52:0] offset;
    logic [52:0] hpa;
    logic [3:0]  position;
    low      = dpa_offset & ((53'd1 << SHIFT) - 53'd1);
    dq       = dpa_offset >> SHIFT;
    position = dec_position[selected];
    if (THREE) begin
      q = (triple(dq, 53'(position >> K)) << K) | 53'(position & 4'((1 << K) - 1));
    end else begin
      q = (dq << K) | 53'(position & 4'((1 << K) - 1));
    end
    offset = (q << SHIFT) | low;
    hpa    = offset + (53'(dec_base[selected]) << 28);
    return hpa[51:6];
  endfunction

  // ---------------------------------------------------------------------------
  // Divide by three
  // ---------------------------------------------------------------------------
  // The decode sums base-4 digits modulo three in a prefix tree. Each level
  // L must slide: sum[j] = d[j] + sum[j+1] - d[j+L]. That follows from the
  // level below with a few residues, whereas the tree checked whole against
  // the digits is a parity-like problem that z3 does not close.
  localparam int DIGITS = 22;

  typedef logic [DIGITS-1:0][2:0] residues_t;

  function automatic logic [2:0] residue_of(input logic [1:0] digit);
    return {digit == 2'd2, digit == 2'd1, digit == 2'd0 || digit == 2'd3};
  endfunction

  function automatic logic [2:0] residue_plus(input logic [2:0] a, input logic [2:0] b);
    return {(a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]),
            (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]),
            (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1])};
  endfunction

  function automatic logic [2:0] residue_minus(input logic [2:0] a, input logic [2:0] b);
    return residue_plus(a, {b[1], b[2], b[0]});
  endfunction

  function automatic logic slides(input residues_t sums, input logic [51:8] dividend, input int level);
    logic       result;
    logic [2:0] above;
    logic [2:0] leaving;
    result = 1'b1;
    for (int j = 0; j < DIGITS; j++) begin
      above   = (j + 1 < DIGITS) ? sums[j+1] : 3'b001;
      leaving = (j + level < DIGITS) ? residue_of(dividend[8+2*(j+level) +: 2]) : 3'b001;
      if (sums[j] != residue_minus(residue_plus(residue_of(dividend[8+2*j +: 2]), above), leaving)) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // In W2, three times the quotient taken from the DPA offset plus the
  // remainder given by POSITION is the offset above the way field. This is
  // the very expression that the line check rebuilds, so the two share it.
  localparam int M = GRANULARITY + K;

  logic [52:0] first_w2_offset;
  logic        quotient_divides;
  logic        divides;

  // The same in the decode's own terms: 3 * (quotient >> m) + remainder is
  // the dividend >> m, with m = IG + k
  assign quotient_divides = triple(53'(first.quotient >> M), 53'(first.remainder_value))
                            == 53'(first.w1_dividend >> M);

  assign first_w2_offset = {1'b0, first.dpa_offset, 6'd0};
  assign divides = triple(first_w2_offset >> SHIFT, 53'(dec_position[selected] >> K))
                   == 53'(first.w1_offset >> (SHIFT + K - 6));

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------
  // Each copy's DPA in stage A and its DPA offset in W2, read inside the decode
  logic        first_a_ready;
  logic        second_a_ready;
  logic        first_w2_ready;
  logic        second_w2_ready;
  logic        first_w1_ready;
  logic        first_w1_hit;
  logic        first_d_ready;
  logic [52:0] first_offset;
  logic [52:0] second_offset;

  assign first_a_ready   = started && first.w2_valid && first.w2_decode_ok && first.range_ok;
  assign second_a_ready  = started && second.w2_valid && second.w2_decode_ok && second.range_ok;
  assign first_w2_ready  = started && first.w2_valid && first.w2_decode_ok;
  assign second_w2_ready = started && second.w2_valid && second.w2_decode_ok;
  assign first_w1_ready  = started && first.w1_valid;
  assign first_w1_hit    = first_w1_ready && first.w1_hit;
  assign first_d_ready   = started && first.d_valid;
  assign first_offset    = {1'b0, first.w2_dpa_offset, 6'd0};
  assign second_offset   = {1'b0, second.w2_dpa_offset, 6'd0};

  logic [52:0] dpa_base;

  assign dpa_base = 53'(dec_dpa_base[selected]) << 28;

  logic first_done;
  logic second_done;

  assign first_done  = started && first_valid && first_decode_ok && first_range_ok;
  assign second_done = started && second_valid && second_decode_ok && second_range_ok;

  always_comb begin
    assume (dec_size_nonzero == DECODERS'(1) << selected);
    assume (first_hpa != second_hpa);
    if (!ANY_SETTING) begin
      assume (dec_ways[selected] == 4'(WAYS));
      assume (dec_granularity[selected] == 3'(GRANULARITY));
    end

    case (CHECK)
      CHECK_INTERLEAVE: begin
        if (first_a_ready) begin
          assert (rebuild_dpa(first.port, first.channel_address) == first.dpa);
        end
      end
      CHECK_OFFSET: begin
        if (first_w2_ready) begin
          assert (first.dpa - dpa_base == first_offset);
        end
      end
      CHECK_TREE: begin
        if (LEVEL <= 8 && first_d_ready) begin
          case (LEVEL)
            2: assert (slides(first.sum2, first.dividend, 2));
            4: begin
              assume (slides(first.sum2, first.dividend, 2));
              assert (slides(first.sum4, first.dividend, 4));
            end
            default: begin
              assume (slides(first.sum4, first.dividend, 4));
              assert (slides(first.sum8, first.dividend, 8));
            end
          endcase
        end
        if (LEVEL > 8 && first_w1_ready) begin
          if (LEVEL == 16) begin
            assume (slides(first.w1_window, first.w1_dividend, 8));
            assert (slides(first.sum16, first.w1_dividend, 16));
          end else begin
            assume (slides(first.sum16, first.w1_dividend, 16));
            assert (slides(first.suffix[DIGITS-1:0], first.w1_dividend, 32));
          end
        end
      end
      CHECK_WINDOW: begin
        if (first_d_ready) begin
          assume (slides(first.sum8, first.dividend, 8));
        end
        if (first_w1_ready) begin
          assert (slides(first.w1_window, first.w1_dividend, 8));
        end
      end
      CHECK_DIVIDE: begin
        if (first_w1_ready) begin
          assume (slides(first.suffix[DIGITS-1:0], first.w1_dividend, 32));
        end
        if (first_w1_hit) begin
          assert (quotient_divides);
        end
      end
      CHECK_ALIGN: begin
        if (first_w1_hit) begin
          assume (quotient_divides);
        end
        if (first_w1_hit && first.decode_ok) begin
          assert (divides);
        end
      end
      CHECK_LINE: begin
        if (first_w1_hit && first.decode_ok) begin
          if (THREE) begin
            assume (divides);
          end
          assert (rebuild_line(first_w2_offset) == first_hpa);
        end
      end
      CHECK_BARE_PAIR: begin
        if (first_done && second_done) begin
          assert ({first_port, first_address} != {second_port, second_address});
        end
      end
      default: begin
        if (first_a_ready) begin
          assume (rebuild_dpa(first.port, first.channel_address) == first.dpa);
        end
        if (second_a_ready) begin
          assume (rebuild_dpa(second.port, second.channel_address) == second.dpa);
        end
        if (first_w2_ready) begin
          assume (first.dpa - dpa_base == first_offset);
        end
        if (second_w2_ready) begin
          assume (second.dpa - dpa_base == second_offset);
        end
        if (first_w1_hit && first.decode_ok) begin
          assume (rebuild_line({1'b0, first.dpa_offset, 6'd0}) == first_hpa);
        end
        if (started && second.w1_valid && second.w1_hit && second.decode_ok) begin
          assume (rebuild_line({1'b0, second.dpa_offset, 6'd0}) == second_hpa);
        end
        if (first_done && second_done) begin
          assert ({first_port, first_address} != {second_port, second_address});
        end
      end
    endcase
  end

  // The pair must be reachable, or the assertions above prove nothing
  always_comb begin
    cover (first_done && second_done);
  end

endmodule
