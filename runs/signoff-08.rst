signoff-08 and signoff-09: release runs of the three levels
===========================================================

Both runs started from fresh clones with empty build folders while the other
ran, so three sign-off runs shared the machine.

signoff-08 (commit 23b7568) ran ``make signoff SIGNOFF_ARGS=--release`` with
four sign-off threads for each level. The base and final revisions were
rebuilt to GDS as released.

* ``tdf``: SIGNOFF PASS with 29 checks, the record check (22 of 22) included,
  with the release figures to the last digit (setup +43.228 ps, hold
  +8.418 ps, drop 1.47%, 147.2 mW).
* ``tdf-final``: the sign-off command was stopped by the kernel's
  out-of-memory killer (7.4 GB resident) after 20 checks had passed, slack
  (setup +46.6 ps, hold +5.2 ps, as released), lvs, equiv and rtl among them.
  It printed no verdict. The final revision's last release run remains
  ``signoff-04`` of release 1.0, whose inputs are unchanged.
* The own checks of both routed layouts passed (SLVT 16.3% of 77,825 and
  17.4% of 80,182, start utilization 44.05% and 44.42%, 16 of 16 scan chains,
  the four-state reset, and the two outlines alike in 1,328 lines). The make
  ended with status 1 for the missing verdict.

signoff-09 (commit 29d361a) ran ``make signoff-fast SIGNOFF_ARGS=--release``
with five sign-off threads and the doubled time-outs. The timing audit ended
this time, in about 76 minutes. 29 of the 30 checks passed, and the record
check failed::

    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL tdf-fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The 17 figures that ``signoff-06`` recorded agreed to the last digit (setup
+11.056 ps, hold +13.026 ps, 160.2 mW, 50,907 cells), so two clean builds of
the grade gave the same layout. The four missing figures come from the timing
audit, which had timed out in ``signoff-06``. A clean ``--record`` run with
the doubled time-outs, followed by a release run, is what the grade still
needs. It is listed in ``signoff/pending``. The grade's own checks after the
run passed as in ``signoff-06``.
