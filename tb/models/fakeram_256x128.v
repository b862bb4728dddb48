// =============================================================================
// fakeram_256x128.v : master list macro model with one armed fault
// =============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS               = 128;
  parameter WORD_DEPTH         = 256;
  parameter ADDR_WIDTH         = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // ---------------------------------------------------------------------------
  // Armed fault
  // ---------------------------------------------------------------------------
  string path;
  int    seen_generation;
  int    kind;
  int    word;
  int    bit_index;
  bit    value;
  int    aggressor;

  initial begin
    path            = $sformatf("%m");
    seen_generation = -1;
    kind            = 0;
  end

  function automatic [BITS-1:0] as_read(input [ADDR_WIDTH-1:0] address, input [BITS-1:0] stored);
    as_read = stored;
    if (kind == hdec_memory_fault::KIND_STUCK && int'(address) == word) as_read[bit_index] = value;
  endfunction

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  // Writes replace the word, where the kit's model ORs them in. The output is
  // unknown after a cycle without ce_in, as on the kit's model.
  integer j;

  always @(posedge clk) begin
    int found;

    // Own fault, taken up at the first edge after the bench changes the list
    if (seen_generation != hdec_memory_fault::generation) begin
      seen_generation = hdec_memory_fault::generation;
      found = hdec_memory_fault::find(path);
      hdec_memory_fault::take(path, found);
      kind = 0;
      if (found >= 0) begin
        kind      = hdec_memory_fault::faults[found].kind;
        word      = hdec_memory_fault::faults[found].word;
        bit_index = hdec_memory_fault::faults[found].bit_index;
        value     = hdec_memory_fault::faults[found].value;
        aggressor = hdec_memory_fault::faults[found].aggressor;
      end
    end

    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1) begin
          mem[j] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        if (kind == hdec_memory_fault::KIND_COUPLING && int'(addr_in) == aggressor
            && mem[addr_in][bit_index] && !wd_in[bit_index]) begin
          mem[word][bit_index] <= 1'b1;
        end
      end
      rd_out <= as_read(addr_in, mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
