Supply grid for the IR drop limit
=================================

Run M's sign-off read a static drop of 4.51% on VDD and 3.62% on VSS, both
at the transmit FIFO SRAMs in the south band, against a limit of 3% per
rail. The bumps, the 3 mW assumed for each SRAM and the workload's power
(134 mW at TT) are unchanged below. Only the grid changed.

Diagnosis
---------

The sign-off drop map of run M, as the worst drop in each 10 um tile, showed
three levels: about 5 mV in the north half, 10 mV across the south band, and
20 to 32 mV on the six FIFO macros. Reckoned by hand, the M7 and M8 straps at
10.8 um carried each FIFO's 4.3 mA up to 5.4 um sideways on a 0.544 um strap
(about 4 ohm), and the 1.6 um M8 and M9 straps spread the band's current
between bump columns 50 um apart with only 15% of each layer per rail. M8
and M9 carry no signals, and the kit allows straps up to 2 um wide at 1 um
spacing on them.

Trials
------

Each trial rebuilt the grid on run M's routed database and ran the layout
tool's static analysis (``analyze_power_grid``) with the instance powers of
run M's sign-off and feed points placed as ``flow/bumps.py`` places them.
These are estimates for choosing the grid, not sign-off figures. The first
row rebuilt run M's own grid and gave the sign-off figure again.

=====  ==============================================================  ==========  ==========
Trial  Grid                                                            VDD         VSS
=====  ==============================================================  ==========  ==========
M      run M: M7 0.544 at 10.8, M8 and M9 1.6 at 10.8                  4.51%       3.62% [1]_
1      M8 and M9 1.7 at 5.4                                            3.15%
2      trial 1, and M7 at 5.4                                          2.17%       1.90%
3      trial 1, and M6 at 1.08 and M7 at 2.16 over each FIFO macro     1.49%       1.43%
4      trial 2, and the FIFO straps of trial 3                         1.45%
=====  ==============================================================  ==========  ==========

.. [1] sign-off figure of run M

In trial 1 the logic dropped at most 8 mV anywhere and the FIFO macros 15
to 22 mV. Trial 3 takes the FIFO macros to 10 mV and costs M6 and M7 tracks
only over the six small macros and their 2 um halo, where trial 2 would take
another 14% of M7 over the whole core for 0.04 points more. Trial 3 is the
grid that ``flow/power.tcl`` now builds. The sign-off figures of the layout
built with it are in ``runs/signoff-runs.rst``.
