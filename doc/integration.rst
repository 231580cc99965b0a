Integration notes
=================

The proxy (``dvmp``) is handed over as a flat ASAP7 block, 209.574 by
150.930 um, with the views listed in "DVM message proxy specification",
section Hand-off views. It is built at NUM_TARGETS 12, so CONFIG reads
0xFF04200C, and targets 0 to 5 are served by link port 0 and 6 to 11 by port
1. Ports, flits and registers are given in "DVM message proxy interface".
Figures that come from a layout name their run. The views in ``handoff/dvmp/``
and the figures below are those of run AD, the layout of commit f0f0d16,
whose RTL carries every change after the RTL freeze ("DVM message proxy
specification", section RTL freeze), unless a figure names another run.
Release 1.0 is run U, the layout of commit 533b611.

The derivative at 16 target slots (``dvmp16``, 220.914 by 159.030 um, CONFIG
0xFF042010) is an alternative for the same die, with the same ports and
budgets. Its views, those of run AE, are in ``handoff/dvmp16/``. Full broadcast rate holds while
the second socket's round trip at the pins stays within 194 link cycles
(176 ns) at 16 slots and 113 link cycles (103 ns) at 12, the bounds that the
testbench measures ("DVM message proxy interface", section Throughput), and
chip integration confirms the round trip against them.

Pins
----

Signal pins lie on the die edge, on M5 at the north and south edges (0.024 by
0.084 um) and on M4 at the west edge (0.084 by 0.024 um). The east edge has no
pin. Coordinates below are in the die frame, with its origin at the lower left
corner, and are those of run AD. The mesh request and response pins are held
between the two payload macros, and the two fast clocks to the middle of their
edges. Within those limits the pin placer keeps each group on its edge and
orders the pins by wire length, so the bits of a bus are not in index order
and can move along the edge with a new layout. The LEF in ``handoff/dvmp/`` gives each
pin's place.

=====  =====  ===============================================  ====  =================
Edge   Layer  Ports                                            Pins  Along the edge (um)
=====  =====  ===============================================  ====  =================
north  M5     mesh_rst_n                                       1     x 7.884
north  M5     mesh request and response ports, interleaved     196   x 70.6 to 138.3
              (flit, flitv and lcrdv of each), with the
              unread mesh_req_flit[6:4] at x 74.7 to 75.0
north  M5     mesh_clk                                         1     x 103.788
south  M5     link0_rx_flit[57:44], unread                     14    x 2.0 to 3.3
south  M5     link_rst_n                                       1     x 9.132
south  M5     link port 0, transmit flit, flitv and lcrdv      130   x 18.3 to 34.7
south  M5     link port 0, receive flit[43:0] and flitv        45    x 28.2 to 65.8
south  M5     link port 1, receive flit[43:0] and flitv        45    x 61.5 to 183.0
south  M5     link_clk                                         1     x 103.788
south  M5     link port 1, transmit flit, flitv and lcrdv      130   x 177.0 to 193.1
south  M5     link0_rx_flit[63:58], link1_rx_flit[63:44],      26    x 205.1 to 207.5
              unread
west   M4     AHB-Lite port and ahb_irq, but for the bits      80    y 90.3 to 99.9
              below
west   M4     fab_rst_n, test_mode, scan_clk, fab_clk,         8     y 96.6 to 103.3
              test_occ_en[2:0] and scan_en, among the
              AHB-Lite and scan_out pins
west   M4     scan_out[15:0]                                   16    y 98.8 to 101.2
west   M4     scan_in[15:0]                                    16    y 142.2 to 143.6
west   M4     ahb_hwdata[15:12], ahb_hwdata[31:26] and         11    y 143.7 to 148.8
              ahb_htrans[0], unread
=====  =====  ===============================================  ====  =================

The west pins start 4 um above the port 0 replay buffer, which is 84 um tall
and stands at the south end of that edge. The reserved and unread inputs reach
no logic inside the block.

Supply
------

VDD and VSS are pins on M9, and the package is taken to feed them from bumps
straight above. Each rail has 38 straps 1.7 um wide at a pitch of 5.4 um,
running upright from y 2.151 to 148.779 um. VDD straps are centred at x = 5.86
+ 5.4 k um and VSS straps at x = 3.16 + 5.4 k um (k = 0 to 37), so the rails
alternate 2.7 um apart. M8 straps of the same width and pitch run across below
them, and the layers under M8 are given in "DVM message proxy
specification", section Power and cells.

The requirements give no bump map, and the static IR drop was computed with
the bumps below as its only sources. A package with other bumps must have the
drop computed again.

=============  ===========================================================
Item           Assumed bump plan
=============  ===========================================================
VDD columns    x 25, 75, 125 and 175 um
VSS columns    x 50, 100, 150 and 200 um
rows           y 25, 75 and 125 um, 12 bumps for each rail
pad            16 um, over the M9 straps of its rail (three straps)
feed points    five on each strap under the pad, 3 um apart along it, 180
               for each rail
=============  ===========================================================

With these bumps run AD reads a worst static drop of 10.4 mV (1.48%) on VDD at
the link 1 transmit FIFO macro ``g_ram[1]`` (141.7, 32.3 um) and 9.7 mV
(1.38%) on VSS at the link 0 transmit FIFO macro ``g_ram[0]`` (81.7, 31.5 um),
against the block's limit of 3% of 0.70 V. The block is flat, and that limit
belongs wholly to its own grid, so the drop of the top grid, the bumps and the
package comes on top of it.

Clocks
------

========  =========  =====  =================================  ==================
Port      Period     Edge   Source                             Modes
========  =========  =====  =================================  ==================
mesh_clk  1.000 ns   north  die PLL                            func, capture
link_clk  0.909 ns   south  die-to-die adapter                 func, capture
fab_clk   4.000 ns   west   fabric                             func, capture
scan_clk  10.000 ns  west   die test controller                shift
========  =========  =====  =================================  ==================

The three functional clocks are asynchronous to each other. Each one enters a
clock controller beside its pin, and its tree starts at the controller's
output. In shift every tree carries scan_clk.

The insertion delay runs from the clock port through the controller to every
register and SRAM clock pin of the domain, on the rising edge and without
on-chip variation. The table gives the earliest, mean and latest arrival, and
the skew is the difference between the latest and the earliest. The limits
are 350 ps of insertion on mesh_clk and link_clk, in func and capture, and
80 ps of skew in every domain. scan_clk is not measured, since it drives the
trees only in shift.

========  =======  ======  =============  =========  ===========  =========
Clock     Mode     Corner  Earliest (ps)  Mean (ps)  Latest (ps)  Skew (ps)
========  =======  ======  =============  =========  ===========  =========
mesh_clk  func     SS      171.4          206.7      222.6        51.2
mesh_clk  func     FF      102.4          123.3      132.9        30.5
mesh_clk  capture  SS      171.4          206.7      222.6        51.2
mesh_clk  capture  FF      102.4          123.3      132.9        30.5
link_clk  func     SS      132.5          151.9      154.4        21.9
link_clk  func     FF      78.9           91.5       92.9         14.0
link_clk  capture  SS      132.5          151.9      154.4        21.9
link_clk  capture  FF      78.9           91.5       92.9         14.0
fab_clk   func     SS      109.5          112.3      112.8        3.3
fab_clk   func     FF      65.9           68.0       68.3         2.4
fab_clk   capture  SS      109.5          112.3      112.8        3.3
fab_clk   capture  FF      65.9           68.0       68.3         2.4
========  =======  ======  =============  =========  ===========  =========

The figures are the clock reports of the routed layout of run AD (``make
clock-report-final``), on wires extracted by OpenROAD. The timing models of
run AD were written against the hand-off SPEF, which comes from the layout
tool's own extraction, and they state different trees. Their
``max_clock_tree_path`` at zero input slew (rising) is 285.5 ps on mesh_clk,
198.9 ps on link_clk and 114.8 ps on fab_clk in the SS models, and 182.6,
128.0 and 72.5 ps in the FF models. An integrator that budgets on the models
budgets on these figures.

Port budgets
~~~~~~~~~~~~

Each port is registered beside its pin. Its outside budget counts from the
mean clock arrival of its domain, not from the clock port, so the insertion
delay is not taken from the budget. The hand-off constraints name, as
``-reference_pin``, the register clock pin nearest that mean. The budgets
therefore hold when the registers outside that face a port are clocked at
the block's mean arrival, which means that the top's tree must reach the
block's clock pin one mean insertion delay (the table above) ahead of those
registers. The port registers are clocked within 30 ps of the mean, and in
run AD's sign-off they lay within 10.1 ps (mesh), 6.2 ps (link) and 1.5 ps
(fabric) of it at SS.

===================  ==============  ===================================
Ports                Outside budget  Left inside the block
===================  ==============  ===================================
mesh inputs          400 ps          540 ps, pin to register
mesh outputs         450 ps          490 ps, register clock to pin
link inputs          500 ps          349 ps, pin to register
link outputs         450 ps          399 ps, register clock to pin
AHB-Lite, both ways  1.8 ns          2.05 ns
test ports (shift)   4 ns            about 5.7 ns
===================  ==============  ===================================

The time left inside is the period less the outside budget, the setup
uncertainty and the 30 ps register offset. The minimum input and output
delays are zero. In run AD the tightest output is ``link1_tx_flit[123]``, with
180.1 ps of setup slack at SS in func and capture. In capture, test_occ_en is
bounded by one period of its domain into each controller's synchronizer and
has no port budget.

Resets
------

mesh_rst_n, link_rst_n and fab_rst_n are active low. Each is asserted
asynchronously at its port and released through a two-stage synchronizer in
its own domain. The flops take a synchronous reset, so the domain's clock must
run for its reset to act. A domain's outputs go quiet from the third rising
edge of its clock after the port falls. After the port rises the domain stays
in reset until every partner domain has cleared its side of the crossings.
The link and fabric domains each partner the mesh domain, and a partner
answers even while it is itself in reset, provided its clock runs. The clocks
of a domain and of its partners must therefore run through every reset.

The three resets may be applied alone or overlapping, in any order, and each
one alone has the outcome below ("DVM message proxy interface", section Reset
of one domain). A second mesh reset must not follow the first until the
traffic sent before the first has drained, one longest round trip, because
the epoch has one bit. The testbench holds a reset low for at least four
cycles of its clock, and shorter pulses are not tested.

===========  ==============================================  ==================================================
Reset        Outcome when applied alone                      First access after it
===========  ==============================================  ==================================================
mesh_rst_n   Tracker, queues, limiters and registers other   Request flits only on new credits. The first is
             than TARGET_STATUS return to their reset        granted in the second mesh cycle after the
             values, and TARGET_STATUS keeps the last        handshake completes. The cross-point must grant
             report. The link side empties its FIFO side,    completion credits again. An AHB-Lite access
             restarts each target's sequence numbers and     before the handshake completes gets an error
             counts and toggles the epoch, also when a link  response. Registers must be written again.
             reset overlaps it. Link sequence numbers and
             the replay buffer are kept.
link_rst_n   Link sequence numbers restart at 0, and the     The adapter must restart its own link sequence at
             replay buffer, transmit credits and target      0 and grant transmit credits again. Transmit
             status restart. Target sequence and expected    credits and receive flits are taken from the
             numbers and the epoch are kept. The mesh side   fourth link cycle after the port rises, provided
             rewinds each queue of both ports and sends the  it was low for at least 7 link cycles (below). A
             unacknowledged operations again.                credit granted earlier is lost. Unacknowledged
                                                             operations are sent again with their original
                                                             numbers, so an acknowledgment lost this way is
                                                             repeated.
fab_rst_n    An AHB-Lite access in flight is dropped         While fab_rst_n is low, hreadyout is high and no
             without a response, and a register write        transfer is taken. An access whose address phase
             already started may or may not take effect.     comes after the port rises is held with wait
             Registers keep their values.                    states until the handshake completes, and then
                                                             carried out.
===========  ==============================================  ==================================================

No port shows when the link domain's handshake completes, so the adapter
counts from link_rst_n. The first link cycle after the port rises ends at the
first rising edge of link_clk at which link_rst_n is high. The 7 link cycles
cover the 3 link cycles in which the link domain raises its reset flag and the
3 mesh cycles in which the mesh domain acknowledges it, rounded up to whole
link cycles. The figure also needs link_rst_n high for at least 5 link cycles
before it falls again, so that the acknowledgment of the previous reset has
fallen. After a shorter pulse the handshake completes later, by an amount
that no port shows.

In test mode each reset acts straight from its pin, without the synchronizer,
and the tester must hold it constant through each pattern. The shift
constraints rest on that and check no hold from the reset pins.

Test
----

The die test controller drives test_mode, scan_en, test_occ_en[2:0] and
scan_clk. Every flop outside the three clock controllers is a scan flop on
one of 16 chains, and the SRAMs are not tested by scan.

=======  =========  =======  =================================  ================================
Mode     test_mode  scan_en  test_occ_en                        Trees
=======  =========  =======  =================================  ================================
func     0          0        any                                own functional clock
shift    1          1        set for the next capture           scan_clk
capture  1          0        exactly one bit set (0 mesh,       two pulses of the enabled
                             1 link, 2 fabric)                  domain's clock, the others still
=======  =========  =======  =================================  ================================

test_mode and scan_en must change only while scan_clk is low, because the
controllers' clock switch relies on it. The functional clocks must run at
their own frequencies for the whole test, since the capture pulses are taken
from them and a controller whose clock is stopped never hands its tree over
to scan_clk. A pattern runs as follows:

1. Shift. With test_mode and scan_en at 1, every chain shifts on the rising
   edge of scan_clk, at up to 100 MHz. The first load after func must start
   with three pad pulses, which a controller may drop while it changes over.
   Each test port has a 4 ns budget on scan_clk.
2. Enable. test_occ_en is set to the pattern's controller at least one
   scan_clk period before scan_en falls and is held to the end of the
   capture.
3. Capture. scan_en falls while scan_clk is low, and scan_clk then stays low.
   The enabled controller synchronizes the fall and passes exactly two
   full-period pulses of its own clock, a launch and a capture. The other
   trees stay still. scan_en must stay low for at least four scan_clk periods
   without a pulse, the shortest capture window of the controller
   simulation.
4. Unload. scan_en rises while scan_clk is low, and the next shift unloads
   the result.

scan_en reaches every scan flop, every clock gate outside the controllers and
each controller's scan gate through one buffer tree. Since scan_en changes
only while scan_clk is low and within the 4 ns port budget, which counts from
the start of a scan_clk period at the mean register arrival, each change
falls in a period without a pulse. From its change at the port, scan_en must
settle at every pin it reaches, setup time included, within these bounds:

=================  =====================================  ====================================
Change of scan_en  Must settle before                     Bound
=================  =====================================  ====================================
falls (capture)    the launch edge of the enabled domain  2.5 periods of its clock less its
                                                          setup uncertainty: 2,470 ps (mesh),
                                                          2,242.5 ps (link), 9,880 ps (fabric)
rises (unload)     the next rising edge of scan_clk       10 ns less the 4 ns port budget, the
                                                          300 ps setup uncertainty and the
                                                          mean scan_clk arrival at the
                                                          registers
=================  =====================================  ====================================

In capture the enabled controller takes the fall into its synchronizer on a
falling edge of its clock, sets its enable register two falling edges later,
and passes the launch on the rising edge half a period after that. The launch
therefore follows the fall at the synchronizer by 2.5 to 3.5 periods, and the
bound takes the shorter. At unload the controller's scan gate opens as soon as
scan_en rises, because its synchronizer still holds the handshake of the last
shift while scan_clk is stopped, and the next rising edge of scan_clk is a
shift edge. Each bound leaves out terms that can only give the tree more
time, so it is stricter than the design needs. In capture these are the
arrival of scan_en at the synchronizer, the synchronizer's hold time
(negative at SS) and the latency that the controller's gate and the tree add
to each pin's clock. At unload it is the scan_clk latency of the pin itself.
A change comes at least one scan_clk period after the last shift edge, so no
hold bound is needed.

``make check-scan-enable-final`` times the tree at SS on the final netlist
and the hand-off SPEF, in capture and shift with scan_en free, and fails
when a bound is missed or a scan flop, clock gate or scan gate is not
reached. ``make check-scan-enable`` does the same on the placed layout with
estimated wires and ideal clocks.

The test controller must enable exactly one controller in each pattern. The
capture constraints rest on that rule. They keep only the bounds of func mode
on the paths between mesh_clk, link_clk and fab_clk (a maximum delay of the
shorter period, without clock latency) and check no hold on them. The pulses
of two controllers have no phase relation. A pattern that pulses two
controllers can therefore capture a wrong or metastable value wherever one
domain feeds the other (synchronizer first stages, Gray counts, the transmit
FIFO macros and the register handshake), and the pattern then fails on a good
die. A pattern with no bit set pulses nothing.

=================  ======  ==========  ========  ===
Chains             Domain  Length      Inverted  Run
=================  ======  ==========  ========  ===
0 to 4, 6 to 10    mesh    1,220 each  no        AD
5 and 11           mesh    1,221 each  yes       AD
12 to 14           link    789 each    yes       AD
15                 fabric  92          no        AD
=================  ======  ==========  ========  ===

Chain k runs from scan_in[k] to scan_out[k]. An inverted chain returns the
complement of the bit applied at its input. Run AD's chains hold 17,101 flops,
and the 27 flops of the controllers are on none. The order and lengths change
with every placement, so the chain description (``dvmp.scan``) of the release
run is the reference, and its format is given in "Scan chains", section Chain
description.

Abstract
--------

The LEF abstract blocks every layer from M1 to M9, and the threshold-voltage
layers, over the whole outline. The cells fill M1, signal wiring M2 to M7
and the supply grid M8 and M9, so a top can route nothing over the block and must
reach its pins at the edges. The M9 obstruction covers the supply pins too,
since the bumps, not top routing, feed them.

Timing models
-------------

Each mode has a Liberty model at SS and FF in ``handoff/dvmp/``, written from the
routed block with the mode's constraints. ``make check-views`` times each
model in a wrapper with the block's port budgets and compares every port's
worst setup and hold slack with flat timing of the routed block. On run AD's
views in ``handoff/dvmp/`` every port agrees within 5 ps in every mode and
corner, or differs for one of the reasons below, which the check holds in a
table, and so do run AE's in ``handoff/dvmp16/``. The figures are run AD's.

- Outputs. Flat timing credits an output path with the clock path that its
  register shares with the budget's reference register, which a
  clock-to-output arc cannot carry. The models read pessimistic by that
  credit, at most 33.6 ps in func and capture and 40.5 ps in shift, at SS.
- Resets and test_occ_en. These are bounded by a maximum delay that counts
  no clock latency, while a model's setup arc credits the capture clock's
  insertion delay. The models read optimistic by up to 306 ps at SS (shift,
  fab_rst_n, bounded at 4 ns there) and 250 ps in capture (test_occ_en[0]),
  so the top must keep the block's own bounds on these ports: one period of
  the port's domain from the pin in func and capture, 4 ns in shift.
- scan_in[0]. Its long wire is lumped into the pin capacitance of the model.
  The check holds a reason for it, since the driver reads up to 8.6 ps slower
  (run AD, SS) than into the routed wire.

The handed-off SDC names registers inside the block as the reference pins of
its port budgets, so it applies to the block's netlist, not to a model. With
a model, a top takes the same budgets against the clock port, adding the
mean insertion delay of the domain (Clocks) to each.

Estimates and what was not checked
----------------------------------

The following figures rest on estimates:

- SRAM power. The limits assume 3 mW for each of the 14 SRAMs. The sign-off
  power analysis adds that figure to the internal power that each SRAM's
  Liberty view gives for the workload, so run AD's 134.5 mW at TT holds 110.6 mW
  in the SRAMs (5.8 to 8.8 mW each), and the IR drop rests on the same
  figures.
- The bump plan above, which the requirements do not give.
- SRAM timing. The SRAM views have one typical corner, so every path through
  an SRAM is an estimate at SS and FF, and the SRAM delays are derated by 10%
  instead of 5%. The timing models inherit these estimates.

The following were not checked, or only in part ("Routed sign-off runs",
sections Run N, Runs O and P, Run U, Runs AB and AC, and Runs AD and AE):

- DRC ran on a drawn sample of 68 of the die's 336 windows. Three further
  draws of run U's layout (seeds 1 to 3) passed as well, and one further
  draw (seed 1) of each of runs AB, AC, AD and AE. Windows that no draw
  took were not checked. Runs F, L, M and T showed that the router could leave
  a fault of a rule beyond a stock block's (V0.M1.AUX.3) while it could route
  on M1; the runs from U on route signals from M2 up.
- Equivalence with the RTL was proved with scan_en at 0 only, and scan_out is
  not compared. The scan path is covered instead by the shift simulation
  through every chain of the final netlist.
- The kit has no LVS deck. The layout's metal and vias were traced to the
  cells' pins, and no device was extracted. The SRAMs are black boxes taken
  as their LEF pins in LVS and DRC.
- The kit has no antenna rules, so antennas were not checked.
- The crossings inside the transmit FIFO macros are not seen by the
  crossing check. The Gray coding and data stability of the crossings rest on
  the testbench.
