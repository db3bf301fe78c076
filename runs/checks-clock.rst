Layout checks after the clock tree
==================================

The project's own layout checks were run on the clock-tree databases by
``make CHECK_STAGE=clock check-flat-timing check-hold-area check-ir`` with the
scripts of this commit. The slice database is one of the first at ``LANES`` = 2
(3,698 registers on ``clk``). The top database was placed and given its tree
against the earlier slice views, at ``LANES`` = 3, so the slices' clock latency
that its tree allows for is not that of the slice timed here.

Neither level is routed, so every figure below is an estimate. Parasitics come
from a global route of each level (congestion allowed) with the platform's
wire values, scaled by 1.12 at the slow corner and 0.88 at the fast one. The
layout tool's placement estimates were not used, because they leave about 800
repair nets of each level without any wire.

Flat timing
-----------

The top netlist, four copies of the slice netlist with their own parasitics,
and each mode's constraints of the top. Port budgets count from the mean clock
arrival at the top's own registers, as when the top is timed with the slices'
views. Slack and skew are in ns. Skew is the spread of the ``clk`` arrival over
every register and SRAM clock pin of both levels, each arrival taken midway
between early and late.

========  ======  =========  ==========  ========  ========  =====
Mode      Corner  Setup WNS  Setup TNS   Hold WNS  Hold TNS  Skew
========  ======  =========  ==========  ========  ========  =====
func      slow    -1.825     -2,913.4    -0.013    -0.05     1.353
func      fast    +1.577     0.0         -0.087    -3.04     0.558
shift     slow    -11.668    -25,858.9   -0.020    -0.10     1.353
shift     fast    -3.509     -5,751.3    -0.152    -3.95     0.558
capture   slow    -3.924     -28,265.1   -0.013    -0.05     1.353
capture   fast    +1.577     0.0         -0.087    -3.04     0.558
mbist     slow    -1.825     -2,913.4    -0.013    -0.05     1.353
mbist     fast    +1.577     0.0         -0.087    -3.04     0.558
========  ======  =========  ==========  ========  ========  =====

At the slow corner the top's registers are clocked 2.84 to 3.43 ns after the
edge and the slices' 2.08 to 2.99 ns, so the skew limit of 0.8 ns is missed
between the levels rather than inside a slice. The worst paths:

* Shift mode: ``scan_en`` reaches the slices' falling-edge SRAM pin registers
  through a chain of ``rebuffer`` inverters and single-drive buffers across the
  strip (-11.67 ns at the slow corner). The top database predates the
  register that now drives the slices' scan enable.
* Capture mode: ``rst_n`` misses its one-period bound at the slices' registers
  (-3.92 ns at ``u_slice0/u_lanes.credit``).
* Func mode: top paths from ``u_line_fit`` into ``u_config_decoder`` (-1.83
  ns), which the flow's own report, with placement estimates, shows as met.
* Hold: inside each slice, between the window's falling-edge pin registers
  (``pin_din[20]`` to ``pin_din[27]``, -0.087 ns at the fast corner), and in
  shift mode from ``scan_en`` (-0.15 ns).

Hold-buffer area
----------------

Hold buffers are the cells that the timing repair names ``hold`` and every
delay cell (``sg13g2_dlygate*``). Cell area leaves out fill, decap and SRAMs.

===================  =======  ================  ==========  ===============  ======
Level                Cells    Cell area (um2)   Hold cells  Hold area (um2)  Share
===================  =======  ================  ==========  ===============  ======
``va_slice``         29,164   480,050.3         255         3,759.4          0.78%
``chipinge_va``      14,207   266,353.9         159         1,787.2          0.67%
Whole chip           130,863  2,186,555.2       1,179       16,824.9         0.77%
===================  =======  ================  ==========  ===============  ======

All are under the limit of 2%.

IR drop
-------

Static drop at the typical corner, scaled by 1.25, with each level fed only at
the chip's rail taps. The functional load is the testbench's workload run on
the RTL, mapped onto the netlist's registers by name (3,660 of 3,698 in the
slice, from its busiest copy ``u_slice0``, and 2,450 of 2,452 at the top). The
scan-shift load has every scan flip-flop and input toggle with probability 0.5
in each 20 ns cycle. The top is judged on its own cells: each slice's current
is drawn from the slice's own taps, and is judged in the slice.

===============  =====  ==========  ======================  ======================  =====
Level            Load   Power (mW)  VDD drop (mV, x1.25 %)  VSS drop (mV, x1.25 %)  Limit
===============  =====  ==========  ======================  ======================  =====
``va_slice``     func   31.78       24.0 (2.50%)            23.7 (2.47%)            1.5%
``va_slice``     shift  74.05       56.3 (5.86%)            57.0 (5.94%)            1.5%
``chipinge_va``  func   13.63       277.4 (28.9%)           7.2 (0.75%)             0.5%
``chipinge_va``  shift  21.62       1,642.9 (171%)          107.1 (11.2%)           0.5%
===============  =====  ==========  ======================  ======================  =====

Scan shift is the heavier load at both levels. The slice misses its 1.5% by
about four times: two taps a supply at the slice centre feed its whole width
through the Metal5 straps, and the worst drop lies at the east edge.

At the top, the west region alone drops 4.4 mV on VDD at the workload (0.46%
after scaling) and 7.9 mV at scan shift (0.82%). The cells east of the last
slice's tap stripe, in the east margin and the east end of the north band,
reach the grid only over Metal1 rails that run the length of the strip, which
gives the drops of volts above. Their TopMetal1 stripe in the east margin
meets no Metal5 strap that leads to a tap.
