Spare cells in both levels
==========================

This run put spare groups into both levels at the start of the clock stage
and laid both out again with four threads: the
slice from its clock stage on (flow inputs of ``1a1252c``), the top from its
floorplan (``52181c3``) and then again from its clock stage (``8388cf6``).
The top ran on ``build/chipinge_va/synth_version.v``, which a script (since
removed) wrote from the synthesized netlist with the four IDCODE version
ties, before the RTL instantiated them; in it each tie drove one pin outside
the TAP. The layouts of run metal-base hold the RTL's own ties. The group mix, the lattice and the figures are derived in the
Chipinge-VA design plan, Spare cells.

Two faults came up on the way. Placement's repairs merged three of the four
version ties into one (``spares: 2 version ties found`` at the clock stage, and
``u_tap.u_version.u_bit3`` driving the loads of bits 0, 2 and 3), so the top's
floorplan now holds the ties. The check then failed on the pair of bit 1:

::

  version ties: FAIL 4 bits of version 2, spares within 5 um; bit 1: spare_version_1_tielo 7.80 um from its tie

and the clock stage now stands each tie and its spare in the nearest free gap
that holds both (1.92 um apart after routing).

================================  ==========  ==========  ===========  ===========
Figure                            Slice       Slice with  Top          Top with
                                  before      spares      before       spares
================================  ==========  ==========  ===========  ===========
Final setup, func slow (ns)       +0.316      +0.199      +0.154       +0.113
Final hold, func fast (ns)        +0.061      +0.090      +0.097       +0.095
Final setup, shift slow (ns)      +1.966      +1.772      +0.954       +0.876
Clock stage setup (ns)            +0.323      +0.292      -0.000       -1.582
Global route setup (ns)           +0.279      +0.352      -0.083       -0.806
Router violations                 0           0           0            0
Placed utilization                65.7%       66.2%       65.8%        67.1%
Cell area, final (um2)            493,114     501,199     300,976      309,018
================================  ==========  ==========  ===========  ===========

The "before" figures are those of run scan-search, round 4. The top's setup at
the clock and global-route stages fell further than before, and the repair
on the routed design closed it. The top's placed utilization of 67.1% stands
1 point under the floorplan check's ceiling of 68%.

Spares: slice 52 groups (624 cells, 8,114 um2, 1.72% of the cells at the scan
stage), top 40 groups and four version spares (488 cells with the ties, 6,271
um2, 2.21%). The legalizer moved a spare at most 16.28 um in the slice
(``spare_20_dff``) and 18.61 um at the top (``spare_10_inv``). ``make
check-spares`` passed at both levels:

::

  distance: PASS 20315 logic cells, farthest 101.2 um from a nand2 (_29170_ at 1390.1, 946.9), 99% within 95.6 um, limit 110 um, 0 over
  distance: PASS 9950 logic cells, farthest 103.2 um from a nand2 (u_matcher.u_search.pin_din[6]$_DFF_N_ at 281.5, 965.8), 99% within 94.4 um, limit 110 um, 0 over
  band distance: PASS 16 logic cells, farthest 239.3 um from a dff (scan_lockup_h6 at 2893.0, 1219.1), 99% within 236.5 um, limit 260 um, 0 over
  version ties: PASS 4 bits of version 2, spares within 5 um

``make check-spares-selftest`` failed each planted fault at its rule.
``make equiv-va_slice`` and ``make equiv-chipinge_va`` proved both final
netlists equal to the RTL (38 s and 20 s) with the spares in and no change to
the proof's settings. ``signoff run signoff/va_slice.toml --only
structure,rtl,electrical`` passed all three checks on the slice.

Not run: the sign-off of the top, the netlist simulations, flat timing, hold
area and IR drop with the spares, and the whole ``make ci``. The top's
layout holds the hand-made version ties, so it is not the release layout.
