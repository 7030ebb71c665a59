source flow/scripts/load.tcl
source flow/scripts/corners.tcl

# HOLD BY VT ON THE MENDED ROUTE
# The mend stage's route gives the clock root clknet_0_s8_clk a new wire, and with it the s8
# registers their clock later: on the mended bank the s7 to s8 pipeline paths read -2.9 ps of hold
# at FF on the final stage's extraction (s7_way[0] to s8_way[0], the s8 leaf 45 ps after the s7
# leaf), where the repair stage's route left them met. So the mended layout is extracted in a
# session of its own, and each cell on a path still short of hold_room (ps) at FF takes its twin
# of the next slower Vt (SL to L, L to R), which keeps its footprint and wires, for up to four
# rounds. The swap is undone where a path through the cell then keeps less than setup_room (ps)
# at SS. Clock cells and fixed cells stay. No wire changes.
set hold_room 2.0
set setup_room 5.0
set spef $::env(FLOW_DIR)/hold_before.spef
exec env FLOW_SPEF=$spef openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
flow_open_corners
flow_read_spef $spef
flow_read_constraints
flow_report_corners [flow_report corners_before]

set swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -slack_max $hold_room] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[regexp {_ASAP7_75t_SL$} $master]} {
      regsub {_SL$} $master {_L} twin
    } elseif {[regexp {_ASAP7_75t_L$} $master]} {
      regsub {_L$} $master {_R} twin
    } else {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
        set clock_cell 1
      }
    }
    if {$clock_cell || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    replace_cell [get_cells $name] $twin
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup [get_property [lindex [find_timing_paths -through $outputs -path_delay max -scenes slow] 0] slack]
    if {$setup ne "" && $setup < $setup_room} {
      replace_cell [get_cells $name] $master
      puts [format "hold vt: %s stays, setup %.1f ps at SS with the twin" $name $setup]
      continue
    }
    dict set swaps $name $master
    incr count
  }
  set worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "hold vt: round %d, %d cells to a slower Vt, worst hold %.1f ps at FF" $round $count $worst]
  if {$count == 0 || $worst >= $hold_room} break
}
flow_report_corners [flow_report corners]
set out [open [flow_report changes] w]
puts $out [format "cells to a slower Vt %4d" [dict size $swaps]]
puts $out "slower vt: [dict keys $swaps]"
close $out
flow_save
