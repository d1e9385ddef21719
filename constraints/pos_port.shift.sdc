# CORE CLOCK
set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode holds scan on, so every register loads from its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVE AND LOAD
set data_inputs [get_ports -filter "direction == input" {map_* tm_* cfg_* bist_* rst_n scan_in*}]
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
# Clock ports are driven alike; views for the level above are written without this line.
if {![info exists ::env(VIEW_WITHOUT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk}]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set shift_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $shift_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
