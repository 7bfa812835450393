// ===========================================================================
// menkib_rpf.sv : region prefill engine, top level
// ===========================================================================

module menkib_rpf
  import rpf_pkg::*;
#(
  parameter int PREDECODE_SLOTS = 16
) (
  // Clock and core reset
  input  logic         clk,
  input  logic         rst_n,

  // Fetch lookup
  input  logic         lkp_valid,
  input  logic [47:0]  lkp_pc,
  output logic         lkp_resp_valid,
  output logic         lkp_hit,
  output logic [2:0]   lkp_type,
  output logic [47:0]  lkp_target,

  // BTB miss
  input  logic         miss_valid,
  input  logic [47:0]  miss_pc,
  output logic         miss_ready,

  // L2 request
  output logic         l2_req_valid,
  output logic [47:6]  l2_req_addr,
  output logic [4:0]   l2_req_tag,
  input  logic         l2_req_ready,

  // L2 fill
  input  logic         l2_fill_valid,
  input  logic [511:0] l2_fill_data,
  input  logic [4:0]   l2_fill_tag,
  output logic         l2_fill_ready,

  // Control port
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         ctl_phase,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Core reset port register
  // -------------------------------------------------------------------------

  logic core_reset;

  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  // -------------------------------------------------------------------------
  // Control clock
  // -------------------------------------------------------------------------

  logic ctl_clk;

  rpf_clock_divider u_divider (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk),
    .ctl_phase  (ctl_phase)
  );

  // -------------------------------------------------------------------------
  // Control registers and counters
  // -------------------------------------------------------------------------

  logic        miss_en;
  logic        install_en;
  logic        lookup_en;
  logic        count_en;
  logic        count_clear;
  logic        return_off;
  logic [3:0]  counter_index;
  logic [31:0] counter_value;
  logic        sweep_busy;
  logic [7:0]  slots_in_use;

  rpf_ctl_regs u_ctl_regs (
    .ctl_clk       (ctl_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .miss_en       (miss_en),
    .install_en    (install_en),
    .lookup_en     (lookup_en),
    .count_en      (count_en),
    .count_clear   (count_clear),
    .return_off    (return_off),
    .sweep_busy    (sweep_busy),
    .slots_in_use  (slots_in_use),
    .counter_index (counter_index),
    .counter_value (counter_value)
  );

  logic       ev_miss;
  logic       ev_miss_tracked;
  logic       ev_miss_off;
  logic       ev_request;
  logic       ev_line;
  logic       ev_fill_drop;
  logic [2:0] ev_records;
  logic [4:0] ev_rec_cap;
  logic [4:0] ev_rec_range;
  logic [2:0] ev_rec_off;
  logic [2:0] ev_ret_off;
  logic       ev_group_enter;
  logic [2:0] ev_installs;
  logic       ev_inst_stall;
  logic       ev_lookup;
  logic       ev_hit;
  logic       ev_multi_hit;

  rpf_event_counters u_counters (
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
    .read_index      (counter_index),
    .read_value      (counter_value)
  );

  // -------------------------------------------------------------------------
  // Region tracker
  // -------------------------------------------------------------------------

  logic                          fill_check_valid;
  logic [4:0]                    fill_check_tag;
  logic                          fill_known;
  logic [REGION_WIDTH-1:0]       fill_region;
  logic                          fill_missed_line;
  logic [SLOT_WIDTH-1:0]         cap_slot;
  logic [4:0]                    cap_left;
  logic                          line_done_valid;
  logic [SLOT_WIDTH-1:0]         line_done_slot;
  logic                          line_done_missed;
  logic [4:0]                    line_done_kept;
  logic [3:0]                    rec_done_valid;
  logic [3:0][SLOT_WIDTH-1:0]    rec_done_slot;
  logic [3:0][SLOT_WIDTH-1:0]    region_slot;
  logic [3:0][REGION_WIDTH-1:0]  region_base;

  rpf_region_tracker u_tracker (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .miss_en          (miss_en),
    .sweep_busy       (sweep_busy),
    .miss_valid       (miss_valid),
    .miss_pc          (miss_pc),
    .miss_ready       (miss_ready),
    .l2_req_valid     (l2_req_valid),
    .l2_req_addr      (l2_req_addr),
    .l2_req_tag       (l2_req_tag),
    .l2_req_ready     (l2_req_ready),
    .fill_check_valid (fill_check_valid),
    .fill_check_tag   (fill_check_tag),
    .fill_known       (fill_known),
    .fill_region      (fill_region),
    .fill_missed_line (fill_missed_line),
    .cap_slot         (cap_slot),
    .cap_left         (cap_left),
    .line_done_valid  (line_done_valid),
    .line_done_slot   (line_done_slot),
    .line_done_missed (line_done_missed),
    .line_done_kept   (line_done_kept),
    .rec_done_valid   (rec_done_valid),
    .rec_done_slot    (rec_done_slot),
    .region_slot      (region_slot),
    .region_base      (region_base),
    .slots_in_use     (slots_in_use),
    .ev_miss          (ev_miss),
    .ev_miss_tracked  (ev_miss_tracked),
    .ev_miss_off      (ev_miss_off),
    .ev_request       (ev_request),
    .ev_line          (ev_line),
    .ev_fill_drop     (ev_fill_drop)
  );

  // -------------------------------------------------------------------------
  // Predecoder
  // -------------------------------------------------------------------------

  logic                                line_valid;
  logic [SLOT_WIDTH-1:0]               line_slot;
  logic [1:0]                          line_index;
  logic [4:0]                          line_kept;
  logic [19:0]                         line_target_high;
  logic [LINE_SLOTS-1:0]               line_record_valid;
  logic [LINE_SLOTS-1:0][2:0]          line_record_type;
  logic [LINE_SLOTS-1:0][1:0]          line_record_carry;
  logic [LINE_SLOTS-1:0][19:0]         line_record_target;
  logic [5:0]                          queue_level;
  logic                                ring_space;

  rpf_predecoder #(
    .PREDECODE_SLOTS (PREDECODE_SLOTS)
  ) u_predecoder (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_tag        (l2_fill_tag),
    .l2_fill_ready      (l2_fill_ready),
    .fill_check_valid   (fill_check_valid),
    .fill_check_tag     (fill_check_tag),
    .fill_known         (fill_known),
    .fill_region        (fill_region),
    .fill_missed_line   (fill_missed_line),
    .cap_slot           (cap_slot),
    .cap_left           (cap_left),
    .line_done_valid    (line_done_valid),
    .line_done_slot     (line_done_slot),
    .line_done_missed   (line_done_missed),
    .line_done_kept     (line_done_kept),
    .queue_level        (queue_level),
    .ring_space         (ring_space),
    .line_valid         (line_valid),
    .line_slot          (line_slot),
    .line_index         (line_index),
    .line_kept          (line_kept),
    .line_target_high   (line_target_high),
    .line_record_valid  (line_record_valid),
    .line_record_type   (line_record_type),
    .line_record_carry  (line_record_carry),
    .line_record_target (line_record_target),
    .ev_rec_cap         (ev_rec_cap),
    .ev_rec_range       (ev_rec_range)
  );

  // -------------------------------------------------------------------------
  // Compactor and region buffers
  // -------------------------------------------------------------------------

  logic [3:0]                      rb_wen;
  logic [3:0][5:0]                 rb_waddr;
  logic [3:0][63:0]                rb_wdata;
  logic [3:0]                      rb_ren;
  logic [3:0][5:0]                 rb_raddr;
  logic [3:0][63:0]                rb_rdata;
  logic [RING_PTR_WIDTH-1:0]       ring_wr_ptr;
  logic [RING_PTR_WIDTH-1:0]       ring_rd_ptr;

  rpf_compactor u_compactor (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_slot          (line_slot),
    .line_index         (line_index),
    .line_kept          (line_kept),
    .line_target_high   (line_target_high),
    .line_record_valid  (line_record_valid),
    .line_record_type   (line_record_type),
    .line_record_carry  (line_record_carry),
    .line_record_target (line_record_target),
    .queue_level        (queue_level),
    .ring_space         (ring_space),
    .rb_wen             (rb_wen),
    .rb_waddr           (rb_waddr),
    .rb_wdata           (rb_wdata),
    .ring_wr_ptr        (ring_wr_ptr),
    .ring_rd_ptr        (ring_rd_ptr),
    .ev_records         (ev_records)
  );

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_region_buffer
    rpf_sram_tp_64x64 u_buffer (
      .clk   (clk),
      .wen   (rb_wen[buffer]),
      .waddr (rb_waddr[buffer]),
      .wdata (rb_wdata[buffer]),
      .ren   (rb_ren[buffer]),
      .raddr (rb_raddr[buffer]),
      .rdata (rb_rdata[buffer])
    );
  end

  // -------------------------------------------------------------------------
  // Installer and lookup
  // -------------------------------------------------------------------------

  logic [BANK_COUNT-1:0]                      lookup_take;
  logic [SET_WIDTH-1:0]                       lookup_set;
  logic [TAG_WIDTH-1:0]                       lookup_tag;
  logic                                       pending_hit;
  logic [2:0]                                 pending_type;
  logic [TARGET_WIDTH-1:0]                    pending_target;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]       tier_write;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][7:0]  tier_set;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][63:0] tier_data;

  rpf_installer u_installer (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .install_en     (install_en),
    .return_off     (return_off),
    .rb_ren         (rb_ren),
    .rb_raddr       (rb_raddr),
    .rb_rdata       (rb_rdata),
    .ring_wr_ptr    (ring_wr_ptr),
    .ring_rd_ptr    (ring_rd_ptr),
    .region_slot    (region_slot),
    .region_base    (region_base),
    .rec_done_valid (rec_done_valid),
    .rec_done_slot  (rec_done_slot),
    .sweep_busy     (sweep_busy),
    .lookup_take    (lookup_take),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .pending_hit    (pending_hit),
    .pending_type   (pending_type),
    .pending_target (pending_target),
    .tier_write     (tier_write),
    .tier_set       (tier_set),
    .tier_data      (tier_data),
    .ev_installs    (ev_installs),
    .ev_inst_stall  (ev_inst_stall),
    .ev_rec_off     (ev_rec_off),
    .ev_ret_off     (ev_ret_off),
    .ev_group_enter (ev_group_enter)
  );

  rpf_lookup u_lookup (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .lookup_en      (lookup_en),
    .sweep_busy     (sweep_busy),
    .lkp_valid      (lkp_valid),
    .lkp_pc         (lkp_pc),
    .lkp_resp_valid (lkp_resp_valid),
    .lkp_hit        (lkp_hit),
    .lkp_type       (lkp_type),
    .lkp_target     (lkp_target),
    .lookup_take    (lookup_take),
    .lookup_set     (lookup_set),
    .lookup_tag     (lookup_tag),
    .pending_hit    (pending_hit),
    .pending_type   (pending_type),
    .pending_target (pending_target),
    .tier_write     (tier_write),
    .tier_set       (tier_set),
    .tier_data      (tier_data),
    .ev_lookup      (ev_lookup),
    .ev_hit         (ev_hit),
    .ev_multi_hit   (ev_multi_hit)
  );

  // -------------------------------------------------------------------------
  // Scan outputs, stitched after placement
  // -------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
