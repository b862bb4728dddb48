// =============================================================================
// hdec_xbar.sv : credited crossbar from four lanes to eight ports
// =============================================================================

module hdec_xbar
  import hdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Lane outputs
  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][2:0]       lane_port,
  input  logic [LANES-1:0][39:6]      lane_dpa,
  input  logic [LANES-1:0][11:0]      lane_tag,
  input  logic [LANES-1:0][2:0]       lane_opcode,
  input  logic [LANES-1:0][3:0]       lane_host_id,
  input  logic [LANES-1:0]            lane_poison,
  input  logic [LANES-1:0]            lane_epoch,
  output logic [LANES-1:0][PORTS-1:0] lane_credit,

  // Requests passing the checks
  input  logic [LANES-1:0]            pass_valid,
  input  logic [LANES-1:0]            pass_epoch,

  // Channel ports
  output logic [PORTS-1:0]            chan_valid,
  output logic [PORTS-1:0][39:6]      chan_dpa,
  output logic [PORTS-1:0][11:0]      chan_tag,
  output logic [PORTS-1:0][2:0]       chan_opcode,
  output logic [PORTS-1:0][3:0]       chan_host_id,
  output logic [PORTS-1:0]            chan_poison,
  output logic [PORTS-1:0][1:0]       chan_lane,
  input  logic [PORTS-1:0]            chan_credit,

  // Credit setting and release drain
  input  logic [5:0]                  credit_init,
  input  logic                        credit_load,
  output logic [1:0]                  epoch_drained
);

  typedef struct packed {
    logic [39:6] dpa;
    logic [11:0] tag;
    logic [2:0]  opcode;
    logic [3:0]  host_id;
    logic        poison;
    logic        epoch;
  } request_t;

  localparam int WIDTH = $bits(request_t);

  // ---------------------------------------------------------------------------
  // Queues, one for each lane and port
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0][LANES-1:0]            queue_ready;
  logic [PORTS-1:0][LANES-1:0][WIDTH-1:0] queue_head;
  logic [PORTS-1:0][LANES-1:0]            queue_pop;
  logic [PORTS-1:0][LANES-1:0]            queue_credit;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    request_t         incoming;
    logic [PORTS-1:0] held;
    logic             queue_clk;

    // A lane's queues change only on its push, which needs the lane's valid,
    // on a pop, which a port grants only to a queue that holds an entry, or in
    // reset. Each lane's eight queues therefore share one gate, enabled by
    // that lane's valid and its own queues alone, so that the enable path
    // stays beside the lane's output pins and never crosses the band.
    for (genvar p = 0; p < PORTS; p++) begin : g_held
      assign held[p] = queue_ready[p][l];
    end

    hdec_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (!rst_n || lane_valid[l] || (|held)),
      .test_enable (test_mode),
      .gated_clk   (queue_clk)
    );

    assign incoming.dpa     = lane_dpa[l];
    assign incoming.tag     = lane_tag[l];
    assign incoming.opcode  = lane_opcode[l];
    assign incoming.host_id = lane_host_id[l];
    assign incoming.poison  = lane_poison[l];
    assign incoming.epoch   = lane_epoch[l];

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      hdec_xbar_queue #(
        .WIDTH (WIDTH)
      ) u_queue (
        .clk       (queue_clk),
        .rst_n     (rst_n),
        .push      (lane_valid[l] && (lane_port[l] == 3'(p))),
        .push_data (incoming),
        .pop       (queue_pop[p][l]),
        .not_empty (queue_ready[p][l]),
        .head      (queue_head[p][l])
      );

      assign lane_credit[l][p] = queue_credit[p][l];
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  request_t [PORTS-1:0] outgoing;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    hdec_xbar_port #(
      .WIDTH (WIDTH)
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .request       (queue_ready[p]),
      .head          (queue_head[p]),
      .grant         (queue_pop[p]),
      .credit_return (queue_credit[p]),
      .port_valid    (chan_valid[p]),
      .port_data     (outgoing[p]),
      .port_lane     (chan_lane[p]),
      .port_credit   (chan_credit[p]),
      .credit_init   (credit_init),
      .credit_load   (credit_load)
    );

    assign chan_dpa[p]     = outgoing[p].dpa;
    assign chan_tag[p]     = outgoing[p].tag;
    assign chan_opcode[p]  = outgoing[p].opcode;
    assign chan_host_id[p] = outgoing[p].host_id;
    assign chan_poison[p]  = outgoing[p].poison;
  end

  // ---------------------------------------------------------------------------
  // Epoch counts
  // ---------------------------------------------------------------------------
  // A request is counted from its pass pulse until its cycle on the channel
  // port. Both sums are registered before the count to keep the adder off
  // the popcount paths, so epoch_drained follows a pass pulse or a send by
  // three edges. Eight bits hold every request past stage C (four lane
  // queues of 8, 64 crossbar entries and 8 port registers).
  for (genvar e = 0; e < 2; e++) begin : g_epoch
    logic [2:0] passed;
    logic [3:0] sent;
    logic [2:0] passed_sum;
    logic [3:0] sent_sum;
    logic [7:0] count;

    always_comb begin
      passed = 3'd0;
      for (int l = 0; l < LANES; l++) begin
        passed = passed + 3'(pass_valid[l] && (pass_epoch[l] == 1'(e)));
      end
    end

    always_comb begin
      sent = 4'd0;
      for (int p = 0; p < PORTS; p++) begin
        sent = sent + 4'(chan_valid[p] && (outgoing[p].epoch == 1'(e)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed_sum <= 3'd0;
        sent_sum   <= 4'd0;
      end else begin
        passed_sum <= passed;
        sent_sum   <= sent;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 8'd0;
      end else if ((passed_sum != 3'd0) || (sent_sum != 4'd0)) begin
        count <= count + 8'(passed_sum) - 8'(sent_sum);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch_drained[e] <= 1'b1;
      end else begin
        epoch_drained[e] <= (count == 8'd0);
      end
    end
  end

endmodule
