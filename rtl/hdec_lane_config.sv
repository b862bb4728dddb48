// =============================================================================
// hdec_lane_config.sv : lane copy of settings and extent-active vector
// =============================================================================

module hdec_lane_config
  import hdec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Configuration write
  input  logic                              cfg_valid,
  input  logic [9:0]                        cfg_addr,
  input  logic [27:0]                       cfg_wdata,

  // Extent-active update
  input  logic                              act_valid,
  input  logic [7:0]                        act_id,
  input  logic                              act_set,
  input  logic                              act_clear_all,

  // Decoders
  output logic [DECODERS-1:0][23:0]         dec_base,
  output logic [DECODERS-1:0][24:0]         dec_limit,
  output logic [DECODERS-1:0]               dec_size_nonzero,
  output logic [DECODERS-1:0][3:0]          dec_ways,
  output logic [DECODERS-1:0][2:0]          dec_granularity,
  output logic [DECODERS-1:0][3:0]          dec_position,
  output logic [DECODERS-1:0][14:0]         dec_dpa_base,

  // Remap regions
  output logic [REMAP_REGIONS-1:0]          region_valid,
  output logic [REMAP_REGIONS-1:0][15:0]    region_host_mask,
  output logic [REMAP_REGIONS-1:0][11:0]    region_tag_low,
  output logic [REMAP_REGIONS-1:0][11:0]    region_tag_high,
  output logic [REMAP_REGIONS-1:0][11:0]    region_tag_base,

  // Lane-wide settings
  output logic                              settling,
  output logic [2:0]                        chan_gran,
  output logic [3:0]                        block_size,
  output logic [EXTENTS-1:0]                active
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  localparam logic [1:0] FIELD_BASE     = 2'd0;
  localparam logic [1:0] FIELD_SIZE     = 2'd1;
  localparam logic [1:0] FIELD_CTRL     = 2'd2;
  localparam logic [1:0] FIELD_DPA_BASE = 2'd3;

  localparam logic [1:0] FIELD_VALID    = 2'd0;
  localparam logic [1:0] FIELD_HOSTS    = 2'd1;
  localparam logic [1:0] FIELD_TAGS     = 2'd2;
  localparam logic [1:0] FIELD_TAG_BASE = 2'd3;

  localparam logic [9:0] ADDR_CHAN_GRAN  = 10'h008;
  localparam logic [9:0] ADDR_BLOCK_SIZE = 10'h009;

  logic       decoder_write;
  logic [2:0] decoder;
  logic       region_write;
  logic [4:0] region;
  logic [1:0] field;

  assign decoder_write = cfg_valid && cfg_addr[9:6] == 4'b0001 && !cfg_addr[2];
  assign decoder       = cfg_addr[5:3];
  assign region_write  = cfg_valid && cfg_addr[9:7] == 3'b001 && 32'(cfg_addr[6:2]) < REMAP_REGIONS;
  assign region        = cfg_addr[6:2];
  assign field         = cfg_addr[1:0];

  // ---------------------------------------------------------------------------
  // Decoders
  // ---------------------------------------------------------------------------
  // BASE + SIZE is kept as LIMIT so that stage D compares without an adder.
  // LIMIT follows a write one cycle later, and settling holds stage D for
  // that cycle.
  logic [DECODERS-1:0][23:0] dec_size;
  logic [DECODERS-1:0]       limit_stale;

  assign settling = |limit_stale;

  // Every enable below includes the reset, so that synthesis can put these
  // registers behind clock gates and the reset still clears them.
  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic selected;
    logic load_base;
    logic load_size;
    logic load_ctrl;
    logic load_dpa_base;
    logic load_limit;

    assign selected            = decoder_write && decoder == 3'(d);
    assign load_base           = !rst_n || (selected && field == FIELD_BASE);
    assign load_size           = !rst_n || (selected && field == FIELD_SIZE);
    assign load_ctrl           = !rst_n || (selected && field == FIELD_CTRL);
    assign load_dpa_base       = !rst_n || (selected && field == FIELD_DPA_BASE);
    assign load_limit          = !rst_n || limit_stale[d];
    assign dec_size_nonzero[d] = dec_size[d] != 24'd0;

    always_ff @(posedge clk) begin
      if (load_base) begin
        dec_base[d] <= rst_n ? cfg_wdata[23:0] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_size) begin
        dec_size[d] <= rst_n ? cfg_wdata[23:0] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        limit_stale[d] <= 1'b0;
      end else begin
        limit_stale[d] <= selected && (field == FIELD_BASE || field == FIELD_SIZE);
      end
    end

    always_ff @(posedge clk) begin
      if (load_limit) begin
        dec_limit[d] <= rst_n ? {1'b0, dec_base[d]} + {1'b0, dec_size[d]} : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_ctrl) begin
        dec_ways[d]        <= rst_n ? cfg_wdata[3:0] : '0;
        dec_granularity[d] <= rst_n ? cfg_wdata[6:4] : '0;
        dec_position[d]    <= rst_n ? cfg_wdata[11:8] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_dpa_base) begin
        dec_dpa_base[d] <= rst_n ? cfg_wdata[14:0] : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Remap regions
  // ---------------------------------------------------------------------------
  for (genvar r = 0; r < REMAP_REGIONS; r++) begin : g_region
    logic selected;
    logic load_valid;
    logic load_hosts;
    logic load_tags;
    logic load_tag_base;

    assign selected      = region_write && region == 5'(r);
    assign load_valid    = !rst_n || (selected && field == FIELD_VALID);
    assign load_hosts    = !rst_n || (selected && field == FIELD_HOSTS);
    assign load_tags     = !rst_n || (selected && field == FIELD_TAGS);
    assign load_tag_base = !rst_n || (selected && field == FIELD_TAG_BASE);

    always_ff @(posedge clk) begin
      if (load_valid) begin
        region_valid[r] <= rst_n && cfg_wdata[0];
      end
    end

    always_ff @(posedge clk) begin
      if (load_hosts) begin
        region_host_mask[r] <= rst_n ? cfg_wdata[15:0] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_tags) begin
        region_tag_low[r]  <= rst_n ? cfg_wdata[11:0] : '0;
        region_tag_high[r] <= rst_n ? cfg_wdata[27:16] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_tag_base) begin
        region_tag_base[r] <= rst_n ? cfg_wdata[11:0] : '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane-wide settings
  // ---------------------------------------------------------------------------
  logic load_chan_gran;
  logic load_block_size;

  assign load_chan_gran  = !rst_n || (cfg_valid && cfg_addr == ADDR_CHAN_GRAN);
  assign load_block_size = !rst_n || (cfg_valid && cfg_addr == ADDR_BLOCK_SIZE);

  always_ff @(posedge clk) begin
    if (load_chan_gran) begin
      chan_gran <= rst_n ? cfg_wdata[2:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_block_size) begin
      block_size <= rst_n ? cfg_wdata[3:0] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Extent-active vector
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < EXTENTS; e++) begin : g_active
    always_ff @(posedge clk) begin
      if (!rst_n || act_clear_all) begin
        active[e] <= 1'b0;
      end else if (act_valid && act_id == 8'(e)) begin
        active[e] <= act_set;
      end
    end
  end

endmodule
