// =============================================================================
// hdec_lane_check.sv : request checks, queues and lane outputs
// =============================================================================

module hdec_lane_check
  import hdec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Stage E register
  input  logic               e_valid,
  input  logic               e_decode_ok,
  input  logic               e_range_ok,
  input  logic               e_uncorrectable,
  input  logic [46:0]        e_entry,
  input  logic [11:0]        e_tag,
  input  logic [2:0]         e_opcode,
  input  logic [3:0]         e_host_id,
  input  logic               e_poison,
  input  logic               e_region_found,
  input  logic [4:0]         e_region,
  input  logic [11:0]        e_channel_tag,
  input  logic [2:0]         e_port,
  input  logic [39:6]        e_channel_address,

  // Check state
  input  logic [EXTENTS-1:0] active,
  input  logic               epoch,

  // Queue fill
  output logic [3:0]         send_count,
  output logic [3:0]         completion_count,

  // Requests passing the checks
  output logic               pass_valid,
  output logic               pass_epoch,

  // Crossbar
  input  logic [PORTS-1:0]   credit_available,
  output logic               send,
  output logic [2:0]         send_port,
  output logic               xbar_valid,
  output logic [2:0]         xbar_port,
  output logic [39:6]        xbar_dpa,
  output logic [11:0]        xbar_tag,
  output logic [2:0]         xbar_opcode,
  output logic [3:0]         xbar_host_id,
  output logic               xbar_poison,
  output logic               xbar_epoch,

  // Completion
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic [11:0]        cpl_tag,
  output logic [3:0]         cpl_host_id,
  output logic [2:0]         cpl_status
);

  // ---------------------------------------------------------------------------
  // Stage C: checks in their order of priority
  // ---------------------------------------------------------------------------
  logic [7:0]  extent_id;
  logic [15:0] owner_mask;
  logic [15:0] write_mask;
  logic        entry_poison;
  logic [4:0]  remap_index;
  logic        entry_valid;

  assign extent_id    = e_entry[ENTRY_ID_LSB +: 8];
  assign owner_mask   = e_entry[ENTRY_OWNER_LSB +: 16];
  assign write_mask   = e_entry[ENTRY_WRITE_LSB +: 16];
  assign entry_poison = e_entry[ENTRY_POISON];
  assign remap_index  = e_entry[ENTRY_REMAP_LSB +: 5];
  assign entry_valid  = e_entry[ENTRY_VALID];

  logic [2:0] status;

  always_comb begin
    if (!e_decode_ok) begin
      status = STATUS_DECODE;
    end else if (!e_range_ok) begin
      status = STATUS_RANGE;
    end else if (e_uncorrectable) begin
      status = STATUS_ECC;
    end else if (!entry_valid || !active[extent_id]) begin
      status = STATUS_INACTIVE;
    end else if (!owner_mask[e_host_id]) begin
      status = STATUS_OWNER;
    end else if (e_opcode[0] && !write_mask[e_host_id]) begin
      status = STATUS_PERMISSION;
    end else if (!e_region_found || e_region != remap_index) begin
      status = STATUS_REGION;
    end else begin
      status = 3'd0;
    end
  end

  logic passed;
  logic rejected;

  assign passed   = e_valid && status == 3'd0;
  assign rejected = e_valid && status != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= passed;
    end
  end

  always_ff @(posedge clk) begin
    if (passed) begin
      pass_epoch <= epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue and crossbar register
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  port;
    logic [39:6] dpa;
    logic [11:0] tag;
    logic [2:0]  opcode;
    logic [3:0]  host_id;
    logic        poison;
    logic        epoch;
  } send_t;

  send_t send_entry;
  send_t send_head;
  logic  send_write;

  // Queue entries are written before the check result is known, which keeps
  // the checks off the entry enables. Requests that already failed decode,
  // range or ECC skip the send queue.
  assign send_write = e_valid && e_decode_ok && e_range_ok && !e_uncorrectable;

  assign send_entry.port    = e_port;
  assign send_entry.dpa     = e_channel_address;
  assign send_entry.tag     = e_channel_tag;
  assign send_entry.opcode  = e_opcode;
  assign send_entry.host_id = e_host_id;
  assign send_entry.poison  = e_poison || entry_poison;
  assign send_entry.epoch   = epoch;

  hdec_lane_queue #(
    .WIDTH ($bits(send_t)),
    .DEPTH (8)
  ) u_send_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (send_write),
    .write_data (send_entry),
    .push       (passed),
    .pop        (send),
    .count      (send_count),
    .head       (send_head)
  );

  assign send      = send_count != 4'd0 && credit_available[send_head.port];
  assign send_port = send_head.port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= 1'b0;
    end else begin
      xbar_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      xbar_port    <= send_head.port;
      xbar_dpa     <= send_head.dpa;
      xbar_tag     <= send_head.tag;
      xbar_opcode  <= send_head.opcode;
      xbar_host_id <= send_head.host_id;
      xbar_poison  <= send_head.poison;
      xbar_epoch   <= send_head.epoch;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion queue and register
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] tag;
    logic [3:0]  host_id;
    logic [2:0]  status;
  } completion_t;

  completion_t completion_entry;
  completion_t completion_head;
  logic        completion_load;

  assign completion_entry.tag     = e_tag;
  assign completion_entry.host_id = e_host_id;
  assign completion_entry.status  = status;

  hdec_lane_queue #(
    .WIDTH ($bits(completion_t)),
    .DEPTH (8)
  ) u_completion_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (e_valid),
    .write_data (completion_entry),
    .push       (rejected),
    .pop        (completion_load),
    .count      (completion_count),
    .head       (completion_head)
  );

  assign completion_load = completion_count != 4'd0 && (!cpl_valid || cpl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (completion_load) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_load) begin
      cpl_tag     <= completion_head.tag;
      cpl_host_id <= completion_head.host_id;
      cpl_status  <= completion_head.status;
    end
  end

endmodule
