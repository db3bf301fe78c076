North band of four and five rows
================================

The top was laid out again from commit ``300f1bd`` with the north band at
three, four, five and six rows. The slice (its views and final layout) and
the top's synthesized netlist are those of run closure-scan, and only the
top's stages ran, floorplan to global route for every trial and on to the
final stage at four and five rows, each stage's script as its Makefile rule
runs it, with four threads. On the four-row and five-row layouts
``scripts/check_floorplan.py`` read the placed and final DEF, and ``make
top-tracks``, ``make SCAN_STAGE=final check-scan-pending`` and ``make
check-floorplan-selftest`` ran. The layout is now that of four rows (commit
``d879cbe``), and the five-row one stands one commit earlier.

What the band carries
---------------------

Every net whose east-west route guides run in the band across a line over
the west end of ``u_slice0`` was traced through its buffers and inverters to
its driver and loads. At four, five and six rows the line is crossed by 41 to
43 nets:

==========================================  ===========  ===========  ===========
Signal                                      Six rows     Five rows    Four rows
==========================================  ===========  ===========  ===========
Scan hops, 4 out and 4 back per slice       32           32           32
Credits                                     4            4            4
Clock trunk                                 1            1            1
Scan enable                                 2            2            2
Reset, ``scan_mode``                        2            2            2
West region nets detoured over the slice    2            0            0
All                                         43           41           41
==========================================  ===========  ===========  ===========

The line is at x = 450 um, 14 to 35 um into ``u_slice0``. Repeaters don't add
to this count, because a buffered net crosses any line once. Power straps and
capacity cuts take tracks but add no nets.

The 78 nets of the three-row failure are not one cross-section. Run again,
the three-row band stopped exactly as in run closure-scan:

.. code-block:: text

   [WARNING GRT-1285] 78 nets must cross the edge of the area from (439.2, 0.0)
   to (2203.2, 1225.4) um, but at these settings the router counts 32 tracks
   across it, so the route can't finish. Macros there: u_slice0, u_slice1.

On its placement 80 nets have pins on both sides of that area's edge. Of
these, 48 come in at its west edge from the west region (37 hop segments,
and the credits, clock, reset, scan enable and ``scan_mode``), and 31 leave
at its east edge, inside ``u_slice1``, towards the slices further east (24 of
them hop segments), because their repeaters stand inside the area. The hops are
therefore counted at both ends. The 32 tracks are the band's Metal3 and Metal5
tracks at the area's west edge, in the gcell column where the west region's
further cuts (45% on Metal3, 10% on Metal5) still apply, because the region of
those cuts reaches up through the band. With that region ended at the slices'
edge the router counted 45 tracks, and three rows still overflowed, at 224%
in the north-east corner of the west region, where every net to the band
turns east. That change to the global route script was not kept.

Capacity in the band
--------------------

The router's capacity and use, in tracks, of the gcell rows above the slices'
edge at x = 1080 um (x = 1000 um at six rows). The first gcell row also
covers the top 3.78 um of the slice.

=========  ==================  ==================  ==================
Layer      Six rows            Five rows           Four rows
=========  ==================  ==================  ==================
Metal3     65, 44 used         56, 44 used         47, 47 used
Metal5     65, 60 used         56, 48 used         47, 44 used
=========  ==================  ==================  ==================

At four rows the band is full beside ``u_slice0``'s clock, reset, scan enable,
``scan_mode`` and credit pins, which lie together 680 to 714 um from its west
edge. Taking the 10% and 5% Metal3 and Metal5 cuts off the band, by moving
them into the west region's cuts, changed nothing there (119% against 117%)
and was not kept. The band's straps were left as they are, because they feed
the slices' north edge and the band's cells, and the IR check did not run.

Outline
-------

==============================  ======================  ======================  ======================
Figure                          Six rows (before)       Five rows               Four rows (kept)
==============================  ======================  ======================  ======================
North band                      23.34 um                19.56 um                15.78 um
West region                     435.84 um               415.20 um               416.64 um
Die                             6125.72 x 1236.72 um    6105.08 x 1232.94 um    6106.52 x 1229.16 um
Area, goal 7,530,000 um2        7,575,800 um2           7,527,197 um2           7,505,890 um2
Aspect, 5:1 within 1%           4.953:1                 4.952:1                 4.968:1
Utilization, floorplan          53.8%                   58.0%                   60.0%
Utilization, placed             55.6%                   59.8%                   61.9%
Utilization, final              --                      63.6%                   65.5%
==============================  ======================  ======================  ======================

Six rows is run closure-scan, whose global route this run repeated with the
same figures. Five rows can't reach 60% at the floorplan, because a west
region at 60% leaves the strip at 4.94:1. Its 58% leaves 2,803 um2 to the
area goal and 0.03% to the aspect's tolerance, so about 0.4% more or less
cell area at the top would take it out of one or the other. Four rows leave
24,110 um2 and 0.36%, about 4% of the top's cell area either way. The
floorplan check passes every rule on the placed and final layouts of both,
and its self-test passes. ``signoff run signoff/chipinge_va.toml --only
placement,goals`` on the four-row final layout passed placement and the die
area goal:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 5 s
   die_area_um2: pass, 7.5059e+06 (at most 7.53e+06)

The run's other goal, ``bench_step_cycles``, needs the bench, which that run
left out, so it reported no figure for it.

Results
-------

===========================================  ================  ================  ================
Figure                                       Six rows          Five rows         Four rows
===========================================  ================  ================  ================
Global route                                 no overflow       no overflow       no overflow
Edges over the cut capacity (free tracks)    185, 405 tracks   347, 402 tracks   323, 418 tracks
Tightest area                                89%, east margin  100%, west        117%, band
Global route setup, hold (ns)                +0.394, +0.100    +0.351, +0.101    +0.038, +0.099
Router markers                               0                 0                 0
Final setup slow, hold fast (ns)             +0.254, +0.085    +0.500, +0.104    +0.226, +0.100
Tracks past the SRAMs, tightest line         --                410 of 594        433 of 655
Scan wiring                                  4.60%             4.58%             4.60%
Standard-cell area after global route (um2)  297,331           301,499           298,628
===========================================  ================  ================  ================

The final figures of six rows are those of run closure-scan. Three rows
stopped at global route, and nine rows was not run again.

Not run
-------

The slice was not laid out again. Flat timing in every mode, the IR check,
hold-buffer area, equivalence, the netlist simulations, the GDS merge and
sign-off's other checks did not run on the new layouts, and the shift-mode
miss stands as in run closure-scan. The power grid check passes, but, as in
run closure-scan, the
grid reports unconnected Metal1 rails in one of the empty slice channels (806
shapes of VSS in the channel east of ``u_slice1`` at four rows, 1,001 in two
channels at six rows, none at five rows). The channels hold no cells, and
whether sign-off's DRC and LVS accept these rails was not checked.
