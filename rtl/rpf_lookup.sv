// ===========================================================================
// rpf_lookup.sv : five-stage tier lookup and the tier macros
// ===========================================================================

module rpf_lookup
  import rpf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_reset,
  input  logic                                       scan_en,
  input  logic                                       lookup_en,
  input  logic                                       sweep_busy,

  // Fetch lookup
  input  logic                                       lkp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PC_WIDTH-1:0]                        lkp_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                       lkp_resp_valid,
  output logic                                       lkp_hit,
  output logic [2:0]                                 lkp_type,
  output logic [PC_WIDTH-1:0]                        lkp_target,

  // Installer
  output logic [BANK_COUNT-1:0]                      lookup_take,
  output logic [SET_WIDTH-1:0]                       lookup_set,
  output logic [TAG_WIDTH-1:0]                       lookup_tag,
  input  logic                                       pending_hit,
  input  logic [2:0]                                 pending_type,
  input  logic [TARGET_WIDTH-1:0]                    pending_target,
  input  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]       tier_write,
  input  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][7:0]  tier_set,
  input  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][63:0] tier_data,

  // Events
  output logic                                       ev_lookup,
  output logic                                       ev_hit,
  output logic                                       ev_multi_hit
);

  localparam int HIGH_WIDTH = PC_WIDTH - TARGET_WIDTH - 2;
  localparam int DATA_WIDTH = 3 + TARGET_WIDTH;

  // -------------------------------------------------------------------------
  // R0: port register
  // -------------------------------------------------------------------------

  logic                  r0_valid;
  logic                  r0_enable;
  logic [HIGH_WIDTH-1:0] r0_high;
  logic [31:2]           r0_pc;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= lkp_valid;
    end
  end

  // PC[41:32] and PC[1:0] take no part in a lookup, so they are not
  // registered.
  always_ff @(posedge clk) begin
    r0_high   <= lkp_pc[PC_WIDTH-1 -: HIGH_WIDTH];
    r0_pc     <= lkp_pc[31:2];
    r0_enable <= lookup_en;
  end

  // -------------------------------------------------------------------------
  // R1: bank and set address
  // -------------------------------------------------------------------------

  logic       r0_access;
  logic [1:0] r0_bank;

  // During the sweep the lookup leaves the macros to the installer
  assign r0_access = r0_valid & r0_enable & ~sweep_busy;
  assign r0_bank   = r0_pc[3:2] ^ r0_pc[5:4];
  assign lookup_set = r0_pc[11:4];
  assign lookup_tag = r0_pc[31:12];

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_take
    assign lookup_take[bank] = r0_access & (r0_bank == 2'(bank));
  end

  logic                                      r1_valid;
  logic                                      r1_access;
  logic [1:0]                                r1_bank;
  logic [TAG_WIDTH-1:0]                      r1_tag;
  logic [HIGH_WIDTH-1:0]                     r1_high;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][63:0] way_word;

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    for (genvar way = 0; way < WAY_COUNT; way++) begin : g_way
      rpf_sram_sp_256x64 u_ram (
        .clk   (clk),
        .ce    (lookup_take[bank] | tier_write[bank][way]),
        .we    (tier_write[bank][way]),
        .addr  (lookup_take[bank] ? lookup_set : tier_set[bank][way]),
        .wdata (tier_data[bank][way]),
        .rdata (way_word[bank][way])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_valid  <= 1'b0;
      r1_access <= 1'b0;
    end else begin
      r1_valid  <= r0_valid;
      r1_access <= r0_access;
    end
  end

  always_ff @(posedge clk) begin
    r1_bank <= r0_bank;
    r1_tag  <= r0_pc[31:12];
    r1_high <= r0_high;
  end

  // -------------------------------------------------------------------------
  // R2: macro read and tag compare
  // -------------------------------------------------------------------------

  logic                                                r2_valid;
  logic                                                r2_access;
  logic [HIGH_WIDTH-1:0]                               r2_high;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]                way_hit;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]                r2_hit;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][DATA_WIDTH-1:0] r2_data;

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_compare
    logic                                 read;
    logic                                 data_clk;
    logic [WAY_COUNT-1:0][DATA_WIDTH-1:0] stored;

    assign read = r1_access & (r1_bank == 2'(bank));

    for (genvar way = 0; way < WAY_COUNT; way++) begin : g_way
      assign way_hit[bank][way] = read
                                & way_word[bank][way][ENTRY_VALID]
                                & (way_word[bank][way][ENTRY_TAG_LSB +: TAG_WIDTH] == r1_tag);
    end

    rpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (read | core_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      for (int way = 0; way < WAY_COUNT; way++) begin
        stored[way] <= {way_word[bank][way][ENTRY_TYPE_LSB +: 3],
                        way_word[bank][way][TARGET_WIDTH-1:0]};
      end
    end

    assign r2_data[bank] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r2_valid  <= 1'b0;
      r2_access <= 1'b0;
      r2_hit    <= '0;
    end else begin
      r2_valid  <= r1_valid;
      r2_access <= r1_access;
      r2_hit    <= way_hit;
    end
  end

  always_ff @(posedge clk) begin
    r2_high <= r1_high;
  end

  // -------------------------------------------------------------------------
  // R3: way and bank select, pending merge
  // -------------------------------------------------------------------------

  // Only the bank that was read can hold hit bits, so one first-hit pick
  // over all sixteen ways selects both the bank and the lowest way.
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0] first_hit;
  logic [DATA_WIDTH-1:0]                macro_data;
  logic                                 macro_hit;
  logic                                 multi_hit;
  logic [2:0]                           hit_count;

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int way = 0; way < WAY_COUNT; way++) begin
        first_hit[bank][way] = r2_hit[bank][way];
        for (int lower = 0; lower < way; lower++) begin
          first_hit[bank][way] = first_hit[bank][way] & ~r2_hit[bank][lower];
        end
      end
    end
  end

  always_comb begin
    macro_data = '0;
    hit_count  = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int way = 0; way < WAY_COUNT; way++) begin
        if (first_hit[bank][way]) begin
          macro_data = macro_data | r2_data[bank][way];
        end
        hit_count = hit_count + 3'(r2_hit[bank][way]);
      end
    end
  end

  assign macro_hit = |r2_hit;
  assign multi_hit = hit_count > 3'd1;

  logic                    r3_valid;
  logic                    r3_hit;
  logic                    r3_multi;
  logic [2:0]              r3_type;
  logic [TARGET_WIDTH-1:0] r3_target;
  logic [HIGH_WIDTH-1:0]   r3_high;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r3_valid <= 1'b0;
      r3_hit   <= 1'b0;
      r3_multi <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_hit   <= r2_access & (pending_hit | macro_hit);
      r3_multi <= r2_access & multi_hit;
    end
  end

  always_ff @(posedge clk) begin
    r3_type   <= pending_hit ? pending_type : macro_data[DATA_WIDTH-1 -: 3];
    r3_target <= pending_hit ? pending_target : macro_data[TARGET_WIDTH-1:0];
    r3_high   <= r2_high;
  end

  // -------------------------------------------------------------------------
  // R4: output register
  // -------------------------------------------------------------------------

  logic        r4_multi;
  logic        r4_valid;
  logic        r4_hit;
  logic [2:0]  r4_type;
  logic [47:0] r4_target;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r4_valid       <= 1'b0;
      r4_hit         <= 1'b0;
      r4_type        <= '0;
      r4_target      <= '0;
      r4_multi       <= 1'b0;
    end else begin
      r4_valid       <= r3_valid;
      r4_hit         <= r3_hit;
      r4_type        <= r3_hit ? r3_type : 3'd0;
      r4_target      <= r3_hit ? {r3_high, r3_target, 2'b00} : '0;
      r4_multi       <= r3_multi;
    end
  end

  // The response falls in the first cycle of a core reset, with the block's
  // other valid outputs, so that no result is shown without its valid.
  assign lkp_resp_valid = r4_valid & ~core_reset;
  assign lkp_hit        = r4_hit & ~core_reset;
  assign lkp_type       = r4_type & {3{~core_reset}};
  assign lkp_target     = r4_target & {48{~core_reset}};

  assign ev_lookup    = lkp_resp_valid;
  assign ev_hit       = lkp_hit;
  assign ev_multi_hit = r4_multi;

endmodule
