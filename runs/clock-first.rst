First clock trees
=================

Both levels were taken from the placements of the first placement run to the
clock tree by ``make clock-va_slice views-va_slice clock-chipinge_va``. The
top was placed again against the slice's views from its clock stage, which
moved its placed setup slack from +0.999 to +0.680 ns. Wires are estimated
from the placement, and slack is at the slow corner in the func mode.

Decisions
---------

* The constraints are read again behind the tree, so that port delays count
  from the registers' mean clock arrival. Without that, hold repair in the
  slice put 1.2 ns of delay cells on ``rst_n`` and setup fell to -0.364 ns.
* Clusters of six leave each SRAM's leaf room for its two clock pins under
  IHP's fanout limit of eight. Each SRAM hangs on the least loaded leaf of its
  read-data capture flops. The slice's SRAM clock pins then arrive up to
  0.36 ns after some of their capture flops, which the read path pays for.
* Hold is repaired with 0.1 ns in hand, for the SRAM inputs.

Results
-------

=================  ======  =====  ======  ===================================================
Level              WNS     TNS    Hold    Worst path
=================  ======  =====  ======  ===================================================
``va_slice``       +0.159  0.00   +0.104  SRAM BIST data into the falling-edge pin registers
``chipinge_va``    -0.069  -0.07  +0.100  Reset recovery from the reset synchronizer to
                                          the line fit, 2.8 ns of buffered wire
=================  ======  =====  ======  ===================================================

The top's tree reaches the west region 2.23 ns after the clock pin at the
centre of the north edge, and the slices' clock pins at about 0.75 ns. The
skew between top and slice registers across the levels is not yet measured.
