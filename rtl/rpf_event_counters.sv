// ===========================================================================
// rpf_event_counters.sv : sixteen event counters and their read port
// ===========================================================================

module rpf_event_counters
  import rpf_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        count_en,
  input  logic        count_clear,
  input  logic        ctl_phase,

  // Events of the cycle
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

  // Read port
  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  // -------------------------------------------------------------------------
  // Increments
  // -------------------------------------------------------------------------

  logic [COUNTER_COUNT-1:0][4:0] increment;

  always_comb begin
    increment                   = '0;
    increment[CNT_CYCLES]       = 5'd1;
    increment[CNT_MISSES]       = {4'd0, ev_miss};
    increment[CNT_MISS_TRACKED] = {4'd0, ev_miss_tracked};
    increment[CNT_MISS_OFF]     = {4'd0, ev_miss_off};
    increment[CNT_REQUESTS]     = {4'd0, ev_request};
    increment[CNT_LINES]        = {4'd0, ev_line};
    increment[CNT_FILLS_DROP]   = {4'd0, ev_fill_drop};
    increment[CNT_RECORDS]      = {2'd0, ev_records};
    increment[CNT_REC_CAP]      = ev_rec_cap;
    increment[CNT_REC_RANGE]    = ev_rec_range;
    increment[CNT_REC_OFF]      = {2'd0, ev_rec_off};
    increment[CNT_INSTALLS]     = {2'd0, ev_installs};
    increment[CNT_INST_STALL]   = {4'd0, ev_inst_stall};
    increment[CNT_LOOKUPS]      = {4'd0, ev_lookup};
    increment[CNT_HITS]         = {4'd0, ev_hit};
    increment[CNT_MULTI_HITS]   = {4'd0, ev_multi_hit};
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  logic [COUNTER_COUNT-1:0][31:0] count;
  logic                           clear;

  // A clear from the control domain acts at the clk edge that is also a
  // ctl_clk edge, which ends a cycle with ctl_phase high
  assign clear = count_clear & ctl_phase;

  // REC_OFF counts the records that INSTALL_EN 0 discards, through the
  // increment above, and the returns that RETURN_OFF discards from a group
  // as it enters its queues. Whether the group enters is known late in the
  // cycle, so it only selects between two next values. The one with the
  // discarded returns is a carry-select sum: bits 2:0 add the return count,
  // and their carry picks bits 31:3 or their increment, both ready from the
  // register. The two events are never non-zero together, since a group
  // enters only with INSTALL_EN 1.
  logic [3:0]  rec_off_low;
  logic [31:3] rec_off_high_next;
  logic [31:0] rec_off_returns;

  assign rec_off_low       = {1'b0, count[CNT_REC_OFF][2:0]} + {1'b0, ev_ret_off};
  assign rec_off_high_next = count[CNT_REC_OFF][31:3] + 29'd1;
  assign rec_off_returns   = {rec_off_low[3] ? rec_off_high_next : count[CNT_REC_OFF][31:3],
                              rec_off_low[2:0]};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      if (core_reset || clear) begin
        count[index] <= '0;
      end else if (count_en) begin
        if (index == CNT_REC_OFF && ev_group_enter) begin
          count[index] <= rec_off_returns;
        end else begin
          count[index] <= count[index] + 32'(increment[index]);
        end
      end
    end
  end

  assign read_value = count[read_index];

  // scan_en opens clock gates only, and this unit has none
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

endmodule
