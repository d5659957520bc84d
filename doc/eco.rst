.. ------------------------------------------------------------------
.. eco.rst    Kit-update ECO of the tracker block
.. ------------------------------------------------------------------

=====================================
LBP Target Tracker: Kit-Update ECO
=====================================

1. Update
=========

After closure the kit's late update bans every delay cell and every drive-1
buffer and inverter, and raises the wire capacitance of Metal1 to TopMetal1
by 10%, in the extraction rules and in the placement and routing RC.
``scripts/kit_update.py`` makes the update from the installed kit at build
time (``make kit``) into ``build/kit``, and ``scripts/check_kit_update.py``
fails unless exactly those changes were made (section 13 of the
specification). The SRAM views are unchanged.

2. Method
=========

The ECO is ``flow/kit_eco.tcl``, run by ``make eco`` on the frozen routed
database ``build/lbp_tracker/final.odb`` into ``build/lbp_tracker_eco``. The
RTL, the constraints and the frozen flow are not changed, so ``make`` still
rebuilds the frozen database, and no patch is needed in ``eco/``. The stage
runs in this order:

1. The fill is removed and the frozen wires are extracted with the updated
   rules. The timing view reads that extraction with the capacitance scaled
   by 1.12 at slow and 0.88 at fast, as sign-off does.
2. Every banned instance takes the allowed master of its function in place:
   ``sg13g2_buf_1`` and every delay cell become ``sg13g2_buf_2``, and
   ``sg13g2_inv_1`` becomes ``sg13g2_inv_2``, clock tree included. The banned
   cells' own views are read beside the updated Liberty for this step only,
   and repair may not use them.
3. With every other cell locked, ``repair_design``, ``repair_timing -setup``
   and ``repair_timing -hold`` (40 ps margin at fast) fix the misses with
   allowed cells. The two reset synchronizer pins fed from ``rst_n``, which
   repair leaves, get buffers in front of them until the margin holds.
4. The replaced and new cells, and the cells that repair resized, are
   legalized while the rest stay where they are.
5. Every net on a changed instance loses its wires, the design is routed
   globally again with the routing stage's settings, and the detailed
   router connects those nets while it keeps the other wires. Antenna
   repair and the check that every changed net is routed follow.

``make eco`` then adds fill, extracts and writes the netlist, DEF and GDS with
the frozen flow's own finishing scripts, with ``KIT`` set so that they read
the updated kit. ``signoff/lbp_tracker_eco.toml`` signs the result off with
the same locked limits and modes, at corners that read the updated Liberty
and rules, and with a ``[frozen]`` table that holds the outline, the pins,
their order, the ports and the logic to the frozen database.
``scripts/eco_changes.py`` counts the changes (specification 13.2).
