Base for metal-only revisions
=============================

Release 1.1 had no spare cells, and its IDCODE version was hard-wired logic,
so it could not take a fix in metal alone. This run lays both levels out
again with the spare groups of run spares and the IDCODE version ties, and
mends in the same layouts the flow faults that release 1.1 listed. Each
round rebuilt both levels in the main build with eight threads from the
flow inputs of its commit (``make all``), and was judged by the stage logs,
the project's own checks and ``signoff run --only slack,electrical`` at both
levels.

=====  ===========  =====================================================  ==============================
Round  Commit       Change                                                 Outcome
=====  ===========  =====================================================  ==============================
1      ``6fb58ad``  ports held through the clock stage's repairs; slew     scan stitch stops: a held net
                    limits; hop repeater chains; slice reset tree          takes no new pin (ODB-0373)
2      ``eefbcd4``  hop nets held once every pin is joined                 top setup -1.519 ns on the tail
                                                                           from ``u_slice3``; 1.46 ns
                                                                           slews between slices; 44 and
                                                                           104 slice ports bare again
3      ``21cd0b1``  port buffers held too; ``sg13g2_buf_8`` repeaters      own flow passes; sign-off
                    every 800 um; east chain outputs loaded with 0.25 pF;  ``--only``: top PASS, slice
                    spare cells and version ties merged                    electrical fails on tie-net
                                                                           slews (1.373 ns, 45 pins);
                                                                           flat check fails on open
                                                                           spare outputs and 4 dead cells
4      ``d6fbeea``  ties spread eight pins a cell; dead cells removed;     own checks pass but scan
                    output ports given buffers of their own                wiring; clean-clone sign-off
                                                                           fails the slice's structure
                                                                           and equivalence (loops
                                                                           through its scan outputs)
5      ``c65fd7e``  an output port's new net keeps the port's name         see Results
=====  ===========  =====================================================  ==============================

Round 1: held nets
------------------

The stitch holds each hop's repeaters and nets, so that repair neither
resizes a repeater nor strings inverters behind it. A held net takes no new
pin, so the nets are now held once the stitch has joined every pin.

Round 2: repeaters, slews and ports
-----------------------------------

With ``sg13g2_buf_4`` every 500 um, the tail from ``u_slice3``'s
``scan_out[3]`` to ``u_output_merger.skid_data[60]`` took 14 repeaters and
4.4 ns for 5.9 mm, and missed setup at its rising-edge register by 1.5 ns:

::

     2    0.042    0.088    1.738    6.631 ^ u_slice3/scan_out[3] (va_slice)
     1    0.045    0.094    0.215    6.847 ^ scan_hop_266/X (sg13g2_buf_4)
     ...
     1    0.123    0.209    0.381   11.043 ^ scan_hop_279/X (sg13g2_buf_4)
                                    -1.519   slack (VIOLATED)

An ``sg13g2_buf_8`` drives 800 um of wire in about 0.27 ns at the slow
corner, 0.34 ns a millimetre against 0.62 for the smaller repeater, so long
hops now use it.

The top's final report showed ``cfg_out_data[27]`` of each slice at 1.46 ns
across its channel against the new 1.2 ns limit. The next slice's west inputs
carry up to 0.24 pF in its timing view, because their wires cross the SRAM
column, while the slice's constraints loaded the east outputs with 10 fF. They
are now loaded with 0.25 pF.

Holding the ports' nets through the clock stage's repairs left 44 slice ports
bare after them and 104 after the global-route repairs: repair still took
the buffers themselves out. The port buffers are now held as well.

Round 3: ties, dead cells and open outputs
------------------------------------------

Sign-off's electrical check failed the slice on 45 reset pins at 1.373 ns:

::

   slew/func/slow_1p08V_125C 45 pins over; worst
   u_window.g_memory[0].u_sram.rdata[4]$_DFF_P_/RESET_B 1.373 ns (at most 1.2)

These are registers without reset, whose reset pins synthesis ties high from
one tie cell (872 pins in the slice, 1,512 at the top). Placement's repair
buffered that net as a tree whose leaves spanned the SRAM channels (an
``sg13g2_inv_1`` on 213 fF). The placement stage now takes such a tree out
and gives each group of up to eight nearby pins in one fence a tie cell of
its own (112 in the slice, 189 at the top). The first try stopped the
placement stage, because taking a tie's buffers out changed the instance
list that the stage was walking; the ties are now collected first.

The project's flat timing check failed on parasitics: 2,252 drivers without
annotation. All but four were the spare gates' outputs, which are open and
have nothing to annotate. The check now counts open outputs apart and fails
only on a driver whose net has no parasitics. The other four were cells that
drove nothing, left by repairs; the global-route stage now removes them.

The top's 16 ``scan_out`` ports were buffered again at every stage. Each
shares its net with the last tail register's logic loads, and a buffer put
after the net's driver took the port along with those loads. A bare output
port now gets a buffer of its own.

Round 4: the port's name
------------------------

Round 4's layouts passed the flow and the project's checks, but a whole
sign-off of a clean clone failed the slice's structure check (four loops and
four nets with drivers that can fight) and its equivalence (loops only in
the final netlist), all through ``scan_out[0:3]``. A bare output port's new
buffer had left the port on a new net and the old net with the port's name,
and the written netlist joined the old net to the port again. The port's new
net now takes the port's name. That clean-clone run was stopped.

Results
-------

Round 5, main build (``make all`` from the flow inputs of ``c65fd7e``). The
figures of ``signoff run --only slack,electrical`` come from round 4's
layouts, whose final stage gave the same slack, chains and spare figures as
round 5's, since round 5 changed only a net's name.

==============================  ===================  ===================
Figure                          ``va_slice``         ``chipinge_va``
==============================  ===================  ===================
Bare ports after the clock      0 (81 in 1.1)        0 (28 in 1.1)
stage's repairs
Bare ports after the global     0 (110 in 1.1)       0 (68 in 1.1)
route's repairs
Flow setup slow / hold fast     +0.096 / +0.100 ns   +0.142 / +0.098 ns
Sign-off setup / hold           +0.188 / +0.107 ns   +0.131 / +0.113 ns
(``--only slack,electrical``)
Sign-off electrical             pass                 pass
Flow shift setup slow           +2.130 ns            +0.878 ns
Reset insertion, slow           1.101 ns (2.855)     --
Reset recovery slack, flow      +2.719 ns (+0.958)   --
Reset recovery / removal,       +2.754 / +0.293 ns   --
sign-off, func                  (+1.002 / +0.265)
Spare groups, area share        52, 1.69%            40, 2.18%
Farthest logic cell from a      103.5 um             105.8 um (band
kind                                                 239.8 um)
Placed utilization, final       66.3%                67.0%
Hold buffers                    1.53%                1.23% (flat 1.49%)
IR at 1.25x, worst rail         1.143% shift VSS     0.300% shift VDD
Die                             1399.20 x 1213.38    6110.36 x 1229.16,
                                                     4.971:1, 7,510,610
==============================  ===================  ===================

Flat timing: func, capture and mbist +0.049 ns setup and +0.100 ns hold,
shift +0.878 ns, skew 0.628 ns slow and 0.314 ns fast. Chains 1,072 to
1,086 shift cycles (1.31%). Scan wiring 343.5 of 8,454.7 mm, 4.06% against
4%, listed in ``signoff/pending``. BIST 19 of 19 runs, scan shift 16 of 16
chains with 17,373 cells probed, reset-X pass, IDCODE read as 0x2C5A0C0B
three times on the final netlist. Both final netlists are proved equal to
the RTL (slice 9 s, top 33 s). ``make check-spares`` and its self-test pass.

The top's sign-off setup figure is +0.131 ns, where release 1.1's read 0
from latch borrowing. The hop from ``u_output_merger.head_data[4]`` to
``scan_lockup_h14``, release 1.1's worst path, now keeps 0.358 ns with no
time borrowed (func, slow):

::

   Endpoint: scan_lockup_h14 (negative level-sensitive latch clocked by clk)
                                           0.3584   slack (MET)
   actual time borrow                      0.0000

The tail from ``u_slice3`` reaches its register with ``sg13g2_buf_8``
repeaters.

The slice's scan wiring share rose although its scan wire barely changed:
each slice copy lost 58.8 mm of signal wiring (1,942.9 to 1,884.1 mm), which
the spread tie cells and the planned reset tree account for in part; the
split was not measured.

CI's script (``.ci/run``) on a clean clone of ``e5e0ee3`` with an empty home
passed every step in 33 minutes 32 s, beside the whole sign-off run below.

Not checked
-----------

A whole ``make signoff`` from a clean clone of ``c65fd7e`` with an empty
build ran after round 5 with eight threads. Its final DEFs of both levels
had the same SHA-256 as the main build's (slice ``0eaeb9967b0423a7``, top
``600ea81eb650e6d3``). Every own check passed, the scan wiring as listed
in ``signoff/pending``, and the slice's run gave:

::

   PASS  coverage  lines 100 %, branches 99.545 %
   PASS  mutants   27 of 30 caught (all), 18 of 20 caught (control)
   PASS  gatesim   24 of 24 items passed
   PASS  ir        VDD 0.157 %, VSS 0.225 % (at most 1.2)
   SIGNOFF PASS va_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.188 ns, hold +0.107 ns, clock skew 0.200 ns and clock slew
109 ps, in 80 minutes. The top's run then gave SIGNOFF PASS chipinge_va: 30
passed (setup +0.131 ns, hold +0.113 ns, coverage 100% and 99.847%, mutants
27 of 30 and 18 of 20, sign-off IR 0.129%), in 41 minutes. Its
``runs/signoff.csv`` rows were not copied, so that file still holds release
1.1's figures. ``signoff run
--release`` was not run, since the scan wiring fails an own check. The
floorplan check, read on a final DEF, counts the spare flip-flops as plain
flip-flops outside the scan exclusions (40 at the top, 52 in the slice);
``make check-floorplan`` reads the placed DEFs, which do not hold them yet,
so it passes. The top's first global route and the route after repair have
369 to 380 gcell edges above the adjusted capacity, all with free tracks, as
in release 1.1 (357 to 373); detailed routing left no marker.
