set platform $::env(FLOW_HOME)/platforms/asap7
set flow [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/dvmp/flow"}]
set def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$flow/placed.def"}]
set view [expr {[info exists ::env(SCAN_VIEW)] ? $::env(SCAN_VIEW) : "$flow/views/dvmp.scan"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $def
set block [ord::get_db_block]

# names as in the netlist, without the escapes of the database
proc plain {name} {
  string map {\\ {}} $name
}

# domain of a flop, found by walking its clock back to a controller
set clock_domains {}
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set walked {}
  set domain ""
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
    if {$driver eq ""} break
    if {[regexp {^u_occ_(mesh|link|fab)\.} [$driver getName] -> domain]} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} { set input [$driver findITerm A] }
    if {$input eq "NULL" || $input eq ""} break
    set net [$input getNet]
  }
  if {$domain eq ""} { error "clock of [plain [$inst getName]] leads to no controller" }
  foreach name $walked { dict set ::clock_domains $name $domain }
  return $domain
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# chains, walked back from each scan_out
set chains {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || $port eq ""} { error "no port scan_out\[$index\]" }
  set net [$port getNet]
  set path {}
  while {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
    set term [driver_of $net]
    if {$term eq ""} { error "chain $index: net [plain [$net getName]] has no driver" }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$term getMTerm] getName] eq "QN"} {
      lappend path $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend path invert
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $index: passes $master [plain [$inst getName]]"
    }
    if {$net eq "NULL" || $net eq ""} { error "chain $index: [plain [$inst getName]] has no scan input" }
    if {[llength $path] > 100000} { error "chain $index: does not reach scan_in\[$index\]" }
  }

  # A stage's inversion counts the inverting cells from scan_in to its SI pin,
  # the QN of each earlier stage included.
  set stages {}
  set parity 0
  foreach step [lreverse $path] {
    if {$step ne "invert"} {
      lappend stages [list [plain [$step getName]] $parity [domain_of $step]]
    }
    set parity [expr {!$parity}]
  }
  if {![llength $stages]} { error "chain $index: holds no flop" }
  dict set chains $index [list $stages $parity]
}

# flops left out of the chains
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDF* [$master getName]]} continue
  lappend unscanned [list [plain [$inst getName]] [$master getName]]
}

# view
file mkdir [file dirname $view]
set file [open $view w]
puts $file "# scan chains of dvmp, from [file tail $def]"
puts $file "design dvmp"
puts $file "shift scan_clk rise"
puts $file "hold scan_en 1"
puts $file "hold test_mode 1"
puts $file "settle 3"
puts $file "chains [dict size $chains]"
set total 0
dict for {index chain} $chains {
  lassign $chain stages inverted
  set domains [lsort -unique [lmap stage $stages {lindex $stage 2}]]
  if {[llength $domains] != 1} { error "chain $index mixes $domains" }
  puts $file ""
  puts $file "chain $index scan_in\[$index\] scan_out\[$index\] [lindex $domains 0] [llength $stages] $inverted"
  set position 0
  foreach stage $stages {
    puts $file "  [incr position] [lindex $stage 1] [lindex $stage 0]"
  }
  puts $file "end"
  incr total [llength $stages]
}
puts $file ""
foreach flop [lsort -index 0 $unscanned] {
  puts $file "unscanned [lindex $flop 0] [lindex $flop 1]"
}
close $file
puts "scan view: [dict size $chains] chains, $total flops, [llength $unscanned] unscanned, in $view"
