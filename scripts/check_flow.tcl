# Holds a placed database to the rules that CI enforces on the flow: every endpoint constrained,
# every constraint matching something, every macro legal and every supply pin connected.
# Reads CHECK_LEVEL, CHECK_DB and CHECK_SDC (default: the level's functional SDC).
set level $::env(CHECK_LEVEL)
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_THREADS) 4
source flow/scripts/load.tcl

read_db $::env(CHECK_DB)
flow_read_libraries
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# CONSTRAINTS
# Each command of the SDC whose object list comes out empty is a constraint that matches nothing.
set unmatched {}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level.func.sdc"}]
rename get_ports sta_get_ports
rename get_pins sta_get_pins
rename get_cells sta_get_cells
rename get_clocks sta_get_clocks
rename get_lib_cells sta_get_lib_cells
foreach command {get_ports get_pins get_cells get_clocks} {
  proc $command {args} [format {
    set found [sta_%s {*}$args]
    if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
      lappend ::unmatched "%s $args"
    }
    return $found
  } $command $command]
}
proc get_lib_cells {args} {
  return [sta_get_lib_cells {*}$args]
}
read_sdc $sdc_file
result "constraints match" [expr {[llength $unmatched] == 0}] "[llength $unmatched] empty object lists [lrange $unmatched 0 3]"

# ENDPOINTS
source $platform/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set lines [split [string trim $report] "\n"]
result "constrained" [expr {[string trim $report] eq ""}] \
  "check_setup found [llength $lines] lines [lrange $lines 0 3]"

# MACROS
# Each macro is placed, fixed, inside the core and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result "macros" [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supplies" [expr {[llength $open] == 0}] "[llength $open] supply pins off their net [lrange $open 0 3]"

if {$failures} {
  puts "check_flow $level: $failures failed"
  exit 1
}
puts "check_flow $level: all passed"
