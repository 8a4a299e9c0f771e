source $::env(FLOW_SCRIPTS)/libraries.tcl

# The kit's OpenRCX rules, as for sign-off. Extraction runs in a session of its own: a database written
# after extract_parasitics loses the router's patches.
read_db $::env(EXTRACT_DB)
file delete $::env(EXTRACT_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "no parasitics extracted from $::env(EXTRACT_DB)"
}
