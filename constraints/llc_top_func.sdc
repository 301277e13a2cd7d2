# Top constraints in functional mode, in ps and fF. Budgets are the
# specification's limits for the cluster and fabric ports.

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds scan_en low. The scan paths and the clock gates'
# test enables are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads outside the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slew limit
# The slice's view gives a fixed setup time at each input, whatever the slew,
# so a slow edge at a slice pin would cost time inside the slice that the top
# doesn't see. The limit holds every pin near the slew of a buffer beside it.
# It is set on the design because the timer takes no limit on a macro's pin.
set_max_transition 150 [current_design]

# Port delays from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster port
set cluster_inputs [get_ports -filter "direction == input" cl_*]
set cluster_outputs [get_ports -filter "direction == output" cl_*]
set_input_delay {*}$outside -max 380 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 380 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Fabric port
set fabric_inputs [get_ports -filter "direction == input" fb_*]
set fabric_outputs [get_ports -filter "direction == output" fb_*]
set_input_delay {*}$outside -max 470 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 470 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 380 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 380 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
