source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_pdn.odb
read_libraries slow
read_constraints $::env(SDC_FUNC)
set_corner_rc slow

# scan_en switches in test, so the flow leaves it free and its net gets buffered like any other.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_SCRIPTS)/io_flops.tcl
if {[info exists ::env(ID_BLOCK)]} {
  source $::env(FLOW_SCRIPTS)/id_block.tcl
}

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db $results/3_1_global.odb

# DESIGN RULES
# Synthesis leaves one tie cell of each kind for the whole chip; each tied pin gets its own, beside it.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 0 [get_lib_pins */$tie]
}
source $::env(FLOW_SCRIPTS)/sram_pin_buffers.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt
global_connect

# CHECKS
set_case_analysis 0 [get_ports scan_en]

# Nothing may be left untimed. The forwarded clocks' own ports are the sources of their generated
# clocks, and rst_n is bounded by set_max_delay alone, as sign-off asks of an asynchronous input; the
# timer lists both all the same.
set expected {rst_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated] && [get_ports -quiet [get_full_name $source]] ne ""} {
      lappend expected [get_full_name $source]
    }
  }
}
utl::redirectStringBegin
check_setup -verbose
set findings [utl::redirectStringEnd]
set unexpected {}
foreach line [split $findings "\n"] {
  if {[string match "Warning:*" $line]} {
    set heading $line
  } elseif {[string trim $line] ne "" && [string trim $line] ni $expected} {
    lappend unexpected "$heading [string trim $line]"
  }
}
puts $findings
if {[llength $unexpected]} {
  puts [join [lrange $unexpected 0 50] "\n"]
  error "check_setup: [llength $unexpected] findings"
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

write_db $results/3_place.odb
