read_db $::env(SCAN_DB)

# Physical-only cells carry no logic and have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_SPACER|CORE_FEEDTHROUGH|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} \
           [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
