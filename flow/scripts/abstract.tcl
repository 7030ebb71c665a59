source flow/scripts/load.tcl
read_db $::env(FLOW_IN)
set corner $::env(FLOW_CORNER)
flow_read_libraries $corner

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow clock-to-output.
# ::timing_view leaves every port driver out of the SDC, because the model would count a driver
# into its arcs. The tree is built, so the clock is propagated and the arcs carry its insertion,
# on the routed layout's parasitics.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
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
