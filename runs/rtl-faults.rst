Three RTL faults and the scan enable tree
=========================================

Three faults after the RTL freeze failed at the ports on legal input, and the
scan enable tree was timed in no mode. Each fault got a testbench phase that
fails on the RTL before its change (commits e751598, 29497cc and 7b5a416),
then the RTL change (commits f0583c0, bc59466 and 81a5b2d). Runs AB
(``dvmp``) and AC (``dvmp16``) are the layouts of that RTL on the floorplan of
"Mesh pins and SRAM wrapper strips".

Target joins on a stale tag
---------------------------

The ``empty_sets`` run sends a mixed stream to two targets of one port, every
L-th operation a TLBI (to both) and the rest BPIs (to the compute target only),
with L from 2 to 6. On the RTL before commit f0583c0::

    BENCH FAIL empty_sets: target 8 received BPI op 192 (opcode 2 txn 0c0 src 000)
    with seq 10 where TLBI op 198 (opcode 1 txn 0c6 src 000) was due

and target 10 at 16 slots. A target whose queue was empty still showed the
tag of the previous lap in its send slot. When fanout wrote a new entry into
that slot in the cycle in which the scheduler picked another target whose
unsent tag equalled the old one, the join check of the next cycle compared the
old registered tag with the winner, so the empty target joined. It received
the other target's operation, and its own TLBI completed without being sent.
The scheduler now registers beside each send tag whether the queue held it
unsent, and a target joins only then.

Epoch under overlapping resets
------------------------------

The ``reset_mesh`` run holds a target's acknowledgment, applies mesh_rst_n and
link_rst_n with overlapping low times in all four orders of falls and rises,
sends a new TLBI and returns the held acknowledgment. On the RTL before commit
bc59466::

    BENCH FAIL reset_mesh: target 7 got TLBI op 206 (opcode 1 txn 0ce src 000)
    after the resets with epoch 0, the epoch of its TLBI from before them

and target 9 at 16 slots. The epoch register was cleared while both resets
were asserted, which caught every mesh reset that overlapped a link reset. It
now has no reset and toggles at every rise of the mesh reset seen in the link
domain. The far end only echoes the epoch, so its power-up value is free. The
other state that the combined reset cleared (status crossing, FIFO pointers)
is cleared by either reset alone too.

Each link port has its own epoch register, so after power-up the two ports'
epochs can differ. The reference model kept one epoch for the block, and run
AB's gate-level simulation failed from one random start on port 1
(``target 6 flit epoch 1, current epoch 0``). Commit f1fa8ac gives the model
one epoch for each port, and the interface now states that they may differ.

Replay restart with one credit
------------------------------

The ``retry`` run's one-credit phase grants transmit credits one at a time and
sends a second retry during a replay. On the RTL before commit 81a5b2d::

    BENCH FAIL retry: link0: replay from lseq 90 started 8 link cycles after
    the retry request

and lseq 34 at 16 slots. In the cycle that decoded the accepted retry, the old
replay's ready flit left and took the held credit, so the restart read waited
for a new grant. That flit is no longer sent in that cycle, and the restart
read goes out with the credit held. The ``replay_start_bound`` assertion now
covers every accepted retry that finds a credit held. The longest replay start
in the phase is 5 link cycles.

Scan enable
-----------

Every mode holds scan_en constant, so no path started at its port. ``make
check-scan-enable-final`` now times the tree at SS on the final netlist and
the hand-off SPEF, with scan_en free, against the bounds in "Integration
notes", section Test. It was seen to fail on a copy of a placed DEF with the
SE pin of one ingress flop taken off its net (commit 574c303). Figures from the final layouts:

=======  ======  ==============================  ========  =========  ==============
Design   Domain  Latest arrival + setup (ps)     Capture   Shift      Worst pin
                                                 margin    margin
=======  ======  ==============================  ========  =========  ==============
dvmp     mesh    1223.3 + 82.4                   1164.3    4052.5     a mesh queue
                                                                      clock gate SE
dvmp     link    1107.4 + 86.2                   1048.8    4164.5     a port 1 FIFO
                                                                      address flop
dvmp     fab     353.1 + 87.1                    9439.8    4918.0     an AHB flop
dvmp16   mesh    1189.8 + 84.5                   1195.6    4082.0     a mesh queue
                                                                      tag flop SE
dvmp16   link    1065.0 + 86.3                   1091.2    4205.1     a port 1
                                                                      transmit flop
dvmp16   fab     475.5 + 63.1                    9341.3    4817.7     the fabric
                                                                      scan gate
=======  ======  ==============================  ========  =========  ==============

Every scan flop, every mesh clock gate and the three controller scan gates
are reached: 14,642, 2,367 and 92 scan flops and 1,152 clock gates in run AB,
17,058, 2,555 and 96 and 1,280 in run AC.

Before and after
----------------

==========================================  ==================  =================
Item                                        Before the changes  Runs AB and AC
==========================================  ==================  =================
``empty_sets``, mixed stream on one port    fails (12 and 16)   passes
``reset_mesh``, overlapping resets          fails (12 and 16)   passes
``retry``, replay start with one credit     8 link cycles       at most 5
scan_en tree timed                          in no mode          capture and shift
==========================================  ==================  =================

The passes in the last column are those of the sign-off bench runs in
"Routed sign-off runs", section Runs AB and AC.

Not checked
-----------

The ``empty_sets`` phase finds the fault through the entry allocation order
of the current tracker, so a tracker that allocated in another order could
hide it. The ``decrement_live`` assertion of the tracker fired at 1 ns in
scratch runs of the bench from other random start values. The cause was not
looked into. Sign-off's equivalence and RTL checks compare
with scan_en at 0 only.
