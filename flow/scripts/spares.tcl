# SPARE CELL GROUPS
# Groups of ten spare cells with their own tie cells serve later metal-only changes. They are added after
# stitching, so that the scan stage neither takes the flop for a chain nor removes the unloaded buffer.
# The lattice keeps 5 um within the 150 um reach for legalization to move a group.
set spare_reach 145.0
set spare_cells {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 buf4 sg13g2_buf_4
  flop sg13g2_dfrbp_1
}

# Row sample points every 10 um along each row's centre line, outside the hard blockages
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 5.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
    set free 1
    foreach area $blocked {
      lassign $area x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y]
    }
  }
}

# GROUP PLACES
# Rows of the same span that abut form rectangles. Each rectangle gets the fewest groups on a regular lattice
# whose cells lie within the reach of their centre, and any sample still beyond the reach gets a group of
# its own.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set rectangles {}
dict for {span heights} $spans {
  lassign $span x1 x2
  set current ""
  foreach height [lsort -integer -index 0 $heights] {
    lassign $height y1 y2
    if {$current ne "" && [lindex $current 3] == $y1} {
      lset current 3 $y2
    } else {
      if {$current ne ""} {
        lappend rectangles $current
      }
      set current [list $x1 $y1 $x2 $y2]
    }
  }
  lappend rectangles $current
}
set places {}
foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
  lassign [lmap value $rectangle {expr {$value / double($dbu)}}] x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set best ""
  for {set columns 1} {$columns < 40} {incr columns} {
    set half_width [expr {$width / $columns / 2.0}]
    if {$half_width >= $spare_reach} {
      continue
    }
    set rows_needed [expr {max(1, int(ceil($height / 2.0 / sqrt($spare_reach ** 2 - $half_width ** 2))))}]
    if {$best eq "" || $columns * $rows_needed < [lindex $best 0]} {
      set best [list [expr {$columns * $rows_needed}] $columns $rows_needed]
    }
  }
  lassign $best count columns rows_needed
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows_needed} {incr j} {
      lappend places [list [expr {$x1 + $width * ($i + 0.5) / $columns}] [expr {$y1 + $height * ($j + 0.5) / $rows_needed}]]
    }
  }
}
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set distance 1e9
  foreach place $places {
    set distance [expr {min($distance, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
  }
  lappend nearest $distance
}
while 1 {
  set farthest -1
  set farthest_distance $spare_reach
  set index 0
  foreach distance $nearest {
    if {$distance > $farthest_distance} {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
  if {$farthest < 0} {
    break
  }
  set place [lindex $samples $farthest]
  lappend places $place
  lassign $place place_x place_y
  set index 0
  foreach sample $samples distance $nearest {
    lset nearest $index [expr {min($distance, hypot([lindex $sample 0] - $place_x, [lindex $sample 1] - $place_y))}]
    incr index
  }
}

# CLOCK OF EACH SPARE FLOP
# The nearest register on a gated branch or on a lane clock's own net gives its net, so that the spare flop
# is a sink of the branch round it when the tree is built.
set branch_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict set branch_nets [[$inst findITerm GCLK] getNet] 1
  }
}
foreach clock {rx_clk_a rx_clk_b} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      dict set branch_nets [[[$iterm getInst] findITerm p2c] getNet] 1
    }
  }
}
set branch_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $branch_nets $net]} {
    set box [$inst getBBox]
    lappend branch_flops [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

# GROUPS
# Gate inputs and the flop's data input are tied low, its reset high. Gates and ties are dont_touch; the flop
# is left free, since the tree builder stops on a dont_touch sink.
set group 0
foreach place $places {
  lassign $place x y
  set low_cell [add_cell sg13g2_tielo spare_${group}_tielo $x $y]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$low_cell findITerm L_LO] connect $low
  set high_cell [add_cell sg13g2_tiehi spare_${group}_tiehi $x $y]
  set high [odb::dbNet_create $block spare_${group}_high]
  [$high_cell findITerm L_HI] connect $high
  foreach {name master} $spare_cells {
    set inst [add_cell $master spare_${group}_$name $x $y]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        RESET_B { $iterm connect $high }
        CLK {
          set clock_net ""
          foreach flop $branch_flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$clock_net eq "" || $distance < $clock_distance} {
              set clock_net [lindex $flop 0]
              set clock_distance $distance
            }
          }
          $iterm connect $clock_net
        }
        default { $iterm connect $low }
      }
    }
  }
  incr group
}

# Supplies first, since global connection skips dont_touch cells
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> name] && $name ne "flop"} {
    $inst setDoNotTouch 1
  }
}
puts "spare cells: $group groups within $spare_reach um of [llength $samples] row samples"
