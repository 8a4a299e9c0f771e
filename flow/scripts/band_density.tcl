source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 20.0

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# BANDS
# From the macros' places: the strips west and east of the two columns and the spine between them run the
# full core height; above, between and below the macro rows of each column lie the north strip, channel A,
# the back gap, channel B and the south strip.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {[llength $macros] != 8} {
  puts "BANDS FAIL: [llength $macros] macros"
  exit 1
}
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] cx1 cy1 cx2 cy2
set lefts [lsort -real -unique [lmap macro $macros {lindex $macro 0}]]
set rights [lsort -real -unique [lmap macro $macros {lindex $macro 2}]]
set bottoms [lsort -real -decreasing -unique [lmap macro $macros {lindex $macro 1}]]
set tops [lsort -real -decreasing -unique [lmap macro $macros {lindex $macro 3}]]
lassign $lefts left0 left1
lassign $rights right0 right1
set bands [list \
  west_strip [list $cx1 $cy1 $left0 $cy2] \
  spine [list $right0 $cy1 $left1 $cy2] \
  east_strip [list $right1 $cy1 $cx2 $cy2]]
set names {north_strip channel_a back_gap channel_b south_strip}
set edges [list $cy2 {*}[lrange [lsort -real -decreasing [concat $bottoms $tops]] 0 end] $cy1]
foreach name $names {upper lower} $edges {
  foreach column {0 1} left [list $left0 $left1] right [list $right0 $right1] {
    lappend bands ${name}_$column [list $left $lower $right $upper]
  }
}

# ROW AREA AND CELLS BY BAND
proc band_of {x y} {
  foreach {name box} $::bands {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return ""
}
set bin 50.0
set bin_rows {}
set bin_area {}
set bin_band {}
set local {}
foreach {name box} $bands {
  dict set rows $name 0.0
  dict set cells $name 0.0
  dict set spares $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {name band} $bands {
    lassign $band x1 y1 x2 y2
    if {$y < $y1 || $y >= $y2} {
      continue
    }
    set overlap [expr {min($x2, [microns [$box xMax]]) - max($x1, [microns [$box xMin]])}]
    if {$overlap > 0} {
      dict set rows $name [expr {[dict get $rows $name] + $overlap * [microns [$box dy]]}]
      for {set x [expr {max($x1, [microns [$box xMin]])}]} {$x < min($x2, [microns [$box xMax]])} {set x [expr {$x + 1.0}]} {
        set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
        dict incr bin_rows $key
      }
    }
  }
}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set band [band_of $x $y]
  if {$band eq ""} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set cells $band [expr {[dict get $cells $band] + $area}]
  if {[string match spare_* [$inst getName]]} {
    dict set spares $band [expr {[dict get $spares $band] + $area}]
  }
  set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
  dict set bin_area $key [expr {([dict exists $bin_area $key] ? [dict get $bin_area $key] : 0.0) + $area}]
  dict set bin_band $key $band
  if {[string match sg13g2_sdf* [$master getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_core\.(g_fifo\[\d+\]|g_lane_ctrl\[\d+\]|u_lane_[ab]|u_[a-z_]+))} $name -> unit]} {
      regsub {\[\d+\]} $unit {[*]} unit
    } else {
      set unit [lindex [split $name .] 0]
    }
    dict incr units [list $band $unit]
  }
}

# Local density: the fullest 50 um bin of each band that holds at least half a bin of rows
foreach key [dict keys $bin_area] {
  set band [dict get $bin_band $key]
  if {![dict exists $bin_rows $key] || [dict get $bin_rows $key] * 3.78 < 0.5 * $bin * $bin} {
    continue
  }
  set density [expr {[dict get $bin_area $key] / ([dict get $bin_rows $key] * 3.78)}]
  if {![dict exists $local $band] || $density > [dict get $local $band]} {
    dict set local $band $density
  }
}

puts [format "%-14s %9s %9s %8s %8s %10s" band rows_um2 cells_um2 density local_max spares_um2]
foreach {name box} $bands {
  set row_area [dict get $rows $name]
  puts [format "%-14s %9.0f %9.0f %7.1f%% %7.1f%% %10.0f" $name $row_area [dict get $cells $name] \
    [expr {$row_area > 0 ? 100.0 * [dict get $cells $name] / $row_area : 0.0}] \
    [expr {[dict exists $local $name] ? 100.0 * [dict get $local $name] : 0.0}] [dict get $spares $name]]
}
puts ""
puts "scan flops by band and unit"
foreach key [lsort [dict keys $units]] {
  puts [format "  %-14s %-28s %6d" {*}$key [dict get $units $key]]
}
