handoff-01: the whole hand-off from clean checkouts
=====================================================

``make handoff`` writes the views of every level for chip integration: the
base, the final revision with spares, the 1.3 GHz grade, revision 3 and the
compact derivative. Until this run only the derivative's part (``make
compact-eco-views``, on the build of ``signoff-20``) had been run.

Runs
----

Three fresh clones, each with an empty build folder of its own and 8 flow
threads, ran side by side on the 15 cores of the build machine:

.. list-table::
   :header-rows: 1

   * - Clone
     - Commit
     - Command
     - Result
   * - release commit, first try
     - 7d48360
     - ``make handoff``
     - stopped at its first step: the flow takes the base netlist as a file
       and has no rule for it (``No rule to make target
       build/synth/tdf.v``)
   * - release commit
     - 7d48360
     - ``make synth && make handoff``
     - passed, 22 min 30 s, largest process 2.7 GB
   * - fixed
     - 77e1bce
     - ``make handoff``, which now builds the base netlist first
     - passed, 21 min 51 s, largest process 2.6 GB

The clone of 77e1bce then took the views check and the constraint lists of
3171be7 and 3b859ee (``make views-check``; ``make views`` and ``make
final-views`` wrote the base and final folders again with their own
constraints only).

Views check
-----------

``make views-check`` (``scripts/check_views.py``) on the clone of 3b859ee,
14 of 14 items on each level::

    views check build/handoff/base: 14 of 14 passed
    views check build/handoff/final: 14 of 14 passed
    views check build/handoff/fast: 14 of 14 passed
    views check build/handoff/final_metal: 14 of 14 passed
    views check build/handoff/compact: 14 of 14 passed

.. list-table::
   :header-rows: 1

   * - Level
     - Abstract, um
     - Pins
     - Outputs with clock-to-output arcs
     - Largest fast to slow ratio
     - Parasitic nets
   * - base
     - 368.123 x 186.222
     - 1,293
     - 116
     - 0.70 (``ahb_hrdata[19]``)
     - 81,415
   * - final revision with spares
     - 368.123 x 186.222
     - 1,293
     - 116
     - 0.71 (``scan_out[1]``)
     - 85,917
   * - 1.3 GHz grade
     - 368.123 x 186.222
     - 1,293
     - 116
     - 0.67 (``scan_out[15]``)
     - 74,684
   * - revision 3
     - 368.123 x 186.222
     - 1,293
     - 116
     - 0.71 (``scan_out[1]``)
     - 85,949
   * - compact derivative
     - 293.765 x 186.222
     - 1,293
     - 116
     - 0.71 (``scan_out[15]``)
     - 74,720

Each level's views have 1,291 signal pins and two supply pins, the same in
the abstract, both timing views and the netlist; 1,164 inputs carry setup
and hold arcs; the slow view is at 0.63 V and the fast view at 0.77 V; the
GDS's top cell ``tdf`` fills the die. The check's small cases (``make
views-check-case``, in CI) pass once and fail three times: a fast view with
the slow view's voltage and delays, an abstract wider than the die, and a
folder without parasitics.

Release commit against the later commit
---------------------------------------

Every routed DEF and netlist of the five levels, and every abstract, timing
view, netlist and parasitics file of the hand-off, is identical byte for byte
between the clone of 7d48360 and that of 77e1bce. The GDS files are of equal
length and differ only in their library and structure headers (BGNLIB and
BGNSTR records, which hold the time of writing), and KLayout's layout
comparison found their contents identical (232, 229, 229, 229 and 236
cells). The constraints differ as
intended: at 7d48360 the base and final folders held all nine constraint
files of the project, the grade's among them; from 3b859ee each folder holds
its own level's four.

So the views of release 1.4's levels are those of ``make handoff`` at
77e1bce or later, and a hand-off of release 1.4 takes them from 3b859ee or
later, for the constraint lists. The build folders were not signed off in
this run, and the release builds of ``signoff-18``, ``signoff-19`` and
``signoff-21`` were not kept, so this run compares two clones of this machine
with each other only. Run ``layouts-04`` found the base, the grade, the final
revision and revision 3 of 6b94b16 identical to their release builds, and
between 6b94b16 and 7d48360 only a report script (``scripts/added_cells.py``)
changed among the files that the flows read; the compact derivative's build
here was not compared with that of ``signoff-21``.

Not checked here: that the timing views were written without the ports'
driving cells (the views stage drops them from its constraints, and no
check reads that file), and the views' timing against a flat timing of the
routed block.
