set platform $::env(FLOW_HOME)/platforms/asap7
set flow [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/dvmp/flow"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow/placed.def"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failed 0

proc judge {name ok detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failed }
}

proc um {value} { expr {$value / $::dbu} }

proc box {object} {
  set shape [$object getBBox]
  list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]
}

# outline and utilization
# A frozen design keeps the core and die of its frozen netlist. Before the
# freeze the core follows the netlist, at 54% utilization and 1.4:1.
source flow/outline.tcl
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "dvmp"}]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set synthesized [dict create {*}[read [open $flow/reports/floorplan.txt]]]
set planned [expr {([dict get $synthesized cell_area_um2] + [dict get $synthesized sram_area_um2]) / ($width * $height)}]
set outline_text [format "core %.3f x %.3f um, ratio %.3f" $width $height [expr {$width / $height}]]
set die_text [format "die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {[dict exists $fixed_cores $design]} {
  lassign [dict get $fixed_cores $design] fixed_width fixed_height
  judge outline [expr {abs($width - $fixed_width) < 0.001 && abs($height - $fixed_height) < 0.001 && abs($width / $height - 1.4) < 0.01}] \
    "$outline_text, fixed"
} else {
  judge outline [expr {abs($width / $height - 1.4) < 0.01 && abs($planned - 0.54) < 0.01}] \
    "$outline_text, derived from this netlist, not yet fixed"
}
judge die [expr {abs($die_width - $width - 2 * $core_margin) < 0.001 && abs($die_height - $height - 2 * $core_margin) < 0.001}] \
  "$die_text, core $core_margin um in"

set placed 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "INFO utilization            synthesized cells and SRAMs %.1f%% of the core, placed design %.1f%%" \
  [expr {100 * $planned}] [expr {100 * $placed / ($width * $height)}]]

# threshold mix
# Fillers, decaps and taps are left out of the instance count.
judge slvt_share [expr {$cells > 0 && $slvt <= 0.32 * $cells}] \
  [format "%d of %d instances SLVT, %.1f%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# SRAMs: inside the core, apart, turned R0 or MY, and with a 2 um keep-out
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set bad {}
foreach sram $srams {
  lassign [box $sram] left bottom right top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    lappend bad "[$sram getName] outside the core"
  }
  if {[$sram getOrient] ni {R0 MY}} {
    lappend bad "[$sram getName] turned [$sram getOrient]"
  }
  foreach other $srams {
    if {$other eq $sram} continue
    lassign [box $other] other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend bad "[$sram getName] overlaps [$other getName]"
    }
  }
}
judge srams [expr {[llength $srams] == 14 && ![llength $bad]}] "[llength $srams] placed [join [lrange $bad 0 3] {; }]"

set keep_out {}
foreach sram $srams {
  lassign [box $sram] left bottom right top
  lappend keep_out [list [expr {$left - 2}] [expr {$bottom - 2}] [expr {$right + 2}] [expr {$top + 2}] [$sram getName]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box $inst] left bottom right top
  foreach zone $keep_out {
    lassign $zone zone_left zone_bottom zone_right zone_top name
    if {$left < $zone_right && $zone_left < $right && $bottom < $zone_top && $zone_bottom < $top} {
      lappend intruders "[$inst getName] at $name"
    }
  }
}
judge keep_out [expr {![llength $intruders]}] "[llength $intruders] cells within 2 um of an SRAM [join [lrange $intruders 0 2] {; }]"

# SRAM pins face the cells that drive them
# Tie cells are left out, because a shared constant net reaches across the
# whole core before repair and each tie sits beside its pin after it. Loads
# are reported but not judged, since a transmit FIFO faces the schedulers
# that write it and the link logic that reads it lies beyond.
set wrong {}
set far_loads {}
foreach sram $srams {
  lassign [box $sram] left bottom right top
  set middle [expr {($left + $right) / 2}]
  set driver_sum 0.0
  set drivers 0
  set load_sum 0.0
  set loads 0
  foreach term [$sram getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $sram || [[$cell getMaster] isBlock]} continue
      lassign [box $cell] cell_left - cell_right -
      set centre [expr {($cell_left + $cell_right) / 2}]
      if {[$term isInputSignal] && [$other isOutputSignal]} {
        if {[string match TIE* [[$cell getMaster] getName]]} continue
        set driver_sum [expr {$driver_sum + $centre}]
        incr drivers
      } elseif {[$term isOutputSignal] && [$other isInputSignal]} {
        set load_sum [expr {$load_sum + $centre}]
        incr loads
      }
    }
  }
  set facing [expr {[$sram getOrient] eq "MY" ? "east" : "west"}]
  set driver_centre [expr {$driver_sum / max($drivers, 1)}]
  set toward [expr {$driver_centre > $middle ? "east" : "west"}]
  if {!$drivers || $facing ne $toward} {
    lappend wrong [format "%s faces %s, its %d drivers lie %s (x %.1f)" [$sram getName] $facing $drivers $toward $driver_centre]
  }
  set load_centre [expr {$load_sum / max($loads, 1)}]
  if {$loads && $facing ne [expr {$load_centre > $middle ? "east" : "west"}]} {
    lappend far_loads [format "%s (x %.1f)" [$sram getName] $load_centre]
  }
}
judge sram_pins [expr {![llength $wrong]}] [join [lrange $wrong 0 3] {; }]
puts "INFO sram_loads           [llength $far_loads] SRAMs with their loads on the far side [join $far_loads {; }]"

# pin sides
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
set middle [expr {($die_left + $die_right) / 2}]
set sides {
  {^mesh_} north
  {^link} south
  {^(ahb_|scan_|test_|fab_)} west
}
set misplaced {}
set pin_layers {}
# Supply pins stand on M9, which the grid may use, so only signal pins count.
foreach term [$block getBTerms] {
  set name [$term getName]
  set side ""
  set special [[$term getNet] isSpecial]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {!$special} { dict set pin_layers $layer 1 }
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      if {abs($y - $die_top) < 1} { set side north } elseif {abs($y - $die_bottom) < 1} { set side south } \
      elseif {abs($x - $die_left) < 1} { set side west } elseif {abs($x - $die_right) < 1} { set side east }
    }
  }
  if {$special} continue
  set expected ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} { set expected $edge; break }
  }
  if {$expected eq "" || $side ne $expected} {
    lappend misplaced "$name on '$side'"
  }
  if {$name in {mesh_clk link_clk} && abs($x - $middle) > 2} {
    lappend misplaced [format "%s %.1f um from the middle" $name [expr {$x - $middle}]]
  }
}
judge pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] off their side [join [lrange $misplaced 0 3] {; }]"

# routing layers
set top_signal 0
foreach script [glob flow/*.tcl] {
  foreach {- low high} [regexp -all -inline {set_routing_layers -signal M(\d)-M(\d)} [read [open $script]]] {
    set top_signal [expr {max($top_signal, $high)}]
  }
}
set high_pins [lsearch -all -inline -regexp [dict keys $pin_layers] {^M(8|9)$|^Pad$}]
judge layers [expr {$top_signal > 0 && $top_signal <= 7 && ![llength $high_pins]}] \
  "signals up to M$top_signal, pins on [lsort [dict keys $pin_layers]]"

# scan chains
# domain of a flop, found by walking its clock back to a controller
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set walked {}
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $::clock_domains [$net getName]]} {
      set domain [dict get $::clock_domains [$net getName]]
      break
    }
    lappend walked [$net getName]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst]; break }
    }
    if {$driver eq ""} { set domain none; break }
    if {[regexp {^u_occ_(mesh|link|fab)\.} [$driver getName] -> domain]} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} { set input [$driver findITerm A] }
    if {$input eq "NULL" || $input eq ""} { set domain none; break }
    set net [$input getNet]
  }
  foreach name $walked { dict set ::clock_domains $name $domain }
  return $domain
}
set clock_domains {}

# loads of a net, looking through buffers and inverters
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $term
      }
    }
    foreach port [$net getBTerms] { lappend found $port }
  }
  return $found
}

set expected_domain {}
for {set index 0} {$index < 16} {incr index} {
  dict set expected_domain $index [expr {$index < 12 ? "mesh" : ($index < 15 ? "link" : "fab")}]
}
set problems {}
set lengths {mesh {} link {} fab {}}
set visited {}
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  set end ""
  while {1} {
    set next {}
    foreach term [reached $net] {
      if {[string match *dbBTerm* $term]} {
        lappend next "port:[$term getName]"
      } else {
        lappend next "[[$term getMTerm] getName]:[[$term getInst] getName]"
      }
    }
    set next [lsearch -all -inline -regexp $next {^(SI:|port:scan_out)}]
    if {[llength [lsearch -all -regexp $next {^SI:}]] > 1} {
      lappend problems "chain $index forks at [llength $chain]"
      break
    }
    set step [lindex [lsearch -all -inline -regexp $next {^SI:}] 0]
    if {$step eq ""} {
      set end [lindex $next 0]
      break
    }
    set inst [$block findInst [string range $step 3 end]]
    if {[dict exists $visited [$inst getName]]} {
      lappend problems "chain $index loops"
      break
    }
    dict set visited [$inst getName] 1
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  set domains [lsort -unique [lmap inst $chain { domain_of $inst }]]
  if {$end ne "port:scan_out\[$index\]"} { lappend problems "chain $index ends at '$end'" }
  if {$domains ne [list [dict get $expected_domain $index]]} { lappend problems "chain $index holds $domains" }
  if {[llength $chain] && [string match *sync_stage0* [[lindex $chain end] getName]]} {
    lappend problems "chain $index ends on a synchronizer's first stage"
  }
  dict lappend lengths [dict get $expected_domain $index] [llength $chain]
}
set loose 0
set unenabled 0
set scan_en [[$block findBTerm scan_en] getNet]
set enabled {}
foreach term [reached $scan_en] {
  if {![string match *dbBTerm* $term]} { dict set enabled [[$term getInst] getName] 1 }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $visited [$inst getName]]} { incr loose }
  if {![dict exists $enabled [$inst getName]]} { incr unenabled }
}
if {$loose} { lappend problems "$loose scan flops on no chain" }
if {$unenabled} { lappend problems "$unenabled scan flops whose SE is not on scan_en" }
set balance {}
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} { lappend problems "$domain chains differ by $spread flops" }
  lappend balance "$domain [join $counts /]"
}
judge scan_chains [expr {![llength $problems]}] "[join $balance {, }] [join [lrange $problems 0 3] {; }]"

puts "$failed failed"
if {$failed} { exit 1 }
