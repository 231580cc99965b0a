SRAM pin sides on the final layout
==================================

On the final layout of run M the floorplan check (``make check-final``)
failed the SRAM pin side of four transmit FIFO macros, while the placed
design of the same run passed. The check took the mean position of every
cell on every net of a macro's pins.

Cause
-----

Two things moved that mean. Before repair, each unused data bit and every
write mask bit of a FIFO hangs on one constant net shared by hundreds of
cells across the core, which pulled the placed design's mean toward the
middle. Repair gives each of those pins a tie cell of its own beside the pin,
so on the final layout the mean follows the real loads: the read data of each
FIFO fans out to three cells of the link transmit logic, 138 loads a macro,
and that logic lies in the outer part of each half of the band. The cells
that drive the macros lie on their pin side on both databases.

The plan places a macro so that its pins face the logic that drives it. The
FIFOs face the schedulers in the middle that write them, so they follow the
plan, and the check now judges that rule: the mean of the cells that drive a
macro's inputs, tie cells left out. Loads on the far side are printed as
information.

Figures
-------

Mean x (um) of the cells connected to each FIFO macro, from the database of
placement (``5_stitch``) and of the ECO stage (``final``) of run M.

===================  ======  ======  =================  =================  ===============
Macro                Faces   Centre  Drivers, placed    Drivers, final     Loads (138 or 44)
===================  ======  ======  =================  =================  ===============
link0 g_ram[0]       east    85.6    89.6               89.5               42.2
link0 g_ram[1]       east    71.3    77.7               76.9               37.6
link0 g_ram[2]       east    57.5    66.2               63.5               35.2
link1 g_ram[0]       west    123.6   119.0              119.3              153.7
link1 g_ram[1]       west    137.9   131.9              132.4              167.9
link1 g_ram[2]       west    151.7   141.6              144.5              147.4
===================  ======  ======  =================  =================  ===============

The other eight macros have drivers and loads on their pin side.

With the new rule both databases pass ``sram_pins`` and report five macros
with their loads on the far side. With the payload macro ``u_payload_lo``
turned to face east in a copy of the placed DEF, the check fails::

    FAIL sram_pins              u_mesh.u_payload_lo.u_macro faces east, its 75 drivers lie west (x 128.1)
