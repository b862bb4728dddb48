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

  // ---------------------------------------------------------------------------
  // Reset and boundary registers
  // ---------------------------------------------------------------------------
  // Reset, boundary registers, skid, occupancy, credit counters, ready and
  // idle run on the free core_clk branch, ahead of the root clock gate.
  logic lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_n;
  end

  logic        cfg_pending;
  logic [9:0]  cfg_addr_q;
  logic [27:0] cfg_wdata_q;
  logic        tw_pending;
  logic        tw_all_q;
  logic [9:0]  tw_index_q;
  logic [63:0] tw_data_q;
  logic        act_valid_q;
  logic [7:0]  act_id_q;
  logic        act_set_q;
  logic        act_clear_all_q;
  logic        bist_start_q;
  logic        epoch_q;
  logic        epoch_check;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      cfg_pending     <= 1'b0;
      tw_pending      <= 1'b0;
      act_valid_q     <= 1'b0;
      act_clear_all_q <= 1'b0;
      bist_start_q    <= 1'b0;
      epoch_q         <= 1'b0;
      epoch_check     <= 1'b0;
    end else begin
      cfg_pending     <= cfg_valid;
      tw_pending      <= tw_valid;
      act_valid_q     <= act_valid;
      act_clear_all_q <= act_clear_all;
      bist_start_q    <= bist_start;
      epoch_q         <= epoch;
      epoch_check     <= epoch_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[27:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (tw_valid) begin
      tw_all_q   <= tw_all;
      tw_index_q <= tw_index;
      tw_data_q  <= tw_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (act_valid) begin
      act_id_q  <= act_id;
      act_set_q <= act_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage I: two-entry input skid
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [51:6] hpa;
    logic [11:0] tag;
    logic [2:0]  opcode;
    logic [3:0]  host_id;
    logic        poison;
  } request_t;

  request_t   incoming;
  request_t   skid_head;
  request_t   skid_spare;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_filled;
  logic       push;
  logic       pop;
  logic       advance;

  assign incoming.hpa     = req_hpa[51:6];
  assign incoming.tag     = req_tag;
  assign incoming.opcode  = req_opcode;
  assign incoming.host_id = req_host_id;
  assign incoming.poison  = req_poison;

  assign skid_filled     = skid_count != 2'd0;
  assign push            = req_valid && req_ready;
  assign pop             = advance && skid_filled;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (skid_count == 2'd2 ? pop : push && (skid_count == 2'd0 || pop)) begin
      skid_head <= (skid_count == 2'd2) ? skid_spare : incoming;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push && skid_count == 2'd1 && !pop) begin
      skid_spare <= incoming;
    end
  end

  // Ready also drops at the first edge that samples core_rst_n low, a cycle
  // before the registered reset takes effect.
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n || !core_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !hold && skid_count_next != 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Root clock gate and occupancy
  // ---------------------------------------------------------------------------
  logic       gated_clk;
  logic       root_enable;
  logic       accepted;
  logic       completion_taken;
  logic [5:0] occupancy;
  logic [5:0] occupancy_next;
  logic       occupied;
  logic       bist_running;
  logic       settling;

  // Requests count from the registered handshake, and the skid covers the
  // cycle before it. Sends and completion handshakes count one edge late as
  // well, which keeps the gate open for the edge that clears xbar_valid or
  // cpl_valid.
  assign occupancy_next = occupancy + {5'd0, accepted} - {5'd0, xbar_valid} - {5'd0, completion_taken};

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      accepted         <= 1'b0;
      completion_taken <= 1'b0;
      occupancy        <= '0;
      occupied         <= 1'b0;
    end else begin
      accepted         <= push;
      completion_taken <= cpl_valid && cpl_ready;
      occupancy        <= occupancy_next;
      occupied         <= occupancy_next != 6'd0;
    end
  end

  assign bist_running = bist_start_q || bist_busy || bist_done;
  assign root_enable  = !lane_rst_n || skid_filled || occupied || cfg_pending || settling || tw_pending
                        || act_valid_q || act_clear_all_q || bist_running;

  hdec_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [DECODERS-1:0][23:0]             dec_base;
  logic [DECODERS-1:0][24:0]             dec_limit;
  logic [DECODERS-1:0]                   dec_size_nonzero;
  logic [DECODERS-1:0][3:0]              dec_ways;
  logic [DECODERS-1:0][2:0]              dec_granularity;
  logic [DECODERS-1:0][3:0]              dec_position;
  logic [DECODERS-1:0][14:0]             dec_dpa_base;
  logic [REMAP_REGIONS-1:0]              region_valid;
  logic [REMAP_REGIONS-1:0][15:0]        region_host_mask;
  logic [REMAP_REGIONS-1:0][11:0]        region_tag_low;
  logic [REMAP_REGIONS-1:0][11:0]        region_tag_high;
  logic [REMAP_REGIONS-1:0][11:0]        region_tag_base;
  logic [2:0]                            chan_gran;
  logic [3:0]                            block_size;
  logic [EXTENTS-1:0]                    active;

  hdec_lane_config u_config (
    .clk              (gated_clk),
    .rst_n            (lane_rst_n),
    .cfg_valid        (cfg_pending),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .act_valid        (act_valid_q),
    .act_id           (act_id_q),
    .act_set          (act_set_q),
    .act_clear_all    (act_clear_all_q),
    .dec_base         (dec_base),
    .dec_limit        (dec_limit),
    .dec_size_nonzero (dec_size_nonzero),
    .dec_ways         (dec_ways),
    .dec_granularity  (dec_granularity),
    .dec_position     (dec_position),
    .dec_dpa_base     (dec_dpa_base),
    .region_valid     (region_valid),
    .region_host_mask (region_host_mask),
    .region_tag_low   (region_tag_low),
    .region_tag_high  (region_tag_high),
    .region_tag_base  (region_tag_base),
    .settling         (settling),
    .chan_gran        (chan_gran),
    .block_size       (block_size),
    .active           (active)
  );

  // ---------------------------------------------------------------------------
  // Stages D to A: decode and remap
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [11:0] tag;
    logic [2:0]  opcode;
    logic [3:0]  host_id;
    logic        poison;
  } meta_t;

  typedef struct packed {
    logic        found;
    logic [4:0]  region;
    logic [11:0] channel_tag;
  } remap_t;

  typedef struct packed {
    logic        decode_ok;
    logic        range_ok;
    logic [2:0]  port;
    logic [39:6] channel_address;
  } route_t;

  logic        d_valid;
  logic        w1_valid;
  logic        w2_valid;
  logic        a_valid;
  logic        r_valid;
  logic        e_valid;
  logic        read_request;
  logic [1:0]  read_bank;
  logic [7:0]  read_row;
  route_t      a_route;

  hdec_lane_decode u_decode (
    .clk               (gated_clk),
    .rst_n             (lane_rst_n),
    .advance           (advance),
    .in_valid          (skid_filled),
    .in_hpa            (skid_head.hpa),
    .dec_base          (dec_base),
    .dec_limit         (dec_limit),
    .dec_size_nonzero  (dec_size_nonzero),
    .dec_ways          (dec_ways),
    .dec_granularity   (dec_granularity),
    .dec_position      (dec_position),
    .dec_dpa_base      (dec_dpa_base),
    .chan_gran         (chan_gran),
    .block_size        (block_size),
    .d_valid           (d_valid),
    .w1_valid          (w1_valid),
    .w2_valid          (w2_valid),
    .read_request      (read_request),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .a_valid           (a_valid),
    .a_decode_ok       (a_route.decode_ok),
    .a_range_ok        (a_route.range_ok),
    .a_port            (a_route.port),
    .a_channel_address (a_route.channel_address)
  );

  meta_t  d_meta;
  meta_t  w1_meta;
  meta_t  w2_meta;
  meta_t  a_meta;
  remap_t w1_remap;
  remap_t w2_remap;
  remap_t a_remap;

  hdec_lane_remap u_remap (
    .clk              (gated_clk),
    .advance          (advance),
    .in_valid         (skid_filled),
    .in_tag           (skid_head.tag),
    .in_host_id       (skid_head.host_id),
    .d_valid          (d_valid),
    .d_tag            (d_meta.tag),
    .region_valid     (region_valid),
    .region_host_mask (region_host_mask),
    .region_tag_low   (region_tag_low),
    .region_tag_high  (region_tag_high),
    .region_tag_base  (region_tag_base),
    .w1_found         (w1_remap.found),
    .w1_region        (w1_remap.region),
    .w1_channel_tag   (w1_remap.channel_tag)
  );

  always_ff @(posedge gated_clk) begin
    if (advance && skid_filled) begin
      d_meta.tag     <= skid_head.tag;
      d_meta.opcode  <= skid_head.opcode;
      d_meta.host_id <= skid_head.host_id;
      d_meta.poison  <= skid_head.poison;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && d_valid) begin
      w1_meta <= d_meta;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && w1_valid) begin
      w2_meta  <= w1_meta;
      w2_remap <= w1_remap;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && w2_valid) begin
      a_meta  <= w2_meta;
      a_remap <= w2_remap;
    end
  end

  // ---------------------------------------------------------------------------
  // Stall at A
  // ---------------------------------------------------------------------------
  // A request enters R only if both queues can take it and every request
  // already in R, E and C, since nothing after A ever waits.
  logic [3:0] send_count;
  logic [3:0] completion_count;
  logic [2:0] in_flight;
  logic       room;
  logic       stall;

  assign in_flight = {2'b00, a_valid} + {2'b00, r_valid} + {2'b00, e_valid} + 3'd1;
  assign room      = {1'b0, send_count} + {2'b00, in_flight} <= 5'd8
                     && {1'b0, completion_count} + {2'b00, in_flight} <= 5'd8;
  assign stall     = tw_pending || settling || (w2_valid && !room);
  assign advance   = !stall;

  // ---------------------------------------------------------------------------
  // Stages R and E: table read and SEC-DED
  // ---------------------------------------------------------------------------
  logic             bist_enable;
  logic             bist_select;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic [63:0]      bist_data;
  logic [3:0][63:0] bank_data;
  logic [46:0]      e_entry;
  logic             e_uncorrectable;

  hdec_lane_table u_table (
    .clk               (gated_clk),
    .rst_n             (lane_rst_n),
    .read_enable       (read_request),
    .read_accept       (advance),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .write_enable      (tw_pending),
    .write_all         (tw_all_q),
    .write_index       (tw_index_q),
    .write_data        (tw_data_q),
    .bist_enable       (bist_enable),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bank_data         (bank_data),
    .e_entry           (e_entry),
    .e_uncorrectable   (e_uncorrectable),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  meta_t  r_meta;
  meta_t  e_meta;
  remap_t r_remap;
  remap_t e_remap;
  route_t r_route;
  route_t e_route;

  always_ff @(posedge gated_clk) begin
    if (!lane_rst_n) begin
      r_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
      e_valid <= r_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (a_valid) begin
      r_meta  <= a_meta;
      r_remap <= a_remap;
      r_route <= a_route;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (r_valid) begin
      e_meta  <= r_meta;
      e_remap <= r_remap;
      e_route <= r_route;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C and lane outputs
  // ---------------------------------------------------------------------------
  // act_* and epoch sampled at edge n reach the active vector and epoch_check
  // at edge n+1, so every request checked into the queues at edge n+2 or
  // later sees both changes together.
  logic             send;
  logic [2:0]       send_port;
  logic [PORTS-1:0] credit_available;

  hdec_lane_check u_check (
    .clk               (gated_clk),
    .rst_n             (lane_rst_n),
    .e_valid           (e_valid),
    .e_decode_ok       (e_route.decode_ok),
    .e_range_ok        (e_route.range_ok),
    .e_uncorrectable   (e_uncorrectable),
    .e_entry           (e_entry),
    .e_tag             (e_meta.tag),
    .e_opcode          (e_meta.opcode),
    .e_host_id         (e_meta.host_id),
    .e_poison          (e_meta.poison),
    .e_region_found    (e_remap.found),
    .e_region          (e_remap.region),
    .e_channel_tag     (e_remap.channel_tag),
    .e_port            (e_route.port),
    .e_channel_address (e_route.channel_address),
    .active            (active),
    .epoch             (epoch_check),
    .send_count        (send_count),
    .completion_count  (completion_count),
    .pass_valid        (pass_valid),
    .pass_epoch        (pass_epoch),
    .credit_available  (credit_available),
    .send              (send),
    .send_port         (send_port),
    .xbar_valid        (xbar_valid),
    .xbar_port         (xbar_port),
    .xbar_dpa          (xbar_dpa),
    .xbar_tag          (xbar_tag),
    .xbar_opcode       (xbar_opcode),
    .xbar_host_id      (xbar_host_id),
    .xbar_poison       (xbar_poison),
    .xbar_epoch        (xbar_epoch),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_tag           (cpl_tag),
    .cpl_host_id       (cpl_host_id),
    .cpl_status        (cpl_status)
  );

  // ---------------------------------------------------------------------------
  // Crossbar credits
  // ---------------------------------------------------------------------------
  // The counters run on core_clk because credits keep returning after the
  // last send, when the root gate may already be closed.
  logic [PORTS-1:0][1:0] credit_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    logic [1:0] after_send;

    assign after_send = credit_count[p] - {1'b0, send && send_port == 3'(p)};

    always_ff @(posedge core_clk) begin
      if (!lane_rst_n) begin
        credit_count[p]     <= 2'd2;
        credit_available[p] <= 1'b1;
      end else begin
        credit_count[p]     <= after_send + {1'b0, xbar_credit[p]};
        credit_available[p] <= xbar_credit[p] || after_send != 2'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  // Set after an edge when no request is left in the skid or in D to E. A
  // handshake at that same edge counts as a request.
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !push && !skid_filled && !d_valid && !w1_valid && !w2_valid && !a_valid && !r_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  hdec_lane_bist u_bist (
    .clk            (gated_clk),
    .rst_n          (lane_rst_n),
    .start          (bist_start_q),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .memory_enable  (bist_enable),
    .memory_select  (bist_select),
    .memory_write   (bist_write),
    .memory_address (bist_address),
    .memory_data    (bist_data),
    .bank_data      (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic work_present;

  assign work_present = skid_filled || d_valid || w1_valid || w2_valid || a_valid || r_valid || e_valid
                        || send_count != 4'd0 || completion_count != 4'd0 || xbar_valid || cpl_valid;

  // Yosys reads no implication, so the properties are plain expressions
  root_gate_open : assert property (@(posedge core_clk) disable iff (!lane_rst_n)
    !work_present || root_enable);

  occupancy_no_underflow : assert property (@(posedge core_clk) disable iff (!lane_rst_n)
    {1'b0, occupancy} + {6'd0, accepted} >= {6'd0, xbar_valid} + {6'd0, completion_taken});

endmodule
