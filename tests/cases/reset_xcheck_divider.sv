// ===========================================================================
// reset_xcheck_divider.sv : control clock divider without its reset
// ===========================================================================

module rpf_clock_divider (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  output logic ctl_clk,
  output logic ctl_phase
);

  // The divider register has no reset, so it toggles an unknown value
  logic phase;

  always_ff @(posedge clk) begin
    phase <= ~phase;
  end

  assign ctl_phase = phase;

  rpf_clock_gate u_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

endmodule
