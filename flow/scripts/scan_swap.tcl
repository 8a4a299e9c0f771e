# Every flop becomes its scan twin under the same name, with its scan enable on the scan_en pad. Until
# the chains are stitched, each scan data input takes the flop's own output, so that the pin is driven
# and timed and a shift holds the state.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getInst] isPad]} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  error "the scan_en pad drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_twins $master_name] || [string match spare_* $name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [[$scan_flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [[$scan_flop findITerm Q_N] getNet]
  }
  [$scan_flop findITerm SCD] connect $output
  incr swapped
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
      && ![string match sg13g2_slgcp* [$master getName]] && ![string match spare_* [$inst getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan flops: $swapped"
