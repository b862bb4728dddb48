// =============================================================================
// quezon_hdec.sv : host-to-device address decoder, top level
// =============================================================================

module quezon_hdec
  import hdec_pkg::*;
(
  // Host 0
  input  logic        host0_req_valid,
  output logic        host0_req_ready,
  input  logic [51:0] host0_req_hpa,
  input  logic [11:0] host0_req_tag,
  input  logic [2:0]  host0_req_opcode,
  input  logic [3:0]  host0_req_host_id,
  input  logic        host0_req_poison,
  output logic        host0_cpl_valid,
  input  logic        host0_cpl_ready,
  output logic [11:0] host0_cpl_tag,
  output logic [3:0]  host0_cpl_host_id,
  output logic [2:0]  host0_cpl_status,
  // Host 1
  input  logic        host1_req_valid,
  output logic        host1_req_ready,
  input  logic [51:0] host1_req_hpa,
  input  logic [11:0] host1_req_tag,
  input  logic [2:0]  host1_req_opcode,
  input  logic [3:0]  host1_req_host_id,
  input  logic        host1_req_poison,
  output logic        host1_cpl_valid,
  input  logic        host1_cpl_ready,
  output logic [11:0] host1_cpl_tag,
  output logic [3:0]  host1_cpl_host_id,
  output logic [2:0]  host1_cpl_status,

  // Host 2
  input  logic        host2_req_valid,
  output logic        host2_req_ready,
  input  logic [51:0] host2_req_hpa,
  input  logic [11:0] host2_req_tag,
  input  logic [2:0]  host2_req_opcode,
  input  logic [3:0]  host2_req_host_id,
  input  logic        host2_req_poison,
  output logic        host2_cpl_valid,
  input  logic        host2_cpl_ready,
  output logic [11:0] host2_cpl_tag,
  output logic [3:0]  host2_cpl_host_id,
  output logic [2:0]  host2_cpl_status,

  // Host 3
  input  logic        host3_req_valid,
  output logic        host3_req_ready,
  input  logic [51:0] host3_req_hpa,
  input  logic [11:0] host3_req_tag,
  input  logic [2:0]  host3_req_opcode,
  input  logic [3:0]  host3_req_host_id,
  input  logic        host3_req_poison,
  output logic        host3_cpl_valid,
  input  logic        host3_cpl_ready,
  output logic [11:0] host3_cpl_tag,
  output logic [3:0]  host3_cpl_host_id,
  output logic [2:0]  host3_cpl_status,

  // Channel ports
  output logic        chan0_req_valid,
  output logic [39:6] chan0_req_dpa,
  output logic [11:0] chan0_req_tag,
  output logic [2:0]  chan0_req_opcode,
  output logic [3:0]  chan0_req_host_id,
  output logic        chan0_req_poison,
  output logic [1:0]  chan0_req_lane,
  input  logic        chan0_credit,

  output logic        chan1_req_valid,
  output logic [39:6] chan1_req_dpa,
  output logic [11:0] chan1_req_tag,
  output logic [2:0]  chan1_req_opcode,
  output logic [3:0]  chan1_req_host_id,
  output logic        chan1_req_poison,
  output logic [1:0]  chan1_req_lane,
  input  logic        chan1_credit,

  output logic        chan2_req_valid,
  output logic [39:6] chan2_req_dpa,
  output logic [11:0] chan2_req_tag,
  output logic [2:0]  chan2_req_opcode,
  output logic [3:0]  chan2_req_host_id,
  output logic        chan2_req_poison,
  output logic [1:0]  chan2_req_lane,
  input  logic        chan2_credit,

  output logic        chan3_req_valid,
  output logic [39:6] chan3_req_dpa,
  output logic [11:0] chan3_req_tag,
  output logic [2:0]  chan3_req_opcode,
  output logic [3:0]  chan3_req_host_id,
  output logic        chan3_req_poison,
  output logic [1:0]  chan3_req_lane,
  input  logic        chan3_credit,

  output logic        chan4_req_valid,
  output logic [39:6] chan4_req_dpa,
  output logic [11:0] chan4_req_tag,
  output logic [2:0]  chan4_req_opcode,
  output logic [3:0]  chan4_req_host_id,
  output logic        chan4_req_poison,
  output logic [1:0]  chan4_req_lane,
  input  logic        chan4_credit,

  output logic        chan5_req_valid,
  output logic [39:6] chan5_req_dpa,
  output logic [11:0] chan5_req_tag,
  output logic [2:0]  chan5_req_opcode,
  output logic [3:0]  chan5_req_host_id,
  output logic        chan5_req_poison,
  output logic [1:0]  chan5_req_lane,
  input  logic        chan5_credit,

  output logic        chan6_req_valid,
  output logic [39:6] chan6_req_dpa,
  output logic [11:0] chan6_req_tag,
  output logic [2:0]  chan6_req_opcode,
  output logic [3:0]  chan6_req_host_id,
  output logic        chan6_req_poison,
  output logic [1:0]  chan6_req_lane,
  input  logic        chan6_credit,

  output logic        chan7_req_valid,
  output logic [39:6] chan7_req_dpa,
  output logic [11:0] chan7_req_tag,
  output logic [2:0]  chan7_req_opcode,
  output logic [3:0]  chan7_req_host_id,
  output logic        chan7_req_poison,
  output logic [1:0]  chan7_req_lane,
  input  logic        chan7_credit,
  // AHB-Lite register slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Clocks and resets
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  hdec_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  hdec_sync u_fabric_rst_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_sync_n)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic [LANES-1:0]            lane_xbar_valid;
  logic [LANES-1:0][2:0]       lane_xbar_port;
  logic [LANES-1:0][39:6]      lane_xbar_dpa;
  logic [LANES-1:0][11:0]      lane_xbar_tag;
  logic [LANES-1:0][2:0]       lane_xbar_opcode;
  logic [LANES-1:0][3:0]       lane_xbar_host_id;
  logic [LANES-1:0]            lane_xbar_poison;
  logic [LANES-1:0]            lane_xbar_epoch;
  logic [LANES-1:0][PORTS-1:0] lane_xbar_credit;
  logic [LANES-1:0]            lane_pass_valid;
  logic [LANES-1:0]            lane_pass_epoch;
  logic [LANES-1:0]            lane_idle;
  logic [LANES-1:0]            lane_ecc_corrected;
  logic [LANES-1:0]            lane_ecc_uncorrectable;
  logic [LANES-1:0]            lane_bist_busy;
  logic [LANES-1:0]            lane_bist_done;
  logic [LANES-1:0][3:0]       lane_bist_fail;

  // Broadcast from the core registers, already registered there
  logic        lane_hold;
  logic        lane_epoch;
  logic        cfg_valid;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        tw_valid;
  logic        tw_all;
  logic [9:0]  tw_index;
  logic [63:0] tw_data;
  logic        act_valid;
  logic [7:0]  act_id;
  logic        act_set;
  logic        act_clear_all;
  logic        bist_start;

  hdec_lane u_lane0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),

    .req_valid         (host0_req_valid),
    .req_ready         (host0_req_ready),
    .req_hpa           (host0_req_hpa),
    .req_tag           (host0_req_tag),
    .req_opcode        (host0_req_opcode),
    .req_host_id       (host0_req_host_id),
    .req_poison        (host0_req_poison),

    .cpl_valid         (host0_cpl_valid),
    .cpl_ready         (host0_cpl_ready),
    .cpl_tag           (host0_cpl_tag),
    .cpl_host_id       (host0_cpl_host_id),
    .cpl_status        (host0_cpl_status),

    .xbar_valid        (lane_xbar_valid[0]),
    .xbar_port         (lane_xbar_port[0]),
    .xbar_dpa          (lane_xbar_dpa[0]),
    .xbar_tag          (lane_xbar_tag[0]),
    .xbar_opcode       (lane_xbar_opcode[0]),
    .xbar_host_id      (lane_xbar_host_id[0]),
    .xbar_poison       (lane_xbar_poison[0]),
    .xbar_epoch        (lane_xbar_epoch[0]),
    .xbar_credit       (lane_xbar_credit[0]),

    .pass_valid        (lane_pass_valid[0]),
    .pass_epoch        (lane_pass_epoch[0]),

    .hold              (lane_hold),
    .idle              (lane_idle[0]),
    .epoch             (lane_epoch),

    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),

    .tw_valid          (tw_valid),
    .tw_all            (tw_all),
    .tw_index          (tw_index),
    .tw_data           (tw_data),

    .act_valid         (act_valid),
    .act_id            (act_id),
    .act_set           (act_set),
    .act_clear_all     (act_clear_all),

    .ecc_corrected     (lane_ecc_corrected[0]),
    .ecc_uncorrectable (lane_ecc_uncorrectable[0]),

    .bist_start        (bist_start),
    .bist_busy         (lane_bist_busy[0]),
    .bist_done         (lane_bist_done[0]),
    .bist_fail         (lane_bist_fail[0]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  hdec_lane u_lane1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),

    .req_valid         (host1_req_valid),
    .req_ready         (host1_req_ready),
    .req_hpa           (host1_req_hpa),
    .req_tag           (host1_req_tag),
    .req_opcode        (host1_req_opcode),
    .req_host_id       (host1_req_host_id),
    .req_poison        (host1_req_poison),

    .cpl_valid         (host1_cpl_valid),
    .cpl_ready         (host1_cpl_ready),
    .cpl_tag           (host1_cpl_tag),
    .cpl_host_id       (host1_cpl_host_id),
    .cpl_status        (host1_cpl_status),

    .xbar_valid        (lane_xbar_valid[1]),
    .xbar_port         (lane_xbar_port[1]),
    .xbar_dpa          (lane_xbar_dpa[1]),
    .xbar_tag          (lane_xbar_tag[1]),
    .xbar_opcode       (lane_xbar_opcode[1]),
    .xbar_host_id      (lane_xbar_host_id[1]),
    .xbar_poison       (lane_xbar_poison[1]),
    .xbar_epoch        (lane_xbar_epoch[1]),
    .xbar_credit       (lane_xbar_credit[1]),

    .pass_valid        (lane_pass_valid[1]),
    .pass_epoch        (lane_pass_epoch[1]),

    .hold              (lane_hold),
    .idle              (lane_idle[1]),
    .epoch             (lane_epoch),

    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),

    .tw_valid          (tw_valid),
    .tw_all            (tw_all),
    .tw_index          (tw_index),
    .tw_data           (tw_data),

    .act_valid         (act_valid),
    .act_id            (act_id),
    .act_set           (act_set),
    .act_clear_all     (act_clear_all),

    .ecc_corrected     (lane_ecc_corrected[1]),
    .ecc_uncorrectable (lane_ecc_uncorrectable[1]),

    .bist_start        (bist_start),
    .bist_busy         (lane_bist_busy[1]),
    .bist_done         (lane_bist_done[1]),
    .bist_fail         (lane_bist_fail[1]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  hdec_lane u_lane2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),

    .req_valid         (host2_req_valid),
    .req_ready         (host2_req_ready),
    .req_hpa           (host2_req_hpa),
    .req_tag           (host2_req_tag),
    .req_opcode        (host2_req_opcode),
    .req_host_id       (host2_req_host_id),
    .req_poison        (host2_req_poison),

    .cpl_valid         (host2_cpl_valid),
    .cpl_ready         (host2_cpl_ready),
    .cpl_tag           (host2_cpl_tag),
    .cpl_host_id       (host2_cpl_host_id),
    .cpl_status        (host2_cpl_status),

    .xbar_valid        (lane_xbar_valid[2]),
    .xbar_port         (lane_xbar_port[2]),
    .xbar_dpa          (lane_xbar_dpa[2]),
    .xbar_tag          (lane_xbar_tag[2]),
    .xbar_opcode       (lane_xbar_opcode[2]),
    .xbar_host_id      (lane_xbar_host_id[2]),
    .xbar_poison       (lane_xbar_poison[2]),
    .xbar_epoch        (lane_xbar_epoch[2]),
    .xbar_credit       (lane_xbar_credit[2]),

    .pass_valid        (lane_pass_valid[2]),
    .pass_epoch        (lane_pass_epoch[2]),

    .hold              (lane_hold),
    .idle              (lane_idle[2]),
    .epoch             (lane_epoch),

    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),

    .tw_valid          (tw_valid),
    .tw_all            (tw_all),
    .tw_index          (tw_index),
    .tw_data           (tw_data),

    .act_valid         (act_valid),
    .act_id            (act_id),
    .act_set           (act_set),
    .act_clear_all     (act_clear_all),

    .ecc_corrected     (lane_ecc_corrected[2]),
    .ecc_uncorrectable (lane_ecc_uncorrectable[2]),

    .bist_start        (bist_start),
    .bist_busy         (lane_bist_busy[2]),
    .bist_done         (lane_bist_done[2]),
    .bist_fail         (lane_bist_fail[2]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  hdec_lane u_lane3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),

    .req_valid         (host3_req_valid),
    .req_ready         (host3_req_ready),
    .req_hpa           (host3_req_hpa),
    .req_tag           (host3_req_tag),
    .req_opcode        (host3_req_opcode),
    .req_host_id       (host3_req_host_id),
    .req_poison        (host3_req_poison),

    .cpl_valid         (host3_cpl_valid),
    .cpl_ready         (host3_cpl_ready),
    .cpl_tag           (host3_cpl_tag),
    .cpl_host_id       (host3_cpl_host_id),
    .cpl_status        (host3_cpl_status),

    .xbar_valid        (lane_xbar_valid[3]),
    .xbar_port         (lane_xbar_port[3]),
    .xbar_dpa          (lane_xbar_dpa[3]),
    .xbar_tag          (lane_xbar_tag[3]),
    .xbar_opcode       (lane_xbar_opcode[3]),
    .xbar_host_id      (lane_xbar_host_id[3]),
    .xbar_poison       (lane_xbar_poison[3]),
    .xbar_epoch        (lane_xbar_epoch[3]),
    .xbar_credit       (lane_xbar_credit[3]),

    .pass_valid        (lane_pass_valid[3]),
    .pass_epoch        (lane_pass_epoch[3]),

    .hold              (lane_hold),
    .idle              (lane_idle[3]),
    .epoch             (lane_epoch),

    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),

    .tw_valid          (tw_valid),
    .tw_all            (tw_all),
    .tw_index          (tw_index),
    .tw_data           (tw_data),

    .act_valid         (act_valid),
    .act_id            (act_id),
    .act_set           (act_set),
    .act_clear_all     (act_clear_all),

    .ecc_corrected     (lane_ecc_corrected[3]),
    .ecc_uncorrectable (lane_ecc_uncorrectable[3]),

    .bist_start        (bist_start),
    .bist_busy         (lane_bist_busy[3]),
    .bist_done         (lane_bist_done[3]),
    .bist_fail         (lane_bist_fail[3]),

    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // Top chains
  // The top's own chains are stitched after synthesis, so their ports are
  // left open here.
  logic unused_scan_in;
  assign unused_scan_in  = ^scan_in[20:16];
  assign scan_out[20:16] = 5'h00;

  // ===========================================================================
  // Crossbar
  // ===========================================================================
  logic [PORTS-1:0]        chan_valid;
  logic [PORTS-1:0][39:6]  chan_dpa;
  logic [PORTS-1:0][11:0]  chan_tag;
  logic [PORTS-1:0][2:0]   chan_opcode;
  logic [PORTS-1:0][3:0]   chan_host_id;
  logic [PORTS-1:0]        chan_poison;
  logic [PORTS-1:0][1:0]   chan_lane;
  logic [PORTS-1:0]        chan_credit;
  logic [5:0]              credit_init;
  logic                    credit_load;
  logic [1:0]              epoch_drained;

  hdec_xbar u_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),

    .lane_valid    (lane_xbar_valid),
    .lane_port     (lane_xbar_port),
    .lane_dpa      (lane_xbar_dpa),
    .lane_tag      (lane_xbar_tag),
    .lane_opcode   (lane_xbar_opcode),
    .lane_host_id  (lane_xbar_host_id),
    .lane_poison   (lane_xbar_poison),
    .lane_epoch    (lane_xbar_epoch),
    .lane_credit   (lane_xbar_credit),

    .pass_valid    (lane_pass_valid),
    .pass_epoch    (lane_pass_epoch),

    .chan_valid    (chan_valid),
    .chan_dpa      (chan_dpa),
    .chan_tag      (chan_tag),
    .chan_opcode   (chan_opcode),
    .chan_host_id  (chan_host_id),
    .chan_poison   (chan_poison),
    .chan_lane     (chan_lane),
    .chan_credit   (chan_credit),

    .credit_init   (credit_init),
    .credit_load   (credit_load),
    .epoch_drained (epoch_drained)
  );

  // Channel port names
  assign chan0_req_valid   = chan_valid[0];
  assign chan1_req_valid   = chan_valid[1];
  assign chan2_req_valid   = chan_valid[2];
  assign chan3_req_valid   = chan_valid[3];
  assign chan4_req_valid   = chan_valid[4];
  assign chan5_req_valid   = chan_valid[5];
  assign chan6_req_valid   = chan_valid[6];
  assign chan7_req_valid   = chan_valid[7];

  assign chan0_req_dpa     = chan_dpa[0];
  assign chan1_req_dpa     = chan_dpa[1];
  assign chan2_req_dpa     = chan_dpa[2];
  assign chan3_req_dpa     = chan_dpa[3];
  assign chan4_req_dpa     = chan_dpa[4];
  assign chan5_req_dpa     = chan_dpa[5];
  assign chan6_req_dpa     = chan_dpa[6];
  assign chan7_req_dpa     = chan_dpa[7];

  assign chan0_req_tag     = chan_tag[0];
  assign chan1_req_tag     = chan_tag[1];
  assign chan2_req_tag     = chan_tag[2];
  assign chan3_req_tag     = chan_tag[3];
  assign chan4_req_tag     = chan_tag[4];
  assign chan5_req_tag     = chan_tag[5];
  assign chan6_req_tag     = chan_tag[6];
  assign chan7_req_tag     = chan_tag[7];

  assign chan0_req_opcode  = chan_opcode[0];
  assign chan1_req_opcode  = chan_opcode[1];
  assign chan2_req_opcode  = chan_opcode[2];
  assign chan3_req_opcode  = chan_opcode[3];
  assign chan4_req_opcode  = chan_opcode[4];
  assign chan5_req_opcode  = chan_opcode[5];
  assign chan6_req_opcode  = chan_opcode[6];
  assign chan7_req_opcode  = chan_opcode[7];

  assign chan0_req_host_id = chan_host_id[0];
  assign chan1_req_host_id = chan_host_id[1];
  assign chan2_req_host_id = chan_host_id[2];
  assign chan3_req_host_id = chan_host_id[3];
  assign chan4_req_host_id = chan_host_id[4];
  assign chan5_req_host_id = chan_host_id[5];
  assign chan6_req_host_id = chan_host_id[6];
  assign chan7_req_host_id = chan_host_id[7];

  assign chan0_req_poison  = chan_poison[0];
  assign chan1_req_poison  = chan_poison[1];
  assign chan2_req_poison  = chan_poison[2];
  assign chan3_req_poison  = chan_poison[3];
  assign chan4_req_poison  = chan_poison[4];
  assign chan5_req_poison  = chan_poison[5];
  assign chan6_req_poison  = chan_poison[6];
  assign chan7_req_poison  = chan_poison[7];

  assign chan0_req_lane    = chan_lane[0];
  assign chan1_req_lane    = chan_lane[1];
  assign chan2_req_lane    = chan_lane[2];
  assign chan3_req_lane    = chan_lane[3];
  assign chan4_req_lane    = chan_lane[4];
  assign chan5_req_lane    = chan_lane[5];
  assign chan6_req_lane    = chan_lane[6];
  assign chan7_req_lane    = chan_lane[7];

  assign chan_credit[0]  = chan0_credit;
  assign chan_credit[1]  = chan1_credit;
  assign chan_credit[2]  = chan2_credit;
  assign chan_credit[3]  = chan3_credit;
  assign chan_credit[4]  = chan4_credit;
  assign chan_credit[5]  = chan5_credit;
  assign chan_credit[6]  = chan6_credit;
  assign chan_credit[7]  = chan7_credit;

  // ===========================================================================
  // Core registers
  // ===========================================================================
  logic        acc_valid;
  logic        acc_write;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        core_ready;
  logic        core_irq;

  hdec_core_regs u_core_regs (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .test_mode              (test_mode),

    .acc_valid              (acc_valid),
    .acc_write              (acc_write),
    .acc_addr               (acc_addr),
    .acc_wdata              (acc_wdata),
    .acc_done               (acc_done),
    .acc_rdata              (acc_rdata),
    .acc_error              (acc_error),
    .core_ready             (core_ready),
    .irq                    (core_irq),

    .lane_hold              (lane_hold),
    .lane_epoch             (lane_epoch),
    .cfg_valid              (cfg_valid),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .tw_valid               (tw_valid),
    .tw_all                 (tw_all),
    .tw_index               (tw_index),
    .tw_data                (tw_data),
    .act_valid              (act_valid),
    .act_id                 (act_id),
    .act_set                (act_set),
    .act_clear_all          (act_clear_all),
    .bist_start             (bist_start),

    .lane_idle              (lane_idle),
    .lane_bist_busy         (lane_bist_busy),
    .lane_bist_done         (lane_bist_done),
    .lane_bist_fail         (lane_bist_fail),
    .lane_ecc_corrected     (lane_ecc_corrected),
    .lane_ecc_uncorrectable (lane_ecc_uncorrectable),

    .credit_init            (credit_init),
    .credit_load            (credit_load),
    .epoch_drained          (epoch_drained)
  );

  // ===========================================================================
  // Register bridge and AHB-Lite slave
  // ===========================================================================
  logic        bridge_valid;
  logic        bridge_write;
  logic [15:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        link_ready;

  hdec_reg_bridge u_bridge (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_sync_n),
    .req_valid    (bridge_valid),
    .req_write    (bridge_write),
    .req_addr     (bridge_addr),
    .req_wdata    (bridge_wdata),
    .resp_valid   (bridge_done),
    .resp_error   (bridge_error),
    .resp_rdata   (bridge_rdata),
    .link_ready   (link_ready),

    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .acc_error    (acc_error),
    .core_ready   (core_ready)
  );

  hdec_ahb_regs u_ahb (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_sync_n),

    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .irq          (ahb_irq),

    .bridge_valid (bridge_valid),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_done  (bridge_done),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata),
    .link_ready   (link_ready),

    .core_ready   (core_ready),
    .core_irq     (core_irq)
  );

endmodule
