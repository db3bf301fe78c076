Routed levels closed
====================

Both levels were taken from the floorplan to their final stage by
``make final-va_slice`` and then ``make final-chipinge_va`` with eight
threads, and to GDS, views and pictures by ``make gds views routed-images``,
with the scan stitching stage between placement and the clock tree. The
figures are those of the fourth pass (commit fd69b78); the sections below
tell how each pass came about. Slack is from the final stage, on extracted parasitics with the
capacitance scaled to 1.12 at the slow corner and 0.88 at the fast one, in the
func mode. Router violations are ``drt::check_drc`` markers after repair and
fill.

Results
-------

=================  ========  ======  ========  ========  ========  =========  ========  =======
Level              Setup     TNS     Hold      Setup     Overflow  Router     Wire      Run
                   slow      slow    fast      fast                markers    length    time
=================  ========  ======  ========  ========  ========  =========  ========  =======
``va_slice``       +0.091    0.00    +0.093    +0.969    0         0          2,045 mm  8 min
``chipinge_va``    +0.536    0.00    +0.104    +1.884    0         0          790 mm    1 min
=================  ========  ======  ========  ========  ========  =========  ========  =======

Run times are wall time from the floorplan to the final stage. Each level took
several runs of this kind to reach these figures, as the sections below tell. Both levels pass
every check of the final stage (constraints, placement, grid, unrouted nets,
router markers, antennas, unconstrained endpoints, slack), but for the top's
``s_axis_tlast``, which the block does not read and which is listed as pending.

Flat timing across the levels (``make check-flat-timing CHECK_STAGE=final``,
third pass) puts the registers of both levels within 0.473 ns of each other at
the slow corner and 0.181 ns at the fast one, against the limit of 0.8 ns. The
first pass gave 0.306 and 0.099 ns.

Slice
-----

The first global route of the slice overflowed on 41% of the die. Three
causes were found and mended in turn:

* Cells placed in the strips above and below the SRAM column drove flip-flops
  in the channels straight across an SRAM, where Metal2 to Metal4 are closed.
  The strips are now kept free of cells (a lane along the west edge for the
  chain pins' cells showed the same fault and was dropped), and the diodes of
  the west input pins stand east of the column.
* The fences were exclusive, so clock leaves, scan enable and reset buffers and
  the 516 tie cells of the SRAM pins stood outside the channels and each of
  their nets crossed a channel's mouth. Of 1,660 nets through the mouths,
  516 were ties, 245 scan hops, 175 resets, 149 clock leaves and 123 scan
  enables. The fences are now inclusive, tie cells are moved beside their SRAM
  pins after each repair, and buffers whose loads are all in one fence join
  it. That left 812 nets.
* The channels were 18 rows. At 34 rows, with the side pins at 0.42 um pitch so
  that they fit above the column, global route finished with no overflow.

The placer then drew some read-data capture flip-flops hundreds of um along
the channel towards their loads, behind chains of buffers, and the SRAM read
path missed by 1.29 ns. Each capture flip-flop is now moved beside its
``A_DOUT`` pin after global placement, the buffers between are removed, and the
flip-flop is fixed once legal.

The last misses were half-cycle paths from the BIST engine into the
falling-edge BIST data registers at the SRAM pins (-0.024 ns at the slow
corner). The flow extracts with the nominal rules, while sign-off reads the
slow corner with 12% more wire capacitance, and the repair on extracted wires
closed its own target (+0.17 ns) but not sign-off's. With late data derated to
1.08 during that repair, the final slack is +0.097 ns. A slew limit of 0.75 ns
on every net was tried first and made placement 0.76 ns worse.

Top
---

The top's first global route overflowed because the placer spread the top's
logic along the 25 um north band: the west region was sized so that the top's
cells and macros fill 60% of the die less the slices and channels, which
counts the band and the east margin as free area. The west region now holds
all of the top's cells and macros at 62% of its own area (447.84 um wide), and
soft blockages keep the placer out of the band and the margin. The strip is
5.12 : 1, and the top's figure over the die less the slices and channels is
47%, not the plan's 60%.

The reset recovery path (-0.069 ns at the clock tree) went through a chain of
40 buffers that served the west region's flip-flops on its way to the slices.
The slices' reset pins now get their own net from beside the synchronizer,
which repair buffers as a trunk. The worst recovery slack is +1.91 ns.

The first routed top had 718 Metal5 spacing markers in the north band, between
its 3 um supply straps and the rails' via stacks; the route stage had counted
none, because it read the router's report wrongly. With 1.8 um straps, as in the
rest of the grid, the grid is clean and the route stage counts markers by
their layer lines.

In flat timing the top's ``scan_en`` register reached ``u_slice3`` 6 ns after
its clock, because the slice views, written with ``scan_en`` held low, carry no
check on that pin. The flow now gives the slices' ``scan_en`` pins the slice's
budget of 4.8 ns as its own constraint, and they are reached by 4.1 ns.

Sign-off
--------

After the first pass, ``signoff run --only timing`` on the slice found 206
ports that met logic with no buffer, and 41 clock pins over 150 ps at the
typical corner: the clock leaves of the channels stood at the channel's mouth,
up to 650 um from their registers. The later passes mended both:

* Every port gets a buffer at placement, the inputs under case analysis by
  ``insert_buffer``, and after scan stitching the ports that the chains now
  reach directly get one too (68 in the slice, 19 at the top). Clock ports are
  left to their trees: in the third pass they took a buffer ahead of the tree.
* A clock leaf that joins a fence is moved among its registers before it is
  legalized. Moving data buffers there too undid the buffering of long wires
  into the channels and cost 0.5 ns, so only clock leaves move.
* The trees aim at 0.2 ns sink slew at the slow corner. As a slew limit on
  all clock pins it cost the routed repair its rounds on pins that it cannot
  change, so it is given to the tree builder alone.
* Shift-mode hold at the top's ``scan_en`` register (-0.18 ns) is mended by a
  delay cell ahead of it, fixed in place.

With the fourth pass, sign-off passes placement, macros, grid, routing,
antenna, parasitics, corners, slack, clocks, electrical, constrained,
exceptions and sdc on the slice (setup +0.154 ns, hold +0.100 ns), and all of
these but slack on the top. The top's slack misses are all in the shift and
capture modes, which the flow does not time:

=============================  ============  ===============================================
Item                           Worst (ns)    Path
=============================  ============  ===============================================
setup, shift, slow             -0.359        ``scan_in[10]`` to ``u_slice0/scan_in_o[10]``,
                                             6 endpoints
recovery, capture, slow        -0.605        ``rst_n`` through the reset bypass to
                                             ``u_output_merger``, 25 endpoints
output setup, capture, slow    -0.235        ``rst_n`` to ``s_axis_tready``
=============================  ============  ===============================================

Putting each ``scan_in`` pin level with its partner on ``u_slice0`` did not
shorten the shift path: the slice's pin carries 0.44 pF of its own wire. An
earlier view of the slice also set a minimum period of 8.038 ns on its clock
pin, the slice's own worst period plus the clock uncertainty again; with the
fourth pass's slice it is under 8 ns.

Open
----

* The top's slack misses in the shift and capture modes above. The flow
  repairs and checks the func mode only.
* Flat timing misses setup by 0.015 ns in the capture mode and 0.172 ns in
  the shift mode at the slow corner (third pass).
* The top's utilization figure is 47% against the plan's 60%.
