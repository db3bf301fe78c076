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
``eco_wire_clear NET X0 Y0 X1 Y1``  Takes off the net's routing elements whose
                                    points all lie inside the box, in microns
``eco_wire NET {ELEMENT}``          Adds one routing element to the net, in the
                                    DEF's words: a wire, a via or a patch
==================================  ============================================

Every call fails on an instance, pin or net that does not exist, on a supply
pin, and on a connection that is already made. After the edits, each changed
net must have one driver if it has loads, and never two. The last two calls
draw a net's wiring by hand and leave its pins as they are; a box that holds
none of the net's wiring, or all of it, stops the change.

The top's file steps the IDCODE version from 2 to 3. Net ``u_tap.version[0]``
is taken from ``u_tap.u_version.u_bit0`` (``sg13g2_tielo``, pin ``L_LO``),
whose output is left open, and given to ``spare_version_0_tiehi`` (pin
``L_HI``). The other edits of both files are the fixes of release 1.3, which
Chipinge-VA design plan, Metal revision, lists with the spares they use.

The top's file also draws the east branch of the clock net
``clknet_2_1_0_clk``, from ``clkbuf_2_1_0_clk`` to ``clkbuf_3_3_0_clk``, on
Metal5 where no supply via stack crosses the north band: on the track at
y = 1227.24 um past ``scan_hop_183_net``, then off the track grid at
y = 1227.03 um, the clock rule's spacing from the nets above and below, with
a Via4 at each end (run clock-slew). The box takes off the
branch as release 1.2 routes it, and the calls after it draw the new one and
the driver's Metal3 stub and the load's Via3 that lie inside the box.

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
``make eco-slew-selftest``         The final stage's slew check fails on
                                   release 1.2's top
=================================  ===========================================

Each stage is redone when the content of its inputs changes: the released
DEF, the edit file, the scripts in ``flow/eco`` and the level's flow scripts.
``PNR_THREADS`` sets the layout tool's threads. Logs are written to
``build/eco/LEVEL/logs``. Every session prints its checks, and the make
output gives the time of each.

How the change is routed
------------------------

``scripts/eco_wire.py`` first applies the drawn wiring of the edit file to
the released DEF and writes ``build/eco/LEVEL/start.def``, which equals the
released DEF where the file draws nothing, as in the slice. The routing
session (``flow/eco/route.tcl``) reads that DEF, applies the other edits and
checks that the cells are unchanged. It then turns the wiring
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
entries into the start DEF in place of the old ones. A net with drawn wiring
is held in the session like any net that no edit touched. A session reads that
DEF into ``route.odb``, and the level's own final stage runs on it
unchanged, with ``FLOW_BUILD=build/eco/LEVEL``. For the top,
``flow/eco/slice_views.tcl`` points the settings at the slice's views of the
change. The final stage writes ``final.odb``, ``final.def``, ``final.v``
without fillers and a SPEF of each corner, and checks placement, supplies,
wiring, the router's rules, antennas and timing. ``flow/eco/final.tcl`` then
fails the stage on any pin over a transition limit in the func or shift mode
at either corner, the constraints' 0.5 ns limit on clock paths included,
since the level's own final stage only lists such pins and sign-off's
electrical check holds every pin to the 1.2 ns data limit alone.

Checks
------

``scripts/eco_compare.py`` compares the final DEF of the change with the
released one. Every section but the nets must be identical, every net that no
edit touched must keep its pins and wiring exactly, and the changed nets'
wiring may differ only on the level's allowed layers (Metal1 to Metal3 and
Via1 and Via2 in the slice, up to Metal5 and Via4 at the top). Nets with drawn
wiring count as changed nets. It reports the figures in ``build/eco/LEVEL/reports/eco_compare.txt``.

Each level's change has its own sign-off configuration,
``signoff/va_slice_eco.toml`` and ``signoff/chipinge_va_eco.toml``, with the
locked limits of the level, the change's DEF, GDS and netlist, the patched
RTL's synthesized netlist, the slice's views of the change at the top, a
``[frozen]`` section against the released DEF and goals of zero cells added,
removed, moved and resized. The section keeps base layers, clock tree, pins,
pin order, outline and ports, and holds every layer that the level's change
does not touch. ``make eco-signoff-LEVEL`` runs the checks that the change
can move (frozen, routing, antenna, slack and electrical), and
``ECO_CHECKS`` can add ``lvs`` and ``drc``; ``make signoff`` runs them all.

Results
-------

Run metal-eco (``runs/metal-eco.rst``) gives the figures of release 1.3's
edits in the slice: no cell added, removed, moved or resized, no held net
changed, 860.1 um of wire added on Metal1 to Metal3, and the flow's final
slack of release 1.2. Run clock-slew (``runs/clock-slew.rst``) gives those of
the top with the drawn clock branch: no cell added, removed, moved or
resized, no held net changed, 1,348.9 um of wire added on Metal1 to Metal5,
and setup +0.029 ns and hold +0.105 ns in the flow's final stage. Each
level's change takes under a minute with eight threads, GDS and views
included.

Sign-off's frozen check passes at both levels with the layers that the change
does not touch held. Its cell counts read one cell added and one removed at
the top, where the version tie's spare gains its first connection and the
tie loses its only one; the cells and their places are identical, and
``signoff/pending`` lists both figures as a fault of the command, with this
comparison standing in.

The slice's change with no edits gives a final DEF identical to the
release. Its views then match the released ones except for pin order in the
abstract and last-digit differences in the timing tables (at most 0.6 ps),
which come from the database being read from DEF in another object order.

The trial edit (``make eco-trial``) moves the inputs of ``spare_20_inv`` and
``spare_20_nand2`` of the slice from their tie net onto ``_15628_`` and
``net7531``, outputs open. The second net is wired up to Metal5 and keeps
that wiring. The trial names nets of release 1.2's netlist, so it holds only
while the flow rebuilds that release.

Limits
------

* A changed net that loses a pin is routed anew on the low layers, so upper
  wiring that it had is taken off. The layers allowed to change are set for
  each level (``ECO_LAYERS_LEVEL`` in ``scripts/eco_layout.mk``), and the top's
  include Via3 and Metal4 for this reason (and Via4 and Metal5 for the drawn
  clock branch). Trimming only the branch to the lost pin would keep them.
* A pin that the release left open can lie under other nets' Metal1 and
  Metal2 wires. The session frees such neighbours when they are wired on
  Metal1 to Metal3 alone and are not clock nets, and routes them again with
  the changed nets. A pin covered by a net with upper wiring still has no
  access point (DRT-0073), and another spare must be chosen.
* The comparison counts a net as rerouted when any element of its wiring
  changed. A net that gained a branch is counted.
* The routing session reads no Liberty and routes without timing. The final
  stage times the result at every corner.
* Drawn wiring is checked only by the final stage (router rules, wiring,
  antennas) and by the comparison. The drawn clock branch keeps the kit's
  spacing but not the clock rule's double spacing beside
  ``clknet_1_1__f_clk`` for 104 um near the driver; the router check reports
  such places as warnings, not violations. The router's tracks do not bind
  drawn wiring: the branch's long run lies between two Metal5 tracks.
