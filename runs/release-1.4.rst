Release 1.4
===========

Release 1.4 adds the compact derivative ``tdf-compact``: revision 3's function
laid out anew in the derivative chip's slot, an outline of 293.765 x
186.222 um (54,705.5 um2, 79.8% of the base outline, width over height 1.577)
with the base's pin order and layers. The base revision, the final revision
with spares, the grade and revision 3 are release 1.3's, unchanged byte for
byte in their routed layouts (run ``layouts-04``), so their release runs
stand.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit built
     - Command
     - Verdict
     - Time, largest process
   * - ``tdf-compact``
     - ``signoff-20``, record
     - 9dc7d76
     - ``make signoff-compact SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks; 21 figures recorded (7d48360)
     - 1 h 30 min, 8.9 GB
   * - ``tdf-compact``
     - ``signoff-21``, release
     - 7d48360
     - ``make signoff-compact SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 29 checks, lock 3 of 3, record 23 of 23
     - 1 h 13 min, 10.5 GB

Both runs ran from fresh clones beside the whole lock, each with an empty
build folder of its own, under ``/usr/bin/time -v``. The record run rebuilt
the layout of trial ``compact-04`` to the last digit (run record
``compact-plan``), and the release run gave the recorded figures to the last
digit::

    signoff-21  PASS  lock         3 of 3 items passed, 0 s
    signoff-21  PASS  record       23 of 23 items passed, 0 s
    signoff-21  SIGNOFF PASS tdf-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks passed as in the record run: SLVT 22.2% of 72,429 cells,
start utilization 56.10%, 16 of 16 scan chains, the four-state reset, 1,293
pins in the base's order on its layers, the post-route repair at 50 cells and
the spare report (73 clusters, 1,387 cells, 21.17 um).

Release 1.4 is commit 7d48360, which the release run built. A hand-off marks
it with ``git tag release-1.4 7d48360``. The commits after it change
documents, run records, pictures and the make target that draws one
(``0e16c59``), the floorplan check's reading of the flow settings
(``065ea6e``), the tools README and no input of any level's layout.

Targets of this release (run ``signoff-20`` and its own checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision with spares, release 1.3
     - ``tdf-compact``
     - Target
   * - die area, width over height
     - 68,552.6 um2, 1.98
     - 54,705.5 um2, 1.577
     - at most 54,800 um2, 1.4 to 1.6, met
   * - start utilization
     - 44.72%
     - 56.10%
     - reported
   * - setup SS WNS / TNS, ``func`` and ``shift``
     - +26.2 ps / 0, +248.0 ps / 0
     - +29.2 ps / 0, +206.2 ps / 0
     - at least 0 / 0, met
   * - hold FF / TT / SS
     - +6.3 / +9.8 / +14.2 ps
     - +3.3 / +12.7 / +17.5 ps
     - at least 0, met
   * - SLVT share, drop VDD / VSS
     - 12.2%, 1.49 / 1.67%
     - 22.2%, 2.30 / 2.11%
     - at most 28% and 3%, met
   * - global route overflow before detailed routing
     - 2 gcell edges
     - 4 gcell edges; 1 in each of three attempts at the plan's density
     - 0, missed after three attempts (pending row, open)
   * - post-route repair
     -
     - 50 cells, 98 nets rerouted
     - at most 100 cells, met
   * - routed cell area, wire length, power (TT, workload)
     - 11,303.1 um2, 1.297 m, 151.4 mW
     - 10,398.8 um2, 1.237 m, 148.2 mW
     - at most the final revision's each, met
   * - spare cells
     - 1,919 in 101 clusters, 3.78%, 24.20 um
     - 1,387 in 73 clusters, 2.73%, 21.17 um
     - at least 1%, within about 25 um, met
   * - throughput, latency
     - 600 Mpps, 10 and 20 cycles
     - 600 Mpps, 10 and 20 cycles
     - at least 595 Mpps, at most 13 and 25 cycles, met
   * - scan, reset, pin order and layers against the base
     - 16 of 16, passed, identical pins
     - 16 of 16, passed, 1,293 pins in order on their layers
     - every chain, passed, equal order and layers, met
   * - sign-off
     - SIGNOFF PASS 30 (release)
     - SIGNOFF PASS 28 (record), then 29 in the release run
     - record, then release, met

The derivative's hold at the fast corner (+3.3 ps) is the thinnest of the
levels, since sign-off read it 4.8 ps below the flow (run record
``paths-05``). Its overflow lies inside the channel of value memories 4 and 5
and is cleared by detailed routing with no violation.

``make handoff`` writes the derivative's views to ``build/handoff/compact``
(``make compact-eco-views``). Run on the build of ``signoff-20``, it wrote the
GDS, an abstract of 293.765 x 186.222 um with 1,293 pins, the slow and fast
timing views (each corner in a session of its own), the routed netlist, its
parasitics and revision 3's constraints. The whole ``make handoff`` of every
level, run afterwards from fresh clones (run record ``handoff-01``), stopped
at its first step at 7d48360, since it did not build the base netlist that
the flow takes as a file; with ``make synth`` first it passed, and from
77e1bce on ``make handoff`` builds the netlist itself and passes in 22
minutes. Its views of all five levels equal those of 7d48360 byte for byte
(the GDS in content), pass the views check of 3171be7 (14 of 14 items each),
and from 3b859ee each level's folder holds its own constraints only. A
hand-off of release 1.4 therefore writes its views with ``make handoff`` at
3b859ee or later.

A CI dry run from a fresh clone as root with an empty HOME, ``ci-09`` at
f5deeee, failed one of 25 steps: the floorplan check read the flow's settings
file as text and took the derivative's outline for the base's. The check now
reads the settings as make resolves them for the layout's variant (065ea6e),
and ``ci-10`` at 065ea6e passed 25 of 25 steps in 13 min 31 s, beside the
release run's sign-off.
