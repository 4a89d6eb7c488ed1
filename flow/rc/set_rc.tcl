# wire values of every stage: the platform's, then the layer table fitted on this block
source $::env(PLATFORM_SET_RC_TCL)
source $::env(FLOW_DIR)/rc/layer_rc.tcl
