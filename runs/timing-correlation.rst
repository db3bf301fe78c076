Flow timing against sign-off's
==============================

The flow's final timing had read long nets far faster than sign-off does (a
top scan hop at 1.61 ns of slew against sign-off's 4.26 ns, run scan-search).
This run measured the gap on the layouts of commit ``4116aa3`` (release 1.1),
found its cause and mended the flow's extraction. The layouts were not
rebuilt. Only the final stage of each level was run again, on the same routed
databases, by its own command (``make`` would have rebuilt every stage,
because the shared flow scripts changed). Sign-off's side is one
``signoff run signoff/LEVEL.toml --only slack,electrical`` at each level
(``make timing-signoff-LEVEL``, folder ``build/signoff_timing/LEVEL``), which
passed at both levels before and after, as the layouts did not change.

You compare the two with ``make timing-compare-LEVEL``, which writes
``build/LEVEL/reports/timing_compare.txt``. It times every endpoint of the
four modes at the slow and fast corners in the flow's timer, on the flow's
SPEF and again on sign-off's SPEF, and sets both beside sign-off's own
slacks. It lists the worst 20 pins against the slew and capacitance limits,
the 20 highest slews and loads, and the resistance and capacitance of the
ten longest nets in both SPEFs. ``make timing-compare-selftest`` shows that a
sign-off report cut short, or a slack line that does not read, stops it.

Cause
-----

Sign-off extracts with the same rules file as the flow, and scales only the
capacitance for its corners (its slow and fast SPEFs differ from the typical
one in the ``C_UNIT`` line alone), so the unscaled resistance and the 1.12
and 0.88 factors are not the gap. The via resistance is. The platform's
wire values, which the flow sources with every set of constraints, set the
database's cut layers to 2 ohm (TopVia1 0.4, TopVia2 0.22), and the flow's
extraction takes via resistance from there. The kit's technology LEF, and
sign-off's extraction, give 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and
2.2 ohm for TopVia2. A long net with 60 to 170 vias therefore carried a third
to a half of sign-off's resistance:

===================  =======  ==========  ==========  ===========
Net (top level)      Vias     R flow      R flow      R sign-off
                              before      after
===================  =======  ==========  ==========  ===========
clknet_5_2_0_clk     169      1,340 ohm   4,400 ohm   4,420 ohm
scan_hop_8_net       89       923 ohm     2,543 ohm   2,557 ohm
net3436              129      1,139 ohm   3,479 ohm   3,502 ohm
===================  =======  ==========  ==========  ===========

The delay calculator is not the gap. The flow's timer on sign-off's own SPEF
and libraries gave sign-off's slacks to within 1 ps (slice endpoint
``u_tap.address_second[0][8]`` 1.4716 ns against 1.4718 ns, top
``scan_lockup_h13/D`` 0.0248 ns against 0.025 ns, func, slow).

Fix
---

``flow/lib/flow.tcl`` gains ``via_resistance``, the kit's cut resistances,
beside ``rcx_rules``. At first only the final stage and the routed repair set
them before their extractions. Since run metal-base they are set wherever the
constraints are read, after the platform's wire values, so the estimates on
placement and global routes and every repair see them as well.

Results
-------

Gap is the flow's slack minus sign-off's over every endpoint; a positive gap
means the flow is optimistic. Final stage alone, func mode (the capture and
mbist modes give the same figures at both levels):

============  ============  ===========  =============  ===========  =============
Level         Check         Before       Before gap     After        After gap
                            worst (ns)   (ps)           worst (ns)   (ps)
============  ============  ===========  =============  ===========  =============
va_slice      setup slow    0.316        -459 to +133   0.312        -463 to 0
va_slice      hold fast     0.065        -168 to +71    0.082        -64 to +7
chipinge_va   setup slow    0.154        -442 to +499   0.000        -444 to +61
chipinge_va   setup fast    2.381        -200 to +415   1.983        -210 to +34
chipinge_va   hold slow     0.333        -488 to +65    0.333        -198 to +36
chipinge_va   hold fast     0.097        -388 to +61    0.096        -117 to +11
============  ============  ===========  =============  ===========  =============

Sign-off's worst figures at these corners are slice 0.387 and 0.113 ns and
top 0.000, 2.064, 0.333 and 0.107 ns. The top's worst setup is 0 because the
scan hops borrow from their lockup latches. The flow now reads this
borrowing as sign-off does (``scan_lockup_h14/D`` was +0.225 ns in the flow
and is now 0). At the far end of ``scan_hop_8_net`` (``hold3934/A``, func,
slow) the slew was 1.399 ns in the flow against 1.668 ns on sign-off's SPEF,
and is now 1.668 ns. Over the 20 highest slews and loads of each mode and
corner, the flow now lies within 6.3% of sign-off's SPEF, and earlier it was
63% low on the top.

The band that you can hold the flow to is therefore this: the flow is never
more than 61 ps optimistic on any endpoint's slack (top shift slow setup),
and slews and loads agree within 10%. The flow's setup margin of 0.2 ns on
routes covers the first. Hold at the fast corner is within 11 ps optimistic
at both levels, and the slow corner's 36 to 50 ps (top) is at most the 50 ps
hold margin on routes.

Not mended: the flow reads up to 463 ps more pessimistic than sign-off.
Nearly all of it is the library. The flow reads the kit's standard-cell
Liberty (revision 0.1.4), sign-off the flow platform's (revision 0.1.3). On
sign-off's SPEF the flow's timer is pessimistic by up to 358 ps with the
kit's files, and it agrees within 1 ps with the platform's. Moving the flow to
the platform's Liberty changes every stage, so it was left for a full rerun.
The second part is capacitance: the flow's extraction gives 3.8% more total
wire capacitance than sign-off's (157.4 against 151.6 pF nominal at the top),
and most of it is on short nets.

Layouts of run metal-base
-------------------------

With the via resistance set in every stage, the layouts of run metal-base
(round 4, the same slack as round 5) compare as below, from ``make
timing-compare-LEVEL`` after ``make timing-signoff-LEVEL``:

============  ============  =========  ============  ===============
Level         Check         Flow (ns)  Sign-off      Gap (ps)
                                       (ns)
============  ============  =========  ============  ===============
va_slice      setup slow    0.096      0.188         -478 to +71
va_slice      hold fast     0.097      0.107         -115 to +3
chipinge_va   setup slow    0.142      0.131         -394 to +45
chipinge_va   hold slow     0.329      0.338         -152 to +58
chipinge_va   hold fast     0.095      0.113         -69 to +24
============  ============  =========  ============  ===============

The flow is at most 71 ps optimistic on setup (slice) and 58 ps on hold at
the top's slow corner, where hold keeps more than 0.3 ns. The 0.2 ns setup
margin on routes covers the first; the band of 50 ps that the report uses is
exceeded by up to 21 ps on a few endpoints. Among the worst 20 slews of the
top at the slow corner, the flow reads one clock buffer input at 0.584 ns
against the 0.5 ns clock limit, 0.549 ns on sign-off's SPEF; sign-off's
electrical check passes it.

Not checked
-----------

- The typical corner was not compared.
- Sign-off reports only its worst pin for slew and capacitance, so the flow's
  highest slews and loads are compared with the flow's timer on sign-off's
  SPEF, not with sign-off's own figures.
- In the column on sign-off's SPEF, the port delays come from clock arrivals
  that were timed on the flow's SPEF, which is read first. These move by up
  to about 25 ps between runs.
- The comparison reports the items outside the band but does not fail on
  them; the band is a reading, not a check.
