layouts-05: released layouts after revision 3's new metal stage
===============================================================

Release 1.5 changes only revision 3's metal stage (``flow/metal*.tcl``,
``flow/metal.mk``, ``scripts/metal_wires.py``, ``tools/metal_drc.tcl``), the
mask list and revision 3's sign-off configuration. No other level reads them.
Two fresh clones, each with an empty build folder of its own, ran ``make
synth`` and then ``make handoff``, which builds all five levels and their
views: one of 7d48360 (release 1.4) with 4 flow threads in 36 min 6 s, and
one of 5974db8 with 3 threads. The routed DEF and netlist of each level were
compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Layout
     - Files
     - Result
   * - base
     - ``base/6_final.def``, ``base/6_final.v``
     - identical
   * - grade, before and after its post-route repair
     - ``fast/6_final.def``, ``fast_eco/6_final.def``, ``fast_eco/6_final.v``
     - identical
   * - final revision with spares
     - ``final/6_final.def``, ``final/6_final.v``
     - identical
   * - compact derivative
     - ``compact_eco/6_final.def``, ``compact_eco/6_final.v``
     - identical
   * - revision 3
     - ``final_metal/6_final.def``, ``final_metal/6_final.v``
     - differ, as intended

Release 1.4's build of 7d48360 gave the same files as release 1.3's for the
final revision (``layouts-04`` showed both equal to the release builds of
``signoff-18`` and ``signoff-19``), so the final revision that revision 3
starts from is release 1.3's. The base, the grade, the final revision and the
compact derivative therefore stand as released. The GDS files were not
compared. The clone of 5974db8 built revision 3 with the stage before its
splice fixes, so its revision 3 views are not the release's; those come from
the release run's build.
