signoff-10 and signoff-11: the grade's record and tdf-final's release run
==========================================================================

Both runs started at 10:37 UTC from fresh clones of commit 76fe10c, each with
an empty build folder of its own, side by side and with no other run on the
machine (15 cores, 47 GB). Each ran its flow on eight threads and the sign-off
command on seven. Memory was sampled every 15 s from ``free -m`` over the
whole machine, and each make ran under ``/usr/bin/time -v``.

signoff-10: ``make signoff-fast SIGNOFF_ARGS=--record``
--------------------------------------------------------

The grade was rebuilt from the base floorplan database to its post-route
repair (13 minutes) and signed off with the doubled time-outs
(``patience = 2``). The timing audit ended this time within its time-out, in
about 90 minutes, so the record holds all 21 figures of the grade. 29 checks
passed, and the record check failed for the reason its note gives::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tdf-fast:record: remove the row
            note: 21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tdf-fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The pending row that listed the missing record had nothing left to cover, so
it was removed with the new record (commit bd9842a). The 17 figures that
``signoff-06`` had recorded came out equal to the last digit (setup +11.056
ps, hold +13.026 ps, 160.246 mW, 50,907 synthesized cells), and the four
audit figures were added: 52,697 timed endpoints, 12 exceptions, 1,198
excepted endpoints, largest max delay 0.769 ns. The grade's own checks
passed: SLVT 22.3% of 85,091 cells, start utilization 44.44%, 16 of 16 scan
chains, the four-state reset, and die, core and pins identical to the base
floorplan in 1,328 lines. The make took 1 h 43 min; its largest process held
10.3 GB.

The post-route repair of this build, as in run ``fast-05``: setup repair at a
5 ps margin found 5 endpoints and resized 3 cells; the hold repair at a 10 ps
margin found 20 endpoints under the margin, the worst at +6.4 ps on the flow's
extraction, and raised it to +13.2 ps with 3,381 buffers and 1,024 resized
cells, so that 4,408 cells changed and 8,046 nets were routed again, to no
violation.

signoff-11: tdf-final with the release bars
-------------------------------------------

``make layouts``, then ``signoff run signoff/tdf-final.toml -j 7 --release``
and ``make final-routed-checks``: the commands that ``make signoff`` runs for
the final revision, without the base's sign-off beside it, so that two
sign-off runs shared the machine and not three. SIGNOFF PASS::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tdf-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with release 1.0's figures to the last digit (setup SS +46.641 ps, hold FF
+5.173 ps, drop 1.43%, 150.1 mW, 80,182 routed cells). The sign-off took 90
minutes (its timing audit the last to end, at 5,417 s) and the whole make
1 h 44 min; its largest process held 13.4 GB. The own checks passed: SLVT
17.4% of 80,182, start utilization 44.42%, 16 of 16 scan chains, the
four-state reset.

Memory of the pair
------------------

The two runs together held at most 43.9 GB of the machine's 47 GB, at
11:01 UTC, 23 minutes after the start, when both sign-off runs were in their
first checks (equivalence, LVS and crossings); from 10:58 to 11:01 the sum
stayed between 38.8 and 43.9 GB, and after 11:05 it stayed under 34 GB. Two
sign-off runs at seven threads each are the most that fit here: a third run,
or a flow started beside the pair in its first half hour, would reach the
limit at which ``signoff-08`` was stopped by the out-of-memory killer.
