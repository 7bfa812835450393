// ===========================================================================
// rpf_compactor.sv : record queue and region-buffer ring writes
// ===========================================================================

module rpf_compactor
  import rpf_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               scan_en,

  // Line from the predecoder
  input  logic                               line_valid,
  input  logic [SLOT_WIDTH-1:0]              line_slot,
  input  logic [1:0]                         line_index,
  input  logic [4:0]                         line_kept,
  input  logic [19:0]                        line_target_high,
  input  logic [LINE_SLOTS-1:0]              line_record_valid,
  input  logic [LINE_SLOTS-1:0][2:0]         line_record_type,
  input  logic [LINE_SLOTS-1:0][1:0]         line_record_carry,
  input  logic [LINE_SLOTS-1:0][19:0]        line_record_target,
  output logic [5:0]                         queue_level,
  output logic                               ring_space,

  // Region-buffer write ports
  output logic [3:0]                         rb_wen,
  output logic [3:0][5:0]                    rb_waddr,
  output logic [3:0][63:0]                   rb_wdata,
  output logic [RING_PTR_WIDTH-1:0]          ring_wr_ptr,
  input  logic [RING_PTR_WIDTH-1:0]          ring_rd_ptr,

  output logic [2:0]                         ev_records
);

  // The queue holds 32 records in 16 banks of two rows. Queue record k is in
  // bank k mod 16, row (k/16) mod 2, and its ring index is k as well, so
  // ring_wr_ptr also serves as the queue read pointer.
  localparam int BANKS         = 16;
  localparam int QUEUE_RECORDS = 32;
  localparam int RECORD_WIDTH  = 52;
  localparam int LOW_WIDTH     = 20;
  localparam int HIGH_WIDTH    = TARGET_WIDTH - LOW_WIDTH;
  localparam int PAYLOAD_WIDTH = 4 + 3 + 2 + LOW_WIDTH;
  localparam int RING_RECORDS  = 256;

  logic [5:0] write_ptr;

  // -------------------------------------------------------------------------
  // Ranks and destinations
  // -------------------------------------------------------------------------

  logic [LINE_SLOTS-1:0][3:0] destination;

  always_comb begin
    logic [3:0] rank;

    rank = '0;
    for (int i = 0; i < LINE_SLOTS; i++) begin
      destination[i] = write_ptr[3:0] + rank;
      rank           = rank + {3'd0, line_record_valid[i]};
    end
  end

  // -------------------------------------------------------------------------
  // Butterfly network
  // -------------------------------------------------------------------------

  // Stage s sets address bit s, the lowest first. In that order a network
  // of 16 routes the records of a line to consecutive banks from any start,
  // wrapping at 16, with no two meeting at a node. Records beyond the cap
  // are routed as well and are simply not written.
  logic [3:0][BANKS-1:0]                    node_valid;
  logic [3:0][BANKS-1:0][3:0]               node_destination;
  logic [4:0][BANKS-1:0][PAYLOAD_WIDTH-1:0] node_payload;

  for (genvar i = 0; i < LINE_SLOTS; i++) begin : g_network_input
    assign node_valid[0][i]       = line_record_valid[i];
    assign node_destination[0][i] = destination[i];
    assign node_payload[0][i]     = {4'(i), line_record_type[i], line_record_carry[i], line_record_target[i]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    for (genvar p = 0; p < BANKS; p++) begin : g_node
      localparam int  PARTNER = p ^ (1 << s);
      localparam logic SIDE   = 1'((p >> s) & 1);

      logic take;

      assign take = node_valid[s][PARTNER] & (node_destination[s][PARTNER][s] == SIDE);

      assign node_payload[s+1][p] = take ? node_payload[s][PARTNER] : node_payload[s][p];

      if (s < 3) begin : g_route
        logic stay;

        assign stay                     = node_valid[s][p] & (node_destination[s][p][s] == SIDE);
        assign node_valid[s+1][p]       = take | stay;
        assign node_destination[s+1][p] = take ? node_destination[s][PARTNER] : node_destination[s][p];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Queue writes
  // -------------------------------------------------------------------------

  logic [HIGH_WIDTH-1:0]                       high_plus;
  logic [HIGH_WIDTH-1:0]                       high_minus;
  logic [BANKS-1:0]                            bank_write;
  logic [BANKS-1:0]                            bank_row;
  logic [BANKS-1:0][RECORD_WIDTH-1:0]          bank_record;
  logic [QUEUE_RECORDS-1:0][RECORD_WIDTH-1:0]  queue_record;

  assign high_plus  = line_target_high + 1'b1;
  assign high_minus = line_target_high - 1'b1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0]            offset;
      logic [3:0]            slot_in_line;
      logic [2:0]            kind;
      logic [1:0]            carry;
      logic [LOW_WIDTH-1:0]  low;
      logic [HIGH_WIDTH-1:0] high;

      // Records of the line land from bank write_ptr on, in rank order
      offset        = 4'(b) - write_ptr[3:0];
      bank_write[b] = line_valid & ({1'b0, offset} < line_kept);
      bank_row[b]   = write_ptr[4] ^ (4'(b) < write_ptr[3:0]);

      {slot_in_line, kind, carry, low} = node_payload[4][b];

      case (carry)
        2'b01:   high = high_plus;
        2'b11:   high = high_minus;
        default: high = line_target_high;
      endcase

      // Indirect branches carry target 0
      if (kind[2]) begin
        high = '0;
        low  = '0;
      end

      bank_record[b] = {line_slot, line_index, slot_in_line, kind, high, low};
    end
  end

  for (genvar e = 0; e < QUEUE_RECORDS; e++) begin : g_entry
    localparam int BANK = e % BANKS;
    localparam logic ROW = 1'(e / BANKS);

    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] record;

    rpf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((bank_write[BANK] & (bank_row[BANK] == ROW)) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= bank_record[BANK];
    end

    assign queue_record[e] = record;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= '0;
    end else if (line_valid) begin
      write_ptr <= write_ptr + {1'b0, line_kept};
    end
  end

  // -------------------------------------------------------------------------
  // Ring writes
  // -------------------------------------------------------------------------

  logic [5:0]                queue_count;
  logic [RING_PTR_WIDTH-1:0] ring_used;
  logic [RING_PTR_WIDTH-1:0] ring_free;
  logic [2:0]                writes;

  assign queue_count = write_ptr - ring_wr_ptr[5:0];
  assign ring_used   = ring_wr_ptr - ring_rd_ptr;
  assign ring_free   = RING_PTR_WIDTH'(RING_RECORDS) - ring_used;

  always_comb begin
    writes = 3'd4;
    if (queue_count < 6'd4) begin
      writes = queue_count[2:0];
    end
    if (ring_free < RING_PTR_WIDTH'(writes)) begin
      writes = ring_free[2:0];
    end
  end

  // Lane b takes the next record that belongs in buffer b
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] lane_offset;
      logic [5:0] ring_row;

      lane_offset = 2'(b) - ring_wr_ptr[1:0];
      ring_row    = ring_wr_ptr[7:2] + {5'd0, 2'(b) < ring_wr_ptr[1:0]};

      rb_wen[b]   = {1'b0, lane_offset} < writes;
      rb_waddr[b] = ring_row;
      rb_wdata[b] = {12'd0, queue_record[{ring_row[2:0], 2'(b)}]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_wr_ptr <= '0;
    end else begin
      ring_wr_ptr <= ring_wr_ptr + RING_PTR_WIDTH'(writes);
    end
  end

  assign queue_level = queue_count;

  // Registered, so it is high when at least 24 ring records were free in
  // the previous cycle. At least 20 are then free now, room for four
  // records at each of the next five edges, which the fill ready counts on.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_space <= 1'b0;
    end else begin
      ring_space <= ring_used <= RING_PTR_WIDTH'(RING_RECORDS - 24);
    end
  end

  assign ev_records  = writes;

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (core_reset)
                   line_valid |-> ({1'b0, queue_count} - {4'd0, writes} + {2'd0, line_kept}) <= 7'(QUEUE_RECORDS));

  assert property (@(posedge clk) disable iff (core_reset) ring_used <= RING_PTR_WIDTH'(RING_RECORDS));

endmodule
