Step timing at the output port
==============================

The throughput figures of the plan came from the workload run alone, whose
one pass of 48 steps gives a single mean. This run measures where the output
idles inside a step, what a step takes inside a long pass, and what a pass
boundary costs. It ran ``make measure-step-timing`` on commit ``59ef3b2``
(release 1.3's sources), again with the same lines on ``ec430c6``, whose
rule lists the sources as the other simulation rules do, and again on
``1f31678``, whose runs go through the revised bench's run macro and whose
script reads the target of 600 cycles a step from the top's locked limits,
with the same lines and the same summary, byte for byte. Each ran at
``LANES`` 2 as built and at ``LANES`` 3 in a copy of the RTL with only
``va_pkg``'s ``LANES`` changed.

Method
------

``tests/measure/step_timing.sv`` instantiates the top-level testbench
unchanged and prints each output step's first and last beat and the cycles
inside it in which no voxel beat was taken. Two cases ran with
``+test=workload``, which drives the input at the full rate with
``m_axis_tready`` high: the workload case itself, and a case of three passes
of 96, 128 and 16 steps of the workload's phantom written by
``scripts/step_timing.py``. The bench compared every voxel beat with the
model in all four runs (``BENCH PASS``).

Results
-------

=============================================  ===========  ===========
Figure                                         ``LANES`` 2  ``LANES`` 3
=============================================  ===========  ===========
Workload, ``FIGURE step_cycles``               549          548
Idle cycles in a step that writes lines        55           53
Cycles of a step that writes lines             567          565
Cycles of each of a pass's last 15 steps       512          512
128-step pass, mean from step 2 on             560.5        558.7
Last beat of a pass to beat 0 of the next      4,123        4,121
128-step pass with the boundary before it      592.6        590.8
16-step pass with the boundary before it       771.6        771.2
Shortest pass that averages 600 or less        104 steps    99 steps
=============================================  ===========  ===========

Every step from step 1 up to the last 15 of its pass idles at the same
places, before beats 20, 120 and 148::

    pass 1: 128 steps, 560.5 cycles a step from step 2 on (512 to 567)
    pass 1: from step 1 on, 112 steps idle 55.0 cycles on average (55 at most), 15 steps none; idle cycles a step before beat 120: 29.0, 20: 21.0, 148: 5.0
    boundary 1 to 2: 4123 cycles from the last beat of pass 1 to beat 0 of pass 2
    pass 1 with the boundary before it: 592.6 cycles a step over 128 steps

The last 15 steps of a pass write no lines and take 512 cycles, so the
workload's 48-step figure lies below a long pass's. The shortest pass that
averages 600 cycles follows from the boundary's cost beyond the pass's own
steps (4,104 cycles at 2 lanes) and the mean inside the pass.

Failed on the way
-----------------

The first long case held three passes of 128 steps. The bench keeps 131,072
output beats, 256 steps, so it stopped with ``out.hex has no end-of-file
marker within 131072 beats`` and ``BENCH FAIL``. A case of 96, 128 and 16
steps that read the registers after the last pass was refused by the model,
because those reads fell where the result depends on timing. The case now
ends with ``end_pass`` alone.

Not checked
-----------

The cause of the idle cycles was not traced inside the slices. Only the
workload's phantom was run, with its one drift and tilt, and the 3-lane
figures come from the RTL alone, which was never synthesized or laid out at 3
lanes after first synthesis.
