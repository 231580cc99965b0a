set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CLOCK_DEF)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set insertion_limit 350.0
set skew_limit 80.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set srams {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_def $def

# Port delays play no part in clock arrival, so the mode is read as before the
# tree, which spares their measurement, and the clocks are propagated after.
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
# A routed layout is extracted. Before routing the clock wires are estimated
# as the tree was planned, on M6 across and M5 upright.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
}

# The figures are those of the tree itself, so on-chip variation is left out.
unset_timing_derate

# arrival of the rising clock at a pin, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# sinks of each domain
# Registers on the rising edge and the SRAM clock pins. The falling-edge flops
# inside each controller stand ahead of its gate, at the root of the tree, and
# are not sinks of it.
set sinks {}
foreach clock {mesh_clk link_clk fab_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^u_occ_} [get_full_name [$pin instance]]]} continue
    if {[get_property [$pin instance] ref_name] in $srams} continue
    dict lappend sinks $clock $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk wclk rclk}} continue
    set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
}

set report [open $report_file w]
puts $report "mode $mode corner $corner layout $def"
puts $report [format "%-9s %6s %6s %9s %9s %8s %8s %s" clock sinks srams min_ps max_ps skew_ps mean_ps verdict]
set failed 0
foreach clock {mesh_clk link_clk fab_clk} {
  if {![dict exists $sinks $clock]} {
    error "$clock reaches no register"
  }
  set times {}
  set sram_count 0
  foreach pin [dict get $sinks $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend times $time
    if {[get_property [$pin instance] ref_name] in $::srams} {
      incr sram_count
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set verdict pass
  if {$clock ne "fab_clk" && $high > $insertion_limit} {
    set verdict "fail insertion"
    incr failed
  }
  if {$skew > $skew_limit} {
    set verdict "fail skew"
    incr failed
  }
  puts $report [format "%-9s %6d %6d %9.1f %9.1f %8.1f %8.1f %s" $clock [llength $times] $sram_count \
    $low $high $skew $mean $verdict]
}
close $report
puts [read [open $report_file]]
if {$failed} {
  exit 1
}
