source $::env(FLOW_SCRIPTS)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corner $::env(CORNER)
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

read_db $results/$stage.odb
read_libraries $corner
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Global routing leaves its parasitics in a SPEF for each corner; before it they are estimated from placement.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# SLACK BY CLOCK
set summary [open $reports/${stage}_${mode}_slack_$corner.txt w]
puts $summary [format "%-14s %-5s %9s %10s %9s" group check wns_ns tns_ns failing]
foreach group [sta::path_group_names] {
  foreach delay {max min} check {setup hold} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst ne ""} {
      puts $summary [format "%-14s %-5s %9.3f %10.3f %9d" $group $check $worst $total $failing]
    }
  }
}
close $summary

if {$mode eq "shift"} {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 \
    > $reports/${stage}_shift_hold_$corner.rpt
  exit
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/${stage}_setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $reports/${stage}_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical_$corner.rpt

# INSERTION AND SKEW
# Insertion is the active edge's late arrival at each register clock pin, from the clock's source edge.
# A falling-edge register's arrival counts from the falling source edge.
set insertion [open $reports/${stage}_insertion_$corner.txt w]
puts $insertion [format "%-10s %6s %9s %9s %9s %9s" clock pins min_ns mean_ns max_ns spread_ns]
foreach clock {clk_core rx_clk_a rx_clk_b} {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach edge {rise fall} offset [list 0.0 [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      lappend arrivals [expr {[get_property $pin arrival_max_rise] - $offset}]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  puts $insertion [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $clock [llength $arrivals] [lindex $arrivals 0] \
    [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Capture flops of each input lane and the data-to-forwarded-clock arrival at each output lane's pads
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
  set arrivals [lsort -real $arrivals]
  puts $insertion [format "%-10s capture flops %d, clock arrival %.3f to %.3f ns, spread %.3f ns" $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach lane {0 1} {
  set pads {}
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend pads [get_property [get_pins u_pad_tx${lane}_data$bit.u_cell/pad] arrival_max_rise]
  }
  set clock_at [expr {[get_property [get_pins u_pad_tx_fclk${lane}.u_cell/pad] arrival_max_rise] - 5.0}]
  set pads [lsort -real $pads]
  puts $insertion [format "tx%d data at pads %.3f to %.3f ns, forwarded clock %.3f ns (rising, less 5 ns), data less clock %.3f to %.3f ns" \
    $lane [lindex $pads 0] [lindex $pads end] $clock_at [expr {[lindex $pads 0] - $clock_at}] [expr {[lindex $pads end] - $clock_at}]]
}
close $insertion
report_clock_latency > $reports/${stage}_clock_latency_$corner.rpt
report_clock_skew -setup -digits 3 > $reports/${stage}_clock_skew_$corner.rpt
report_clock_skew -hold -digits 3 >> $reports/${stage}_clock_skew_$corner.rpt
