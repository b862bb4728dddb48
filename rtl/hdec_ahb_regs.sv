// =============================================================================
// hdec_ahb_regs.sv : AHB-Lite register slave and fabric-local registers
// =============================================================================

module hdec_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Bridge to the core registers
  output logic        bridge_valid,
  output logic        bridge_write,
  output logic [15:2] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        link_ready,

  // Core status, from core_clk
  input  logic        core_ready,
  input  logic        core_irq
);

  // ---------------------------------------------------------------------------
  // Fabric-local registers
  // ---------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE    = 32'h4844_4543;
  localparam logic [15:2] ADDR_ID     = 14'h0000;
  localparam logic [15:2] ADDR_STATUS = 14'h0001;

  logic core_ready_fabric;
  logic core_irq_fabric;
  logic core_up;

  hdec_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_fabric)
  );

  hdec_sync u_irq_sync (
    .clk (clk),
    .d   (core_irq),
    .q   (core_irq_fabric)
  );

  // CORE_READY also covers the fabric half of the bridge, so that software
  // never sees 1 while a core access would still be refused.
  assign core_up = core_ready_fabric && link_ready;

  // Ignored transfer attributes
  logic unused_attributes;
  assign unused_attributes = ^{htrans[0], hburst, hprot};

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic transfer;
  logic legal;
  logic local_hit;
  logic pending;
  logic error_first;
  logic accept;
  logic local_read;
  logic core_start;
  logic refuse;

  assign transfer  = hsel && hready && htrans[1];
  assign legal     = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign local_hit = (haddr[15:2] == ADDR_ID) || (haddr[15:2] == ADDR_STATUS);

  // The first ERROR cycle is the only state with hresp high and hreadyout low.
  assign error_first = hresp && !hreadyout;
  assign accept      = transfer && !pending && !error_first;

  // The synchronized reset ends two edges after fabric_rst_n rises, and a
  // master that leaves reset first may start a transfer in between. Such a
  // transfer is refused with ERROR rather than answered OKAY by the reset
  // state. With no transfer the reset state is hreadyout high and OKAY.
  assign refuse      = accept && (!rst_n || !legal || (!local_hit && !core_up));
  assign local_read  = accept && rst_n && legal && local_hit && !hwrite;
  assign core_start  = accept && rst_n && legal && !local_hit && core_up;

  // ---------------------------------------------------------------------------
  // Data phase response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (error_first) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else if (pending && rst_n) begin
      if (bridge_done) begin
        hreadyout <= !bridge_error;
        hresp     <= bridge_error;
      end
    end else if (refuse) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (core_start) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (core_start || bridge_done) begin
      pending <= core_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= 32'h0;
    end else if (local_read) begin
      hrdata <= (haddr[15:2] == ADDR_ID) ? ID_VALUE : {31'h0, core_up};
    end else if (pending && bridge_done) begin
      hrdata <= bridge_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridge request
  // ---------------------------------------------------------------------------
  // The request leaves in the first data-phase cycle, where hwdata is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_valid <= 1'b0;
    end else begin
      bridge_valid <= core_start;
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      bridge_write <= hwrite;
      bridge_addr  <= haddr[15:2];
    end
  end

  assign bridge_wdata = hwdata;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !link_ready) begin
      irq <= 1'b0;
    end else begin
      irq <= core_irq_fabric;
    end
  end

endmodule
