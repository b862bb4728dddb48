// =============================================================================
// hdec_pkg.sv : shared sizes, codes and SEC-DED functions
// =============================================================================

package hdec_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int REMAP_REGIONS = 16;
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
  function automatic logic [55:0][7:0] ecc_columns();
    logic [55:0][7:0] columns;
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        columns[found] = value[7:0];
        found++;
      end
    end
    return columns;
  endfunction

  localparam logic [55:0][7:0] ECC_COLUMN = ecc_columns();

  function automatic logic [7:0] ecc_check(input logic [55:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 56; i++) begin
      if (data[i]) check ^= ECC_COLUMN[i];
    end
    return check;
  endfunction

  function automatic logic [63:0] ecc_encode(input logic [55:0] data);
    return {ecc_check(data), data};
  endfunction

  function automatic logic [7:0] ecc_syndrome(input logic [63:0] word);
    return ecc_check(word[55:0]) ^ word[63:56];
  endfunction

endpackage
