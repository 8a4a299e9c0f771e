source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc miss {message} {
  puts "MISS $message"
  incr ::failures
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# UTILIZATION
# The core was sized for 53% of standard cells and macros, within a point for whole sites and rows.
# Placement repair may add a few points more. A level with another outline gives its starting figure and
# its sides in its settings.
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 53.0}]
set frozen_die [expr {[info exists ::env(FLOORPLAN_DIE_SIDE)] ? $::env(FLOORPLAN_DIE_SIDE) : 2963.52}]
set frozen_core [expr {[info exists ::env(FLOORPLAN_CORE_SIDE)] ? $::env(FLOORPLAN_CORE_SIDE) : 2237.76}]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < $target - 2.0 || $utilization > $target + 4.0} {
  miss [format "utilization %.1f%% lies outside %.1f to %.1f%%" $utilization [expr {$target - 2.0}] \
    [expr {$target + 4.0}]]
}
if {abs([microns [$core dx]] - [microns [$core dy]]) > 0.01} {
  miss "the core is not square"
}

# OUTLINE
# Frozen at RTL freeze (specification, Floorplan)
set die [$block getDieArea]
foreach {name measured frozen} [list die [microns [$die dx]] $frozen_die die [microns [$die dy]] $frozen_die \
                                     core [microns [$core dx]] $frozen_core core [microns [$core dy]] $frozen_core] {
  if {abs($measured - $frozen) > 0.001} {
    miss [format "%s side %.3f um, frozen at %.2f um" $name $measured $frozen]
  }
}
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
  [microns [$core dx]] [microns [$core dy]]]

# SRAMS
# Two columns of four, FIFO m in row m / 2 from the top and column m % 2 from the west, R0 in rows 0
# and 2 (pins down) and MX in rows 1 and 3 (pins up), so that each pair faces its channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    if {![regexp {g_fifo\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      miss "SRAM [$inst getName] has no FIFO index"
      continue
    }
    dict set srams $index $inst
  }
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  miss "SRAMs found for FIFOs [lsort -integer [dict keys $srams]], expected 0 to 7"
}
dict for {index inst} $srams {
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  set expected [expr {$row % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    miss "SRAM of FIFO $index is [$inst getOrient], planned $expected"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    miss "SRAM of FIFO $index is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set left($index) [$box xMin]
  set bottom($index) [$box yMin]
}
if {[dict size $srams] == 8} {
  foreach index {2 4 6} {
    if {$left($index) != $left(0) || $left([expr {$index + 1}]) != $left(1)} {
      miss "SRAM of FIFO $index or [expr {$index + 1}] is out of its column"
    }
  }
  if {$left(1) <= $left(0)} {
    miss "the odd FIFOs' column is not east of the even FIFOs' column"
  }
  foreach index {0 1 2 3 4 5} {
    if {$bottom([expr {$index + 2}]) >= $bottom($index)} {
      miss "SRAM of FIFO [expr {$index + 2}] is not below that of FIFO $index"
    }
  }
}

# KEEP-OUTS
# No row, and so no cell, within 20 um of a macro, and a hard blockage over both ends of each column's
# part of the two channels.
set halo [expr {round(20.0 * $dbu)}]
dict for {index inst} $srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo + 1}]
  set y1 [expr {[$box yMin] - $halo + 1}]
  set x2 [expr {[$box xMax] + $halo - 1}]
  set y2 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      miss "row [$row getName] lies within the halo of the SRAM of FIFO $index"
      break
    }
  }
}
if {[dict size $srams] == 8} {
  foreach pair {{0 2} {1 3} {4 6} {5 7}} {
    lassign $pair upper lower
    set upper_box [[dict get $srams $upper] getBBox]
    set lower_box [[dict get $srams $lower] getBBox]
    foreach end [list [$upper_box xMin] [$upper_box xMax]] {
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $end && [$box xMax] >= $end
            && [$box yMin] <= [$lower_box yMax] + $halo && [$box yMax] >= [$upper_box yMin] - $halo} {
          set covered 1
        }
      }
      if {!$covered} {
        miss "no blockage over the channel mouth at x = [microns $end] um between FIFOs $upper and $lower"
      }
    }
  }
}

# PADS
# Each edge holds the pads of the specification's pad list, in its order: north and south from west to
# east, east and west from south to north.
set specification [open $::env(SPEC)]
set text [read $specification]
close $specification
set die [$block getDieArea]
set supply_kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach edge {west south east north} {
  if {![regexp "\\* - $edge\\n\\s+- (\[^\\n\]+)" $text -> listed]} {
    miss "the specification lists no pads for the $edge edge"
    continue
  }
  set planned {}
  foreach item [split [string map {``  {}} $listed] ,] {
    set item [string trim $item]
    if {[regexp {^(\w+)\[(\d+)\] to \w+\[(\d+)\]$} $item -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend planned "$bus\[$bit\]"
      }
    } else {
      lappend planned $item
    }
  }
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match sg13g2_Filler* [$master getName]] || [$master getName] eq "sg13g2_Corner"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list $x west $y south [expr {[$die dx] - $x}] east [expr {[$die dy] - $y}] north]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    if {$side ne $edge} {
      continue
    }
    if {[dict exists $supply_kinds [$master getName]]} {
      set name [dict get $supply_kinds [$master getName]]
    } else {
      set name "?"
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set name [$bterm getName]
          }
        }
      }
    }
    lappend placed [list [expr {$edge in {west east} ? $y : $x}] $name]
  }
  set order {}
  foreach pad [lsort -integer -index 0 $placed] {
    lappend order [lindex $pad 1]
  }
  if {$order ne $planned} {
    miss "$edge edge holds $order; the specification lists $planned"
  }
}

# LAYERS
# Signals route on Metal1 to Metal5 only, in the flow's settings and in the range that placement stored
# in the database. The grid's straps lie on the two top metals, and below them only the Metal1 rails
# and the Metal5 straps over the SRAMs. Signal wires themselves are not judged before routing.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach layer $signal_layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    miss "the flow routes signals on $layer"
  }
}
if {[$block getMaxRoutingLayer] > $highest || [$block getMinRoutingLayer] < $lowest} {
  miss "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
if {$grid_layers ne {TopMetal1 TopMetal2}} {
  miss "the flow's grid layers are $grid_layers"
}
set grid_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks from the rails to TopMetal1 carry small patches on the layers between
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      incr grid_wires
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
        miss "supply wire of [$net getName] on $layer"
      } elseif {$layer eq "Metal5"} {
        set inside 0
        dict for {index inst} $srams {
          set macro [$inst getBBox]
          if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
              && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          miss "Metal5 supply wire of [$net getName] outside the SRAMs"
        }
      }
    }
  }
}
if {$grid_wires == 0} {
  miss "the database has no power grid"
}

# SCAN
# Every flip-flop is a scan flop; clock gates and the spare cells' flops are the only other sequential cells.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
      && ![string match sg13g2_slgcp* [$master getName]] && ![string match spare_* [$inst getName]]} {
    if {$plain < 5} {
      miss "[$inst getName] is a [$master getName], not a scan flop"
    }
    incr plain
  }
}
if {$plain > 5} {
  miss "[expr {$plain - 5}] more flops without scan"
}

if {$failures} {
  puts "FAIL: $failures misses in [file tail $::env(CHECK_DB)]"
  exit 1
}
puts "PASS: [file tail $::env(CHECK_DB)] keeps to the floorplan and scan plan"
