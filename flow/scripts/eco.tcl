# Timing ECO on the routed database, ahead of fill

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/lane_groups.tcl
set block [ord::get_db_block]
set report $::env(REPORT)

# Extraction
# Extraction writes every wire again in its own order and drops the router's
# patches (56,011 on the slice), after which the router found over a million
# violations in the wires that it keeps (runs r17). The routed database is
# therefore extracted in a session of its own. One extraction serves both
# corners, as at sign-off.
set extraction [open $report.extract.tcl w]
puts $extraction "read_db $::env(IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report.before.spef"
close $extraction
exec openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit $report.extract.tcl \
  > $report.extract.log 2>@1

# Parasitics
# Every net keeps its extracted parasitics until repair changes it. On a
# routed database repair_timing times changed nets on an incremental global
# route, which removes the wires of every net on a cell that it touches, Vt
# swaps included (1,083 nets for 359 swaps and 73 new cells on the slice),
# and builds buffer trees from global routes that this session has not made
# (RSZ-0074 in repair_design). The wires are therefore set aside during the
# repair, below, so that the database does not count as routed, and changed
# nets are estimated from their placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report.before.spef
}
source [file dirname [info script]]/tree_constraints.tcl

source [file dirname [info script]]/eco_figures.tcl
set summary_lines [figures before]

# Every clock pin on a driven net (clock_sinks.tcl)
source [file dirname [info script]]/clock_sinks.tcl
check_clock_sinks

# Cells and connections as routed
proc terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [terminals $net]
  }
}

# Wires set aside
# The incremental global route removes the wires of every net on a cell that
# repair touches. Each net's wires are detached for the repair and given back
# afterwards where the net's terminals and their cells' layouts stayed as
# routed.
set routed_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_detach $wire
    dict set routed_wires [$net getName] $wire
  }
}

# Clock gates
# The resizer leaves the clock gates alone, and synthesis makes them RVT. The
# slice's worst paths end at their enables (the tag compare, -68.3 ps at
# global route in runs r22), where an RVT ICGx1 asks 81 ps of setup at SS and
# the SLVT one about 20 ps less at the same slew. A gate whose enable misses
# setup takes the SLVT flavour of its layout. The swap also clocks the gate's
# registers a few picoseconds earlier, which the repair below sees.
set gates_swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} $master -> base]} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack eq "" || $slack >= 0} continue
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$faster eq "NULL"} {
    error "no SLVT flavour of $master"
  }
  $inst swapMaster $faster
  incr gates_swapped
}
puts "Clock gates swapped to SLVT: $gates_swapped"
lappend summary_lines "clock_gates_slvt $gates_swapped"

# A swap leaves its nets' parasitics marked stale, and the repair below then
# stops on them (EST-0104, runs r24), so the parasitics are read again. The
# swapped cells keep their layout and wires.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report.before.spef
}

# Repair
# Slew, capacitance and fanout first, then setup at the slow corner, then
# hold. Hold repair may not make a setup miss, but setup repair ignores hold,
# and run first it took back part of the hold repair (-24.2 to -27.6 ps at
# FF on the slice). Setup repair removes no buffer: the removal joins the
# global routes of two nets, which this session holds only as the guides of
# the database, and it stopped there with GRT-0703.
global_route -start_incremental -allow_congestion

# Place of a load pin for a new buffer: a cell's origin, or the pin itself on
# a block (a slice at the top), whose origin is its corner
proc pin_place {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

# Slew on the extracted parasitics
# repair_design judges a net on its own wire estimate, so a net whose routed
# wire detours round the SRAMs keeps its slew miss: in run r27 net817, one
# buffer's 66 loads spread over 70 um, read 383 ps at SS against 320 ps after
# the ECO, and repair_design found it but left it. The loads that miss on the
# extracted parasitics get a buffer of their own at their centroid.
set slew_report $report.slew_before.rpt
report_check_types -max_slew -violators > $slew_report
set slew_pins [dict create]
set violated 0
set channel [open $slew_report]
foreach line [split [read $channel] "\n"] {
  if {![string match "*(VIOLATED)*" $line]} continue
  incr violated
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
    error "slew report line not read: $line"
  }
  # A port cannot be buffered here
  if {[string first / $name] < 0} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew report pin $name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  dict set slew_pins [$net getName] $name $iterm
}
close $channel
set slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name pins} $slew_pins {
  set sum_x 0
  set sum_y 0
  set sta_pins {}
  foreach {name iterm} $pins {
    lassign [pin_place $iterm] x y
    incr sum_x $x
    incr sum_y $y
    lappend sta_pins [sta::find_pin $name]
  }
  set count [dict size $pins]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects [lindex $sta_pins 0]] \
    -load_pins $sta_pins \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name eco_slew -net_name eco_slew_net
  incr slew_buffers
  puts "Net $net_name: $count loads over the slew limit moved to a buffer of their own"
}
puts "Slew report: $violated pins over the limit, [dict size $slew_pins] nets split"
lappend summary_lines "slew_buffers $slew_buffers"

repair_design -verbose
repair_timing -setup -setup_margin 0 -sequence vt_swap,sizeup,swap,buffer -repair_tns 100 \
  -max_iterations 1000 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Hold left by repair_timing
# repair_timing -hold left four input registers of cl_req_data at -2.3 ps at
# FF in run r27 (RSZ-0064), with 37 to 41 ps of setup slack at SS. An
# endpoint that still has under 4 ps of hold slack at FF, with at least 25 ps
# of setup slack at SS, gets an LVT BUFx2 on its data pin. In a probe on r27
# an RVT BUFx2 took entry_data[4] from -2.3 to +11.3 ps at FF, and its setup
# slack at SS from 40.8 to 7.2 ps, on estimated wires. The margin covers a
# port's other loads, which the buffer leaves faster: with buffers on the
# misses alone, entry_data[772], on the port of entry_data[4], read -0.3 ps
# after the route (probe of this stage on the r27 route).
set hold_buffers 0
set hold_names {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 4 \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend hold_names [get_full_name [$path_end pin]]
}
# The path ends are read before any query, which makes them stale
foreach name $hold_names {
  set pin [sta::find_pin $name]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < 25} {
    puts "Hold endpoint $name left: setup slack $setup ps at SS"
    continue
  }
  lassign [pin_place [sta::sta_to_db_pin $pin]] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr hold_buffers
  puts [format "Hold endpoint %s: buffered, hold %.1f ps at FF, setup %.1f ps at SS" $name \
    [get_property $pin slack_min] [get_property $pin slack_max]]
}
lappend summary_lines "hold_buffers_direct $hold_buffers"
lappend summary_lines {*}[figures repaired]

# Legalisation
# Only new and resized cells may move. The kit's Vt flavours of a cell differ
# only in their implant layers, so a Vt swap counts as unchanged.
proc layout_name {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
# The fences' unchanged cells are locked as well, and left free only if
# legalisation then stops. In the r24 fences, 85 to 90% full, a register
# that repair sized up found no place among its fence's locked cells
# (DPL-0017), so the fences' cells were left free, and one new BUFx16f in
# lane 3's fence then moved 747 of its cells (runs r24). With the fences
# made taller the first attempt should find room.
set locked {}
set fence_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[layout_name [lindex [dict get $routed_cells $name] 0]] eq [layout_name [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    if {[$inst getGroup] eq "NULL"} {
      lappend locked $inst
    } else {
      lappend fence_locked $inst
    }
  }
}
join_lane_groups
if {[catch {detailed_placement} message]} {
  puts "Legalisation with the fences locked stopped: $message"
  foreach inst $fence_locked {
    $inst setPlacementStatus PLACED
  }
  set fence_locked {}
  detailed_placement
  lappend summary_lines "legalisation fences_free"
} else {
  lappend summary_lines "legalisation fences_locked"
}
foreach inst [concat $locked $fence_locked] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -verbose

# Wires of changed nets
# A net whose terminals changed, or whose cells moved or took another
# layout, is routed again. Every other net gets its wires back.
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [terminals $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} continue
  lassign [dict get $routed_cells $name] master location orient
  if {[layout_name $master] eq [layout_name [[$inst getMaster] getName]]
      && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set wires_destroyed 0
dict for {name wire} $routed_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $changed_nets $name]} {
    odb::dbWire_destroy $wire
    incr wires_destroyed
  } else {
    odb::dbWire_attach $wire $net
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
set added 0
set resized 0
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    incr added
    continue
  }
  set master [lindex [dict get $routed_cells $name] 0]
  if {$master eq [[$inst getMaster] getName]} continue
  if {[layout_name $master] eq [layout_name [[$inst getMaster] getName]]} {
    incr vt_swapped
  } else {
    incr resized
  }
}
lappend summary_lines "cells_added $added" "cells_resized $resized" "cells_vt_swapped $vt_swapped" \
  "cells_removed [expr {[dict size $routed_cells] + $added - [llength [$block getInsts]]}]" \
  "nets_changed [dict size $changed_nets]" "wires_destroyed $wires_destroyed" \
  "nets_unrouted $unrouted"

# The repair's figures are kept before the route, which can take hours
set summary [open $report.summary.txt w]
puts $summary [join $summary_lines "\n"]
close $summary

# Detailed route
# The router keeps the wires that are left, routes the nets without wires in
# their guides, and stops after eight rounds (eco_route.tcl). Each
# attempt runs in a session of its own (eco_route.tcl), so that a router that
# stops leaves this session's database as it was.
# On the slice an attempt in this session stopped about ten minutes in with
# DRT-1231 (a pin without access point) on the scan enable pins of flops that
# repair had not touched. After such a stop the wires of every net on the
# cells named by the access-point messages are destroyed as well, and the
# route is tried again. After three such stops every signal wire is
# destroyed and the router routes the whole block in the guides, which the
# kit's closing notes give as the way out.
proc access_pins {log} {
  set pins {}
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {![string match -nocase "*access point*" $line]} continue
    # Split as text: read as a Tcl list, the escaped brackets of the names
    # were lost and no cell was found (runs r24)
    foreach word [split [regsub -all {[,;:()]} $line " "] " "] {
      if {[string first / $word] > 0} {
        lappend pins $word
      }
    }
  }
  close $channel
  return [lsort -unique $pins]
}

proc destroy_cell_wires {block pins} {
  set count 0
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

set restarts {}
file delete -force $::env(OUT)
set attempt 0
set routed 0
while {!$routed} {
  set input $report.route_input_$attempt.odb
  write_db $input
  set log $report.route_$attempt.log
  set status [catch {exec env IN=$input OUT=$::env(OUT) REPORT=$report.route_$attempt \
      openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit \
      [file dirname [info script]]/eco_route.tcl > $log 2>@1} message]
  if {!$status && [file exists $::env(OUT)]} {
    set routed 1
    file copy -force $report.route_$attempt.route.log $report.route.log
    break
  }
  # Only a stop on pin access is tried again
  set pins [access_pins $log]
  if {[llength $pins] == 0 || $attempt == 3} {
    error "detailed route attempt $attempt stopped: see $log"
  }
  if {$attempt < 2 && [llength $pins] > 0} {
    set destroyed [destroy_cell_wires $block $pins]
    lappend restarts "[llength $pins] pins, $destroyed nets"
    puts "Route attempt $attempt stopped on [llength $pins] pins without access: $destroyed more nets unrouted"
  } else {
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    lappend restarts all
    puts "Route attempt $attempt stopped: every signal wire ($destroyed) destroyed, the block routed in its guides"
  }
  incr attempt
}
set rounds {}
set channel [open $report.route.log]
foreach line [split [read $channel] "\n"] {
  if {[regexp {Number of violations = (\d+)} $line -> count]} {
    lappend rounds $count
  }
}
close $channel
if {[llength $rounds] == 0} {
  error "no round counted in $report.route.log"
}
lappend summary_lines "router_violations [lindex $rounds end]" "router_rounds [llength $rounds]" \
  "router_violations_by_round [join $rounds ,]" "router_attempts [expr {$attempt + 1}]" \
  "router_restarts [llength $restarts] [join $restarts {; }]"
set summary [open $report.summary.txt w]
puts $summary [join $summary_lines "\n"]
close $summary

# Extracted parasitics and reports of the routed result, in a session of its
# own on the written database (extraction drops the router's patches, so it
# never runs ahead of the write)
exec env IN=$::env(OUT) REPORT=$report openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit \
  [file dirname [info script]]/eco_after.tcl > $report.after.log 2>@1
set channel [open $report.after.txt]
lappend summary_lines {*}[split [string trim [read $channel]] "\n"]
close $channel
set summary [open $report.summary.txt w]
puts $summary [join $summary_lines "\n"]
close $summary

# Threshold voltage pass on the routed parasitics
# The repair above times changed nets on estimated wires. In run r27 it
# ended at +0.1 ps at SS, and the routed result read -21.0 ps. A last pass
# swaps only threshold voltages on the extracted parasitics of the routed
# database; a swap keeps every cell's layout and wires, so no routing
# follows (eco_vt.tcl). The routed figures are then taken again.
exec env IN=$::env(OUT) OUT=$::env(OUT) REPORT=$report SPEF=$report.spef openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit \
  [file dirname [info script]]/eco_vt.tcl > $report.vt.log 2>@1
set channel [open $report.vt.txt]
lappend summary_lines {*}[split [string trim [read $channel]] "\n"]
close $channel
exec env IN=$::env(OUT) REPORT=$report openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit \
  [file dirname [info script]]/eco_after.tcl > $report.after_vt.log 2>@1
set channel [open $report.after.txt]
lappend summary_lines {*}[lmap line [split [string trim [read $channel]] "\n"] {regsub {_after} $line {_final}}]
close $channel
set summary [open $report.summary.txt w]
puts $summary [join $summary_lines "\n"]
close $summary
puts [join $summary_lines "\n"]
