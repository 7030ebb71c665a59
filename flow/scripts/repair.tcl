source flow/scripts/load.tcl
flow_open
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
estimate_parasitics -placement

# DESIGN RULES
# The scan enable reaches every flop, so its tree is built here with the other nets.
flow_free_test_controls
repair_design
flow_restore_constraints
estimate_parasitics -placement

# SETUP
# Slow corner only, with a margin for the loss in legalization. Hold waits for the clock tree.
repair_timing -setup -setup_margin 15 -repair_tns 100
report_worst_slack -max
report_tns
report_design_area

flow_save
