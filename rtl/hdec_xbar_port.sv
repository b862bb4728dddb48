// =============================================================================
// hdec_xbar_port.sv : round-robin arbiter, credits and channel port register
// =============================================================================

module hdec_xbar_port
  import hdec_pkg::*;
#(
  parameter int WIDTH = 55
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Queue heads of this port, one per lane
  input  logic [LANES-1:0]            request,
  input  logic [LANES-1:0][WIDTH-1:0] head,
  output logic [LANES-1:0]            grant,
  output logic [LANES-1:0]            credit_return,

  // Channel port
  output logic                        port_valid,
  output logic [WIDTH-1:0]            port_data,
  output logic [1:0]                  port_lane,
  input  logic                        port_credit,

  // Credit setting
  input  logic [5:0]                  credit_init,
  input  logic                        credit_load
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic       credit_returned;
  logic [5:0] credit_count;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= port_credit;
    end
  end

  // A send and a returned credit in one cycle leave the count as it is.
  always_ff @(posedge clk) begin
    if (!rst_n || credit_load) begin
      credit_count <= credit_init;
    end else if (send != credit_returned) begin
      credit_count <= send ? credit_count - 6'd1 : credit_count + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------
  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic       found;

  // The search starts at the lane after the last one served.
  always_comb begin
    grant_lane = last_lane;
    found      = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      logic [1:0] candidate;
      candidate = last_lane + 2'(step);
      if (!found && request[candidate]) begin
        grant_lane = candidate;
        found      = 1'b1;
      end
    end
  end

  assign send = found && (credit_count != 6'd0);

  always_comb begin
    grant = '0;
    grant[grant_lane] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd0;
    end else if (send) begin
      last_lane <= grant_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register and credit return to the lanes
  // ---------------------------------------------------------------------------
  // A grant is set only with a send, so the valid and the credit return need
  // a clock only in a cycle that sends or follows a send.
  always_ff @(posedge clk) begin
    if (!rst_n || send || port_valid) begin
      if (!rst_n) begin
        port_valid    <= 1'b0;
        credit_return <= '0;
      end else begin
        port_valid    <= send;
        credit_return <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_data <= '0;
      port_lane <= 2'd0;
    end else if (send) begin
      port_data <= head[grant_lane];
      port_lane <= grant_lane;
    end
  end

endmodule
