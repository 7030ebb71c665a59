source flow/scripts/load.tcl
source flow/scripts/route.tcl

# NETS INTO A REGISTER FILE
# The repair stage's route can leave a net running into a register file: on the bank rebuilt on
# the scan-gated RTL, the clock root clknet_0_s8_clk set a VIA45 at (86.41, 32.65) um in data
# macro 2's pin strip, whose M4 reached 9 nm into the macro's obstruction, in every route of the
# repair stage, with and without its non-default rule and with a routing blockage over the strip.
# Its global route guide led it from the crowded clock-buffer strip above the macros down along
# the macro's east edge, and its new guide after an incremental global route did the same. Each
# net that the repair stage's router flagged against a register file therefore loses its wires and
# guides, and gets one guide on M1 to M5 across its pins, from one routing cell above the register
# files' row to three routing cells above its highest pin, so that the detailed router finds its
# way in the strip above the macros. Every other wire stays.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

set route_markers $::env(FLOW_DIR)/reports/eco_drc.rpt
if {![file exists $route_markers]} {
  utl::error FLW 83 "no marker report of the repair stage's route at $route_markers"
}
set file [open $route_markers]
set text [read $file]
close $file
set nets {}
foreach {-> sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  set into_macro 0
  foreach {-> name} [regexp -all -inline {inst:(\S+)} $sources] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 84 "marker report names instance $name, which the database does not hold"
    }
    if {[[$inst getMaster] isBlock]} {
      set into_macro 1
    }
  }
  if {!$into_macro} continue
  foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 85 "marker report names net $name, which the database does not hold"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
proc grid_floor {value step} { return [expr {($value / $step) * $step}] }
proc grid_ceil {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }

foreach net [dict values $nets] {
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$y0 < $macro_top} {
    utl::error FLW 86 "[$net getName] has a pin below the top of the register files' row"
  }
  set box [list [grid_floor $x0 $step_x] [expr {[grid_ceil $macro_top $step_y] + $step_y}] \
    [grid_ceil $x1 $step_x] [expr {[grid_ceil $y1 $step_y] + 3 * $step_y}]]
  flow_destroy_wires $net
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::Rect guide_box {*}$box] 0
  }
  puts "guide: [$net getName] on M1 to M5 over ([join [lmap v $box {format %.3f [expr {$v / 1000.0}]}] {, }]) um"
}
if {![dict size $nets]} {
  puts "guide: no net of the repair stage's markers runs into a register file"
} else {
  # The router takes up the neighbours' wires in the crowded strip as well: a trial of five passes
  # on the signed-off database ended with 20 markers, three of them shorts between other nets, so
  # the route runs up to 15 passes (route.tcl) and ends early once no marker is left.
  flow_detailed_route {14} 0
}
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 87 "nets left unrouted"
}
flow_save
