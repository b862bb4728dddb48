// =============================================================================
// hdec_lane.sv : lane partition, decode to crossbar output
// =============================================================================

module hdec_lane
  import hdec_pkg::*;
(
  // Clock and synchronized reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Host request
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [51:0] req_hpa,
  input  logic [11:0] req_tag,
  input  logic [2:0]  req_opcode,
  input  logic [3:0]  req_host_id,
  input  logic        req_poison,

  // Completion of rejected requests
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [11:0] cpl_tag,
  output logic [3:0]  cpl_host_id,
  output logic [2:0]  cpl_status,

  // Crossbar output
  output logic        xbar_valid,
  output logic [2:0]  xbar_port,
  output logic [39:6] xbar_dpa,
  output logic [11:0] xbar_tag,
  output logic [2:0]  xbar_opcode,
  output logic [3:0]  xbar_host_id,
  output logic        xbar_poison,
  output logic        xbar_epoch,
  input  logic [7:0]  xbar_credit,

  // Requests passing the checks
  output logic        pass_valid,
  output logic        pass_epoch,

  // Hold and drain
  input  logic        hold,
  output logic        idle,
  input  logic        epoch,

  // Configuration write
  input  logic        cfg_valid,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  // Table write
  input  logic        tw_valid,
  input  logic        tw_all,
  input  logic [9:0]  tw_index,
  input  logic [63:0] tw_data,

  // Extent-active vector
  input  logic        act_valid,
  input  logic [7:0]  act_id,
  input  logic        act_set,
  input  logic        act_clear_all,

  // ECC events
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,

  // Memory BIST
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [3:0]  bist_fail,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
