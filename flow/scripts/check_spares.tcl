source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 150.0
set failures 0

proc miss {message} {
  if {$::failures < 30} {
    puts "MISS $message"
  }
  incr ::failures
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set contents {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 buf4 sg13g2_buf_4
  flop sg13g2_dfrbp_1 tielo sg13g2_tielo tiehi sg13g2_tiehi
}

# CLOCK PADS
set clock_pads {}
foreach clock {clk_core rx_clk_a rx_clk_b} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      dict set clock_pads [[$iterm getInst] getName] $clock
    }
  }
}

proc domain_of {iterm} {
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[$iterm getNet] eq "NULL"} {
      return ""
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::clock_pads [$inst getName]]} {
      return [dict get $::clock_pads [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# GROUPS
set groups {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group name]} {
    dict set groups $group $name $inst
  } elseif {[string match spare_* [$inst getName]]} {
    miss "[$inst getName] belongs to no group"
  }
}
puts "spare groups: [dict size $groups], planned $::env(SPARE_GROUPS)"
if {[dict size $groups] != $::env(SPARE_GROUPS)} {
  miss "[dict size $groups] spare groups, planned $::env(SPARE_GROUPS)"
}

# A metal-only change (SPARE_ECO) may use spare logic cells: a cell whose output drives a net is used, and
# its pins are checked neither against the ties nor against the scan nets, which its new inputs may share. The
# reach is then that of the groups with a logic cell left, reported as a figure.
set used {}
set centres {}
dict for {group cells} $groups {
  if {[lsort [dict keys $cells]] ne [lsort [dict keys $contents]]} {
    miss "group $group holds [lsort [dict keys $cells]]"
    continue
  }
  set x 0.0
  set y 0.0
  dict for {name inst} $cells {
    if {[[$inst getMaster] getName] ne [dict get $contents $name]} {
      miss "[$inst getName] is a [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      miss "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst isDoNotTouch] != ($name ne "flop")} {
      miss "[$inst getName] has dont_touch [$inst isDoNotTouch]"
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [dict size $cells]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [dict size $cells]}]
  }
  lappend centres [list $group $x $y]

  # Ties and inputs
  set low [[[dict get $cells tielo] findITerm L_LO] getNet]
  set high [[[dict get $cells tiehi] findITerm L_HI] getNet]
  if {$low eq "NULL" || $high eq "NULL"} {
    miss "group $group lacks a tie net"
    continue
  }
  dict for {name inst} $cells {
    if {[info exists ::env(SPARE_ECO)] && $name ni {tielo tiehi flop}} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] > 1} {
          dict lappend used $group $name
          break
        }
      }
      if {[dict exists $used $group] && $name in [dict get $used $group]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$name in {tielo tiehi}} {
          continue
        }
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          miss "[$inst getName]/$pin drives [$net getName]"
        }
      } elseif {$name eq "flop" && $pin eq "CLK"} {
        set domain [domain_of $iterm]
        if {$domain eq ""} {
          miss "[$inst getName] is clocked from no clock pad"
        }
        dict set clock_of $group [list [expr {$net eq "NULL" ? "-" : [$net getName]}] $domain]
      } elseif {$name eq "flop" && $pin eq "RESET_B"} {
        if {$net ne $high} {
          miss "[$inst getName]/RESET_B is not tied high by its group"
        }
      } elseif {$net ne $low} {
        miss "[$inst getName]/$pin is not tied low by its group"
      }
    }
  }
}

# REACH
# Every row, sampled every 10 um outside the hard blockages, lies within the reach of a group's centre.
set logic_cells 9
set reach_centres {}
foreach centre $centres {
  set group [lindex $centre 0]
  if {![dict exists $used $group] || [llength [dict get $used $group]] < $logic_cells} {
    lappend reach_centres $centre
  }
}
set total_used 0
dict for {group names} $used {
  incr total_used [llength $names]
}
if {[info exists ::env(SPARE_ECO)]} {
  puts "used spare cells: $total_used in [dict size $used] groups, [llength $reach_centres] groups with a logic cell left"
}
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set samples 0
set worst 0.0
set worst_at ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set x [expr {[$box xMin] / double($dbu) + 5.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 10.0}]} {
    set free 1
    foreach area $blocked {
      lassign $area x1 y1 x2 y2
      if {$x * $dbu >= $x1 && $x * $dbu <= $x2 && $y * $dbu >= $y1 && $y * $dbu <= $y2} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    incr samples
    set nearest 1e9
    foreach centre $reach_centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "(%.1f, %.1f)" $x $y]
    }
  }
}
if {$samples == 0} {
  miss "no row samples"
}
puts [format "reach: %d row samples, the farthest %.1f um from a group at %s (at most %.0f um)" $samples $worst \
  $worst_at $reach]
if {$worst > $reach && ![info exists ::env(SPARE_ECO)]} {
  miss [format "row point %s lies %.1f um from the nearest group" $worst_at $worst]
} elseif {$worst > $reach} {
  puts [format "reach of the groups left: %.1f um at %s, beyond the %.0f um of the part as built" $worst $worst_at $reach]
}

# SCAN CHAINS
# No spare is named in the chain order, and no spare pin shares a net with a scan input or enable.
if {![file readable $::env(CHAIN_ORDER)]} {
  miss "chain order $::env(CHAIN_ORDER) cannot be read"
} else {
  set handle [open $::env(CHAIN_ORDER)]
  set entries 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is integer [lindex $line 0]]} {
      miss "chain order line not understood: $line"
      continue
    }
    incr entries
    if {[string match spare_* [string map {\\ {}} [lindex $line 1]]]} {
      miss "chain [lindex $line 0] holds [lindex $line 1]"
    }
  }
  close $handle
  if {$entries == 0} {
    miss "chain order $::env(CHAIN_ORDER) is empty"
  }
  puts "chain order: $entries flops"
}
dict for {group cells} $groups {
  dict for {name inst} $cells {
    if {[dict exists $used $group] && $name in [dict get $used $group]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] in {SCD SCE}} {
          miss "[$inst getName] shares [$net getName] with [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
  }
}

# LIST
if {[info exists ::env(SPARE_LIST)]} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list [string map {\\ {}} [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set list [open $::env(SPARE_LIST) w]
  puts $list "# Spare cell groups of [file tail $::env(CHECK_DB)], written by flow/scripts/check_spares.tcl (make compact-spares"
  puts $list "# with SPARE_LIST). Place is the centre of the group's cells in um; clock is the domain of its flop."
  puts $list [format "%-6s %9s %9s  %-9s %-34s %-40s %s" group x_um y_um clock flop_clock_net nearest_unit used]
  foreach centre [lsort -integer -index 0 $centres] {
    lassign $centre group x y
    set unit "-"
    set nearest 1e9
    foreach flop $flops {
      set distance [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set unit [join [lrange [split [lindex $flop 0] .] 0 end-1] .]
      }
    }
    lassign [expr {[dict exists $clock_of $group] ? [dict get $clock_of $group] : {- -}}] net domain
    set names [expr {[dict exists $used $group] ? [join [lsort [dict get $used $group]] ,] : "-"}]
    puts $list [format "%-6s %9.1f %9.1f  %-9s %-34s %-40s %s" spare_$group $x $y $domain $net $unit $names]
  }
  close $list
}

if {$failures} {
  puts "FAIL: $failures misses in the spare cells of [file tail $::env(CHECK_DB)]"
  exit 1
}
if {[info exists ::env(SPARE_ECO)]} {
  puts "PASS: [dict size $groups] spare groups in [file tail $::env(CHECK_DB)], $total_used cells used, the others tied and in no chain"
} else {
  puts "PASS: [dict size $groups] spare groups in [file tail $::env(CHECK_DB)], within $reach um of every row and in no chain"
}
