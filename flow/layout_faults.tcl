set fault $::env(FAULT)
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $fault {
  unrouted {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        break
      }
    }
    odb::dbWire_destroy [$net getWire]
    puts "fault: wires of [$net getName] removed"
  }
  supply {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        break
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        puts "fault: [$inst getName]/[[$iterm getMTerm] getName] taken off its net"
      }
    }
  }
  grid {
    set net [$block findNet VDD]
    foreach swire [$net getSWires] {
      set straps [lmap box [$swire getWires] {expr {![$box isVia] && [[$box getTechLayer] getName] eq "M5" ? $box : [continue]}}]
      if {[llength $straps]} {
        set strap [lindex $straps 0]
        break
      }
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMin] >= [$strap xMin] && [$box xMax] <= [$strap xMax] \
            && [$box yMin] >= [$strap yMin] && [$box yMax] <= [$strap yMax]} {
          odb::dbSBox_destroy $box
          incr vias
        }
      }
    }
    puts "fault: $vias vias of a VDD strap on M5 removed"
  }
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        break
      }
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 5 * $dbu}] $y
    $inst setPlacementStatus $status
    puts "fault: [$inst getName] moved 5 um west"
  }
  default {
    error "no fault named $fault"
  }
}

write_db $::env(FAULT_OUT)
