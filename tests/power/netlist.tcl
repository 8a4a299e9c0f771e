set database $::env(POWER_DATABASE)
set build $::env(POWER_BUILD)

read_db $database
set block [ord::get_db_block]
write_verilog $build/netlist.v

# PIN TABLE
# Every signal pin with its net and the class of its cell's LEF master, and every signal port
set table [open $build/pins.tsv w]
puts $table "pin\tnet\tdirection\tcell\tkind"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type]} {
    set kind standard
  } elseif {$type eq "BLOCK"} {
    set kind macro
  } elseif {[string match PAD* $type]} {
    set kind pad
  } else {
    set kind other
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $table "[$inst getName]/[$mterm getName]\t$net_name\t[$mterm getIoType]\t[$master getName]\t$kind"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $table "[$bterm getName]\t[$net getName]\t[$bterm getIoType]\t-\tport"
}
close $table
