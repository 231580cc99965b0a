# checks
# The stage fails on an unconstrained endpoint, an SRAM off its place or over
# another cell, and a supply pin or grid shape left unconnected.
check_setup -verbose -unconstrained_endpoints > $out/reports/check_setup.txt
set text [read [open $out/reports/check_setup.txt]]
if {[regexp {unconstrained} $text]} {
  error "unconstrained endpoints, see $out/reports/check_setup.txt"
}
check_placement -verbose -report_file_name $out/reports/placement.txt
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set shape [$inst getBBox]
  if {![$inst isFixed] || [$shape xMin] < [$core xMin] || [$shape yMin] < [$core yMin]
      || [$shape xMax] > [$core xMax] || [$shape yMax] > [$core yMax]} {
    error "SRAM [$inst getName] is not fixed inside the core"
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/grid_$net.txt
}
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      set net [$term getNet]
      if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
if {[llength $loose]} {
  error "supply pins without a supply net: [join [lrange $loose 0 9] {, }]"
}
