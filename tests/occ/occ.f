../../rtl/dvmp_clock_gate.sv
../../rtl/dvmp_occ.sv
occ_checker.sv
occ_stimulus.sv
occ_tb.sv
