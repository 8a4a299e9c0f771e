source $::env(FLOW_SCRIPTS)/libraries.tcl
set released $::env(RELEASED_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $released/6_final.odb

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_corner_rc {slow fast}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $released/6_final_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc worst {check} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $check]]
}
# The output lanes are balanced on the tree and judged one corner at a time, as in the flow's own stages.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
puts [format "released: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

# START CELLS
# Every cell of the released layout keeps its place. Fill is placed again around the new cells.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_count [dict size $start_status]

global_route -allow_congestion
global_route -start_incremental

# PATCH
source $::env(PATCH_TCL)
set touched {}
set eco_nets {}
set tie_count 0

# The layout escapes the brackets of bus bits in instance names
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc patch_net {spec} {
  global block db eco_nets tie_count new_insts
  lassign $spec kind name pin
  switch $kind {
    net {
      if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $eco_nets $name]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "patch leaf $name not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "patch leaf $name/$pin drives no net in the layout"
      }
      return $net
    }
    constant {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {$name ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_$tie_count"]
      lappend ::new_insts $tie
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm $output] connect $net
      incr tie_count
      return $net
    }
  }
  error "patch: unknown connection $spec"
}

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# The patch's loads on a released net sit behind a buffer beside the net's driver, so that the released
# paths through that net see one more input pin and keep their wiring. On the first trial, without these
# buffers, a released path from lane_reset_bit to read_enable lost 0.78 ns to the new loads and their detour.
set isolated {}
set isolation_insts {}
proc isolated_net {net} {
  global block db isolated isolation_insts
  set name [$net getName]
  if {![dict exists $isolated $name]} {
    set index [dict size $isolated]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "eco_isolate_$index"]
    set output [odb::dbNet_create $block "eco_isolate_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $buffer setLocation {*}[centre [$iterm getInst]]
      }
    }
    $buffer setPlacementStatus PLACED
    lappend isolation_insts $buffer
    touch $net
    dict set isolated $name $output
  }
  return [dict get $isolated $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cone cells, each input on a new net or on the released driver of its leaf
set new_insts {}
foreach cell $patch_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_insts $inst
  foreach connection $connections {
    set pin [lindex $connection 0]
    set spec [lrange $connection 1 end]
    set net [patch_net $spec]
    if {[lindex $spec 0] eq "pin"} {
      set net [isolated_net $net]
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "patch: [dict size $isolated] released nets buffered for the new loads"

# Changed registers take the new next-state net; their old one is swept below
set old_nets {}
foreach register $patch_changed_registers {
  lassign $register name spec
  set data [[find_inst $name] findITerm D]
  lappend old_nets [$data getNet]
  $data disconnect
  $data connect [patch_net $spec]
}

# New registers are scan flops, clocked, reset and enabled as their neighbour, and joined to its chain
# behind it. The neighbour is the register of the same unit that the patch names.
set chain_order {}
set input [open $released/reports/scan_chain_order.txt r]
foreach line [split [read -nonewline $input] \n] {
  lappend chain_order [lindex $line 0] [string map {\\ ""} [lindex $line 1]]
}
close $input
set chain_inserts {}
foreach register $patch_new_registers {
  lassign $register name master spec q_net neighbour_name
  set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq sg13g2_dfrbp sg13g2_sdfrbp} $master]
  set neighbour [find_inst $neighbour_name]
  if {$neighbour eq "NULL"} {
    error "new register $name: neighbour $neighbour_name not in the layout"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  [$inst findITerm D] connect [patch_net $spec]
  foreach pin {CLK RESET_B SCE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    if {$pin ne "CLK"} {
      touch $net
    }
  }

  # Chain: neighbour, new register, then the neighbour's successor
  set at [lsearch -exact $chain_order $neighbour_name]
  set successor [find_inst [lindex $chain_order $at+2]]
  if {$at < 0 || [lindex $chain_order $at-1] ne [lindex $chain_order $at+1]} {
    error "new register $name: $neighbour_name is not inside a chain"
  }
  set successor_scan [$successor findITerm SCD]
  set scan_net [$successor_scan getNet]
  [$inst findITerm SCD] connect $scan_net
  set output [patch_net [list net $q_net]]
  [$inst findITerm Q] connect $output
  $successor_scan disconnect
  $successor_scan connect $output
  touch $scan_net
  lappend chain_inserts [list $neighbour_name $name]
}

# DEAD GATES
# Logic that fed only the old next-state nets has no load left. It goes, one level at a time.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set swept {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [loads $net] > 0} {
    touch $net
    continue
  }
  set driver_inst {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  if {$driver_inst eq ""} {
    continue
  }
  set master [[$driver_inst getMaster] getName]
  if {![string match sg13g2_* $master] || [string match *df* $master] || [string match *gcp* $master] \
      || [string match sg13g2_IOPad* $master]} {
    touch $net
    continue
  }
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  lappend swept "[$driver_inst getName] $master"
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver_inst
  odb::dbNet_destroy $net
}
set output [open $reports/eco_swept.txt w]
puts $output [join $swept \n]
close $output
puts "patch: [llength $patch_cells] cone cells, $tie_count tie cells, [llength $patch_new_registers] new registers,\
  [llength $patch_changed_registers] changed registers, [llength $swept] dead cells swept"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the released pins that it connects to, then at the mean of its
# neighbours, new ones included; the legalizer moves only new cells.
set placed {}
foreach inst $isolation_insts {
  dict set placed [$inst getName] 1
}
foreach round {0 1 2 3 4} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $start_status [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [centre $other_inst] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

proc hold_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }
}
hold_start_cells
detailed_placement
release_start_cells

# CLOCK LEAVES OF THE NEW REGISTERS
# A new register takes the nearest leaf of its neighbour's tree that drives fewer than eight pins, the
# Liberty fanout limit. The leaves of one tree are balanced, so any of them keeps the skew.
proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
foreach register $patch_new_registers {
  set inst [find_inst [lindex $register 0]]
  set clock_pin [$inst findITerm CLK]
  set root [$clock_pin getNet]
  while {[set driver [net_driver $root]] ne "" && [is_buffer [$driver getInst]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set best ""
  set best_distance 0
  set full_leaves {}
  lassign [centre $inst] x y
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks == 0 || $net eq [$clock_pin getNet] && $loads > 8 || $net ne [$clock_pin getNet] && $loads >= 8} {
      lappend full_leaves $net
      continue
    }
    lassign [centre [[net_driver $net] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Every leaf full: a copy of the nearest leaf buffer whose input net has room drives the register alone
  if {$best eq ""} {
    set source ""
    foreach net $full_leaves {
      set leaf_buffer [[net_driver $net] getInst]
      if {![is_buffer $leaf_buffer]} {
        continue
      }
      set parent [[$leaf_buffer findITerm A] getNet]
      set parent_loads 0
      foreach iterm [$parent getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          incr parent_loads
        }
      }
      if {$parent_loads >= 8} {
        continue
      }
      lassign [centre $leaf_buffer] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$source eq "" || $distance < $best_distance} {
        set source $leaf_buffer
        set best_distance $distance
      }
    }
    if {$source eq ""} {
      error "new register [$inst getName]: no clock leaf with room and no leaf buffer to copy"
    }
    set clone [odb::dbInst_create $block [$source getMaster] "eco_clock_leaf_[llength $new_insts]"]
    set best [odb::dbNet_create $block "eco_clock_leaf_net_[llength $new_insts]"]
    [$clone findITerm A] connect [[$source findITerm A] getNet]
    [$clone findITerm X] connect $best
    $best setSigType CLOCK
    $clone setLocation {*}[centre $inst]
    $clone setPlacementStatus PLACED
    lappend new_insts $clone
    touch [[$source findITerm A] getNet]
    puts "new register [$inst getName]: every leaf full, leaf buffer [$source getName] copied"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  touch $best
  puts "new register [$inst getName] on clock leaf [$best getName], [expr {$best_distance / $dbu}] um away"
}
if {[llength $new_insts] > 0} {
  hold_start_cells
  detailed_placement
  release_start_cells
}

# TIMING OF THE NEW LOGIC
# Repair may size cells and buffer nets; released cells keep their places. Nets that the patch touched are
# estimated from placement until the router reconnects them. Held as dont_touch, the released cells stop
# repair_design (RSZ-3006) on a net that the patch loads.
est::set_parasitics_src placement
puts [format "patched, placed: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $reports/eco_setup_new_logic.rpt
set before_repair [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05
set repair_added [expr {[llength [$block getInsts]] - $before_repair}]
hold_start_cells
detailed_placement
release_start_cells
puts [format "patched, repaired: setup %.3f ns, hold %.3f ns, %d repair cells" [worst max] [worst min] $repair_added]

# ROUTING
# Nets whose pins changed lose their wires and are routed again; the rest keep theirs.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $reports/eco_antennas_0.rpt]
set round 0
while {$antennas > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/eco_antenna_drc_$round.rpt -verbose 1
  incr round
  set antennas [check_antennas -report_file $reports/eco_antennas_$round.rpt]
  puts "antenna round $round: $antennas nets left"
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/eco_check_placement.rpt

# SCAN CHAINS
# The chain order and table of the released layout, with each new register after its neighbour
set output [open $reports/scan_chain_order.txt w]
set lengths {}
foreach {chain name} $chain_order {
  puts $output "$chain [string map {\[ \\\[ \] \\\]} $name]"
  dict incr lengths $chain
  foreach insert $chain_inserts {
    if {[lindex $insert 0] eq $name} {
      puts $output "$chain [string map {\[ \\\[ \] \\\]} [lindex $insert 1]]"
      dict incr lengths $chain
    }
  }
}
close $output
set input [open $released/reports/scan_chains.txt r]
set lines [split [read -nonewline $input] \n]
close $input
set output [open $reports/scan_chains.txt w]
set flops 0
foreach line $lines {
  if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)$} $line -> chain domain scan_in scan_out length wire]} {
    set length [dict get $lengths $chain]
    incr flops $length
    puts $output [format "%-6d %-9s %-13s %-13s %7d %10s" $chain $domain $scan_in $scan_out $length $wire]
  } elseif {[regexp {^flops} $line]} {
    puts $output "flops $flops, stitched $flops"
  } else {
    puts $output $line
  }
}
close $output

# FIGURES
set added 0
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    incr kept
  } elseif {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr added
  }
}
set removed [expr {$start_count - $kept}]
puts "eco: $added cells added (fill aside), $removed removed, [dict size $touched] released nets rerouted,\
  [dict size $eco_nets] new nets"
puts [format "eco, routed on estimates: setup %.3f ns, hold %.3f ns" [worst max] [worst min]]

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_* sg13g2_Filler* sg13g2_Corner*} $results/6_final.v
