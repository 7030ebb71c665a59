source flow/scripts/load.tcl
flow_open

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. The scan enable goes to the scan_en
# port, which the SDC holds at 0 in function. Each flop's scan input takes its own QN until the
# chains are stitched, which loads QN as the chain will and adds no cell. The two masters have
# different pins, so each flop is rebuilt under its own name rather than swapped in place.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 4 "no scan_en net"
}

# The kit has no scan flop with an asynchronous set or clear, so a flop with one keeps its master
# and stays off the chains. The reset synchronizer's two stages are such flops.
set asynchronous {}
set async_pins [all_registers -async_pins]
if {[llength $async_pins]} {
  foreach cell [get_cells -of_objects $async_pins] {
    dict set asynchronous [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  if {[dict exists $asynchronous [$inst getName]]} {
    puts "scan flops: [$inst getName] ([[$inst getMaster] getName]) kept, asynchronous set or clear"
    continue
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 5 "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "scan flops: $swapped swapped, [dict size $asynchronous] kept"
if {[llength $left]} {
  utl::error FLW 7 "flops without a scan twin: [lrange $left 0 9]"
}

flow_save
