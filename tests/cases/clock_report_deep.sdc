# ===========================================================================
# clock_report_deep.sdc : clocks of the deep-bank test netlist
# ===========================================================================

create_clock -name clk -period 1111 [get_ports clk]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_divider.u_gate.u_cell/GCLK]
