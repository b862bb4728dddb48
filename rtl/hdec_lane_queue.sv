// =============================================================================
// hdec_lane_queue.sv : lane output and completion queue
// =============================================================================

module hdec_lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       push,
  input  logic                       pop,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [WIDTH-1:0]           head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // Storage
  // The stall at A keeps the entry at the write pointer free whenever a
  // request reaches C, so the data goes in before the push that decides
  // whether the entry counts.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_pointer == POINTER_BITS'(i)) begin
        entry[i] <= write_data;
      end
    end
  end

  assign head = entry[read_pointer];

endmodule
