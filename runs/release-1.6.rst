Release 1.6: record and release runs after the configuration-path mends
=======================================================================

Release 1.6 mends two RTL faults of the configuration path. The AHB-Lite
slave now raises the flush handshake when it withdraws a request from a core
that it sees stopping (base RTL, 8d63028), and the final revision grants its
value memories when S5 holds no last pass and its control memory when S4 is
empty (``eco/rtl.patch``, ae6042b). Every level was laid out again from fresh
clones beside the locked files, and each run below built its level from the
RTL. Each clone had an empty build folder of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commit built
     - Command
     - Verdict
     - Time, largest process
   * - ``tdf-final``
     - ``signoff-24``
     - ae6042b
     - ``make signoff-metal SIGNOFF_ARGS=--record``, which stopped at revision
       3's stage (``metal-03``); then ``signoff run signoff/tdf-final.toml
       --record`` and ``make final-spare-checks`` on its build
     - SIGNOFF PASS, 29 checks
     - 1 h 28 min, 10.5 GB
   * - ``tdf-fast``
     - ``signoff-25``
     - 95b5dc4
     - ``make signoff-fast SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 checks
     - 1 h 49 min with the layout, 12.1 GB
   * - ``tdf-metal``
     - ``signoff-26``
     - c82775a
     - ``make signoff-revision-3 SIGNOFF_ARGS=--record``
     - stopped after electrical failed (nine flag gate loads at 0.352 ns of
       input slew against 0.32); the stage was mended in e27fbef
     - 
   * - ``tdf-compact``
     - ``signoff-27``
     - c82775a
     - ``make signoff-compact SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 checks
     - 1 h 49 min with the layout, 8.0 GB
   * - ``tdf``
     - ``signoff-28``
     - 3fb0069
     - ``make synth route-def route-netlist``, ``signoff run signoff/tdf.toml
       --record``, ``make routed-checks revision-compare``
     - SIGNOFF PASS, 28 checks
     - about 1 h 40 min with the layout
   * - ``tdf-metal``
     - ``signoff-29``
     - d0d74e6
     - ``make signoff-revision-3 SIGNOFF_ARGS=--record``
     - killed by the kernel's out-of-memory killer 36 minutes in (11.7 GB
       process), when three sign-off runs met at a machine peak of 46.2 GB;
       frozen had ended open on its pending M1 item alone (79 changes)
     - 
   * - ``tdf-metal``
     - ``signoff-30``
     - d0d74e6
     - ``signoff run signoff/tdf-metal.toml --record`` on the build of
       ``signoff-29``, alone
     - not finished when work stopped
     - 
   * - ``tdf-metal``
     - ``signoff-31``
     - d5b3493
     - ``make signoff-revision-3 SIGNOFF_ARGS=--record``, alone on the machine
     - SIGNOFF OPEN, 28 checks passed, frozen open on its pending M1 item
       alone (79 changes); 20 figures written
     - 44 min with the layouts, machine peak 22.5 GB

Every own check passed on the five levels: SLVT (11.8%, 13.7%, 22.3%,
17.1%, and 13.7% for revision 3), start utilization (44.07%, 44.70%, 44.42%,
56.12%, 44.70%), 16 of 16 scan chains, the four-state reset, the outline and
pin comparisons (1,328 lines equal for the final revision, revision 3 and the
grade against the base floorplan, and for the base against the final
revision; 1,293 pins in order and layer for the compact derivative), the
spare reports, revision 3's mask list (M2 to M4 and V1 to V3 only), the
grade's channel check and the compact derivative's repair count (2 cells).
Revision 3's views check passed 18 of 18 on the build of ``signoff-29``,
whose metal stage equals that of ``signoff-31``.

Revision 3 (``signoff-31``) keeps the final revision's setup (+20.5 ps at SS)
and hold at FF (+1.1 ps); hold at TT and SS reads +7.9 and +15.2 ps, shift
setup +279.7 ps, drop 1.37% and 1.52%, and the routed wire 1.292 m. Its frozen
check finds no cell added, removed, moved or resized and 79 nets rerouted.

Figures that moved against the previous releases' records:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final with spares
     - Grade
     - Compact
   * - setup, ``func`` SS
     - +43.2 to +47.8 ps
     - +26.2 to +20.5 ps
     - +24.5 to +9.4 ps
     - +29.2 to +24.4 ps
   * - hold, FF
     - +8.4 to +3.9 ps
     - +6.3 to +1.1 ps
     - +5.0 to +2.3 ps
     - +3.3 to +5.2 ps
   * - power, TT
     - 147.2 to 148.2 mW
     - 151.4 to 149.5 mW
     - 156.8 to 158.5 mW
     - 148.2 to 148.2 mW
   * - wire length
     - 1.238 to 1.223 m
     - 1.297 to 1.289 m
     - 1.318 to 1.330 m
     - 1.237 to 1.248 m

Every level still meets setup and hold, but the fast-corner hold margins of
the final revision (+1.1 ps) and the grade (+2.3 ps) are thinner than before.
The metal stage's own extraction reads the final revision's worst hold end
(``hdr_desc[25]`` to ``u_input.input_slice[1049]``) at -2.6 ps, where
sign-off reads +1.1 ps.

The record runs of the base, the final revision, the grade and the compact
derivative ran the testbench of their commits, before the checks of
``bench-05`` were added at d0d74e6; revision 3's record run ran them.

Release runs
------------

Release 1.6 is commit e93e824, which holds revision 3's record of
``signoff-31``. Each level below was built and signed off with ``--release``
from a fresh clone of that commit beside the whole lock, with an empty build
folder of its own, at five sign-off threads, under ``/usr/bin/time -v``. Up
to three runs shared the machine, whose memory was then eked out by a swap
file (machine peak 44.3 GB of memory and 4.1 GB of swap). Every run's bench
held the checks of ``bench-05``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Command
     - Verdict
     - Time, largest process
   * - ``tdf`` and ``tdf-final``
     - ``signoff-32`` and ``signoff-33``
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 29 and 30 checks
     - 54 min 28 s for both with the layouts, 13.8 GB
   * - ``tdf-compact``
     - ``signoff-34``
     - ``make signoff-compact SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 29 checks
     - 46 min 41 s with the layout, 8.2 GB
   * - ``tdf-metal``
     - ``signoff-35``
     - ``make signoff-revision-3 SIGNOFF_ARGS=--release``
     - SIGNOFF FAIL, 29 checks passed; frozen failed on its pending M1 item
       alone (79 changes), which a release run cannot leave open
     - 55 min 19 s with the layouts, 12.0 GB
   * - ``tdf-fast``
     - ``signoff-36``
     - ``make signoff-fast SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 30 checks
     - 1 h 1 min 45 s with the layout, 10.4 GB

Each run's lock and record checks passed (record 22 or 23 of 22 or 23), and
each run's own checks passed as in the record runs above. The release runs'
figures equal their record runs' to the last digit given in the README,
except the compact derivative's branch coverage: 99.01% with the checks of
``bench-05``, 99.02% in ``signoff-27`` without them. The pictures in
``doc/images`` were drawn on these builds: the base's by ``make
eco-route-image`` (with ``ECO_RESULTS`` set to the base's results) and
``make doc-images`` on that of ``signoff-32``, the compact derivative's by
``make compact-eco-route-image`` and ``make compact-doc-images`` on that of
``signoff-34``, the spare and metal change pictures by ``make spare-images``
on that of ``signoff-35``, and the grade's by ``make fast-doc-images`` on
that of ``signoff-36``.

Every figure that the record runs wrote to ``runs/signoff.csv`` (20 to 21 a
level) equals the release run's to the digits recorded. Revision 3 is not
signed off, since only SIGNOFF PASS counts: every check but the frozen
check's M1 item passes in both its record and its release run, and that item
stays pending with a reason that starts with 'tool:', with the mask list and
the metal stage's landing check standing in.
