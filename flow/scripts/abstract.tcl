source flow/scripts/load.tcl
read_db $::env(FLOW_IN)
set corner $::env(FLOW_CORNER)
flow_read_libraries $corner

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow clock-to-output.
# The model is written from a copy of the SDC without set_driving_cell, because the model would
# count a port's driver into its arcs (the clock port's into every arc). The tree is built, so
# the clock is propagated and the arcs carry its insertion, on the routed layout's parasitics.
set ::timing_view 1
set ::clock_tree_built 1
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc $::env(FLOW_DIR)/abstract.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $view_sdc
read_spef $::env(FLOW_DIR)/final.spef
set name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name $::env(FLOW_LEVEL)_$name -cell_name $::env(FLOW_LEVEL) \
  $::env(FLOW_DIR)/$::env(FLOW_LEVEL)_$name.lib

# LAYOUT VIEW
# Each layer that the partition uses is one obstruction over the whole block, so that the top's
# router reads a few shapes a layer in place of every wire (the bank's view held 15,000
# obstruction rectangles and the ingress's 27,000), and the top routes over it only on higher
# layers. The pins stay as they are.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_DIR)/$::env(FLOW_LEVEL).lef
}
