First equivalence checks
========================

Each level's netlist is proved equal to the RTL by ``make equiv-va_slice`` and
``make equiv-chipinge_va`` (``make equiv`` runs both). The slice is checked
alone. The top is checked with ``va_slice`` as a black box in both the RTL and
the netlist, so its check covers the top's own logic up to the slice pins, and
the slice's own check covers the rest.

By default a rule takes the latest netlist of the flow: ``final.v`` where the
layout has written it, else a netlist written from ``place.odb`` into
``build/equiv/LEVEL/place.v``, else ``synth.v``, which is synthesized first if
it is out of date. You can name another netlist with ``EQUIV_NETLIST_NAME``
(``synth.v``, ``final.v``, or ``STAGE.v`` for any ``STAGE.odb`` of the flow).
Each run leaves its inputs, log and report in ``build/equiv/LEVEL/NAME/``.

Scan is held off in both designs (``scan_en`` and ``scan_mode`` at 0), and the
scan outputs (``scan_out`` at the top, ``scan_out_o`` and ``scan_out_r`` in the
slice) are taken off the RTL and off a copy of the netlist, so the checks hold
once the chains are stitched. Registers need not pair one to one, and every
power-up state of the netlist must act as some power-up state of the RTL. At
the top, where ``clk`` and ``tck`` both count, glitches on clocks and resets
and the crossings between the two clocks are not checked. Each check has a
budget of 300 s on four threads, and a run that ends without a verdict fails.

Results
-------

All times are wall-clock on four threads, on a shared machine. The current RTL
is that of commit ``f95ffb3``. After the matcher change of ``0ad3ecd`` both
levels were synthesized and proved again (13 s and 3 s), with the same result.

================  ================================  ==========  ================================  ======
Level             Netlist                           RTL         Result                            Time
================  ================================  ==========  ================================  ======
``va_slice``      ``synth.v``, 24,847 cells         current     Equal                             11 s
``chipinge_va``   ``synth.v``, 11,191 cells         current     Equal                             4 s
``va_slice``      ``place.odb``, ``LANES`` = 3      current     Differs at window SRAM 0 read     35 s
                                                                enable
``va_slice``      ``place.odb``, ``LANES`` = 3      ``7cc8c49`` Equal                             35 s
``chipinge_va``   ``place.odb``                     current     Differs at ``m_axis_tlast``       32 s
``chipinge_va``   ``place.odb``                     ``26848d8`` Equal                             13 s
``va_slice``      ``place.odb`` with stitched       ``7cc8c49`` Equal                             38 s
                  chains (copy)
``chipinge_va``   ``place.odb`` with stitched       ``26848d8`` Equal                             16 s
                  chains (copy)
``va_slice``      ``synth.v``, one gate changed     current     Differs at ``credit``             40 s
================  ================================  ==========  ================================  ======

Both synthesized netlists are equal to the current RTL. The placed netlists
hold scan flip-flops with their scan data on their own outputs, and buffers
from placement. They differ from the current RTL because they were placed from
older synthesis runs. The slice was placed at ``LANES`` = 3 (3,838
flip-flops), before ``LANES`` was set to 2, and the top before the BIST start,
TAP and ``m_axis`` changes. Against the RTL of the commits they were built
from, both are equal. The layout must be run again from the current
``synth.v`` before ``make equiv`` passes on its netlists.

To try the checks on stitched chains before the layout writes them, the
stitching stage (``flow/scan/stitch.tcl``) was run on a copy of each
``place.odb`` in ``build/equiv/stitch``, and the rules were pointed there with
``EQUIV_FLOW_DIR=build/equiv/stitch EQUIV_NETLIST_NAME=scan.v``. The slice copy
holds 32 segments with 32 lockup latches and 76 hop buffers, and the top copy
16 segments and 38 hop buffers. Both are equal to their source RTL. The older
RTL was given as ``EQUIV_RTL``, from files extracted with ``git show``.

Self-test
---------

``make equiv-selftest`` proves the slice's ``synth.v`` and then a copy of it in
which ``tools/equiv/swap_gate.py`` has turned the gate before the ``credit``
register into its complement (an AND3 into a NAND3). The copy must be found not
equal, and it is, with the difference at ``credit`` and the changed gate named
first. A first copy with an arbitrary NOR2 turned into a NAND2 ended without a
verdict at the budget (257 s), so a real fault can also end as a failed run
without a counterexample.

Notes
-----

* The check is guided by the inner stages of the level's last synthesis. With
  stages from another run it still passes but takes longer (35 s for the placed
  slice, against 10 s without them).
* Cells that only load a net, such as antenna diodes, and cells without signal
  pins, such as fill and decap cells, are dropped from the netlist, and the
  report says so.
