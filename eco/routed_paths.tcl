# ROUTED PATHS FOR THE ECO REVISION'S MEND STAGE
# The same procedures as the base top's repair stage (flow/sau_top/eco.tcl), which keeps its own
# copy, since moving them out of that script would rerun the base top's repair stage.
# A net's routed wire as a graph of its points, the shortest path over it between two pins, and
# the point at a fraction of such a path that lies off every partition.
proc routed_wire_graph {net} {
  set dec [odb::dbWireDecoder]
  $dec begin [$net getWire]
  set segments {}
  set nodes {}
  set ids {}
  set previous ""
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set id [$dec getJunctionValue]
      set previous [expr {[dict exists $ids $id] ? [dict get $ids $id] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$dec getPoint] x y
      set node "$x $y"
      dict set ids [$dec getJunctionId] $node
      dict set nodes $node 1
      if {$previous ne "" && $previous ne $node} {
        lappend segments [list $previous $node]
      }
      set previous $node
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      dict set ids [$dec getJunctionId] $previous
    }
  }
  # A wire may be stored as separate segments that meet inside one another, so each segment is
  # cut at every point of the wire that lies on it.
  set graph {}
  foreach node [dict keys $nodes] {
    dict set graph $node {}
  }
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
        lappend on [list [expr {abs($x - $ax) + abs($y - $ay)}] $node]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] da na
      lassign [lindex $on $i] db nb
      if {$na eq $nb} continue
      dict lappend graph $na [list $nb [expr {$db - $da}]]
      dict lappend graph $nb [list $na [expr {$db - $da}]]
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best ""
  set best_distance 1e18
  foreach node [dict keys $graph] {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shortest path over the graph, as a list of nodes from source to target.
proc graph_path {graph source target} {
  set distance [dict create $source 0]
  set from {}
  set open [list $source]
  set done {}
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} { set best $node }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    if {$best eq $target} break
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $through
        dict set from $next $best
      }
    }
  }
  if {![dict exists $distance $target]} { return {} }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $from [lindex $path 0]]]
  }
  return $path
}

# The point of the path nearest to the given fraction of its length that lies outside every block
# (with margin), and the path's length, in database units.
proc path_point {path fraction blocks margin} {
  set total 0
  set marks {}
  set previous ""
  foreach node $path {
    if {$previous ne ""} {
      lassign $previous px py
      lassign $node x y
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    lappend marks $total
    set previous $node
  }
  set goal [expr {$total * $fraction}]
  set best ""
  set best_gap 1e18
  # Walk the segments in steps, so that a long segment offers points inside it too.
  set previous ""
  set previous_mark 0
  foreach node $path mark $marks {
    if {$previous ne ""} {
      lassign $previous px py
      lassign $node x y
      set steps [expr {max(1, int(($mark - $previous_mark) / 500))}]
      for {set i 0} {$i <= $steps} {incr i} {
        set qx [expr {$px + ($x - $px) * $i / $steps}]
        set qy [expr {$py + ($y - $py) * $i / $steps}]
        set qmark [expr {$previous_mark + ($mark - $previous_mark) * double($i) / $steps}]
        set inside 0
        foreach box $blocks {
          lassign $box x0 y0 x1 y1
          if {$qx > $x0 - $margin && $qx < $x1 + $margin && $qy > $y0 - $margin && $qy < $y1 + $margin} { set inside 1; break }
        }
        if {$inside} continue
        set gap [expr {abs($qmark - $goal)}]
        if {$gap < $best_gap} { set best [list $qx $qy]; set best_gap $gap }
      }
    }
    set previous $node
    set previous_mark $mark
  }
  return [list $best $total]
}

# REPEATERS ON DETOURED NETS
# A signal net with an input pin over slew_limit less slew_room (ps) at SS, on a routed path
# longer than detour_min (um) to that pin, gets a repeater half way along the shortest path from
# its driver to that pin, at the nearest point of either L-shaped path between them that lies
# block_margin (um) or more off every partition. The middle of the routed path itself served the
# base top, but on the ECO revision it lay at the far end of the detour (a repeater at (42.7,
# 124.5) um for loads at (181, 168) um, 671 ps at the loads after the new route), since both
# halves are routed again. The repeater takes the loads over that slew and those that lie nearer
# to it than to the driver. Clock nets and nets marked do-not-touch stay. Returns the number of
# repeaters.
proc detour_repeaters {slew_limit slew_room detour_min block_margin repeater} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set detour_nets {}
  foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit - $slew_room} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $detour_nets [$net getName]] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]
        || [$net getWire] eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    dict set detour_nets [$net getName] [list $driver $pin $slew]
  }
  set count 0
  foreach {name entry} $detour_nets {
    lassign $entry driver load_pin slew
    set load [sta::sta_to_db_pin $load_pin]
    set net [$block findNet $name]
    set graph [routed_wire_graph $net]
    set driver_node [nearest_node $graph {*}[iterm_centre $driver]]
    set path [graph_path $graph $driver_node [nearest_node $graph {*}[iterm_centre $load]]]
    set length [lindex [path_point $path 0.5 {} 0] 1]
    lassign [iterm_centre $driver] dx dy
    lassign [iterm_centre $load] lx ly
    set point ""
    set gap 1e18
    foreach bend [list [list $lx $dy] [list $dx $ly]] {
      set candidate [lindex [path_point [list [list $dx $dy] $bend [list $lx $ly]] 0.5 $blocks \
        [expr {$block_margin * $dbu}]] 0]
      if {$candidate eq ""} continue
      lassign $candidate cx cy
      set distance [expr {abs($cx - ($dx + $lx) / 2.0) + abs($cy - ($dy + $ly) / 2.0)}]
      if {$distance < $gap} {
        set point $candidate
        set gap $distance
      }
    }
    if {$length < $detour_min * $dbu || $point eq ""} {
      puts [format "detour: %s at %.1f ps, route %.1f um, no repeater" $name $slew [expr {$length / double($dbu)}]]
      continue
    }
    lassign $point px py
    set loads {}
    foreach sink [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == input"] {
      lassign [iterm_centre [sta::sta_to_db_pin $sink]] lx ly
      if {[get_property $sink slew_max] > $slew_limit - $slew_room
          || abs($lx - $px) + abs($ly - $py) < abs($lx - $dx) + abs($ly - $dy)} {
        lappend loads $sink
      }
    }
    insert_buffer -buffer_cell $repeater -load_pins $loads \
      -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name mend_repeater_$count -net_name mend_net_$count
    puts [format "detour: %s at %.1f ps, route %.1f um, repeater at (%.1f, %.1f) um for %d loads" $name $slew \
      [expr {$length / double($dbu)}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [llength $loads]]
    incr count
  }
  return $count
}

# ROUTE VIEWS' LIBERTY
# Each partition's Liberty view of every corner under its route view's name, read for that corner,
# as the global route stage (eco/sau_top_groute.tcl) writes them, so that a partition may take its
# route view (route_views.tcl) in a session that times.
proc route_view_libs {folder} {
  global macro_libs
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    foreach corner [flow_corners] {
      set path [string map [list CORNER $corner] [lsearch -inline -glob $macro_libs */${master}_CORNER.lib]]
      set source [open $path]
      set text [read $source]
      close $source
      regsub {library\s*\(\s*"?([^)"]+)"?\s*\)} $text {library (\1_route)} text
      regsub "cell\\s*\\(\\s*\"?${master}\"?\\s*\\)" $text "cell (${master}_route)" text
      set copy $folder/${master}_route_$corner.lib
      set sink [open $copy w]
      puts -nonewline $sink $text
      close $sink
      read_liberty -corner $corner $copy
    }
  }
}
