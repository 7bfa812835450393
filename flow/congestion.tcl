# ===========================================================================
# congestion.tcl : global-route congestion estimate of the placement
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF_FILE)

# Same layers and adjustment as the flow's own global route
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -verbose -allow_congestion -congestion_report_file $::env(REPORT_FILE)
