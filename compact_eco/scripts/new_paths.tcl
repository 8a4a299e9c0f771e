# Worst setup and hold of the paths through the spare cells that the metal-only change uses, by endpoint group
source $::env(FLOW_SCRIPTS)/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

read_db $::env(FINAL_ODB)
read_libraries $corner
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
set_corner_rc $corner
read_spef $::env(SPEF)

set used {}
foreach inst [get_cells spare_*] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend used $pin
    }
  }
}
if {[llength $used] == 0} {
  puts "new_paths: FAIL no used spare cell in $::env(FINAL_ODB)"
  exit 1
}
set groups [dict create \
  status_id [get_pins -quiet [lmap slot {0 16 32 48 64 80 96 112} {
    string cat "u_core.u_cmd_decoder.status_value\[$slot\]\$_DFF_PN0_/D"
  }]] \
  cmd_errors [get_pins -quiet {u_core.u_cmd_decoder.u_cmd_errors.count[*]$_DFF_PN0_/D u_core.u_cmd_decoder.u_cmd_errors.u_clock_gate.u_cell/GATE}]]
set kind [expr {$::env(CHECK) eq "hold" ? "min" : "max"}]
puts [format "%-10s %-5s %-6s %-5s %8s  %s" group mode corner check slack_ns path]
dict for {name ends} $groups {
  set paths [find_timing_paths -through $used -to $ends -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "new_paths: FAIL no path through the spare cells to $name"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-10s %-5s %-6s %-5s %8.3f  %s to %s" $name $mode $corner $::env(CHECK) [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
