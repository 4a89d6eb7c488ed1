# functional mode, in ps and fF

# core clock period in ps: the configuration's CORE_PERIOD_PS, as a Tcl or an environment
# variable, else the 1,000 MHz grade's 1000; the 850 MHz grade sets 1176. Every figure below
# that follows the period is written from it.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1000
}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
# test controls are held low in functional operation
set_case_analysis 0 [get_ports test_mode]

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

# AXI read manager
set core [at_mean_arrival clk_core]
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 530 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 530 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# tile jobs
set job_in [get_ports -filter "direction == input" job_*]
set job_out [get_ports -filter "direction == output" job_*]
set_input_delay {*}$core -max 470 $job_in
set_input_delay {*}$core -min 0 $job_in
set_output_delay {*}$core -max 470 $job_out
set_output_delay {*}$core -min 0 $job_out

# triangle setup
set tri_in [get_ports -filter "direction == input" tri_*]
set tri_out [get_ports -filter "direction == output" tri_*]
set_input_delay {*}$core -max 420 $tri_in
set_input_delay {*}$core -min 0 $tri_in
set_output_delay {*}$core -max 420 $tri_out
set_output_delay {*}$core -min 0 $tri_out

# register ring
set ring [at_mean_arrival clk_ring]
set ring_in [get_ports -filter "direction == input" ring_*]
set ring_out [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
# both resets are asynchronous to either clock and reach only their synchronizers while
# test_mode is 0; the bound keeps their arrival at all stages within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# asynchronous resets: removal is covered by the two-stage release of each synchronizer
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# scan ports, 30% of their clock's period
# the chains shift only in shift mode, which has its own constraints; these delays keep the
# chain ends timed once the chains are stitched. Chains 30 and 31 hold the ring domain's flops.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend scan_core_in [get_ports "scan_in\[$chain\]"]
  lappend scan_core_out [get_ports "scan_out\[$chain\]"]
}
set scan_ring_in [get_ports {scan_in[30] scan_in[31]}]
set scan_ring_out [get_ports {scan_out[30] scan_out[31]}]
set_input_delay {*}$core -max [expr {round(0.3 * $core_period)}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {round(0.3 * $core_period)}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 3000 $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max 3000 $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# crossings between clk_core and clk_ring
# the configuration and status crossings are four-phase handshakes through two-flop
# synchronizers, and their holding registers stay still while the far side samples them; the
# bound keeps every bit of a crossing within one core period of the others
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# ring to core crossing: the synchronizers take the place of a hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# core to ring crossing, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# core to ring crossing: the synchronizers take the place of a hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
