Metal revision of release 1.2
=============================

Release 1.2 was signed off in run scan-pins, and a review of its RTL then
found seven faults (Chipinge-VA design review, Review of release 1.2's RTL).
This run mends them by a revision of release 1.2's metal layers, and steps
the IDCODE version from 2 to 3. The RTL, testbench and model changes are
patches in ``eco/``, the layout edits are ``eco/va_slice.eco`` and
``eco/chipinge_va.eco``, and the stage that applies them is described in
Chipinge-VA metal-only changes. Each round ran the changed level's stage
with eight threads (``make PNR_THREADS=8 eco``, under a minute a round) on
release 1.2's final DEFs in the main build. The layouts of release 1.3 are
those of the edits of commit ``5489a7e`` on the layouts of run scan-pins
(flow inputs of ``faf4948``).

The faults on release 1.2
-------------------------

Every directed run was run first on release 1.2's RTL with the patched
testbench (``make sim-eco-base-tb-rtl``, ``make sim-eco-base-bist-sweep-rtl``).
Those of 31 to 34 failed there, and those of 35 to 37, which check behaviour
that the specification now states, passed. Lines from
``build/eco/base/failing.txt``:

.. code-block:: text

   == +test=short_pass_restart on release 1.2's RTL
   ERROR at 34492.0 ns, cycle 4311: voxel beat 1536 (step 3, beat 0) expected tuser 10 tlast 0 data 92807e7b87b2cfdf, got tuser 10 tlast 0 data b2b6aac4c1cbe1c4
   short_pass_restart: 2437 input beats, 4608 voxel beats, 0 replies, 3072 mismatches
   short_pass_restart: results read after the drain: 5 input beats, 0 voxel beats, 5 replies, 2 mismatches
   == +test=first_flag_in_line on release 1.2's RTL
   ERROR at 216896.0 ns, cycle 27112: first_flag_in_line: stalled with 2048 of 2048 input beats taken, 0 of 3072 voxel beats and 0 of 0 replies out
   ERROR at 216896.0 ns, cycle 27112: first_flag_in_line: 1 pass markers on the output, expected 2
   ERROR at 216972.0 ns, cycle 27121: reply beat 4 (step 0, beat 4) expected tuser 01 tlast 1 data 020cd00400000002, got tuser 01 tlast 1 data 020cd00400000001
   == +test=matching_status on release 1.2's RTL
   ERROR at 13868.0 ns, cycle 1733: reply beat 0 (step 0, beat 0) expected tuser 01 tlast 1 data 0208e30000000002, got tuser 01 tlast 1 data 0208e30000000000
   == +test=bist_restart_sweep on release 1.2's RTL
   ERROR at 4304638.3 ns, cycle 538080: bist_restart_sweep: second start 5129 cycles after the first: MBIST_STATUS 000001, expected 2c53a7
   ERROR at 4393628.3 ns, cycle 549204: bist_restart_sweep: second start 5130 cycles after the first: MBIST_STATUS 2c53b7, expected 2c53a7
   ERROR at 5666526.3 ns, cycle 708316: BIST not done 20000 cycles after start
   bist_restart_sweep: 133 of 155 second runs reported the fault (. fault, P pass, W wrong place, N not done)
   bist_restart_sweep: offsets 5082 to 5236: ...............................................PWPPPPPPWW....NNNNNNNNNNNN....

The netlist bench's sweep on release 1.2's RTL reported the fault in 88 of
111 second runs. On release 1.3's RTL both sweeps report it in every run (155
of 155 and 111 of 111), and on the revised netlists the netlist bench's sweep
does too (111 of 111).

Mapping onto the spares
-----------------------

The cones were read on release 1.2's final netlists, and each fix was mapped
onto the spare group nearest it. ``make eco-edits-equiv`` applies the edits to
those netlists and proves them equal to the patched RTL (30 s a level). The
first mapping of the TAP's fix moved two pins of the gate ``_18446_``, whose
output also feeds the confirm logic. The proof was inconclusive with 22
points differing in ``u_tap.confirm`` and the held result, and the fix now
drives the armed register's gate through a spare NAND2 of its own.

=====  =======  ======  ==========================  ==================  =========================================
Level  Finding  Group   Instance                    Location (um)       Nets changed
=====  =======  ======  ==========================  ==================  =========================================
top    version  --      ``spare_version_0_tiehi``   25.44, 691.74       drives ``u_tap.version[0]``;
                                                                        ``u_tap.u_version.u_bit0`` left open
top    31       20      ``spare_20_nor2``           269.76, 858.06      ``eco_drain_free`` into ``_12503_/D``
top    32       22      ``spare_22_mux2``           203.04, 1024.38     ``eco_frame_check`` into ``_21161_/B2``
top    32       --      --                          --                  ``_17192_/B1``, ``remap3386/C`` and
                                                                        ``remap3387/D`` onto ``main_user[1]``
top    33       18      ``spare_18_mux2``           134.40, 861.84      ``eco_matching_read`` into ``_12093_/A2``
top    34       8       ``spare_8_nor2``            198.24, 378.00      ``eco_result_counted`` into four gates
top    34       10      ``spare_10_nand2``          26.40, 544.32       ``eco_armed_keep_n`` into ``_21219_/B``
slice  34       5       ``spare_5_nor2``            934.08, 211.68      ``eco_engine_low_clear``
slice  34       5       ``spare_5_nand2``           932.64, 215.46      ``eco_engine_done_n``
slice  34       5       ``spare_5_buf4``            945.60, 219.24      ``eco_engine_state_1``, which also takes
                                                                        ``u_bist.bist_enable``'s scan input
slice  34       3       ``spare_3_inv``             1303.68, 49.14      ``eco_bist_state``
slice  34       3       ``spare_3_aoi21``           1308.48, 56.70      ``eco_push_allowed``
slice  34       3       ``spare_3_mux2``            1312.32, 56.70      ``eco_push_enable`` into ``_22693_/C``
=====  =======  ======  ==========================  ==================  =========================================

Routing rounds
--------------

=====  ===================================================  ==========================================
Round  Change                                               Outcome
=====  ===================================================  ==========================================
1      slice: NOR2, NAND2 and MUX2 of group 6 gate          final stage fails: setup -0.082 ns at
       ``ret_in_bist`` into the skid's ``_22694_/A2``       ``u_output.skid[0][35]``, from the port
                                                            through two gates and 700 um of wire
2      slice: the new term joins the skid's AND3 through    +0.148 ns, but ``net2638`` lost its pin
       its input from ``!bist_start`` (``net2638``)         and its Metal4 and Metal5 wiring with it
3      slice: through the AND3's input from the             the new branches of ``u_bist.state``,
       ``ret_in_ready`` register (``net6587``, Metal1 to    260 um long, go up to Metal4
       Metal3 alone), group 2 for all five gates
4      slice: the engine's decode in group 5 beside its     the router joins ``net2515``'s new branch
       register                                             at its Metal5 trunk
5      slice: ``bist_state`` as the XOR2 of                 ``ret_out_data`` outputs miss setup by up
       ``u_output.state[1]`` and ``[2]``                    to 0.095 ns, the state registers loaded
6      slice: the inverter of ``net2515`` in group 3,       slice passes, +0.148 ns on Metal1 to
       beside the pin end of that net; top: as mapped       Metal3; the top stops on DRT-0073 at
                                                            ``spare_19_mux2/X``
7      top: group 20's MUX2 for finding 31                  DRT-0073 at ``spare_20_mux2/X``
8      the session frees low-layer, non-clock neighbour     the same: ``scan_hop_28_net`` covers the
       nets over a newly connected pin                      pin on Metal2 and has upper wiring
9      top: finding 31 as a NOR2 of ``close_pending`` and   both levels pass the flow's final stage;
       ``matching`` into the drain's NAND4                  sign-off's electrical check of the slice
                                                            fails, ``u_bist.state[1]`` drives 9 pins
                                                            against 8
10     slice: a spare buffer takes ``u_bist.state[1]``      both levels pass
       for the NOR2 and for ``bist_enable``'s scan input
=====  ===================================================  ==========================================

Results
-------

The comparison with release 1.2 (``reports/eco_compare.txt``):

======================================  ==================  ==================
Figure                                  Slice               Top
======================================  ==================  ==================
Cells added, removed, moved, resized    0, 0, 0, 0          0, 0, 0, 0
Nets changed (edits and freed           25 (15 and 10)      47 (25 and 22)
neighbours)
Held nets that differ                   0 of 30,643         0 of 16,759
Wire added on the changed nets          860.1 um            1,404.4 um
Layers touched                          Metal1, Via1,       Metal1 to Metal4,
                                        Metal2, Via2,       Via1 to Via3
                                        Metal3
======================================  ==================  ==================

The top touches Metal4 and Via3 because a net that loses a pin is routed
anew on the low layers, and three such nets had Metal4 wiring
(``u_config_decoder.matching``, ``_02358_`` and ``net1349``); ``net1739``,
which gains a pin, is joined on Metal4. Every alternative cone for finding
32 takes a pin off a net with Metal4 wiring, so the top's revision remakes
Via3 and Metal4 in any case.

The flow's final stage, before and after, slack in ns at the slow corner
(setup) and the fast one (hold):

==============  =================  =================  =================  =================
Level           func setup         func hold          shift setup        shift hold
==============  =================  =================  =================  =================
slice, 1.2      +0.148             +0.102             +2.033             +0.102
slice, 1.3      +0.148             +0.102             +2.033             +0.102
top, 1.2        +0.157             +0.105             +0.938             +0.097
top, 1.3        +0.157             +0.105             +0.938             +0.097
==============  =================  =================  =================  =================

The own checks of the revised layouts (``make eco-checks``, in the clean
clone below) all passed:

=================================  ===========================================
Check                              Result
=================================  ===========================================
Base DEFs                          both equal to run scan-pins' (SHA-256)
Flat timing, func, capture, mbist  +0.130 ns setup (slow), +0.094 ns hold
                                   (fast); skew 0.743 ns slow, 0.348 ns fast
Flat timing, shift                 +0.926 ns setup, +0.094 ns hold
Hold buffers                       slice 0.96%, top 1.03%, flat 0.97%
IR drop at 1.25 times the load     slice 1.196% (shift, VSS), top 0.347%
                                   (operation, VSS)
Scan chains                        balance 1.31%, wiring 3.91% (331.2 of
                                   8,465.9 mm), map equal to release 1.2's
Scan shift, netlists               16 of 16 chains, 17,365 cells probed
Memory BIST, netlists              19 of 19 runs; restart sweep 111 of 111
Reset-X, netlists                  pass
IDCODE, top netlist                0x3C5A_0C0B three times, Capture-IR 0001
Version ties                       version 3, bit 0 held by its spare tie
Spares                             6 used at each level and marked in the
                                   maps, every other one tied and open
Equivalence with the patched RTL   slice 25 s, top 20 s, proved
=================================  ===========================================

One driver of the top has no parasitics in the flat timing: ``_12580_``,
whose net ``_02358_`` lost its three loads to ``main_user[1]`` and now holds
only that driver. It times nothing.

Sign-off
--------

``make signoff`` ran in a clean clone with an empty ``build/``, first at
commit ``cd30885``. It rebuilt release 1.2 with final DEFs equal to run
scan-pins', applied the revision, and passed every own check, but the
slice's sign-off failed its electrical check: ``u_bist.state[1]`` drove 9
pins against the cells' fanout limit of 8, after the NOR2 of the engine
decode joined it. The fix (round 10, commit ``5489a7e``) was pulled into the
same clone, and ``make signoff`` rebuilt what it changed and ran again. That
commit also ran the two levels' sign-off side by side, and the top's LVS then
stopped on the slice, whose sign-off report did not exist yet; the top was
run again once the slice had passed, with the command that ``make signoff``
gives it, and the Makefile runs the levels one after the other again.

======================  ====================================  ====================================
Figure                  ``va_slice_eco``                      ``chipinge_va_eco``
======================  ====================================  ====================================
Verdict                 SIGNOFF PASS, 30 checks               SIGNOFF OPEN, 30 checks passed;
                                                              goals open on the two tool rows
Setup, hold             +0.241 ns, +0.121 ns                  +0.229 ns, +0.108 ns
Frozen                  15 of 15                              13 of 13
Cells added, removed    0, 0                                  1, 1 (both cells in place; see
                                                              below)
Nets rerouted           22                                    43
Coverage                100% lines, 99.55% branches           100% lines, 99.85% branches
Mutants                 27 of 30, 18 of 20                    27 of 30, 18 of 20
Gate-level simulation   24 of 24, the review's run included   24 of 24
Sign-off IR             0.229%                                0.131% VDD, 0.124% VSS
DRC, LVS                pass, pass                            pass, pass (the slice by its
                                                              signed-off GDS)
Time                    67 min (beside the top)               28 min
======================  ====================================  ====================================

The top's figures count one cell added and one removed where none was:
``spare_version_0_tiehi`` had no connection in release 1.2 and now drives
``u_tap.version[0]``, and ``u_tap.u_version.u_bit0`` lost its only one. A copy
of the revised DEF with ``u_bit0`` left on a net of its own read
``cells_removed`` 0 and ``cells_added`` still 1, so the count takes a cell
without connections as absent. Both rows stand in ``signoff/pending`` as
faults of the command, with the layout comparison, which reads 0 and 0, in
their place. ``--record`` wrote the revised levels' rows of
``runs/signoff.csv``.

``signoff run --release`` then ran in the same clone, the slice with an
``--out`` of its own beside the top's, so that the top's LVS kept the slice's
report: SIGNOFF PASS for ``va_slice_eco`` (31 checks, record 15 of 15, 44
min) and SIGNOFF FAIL for ``chipinge_va_eco`` (31 checks passed, record 16
of 16, 22 min), whose only failures are the two open cell counts, since an
open item fails at a release.

Lines of the reports:

.. code-block:: text

   make signoff, va_slice_eco:
   PASS  frozen       15 of 15 items passed, 234 s
   SIGNOFF PASS va_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   chipinge_va_eco, after the slice:
   PASS  frozen       13 of 13 items passed, 278 s
   OPEN  goals        4 of 6 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: reads 1 where no cell was added. ...]
   SIGNOFF OPEN chipinge_va_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
   signoff run --release:
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS va_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL chipinge_va_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

What failed or stays open
-------------------------

* The top's sign-off stays OPEN on the two cell counts above, so release
  1.3's top cannot pass ``--release``, where an open item fails. Nothing else
  is open at either level.
* The top remakes Via3 and Metal4 as well as Metal1 to Metal3 (Results). A
  stage that trimmed only the branch to a lost pin would hold them.
* Findings 35 to 37 are mended in the specification only; their runs pass on
  release 1.2 as on 1.3.
* The gate ``_12580_`` now drives a net with no load.
* CI's rehearsal took 44.5 minutes beside a sign-off run; CI aims at 30.
* A sign-off DRC of an earlier top change, run while the stage was written,
  was ended before its main deck finished; the top's DRC passed in the
  sign-off above.
