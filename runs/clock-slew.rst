Clock transition at the top: the east branch of clknet_2_1_0_clk
=================================================================

Release 1.3's top as run metal-eco laid it out, whose wiring of this net is
release 1.2's, has one clock pin over the constraints' clock transition
limit (``set_max_transition -clock_path 0.5``) at the slow corner. The flow's
final stage lists it among the slew violators, and sign-off's electrical
check passed the layout, since it holds every pin to the 1.2 ns data limit
alone::

    Pin                                    Limit    Slew   Slack
    clkbuf_3_3_0_clk/A                      0.50    0.63   -0.13 (VIOLATED)

Commits ``3871cf3`` (drawn wiring in the metal revision), ``d2d2e66`` (a
first drawn branch) and ``edae599`` (the branch as kept). The layouts and
checks below ran in the main build, rebuilt from an empty ``build/`` with
release 1.2's final DEFs equal to run scan-pins' (``make check-base-defs``).

Cause
-----

``clknet_2_1_0_clk`` is a second-level net of the top's tree:
``clkbuf_2_1_0_clk`` (``sg13g2_buf_8``, at x = 3955 um in the north band)
drives ``clkbuf_3_2_0_clk`` at x = 2531 um and ``clkbuf_3_3_0_clk`` at
x = 5384 um, both ``sg13g2_buf_4``, over 2.93 mm of wire with the clock
rule's double spacing. Its east branch runs on the Metal5 track at
y = 1224.30 um, which the via stack of every TopMetal1 strap crosses on its
way down to the band's Metal1 rails. Around each stack the router took the
branch down to Metal4 or Metal3 and back: 62 Via4 and 44 Via3 cuts, at the
kit's 20 ohm each.

Read with the flow's timer on the flow's parasitics, slow corner:

=======================  ===============  ===============  ===============
Pin                      Resistance from  Transition       Arrival
                         the driver       (ns)             (ns)
=======================  ===============  ===============  ===============
``clkbuf_2_1_0_clk/X``   --               0.286            0.873
``clkbuf_3_2_0_clk/A``   954 ohm          0.353            0.969
``clkbuf_3_3_0_clk/A``   2,852 ohm        0.634            1.177
=======================  ===============  ===============  ===============

The net's wire capacitance was 0.414 pF.

What was tried
--------------

The router's tries ran in a scratch session on the top of run metal-eco
with every other net held as fixed metal; the drawn branches were applied
to its DEF with ``scripts/eco_wire.py``. Each was read with the flow's timer
at the slow corner, on the flow's extraction and, for the drawn branches,
also on an extraction made as sign-off makes its own (the kit's extraction rules in
OpenROAD, with the same cut resistances), which gives the same reading as
sign-off's parasitics of the same layout.

=========================================  =========  =========  =========  ==============
Try                                        Driver     West       East       East, sign-off
                                           (ns)       (ns)       (ns)       extraction (ns)
=========================================  =========  =========  =========  ==============
As released                                0.286      0.353      0.634      0.624
Routed anew, clock rule kept, Metal2 to    0.290      0.368      0.664      --
Metal5 (also with timing, and with the
net routed first)
Routed anew without the clock rule         0.56       0.62       0.65       --
East branch drawn at y = 1225.98 um        0.472      0.514      0.563      --
East branch drawn at y = 1227.24 um        0.414      0.452      0.478      0.523
(commit ``d2d2e66``)
As above, then from x = 4070.40 um at      0.382      0.422      0.434      0.429
y = 1227.03 um (commit ``edae599``)
=========================================  =========  =========  =========  ==============

With the clock rule the router keeps to the dipping track, whose neighbours
are free at double spacing; it weighs neither slew nor resistance there.
Without the rule it takes a straight Metal5 track beside other wires over
most of its length, and the coupling takes every pin of the net over the
limit. No Metal5 track between the driver and the east load is both clear of
the via stacks and free of neighbours at the clock rule's spacing. The track
at y = 1225.98 um lies beside ``clknet_6_6_0_clk`` and other nets on both
sides. The track at y = 1227.24 um lies 0.22 um below ``clknet_1_1__f_clk``,
the net that drives ``clkbuf_2_1_0_clk``, over 1,274 um of its 1,420 um,
which coupled 0.16 pF onto the net; it met the limit on the flow's
extraction and missed it on sign-off's. Between the tracks at y = 1226.82 and
1227.24 um, past ``scan_hop_183_net`` (which ends at x = 4061.4 um), the
branch can run off the track grid: at y = 1226.92, 1226.98, 1227.04 and
1227.10 um it read 0.470, 0.444, 0.429 and 0.450 ns on sign-off's
extraction; y = 1227.03 um keeps 0.43 um, the clock rule's Metal5 spacing,
from ``clknet_1_1__f_clk`` above and ``clknet_6_6_0_clk`` below. Joining the
two heights with a pair of Via4 0.26 um apart broke cut spacing and Metal4
minimum area; a short Metal5 jog joins them instead.

Fix
---

``eco/chipinge_va.eco`` takes the east branch off with ``eco_wire_clear`` and
draws it with ``eco_wire`` (Chipinge-VA metal-only changes): from the
driver's Metal3 stub at x = 3966.22 um up Metal4 to Metal5 at y = 1227.24 um,
east to x = 4070.40 um, a Metal5 jog to y = 1227.03 um, east to
x = 5386.35 um and down a Via4 and Metal4 to the load's Via3. The west branch
and both pins' ways in stay as released. The top's change now remakes Via4
and Metal5 as well, and its frozen table holds Cont, TopVia1, TopMetal1,
TopVia2 and TopMetal2.

Check
-----

The level's own final stage lists pins over a transition limit without
failing on them, and sign-off's electrical check holds every pin to the
1.2 ns data limit alone. Since commit ``885aeb1`` the revision's final stage
(``flow/eco/final.tcl``) fails on any pin over its limit in the func or shift
mode at either corner, on the flow's parasitics. ``make eco-slew-selftest``
runs it on a copy of release 1.2's routed top, where it stops::

    Error: final.tcl, 32 check slew failed on 2 item(s): {func/clkbuf_3_3_0_clk/A 0.63 ns (at most 0.50)} {shift/clkbuf_3_3_0_clk/A 0.63 ns (at most 0.50)}

Both revised levels pass it (``check slew: passed``). It ran after the
sign-off run below: the final DEFs, netlists, SPEFs and views it wrote again
are byte-identical to those that sign-off read, and the GDS differ only in
their date records (geometry equal by KLayout's layout comparison). The flow's
parasitics can read a clock pin lower than sign-off's (0.478 against
0.523 ns for the branch at y = 1227.24 um), so the check does not stand in for
a reading on sign-off's parasitics.

Results
-------

The flow's final stage of the revised top (``make eco``), slow corner, flow's
parasitics:

=======================  ===============  ===============
Pin                      Transition       Arrival
                         (ns)             (ns)
=======================  ===============  ===============
``clkbuf_2_1_0_clk/X``   0.382            0.957
``clkbuf_3_2_0_clk/A``   0.422            1.056
``clkbuf_3_3_0_clk/A``   0.434            1.071
``clkbuf_3_2_0_clk/X``   0.063            1.363
``clkbuf_3_3_0_clk/X``   0.057            1.374
=======================  ===============  ===============

On sign-off's parasitics of this layout the flow's timer reads
``clkbuf_3_3_0_clk/A`` at 0.429 ns and ``clkbuf_3_2_0_clk/A`` at 0.415 ns.
No pin is over a slew, capacitance or fanout limit in the flow's final stage
at either level. The two third-level buffers now switch 11 ps apart, against
283 ps before (``clkbuf_3_2_0_clk/X`` 0.107 ns later, ``clkbuf_3_3_0_clk/X``
0.165 ns earlier). The east branch's resistance from the driver is 790 ohm.

=======================================  ==============================  ==============================
Figure                                   Run metal-eco                   This run
=======================================  ==============================  ==============================
Top, flow, func: setup slow, hold fast   +0.157 / +0.105 ns              +0.029 / +0.105 ns
Top, flow, shift: setup slow, hold fast  +0.938 / +0.097 ns              +0.938 / +0.097 ns
Flat, func, capture, mbist               +0.130 / +0.094 ns              +0.029 / +0.094 ns
Flat, shift                              +0.926 / +0.094 ns              +0.926 / +0.094 ns
Skew across the levels, slow / fast      0.743 / 0.348 ns                0.642 / 0.285 ns
IR drop, top, operation, VSS             0.347%                          0.347%
Wire added on the top's changed nets     1,404.4 um (Metal1 to Metal4)   1,348.9 um (Metal1 to Metal5)
Router check, top                        0 violations, 9 places inside   0 violations, 11 places inside
                                         a clock rule's spacing          a clock rule's spacing
                                         (warnings)                      (warnings)
=======================================  ==============================  ==============================

The worst setup path is now ``u_output_merger.head_data[4]`` to the band's
lockup latch ``scan_lockup_h14`` through nine scan hop repeaters, +0.029 ns
in the flow (it was +0.18 ns): the latch's clock comes through
``clkbuf_3_3_0_clk`` and now opens earlier. The worst skew at the slow
corner is between ``u_slice2/scan_lockup_s3/GATE_N`` (1.578 ns) and
``u_distributor.fwd_data[56]$_DFFE_PP_/CLK`` (2.220 ns). The comparison with
the release counts 48 changed nets, 0 held nets differing and no cell added,
removed, moved or resized; only ``clknet_2_1_0_clk`` differs from run
metal-eco's top, and the slice's final DEF, GDS and route DEF are
byte-identical to run metal-eco's.

Sign-off
--------

``make signoff`` in the main build on ``edae599`` passed every own check of
the revised layouts (``make eco-checks``: base DEFs, flat timing, hold-buffer
area, IR drop, scan chains, spares, version ties, netlist simulations, the
BIST restart sweep, equivalence and the scan-cell map), then ran sign-off on
both revised levels with ``--record``:

========================  ============================  ============================
Figure                    ``va_slice_eco``              ``chipinge_va_eco``
========================  ============================  ============================
Setup and hold            +0.241 / +0.121 ns            +0.114 / +0.108 ns
Frozen                    0 changes                     0 changes, Via4 and Metal5
                                                        no longer held
Coverage, lines and       100% and 99.55%               100% and 99.85%
branches
Mutants                   27 of 30, 18 of 20            27 of 30, 18 of 20
Gate-level simulation     24 of 24                      24 of 24
Verdict                   SIGNOFF PASS, 30 checks       SIGNOFF OPEN, 30 checks
                                                        passed, goals open
========================  ============================  ============================

The sign-off reports end with::

    SIGNOFF PASS va_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    OPEN  goals        4 of 6 items passed, 0 s
            fail cells_added: 1 (at most 0) [open: tool: ...]
            fail cells_removed: 1 (at most 0) [open: tool: ...]
    SIGNOFF OPEN chipinge_va_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The top's goals are open on the two cell counts that stand in
``signoff/pending`` as 'tool:' rows, tried again with signoff 1.6d: 1 and 1.
Sign-off's electrical check read its worst slew at the top as
``fanout3781/A`` 1.151 ns against 1.2 ns; it holds every pin to the data
limit alone. ``--record`` changed three of the top's figures in
``runs/signoff.csv``: setup slack 0.228963 to 0.114469 ns, power 143.508 to
143.53 mW and wire length 906,701 to 906,645 um.

The first ``make signoff``, on ``d2d2e66`` with the branch at
y = 1227.24 um, gave the same verdicts with the top's setup at +0.153 ns;
its parasitics, read with the flow's timer, gave the 0.523 ns that moved the
branch. In CI, ``.ci/run`` on clean clones with an empty HOME passed every
step on ``d2d2e66`` (1,213 s) and on ``edae599`` (1,159 s), each beside a
sign-off run, and on ``40237be`` (1,343 s) and ``42e0690`` (1,513 s) with
the slew check's self-test, alone.

Not checked
-----------

- The drawn branch runs beside ``clknet_1_1__f_clk`` at the kit's spacing
  for 104 um near the driver, where ``scan_hop_183_net`` lies below. No
  crosstalk analysis was run.
- The off-grid Metal5 at y = 1227.03 um was checked by the router's check in
  the final stage and by sign-off's DRC; no other rule deck was run on it.
- Release 1.2's top keeps the old branch: ``clkbuf_3_3_0_clk/A`` at 0.634 ns
  against 0.5 ns at the slow corner (func mode, the flow's timer). Its layout
  is frozen.
