# Legal placement of every cell, with one more round of repair on it

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/lane_groups.tcl

join_lane_groups
detailed_placement

# Legalising moved cells by up to 18 um out of the crowded strip along the
# spine edge, and the reset and grant trees lost up to 60 ps. They are
# repaired again on the legal placement, and the new cells legalised.
estimate_parasitics -placement
set timing_options {}
if {$::env(DESIGN) eq "llc_top"} {
  lappend timing_options -skip_buffer_removal
}
repair_design
repair_timing -setup {*}$timing_options
join_lane_groups
detailed_placement

optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets
global_connect

write_db $::env(OUT)
