First whole sign-off
====================

Both levels were rebuilt from the frozen RTL (commit ``29d3116``) with the
layout scripts of commit ``0a0527d`` (the slice's are those of ``69efa03``): ``make synth``, ``make final-va_slice``
and ``make final-chipinge_va gds views`` with eight threads, then
``make CHECK_STAGE=final check-flat-timing check-hold-area check-ir``,
``make check-scan-pending sim-netlist sim-scan-netlist equiv``, and a whole
``signoff run --record`` of ``va_slice`` and then of ``chipinge_va``. The
figures in ``runs/signoff.csv`` are those two runs'.

Changes since run route-closed
------------------------------

The runs of this pass were made after these changes, each for a finding that
a report showed:

* Rows now stop 4 um short of every macro. The slice's first DRC found 228
  well markers (NBL.c, NBL.d, NW.b1) where rows 1 um from the SRAMs' buried
  n-layer left too little p-well.
* Each chain starts at the top on the falling-edge SRAM input register nearest
  its ``scan_in`` pin. Straight from the pin, shift-mode setup into the first
  slice's falling-edge stage missed by 0.36 ns.
* The top's flow times the scan-mode reset bypass. Capture-mode recovery
  (-0.61 ns) and ``s_axis_tready`` output setup (-0.24 ns) now pass.
* The nets between neighbouring slices stay plain wires. With the larger
  matcher, repair buffered some into the band above the channel mouths, and
  global route overflowed there.
* The matcher refines its shifts to 1/16 line, and the TAP keeps a BIST
  result only if done is still high three ``tck`` cycles later.

Layout
------

=================  ========  ========  ========  =========  =========  ========
Level              Setup     Hold      Overflow  Router     Cells      Cell
                   slow      fast                markers               area um2
=================  ========  ========  ========  =========  =========  ========
``va_slice``       +0.089    +0.102    0         0          30,225     490,391
``chipinge_va``    +0.264    +0.096    0         0          15,754     296,640
=================  ========  ========  ========  =========  =========  ========

Slack is the flow's final stage in the func mode, on the layouts of commit
``0a0527d``. Synthesis gave 24,471 cells
for the slice and 12,810 for the top. The floorplan put the slice's core at
62% and the top's west region at 62%, which is 48.1% of the die outside the
slices and channels. The slice took 5 minutes from floorplan to final stage,
the top 1 minute.

.. image:: ../doc/images/chipinge_va_routed.png
   :width: 700
   :alt: Routed chipinge_va: west region with the matcher SRAMs, then the four slices

Own checks
----------

=============================  ==============================================  ======
Check                          Result                                          Limit
=============================  ==============================================  ======
Flat setup, every mode         +0.062 ns (func, capture, mbist slow),          0 ns
                               +0.468 ns (shift slow)
Flat hold, every mode          +0.095 ns (fast)                                0 ns
Skew across the levels         0.628 ns slow, 0.255 ns fast                    0.8 ns
Hold-buffer area               1.01% slice, 0.95% top, 1.00% flat              2%
IR at 1.25 x load, slice       2.43% workload, 5.57% scan shift (VDD)          1.5%
IR at 1.25 x load, top         0.47% workload, 0.95% scan shift (VSS)          0.5%
Scan chains                    16 chains, 1,077 to 1,082 shift cycles          2%
                               (0.46%), every flop a bit of its own
Scan wiring                    577 of 8,991 mm, 6.42%                          4%
Four-state reset simulation    no control output unknown after reset           pass
BIST on the routed netlists    18 SRAMs pass, faults at macro 6 (0x1A5 bit     pass
                               37) and macro 17 (0x03C bit 5) reported
Scan shift on the netlists     16 of 16 chains intact                          pass
Equivalence to the RTL         slice proved in 29 s, top no verdict in 300 s   proved
=============================  ==============================================  ======

The IR and scan-wiring misses and the top's equivalence stand in
``signoff/pending``.

Netlist simulations
-------------------

``make sim-netlist sim-scan-netlist`` on the final netlists of both levels
(the testbenches as of commit ``0a0527d``). The memory BIST log, without its
per-macro lines for the clean run (every macro passed with 2,560 writes and
reads on a 512 x 64 macro and 1,280 on a 256 x 32 one):

.. code-block:: text

    bist: tck period 50.0 ns at phase 0.138 ns, clk period 8.0 ns
    bist: resets released at 104.0 ns
    bist: IDCODE 1c5a0c0b as expected
    bist: run clean, MBIST_CTRL 000001
    bist: run clean done within 5462 clk cycles of the start write, 32 polls
    bist: run clean: MBIST_STATUS 000001 (done 1, fail 0, macro 0, address 0x000, bit 0) as expected
    bist: run clean covered macros 0 to 17
    bist: run inject-6, MBIST_CTRL 25d29b
    bist: run inject-6 done within 5463 clk cycles of the start write, 32 polls
    bist: run inject-6: MBIST_STATUS 25d29b (done 1, fail 1, macro 6, address 0x1a5, bit 37) as expected
    bist: run inject-6: macro  0 (u_slice0 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  1 (u_slice0 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  2 (u_slice0 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  3 (u_slice0 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  4 (u_slice1 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  5 (u_slice1 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  6 (u_slice1 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 5 injected writes: failed, 5 failing reads, first at operation 1355, address 0x1a5, bit 37
    bist: run inject-6: macro  7 (u_slice1 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  8 (u_slice2 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro  9 (u_slice2 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 10 (u_slice2 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 11 (u_slice2 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 12 (u_slice3 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 13 (u_slice3 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 14 (u_slice3 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 15 (u_slice3 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-6: macro 16 (matcher reference, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 0 injected writes: passed
    bist: run inject-6: macro 17 (matcher search, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 0 injected writes: passed
    bist: run inject-6 covered macros 0 to 17
    bist: run inject-6: first failing read at the ports is macro 6, address 0x1a5, bit 37, as the TAP reports
    bist: run inject-17, MBIST_CTRL 051e47
    bist: run inject-17 done within 5463 clk cycles of the start write, 32 polls
    bist: run inject-17: MBIST_STATUS 051e47 (done 1, fail 1, macro 17, address 0x03c, bit 5) as expected
    bist: run inject-17: macro  0 (u_slice0 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  1 (u_slice0 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  2 (u_slice0 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  3 (u_slice0 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  4 (u_slice1 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  5 (u_slice1 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  6 (u_slice1 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  7 (u_slice1 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  8 (u_slice2 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro  9 (u_slice2 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 10 (u_slice2 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 11 (u_slice2 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 12 (u_slice3 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 13 (u_slice3 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 14 (u_slice3 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 15 (u_slice3 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
    bist: run inject-17: macro 16 (matcher reference, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 0 injected writes: passed
    bist: run inject-17: macro 17 (matcher search, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 5 injected writes: failed, 5 failing reads, first at operation 377, address 0x03c, bit 5
    bist: run inject-17 covered macros 0 to 17
    bist: run inject-17: first failing read at the ports is macro 17, address 0x03c, bit 5, as the TAP reports
    bist: PASS

The scan shift passed a 256-bit pattern through every chain (``scan: PASS``,
17,301 flip-flops on 16 chains of 1,077 to 1,082 shift cycles), and no control
output was unknown after reset (``reset_x: PASS``). Not run: the same
simulations with the cells' timing.

Sign-off of ``va_slice``
------------------------

``signoff run signoff/va_slice.toml -j 8 --record`` took 41 minutes and
ended in::

    PASS  drc          3 of 3 items passed, 2285 s
    PASS  lvs          10 of 10 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1922 s
            drop/VDD: 0.79658 % (at most 1.2), 9.56 mV at clkbuf_leaf_236_clk (1387.66, 48.648)
    PASS  gatesim      24 of 24 items passed, 2130 s
    PASS  mutants      2 of 2 items passed, 2423 s
            all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 258 s
            lines: 100 % (at least 90), 649 of 649 covered
            branches: 99.545 % (at least 90), 219 of 220 covered
    figures: ... setup_slack_ns=0.18565 hold_slack_ns=0.12267 power_mw=31.223
    SIGNOFF PASS va_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The slice's lockup latches and its unread ``scan_mode`` are listed under
``[[allow]]`` with their reasons.

Sign-off of ``chipinge_va``
---------------------------

``signoff run signoff/chipinge_va.toml -j 8 --record`` took 29 minutes, after
the slice's run had passed, and ended in::

    PASS  crossings    17 of 17 items passed, 249 s
    PASS  slack        90 of 90 items passed, 253 s
    PASS  gatesim      24 of 24 items passed, 827 s
    PASS  ir           2 of 2 items passed, 942 s
            drop/VDD: 0.20942 % (at most 0.4), 2.51 mV at u_output_merger.skid_data[32]$_DFFE_PP_ (461.332, 94.008)
    PASS  lvs          11 of 11 items passed, 1026 s
            top/chipinge_va: compared 39778 instances, 16559 nets and 181 ports
    PASS  mutants      2 of 2 items passed, 1625 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 293 s
            lines: 100 % (at least 90), 1519 of 1519 covered
            branches: 99.691 % (at least 90), 645 of 647 covered
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  levels       1 of 1 items passed, 0 s
            va_slice: build/signoff/va_slice/report.json says PASS
    figures: ... setup_slack_ns=0.43786 hold_slack_ns=0.1046 power_mw=143.51
    SIGNOFF PASS chipinge_va: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's IR is fed at the west region's taps and at the TopMetal1 stubs over
the north band above each slice's tap stripe, where the slice's grid hands
over. The drop along the slice's own stripes is the slice's, judged in its
own run. Before this run, the same layout without the shift-mode crossing
entries and with stale feed points had failed crossings and IR, which a run
of ``--only electrical,slack,crossings,ir`` then showed to pass.

Both levels give SIGNOFF PASS. The design is still not signed off, because
the project's own IR script, the scan-wiring check and the top's equivalence
job do not pass, and the utilization and outline ratio miss their targets
(``signoff/pending``).

Earlier whole runs
------------------

The first whole run of the slice, on the layout of commit ``fd69b78`` with
rows 1 um from the SRAMs, took 40 minutes and ended in SIGNOFF FAIL: DRC found
16 NBL.c, 107 NBL.d and 105 NW.b1 markers along the SRAMs' east edge,
structure found the 32 lockup latches and the unread ``scan_mode`` not yet
listed, gate-level simulation stopped 6 of 20 runs on the registration-loop
assertion 100 ns in (stray values before the first reset edge), and the record
was missing. Setup was +0.154 ns and hold +0.100 ns, and every other check
passed. The rows moved 4 um away, the configuration and the assertion were
mended, and the run of this record passed.

With the larger matcher, the top's first global route overflowed by 1,431
tracks at the mouths of the channels between slices (its global-route row in
the run table): repair had buffered the nets between slices into the north
band above the channels.

A whole run of the top on the layout of commit ``fd69b78`` (stopped before
its end) found the crossings without entries, the scan enable register that
kept equivalence from holding the scan flops' SCE pins low, the feed points
that lay on no wire of the top, and a slice that sign-off had not yet passed.
Its gate-level simulation of that top netlist also failed 8 of 20 runs
(voxel mismatches in ``+test=config`` seed 11, ``+test=registration`` seed 12
and ``+test=bist_traffic``, from every start state). The netlist of this
pass, from the frozen RTL, passes all 24 runs. The cause was found later
(run gatesim-fd69b78): the case files in the working tree were regenerated
for the sub-line registration while that run was going, so the older
netlists were compared with the newer voxels. Whole runs now go in a
worktree that nothing writes to until they end.
