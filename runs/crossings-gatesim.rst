Crossings and gate-level simulation
===================================

Run F's sign-off listed 289 crossings in func mode and 5,264 in capture mode
with no ``[[crossing]]`` entry, and failed gate-level simulation from the
second random start, where the testbench read CONFIG before its resets had
acted. The configuration now lists every crossing by scheme with its reason,
and the testbench holds every reset through the synchronizers and handshakes
before its first access (commit c7ea09a).

Both checks were run again with ``--only`` on the placed design of the CI flow
at commit 4a858c5 (``-D flow=build/xing``, the placed DEF standing in for the
final one), since no routed layout of the current RTL exists:

::

    PASS  crossings    16 of 16 items passed, 765 s
            note: listed with a reason, and not verified: other/fab_rst_n, other/mesh_rst_n
    PASS  gatesim      24 of 24 items passed, 555 s

The structure check, run the same way after the 54 reserved or unused input
bits were listed under ``[[allow]]`` with their reason, passed with 8 of 8
items once its pending row was removed.

Two entries are taken on their reason alone, as the command prints: the
AHB-Lite pin registers that take fab_rst_n itself, so that hreadyout is high
while the pin is low, and the reset pins that the tester drives straight into
every domain in capture and shift. A release of fab_rst_n close to a fab_clk
edge leaves those registers either at their reset value or at their idle next
value; the testbench covers an access in the first cycle after the release,
but no check of ours covers the release timing itself. Crossings inside the
FIFO macros are not seen by the command. The routed netlist has not been
simulated at gate level since run F.
