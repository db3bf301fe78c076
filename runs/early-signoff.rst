Early sign-off of the placed levels
===================================

``signoff run signoff/NAME.toml --early build/NAME/place.def`` ran on each
level's placed database from a clean build of commit ``696f84f``, as CI runs
it, and again on the top after its constraints held the registered scan
enable. Both levels gave SIGNOFF PARTIAL, the best verdict
of an early run. The lock check is N/A only because that build had no lock
copy beside it.

.. code-block:: text

   va_slice
   PASS  exceptions   3 of 3 items passed, 87 s
   PASS  constrained  33 of 33 items passed, 87 s
   PASS  sdc          38 of 38 items passed, 89 s
   figures: timed_endpoints=47303 exceptions=8 excepted_endpoints=0

   chipinge_va, with the scan enable held in func, capture and mbist
   PASS  constrained  33 of 33 items passed, 40 s
           note: timed by set_max_delay alone, with no port budget: rst_n, tap_trst_n
   PASS  exceptions   3 of 3 items passed, 40 s
   PASS  sdc          39 of 39 items passed, 40 s
   figures: timed_endpoints=31536 exceptions=19 excepted_endpoints=6360 max_delays_ns=78

No whole ``signoff run`` has been made at either level, so slack, clocks,
electrical rules, power, IR drop, DRC and LVS have not been judged by the
sign-off.
