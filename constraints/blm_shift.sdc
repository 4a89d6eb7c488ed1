# scan shift mode, in ps and fF

# clocks
# both clock ports carry the same 100 MHz shift clock, so the two are timed together
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en and test_mode are high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# scan_en and test_mode are high while the chains shift
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl

# no chain joins the two clocks, every scan flop takes its scan input while the chains shift, and
# test_mode bypasses the synchronizers, which no chain holds; a path between the clocks therefore
# ends on a data input whose value this mode never uses, and its hold buffers would only slow the
# functional paths that share that input (the configuration copy, run r24)
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# every port, 30% of the shift period
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set held [get_ports {clk_core clk_ring scan_en test_mode}]
# chains 30 and 31 hold the ring domain's flops, so their scan ports go with the ring clock
set ring_in [concat [get_ports -filter "direction == input" ring_*] [get_ports {rst_ring_n scan_in[30] scan_in[31]}]]
set ring_out [concat [get_ports -filter "direction == output" ring_*] [get_ports {scan_out[30] scan_out[31]}]]
set core_in [delete_from_list [all_inputs] [concat $held $ring_in]]
set core_out [delete_from_list [all_outputs] $ring_out]

set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

set_input_delay {*}$ring -max 3000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out
