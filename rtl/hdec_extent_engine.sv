// =============================================================================
// hdec_extent_engine.sv : master extent list and lane table updates
// =============================================================================

module hdec_extent_engine
  import hdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Command
  input  logic         cmd_start,
  input  logic [1:0]   cmd_op,
  input  logic [7:0]   cmd_id,
  input  logic [9:0]   ext_first,
  input  logic [10:0]  ext_count,
  input  logic [15:0]  ext_owner,
  input  logic [15:0]  ext_write,
  input  logic         ext_poison,
  input  logic [4:0]   ext_remap,
  input  logic [127:0] ext_tag,
  input  logic [5:0]   inject_bit_a,
  input  logic [5:0]   inject_bit_b,
  input  logic         inject_enable_a,
  input  logic         inject_enable_b,
  output logic         cmd_done,
  output logic [2:0]   cmd_result,
  output logic [7:0]   cmd_result_id,

  // Query result
  output logic [9:0]   query_first,
  output logic [10:0]  query_count,
  output logic [15:0]  query_owner,
  output logic [15:0]  query_write,
  output logic         query_poison,
  output logic [4:0]   query_remap,
  output logic [127:0] query_tag,

  // Clear of tables and list
  input  logic         clear_start,
  output logic         clear_done,

  // Lane broadcast
  output logic         lane_epoch,
  output logic         tw_valid,
  output logic         tw_all,
  output logic [9:0]   tw_index,
  output logic [63:0]  tw_data,
  output logic         act_valid,
  output logic [7:0]   act_id,
  output logic         act_set,
  output logic         act_clear_all,

  // Crossbar drain
  input  logic [1:0]   epoch_drained,

  // Memory BIST access
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  output logic [127:0] descriptor_data,
  output logic [127:0] tag_data
);

  // ---------------------------------------------------------------------------
  // Codes and delays
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_ADD     = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  localparam logic [2:0] RESULT_OK        = 3'd0;
  localparam logic [2:0] RESULT_OVERLAP   = 3'd1;
  localparam logic [2:0] RESULT_FULL      = 3'd2;
  localparam logic [2:0] RESULT_BAD_ID    = 3'd3;
  localparam logic [2:0] RESULT_BAD_RANGE = 3'd4;

  // Cycles from the last table write of an ADD to its activation, both as
  // seen at the lane inputs. The pipeline model needs at least 2, and the
  // other two cycles are margin.
  localparam int ACTIVATE_DELAY = 4;
  localparam int SETTLE_BITS    = $clog2(ACTIVATE_DELAY);

  // Cycles from the clear-and-flip of a RELEASE to the first look at
  // epoch_drained. It covers every pass pulse of the old epoch still on its
  // way to the crossbar counters.
  localparam int DRAIN_DELAY = 16;

  localparam logic [63:0] CLEARED_ENTRY = ecc_encode(56'h0);

  // ---------------------------------------------------------------------------
  // Descriptor layout in the list memory
  // ---------------------------------------------------------------------------
  // [0] valid, [10:1] first block, [21:11] count, [32:22] limit (first +
  // count), [48:33] owner mask, [64:49] write mask, [65] poison, [70:66] remap
  // index, [127:71] zero. The limit is stored so that the overlap scan
  // compares without an adder.
  typedef struct packed {
    logic [4:0]  remap;
    logic        poison;
    logic [15:0] write_mask;
    logic [15:0] owner_mask;
    logic [10:0] limit;
    logic [10:0] count;
    logic [9:0]  first;
    logic        valid;
  } descriptor_t;

  typedef enum logic [4:0] {
    IDLE,
    CLEAR,
    RANGE_CHECK,
    SCAN,
    SCAN_FLUSH,
    WRITE_DESCRIPTOR,
    WRITE_TABLE,
    SETTLE,
    READ,
    READ_WAIT,
    LOOKUP,
    DEACTIVATE,
    SCRUB,
    DRAIN,
    FREE,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Command fields
  // ---------------------------------------------------------------------------
  logic [1:0]   op;
  logic [7:0]   extent_id;
  logic [9:0]   new_first;
  logic [10:0]  new_count;
  logic [10:0]  new_limit;
  logic [15:0]  new_owner;
  logic [15:0]  new_write;
  logic         new_poison;
  logic [4:0]   new_remap;
  logic [127:0] new_tag;

  always_ff @(posedge clk) begin
    if (cmd_start) begin
      op         <= cmd_op;
      new_first  <= ext_first;
      new_count  <= ext_count;
      new_owner  <= ext_owner;
      new_write  <= ext_write;
      new_poison <= ext_poison;
      new_remap  <= ext_remap;
      new_tag    <= ext_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // List memories
  // ---------------------------------------------------------------------------
  logic         descriptor_ce;
  logic         descriptor_we;
  logic [7:0]   descriptor_addr;
  logic [127:0] descriptor_wdata;
  logic [127:0] descriptor_rdata;
  logic         tag_ce;
  logic         tag_we;
  logic [127:0] tag_wdata;
  logic [127:0] tag_rdata;
  descriptor_t  written;
  logic [9:0]   counter;

  always_comb begin
    written            = '0;
    written.valid      = 1'b1;
    written.first      = new_first;
    written.count      = new_count;
    written.limit      = new_limit;
    written.owner_mask = new_owner;
    written.write_mask = new_write;
    written.poison     = new_poison;
    written.remap      = new_remap;
  end

  assign descriptor_ce    = (state == CLEAR) || (state == SCAN) || (state == WRITE_DESCRIPTOR)
                          || (state == READ) || (state == FREE);
  assign descriptor_we    = (state == CLEAR) || (state == WRITE_DESCRIPTOR) || (state == FREE);
  assign descriptor_addr  = ((state == CLEAR) || (state == SCAN)) ? counter[7:0] : extent_id;
  assign descriptor_wdata = (state == WRITE_DESCRIPTOR) ? {57'd0, written} : 128'd0;

  assign tag_ce    = (state == CLEAR) || (state == WRITE_DESCRIPTOR) || ((state == READ) && (op != OP_RELEASE));
  assign tag_we    = (state == CLEAR) || (state == WRITE_DESCRIPTOR);
  assign tag_wdata = (state == WRITE_DESCRIPTOR) ? new_tag : '0;

  hdec_sram_256x128 u_descriptor_mem (
    .clk        (clk),
    .ce         (descriptor_ce),
    .we         (descriptor_we),
    .addr       (descriptor_addr),
    .wdata      (descriptor_wdata),
    .rdata      (descriptor_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_pattern}})
  );

  hdec_sram_256x128 u_tag_mem (
    .clk        (clk),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (descriptor_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_pattern}})
  );

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------
  // The macro output is registered before any logic, and only in the cycle
  // after a read, because the output is unknown after a cycle without one.
  logic descriptor_load;
  logic tag_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_load <= 1'b0;
      tag_load        <= 1'b0;
    end else begin
      descriptor_load <= bist_en ? (bist_ce && !bist_we) : (descriptor_ce && !descriptor_we);
      tag_load        <= bist_en ? (bist_ce && !bist_we) : (tag_ce && !tag_we);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_load) begin
      descriptor_data <= descriptor_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_load) begin
      tag_data <= tag_rdata;
    end
  end

  descriptor_t stored;

  assign stored = descriptor_data[70:0];

  // ---------------------------------------------------------------------------
  // Overlap scan
  // ---------------------------------------------------------------------------
  logic       scan_read;
  logic       scan_compare;
  logic [7:0] scan_read_id;
  logic [7:0] scan_compare_id;
  logic       overlap;
  logic       free_found;
  logic [7:0] free_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_read    <= 1'b0;
      scan_compare <= 1'b0;
    end else if ((state == SCAN) || scan_read || scan_compare) begin
      scan_read    <= state == SCAN;
      scan_compare <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SCAN) || scan_read) begin
      scan_read_id    <= counter[7:0];
      scan_compare_id <= scan_read_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overlap    <= 1'b0;
      free_found <= 1'b0;
      free_id    <= 8'd0;
    end else if (state == RANGE_CHECK) begin
      overlap    <= 1'b0;
      free_found <= 1'b0;
    end else if (scan_compare) begin
      if (stored.valid && ({1'b0, new_first} < stored.limit) && ({1'b0, stored.first} < new_limit)) begin
        overlap <= 1'b1;
      end
      if (!stored.valid && !free_found) begin
        free_found <= 1'b1;
        free_id    <= scan_compare_id;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table entry of an ADD
  // ---------------------------------------------------------------------------
  logic [55:0] entry;
  logic [63:0] inject_mask;

  always_comb begin
    entry                        = '0;
    entry[ENTRY_ID_LSB +: 8]     = extent_id;
    entry[ENTRY_OWNER_LSB +: 16] = new_owner;
    entry[ENTRY_WRITE_LSB +: 16] = new_write;
    entry[ENTRY_POISON]          = new_poison;
    entry[ENTRY_REMAP_LSB +: 5]  = new_remap;
    entry[ENTRY_VALID]           = 1'b1;
  end

  // A and B on the same bit cancel, as two inversions of one bit.
  always_comb begin
    inject_mask               = '0;
    inject_mask[inject_bit_a] = inject_enable_a;
    inject_mask[inject_bit_b] = inject_mask[inject_bit_b] ^ inject_enable_b;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic [10:0]            remaining;
  logic [SETTLE_BITS-1:0] settle_count;
  logic [4:0]             drain_count;
  logic                   old_epoch;
  logic [1:0]             drained;
  logic [11:0]            range_end;

  assign range_end = {2'b00, new_first} + {1'b0, new_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 2'b00;
    end else begin
      drained <= epoch_drained;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      extent_id     <= 8'd0;
      counter       <= 10'd0;
      remaining     <= 11'd0;
      settle_count  <= '0;
      new_limit     <= 11'd0;
      old_epoch     <= 1'b0;
      cmd_result    <= RESULT_OK;
      cmd_result_id <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (clear_start) begin
            counter <= 10'd0;
            state   <= CLEAR;
          end else if (cmd_start) begin
            counter   <= 10'd0;
            extent_id <= cmd_id;
            state     <= state_t'((cmd_op == OP_ADD) ? RANGE_CHECK : READ);
          end
        end

        CLEAR: begin
          counter <= counter + 10'd1;
          if (counter[7:0] == 8'hFF) begin
            state <= IDLE;
          end
        end

        RANGE_CHECK: begin
          new_limit <= range_end[10:0];
          if ((new_count == 11'd0) || (range_end > 12'(BLOCKS))) begin
            cmd_result    <= RESULT_BAD_RANGE;
            cmd_result_id <= 8'd0;
            state         <= FINISH;
          end else begin
            state <= SCAN;
          end
        end

        SCAN: begin
          counter <= counter + 10'd1;
          if (counter[7:0] == 8'(EXTENTS - 1)) begin
            state <= SCAN_FLUSH;
          end
        end

        SCAN_FLUSH: begin
          if (!scan_read && !scan_compare) begin
            cmd_result_id <= 8'd0;
            if (overlap) begin
              cmd_result <= RESULT_OVERLAP;
              state      <= FINISH;
            end else if (!free_found) begin
              cmd_result <= RESULT_FULL;
              state      <= FINISH;
            end else begin
              extent_id <= free_id;
              state     <= WRITE_DESCRIPTOR;
            end
          end
        end

        WRITE_DESCRIPTOR: begin
          counter   <= new_first;
          remaining <= new_count;
          state     <= WRITE_TABLE;
        end

        WRITE_TABLE: begin
          counter   <= counter + 10'd1;
          remaining <= remaining - 11'd1;
          if (remaining == 11'd1) begin
            settle_count <= '0;
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == SETTLE_BITS'(ACTIVATE_DELAY - 1)) begin
            cmd_result    <= RESULT_OK;
            cmd_result_id <= extent_id;
            state         <= FINISH;
          end
        end

        READ: begin
          state <= READ_WAIT;
        end

        READ_WAIT: begin
          state <= LOOKUP;
        end

        LOOKUP: begin
          cmd_result_id <= extent_id;
          counter       <= stored.first;
          remaining     <= stored.count;
          if (!stored.valid) begin
            cmd_result <= RESULT_BAD_ID;
            state      <= FINISH;
          end else if (op == OP_RELEASE) begin
            state <= DEACTIVATE;
          end else begin
            cmd_result <= RESULT_OK;
            state      <= FINISH;
          end
        end

        DEACTIVATE: begin
          old_epoch <= lane_epoch;
          state     <= SCRUB;
        end

        SCRUB: begin
          counter   <= counter + 10'd1;
          remaining <= remaining - 11'd1;
          if (remaining == 11'd1) begin
            state <= DRAIN;
          end
        end

        // drain_count runs one past DRAIN_DELAY because epoch_drained is
        // registered on the way in.
        DRAIN: begin
          if ((drain_count > 5'(DRAIN_DELAY)) && drained[old_epoch]) begin
            state <= FREE;
          end
        end

        FREE: begin
          cmd_result <= RESULT_OK;
          state      <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 5'd0;
    end else if (state == DEACTIVATE) begin
      drain_count <= 5'd0;
    end else if (((state == SCRUB) || (state == DRAIN)) && (drain_count != 5'd31)) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Query registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_first  <= 10'd0;
      query_count  <= 11'd0;
      query_owner  <= 16'd0;
      query_write  <= 16'd0;
      query_poison <= 1'b0;
      query_remap  <= 5'd0;
      query_tag    <= 128'd0;
    end else if ((state == LOOKUP) && stored.valid && (op != OP_RELEASE)) begin
      query_first  <= stored.first;
      query_count  <= stored.count;
      query_owner  <= stored.owner_mask;
      query_write  <= stored.write_mask;
      query_poison <= stored.poison;
      query_remap  <= stored.remap;
      query_tag    <= tag_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Done pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done   <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      cmd_done   <= state == FINISH;
      clear_done <= (state == CLEAR) && (counter[7:0] == 8'hFF);
    end
  end

  // ---------------------------------------------------------------------------
  // Table writes
  // ---------------------------------------------------------------------------
  logic table_write;

  assign table_write = (state == CLEAR) || (state == WRITE_TABLE) || (state == SCRUB);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
      tw_all   <= 1'b0;
      tw_index <= 10'd0;
    end else if (table_write || tw_valid) begin
      tw_valid <= table_write;
      tw_all   <= state == CLEAR;
      tw_index <= (state == CLEAR) ? {counter[7:0], 2'b00} : counter;
    end
  end

  // The data word is loaded once per command, since every block of an
  // extent gets the same entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_data <= CLEARED_ENTRY;
    end else if (state == WRITE_DESCRIPTOR) begin
      tw_data <= ecc_encode(entry) ^ inject_mask;
    end else if ((state == DEACTIVATE) || ((state == IDLE) && clear_start)) begin
      tw_data <= CLEARED_ENTRY;
    end
  end

  // ---------------------------------------------------------------------------
  // Activation and epoch
  // ---------------------------------------------------------------------------
  logic activate;
  logic deactivate;
  logic clear_all;

  assign activate   = (state == SETTLE) && (settle_count == SETTLE_BITS'(ACTIVATE_DELAY - 1));
  assign deactivate = state == DEACTIVATE;
  assign clear_all  = (state == IDLE) && clear_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid     <= 1'b0;
      act_clear_all <= 1'b0;
    end else if (activate || deactivate || clear_all || act_valid || act_clear_all) begin
      act_valid     <= activate || deactivate;
      act_clear_all <= clear_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_id  <= 8'd0;
      act_set <= 1'b0;
    end else if (activate || deactivate) begin
      act_id  <= extent_id;
      act_set <= activate;
    end
  end

  // The flip goes out with the active-bit clear, so every request checked
  // after it counts against the new epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_epoch <= 1'b0;
    end else if (deactivate) begin
      lane_epoch <= !lane_epoch;
    end
  end

endmodule
