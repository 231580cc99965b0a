source flow/platform.tcl
read_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]

# scan chains
# Sixteen chains that never mix domains: 0 to 11 mesh, 12 to 14 link and 15
# fabric, as the constraints time their ports. Each domain's flops are cut into
# bands of equal count by height. A chain runs east along the lower half of its
# band and back west along the upper half, so both ends lie near the west pins.
set first_chain {mesh 0 link 12 fab 15}
set chain_count {mesh 12 link 3 fab 1}

proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set walked {}
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[dict exists $::clock_domains [$net getName]]} {
      set domain [dict get $::clock_domains [$net getName]]
      break
    }
    lappend walked [$net getName]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst]; break }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    if {[regexp {^u_occ_(mesh|link|fab)\.} [$driver getName] -> domain]} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  if {![info exists domain]} {
    error "clock of [$inst getName] leads to no controller"
  }
  foreach name $walked { dict set ::clock_domains $name $domain }
  return $domain
}
set clock_domains {}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set flops {mesh {} link {} fab {}}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [domain_of $inst] $inst
  }
}

proc order_band {band} {
  set by_height [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $band]
  set half [expr {[llength $by_height] / 2}]
  set lower [lrange $by_height 0 [expr {$half - 1}]]
  set upper [lrange $by_height $half end]
  set by_x {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}}
  return [concat [lsort -command $by_x $lower] [lsort -decreasing -command $by_x $upper]]
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out unsynchronized.
proc last_safe {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage0* [[lindex $chain $index] getName]]} {
      set safe [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $safe]]
    }
  }
  error "chain holds only synchronizer first stages"
}

proc net_of {term prefix} {
  set net [$term getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}_[[$term getInst] getName]"]
    $term connect $net
  }
  return $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $out/reports/scan_chains.txt w]
dict for {domain members} $flops {
  set count [dict get $chain_count $domain]
  set by_height [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} $members]
  set total [llength $by_height]
  for {set band 0} {$band < $count} {incr band} {
    set from [expr {$band * $total / $count}]
    set to [expr {($band + 1) * $total / $count - 1}]
    set chain [last_safe [order_band [lrange $by_height $from $to]]]
    set index [expr {[dict get $first_chain $domain] + $band}]

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL" || $net eq ""} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    [[lindex $chain 0] findITerm SI] connect $net

    # flop to flop, through the functional QN net
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set previous [lindex $chain [expr {$position - 1}]]
      set net [net_of [$previous findITerm QN] scan_q]
      [[lindex $chain $position] findITerm SI] connect $net
    }

    # last flop to scan_out, through a buffer in place of the tie
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    foreach term [$out_net getITerms] {
      if {[$term isOutputSignal]} {
        set tie [$term getInst]
        $term disconnect
        odb::dbInst_destroy $tie
      }
    }
    set last [lindex $chain end]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect [net_of [$last findITerm QN] scan_q]
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[location $last]
    $driver setPlacementStatus PLACED
    puts $report [format "chain %2d %-4s flops %5d first %s last %s" $index $domain [llength $chain] \
      [[lindex $chain 0] getName] [$last getName]]
  }
}
close $report

# ties and buffers left driving nothing
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} continue
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne ""} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      incr loads [llength [[$term getNet] getBTerms]]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

global_connect
save_stage 5_stitch
