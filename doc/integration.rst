Chipinge-VA integration notes
=============================

Chipinge-VA is the volume assembler of the breast ultrasound chip, built in IHP
SG13G2 for a 125 MHz core clock. It takes pairs of ultrasound frames, one
lateral A-line at a time, from the frame-store DMA on a 64-bit AXI4-Stream and
sends four Cartesian output planes per frame pair to the volume writer on a
second 64-bit AXI4-Stream. You place it as one hard block, ``chipinge_va``, a
5:1 strip between the DMA on the north and the volume writer on the south. It
contains four hardened slices (``va_slice``, instances ``u_slice0`` to
``u_slice3`` from west to east), 18 SRAMs, 16 scan chains and a memory BIST
that you start through a TAP.

Every figure on this page is from run scan-pins, the final layouts of the
flow inputs of commit ``faf4948``, unless it names another run. Their final
DEFs have SHA-256 beginning 6fdc23829acd5081 (slice) and 491b6efa76bf39d3
(top), and they are the candidate for release 1.2. The outline is derived
from the measured cell area in every run, so the coordinates move by up to a
few micrometres between runs. Read them from the DEF of the release that you
integrate. The derivations are in Chipinge-VA design plan, Outline at the
targets and Power.

Release 1.2 adds spare cells to both levels and sets the IDCODE version by
tie cells (Spare cells and metal-only changes, below). Against release 1.1
its slice is 0.48 um wider and its top 3.84 um wider, and the top's scan pins
stand along the whole west edge instead of at its middle (Pins).

Outline
-------

=================  ===================  ============  ==============================
Level              Die (um)             Area (um2)    Source
=================  ===================  ============  ==============================
``va_slice``       1399.20 x 1213.38    1,697,761     scan-pins, ``faf4948``
``chipinge_va``    6110.36 x 1229.16    7,510,610     scan-pins, ``faf4948``
=================  ===================  ============  ==============================

The top is 4.971:1. All four slices stand in the same orientation, from y 0
to 1213.38 in the top, so a slice coordinate becomes a top coordinate by
adding the slice's x origin.

============  ==================================  ==========================================
Region        Extent in the top (um)              Contents
============  ==================================  ==========================================
west region   x 0 to 418.56, full height          Distributor under the input pins, merger
                                                  over the output pins, TAP and BIST
                                                  controller beside the west-edge pins,
                                                  matcher with its two SRAMs (R270 at
                                                  x 297.60, y 186.24 and 632.88)
``u_slice0``  x 418.56 to 1817.76                 Slice
``u_slice1``  x 1847.76 to 3246.96                Slice
``u_slice2``  x 3276.96 to 4676.16                Slice
``u_slice3``  x 4706.16 to 6105.36                Slice
channels      30 um between slices                Partition chain wires between
                                                  neighbouring slices, no standard cells
north band    y 1213.38 to 1229.16 over the       Clock trunk, synchronized reset,
              slices, channels and east margin    ``scan_en``, ``scan_mode``, credits and
                                                  scan hops, with their repeaters
east margin   x 6105.36 to 6110.36                Tie wires to ``u_slice3``, no rows
============  ==================================  ==========================================

The extents are from the floorplan logs of both levels. The north band is
15.78 um high, four rows and 0.66 um to the die's edge. Its first row stands
only over the west region, so over the slices the band's cells use its three
upper rows. The project's floorplan
check passes on the placed DEFs of both levels. The top routes up to
TopMetal1 and the slices up to Metal5, with TopMetal1 carrying the slices'
grid. The block has no shapes on TopMetal2.

Pins
----

The stream pins face their neighbours over the west region. The north and
south edges carry the same sequence, so bit ``k`` of the input stream and of
the output stream stand at the same x. The scan, test, TAP and reset pins are
on the west edge, and the east edge has no pins.

=====  ======  ====  =================================  ==================================
Edge   Layer   Pins  First and last centre (um)         Order
=====  ======  ====  =================================  ==================================
north  Metal2  69    ``s_axis_tdata[0]`` at x 176.16,   ``tdata[0]`` westmost to
                     ``s_axis_tvalid`` at x 241.44      ``tdata[63]``, then ``tlast``,
                                                        ``tready``, ``tuser[0]``,
                                                        ``tuser[1]``, ``tvalid``, at a
                                                        0.96 um pitch
north  Metal2  1     ``clk`` at x 3055.20               Alone at the centre of the strip
south  Metal2  69    ``m_axis_tdata[0]`` at x 176.16,   As on the north edge
                     ``m_axis_tvalid`` at x 241.44
west   Metal3  16    ``scan_out[15]`` at y 18.90,       ``scan_out[15]``, ``scan_in[15]``,
                     ``scan_in[8]`` at y 595.14         ``scan_out[14]`` and so on to
                                                        ``scan_in[8]``, south to north
west   Metal3  8     ``rst_n`` at y 610.68,             ``rst_n``, ``scan_en``,
                     ``tap_trst_n`` at y 617.40         ``scan_mode``, ``tck``, ``tap_tdi``,
                                                        ``tap_tdo``, ``tap_tms``,
                                                        ``tap_trst_n``, south to north
west   Metal3  16    ``scan_out[7]`` at y 633.78,       ``scan_out[7]``, ``scan_in[7]`` and
                     ``scan_in[0]`` at y 1209.60        so on to ``scan_in[0]``, south to
                                                        north
=====  ======  ====  =================================  ==================================

The scan pins stand along the whole west edge, each at the height of the band
of the top's flip-flops that its path serves. ``scan_in[i]`` is at band ``2i``
and ``scan_out[i]`` at band ``2i + 1``, counted from the north, so the pins
alternate at steps of about 38.4 um from ``scan_in[0]`` at the north end to
``scan_out[15]`` at the south end. The other eight west pins stand together
at the middle of the edge, between ``scan_in[8]`` and ``scan_out[7]``.

The table is drawn from the summary that ``scripts/pin_order.py`` printed for
the final DEF of run scan-pins, which counts ``clk`` among 70 north pins.
Each pin is a 0.20 x 0.72 um shape that reaches the die's edge, so its centre
lies 0.36 um inside it. The floorplan places the pins, and no later stage
moves them. The export of the same run's floorplan DEF is identical. On the
slice's final DEF the export also passes, with all 374 of its signal pins on
their planned edges.

The slice's scan ports stand on its north edge on Metal2, one pair for each
of its four tours, and the chain through tour ``j`` of ``u_slice<k>`` is
chain ``4k + j``. The pairs of tours 1 to 3 stand at the west ends of the
three thirds of the logic column east of the window SRAMs, with tour 1's
beside tour 0's.

====  ===================  ====================  ==================
Tour  ``scan_in[j]`` x     ``scan_out[j]`` x     Chains
====  ===================  ====================  ==================
0     803.04               807.84                0, 4, 8, 12
1     812.64               817.44                1, 5, 9, 13
2     993.60               998.40                2, 6, 10, 14
3     1194.24              1199.04               3, 7, 11, 15
====  ===================  ====================  ==================

Port centres in um in the slice's own coordinates, from the slice's final DEF
of run scan-pins, all at y 1213.02. Add the slice's x origin for the top's
coordinates.

Take the full pin list from ``build/views/pin_order.csv``, which
``make pin-order`` writes from the latest top DEF (final first, then route,
global route, clock tree, scan and placement). It has one row per signal pin
with edge, order along the edge, pin name, direction, layer and centre in um.
The script holds every pin to the edge that the floorplan plans for it, and if
any stream, test, TAP or clock pin is off its edge it writes nothing and fails.
``make pin-order-selftest`` shows it refusing a set of misplaced pins.

Port timing
-----------

Every budget counts from the mean arrival of ``clk`` (or ``tck``) at the
block's own registers, not from the pin, and every minimum delay is 0 ns.

=======================================  ===  ===========================  =========================
Ports                                    Dir  func, capture, mbist (8 ns)  shift (20 ns)
=======================================  ===  ===========================  =========================
``s_axis_tdata``, ``s_axis_tuser``       in   4.0 ns external              4.0 ns external
``s_axis_tvalid``, ``s_axis_tlast``      in   4.0 ns external              4.0 ns external
``s_axis_tready``                        out  4.0 ns external              4.0 ns external
``m_axis_tdata``, ``m_axis_tuser``       out  3.6 ns external              3.6 ns external
``m_axis_tvalid``, ``m_axis_tlast``      out  3.6 ns external              3.6 ns external
``m_axis_tready``                        in   3.6 ns external              3.6 ns external
``scan_in``, ``scan_en``, ``scan_mode``  in   1.0 ns, nominal              8.0 ns external
``scan_out``                             out  1.0 ns, nominal              8.0 ns external
``tap_tms``, ``tap_tdi``                 in   20 ns of 50 ns on ``tck``    20 ns of 50 ns on ``tck``
``tap_tdo``                              out  20 ns of 50 ns on ``tck``    20 ns of 50 ns on ``tck``
=======================================  ===  ===========================  =========================

The stream and scan ports are timed on ``clk``. ``tap_tms`` and ``tap_tdi``
are sampled on the rising edge of ``tck``, and ``tap_tdo`` changes on the
falling edge. Every ``m_axis`` output and every ``scan_out`` is driven from
a flip-flop, and every ``s_axis`` input is registered near its pin. The
constraints assume an ``sg13g2_buf_8`` driving ``clk``, an ``sg13g2_buf_4``
driving each stream input and 10 fF on each stream output, and an
``sg13g2_buf_2`` and 20 fF on the scan, TAP and reset pins. The block may
lower ``s_axis_tready`` at any time and never withdraws an output beat before
it is taken. The stream formats are in
Chipinge-VA interface, Input stream and Output stream.

Clocks and resets
-----------------

=====================  =============================================  ==========================================
Signal                 Requirement                                    Notes
=====================  =============================================  ==========================================
``clk``                125 MHz (8 ns) in func, capture and mbist,     Enters at the centre of the north edge
                       50 MHz (20 ns) in shift                        and is distributed by the block's own tree
``tck``                Up to 20 MHz (50 ns)                           Asynchronous to ``clk``
``rst_n``              Low for at least 4 ``clk`` cycles              Asserted asynchronously, released through
                                                                      a two-stage synchronizer
``tap_trst_n``         Low for at least 1 ``tck`` cycle, or any time  Resets the TAP, ``MBIST_CTRL``,
                       while ``tck`` is stopped                       ``MBIST_STATUS`` and the BIST start
                                                                      synchronizer on ``clk``
=====================  =============================================  ==========================================

You must balance the DMA and the volume writer against the arrival of ``clk``
at the top's registers. In the flat timing of both levels (func mode)
``clk`` reaches the top's registers 1.995 to 2.220 ns after the pin at the
slow corner and 0.920 to 1.019 ns at the fast corner, and the slices'
registers 1.560 to 2.101 ns and 0.726 to 0.946 ns after it. The heads'
lockup latches in the band take it at 1.970 to 2.303 ns (slow) and 0.853 to
1.074 ns (fast). The only crossings between ``tck`` and ``clk`` are the
BIST start and done levels, each through a two-stage synchronizer.

The logic leaves reset on the second rising edge of ``clk`` after ``rst_n``
rises, and the first beat offered in the next cycle is taken. The reach of
each reset is in Chipinge-VA interface, Resets.

=======  =======  =============  ===========  =====================================
Mode     ``clk``  ``scan_mode``  ``scan_en``  ``rst_n`` and ``tap_trst_n``
=======  =======  =============  ===========  =====================================
func     8 ns     0              0            As the system drives them
shift    20 ns    1              1            Held high
capture  8 ns     1              0            Held high
mbist    8 ns     0              0            As the system drives them
=======  =======  =============  ===========  =====================================

In both scan modes ``rst_n`` bypasses its synchronizer and reaches every
``clk`` register directly, and ``tap_trst_n`` clears the BIST start
synchronizer, whose flip-flops are on the chains. Hold both high from before
``scan_mode`` rises until after it falls, through every shift and capture
cycle, and keep the TAP idle with ``tap_tms``. The shift and capture
constraints hold both resets at 1, so no recovery or removal check applies in
those modes.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on TopMetal1.
TopMetal2 belongs to the chip, which must run four VDD and four VSS rails east
to west over the full length of the block.

======  ==========  ========  =======  ==================
Rail    Line        y (um)    Net      Width
======  ==========  ========  =======  ==================
1/8     153.645     138.645   VDD      at least 17.6 um
1/8     153.645     168.645   VSS      at least 17.6 um
3/8     460.935     445.935   VDD      at least 17.6 um
3/8     460.935     475.935   VSS      at least 17.6 um
5/8     768.225     753.225   VDD      at least 17.6 um
5/8     768.225     783.225   VSS      at least 17.6 um
7/8     1075.515    1060.515  VDD      at least 17.6 um
7/8     1075.515    1090.515  VSS      at least 17.6 um
======  ==========  ========  =======  ==================

The line is an eighth of the die height (1229.16 um), each VDD rail is
centred 15 um below it and each VSS rail 15 um above it, and y is the rail's
centre. The width comes from the tap's via array below.

Taps
~~~~

Every rail is tapped five times, once over the west region and once over each
slice. Within a region the four rails of a supply land in four different
quarters of its width, in the order 1/8, 7/8, 3/8, 5/8 from west to east over
a slice and 5/8, 1/8, 3/8, 7/8 over the west region. Each tap lands on the
TopMetal1 stripe of its net nearest the centre of its quarter, and x is that
stripe's centre.

=====  ====  ===========  ============  ============  ============  ============
Rail   Net   West region  ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
=====  ====  ===========  ============  ============  ============  ============
1/8    VDD   154.34       601.56        2030.76       3459.96       4889.16
3/8    VDD   252.70       1307.16       2736.36       4165.56       5594.76
5/8    VDD   55.98        1659.96       3089.16       4518.36       5947.56
7/8    VDD   375.65       954.36        2383.56       3812.76       5241.96
1/8    VSS   166.63       576.36        2005.56       3434.76       4863.96
3/8    VSS   265.00       1281.96       2711.16       4140.36       5569.56
5/8    VSS   43.69        1634.76       3063.96       4493.16       5922.36
7/8    VSS   363.36       929.16        2358.36       3787.56       5216.76
=====  ====  ===========  ============  ============  ============  ============

Tap x in um in the top's coordinates, from the ``tap`` lines of the power grid
stage's logs of both levels (``logs/pdn.log``). Each tap stands under its
rail's centre at the y of the table above. The slice's own analysis takes the
top's band as laid out (15.78 um), and the project's floorplan check fails if
the two differ. In release 1.1 the slice's analysis assumed a 12 um band, so
its taps stood 0.5 to 3.3 um south of the rails' centres. In the slice's own
coordinates the taps are at x 183.00 (1/8), 535.80 (7/8), 888.60 (3/8) and
1241.40 (5/8) for VDD and 157.80, 510.60, 863.40 and 1216.20 for VSS. The tap
x positions follow the slice's width and the west region's stripe pitch,
which can move with any new run, so take them from the logs of the run that
you integrate.

==============  ====================  =====================  ===================
Region          TopMetal1 stripe      TopVia2 array per tap  Design tap current
==============  ====================  =====================  ===================
slice           9.0 um at 50.4 um     4 x 9 cuts             18.8 mA
west region     4.0 um at 24.59 um    2 x 9 cuts             5.7 mA
==============  ====================  =====================  ===================

An array has its short side across the stripe and nine cuts along it, which
is why a rail must be at least 17.6 um wide. Four cuts fit across a 9 um
stripe but only two across the west region's 4 um stripes. There the 18 cuts
drop 0.70 mV (0.058% of 1.2 V) at 5.7 mA, and a slice tap's 36 cuts drop
1.15 mV (0.096%) at 18.8 mA. The design currents and these drops are for 1.25
times the scan-shift load of run signoff-first, as derived in Chipinge-VA
design plan, Power. No log of run scan-pins gives a current for each tap. Its
IR check's power reports give less load: 60.97 mW in a slice and 17.97 mW at
the top in scan shift. At 1.25 times and 1.2 V that is 63.5 mA a slice and
18.7 mA at the top, or 15.9 mA and 4.7 mA a tap if four taps of a net share
it evenly.

IR drop
~~~~~~~

The specification's limit is 2% of the supply per rail, static, at 1.25 times
the heavier of full-throughput operation and scan shift with random fill. The
analyses of both levels feed their grids at the taps on TopMetal1, and the
specification's limit is shared between the levels and the arrays as below.
The drop in the chip's rails up to the arrays lies outside these shares.

======================  ======  ======  ==========================================
Share                   Limit   Latest  Source
======================  ======  ======  ==========================================
slice grid              1.5%    1.197%  IR check, scan shift, VSS, scan-pins
top grid                0.5%    0.347%  IR check, operation, VSS, scan-pins
TopVia2 array of a tap  0.1%    0.096%  calculation for a slice tap, above,
                                        at run signoff-first's 18.8 mA
======================  ======  ======  ==========================================

The IR check (``make CHECK_STAGE=final check-ir``) solves both levels at the
typical corner. On the final layouts of run scan-pins, with the scan chains
stitched, ``scripts/ir_check.py`` reports these drops at 1.25 times the load:

===============  ==========  ==========  ==========  ==========
Level            func VDD    func VSS    shift VDD   shift VSS
===============  ==========  ==========  ==========  ==========
``va_slice``     0.848%      0.553%      1.106%      1.197%
``chipinge_va``  0.344%      0.347%      0.277%      0.259%
===============  ==========  ==========  ==========  ==========

The maps of the worst rail of each level, from the same run, and how to read
and remake them, are in IR drop maps, Latest maps. In the slice the worst rail
is VSS in scan shift, with its worst pin near the east edge at (1385.2,
294.5). At the top it is VSS in operation, with its worst pin at the clock
buffer ``clkbuf_0_clk`` in the north band at (2951.8, 1220.5).

.. image:: images/ir_va_slice.png
   :width: 620
   :alt: IR drop map of va_slice, scan shift, VSS, run scan-pins

.. image:: images/ir_chipinge_va.png
   :width: 740
   :alt: IR drop map of chipinge_va, operation, VSS, run scan-pins

Sign-off's own analysis of the operating workload, without the 1.25 factor,
gave 0.23% in the slice and 0.14% at the top against 1.2% and 0.4% (run
outline-targets). That run's layouts had no scan chains, and its SRAM enables
were not yet held off in shift.

Test access
-----------

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except for
the edge on which it updates (Chipinge-VA interface, Memory BIST). After ``tap_trst_n`` or five
``tck`` cycles with ``tap_tms`` high the instruction is ``IDCODE``. Data
registers shift least significant bit first.

================  ===========================  ==========================================
Instruction       Code                         Data register
================  ===========================  ==========================================
``IDCODE``        0001                         32 bits, 0x3C5A_0C0B (version 3)
``MBIST_CTRL``    1000                         22 bits, read and write
``MBIST_STATUS``  1001                         22 bits, read only
``BYPASS``        1111 and every unused code   1 bit
================  ===========================  ==========================================

The TAP's registers are on ``tck`` and off the chains, so the TAP works in
every mode.

Scan chains
~~~~~~~~~~~

There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``, all on ``clk``.
Chains ``4k`` to ``4k + 3`` pass through ``u_slice<k>``, about a quarter of
its flip-flops each, and every chain also holds a sixteenth of the top's scan
flip-flops. A chain starts on a falling-edge SRAM input register of the
matcher, so a bit driven on ``scan_in[i]`` is taken at the falling edge of
the same cycle. It ends on a rising-edge flip-flop that drives
``scan_out[i]``.

1. Raise ``scan_mode`` with ``rst_n`` and ``tap_trst_n`` high.
2. Shift at 50 MHz with ``scan_en`` high. ``scan_en`` is registered once at the
   top before it reaches both levels, so the chains shift from the first rising
   edge after the one that samples ``scan_en`` high. Model it in your pattern
   generator as one pipeline stage on ``scan_en``.
3. Capture at 125 MHz with ``scan_en`` low. Capture starts on the first edge
   after the one that samples ``scan_en`` low. Keep the 20 ns period for the
   cycle after the edge that samples ``scan_en`` low, because the registered
   enable's fall is timed only at the shift period.

While the registered ``scan_en`` is high, the enables of all 18 SRAMs are held
low, so no SRAM is read or written in shift and their contents and read data
stay as they were. In capture each SRAM acts on what its pin registers hold.

In run scan-pins a chain holds 1,081 to 1,088 cells and takes 1,072 to
1,086 shift cycles, 1.31% apart. Each chain has a head of
83 or 84 flip-flops and a tail of 82 or 83 at the top, and its share of the
slice: 907 flip-flops in the slice's first tour (chains 0, 4, 8 and 12) and
918 or 919 in the others. A lockup latch ends every crossing between the top
and a slice: the head's latch stands in the north band beside the slice's
``scan_in``, and the tour's latch beside the slice's ``scan_out``. The first
tour also has 7 latches ahead of runs of falling-edge SRAM input registers,
so chains 0, 4, 8 and 12 hold 9 latches and the others two. A latch holds no
bit of its own and shares the position of the flip-flop before it, so a chain
takes one shift cycle for each of its flip-flops (chain 0 holds 1,083 cells
and takes 1,074 cycles).

Take the lengths for your patterns from the scan-cell map of the final run,
which ``make scan-map`` writes to ``build/scan/scan_map_final.csv``. It lists
every scan cell with its chain, position, instance, master, clock edge and
location in the top's die coordinates, as described in Scan chains in the
layout, Scan-cell map. The bit in the cell at position ``p`` of a chain of
``L`` positions leaves ``scan_out`` after ``L - 1 - p`` shift cycles.

The chain check (``make check-scan``) of run scan-pins passes on the
chains' trace, structure, coverage (17,305 scan flip-flops), balance, bit
order, ends and scan wiring (331.1 mm of 8,461.1 mm of routed signal wire,
3.91% against the specification's 4%), and all 17,365 cells agree with the
map. The shift simulation of the same final netlists (``make
sim-scan-netlist``) passes on all 16 chains, with all 17,365 mapped cells
checked at every shift.

Scan does not cover the reset network, because both resets are held high in
the scan modes. It does not cover the TAP's registers on ``tck`` or the SRAM
arrays either. The memory BIST tests the arrays.

Memory BIST
~~~~~~~~~~~

A run tests all 18 SRAMs at once with March C- at 125 MHz. Run it in the mbist
mode (``scan_mode`` and ``scan_en`` low):

#. Reset the TAP with ``tap_trst_n`` or five cycles of ``tap_tms`` high, and
   check ``IDCODE``.
#. Write ``MBIST_CTRL`` with ``start`` 0, then with ``start`` 1, adding
   ``inject`` and a location to plant a fault. The rising start clears
   ``done``, holds ``s_axis_tready`` low and drops the voxels in flight.
#. Poll ``MBIST_STATUS`` until ``done`` is 1, about 5,200 ``clk`` cycles
   later, and read ``fail`` and the location of the first failing read.
#. Pulse ``rst_n`` to return to operation. The result stays readable until
   the next start or a TAP reset. Write ``start`` 0 before the next run.

================  ======  ==========  ===============================================
Register          Bits    Field       Content
================  ======  ==========  ===============================================
``MBIST_CTRL``    0       ``start``   A rising level starts a run
``MBIST_CTRL``    1       ``inject``  Flip one bit on every write at the location
``MBIST_CTRL``    6:2     ``macro``   Macro of the planted fault
``MBIST_CTRL``    15:7    address     Address of the planted fault
``MBIST_CTRL``    21:16   ``bit``     Bit of the planted fault
``MBIST_STATUS``  0       ``done``    The run has finished and the fields are valid
``MBIST_STATUS``  1       ``fail``    At least one read differed
``MBIST_STATUS``  6:2     ``macro``   Macro of the first failing read
``MBIST_STATUS``  15:7    address     Address of the first failing read
``MBIST_STATUS``  21:16   ``bit``     Lowest failing bit of that read
================  ======  ==========  ===============================================

Macro ``4 x k + m`` is window memory ``m`` of ``u_slice<k>`` (0 frame A even
lines, 1 frame A odd, 2 frame B even, 3 frame B odd), and 16 and 17 are the
matcher's reference and search memories. With ``fail`` 0 the location fields
are 0. The rule for the first failing read is in Chipinge-VA interface, Memory
BIST.

``make sim-bist-netlist`` runs the BIST through the TAP on the final netlists
of both levels, 19 runs in one simulation: one clean and one with a fault in
each macro. It writes ``build/sim/bist-netlist.log`` and one log per run in
``build/sim/bist-netlist/``, which you can take as the hand-off record. On the
final netlists of run scan-pins all 19 runs passed, and every run was done
within 5,462 ``clk`` cycles of its start. The netlist simulations use the
kit's models without timing.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels carry groups of spare gates for a fix in the
metal layers alone: 52 groups in each slice and 40 at the top, each holding
an ``sg13g2_inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``mux2_1``, ``xor2_1``, ``buf_4`` and a plain ``dfrbpq_1``, with its inputs tied low through tie cells of its own and its
outputs open. Every logic cell stands within 102.2 um (slice) and 104.7 um
(top) of a spare of each kind, and the top's band cells within 243.1 um,
against the spare check's 110 um and 260 um. A spare flip-flop's clock and
reset are tied low, so a fix that uses one joins its clock pin to a clock
leaf in metal. The instances are named ``spare_<group>_<kind>`` and listed in
the spare-cell map of each level's views. Chipinge-VA design plan, Spare
cells, gives the mix and its derivation.

The IDCODE version (bits 31:28) comes from four tie cells,
``u_tap.u_version.u_bit0`` to ``u_bit3``, each held in place with a spare tie
of the other value (``spare_version_<bit>_<tiehi|tielo>``) 1.92 um away.
A metal-only revision steps the version by joining a bit's net to its spare
tie instead. The RTL's ties must be changed to match, or the equivalence
proof of the revised netlist fails.

Release 1.3
-----------

Release 1.3 is a revision of release 1.2's metal layers alone
(Chipinge-VA design plan, Metal revision). To the neighbours of the block it
changes only the IDCODE, which reads 0x3C5A_0C0B (version 3): bit 0 is
driven by ``spare_version_0_tiehi`` and ``u_tap.u_version.u_bit0`` is left
open. The outline, the pins and their order, the ports and every cell are
those of release 1.2, and sign-off's frozen check holds them. The slice's
abstract and timing views are written again from its revised layout; its
pins are unchanged. The four slice instances take the slice's new masks
(Metal1 to Metal3, Via1 and Via2), and the top remakes Metal1 to Metal5 and
Via1 to Via4. Inside the top, the east branch of the clock net
``clknet_2_1_0_clk`` is drawn anew, so that ``clkbuf_3_3_0_clk/A`` keeps the
0.5 ns clock transition limit; on the flow's parasitics at the slow corner
the output of ``clkbuf_3_3_0_clk`` rises 0.165 ns earlier and that of
``clkbuf_3_2_0_clk`` 0.107 ns later than in release 1.2, with the registers
below them (run clock-slew). The port budgets count from the registers' mean clock arrival,
and sign-off holds them. The behaviour that the revision mends, and what parts of
releases 1.0 to 1.2 do in those cases, are in Chipinge-VA interface,
Releases 1.0 to 1.2.

``make eco-handoff`` collects release 1.3's views in ``build/eco/views/LEVEL``
with the files of the table below. Its spare-cell maps carry a ``state``
column that marks the spares the revision used.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views/LEVEL``,
where ``LEVEL`` is ``chipinge_va`` or ``va_slice``.

==================  ==================================  ============================================
View                File                                Content
==================  ==================================  ============================================
GDS                 ``LEVEL.gds``                       Final layout with the kit's cells and SRAMs.
                                                        The top's contains the slice's own GDS
LEF                 ``LEVEL.lef``                       Abstract of the final layout
Liberty             ``LEVEL_slow.lib``, ``_typ``,       Timing model, each written in a session with
                    ``_fast``                           that corner alone loaded
Netlist             ``LEVEL.v``                         Final netlist. The top's instantiates
                                                        ``va_slice`` four times
SPEF                ``LEVEL_slow.spef``, ``_typ``,      One extraction, capacitance scaled by 1.12,
                    ``_fast``                           1.0 and 0.88
SDC                 ``func.sdc``, ``shift.sdc``,        One file per mode, each reading
                    ``capture.sdc``, ``mbist.sdc``,     ``common.sdc``
                    ``common.sdc``
Spare-cell map      ``LEVEL_spares.csv``                Every spare cell and version tie: instance,
                                                        cell, group, x, y and orientation in die
                                                        coordinates (um), from the final DEF
Pin order           ``build/views/pin_order.csv``       From ``make pin-order``
Scan-cell map       ``build/scan/scan_map_final.csv``   From ``make scan-map``
BIST logs           ``build/sim/bist-netlist.log``      From ``make sim-bist-netlist``
==================  ==================================  ============================================

The constraints take their port budgets from ``at_mean_arrival``, a procedure
of the sign-off installation, so to read them elsewhere you must provide it or
put a fixed clock latency in its place.

===========  =================  ===================  ====================
Corner       Standard cells     SRAMs                Extraction scale
===========  =================  ===================  ====================
slow         1.08 V, 125 C      1.08 V, 125 C        1.12
typ          1.20 V, 25 C       1.20 V, 25 C         1.0
fast         1.32 V, -40 C      1.32 V, -55 C        0.88
===========  =================  ===================  ====================

The kit's SRAM Liberty has exactly these three corners for both macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``),
so no timing figure rests on a typical-only SRAM model. The fast views pair
cells at -40 C with SRAMs at -55 C, the only fast SRAM corner in the kit. Power
and IR figures use the typical corner alone. In the SRAMs' Liberty the power
follows the clock alone, so the IR analysis cannot show the SRAM enables held
off in shift.

These figures rest on the slice's abstract rather than its layout:

* The top's timing uses the slice's Liberty, so its slack leaves out the paths
  inside the slice. Only the flat timing of both levels covers them.
* The top's routing and its flow checks see the slice as its LEF.
* The top's IR analysis takes the slice's power from its views.
* Neither the slice's LEF nor the SRAMs' LEFs carry antenna values. The flow
  adds an antenna diode on each net that crosses a slice's edge, and the
  antenna check of each level does not see across that edge.

======================  =====================  ==========  =========  ==========  =========
Timing                  Mode                   Setup slow  Hold slow  Setup fast  Hold fast
======================  =====================  ==========  =========  ==========  =========
``va_slice``, flow      func                   +0.148      +0.337     +0.943      +0.102
``va_slice``, flow      shift                  +2.033      +0.337     +3.709      +0.102
``chipinge_va``, flow   func                   +0.157      +0.324     +2.140      +0.105
``chipinge_va``, flow   shift                  +0.938      +0.324     +1.403      +0.097
flat, both levels       func, capture, mbist   +0.130      +0.313     +2.164      +0.094
flat, both levels       shift                  +0.926      +0.313     +1.400      +0.094
======================  =====================  ==========  =========  ==========  =========

Worst slack in ns of run scan-pins. The flow rows are the final stage of each
level on its own, which times the func and shift modes with the SRAMs'
Liberty and, at the top, the slice's. The flat rows are the
layout checks' flat timing of both levels (``make CHECK_STAGE=final
checks``), with each slice's own netlist and parasitics in place of its
Liberty. The three 8 ns modes give the same worst slack there. The flat
timing passes in every mode and corner, with a clock skew of 0.743 ns at the
slow corner and 0.348 ns at the fast corner against the check's 0.8 ns, and
with every driver annotated (the 2,236 open outputs of the spare gates
apart). The worst skew at the slow corner is between ``u_slice2``'s output
latch ``scan_lockup_s3`` and the band's latch ``scan_lockup_h10``.

The flow repairs setup in the shift mode as well, which includes the trees
from the single ``scan_en`` register to both levels. The routed repair mends
only the hold ends that miss, not those under its 0.05 ns margin, so a hold
slack between 0 and 0.05 ns can stay in a layout. In run scan-pins the lowest
is +0.094 ns (flat, fast corner). The flow's own timer reads the
slew of a long net far lower than sign-off's (1.61 against 4.26 ns on a
3.4 mm hop in run scan-search), so sign-off's slack and electrical checks
(``signoff run --only slack,electrical``) judge each layout as well. On the
layouts of run scan-pins they pass at both levels, with setup +0.241 ns and
hold +0.121 ns in the slice and +0.229 ns and +0.108 ns at the top.

Not checked
-----------

These have not been run on the layouts of run scan-pins, or not at all:

* Simulation of the netlists with cell and SRAM timing. Every netlist
  simulation so far uses the kit's models without timing.
* The chip's TopMetal2 rails and TopVia2 arrays, which are not drawn in either
  layout. Their width and cut counts are requirements, and the arrays' drop is
  a calculation.
* The stricter antenna deck on the top's GDS. The kit's own deck misses
  violations where only a higher metal joins the driver.
* The whole sign-off. Only its slack and electrical checks have run on the
  layouts of run scan-pins. The last whole sign-off, of run metal-base (flow
  inputs of commit ``c65fd7e``), gave SIGNOFF PASS at both levels.
* DRC and LVS of the merged GDS as one flat layout. Sign-off checks each
  level on its own: the top with the slices and SRAMs as black boxes, and the
  slice with its SRAMs as black boxes. Its DRC in run scan-search notes that
  metal density was not checked.
* IR drop with the SRAM enables held off in shift, which the SRAMs' Liberty
  cannot show.

