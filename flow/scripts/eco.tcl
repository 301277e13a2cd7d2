# Timing repair on the routed slice, ahead of fill

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/routing_layers.tcl
set block [ord::get_db_block]
set report $::env(REPORT)

# Extracted parasitics
# Extraction writes every wire again in its own order and drops the router's
# patches (56,011 on the slice), after which the router found over a million
# violations in the wires that it keeps. The routed database is therefore
# extracted in a session of its own. One extraction serves both corners, as
# at sign-off.
set extraction [open $report.extract.tcl w]
puts $extraction "read_db $::env(IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report.before.spef"
close $extraction
exec openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit $report.extract.tcl \
  > $report.extract.log 2>@1

# Placement estimates go under the SPEF, so that only the nets that repair
# changes are estimated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $report.before.spef
}
source [file dirname [info script]]/tree_constraints.tcl

# Slack at both corners
proc slack_summary {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "setup_wns_%s_ps_%s %.1f" $corner $stage [sta::worst_slack -max -scene $corner]]
    lappend lines [format "setup_tns_%s_ps_%s %.1f" $corner $stage [sta::total_negative_slack -max -scene $corner]]
    lappend lines [format "hold_wns_%s_ps_%s %.1f" $corner $stage [sta::worst_slack -min -scene $corner]]
  }
  return $lines
}
set slack_before [slack_summary before]
puts [join $slack_before "\n"]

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
set routed_net_of [dict create]
set routed_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set names [terminals $net]
  dict set routed_nets [$net getName] $names
  foreach name $names {
    dict set routed_net_of $name [$net getName]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set routed_guides [$net getName] $guides
}

# Repair
# Setup is repaired by Vt swaps alone, which keep every wire, and hold with no
# margin. Every changed net is routed again through the congested rows round
# the tag SRAMs, where one round of the router added 8,000 violations for 946
# nets and 2,600 for 211. On a routed database repair_timing times changed
# nets by incremental global route, which strips their wires (1,899 nets for
# the Vt swaps), so only the first hold pass runs in that mode, and the rest
# on placement estimates.
repair_timing -hold -hold_margin 0
est::set_parasitics_src placement
repair_timing -setup -sequence vt_swap -repair_tns 100 -max_iterations 1000 -skip_last_gasp
repair_timing -hold -hold_margin 0

# Legalisation
# Only new and resized cells may move. The kit's Vt flavours of a cell share
# one layout on the routing and cut layers, so a Vt swap counts as unchanged.
proc layout_name {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} continue
  if {[layout_name [lindex [dict get $routed_cells $name] 0]] eq [layout_name [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [terminals $net]
      || [$net getWire] eq "NULL"} {
    dict set reroute $name $net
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
      dict set reroute [$net getName] $net
    }
  }
}

# Wires of changed nets
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Guides
# A net to route takes the guides of the nets as routed, its own or those of
# the nets that its terminals were on, which global route laid out round the
# congestion. The incremental global route in repair lays out its guides on
# an empty grid. The router keeps only the guides on a path between
# terminals. A net with terminals from several nets, or none, also gets a box.
set tech [ord::get_db_tech]
set gcell_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set boxed 0
dict for {name net} $reroute {
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  $net clearGuides
  set sources {}
  if {[dict exists $routed_nets $name]} {
    lappend sources $name
  }
  foreach terminal [terminals $net] {
    if {[dict exists $routed_net_of $terminal]} {
      lappend sources [dict get $routed_net_of $terminal]
    }
  }
  set sources [lsort -unique $sources]
  foreach source $sources {
    foreach guide [dict get $routed_guides $source] {
      lassign $guide layer via_layer x_min y_min x_max y_max
      set box [odb::Rect]
      $box init $x_min $y_min $x_max $y_max
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
    }
  }
  if {[llength $sources] == 1} continue
  set box [$net getTermBBox]
  $box init [expr {[$box xMin] / $gcell * $gcell}] [expr {[$box yMin] / $gcell * $gcell}] \
    [expr {([$box xMax] / $gcell + 1) * $gcell}] [expr {([$box yMax] / $gcell + 1) * $gcell}]
  foreach layer {M2 M3 M4 M5} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
  }
  incr boxed
}
puts "ECO: [dict size $reroute] nets to route, $boxed of them with boxes"

# Detailed route
# The router routes only the nets without wires in its first rounds, but each
# round visits the whole slice (27 and 28 minutes on four threads), so it
# stops after the first.
detailed_route \
  -output_drc $report.drc.rpt \
  -droute_end_iter 0 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

# Extracted parasitics of the new wires
# The database is written first, since extraction drops the router's patches
write_db $::env(OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report.spef
}

# Reports
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report.hold.rpt

# Summary
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    incr added
  } elseif {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set summary [open $report.summary.txt w]
puts $summary [join $slack_before "\n"]
puts $summary [join [slack_summary after] "\n"]
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_removed [expr {[dict size $routed_cells] + $added - [llength [$block getInsts]]}]"
puts $summary "nets_rerouted [dict size $reroute]"
puts $summary "router_violations $violations"
close $summary
puts [read [open $report.summary.txt]]
