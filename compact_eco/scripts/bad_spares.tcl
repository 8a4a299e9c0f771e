# Bad inputs for the spare check's metal-only mode (flow/scripts/check_spares.tcl with SPARE_ECO): a copy of
# the changed database with one fault, written to BAD_ODB. The check must fail on each.
#   BAD_KIND = half_wired   the first used logic spare (by name) loses its output net, so that it reads as
#                           unused while its inputs stay on logic nets, not on its group's low tie
#   BAD_KIND = flop_drives  the first group's spare flop drives the output net of the first used logic spare;
#                           a flop never counts as used
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

# The first used logic spare: a spare cell other than a tie or a flop whose output net has a load
set used ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> name] || $name in {tielo tiehi flop}} {
    continue
  }
  set iterm [output_iterm $inst]
  if {$iterm ne "" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
    set used $inst
    break
  }
}
if {$used eq ""} {
  error "no used spare cell in [file tail $::env(ECO_DB)]"
}
set net [[output_iterm $used] getNet]

switch $::env(BAD_KIND) {
  half_wired {
    $used setDoNotTouch 0
    [output_iterm $used] disconnect
    $used setDoNotTouch 1
    puts "bad input: [$used getName] loses its output net [$net getName]"
  }
  flop_drives {
    set flop [$block findInst spare_0_flop]
    if {$flop eq "NULL"} {
      error "spare_0_flop is not in [file tail $::env(ECO_DB)]"
    }
    set q [$flop findITerm Q]
    if {[$q getNet] ne "NULL"} {
      $q disconnect
    }
    $q connect $net
    puts "bad input: spare_0_flop/Q joins [$net getName], the output net of [$used getName]"
  }
  default {
    error "BAD_KIND $::env(BAD_KIND) is not known"
  }
}
write_db $::env(BAD_ODB)
