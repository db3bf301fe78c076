Memory BIST on the netlists
===========================

The memory BIST is run through the TAP on the gate-level netlists of both
levels, the top's netlist linked with the slice's, with the PDK's cell and SRAM
models and no timing. Every flip-flop and every SRAM word starts unknown. The
testbench drives ``tck`` at 50 ns against ``clk`` at 8 ns, at a phase drawn
from the seed (seed 1 gives 0.138 ns).

The testbench makes 19 runs in one simulation: one without a fault and one with
a fault injected in each of the 18 macros. Every run starts with a reset of the
core and the TAP, reads ``IDCODE``, writes 0 and then the run's value to
``MBIST_CTRL``, polls ``MBIST_STATUS`` until ``done`` and compares the status
with the value expected from the run's macro, address and bit. A monitor on the
BIST port of every SRAM counts the March C- writes, reads and addresses of each
macro and the reads that differ from the March value. The monitor takes its
macro number from the one entry of the specification's numbering whose slice
and memory instances its path contains, so a fault that lands in another macro
than the one written to ``MBIST_CTRL`` fails the run even when the TAP reports
the number that was written. Each run ends with a line of its own, PASS or
FAIL, and a failure is counted only in the run that made it.

You can repeat the runs with ``make sim-bist-netlist``. The whole log is
``build/sim/bist-netlist.log``, and ``build/sim/bist-netlist/RUN.log`` holds
each run's lines after the log's header, which names the netlists. To run the
testbench on other netlists, set ``SIM_SLICE_NETLIST`` and ``SIM_TOP_NETLIST``.

Faults
------

A fault flips one bit on every write to its address, which March C- writes five
times, so the five reads that follow fail at that bit. Every window slice gets
the top address with the top bit and two complementary patterns in the address
and bit fields, so each bit of the reported address and bit is seen at 0 and at
1 from every slice position.

=========  =====  =======  ===  ==================  ================
Run        Macro  Address  Bit  ``MBIST_CTRL``      ``MBIST_STATUS``
=========  =====  =======  ===  ==================  ================
clean      --     --       --   0x000001            0x000001
inject-0   0      0x000    0    0x000003            0x000003
inject-1   1      0x155    21   0x15AA87            0x15AA87
inject-2   2      0x0AA    42   0x2A550B            0x2A550B
inject-3   3      0x1FF    63   0x3FFF8F            0x3FFF8F
inject-4   4      0x0AA    21   0x155513            0x155513
inject-5   5      0x155    42   0x2AAA97            0x2AAA97
inject-6   6      0x1A5    37   0x25D29B            0x25D29B
inject-7   7      0x1FF    63   0x3FFF9F            0x3FFF9F
inject-8   8      0x155    21   0x15AAA3            0x15AAA3
inject-9   9      0x0AA    42   0x2A5527            0x2A5527
inject-10  10     0x0CC    12   0x0C662B            0x0C662B
inject-11  11     0x1FF    63   0x3FFFAF            0x3FFFAF
inject-12  12     0x0AA    21   0x155533            0x155533
inject-13  13     0x0F0    51   0x337837            0x337837
inject-14  14     0x155    42   0x2AAABB            0x2AAABB
inject-15  15     0x1FF    63   0x3FFFBF            0x3FFFBF
inject-16  16     0x0FF    31   0x1F7FC3            0x1F7FC3
inject-17  17     0x055    10   0x0A2AC7            0x0A2AC7
=========  =====  =======  ===  ==================  ================

A run passes when the TAP returns the expected status, every macro saw March C-
in full (2,560 writes and reads over 512 addresses on a 512 x 64 macro, 1,280
over 256 on a 256 x 32 one), the injected macro alone saw five flipped writes
and five failing reads at the injected bit, and the first failing read at the
ports is the location that the TAP reports.

Netlists
--------

The runs were made with the testbench and rules of commit ``1b150b5`` on the
final netlists that run signoff-first simulated (the same SHA-256 as in that
run's simulation logs). They were built from the RTL before the slice's scan
ports were cut to four inputs and four outputs. The testbench ties
the top's scan ports and uses no slice port.

===================================  ==================
Netlist                              SHA-256 (first 16)
===================================  ==================
``build/va_slice/final.v``           0bf6a9df970a892f
``build/chipinge_va/final.v``        f4d3d3939226f25f
===================================  ==================

Results
-------

All 19 runs passed with seed 1, and again with seed 7 (``tck`` phase 30.555
ns). Every run was done within 5,462 cycles of ``clk`` after its start was
written, after 32 polls. ``make sim-bist-netlist`` took 54 s with two simulator
threads. The result lines of ``make sim-bist-netlist`` at seed 1, without the
log paths:

.. code-block:: text

   bist_runs: clean PASS, MBIST_STATUS 000001 (done 1, fail 0, macro 0, address 0x000, bit 0)
   bist_runs: inject-0 PASS, MBIST_STATUS 000003 (done 1, fail 1, macro 0, address 0x000, bit 0)
   bist_runs: inject-1 PASS, MBIST_STATUS 15aa87 (done 1, fail 1, macro 1, address 0x155, bit 21)
   bist_runs: inject-2 PASS, MBIST_STATUS 2a550b (done 1, fail 1, macro 2, address 0x0aa, bit 42)
   bist_runs: inject-3 PASS, MBIST_STATUS 3fff8f (done 1, fail 1, macro 3, address 0x1ff, bit 63)
   bist_runs: inject-4 PASS, MBIST_STATUS 155513 (done 1, fail 1, macro 4, address 0x0aa, bit 21)
   bist_runs: inject-5 PASS, MBIST_STATUS 2aaa97 (done 1, fail 1, macro 5, address 0x155, bit 42)
   bist_runs: inject-6 PASS, MBIST_STATUS 25d29b (done 1, fail 1, macro 6, address 0x1a5, bit 37)
   bist_runs: inject-7 PASS, MBIST_STATUS 3fff9f (done 1, fail 1, macro 7, address 0x1ff, bit 63)
   bist_runs: inject-8 PASS, MBIST_STATUS 15aaa3 (done 1, fail 1, macro 8, address 0x155, bit 21)
   bist_runs: inject-9 PASS, MBIST_STATUS 2a5527 (done 1, fail 1, macro 9, address 0x0aa, bit 42)
   bist_runs: inject-10 PASS, MBIST_STATUS 0c662b (done 1, fail 1, macro 10, address 0x0cc, bit 12)
   bist_runs: inject-11 PASS, MBIST_STATUS 3fffaf (done 1, fail 1, macro 11, address 0x1ff, bit 63)
   bist_runs: inject-12 PASS, MBIST_STATUS 155533 (done 1, fail 1, macro 12, address 0x0aa, bit 21)
   bist_runs: inject-13 PASS, MBIST_STATUS 337837 (done 1, fail 1, macro 13, address 0x0f0, bit 51)
   bist_runs: inject-14 PASS, MBIST_STATUS 2aaabb (done 1, fail 1, macro 14, address 0x155, bit 42)
   bist_runs: inject-15 PASS, MBIST_STATUS 3fffbf (done 1, fail 1, macro 15, address 0x1ff, bit 63)
   bist_runs: inject-16 PASS, MBIST_STATUS 1f7fc3 (done 1, fail 1, macro 16, address 0x0ff, bit 31)
   bist_runs: inject-17 PASS, MBIST_STATUS 0a2ac7 (done 1, fail 1, macro 17, address 0x055, bit 10)
   bist_runs: PASS, 19 of 19 runs passed

Self-tests
----------

``make sim-bist-selftest`` runs the testbench on two bad copies of the top
netlist, and took 2 minutes with two threads.

With bit 5 of the matcher reference memory's BIST data input tied low, all 19
runs fail. The clean run reports macro 16, address 0, bit 5 (``MBIST_STATUS``
0x050043), and every injection run fails on the flipped writes and stray
failing reads of macro 16. That includes inject-16, whose own fault the TAP
reports first. A copy of that
log cut before the last verdict fails the split into run logs at inject-17,
which has no verdict.

With ``u_slice1`` tied to slice number 2 and ``u_slice2`` to 1, exactly the
eight runs of macros 4 to 11 fail and the other eleven pass. In inject-4, for
example, the five flipped writes land in macro 8, and the TAP reports macro 8,
because it numbers the slices' results in the order they arrive.

Not checked
-----------

The runs use no cell or SRAM timing. Because every run starts from a reset,
runs back to back without a core reset, as the specification allows, are not
made. In the matcher's two runs, bits 0, 2, 4 and 6 of the reported address
and bits 1 and 3 of the reported bit are never 0. The runs have not yet been
made on the final netlists of the reworked RTL.
