# Standard cells and macros over the core. The level's starting figure (53%, or 69.3% for the compact
# outline) sizes the core, so the floorplan database is held to it within a point; later stages are
# reported against it. Spare cells serve metal-only changes, so the figure is also given without them.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) / $dbu * [$core dy] / $dbu}]
set figure [expr {[info exists ::env(UTILIZATION_FIGURE)] ? $::env(UTILIZATION_FIGURE) : 53}]

set cells 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
if {$cells == 0 || $macro_area == 0.0} {
  puts "UTILIZATION FAIL: no standard cells or no macros in $::env(CHECK_DB)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: %d cells, %.0f um2; macros %.0f um2; core %.0f um2; utilization %.1f%% (%s%% starting figure)" \
  [file tail $::env(CHECK_DB)] $cells $cell_area $macro_area $core_area $utilization $figure]
if {$spares} {
  puts [format "%s: without the %d spare cells (%.0f um2) utilization %.1f%%" [file tail $::env(CHECK_DB)] $spares \
    $spare_area [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
}
if {[info exists ::env(UTILIZATION_TARGET)] && abs($utilization - $::env(UTILIZATION_TARGET)) > 1.0} {
  puts [format "UTILIZATION FAIL: %.1f%% is more than a point from %s%%" $utilization $::env(UTILIZATION_TARGET)]
  exit 1
}
