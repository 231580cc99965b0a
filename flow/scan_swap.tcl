source flow/platform.tcl
read_stage 2_power
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every flop but those of the clock controllers becomes its scan twin, which
# keeps D, CLK and QN. The twin has two pins more, so the database cannot swap
# the master in place: the flop is rebuilt under its own name instead. This
# stands in for the scan tools, which stop on this kit.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $master]} continue
  if {[regexp {^u_occ_(mesh|link|fab)\.} $name]} continue
  if {[regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [[$term getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
  } elseif {![string match SDF* $master]} {
    lappend plain "$name ($master)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
set report [open $out/reports/scan_swap.txt w]
puts $report "scan_flops $swapped"
close $report

save_stage 3_scan
