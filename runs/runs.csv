run,commit,stage,wns_mesh_ps,wns_link_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
A,aea8296,placed,-6.2,82.6,-6.2,,,,21293,placement.rst
B,27d44ac,placed,-23.1,43.3,-63.4,,,,20145,placement.rst
C,27d44ac,placed,-22.8,75.9,-22.8,,,,20166,placement.rst
D,35ffeda,placed,17.2,157.6,0,,,,18134,placement.rst
E,da9de6c,detailed route,54.5,134.3,0,11.8,241,649,19366,route.rst
F,671c880,GDS and sign-off,61.7,121.7,-1438,-132.3,42,12,18758,route.rst; signoff-runs.rst
G,6161978,clock tree (stopped),,,,,,,,route.rst
H,77b96ec,global route (stopped),,,-381612,-347.1,1,,19487,route.rst
J,d85f152,global route,49.3,114.0,0,5.3,2,,18911,route.rst
K,2a220cf,placed (CI flow),-9.6,161.7,-9.6,,,,17956,signoff-runs.rst
L,44a98a1,GDS and sign-off (stopped in the constraint audit),41.6,111.1,0,8.4,0,1,19046,signoff-runs.rst
M,d2be46e,GDS and sign-off (ECO of 325c2c0),41.6,111.1,0,8.4,0,1,19047,signoff-runs.rst; ir-grid.rst; sram-pins.rst
N,8b024b4,GDS and sign-off (signed at cd2b1e5),54.3,119.1,0,8.7,0,0,19035,signoff-runs.rst; ir-grid.rst
O,bff620e,GDS (not signed off; its tree stage read shift before func),15.2,62.6,0,1.1,0,0,18711,hold-repair.rst; signoff-runs.rst
P,7c5012b,GDS and sign-off (recorded),44.9,74.7,0,3.0,0,0,18708,hold-repair.rst; signoff-runs.rst
Q,c0ca3ae,GDS and release sign-off (pass; RTL with the replay fault),44.9,74.7,0,3.0,0,0,18708,signoff-runs.rst; replay-kind.rst
R,bcc1ccc,GDS (not signed off; capture missed the link reset bound in the flow),,-321.9,-60214,5.0,0,0,18802,signoff-runs.rst; replay-kind.rst
S,33ca164,global route (stopped; its placement failed the floorplan check),,11.8,0,-4.4,0,,,signoff-runs.rst
T,29cdf8b,GDS and sign-off (unfinished at landing; drc failed on 2 V0.M1.AUX.3 markers; flow figures),7.8,23.8,0,5.3,0,2,18741,signoff-runs.rst
U,533b611,GDS and sign-off (recorded; routed from M2 up),20.4,23.3,0,4.8,0,0,18741,signoff-runs.rst
V,533b611,release sign-off of run U (pass; release 1.0),20.4,23.3,0,4.8,0,0,18741,signoff-runs.rst; release-excerpt.txt
W,8686c4b,GDS and sign-off of dvmp16 (first pass; fails rebuilt and record only),25.7,,0,5.2,2,0,20923,dvmp16.rst
X,ac02565,GDS of dvmp16 from the global-route stage with the new hold settings (sign-off slack; clocks; electrical only),24.7,,0,3.1,3,0,20781,dvmp16.rst
Y,04706e1,GDS of dvmp on main (limiter change and hold settings; sign-off slack; electrical only),16.5,,0,0.7,62,0,18644,dvmp16.rst
Z,81a5b2d,GDS of dvmp with the three RTL changes (sign-off slack; electrical; clocks; whole sign-off cut off unfinished; floorplan check not run: same netlist failed sram_pins in CI),46.2,,0,4.3,0,0,18620,
AA,81a5b2d,GDS of dvmp16 with the three RTL changes (sign-off slack; electrical; whole sign-off not run; same netlist failed sram_pins in CI),82.9,,0,3.4,0,0,20776,
AB,81acce6,GDS and whole sign-off of dvmp with mesh pins between the payloads (SIGNOFF PASS on the second run; the first failed gatesim on the reference model's epoch),27.6,36.1,0,2.0,24,0,18665,signoff-runs.rst; rtl-faults.rst; floorplan-pins.rst
AC,81acce6,GDS and whole sign-off of dvmp16 with mesh pins between the payloads and the shift hold repair of 7819e18 (SIGNOFF PASS),19.3,78.1,0,1.0,20,0,20817,signoff-runs.rst; rtl-faults.rst; floorplan-pins.rst
AD,f0f0d16,GDS and whole sign-off of dvmp with the collector stalling a take only in a cycle with a take (SIGNOFF PASS),67.2,105.8,0,2.2,34,0,18677,signoff-runs.rst; unicast.rst
AE,f0f0d16,GDS and whole sign-off of dvmp16 with the collector stalling a take only in a cycle with a take (SIGNOFF PASS),83.6,105.3,0,3.6,21,0,20928,signoff-runs.rst; unicast.rst
