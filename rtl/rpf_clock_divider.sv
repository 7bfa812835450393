// ===========================================================================
// rpf_clock_divider.sv : control clock and its phase
// ===========================================================================

module rpf_clock_divider (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  output logic ctl_clk,
  output logic ctl_phase
);

  // Divider register. It is held high in reset, so the gate stays open and
  // the control domain sees every clk edge while the core is reset.
  logic phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  assign ctl_phase = phase;

  // The gate latches phase while clk is low, so ctl_clk rises at the end
  // of every cycle in which ctl_phase is high.
  rpf_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

endmodule
