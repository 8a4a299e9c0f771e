source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_scan.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_constraints $::env(SDC_FUNC)
set_corner_rc {slow fast}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

source $::env(FLOW_SCRIPTS)/cell_edit.tcl

proc pad_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "port $port reaches no pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts] / $::dbu}] [expr {$y / [llength $insts] / $::dbu}]]
}

proc flop_through_buffers {iterm} {
  set driver [driver_of [$iterm getNet]]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set driver [driver_of [[$inst findITerm A0] getNet]]
    } else {
      break
    }
  }
  error "[[$iterm getInst] getName] is not driven by a flop"
}

# LANE CLOCK CAPTURE BRANCHES
# The 16 capture flops of each input lane stay on a local branch beside the pads. The pad's rising edge
# reaches the rising-capture flops through a delay cell that matches the pad's slower falling edge, which
# reaches the falling-capture flops through their inverter. The rest of the domain hangs on a tree buffer.
set tree_nets {}
set core [$block getCoreArea]
foreach clock {rx_clk_a rx_clk_b} lane {a b} {
  # The pad's own output drove 1.4 mm of wire to the tree root, the gate feed and the capture branch, and
  # took 0.6 ns at the slow corner. A large buffer at the core edge beside the pad takes that load.
  set pad_net [pad_net $clock p2c]
  set pad_box [[[driver_of $pad_net] getInst] getBBox]
  set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]
  set pad_buffer [add_cell sg13g2_buf_16 clock_${clock}_pad [microns $x] [microns $y]]
  set loads {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  [$pad_buffer findITerm A] connect $pad_net
  set clock_net [drive $pad_buffer ${clock}_pad $loads]
  $clock_net setSigType CLOCK

  set rising {}
  set capture_flops {}
  foreach bit {0 1 2 3 4 5 6 7} {
    foreach iterm [[pad_net rx_${lane}_data\[$bit\] p2c] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend capture_flops $inst
        if {[[$inst findITerm CLK] getNet] eq $clock_net} {
          lappend rising [$inst findITerm CLK]
        }
      }
    }
  }
  set inverter ""
  foreach iterm [$clock_net getITerms] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      set inverter [$iterm getInst]
    }
  }
  if {[llength $capture_flops] != 16 || [llength $rising] != 8 || $inverter eq ""} {
    error "$clock: [llength $capture_flops] capture flops, [llength $rising] rising, inverter '$inverter'"
  }
  # The port budgets count from the domain's mean register arrival, and the routed capture flops sat
  # 1.15 ns ahead of it at the slow corner: a common delay cell leads both capture edges. The flops span
  # the lane's 700 um of pads, so their drivers are the largest buffer and inverter, beside the centre.
  lassign [centroid $capture_flops] x y
  set common [add_cell sg13g2_dlygate4sd3_1 clock_${clock}_capture_common $x $y]
  [$common findITerm A] connect $clock_net
  set capture_net [drive $common ${clock}_capture_common [list [$inverter findITerm A]]]
  set delay [add_cell sg13g2_dlygate4sd3_1 clock_${clock}_capture_delay $x $y]
  [$delay findITerm A] connect $capture_net
  set delayed [drive $delay ${clock}_capture_delay {}]
  set rise_buffer [add_cell sg13g2_buf_16 clock_${clock}_capture_rise $x $y]
  [$rise_buffer findITerm A] connect $delayed
  drive $rise_buffer ${clock}_capture_rise $rising
  $inverter swapMaster [$db findMaster sg13g2_inv_16]
  $inverter setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inverter setPlacementStatus PLACED

  set others {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $common} {
      lappend others $iterm
    }
  }
  set root [add_cell sg13g2_buf_8 clock_${clock}_root $x $y]
  [$root findITerm A] connect $clock_net
  drive $root ${clock}_root $others
  lappend tree_nets ${clock}_root
}

# CLK_CORE TRUNK
# From the north pad, two large buffers carry the clock into the spine, and a third at the core centre
# drives the root gates, the free registers and the two output lane branches.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set core_top [microns [$core yMax]]
set pad_box [[[driver_of [pad_net clk_core p2c]] getInst] getBBox]
set pad_x [microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]

set clock_net [pad_net clk_core p2c]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set trunk_points [list [list $pad_x [expr {$core_top - 20.0}]] \
  [list $centre_x [expr {($core_top + $centre_y) / 2.0}]] [list $centre_x $centre_y]]
set trunk_input $clock_net
set index 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [add_cell sg13g2_buf_16 clock_clk_core_trunk_$index $x $y]
  [$buffer findITerm A] connect $trunk_input
  set trunk_input [drive $buffer clk_core_trunk_$index {}]
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk_input
}
lappend tree_nets [$trunk_input getName]

# OUTPUT LANE BRANCHES
# Each output lane's eight flops and its forwarded-clock inverter share one branch of two leaf buffers
# under a lane buffer, so that the tree's insertion is common to the data and the forwarded clock.
foreach lane {0 1} {
  set flops {}
  foreach bit {0 1 2 3 4 5 6 7} {
    set pad_input ""
    foreach iterm [[pad_net tx${lane}_data\[$bit\] c2p] getITerms] {
      if {[[$iterm getInst] isPad]} {
        set pad_input $iterm
      }
    }
    lappend flops [flop_through_buffers $pad_input]
  }
  set inverter [$block findInst u_fclk${lane}_invert.u_cell]

  # A lane chain's scan-out mux lies between some output flops and their pads, 0.3 ns slower than a
  # buffer at the slow corner. Where the level asks for it, the lane's other pads get a mux of the same
  # kind with both inputs on the flop's net, so that every data pad of the lane sees the same cells.
  if {[info exists ::env(OUTPUT_LANE_MATCH)]} {
    set select ""
    set plain {}
    foreach bit {0 1 2 3 4 5 6 7} {
      set pad_input ""
      foreach iterm [[pad_net tx${lane}_data\[$bit\] c2p] getITerms] {
        if {[[$iterm getInst] isPad]} {
          set pad_input $iterm
        }
      }
      set driver [[driver_of [$pad_input getNet]] getInst]
      set source $driver
      while {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
        set source [[driver_of [[$source findITerm A] getNet]] getInst]
      }
      if {[string match sg13g2_mux2_* [[$source getMaster] getName]]} {
        set select [[$source findITerm S] getNet]
      } else {
        lappend plain [list $bit $pad_input $driver]
      }
    }
    if {$select eq ""} {
      set plain {}
    }
    foreach item $plain {
      lassign $item bit pad_input driver
      lassign [centroid [list $driver]] x y
      set match [add_cell sg13g2_mux2_2 u_output_match_tx${lane}_data$bit $x $y]
      set net [$pad_input getNet]
      [$match findITerm A0] connect $net
      [$match findITerm A1] connect $net
      [$match findITerm S] connect $select
      drive $match output_match_tx${lane}_data$bit [list $pad_input]
    }
    puts "output lane $lane: [llength $plain] matching muxes"
  }

  lassign [centroid [concat $flops [list $inverter]]] x y
  set lane_buffer [add_cell sg13g2_buf_8 clock_tx${lane}_lane $x $y]
  [$lane_buffer findITerm A] connect $trunk_input
  set lane_net [drive $lane_buffer clk_core_tx${lane}_lane {}]

  set low [concat [lrange $flops 0 3] [list $inverter]]
  set high [lrange $flops 4 7]
  foreach group [list $low $high] part {low high} {
    set pins {}
    foreach inst $group {
      lappend pins [$inst findITerm [expr {$inst eq $inverter ? "A" : "CLK"}]]
    }
    lassign [centroid $group] x y
    set leaf [add_cell sg13g2_buf_4 clock_tx${lane}_$part $x $y]
    [$leaf findITerm A] connect $lane_net
    drive $leaf clk_core_tx${lane}_$part $pins
  }

  # Where the level asks for it, a delay cell ahead of the forwarded-clock inverter moves the strobe later,
  # to centre it in the data's valid window.
  if {[info exists ::env(FORWARDED_CLOCK_DELAY)]} {
    lassign [centroid [list $inverter]] x y
    set delay [add_cell $::env(FORWARDED_CLOCK_DELAY) clock_tx${lane}_strobe_delay $x $y]
    set inverter_input [$inverter findITerm A]
    [$delay findITerm A] connect [$inverter_input getNet]
    [drive $delay clk_core_tx${lane}_strobe_delay [list $inverter_input]] setSigType CLOCK
  }
}

# EARLY PORT REGISTERS
# Where the level names them, the registers of these output ports hang on the branch net of the nearest output
# lane, ahead of its leaf buffers, so that they launch about 0.4 ns before the tree's leaves. The sign-off holds
# every port register's clock to 0.5 ns of the port registers' mean arrival, so the trunk itself is too early.
# Each such register stands beside its pad and only feeds the pad, its own next state and its scan neighbour.
if {[info exists ::env(EARLY_PORTS)]} {
  foreach port $::env(EARLY_PORTS) {
    set pad_input ""
    foreach iterm [[pad_net $port c2p] getITerms] {
      if {[[$iterm getInst] isPad]} {
        set pad_input $iterm
      }
    }
    set flop [flop_through_buffers $pad_input]
    lassign [centroid [list $flop]] flop_x flop_y
    set nearest ""
    foreach lane {0 1} {
      lassign [centroid [list [$block findInst clock_tx${lane}_lane]]] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $lane
        set nearest_distance $distance
      }
    }
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet clk_core_tx${nearest}_lane]

    # The pad's input and the scan neighbour loaded the flop's output with 0.1 pF, which slowed both the flop
    # and, through its slew, the pad. A buffer beside the flop drives the pad. It takes the flop's own output:
    # where the register also feeds distant logic, placement repair put a buffer for that wire between the
    # register and the pad, and the pad then waited for the wire's 1.3 ns slew.
    set pad_buffer [add_cell sg13g2_buf_8 u_pad_drive_$port $flop_x $flop_y]
    [$pad_buffer findITerm A] connect [[$flop findITerm Q] getNet]
    drive $pad_buffer pad_drive_$port [list $pad_input]
    puts [format "early port register %s on clk_core_tx%d_lane, %.0f um from its buffer" [$flop getName] $nearest \
      $nearest_distance]
  }
}

# GATED BRANCHES
# The tree builder gives a large gated branch a binary tree, ten buffers deep under the packing gate, which
# put its registers 1.5 ns behind the free ones. Branches of more than 64 registers are built here instead,
# with a fanout of 8 at every level, from a buffer beside the gate. Smaller branches get the builder's tree.
proc split_sinks {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lsort -real -index 1 $items]
  set ys [lsort -real -index 2 $items]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set left [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $left / $count)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $left}]]]
}

proc centroid_of {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1] / [llength $items]}]
    set y [expr {$y + [lindex $item 2] / [llength $items]}]
  }
  return [list $x $y]
}

proc spread {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# A leaf group split by count alone can straddle an SRAM: one such leaf drove registers 440 um apart and
# reached 151 ps of slew at the typical corner. Where a buffer drives leaves and has fanout to spare, its
# widest leaf group (over 300 um) is halved into two leaves, which keeps every register at the same depth.
proc build_tree {net items name {split_wide 1}} {
  if {[llength $items] <= 8} {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return
  }
  set capacity 8
  while {$capacity * 8 < [llength $items]} {
    set capacity [expr {$capacity * 8}]
  }
  set groups [split_sinks $items [expr {int(ceil(double([llength $items]) / $capacity))}]]
  while {$split_wide && $capacity == 8 && [llength $groups] < 8} {
    set widest -1
    set widest_spread 300.0
    for {set at 0} {$at < [llength $groups]} {incr at} {
      set group [lindex $groups $at]
      if {[llength $group] > 1 && [spread $group] > $widest_spread} {
        set widest $at
        set widest_spread [spread $group]
      }
    }
    if {$widest < 0} {
      break
    }
    set groups [lreplace $groups $widest $widest {*}[split_sinks [lindex $groups $widest] 2]]
  }
  set index 0
  foreach group $groups {
    lassign [centroid_of $group] x y
    set buffer [add_cell sg13g2_buf_16 clock_${name}_$index $x $y]
    [$buffer findITerm A] connect $net
    set branch [drive $buffer ${name}_$index {}]
    $branch setSigType CLOCK
    build_tree $branch $group ${name}_$index $split_wide
    incr index
  }
}

set gate_index 0
set macro_index 0
set large_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend items [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength $items] <= 64} {
    lappend tree_nets [$gated_net getName]
    continue
  }
  foreach item $items {
    [lindex $item 0] disconnect
  }

  # A macro's clock pin gets a leaf buffer of its own: on a shared leaf its slew reached 190 ps. The leaf
  # stands outside the macro edge that holds the pin. Placed at the macro's centre, it was legalized beyond
  # the far edge, and the wire around the macro reached 0.63 ns of slew at the slow corner.
  set leaves {}
  foreach item $items {
    lassign $item iterm x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [microns $pin_x]
      if {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])} {
        set y [expr {[microns [$macro_box yMin]] - 8.0}]
      } else {
        set y [expr {[microns [$macro_box yMax]] + 8.0}]
      }
      set leaf [add_cell sg13g2_buf_8 clock_macro_$macro_index $x $y]
      set leaf_net [drive $leaf clk_macro_$macro_index {}]
      $leaf_net setSigType CLOCK
      $iterm connect $leaf_net
      set item [list [$leaf findITerm A] $x $y]
      incr macro_index
    }
    lappend leaves $item
  }
  set items $leaves
  set box [$inst getBBox]
  set root [add_cell sg13g2_buf_16 clock_gate_${gate_index}_root [microns [$box xMax]] [microns [$box yMin]]]
  [$root findITerm A] connect $gated_net
  set root_net [drive $root clk_gate_${gate_index}_root {}]
  $root_net setSigType CLOCK
  build_tree $root_net $items clk_gate_${gate_index}
  lappend large_gates $inst
  incr gate_index
}

# GATE FEEDS
# Left on the tree builder's nets, the large gates got their clock four buffers below the trunk end. They
# get a tree of their own instead, from a buffer that shares the input of the net's driver, halfway
# between that driver and the gates.
set feeds [dict create]
foreach inst $large_gates {
  dict lappend feeds [[[$inst findITerm CLK] getNet] getName] $inst
}
dict for {net_name gates} $feeds {
  set driver [[driver_of [$block findNet $net_name]] getInst]
  lassign [centroid [list $driver]] driver_x driver_y
  lassign [centroid $gates] gates_x gates_y
  set feed [add_cell sg13g2_buf_16 clock_${net_name}_feed [expr {($driver_x + $gates_x) / 2.0}] \
    [expr {($driver_y + $gates_y) / 2.0}]]
  [$feed findITerm A] connect [[$driver findITerm A] getNet]
  set feed_net [drive $feed ${net_name}_feed {}]
  $feed_net setSigType CLOCK
  set items {}
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    set box [$inst getBBox]
    lappend items [list $clock_pin [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  build_tree $feed_net $items ${net_name}_feed 0
}
global_connect
detailed_placement

# CLOCK TREES
# The kit's fanout limit of 8 binds the trees too: leaf clusters of 8 at most. Buffers every 100 um made
# chains of 14 buffers across the die, so they stand 200 um apart. These trees run in idle, where the
# builder's buf_16 took 3.6 of the 7.7 mW of standard-cell power (21% of the workload's, over the 20%
# limit), so they are built from buf_4 and buf_8.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $results/4_0_tree.odb
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
write_db $results/4_1_cts.odb

# TIMING REPAIR
# The SDC is read again with the tree in place. Functional mode keeps scan_en low: the scan ports are lane
# and output pads of other clocks, so a free enable would time the chains' ends as crossings. Shift paths
# are repaired in a session of their own.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# With both corners loaded, the forwarded clocks' latency mixes them and the output lanes read 3.5 ns off
# either way. The lanes are balanced on the tree and judged one corner at a time, so repair leaves them out.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -verbose
# Legalization and the re-route at global routing took back 0.05 ns of hold margin at the fast corner.
repair_timing -hold -hold_margin 0.1 -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/cts_check_placement.rpt
global_connect

write_db $results/4_2_func.odb
