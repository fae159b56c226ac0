set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
source flow/$level/settings.tcl
source flow/common/corners.tcl

set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set sdc_path [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "sdc/${design}_$mode.sdc"}]
set pending_path [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

set failures 0

proc check {name condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $name: $message"
  } else {
    puts "FAIL  $name: $message"
    incr failures
  }
}

proc first {items} {
  expr {[llength $items] ? " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])" : ""}
}

read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each object query of the constraints is repeated for every pattern
# alone, because a query with a wildcard that matches nothing returns an
# empty list without a warning.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
proc note_unmatched {query arguments} {
  set options {}
  set patterns {}
  set of_objects 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {$argument in {-filter -of_objects}} {
      set of_objects [expr {$of_objects || $argument eq "-of_objects"}]
      lappend options $argument [lindex $arguments [incr i]]
    } elseif {[string match -* $argument]} {
      lappend options $argument
    } else {
      lappend patterns {*}$argument
    }
  }
  if {"-quiet" in $options || $of_objects} {
    return
  }
  foreach pattern $patterns {
    if {![llength [::unchecked_$query {*}$options -quiet $pattern]]} {
      lappend ::unmatched "$query $pattern"
    }
  }
}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    note_unmatched QUERY $args
    ::unchecked_QUERY {*}$args
  }]
}

# the mode as sign-off reads it, with scan enable held
set ::env(TLEE_SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc_path

foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
check constraints {![llength $unmatched]} "$mode mode, [llength $unmatched] object queries match nothing[first $unmatched]"

# the layout itself, once, with the functional mode
if {$mode eq "func"} {
  set unrouted {}
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  check routing {![llength $unrouted]} "$signal_nets nets of two pins or more, [llength $unrouted] without wires[first $unrouted]"

  # every supply pin of every cell, macro and partition on its own net,
  # then each net's shapes joined to one another
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check supply {![llength $open_pins]} "[llength $open_pins] supply pins not on a net of their kind[first $open_pins]"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      # The top's supply nets have no ports, because the bumps feed them.
      set options [expr {[llength [$net getBTerms]] ? {} : {-dont_require_terminals}}]
      set connected [expr {![catch {check_power_grid -net [$net getName] {*}$options} result] && $result}]
      check supply {$connected} "[$net getName] grid in one piece"
    }
  }

  # macros fixed, unrotated, inside the core and apart, with the cells
  # legal around them
  set core [$block getCoreArea]
  set illegal {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "$name [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend illegal "$name [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name outside the core"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend illegal "$name over $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  set cells_legal [expr {![catch {check_placement}]}]
  check macros {![llength $illegal] && $cells_legal} \
    "[llength $boxes] macros, [llength $illegal] illegal[first $illegal], placement [expr {$cells_legal ? "legal" : "not legal"}]"
}

# every endpoint timed
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [split [sta::redirect_string_end] \n]

# The timer also lists inputs that drive nothing (AHB-Lite's hburst, hprot
# and htrans[0], which the slave ignores) and endpoints that only a
# set_max_delay bounds (the reset synchronizers' first flops). These are
# counted apart when a path to the endpoint is found with its slack.
set unconstrained {}
set untimed 0
set bounded 0
foreach line [lrange $report 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set bterm [$block findBTerm $name]
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [expr {$bterm ne "NULL" ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
    incr untimed
  } elseif {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
check endpoints {![llength $unconstrained]} \
  "$mode mode, [llength $unconstrained] unconstrained[first $unconstrained], besides $untimed inputs without loads and $bounded endpoints bounded by path delay alone"

# Slack on the extracted wires, against the pending rows named
# flow-LEVEL-MODE-setup and flow-LEVEL-MODE-hold, whose first word is the
# worst slack in ps that is accepted for now. A listed slack that is met
# fails too, so that its row is taken out.
source $platform/setRC.tcl
set spef_path [file rootname $db_path].spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef_path
}

set accepted {}
set pending [open $pending_path]
foreach line [split [read $pending] \n] {
  if {[regexp "^flow-$design-$mode-(setup|hold)\\s+(-?\[0-9.\]+)\\s" $line -> kind figure]} {
    dict set accepted $kind $figure
  }
}
close $pending

foreach {kind direction} {setup max hold min} {
  set worst {}
  foreach corner [dict keys $corners] {
    lappend worst [worst_slack -$direction -corner $corner]
  }
  set least [tcl::mathfunc::min {*}$worst]
  set corner [lindex [dict keys $corners] [lsearch -exact $worst $least]]
  set slack [expr {round(10 * $least) / 10.0}]
  set text [format "%s mode, worst %.1f ps at %s" $mode $slack $corner]
  if {[dict exists $accepted $kind]} {
    set floor [dict get $accepted $kind]
    if {$slack >= 0} {
      append text ", met: take flow-$design-$mode-$kind off the pending list"
    } else {
      append text ", listed down to $floor ps"
    }
    check $kind {$slack < 0 && $slack >= $floor} $text
  } else {
    check $kind {$slack >= 0} $text
  }
}

if {$failures} {
  puts "check_layout: $level $mode, $failures failed"
  exit 1
}
puts "check_layout: $level $mode, all passed"
