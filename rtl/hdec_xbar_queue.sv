// =============================================================================
// hdec_xbar_queue.sv : two-entry crossbar queue for one lane and port
// =============================================================================

module hdec_xbar_queue #(
  parameter int WIDTH = 55
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [1:0]       slot_valid;
  logic [WIDTH-1:0] slot [2];
  logic             write_pointer;
  logic             read_pointer;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (push) begin
      write_pointer <= ~write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
    end else if (pop) begin
      read_pointer <= ~read_pointer;
    end
  end

  // Slots
  // A push into a full queue in the cycle of its pop writes the slot being
  // read out, so the set takes priority over the clear.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic written;
    logic read;

    assign written = push && (write_pointer == 1'(i));
    assign read    = pop && (read_pointer == 1'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
      end else if (written || read) begin
        slot_valid[i] <= written;
      end
    end

    always_ff @(posedge clk) begin
      if (written) begin
        slot[i] <= push_data;
      end
    end
  end

  // Head
  assign not_empty = |slot_valid;
  assign head      = slot[read_pointer];

endmodule
