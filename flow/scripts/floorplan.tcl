source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_physical
read_libraries slow
read_verilog $results/1_synth.v
link_design dcc_chip
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
# The buffers are ABC's; placement repairs the nets afresh.
remove_buffers
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# CORE AND DIE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# The outline was frozen at RTL freeze (specification, Floorplan): the core held 53% of the standard cells
# and macros of that netlist, as a whole number of sites (0.48 um) and rows (3.78 um). The offset covers the
# seal ring, bond pad and pad cell (70 + 70 + 180 um) and at least 30 um for the core ring. A level with
# another outline gives its own sides and bands in its settings.
proc level_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set core_side [level_setting FLOORPLAN_CORE_SIDE 2237.76]
set die_side [level_setting FLOORPLAN_DIE_SIDE 2963.52]
set core_offset [expr {($die_side - $core_side) / 2}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]]

set report [open $reports/floorplan.txt w]
puts $report [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $report [format "core %.2f um square, die %.2f um square, utilization %.1f%%" $core_side $die_side \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
close $report

# TRACKS
# The cells' pins lie on a 0.48 by 0.42 um grid on every lower layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
# Pads in the order of the specification's pad list: north and south from west to east, east and west
# from south to north. Supply pads carry no net, so they are found by edge, kind and count.
set pad_order(west) {VSS VDD IOVSS IOVDD
  rx_a_data[0] rx_a_data[1] rx_a_data[2] rx_a_data[3] rx_clk_a rx_a_data[4] rx_a_data[5] rx_a_data[6] rx_a_data[7]
  IOVDD IOVSS VDD VSS}
set pad_order(south) {VSS VDD IOVSS IOVDD
  rx_b_data[0] rx_b_data[1] rx_b_data[2] rx_b_data[3] rx_clk_b rx_b_data[4] rx_b_data[5] rx_b_data[6] rx_b_data[7]
  IOVDD IOVSS VDD VSS}
set pad_order(east) {VSS VDD IOVSS IOVDD
  tx0_data[0] tx0_data[1] tx0_data[2] tx0_data[3] tx_fclk0 tx0_data[4] tx0_data[5] tx0_data[6] tx0_data[7]
  IOVDD IOVSS VDD VSS}
set pad_order(north) {VSS VDD IOVSS IOVDD
  rst_n cmd_in scan_en cmd_phase clk_core
  tx1_data[0] tx1_data[1] tx1_data[2] tx1_data[3] tx_fclk1 tx1_data[4] tx1_data[5] tx1_data[6] tx1_data[7]
  IOVDD IOVSS VDD VSS}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

proc pad_of_port {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad"
}

set all_pads {}
foreach edge {west south east north} {
  set names {}
  set used {}
  foreach item $pad_order($edge) {
    if {[dict exists $supply_masters $item]} {
      set count [expr {[dict exists $used $item] ? [dict get $used $item] : 0}]
      dict set used $item [expr {$count + 1}]
      set matches {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [dict get $supply_masters $item]
            && [string match "*_${edge}_[string tolower $item]$count.*" [$inst getName]]} {
          lappend matches [$inst getName]
        }
      }
      if {[llength $matches] != 1} {
        error "$edge edge: [llength $matches] supply pads for $item number $count"
      }
      lappend names [lindex $matches 0]
    } else {
      lappend names [pad_of_port $block $item]
    }
  }
  set pads_of_edge($edge) $names
  lappend all_pads {*}$names
}

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140
place_pads -row IO_WEST $pads_of_edge(west)
place_pads -row IO_SOUTH $pads_of_edge(south)
place_pads -row IO_EAST $pads_of_edge(east)
place_pads -row IO_NORTH $pads_of_edge(north)
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $all_pads
place_io_terminals */pad

# PORT PINS
# Each signal port now has two pins, the bond pad and a 3 um strip where it meets the pad cell, and the
# detailed router takes one pin a port (DRT-0302). The bond pad stays.
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND} || [llength [$port getBPins]] < 2} {
    continue
  }
  set largest ""
  set largest_area -1
  foreach pin [$port getBPins] {
    set area 0
    foreach box [$pin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if {$area > $largest_area} {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin [$port getBPins] {
    if {$pin ne $largest} {
      odb::dbBPin_destroy $pin
    }
  }
}
remove_io_rows

# SRAMS
# Two columns of four between a west strip (lane A receivers) and an east strip (record buffer and
# output flops), with the packing network's spine between them. Each pair faces a shared channel with
# its pins (all on one long edge): R0 above with pins down, MX below with pins up. Lane A's four macros
# sit round channel A, lane B's round channel B, and the backs of the middle rows face each other.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {g_fifo\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      error "macro [$inst getName] has no FIFO index"
    }
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 8} {
  error "found [dict size $srams] SRAMs, expected 8"
}

set halo 20.0
set west_strip [level_setting FLOORPLAN_WEST_STRIP 200.0]
set spine [level_setting FLOORPLAN_SPINE 320.0]
set top_strip [level_setting FLOORPLAN_NORTH_STRIP 160.0]
set channel [level_setting FLOORPLAN_CHANNEL 170.0]
set back_gap [level_setting FLOORPLAN_BACK_GAP 50.0]

set sram_master [[dict get $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set core_top [expr {$core_offset + $core_side}]
set column_x(0) [expr {$core_offset + floor($west_strip / 0.48) * 0.48}]
set column_x(1) [expr {$column_x(0) + ceil(($sram_width + $spine) / 0.48) * 0.48}]
set row_top(0) [expr {$core_top - $top_strip}]
set row_top(1) [expr {$row_top(0) - $sram_height - $channel}]
set row_top(2) [expr {$row_top(1) - $sram_height - $back_gap}]
set row_top(3) [expr {$row_top(2) - $sram_height - $channel}]
foreach row {0 1 2 3} {
  set row_y($row) [expr {$core_offset + floor(($row_top($row) - $sram_height - $core_offset) / 3.78) * 3.78}]
}

dict for {index inst} $srams {
  set row [expr {$index / 2}]
  set column [expr {$index % 2}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Every SRAM lies inside the core with its halo, and no two halos overlap.
set core [$block getCoreArea]
set halo_dbu [expr {round($halo * $dbu)}]
set boxes {}
dict for {index inst} $srams {
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  lassign $outline x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    error "the SRAM of FIFO $index and its halo leave the core"
  }
  foreach {other other_outline} $boxes {
    lassign $other_outline u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      error "the halos of the SRAMs of FIFOs $index and $other overlap"
    }
  }
  lappend boxes $index $outline
}

# KEEP-OUTS
# No rows within the halo round each macro. Hard blockages cover each channel's mouths, where the wires
# of a column's channel gather, until global routing shows room there.
cut_rows -halo_width_x $halo -halo_width_y $halo
set mouth 40.0
foreach channel_rows {{0 1} {2 3}} {
  lassign $channel_rows upper lower
  set channel_bottom [expr {$row_y($lower) + $sram_height + $halo}]
  set channel_top [expr {$row_y($upper) - $halo}]
  foreach column {0 1} {
    set left $column_x($column)
    set right [expr {$left + $sram_width}]
    create_blockage -region [list [expr {$left - $halo}] $channel_bottom [expr {$left + $mouth}] $channel_top]
    create_blockage -region [list [expr {$right - $mouth}] $channel_bottom [expr {$right + $halo}] $channel_top]
  }
}

write_db $results/2_floorplan.odb
