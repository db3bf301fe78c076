Memory BIST on the netlists
===========================

The memory BIST was run through the TAP on the gate-level netlists of both
levels, the top's netlist linked with the slice's, with the PDK's cell and SRAM
models and no timing. Every flip-flop and every SRAM word starts unknown. The
testbench drives ``tck`` at 50 ns against ``clk`` at 8 ns, at a phase drawn
from the seed (seed 1 gives 0.138 ns). It resets both domains, reads
``IDCODE`` and then makes three runs through ``MBIST_CTRL`` and
``MBIST_STATUS``, writing 0 to ``start`` before each. A monitor on the BIST
port of every SRAM counts the March C- writes, reads and addresses of each of
the 18 macros and finds the first read that differs from the March value, and
the testbench compares that read with the location the TAP reports.

You can repeat the run with ``make sim-bist-netlist`` (log in
``build/sim/bist-netlist.log``). To run it on other netlists, set
``SIM_SLICE_NETLIST`` and ``SIM_TOP_NETLIST``.

Netlists
--------

Two pairs of synthesized netlists were simulated with the testbench and rules
as of commit 331e894. The shared build's netlists were synthesized before the
TAP and sequencer changes of commit bdbdc09 and, for the slice, before
``LANES`` was set to 2. A second pair was therefore synthesized with the same
synthesis rule into the simulation's own build folder, from the RTL of commit
408bfcb, which was the newest change to the RTL, constraints and synthesis
script at the time of the run.

==========================================  ==================  =============================
Netlist                                     SHA-256 (first 16)  Built from the files of
==========================================  ==================  =============================
``build/va_slice/synth.v``                  18f6fb77e406a034    commit 7cc8c49, ``LANES`` = 3
``build/chipinge_va/synth.v``               e62163ca63bc7c61    commit 113192e
``build/sim/netlists/va_slice/synth.v``     2b1cec1ef4707faa    commit 408bfcb, ``LANES`` = 2
``build/sim/netlists/chipinge_va/synth.v``  adf44c74cd05678f    commit 408bfcb
==========================================  ==================  =============================

Results
-------

Both pairs gave the same log line for line, and every check passed.

===========  ==============================  ==================  ==========================================
Run          ``MBIST_CTRL``                  ``MBIST_STATUS``    Result
===========  ==============================  ==================  ==========================================
clean        0x000001                        0x000001            done 1, fail 0, all 18 macros passed
inject-6     0x25D29B (macro 6, address      0x25D29B            fail 1 at macro 6, address 0x1A5, bit 37,
             0x1A5, bit 37)                                      the other 17 macros passed
inject-17    0x051E47 (macro 17, address     0x051E47            fail 1 at macro 17, address 0x03C, bit 5,
             0x03C, bit 5)                                       the other 17 macros passed
===========  ==============================  ==================  ==========================================

Done was seen by polling within 5,463 cycles of ``clk`` after each start was
written.
Every window memory saw 2,560 writes and 2,560 reads over its 512 addresses,
and each matcher memory 1,280 of each over its 256 addresses, which is March
C- exactly. An injected fault flips the bit on all five writes to its address,
and all five following reads failed. The first of them is the location that the
TAP reported.

The testbench was seen to fail on a copy of the top netlist in which bit 5 of
the matcher reference memory's BIST data input is tied low (``make
sim-bist-selftest``). The clean run then reports macro 16, address 0, bit 5,
and in both injection runs the TAP reports whichever fault comes first by
operation count, as the specification requires.

Log
---

Run on the netlists of commit 408bfcb, seed 1, with the 17 lines of each
injection run for the macros that passed left out::

  bist: tck period 50.0 ns at phase 0.138 ns, clk period 8.0 ns
  bist: resets released at 104.0 ns
  bist: IDCODE 1c5a0c0b as expected
  bist: run clean, MBIST_CTRL 000001
  bist: run clean done within 5462 clk cycles of the start write, 32 polls
  bist: run clean: MBIST_STATUS 000001 (done 1, fail 0, macro 0, address 0x000, bit 0) as expected
  bist: run clean: macro  0 (u_slice0 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  1 (u_slice0 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  2 (u_slice0 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  3 (u_slice0 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  4 (u_slice1 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  5 (u_slice1 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  6 (u_slice1 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  7 (u_slice1 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  8 (u_slice2 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro  9 (u_slice2 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 10 (u_slice2 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 11 (u_slice2 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 12 (u_slice3 window 0, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 13 (u_slice3 window 1, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 14 (u_slice3 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 15 (u_slice3 window 3, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 0 injected writes: passed
  bist: run clean: macro 16 (matcher reference, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 0 injected writes: passed
  bist: run clean: macro 17 (matcher search, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 0 injected writes: passed
  bist: run clean covered macros 0 to 17
  bist: run inject-6, MBIST_CTRL 25d29b
  bist: run inject-6 done within 5463 clk cycles of the start write, 32 polls
  bist: run inject-6: MBIST_STATUS 25d29b (done 1, fail 1, macro 6, address 0x1a5, bit 37) as expected
  bist: run inject-6: macro  6 (u_slice1 window 2, 512 x 64): 2560 writes, 2560 reads, 512 addresses, 5 injected writes: failed, 5 failing reads, first at operation 1355, address 0x1a5, bit 37
  bist: run inject-6 covered macros 0 to 17
  bist: run inject-6: first failing read at the ports is macro 6, address 0x1a5, bit 37, as the TAP reports
  bist: run inject-17, MBIST_CTRL 051e47
  bist: run inject-17 done within 5463 clk cycles of the start write, 32 polls
  bist: run inject-17: MBIST_STATUS 051e47 (done 1, fail 1, macro 17, address 0x03c, bit 5) as expected
  bist: run inject-17: macro 17 (matcher search, 256 x 32): 1280 writes, 1280 reads, 256 addresses, 5 injected writes: failed, 5 failing reads, first at operation 377, address 0x03c, bit 5
  bist: run inject-17 covered macros 0 to 17
  bist: run inject-17: first failing read at the ports is macro 17, address 0x03c, bit 5, as the TAP reports
  bist: PASS
