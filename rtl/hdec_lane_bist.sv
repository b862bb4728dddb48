// =============================================================================
// hdec_lane_bist.sv : March C- over the four table banks
// =============================================================================

module hdec_lane_bist (
  input  logic             clk,
  input  logic             rst_n,

  // Control and result
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [3:0]       fail,

  // Bank access through the wrappers
  output logic             memory_enable,
  output logic             memory_select,
  output logic             memory_write,
  output logic [7:0]       memory_address,
  output logic [63:0]      memory_data,
  input  logic [3:0][63:0] bank_data
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // 0: up (w0)  1: up (r0, w1)  2: up (r1, w0)  3: down (r0, w1)
  // 4: down (r1, w0)  5: up (r0)
  logic       issuing;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;

  logic       single_operation;
  logic       descending;
  logic       write_operation;
  logic       write_value;
  logic       read_value;
  logic       last_phase;
  logic       last_address;
  logic       compare_pending;
  logic       compare_now;
  logic       expected_pending;
  logic       expected_now;

  assign single_operation = element == 3'd0 || element == 3'd5;
  assign descending       = element == 3'd3 || element == 3'd4;
  assign write_operation  = element == 3'd0 || phase;
  assign write_value      = element == 3'd1 || element == 3'd3;
  assign read_value       = element == 3'd2 || element == 3'd4;
  assign last_phase       = single_operation || phase;
  assign last_address     = descending ? address == 8'd0 : address == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (start && !busy) begin
      busy    <= 1'b1;
      issuing <= 1'b1;
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (issuing) begin
      if (!last_phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          issuing <= 1'b0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end else if (busy && !compare_pending && !compare_now) begin
      busy <= 1'b0;
    end
  end

  assign memory_enable  = busy;
  assign memory_select  = issuing;
  assign memory_write   = write_operation;
  assign memory_address = address;
  assign memory_data    = {64{write_value}};

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------
  // A read issued in one cycle is captured by the table two edges later, so
  // the expected value follows it through two registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_now     <= 1'b0;
    end else begin
      compare_pending <= issuing && !write_operation;
      compare_now     <= compare_pending;
    end
  end

  always_ff @(posedge clk) begin
    expected_pending <= read_value;
    expected_now     <= expected_pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else if (compare_now) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_data[b] != {64{expected_now}}) begin
          fail[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && !issuing && !compare_pending && !compare_now;
    end
  end

endmodule
