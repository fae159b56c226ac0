source flow/top/settings.tcl

# One corner a session, as sign-off times it, so that the ports' reference
# register is the one nearest that corner's mean clock arrival. With both
# corners loaded the reference is a compromise between them, and on one
# layout the flow read input port hold 40 ps worse at FF than sign-off did.
set port_corner $::env(PORT_CORNER)
set corners [dict create $port_corner [dict get {slow SS fast FF} $port_corner]]
source flow/common/corners.tcl

read_db $out/$::env(PORT_STAGE).odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]

# cells on a path, each with its delay from the output before it
proc cell_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![regexp {/Y$} $name] && ![get_property $pin is_port]} {
      continue
    }
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port]} {
      lappend delays [get_full_name [get_property $pin instance]] [format %.2f [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $delays
}

# hold buffers on a path, each with its delay
proc hold_buffers {path} {
  set buffers {}
  foreach {cell delay} [cell_delays $path] {
    if {[regexp {^hold\d+$} $cell]} {
      lappend buffers $cell $delay
    }
  }
  return $buffers
}

# Every input port path near setup: its setup and hold slack at this
# corner, its hold buffers, the cells of its late path and the delays of
# its early path. The slow session lists the paths within
# port_setup_watch of setup; the fast one times the paths of that list.
set candidates {}
if {$port_corner eq "slow"} {
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_setup_watch] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      lappend candidates [get_full_name $start] [get_full_name [get_property $path endpoint]]
    }
  }
} else {
  set list [open $out/reports/$::env(PORT_STAGE)_ports_slow.tsv]
  foreach line [split [string trim [read $list]] \n] {
    if {$line ne ""} {
      lappend candidates {*}[lrange [split $line \t] 0 1]
    }
  }
  close $list
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

set report [open $out/reports/$::env(PORT_STAGE)_ports_$port_corner.tsv w]
foreach {port endpoint} $candidates {
  set late [find_timing_paths -path_delay max -from [get_ports [escaped $port]] -to [get_pins [escaped $endpoint]]]
  set early [find_timing_paths -path_delay min -from [get_ports [escaped $port]] -to [get_pins [escaped $endpoint]]]
  if {[llength $late] != 1 || [llength $early] != 1} {
    error "port_times: no single path from $port to $endpoint"
  }
  set cells {}
  foreach point [get_property $late points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_property $pin instance]]
    }
  }
  puts $report [join [list $port $endpoint [format %.2f [get_property $late slack]] \
    [format %.2f [get_property $early slack]] [hold_buffers $early] [lsort -unique $cells] [cell_delays $early]] \t]
}
close $report
puts "port_times: [llength $candidates] paths of $port_corner timed"
