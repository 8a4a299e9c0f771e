source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc miss {message} {
  puts "MISS $message"
  incr ::failures
}

proc pad_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# Each flop's clock pin is traced back through buffers, inverters and clock gates to its clock pad.
set clock_pads {}
foreach clock {clk_core rx_clk_a rx_clk_b} {
  dict set clock_pads [[[driver_of [pad_net $clock p2c]] getInst] getName] $clock
}

proc domain_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[dict exists $::clock_pads [$source getName]]} {
      return [dict get $::clock_pads [$source getName]]
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$source findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$source findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# CHAINS
# The table lists chain, domain, scan in, scan out and length. Each chain is traced from its scan-out
# pad back to its scan-in pad: through buffers and delay cells, through the A1 input of a scan-out mux,
# and from each flop's scan data input to the flop before it.
set table [open $::env(CHAIN_TABLE)]
set seen {}
set chains 0
foreach line [split [read $table] "\n"] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s} $line -> number domain scan_in scan_out length]} {
    continue
  }
  incr chains
  set net [pad_net $scan_out c2p]
  set target [pad_net $scan_in p2c]
  if {$net eq "" || $target eq ""} {
    miss "chain $number: no pad for $scan_in or $scan_out"
    continue
  }
  set flops {}
  set steps 0
  while {$net ne $target && $steps < 100000} {
    incr steps
    set driver [driver_of $net]
    if {$driver eq ""} {
      miss "chain $number: net [$net getName] has no driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_mux2* $master] && [string match u_scan_out_* [$inst getName]]} {
      set net [[$inst findITerm A1] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      miss "chain $number: [$inst getName] ($master) lies in the chain"
      break
    }
    if {$net eq "NULL"} {
      miss "chain $number: an open scan input after [llength $flops] flops"
      break
    }
  }
  if {$net ne $target} {
    continue
  }
  if {[llength $flops] != $length} {
    miss "chain $number: [llength $flops] flops, the table lists $length"
  }
  foreach inst $flops {
    if {[dict exists $seen [$inst getName]]} {
      miss "chain $number: [$inst getName] is also in chain [dict get $seen [$inst getName]]"
    }
    dict set seen [$inst getName] $number
    set flop_domain [domain_of $inst]
    if {$flop_domain ne $domain} {
      miss "chain $number ($domain): [$inst getName] is clocked by '$flop_domain'"
    }
  }

  # The last flop is no synchronizer first stage: not a reset synchronizer register, nor a stage register
  # whose data input comes from outside its synchronizer.
  set last [lindex $flops 0]
  set name [$last getName]
  if {[string match {*u_reset_sync*.chain*} $name]} {
    miss "chain $number ends on the reset synchronizer register $name"
  }
  set position [string last ".stage\[" $name]
  if {$position >= 0} {
    set driver [driver_of [[$last findITerm D] getNet]]
    while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set driver_name [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    if {[string first [string range $name 0 $position] $driver_name] != 0} {
      miss "chain $number ends on the synchronizer first stage $name"
    }
  }
}
close $table

# Every flop of the layout is in a chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![dict exists $seen [$inst getName]]} {
      if {$failures < 20} {
        miss "[$inst getName] is in no chain"
      } else {
        incr failures
      }
    }
  }
}
if {$chains != 16} {
  miss "the table lists $chains chains"
}

if {$failures} {
  puts "FAIL: $failures misses in [file tail $::env(CHECK_DB)]"
  exit 1
}
puts "PASS: $chains chains hold all $flops flops of [file tail $::env(CHECK_DB)]"
