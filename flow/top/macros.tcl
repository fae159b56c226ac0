source flow/top/settings.tcl
source flow/common/open.tcl

read_db $out/pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[$db findMaster $tap_cell] getSite] getWidth] / double($dbu)}]
set tap_width [expr {[[$db findMaster $tap_cell] getWidth] / double($dbu)}]

# instances of a master whose names match a pattern, in name order
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "macros: no $master_name matches $pattern"
  }
  lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}
}

# A memory's west edge, which holds its pins, at or west of x. The pins
# are 0.024 um wide at the edge, and an edge 0.006 um past an M5 track let
# that track's vias crowd the pins: detailed routing left 240 violations at
# one such edge and none at edges 0.018 or 0.030 um past a track.
proc pin_edge_x {x} {
  global pin_track_pitch pin_edge_offset
  expr {floor(($x - $pin_edge_offset) / $pin_track_pitch) * $pin_track_pitch + $pin_edge_offset}
}

# Partitions, u_part0 in the north, all R0 and flush with the west edge.
# Their corners sit on a grid common to the rows and every track, so that
# their pins stay on the top's tracks.
set parts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} {
    continue
  }
  if {![regexp $part_pattern [$inst getName] -> index]} {
    error "macros: $part_master [$inst getName] has no partition number"
  }
  dict set parts $index $inst
}
if {[dict size $parts] != $part_count} {
  error "macros: found [dict size $parts] partitions, expected $part_count"
}

set part [$db findMaster $part_master]
set part_width [expr {[$part getWidth] / double($dbu)}]
set part_height [expr {[$part getHeight] / double($dbu)}]
set x [expr {ceil($core_west / $align_x) * $align_x}]
set top [expr {$core_north - $north_band}]
for {set index 0} {$index < $part_count} {incr index} {
  set y [expr {floor(($top - $part_height) / $align_y) * $align_y}]
  place_macro -macro_name [[dict get $parts $index] getName] -location [list $x $y] -orientation R0
  set top [expr {$y - $channel}]
}
set part_east [expr {$x + $part_width}]

# The channels between partitions are kept free of cells, with a few um
# beyond the partitions' pin edge. Buffers placed at a channel's mouth took
# the tracks that the pins beside it need, and global routing overflowed
# there.
for {set index 1} {$index < $part_count} {incr index} {
  set upper [[dict get $parts [expr {$index - 1}]] getBBox]
  set lower [[dict get $parts $index] getBBox]
  set channel_box [odb::dbBlockage_create $block [$core xMin] [$lower yMax] \
    [expr {round(($part_east + $pin_lane) * $dbu)}] [$upper yMin]]
  $channel_box setSoft
}
set band_south [expr {[[[dict get $parts 0] getBBox] yMax] / double($dbu) + 2 * $keepout}]

# Register files in a row along the south of the north band, from the east
# edge west, each with its pins west towards a gap of logic and a lane kept
# free of cells. They sit right above u_part0, so that no short row is left
# between them. The lanes are hard blockages up to the end caps of the
# rows beside each register file: with the egress output registers on the
# north edge, repair put 74 cells in a soft lane and detailed routing left
# three violations at a pin there.
set x $core_east
foreach entry $band_macros {
  foreach inst [find_macros {*}$entry] {
    set master [$inst getMaster]
    set x [pin_edge_x [expr {$x - [$master getWidth] / double($dbu)}]]
    set y [expr {ceil($band_south / $macro_grid) * $macro_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set height [expr {[$master getHeight] / double($dbu)}]
    odb::dbBlockage_create $block [expr {round(($x - $pin_lane) * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($x - $keepout - $tap_width - $site_width) * $dbu)}] [expr {round(($y + $height) * $dbu)}]
    set x [expr {$x - $band_gap}]
  }
}

# SRAMs down the east edge beside u_part0, pins west towards the strip
set y [expr {[[[dict get $parts 0] getBBox] yMax] / double($dbu)}]
foreach entry $strip_macros {
  foreach inst [find_macros {*}$entry] {
    set master [$inst getMaster]
    set x [pin_edge_x [expr {$core_east - [$master getWidth] / double($dbu)}]]
    set y [expr {floor(($y - [$master getHeight] / double($dbu)) / $macro_grid) * $macro_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set height [expr {[$master getHeight] / double($dbu)}]
    set lane [odb::dbBlockage_create $block [expr {round(($x - $pin_lane) * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x * $dbu)}] [expr {round(($y + $height) * $dbu)}]]
    $lane setSoft
    set y [expr {$y - $strip_gap}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macros: [$inst getName] is not placed"
  }
}

# Each spine stage is held beside the partition whose pins it drives or
# captures, because the placer alone spreads a stage along the whole spine.
set regions [dict create]
dict for {index inst} $parts {
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block spine_$index]
  $region setRegionType INCLUSIVE
  set west [expr {round(($part_east + $keepout) * $dbu)}]
  odb::dbBox_create $region $west [$box yMin] [expr {$west + round($spine_width * $dbu)}] [$box yMax]
  dict set regions $index $region
}
set held 0
foreach inst [$block getInsts] {
  foreach stage $spine_stages {
    lassign $stage pattern formula
    if {[regexp $pattern [$inst getName] -> n]} {
      [dict get $regions [expr $formula]] addInst $inst
      incr held
      break
    }
  }
}
puts "macros: $held spine registers held beside their partitions"

# Combinational cells on the paths from an input port to a set of
# registers' D pins, up to a depth: those reached forwards from the port's
# net and backwards from the D pins. Registers, macros and blocks end a walk.
proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc cells_on_port_paths {block port registers depth} {
  set forward [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_gate $inst] || [dict exists $forward [$inst getName]]} continue
        dict set forward [$inst getName] $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  set backward [dict create]
  set nets {}
  foreach register $registers {
    lappend nets [[$register findITerm D] getNet]
  }
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![is_gate $inst] || [dict exists $backward [$inst getName]]} continue
        dict set backward [$inst getName] $inst
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND}} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set nets $next
  }
  set cells {}
  dict for {name inst} $forward {
    if {[dict exists $backward $name]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Port registers are held in a box at their pin's edge, because the placer
# otherwise draws them towards their loads. Where an input port reaches
# such a register through logic, the cells on those paths are held there
# too, so that the late input does not travel to the logic and back.
foreach entry $port_registers {
  lassign $entry port pattern from_port
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set half [expr {round($port_box_size * $dbu / 2)}]
  set box_x [expr {min(max($x - $half, [$core xMin]), [$core xMax] - 2 * $half)}]
  set box_y [expr {[$core yMax] - 2 * $half}]
  set region [odb::dbRegion_create $block port_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $box_x $box_y [expr {$box_x + 2 * $half}] [$core yMax]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "macros: no register matches $pattern for port $port"
  }
  if {$from_port ne ""} {
    set gates [cells_on_port_paths $block $from_port $registers $port_path_depth]
    if {[llength $gates] == 0 || [llength $gates] > $port_path_cells} {
      error "macros: [llength $gates] cells between $from_port and $pattern, expected 1 to $port_path_cells"
    }
    foreach gate $gates {
      $region addInst $gate
    }
    puts "macros: [llength $gates] cells between $from_port and $pattern held with them at $port"
  }
}

# egress output registers along the north edge
set strip [odb::dbRegion_create $block egress_outputs]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [$core xMin] [expr {[$core yMax] - round($edge_strip * $dbu)}] [$core xMax] [$core yMax]
set held 0
foreach inst [$block getInsts] {
  if {[regexp $edge_registers [$inst getName]]} {
    $strip addInst $inst
    incr held
  }
}
puts "macros: $held egress output registers held along the north edge"
if {$held != 267} {
  error "macros: found $held egress output registers, expected 267"
}

# keep-out rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $keepout -halo_width_y $keepout

write_db $out/macros.odb
write_def $out/macros.def
