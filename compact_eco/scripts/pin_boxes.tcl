# Pin outlines of every instance pin on the nets named in NETS_FILE, as "box INSTANCE PIN LAYER X0 Y0 X1 Y1"
read_db $::env(RELEASED_ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES_FILE) w]
set names [split [string trim [read [open $::env(NETS_FILE)]]] "\n"]
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net == "NULL"} {
    puts "pin_boxes: FAIL net $name not found"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer != "NULL" && [$layer getType] == "ROUTING" && [lsearch $layers [$layer getName]] < 0} {
          lappend layers [$layer getName]
        }
      }
    }
    set rect [$iterm getBBox]
    foreach layer $layers {
      puts $out "box [[$iterm getInst] getName] [[$iterm getMTerm] getName] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
close $out

# Instances and nets marked dont_touch, which a DEF does not carry
set out [open $::env(DONT_TOUCH_FILE) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "net [$net getName]"
  }
}
close $out
