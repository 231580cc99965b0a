set fast_corner 1
source flow/platform.tcl
source flow/modes.tcl
set_thread_count 4
set mode $::env(VIEW_MODE)
set sdc $out/views/dvmp_$mode.sdc

# The SPEF is read ahead of the constraints, so that the port budgets count
# from the clock arrivals of the extracted wires.
read_stage final/dvmp
read_spef $out/views/dvmp.spef
read_mode $mode
write_sdc $sdc

# The driving cells come out with the slow library's name, which the fast
# corner lacks, so the name is dropped and each corner finds its own cell.
set file [open $sdc]
set text [read $file]
close $file
regsub -all -- {-library \S+ (-lib_cell)} $text {\1} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
