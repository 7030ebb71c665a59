# DETAILED ROUTE IN PIECES
# The router writes its wires to the database only when a call ends, and a call that stops with
# DRT-1231 (a pin without an access point) leaves the database as it found it. So the route runs
# in pieces, each a call of its own that ends with the last pass given in the list (counted from
# 0). A new call starts from the wires of the last piece; its first pass visits the whole layout
# again, and it ends early once no violation is left.
#
# Between pieces, when at most rip_limit violations are left, the nets named at the markers lose
# their wires, so that the next piece routes them again from their guides instead of repairing
# around them. On the bank the router's own late passes spent more than an hour on two markers
# at a register file's pin edge (passes 25 to 64, the bank's gated rebuild, runs/bank-gating.rst).
#
# On DRT-1231 the pin's net loses its wires and the piece runs again, three times at most.
# With save_prefix, each piece writes <save_prefix>_<N>.odb. Returns the violations left.

proc flow_destroy_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Signal nets named at the markers of a router report.
proc flow_marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 76 "router report $report names net $name, which the database does not hold"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc flow_detailed_route {pieces rip_limit {save_prefix ""}} {
  set block [ord::get_db_block]
  set route_log [flow_report route_log]
  set drc [flow_report drc]
  close [open $route_log w]
  set retries 0
  set piece 0
  set violations -1
  while {$piece < [llength $pieces]} {
    set route [list detailed_route -output_drc $drc -droute_end_iter [lindex $pieces $piece] \
      -drc_report_iter_step 10 -verbose 1]
    if {![catch {tee -file $route_log -append $route} message]} {
      incr piece
      if {$save_prefix ne ""} {
        write_db ${save_prefix}_$piece.odb
      }
      set violations [detailed_route_num_drvs]
      puts "route: piece $piece of [llength $pieces] ended with $violations violations"
      if {$violations == 0 || $piece == [llength $pieces]} {
        break
      }
      if {$violations <= $rip_limit} {
        set nets [flow_marker_nets $drc]
        foreach net $nets {
          flow_destroy_wires $net
        }
        puts "route: [llength $nets] nets at the markers lose their wires: [lmap n $nets {$n getName}]"
      }
      continue
    }

    set file [open $route_log]
    set log [read $file]
    close $file
    set stops [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
    if {[incr retries] > 3 || [llength $stops] <= 3 * ($retries - 1)} {
      utl::error FLW 72 "detailed route stopped in piece [expr {$piece + 1}]: $message"
    }
    lassign [lrange $stops end-2 end] -> inst_name pin
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    flow_destroy_wires $net
    puts "route: no access point at $inst_name/$pin, [$net getName] loses its wires and the piece runs again"
  }
  return $violations
}
