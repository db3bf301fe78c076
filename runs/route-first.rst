First routed slice and the top's first global route
===================================================

Both levels were built from a clean clone of commit ``7198229`` by
``make final-va_slice`` and ``make final-chipinge_va`` with six threads, as CI
runs them, after the grid fix of ``04a2ff5`` for the top.

Slice
-----

The slice went from synthesis to its final stage in about 15 minutes. Global
route finished without overflow, detailed route left no violation, and the
final checks (constraints, unrouted nets, router DRC, antennas,
unconstrained endpoints, grid) passed.

==============================  ===================
Figure                          Value
==============================  ===================
Die                             1421.76 x 1194.48 um
Utilization after routing       66%
Signal wire length              2,091 mm
Router violations               0
Setup, slow corner, func        -0.024 ns, TNS -0.05 ns
Hold, fast corner, func         +0.116 ns
Setup, fast corner              +0.958 ns
Hold, slow corner               +0.351 ns
==============================  ===================

The two failing endpoints are the falling-edge BIST data registers at the pin
edge of the SRAMs (``u_window.g_memory[0].u_sram.pin_bist_din[34]`` and the
same bit of memory 2). Their data come from the BIST engine in the logic
column across the channel mouth in half a cycle. The miss is listed in
``signoff/pending``. Moving the BIST data pattern into the wrapper, so that one
bit crosses the mouth in place of 64, would remove these paths and a third of
the nets through the channel mouths.

Top
---

The top's grid stage first stopped with PDN-0185: with the smaller slice of
the two-lane netlist the north band's straps, started one row above the
slices, ran past the core. Starting them in the first row above the slices
mended it. Floorplan to clock tree then passed (setup -0.448 ns at the clock
stage), but global route ended in congestion (GRT-0116):

.. code-block:: text

   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill,
   up to 304% near (6062.4, 1137.6) um.
   [WARNING GRT-1285] 320 nets must cross the edge of the area from (331.2, 0.0)
   to (5025.6, 1219.5) um, but at these settings the router counts 92 tracks across it

Of the placed top's nets, 42 span more than 1.5 mm of the strip, and most are
repair buffers and matcher registers (the matcher's gated clock net spans
4.4 mm). The placer spreads the top's logic along the 25 um north band and
into the east margin, because the west region is 324 um wide and 76% full of
cells and SRAMs. The top's 60% utilization counts the band and margin as free
area, although only repeaters belong there. The next floorplan must keep the
top's logic in the west region (a wider west region, with the band and margin
blocked for all but repeaters), which lowers the top's figure below 60%.
CI stops the top after its clock tree until this is mended.

==================  =================  =======  ======  ======  ========  =====
Level               Stage              WNS      TNS     Hold    Overflow  DRC
==================  =================  =======  ======  ======  ========  =====
``va_slice``        final              -0.024   -0.05   +0.116  0         0
``chipinge_va``     global route       --       --      --      78,317    --
==================  =================  =======  ======  ======  ========  =====
