# Global placement

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl

# Target density
# Cells fill about a third of the room that the macros leave. A density of
# 0.6 keeps each unit's logic together, and at 0.5 the slice's placement did
# not converge (GPL-0305).
global_placement \
  -density 0.60 \
  -timing_driven \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

# Buffers of timing-driven placement join the supply nets
global_connect

write_db $::env(OUT)
