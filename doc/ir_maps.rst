IR drop maps
============

The IR check (``make CHECK_STAGE=final check-ir``) solves the static drop of
each level's power grid at the typical corner, with the grid fed only at the
chip's rail taps. It runs every level (``va_slice``, ``chipinge_va``) at two
loads, the workload (``func``) and scan shift with random fill (``shift``), and
writes the voltage of every supply pin of each rail to
``build/checks/final/ir/LEVEL_LOAD.RAIL.csv``, with the rail's feed points in
the ``.sources`` file beside it. The figures in these files are at 1x load.
``scripts/ir_check.py`` scales the worst drop by 1.25 (``IR_SCALE``) and
judges it against the level's share of the 1.2 V supply, 1.5% for the slice
and 0.5% for the top. The supply is read from the check's summary of each run,
so the maps use the same value.

Making the maps
---------------

After the check, run::

    make CHECK_STAGE=final IR_RUN=RUN ir-maps

For each level, ``scripts/ir_map.py`` reads the four rail files, picks the
one with the largest drop and writes ``doc/images/ir_LEVEL.png``. The die is
taken from the ``DIEAREA`` of ``build/LEVEL/final.def``. Each bin of 10 um
(``IR_MAP_BIN``) shows the worst pin inside it, scaled by ``IR_SCALE``. The
target stops if ``IR_RUN`` is not set, because the pictures are committed and
must name their run. To map a single rail, give the script one file::

    python3 scripts/ir_map.py build/checks/final/ir/va_slice_func.VDD.csv \
      --def build/va_slice/final.def --run RUN --out va_slice_func_vdd.png

The script stops with a message and a non-zero exit on a missing file, an
empty rail, an unreadable line, a missing feed point file and a pin outside
the die. ``make ir-map-selftest`` runs it on the bad rails in
``tests/cases/check_ir/maps`` and on one good rail, and CI's layout checks
include it.

========================  ===================================  ===========================================
Case                      Input                                Expected
========================  ===================================  ===========================================
``empty``                 header line only                     refused, no voltages
``garbled``               voltage ``1.19x6`` on line 3         refused, line 3 cannot be read
``outside``               pin at y = 195 um on a 100 um die    refused, pin outside the die
``va_slice``              four pins, two in one bin            worst bin 10.00 mV (0.833% of 1.2 V)
========================  ===================================  ===========================================

Reading a map
-------------

The title line names the level, load, rail and run. North is up and the die
is drawn to scale. Colour runs from blue (no drop) through green and yellow to
red at the worst bin, and the bar on the right gives five values in mV and in
percent of 1.2 V. Grey bins hold no supply pin. In the slice these are the
four window SRAMs, whose own pins show as single bins. In the top they are the
four slices, because the top is judged on its own cells and each slice's
current is judged in the slice. Black squares mark the rail's feed points.

Note that the colour scale ends at the worst bin of the map, not at the
limit, so two maps cannot be compared by colour alone.

Latest maps
-----------

The pictures below were made by ``scripts/ir_map.py`` through ``make
CHECK_STAGE=final IR_RUN=scan-pins ir-maps`` from the IR check's results
of run scan-pins, on the layouts of release 1.2. The table gives the
check's figures for the same results, read by ``scripts/ir_check.py``.

===============  =====  ==========  ====  =========  ==============  =====
Level            Load   Power (mW)  Rail  Drop (mV)  x1.25 (% of V)  Limit
===============  =====  ==========  ====  =========  ==============  =====
``va_slice``     func   30.98       VDD   8.14       0.848%          1.5%
``va_slice``     func   30.98       VSS   5.31       0.553%          1.5%
``va_slice``     shift  60.97       VDD   10.62      1.106%          1.5%
``va_slice``     shift  60.97       VSS   11.49      1.197%          1.5%
``chipinge_va``  func   14.04       VDD   3.30       0.344%          0.5%
``chipinge_va``  func   14.04       VSS   3.33       0.347%          0.5%
``chipinge_va``  shift  17.97       VDD   2.66       0.277%          0.5%
``chipinge_va``  shift  17.97       VSS   2.48       0.259%          0.5%
===============  =====  ==========  ====  =========  ==============  =====

The slice's worst rail is VSS in scan shift, 14.36 mV (1.197%) at 1.25x load,
at a pin on the east edge at (1,385, 295). The slice's analysis feeds its grid
at the taps' heights under the chip's rails (Chipinge-VA integration notes,
Taps). Its func VDD figure rose from 0.580% in run metal-base to 0.848%, with
the worst pin at a repair buffer beside the SRAM column at (794, 609); the
cause was not looked into.

.. image:: images/ir_va_slice.png
   :width: 620
   :alt: IR drop map of va_slice, scan shift, VSS, run scan-pins

The top's worst rail is VSS in operation, 4.16 mV (0.347%), at the clock
root buffer in the north band at (2,952, 1,221). In run metal-base it was VDD
in scan shift at a pin in the west region.

.. image:: images/ir_chipinge_va.png
   :width: 740
   :alt: IR drop map of chipinge_va, operation, VSS, run scan-pins
