set platform $::env(FLOW_HOME)/platforms/asap7
set flat_work [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/ownchecks/flat"}]
set flat_failures 0

# Sign-off output folder of each level, with final.v and one SPEF a corner.
set flat_levels {sau_top sau_bank sau_ingress}
foreach level $flat_levels {
  set variable FLAT_[string toupper [string map {sau_ {}} $level]]
  set flat_out($level) [expr {[info exists ::env($variable)] ? $::env($variable) : "build/signoff/$level"}]
}
set flat_instances(sau_bank) {g_bank[0].u_bank g_bank[1].u_bank g_bank[2].u_bank g_bank[3].u_bank}
set flat_instances(sau_ingress) {u_ingress}

proc flat_result {name ok detail} {
  global flat_failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr flat_failures
  }
}

# SESSIONS
# Every corner, and for timing every mode, is timed in an sta session of its own. The calling
# script runs each session as a child with FLAT_SESSION set, and prints its result lines.
proc flat_sessions {script sessions} {
  global flat_work
  file mkdir $flat_work
  set failed 0
  foreach session $sessions {
    set log $flat_work/[file rootname [file tail $script]]_[join $session _].log
    set ::env(FLAT_SESSION) $session
    set status [catch {exec sta -no_splash -threads 2 -exit $script > $log 2>@1}]
    unset ::env(FLAT_SESSION)
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    set results [lsearch -all -inline -regexp $lines {^(PASS|FAIL|NOTE) }]
    foreach line $results {
      puts $line
    }
    set misses [llength [lsearch -all -regexp $results {^FAIL }]]
    if {$status && !$misses} {
      puts "FAIL $session: the session stopped (see $log)"
      puts [join [lrange $lines end-5 end] \n]
    }
    if {$status || $misses || ![llength [lsearch -all -regexp $results {^PASS }]]} {
      incr failed
    }
  }
  return $failed
}

# LIBRARIES
# The kit's clock gates give GCLK a falling-only arc whose condition, with ENA or SE at 1, also
# disables the default arc, so a gate held open by scan_en passes no rising edge. The copies in
# the work folder drop that condition, or every gated register would be unclocked in shift.
proc flat_read_libraries {corner} {
  global platform flat_work
  # The kit's timing groups on output ports (STA 1212) are harmless.
  suppress_msg 1212
  file mkdir $flat_work/liberty
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      set path $platform/lib/NLDM/asap7sc7p5t_$group
      if {[string match SEQ_* $group]} {
        set file [open $path]
        set text [read $file]
        close $file
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$mended} {
          error "no clock gate arc to mend in $path"
        }
        set path $flat_work/liberty/asap7sc7p5t_$group
        set file [open $path w]
        puts -nonewline $file $text
        close $file
      }
      read_liberty $path
    }
  }
  # The register files have a typical view only, which the SDC derates at every corner.
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
}

# NETLISTS AND PARASITICS
# The partitions are linked as the netlists of their layouts, never as their timing views.
proc flat_read_design {corner} {
  global flat_levels flat_out flat_instances
  foreach level $flat_levels {
    foreach file [list $flat_out($level)/layout/final.v $flat_out($level)/parasitics/$corner.spef] {
      if {![file readable $file]} {
        error "$level has no [file tail $file] in $flat_out($level)"
      }
    }
  }
  foreach level [lreverse $flat_levels] {
    read_verilog $flat_out($level)/layout/final.v
  }
  link_design sau_top

  # A SPEF of a flat layout whose names hold slashes uses another divider.
  foreach level $flat_levels {
    set spef $flat_out($level)/parasitics/$corner.spef
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
      error "no DIVIDER line in $spef"
    }
    sta::set_path_divider $divider
    if {$level eq "sau_top"} {
      read_spef $spef
    } else {
      foreach instance $flat_instances($level) {
        if {[get_cells -quiet $instance] eq ""} {
          sta::set_path_divider /
          error "no instance $instance of $level in the top's netlist"
        }
        read_spef -path $instance $spef
      }
    }
    sta::set_path_divider /
  }

  # Every driver with a load must be annotated. Floating outputs (spare macro bits, buffers that
  # repair left without a load) are not.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "report_parasitic_annotation gave no count"
  }
  set missing {}
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  flat_result "parasitics $corner" [expr {[llength $missing] == 0}] \
    "$count drivers without parasitics, [llength $missing] of them with loads [lrange $missing 0 3]"
}

# Clocks are propagated, as on the final layout. FLAT_CLOCKS=ideal keeps them ideal, for a
# database without a tree. Such a run is an estimate, and its lines say so.
proc flat_read_constraints {mode} {
  set ::clock_tree_built [expr {!([info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal")}]
  # The ECO revision times the top with its own functional SDC (FLAT_SDC_func).
  set sdc constraints/sau_top.$mode.sdc
  if {[info exists ::env(FLAT_SDC_$mode)]} {
    set sdc $::env(FLAT_SDC_$mode)
  }
  read_sdc $sdc
  if {!$::clock_tree_built} {
    puts "NOTE $mode: ideal clocks, an estimate before the clock tree"
  }
}

proc flat_ps {value} {
  return [expr {$value * [sta::unit_scale time] * 1e12}]
}

# Clock pins of every flop and latch of the unit, macros and clock gates aside.
proc flat_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell] && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register clock pins that no clock, or no rising edge of it, reaches in this mode.
proc flat_check_clocked {session} {
  set pins [flat_register_clock_pins]
  set unclocked {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin clocks] eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
    }
  }
  flat_result "clocked $session" [expr {[llength $pins] > 0 && [llength $unclocked] == 0}] \
    "[llength $pins] register clock pins, [llength $unclocked] without a rising clock edge [lrange $unclocked 0 3]"
}

# Reads the libraries, design and constraints of this session's mode and corner, and fails the
# session on any error or on a register without a rising clock edge. Returns {mode corner}.
proc flat_open_session {} {
  lassign $::env(FLAT_SESSION) mode corner
  if {[catch {
    flat_read_libraries $corner
    flat_read_design $corner
    flat_read_constraints $mode
  } message]} {
    puts "FAIL $mode $corner: $message"
    exit 1
  }
  flat_check_clocked "$mode $corner"
  return [list $mode $corner]
}
