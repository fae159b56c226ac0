# ports of the block by group, and whether paths start or end there
set port_groups {
  in_ig_data      from {ig_data*}
  in_ig_control   from {ig_valid ig_peer* ig_slots* ig_last ig_close}
  in_eg_credit    from {eg_credit}
  in_ahb          from {ahb_*}
  out_ig_ready    to   {ig_ready}
  out_eg_data     to   {eg_data*}
  out_eg_control  to   {eg_valid eg_peer* eg_kind*}
  out_ahb         to   {ahb_hrdata* ahb_hreadyout ahb_hresp}
}

# worst setup and hold slack of each group, as "slack start end" in ps:
# port_group_slacks EMIT ?FIND_ARGS?, which calls EMIT NAME VALUE
proc port_group_slacks {emit args} {
  global port_groups
  foreach {name side patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    foreach {check delay} {setup max hold min} {
      set paths {}
      if {[llength $ports]} {
        set paths [find_timing_paths -path_delay $delay -$side $ports -group_path_count 1 -endpoint_path_count 1 {*}$args]
      }
      if {![llength $paths]} {
        $emit port_${name}_$check none
        continue
      }
      set path [lindex $paths 0]
      $emit port_${name}_$check [format "%.1f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
