First placement
===============

Both levels were placed from the netlists of the first synthesis runs after
the slice RTL was complete (3,838 flip-flops in the slice, 2,543 at the top),
by ``make place-va_slice views-va_slice place-chipinge_va``. Clocks are ideal,
wires are estimated from the placement, and slack is at the slow corner in the
func mode with 5% OCV and 240 ps of setup uncertainty. The top is timed
against the slice's placement views, so its figures cover the top's own paths.

Floorplans
----------

=================  ======================  =============  =======================================
Level              Die (um)                Utilization    Contents
=================  ======================  =============  =======================================
``va_slice``       1471.68 x 1236.06       62.0% (64%)    SRAM column on the west edge, two
                                                          68 um channels, logic to the east
``chipinge_va``    6303.36 x 1261.06       60.0% (62.9%)  west region 306.64 um, four slices
                                                          30 um apart, 25 um band, 20 um margin
=================  ======================  =============  =======================================

Utilization is given as floorplanned from the scan netlist, with the placed
value after repair in brackets. The top's figure is over the die less the
slices and channels.

Decisions
---------

* The slice height follows from the top. With the slice at 62% and the top's
  free area at 60%, a 5:1 strip fixes the slice at 1236.06 um. The first slice
  used the plan's top area (0.92 mm2), which made the strip 4.8:1. The measured
  top (561,048 um2 of free area) gave 5.00:1.
* The measured top is smaller than planned, so the west region is 306.64 um
  wide, not about 650. The matcher SRAMs (416.64 um wide) are turned to R270 to
  fit, pins facing west into the matcher logic. The west region holds
  311,639 um2 of cells and SRAMs, 80.6% of its area, because the band and the
  east margin count as free area but hold few cells. Routing must show whether
  that is too dense.
* The Metal5 straps run parallel to the Metal1 rails, which join none of them.
  In the rail grid the channel repair failed (PDN-0179), so the straps are a
  grid of their own, each centred in a row clear of the rails' via stacks.
* The SRAM interface flops (217 for each window SRAM) are fenced into the half
  channel at the SRAM's pin edge. The read-data capture then keeps 0.64 ns.

Results
-------

=================  ======  =====  ======  ===================================================
Level              WNS     TNS    Hold    Worst paths
=================  ======  =====  ======  ===================================================
``va_slice``       +0.190  0.00   -0.329  Setup: SRAM BIST data into the falling-edge pin
                                          registers. Hold: chain outputs against their
                                          -0.5 ns minimum output delay, left to the tree
``chipinge_va``    +0.999  0.00   +0.069  Top paths only
=================  ======  =====  ======  ===================================================

Hold is at the worst corner with ideal clocks, before any hold repair.
