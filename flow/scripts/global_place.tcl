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
  source [file dirname [info script]]/../llc_top/middle_anchors.tcl
}
# Line registers of the slice
# The lanes' channels are walled apart by the data SRAMs, over which M2 and
# M4, a slice's only horizontal layers, are blocked. Left free, the placer
# put each line and eviction register near the response logic that it
# feeds, so the SRAM read path crossed into other channels, and global
# route found it up to 495 ps too long. Each lane's line and eviction
# registers are therefore held in line with their own channel, and the
# crossing is left to the cycle after them.
# Held in the channel's top 45 rows, their outputs (about 330 of the 650
# nets) crossed the channel's mouth, and two thirds of the detailed
# router's violations after its fifth round lay at the mouths (runs r23).
# They now stand in 45 rows of the strip just above the mouth, so the lane's
# 256 read-data nets cross in their place. At the router's second round the
# count fell from 6,964 to 4,326, and at the two worst mouths from 1,155 and
# 1,092 to 209 and 390 (probe p7, runs r23).
# The fence is 64 rows high. Its registers fill 80% of 45 rows, and the
# lanes' clock tree, repair and hold buffers join it before each
# legalisation (lane_groups.tcl). At 52 rows the routed fences were 85 to 90%
# full (runs r24), the router's last violations lay at their lower corners
# beside the SRAMs, and the ECO's legalisation, placing one new BUFx16f in
# lane 3's fence, moved 747 of its cells by up to 4.3 um.
if {$::env(DESIGN) eq "llc_slice"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set keep_out [expr {round(1.08 * $dbu)}]
  set core_bottom [[$block getCoreArea] yMin]
  set lane_groups {}
  foreach lane {0 1 2 3} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match "*u_data_g?_l${lane}*" [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
    if {[llength $boxes] != 2} {
      error "expected two data SRAMs of lane $lane, found [llength $boxes]"
    }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] left right
    set top [expr {$core_bottom + ([$left yMax] - $core_bottom) / $row_height * $row_height}]
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region [expr {[$left xMax] + $keep_out}] [expr {$top + 2 * $row_height}] \
      [expr {[$right xMin] - $keep_out}] [expr {$top + 66 * $row_height}]
    dict set lane_groups $lane [odb::dbGroup_create $region lane_$lane]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_data_pipe\.line_register\\?\[(\d+)\\?\]} $name -> index]} {
      set bit [expr {$index % 512}]
    } elseif {![regexp {^u_eviction_buffer\.data\\?\[(\d+)\\?\]} $name -> bit]} {
      continue
    }
    [dict get $lane_groups [expr {$bit / 128}]] addInst $inst
  }
  dict for {lane group} $lane_groups {
    puts "Lane $lane registers above its channel: [llength [$group getInsts]]"
  }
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
