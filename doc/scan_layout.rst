Scan chains in the layout
=========================

The scan chains are stitched in the layout, after placement and before the
clock tree, by ``flow/scan/stitch.tcl``. The same script serves both levels.
The floorplan stage has already swapped every flip-flop for a scan flip-flop
with ``SCE`` on ``scan_en`` and ``SCD`` on its own ``Q``, and the RTL ties the
scan outputs low. The stitch stage writes every scan flip-flop with its pins to
a request file, and ``scripts/scan_plan.py`` deals the flip-flops to the paths
and orders each path. The stage then removes the ties, connects the ``SCD``
pins in the planned order, inserts the lockup latches and port buffers, and
rebuilds the ``scan_en`` tree. It reads ``place.odb`` and writes ``scan.odb``
and ``scan.def``, which the clock tree stage reads.

Chain structure
---------------

There are 16 chains. Chains 4k to 4k+3 hold the flip-flops of ``u_slice<k>``,
and each chain also holds one sixteenth of the top's scan flip-flops, so the
chains match by construction. Chain ``i`` runs through four parts:

#. The head, at the top, from ``scan_in[i]`` through a buffer at the pin to
   the head register and on through the head's flip-flops towards the band
   entry, over the north-west corner of ``u_slice0``.
#. The hop from the head's last flip-flop along the north band to a lockup
   latch in the band beside ``scan_in[j]`` of ``u_slice<k>``, where
   ``k = i / 4`` and ``j = i % 4``, and from the latch into the slice.
#. Tour ``j`` of the slice, from a buffer at ``scan_in[j]`` through a quarter
   of the slice's flip-flops to a lockup latch beside ``scan_out[j]``.
#. The hop back along the band, and the tail through the rest of the chain's
   top flip-flops, whose last rising-edge flip-flop drives ``scan_out[i]``.

================  =========  ==================  ==================================================
Path              Per chain  Starts on           Ends in
================  =========  ==================  ==================================================
head ``h0-h15``   1          head register       ``sg13g2_dllrq_1`` latch in the band beside the
                                                 slice's ``scan_in[j]``
tour ``s0-s3``    1          any flip-flop       ``sg13g2_dllrq_1`` latch beside ``scan_out[j]``
tail ``t0-t15``   1          falling-edge flops  rising-edge flip-flop driving ``scan_out[i]``
                             where it has any
================  =========  ==================  ==================================================

A slice has four chain inputs and four chain outputs and no feedthroughs.
Every slice input drives one buffer beside its port, so the top's hop sees one
pin instead of the slice's own wire. The stitch holds these buffers against
timing repair, and the fences leave them by their ports. The lockup latches are transparent while
``clk`` is low, with ``RESET_B`` tied high, and each one holds the last bit of
a path through the high phase, so that the other level, whose clock may arrive
later, still sees it at its edge. A latch launches on the falling edge, so the
wire after it has half a cycle. The head's latch therefore stands at the
slice's end of its hop: the long wire from the head's last flip-flop to the
latch has a whole cycle, and the latch reaches the slice's first flip-flop in
a few micrometres. With the latch at the band entry, as before commit
``6196e1f``, sign-off timed the longest hops at half of the 8 ns clock in
func, capture and mbist, through the slices' views, and one missed by
0.071 ns. The 16 hops into the slices and the 16 hops
back run in the north band only as far as their slice: 24 nets over
``u_slice0``, 16 over ``u_slice1`` and 8 over ``u_slice2``. Repair buffers
them where slew and capacitance need it.

The head register is the free falling-edge flip-flop nearest the chain's
``scan_in`` pin, one of the matcher's SRAM input registers, 333 to 368 um from
the pin in run scan-tours. Its input path has half a shift cycle less the
insertion delay, which it met with 0.957 ns to spare at the slow corner in
that run, and it passes each bit on with a full period to the rest of the
head.

In the heads and tails the falling-edge flip-flops come first, right after
the port, buffer or latch that starts the path, and every flip-flop then
takes one position per shift cycle. A falling-edge flip-flop behind a
rising-edge one would pass its bit on within the same cycle. In the slice all
612 falling-edge flip-flops fall in tour 0, which takes them where it passes
the SRAM channels. Every falling-edge run there that follows a rising-edge
flip-flop starts behind a lockup latch of its own (``scan_lockup_N``), clocked
from the rising-edge flip-flop before it. The latch is closed while ``clk`` is
high, so the run takes the previous bit at the falling edge and each of its
flip-flops still holds a bit of its own. A tour has at most 24 such latches,
and it still ends on a rising-edge flip-flop, so that its closing latch is
not reached through a latch in the same phase. No chain ends on a synchronizer's first stage
(``meta`` in ``va_sync`` and ``va_reset_sync``), and flip-flops on another
clock (the TAP's registers on ``tck``) stay off the chains with ``SCE`` tied
low.

Head and tail split
~~~~~~~~~~~~~~~~~~~

Both the head and the tail of a chain cross the west region between their
scan pin on the west edge and the band entry at its north-east corner, so
every chain crosses it twice whatever the split. The top's
flip-flops left after the head registers are cut into 32 bands of equal size,
north to south, and chain ``i`` takes bands ``2i`` (head) and ``2i + 1``
(tail). Each crossing therefore carries about half of the chain's sixteenth,
and neither runs as a bare wire. A chain's head and tail lie side by side,
which keeps its top cells together. On the top placement of run scan-tours,
``scan_plan.py`` prices this split at 70.9 mm, against 71.8 mm with the heads
in the northern half and the tails in the southern one, and 71.1 mm with
every falling-edge flip-flop in the heads. In that floorplan the crossings alone
take at least 32 x 1.07 mm = 34 mm.

Each scan pin stands on the west edge at the height of its path's band:
``scan_in[i]`` at band ``2i`` and ``scan_out[i]`` at band ``2i + 1``, from
``scan_in[0]`` at y 1209.60 um down to ``scan_out[15]`` at y 18.90 um, about
38.4 um apart. The floorplan takes the bands as equal in height, since the
flip-flops are not placed yet. A head then runs from its pin straight into its
band and out to the band entry, and a tail comes back from the band entry
through its band to its pin. With the pins at the middle of the edge, every
path had crossed between the middle and its band as well, and the last tail
flip-flops of the southern chains stood up to 624 um from their pins. On the
top placement of run metal-base ``scan_plan.py`` priced the heads and tails
at 64.3 mm with the pins at the middle and at 56.9 mm with them at their bands
(run scan-pins). Pins at the north end of the edge price worse than at the
middle (73.4 against 66.0 mm in run scan-wiring), because every path then
climbs twice.

A hop's north-south leg at the top runs 4 um west of any matcher SRAM that it
would cross, with the SRAM's halo. The SRAMs close Metal1 to Metal4, and a hop
drawn across one was routed round it, up to 496 um longer.

Slice tours
~~~~~~~~~~~

The slice's flip-flops are dealt to the four tours in strips, west to east
by location, and tour ``j`` takes strip ``j``. Strip 0 holds the two SRAM
channels with their 868 interface registers and 8 flip-flops fewer than the
others, which make up for its latches (see Order). The other three strips
cut the logic column in equal counts. The floorplan places each tour's ports on the
north edge over its strip:

======  ==================  =========================================================
Tour    Ports               Position on the north edge
======  ==================  =========================================================
0       ``scan_in[0]``,     2 and 3 pin pitches east of the SRAM column's halo, where
        ``scan_out[0]``     the tour leaves for the channels and returns
1       ``scan_in[1]``,     4 and 5 pin pitches east of the SRAM column's halo, at the
        ``scan_out[1]``     west end of the logic column's first third
2, 3    ``scan_in[j]``,     at the west end of the logic column's second and third
        ``scan_out[j]``     thirds, one pin pitch apart
======  ==================  =========================================================

A tour through a strip full of flip-flops is about as long whatever points it
starts and ends at, while every micrometre that a pair stands east lengthens
its chain's hop in the band twice. On the slice placement of run metal-base
the plan priced the four tours at 40.7 mm with the pairs at the west ends of
the thirds, against 41.0 mm with them at a quarter and three quarters of each
third, and the band's hops are about 0.55 mm a slice shorter (run scan-pins).
Moving a pair out of its strip, towards the slice's west end, lengthens the
tour by about what it saves in the band, so the pairs stay over their strips.

Order
~~~~~

Each path is ordered from several starting orders, and the shortest one is
kept. The starts are the nearest-neighbour order and serpentines over lanes
45, 90 and 120 um wide, both across and along the strip. Each start is
improved by 2-opt moves and by moves of runs of one to three flip-flops,
inside the falling-edge and rising-edge groups. A tour with falling-edge
flip-flops and rising-edge ones, which is tour 0, is also ordered in one
group from the nearest-neighbour order and from lanes 45 um wide along the
SRAM channels, with each latch priced as 80 or 200 um of wire. The shortest
of these orders with at most 24 latches is kept, or the grouped order where
it is shorter. A hop is priced from the scan input to the nearest pin of
the driving net, its output or any of its loads, because the router joins the
scan input to the net's tree where it passes closest. This is also how the
chain check estimates the branch of a shared net. The costs are therefore not
symmetric, and a reversed stretch is priced from its own hops.

The order was measured on the slice placement of the previous pass (run
signoff-first, ``place.def`` SHA-256 ``4f53cde4972d5073``) with the four
strips above:

==========================================  ==============  ===============
Order                                       Cell centres    Nearest pin
                                            (mm)            (mm)
==========================================  ==============  ===============
nearest neighbour and 2-opt on centres      54.0            60.0
the same with moves of one to three flops   52.5            58.2
``scan_plan.py`` on nearest pins            (not priced)    51.2
==========================================  ==============  ===============

Pin to pin, from each ``Q`` to the next ``SCD``, the first order measures
79.2 mm, because the two pins stand at opposite ends of the scan flip-flop.
Iterated restarts of the last order on one tour gained a further 1.4% in
20 minutes, and were not used. The local search below replaced them.

On the slice placement of run scan-wiring the plan prices the tours as
below, in mm.

=============================================  ======  =============  ======
Order                                          Tour 0  Tours 1 to 3   Slice
=============================================  ======  =============  ======
falling-edge flip-flops first (before)         17.5    33.9           51.4
up to 16 latches ahead of falling-edge runs    14.0    33.9           47.9
the same and the serpentine starts             14.0    31.2           45.2
up to 24 latches, lanes along the channels     12.6    31.3           43.9
=============================================  ======  =============  ======

That order took 20 latches in tour 0, which holds 907 flip-flops.
Without a limit on their number, tour 0 measures 12.3 mm with 67 latches
(nearest-neighbour start), more than the chains' balance allows. Each latch is
a cell without a shift cycle, so tour 0 gives 8 flip-flops, a third of its
limit, to the other tours.

The shortest order of each path then goes through an iterated local search.
A kick swaps two neighbouring stretches of the order within 40 positions (a
double bridge, which keeps the direction of every hop, so the asymmetric costs
stay exact), the 2-opt and run moves above are tried from the positions
around the kick, and the result is kept if the whole path is shorter. Each
path gets two kicks a flip-flop from a fixed seed, and the paths are ordered
in parallel processes, one a path, so the plan is the same for any number of
processes. Tour 0 is searched with the latch price of the order that won,
and the result is kept only within its latch limit. On the slice placement
of run scan-search:

=============================================  ======  =============  ======
Order                                          Tour 0  Tours 1 to 3   Slice
=============================================  ======  =============  ======
up to 24 latches, lanes along the channels     12.6    31.3           43.9
the same and the local search                  11.7    28.9           40.6
=============================================  ======  =============  ======

The search cut the top's 32 paths from 64.2 to 63.5 mm, heads' first hops
included. Tour 0 now holds 7 latches. Routed, the scan wiring fell from
349.9 mm (4.02%) to 337.3 mm (3.87%) of signal wiring (run scan-search).
Release 1.2's layouts read 4.06% (run metal-base), and with the pins and
port pairs of Head and tail split and Slice tours 331.1 of 8,461.1 mm, 3.91%
(run scan-pins). The slice's stitch stage takes about 4 minutes with eight
processes.
``tests/scan_plan`` holds the plan's unit tests (``make check-scan-plan``).

A hop whose nearest pin is more than 100 um away is driven by a new buffer
beside that pin, so that the long wire does not load the functional net. The
buffer is held through every later repair: setup repair had once taken a
head's hop buffer off the functional net of the head's last flip-flop and
rebuffered the whole net, which left 3.4 mm of band wire on one inverter
(4.26 ns of slew at the latch in sign-off, run scan-search).
Where that pin is on a fenced SRAM interface flip-flop, the buffer joins the
flip-flop's fence, and so does a latch ahead of a falling-edge run with its
tie cell. The legalizer moves a cell that is not in the fence out of it,
which had put these cells up to 660 um from their flip-flops. The
``scan_en`` tree is rebuilt from the top's scan enable register or the slice's
port by location, with at most 8 loads on a buffer, because the tree that
timing repair leaves in the functional mode, where ``scan_en`` is constant,
runs through chains of weak buffers. The repair after stitching touches only
the scan-only nets and the ``scan_en`` tree, because a full repair resizes the
placement's timing buffers.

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
``make sim-scan-netlist``          Shifts through every chain and probes every cell
``make sim-scan-selftest``         Runs the good final netlists, then the bad cases
=================================  ====================================================

``SCAN_STAGE`` selects the stage whose DEFs the map and the check read
(``final`` once the top has a final DEF, ``scan`` before). The stitch stage
writes ``scan_request.txt``, ``scan_plan.txt`` and ``scan_segments.txt`` to
``reports`` in the level's build folder. The last has one line per path: name,
cells, falling-edge cells, path length in um as ``scan_plan.py`` prices it,
latches inside the path, first and last cell.

Chain check
-----------

``scripts/check_chains.py`` traces every chain from ``scan_in[i]`` through
both levels, following nets through buffers and inverters and entering each
slice instance at its scan port. It fails on any rule below, on a net that
reaches no scan input or more than one, and on a missing input file.

============  ================================================================
Rule          Passes when
============  ================================================================
trace         every chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``
structure     chain ``i`` starts on a falling-edge head register at the top,
              crosses only ``u_slice<i/4>``, in at ``scan_in[i%4]`` and out at
              ``scan_out[i%4]`` with a flip-flop between, has a lockup latch
              at the end of its head and of its tour, and every slice scan
              input drives one buffer within 50 um of its port
coverage      every scan flip-flop on ``clk`` is on exactly one chain, and none
              on another clock
balance       cells and shift cycles of the longest chain are within 2% of the
              shortest
order         every flip-flop holds a bit of its own
ends          every chain ends on a rising-edge flip-flop that is not a
              synchronizer's first stage
map           the scan-cell map lists every chain cell once, at its chain,
              position, cell type, clock edge, location and orientation
wire          scan wiring is under 4% of all signal wiring
============  ================================================================

Shift cycles are counted from the clock phase at which each cell takes its
input. A cell that takes its bit within the same cycle as the cell before it
holds no bit of its own. That is expected of a lockup latch, and it is an
error for a flip-flop.

Scan wiring is the wire that carries only scan data. A net whose loads are
all ``SCD`` pins, lockup latch inputs or scan ports counts whole, and the check
reports those that reach a slice's scan pin as hops. Where an ``SCD`` pin
shares a net with functional loads, its branch is estimated as the distance to
the nearest other pin of that net. Antenna diodes count neither as loads nor
as pins. Slice wiring counts once for each instance. On a routed DEF the whole
nets are the sums of their wire segments, and on a placed DEF they are
half-perimeter estimates, which the check says. The check prints the scan
wiring in three parts: slice tours, top tours (heads and tails) and hops.

The self-test cases are written by ``tests/cases/scan/make_cases.py``: a good
case of two small slices with two tours each, and bad cases that must fail the
rules in their ``.expect`` files.

==========  ==============  ======================================================
Case        Fails           Fault
==========  ==============  ======================================================
bad         seven rules     a rising head register, a slice input without its
                            buffer, a flip-flop off the chains, an unbalanced
                            chain, a falling-edge flop behind a rising one, a
                            chain ending on a synchronizer, little other wiring
broken      trace           a tail cut open
swapped     trace           two cells fed from one net, so the chain repeats one
                            and skips the other
crossed     structure       two heads hopped to the other slice's port
badmap      map             a map with a cell missing, one listed twice and one
                            moved by 5 um
==========  ==============  ======================================================

Scan-cell map
-------------

``scripts/scan_map.py`` writes the map from the DEFs that the final stage
writes from its databases, one row for each cell of every chain, in chain
order. The file begins with a comment line (``#``) naming the design and the
DEFs it was read from, then a CSV header.

==============  ==================================================================
Column          Content
==============  ==================================================================
``chain``       0 to 15
``position``    shift position, 0 at the head register, nearest ``scan_in``
``instance``    full name: ``u_sliceN/`` and the slice's own cell name for a slice
                cell, the top's cell name otherwise
``master``      cell type
``clock_edge``  ``rise`` or ``fall`` for a flip-flop, ``low`` for a latch that is
                transparent while ``clk`` is low
``x_um``        centre of the cell in the top's die coordinates, in um
``y_um``
``orient``      placed orientation in the top's die coordinates (``N``, ``S``,
                ``FN``, ``FS`` and so on)
==============  ==================================================================

Slice cells are transformed by their instance's placement and orientation,
both location and orientation. A lockup latch shares the position of the
flip-flop before it, since it holds no bit of its own. The bit in the cell at
position ``p`` of a chain of ``L`` positions leaves ``scan_out`` after
``L - 1 - p`` shift cycles, so a failing bit of an unload maps to one cell.

The map is the input of layout-aware volume diagnosis. Diagnosis of many
failing dies names suspect cells and nets, and the layout around each suspect
is then cut out and compared across dies, so that features which fail
repeatedly stand out as systematic defects. This is the flow that
"Physically-Aware Analysis of Systematic Defects in Integrated Circuits"
(W. C. Tam and R. D. Blanton, IEEE Design & Test, 2012) describes in its
section Systematic defect identification, under Approach and uniqueness. A
failing scan cell enters that flow through its chain and position, and the
map turns it into a cell, a location and an orientation on the die. Write the
map from the final databases of both levels, since every repair after
stitching can move cells, and check it with ``make check-scan``.

Shift simulation
----------------

``tests/netlist/scan_shift_tb.sv`` shifts through all 16 chains of the final
netlists at 50 MHz with ``scan_mode`` and ``scan_en`` high. It flushes every
chain with zeros, then shifts in a one followed by a pseudo-random tail,
different on each chain, and zeros behind it. Bit ``k`` is driven a quarter
period after a rising edge and every cell is sampled a quarter period after
the falling edge, when the cell at position ``p`` holds bit ``k - p``.

``make sim-scan-netlist`` first writes ``build/sim/scan_probes.sv`` from the
scan-cell map with ``scripts/scan_probes.py``. It holds one probe on the ``Q``
of every mapped cell, named through the slice instances where the cell is in a
slice. At every sample the testbench compares each probe with the bit its
position must hold, and it checks that ``scan_out`` follows ``scan_in`` by the
map's positions less one and carries the whole pattern. A run fails on any
cell error, and its log then lists every chain with cell errors and its first
eight failing positions. The run also fails unless its log names every row of
the map as a probed cell.

The leading one tells every pair of positions apart. At the sample when it
reaches position ``p``, that cell holds the only one on its chain, and every
position after it still holds a zero from the flush. A pair of cells in the
wrong order therefore fails even though the chain still shifts its pattern
intact from ``scan_in`` to ``scan_out``. Because the probes compare the netlist
with the map, the check also fails when the map was written from a database
whose chain order differs from the netlist's. Note that the map has no polarity
column, so a chain stitched through a single inverter between two cells fails
as cell errors.

``make sim-scan-selftest`` runs the good final netlists first, then the cases
below. The bad netlists are written by ``scripts/scan_fault.py``, which also
writes the log lines that each run must hold, and the run must report cell
errors on exactly the chains those lines name. The probe count rule is run on
the stand-in's log too, which names no probed cell, and must fail there.

====================  ==========================================  ====================================
Case                  Fault                                       Result
====================  ==========================================  ====================================
``scan-standin``      none, on a stand-in whose chain ``c`` has   passes, each chain at ``64 + 9c``
                      ``64 + 9c`` flip-flops                      shifts
``scan-selftest``     a bit of chain 5 inverted in the stand-in   fails, bits wrong at chain 5's
                                                                  ``scan_out``
``scan-swap-top``     two neighbouring top flip-flops of chain 0  fails, cell errors at those two
                      stitched in the other order                 positions only
``scan-swap-slice``   two neighbouring flip-flops of the slice's  fails, cell errors at those two
                      first tour stitched in the other order      positions of chains 0, 4, 8 and 12
``scan-short-top``    the second of two neighbouring top          fails, cell errors from the second
                      flip-flops of chain 0 fed from the first    on, and chain 0 one shift shorter
                      one's scan input                            than the map
====================  ==========================================  ====================================

On the final netlists of run closure-scan, the good run passed with 17,337
probed cells and no cell error. The swapped top pair (chain 0 positions 1 and
2) failed with 248 cell errors, the swapped slice pair with errors at
positions 84 and 85 of chains 0 and 4 and 83 and 84 of chains 8 and 12, and the
short with errors from position 2 on. Every ``scan_out`` still carried its
pattern in both swaps. The whole self-test took 32 to 47 s at ``SIM_THREADS=4`` in three runs, and a
run with ``SIM_SEED=2`` gave other error counts at the same positions.
