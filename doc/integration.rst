Chipinge-VA integration
=======================

Chipinge-VA is the volume assembler of the breast ultrasound chip, built in IHP
SG13G2 for a 125 MHz core clock. It takes pairs of ultrasound frames, one
lateral A-line at a time, from the frame-store DMA on a 64-bit AXI4-Stream,
registers frame B against frame A, and sends four Cartesian output planes per
frame pair to the volume writer on a second 64-bit AXI4-Stream. You place it as
a hard block ``chipinge_va``, a 5:1 strip between the DMA on the north and the
volume writer on the south. It contains four hardened partitions
(``u_slice0`` to ``u_slice3``, west to east), 18 SRAMs, 16 scan chains and a
memory BIST that you start through a TAP. The current floorplan is
6303.36 x 1261.06 um. The outline is fixed at RTL freeze, and until then the
coordinates on this page will move while the pin order and the rules stay.

Hand-off views
--------------

``make views`` collects the views of both levels in ``build/views``. Corners
are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C), and
modes are func, shift, capture and mbist.

==================  ============================================  ======================
View                File in ``build/views``                       Made by
==================  ============================================  ======================
GDS                 ``LEVEL/LEVEL.gds``                           ``make views``
Netlist             ``LEVEL/LEVEL.v``                             ``make views``
SPEF per corner     ``LEVEL/LEVEL_slow.spef``, ``_typ``,          ``make views``
                    ``_fast``
SDC per mode        ``LEVEL/func.sdc``, ``shift.sdc``,            ``make views``
                    ``capture.sdc``, ``mbist.sdc``, and
                    ``common.sdc`` that each of them reads
LEF                 ``LEVEL/LEVEL.lef``, the abstract             ``make views``
Liberty per corner  ``LEVEL/LEVEL_slow.lib``, ``_typ``,           ``make views``
                    ``_fast``, each written in a session with
                    that corner alone loaded
Scan-cell map       ``build/scan/scan_map_final.csv``, one row    ``make scan-map``
                    per scan cell
BIST logs           ``build/sim/bist-netlist.log``, and one log   ``make
                    per run in ``build/sim/bist-netlist/``        sim-bist-netlist``
Pin order           ``pin_order.csv``                             ``make pin-order``
==================  ============================================  ======================

``LEVEL`` is ``chipinge_va`` or ``va_slice``. GDS, netlist and SPEF come from
the final stage of the routed levels (run signoff-first). The top
netlist instantiates ``va_slice`` four times, so you time the block either
flat, with the slice netlist and SPEF in each instance, or with the slice's
Liberty. The SPEF of each corner is one extraction with its capacitance scaled
by 1.12 (slow), 1.0 (typ) and 0.88 (fast), because the PDK gives one
extraction model. The constraints take their port budgets from the mean clock
arrival at the block's own registers through ``at_mean_arrival``, a procedure
of the sign-off installation, so you must provide it, or a fixed latency in
its place, to read them elsewhere.

Ports
-----

===================================  ===  ======  =====  =================================================
Port                                 Dir  Width   Edge   Timing
===================================  ===  ======  =====  =================================================
``clk``                              in   1       north  125 MHz, 50 MHz in scan shift
``rst_n``                            in   1       west   asynchronous assertion, at least 4 ``clk`` cycles
``s_axis_tdata``                     in   64      north  4.0 ns external of 8 ns
``s_axis_tuser``                     in   2       north  4.0 ns external of 8 ns
``s_axis_tvalid``, ``s_axis_tlast``  in   1 each  north  4.0 ns external of 8 ns
``s_axis_tready``                    out  1       north  4.0 ns external of 8 ns
``m_axis_tdata``                     out  64      south  3.6 ns external of 8 ns, from flip-flops
``m_axis_tuser``                     out  2       south  3.6 ns external of 8 ns, from flip-flops
``m_axis_tvalid``, ``m_axis_tlast``  out  1 each  south  3.6 ns external of 8 ns, from flip-flops
``m_axis_tready``                    in   1       south  3.6 ns external of 8 ns
``scan_in``                          in   16      west   8 ns external of 20 ns in shift
``scan_out``                         out  16      west   8 ns external of 20 ns in shift, from flip-flops
``scan_en``, ``scan_mode``           in   1 each  west   8 ns external of 20 ns in shift
``tck``                              in   1       west   up to 20 MHz, asynchronous to ``clk``
``tap_tms``, ``tap_tdi``             in   1 each  west   20 ns external of 50 ns, rising ``tck``
``tap_tdo``                          out  1       west   20 ns external of 50 ns, falling ``tck``
``tap_trst_n``                       in   1       west   asynchronous, at least one ``tck`` cycle
===================================  ===  ======  =====  =================================================

Every minimum delay is 0 ns. The constraints assume an ``sg13g2_buf_4`` driving
each stream input and 10 fF on each stream output, and an ``sg13g2_buf_2`` and
20 fF on the scan and TAP pins. The function of every port is given in
Chipinge-VA interface, Ports.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and is distributed by the
block's own tree. Port budgets count from the mean arrival of ``clk`` at the
top's own registers, not from the pin. In the current clock tree those
registers are clocked about 2.8 to 3.4 ns after the pin at the slow corner
(run record Layout checks after the clock tree), so you must balance the DMA
and the volume writer against that arrival. ``tck`` is asynchronous to
``clk``, and the only crossings are the BIST start and done levels, each
through a two-stage synchronizer inside.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer, so the logic leaves reset on the second rising edge of ``clk``
after ``rst_n`` rises, and the first beat offered in the next cycle is taken.
``tap_trst_n`` resets only the TAP and its BIST result. The exact reach of
each reset is in Chipinge-VA interface, Resets.

Streams
-------

Both streams follow AXI4-Stream at one beat per ``clk`` cycle. The block
registers every ``s_axis`` input within about 200 um of its pin, and the DMA
has 4.0 ns of the 8 ns cycle for its clock-to-output and the wire. Every
``m_axis`` output leaves a flip-flop directly, and the volume writer has
3.6 ns for the wire and its own setup. ``s_axis_tready`` and
``m_axis_tready`` carry the same budgets as their streams. The block may lower
``s_axis_tready`` at any time, and it never withdraws an output beat before it
is taken. Line, pass and configuration formats are in Chipinge-VA interface,
Input stream and Output stream.

Pin order
---------

``make pin-order`` reads the latest top DEF (final, else route, global route,
clock, scan stitching or placement) and writes ``build/views/pin_order.csv``
with one row per signal pin: edge, order along the edge, pin, direction,
layer and centre in um. Order runs from west to east on the north and south
edges and from south to north on the west edge. It refuses a DEF in which a
stream, test, TAP or clock pin is off its planned edge, and then writes
nothing. ``make pin-order-selftest`` shows it refusing a generated set of
misplaced pins.

The table below was written from the summary that it printed at commit
d5ce03a, where it read the top's clock tree stage, ``build/chipinge_va/clock.def``
(SHA-256 beginning b5d09fc53f1156fd). The pins in it were placed by the
floorplan stage as the script has stood since commit 02f1449, and the
placement stage DEF holds exactly the same pins.

=====  ========  ============================  ==============================  =============================
Edge   Layer     First pin                     Last pin                        Order
=====  ========  ============================  ==============================  =============================
north  Metal2    ``s_axis_tdata[0]``,          ``s_axis_tvalid``, x 185.28     ``tdata[0]`` westmost to
                 x 120.00                                                      ``tdata[63]``, ``tlast``,
                                                                               ``tready``, ``tuser[0]``,
                                                                               ``tuser[1]``, ``tvalid``
north  Metal2    ``clk``, x 3151.68            ``clk``                         alone at the strip's centre
south  Metal2    ``m_axis_tdata[0]``,          ``m_axis_tvalid``, x 185.28     as on the north edge
                 x 120.00
west   Metal3    ``rst_n``, y 611.10           ``scan_out[15]``, y 648.48      ``rst_n``, ``scan_en``,
                                                                               ``scan_mode``, ``tck``,
                                                                               ``tap_tdi``, ``tap_tdo``,
                                                                               ``tap_tms``, ``tap_trst_n``,
                                                                               ``scan_in[0:15]``,
                                                                               ``scan_out[0:15]``
=====  ========  ============================  ==============================  =============================

The stream pins stand at a 0.96 um pitch, centred over the 306.64 um west
region. The north and south sequences are the same, which puts bit ``k`` of
the input and of the output stream at the same x. The east edge has no pins.

Power
-----

The block has one supply pair, VDD and VSS, and its pins are on TopMetal1.
TopMetal2 belongs to the chip, and the block has no shapes on it. The chip runs
two VDD and two VSS TopMetal2 rails east to west over the block, one pair at a
quarter and one at three quarters of its height, with VDD 15 um below and VSS
15 um above each line. Each rail is tapped through TopVia2 at five points,
the centre of the west region and the centre of each slice, onto the
TopMetal1 stripe nearest each point. The power grid stage prints the taps
(``tap`` lines in its log), and the current database gives:

======  ===================  ======================================================
Rail    y (um)               Tap x (um)
======  ===================  ======================================================
VDD     300.26 and 930.79    140.72, 1029.88, 2531.56, 4033.24, 5534.92
VSS     330.26 and 960.79    165.92, 1055.08, 2556.76, 4058.44, 5560.12
======  ===================  ======================================================

The specification's IR limit is 2% of the supply per rail, static, at 1.25
times the heavier of full-throughput operation and scan shift with random
fill. The drops of the two levels add, so the limit is shared as 1.5% for the
slice and 0.5% for the top, each fed only at these taps. The block's figures
therefore start at the taps, and the drop in the chip's rails up to the taps
is outside this budget. The latest estimate (run record Layout checks after
the clock tree) is about 141 mW in operation and 318 mW in scan shift at the
typical corner, and neither level meets its share yet.

Scan test
---------

The block has 16 chains from ``scan_in[i]`` to ``scan_out[i]``, all on
``clk``. Shift at 50 MHz (20 ns) with ``scan_mode`` high, and capture at speed
(8 ns) with ``scan_mode`` high and ``scan_en`` low. ``scan_mode`` hands the
core reset straight to the ``rst_n`` pin, bypassing the synchronizer, so keep
``rst_n`` high through shift and capture unless you test the reset itself.
``scan_en`` opens the matcher's clock gate while the chains shift. It also
holds the enables of all 18 SRAMs low, so during shift no SRAM is read or
written, and their contents and read data stay as they were. In capture,
with ``scan_en`` low, each SRAM acts on whatever its pin registers hold.

Each chain starts on a falling-edge register of the matcher beside the
``scan_in`` pins, so a bit presented at ``scan_in[i]`` is taken at the falling
edge of the cycle in which it is driven. The scan-cell map gives every cell's
position counted in shift cycles from ``scan_in``, and the chains are 1,077 to
1,082 cycles long (run signoff-first).

``scan_en`` is registered once inside before it spreads over the strip. The
chains shift from the first rising edge after the one that samples
``scan_en`` high, and capture on the first edge after the one that samples it
low. Model it in your pattern generator as one pipeline stage on
``scan_en``, so every shift and capture window starts one cycle after the pin
changes. ``scan_out`` is driven from rising-edge flip-flops. The TAP's
registers are on ``tck`` and stay off the chains, so the TAP works in every
mode.

The first stitching of the placed layout (run record First scan stitching)
gives chains of 1,110 to 1,113 shift cycles (1,118 to 1,121 cells with 8
lockup latches each), 0.27% apart. The slice has since gone from three lanes
to two, so the final chains will be shorter. Take the lengths for your
patterns from the scan-cell map of the final databases, whose columns are
described in Scan chains in the layout, Scan-cell map. The bit in the cell at
position ``p`` of a chain of ``L`` positions leaves ``scan_out`` after
``L - 1 - p`` shift cycles.

Memory BIST
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instructions are ``IDCODE`` (0001, code 0x1C5A_0C0B), ``MBIST_CTRL`` (1000),
``MBIST_STATUS`` (1001) and ``BYPASS`` (1111 and every unused code). Data
registers shift least significant bit first. The fields of both 22-bit BIST
registers and the macro numbering are in Chipinge-VA interface, Memory BIST.

Run BIST with ``clk`` at 125 MHz and ``scan_mode`` and ``scan_en`` low:

#. Reset the TAP with ``tap_trst_n`` or five cycles of ``tap_tms`` high, and
   check ``IDCODE``.
#. Write ``MBIST_CTRL`` with ``start`` 0, then with ``start`` 1, adding
   ``inject`` and a location if you want a fault. The rising start clears
   ``done``, holds ``s_axis_tready`` low and drops the voxels in flight.
#. Poll ``MBIST_STATUS`` until ``done`` is 1, which takes about 5,200 cycles of
   ``clk``, and read ``fail`` and the location of the first failing read.
#. Pulse ``rst_n`` to return to operation. The result stays readable until the
   next start or a TAP reset. Write ``start`` 0 before the next run.

On the synthesized netlists every run finished within 5,463 cycles, and both
injected faults were reported at their macro, address and bit (run record
Memory BIST on the netlists). The log of the routed netlists is not yet
produced.
