# ===========================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $platform/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/fakeram_256x64.lef
read_lef $platform/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# By default cells and macros over the M9 supply straps, without the lower
# grid. A routed picture hides the supply layers instead.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  set hidden $::env(HIDDEN_LAYERS)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$options $::env(IMAGE_FILE)
