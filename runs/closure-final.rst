Closure with the shift mode in the flow
=======================================

Both levels were rebuilt in the main build with eight threads from the flow
inputs of commit ``6a504eb`` (the same layouts as commit ``8f967db``), then
``make check-floorplan``, ``make SCAN_STAGE=final check-scan-pending``, ``make
CHECK_STAGE=final checks``, ``make sim-reset-netlist sim-scan-netlist
sim-bist-netlist`` and ``make equiv-va_slice equiv-chipinge_va`` ran on the
final databases. The run takes in the four-row band of run band-four-rows and
the chains of run scan-wiring. Whole sign-off runs are listed at the end.

Shift-mode setup
----------------

The flow times the functional constraints, which hold ``scan_en`` at 0, so
nothing timed the scan-enable trees. Repair shrank them to single-drive
buffers, and the slice's whole sign-off (commit ``60b7641``) failed shift
setup by 2.51 ns, while flat timing missed by 6.195 ns (run closure-scan):

.. code-block:: text

   0.712    4.004 ^ load_slew3859/X (sg13g2_buf_2)
   0.750    4.753 ^ scan_en_tree_580/X (sg13g2_buf_1)
   ...
   1.064   17.077 ^ u_slice3/scan_en_tree_356/X (sg13g2_buf_1)
   0.027   17.104 ^ u_slice3/u_window.g_memory[0].u_sram.pin_bist_din[10]$_DFF_N_/SCE
          -6.195   slack (VIOLATED)

The top's budget for ``scan_en`` at the slice pins was a ``set_max_delay``
that the functional mode's constant on the register output cut, so it timed
nothing either. Each level now switches to its shift constraints after setup
repair at the clock tree and on global routes, repairs where the slack is
under 0.5 ns, checks the shift mode again on the repaired routes, and the
final stage fails on shift slack as it does on the functional one. The top's
budget is 6.0 ns from the clock port, against the slice's 5 ns after its
registers' mean clock arrival, which the top's tree puts about 1.7 ns after
the port.

At the clock tree, a repair with nothing to mend still resized and moved
cells and took the shift slack from +2.284 to -1.317 ns, so the pass now runs
only under its margin. On global routes the functional repairs leave the
trees short again (-1.706 ns in the slice, -4.101 ns at the top), and the
shift pass brings them to +2.151 and +0.881 ns.

Limits, clock edges and hold
----------------------------

Sign-off reads the slow corner with 12% more wire capacitance than the
router's rules, and one flip-flop output had reached 320.5 fF against 300 fF.
Repair on global routes now keeps 15% of each capacitance limit in hand. A
clock leaf serving both fences of an SRAM channel joins the fence with more of
its registers, which cured the 171 ps clock edges at the SRAM read-capture
flip-flops.

The first layout with the shift pass had hold buffers on 2.10% of the slice's
cell area. The routed repair had put 352 hold buffers in to mend six ends,
padding every end near the margin. Mending only the ends under the margin
added two buffers in a trial from the same global routes (0.069 ns of hold
left), and the slice's share fell to 1.19%, 1.31% with this run's chains.

Equivalence
-----------

With lockup latches inside the slice's first tour, the equivalence job ended
with no verdict:

.. code-block:: text

   equiv: Verdict: INCONCLUSIVE (exit 2): control-hazard scan_lockup_1 has no
   partner of its own in the golden

The job holds ``scan_en`` at 0, which leaves scan data unread, so the scan
flip-flops' scan data inputs are now tied low in the job's copy of the
netlist, and the latches read nothing. Both final netlists are proved (slice
36 s, top 22 s), and the self-test's bad netlists still fail.

Results
-------

=====================================  ===========================  ===========================  ==========
Check                                  Run closure-scan             This run                     Limit
=====================================  ===========================  ===========================  ==========
Slice final, func                      +0.108 setup, +0.027 hold    +0.148 setup, +0.033 hold    0 ns
Slice final, shift                     not timed by the flow        +2.309 setup, +0.065 hold    0 ns
Top final, func                        +0.254 setup, +0.085 hold    +0.323 setup, +0.100 hold    0 ns
Top final, shift                       not timed by the flow        +0.980 setup, +0.098 hold    0 ns
Flat, func, capture and mbist          +0.077 setup, +0.092 hold    +0.126 setup, +0.099 hold    0 ns
Flat, shift                            **-6.195 setup**             +0.983 setup, +0.099 hold    0 ns
Flat clock skew, slow                  0.545 ns                     0.400 ns                     0.8 ns
Router markers, overflow               0, 0                         0, 0                         0
Hold buffers                           slice 1.98%, flat 1.77%      slice 1.31%, top 0.52%,      2%
                                                                    flat 1.20%
IR at 1.25 x load, slice               1.113% (shift, VSS)          1.048% (shift, VSS)          1.5%
IR at 1.25 x load, top                 0.235%                       0.222% (func, VDD)           0.5%
Die, top                               6125.72 x 1236.72 um,        6106.52 x 1229.16 um,        7,530,000
                                       7,575,800 um2                7,505,890 um2, 4.968:1
Top utilization, placed                55.6%                        62.1% (60% at floorplan)     60%
Chains                                 1,080 to 1,083 cycles        1,072 to 1,086 cycles        2%
                                                                    (1.31%)
Scan wiring                            **4.60%**                    **4.02%** (349.9 of          4%
                                                                    8,707.5 mm)
Equivalence, slice and top             proved                       proved                       --
Reset, BIST (19 runs), scan shift      pass                         pass, 17,417 cells probed    --
=====================================  ===========================  ===========================  ==========

Slack is in ns, setup at the slow corner and hold at the fast one.

Sign-off runs
-------------

Three whole runs came before this run's layout. The slice with the shift
pass and before the hold change (commit ``a333f6e``) gave SIGNOFF PASS, 28
checks, setup +0.132 ns and hold +0.118 ns, in 31 minutes. The slice with the
hold change (commit ``e56271a``, the chains of run closure-scan) gave SIGNOFF
PASS, 28 checks, setup +0.189 ns and hold +0.116 ns. The top on that slice,
with the four-row band, gave SIGNOFF FAIL in 31 minutes: 27 checks passed,
DRC of the whole die, LVS, IR, gate-level simulation, mutants, levels and the
die-area goal among them, and two failed:

.. code-block:: text

   FAIL  slack        81 of 84 items passed
         fail setup/func/slow_1p08V_125C: -0.31428 ns (at least 0),
         scan_lockup_h10/Q to u_slice2/scan_in[2]
   FAIL  crossings    16 of 17 items passed
         fail other/rst_n: rst_n: matches no crossing that an earlier entry
         has not taken

The slack miss is a scan hop from a head's lockup latch, open while the clock
is low, to the first rising-edge register of a slice tour, half a cycle later.
The functional mode never uses it, but the slice's views carry the scan input
in every mode, so sign-off times it at 8 ns (func, capture and mbist). On this
run's layout the same paths give +0.148 ns (``signoff run --only slack``), and
they are the top's worst. The crossings entry was one for ``rst_n`` in shift
and capture, where the scan modes now hold the reset off, so it matched
nothing, and it was dropped.

``make signoff`` from a clean clone with an empty build (flow inputs of
``8f967db``, sign-off configuration of ``90a2e65``) rebuilt both levels with
the same figures as above and gave SIGNOFF PASS at both levels: the slice 28
checks, setup +0.194 ns, hold +0.101 ns; the top 29 checks, setup +0.148 ns,
hold +0.100 ns, in 89 minutes:

.. code-block:: text

   figures: bench_step_cycles=549 ... setup_slack_ns=0.19409 hold_slack_ns=0.10101
   SIGNOFF PASS va_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=7.5059e+06 ... setup_slack_ns=0.14785 hold_slack_ns=0.10017
   SIGNOFF PASS chipinge_va: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The own checks of that run passed but the scan wiring (4.02%), which
``signoff/pending`` lists. CI's script on a clean clone of ``8e1b953``
with an empty home passed in 23 minutes 46 s, partly beside that run.

Open and not checked
--------------------

Scan wiring stays at 4.02%, 1.6 mm over the limit, and is listed as open. The
slice's hold in the flow's final report is +0.033 ns, under the 0.05 ns margin
that the routed repair no longer pads. The slice's final report shows two
outputs (``ret_out_data[49]`` at 0.54 ns, ``ret_out_bist`` at 0.52 ns) over
the flow's own 0.5 ns output slew, which is tighter than the Liberty limits
that sign-off's electrical check reads. The slice's tap stripes stand 0.47 to
3.31 um south of the chip's rail centres, because the slice's outline still
derives from a 12 um band, which keeps them inside the 17.6 um rails.
