signoff-04: release 1.0
=======================

Release 1.0 is commit 8416065 (a hand-off marks it with ``git tag release-1.0
8416065``). A fresh clone of it,
with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``: both
revisions were rebuilt to GDS and the sign-off command ran with its release
bars on ``signoff/tdf.toml`` and ``signoff/tdf-final.toml`` side by side, each
on seven threads. It took 93 minutes, with at most 41 GB of memory in
use. The command printed::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tdf-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

and both reports mark the run as a release. The record check compared every
main figure with ``runs/signoff.csv`` of run ``signoff-03`` and found them
within its 2%; the figures were the same as that run's to the last digit
(setup +43.228 and +46.641 ps, hold +8.418 and +5.173 ps), so two clean
builds of the same commit gave the same layouts. The project's own open item,
the global route overflow in ``signoff/pending``, names no check of the
command and does not enter its verdict.

The own checks that ``make signoff`` runs after the sign-off all passed on
both revisions, and ``make signoff`` ended with status 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - SLVT share of routed cells
     - 16.3% of 77,825
     - 17.4% of 80,182
   * - start utilization
     - 44.05% (43.5 to 44.5)
     - 44.42% (at most 48)
   * - scan shift, routed netlist
     - 16 of 16 chains
     - 16 of 16 chains
   * - four-state reset, routed netlist
     - passed
     - passed
   * - outlines and pins of the two revisions
     - match, 1,328 lines
     - match, 1,328 lines
