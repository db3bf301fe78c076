Second mutant pass
==================

Run signoff-first left seven mutants alive at ``va_slice`` and six at
``chipinge_va``. Each was applied by hand to a scratch copy of the RTL, and
all twelve bench runs were played with it. Two new checks in the
``bist_traffic`` run came out of that work. The rest are argued in Top-level
testbench, Mutants that no run catches, with the reason why no run at the
ports can catch them.

Cause and fix
-------------

A ``u_slice0`` that leaves ``BIST_WAIT`` out of its BIST states takes a beat
from ``u_slice1`` in the cycle after the start. If that beat is the one with
last, ``u_slice0`` stops returning results after its own, so the other
slices' results never reach the controller. No run started a BIST run with
that beat waiting at ``u_slice0``. ``bist_traffic`` now holds the output at
each of beats 498 to 509 of step 0, starts a run with a fault in ``u_slice3``
and expects that fault. With the change applied, the trial that holds beat 504
gave ``BIST not done 20000 cycles after start``.

The operation count of a failing read decides between the failures of
different engines, and the bench could make only one memory fail in a run, so
no count was ever compared. Since the SRAM enables are held off while
``scan_en`` is high (commit ``83b680c``), ``scan_en`` fails every engine that
reads after it rises. ``bist_traffic`` now raises it in twelve successive
cycles around the first read of March element 4 and expects the first failure
to step through macros 0, 4, 8 and 12, one cycle each, then to macro 0 at
address 0. The trials gave::

    scan_en high from cycle 3597: MBIST_STATUS 00ff83
    scan_en high from cycle 3598: MBIST_STATUS 00ff93
    scan_en high from cycle 3599: MBIST_STATUS 00ffa3
    scan_en high from cycle 3600: MBIST_STATUS 00ffb3
    scan_en high from cycle 3601: MBIST_STATUS 000003
    first failures over 12 trials: 4, 1, 1, 1 and 5

With ``u_slice1``'s count starting at 128 the counts were 4, 0, 2, 1 and 5,
and with ``u_slice0``'s count never loaded 4, 0, 0, 0 and 8. Both failed the
run. ``bist_traffic`` takes about 2 s longer on the RTL in Verilator (3.8 to
4.6 s in all).

In a netlist with stitched chains ``scan_en`` also shifts the chains, and
every trial then ended in ``BIST not done 20000 cycles after start`` on the
slice's final netlist of 23 December, 16:27. The check therefore first makes a
run wholly with ``scan_en`` high after flushing the chains with zeros, as the
``bist`` run does. In the RTL that run ends with a failure and the trials
follow. In such a netlist it never ends, and the trials are left out with a
message. ``bist_traffic`` then passed on that netlist from two random starts.
By hand on the RTL the check still caught both wrong counts and the held step
end (testbench of commit ``95887d9``).

Results
-------

``signoff run signoff/LEVEL.toml --only mutants -j 4`` on the RTL of commit
``38aacae`` with both new checks, before the netlist guard of the second:

=================  ===========================  ===========================  ======
Level              All modules                  Control logic                Time
=================  ===========================  ===========================  ======
``va_slice``       27 of 30 (was 26)            18 of 20 (was 17)            776 s
``chipinge_va``    27 of 30 (was 27)            18 of 20 (was 17)            710 s
=================  ===========================  ===========================  ======

The draw moved a little with the SRAM wrappers' new gates. At the top the
survivor ``A_REN`` of the reference SRAM at its pin is gone, and two mutants
survive that run signoff-first did not have alive. One holds the search SRAM's
``A_REN`` high while ``scan_en`` is low. The other lets ``u_slice1`` write
SRAM 3 in the first cycle of BIST mode, which run signoff-first set aside.
Both are argued in the testbench's notes. ``scan_en`` stuck high inside the top
is now caught by the workload run, because it holds every SRAM off.

Both levels were run again with the RTL and testbench of commit ``75668a2``,
which hold the framing, SRAM-pin assertion and outline changes. They left the
same survivors, caught 27 of 30 and 18 of 20 at both levels, and took 902 s
and 750 s.

An earlier run of the slice on the RTL of commit ``8db090d``, with the first
check only, caught 27 of 30 and 17 of 20 in 962 s.

Not checked
-----------

The two timing survivors change the cycles in which beats leave, and the
bench compares beats, not cycles. The write that lets ``u_slice1`` write in
BIST mode never happens in any run. The trials of both new checks are placed
by the cycle counts of the current RTL, with 4 to 6 trials of margin on each
side, and a later change of the return chain's depth or of the engines' start
could move the decisive trial outside them. The first-failure check relies on
the PDK's SRAM model keeping ``A_DOUT`` while ``A_MEN`` is low. It runs on the
RTL and on a netlist without chains, and not on the final netlists. A change
that kept the run made wholly with ``scan_en`` high from ending would leave
the trials out in the RTL too, with the message, and not fail them. The
first two pairs of sign-off runs above were made before the check got that
first run. A third pair, with the RTL and testbench of commit ``95887d9``, left
the same survivors, caught 27 of 30 and 18 of 20 at both levels, and took
855 s and 677 s.
