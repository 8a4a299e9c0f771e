set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# A level with another FIFO depth names its SRAM in its settings
set sram_name RM_IHPSG13_2P_1024x32_c2_bm_bist
if {[info exists ::env(SRAM_NAME)]} {
  set sram_name $::env(SRAM_NAME)
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $sram_views/lef/$sram_name.lef]

# LIBERTY BY CORNER
set corner_libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_views/lib/${sram_name}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_views/lib/${sram_name}_fast_1p32V_m55C.lib]
set corner_libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_views/lib/${sram_name}_typ_1p20V_25C.lib]
set stdcell_slow_lib [lindex $corner_libs(slow) 0]

# Pads stay out of mapping, or ABC takes input pads for buffers. The rest are the platform's own exclusions.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ROUTING LAYERS
set signal_layers {Metal2 Metal5}
set grid_layers {TopMetal1 TopMetal2}

# The flow stops on any warning while the SDC is read, so that a query that matches nothing fails the run.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    error "STA-[format %04d $id] $message"
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_default ::sta::sta_warn
  if {$failed} {
    error "$sdc: $message"
  }
}

proc read_libraries {corner} {
  foreach lib $::corner_libs($corner) {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# WIRE PARASITICS BY CORNER
# The platform's wire estimates are nominal. Sign-off times the slow corner with 12% more capacitance
# than nominal and the fast corner with 12% less, so the estimates for each corner are scaled alike.
array set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_corner_rc {corners} {
  set input [open $::platform/setRC.tcl r]
  set lines [split [read $input] \n]
  close $input
  foreach corner $corners {
    set count 0
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set at [lsearch -exact $arguments -capacitance]
      if {$at >= 0} {
        lset arguments $at+1 [expr {[lindex $arguments $at+1] * $::rc_scale($corner)}]
      }
      if {[llength $corners] > 1} {
        lappend arguments -corner $corner
      }
      $command {*}$arguments
      incr count
    }
    if {$count == 0} {
      error "no wire parasitics in $::platform/setRC.tcl"
    }
  }
}
