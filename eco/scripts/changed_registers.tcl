yosys -import
source $::env(FLOW_SCRIPTS)/libraries.tcl

# CELL FUNCTIONS
# Standard cells come in with their Liberty functions; pads, clock gates and SRAMs stay black boxes.
read_liberty -overwrite -ignore_miss_func [lindex $corner_libs(slow) 0]
read_liberty -lib -overwrite [lindex $corner_libs(slow) 1]
read_liberty -lib -overwrite [lindex $corner_libs(slow) 2]
foreach cell {sg13g2_slgcp_1 sg13g2_lgcp_1} {
  yosys delete $cell
}
read_liberty -lib -overwrite [lindex $corner_libs(slow) 0]

# RELEASED AND PATCHED NETLISTS
read_verilog -overwrite $::env(OLD_NETLIST)
yosys rename dcc_chip released
read_verilog -overwrite $::env(NEW_NETLIST)
yosys rename dcc_chip patched
hierarchy -check
flatten released patched
opt_clean

# Only the sources' own names pair up. ABC's numbered names mean different things in the two netlists.
yosys rename -hide released/w:_*_ released/c:_*_ patched/w:_*_ patched/c:_*_

# REGISTER BY REGISTER
# Wires of the same name are paired, and each pair is proved from one step back, so a register output
# stays unproved exactly when its next-state function changed or it is new.
equiv_make released patched equivalence
hierarchy -top equivalence
equiv_simple -seq 1
tee -o $::env(CHANGED_REPORT) equiv_status
