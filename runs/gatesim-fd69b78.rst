Gate-level mismatches on the fd69b78 top
========================================

The whole sign-off run of the top on the layout of commit ``fd69b78`` (record
signoff-first, section "Earlier whole runs") failed gate-level simulation in 8
of its 20 items. The netlists were not at fault. While that run was going, the
case files under ``tests/cases`` in its working tree were replaced by the ones
regenerated for the sub-line registration. The netlists had been built from
the RTL before that change, so they could not match them. The bench reads a
case file when it reaches that case, so each run compared against whichever
set was in the tree at that moment.

Failing lines
-------------

The report of that run gave these items (the log paths are left out):

.. code-block:: text

   FAIL  gatesim      12 of 20 items passed, 1233 s
     fail synth/test=bist: fails from ones: BENCH FAIL, after: before any run: MBIST_STATUS 000000 as expected
     fail synth/test=bist_traffic,seed=5: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 68548.0 ns, cycle 8568: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data ffffcfe8ffffffc7, got tuser 10 tlast 0 data fffff1ffffffffe7
     fail synth/test=config,seed=11: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 79348.0 ns, cycle 9918: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data ffffcfe8ffffffc7, got tuser 10 tlast 0 data fffff1ffffffffe7
     fail synth/test=registration,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 66164.0 ns, cycle 8270: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data e4fbfbe9cbd1f4fd, got tuser 10 tlast 0 data e8ffffecccd1f6ff
     fail final/test=bist: fails from seed2, seed3: BENCH FAIL, after: before any run: MBIST_STATUS 000000 as expected
     fail final/test=bist_traffic,seed=5: fails from seed2, seed3, ones: BENCH FAIL, after: ERROR at 68548.0 ns, cycle 8568: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data ffffcfe8ffffffc7, got tuser 10 tlast 0 data fffff1ffffffffe7
     fail final/test=config,seed=11: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 79348.0 ns, cycle 9918: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data ffffcfe8ffffffc7, got tuser 10 tlast 0 data fffff1ffffffffe7
     fail final/test=registration,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 66164.0 ns, cycle 8270: voxel beat 0 (step 0, beat 0) expected tuser 10 tlast 0 data e4fbfbe9cbd1f4fd, got tuser 10 tlast 0 data e8ffffecccd1f6ff

The two ``bist`` items also failed on voxels, in the ``reset_after`` case
that the test plays after its BIST runs, first at 465,988 ns (cycle 58,248).
The signoff-first record names only the three other tests.

Cause
-----

The 26 failing logs print 60 mismatches each (the bench prints no more), 1,560
lines in all. In every one, the value the netlist gave equals the voxel beat at
the same index in the case files of ``fd69b78``. The value the bench expected
equals that beat in the case files that the sub-line model wrote, first in
commit ``82bdb71`` and merged to main in ``29d3116``. The case files of
``82bdb71``, ``a97c6c4`` and ``29d3116`` agree at every printed beat. The first mismatch is beat 0 of step 0, because the
sub-line refinement moves the registration shift and with it every voxel from
the first output on. No register or cell of the netlist is involved.

Runs in the same sign-off run that load the same cases passed: ``+test=config
+seed=1`` and ``+test=registration +seed=2`` on both netlists, which loaded
their cases earlier. ``+test=replies`` loads no case and passed throughout.
Two later runs (final ``bist`` from all ones, final ``bist_traffic`` from
seed 1) loaded the older cases and passed, so the files changed more than once.
The mutant check of the same run failed in the same way ("with no mutant on,
run test=workload ... does not pass on the RTL"). Its nine failing runs print
the ``fd69b78`` beats as results and the sub-line beats as expectations.

Runs of this record
-------------------

A worktree at ``fd69b78`` was rebuilt as that commit's Makefile builds it
(``make synth``, then ``make build/chipinge_va/final.def`` at 3 layout
threads). Synthesis gave the top 11,176 cells with 2,567 flip-flops. The
layout repeats the commit's figures: slice +0.091/+0.093 ns and top
+0.536/+0.104 ns setup/hold. The failing run's own bench binaries were kept in
its output folder, and they were run again with the start states named in its
report.

=========================================  ==================  ===========  ============================================
Simulation                                 Design              Case files   Result
=========================================  ==================  ===========  ============================================
sign-off ``--only bench``                  RTL of ``fd69b78``  ``fd69b78``  14 of 14 items pass, 49 s
sign-off ``--only gatesim``                rebuilt netlists    ``fd69b78``  20 of 20 items pass, 251 s
failing run's binaries, its 26 .cmd lines  its netlists        ``fd69b78``  26 of 26 pass
failing run's binaries, two tests          its netlists        ``29d3116``  4 of 4 fail, same lines as the failing run
RTL bench binary, five tests               RTL of ``fd69b78``  ``29d3116``  5 of 5 fail
=========================================  ==================  ===========  ============================================

With the sub-line cases, the RTL of ``fd69b78`` prints the same 60 error lines
as the failing logs, with the same times and values, in ``config`` seed 11,
``registration`` seed 12, ``bist_traffic`` seed 5 and ``bist``. The totals also
agree: 13,177 errors in ``config``, 45,201 in ``registration``, 8,310 in
``bist`` and 25,049 in the synthesized netlist's ``bist_traffic``. The final
netlist's ``bist_traffic`` counted 41,669. Its binary was built about three minutes
after the other one from a newer bench, with the directed BIST tests, whose
``bist_traffic`` loads a case 12 times instead of 10. The bench source
changed during the run too. ``config`` seed 1 also fails on these cases. It
passed in the sign-off run only because it loaded the older ones.

Ruled out
---------

* The netlist against its RTL. The RTL and both netlists give the same voxels,
  and the netlists pass every run on their own commit's cases.
* Start state and X propagation. Each failing item failed in the same way from
  every start state that failed, and passes from those same states with its
  own cases.
* Layout (scan stitching, repair buffers). The synthesized netlist failed
  exactly like the final one.
* The bench. The same binaries pass with the matching cases.

The failing run's top netlist was not identical to the rebuilt one. Sign-off's
netlist export counts 14,075 top-level cell instances in it against 13,889, so
its binaries were run as well as the rebuilt netlists.

Fix
---

Nothing in the design, the bench or the flow was changed, and none needed a
change. Since ``29d3116`` the RTL and the case files come from the same model,
and the netlist of that pass passes all 24 runs. To avoid a repeat, run a
whole sign-off from a tree that nothing writes to until the run ends, for
example a worktree of its own at the commit under test.

Not checked
-----------

* Equivalence of the ``fd69b78`` netlists with their RTL was not run. The
  gate-level runs show agreement on the bench's stimulus only.
* The same sign-off run's ``rtl`` check also failed (``m_axis_tuser`` and
  2,137 registers differ from the RTL). It read the RTL before the case files
  changed, so the cause found here does not explain it. It was not examined.
* The logs do not show what wrote the files in the tree, only when the runs
  read them.
