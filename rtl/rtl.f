rtl/rpf_pkg.sv
rtl/rpf_clock_gate.sv
rtl/rpf_sram_sp_256x64.sv
rtl/rpf_sram_tp_64x64.sv
rtl/rpf_clock_divider.sv
rtl/rpf_ctl_regs.sv
rtl/rpf_event_counters.sv
rtl/rpf_region_tracker.sv
rtl/rpf_predecoder.sv
rtl/rpf_compactor.sv
rtl/rpf_installer.sv
rtl/rpf_lookup.sv
rtl/menkib_rpf.sv
