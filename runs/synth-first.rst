First synthesis
===============

Both levels were synthesized from the RTL of commit 2c4b583 with the synthesis
script of commit 76da7bf, at the slow corner (``slow_1p08V_125C``) against the
func-mode constraints, by ``make synth-va_slice synth-chipinge_va
synth-va_slice-lanes2``. The slice was built twice, with ``LANES`` at 3 as
committed and at 2 from a build copy of the package. At the top the four
slices are black boxes, so its figures cover the top's own logic alone.

Counts
------

Buffers and tie cells are counted in the first column and left out of the
second. The SRAMs are not among the cells, and their area is given apart.

=============================  ======  ===========================  ============  ===============  ============
Netlist                        Cells   Without buffers and ties     Flip-flops    Cell area (um2)  SRAM (um2)
=============================  ======  ===========================  ============  ===============  ============
``va_slice``, ``LANES`` = 3    31,219  30,208                       3,822         448,747          600,410
``va_slice``, ``LANES`` = 2    24,468  23,406                       3,646         377,335          600,410
``chipinge_va``                11,092  10,402                       2,543         202,017          98,977
=============================  ======  ===========================  ============  ===============  ============

The slice at 2 lanes is 468 cells from the 24,000 of the plan (594 without
buffers and ties), and at 3 lanes 7,219 (6,208). Each lane costs about 6,750
cells, of which about 180 are flip-flops.

The slice has far more flip-flops than the 2,500 that the first floorplan
assumes, at either lane count. At 2 lanes its cell area is close to the
0.38 mm2 of the first floorplan before scan insertion, and at 3 lanes it is
18% above it.

Timing
------

Synthesis builds against its own estimate of the layout (wires, clock tree and
port buffers), and by that estimate every netlist meets 8 ns: the slice at 3
lanes with 0.004 ns to spare, the slice at 2 lanes and the top with 0.04 ns.
The table in the folder's README gives the timing of the netlists with ideal
clocks, wires by fan-out and no repair, which is more pessimistic:

=============================  =======  =======  ===============================================================
Netlist                        WNS      TNS      Worst paths
=============================  =======  =======  ===============================================================
``va_slice``, ``LANES`` = 3    -0.92    -94.1    Lane interpolation, from ``axial_a0`` and ``lateral_a`` to
                                                 ``high_a`` and ``low_a``, about 31 cells deep
``va_slice``, ``LANES`` = 2    -1.12    -52.2    Tap stage, ``offset_a`` to ``address_new_line``, then the
                                                 same lane paths
``chipinge_va``                -0.74    -4.4     Line fit, ``shift_value`` to ``weighted_sum`` and ``lever``
                                                 to ``lever_low``
=============================  =======  =======  ===============================================================

Hold is not timed by synthesis. Only the func mode was timed here.

Constraints
-----------

The early sign-off run (``signoff run ... --early build/LEVEL/synth.v``) passed
lock, sdc, constrained and exceptions in all four modes at both levels, with
the mode list and port entries that the configurations still need. At the top
the slices had no Liberty view yet, so paths into and out of them were not
judged.

Open points
-----------

* The reset synchronizer's scan bypass is built from gates, which can glitch
  when ``scan_mode`` and ``rst_n`` change together. A multiplexer cell in the
  wrapper would avoid it.
* The lane and line-fit paths above have no margin for the layout.
