source flow/reports/libraries.tcl

set database $::env(IR_DB)
require_file $database "database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins [open $::env(IR_OUT) w]
set layers [dict create]

# supply pin shapes of every partition instance, placed as the top places it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tlee_part"} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  puts $pins [format "instance %s %s %.4f %.4f" $name [$inst getOrient] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "error: $name/[$term getName] is on no net"
      exit 1
    }
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        puts $pins [format "pin %s %s %s %s %.4f %.4f %.4f %.4f" $name [$term getName] [$net getName] \
          [$layer getName] [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}] \
          [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}]]
        dict set layers [$layer getName] [$layer getResistance]
      }
    }
  }
}

# ohms a square of each pin layer, as the database gives them
dict for {layer ohms} $layers {
  puts $pins "layer $layer $ohms"
}
close $pins
