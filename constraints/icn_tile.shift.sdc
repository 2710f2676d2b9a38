# units: ps and fF

# clk at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at half the period
# Links keep the top's 50 ps from pin to pin in every mode (see the
# functional constraints).
set data_inputs [all_inputs -no_clocks]
set link_inputs [get_ports {long_in_req* long_out_ret* short_in_req* short_out_ret*}]
set other_inputs {}
foreach port $data_inputs {
  if {[lsearch -exact $link_inputs $port] < 0} {
    lappend other_inputs $port
  }
}
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_input_delay {*}$outside -min 50 $link_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
