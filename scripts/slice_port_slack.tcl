# Worst slack of each slice port in the slice alone, under its own budgets

foreach name {SLICE_NETLIST SLICE_SPEF SDC OUT} {
  if {![info exists ::env($name)]} {
    puts "slice_port_slack: FAIL $name is not set"
    exit 1
  }
}
foreach name {SLICE_NETLIST SLICE_SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts "slice_port_slack: FAIL $::env($name) cannot be read"
    exit 1
  }
}

# Slow corner libraries
suppress_msg 1111 1140 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*]] {
    read_liberty $file
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x28.lib

read_verilog $::env(SLICE_NETLIST)
link_design llc_slice
read_spef $::env(SLICE_SPEF)

# The tree is built, so the port delays count from the registers' mean
# clock arrival
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst setup slack over the bits of each bus, in the libraries' unit (ps)
set worst [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk}} continue
  set bus [regsub {\[\d+\]$} $name ""]
  # An unread input has no path, yet a slack of minus its arrival
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} continue
  set slack [get_property $port slack_max]
  if {![dict exists $worst $bus] || $slack < [lindex [dict get $worst $bus] 1]} {
    dict set worst $bus [list [get_property $port direction] $slack]
  }
}

set channel [open $::env(OUT) w]
puts $channel "# port direction setup_ps"
foreach bus [lsort [dict keys $worst]] {
  lassign [dict get $worst $bus] direction slack
  set figure [expr {$slack > 1e6 ? "INF" : [format %.1f $slack]}]
  puts $channel [join [list $bus $direction $figure] "\t"]
}
close $channel
puts "slice_port_slack: [dict size $worst] ports written to $::env(OUT)"
