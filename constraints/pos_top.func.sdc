# CORE CLOCK
set period 7.2337
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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
set data_inputs [get_ports -filter "direction == input" {map* tm* nb_* apb_* rst_n presetn scan_in*}]
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
# Clock ports are driven alike; views for the level above are written without this line.
if {![info exists ::env(VIEW_WITHOUT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk pclk}]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# MAPPER
set mapper_inputs [get_ports -filter "direction == input" map*]
set mapper_outputs [get_ports -filter "direction == output" map*]
set_input_delay {*}$core -max 3.3 $mapper_inputs
set_input_delay {*}$core -min 0.0 $mapper_inputs
set_output_delay {*}$core -max 3.3 $mapper_outputs
set_output_delay {*}$core -min 0.0 $mapper_outputs

# TRAFFIC MANAGER
set tm_inputs [get_ports -filter "direction == input" tm*]
set tm_outputs [get_ports -filter "direction == output" tm*]
set_input_delay {*}$core -max 2.9 $tm_inputs
set_input_delay {*}$core -min 0.0 $tm_inputs
set_output_delay {*}$core -max 2.9 $tm_outputs
set_output_delay {*}$core -min 0.0 $tm_outputs

# NEIGHBOR BUS
set_input_delay {*}$core -max 3.6 [get_ports nb_in_*]
set_input_delay {*}$core -min 0.0 [get_ports nb_in_*]
set_output_delay {*}$core -max 3.6 [get_ports nb_out_*]
set_output_delay {*}$core -min 0.0 [get_ports nb_out_*]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN
set core_scan_bits {}
for {set bit 0} {$bit < 17} {incr bit} {
  lappend core_scan_bits $bit
}
set core_scan_in [get_ports [lmap bit $core_scan_bits {string cat "scan_in\[" $bit "\]"}]]
set core_scan_out [get_ports [lmap bit $core_scan_bits {string cat "scan_out\[" $bit "\]"}]]
set_input_delay {*}$core -max 3.6 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.6 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max 3.6 [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max 3.6 [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[17]}]

# RESETS
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]

# The raw resets are asynchronous to both clocks and enter only reset synchronizers.
# Bound them to one core period so that every synchronizer samples a settled level.
set_max_delay -from [get_ports {rst_n presetn}] -ignore_clock_latency $period
# Hold is meaningless for an asynchronous input, since its edge has no relation to the capture clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
# The request and acknowledge toggles and the held address and data cross through two-flop synchronizers.
# Bound every path between the clocks to one core period, so the held words settle before the toggle is sampled.
set_max_delay -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency $period
set_max_delay -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency $period
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# PARTITION SCAN INPUTS
# The partition's timing view serves both modes, so it keeps the arcs from scan_in to its first scan
# flops. In functional mode scan_en is 0 inside the partition and those flops load their functional
# data, so no value on scan_in reaches a register. flow/check_scan_inputs.tcl proves it on the placed
# partition (each scan_in load, through buffers, is an SCD pin whose SCE comes from scan_en). The
# same paths are timed in shift mode.
set_false_path -to [get_pins {u_port*/scan_in[*]}]
