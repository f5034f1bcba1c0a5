Release 1.1
===========

Release 1.1 is commit 6e1818d (a hand-off marks it with ``git tag release-1.1
6e1818d``). It holds release
1.0's base and final revisions, unchanged, and the 1.3 GHz grade
``tdf-fast`` of the final revision with its whole sign-off record. Each level
was signed off with the release bars (``signoff run --release``) from a fresh
clone with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Commit built
     - Command
     - Verdict
     - Time, largest process
   * - ``tdf``
     - ``signoff-08``
     - 23b7568
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 29 checks, record 22 of 22
     - not measured
   * - ``tdf-final``
     - ``signoff-11``
     - 76fe10c
     - ``make layouts``, ``signoff run signoff/tdf-final.toml -j 7
       --release``, ``make final-routed-checks``
     - SIGNOFF PASS, 30 checks, record 22 of 22
     - 1 h 44 min, 13.4 GB
   * - ``tdf-fast``
     - ``signoff-13``
     - 6e1818d
     - ``make signoff-fast SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 30 checks, record 23 of 23
     - 1 h 35 min, 10.2 GB

``signoff-13`` started at 12:45 UTC from a fresh clone of 6e1818d with an
empty build folder, under ``/usr/bin/time -v``. The flow rebuilt the grade
from the base floorplan database to its post-route repair in about 10
minutes, and the sign-off command with the release bars took 85 minutes (the
last checks, ``exceptions``, ``clocks`` and ``sdc``, ended at 5,113 s)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tdf-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the grade's record to the last digit: setup +11.056 ps,
hold +13.026 ps, 160.25 mW, 50,907 synthesized cells, 52,697 timed
endpoints, 12 exceptions, 1,198 excepted endpoints. The own checks that
``make signoff-fast`` runs passed: SLVT 18,980 of 85,091 routed cells
(22.3%, limit 28%), start utilization 44.44%, scan trace and shift through
16 of 16 chains, the four-state reset, and die, core and pins identical to
the base floorplan in 1,328 lines. The make ended with exit status 0 after
1 h 35 min; its largest process held 10.2 GB.

The grade's record was written by ``signoff-10`` (``make signoff-fast
SIGNOFF_ARGS=--record`` at 76fe10c, run record ``signoff-10``) with all its
21 figures, and committed in bd9842a with the pending row ``tdf-fast:record``
removed; 6e1818d adds only the three-lane CI script to that.

Inputs of the runs built at other commits
-----------------------------------------

``tdf`` (signoff-08 at 23b7568). Files changed from 23b7568 to 6e1818d
(``git diff --stat 23b7568 6e1818d``)::

    Makefile              |   2 +-
    README.rst            | 193 +++++++++++++++++++++++++++++++++-----------------
    doc/integration.rst   |  24 ++++++-
    doc/specification.rst |   5 ++
    runs/fast-outline.txt |   9 +++
    runs/fast-plan.rst    |   8 +--
    runs/runs.csv         |   6 ++
    runs/signoff-05.rst   |  60 ++++++++++++++++
    runs/signoff-08.rst   |  39 ++++++++++
    runs/signoff.csv      |  21 ++++++
    scripts/ci.sh         |  91 +++++++++++++++---------
    tools/README.rst      |  12 +++-
    12 files changed, 366 insertions(+), 104 deletions(-)

None of them is an input of ``tdf``: the Makefile change is the header line
that ``make fast-compare`` writes into the grade's comparison, the 21 rows
added to ``runs/signoff.csv`` are all of level ``tdf-fast`` (the rows of
``tdf`` are unchanged), ``scripts/ci.sh`` is the CI script, and the rest are
documents and run records. ``rtl/``, ``tb/``, ``model/``, ``constraints/``,
``flow/``, ``tools/`` scripts, ``design.json``, ``signoff/tdf.toml``, the
locked limits and ``signoff/pending`` are the same at both commits. So
``signoff-08`` stands for ``tdf`` in release 1.1.

``tdf-final`` (signoff-11 at 76fe10c). Files changed from 76fe10c to 6e1818d
(``git diff --stat 76fe10c 6e1818d``)::

    runs/signoff.csv |  4 +++
    scripts/ci.sh    | 91 ++++++++++++++++++++++++++++++++++++--------------------
    signoff/pending  |  1 -
    3 files changed, 63 insertions(+), 33 deletions(-)

The four rows added to ``runs/signoff.csv`` and the pending row removed are
the grade's; the final revision's rows are unchanged.

Memory and time
---------------

``signoff-10`` and ``signoff-11`` ran side by side and held at most 43.9 GB
of the machine's 47 GB, 23 minutes after their start (run record
``signoff-10``). ``signoff-13`` ran with no other whole sign-off run beside
it, only the trial runs of the channel record (``fast-rows``: three flows and
one timing check of the sign-off command at four threads); the machine held
at most 28.8 GB, at 13:23 UTC, 38 minutes after the start, while the trial's
timing check ran beside the release run's first checks. Two sign-off runs at seven threads each are what fits on this
machine; ``signoff-08`` was stopped by the out-of-memory killer with three.

A first release run of the grade, ``signoff-12``, started from a fresh clone
of 6e1818d, was stopped when the machine was
shut down, before it had ended; it is counted neither as passed nor as
failed, and ``signoff-13`` repeated it from a fresh clone of the same
commit with an empty build folder.

Open at release 1.1
-------------------

Listed in the README and, where a check of the sign-off command is concerned,
in ``signoff/pending``: the global route overflow before detailed routing
(base 11, final 38, grade 18 gcell edges after repair); the grade's north
channels without rows (run record ``fast-channels``); the grade's late hold
repair (3,381 buffers after routing); the random mix below line rate at
1.2 GHz; the placement slack of the first trial netlist; the M4 track grid
that the macro check does not test.

Targets and results of the grade
--------------------------------

The grade's release 1.1 figures come from runs ``signoff-06`` (8dec024),
``signoff-10`` (76fe10c) and ``signoff-13`` (6e1818d), which gave the same
figures to the last digit, and from their own checks. The release runs
``signoff-08`` and ``signoff-11`` gave the figures of their levels' records to
the last digit. The grade's limits are those of the 1.2 GHz revisions with the
core clock at 769 ps. Release 1.2 reworked the grade's layout, so the README
now gives the grade's release 1.2 column, and the release 1.1 column is kept
here as the README gave it:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 GHz grade, release 1.1
   * - setup, ``func``, SS (0.63 V, 100 C, 5% OCV): WNS and TNS
     - 0 ps at 833 ps (grade 769 ps)
     - +11.1 ps, TNS 0
   * - setup, ``func``, TT and FF
     - 0 ps
     - +94.7 and +139.3 ps
   * - hold, ``func``, FF / TT / SS
     - 0 ps
     - +13.0 / +19.6 / +29.3 ps
   * - setup, ``shift``, SS, at 10 ns: WNS and TNS
     - 0 ps
     - +327.2 ps, TNS 0
   * - hold, ``shift``, FF / TT / SS
     - 0 ps
     - +13.0 / +19.6 / +29.3 ps
   * - header, ready and verdict delays outside the block
     - 375, 415, 335 ps (grade limits 346, 383, 309 ps)
     - 375, 415, 335 ps
   * - throughput, two passes a slice, as the bench prints it (slices per
       cycle at 1.2 GHz) and at the block's clock
     - at least 595 Mpps
     - 600, which is 650 Mpps at 1.3 GHz
   * - throughput, repeating mixes of one to three passes
     - at least 595 Mpps
     - 599.9, which is 649.9 Mpps at 1.3 GHz
   * - throughput, seeded random mix of one to three passes
     - none at 1.2 GHz; at least 595 Mpps at 1.3 GHz
     - 565, which is 612.1 Mpps at 1.3 GHz
   * - latency, untunneled and three layers, idle block
     - at most 13 and 25 cycles
     - 10 and 20 cycles
   * - static IR drop, VDD and VSS
     - at most 3% per rail
     - 1.57% and 1.58%
   * - power, typical corner, workload run
     - none
     - 160.2 mW
   * - SLVT share of routed cells
     - at most 28%
     - 22.3% of 85,091
   * - start utilization (synthesized cells and macros over the core)
     - 44% base, at most 48% final and grade
     - 44.44%
   * - die area
     - 68,500 to 68,600 um2
     - 68,552.6 um2
   * - standard cells, synthesis (buffers and ties aside)
     - about 48,000 (ceiling 144,000)
     - 50,817
   * - outline and pins against the base
     - identical
     - identical die, core and 1,293 pins
   * - global route overflow before detailed routing
     - 0
     - 29 gcell edges, 18 after repair (open)
   * - coverage, lines and branches
     - at least 90%
     - 100% and 98.99%
   * - mutants caught, all and control
     - 85% and 70%
     - 30 of 30, 20 of 20
   * - scan shift through all 16 chains, routed netlist
     - every chain
     - 16 of 16
   * - four-state reset, routed netlist
     - no control output unknown
     - passed
