# Yosys synthesis for both levels, run by ORFS in place of its own script

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis
# The steps of Yosys's synth -flatten -noabc with the Kogge-Stone adder map,
# written out so that every opt step gets -keepdc: registers without a reset
# whose next states agree (u_fabric_request.second_pending and
# writeback_sent, the write entry's data_valid and is_write) were merged, and
# those loaded with a constant were dropped, so that sign-off's rtl check
# found no partner for seven registers of the RTL and failed 526 others that
# read them (runs r32). State machines are not recoded (no fsm step), which
# kept the walk's step and the predictor's pending way from their names.
if {$::env(SYNTH_ARGS) ne "-noabc"} {
  error "synth.tcl writes out synth -noabc only, not SYNTH_ARGS = $::env(SYNTH_ARGS)"
}
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

# Clock gates
# Each group of registers that shares an enable gets one gate, whose test
# enable is tied low here and joined to scan_en by the scan stage
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
