Chipinge-VA design plan
=======================

Chipinge-VA is laid out as a long east-west strip. Its west region holds all
the top-level logic of ``chipinge_va``, and four identical hardened partitions
(``va_slice``, instances ``u_slice0`` to ``u_slice3`` from west to east) each
compute one quarter of the depth of every output step. Input beats enter at
the north edge of the west region and travel east from partition to partition,
and the voxels travel back west to the output pins on the south edge of the
west region. No top-level bus runs along the strip.

The ports, the voxel arithmetic, the registers and the partition chains are
defined in Chipinge-VA interface, which this page does not repeat.

Units
-----

=====  =======================  ================================================
Level  Unit                     Function
=====  =======================  ================================================
top    stream distributor       Registers ``s_axis_*``, separates configuration
                                beats from line beats, checks ``tlast`` against
                                the beat count, copies the registration band
                                into the patch memories, counts window credits
                                and drives ``s_axis_tready``
top    block matcher            Keeps the frame A patch (reference) and the
                                frame B patch (search) in two 256x32 SRAMs,
                                finds the best lateral shift of each depth
                                block and fits drift and tilt with fixed weights
top    configuration decoder    Executes commands, holds every register, sends
                                writes and corrections down the configuration
                                chain and queues replies
top    output merger            Takes the return chain from ``u_slice0``,
                                inserts replies at step boundaries and
                                registers ``m_axis_*``
top    TAP and BIST controller  TAP on ``tck``, BIST sequencer on ``clk`` and
                                the BIST engine of the two matcher SRAMs
slice  input stage              Entry register of the forward chain, keeps the
                                words of its own depth quarter and writes them
                                into the window
slice  window                   Four 512x64 SRAMs holding 30 lines of each frame
slice  tap stage                Reads the line pairs and depth words that the
                                lanes need, ahead of use
slice  lanes                    ``LANES`` copies of the interpolation and
                                compounding datapath
slice  output stage             Voxel FIFO and return-chain multiplexer
slice  BIST engine              March engine on the BIST ports of the four
                                window SRAMs
=====  =======================  ================================================

Every SRAM, clock gate, synchronizer and lockup latch is instantiated through
a wrapper module of its own.

Slice pipeline
--------------

Input stage
~~~~~~~~~~~

The forward chain is registered once where it enters the slice, and that
register drives ``fwd_out_*`` on the east edge. From the same register the
input stage picks the 33 words that belong to its depth quarter, which are its
own 32 words and the first word of the quarter to the east. The overlap word
lets the lanes interpolate between the last sample of the quarter and the next
one without asking a neighbour. ``u_slice3`` has no east neighbour and keeps
32 words.

Window
~~~~~~

The window has one SRAM for each frame and line parity. Each SRAM is divided
into 15 slots of 33 words (495 of its 512 words), so each frame has 30 line
slots. Line ``n`` always lands in slot ``(n div 2) mod 15`` of the SRAM of its
parity, and the exact address is given in Chipinge-VA interface, Partition
chains. Because the two lines that one interpolation needs (``l`` and
``l + 1``) always have different parity, one read from each SRAM of a frame
delivers both.

While step ``c`` is computed the lanes use lines ``c - 14`` to ``c + 14`` of
both frames, which is 29 lines. The thirtieth slot receives the next line, so
the input can keep arriving while a step is computed. The credit rule that
protects the slots is in Chipinge-VA interface, Window credits.

Tap stage
~~~~~~~~~

A depth group of eight samples uses one lateral offset per frame, so the tap
stage reads one word from each of the four SRAMs per depth group. It keeps the
current and the next word of every SRAM, so that the axial neighbour
``z + 1`` across a word boundary needs no second read.

Lanes
~~~~~

There are ``LANES`` lanes (set in the package, 2 since first synthesis, range 1
to 3, never overridden at an instance). A lane accepts one depth position per
cycle. It derives the line and fraction of both frames from the corrections in
use, interpolates each frame and compounds the two with the four planes'
weights, so one position gives one voxel of each plane. Eight positions
therefore fill four output beats. The lanes are pipelined so that every stage
holds at most one 8x8 multiply and add.

Output stage
~~~~~~~~~~~~

Voxel beats wait in a small FIFO. The return-chain multiplexer sends the
slice's own 128 beats of a step and then forwards the east neighbour's beats
from the skid buffer at the east edge. Slices therefore drain in depth order,
``u_slice0`` first.

BIST engine
~~~~~~~~~~~

Each slice has its own March engine on the BIST ports of its four SRAMs, and
the top has one for the two matcher SRAMs. An engine records the first failing
read and reports it back on the return chain. The algorithm and the rule for
the first failure are in Chipinge-VA interface, Memory BIST.

Memories
--------

=====  ==========================================  ===============  ==============================
Level  Macros                                      Size (um)        Use
=====  ==========================================  ===============  ==============================
slice  4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``     784.48 x 191.34  Window, one macro per frame
                                                                    and line parity
top    2 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``     416.64 x 118.78  Matcher reference (frame A)
                                                                    and search (frame B) patches
=====  ==========================================  ===============  ==============================

A patch is at most 8 lines of 16 beats, and every beat is written as two
32-bit halves, so each 256-word matcher SRAM is exactly full. The SRAM takes
one half per cycle, which is why the distributor accepts at most one beat every
second cycle inside the patch band.

The same rules apply at the pins of all 18 macros:

* Address, enables, write data, bit mask and the BIST inputs are driven by
  negative-edge registers placed at the pin edge. The macro's input hold time
  is long (see Budgets), and launching half a cycle early meets it without
  delay cells.
* Read data goes straight into a rising-edge flip-flop placed along the pin
  edge, with no logic in between, because the read path leaves only about
  0.64 ns for wire and local skew.
* The memory, write and read enables of both ports (``A_MEN``, ``A_WEN``,
  ``A_REN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``) pass through an
  AND gate with the inverted scan enable after their registers, so no access
  starts while the registered ``scan_en`` is high. In shift the pin registers
  carry random scan data, and without the gate every macro would be read and
  written at random on each shift cycle. The gate is the only logic between
  a pin register and its pin, and the other pins keep the plain falling-edge
  launch. ``scan_en`` is low in func, capture and mbist, so function is
  unchanged. In the macro's model a low ``A_MEN``, or low ``A_WEN`` and
  ``A_REN``, already blocks an access, so one missing gate changes no output.
  An assertion in each wrapper therefore checks the six pins themselves at
  every rising edge while ``scan_en`` is high.
* ``A_DLY`` is tied high, the setting that the macro's datasheet recommends.
* Each macro's clock pin is on the same leaf branch as its capture flip-flops.

Streams
-------

A lateral step brings 256 input beats (one line of each frame) and produces
512 voxel beats. The voxel beats are ordered by depth group and then by plane,
which matches the order in which the slices drain. Replies are inserted only
between steps. The exact formats are in Chipinge-VA interface, Input stream
and Output stream.

Registration
------------

The block matcher sends each pass's frame B correction down the configuration
chain. A slice starts the steps of a pass only when it holds the corrections
tagged with that pass, so the order is an interlock and the loop's latency
affects throughput only.

Loop budget
~~~~~~~~~~~

The loop runs from the cycle in which the last best shift is decided to the
cycle in which the new correction is in use in all four slices.

================================================  ======
Stage                                             Cycles
================================================  ======
Line fit and sum with frame A's correction        4
Configuration decoder output register             1
Configuration chain, one register in each slice   4
Correction register in the slice                  1
Margin                                            2
Total budget                                      12
================================================  ======

The design takes 10 cycles. The decoder sends a correction ahead of any
configuration write that waits for the chain, and a write already in the
chain moves on without stalling the correction behind it, so a configuration
packet in flight does not lengthen the loop.

Each slice pulses its ``correction_loaded`` output on the north edge for one
cycle when a pass's frame B correction is in use. The top leaves the four
ports unconnected, and its registration-loop assertion watches them, so the
loop is measured in every simulation of the top.

Each chain is registered exactly once per slice, at its entry edge, and that
register drives the far-edge port across about 1.3 mm of buffered wire, timed
as a port budget. A second register at the exit edge would put seven chain
registers in the loop (two in each of the first three slices and one in
``u_slice3``), and the loop would take 4 + 1 + 7 + 1 = 13 cycles.

Matcher deadline
~~~~~~~~~~~~~~~~

Step 0 of a pass can start once line 14 of frame B has arrived. With ``P`` = 8
the last patch line is line 7, and lines 8 to 14 of both frames follow it. On
the first pass after reset the input is not held back by the output, so a
line pair takes about 256 cycles and the seven pairs take about 1,792 cycles.
The matcher must therefore finish within 1,700 cycles of the last patch line,
which leaves room for the loop and for the start of step 0.

Once the output sets the pace, a step takes about 512 cycles and the lanes run
about L = 15 steps behind the input, so the matcher has
(L - P) x 512 = 7 x 512 = 3,584 cycles. Note that a pass drains before the
next one starts (Chipinge-VA interface, Pass boundary), so every pass starts
with an empty window, and the 1,700-cycle figure is the one that governs.

Throughput
----------

The output link carries one beat per cycle, and a step has 512 voxel beats,
so a step cannot take fewer than 512 cycles. The target of 600 cycles per
step leaves 88 cycles for turnaround, replies and SRAM write bursts.

The link takes the slices one after another in depth order and the output
FIFO is small, so each slice must keep up with the link by itself. A lane
fills four beats every eight cycles, so:

* with 3 lanes a slice produces 1.5 beats per cycle,
* with 2 lanes it produces 1 beat per cycle,
* with 1 lane it produces 0.5 beats per cycle, and a step takes about 1,024
  cycles.

Each window SRAM is single-port. It serves one read per depth group (33 per
step) and, every second step, one line write. A line is written as a burst of
33 words on consecutive cycles, during which that SRAM cannot be read. With 3
lanes a slice covers its 256 depth positions in about 86 cycles, so even then
the reads fill under 40% of each SRAM's cycles.

The tap stage's prefetch and the output FIFO do not hide the write bursts
completely. In run step-timing, at the full input rate and with
``m_axis_tready`` high, the output idles 55 cycles inside every step that
still writes lines (53 with 3 lanes), before beats 20, 120 and 148, and such a
step takes 567 cycles (565). The last 15 steps of a pass write no lines and
take 512. Over a pass of 128 steps a step takes 560.5 cycles on average from
step 2 on (558.7 with 3 lanes).

Every pass waits until the previous one has drained (Chipinge-VA interface,
Pass boundary). In the same run 4,123 cycles pass from the last beat of a
pass to beat 0 of the next, about 4,100 cycles on top of the pass's own
steps. A pass of 128 steps then takes 592.6 cycles a step on average
with the boundary before it (590.8 with 3 lanes), and a pass of 16 steps
771.6. Passes of 104 steps or more (99 with 3 lanes) average 600 cycles a step
or less.

``LANES`` is set at first synthesis. Among the values that meet 600 cycles per
step (2 and 3), the one whose slice cell count comes nearest 24,000 is chosen,
and a tie keeps 3. First synthesis counted 31,219 cells in the slice at 3 lanes
and 24,468 at 2, so ``LANES`` is 2. The workload run of the top-level
testbench prints ``FIGURE step_cycles N``, the mean cycles per step over at
least 16 steps after the pipeline has filled, and the goal is at most 600. At 2
lanes it prints 549. Its one pass has 48 steps, 15 of which write no lines,
so the figure lies below that of a long pass.

Clocks
------

=========  ==================================  ======  =====================
Clock      Source                              Period  Modes
=========  ==================================  ======  =====================
``clk``    North edge, centre of the strip     8 ns    func, capture, mbist
``clk``    Same port and tree                  20 ns   shift
``tck``    West edge, asynchronous to ``clk``  50 ns   all
=========  ==================================  ======  =====================

Timing uses an uncertainty of 240 ps for setup and 50 ps for hold, with 5% OCV.
Skew within ``clk``, across both levels, must stay within 0.8 ns. The ``clk``
trunk runs in the north band and drops into each slice's clock pin and into
the west region. No useful skew is planned.

The only crossings are between ``tck`` and ``clk``. The BIST start level and
the BIST done level each cross through a two-stage synchronizer, and the
results are held stable while done is high, so they are sampled without a
synchronizer.

Resets
------

``rst_n`` and ``tap_trst_n`` are described in Chipinge-VA interface, Resets.
Each has one synchronizer, at the top. The synchronized core reset reaches
every slice through the north band as a timed net, so all slices leave reset
in the same cycle.

A core reset alone clears the whole ``clk`` domain and leaves the TAP and the
last BIST result readable. A TAP reset alone returns the TAP to
Test-Logic-Reset and leaves the ``clk`` domain running, including a BIST run.

The minimum lengths follow from the synchronizers. ``rst_n`` needs 4 cycles of
``clk``, two for the synchronizer stages and the rest as margin.
``tap_trst_n`` clears the TAP asynchronously, so one cycle of ``tck`` is
enough while ``tck`` runs, and any length will do while it is stopped.

Modes
-----

=======  ===========  =============  =====================  ======================================
Mode     ``clk``      ``scan_mode``  ``scan_en``            Use
=======  ===========  =============  =====================  ======================================
func     8 ns         0              0                      Normal operation
shift    20 ns        1              timed as a live input  Every chain shifts
capture  8 ns         1              0                      At-speed capture
mbist    8 ns         0              0                      BIST engines drive the SRAM BIST ports
=======  ===========  =============  =====================  ======================================

Test
----

Scan chains
~~~~~~~~~~~

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west
edge, all clocked by ``clk``. Chains 4k to 4k+3 hold the flip-flops of
``u_slice<k>``, a quarter each, and every chain also holds one sixteenth of
the top's scan flip-flops, so the chains match in length by construction. A
slice has four chain inputs and four chain outputs on its north edge and no
feedthroughs.

A chain starts at the top on its head register, the falling-edge SRAM input
register of the matcher nearest its ``scan_in`` pin, and runs through its
head, half of its share of the top's flip-flops, to the band entry. It
crosses the north band to a lockup latch in the band beside its slice's
``scan_in[j]``, so that the long hop has a whole cycle and only the step from
the latch into the slice has half of one. It runs one tour of the slice from
``scan_in[j]`` to ``scan_out[j]``, which ends in a lockup latch beside the
port, crosses back, and ends in its tail, the other half, whose
last rising-edge flip-flop drives ``scan_out``. A lockup latch there would
launch at the falling edge, 10 ns into the 20 ns shift cycle, and with
insertion delay it would miss the 11.76 ns (20 - 8.0 - 0.24) that the output
budget allows. The hops between the west region and the slices run in the
north band only as far as their slice, so 24 cross ``u_slice0``, 16
``u_slice1`` and 8 ``u_slice2``. Every slice input drives one buffer at the
port.

The head register has a full period to the rest of the chain. Straight from
the pin, the 8 ns input budget left a falling-edge first stage only half of
the shift cycle less the clock insertion delay, which missed by 0.36 ns at
the slow corner (run route-closed).

``scan_en`` is registered once at the top (``va_scan_enable``), and that
register drives the scan enable pin of every scan flip-flop and clock gate at
both levels, so the chains shift from the cycle after ``scan_en`` rises.
Straight from the pin, the 8 ns input budget left the falling-edge flip-flops
only 2 ns of the 20 ns shift cycle to receive the enable across the strip,
which no tree can meet. From the register, the enable reaches each slice's
``scan_en`` pin within a quarter of the shift period (5 ns), which leaves the
slice 5 ns until the falling edge.

The flow times the functional constraints, in which ``scan_en`` is constant,
so it also repairs setup in the shift constraints after the clock tree, on
global routes and on the routed design, and the final stage fails on shift
slack. Without that pass the enable trees were left to repairs that could
not see them, and shift setup missed by 6.2 ns flat (run closure-scan).

The same registered enable holds the enables of all 18 SRAMs low, as
Memories describes, so no SRAM is accessed during shift. The slice takes it
at its ``scan_en`` pin, and the top's matcher SRAMs take it straight from the
register.

Within every head, tour and tail the negative-edge flip-flops (the SRAM input
registers) come first, right after the port, buffer or latch that starts it.
Every cell then takes one position per shift cycle, whereas a negative-edge
flip-flop between rising-edge ones would pass its bit on within the same
cycle. The paths are stitched in placement order after global placement.

The TAP controller and its registers on ``tck`` stay off the chains, so the
TAP works in every mode. No chain ends on the first stage of a synchronizer.

Targets for the chains:

* Chain lengths within 2% of each other.
* Scan wiring under 4% of the total signal wirelength.
* A scan-cell map exported from the final databases of both levels.

The scan wiring was estimated from the rule that a nearest-neighbour order
improved by 2-opt measures about 1.0 x sqrt(N A) in Manhattan length. The
four tours of a slice (about 3,900 flip-flops in about 0.76 mm2) come to about
54 mm, 215 mm for four slices, the top's heads and tails add about 28 mm and
the hops about 100 mm, about 343 mm or 3.9% in all. The estimate leaves out
that every chain crosses the west region twice, between its pins at the
middle of the west edge and the band at the north-east corner, which takes at
least 34 mm for the 32 crossings. The routed chains measure 403.7 mm, 4.61%
(run scan-tours), and the target is open.

The map gives, for every scan cell, its chain, its position in the chain, its
instance name, cell type, clock edge, and its placed location and orientation
in die coordinates. With it you can turn failing scan cells from many dies
into locations on the die and find defects that cluster by layout (volume
diagnosis). The chain structure, the map's format and the checks are in
Scan chains in the layout.

Memory BIST
~~~~~~~~~~~

BIST runs on all 18 SRAMs at once at 125 MHz. The TAP starts a run, and the
start travels down the configuration chain. Slice results come back on the
return chain. Macro numbers, TAP instructions and result fields are in
Chipinge-VA interface, Memory BIST.

Floorplan
---------

The block is a 5:1 strip, its long side running east to west, between the
frame-store DMA on the north and the volume writer on the south.

First sizes
~~~~~~~~~~~

The first floorplan assumes about 2,500 scan flip-flops and 21,500 other cells
per slice. A scan flip-flop takes 69 um2, so the flip-flops take 0.17 mm2, and
the other cells (about 9.7 um2 on average) take 0.21 mm2, about 0.38 mm2 in all.
The four window SRAMs take 4 x 784.48 x 191.34 um = 0.600 mm2. At 62%
utilization a slice needs (0.38 + 0.600) / 0.62 = 1.58 mm2, which is
1.33 x 1.19 mm.

Along the strip the first sizes add up to 0.65 + 4 x 1.33 + 3 x 0.03 + 0.02 =
6.08 mm, and across it to 1.19 + 0.025 = 1.215 mm. The first floorplan takes
the die as about 6.05 x 1.21 mm (about 7.35 mm2), which leaves the west
region about 30 um narrower than its first size. The top keeps about 0.92 mm2
at 60%. Scan flip-flop count dominates the area, so the count at first
synthesis decides the outline.

Outline at the targets
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ``29d3116``. After it, an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. The outline is derived from the cell area that the floorplan stage
measures on the netlists, at the targets: 62% in a slice, 60% at the top,
channels of 30 um and a 5:1 die. At the freeze the top held 364,371 um2 of
cells and SRAMs (run signoff-first), and the flow keeps that figure. The
slice's own area is measured again in every run. The figures below are those
of run outline-targets, whose slice held 431,998 um2 of cells and 600,410 um2
of SRAMs.

The slice is sized first, because its height sets the strip's:

#. The slice's core holds its cells and SRAMs at 62%, 1,665,173 um2. With its
   margins (4.8 um east and west, 7.56 um north and south) the slice takes
   about A = 1,697,072 um2.
#. The top's own share of the die holds its cells and SRAMs at 60%,
   F = 364,371 / 0.60 = 607,285 um2. The share is the west region, the north
   band and the east margin.
#. A 5:1 die of height h holds four slices, three channels as tall as the
   slices, and the share, so 5h\ :sup:`2` = 4A + 3 x 30 x (h - 12) + F with a
   north band of 12 um. This gives h = 1,225.13 um.
#. The slice is h - 12 high on the row grid: 317 core rows (1,198.26 um) and
   two margin rows at each end, 1,213.38 um. Its width follows from the core
   area, 2,896 sites (1,390.08 um) of core and 1,399.68 um in all.
#. At the top, the band over the slices, channels and east margin and the
   5 um east margin beside ``u_slice3`` take 74,392 um2 of the share, and the
   west region the rest. The top's floorplan measures its own cells and SRAMs
   again (364,202 um2 in run outline-targets) and gives the west region
   434.88 um on the site grid.

===============  ===================  ============  =================
Level            Die (um)             Area (um2)    Goal (um2)
===============  ===================  ============  =================
``va_slice``     1399.68 x 1213.38    1,698,344     at most 1,703,000
``chipinge_va``  6128.60 x 1225.38    7,509,864     at most 7,530,000
===============  ===================  ============  =================

The die is 5.001:1, and the floorplan check holds it to 5:1 within 1%, the
channels to 30 um and both dies to their goals.

===========  ===================================  =========================================
Region       Size                                 Contents
===========  ===================================  =========================================
west region  434.88 um wide, full height          Distributor under the input pins, merger
                                                  over the output pins, TAP and BIST
                                                  controller beside the west-edge pins,
                                                  matcher and its two SRAMs between them
north band   12 um over the slices: three rows    ``clk`` trunk, synchronized reset,
             and 0.66 um to the die's edge        ``scan_en``, ``scan_mode``, credits,
                                                  ``correction_loaded``, the scan hops and
                                                  their repeaters, and the slices' tie
                                                  cells
slices       four of 1399.68 x 1213.38 um,        ``u_slice0`` to ``u_slice3``
             all in one orientation
channels     30 um between slices                 Chain hops, no standard cells
east margin  5 um beside ``u_slice3``             No rows. The wires from tie cells in the
                                                  band to the east inputs of ``u_slice3``
===========  ===================================  =========================================

The west region holds the top's cells and SRAMs at 68% (70.3% after
placement), against 62% when the band was 25 um. The matcher's SRAMs, turned
R270 and stacked on the region's east side, close Metal2 to Metal4 over
119 um of its width. The north-south wires between the distributor and the
merger therefore pass west of the SRAMs, in a column 309 um wide, or over
them on TopMetal1. Before the outline was set, the last global route with
the 25 um band (run signoff-first, a column of 357 um) was measured at its
tightest line: 424 of 725 north-south tracks (58%). The same wires in the
narrower column would take about 68% of its tracks. At global route of the
new outline (run outline-targets) the tightest line west of the SRAMs used
410 of 702 tracks (58%), and over the SRAMs at most 7 of 18 TopMetal1
tracks, with no gcell edge short of tracks. ``make top-tracks`` reports every
line.

The band carries no logic. Hard blockages over the band and the east margin
stand until the placed logic is legalized, because without them the
legalizer moved 60 cells of the distributor's credit counters from the
crowded north of the west region into the band over ``u_slice0``. Over the
slices, cells stand only in the band's two upper rows, because the first
row's lower rail would lie on the slices' edge. At global route up to 28
nets cross the band over ``u_slice0``, so global route cuts Metal3 and Metal5
there by only 10% and 5%, and the west region keeps cuts of about 50% and
15%.

Slice floorplan
~~~~~~~~~~~~~~~

The four SRAMs form a column on the west side of the slice, with their pin
edges facing two horizontal channels. From south to north the column holds
frame A even (mirrored), the lower channel, frame A odd, frame B even
(mirrored), the upper channel and frame B odd. The read-capture and
negative-edge input registers are placed along the pin edges, and the data
runs east along the channels to the lanes in the logic column on the east
side. The forward and return chains cross the slice in the rows above and
below the SRAM column, away from the SRAM channels.

Utilization is 62% in a slice (cells, taps and macros over the slice's core)
and 60% at the top (top-level cells and macros over the die less the slice
footprints and channels). The floorplan stage sets both, and a project
script measures them after placement, with repair's buffers: 64.0% in the
slice and 61.9% at the top in run outline-targets.

Pins
~~~~

``s_axis_*`` are on the north edge above the west region and ``m_axis_*`` on
the south edge below it. ``scan_*``, ``tck``, ``tap_*`` and ``rst_n`` are on
the west edge, and ``clk`` is on the north edge at the centre. The partition
ports and their edges are in Chipinge-VA interface, Partition ports. The pin
order towards both neighbours is an integration deliverable.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare gates, so that a late fix can be made in
the metal layers alone. The mix follows the cells that synthesis put into the
logic that such a fix is likely to touch: at the top the configuration
decoder with its status registers, the TAP, the BIST controller, the matcher
SRAMs' BIST engine, the output merger's control, the scan enable register and
the reset synchronizer, and in the slice its configuration, its BIST engine
and the control registers of the input, lanes and output stages. Wide data
registers are left out. ``make spare-mix`` (``scripts/spare_mix.py``) walks
back from those registers to the next registers and ports on the synthesized
netlists and counts the cells of these cones:

=================  ===============  ===============
Family             Top, 2,944       Slice, 1,956
=================  ===============  ===============
flip-flop          26.1%            14.9%
AOI and OAI        24.0%            23.2%
inverter           17.2%            13.3%
buffer             7.3%             3.5%
NOR2               6.7%             10.2%
NAND2              6.2%             10.6%
XOR2 and XNOR2     6.0%             15.3%
NAND and NOR, 3-4  4.1%             3.8%
AND and OR         2.0%             3.7%
MUX2               0.4%             1.7%
=================  ===============  ===============

A group holds one cell of each of the nine commonest kinds, and the missing
functions are built from two of them (an XNOR from the XOR and the
inverter, say):

==========  ======================  ==========
Kind        Cell                    Area (um2)
==========  ======================  ==========
``inv``     ``sg13g2_inv_1``        5.44
``nand2``   ``sg13g2_nand2_1``      7.26
``nor2``    ``sg13g2_nor2_1``       7.26
``aoi21``   ``sg13g2_a21oi_1``      9.07
``oai21``   ``sg13g2_o21ai_1``      9.07
``mux2``    ``sg13g2_mux2_1``       18.14
``xor2``    ``sg13g2_xor2_1``       14.52
``buf4``    ``sg13g2_buf_4``        14.52
``dff``     ``sg13g2_dfrbpq_1``     48.99
``tielo``   3 x ``sg13g2_tielo``    21.77
==========  ======================  ==========

A group takes 156.0 um2. Its 20 inputs are tied low through three tie cells
of its own, seven inputs a cell under the fanout limit of eight, and the
outputs are left open. The instances are named ``spare_<group>_<kind>``, the
ties ``spare_<group>_tielo<n>`` and their nets ``spare_<group>_lo<n>``. The
flip-flop is a plain ``dfrbpq``, never a scan flip-flop. Its ``CLK`` is tied
low, so the clock tree never sees it, and a fix joins it to the nearest
clock leaf. ``RESET_B`` is tied low as well, so that the flip-flop holds 0 from
power-up and netlist simulation sees no unknown on it.

The flow inserts the groups at the start of the clock stage, after the scan
stitch, which therefore never sees them, and before the tree. Gates, ties and
tie nets are held (dont_touch) through every later repair. Because no spare
clock pin is on a clock net, the tree builder leaves the held flip-flops alone.
The groups stand on a staggered lattice: rows at most 175 um apart, the outer
ones a quarter pitch inside the region, and groups at most 173 um apart in a
row, every other row shifted by half a pitch. That keeps every point within
about 100 um of a group's centre, and a kind stands up to about 10 um from
it. In the slice the lattice covers the logic east of the SRAM column, and
each SRAM channel holds two rows of groups a quarter of the channel from its
edges, 125 um apart and staggered, each group wholly inside one half
channel's fence, which it joins. At the top the lattice covers the west
region, and a group that would fall on a matcher SRAM moves to the SRAM's
nearest west, south or north edge. The band over the slices gets one group
every 500 um in its lowest row, for its only logic, the 16 lockup latches.

Run spares gave:

===============  ======  ==========  ========  ===========  ===========  ==========
Level            Groups  Area (um2)  Share of  Placed       Floorplan    Farthest
                                     cells     utilization  target       logic cell
===============  ======  ==========  ========  ===========  ===========  ==========
``va_slice``     52      8,114       1.72%     66.2%        62%          101.2 um
``chipinge_va``  40      6,271       2.21%     67.1%        60%          103.2 um
===============  ======  ==========  ========  ===========  ===========  ==========

The share is of the standard-cell area at the scan stage, and the placed
utilization is that of the floorplan check on the final layout, against 65.7%
and 65.8% before the spares (run scan-search). The top's 67.1% is close to
the check's ceiling of 68%, so more groups at the top would need a wider west
region. The dies stay as they are. The
top's band holds its latches within 239.3 um of a group of each kind. The
legalizer moved a spare at most 16.3 um in the slice and 18.6 um at the top.

``make check-spares`` holds each final layout to its map: every group whole,
every spare input on a net that a tie cell alone drives and no other logic
loads, every spare output open, no spare pin on a scan or clock net, and
every logic cell (all but buffers, inverters, delay cells, ties and physical
cells) within 110 um of a spare of each kind, 260 um in the top's band. The
map, ``build/views/LEVEL/LEVEL_spares.csv``, is part of ``make views`` and
gives each spare's instance, cell, group, placed location in die coordinates
(um) and orientation.

The IDCODE version field is driven by four tie cells,
``u_tap/u_version/u_bit0`` to ``u_bit3`` (version 2: ``sg13g2_tiehi`` on bit
1, ``sg13g2_tielo`` on the others), so that a later version is a metal
change. The top's floorplan holds them and their nets, because placement's
repairs had merged three of the low ties into one, and fails on fewer than
four. The clock stage stands each tie and a spare tie of the other value
(``spare_version_<bit>_<tiehi|tielo>``, output open, held) in the nearest free
gap that holds both, and the check wants the pair within 5 um.

Power
-----

Each slice routes Metal1 to Metal5 and carries its grid on Metal5
(horizontal) and TopMetal1 (vertical), with its supply pins on TopMetal1. The
Metal5 straps cross the SRAMs' Metal4 supply pins. The top routes up to
TopMetal1 and has its own Metal5 and TopMetal1 grid over the west region and
the north band. TopMetal2 belongs to the chip.

Four VDD and four VSS TopMetal2 rails of the chip run east to west over the
block at 1/8, 3/8, 5/8 and 7/8 of its height, each VDD rail 15 um below that
height and each VSS rail 15 um above it. Every rail has five taps, one over
the west region and one over each slice. A tap is a TopVia2 array on the
TopMetal1 stripe of its net nearest the centre of the tap's quarter. Within a
slice, and within the west region, the four rails of a supply tap in four
different quarters of the width, in this order from west to east:

===========  =========  =========  =========  =========
Region       Quarter 1  Quarter 2  Quarter 3  Quarter 4
===========  =========  =========  =========  =========
slice        1/8        7/8        3/8        5/8
west region  5/8        1/8        3/8        7/8
===========  =========  =========  =========  =========

A two-layer sheet model of the slice, with TopMetal1 conducting north-south,
Metal5 east-west and the load spread evenly, ranks the order 3/8, 7/8, 1/8,
5/8 first. The orders above are the best of all 24 by the project's IR
script in scan shift at global route (run outline-targets): 1.14% in the
slice against 1.21% for the model's order, and 0.23% in the west region
against 0.26%. The slice's load is not even. Its SRAM column on the west side
draws less than the lanes on the east side, which the two central rails then
serve.

The north band lies under no rail. The slices' TopMetal1 stripes are carried
on through the band, its two Metal5 straps tie them together, and its cells
are fed through them.

Sizing from the current
~~~~~~~~~~~~~~~~~~~~~~~

The currents follow from the IR script's power reports at the previous final
stage (run signoff-first), at 1.2 V and 1.25 times the load. A slice has four
taps a supply.

=====  ========  ==========  ==================  ========
Level  Load      Power (mW)  Current at 1.25 x   Per tap
=====  ========  ==========  ==================  ========
slice  shift     72.1        75.1 mA             18.8 mA
slice  func      31.1        32.4 mA             8.1 mA
top    shift     22.0        22.9 mA             --
top    func      13.3        13.9 mA             --
=====  ========  ==========  ==================  ========

The top's current enters at the west region's four taps and, for the band,
through the slices' stripes, so a west-region tap carries at most a quarter
of 22.9 mA, 5.7 mA.

TopVia2 carries at most 10 mA a cut (SG13G2 Process Specification, Maximum
Current Densities) and has 2.2 ohm a cut (the kit's technology LEF). Two cuts
would carry a slice's tap. The tap's own drop lies outside both levels'
analyses, which feed the grid on TopMetal1, so it is held to 0.1% of the
supply (1.2 mV). A tap of four cuts across the stripe and nine along it
drops 2.2 / 36 x 18.8 mA = 1.15 mV (0.096%), at 0.5 mA a cut. Four cuts fit
across a 9 um stripe (cut 0.90 um, space 1.06 um, enclosure 0.50 um), and
nine need a rail at least 17.6 um wide.

In the slice TopMetal1 carries only the grid, so its stripes are widened to
9.0 um at the 50.4 um pitch. Each supply then covers 17.9% of the width on
TopMetal1, three times its 6.0% on Metal5 (straps of 1.8 um at 30.24 um). At
the kit's 0.021 ohm/sq for TopMetal1 and 0.103 ohm/sq for Metal5 the stripes
give a sheet of 0.12 ohm/sq along the slice's height and the straps one of
1.73 ohm/sq across it. A tap's current crosses its quarter (350 um) on the
straps but runs up to 3/8 of the height (460 um) on the stripes, so the
stripes take most of the metal. The IR script on a placed slice of the new
outline, with the model's order of taps and the rails' via stacks as wide as
the stripes, gave these drops in scan shift (run outline-targets):

==================  =================  =====
TopMetal1 stripes   Metal5 straps      Drop
==================  =================  =====
4.0 um              1.8 um             1.52%
6.0 um              1.8 um             1.31%
9.0 um              1.2 um             1.20%
9.0 um              1.8 um             1.08%
9.0 um              2.4 um             1.00%
12.0 um             1.8 um             0.94%
==================  =================  =====

The 9.0 um stripes leave room under 1.5% for the clock tree and the wiring
that placement leaves out, and the straps stay at 1.8 um, because Metal5 also
carries the slice's signals. TopMetal1 then covers 35.7% of the slice, above
the kit's minimum density of 25% (TM1.c) without fill. A stripe carries at
most a tap's 18.8 mA against its 135 mA (15 mA/um). The rails' via stacks up
to TopMetal1 are kept nine cuts wide (3.6 um) under the wide stripes, because
as wide as the stripes they closed 36% of the Metal2 and Metal4 tracks, and
the slice's global route ended with -0.76 ns of setup slack.

The west region keeps TopMetal1 stripes of 4.0 um, since TopMetal1 also
carries the top's signals there, at half the slice's pitch. The pitch of
25.2 um is fitted to the region (25.58 um in run outline-targets), so that a
VDD stripe stands at its west edge and a VSS stripe 4 um short of
``u_slice0``. At 50.4 um, centred on the region, the cells along both edges
were fed along their rails from stripes up to 50 um away and dropped up to
20 mV in scan shift. The rails' via stacks in the west region are four cuts
wide. As wide as the stripes, at this pitch they left 488 north-south tracks
at the tightest line past the matcher's SRAMs.

Sign-off of each level feeds its grid only at the tap points. The IR limit of
2% per rail holds at 1.25 times the heavier of full-throughput functional
operation and scan shift with random fill. The drops of the two levels add,
so the limit is shared as 1.5% for the slice and 0.5% for the top. Sign-off
simulates the functional workload without the factor, and there the shares
become 1.5 / 1.25 = 1.2% for the slice and 0.5 / 1.25 = 0.4% for the top. The
scan-shift load and the 1.25 factor are checked by a project script. At the
final stage of run outline-targets, laid out without scan chains, the script
gave 1.14% in the slice (scan shift) and 0.32% at the top (workload), and
sign-off's own analysis 0.23% and 0.14%.

Budgets
-------

=============================  ===============================  ==========================================
Item                           Figure                           Consequence
=============================  ===============================  ==========================================
512x64 SRAM read, slow corner  6.47 ns clock to data out at a   8.0 - 0.24 - 6.79 - 0.33 (scan flip-flop
                               small load, 6.79 ns with OCV     setup) leaves about 0.64 ns for wire and
                                                                local skew, so data out goes straight
                                                                into a flip-flop at the pin edge
SRAM input hold                About 1.05 ns at the slow        A rising-edge launch misses hold by about
                               corner and 0.41 ns at the fast   0.7 ns, and delay cells on about 360 pins
                               one on ``A_DIN``, 0.85 ns on     per slice would break the hold-buffer
                               ``A_ADDR``                       limit. A negative-edge launch gives about
                                                                3 ns of hold margin and, with the macro's
                                                                negative setup time, about 3.5 ns of
                                                                setup margin
256x32 SRAM read, slow corner  5.13 ns                          About 2 ns spare, so at most one gate
                                                                before the capture flip-flop
Input stream                   4.0 ns external of 8.0 ns        First register within about 200 um of the
                                                                pins
Synchronized core reset        Arrives 3.5 ns into the cycle    The top's north band gets 3.5 ns from the
                               at the slice's ``rst_n`` pin     synchronizer, and the slice keeps 4 ns for
                                                                its own reset tree, which reaches every
                                                                one of its registers
Output stream                  3.6 ns external of 8.0 ns        ``m_axis_*`` driven straight from
                                                                flip-flops
Cells                          24,398 per slice and 13,013 at   Counted at synthesis (run metal-base).
                               the top                          The slice's count chose ``LANES``; the
                                                                top was first estimated at 24,000
Clock skew                     0.8 ns across both levels        Measured by the project's flat timing
                                                                script
Hold buffers                   Under 2% of cell area            Measured by a project script
=============================  ===============================  ==========================================

Changes after the first full pass
---------------------------------

The first full pass (run signoff-first) closed timing in every mode and gave
SIGNOFF PASS at both levels, but it missed four targets of the plan: the top's
utilization (48.1% against 60%), the 5:1 outline (5.15:1), scan wiring (577
of 8,991 mm of routed signal wire, 6.42% against 4%) and IR drop at 1.25 times
the heavier load (slice 5.57% in scan shift against 1.5%, top 0.95% against
0.5%). Each miss follows from the plan itself, so the plan changes as below.
Everything else stands. Sections above that these changes touch are updated
as each change is laid out.

Outline at the targets
~~~~~~~~~~~~~~~~~~~~~~

The outline is derived again from the areas measured at RTL freeze: 1,032,377
um2 of cells and SRAMs in a slice and 364,371 um2 at the top.

* At 62% a slice needs about 1,698,000 um2 with its core margins, which on
  the row grid is about 1,400 x 1,213 um.
* At 60% the top owns about 607,000 um2 in all, which covers the west region,
  the north band and the east margin.
* Three 30 um channels add about 109,000 um2.

The die therefore comes to about 7,507,000 um2, or about 6,127 x 1,225 um at
5:1. The sign-off limits cap the die at 1,703,000 um2 for the slice and
7,530,000 um2 for the top, which leaves about 0.3% for rounding to rows and
sites.

The north band stays, but only four rows (15.78 um with the 0.66 um to the
die's edge) high. The top has no east-west routing layer over a slice,
because Metal1 to Metal5 belong to the slice, TopMetal1 carries the slice's
stripes and TopMetal2 belongs to the chip. The clock trunk, the synchronized
reset and the net from the single ``scan_en`` register cannot be registered
in each slice, so they need the band. It carries these, ``scan_mode``, the
credits and the scan hops in use, with their repeaters, and nothing else. The
slices' ``correction_loaded`` outputs stay unconnected at the top, as before.
Over the west end of ``u_slice0`` that is about 41 east-west nets, 32 of them
scan hops, against 37 tracks each on Metal3 and Metal5 in four rows, so the
band's congestion is read at global route on the first placement. Three rows
overflowed there once the chains' hops ran in it. Four rows route with no
overflow and no router marker (run band-four-rows), although the router
puts the band beside ``u_slice0``'s clock and control pins at 117% of what
detailed routing can fill. Five rows leave spare tracks there, but the die
then meets 5:1 only at 58% at the floorplan, at 4.952:1. The 25 um band of
the first pass took 153,000 um2, a quarter of the top's area, for almost no
logic. With the narrow band the east margin shrinks to about 5 um and the
west region becomes about 417 um wide, at about 71% locally. The
north-south tracks past the matcher's SRAMs in the west region must be
counted before the slice outline is fixed.

Scan chains by slice
~~~~~~~~~~~~~~~~~~~~

Each chain now serves one slice: chains ``4k`` to ``4k + 3`` hold the
flip-flops of ``u_slice<k>``. Each of the 16 chains also holds a sixteenth of
the top's scan flip-flops in the west region, so the chains still match in
length by construction.

A chain starts on the top's head register beside its ``scan_in`` pin, as
before, passes its share of the top's flip-flops, crosses to its slice, tours
a quarter of that slice and comes back to the top. It ends in the top's tail
segment, whose last rising-edge flip-flop drives ``scan_out``. A slice has four
chain inputs and four chain outputs on its north edge and no feedthroughs.
Every slice input port drives one buffer at the port. A lockup latch ends
every crossing between the top and a slice, in both directions. The hops
between the west region and the slices run at the top, in the band, and only
where they are used: 24 nets over ``u_slice0``, 16 over ``u_slice1`` and 8
over ``u_slice2``. Inside a slice the flip-flops are stitched in placement
order, in four tours that start and end at the slice's chain ports.

The scan wiring estimate uses a nearest-neighbour order improved by 2-opt
moves, which routes to about 1.0 x sqrt(N A) of Manhattan length, as the first
pass measured. One tour through the 3,900 flip-flops of a slice in about 0.76
mm2 comes to about 54 mm. Four tours that each start and end at a port on the
north edge, and that take the SRAM input registers in the SRAM channels first,
come to about 58 to 73 mm a slice. With the top's tours (about 28 mm) and the
hops (about 100 mm) the total is 364 to 388 mm, 4.1 to 4.4% against about 350
mm allowed. Three measures recover the difference:

* A lockup latch ahead of each run of falling-edge SRAM input registers, so
  that a tour takes them where it passes rather than at its start. Behind the
  latch each of them still holds a bit of its own.
* Each port pair sits above the strip of the slice that its tour covers, and
  the four strips hold equal numbers of flip-flops.
* The top's ``scan_in`` and ``scan_out`` pins sit at the north end of the
  west edge, so that heads and tails lie at the west end of the band.

The four-tour order is measured on the first pass's placement, and the slice's
scan ports are fixed only once the measured total is under 350 mm.

Power feed
~~~~~~~~~~

The chip provides four VDD and four VSS TopMetal2 rails over the block, at
1/8, 3/8, 5/8 and 7/8 of its height, and each rail still has five taps: one
over the west region and one over each slice. Within a slice, and within the
west region, the four rails of one supply are tapped in different quarters of
the width. The order of the rails across the quarters is chosen separately
for the slice and for the west region. In a two-layer sheet model the best
order from west to east is the rails at 3/8, 7/8, 1/8 and 5/8 of the height,
which cuts the slice's worst drop about 2.8 to 3.0 times, against 2.25 times
for the rails in height order. A tap is a TopVia2 array on one TopMetal1
stripe of its net. The via array's own drop lies outside both levels'
analyses, which feed the grid on TopMetal1, so it gets 0.1% of the supply,
and the array is sized from the tap's current (Power). The integration notes
give the array and the widths.

The shift miss needs a cut of about 3.7 times, so two more measures follow.
TopMetal1, which carries only the grid in a slice, gets about three times the
coverage of Metal5. The shift load is cut where it serves nothing: the SRAM
enables of both ports (``A_MEN`` and ``A_BIST_MEN``) are held off while the
registered scan enable is high, by a gate after their falling-edge pin
registers. The gate makes a rising-edge path from the scan enable register to
the enable pins, which the SRAM samples on the same edge. At the fast corner
those pins need about 1.0 to 1.3 ns of hold with skew and uncertainty, so
delay cells go on these eight pins of a slice (four at the top), well inside
the hold-buffer limit. The register that samples ``scan_en`` low makes one
shift period pass before the enables open for the first capture edge. In the first pass's shift power
report the SRAMs took 14.3 mW of the slice's 72.1 mW (19.9%), against 1.2 mW
in the functional workload, because their enable pins are driven by scan
flip-flops that shift random data. The project's IR script confirms the grid
before the rails, tap positions and tap size go into the integration notes as
the chip's side of the interface.

The shares of the 2% limit stand: 1.5% for the slice and 0.5% for the top at
1.25 times the heavier load, and 1.2% and 0.4% in sign-off's analysis of the
workload.

Input framing
~~~~~~~~~~~~~

``s_axis_tlast`` was unread, because the block counts beats. An input on the
main stream that the block ignores hides a malformed stream from the system,
so the block now checks it. A data line whose ``tlast`` is not exactly on beat
127, a configuration beat inside a line and a configuration packet that ends
without ``tlast`` set a sticky framing flag in ``STATUS``, which a register
read reports and a write of 1 clears. A flag set in the same cycle as the
clear stays set. The beat count, and with it the data path, is unchanged
(Chipinge-VA interface, Input stream).

Reset in the scan modes
~~~~~~~~~~~~~~~~~~~~~~~

In both scan modes ``rst_n`` bypasses its synchronizer and reaches the reset
pin of every ``clk`` register directly, because the synchronizer's own
flip-flops are on the chains and would otherwise reset the design at random
while a pattern shifts. The tester holds ``rst_n`` high from before
``scan_mode`` rises until after it falls, through every shift and capture
cycle, so no register is reset in the scan modes. The shift and capture
constraints hold ``rst_n`` at 1 accordingly, and no recovery or removal check
applies in those modes. The BIST start synchronizer is on ``clk`` and on the
chains but is reset by ``tap_trst_n``, so the tester also holds
``tap_trst_n`` high through both scan modes and keeps the TAP idle with
``tap_tms``. The scan-mode constraints hold it at 1 as well. Faults on the reset network are therefore not
covered by the scan patterns.

Changes for metal-only revisions
--------------------------------

Release 1.2 is laid out as a base for later fixes in metal alone. It adds the
spare cells and the IDCODE version ties of Spare cells, and mends the faults
that release 1.1 left in the flow.

Design rules
~~~~~~~~~~~~

The Liberty files allow 2.507 ns of transition on every pin, the last point
of their tables, whose last step runs from 1.263 ns to 2.507 ns. Such an edge
takes almost a third of the 8 ns cycle, and its delay is read across the
widest step of the tables. The constraints of every mode therefore limit data
transitions to 1.2 ns, 15% of the period and under the tables' 1.263 ns
point, and clock transitions to 0.5 ns. The clock tree is built to 0.2 ns at
its sinks at the slow corner, which keeps sign-off's 150 ps at the typical
corner, so the clock limit binds only where the tree builder does not size
the net. Every repair in the flow works to both limits, and sign-off's
electrical check reads them from the constraints.

The east chain outputs of a slice (``fwd_out_*``, ``cfg_out_*``) drive the
next slice's west inputs, whose wires cross that slice's SRAM column to
their buffers. The slice's timing view gives those inputs up to 0.24 pF, so
the slice's constraints load the east outputs with 0.25 pF. At 10 fF their
drivers gave 1.46 ns across the channel.

Scan hops
~~~~~~~~~

A scan connection longer than 100 um starts at a buffer beside the sending
pin, so that the scan wire does not load the functional net. One longer than
300 um is a chain of ``sg13g2_buf_8`` repeaters, at most 700 um apart at the
top and 800 um in the slice, placed along an L-shaped path that keeps to
rows. At the top the east-west leg runs in the band and the north-south leg
in the west region, west of the matcher SRAMs where it would cross one. In the slice the
east-west leg runs along the western end's channel. Each repeater and each
net of the chain is held through every repair, which had resized a hop's
single buffer and strung six inverters behind it. The tails from the slices
back to the west region are laid out the same way from the slice's pin.
With ``sg13g2_buf_4`` every 500 um, the tail from ``u_slice3`` took 4.4 ns
for 5.9 mm and missed setup at its rising-edge register by 1.5 ns. A tail
has half a cycle from the slice's output latch, and the longest, 6.8 mm to
the southern band, missed by 7 ps with repeaters 800 um apart.

Scan pins and ports
~~~~~~~~~~~~~~~~~~~

Release 1.2's signal wiring fell by 252 mm, and the scan wiring came to 4.06%
of it. The top's scan pins therefore stand on the west edge at the heights of
their paths' bands (``scan_in[i]`` at band ``2i``, ``scan_out[i]`` at band
``2i + 1``, about 38.4 um apart), not at its middle, so that no head or tail
crosses between the middle and its band. The slice's port pairs of tours 1
to 3 stand at the west ends of the logic column's thirds, where they shorten
the band's hops and leave the tours about as long. Scan wiring then reads
3.91% (run scan-pins). The other west pins stay at the middle of the edge.

Slice reset tree
~~~~~~~~~~~~~~~~

The slice's ``rst_n`` reaches 2,795 reset pins. Left to timing repair, its
distribution became a string of 19 buffers, 2.9 ns deep, to the output
stage's registers. The placement stage now builds it as a tree from the
port's buffer after global placement: leaves of up to eight pins of one
fence, ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` branches, 400 buffers in
three levels. The tree is held through every repair, and the final stage
reports its insertion delay and worst recovery slack.

Top cell count
~~~~~~~~~~~~~~

The top was first estimated at 24,000 cells, as many as a slice. It
synthesizes to 13,013, because its units hold few wide data paths. By the
units whose registers each cell feeds (``scripts/unit_cells.py`` on the
synthesized netlist of run metal-base):

=====================  =====  =====
Unit                   Cells  Share
=====================  =====  =====
``u_config_decoder``   2,904  22.3%
``u_matcher``          2,683  20.6%
``u_line_fit``         2,558  19.7%
``u_output_merger``    1,619  12.4%
``u_distributor``      1,469  11.3%
``u_patch_bist``       948    7.3%
``u_tap``              466    3.6%
``u_bist_controller``  344    2.6%
others                 22     0.2%
=====================  =====  =====

The others are the reset synchronizer, the scan enable register and
gates that only ports read.

Metal revision
--------------

Release 1.3 is a revision of release 1.2's metal layers alone. It mends the
faults of the review of release 1.2's RTL (Chipinge-VA design review), steps
the IDCODE version from 2 to 3, and draws one clock branch of the top anew
(Layers remade, below). No cell is added, removed, moved or
resized, fill included, so the base layers, the clock tree's cells and
connections, the pins and the outline stay as released, and the four slice
instances share the slice's new masks.

Sources and edits
~~~~~~~~~~~~~~~~~

Release 1.2's RTL, testbench, model and flow scripts stay as they are, and
``make`` still builds release 1.2's layouts from them. ``make
check-base-defs`` holds the rebuilt final DEFs to the SHA-256 of run
scan-pins (``eco/release-1.2.sha256``). The changes of release 1.3 stand in
``eco/`` as patches (``rtl.patch``, ``model.patch``, ``tb.patch`` and
``netlist_tb.patch``), which ``make eco-source`` applies to a copy in
``build/eco/src``, each RTL hunk naming its finding. The edits of each level
stand in ``eco/LEVEL.eco`` as calls of ``eco_net``, ``eco_connect`` and
``eco_disconnect`` on release 1.2's instances and nets, and ``make
eco-edits-equiv`` applies them to release 1.2's netlists and proves the
result equal to the patched RTL before any layout. The top's file also
draws the clock branch with ``eco_wire_clear`` and ``eco_wire``, which leave
the netlist as it is.

Spares used
~~~~~~~~~~~

The gates were chosen on release 1.2's final netlists, in the spare group
nearest each cone. Every cone was routed and timed before it was kept, and
three choices moved for the reasons in the last column.

=========  =====================  ==============================  ==========================================
Level      Finding                Spares                          Why these
=========  =====================  ==============================  ==========================================
top        version                ``spare_version_0_tiehi``       bit 0 moves onto its spare tie
top        31                     ``spare_20_nor2``               the MUX2 of groups 19 and 20 had no
                                                                  access point under other nets' Metal2
top        32                     ``spare_22_mux2``               three pins moved as well
top        33                     ``spare_18_mux2``               nearest
top        34, controller         ``spare_8_nor2``                nearest
top        34, TAP                ``spare_10_nand2``              the old keep term also feeds the confirm
                                                                  logic, which must not change
slice      34, skid               ``spare_5_nor2``,               beside the engine's state register and
                                  ``spare_5_nand2``,              the skid's AND3, so that the paths from
                                  ``spare_5_buf4``,               the ``ret_in`` ports keep their gates
                                  ``spare_3_inv``,                (a first choice on them missed setup by
                                  ``spare_3_aoi21``,              0.082 ns); the buffer keeps
                                  ``spare_3_mux2``                ``u_bist.state[1]`` at eight loads
=========  =====================  ==============================  ==========================================

The spare maps of release 1.3 (``build/eco/views/LEVEL/LEVEL_spares.csv``)
mark these as used, and ``make check-spares`` on the revised layouts holds
every other spare tied and open.

Layers remade
~~~~~~~~~~~~~

The routing session holds every net that no edit touched as fixed metal and
routes the changed nets on Metal1 to Metal3 (Chipinge-VA metal-only changes).
The slice's change stays on Metal1, Via1, Metal2, Via2 and Metal3, the five
masks of the slice to remake. At the top, three nets that lose a pin
(``u_config_decoder.matching``, ``_02358_`` and ``net1349``) had wiring on
Metal4, and the session routes a net that loses a pin anew on the low layers,
while the router joins ``net1739``, which gains a pin, to its Metal4 wire. The
top therefore also remakes Via3 and Metal4.

The top also remakes Via4 and Metal5 for one clock net. In release 1.2 the
second-level net ``clknet_2_1_0_clk`` (an ``sg13g2_buf_8`` driving two
``sg13g2_buf_4`` about 1.43 mm west and east along the north band) runs its
east branch on a Metal5 track that every TopMetal1 strap's via stack
crosses, and the clock transition at ``clkbuf_3_3_0_clk/A`` reads 0.634 ns
at the slow corner against the constraints' 0.5 ns. Release 1.3 draws that
branch on Metal5 where no via stack crosses, at the clock rule's spacing
from its neighbours past the driver (Chipinge-VA metal-only changes):
0.434 ns there and 0.422 ns at the west load in the flow's final stage, and
0.429 ns and 0.415 ns on sign-off's parasitics (run clock-slew). Cont and the top metals stay
as released at both levels, Via3 to Metal5 in the slice, and sign-off's
frozen check holds them.

A further revision
~~~~~~~~~~~~~~~~~~

A further revision starts from release 1.3's final DEFs in the same way:
record their SHA-256, write the RTL changes as a new patch on top of the
present ones, and write the edits on release 1.3's netlist names. The spare
check prints how far each logic cell now stands from a free spare of each
kind: up to 201.5 um in the slice (an AOI21, beside the skid) and 243.1 um at
the top (the band's flip-flop, as before), with 99% within 127.5 um and
123.9 um. Version 4 takes bit 2 onto its spare ``tiehi``, bit 1 onto its
spare ``tielo`` and bit 0 back onto ``u_tap.u_version.u_bit0``.
