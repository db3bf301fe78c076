Scan pins at their bands
========================

Run metal-base closed every target of release 1.2 but the scan wiring, which
read 4.06% of the routed signal wiring (343.5 of 8,454.7 mm) against 4%. This
run finds where that wire goes and shortens it at two places that ordering
could not reach. Each round rebuilt both levels in the main build with eight
threads (``make PNR_THREADS=8 all``) and was judged by the flow's final
reports, the project's own checks and ``signoff run --only slack,electrical``
at both levels.

=====  ===========  ==================================================  ==============================
Round  Commit       Change                                              Outcome
=====  ===========  ==================================================  ==============================
6      ``b7a0593``  top scan pins at their bands' heights; hop legs     scan wiring 3.98%; the top's
                    drawn west of the matcher SRAMs                     final stage fails, setup
                                                                        -0.007 ns on a return hop
7      ``faf4948``  top hop repeaters every 700 um; the slice's tour    see Results
                    1 to 3 port pairs at the west ends of the logic
                    column's thirds
=====  ===========  ==================================================  ==============================

Where the wire went
-------------------

On the final layouts of run metal-base, ``scripts/check_chains.py`` split the
343.5 mm into 168.5 mm of slice tours (42.1 mm a copy), 107.9 mm of top tours
and 67.1 mm of hops. Read net by net, the top's share is about 101 mm of band
hops, which the slices' port positions fix, and about 66 mm in the west
region. Two parts of the west region's share did not depend on the order:

* The scan pins stood at the middle of the west edge, and the plan cuts the
  top's flip-flops into 32 bands, north to south. A head ran from its pin to
  its band and a tail from its band back to its pin, about 300 um each way on
  average. The last tail flip-flops of the southern chains stood up to 624 um
  from their ``scan_out`` pins, 4.0 mm in all.
* Several hops crossed the matcher SRAMs, which close Metal1 to Metal4, and
  the router took them round, up to 496 um longer than drawn.

Moving all pins to the north end of the edge had been priced worse in run
scan-wiring (73.4 mm against 66.0 mm), because every path then climbs twice.
Pins at the heights of their own bands take the crossing away instead. On
the placement of run metal-base ``scan_plan.py`` priced the top's paths at
56.9 mm with pins at equal steps down the edge, against 64.3 mm at the middle.

Fix
---

The top's floorplan places ``scan_in[i]`` at the height of band ``2i`` and
``scan_out[i]`` at the height of band ``2i + 1``, at steps of about 38.4 um
from 1209.6 um (``scan_in[0]``) down to 18.9 um (``scan_out[15]``), with the
other west pins still at the middle. The floorplan stops if a scan pin would
land among them. A hop's north-south leg at the top now runs 4 um west of
any matcher SRAM that it would cross, with its halo.

In the slice, the three logic tours had their pairs at a quarter and three
quarters of each third of the logic column. A tour through a strip full of
flip-flops is about as long whatever points it starts and ends at, but each
um that a pair stands east costs its chain's hop in the band twice. The pairs
of tours 1 to 3 now stand at the west ends of the thirds (tour 1 beside tour
0's pair). On the slice placement of run metal-base the plan priced the four
tours at 40.7 mm against 41.0 mm, and the band's hops are about 0.55 mm a
slice shorter.

Round 6: the return hop
-----------------------

With the pins moved, the top's final stage failed on one path from
``u_slice3``'s output latch, which launches on the falling edge, through nine
repeaters to the southern tail:

::

     2    0.013    0.048    1.589    6.426 ^ u_slice3/scan_out[3] (va_slice)
     1    0.106    0.101    0.153    6.579 ^ scan_hop_167/X (sg13g2_buf_8)
     ...
     1    0.172    0.165    0.467    8.864 ^ scan_hop_174/X (sg13g2_buf_8)
     1    0.136    0.132    0.349    9.213 ^ scan_hop_175/X (sg13g2_buf_8)
                                    -0.007   slack (VIOLATED)

The hop is 6.8 mm and ends on the same first tail flip-flop as in run
metal-base. Where the margin went between the two placements was not traced
further. The top's hop repeaters now
stand at most 700 um apart (the slice keeps 800 um), which gives that path
+0.157 ns in round 7.

Results
-------

Round 7, flow inputs of ``faf4948``. The slice's placement changes with its
ports; the top's with its pins. Final DEF SHA-256 begin ``6fdc23829acd5081``
(slice) and ``491b6efa76bf39d3`` (top).

=====================================  ======================  ======================
Figure                                 Run metal-base          This run
=====================================  ======================  ======================
Scan wiring                            343.5 of 8,454.7 mm,    331.1 of 8,461.1 mm,
                                       4.06%                   3.91%
Slice tours, top tours, hops (mm)      168.5, 107.9, 67.1      166.5, 98.9, 65.7
Top scan plan (mm)                     64.3                    57.0
Slice scan plan (mm)                   41.0                    40.9
Chain balance                          1.31%                   1.31%
Flow setup / hold, slice (ns)          +0.096 / +0.100         +0.148 / +0.102
Flow setup / hold, top (ns)            +0.142 / +0.098         +0.157 / +0.105
Sign-off ``--only``, slice (ns)        +0.188 / +0.107         +0.241 / +0.121
Sign-off ``--only``, top (ns)          +0.131 / +0.113         +0.229 / +0.108
Flat setup / hold (ns)                 +0.049 / +0.100         +0.130 / +0.094
Flat shift setup (ns)                  +0.878                  +0.926
Skew, slow / fast (ns)                 0.628 / 0.314           0.743 / 0.348
IR at 1.25x, slice / top               1.143% / 0.300%         1.197% / 0.347%
Spare distance, slice / top (um)       103.5 / 105.8           102.2 / 104.7
Placed utilization, final              66.3% / 67.0%           66.0% / 66.9%
=====================================  ======================  ======================

Every own check passed on round 7: flat timing in all four modes, hold
buffers (slice 0.96%, top 1.03%, flat 0.97%), IR, the chains, reset-X, BIST
(19 of 19), the scan shift (16 of 16 chains, 17,365 cells probed), the IDCODE
test and version ties, spare cells, the floorplan, pin order and equivalence
(slice 30 s, top 18 s). ``signoff/pending`` is empty. The floorplan check
first failed on the top, since it took the west pins from the old list; it
now reads the scan pins' own lists.

Sign-off
--------

``make signoff`` ran from a clean clone of ``92e11f5`` (the flow inputs of
``faf4948`` and an empty ``signoff/pending``) with an empty ``build/`` and
eight jobs. It rebuilt both levels with final DEFs identical to the main
build's, passed every own check, and gave:

::

   SIGNOFF PASS va_slice: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record
   figures: ... setup_slack_ns=0.24107 hold_slack_ns=0.12068 ...
   SIGNOFF PASS chipinge_va: 30 passed; not applicable: frozen, rebuilt,
   faults, record

The top's figures were +0.229 / +0.108 ns. Coverage was 100% of lines at both
levels and 99.55% (slice) and 99.85% (top) of branches, and both levels caught
27 of 30 mutants and 18 of 20 control mutants. The slice's gate-level
simulation passed 24 of 24, and its sign-off IR read 0.229%, the top's
0.131%. The whole run took 105 minutes. ``--record`` wrote
``runs/signoff.csv``.

CI's script on a clean clone of ``5c90a2b`` with an empty home passed every
step in 37 minutes 19 s, beside the slice's sign-off run.

``signoff run --release`` then ran at both levels in the same clone, one
after the other, with eight jobs, and compared the figures with the recorded
``runs/signoff.csv``:

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS va_slice: 30 passed; not applicable: frozen, rebuilt, levels,
   faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS chipinge_va: 31 passed; not applicable: frozen, rebuilt,
   faults

The slice's release run took 36 minutes and the top's 22. Both reports read
``"release": true`` with nothing left unrun.

Open and not checked
--------------------

The skew across the levels rose to 0.743 ns at the slow corner, against 0.8
ns. Its worst pair is ``u_slice2``'s output latch against the band's latch
``scan_lockup_h10``, whose leaf moved with the slice's port. The hold-buffer
figures are lower than run metal-base's (1.53%, 1.23%, 1.49%); the cause was
not traced. The band's hops still route about 3.5% longer than drawn, and the
hops beside the matcher SRAMs' pin edge up to 380 um longer.
