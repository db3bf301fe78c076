Outline at the targets
======================

Both levels were laid out at the outline of Chipinge-VA design plan, Outline
at the targets, with the power feed of its Power section: ``make synth``, then
``make final-va_slice``, ``make views-va_slice`` and ``make final-chipinge_va``
with four threads (``PNR_THREADS=4``), then ``make check-floorplan``,
``make top-tracks``, ``make CHECK_STAGE=final check-ir check-ir-selftest``,
``make check-floorplan-selftest check-flow-selftest``, and
``signoff run --only ir`` of each level.

The scan stage was left out. Its stitching is being rewritten for chains by
slice and stopped on the new RTL's four scan ports a slice, so each level's
placed database was copied in as its scan database by hand. The layouts
therefore have no scan chains and no scan wiring, and every figure below is
of such a layout. The slice's netlist is that of the RTL after the freeze
that gives each slice four scan inputs and outputs.

Outline
-------

================================  ====================  ====================
Figure                            Before                After
================================  ====================  ====================
Slice die (um)                    1421.76 x 1194.48     1399.68 x 1213.38
Slice area (um2), goal 1,703,000  1,698,264             1,698,344
Top die (um)                      6279.44 x 1219.48     6128.60 x 1225.38
Top area (um2), goal 7,530,000    7,657,652             7,509,864
Aspect, target 5:1 within 1%      5.15:1                5.001:1
Slice utilization, floorplan      62%                   62%
Top utilization, floorplan        48.1%                 60.0%
West region                       482.40 um at 62%      434.88 um at 68.3%
North band                        25 um                 12 um
East margin                       20 um                 5 um
================================  ====================  ====================

Before is run signoff-first. After placement the floorplan check gave 64.0%
in the slice and 61.9% at the top (70.3% in the west region), and passed
every rule, the new ones included (5:1 within 1%, channels of at most 30 um,
each die within its goal). Its self-test fails on a bad slice and on a bad top
with 32 um channels, a 5.14:1 die and 7,715,393 um2, as expected.

The slice came out of the derivation at once: 317 core rows and 2,896 sites,
from 431,998 um2 of cells and 600,410 um2 of SRAMs. The top needed these
runs before its global route was clean:

* With the band at two rows the row cutting removed every row over the
  slices, so the reset trunk to ``u_slice3`` could not be buffered along the
  band (-0.78 ns at placement) and global route overflowed by 5,800 tracks.
  The band is now three rows, and rows run right up to the slices' north
  edge.
* With three rows, global route overflowed by 1,900 tracks in the band over
  ``u_slice0``, and still 46 gcell edges there had more wires than tracks
  with a band of four rows. The legalizer had moved 60 cells of the
  distributor's credit counters from the crowded north of the west region
  into the band, with their nets. Hard blockages over the band and the east
  margin now stand until the logic is legalized, and no logic cell stands in
  the band. Global route then cuts Metal3 and Metal5 by 10% and 5% in the
  band and about 50% and 15% in the west region.
* The first band row's lower rail lay on the slices' edge, where the grid has
  none, so its cells were cut off from VSS. Over the slices that row is
  removed, and cells stand in the band's two upper rows.
* Rows right up to the slices' west and east edges gave 103 router markers
  (Metal1 spacing and shorts to ``u_slice0``'s edge). The rows again stop
  4 um short of the slices' sides.

North-south tracks past the matcher SRAMs
-----------------------------------------

``make top-tracks`` counts the global route guides that cross each gcell line
in the height of the matcher SRAMs, west of them (the column) and over them,
against the tracks left there for signals. It was run on the last global
route with the 25 um band before the outline was set, and on this run.

=====================  ==================  ==================
Tightest line          Before (482.40 um)  After (434.88 um)
=====================  ==================  ==================
Column width           357 um              309 um
Metal2                 129 of 201          115 of 164
Metal4                 287 of 477          295 of 511
TopMetal1              8 of 47             0 of 27
All                    424 of 725 (58%)    410 of 702 (58%)
Over the SRAMs         11 of 16            at most 7 of 18
=====================  ==================  ==================

Scaled by width, the column of the new outline would have kept about 628
tracks, 68% used. Its rails' via stacks in the west region are four cuts
wide, and that left 702. With the stacks as wide as the 4 um stripes at the
new pitch, the tightest line had 392 of 488 tracks used (80%). The global
route of this run left no gcell edge short of tracks: 366 edges were over
the adjusted capacity, all with free tracks, and the tightest area was
(1094.4, 1195.2) to (1123.2, 1225.4) um in the band over ``u_slice0``, at
110% of what detailed routing can fill. Up to 28 nets cross the band there.
In the slice 2 edges were over the adjusted capacity, all with free tracks,
and the tightest area was 119% beside the lower SRAM channel.

Timing
------

===============  ==============  ======  ======  ======
Level            Stage           WNS     TNS     Hold
===============  ==============  ======  ======  ======
``va_slice``     placement       +0.538  0.00    -0.257
``va_slice``     global route    +0.378  0.00    +0.132
``va_slice``     final, slow     +0.147  0.00    +0.381
``va_slice``     final, fast     +0.999  0.00    +0.124
``chipinge_va``  placement       +0.825  0.00    +0.017
``chipinge_va``  global route    -0.595  -0.72   +0.101
``chipinge_va``  final, slow     +0.134  0.00    +0.330
``chipinge_va``  final, fast     +1.948  0.00    +0.110
===============  ==============  ======  ======  ======

Slack is in ns, in the func mode. Placement and global route are at the slow
corner with estimated wires, hold at placement with the clock still ideal.
The top's global route misses on ``rst_n`` to ``s_axis_tready`` through the
scan-mode reset mux (-0.595 ns, 1 ns between the port budgets), which the
route stage's repair closed (+1.140 ns after detailed route). Both levels
routed with no router marker after repair and fill, and passed every check of
the final stage. Before, at the final stage of run signoff-first, the slice
had +0.089 and +0.102 ns and the top +0.264 and +0.096 ns.

The slice's first global route on the new grid ended at -0.756 ns. Its rails'
via stacks were as wide as the 9 um stripes, closed 36% of the Metal2 and
Metal4 tracks, and the SRAM interface nets went round them. At nine cuts the
same stage gave +0.378 ns.

IR drop
-------

The IR script (``scripts/ir_load.tcl``) feeds each grid only at the new taps:
four a supply over the slice, and at the top four over the west region and
the four tapped stripes of each slice where they enter the band. Drops are
at 1.25 times the load, in percent of 1.2 V, at the final stage.

===============  ======  ==========  =====  =====  =====
Level            Load    Power (mW)  VDD    VSS    Limit
===============  ======  ==========  =====  =====  =====
``va_slice``     func    30.89       0.765  0.521  1.5
``va_slice``     shift   72.40       1.144  1.131  1.5
``chipinge_va``  func    13.09       0.323  0.176  0.5
``chipinge_va``  shift   21.95       0.256  0.208  0.5
===============  ======  ==========  =====  =====  =====

Before, with two central taps a supply, run signoff-first gave 2.43% and
5.57% in the slice and 0.47% and 0.95% at the top. The worst point in the
slice is now in the lanes at (1016.6, 502.3) um in scan shift, and at the top
beside the search SRAM's pins at (308.3, 763.7) um in the workload.

The SRAMs draw 14.3 mW (19.8%) of the slice's shift power. With their
enables held off in shift the drop would fall by at most that share, to about
0.92%, so no further cut of shift power is needed. This is an estimate from
the power report. The IR script cannot show it on this netlist: with the
enable pins' activity set to zero the SRAMs still drew 14.3 mW, as their
Liberty power follows the clock alone.

The tap orders were chosen by the IR script in scan shift at global route,
all 24 of each:

===========  =========================  =================  ===========
Region       Order (eighths, W to E)    Worst drop         Rank
===========  =========================  =================  ===========
slice        1, 7, 3, 5                 1.142%             1
slice        7, 1, 3, 5                 1.144%             2
slice        3, 7, 1, 5 (sheet model)   1.206%             4
slice        3, 5, 7, 1                 1.524%             24
west region  5, 1, 3, 7                 0.226%             1
west region  5, 3, 1, 7                 0.227%             2
west region  3, 7, 1, 5                 0.259%             5
west region  1, 3, 5, 7                 0.334%             24
===========  =========================  =================  ===========

At the top the first runs dropped 20 mV on VSS in scan shift at the cells
along the west region's west edge, some 70 um from the nearest VSS stripe,
and
44 mV on VDD in the workload at a tree buffer in the band's top row, whose
rail the slices' stripe extensions did not reach. The west region's stripes
now start at its west edge and end 4 um short of ``u_slice0`` at half the
slice's pitch, and the extensions run to the die's north edge.

Sign-off's own IR
-----------------

``signoff run signoff/va_slice.toml --only ir --out build/signoff-ir-slice``
and then the same for ``chipinge_va`` (after ``make build/va_slice/final.gds``,
which the top's run needs) fed each grid only at its new ``[power]
sources``, eight points in the slice and 40 at the top:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 377 s
            drop/VDD: 0.16192 % (at most 1.2), 1.94 mV at u_output.skid[0][1]$_DFFE_PN0P_ (1269.65, 78.888)
            drop/VSS: 0.22875 % (at most 1.2), 2.75 mV at _28751_ (1294.42, 60.246)
    SIGNOFF PARTIAL va_slice (not signed off): 1 passed; not run: ...

    PASS  ir           2 of 2 items passed, 209 s
            drop/VDD: 0.13625 % (at most 0.4), 1.64 mV at _15283_ (207.73, 1187.25)
            drop/VSS: 0.13133 % (at most 0.4), 1.58 mV at _11793_ (237.623, 911.31)
    SIGNOFF PARTIAL chipinge_va (not signed off): 1 passed; not run: ...

Run signoff-first gave 0.797% in the slice and 0.209% at the top. The top's
run takes the slice's power from its own views, and the layouts have no
scan chains.

Checks and what was not run
---------------------------

Run and passed: the flow's checks of both final stages, ``make check-floorplan``
and its self-test, ``make check-ir`` at the final stage and its self-test
(the slice without its west quarter's stripes stops with ``taps: no VDD
stripe under the rail at 1/8 in quarter 1``), and the IR group of sign-off at
both levels.

Not run: the scan stage and everything after it that needs chains (scan
wiring, the scan-cell map, the scan netlist simulation), flat timing across
the levels, the other netlist simulations, equivalence, DRC and LVS of the
new outline, a check of the grid's current density (straps, stripes and
vias against the kit's limits), and a whole sign-off of either level. The held SRAM enables in
shift are estimated, not laid out. The chip's TopMetal2 rails and TopVia2
arrays are not drawn, and their width and cut count are requirements in the
plan's Power section.
