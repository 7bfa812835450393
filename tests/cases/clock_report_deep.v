// ===========================================================================
// clock_report_deep.v : clock tree with one bank behind a delay chain
// ===========================================================================

module menkib_rpf (
  input  clk,
  input  d,
  output q
);

  wire clk_root, clk_core, clk_buffers, ctl_clk, phase;
  wire [2:0] clk_late;
  wire [3:0] clk_bank;

  // Tree
  BUFx12f_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R leaf_core (.A(clk_root), .Y(clk_core));
  BUFx12f_ASAP7_75t_R leaf_buffers (.A(clk_root), .Y(clk_buffers));
  BUFx12f_ASAP7_75t_R \leaf_bank[0]  (.A(clk_root), .Y(clk_bank[0]));
  BUFx12f_ASAP7_75t_R \leaf_bank[1]  (.A(clk_root), .Y(clk_bank[1]));
  BUFx12f_ASAP7_75t_R \leaf_bank[3]  (.A(clk_root), .Y(clk_bank[3]));

  // Bank 2 is clocked through three delay cells
  HB4xp67_ASAP7_75t_R \late[0]  (.A(clk_root), .Y(clk_late[0]));
  HB4xp67_ASAP7_75t_R \late[1]  (.A(clk_late[0]), .Y(clk_late[1]));
  HB4xp67_ASAP7_75t_R \late[2]  (.A(clk_late[1]), .Y(clk_late[2]));
  BUFx12f_ASAP7_75t_R \leaf_bank[2]  (.A(clk_late[2]), .Y(clk_bank[2]));

  // Divider
  DFFHQNx1_ASAP7_75t_R \u_divider.phase_reg  (.CLK(clk_core), .D(phase), .QN(phase));
  ICGx2_ASAP7_75t_R \u_divider.u_gate.u_cell  (.CLK(clk_core), .ENA(phase), .SE(1'b0), .GCLK(ctl_clk));

  // Flops
  DFFHQNx1_ASAP7_75t_R core_reset_reg (.CLK(clk_core), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_R \u_lookup.r0_valid_reg  (.CLK(clk_core), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R \u_ctl_regs.ctrl_reg[0]  (.CLK(ctl_clk), .D(d), .QN());
  DFFHQNx1_ASAP7_75t_R \u_ctl_regs.ctrl_reg[1]  (.CLK(ctl_clk), .D(d), .QN());

  // Tier
  fakeram_256x64 \u_lookup.g_bank[0].g_way[0].u_ram.u_macro  (.clk(clk_bank[0]));
  fakeram_256x64 \u_lookup.g_bank[0].g_way[1].u_ram.u_macro  (.clk(clk_bank[0]));
  fakeram_256x64 \u_lookup.g_bank[0].g_way[2].u_ram.u_macro  (.clk(clk_bank[0]));
  fakeram_256x64 \u_lookup.g_bank[0].g_way[3].u_ram.u_macro  (.clk(clk_bank[0]));
  fakeram_256x64 \u_lookup.g_bank[1].g_way[0].u_ram.u_macro  (.clk(clk_bank[1]));
  fakeram_256x64 \u_lookup.g_bank[1].g_way[1].u_ram.u_macro  (.clk(clk_bank[1]));
  fakeram_256x64 \u_lookup.g_bank[1].g_way[2].u_ram.u_macro  (.clk(clk_bank[1]));
  fakeram_256x64 \u_lookup.g_bank[1].g_way[3].u_ram.u_macro  (.clk(clk_bank[1]));
  fakeram_256x64 \u_lookup.g_bank[2].g_way[0].u_ram.u_macro  (.clk(clk_bank[2]));
  fakeram_256x64 \u_lookup.g_bank[2].g_way[1].u_ram.u_macro  (.clk(clk_bank[2]));
  fakeram_256x64 \u_lookup.g_bank[2].g_way[2].u_ram.u_macro  (.clk(clk_bank[2]));
  fakeram_256x64 \u_lookup.g_bank[2].g_way[3].u_ram.u_macro  (.clk(clk_bank[2]));
  fakeram_256x64 \u_lookup.g_bank[3].g_way[0].u_ram.u_macro  (.clk(clk_bank[3]));
  fakeram_256x64 \u_lookup.g_bank[3].g_way[1].u_ram.u_macro  (.clk(clk_bank[3]));
  fakeram_256x64 \u_lookup.g_bank[3].g_way[2].u_ram.u_macro  (.clk(clk_bank[3]));
  fakeram_256x64 \u_lookup.g_bank[3].g_way[3].u_ram.u_macro  (.clk(clk_bank[3]));

  // Region buffers
  fakeregfile_64x64 \g_region_buffer[0].u_buffer.u_macro  (.wclk(clk_buffers), .rclk(clk_buffers));
  fakeregfile_64x64 \g_region_buffer[1].u_buffer.u_macro  (.wclk(clk_buffers), .rclk(clk_buffers));
  fakeregfile_64x64 \g_region_buffer[2].u_buffer.u_macro  (.wclk(clk_buffers), .rclk(clk_buffers));
  fakeregfile_64x64 \g_region_buffer[3].u_buffer.u_macro  (.wclk(clk_buffers), .rclk(clk_buffers));

endmodule
