# GLOBAL ROUTE VIEWS
# The global router takes most of the layer just above a partition's highest obstruction away
# (five of nine M7 tracks a routing cell over the ingress, and all of them where that layer tops
# the routing range), while the detailed router may use every track there. For the global route,
# each partition stands as a copy of its view without that obstruction, under a routing blockage
# of the same box in the block. The copies are read as LEF, since the timer must know a master
# before an instance can take it.
proc route_view_swap {folder} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set swapped {}
  set copies {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $copies $name]} {
      set top_level 0
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        }
      }
      set file $folder/${name}_route.lef
      set out [open $file w]
      puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
      puts $out "MACRO ${name}_route\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
      puts $out [format "  SIZE %.3f BY %.3f ;" [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}]]
      foreach mterm [$master getMTerms] {
        puts $out "  PIN [$mterm getName]\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;"
        foreach mpin [$mterm getMPins] {
          puts $out "    PORT"
          foreach box [$mpin getGeometry] {
            puts $out [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" [[$box getTechLayer] getName] \
              [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
              [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
          }
          puts $out "    END"
        }
        puts $out "  END [$mterm getName]"
      }
      puts $out "  OBS"
      set kept {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $top_level} {
          lappend kept [list $layer {*}$rect]
          continue
        }
        puts $out [format "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;" [$layer getName] \
          {*}[lmap value $rect {expr {double($value) / $dbu}}]]
      }
      puts $out "  END\nEND ${name}_route\nEND LIBRARY"
      close $out
      read_lef $file
      dict set copies $name [list [[ord::get_db] findMaster ${name}_route] $kept]
    }
    lassign [dict get $copies $name] copy kept

    # Partitions stand R0, so a box of the view moves by the instance's origin.
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 74 "[$inst getName] is not placed R0"
    }
    lassign [$inst getOrigin] x y
    set blockages {}
    foreach obstruction $kept {
      lassign $obstruction layer x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    $inst swapMaster $copy
    lappend swapped [list $inst $master $blockages]
  }
  return [list $swapped [lmap {name entry} $copies {[lindex $entry 0] getLib}]]
}

proc route_view_restore {state} {
  lassign $state swapped libs
  foreach entry $swapped {
    lassign $entry inst master blockages
    $inst swapMaster $master
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
  }
  foreach lib $libs {
    odb::dbLib_destroy $lib
  }
}
