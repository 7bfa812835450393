// ===========================================================================
// rpf_ctl_regs.sv : AXI4-Lite control port and CTRL register
// ===========================================================================

module rpf_ctl_regs (
  input  logic        ctl_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        axi_aresetn,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Enables to the core domain
  output logic        miss_en,
  output logic        install_en,
  output logic        lookup_en,
  output logic        count_en,
  output logic        count_clear,
  output logic        return_off,

  // Status and counters
  input  logic        sweep_busy,
  input  logic [7:0]  slots_in_use,
  output logic [3:0]  counter_index,
  input  logic [31:0] counter_value
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [31:0] IDENT_VALUE  = 32'h5250_4601;
  localparam logic [3:0]  CTRL_RESET   = 4'hF;
  localparam logic [9:0]  WORD_IDENT   = 10'h000;
  localparam logic [9:0]  WORD_CTRL    = 10'h001;
  localparam logic [9:0]  WORD_STATUS  = 10'h002;
  localparam logic [9:0]  WORD_SCRATCH = 10'h003;
  localparam logic [5:0]  BLOCK_COUNTS = 6'h04;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  // -------------------------------------------------------------------------
  // Control-domain reset
  // -------------------------------------------------------------------------

  // Both resets are taken into ctl_clk registers, so that the reset gating of
  // the AXI outputs below starts on a ctl_clk edge. Gating them with the clk
  // register core_reset would leave 76 ps for that path. ctl_clk runs at the
  // clk rate during a core reset, so core_reset always reaches this domain.
  logic aresetn_port;
  logic core_reset_seen;
  logic control_reset;

  always_ff @(posedge ctl_clk) begin
    aresetn_port    <= axi_aresetn;
    core_reset_seen <= core_reset;
  end

  assign control_reset = core_reset_seen | ~aresetn_port;

  // Handshake outputs. Each is gated with the reset, so that no transfer
  // completes at an edge at which this domain is in reset.
  logic awready_reg;
  logic wready_reg;
  logic bvalid_reg;
  logic arready_reg;
  logic rvalid_reg;

  assign axi_awready = awready_reg & ~control_reset;
  assign axi_wready  = wready_reg & ~control_reset;
  assign axi_bvalid  = bvalid_reg & ~control_reset;
  assign axi_arready = arready_reg & ~control_reset;
  assign axi_rvalid  = rvalid_reg & ~control_reset;

  // -------------------------------------------------------------------------
  // Write channels
  // -------------------------------------------------------------------------

  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_aligned;
  logic        write_address_taken;
  logic        write_data_taken;
  logic        write_commit;
  logic        write_done;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        bvalid_next;

  assign write_address_taken = axi_awvalid & axi_awready;
  assign write_data_taken    = axi_wvalid & axi_wready;
  assign write_commit        = write_address_held & write_data_held & ~axi_bvalid;
  assign write_done          = axi_bvalid & axi_bready;

  assign write_address_held_next = (write_address_held | write_address_taken) & ~write_done;
  assign write_data_held_next    = (write_data_held | write_data_taken) & ~write_done;
  assign bvalid_next             = (axi_bvalid & ~axi_bready) | write_commit;

  always_ff @(posedge ctl_clk) begin
    if (write_address_taken) begin
      write_word    <= axi_awaddr[11:2];
      write_aligned <= axi_awaddr[1:0] == 2'b00;
    end
    if (write_data_taken) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // Write decode. An address that is not word aligned is refused with
  // SLVERR and writes nothing.
  logic        write_to_ctrl;
  logic        write_to_scratch;
  logic        write_mapped;
  logic [3:0]  ctrl;
  logic [31:0] scratch;

  assign write_to_ctrl    = write_aligned && write_word == WORD_CTRL;
  assign write_to_scratch = write_aligned && write_word == WORD_SCRATCH;
  assign write_mapped     = write_aligned
                            && (write_word == WORD_IDENT
                                || write_word == WORD_CTRL
                                || write_word == WORD_STATUS
                                || write_word == WORD_SCRATCH
                                || write_word[9:4] == BLOCK_COUNTS);

  always_ff @(posedge ctl_clk) begin
    if (control_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      awready_reg        <= 1'b0;
      wready_reg         <= 1'b0;
      bvalid_reg         <= 1'b0;
      axi_bresp          <= RESP_OKAY;
      ctrl               <= CTRL_RESET;
      return_off         <= 1'b0;
      scratch            <= '0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      awready_reg        <= ~write_address_held_next;
      wready_reg         <= ~write_data_held_next;
      bvalid_reg         <= bvalid_next;
      if (write_commit) begin
        axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (write_commit && write_to_ctrl && write_strobe[0]) begin
        ctrl       <= write_data[3:0];
        return_off <= write_data[5];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_commit && write_to_scratch && write_strobe[lane]) begin
          scratch[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  assign miss_en    = ctrl[0];
  assign install_en = ctrl[1];
  assign lookup_en  = ctrl[2];
  assign count_en   = ctrl[3];

  // COUNT_CLR is not stored. It is high through the ctl_clk period that
  // ends at the edge at which the CTRL write takes effect.
  assign count_clear = ~control_reset & write_commit & write_to_ctrl
                       & write_strobe[0] & write_data[4];

  // -------------------------------------------------------------------------
  // Read channels
  // -------------------------------------------------------------------------

  logic       read_address_held;
  logic [9:0] read_word;
  logic       read_aligned;
  logic       read_address_taken;
  logic       read_load;
  logic       read_done;
  logic       read_address_held_next;
  logic       rvalid_next;

  assign read_address_taken = axi_arvalid & axi_arready;
  assign read_load          = read_address_held & ~axi_rvalid;
  assign read_done          = axi_rvalid & axi_rready;

  assign read_address_held_next = (read_address_held | read_address_taken) & ~read_done;
  assign rvalid_next            = (axi_rvalid & ~axi_rready) | read_load;

  // Read decode. The counter multiplexer is addressed from read_word, a
  // register, so a counter read samples the count at the loading edge.
  logic [31:0] read_value;
  logic        read_mapped;

  assign counter_index = read_word[3:0];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    if (!read_aligned) begin
      read_mapped = 1'b0;
    end else if (read_word == WORD_IDENT) begin
      read_value = IDENT_VALUE;
    end else if (read_word == WORD_CTRL) begin
      read_value[3:0] = ctrl;
      read_value[5]   = return_off;
    end else if (read_word == WORD_STATUS) begin
      read_value[0]    = sweep_busy;
      read_value[15:8] = slots_in_use;
    end else if (read_word == WORD_SCRATCH) begin
      read_value = scratch;
    end else if (read_word[9:4] == BLOCK_COUNTS) begin
      read_value = counter_value;
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (control_reset) begin
      read_address_held <= 1'b0;
      read_word         <= '0;
      read_aligned      <= 1'b1;
      arready_reg       <= 1'b0;
      rvalid_reg        <= 1'b0;
      axi_rdata         <= '0;
      axi_rresp         <= RESP_OKAY;
    end else begin
      read_address_held <= read_address_held_next;
      arready_reg       <= ~read_address_held_next;
      rvalid_reg        <= rvalid_next;
      if (read_address_taken) begin
        read_word    <= axi_araddr[11:2];
        read_aligned <= axi_araddr[1:0] == 2'b00;
      end
      if (read_load) begin
        axi_rdata <= read_value;
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Unused inputs
  // -------------------------------------------------------------------------

  // scan_en opens clock gates only, and this unit has none
  logic unused_inputs;

  assign unused_inputs = scan_en;

  // -------------------------------------------------------------------------
  // Protocol checks
  // -------------------------------------------------------------------------

  response_after_both_writes : assert property (
    @(posedge ctl_clk) disable iff (control_reset)
    axi_bvalid |-> write_address_held && write_data_held
  );

  response_after_read_address : assert property (
    @(posedge ctl_clk) disable iff (control_reset)
    axi_rvalid |-> read_address_held
  );

endmodule
