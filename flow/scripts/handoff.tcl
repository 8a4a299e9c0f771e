source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "6_final.odb"}]

file mkdir $handoff
read_db [file join $results $database]
set design [[ord::get_db_block] getName]
set ::clock_tree_built 1

# Each corner runs in a session of its own. With several corners loaded, write_timing_model gives
# every corner's model the slow corner's clock-to-output times.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  if {![info exists corner_libs($corner)]} {
    error "no libraries for corner '$corner'"
  }
  read_libraries $corner
  read_constraints $::env(SDC_FUNC)

  # PARASITICS
  # The platform's rules hold one RC model (index 0), so the three corners share the same wire
  # parasitics and differ in their cell libraries only. A run that extracts nothing writes no SPEF
  # and only says so, so the old file goes first.
  set spef $handoff/${design}_$corner.spef
  file delete $spef
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  # SPEF READ BACK
  # The SPEF is read back as a consumer reads it, and the timing model is built on that reading. A
  # warning fails the run, and so does a net that is partly annotated. A driver without parasitics
  # must be on a net without wires (a port net on its pad, an unloaded output).
  utl::teeStringBegin
  read_spef $spef
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $annotation warning]} {
    error "$spef: $warning"
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
          $annotation -> unannotated driver_list partial]} {
    error "no parasitic annotation report"
  }
  if {$partial > 0} {
    error "$spef: $partial drivers with partial parasitics"
  }
  set block [ord::get_db_block]
  set drivers [split [string trim $driver_list] \n]
  if {[llength $drivers] != $unannotated} {
    error "$unannotated unannotated drivers, [llength $drivers] listed"
  }
  foreach driver $drivers {
    set driver [string trim $driver]
    if {[string first / $driver] < 0} {
      set term [$block findBTerm $driver]
    } else {
      set term [$block findITerm $driver]
    }
    if {$term eq "NULL"} {
      error "unannotated driver $driver not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      error "$spef: no parasitics for routed net [$net getName]"
    }
  }

  # TIMING MODEL
  # The forwarded clocks are generated on their own output ports, and a model built with them times
  # those ports from themselves, arcs that a reader drops with a warning (STA-1212). They are deleted
  # first, so that tx_fclk0 and tx_fclk1 carry arcs from clk_core. The other pins' arcs do not change.
  delete_generated_clock [get_clocks {tx_fclk0 tx_fclk1}]
  set liberty $handoff/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

  # MODEL READ BACK
  # In a session of its own, because this one already holds a library of the same name
  set check [file tempfile check_script .tcl]
  puts $check "read_liberty $liberty"
  close $check
  set messages [exec [info nameofexecutable] -no_init -no_splash -threads 1 -exit $check_script]
  file delete $check_script
  if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages warning]} {
    error "$liberty: $warning"
  }
  exit
}

# NETLIST
# Fillers, decaps, pad fillers, pad ring corners and bond pads have no logic, and the kit has no
# Verilog model for the bond pad.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $handoff/$design.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# CONSTRAINTS BY MODE
# The driving cells name library cells, so one corner's libraries are read.
read_libraries slow
set_mode func
read_constraints $::env(SDC_FUNC)
write_sdc -no_timestamp $handoff/$design.func.sdc
set_mode shift
read_constraints $::env(SDC_SHIFT)
write_sdc -no_timestamp $handoff/$design.shift.sdc

# LAYOUT
set layout [expr {[info exists ::env(HANDOFF_GDS)] ? $::env(HANDOFF_GDS) : "6_final.gds"}]
file copy -force [file join $results $layout] $handoff/$design.gds
