Release 1.2
===========

Release 1.2 is commit ced6c3a (a hand-off marks it with ``git tag release-1.2
ced6c3a``). It holds release 1.1's base and final revisions, unchanged, and
the 1.3 GHz grade ``tdf-fast`` with its reworked layout (rows made anew, scan
chains stitched by clock net, hold repairs at measured margins; run record
``fast-recovery``) and its renewed record.

.. list-table::
   :header-rows: 1

   * - Level
     - Release run
     - Commit built
     - Command
     - Verdict
     - Time, largest process
   * - ``tdf``
     - ``signoff-08``, layouts compared in ``layouts-02``
     - 23b7568
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 29 checks, record 22 of 22
     - not measured
   * - ``tdf-final``
     - ``signoff-11``, layouts compared in ``layouts-02``
     - 76fe10c
     - ``make layouts``, ``signoff run signoff/tdf-final.toml -j 7
       --release``, ``make final-routed-checks``
     - SIGNOFF PASS, 30 checks, record 22 of 22
     - 1 h 44 min, 13.4 GB
   * - ``tdf-fast``
     - ``signoff-15``
     - ced6c3a
     - ``make signoff-fast SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 30 checks, record 23 of 23
     - 1 h 35 min, 10.6 GB

The grade's record was written by ``signoff-14`` (``make signoff-fast
SIGNOFF_ARGS=--record`` at b6a160a, run record ``signoff-14``) and committed
in ced6c3a; the commits between them change only documents, run records,
pictures, the project's own pending row, a picture script and its case.

The grade's release run
-----------------------

``signoff-15`` started at 19:31 UTC from a fresh clone of ced6c3a, placed
beside the project's locked files so that the lock check compares them, with
an empty build folder, under ``/usr/bin/time -v``. The flow rebuilt the grade
from the RTL to its post-route repair, and the sign-off command with the
release bars ended at 21:05 (the timing audits, ``exceptions``, ``clocks`` and
``sdc``, last at 5,049 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tdf-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its 21 figures equal those of the record run ``signoff-14`` to the last digit:
setup +24.548 ps, hold +4.957 ps, 156.76 mW, 50,907 synthesized cells, 52,697
timed endpoints, 12 exceptions, 1,198 excepted endpoints. The own checks that
``make signoff-fast`` runs passed: SLVT 17,812 of 71,092 routed standard cells
(25.1%, limit 28%), start utilization 44.44%, scan trace and shift through 16
of 16 chains, the four-state reset, every channel of the north row with its
full rows, and die, core and pins identical to the base floorplan in 1,328
lines. The make ended with exit status 0 after 1 h 35 min; its largest
process held 10.6 GB, and the machine at most 24.8 GB (at 20:06, beside
the timing check of trial ``fast-16``); the CI dry run ``ci-05``, the trial
flows ``fast-15`` and ``fast-16`` and that check ran beside it at times.

After the run, ``make fast-doc-images`` drew the grade's placement and
congestion pictures from its build again; they equal byte for byte the
committed ones, drawn from the build of ``signoff-14``.

A first start of the same run at 19:28 was stopped after two minutes, when a
picture target was started by mistake on its build folder while its flow was
placing; it is counted neither as passed nor as failed, and the run was
started again from a fresh clone and an empty build folder.

Base and final revisions
------------------------

No input of ``signoff/tdf.toml`` or ``signoff/tdf-final.toml`` changed in a
way that reaches their layouts. Files changed from release 1.1 to release 1.2
outside documents and run records (``git diff --stat 6e1818d ced6c3a -- .
':!runs' ':!doc' ':!README.rst'``)::

    .gitignore                            |    1 +
    Makefile                              |   28 +
    flow/cells.mk                         |   40 +
    flow/config.mk                        |   27 +-
    flow/dump_cells.tcl                   |   33 +
    flow/eco_repair.tcl                   |    6 +-
    flow/fast_cts_finish.tcl              |   87 +
    flow/fast_global_route.tcl            |   23 +
    flow/hold.mk                          |   45 +
    flow/remake_rows.tcl                  |   27 +
    flow/report_hold.tcl                  |  472 +++++
    flow/scan_order.tcl                   |  324 ++++
    scripts/added_cells.py                |  458 +++++
    scripts/channel_report.py             |  143 ++
    scripts/hold_classes.py               |  149 ++
    scripts/overflow_picture.py           |   77 +
    signoff/pending                       |    2 +-
    tests/cases/cells_cut_hold_repair.sed |    2 +
    tests/cases/channel_rows_released.def | 2204 +++++++++++++++++++++++
    tests/cases/channel_rows_remade.def   | 3140 +++++++++++++++++++++++++++++++++
    tests/cases/congestion_no_bbox.rpt    |    3 +
    tests/cases/hold_chain_swapped.sed    |    6 +
    tools/README.rst                      |   12 +
    tools/flow_tools.mk                   |    4 +
    24 files changed, 7307 insertions(+), 6 deletions(-)

The shared settings ``flow/config.mk`` change only under the grade's flow
variant (rows, clock tree finish, margins and global route repair) and in the
post-route repair's margins, which only the grade runs; ``tools/flow_tools.mk``
adds a variable that only the grade's scripts read; ``flow/eco_repair.tcl`` is
the grade's post-route repair. The Makefile adds targets and the cases of
``script-cases``. The rows of ``runs/signoff.csv`` for ``tdf`` and
``tdf-final`` are unchanged, and the pending row is the project's own, which
no check reads. ``rtl/``, ``tb/``, ``model/``, ``eco/``, ``constraints/``,
``design.json`` and the three sign-off configurations are the same.

Run ``layouts-02`` showed it on the layouts: ``make layouts`` from a fresh
clone of b6a160a built both revisions again, and their routed DEFs and
netlists are byte for byte those that ``make layouts`` built from a clone
of 6e1818d (whose build folder held the synthesis and base floorplan of
``signoff-13``'s clean build of that commit) (SHA-256 of ``6_final.def`` e0d0486fd6f25d88... base and
be9e04325771c859... final; of ``6_final.v`` aa262c7e47588c78... and
cff415a2bd77b610...). Their GDS files differ only in the time stamps of the
library and cell records (231 records), and KLayout's ``strmcmp`` found the
layouts identical. So ``signoff-08`` and ``signoff-11`` stand for ``tdf`` and
``tdf-final`` in release 1.2, as they did in release 1.1.

CI
--

CI's dry run ``ci-05`` ran ``.ci/run`` on a fresh clone of ced6c3a as root
with an empty HOME, beside the grade's release run: 21 of 21 steps passed in
823 s (13 min 43 s). The commits after ced6c3a change documents, run
records, pictures and the wording of the project's own pending row, which no
check reads. A second dry run, ``ci-06``, on a fresh clone of fec14a2 (the
release records in) passed 21 of 21 steps in 808 s.

The grade's targets in release 1.2, against release 1.1, as the README gave
them at release 1.3:

.. csv-table::
   :header-rows: 1
   :delim: |

   Figure | Release 1.1 | Release 1.2 | Target
   north channels holding their full rows | 3 of 9, 3 with none and 3 with part | 9 of 9 | every channel, met
   hold buffers before routing | 16,955 | 7,803 (scan links at CTS: 140 endpoints, from 5,272) | fewer, met
   post-route repair: cells inserted or resized, nets rerouted | 4,408, 8,046 | 92, 182 | at most 100 and 1,000, met
   global route overflow after repair, gcell edges | 18 | 31 | 0, missed after three attempts (open)
   routed standard cells | 85,091 | 71,092 | fewer, met
   power, typical corner, workload run | 160.2 mW | 156.8 mW | lower, met
   setup SS / hold FF at sign-off | +11.1 / +13.0 ps | +24.5 / +5.0 ps, TNS 0 | at least +11.1 / +3 ps, met
   SLVT share | 22.3% | 25.1% | at most 28%, met
