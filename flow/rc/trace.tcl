source $::env(FLOW_DIR)/load.tcl

set database $::env(RC_DATABASE)
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach table $::env(RC_TABLES) {
  source $table
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_HOOKS)/stages.tcl
hold_clock_trunks $::env(CLK_TRUNK_LAYERS)

set out $::env(RC_OUT)
set mode $::env(RC_PARASITICS)

# same parasitics as the check: extraction read back, or a fresh global route's estimate
if {$mode eq "extracted"} {
  read_spef $out/../check/extracted.spef
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# the worst setup path to each endpoint, clock tree included
foreach name $::env(RC_TRACE_ENDPOINTS) {
  report_checks -to [sta::find_pin $name] -path_delay max -format full_clock_expanded \
    -fields {net cap slew} -digits 2 > $out/path_${mode}_[regsub -all {[^A-Za-z0-9_]} $name _].rpt
}
