# ID BLOCK
# The device ID's tie cells stand as one block in a row pair at the level's place, fixed (FIXED in DEF)
# before global placement: bits 15 to 8 in the upper row and 7 to 0 in the lower, west to east, each
# driving cell with its spare of the other polarity on its east side. They are dont_touch, so that tie
# repair neither splits nor moves them, and a metal-only change of the ID finds every spare beside its bit.
set id_prefix [string map {. \\.} $::env(ID_BLOCK)]
set id_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^${id_prefix}\\.bit_(\\d+)_(drive|spare)\$" $name -> bit role]} {
    dict set id_cells $bit $role $inst
  }
}
if {[lsort -integer [dict keys $id_cells]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "ID block $::env(ID_BLOCK): bits [lsort -integer [dict keys $id_cells]], expected 0 to 15"
}

lassign $::env(ID_BLOCK_PLACE) id_x id_y
set id_x [expr {round($id_x * $dbu)}]
set id_y [expr {round($id_y * $dbu)}]
set lower_row [row_at $block $id_y]
set upper_row [row_at $block [expr {[[$lower_row getBBox] yMax] + 1}]]
if {[[$lower_row getBBox] yMin] != $id_y} {
  error "ID block: no row starts at y = [lindex $::env(ID_BLOCK_PLACE) 1] um"
}

set report [open $reports/id_block.txt w]
puts $report [format "%-4s %-8s %-24s %-14s %9s %9s" bit value cell master x_um y_um]
foreach {row bits} [list $upper_row {15 14 13 12 11 10 9 8} $lower_row {7 6 5 4 3 2 1 0}] {
  set x $id_x
  foreach bit $bits {
    foreach role {drive spare} {
      set inst [dict get $id_cells $bit $role]
      set master [$inst getMaster]
      set row_box [$row getBBox]
      if {$x < [$row_box xMin] || $x + [$master getWidth] > [$row_box xMax]} {
        error "ID block: bit $bit leaves row [$row getName]"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set value [expr {[$master getName] eq "sg13g2_tiehi" ? 1 : 0}]
      puts $report [format "%-4d %-8s %-24s %-14s %9.2f %9.2f" $bit [expr {$role eq "drive" ? $value : "spare"}] \
        [lindex [split [string map {\\ {}} [$inst getName]] .] end] [$master getName] \
        [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
      set x [expr {$x + [$master getWidth]}]
    }
  }
}
close $report

# Supplies first, since global connection skips dont_touch cells
global_connect
dict for {bit roles} $id_cells {
  dict for {role inst} $roles {
    $inst setDoNotTouch 1
  }
}
puts "ID block: 32 tie cells fixed at [lindex $::env(ID_BLOCK_PLACE) 0], [lindex $::env(ID_BLOCK_PLACE) 1] um"
