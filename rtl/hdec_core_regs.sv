// =============================================================================
// hdec_core_regs.sv : core register file, commands and lane broadcast
// =============================================================================

module hdec_core_regs
  import hdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register access from the bridge
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:2] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error,
  output logic        core_ready,
  output logic        irq,

  // Lane broadcast
  output logic        lane_hold,
  output logic        lane_epoch,
  output logic        cfg_valid,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        tw_valid,
  output logic        tw_all,
  output logic [9:0]  tw_index,
  output logic [63:0] tw_data,
  output logic        act_valid,
  output logic [7:0]  act_id,
  output logic        act_set,
  output logic        act_clear_all,
  output logic        bist_start,

  // Lane status
  input  logic [3:0]  lane_idle,
  input  logic [3:0]  lane_bist_busy,
  input  logic [3:0]  lane_bist_done,
  input  logic [15:0] lane_bist_fail,
  input  logic [3:0]  lane_ecc_corrected,
  input  logic [3:0]  lane_ecc_uncorrectable,

  // Crossbar
  output logic [5:0]  credit_init,
  output logic        credit_load,
  input  logic [1:0]  epoch_drained,

  // Test
  input  logic        test_mode
);

endmodule
