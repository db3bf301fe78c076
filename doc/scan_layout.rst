Scan chains in the layout
=========================

The scan chains are stitched in the layout, after placement and before the
clock tree, by ``flow/scan/stitch.tcl``. The same script serves both levels. The
floorplan stage has already swapped every flip-flop for a scan flip-flop with
``SCE`` on ``scan_en`` and ``SCD`` on its own ``Q``, and the RTL ties the scan
outputs low. The stitch stage removes those ties, connects ``SCD`` pins from cell to
cell in placement order, inserts the lockup latches and rebuilds the
``scan_en`` tree. It reads ``place.odb`` and writes ``scan.odb`` and
``scan.def``, which the clock tree stage reads.

Chain structure
---------------

Each of the 16 chains runs from ``scan_in[i]`` through segment ``i`` of every
slice and ends in tail segment ``i`` of the top:

#. The top's head register, the falling-edge flip-flop nearest ``scan_in[i]``
   (one of the matcher's SRAM input registers), from ``scan_in[i]`` to
   ``u_slice0``'s ``scan_in_o[i]``.
#. ``u_slice0`` to ``u_slice3`` outbound, from ``scan_in_o[i]`` to
   ``scan_out_o[i]``, west to east.
#. The loopback in the east margin, from ``u_slice3``'s ``scan_out_o[i]`` to
   its ``scan_in_r[i]``.
#. ``u_slice3`` to ``u_slice0`` return, from ``scan_in_r[i]`` to
   ``scan_out_r[i]``, east to west.
#. The top's tail, from ``u_slice0``'s ``scan_out_r[i]`` to ``scan_out[i]``.

=========================  ==========  ================================================
Segment                    Per level   Ends in
=========================  ==========  ================================================
slice outbound ``o0-o15``  16          ``sg13g2_dllrq_1`` latch beside ``scan_out_o``
slice return ``r0-r15``    16          ``sg13g2_dllrq_1`` latch beside ``scan_out_r``
top head ``h0-h15``        16          the head register itself (one flip-flop)
top tail ``t0-t15``        16          rising-edge flip-flop nearest ``scan_out``
=========================  ==========  ================================================

The lockup latches are transparent while ``clk`` is low, with ``RESET_B``
tied high. Segment lengths differ by one flip-flop at most, and the longer
segments are the first in the order o0 to o15, r15 to r0 and t0 to t15, so the
chains differ by a few cells.

Within a segment the falling-edge flip-flops come first, then the
rising-edge ones, and every segment ends on a rising-edge flip-flop. The
falling-edge flip-flops are the SRAM input registers, which stand along the
SRAM pin edges. They fill whole segments in turn (outbound segments in the
slice), so that only a few segments run along the SRAM channels and the rest
keep to their bands. This gave 101 mm of scan path per slice, against 114 mm
with the falling-edge flip-flops spread over all outbound segments.

Flip-flops are dealt to segments by location. In a slice, outbound segments
take the northern bands, next to their ports, and return segments the
southern bands. At the top, where the flip-flops in the north band run the
length of the strip, they are dealt from the farthest detour between the
tails' start and end inwards. Within a segment the order is a nearest-neighbour
path improved by 2-opt moves, with the falling-edge group kept ahead of the
rising-edge group.

A hop longer than 100 um is driven by a buffer beside the driving cell, so
that the long wire does not load the functional net. The ``scan_en`` tree is
rebuilt from the port by location, with at most 8 loads on a buffer, because
the tree that timing repair leaves in the functional mode, where ``scan_en``
is constant, runs through chains of weak buffers. The repair after stitching
touches only the scan-only nets and the ``scan_en`` tree, because a full
repair resizes the placement's timing buffers.

Flip-flops on another clock (the TAP's registers on ``tck``) stay off the
chains with ``SCE`` tied low. A synchronizer's first stage (``meta`` in
``va_sync`` and ``va_reset_sync``) never ends a chain or a segment.

Commands
--------

=================================  ====================================================
Command                            Does
=================================  ====================================================
``make scan-va_slice``             Stitches the slice into ``build/va_slice/scan.odb``
``make scan-chipinge_va``          Stitches the top into ``build/chipinge_va/scan.odb``
``make scan-map``                  Writes the scan-cell map of both levels
``make check-scan``                Writes the map and checks the chains
``make check-scan-selftest``       Runs the check on the cases in ``tests/cases/scan``
=================================  ====================================================

``SCAN_STAGE`` selects the stage whose DEFs the map and the check read
(``scan`` by default, ``route`` once the layout is routed). The stitch stage
writes one line per segment to ``reports/scan_segments.txt`` in the level's
build folder: name, cells, falling-edge cells, path length in um, first and
last cell.

Chain check
-----------

``scripts/check_chains.py`` traces every chain from ``scan_in[i]`` through
both levels, following nets through buffers and inverters and entering each
slice instance at its scan port. It fails on any rule below, and on a net
that reaches no scan input or more than one.

============  ================================================================
Rule          Passes when
============  ================================================================
trace         every chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``
coverage      every scan flip-flop on ``clk`` is on exactly one chain, and none
              on another clock
balance       cells and shift cycles of the longest chain are within 2% of the
              shortest
order         every flip-flop holds a bit of its own
ends          every chain ends on a rising-edge flip-flop that is not a
              synchronizer's first stage
map           the given scan-cell map agrees with the layout
wire          scan wiring is under 4% of all signal wiring
============  ================================================================

Shift cycles are counted from the clock phase at which each cell takes its
input. A cell that takes its bit within the same cycle as the cell before it
holds no bit of its own. That is expected of a lockup latch, and it is an
error for a flip-flop (a falling-edge flip-flop behind a rising-edge one).

Scan wiring is the wire that carries only scan data. A net whose loads are
all ``SCD`` pins, lockup latch inputs or scan ports counts whole. Where an
``SCD`` pin shares a net with functional loads, its branch is estimated as
the distance to the nearest other pin of that net. Slice wiring counts once
for each instance. On a routed DEF the totals are the sums of the wire
segments. On a placed DEF they are half-perimeter estimates, and the check
says so.

Scan-cell map
-------------

``scripts/scan_map.py`` writes the map as CSV, one row for each cell of every
chain, in chain order.

==============  ==================================================================
Column          Content
==============  ==================================================================
``chain``       0 to 15
``position``    shift position, 0 nearest ``scan_in``
``instance``    full name, ``u_sliceN/`` ahead of a slice's own cell name
``master``      cell master
``clock_edge``  ``rise`` or ``fall`` for a flip-flop, ``low`` for a latch that is
                transparent while ``clk`` is low
``x_um``        centre of the cell in the top's die coordinates
``y_um``
==============  ==================================================================

Slice cells are transformed by their instance's placement and orientation.
A lockup latch shares the position of the flip-flop before it, since it holds
no bit of its own. The bit in the cell at position ``p`` of a chain of ``L``
positions leaves ``scan_out`` after ``L - 1 - p`` shift cycles.

The map is the input of layout-aware volume diagnosis: failing scan cells
from the test logs of many dies are turned into locations, and defects that
cluster by layout feature or region stand out, as described in
"Physically-Aware Analysis of Systematic Defects in Integrated Circuits"
(W. C. Tam and R. D. Blanton, IEEE Design & Test). Write it from the final
databases of both levels, since every repair after stitching can move cells.
