set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# cells and macros of both levels at one corner of the kit
proc read_corner_libraries {kit_corner} {
  global lib_dir lib_releases
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $lib_releases {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    puts "error: $what '$path' is missing or unreadable"
    exit 1
  }
}
