# units: ps and fF

# clocks at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan shift
# the shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# test mode puts the reset pins in place of the synchronizers
set_case_analysis 1 [get_ports test_mode]
# the tester holds the main reset inactive while it shifts
set_case_analysis 1 [get_ports rst_n]
# the tester holds the APB reset inactive while it shifts
set_case_analysis 1 [get_ports presetn]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock domain crossings
# Chains never mix the two domains, and the clocks stay asynchronous in shift,
# so any path left between them keeps the functional mode's bound.
# acknowledge, read data and main reset state into the APB block
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# request, address and write data into the configuration block
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# every port at half the period of its clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* {scan_in[35]}}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr {scan_out[35]}}]
set apb_names {}
foreach port [concat $apb_inputs $apb_outputs] {
  lappend apb_names [get_full_name $port]
}
set main_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [concat $apb_names rst_n presetn]} {
    lappend main_inputs $port
  }
}
set main_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $apb_names} {
    lappend main_outputs $port
  }
}
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
