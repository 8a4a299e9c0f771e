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
    append state ", skew [judge $spread $core_skew_limit]"
  }
  puts $insertion [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $arrivals] [lindex $arrivals 0] \
    [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] $spread $state]
}

# PER-LANE SKEW TABLE
puts $insertion ""
puts $insertion [format "%-6s %-38s %6s %9s %9s %9s %6s  %s" lane measure points min_ns max_ns skew_ns limit state]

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
  puts $insertion [format "%-6s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $lane "$clock at capture flops" 16 \
    [lindex $arrivals 0] [lindex $arrivals end] $spread $capture_limit [judge $spread $capture_limit]]
}

# Output lanes: the eight data pads and the forwarded clock's pad, whose rising edge leaves half a period
# after the inverted clk_core edge that launches the data
foreach lane {0 1} {
  set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  set times [list [expr {[get_property [get_pins u_pad_tx_fclk${lane}.u_cell/pad] arrival_max_rise] - $half}]]
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend times [get_property [get_pins u_pad_tx${lane}_data$bit.u_cell/pad] arrival_max_rise]
  }
  set times [lsort -real $times]
  set skew [expr {[lindex $times end] - [lindex $times 0]}]
  puts $insertion [format "%-6s %-38s %6d %9.3f %9.3f %9.3f %6.1f  %s" $lane "data and forwarded clock at pads" 9 \
    [lindex $times 0] [lindex $times end] $skew $output_limit [judge $skew $output_limit]]
}
close $insertion
puts [exec cat $reports/${stage}_insertion_$corner.txt]
