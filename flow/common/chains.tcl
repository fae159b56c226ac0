# Scan inputs reached from a net, looking through the buffers and
# inverters that repair puts on it: the SI pins of scan flops and the scan
# inputs of hardened blocks
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# A block passes a chain from its scan input to the scan output of the
# same index.
proc block_scan_exit {iterm} {
  set inst [$iterm getInst]
  return [$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]]
}

# What a chain passes from its input port before its own flops, as the
# netlist wires it: hardened blocks and the registers between them. Returns
# the names of the blocks and the output pin where the wired part ends.
proc scan_chain_head {scan_in} {
  set net [[[ord::get_db_block] findBTerm $scan_in] getNet]
  set blocks {}
  set exit ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      set exit [block_scan_exit [lindex $loads 0]]
      lappend blocks [$inst getName]
    } else {
      set exit [$inst findITerm QN]
    }
    set net [$exit getNet]
  }
  list $blocks $exit
}

proc scan_port_reached {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[scan_port_reached [[[$iterm getInst] findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# Every chain runs from its scan input to its scan output through one
# scan input after the other, passing hardened blocks where it is wired
# through them, and together the chains hold every scan flop exactly once.
# Returns the number of faults.
proc check_scan_chains {chains} {
  set block [ord::get_db_block]
  set faults 0
  set seen [dict create]
  set on_chains 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set count 0
    set blocks {}
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        if {![scan_port_reached $net $scan_out]} {
          puts "scan: FAIL chain $scan_in stops after $count flops at net [$net getName]"
          incr faults
        }
        break
      }
      if {[llength $loads] > 1} {
        puts "scan: FAIL chain $scan_in forks after $count flops at net [$net getName]"
        incr faults
        break
      }
      set load [lindex $loads 0]
      set inst [$load getInst]
      set key [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        set key [$inst getName]/[[$load getMTerm] getName]
      }
      if {[dict exists $seen $key]} {
        puts "scan: FAIL $key is in chain $scan_in and [dict get $seen $key]"
        incr faults
        break
      }
      dict set seen $key $scan_in
      if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getName]
        set net [[block_scan_exit $load] getNet]
        if {$net eq "NULL"} {
          puts "scan: FAIL chain $scan_in ends inside [$inst getName]"
          incr faults
          break
        }
        continue
      }
      incr count
      incr on_chains
      set net [[$inst findITerm QN] getNet]
    }
    set through [expr {[llength $blocks] ? " through [join $blocks {, }]," : ""}]
    puts "scan: chain $scan_in to $scan_out,$through $count flops"
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops != $on_chains} {
    puts "scan: FAIL the chains hold $on_chains of $flops scan flops"
    incr faults
  }
  return $faults
}
