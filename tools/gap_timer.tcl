# ===========================================================================
# gap_timer.tcl : the layout tool's timing setting for the gap report
# ===========================================================================

# laypnr times the inputs of a gate that one signal drives as switching
# together by default. The gap report times them one by one, as the
# sign-off's timer does, unless GAP_JOINT_INPUTS is 1.
if {[info commands set_joint_inputs] ne ""} {
  set_joint_inputs $::joint
} elseif {$::joint != 0} {
  error "GAP_JOINT_INPUTS=$::joint needs laypnr, whose set_joint_inputs this timer lacks"
}
