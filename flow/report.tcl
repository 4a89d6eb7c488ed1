set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/${stage}_setup.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports/${stage}_endpoints.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
utl::info FLW 940 "$stage: worst setup slack [format %.1f [sta::worst_slack -max]] ps"
