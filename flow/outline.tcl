# core outline of each design, in um
# A frozen netlist keeps the core derived from it (plan, Floorplan), because
# chip integration plans the die around it. A design not yet frozen has no
# entry, and its core is derived from its own netlist at 54% utilization and
# 1.4:1, on the site width and the row height.
set fixed_cores {
  dvmp {205.254 146.610}
  dvmp16 {216.594 154.710}
}
set core_margin 2.16
set target_utilization 0.54
set aspect_ratio 1.4
set site_width 0.054
set row_height 0.27

proc derived_core {area} {
  global target_utilization aspect_ratio site_width row_height
  set core_area [expr {$area / $target_utilization}]
  set height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set width [expr {$site_width * round($height * $aspect_ratio / $site_width)}]
  return [list $width $height]
}
