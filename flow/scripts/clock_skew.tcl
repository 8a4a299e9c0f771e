# INSERTION AND SKEW
# Limits from the specification's targets: insertion from the pad on every clock, clk_core skew, each input
# lane's capture spread over its 16 flops and each output lane's data-to-clock skew over its nine pads.
# Insertion is the active edge's late arrival at each register clock pin, from the clock's source edge.
# A falling-edge register's arrival counts from the falling source edge.
set clock_misses 0
set insertion_limit 3.5
set core_skew_limit 0.6
set capture_limit 0.5
set output_limit 1.0

proc judge {value limit} {
  if {$value > $limit} {
    incr ::clock_misses
    return "over"
  }
  return "met"
}

set insertion [open $reports/${stage}_insertion_$corner.txt w]
puts $insertion "$stage, $corner corner, arrivals in ns"
puts $insertion [format "%-10s %6s %9s %9s %9s %9s  %s" clock pins min_ns mean_ns max_ns spread_ns state]
foreach clock {clk_core rx_clk_a rx_clk_b} {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach edge {rise fall} offset [list 0.0 [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      # A macro's other clock pin belongs to the other domain
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
        continue
      }
      lappend arrivals [expr {[get_property $pin arrival_max_rise] - $offset}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "$clock reaches no register"
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set state "insertion [judge [lindex $arrivals end] $insertion_limit]"
  if {$clock eq "clk_core"} {
    set core_spread [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $spread]
  }
  puts $insertion [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $arrivals] [lindex $arrivals 0] \
    [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] $spread $state]
}

# CLK_CORE PAIR SKEW
# The late-arrival spread compares registers that may never talk to each other, so clk_core skew is also
# taken over the launch-capture pairs the timer checks (data, scan data, reset recovery, macro pins), with
# the SDC's derates: late launch arrival, early capture arrival, less the common path pessimism (late minus
# early arrival at the last tree pin the two clock paths share). report_clock_skew is not used for the
# figure, because it takes each clock gate's own clock pin as a capture end and adds the clock uncertainty.
# Clock gate enables are left out for that reason, and report_clock_skew's report lists their pairs.
set core_clock clk_core
if {[llength [all_registers -fall_clock $core_clock -clock_pins]] > 0} {
  error "$core_clock has falling-edge registers, which the pair search does not handle"
}

proc on_clock {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_full_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

proc net_driver {pin} {
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] > 1} {
    error "[get_full_name $pin]: [llength $drivers] drivers on its net"
  }
  return $drivers
}

# Tree pins, each with the driver above it
proc climb {driver clock} {
  set name [get_full_name $driver]
  if {[info exists ::tree_parent($name)]} {
    return $name
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set clocked {}
    foreach input $inputs {
      if {[on_clock $input $clock]} {
        lappend clocked $input
      }
    }
    set inputs $clocked
  }
  if {[llength $inputs] != 1} {
    error "$name: [llength $inputs] inputs carry $clock"
  }
  set ::tree_pin($name) $driver
  set ::tree_inverts($name) [get_property [get_lib_cells -of_objects $cell] is_inverter]
  set ::tree_parent($name) ""
  set above [net_driver [lindex $inputs 0]]
  if {[llength $above]} {
    set ::tree_parent($name) [climb $above $clock]
  }
  return $name
}

proc clock_path {leaf} {
  set path {}
  for {set node $leaf} {$node ne ""} {set node $::tree_parent($node)} {
    lappend path $node
  }
  return $path
}

# Register clock pins, their leaf drivers and arrivals
set core_sinks {}
foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
  if {[on_clock $pin $core_clock]} {
    set name [get_full_name $pin]
    dict set core_sinks $name $pin
    set sink_leaf($name) [climb [net_driver $pin] $core_clock]
    set sink_late($name) [get_property $pin arrival_max_rise]
    set sink_early($name) [get_property $pin arrival_min_rise]
  }
}

# Pessimism credit at each tree pin, for the edge that ends as a rising register clock
foreach name [dict keys $core_sinks] {
  set edge rise
  foreach node [clock_path $sink_leaf($name)] {
    if {![info exists tree_credit($node)]} {
      set tree_edge($node) $edge
      set tree_credit($node) [expr {[get_property $tree_pin($node) arrival_max_$edge] - \
        [get_property $tree_pin($node) arrival_min_$edge]}]
    } elseif {$tree_edge($node) ne $edge} {
      error "$node carries both edges of $core_clock to registers"
    }
    if {$tree_inverts($node)} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }
}

proc common_node {launch_leaf capture_leaf} {
  if {![info exists ::common_node($launch_leaf,$capture_leaf)]} {
    set launch_path [clock_path $launch_leaf]
    set ::common_node($launch_leaf,$capture_leaf) ""
    foreach node [clock_path $capture_leaf] {
      if {[lsearch -exact $launch_path $node] >= 0} {
        set ::common_node($launch_leaf,$capture_leaf) $node
        break
      }
    }
  }
  return $::common_node($launch_leaf,$capture_leaf)
}

# Capture pins: every input with a setup or recovery check against one of these clock pins
foreach {target clock_pin} $core_sinks {
  foreach input [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    set checked 0
    foreach vertex [$input vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup recovery} && [$edge from_pin] eq $clock_pin} {
          set checked 1
        }
      }
      $edges finish
    }
    if {!$checked} {
      continue
    }
    foreach start [get_fanin -to $input -startpoints_only -flat] {
      set source [get_full_name $start]
      if {$source eq $target || ![dict exists $core_sinks $source]} {
        continue
      }
      set node [common_node $sink_leaf($source) $sink_leaf($target)]
      if {$node eq ""} {
        error "$source and $target share no clock tree pin"
      }
      set pair_skew($source,$target) [expr {$sink_late($source) - $sink_early($target) - $tree_credit($node)}]
      lappend pair_inputs($source,$target) $input
    }
  }
}
if {[array size pair_skew] == 0} {
  error "no $core_clock launch-capture pair found"
}
set ranked [lsort -real -decreasing -index 1 [lmap key [array names pair_skew] { list $key $pair_skew($key) }]]

# The timer's own path report confirms the worst pair. A pair without a timed path (an exception) is
# passed over, and a figure that differs from the report by more than 1 ps stops the check.
proc timed_skew {source target input clock} {
  sta::redirect_string_begin
  report_checks -from [dict get $::core_sinks $source] -to $input -path_delay max -format full_clock_expanded -digits 5
  set text [sta::redirect_string_end]
  set side launch
  set launch ""
  set capture ""
  set edge_time ""
  set credit 0.0
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {$side eq "launch" && $launch eq "" && [lindex $words 3] eq $source} {
      set launch [lindex $words 1]
    } elseif {$side eq "capture" && [lrange $words 2 end] eq [list clock $clock (rise edge)]} {
      set edge_time [lindex $words 1]
    } elseif {$side eq "capture" && [lindex $words 3] eq $target} {
      set capture [lindex $words 1]
    } elseif {[string match "*clock reconvergence pessimism*" $line]} {
      set credit [lindex $words 0]
    }
  }
  if {$launch eq "" && $capture eq ""} {
    return ""
  }
  if {$launch eq "" || $capture eq "" || $edge_time eq ""} {
    error "cannot read the path report from $source to [get_full_name $input]"
  }
  return [list [expr {$launch - ($capture - $edge_time) - $credit}] $launch [expr {$capture - $edge_time}] $credit]
}

set worst_pair ""
set passed_over 0
foreach entry $ranked {
  lassign $entry key skew
  lassign [split $key ,] source target
  foreach input $pair_inputs($key) {
    set timed [timed_skew $source $target $input $core_clock]
    if {$timed ne ""} {
      break
    }
  }
  if {$timed eq ""} {
    if {[incr passed_over] > 50} {
      error "the 50 worst $core_clock pairs have no timed path"
    }
    continue
  }
  if {abs([lindex $timed 0] - $skew) > 0.001} {
    error [format "pair %s to %s: %.4f ns computed, %.4f ns in the path report" $source $target $skew [lindex $timed 0]]
  }
  set worst_pair [list $source $target $input {*}$timed]
  break
}
if {$worst_pair eq ""} {
  error "no $core_clock pair has a timed path"
}

# Worst pairs with their branches, for repairing the tree
set pair_report [open $reports/${stage}_core_pairs_$corner.txt w]
lassign $worst_pair source target input skew launch capture credit
set node [common_node $sink_leaf($source) $sink_leaf($target)]
puts $pair_report "$stage, $corner corner, $core_clock worst launch-capture pair, arrivals in ns"
puts $pair_report [format "%-8s %-70s %9s  %s" end register arrival_ns leaf]
puts $pair_report [format "%-8s %-70s %9.3f  %s" launch $source $launch $sink_leaf($source)]
puts $pair_report [format "%-8s %-70s %9.3f  %s" capture $target $capture $sink_leaf($target)]
puts $pair_report "capture pin [get_full_name $input]"
puts $pair_report [format "common tree pin %s, credit %.3f, pair skew %.3f" $node $credit $skew]
foreach end {launch capture} register [list $source $target] {
  set branch {}
  foreach tree_node [clock_path $sink_leaf($register)] {
    if {$tree_node eq $node} {
      break
    }
    set branch [linsert $branch 0 [format "%s (%s, late %.3f, early %.3f)" $tree_node \
      [get_property [get_cells -of_objects $tree_pin($tree_node)] ref_name] \
      [get_property $tree_pin($tree_node) arrival_max_$tree_edge($tree_node)] \
      [get_property $tree_pin($tree_node) arrival_min_$tree_edge($tree_node)]]]
  }
  puts $pair_report "$end branch below the common pin:"
  foreach line $branch {
    puts $pair_report "  $line"
  }
}
puts $pair_report ""
puts $pair_report "Worst 50 of [llength $ranked] register pairs, from the pin arrivals ($passed_over passed over without a timed path):"
foreach entry [lrange $ranked 0 49] {
  lassign $entry key value
  lassign [split $key ,] from to
  puts $pair_report [format "%7.3f  %s -> %s (%s)" $value $from $to \
    [join [lsort -unique [lmap input $pair_inputs($key) { get_property $input lib_pin_name }]] " "]]
}
close $pair_report

# SKEW TABLE
puts $insertion ""
puts $insertion [format "%-8s %-38s %6s %9s %9s %9s %6s  %s" group measure points min_ns max_ns skew_ns limit state]
lassign $core_spread points first last spread
puts $insertion [format "%-8s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $core_clock "late arrival spread" $points \
  $first $last $spread $core_skew_limit [judge $spread $core_skew_limit]]
puts $insertion [format "%-8s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $core_clock "worst pair, derated, less CRPR" \
  [llength $ranked] $capture $launch $skew $core_skew_limit [judge $skew $core_skew_limit]]
puts $insertion "         launch  $source"
puts $insertion "         capture $target"

# Capture flops of each input lane
foreach clock {rx_clk_a rx_clk_b} lane {a b} {
  set arrivals {}
  foreach bit {0 1 2 3 4 5 6 7} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_rx_${lane}_data$bit.u_cell/p2c]] \
                 -filter "direction == input"]
    # Repair buffers on the pad's net lie between it and some of the flops
    for {set index 0} {$index < [llength $loads]} {incr index} {
      set pin [lindex $loads $index]
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend loads {*}[get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell \
          -filter "direction == output"]] -filter "direction == input"]
      }
    }
    foreach pin $loads {
      if {[get_property $pin lib_pin_name] eq "D"} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        set rising [expr {[string match *fall_bit* [get_full_name $pin]] ? 0 : 1}]
        set offset [expr {$rising ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        lappend arrivals [expr {[get_property $clock_pin arrival_max_rise] - $offset}]
      }
    }
  }
  if {[llength $arrivals] != 16} {
    error "input lane $lane: [llength $arrivals] capture flops found, 16 expected"
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  puts $insertion [format "%-8s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $lane "$clock at capture flops" 16 \
    [lindex $arrivals 0] [lindex $arrivals end] $spread $capture_limit [judge $spread $capture_limit]]
}

# Output lanes: the eight data pads and the forwarded clock's pad, whose rising edge leaves half a period
# after the inverted clk_core edge that launches the data. Each data pad counts both its rising and its
# falling transition, the forwarded clock's pad its rising one. The figure is given two ways, each held to
# the limit: the spread of late arrivals, and the worst pair of a late and an early arrival under the SDC's
# derates less the common path pessimism at the last tree pin that the two clock paths share (the smaller
# of its rising and falling late-minus-early difference, since the two ends may pass it on opposite
# edges). Every point's four arrivals go to the lane report.
proc lane_credit {node} {
  set pin $::tree_pin($node)
  return [expr {min([get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise], \
    [get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall])}]
}

set lane_report [open $reports/${stage}_output_lanes_$corner.txt w]
puts $lane_report "$stage, $corner corner, output lane arrivals at the pads in ns (forwarded clock less half a period)"
set half [expr {[get_property [get_clocks $core_clock] period] / 2.0}]
foreach lane {0 1} {
  # Points: name, transition, late arrival, early arrival, clock leaf
  set points {}
  set clock_leaf [climb [net_driver [get_pins u_pad_tx_fclk${lane}.u_cell/c2p]] $core_clock]
  set pad [get_pins u_pad_tx_fclk${lane}.u_cell/pad]
  lappend points [list tx_fclk$lane rise [expr {[get_property $pad arrival_max_rise] - $half}] \
    [expr {[get_property $pad arrival_min_rise] - $half}] $clock_leaf]
  foreach bit {0 1 2 3 4 5 6 7} {
    set starts {}
    foreach start [get_fanin -to [get_pins u_pad_tx${lane}_data$bit.u_cell/c2p] -startpoints_only -flat] {
      if {[dict exists $core_sinks [get_full_name $start]]} {
        lappend starts $start
      }
    }
    if {[llength $starts] != 1} {
      error "tx${lane}_data\[$bit\]: [llength $starts] $core_clock registers drive the pad, one expected"
    }
    set leaf $sink_leaf([get_full_name [lindex $starts 0]])
    set pad [get_pins u_pad_tx${lane}_data$bit.u_cell/pad]
    foreach edge {rise fall} {
      lappend points [list tx${lane}_data\[$bit\] $edge [get_property $pad arrival_max_$edge] \
        [get_property $pad arrival_min_$edge] $leaf]
    }
  }
  if {[llength $points] != 17} {
    error "output lane $lane: [llength $points] pad arrivals, 17 expected"
  }
  set lates [lsort -real [lmap point $points { lindex $point 2 }]]
  set late_spread [expr {[lindex $lates end] - [lindex $lates 0]}]
  set worst ""
  foreach late_point $points {
    foreach early_point $points {
      if {$late_point eq $early_point} {
        continue
      }
      set node [common_node [lindex $late_point 4] [lindex $early_point 4]]
      if {$node eq ""} {
        error "output lane $lane: [lindex $late_point 0] and [lindex $early_point 0] share no clock tree pin"
      }
      set credit [lane_credit $node]
      set skew [expr {[lindex $late_point 2] - [lindex $early_point 3] - $credit}]
      if {$worst eq "" || $skew > [lindex $worst 0]} {
        set worst [list $skew $late_point $early_point $node $credit]
      }
    }
  }
  lassign $worst lane_skew late_point early_point node credit
  puts $lane_report ""
  puts $lane_report "lane $lane"
  puts $lane_report [format "%-16s %-5s %9s %9s  %s" pad edge late_ns early_ns leaf]
  foreach point $points {
    puts $lane_report [format "%-16s %-5s %9.3f %9.3f  %s" {*}$point]
  }
  puts $lane_report [format "late-arrival spread %.3f ns" $late_spread]
  puts $lane_report [format "worst pair %.3f ns: %s %s late %.3f, %s %s early %.3f, credit %.3f at %s" $lane_skew \
    [lindex $late_point 0] [lindex $late_point 1] [lindex $late_point 2] \
    [lindex $early_point 0] [lindex $early_point 1] [lindex $early_point 3] $credit $node]
  puts $insertion [format "%-8s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $lane "both data edges, late arrival spread" 17 \
    [lindex $lates 0] [lindex $lates end] $late_spread $output_limit [judge $late_spread $output_limit]]
  puts $insertion [format "%-8s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $lane "both data edges, derated, less CRPR" 17 \
    [lindex $early_point 3] [lindex $late_point 2] $lane_skew $output_limit [judge $lane_skew $output_limit]]
}
close $lane_report
close $insertion
puts [exec cat $reports/${stage}_insertion_$corner.txt]
puts [exec cat $reports/${stage}_output_lanes_$corner.txt]
