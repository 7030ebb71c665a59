source flow/scripts/load.tcl
source flow/scripts/corners.tcl
read_db $::env(FLOW_IN)
flow_read_corners
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, and M5 has 19,
# so the tree is built and timed with M5's figures.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Every register-file clock pin has a clock gate of its own beside it. The tree builder would give
# the gates a tree of their own and clock the macros well before the registers. The gates' clock
# pins are taken off the net here and hung on the register tree once it is built, while each
# macro pin stays on its own gate's output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks {}
if {[info exists macro_clock_pins]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
          [[[$driver getInst] findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 31 "[$inst getName]/$pin is not driven by a clock gate on the clock net"
      }
      set clock [[$driver getInst] findITerm CLK]
      lappend macro_clocks [list $clock [[$clock getNet] getName] $iterm]
      $clock disconnect
    }
  }
}
puts "macro clock gates taken off the tree: [llength $macro_clocks]"

# SCAN INPUTS
# The chains are stitched after the port buffers went in, so a scan_in pin drives the first flop
# of its chain directly, across the level. A buffer at the pin lets timing repair treat the wire.
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set net [$term getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  regsub -all {\W} [$term getName] _ name
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set box [$term getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# TREE
# Levels are balanced across the clock gates, so that gated and free registers arrive together.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The net at the top of a clock net's domain: the clock port's net or a clock gate's output.
proc domain_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A buffer of a leaf's master on the leaf's input net, driving a clock net of its own.
proc leaf_twin {leaf name net_name} {
  set block [ord::get_db_block]
  set twin [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $net
  [$twin findITerm VDD] connect [$block findNet VDD]
  [$twin findITerm VSS] connect [$block findNet VSS]
  return [list $twin $net]
}

# LEAF SLEW
# The builder sizes its buffers to the Liberty slew limit, while sign-off holds every clock pin
# to 60 ps at the typical corner. Where a level sets clock_leaf_slew (ps at SS), each buffer
# whose flops or clock gates see more is upsized through clock_leaf_sizes until they see less.
if {[info exists clock_leaf_slew]} {
  proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked]} {
        lappend sinks $iterm
      }
    }
    return $sinks
  }

  proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [leaf_sinks $net] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }

  # Upsizes a leaf from its present size until its pins meet the target, and returns their worst
  # slew at SS.
  proc size_leaf {leaf} {
    global clock_leaf_sizes clock_leaf_slew
    set net [[$leaf findITerm Y] getNet]
    set size [lsearch -exact $clock_leaf_sizes [[$leaf getMaster] getName]]
    set worst [leaf_slew $net]
    while {$worst > $clock_leaf_slew && $size < [llength $clock_leaf_sizes] - 1} {
      replace_cell [$leaf getName] [lindex $clock_leaf_sizes [incr size]]
      estimate_parasitics -placement
      set worst [leaf_slew $net]
    }
    return $worst
  }

  proc sink_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  proc leaf_xy {leaf} {
    global dbu
    lassign [$leaf getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Buffers of clock_leaf_sizes that drive clock pins.
  proc clock_leaves {} {
    global clock_leaf_sizes
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf [$driver getInst]
      if {[lsearch -exact $clock_leaf_sizes [[$leaf getMaster] getName]] < 0} continue
      if {![llength [leaf_sinks $net]]} continue
      lappend leaves $leaf
    }
    return $leaves
  }

  set leaves [clock_leaves]

  set resized 0
  set missed {}
  set built_sizes {}
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    dict set built_sizes $leaf [[$leaf getMaster] getName]
    set before [leaf_slew $net]
    set worst [size_leaf $leaf]
    if {$worst != $before} {
      puts [format "leaf slew: %s now %s, %.1f ps to %.1f ps at SS over %d pins" [$leaf getName] \
        [[$leaf getMaster] getName] $before $worst [llength [leaf_sinks $net]]]
      incr resized
    }
    if {$worst > $clock_leaf_slew} {
      lappend missed $leaf
    }
  }
  puts "leaf slew: $resized buffers upsized"

  # FAR SINKS
  # The builder's clustering can leave a few sinks on a leaf far outside its cluster, and their
  # wire then holds the slew over the target at the largest size. A leaf that misses there loses
  # its farthest sinks, one at a time, until it meets the target. Each group of them within
  # clock_cluster_diameter of each other joins the nearest leaf of the same clock domain that
  # still meets the target with them, or else gets a leaf of its own at its centre, fed from the
  # missing leaf's input. A neighbour must drive clock pins alone, and the builder's delay
  # buffers never qualify, since the port branch step removes them. No branch is hung on a leaf
  # of far sinks later, because a reset leaf 56 um away on one took 68 ps at SS.
  set split_count 0
  foreach leaf $missed {
    set net [[$leaf findITerm Y] getNet]
    lassign [leaf_xy $leaf] lx ly
    set far {}
    while {[leaf_slew $net] > $clock_leaf_slew && [llength [leaf_sinks $net]] > 1} {
      set farthest ""
      set longest -1.0
      foreach iterm [leaf_sinks $net] {
        lassign [sink_xy $iterm] x y
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance > $longest} {
          set farthest $iterm
          set longest $distance
        }
      }
      $farthest disconnect
      lappend far $farthest
      estimate_parasitics -placement
    }
    replace_cell [$leaf getName] [dict get $built_sizes $leaf]
    estimate_parasitics -placement
    size_leaf $leaf
    puts [format "leaf slew: %s drops %d far sinks, now %s, %.1f ps at SS over %d pins (%s)" \
      [$leaf getName] [llength $far] [[$leaf getMaster] getName] [leaf_slew $net] [llength [leaf_sinks $net]] \
      [join [lmap iterm $far {[$iterm getInst] getName}]]]

    set groups {}
    foreach iterm $far {
      lassign [sink_xy $iterm] x y
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [sink_xy [lindex $groups $i 0]] gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $clock_cluster_diameter} {
          lset groups $i [concat [lindex $groups $i] [list $iterm]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $iterm]
      }
    }

    set root [domain_root $net]
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      foreach iterm $group {
        lassign [sink_xy $iterm] x y
        set cx [expr {$cx + $x / [llength $group]}]
        set cy [expr {$cy + $y / [llength $group]}]
      }
      set neighbours {}
      foreach other $leaves {
        if {$other eq $leaf || [regexp {^(delaybuf|clock_delay)_} [$other getName]]} continue
        set other_net [[$other findITerm Y] getNet]
        if {[domain_root $other_net] ne $root} continue
        if {[llength [leaf_sinks $other_net]] != [llength [$other_net getITerms]] - 1} continue
        lassign [leaf_xy $other] ox oy
        set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
        if {$distance <= $clock_cluster_diameter} {
          lappend neighbours [list $distance $other]
        }
      }
      set home ""
      foreach neighbour [lsort -real -index 0 $neighbours] {
        set other [lindex $neighbour 1]
        set other_net [[$other findITerm Y] getNet]
        set master [[$other getMaster] getName]
        foreach iterm $group {
          $iterm connect $other_net
        }
        estimate_parasitics -placement
        if {[size_leaf $other] <= $clock_leaf_slew} {
          set home $other
          break
        }
        foreach iterm $group {
          $iterm disconnect
        }
        replace_cell [$other getName] $master
        estimate_parasitics -placement
      }
      if {$home eq ""} {
        lassign [leaf_twin $leaf clkbuf_far_$split_count clknet_far_$split_count] home home_net
        $home setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $home setPlacementStatus PLACED
        foreach iterm $group {
          $iterm connect $home_net
        }
        replace_cell [$home getName] [lindex $clock_leaf_sizes 0]
        estimate_parasitics -placement
        size_leaf $home
        lappend leaves $home
        incr split_count
      }
      puts [format "leaf slew: %d far sinks at %.1f %.1f um now on %s (%s), %.1f ps at SS" \
        [llength $group] $cx $cy [$home getName] [[$home getMaster] getName] \
        [leaf_slew [[$home findITerm Y] getNet]]]
    }
  }
}

# CLOCK ARRIVAL
# Latest arrival at SS, which the macro clocks and the port branches are timed by.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# PORT REGISTER BRANCHES
# Each port path is timed from the registers' mean clock arrival, with 5% of derate on both clock
# paths. A late input register loses setup at SS and needs hold buffers at FF, and a late output
# register loses setup at SS. Where a level sets port_branch_balance, the tree is adjusted after
# the builder, timed at SS. The builder delays the free registers' tree by a chain of lightly
# loaded LVT buffers, whose delay falls less from SS to FF than that of the clock gates' branches,
# so the free registers arrive late at FF and their input ports cannot meet hold there without
# breaking setup at SS. The chain is replaced by small RVT cells, which lose more of their delay
# from SS to FF, sized to the same arrival at SS. Then each clock gate whose
# registers include port registers and that arrives more than clock_branch_tolerance (ps) after
# the mean at SS is hung on an earlier net of the ungated tree, the one that brings its registers
# closest to the mean. Early branches stay, since an early input register meets hold with fewer
# buffers and an early output register has setup to spare. The flops that take the reset port
# directly, and the free registers of named inputs, get leaf buffers of their own (below).
proc branch_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[branch_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[$iterm isClocked]} {
      lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Mean arrival at SS (late), or at FF (early) with fast set.
proc mean_arrival {pins {fast 0}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin [expr {$fast ? "arrival_min_rise" : "arrival_max_rise"}]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets of the ungated tree below a net, with each driver's place and arrival. By default delay
# cells and the reset flops' leaves are left out, since a branch hung there would move with them,
# and so are the small leaves of far sinks, which a branch's wire would slow.
proc tree_candidates {net {skip {^(clock_delay|reset_clkbuf|clkbuf_far)_}}} {
  global dbu
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp $skip [[$driver getInst] getName]]} {
    return {}
  }
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend found [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [clock_arrival [iterm_pin $driver]]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found {*}[tree_candidates [[$inst findITerm Y] getNet] $skip]
  }
  return $found
}

# Hangs a branch on the net within reach that brings its registers' mean closest to the target,
# with earlier_only on an earlier net alone. The best guesses are each timed, and the branch stays
# where it was unless one of them does better.
proc move_branch {root_pin sinks target candidates tries earlier_only} {
  global clock_branch_reach clock_leaf_slew dbu
  set here [mean_arrival $sinks]
  set insertion [expr {$here - [clock_arrival [iterm_pin $root_pin]]}]
  lassign [[$root_pin getInst] getLocation] px py
  set guesses {}
  foreach candidate $candidates {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - double($px) / $dbu) + abs($y - double($py) / $dbu)}]
    set guess [expr {$arrival + 0.25 * $distance + $insertion}]
    if {$distance > $clock_branch_reach || ($earlier_only && $guess >= $here)} continue
    lappend guesses [list [expr {abs($guess - $target)}] $net]
  }
  set best [$root_pin getNet]
  set best_error [expr {abs($here - $target)}]
  set timed 0
  foreach guess [lsort -real -index 0 $guesses] {
    if {$timed >= $tries} break
    set net [lindex $guess 1]
    if {$net eq $best} {
      incr timed
      continue
    }
    $root_pin disconnect
    $root_pin connect $net
    estimate_parasitics -placement

    # A branch whose wire slows the leaf that it hangs on past the slew target stays off it, since
    # the leaf may already be at its largest size. Such a net does not count as a try.
    if {[info exists clock_leaf_slew] && [leaf_slew $net] > $clock_leaf_slew} continue
    incr timed
    set error [expr {abs([mean_arrival $sinks] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $root_pin disconnect
  $root_pin connect $best
  estimate_parasitics -placement
}

# Puts a delay cell in front of a branch root, at the root's place.
proc add_delay_cell {root_pin} {
  global block clock_delay_cells
  set name clock_delay_[incr ::clock_delay_count]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_delay_cells 0]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm A] connect [$root_pin getNet]
  $root_pin disconnect
  $root_pin connect $net
  [$cell findITerm Y] connect $net
  [$cell findITerm VDD] connect [$block findNet VDD]
  [$cell findITerm VSS] connect [$block findNet VSS]
  lassign [[$root_pin getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# Delays each early branch to its target, one cell per clock_delay_step (ps) missing, and sizes
# each cell in turn to the size that brings its branch closest.
proc delay_branches {branches} {
  global clock_delay_cells clock_delay_step
  set chains {}
  foreach branch $branches {
    lassign $branch root_pin sinks target
    set chain {}
    set count [expr {max(0, int(round(($target - [mean_arrival $sinks]) / $clock_delay_step)))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend chain [add_delay_cell $root_pin]
    }
    lappend chains $chain
  }
  foreach pass {1 2} {
    estimate_parasitics -placement
    foreach branch $branches chain $chains {
      lassign $branch root_pin sinks target
      foreach cell $chain {
        set best [[$cell getMaster] getName]
        set best_error [expr {abs([mean_arrival $sinks] - $target)}]
        foreach size $clock_delay_cells {
          replace_cell [$cell getName] $size
          set error [expr {abs([mean_arrival $sinks] - $target)}]
          if {$error < $best_error} {
            set best $size
            set best_error $error
          }
        }
        replace_cell [$cell getName] $best
      }
    }
  }
  estimate_parasitics -placement
  return [llength [concat {*}$chains]]
}

proc report_branches {branches step all_sinks} {
  set mean_slow [mean_arrival $all_sinks]
  set mean_fast [mean_arrival $all_sinks 1]
  foreach branch $branches {
    lassign $branch root_pin sinks target
    puts [format "port branch %s: %-45s %4d registers, %6.1f ps off the target, %6.1f and %6.1f ps off the mean at SS and FF" \
      $step [[$root_pin getInst] getName] [llength $sinks] [expr {[mean_arrival $sinks] - $target}] \
      [expr {[mean_arrival $sinks] - $mean_slow}] [expr {[mean_arrival $sinks 1] - $mean_fast}]]
  }
}

# How far a leaf's registers fall short of setup_margin at SS and of hold_margin at every corner,
# through their data inputs and outputs (ps, zero or less).
proc leaf_shortfall {sinks} {
  global setup_margin hold_margin
  set worst 0.0
  foreach pin $sinks {
    set inst [get_full_name [$pin instance]]
    foreach name {D QN} {
      set data [get_pins -quiet $inst/$name]
      if {$data ne ""} {
        set worst [expr {min($worst, [get_property $data slack_max] - $setup_margin)}]
      }
    }
    set data [get_pins -quiet $inst/D]
    if {$data eq ""} continue
    foreach path [find_timing_paths -path_delay min -scenes [flow_corners] -to $data] {
      set worst [expr {min($worst, [get_property $path slack] - $hold_margin)}]
    }
  }
  return $worst
}

# Hangs a leaf on one of the clock_leaf_tries nets of its domain nearest the target at SS, at
# each size of clock_leaf_steps, and keeps the pair with the least shortfall, then the least
# distance from the targets at SS and FF. A pair that puts the leaf more than clock_leaf_reach
# (ps) from the registers' mean at either corner is not taken.
proc hang_leaf {root_pin sinks mean_slow mean_fast} {
  global clock_branch_reach clock_leaf_steps clock_leaf_tries clock_leaf_reach reset_clock_delay dbu
  set leaf [$root_pin getInst]
  set target_slow [expr {$mean_slow + $reset_clock_delay}]
  set target_fast [expr {$mean_fast + $reset_clock_delay * $mean_fast / $mean_slow}]
  set insertion [expr {[mean_arrival $sinks] - [clock_arrival [iterm_pin $root_pin]]}]
  lassign [$leaf getLocation] px py
  set guesses {}
  foreach candidate [tree_candidates [domain_root [$root_pin getNet]] {^(reset_clkbuf|clkbuf_far)_}] {
    lassign $candidate net x y arrival
    set distance [expr {abs($x - double($px) / $dbu) + abs($y - double($py) / $dbu)}]
    if {$distance > $clock_branch_reach} continue
    lappend guesses [list [expr {abs($arrival + 0.25 * $distance + $insertion - $target_slow)}] $net]
  }
  set nets [list [$root_pin getNet]]
  foreach guess [lsort -real -index 0 $guesses] {
    if {[llength $nets] > $clock_leaf_tries} break
    if {[lindex $guess 1] ni $nets} {
      lappend nets [lindex $guess 1]
    }
  }
  set best {}
  foreach net $nets {
    $root_pin disconnect
    $root_pin connect $net
    estimate_parasitics -placement
    foreach size $clock_leaf_steps {
      replace_cell [$leaf getName] $size
      set slow [mean_arrival $sinks]
      set fast [mean_arrival $sinks 1]
      if {abs($slow - $mean_slow) > $clock_leaf_reach || abs($fast - $mean_fast) > $clock_leaf_reach} continue
      set shortfall [leaf_shortfall $sinks]
      set distance [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
      if {![llength $best] || $shortfall > [lindex $best 0] + 0.1 ||
          (abs($shortfall - [lindex $best 0]) <= 0.1 && $distance < [lindex $best 1])} {
        set best [list $shortfall $distance $net $size]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 31 "no net within reach hangs [$leaf getName] within $clock_leaf_reach ps of the mean"
  }
  lassign $best shortfall distance net size
  $root_pin disconnect
  $root_pin connect $net
  replace_cell [$leaf getName] $size
  estimate_parasitics -placement
  puts [format "port leaf %s: %s on %s, %.1f ps short, %.1f ps from the targets at SS and FF (%s)" \
    [$leaf getName] $size [$net getName] $shortfall $distance \
    [join [lmap pin $sinks {get_full_name [$pin instance]}]]]
}

if {[info exists port_branch_balance] && $port_branch_balance} {
  set clock_delay_count 0
  set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
  set clock_root_net [[$block findBTerm $clock_port] getNet]
  set all_sinks [branch_sinks $clock_root_net]
  set target [mean_arrival $all_sinks]
  puts [format "port branches: target %.1f ps at SS, the mean of %d registers" $target [llength $all_sinks]]

  # FREE REGISTERS
  # The builder names their tree's root net after the clock net.
  set regs_root [[[$block findNet [$clock_root_net getName]_regs] getFirstOutput] getInst]
  set removed 0
  while {1} {
    set driver [[[$regs_root findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set delay [$driver getInst]
    set output [[$delay findITerm Y] getNet]
    [$regs_root findITerm A] disconnect
    [$regs_root findITerm A] connect [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    incr removed
  }
  estimate_parasitics -placement
  set free [list [list [$regs_root findITerm A] [branch_sinks [[$regs_root findITerm Y] getNet]] $target]]
  report_branches $free "free, without $removed delay buffers" $all_sinks
  set cells [delay_branches $free]
  report_branches $free "free, after $cells delay cells" $all_sinks

  # CLOCK GATES
  set target [mean_arrival $all_sinks]
  # Port registers are those that a functional input reaches, or that reach a functional output,
  # through logic. The reset flops follow below, and scan ports are left out.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ne $reset_port && $name ni $test_controls && ![string match scan_* $name]} {
      lappend inputs $name
    }
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
  set port_registers {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [branch_sinks [[$inst findITerm GCLK] getNet]]
    foreach pin $sinks {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend branches [list [$inst findITerm CLK] $sinks $target]
        break
      }
    }
  }
  report_branches $branches start $all_sinks
  foreach branch $branches {
    lassign $branch root_pin sinks
    if {[mean_arrival $sinks] - $target > $clock_branch_tolerance} {
      move_branch $root_pin $sinks $target [tree_candidates $clock_root_net] 2 1
    }
  }
  estimate_parasitics -placement
  report_branches $branches advanced $all_sinks

  # PORT LEAVES
  # The flops that take the reset port directly, and the registers that an input named in
  # port_leaf_inputs reaches, move to leaf buffers of their own, one for each of the builder's
  # leaves that holds them, fed from that leaf's own input. The port delays are read
  # from the registers' mean first, so that each leaf can be judged on the slack of its registers.
  if {[info exists clock_leaf_steps]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
  }
  set leaf_flops {}
  foreach pin [get_fanout -from [get_ports $reset_port] -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set leaf_flops [$inst getName] $inst
    }
  }
  if {[info exists port_leaf_inputs]} {
    foreach pin [get_fanout -from [get_ports $port_leaf_inputs] -endpoints_only -flat] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![string match ICG* [[$inst getMaster] getName]]} {
        dict set leaf_flops [$inst getName] $inst
      }
    }
  }
  set by_leaf {}
  dict for {name inst} $leaf_flops {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict lappend by_leaf [[$clock getNet] getName] $clock
    }
  }
  set leaf_target [expr {[mean_arrival $all_sinks] + $reset_clock_delay}]
  set leaf_branches {}
  dict for {net_name clocks} $by_leaf {
    set old_leaf [[[$block findNet $net_name] getFirstOutput] getInst]
    set sum_x 0
    set sum_y 0
    foreach clock $clocks {
      lassign [[$clock getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $leaf_branches]
    lassign [leaf_twin $old_leaf reset_clkbuf_$index reset_clknet_$index] leaf net
    foreach clock $clocks {
      $clock disconnect
      $clock connect $net
    }
    $leaf setLocation [expr {$sum_x / [llength $clocks]}] [expr {$sum_y / [llength $clocks]}]
    $leaf setPlacementStatus PLACED
    lappend leaf_branches [list [$leaf findITerm A] [lmap clock $clocks {iterm_pin $clock}] $leaf_target]
  }
  estimate_parasitics -placement
  report_branches $leaf_branches "leaf" $all_sinks

  # A delay cell moves a leaf by 30 to 50 ps at SS, and a leaf aimed at SS alone came out late at
  # FF, so each leaf is placed by its slack at every corner instead. It is tried on the nets of
  # its own domain nearest the target, each with every buffer size in clock_leaf_steps. It takes
  # the one that leaves its registers the least short of setup_margin at SS and of hold_margin at
  # every corner, and among those without a shortfall the one nearest the registers' mean (plus
  # reset_clock_delay) at both SS and FF. No trial may move a leaf more than clock_leaf_reach (ps)
  # from the mean at either corner, since sign-off holds port registers to 30 ps of it.
  # A level without clock_leaf_steps keeps the earlier step: each leaf is hung on the net of its
  # domain nearest the target at SS, and a leaf still short by half a step gets delay cells.
  if {[info exists clock_leaf_steps]} {
    set mean_slow [mean_arrival $all_sinks]
    set mean_fast [mean_arrival $all_sinks 1]
    foreach branch $leaf_branches {
      lassign $branch root_pin sinks target
      hang_leaf $root_pin $sinks $mean_slow $mean_fast
    }
    report_branches $leaf_branches "leaf, hung" $all_sinks
  } else {
    foreach branch $leaf_branches {
      lassign $branch root_pin sinks target
      move_branch $root_pin $sinks $target \
        [tree_candidates [domain_root [$root_pin getNet]] {^(reset_clkbuf|clkbuf_far)_}] 3 0
    }
    report_branches $leaf_branches "reset, hung" $all_sinks
    set cells [delay_branches $leaf_branches]
    report_branches $leaf_branches "reset, after $cells delay cells" $all_sinks
  }
  report_branches $free "free, at the end" $all_sinks
  report_branches $branches "at the end" $all_sinks
  puts [format "port branches: registers' mean %.1f ps at SS, %.1f ps at FF (early)" \
    [mean_arrival $all_sinks] [mean_arrival $all_sinks 1]]
}

# LEAF SLEW AFTER THE PORT BRANCHES
# The port branch step hangs leaves of its own on nets of the tree, and a reset leaf's input at
# the end of a long wire put a small leaf back over the target. Every leaf that misses is upsized
# once more, before the macro clock buffers are hung and sized. The stage stops if a leaf still
# misses, since no later stage would repair it.
if {[info exists clock_leaf_slew]} {
  set failed 0
  foreach leaf [clock_leaves] {
    set net [[$leaf findITerm Y] getNet]
    set before [leaf_slew $net]
    if {$before <= $clock_leaf_slew} continue
    set worst [size_leaf $leaf]
    puts [format "leaf slew, after the port branches: %s now %s, %.1f ps to %.1f ps at SS over %d pins" \
      [$leaf getName] [[$leaf getMaster] getName] $before $worst [llength [leaf_sinks $net]]]
    if {$worst > $clock_leaf_slew} {
      incr failed
    }
  }
  if {$failed} {
    utl::error FLW 33 "$failed clock leaves miss the $clock_leaf_slew ps slew target at SS at their largest size"
  }
  puts "leaf slew: every leaf within $clock_leaf_slew ps at SS"
}

# MACRO CLOCK BUFFERS
# The gates of each pin channel share one buffer, and one trunk buffer feeds the six channel
# buffers from a single net of the ungated register tree. The macro pins should see their clock
# macro_clock_lead (ps) before the registers' mean arrival at SS. The lead is taken at the macro
# pin, so the gate's own delay counts in it. The early clock covers the macros' 50 ps input hold
# without delay chains, and gives the read path the same time back. With a tap of its own for
# each channel, the taps' wires slowed the nets that they hung on and moved those registers against
# the others, on the trunk above the clock gates the registers' mean that the port budgets count
# from. The trunk takes only nets reached from the gates' clock net through buffers, never a gated
# branch, a delay cell, a reset leaf or a leaf of far sinks. The macro clocks are hung after the
# port branches, so that the target is the registers' final mean and no branch is hung on a macro
# clock net.
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

proc mean_macro_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_pins [iterm_name [lindex $pin 4]]]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc place_buffer {master name x y} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

if {[llength $macro_clocks]} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set total [expr {$total + [clock_arrival [get_pins [$inst getName]/CLK]]}]
    incr count
  }
  set target [expr {$total / $count - $macro_clock_lead}]
  puts [format "registers' mean clock arrival %.1f ps over %d flops, macro target %.1f ps" \
    [expr {$total / $count}] $count $target]

  # Gates by channel, west to east.
  set pins {}
  foreach entry $macro_clocks {
    lassign $entry clock net_name macro_pin
    lassign [$clock getAvgXY] found x y
    lappend pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $net_name $macro_pin]
  }
  set groups {}
  set group {}
  set last_x -1e9
  foreach pin [lsort -real -index 0 $pins] {
    if {[lindex $pin 0] - $last_x > $macro_clock_channel && [llength $group]} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last_x [lindex $pin 0]
  }
  lappend groups $group

  # Channel buffers at their gates' clock pins, the trunk buffer at their centre.
  set channels {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set buffer [place_buffer $macro_clock_buffer macro_clkbuf_[llength $channels] $x $y]
    foreach pin $group {
      [lindex $pin 2] connect [[$buffer findITerm Y] getNet]
    }
    lappend channels [list $buffer $group $x $y]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap channel $channels {lindex $channel 2}]] / [llength $channels]}]
  set y [expr {[tcl::mathop::+ {*}[lmap channel $channels {lindex $channel 3}]] / [llength $channels]}]
  set trunk [place_buffer $macro_clock_trunk_buffer macro_clkbuf_trunk $x $y]
  foreach channel $channels {
    [[lindex $channel 0] findITerm A] connect [[$trunk findITerm Y] getNet]
  }

  # The trunk takes, of the nets in reach ranked by their driver's arrival, the one and the size
  # that bring the macro pins closest to the target on average.
  set candidates {}
  foreach net [tree_nets [$block findNet [lindex $pins 0 3]]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^(macro_clkbuf|delaybuf|clock_delay|reset_clkbuf|clkbuf_far)_} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs(double($dx) / $dbu - $x) + abs(double($dy) / $dbu - $y)}]
    if {$distance > $macro_clock_reach} continue
    set arrival [clock_arrival [get_pins [iterm_name $driver]]]
    lappend candidates [list $net [expr {abs($arrival + $macro_clock_path_delay - $target)}]]
  }
  if {![llength $candidates]} {
    utl::error FLW 30 "no net of the ungated register tree within $macro_clock_reach um of the macro clock trunk"
  }
  set input [$trunk findITerm A]
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 $macro_clock_tries] {
    set net [lindex $candidate 0]
    $input connect $net
    foreach size $macro_clock_buffer_sizes {
      replace_cell [$trunk getName] $size
      estimate_parasitics -placement
      set error [expr {abs([mean_macro_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set best [list $net $size]
        set best_error $error
      }
    }
    $input disconnect
  }
  lassign $best net size
  $input connect $net
  replace_cell [$trunk getName] $size
  estimate_parasitics -placement
  puts [format "macro clock: trunk %s at %.1f %.1f um fed from %s, %.1f ps off the target on average" \
    $size $x $y [$net getName] $best_error]

  # Each channel buffer then takes the size that brings its own pins closest to the target. A
  # second pass corrects for the load that later channels put on the trunk.
  foreach pass {1 2} {
    foreach channel $channels {
      lassign $channel buffer group
      set best [[$buffer getMaster] getName]
      set best_error 1e9
      foreach size $macro_clock_buffer_sizes {
        replace_cell [$buffer getName] $size
        estimate_parasitics -placement
        set error [expr {abs([mean_macro_arrival $group] - $target)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      replace_cell [$buffer getName] $best
      estimate_parasitics -placement
      puts [format "macro clock: pass %d, %s %s at x %.1f um, %d gates, %.1f ps off the target" \
        $pass [$buffer getName] $best [lindex $channel 2] [llength $group] $best_error]
    }
  }
  foreach pin $pins {
    lassign $pin x y clock net_name macro_pin
    set arrival [clock_arrival [get_pins [iterm_name $macro_pin]]]
    puts [format "macro clock arrival: %-45s %6.1f ps, %+5.1f ps on the target, gate %5.1f ps" \
      [iterm_name $macro_pin] $arrival [expr {$arrival - $target}] \
      [expr {$arrival - [clock_arrival [get_pins [iterm_name $clock]]]}]]
  }
}

# MACRO CLOCK NETS
# Every macro clock net must have exactly one load, the macro pin, and be driven by the gate in
# that macro's own wrapper that the pin's own enable opens. A gate that clocked another macro
# would drop that macro's accesses, and no timing report shows it.
proc enable_source {net} {
  # Repair may buffer an enable net, so both ends are traced back through buffers.
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

if {[info exists macro_clock_pins]} {
  set faults {}
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [regsub {\.[^.]+$} [$inst getName] {}].
    foreach pin $macro_clock_pins enable $macro_clock_enables {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[iterm_name $iterm] is not connected"
        continue
      }
      set drivers {}
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        } else {
          incr loads
        }
      }
      if {$loads != 1} {
        lappend faults "[iterm_name $iterm] shares [$net getName] with [expr {$loads - 1}] other loads"
      }
      set gate [lindex $drivers 0]
      if {[llength $drivers] != 1 || ![string match ICG* [[$gate getMaster] getName]]} {
        lappend faults "[iterm_name $iterm] is not driven by one clock gate"
      } elseif {![string equal -length [string length $wrapper] $wrapper [$gate getName]]} {
        lappend faults "[iterm_name $iterm] is driven by [$gate getName], outside its own wrapper"
      } elseif {[enable_source [[$gate findITerm ENA] getNet]] ne [enable_source [[$inst findITerm $enable] getNet]]} {
        lappend faults "[iterm_name $iterm] is driven by [$gate getName], which $enable does not open"
      } elseif {[[$gate findITerm CLK] getNet] eq "NULL"} {
        lappend faults "[$gate getName] has no clock"
      }
      incr checked
    }
  }
  foreach fault $faults {
    puts "macro clock net: $fault"
  }
  if {[llength $faults]} {
    utl::error FLW 32 "[llength $faults] of $checked macro clock pins are not alone on their own gate"
  }
  puts "macro clock nets: each of $checked pins alone on its own gate"
}

# LEGALIZATION
# The tree's buffers are placed where the builder wanted them. They are legalized before timing
# repair, so that repair sees the tree as it will stay.
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > [flow_report skew_before]
flow_report_corners [flow_report corners_before]

# TIMING REPAIR
# Setup at SS, hold at SS and FF, then legalization of the new cells.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A level may keep setup slack through hold repair (hold_setup_margin, ps) for routing to use.
repair_timing -hold -hold_margin $hold_margin \
  -setup_margin [expr {[info exists hold_setup_margin] ? $hold_setup_margin : 0}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
flow_report_corners [flow_report corners]
report_clock_skew > [flow_report skew]
report_clock_latency > [flow_report latency]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report setup]
report_checks -path_delay min -scenes [flow_corners] -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report hold]
report_design_area > [flow_report area]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv]
flow_report_clock_slew

flow_save
