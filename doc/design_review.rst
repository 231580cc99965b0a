Design review
=============

Each row below is a case, worked through from the requirements and the plan
alone, in which an earlier version of the plan failed. The fix is now a rule
of "DVM message proxy specification", and section names in the table refer
to that document unless they name "DVM message proxy interface". The last
column names the testbench run (by its ``test=`` setting), model or check that
covers the case, and its result. The results are those of run U, the
release layout of commit 533b611 on the RTL of commit bcc1ccc, whose whole
sign-off run gave SIGNOFF PASS in func, shift and capture ("Routed sign-off
runs", section Run U). That run repeats every testbench run on the RTL and on
the synthesized and final netlists, times every mode at SS and FF on the
routed layout, and runs the clock controller simulation and the floorplan
check of the final layout beside it. Its timing figures are the worst of the
block in each mode, so they cover a row's paths without naming them, and
paths through an SRAM are estimates. The protocol models (``make model``)
run outside sign-off, and their results are those of commit 834cef8
("Protocol models"). Runs N and P, on the RTL frozen at 094568d, had passed
the same sign-off earlier with the same bench figures. That RTL sends a
replayed SYNC as an operation, a fault of the implementation that no case
below names and that the testbench missed until commit 28115c3 ("Replayed
SYNC sent as an operation"); commit bcc1ccc fixes it. Runs AD and AE, the
layouts of main at 12 and 16 slots with the four later RTL changes, passed
the same sign-off with every testbench run on the RTL and both netlists
("Routed sign-off runs", section Runs AD and AE), and their timing figures
are in that section. The table is brought up to date as each run passes,
and a later change of the architecture adds its own rows.

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Sixteen unicasts to targets 0 to 15, all in even entries, then a SYNC.
       All 32 acknowledgments are visible within three mesh cycles, but at one
       pop per bank per cycle the SYNC retires about 30 cycles late. A target
       that acknowledges the last unicast and the SYNC in consecutive link
       cycles moves its count by two in one mesh sample, and a full completion
       queue held retirement back.
     - serious
     - Sync slots record the SYNC's queue positions. Targets are marked from
       the counts in cycle 1 and the SYNC retires in cycle 2. Retirement only
       sets the done bit. Pops use candidates prepared a cycle earlier
       (sections Sync lane and Collector).
     - ``test=sync`` with the sync retirement assertion in the mesh units:
       pass in run U on the RTL and both netlists. A SYNC completes 13.3 ns
       after its last acknowledgment at the pins, against 18 ns, and 15.0 ns
       against 17 ns when one target acknowledges an operation and the SYNC
       in consecutive link cycles. Run U timing of the sync lane and
       collector: setup +26.6 ps in func and in capture at SS, hold +5.8 ps
       at FF.
   * - Each unicast used the payload macro three times (allocation write,
       scheduler read, completion read), giving one unicast per three mesh
       cycles.
     - serious
     - Requester IDs live in the sent-mask word, written at allocation and
       read for the completion (section Memories).
     - ``test=workload``, sustained unicast rate: 2.00 mesh cycles per
       unicast with the tracker full, timed over requests 300 to 900 from a
       requester that sends from the cycle after each credit, at 12 and 16
       slots (commit f0f0d16, runs AD and AE; "Sustained unicast rate").
   * - A FIFO entry carrying the full flit, tag, mask and kind needed 146
       bits, 150 at 24 targets, against the 138 bits of three 32x46 macros.
     - serious
     - The entry is 112 bits (98 DVM bits, 12-bit port mask, 2-bit kind). The
       tag stays in the mesh domain because acknowledgments match by queue
       order.
     - FIFO entry width check at elaboration, which stops on an entry wider
       than the three macros: passes at 12 targets in run U (synthesis and
       testbench). The entry is 112 bits at every NUM_TARGETS. The sizing
       trials synthesized the block at 16 and 24 targets ("Sizing:
       NUM_TARGETS from the first synthesis"), and no run elaborated the
       other sizes.
   * - Counted from the clock pin, a link output has 909 - 450 - 30 = 429 ps,
       and 350 ps of insertion delay leaves less than 80 ps for the port
       register and its wire.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, and a link output keeps about 400 ps (section Clock
       trees and port budgets).
     - Run U timing of the outputs in func and capture: the worst is
       ``link1_tx_flit[125]`` with +183.8 ps of setup slack at SS in both
       modes. The link port registers lie within 7.0 ps of the domain's mean
       arrival at SS, and those of the mesh within 8.7 ps.
   * - With 256 flits unacknowledged and the oldest corrupted, a retry from
       its lseq names the next number to be sent. The replay range is empty
       and the link stops.
     - serious
     - At most 255 flits are unacknowledged ("DVM message proxy interface",
       section Link-level retry).
     - ``test=retry`` with 255 flits outstanding and a retry during replay,
       with the replay start assertion in link tx: pass in run U on the RTL
       and both netlists. Over 6 retries the replay starts at most 5 link
       cycles after the request on each port. Since commit 28115c3 every
       replayed range holds SYNCs too (31 and 6 SYNC flits replayed on ports
       0 and 1), and the run fails on the RTL before commit bcc1ccc, whose
       replay buffer dropped the SYNC kind bit.
   * - The link logic (about 900 um2) filled the south half of the core to
       about 27% while the north half stood at about 81%.
     - minor
     - A south band about 40 um tall holds the link logic, and the replay
       buffers stand at the south ends of the west and east edges (section
       Floorplan).
     - Floorplan check on the final layout of run U (outline, utilization,
       keep-outs, SRAM pin sides, pin sides, layers, chains): pass, and run U
       routed with no router marker. No check measures the fill of each
       half. The link band is not fenced, and mesh logic fills the rest of
       it.
   * - A link reset while a target's Gray count is 12 clears it to 0, a
       two-bit change that the mesh side can read as 15 or 3. A FIFO side
       leaving reset at 0 against the other side's pointer resends stale rows.
     - serious
     - Every crossing has a reset handshake, and a domain stays in reset until
       each partner has cleared its side (section Reset of one domain).
     - ``test=reset_mesh``, ``test=reset_link``, ``test=reset_fab``: pass
       in run U on the RTL and both netlists. The crossing check of run U
       finds every reset flag and acknowledgment behind a two-flop
       synchronizer. ``make model`` at 834cef8: pass.
   * - A link reset with three broadcasts and a SYNC outstanding. A target
       that had already run two of them acknowledges them after numbering
       restarts, six acknowledgments count for four operations, and a later
       SYNC retires early.
     - serious
     - seq is the queue position mod 64 and survives a link reset. Only the
       expected number counts, and an epoch bit toggled by a mesh reset drops
       older acknowledgments.
     - ``test=late_acks``: pass in run U on the RTL and both netlists.
       ``make model`` at 834cef8: pass.
   * - Target 9 is disabled while a TLB invalidation waits in its queue. The
       next SYNC goes to the 15 enabled targets and retires before the
       invalidation reaches target 9.
     - serious
     - A SYNC's set includes every target whose queue is not empty, and only
       a flush abandons a queue.
     - ``test=flush`` and ``test=sync``: pass in run U on the RTL and both
       netlists.
   * - With only the mesh controller enabled, the fabric clock ran free during
       capture and gave 5 to 10 unrepeatable fabric captures per pattern.
     - serious
     - The fabric domain has its own controller, enabled by test_occ_en[2],
       and each pattern pulses one controller (section Clocks and modes).
     - Simulation of each clock controller (``tests/occ``) in the sign-off
       call of run U: passes for all three, alone and inside the top. In the
       top, 36 capture patterns with one controller enabled (12 mesh, 8 link,
       16 fabric) give two full-period pulses at that controller's output and
       at a flop of its domain and none in the other domains, and the
       shortest phases are 0.500, 0.454 and 2.000 ns. Run U timing in
       capture: setup +20.4 ps at SS, hold +4.8 ps at FF, minimum pulse
       width met by 373 ps. No check covers the data captured across domains
       in a pattern that enables two controllers, which the test controller
       must not apply ("Integration notes", section Test).
   * - Target 3 in warning with a 40-cycle gap, behind 300 link cycles
       without transmit credit. Six single-target entries queued in the FIFO
       leave the pin 0.9 ns apart.
     - serious
     - A scheduler pushes only while at most two entries wait in its FIFO.
       With the two entries in the scheduler and the three in link tx's
       prefetch, up to eight entries stand between a busy status or a flush
       and the pin, so a target can still receive up to eight flits (section
       Units and data flow). The limiter counts the flits in flight, so its
       gap and window rules hold at the pin.
     - ``test=throttle``: pass in run U on the RTL and both netlists. The
       run allows six flits to a target after its busy status has stood for
       40 mesh cycles, and no run checks the bound of eight.
   * - A TLB invalidation before any target is enabled, or an
       instruction-cache invalidation with no compute target enabled, starts
       with a pending count of zero that nothing tests, and never completes.
     - serious
     - Fanout hands an entry with an empty set to retire select.
     - ``test=empty_sets``: pass in run U on the RTL and both netlists.
   * - A burst of 128 TLB invalidations into an idle proxy is taken at one
       per cycle for 16 operations and then at one per 6.5 cycles, because
       ingress waited for queue room.
     - serious
     - Ingress waits only for credits and free entries, and a 256-deep
       allocation-order list feeds fanout.
     - ``test=workload``, ``ingress_cycles_per_op``: 1.00 in run U, which
       the sign-off goal holds to at most 1.
   * - With 16 places per queue, full broadcast rate needs a round trip of at
       most 116 ns. A second-socket target at 200 ns gives 14.6 link cycles
       per broadcast.
     - serious
     - QUEUE_DEPTH is 32, for full rate up to a 233 ns round trip, and the
       rate above it falls in proportion (section Sizing).
     - ``test=workload`` in run U: 6.00 link cycles per broadcast at 12
       targets with round trips up to the bound less 64 link cycles, 6.00
       with the slowest target in the middle of port 1, and 11.55 at twice
       the bound. The plan now leaves room in the bound for the proxy's own
       latency (section Sizing).
   * - An entry freed at retirement while its completion waits for credit is
       allocated again, and the completion carries the new request's IDs. A
       SYNC freed by the sync lane leaves its tag in queues not yet popped.
     - serious
     - An entry returns to the free list only when its completion has been
       sent and every queue has released it (section Entry life).
     - ``test=random,seed=1`` and ``test=sync`` (completion credits
       withheld), with the tracker's release assertions: pass in run U on the
       RTL and both netlists. ``make model`` at 834cef8: pass.
   * - A SYNC whose set and positions are taken at ingress, while an older
       TLB invalidation still waits for fanout, misses that invalidation and
       retires before it is acknowledged. An empty-set SYNC that bypasses
       fanout retires ahead of older operations.
     - serious
     - Fanout takes a SYNC's set, pending count and queue positions when it
       queues the SYNC, after all older operations. SYNCs with an empty set
       pass through fanout too.
     - ``test=sync`` and ``test=empty_sets``: pass in run U on the RTL and
       both netlists. ``make model`` at 834cef8: pass.
   * - A flush that only counts the queue as acknowledged leaves link rx's
       expected number behind. Late acknowledgments of flushed operations
       count against new ones, and the first new acknowledgment is ahead of
       the window and dropped, so the target never works again.
     - serious
     - A flush marker travels in order through the transmit FIFO and sets
       the target's next and expected numbers to the flush position
       (section Flush).
     - ``test=flush``: pass in run U on the RTL and both netlists. ``make
       model`` at 834cef8: pass.
   * - With sync slots taken at allocation, a fifth SYNC behind four
       outstanding ones stalls ingress, and a slot's queue positions are not
       known until fanout.
     - serious
     - Fanout takes the slot, and a SYNC waits at the head of the fanout list
       until one is free.
     - ``test=sync`` with five SYNCs outstanding: pass in run U on the RTL
       and both netlists.
   * - A limiter timed from scheduler pushes lets two flits of a throttled
       target, pushed 40 cycles apart, wait through a credit stall and leave
       the pin back to back.
     - serious
     - Gap and window rules are timed from sent events returned through the
       crossing, and flits between the scheduler and the pin count inside
       every active gap and window (section Rate limiters).
     - ``test=throttle``: pass in run U on the RTL and both netlists. The
       limiter's unit test (``make unit``, outside CI and sign-off) passes
       seeds 1 to 3 on the RTL of commit bcc1ccc and fails on a halved gap
       ("Replayed SYNC sent as an operation").

Derivative at 16 target slots
-----------------------------

The rows below are the cases in which the derivative's plan (section
Derivative at 16 target slots) failed when it was worked through from the
requirements, that section, both sets of limits and the records of the
12-slot block. Results are those of run W, the first full
pass of ``dvmp16`` on the RTL frozen at commit 8686c4b, and its whole
sign-off run ("Derivative at 16 target slots: runs W and X").

.. list-table::
   :header-rows: 1
   :widths: 38 9 33 20

   * - At 16 targets the trial placement missed the mesh period by 22.8 ps
       on the limiter path: a limiter's permit selects the port's targets for
       a push, which fed the in-flight count of every limiter of the port
       through an adder chain 18 cells deep. The plan had named the link
       status crossing, which drives one limiter only.
     - serious
     - Each limiter forms its in-flight count for both outcomes of the push,
       which only selects (commit 8686c4b, section RTL freeze). Nothing
       changes at the ports and no count is a cycle old.
     - Run W placed at SS: worst path into a limiter count +28.0 ps, mesh
       worst -22.1 ps (within 5%), routed +10.9 ps. The bench passes at 12
       and 16 slots. The 12-slot build places at +16.6 ps; its new sign-off
       is still to come.
   * - The RTL could not be built at 16 slots under sign-off: its default
       is 12, the bench may not override parameters, and the RTL checks
       would compare a 16-slot netlist with 12-slot RTL.
     - serious
     - ``designs/dvmp16.json`` defines NUM_TARGETS as 16 for synthesis, the
       RTL checks and the bench. Without the define the RTL builds at 12.
     - CI runs the design and bench checks of both configurations, and the
       bench prints 16 target slots at 16. Run W's sign-off passed bench,
       gatesim, equiv and rtl.
   * - A size ceiling of 160,000 cells gave a bar three times the trial
       count.
     - serious
     - cells is 100,000, as for ``dvmp``.
     - Run W's sign-off size check: pass (80,055 synthesized instances).
   * - The full-rate bound on the round trip at the pins was stated about 42
       ns too high (233 ns without the proxy's own time).
     - moderate
     - The plan states the bound at the pins, about 210 link cycles (191 ns),
       for chip integration to confirm the second socket's round trip.
     - The workload run measures the own time and the bound: 194 link cycles
       (176 ns) at 16 slots, 8.00 link cycles per broadcast there and 13.19
       at twice it ("DVM message proxy interface", section Throughput). The
       measured bound is below the plan's figure, because the entries of a
       stream fall into one collector bank. Open.
   * - Files that follow one layout (bumps, unread inputs, pending rows,
       hand-off views) cannot be shared, and both cells are named ``dvmp``.
     - minor
     - Kept per design, and the hand-offs stand in separate folders.
     - Lock check of both configurations in CI: pass. The rebuilt check of
       ``dvmp16`` fails until its hand-off views are committed
       (``signoff/pending``).
