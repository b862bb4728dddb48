// =============================================================================
// hdec_reg_bridge.sv : register access bridge from fabric_clk to core_clk
// =============================================================================

module hdec_reg_bridge (
  // Fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic        resp_error,
  output logic [31:0] resp_rdata,
  output logic        link_ready,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:2] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,
  input  logic        core_ready
);

  // ===========================================================================
  // Paired reset
  // ===========================================================================
  // Both halves stay in reset while either reset is asserted, so an access
  // caught by a reset is dropped on both sides and never replayed.
  logic core_rst_fabric_n;
  logic fabric_rst_core_n;
  logic fabric_half_rst_n;
  logic core_half_rst_n;

  hdec_sync u_core_rst_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_rst_fabric_n)
  );

  hdec_sync u_fabric_rst_sync (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_core_n)
  );

  assign fabric_half_rst_n = fabric_rst_n && core_rst_fabric_n;
  assign core_half_rst_n   = core_rst_n && fabric_rst_core_n;
  assign link_ready        = fabric_half_rst_n;

  // ===========================================================================
  // Fabric half
  // ===========================================================================
  // Request and acknowledge return to zero after every access (four-phase
  // handshake). A reset drives both to zero as well, so it can never pass
  // for an answer. A toggle acknowledge cleared by a core reset would look
  // like the answer to a request that expects 0.
  logic        request;
  logic        queued;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic        start;
  logic        raise;
  logic        finish;
  logic        abort;
  logic        held_write;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic        held_error;
  logic [31:0] held_rdata;
  logic        resp_abort;
  logic        resp_core_error;

  hdec_sync u_ack_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  // A new request waits in queued until the previous acknowledge has fallen.
  assign start  = fabric_half_rst_n && req_valid && !queued && !request;
  assign raise  = fabric_half_rst_n && queued && !acknowledge_fabric;
  assign finish = fabric_half_rst_n && request && acknowledge_fabric;
  assign abort  = !fabric_half_rst_n && (queued || request || req_valid);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_half_rst_n) begin
      queued <= 1'b0;
    end else if (start || raise) begin
      queued <= start;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_half_rst_n) begin
      request <= 1'b0;
    end else if (raise || finish) begin
      request <= raise;
    end
  end

  // Held request
  // No reset, so the core half never samples a changing value, even when a
  // reset arrives while the request crosses.
  always_ff @(posedge fabric_clk) begin
    if (start) begin
      held_write <= req_write;
      held_addr  <= req_addr;
      held_wdata <= req_wdata;
    end
  end

  // Response
  always_ff @(posedge fabric_clk) begin
    resp_valid <= finish || abort;
    resp_abort <= abort;
  end

  always_ff @(posedge fabric_clk) begin
    if (finish) begin
      resp_core_error <= held_error;
      resp_rdata      <= held_rdata;
    end
  end

  assign resp_error = resp_abort || resp_core_error;

  // ===========================================================================
  // Core half
  // ===========================================================================
  logic request_core;
  logic serving;
  logic new_request;
  logic refuse;
  logic answer;

  hdec_sync u_req_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  assign new_request = core_half_rst_n && request_core && !acknowledge && !serving;
  assign refuse      = new_request && !core_ready;
  assign answer      = core_half_rst_n && serving && acc_done;

  // Captured request
  always_ff @(posedge core_clk) begin
    if (new_request) begin
      acc_write <= held_write;
      acc_addr  <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  // Access to the core registers
  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= new_request && core_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      serving <= 1'b0;
    end else if (new_request || answer) begin
      serving <= new_request && core_ready;
    end
  end

  // Acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_half_rst_n) begin
      acknowledge <= 1'b0;
    end else if (answer || refuse) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Held answer
  // No reset, for the same reason as the held request.
  always_ff @(posedge core_clk) begin
    if (answer || refuse) begin
      held_error <= refuse || acc_error;
      held_rdata <= acc_rdata;
    end
  end

endmodule
