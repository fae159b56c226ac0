set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source flow/$level/settings.tcl
source flow/common/scan.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set failures 0

# loads of a net and the ports that it reaches, looking through buffers
# and inverters that repair may have put into a chain
proc loads_through_buffers {net} {
  set loads {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lassign [loads_through_buffers [[$inst findITerm Y] getNet]] more more_ports
      lappend loads {*}$more
      lappend ports {*}$more_ports
    } else {
      lappend loads $iterm
    }
  }
  list $loads $ports
}

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# targets of the specification
set targets(part) {utilization 0.62 aspect 1.4 top_layer M6}
set targets(top) {aspect 4.0 channel 10.0 top_layer M7}
array set target $targets($level)

# Starting utilization counts the netlist with its scan flops and the
# macros, so it is read on the floorplan, before taps and repair.
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set share [expr {$area / $core_area}]
  if {[info exists target(utilization)]} {
    check {$utilization == $target(utilization)} "utilization setting $utilization"
    check {abs($share - $target(utilization)) <= 0.005} [format "starting utilization %.2f%%" [expr {100 * $share}]]
  }
  set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
  check {abs($aspect - $target(aspect)) <= 0.1 * $target(aspect) && ($level ne "part" || abs($aspect - $target(aspect)) <= 0.02)} \
    [format "aspect %.3f, height over width" $aspect]
}

# Pins are fixed from the pins stage on. The routed stage reads them from
# the final DEF, the one that is handed off.
if {$stage in {placed routed}} {
  set die_west [$die xMin]
  set die_east [$die xMax]
  set die_south [$die yMin]
  set die_north [$die yMax]

  # pin sides
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set side inside
    if {[$box xMax] == $die_east} {
      set side east
    } elseif {[$box xMin] == $die_west} {
      set side west
    } elseif {[$box yMax] == $die_north} {
      set side north
    } elseif {[$box yMin] == $die_south} {
      set side south
    }
    set name [$bterm getName]
    if {$level eq "part"} {
      set wanted east
    } elseif {[regexp {^(ig_|eg_|clk$|rst_n$)} $name]} {
      set wanted north
    } else {
      set wanted south
    }
    if {$side ne $wanted} {
      lappend sides "$name $side"
    }
  }
  check {![llength $sides]} "pin sides, [llength $sides] misplaced [lrange $sides 0 3]"

  # pin order
  if {$level eq "part"} {
    set last_y $die_north
    set order_faults 0
    foreach pattern $pin_order {
      set matched {}
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          set bit 0
          regexp {\[(\d+)\]$} [$bterm getName] -> bit
          lappend matched [list $bit [[$bterm getBBox] yMin]]
        }
      }
      foreach entry [lsort -integer -index 0 $matched] {
        if {[lindex $entry 1] >= $last_y} {
          incr order_faults
        }
        set last_y [lindex $entry 1]
      }
    }
    check {$order_faults == 0} "east pins in spine order, north to south, $order_faults out of order"
  } else {
    set ports {}
    set view [open $pin_view]
    foreach line [split [read $view] \n] {
      if {[regexp {^\d+,(\S+)$} $line -> port]} {
        lappend ports $port
      }
    }
    close $view
    set missing {}
    set order_faults {}
    set previous ""
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        lappend missing $port
        continue
      }
      set x [[$bterm getBBox] xCenter]
      if {$previous ne "" && $x <= $previous_x} {
        lappend order_faults [format "%s at x %.3f um is not east of %s at x %.3f um" $port [um $x] $previous [um $previous_x]]
      }
      set previous $port
      set previous_x $x
    }
    check {[llength $ports] && ![llength $missing] && ![llength $order_faults]} \
      [format "north pins in the port controller's order, west to east, %d in the view, %d missing, %d out of order%s" \
        [llength $ports] [llength $missing] [llength $order_faults] \
        [expr {[llength $order_faults] ? " ([join [lrange $order_faults 0 1] {; }])" : ""}]]
  }

  # pin layers
  set layer_faults {}
  set top_number [[[$block getTech] findLayer $target(top_layer)] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_number} {
          lappend layer_faults "[$bterm getName] [$layer getName]"
        }
      }
    }
  }
  check {![llength $layer_faults]} "signal pins at or under $target(top_layer), [llength $layer_faults] above"
}

if {$stage eq "placed"} {
  # routing layers and supply
  check {[lindex [split $signal_layers -] 1] eq $target(top_layer) && [lindex [split $clock_layers -] 1] eq $target(top_layer)} \
    "routing layers $signal_layers, clock $clock_layers"
  set supply_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set name [[$box getTechLayer] getName]
        if {$name ni $supply_layers} {
          lappend supply_layers $name
        }
      }
    }
  }
  if {$level eq "part"} {
    check {"M7" ni $supply_layers && "M8" ni $supply_layers && "M9" ni $supply_layers} "supply on [lsort $supply_layers]"
  } else {
    check {"M8" in $supply_layers && "M9" in $supply_layers} "supply on [lsort $supply_layers], mesh on M8 and M9"
  }

  # macros: orientation and keep-outs
  set blocks {}
  set orientation_faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lappend blocks $inst
    set orient [$inst getOrient]
    switch [$master getName] {
      fakeram_256x128 {set allowed {MY R180}}
      tlee_part {set allowed {R0}}
      default {set allowed {R0 MX}}
    }
    if {$orient ni $allowed} {
      lappend orientation_faults "[$inst getName] $orient"
    }
  }
  check {![llength $orientation_faults]} "macro orientation, pin edges towards their logic, [llength $orientation_faults] wrong [lrange $orientation_faults 0 2]"

  set margin [expr {round($keepout * $dbu)}]
  set intrusions 0
  foreach inst $blocks {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set other [$cell getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        incr intrusions
      }
    }
  }
  check {$intrusions == 0} "keep-out of $keepout um around [llength $blocks] macros, $intrusions cells inside"

  # channels between partitions
  if {$level eq "top"} {
    set parts {}
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq $part_master} {
        lappend parts [list [[$inst getBBox] yMin] $inst]
      }
    }
    set widest 0.0
    set channels {}
    set previous ""
    foreach entry [lsort -integer -decreasing -index 0 $parts] {
      set inst [lindex $entry 1]
      if {$previous ne ""} {
        set width [um [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
        lappend channels [format "%s-%s %.2f" [$previous getName] [$inst getName] $width]
        set widest [expr {max($widest, $width)}]
      }
      set previous $inst
    }
    check {[llength $parts] == $part_count && $widest <= $target(channel)} \
      [format "%d partitions stacked, widest channel %.2f um (%s)" [llength $parts] $widest [join $channels {, }]]
  }

  # scan chains, each from its input port to its output port
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain [$inst getName]
    }
  }
  check {![llength $plain]} "every flop a scan flop, [llength $plain] without scan"

  # A chain on the partitions' clock enters them at the top from its port,
  # passes every one from south to north, and returns through the top's
  # flops. Every hop is measured between pins, as the router will see it.
  set parts_by_y {}
  set part_clock ""
  if {$level eq "top"} {
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq $part_master} {
        lappend parts_by_y [list [[$inst getBBox] yMin] [$inst getName]]
        set part_clock [clock_root [$inst findITerm clk]]
      }
    }
  }
  set parts_south_to_north [lmap entry [lsort -integer -index 0 $parts_by_y] {lindex $entry 1}]

  set on_chain 0
  foreach chain $scan_chains {
    lassign $chain clock scan_in scan_out
    set port [$block findBTerm $scan_in]
    set net [$port getNet]
    set box [$port getBBox]
    set from [list [$box xCenter] [$box yCenter]]
    set length 0
    set roots {}
    set last ""
    set passed {}
    set longest 0
    while {$length <= [llength $flops]} {
      lassign [loads_through_buffers $net] loads ports
      set next ""
      foreach iterm $loads {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin])} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        break
      }
      lassign [$next getAvgXY] found x y
      set longest [expr {max($longest, abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]))}]
      set inst [$next getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend passed [$inst getName]
        set root [clock_root [$inst findITerm clk]]
        set exit [block_scan_exit $next]
        lassign [$exit getAvgXY] found x y
        set net [$exit getNet]
      } else {
        incr length
        set last $inst
        set root [clock_root [$inst findITerm CLK]]
        set net [[$inst findITerm QN] getNet]
      }
      set from [list $x $y]
      if {$root ni $roots} {
        lappend roots $root
      }
      if {$net eq "NULL"} {
        break
      }
    }
    set box [[$block findBTerm $scan_out] getBBox]
    set longest [expr {max($longest, abs([$box xCenter] - [lindex $from 0]) + abs([$box yCenter] - [lindex $from 1]))}]
    incr on_chain $length
    set ends_well [expr {$last ne "" && ![string match $sync_first_stage [$last getName]]}]
    set wanted_parts [expr {$level eq "top" && $clock eq $part_clock ? $parts_south_to_north : {}}]
    check {$length > 0 && $scan_out in $ports && $roots eq [list $clock] && $ends_well && $passed eq $wanted_parts} \
      [format "chain %s to %s, %d flops on %s%s, longest hop %.1f um" $scan_in $scan_out $length [join $roots {, }] \
        [expr {[llength $passed] ? ", through [join $passed {, }]" : ""}] [um $longest]]
    if {$level eq "top"} {
      check {[um $longest] <= $scan_longest_hop} [format "chain %s, every hop within %.0f um" $scan_in $scan_longest_hop]
    }
  }
  check {$on_chain == [llength $flops]} "[llength $flops] scan flops, $on_chain on chains"
}

# Utilization of the top's own rows by segment, the north band and the
# strip beside each partition, and where each unit's named cells sit.
# These are figures for the floorplan's description, not checks.
if {$level eq "top" && $stage eq "placed"} {
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      lappend parts [list [$inst getName] [$inst getBBox]]
    }
  }
  set parts [lsort -index 0 $parts]
  set part_east [[lindex $parts 0 1] xMax]
  set segments [list [list "north band" [$core xMin] [[lindex $parts 0 1] yMax] [$core xMax] [$core yMax]]]
  foreach entry $parts {
    lassign $entry name box
    lappend segments [list "beside $name" $part_east [$box yMin] [$core xMax] [$box yMax]]
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  foreach segment $segments {
    lassign $segment label west south east north
    set free [expr {double($east - $west) * ($north - $south)}]
    foreach box $macro_boxes {
      set overlap_x [expr {min($east, [$box xMax]) - max($west, [$box xMin])}]
      set overlap_y [expr {min($north, [$box yMax]) - max($south, [$box yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set free [expr {$free - double($overlap_x) * $overlap_y}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $west && $x < $east && $y >= $south && $y < $north} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    puts [format "info  utilization %-14s %6.1f%% of %8.0f um2 free of macros" $label [expr {100.0 * $used / $free}] [expr {$free / 1e6}]]
  }
  set units [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> unit] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict lappend units $unit $y
    }
  }
  foreach unit [lsort [dict keys $units]] {
    set ys [lsort -integer [dict get $units $unit]]
    set count [llength $ys]
    puts [format "info  unit %-12s %6d named cells, y %5.0f to %5.0f um, median %5.0f um" $unit $count \
      [um [lindex $ys [expr {$count / 10}]]] [um [lindex $ys [expr {9 * $count / 10}]]] [um [lindex $ys [expr {$count / 2}]]]]
  }
}

if {$failures} {
  puts "check_floorplan: $level $stage, $failures failed"
  exit 1
}
puts "check_floorplan: $level $stage, all passed"
