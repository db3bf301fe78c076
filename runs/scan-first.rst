First scan stitching
====================

The chains were stitched on copies of the placed databases of both levels
(``place.odb``) by the stitch stage in a build folder of its own, and checked
with the chain check and map export, all as of commit ab6e6f5. Every figure is a
placement estimate: wires are half-perimeter lengths between placed pins, and
slack is at the slow corner with ideal clocks and wires estimated from the
placement. The routed figures will replace them.

=============================================  ==================
Input                                          SHA-256 (first 16)
=============================================  ==================
``build/va_slice/place.def``                   d0aeec610fb1ac49
``build/chipinge_va/place.def``                ed4132a8b457e652
``build/va_slice/views/va_slice.lef``          e5e3a84e0a88a258
=============================================  ==================

Stitching
---------

=================  ========  ========  ========  =============  ===========  ===========
Level              Rising    Falling   Segments  Cells a        Lockup       Hop
                   flops     flops               segment        latches      buffers
=================  ========  ========  ========  =============  ===========  ===========
``va_slice``       3,226     612       32        119 to 120     32           76
``chipinge_va``    2,276     174       16        153 to 154     none         38
=================  ========  ========  ========  =============  ===========  ===========

In the slice the falling-edge flip-flops fill outbound segments o15 to o11
(119 each, ending on one rising-edge flip-flop) and 17 cells of o10. Spreading
them over all 16 outbound segments gave 114 mm of scan path per slice, filling
segments in turn gives 101 mm. At the top the falling-edge flip-flops fill t15
(152) and 22 cells of t14. The tails end on rising-edge flip-flops 76 to
112 um from their ``scan_out`` pins, the nearest that the placement offers.
Three tails (t12 to t14) collect the 399 flip-flops that the placement spread
along the north band, and take 33 of the top's 73 mm of scan path.

The ``scan_en`` trees left by placement (667 buffers and inverters in the
slice, 596 at the top) were replaced by trees of 584 buffers in three levels,
at most 8 loads each. In the slice the insertion delay to the farthest
``SCE`` pin fell from about 7 ns to 2.8 ns.

Chains
------

======================  ============  =========================================
Figure                  Value         Note
======================  ============  =========================================
cells a chain           1,118 to      0.27% apart, 8 lockup latches in each
                        1,121
shift cycles a chain    1,110 to      0.27% apart
                        1,113
scan flip-flops         17,802        4 x 3,838 + 2,450, every one on a chain
chain ends              16 rising     none on a synchronizer's first stage
======================  ============  =========================================

Chains 0 and 1 are 3 cells short, because 3,838 flip-flops leave two slice
segments one short and the top's two longer tails make up only one.

Scan wiring
-----------

=================  ============  ============  ============  ======
Level              All signal    Scan-only     Scan          Copies
                   wiring (mm)   nets (mm)     branches (mm)
=================  ============  ============  ============  ======
``va_slice``       2,018.6       45.3          62.7          4
``chipinge_va``    1,386.3       68.7          41.2          1
both levels        9,460.9       249.9         292.0
=================  ============  ============  ============  ======

Scan wiring is 541.9 mm, 5.73% of all signal wiring, so the check fails its
limit of 4%, as the design review feared. The scan-only nets alone are 2.64%.
The top's scan-only nets are mostly fixed by the pin placement: 14.1 mm from
the ``scan_in`` pins (west edge, mid-height) to ``u_slice0``'s outbound pins
(north-west), about 23 mm of loopback from ``u_slice3``'s outbound pins
(north-east) to its return pins (south-east), and 6.4 mm from ``u_slice0``'s
return pins to the tails. In the slice, every segment crosses the full width
(32 x 1.47 mm = 47 mm) and reaches its band from ports gathered at the north
and south corners, which adds roughly 19 mm of vertical travel.

Half-perimeter estimates understate the routed length of functional nets with
many pins more than that of two-pin scan hops, so the routed share should be
lower. It must be measured on the routed DEFs.

Timing
------

==================  ======================  ======================  ========================================
Level               Setup, func (ns)        Hold, func (ns)         Worst path after stitching
==================  ======================  ======================  ========================================
``va_slice``        +0.131 (place +0.190)   -0.328 (place -0.329)   func paths, as placed
``chipinge_va``     -0.227 (place +0.680)   -0.580 (place -0.587)   ``SCD`` of a north-band flip-flop from a
                                                                    falling-edge matcher register
==================  ======================  ======================  ========================================

The top's miss is a scan path: the func-mode constraints hold ``scan_en`` at
0, but the ``SCD`` setup check of the scan flip-flop stays timed, so a hop
from a falling-edge flip-flop to a rising-edge one is a 4 ns path there.

In the shift mode the only misses are ``scan_en`` into the falling-edge
flip-flops: -5.86 ns in the slice and -1.93 ns at the top. The constraints
give ``scan_en`` an input delay of 12 ns in the slice (8 ns at the top),
while a falling-edge flip-flop captures at 10 ns, so no tree can meet it.
