# Slice constraints in functional mode, in ps and fF. One set serves all eight
# placements in both orientations.

# Port budgets
# Each figure is the top's share of the period at the port, as the input
# delay before the slice's input register or the output delay after its
# output register. The first budgets gave the top 75% at inputs and 70% at
# outputs. These were set once from the first flat timing of both routed
# levels by scripts/rebudget.tcl (runs r17), each from its worst instance,
# and are frozen.
set clock_period 943.0
set input_budgets [dict create \
  cl_req_addr*     707.0 \
  cl_req_data*     707.0 \
  cl_req_id*       707.0 \
  cl_req_last*     707.0 \
  cl_req_opcode*   711.0 \
  cl_req_src*      707.0 \
  cl_req_valid*    707.0 \
  cl_rsp_gnt*      644.0 \
  fb_req_gnt*      659.0 \
  fb_rsp_data*     707.0 \
  fb_rsp_id*       721.0 \
  fb_rsp_last*     718.0 \
  fb_rsp_opcode*   730.0 \
  fb_rsp_valid*    552.0 \
  rst_n*           707.0 \
  scan_en*         707.2 \
  scan_in*         707.2 \
  slice_id*        707.2 \
]

set output_budgets [dict create \
  cl_req_crd*      725.0 \
  cl_rsp_data*     666.0 \
  cl_rsp_id*       500.0 \
  cl_rsp_last*     512.0 \
  cl_rsp_len*      670.0 \
  cl_rsp_opcode*   513.0 \
  cl_rsp_req*      705.0 \
  cl_rsp_src*      503.0 \
  cl_rsp_valid*    525.0 \
  fb_req_addr*     598.0 \
  fb_req_data*     667.0 \
  fb_req_id*       617.0 \
  fb_req_last*     552.0 \
  fb_req_len*      711.0 \
  fb_req_opcode*   566.0 \
  fb_req_req*      703.0 \
  fb_req_valid*    667.0 \
  scan_out*        660.1 \
]

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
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

# The SRAM views are typical only, so their delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# Drivers and loads at the top's side
# The abstract views are written without drivers, because the timing model
# would count the clock port's driver into every arc.
if {![info exists abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port delays from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

dict for {pattern budget} $input_budgets {
  set_input_delay {*}$outside -max $budget [get_ports -filter "direction == input" $pattern]
  set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" $pattern]
}

dict for {pattern budget} $output_budgets {
  set_output_delay {*}$outside -max $budget [get_ports -filter "direction == output" $pattern]
  set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" $pattern]
}
