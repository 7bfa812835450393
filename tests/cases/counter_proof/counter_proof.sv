// ===========================================================================
// counter_proof.sv : next value of every event counter
// ===========================================================================

module counter_proof
  import rpf_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        count_en,
  input  logic        count_clear,
  input  logic        ctl_phase,
  input  logic        ev_miss,
  input  logic        ev_miss_tracked,
  input  logic        ev_miss_off,
  input  logic        ev_request,
  input  logic        ev_line,
  input  logic        ev_fill_drop,
  input  logic [2:0]  ev_records,
  input  logic [4:0]  ev_rec_cap,
  input  logic [4:0]  ev_rec_range,
  input  logic [2:0]  ev_rec_off,
  input  logic [2:0]  ev_ret_off,
  input  logic        ev_group_enter,
  input  logic [2:0]  ev_installs,
  input  logic        ev_inst_stall,
  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_multi_hit,
  input  logic [3:0]  index
);

  logic [31:0] value;

  rpf_event_counters dut (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .count_en        (count_en),
    .count_clear     (count_clear),
    .ctl_phase       (ctl_phase),
    .ev_miss         (ev_miss),
    .ev_miss_tracked (ev_miss_tracked),
    .ev_miss_off     (ev_miss_off),
    .ev_request      (ev_request),
    .ev_line         (ev_line),
    .ev_fill_drop    (ev_fill_drop),
    .ev_records      (ev_records),
    .ev_rec_cap      (ev_rec_cap),
    .ev_rec_range    (ev_rec_range),
    .ev_rec_off      (ev_rec_off),
    .ev_ret_off      (ev_ret_off),
    .ev_group_enter  (ev_group_enter),
    .ev_installs     (ev_installs),
    .ev_inst_stall   (ev_inst_stall),
    .ev_lookup       (ev_lookup),
    .ev_hit          (ev_hit),
    .ev_multi_hit    (ev_multi_hit),
    .read_index      (index),
    .read_value      (value)
  );

  // -------------------------------------------------------------------------
  // Count of the cycle
  // -------------------------------------------------------------------------

  // A group's discarded returns count only in the cycle in which it enters
  // its queues, and a group enters only with INSTALL_EN 1, when no record
  // is discarded by INSTALL_EN. The installer task proves that exclusion.
  logic [31:0] added;

  always_comb begin
    case (index)
      CNT_CYCLES:       added = 32'd1;
      CNT_MISSES:       added = 32'(ev_miss);
      CNT_MISS_TRACKED: added = 32'(ev_miss_tracked);
      CNT_MISS_OFF:     added = 32'(ev_miss_off);
      CNT_REQUESTS:     added = 32'(ev_request);
      CNT_LINES:        added = 32'(ev_line);
      CNT_FILLS_DROP:   added = 32'(ev_fill_drop);
      CNT_RECORDS:      added = 32'(ev_records);
      CNT_REC_CAP:      added = 32'(ev_rec_cap);
      CNT_REC_RANGE:    added = 32'(ev_rec_range);
      CNT_REC_OFF:      added = 32'(ev_rec_off) + (ev_group_enter ? 32'(ev_ret_off) : 32'd0);
      CNT_INSTALLS:     added = 32'(ev_installs);
      CNT_INST_STALL:   added = 32'(ev_inst_stall);
      CNT_LOOKUPS:      added = 32'(ev_lookup);
      CNT_HITS:         added = 32'(ev_hit);
      default:          added = 32'(ev_multi_hit);
    endcase
  end

  always_comb begin
    one_discard_kind: assume (!(ev_group_enter && ev_rec_off != 3'd0));
  end

  // -------------------------------------------------------------------------
  // Previous cycle
  // -------------------------------------------------------------------------

  // The clear request is held for a whole ctl_clk cycle, and ctl_phase marks
  // the core cycle that ends at the ctl_clk edge, which is the clearing edge
  logic        checking = 1'b0;
  logic [3:0]  previous_index;
  logic [31:0] previous_value;
  logic [31:0] previous_added;
  logic        previous_reset;
  logic        previous_clear;
  logic        previous_enable;

  always_ff @(posedge clk) begin
    checking        <= 1'b1;
    previous_index  <= index;
    previous_value  <= value;
    previous_added  <= added;
    previous_reset  <= core_reset;
    previous_clear  <= count_clear & ctl_phase;
    previous_enable <= count_en;
  end

  // -------------------------------------------------------------------------
  // Properties
  // -------------------------------------------------------------------------

  // The counter under proof can be any of the sixteen, the same in both
  // cycles
  always_comb begin
    if (checking) begin
      one_counter: assume (index == previous_index);
    end
  end

  always_comb begin
    if (checking) begin
      if (previous_reset) begin
        reset_clears: assert (value == 32'd0);
      end else if (previous_clear) begin
        clear_wins: assert (value == 32'd0);
      end else if (previous_enable) begin
        counts_modulo: assert (value == previous_value + previous_added);
      end else begin
        disabled_holds: assert (value == previous_value);
      end
    end
  end

endmodule
