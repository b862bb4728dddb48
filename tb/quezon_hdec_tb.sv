// =============================================================================
// quezon_hdec_tb.sv : self-checking top-level testbench
// =============================================================================

module quezon_hdec_tb;

  import hdec_ref_model::*;

  // ===========================================================================
  // Run control
  // ===========================================================================
  localparam real SKEW_NS         = 0.1;
  localparam int  RESET_SETTLE    = 5;
  localparam int  CLEAR_CYCLES    = 256;
  localparam int  BIST_CYCLES     = 2560;
  localparam int  AHB_WAIT_LIMIT  = 400;

  localparam int  RESPONSE_OKAY   = 0;
  localparam int  RESPONSE_ERROR  = 1;
  localparam int  RESPONSE_NONE   = 2;

  string  test_name;
  real    core_period_ns;
  int     errors;
  longint core_cycle;
  longint fabric_cycle;
  longint watchdog_cycles;
  int     core_reset_cycles;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string response_text(int response);
    case (response)
      RESPONSE_OKAY:  return "OKAY";
      RESPONSE_ERROR: return "ERROR";
      default:        return "no response";
    endcase
  endfunction

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real  core_high_ns;
  real  core_low_ns;

  // The period comes from the main process at time 0, and the phases are
  // rounded to whole picoseconds so that the period stays within 1%.
  initial begin
    core_clk = 1'b0;
    #0.25;
    core_high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = real'($rtoi(core_period_ns * 1000.0 + 0.5)) / 1000.0 - core_high_ns;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    fabric_clk = 1'b0;
    forever begin
      fabric_clk = 1'b1;
      #1.0;
      fabric_clk = 1'b0;
      #1.0;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  always @(posedge fabric_clk) fabric_cycle++;

  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        host_req_valid   [LANES];
  logic        host_req_ready   [LANES];
  logic [51:0] host_req_hpa     [LANES];
  logic [11:0] host_req_tag     [LANES];
  logic [2:0]  host_req_opcode  [LANES];
  logic [3:0]  host_req_host_id [LANES];
  logic        host_req_poison  [LANES];
  logic        host_cpl_valid   [LANES];
  logic        host_cpl_ready   [LANES];
  logic [11:0] host_cpl_tag     [LANES];
  logic [3:0]  host_cpl_host_id [LANES];
  logic [2:0]  host_cpl_status  [LANES];

  logic        chan_req_valid   [PORTS];
  logic [39:6] chan_req_dpa     [PORTS];
  logic [11:0] chan_req_tag     [PORTS];
  logic [2:0]  chan_req_opcode  [PORTS];
  logic [3:0]  chan_req_host_id [PORTS];
  logic        chan_req_poison  [PORTS];
  logic [1:0]  chan_req_lane    [PORTS];
  logic        chan_credit      [PORTS];

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  quezon_hdec dut (
    // Host 0
    .host0_req_valid   (host_req_valid[0]),
    .host0_req_ready   (host_req_ready[0]),
    .host0_req_hpa     (host_req_hpa[0]),
    .host0_req_tag     (host_req_tag[0]),
    .host0_req_opcode  (host_req_opcode[0]),
    .host0_req_host_id (host_req_host_id[0]),
    .host0_req_poison  (host_req_poison[0]),
    .host0_cpl_valid   (host_cpl_valid[0]),
    .host0_cpl_ready   (host_cpl_ready[0]),
    .host0_cpl_tag     (host_cpl_tag[0]),
    .host0_cpl_host_id (host_cpl_host_id[0]),
    .host0_cpl_status  (host_cpl_status[0]),
    // Host 1
    .host1_req_valid   (host_req_valid[1]),
    .host1_req_ready   (host_req_ready[1]),
    .host1_req_hpa     (host_req_hpa[1]),
    .host1_req_tag     (host_req_tag[1]),
    .host1_req_opcode  (host_req_opcode[1]),
    .host1_req_host_id (host_req_host_id[1]),
    .host1_req_poison  (host_req_poison[1]),
    .host1_cpl_valid   (host_cpl_valid[1]),
    .host1_cpl_ready   (host_cpl_ready[1]),
    .host1_cpl_tag     (host_cpl_tag[1]),
    .host1_cpl_host_id (host_cpl_host_id[1]),
    .host1_cpl_status  (host_cpl_status[1]),
    // Host 2
    .host2_req_valid   (host_req_valid[2]),
    .host2_req_ready   (host_req_ready[2]),
    .host2_req_hpa     (host_req_hpa[2]),
    .host2_req_tag     (host_req_tag[2]),
    .host2_req_opcode  (host_req_opcode[2]),
    .host2_req_host_id (host_req_host_id[2]),
    .host2_req_poison  (host_req_poison[2]),
    .host2_cpl_valid   (host_cpl_valid[2]),
    .host2_cpl_ready   (host_cpl_ready[2]),
    .host2_cpl_tag     (host_cpl_tag[2]),
    .host2_cpl_host_id (host_cpl_host_id[2]),
    .host2_cpl_status  (host_cpl_status[2]),
    // Host 3
    .host3_req_valid   (host_req_valid[3]),
    .host3_req_ready   (host_req_ready[3]),
    .host3_req_hpa     (host_req_hpa[3]),
    .host3_req_tag     (host_req_tag[3]),
    .host3_req_opcode  (host_req_opcode[3]),
    .host3_req_host_id (host_req_host_id[3]),
    .host3_req_poison  (host_req_poison[3]),
    .host3_cpl_valid   (host_cpl_valid[3]),
    .host3_cpl_ready   (host_cpl_ready[3]),
    .host3_cpl_tag     (host_cpl_tag[3]),
    .host3_cpl_host_id (host_cpl_host_id[3]),
    .host3_cpl_status  (host_cpl_status[3]),
    // Channel port 0
    .chan0_req_valid   (chan_req_valid[0]),
    .chan0_req_dpa     (chan_req_dpa[0]),
    .chan0_req_tag     (chan_req_tag[0]),
    .chan0_req_opcode  (chan_req_opcode[0]),
    .chan0_req_host_id (chan_req_host_id[0]),
    .chan0_req_poison  (chan_req_poison[0]),
    .chan0_req_lane    (chan_req_lane[0]),
    .chan0_credit      (chan_credit[0]),
    // Channel port 1
    .chan1_req_valid   (chan_req_valid[1]),
    .chan1_req_dpa     (chan_req_dpa[1]),
    .chan1_req_tag     (chan_req_tag[1]),
    .chan1_req_opcode  (chan_req_opcode[1]),
    .chan1_req_host_id (chan_req_host_id[1]),
    .chan1_req_poison  (chan_req_poison[1]),
    .chan1_req_lane    (chan_req_lane[1]),
    .chan1_credit      (chan_credit[1]),
    // Channel port 2
    .chan2_req_valid   (chan_req_valid[2]),
    .chan2_req_dpa     (chan_req_dpa[2]),
    .chan2_req_tag     (chan_req_tag[2]),
    .chan2_req_opcode  (chan_req_opcode[2]),
    .chan2_req_host_id (chan_req_host_id[2]),
    .chan2_req_poison  (chan_req_poison[2]),
    .chan2_req_lane    (chan_req_lane[2]),
    .chan2_credit      (chan_credit[2]),
    // Channel port 3
    .chan3_req_valid   (chan_req_valid[3]),
    .chan3_req_dpa     (chan_req_dpa[3]),
    .chan3_req_tag     (chan_req_tag[3]),
    .chan3_req_opcode  (chan_req_opcode[3]),
    .chan3_req_host_id (chan_req_host_id[3]),
    .chan3_req_poison  (chan_req_poison[3]),
    .chan3_req_lane    (chan_req_lane[3]),
    .chan3_credit      (chan_credit[3]),
    // Channel port 4
    .chan4_req_valid   (chan_req_valid[4]),
    .chan4_req_dpa     (chan_req_dpa[4]),
    .chan4_req_tag     (chan_req_tag[4]),
    .chan4_req_opcode  (chan_req_opcode[4]),
    .chan4_req_host_id (chan_req_host_id[4]),
    .chan4_req_poison  (chan_req_poison[4]),
    .chan4_req_lane    (chan_req_lane[4]),
    .chan4_credit      (chan_credit[4]),
    // Channel port 5
    .chan5_req_valid   (chan_req_valid[5]),
    .chan5_req_dpa     (chan_req_dpa[5]),
    .chan5_req_tag     (chan_req_tag[5]),
    .chan5_req_opcode  (chan_req_opcode[5]),
    .chan5_req_host_id (chan_req_host_id[5]),
    .chan5_req_poison  (chan_req_poison[5]),
    .chan5_req_lane    (chan_req_lane[5]),
    .chan5_credit      (chan_credit[5]),
    // Channel port 6
    .chan6_req_valid   (chan_req_valid[6]),
    .chan6_req_dpa     (chan_req_dpa[6]),
    .chan6_req_tag     (chan_req_tag[6]),
    .chan6_req_opcode  (chan_req_opcode[6]),
    .chan6_req_host_id (chan_req_host_id[6]),
    .chan6_req_poison  (chan_req_poison[6]),
    .chan6_req_lane    (chan_req_lane[6]),
    .chan6_credit      (chan_credit[6]),
    // Channel port 7
    .chan7_req_valid   (chan_req_valid[7]),
    .chan7_req_dpa     (chan_req_dpa[7]),
    .chan7_req_tag     (chan_req_tag[7]),
    .chan7_req_opcode  (chan_req_opcode[7]),
    .chan7_req_host_id (chan_req_host_id[7]),
    .chan7_req_poison  (chan_req_poison[7]),
    .chan7_req_lane    (chan_req_lane[7]),
    .chan7_credit      (chan_credit[7]),
    // AHB-Lite
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    // Clocks and resets
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    // Test
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ===========================================================================
  // Release order monitor
  // ===========================================================================
  logic [7:0]       monitor_valid;
  logic [7:0][33:0] monitor_dpa;
  logic [7:0][3:0]  monitor_host_id;
  int               monitor_violations;

  for (genvar p = 0; p < PORTS; p++) begin : g_monitor_port
    assign monitor_valid[p] = chan_req_valid[p];
    assign monitor_dpa[p] = chan_req_dpa[p];
    assign monitor_host_id[p] = chan_req_host_id[p];
  end

  hdec_release_monitor u_release_monitor (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .chan_valid    (monitor_valid),
    .chan_dpa      (monitor_dpa),
    .chan_host_id  (monitor_host_id),
    .violations    (monitor_violations)
  );

  // ===========================================================================
  // Reference state and its versions
  // ===========================================================================
  // Every change that requests can see (commit, table writes, activation,
  // BIST clear, reset) makes a new version. A version may take effect from
  // its issue cycle and surely has by its done cycle, so a request may match
  // any version in that window, and the versions matched by one lane must not
  // go backwards in acceptance order.
  hdec_ref_state model;
  hdec_ref_state shadow;
  inject_t       inject;

  hdec_ref_state version_state   [$];
  longint        version_issue   [$];
  longint        version_done    [$];
  bit            version_drain   [$];
  bit            version_release [$];
  int            version_base;

  function automatic int push_version(bit drain, bit release_kind);
    version_state.push_back(model.copy());
    version_issue.push_back(core_cycle);
    version_done.push_back(-1);
    version_drain.push_back(drain);
    version_release.push_back(release_kind);
    return version_state.size() - 1;
  endfunction

  function automatic void close_version(int version);
    if (version >= version_base) version_done[version] = core_cycle;
  endfunction

  function automatic int settled_version(longint cycle);
    for (int v = version_state.size() - 1; v > version_base; v--) begin
      if (version_done[v] >= 0 && version_done[v] <= cycle) return v;
    end
    return version_base;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  class pending_request;
    request_t request;
    int       lane;
    int       order;
    longint   accepted;
    int       next_version;
    bit       closed;
    outcome_t candidate [$];
    int       candidate_version [$];
    bit       resolved;
    int       matched [$];
    outcome_t seen;
    longint   seen_cycle;
  endclass

  pending_request lane_pending [LANES][$];
  int       lane_sequence      [LANES];
  int       lane_floor         [LANES];
  int       last_completion    [LANES];
  int       last_sent          [LANES][PORTS];
  longint   lane_accepted      [LANES];
  longint   lane_passed        [LANES];
  longint   lane_rejected      [LANES];
  int       last_transfer_latency   [LANES];
  int       last_completion_latency [LANES];
  longint   ecc_corrected_expected;
  longint   ecc_uncorrectable_expected;
  int       ecc_uncertain;
  longint   host_transfers     [16];
  longint   dropped_by_reset;

  // A failed QUERY leaves the QUERY_* registers as the last good one set them
  logic [31:0] query_words [7];

  // Aliasing check: one decoder must never send two lines to one place
  bit          alias_check;
  logic [51:0] alias_line [logic [39:0]];

  // A commit or BIST drains the lanes first, so a request accepted before one
  // is issued never sees it or anything after it.
  function automatic void extend_candidates(pending_request pending);
    while (!pending.closed && pending.next_version < version_state.size()) begin
      if (version_drain[pending.next_version] && version_issue[pending.next_version] > pending.accepted) begin
        pending.closed = 1'b1;
      end else begin
        pending.candidate.push_back(version_state[pending.next_version].check(pending.request, pending.lane));
        pending.candidate_version.push_back(pending.next_version);
        pending.next_version++;
      end
    end
  endfunction

  function automatic string candidates_text(pending_request pending);
    string text;
    text = "";
    foreach (pending.candidate[c]) begin
      text = {text, $sformatf("\n      version %0d: %s", pending.candidate_version[c], outcome_text(pending.candidate[c]))};
    end
    return text;
  endfunction

  function automatic void retire(int lane);
    pending_request pending;
    int chosen;
    while (lane_pending[lane].size() != 0 && lane_pending[lane][0].resolved) begin
      pending = lane_pending[lane].pop_front();
      chosen = -1;
      foreach (pending.matched[m]) begin
        if (pending.matched[m] >= lane_floor[lane] && (chosen < 0 || pending.matched[m] < chosen)) chosen = pending.matched[m];
      end
      if (chosen < 0) begin
        fail($sformatf("lane %0d request %0d (%s) matched only settings older than an earlier request of its lane saw (version %0d)",
                       lane, pending.order, request_text(pending.request), lane_floor[lane]));
      end else begin
        lane_floor[lane] = chosen;
      end
    end
  endfunction

  function automatic void resolve(pending_request pending, outcome_t seen);
    int latest;
    int corrected;
    int uncorrectable;
    decode_t where;
    logic [39:0] key;
    logic [51:0] line;
    pending.resolved = 1'b1;
    pending.seen = seen;
    pending.seen_cycle = core_cycle;

    // ECC events that the read counted
    corrected = 0;
    uncorrectable = 0;
    foreach (pending.candidate[c]) begin
      if (same_outcome(pending.candidate[c], seen)) begin
        corrected += int'(pending.candidate[c].corrected);
        uncorrectable += int'(pending.candidate[c].uncorrectable);
      end
    end
    if (corrected == pending.matched.size()) ecc_corrected_expected++;
    else if (corrected != 0) ecc_uncertain++;
    if (uncorrectable == pending.matched.size()) ecc_uncorrectable_expected++;
    else if (uncorrectable != 0) ecc_uncertain++;

    if (seen.completion) begin
      if (pending.order < last_completion[pending.lane]) begin
        fail($sformatf("lane %0d completion of request %0d came after that of request %0d", pending.lane,
                       pending.order, last_completion[pending.lane]));
      end
      last_completion[pending.lane] = pending.order;
      last_completion_latency[pending.lane] = int'(core_cycle - pending.accepted);
      lane_rejected[pending.lane]++;
      return;
    end

    if (pending.order < last_sent[pending.lane][seen.port]) begin
      fail($sformatf("lane %0d request %0d left on port %0d after request %0d of the same lane", pending.lane,
                     pending.order, seen.port, last_sent[pending.lane][seen.port]));
    end
    last_sent[pending.lane][seen.port] = pending.order;
    last_transfer_latency[pending.lane] = int'(core_cycle - pending.accepted);
    lane_passed[pending.lane]++;
    host_transfers[seen.host_id]++;

    // A request checked before a release must leave before the release ends
    latest = 0;
    foreach (pending.matched[m]) if (pending.matched[m] > latest) latest = pending.matched[m];
    for (int v = latest + 1; v < version_state.size(); v++) begin
      if (version_release[v] && version_done[v] >= 0 && version_done[v] < core_cycle) begin
        fail($sformatf("lane %0d request %0d (%s) passed only before a release that ended at cycle %0d, yet left on port %0d now",
                       pending.lane, pending.order, request_text(pending.request), version_done[v], seen.port));
        break;
      end
    end

    if (alias_check) begin
      where = version_state[pending.matched[0]].decode(pending.request.hpa);
      key = {where.decoder, seen.port, seen.dpa};
      line = {pending.request.hpa[51:6], 6'd0};
      if (alias_line.exists(key) && alias_line[key] != line) begin
        fail($sformatf("decoder %0d sent lines %013h and %013h to port %0d channel address %09h", where.decoder,
                       alias_line[key], line, seen.port, seen.dpa));
      end
      alias_line[key] = line;
    end
  endfunction

  function automatic void observe_outcome(outcome_t seen);
    pending_request pending;
    int lane;
    lane = int'(seen.lane);
    for (int i = 0; i < lane_pending[lane].size(); i++) begin
      pending = lane_pending[lane][i];
      if (!pending.resolved) begin
        extend_candidates(pending);
        foreach (pending.candidate[c]) begin
          if (same_outcome(pending.candidate[c], seen)) pending.matched.push_back(pending.candidate_version[c]);
        end
        if (pending.matched.size() != 0) begin
          resolve(pending, seen);
          retire(lane);
          return;
        end
      end
    end
    if (lane_pending[lane].size() != 0) begin
      pending = lane_pending[lane][0];
      extend_candidates(pending);
      fail($sformatf("unexpected %s; oldest open request of lane %0d is %0d (%s), accepted at cycle %0d, expecting one of:%s",
                     outcome_text(seen), lane, pending.order, request_text(pending.request), pending.accepted,
                     candidates_text(pending)));
    end else begin
      fail($sformatf("unexpected %s; lane %0d has no open request", outcome_text(seen), lane));
    end
  endfunction

  function automatic int open_requests();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++) count += lane_pending[l].size();
    return count;
  endfunction

  function automatic void report_open();
    pending_request pending;
    for (int l = 0; l < LANES; l++) begin
      if (lane_pending[l].size() != 0) begin
        pending = lane_pending[l][0];
        extend_candidates(pending);
        fail($sformatf("lane %0d: %0d requests without an outcome; oldest is %0d (%s), accepted at cycle %0d, expecting one of:%s",
                       l, lane_pending[l].size(), pending.order, request_text(pending.request), pending.accepted,
                       candidates_text(pending)));
      end
    end
  endfunction

  // ===========================================================================
  // Host traffic
  // ===========================================================================
  localparam int PATTERN_OFF     = 0;
  localparam int PATTERN_PORT    = 1;
  localparam int PATTERN_BLOCKS  = 2;
  localparam int PATTERN_ALIGNED = 3;
  localparam int PATTERN_DECODE  = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;

  int          lane_pattern  [LANES];
  int          lane_rate     [LANES];
  int          lane_port     [LANES];
  int          lane_spread   [LANES];
  longint      lane_turn     [LANES];
  int          lane_first    [LANES];
  int          lane_last     [LANES];
  logic [15:0] lane_hosts    [LANES];
  int          lane_writes   [LANES];
  int          lane_high_tags [LANES];
  int          lane_poison   [LANES];
  logic [10:0] lane_tag_count [LANES];
  longint      lane_line     [LANES];
  request_t    lane_queue    [LANES][$];
  request_t    offered       [LANES];
  bit          accepted_now  [LANES];
  int          cpl_mode      [LANES];

  function automatic int pick_host(logic [15:0] hosts);
    int host;
    if (hosts == 0) return 0;
    do host = $urandom_range(15); while (!hosts[host]);
    return host;
  endfunction

  function automatic logic [11:0] next_tag(int lane, bit high);
    lane_tag_count[lane]++;
    return {high, lane_tag_count[lane]};
  endfunction

  // A line of a block, placed on a port; port -1 leaves the line's own
  function automatic logic [52:0] line_in_block(int block, int port);
    logic [52:0] dpa;
    int s;
    int g;
    s = block_shift(model.block_size);
    g = 6 + int'(model.chan_gran);
    dpa = (53'(block) << s) | (53'({$urandom, $urandom}) & ((53'd1 << s) - 1));
    dpa[5:0] = '0;
    if (port >= 0) begin
      dpa = dpa & ~(53'd7 << g);
      dpa = dpa | (53'(port) << g);
    end
    return dpa;
  endfunction

  // Request through decoder 0, which every run sets up 1-way
  function automatic request_t make_request(int lane, int block, int port, int host, bit write, bit high_tag);
    request_t request;
    request.hpa = hpa_of_dpa(model.decoder[0], line_in_block(block, port));
    request.tag = next_tag(lane, high_tag);
    request.opcode = write ? 3'(2 * $urandom_range(3) + 1) : 3'(2 * $urandom_range(3));
    request.host_id = 4'(host);
    request.poison = 1'b0;
    return request;
  endfunction

  function automatic request_t decode_request(int lane);
    request_t request;
    decoder_t decoder;
    longint unsigned span;
    logic [52:0] dpa;
    int d;
    d = $urandom_range(DECODERS - 1);
    decoder = model.decoder[d];
    request.hpa = 52'({$urandom, $urandom});
    if ($urandom_range(9) == 0 || !decoder_legal(decoder)) begin
      request.hpa[51:28] = 24'h0F0 + 24'($urandom_range(16'h1A0));
    end else if ($urandom_range(1) == 0) begin
      request.hpa[51:28] = decoder.base + 24'($urandom_range(int'(decoder.size) - 1));
    end else begin
      span = (longint'(decoder.size) << 28) / longint'(ways_of(decoder.iw));
      dpa = 53'((longint'(decoder.dpa_base) << 28) + (longint'({$urandom, $urandom}) % span));
      request.hpa = hpa_of_dpa(decoder, dpa);
    end
    request.hpa[5:0] = '0;
    request.tag = next_tag(lane, 1'($urandom_range(1)));
    request.opcode = 3'($urandom_range(7));
    request.host_id = 4'($urandom_range(15));
    request.poison = 1'($urandom_range(1));
    return request;
  endfunction

  function automatic request_t next_request(int lane);
    request_t request;
    int block;
    lane_turn[lane]++;
    case (lane_pattern[lane])
      PATTERN_PORT, PATTERN_BLOCKS: begin
        block = $urandom_range(lane_last[lane], lane_first[lane]);
        request = make_request(lane, block,
                               lane_pattern[lane] == PATTERN_PORT ? lane_port[lane] + int'(lane_turn[lane] % lane_spread[lane]) : -1,
                               pick_host(lane_hosts[lane]), $urandom_range(99) < lane_writes[lane],
                               $urandom_range(99) < lane_high_tags[lane]);
        request.poison = $urandom_range(99) < lane_poison[lane];
      end
      PATTERN_ALIGNED: begin
        request = make_request(lane, lane_first[lane], -1, pick_host(lane_hosts[lane]), 1'b0, 1'b0);
        request.hpa = hpa_of_dpa(model.decoder[0],
                                 (53'(lane_first[lane]) << block_shift(model.block_size)) + 53'(lane_line[lane] << 6));
        lane_line[lane]++;
      end
      default: request = decode_request(lane);
    endcase
    return request;
  endfunction

  function automatic void set_lane(int lane, int pattern, int rate, int port, int first, int last,
                                   logic [15:0] hosts, int writes);
    lane_pattern[lane] = pattern;
    lane_rate[lane] = rate;
    lane_port[lane] = port;
    lane_spread[lane] = 1;
    lane_first[lane] = first;
    lane_last[lane] = last;
    lane_hosts[lane] = hosts;
    lane_writes[lane] = writes;
    lane_high_tags[lane] = 0;
    lane_poison[lane] = 0;
  endfunction

  function automatic void lanes_off();
    for (int l = 0; l < LANES; l++) lane_pattern[l] = PATTERN_OFF;
  endfunction

  // Probes are listed first and made into requests by flush_probes alone.
  // Functions are inlined into each unrolled loop that calls them, and the
  // request builder at every probe site grew the main process past what the
  // C++ compiler can take.
  typedef struct {
    int          lane;
    bit          by_address;
    logic [23:0] high;
    int          block;
    int          host;
    int          tag;
    int          write;
  } probe_t;

  probe_t probe_list [$];

  // Lane -1 is every lane. Host, tag and write of -1 are random.
  function automatic probe_t new_probe(int lane);
    probe_t probe;
    probe.lane = lane;
    probe.by_address = 1'b0;
    probe.high = '0;
    probe.block = 0;
    probe.host = -1;
    probe.tag = -1;
    probe.write = -1;
    return probe;
  endfunction

  // By address: any decoder, the rest of the address random. By block: a
  // line of that block through decoder 0.
  function automatic void flush_probes();
    probe_t probe;
    request_t request;
    int host;
    while (probe_list.size() != 0) begin
      probe = probe_list.pop_front();
      for (int l = 0; l < LANES; l++) begin
        if (probe.lane < 0 || probe.lane == l) begin
          host = probe.host < 0 ? $urandom_range(15) : probe.host;
          if (probe.by_address) begin
            request = '0;
            request.hpa = {probe.high, 22'($urandom), 6'd0};
            request.tag = next_tag(l, 1'($urandom_range(1)));
            request.opcode = 3'($urandom_range(7));
            request.host_id = 4'(host);
          end else begin
            request = make_request(l, probe.block, -1, host, probe.write < 0 ? 1'($urandom_range(1)) : 1'(probe.write), 1'b0);
            request.poison = 1'($urandom_range(1));
          end
          if (probe.tag >= 0) request.tag = 12'(probe.tag);
          lane_queue[l].push_back(request);
        end
      end
    end
  endfunction

  function automatic longint total_accepted();
    return lane_accepted[0] + lane_accepted[1] + lane_accepted[2] + lane_accepted[3];
  endfunction

  // ===========================================================================
  // Channel engines
  // ===========================================================================
  localparam int CREDIT_AT_ONCE   = 0;
  localparam int CREDIT_WITHHELD  = 1;
  localparam int CREDIT_RANDOM    = 2;

  int     credit_mode  [PORTS];
  int     credit_owed  [PORTS];
  int     credit_limit;
  longint port_sends   [PORTS];
  longint port_lane_sends [PORTS][LANES];
  longint port_lane_last  [PORTS][LANES];
  longint port_lane_before[PORTS][LANES];
  int     rate_violations;

  // Round-robin check at one port
  int     fair_port;
  bit     fair_armed;
  int     fair_others  [LANES];

  // Transfers to one block by host, for order across an owner change
  int     watch_block;
  longint watch_count  [16];
  longint watch_first  [16];
  longint watch_last   [16];

  function automatic void watch(int block);
    watch_block = block;
    foreach (watch_count[h]) begin
      watch_count[h] = 0;
      watch_first[h] = -1;
      watch_last[h] = -1;
    end
  endfunction

  function automatic void watch_transfer(outcome_t seen);
    logic [52:0] dpa;
    int host;
    if (watch_block < 0) return;
    dpa = dpa_of_transfer(seen.port, seen.dpa, model.chan_gran);
    if ((dpa >> block_shift(model.block_size)) != 53'(watch_block)) return;
    host = int'(seen.host_id);
    if (watch_count[host] == 0) watch_first[host] = core_cycle;
    watch_last[host] = core_cycle;
    watch_count[host]++;
  endfunction

  // ===========================================================================
  // Core clock edge: sample, then drive
  // ===========================================================================
  int     core_reset_edges;
  bit     reset_seen;
  bit     in_reset;
  bit     awaiting_ready;
  longint release_cycle;
  longint first_ready_gap;
  longint ready_low_until;
  longint ready_watch_from;
  longint ready_rise;
  bit     hold_expected;
  bit     cpl_waiting   [LANES];
  outcome_t cpl_previous [LANES];

  function automatic void reset_scoreboard();
    for (int l = 0; l < LANES; l++) begin
      dropped_by_reset += lane_pending[l].size();
      lane_pending[l].delete();
      lane_sequence[l] = 0;
      last_completion[l] = -1;
      for (int p = 0; p < PORTS; p++) last_sent[l][p] = -1;
      cpl_waiting[l] = 1'b0;
    end
    model = new();
    shadow = new();
    inject = '0;
    version_base = push_version(1'b0, 1'b0);
    close_version(version_base);
    for (int l = 0; l < LANES; l++) lane_floor[l] = version_base;
    for (int p = 0; p < PORTS; p++) credit_owed[p] = 0;
    credit_limit = 8;
    foreach (query_words[i]) query_words[i] = '0;
  endfunction

  function automatic void accept(int lane);
    pending_request pending;
    pending = new();
    pending.request = offered[lane];
    pending.lane = lane;
    pending.order = lane_sequence[lane];
    pending.accepted = core_cycle;
    pending.next_version = settled_version(core_cycle);
    lane_sequence[lane]++;
    lane_pending[lane].push_back(pending);
    lane_accepted[lane]++;
  endfunction

  function automatic void sample_core_edge();
    outcome_t seen;
    bit any_ready;

    // Reset, as seen at the port. Outputs mean nothing before the first reset
    // has acted, since registers and memories start random.
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == RESET_SETTLE) begin
        reset_scoreboard();
        reset_seen = 1'b1;
      end
    end else if (core_reset_edges != 0) begin
      core_reset_edges = 0;
      release_cycle = core_cycle;
      awaiting_ready = 1'b1;
      ready_watch_from = core_cycle;
      ready_rise = -1;
    end
    in_reset = core_reset_edges >= RESET_SETTLE;
    if (!reset_seen) return;

    // Host requests
    any_ready = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      accepted_now[l] = host_req_valid[l] && host_req_ready[l];
      if (host_req_ready[l]) any_ready = 1'b1;
      if (host_req_ready[l] && in_reset) fail($sformatf("host%0d_req_ready high during core reset", l));
      if (host_req_ready[l] && core_cycle < ready_low_until) begin
        fail($sformatf("host%0d_req_ready high %0d cycles before BIST and the clear could end", l, ready_low_until - core_cycle));
      end
      if (accepted_now[l]) begin
        if (hold_expected) fail($sformatf("lane %0d accepted a request while all lanes should be held", l));
        accept(l);
      end
    end
    if (any_ready && ready_rise < 0 && ready_watch_from >= 0) ready_rise = core_cycle;
    if (awaiting_ready && core_rst_n) begin
      if (any_ready) begin
        first_ready_gap = core_cycle - release_cycle;
        $display("host ready rose %0d cycles after core reset", first_ready_gap);
        if (first_ready_gap < CLEAR_CYCLES) begin
          fail($sformatf("host ready rose %0d cycles after core reset, before the 1,024-entry clear could end", first_ready_gap));
        end
        awaiting_ready = 1'b0;
      end else if (core_cycle - release_cycle > 2000) begin
        fail("host ready still low 2,000 cycles after core reset");
        awaiting_ready = 1'b0;
      end
    end

    // Completions
    for (int l = 0; l < LANES; l++) begin
      if (host_cpl_valid[l]) begin
        seen = '0;
        seen.completion = 1'b1;
        seen.lane = 2'(l);
        seen.tag = host_cpl_tag[l];
        seen.host_id = host_cpl_host_id[l];
        seen.status = host_cpl_status[l];
        if (in_reset) fail($sformatf("host%0d_cpl_valid high during core reset", l));
        if (cpl_waiting[l] && seen != cpl_previous[l]) begin
          fail($sformatf("host%0d completion changed while waiting for ready: %s, then %s", l,
                         outcome_text(cpl_previous[l]), outcome_text(seen)));
        end
        if (host_cpl_ready[l]) begin
          cpl_waiting[l] = 1'b0;
          if (!in_reset) observe_outcome(seen);
        end else begin
          cpl_waiting[l] = 1'b1;
          cpl_previous[l] = seen;
        end
      end else begin
        if (cpl_waiting[l] && core_rst_n) fail($sformatf("host%0d_cpl_valid fell before ready", l));
        cpl_waiting[l] = 1'b0;
      end
    end

    // Channel transfers and credits
    for (int p = 0; p < PORTS; p++) begin
      if (chan_req_valid[p]) begin
        seen = '0;
        seen.port = 3'(p);
        seen.dpa = chan_req_dpa[p];
        seen.tag = chan_req_tag[p];
        seen.opcode = chan_req_opcode[p];
        seen.host_id = chan_req_host_id[p];
        seen.poison = chan_req_poison[p];
        seen.lane = chan_req_lane[p];
        if (in_reset) begin
          fail($sformatf("chan%0d_req_valid high during core reset", p));
        end else begin
          if (credit_owed[p] >= credit_limit) begin
            fail($sformatf("port %0d sent with no credit (%0d sent and not returned, %0d credits)", p, credit_owed[p], credit_limit));
          end
          credit_owed[p]++;
          port_sends[p]++;
          port_lane_sends[p][seen.lane]++;
          // Bursts of at most two sends in consecutive cycles
          if (core_cycle - port_lane_before[p][seen.lane] < 3) begin
            if (rate_violations == 0) fail($sformatf("lane %0d sent to port %0d in three cycles running", seen.lane, p));
            rate_violations++;
          end
          port_lane_before[p][seen.lane] = port_lane_last[p][seen.lane];
          port_lane_last[p][seen.lane] = core_cycle;
          if (fair_armed && p == fair_port) begin
            for (int l = 0; l < LANES; l++) begin
              if (l == int'(seen.lane)) begin
                fair_others[l] = 0;
              end else begin
                fair_others[l]++;
                if (fair_others[l] > 3) fail($sformatf("lane %0d waited %0d sends of other lanes at port %0d", l, fair_others[l], p));
              end
            end
          end
          watch_transfer(seen);
          observe_outcome(seen);
        end
      end
      if (chan_credit[p] && credit_owed[p] > 0) credit_owed[p]--;
    end
  endfunction

  function automatic void drive_core_inputs();
    for (int l = 0; l < LANES; l++) begin
      if (accepted_now[l] || !host_req_valid[l]) begin
        if (lane_queue[l].size() != 0) begin
          offered[l] = lane_queue[l].pop_front();
          host_req_valid[l] = 1'b1;
        end else if (lane_pattern[l] != PATTERN_OFF && $urandom_range(99) < lane_rate[l]) begin
          offered[l] = next_request(l);
          host_req_valid[l] = 1'b1;
        end else begin
          host_req_valid[l] = 1'b0;
        end
        host_req_hpa[l] = offered[l].hpa;
        host_req_tag[l] = offered[l].tag;
        host_req_opcode[l] = offered[l].opcode;
        host_req_host_id[l] = offered[l].host_id;
        host_req_poison[l] = offered[l].poison;
      end
      case (cpl_mode[l])
        READY_NEVER:  host_cpl_ready[l] = 1'b0;
        READY_RANDOM: host_cpl_ready[l] = 1'($urandom_range(1));
        default:      host_cpl_ready[l] = 1'b1;
      endcase
    end
    for (int p = 0; p < PORTS; p++) begin
      case (credit_mode[p])
        CREDIT_WITHHELD: chan_credit[p] = 1'b0;
        CREDIT_RANDOM:   chan_credit[p] = core_rst_n && credit_owed[p] > 0 && $urandom_range(1) == 1;
        default:         chan_credit[p] = core_rst_n && credit_owed[p] > 0;
      endcase
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    sample_core_edge();
    #(SKEW_NS);
    drive_core_inputs();
  end

  // Fabric side: the slave's reset state
  // The clock's first rise at time 0 is no edge to a netlist whose clock
  // tree starts high, so reset edges are counted from the second one.
  int fabric_reset_edges;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && $realtime > 0.0) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 4 && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("AHB slave not in its reset state during fabric reset (hreadyout %0d, hresp %0d)", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================
  task automatic ahb_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_align();
    @(posedge fabric_clk);
    #(SKEW_NS);
  endtask

  // Starts at once; call just after a fabric_clk edge. A fabric reset ends it
  // with no response, as the master would be reset too.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int response,
                              output int waits);
    bit error_started;
    rdata = '0;
    response = RESPONSE_NONE;
    waits = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;

    // Address phase
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        #(SKEW_NS);
        ahb_idle_bus();
        return;
      end
      if (ahb_hready) break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase at %03h not accepted", address));
        #(SKEW_NS);
        ahb_idle_bus();
        return;
      end
    end
    #(SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;

    // Data phase
    waits = 0;
    error_started = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        #(SKEW_NS);
        ahb_idle_bus();
        return;
      end
      if (ahb_hreadyout) begin
        response = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
        rdata = ahb_hrdata;
        if (ahb_hresp && !error_started) fail($sformatf("one-cycle ERROR response at %03h", address));
        break;
      end
      error_started = ahb_hresp;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB data phase at %03h never completed", address));
        break;
      end
    end
    #(SKEW_NS);
    ahb_idle_bus();
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================
  function automatic void shadow_written(logic [15:0] address, logic [31:0] data);
    int d;
    int r;
    if (address >= 16'h100 && address < 16'h200 && address[4] == 1'b0) begin
      d = int'((address - 16'h100) >> 5);
      case (address[3:2])
        2'd0: shadow.decoder[d].base = data[23:0];
        2'd1: shadow.decoder[d].size = data[23:0];
        2'd2: begin
          shadow.decoder[d].iw = data[3:0];
          shadow.decoder[d].ig = data[6:4];
          shadow.decoder[d].position = data[11:8];
        end
        default: shadow.decoder[d].dpa_base = data[14:0];
      endcase
    end
    if (address >= 16'h200 && address < 16'(16'h200 + 16 * REGIONS)) begin
      r = int'((address - 16'h200) >> 4);
      case (address[3:2])
        2'd0: shadow.region[r].valid = data[0];
        2'd1: shadow.region[r].host_mask = data[15:0];
        2'd2: begin
          shadow.region[r].tag_low = data[11:0];
          shadow.region[r].tag_high = data[27:16];
        end
        default: shadow.region[r].tag_base = data[11:0];
      endcase
    end
    case (address)
      ADDR_CHAN_GRAN:    shadow.chan_gran = data[2:0];
      ADDR_BLOCK_SIZE:   shadow.block_size = data[3:0];
      ADDR_CHAN_CREDITS: credit_limit = int'(data[5:0]);
      ADDR_ECC_INJECT: begin
        inject.bit_a = data[5:0];
        inject.bit_b = data[13:8];
        inject.enable_a = data[16];
        inject.enable_b = data[17];
      end
      default: ;
    endcase
  endfunction

  // Accesses are queued and run by the one process below, so that the
  // transfer and its checks are compiled once rather than at every call.
  localparam int START_ALIGNED = 0;
  localparam int START_AT_ONCE = 1;

  localparam int CHECK_NONE     = 0;
  localparam int CHECK_RESPONSE = 1;
  localparam int CHECK_VALUE    = 2;

  typedef struct {
    int          start;
    int          check;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          expected;
    logic [2:0]  size;
  } ahb_job_t;

  ahb_job_t    job_queue [$];
  bit          job_busy;
  logic [31:0] job_rdata;
  int          job_response;
  int          job_waits;

  // The core loads CHAN_CREDITS somewhere between the address phase and the
  // OKAY, so the channel engines allow the larger count meanwhile.
  initial begin
    ahb_job_t job;
    int old_limit;
    job_busy = 1'b0;
    forever begin
      wait (job_queue.size() != 0);
      job_busy = 1'b1;
      job = job_queue.pop_front();
      if (job.start == START_ALIGNED) ahb_align();
      old_limit = credit_limit;
      if (job.write && job.address == ADDR_CHAN_CREDITS && int'(job.data[5:0]) > credit_limit) credit_limit = int'(job.data[5:0]);
      ahb_transfer(job.write, job.address, job.write ? job.data : 32'h0, job.size, job_rdata, job_response, job_waits);
      if (job.write && job.address == ADDR_CHAN_CREDITS) credit_limit = old_limit;
      if (job.write && job_response == RESPONSE_OKAY) shadow_written(job.address, job.data);
      if (job.check == CHECK_RESPONSE && job_response != job.expected) begin
        fail($sformatf("%s %03h%s got %s, expected %s", job.write ? "write" : "read", job.address,
                       job.write ? $sformatf(" = %08h", job.data) : "", response_text(job_response),
                       response_text(job.expected)));
      end
      if (job.check == CHECK_VALUE) begin
        if (job_response != RESPONSE_OKAY) fail($sformatf("read %03h got %s", job.address, response_text(job_response)));
        else if ((job_rdata & job.mask) != (job.data & job.mask)) begin
          fail($sformatf("read %03h = %08h, expected %08h (mask %08h)", job.address, job_rdata, job.data, job.mask));
        end
      end
      job_busy = job_queue.size() != 0;
    end
  end

  function automatic void post(int start, int check, bit write, logic [15:0] address, logic [31:0] data,
                               logic [31:0] mask, int expected, logic [2:0] size);
    ahb_job_t job;
    job.start = start;
    job.check = check;
    job.write = write;
    job.address = address;
    job.data = data;
    job.mask = mask;
    job.expected = expected;
    job.size = size;
    job_queue.push_back(job);
  endfunction

  function automatic void post_write(logic [15:0] address, logic [31:0] data, int expected = RESPONSE_OKAY);
    post(START_ALIGNED, CHECK_RESPONSE, 1'b1, address, data, '0, expected, 3'd2);
  endfunction

  function automatic void post_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    post(START_ALIGNED, CHECK_VALUE, 1'b0, address, expected, mask, RESPONSE_OKAY, 3'd2);
  endfunction

  task automatic run_jobs();
    wait (job_queue.size() == 0 && !job_busy);
  endtask

  // A transfer that starts now, with no checks
  task automatic ahb_now(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                         output logic [31:0] rdata, output int response, output int waits);
    post(START_AT_ONCE, CHECK_NONE, write, address, data, '0, 0, size);
    run_jobs();
    rdata = job_rdata;
    response = job_response;
    waits = job_waits;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    post_write(address, data);
    run_jobs();
  endtask

  task automatic reg_write_expect(logic [15:0] address, logic [31:0] data, int expected);
    post_write(address, data, expected);
    run_jobs();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    post(START_ALIGNED, CHECK_RESPONSE, 1'b0, address, '0, '0, RESPONSE_OKAY, 3'd2);
    run_jobs();
    data = job_rdata;
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    post_expect(address, expected, mask);
    run_jobs();
  endtask

  function automatic void write_decoder(int d, decoder_t decoder);
    post_write(addr_dec_base(d), 32'(decoder.base));
    post_write(addr_dec_size(d), 32'(decoder.size));
    post_write(addr_dec_ctrl(d), {20'd0, decoder.position, 1'b0, decoder.ig, decoder.iw});
    post_write(addr_dec_dpa_base(d), 32'(decoder.dpa_base));
  endfunction

  function automatic void write_region(int r, region_t region);
    post_write(addr_region_ctrl(r), 32'(region.valid));
    post_write(addr_region_host_mask(r), 32'(region.host_mask));
    post_write(addr_region_tags(r), {4'd0, region.tag_high, 4'd0, region.tag_low});
    post_write(addr_region_tag_base(r), 32'(region.tag_base));
  endfunction

  function automatic decoder_t make_decoder(logic [23:0] base, logic [23:0] size, logic [3:0] iw, logic [2:0] ig,
                                            logic [3:0] position, logic [14:0] dpa_base);
    decoder_t decoder;
    decoder.base = base;
    decoder.size = size;
    decoder.iw = iw;
    decoder.ig = ig;
    decoder.position = position;
    decoder.dpa_base = dpa_base;
    return decoder;
  endfunction

  function automatic region_t make_region(logic [15:0] hosts, logic [11:0] low, logic [11:0] high, logic [11:0] base);
    region_t region;
    region.valid = 1'b1;
    region.host_mask = hosts;
    region.tag_low = low;
    region.tag_high = high;
    region.tag_base = base;
    return region;
  endfunction

  function automatic extent_t make_extent(int start, int count, logic [15:0] owner, logic [15:0] write,
                                          bit poison, int remap);
    extent_t extent;
    extent.allocated = 1'b0;
    extent.start = 10'(start);
    extent.count = 11'(count);
    extent.owner = owner;
    extent.write = write;
    extent.poison = poison;
    extent.remap = 5'(remap);
    extent.tag = {$urandom, $urandom, $urandom, $urandom};
    return extent;
  endfunction

  // ===========================================================================
  // Waiting
  // ===========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  function automatic bit lane_quiet(int lane);
    return lane_queue[lane].size() == 0 && !host_req_valid[lane] && lane_pending[lane].size() == 0;
  endfunction

  // Polls STATUS, which answers ERROR for two cycles after a fabric reset.
  // Host ready must not have risen before a poll that still finds the core
  // clearing.
  task automatic do_wait_ready(int limit);
    longint start;
    longint poll_start;
    start = core_cycle;
    forever begin
      poll_start = core_cycle;
      post(START_ALIGNED, CHECK_NONE, 1'b0, ADDR_STATUS, '0, '0, 0, 3'd2);
      run_jobs();
      if (job_response == RESPONSE_OKAY && job_rdata[0]) break;
      if (job_response == RESPONSE_OKAY && ready_rise >= 0 && ready_rise < poll_start) begin
        fail($sformatf("host ready rose at cycle %0d, while STATUS still showed the core clearing", ready_rise));
        ready_rise = -1;
      end
      if (core_cycle - start > limit) begin
        fail("STATUS.CORE_READY never set");
        break;
      end
    end
  endtask

  task automatic do_wait_status(int field, bit value, int limit, string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_CORE_STATUS, data);
      if (data[field] == value) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: CORE_STATUS bit %0d still %0d after %0d cycles", what, field, !value, limit));
        break;
      end
    end
  endtask

  task automatic do_lane_quiet(int lane, int limit);
    longint start;
    start = core_cycle;
    while (!lane_quiet(lane) && core_cycle - start < limit) @(posedge core_clk);
    if (!lane_quiet(lane)) begin
      fail($sformatf("lane %0d still busy after %0d cycles", lane, limit));
      report_open();
    end
  endtask

  // Stop offering, take every completion and wait for every credit, so that
  // nothing is outstanding on a channel port afterwards
  task automatic do_drain(int limit);
    longint start;
    bit quiet;
    lanes_off();
    for (int p = 0; p < PORTS; p++) credit_mode[p] = CREDIT_AT_ONCE;
    for (int l = 0; l < LANES; l++) cpl_mode[l] = READY_ALWAYS;
    start = core_cycle;
    forever begin
      @(posedge core_clk);
      quiet = 1'b1;
      for (int l = 0; l < LANES; l++) if (!lane_quiet(l)) quiet = 1'b0;
      for (int p = 0; p < PORTS; p++) if (credit_owed[p] != 0 && core_rst_n) quiet = 1'b0;
      if (quiet || core_cycle - start > limit) break;
    end
    if (!quiet) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit));
      report_open();
    end
  endtask

  // ===========================================================================
  // Commit, BIST and extent commands
  // ===========================================================================
  logic [1:0] command_op;
  logic [2:0] command_predicted;
  logic [7:0] command_id;
  int         command_versions [$];

  task automatic do_commit();
    int version;
    run_jobs();
    model.copy_config(shadow);
    version = push_version(1'b1, 1'b0);
    reg_write(ADDR_CTRL, CTRL_COMMIT);
    do_wait_status(CORE_COMMIT_BUSY, 1'b0, 4000, "commit");
    close_version(version);
  endtask

  function automatic void write_extent_registers(extent_t extent);
    post_write(ADDR_EXT_START, 32'(extent.start));
    post_write(ADDR_EXT_COUNT, 32'(extent.count));
    post_write(ADDR_EXT_OWNER, 32'(extent.owner));
    post_write(ADDR_EXT_WRITE, 32'(extent.write));
    post_write(ADDR_EXT_ATTR, {19'd0, extent.remap, 7'd0, extent.poison});
    for (int i = 0; i < 4; i++) post_write(ADDR_EXT_TAG0 + 16'(4 * i), extent.tag[32 * i +: 32]);
  endfunction

  task automatic do_start_add(extent_t extent, bit write_registers);
    if (write_registers) write_extent_registers(extent);
    run_jobs();
    command_op = OP_ADD;
    command_versions.delete();
    command_predicted = model.add_result(extent, command_id);
    if (command_predicted == RESULT_OK) begin
      model.add_write(command_id, extent, inject);
      command_versions.push_back(push_version(1'b0, 1'b0));
      model.add_activate(command_id);
      command_versions.push_back(push_version(1'b0, 1'b0));
    end
    reg_write(ADDR_CMD, {16'd0, 8'd0, 6'd0, OP_ADD});
  endtask

  task automatic do_start_release(logic [7:0] id);
    command_op = OP_RELEASE;
    command_id = id;
    command_versions.delete();
    command_predicted = model.extent[id].allocated ? RESULT_OK : RESULT_BAD_ID;
    if (command_predicted == RESULT_OK) begin
      model.release_deactivate(id);
      command_versions.push_back(push_version(1'b0, 1'b1));
      model.release_scrub(id);
      command_versions.push_back(push_version(1'b0, 1'b0));
    end
    reg_write(ADDR_CMD, {16'd0, id, 6'd0, OP_RELEASE});
  endtask

  task automatic do_finish(int limit);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_CMD_STATUS, status);
      if (!status[0] && status[1]) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("command %0d did not finish in %0d cycles (CMD_STATUS %08h)", command_op, limit, status));
        break;
      end
    end
    foreach (command_versions[v]) close_version(command_versions[v]);
    if (command_op == OP_ADD && command_predicted != RESULT_OK && status[15:8] != 8'd0) begin
      fail($sformatf("failed ADD reported extent %0d, expected 0", status[15:8]));
    end
    if (status[6:4] != command_predicted) begin
      fail($sformatf("command %0d on extent %0d gave result %0d, expected %0d", command_op, command_id, status[6:4], command_predicted));
    end else if (command_op == OP_ADD && command_predicted == RESULT_OK && status[15:8] != command_id) begin
      fail($sformatf("ADD allocated extent %0d, expected the lowest free ID %0d", status[15:8], command_id));
    end
  endtask

  task automatic do_query(logic [7:0] id);
    extent_t extent;
    command_op = OP_QUERY;
    command_id = id;
    command_versions.delete();
    command_predicted = model.extent[id].allocated ? RESULT_OK : RESULT_BAD_ID;
    reg_write(ADDR_CMD, {16'd0, id, 6'd0, OP_QUERY});
    do_finish(4000);
    if (command_predicted == RESULT_OK) begin
      extent = model.extent[id];
      query_words[0] = {5'd0, extent.count, 6'd0, extent.start};
      query_words[1] = {extent.write, extent.owner};
      query_words[2] = {19'd0, extent.remap, 7'd0, extent.poison};
      for (int i = 0; i < 4; i++) query_words[3 + i] = extent.tag[32 * i +: 32];
    end
    post_expect(ADDR_QUERY_DESC0, query_words[0]);
    post_expect(ADDR_QUERY_DESC1, query_words[1]);
    post_expect(ADDR_QUERY_DESC2, query_words[2]);
    for (int i = 0; i < 4; i++) post_expect(ADDR_QUERY_TAG0 + 16'(4 * i), query_words[3 + i]);
    run_jobs();
  endtask

  // CTRL with both bits set starts BIST only. BIST_FAIL must name exactly
  // the memories with an armed fault. BIST counts as a release of every
  // extent, since a request that passed before it must leave first.
  logic [17:0] bist_fail_expected;

  function automatic void check_faults_taken();
    string missed;
    missed = hdec_memory_fault::unclaimed();
    if (missed != "") fail($sformatf("armed faults not taken by exactly one memory model:%s", missed));
  endfunction

  int bist_runs;

  function automatic string bist_fail_text(logic [17:0] bits);
    string text;
    text = "";
    for (int l = 0; l < LANES; l++) text = {text, $sformatf("lane%0d bank0-3 %b %b %b %b, ", l, bits[4 * l], bits[4 * l + 1], bits[4 * l + 2], bits[4 * l + 3])};
    return {text, $sformatf("descriptor %b, tag %b", bits[16], bits[17])};
  endfunction

  // The cycle counts run from the OKAY of the CTRL write to the first status
  // read that shows the end, so they are late by up to one register read
  // through the bridge.
  task automatic do_bist(logic [31:0] control);
    int version;
    longint start;
    longint poll_start;
    longint bist_start;
    longint done_after;
    logic [31:0] data;
    logic [31:0] fail_bits;
    model.clear_tables();
    version = push_version(1'b1, 1'b1);
    reg_write(ADDR_CTRL, control);
    bist_start = core_cycle;
    bist_runs++;
    done_after = -1;
    ready_low_until = core_cycle + BIST_CYCLES + CLEAR_CYCLES;
    ready_watch_from = core_cycle;
    ready_rise = -1;

    // Refused while BIST runs
    post_write(ADDR_CMD, {16'd0, 8'd0, 6'd0, OP_ADD}, RESPONSE_ERROR);
    post_write(ADDR_CTRL, CTRL_COMMIT, RESPONSE_ERROR);
    post_write(ADDR_CTRL, CTRL_BIST_START, RESPONSE_ERROR);
    post_expect(ADDR_CORE_STATUS, 32'h2, 32'h2);
    run_jobs();

    // Host ready stays low until BIST and the clear after it have ended
    start = core_cycle;
    forever begin
      poll_start = core_cycle;
      reg_read(ADDR_CORE_STATUS, data);
      if (done_after < 0 && data[CORE_BIST_DONE]) done_after = core_cycle - bist_start;
      if (!data[CORE_BIST_BUSY] && !data[CORE_CLEARING]) break;
      if (ready_rise >= 0 && ready_rise < poll_start) begin
        fail($sformatf("host ready rose at cycle %0d, while CORE_STATUS still showed BIST or the clear (%08h)", ready_rise, data));
        ready_rise = -1;
      end
      if (core_cycle - start > 8000) begin
        fail($sformatf("BIST and its clear still running after 8,000 cycles (CORE_STATUS %08h)", data));
        break;
      end
    end
    close_version(version);
    check_faults_taken();
    reg_read(ADDR_BIST_FAIL, fail_bits);
    $display("BIST %0d done: CORE_STATUS %08h, BIST_DONE read %0d and the clear over %0d core cycles after the start",
             bist_runs, data, done_after, core_cycle - bist_start);
    $display("BIST %0d fail bits: BIST_FAIL %05h, expected %05h: %s", bist_runs, fail_bits, bist_fail_expected, bist_fail_text(18'(fail_bits)));
    if (fail_bits != 32'(bist_fail_expected)) fail($sformatf("BIST_FAIL %05h, expected %05h", fail_bits, bist_fail_expected));
    post_expect(ADDR_CORE_STATUS, 32'h4, 32'hF);
    post_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2);
    post_write(ADDR_IRQ_STATUS, 32'h2);
    run_jobs();
  endtask

  // Composite steps also run in one process of their own; the tasks after it
  // post a step and wait for it.
  localparam int STEP_WAIT_READY    = 0;
  localparam int STEP_WAIT_STATUS   = 1;
  localparam int STEP_COMMIT        = 2;
  localparam int STEP_START_ADD     = 3;
  localparam int STEP_START_RELEASE = 4;
  localparam int STEP_FINISH        = 5;
  localparam int STEP_QUERY         = 6;
  localparam int STEP_BIST          = 7;
  localparam int STEP_LANE_QUIET    = 8;
  localparam int STEP_DRAIN         = 9;

  typedef struct {
    int      kind;
    extent_t extent;
    int      value;
    int      flag;
    int      limit;
    string   what;
  } step_t;

  step_t step_queue [$];
  bit    step_busy;

  initial begin
    step_t step;
    step_busy = 1'b0;
    forever begin
      wait (step_queue.size() != 0);
      step_busy = 1'b1;
      step = step_queue.pop_front();
      case (step.kind)
        STEP_WAIT_READY:    do_wait_ready(step.limit);
        STEP_WAIT_STATUS:   do_wait_status(step.value, 1'(step.flag), step.limit, step.what);
        STEP_COMMIT:        do_commit();
        STEP_START_ADD:     do_start_add(step.extent, 1'(step.flag));
        STEP_START_RELEASE: do_start_release(8'(step.value));
        STEP_FINISH:        do_finish(step.limit);
        STEP_QUERY:         do_query(8'(step.value));
        STEP_BIST:          do_bist(32'(step.value));
        STEP_LANE_QUIET:    do_lane_quiet(step.value, step.limit);
        default:            do_drain(step.limit);
      endcase
      step_busy = step_queue.size() != 0;
    end
  end

  task automatic perform(int kind, int value = 0, int flag = 0, int limit = 0, string what = "");
    step_t step;
    step.kind = kind;
    step.extent = '0;
    step.value = value;
    step.flag = flag;
    step.limit = limit;
    step.what = what;
    step_queue.push_back(step);
    wait (step_queue.size() == 0 && !step_busy);
  endtask

  task automatic perform_add(extent_t extent, bit write_registers);
    step_t step;
    step.kind = STEP_START_ADD;
    step.extent = extent;
    step.flag = int'(write_registers);
    step_queue.push_back(step);
    wait (step_queue.size() == 0 && !step_busy);
  endtask

  task automatic wait_core_ready(int limit = 3000);
    perform(STEP_WAIT_READY, 0, 0, limit);
  endtask

  task automatic wait_core_status(int field, bit value, int limit, string what);
    perform(STEP_WAIT_STATUS, field, int'(value), limit, what);
  endtask

  task automatic wait_lane_quiet(int lane, int limit);
    perform(STEP_LANE_QUIET, lane, 0, limit);
  endtask

  task automatic drain(int limit = 3000);
    perform(STEP_DRAIN, 0, 0, limit);
  endtask

  task automatic commit_config();
    perform(STEP_COMMIT);
  endtask

  task automatic run_bist(logic [31:0] control = CTRL_BIST_START);
    perform(STEP_BIST, int'(control));
  endtask

  // ADD with the EXT_* registers already written
  task automatic start_add(extent_t extent);
    perform_add(extent, 1'b0);
  endtask

  task automatic start_release(logic [7:0] id);
    perform(STEP_START_RELEASE, int'(id));
  endtask

  task automatic finish_command(output logic [7:0] id, input int limit = 8000);
    perform(STEP_FINISH, 0, 0, limit);
    id = command_id;
  endtask

  task automatic extent_add(extent_t extent, output logic [7:0] id);
    perform_add(extent, 1'b1);
    finish_command(id);
  endtask

  task automatic extent_release(logic [7:0] id);
    perform(STEP_START_RELEASE, int'(id));
    perform(STEP_FINISH, 0, 0, 8000);
  endtask

  task automatic extent_query(logic [7:0] id);
    perform(STEP_QUERY, int'(id));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic power_up(bit random_start);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    if (random_start) #($urandom_range(2000) * 0.001);
    wait_fabric(16);
    #(SKEW_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_core_ready();
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(SKEW_NS);
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    #(SKEW_NS);
    core_rst_n = 1'b1;
  endtask

  // Holds a reset for the minimum length, from just after a fabric_clk edge
  task automatic hold_fabric_reset(bit core_too);
    fabric_rst_n = 1'b0;
    if (core_too) core_rst_n = 1'b0;
    repeat (16) @(posedge fabric_clk);
    if (core_too) begin
      while (core_reset_edges < 35) @(posedge core_clk);
      @(posedge fabric_clk);
    end
    #(SKEW_NS);
    fabric_rst_n = 1'b1;
    if (core_too) core_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Standard set-up
  // ===========================================================================
  // Decoder 0 maps 4 GB to 4.5 GB 1-way onto DPA 0 (blocks 0 to 511 at 1 MB);
  // decoder 1 is 2-way and decoder 2 3-way above the table.
  task automatic configure_standard();
    write_decoder(0, make_decoder(24'h10, 24'd2, 4'd0, 3'd0, 4'd0, 15'd0));
    write_decoder(1, make_decoder(24'h20, 24'd4, 4'd1, 3'd2, 4'd1, 15'd2));
    write_decoder(2, make_decoder(24'h40, 24'd1, 4'd8, 3'd1, 4'd2, 15'd4));
    write_region(0, make_region(16'h00FF, 12'h000, 12'h7FF, 12'h100));
    write_region(1, make_region(16'h00F0, 12'h800, 12'hFFF, 12'h000));
    write_region(2, make_region(16'h000F, 12'h800, 12'hFFF, 12'h800));
    write_region(3, make_region(16'h1200, 12'h000, 12'hFFF, 12'h400));
    commit_config();
  endtask

  // Blocks 0 to 255 for hosts 0 to 7, written by hosts 0 to 3
  task automatic add_main_extent(output logic [7:0] id);
    extent_add(make_extent(0, 256, 16'h00FF, 16'h000F, 1'b0, 0), id);
  endtask

  task automatic add_standard_extents();
    logic [7:0] id;
    add_main_extent(id);
    extent_add(make_extent(256, 128, 16'h00FF, 16'h00F0, 1'b1, 2), id);
    extent_add(make_extent(512, 64, 16'h1FFF, 16'h1FFF, 1'b0, 0), id);
  endtask

  // Four lanes, every cycle, all passing. A lane reaches one port at most
  // every other cycle, so each lane alternates over a pair of its own.
  function automatic void streams_on_own_ports(int rate);
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_PORT, rate, 2 * l, 0, 255, 16'(1 << l), 30);
      lane_spread[l] = 2;
    end
  endfunction

  function automatic real per_ns(longint requests, longint cycles);
    return real'(requests) / (real'(cycles) * core_period_ns);
  endfunction

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    longint window;
    longint accepted;
    longint lane_start [LANES];
    longint table_writes;
    logic [7:0] id;
    extent_t extent;

    watchdog_cycles = 60000;
    power_up(1'b0);
    configure_standard();
    add_standard_extents();

    // Sustained, no two lanes on one port, no table writes
    streams_on_own_ports(100);
    wait_core(200);
    start_count = total_accepted();
    start_cycle = core_cycle;
    wait_core(2000);
    window = core_cycle - start_cycle;
    accepted = total_accepted() - start_count;
    $display("FIGURE requests_per_ns %.4f", per_ns(accepted, window));
    $display("sustained: %0d requests in %0d cycles", accepted, window);
    if (accepted != 4 * window) fail($sformatf("sustained traffic accepted %0d of %0d requests offered", accepted, 4 * window));

    // Uniform random ports
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_BLOCKS, 100, 0, 0, 255, 16'(1 << l), 30);
    wait_core(100);
    start_count = total_accepted();
    start_cycle = core_cycle;
    wait_core(1000);
    $display("random ports: %.3f requests per ns", per_ns(total_accepted() - start_count, core_cycle - start_cycle));

    // Aligned streams: every lane walks the same lines
    drain();
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_ALIGNED, 100, 0, 16, 16, 16'(1 << l), 0);
      lane_line[l] = 0;
    end
    wait_core(100);
    start_count = total_accepted();
    start_cycle = core_cycle;
    wait_core(1000);
    $display("aligned streams: %.3f requests per ns", per_ns(total_accepted() - start_count, core_cycle - start_cycle));
    drain();

    // Peak: full streams while extents are added and released
    streams_on_own_ports(100);
    wait_core(50);
    $display("FIGURE peak_start_ns %.3f", $realtime);
    start_cycle = core_cycle;
    for (int l = 0; l < LANES; l++) lane_start[l] = lane_accepted[l];
    table_writes = 0;
    for (int round = 0; core_cycle - start_cycle < 2200; round++) begin
      extent = make_extent(640 + 40 * (round % 8), 32, 16'h0F00, 16'h0300, round % 2, 1);
      extent_add(extent, id);
      table_writes += 32;
      extent_release(id);
      table_writes += 32;
    end
    wait_core(10);
    window = core_cycle - start_cycle;
    $display("peak: %0d cycles, %0d table writes", window, table_writes);
    for (int l = 0; l < LANES; l++) begin
      if (window - (lane_accepted[l] - lane_start[l]) != table_writes) begin
        fail($sformatf("lane %0d lost %0d request slots during the peak phase, expected one for each of %0d table writes",
                       l, window - (lane_accepted[l] - lane_start[l]), table_writes));
      end
    end
    $display("FIGURE peak_end_ns %.3f", $realtime);
    drain();
  endtask

  // ===========================================================================
  // Run: latency
  // ===========================================================================
  task automatic test_latency();
    logic [7:0] id;
    int latency;
    int worst;
    longint rejected;
    int ports [4];

    watchdog_cycles = 30000;
    power_up(1'b0);
    configure_standard();
    add_main_extent(id);
    for (int l = 0; l < LANES; l++) cpl_mode[l] = READY_ALWAYS;

    // Single requests, each after 100 idle cycles
    worst = 0;
    for (int l = 0; l < LANES; l++) begin
      ports = '{l, (l + 3) % 8, (l + 5) % 8, (l + 6) % 8};
      foreach (ports[i]) begin
        wait_core(100);
        lane_queue[l].push_back(make_request(l, $urandom_range(255), ports[i], l, 1'b0, 1'b0));
        wait_lane_quiet(l, 200);
        latency = last_transfer_latency[l];
        $display("lane %0d port %0d: %0d cycles", l, ports[i], latency);
        if (latency > worst) worst = latency;
        if (latency > 14) fail($sformatf("lane %0d port %0d latency %0d cycles, over the limit of 14", l, ports[i], latency));
      end
    end
    $display("FIGURE latency_cycles %0d", worst);

    // A rejected request's completion is valid from the cycle after edge 8
    for (int l = 0; l < LANES; l++) begin
      wait_core(100);
      rejected = lane_rejected[l];
      lane_queue[l].push_back(make_request(l, $urandom_range(255), 0, 12, 1'b0, 1'b0));
      wait_lane_quiet(l, 200);
      if (lane_rejected[l] != rejected + 1) fail($sformatf("lane %0d: the rejected request gave no completion", l));
      else if (last_completion_latency[l] != 9) begin
        fail($sformatf("lane %0d completion handshake at edge %0d, expected edge 9 with ready held high", l, last_completion_latency[l]));
      end
    end
    drain();
  endtask

  // ===========================================================================
  // Run: idle
  // ===========================================================================
  task automatic test_idle();
    logic [7:0] id;

    watchdog_cycles = 20000;
    power_up(1'b0);
    configure_standard();
    add_main_extent(id);
    lane_queue[1].push_back(make_request(1, 7, 2, 1, 1'b0, 1'b0));
    wait_lane_quiet(1, 200);
    drain();

    // Clocks running, nothing to do
    $display("FIGURE idle_start_ns %.3f", $realtime);
    wait_core(2000);
    $display("FIGURE idle_end_ns %.3f", $realtime);

    // One request into the idle block
    lane_queue[3].push_back(make_request(3, 100, 6, 3, 1'b0, 1'b0));
    wait_lane_quiet(3, 200);
    if (last_transfer_latency[3] != 11) fail($sformatf("request after the idle stretch took %0d cycles, expected 11", last_transfer_latency[3]));

    // One in each lane at once, after another 100 idle cycles
    wait_core(100);
    for (int l = 0; l < LANES; l++) lane_queue[l].push_back(make_request(l, 20 + l, 2 * l, l, l[0], 1'b0));
    for (int l = 0; l < LANES; l++) wait_lane_quiet(l, 200);
    for (int l = 0; l < LANES; l++) begin
      if (last_transfer_latency[l] != 11) fail($sformatf("lane %0d after idle took %0d cycles, expected 11", l, last_transfer_latency[l]));
    end
    drain();
  endtask

  // ===========================================================================
  // Run: decode
  // ===========================================================================
  // Vectors computed apart from the model check its decode first
  task automatic check_decode_vectors();
    int file;
    int fields;
    int checked;
    string line;
    hdec_ref_state state;
    decode_t where;
    logic [31:0] iw, ig, position, dpa_base, gran, block_size, base, size, status, port;
    logic [63:0] offset, channel;
    logic [51:0] hpa;

    file = $fopen("tests/cases/decode_vectors.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/decode_vectors.txt");
      return;
    end
    checked = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", iw, ig, position, dpa_base, gran, block_size, base,
                       size, offset, status, port, channel);
      if (fields != 12) begin
        fail($sformatf("malformed decode vector: %s", line));
        continue;
      end
      state = new();
      state.decoder[0] = make_decoder(base[23:0], size[23:0], iw[3:0], ig[2:0], position[3:0], dpa_base[14:0]);
      state.chan_gran = gran[2:0];
      state.block_size = block_size[3:0];
      hpa = 52'((longint'(base) << 28) + offset);
      where = state.decode(hpa);
      if (where.status != status[2:0] || (status == 0 && (where.port != port[2:0] || where.channel_address[39:6] != channel[33:0]))) begin
        fail($sformatf("reference model disagrees with decode vector: %s gives status %0d port %0d channel %09h", line,
                       where.status, where.port, where.channel_address[39:6]));
      end
      checked++;
    end
    $fclose(file);
    if (checked < 20) fail($sformatf("only %0d decode vectors read", checked));
    $display("decode vectors: %0d checked", checked);
  endtask

  // Rounds from 7 on give every decoder 3, 6 and 12 ways at granularities
  // that move the interleave field over the dividend.
  task automatic decode_round(int round);
    localparam int IW_CODES  [8] = '{0, 1, 2, 3, 4, 8, 9, 10};
    localparam int THREE_WAY [3] = '{8, 9, 10};
    localparam int GRANS     [7] = '{0, 1, 2, 3, 5, 7, 4};
    localparam int SIZES     [7] = '{0, 1, 3, 13, 2, 15, 4};
    decoder_t decoder;
    int iw;
    int ig;
    for (int d = 0; d < DECODERS; d++) begin
      iw = round < 7 ? IW_CODES[(d + round) % 8] : THREE_WAY[(d + round) % 3];
      ig = round < 7 ? round : (d + round) % 7;
      decoder = make_decoder(24'h100 + 24'(16 * d), 24'd8, 4'(iw), 3'(ig), 4'($urandom_range(ways_of(4'(iw)) - 1)),
                             15'(d));
      if (d == 7) decoder.base = 24'h134;
      if (round == 2 && d == 5) decoder.iw = 4'd5;
      if (round == 4 && d == 6) decoder.ig = 3'd7;
      if (round == 5 && d == 1) begin
        decoder.base = 24'hFFFFF0;
        decoder.size = 24'h20;
      end
      write_decoder(d, decoder);
    end
    reg_write(ADDR_CHAN_GRAN, GRANS[round % 7]);
    reg_write(ADDR_BLOCK_SIZE, SIZES[round % 7]);
    commit_config();
    alias_line.delete();
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_DECODE, 100, 0, 0, 0, 16'hFFFF, 50);
    wait_core(150);
    drain();
  endtask

  task automatic test_decode();
    logic [7:0] id;
    request_t request;
    int rejected;

    watchdog_cycles = 150000;
    check_decode_vectors();
    power_up(1'b0);
    write_region(0, make_region(16'hFFFF, 12'h000, 12'hFFF, 12'h000));
    commit_config();
    extent_add(make_extent(0, 1024, 16'hFFFF, 16'hFFFF, 1'b0, 0), id);

    // Every way count and granularity, with priority, mismatch, range and illegal codes
    alias_check = 1'b1;
    for (int round = 0; round < 14; round++) decode_round(round);

    // 16-way aliasing: offsets 0x000 and 0x800 must not meet
    for (int d = 1; d < DECODERS; d++) reg_write(addr_dec_size(d), 32'd0);
    reg_write(ADDR_CHAN_GRAN, 32'd0);
    reg_write(ADDR_BLOCK_SIZE, 32'd0);
    foreach (IW16_SETTINGS[s]) begin
      write_decoder(0, make_decoder(24'h100, 24'd16, 4'd4, 3'(IW16_SETTINGS[s][7:4]), 4'(IW16_SETTINGS[s][3:0]), 15'd0));
      commit_config();
      alias_line.delete();
      rejected = int'(lane_rejected[0]);
      for (int i = 0; i < 8; i++) begin
        request = '0;
        request.hpa = (52'h100 << 28) + 52'(i * 'h800);
        request.tag = next_tag(0, 1'b0);
        request.host_id = 4'(i);
        lane_queue[0].push_back(request);
      end
      wait_lane_quiet(0, 300);
      $display("16-way, IG %0d, position %0d: %0d of 8 lines rejected", IW16_SETTINGS[s][7:4], IW16_SETTINGS[s][3:0],
               int'(lane_rejected[0]) - rejected);
    end
    alias_check = 1'b0;
    drain();

    decoder_edges();
    block_sizes(id);
    region_sweep();
  endtask

  localparam logic [7:0] IW16_SETTINGS [3] = '{8'h00, 8'h08, 8'h40};

  // ---------------------------------------------------------------------------
  // Decoder range edges
  // ---------------------------------------------------------------------------
  task automatic wait_all_lanes_quiet(int limit);
    for (int l = 0; l < LANES; l++) wait_lane_quiet(l, limit);
  endtask

  // One request at HPA[51:28] = high into every lane, the rest of it random
  function automatic void probe_all_lanes(logic [23:0] high);
    probe_t probe;
    probe = new_probe(-1);
    probe.by_address = 1'b1;
    probe.high = high;
    probe_list.push_back(probe);
  endfunction

  // Both compares of a decoder at its edges, and with the first difference
  // from BASE or from BASE + SIZE at every third bit in turn
  function automatic void probe_decoder_edges(decoder_t decoder, int round);
    logic [24:0] base;
    logic [24:0] limit;
    logic [24:0] points [$];
    base = {1'b0, decoder.base};
    limit = base + {1'b0, decoder.size};
    points = '{base - 25'd1, base, base + 25'd1, limit - 25'd2, limit - 25'd1, limit, limit + 25'd1};
    for (int j = round % 3; j < 25; j += 3) begin
      points.push_back(base ^ (25'd1 << j));
      points.push_back(limit ^ (25'd1 << j));
    end
    foreach (points[i]) begin
      if (!points[i][24]) probe_all_lanes(points[i][23:0]);
    end
  endfunction

  // Bases sit in eighths of the HPA space, decoder 0 in the top one, so no
  // base lies inside the range of a lower-numbered decoder. The first 24
  // rounds give every decoder every single-bit SIZE, with offsets of all
  // zeros, all ones or random bits. The last eight shuffle the eighths and
  // keep each range inside its own.
  decoder_t edge_decoder [DECODERS];

  function automatic void edge_setup();
    for (int d = 0; d < DECODERS; d++) begin
      edge_decoder[d] = make_decoder(24'h0, 24'd0, 4'd0, 3'($urandom_range(6)), 4'd0, 15'd0);
      write_decoder(d, edge_decoder[d]);
    end
    post_write(ADDR_CHAN_GRAN, 32'($urandom_range(7)));
    post_write(ADDR_BLOCK_SIZE, 32'd13);
  endfunction

  function automatic void edge_round(int round);
    int slot [DECODERS];
    logic [20:0] offset;
    slot = '{7, 6, 5, 4, 3, 2, 1, 0};
    if (round >= 24) slot.shuffle();
    for (int d = 0; d < DECODERS; d++) begin
      case (round % 4)
        0:       offset = '0;
        1:       offset = '1;
        default: offset = 21'($urandom);
      endcase
      if (round < 24) begin
        edge_decoder[d].base = {3'(slot[d]), offset};
        edge_decoder[d].size = 24'd1 << ((3 * d + round) % 24);
      end else begin
        edge_decoder[d].base = {3'(slot[d]), 1'b0, offset[19:0]};
        edge_decoder[d].size = 24'($urandom_range(20'hFFFFF, 1));
      end
      post_write(addr_dec_base(d), 32'(edge_decoder[d].base));
      post_write(addr_dec_size(d), 32'(edge_decoder[d].size));
    end
  endfunction

  function automatic void edge_probes(int round);
    for (int d = 0; d < DECODERS; d++) probe_decoder_edges(edge_decoder[d], round);
  endfunction

  task automatic decoder_edges();
    edge_setup();
    for (int round = 0; round < 32; round++) begin
      edge_round(round);
      commit_config();
      edge_probes(round);
      flush_probes();
      wait_all_lanes_quiet(3000);
    end
    $display("decoder edges: 32 rounds");
  endtask

  // ---------------------------------------------------------------------------
  // Block index at every block size
  // ---------------------------------------------------------------------------
  // Block 0 belongs to host 0 and every other block to host 1, so a table
  // read at block 0 instead of block 2^k, or the other way round, is seen.
  function automatic void probe_index_bits();
    probe_t probe;
    for (int k = -1; k < 10; k++) begin
      probe = new_probe(-1);
      probe.block = k < 0 ? 0 : 1 << k;
      probe.host = k < 0 ? 0 : 1;
      probe_list.push_back(probe);
    end
  endfunction

  task automatic block_sizes(logic [7:0] whole_table);
    logic [7:0] first;
    logic [7:0] rest;

    for (int d = 1; d < DECODERS; d++) post_write(addr_dec_size(d), 32'd0);
    write_decoder(0, make_decoder(24'h20_0000, 24'h8000, 4'd0, 3'($urandom_range(6)), 4'd0, 15'd0));
    extent_release(whole_table);
    extent_add(make_extent(0, 1, 16'h0001, 16'h0001, 1'b0, 0), first);
    extent_add(make_extent(1, 1023, 16'h0002, 16'h0002, 1'b0, 0), rest);
    for (int size = 0; size < 16; size++) begin
      post_write(ADDR_BLOCK_SIZE, 32'(size));
      post_write(ADDR_CHAN_GRAN, 32'($urandom_range(7)));
      commit_config();
      probe_index_bits();
      flush_probes();
      wait_all_lanes_quiet(1000);
    end
    extent_release(first);
    extent_release(rest);
  endtask

  // ---------------------------------------------------------------------------
  // Remap regions
  // ---------------------------------------------------------------------------
  // Extent r covers REGION_BLOCKS blocks from REGION_BLOCKS * r and names
  // region r. The last one names region 20, which never matches.
  localparam int REGION_BLOCKS = 8;
  localparam int NO_REGION     = 20;

  function automatic void probe_region(int extent, logic [11:0] tag, int host);
    probe_t probe;
    probe = new_probe(-1);
    probe.block = REGION_BLOCKS * extent + $urandom_range(REGION_BLOCKS - 1);
    probe.host = host;
    probe.tag = int'(tag);
    probe_list.push_back(probe);
  endfunction

  // Round 0 gives every region its own tag range with gaps between them,
  // round 1 random overlapping ranges with some regions invalid.
  function automatic void region_setup(int round);
    region_t region;
    logic [11:0] low;
    logic [11:0] high;
    for (int r = 0; r < REGIONS; r++) begin
      if (round == 0) begin
        low = 12'(256 * r + 16 + $urandom_range(96));
        high = low + 12'($urandom_range(110, 1));
      end else begin
        low = 12'($urandom_range(4000));
        high = low + 12'($urandom_range(4095 - int'(low)));
      end
      region = make_region(16'($urandom_range(16'hFFFE, 1)), low, high, 12'($urandom));
      if (round == 1 && r % 5 == 4) region.valid = 1'b0;
      write_region(r, region);
    end
  endfunction

  // Each range is tried one below, at and one above both ends, and with
  // every host.
  function automatic void region_probes();
    region_t region;
    logic [11:0] tags [7];
    for (int r = 0; r < REGIONS; r++) begin
      region = model.region[r];
      tags = '{region.tag_low - 12'd1, region.tag_low, region.tag_low + 12'd1,
               12'((int'(region.tag_low) + int'(region.tag_high)) / 2),
               region.tag_high - 12'd1, region.tag_high, region.tag_high + 12'd1};
      foreach (tags[t]) probe_region(r, tags[t], pick_host(region.host_mask));
      for (int h = 0; h < 16; h++) begin
        probe_region(r, 12'($urandom_range(int'(region.tag_high), int'(region.tag_low))), h);
      end
    end
    for (int i = 0; i < 8; i++) probe_region(REGIONS, 12'($urandom), $urandom_range(15));
  endfunction

  function automatic void region_extent_move(extent_t extent);
    post_write(ADDR_EXT_START, 32'(extent.start));
    post_write(ADDR_EXT_ATTR, {19'd0, extent.remap, 7'd0, extent.poison});
  endfunction

  task automatic region_sweep();
    extent_t extent;
    logic [7:0] id;

    write_decoder(0, make_decoder(24'h100, 24'd4, 4'd0, 3'd0, 4'd0, 15'd0));
    post_write(ADDR_CHAN_GRAN, 32'($urandom_range(7)));
    post_write(ADDR_BLOCK_SIZE, 32'd0);
    commit_config();

    // One extent for each region, written once and then moved
    extent = make_extent(0, REGION_BLOCKS, 16'hFFFF, 16'hFFFF, 1'b0, 0);
    write_extent_registers(extent);
    for (int r = 0; r <= REGIONS; r++) begin
      extent.start = 10'(REGION_BLOCKS * r);
      extent.poison = 1'(r % 3 == 1);
      extent.remap = 5'(r < REGIONS ? r : NO_REGION);
      region_extent_move(extent);
      start_add(extent);
      finish_command(id);
    end

    for (int round = 0; round < 2; round++) begin
      region_setup(round);
      commit_config();
      region_probes();
      flush_probes();
      wait_all_lanes_quiet(3000);
    end
    drain();
  endtask

  // ===========================================================================
  // Run: extent
  // ===========================================================================
  task automatic extent_traffic(int first, int last, logic [15:0] hosts, int cycles);
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_BLOCKS, 100, 0, first, last, hosts, 30);
      lane_high_tags[l] = 10;
    end
    wait_core(cycles);
  endtask

  task automatic held_across_release();
    logic [7:0] id;
    logic [7:0] again;
    logic [7:0] result_id;
    logic [31:0] status;
    longint withheld;

    // Host 0 owns blocks 400 to 403 through lane 0 and port 3
    extent_add(make_extent(400, 4, 16'h0001, 16'h0001, 1'b0, 0), id);
    drain();
    credit_mode[3] = CREDIT_WITHHELD;
    cpl_mode[0] = READY_NEVER;
    withheld = core_cycle;
    for (int i = 0; i < 24; i++) lane_queue[0].push_back(make_request(0, 400 + i % 4, 3, 0, i % 3 == 0, i % 4 == 3));
    wait_core(80);

    // Requests that passed before the release are held in the queues, so the
    // release must wait for them.
    start_release(id);
    set_lane(1, PATTERN_PORT, 20, 3, 400, 403, 16'h0002, 0);
    wait_core(300);
    reg_read(ADDR_CMD_STATUS, status);
    if (!status[0]) fail("RELEASE ended while requests checked before it were still held");
    reg_write_expect(ADDR_CMD, {16'd0, 8'd0, 6'd0, OP_ADD}, RESPONSE_ERROR);
    while (core_cycle - withheld < 1000) @(posedge core_clk);
    reg_read(ADDR_CMD_STATUS, status);
    if (!status[0]) fail("RELEASE ended while requests checked before it were still held");
    credit_mode[3] = CREDIT_AT_ONCE;
    cpl_mode[0] = READY_ALWAYS;
    finish_command(result_id);

    // Same ID, new owner: host 1
    extent_add(make_extent(400, 4, 16'h0002, 16'h0002, 1'b0, 0), again);
    if (again != id) fail($sformatf("re-ADD took extent %0d, the test needs %0d again", again, id));
    lane_queue[0].push_back(make_request(0, 401, 3, 0, 1'b0, 1'b0));
    wait_core(300);
    drain();
  endtask

  task automatic test_extent();
    logic [7:0] id;
    logic [7:0] shared;
    logic [7:0] main;
    logic [7:0] result_id;
    logic [7:0] spare;
    extent_t extent;
    longint host_before [16];
    int filled;

    watchdog_cycles = 250000;
    power_up(1'b0);
    configure_standard();

    // ADD and RELEASE racing with traffic in all four lanes
    extent_traffic(90, 125, 16'h001F, 40);
    extent_add(make_extent(96, 24, 16'h000C, 16'h0004, 1'b0, 0), id);
    wait_core(100);
    extent_release(id);
    wait_core(60);
    extent_add(make_extent(92, 30, 16'h0013, 16'h0011, 1'b1, 0), id);
    wait_core(60);
    extent_release(id);
    drain();

    // Overlap, range and ID errors
    extent_add(make_extent(0, 64, 16'h00FF, 16'h000F, 1'b0, 0), main);
    extent_add(make_extent(60, 11, 16'h00FF, 16'h000F, 1'b0, 0), id);
    extent_add(make_extent(64, 1, 16'h00FF, 16'h000F, 1'b0, 0), spare);
    extent_add(make_extent(500, 0, 16'h00FF, 16'h000F, 1'b0, 0), id);
    extent_add(make_extent(1000, 25, 16'h00FF, 16'h000F, 1'b0, 0), id);
    extent_add(make_extent(0, 1100, 16'h00FF, 16'h000F, 1'b0, 0), id);
    extent_add(make_extent(1000, 24, 16'h00FF, 16'h000F, 1'b0, 0), id);
    extent_release(id);
    extent_release(8'd200);
    extent_query(8'd201);
    extent_query(main);
    extent_query(spare);
    reg_write(ADDR_CMD, 32'h0);

    // One extent shared by hosts 9 and 12 through region 3
    extent_add(make_extent(130, 4, 16'h1200, 16'h0200, 1'b0, 3), shared);
    foreach (host_before[h]) host_before[h] = host_transfers[h];
    extent_traffic(130, 133, 16'h1220, 200);
    drain();
    if (host_transfers[9] == host_before[9] || host_transfers[12] == host_before[12]) begin
      fail("the shared extent did not pass both of its hosts");
    end

    // ID reuse: the old owner is rejected
    extent_release(main);
    extent_add(make_extent(200, 4, 16'h0010, 16'h0000, 1'b0, 0), id);
    if (id != main) fail($sformatf("ADD after RELEASE took extent %0d, expected the freed %0d", id, main));
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_BLOCKS, 100, 0, 0, 63, 16'h0001, 30);
    wait_core(60);
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_BLOCKS, 100, 0, 200, 203, 16'h0011, 30);
    wait_core(60);
    drain();

    // A request held across a release and a re-add of its ID
    held_across_release();

    // Full: every ID allocated, and each new extent read at once. Decoder 0
    // now covers the whole table.
    post_write(addr_dec_size(0), 32'd4);
    commit_config();
    extent = make_extent(768, 1, 16'h8000, 16'h8000, 1'b0, 0);
    write_extent_registers(extent);
    filled = 0;
    for (int block = 768; block < 1024; block++) begin
      extent.start = 10'(block);
      if (model.add_result(extent, id) != RESULT_OK) break;
      reg_write(ADDR_EXT_START, 32'(block));
      start_add(extent);
      finish_command(id);
      post_extent_read(int'(id));
      flush_probes();
      filled++;
    end
    $display("extent list filled with %0d more extents", filled);
    extent.start = 10'd700;
    reg_write(ADDR_EXT_START, 32'd700);
    start_add(extent);
    finish_command(id);
    if (command_predicted != RESULT_FULL) fail("the bench did not reach a full extent list");
    extent_release(8'd77);
    start_add(extent);
    finish_command(id);
    if (id != 8'd77) fail($sformatf("ADD into a full list after releasing 77 took %0d", id));
    extent_query(8'd77);

    // Every other extent stays active through a release, whichever ID it has
    extent_release(8'd5);
    probe_every_extent();
    extent_release(8'd200);
    probe_every_extent();

    // Every ID released alone, lowest first, and the extents whose IDs differ
    // from it in one bit read after it
    for (int e = 0; e < EXTENTS; e++) begin
      if (model.extent[e].allocated) begin
        extent_release(8'(e));
        for (int k = 0; k < 8; k++) post_extent_read(e ^ (1 << k));
        flush_probes();
      end
    end
    wait_all_lanes_quiet(3000);
  endtask

  // Extent e, if allocated, read at its first block by one of its owners
  function automatic void post_extent_read(int e);
    probe_t probe;
    if (model.extent[e].allocated) begin
      probe = new_probe(-1);
      probe.block = int'(model.extent[e].start);
      probe.host = pick_host(model.extent[e].owner);
      probe.write = 0;
      probe_list.push_back(probe);
    end
  endfunction

  // One read of the first block of each allocated extent, by one of its
  // owners, in every lane. Decoder 0 must cover the whole table.
  function automatic int post_every_extent();
    int probes;
    probes = 0;
    for (int e = 0; e < EXTENTS; e++) begin
      if (model.extent[e].allocated) probes++;
      post_extent_read(e);
    end
    return probes;
  endfunction

  task automatic probe_every_extent();
    int probes;
    probes = post_every_extent();
    flush_probes();
    wait_all_lanes_quiet(3000);
    $display("%0d extents read in every lane", probes);
  endtask

  // ===========================================================================
  // Run: ecc
  // ===========================================================================
  task automatic check_ecc_count();
    logic [31:0] data;
    reg_read(ADDR_ECC_COUNT, data);
    $display("ECC_COUNT: %0d corrected, %0d uncorrectable; expected %0d and %0d", data[15:0], data[31:16],
             ecc_corrected_expected, ecc_uncorrectable_expected);
    if (ecc_uncertain != 0) fail($sformatf("%0d ECC events could not be told apart", ecc_uncertain));
    if (longint'(data[15:0]) != ecc_corrected_expected || longint'(data[31:16]) != ecc_uncorrectable_expected) begin
      fail($sformatf("ECC_COUNT %08h, expected %0d corrected and %0d uncorrectable", data, ecc_corrected_expected,
                     ecc_uncorrectable_expected));
    end
  endtask

  task automatic test_ecc();
    logic [7:0] id;
    logic [7:0] double_id;
    logic [31:0] data;

    watchdog_cycles = 30000;
    power_up(1'b0);
    configure_standard();
    reg_write(ADDR_IRQ_ENABLE, 32'h18);
    reg_expect(ADDR_ECC_COUNT, 32'h0);

    // One data bit, one check bit, two data bits, two check bits, none
    reg_write(ADDR_ECC_INJECT, 32'h0001_0003);
    extent_add(make_extent(0, 16, 16'h00FF, 16'h000F, 1'b0, 0), id);
    reg_write(ADDR_ECC_INJECT, 32'h0001_003C);
    extent_add(make_extent(16, 8, 16'h00FF, 16'h000F, 1'b0, 0), id);
    reg_write(ADDR_ECC_INJECT, 32'h0003_2805);
    extent_add(make_extent(24, 8, 16'h00FF, 16'h000F, 1'b1, 0), double_id);
    reg_write(ADDR_ECC_INJECT, 32'h0003_3E39);
    extent_add(make_extent(32, 8, 16'h00FF, 16'h000F, 1'b0, 0), id);
    reg_write(ADDR_ECC_INJECT, 32'h0);
    extent_add(make_extent(40, 8, 16'h00FF, 16'h000F, 1'b0, 0), id);
    reg_expect(ADDR_ECC_COUNT, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h18);
    if (ahb_irq) fail("ahb_irq high before any ECC event");

    // Lanes in step, so that events meet in one cycle
    ecc_corrected_expected = 0;
    ecc_uncorrectable_expected = 0;
    ecc_uncertain = 0;
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_BLOCKS, 100, 0, 0, 47, 16'h000F, 30);
    wait_core(300);
    drain();
    wait_core(40);
    check_ecc_count();
    reg_expect(ADDR_IRQ_STATUS, 32'h18, 32'h18);
    wait_fabric(8);
    if (!ahb_irq) fail("ahb_irq low with ECC events pending and enabled");

    // Interrupt clear, one bit at a time
    reg_write(ADDR_IRQ_STATUS, 32'h08);
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h18);
    wait_fabric(8);
    if (!ahb_irq) fail("ahb_irq fell with ECC_UNCORRECTABLE still set");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    wait_fabric(8);
    if (ahb_irq) fail("ahb_irq still high after IRQ_STATUS was cleared");

    // Any write clears the counters
    reg_write(ADDR_ECC_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ECC_COUNT, 32'h0);
    ecc_corrected_expected = 0;
    ecc_uncorrectable_expected = 0;

    // The uncorrectable extent, released, is inactive and clean
    extent_release(double_id);
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_BLOCKS, 100, 0, 16, 35, 16'h000F, 30);
    wait_core(200);
    drain();
    wait_core(40);
    check_ecc_count();
  endtask

  // ===========================================================================
  // Run: backpressure
  // ===========================================================================
  task automatic count_sends_withheld(int credits, int first_port);
    longint sends_before [PORTS];
    for (int p = 0; p < PORTS; p++) credit_mode[p] = CREDIT_WITHHELD;
    for (int p = 0; p < PORTS; p++) sends_before[p] = port_sends[p];
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < credits + 16; i++) lane_queue[l].push_back(make_request(l, $urandom_range(255), first_port + l, l, 1'b0, 1'b0));
    end
    wait_core(credits + 150);
    for (int l = 0; l < LANES; l++) begin
      if (port_sends[first_port + l] - sends_before[first_port + l] != credits) begin
        fail($sformatf("port %0d sent %0d requests on %0d credits", first_port + l,
                       port_sends[first_port + l] - sends_before[first_port + l], credits));
      end
    end
    drain();
  endtask

  task automatic test_backpressure();
    logic [7:0] id;
    longint lane_start [LANES];
    longint start_cycle;
    longint sends_start [LANES];
    longint total;

    watchdog_cycles = 40000;
    power_up(1'b0);
    configure_standard();
    add_main_extent(id);

    // Withheld credits on every port
    count_sends_withheld(8, 0);
    count_sends_withheld(8, 4);

    // Other credit counts, loaded with nothing outstanding
    foreach (CREDIT_VALUES[v]) begin
      reg_write(ADDR_CHAN_CREDITS, CREDIT_VALUES[v]);
      reg_expect(ADDR_CHAN_CREDITS, CREDIT_VALUES[v]);
      count_sends_withheld(CREDIT_VALUES[v], 2 * (v % 2));
    end

    // No credits at all, then 8 again
    reg_write(ADDR_CHAN_CREDITS, 32'd0);
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 6; i++) lane_queue[l].push_back(make_request(l, $urandom_range(255), l, l, 1'b0, 1'b0));
    end
    total = port_sends[0] + port_sends[1] + port_sends[2] + port_sends[3];
    wait_core(150);
    if (port_sends[0] + port_sends[1] + port_sends[2] + port_sends[3] != total) fail("a port sent with CHAN_CREDITS at 0");
    reg_write(ADDR_CHAN_CREDITS, 32'd8);
    drain();

    // Completion ready withheld stops only its own lane
    cpl_mode[1] = READY_NEVER;
    for (int l = 0; l < LANES; l++) begin
      if (l == 1) set_lane(l, PATTERN_BLOCKS, 100, 0, 0, 255, 16'h1000, 0);
      else begin
        set_lane(l, PATTERN_PORT, 100, 2 * l, 0, 255, 16'(1 << l), 30);
        lane_spread[l] = 2;
      end
    end
    wait_core(100);
    for (int l = 0; l < LANES; l++) lane_start[l] = lane_accepted[l];
    start_cycle = core_cycle;
    wait_core(300);
    for (int l = 0; l < LANES; l++) begin
      if (l != 1 && lane_accepted[l] - lane_start[l] != core_cycle - start_cycle) begin
        fail($sformatf("lane %0d accepted %0d of %0d requests while lane 1's completions were held", l,
                       lane_accepted[l] - lane_start[l], core_cycle - start_cycle));
      end
    end
    if (lane_accepted[1] - lane_start[1] != 0) fail("lane 1 kept accepting with its completions held");
    cpl_mode[1] = READY_ALWAYS;
    drain();

    // Order under random credits and completion ready
    for (int p = 0; p < PORTS; p++) credit_mode[p] = CREDIT_RANDOM;
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_BLOCKS, 80, 0, 0, 383, 16'h10FF, 40);
      lane_high_tags[l] = 30;
      lane_poison[l] = 10;
      cpl_mode[l] = READY_RANDOM;
    end
    wait_core(1200);
    drain();

    // Round-robin at one port shared by all lanes
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_PORT, 100, 6, 0, 255, 16'(1 << l), 0);
    wait_core(100);
    for (int l = 0; l < LANES; l++) begin
      sends_start[l] = port_lane_sends[6][l];
      fair_others[l] = 0;
    end
    fair_port = 6;
    fair_armed = 1'b1;
    wait_core(600);
    fair_armed = 1'b0;
    total = 0;
    for (int l = 0; l < LANES; l++) total += port_lane_sends[6][l] - sends_start[l];
    for (int l = 0; l < LANES; l++) begin
      $display("port 6 share of lane %0d: %0d of %0d", l, port_lane_sends[6][l] - sends_start[l], total);
      if (4 * (port_lane_sends[6][l] - sends_start[l]) < total - 12 || 4 * (port_lane_sends[6][l] - sends_start[l]) > total + 12) begin
        fail($sformatf("lane %0d got %0d of %0d sends at the shared port", l, port_lane_sends[6][l] - sends_start[l], total));
      end
    end
    drain();
  endtask

  localparam int CREDIT_VALUES [4] = '{1, 3, 17, 63};

  // ===========================================================================
  // Run: reset_core
  // ===========================================================================
  // A core register access cut by a core reset must end with ERROR and must
  // not be performed after it. The fabric side may take six fabric_clk cycles
  // to see the reset (as ahb_irq does), so an OKAY within them is accepted.
  task automatic core_reset_during_access(bit write, int offset);
    logic [31:0] rdata;
    int response;
    int waits;
    longint asserted;
    longint answered;
    reg_write(ADDR_EXT_TAG0, 32'hA5A5_0000 + 32'(offset));
    ahb_align();
    asserted = -1;
    answered = -1;
    fork
      begin
        ahb_now(write, ADDR_EXT_TAG0, 32'h5A5A_0000 + 32'(offset), 3'd2, rdata, response, waits);
        answered = fabric_cycle;
      end
      begin
        repeat (offset) @(posedge fabric_clk);
        #(SKEW_NS);
        core_rst_n = 1'b0;
        asserted = fabric_cycle;
        while (core_reset_edges < core_reset_cycles) @(posedge core_clk);
        #(SKEW_NS);
        core_rst_n = 1'b1;
      end
    join
    if (response == RESPONSE_OKAY && answered > asserted + 6) begin
      fail($sformatf("access cut by core reset at offset %0d answered OKAY %0d fabric cycles into the reset", offset, answered - asserted));
    end
    if (response == RESPONSE_OKAY && !write && rdata != 32'hA5A5_0000 + 32'(offset)) fail("read cut by core reset returned wrong data");
    if (response == RESPONSE_NONE) fail($sformatf("access cut by core reset at offset %0d got no response", offset));
    wait_core_ready();
    reg_expect(ADDR_EXT_TAG0, 32'h0);
  endtask

  // Host 10 is in no region of the standard set, so on lane 2 it matches
  // region 9 alone. Tag 0x350 lies in the configured range and tag 0x000 in
  // the reset range (TAG_LOW = TAG_HIGH = 0).
  task automatic send_region_pair(bit after_reset);
    request_t request;
    longint passed_before;
    longint rejected_before;
    passed_before = lane_passed[2];
    rejected_before = lane_rejected[2];
    request = make_request(2, 60, 0, 10, 1'b0, 1'b0);
    request.tag = 12'h350;
    lane_queue[2].push_back(request);
    request = make_request(2, 61, 1, 10, 1'b0, 1'b0);
    request.tag = 12'h000;
    lane_queue[2].push_back(request);
    wait_lane_quiet(2, 200);
    if (lane_passed[2] - passed_before != 1 || lane_rejected[2] - rejected_before != 1) begin
      fail($sformatf("region 9 %s reset: %0d passed and %0d rejected, expected one of each",
                     after_reset ? "after" : "before", lane_passed[2] - passed_before,
                     lane_rejected[2] - rejected_before));
    end
  endtask

  task automatic region_across_reset();
    logic [7:0] id;

    write_region(9, make_region(16'h0400, 12'h300, 12'h3FF, 12'h900));
    commit_config();
    extent_add(make_extent(60, 2, 16'h0400, 16'h0400, 1'b0, 9), id);
    send_region_pair(1'b0);

    pulse_core_reset();
    wait_core_ready();
    for (int r = 0; r < REGIONS; r++) begin
      post_expect(addr_region_ctrl(r), 32'h0);
      post_expect(addr_region_host_mask(r), 32'h0);
      post_expect(addr_region_tags(r), 32'h0);
      post_expect(addr_region_tag_base(r), 32'h0);
    end
    run_jobs();

    // Valid and hosts only, so the tags and base stay at their reset values
    post_write(addr_region_ctrl(9), 32'h1);
    post_write(addr_region_host_mask(9), 32'h0400);
    configure_standard();
    extent_add(make_extent(60, 2, 16'h0400, 16'h0400, 1'b0, 9), id);
    send_region_pair(1'b1);
    drain();
  endtask

  // Host 5 on lane 0, on a line of the block through decoder 2. A DPA base
  // other than the model's moves the request into another block.
  task automatic send_decoder2(int block, bit after_reset);
    request_t request;
    longint passed_before;
    passed_before = lane_passed[0];
    request = make_request(0, block, -1, 5, 1'b0, 1'b0);
    request.hpa = hpa_of_dpa(model.decoder[2], line_in_block(block, -1));
    lane_queue[0].push_back(request);
    wait_lane_quiet(0, 200);
    if (lane_passed[0] - passed_before != 1) begin
      fail($sformatf("block %0d through decoder 2 %s reset was not sent", block, after_reset ? "after" : "before"));
    end
  endtask

  task automatic dpa_base_across_reset();
    logic [7:0] id;

    write_decoder(2, make_decoder(24'h40, 24'd1, 4'd0, 3'd0, 4'd0, 15'd2));
    commit_config();
    extent_add(make_extent(512, 8, 16'h0020, 16'h0020, 1'b0, 0), id);
    send_decoder2(517, 1'b0);

    pulse_core_reset();
    wait_core_ready();
    for (int d = 0; d < DECODERS; d++) begin
      post_expect(addr_dec_base(d), 32'h0);
      post_expect(addr_dec_size(d), 32'h0);
      post_expect(addr_dec_ctrl(d), 32'h0);
      post_expect(addr_dec_dpa_base(d), 32'h0);
    end
    run_jobs();

    // Base and size only, so the control and DPA base stay at their reset values
    post_write(addr_dec_base(2), 32'h40);
    post_write(addr_dec_size(2), 32'd1);
    write_region(0, make_region(16'h00FF, 12'h000, 12'h7FF, 12'h100));
    commit_config();
    extent_add(make_extent(0, 8, 16'h0020, 16'h0020, 1'b0, 0), id);
    send_decoder2(5, 1'b1);
    drain();
  endtask

  task automatic test_reset_core();
    logic [7:0] id;
    logic [31:0] rdata;
    longint sends_before;
    longint asserted;
    int response;
    int waits;

    watchdog_cycles = 60000;
    power_up(1'b1);
    configure_standard();
    add_standard_extents();
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    wait_fabric(8);
    if (!ahb_irq) fail("ahb_irq low with CMD_DONE set and enabled");

    // Mid-traffic, with an ADD scanning, at a random cycle
    for (int p = 0; p < PORTS; p++) credit_mode[p] = CREDIT_RANDOM;
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_BLOCKS, 70, 0, 0, 600, 16'h10FF, 30);
      lane_high_tags[l] = 20;
      cpl_mode[l] = READY_RANDOM;
    end
    write_extent_registers(make_extent(700, 16, 16'h0001, 16'h0001, 1'b0, 0));
    start_add(make_extent(700, 16, 16'h0001, 16'h0001, 1'b0, 0));
    wait_core($urandom_range(200, 20));

    // Every lane keeps offering through the reset, so that the first request
    // goes in at the first edge that ready allows
    for (int l = 0; l < LANES; l++) lane_rate[l] = 100;
    fork
      pulse_core_reset();
      begin
        @(negedge core_rst_n);
        asserted = fabric_cycle;
        repeat (7) @(posedge fabric_clk);
        if (ahb_irq) fail("ahb_irq still high six fabric cycles into core reset");
      end
    join

    // First fabric cycle after the reset: core registers answer ERROR
    ahb_now(1'b0, ADDR_CHAN_CREDITS, 32'h0, 3'd2, rdata, response, waits);
    if (response != RESPONSE_ERROR) fail($sformatf("core register read just after core reset got %s", response_text(response)));
    ahb_align();
    ahb_now(1'b0, ADDR_ID, 32'h0, 3'd2, rdata, response, waits);
    if (response != RESPONSE_OKAY || rdata != ID_VALUE || waits != 0) begin
      fail($sformatf("ID read during the clear: %s, %08h, %0d wait states", response_text(response), rdata, waits));
    end
    reg_expect(ADDR_STATUS, 32'h0, 32'h1);
    wait_core_ready();
    reg_expect(ADDR_CHAN_CREDITS, 32'd8);
    reg_expect(ADDR_CORE_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(addr_dec_size(0), 32'h0);
    reg_expect(ADDR_CMD_STATUS, 32'h0);
    drain();

    // Credits restart at 8
    configure_standard();
    add_main_extent(id);
    credit_mode[5] = CREDIT_WITHHELD;
    sends_before = port_sends[5];
    for (int i = 0; i < 20; i++) lane_queue[1].push_back(make_request(1, $urandom_range(255), 5, 1, 1'b0, 1'b0));
    wait_core(150);
    if (port_sends[5] - sends_before != 8) fail($sformatf("port 5 sent %0d requests after reset, expected its 8 credits", port_sends[5] - sends_before));
    drain();

    // Requests held for credit at a reset leave no count behind, so a
    // RELEASE that waits for their epoch to drain still finishes
    credit_mode[5] = CREDIT_WITHHELD;
    for (int i = 0; i < 12; i++) lane_queue[1].push_back(make_request(1, $urandom_range(255), 5, 1, 1'b0, 1'b0));
    wait_core(100);
    pulse_core_reset();
    wait_core_ready();
    drain();
    configure_standard();
    add_main_extent(id);
    extent_release(id);

    // An idle lane, a reset and a reused ID: the old owner is rejected
    pulse_core_reset();
    wait_core_ready();
    configure_standard();
    extent_add(make_extent(10, 4, 16'h0008, 16'h0008, 1'b0, 0), id);
    for (int i = 0; i < 4; i++) lane_queue[2].push_back(make_request(2, 10 + i, i, 3, 1'b0, 1'b0));
    wait_lane_quiet(2, 200);
    wait_core(100);
    pulse_core_reset();
    wait_core_ready();
    configure_standard();
    extent_add(make_extent(40, 2, 16'h0040, 16'h0040, 1'b0, 0), id);
    if (id != 0) fail($sformatf("first ADD after reset took extent %0d, expected 0", id));
    for (int i = 0; i < 4; i++) lane_queue[2].push_back(make_request(2, 10 + i, i, 3, 1'b0, 1'b0));
    lane_queue[2].push_back(make_request(2, 40, 1, 3, 1'b0, 1'b0));
    lane_queue[2].push_back(make_request(2, 41, 2, 6, 1'b0, 1'b0));
    wait_lane_quiet(2, 200);
    drain();

    // Region 9 before and after a reset
    region_across_reset();

    // Decoder 2's DPA base before and after a reset
    dpa_base_across_reset();

    // Every cycle offset of a bridge write and read
    for (int offset = 0; offset < 12; offset++) core_reset_during_access(1'b1, offset);
    for (int offset = 0; offset < 12; offset += 2) core_reset_during_access(1'b0, offset);
  endtask

  // ===========================================================================
  // Run: reset_fabric
  // ===========================================================================
  // Every OKAY write is performed once, an ERROR write never, and a write cut
  // by the reset either once or not at all. Nothing else may change.
  task automatic fabric_reset_during_access(bit write, int offset);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int response;
    int first_response;
    int waits;
    longint lane_start [LANES];
    longint start_cycle;

    old_value = 32'h1100_0000 + 32'(offset << 8) + 32'(write);
    new_value = 32'h2200_0000 + 32'(offset << 8) + 32'(write);
    reg_write(ADDR_EXT_TAG1, old_value);
    ahb_align();
    for (int l = 0; l < LANES; l++) lane_start[l] = lane_accepted[l];
    start_cycle = core_cycle;
    fork
      ahb_now(write, ADDR_EXT_TAG1, new_value, 3'd2, rdata, response, waits);
      begin
        repeat (offset) @(posedge fabric_clk);
        #(SKEW_NS);
        hold_fabric_reset(1'b0);
      end
    join
    for (int l = 0; l < LANES; l++) begin
      if (lane_accepted[l] - lane_start[l] != core_cycle - start_cycle) begin
        fail($sformatf("lane %0d lost request slots during a fabric reset", l));
      end
    end
    if (response == RESPONSE_OKAY && !write && rdata != old_value) fail($sformatf("read before fabric reset returned %08h, expected %08h", rdata, old_value));

    // First cycle after the reset, still inside the slave's synchronizer, then
    // the next transfer straight after it
    ahb_now(1'b0, offset % 2 == 0 ? ADDR_ID : ADDR_EXT_TAG1, 32'h0, 3'd2, value, first_response, waits);
    if (first_response != RESPONSE_ERROR) fail($sformatf("read just after fabric reset got %s", response_text(first_response)));
    if (offset % 2 == 0) begin
      ahb_now(1'b0, ADDR_ID, 32'h0, 3'd2, value, first_response, waits);
      if (first_response != RESPONSE_OKAY || value != ID_VALUE) fail($sformatf("ID read after fabric reset: %s, %08h", response_text(first_response), value));
    end else begin
      ahb_now(1'b0, ADDR_EXT_TAG1, 32'h0, 3'd2, value, first_response, waits);
      if (first_response == RESPONSE_NONE) fail("core register read after fabric reset got no response");
      if (first_response == RESPONSE_OKAY && value != old_value && !(write && response != RESPONSE_ERROR && value == new_value)) begin
        fail($sformatf("EXT_TAG1 read %08h after fabric reset", value));
      end
    end
    wait_core_ready();
    reg_read(ADDR_EXT_TAG1, value);
    if (write && response == RESPONSE_OKAY && value != new_value) fail($sformatf("OKAY write before fabric reset lost: %08h", value));
    if (write && response == RESPONSE_ERROR && value != old_value) fail($sformatf("ERROR write was performed: %08h", value));
    if (write && response == RESPONSE_NONE && value != old_value && value != new_value) fail($sformatf("EXT_TAG1 became %08h", value));
    if (!write && value != old_value) fail($sformatf("a read cut by fabric reset changed EXT_TAG1 to %08h", value));

    // No replay later
    reg_write(ADDR_EXT_TAG1, 32'hC0DE_0000 + 32'(offset));
    wait_fabric(40);
    reg_expect(ADDR_EXT_TAG1, 32'hC0DE_0000 + 32'(offset));
  endtask

  task automatic test_reset_fabric();
    logic [7:0] id;

    watchdog_cycles = 40000;
    power_up(1'b0);
    configure_standard();
    add_main_extent(id);
    reg_write(ADDR_EXT_TAG2, 32'h600D_F00D);
    streams_on_own_ports(100);
    for (int offset = 0; offset < 14; offset++) begin
      fabric_reset_during_access(1'b1, offset);
      fabric_reset_during_access(1'b0, offset);
    end
    reg_expect(ADDR_EXT_TAG2, 32'h600D_F00D);
    reg_expect(ADDR_CHAN_CREDITS, 32'd8);
    reg_expect(ADDR_CMD_STATUS, 32'h0000_0002, 32'h0000_00F3);
    drain();
  endtask

  // ===========================================================================
  // Run: reset_both
  // ===========================================================================
  task automatic both_resets_during_access(bit write, int offset);
    logic [31:0] rdata;
    logic [31:0] value;
    int response;
    int first_response;
    int waits;
    reg_write(ADDR_EXT_TAG2, 32'h7700_0000 + 32'(offset));
    ahb_align();
    fork
      ahb_now(write, ADDR_EXT_TAG2, 32'h8800_0000 + 32'(offset), 3'd2, rdata, response, waits);
      begin
        repeat (offset) @(posedge fabric_clk);
        #(SKEW_NS);
        hold_fabric_reset(1'b1);
      end
    join
    if (response == RESPONSE_OKAY && !write && rdata != 32'h7700_0000 + 32'(offset)) fail("read before both resets returned wrong data");

    // First cycle after: the slave is still in reset, then the core is clearing
    ahb_now(1'b0, offset % 2 == 0 ? ADDR_STATUS : ADDR_EXT_TAG2, 32'h0, 3'd2, value, first_response, waits);
    if (first_response != RESPONSE_ERROR) fail($sformatf("read just after both resets got %s", response_text(first_response)));
    if (offset % 2 == 0) begin
      ahb_now(1'b0, ADDR_STATUS, 32'h0, 3'd2, value, first_response, waits);
      if (first_response != RESPONSE_OKAY || value[0]) fail($sformatf("STATUS after both resets: %s, %08h", response_text(first_response), value));
    end else begin
      ahb_now(1'b0, ADDR_EXT_TAG2, 32'h0, 3'd2, value, first_response, waits);
      if (first_response != RESPONSE_ERROR) fail($sformatf("core register read during the clear got %s", response_text(first_response)));
    end
    wait_core_ready();
    reg_expect(ADDR_EXT_TAG2, 32'h0);
  endtask

  task automatic test_reset_both();
    logic [7:0] id;

    watchdog_cycles = 60000;
    power_up(1'b1);
    configure_standard();
    add_main_extent(id);

    // From a random point in traffic
    for (int p = 0; p < PORTS; p++) credit_mode[p] = CREDIT_RANDOM;
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_BLOCKS, 60, 0, 0, 300, 16'h10FF, 30);
      cpl_mode[l] = READY_RANDOM;
    end
    wait_core($urandom_range(300, 10));
    ahb_align();
    #($urandom_range(900) * 0.001);
    hold_fabric_reset(1'b1);
    wait_core_ready();
    drain();

    // Every cycle offset of a bridge write and read
    for (int offset = 0; offset < 12; offset++) both_resets_during_access(1'b1, offset);
    for (int offset = 0; offset < 12; offset += 3) both_resets_during_access(1'b0, offset);

    // Then a full set-up and traffic
    configure_standard();
    add_main_extent(id);
    reg_write(ADDR_EXT_TAG3, 32'h1234_5678);
    reg_expect(ADDR_EXT_TAG3, 32'h1234_5678);
    streams_on_own_ports(100);
    wait_core(300);
    drain();
  endtask

  // ===========================================================================
  // Run: bist
  // ===========================================================================
  task automatic test_bist();
    logic [7:0] id;
    logic [7:0] result_id;

    watchdog_cycles = 60000;
    power_up(1'b0);
    configure_standard();
    add_standard_extents();
    streams_on_own_ports(100);
    wait_core(200);
    drain();
    wait_core(50);

    // On an idle, configured block
    run_bist();
    extent_query(8'd0);
    extent_query(8'd1);

    // Old extents are gone, and a new ADD is seen whole
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, PATTERN_BLOCKS, 100, 0, 0, 40, 16'h000F, 30);
      lane_high_tags[l] = 10;
    end
    wait_core(50);
    extent_add(make_extent(4, 32, 16'h0005, 16'h0001, 1'b0, 0), id);
    if (id != 0) fail($sformatf("first ADD after BIST took extent %0d, expected 0", id));
    wait_core(100);

    // With traffic running when BIST starts, and both CTRL bits set over an
    // uncommitted decoder change, which must stay uncommitted
    reg_write(addr_dec_dpa_base(0), 32'h1);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    run_bist(CTRL_BIST_START | CTRL_COMMIT);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
    wait_core(100);
    drain();

    bist_behind_held_request();
    faulty_memories();
  endtask

  // ---------------------------------------------------------------------------
  // BIST behind a request held for credit
  // ---------------------------------------------------------------------------
  // Host 0 uses up port 0's credits on one block, so that its last requests
  // wait in the crossbar when BIST is started. BIST must not start before
  // they have left, because the clear after it frees the block for host 1.
  localparam int HELD_BLOCK    = 40;
  localparam int HELD_REQUESTS = 12;
  localparam int NEXT_REQUESTS = 8;

  task automatic bist_behind_held_request();
    logic [7:0] id;
    logic [31:0] data;
    int version;
    longint start;
    longint bist_ended;
    longint credit_back;

    extent_add(make_extent(HELD_BLOCK, 1, 16'h0001, 16'h0001, 1'b0, 0), id);
    drain();
    watch(HELD_BLOCK);
    credit_mode[0] = CREDIT_WITHHELD;
    for (int i = 0; i < HELD_REQUESTS; i++) lane_queue[0].push_back(make_request(0, HELD_BLOCK, 0, 0, 1'(i % 2), 1'b0));
    wait_core(60);
    if (watch_count[0] >= HELD_REQUESTS) fail("no host 0 request was left waiting for port 0's credit");

    // Start BIST and keep the credit back for longer than BIST and the
    // clear take
    model.clear_tables();
    version = push_version(1'b1, 1'b1);
    reg_write(ADDR_CTRL, CTRL_BIST_START);
    ready_low_until = core_cycle + BIST_CYCLES + CLEAR_CYCLES;
    start = core_cycle;
    bist_ended = -1;
    while (core_cycle - start < BIST_CYCLES + CLEAR_CYCLES + 1000) begin
      reg_read(ADDR_CORE_STATUS, data);
      if (bist_ended < 0 && data[CORE_BIST_DONE]) begin
        bist_ended = core_cycle;
        fail($sformatf("BIST ended %0d cycles after its start while %0d host 0 requests that passed before it still waited for credit on port 0",
                       core_cycle - start, HELD_REQUESTS - watch_count[0]));
      end else if (bist_ended < 0 && (data & 32'hF) != 32'h2) begin
        fail($sformatf("CORE_STATUS %08h while BIST waits for port 0's credit, expected BIST_BUSY alone", data));
      end
      if (bist_ended >= 0 && !data[CORE_CLEARING]) break;
    end

    // Credit back: the held requests leave, then BIST and the clear run
    if (bist_ended < 0) begin
      credit_mode[0] = CREDIT_AT_ONCE;
      credit_back = core_cycle;
      forever begin
        reg_read(ADDR_CORE_STATUS, data);
        if (!data[CORE_BIST_BUSY] && !data[CORE_CLEARING]) break;
        if (core_cycle - credit_back > 8000) begin
          fail($sformatf("BIST and its clear still running 8,000 cycles after port 0's credit returned (CORE_STATUS %08h)", data));
          break;
        end
      end
      if (watch_count[0] != HELD_REQUESTS) fail($sformatf("%0d of %0d host 0 requests left before BIST ended", watch_count[0], HELD_REQUESTS));
    end
    close_version(version);
    post_expect(ADDR_CORE_STATUS, 32'h4, 32'hF);
    post_expect(ADDR_BIST_FAIL, 32'h0);
    post_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2);
    post_write(ADDR_IRQ_STATUS, 32'h2);
    run_jobs();

    // Next owner of the block, on port 1, before port 0's credit returns
    extent_add(make_extent(HELD_BLOCK, 1, 16'h0002, 16'h0002, 1'b0, 0), id);
    if (id != 0) fail($sformatf("first ADD after BIST took extent %0d, expected 0", id));
    for (int i = 0; i < NEXT_REQUESTS; i++) lane_queue[1].push_back(make_request(1, HELD_BLOCK, 1, 1, 1'b0, 1'b0));
    wait_core(100);
    credit_mode[0] = CREDIT_AT_ONCE;
    drain();
    if (watch_count[0] != HELD_REQUESTS || watch_count[1] != NEXT_REQUESTS) begin
      fail($sformatf("block %0d saw %0d host 0 and %0d host 1 transfers, expected %0d and %0d", HELD_BLOCK,
                     watch_count[0], watch_count[1], HELD_REQUESTS, NEXT_REQUESTS));
    end else if (watch_last[0] >= watch_first[1]) begin
      fail($sformatf("host 0 request to block %0d sent at cycle %0d, after host 1's first at cycle %0d with the block reallocated by BIST",
                     HELD_BLOCK, watch_last[0], watch_first[1]));
    end
    watch(-1);
  endtask

  // ---------------------------------------------------------------------------
  // Faulty memories
  // ---------------------------------------------------------------------------
  function automatic string lane_memory(int lane, int bank);
    return $sformatf("u_lane%0d.u_table.g_bank[%0d].u_sram.u_mem", lane, bank);
  endfunction

  localparam string DESCRIPTOR_MEMORY = "u_core_regs.u_engine.u_descriptor_mem.u_mem";
  localparam string TAG_MEMORY        = "u_core_regs.u_engine.u_tag_mem.u_mem";

  function automatic void post_around_stuck_bit(int block);
    probe_t probe;
    for (int i = 0; i < 32; i++) begin
      probe = new_probe(0);
      probe.block = i < 16 ? block : 200 + i % 8;
      probe.host = i < 16 ? 0 : 2 * (i % 2);
      probe.write = i < 16 ? i % 2 : 0;
      probe_list.push_back(probe);
    end
  endfunction

  // Each lane has one coupling fault, whose victim above its aggressor only
  // March C-'s descending r1 w0 element finds, and stuck bits in its other
  // banks. The master list has one of each.
  function automatic void arm_every_memory();
    int word;
    int bit_index;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        word = $urandom_range(200);
        bit_index = $urandom_range(63);
        if (b == l) begin
          hdec_memory_fault::arm_coupling(lane_memory(l, b), word, word + $urandom_range(55, 1), bit_index);
        end else begin
          hdec_memory_fault::arm_stuck(lane_memory(l, b), word, bit_index, 1'((l + b) % 2));
        end
      end
    end
    hdec_memory_fault::arm_coupling(DESCRIPTOR_MEMORY, 17, 230, $urandom_range(127));
    hdec_memory_fault::arm_stuck(TAG_MEMORY, $urandom_range(255), $urandom_range(127), 1'b1);
  endfunction

  task automatic faulty_memories();
    logic [7:0] id;
    int block;
    longint passed;

    // The owner bit of host 0 (entry bit 8) stuck at 0 in one entry of lane
    // 0. BIST names that bank alone, and after the clear SEC-DED corrects the
    // entry, so the block still passes host 0.
    block = 4 * 50 + 3;
    hdec_memory_fault::arm_stuck(lane_memory(0, 3), 50, 8, 1'b0);
    bist_fail_expected = 18'h0_0008;
    run_bist();
    extent_add(make_extent(200, 8, 16'h0005, 16'h0001, 1'b0, 0), id);
    passed = lane_passed[0];
    post_around_stuck_bit(block);
    flush_probes();
    wait_lane_quiet(0, 400);
    if (lane_passed[0] - passed != 32) fail($sformatf("%0d of 32 requests passed around the stuck owner bit", lane_passed[0] - passed));
    hdec_memory_fault::disarm();

    // A fault in every memory
    arm_every_memory();
    bist_fail_expected = 18'h3_FFFF;
    run_bist();
    hdec_memory_fault::disarm();
    bist_fail_expected = '0;

    // The cleared block works again
    extent_query(8'd0);
    extent_add(make_extent(300, 16, 16'h000F, 16'h000F, 1'b1, 0), id);
    if (id != 0) fail($sformatf("first ADD after the faulty BIST took extent %0d, expected 0", id));
    for (int l = 0; l < LANES; l++) set_lane(l, PATTERN_BLOCKS, 100, 0, 296, 319, 16'h000F, 30);
    wait_core(200);
    drain();
  endtask

  // ===========================================================================
  // Run: bist_fault
  // ===========================================================================
  // One stuck bit in the memory that +fault_memory names by the end of its
  // instance path, in the RTL's form or the netlist's. BIST_FAIL must hold
  // that memory's bit alone.
  function automatic string memory_name(int index);
    if (index < 4 * LANES) return lane_memory(index / 4, index % 4);
    return index == 4 * LANES ? DESCRIPTOR_MEMORY : TAG_MEMORY;
  endfunction

  task automatic test_bist_fault();
    string memory;
    int word;
    int bit_index;
    int index;

    watchdog_cycles = 20000;
    memory = lane_memory(2, 1);
    word = 77;
    bit_index = 23;
    void'($value$plusargs("fault_memory=%s", memory));
    void'($value$plusargs("fault_word=%d", word));
    void'($value$plusargs("fault_bit=%d", bit_index));
    index = -1;
    for (int m = 0; m < 4 * LANES + 2; m++) begin
      if (hdec_memory_fault::path_ends_with(memory_name(m), memory) || hdec_memory_fault::path_ends_with(memory, memory_name(m))) index = m;
    end
    if (index < 0) begin
      fail($sformatf("%s names none of the 18 memories", memory));
      return;
    end

    power_up(1'b0);
    hdec_memory_fault::arm_stuck(memory, word, bit_index, 1'b1);
    $display("fault: bit %0d of word %0d stuck at 1 in %s, BIST_FAIL bit %0d", bit_index, word, memory, index);
    bist_fail_expected = 18'(1) << index;
    run_bist();
    hdec_memory_fault::disarm();
    bist_fail_expected = '0;
  endtask

  // ===========================================================================
  // Run: commit
  // ===========================================================================
  localparam logic [15:0] CORE_FIELD_ADDRESS [14] = '{
    ADDR_IRQ_ENABLE, ADDR_CHAN_CREDITS, ADDR_CHAN_GRAN, ADDR_BLOCK_SIZE, ADDR_ECC_INJECT,
    ADDR_EXT_START, ADDR_EXT_COUNT, ADDR_EXT_OWNER, ADDR_EXT_WRITE, ADDR_EXT_ATTR,
    ADDR_EXT_TAG0, ADDR_EXT_TAG0 + 16'h4, ADDR_EXT_TAG0 + 16'h8, ADDR_EXT_TAG0 + 16'hC};
  localparam logic [31:0] CORE_FIELD_MASK [14] = '{
    32'h0000_001F, 32'h0000_003F, 32'h0000_0007, 32'h0000_000F, 32'h0003_3F3F,
    32'h0000_03FF, 32'h0000_07FF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_1F01,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  localparam logic [31:0] CORE_FIELD_RESET [14] = '{
    32'h0, 32'h8, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  task automatic register_access_rules();
    logic [31:0] rdata;
    int response;
    int waits;

    // Field masks, read-only and write-only registers
    reg_write(addr_dec_ctrl(3), 32'hFFFF_FFFF);
    reg_expect(addr_dec_ctrl(3), 32'h0000_0F7F);
    reg_write(addr_dec_base(3), 32'hFFFF_FFFF);
    reg_expect(addr_dec_base(3), 32'h00FF_FFFF);
    reg_write(addr_dec_dpa_base(3), 32'hFFFF_FFFF);
    reg_expect(addr_dec_dpa_base(3), 32'h0000_7FFF);
    reg_write(addr_region_tags(REGIONS - 1), 32'hFFFF_FFFF);
    reg_expect(addr_region_tags(REGIONS - 1), 32'h0FFF_0FFF);
    reg_write(addr_region_host_mask(REGIONS - 1), 32'hFFFF_FFFF);
    reg_expect(addr_region_host_mask(REGIONS - 1), 32'h0000_FFFF);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CMD, 32'h0);
    reg_write(addr_dec_ctrl(3), 32'h0);
    reg_write(addr_dec_base(3), 32'h0);
    reg_write(addr_dec_dpa_base(3), 32'h0);
    reg_write(addr_region_tags(REGIONS - 1), 32'h0);
    reg_write(addr_region_host_mask(REGIONS - 1), 32'h0);
    reg_write_expect(ADDR_ID, 32'h0, RESPONSE_OKAY);
    reg_expect(ADDR_ID, ID_VALUE);

    // Field masks of the core registers
    foreach (CORE_FIELD_ADDRESS[r]) begin
      reg_write(CORE_FIELD_ADDRESS[r], 32'hFFFF_FFFF);
      reg_expect(CORE_FIELD_ADDRESS[r], CORE_FIELD_MASK[r]);
      reg_write(CORE_FIELD_ADDRESS[r], CORE_FIELD_RESET[r]);
      reg_expect(CORE_FIELD_ADDRESS[r], CORE_FIELD_RESET[r]);
    end

    // Unmapped, misaligned and narrow transfers
    reg_write_expect(16'h04C, 32'h1, RESPONSE_ERROR);
    reg_write_expect(addr_region_ctrl(REGIONS), 32'h1, RESPONSE_ERROR);
    reg_write_expect(16'h110, 32'h1, RESPONSE_ERROR);
    ahb_align();
    ahb_now(1'b1, addr_dec_base(4) + 16'h2, 32'h55, 3'd2, rdata, response, waits);
    if (response != RESPONSE_ERROR) fail("misaligned write was not refused");
    ahb_align();
    ahb_now(1'b1, addr_dec_base(4), 32'h55, 3'd1, rdata, response, waits);
    if (response != RESPONSE_ERROR) fail("halfword write was not refused");
    reg_expect(addr_dec_base(4), 32'h0);
  endtask

  task automatic test_commit();
    logic [7:0] id;
    int version;

    watchdog_cycles = 30000;
    power_up(1'b0);
    register_access_rules();
    configure_standard();
    extent_add(make_extent(0, 512, 16'h00FF, 16'h000F, 1'b0, 0), id);

    // Written but not committed: traffic keeps the old setting
    streams_on_own_ports(100);
    reg_write(addr_dec_dpa_base(0), 32'h1);
    reg_write(addr_region_tag_base(0), 32'h200);
    reg_expect(addr_dec_dpa_base(0), 32'h1);
    wait_core(100);
    drain();

    // A request held at stage A across the commit
    credit_mode[2] = CREDIT_WITHHELD;
    for (int i = 0; i < 30; i++) lane_queue[0].push_back(make_request(0, $urandom_range(255), 2, 0, 1'b0, 1'b0));
    for (int l = 1; l < LANES; l++) set_lane(l, PATTERN_PORT, 100, 2 * l + 1, 0, 255, 16'(1 << l), 0);
    wait_core(80);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    model.copy_config(shadow);
    version = push_version(1'b1, 1'b0);
    reg_write(ADDR_CTRL, CTRL_COMMIT);
    wait_core(3);
    hold_expected = 1'b1;
    reg_expect(ADDR_CORE_STATUS, 32'h8, 32'h8);

    // Refused during the commit
    reg_write_expect(addr_dec_base(1), 32'h77, RESPONSE_ERROR);
    reg_write_expect(addr_region_tag_base(2), 32'h77, RESPONSE_ERROR);
    reg_write_expect(ADDR_CHAN_GRAN, 32'h3, RESPONSE_ERROR);
    reg_write_expect(ADDR_BLOCK_SIZE, 32'h3, RESPONSE_ERROR);
    reg_write_expect(ADDR_CMD, {16'd0, 8'd0, 6'd0, OP_ADD}, RESPONSE_ERROR);
    reg_write_expect(ADDR_CTRL, CTRL_COMMIT, RESPONSE_ERROR);
    reg_write_expect(ADDR_CTRL, CTRL_BIST_START, RESPONSE_ERROR);
    reg_write_expect(ADDR_EXT_TAG0, 32'h1357, RESPONSE_OKAY);
    reg_expect(addr_dec_base(1), 32'h20);
    reg_expect(addr_region_tag_base(2), 32'h800);
    reg_expect(ADDR_CHAN_GRAN, 32'h0);
    wait_core(300);
    reg_expect(ADDR_CORE_STATUS, 32'h8, 32'h8);

    // Credits back: the held requests leave with the old setting
    hold_expected = 1'b0;
    credit_mode[2] = CREDIT_AT_ONCE;
    wait_core_status(CORE_COMMIT_BUSY, 1'b0, 2000, "commit");
    close_version(version);
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4);

    // The same lines now decode 256 blocks higher
    streams_on_own_ports(100);
    for (int l = 0; l < LANES; l++) begin
      lane_first[l] = 256;
      lane_last[l] = 511;
    end
    wait_core(200);
    drain();

    // Commits racing with full traffic: granularity and block size
    for (int round = 0; round < 3; round++) begin
      streams_on_own_ports(100);
      reg_write(ADDR_CHAN_GRAN, 32'(round + 1));
      reg_write(ADDR_BLOCK_SIZE, 32'(round));
      reg_write(addr_dec_dpa_base(0), 32'(round % 2));
      commit_config();
      wait_core(100);
    end
    drain();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    test_name = "workload";
    core_period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_reset_cycles = $rtoi(32.0 / core_period_ns) + 1;
    if (core_reset_cycles < 35) core_reset_cycles = 35;
    errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    watchdog_cycles = 0;

    for (int l = 0; l < LANES; l++) begin
      host_req_valid[l] = 1'b0;
      host_req_hpa[l] = '0;
      host_req_tag[l] = '0;
      host_req_opcode[l] = '0;
      host_req_host_id[l] = '0;
      host_req_poison[l] = 1'b0;
      host_cpl_ready[l] = 1'b1;
      lane_pattern[l] = PATTERN_OFF;
      lane_spread[l] = 1;
      lane_turn[l] = 0;
      lane_tag_count[l] = '0;
      lane_accepted[l] = 0;
      lane_passed[l] = 0;
      lane_rejected[l] = 0;
      cpl_mode[l] = READY_ALWAYS;
      last_transfer_latency[l] = -1;
      last_completion_latency[l] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      chan_credit[p] = 1'b0;
      credit_mode[p] = CREDIT_AT_ONCE;
      port_sends[p] = 0;
      for (int l = 0; l < LANES; l++) begin
        port_lane_sends[p][l] = 0;
        port_lane_last[p][l] = -10;
        port_lane_before[p][l] = -10;
      end
    end
    foreach (host_transfers[h]) host_transfers[h] = 0;
    ahb_idle_bus();
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_reset_edges = 0;
    reset_seen = 1'b0;
    fabric_reset_edges = 0;
    awaiting_ready = 1'b0;
    ready_low_until = 0;
    ready_watch_from = -1;
    ready_rise = -1;
    hold_expected = 1'b0;
    alias_check = 1'b0;
    fair_armed = 1'b0;
    watch(-1);
    bist_fail_expected = '0;
    hdec_memory_fault::disarm();
    dropped_by_reset = 0;
    rate_violations = 0;
    ecc_corrected_expected = 0;
    ecc_uncorrectable_expected = 0;
    ecc_uncertain = 0;
    version_base = 0;
    for (int l = 0; l < LANES; l++) accepted_now[l] = 1'b0;
    reset_scoreboard();

    $display("run %s, core_clk %.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "idle":         test_idle();
      "decode":       test_decode();
      "extent":       test_extent();
      "ecc":          test_ecc();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both":   test_reset_both();
      "bist":         test_bist();
      "bist_fault":   test_bist_fault();
      "commit":       test_commit();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    drain();
    if (open_requests() != 0) report_open();
    $display("%s: %0d requests accepted, %0d sent, %0d completed, %0d dropped by reset, %0d core cycles",
             test_name, total_accepted(), lane_passed[0] + lane_passed[1] + lane_passed[2] + lane_passed[3],
             lane_rejected[0] + lane_rejected[1] + lane_rejected[2] + lane_rejected[3], dropped_by_reset, core_cycle);
    if (monitor_violations != 0) fail($sformatf("%0d release order violations", monitor_violations));
    if (rate_violations > 1) $display("%0d sends in all came from one lane to one port in three cycles running", rate_violations);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
