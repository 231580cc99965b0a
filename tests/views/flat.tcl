source tests/views/corner.tcl
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set sdc $views/dvmp_$mode.sdc
set_thread_count 4

require_files $views/dvmp.v $views/dvmp.spef $sdc
read_corner_libraries $corner
read_verilog $views/dvmp.v
link_design dvmp
read_spef $views/dvmp.spef
read_sdc $sdc

# slack at every port, with and without the reconvergence credit
# A port budget counts from the clock at a reference register, and an output
# path gets credit for the clock path that its register shares with that one.
# No model can hold that credit, so the check needs both figures.
set ports [concat [all_inputs] [all_outputs]]
foreach port $ports {
  set name [get_full_name $port]
  set slack($name) [list [port_slack $port max] [port_slack $port min]]
}
set sta_crpr_enabled 0
set file [open $out/flat_${mode}_$corner.txt w]
foreach port $ports {
  set name [get_full_name $port]
  puts $file [list $name {*}$slack($name) [port_slack $port max] [port_slack $port min]]
}
close $file

# clock arrival at each reference register
# The model has no such pins, so the wrapper adds these arrivals to the
# budgets instead.
set file [open $sdc]
set text [read $file]
close $file
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
set file [open $out/reference_${mode}_$corner.txt w]
foreach reference $references {
  regexp -- {\{([^\}]*)\}} $reference -> name
  with_output_to_variable arrival {report_arrival -digits 4 [get_pins $name]}
  if {![regexp -- {\^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    puts "no rising clock arrival at $name:\n$arrival"
    exit 1
  }
  puts $file [list $name $early $late]
}
close $file
