set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
read_stage placed
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* SDF* DFF*}

# port buffers
# Every port that switches gets a buffer of its own. Inputs under case
# analysis already have the trees that repair built.
buffer_ports -inputs -outputs
detailed_placement

# clock wires
# The tree is planned on M6 across and M5 upright, which have about a third of
# the resistance that the platform gives clock wires.
set_wire_rc -clock -layers {M6 M5}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers. Their clock pins are taken off here and joined to the
# register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk wclk rclk}} continue
    lappend sram_clocks $term [[$term getNet] getName]
    $term disconnect
  }
}

# trees
# Buffers only, so that every net of an ungated branch has the polarity of the
# root and can take an SRAM clock pin.
set buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $buffers -no_inverters \
  -max_skew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 40

# SRAM clock pins onto the register tree
# Each pin gets a buffer of its own beside it, driven from the net one buffer
# level above the nearest ungated leaf buffer. The SRAMs then clock about one
# buffer delay ahead of the registers around them, which their 50 ps input
# hold needs and their setup room (over 400 ps on every SRAM path at SS)
# allows. Clocked at the level of the registers, their inputs took 2,260 hold
# buffers. Two levels up reached the trunk nets and the root, whose long wires
# slowed the whole mesh tree by 28 ps. Hung on a leaf net directly, the pins
# came 60 to 80 ps after the registers.
set sram_levels 1
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[string match sram_clock_* [[$term getInst] getName]]} {
        continue
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out/reports/sram_clocks.txt w]
set index 0
foreach {term name} $sram_clocks {
  set sram [$term getInst]
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach net [leaf_nets [$block findNet $name]] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $driver
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $name for [$sram getName]/[[$term getMTerm] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set levels 0
  while {$levels < $sram_levels} {
    set parent [driver_of $feed]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
    set feed [[$parent findITerm A] getNet]
    incr levels
  }
  $term connect $feed
  set side [expr {[$sram getOrient] eq "MY" ? 3.0 : -3.0}]
  set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] \
    -load_pins [get_pins "[$sram getName]/[[$term getMTerm] getName]"] \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index]
  puts $report [format "%s/%s from %s, %d levels above leaf %s at %.1f um" [$sram getName] [[$term getMTerm] getName] \
    [$feed getName] $levels [$best getName] [expr {double($nearest) / $dbu}]]
  incr index
}
close $report

# clocks with a handful of registers
# A clock net that the tree builder left without a buffer gets one, so that
# every clock has a tree.
foreach port {scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_SL \
      -buffer_name ${port}_root -net_name ${port}_tree
  }
}

# shift-mode balance of the trees
# In shift every tree hangs off scan_clk through the scan gate of its
# controller. The trees differ in depth, so the link and fabric registers
# clocked 50 and 90 ps ahead of the mesh ones at FF, and hold repair padded
# every shift path between the trees (synchronizer inputs, the register bridge
# and the ports, which count from the mean arrival) with about 2,900 buffers.
# The scan gate of each earlier tree gets a delay chain on its clock pin that
# brings its mean register arrival to within half a buffer of the latest one.
# Functional and capture clocks do not pass these gates.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$term getInst] findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[[$term getInst] findITerm GCLK] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend sinks [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

estimate_parasitics -placement
read_mode shift
set delay_buffer BUFx4f_ASAP7_75t_SL
set report [open $out/reports/shift_balance.txt w]
set trees {}
foreach domain {mesh link fab} {
  dict set trees $domain [tree_sinks [[[$block findInst u_occ_$domain.u_clock_or] findITerm Y] getNet]]
}
foreach round {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
  set means {}
  dict for {domain sinks} $trees {
    dict set means $domain [mean_arrival $sinks]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts $report "round $round: [join [lmap {domain mean} $means {format "%s %.1f ps" $domain $mean}] {, }]"
  set added 0
  dict for {domain mean} $means {
    if {$latest - $mean < 8.0} continue
    set gate [$block findInst u_occ_$domain.u_gate_scan.u_icg]
    lassign [$gate getLocation] gate_x gate_y
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins u_occ_$domain.u_gate_scan.u_icg/CLK] \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name shift_delay_${domain}_$round -net_name shift_delay_${domain}_$round
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
close $report

save_stage 6_tree
