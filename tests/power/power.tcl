source $::env(POWER_ROOT)/flow/scripts/libraries.tcl
set build $::env(POWER_BUILD)
set run $::env(POWER_RUN)

read_db $::env(POWER_DATABASE)
read_libraries typ
set ::clock_tree_built 1
read_constraints $::env(POWER_SDC)
set block [ord::get_db_block]

# PARASITICS
# Without a SPEF, a routed database is extracted and an unrouted one gets the placement estimate. The
# extraction goes through a SPEF because extract_parasitics alone leaves the timer's nets without parasitics.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/extracted_$run.spef
    read_spef $build/extracted_$run.spef
    set parasitics "extracted from the routing"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, the database has no routing"
  }
}

report_parasitic_annotation -report_unannotated > $build/unannotated_$run.txt

# STANDARD CELLS
# A standard cell is an instance of a LEF master of class CORE, which takes in the clock tree buffers
# and clock gates. SRAM macros (BLOCK) and pad cells (PAD) are left out.
set master_class {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set master_class [$master getName] [$master getType]
  }
}
set standard_cells {}
set standard_pins {}
foreach cell [get_cells *] {
  if {[string match CORE* [dict get $master_class [get_property $cell ref_name]]]} {
    lappend standard_cells $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] in {input output bidirect}} {
        lappend standard_pins $pin
      }
    }
  }
}

set results [open $build/power_$run.tsv w]
puts $results "parasitics\t$parasitics"
puts $results "standard_cells\t[llength $standard_cells]"
puts $results "standard_pins\t[llength $standard_pins]"

# POWER
read_vcd -scope power $build/activity_$run.vcd
report_power -digits 6 > $build/power_$run.rpt

# Pins whose activity does not come from the dump: OpenSTA gives the clock's own activity to a clock pin
# that its propagation does not reach, and its default to the loads of a macro output.
set annotated 0
set defaulted_cells {}
set others [open $build/other_activity_$run.tsv w]
foreach pin $standard_pins {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "vcd"} {
    incr annotated
  } else {
    puts $others "[get_full_name $pin]\t$origin\t$density\t$duty"
    if {$origin ni {clock constant}} {
      dict set defaulted_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
close $others
puts $results "annotated_pins\t$annotated"

set scene [sta::cmd_scene]
set sums {0.0 0.0 0.0 0.0}
set defaulted_power 0.0
foreach cell $standard_cells {
  set power [sta::instance_power $cell $scene]
  set sums [lmap sum $sums part $power {expr {$sum + $part}}]
  if {[dict exists $defaulted_cells [get_full_name $cell]]} {
    set defaulted_power [expr {$defaulted_power + [lindex $power 3]}]
  }
}
puts $results "standard\t[join $sums \t]"
puts $results "defaulted_cells\t[dict size $defaulted_cells]\t$defaulted_power"

# Groups in the order of report_power, each as internal, switching, leakage and total power
set groups [sta::design_power $scene]
foreach name {total sequential combinational clock macro pad} {
  puts $results "$name\t[join [lrange $groups 0 3] \t]"
  set groups [lrange $groups 4 end]
}
close $results
