# Global placement

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl

# Target density
# Cells fill about a third of the room that the macros leave. A density of
# 0.6 keeps each unit's logic together, and at 0.5 the slice's placement did
# not converge (GPL-0305).
set options {}
if {$::env(DESIGN) eq "llc_top"} {
  # The top's first timing-driven round runs while the cells are still
  # clumped, and its repair buffers were kept at those places, in chains of
  # up to three in a row. Its rounds only weight the nets here.
  lappend options -keep_resize_below_overflow 0
} else {
  # With the data pins spread over the whole north edge, the slice's cells
  # scattered evenly over the core once the overflow fell below about 0.21,
  # the wirelength rising threefold to fifteenfold (GPL-0324, then GPL-0305
  # after the routability revert). This came with and without routability
  # and timing modes, and at densities of 0.6 and 0.65. Placement stops at
  # 0.25 and detailed placement legalises the rest.
  lappend options -overflow 0.25
}

# Scheduler registers of the top held at the middle
if {$::env(DESIGN) eq "llc_top"} {
  source [file dirname [info script]]/../llc_top/scheduler_anchors.tcl
}
global_placement \
  -density 0.60 \
  -timing_driven \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1 \
  {*}$options

# Top placement steps
if {$::env(DESIGN) eq "llc_top"} {
  source [file dirname [info script]]/../llc_top/placement.tcl
}

# Buffers of timing-driven placement join the supply nets
global_connect

write_db $::env(OUT)
