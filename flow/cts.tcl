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
# Each pin gets a buffer of its own beside it, driven from the net that feeds
# the nearest ungated leaf buffer, so that it is clocked at the level of the
# registers around it. Hung on a leaf net directly, the pins came 60 to 80 ps
# after the registers.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set flops 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[$term getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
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
  $term connect [[$best findITerm A] getNet]
  set side [expr {[$sram getOrient] eq "MY" ? 3.0 : -3.0}]
  set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] \
    -load_pins [get_pins "[$sram getName]/[[$term getMTerm] getName]"] \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index]
  puts $report [format "%s/%s from %s, leaf %s at %.1f um" [$sram getName] [[$term getMTerm] getName] \
    [[[$best findITerm A] getNet] getName] [$best getName] [expr {double($nearest) / $dbu}]]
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

# port budgets on the built tree
# Setting the func mode anew drops the constraints read before the tree.
estimate_parasitics -placement
read_mode func

# func repair at both corners
# Capture and shift are repaired in stages of their own after this one.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_connect
check_placement

# reports
estimate_parasitics -placement
report_clock_latency -digits 1 > $out/reports/cts_latency.txt
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_design_area > $out/reports/cts_area.txt
report_mode cts_func

save_stage 6_cts
