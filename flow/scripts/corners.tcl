# TIMING CORNERS
# From the clock tree on, setup is timed at SS and hold at SS and FF in one session. A level that
# also misses hold at the typical corner in sign-off names it in flow_corners, so that every
# repair sees it. The macros have a typical view only, which the SDC derates, so the same view
# goes into every corner. A hardened partition brings its own view of each corner.
proc flow_corners {} {
  expr {[info exists ::flow_corners] ? $::flow_corners : {slow fast}}
}

proc flow_read_corners {} {
  global platform macro_libs
  source $platform/liberty_suppressions.tcl
  define_corners {*}[flow_corners]
  foreach corner [flow_corners] {
    set library [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_${vt}_${library}_nldm_211120.lib.gz INVBUF_${vt}_${library}_nldm_220122.lib.gz
                     OA_${vt}_${library}_nldm_211120.lib.gz SEQ_${vt}_${library}_nldm_220123.lib
                     SIMPLE_${vt}_${library}_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

proc flow_open_corners {} {
  global platform
  read_db $::env(FLOW_IN)
  flow_read_corners
  source $platform/setRC.tcl
}

# The extraction serves every corner, since the kit has one set of rules.
proc flow_read_spef {spef} {
  foreach corner [flow_corners] {
    read_spef -corner $corner $spef
  }
}

# The port delays count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. It is read once the stage has the parasitics that it times with, because a
# register picked on wires of zero length lay 8 ps from the mean on the routed ingress.
proc flow_read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}

# Worst and total slack of setup and hold at each corner, one line a corner.
proc flow_report_corners {file} {
  set out [open $file w]
  foreach corner [flow_corners] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $check] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]
    }
    puts $out [format "%-7s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s" $corner {*}$figures]
  }
  close $out
}

# Worst slew at the clock pins of flops, latches, clock gates and macros, at SS.
proc flow_report_clock_slew {} {
  set macro_pins [expr {[info exists ::macro_clock_pins] ? $::macro_clock_pins : {}}]
  set worst 0.0
  set where ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {!([$master isBlock] && $name in $macro_pins) && !($name eq "CLK" && [regexp {^(SDFH|DLL|ICG)} [$master getName]])} continue
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] eq "NULL"} continue
      set slew [get_property [get_pins [$inst getName]/$name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [$inst getName]/$name
      }
    }
  }
  puts [format "worst clock pin slew at SS %.1f ps at %s" $worst $where]
}

# RESET FAN-OUT
# The earlier repairs built the reset's fan-out with buffers that drive nothing but other buffers,
# most of them beside the pin, where each adds a stage in front of the long wires to both ends of
# the south edge. Every such buffer behind the port buffer is taken out and its loads join its
# driver's net, until none is left. With flat_branches, every buffer below the port buffer's own
# loads goes as well, so that each branch reaches its gates through one buffer. On the ingress
# the east branch had a second row of buffers, 23 ps each at SS, within 15 um of its first.
# Returns the rows and spans that the removed buffers left free.
proc flow_reset_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend found $inst {*}[flow_reset_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc flow_flatten_reset {port flat_branches} {
  set block [ord::get_db_block]
  set spans {}
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set trunk [[$port_buffer findITerm Y] getNet]
  foreach step {chains branches} {
    if {$step eq "branches" && !$flat_branches} break
    set removed 0
    set found 1
    while {$found} {
      set found 0
      foreach inst [flow_reset_buffers $trunk] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] \
          {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
        set only_buffers [expr {[llength $loads] > 0}]
        foreach iterm $loads {
          if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
            set only_buffers 0
          }
        }
        if {[llength [$output getBTerms]]} continue
        if {$step eq "chains" && !$only_buffers} continue
        if {$step eq "branches" && $input eq $trunk} continue

        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $input
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
        break
      }
    }
    puts "reset: $removed buffers removed ([expr {$step eq "chains" ? "that fed only buffers" : "below the branches"}])"
  }
  return $spans
}

# The nets of the reset's buffer tree, from the port on.
proc flow_reset_tree_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [list $net {*}[lmap inst [flow_reset_buffers $net] {[$inst findITerm Y] getNet}]]
}

# TIE CELLS
# Each tie cell with several loads gives way to one beside each load. Routed again as a whole, the
# ingress's TIELO net to the port buffers of its constant outputs ran 115 um along the die and put
# 355 ps of slew on 19 of them, against 320.
proc flow_split_ties {} {
  set tie_ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName] -> kind]} {
      dict set tie_ports [[$inst getMaster] getName] [expr {$kind eq "LO" ? "L" : "H"}]
    }
  }
  dict for {cell port} $tie_ports {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
  }
}

# OUTPUT REGISTERS
# Output ports that miss setup are driven by port registers on the reset's late leaves. Returns
# each register that drives an output within slack (ps) of missing setup at SS, with its twin of
# the given Vt, which keeps its footprint and its wires.
proc flow_late_output_registers {vt slack} {
  set found {}
  foreach path [find_timing_paths -path_delay max -scenes slow -to [all_outputs] -group_path_count 100 \
      -slack_max $slack] {
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_$vt faster]} {
      dict set found [$inst getName] $faster
    }
  }
  return $found
}

# HOLD BUFFERS
# repair_timing -hold leaves hold misses behind the input port buffers, on inputs that still have
# setup to spare at SS, such as the skid's, and on the ingress it stops on endpoints that it
# cannot mend (RSZ-0064). Each net that drives loads short of target (ps) of hold at any corner
# gets a BUFx2 in front of those loads, when every one of them has room (ps) of setup slack at SS
# for it, and where a late load has no room, in front of the last gate input on its path that
# has, such as a port's branch into a flop that the reset also reaches. The buffer is put in by
# hand, since insert_buffer stops on a net with one load. A load split off a net leaves the
# others on it faster, so the loads of such a net with less hold than near (ps) go too.
proc flow_insert_hold_buffer {iterms name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set output [odb::dbNet_create $block ${name}_net]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# New nets have no parasitics until the route, so a load that one buffer mends still looks short
# in a later pass, and the caller sets how many passes run. Returns the buffers that went in.
proc flow_buffer_late_loads {prefix target room passes near} {
  set buffers {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # A timing query in between invalidates the paths, so their endpoints and pins are taken first.
    set ends [lmap path [find_timing_paths -path_delay min -scenes [flow_corners] -group_path_count 5000 \
      -slack_max [expr {max($target, $near)}]] {list [get_property $path endpoint] [get_property $path slack] \
      [lmap point [get_property $path points] {get_property $point pin}]}]
    set loads {}
    set late {}
    foreach end $ends {
      lassign $end pin slack pins
      if {[$pin is_top_level_port]} continue
      if {[get_property $pin slack_max] < $room} {
        if {$slack >= $target} continue
        set pin ""
        foreach point [lreverse [lrange $pins 1 end-1]] {
          if {[$point is_top_level_port] || [get_property $point direction] ne "input"} continue
          if {[get_property $point slack_max] >= $room} {
            set pin $point
            break
          }
        }
        if {$pin eq ""} continue
      }
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set net_name [[$iterm getNet] getName]
      dict lappend loads $net_name $iterm
      if {$slack < $target} {
        dict set late $net_name 1
      }
    }
    set short [dict filter $loads script {net_name iterms} {dict exists $late $net_name}]
    if {![dict size $short]} break
    dict for {net_name iterms} $short {
      lappend buffers [flow_insert_hold_buffer [lsort -unique $iterms] ${prefix}_[incr ::flow_hold_count]]
    }
    puts "hold pass $pass: [dict size $short] nets buffered in front of their late loads"
  }
  return $buffers
}
set flow_hold_count 0

# Each hold buffer then takes the slowest Vt of BUFx2 that keeps its loads' setup at SS at floor
# (ps) or above, or SLVT where none does. A buffer costs about twice its FF delay at SS, and the
# input windows on the ingress are 20 to 40 ps wide there, so the margin is met only where the
# window has room for it. Every buffer starts at RVT and the ones that miss step faster together,
# with the estimate taken again after each step, since a master swapped under global-route
# estimates leaves its nets without wires until then (setup read up to 7 ps off).
proc flow_fit_hold_buffers {buffers floor} {
  set left $buffers
  foreach vt {R L SL} {
    foreach buffer $left {
      replace_cell [$buffer getName] BUFx2_ASAP7_75t_$vt
    }
    estimate_parasitics -global_routing
    set missing {}
    foreach buffer $left {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] &&
            [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max] < $floor} {
          lappend missing $buffer
          break
        }
      }
    }
    puts "hold buffers: [expr {[llength $left] - [llength $missing]}] of [llength $buffers] at $vt"
    if {$vt ne "SL"} {
      set left $missing
    }
    if {![llength $left]} break
  }
  puts "hold buffers: [llength $missing] still short of setup at SLVT"
}
