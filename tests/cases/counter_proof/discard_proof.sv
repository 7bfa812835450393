// ===========================================================================
// discard_proof.sv : one kind of REC_OFF event per cycle
// ===========================================================================

module discard_proof
  import rpf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_reset,
  input  logic                                       scan_en,
  input  logic                                       install_en,
  input  logic                                       return_off,
  input  logic [3:0][63:0]                           rb_rdata,
  input  logic [RING_PTR_WIDTH-1:0]                  ring_wr_ptr,
  input  logic [3:0][REGION_WIDTH-1:0]               region_base,
  input  logic [BANK_COUNT-1:0]                      lookup_take,
  input  logic [SET_WIDTH-1:0]                       lookup_set,
  input  logic [TAG_WIDTH-1:0]                       lookup_tag,
  output logic [3:0]                                 rb_ren,
  output logic [3:0][5:0]                            rb_raddr,
  output logic [RING_PTR_WIDTH-1:0]                  ring_rd_ptr,
  output logic [3:0][SLOT_WIDTH-1:0]                 region_slot,
  output logic [3:0]                                 rec_done_valid,
  output logic [3:0][SLOT_WIDTH-1:0]                 rec_done_slot,
  output logic                                       sweep_busy,
  output logic                                       pending_hit,
  output logic [2:0]                                 pending_type,
  output logic [TARGET_WIDTH-1:0]                    pending_target,
  output logic [BANK_COUNT-1:0][WAY_COUNT-1:0]       tier_write,
  output logic [BANK_COUNT-1:0][WAY_COUNT-1:0][7:0]  tier_set,
  output logic [BANK_COUNT-1:0][WAY_COUNT-1:0][63:0] tier_data,
  output logic [2:0]                                 ev_installs,
  output logic                                       ev_inst_stall,
  output logic [2:0]                                 ev_rec_off,
  output logic [2:0]                                 ev_ret_off,
  output logic                                       ev_group_enter
);

  rpf_installer dut (.*);

  // Records discarded by INSTALL_EN and a group entering its queues never
  // meet in one cycle, which the counter proof assumes
  always_comb begin
    one_discard_kind: assert (!(ev_group_enter && ev_rec_off != 3'd0));
  end

endmodule
