source flow/scripts/load.tcl
read_db $::env(FLOW_IN)
set corner $::env(FLOW_CORNER)
flow_read_libraries $corner

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow clock-to-output.
# The model is written from a copy of the SDC without set_driving_cell, because the model would
# count a port's driver into its arcs (the clock port's into every arc). Figures rest on placement
# parasitics and ideal clocks, so they are estimates until the partition is routed.
set ::timing_view 1
set file [open $::env(FLOW_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set view_sdc $::env(FLOW_DIR)/abstract.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set name [dict get {SS slow TT typical FF fast} $corner]
set view $::env(FLOW_DIR)/$::env(FLOW_LEVEL)_$name.lib
write_timing_model -library_name $::env(FLOW_LEVEL)_$name -cell_name $::env(FLOW_LEVEL) $view

# CLOCK INSERTION
# Before the tree the model takes the clock gates' unbuffered loads as insertion (over 1 ns), and
# the top then subtracts it from every output arc. The arcs themselves count from an ideal clock,
# so the insertion is written as zero until views come from the built tree.
set file [open $view]
set text [read $file]
close $file
set count [regsub -all {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} \
  $text {\10.00000\20.00000} text]
set file [open $view w]
puts -nonewline $file $text
close $file
if {$count == 0} {
  utl::error FLW 9 "no clock insertion found in $view"
}
puts "clock insertion zeroed in $count arcs"

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef $::env(FLOW_DIR)/$::env(FLOW_LEVEL).lef
}
