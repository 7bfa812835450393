// ===========================================================================
// ICGx2_ASAP7_75t_R.v : behavioural model of the kit's clock gate
// ===========================================================================

module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch open while CLK is low. It is written as a level-sensitive block
  // with a blocking assignment, so GCLK rises in the same step as CLK and a
  // register behind the gate samples the values that an ungated one sees.
  // The latch is the function of the cell, so its lint warning is waived.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
