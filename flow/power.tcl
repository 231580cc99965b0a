source flow/platform.tcl
read_stage 1_floorplan
set block [ord::get_db_block]

# taps
# ASAP7 asks for a tap within 30 um along both wells; rows are kept 2 um off
# the SRAMs, and row pieces too short to carry a tap are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# supply grid
# Rails on M1 and M2 at every row edge, M5 straps upright and M6 straps across,
# both at 5.4 um, then M7 to M9 above them up to the supply pins on M9, where
# the package feeds the block. An SRAM (3 mW) takes about 4.3 mA through its
# M4 rails and the M5 straps above it. The SRAMs' rails join M5 over them.
# M8 and M9 carry no signals, so their straps are as wide and as close as the
# kit's rules allow. At 10.8 um they spread the current between the bump
# columns too thinly, and the south band dropped over 2%.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing of the kit's rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each SRAM its own M5 straps at 1.08 um take the current out of its M4
# rails. With the core's straps alone the narrow FIFO macros had one or two
# feeds each, and the drop at them was the block's worst.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.* fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# A transmit FIFO draws its 3 mW on 6 x 17 um, and between the core's M6 and
# M7 straps it still dropped 2%. Its own M6 and M7 straps take the current
# straight up to M8.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {2 2 2 2}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid fifos -layer M7 -width 0.544 -spacing 0.192 -pitch 2.16 -offset 0.3
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifos -layers {M7 M8}

pdngen

save_stage 2_power
