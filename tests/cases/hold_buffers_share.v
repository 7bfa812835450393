// ===========================================================================
// hold_buffers_share.v : netlist with a fifth of its area in hold buffers
// ===========================================================================

module menkib_rpf (
  input  clk,
  input  d,
  output q
);

  wire [3:0] state;
  wire [4:0] delayed;

  // Registers, 1.1664 um2
  DFFHQNx1_ASAP7_75t_R \u_tracker.state_reg[0]  (.CLK(clk), .D(delayed[4]), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \u_tracker.state_reg[1]  (.CLK(clk), .D(state[0]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \u_tracker.state_reg[2]  (.CLK(clk), .D(state[1]), .QN(state[2]));
  DFFHQNx1_ASAP7_75t_R \u_tracker.state_reg[3]  (.CLK(clk), .D(state[2]), .QN(state[3]));
  assign q = state[3];

  // Hold repair and delay cells, 0.30618 of 1.47258 um2 (20.8%)
  HB1xp67_ASAP7_75t_R hold1 (.A(d), .Y(delayed[0]));
  HB1xp67_ASAP7_75t_R hold2 (.A(delayed[0]), .Y(delayed[1]));
  BUFx2_ASAP7_75t_R hold3 (.A(delayed[1]), .Y(delayed[2]));
  HB1xp67_ASAP7_75t_R \u_tracker.delay_a  (.A(delayed[2]), .Y(delayed[3]));
  HB1xp67_ASAP7_75t_R \u_tracker.delay_b  (.A(delayed[3]), .Y(delayed[4]));

  // Physical cells, not counted
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();

endmodule
