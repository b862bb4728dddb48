// =============================================================================
// hdec_lane_table.sv : block table banks, read registers and SEC-DED
// =============================================================================

module hdec_lane_table
  import hdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Read as the request enters R
  input  logic             read_enable,
  input  logic             read_accept,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_row,

  // Entry write
  input  logic             write_enable,
  input  logic             write_all,
  input  logic [9:0]       write_index,
  input  logic [63:0]      write_data,

  // Memory BIST
  input  logic             bist_enable,
  input  logic             bist_select,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic [63:0]      bist_data,
  output logic [3:0][63:0] bank_data,

  // Stage E register
  output logic [46:0]      e_entry,
  output logic             e_uncorrectable,
  output logic             ecc_corrected,
  output logic             ecc_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // A request held at A by a stall reads its entry again in every cycle,
  // which keeps the stall off the select pins. Only the read of the cycle in
  // which it enters R is captured.
  logic [3:0][63:0] bank_read;
  logic [7:0]       address;

  assign address = write_enable ? write_index[9:2] : read_row;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic select;

    assign select = write_enable ? (write_all || write_index[1:0] == 2'(b))
                                 : (read_enable && read_bank == 2'(b));

    hdec_sram_256x64 u_sram (
      .clk        (clk),
      .ce         (select),
      .we         (write_enable),
      .addr       (address),
      .wdata      (write_data),
      .rdata      (bank_read[b]),
      .bist_en    (bist_enable),
      .bist_ce    (bist_select),
      .bist_we    (bist_write),
      .bist_addr  (bist_address),
      .bist_wdata (bist_data)
    );
  end

  // ---------------------------------------------------------------------------
  // Stage R: read data registered at the macro pins
  // ---------------------------------------------------------------------------
  logic [3:0] request_read;
  logic       bist_read;
  logic [3:0] r_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read <= '0;
      bist_read    <= 1'b0;
      r_select     <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        request_read[b] <= read_enable && read_accept && !write_enable && read_bank == 2'(b);
      end
      bist_read <= bist_enable && bist_select && !bist_write;
      r_select  <= request_read;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_capture
    always_ff @(posedge clk) begin
      if (request_read[b] || bist_read) begin
        bank_data[b] <= bank_read[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage E: syndrome and correction
  // ---------------------------------------------------------------------------
  // The one-hot select leaves the word at zero when nothing was read, so a
  // request without a read sees a clean syndrome.
  logic [63:0] word;
  logic [7:0]  syndrome;
  logic [55:0] flip;
  logic        check_bit_error;
  logic        uncorrectable;
  logic        corrected;
  logic        read_done;

  always_comb begin
    word = '0;
    for (int b = 0; b < 4; b++) begin
      if (r_select[b]) begin
        word = word | bank_data[b];
      end
    end
  end

  assign syndrome = ecc_syndrome(word);

  always_comb begin
    for (int i = 0; i < 56; i++) begin
      flip[i] = syndrome == ecc_column(i);
    end
  end

  assign check_bit_error = syndrome != 8'd0 && (syndrome & (syndrome - 8'd1)) == 8'd0;
  assign uncorrectable   = syndrome != 8'd0 && !check_bit_error && flip == '0;
  assign corrected       = syndrome != 8'd0 && !uncorrectable;
  assign read_done       = |r_select;

  logic [46:0] fixed;

  assign fixed = word[46:0] ^ flip[46:0];

  always_ff @(posedge clk) begin
    if (read_done) begin
      e_entry         <= fixed;
      e_uncorrectable <= uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= read_done && corrected;
      ecc_uncorrectable <= read_done && uncorrectable;
    end
  end

endmodule
