source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_place.odb
read_libraries slow
read_constraints $::env(SDC_FUNC)
set_corner_rc slow
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CLOCK DOMAINS
# A flop's domain is the clock pad at the root of its clock pin, through clock gates and inverters. An
# odd number of inverters marks a falling-edge flop.
set clock_pads {}
foreach clock {clk_core rx_clk_a rx_clk_b} {
  dict set clock_pads [[[driver_of [pad_net $block $clock p2c]] getInst] getName] $clock
}

proc clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::clock_pads [$inst getName]]} {
      return [list [dict get $::clock_pads [$inst getName]] [expr {$inverted % 2}]]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
      incr inverted
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set falling_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "[$inst getName] has no clock root"
  }
  lassign $root domain falling
  dict lappend flops $domain $inst
  if {$falling} {
    dict lappend falling_flops $domain $inst
  }
}

# SYNCHRONIZER FIRST STAGES
# A first stage is a register of a dcc_sync stage array whose data input is not driven, through buffers,
# by another stage of the same synchronizer; every reset synchronizer register counts as one too. None of
# them may end a chain.
set first_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match {*u_reset_sync*.chain*} $name]} {
    dict set first_stages $name 1
    continue
  }
  set position [string last ".stage\[" $name]
  if {$position < 0} {
    continue
  }
  set prefix [string range $name 0 $position]
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set driver_name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
  if {[string first $prefix $driver_name] != 0 || [string first ".stage\[" $driver_name] < 0} {
    dict set first_stages $name 1
  }
}

# SCAN PORTS
# Each lane domain takes three chains from its own input pads to output pads behind a scan-out mux; the
# core domain takes the other ten, each ending on an output flop that drives its pad.
set chain_plan {
  rx_clk_a {rx_a_data[0] tx1_data[5]} {rx_a_data[1] tx1_data[6]} {rx_a_data[2] tx1_data[7]}
  rx_clk_b {rx_b_data[0] tx0_data[0]} {rx_b_data[1] tx0_data[1]} {rx_b_data[2] tx0_data[2]}
  clk_core {rx_a_data[3] tx0_data[3]} {rx_a_data[4] tx0_data[4]} {rx_a_data[5] tx0_data[5]}
           {rx_a_data[6] tx0_data[6]} {rx_a_data[7] tx0_data[7]} {rx_b_data[3] tx1_data[0]}
           {rx_b_data[4] tx1_data[1]} {rx_b_data[5] tx1_data[2]} {rx_b_data[6] tx1_data[3]}
           {rx_b_data[7] tx1_data[4]}
}
set plan {}
set domain ""
foreach item $chain_plan {
  if {[llength $item] == 1} {
    set domain $item
  } else {
    dict lappend plan $domain $item
  }
}

set scan_enable [pad_net $block scan_en p2c]
set output_flops {}
set output_loads {}
foreach {domain pairs} $plan {
  foreach pair $pairs {
    lassign $pair scan_in scan_out
    # Placement may have buffered the flop's output; the load on the flop's own net leads to the pad.
    set load ""
    foreach iterm [[pad_net $block $scan_out c2p] getITerms] {
      if {[[$iterm getInst] isPad]} {
        set load $iterm
      }
    }
    set driver [driver_of [$load getNet]]
    while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set load [[$driver getInst] findITerm A]
      set driver [driver_of [$load getNet]]
    }
    if {$driver eq "" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
      error "$scan_out is not driven by a flop"
    }
    dict set output_flops $scan_out [$driver getInst]
    dict set output_loads $scan_out $load
  }
}

# The output flops whose pads carry a lane chain stay in a clk_core chain just ahead of the neighbouring
# output flop that ends it, so that their outputs see only a short scan wire.
set tails {tx0_data[3] {tx0_data[0] tx0_data[1] tx0_data[2]} tx1_data[4] {tx1_data[7] tx1_data[6] tx1_data[5]}}

proc tail_flops {scan_out} {
  set flops {}
  if {[dict exists $::tails $scan_out]} {
    foreach port [dict get $::tails $scan_out] {
      lappend flops [dict get $::output_flops $port]
    }
  }
  return $flops
}

# CHAIN ORDER
# The domain's flops are ordered along a serpentine of horizontal bands and cut into chains of equal
# length. Each piece is turned and matched to the port pair that makes its feed wires shortest.
set band [expr {round(50.0 * $dbu)}]

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
foreach {domain pairs} $plan {
  set count [llength $pairs]
  set ends {}
  if {$domain eq "clk_core"} {
    dict for {port flop} $output_flops {
      lappend ends $flop
    }
  }
  set leading [expr {[dict exists $falling_flops $domain] ? [dict get $falling_flops $domain] : {}}]
  set body {}
  foreach inst [dict get $flops $domain] {
    if {$inst ni $ends && $inst ni $leading} {
      lappend body $inst
    }
  }
  set body [serpentine $body $band]

  # The falling-edge capture flops lead the first chain, so that no rising flop shifts into a falling one.
  set total [llength [dict get $flops $domain]]
  set pieces {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {($total * ($index + 1)) / $count - ($total * $index) / $count}]
    if {$index == 0} {
      set length [expr {$length - [llength $leading]}]
    }
    if {$domain eq "clk_core"} {
      incr length [expr {-1 - [llength [tail_flops [lindex $pairs $index 1]]]}]
    }
    lappend pieces [lrange $body $start [expr {$start + $length - 1}]]
    incr start $length
  }
  if {$start != [llength $body]} {
    error "$domain: $start of [llength $body] flops cut into chains"
  }

  # Pieces are matched to port pairs greedily by feed wire, the first piece to the pair of the leading flops
  if {[llength $leading]} {
    set free [lrange $pairs 1 end]
    set matched [list 0 [lindex $pairs 0]]
    set first_free 1
  } else {
    set free $pairs
    set matched {}
    set first_free 0
  }
  for {set index $first_free} {$index < $count} {incr index} {
    set piece [lindex $pieces $index]
    set best ""
    set tail_length [llength [tail_flops [lindex $pairs $index 1]]]
    foreach pair $free {
      lassign $pair scan_in scan_out
      # A piece was cut for the tail of the pair at its own index; it takes a pair with a tail as long
      if {[llength [tail_flops $scan_out]] != $tail_length} {
        continue
      }
      set in_at [centre [[driver_of [pad_net $block $scan_in p2c]] getInst]]
      set out_at [centre [dict get $output_flops $scan_out]]
      set first [centre [lindex $piece 0]]
      set last [centre [lindex $piece end]]
      set cost [expr {min([distance $in_at $first] + [distance $last $out_at], [distance $in_at $last] + [distance $first $out_at])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $pair]
      }
    }
    lappend matched $index [lindex $best 1]
    set free [lsearch -all -inline -not -exact $free [lindex $best 1]]
  }

  foreach {index pair} $matched {
    lassign $pair scan_in scan_out
    set piece [lindex $pieces $index]
    set in_at [centre [[driver_of [pad_net $block $scan_in p2c]] getInst]]
    set out_at [centre [dict get $output_flops $scan_out]]
    if {[distance $in_at [centre [lindex $piece end]]] + [distance [centre [lindex $piece 0]] $out_at]
        < [distance $in_at [centre [lindex $piece 0]]] + [distance [centre [lindex $piece end]] $out_at]} {
      set piece [lreverse $piece]
    }
    if {$index == 0} {
      set piece [concat [serpentine $leading $band] $piece]
    }
    if {$domain eq "clk_core"} {
      lappend piece {*}[tail_flops $scan_out] [dict get $output_flops $scan_out]
    } else {
      # The last flop must not be a synchronizer's first stage: the nearest one before it that is not moves to the end.
      for {set last [expr {[llength $piece] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [[lindex $piece $last] getName]]} {
          break
        }
      }
      set piece [concat [lreplace $piece $last $last] [list [lindex $piece $last]]]
    }
    lappend chains [list $domain $scan_in $scan_out $piece]
  }
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set mux_master [$db findMaster sg13g2_mux2_2]
set order [open $reports/scan_chain_order.txt w]
set table [open $reports/scan_chains.txt w]
puts $table [format "%-6s %-9s %-13s %-13s %7s %10s" chain domain scan_in scan_out length wire_mm]
set number 0
foreach chain $chains {
  lassign $chain domain scan_in scan_out piece
  set previous [pad_net $block $scan_in p2c]
  set previous_at [centre [[driver_of $previous] getInst]]
  set wire 0
  foreach inst $piece {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
    set wire [expr {$wire + [distance $previous_at [centre $inst]]}]
    set previous_at [centre $inst]
    puts $order "$number [$inst getName]"
  }
  if {$domain ne "clk_core"} {
    # A lane chain reaches its pad through a mux beside the pad's output flop, selected by scan_en, ahead of
    # any buffer that placement put in front of the pad.
    set pad_iterm [dict get $output_loads $scan_out]
    set pad_input [$pad_iterm getNet]
    set suffix [string map {[ "" ] ""} $scan_out]
    set mux [odb::dbInst_create $block $mux_master "u_scan_out_$suffix"]
    set mux_output [odb::dbNet_create $block "scan_out_$suffix"]
    $pad_iterm disconnect
    $pad_iterm connect $mux_output
    [$mux findITerm X] connect $mux_output
    [$mux findITerm A0] connect $pad_input
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $scan_enable
    set flop [dict get $output_flops $scan_out]
    set box [$flop getBBox]
    $mux setOrient [$flop getOrient]
    $mux setLocation [$box xMax] [$box yMin]
    $mux setPlacementStatus PLACED
    set wire [expr {$wire + [distance $previous_at [centre $flop]]}]
  }
  puts $table [format "%-6d %-9s %-13s %-13s %7d %10.2f" $number $domain $scan_in $scan_out [llength $piece] \
    [expr {double($wire) / $dbu / 1000.0}]]
  incr number
}
close $order

# Every flop is in exactly one chain
set stitched 0
foreach chain $chains {
  incr stitched [llength [lindex $chain 3]]
}
set all 0
dict for {domain insts} $flops {
  incr all [llength $insts]
}
puts $table "flops $all, stitched $stitched"
close $table
if {$stitched != $all} {
  error "$stitched of $all flops stitched"
}
global_connect

# DESIGN RULES
# The scan inputs and the chains' jumps between bands are long wires.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# UNLOADED BUFFERS
# Stitching takes the scan inputs off nets that placement repair had buffered, and a few buffers are left
# without loads. They go with their nets, until none is left.
set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set again 1
  }
}
puts "unloaded buffers removed: [llength $removed] $removed"

# SPARE CELLS
# Where the level asks for them
if {[info exists ::env(SPARE_CELLS)]} {
  source $::env(FLOW_SCRIPTS)/cell_edit.tcl
  source $::env(FLOW_SCRIPTS)/spares.tcl
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/scan_check_placement.rpt
global_connect

# Where the level asks for it, the spare cells stay where this stage legalized them: FIRM keeps every later
# legalization from moving them. Left PLACED in run r30, 125 of the shallow part's 708 spare cells moved a few
# um in the tree, repair and routing stages, and the farthest row point went from 146.6 to 150.7 um of its group.
if {[info exists ::env(SPARE_FIRM)]} {
  set firm 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr firm
    }
  }
  puts "spare cells held FIRM: $firm"
}

write_db $results/3_scan.odb
