// ===========================================================================
// rpf_predecoder.sv : fill port, slot decoders and region cap
// ===========================================================================

module rpf_predecoder
  import rpf_pkg::*;
#(
  parameter int PREDECODE_SLOTS = 16
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,

  // L2 fill
  input  logic                        l2_fill_valid,
  input  logic [511:0]                l2_fill_data,
  input  logic [4:0]                  l2_fill_tag,
  output logic                        l2_fill_ready,

  // Fill check
  output logic                        fill_check_valid,
  output logic [4:0]                  fill_check_tag,
  input  logic                        fill_known,
  // PC[47:42] of a target is checked through the carry, never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REGION_WIDTH-1:0]     fill_region,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        fill_missed_line,

  // Region cap and line completion
  output logic [SLOT_WIDTH-1:0]       cap_slot,
  input  logic [4:0]                  cap_left,
  output logic                        line_done_valid,
  output logic [SLOT_WIDTH-1:0]       line_done_slot,
  output logic                        line_done_missed,
  output logic [4:0]                  line_done_kept,

  // Record queue
  input  logic [5:0]                  queue_level,
  input  logic                        ring_space,
  output logic                        line_valid,
  output logic [SLOT_WIDTH-1:0]       line_slot,
  output logic [1:0]                  line_index,
  output logic [4:0]                  line_kept,
  output logic [19:0]                 line_target_high,
  output logic [LINE_SLOTS-1:0]       line_record_valid,
  output logic [LINE_SLOTS-1:0][2:0]  line_record_type,
  output logic [LINE_SLOTS-1:0][1:0]  line_record_carry,
  output logic [LINE_SLOTS-1:0][19:0] line_record_target,

  // Events
  output logic [4:0]                  ev_rec_cap,
  output logic [4:0]                  ev_rec_range
);

  // With fewer decoders than slots a line takes two passes, the first
  // PREDECODE_SLOTS slots and then the rest (8 to 16 decoders).
  localparam bit TWO_PASS = PREDECODE_SLOTS < LINE_SLOTS;
  localparam int PASSES   = TWO_PASS ? 2 : 1;

  // A target is split at PC bit 22: the low part comes from a 22-bit add,
  // the high part target[41:22] is the region's PC[41:22] plus a carry.
  localparam int LOW_WIDTH  = 20;
  localparam int HIGH_WIDTH = TARGET_WIDTH - LOW_WIDTH;
  localparam int SPLIT      = 14;

  // -------------------------------------------------------------------------
  // Decode functions
  // -------------------------------------------------------------------------

  // Each function reads only the fields of the formats that it handles
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] branch_type(input logic [31:0] word);
    logic [6:0] opcode;
    logic [2:0] funct3;
    logic       rd_link;
    logic       rs1_link;

    opcode   = word[6:0];
    funct3   = word[14:12];
    rd_link  = (word[11:7] == 5'd1) | (word[11:7] == 5'd5);
    rs1_link = (word[19:15] == 5'd1) | (word[19:15] == 5'd5);

    branch_type = TYPE_NONE;
    if ((opcode == 7'b1100011) && (funct3 != 3'b010) && (funct3 != 3'b011)) begin
      branch_type = TYPE_CONDITIONAL;
    end else if (opcode == 7'b1101111) begin
      branch_type = rd_link ? TYPE_CALL : TYPE_JUMP;
    end else if ((opcode == 7'b1100111) && (funct3 == 3'b000)) begin
      if (rd_link) begin
        branch_type = TYPE_INDIRECT_CALL;
      end else if (rs1_link) begin
        branch_type = TYPE_RETURN;
      end else begin
        branch_type = TYPE_INDIRECT;
      end
    end
  endfunction

  // Offset bits 20:2, sign-extended. Opcode bit 3 tells JAL from a
  // conditional branch, the only two encodings whose offset is used.
  function automatic logic [20:2] branch_offset(input logic [31:0] word);
    if (word[3]) begin
      branch_offset = {word[31], word[19:12], word[20], word[30:22]};
    end else begin
      branch_offset = {{9{word[31]}}, word[7], word[30:25], word[11:9]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Popcount as a tree of pair sums, to keep it shallow
  function automatic logic [4:0] count_ones(input logic [LINE_SLOTS-1:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;

    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    count_ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // -------------------------------------------------------------------------
  // Fill port register
  // -------------------------------------------------------------------------

  logic         fill_take;
  logic         fill_held;
  logic         fill_pass;
  logic [511:0] fill_data;
  logic [4:0]   fill_tag;
  logic         fill_clk;
  logic         fill_ready_reg;

  // Ready falls in the first cycle of a core reset, when the register still
  // holds its value from before it, so that no line is taken at the edge at
  // which the reset acts.
  assign l2_fill_ready = fill_ready_reg & ~core_reset;

  assign fill_take = l2_fill_valid & l2_fill_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_held <= 1'b0;
      fill_pass <= 1'b0;
    end else begin
      fill_held <= fill_take | (TWO_PASS & fill_held & ~fill_pass);
      fill_pass <= TWO_PASS & fill_held & ~fill_pass;
    end
  end

  rpf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take | core_reset),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= l2_fill_data;
    fill_tag  <= l2_fill_tag;
  end

  assign fill_check_valid = fill_held & ~fill_pass;
  assign fill_check_tag   = fill_tag;

  // -------------------------------------------------------------------------
  // Slot decoders
  // -------------------------------------------------------------------------

  // Line fields of the decode register, which the second pass reads back
  logic                     line_known;
  logic [SPLIT-1:0]         line_region_low;
  logic [HIGH_WIDTH-1:0]    line_high;

  logic [SPLIT-1:0]         region_low;
  logic [HIGH_WIDTH-1:0]    region_high;
  logic                     high_ones;
  logic                     high_zeros;

  assign region_low  = (TWO_PASS && fill_pass) ? line_region_low : fill_region[SPLIT-1:0];
  assign region_high = (TWO_PASS && fill_pass) ? line_high : fill_region[SPLIT+HIGH_WIDTH-1:SPLIT];
  assign high_ones   = &region_high;
  assign high_zeros  = ~|region_high;

  logic [PREDECODE_SLOTS-1:0]                decoded_record;
  logic [PREDECODE_SLOTS-1:0]                decoded_valid;
  logic [PREDECODE_SLOTS-1:0]                decoded_range;
  logic [PREDECODE_SLOTS-1:0][2:0]           decoded_type;
  logic [PREDECODE_SLOTS-1:0][1:0]           decoded_carry;
  logic [PREDECODE_SLOTS-1:0][LOW_WIDTH-1:0] decoded_target;

  for (genvar d = 0; d < PREDECODE_SLOTS; d++) begin : g_decoder
    localparam int SECOND = PREDECODE_SLOTS + d;

    logic [3:0]  slot_index;
    logic [31:0] word;
    logic [2:0]  kind;
    logic        direct;
    logic [20:2] offset;
    logic [23:2] sum;
    logic        out_of_range;

    if (TWO_PASS && (SECOND < LINE_SLOTS)) begin : g_two
      assign slot_index = fill_pass ? 4'(SECOND) : 4'(d);
      assign word       = fill_pass ? fill_data[32*SECOND +: 32] : fill_data[32*d +: 32];
    end else begin : g_one
      assign slot_index = 4'(d);
      assign word       = fill_data[32*d +: 32];
    end

    assign kind   = branch_type(word);
    assign direct = (kind != TYPE_NONE) & ~kind[2];
    assign offset = branch_offset(word);

    // PC[21:2] plus the offset. PC[1:0] is zero, so offset bit 1 never
    // carries and is dropped. Bits 23:22 add -1, 0 or +1 to the region's
    // PC[47:22].
    assign sum = {2'b00, region_low, fill_tag[1:0], slot_index} + {{3{offset[20]}}, offset};

    assign out_of_range = direct & (((sum[23:22] == 2'b01) & high_ones) | ((sum[23:22] == 2'b11) & high_zeros));

    assign decoded_record[d] = kind != TYPE_NONE;
    assign decoded_valid[d]  = (kind != TYPE_NONE) & ~out_of_range;
    assign decoded_range[d]  = out_of_range;
    assign decoded_type[d]   = kind;
    assign decoded_carry[d]  = sum[23:22];
    assign decoded_target[d] = sum[21:2];
  end

  // Records of the line in the fill register, before the range check
  logic [4:0] fill_records;

  assign fill_records = (fill_held && !TWO_PASS) ? count_ones(LINE_SLOTS'(decoded_record)) : 5'd0;

  // -------------------------------------------------------------------------
  // Decode register
  // -------------------------------------------------------------------------

  logic                                 line_held;
  logic [SLOT_WIDTH-1:0]                line_slot_held;
  logic [1:0]                           line_index_held;
  logic                                 line_missed;
  logic [LINE_SLOTS-1:0]                slot_valid;
  logic [LINE_SLOTS-1:0]                slot_range;
  logic [LINE_SLOTS-1:0][2:0]           slot_type;
  logic [LINE_SLOTS-1:0][1:0]           slot_carry;
  logic [LINE_SLOTS-1:0][LOW_WIDTH-1:0] slot_target;
  logic [4:0]                           line_bound;
  logic [PASSES-1:0]                    pass_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_held <= 1'b0;
    end else if (TWO_PASS) begin
      line_held <= fill_held & fill_pass & line_known;
    end else begin
      line_held <= fill_known;
    end
  end

  for (genvar g = 0; g < PASSES; g++) begin : g_pass_gate
    rpf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fill_held & (fill_pass == 1'(g))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (pass_clk[g])
    );
  end

  always_ff @(posedge pass_clk[0]) begin
    line_known      <= fill_known;
    line_region_low <= fill_region[SPLIT-1:0];
    line_high       <= fill_region[SPLIT+HIGH_WIDTH-1:SPLIT];
    line_slot_held  <= fill_tag[4:2];
    line_index_held <= fill_tag[1:0];
    line_missed     <= fill_missed_line;
    line_bound      <= fill_records;
  end

  for (genvar j = 0; j < LINE_SLOTS; j++) begin : g_slot
    localparam int PASS    = (j < PREDECODE_SLOTS) ? 0 : 1;
    localparam int DECODER = j - PASS * PREDECODE_SLOTS;

    logic                 valid;
    logic                 range;
    logic [2:0]           kind;
    logic [1:0]           carry;
    logic [LOW_WIDTH-1:0] target;

    always_ff @(posedge pass_clk[PASS]) begin
      valid  <= decoded_valid[DECODER];
      range  <= decoded_range[DECODER];
      kind   <= decoded_type[DECODER];
      carry  <= decoded_carry[DECODER];
      target <= decoded_target[DECODER];
    end

    assign slot_valid[j]  = valid;
    assign slot_range[j]  = range;
    assign slot_type[j]   = kind;
    assign slot_carry[j]  = carry;
    assign slot_target[j] = target;
  end

  // -------------------------------------------------------------------------
  // Region cap
  // -------------------------------------------------------------------------

  logic [4:0] line_total;
  logic [4:0] line_out_of_range;
  logic [4:0] kept;

  assign line_total        = count_ones(slot_valid);
  assign line_out_of_range = count_ones(slot_range);
  assign cap_slot          = line_slot_held;

  // Every record of the missed line is kept
  always_comb begin
    if (line_missed || (line_total < cap_left)) begin
      kept = line_total;
    end else begin
      kept = cap_left;
    end
  end

  assign line_done_valid  = line_held;
  assign line_done_slot   = line_slot_held;
  assign line_done_missed = line_missed;
  assign line_done_kept   = kept;

  assign ev_rec_cap   = (line_held && !line_missed && (line_total > cap_left)) ? line_total - cap_left : 5'd0;
  assign ev_rec_range = line_held ? line_out_of_range : 5'd0;

  // -------------------------------------------------------------------------
  // Line to the record queue
  // -------------------------------------------------------------------------

  assign line_valid         = line_held;
  assign line_slot          = line_slot_held;
  assign line_index         = line_index_held;
  assign line_kept          = kept;
  assign line_target_high   = line_high;
  assign line_record_valid  = slot_valid;
  assign line_record_type   = slot_type;
  assign line_record_carry  = slot_carry;
  assign line_record_target = slot_target;

  // -------------------------------------------------------------------------
  // Fill ready
  // -------------------------------------------------------------------------

  // The queue must hold the line entering now, the lines in the pipeline
  // and, at 16 records each, the line taken now and the one that this ready
  // admits, while four records leave an edge (ring_space). The limits keep
  // every line within 32 records of the queue head on entry (28 with two
  // passes, which enter one edge later), so its last record reaches the
  // ring eight edges (seven) after entry.
  //
  // With one pass, the level after the next edge is
  // max(queue, 4) + line + fill - 8, floored at the fill line's own count.
  // Counts before the range check keep popcounts of the decode register off
  // this path.
  logic [6:0] level_sum;
  logic [5:0] queue_floor;
  logic       ready_next;

  assign queue_floor = (queue_level < 6'd4) ? 6'd4 : queue_level;
  assign level_sum   = {1'b0, queue_floor} + {2'd0, line_held ? line_bound : 5'd0} + {2'd0, fill_records};

  always_comb begin
    if (TWO_PASS) begin
      // Level after this edge, with the line in the fill register at 16
      logic [6:0] level_now;

      level_now  = {1'b0, (queue_level < 6'd4) ? 6'd0 : queue_level - 6'd4} + {2'd0, line_held ? line_total : 5'd0};
      ready_next = ring_space & ~fill_take & (fill_held ? (level_now <= 7'd12) : (level_now <= 7'd28));
    end else if (fill_take) begin
      ready_next = ring_space & (fill_records <= 5'd8) & (level_sum <= 7'd16);
    end else begin
      ready_next = ring_space & (level_sum <= 7'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_ready_reg <= 1'b0;
    end else begin
      fill_ready_reg <= ready_next;
    end
  end

endmodule
