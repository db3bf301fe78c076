Runs
====

Every run of the flow that decided something has a record beside this file,
and the table below gives its main figures, newest last. Slack is the worst
setup slack at the slow corner in the func mode, TNS its total over all
endpoints, and hold the worst hold slack at the fast corner, all in ns. Area is
the standard-cell area without the SRAMs, in um2. A dash marks a figure that
the stage does not give.

===================  ============================  ============  =======  ======  ======  ========  =====  =======
Run                  Level                         Stage         WNS      TNS     Hold    Overflow  DRC    Area
===================  ============================  ============  =======  ======  ======  ========  =====  =======
`synth-first`_       ``va_slice``, ``LANES`` = 3   synthesis     -0.92    -94.1   --      --        --     448,747
`synth-first`_       ``va_slice``, ``LANES`` = 2   synthesis     -1.12    -52.2   --      --        --     377,335
`synth-first`_       ``chipinge_va``               synthesis     -0.74    -4.4    --      --        --     202,017
`place-first`_       ``va_slice``                  placement     +0.19    0.00    -0.33   --        --     535,302
`place-first`_       ``chipinge_va``               placement     +1.00    0.00    +0.07   --        --     254,315
`clock-first`_       ``va_slice``                  clock tree    +0.16    0.00    +0.10   --        --     575,203
`clock-first`_       ``chipinge_va``               clock tree    -0.07    -0.07   +0.10   --        --     266,317
`checks-clock`_      flat, both levels             clock tree    -1.83    -2913   -0.09   --        --     2,186,555
`route-first`_       ``va_slice``                  final         -0.02    -0.05   +0.12   0         0      --
`route-first`_       ``chipinge_va``               global route  --       --      --      78,317    --     --
`route-closed`_      ``va_slice``                  final         +0.09    0.00    +0.09   0         0      493,215
`route-closed`_      ``chipinge_va``               final         +0.54    0.00    +0.10   0         0      268,992
`signoff-first`_     ``va_slice``, rows 1 um off   sign-off      +0.15    0.00    +0.10   0         228    493,220
`signoff-first`_     ``chipinge_va``               global route  --       --      --      1,431     --     --
`signoff-first`_     ``va_slice``                  final         +0.09    0.00    +0.10   0         0      490,391
`signoff-first`_     ``chipinge_va``               final         +0.26    0.00    +0.10   0         0      296,640
`outline-targets`_   ``va_slice``, no scan chains  global route  +0.38    0.00    +0.13   0         --     --
`outline-targets`_   ``chipinge_va``, no scan      global route  -0.60    -0.72   +0.10   0         --     --
`outline-targets`_   ``va_slice``, no scan chains  final         +0.15    0.00    +0.12   0         0      483,754
`outline-targets`_   ``chipinge_va``, no scan      final         +0.13    0.00    +0.11   0         0      289,052
`closure-scan`_      ``chipinge_va``, band 3 rows  global route  --       --      --      3,035     --     --
`closure-scan`_      ``va_slice``                  final         +0.11    0.00    +0.03   0         0      486,726
`closure-scan`_      ``chipinge_va``, band 9 rows  final         +0.61    0.00    +0.08   0         0      --
`closure-scan`_      ``chipinge_va``, band 6 rows  final         +0.25    0.00    +0.09   0         0      297,331
`closure-scan`_      flat, both levels, shift      final         -6.20    -2951   +0.27   --        --     --
`band-four-rows`_    ``chipinge_va``, band 3 rows  global route  --       --      --      3,178     --     --
`band-four-rows`_    ``chipinge_va``, band 5 rows  final         +0.50    0.00    +0.10   0         0      301,499
`band-four-rows`_    ``chipinge_va``, band 4 rows  final         +0.23    0.00    +0.10   0         0      298,628
`scan-wiring`_       ``va_slice``, latched tour    final         +0.14    0.00    +0.05   0         0      --
`scan-wiring`_       ``chipinge_va``, 6 rows       final         +0.43    0.00    +0.09   0         0      --
`closure-final`_     ``va_slice``, shift repair    final         +0.15    0.00    +0.03   0         0      485,125
`closure-final`_     ``chipinge_va``, band 4 rows  final         +0.32    0.00    +0.10   0         0      299,171
`closure-final`_     flat, both levels, shift      final         +0.98    0.00    +0.10   --        --     --
`scan-search`_       ``va_slice``, round 1         final         +0.09    0.00    +0.09   0         0      485,272
`scan-search`_       ``chipinge_va``, round 1      final         +0.31    0.00    +0.10   0         0      301,049
`scan-search`_       ``va_slice``, round 4         final         +0.32    0.00    +0.06   0         0      493,114
`scan-search`_       ``chipinge_va``, round 4      final         +0.15    0.00    +0.10   0         0      300,976
`scan-search`_       flat, both levels, round 4    final         +0.15    0.00    +0.10   --        --     --
`spares`_            ``va_slice``, spares          final         +0.20    0.00    +0.09   0         0      501,199
`spares`_            ``chipinge_va``, spares       final         +0.11    0.00    +0.10   0         0      309,018
`metal-base`_        ``va_slice``, round 3         final         +0.12    0.00    +0.08   0         0      --
`metal-base`_        ``chipinge_va``, round 3      final         +0.13    0.00    +0.08   0         0      --
`metal-base`_        ``va_slice``, round 5         final         +0.10    0.00    +0.10   0         0      502,738
`metal-base`_        ``chipinge_va``, round 5      final         +0.14    0.00    +0.10   0         0      310,130
`metal-base`_        flat, both levels, round 5    final         +0.05    0.00    +0.10   --        --     --
`scan-pins`_         ``chipinge_va``, round 6      final         -0.01    -0.01   +0.09   0         0      311,737
`scan-pins`_         ``va_slice``, round 7         final         +0.15    0.00    +0.10   0         0      498,731
`scan-pins`_         ``chipinge_va``, round 7      final         +0.16    0.00    +0.11   0         0      309,370
`scan-pins`_         flat, both levels, round 7    final         +0.13    0.00    +0.09   --        --     --
`metal-eco`_         ``va_slice``, round 1         final         -0.08    -0.08   +0.10   --        0      498,731
`metal-eco`_         ``va_slice``, round 6         final         +0.15    0.00    +0.10   --        0      498,731
`metal-eco`_         ``chipinge_va``, round 9      final         +0.16    0.00    +0.11   --        0      309,370
`metal-eco`_         flat, both levels, round 9    final         +0.13    0.00    +0.09   --        --     --
`bench-markers`_     ``va_slice_eco``              sign-off      +0.24    0.00    +0.12   --        0      498,730
`bench-markers`_     ``chipinge_va_eco``           sign-off      +0.23    0.00    +0.11   --        0      309,370
`clock-slew`_        ``chipinge_va_eco``, branch   final         +0.07    0.00    +0.11   --        0      309,370
                     at y = 1227.24 um
`clock-slew`_        ``chipinge_va_eco``, branch   sign-off      +0.15    0.00    +0.11   --        0      309,370
                     at y = 1227.24 um
`clock-slew`_        ``chipinge_va_eco``           final         +0.03    0.00    +0.11   --        0      309,370
`clock-slew`_        flat, both levels             final         +0.03    0.00    +0.09   --        --     --
`clock-slew`_        ``va_slice_eco``              sign-off      +0.24    0.00    +0.12   --        0      498,730
`clock-slew`_        ``chipinge_va_eco``           sign-off      +0.11    0.00    +0.11   --        0      309,370
===================  ============================  ============  =======  ======  ======  ========  =====  =======

.. _synth-first: synth-first.rst
.. _place-first: place-first.rst
.. _clock-first: clock-first.rst
.. _checks-clock: checks-clock.rst
.. _route-first: route-first.rst
.. _route-closed: route-closed.rst
.. _signoff-first: signoff-first.rst
.. _closure-scan: closure-scan.rst
.. _outline-targets: outline-targets.rst
.. _band-four-rows: band-four-rows.rst
.. _scan-wiring: scan-wiring.rst
.. _closure-final: closure-final.rst
.. _scan-search: scan-search.rst
.. _spares: spares.rst
.. _metal-base: metal-base.rst
.. _scan-pins: scan-pins.rst
.. _metal-eco: metal-eco.rst
.. _bench-markers: bench-markers.rst
.. _clock-slew: clock-slew.rst
.. _timing-correlation: timing-correlation.rst

Other records: `early-signoff`_ (the early sign-off of both placed levels), `netlist-final`_ (netlist simulations on the routed levels), `gatesim-fd69b78`_ (the cause of an earlier top netlist's gate-level failures), `equiv-top`_ (the top's equivalence with its registered scan enable), `bist-netlist`_ (memory BIST on the routed netlists with a fault in each macro) `mutants-second`_ (the bench's answer to the mutants that run signoff-first left alive) `timing-correlation`_ (the flow's final timing beside sign-off's, and the via resistance that parted them) and `step-timing`_ (idle cycles inside a step, long passes and the pass boundary at the output port).

.. _early-signoff: early-signoff.rst
.. _netlist-final: netlist-final.rst
.. _mutants-second: mutants-second.rst
.. _gatesim-fd69b78: gatesim-fd69b78.rst
.. _equiv-top: equiv-top.rst
.. _bist-netlist: bist-netlist.rst
.. _step-timing: step-timing.rst

``signoff.csv`` holds the figures that ``signoff run --record`` wrote, one
row a figure for each configuration: ``va_slice`` and ``chipinge_va`` from the
clean-clone ``make signoff`` of run scan-pins (release 1.2), and
``va_slice_eco`` and ``chipinge_va_eco`` from that of run metal-eco (release
1.3), which run bench-markers, with every voxel beat compared again, wrote
unchanged; run clock-slew then changed the top's setup slack, power and wire
length.
