# a copy of a model with the setup tables of one input raised, on which the
# check must fail
lassign $argv model copy port raise
if {$raise eq ""} {
  puts "usage: fault.tcl MODEL COPY PORT PICOSECONDS"
  exit 1
}

set file [open $model]
set lines [split [read $file] \n]
close $file

# The setup group of the port ends at the next timing group or pin.
set in_pin 0
set in_setup 0
set raised 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set in_pin [expr {$name eq $port}]
    set in_setup 0
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set in_setup 0
  } elseif {$in_pin && [regexp {timing_type\s*:\s*setup_(rising|falling)} $line]} {
    set in_setup 1
  } elseif {$in_setup && [regexp {^\s*(values\()?"[-0-9.,e]+"} $line]} {
    regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail
    set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $raise}] }] ,]
    set line $head$numbers$tail
    incr raised
  }
  lappend result $line
}
if {!$raised} {
  puts "no setup table of $port in $model"
  exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [join $result \n]
close $file
puts "$copy: $raised rows of the setup tables of $port raised by $raise ps"
