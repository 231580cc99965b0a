Mesh pins and SRAM wrapper strips
=================================

The netlist of commit 81a5b2d, which carries the three RTL changes after the
freeze, failed ``sram_pins`` of the floorplan check in the CI flow of both
designs, and the placement of this session repeated it (run AB's first
placement)::

    FAIL sram_pins  u_mesh.u_payload_lo.u_macro faces west, its 75 drivers lie east (x 149.2);
                    u_mesh.u_sent_mask_even.u_macro faces west, its 88 drivers lie east (x 131.9);
                    u_mesh.u_sent_mask_odd.u_macro faces west, its 88 drivers lie east (x 135.5)

Cause
-----

The pin placer was free along the north edge and spread the mesh request
pins from 2 to 156 um. The ingress followed them to x 155 to 159, east of
``u_payload_lo``, and the write registers of that macro and of both sent
masks were placed behind the macros, next to their writers. With the mesh
pins held between the payload macros, those macros passed, but the write
registers of port 1's first two transmit FIFOs (and, in ``dvmp16``, of all
four masks) sat on both sides of their macros, a few microns either way, so
the check failed on other macros. The payload macros also faced the back of
an upper mask across the 2 um halo only, which left their pins no room.

Fix
---

Commit 81acce6: the mesh request and response pins lie between the payload
macros, the payloads stand 36 um from the middle instead of 30, and the cells
of each SRAM wrapper form an inclusive region 2.2 um beyond the macro's pin
edge, at most half full.

Mean x (um) of the cells that drive each failing macro's pins, placed design.

=====================  ========  ======  ===============  ==============
Macro                  Faces     Centre  Drivers, before  Drivers, after
=====================  ========  ======  ===============  ==============
dvmp u_payload_lo      west      143.2   149.2            135.6 (centre 148.8)
dvmp u_sent_mask_even  west      128.6   131.9            119.6
dvmp u_sent_mask_odd   west      128.6   135.5            119.6
=====================  ========  ======  ===============  ==============

After the fix every driver of every SRAM pin lies on the pin side in both
designs, the floorplan check passes on both placed designs, and CI passed on
commit b0db5f4. Runs AB and AC reached GDS with this floorplan, and their
sign-off runs are in "Routed sign-off runs", section Runs AB and AC.
