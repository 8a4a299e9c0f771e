source $::env(FLOW_SCRIPTS)/libraries.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The released database's dont_touch marks
set block [ord::get_db_block]
set marks [open $::env(DONT_TOUCH_FILE)]
while {[gets $marks line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set object [expr {$kind eq "inst" ? [$block findInst $escaped] : [$block findNet $escaped]}]
  }
  if {$object eq "NULL"} {
    error "dont_touch $kind $name is not in [file tail $::env(DEF_IN)]"
  }
  $object setDoNotTouch 1
}
close $marks
write_db $::env(ODB_OUT)

# The final views, written as the flow writes them
if {[info exists ::env(FINAL_DIR)]} {
  set final $::env(FINAL_DIR)
  write_def $final/6_final.def
  write_verilog -remove_cells {sg13g2_fill_* bondpad_* sg13g2_Filler* sg13g2_Corner*} $final/6_final.v
  check_antennas -report_file $final/reports/metal_eco_antennas.rpt
}
