Closure pass with chains by slice
=================================

Both levels were rebuilt from commit ``a72e99c`` with eight threads (``make
synth``, ``make final-va_slice views-va_slice``, ``make final-chipinge_va
views-chipinge_va gds``), then ``make check-floorplan``, ``make
SCAN_STAGE=final check-scan-pending``, ``make equiv``, ``make CHECK_STAGE=final
checks``, ``check-hold-area`` and ``check-ir``, and ``make sim-netlist
sim-scan-netlist``. The RTL is that of the framing check and the SRAM
enables held off in shift, the outline that of run outline-targets, and the
chains are stitched by slice.

Band overflow
-------------

With the planned three-row band, the top's global route stopped with an
overflow of about 3,000 tracks:

.. code-block:: text

   [WARNING GRT-1285] 78 nets must cross the edge of the area from (439.2, 0.0)
   to (2203.2, 1225.4) um, but at these settings the router counts 32 tracks
   across it, so the route can't finish. Macros there: u_slice0, u_slice1.
   [INFO GRT-9011] Tightest area (432.0, 1180.8) (460.8, 1209.6) um: 211% of
   what detailed routing can fill

Everything that reaches a slice from the west region passes the band's west
end, and the chains' hops (24 over ``u_slice0`` and the 8 of ``u_slice0``
itself) come on top of the clock, reset, scan controls and credits. The
plan's second review had named this as a risk (case 30). Trials at nine and
at six rows, with the west region kept at its width, both routed with no
overflow. Six rows (23.34 um) were kept. The die grows to 6125.72 x 1236.72
um, 7,575,800 um2 against the goal of 7,530,000 um2, at 4.953:1, and the top's
share falls to 53.8% at the floorplan (55.6% placed). Both stay listed as
open.

The GDS merge then stopped on a via of the slice's 9 um TopMetal1 stripes that
shares a name, but not its shapes, with one of the top's. The merge now
renames such a via after its block.

Results
-------

=====================================  =====================================  ==========
Check                                  Result                                 Limit
=====================================  =====================================  ==========
Slice final stage                      +0.108 ns setup, +0.027 ns hold        0 ns
Top final stage                        +0.254 ns setup, +0.085 ns hold        0 ns
Router markers, overflow               0 and 0 at both levels                 0
Cells, cell area                       slice 30,131 and 486,726 um2, top      --
                                       15,728 and 297,331 um2
Flat timing, func, capture, mbist      +0.077 ns setup slow, +0.092 ns hold   0 ns
                                       fast, skew 0.545 ns                    0.8 ns
Flat timing, shift, slow               **-6.195 ns setup** (TNS -2,950.6)     0 ns
Hold buffers                           slice 1.98%, top 0.35%, flat 1.77%     2%
IR at 1.25 x load, slice               1.113% (shift, VSS), 0.618% (func)     1.5%
IR at 1.25 x load, top                 0.235% (func, VDD), 0.207% (shift)     0.5%
Chains                                 16, 1,080 to 1,083 shift cycles        2%
                                       (0.28%), every structure rule passes
Scan wiring                            **4.60%** (408.2 of 8,870.3 mm)        4%
Scan-cell map                          17,337 cells agree with the layout     --
Equivalence                            slice 24 s, top 12 s, both proved      --
Reset, BIST (19 runs), scan shift      all pass on the final netlists         --
Floorplan                              slice passes; top utilization 55.6%    60%,
                                       and die 7,575,800 um2 fail             7,530,000
=====================================  =====================================  ==========

Scan wiring splits into 234.0 mm of slice tours (2.64%), 56.2 mm of top
tours (0.63%) and 118.0 mm of hops (1.33%). The plan estimated 343 mm, and its
second review 364 to 388 mm. The lockup latches ahead of the SRAM register
runs, which the review proposed to shorten the tours, were not laid out.

The shift-mode miss is the top's scan-enable tree. The registered scan enable
reaches ``u_slice3``'s pin at 9.9 ns through single-drive buffers along the
band, against the slice's budget of 5 ns, and the slice's falling-edge SRAM
input registers at 17.1 ns against 10.9 ns. The flow closes only the
functional mode, so its repair did not see it.

The IR script now holds the top's registered scan enable high in the shift
load. The SRAMs' power in shift fell from 14.3 mW to about 2 mW of the
slice's 60.3 mW.

Whole sign-off of the slice
---------------------------

``signoff run signoff/va_slice.toml -j 8 --record`` ran on the same layout, in a
worktree of commit ``60b7641`` that nothing wrote to during the run (40
minutes). It passed 25 checks, DRC, LVS, IR, gate-level simulation (24 of 24),
equivalence, crossings, coverage and mutants among them, and failed three:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_window.g_memory[1].u_sram.rdata[13]$_DFF_P_/Q 320.5 fF (at most 300)
   FAIL  slack        71 of 72 items passed
         setup/shift/slow_1p08V_125C: -2.5098 ns (at least 0), scan_en to
         u_window.g_memory[0].u_sram.pin_bist_din[10]$_DFF_N_/SCE; 45 of 11601
         endpoints miss, by 51.5 ns in all
   FAIL  clocks       16 of 20 items passed
         slew/func/typ_1p20V_25C: 171.35 ps (at most 150),
         u_window.g_memory[0].u_sram.rdata[17]$_DFF_P_/CLK; 6 of 3667 pins over
   SIGNOFF FAIL va_slice (not signed off): 25 passed; failed: slack, clocks,
   electrical

The shift-mode miss is the slice's share of the scan-enable problem above.
The clock slew and the capacitance are at the read-capture flip-flops of the
window SRAMs, whose fences changed with the chains by slice. All three stand in
``signoff/pending``. ``runs/signoff.csv`` holds this run's slice figures.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``739a3c8`` with an empty ``HOME``
stopped at the slice's early sign-off:

.. code-block:: text

   FAIL  sdc          37 of 38 items passed
         fail unmatched: 2 tighter limits bind nothing ... [[timing.port]]
         scan_in_* matches no port, [[timing.port]] scan_out_* matches no port

The slice's port budgets still named the feedthrough ports. With them renamed
(commit ``60b7641``), a clean clone of commit ``0c4bb95`` passed every step in
35.5 minutes, over the 30 minutes aimed at, most of it in the mutant checks.

Not run in this pass
--------------------

A whole ``signoff run`` of the top on this layout. A shift testbench that
probes every scan cell at every shift was tried and reported 248 cell errors
from chain 0 position 1 while every chain shifted its pattern intact; the
cause was not found, and that testbench was taken back.

Later reading of the logs showed that those 248 errors came from the
self-test's swapped netlist, in which chain 0 positions 1 and 2 are stitched
the other way round on purpose, so that run failed as it should. The probed
run of the good netlists of this pass gives 0 cell errors over 17,337 mapped
cells, and the probe is back in the testbench (see the scan layout guide,
"Shift simulation").
