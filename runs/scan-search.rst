Scan wiring by searched chain orders
====================================

Run closure-final left the scan wiring at 349.9 mm of 8,707.5 mm of routed
signal wire, 4.02% against the specification's 4%, after three attempts. This
run is the fourth attempt, and the sign-off failures that its first layouts
met. Each round rebuilt both levels in the main build with eight threads
from the flow inputs of its commit (``make all``), and read the final
databases with the commands named below. The placements of every round are
those of run closure-final, since nothing before the stitch stage changed.

=====  ===========  =====================================================  ==============================
Round  Commit       Change                                                 Outcome
=====  ===========  =====================================================  ==============================
1      ``69779d8``  searched chain orders (``5bbaba2``)                    scan wiring 3.87%; slice
                                                                           sign-off fails a port buffer
2      ``4fa3d87``  ports buffered again after repair on global routes     top sign-off fails setup on a
                                                                           scan hop by 0.071 ns
3      ``9196e74``  head latches beside the slices' scan inputs; the       top sign-off fails slew on two
                    ports' nets held through the repairs                   hops to those latches
4      ``4116aa3``  hop buffers held through timing repair                 every own check and
                                                                           ``--only slack,electrical``
                                                                           pass at both levels
=====  ===========  =====================================================  ==============================

Between rounds 1 and 2 the layout tool's own commands moved into
``tools/layout_hooks.tcl`` (commits ``fe61d2d`` and ``330f57f``). The main
build of ``330f57f`` gave final DEFs of both levels with the same SHA-256 as
round 1's (slice ``d2324be39e2544ce``, top ``91e011ded6d83f8c``).

Round 1: searched chain orders
------------------------------

Each path's order was the shortest of several starting orders, each improved
by 2-opt and by moves of runs of one to three flip-flops until no move
helped. Such an order is a local optimum. The plan now goes on from it with
an iterated local search: a kick swaps two neighbouring stretches within 40
positions, the same moves are tried around them, and the result is kept if
the whole path is shorter, two kicks a flip-flop from a fixed seed. Costs are
cached, and the paths are ordered in parallel processes, so the slice's
stitch stage still takes about 4 minutes with eight. On one tour of the
slice (919 flip-flops) the search gave 4.7% after 500 kicks and 5.8% after
1,000, against 1.4% in 20 minutes for the restarts that the scan layout
notes had tried before.

A different fourth attempt was priced first and not used. Tours 0 and 1 with
their ports on the slice's west edge, at the two SRAM channels, would each
take one channel and the logic beside it, and their hops would run down the
channels between the slices rather than along the band over the slice. On
the slice placement the plan prices those tours at 25.4 mm against 23.3 mm
for the present tours 0 and 1 (12 latches each; 13.3 mm for tour 0 with 20
or 24), about 2 mm more a slice, while the hops would save about 1 mm a
slice. The move of tour 0's pair to the west end of the north edge, which
run scan-wiring had proposed, needs a route from the north edge over
``u_window.g_memory[3]``, where Metal1 to Metal4 are the SRAM's, Metal5 runs
east-west and carries the SRAM grid, and TopMetal1 carries the slice's
stripes, so the route would go round the column and gain nothing.

The plan's own prices (half-perimeter from each scan input to the nearest pin
of its driving net), in mm:

==================================  ======  ======  ======  ======  =========  =========
Plan                                Tour 0  Tour 1  Tour 2  Tour 3  Slice      Top paths
==================================  ======  ======  ======  ======  =========  =========
run closure-final                   12.6    10.7    9.8     10.8    43.9       64.2
this run                            11.7    9.9     9.1     9.9     40.6       63.5
==================================  ======  ======  ======  ======  =========  =========

Tour 0 now holds 7 latches (20 before). ``make SCAN_STAGE=final
check-scan-pending`` gave 337.3 mm of 8,713.8 mm, 3.87%, and ``make
signoff`` from a clean clone of ``69779d8`` rebuilt the same layouts. Its
slice sign-off failed one item and was stopped after it:

.. code-block:: text

   FAIL  electrical   36 of 37 items passed, 445 s
         fail port_buffers: 1 ports meet logic with no buffer or pad
         between: fwd_in_frame

Repair on global routes had taken the input's buffer out and joined the
port to four loads. The flow had buffered bare ports only after stitching.

Round 2: ports buffered again
-----------------------------

After the repairs on global routes each level buffers again any port that
meets logic, with the antenna diodes kept on the port's side, and the routed
repair ran with the ports' buffers held. This buffered 87 ports of the slice
and 31 of the top. ``signoff run --only slack,electrical`` then passed the
slice and failed the top:

.. code-block:: text

   FAIL  slack        81 of 84 items passed
         fail setup/func/slow_1p08V_125C: -0.070537 ns (at least 0),
         scan_lockup_h7/Q to u_slice1/scan_in[3]

The head's lockup latch stood at the band entry. Open while the clock is
low, it launches on the falling edge, so the hop of 2.7 mm along the band to
the slice's first rising-edge flip-flop had half of the 8 ns cycle in func,
capture and mbist, where the slices' views time their scan inputs as any
other. The same paths had given +0.148 ns at sign-off in run closure-final
and -0.314 ns in an earlier layout. The slice's final report also showed two
outputs at 1.25 and 1.13 ns of slew against the flow's own 0.5 ns: the hold
repair on global routes had put a ``sg13g2_buf_1`` on the port's side of an
output's held buffer, about 1 mm from the pin.

Round 3: latches at the slices
------------------------------

Each head's latch now stands in the band beside its slice's ``scan_in``, so
the long hop runs from the head's last flip-flop to the latch, a whole cycle,
and only the short step into the slice keeps half a cycle. The repairs hold
the ports' own nets rather than their buffers, so no cell can go on the
port's side of a buffer, and the buffer may still be resized. Sign-off's
slack then passed at the top, but its electrical check failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst scan_lockup_h13/D
   4.26 ns (at most 2.507), scan_lockup_h15/D 2.989 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scan_hop_6/X
   314.3 fF (at most 300)

Setup repair had taken the hop buffer off the functional net of h13's last
flip-flop (``u_config_decoder.reply_count[3]``) and rebuffered the whole net
with inverters, which left 3.4 mm of band wire to the latch on one
``sg13g2_inv_8``. The flow's own timer gave 1.61 ns of slew at that pin, so
its final report did not show it; sign-off's gave 4.26 ns.

Round 4: hop buffers held
-------------------------

The stitch now holds every hop buffer that it creates, so the long scan
wire stays apart from the functional net through every later repair. ``make
SCAN_STAGE=final check-scan-pending``, ``make CHECK_STAGE=final checks``,
``make sim-netlist sim-scan-netlist``, ``make equiv-va_slice
equiv-chipinge_va``, ``make CHECK_STAGE=final IR_RUN=scan-search ir-maps``,
``make routed-images`` and ``signoff run --only slack,electrical`` at both
levels ran on its final databases and passed.

.. code-block:: text

   balance: PASS, cells 1081 to 1088 (0.65%), shift cycles 1072 to 1086
   (1.31%), 2 to 9 lockup latches, limit 2%
   wire parts: slice tours 166.4 mm (1.91%), top tours 103.6 mm (1.19%),
   hops 67.4 mm (0.77%)
   wire: PASS, scan 337.4 mm of 8706.3 mm, 3.88%, limit 4%

The hop wire from each head's last flip-flop to its latch now counts with the
top's tours, since no buffer joins it to a slice's pin; the hops are the
paths from the latches into the slices and back.

=====================================  ===========================  ===========================  ==========
Check                                  Run closure-final            Round 4                      Limit
=====================================  ===========================  ===========================  ==========
Scan wiring                            **4.02%** (349.9 of          3.88% (337.4 of              4%
                                       8,707.5 mm)                  8,706.3 mm)
Chains                                 1,072 to 1,086 cycles        1,072 to 1,086 cycles        2%
                                       (1.31%), 1,085 to 1,096      (1.31%), 1,081 to 1,088
                                       cells                        cells
Slice final, func                      +0.148 setup, +0.033 hold    +0.316 setup, +0.061 hold    0 ns
Slice final, shift                     +2.309 setup, +0.065 hold    +1.966 setup, +0.065 hold    0 ns
Top final, func                        +0.323 setup, +0.100 hold    +0.154 setup, +0.097 hold    0 ns
Top final, shift                       +0.980 setup, +0.098 hold    +0.954 setup, +0.097 hold    0 ns
Flat, func, capture and mbist          +0.126 setup, +0.099 hold    +0.154 setup, +0.097 hold    0 ns
Flat, shift                            +0.983 setup, +0.099 hold    +0.954 setup, +0.097 hold    0 ns
Flat clock skew, slow and fast         0.400 ns, 0.175 ns           0.566 ns, 0.246 ns           0.8 ns
Router markers                         0, 0                         0, 0                         0
Hold buffers                           slice 1.31%, top 0.52%,      slice 1.27%, top 0.71%,      2%
                                       flat 1.20%                   flat 1.20%
IR at 1.25 x load, slice               1.048% (shift, VSS)          1.055% (shift, VSS)          1.5%
IR at 1.25 x load, top                 0.222% (func, VDD)           0.211% (func, VSS)           0.5%
Equivalence, slice and top             proved, 36 s and 22 s        proved, 28 s and 19 s        --
Reset, BIST (19 runs), scan shift      pass, 17,417 cells probed    pass, 17,365 cells probed    --
Sign-off slack and electrical only     --                           slice +0.387 setup, +0.113   0 ns
                                                                    hold; top 0 setup, +0.107
                                                                    hold
=====================================  ===========================  ===========================  ==========

Slack is in ns, setup at the slow corner and hold at the fast one. The flat
clock skew grew because the heads' latches now take their clock from leaves
in the band (``scan_lockup_h6`` at 2.278 ns against 1.712 ns at a slice's
latch). The top's setup slack at sign-off is 0 because two hops borrow time
from their latches (up to 0.094 ns at ``scan_lockup_h14``), which a latch's
transparent phase allows. The paths from the heads' latches into the slices
keep at least 2.279 ns in the flow's own timing of the final layout (func,
slow corner, to ``u_slice1/scan_in[2]``), and the next worst paths in
sign-off's report keep 0.335 ns.

Global route
------------

The top's first global route, before the repairs, leaves gcell edges with
more wires than free tracks (four in round 1, one in round 4, in the band):

.. code-block:: text

   [WARNING GRT-9016] 261 gcell edges exceed the adjusted capacity by 358
   tracks, and 4 have more wires than free tracks; the tightest area is near
   (417.6, 1195.2) um.

The route after the repairs, whose guides the detailed router takes, has
none in any round (round 1: "274 gcell edges exceed the adjusted capacity by
342 tracks; all have free tracks", tightest area 120%), and the detailed
router ended with no marker. A trial on round 1's layout that ended the west
region's capacity cut at the slices' north edge left two such edges in the
first route and none after the repairs, with the same tightest area, and was
not kept.

Sign-off
--------

``make signoff`` ran from a clean clone of ``4116aa3`` with an empty
``build/``, eight threads and eight sign-off jobs, in 80 minutes. It rebuilt
both levels with the same final DEFs as the main build (SHA-256 beginning
``0d7f43fdbda92ab6`` for the slice and ``76e1aebf9eff0f3e`` for the top),
passed every own check, and gave SIGNOFF PASS at both levels, with the
locked limits compared (``lock`` passed):

.. code-block:: text

   figures: bench_step_cycles=549 synth_cells=24356 die_area_um2=1.6972e+06
   ... setup_slack_ns=0.38727 hold_slack_ns=0.11264 ...
   SIGNOFF PASS va_slice: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record
   figures: bench_step_cycles=549 synth_cells=12827 die_area_um2=7.5059e+06
   ... setup_slack_ns=0 hold_slack_ns=0.10717 ... exceptions=21
   excepted_endpoints=848 max_delays_ns=78
   SIGNOFF PASS chipinge_va: 30 passed; not applicable: frozen, rebuilt,
   faults, record

``--record`` wrote ``runs/signoff.csv``. Coverage is 100% of lines at both
levels and 99.545% (slice) and 99.847% (top) of branches; the mutants caught
are 27 of 30 and 18 of 20 at both levels. The top's worst setup item is the
borrowing hop above:

.. code-block:: text

   slack setup/func/slow_1p08V_125C 0 ns (at least 0),
   u_output_merger.head_data[8]$_DFFE_PP_/Q to scan_lockup_h14/D

``signoff run --release`` then ran at both levels in the same clone, one
after the other, with eight jobs. Both gave SIGNOFF PASS with the release
bars, the locked limits compared and the figures compared with the recorded
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS va_slice: 30 passed; not applicable: frozen, rebuilt,
   levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS chipinge_va: 31 passed; not applicable: frozen, rebuilt,
   faults

The slice's release run took 35 minutes and the top's 21. Both reports read
``"release": true`` with nothing left unrun. CI's script on a clean clone of
``944efa2`` (the flow inputs of ``4116aa3``) with an empty home passed in 24
minutes 43 s, beside the slice's sign-off run.

Open and not checked
--------------------

The repairs of the clock-tree stage still strip ports' buffers: the slice
leaves that stage with 81 ports joined straight to logic and the top with 28
(counted on round 4's ``clock.def``), and the stage on global routes buffers
them again (110 ports in the slice and 68 at the top, with those its own
repairs would have stripped). The final layouts have a buffer at every port,
as sign-off's electrical check shows, but the cause sits one stage earlier
than the fix: holding the ports' nets through the clock-tree stage's repairs
as well would mend it there. That changes the layouts, so it was left for a
run after release 1.1.

The flow's own timer reads the slew of a long net far lower than sign-off's
(1.61 against 4.26 ns in round 3), so the flow's final report is no guard for
such nets; ``signoff run --only slack,electrical`` is. The slice's tap
stripes still stand 0.47 to 3.31 um south of the chip's rail centres (inside
the 17.6 um rails), as in run closure-final.
