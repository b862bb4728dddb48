// =============================================================================
// hdec_core_regs.sv : core register file, commands and lane broadcast
// =============================================================================

module hdec_core_regs
  import hdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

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
  input  logic [1:0]  epoch_drained
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // Cycles after lane_hold rises before lane_idle is believed. lane_idle is
  // registered once more here, so the count runs one cycle past this.
  localparam int HOLD_SETTLE = 4;

  // Cycles after bist_start before lane_bist_done is looked at, so that a
  // done level left from an earlier run has fallen.
  localparam int BIST_GUARD = 4;

  // Core register words (byte offset / 4)
  localparam logic [4:0] WORD_CTRL         = 5'd2;
  localparam logic [4:0] WORD_CORE_STATUS  = 5'd3;
  localparam logic [4:0] WORD_BIST_FAIL    = 5'd4;
  localparam logic [4:0] WORD_IRQ_STATUS   = 5'd5;
  localparam logic [4:0] WORD_IRQ_ENABLE   = 5'd6;
  localparam logic [4:0] WORD_CHAN_CREDITS = 5'd7;
  localparam logic [4:0] WORD_CHAN_GRAN    = 5'd8;
  localparam logic [4:0] WORD_BLOCK_SIZE   = 5'd9;
  localparam logic [4:0] WORD_ECC_INJECT   = 5'd10;
  localparam logic [4:0] WORD_ECC_COUNT    = 5'd11;
  localparam logic [4:0] WORD_CMD          = 5'd12;
  localparam logic [4:0] WORD_CMD_STATUS   = 5'd13;
  localparam logic [4:0] WORD_EXT_START    = 5'd14;
  localparam logic [4:0] WORD_EXT_COUNT    = 5'd15;
  localparam logic [4:0] WORD_EXT_OWNER    = 5'd16;
  localparam logic [4:0] WORD_EXT_WRITE    = 5'd17;
  localparam logic [4:0] WORD_EXT_ATTR     = 5'd18;
  localparam logic [4:0] WORD_EXT_TAG      = 5'd20;
  localparam logic [4:0] WORD_QUERY_DESC0  = 5'd24;
  localparam logic [4:0] WORD_QUERY_DESC1  = 5'd25;
  localparam logic [4:0] WORD_QUERY_DESC2  = 5'd26;
  localparam logic [4:0] WORD_QUERY_TAG    = 5'd28;

  // Configuration stream addresses (cfg_addr = offset[11:2])
  localparam logic [9:0] CFG_CHAN_GRAN   = 10'h008;
  localparam logic [9:0] CFG_BLOCK_SIZE  = 10'h009;
  localparam logic [9:0] CFG_DECODER     = 10'h040;
  localparam logic [9:0] CFG_DECODER_END = 10'h07B;
  localparam logic [9:0] CFG_REGION      = 10'h080;
  localparam logic [9:0] CFG_REGION_END  = 10'(128 + 4 * REMAP_REGIONS - 1);

  // IRQ_STATUS bits
  localparam int IRQ_CMD_DONE          = 0;
  localparam int IRQ_BIST_DONE         = 1;
  localparam int IRQ_COMMIT_DONE       = 2;
  localparam int IRQ_ECC_CORRECTED     = 3;
  localparam int IRQ_ECC_UNCORRECTABLE = 4;

  typedef enum logic [2:0] {
    RESET_DRAIN,
    CLEAR,
    IDLE,
    COMMIT_DRAIN,
    COMMIT_STREAM,
    BIST_DRAIN,
    BIST_RUN
  } control_t;

  // ---------------------------------------------------------------------------
  // Lane status inputs
  // ---------------------------------------------------------------------------
  logic [3:0]  idle_in;
  logic [3:0]  bist_busy_in;
  logic [3:0]  bist_done_in;
  logic [15:0] bist_fail_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_in      <= 4'h0;
      bist_busy_in <= 4'h0;
      bist_done_in <= 4'h0;
      bist_fail_in <= 16'h0;
    end else begin
      idle_in      <= lane_idle;
      bist_busy_in <= lane_bist_busy;
      bist_done_in <= lane_bist_done;
      bist_fail_in <= lane_bist_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Access capture
  // ---------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else if (acc_valid || access_valid) begin
      access_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      access_write <= acc_write;
      access_addr  <= acc_addr;
      access_wdata <= acc_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration clock gate
  // ---------------------------------------------------------------------------
  // The configuration registers below change only on a register write, which
  // needs access_valid, or in reset. Their clock passes a gate of their own,
  // enabled from those two alone, so that the gates that synthesis puts on
  // each register group, and the tree that reaches them, stop between
  // accesses. credit_load and the ECC counters keep the free clock, since
  // they change in cycles without an access.
  logic cfg_clk;

  hdec_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (access_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  // ---------------------------------------------------------------------------
  // Address decode and refusal
  // ---------------------------------------------------------------------------
  control_t    control;
  logic        clearing;
  logic        commit_busy;
  logic        bist_busy;
  logic        bist_done;
  logic        cmd_busy;

  logic [4:0]  core_word;
  logic        in_core;
  logic        in_decoder;
  logic        in_region;
  logic        core_mapped;
  logic        is_ctrl;
  logic        is_cmd;
  logic        is_config;
  logic        busy;
  logic        refused;
  logic        access_error;
  logic        write_enable;

  // ID and STATUS (words 0 and 1) are answered by the AHB slave itself, so
  // they count as unmapped here, as do the gaps at 0x04C and 0x06C.
  assign core_word   = access_addr[6:2];
  assign in_core     = access_addr[15:7] == 9'd0;
  assign in_decoder  = (access_addr[15:8] == 8'h01) && !access_addr[4];
  assign in_region   = (access_addr[15:10] == 6'd0) && access_addr[9]
                     && ({1'b0, access_addr[8:4]} < 6'(REMAP_REGIONS));
  assign core_mapped = in_core && (core_word > 5'd1) && (core_word != 5'd19) && (core_word != 5'd27);

  assign is_ctrl   = in_core && (core_word == WORD_CTRL);
  assign is_cmd    = in_core && (core_word == WORD_CMD);
  assign is_config = in_decoder || in_region
                   || (in_core && ((core_word == WORD_CHAN_GRAN) || (core_word == WORD_BLOCK_SIZE)));

  // CTRL and CMD writes with any field set are refused while busy. The
  // extent ID of CMD counts as a field, even with op 0.
  assign busy    = clearing || commit_busy || bist_busy || cmd_busy;
  assign refused = access_write
                 && ((is_ctrl && (access_wdata[1:0] != 2'b00) && busy)
                     || (is_cmd && ((access_wdata[1:0] != 2'b00) || (access_wdata[15:8] != 8'd0)) && busy)
                     || (is_config && commit_busy));

  assign access_error = !core_ready || !(core_mapped || in_decoder || in_region) || refused;
  assign write_enable = access_valid && access_write && !access_error;

  logic [31:0] core_write;

  always_comb begin
    core_write = '0;
    core_write[core_word] = write_enable && in_core;
  end

  // ---------------------------------------------------------------------------
  // Plain registers
  // ---------------------------------------------------------------------------
  logic [4:0]   irq_enable;
  logic [5:0]   chan_credits;
  logic [2:0]   chan_gran;
  logic [3:0]   block_size;
  logic [5:0]   inject_bit_a;
  logic [5:0]   inject_bit_b;
  logic         inject_enable_a;
  logic         inject_enable_b;
  logic [9:0]   ext_first;
  logic [10:0]  ext_count;
  logic [15:0]  ext_owner;
  logic [15:0]  ext_write;
  logic         ext_poison;
  logic [4:0]   ext_remap;
  logic [127:0] ext_tag;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      irq_enable <= 5'd0;
    end else if (core_write[WORD_IRQ_ENABLE]) begin
      irq_enable <= access_wdata[4:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      chan_credits <= 6'd8;
    end else if (core_write[WORD_CHAN_CREDITS]) begin
      chan_credits <= access_wdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_load <= 1'b0;
    end else if (core_write[WORD_CHAN_CREDITS] || credit_load) begin
      credit_load <= core_write[WORD_CHAN_CREDITS];
    end
  end

  assign credit_init = chan_credits;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      chan_gran <= 3'd0;
    end else if (core_write[WORD_CHAN_GRAN]) begin
      chan_gran <= access_wdata[2:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      block_size <= 4'd0;
    end else if (core_write[WORD_BLOCK_SIZE]) begin
      block_size <= access_wdata[3:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      inject_bit_a    <= 6'd0;
      inject_bit_b    <= 6'd0;
      inject_enable_a <= 1'b0;
      inject_enable_b <= 1'b0;
    end else if (core_write[WORD_ECC_INJECT]) begin
      inject_bit_a    <= access_wdata[5:0];
      inject_bit_b    <= access_wdata[13:8];
      inject_enable_a <= access_wdata[16];
      inject_enable_b <= access_wdata[17];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ext_first <= 10'd0;
    end else if (core_write[WORD_EXT_START]) begin
      ext_first <= access_wdata[9:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ext_count <= 11'd0;
    end else if (core_write[WORD_EXT_COUNT]) begin
      ext_count <= access_wdata[10:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ext_owner <= 16'd0;
    end else if (core_write[WORD_EXT_OWNER]) begin
      ext_owner <= access_wdata[15:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ext_write <= 16'd0;
    end else if (core_write[WORD_EXT_WRITE]) begin
      ext_write <= access_wdata[15:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      ext_poison <= 1'b0;
      ext_remap  <= 5'd0;
    end else if (core_write[WORD_EXT_ATTR]) begin
      ext_poison <= access_wdata[0];
      ext_remap  <= access_wdata[12:8];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ext_tag
    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        ext_tag[32*i +: 32] <= 32'd0;
      end else if (core_write[WORD_EXT_TAG + 5'(i)]) begin
        ext_tag[32*i +: 32] <= access_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder and region registers
  // ---------------------------------------------------------------------------
  logic [23:0] decoder_base     [DECODERS];
  logic [23:0] decoder_size     [DECODERS];
  logic [10:0] decoder_ctrl     [DECODERS];
  logic [14:0] decoder_dpa_base [DECODERS];

  logic        region_valid     [REMAP_REGIONS];
  logic [15:0] region_host_mask [REMAP_REGIONS];
  logic [23:0] region_tags      [REMAP_REGIONS];
  logic [11:0] region_tag_base  [REMAP_REGIONS];

  logic [3:0]  decoder_write [DECODERS];
  logic [3:0]  region_write  [REMAP_REGIONS];

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    for (genvar k = 0; k < 4; k++) begin : g_word
      assign decoder_write[d][k] = write_enable && in_decoder
                                 && (access_addr[7:5] == 3'(d)) && (access_addr[3:2] == 2'(k));
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        decoder_base[d] <= 24'd0;
      end else if (decoder_write[d][0]) begin
        decoder_base[d] <= access_wdata[23:0];
      end
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        decoder_size[d] <= 24'd0;
      end else if (decoder_write[d][1]) begin
        decoder_size[d] <= access_wdata[23:0];
      end
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        decoder_ctrl[d] <= 11'd0;
      end else if (decoder_write[d][2]) begin
        decoder_ctrl[d] <= {access_wdata[11:8], access_wdata[6:0]};
      end
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        decoder_dpa_base[d] <= 15'd0;
      end else if (decoder_write[d][3]) begin
        decoder_dpa_base[d] <= access_wdata[14:0];
      end
    end
  end

  for (genvar r = 0; r < REMAP_REGIONS; r++) begin : g_region
    for (genvar k = 0; k < 4; k++) begin : g_word
      assign region_write[r][k] = write_enable && in_region
                                && (access_addr[8:4] == 5'(r)) && (access_addr[3:2] == 2'(k));
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        region_valid[r] <= 1'b0;
      end else if (region_write[r][0]) begin
        region_valid[r] <= access_wdata[0];
      end
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        region_host_mask[r] <= 16'd0;
      end else if (region_write[r][1]) begin
        region_host_mask[r] <= access_wdata[15:0];
      end
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        region_tags[r] <= 24'd0;
      end else if (region_write[r][2]) begin
        region_tags[r] <= {access_wdata[27:16], access_wdata[11:0]};
      end
    end

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        region_tag_base[r] <= 12'd0;
      end else if (region_write[r][3]) begin
        region_tag_base[r] <= access_wdata[11:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC counters
  // ---------------------------------------------------------------------------
  logic [3:0]  corrected_in;
  logic [3:0]  uncorrectable_in;
  logic [2:0]  corrected_events;
  logic [2:0]  uncorrectable_events;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_in     <= 4'h0;
      uncorrectable_in <= 4'h0;
    end else if ((lane_ecc_corrected != 4'h0) || (lane_ecc_uncorrectable != 4'h0)
                 || (corrected_in != 4'h0) || (uncorrectable_in != 4'h0)) begin
      corrected_in     <= lane_ecc_corrected;
      uncorrectable_in <= lane_ecc_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events     <= 3'd0;
      uncorrectable_events <= 3'd0;
    end else if ((corrected_in != 4'h0) || (uncorrectable_in != 4'h0)
                 || (corrected_events != 3'd0) || (uncorrectable_events != 3'd0)) begin
      corrected_events     <= {2'd0, corrected_in[0]} + {2'd0, corrected_in[1]}
                            + {2'd0, corrected_in[2]} + {2'd0, corrected_in[3]};
      uncorrectable_events <= {2'd0, uncorrectable_in[0]} + {2'd0, uncorrectable_in[1]}
                            + {2'd0, uncorrectable_in[2]} + {2'd0, uncorrectable_in[3]};
    end
  end

  assign corrected_sum     = {1'b0, corrected_count} + {14'd0, corrected_events};
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + {14'd0, uncorrectable_events};

  // A write clears both halves and drops the events of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
    end else if (core_write[WORD_ECC_COUNT]) begin
      corrected_count <= 16'd0;
    end else if (corrected_events != 3'd0) begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_count <= 16'd0;
    end else if (core_write[WORD_ECC_COUNT]) begin
      uncorrectable_count <= 16'd0;
    end else if (uncorrectable_events != 3'd0) begin
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Extent engine and top BIST
  // ---------------------------------------------------------------------------
  logic         cmd_start;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_id;
  logic         cmd_done;
  logic [2:0]   cmd_result;
  logic [7:0]   cmd_result_id;
  logic         clear_start;
  logic         clear_done;
  logic [9:0]   query_first;
  logic [10:0]  query_count;
  logic [15:0]  query_owner;
  logic [15:0]  query_write;
  logic         query_poison;
  logic [4:0]   query_remap;
  logic [127:0] query_tag;
  logic         top_bist_busy;
  logic         top_bist_done;
  logic [1:0]   top_bist_fail;
  logic         memory_bist_en;
  logic         memory_bist_ce;
  logic         memory_bist_we;
  logic [7:0]   memory_bist_addr;
  logic         memory_bist_pattern;
  logic [127:0] descriptor_data;
  logic [127:0] tag_data;

  hdec_extent_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_id          (cmd_id),
    .ext_first       (ext_first),
    .ext_count       (ext_count),
    .ext_owner       (ext_owner),
    .ext_write       (ext_write),
    .ext_poison      (ext_poison),
    .ext_remap       (ext_remap),
    .ext_tag         (ext_tag),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_enable_a (inject_enable_a),
    .inject_enable_b (inject_enable_b),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .cmd_result_id   (cmd_result_id),
    .query_first     (query_first),
    .query_count     (query_count),
    .query_owner     (query_owner),
    .query_write     (query_write),
    .query_poison    (query_poison),
    .query_remap     (query_remap),
    .query_tag       (query_tag),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .lane_epoch      (lane_epoch),
    .tw_valid        (tw_valid),
    .tw_all          (tw_all),
    .tw_index        (tw_index),
    .tw_data         (tw_data),
    .act_valid       (act_valid),
    .act_id          (act_id),
    .act_set         (act_set),
    .act_clear_all   (act_clear_all),
    .epoch_drained   (epoch_drained),
    .bist_en         (memory_bist_en),
    .bist_ce         (memory_bist_ce),
    .bist_we         (memory_bist_we),
    .bist_addr       (memory_bist_addr),
    .bist_pattern    (memory_bist_pattern),
    .descriptor_data (descriptor_data),
    .tag_data        (tag_data)
  );

  hdec_top_bist u_top_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (top_bist_busy),
    .done            (top_bist_done),
    .fail            (top_bist_fail),
    .mem_en          (memory_bist_en),
    .mem_ce          (memory_bist_ce),
    .mem_we          (memory_bist_we),
    .mem_addr        (memory_bist_addr),
    .mem_pattern     (memory_bist_pattern),
    .descriptor_data (descriptor_data),
    .tag_data        (tag_data)
  );

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  logic       cmd_write;
  logic       cmd_status_done;
  logic [2:0] cmd_status_result;
  logic [7:0] cmd_status_id;

  assign cmd_write = core_write[WORD_CMD] && (access_wdata[1:0] != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
    end else if (cmd_write || cmd_start) begin
      cmd_start <= cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op <= 2'd0;
      cmd_id <= 8'd0;
    end else if (cmd_write) begin
      cmd_op <= access_wdata[1:0];
      cmd_id <= access_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy          <= 1'b0;
      cmd_status_done   <= 1'b0;
      cmd_status_result <= 3'd0;
      cmd_status_id     <= 8'd0;
    end else if (cmd_write) begin
      cmd_busy        <= 1'b1;
      cmd_status_done <= 1'b0;
    end else if (cmd_done) begin
      cmd_busy          <= 1'b0;
      cmd_status_done   <= 1'b1;
      cmd_status_result <= cmd_result;
      cmd_status_id     <= cmd_result_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold settle
  // ---------------------------------------------------------------------------
  logic [2:0] settle_count;
  logic       lanes_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (!lane_hold) begin
      if (settle_count != 3'd0) begin
        settle_count <= 3'd0;
      end
    end else if (settle_count <= 3'(HOLD_SETTLE)) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign lanes_drained = (settle_count > 3'(HOLD_SETTLE)) && (idle_in == 4'hF);

  // ---------------------------------------------------------------------------
  // Configuration stream
  // ---------------------------------------------------------------------------
  logic       stream_pending;
  logic [9:0] stream_addr;
  logic       stream_issue;

  assign stream_issue = (control == COMMIT_STREAM) && stream_pending && !acc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_pending <= 1'b0;
      stream_addr    <= CFG_CHAN_GRAN;
    end else if ((control == COMMIT_DRAIN) && lanes_drained) begin
      stream_pending <= 1'b1;
      stream_addr    <= CFG_CHAN_GRAN;
    end else if (stream_issue) begin
      if (stream_addr == CFG_BLOCK_SIZE) begin
        stream_addr <= CFG_DECODER;
      end else if (stream_addr == CFG_DECODER_END) begin
        stream_addr <= CFG_REGION;
      end else if (stream_addr == CFG_REGION_END) begin
        stream_pending <= 1'b0;
      end else if ((stream_addr < CFG_REGION) && (stream_addr[1:0] == 2'd3)) begin
        stream_addr <= stream_addr + 10'd5;
      end else begin
        stream_addr <= stream_addr + 10'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic        ctrl_write;
  logic        start_bist;
  logic        start_commit;
  logic        commit_finish;
  logic        bist_finish;
  logic [2:0]  bist_guard;
  logic        top_done_seen;
  logic [3:0]  lane_done_seen;
  logic [15:0] lane_fail_seen;
  logic [17:0] bist_fail;

  assign ctrl_write    = core_write[WORD_CTRL];
  assign start_bist    = ctrl_write && access_wdata[0];
  assign start_commit  = ctrl_write && access_wdata[1] && !access_wdata[0];
  assign commit_finish = (control == COMMIT_STREAM) && cfg_valid && (cfg_addr == CFG_REGION_END);
  assign bist_finish   = (control == BIST_RUN) && top_done_seen && !top_bist_busy
                       && (lane_done_seen == 4'hF) && (bist_busy_in == 4'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control     <= RESET_DRAIN;
      lane_hold   <= 1'b1;
      core_ready  <= 1'b0;
      clearing    <= 1'b1;
      commit_busy <= 1'b0;
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      clear_start <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      bist_start  <= 1'b0;
      case (control)
        RESET_DRAIN: begin
          if (lanes_drained) begin
            clear_start <= 1'b1;
            control     <= CLEAR;
          end
        end

        CLEAR: begin
          if (clear_done) begin
            lane_hold  <= 1'b0;
            core_ready <= 1'b1;
            clearing   <= 1'b0;
            control    <= IDLE;
          end
        end

        IDLE: begin
          if (start_bist) begin
            lane_hold <= 1'b1;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            control   <= BIST_DRAIN;
          end else if (start_commit) begin
            lane_hold   <= 1'b1;
            commit_busy <= 1'b1;
            control     <= COMMIT_DRAIN;
          end
        end

        COMMIT_DRAIN: begin
          if (lanes_drained) begin
            control <= COMMIT_STREAM;
          end
        end

        COMMIT_STREAM: begin
          if (commit_finish) begin
            lane_hold   <= 1'b0;
            commit_busy <= 1'b0;
            control     <= IDLE;
          end
        end

        // Requests that passed their checks before the hold may still wait
        // for credit in the crossbar. BIST starts only once both epochs have
        // drained, since the clear after it frees every block for new owners.
        BIST_DRAIN: begin
          if (lanes_drained && (epoch_drained == 2'b11)) begin
            bist_start <= 1'b1;
            control    <= BIST_RUN;
          end
        end

        BIST_RUN: begin
          if (bist_finish) begin
            bist_busy   <= 1'b0;
            bist_done   <= 1'b1;
            clearing    <= 1'b1;
            clear_start <= 1'b1;
            control     <= CLEAR;
          end
        end

        default: begin
          control <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // BIST results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_guard <= 3'd0;
    end else if (control == BIST_DRAIN) begin
      bist_guard <= 3'd0;
    end else if ((control == BIST_RUN) && (bist_guard < 3'(BIST_GUARD))) begin
      bist_guard <= bist_guard + 3'd1;
    end
  end

  // The guard and the done flags of the previous run are cleared while the
  // lanes drain, before BIST_RUN can look at them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_done_seen <= 1'b0;
    end else if (control == BIST_DRAIN) begin
      top_done_seen <= 1'b0;
    end else if (top_bist_done) begin
      top_done_seen <= 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bist
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_done_seen[l]       <= 1'b0;
        lane_fail_seen[4*l +: 4] <= 4'h0;
      end else if (control == BIST_DRAIN) begin
        lane_done_seen[l] <= 1'b0;
      end else if ((bist_guard == 3'(BIST_GUARD)) && bist_done_in[l] && !lane_done_seen[l]) begin
        lane_done_seen[l]        <= 1'b1;
        lane_fail_seen[4*l +: 4] <= bist_fail_in[4*l +: 4];
      end
    end
  end

  // Bit 16 is the descriptor memory and bit 17 the tag memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 18'd0;
    end else if (bist_finish) begin
      bist_fail <= {top_bist_fail, lane_fail_seen};
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------
  logic [4:0] irq_status;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  always_comb begin
    irq_set                        = 5'd0;
    irq_set[IRQ_CMD_DONE]          = cmd_done;
    irq_set[IRQ_BIST_DONE]         = bist_finish;
    irq_set[IRQ_COMMIT_DONE]       = commit_finish;
    irq_set[IRQ_ECC_CORRECTED]     = corrected_events != 3'd0;
    irq_set[IRQ_ECC_UNCORRECTABLE] = uncorrectable_events != 3'd0;
    irq_clear                      = core_write[WORD_IRQ_STATUS] ? access_wdata[4:0] : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
    end else if ((irq_set != 5'd0) || (irq_clear != 5'd0)) begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) != 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and stream multiplexer, first stage
  // ---------------------------------------------------------------------------
  // Bridge accesses take the multiplexer ahead of the commit stream, which
  // waits one cycle when they meet. The word index and the region select
  // are registered with the access, so that the wide selects start at a flop.
  logic                     read_stream;
  logic [9:0]               select_word;
  logic [REMAP_REGIONS-1:0] select_region;
  logic [REMAP_REGIONS-1:0] next_region;
  logic [9:0]               next_word;
  logic [31:0]              core_value;
  logic [31:0]              decoder_value;
  logic [31:0]              region_value;

  assign next_word = acc_valid ? acc_addr[11:2] : stream_addr;

  always_comb begin
    for (int r = 0; r < REMAP_REGIONS; r++) begin
      next_region[r] = next_word[6:2] == 5'(r);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stream <= 1'b0;
    end else if (stream_issue || read_stream) begin
      read_stream <= stream_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid || stream_issue) begin
      select_word   <= next_word;
      select_region <= next_region;
    end
  end

  always_comb begin
    case (select_word[4:0])
      WORD_CORE_STATUS:      core_value = {28'd0, commit_busy, bist_done, bist_busy, clearing};
      WORD_BIST_FAIL:        core_value = {14'd0, bist_fail};
      WORD_IRQ_STATUS:       core_value = {27'd0, irq_status};
      WORD_IRQ_ENABLE:       core_value = {27'd0, irq_enable};
      WORD_CHAN_CREDITS:     core_value = {26'd0, chan_credits};
      WORD_CHAN_GRAN:        core_value = {29'd0, chan_gran};
      WORD_BLOCK_SIZE:       core_value = {28'd0, block_size};
      WORD_ECC_INJECT:       core_value = {14'd0, inject_enable_b, inject_enable_a, 2'd0, inject_bit_b,
                                           2'd0, inject_bit_a};
      WORD_ECC_COUNT:        core_value = {uncorrectable_count, corrected_count};
      WORD_CMD_STATUS:       core_value = {16'd0, cmd_status_id, 1'b0, cmd_status_result, 2'd0,
                                           cmd_status_done, cmd_busy};
      WORD_EXT_START:        core_value = {22'd0, ext_first};
      WORD_EXT_COUNT:        core_value = {21'd0, ext_count};
      WORD_EXT_OWNER:        core_value = {16'd0, ext_owner};
      WORD_EXT_WRITE:        core_value = {16'd0, ext_write};
      WORD_EXT_ATTR:         core_value = {19'd0, ext_remap, 7'd0, ext_poison};
      WORD_EXT_TAG:          core_value = ext_tag[31:0];
      WORD_EXT_TAG + 5'd1:   core_value = ext_tag[63:32];
      WORD_EXT_TAG + 5'd2:   core_value = ext_tag[95:64];
      WORD_EXT_TAG + 5'd3:   core_value = ext_tag[127:96];
      WORD_QUERY_DESC0:      core_value = {5'd0, query_count, 6'd0, query_first};
      WORD_QUERY_DESC1:      core_value = {query_write, query_owner};
      WORD_QUERY_DESC2:      core_value = {19'd0, query_remap, 7'd0, query_poison};
      WORD_QUERY_TAG:        core_value = query_tag[31:0];
      WORD_QUERY_TAG + 5'd1: core_value = query_tag[63:32];
      WORD_QUERY_TAG + 5'd2: core_value = query_tag[95:64];
      WORD_QUERY_TAG + 5'd3: core_value = query_tag[127:96];
      default:               core_value = 32'd0;
    endcase
  end

  logic [31:0] decoder_words [DECODERS][4];
  logic [31:0] region_words  [REMAP_REGIONS][4];

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder_read
    assign decoder_words[d][0] = {8'd0, decoder_base[d]};
    assign decoder_words[d][1] = {8'd0, decoder_size[d]};
    assign decoder_words[d][2] = {20'd0, decoder_ctrl[d][10:7], 1'b0, decoder_ctrl[d][6:0]};
    assign decoder_words[d][3] = {17'd0, decoder_dpa_base[d]};
  end

  for (genvar r = 0; r < REMAP_REGIONS; r++) begin : g_region_read
    assign region_words[r][0] = {31'd0, region_valid[r]};
    assign region_words[r][1] = {16'd0, region_host_mask[r]};
    assign region_words[r][2] = {4'd0, region_tags[r][23:12], 4'd0, region_tags[r][11:0]};
    assign region_words[r][3] = {20'd0, region_tag_base[r]};
  end

  assign decoder_value = decoder_words[select_word[5:3]][select_word[1:0]];

  // AND-OR form, so that the region select is a balanced tree and not a
  // priority chain.
  always_comb begin
    region_value = 32'd0;
    for (int r = 0; r < REMAP_REGIONS; r++) begin
      region_value = region_value | ({32{select_region[r]}} & region_words[r][select_word[1:0]]);
    end
  end

  logic        first_access;
  logic        first_stream;
  logic        first_error;
  logic        first_write;
  logic [1:0]  first_group;
  logic [9:0]  first_addr;
  logic [31:0] first_core;
  logic [31:0] first_decoder;
  logic [31:0] first_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_access <= 1'b0;
      first_stream <= 1'b0;
    end else if (access_valid || read_stream || first_access || first_stream) begin
      first_access <= access_valid;
      first_stream <= read_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid || read_stream) begin
      first_error   <= access_valid && access_error;
      first_write   <= access_valid && access_write;
      first_group   <= select_word[7] ? 2'd2 : (select_word[6] ? 2'd1 : 2'd0);
      first_addr    <= select_word;
      first_core    <= core_value;
      first_decoder <= decoder_value;
      first_region  <= region_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and stream multiplexer, second stage
  // ---------------------------------------------------------------------------
  logic [31:0] selected_value;

  always_comb begin
    case (first_group)
      2'd1:    selected_value = first_decoder;
      2'd2:    selected_value = first_region;
      default: selected_value = first_core;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done  <= 1'b0;
      acc_error <= 1'b0;
      acc_rdata <= 32'd0;
    end else if (first_access || acc_done) begin
      acc_done  <= first_access;
      acc_error <= first_access && first_error;
      acc_rdata <= (first_access && !first_error && !first_write) ? selected_value : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (first_stream || cfg_valid) begin
      cfg_valid <= first_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_addr  <= 10'd0;
      cfg_wdata <= 32'd0;
    end else if (first_stream) begin
      cfg_addr  <= first_addr;
      cfg_wdata <= selected_value;
    end
  end

endmodule
