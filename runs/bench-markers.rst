Revised bench: every voxel beat compared again
==============================================

Release 1.3's testbench patch added a count of the pass markers on the
output so that the review run ``first_flag_in_line`` could skip the beats of
a cut pass. The skip applied whenever the count had not passed
``skip_passes``, and with ``skip_passes`` at 0 that held from every
``start_traffic`` and ``core_reset`` until the first beat with
``m_axis_tuser[1]`` high. Every voxel beat ahead of that marker was counted
as skipped and never compared, in every run, so release 1.3's bench,
coverage, mutant and gate-level checks rested on a weaker check than release
1.2's.

Cause and fix
-------------

The skip now needs ``skip_passes`` above 0, which only ``first_flag_in_line``
sets. Every other run compares each voxel beat, or reports it as extra, as
release 1.2's bench did (``eco/tb.patch``, commit ``bfe5af4``).

The bad input is ``tests/cases/bench/stale_step.patch``, an output merger
that sends one stale step (512 beats, ``tuser`` 00, ``tlast`` on the last,
data unknown) after every core reset, ahead of the real output. ``make
sim-eco-stale-step-probe`` applies it to a copy of the 1.3 sources and runs
``+test=resets +seed=4``, and CI runs it ahead of the revised configurations'
function checks.

=======================  ===================================================
Testbench                ``+test=resets +seed=4`` with the stale step
=======================  ===================================================
Release 1.3 as tagged    ``BENCH PASS``: ``reset_after, after a reset in
                         mid-step: 4623 input beats, 9216 voxel beats, 14
                         replies, 0 mismatches``
Mended                   ``BENCH FAIL`` at the first stale beat
=======================  ===================================================

::

    ERROR at 2148.0 ns, cycle 268: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data ffffcfe8ffffffc7, got tuser 00 tlast 0 data xxxxxxxxxxxxxxxx
    sim: sim-eco-stale-step-probe PASS, the bench failed the stale step at its first beat

Runs with the mended bench
--------------------------

A whole ``make signoff`` ran in the main build, which started empty at
``ffc8c49`` (release 1.2 rebuilt, final DEFs equal to run scan-pins', and the
revision applied) and then took the mended bench of ``59ef3b2``. Every own
check of the revised layouts passed again, and the sign-off command ran the
twelve bench runs (the last with the review runs), coverage, mutants and
gate-level simulation of both revised configurations with the mended bench:

========================  ============================  ============================
Check                     ``va_slice_eco``              ``chipinge_va_eco``
========================  ============================  ============================
Bench, twelve runs        15 of 15 items, every run     16 of 16 items, every run
                          ``BENCH PASS``                ``BENCH PASS``
Coverage, lines           100% (649 of 649)             100% (1,533 of 1,533)
Coverage, branches        99.55% (219 of 220)           99.85% (653 of 654)
Mutants, all and control  27 of 30, 18 of 20            27 of 30, 18 of 20
Gate-level simulation     24 of 24 (synthesized and     24 of 24
                          final netlists, four starts)
Setup and hold            +0.241 / +0.121 ns            +0.229 / +0.108 ns
Verdict                   SIGNOFF PASS, 30 checks       SIGNOFF OPEN, 30 checks
                                                        passed, goals open
========================  ============================  ============================

The sign-off reports end with::

    SIGNOFF PASS va_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN chipinge_va_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

Every figure equals that of run metal-eco, and ``--record`` left
``runs/signoff.csv`` unchanged. The mutant survivors are the ten that
Top-level testbench, Mutants that no run catches, argues (its ``skid_push`` line of
``va_slice_output.sv`` is line 148 in the patched source). The top's goals
are open on the two cell counts that stand in ``signoff/pending`` as 'tool:'
rows. They were tried again with signoff 1.6d and read 1 and 1 again.

The function checks of both revised configurations (``--only
lock,design,bench,coverage,mutants``, in a separate build) gave the same
figures before the whole run. The review's directed runs also passed on the
1.3 RTL with the mended bench (``make sim-eco-tb-rtl``, 7 of 7), and on release
1.2's RTL those of findings 31 to 34 failed and the rest passed, as before
(``make sim-eco-base-tb-rtl``).

Failed on the way
-----------------

The first build of the run, ``make -j2 all`` from the empty ``build/``,
stopped at once: ``spare-map: no build/va_slice/final.def``. The spare maps'
rule reads the final DEFs without making them, so with two jobs it ran
before the layouts. ``make all`` with one job built everything. The README
lists this among the known weaknesses.

Not checked
-----------

The probe plants one kind of fault, a stale step after a core reset. No new
test was written for the mutant survivors. ``signoff run --release`` was not
run again, since its only fault at release 1.3 was the two open tool rows.
