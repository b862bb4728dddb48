// =============================================================================
// hdec_ref_model.sv : untimed reference model of the decoder
// =============================================================================

package hdec_ref_model;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES    = 4;
  localparam int PORTS    = 8;
  localparam int DECODERS = 8;
  localparam int REGIONS  = 24;
  localparam int BLOCKS   = 1024;
  localparam int EXTENTS  = 256;

  // ---------------------------------------------------------------------------
  // Completion status, in the order the checks apply
  // ---------------------------------------------------------------------------
  localparam logic [2:0] STATUS_DECODE     = 3'd1;
  localparam logic [2:0] STATUS_RANGE      = 3'd2;
  localparam logic [2:0] STATUS_ECC        = 3'd7;
  localparam logic [2:0] STATUS_INACTIVE   = 3'd3;
  localparam logic [2:0] STATUS_OWNER      = 3'd4;
  localparam logic [2:0] STATUS_PERMISSION = 3'd5;
  localparam logic [2:0] STATUS_REGION     = 3'd6;

  // ---------------------------------------------------------------------------
  // Extent commands and results
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_ADD     = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_QUERY   = 2'd3;

  localparam logic [2:0] RESULT_OK        = 3'd0;
  localparam logic [2:0] RESULT_OVERLAP   = 3'd1;
  localparam logic [2:0] RESULT_FULL      = 3'd2;
  localparam logic [2:0] RESULT_BAD_ID    = 3'd3;
  localparam logic [2:0] RESULT_BAD_RANGE = 3'd4;

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDR_ID           = 16'h000;
  localparam logic [15:0] ADDR_STATUS       = 16'h004;
  localparam logic [15:0] ADDR_CTRL         = 16'h008;
  localparam logic [15:0] ADDR_CORE_STATUS  = 16'h00C;
  localparam logic [15:0] ADDR_BIST_FAIL    = 16'h010;
  localparam logic [15:0] ADDR_IRQ_STATUS   = 16'h014;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h018;
  localparam logic [15:0] ADDR_CHAN_CREDITS = 16'h01C;
  localparam logic [15:0] ADDR_CHAN_GRAN    = 16'h020;
  localparam logic [15:0] ADDR_BLOCK_SIZE   = 16'h024;
  localparam logic [15:0] ADDR_ECC_INJECT   = 16'h028;
  localparam logic [15:0] ADDR_ECC_COUNT    = 16'h02C;
  localparam logic [15:0] ADDR_CMD          = 16'h030;
  localparam logic [15:0] ADDR_CMD_STATUS   = 16'h034;
  localparam logic [15:0] ADDR_EXT_START    = 16'h038;
  localparam logic [15:0] ADDR_EXT_COUNT    = 16'h03C;
  localparam logic [15:0] ADDR_EXT_OWNER    = 16'h040;
  localparam logic [15:0] ADDR_EXT_WRITE    = 16'h044;
  localparam logic [15:0] ADDR_EXT_ATTR     = 16'h048;
  localparam logic [15:0] ADDR_EXT_TAG0     = 16'h050;
  localparam logic [15:0] ADDR_EXT_TAG1     = 16'h054;
  localparam logic [15:0] ADDR_EXT_TAG2     = 16'h058;
  localparam logic [15:0] ADDR_EXT_TAG3     = 16'h05C;
  localparam logic [15:0] ADDR_QUERY_DESC0  = 16'h060;
  localparam logic [15:0] ADDR_QUERY_DESC1  = 16'h064;
  localparam logic [15:0] ADDR_QUERY_DESC2  = 16'h068;
  localparam logic [15:0] ADDR_QUERY_TAG0   = 16'h070;

  localparam logic [31:0] ID_VALUE = 32'h4844_4543;

  localparam logic [31:0] CTRL_BIST_START = 32'h1;
  localparam logic [31:0] CTRL_COMMIT     = 32'h2;

  localparam int CORE_CLEARING    = 0;
  localparam int CORE_BIST_BUSY   = 1;
  localparam int CORE_BIST_DONE   = 2;
  localparam int CORE_COMMIT_BUSY = 3;

  localparam int IRQ_CMD_DONE          = 0;
  localparam int IRQ_BIST_DONE         = 1;
  localparam int IRQ_COMMIT_DONE       = 2;
  localparam int IRQ_ECC_CORRECTED     = 3;
  localparam int IRQ_ECC_UNCORRECTABLE = 4;

  function automatic logic [15:0] addr_dec_base(int d);
    return 16'h100 + 16'(32 * d);
  endfunction

  function automatic logic [15:0] addr_dec_size(int d);
    return 16'h104 + 16'(32 * d);
  endfunction

  function automatic logic [15:0] addr_dec_ctrl(int d);
    return 16'h108 + 16'(32 * d);
  endfunction

  function automatic logic [15:0] addr_dec_dpa_base(int d);
    return 16'h10C + 16'(32 * d);
  endfunction

  function automatic logic [15:0] addr_region_ctrl(int r);
    return 16'h200 + 16'(16 * r);
  endfunction

  function automatic logic [15:0] addr_region_host_mask(int r);
    return 16'h204 + 16'(16 * r);
  endfunction

  function automatic logic [15:0] addr_region_tags(int r);
    return 16'h208 + 16'(16 * r);
  endfunction

  function automatic logic [15:0] addr_region_tag_base(int r);
    return 16'h20C + 16'(16 * r);
  endfunction

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [23:0] base;
    logic [23:0] size;
    logic [3:0]  iw;
    logic [2:0]  ig;
    logic [3:0]  position;
    logic [14:0] dpa_base;
  } decoder_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] host_mask;
    logic [11:0] tag_low;
    logic [11:0] tag_high;
    logic [11:0] tag_base;
  } region_t;

  typedef struct packed {
    logic [51:0] hpa;
    logic [11:0] tag;
    logic [2:0]  opcode;
    logic [3:0]  host_id;
    logic        poison;
  } request_t;

  // A completion uses status, tag, host_id and lane. A transfer uses port,
  // dpa (channel address bits 39:6), tag (remapped), opcode, host_id,
  // poison and lane. The ECC flags are the events that the read counts.
  typedef struct packed {
    logic        completion;
    logic [2:0]  status;
    logic [2:0]  port;
    logic [33:0] dpa;
    logic [11:0] tag;
    logic [2:0]  opcode;
    logic [3:0]  host_id;
    logic        poison;
    logic [1:0]  lane;
    logic        corrected;
    logic        uncorrectable;
  } outcome_t;

  typedef struct packed {
    logic [2:0]  status;
    logic [2:0]  decoder;
    logic [4:0]  way;
    logic [52:0] dpa;
    logic [9:0]  index;
    logic [2:0]  port;
    logic [52:0] channel_address;
  } decode_t;

  typedef struct packed {
    logic         allocated;
    logic [9:0]   start;
    logic [10:0]  count;
    logic [15:0]  owner;
    logic [15:0]  write;
    logic         poison;
    logic [4:0]   remap;
    logic [127:0] tag;
  } extent_t;

  typedef struct packed {
    logic [5:0] bit_a;
    logic [5:0] bit_b;
    logic       enable_a;
    logic       enable_b;
  } inject_t;

  // ---------------------------------------------------------------------------
  // Outcome comparison
  // ---------------------------------------------------------------------------
  function automatic bit same_outcome(outcome_t expected, outcome_t seen);
    if (expected.completion != seen.completion) return 0;
    if (expected.lane != seen.lane) return 0;
    if (expected.tag != seen.tag) return 0;
    if (expected.host_id != seen.host_id) return 0;
    if (expected.completion) return expected.status == seen.status;
    return expected.port == seen.port && expected.dpa == seen.dpa && expected.opcode == seen.opcode
        && expected.poison == seen.poison;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    if (outcome.completion) begin
      return $sformatf("completion lane %0d tag %03h host %0d status %0d", outcome.lane, outcome.tag,
                       outcome.host_id, outcome.status);
    end
    return $sformatf("port %0d dpa %09h tag %03h opcode %0d host %0d poison %0d lane %0d", outcome.port,
                     outcome.dpa, outcome.tag, outcome.opcode, outcome.host_id, outcome.poison, outcome.lane);
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("hpa %013h tag %03h opcode %0d host %0d poison %0d", request.hpa, request.tag,
                     request.opcode, request.host_id, request.poison);
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED (64,56)
  // ---------------------------------------------------------------------------
  function automatic logic [55:0][7:0] make_columns();
    logic [55:0][7:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int value = 7; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[found] = 8'(value);
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [55:0][7:0] COLUMN = make_columns();

  function automatic logic [7:0][55:0] make_check_masks();
    logic [7:0][55:0] masks;
    masks = '0;
    for (int i = 0; i < 56; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (COLUMN[i][j]) masks[j][i] = 1'b1;
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][55:0] CHECK_MASK = make_check_masks();

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) check[j] = ^(data & CHECK_MASK[j]);
    return check;
  endfunction

  function automatic logic [63:0] ecc_encode(logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  // Kind 0 clean, 1 corrected, 2 uncorrectable
  function automatic logic [57:0] ecc_decode(logic [63:0] word);
    logic [7:0]  syndrome;
    logic [55:0] data;
    syndrome = check_bits(word[55:0]) ^ word[63:56];
    data = word[55:0];
    if (syndrome == 8'h00) return {2'd0, data};
    if ($countones(syndrome) == 1) return {2'd1, data};
    for (int i = 0; i < 56; i++) begin
      if (syndrome == COLUMN[i]) begin
        data[i] = ~data[i];
        return {2'd1, data};
      end
    end
    return {2'd2, data};
  endfunction

  // ---------------------------------------------------------------------------
  // Interleave
  // ---------------------------------------------------------------------------
  function automatic int ways_of(logic [3:0] iw);
    case (iw)
      4'd0:    return 1;
      4'd1:    return 2;
      4'd2:    return 4;
      4'd3:    return 8;
      4'd4:    return 16;
      4'd8:    return 3;
      4'd9:    return 6;
      4'd10:   return 12;
      default: return 0;
    endcase
  endfunction

  function automatic bit decoder_legal(decoder_t decoder);
    return decoder.size != 0 && ways_of(decoder.iw) != 0 && decoder.ig <= 3'd6;
  endfunction

  function automatic bit decoder_hit(decoder_t decoder, logic [51:0] hpa);
    logic [24:0] top;
    logic [24:0] base;
    logic [24:0] limit;
    top = {1'b0, hpa[51:28]};
    base = {1'b0, decoder.base};
    limit = base + {1'b0, decoder.size};
    return decoder_legal(decoder) && top >= base && top < limit;
  endfunction

  // Way and DPA of an address that hits the decoder
  function automatic void interleave(decoder_t decoder, logic [51:0] hpa, output int way,
                                     output logic [52:0] dpa);
    longint unsigned offset;
    longint unsigned quotient;
    longint unsigned low;
    longint unsigned device_quotient;
    int shift;
    int k;
    offset = longint'(hpa) - (longint'(decoder.base) << 28);
    shift = 8 + int'(decoder.ig);
    quotient = offset >> shift;
    low = offset & ((64'd1 << shift) - 1);
    if (decoder.iw <= 4'd4) begin
      k = int'(decoder.iw);
      way = int'(quotient & ((64'd1 << k) - 1));
      device_quotient = quotient >> k;
    end else begin
      k = int'(decoder.iw) - 8;
      way = (1 << k) * int'((quotient >> k) % 3) + int'(quotient & ((64'd1 << k) - 1));
      device_quotient = (quotient >> k) / 3;
    end
    dpa = 53'(((device_quotient << shift) | low) + (longint'(decoder.dpa_base) << 28));
  endfunction

  // Host address that a decoder maps onto a DPA of its own range
  function automatic logic [51:0] hpa_of_dpa(decoder_t decoder, logic [52:0] dpa);
    longint unsigned relative;
    longint unsigned device_quotient;
    longint unsigned quotient;
    longint unsigned low;
    int shift;
    int k;
    int position;
    relative = longint'(dpa) - (longint'(decoder.dpa_base) << 28);
    shift = 8 + int'(decoder.ig);
    device_quotient = relative >> shift;
    low = relative & ((64'd1 << shift) - 1);
    position = int'(decoder.position);
    if (decoder.iw <= 4'd4) begin
      k = int'(decoder.iw);
      quotient = (device_quotient << k) | longint'(position);
    end else begin
      k = int'(decoder.iw) - 8;
      quotient = ((device_quotient * 3 + longint'(position >> k)) << k) | longint'(position & ((1 << k) - 1));
    end
    return 52'((longint'(decoder.base) << 28) + ((quotient << shift) | low));
  endfunction

  function automatic logic [2:0] port_of(logic [52:0] dpa, logic [2:0] chan_gran);
    int g;
    g = 6 + int'(chan_gran);
    return 3'(dpa >> g);
  endfunction

  function automatic logic [52:0] channel_address_of(logic [52:0] dpa, logic [2:0] chan_gran);
    int g;
    logic [52:0] low_mask;
    g = 6 + int'(chan_gran);
    low_mask = (53'd1 << g) - 1;
    return ((dpa >> (g + 3)) << g) | (dpa & low_mask);
  endfunction

  // DPA of a channel transfer, from its port and channel address
  function automatic logic [52:0] dpa_of_transfer(logic [2:0] port, logic [33:0] channel_dpa,
                                                  logic [2:0] chan_gran);
    int g;
    logic [52:0] address;
    logic [52:0] low_mask;
    g = 6 + int'(chan_gran);
    address = {13'd0, channel_dpa, 6'd0};
    low_mask = (53'd1 << g) - 1;
    return ((address >> g) << (g + 3)) | (53'(port) << g) | (address & low_mask);
  endfunction

  function automatic int block_shift(logic [3:0] block_size);
    return 20 + ((block_size > 4'd13) ? 13 : int'(block_size));
  endfunction

  // ---------------------------------------------------------------------------
  // Table entry
  // ---------------------------------------------------------------------------
  function automatic logic [55:0] entry_data(logic [7:0] id, extent_t extent);
    logic [55:0] data;
    data = '0;
    data[7:0] = id;
    data[23:8] = extent.owner;
    data[39:24] = extent.write;
    data[40] = extent.poison;
    data[45:41] = extent.remap;
    data[46] = 1'b1;
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // State that a request sees, and the extent list
  // ---------------------------------------------------------------------------
  class hdec_ref_state;
    decoder_t    decoder [DECODERS];
    region_t     region  [REGIONS];
    logic [2:0]  chan_gran;
    logic [3:0]  block_size;
    logic [63:0] entry   [BLOCKS];
    bit          active  [EXTENTS];
    extent_t     extent  [EXTENTS];

    function new();
      reset_config();
      clear_tables();
    endfunction

    function void reset_config();
      foreach (decoder[d]) decoder[d] = '0;
      foreach (region[r]) region[r] = '0;
      chan_gran = '0;
      block_size = '0;
    endfunction

    // Clear after reset and after BIST
    function void clear_tables();
      foreach (entry[b]) entry[b] = ecc_encode('0);
      foreach (active[e]) active[e] = 1'b0;
      foreach (extent[e]) extent[e] = '0;
    endfunction

    function hdec_ref_state copy();
      hdec_ref_state other;
      other = new();
      other.decoder = decoder;
      other.region = region;
      other.chan_gran = chan_gran;
      other.block_size = block_size;
      other.entry = entry;
      other.active = active;
      other.extent = extent;
      return other;
    endfunction

    function void copy_config(hdec_ref_state source);
      decoder = source.decoder;
      region = source.region;
      chan_gran = source.chan_gran;
      block_size = source.block_size;
    endfunction

    // -------------------------------------------------------------------------
    // Decode
    // -------------------------------------------------------------------------
    function decode_t decode(logic [51:0] hpa);
      decode_t result;
      int way;
      logic [52:0] dpa;
      logic [52:0] index;
      logic [51:0] line;
      int hit;
      result = '0;
      line = {hpa[51:6], 6'd0};
      hit = -1;
      for (int d = 0; d < DECODERS; d++) begin
        if (hit < 0 && decoder_hit(decoder[d], line)) hit = d;
      end
      if (hit < 0) begin
        result.status = STATUS_DECODE;
        return result;
      end
      result.decoder = 3'(hit);
      interleave(decoder[hit], line, way, dpa);
      result.way = 5'(way);
      if (way != int'(decoder[hit].position)) begin
        result.status = STATUS_DECODE;
        return result;
      end
      result.dpa = dpa;
      index = dpa >> block_shift(block_size);
      if (index >= 53'(BLOCKS)) begin
        result.status = STATUS_RANGE;
        return result;
      end
      result.index = index[9:0];
      result.port = port_of(dpa, chan_gran);
      result.channel_address = channel_address_of(dpa, chan_gran);
      return result;
    endfunction

    // Lowest matching region, or -1
    function int region_match(request_t request);
      for (int r = 0; r < REGIONS; r++) begin
        if (region[r].valid && region[r].host_mask[request.host_id]
            && request.tag >= region[r].tag_low && request.tag <= region[r].tag_high) return r;
      end
      return -1;
    endfunction

    // -------------------------------------------------------------------------
    // Checks in their status order
    // -------------------------------------------------------------------------
    function outcome_t check(request_t request, int lane);
      outcome_t out;
      decode_t where;
      logic [57:0] read;
      logic [55:0] data;
      int matched;
      out = '0;
      out.completion = 1'b1;
      out.lane = 2'(lane);
      out.tag = request.tag;
      out.host_id = request.host_id;
      out.opcode = request.opcode;

      where = decode(request.hpa);
      if (where.status != 3'd0) begin
        out.status = where.status;
        return out;
      end

      read = ecc_decode(entry[where.index]);
      data = read[55:0];
      if (read[57:56] == 2'd2) begin
        out.uncorrectable = 1'b1;
        out.status = STATUS_ECC;
        return out;
      end
      out.corrected = read[57:56] == 2'd1;

      if (!data[46] || !active[data[7:0]]) begin
        out.status = STATUS_INACTIVE;
        return out;
      end
      if (!data[8 + int'(request.host_id)]) begin
        out.status = STATUS_OWNER;
        return out;
      end
      if (request.opcode[0] && !data[24 + int'(request.host_id)]) begin
        out.status = STATUS_PERMISSION;
        return out;
      end
      matched = region_match(request);
      if (matched < 0 || 5'(matched) != data[45:41]) begin
        out.status = STATUS_REGION;
        return out;
      end

      out.completion = 1'b0;
      out.status = 3'd0;
      out.port = where.port;
      out.dpa = where.channel_address[39:6];
      out.tag = region[matched].tag_base + request.tag - region[matched].tag_low;
      out.poison = request.poison | data[40];
      return out;
    endfunction

    // -------------------------------------------------------------------------
    // Extent commands
    // -------------------------------------------------------------------------
    function bit overlaps(logic [9:0] start, logic [10:0] count);
      int first;
      int last;
      first = int'(start);
      last = first + int'(count) - 1;
      foreach (extent[e]) begin
        if (extent[e].allocated) begin
          if (first <= int'(extent[e].start) + int'(extent[e].count) - 1 && int'(extent[e].start) <= last)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Result of an ADD without performing it, and the ID it takes
    function logic [2:0] add_result(extent_t request, output logic [7:0] id);
      id = '0;
      if (request.count == 0 || int'(request.start) + int'(request.count) > BLOCKS) return RESULT_BAD_RANGE;
      if (overlaps(request.start, request.count)) return RESULT_OVERLAP;
      for (int e = EXTENTS - 1; e >= 0; e--) begin
        if (!extent[e].allocated) id = 8'(e);
      end
      if (extent[id].allocated) return RESULT_FULL;
      return RESULT_OK;
    endfunction

    // Entries of the new extent, written but not yet active
    function void add_write(logic [7:0] id, extent_t request, inject_t inject);
      logic [63:0] word;
      extent[id] = request;
      extent[id].allocated = 1'b1;
      word = ecc_encode(entry_data(id, request));
      if (inject.enable_a) word[inject.bit_a] = ~word[inject.bit_a];
      if (inject.enable_b) word[inject.bit_b] = ~word[inject.bit_b];
      for (int b = int'(request.start); b < int'(request.start) + int'(request.count); b++) entry[b] = word;
    endfunction

    function void add_activate(logic [7:0] id);
      active[id] = 1'b1;
    endfunction

    function void release_deactivate(logic [7:0] id);
      active[id] = 1'b0;
    endfunction

    function void release_scrub(logic [7:0] id);
      for (int b = int'(extent[id].start); b < int'(extent[id].start) + int'(extent[id].count); b++)
        entry[b] = ecc_encode('0);
      extent[id] = '0;
    endfunction
  endclass

endpackage
