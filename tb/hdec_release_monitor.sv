// =============================================================================
// hdec_release_monitor.sv : release order monitor from the ports
// =============================================================================

module hdec_release_monitor
  import hdec_ref_model::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,

  // AHB-Lite, observed
  input  logic             ahb_hsel,
  input  logic [15:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  input  logic [31:0]      ahb_hrdata,
  input  logic             ahb_hreadyout,
  input  logic             ahb_hresp,

  // Channel ports, observed
  input  logic [7:0]       chan_valid,
  input  logic [7:0][33:0] chan_dpa,
  input  logic [7:0][3:0]  chan_host_id,

  output int               violations
);

  // ---------------------------------------------------------------------------
  // Ownership history per block
  // ---------------------------------------------------------------------------
  // owner_now holds the owner mask of the latest ADD over the block and is
  // kept after its RELEASE, and owner_before holds the mask of the ADD ahead
  // of it. A host in only one of the two masks shows which owner a transfer
  // was checked against.
  logic [15:0] owner_now    [BLOCKS];
  logic [15:0] owner_before [BLOCKS];
  bit          allocated    [BLOCKS];
  bit          next_seen    [BLOCKS];

  logic [15:0] saved_now    [BLOCKS];
  logic [15:0] saved_before [BLOCKS];
  bit          saved_allocated [BLOCKS];
  bit          saved_next   [BLOCKS];

  logic [9:0]  extent_start [EXTENTS];
  logic [10:0] extent_count [EXTENTS];

  // Registers as written, and as committed
  logic [2:0]  shadow_gran;
  logic [3:0]  shadow_block_size;
  logic [2:0]  chan_gran;
  logic [3:0]  block_size;
  logic [9:0]  ext_start;
  logic [10:0] ext_count;
  logic [15:0] ext_owner;

  // Command awaiting its result
  logic [1:0]  pending_op;
  logic [7:0]  pending_id;
  logic [9:0]  pending_start;
  logic [10:0] pending_count;
  logic [15:0] pending_owner;

  bit          forget_request;

  initial violations = 0;

  function automatic void forget_all();
    foreach (owner_now[b]) begin
      owner_now[b] = '0;
      owner_before[b] = '0;
      allocated[b] = 1'b0;
      next_seen[b] = 1'b0;
    end
    pending_op = '0;
  endfunction

  function automatic void start_add();
    for (int b = int'(ext_start); b < int'(ext_start) + int'(ext_count) && b < BLOCKS; b++) begin
      saved_now[b] = owner_now[b];
      saved_before[b] = owner_before[b];
      saved_allocated[b] = allocated[b];
      saved_next[b] = next_seen[b];
      if (!allocated[b]) begin
        owner_before[b] = owner_now[b];
        owner_now[b] = ext_owner;
        allocated[b] = 1'b1;
        next_seen[b] = 1'b0;
      end
    end
    pending_op = OP_ADD;
    pending_start = ext_start;
    pending_count = ext_count;
    pending_owner = ext_owner;
  endfunction

  function automatic void undo_add();
    for (int b = int'(pending_start); b < int'(pending_start) + int'(pending_count) && b < BLOCKS; b++) begin
      owner_now[b] = saved_now[b];
      owner_before[b] = saved_before[b];
      allocated[b] = saved_allocated[b];
      next_seen[b] = saved_next[b];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register accesses
  // ---------------------------------------------------------------------------
  function automatic void written(logic [15:0] address, logic [31:0] data);
    case (address)
      ADDR_CHAN_GRAN:  shadow_gran = data[2:0];
      ADDR_BLOCK_SIZE: shadow_block_size = data[3:0];
      ADDR_EXT_START:  ext_start = data[9:0];
      ADDR_EXT_COUNT:  ext_count = data[10:0];
      ADDR_EXT_OWNER:  ext_owner = data[15:0];
      ADDR_CTRL: begin
        if (data[1]) begin
          chan_gran = shadow_gran;
          block_size = shadow_block_size;
        end
        if (data[0]) forget_request = 1'b1;
      end
      ADDR_CMD: begin
        if (data[1:0] == OP_ADD) start_add();
        if (data[1:0] == OP_RELEASE) begin
          pending_op = OP_RELEASE;
          pending_id = data[15:8];
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void read_back(logic [15:0] address, logic [31:0] data);
    if (address != ADDR_CMD_STATUS || pending_op == 2'd0 || data[0] || !data[1]) return;
    if (pending_op == OP_ADD) begin
      if (data[6:4] == RESULT_OK) begin
        extent_start[data[15:8]] = pending_start;
        extent_count[data[15:8]] = pending_count;
      end else begin
        undo_add();
      end
    end
    if (pending_op == OP_RELEASE && data[6:4] == RESULT_OK) begin
      for (int b = int'(extent_start[pending_id]);
           b < int'(extent_start[pending_id]) + int'(extent_count[pending_id]) && b < BLOCKS; b++) begin
        allocated[b] = 1'b0;
      end
    end
    pending_op = '0;
  endfunction

  logic        phase_valid;
  logic        phase_write;
  logic [15:0] phase_address;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      phase_valid = 1'b0;
    end else begin
      if (phase_valid && ahb_hreadyout) begin
        if (!ahb_hresp && phase_write) written(phase_address, ahb_hwdata);
        if (!ahb_hresp && !phase_write) read_back(phase_address, ahb_hrdata);
        phase_valid = 1'b0;
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        phase_valid = 1'b1;
        phase_write = ahb_hwrite;
        phase_address = ahb_haddr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel transfers
  // ---------------------------------------------------------------------------
  function automatic void transfer(int port, logic [33:0] channel_dpa, logic [3:0] host);
    logic [52:0] dpa;
    logic [52:0] block;
    bit now;
    bit earlier;
    dpa = dpa_of_transfer(3'(port), channel_dpa, chan_gran);
    block = dpa >> block_shift(block_size);
    if (block >= 53'(BLOCKS)) return;
    now = owner_now[block][host];
    earlier = owner_before[block][host];
    if (now && !earlier) next_seen[block] = 1'b1;
    if (earlier && !now && next_seen[block]) begin
      violations++;
      $display("BENCH FAIL release monitor at %.3f ns: port %0d sent host %0d to block %0d after its next owner's transfers",
               $realtime, port, host, block);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || forget_request) begin
      forget_all();
      forget_request = 1'b0;
      if (!core_rst_n) begin
        shadow_gran = '0;
        shadow_block_size = '0;
        chan_gran = '0;
        block_size = '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (chan_valid[p]) transfer(p, chan_dpa[p], chan_host_id[p]);
      end
    end
  end

  initial begin
    forget_all();
    forget_request = 1'b0;
    shadow_gran = '0;
    shadow_block_size = '0;
    chan_gran = '0;
    block_size = '0;
  end

endmodule
