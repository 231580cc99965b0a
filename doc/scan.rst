Scan chains
===========

The proxy (``dvmp``) has 16 scan chains. Every flop outside the three clock
controllers is an ASAP7 SDFH scan flop, and each chain runs from
``scan_in[k]`` to ``scan_out[k]`` within one clock domain. The chains are
stitched by location after the first global placement, so their order and
exact lengths change with every placement. The chain description below is
written from each placed layout and is the reference for a given database.

========  ========  =================================
Chains    Domain    Flops in each chain
========  ========  =================================
0 to 11   mesh      a twelfth of the mesh flops
12 to 14  link      a third of the link flops
15        fabric    every fabric flop
========  ========  =================================

Shift
-----

In shift, test_mode and scan_en are held at 1 and every chain shifts on the
rising edge of scan_clk, through every clock controller and every clock gate.
A chain of length L returns at ``scan_out[k]`` the bit applied at
``scan_in[k]`` L rising edges earlier, or its complement.

The SDFH cell has only the inverted output QN, and each stage drives the next
stage's SI from QN. Every stage therefore inverts, and so does any inverter
that the layout places on a scan net. The register value of a stage (the
complement of QN, which is what the functional logic reads as the register)
equals the bit applied at scan_in when the number of inverting cells between
them is even.

The controllers drop scan_clk pulses while they change over from func.
Entering shift, a controller first waits for three falling edges of its own
clock to close the functional gate, then for two falling edges of scan_clk
before it opens the scan gate. With the fabric clock at 250 MHz and scan_clk
at 100 MHz, the first shift after func loses up to three scan_clk pulses in
the fabric domain and two in the mesh and link domains. The first load after
func must therefore start with at least three pad pulses, and the functional
clocks must run during the changeover, because a controller whose functional
clock is stopped never opens its scan gate.

Chain description
-----------------

The chain description (``dvmp.scan``) is a text file of one record a line.
Fields are separated by blanks, and a line that starts with ``#`` is a
comment. Instance names are the flat names of the netlist, written without
the escape character of a Verilog escaped identifier.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``design``
     - name
     - the module
   * - ``shift``
     - clock, edge
     - the shift clock and the edge that shifts
   * - ``hold``
     - port, value
     - a port held at this value through shift, one record per port
   * - ``settle``
     - pulses
     - scan_clk pulses that the first shift after func may lose
   * - ``chains``
     - count
     - the number of ``chain`` records that follow
   * - ``chain``
     - index, scan input, scan output, domain, length, inverted
     - starts a chain. Inverted is 1 when the bit at the scan output is the
       complement of the bit applied at the scan input
   * - stage (indented)
     - position, inversion, instance
     - one scan flop, from position 1 next to the scan input. Inversion is 1
       when the flop's register value is the complement of the bit applied at
       the scan input
   * - ``end``
     -
     - ends a chain
   * - ``unscanned``
     - instance, cell
     - a flop on no chain (the clock controllers' own flops)

The SRAM macros are not tested by scan and are not listed.

The description is written by ``views/scan_chains.tcl``, an OpenROAD script
that reads the routed DEF (``make views``). It walks each chain back from its
scan output through buffers and inverters to its scan input, and finds each
chain's domain by walking the clock of its flops back to a controller. It
stops with an error when a chain meets any other cell, does not reach its own
scan input, or mixes domains.

Shift test
----------

``tests/scan/run.sh`` shifts a pattern through every chain of the placed
netlist (``build/dvmp/flow/placed.v`` by default, or the netlist given as its first
argument). It simulates the netlist at zero delay with the ASAP7 cell models
and the SRAM models in ``model/macros``. The simulator command is in
``tools/``.

The expected chains are traced from the netlist itself, back from each
``scan_out[k]``, and compared with the layout's chain report (the ends and the
length of each chain). The testbench runs a few functional cycles under reset,
enters shift, and gives 16 pad pulses so that every controller has opened its
scan gate. It then applies the longest chain's length plus 256 bits at every
scan input at once and records every scan output before each rising edge.
Each chain gets its own pattern: 32 alternating bits, a walking one and a
walking zero of 32 bits each, then pseudo-random bits seeded by the chain
index. Every stage of every chain therefore carries both values and both
transitions to its output, and a chain connected to another's ports cannot
pass.

For each chain the test searches for the delay and inversion at which the
scan output repeats that chain's input to the end of the run. A chain passes
when the delay equals the traced length and the inversion equals the traced
parity, and when its output holds no unknown bit once it has been flushed.
The test fails on any failing chain, on a chain whose trace does not reach its
own scan input, on a scan flop that lies on no chain, on a difference from the
chain report, on a missing netlist, report or cell model, and on a simulator
error or a run cut short. It prints one line per chain with the reported,
traced and found lengths and inversions.
