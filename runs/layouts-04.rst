layouts-04: released layouts after the compact derivative's changes
===================================================================

The compact derivative changes files that the released levels read as well.
Its settings in ``flow/config.mk`` are keyed to the variant ``compact``, and
the macro placement takes its new rows only when the derivative sets
``FIFO_ROW``, ``NORTH_CHANNELS`` or ``CHANNEL_FLANK_WIDTH``. Of the files that
the flows read, these changed between release 1.3 (5a2fb65) and 6b94b16::

    git diff --stat 5a2fb65 6b94b16 -- flow tools constraints scripts rtl eco tb model design.json Makefile
     Makefile                     | 51 ++++++++++++++++++++++++++-
     flow/config.mk               | 42 ++++++++++++++++++-----
     flow/flow.mk                 | 35 +++++++++++++++++--
     flow/macro_placement.tcl     | 71 ++++++++++++++++++++++++++++++++++++--
     flow/metal.mk                |  3 +-
     flow/spares_image.tcl        | 82 +++++++++++++++++++++++++++++++++++++++++---
     scripts/check_utilization.py |  2 +-
     scripts/dump_outline.py      | 45 ++++++++++++++++++++++++

The synthesis, the constraints, the RTL and the sign-off configurations of the
released levels did not change. Two fresh clones, one of 6b94b16 and one of
5a2fb65, each with an empty build folder of its own and 4 flow threads,
rebuilt the base (``make synth route-def route-netlist``) and the grade
(``make fast-layout``), and the clone of 6b94b16 also rebuilt the final
revision and revision 3 (``make metal-layouts``). Each routed DEF and netlist
was compared byte for byte: the base and the grade with the clone of
5a2fb65, the final revision with the release build of ``signoff-19``
(5a2fb65, 8 threads), and the final revision and revision 3 with the release
build of ``signoff-18`` (84c5a67, 8 threads).

.. list-table::
   :header-rows: 1

   * - Layout
     - Files
     - Result
   * - base, routed
     - ``base/6_final.def``, ``base/6_final.v``
     - identical
   * - grade, routed before its repair
     - ``fast/6_final.def``
     - identical
   * - grade, after its post-route repair
     - ``fast_eco/6_final.def``, ``fast_eco/6_final.v``
     - identical
   * - final revision with spares
     - ``final/6_final.def``, ``final/6_final.v``
     - identical to ``signoff-19``'s, and the DEF to ``signoff-18``'s
   * - revision 3
     - ``final_metal/6_final.def``, ``final_metal/6_final.v``
     - identical to ``signoff-18``'s

Before these builds, the floorplan databases of the base, the grade and the
final revision, rebuilt with the changed macro placement, were written as DEF
and found identical to those of earlier builds (the working builds of the base
and the grade, and the release build of ``signoff-18`` for the final
revision). The released levels are
therefore those of release 1.3, and their release runs stand. The GDS files
were not compared in this run, and the builds of 5a2fb65 and 84c5a67 ran at 8
threads against 4 here, which gave the same files.
