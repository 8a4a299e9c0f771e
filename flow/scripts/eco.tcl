source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_route.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

# TIMING ON THE ROUTED LAYOUT
# The output lanes are balanced on the tree and judged one corner at a time, as in the tree stage.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set antennas [check_antennas -report_file $reports/eco_antennas_before.rpt]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d antenna nets" $setup $hold $antennas]

# ECO ROUND
# Hold buffers and antenna diodes on the routed database, from its extracted parasitics. The router then
# reconnects what moved and clears its own markers.
if {$setup < 0.0 || $hold < 0.05 || $antennas > 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup < 0.0} {
    repair_timing -setup -verbose
  }
  if {$hold < 0.05} {
    repair_timing -hold -hold_margin 0.1 -verbose
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -verbose
  if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  }
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose -report_file_name $reports/eco_check_placement.rpt
  set antennas [check_antennas -report_file $reports/eco_antennas_after.rpt]
  puts "after the round: $antennas antenna nets"
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_* sg13g2_Filler* sg13g2_Corner*} $results/6_final.v
