# units: ps and fF

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# functional mode
# scan shift is timed in the shift mode, so the enable is held low here
set_case_analysis 0 [get_ports scan_en]
# outside test mode the reset synchronizers drive every reset
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock domain crossings
# clk and pclk are asynchronous. Every path between them belongs to the register
# access handshake or to the main reset state and crosses through a
# synchronizer, so its data path is bounded to one main clock period.
# acknowledge, read data and main reset state into the APB block
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# request, address and write data into the configuration block
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# both resets assert asynchronously at their synchronizers, bounded like the crossings
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core and bank ports
set cluster_inputs [get_ports {core_req_valid* core_req_write* core_req_addr* core_req_wdata* core_req_strb* core_req_tag* bank_rsp_rdata*}]
set cluster_outputs [get_ports {core_req_ready* core_rsp_valid* core_rsp_rdata* core_rsp_tag* bank_req_*}]
set_input_delay {*}$main -max 380 $cluster_inputs
set_input_delay {*}$main -min 0 $cluster_inputs
set_output_delay {*}$main -max 380 $cluster_outputs
set_output_delay {*}$main -min 0 $cluster_outputs

# APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan and test
# chain 35 holds the pclk registers, the other chains the clk registers
set main_scan_inputs [get_ports {scan_en test_mode}]
set main_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend main_scan_inputs {*}[get_ports [format {scan_in[%d]} $chain]]
  lappend main_scan_outputs {*}[get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$main -max [expr {943 / 2.0}] $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max [expr {943 / 2.0}] $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]
