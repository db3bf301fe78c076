Scan wiring cut
===============

Run closure-scan measured 408.2 mm of scan wiring in 8,870.3 mm of routed
signal wire, 4.60% against the specification's 4%. This run changes only the
scan plan and the stitch stage (``scripts/scan_plan.py``,
``flow/scan/stitch.tcl``) and reruns both levels from the scan stage to the
final stage with four threads. The placements are not rebuilt: the slice's
``place.odb`` is a copy of the main build's placement from the same day (eight
threads), which differs a little from run closure-scan's, and the top's is
that of run closure-scan. Rounds 1 to 3 ran ``make final-va_slice
views-va_slice`` and ``make final-chipinge_va`` with the placements kept, and
round 4 only the second, then each ran ``make SCAN_STAGE=final
check-scan-pending``.

Causes and fixes
----------------

Tour 0 of a slice holds the two SRAM channels. With every falling-edge
flip-flop first, it took the 612 falling-edge SRAM input registers in both
channels and then came back through both for the rising-edge ones, 17.5 mm of
its slice's 51.4 mm. A lockup latch ahead of each falling-edge run that
follows a rising-edge flip-flop lets the tour take both kinds where it
passes. The plan prices each latch as extra wire and keeps at most 24 in the
tour. It keeps 20, and tour 0 gives 8 flip-flops to the other tours so that
the chains through it stay balanced in both cells and shift cycles.

The first stitch with latches gained only 1 mm a slice by estimate, against
3.5 mm in the plan. The latches, placed beside fenced SRAM input registers,
were not members of the fence, and the legalizer moved them out of the
channel, up to 660 um away. The hop buffers beside fenced flip-flops had the
same fault. Both now join the fence of their flip-flop, and the slice's
scan-only wire fell from 9.9 to 4.6 mm by estimate.

The other tours were ordered from the nearest-neighbour order only. Starting
also from serpentines over lanes 45, 90 and 120 um wide, and keeping the
shortest improved order, cut tours 1 to 3 from 33.9 to 31.2 mm in the plan.
Tour 0 starts from lanes 45 um wide along the channels.

Results
-------

The estimate is the chain check on the ``scan.def`` of both levels
(half-perimeter wire), the routed figure the same check on ``final.def``.
Before is the main build: the estimate on its scan databases from the
placements above, the routed figures from run closure-scan.

==================================  =======  ========  =======  =========  ========  ========
Round                               Slice    Top       Hops     Scan       All       Share
                                    tours    tours     (mm)     (mm)       signal
                                    (mm)     (mm)                          (mm)
==================================  =======  ========  =======  =========  ========  ========
before, estimate                    229.3    51.7      113.6    394.6      7,596.5   5.19%
before, routed (closure-scan)       234.0    56.2      118.0    408.2      8,870.3   4.60%
1: 16 latches, fences, estimate     192.8    51.7      113.6    358.1      7,560.4   4.74%
1: routed                           197.0    56.7      117.4    371.2      8,774.3   4.23%
2: and lane starts, estimate        181.8    49.8      113.7    345.2      7,544.9   4.58%
2: routed                           188.8    54.9      117.9    361.6      8,794.9   4.11%
3: 24 latches, estimate             176.8    50.8      113.5    341.2      7,538.0   4.53%
3: routed                           179.7    56.0      118.2    353.9      8,728.5   4.05%
4: equal top bands, estimate        176.8    49.7      113.6    340.2      7,537.2   4.51%
4: routed                           179.7    54.1      117.2    351.0      8,727.1   4.02%
==================================  =======  ========  =======  =========  ========  ========

Round 3 also gave the chains through tour 0 the smaller shares of the top's
flip-flops. That cost about 1 mm at the top, and round 4, which reran only the
top with equal bands again, is the committed plan. The routed total also fell,
from 8,870.3 to 8,727.1 mm, so the share falls less than the scan wire. The
routed scan wire stays 1.02 to 1.04 times the estimate in the slices and the
hops, and 1.09 to 1.10 times at the top. The estimate's share is not
comparable with the limit, because the placed total is 14% below the routed
one. The limit at this total is 349.1 mm, 1.9 mm below the result.

.. code-block:: text

   balance: PASS, cells 1085 to 1096 (1.01%), shift cycles 1072 to 1086
   (1.31%), 2 to 22 lockup latches, limit 2%
   wire parts: slice tours 179.7 mm (2.06%), top tours 54.1 mm (0.62%),
   hops 117.2 mm (1.34%)
   wire: FAIL, scan 351.0 mm of 8727.1 mm, 4.02%, limit 4%

Every other rule of the chain check passes in every round, and ``make
sim-scan-netlist`` shifted every chain's pattern intact on the final
netlists of rounds 1, 3 and 4. ``make check-scan-selftest`` passes. The
shift testbench of commit ``7447be4``, which probes every mapped cell at every
shift, passed on the final netlists of round 4 with 17,417 probed cells and
no cell error, so each falling-edge run behind a latch holds the bits that the
map gives it. Its self-test (``make sim-scan-selftest``) also passed on those
netlists, the swapped pair in the slice's first tour included.

=====================  ==========================  ================  ================  ================
Level                  Closure-scan                Round 2           Round 3           Round 4
=====================  ==========================  ================  ================  ================
``va_slice`` final     +0.108 setup, +0.027 hold   +0.212, +0.084    +0.138, +0.049    as round 3
``chipinge_va`` final  +0.254 setup, +0.085 hold   +0.048, +0.101    +0.221, +0.083    +0.431, +0.092
=====================  ==========================  ================  ================  ================

Slack is in ns, setup at the slow corner and hold at the fast one. The top's
worst setup path in round 2 is the hop into ``u_slice3/scan_in[1]``, a band
hop that this run does not change, and it varies between the rounds with the
route.

What the plan does not reach
----------------------------

The hops are about 101 mm between the band entry and the slices' ports
whatever the order, and every chain crosses the west region twice, at least
33 mm. Moving the top's scan pins to the north end of the west edge, as the
plan had proposed, prices the heads and tails at 73.4 mm against 66.0 mm.

Moving tour 0's port pair from x 803 um to the slice's west end would
shorten its in and out hops by about 1.6 mm for each chain and leave the
tour's own length about the same, since the tour enters the channels at
either end of them. That is about 6 mm for the four slices, enough for the
limit. It needs a place for the port buffer within 50 um of the port, where
the placement blockage over the SRAM column now stands, and a route from the
north edge over ``u_window.g_memory[3]`` to the channel. It was not tried.

The slice's scan stage now takes about 3 minutes at four threads, against
about 30 s, nearly all of it in ``scan_plan.py``, which improves five starting
orders for tour 0 and seven for each other tour.

Not run
-------

Equivalence, the flat timing, the IR analysis, a sign-off run and a GDS of
either level. The placements were kept, so the slack changes mix the new
chains with the thread count and the route.
