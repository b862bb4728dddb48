// =============================================================================
// hdec_lane_remap.sv : tag-region match and channel tag
// =============================================================================

module hdec_lane_remap
  import hdec_pkg::*;
(
  input  logic                           clk,
  input  logic                           advance,

  // Request at the head of the skid
  input  logic                           in_valid,
  input  logic [11:0]                    in_tag,
  input  logic [3:0]                     in_host_id,

  // Request in the D register
  input  logic                           d_valid,
  input  logic [11:0]                    d_tag,

  // Committed regions
  input  logic [REMAP_REGIONS-1:0]       region_valid,
  input  logic [REMAP_REGIONS-1:0][15:0] region_host_mask,
  input  logic [REMAP_REGIONS-1:0][11:0] region_tag_low,
  input  logic [REMAP_REGIONS-1:0][11:0] region_tag_high,
  input  logic [REMAP_REGIONS-1:0][11:0] region_tag_base,

  // Stage W1 register
  output logic                           w1_found,
  output logic [4:0]                     w1_region,
  output logic [11:0]                    w1_channel_tag
);

  // ---------------------------------------------------------------------------
  // Stage D: region compares, lowest index wins
  // ---------------------------------------------------------------------------
  logic [REMAP_REGIONS-1:0] match;
  logic [REMAP_REGIONS-1:0] lowest_match;

  for (genvar r = 0; r < REMAP_REGIONS; r++) begin : g_match
    logic [15:0] hosts;

    assign hosts    = region_host_mask[r];
    assign match[r] = region_valid[r] && hosts[in_host_id]
                      && in_tag >= region_tag_low[r] && in_tag <= region_tag_high[r];
  end

  always_comb begin
    for (int r = 0; r < REMAP_REGIONS; r++) begin
      lowest_match[r] = match[r] && (match & REMAP_REGIONS'((1 << r) - 1)) == '0;
    end
  end

  logic [REMAP_REGIONS-1:0] d_match;

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      d_match <= lowest_match;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage W1: region number and channel tag
  // ---------------------------------------------------------------------------
  logic [4:0]  region;
  logic [11:0] tag_low;
  logic [11:0] tag_base;

  always_comb begin
    region   = '0;
    tag_low  = '0;
    tag_base = '0;
    for (int r = 0; r < REMAP_REGIONS; r++) begin
      if (d_match[r]) begin
        region   = region | 5'(r);
        tag_low  = tag_low | region_tag_low[r];
        tag_base = tag_base | region_tag_base[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      w1_found       <= |d_match;
      w1_region      <= region;
      w1_channel_tag <= tag_base + d_tag - tag_low;
    end
  end

endmodule
