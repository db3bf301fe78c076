Equivalence of the top with a registered scan enable
====================================================

Since commit ``1448daa`` the top registers ``scan_en`` once in
``u_scan_enable`` and drives every scan flip-flop and clock gate of its own
logic, and the slices' ``scan_en`` pins, from that register through the
layout's buffer tree. From then on the top's equivalence job ended without a
verdict on every stitched netlist, at 300 s and again with 900 s in run
signoff-first, while the slice and the synthesized top still passed. Run
equiv-top found the cause and changed the job, not the design. You prove the
top with ``make equiv-chipinge_va``, and ``make equiv`` proves both levels.

Cause
-----

The job holds ``scan_en`` and ``scan_mode`` at 0 at the ports. Before the
register was added, that constant reached the scan enables through buffers
alone, and the stitched top was proved in 16 s. Behind a register it no
longer does. The checker proves the designs equal by induction over a relation
between their registers, and its search never put ``u_scan_enable`` at 0 into
that relation. In the induction step the register could therefore hold 1, and
every scan flip-flop of the netlist could load its scan input, where the RTL
register loads its data.

The checker's listing of the goals left open showed this on the routed top.
Of 12,326 goals, 9,697 were proved, and each of the others was false only in a
state that no run from the reset reaches. In the first of them the RTL's scan
enable register held 1 and ``u_reset_sync.meta`` loaded its scan input
``u_distributor.main_data[11]`` in place of 1. The diagnosis of the failed
run named the scan flip-flops of the reset synchronizer and buffers of the
scan enable tree as suspects, with 2,633 points that differed.

Fix
---

The job now cuts the register from its loads in both designs. The register's
output net ``u_scan_enable.scan_en_out`` is driven with 0, and the register
itself drives a new output, ``scan_enable_q``, which is compared like the
design's own outputs. The buffer tree after the register stays in the netlist,
so a wrong cell in it is still found.

The cut is sound in the functional mode (``scan_mode`` and ``scan_en`` at 0).
The RTL register is cleared by the core reset and then loads ``scan_en``, so
after the reset it holds 0 in every cycle. Both designs start from the reset,
and the compared output shows that the netlist's register holds what the RTL
register holds. As long as it holds 0, the cut changes nothing in the netlist,
so by induction over the cycles the cut netlist acts as the whole one. A
netlist in which not exactly one register output drives that net stops the
job with a message, which was seen on a copy with a second register added on
the net.

Two other ways were tried first. Tying the register's output to 0 in both
designs, with nothing compared, gave a verdict of equal in 18 s, but it takes
on trust what the cut now shows. An invariant given to the checker as a hint
file was not read, because the hint syntax is not documented with the
installed checker, and it was not pursued.

Results
-------

Times are wall-clock on four threads on a shared machine, with the budget of
300 s. The routed top and slice are the layouts of run signoff-first, built
from the RTL of commit ``c0309b5`` with 16 feedthrough scan ports per slice.
They were proved against that RTL in a separate checkout of ``c0309b5``, with
this branch's job and the slice port names of that commit. The synthesized
netlists were made from the RTL of ``8db090d`` by ``make synth``.

================================  ===========  ===========  ======================  ======
Netlist                           RTL          Job          Result                  Time
================================  ===========  ===========  ======================  ======
Routed top ``final.v``            ``c0309b5``  before       No verdict              270 s
Routed top ``final.v``            ``c0309b5``  tied only    Equal                   18 s
Routed top ``final.v``            ``c0309b5``  cut          Equal                   15 s
Stitched top from ``scan.odb``    ``c0309b5``  cut          Equal                   17 s
Routed slice ``final.v``          ``c0309b5``  unchanged    Equal                   27 s
Synthesized top                   ``8db090d``  before       Equal                   5 s
Synthesized top                   ``8db090d``  cut          Equal                   15 s
Synthesized slice                 ``8db090d``  unchanged    Equal                   9 s
================================  ===========  ===========  ======================  ======

The cut job was also given bad netlists, each of which must be found not
equal:

======================================================  ===========  ===================  ======
Bad netlist                                             RTL          Found at             Time
======================================================  ===========  ===================  ======
Routed top, scan enable register loads 1                ``c0309b5``  ``scan_enable_q``    15 s
Routed top, ``scan_en_tree_582`` made an inverter       ``c0309b5``  ``s_axis_tready``    16 s
Synthesized top, scan enable register loads 1           ``8db090d``  ``scan_enable_q``    15 s
Synthesized slice, gate before ``credit`` complemented  ``8db090d``  ``credit``           43 s
======================================================  ===========  ===================  ======

The last two are the cases of ``make equiv-selftest``, which now also proves
the synthesized top. It took 87 s in all. A register that loads 1 is found
only at the compared output, because its loads see the cut's 0, so this case
fails if the register is ever cut without being compared.

Open
----

* No routed top has yet been built from the RTL of ``8db090d``, whose slices
  have four scan inputs and outputs each. The job is unchanged by that, but it
  has not run on such a netlist.
* The CI step still lets the top's job fail while the sign-off's pending list
  names it, and ``make equiv-selftest`` is not part of CI.
* The cut finds the register by its output net's name. A flow that renames
  that net or clones the register stops the job until the cut is given the
  new name.
* As before, the job checks only the functional mode. Shift and capture are
  left to the scan simulations.
