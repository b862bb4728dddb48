// =============================================================================
// hdec_top_bist.sv : March C- over the master extent list
// =============================================================================

module hdec_top_bist (
  input  logic         clk,
  input  logic         rst_n,

  // Control
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [1:0]   fail,

  // Access to both memories at once
  output logic         mem_en,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_pattern,

  // Read data as registered by the extent engine
  input  logic [127:0] descriptor_data,
  input  logic [127:0] tag_data
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0),
  // 5 up (r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] element;
  logic       step;
  logic [7:0] count;
  logic       running;

  logic       element_reads;
  logic       element_writes;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       operation_write;
  logic       address_done;

  assign element_reads   = element != 3'd0;
  assign element_writes  = element != LAST_ELEMENT;
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign operation_write = element_writes && (!element_reads || step);
  assign address_done    = !(element_reads && element_writes) || step;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      step    <= 1'b0;
      count   <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      step    <= 1'b0;
      count   <= 8'd0;
    end else if (running) begin
      if (element_reads && element_writes) begin
        step <= !step;
      end
      if (address_done) begin
        count <= count + 8'd1;
        if (count == 8'hFF) begin
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory operation register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else if (running || mem_ce) begin
      mem_ce <= running;
      mem_we <= running && operation_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_addr    <= 8'd0;
      mem_pattern <= 1'b0;
    end else if (running) begin
      mem_addr    <= descending ? ~count : count;
      mem_pattern <= operation_write ? write_value : read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------
  // The engine registers the macro output one cycle after the read, so the
  // expected value is compared two cycles after the operation register.
  logic compare_issue;
  logic compare_valid;
  logic expect_issue;
  logic expect_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_issue <= 1'b0;
      compare_valid <= 1'b0;
    end else if (mem_ce || compare_issue || compare_valid) begin
      compare_issue <= mem_ce && !mem_we;
      compare_valid <= compare_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_issue <= 1'b0;
      expect_value <= 1'b0;
    end else if (mem_ce || compare_issue) begin
      expect_issue <= mem_pattern;
      expect_value <= expect_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 2'b00;
    end else if (start) begin
      fail <= 2'b00;
    end else if (compare_valid) begin
      fail[0] <= fail[0] || (descriptor_data != {128{expect_value}});
      fail[1] <= fail[1] || (tag_data != {128{expect_value}});
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic finished;

  assign finished = busy && !running && !mem_ce && !compare_issue && !compare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      mem_en <= 1'b0;
    end else if (start) begin
      busy   <= 1'b1;
      mem_en <= 1'b1;
    end else if (finished) begin
      busy   <= 1'b0;
      mem_en <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (finished || done) begin
      done <= finished;
    end
  end

endmodule
