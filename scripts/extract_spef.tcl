# Parasitics of a routed level extracted with the platform's rules, written as
# SPEF for flat timing before sign-off has written its own

file delete $::env(OUT)
read_db $::env(IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)
if {![file exists $::env(OUT)]} {
  puts "extract_spef: FAIL nothing extracted from $::env(IN)"
  exit 1
}
