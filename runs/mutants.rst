Mutants
=======

The sign-off command's mutants check runs in CI with the bench. It draws 30
mutants over all modules and 20 more in control logic. At commit 9a061e1 it
catches every drawn mutant:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before the added checks (094568d)
     - 2f0b8f6
     - 9a061e1
   * - all
     - 26 of 30
     - 26 of 30
     - 28 of 30
     - 30 of 30
   * - control
     - 14 of 20
     - 16 of 20
     - 18 of 20
     - 20 of 20

The run at 9a061e1 (``--only lock,design,bench,mutants,coverage``) passed
every check it ran and reported::

    mutants all pass 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
    mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage lines pass 99.247 % (at least 90), 1187 of 1196 covered
    coverage branches pass 97.708 % (at least 90), 469 of 480 covered

Three survivors were answered with new checks at 2f0b8f6: a pin-level pacing
check of the window rules and a burst against a two-in-40 rule (limiter
window, mutant 33), the reduced rules of a high target made to matter at the
pins and every limiter register read back (mutant 101), and four SYNCs that
each wait for one last target (sync position limit, mutant 9).

Runs at 12 and 16 target slots
------------------------------

The mutant runs of the bench at 12 and at 16 slots were made on the working
sources after the limiter's in-flight count was split into its push and idle
outcomes, with ``--only lock,design,bench,mutants,coverage`` on the
configurations ``dvmp`` and ``dvmp16``. Both passed every check they ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - 12 slots
     - 16 slots
   * - mutants, all
     - 26 of 30
     - 30 of 30 (3 proved equivalent, 1 set aside)
     - 29 of 30 (2 proved equivalent, 1 set aside)
   * - mutants, control
     - 14 of 20
     - 20 of 20
     - 20 of 20
   * - coverage, lines
     - 90%
     - 99.251% (1192 of 1201)
     - 99.251% (1192 of 1201)
   * - coverage, branches
     - 90%
     - 97.713% (470 of 481)
     - 97.713% (470 of 481)

No mutant of either draw lies in the limiter's new in-flight lines. The
limiter's unit testbench passes with seeds 1 to 6.

The one survivor at 16 slots was mutant 8::

    survivor 8 (all): rtl/dvmp_mask_ram.sv:34: u_mesh.u_sent_mask_odd.write_data_q[14] stuck at 1

The sent mask's target bits are read only by the ENTRY_SENT capture, and the
ahb run read it for one TLBI sent to every target, which a bit stuck at one
cannot change. At 12 slots bit 14 lies outside the target field and is never
written. The ahb run now also sends four TLBIs with completions withheld, two
to the even targets and then two to the odd ones, and reads each entry's
ENTRY_SENT. The entries follow the held one, so each bank holds both sets. On
the mutated netlist with only mutant 8 switched on, the ahb run fails with::

    BENCH FAIL ahb: ENTRY_SENT 0000eaaa of entry 3, expected 0000aaaa

and it passes with no mutant switched on. With this check, the mutant runs
of CI at commit 04706e1 (``.ci/run`` on a clean checkout) left no survivor
at either size.

Coverage misses at 16 slots are the same eleven points as at 12, as the run
lists them:

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
   * - ``dvmp_ahb_bridge.sv:108``
     - else of ``if (!ack_synced)``
   * - ``dvmp_ahb_bridge.sv:114``
     - ``if (mesh_in_reset_f)``
   * - ``dvmp_limiter.sv:123``
     - limit clamped to 8 (``limit_raw > 8``)
   * - ``dvmp_link_rx.sv:87``
     - status value 3 taken as busy
   * - ``dvmp_link_rx.sv:266``
     - status crossing from 11 to 10
   * - ``dvmp_link_rx.sv:269``
     - status crossing from 10 to 11
   * - ``dvmp_link_rx.sv:274``
     - status crossing at 01
   * - ``dvmp_occ.sv:46``
     - both arms of ``if (!occ_pulse_count[1])``
   * - ``dvmp_regs.sv:207``
     - register case default
   * - ``dvmp_scheduler.sv:268``
     - else of ``if (!flushing[i])``

Survivors of 2f0b8f6
--------------------

Four mutants survived 2f0b8f6, and again at eed6ebc, the last commit before
these checks. Commit 9a061e1 adds one check for each. Each check was seen to
fail in two ways: on the command's mutated netlist with only that mutant
switched on (``+signoff_mutant=N``), and on a copy of the RTL with the change
made by hand. The netlist passes all twelve runs with no mutant switched on,
and the RTL copy passes the four runs concerned with the change off.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Check that catches it
     - Bench failure on the mutant
   * - 28
     - tracker, entry 41 loads its pending count on entry 33's tag (bit 3 of
       the compare constant inverted)
     - sync run: the fill of all 256 entries with completions withheld is a
       random mix of operations to every target, to half of them and to none,
       and TRACKER_STATUS is read after the drain
     - ``register 0038 reads 000100ff, expected 00010100``
   * - 31
     - limiter of target 7, rule 0: the push case ignores whether the second
       newest send lies in the window
     - throttle run: every rule of every target allows eight flits in a window
       of one cycle, and a unicast stream to each target is timed at its port
       against one per two mesh cycles
     - ``unicasts to target 7 take 2.500 mesh cycles each``
   * - 102
     - collector bank 0: target 9's test that its head is the entry being
       taken, inverted
     - workload run: a second sustained broadcast stream inside the round-trip
       bound, with the slowest target in the middle of port 1
     - ``broadcast takes 7.01 link cycles at full rate with target 9 slowest``
       (limit 6.12)
   * - 103
     - link 1 FIFO: the settle count after a reset runs out after one cycle
       instead of three
     - reset_link run: the link reset with entries waiting in both transmit
       FIFOs, repeated twice with the mesh clock at a third of its rate
     - ``target 6 got op 214 ... after op 236: out of allocation order``

Entry 41 is handed out only when most of the tracker is in use, and its
counter then holds the count of entry 33's last operation. Every earlier fill
used one opcode, so the two counts were always equal. With a mixed fill the
entry is either never retired or never freed, and the leaked entry shows in
the free count.

Mutant 31 withholds target 7's permit for one cycle after each push while the
rule has fewer than four free places. The earlier checks bound spacing and
window counts, which a stricter limiter never breaks. A unicast stream needs a
pick every second cycle, so the lost cycle shows as a rate of 2.5 mesh cycles
per flit. The design keeps 2.000 at every target.

With mutant 102, target 9's acknowledgment is taken only in a cycle after the
bank took nothing, or together with another target whose head is the same
entry. In the first workload stream target 11 acknowledged last, so target 9
always had company. With target 9 last, the bank stays busy with newer
entries, target 9's queue places are held past the bound and the broadcast
rate falls.

After a link reset the mesh side moves its write pointer back over the
discarded entries one mesh cycle after it raises the handshake
acknowledgment. At the nominal clock rates that pointer reaches link tx before
even the shortened count runs out, so in zero-delay simulation at full rate
the mutant is equivalent. In trial runs it passed six further link resets with
full FIFOs at the nominal rate and ten at a mesh period of 1.6 ns. The
three-cycle count covers a pointer synchronizer that resolves a cycle later
than the acknowledgment's. With the mesh clock at a third of its rate the
pointer arrives three or four link cycles after the acknowledgment, and link
tx then reads the discarded entries and sends them again. In the same trials
the design passed twelve such resets at each of the mesh periods 2.8, 3.0 and
3.5 ns.

Bench time
----------

The unmutated runs of the mutants check take 22.5 s in all at 9a061e1,
against 18.8 s at eed6ebc. On the RTL the bench check's twelve runs take
18.4 s. The longest runs are ahb (4.8 s), sync (3.2 s) and throttle (3.0 s).

.. list-table::
   :header-rows: 1

   * - Run
     - eed6ebc (s)
     - 9a061e1 (s)
   * - workload
     - 1.7
     - 2.7
   * - reset_link
     - 0.7
     - 1.4
   * - throttle
     - 1.7
     - 3.2
   * - sync
     - 3.8
     - 3.5
   * - all twelve
     - 18.8
     - 22.5

Limits of the new checks
------------------------

- The reset_link check runs the mesh clock below its nominal 1.0 GHz. The
  interface document gives only the nominal rates, so the check relies on the
  crossings holding at any ratio of asynchronous clocks.
- The workload check covers the collector's candidate logic of the target
  that acknowledges last, target 11 in the first stream and target 9 in the
  second. A fault in another target's candidate logic shows only when that
  target is slowest.
- The tracker check rests on a random mix, because the order in which the
  free list hands out entries is not specified. The mutant was caught with
  each of eight seeds tried.
- The unicast check assumes that a stream at one per two mesh cycles keeps
  fewer than eight flits of its target in flight.
