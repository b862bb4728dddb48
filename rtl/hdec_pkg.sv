// =============================================================================
// hdec_pkg.sv : shared sizes, codes and SEC-DED functions
// =============================================================================

package hdec_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int REMAP_REGIONS = 24;
  localparam int DECODERS      = 8;
  localparam int LANES         = 4;
  localparam int PORTS         = 8;
  localparam int EXTENTS       = 256;
  localparam int BLOCKS        = 1024;

  // ---------------------------------------------------------------------------
  // Completion status
  // ---------------------------------------------------------------------------
  localparam logic [2:0] STATUS_DECODE     = 3'd1;
  localparam logic [2:0] STATUS_RANGE      = 3'd2;
  localparam logic [2:0] STATUS_INACTIVE   = 3'd3;
  localparam logic [2:0] STATUS_OWNER      = 3'd4;
  localparam logic [2:0] STATUS_PERMISSION = 3'd5;
  localparam logic [2:0] STATUS_REGION     = 3'd6;
  localparam logic [2:0] STATUS_ECC        = 3'd7;

  // ---------------------------------------------------------------------------
  // Table entry fields
  // ---------------------------------------------------------------------------
  localparam int ENTRY_ID_LSB     = 0;
  localparam int ENTRY_OWNER_LSB  = 8;
  localparam int ENTRY_WRITE_LSB  = 24;
  localparam int ENTRY_POISON     = 40;
  localparam int ENTRY_REMAP_LSB  = 41;
  localparam int ENTRY_VALID      = 46;

  // ---------------------------------------------------------------------------
  // SEC-DED (64,56)
  // ---------------------------------------------------------------------------
  // Data bit i is covered by the check bits set in the i-th 8-bit value of
  // weight three, counted upwards from 8'h07. There are exactly 56 of them,
  // so every data column is odd and distinct, and every double error gives a
  // syndrome of even weight.
  function automatic int ecc_weight(input int value);
    int weight;
    weight = 0;
    for (int position = 0; position < 8; position++) begin
      weight += (value >> position) & 1;
    end
    return weight;
  endfunction

  // Data bits covered by one check bit
  function automatic logic [55:0] ecc_mask(input int check_bit);
    logic [55:0] mask;
    int found;
    mask = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if (ecc_weight(value) == 3) begin
        mask[found] = ((value >> check_bit) & 1) != 0;
        found++;
      end
    end
    return mask;
  endfunction

  localparam logic [55:0] ECC_MASK_0 = ecc_mask(0);
  localparam logic [55:0] ECC_MASK_1 = ecc_mask(1);
  localparam logic [55:0] ECC_MASK_2 = ecc_mask(2);
  localparam logic [55:0] ECC_MASK_3 = ecc_mask(3);
  localparam logic [55:0] ECC_MASK_4 = ecc_mask(4);
  localparam logic [55:0] ECC_MASK_5 = ecc_mask(5);
  localparam logic [55:0] ECC_MASK_6 = ecc_mask(6);
  localparam logic [55:0] ECC_MASK_7 = ecc_mask(7);

  // Check bits that cover one data bit
  function automatic logic [7:0] ecc_column(input int index);
    return {ECC_MASK_7[index], ECC_MASK_6[index], ECC_MASK_5[index], ECC_MASK_4[index],
            ECC_MASK_3[index], ECC_MASK_2[index], ECC_MASK_1[index], ECC_MASK_0[index]};
  endfunction

  function automatic logic [7:0] ecc_check(input logic [55:0] data);
    return {^(data & ECC_MASK_7), ^(data & ECC_MASK_6), ^(data & ECC_MASK_5), ^(data & ECC_MASK_4),
            ^(data & ECC_MASK_3), ^(data & ECC_MASK_2), ^(data & ECC_MASK_1), ^(data & ECC_MASK_0)};
  endfunction

  function automatic logic [63:0] ecc_encode(input logic [55:0] data);
    return {ecc_check(data), data};
  endfunction

  function automatic logic [7:0] ecc_syndrome(input logic [63:0] word);
    return ecc_check(word[55:0]) ^ word[63:56];
  endfunction

endpackage
