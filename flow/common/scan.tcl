source flow/common/chains.tcl

# The kit's scan_replace fails on ASAP7, so flops are swapped in the
# database. SDFH has QN only, like DFFHQN, so every chain inverts at each
# stage.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net $scan_enable to drive the scan enables"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${old_name}_scan]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend left "[$inst getName] ($name)"
    }
  }
  if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# The clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A chain starts and ends at the edge that holds its ports. The flops of a
# clock are cut into slices across that edge, one slice a chain, in the
# order of the chains' ports along the edge. Within its slice a chain runs
# away from the edge through one half and back through the other, each
# half a serpentine through bands parallel to the edge, so that neighbours
# in a chain are neighbours on the die. A chain never ends on the first
# stage of a synchronizer, because that flop's input comes from another
# clock.
#
# A chain that first passes through hardened blocks, as wired in the
# netlist, starts its own flops at the last block's scan output instead.
# Such chains run from the far side of the die towards their output ports,
# each taking its share of every band in the order of the ports.
# D pins of scan flops that a block's scan output reaches, looking through
# the buffers and inverters that synthesis or repair may put in between
proc link_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[link_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc stitch_scan_chains {chains band avoid_last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_width [expr {round($band * $dbu)}]
  set die [$block getDieArea]

  # the edge of the scan ports, and a flop's distance from it and place along it
  set port_box [[lindex [[$block findBTerm [lindex $chains 0 2]] getBPins] 0] getBBox]
  set gaps [list \
    south [expr {[$port_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$port_box yMax]}] \
    west [expr {[$port_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$port_box xMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]

  # A register that takes a block's scan output links two blocks of a
  # chain, so it shifts from the same net and stays out of the stitching.
  set links {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [link_loads [$iterm getNet]] {
        set flop [$load getInst]
        [$flop findITerm SI] connect [$load getNet]
        lappend links [$flop getName]
      }
    }
  }

  # flops by clock
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $links} {
      continue
    }
    lassign [$inst getLocation] x y
    switch $edge {
      south {set away [expr {$y - [$die yMin]}]; set along $x}
      north {set away [expr {[$die yMax] - $y}]; set along $x}
      west {set away [expr {$x - [$die xMin]}]; set along $y}
      east {set away [expr {[$die xMax] - $x}]; set along $y}
    }
    dict lappend flops [clock_root [$inst findITerm CLK]] [list [expr {$away / $band_width}] $along $inst]
  }

  set domains {}
  foreach chain $chains {
    dict lappend domains [lindex $chain 0] $chain
  }
  foreach root [dict keys $flops] {
    if {![dict exists $domains $root]} {
      error "scan: [llength [dict get $flops $root]] flops on clock '$root' have no chain"
    }
  }

  dict for {root domain_chains} $domains {
    if {![dict exists $flops $root]} {
      error "scan: no flops on clock $root"
    }

    # where each chain's own flops begin: its input port, or the scan
    # output of the last block that it passes
    set starts {}
    foreach chain $domain_chains {
      lassign $chain clock scan_in scan_out
      lassign [scan_chain_head $scan_in] blocks exit
      if {[llength $blocks]} {
        set start [$exit getNet]
        if {$start eq "NULL" || [llength [$start getBTerms]] || [llength [$start getITerms]] > 1} {
          $exit disconnect
          set name [string map {/ _ [ _ ] {}} [[$exit getInst] getName]/[[$exit getMTerm] getName]]
          set start [odb::dbNet_create $block $name]
          $exit connect $start
        }
        lappend starts [list $exit $start $blocks]
      } else {
        lappend starts [list "" [[$block findBTerm $scan_in] getNet] {}]
      }
    }
    set from_blocks [llength [lsearch -all -exact -not [lmap start $starts {lindex $start 0}] ""]]
    if {$from_blocks != 0 && $from_blocks != [llength $domain_chains]} {
      error "scan: chains on $root start partly at ports and partly at blocks"
    }

    if {$from_blocks} {
      set chain_members [chains_towards_ports $block $edge [dict get $flops $root] $domain_chains $starts]
    } else {
      set chain_members [chains_out_and_back $block $edge [dict get $flops $root] $domain_chains]
    }

    foreach chain $domain_chains start $starts {
      lassign $chain clock scan_in scan_out
      lassign $start exit net blocks
      set members [dict get $chain_members $scan_in]

      # a synchronizer's first stage never ends a chain
      set end [llength $members]
      while {$end > 1 && [string match $avoid_last [[lindex $members $end-1] getName]]} {
        incr end -1
      }
      if {$end < [llength $members]} {
        if {[llength $blocks]} {
          # the last flop that may end the chain moves to the end, so every hop stays short
          set members [concat [lrange $members 0 $end-2] [lrange $members $end end] [lindex $members $end-1]]
        } else {
          set members [concat [lrange $members $end end] [lrange $members 0 $end-1]]
        }
      }

      # start of the chain to the first flop, then QN to SI along the chain
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_qn]
          [$inst findITerm QN] connect $net
        }
      }
      connect_scan_output $scan_out $net [lindex $members end]
      set through [expr {[llength $blocks] ? " through [join $blocks {, }]," : ""}]
      puts "scan: chain $scan_in to $scan_out on $clock,$through [llength $members] flops, from the $edge edge"
    }
  }
}

# Each chain takes a slice of the flops across the edge and runs away from
# the edge through one half of it and back through the other.
proc chains_out_and_back {block edge flops chains} {
  set sliced [lsort -integer -index 1 $flops]
  set count [llength $sliced]
  set chain_count [llength $chains]

  # chains in the order of their input ports along the edge
  set by_port {}
  foreach chain $chains {
    set box [[lindex [[$block findBTerm [lindex $chain 1]] getBPins] 0] getBBox]
    lappend by_port [list [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}] $chain]
  }

  set result [dict create]
  set index 0
  foreach entry [lsort -integer -index 0 $by_port] {
    set scan_in [lindex $entry 1 1]
    set slice [lrange $sliced [expr {$count * $index / $chain_count}] [expr {$count * ($index + 1) / $chain_count - 1}]]
    set half [expr {[llength $slice] / 2}]

    # out through the first half, back through the second
    set members {}
    foreach part [list [lrange $slice 0 $half-1] [lrange $slice $half end]] direction {increasing decreasing} {
      set serpentine {}
      foreach flop $part {
        lassign $flop row along inst
        lappend serpentine [list $row [expr {$row % 2 ? -$along : $along}] $inst]
      }
      foreach flop [lsort -$direction -integer -index 0 [lsort -integer -index 1 $serpentine]] {
        lappend members [lindex $flop 2]
      }
    }
    dict set result $scan_in $members
    incr index
  }
  return $result
}

# Chains that start inside the die run band by band from the farthest band
# to the edge of their output ports. Each band is cut along the edge into
# one piece a chain, in the order of the output ports. Where a band does not
# divide evenly, its extra flops go to the chains with the fewest so far.
# A chain crosses its piece of each band in the other direction
# from the band before, and enters its first band at the end nearer to its
# start.
proc chains_towards_ports {block edge flops chains starts} {
  set chain_count [llength $chains]

  # chains in the order of their output ports along the edge
  set by_port {}
  foreach chain $chains start $starts {
    set box [[lindex [[$block findBTerm [lindex $chain 2]] getBPins] 0] getBBox]
    lappend by_port [list [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}] [lindex $chain 1] [lindex $start 0]]
  }
  set ordered [lsort -integer -index 0 $by_port]

  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [lindex $flop 0] $flop
  }

  set pieces [dict create]
  set totals [lrepeat $chain_count 0]
  foreach row [lsort -integer -decreasing [dict keys $bands]] {
    set band [lsort -integer -index 1 [dict get $bands $row]]
    set count [llength $band]
    set sizes [lrepeat $chain_count [expr {$count / $chain_count}]]
    set order {}
    for {set index 0} {$index < $chain_count} {incr index} {
      lappend order [list [lindex $totals $index] $index]
    }
    foreach entry [lrange [lsort -integer -index 0 $order] 0 [expr {$count % $chain_count - 1}]] {
      lset sizes [lindex $entry 1] [expr {[lindex $sizes [lindex $entry 1]] + 1}]
    }
    set first 0
    for {set index 0} {$index < $chain_count} {incr index} {
      set size [lindex $sizes $index]
      set piece [lmap flop [lrange $band $first [expr {$first + $size - 1}]] {lindex $flop 2}]
      if {[llength $piece]} {
        dict lappend pieces $index $piece
      }
      lset totals $index [expr {[lindex $totals $index] + $size}]
      incr first $size
    }
  }

  set result [dict create]
  set index 0
  foreach entry $ordered {
    lassign $entry position scan_in exit
    set chain_pieces [dict get $pieces $index]
    lassign [$exit getAvgXY] found start_x start_y
    set head [lindex $chain_pieces 0]
    lassign [[lindex $head 0] getLocation] x0 y0
    lassign [[lindex $head end] getLocation] x1 y1
    set reverse [expr {abs($x1 - $start_x) + abs($y1 - $start_y) < abs($x0 - $start_x) + abs($y0 - $start_y)}]
    set members {}
    foreach piece $chain_pieces {
      lappend members {*}[expr {$reverse ? [lreverse $piece] : $piece}]
      set reverse [expr {!$reverse}]
    }
    dict set result $scan_in $members
    incr index
  }
  return $result
}

# The scan output port is tied off in the netlist. Its driver is taken
# away and a buffer from the chain's last QN drives it instead.
proc connect_scan_output {port net last} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port_net [[$block findBTerm $port] getNet]

  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set old [$iterm getInst]
    $iterm disconnect
    remove_if_unloaded $old
  }

  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [string map {[ _ ] {}} $port]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A tie cell or buffer left without loads goes, with what drove it.
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      return
    }
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}
