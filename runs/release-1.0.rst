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

Contents
--------

The release holds both revisions: the RTL of the base revision, the final
revision's patches, the testbench, the constraints of both modes, the flow and
its hand-off targets, the sign-off configurations and the run records. The
base RTL is frozen at commit 39864a9, and the final revision is the base RTL
with the patches of ``eco/``. The commits from release 1.0 to release 1.1 add
the 1.3 GHz grade (its constraints, sources, sign-off configuration, flow
settings and post-route repair), which leave the base and final builds as they
were, and reword two run records.

Targets and results of the final revision
-----------------------------------------

The release's figures come from run ``signoff-03``, a clean ``make signoff``
at commit 0e60078 (SIGNOFF PASS with 28 checks for the base revision and 29
for the final revision, whose frozen check compares pins, pin order and
outline with the base floorplan), and from the own checks ``checks-04``. The
base revision's column is kept in the README, since no later release changes
that level. The final revision's column is kept here as the README gave it:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Final, release 1.0
   * - setup, ``func``, SS (0.63 V, 100 C, 5% OCV): WNS and TNS
     - 0 ps at 833 ps (grade 769 ps)
     - +46.6 ps, TNS 0
   * - setup, ``func``, TT and FF
     - 0 ps
     - +167.0 and +216.2 ps
   * - hold, ``func``, FF / TT / SS
     - 0 ps
     - +5.2 / +12.9 / +21.7 ps
   * - setup, ``shift``, SS, at 10 ns: WNS and TNS
     - 0 ps
     - +355.8 ps, TNS 0
   * - hold, ``shift``, FF / TT / SS
     - 0 ps
     - +5.2 / +12.9 / +21.7 ps
   * - header, ready and verdict delays outside the block
     - 375, 415, 335 ps (grade limits 346, 383, 309 ps)
     - 375, 415, 335 ps
   * - throughput, two passes a slice, as the bench prints it (slices per
       cycle at 1.2 GHz) and at the block's clock
     - at least 595 Mpps
     - 600 Mpps
   * - throughput, repeating mixes of one to three passes
     - at least 595 Mpps
     - 599.9 Mpps
   * - throughput, seeded random mix of one to three passes
     - none at 1.2 GHz; at least 595 Mpps at 1.3 GHz
     - 565 Mpps
   * - latency, untunneled and three layers, idle block
     - at most 13 and 25 cycles
     - 10 and 20 cycles
   * - static IR drop, VDD and VSS
     - at most 3% per rail
     - 1.43% and 1.35%
   * - power, typical corner, workload run
     - none
     - 150.1 mW
   * - SLVT share of routed cells
     - at most 28%
     - 17.4% of 80,182
   * - start utilization (synthesized cells and macros over the core)
     - 44% base, at most 48% final and grade
     - 44.42%
   * - die area
     - 68,500 to 68,600 um2
     - 68,552.6 um2
   * - standard cells, synthesis (buffers and ties aside)
     - about 48,000 (ceiling 144,000)
     - 50,677
   * - outline and pins against the base
     - identical
     - identical die, core and 1,293 pins
   * - global route overflow before detailed routing
     - 0
     - 38 gcells (open)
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
