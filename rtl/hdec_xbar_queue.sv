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

  // Pointers and valid bits
  // They change only on a push or a pop and share that enable, so that the
  // four flops get one clock gate and stay unclocked while the queue is idle.
  // A push into a full queue in the cycle of its pop writes the slot being
  // read out, so the set takes priority over the clear.
  logic [1:0] written;
  logic [1:0] read;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign written[i] = push && (write_pointer == 1'(i));
    assign read[i]    = pop && (read_pointer == 1'(i));

    always_ff @(posedge clk) begin
      if (written[i]) begin
        slot[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || push || pop) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        slot_valid    <= 2'b00;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer  <= read_pointer ^ pop;
        slot_valid    <= written | (slot_valid & ~read);
      end
    end
  end

  // Head
  assign not_empty = |slot_valid;
  assign head      = slot[read_pointer];

endmodule
