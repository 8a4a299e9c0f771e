# Bad inputs for the ID block check (flow/scripts/check_id_block.tcl): a copy of ID_DB with one fault, written
# to BAD_ODB. The check must fail on each.
#   BAD_KIND = spare_moved    bit 5's spare stands 20 um east of its place, outside the block
#   BAD_KIND = bit_swapped    bit 12's drive cell and spare change places, so the spare is on the west side
#   BAD_KIND = net_on_spare   bit 0's net moves from its drive cell to its spare, the drive cell left open
#   BAD_KIND = nets_crossed   bits 4 and 5, both low, exchange their nets, so the ID reads the same
#   BAD_KIND = not_fixed      bit 9's drive cell is PLACED and no longer dont_touch
read_db $::env(ID_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OpenDB moves and rewires neither fixed nor dont_touch cells, so each cell is freed and fixed again after
proc id_cell {bit role} {
  set inst [[ord::get_db_block] findInst $::env(ID_BLOCK).bit_${bit}_$role]
  if {$inst eq "NULL"} {
    error "$::env(ID_BLOCK).bit_${bit}_$role is not in [file tail $::env(ID_DB)]"
  }
  dict set ::status $inst [$inst getPlacementStatus]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  return $inst
}

proc refix {args} {
  foreach inst $args {
    $inst setPlacementStatus [dict get $::status $inst]
    $inst setDoNotTouch 1
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

switch $::env(BAD_KIND) {
  spare_moved {
    set spare [id_cell 5 spare]
    lassign [$spare getLocation] x y
    $spare setLocation [expr {$x + 20 * $dbu}] $y
    refix $spare
    puts "bad input: bit 5's spare moved 20 um east"
  }
  bit_swapped {
    set drive [id_cell 12 drive]
    set spare [id_cell 12 spare]
    lassign [$drive getLocation] drive_x y
    set spare_x [expr {$drive_x + [[$spare getMaster] getWidth]}]
    $spare setLocation $drive_x $y
    $drive setLocation $spare_x $y
    refix $drive $spare
    puts "bad input: bit 12's drive cell and spare change places"
  }
  net_on_spare {
    set drive [id_cell 0 drive]
    set spare [id_cell 0 spare]
    set net [[output_iterm $drive] getNet]
    [output_iterm $drive] disconnect
    [output_iterm $spare] connect $net
    refix $drive $spare
    puts "bad input: [$net getName] moves from bit 0's drive cell to its spare"
  }
  nets_crossed {
    set low [id_cell 4 drive]
    set high [id_cell 5 drive]
    set low_net [[output_iterm $low] getNet]
    set high_net [[output_iterm $high] getNet]
    [output_iterm $low] disconnect
    [output_iterm $high] disconnect
    [output_iterm $low] connect $high_net
    [output_iterm $high] connect $low_net
    refix $low $high
    puts "bad input: bits 4 and 5 exchange [$low_net getName] and [$high_net getName]"
  }
  not_fixed {
    set drive [id_cell 9 drive]
    puts "bad input: bit 9's drive cell is PLACED and not dont_touch"
  }
  default {
    error "BAD_KIND $::env(BAD_KIND) is not known"
  }
}
write_db $::env(BAD_ODB)
