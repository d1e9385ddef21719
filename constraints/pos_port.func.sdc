# CORE CLOCK
set period 7.2337
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds scan off, so the scan multiplexers take their functional data input.
set_case_analysis 0 [get_ports scan_en]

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

# MAPPER
set mapper_budget 3.6
set_input_delay {*}$outside -max $mapper_budget [get_ports {map_tx_req map_tx_slot* map_rx_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {map_tx_req map_tx_slot* map_rx_*}]
set_output_delay {*}$outside -max $mapper_budget [get_ports {map_tx_valid map_tx_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {map_tx_valid map_tx_data*}]

# TRAFFIC MANAGER
set tm_budget 3.2
set tm_inputs [get_ports -filter "direction == input" tm_*]
set tm_outputs [get_ports -filter "direction == output" tm_*]
set_input_delay {*}$outside -max $tm_budget $tm_inputs
set_input_delay {*}$outside -min 0.0 $tm_inputs
set_output_delay {*}$outside -max $tm_budget $tm_outputs
set_output_delay {*}$outside -min 0.0 $tm_outputs

# SPINE
set spine_budget [expr {$period / 2.0}]
set spine_inputs [get_ports -filter "direction == input" {cfg_* bist_* rst_n scan_in*}]
set spine_outputs [get_ports -filter "direction == output" {cfg_* cnt_* bist_* scan_out*}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
