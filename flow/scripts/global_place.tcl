source flow/scripts/load.tcl
flow_open
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# PORT BUFFERS
# Every switching port gets a buffer, so the port register sees one fixed load. The test controls
# switch between modes, so they get one too.
flow_free_test_controls
buffer_ports
flow_restore_constraints

# LOGIC BAND
# At the top, the own logic goes to the band beside the ingress. The strips and channels are blocked
# while the logic is spread and opened again afterwards, so that they take only the repeaters and
# buffers that repair adds.
set block [ord::get_db_block]
set blockages {}
if {[info exists logic_beside]} {
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $logic_beside} {
      set band [$inst getBBox]
    }
  }
  lappend blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$band yMin]]
  lappend blockages [odb::dbBlockage_create $block [$core xMin] [$band yMax] [$core xMax] [$core yMax]]
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# OUTPUT REGISTER
# The writeback output register stands in the west part of the band, near the middle of the north
# edge, so that the writeback pins of either revision lie within about 270 um of it. The placer
# pulls it toward the base revision's pins at the east end, so its flops are moved after global
# placement, their x scaled from the band into its west part, and detailed placement legalizes
# them there. A fence region did not serve: the placer diverged with it.
if {[info exists output_register]} {
  set dbu [$block getDbUnitsPerMicron]
  set band_west [expr {[$band xMax] + round($macro_halo * $dbu)}]
  set band_east [[$block getCoreArea] xMax]
  set zone [expr {round($output_register_width * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $output_register [$inst getName]]} {
      lassign [$inst getLocation] x y
      set x [expr {$band_west + int(double(max(0, $x - $band_west)) / ($band_east - $band_west) * $zone)}]
      $inst setLocation $x $y
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 10 "no instance matches $output_register"
  }
  puts "output register: $members flops moved within $output_register_width um of the band's west side"
}

# PORT REGISTERS
# Every port's register stands at its pin. After global placement, each register that takes an
# input, or drives an output, through buffers and inverters alone is moved to its pin with those
# cells, and detailed placement legalizes them there. The placer alone left eviction registers up
# to 79 um from their pins in the bank.
proc port_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        if {!$input || [[$iterm getMTerm] getName] eq "D"} {
          lappend chain $inst
        }
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend chain $inst
        set other [$inst findITerm [expr {$input ? "Y" : "A"}]]
        set next [$other getNet]
      }
    }
    if {[llength [lsearch -all -regexp [lmap inst $chain {[$inst getMaster] getName}] {^(SDFH|DFF)}]]} {
      return $chain
    }
    if {$next eq "NULL" || ($input && [llength [$next getITerms]] > 2)} {
      return {}
    }
    set net $next
  }
  return {}
}

if {[info exists port_registers_at_pins] && $port_registers_at_pins} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set chain [port_chain $bterm]
    if {![llength $chain]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst $chain {
      set master [$inst getMaster]
      set cell_x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set cell_y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $cell_x $cell_y
      incr moved
    }
  }
  puts "port registers: $moved cells moved to their pins"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

flow_save
