Release 1.3
===========

Release 1.3 adds spare cells to the final revision's layout and revision 3,
``tdf-metal``, as a metal-only change of it. The base revision and the
1.3 GHz grade are release 1.2's, unchanged byte for byte in their routed
layouts (run ``layouts-03``), so their release runs ``signoff-08`` and
``signoff-15`` stand.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit built
     - Command
     - Verdict
     - Time, largest process
   * - ``tdf-final``
     - ``signoff-16``, record
     - eb3b00e
     - ``make signoff-metal SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL: 25 passed, four audit checks timed out; record not taken
     - 1 h 53 min with ``tdf-metal``, 12.3 GB
   * - ``tdf-metal``
     - ``signoff-16``, record
     - eb3b00e
     - ``make signoff-metal SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 checks; 20 figures recorded (219ca16)
     - as above
   * - ``tdf-final``
     - ``signoff-17``, record
     - 84c5a67
     - ``make signoff-final-spares SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 checks; 20 figures recorded (1d2a3ae)
     - 1 h 25 min, 10.5 GB
   * - ``tdf-metal``
     - ``signoff-18``, release
     - 84c5a67
     - ``make signoff-revision-3 SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 30 checks, lock 2 of 2, record 22 of 22
     - 1 h 28 min, 15.0 GB
   * - ``tdf-final``
     - ``signoff-19``, release
     - 5a2fb65
     - ``make signoff-final-spares SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 30 checks, lock 2 of 2, record 22 of 22
     - 1 h 48 min, 11.0 GB

The runs ``signoff-17`` and ``signoff-18`` ran side by side from fresh clones
of 84c5a67 beside the locked files, each with an empty build folder of its
own, under ``/usr/bin/time -v``. A first start of both at 01:26 UTC stopped
after about 20 minutes when the disk filled up with build folders of earlier
runs; these were removed and both runs started again at 01:50 and 01:51.
Revision 3's record was written by ``signoff-16`` at eb3b00e and committed in
219ca16; the commits from there to 84c5a67 change documents, run records,
the mask list's script and cases, make targets, and the time-outs of both
sign-off configurations, and no file that the flow reads to build revision
3's layout.

Both ended in SIGNOFF PASS::

    signoff-17  SIGNOFF PASS tdf-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff-18  PASS  record       22 of 22 items passed, 0 s
    signoff-18  SIGNOFF PASS tdf-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

With every time-out doubled, the timing audits of the slow corner, which had
run past their hour in ``signoff-16``, ended after 4,440 s and 4,531 s. The
machine's memory peaked at 42.8 GB, with the two runs and a CI dry run
(``ci-08``, 25 of 25 steps in 14 min 50 s) side by side. ``signoff-17`` gave
the figures of ``signoff-16`` to the last digit, and wrote the four audit
figures that ``signoff-16`` had lost. ``signoff-18`` gave revision 3's
recorded figures within the record check's bounds.

The own checks of both runs passed: SLVT 12.2% of 84,128 cells, start
utilization 44.72% with the spares, 16 of 16 scan chains, the four-state
reset, die, core and every pin identical to the base floorplan (1,328 lines),
the spare report (101 clusters, 1,919 cells, 3.78%, 24.20 um; 32 used on
revision 3), and the mask list of ``signoff-18``::

    masks re-ordered: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
    PASS mask list: only routing layers differ

Targets of this release (runs ``signoff-16`` to ``signoff-18``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Final, release 1.2
     - Final with spares
     - Revision 3
     - Target
   * - spare cells
     - none
     - 1,919 in 101 clusters (3.78%), every point within 24.20 um
     - the same cells, 32 used
     - at least 1%, about 25 um, met
   * - start utilization
     - 44.42%
     - 44.72%
     - the same
     - at most 48%, met
   * - setup SS WNS / TNS
     - +46.6 ps / 0
     - +26.2 ps / 0
     - +26.2 ps / 0
     - at least 0 / 0, met
   * - hold FF / TT / SS
     - +5.2 / +12.9 / +21.7 ps
     - +6.3 / +9.8 / +14.2 ps
     - +6.3 / +9.9 / +14.2 ps
     - at least 0, met
   * - SLVT share, drop VDD / VSS
     - 17.4%, 1.43 / 1.35%
     - 12.2%, 1.49 / 1.67%
     - 12.2%, 1.49 / 1.67%
     - at most 28% and 3%, met
   * - global route overflow before detailed routing
     - 38 gcell edges
     - 2 after three attempts (run record ``final-overflow``)
     - none reported by the change's route
     - 0, missed for the final revision (open)
   * - cells added, removed, moved, resized against the final revision
     -
     -
     - 0 each (frozen figures)
     - 0 each, met
   * - nets rerouted by the change
     -
     -
     - 80
     - at most 1,000, met
   * - GDS layers that differ from the final revision
     -
     -
     - M2 to M7 and V1 to V6
     - routing metals and vias only, met
   * - sign-off
     - SIGNOFF PASS 30
     - SIGNOFF PASS 29 with record, then 30 in the release run
     - SIGNOFF PASS 29 with record, then 30 in the release run
     - record, then release

The final revision's release run ``signoff-19`` ran from a fresh clone of
5a2fb65, the commit that adds the compact derivative's locked limits, beside
the whole lock (``signoff lock``: 9 of 9 locked files equal), in an empty
build folder under ``/usr/bin/time -v``, beside the compact derivative's
trial layouts and record run. It ended in SIGNOFF PASS with 30 checks, lock 2
of 2 and record 22 of 22, with the figures of ``signoff-17`` to the last digit
(setup SS +26.2 ps, hold FF +6.3 ps, 151.35 mW, 11,303.1 um2, 1.297 m), in
1 h 48 min 33 s with a largest process of 11.0 GB::

    signoff-19  PASS  lock         2 of 2 items passed, 0 s
    signoff-19  PASS  record       22 of 22 items passed, 0 s
    signoff-19  SIGNOFF PASS tdf-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own checks passed: SLVT 12.2% of 84,128 cells, start utilization 44.72%,
16 of 16 scan chains, the four-state reset, die, core and every pin equal to
the base floorplan (1,328 lines), and the spare report (101 clusters, 1,919
cells, 24.20 um). Revision 3's inputs are unchanged from 84c5a67, which its
release run ``signoff-18`` built, to 5a2fb65: ``git diff --stat 84c5a67
5a2fb65`` over ``rtl``, ``eco``, ``tb``, ``model``, ``constraints``,
``tools``, ``flow``, ``scripts``, ``design.json``, the ``Makefile`` and the
sign-off configurations prints nothing (the commits between change the README,
run records and ``runs/signoff.csv``, and add the derivative's locked limits),
so ``signoff-18`` stands.

Release 1.3 is commit 5a2fb65. A hand-off marks it with ``git tag release-1.3
5a2fb65``. The commits after it change documents, pictures, and the flow
files only where the compact derivative reads them: the released levels'
routed layouts rebuilt after those changes are identical byte for byte (run
record ``layouts-04``).
