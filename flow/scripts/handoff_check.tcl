source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/handoff_timing.tcl
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set design $::env(DESIGN)
set check $::env(CHECK)
set ::clock_tree_built 1

# Runs a reading command and fails on any warning or error it prints, except the message IDs in allowed.
# Returns the allowed messages.
proc strictly {script {allowed {}}} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set kept {}
  foreach line [split $log \n] {
    if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> level id]} {
      if {$id ni $allowed} {
        error "$script: $line"
      }
      lappend kept $line
    }
  }
  return $kept
}

proc read_table {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Ports with an input or output delay in the SDC view, with the clock of that delay
proc interface_ports {sdc} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set ports {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line \
           -> direction clock port]} {
      dict set ports $port [list $direction $clock]
    }
  }
  return $ports
}

# Worst setup and hold slack at each interface port against its own clock, in ns
proc pad_slacks {ports} {
  set slacks {}
  foreach port [lsort [dict keys $ports]] {
    lassign [dict get $ports $port] direction clock
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
      }
      if {[llength $paths] == 0} {
        error "no $delay path at $port against $clock"
      }
      lappend slacks [format "%s %s %.4f" $port $delay [get_property [lindex $paths 0] slack]]
    }
  }
  return $slacks
}

switch $check {
  abstract {
    # ABSTRACT
    # Outline and pins against the database; no obstruction may cover a pin on its layer.
    read_lef $tech_lef
    strictly {read_lef $handoff/$design.lef}
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$design.lef: no macro $design"
    }
    lassign [lindex [read_table $work/die.txt] 0] x_min y_min x_max y_max
    if {[$master getWidth] != $x_max - $x_min || [$master getHeight] != $y_max - $y_min} {
      error "$design.lef: size [$master getWidth] by [$master getHeight], die [expr {$x_max - $x_min}] by\
        [expr {$y_max - $y_min}]"
    }
    set pins {}
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          lappend pins "[$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    set expected [read_table $work/pins.txt]
    set extra [lmap pin $pins {expr {$pin in $expected ? [continue] : $pin}}]
    set missing [lmap pin $expected {expr {$pin in $pins ? [continue] : $pin}}]
    if {[llength $extra] || [llength $missing]} {
      error "$design.lef: pin shapes not in the database: {[join $extra {, }]};\
        database pins missing: {[join $missing {, }]}"
    }
    set layers {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      dict lappend layers $layer $box
      foreach pin $pins {
        lassign $pin name pin_layer pin_x_min pin_y_min pin_x_max pin_y_max
        if {$pin_layer eq $layer && [$box xMin] < $pin_x_max && [$box xMax] > $pin_x_min
            && [$box yMin] < $pin_y_max && [$box yMax] > $pin_y_min} {
          error "$design.lef: obstruction on $layer over pin $name"
        }
      }
    }
    puts "abstract: [$master getWidth] by [$master getHeight] dbu, [llength $pins] pin shapes as in the database,\
      obstructions on [join [dict keys $layers]]"
  }

  physical {
    # PHYSICAL NETLIST
    # Linked against the kit's LEF views alone, whose cells have their supply pins. No Liberty is read, so
    # every master reports that it has none (ORD-2011).
    read_physical
    suppress_message ORD 2011
    strictly {
      read_verilog $handoff/${design}_physical.v
      link_design $design
    }
    set instances [llength [[ord::get_db_block] getInsts]]
    set expected [lindex [lsearch -inline [read_table $work/instances.txt] physical*] 1]
    if {$instances != $expected} {
      error "${design}_physical.v: $instances instances, the database has $expected"
    }
    puts "physical netlist: $instances instances"
  }

  flat {
    # NETLIST, PARASITICS AND CONSTRAINTS
    # The netlist view is linked against the kit's LEF and the corner's Liberty, the SPEF is read onto it and the
    # SDC views are read. The flat timing must equal the database's.
    set corner $::env(CORNER)
    read_physical
    read_libraries $corner
    strictly {
      read_verilog $handoff/$design.v
      link_design $design
    }
    set instances [llength [get_cells *]]
    set expected [lindex [lsearch -inline [read_table $work/instances.txt] logical*] 1]
    if {$instances != $expected} {
      error "$design.v: $instances instances, the database has $expected"
    }

    set spef $handoff/${design}_$corner.spef
    set scale $rc_scale($corner)
    set file [open $spef]
    set header [read $file 2000]
    close $file
    if {![regexp {\n\*C_UNIT (\S+) PF\n} $header -> unit] || $unit != $scale} {
      error "$spef: capacitance unit is not $scale PF"
    }
    strictly {read_spef $spef}
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $annotation -> unannotated driver_list partial]} {
      error "no parasitic annotation report"
    }
    if {$partial > 0} {
      error "$spef: $partial drivers with partial parasitics"
    }
    set unrouted [read_table $work/unrouted.txt]
    set open 0
    foreach driver [split [string trim $driver_list] \n] {
      set driver [string trim $driver]
      set pin [get_pins -quiet $driver]
      set net [get_nets -quiet -of_objects $pin]
      # A cell's output pin on no net (a spare cell's) or alone on its net has no wire to extract
      if {([llength $pin] == 1 && $net in {{} NULL}) || ([llength $net] == 1 && $net ne "NULL"
          && [llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
        incr open
      } elseif {[string map {\\ {}} $driver] ni $unrouted} {
        error "$spef: no parasitics for $driver, a driver on a routed net"
      }
    }

    read_constraints $handoff/$design.func.sdc
    set slacks [endpoint_slacks]
    set expected [read_table $work/endpoints_$corner.txt]
    if {$slacks ne $expected} {
      set differing {}
      foreach line $slacks reference $expected {
        if {$line ne $reference} {
          lappend differing "$line (database: $reference)"
        }
      }
      error "func timing of the views differs from the database's at [llength $differing] of [llength $expected]\
        endpoints, first [lindex $differing 0]"
    }
    set flat {}
    foreach check {setup hold} delay {max min} {
      lappend flat [format "%s %.3f ns" $check [expr {[sta::worst_slack_cmd $delay] * 1e9}]]
    }

    # The model is checked against these, with no derate as in the model.
    unset_timing_derate
    set table [open $work/pads_$corner.txt w]
    puts $table [join [pad_slacks [interface_ports $handoff/$design.func.sdc]] \n]
    close $table

    set_mode shift
    read_constraints $handoff/$design.shift.sdc
    puts "netlist: $instances instances"
    puts "SPEF: $unannotated drivers without parasitics, [expr {$unannotated - $open}] on unrouted nets and $open\
      driving nothing"
    puts "SDC: func slack at [llength $slacks] endpoints as in the database (worst [join $flat {, }]),\
      shift read"
  }

  model {
    # TIMING MODEL
    # Read on its own, then timed in a wrapper with the abstract and the SDC view's port constraints. Only the
    # outputs of the forwarded lanes may warn, for their arcs from the forwarded clock's output port (STA-1212).
    set corner $::env(CORNER)
    set liberty $handoff/${design}_$corner.lib
    read_physical
    strictly {read_lef $handoff/$design.lef}
    read_libraries $corner
    set allowed [strictly {read_liberty $liberty} {STA-1212}]
    set ports [interface_ports $handoff/$design.func.sdc]
    set file [open $handoff/$design.func.sdc]
    set sdc [string map [list "\\\n" " "] [read $file]]
    close $file
    set forwarded {}
    foreach {match clock} [regexp -all -inline {create_generated_clock -name (\S+)} $sdc] {
      lappend forwarded $clock
    }
    set forwarded_outputs 0
    dict for {port spec} $ports {
      if {[lindex $spec 1] in $forwarded} {
        incr forwarded_outputs
      }
    }
    if {[llength $allowed] != $forwarded_outputs} {
      error "$liberty: [llength $allowed] arcs from output ports, $forwarded_outputs outputs of forwarded lanes"
    }

    set wrapper $work/board_$corner.v
    set file [open $wrapper w]
    set names {}
    set declarations {}
    set connections {}
    foreach line [read_table $handoff/$design.v] {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;\s]+);} $line -> direction range port]} {
        lappend names $port
        lappend declarations " $direction $range$port;"
        lappend connections ".$port\($port\)"
      }
    }
    puts $file "module board ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file " $design u_chip ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    strictly {
      read_verilog $wrapper
      link_design board
    }

    # The port constraints of the SDC view, with the arrivals at the pad pins of the flat timing in place of
    # the driving cells: the model counts from its pins, and its pins have no capacitance range.
    set drives {}
    foreach line [read_table $work/drives_$corner.txt] {
      lassign $line port transition delay value
      dict set drives $port $transition $delay $value
    }
    set clock_ports {}
    foreach {match clock port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $sdc] {
      dict set clock_ports $clock $port
    }
    set board_sdc $work/board_$corner.sdc
    set file [open $board_sdc w]
    foreach line [split $sdc \n] {
      if {[regexp {^set_input_delay (\S+) (-clock \[get_clocks \{(\S+)\}\]) (.*)(\[get_ports \{(\S+)\}\])$} $line \
             -> value reference clock flags target port]} {
        # An input delay counts from the clock edge with its source latency, which stands for the clock's
        # driving cell here.
        set delay [expr {[regexp -- {-min} $flags] ? "min" : "max"}]
        set edge [expr {[regexp -- {-clock_fall} $flags] ? "fall" : "rise"}]
        set clock_port [dict get $clock_ports $clock]
        foreach transition {rise fall} {
          set shifted [expr {$value + [dict get $drives $port $transition $delay]
            - [dict get $drives $clock_port $edge $delay]}]
          puts $file [format "set_input_delay %.5f %s %s-%s %s" $shifted $reference $flags $transition $target]
        }
      } elseif {[regexp {^set_output_delay (\S+) (-clock \[get_clocks \{(\S+)\}\]) (.*)(\[get_ports \{\S+\}\])$} \
                   $line -> value reference clock flags target] && [dict exists $clock_ports $clock]} {
        # Against a primary clock the output delay counts from the ideal edge, so the source latency is
        # added back: early for the setup check, late for the hold check.
        set delay [expr {[regexp -- {-min} $flags] ? "max" : "min"}]
        set edge [expr {[regexp -- {-clock_fall} $flags] ? "fall" : "rise"}]
        puts $file [format "set_output_delay %.5f %s %s%s" [expr {$value + [dict get $drives \
          [dict get $clock_ports $clock] $edge $delay]}] $reference $flags $target]
      } elseif {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        puts $file $line
        set clock [lindex [regexp -inline -- {-name (\S+)} $line] 1]
        foreach transition {rise fall} {
          foreach delay {min max} {
            puts $file "set_clock_latency -source -$transition -$delay [dict get $drives $port $transition $delay]\
              \[get_clocks $clock\]"
          }
        }
      } elseif {[regexp {^(create_|set_)} $line]
                && ![regexp {get_(pins|cells|nets)|^set_timing_derate|^set_driving_cell} $line]} {
        puts $file $line
      }
    }
    close $file
    read_constraints $board_sdc

    # The model's arcs and the flat netlist's paths must give the same slack at every interface port. The
    # clocked outputs carry their latest arrival only, while the flat timing's early and late clock paths
    # differ with the slew at the clock pad and have a common-path credit, so outputs get a wider margin.
    set tolerance {input 0.002 output 0.030}
    set worst {input 0.0 output 0.0}
    set differences 0
    foreach model [pad_slacks $ports] flat [read_table $work/pads_$corner.txt] {
      lassign $model port delay model_slack
      lassign $flat flat_port flat_delay flat_slack
      if {$port ne $flat_port || $delay ne $flat_delay} {
        error "pad slack tables out of step at $port $delay"
      }
      set direction [lindex [dict get $ports $port] 0]
      set difference [expr {abs($model_slack - $flat_slack)}]
      dict set worst $direction [expr {max([dict get $worst $direction], $difference)}]
      if {$difference > [dict get $tolerance $direction]} {
        puts "$port $delay: model $model_slack ns, flat $flat_slack ns"
        incr differences
      }
    }
    if {$differences > 0} {
      error "$liberty: $differences port slacks differ from the flat timing by more than\
        [dict get $tolerance input] ns (inputs) or [dict get $tolerance output] ns (outputs)"
    }
    puts [format "model: %d ports, slack within %.4f ns of the flat timing at the inputs and %.4f ns at the outputs" \
      [dict size $ports] [dict get $worst input] [dict get $worst output]]
  }

  default {
    error "unknown check '$check'"
  }
}
