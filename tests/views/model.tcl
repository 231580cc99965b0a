source tests/views/corner.tcl
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set case ${mode}_$corner
set model $views/dvmp_$case.lib
if {[info exists ::env(CHECK_MODEL)]} {
  set model $::env(CHECK_MODEL)
}
set report_file $out/compare_$case.txt
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
set sdc $views/dvmp_$mode.sdc
set tolerance 5.0

# written reasons: mode, corner, port, side (setup, hold or *), cause, largest
# difference in ps, reason
# A port whose slack differs by more than the tolerance passes only with an
# entry whose patterns match it, whose cause is the one found and whose limit
# covers the difference.
set reasons {
  {* * * * credit 60
    "Flat timing credits an output path with the clock path that its register shares with the\
     reference register of the budget. A clock-to-output arc cannot hold that credit, so the\
     model reads pessimistic by it."}
  {* * *_rst_n setup max_delay 350
    "The reset is bounded by set_max_delay -ignore_clock_latency, which counts no capture clock\
     latency, while the model's setup arc credits that latency. The model reads optimistic by\
     it, at most the insertion delay limit, and the top must keep the same bound."}
  {capture * test_occ_en* setup max_delay 350
    "Each capture enable is bounded by set_max_delay -ignore_clock_latency, which counts no capture\
     clock latency, while the model's setup arc credits that latency. The model reads optimistic by\
     it, at most the insertion delay limit, and the top must keep the same bound."}
  {* * {scan_in\[0\]} * port_load 10
    "The model lumps the long scan_in[0] wire (14 fF) into the pin capacitance, so the driving\
     cell is about 6 ps slower into it than into the routed wire, whose resistance shields part\
     of that load (7.7 ps at SS and 5.5 ps at FF in run T)."}
}

require_files $views/dvmp.v $sdc $model $out/flat_$case.txt $out/reference_$case.txt

# wrapper with every port of the block on a top port of its own
set file [open $views/dvmp.v]
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations]} {
    break
  }
}
close $file
if {![llength $declarations]} {
  puts "no port declarations in $views/dvmp.v"
  exit 1
}
set names [lmap declaration $declarations { lindex $declaration 2 }]
set wrapper $out/wrapper_$case.v
set file [open $wrapper w]
puts $file "module dvmp_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $file "  $direction $range $name;"
}
puts $file "  dvmp u_dvmp ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $file "endmodule"
close $file

# the driving cell and the SRAM cells that the constraints name, then the model
read_corner_libraries $corner INVBUF
read_liberty $model
read_verilog $wrapper
link_design dvmp_wrapper

# capacitance of each model pin, and its timing groups, under the pin itself
# or naming it as related pin
set file [open $model]
set arcs [dict create]
set capacitance [dict create]
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    dict incr arcs $pin 0
  } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && ![dict exists $capacitance $pin]} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    dict incr arcs $pin
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related]} {
    foreach name $related {
      dict incr arcs $name
    }
  }
}
close $file

# constraints of the block
# Its budgets count from the clock at a register inside the block, which the
# model lacks. Each -reference_pin is replaced by that register's clock
# arrival in the flat run: late for input -max, early for input -min and
# output -max, late for output -min. Case analysis on internal pins is
# already held in the model.
set references [dict create]
set file [open $out/reference_$case.txt]
while {[gets $file line] >= 0} {
  lassign $line name early late
  dict set references $name [list $early $late]
}
close $file

set file [open $sdc]
set text [read $file]
close $file
set constants [dict create]
foreach {line value port} [regexp -all -inline -line -- {^set_case_analysis (\S+) \[get_ports \{([^\}]*)\}\]} $text] {
  dict set constants $port $value
}
set internal [regexp -all -line -- {^set_case_analysis .*\[get_pins .*$} $text]
regsub -all -line -- {^set_case_analysis .*\[get_pins .*$} $text {} text
regsub -all -line -- {^current_design .*$} $text {} text
regsub -all -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $text {-reference_pin {\1}} text
set wrapper_sdc $out/wrapper_$case.sdc
set file [open $wrapper_sdc w]
puts -nonewline $file $text
close $file
puts "constraints: $internal case analysis lines on internal pins left out"

proc port_budget {direction command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [$command {*}$arguments]
  }
  set pin [lindex $arguments $at+1]
  if {![dict exists $::references $pin]} {
    error "no clock arrival for reference pin $pin"
  }
  lassign [dict get $::references $pin] early late
  set arguments [lreplace $arguments $at $at+1]
  set delay [lindex $arguments 0]
  if {![string is double -strict $delay]} {
    error "delay not in first place: $arguments"
  }
  set sides [lmap side {min max} { expr {"-$side" in $arguments ? $side : [continue]} }]
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set shift [dict get {input {min early max late} output {min late max early}} $direction $side]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set value [expr {$delay + $sign * [set $shift]}]
    set call [lsearch -all -inline -not -regexp [lreplace $arguments 0 0 $value] {^-(min|max)$}]
    $command -$side {*}$call
  }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} { port_budget input sdc_set_input_delay $args }
proc set_output_delay {args} { port_budget output sdc_set_output_delay $args }
read_sdc $wrapper_sdc
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bounded_ports {}
foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
  if {[regexp {^set_max_delay } $line]} {
    lappend bounded_ports {*}[lmap {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] { set name }]
  }
}

# comparison, port by port
set flat [dict create]
set file [open $out/flat_$case.txt]
while {[gets $file line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $file

# number of the first written reason that covers a difference, or 0
proc reason {port side cause difference} {
  set number 0
  foreach entry $::reasons {
    incr number
    lassign $entry modes corners ports sides causes limit
    if {[string match $modes $::mode] && [string match $corners $::corner] && [string match $ports $port]
        && [string match $sides $side] && [string match $causes $cause]
        && ($difference eq "-" || abs($difference) <= $limit)} {
      return $number
    }
  }
  return 0
}

# The causes that the check can tell are a clock port, a port held constant, a
# model pin without arcs, a port under set_max_delay, an input whose model
# capacitance lumps a long wire (over 5 fF), and an output whose difference is
# the reconvergence credit of flat timing.
set rows {}
set used [dict create]
set counts [dict create same 0 untimed 0 explained 0 failed 0]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $flat $name]} {
    lappend rows [list $name - - - - - "not in the flat run" FAIL]
    dict incr counts failed
    continue
  }
  if {![llength [get_pins -quiet u_dvmp/$name]]} {
    lappend rows [list $name - - - - - "no pin in the model" FAIL]
    dict incr counts failed
    continue
  }
  lassign [dict get $flat $name] flat_setup flat_hold plain_setup plain_hold
  set notes {}
  if {$name in $clock_ports} {
    lappend notes clock
  }
  if {[dict exists $constants $name]} {
    lappend notes constant
  }
  if {[dict exists $arcs $name] && [dict get $arcs $name] == 0} {
    lappend notes no_arc
  }
  if {$name in $bounded_ports} {
    lappend notes max_delay
  }
  if {![llength $notes] && [get_property $port direction] eq "input" && [dict exists $capacitance $name]
      && [dict get $capacitance $name] > 5.0} {
    lappend notes port_load
  }
  foreach {side flag} {setup max hold min} {
    set block [set flat_$side]
    set plain [set plain_$side]
    set wrapped [port_slack $port $flag]
    if {$block eq "none" && $wrapped eq "none"} {
      lappend rows [list $name $side none none none - [expr {[llength $notes] ? [join $notes ,] : "no_path"}] untimed]
      dict incr counts untimed
      continue
    }
    if {$block ne "none" && $wrapped ne "none" && abs($wrapped - $block) <= $tolerance} {
      dict incr counts same
      continue
    }
    set difference -
    if {$block ne "none" && $wrapped ne "none"} {
      set difference [format %.2f [expr {$wrapped - $block}]]
    }
    if {"clock" in $notes} {
      set cause clock
    } elseif {$wrapped eq "none"} {
      set cause [join [linsert $notes 0 untimed_by_model] ,]
    } elseif {$difference ne "-" && $plain ne "none" && abs($plain - $block) > 0.5 && abs($wrapped - $plain) <= $tolerance} {
      set cause credit
    } elseif {[llength $notes]} {
      set cause [join $notes ,]
    } else {
      set cause unknown
    }
    set number [reason $name $side $cause $difference]
    if {$wrapped eq "none" || !$number} {
      set verdict FAIL
      dict incr counts failed
    } else {
      set verdict "reason $number"
      dict set used $number 1
      dict incr counts explained
    }
    lappend rows [list $name $side $block $plain $wrapped $difference $cause $verdict]
  }
}

set format "%-22s %-5s %9s %9s %9s %9s  %-18s %s"
set heading [format $format port side block no_credit model model-block cause verdict]
set summary "port sides within tolerance [dict get $counts same], untimed in both [dict get $counts untimed],\
  differing with a written reason [dict get $counts explained], failing [dict get $counts failed]"
set file [open $report_file w]
puts $file "model $model, $mode mode at $corner, tolerance $tolerance ps"
puts $file $heading
foreach row $rows {
  puts $file [format $format {*}$row]
}
puts $file $summary
foreach number [lsort -integer [dict keys $used]] {
  puts $file "reason $number: [lindex $reasons $number-1 end]"
}
close $file

# the differing ports on the console, the outputs with credit alone counted
puts "model $model, $mode mode at $corner: $report_file"
puts $heading
set credits [lsearch -all -inline -index 6 $rows credit]
foreach row $rows {
  if {[lindex $row 6] ne "credit" && [lindex $row end] ne "untimed"} {
    puts [format $format {*}$row]
  }
}
if {[llength $credits]} {
  set largest [tcl::mathfunc::max {*}[lmap row $credits { expr {abs([lindex $row 5])} }]]
  puts "[llength $credits] output port sides differ by the reconvergence credit alone, at most $largest ps"
}
puts $summary
if {[dict get $counts failed]} {
  exit 1
}
