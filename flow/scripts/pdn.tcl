source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_floorplan.odb
read_libraries typ
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# POWER ESTIMATE
# Core and SRAM power at the typical corner with the timer's default activity, doubled for the wires
# and for a workload busier than that activity. The pads' own supply is the I/O ring's.
set power [sta::design_power [sta::cmd_scene]]
set core_power [expr {2.0 * ([lindex $power 3] - [lindex $power 23])}]
set supply 1.2
set current [expr {$core_power / $supply}]

# STRAP PITCH
# The straps of each net on both top metals act as a sheet fed from the core ring, whose centre drops
# 0.074 I R for a sheet resistance R. The Metal1 rails between two straps add j p^2 / 8 for a rail
# current j per um. Both together may take 1% of the supply, a third of the limit, and at least three
# straps of each net cross every SRAM.
set strap_width(TopMetal1) 6.0
set strap_width(TopMetal2) 6.0
set conductance 0.0
foreach layer {TopMetal1 TopMetal2} {
  set conductance [expr {$conductance + $strap_width($layer) / [[$tech findLayer $layer] getResistance]}]
}
set rail_width 0.44
set rail_resistance [expr {[[$tech findLayer Metal1] getResistance] / $rail_width}]
set rail_current [expr {$current / ($core_width * $core_height) * 3.78}]
set budget [expr {0.01 * $supply}]

set sram_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_master [$inst getMaster]
  }
}
if {$sram_master eq ""} {
  error "no SRAM in the floorplan"
}
set pitch_limit [expr {double([$sram_master getWidth]) / $dbu / 3.0}]
set pitch 30.24
while {$pitch + 30.24 <= $pitch_limit} {
  set next [expr {$pitch + 30.24}]
  set drop [expr {0.074 * $current * 2.0 * $next / $conductance + $rail_current * $rail_resistance * $next * $next / 8.0}]
  if {$drop > $budget} {
    break
  }
  set pitch $next
}
set drop [expr {0.074 * $current * 2.0 * $pitch / $conductance + $rail_current * $rail_resistance * $pitch * $pitch / 8.0}]

set report [open $reports/pdn.txt w]
puts $report [format "core power estimate %.1f mW, %.1f mA" [expr {1e3 * $core_power}] [expr {1e3 * $current}]]
puts $report [format "strap pitch %.2f um (limit from the SRAM width %.2f um), estimated drop %.2f mV" \
  $pitch $pitch_limit [expr {1e3 * $drop}]]
close $report

# CORE GRID
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width(TopMetal1) -spacing 6.0 \
  -pitch $pitch -offset [expr {$pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width(TopMetal2) -spacing 6.0 \
  -pitch $pitch -offset [expr {$pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs' supply pins run upright on Metal4: VSS! and the array's VDDARRAY! over the full height,
# the periphery's VDD! only in the 47 um band along the pin edge. Metal5 straps cross them all, with a
# VDD strap 12 um into that band in either orientation, and join the TopMetal1 straps above. Mirrored,
# the band lies along the top edge and its strap at height - 35 um, so the pattern starts at that height
# modulo the 40 um pitch, for any depth of SRAM.
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set mirrored_offset [expr {fmod($sram_height - 47.0 + 12.0, 40.0)}]
foreach orientation {R0 MX} offset [list 12.0 $mirrored_offset] {
  define_pdn_grid -name sram_grid_$orientation -macro -cells [$sram_master getName] -orient $orientation \
    -grid_over_boundary -voltage_domains CORE
  add_pdn_stripe -grid sram_grid_$orientation -layer Metal5 -width 4.0 -spacing 4.0 -pitch 40.0 \
    -offset $offset -starts_with POWER
  add_pdn_connect -grid sram_grid_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_grid_$orientation -layers {Metal5 TopMetal1}
}

pdngen

# SUPPLY CHECKS
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/pdn_$net.rpt
}
set unconnected 0
foreach inst [$block getInsts] {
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

write_db $results/2_pdn.odb
