# the grid reaches every supply pin of a legal placement; the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
utl::info FLW 927 "the grid reaches every supply pin"
