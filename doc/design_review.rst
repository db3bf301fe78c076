Chipinge-VA design review
=========================

The design plan was reviewed before any design work by reviewers who had only
the requirements and the plan. They covered ordinary operation, limits,
errors and mode changes, and the budgets. They worked concrete cases through
the plan step by step, recomputed its budgets and reported only faults that
they could show with a failing case. The plan was then fixed for every
finding that showed a fault, and Chipinge-VA design plan states the fixed
version. For the one risk that no case showed to fail, the table gives the
reason for leaving the plan as it is.

The last column names the test or run that now covers each finding, with its
result. The runs named ``+test=...`` are those of the top-level testbench,
which passes at both levels in sign-off's bench check. Where nothing has run
yet, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - 1
     - With a register at both edges of every slice, a correction passes seven
       chain registers (two in each of ``u_slice0`` to ``u_slice2`` and one in
       ``u_slice3``). The registration loop then takes 4 + 1 + 7 + 1 = 13
       cycles against a budget of 12.
     - serious
     - Every chain is registered once per slice, at its entry edge, and that
       register drives the far-edge port. The loop takes 10 cycles, with 2 of
       margin.
     - The registration-loop assertion in the RTL holds in every run,
       including ``+test=registration`` (seeds 2 and 12), which puts
       configuration writes among the line beats. Passed.
   * - 2
     - A correction that reaches past the window reads a wrong line with no
       sign of it. A drift of 0.05 lines per pair reaches 14.2 lines after 284
       pairs, and a tilt of 0.014 lines per sample gives 14.3 lines at
       z = 1023. The lane then reads the slot that still holds line c - 15.
     - serious
     - The shift of each frame, \|drift\| + \|tilt\| x 1023, is limited to 13
       lines. A correction beyond it saturates and sets the sticky
       ``STATUS.saturated``, which a read returns.
     - ``+test=limits`` (seed 3): drift and tilt shifts of +13, -13, +14 and
       -14 lines against the model, with the sticky bit read and cleared
       after each pass. Passed.
   * - 3
     - Nothing restarts registration between sweeps. The first pass of a new
       sweep builds on the last correction of the previous sweep (for example
       6 lines), and every voxel is shifted by it.
     - serious
     - ``CONTROL.restart`` makes the next pass start again from
       ``CORR_BASE``, which the host leaves at zero.
     - ``+test=registration``: two sweeps back to back, with
       ``CONTROL.restart`` written during the last pass of the first. The
       second sweep starts again from zero correction, as the model does.
       Passed.
   * - 4
     - The matcher budget assumed 600-cycle steps. Steady steps take about 512
       cycles, and on the first pass after reset a line pair arrives every 256
       cycles, so only about 1,792 cycles follow the last patch line.
     - minor
     - The matcher must finish within 1,700 cycles of the last patch line.
     - The matcher deadline assertion in the slice holds in every run,
       including the first pass after reset of ``+test=workload`` and
       ``+test=registration``. Passed.
   * - 5
     - A 64-bit patch beat needs two writes to a 32-bit matcher SRAM, so the
       SRAM falls 16 writes behind on every patch line.
     - minor
     - Inside the patch band the distributor writes one beat every second
       cycle (interface, Patch band).
     - Every run compares the voxels and replies, match results included,
       with the model. ``+test=workload`` passed.
   * - 6
     - A 33-word line write keeps its SRAM from being read for 33 cycles. That
       could idle the output link for about 20 cycles twice a step, 40 of the
       88 spare cycles.
     - minor
     - The tap stage prefetches. The output still idles 55 cycles in each
       step that writes lines, which then takes 567 cycles.
     - ``FIGURE step_cycles`` of ``+test=workload`` is 549, against 600. Run
       step-timing: 560.5 cycles a step inside a 128-step pass, 592.6 with
       its pass boundary. Passed.
   * - 7
     - A core reset after a failing BIST run clears the results on the ``clk``
       side while the ``tck`` side still shows done, so the TAP can read
       ``fail`` 0 with ``done`` 1.
     - serious
     - The TAP keeps its own copies of done and the results on ``tck``. They
       are captured when the synchronized done rises and are cleared only by
       a new start or a TAP reset.
     - ``+test=bist_traffic`` (seed 5): a core reset after a failing run (the
       TAP still reads the failure) and during a run (the TAP reads not
       done). ``+test=resets`` (seed 4): a core reset at every cycle of the
       start crossing and across the done crossing. Passed.
   * - 8
     - Chains that end in a lockup latch of ``u_slice0`` launch ``scan_out``
       at the falling edge, 10 ns into the 20 ns shift cycle. With insertion
       and latch delay this misses the 11.76 ns that the 8 ns output budget
       allows.
     - serious
     - The top's segments sit at the chain tails, each ending in a
       rising-edge flip-flop beside its ``scan_out`` pin.
     - Planned, and not run yet: shift-mode output timing in sign-off at both
       corners, and the scan shift simulation on the stitched netlists. The
       first stitching ends every chain on a rising-edge flip-flop.
   * - 9
     - A pass shorter than ``P`` never completes its patch, so its lanes wait
       for ever. A pass of 10 lines lets the next pass's patch overwrite the
       matcher SRAMs during the search.
     - serious
     - The patch closes when the next pass starts. The distributor holds
       ``s_axis_tready`` low at a pass's first beat until the matcher has
       released the patch SRAMs.
     - ``+test=registration``, whose short-pass case has passes of 7 (``P`` -
       1), 8 (``P``) and 14 lines, then 4 and 5, against the model. Passed.
   * - 10
     - BIST started during traffic leaves its results queued behind voxels,
       and it overwrites window lines that are still counted as held.
     - minor
     - Starting BIST holds ``s_axis_tready`` low and drops the voxels in
       flight. Traffic resumes only after a core reset, which leaves the TAP's
       results intact.
     - ``+test=bist_traffic``: BIST started during traffic, then a core
       reset, then traffic with correct output, and six starts around the
       first match. Passed.
   * - 11
     - A slice of 1.26 x 1.10 mm cannot reach 62%. Its four SRAMs take 0.600
       of its 0.859 mm2 budget, which leaves 10.8 um2 per cell, while a scan
       flip-flop takes 69 um2. With 2,500 scan flip-flops the utilization is
       about 71%.
     - serious
     - The first floorplan was enlarged to slices of about 1.33 x 1.19 mm, a
       west region of about 0.65 mm and a die of about 6.05 x 1.21 mm. The
       outline is set from measured area at RTL freeze.
     - First synthesis: 31,219 cells a slice at ``LANES`` = 3 and 24,468 at
       2. The utilization script on the first placement gives 62.0% in the
       slice and 60.0% at the top. The outline is not frozen yet.
   * - 12
     - SRAM input hold is about 1.05 ns at the slow corner and 0.41 ns at the
       fast one. A rising-edge launch misses it by about 0.77 ns, and delay
       cells on about 360 pins per slice exceed the 2% hold-buffer limit.
     - serious
     - The functional and BIST inputs of every SRAM are launched from
       negative-edge registers at the pin edge, and the scan segments put
       these flip-flops first.
     - Hold-buffer script on the clock-tree databases: 0.77% of cell area.
       Before routing, hold misses by up to 0.09 ns at the fast corner
       between the window's falling-edge pin registers. Hold at the SRAM pins
       in sign-off has not been run.
   * - 13
     - The north band lies under neither TopMetal2 rail. Fed only from the
       west region along Metal5, it drops more than the top's 0.5% share.
     - serious
     - The band's straps tie into every slice's TopMetal1 supply stripes
       along the slice's north edge.
     - Run signoff-first: sign-off's IR check of the workload passes at
       both levels, fed only at the taps (the slice 0.80% against 1.2%).
       The project's IR script at 1.25 times the heavier load gives the top
       0.95% at scan shift against 0.5% and the slice 5.57% against 1.5%,
       both listed as open.
   * - 14
     - The rule that takes the ``LANES`` value nearest 24,000 cells per slice
       could pick 1 lane, which takes about 1,024 cycles per step.
     - serious
     - ``LANES`` is chosen only among the values that meet 600 cycles per
       step (2 and 3).
     - First synthesis at 3 and 2 lanes (31,219 and 24,468 cells), so
       ``LANES`` is 2. ``+test=workload`` gives 549 cycles per step.
       Passed.
   * - 15
     - Every chain crosses every slice twice, about 180 mm of scan wiring in
       all, which puts the 4% wirelength limit at risk. No case showed it to
       fail.
     - risk
     - None. Crossing twice is what balances the chains by construction, so
       the structure is kept and the wirelength is measured.
     - Run signoff-first, on the routed databases: scan wiring is 6.42% of
       all signal wiring (577 of 8,991 mm), over the 4% limit, so the risk
       is real. It is listed as open.

Second review of the plan
-------------------------

A second reading of the plan and the requirements raised five more cases,
again before anything was run for them. Each was then turned into a directed
test or a timing argument and run on the design as it stood. The numbering
continues from the table above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - 16
     - The matcher returns whole lines. A drift of 0.4 line a frame gives a
       match of 0 every time, so the error grows without a status bit, and a
       uniform half-line shift can split the blocks 0 and 1 and fit a tilt
       of about 12 lines at depth 1,023.
     - serious
     - The matcher refines each block's best shift to 1/16 line from its
       two neighbouring sums (a V fit), and the line fit keeps the
       fraction. ``REG_WINDOW.stride`` spreads the eight blocks up to 16
       beats apart, so that they can span the whole depth. With the blocks
       contiguous and no fraction the corrections are those of the whole-line
       rule.
     - Model tests on frame pairs with known sub-line drift and tilt
       (stride 16): one pass errs by 0.064 line rms at depth 0 and 0.080 at
       depth 1,016, against 3/32, and a drift of 0.4 line a frame is
       tracked within 0.29 line over 30 passes, against 1 line. The
       whole-line rule fails both (0.247 line rms, 12 lines lost). The
       bench plays the ``subline`` case bit exact at every stride in
       ``+test=registration``, and the registration loop stays at 10
       cycles. Passed.
   * - 17
     - Nothing marks the end of the last pass of a sweep, so the last 14
       columns stay in the window and a pass shorter than the registration
       window is never matched.
     - serious
     - None needed. ``CONTROL.end_pass`` ends a pass in band, lets the lanes
       compute every remaining step without more input, and a pass of at
       least five lines is matched on the lines it has.
     - ``+test=pass_end`` (seed 6): last passes of 30, 7, 5 and 3 lines at
       ``P`` = 8, each closed by ``end_pass`` with no input after it. Every
       step comes out bit exact within the bench's drain limit, and the
       registers match the model (the 3-line pass is not matched). Without
       the ``end_pass`` the output stops at step 33 of 47 and the run fails.
       Passed.
   * - 18
     - A core reset in the middle of a BIST run, with the start bit still
       high in the TAP, lets the start synchronizer rise again after the
       reset and restart BIST, so traffic never resumes.
     - serious
     - None needed. The start synchronizer is reset only with the TAP and
       its edge detector comes out of a core reset at 1, so only a new rising
       start begins a run.
     - ``+test=bist_traffic`` (seed 5): start left at 1 through a core reset
       after a failing run and through one in mid-run. ``STATUS.bist_mode``
       reads 0, no run starts, traffic passes bit exact and the TAP's result
       is unchanged. Passed.
   * - 19
     - A core reset just after a failing run clears the result on ``clk``
       while the TAP's done synchronizer still passes the old done, so the
       TAP captures done 1 with fail 0.
     - serious
     - The TAP keeps a captured result only if done is still high after the
       capture. Two cycles were enough in simulation, but a reset inside the
       capture edge could still resolve the done and fail samples apart, so
       the TAP now waits three ``tck`` cycles and judges a done sampled a
       whole cycle after the results.
     - ``+test=bist`` (seed 0): failing runs with a core reset of 4 and 40
       cycles 1 ns either side of each ``tck`` edge across the done
       crossing, at three phases. Each result is either the right failure
       or not done, never done 1 with fail 0. Passed.
   * - 20
     - Slices drain a pass in order, so a weight write between lines of the
       next pass could reach slice 0 after its switch and slice 3 before, and
       with 5-line passes two corrections could wait for one spare set.
     - serious
     - None needed. The first beat of a pass waits until every partition has
       computed every step of the previous pass, so all slices switch their
       weights on the same first line and no more than one pass's
       corrections are ever pending.
     - ``+test=pass_writes`` (seed 7): ``GEOMETRY`` and ``WEIGHTS`` writes
       around the first line and at lines 1, 5, 13, 14, 15 and 16 of a pass,
       and back-to-back passes of 5 lines at ``P`` = 5 and of 6 lines at
       ``P`` = 6 with changing corrections. Every slice is bit exact.
       Passed.

Review of the plan's changes after the first full pass
------------------------------------------------------

The plan's changes after the first full pass were read once by a reviewer who
had only the requirements, the plan and the records of the first pass. The
plan was fixed for every finding below before the changes were laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - 21
     - The scan wiring estimate is low. Routed wire follows Manhattan
       distance, and a nearest-neighbour order improved by 2-opt measures
       about 1.0 x sqrt(N A), not 0.71, as the first pass shows (56 mm a
       slice without its crossings). Every instance of the one slice netlist
       also carries all 24 feedthroughs, used or not, which adds 66.5 mm of
       unused wire in ``u_slice1`` to ``u_slice3``. The total comes to about
       410 mm, 4.6%.
     - serious
     - The hops run at the top, in the band, and only where used (24 nets
       over ``u_slice0``, 16 over ``u_slice1``, 8 over ``u_slice2``). A slice
       keeps only its own four chain inputs and outputs. The estimate is
       about 343 mm (3.9%), so the four-tour order is measured on the first
       pass's placement before the ports are placed.
     - Run closure-scan: the slice keeps four chain ports, the hops run at
       the top, and the chains pass every structure rule. Scan wiring is
       4.60% (408.2 of 8,870.3 mm), still over 4%. Runs scan-wiring and
       closure-final: 4.02%. Run scan-search, with an iterated local search
       on each chain's order: 3.88% (337.4 of 8,706.3 mm), closed. Release
       1.2's layouts read 4.06% (run metal-base) and 3.91% with the scan
       pins at their bands (run scan-pins, 331.1 of 8,461.1 mm).
   * - 22
     - The band cannot go. The top has no east-west layer over a slice, and
       the clock trunk, the synchronized reset and the net from the single
       ``scan_en`` register cannot be registered in each slice. With a band,
       slices of 1,386 x 1,225 um give a die of 7,554,600 um2, over the goal.
     - serious
     - A band of about three rows (about 12 um) carries the clock trunk, the
       reset, ``scan_en``, the credits, ``correction_loaded`` and the scan
       hops in use, with their repeaters. Slices are about 1,400 x 1,213 um,
       the west region about 432 um wide at about 68% locally and the east
       margin about 5 um. The tracks past the matcher's SRAMs are counted
       before the slice outline is fixed.
     - Run closure-scan: the three-row band overflowed by about 3,000
       tracks (32 tracks where 78 nets cross into ``u_slice0``). A six-row
       band routes with no overflow, at a die of 7,575,800 um2 and 55.6%
       top utilization, both listed as open. The tracks past the matcher's
       SRAMs leave 292 of 702 free (run outline-targets).
   * - 23
     - Staggered taps swap a long Metal5 path for a long TopMetal1 one. Each
       tap's stripe now carries a quarter's current 766 to 1,072 um, against
       306 um before. A two-layer sheet model gives 2.25 times less drop with
       the rails in height order and 2.8 to 3.0 times with the best order,
       against the 3.7 times needed, so the slice lands at 1.9 to 2.5% in
       shift. The west region in height order goes from 0.95% to 0.70%.
     - serious
     - The order of rails across the quarters is chosen separately for the
       slice and the west region. TopMetal1, which carries only the grid in
       a slice, gets about three times Metal5's coverage. The shift current
       is cut where it serves nothing, sized from the shift power report.
       The project's IR script confirms the result before the rails go into
       the integration notes.
     - Run closure-scan: the project's IR script gives 1.113% in the slice
       (scan shift) and 0.235% at the top, against 1.5% and 0.5%. Passed.
   * - 24
     - With 16 west inputs and 12 east outputs, inputs 12 to 15 of
       ``u_slice1`` to ``u_slice3`` have no driver, and the floating value
       travels east through the feedthroughs.
     - minor
     - Removed with the feedthroughs (finding 21). Each slice has four chain
       inputs and four outputs, all driven.
     - Run closure-scan: every slice input is driven, and the chain
       check's trace and structure rules pass on the final databases.
       Passed.
   * - 25
     - The area caps do not add up: four slices at 1,705,000 um2, the
       channels and 607,285 um2 of top exceed 7,530,000 um2.
     - minor
     - The slice's cap is 1,703,000 um2.
     - The limits hold 1,703,000 um2 for the slice, whose die is 1,697,179
       um2 (run closure-scan). Passed. The top's goal is missed (case 22).

Second review of the changes
----------------------------

A fresh reviewer, given only the requirements, the changed plan and the
interface, then tried to break the changes by working cases with the kit's
LEF and Liberty figures and small sheet and tour models. Nothing was run in
the layout for it. The plan was fixed for every case below before the
changes were laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - 26
     - The scan wiring estimate counts one tour through all 3,900 flip-flops
       of a slice. Four tours that start and end at north-edge ports and
       start with the SRAM input registers in the SRAM channels measure 65 to
       73 mm a slice in a placement model (58 to 61 mm at best), so the total
       is 364 to 388 mm, 4.1 to 4.4% against about 350 mm allowed.
     - serious
     - A lockup latch ahead of each run of falling-edge SRAM input
       registers, so that a tour takes them where it passes. One port pair
       above each tour's strip, with equal strips. The top's scan pins at the
       north end of the west edge. The slice's ports are fixed only once the
       measured total is under 350 mm.
     - Run closure-scan: 408.2 mm (4.60%), inside the review's 364 to 388
       mm range plus the hops' repeaters. The latches ahead of the SRAM
       register runs were not laid out then. Run scan-wiring laid them out
       (4.02%), and run scan-search reached 3.88% (337.4 mm) with the
       searched orders. Closed. The top's scan pins stand at their paths'
       bands since run scan-pins (3.91%), not at the north end.
   * - 27
     - A reset pulse in capture, allowed up to 1 ns after the clock edge at
       the pin, reaches a west-region flip-flop before its clock edge (0.6 to
       1.3 ns of insertion delay) and misses removal by 0.1 to 0.8 ns, while
       recovery at ``u_slice3`` allows only about 1.2 ns.
     - serious
     - The tester holds ``rst_n`` high through shift and capture, so no
       register is reset in the scan modes. The scan-mode constraints hold it
       at 1, and faults on the reset network are not covered by scan.
     - The plan, the interface and the shift and capture constraints hold
       ``rst_n`` at 1. The scan shift simulation holds it high and passes
       (run closure-scan).
   * - 28
     - The BIST start synchronizer is on ``clk`` and on the chains, but its
       reset is ``tap_trst_n``. A tester that holds ``tap_trst_n`` low to
       keep the TAP quiet clears both flip-flops and the chains through them
       shift constant 0.
     - minor
     - The tester holds ``tap_trst_n`` high through both scan modes and keeps
       the TAP idle with ``tap_tms``. The scan-mode constraints hold it at 1.
     - The plan, the interface and the top's shift and capture constraints
       hold ``tap_trst_n`` at 1. The scan shift simulation holds it high
       and passes (run closure-scan).
   * - 29
     - Holding the SRAM enables off with the registered scan enable makes a
       rising-edge path into the enable pins, which need 1.0 to 1.3 ns of hold
       at the fast corner, against about 0.5 to 0.9 ns of path to
       ``u_slice0``. If only ``A_MEN`` is gated, random BIST-port enables
       still access the macro in about a quarter of shift cycles, which the
       Liberty charges no power for.
     - minor
     - Both ``A_MEN`` and ``A_BIST_MEN`` are gated. The eight enable pins of
       a slice (four at the top) take delay cells for hold.
     - All six enables of both ports are gated. An assertion at each SRAM
       wrapper and ``+test=resets`` with ``scan_en`` raised in traffic
       cover the functional gates, and ``+test=bist`` the BIST-port gates.
       Slice hold buffers are 1.98% (run closure-scan). Passed.
   * - 30
     - The three-row band holds 27 tracks each on Metal3 and Metal5, and over
       ``u_slice0`` it needs 40 to 48 of them. The plan's list of band nets
       also leaves out ``scan_mode`` and names ``correction_loaded``, which
       the top leaves unconnected.
     - risk
     - ``scan_mode`` is added and ``correction_loaded`` taken off the band's
       list. The band's congestion is read at global route on the first
       placement.
     - Run closure-scan: ``scan_mode`` added and ``correction_loaded``
       left unconnected. The band's congestion showed the risk to be real
       (case 22).
   * - 31
     - Both levels feed their grid on TopMetal1, so the drop in a tap's
       TopVia2 array falls in neither share. A 2 x 5 array at 25 mA drops
       about 5.5 mV, a third of the slice's 1.5%.
     - minor
     - The via drop gets 0.1% of the supply, which needs at least 51 cuts a
       tap (for example 5 x 11). The integration notes give the array and the
       stripe and rail widths.
     - The plan's Power section sizes a tap at 4 x 9 cuts (0.096% at 18.8
       mA), and the integration notes give the array and the rail width.
       Not drawn in either layout.
   * - 32
     - The framing rule does not say what a clear in the same cycle as a new
       misplaced ``tlast`` does, and it lets a configuration beat inside a
       line, or a packet that ends without ``tlast``, pass unflagged.
     - minor
     - A set in the same cycle as the clear wins. A configuration beat inside
       a line and a packet without a closing ``tlast`` set the flag too.
     - ``+test=framing`` (seed 11): misplaced ``tlast``, a configuration
       beat inside a line, an unclosed packet, and clearing writes placed
       on a misframed beat, each read back. Passed in the RTL bench at
       both levels.

Review of release 1.2's RTL
---------------------------

After release 1.2 was signed off, its RTL was read against Chipinge-VA
interface, and seven faults were found, each with a failing case. They keep
that review's numbers, 31 to 37, which are its own and not those of the plan
review above. Release 1.3 mends them in the specification where the fault is
one of definition, and otherwise by a metal-only revision of release 1.2's
layouts that rewires spare cells (Chipinge-VA design plan, Metal revision).
Each directed run was first run on release 1.2's RTL, where the runs of 31 to
34 fail (run metal-eco), and it stays in the testbench. ``+test=review`` runs
them all, with eight second BIST starts of the sweep, and follows the last of
the twelve sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and result
   * - 31
     - A pass that ends before its first frame B line, closed by
       ``end_pass``, then ``CORR_BASE`` and ``CONTROL.restart``, a pass of
       frame A line 0 only and a pass of six steps. The distributor's drain
       waits only for ``patch_release``, which the matcher raises with its
       final shift, and the line fit takes four more cycles. The next pass
       starts about two cycles before the short pass's frame B fit, copies
       the old ``correction_b`` as its frame A correction and takes the
       short pass's fit as its own. Every voxel of the last pass is wrong.
     - serious
     - A pass starts only once ``matching`` has fallen, which it does when
       the frame B correction goes out: the drain also needs ``matching``
       low (a NOR2 into the drain's NAND4).
     - ``+test=short_pass_restart``: 3,072 mismatches on 1.2, none on 1.3.
   * - 32
     - A beat with ``s_axis_tuser[1]`` that the beat count does not place at
       beat 0 is ignored, so the next pass is taken into the open one. A
       pass of two steps whose last frame B line has 127 beats, then a pass
       of six: ``PASS_COUNT`` reads 1 and ``STATUS`` 0x0A.
     - medium
     - A first-of-pass beat ends the open pass wherever it falls (the
       ``beat == 0`` term leaves ``new_pass``, three pins moved), and a pass
       that starts with the count inside a line sets ``STATUS.framing`` (a
       MUX2 as an OR of ``start_pass`` into the framing gate). The flag is
       set when the new pass starts, not on the misplaced beat, which a read
       cannot tell apart.
     - ``+test=first_flag_in_line``: stalled with 0 of 3,072 voxel beats
       and one pass marker on 1.2. Passed on 1.3.
   * - 33
     - ``STATUS.matching`` reads 0 for the command right after the patch
       closes, because ``patch_close`` is registered and ``matching`` is set
       a cycle later.
     - minor
     - The field reads ``matching`` or ``patch_close`` (a MUX2 as an OR).
     - ``+test=matching_status``: reply 0x0 where 0x2 is due on 1.2. Passed
       on 1.3.
   * - 34
     - A BIST start written within about ten ``clk`` cycles after the
       previous run's engines finish counts that run's result beats still on
       the return chain, and a slice waiting in BIST takes its east
       neighbour's old result into its skid. With an injected fault in macro
       9, the controller raised done with fail 0, or placed the fault wrongly,
       or never raised done. A done pulse cleared by the new start also left
       the TAP disarmed.
     - serious
     - The controller counts and judges a slice's result only once the
       matcher's engine result is merged (a NOR2), the TAP stays armed when
       done falls during its confirm (a NAND2), and each slice's skid takes a
       BIST result only once its own engine has finished (NOR2, NAND2,
       inverter, AOI21 and MUX2, five gates, so that the paths from the
       ``ret_in`` ports keep their gates, and a buffer that keeps the
       engine's state register within its fanout limit). Worse than stated: without a core
       reset a stale beat stays in ``u_slice0``'s skid and spoils every later
       run.
     - ``+test=bist_restart_sweep`` (offsets 5,082 to 5,236, one a cycle):
       133 of 155 on 1.2, 155 of 155 on 1.3. The netlist bench's sweep
       (offsets 5,110 to 5,220): 88 of 111 on 1.2's RTL, 111 of 111 on the
       revised netlists.
   * - 35
     - A ``start`` written while ``rst_n`` is low is dropped, and
       ``MBIST_STATUS`` reads done 0 for ever.
     - minor
     - Specification: write ``start`` after the core has left reset; 0 and
       then 1 again recovers a lost start.
     - ``+test=bist_start_in_reset``: passed on 1.2 and 1.3, as specified.
   * - 36
     - Replies queued when a BIST run starts are never sent, while the
       specification said that every read produces a reply.
     - minor
     - Specification: a start drops queued replies and commands not yet
       executed. Sending them would take more than a gate, and would break
       the rule that nothing leaves after a start.
     - ``+test=bist_drops_replies``: passed on 1.2 and 1.3, as specified.
   * - 37
     - ``STATUS.bist_mode`` can never be read as 1: in BIST mode the input
       takes no command, and the core reset that resumes traffic clears it.
     - minor
     - Specification: the field is set from the start of a run until the
       next core reset, which clears it, so every reply reads it as 0. The
       BIST state is read through ``MBIST_STATUS``.
     - ``+test=bist_mode_status``: passed on 1.2 and 1.3, as specified.
