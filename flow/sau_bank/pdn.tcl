source flow/scripts/load.tcl
flow_open

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS AND ROW CUTS
# Rows are cut around each macro by the halo, which also keeps cells off the macro pins' edge.
# Beside the macros the cut is half a pin channel wide, so the channels hold no rows. A cell in one
# channel that is joined to the next is routed across a macro, which blocks every horizontal
# layer of the bank, or up and around through the strip above the row. The channels carry only
# wires, and the buffers of the wide write nets stand in the strip at the channels' mouths.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$macro_channel / 2}] -halo_width_y $macro_halo

# CELLS AT THE MACRO PINS
# The channels hold no rows, so a cell that serves one macro pin stands in the first rows above
# that macro's halo, at the free site nearest the pin. It is fixed there before global placement,
# and neither the placer nor the legalizer moves it.
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_beside {inst x macro first_row} {
  global block dbu macro_halo occupied
  set floor [expr {[[$macro getBBox] yMax] + round($macro_halo * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set levels {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $floor} {
      dict lappend levels $y $row
    }
  }
  foreach y [lrange [lsort -integer [dict keys $levels]] $first_row end] {
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    for {set i 0} {$i < 200} {incr i} {
      foreach direction {1 -1} {
        foreach row [dict get $levels $y] {
          set row_x [lindex [$row getOrigin] 0]
          set site [$row getSpacing]
          set cell_x [expr {$row_x + (int(round(double($x - $width / 2 - $row_x) / $site)) + $direction * $i) * $site}]
          set box [$row getBBox]
          if {$cell_x < [$box xMin] || $cell_x + $width > [$box xMax]} continue
          set free 1
          foreach span $spans {
            if {$cell_x < [lindex $span 1] && $cell_x + $width > [lindex $span 0]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x $y
          $inst setPlacementStatus FIRM
          dict lappend occupied $y [list $cell_x [expr {$cell_x + $width}]]
          return
        }
      }
    }
  }
  utl::error FLW 40 "no free site above [$macro getName] for [$inst getName]"
}

proc gated_net_length {gate pin} {
  global dbu
  lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
  lassign [$pin getAvgXY] found px py
  return [expr {double(abs($gx - $px) + abs($gy - $py)) / $dbu}]
}

# MACRO CLOCK GATES
# Each register-file clock pin is driven by a gate of its own in the macro's wrapper. The read
# gate stands in the first row above the macro and the write gate in the second, set back from
# the pin over the macro body. Centred on the pin, the gates stood astride the pin channel's
# mouth, where every channel wire turns into the rows, and the bank's route kept its last
# markers at that corner.
set gate_setback 4.0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set index 0
  foreach pin_name $macro_clock_pins {
    set pin [$macro findITerm $pin_name]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 41 "[$macro getName]/$pin_name is driven by [$gate getName], not a clock gate"
    }
    lassign [$pin getAvgXY] found x y
    set body [$macro getBBox]
    set inward [expr {$x < ([$body xMin] + [$body xMax]) / 2 ? 1 : -1}]
    place_beside $gate [expr {$x + $inward * round($gate_setback * $dbu)}] $macro $index
    puts [format "macro clock gate: %-45s at %7.3f %7.3f um, %.1f um from %s" [$gate getName] \
      [expr {double([lindex [$gate getLocation] 0]) / $dbu}] [expr {double([lindex [$gate getLocation] 1]) / $dbu}] \
      [gated_net_length $gate $pin] $pin_name]
    incr index
  }
}

# TIE CELLS
# Synthesis gives each constant one tie cell for the whole bank, and the tag macros' write masks
# hung on one TIEHIx1 across the macro row at 794 ps of slew. Each macro's constant pins get a
# tie cell of their own above its pin channel, beside the clock gates. A tie that also drives
# other loads keeps them, and the placer puts it beside them.
set ties [lmap inst [$block getInsts] {expr {[string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set count 0
foreach tie $ties {
  set master [$tie getMaster]
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set groups {}
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [$iterm getInst] $iterm
    } else {
      incr others
    }
  }
  dict for {macro loads} $groups {
    if {!$others && $macro eq [lindex [dict keys $groups] 0]} {
      set cell $tie
    } else {
      set cell [odb::dbInst_create $block $master macro_tie_$count]
      set cell_net [odb::dbNet_create $block macro_tie_${count}_net]
      [$cell findITerm [[$output getMTerm] getName]] connect $cell_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $cell_net
      }
      incr count
    }
    set total 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      incr total $x
    }
    place_beside $cell [expr {$total / [llength $loads]}] $macro 2
    puts [format "tie: %-14s %s drives %2d pins of %s" [$cell getName] [$master getName] [llength $loads] [$macro getName]]
  }
}

# DATA CHANNEL MOUTHS
# Every wire of a data pin channel leaves it at the channel's north end and turns into the rows
# there. With cells in the first rows over the mouth and over the macros' pin-side corners, those
# turns had only the halo strip above the macros, and the bank's route kept its last shorts at
# such a corner. A placement blockage keeps the first mouth_rows rows free of cells from
# mouth_corner over one macro to mouth_corner over the other, so the turning wires find free M2
# and M3 tracks there. The corners stop short of the set-back clock gates.
set mouth_rows 4
set mouth_corner 2.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set data_macros [lsort -integer -index 0 [lmap macro $macros {
  expr {[[$macro getMaster] getName] eq $data_macro ? [list [[$macro getBBox] xMin] $macro] : [continue]}
}]]
foreach {west east} [lmap entry $data_macros {lindex $entry 1}] {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    utl::error FLW 42 "[$west getName] and [$east getName] do not face a shared pin channel"
  }
  set floor [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax]) + round($macro_halo * $dbu)}]
  set first [tcl::mathfunc::min {*}[lmap row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    expr {$y >= $floor ? $y : [continue]}
  }]]
  set x0 [expr {[[$west getBBox] xMax] - round($mouth_corner * $dbu)}]
  set x1 [expr {[[$east getBBox] xMin] + round($mouth_corner * $dbu)}]
  set y1 [expr {$first + $mouth_rows * $row_height}]
  # Tap cells stay, and the blockage is cut around them, since the legalizer fails a fixed cell
  # inside a blockage.
  set taps {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $first || [$box yMin] >= $y1 ||
        [[$inst getMaster] isBlock]} continue
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      utl::error FLW 43 "[$inst getName] is fixed in the mouth of the channel beside [$west getName]"
    }
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
  for {set y $first} {$y < $y1} {incr y $row_height} {
    set x $x0
    foreach span [lsort -integer -index 0 [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}]] {
      if {[lindex $span 0] > $x} {
        odb::dbBlockage_create $block $x $y [lindex $span 0] [expr {$y + $row_height}]
      }
      set x [lindex $span 1]
    }
    if {$x < $x1} {
      odb::dbBlockage_create $block $x $y $x1 [expr {$y + $row_height}]
    }
  }
  puts [format "channel mouth: %.3f to %.3f um, %.3f to %.3f um kept free of cells" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($first) / $dbu}] [expr {double($y1) / $dbu}]]
}

# WRITE MASK DRIVERS
# The two write mask bits reach all 512 mask pins of the data macros, and repair hung up to 26
# pins of one macro's edge on one buffer placed above that edge. One such net came down M5 over the
# edge and dropped onto its pins through a via whose M4 enclosure entered the macro's obstruction.
# Each mask_group adjacent mask pins get a buffer of their own, fixed over the channel
# mask_offset from the pin edge in the first row above the kept-free rows, so that each net runs
# straight down the channel.
set mask_group 8
set mask_offset 2.0
set mask_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
foreach macro [lmap entry $data_macros {lindex $entry 1}] {
  set pins [lsort -dictionary -index 0 [lmap iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    expr {[string match wmask_in* $name] ? [list $name $iterm] : [continue]}
  }]]
  for {set first 0} {$first < [llength $pins]} {incr first $mask_group} {
    set group [lmap entry [lrange $pins $first [expr {$first + $mask_group - 1}]] {lindex $entry 1}]
    set net [[lindex $group 0] getNet]
    set total 0
    foreach iterm $group {
      if {[$iterm getNet] ne $net} {
        utl::error FLW 44 "[$macro getName] mask pins [lindex $pins $first 0] onwards are not on one net"
      }
      lassign [$iterm getAvgXY] found x y
      incr total $x
    }
    set buffer [odb::dbInst_create $block $mask_master macro_mask_$count]
    set buffer_net [odb::dbNet_create $block macro_mask_${count}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    set x [expr {$total / [llength $group]}]
    set body [$macro getBBox]
    set outward [expr {$x < ([$body xMin] + [$body xMax]) / 2 ? -1 : 1}]
    place_beside $buffer [expr {$x + $outward * round($mask_offset * $dbu)}] $macro $mouth_rows
    incr count
  }
}
puts "mask drivers: $count buffers of $mask_group pins each"

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 straps that also serve as the bank's supply pins. The top
# reaches them from its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# TAG MACRO STRAPS
# The sign-off's power analysis gives each 6 um tag macro about 5 mW, drawn through eleven thin
# M4 rails per supply. The 5.4 um straps cross those rails once or twice, and the static drop
# reached 1.8% there against the partition's 0.6%. Over the tag section of the row the straps
# stand every 1.08 um instead. They belong to the core grid and run the full height, so they are
# supply pins like the others. A macro grid's straps would stop at the macro's halo, where pdngen
# cuts the core straps, and reach the pins only through the macros' own rails.
set tag_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $tag_macro ? [[$inst getBBox] xMax] : [continue]}
}]]
set tag_pitch 1.08
set tag_straps [expr {int(ceil((double($tag_east) / $dbu - double([[$block getCoreArea] xMin]) / $dbu) / $tag_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $tag_pitch -offset 0.3 \
  -number_of_straps $tag_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The macros' supply pins run on M4 along their full width; the M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $data_macro $tag_macro] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save
