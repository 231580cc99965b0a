# cell groups of every flavour at one corner (SS, FF or TT), then the SRAMs
proc read_corner_libraries {corner {groups {AO INVBUF OA SIMPLE SEQ}}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt {RVT LVT SLVT} {
    foreach group $groups {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $files $group]
    }
  }
  foreach sram {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128} {
    read_liberty $lib_dir/$sram.lib
  }
}

# worst setup (max) or hold (min) slack in ps of the paths that start at an
# input port or end at an output port, or "none" where no path is timed
proc port_slack {port flag} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side $port -path_delay $flag -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  format %.2f [get_property $path slack]
}

proc require_files {args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      puts "missing or empty: $file"
      exit 1
    }
  }
}
