read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc miss {message} {
  if {$::failures < 40} {
    puts "MISS $message"
  }
  incr ::failures
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# CELLS
set prefix $::env(ID_BLOCK)
set opposite {sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
set id_cells {}
set cell_count 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string first $prefix. $name] != 0} {
    continue
  }
  incr cell_count
  if {[regexp {^bit_(\d+)_(drive|spare)$} [string range $name [string length $prefix.] end] -> bit role]
      && $bit < 16} {
    dict set id_cells $bit $role $inst
  } else {
    miss "$name is in the ID block but is no bit's drive or spare cell"
  }
}

set id_value 0
set complete {}
for {set bit 0} {$bit < 16} {incr bit} {
  set found 1
  foreach role {drive spare} {
    if {![dict exists $id_cells $bit $role]} {
      miss "bit $bit has no $role cell"
      set found 0
    }
  }
  if {!$found} {
    continue
  }
  set drive [[[dict get $id_cells $bit drive] getMaster] getName]
  set spare [[[dict get $id_cells $bit spare] getMaster] getName]
  if {![dict exists $opposite $drive]} {
    miss "bit $bit drive cell is a $drive"
    continue
  }
  if {$spare ne [dict get $opposite $drive]} {
    miss "bit $bit spare is a $spare beside a $drive"
  }
  if {$drive eq "sg13g2_tiehi"} {
    set id_value [expr {$id_value | (1 << $bit)}]
  }
  lappend complete $bit
}
puts [format "ID block %s: %d cells, %d bits with both cells, ID 0x%04X from the drive cells" $prefix $cell_count \
  [llength $complete] $id_value]
if {[info exists ::env(ID_VALUE)] && $id_value != $::env(ID_VALUE)} {
  miss [format "ID 0x%04X, the level's is 0x%04X" $id_value $::env(ID_VALUE)]
}

# PLACE
# Two abutting rows from ID_BLOCK_PLACE, bits 15 to 8 in the upper one and 7 to 0 in the lower, each drive
# cell with its spare on its east side, as flow/scripts/id_block.tcl places them
lassign $::env(ID_BLOCK_PLACE) place_x place_y
set block_x [expr {round($place_x * $dbu)}]
set block_y [expr {round($place_y * $dbu)}]

proc row_through {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

set lower_row [row_through $block_x $block_y]
set upper_row ""
if {$lower_row eq ""} {
  miss "no row starts at y = $place_y um under x = $place_x um"
} else {
  set upper_row [row_through $block_x [[$lower_row getBBox] yMax]]
  if {$upper_row eq ""} {
    miss "no row abuts [$lower_row getName] from above at x = $place_x um"
  }
}

set in_place 0
set block_east $block_x
if {$upper_row ne ""} {
  foreach {row bits} [list $upper_row {15 14 13 12 11 10 9 8} $lower_row {7 6 5 4 3 2 1 0}] {
    set row_y [[$row getBBox] yMin]
    set x $block_x
    foreach bit $bits {
      foreach role {drive spare} {
        if {![dict exists $id_cells $bit $role]} {
          continue
        }
        set inst [dict get $id_cells $bit $role]
        set placed 1
        lassign [$inst getLocation] inst_x inst_y
        if {$inst_x != $x || $inst_y != $row_y} {
          miss "bit $bit $role at ([um $inst_x], [um $inst_y]) um, its place is ([um $x], [um $row_y]) um"
          set placed 0
        }
        if {[$inst getOrient] ne [$row getOrient]} {
          miss "bit $bit $role is [$inst getOrient] in [$row getName], which is [$row getOrient]"
          set placed 0
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          miss "bit $bit $role is [$inst getPlacementStatus], not fixed"
          set placed 0
        }
        if {![$inst isDoNotTouch]} {
          miss "bit $bit $role is not dont_touch"
          set placed 0
        }
        incr in_place $placed
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    }
    set block_east [expr {max($block_east, $x)}]
  }

  # No other cell inside the block's outline
  set block_south [[$lower_row getBBox] yMin]
  set block_north [[$upper_row getBBox] yMax]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[string first $prefix. [plain [$inst getName]]] == 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $block_east && [$box xMax] > $block_x && [$box yMin] < $block_north
        && [$box yMax] > $block_south} {
      incr intruders
      miss "[plain [$inst getName]] ([[$inst getMaster] getName]) lies inside the ID block"
    }
  }
  puts "rows [$upper_row getName] ([$upper_row getOrient]) over [$lower_row getName] ([$lower_row getOrient]),\
    x [um $block_x] to [um $block_east] um, y [um $block_south] to [um $block_north] um:\
    $in_place of 32 cells in place, fixed and dont_touch, $intruders other cells inside"
}

# NETS
# Each drive cell's net is followed through the logic to the registers it reaches. Its bit of the status
# window is bit (index mod 16) of the status_value registers beside the ID block in the command decoder.
set status_prefix [join [lrange [split $prefix .] 0 end-1] .].status_value
set sequential {^sg13g2_(s?df|dl|sighold|s?lgcp)}

proc driven_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

puts [format "%-4s %-13s %-13s %6s %6s %10s %14s %14s" bit drive spare loads cone registers status_own_bit \
  status_other]
set reached_bits 0
set open_spares 0
foreach bit $complete {
  set drive [dict get $id_cells $bit drive]
  set spare [dict get $id_cells $bit spare]

  # Spare output
  set spare_nets [driven_nets $spare]
  set spare_pins 0
  foreach net $spare_nets {
    incr spare_pins [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$spare_pins > 0} {
    miss "bit $bit spare drives [plain [[lindex $spare_nets 0] getName]] with $spare_pins other pins"
  } else {
    incr open_spares
  }

  # Drive net
  set nets [driven_nets $drive]
  if {[llength $nets] != 1} {
    miss "bit $bit drive cell drives no net"
    continue
  }
  set net [lindex $nets 0]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $drive} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      miss "bit $bit net [plain [$net getName]] is also driven by [plain [[$iterm getInst] getName]]"
    } else {
      incr loads
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    miss "bit $bit net [plain [$net getName]] reaches a port"
  }

  set cone 0
  set registers {}
  set seen [dict create $drive 1]
  set frontier [list $net]
  while {[llength $frontier] > 0 && $cone < 20000} {
    set next {}
    foreach front $frontier {
      foreach iterm [$front getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in {SCD SCE}} {
          miss "bit $bit reaches scan pin [plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
        dict set seen $inst 1
        set master [$inst getMaster]
        if {[regexp $sequential [$master getName]] || [$master getType] eq "BLOCK" || [$inst isPad]} {
          lappend registers [plain [$inst getName]]
          continue
        }
        incr cone
        lappend next {*}[driven_nets $inst]
      }
    }
    set frontier $next
  }
  if {$cone >= 20000} {
    miss "bit $bit fans out to more than 20000 cells"
  }
  set own 0
  set other 0
  foreach register $registers {
    if {[regexp "^[string map {. \\.} $status_prefix]\\\[(\\d+)\\\]" $register -> index]} {
      if {$index % 16 == $bit} {
        incr own
      } else {
        incr other
      }
    }
  }
  # The window moves whole 16-bit registers, so a bit reaches only its own bit of each status word
  if {$own == 0} {
    miss "bit $bit reaches no $status_prefix register of its bit"
  } elseif {$other > 0} {
    miss "bit $bit reaches $other $status_prefix registers of other bits"
  } else {
    incr reached_bits
  }
  puts [format "%-4d %-13s %-13s %6d %6d %10d %14d %14d" $bit [[$drive getMaster] getName] \
    [[$spare getMaster] getName] $loads $cone [llength $registers] $own $other]
}
puts "nets: $reached_bits of 16 drive cells reach their bit of $status_prefix alone,\
  $open_spares of 16 spare outputs unconnected"

# SCAN CHAINS
if {![file readable $::env(CHAIN_ORDER)]} {
  miss "chain order $::env(CHAIN_ORDER) cannot be read"
} else {
  set handle [open $::env(CHAIN_ORDER)]
  set entries 0
  set in_block 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is integer [lindex $line 0]]} {
      miss "chain order line not understood: $line"
      continue
    }
    incr entries
    if {[string first $prefix. [plain [lindex $line 1]]] == 0} {
      incr in_block
      miss "chain [lindex $line 0] holds [plain [lindex $line 1]]"
    }
  }
  close $handle
  if {$entries == 0} {
    miss "chain order $::env(CHAIN_ORDER) is empty"
  }
  puts "chain order [file tail $::env(CHAIN_ORDER)]: $entries flops, $in_block of them in the ID block"
}

if {$failures} {
  puts "FAIL: $failures misses in the ID block of [file tail $::env(CHECK_DB)]"
  exit 1
}
puts [format "PASS: ID 0x%04X in 32 fixed tie cells at %s um in [file tail $::env(CHECK_DB)], every bit reaching\
  the status window and no cell on a scan chain" $id_value [join $::env(ID_BLOCK_PLACE) ", "]]
