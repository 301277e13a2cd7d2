# Constraints read again once the tree is built
# The port delays then count from the registers' mean clock arrival, which
# needs the stage's parasitics, and every clock is propagated. The clocks
# must be propagated before the parasitics are estimated: estimation skips
# the nets of an ideal clock, and the tree then read 280 ps of insertion
# delay at the slow corner where its wires give 356.

set clock_tree_built 1
read_sdc $::env(SDC)

# As in open.tcl, scan_en stays free in the flow
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
if {$::env(DESIGN) eq "llc_top"} {
  set_false_path -setup -to [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input && name =~ scan_in*"]
  set_false_path -setup -from [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output && name =~ scan_out*"]
}
