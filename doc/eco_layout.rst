Chipinge-VA metal-only changes
==============================

Release 1.3 changes logic only by rewiring cells that the layouts of release
1.2 already hold: the spare groups (``spare_N_*``, mapped in
``build/views/LEVEL/LEVEL_spares.csv``) and the IDCODE version ties with a
spare tie of the other polarity beside each. No cell is added, removed, moved
or resized, fill included, and only the metal and via layers that the new
connections need may change. The change of a level starts from its released
final DEF (``build/LEVEL/final.def``) and ends in ``build/eco/LEVEL`` with the
same results as the flow's final stage.

Edit files
----------

Each level has an edit file, ``eco/va_slice.eco`` and ``eco/chipinge_va.eco``.
It holds one Tcl call a line, with names as the final DEF gives them. Brace a
name that holds brackets (``{u_tap.version[0]}``).

==================================  ============================================
Call                                Effect
==================================  ============================================
``eco_net NAME``                    Makes a new net, which must not exist
``eco_connect INST PIN NET``        Connects a pin to a net, taking it off its
                                    present net first
``eco_disconnect INST PIN``         Leaves a pin open
==================================  ============================================

Every call fails on an instance, pin or net that does not exist, on a supply
pin, and on a connection that is already made. After the edits, each changed
net must have one driver if it has loads, and never two.

The top's file steps the IDCODE version from 2 to 3. Net ``u_tap.version[0]``
is taken from ``u_tap.u_version.u_bit0`` (``sg13g2_tielo``, pin ``L_LO``),
whose output is left open, and given to ``spare_version_0_tiehi`` (pin
``L_HI``). The slice's file holds no edit yet.

Running
-------

=================================  ===========================================
Command                            Result
=================================  ===========================================
``make eco-va_slice``              The slice's change, its final stage and the
                                   comparison with the release
``make eco-chipinge_va``           The top's change, after the slice's change
                                   and its views
``make eco-views``                 Abstract and timing views of both levels,
                                   one session a corner
``make eco-gds``                   GDS of both levels, the top with the
                                   slice's GDS of the change
``make eco``                       All of the above
``make eco-signoff-LEVEL``         Sign-off of a level's change (see below)
``make eco-trial``                 The slice's change on the trial edit in
                                   ``tests/cases/eco``, in build/eco-trial
``make eco-compare-selftest``      The comparison fails on three planted faults
=================================  ===========================================

Each stage is redone when the content of its inputs changes: the released
DEF, the edit file, the scripts in ``flow/eco`` and the level's flow scripts.
``PNR_THREADS`` sets the layout tool's threads. Logs are written to
``build/eco/LEVEL/logs``. Every session prints its checks, and the make
output gives the time of each.

How the change is routed
------------------------

The routing session (``flow/eco/route.tcl``) reads the released DEF, applies
the edits and checks that the cells are unchanged. It then turns the wiring
of every net that no edit touched into special wires of that net, which the
routers take as fixed metal. The routers move ordinary wires to make way for
new ones, even when they are FIXED or dont_touch (sign-off's notes on ECOs),
and the special wires stop that.

A changed net that lost a pin, such as a spare tie net or the version net, is
routed anew. A net that only gained pins keeps its wire, and the router adds
the new branches. The design keeps its own layer range, because the router
reroutes every net with wire above the range, while the changed nets are held
to a lower top layer (with Metal1 and Via1 for the cells' pins). The router
keeps to that layer only as far as it can, so the session fails on any new
wire above it. The make rule tries Metal2 alone first and then up to Metal3
(``ECO_TOP_LAYERS``), which gives each change the fewest layers. Antennas on
the changed nets are cured with metal bridges only, never with cells.

The routed nets are written to a DEF, and ``scripts/eco_splice.py`` puts their
entries into the released DEF in place of the old ones. A session reads that
DEF into ``route.odb``, and the level's own final stage runs on it
unchanged, with ``FLOW_BUILD=build/eco/LEVEL``. For the top,
``flow/eco/slice_views.tcl`` points the settings at the slice's views of the
change. The final stage writes ``final.odb``, ``final.def``, ``final.v``
without fillers and a SPEF of each corner, and checks placement, supplies,
wiring, the router's rules, antennas and timing.

Checks
------

``scripts/eco_compare.py`` compares the final DEF of the change with the
released one. Every section but the nets must be identical, every net that no
edit touched must keep its pins and wiring exactly, and the changed nets'
wiring may differ only on the allowed layers (Metal1, Via1, Metal2, Via2,
Metal3). It reports the figures in ``build/eco/LEVEL/reports/eco_compare.txt``.

``make eco-signoff-LEVEL`` writes a copy of the level's sign-off
configuration to ``build/eco/signoff`` with the change's DEF, GDS and netlist,
the slice's views and GDS of the change, a ``[frozen]`` section against the
released DEF and goals of zero cells added, removed, moved and resized. The
section keeps base layers, clock tree, pins, pin order, outline and ports,
and every routing and cut layer that the comparison found untouched. It runs the frozen, routing, antenna, slack
and electrical checks, and ``ECO_CHECKS`` can add ``lvs`` and ``drc``.

Results
-------

Both levels took under a minute with eight threads, GDS included. Sign-off's
frozen, routing, antenna, slack and electrical checks took 145 s at the top
and 342 s on the slice.

The top's change is the version step. The slice's is the trial edit, which
moves the inputs of ``spare_20_inv`` and ``spare_20_nand2`` from their tie
net onto ``_15628_`` and ``net7531``. The second net is wired up to Metal5,
and it keeps that wiring.

==================================  ==================  ==================
Figure                              Top                 Slice, trial
==================================  ==================  ==================
Cells (DEF components)              identical           identical
Nets changed and rerouted           1                   3
Held nets that differ               0 of 16,800         0 of 30,659
Layers touched                      Metal1, Via1,       Metal1, Via1,
                                    Metal2              Metal2, Via2,
                                                        Metal3
Top layer of the routing session    Metal2              Metal3 (Metal2
                                                        left a tie net's
                                                        wire on Metal3)
Frozen check items passed           17 of 17            15 of 15
Sign-off setup, hold slack          0.229, 0.108 ns     0.241, 0.121 ns
Same in release 1.2                 0.229, 0.108 ns     0.241, 0.121 ns
Sign-off wire length                905.30 mm           1,888.95 mm
Same in release 1.2                 905.30 mm           1,888.95 mm
``cells_added``, ``cells_removed``  1, 1                0, 0
==================================  ==================  ==================

At the top, sign-off's figures count one cell added and one removed,
although the cells and their places are identical and the base layers show
no change. The count appears to follow the cells' connections: the tie
whose output is now open reads as removed, and the spare tie that now
drives reads as added. The goals of zero on these two figures therefore
fail there. The trial, whose spares had tied inputs before, counts none.

At the top, sign-off's LVS passed 11 of its 12 items and stopped on the
slice, whose GDS of the change has not been signed off on its own (its bytes
differ from the released GDS's, although the slice's DEF is identical).
Sign-off the slice's change with ``lvs`` and ``drc`` first. The top's DRC was
ended from outside after 27 minutes, with four of its extra decks finished
and clean and the main deck unfinished, so DRC of the change is unchecked.

The version net runs on Metal2, as it did in release 1.2, with Metal1 and
Via1 at the pins. A first version of the session lowered the whole design's
layer range to Metal3 and routed it over Metal3, and lowering the range to
Metal2 stopped the global router, which then had no horizontal layer.

The netlist of the change reads IDCODE ``3c5a0c0b`` (version 3) through the
TAP in the IDCODE testbench, which still expects version 2 and so fails.
``make check-version-ties`` names ``u_tap.u_version.u_bit0`` as bit 0's tie
and fails on the change for the same reason. Both follow the RTL's
``IDCODE_VALUE``, which release 1.3 must change with its edits.

The slice's change without edits gives a final DEF identical to the release.
Its views match the released ones except for pin order in the abstract and
last-digit differences in the timing tables (at most 0.6 ps), which come from
the database being read from DEF in another object order.

Limits
------

* A changed net that loses a pin is routed anew on the low layers, so upper
  wiring that it had is taken off, and the comparison then fails on those
  layers.
* The comparison counts a net as rerouted when any element of its wiring
  changed. A net that gained a branch is counted.
* The routing session reads no Liberty and routes without timing. The final
  stage times the result at every corner.
